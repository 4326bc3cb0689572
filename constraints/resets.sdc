# ==========================================================================
# resets.sdc : core and AHB reset pins
# ==========================================================================

set outside_core [at_mean_arrival clk_core]
set outside_ahb  [at_mean_arrival clk_ahb]

if {$sdc_mode eq "func"} {
  set_input_delay {*}$outside_core 0 [get_ports rst_core_n]
  set_input_delay {*}$outside_ahb  0 [get_ports rst_ahb_n]

  # Each reset pin is asynchronous and feeds only the first stage of its
  # synchronizer, so its wire is bounded by one period and hold is left out.
  set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
  set_false_path -hold -from [get_ports rst_core_n]

  # Same for the AHB reset pin
  set_max_delay $ahb_period -ignore_clock_latency -from [get_ports rst_ahb_n]
  set_false_path -hold -from [get_ports rst_ahb_n]
} else {
  # Under the bypass each reset pin drives its own domain's registers
  set_input_delay {*}$outside_core -max [expr {$test_share * $core_period}] [get_ports rst_core_n]
  set_input_delay {*}$outside_core -min 0 [get_ports rst_core_n]
  set_input_delay {*}$outside_ahb  -max [expr {$test_share * $ahb_period}] [get_ports rst_ahb_n]
  set_input_delay {*}$outside_ahb  -min 0 [get_ports rst_ahb_n]
}
