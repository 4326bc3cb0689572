# ==========================================================================
# func.sdc : functional mode of both speed grades
# ==========================================================================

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
