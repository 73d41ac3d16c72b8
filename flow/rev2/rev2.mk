# -----------------------------------------------------------------------------
# rev2.mk : revision 2 of the 850 MHz product, its spare tile and its top
# -----------------------------------------------------------------------------

# Included by the Makefile after flow/eco/eco.mk, whose patched copies of
# revision 1 it starts from. The top mushroom_attn-r2 lays revision 3
# (revision 2 with the cfg pin guard, flow/r3/r3.mk) out afresh on the
# spare tile, in the floorplan of mushroom_attn, with spare islands as in
# the tile.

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
R2_FLOW := build/mushroom_attn_r2_flow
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
# Top
# -----------------------------------------------------------------------------

R2_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/mushroom_attn-r2

# $(call r2_make,TARGETS): the Makefile's rules on the top's folders, with
# revision 3's design list, the spare tile's views, and the settings of the
# tops with wait counters (flow/grades/waits.tcl) with the product's mode
# files. The released tile, whose views its synthesis reads, and the spare
# tile with its views, which the parent call builds, are taken as they
# stand, as for the revision 1 top: their stamps do not list these settings.
R2_KEEP := $(addprefix -o ,$(R2_TILE)/final.odb $(R2_TILE)/final.def $(R2_TILE)/final.gds $(R2_VIEWS)/attn_tile.lef \
  $(foreach corner,SS TT FF,$(R2_VIEWS)/attn_tile_$(corner).lib))
r2_make = $(MAKE) --no-print-directory $(ECO_KEEP) $(R2_KEEP) GRADE=waits GRADE_SDC= GRADE_PERIOD=1176 \
  TOP=$(R2_FLOW) TOP_DESIGN=$(R3_DESIGN) TOP_TILE_VIEWS=$(R2_VIEWS) \
  TILE_SIGNOFF=$(R2_TILE_SIGNOFF) TILE_ROUTED=$(R2_TILE) CHECK_TOP=$(R2_TOP) CHECK_TOP_SYNTH=$(R2_FLOW)/synth.v \
  CHECK_TOP_SIGNOFF=$(R2_TOP_SIGNOFF) CHECK_TOP_CHAINS=$(R2_FLOW)/gplace.log CHECK_TOP_RTL='$$(R3_RTL)' \
  CHECK_TB=$(R3_SRC)/tb/mushroom_attn_tb.sv CHECK_CASES=+cases=$(R3_SRC)/tests/cases/ \
  CHECKS=$(R2_CHECKS) HANDOFF=$(R2_HANDOFF) SPARE_PROBES=1 $(1)

.PHONY: r2-top-synth r2-top-place r2-top-flow r2-top
r2-top-synth: r3-sources
	$(call r2_make,$(R2_FLOW)/synth.v)

r2-top-place: r3-sources pin-plan $(R2_VIEWS)/attn_tile.lef
	$(call r2_make,$(R2_FLOW)/place.odb)

r2-top-flow: r3-sources pin-plan $(R2_VIEWS)/attn_tile.lef
	$(call r2_make,$(R2_FLOW)/final.odb)

# Spare islands in the routed top, whose stages read the tile's views
$(R2_TOP)/%: export TILE_VIEWS = $(R2_VIEWS)
$(eval $(call spare_base,top,$(R2_TOP),$(R2_FLOW)/final.odb,$(R2_FLOW)/final.odb))
$(R2_TOP)/spares.inputs $(R2_TOP)/held_route.inputs $(R2_TOP)/final.inputs: $(R2_VIEWS)/attn_tile.lef

$(R2_TOP)/gds.inputs: $(R2_TOP)/final.def $(R2_TILE)/final.gds $(R2_VIEWS)/attn_tile.lef flow/top/gds.py FORCE
	$(stamp)
$(R2_TOP)/final.gds: $(R2_TOP)/gds.inputs
	$(GDS_PYTHON) flow/top/gds.py $(R2_TOP)/final.def $(R2_TILE)/final.gds $@ > $(R2_TOP)/gds.log 2>&1

r2-top: r2-top-flow
	$(MAKE) --no-print-directory $(R2_TOP)/final.gds

# Revision 2 synthesized with the flow's tile view, for the early check of
# the low-power top in CI, which builds no low-power tile
R2_SYNTH ?= build/r2_synth

$(R2_SYNTH)/synth.inputs: $(R2_DESIGN) $(R2_SRC)/rtl/PATCHED $(TOP_SDC) tools/synth.tcl \
    $(call built_once,$(TILE_FILES)) FORCE
	$(call stamp_with,$(TILE)/views/attn_tile_SS.lib)
$(R2_SYNTH)/synth.v: $(R2_SYNTH)/synth.inputs
	$(call synthesize,$(R2_SYNTH)/synth.log,design=$(R2_DESIGN) sdc=constraints/mushroom_attn.func.sdc \
	  out=$(R2_SYNTH) blackbox=attn_tile boxlib=$(TILE)/views/attn_tile_SS.lib)

.PHONY: r2-synth
r2-synth: $(R2_SYNTH)/synth.v

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

R2_CHECKS  ?= build/checks_r2
R2_HANDOFF ?= build/handoff_r2

# The level checks on the top with spares and its tile, then the
# equivalence of the placed top with its RTL and the power-up cases on the
# synthesized netlist
.PHONY: r2-checks r2-equiv
r2-checks: r3-sources
	status=0; \
	$(call r2_make,level-checks) || status=1; \
	$(MAKE) --no-print-directory r2-equiv || status=1; \
	$(MAKE) --no-print-directory powerup-netlists-r2 || status=1; \
	exit $$status

r2-equiv: r3-sources
	$(call r2_make,equiv-top)

# Any one check of the Makefile on the top's folders, such as
# make r2-check-own-checks
r2-check-%: r3-sources
	$(call r2_make,$*)

# -----------------------------------------------------------------------------
# Pictures and tables
# -----------------------------------------------------------------------------

# The spare tile and the top with their spares in red
.PHONY: r2-pictures r2-integration-tables
r2-pictures: $(R2_TILE)/final.def $(R2_TOP)/final.def $(R2_VIEWS)/attn_tile.lef
	$(GDS_PYTHON) scripts/layout_picture.py $(R2_TILE)/final.def doc/images/attn_tile_r2_spares.png \
	  --width 500 --mark '^spare_'
	$(GDS_PYTHON) scripts/layout_picture.py $(R2_TOP)/final.def doc/images/mushroom_attn_r2_spares.png \
	  --lef $(R2_VIEWS)/attn_tile.lef --width 800 --mark '^spare_' --cells-only

# Spare map of the integration notes, and the cell lists beside it
r2-integration-tables: $(R2_TILE)/final.def $(R2_TOP)/final.def
	python3 scripts/spare_map.py --tile $(R2_TILE)/final.def --top $(R2_TOP)/final.def \
	  --csv doc/spares --update doc/integration.rst

# The probes alone, on the top
.PHONY: r2-probes
r2-probes:
	$(call r2_make,probes)
