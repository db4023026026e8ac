name,figure,value
mdc,bench_cycles,3184
mdc,bench_dequeue_latency_cycles,5
mdc,bench_vectors_in_per_cycle,1
mdc,bench_vectors_out_per_cycle,1
mdc,cell_area_um2,8863.55
mdc,core_area_um2,56676.7
mdc,die_area_um2,58760.1
mdc,excepted_endpoints,910
mdc,exceptions,14
mdc,hold_slack_ns,0.006041
mdc,max_delays_ns,10.943
mdc,period_ns,0.943
mdc,power_mw,105.818
mdc,setup_slack_ns,0.039804
mdc,synth_cells,53108
mdc,timed_endpoints,46755
mdc,wire_length_um,969690
mdc10,bench_cycles,3278
mdc10,bench_dequeue_latency_cycles,5
mdc10,bench_vectors_in_per_cycle,1
mdc10,bench_vectors_out_per_cycle,1
mdc10,cell_area_um2,10461
mdc10,core_area_um2,69786.2
mdc10,die_area_um2,72096.1
mdc10,excepted_endpoints,920
mdc10,exceptions,14
mdc10,hold_slack_ns,0.007107
mdc10,max_delays_ns,10.943
mdc10,period_ns,0.943
mdc10,power_mw,127.222
mdc10,setup_slack_ns,0.039846
mdc10,synth_cells,62881
mdc10,timed_endpoints,52808
mdc10,wire_length_um,1.24893e+06
mdc_eco,bench_cycles,3278
mdc_eco,bench_dequeue_latency_cycles,5
mdc_eco,bench_vectors_in_per_cycle,1
mdc_eco,bench_vectors_out_per_cycle,1
mdc_eco,cell_area_um2,8881.1
mdc_eco,core_area_um2,56676.7
mdc_eco,die_area_um2,58760.1
mdc_eco,excepted_endpoints,914
mdc_eco,exceptions,14
mdc_eco,hold_slack_ns,0.006041
mdc_eco,max_delays_ns,10.943
mdc_eco,period_ns,0.943
mdc_eco,power_mw,105.539
mdc_eco,setup_slack_ns,0.040671
mdc_eco,synth_cells,53102
mdc_eco,timed_endpoints,46853
mdc_eco,wire_length_um,970926
mdc_eco2,bench_cycles,3278
mdc_eco2,bench_dequeue_latency_cycles,5
mdc_eco2,bench_vectors_in_per_cycle,1
mdc_eco2,bench_vectors_out_per_cycle,1
mdc_eco2,cell_area_um2,8881
mdc_eco2,core_area_um2,56676.7
mdc_eco2,die_area_um2,58760.1
mdc_eco2,excepted_endpoints,914
mdc_eco2,exceptions,14
mdc_eco2,hold_slack_ns,0.006041
mdc_eco2,max_delays_ns,10.943
mdc_eco2,period_ns,0.943
mdc_eco2,power_mw,105.539
mdc_eco2,setup_slack_ns,0.040529
mdc_eco2,synth_cells,53488
mdc_eco2,timed_endpoints,46853
mdc_eco2,wire_length_um,971097
mdc_eco3,bench_cycles,3278
mdc_eco3,bench_dequeue_latency_cycles,5
mdc_eco3,bench_vectors_in_per_cycle,1
mdc_eco3,bench_vectors_out_per_cycle,1
mdc_eco3,cell_area_um2,9027.5
mdc_eco3,core_area_um2,56676.7
mdc_eco3,die_area_um2,58760.1
mdc_eco3,excepted_endpoints,916
mdc_eco3,exceptions,14
mdc_eco3,hold_slack_ns,0.008561
mdc_eco3,max_delays_ns,10.943
mdc_eco3,period_ns,0.943
mdc_eco3,power_mw,106.298
mdc_eco3,setup_slack_ns,0.045224
mdc_eco3,synth_cells,52781
mdc_eco3,timed_endpoints,47022
mdc_eco3,wire_length_um,968308
mdc_spares,bench_cycles,3278
mdc_spares,bench_dequeue_latency_cycles,5
mdc_spares,bench_vectors_in_per_cycle,1
mdc_spares,bench_vectors_out_per_cycle,1
mdc_spares,cell_area_um2,9027.5
mdc_spares,core_area_um2,56676.7
mdc_spares,die_area_um2,58760.1
mdc_spares,excepted_endpoints,912
mdc_spares,exceptions,14
mdc_spares,hold_slack_ns,0.008561
mdc_spares,max_delays_ns,10.943
mdc_spares,period_ns,0.943
mdc_spares,power_mw,106.297
mdc_spares,setup_slack_ns,0.057015
mdc_spares,synth_cells,52637
mdc_spares,timed_endpoints,47020
mdc_spares,wire_length_um,968096
