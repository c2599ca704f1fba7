name,figure,value
mpa_part,bench_cycles,4797
mpa_part,bench_steady_end_ns,3439.1
mpa_part,bench_steady_start_ns,216.5
mpa_part,bench_triangles_per_clock,1.599
mpa_part,cell_area_um2,4708.58
mpa_part,core_area_um2,17791.3
mpa_part,die_area_um2,18699
mpa_part,excepted_endpoints,68
mpa_part,exceptions,9
mpa_part,hold_slack_ns,0.005153
mpa_part,max_delays_ns,0.889
mpa_part,period_ns,0.889
mpa_part,power_mw,146.265
mpa_part,setup_slack_ns,0.01039
mpa_part,synth_cells,26510
mpa_part,timed_endpoints,30477
mpa_part,wire_length_um,406462
mpa_part_eco,bench_cycles,4797
mpa_part_eco,bench_steady_end_ns,3439.1
mpa_part_eco,bench_steady_start_ns,216.5
mpa_part_eco,bench_triangles_per_clock,1.599
mpa_part_eco,cell_area_um2,4729.61
mpa_part_eco,core_area_um2,17791.3
mpa_part_eco,die_area_um2,18699
mpa_part_eco,eco_placement_changed_pct,1.35787
mpa_part_eco,excepted_endpoints,68
mpa_part_eco,exceptions,9
mpa_part_eco,hold_slack_ns,0.004938
mpa_part_eco,max_delays_ns,0.889
mpa_part_eco,period_ns,0.889
mpa_part_eco,power_mw,146.296
mpa_part_eco,setup_slack_ns,0.012372
mpa_part_eco,synth_cells,26614
mpa_part_eco,timed_endpoints,30477
mpa_part_eco,wire_length_um,408151
mpa_top,bench_cycles,4797
mpa_top,bench_steady_end_ns,3439.1
mpa_top,bench_steady_start_ns,216.5
mpa_top,bench_triangles_per_clock,1.599
mpa_top,cell_area_um2,6717.53
mpa_top,core_area_um2,197460
mpa_top,die_area_um2,201634
mpa_top,excepted_endpoints,100
mpa_top,exceptions,9
mpa_top,hold_slack_ns,0.005173
mpa_top,max_delays_ns,0.889
mpa_top,period_ns,0.889
mpa_top,power_mw,1196.52
mpa_top,setup_slack_ns,0.000339
mpa_top,synth_cells,27568
mpa_top,timed_endpoints,54024
mpa_top,wire_length_um,906965
mpa_top_eco,bench_cycles,4797
mpa_top_eco,bench_steady_end_ns,3439.1
mpa_top_eco,bench_steady_start_ns,216.5
mpa_top_eco,bench_triangles_per_clock,1.599
mpa_top_eco,cell_area_um2,6717.53
mpa_top_eco,core_area_um2,197460
mpa_top_eco,die_area_um2,201634
mpa_top_eco,excepted_endpoints,100
mpa_top_eco,exceptions,9
mpa_top_eco,hold_slack_ns,0.004423
mpa_top_eco,max_delays_ns,0.889
mpa_top_eco,period_ns,0.889
mpa_top_eco,power_mw,1196.76
mpa_top_eco,setup_slack_ns,0.000339
mpa_top_eco,synth_cells,27568
mpa_top_eco,timed_endpoints,54024
mpa_top_eco,wire_length_um,906965
