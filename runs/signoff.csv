name,figure,value
mpa_part,bench_cycles,4729
mpa_part,bench_steady_end_ns,3376
mpa_part,bench_steady_start_ns,215.6
mpa_part,bench_triangles_per_clock,1.63
mpa_part,cell_area_um2,4950.73
mpa_part,core_area_um2,17087.3
mpa_part,die_area_um2,17978
mpa_part,excepted_endpoints,68
mpa_part,exceptions,10
mpa_part,hold_slack_ns,-0.070149
mpa_part,max_delays_ns,0.889
mpa_part,period_ns,0.889
mpa_part,power_mw,146.285
mpa_part,setup_slack_ns,-0.076453
mpa_part,synth_cells,26257
mpa_part,timed_endpoints,25118
mpa_part,wire_length_um,386877
