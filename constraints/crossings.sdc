# ==========================================================================
# crossings.sdc : paths between clk_core and clk_ahb
# ==========================================================================

set crossing_bound [expr {min($core_period, $ahb_period)}]

# The clocks are asynchronous.  Every path between them ends in a wpe_sync
# first stage or in a register loaded only after a handshake has settled,
# so each is bounded by the shorter period and hold is not checked.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]

# Same bound from the AHB side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]
