name,figure,value
zone_optimizer,bench_frame_cycles,70047
zone_optimizer,bench_iteration_cycles,5441
zone_optimizer,cell_area_um2,15268.8
zone_optimizer,core_area_um2,47689.5
zone_optimizer,die_area_um2,53026
zone_optimizer,excepted_endpoints,4
zone_optimizer,exceptions,5
zone_optimizer,hold_slack_ns,0.014784
zone_optimizer,max_delays_ns,0.4
zone_optimizer,period_ns,0.625
zone_optimizer,power_mw,104.037
zone_optimizer,setup_slack_ns,0.01506
zone_optimizer,synth_cells,81790
zone_optimizer,timed_endpoints,73603
zone_optimizer,wire_length_um,1.04153e+06
