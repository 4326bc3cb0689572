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

source $sdc_dir/clocks.sdc

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Functional mode: scan shift off, and each reset comes through its
# synchronizer rather than straight from the pin.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source $sdc_dir/environment.sdc

# --------------------------------------------------------------------------
# Interfaces
# --------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
source $sdc_dir/rc_port.sdc
source $sdc_dir/res_port.sdc
source $sdc_dir/ahb_port.sdc
source $sdc_dir/test_port.sdc
source $sdc_dir/resets.sdc
source $sdc_dir/crossings.sdc
source $sdc_dir/derates.sdc
