# ==========================================================================
# test_port.sdc : scan chains, scan enable and test mode
# ==========================================================================

# Chains 0 to 6 shift on clk_core, chain 7 on clk_ahb
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                              scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                              scan_out[4] scan_out[5] scan_out[6]}]
set ahb_scan_in   [get_ports {scan_in[7]}]
set ahb_scan_out  [get_ports {scan_out[7]}]
set test_controls [get_ports {scan_en test_mode}]

set core_test_budget [expr {$test_share * $core_period}]
set ahb_test_budget  [expr {$test_share * $ahb_period}]

set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max $core_test_budget $core_scan_in
set_input_delay  {*}$outside -min 0                 $core_scan_in
set_output_delay {*}$outside -max $core_test_budget $core_scan_out
set_output_delay {*}$outside -min 0                 $core_scan_out
set_input_delay  {*}$outside -max $core_test_budget $test_controls
set_input_delay  {*}$outside -min 0                 $test_controls

set outside [at_mean_arrival clk_ahb]
set_input_delay  {*}$outside -max $ahb_test_budget $ahb_scan_in
set_input_delay  {*}$outside -min 0                $ahb_scan_in
set_output_delay {*}$outside -max $ahb_test_budget $ahb_scan_out
set_output_delay {*}$outside -min 0                $ahb_scan_out
set_input_delay  {*}$outside -max $ahb_test_budget $test_controls -add_delay
set_input_delay  {*}$outside -min 0                $test_controls -add_delay
