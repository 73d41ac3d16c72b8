====================================
Flat timing and round-trip report
====================================

The project's flat timing script (``make flat-timing``) read the routed
netlists of both levels and the parasitics that the sign-off command
extracted from them, the tile's for each of its eight instances, and timed
the whole hierarchy with propagated clocks in one session a corner. The top
layout is that of commit 99e71fb and the tile's that of commit bf3088b.

All stages meet setup and hold at both corners, the insertion delay is 369
ps against 595 and the skew over all 38,151 clock sinks is 85 ps against 100
at SS. The round-trip table gives, for each stage of the pipeline, the
number of registers that end it, the worst setup and hold slack of the paths
into them, and the longest route among those paths. The report follows as
printed.

::

    source      routed netlists with extracted parasitics, clocks propagated
    corner      SS
    setup       WNS     31.1 ps  TNS        0.0 ps
    hold        WNS     19.8 ps  TNS        0.0 ps
    insertion      369.4 ps at g_tile[3].u_tile/acc_rd_data[37]$_DFF_P_/CLK (limit 595)
    earliest       284.1 ps at u_gather.g_codes[1].u_sram.u_macro/clk
    skew            85.3 ps over 38151 sinks (limit 100)
    
    stage registers   setup_ps    hold_ps   route_ps  longest route ends at
    T0          528      553.1       85.8       53.7  g_tile[4].u_tile/key_data[13]$_DFF_P_/D
    T1         1800      107.8       75.0       19.6  g_tile[7].u_tile/g_row[1].u_score.product_shift[0][4]$_DFF_P_/D
    T2         4736      702.9       72.7       15.9  g_tile[1].u_tile/g_row[3].u_score.aligned[0][23]$_DFF_P_/D
    T3         1248       69.0       49.8        7.4  g_tile[6].u_tile/g_row[2].u_score.score[31]$_DFF_P_/D
    T4         1376      592.5       92.3       61.1  u_center.g_row[1].u_row.partial_captured[122]$_DFF_P_/D
    T5          172      114.5       97.6       37.2  u_center.g_row[0].u_row.score[3]$_DFF_P_/D
    T6          220      141.9       49.2       31.1  u_center.g_row[1].u_row.maximum[16]$_DFFE_PP_/D
    T7          196       74.5       45.3       16.8  u_center.g_row[2].u_row.base[0]$_DFF_P_/D
    T8           88      100.1       44.8       11.3  u_center.g_row[3].u_row.rescale_t8[1]$_DFF_P_/D
    T9          185      133.3       36.8       40.0  u_center.bc_copy$_DFF_P_/D
    T10         712      544.6       46.0       66.9  g_tile[7].u_repeat.weight_out[5]$_DFF_P_/D
    T11         712      695.1       99.6       47.8  g_tile[0].u_tile/g_row[0].u_accum.weight[8]$_DFF_P_/D
    
    0 failures
    source      routed netlists with extracted parasitics, clocks propagated
    corner      FF
    setup       WNS    322.4 ps  TNS        0.0 ps
    hold        WNS      7.6 ps  TNS        0.0 ps
    insertion      228.8 ps at g_tile[5].u_tile/acc_rd_data[37]$_DFF_P_/CLK (limit 595)
    earliest       166.7 ps at u_gather.g_codes[1].u_sram.u_macro/clk
    skew            62.1 ps over 38151 sinks (limit 100)
    
    stage registers   setup_ps    hold_ps   route_ps  longest route ends at
    T0          528      827.0       31.6       52.4  g_tile[4].u_tile/key_data[13]$_DFF_P_/D
    T1         1800      590.3       27.4       21.3  g_tile[7].u_tile/g_row[1].u_score.product_shift[0][4]$_DFF_P_/D
    T2         4736      901.9       39.5       17.9  g_tile[6].u_tile/g_row[3].u_score.aligned[0][23]$_DFF_P_/D
    T3         1248      532.2       18.1        6.0  g_tile[3].u_tile/g_row[2].u_score.score[37]$_DFF_P_/D
    T4         1376      851.5       43.9       57.9  u_center.g_row[1].u_row.partial_captured[122]$_DFF_P_/D
    T5          172      584.6       48.4       61.8  u_center.g_row[3].u_row.score[37]$_DFF_P_/D
    T6          220      588.4       20.2       31.2  u_center.g_row[1].u_row.maximum[16]$_DFFE_PP_/D
    T7          196      565.2       15.7       18.2  u_center.g_row[1].u_row.interpolation[5]$_DFF_P_/D
    T8           88      574.1       17.1       11.1  u_center.g_row[2].u_row.probability[13]$_DFF_P_/D
    T9          185      572.2       20.6       41.2  u_center.bc_copy$_DFF_P_/D
    T10         712      815.6       22.2       63.5  g_tile[7].u_repeat.weight_out[5]$_DFF_P_/D
    T11         712      897.8       37.6       46.8  g_tile[0].u_tile/g_row[0].u_accum.weight[8]$_DFF_P_/D
    
    0 failures
    flat timing: PASS
