create_clock -name clk_core -period 1176.0000 [get_ports {clk_core}]
set_clock_uncertainty -setup 35.0000 clk_core
set_clock_uncertainty -hold 10.0000 clk_core
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_a.q$_DFF_P_/CLK}] [get_ports {data_in[0]}]
set_input_delay 530.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_a.q$_DFF_P_/CLK}] [get_ports {data_in[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_a.q$_DFF_P_/CLK}] [get_ports {data_in[1]}]
set_input_delay 530.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_a.q$_DFF_P_/CLK}] [get_ports {data_in[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk_core}] -reference_pin [get_pins {u_a.q$_DFF_P_/CLK}] [get_ports {scan_en}]
set_output_delay 0.0000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_a.q$_DFF_P_/CLK}] [get_ports {data_out}]
set_output_delay 470.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_a.q$_DFF_P_/CLK}] [get_ports {data_out}]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
