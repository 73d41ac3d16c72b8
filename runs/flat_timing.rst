====================================
Flat timing and round-trip report
====================================

The project's flat timing script (``make flat-timing``) read the routed
netlists of both levels and the parasitics that the sign-off command
extracted from them, the tile's for each of its eight instances, and timed
the whole hierarchy with propagated clocks in one session a corner. It ran
at commit 4cf4a0f on the routed layouts in the build folders, which are
those of run record ``signoff_pass``.

All stages meet setup and hold at both corners. The insertion delay is 386.7
ps against 595 and the skew over all 38,151 clock sinks is 57.7 ps against
100 at SS.

The round-trip report now gives the longest route of each stage as a length
beside its delay. Among the worst setup paths into the stage's registers,
the hop from a driver pin to a sink pin with the most wire delay is taken,
and its net is measured in the routed database of the level that owns it,
which is the tile's for a net inside a tile and the top's for any other. A
top net that enters or leaves a tile ends at the tile's pin. The report
gives the net's routed wire length and the Manhattan distance between the
centers of its driver and sink pins. A net that is missing from its
database, has no wires, does not join the two pins or is more than 1 um
shorter than their distance fails the check. The sum of net delays along one
path, which was the only route figure before, stays as the column
``path_wire_ps``.

The following table sets the earlier figure of each stage beside the new
ones, at SS.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before, path wire delay (ps)
     - Longest hop (ps)
     - Net length (um)
     - Pin distance (um)
     - Net of
   * - T0
     - 50.9
     - 25.8
     - 122.5
     - 52.6
     - top
   * - T1
     - 19.6
     - 15.9
     - 95.2
     - 24.2
     - tile
   * - T2
     - 15.9
     - 11.2
     - 22.3
     - 10.7
     - tile
   * - T3
     - 7.5
     - 1.0
     - 1.8
     - 1.9
     - tile
   * - T4
     - 63.3
     - 35.1
     - 156.6
     - 44.5
     - top
   * - T5
     - 42.2
     - 11.9
     - 65.1
     - 62.3
     - top
   * - T6
     - 46.3
     - 24.6
     - 116.8
     - 42.5
     - top
   * - T7
     - 38.3
     - 24.6
     - 103.9
     - 30.0
     - top
   * - T8
     - 24.5
     - 11.2
     - 77.5
     - 20.5
     - top
   * - T9
     - 63.9
     - 24.0
     - 105.9
     - 21.7
     - top
   * - T10
     - 78.4
     - 30.4
     - 131.7
     - 76.3
     - top
   * - T11
     - 41.2
     - 26.0
     - 119.1
     - 39.6
     - top

The lengths agree with the delays and with the extracted parasitics. For the
two-pin top nets, half the product of the net's resistance and capacitance
in the SPEF lies within 4 ps of the reported wire delay (T0's net178378 has
2,424 ohm and 22.0 fF, which give 26.6 ps against 25.8 ps), and the
capacitance is 0.16 to 0.19 fF per um of reported length. The lengths of
net178378, net5449 and _03414_ summed from the wire segments in each level's
DEF agree with the database within 0.6 um.

The longest hops of T0 and T4 to T11 are top nets of two or three pins,
routed 1.0 to 4.9 times as long as their pins are apart. T9's net _26886_
runs 105.9 um between pins 21.7 um apart, and T4's net179100 runs 156.6 um
for 44.5 um. The cause of these detours was not studied, and every stage
still meets setup with them.

No stage's longest hop crosses a tile pin in this run, so the branch that
ends a top net at a tile's pin was exercised only once, with two hops added
by hand to a scratch copy of the script. The top net _11073_ reached
``kv_k[13]`` of ``g_tile[4].u_tile`` after 4.2 um, and the net _08103_ left
``ps_score[44]`` of ``g_tile[3].u_tile`` over 11.8 um. The check was seen to
fail on two damaged inputs, the tile's database and the top's globally
routed database given for the routed top (probes ``flat_route_tile_as_top``
and ``flat_route_unrouted_top`` in run record ``probes``).

The placed mode (``CHECK_SOURCE=placed``) was run once by hand and was not
checked further. The placed netlists in the checks folder are older than the
placed top database, so the top nets were not found in it and nine stages
failed, besides the hold, insertion delay and skew misses that the placed
netlists' unbuffered clock gives.

The reports follow as printed.

::

    source      routed netlists with extracted parasitics, clocks propagated
    corner      SS
    setup       WNS     31.1 ps  TNS        0.0 ps
    hold        WNS     14.0 ps  TNS        0.0 ps
    insertion      386.7 ps at u_gather.bias_word[29]$_DFF_P_/CLK (limit 595)
    earliest       328.9 ps at u_gather.g_bias[0].u_sram.u_macro/clk
    skew            57.7 ps over 38151 sinks (limit 100)

    stage registers   setup_ps    hold_ps path_wire_ps  path with the most wire delay ends at
    T0          528      531.4      118.4         50.9  g_tile[7].u_tile/key_valid$_SDFF_PP0_/D
    T1         1800      108.8       75.0         19.6  g_tile[5].u_tile/g_row[1].u_score.product_shift[0][4]$_DFF_P_/D
    T2         4736      702.8       73.2         15.9  g_tile[5].u_tile/g_row[3].u_score.aligned[0][23]$_DFF_P_/D
    T3         1248       68.7       49.8          7.5  g_tile[6].u_tile/g_row[2].u_score.score[31]$_DFF_P_/D
    T4         1376      648.4       67.7         63.3  u_center.g_row[1].u_row.partial_captured[152]$_DFF_P_/D
    T5          172      173.4       84.3         42.2  u_center.g_row[1].u_row.score[18]$_DFF_P_/D
    T6          220      157.0       45.6         46.3  u_center.g_row[1].u_row.fraction[16]$_DFF_P_/D
    T7          196      118.1       45.5         38.3  u_center.g_row[0].u_row.down_shift_t7[2]$_DFF_P_/D
    T8           88      143.8       52.5         24.5  u_center.g_row[0].u_row.probability[7]$_DFF_P_/D
    T9          185      149.2       43.2         63.9  u_center.g_row[0].u_row.running_sum[2]$_DFFE_PP_/D
    T10         712      545.5       50.7         78.4  g_tile[6].u_repeat.copy_out$_DFF_P_/D
    T11         712      692.4      130.3         41.2  g_tile[2].u_tile/g_row[0].u_accum.weight[10]$_DFF_P_/D

    stage wire_ps length_um distance_um  level net                        driver -> sink
    T0       25.8     122.5        52.6  top   net178378                  load_slew178378/Y -> _28753_/A
    T1       15.9      95.2        24.2  tile  g_tile[0].u_tile/net5449   g_tile[0].u_tile/load_slew5453/Y -> g_tile[0].u_tile/_38222_/A1
    T2       11.2      22.3        10.7  tile  g_tile[7].u_tile/_03414_   g_tile[7].u_tile/g_row[2].u_score.product_shift[1][3]$_DFF_P_/QN -> g_tile[7].u_tile/_37540_/A
    T3        1.0       1.8         1.9  tile  g_tile[1].u_tile/_17836_   g_tile[1].u_tile/_35559_/Y -> g_tile[1].u_tile/_35560_/CI
    T4       35.1     156.6        44.5  top   net179100                  load_slew179100/Y -> load_slew179101/A
    T5       11.9      65.1        62.3  top   net180179                  max_length180179/Y -> rebuffer184589/A
    T6       24.6     116.8        42.5  top   net184469                  rebuffer184469/Y -> _35123_/A
    T7       24.6     103.9        30.0  top   net185351                  rebuffer185351/Y -> rebuffer185352/A
    T8       11.2      77.5        20.5  top   _13587_                    _31232_/Y -> _31233_/A
    T9       24.0     105.9        21.7  top   _26886_                    _42675_/Y -> u_center.g_row[0].u_row.running_sum[11]$_DFFE_PP_/D
    T10      30.4     131.7        76.3  top   net182598                  load_slew182598/Y -> load_slew182599/A
    T11      26.0     119.1        39.6  top   _00837_                    g_tile[1].u_repeat.weight_out[52]$_DFF_P_/QN -> _28301_/A

    0 failures
    source      routed netlists with extracted parasitics, clocks propagated
    corner      FF
    setup       WNS    329.3 ps  TNS        0.0 ps
    hold        WNS      6.1 ps  TNS        0.0 ps
    insertion      233.2 ps at u_out.g_queue[0].entry_last$_DFF_P_/CLK (limit 595)
    earliest       195.8 ps at u_gather.g_bias[0].u_sram.u_macro/clk
    skew            37.5 ps over 38151 sinks (limit 100)

    stage registers   setup_ps    hold_ps path_wire_ps  path with the most wire delay ends at
    T0          528      805.0       53.8         48.9  g_tile[7].u_tile/key_first$_SDFF_PP0_/D
    T1         1800      590.8       27.4         21.2  g_tile[6].u_tile/g_row[0].u_score.product_shift[2][4]$_DFF_P_/D
    T2         4736      901.8       39.5         18.0  g_tile[3].u_tile/g_row[3].u_score.aligned[0][23]$_DFF_P_/D
    T3         1248      532.2       18.1          5.9  g_tile[3].u_tile/g_row[1].u_score.score[29]$_DFF_P_/D
    T4         1376      825.9       29.0         61.4  u_center.g_row[1].u_row.partial_captured[152]$_DFF_P_/D
    T5          172      575.2       37.1         53.4  u_center.g_row[1].u_row.score[41]$_DFF_P_/D
    T6          220      580.2       15.9         45.2  u_center.g_row[1].u_row.fraction[16]$_DFF_P_/D
    T7          196      573.0       18.5         37.3  u_center.g_row[0].u_row.down_shift_t7[2]$_DFF_P_/D
    T8           88      575.7       22.0         25.8  u_center.g_row[0].u_row.probability[7]$_DFF_P_/D
    T9          185      563.4       22.0         64.5  u_center.g_row[0].u_row.running_sum[2]$_DFFE_PP_/D
    T10         712      790.3       21.6         77.3  g_tile[6].u_repeat.copy_out$_DFF_P_/D
    T11         712      895.6       54.7         40.8  g_tile[2].u_tile/g_row[0].u_accum.weight[10]$_DFF_P_/D

    stage wire_ps length_um distance_um  level net                        driver -> sink
    T0       24.6     138.7        59.7  top   net178405                  load_slew178405/Y -> _29080_/A
    T1       17.1      95.2        24.2  tile  g_tile[1].u_tile/net5449   g_tile[1].u_tile/load_slew5453/Y -> g_tile[1].u_tile/_38222_/A1
    T2       12.4      22.3        10.7  tile  g_tile[4].u_tile/_03414_   g_tile[4].u_tile/g_row[2].u_score.product_shift[1][3]$_DFF_P_/QN -> g_tile[4].u_tile/_37540_/A
    T3        0.8      12.5        12.8  tile  g_tile[2].u_tile/_18774_   g_tile[2].u_tile/_36233_/Y -> g_tile[2].u_tile/g_row[3].u_score.score[0]$_DFF_P_/D
    T4       34.2     156.6        44.5  top   net179100                  load_slew179100/Y -> load_slew179101/A
    T5       28.8     135.3        60.3  top   net180092                  max_length180092/Y -> _35791_/A
    T6       24.3     116.8        42.5  top   net184469                  rebuffer184469/Y -> _35123_/A
    T7       24.2     103.9        30.0  top   net185351                  rebuffer185351/Y -> rebuffer185352/A
    T8       11.0      77.5        20.5  top   _13587_                    _31232_/Y -> _31233_/A
    T9       22.6     105.9        21.7  top   _26886_                    _42675_/Y -> u_center.g_row[0].u_row.running_sum[11]$_DFFE_PP_/D
    T10      28.8     131.7        76.3  top   net182598                  load_slew182598/Y -> load_slew182599/A
    T11      25.2     119.1        39.6  top   _00837_                    g_tile[1].u_repeat.weight_out[52]$_DFF_P_/QN -> _28301_/A

    0 failures
    flat timing: PASS
