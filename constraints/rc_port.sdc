# ==========================================================================
# rc_port.sdc : reference cache request and return
# ==========================================================================

set rc_inputs  [get_ports {rc_req_ready rc_rsp_valid rc_rsp_tag[*] rc_rsp_data[*]}]
set rc_outputs [get_ports {rc_req_valid rc_req_tag[*] rc_req_kind[*] rc_req_ref[*]
                           rc_req_quadrant[*] rc_req_comp[*] rc_req_row[*]
                           rc_req_group[*] rc_rsp_ready}]

set outside [at_mean_arrival clk_core]
set_input_delay  {*}$outside -max $rc_budget $rc_inputs
set_input_delay  {*}$outside -min 0          $rc_inputs
set_output_delay {*}$outside -max $rc_budget $rc_outputs
set_output_delay {*}$outside -min 0          $rc_outputs
