name,figure,value
attn_tile,bench_block_cycles,256
attn_tile,cell_area_um2,3446.52
attn_tile,core_area_um2,5762.29
attn_tile,die_area_um2,6101.02
attn_tile,excepted_endpoints,0
attn_tile,exceptions,1
attn_tile,hold_slack_ns,0.01353
attn_tile,period_ns,1.176
attn_tile,power_mw,4.89649
attn_tile,setup_slack_ns,0.06025
attn_tile,synth_cells,21012
attn_tile,timed_endpoints,15890
attn_tile,wire_length_um,116728
attn_tile-g950,bench_block_cycles,256
attn_tile-g950,cell_area_um2,3478.03
attn_tile-g950,core_area_um2,5762.29
attn_tile-g950,die_area_um2,6101.02
attn_tile-g950,excepted_endpoints,0
attn_tile-g950,exceptions,1
attn_tile-g950,hold_slack_ns,0.013262
attn_tile-g950,period_ns,1.05
attn_tile-g950,power_mw,5.12945
attn_tile-g950,setup_slack_ns,0.053093
attn_tile-g950,synth_cells,21551
attn_tile-g950,timed_endpoints,15890
attn_tile-g950,wire_length_um,113421
attn_tile-lp,bench_block_cycles,256
attn_tile-lp,cell_area_um2,3452.44
attn_tile-lp,core_area_um2,5762.29
attn_tile-lp,die_area_um2,6101.02
attn_tile-lp,excepted_endpoints,0
attn_tile-lp,exceptions,1
attn_tile-lp,hold_slack_ns,0.013763
attn_tile-lp,period_ns,1.176
attn_tile-lp,power_mw,4.56343
attn_tile-lp,setup_slack_ns,0.043138
attn_tile-lp,synth_cells,21068
attn_tile-lp,timed_endpoints,15890
attn_tile-lp,wire_length_um,104405
attn_tile-q6,bench_block_cycles,256
attn_tile-q6,cell_area_um2,5108.79
attn_tile-q6,core_area_um2,8598.04
attn_tile-q6,die_area_um2,9010.48
attn_tile-q6,excepted_endpoints,0
attn_tile-q6,exceptions,1
attn_tile-q6,hold_slack_ns,0.013972
attn_tile-q6,period_ns,1.176
attn_tile-q6,power_mw,8.58799
attn_tile-q6,setup_slack_ns,0.037473
attn_tile-q6,synth_cells,32290
attn_tile-q6,timed_endpoints,21022
attn_tile-q6,wire_length_um,157148
attn_tile-r2,bench_block_cycles,256
attn_tile-r2,cell_area_um2,3473.86
attn_tile-r2,core_area_um2,5762.29
attn_tile-r2,die_area_um2,6101.02
attn_tile-r2,excepted_endpoints,0
attn_tile-r2,exceptions,1
attn_tile-r2,hold_slack_ns,0.01353
attn_tile-r2,period_ns,1.176
attn_tile-r2,power_mw,4.89701
attn_tile-r2,setup_slack_ns,0.060254
attn_tile-r2,synth_cells,21012
attn_tile-r2,timed_endpoints,15890
attn_tile-r2,wire_length_um,117017
mushroom_attn,bench_block_cycles,256
mushroom_attn,cell_area_um2,5738.57
mushroom_attn,core_area_um2,79399.2
mushroom_attn,die_area_um2,81853.3
mushroom_attn,excepted_endpoints,400
mushroom_attn,exceptions,7
mushroom_attn,hold_slack_ns,0.006365
mushroom_attn,max_delays_ns,1.176
mushroom_attn,period_ns,1.176
mushroom_attn,power_mw,118.105
mushroom_attn,setup_slack_ns,0.084445
mushroom_attn,synth_cells,23208
mushroom_attn,timed_endpoints,36194
mushroom_attn,wire_length_um,693584
mushroom_attn-eco,bench_block_cycles,256
mushroom_attn-eco,cell_area_um2,5846.24
mushroom_attn-eco,core_area_um2,79399.2
mushroom_attn-eco,die_area_um2,81853.3
mushroom_attn-eco,excepted_endpoints,656
mushroom_attn-eco,exceptions,7
mushroom_attn-eco,hold_slack_ns,0.009777
mushroom_attn-eco,max_delays_ns,1.176
mushroom_attn-eco,period_ns,1.176
mushroom_attn-eco,power_mw,116.588
mushroom_attn-eco,setup_slack_ns,0.075894
mushroom_attn-eco,synth_cells,23643
mushroom_attn-eco,timed_endpoints,36594
mushroom_attn-eco,wire_length_um,666866
mushroom_attn-g950,bench_block_cycles,256
mushroom_attn-g950,cell_area_um2,5700.88
mushroom_attn-g950,core_area_um2,79399.2
mushroom_attn-g950,die_area_um2,81853.3
mushroom_attn-g950,excepted_endpoints,656
mushroom_attn-g950,exceptions,7
mushroom_attn-g950,hold_slack_ns,0.00998
mushroom_attn-g950,max_delays_ns,1.05
mushroom_attn-g950,period_ns,1.05
mushroom_attn-g950,power_mw,122.318
mushroom_attn-g950,setup_slack_ns,0.052224
mushroom_attn-g950,synth_cells,23981
mushroom_attn-g950,timed_endpoints,36594
mushroom_attn-g950,wire_length_um,640841
mushroom_attn-lp,bench_block_cycles,256
mushroom_attn-lp,cell_area_um2,5230.17
mushroom_attn-lp,core_area_um2,79399.2
mushroom_attn-lp,die_area_um2,81853.3
mushroom_attn-lp,excepted_endpoints,652
mushroom_attn-lp,exceptions,7
mushroom_attn-lp,hold_slack_ns,0.007248
mushroom_attn-lp,max_delays_ns,1.176
mushroom_attn-lp,own_cells_mw,14.607
mushroom_attn-lp,period_ns,1.176
mushroom_attn-lp,power_mw,111.609
mushroom_attn-lp,setup_slack_ns,0.043185
mushroom_attn-lp,synth_cells,23685
mushroom_attn-lp,timed_endpoints,36586
mushroom_attn-lp,wire_length_um,593156
mushroom_attn-q6,bench_block_cycles,256
mushroom_attn-q6,cell_area_um2,6853.24
mushroom_attn-q6,core_area_um2,109503
mushroom_attn-q6,die_area_um2,112380
mushroom_attn-q6,excepted_endpoints,652
mushroom_attn-q6,exceptions,7
mushroom_attn-q6,hold_slack_ns,0.006723
mushroom_attn-q6,max_delays_ns,1.176
mushroom_attn-q6,period_ns,1.176
mushroom_attn-q6,power_mw,161.604
mushroom_attn-q6,setup_slack_ns,0.051436
mushroom_attn-q6,synth_cells,30677
mushroom_attn-q6,timed_endpoints,46880
mushroom_attn-q6,wire_length_um,812106
mushroom_attn-q6r3,bench_block_cycles,256
mushroom_attn-q6r3,cell_area_um2,6853.24
mushroom_attn-q6r3,core_area_um2,109503
mushroom_attn-q6r3,die_area_um2,112380
mushroom_attn-q6r3,excepted_endpoints,656
mushroom_attn-q6r3,exceptions,7
mushroom_attn-q6r3,hold_slack_ns,0.006795
mushroom_attn-q6r3,max_delays_ns,1.176
mushroom_attn-q6r3,period_ns,1.176
mushroom_attn-q6r3,power_mw,161.61
mushroom_attn-q6r3,setup_slack_ns,0.051436
mushroom_attn-q6r3,synth_cells,41479
mushroom_attn-q6r3,timed_endpoints,46888
mushroom_attn-q6r3,wire_length_um,812362
mushroom_attn-r2,bench_block_cycles,256
mushroom_attn-r2,cell_area_um2,6010.66
mushroom_attn-r2,core_area_um2,79399.2
mushroom_attn-r2,die_area_um2,81853.3
mushroom_attn-r2,excepted_endpoints,656
mushroom_attn-r2,exceptions,7
mushroom_attn-r2,hold_slack_ns,0.009916
mushroom_attn-r2,max_delays_ns,1.176
mushroom_attn-r2,period_ns,1.176
mushroom_attn-r2,power_mw,117.399
mushroom_attn-r2,setup_slack_ns,0.137641
mushroom_attn-r2,synth_cells,23667
mushroom_attn-r2,timed_endpoints,36594
mushroom_attn-r2,wire_length_um,649708
mushroom_attn-r2base,bench_block_cycles,256
mushroom_attn-r2base,cell_area_um2,5636.61
mushroom_attn-r2base,core_area_um2,79399.2
mushroom_attn-r2base,die_area_um2,81853.3
mushroom_attn-r2base,excepted_endpoints,652
mushroom_attn-r2base,exceptions,7
mushroom_attn-r2base,hold_slack_ns,0.006529
mushroom_attn-r2base,max_delays_ns,1.176
mushroom_attn-r2base,period_ns,1.176
mushroom_attn-r2base,power_mw,116.355
mushroom_attn-r2base,setup_slack_ns,0.057262
mushroom_attn-r2base,synth_cells,23646
mushroom_attn-r2base,timed_endpoints,36586
mushroom_attn-r2base,wire_length_um,676112
mushroom_attn-r3,bench_block_cycles,256
mushroom_attn-r3,cell_area_um2,5230.17
mushroom_attn-r3,core_area_um2,79399.2
mushroom_attn-r3,die_area_um2,81853.3
mushroom_attn-r3,excepted_endpoints,656
mushroom_attn-r3,exceptions,7
mushroom_attn-r3,hold_slack_ns,0.007145
mushroom_attn-r3,max_delays_ns,1.176
mushroom_attn-r3,own_cells_mw,14.6115
mushroom_attn-r3,period_ns,1.176
mushroom_attn-r3,power_mw,111.613
mushroom_attn-r3,setup_slack_ns,0.043185
mushroom_attn-r3,synth_cells,23680
mushroom_attn-r3,timed_endpoints,36594
mushroom_attn-r3,wire_length_um,593304
