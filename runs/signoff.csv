name,figure,value
irqd,bench_bist_cycles,22590
irqd,bench_cycles,19940
irqd,bench_interrupts_per_kcycle,106
irqd,bench_message_to_activate_cycles,16
irqd,bench_register_crossing_cycles,21
irqd,bench_storm_interrupts_per_kcycle,229
irqd,bench_storm_ready_low_cycles,335
irqd,bench_storm_register_access_cycles,46
irqd,bench_sustained_completed_per_kcycle,200
irqd,bench_sustained_offered_per_kcycle,588
irqd,cell_area_um2,3940.38
irqd,core_area_um2,244309
irqd,die_area_um2,245463
irqd,excepted_endpoints,10880
irqd,exceptions,32
irqd,hold_slack_ns,0.005134
irqd,max_delays_ns,11.176
irqd,period_ns,1.176
irqd,power_mw,90.2928
irqd,setup_slack_ns,0.119104
irqd,synth_cells,24656
irqd,timed_endpoints,26829
irqd,wire_length_um,300606
irqd_slice,bench_activate_latency_cycles,5
irqd_slice,bench_cycles,33438
irqd_slice,bench_merged_updates_per_kcycle,810
irqd_slice,bench_private_activate_latency_cycles,8
irqd_slice,bench_private_head_wait_cycles,255
irqd_slice,bench_private_update_wait_cycles,255
irqd_slice,bench_saturated_activates_per_kcycle,121
irqd_slice,bench_saturated_updates_per_kcycle,570
irqd_slice,bench_unmerged_updates_per_kcycle,520
irqd_slice,bench_updates_per_kcycle,500
irqd_slice,cell_area_um2,5478.68
irqd_slice,core_area_um2,14829.6
irqd_slice,die_area_um2,15388.3
irqd_slice,excepted_endpoints,0
irqd_slice,exceptions,4
irqd_slice,hold_slack_ns,0.004494
irqd_slice,period_ns,1.176
irqd_slice,power_mw,19.1507
irqd_slice,setup_slack_ns,0.007149
irqd_slice,synth_cells,42052
irqd_slice,timed_endpoints,30564
irqd_slice,wire_length_um,335659
