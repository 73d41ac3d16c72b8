# -----------------------------------------------------------------------------
# r3.mk : register map revision 3, a metal-only change on two handed-off tops
# -----------------------------------------------------------------------------

# Included by the Makefile after flow/q6/q6.mk. Revision 3 is a patch after
# revision 2's (r3/, on the product's copy in build/r2) and after q6's
# (q6r3/, on the derivative's copy in build/q6). The changed tops are the
# low-power top base (mushroom_attn-r3) and the q6 top base
# (mushroom_attn-q6r3); their tiles do not change.

R3_SRC      ?= build/r3
Q6R3_SRC    ?= build/q6r3
R3_DESIGN   := $(R3_SRC)/design.json
Q6R3_DESIGN := $(Q6R3_SRC)/design.json
R3_RTL       = $(call design_files,$(R3_DESIGN))
Q6R3_RTL     = $(call design_files,$(Q6R3_DESIGN))

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# $(call r3_copy,COPY,BASE_COPY,PATCH_FOLDER,PART): the base's patched copy
# of PART with the patch of PATCH_FOLDER applied after it; its stamp holds
# the hashes of the patched files.
define r3_copy
$(1)/$(4).inputs: $(3)/$(4).patch $(2)/$(4)/PATCHED FORCE
	$$(stamp)
$(1)/$(4)/PATCHED: $(1)/$(4).inputs
	rm -rf $(1)/$(4)
	mkdir -p $(1)
	cp -r $(2)/$(4) $(1)/$(4)
	rm -f $(1)/$(4)/PATCHED
	patch -p1 -s -E -d $(1) --fuzz=0 --no-backup-if-mismatch < $(3)/$(4).patch
	cd $(1) && find $(4) -type f ! -name PATCHED | sort | xargs sha256sum > $(4)/PATCHED
endef
$(foreach part,rtl tb model,$(eval $(call r3_copy,$(R3_SRC),$(R2_SRC),r3,$(part))))
$(foreach part,rtl tb model,$(eval $(call r3_copy,$(Q6R3_SRC),$(Q6_SRC),q6r3,$(part))))

# The test cases written again by each patched model
define r3_cases
$(1)/tests/cases/GENERATED: $(1)/model/PATCHED
	rm -rf $(1)/tests/cases
	cd $(1) && python3 model/gen_cases.py > /dev/null
	cd $(1) && find tests/cases -type f ! -name GENERATED | sort | xargs sha256sum > tests/cases/GENERATED
endef
$(eval $(call r3_cases,$(R3_SRC)))
$(eval $(call r3_cases,$(Q6R3_SRC)))

# Each design list runs the bench's directed power-up case ahead of its
# base's registers run, since a bench has at most twelve runs.
$(R3_DESIGN): design.json scripts/eco_design.py flow/r3/r3.mk $(R3_SRC)/rtl/PATCHED $(R3_SRC)/tb/PATCHED \
    $(R3_SRC)/tests/cases/GENERATED
	python3 scripts/eco_design.py design.json $(R3_SRC) --extend "registers:+powerup_write" --output $@

$(Q6R3_DESIGN): $(Q6_DESIGN) scripts/eco_design.py flow/r3/r3.mk $(Q6R3_SRC)/rtl/PATCHED $(Q6R3_SRC)/tb/PATCHED \
    $(Q6R3_SRC)/tests/cases/GENERATED
	python3 scripts/eco_design.py $(Q6_DESIGN) $(Q6R3_SRC) --base $(Q6_SRC) --extend "registers:+powerup_write" --output $@

.PHONY: r3-sources
r3-sources: $(R3_DESIGN) $(Q6R3_DESIGN)

# -----------------------------------------------------------------------------
# Metal-only changes
# -----------------------------------------------------------------------------

R3_TOP   := build/mushroom_attn_r3
Q6R3_TOP := build/mushroom_attn_q6r3

# The layout steps of each change read its base's settings and tile views.
# Only the change's own files take them: the check calls below pass their
# own.
$(R3_TOP)/%:   export GRADE = lp
$(R3_TOP)/%:   export TILE_VIEWS = $(LP_VIEWS)
$(Q6R3_TOP)/%: export GRADE = q6
$(Q6R3_TOP)/%: export TILE_MODULE = attn_tile_q6
$(Q6R3_TOP)/%: export TILE_VIEWS = $(Q6_VIEWS)

# Revision 3 synthesized afresh as each change's reference netlist, with
# the script, words and tile view of its base's own synthesis
# CI, which builds no low-power tile, gives the product tile's view.
R3_BOXLIB ?= $(LP_TILE)/views/attn_tile_SS.lib

$(R3_TOP)/synth.inputs: $(R3_DESIGN) $(R3_SRC)/rtl/PATCHED constraints/mushroom_attn.func.sdc tools/synth.tcl \
    $(R3_BOXLIB) FORCE
	$(stamp)
$(R3_TOP)/synth.v: $(R3_TOP)/synth.inputs
	$(call synthesize,$(R3_TOP)/synth.log,design=$(R3_DESIGN) sdc=constraints/mushroom_attn.func.sdc \
	  out=$(R3_TOP) blackbox=attn_tile boxlib=$(R3_BOXLIB))

$(Q6R3_TOP)/synth.inputs: $(Q6R3_DESIGN) $(Q6R3_SRC)/rtl/PATCHED constraints/mushroom_attn_q6.func.sdc tools/synth.tcl \
    flow/grades/q6.top.synth $(Q6_TILE)/views/attn_tile_q6_SS.lib FORCE
	$(stamp)
$(Q6R3_TOP)/synth.v: $(Q6R3_TOP)/synth.inputs
	$(call synthesize,$(Q6R3_TOP)/synth.log,design=$(Q6R3_DESIGN) sdc=constraints/mushroom_attn_q6.func.sdc \
	  out=$(Q6R3_TOP) blackbox=attn_tile_q6 boxlib=$(Q6_TILE)/views/attn_tile_q6_SS.lib \
	  $(call synth_words,flow/grades/q6.top.synth))

# $(call r3_change,BUILD,BASE,BASE_SIGNOFF,EDITS,CHAINS,TILE_BASE,TILE_VIEW_LEF): hold of the
# base's clock leaves at FF in both modes on its sign-off parasitics, the
# spares connected, the changed nets routed around every held wire, and the
# layout saved with its netlist and GDS
define r3_change
$(1)/survey.inputs: $(2)/final.odb $(3)/parasitics/FF.spef flow/r3/leaf_survey.tcl flow/top/settings.tcl \
    $(TIMER_HOOK_FILES) $(LIBRARIES) $(TOP_SDC) $(7) FORCE
	$$(stamp)
$(1)/survey_func.rpt $(1)/survey_shift.rpt &: $(1)/survey.inputs
	$$(foreach mode,func shift,\
	  CORNER=FF MODE=$$(mode) START=$(2)/final.odb SPEF=$(3)/parasitics/FF.spef REPORT=$(1)/survey_$$(mode).rpt \
	  $$(call layout,$(1)/survey_$$(mode).log,flow/r3/leaf_survey.tcl);)
	@grep -h "^leaf" $(1)/survey_func.rpt $(1)/survey_shift.rpt

$(1)/change.inputs: $(2)/final.odb $(1)/survey_func.rpt $(1)/survey_shift.rpt $(5) flow/r3/change.tcl $(4) \
    flow/top/settings.tcl flow/eco/scan.tcl $(SPARE_SCRIPTS) FORCE
	$$(stamp)
$(1)/change.odb $(1)/patched.def $(1)/route_nets.txt $(1)/scan_chains.log $(1)/change.v &: $(1)/change.inputs
	START=$(2)/final.odb BUILD_DIR=$(1) EDITS=$(4) SURVEY="$(1)/survey_func.rpt $(1)/survey_shift.rpt" \
	  CHAINS_IN=$(5) $$(call layout,$(1)/change.log,flow/r3/change.tcl)
	@grep -h "^change.tcl:" $(1)/change.log

$(call held_route,top,$(1))
$(1)/survey.inputs $(1)/change.inputs $(1)/held_route.inputs $(1)/final.inputs: $(7)

$(1)/gds.inputs: $(1)/final.def $(6)/final.gds $(7) flow/top/gds.py FORCE
	$$(stamp)
$(1)/final.gds: $(1)/gds.inputs
	$(GDS_PYTHON) flow/top/gds.py $(1)/final.def $(6)/final.gds $$@ > $(1)/gds.log 2>&1
endef

$(eval $(call r3_change,$(R3_TOP),$(LP_TOP_BASE),$(LP_TOP_SIGNOFF),flow/r3/edits_lp.tcl,$(LP_TOP)/gplace.log,$(LP_TILE_BASE),$(LP_VIEWS)/attn_tile.lef))
$(eval $(call r3_change,$(Q6R3_TOP),$(Q6_TOP_BASE),$(Q6_TOP_SIGNOFF),flow/r3/edits_q6.tcl,$(Q6_TOP)/gplace.log,$(Q6_TILE_BASE),$(Q6_VIEWS)/attn_tile_q6.lef))

.PHONY: r3-lp-change r3-q6-change r3-changes
r3-lp-change: $(R3_TOP)/final.gds $(R3_TOP)/synth.v
r3-q6-change: $(Q6R3_TOP)/final.gds $(Q6R3_TOP)/synth.v
r3-changes: r3-lp-change r3-q6-change

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# Each changed netlist, written without its scan outputs, proved equal to
# its revision 3 RTL with scan_en held low, the tile a black box compared
# at its pins. The q6 top reads the SRAM models of its synthesis words and
# gives its synthesis stages the box, as for its base. Its proof also takes
# its base's synthesis stages as hints, and an hour's budget, whose share
# for the search of a register relation the proof needs: with revision 3's
# stages alone, or at 1,200 s, the checker found no relation (run record
# revision_3).
$(R3_TOP)/final_noscan.v $(R3_TOP)/final_noscan.ports &: $(R3_TOP)/final.odb flow/common/write_netlist.tcl
	LEVEL=top STAGE=final BUILD_DIR=$(R3_TOP) $(call layout,$(R3_TOP)/netlist.log,flow/common/write_netlist.tcl)
$(Q6R3_TOP)/final_noscan.v $(Q6R3_TOP)/final_noscan.ports &: $(Q6R3_TOP)/final.odb flow/common/write_netlist.tcl
	LEVEL=top STAGE=final BUILD_DIR=$(Q6R3_TOP) $(call layout,$(Q6R3_TOP)/netlist.log,flow/common/write_netlist.tcl)

R3_EQUIV_lp = design=$(R3_DESIGN) netlist=$(R3_TOP)/final_noscan.v ports=$(R3_TOP)/final_noscan.ports \
  stages=$(R3_TOP)/synth_stages out=$(R3_TOP)/equiv blackbox=attn_tile
R3_EQUIV_q6 = design=$(Q6R3_DESIGN) netlist=$(Q6R3_TOP)/final_noscan.v ports=$(Q6R3_TOP)/final_noscan.ports \
  stages=$(Q6R3_TOP)/synth_stages out=$(Q6R3_TOP)/equiv blackbox=attn_tile_q6 $(Q6_TOP_MACROS) stage_boxes=1 \
  base_stages=$(Q6_TOP)/synth_stages budget=3600

.PHONY: r3-lp-equiv r3-q6-equiv
r3-lp-equiv: $(R3_TOP)/final_noscan.v $(R3_TOP)/synth.v
	$(call equivalence,$(R3_EQUIV_lp)) > $(R3_TOP)/equiv.log 2>&1 || { tail -n 20 $(R3_TOP)/equiv.log; exit 1; }
	tail -n 5 $(R3_TOP)/equiv.log
r3-q6-equiv: $(Q6R3_TOP)/final_noscan.v $(Q6R3_TOP)/synth.v
	$(call equivalence,$(R3_EQUIV_q6)) > $(Q6R3_TOP)/equiv.log 2>&1 || { tail -n 20 $(Q6R3_TOP)/equiv.log; exit 1; }
	tail -n 5 $(Q6R3_TOP)/equiv.log

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

# A close-up of each change beside the register block, with the rerouted
# nets in black and the spares that it took in red, and the whole q6r3 top,
# the README's picture of the current release
r3_used = $(shell paste -sd'|' $(1)/spares_used.txt)

.PHONY: r3-pictures
r3-pictures: $(R3_TOP)/final.def $(Q6R3_TOP)/final.def $(LP_VIEWS)/attn_tile.lef $(Q6_VIEWS)/attn_tile_q6.lef
	$(GDS_PYTHON) scripts/layout_picture.py $(R3_TOP)/final.def doc/images/mushroom_attn_r3_change.png \
	  --lef $(LP_VIEWS)/attn_tile.lef --width 700 --window 0 172 42 202 --cells-only \
	  --nets $(R3_TOP)/route_nets.txt --mark '^($(call r3_used,$(R3_TOP)))$$'
	$(GDS_PYTHON) scripts/layout_picture.py $(Q6R3_TOP)/final.def doc/images/mushroom_attn_q6r3_change.png \
	  --lef $(Q6_VIEWS)/attn_tile_q6.lef --width 700 --window 0 180 45 218 --cells-only \
	  --nets $(Q6R3_TOP)/route_nets.txt --mark '^($(call r3_used,$(Q6R3_TOP)))$$'
	$(GDS_PYTHON) scripts/layout_picture.py $(Q6R3_TOP)/final.def doc/images/mushroom_attn_q6r3_final.png \
	  --lef $(Q6_VIEWS)/attn_tile_q6.lef --width 800 --cells-only

# -----------------------------------------------------------------------------
# Checks after sign-off
# -----------------------------------------------------------------------------

R3_CHECKS      ?= build/checks_r3
Q6R3_CHECKS    ?= build/checks_q6r3
R3_SIGNOFF     := $(SIGNOFF_OUT)/mushroom_attn-r3
Q6R3_SIGNOFF   := $(SIGNOFF_OUT)/mushroom_attn-q6r3

# The layouts are taken as they stand (make -o), as for the q6 checks: the
# calls below set the bases' grades, which their stamps did not list.
R3_LAYOUTS   := $(addprefix -o ,$(LP_TILE_BASE)/final.odb $(addprefix $(LP_TOP_BASE)/,final.odb final.v final.gds) \
  $(addprefix $(R3_TOP)/,final.odb final.v final.gds))
Q6R3_LAYOUTS := $(addprefix -o ,$(Q6_LAYOUTS) $(addprefix $(Q6R3_TOP)/,final.odb final.v final.gds))

# $(call r3_lp_check,TARGETS) and $(call r3_q6_check,TARGETS): the
# Makefile's checks on a changed top with its base's tile, the revision 3
# bench and cases, and the stitching log of the change. The four-state reset
# run reads the changed netlist in place of the synthesized one.
r3_lp_check = $(call lp_make,$(R3_LAYOUTS) CHECK_TOP=$(R3_TOP) CHECK_TOP_SIGNOFF=$(R3_SIGNOFF) \
  CHECK_TOP_SYNTH=$(R3_SIGNOFF)/layout/final.v CHECK_TOP_CHAINS=$(R3_TOP)/scan_chains.log \
  CHECK_CHAIN_LOG=$(R3_TOP)/scan_chains.log \
  CHECK_TOP_RTL='$$(R3_RTL)' CHECK_TB=$(R3_SRC)/tb/mushroom_attn_tb.sv CHECK_CASES=+cases=$(R3_SRC)/tests/cases/ \
  CHECKS=$(R3_CHECKS) HANDOFF=build/handoff_r3 $(1))
r3_q6_check = $(call q6_check,$(Q6R3_LAYOUTS) CHECK_TOP=$(Q6R3_TOP) CHECK_TOP_SIGNOFF=$(Q6R3_SIGNOFF) \
  CHECK_TOP_SYNTH=$(Q6R3_SIGNOFF)/layout/final.v CHECK_TOP_CHAINS=$(Q6R3_TOP)/scan_chains.log \
  CHECK_CHAIN_LOG=$(Q6R3_TOP)/scan_chains.log \
  CHECK_TOP_RTL='$$(call design_files,$(Q6R3_DESIGN))' CHECK_TB=$(Q6R3_SRC)/tb/mushroom_attn_tb.sv \
  CHECK_CASES=+cases=$(Q6R3_SRC)/tests/cases/ CHECKS=$(Q6R3_CHECKS) HANDOFF=build/handoff_q6r3 \
  HANDOFF_LOGS=$(Q6R3_CHECKS)/handoff_logs $(1))

# Hold at FF in both modes of the sinks of the leaf that took the flops and
# of its neighbours, on the change's sign-off parasitics, against the
# base's survey
$(R3_CHECKS)/survey_func.rpt $(R3_CHECKS)/survey_shift.rpt &: $(R3_TOP)/final.odb $(R3_SIGNOFF)/parasitics/FF.spef \
    flow/r3/leaf_survey.tcl
	mkdir -p $(R3_CHECKS)
	$(foreach mode,func shift,\
	  CORNER=FF MODE=$(mode) START=$(R3_TOP)/final.odb SPEF=$(R3_SIGNOFF)/parasitics/FF.spef \
	  REPORT=$(R3_CHECKS)/survey_$(mode).rpt GRADE=lp TILE_VIEWS=$(LP_VIEWS) \
	  $(call layout,$(R3_CHECKS)/survey_$(mode).log,flow/r3/leaf_survey.tcl);)
$(Q6R3_CHECKS)/survey_func.rpt $(Q6R3_CHECKS)/survey_shift.rpt &: $(Q6R3_TOP)/final.odb $(Q6R3_SIGNOFF)/parasitics/FF.spef \
    flow/r3/leaf_survey.tcl
	mkdir -p $(Q6R3_CHECKS)
	$(foreach mode,func shift,\
	  CORNER=FF MODE=$(mode) START=$(Q6R3_TOP)/final.odb SPEF=$(Q6R3_SIGNOFF)/parasitics/FF.spef \
	  REPORT=$(Q6R3_CHECKS)/survey_$(mode).rpt GRADE=q6 TILE_MODULE=attn_tile_q6 TILE_VIEWS=$(Q6_VIEWS) \
	  $(call layout,$(Q6R3_CHECKS)/survey_$(mode).log,flow/r3/leaf_survey.tcl);)

# The listed sinks before and after, and a verdict: every one still meets
# hold, and every base sink is found again
$(R3_CHECKS)/hold_compare.summary: $(R3_CHECKS)/survey_func.rpt $(R3_CHECKS)/survey_shift.rpt scripts/hold_compare.py
	python3 scripts/hold_compare.py --before $(R3_TOP)/survey_func.rpt $(R3_TOP)/survey_shift.rpt \
	  --after $(R3_CHECKS)/survey_func.rpt $(R3_CHECKS)/survey_shift.rpt --output $(R3_CHECKS)/hold_compare.tsv > $@ \
	  || { cat $@; exit 1; }
$(Q6R3_CHECKS)/hold_compare.summary: $(Q6R3_CHECKS)/survey_func.rpt $(Q6R3_CHECKS)/survey_shift.rpt scripts/hold_compare.py
	python3 scripts/hold_compare.py --before $(Q6R3_TOP)/survey_func.rpt $(Q6R3_TOP)/survey_shift.rpt \
	  --after $(Q6R3_CHECKS)/survey_func.rpt $(Q6R3_CHECKS)/survey_shift.rpt --output $(Q6R3_CHECKS)/hold_compare.tsv > $@ \
	  || { cat $@; exit 1; }

# $(call r3_step,NAME,COMMAND,SUMMARY): as q6_step
r3_step = $(call q6_step,$(1),$(2),$(3))

# The hand-off views and their read-back, flat timing, the path comparison,
# the own checks and the probes of each changed top, as for its base
R3_LP_STEPS := handoff handoff-readback flat-timing path-compare own-checks probes

.PHONY: r3-lp-checks r3-q6-checks
r3-lp-checks: r3-sources
	mkdir -p $(R3_CHECKS)
	rm -f $(R3_CHECKS)/r3_checks.summary
	failed=0; \
	for step in $(R3_LP_STEPS); do \
	  $(call r3_step,$$step,$(call r3_lp_check,$$step),$(R3_CHECKS)/r3_checks.summary); \
	done; \
	echo "r3 checks: $$failed of $(words $(R3_LP_STEPS)) failed" >> $(R3_CHECKS)/r3_checks.summary; \
	cat $(R3_CHECKS)/r3_checks.summary; \
	[ $$failed = 0 ]

r3-q6-checks: r3-sources q6-sources $(Q6_COPY_FILES) $(Q6_ADDER_NET_FILE)
	mkdir -p $(Q6R3_CHECKS)/handoff_logs
	rm -f $(Q6R3_CHECKS)/q6r3_checks.summary
	failed=0; \
	for step in $(Q6_CHECK_STEPS); do \
	  $(call r3_step,$$step,$(call r3_q6_check,$$step),$(Q6R3_CHECKS)/q6r3_checks.summary); \
	done; \
	echo "q6r3 checks: $$failed of $(words $(Q6_CHECK_STEPS)) failed" >> $(Q6R3_CHECKS)/q6r3_checks.summary; \
	cat $(Q6R3_CHECKS)/q6r3_checks.summary; \
	[ $$failed = 0 ]

# Any one check on a changed top, such as make r3-lp-check-scan-shift
r3-lp-check-%: r3-sources
	$(call r3_lp_check,$*)
r3-q6-check-%: r3-sources q6-sources $(Q6_COPY_FILES) $(Q6_ADDER_NET_FILE)
	mkdir -p $(Q6R3_CHECKS)/handoff_logs
	$(call r3_q6_check,$*)

# The floorplan check of a changed top must fail when it is given its
# base's stitching log, which lacks the two flops
# $(call r3_chain_probe,TOP,BASE_LOG,SETTINGS,OUT)
r3_chain_probe = mkdir -p $(4); \
  if LEVEL=top STAGE=final BUILD_DIR=$(1) CHAIN_LOG=$(2) $(3) REPORT=$(4)/chain_probe.rpt \
    $(call layout,$(4)/chain_probe.log,flow/check_floorplan.tcl); then \
    echo "chain probe: PASSED with the base's log, see $(4)/chain_probe.log"; exit 1; \
  elif grep -q "^FAIL chain .* holds [0-9]* flops, .* gives [0-9]*" $(4)/chain_probe.rpt; then \
    echo "chain probe: failed as it must ($$(grep -m1 '^FAIL chain' $(4)/chain_probe.rpt))"; \
  else echo "chain probe: failed, but not on the chain length, see $(4)/chain_probe.log"; exit 1; fi

.PHONY: r3-lp-chain-probe r3-q6-chain-probe
r3-lp-chain-probe:
	$(call r3_chain_probe,$(R3_TOP),$(LP_TOP)/gplace.log,GRADE=lp TILE_VIEWS=$(LP_VIEWS),$(R3_CHECKS)/probes_r3)
r3-q6-chain-probe:
	$(call r3_chain_probe,$(Q6R3_TOP),$(Q6_TOP)/gplace.log,GRADE=q6 TILE_MODULE=attn_tile_q6 TILE_VIEWS=$(Q6_VIEWS),$(Q6R3_CHECKS)/probes_r3)

# -----------------------------------------------------------------------------
# Release checks
# -----------------------------------------------------------------------------

# The changed netlist of each top with its base's tile, for the power-up
# cases on gates, and the access term's output in each change (in q6r3 its
# complement)
R3_POWERUP_lp = R3_NETLISTS="$(R3_SIGNOFF)/layout/final.v $(LP_TILE_SIGNOFF)/layout/final.v" \
  R3_ACCESS_NET=_22290_
R3_POWERUP_q6 = Q6R3_NETLISTS="$(Q6R3_SIGNOFF)/layout/final.v $(Q6_TILE_SIGNOFF)/layout/final.v" \
  Q6R3_ACCESS_NET=_30157_ Q6R3_ACCESS_LOW=1

# Two groups, each counted in its own summary, where a missing summary
# counts as a failure: for each changed top its level checks, its proof, the
# hold of the listed leaf sinks and the power-up cases on its netlist. The
# RTL cases of every revision with the cfg pin guard are in
# flow/guard/guard.mk.
R3_LP_SUMMARY  := $(R3_CHECKS)/r3_release_checks.summary
R3_Q6_SUMMARY  := $(Q6R3_CHECKS)/q6r3_release_checks.summary

.PHONY: r3-lp-release-checks r3-q6-release-checks r3-release-checks
r3-lp-release-checks: r3-sources
	mkdir -p $(R3_CHECKS)
	rm -f $(R3_LP_SUMMARY) $(R3_CHECKS)/hold_compare.summary
	failed=0; \
	$(call r3_step,level checks,$(MAKE) --no-print-directory r3-lp-checks,$(R3_LP_SUMMARY)); \
	$(call r3_step,equivalence,$(MAKE) --no-print-directory r3-lp-equiv,$(R3_LP_SUMMARY)); \
	$(call r3_step,leaf hold,$(MAKE) --no-print-directory $(R3_CHECKS)/hold_compare.summary,$(R3_LP_SUMMARY)); \
	$(call r3_step,power-up on the changed netlist,$(MAKE) --no-print-directory powerup-netlists-r3 $(R3_POWERUP_lp),$(R3_LP_SUMMARY)); \
	$(call r3_step,chain length probe,$(MAKE) --no-print-directory r3-lp-chain-probe,$(R3_LP_SUMMARY)); \
	echo "mushroom_attn-r3 release checks: $$failed failed" >> $(R3_LP_SUMMARY); \
	cat $(R3_LP_SUMMARY); \
	[ $$failed = 0 ]

r3-q6-release-checks: r3-sources
	mkdir -p $(Q6R3_CHECKS)
	rm -f $(R3_Q6_SUMMARY) $(Q6R3_CHECKS)/hold_compare.summary
	failed=0; \
	$(call r3_step,level checks,$(MAKE) --no-print-directory r3-q6-checks,$(R3_Q6_SUMMARY)); \
	$(call r3_step,equivalence,$(MAKE) --no-print-directory r3-q6-equiv,$(R3_Q6_SUMMARY)); \
	$(call r3_step,leaf hold,$(MAKE) --no-print-directory $(Q6R3_CHECKS)/hold_compare.summary,$(R3_Q6_SUMMARY)); \
	$(call r3_step,power-up on the changed netlist,$(MAKE) --no-print-directory powerup-netlists-q6r3 $(R3_POWERUP_q6),$(R3_Q6_SUMMARY)); \
	$(call r3_step,chain length probe,$(MAKE) --no-print-directory r3-q6-chain-probe,$(R3_Q6_SUMMARY)); \
	echo "mushroom_attn-q6r3 release checks: $$failed failed" >> $(R3_Q6_SUMMARY); \
	cat $(R3_Q6_SUMMARY); \
	[ $$failed = 0 ]

r3-release-checks:
	status=0; \
	for target in guard-rtl-checks r3-lp-release-checks r3-q6-release-checks; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
