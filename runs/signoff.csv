name,figure,value
zone_optimizer,bench_frame_cycles,70047
zone_optimizer,bench_iteration_cycles,5441
zone_optimizer,cell_area_um2,15164.6
zone_optimizer,core_area_um2,47689.5
zone_optimizer,die_area_um2,53026
zone_optimizer,excepted_endpoints,4
zone_optimizer,exceptions,5
zone_optimizer,hold_slack_ns,0.01491
zone_optimizer,max_delays_ns,0.4
zone_optimizer,period_ns,0.625
zone_optimizer,power_mw,103.864
zone_optimizer,setup_slack_ns,0.015428
zone_optimizer,synth_cells,81517
zone_optimizer,timed_endpoints,73563
zone_optimizer,wire_length_um,1.02761e+06
zone_optimizer_compact,bench_frame_cycles,70047
zone_optimizer_compact,bench_iteration_cycles,5441
zone_optimizer_compact,cell_area_um2,15537
zone_optimizer_compact,core_area_um2,42825.5
zone_optimizer_compact,die_area_um2,48057.2
zone_optimizer_compact,excepted_endpoints,4
zone_optimizer_compact,exceptions,5
zone_optimizer_compact,hold_slack_ns,0.014084
zone_optimizer_compact,max_delays_ns,0.4
zone_optimizer_compact,period_ns,0.625
zone_optimizer_compact,power_mw,105.549
zone_optimizer_compact,setup_slack_ns,0.007838
zone_optimizer_compact,synth_cells,81790
zone_optimizer_compact,timed_endpoints,73447
zone_optimizer_compact,wire_length_um,1.11551e+06
zone_optimizer_eco,bench_frame_cycles,70047
zone_optimizer_eco,bench_iteration_cycles,5441
zone_optimizer_eco,cell_area_um2,15268.8
zone_optimizer_eco,core_area_um2,47689.5
zone_optimizer_eco,die_area_um2,53026
zone_optimizer_eco,excepted_endpoints,4
zone_optimizer_eco,exceptions,5
zone_optimizer_eco,hold_slack_ns,0.014784
zone_optimizer_eco,max_delays_ns,0.4
zone_optimizer_eco,period_ns,0.625
zone_optimizer_eco,power_mw,104.037
zone_optimizer_eco,setup_slack_ns,0.01506
zone_optimizer_eco,synth_cells,82149
zone_optimizer_eco,timed_endpoints,73603
zone_optimizer_eco,wire_length_um,1.04153e+06
