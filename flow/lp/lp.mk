# -----------------------------------------------------------------------------
# lp.mk : the low-power base of the 850 MHz product
# -----------------------------------------------------------------------------

# Included by the Makefile after flow/rev2/rev2.mk. The low-power base is a
# new implementation of revision 2 (its patched sources in build/r2) at the
# product's period, in the released outlines, pins, macro places and grid.
# Its levels are built by the Makefile's own rules, called with the base's
# folders and settings (flow/grades/lp.tcl), and spare islands go into each
# routed level as in revision 2.

LP_TILE      ?= build/attn_tile_lp
LP_TOP       ?= build/mushroom_attn_lp
LP_TILE_BASE ?= build/attn_tile_lp_base
LP_TOP_BASE  ?= build/mushroom_attn_lp_base
LP_CHECKS    ?= build/checks_lp
LP_HANDOFF   ?= build/handoff_lp

LP_TILE_SIGNOFF := $(SIGNOFF_OUT)/attn_tile-lp
LP_TOP_SIGNOFF  := $(SIGNOFF_OUT)/mushroom_attn-lp

# The top's layout and sign-off read the tile base through views written on
# its sign-off parasitics, one corner a session.
LP_VIEWS ?= $(LP_TILE_BASE)/signoff_views

# The carry net of an adder cell on the low-power tile's worst setup path at
# sign-off (FAx1 _34504_, its CON), for the path comparison's probe
LP_ADDER_NET ?= _16706_

# $(call lp_make,TARGETS): the Makefile's rules on the base's folders
lp_make = RELEASED_TILE_VIEW=$(TILE)/views/attn_tile.lef \
  $(MAKE) --no-print-directory GRADE=lp GRADE_SDC= GRADE_PERIOD=1176 \
  TILE=$(LP_TILE) TOP=$(LP_TOP) TILE_DESIGN=designs/attn_tile.json TOP_DESIGN=$(R2_DESIGN) \
  TILE_SIGNOFF=$(LP_TILE_SIGNOFF) CHECK_TOP_SIGNOFF=$(LP_TOP_SIGNOFF) TOP_TILE_VIEWS=$(LP_VIEWS) \
  TILE_ROUTED=$(LP_TILE_BASE) CHECK_TOP=$(LP_TOP_BASE) CHECK_TOP_SYNTH=$(LP_TOP)/synth.v \
  CHECK_TOP_CHAINS=$(LP_TOP)/gplace.log \
  CHECK_TOP_RTL='$$(R2_RTL)' CHECK_TB=$(R2_SRC)/tb/mushroom_attn_tb.sv \
  CHECK_CASES=+cases=$(R2_SRC)/tests/cases/ CHECKS=$(LP_CHECKS) HANDOFF=$(LP_HANDOFF) \
  SPARE_PROBES=1 PROBE_ADDER_NET=$(LP_ADDER_NET) $(1)

# Released views that the floorplans read, taken as they stand once built
LP_RELEASED := $(TILE)/views/attn_tile.lef $(TOP)/final.def

# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------

.PHONY: lp-tile-flow lp-tile lp-tile-views
lp-tile-flow: $(call built_once,$(LP_RELEASED))
	$(call lp_make,$(LP_TILE)/final.def $(LP_TILE)/views/attn_tile.lef)

# Spare islands in the routed tile, as in revision 2
$(eval $(call spare_base,tile,$(LP_TILE_BASE),$(LP_TILE)/final.odb,$(LP_TILE)/final.odb))

$(LP_TILE_BASE)/gds.inputs: $(LP_TILE_BASE)/final.def flow/common/gds.py FORCE
	$(stamp)
$(LP_TILE_BASE)/final.gds: $(LP_TILE_BASE)/gds.inputs
	$(GDS_PYTHON) flow/common/gds.py $(LP_TILE_BASE)/final.def $@ > $(LP_TILE_BASE)/gds.log 2>&1

lp-tile: lp-tile-flow
	$(MAKE) --no-print-directory $(LP_TILE_BASE)/final.gds

# Views of the tile base on its sign-off parasitics, for the top
$(LP_VIEWS).inputs: $(LP_TILE_BASE)/final.odb $(foreach corner,$(TILE_CORNERS),$(LP_TILE_SIGNOFF)/parasitics/$(corner).spef) \
    $(FLOW_HOOK_FILES) $(TIMER_HOOK_FILES) flow/tile/handoff_views.tcl flow/tile/settings.tcl \
    $(LIBRARIES) $(TILE_SDC) FORCE
	$(stamp)
$(LP_VIEWS)/attn_tile.lef: $(LP_VIEWS).inputs
	rm -rf $(LP_VIEWS)
	$(foreach corner,$(TILE_CORNERS),\
	  CORNER=$(corner) OUT=$(LP_VIEWS) BUILD_DIR=$(LP_TILE_BASE) SPEF=$(LP_TILE_SIGNOFF)/parasitics/$(corner).spef \
	  $(call layout,$(LP_TILE_BASE)/signoff_views_$(corner).log,flow/tile/handoff_views.tcl);)

lp-tile-views: $(LP_VIEWS)/attn_tile.lef

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

.PHONY: lp-top-synth lp-top-place lp-top-flow lp-top
lp-top-synth: r2-sources $(call built_once,$(LP_RELEASED))
	$(call lp_make,$(LP_TOP)/synth.v)

lp-top-place: r2-sources pin-plan $(call built_once,$(LP_RELEASED)) $(LP_VIEWS)/attn_tile.lef
	$(call lp_make,$(LP_TOP)/place.odb)

lp-top-flow: r2-sources pin-plan $(call built_once,$(LP_RELEASED)) $(LP_VIEWS)/attn_tile.lef
	$(call lp_make,$(LP_TOP)/final.odb)

# Spare islands in the routed top, whose stages read the tile base's views
$(LP_TOP_BASE)/%: export TILE_VIEWS = $(LP_VIEWS)
$(eval $(call spare_base,top,$(LP_TOP_BASE),$(LP_TOP)/final.odb,$(LP_TOP)/final.odb))
$(LP_TOP_BASE)/spares.inputs $(LP_TOP_BASE)/held_route.inputs $(LP_TOP_BASE)/final.inputs: $(LP_VIEWS)/attn_tile.lef

$(LP_TOP_BASE)/gds.inputs: $(LP_TOP_BASE)/final.def $(LP_TILE_BASE)/final.gds $(LP_VIEWS)/attn_tile.lef \
    flow/top/gds.py FORCE
	$(stamp)
$(LP_TOP_BASE)/final.gds: $(LP_TOP_BASE)/gds.inputs
	$(GDS_PYTHON) flow/top/gds.py $(LP_TOP_BASE)/final.def $(LP_TILE_BASE)/final.gds $@ > $(LP_TOP_BASE)/gds.log 2>&1

lp-top: lp-top-flow
	$(MAKE) --no-print-directory $(LP_TOP_BASE)/final.gds

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The hand-off, read-back, flat timing, path comparison, own checks and
# probes on the base's levels with revision 2's bench and test cases, then
# the drop-in comparison with revision 2 and the equivalence of both
# netlists with the RTL
.PHONY: lp-checks lp-equiv lp-dropin
lp-checks: r2-sources
	status=0; \
	$(call lp_make,level-checks) || status=1; \
	$(MAKE) --no-print-directory lp-dropin || status=1; \
	$(MAKE) --no-print-directory lp-equiv || status=1; \
	exit $$status

lp-equiv: r2-sources
	$(call lp_make,equiv-tile equiv-top)

# Any one check of the Makefile on the base's folders, such as
# make lp-check-own-checks
lp-check-%: r2-sources
	$(call lp_make,$*)

# The base's routed tile and top against revision 2's: die, macro places,
# pins and power grid must be the same.
LP_DROPIN := $(LP_CHECKS)/dropin
lp-dropin:
	rm -rf $(LP_DROPIN)
	mkdir -p $(LP_DROPIN)
	status=0; \
	python3 scripts/dropin_compare.py $(R2_TILE)/final.def $(LP_TILE_BASE)/final.def \
	  --report $(LP_DROPIN)/tile.rpt > /dev/null || status=1; \
	python3 scripts/dropin_compare.py $(R2_TOP)/final.def $(LP_TOP_BASE)/final.def --macros 'attn_tile|fakeram.*' \
	  --report $(LP_DROPIN)/top.rpt > /dev/null || status=1; \
	for report in tile top; do \
	  echo "-- $$report"; \
	  if [ -s $(LP_DROPIN)/$$report.rpt ]; then cat $(LP_DROPIN)/$$report.rpt; \
	  else echo "FAIL no report, see $(LP_DROPIN)"; status=1; fi; \
	done > $(LP_DROPIN)/dropin.summary; \
	$(call verdict,drop-in,$(LP_DROPIN)/dropin.summary)

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

.PHONY: lp-pictures
lp-pictures: $(LP_TILE_BASE)/final.def $(LP_TOP_BASE)/final.def $(LP_VIEWS)/attn_tile.lef
	$(GDS_PYTHON) scripts/layout_picture.py $(LP_TILE_BASE)/final.def doc/images/attn_tile_lp_spares.png \
	  --width 500 --mark '^spare_'
	$(GDS_PYTHON) scripts/layout_picture.py $(LP_TOP_BASE)/final.def doc/images/mushroom_attn_lp_spares.png \
	  --lef $(LP_VIEWS)/attn_tile.lef --width 800 --mark '^spare_' --cells-only

# -----------------------------------------------------------------------------
# Spare reach
# -----------------------------------------------------------------------------

# Every spare pin of both bases routed with every other wire held, and the
# probe with one island of the tile base moved under M2 signal wires
lp_reach = $(MAKE) --no-print-directory REACH_LEVEL=$(1) REACH_DEF=$(2)/final.def REACH_SPARES=$(2)/spares.txt \
  REACH_TILE_VIEWS=$(LP_VIEWS) REACH_OUT=$(LP_CHECKS)/spare_reach_$(1) $(3)

.PHONY: lp-reach
lp-reach:
	status=0; \
	$(call lp_reach,tile,$(LP_TILE_BASE),spare-reach spare-reach-probe) || status=1; \
	$(call lp_reach,top,$(LP_TOP_BASE),spare-reach) || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Tile boundary and power
# -----------------------------------------------------------------------------

# The low-power tile's FF view against revision 2's, arc by arc. An arc
# worse for the top's hold is kept only with the top meeting hold in both
# modes at sign-off, on these views (design review P5).
LP_ARCS := $(LP_CHECKS)/arcs

.PHONY: lp-arcs lp-power lp-release-checks
lp-arcs:
	mkdir -p $(LP_ARCS)
	status=0; code=0; \
	python3 scripts/arc_compare.py $(R2_VIEWS)/attn_tile_FF.lib $(LP_VIEWS)/attn_tile_FF.lib --tolerance 0.5 \
	  --report $(LP_ARCS)/arcs.rpt --table $(LP_ARCS)/arcs.tsv > $(LP_ARCS)/arcs.log 2>&1 || code=$$?; \
	{ grep -h '^arcs: ' $(LP_ARCS)/arcs.rpt || echo "FAIL no comparison, see $(LP_ARCS)/arcs.log"; \
	  if [ $$code -eq 1 ]; then \
	    python3 scripts/hold_verdict.py $(LP_TOP_SIGNOFF)/report.json || status=1; \
	  elif [ $$code -ne 0 ]; then echo "FAIL the comparison ended with exit $$code"; status=1; fi; \
	} > $(LP_ARCS)/arcs.summary; \
	$(call verdict,tile arcs,$(LP_ARCS)/arcs.summary)

# The breakdown of both bases by class, unit and Vt, side by side
lp-power:
	$(MAKE) --no-print-directory power-breakdown POWER_OUT=$(LP_CHECKS)/power \
	  POWER_RUNS="$(R2_TILE_SIGNOFF) $(SIGNOFF_OUT)/mushroom_attn-r2 $(LP_TILE_SIGNOFF) $(LP_TOP_SIGNOFF)" \
	  POWER_COMPARE="$(R2_TILE_SIGNOFF):$(LP_TILE_SIGNOFF) $(SIGNOFF_OUT)/mushroom_attn-r2:$(LP_TOP_SIGNOFF)"

# Every check of the base after its sign-off, with the probes of the new
# checks
lp-release-checks:
	status=0; \
	for target in lp-checks lp-reach lp-arcs arc-compare-probe lp-power power-breakdown-probe; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# Spare map of the base in the integration notes with its cell lists, and
# the tables of its hand-off views as they stand
.PHONY: lp-integration-tables
lp-integration-tables: $(LP_TILE_BASE)/final.def $(LP_TOP_BASE)/final.def
	python3 scripts/spare_map.py --tile $(LP_TILE_BASE)/final.def --top $(LP_TOP_BASE)/final.def \
	  --csv doc/spares --tile-csv attn_tile_lp.csv --top-csv mushroom_attn_lp.csv --label 'low-power base' \
	  --update doc/integration.rst
	python3 scripts/liberty_summary.py $(LP_HANDOFF)/mushroom_attn_SS.lib $(LP_HANDOFF)/mushroom_attn_FF.lib \
	  --grade lp --update doc/integration.rst
