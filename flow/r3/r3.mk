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

$(R3_DESIGN): design.json scripts/eco_design.py $(R3_SRC)/rtl/PATCHED $(R3_SRC)/tb/PATCHED \
    $(R3_SRC)/tests/cases/GENERATED
	python3 scripts/eco_design.py design.json $(R3_SRC) --output $@

$(Q6R3_DESIGN): $(Q6_DESIGN) scripts/eco_design.py $(Q6R3_SRC)/rtl/PATCHED $(Q6R3_SRC)/tb/PATCHED \
    $(Q6R3_SRC)/tests/cases/GENERATED
	python3 scripts/eco_design.py $(Q6_DESIGN) $(Q6R3_SRC) --base $(Q6_SRC) --output $@

.PHONY: r3-sources
r3-sources: $(R3_DESIGN) $(Q6R3_DESIGN)

# -----------------------------------------------------------------------------
# Metal-only changes
# -----------------------------------------------------------------------------

R3_TOP   := build/mushroom_attn_r3
Q6R3_TOP := build/mushroom_attn_q6r3

$(R3_TOP)/% r3-lp-%:     export GRADE = lp
$(R3_TOP)/% r3-lp-%:     export TILE_VIEWS = $(LP_VIEWS)
$(Q6R3_TOP)/% r3-q6-%:   export GRADE = q6
$(Q6R3_TOP)/% r3-q6-%:   export TILE_MODULE = attn_tile_q6
$(Q6R3_TOP)/% r3-q6-%:   export TILE_VIEWS = $(Q6_VIEWS)

# Revision 3 synthesized afresh as each change's reference netlist, with
# the script, words and tile view of its base's own synthesis
$(R3_TOP)/synth.inputs: $(R3_DESIGN) $(R3_SRC)/rtl/PATCHED constraints/mushroom_attn.func.sdc tools/synth.tcl \
    $(LP_TILE)/views/attn_tile_SS.lib FORCE
	$(stamp)
$(R3_TOP)/synth.v: $(R3_TOP)/synth.inputs
	$(call synthesize,$(R3_TOP)/synth.log,design=$(R3_DESIGN) sdc=constraints/mushroom_attn.func.sdc \
	  out=$(R3_TOP) blackbox=attn_tile boxlib=$(LP_TILE)/views/attn_tile_SS.lib)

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
$(1)/change.odb $(1)/patched.def $(1)/route_nets.txt $(1)/scan_chains.log &: $(1)/change.inputs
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
