# ==========================================================================
# clocks.sdc : core and AHB clocks
# ==========================================================================

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ahb  -period $ahb_period  [get_ports clk_ahb]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]
