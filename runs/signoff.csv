name,figure,value
aa_slice,bench_credit_loop_cycles_slice0,7
aa_slice,bench_credit_loop_cycles_slice1,8
aa_slice,bench_credit_loop_cycles_slice2,9
aa_slice,bench_credit_loop_cycles_slice3,10
aa_slice,bench_fragments_per_kcycle,868
aa_slice,bench_fragments_per_kcycle_draw1,901
aa_slice,bench_fragments_per_kcycle_draw2,917
aa_slice,bench_fragments_per_kcycle_draw3,875
aa_slice,bench_fragments_per_kcycle_draw4,900
aa_slice,bench_fragments_per_kcycle_draw5,882
aa_slice,bench_fragments_per_kcycle_draw6,868
aa_slice,bench_fragments_per_kcycle_mean,891
aa_slice,bench_idle_no_credit_draw1,2304
aa_slice,bench_idle_no_credit_draw2,1907
aa_slice,bench_idle_no_credit_draw3,3013
aa_slice,bench_idle_no_credit_draw4,2328
aa_slice,bench_idle_no_credit_draw5,2809
aa_slice,bench_idle_no_credit_draw6,3188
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
aa_slice,bench_workload_end_ns_draw1,199004
aa_slice,bench_workload_end_ns_draw2,396346
aa_slice,bench_workload_end_ns_draw3,603002
aa_slice,bench_workload_end_ns_draw4,804863
aa_slice,bench_workload_end_ns_draw5,1.0097e+06
aa_slice,bench_workload_end_ns_draw6,1.21876e+06
aa_slice,bench_workload_start_ns_draw1,2419
aa_slice,bench_workload_start_ns_draw2,203095
aa_slice,bench_workload_start_ns_draw3,400462
aa_slice,bench_workload_start_ns_draw4,608076
aa_slice,bench_workload_start_ns_draw5,808870
aa_slice,bench_workload_start_ns_draw6,1.01475e+06
aa_slice,cell_area_um2,903294
aa_slice,core_area_um2,2.06846e+06
aa_slice,die_area_um2,2.13298e+06
aa_slice,excepted_endpoints,8
aa_slice,exceptions,8
aa_slice,hold_slack_ns,0.082988
aa_slice,max_delays_ns,24.2
aa_slice,period_ns,8.4
aa_slice,power_mw,50.6259
aa_slice,setup_slack_ns,0.132179
aa_slice,synth_cells,33701
aa_slice,timed_endpoints,38852
aa_slice,wire_length_um,3.06708e+06
sayama_aa,bench_credit_loop_cycles_slice0,7
sayama_aa,bench_credit_loop_cycles_slice1,8
sayama_aa,bench_credit_loop_cycles_slice2,9
sayama_aa,bench_credit_loop_cycles_slice3,10
sayama_aa,bench_fragments_per_kcycle,868
sayama_aa,bench_fragments_per_kcycle_draw1,901
sayama_aa,bench_fragments_per_kcycle_draw2,917
sayama_aa,bench_fragments_per_kcycle_draw3,875
sayama_aa,bench_fragments_per_kcycle_draw4,900
sayama_aa,bench_fragments_per_kcycle_draw5,882
sayama_aa,bench_fragments_per_kcycle_draw6,868
sayama_aa,bench_fragments_per_kcycle_mean,891
sayama_aa,bench_idle_no_credit_draw1,2304
sayama_aa,bench_idle_no_credit_draw2,1907
sayama_aa,bench_idle_no_credit_draw3,3013
sayama_aa,bench_idle_no_credit_draw4,2328
sayama_aa,bench_idle_no_credit_draw5,2809
sayama_aa,bench_idle_no_credit_draw6,3188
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
sayama_aa,bench_workload_end_ns,199004
sayama_aa,bench_workload_end_ns_draw1,199004
sayama_aa,bench_workload_end_ns_draw2,396346
sayama_aa,bench_workload_end_ns_draw3,603002
sayama_aa,bench_workload_end_ns_draw4,804863
sayama_aa,bench_workload_end_ns_draw5,1.0097e+06
sayama_aa,bench_workload_end_ns_draw6,1.21876e+06
sayama_aa,bench_workload_start_ns,2419
sayama_aa,bench_workload_start_ns_draw1,2419
sayama_aa,bench_workload_start_ns_draw2,203095
sayama_aa,bench_workload_start_ns_draw3,400462
sayama_aa,bench_workload_start_ns_draw4,608076
sayama_aa,bench_workload_start_ns_draw5,808870
sayama_aa,bench_workload_start_ns_draw6,1.01475e+06
sayama_aa,cell_area_um2,113984
sayama_aa,core_area_um2,1.0373e+07
sayama_aa,die_area_um2,1.05273e+07
sayama_aa,excepted_endpoints,48
sayama_aa,exceptions,8
sayama_aa,hold_slack_ns,0.098098
sayama_aa,max_delays_ns,48.4
sayama_aa,period_ns,8.4
sayama_aa,power_mw,201.948
sayama_aa,setup_slack_ns,1.24026
sayama_aa,synth_cells,3662
sayama_aa,timed_endpoints,6870
sayama_aa,wire_length_um,419695
