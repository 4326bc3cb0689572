name,figure,value
ogee_wpe,bench_strip_cycles,57557
ogee_wpe,cell_area_um2,10999.7
ogee_wpe,core_area_um2,62280.2
ogee_wpe,die_area_um2,64469.3
ogee_wpe,excepted_endpoints,28654
ogee_wpe,exceptions,11
ogee_wpe,hold_slack_ns,0.015003
ogee_wpe,max_delays_ns,13.676
ogee_wpe,period_ns,1.176
ogee_wpe,power_mw,154.271
ogee_wpe,setup_slack_ns,0.225715
ogee_wpe,synth_cells,54166
ogee_wpe,timed_endpoints,75015
ogee_wpe,wire_length_um,864713
ogee_wpe_1ghz,bench_strip_cycles,57557
ogee_wpe_1ghz,cell_area_um2,10999.7
ogee_wpe_1ghz,core_area_um2,62280.2
ogee_wpe_1ghz,die_area_um2,64469.3
ogee_wpe_1ghz,excepted_endpoints,28654
ogee_wpe_1ghz,exceptions,11
ogee_wpe_1ghz,hold_slack_ns,0.015003
ogee_wpe_1ghz,max_delays_ns,13.5
ogee_wpe_1ghz,period_ns,1
ogee_wpe_1ghz,power_mw,181.031
ogee_wpe_1ghz,setup_slack_ns,0.061061
ogee_wpe_1ghz,synth_cells,54166
ogee_wpe_1ghz,timed_endpoints,75015
ogee_wpe_1ghz,wire_length_um,864713
