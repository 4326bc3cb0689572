# ==========================================================================
# ogee_wpe_func.sdc : functional mode, both clocks at speed
# ==========================================================================

set sdc_mode       func
set sdc_dir        [file dirname [file normalize [info script]]]

# --------------------------------------------------------------------------
# Periods and port budgets (ps)
# --------------------------------------------------------------------------
set core_period    1176
set ahb_period     2500
set rc_budget      530
set res_budget     470
set ahb_budget     1250
set test_share     0.30

source $sdc_dir/func.sdc
