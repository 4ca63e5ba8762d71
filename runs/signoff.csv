name,figure,value
aa_slice,bench_credit_loop_cycles_slice0,7
aa_slice,bench_credit_loop_cycles_slice1,8
aa_slice,bench_credit_loop_cycles_slice2,9
aa_slice,bench_credit_loop_cycles_slice3,10
aa_slice,bench_fragments_per_kcycle,901
aa_slice,bench_workload_end_ns,199004
aa_slice,bench_workload_start_ns,2419
aa_slice,cell_area_um2,903294
aa_slice,core_area_um2,2.06846e+06
aa_slice,die_area_um2,2.13298e+06
aa_slice,excepted_endpoints,8
aa_slice,exceptions,8
aa_slice,hold_slack_ns,0.082988
aa_slice,max_delays_ns,24.2
aa_slice,period_ns,8.4
aa_slice,power_mw,49.5374
aa_slice,setup_slack_ns,0.132179
aa_slice,synth_cells,33701
aa_slice,timed_endpoints,38852
aa_slice,wire_length_um,3.06708e+06
sayama_aa,bench_credit_loop_cycles_slice0,7
sayama_aa,bench_credit_loop_cycles_slice1,8
sayama_aa,bench_credit_loop_cycles_slice2,9
sayama_aa,bench_credit_loop_cycles_slice3,10
sayama_aa,bench_fragments_per_kcycle,901
sayama_aa,bench_workload_end_ns,199004
sayama_aa,bench_workload_start_ns,2419
sayama_aa,cell_area_um2,112253
sayama_aa,core_area_um2,1.0373e+07
sayama_aa,die_area_um2,1.05273e+07
sayama_aa,excepted_endpoints,48
sayama_aa,exceptions,8
sayama_aa,hold_slack_ns,0.061933
sayama_aa,max_delays_ns,48.4
sayama_aa,period_ns,8.4
sayama_aa,power_mw,201.692
sayama_aa,setup_slack_ns,1.32363
sayama_aa,synth_cells,3662
sayama_aa,timed_endpoints,6870
sayama_aa,wire_length_um,427524
