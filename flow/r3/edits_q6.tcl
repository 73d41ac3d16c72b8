# -----------------------------------------------------------------------------
# edits_q6.tcl : revision 3 edits on the q6 top base
# -----------------------------------------------------------------------------

set anchor_name  {u_regs.u_req_sync.q$_DFF_P_}
set leaf_anchors {u_regs.u_req_sync.stage1$_DFF_P_ u_regs.u_req_sync.q$_DFF_P_ u_regs.core_ack$_DFFE_PP_}

# Island plan: 2 SDFHx1 for the synchronizer, a NAND2x1 that joins it to
# the access term, a NAND2x1 for ID bit 4. One island holds 2 flops and
# 2 NAND2x1, so one island serves.
proc apply_edits {} {
  set ack_n  [pin_net {u_regs.core_ack$_DFFE_PP_} QN]
  set seen_n [pin_net {u_regs.u_req_sync.q$_DFF_P_} QN]

  # The access term is held as its complement _30157_ = OR3 of core_ack
  # (the inverter _51093_), ~request_seen and the core reset (a buffer of
  # _15717_). Its third input becomes the reset OR the pin not yet seen
  # released: a NAND2 of the reset's complement (_15726_, the inverter of
  # _15717_) and the synchronized pin.
  expect "_51094_ is the access OR3" {[master_of _51094_] eq "OR3x2_ASAP7_75t_L"}
  expect "_51093_ inverts ~core_ack" {[pin_net _51093_ A] eq $ack_n && [pin_net _51093_ Y] eq [pin_net _51094_ A]}
  expect "_51094_/B is ~request_seen" {[pin_net _51094_ B] eq $seen_n}
  expect "_51094_/C buffers the core reset" {[pin_net load_slew152921 Y] eq [pin_net _51094_ C] && [pin_net load_slew152921 A] eq "_15717_"}
  expect "_39209_ inverts the core reset" {[pin_net _39209_ A] eq "_15717_" && [pin_net _39209_ Y] eq "_15726_"}

  set gate [take_spare nand2]
  wire $gate A _15726_
  wire $gate B r3_cfg_released
  [$gate findITerm Y] connect [net [new_net r3_access_blocked]]
  wire [inst _51094_] C r3_access_blocked

  # ID bit 4 reads 1: its read data (_30180_, the inverter _51117_ of the
  # other words' term) also rises when word 0 is selected. _30162_ is the
  # complement of the word 0 decode, which bit 5 of revision 2 reads.
  expect "_51117_ is an inverter" {[master_of _51117_] eq "INVx1_ASAP7_75t_L"}
  expect "_30162_ inverts the word 0 decode _51098_" {[pin_net _51099_ Y] eq "_30162_" && [pin_net _51099_ A] eq [pin_net _51098_ Y]}
  expect "_51098_ decodes cfg_addr 3:2 at 0" \
    {[pin_net _51098_ A] eq [pin_net {u_reg_cfg.cfg_addr[2]$_DFFE_PP_} QN] && [pin_net _51098_ B] eq [pin_net {u_reg_cfg.cfg_addr[3]$_DFFE_PP_} QN]}
  expect "_51068_ decodes cfg_addr 7:4 at 0" {[pin_net _51098_ C] eq [pin_net _51068_ Y]}
  expect "_30180_ feeds core_rdata[4] alone" {[llength [[net [pin_net _51117_ Y]] getITerms]] == 2}

  set gate [take_spare nand2]
  wire  $gate A [pin_net _51117_ A]
  wire  $gate B _30162_
  drive $gate Y [pin_net _51117_ Y]
}
