# -----------------------------------------------------------------------------
# grades.mk : the 950 MHz speed grade g950
# -----------------------------------------------------------------------------

# Included by the Makefile after flow/guard/guard.mk. The grade implements
# register map revision 1 with core_clk at 1050 ps, in the released
# outlines: its tile takes revision 1's sources (build/eco), and its top
# revision 1 with the cfg pin guard (build/rev1g). Its levels are
# built by the Makefile's own rules, called with the grade's folders, design
# lists and constraints, and they read the released tile view and top layout
# for their outlines.

G950          ?= build/g950
G950_TILE     ?= build/attn_tile_g950
G950_TOP      ?= build/mushroom_attn_g950
G950_PERIOD   := 1050
G950_PERIOD_NS := 1.05
G950_CHECKS   ?= build/checks_g950
G950_HANDOFF  ?= build/handoff_g950

G950_TILE_SIGNOFF := $(SIGNOFF_OUT)/attn_tile-g950
G950_TOP_SIGNOFF  := $(SIGNOFF_OUT)/mushroom_attn-g950

# The top's layout and sign-off read the tile through views written on the
# tile's sign-off parasitics, one corner a session.
G950_VIEWS ?= $(G950_TILE)/signoff_views

# Released views that the grade's floorplans read, taken as they stand once
# built: the tile's view for the tile, the top's layout for the top
G950_RELEASED_TILE := $(TILE)/views/attn_tile.lef
G950_RELEASED_TOP  := $(TOP)/final.def

# $(call g950_make,TARGETS): the Makefile's rules on the grade's folders
g950_make = RELEASED_TILE_VIEW=$(TILE)/views/attn_tile.lef \
  $(MAKE) --no-print-directory GRADE=g950 GRADE_PERIOD=$(G950_PERIOD) \
  TILE=$(G950_TILE) TOP=$(G950_TOP) TILE_DESIGN=$(G950)/attn_tile.json TOP_DESIGN=$(G950)/design.json \
  TILE_SIGNOFF=$(G950_TILE_SIGNOFF) CHECK_TOP_SIGNOFF=$(G950_TOP_SIGNOFF) TOP_TILE_VIEWS=$(G950_VIEWS) \
  CHECKS=$(G950_CHECKS) HANDOFF=$(G950_HANDOFF) CHECK_TB=$(REV1G_SRC)/tb/mushroom_attn_tb.sv \
  CHECK_CASES='+cases=$(REV1G_SRC)/tests/cases/ +period_ns=$(G950_PERIOD_NS)' \
  PROBE_ADDER_NET=$(G950_ADDER_NET) $(1)

# The carry net of an adder cell on the grade tile's worst setup path at
# sign-off (FAx1 _26544_, its CON), for the path comparison's probe
G950_ADDER_NET := _07444_

# -----------------------------------------------------------------------------
# Design lists
# -----------------------------------------------------------------------------

# The tile's list takes the patched copies for its bench, which is the top's;
# both lists take the grade's period, and every bench run +period_ns.
grade_words = --clock core_clk=$(G950_PERIOD_NS) --plusarg +period_ns=$(G950_PERIOD_NS)

$(G950)/attn_tile.json: designs/attn_tile.json scripts/eco_design.py scripts/grade_design.py \
    $(ECO_SRC)/rtl/PATCHED $(ECO_SRC)/tb/PATCHED $(ECO_SRC)/tests/cases/GENERATED
	mkdir -p $(G950)
	python3 scripts/eco_design.py designs/attn_tile.json $(ECO_SRC) --output $(G950)/attn_tile_revision1.json
	python3 scripts/grade_design.py $(G950)/attn_tile_revision1.json $(grade_words) \
	  --sdc constraints/attn_tile_g950.func.sdc --output $@

$(G950)/design.json: $(REV1G_DESIGN) scripts/grade_design.py
	mkdir -p $(G950)
	python3 scripts/grade_design.py $(REV1G_DESIGN) $(grade_words) \
	  --sdc constraints/mushroom_attn_g950.func.sdc --output $@

.PHONY: g950-sources
g950-sources: $(G950)/attn_tile.json $(G950)/design.json

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------

.PHONY: g950-tile g950-tile-place g950-tile-views g950-top g950-top-place g950-top-synth
g950-tile: g950-sources $(call built_once,$(G950_RELEASED_TILE))
	$(call g950_make,tile)

g950-tile-place: g950-sources $(call built_once,$(G950_RELEASED_TILE))
	$(call g950_make,$(G950_TILE)/place.odb $(G950_TILE)/place.def)

# Views of the routed tile on its sign-off parasitics, for the top
$(G950_VIEWS).inputs: $(G950_TILE)/final.odb $(foreach corner,$(TILE_CORNERS),$(G950_TILE_SIGNOFF)/parasitics/$(corner).spef) \
    $(FLOW_HOOK_FILES) $(TIMER_HOOK_FILES) flow/tile/handoff_views.tcl flow/tile/settings.tcl flow/grades/g950.tcl \
    flow/common/libraries.tcl constraints/attn_tile.sdc constraints/attn_tile_g950.func.sdc FORCE
	$(stamp)
$(G950_VIEWS)/attn_tile.lef: $(G950_VIEWS).inputs
	rm -rf $(G950_VIEWS)
	$(foreach corner,$(TILE_CORNERS),\
	  GRADE=g950 CORNER=$(corner) OUT=$(G950_VIEWS) BUILD_DIR=$(G950_TILE) \
	  SPEF=$(G950_TILE_SIGNOFF)/parasitics/$(corner).spef \
	  $(call layout,$(G950_TILE)/signoff_views_$(corner).log,flow/tile/handoff_views.tcl);)

g950-tile-views: $(G950_VIEWS)/attn_tile.lef

g950-top-synth: g950-sources $(call built_once,$(G950_RELEASED_TILE))
	$(call g950_make,$(G950_TOP)/synth.v)

g950-top-place: g950-sources pin-plan $(call built_once,$(G950_RELEASED_TILE) $(G950_RELEASED_TOP)) $(G950_VIEWS)/attn_tile.lef
	$(call g950_make,$(G950_TOP)/place.odb)

g950-top: g950-sources pin-plan $(call built_once,$(G950_RELEASED_TILE) $(G950_RELEASED_TOP)) $(G950_VIEWS)/attn_tile.lef
	$(call g950_make,top-gds)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The hand-off, read-back, flat timing, path comparison, own checks and
# probes of the Makefile on the grade's levels, with the grade's bench, test
# cases and period, then the drop-in comparison, the proofs, the transfer
# sweeps and the power-up cases on the grade's synthesized netlists
.PHONY: g950-checks
g950-checks: g950-sources
	status=0; \
	$(call g950_make,level-checks) || status=1; \
	$(MAKE) --no-print-directory g950-dropin || status=1; \
	$(MAKE) --no-print-directory g950-equiv || status=1; \
	$(MAKE) --no-print-directory g950-transfer || status=1; \
	$(MAKE) --no-print-directory powerup-netlists-g950 || status=1; \
	exit $$status

# Register transfers caught by a reset at the grade's clock ratio and at the
# product's, with the testbench's probe
.PHONY: g950-transfer
g950-transfer:
	status=0; \
	for period in $(G950_PERIOD) 1176; do \
	  $(MAKE) --no-print-directory reset-transfer TRANSFER_PERIOD=$$period || status=1; \
	done; \
	$(MAKE) --no-print-directory reset-transfer-probe || status=1; \
	exit $$status

# The placed netlists of the grade against the RTL, as for the product; the
# top's [[retimed]] divider registers rest on this proof.
.PHONY: g950-equiv
g950-equiv: g950-sources
	$(call g950_make,equiv-tile equiv-top)

# The grade's routed tile and top against the released ones: die, macro
# places, pins and power grid must be the same. A copy of the grade's top
# with one SRAM moved by 1 um, and one with a pin moved by 0.096 um, must fail.
G950_DROPIN := $(G950_CHECKS)/dropin
g950-dropin: PROBES = $(G950_DROPIN)/probes
dropin_top = python3 scripts/dropin_compare.py $(TOP)/final.def $(1) --macros 'attn_tile|fakeram.*' --report $(2)

.PHONY: g950-dropin
g950-dropin:
	rm -rf $(G950_DROPIN)
	mkdir -p $(PROBES)
	status=0; \
	python3 scripts/dropin_compare.py $(TILE)/final.def $(G950_TILE)/final.def \
	  --report $(G950_DROPIN)/tile.rpt > /dev/null || status=1; \
	$(call dropin_top,$(G950_TOP)/final.def,$(G950_DROPIN)/top.rpt) > /dev/null || status=1; \
	perl -pe 'if (!$$done && s/(fakeram7_256x32 \+ FIXED \( )(\d+)/$$1.($$2 + 1000)/e) { $$done = 1 }' \
	  $(G950_TOP)/final.def > $(PROBES)/moved_macro.def || status=1; \
	perl -pe '$$pins = 1 if /^PINS /; if ($$pins && !$$done && s/(\+ PLACED \( )(\d+)/$$1.($$2 + 96)/e) { $$done = 1 }' \
	  $(G950_TOP)/final.def > $(PROBES)/moved_pin.def || status=1; \
	{ \
	$(call probe,dropin_moved_macro,$(call dropin_top,$(PROBES)/moved_macro.def,$(PROBES)/moved_macro.rpt)); \
	$(call probe,dropin_moved_pin,$(call dropin_top,$(PROBES)/moved_pin.def,$(PROBES)/moved_pin.rpt)); \
	} > $(G950_DROPIN)/probes.rpt; \
	for report in tile top probes; do \
	  echo "-- $$report"; \
	  if [ -s $(G950_DROPIN)/$$report.rpt ]; then cat $(G950_DROPIN)/$$report.rpt; \
	  else echo "FAIL no report, see $(G950_DROPIN)"; status=1; fi; \
	done > $(G950_DROPIN)/dropin.summary; \
	$(call verdict,drop-in,$(G950_DROPIN)/dropin.summary)

# Congestion at the port mouths on the grade top's global route, read before
# its detailed route (flow/eco/congestion.tcl, as for the ECO). Rules of the
# grade's own call, which builds the top.
ifneq ($(GRADE),)
$(TOP)/congestion.rpt: $(TOP)/grt.odb flow/eco/congestion.tcl flow/eco/mouths.tcl flow/eco/settings.tcl
	DB=$(TOP)/grt.odb REPORT=$@ $(call layout,$(TOP)/congestion.log,flow/eco/congestion.tcl)
$(TOP)/route.inputs: $(TOP)/congestion.rpt
endif

# Flat timing of the released layouts of release 1.1 at the grade's period,
# with failing endpoints by path class and the round trip's stages. It ends
# with the flat timing's FAIL, since those layouts miss 1.050 ns.
.PHONY: g950-shortfall
g950-shortfall:
	$(MAKE) --no-print-directory flat-timing $(CHECK_ECO) FLAT_RUNS=SS_func \
	  TOP_FUNC_SDC=constraints/mushroom_attn_g950.func.sdc CHECKS=$(G950_CHECKS)/shortfall

# Layout pictures of the grade's routed tile and top
.PHONY: g950-pictures
g950-pictures: $(G950_TOP)/final.def $(G950_TILE)/final.def $(G950_VIEWS)/attn_tile.lef
	$(GDS_PYTHON) scripts/layout_picture.py $(G950_TOP)/final.def doc/images/mushroom_attn_g950_final.png \
	  --lef $(G950_VIEWS)/attn_tile.lef --width 800
	$(GDS_PYTHON) scripts/layout_picture.py $(G950_TILE)/final.def doc/images/attn_tile_g950_final.png --width 500

# Tables of the grade's section of the integration notes, from its hand-off
# views as they stand
.PHONY: g950-integration-tables
g950-integration-tables:
	python3 scripts/liberty_summary.py $(G950_HANDOFF)/mushroom_attn_SS.lib $(G950_HANDOFF)/mushroom_attn_FF.lib \
	  --grade g950 --update doc/integration.rst
