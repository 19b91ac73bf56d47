name,figure,value
qm_bank,bench_backlog_deq_per_cycle,6.2
qm_bank,bench_cycles,2000
qm_bank,bench_deq_per_cycle,6.502
qm_bank,bench_deq_refetch_cycles,8
qm_bank,bench_deq_refetch_mean_cycles,7.78
qm_bank,bench_deq_single_queue_per_cycle,0.259
qm_bank,bench_enq_per_cycle,6.5
qm_bank,bench_free_order_deq_per_cycle,6.5
qm_bank,bench_free_order_enq_per_cycle,6.5
qm_bank,bench_free_order_free_per_cycle,6.504
qm_bank,bench_free_order_handover_per_cycle,5.996
qm_bank,bench_free_order_handover_waiting,2
qm_bank,bench_free_order_overdue_frees,15
qm_bank,bench_mixed_deq_per_cycle,6.489
qm_bank,bench_mixed_enq_per_cycle,6.5
qm_bank,bench_mixed_queued_cells,114
qm_bank,bench_occupied_cells,14932
qm_bank,bench_occupied_deq_per_cycle,6.499
qm_bank,bench_occupied_enq_per_cycle,6.5
qm_bank,cell_area_um2,3746.26
qm_bank,core_area_um2,9336.07
qm_bank,die_area_um2,9782.92
qm_bank,excepted_endpoints,0
qm_bank,exceptions,4
qm_bank,hold_slack_ns,0.011341
qm_bank,period_ns,1.25
qm_bank,power_mw,31.3248
qm_bank,setup_slack_ns,0.046884
qm_bank,synth_cells,20150
qm_bank,timed_endpoints,16578
qm_bank,wire_length_um,170102
qm_bank_eco,bench_backlog_deq_per_cycle,6.2
qm_bank_eco,bench_cycles,2000
qm_bank_eco,bench_deq_per_cycle,6.502
qm_bank_eco,bench_deq_refetch_cycles,8
qm_bank_eco,bench_deq_refetch_mean_cycles,7.78
qm_bank_eco,bench_deq_single_queue_per_cycle,0.259
qm_bank_eco,bench_enq_per_cycle,6.5
qm_bank_eco,bench_free_order_deq_per_cycle,6.5
qm_bank_eco,bench_free_order_enq_per_cycle,6.5
qm_bank_eco,bench_free_order_free_per_cycle,6.504
qm_bank_eco,bench_free_order_handover_per_cycle,5.996
qm_bank_eco,bench_free_order_handover_waiting,2
qm_bank_eco,bench_free_order_overdue_frees,15
qm_bank_eco,bench_mixed_deq_per_cycle,6.489
qm_bank_eco,bench_mixed_enq_per_cycle,6.5
qm_bank_eco,bench_mixed_queued_cells,114
qm_bank_eco,bench_occupied_cells,14932
qm_bank_eco,bench_occupied_deq_per_cycle,6.499
qm_bank_eco,bench_occupied_enq_per_cycle,6.5
qm_bank_eco,cell_area_um2,3746.68
qm_bank_eco,core_area_um2,9336.07
qm_bank_eco,die_area_um2,9782.92
qm_bank_eco,excepted_endpoints,0
qm_bank_eco,exceptions,4
qm_bank_eco,hold_slack_ns,0.011341
qm_bank_eco,period_ns,1.25
qm_bank_eco,power_mw,31.3253
qm_bank_eco,setup_slack_ns,0.046613
qm_bank_eco,synth_cells,20165
qm_bank_eco,timed_endpoints,16578
qm_bank_eco,wire_length_um,170192
qm_slice,bench_backlog_deq_per_cycle,6.2
qm_slice,bench_cycles,2000
qm_slice,bench_deq_per_cycle,6.502
qm_slice,bench_deq_refetch_cycles,8
qm_slice,bench_deq_refetch_mean_cycles,7.78
qm_slice,bench_deq_single_queue_per_cycle,0.259
qm_slice,bench_enq_per_cycle,6.5
qm_slice,bench_free_order_deq_per_cycle,6.5
qm_slice,bench_free_order_enq_per_cycle,6.5
qm_slice,bench_free_order_free_per_cycle,6.504
qm_slice,bench_free_order_handover_per_cycle,5.996
qm_slice,bench_free_order_handover_waiting,2
qm_slice,bench_free_order_overdue_frees,15
qm_slice,bench_mixed_deq_per_cycle,6.489
qm_slice,bench_mixed_enq_per_cycle,6.5
qm_slice,bench_mixed_queued_cells,114
qm_slice,bench_occupied_cells,14932
qm_slice,bench_occupied_deq_per_cycle,6.499
qm_slice,bench_occupied_enq_per_cycle,6.5
qm_slice,cell_area_um2,19936.2
qm_slice,core_area_um2,62921.4
qm_slice,die_area_um2,151607
qm_slice,excepted_endpoints,382
qm_slice,exceptions,17
qm_slice,hold_slack_ns,0.006686
qm_slice,max_delays_ns,1.25
qm_slice,period_ns,1.25
qm_slice,power_mw,267.953
qm_slice,setup_slack_ns,0.028248
qm_slice,synth_cells,82000
qm_slice,timed_endpoints,78822
qm_slice,wire_length_um,1.7562e+06
qm_slice_eco,bench_backlog_deq_per_cycle,6.2
qm_slice_eco,bench_cycles,2000
qm_slice_eco,bench_deq_per_cycle,6.502
qm_slice_eco,bench_deq_refetch_cycles,8
qm_slice_eco,bench_deq_refetch_mean_cycles,7.78
qm_slice_eco,bench_deq_single_queue_per_cycle,0.259
qm_slice_eco,bench_enq_per_cycle,6.5
qm_slice_eco,bench_free_order_deq_per_cycle,6.5
qm_slice_eco,bench_free_order_enq_per_cycle,6.5
qm_slice_eco,bench_free_order_free_per_cycle,6.504
qm_slice_eco,bench_free_order_handover_per_cycle,5.996
qm_slice_eco,bench_free_order_handover_waiting,2
qm_slice_eco,bench_free_order_overdue_frees,15
qm_slice_eco,bench_mixed_deq_per_cycle,6.489
qm_slice_eco,bench_mixed_enq_per_cycle,6.5
qm_slice_eco,bench_mixed_queued_cells,114
qm_slice_eco,bench_occupied_cells,14932
qm_slice_eco,bench_occupied_deq_per_cycle,6.499
qm_slice_eco,bench_occupied_enq_per_cycle,6.5
qm_slice_eco,cell_area_um2,19936.2
qm_slice_eco,core_area_um2,62921.4
qm_slice_eco,die_area_um2,151607
qm_slice_eco,excepted_endpoints,382
qm_slice_eco,exceptions,17
qm_slice_eco,hold_slack_ns,0.006686
qm_slice_eco,max_delays_ns,1.25
qm_slice_eco,period_ns,1.25
qm_slice_eco,power_mw,267.957
qm_slice_eco,setup_slack_ns,0.028248
qm_slice_eco,synth_cells,82000
qm_slice_eco,timed_endpoints,78822
qm_slice_eco,wire_length_um,1.7562e+06
