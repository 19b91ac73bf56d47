name,figure,value
qm_bank,bench_cycles,2000
qm_bank,bench_deq_per_cycle,6.502
qm_bank,bench_enq_per_cycle,6.5
qm_bank,cell_area_um2,3730.93
qm_bank,core_area_um2,7952.72
qm_bank,die_area_um2,8365.74
qm_bank,excepted_endpoints,0
qm_bank,exceptions,4
qm_bank,hold_slack_ns,0.012495
qm_bank,period_ns,1.25
qm_bank,power_mw,30.9561
qm_bank,setup_slack_ns,0.073972
qm_bank,synth_cells,20155
qm_bank,timed_endpoints,16578
qm_bank,wire_length_um,169344
