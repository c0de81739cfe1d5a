name,figure,value
kythira_sf,bench_dead_victims,124
kythira_sf,bench_latency_cycles,8
kythira_sf,bench_live_victims,0
kythira_sf,bench_lookups_per_cycle,1
kythira_sf,bench_notices_per_cycle,1
kythira_sf,cell_area_um2,3703.82
kythira_sf,core_area_um2,18769.2
kythira_sf,die_area_um2,213974
kythira_sf,excepted_endpoints,503
kythira_sf,exceptions,7
kythira_sf,hold_slack_ns,0.013355
kythira_sf,max_delays_ns,13.3695
kythira_sf,period_ns,0.8695
kythira_sf,power_mw,645.106
kythira_sf,setup_slack_ns,0.069065
kythira_sf,synth_cells,12227
kythira_sf,timed_endpoints,24346
kythira_sf,wire_length_um,474610
kythira_sf_eco,bench_dead_victims,124
kythira_sf_eco,bench_latency_cycles,8
kythira_sf_eco,bench_live_victims,0
kythira_sf_eco,bench_lookups_per_cycle,1
kythira_sf_eco,bench_notices_per_cycle,1
kythira_sf_eco,cell_area_um2,3703.82
kythira_sf_eco,core_area_um2,18769.2
kythira_sf_eco,die_area_um2,213974
kythira_sf_eco,eco_changed_share,0.00935687
kythira_sf_eco,excepted_endpoints,503
kythira_sf_eco,exceptions,7
kythira_sf_eco,hold_slack_ns,0.01338
kythira_sf_eco,max_delays_ns,13.3695
kythira_sf_eco,period_ns,0.8695
kythira_sf_eco,power_mw,646.13
kythira_sf_eco,setup_slack_ns,0.056216
kythira_sf_eco,synth_cells,12227
kythira_sf_eco,timed_endpoints,24346
kythira_sf_eco,wire_length_um,474609
kythira_sf_fast,bench_dead_victims,136
kythira_sf_fast,bench_latency_cycles,8
kythira_sf_fast,bench_live_victims,0
kythira_sf_fast,bench_lookups_per_cycle,1
kythira_sf_fast,bench_notices_per_cycle,1
kythira_sf_fast,cell_area_um2,3800.67
kythira_sf_fast,core_area_um2,67033
kythira_sf_fast,die_area_um2,213974
kythira_sf_fast,excepted_endpoints,503
kythira_sf_fast,exceptions,7
kythira_sf_fast,hold_slack_ns,0.013919
kythira_sf_fast,max_delays_ns,13.3
kythira_sf_fast,period_ns,0.8
kythira_sf_fast,power_mw,682.493
kythira_sf_fast,setup_slack_ns,0.048377
kythira_sf_fast,synth_cells,12331
kythira_sf_fast,timed_endpoints,24346
kythira_sf_fast,wire_length_um,469031
kythira_sf_lp,bench_dead_victims,124
kythira_sf_lp,bench_latency_cycles,8
kythira_sf_lp,bench_live_victims,0
kythira_sf_lp,bench_lookups_per_cycle,1
kythira_sf_lp,bench_notices_per_cycle,1
kythira_sf_lp,cell_area_um2,3819.84
kythira_sf_lp,core_area_um2,67033
kythira_sf_lp,die_area_um2,213974
kythira_sf_lp,excepted_endpoints,503
kythira_sf_lp,exceptions,7
kythira_sf_lp,hold_slack_ns,0.013565
kythira_sf_lp,max_delays_ns,13.3695
kythira_sf_lp,period_ns,0.8695
kythira_sf_lp,power_mw,375.764
kythira_sf_lp,setup_slack_ns,0.099348
kythira_sf_lp,synth_cells,12048
kythira_sf_lp,timed_endpoints,24346
kythira_sf_lp,wire_length_um,477204
kythira_sf_w6,bench_dead_victims,1360
kythira_sf_w6,bench_latency_cycles,8
kythira_sf_w6,bench_live_victims,144
kythira_sf_w6,bench_lookups_per_cycle,1
kythira_sf_w6,bench_notices_per_cycle,1
kythira_sf_w6,cell_area_um2,4030.73
kythira_sf_w6,core_area_um2,44900.7
kythira_sf_w6,die_area_um2,134423
kythira_sf_w6,excepted_endpoints,503
kythira_sf_w6,exceptions,7
kythira_sf_w6,hold_slack_ns,0.014285
kythira_sf_w6,max_delays_ns,13.3695
kythira_sf_w6,period_ns,0.8695
kythira_sf_w6,power_mw,379.213
kythira_sf_w6,setup_slack_ns,0.089148
kythira_sf_w6,synth_cells,12219
kythira_sf_w6,timed_endpoints,24250
kythira_sf_w6,wire_length_um,417578
kythira_sf_w6_a1,bench_dead_victims,1360
kythira_sf_w6_a1,bench_latency_cycles,8
kythira_sf_w6_a1,bench_live_victims,144
kythira_sf_w6_a1,bench_lookups_per_cycle,1
kythira_sf_w6_a1,bench_notices_per_cycle,1
kythira_sf_w6_a1,cell_area_um2,4120.07
kythira_sf_w6_a1,core_area_um2,44900.7
kythira_sf_w6_a1,die_area_um2,134423
kythira_sf_w6_a1,excepted_endpoints,507
kythira_sf_w6_a1,exceptions,7
kythira_sf_w6_a1,hold_slack_ns,0.014638
kythira_sf_w6_a1,max_delays_ns,13.3695
kythira_sf_w6_a1,period_ns,0.8695
kythira_sf_w6_a1,power_mw,378.966
kythira_sf_w6_a1,setup_slack_ns,0.050252
kythira_sf_w6_a1,synth_cells,12234
kythira_sf_w6_a1,timed_endpoints,24254
kythira_sf_w6_a1,wire_length_um,424993
sf_bank,bench_dead_victims,124
sf_bank,bench_latency_cycles,8
sf_bank,bench_live_victims,0
sf_bank,bench_lookups_per_cycle,1
sf_bank,bench_notices_per_cycle,1
sf_bank,cell_area_um2,6313.17
sf_bank,core_area_um2,23354
sf_bank,die_area_um2,23354
sf_bank,excepted_endpoints,0
sf_bank,exceptions,2
sf_bank,hold_slack_ns,0.014236
sf_bank,period_ns,0.8695
sf_bank,power_mw,79.9454
sf_bank,setup_slack_ns,0.030232
sf_bank,synth_cells,30953
sf_bank,timed_endpoints,34166
sf_bank,wire_length_um,362256
sf_bank_eco,bench_dead_victims,124
sf_bank_eco,bench_latency_cycles,8
sf_bank_eco,bench_live_victims,0
sf_bank_eco,bench_lookups_per_cycle,1
sf_bank_eco,bench_notices_per_cycle,1
sf_bank_eco,cell_area_um2,6313.17
sf_bank_eco,core_area_um2,23354
sf_bank_eco,die_area_um2,23354
sf_bank_eco,eco_changed_share,0.0033249
sf_bank_eco,excepted_endpoints,0
sf_bank_eco,exceptions,2
sf_bank_eco,hold_slack_ns,0.014397
sf_bank_eco,period_ns,0.8695
sf_bank_eco,power_mw,80.0564
sf_bank_eco,setup_slack_ns,0.022277
sf_bank_eco,synth_cells,30953
sf_bank_eco,timed_endpoints,34166
sf_bank_eco,wire_length_um,362256
sf_bank_fast,bench_dead_victims,136
sf_bank_fast,bench_latency_cycles,8
sf_bank_fast,bench_live_victims,0
sf_bank_fast,bench_lookups_per_cycle,1
sf_bank_fast,bench_notices_per_cycle,1
sf_bank_fast,cell_area_um2,6398.07
sf_bank_fast,core_area_um2,23354
sf_bank_fast,die_area_um2,23354
sf_bank_fast,excepted_endpoints,0
sf_bank_fast,exceptions,2
sf_bank_fast,hold_slack_ns,0.013608
sf_bank_fast,period_ns,0.8
sf_bank_fast,power_mw,84.5156
sf_bank_fast,setup_slack_ns,0.027202
sf_bank_fast,synth_cells,30935
sf_bank_fast,timed_endpoints,34166
sf_bank_fast,wire_length_um,355898
sf_bank_lp,bench_dead_victims,124
sf_bank_lp,bench_latency_cycles,8
sf_bank_lp,bench_live_victims,0
sf_bank_lp,bench_lookups_per_cycle,1
sf_bank_lp,bench_notices_per_cycle,1
sf_bank_lp,cell_area_um2,6374.42
sf_bank_lp,core_area_um2,23354
sf_bank_lp,die_area_um2,23354
sf_bank_lp,excepted_endpoints,0
sf_bank_lp,exceptions,2
sf_bank_lp,hold_slack_ns,0.013094
sf_bank_lp,period_ns,0.8695
sf_bank_lp,power_mw,46.2133
sf_bank_lp,setup_slack_ns,0.026519
sf_bank_lp,synth_cells,31219
sf_bank_lp,timed_endpoints,33158
sf_bank_lp,wire_length_um,366662
sf_bank_w6,bench_dead_victims,1360
sf_bank_w6,bench_latency_cycles,8
sf_bank_w6,bench_live_victims,144
sf_bank_w6,bench_lookups_per_cycle,1
sf_bank_w6,bench_notices_per_cycle,1
sf_bank_w6,cell_area_um2,4415.01
sf_bank_w6,core_area_um2,13988.1
sf_bank_w6,die_area_um2,13988.1
sf_bank_w6,excepted_endpoints,0
sf_bank_w6,exceptions,2
sf_bank_w6,hold_slack_ns,0.013746
sf_bank_w6,period_ns,0.8695
sf_bank_w6,power_mw,46.679
sf_bank_w6,setup_slack_ns,0.042454
sf_bank_w6,synth_cells,21572
sf_bank_w6,timed_endpoints,25232
sf_bank_w6,wire_length_um,215243
