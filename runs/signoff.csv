name,figure,value
ogee_wpe,bench_strip_cycles,57557
ogee_wpe,cell_area_um2,11323.5
ogee_wpe,core_area_um2,64175.3
ogee_wpe,die_area_um2,66396.2
ogee_wpe,excepted_endpoints,28168
ogee_wpe,exceptions,11
ogee_wpe,hold_slack_ns,0.014869
ogee_wpe,max_delays_ns,13.676
ogee_wpe,period_ns,1.176
ogee_wpe,power_mw,160.482
ogee_wpe,setup_slack_ns,0.063944
ogee_wpe,synth_cells,64300
ogee_wpe,timed_endpoints,74300
ogee_wpe,wire_length_um,901831
