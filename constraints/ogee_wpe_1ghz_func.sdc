# ==========================================================================
# ogee_wpe_1ghz_func.sdc : functional mode of the 1,000 MHz grade
# ==========================================================================

set sdc_mode       func
set sdc_dir        [file dirname [file normalize [info script]]]

# --------------------------------------------------------------------------
# Periods and port budgets (ps): the chip keeps 45% of the core period
# outside the block on the cache ports and 40% on the result stream
# --------------------------------------------------------------------------
set core_period    1000
set ahb_period     2500
set rc_budget      450
set res_budget     400
set ahb_budget     1250
set test_share     0.30

source $sdc_dir/func.sdc
