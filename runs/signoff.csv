name,figure,value
harissa_idec,bench_lanes,2
harissa_idec,bench_mb_cycles,219
harissa_idec,cell_area_um2,14542.4
harissa_idec,core_area_um2,33698.7
harissa_idec,die_area_um2,35309.3
harissa_idec,excepted_endpoints,6084
harissa_idec,exceptions,14
harissa_idec,hold_slack_ns,0.010047
harissa_idec,max_delays_ns,1.25
harissa_idec,mb_cycles_x_lanes,438
harissa_idec,period_ns,1.25
harissa_idec,power_mw,52.4238
harissa_idec,setup_slack_ns,0.031142
harissa_idec,synth_cells,91568
harissa_idec,timed_endpoints,74884
harissa_idec,wire_length_um,764597
