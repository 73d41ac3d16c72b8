name,figure,value
attn_tile,bench_block_cycles,256
attn_tile,cell_area_um2,3572.55
attn_tile,core_area_um2,5762.29
attn_tile,die_area_um2,6101.02
attn_tile,excepted_endpoints,0
attn_tile,exceptions,1
attn_tile,hold_slack_ns,0.01291
attn_tile,period_ns,1.176
attn_tile,power_mw,4.95855
attn_tile,setup_slack_ns,0.052654
attn_tile,synth_cells,21012
attn_tile,timed_endpoints,15890
attn_tile,wire_length_um,114932
