# ==========================================================================
# ahb_port.sdc : AHB-Lite slave
# ==========================================================================

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite
                            ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp ahb_irq}]

set outside [at_mean_arrival clk_ahb]
set_input_delay  {*}$outside -max $ahb_budget $ahb_inputs
set_input_delay  {*}$outside -min 0           $ahb_inputs
set_output_delay {*}$outside -max $ahb_budget $ahb_outputs
set_output_delay {*}$outside -min 0           $ahb_outputs
