name,figure,value
puw_engine,bench_event_cycles,145
puw_engine,bench_latency_cycles,54
puw_engine,cell_area_um2,10414.9
puw_engine,core_area_um2,26365.8
puw_engine,die_area_um2,28112
puw_engine,excepted_endpoints,3450
puw_engine,exceptions,13
puw_engine,hold_slack_ns,0.00309
puw_engine,max_delays_ns,10.998
puw_engine,period_ns,0.998
puw_engine,power_mw,119.159
puw_engine,setup_slack_ns,0.005943
puw_engine,synth_cells,79757
puw_engine,timed_endpoints,51168
puw_engine,wire_length_um,469787
puw_engine_eco1,bench_event_cycles,145
puw_engine_eco1,bench_latency_cycles,54
puw_engine_eco1,cell_area_um2,10422.1
puw_engine_eco1,core_area_um2,26365.8
puw_engine_eco1,die_area_um2,28112
puw_engine_eco1,excepted_endpoints,3468
puw_engine_eco1,exceptions,13
puw_engine_eco1,hold_slack_ns,0.003764
puw_engine_eco1,max_delays_ns,10.998
puw_engine_eco1,period_ns,0.998
puw_engine_eco1,power_mw,119.179
puw_engine_eco1,setup_slack_ns,0.005657
puw_engine_eco1,synth_cells,79309
puw_engine_eco1,timed_endpoints,51222
puw_engine_eco1,wire_length_um,471156
puw_engine_rev2,bench_event_cycles,145
puw_engine_rev2,bench_latency_cycles,54
puw_engine_rev2,cell_area_um2,10274.5
puw_engine_rev2,core_area_um2,26365.8
puw_engine_rev2,die_area_um2,28112
puw_engine_rev2,excepted_endpoints,3472
puw_engine_rev2,exceptions,13
puw_engine_rev2,hold_slack_ns,0.005787
puw_engine_rev2,max_delays_ns,10.998
puw_engine_rev2,period_ns,0.998
puw_engine_rev2,power_mw,118.954
puw_engine_rev2,setup_slack_ns,0.01241
puw_engine_rev2,synth_cells,79309
puw_engine_rev2,timed_endpoints,51265
puw_engine_rev2,wire_length_um,456731
puw_engine_rev3,bench_event_cycles,145
puw_engine_rev3,bench_latency_cycles,54
puw_engine_rev3,cell_area_um2,10282.8
puw_engine_rev3,core_area_um2,26365.8
puw_engine_rev3,die_area_um2,28112
puw_engine_rev3,excepted_endpoints,35582
puw_engine_rev3,exceptions,16
puw_engine_rev3,hold_slack_ns,0.004392
puw_engine_rev3,max_delays_ns,10.998
puw_engine_rev3,period_ns,0.998
puw_engine_rev3,power_mw,118.724
puw_engine_rev3,setup_slack_ns,0.014127
puw_engine_rev3,synth_cells,79799
puw_engine_rev3,timed_endpoints,59296
puw_engine_rev3,wire_length_um,466654
