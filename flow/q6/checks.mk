# -----------------------------------------------------------------------------
# checks.mk : checks of both q6 levels after sign-off
# -----------------------------------------------------------------------------

# Included by the Makefile after flow/q6/q6.mk. The checks are the
# Makefile's own, called on the final layouts of both q6 bases, their
# sign-off folders and the tile base's views, with the q6 bench and test
# cases.

Q6_HANDOFF ?= build/handoff_q6
Q6_EQUIV   := $(Q6_CHECKS)/equiv
Q6_COPIES  := $(Q6_CHECKS)/copies

# -----------------------------------------------------------------------------
# Carry net of the path comparison's probe
# -----------------------------------------------------------------------------

# The carry output of the first full adder on the q6 tile's worst setup
# path at sign-off. It is read from sign-off's report and netlist, because
# every new layout of the tile renames it.
Q6_ADDER_NET_FILE := $(Q6_CHECKS)/adder_net

$(Q6_ADDER_NET_FILE): $(Q6_TILE_SIGNOFF)/timing/func/SS/setup.rpt $(Q6_TILE_SIGNOFF)/layout/final.v
	mkdir -p $(@D)
	adder=$$(awk '/^Startpoint/ { paths++ } paths == 1 && / \(FAx1_/ && $$(NF-1) ~ /\/CON$$/ \
	  { sub("/CON$$", "", $$(NF-1)); print $$(NF-1); exit }' $<); \
	test -n "$$adder" || { echo "no full adder on the worst path of $<"; exit 1; }; \
	net=$$(grep -A8 " $$adder (" $(Q6_TILE_SIGNOFF)/layout/final.v | sed -n 's/.*\.CON(\([^)]*\)).*/\1/p' | head -1); \
	test -n "$$net" || { echo "no carry net of $$adder in $(Q6_TILE_SIGNOFF)/layout/final.v"; exit 1; }; \
	echo "$$net" > $@; \
	echo "carry net $$net of $$adder"

# -----------------------------------------------------------------------------
# Copies with the q6 module names
# -----------------------------------------------------------------------------

# The timing scripts of the read-back and the path comparison and the scan
# and reset benches name the product's modules, and the timing scripts read
# only the product's SRAM views. The q6 checks run copies with the q6
# module names and the 256x64 SRAM's view added. A copy that is unchanged,
# keeps a product name or lacks that view stops the check.
q6_rename = sed -e 's/\bmushroom_attn\b/mushroom_attn_q6/g' -e 's/\battn_tile\b/attn_tile_q6/g' \
  -e 's/\battn_tile_\$$corner\b/attn_tile_q6_$$corner/g'
q6_leftover = grep -v '^\s*\(\#\|//\)' $(1) | grep -P '\b(mushroom_attn|attn_tile)(?!_q6)'

$(Q6_COPIES)/%.tcl: flow/%.tcl
	mkdir -p $(@D)
	$(q6_rename) -e '/fakeram7_256x32\.lib/a read_liberty $$lib_dir/fakeram_256x64.lib' $< > $@.new
	! cmp -s $< $@.new
	! $(call q6_leftover,$@.new)
	test "$$(grep -c 'fakeram_256x64\.lib' $@.new)" = 1
	mv $@.new $@

$(Q6_COPIES)/%.sv: tb/%.sv
	mkdir -p $(@D)
	$(q6_rename) $< > $@.new
	! cmp -s $< $@.new
	! $(call q6_leftover,$@.new)
	mv $@.new $@

Q6_COPY_FILES := $(addprefix $(Q6_COPIES)/,handoff_ports.tcl handoff_retime.tcl path_compare.tcl \
  scan/attn_tile_scan_dut.sv scan/mushroom_attn_scan_dut.sv reset/reset_x_tb.sv)

# -----------------------------------------------------------------------------
# Checks after sign-off
# -----------------------------------------------------------------------------

# The final layouts are taken as they stand (make -o). Their stamps were
# written without GRADE=q6, and the calls below, which set it, list the
# grade's settings among the stamps' inputs, so make would otherwise lay out
# both bases again before writing the hand-off views.
Q6_LAYOUTS := $(Q6_TILE_BASE)/final.odb $(addprefix $(Q6_TOP_BASE)/,final.odb final.v final.gds)

# $(call q6_check,TARGETS): the Makefile's checks on the q6 levels. The
# top's hand-off Liberty is written on the flat netlist, and its constraints
# at every corner. The spare-area probe adds 100 um2, since the product's
# 20 um2 leave the larger tile inside its utilization bar (58.17% to 58.40%).
q6_check = mkdir -p $(Q6_CHECKS)/handoff_logs && \
  $(call q6_make,$(addprefix -o ,$(Q6_LAYOUTS)) HANDOFF=$(Q6_HANDOFF) HANDOFF_LOGS=$(Q6_CHECKS)/handoff_logs \
  HANDOFF_FLAT_MODEL=1 SPARE_AREA=100 \
  PROBE_ADDER_NET=$$(cat $(Q6_ADDER_NET_FILE)) MACRO_MODELS='$(MACRO_MODELS) q6/macros/fakeram_256x64.v' \
  READBACK_PORTS_SCRIPT=$(Q6_COPIES)/handoff_ports.tcl READBACK_RETIME_SCRIPT=$(Q6_COPIES)/handoff_retime.tcl \
  PATH_SCRIPT=$(Q6_COPIES)/path_compare.tcl SCAN_TILE_DUT=$(Q6_COPIES)/scan/attn_tile_scan_dut.sv \
  SCAN_TOP_DUT=$(Q6_COPIES)/scan/mushroom_attn_scan_dut.sv RESET_X_BENCH=$(Q6_COPIES)/reset/reset_x_tb.sv $(1))

# $(call q6_step,NAME,COMMAND,SUMMARY): one check, its verdict and time,
# counted in failed
q6_step = start=$$(date +%s); \
  if $(2); then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
  echo "$(1): $$verdict in $$(( $$(date +%s) - start )) s" >> $(3)

# The hand-off views and their read-back, flat timing, the path comparison,
# the own checks and the probes, as in level-checks. The clock gating check
# is left out, because its bench watches the product's four rows and gates,
# not the six rows and the staging and output queue gates of q6. No clock
# slew check runs, because the constraints set no slew limit on the clocks.
Q6_CHECK_STEPS := handoff handoff-readback flat-timing path-compare floorplan-targets scan-shift reset-x \
  ir-total probes

.PHONY: q6-checks q6-equiv q6-release-checks
q6-checks: q6-sources $(Q6_COPY_FILES) $(Q6_ADDER_NET_FILE)
	rm -f $(Q6_CHECKS)/q6_checks.summary
	failed=0; \
	for step in $(Q6_CHECK_STEPS); do \
	  $(call q6_step,$$step,$(call q6_check,$$step),$(Q6_CHECKS)/q6_checks.summary); \
	done; \
	echo "q6 checks: $$failed of $(words $(Q6_CHECK_STEPS)) failed" >> $(Q6_CHECKS)/q6_checks.summary; \
	cat $(Q6_CHECKS)/q6_checks.summary; \
	[ $$failed = 0 ]

# Any one check of the Makefile on the q6 levels, such as
# make q6-check-path-compare
q6-check-%: q6-sources $(Q6_COPY_FILES) $(Q6_ADDER_NET_FILE)
	$(call q6_check,$*)

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The final netlist of each base, written without its scan outputs from a
# link to its database, so that the base's folder is only read. The
# databases are taken as they stand, as for the hand-off.
$(Q6_EQUIV)/tile.inputs: flow/common/write_netlist.tcl FORCE
	$(call stamp_with,$(Q6_TILE_BASE)/final.odb)
$(Q6_EQUIV)/tile/final_noscan.v $(Q6_EQUIV)/tile/final_noscan.ports &: $(Q6_EQUIV)/tile.inputs
	rm -rf $(Q6_EQUIV)/tile
	mkdir -p $(Q6_EQUIV)/tile
	ln -s $(abspath $(Q6_TILE_BASE)/final.odb) $(Q6_EQUIV)/tile/final.odb
	GRADE=q6 TILE_MODULE=attn_tile_q6 LEVEL=tile STAGE=final BUILD_DIR=$(Q6_EQUIV)/tile \
	  $(call layout,$(Q6_EQUIV)/tile/netlist.log,flow/common/write_netlist.tcl)

$(Q6_EQUIV)/top.inputs: flow/common/write_netlist.tcl FORCE
	$(call stamp_with,$(Q6_TOP_BASE)/final.odb $(Q6_TOP_VIEWS)/attn_tile_q6.lef)
$(Q6_EQUIV)/top/final_noscan.v $(Q6_EQUIV)/top/final_noscan.ports &: $(Q6_EQUIV)/top.inputs
	rm -rf $(Q6_EQUIV)/top
	mkdir -p $(Q6_EQUIV)/top
	ln -s $(abspath $(Q6_TOP_BASE)/final.odb) $(Q6_EQUIV)/top/final.odb
	GRADE=q6 TILE_MODULE=attn_tile_q6 TILE_VIEWS=$(Q6_TOP_VIEWS) LEVEL=top STAGE=final BUILD_DIR=$(Q6_EQUIV)/top \
	  $(call layout,$(Q6_EQUIV)/top/netlist.log,flow/common/write_netlist.tcl)

# Both netlists proved equal to the q6 RTL with scan_en held low. The top
# keeps the tile as a black box compared at its pins, reads the SRAM models
# of its synthesis words, and gives its synthesis stages the box, without
# which the checker finds no relation between the registers.
Q6_TOP_MACROS := $(filter macros=%,$(call synth_words,flow/grades/q6.top.synth))

q6_proof = $(call equivalence,design=$(2) netlist=$(Q6_EQUIV)/$(1)/final_noscan.v \
  ports=$(Q6_EQUIV)/$(1)/final_noscan.ports stages=$(3)/synth_stages out=$(Q6_EQUIV)/$(1)/proof $(4)) \
  > $(Q6_EQUIV)/$(1).log 2>&1

Q6_EQUIV_SUMMARY := $(Q6_CHECKS)/q6_equiv.summary

q6-equiv: q6-rtl $(Q6_EQUIV)/tile/final_noscan.v $(Q6_EQUIV)/top/final_noscan.v
	rm -f $(Q6_EQUIV_SUMMARY)
	failed=0; \
	$(call q6_step,equivalence tile,$(call q6_proof,tile,$(Q6_TILE_DESIGN),$(Q6_TILE)),$(Q6_EQUIV_SUMMARY)); \
	$(call q6_step,equivalence top,$(call q6_proof,top,$(Q6_DESIGN),$(Q6_TOP),blackbox=attn_tile_q6 $(Q6_TOP_MACROS) stage_boxes=1),$(Q6_EQUIV_SUMMARY)); \
	for level in tile top; do echo "-- $$level"; cat $(Q6_EQUIV)/$$level.log; done; \
	cat $(Q6_EQUIV_SUMMARY); \
	[ $$failed = 0 ]

# -----------------------------------------------------------------------------
# Release checks
# -----------------------------------------------------------------------------

# Every check above and the reach of every spare pin. Each check is counted
# from the summaries, and a missing summary counts as a failure.
Q6_SUMMARIES := $(Q6_CHECKS)/q6_checks.summary $(Q6_EQUIV_SUMMARY) $(Q6_CHECKS)/q6_reach.summary

q6-release-checks:
	rm -f $(Q6_SUMMARIES) $(Q6_CHECKS)/q6_release_checks.summary
	failed=0; \
	$(MAKE) --no-print-directory q6-checks || true; \
	$(MAKE) --no-print-directory q6-equiv || true; \
	$(call q6_step,spare reach,$(MAKE) --no-print-directory q6-reach,$(Q6_CHECKS)/q6_reach.summary); \
	for summary in $(Q6_SUMMARIES); do \
	  if [ -s $$summary ]; then grep -h ': \(PASS\|FAIL\) in ' $$summary; \
	  else echo "$$(basename $$summary .summary): FAIL no summary"; fi; \
	done > $(Q6_CHECKS)/q6_release_checks.summary; \
	failed=$$(grep -c ': FAIL' $(Q6_CHECKS)/q6_release_checks.summary || true); \
	echo "q6 release checks: $$failed of $$(grep -c . $(Q6_CHECKS)/q6_release_checks.summary) failed" \
	  >> $(Q6_CHECKS)/q6_release_checks.summary; \
	cat $(Q6_CHECKS)/q6_release_checks.summary; \
	[ $$failed = 0 ]
