name,figure,value
ogee_wpe,bench_strip_cycles,57557
ogee_wpe,cell_area_um2,10818.9
ogee_wpe,core_area_um2,62280.2
ogee_wpe,die_area_um2,64469.3
ogee_wpe,excepted_endpoints,28632
ogee_wpe,exceptions,11
ogee_wpe,hold_slack_ns,0.015034
ogee_wpe,max_delays_ns,13.676
ogee_wpe,period_ns,1.176
ogee_wpe,power_mw,154.132
ogee_wpe,setup_slack_ns,0.064637
ogee_wpe,synth_cells,52089
ogee_wpe,timed_endpoints,74960
ogee_wpe,wire_length_um,864630
ogee_wpe_eco1,bench_strip_cycles,57557
ogee_wpe_eco1,cell_area_um2,10818.9
ogee_wpe_eco1,core_area_um2,62280.2
ogee_wpe_eco1,die_area_um2,64469.3
ogee_wpe_eco1,excepted_endpoints,28634
ogee_wpe_eco1,exceptions,11
ogee_wpe_eco1,hold_slack_ns,0.015034
ogee_wpe_eco1,max_delays_ns,13.676
ogee_wpe_eco1,period_ns,1.176
ogee_wpe_eco1,power_mw,154.133
ogee_wpe_eco1,setup_slack_ns,0.064637
ogee_wpe_eco1,synth_cells,53103
ogee_wpe_eco1,timed_endpoints,74965
ogee_wpe_eco1,wire_length_um,865051
