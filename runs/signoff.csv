name,figure,value
keener_rfc,bench_background_tile_cycles,517
keener_rfc,bench_tile_cycles,10871
keener_rfc,bench_workload_end_ns,57828
keener_rfc,bench_workload_start_ns,3014
keener_rfc,cell_area_um2,3821.55
keener_rfc,core_area_um2,104348
keener_rfc,die_area_um2,104348
keener_rfc,excepted_endpoints,1332
keener_rfc,exceptions,22
keener_rfc,hold_slack_ns,0.005599
keener_rfc,max_delays_ns,11.25
keener_rfc,period_ns,1.25
keener_rfc,power_mw,118.451
keener_rfc,setup_slack_ns,0.050185
keener_rfc,synth_cells,23134
keener_rfc,timed_endpoints,18982
keener_rfc,wire_length_um,252040
keener_rfc_900,bench_background_tile_cycles,517
keener_rfc_900,bench_tile_cycles,10871
keener_rfc_900,bench_workload_end_ns,51512
keener_rfc_900,bench_workload_start_ns,2749
keener_rfc_900,cell_area_um2,3818.95
keener_rfc_900,core_area_um2,104348
keener_rfc_900,die_area_um2,104348
keener_rfc_900,excepted_endpoints,1338
keener_rfc_900,exceptions,22
keener_rfc_900,hold_slack_ns,0.009773
keener_rfc_900,max_delays_ns,11.111
keener_rfc_900,period_ns,1.111
keener_rfc_900,power_mw,132.169
keener_rfc_900,setup_slack_ns,0.058155
keener_rfc_900,synth_cells,22839
keener_rfc_900,timed_endpoints,18998
keener_rfc_900,wire_length_um,231154
keener_rfc_eco,bench_background_tile_cycles,517
keener_rfc_eco,bench_tile_cycles,10871
keener_rfc_eco,bench_workload_end_ns,57828
keener_rfc_eco,bench_workload_start_ns,3014
keener_rfc_eco,cell_area_um2,3840.17
keener_rfc_eco,core_area_um2,104348
keener_rfc_eco,die_area_um2,104348
keener_rfc_eco,excepted_endpoints,1338
keener_rfc_eco,exceptions,22
keener_rfc_eco,hold_slack_ns,0.005866
keener_rfc_eco,max_delays_ns,11.25
keener_rfc_eco,period_ns,1.25
keener_rfc_eco,power_mw,118.456
keener_rfc_eco,setup_slack_ns,0.050196
keener_rfc_eco,synth_cells,23336
keener_rfc_eco,timed_endpoints,18990
keener_rfc_eco,wire_length_um,253698
tree_unit,bench_background_tile_cycles,517
tree_unit,bench_tile_cycles,10871
tree_unit,bench_workload_end_ns,57828
tree_unit,bench_workload_start_ns,3014
tree_unit,cell_area_um2,1585.04
tree_unit,core_area_um2,18383.7
tree_unit,die_area_um2,18686.7
tree_unit,excepted_endpoints,0
tree_unit,exceptions,3
tree_unit,hold_slack_ns,0.011756
tree_unit,period_ns,1.25
tree_unit,power_mw,24.9679
tree_unit,setup_slack_ns,0.241863
tree_unit,synth_cells,9804
tree_unit,timed_endpoints,6658
tree_unit,wire_length_um,183783
tree_unit_900,bench_background_tile_cycles,517
tree_unit_900,bench_tile_cycles,10871
tree_unit_900,bench_workload_end_ns,51512
tree_unit_900,bench_workload_start_ns,2749
tree_unit_900,cell_area_um2,1585.04
tree_unit_900,core_area_um2,18383.7
tree_unit_900,die_area_um2,18686.7
tree_unit_900,excepted_endpoints,0
tree_unit_900,exceptions,3
tree_unit_900,hold_slack_ns,0.011756
tree_unit_900,period_ns,1.111
tree_unit_900,power_mw,27.8185
tree_unit_900,setup_slack_ns,0.102863
tree_unit_900,synth_cells,9804
tree_unit_900,timed_endpoints,6658
tree_unit_900,wire_length_um,183783
