name,figure,value
aa_slice,bench_credit_loop_cycles_slice0,7
aa_slice,bench_credit_loop_cycles_slice1,8
aa_slice,bench_credit_loop_cycles_slice2,9
aa_slice,bench_credit_loop_cycles_slice3,10
aa_slice,bench_fragments_per_kcycle,948
aa_slice,bench_fragments_per_kcycle_draw1,960
aa_slice,bench_fragments_per_kcycle_draw2,976
aa_slice,bench_fragments_per_kcycle_draw3,970
aa_slice,bench_fragments_per_kcycle_draw4,985
aa_slice,bench_fragments_per_kcycle_draw5,948
aa_slice,bench_fragments_per_kcycle_draw6,975
aa_slice,bench_fragments_per_kcycle_mean,969
aa_slice,bench_idle_no_credit_draw1,841
aa_slice,bench_idle_no_credit_draw2,517
aa_slice,bench_idle_no_credit_draw3,628
aa_slice,bench_idle_no_credit_draw4,323
aa_slice,bench_idle_no_credit_draw5,1135
aa_slice,bench_idle_no_credit_draw6,511
aa_slice,bench_idle_no_tile_draw1,0
aa_slice,bench_idle_no_tile_draw2,0
aa_slice,bench_idle_no_tile_draw3,0
aa_slice,bench_idle_no_tile_draw4,0
aa_slice,bench_idle_no_tile_draw5,0
aa_slice,bench_idle_no_tile_draw6,0
aa_slice,bench_walk_length_milli_draw1,1523
aa_slice,bench_walk_length_milli_draw2,1515
aa_slice,bench_walk_length_milli_draw3,1524
aa_slice,bench_walk_length_milli_draw4,1506
aa_slice,bench_walk_length_milli_draw5,1525
aa_slice,bench_walk_length_milli_draw6,1498
aa_slice,bench_walk_length_milli_mean,1515
aa_slice,bench_workload_end_ns_draw1,182036
aa_slice,bench_workload_end_ns_draw2,364955
aa_slice,bench_workload_end_ns_draw3,544715
aa_slice,bench_workload_end_ns_draw4,726928
aa_slice,bench_workload_end_ns_draw5,912668
aa_slice,bench_workload_end_ns_draw6,1.08883e+06
aa_slice,bench_workload_start_ns_draw1,2621
aa_slice,bench_workload_start_ns_draw2,182036
aa_slice,bench_workload_start_ns_draw3,364955
aa_slice,bench_workload_start_ns_draw4,544715
aa_slice,bench_workload_start_ns_draw5,726928
aa_slice,bench_workload_start_ns_draw6,912668
aa_slice,cell_area_um2,1.17372e+06
aa_slice,core_area_um2,2.55412e+06
aa_slice,die_area_um2,2.62577e+06
aa_slice,excepted_endpoints,4
aa_slice,exceptions,8
aa_slice,hold_slack_ns,0.072567
aa_slice,max_delays_ns,24.2
aa_slice,period_ns,8.4
aa_slice,power_mw,48.5466
aa_slice,setup_slack_ns,0.228529
aa_slice,synth_cells,38708
aa_slice,timed_endpoints,52294
aa_slice,wire_length_um,3.78548e+06
aa_slice_fill,bench_credit_loop_cycles_slice0,7
aa_slice_fill,bench_credit_loop_cycles_slice1,8
aa_slice_fill,bench_credit_loop_cycles_slice2,9
aa_slice_fill,bench_credit_loop_cycles_slice3,10
aa_slice_fill,bench_fragments_per_kcycle,916
aa_slice_fill,bench_fragments_per_kcycle_draw1,932
aa_slice_fill,bench_fragments_per_kcycle_draw2,964
aa_slice_fill,bench_fragments_per_kcycle_draw3,916
aa_slice_fill,bench_fragments_per_kcycle_draw4,947
aa_slice_fill,bench_fragments_per_kcycle_draw5,928
aa_slice_fill,bench_fragments_per_kcycle_draw6,920
aa_slice_fill,bench_fragments_per_kcycle_mean,935
aa_slice_fill,bench_idle_no_credit_draw1,1518
aa_slice_fill,bench_idle_no_credit_draw2,773
aa_slice_fill,bench_idle_no_credit_draw3,1928
aa_slice_fill,bench_idle_no_credit_draw4,1180
aa_slice_fill,bench_idle_no_credit_draw5,1622
aa_slice_fill,bench_idle_no_credit_draw6,1821
aa_slice_fill,bench_idle_no_tile_draw1,0
aa_slice_fill,bench_idle_no_tile_draw2,0
aa_slice_fill,bench_idle_no_tile_draw3,0
aa_slice_fill,bench_idle_no_tile_draw4,0
aa_slice_fill,bench_idle_no_tile_draw5,0
aa_slice_fill,bench_idle_no_tile_draw6,0
aa_slice_fill,bench_walk_length_milli_draw1,1523
aa_slice_fill,bench_walk_length_milli_draw2,1515
aa_slice_fill,bench_walk_length_milli_draw3,1524
aa_slice_fill,bench_walk_length_milli_draw4,1506
aa_slice_fill,bench_walk_length_milli_draw5,1525
aa_slice_fill,bench_walk_length_milli_draw6,1498
aa_slice_fill,bench_walk_length_milli_mean,1515
aa_slice_fill,bench_workload_end_ns_draw1,192604
aa_slice_fill,bench_workload_end_ns_draw2,381394
aa_slice_fill,bench_workload_end_ns_draw3,579894
aa_slice_fill,bench_workload_end_ns_draw4,772892
aa_slice_fill,bench_workload_end_ns_draw5,968780
aa_slice_fill,bench_workload_end_ns_draw6,1.16701e+06
aa_slice_fill,bench_workload_start_ns_draw1,2621
aa_slice_fill,bench_workload_start_ns_draw2,197669
aa_slice_fill,bench_workload_start_ns_draw3,386467
aa_slice_fill,bench_workload_start_ns_draw4,585749
aa_slice_fill,bench_workload_start_ns_draw5,777924
aa_slice_fill,bench_workload_start_ns_draw6,974484
aa_slice_fill,cell_area_um2,1.19047e+06
aa_slice_fill,core_area_um2,2.55412e+06
aa_slice_fill,die_area_um2,2.62577e+06
aa_slice_fill,excepted_endpoints,8
aa_slice_fill,exceptions,8
aa_slice_fill,hold_slack_ns,0.052433
aa_slice_fill,max_delays_ns,24.2
aa_slice_fill,period_ns,8.4
aa_slice_fill,power_mw,60.4746
aa_slice_fill,setup_slack_ns,0.113054
aa_slice_fill,synth_cells,41928
aa_slice_fill,timed_endpoints,52232
aa_slice_fill,wire_length_um,4.02332e+06
sayama_aa,bench_credit_loop_cycles_slice0,7
sayama_aa,bench_credit_loop_cycles_slice1,8
sayama_aa,bench_credit_loop_cycles_slice2,9
sayama_aa,bench_credit_loop_cycles_slice3,10
sayama_aa,bench_fragments_per_kcycle,948
sayama_aa,bench_fragments_per_kcycle_draw1,960
sayama_aa,bench_fragments_per_kcycle_draw2,976
sayama_aa,bench_fragments_per_kcycle_draw3,970
sayama_aa,bench_fragments_per_kcycle_draw4,985
sayama_aa,bench_fragments_per_kcycle_draw5,948
sayama_aa,bench_fragments_per_kcycle_draw6,975
sayama_aa,bench_fragments_per_kcycle_mean,969
sayama_aa,bench_idle_no_credit_draw1,841
sayama_aa,bench_idle_no_credit_draw2,517
sayama_aa,bench_idle_no_credit_draw3,628
sayama_aa,bench_idle_no_credit_draw4,323
sayama_aa,bench_idle_no_credit_draw5,1135
sayama_aa,bench_idle_no_credit_draw6,511
sayama_aa,bench_idle_no_tile_draw1,0
sayama_aa,bench_idle_no_tile_draw2,0
sayama_aa,bench_idle_no_tile_draw3,0
sayama_aa,bench_idle_no_tile_draw4,0
sayama_aa,bench_idle_no_tile_draw5,0
sayama_aa,bench_idle_no_tile_draw6,0
sayama_aa,bench_walk_length_milli_draw1,1523
sayama_aa,bench_walk_length_milli_draw2,1515
sayama_aa,bench_walk_length_milli_draw3,1524
sayama_aa,bench_walk_length_milli_draw4,1506
sayama_aa,bench_walk_length_milli_draw5,1525
sayama_aa,bench_walk_length_milli_draw6,1498
sayama_aa,bench_walk_length_milli_mean,1515
sayama_aa,bench_workload_end_ns_draw1,182036
sayama_aa,bench_workload_end_ns_draw2,364955
sayama_aa,bench_workload_end_ns_draw3,544715
sayama_aa,bench_workload_end_ns_draw4,726928
sayama_aa,bench_workload_end_ns_draw5,912668
sayama_aa,bench_workload_end_ns_draw6,1.08883e+06
sayama_aa,bench_workload_start_ns_draw1,2621
sayama_aa,bench_workload_start_ns_draw2,182036
sayama_aa,bench_workload_start_ns_draw3,364955
sayama_aa,bench_workload_start_ns_draw4,544715
sayama_aa,bench_workload_start_ns_draw5,726928
sayama_aa,bench_workload_start_ns_draw6,912668
sayama_aa,cell_area_um2,115503
sayama_aa,core_area_um2,1.25418e+07
sayama_aa,die_area_um2,1.27109e+07
sayama_aa,excepted_endpoints,48
sayama_aa,exceptions,8
sayama_aa,hold_slack_ns,0.079174
sayama_aa,max_delays_ns,48.4
sayama_aa,period_ns,8.4
sayama_aa,power_mw,198.28
sayama_aa,setup_slack_ns,1.51983
sayama_aa,synth_cells,3816
sayama_aa,timed_endpoints,7021
sayama_aa,wire_length_um,447830
sayama_aa_eco,bench_credit_loop_cycles_slice0,7
sayama_aa_eco,bench_credit_loop_cycles_slice1,8
sayama_aa_eco,bench_credit_loop_cycles_slice2,9
sayama_aa_eco,bench_credit_loop_cycles_slice3,10
sayama_aa_eco,bench_fragments_per_kcycle,916
sayama_aa_eco,bench_fragments_per_kcycle_draw1,932
sayama_aa_eco,bench_fragments_per_kcycle_draw2,964
sayama_aa_eco,bench_fragments_per_kcycle_draw3,916
sayama_aa_eco,bench_fragments_per_kcycle_draw4,947
sayama_aa_eco,bench_fragments_per_kcycle_draw5,928
sayama_aa_eco,bench_fragments_per_kcycle_draw6,920
sayama_aa_eco,bench_fragments_per_kcycle_mean,935
sayama_aa_eco,bench_idle_no_credit_draw1,1518
sayama_aa_eco,bench_idle_no_credit_draw2,773
sayama_aa_eco,bench_idle_no_credit_draw3,1928
sayama_aa_eco,bench_idle_no_credit_draw4,1180
sayama_aa_eco,bench_idle_no_credit_draw5,1622
sayama_aa_eco,bench_idle_no_credit_draw6,1821
sayama_aa_eco,bench_idle_no_tile_draw1,0
sayama_aa_eco,bench_idle_no_tile_draw2,0
sayama_aa_eco,bench_idle_no_tile_draw3,0
sayama_aa_eco,bench_idle_no_tile_draw4,0
sayama_aa_eco,bench_idle_no_tile_draw5,0
sayama_aa_eco,bench_idle_no_tile_draw6,0
sayama_aa_eco,bench_walk_length_milli_draw1,1523
sayama_aa_eco,bench_walk_length_milli_draw2,1515
sayama_aa_eco,bench_walk_length_milli_draw3,1524
sayama_aa_eco,bench_walk_length_milli_draw4,1506
sayama_aa_eco,bench_walk_length_milli_draw5,1525
sayama_aa_eco,bench_walk_length_milli_draw6,1498
sayama_aa_eco,bench_walk_length_milli_mean,1515
sayama_aa_eco,bench_workload_end_ns_draw1,192604
sayama_aa_eco,bench_workload_end_ns_draw2,381528
sayama_aa_eco,bench_workload_end_ns_draw3,580163
sayama_aa_eco,bench_workload_end_ns_draw4,773296
sayama_aa_eco,bench_workload_end_ns_draw5,969318
sayama_aa_eco,bench_workload_end_ns_draw6,1.16768e+06
sayama_aa_eco,bench_workload_start_ns_draw1,2621
sayama_aa_eco,bench_workload_start_ns_draw2,197803
sayama_aa_eco,bench_workload_start_ns_draw3,386736
sayama_aa_eco,bench_workload_start_ns_draw4,586152
sayama_aa_eco,bench_workload_start_ns_draw5,778462
sayama_aa_eco,bench_workload_start_ns_draw6,975156
sayama_aa_eco,cell_area_um2,117279
sayama_aa_eco,core_area_um2,1.25418e+07
sayama_aa_eco,die_area_um2,1.27109e+07
sayama_aa_eco,excepted_endpoints,48
sayama_aa_eco,exceptions,8
sayama_aa_eco,hold_slack_ns,0.082934
sayama_aa_eco,max_delays_ns,48.4
sayama_aa_eco,period_ns,8.4
sayama_aa_eco,power_mw,246.084
sayama_aa_eco,setup_slack_ns,0.876059
sayama_aa_eco,synth_cells,3826
sayama_aa_eco,timed_endpoints,7019
sayama_aa_eco,wire_length_um,482552
sayama_aa_fill,bench_credit_loop_cycles_slice0,7
sayama_aa_fill,bench_credit_loop_cycles_slice1,8
sayama_aa_fill,bench_credit_loop_cycles_slice2,9
sayama_aa_fill,bench_credit_loop_cycles_slice3,10
sayama_aa_fill,bench_fragments_per_kcycle,916
sayama_aa_fill,bench_fragments_per_kcycle_draw1,932
sayama_aa_fill,bench_fragments_per_kcycle_draw2,964
sayama_aa_fill,bench_fragments_per_kcycle_draw3,916
sayama_aa_fill,bench_fragments_per_kcycle_draw4,947
sayama_aa_fill,bench_fragments_per_kcycle_draw5,928
sayama_aa_fill,bench_fragments_per_kcycle_draw6,920
sayama_aa_fill,bench_fragments_per_kcycle_mean,935
sayama_aa_fill,bench_idle_no_credit_draw1,1518
sayama_aa_fill,bench_idle_no_credit_draw2,773
sayama_aa_fill,bench_idle_no_credit_draw3,1928
sayama_aa_fill,bench_idle_no_credit_draw4,1180
sayama_aa_fill,bench_idle_no_credit_draw5,1622
sayama_aa_fill,bench_idle_no_credit_draw6,1821
sayama_aa_fill,bench_idle_no_tile_draw1,0
sayama_aa_fill,bench_idle_no_tile_draw2,0
sayama_aa_fill,bench_idle_no_tile_draw3,0
sayama_aa_fill,bench_idle_no_tile_draw4,0
sayama_aa_fill,bench_idle_no_tile_draw5,0
sayama_aa_fill,bench_idle_no_tile_draw6,0
sayama_aa_fill,bench_walk_length_milli_draw1,1523
sayama_aa_fill,bench_walk_length_milli_draw2,1515
sayama_aa_fill,bench_walk_length_milli_draw3,1524
sayama_aa_fill,bench_walk_length_milli_draw4,1506
sayama_aa_fill,bench_walk_length_milli_draw5,1525
sayama_aa_fill,bench_walk_length_milli_draw6,1498
sayama_aa_fill,bench_walk_length_milli_mean,1515
sayama_aa_fill,bench_workload_end_ns_draw1,192604
sayama_aa_fill,bench_workload_end_ns_draw2,381528
sayama_aa_fill,bench_workload_end_ns_draw3,580163
sayama_aa_fill,bench_workload_end_ns_draw4,773296
sayama_aa_fill,bench_workload_end_ns_draw5,969318
sayama_aa_fill,bench_workload_end_ns_draw6,1.16768e+06
sayama_aa_fill,bench_workload_start_ns_draw1,2621
sayama_aa_fill,bench_workload_start_ns_draw2,197803
sayama_aa_fill,bench_workload_start_ns_draw3,386736
sayama_aa_fill,bench_workload_start_ns_draw4,586152
sayama_aa_fill,bench_workload_start_ns_draw5,778462
sayama_aa_fill,bench_workload_start_ns_draw6,975156
sayama_aa_fill,cell_area_um2,117279
sayama_aa_fill,core_area_um2,1.25418e+07
sayama_aa_fill,die_area_um2,1.27109e+07
sayama_aa_fill,excepted_endpoints,48
sayama_aa_fill,exceptions,8
sayama_aa_fill,hold_slack_ns,0.082934
sayama_aa_fill,max_delays_ns,48.4
sayama_aa_fill,period_ns,8.4
sayama_aa_fill,power_mw,246.084
sayama_aa_fill,setup_slack_ns,0.876059
sayama_aa_fill,synth_cells,3826
sayama_aa_fill,timed_endpoints,7019
sayama_aa_fill,wire_length_um,482552
