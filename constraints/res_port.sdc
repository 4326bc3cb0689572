# ==========================================================================
# res_port.sdc : result stream
# ==========================================================================

set res_inputs  [get_ports {res_ready}]
set res_outputs [get_ports {res_valid res_data[*]}]

set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max $res_budget $res_inputs
set_input_delay  {*}$outside -min 0           $res_inputs
set_output_delay {*}$outside -max $res_budget $res_outputs
set_output_delay {*}$outside -min 0           $res_outputs
