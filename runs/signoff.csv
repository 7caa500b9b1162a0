name,figure,value
cb_bank,bench_cycles,11691
cb_bank,bench_quads_per_kcycle,1000
cb_bank,cell_area_um2,8594.36
cb_bank,core_area_um2,14475
cb_bank,die_area_um2,14475
cb_bank,excepted_endpoints,0
cb_bank,exceptions,2
cb_bank,hold_slack_ns,0.007857
cb_bank,period_ns,0.943
cb_bank,power_mw,33.3493
cb_bank,setup_slack_ns,0.024638
cb_bank,synth_cells,47885
cb_bank,timed_endpoints,57211
cb_bank,wire_length_um,341648
cb_comp,bench_cycles,11691
cb_comp,bench_quads_per_kcycle,1000
cb_comp,cell_area_um2,5083.21
cb_comp,core_area_um2,10230.4
cb_comp,die_area_um2,10230.4
cb_comp,excepted_endpoints,0
cb_comp,exceptions,2
cb_comp,hold_slack_ns,0.009298
cb_comp,period_ns,0.943
cb_comp,power_mw,50.9917
cb_comp,setup_slack_ns,0.039972
cb_comp,synth_cells,26297
cb_comp,timed_endpoints,37098
cb_comp,wire_length_um,221545
cb_top,bench_cycles,11691
cb_top,bench_quads_per_kcycle,1000
cb_top,cell_area_um2,5339.82
cb_top,core_area_um2,119084
cb_top,die_area_um2,119084
cb_top,excepted_endpoints,24
cb_top,exceptions,4
cb_top,hold_slack_ns,0.00496
cb_top,max_delays_ns,4.377
cb_top,period_ns,0.943
cb_top,power_mw,199.426
cb_top,setup_slack_ns,0.039761
cb_top,synth_cells,18381
cb_top,timed_endpoints,48998
cb_top,wire_length_um,688739
