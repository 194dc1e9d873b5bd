name,figure,value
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
irqd_slice,cell_area_um2,5236.01
irqd_slice,core_area_um2,14829.6
irqd_slice,die_area_um2,15388.3
irqd_slice,excepted_endpoints,0
irqd_slice,exceptions,4
irqd_slice,hold_slack_ns,0.007473
irqd_slice,period_ns,1.176
irqd_slice,power_mw,28.6788
irqd_slice,setup_slack_ns,0.013068
irqd_slice,synth_cells,40291
irqd_slice,timed_endpoints,30564
irqd_slice,wire_length_um,310213
