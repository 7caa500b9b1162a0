name,figure,value
cb_bank,bench_cycles,11691
cb_bank,bench_quads_per_kcycle,1000
cb_bank,cell_area_um2,8514.03
cb_bank,core_area_um2,14559.6
cb_bank,die_area_um2,14559.6
cb_bank,excepted_endpoints,0
cb_bank,exceptions,2
cb_bank,hold_slack_ns,0.004963
cb_bank,period_ns,0.943
cb_bank,power_mw,33.1314
cb_bank,setup_slack_ns,0.027151
cb_bank,synth_cells,47885
cb_bank,timed_endpoints,57211
cb_bank,wire_length_um,340362
cb_comp,bench_cycles,11691
cb_comp,bench_quads_per_kcycle,1000
cb_comp,cell_area_um2,4933.03
cb_comp,core_area_um2,9313.56
cb_comp,die_area_um2,9313.56
cb_comp,excepted_endpoints,0
cb_comp,exceptions,2
cb_comp,hold_slack_ns,0.008443
cb_comp,period_ns,0.943
cb_comp,power_mw,50.8454
cb_comp,setup_slack_ns,0.046342
cb_comp,synth_cells,25903
cb_comp,timed_endpoints,35838
cb_comp,wire_length_um,205584
cb_top,bench_cycles,11691
cb_top,bench_quads_per_kcycle,1000
cb_top,cell_area_um2,5426.47
cb_top,core_area_um2,119665
cb_top,die_area_um2,119665
cb_top,excepted_endpoints,52
cb_top,exceptions,5
cb_top,hold_slack_ns,0.01514
cb_top,max_delays_ns,15.32
cb_top,period_ns,0.943
cb_top,power_mw,198.042
cb_top,setup_slack_ns,0.045177
cb_top,synth_cells,18812
cb_top,timed_endpoints,49006
cb_top,wire_length_um,660581
