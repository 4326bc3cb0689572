# ==========================================================================
# budgets_bad.sdc : a budget set from a name that is never set
# ==========================================================================
set core_period    1000
set ahb_period     2500
set rc_budget      [expr {0.45 * $core_clock}]
set res_budget     400
set ahb_budget     1250
