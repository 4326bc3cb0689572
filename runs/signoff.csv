name,figure,value
ogee_wpe,bench_strip_cycles,57557
ogee_wpe,cell_area_um2,10844
ogee_wpe,core_area_um2,62280.2
ogee_wpe,die_area_um2,64469.3
ogee_wpe,excepted_endpoints,28632
ogee_wpe,exceptions,11
ogee_wpe,hold_slack_ns,0.015016
ogee_wpe,max_delays_ns,13.676
ogee_wpe,period_ns,1.176
ogee_wpe,power_mw,154.321
ogee_wpe,setup_slack_ns,0.074846
ogee_wpe,synth_cells,52089
ogee_wpe,timed_endpoints,74960
ogee_wpe,wire_length_um,860537
