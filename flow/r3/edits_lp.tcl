# -----------------------------------------------------------------------------
# edits_lp.tcl : revision 3 edits on the low-power top base
# -----------------------------------------------------------------------------

set anchor_name  {u_regs.u_req_sync.q$_DFF_P_}
set leaf_anchors {u_regs.u_req_sync.stage1$_DFF_P_ u_regs.u_req_sync.q$_DFF_P_ u_regs.core_ack$_DFFE_PP_}

# Island plan: 2 SDFHx1 for the synchronizer, a NAND2x1 and an INVx1 that
# join it to the access term, a NAND2x1 for ID bit 4. One island holds 2
# flops, 2 NAND2x1 and 2 INVx1, so one island serves.
proc apply_edits {} {
  set ack_n    [pin_net {u_regs.core_ack$_DFFE_PP_} QN]
  set seen_n   [pin_net {u_regs.u_req_sync.q$_DFF_P_} QN]

  # The access term is _38582_ = AND3 of ~core_ack, request_seen (the
  # inverter _38581_ of the synchronizer's output) and the core out of
  # reset. Its third input becomes that term AND the synchronized pin.
  expect "_38582_ is the access AND3" {[master_of _38582_] eq "AND3x1_ASAP7_75t_L"}
  expect "_38582_/A is ~core_ack" {[pin_net _38582_ A] eq $ack_n}
  expect "_38581_ inverts request_seen" {[pin_net _38581_ A] eq $seen_n && [pin_net _38581_ Y] eq [pin_net _38582_ B]}
  set out_of_reset [pin_net _38582_ C]

  set gate [take_spare nand2]
  wire $gate A $out_of_reset
  wire $gate B r3_cfg_released
  [$gate findITerm Y] connect [net [new_net r3_access_blocked]]
  set gate [take_spare inv]
  wire $gate A r3_access_blocked
  [$gate findITerm Y] connect [net [new_net r3_access_allowed]]
  wire [inst _38582_] C r3_access_allowed

  # ID bit 4 reads 1: its read data (_22313_, the inverter _38605_ of the
  # other words' term) also rises when word 0 is selected. _22300_ is the
  # complement of the word 0 decode, which bit 5 of revision 2 reads.
  expect "_38605_ is an inverter" {[master_of _38605_] eq "INVx1_ASAP7_75t_L"}
  expect "_22300_ inverts the word 0 decode _38591_" {[pin_net _38592_ Y] eq "_22300_" && [pin_net _38592_ A] eq [pin_net _38591_ Y]}
  expect "_38591_ decodes cfg_addr 3:2 at 0" \
    {[pin_net _38591_ A] eq [pin_net {u_reg_cfg.cfg_addr[2]$_DFFE_PP_} QN] && [pin_net _38591_ B] eq [pin_net {u_reg_cfg.cfg_addr[3]$_DFFE_PP_} QN]}
  expect "_38557_ decodes cfg_addr 7:4 at 0" {[pin_net _38591_ C] eq [pin_net _38557_ Y]}
  expect "_22313_ feeds core_rdata[4] alone" {[llength [[net [pin_net _38605_ Y]] getITerms]] == 2}

  set gate [take_spare nand2]
  wire  $gate A [pin_net _38605_ A]
  wire  $gate B _22300_
  drive $gate Y [pin_net _38605_ Y]
}
