name,figure,value
tororo_cpt,bench_kalman_multipliers,4
tororo_cpt,bench_pilot_intake_milli,2000
tororo_cpt,bench_pilot_intake_mixed_milli,2000
tororo_cpt,bench_pilot_intake_uniform_milli,2000
tororo_cpt,bench_pilot_mixed_after_pilotless_intake_milli,1997
tororo_cpt,bench_pilot_short_group_cycles,4
tororo_cpt,bench_pilot_short_heavy_intake_milli,2000
tororo_cpt,bench_rotate_cycles,26208
tororo_cpt,bench_rotator_latency,7
tororo_cpt,bench_serial_span_max,39455
tororo_cpt,bench_update_cycles,1408
tororo_cpt,cell_area_um2,12760.2
tororo_cpt,core_area_um2,34364.9
tororo_cpt,die_area_um2,35995.3
tororo_cpt,excepted_endpoints,956
tororo_cpt,exceptions,8
tororo_cpt,hold_slack_ns,0.008922
tororo_cpt,max_delays_ns,0.889
tororo_cpt,period_ns,0.889
tororo_cpt,power_mw,53.149
tororo_cpt,setup_slack_ns,0.013328
tororo_cpt,synth_cells,75112
tororo_cpt,timed_endpoints,66172
tororo_cpt,update_bound,13048
tororo_cpt,wire_length_um,526648
