name,figure,value
attn_tile,bench_block_cycles,256
attn_tile,cell_area_um2,3571.08
attn_tile,core_area_um2,5762.29
attn_tile,die_area_um2,6101.02
attn_tile,excepted_endpoints,0
attn_tile,exceptions,1
attn_tile,hold_slack_ns,0.012906
attn_tile,period_ns,1.176
attn_tile,power_mw,4.95932
attn_tile,setup_slack_ns,0.05257
attn_tile,synth_cells,21012
attn_tile,timed_endpoints,15890
attn_tile,wire_length_um,114906
mushroom_attn,bench_block_cycles,256
mushroom_attn,cell_area_um2,6681.23
mushroom_attn,core_area_um2,79399.2
mushroom_attn,die_area_um2,81853.3
mushroom_attn,excepted_endpoints,396
mushroom_attn,exceptions,7
mushroom_attn,hold_slack_ns,0.006053
mushroom_attn,max_delays_ns,1.176
mushroom_attn,period_ns,1.176
mushroom_attn,power_mw,119.363
mushroom_attn,setup_slack_ns,0.116722
mushroom_attn,synth_cells,23238
mushroom_attn,timed_endpoints,36186
mushroom_attn,wire_length_um,676041
