# -----------------------------------------------------------------------------
# rev2.mk : revision 2 of the 850 MHz product, spare cells and a metal change
# -----------------------------------------------------------------------------

# Included by the Makefile after flow/eco/eco.mk, whose patched copies of
# revision 1 it starts from.

R2_SRC    ?= build/r2
R2_DESIGN := $(R2_SRC)/design.json
R2_RTL     = $(call design_files,$(R2_DESIGN))

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# Each copy is the revision 1 copy of build/eco with the patch of rev2/
# applied after it; its stamp holds the hashes of the patched files.
define rev2_copy
$(R2_SRC)/$(1).inputs: rev2/$(1).patch $(ECO_SRC)/$(1)/PATCHED FORCE
	$$(stamp)
$(R2_SRC)/$(1)/PATCHED: $(R2_SRC)/$(1).inputs
	rm -rf $(R2_SRC)/$(1)
	mkdir -p $(R2_SRC)
	cp -r $(ECO_SRC)/$(1) $(R2_SRC)/$(1)
	rm -f $(R2_SRC)/$(1)/PATCHED
	patch -p1 -s -d $(R2_SRC) --fuzz=0 --no-backup-if-mismatch < rev2/$(1).patch
	cd $(R2_SRC) && find $(1) -type f ! -name PATCHED | sort | xargs sha256sum > $(1)/PATCHED
endef
$(eval $(call rev2_copy,rtl))
$(eval $(call rev2_copy,tb))
$(eval $(call rev2_copy,model))

# The test cases written again by the patched model
$(R2_SRC)/tests/cases/GENERATED: $(R2_SRC)/model/PATCHED
	rm -rf $(R2_SRC)/tests/cases
	cd $(R2_SRC) && python3 model/gen_cases.py > /dev/null
	cd $(R2_SRC) && find tests/cases -type f ! -name GENERATED | sort | xargs sha256sum > tests/cases/GENERATED

$(R2_DESIGN): design.json scripts/eco_design.py $(R2_SRC)/rtl/PATCHED $(R2_SRC)/tb/PATCHED \
    $(R2_SRC)/tests/cases/GENERATED
	python3 scripts/eco_design.py design.json $(R2_SRC) --output $@

.PHONY: r2-sources
r2-sources: $(R2_DESIGN)

# -----------------------------------------------------------------------------
# Bases with spare islands
# -----------------------------------------------------------------------------

R2_TILE := build/attn_tile_r2
R2_BASE := build/mushroom_attn_r2base
R2_TOP  := build/mushroom_attn_r2

SPARE_SCRIPTS := flow/spares/settings.tcl flow/spares/centers.tcl $(LIBRARIES)

# $(call held_route,LEVEL,BUILD): the nets of BUILD/route_nets.txt routed
# around every held wire of BUILD/patched.def, spliced into it, and the
# layout saved with its netlist and reports
define held_route
$(2)/held_route.inputs: $(2)/patched.def $(2)/route_nets.txt flow/spares/held_route.tcl \
    flow/$(1)/settings.tcl $(FLOW_HOOKS)/route_options.tcl $(LIBRARIES) FORCE
	$$(stamp)
$(2)/held_route.def: $(2)/held_route.inputs
	LEVEL=$(1) BUILD_DIR=$(2) DEF_IN=$(2)/patched.def ROUTE_NETS=$(2)/route_nets.txt DEF_OUT=$$@ \
	  $$(call layout,$(2)/held_route.log,flow/spares/held_route.tcl)

$(2)/spliced.def: $(2)/held_route.def scripts/splice_routes.py
	python3 scripts/splice_routes.py $(2)/patched.def $(2)/held_route.def $(2)/route_nets.txt --output $$@

$(2)/final.inputs: $(2)/spliced.def flow/spares/final.tcl flow/$(1)/settings.tcl $(FLOW_HOOK_FILES) \
    $(LIBRARIES) $(CORNERS) flow/top/corners.tcl FORCE
	$$(stamp)
$(2)/final.odb $(2)/final.def $(2)/final.v &: $(2)/final.inputs
	LEVEL=$(1) BUILD_DIR=$(2) DEF_IN=$(2)/spliced.def $$(call layout,$(2)/final.log,flow/spares/final.tcl)
endef

# $(call spare_base,LEVEL,BUILD,START,START_FILES): islands inserted into
# the routed START where fill stood, taken as it stands once built, as for
# the ECO
define spare_base
$(2)/spares.inputs: flow/spares/insert.tcl flow/$(1)/settings.tcl $(SPARE_SCRIPTS) $$(call built_once,$(4)) FORCE
	$$(call stamp_with,$(4))
$(2)/spares.odb $(2)/patched.def $(2)/route_nets.txt $(2)/spares.txt &: $(2)/spares.inputs
	LEVEL=$(1) START=$(3) BUILD_DIR=$(2) $$(call layout,$(2)/insert.log,flow/spares/insert.tcl)
$(call held_route,$(1),$(2))
endef

$(eval $(call spare_base,tile,$(R2_TILE),$(TILE)/final.odb,$(TILE)/final.odb))

$(R2_TILE)/gds.inputs: $(R2_TILE)/final.def flow/common/gds.py FORCE
	$(stamp)
$(R2_TILE)/final.gds: $(R2_TILE)/gds.inputs
	$(GDS_PYTHON) flow/common/gds.py $(R2_TILE)/final.def $@ > $(R2_TILE)/gds.log 2>&1

.PHONY: r2-tile
r2-tile: $(R2_TILE)/final.gds

# Views of the base tile on its sign-off parasitics, one corner a session,
# for the top base and the change (design review T5)
R2_TILE_SIGNOFF ?= $(SIGNOFF_OUT)/attn_tile-r2
R2_VIEWS        ?= $(R2_TILE)/signoff_views

$(R2_VIEWS).inputs: $(R2_TILE)/final.odb $(foreach corner,$(TILE_CORNERS),$(R2_TILE_SIGNOFF)/parasitics/$(corner).spef) \
    $(FLOW_HOOK_FILES) $(TIMER_HOOK_FILES) flow/tile/handoff_views.tcl flow/tile/settings.tcl \
    $(LIBRARIES) $(TILE_SDC) FORCE
	$(stamp)
$(R2_VIEWS)/attn_tile.lef: $(R2_VIEWS).inputs
	rm -rf $(R2_VIEWS)
	$(foreach corner,$(TILE_CORNERS),\
	  CORNER=$(corner) OUT=$(R2_VIEWS) BUILD_DIR=$(R2_TILE) SPEF=$(R2_TILE_SIGNOFF)/parasitics/$(corner).spef \
	  $(call layout,$(R2_TILE)/signoff_views_$(corner).log,flow/tile/handoff_views.tcl);)

.PHONY: r2-tile-views
r2-tile-views: $(R2_VIEWS)/attn_tile.lef

# -----------------------------------------------------------------------------
# Top base
# -----------------------------------------------------------------------------

# The ECO top of release 1.1 on the base tile's sign-off views
$(R2_BASE)/% r2-base%: export TILE_VIEWS = $(R2_VIEWS)

R2_ECO_SIGNOFF ?= $(SIGNOFF_OUT)/mushroom_attn-eco

# Hold of the ECO top at FF in both modes, on sign-off's parasitics of that
# top and the base tile's views: the misses that call for hold cells
$(R2_BASE)/hold_survey.inputs: $(R2_VIEWS)/attn_tile.lef $(R2_ECO_SIGNOFF)/parasitics/FF.spef \
    flow/spares/hold_survey.tcl flow/top/settings.tcl $(TIMER_HOOK_FILES) $(LIBRARIES) $(TOP_SDC) \
    $(call built_once,$(ECO)/final.odb) FORCE
	$(call stamp_with,$(ECO)/final.odb)
$(R2_BASE)/hold_survey_func.rpt $(R2_BASE)/hold_survey_shift.rpt &: $(R2_BASE)/hold_survey.inputs
	$(foreach mode,func shift,\
	  CORNER=FF MODE=$(mode) START=$(ECO)/final.odb SPEF=$(R2_ECO_SIGNOFF)/parasitics/FF.spef \
	  REPORT=$(R2_BASE)/hold_survey_$(mode).rpt \
	  $(call layout,$(R2_BASE)/hold_survey_$(mode).log,flow/spares/hold_survey.tcl);)
	@grep -h "^hold" $(R2_BASE)/hold_survey_func.rpt $(R2_BASE)/hold_survey_shift.rpt

.PHONY: r2-base-hold-survey
r2-base-hold-survey: $(R2_BASE)/hold_survey_func.rpt

# No hold cell was called for (hold_survey_*.rpt), so the islands go straight
# into the ECO top. Its stages read the base tile's views.
$(eval $(call spare_base,top,$(R2_BASE),$(ECO)/final.odb,$(ECO)/final.odb))
$(R2_BASE)/spares.inputs $(R2_BASE)/held_route.inputs $(R2_BASE)/final.inputs: $(R2_VIEWS)/attn_tile.lef

$(R2_BASE)/gds.inputs: $(R2_BASE)/final.def $(R2_TILE)/final.gds $(R2_VIEWS)/attn_tile.lef flow/top/gds.py FORCE
	$(stamp)
$(R2_BASE)/final.gds: $(R2_BASE)/gds.inputs
	$(GDS_PYTHON) flow/top/gds.py $(R2_BASE)/final.def $(R2_TILE)/final.gds $@ > $(R2_BASE)/gds.log 2>&1

.PHONY: r2-base
r2-base: $(R2_BASE)/final.gds $(R2_BASE)/hold_survey_func.rpt

# -----------------------------------------------------------------------------
# Metal-only change
# -----------------------------------------------------------------------------

# Revision 2 synthesized afresh, as the change's reference netlist, with the
# same script, options and tile view as the ECO's, so that CI can build it
# before any tile is signed off
$(R2_TOP)/synth.inputs: $(R2_DESIGN) $(R2_SRC)/rtl/PATCHED $(TOP_SDC) tools/synth.tcl \
    $(call built_once,$(TILE_FILES)) FORCE
	$(call stamp_with,$(TILE)/views/attn_tile_SS.lib)
$(R2_TOP)/synth.v: $(R2_TOP)/synth.inputs
	$(call synthesize,$(R2_TOP)/synth.log,design=$(R2_DESIGN) sdc=constraints/mushroom_attn.func.sdc \
	  out=$(R2_TOP) blackbox=attn_tile boxlib=$(TILE)/views/attn_tile_SS.lib)

$(R2_TOP)/% r2-change%: export TILE_VIEWS = $(R2_VIEWS)

# Spare gates connected on the top base, then the changed nets routed
# around every held wire
$(R2_TOP)/change.inputs: $(R2_BASE)/final.odb flow/spares/change.tcl flow/top/settings.tcl $(SPARE_SCRIPTS) FORCE
	$(stamp)
$(R2_TOP)/change.odb $(R2_TOP)/patched.def $(R2_TOP)/route_nets.txt &: $(R2_TOP)/change.inputs
	START=$(R2_BASE)/final.odb BUILD_DIR=$(R2_TOP) $(call layout,$(R2_TOP)/change.log,flow/spares/change.tcl)
$(eval $(call held_route,top,$(R2_TOP)))
$(R2_TOP)/change.inputs $(R2_TOP)/held_route.inputs $(R2_TOP)/final.inputs: $(R2_VIEWS)/attn_tile.lef

$(R2_TOP)/gds.inputs: $(R2_TOP)/final.def $(R2_TILE)/final.gds $(R2_VIEWS)/attn_tile.lef flow/top/gds.py FORCE
	$(stamp)
$(R2_TOP)/final.gds: $(R2_TOP)/gds.inputs
	$(GDS_PYTHON) flow/top/gds.py $(R2_TOP)/final.def $(R2_TILE)/final.gds $@ > $(R2_TOP)/gds.log 2>&1

# The changed netlist proved equal to the revision 2 RTL, with scan_en held
# low and the scan outputs left out
$(R2_TOP)/final_noscan.v $(R2_TOP)/final_noscan.ports &: $(R2_TOP)/final.odb flow/common/write_netlist.tcl
	LEVEL=top STAGE=final BUILD_DIR=$(R2_TOP) $(call layout,$(R2_TOP)/netlist.log,flow/common/write_netlist.tcl)

.PHONY: r2-equiv
r2-equiv: $(R2_TOP)/final_noscan.v $(R2_TOP)/synth.v
	$(call equivalence,design=$(R2_DESIGN) netlist=$(R2_TOP)/final_noscan.v \
	  ports=$(R2_TOP)/final_noscan.ports stages=$(R2_TOP)/synth_stages out=$(R2_TOP)/equiv blackbox=attn_tile)

# Hold after the reroute at FF in both modes, on the layout tool's
# extraction; a miss would call for a repair from spare buffers.
$(R2_TOP)/hold_func.rpt $(R2_TOP)/hold_shift.rpt &: $(R2_TOP)/final.odb flow/spares/hold_survey.tcl
	$(foreach mode,func shift,\
	  CORNER=FF MODE=$(mode) START=$(R2_TOP)/final.odb SPEF= REPORT=$(R2_TOP)/hold_$(mode).rpt \
	  $(call layout,$(R2_TOP)/hold_$(mode).log,flow/spares/hold_survey.tcl);)
	@grep -h "^hold" $(R2_TOP)/hold_func.rpt $(R2_TOP)/hold_shift.rpt
	@! grep -q "^miss" $(R2_TOP)/hold_func.rpt $(R2_TOP)/hold_shift.rpt

.PHONY: r2-change r2-synth
r2-change: $(R2_TOP)/final.gds $(R2_TOP)/hold_func.rpt
r2-synth: $(R2_TOP)/synth.v

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

R2_CHECKS  ?= build/checks_r2
R2_HANDOFF ?= build/handoff_r2

# The level checks on the changed top and the base tile; the floorplan and
# scan check on the top base as well
CHECK_R2 = CHECK_TOP=$(R2_TOP) CHECK_TOP_SIGNOFF=$(SIGNOFF_OUT)/mushroom_attn-r2 \
  CHECK_TOP_CHAINS=$(ECO)/scan_chains.log CHECK_TOP_RTL='$$(R2_RTL)' \
  CHECK_TB=$(R2_SRC)/tb/mushroom_attn_tb.sv CHECK_CASES=+cases=$(R2_SRC)/tests/cases/ \
  TILE_ROUTED=$(R2_TILE) TILE_SIGNOFF=$(R2_TILE_SIGNOFF) TOP_TILE_VIEWS=$(R2_VIEWS) \
  CHECKS=$(R2_CHECKS) HANDOFF=$(R2_HANDOFF) SPARE_PROBES=1

.PHONY: r2-checks
r2-checks:
	status=0; \
	$(MAKE) --no-print-directory level-checks $(CHECK_R2) || status=1; \
	$(MAKE) --no-print-directory floorplan-targets $(CHECK_R2) CHECK_TOP=$(R2_BASE) \
	  CHECKS=$(R2_CHECKS)/base || status=1; \
	exit $$status

# The equivalence check must fail on the top base, which still reads
# revision 1.
$(R2_BASE)/final_noscan.v $(R2_BASE)/final_noscan.ports &: $(R2_BASE)/final.odb flow/common/write_netlist.tcl
	LEVEL=top STAGE=final BUILD_DIR=$(R2_BASE) $(call layout,$(R2_BASE)/netlist.log,flow/common/write_netlist.tcl)

.PHONY: r2-equiv-probe
r2-equiv-probe: $(R2_BASE)/final_noscan.v $(R2_TOP)/synth.v
	mkdir -p $(R2_CHECKS)
	if $(call equivalence,design=$(R2_DESIGN) netlist=$(R2_BASE)/final_noscan.v \
	  ports=$(R2_BASE)/final_noscan.ports stages=$(R2_TOP)/synth_stages out=$(R2_CHECKS)/equiv_probe \
	  blackbox=attn_tile) > $(R2_CHECKS)/equiv_probe.log 2>&1; then \
	  echo "r2-equiv-probe: the revision 1 base PASSED against revision 2, see $(R2_CHECKS)/equiv_probe.log"; exit 1; \
	elif grep -q "^NOT-EQUIVALENT" $(R2_CHECKS)/equiv_probe.log; then \
	  echo "r2-equiv-probe: the revision 1 base failed against revision 2 as it must"; \
	else echo "r2-equiv-probe: no verdict, see $(R2_CHECKS)/equiv_probe.log"; exit 1; fi

# -----------------------------------------------------------------------------
# Pictures and tables
# -----------------------------------------------------------------------------

# Both bases with their spares in red, and a close-up of the change at the
# register block with its rerouted nets in black and the spare gates that it
# took in red
R2_USED = $(shell sed -n 's/^change.tcl: \(spare_[0-9]*_[a-z0-9]*_[0-9]*\), .*/\1/p' $(R2_TOP)/change.log | paste -sd'|')

.PHONY: r2-pictures r2-integration-tables
r2-pictures: $(R2_TILE)/final.def $(R2_BASE)/final.def $(R2_TOP)/final.def $(R2_VIEWS)/attn_tile.lef
	$(GDS_PYTHON) scripts/layout_picture.py $(R2_TILE)/final.def doc/images/attn_tile_r2_spares.png \
	  --width 500 --mark '^spare_'
	$(GDS_PYTHON) scripts/layout_picture.py $(R2_BASE)/final.def doc/images/mushroom_attn_r2base_spares.png \
	  --lef $(R2_VIEWS)/attn_tile.lef --width 800 --mark '^spare_' --cells-only
	$(GDS_PYTHON) scripts/layout_picture.py $(R2_TOP)/final.def doc/images/mushroom_attn_r2_change.png \
	  --lef $(R2_VIEWS)/attn_tile.lef --width 700 --window 0 160 45 200 --cells-only \
	  --nets $(R2_TOP)/route_nets.txt --mark '^($(R2_USED))$$'

# Spare map of the integration notes, and the cell lists beside it
r2-integration-tables: $(R2_TILE)/final.def $(R2_BASE)/final.def
	python3 scripts/spare_map.py --tile $(R2_TILE)/final.def --top $(R2_BASE)/final.def \
	  --csv doc/spares --update doc/integration.rst

# The probes alone, on revision 2
.PHONY: r2-probes
r2-probes:
	$(MAKE) --no-print-directory probes $(CHECK_R2)
