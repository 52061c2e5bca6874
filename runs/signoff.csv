name,figure,value
harissa_idec,bench_lanes,2
harissa_idec,bench_mb_cycles,220
harissa_idec,cell_area_um2,13480.1
harissa_idec,core_area_um2,33698.7
harissa_idec,die_area_um2,35309.3
harissa_idec,excepted_endpoints,5900
harissa_idec,exceptions,14
harissa_idec,hold_slack_ns,0.009506
harissa_idec,max_delays_ns,1.25
harissa_idec,mb_cycles_x_lanes,440
harissa_idec,period_ns,1.25
harissa_idec,power_mw,51.2969
harissa_idec,setup_slack_ns,0.03059
harissa_idec,synth_cells,85626
harissa_idec,timed_endpoints,67442
harissa_idec,wire_length_um,696997
