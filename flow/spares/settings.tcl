# -----------------------------------------------------------------------------
# settings.tcl : spare islands of the revision 2 bases
# -----------------------------------------------------------------------------

set spare_prefix spare_

# Island contents, largest first, in the flavor that both levels use most
set island_cells {
  sdfh_0  SDFHx1_ASAP7_75t_L
  sdfh_1  SDFHx1_ASAP7_75t_L
  xor2    XOR2x1_ASAP7_75t_L
  aoi22   AOI22x1_ASAP7_75t_L
  oai22   OAI22x1_ASAP7_75t_L
  buf4    BUFx4_ASAP7_75t_L
  nand2_0 NAND2x1_ASAP7_75t_L
  nand2_1 NAND2x1_ASAP7_75t_L
  nor2_0  NOR2x1_ASAP7_75t_L
  nor2_1  NOR2x1_ASAP7_75t_L
  inv_0   INVx1_ASAP7_75t_L
  inv_1   INVx1_ASAP7_75t_L
  tiehi   TIEHIx1_ASAP7_75t_L
  tielo   TIELOx1_ASAP7_75t_L
}

# Inputs of NAND, AOI and XOR gates sit on the tie-high cell, all others on
# the tie-low cell, so that both tie cells carry loads and every spare flop
# has its clock low.
set tie_high_masters {NAND2x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L}

# Island centers in um, unless the level's settings give their own. The
# tile's lie on a grid of 3 x 5 over the core, so that no point of the core
# is more than 14 um from one. The top's stand in the band: three beside the
# register block, one at each channel mouth and the rest spread along the
# band's edges and between its macros.
if {![info exists tile_grid]} { set tile_grid {3 5} }
if {![info exists top_islands]} { set top_islands {
  6   186    16  174    32  188
  136 283    136  28
  55  193    95  193   175  193   215  193   255  193
  15  100    55  100    95  100   135  100   175  100   215  100   255  100
  35  145    85  145   135  145   205  145   255  145
}}
