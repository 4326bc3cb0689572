# ==========================================================================
# ogee_wpe_shift.sdc : scan shift mode, both clocks at 100 MHz
# ==========================================================================

set sdc_mode       shift
set sdc_dir        [file dirname [file normalize [info script]]]

# --------------------------------------------------------------------------
# Periods and port budgets (ps)
# --------------------------------------------------------------------------
set core_period    10000
set ahb_period     10000
set rc_budget      [expr {0.30 * $core_period}]
set res_budget     [expr {0.30 * $core_period}]
set ahb_budget     [expr {0.30 * $ahb_period}]
set test_share     0.30

source $sdc_dir/clocks.sdc

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Test mode: both resets are driven straight from their pins through the
# bypass.  The scan enable is left free, so that it is timed as an input
# into every SE and TE pin together with the shift paths and the capture
# cycle that follows a shift.
set_case_analysis 1 [get_ports test_mode]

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
