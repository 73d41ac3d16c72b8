# -----------------------------------------------------------------------------
# Makefile : synthesis, floorplan, placement and views of both levels
# -----------------------------------------------------------------------------

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TILE ?= build/attn_tile
TOP  ?= build/mushroom_attn

# Module names of the two hardened levels; the six-row derivative has its own
TILE_MODULE ?= attn_tile
TOP_MODULE  ?= mushroom_attn
export TILE_MODULE TOP_MODULE

# Reports of the sign-off command, one folder per level
SIGNOFF_OUT ?= build/signoff
TILE_SIGNOFF ?= $(SIGNOFF_OUT)/attn_tile
# The routed tile that the checks read: the flow's own, or a base built
# on it with spares, which has no placed stage of its own
TILE_ROUTED ?= $(TILE)

# A speed grade (GRADE=g950) builds both levels with its own mode files of
# the constraints and its settings in flow/grades; flow/grades/grades.mk
# calls this file with the grade's folders. Empty for the 850 MHz product.
GRADE ?=
GRADE_FILES := $(if $(GRADE),flow/grades/$(GRADE).tcl)
export GRADE

# Words of the grade's synthesis of each level (flow/grades/GRADE.LEVEL.synth),
# if it has any
TILE_SYNTH_WORDS := $(wildcard $(if $(GRADE),flow/grades/$(GRADE).tile.synth))
TOP_SYNTH_WORDS  := $(wildcard $(if $(GRADE),flow/grades/$(GRADE).top.synth))
synth_words = $(if $(1),$(shell grep -v '^\#' $(1)))

# Mode files of the grade; the low-power base reads the product's.
GRADE_SDC ?= $(GRADE)
grade_suffix = $(if $(GRADE_SDC),_$(GRADE_SDC))

# Functional constraints of each level in the grade, and the period of
# core_clk that they set, in ps
TILE_FUNC_SDC := constraints/attn_tile$(grade_suffix).func.sdc
TOP_FUNC_SDC  := constraints/mushroom_attn$(grade_suffix).func.sdc
TOP_SHIFT_SDC := constraints/mushroom_attn$(grade_suffix).shift.sdc
CORE_PERIOD   := $(if $(GRADE),$(GRADE_PERIOD),1176)
export TILE_FUNC_SDC TOP_FUNC_SDC TOP_SHIFT_SDC CORE_PERIOD

# The top that the hand-off and the checks after sign-off read: its build
# folder, synthesized netlist, sign-off folder, scan chain log, RTL,
# testbench and test cases. By default mushroom_attn; make signoff passes
# mushroom_attn-eco (flow/eco/eco.mk).
CHECK_TOP         ?= $(TOP)
CHECK_TOP_SYNTH   ?= $(CHECK_TOP)/synth.v
CHECK_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/mushroom_attn
CHECK_TOP_CHAINS  ?= $(TOP)/gplace.log
# The stitching log of a metal-only change whose chains it lengthened, which
# the floorplan check then reads for the top's chain lengths
CHECK_CHAIN_LOG   ?=
CHECK_TOP_RTL     ?= $(TOP_RTL)
CHECK_TB          ?= tb/mushroom_attn_tb.sv
CHECK_CASES       ?=

# The top's default design is register map revision 0 with the cfg pin
# guard (flow/guard/guard.mk), whose design list make guard-sources writes.
TILE_DESIGN ?= designs/attn_tile.json
TOP_DESIGN  ?= build/rev0g/design.json

# The stage scripts take their build folder from the environment.
$(TILE)/% check-tile: export BUILD_DIR = $(TILE)
$(TOP)/% check-top:   export BUILD_DIR = $(TOP)
$(TOP)/% check-top:   export TILE_VIEWS = $(TOP_TILE_VIEWS)

# RTL files named by each level's design list
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

TILE_RTL := $(call design_files,$(TILE_DESIGN))
TOP_RTL  := $(call design_files,$(TOP_DESIGN))

LIBRARIES := flow/common/libraries.tcl $(GRADE_FILES)

# flow/grades/waits.tcl holds settings of the top alone, so the tile's
# stages do not list it and a top laid out with it takes the tile as built.
TILE_GRADE_FILES := $(filter-out flow/grades/waits.tcl,$(GRADE_FILES))
TILE_LIBRARIES   := flow/common/libraries.tcl $(TILE_GRADE_FILES)

# Python with the KLayout module, for the GDS merge
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp holds the hashes of a step's inputs and is rewritten only when one
# of them changes, so a step reruns on new content and not on a new date.
# Sign-off chains run side by side and stamp shared sources at the same
# time, so each writes a file of its own first.
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new.$$$$; \
  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------

# Synthesis reads the functional constraints unless the grade names others
TILE_SYNTH_SDC ?= $(TILE_FUNC_SDC)
TOP_SYNTH_SDC  ?= $(TOP_FUNC_SDC)

TILE_SDC := constraints/attn_tile.sdc $(foreach mode,func shift,constraints/attn_tile$(grade_suffix).$(mode).sdc) \
  $(TILE_GRADE_FILES)

$(TILE)/synth.inputs: $(TILE_DESIGN) $(TILE_RTL) $(TILE_SDC) $(TILE_SYNTH_SDC) $(TILE_SYNTH_WORDS) tools/synth.tcl FORCE
	$(stamp)
$(TILE)/synth.v: $(TILE)/synth.inputs
	$(call synthesize,$(TILE)/synth.log,design=$(TILE_DESIGN) sdc=$(TILE_SYNTH_SDC) out=$(TILE) $(call synth_words,$(TILE_SYNTH_WORDS)))

$(TILE)/floorplan.inputs: $(TILE)/synth.v flow/tile/floorplan.tcl flow/tile/settings.tcl \
    flow/common/pins.tcl flow/common/scan_swap.tcl $(TILE_LIBRARIES) $(TILE_SDC) FORCE
	$(stamp)
$(TILE)/floorplan.odb: $(TILE)/floorplan.inputs
	$(call layout,$(TILE)/floorplan.log,flow/tile/floorplan.tcl)

SPARE_RESERVE := flow/spares/reserve.tcl flow/spares/centers.tcl flow/spares/settings.tcl

$(TILE)/pdn.inputs: $(TILE)/floorplan.odb flow/tile/pdn.tcl flow/tile/settings.tcl $(SPARE_RESERVE) $(TILE_LIBRARIES) FORCE
	$(stamp)
$(TILE)/pdn.odb: $(TILE)/pdn.inputs
	$(call layout,$(TILE)/pdn.log,flow/tile/pdn.tcl)

$(TILE)/gplace.inputs: $(TILE)/pdn.odb flow/common/gplace.tcl flow/tile/settings.tcl \
    flow/common/scan_stitch.tcl $(TILE_LIBRARIES) $(TILE_SDC) FORCE
	$(stamp)
$(TILE)/gplace.odb: $(TILE)/gplace.inputs
	LEVEL=tile $(call layout,$(TILE)/gplace.log,flow/common/gplace.tcl)

$(TILE)/place.inputs: $(TILE)/gplace.odb $(FLOW_HOOK_FILES) flow/common/place.tcl flow/tile/settings.tcl \
    flow/common/placed_report.tcl $(TILE_LIBRARIES) $(TILE_SDC) FORCE
	$(stamp)
$(TILE)/place.odb: $(TILE)/place.inputs
	LEVEL=tile $(call layout,$(TILE)/place.log,flow/common/place.tcl)

$(TILE)/netlist.inputs: $(TILE)/place.odb flow/common/write_netlist.tcl flow/tile/settings.tcl \
    $(TILE_LIBRARIES) FORCE
	$(stamp)
$(TILE)/place.v $(TILE)/place_noscan.v $(TILE)/place_noscan.ports &: $(TILE)/netlist.inputs
	LEVEL=tile $(call layout,$(TILE)/netlist.log,flow/common/write_netlist.tcl)

CORNERS := flow/common/corners.tcl

$(TILE)/cts.inputs: $(TILE)/place.odb $(FLOW_HOOK_FILES) flow/tile/cts.tcl flow/tile/settings.tcl $(CORNERS) \
    flow/common/scan_reorder.tcl flow/common/placed_report.tcl flow/common/clock_report.tcl $(TILE_SDC) FORCE
	$(stamp)
$(TILE)/cts.odb: $(TILE)/cts.inputs
	$(call layout,$(TILE)/cts.log,flow/tile/cts.tcl)

$(TILE)/grt.inputs: $(TILE)/cts.odb $(FLOW_HOOK_FILES) flow/common/grt.tcl flow/tile/settings.tcl $(CORNERS) \
    flow/common/clock_report.tcl $(TILE_SDC) FORCE
	$(stamp)
$(TILE)/grt.odb: $(TILE)/grt.inputs
	LEVEL=tile $(call layout,$(TILE)/grt.log,flow/common/grt.tcl)

$(TILE)/route.inputs: $(TILE)/grt.odb $(FLOW_HOOK_FILES) flow/common/route.tcl flow/tile/settings.tcl $(CORNERS) \
    flow/common/clock_report.tcl $(TILE_SDC) FORCE
	$(stamp)
$(TILE)/final.odb $(TILE)/final.def $(TILE)/final.v &: $(TILE)/route.inputs
	LEVEL=tile $(call layout,$(TILE)/route.log,flow/common/route.tcl)

$(TILE)/gds.inputs: $(TILE)/final.def flow/common/gds.py FORCE
	$(stamp)
$(TILE)/final.gds: $(TILE)/gds.inputs
	$(GDS_PYTHON) flow/common/gds.py $(TILE)/final.def $@ > $(TILE)/gds.log 2>&1

# Views for the top, from the latest tile database
TILE_VIEW_STAGE ?= final
TILE_CORNERS    := SS TT FF

$(TILE)/views.inputs: $(TILE)/$(TILE_VIEW_STAGE).odb $(FLOW_HOOK_FILES) flow/tile/views.tcl flow/tile/settings.tcl \
    $(TILE_LIBRARIES) $(TILE_SDC) FORCE
	$(stamp)
$(TILE)/views/$(TILE_MODULE).lef: $(TILE)/views.inputs
	rm -rf $(TILE)/views
	$(foreach corner,$(TILE_CORNERS),\
	  CORNER=$(corner) VIEW_STAGE=$(TILE_VIEW_STAGE) $(call layout,$(TILE)/views_$(corner).log,flow/tile/views.tcl);)
$(foreach corner,$(TILE_CORNERS),$(TILE)/views/$(TILE_MODULE)_$(corner).lib): $(TILE)/views/$(TILE_MODULE).lef

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

TOP_SDC   := constraints/mushroom_attn.sdc $(foreach mode,func shift,constraints/mushroom_attn$(grade_suffix).$(mode).sdc) \
  $(GRADE_FILES)
FLOW_TILE_VIEWS := $(TILE)/views/$(TILE_MODULE).lef $(foreach corner,$(TILE_CORNERS),$(TILE)/views/$(TILE_MODULE)_$(corner).lib)

# The tile views that the top's layout reads: the flow's own, unless a grade
# names the views on the tile's sign-off parasitics
TOP_TILE_VIEWS ?= $(TILE)/views
TILE_VIEWS := $(TOP_TILE_VIEWS)/$(TILE_MODULE).lef $(foreach corner,$(TILE_CORNERS),$(TOP_TILE_VIEWS)/$(TILE_MODULE)_$(corner).lib)

$(TOP)/synth.inputs: $(TOP_DESIGN) $(TOP_RTL) $(TOP_SDC) $(TOP_SYNTH_SDC) $(TILE)/views/$(TILE_MODULE)_SS.lib \
    $(TOP_SYNTH_WORDS) tools/synth.tcl FORCE
	$(stamp)
$(TOP)/synth.v: $(TOP)/synth.inputs
	$(call synthesize,$(TOP)/synth.log,design=$(TOP_DESIGN) sdc=$(TOP_SYNTH_SDC) \
	  out=$(TOP) blackbox=$(TILE_MODULE) boxlib=$(TILE)/views/$(TILE_MODULE)_SS.lib $(call synth_words,$(TOP_SYNTH_WORDS)))

# The pins of the released block: the floorplan of register map revision 0
# without the guard, made again from its RTL (design.json) on the released
# tile. Every product top reads its die and signal pins (flow/top/settings.tcl),
# and takes the floorplan as it stands once built; make pin-plan, which the
# levels' targets call first, builds it again when its inputs change.
PIN_PLAN            ?= build/mushroom_attn_pins
RELEASED_TOP_LAYOUT ?= $(PIN_PLAN)/floorplan.def
export RELEASED_TOP_LAYOUT
released_pins = $(if $(and $(filter mushroom_attn,$(TOP_MODULE)),$(RELEASED_TOP_LAYOUT)),$(RELEASED_TOP_LAYOUT))
pin_plan_make = $(MAKE) --no-print-directory $(addprefix -o build/attn_tile/,final.odb final.def final.gds \
    views/attn_tile.lef views/attn_tile_SS.lib views/attn_tile_TT.lib views/attn_tile_FF.lib) \
  TILE=build/attn_tile TOP=$(PIN_PLAN) TILE_MODULE=attn_tile TOP_MODULE=mushroom_attn TOP_DESIGN=design.json \
  TOP_TILE_VIEWS=build/attn_tile/views GRADE= GRADE_SDC= RELEASED_TOP_LAYOUT= $(PIN_PLAN)/floorplan.odb

.PHONY: pin-plan
pin-plan:
	$(pin_plan_make)

$(PIN_PLAN)/floorplan.def:
	$(pin_plan_make)

$(TOP)/floorplan.inputs: $(TOP)/synth.v $(TILE_VIEWS) flow/top/floorplan.tcl flow/top/settings.tcl \
    flow/common/pins.tcl flow/common/scan_swap.tcl $(LIBRARIES) $(TOP_SDC) $(call built_once,$(released_pins)) FORCE
	$(call stamp_with,$(released_pins))
$(TOP)/floorplan.odb: $(TOP)/floorplan.inputs
	$(call layout,$(TOP)/floorplan.log,flow/top/floorplan.tcl)

$(TOP)/pdn.inputs: $(TOP)/floorplan.odb flow/top/pdn.tcl flow/top/settings.tcl $(SPARE_RESERVE) $(LIBRARIES) FORCE
	$(stamp)
$(TOP)/pdn.odb: $(TOP)/pdn.inputs
	$(call layout,$(TOP)/pdn.log,flow/top/pdn.tcl)

$(TOP)/gplace.inputs: $(TOP)/pdn.odb flow/common/gplace.tcl flow/top/settings.tcl \
    flow/common/scan_stitch.tcl $(LIBRARIES) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/gplace.odb: $(TOP)/gplace.inputs
	LEVEL=top $(call layout,$(TOP)/gplace.log,flow/common/gplace.tcl)

$(TOP)/place.inputs: $(TOP)/gplace.odb $(FLOW_HOOK_FILES) flow/common/place.tcl flow/top/settings.tcl \
    flow/common/placed_report.tcl $(LIBRARIES) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/place.odb: $(TOP)/place.inputs
	LEVEL=top $(call layout,$(TOP)/place.log,flow/common/place.tcl)

$(TOP)/netlist.inputs: $(TOP)/place.odb $(TILE_VIEWS) flow/common/write_netlist.tcl \
    flow/top/settings.tcl $(LIBRARIES) FORCE
	$(stamp)
$(TOP)/place.v $(TOP)/place_noscan.v $(TOP)/place_noscan.ports &: $(TOP)/netlist.inputs
	LEVEL=top $(call layout,$(TOP)/netlist.log,flow/common/write_netlist.tcl)

TOP_CORNERS := flow/top/corners.tcl flow/common/clock_report.tcl flow/top/clock_targets.tcl

$(TOP)/cts.inputs: $(TOP)/place.odb $(TILE_VIEWS) $(FLOW_HOOK_FILES) flow/top/cts.tcl flow/top/settings.tcl $(TOP_CORNERS) \
    flow/common/scan_reorder.tcl flow/common/placed_report.tcl $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/cts.odb: $(TOP)/cts.inputs
	$(call layout,$(TOP)/cts.log,flow/top/cts.tcl)

$(TOP)/grt.inputs: $(TOP)/cts.odb $(FLOW_HOOK_FILES) flow/top/grt.tcl flow/top/settings.tcl $(TOP_CORNERS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/grt.odb: $(TOP)/grt.inputs
	$(call layout,$(TOP)/grt.log,flow/top/grt.tcl)

$(TOP)/route.inputs: $(TOP)/grt.odb $(FLOW_HOOK_FILES) flow/top/route.tcl flow/top/settings.tcl $(TOP_CORNERS) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v &: $(TOP)/route.inputs
	$(call layout,$(TOP)/route.log,flow/top/route.tcl)

# The top's GDS holds the routed tile's own layout.
$(TOP)/gds.inputs: $(TOP)/final.def $(TILE)/final.gds $(TILE)/views/$(TILE_MODULE).lef flow/top/gds.py FORCE
	$(stamp)
$(TOP)/final.gds: $(TOP)/gds.inputs
	$(GDS_PYTHON) flow/top/gds.py $(TOP)/final.def $(TILE)/final.gds $@ > $(TOP)/gds.log 2>&1

# Hand-off views of the top: GDS, LEF, Liberty at each corner, netlist,
# parasitics and constraints by mode
HANDOFF         := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_LOGS    ?= $(CHECK_TOP)

# Every timing model of the hand-off is written on sign-off's parasitics of
# its corner, the tile's first, so that the top's model sees its scan chain
# ends through them. The flow's tile views stay as the top was built with.
$(HANDOFF).inputs: $(CHECK_TOP)/final.odb $(CHECK_TOP)/final.v $(CHECK_TOP)/final.gds $(TILE_ROUTED)/final.odb \
    $(FLOW_HOOK_FILES) $(TIMER_HOOK_FILES) $(foreach corner,$(HANDOFF_CORNERS),\
    $(TILE_SIGNOFF)/parasitics/$(corner).spef $(CHECK_TOP_SIGNOFF)/parasitics/$(corner).spef) \
    flow/tile/handoff_views.tcl flow/tile/settings.tcl flow/top/views.tcl flow/top/views_flat.tcl flow/top/settings.tcl \
    $(LIBRARIES) $(TILE_SDC) $(TOP_SDC) FORCE
	$(stamp)
$(HANDOFF)/$(TOP_MODULE).lef: $(HANDOFF).inputs
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/$(TILE_MODULE)
	$(foreach corner,$(HANDOFF_CORNERS),\
	  CORNER=$(corner) OUT=$(HANDOFF)/$(TILE_MODULE) BUILD_DIR=$(TILE_ROUTED) SPEF=$(TILE_SIGNOFF)/parasitics/$(corner).spef \
	  $(call layout,$(HANDOFF_LOGS)/handoff_tile_$(corner).log,flow/tile/handoff_views.tcl);)
	$(foreach corner,$(HANDOFF_CORNERS),\
	  CORNER=$(corner) HANDOFF=$(HANDOFF) TILE_VIEWS=$(HANDOFF)/$(TILE_MODULE) BUILD_DIR=$(CHECK_TOP) \
	  SPEF=$(CHECK_TOP_SIGNOFF)/parasitics/$(corner).spef \
	  $(call layout,$(HANDOFF_LOGS)/handoff_$(corner).log,flow/top/views.tcl);)
	$(if $(HANDOFF_FLAT_MODEL),$(foreach corner,$(HANDOFF_CORNERS),\
	  CORNER=$(corner) HANDOFF=$(HANDOFF) DESIGN=$(TOP_MODULE) TILE_DESIGN=$(TILE_MODULE) SDC=$(TOP_FUNC_SDC) \
	  TOP_NETLIST=$(CHECK_TOP_SIGNOFF)/layout/final.v TILE_NETLIST=$(TILE_SIGNOFF)/layout/final.v \
	  TOP_SPEF=$(CHECK_TOP_SIGNOFF)/parasitics/$(corner).spef TILE_SPEF=$(TILE_SIGNOFF)/parasitics/$(corner).spef \
	  $(call layout,$(HANDOFF_LOGS)/handoff_flat_$(corner).log,flow/top/views_flat.tcl);))
	cp $(CHECK_TOP)/final.gds $(HANDOFF)/$(TOP_MODULE).gds
	cp $(CHECK_TOP)/final.v $(HANDOFF)/$(TOP_MODULE).v
	cp $(CHECK_TOP_SIGNOFF)/parasitics/SS.spef $(HANDOFF)/$(TOP_MODULE).spef

# Size and SHA-256 of every view, and the commit they were built from. A
# tree with changes to tracked files is marked dirty.
$(HANDOFF)/MANIFEST: $(HANDOFF)/$(TOP_MODULE).lef
	commit=$$(git rev-parse HEAD); \
	[ -z "$$(git status --porcelain --untracked-files=no)" ] || commit=$$commit-dirty; \
	{ echo "commit $$commit"; \
	  cd $(HANDOFF) && for file in $$(find . -type f ! -name 'MANIFEST*' | sed 's|^\./||' | sort); do \
	    echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1)"; \
	  done; } > $@.new
	mv $@.new $@

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST

# Tables of the integration notes, from the hand-off views as they stand.
# The views are read only, so this never starts the handoff build.
.PHONY: integration-tables
integration-tables:
	python3 scripts/pin_table.py $(HANDOFF)/mushroom_attn.lef --output doc/pins.rst
	python3 scripts/liberty_summary.py $(HANDOFF)/mushroom_attn_SS.lib $(HANDOFF)/mushroom_attn_FF.lib \
	  --update doc/integration.rst

# Layout pictures of the routed levels for the documents
.PHONY: pictures
pictures: $(TOP)/final.def $(TILE)/final.def $(TILE)/views/attn_tile.lef
	$(GDS_PYTHON) scripts/layout_picture.py $(TOP)/final.def doc/images/mushroom_attn_final.png \
	  --lef $(TILE)/views/attn_tile.lef --width 800
	$(GDS_PYTHON) scripts/layout_picture.py $(TILE)/final.def doc/images/attn_tile_final.png --width 500
	$(GDS_PYTHON) scripts/layout_picture.py $(TILE)/final.def doc/images/attn_tile_pins.png \
	  --width 500 --window 11.9 -0.25 15.9 2.55

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# $(call check,LEVEL,DIR,STAGE): constraints in both modes, legality and
# supplies, then the floorplan and scan targets. A failure prints its list.
define check
$(foreach mode,func shift,\
  LEVEL=$(1) STAGE=$(3) CHECK_MODE=$(mode) $(call layout,$(2)/$(3).check_$(mode).log,flow/common/check_stage.tcl) \
    || { grep -h FAIL $(2)/$(3).check_$(mode).log; exit 1; };)
LEVEL=$(1) STAGE=$(3) $(call layout,$(2)/$(3).floorplan_check.log,flow/check_floorplan.tcl) \
  || { grep -h FAIL $(2)/$(3).floorplan_check.log; exit 1; }
endef

.PHONY: check-tile check-top
check-tile: $(TILE)/place.odb
	$(call check,tile,$(TILE),place)
check-top: $(TOP)/place.odb
	$(call check,top,$(TOP),place)

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The placed netlist after scan stitching against the RTL, with scan_en held
# low. The top keeps the tile as a black box compared at its pins.
.PHONY: equiv-tile equiv-top
equiv-tile: $(TILE)/place_noscan.v $(TILE)/synth.v
	$(call equivalence,design=$(TILE_DESIGN) netlist=$(TILE)/place_noscan.v \
	  ports=$(TILE)/place_noscan.ports stages=$(TILE)/synth_stages out=$(TILE)/equiv)
equiv-top: $(TOP)/place_noscan.v $(TOP)/synth.v
	$(call equivalence,design=$(TOP_DESIGN) netlist=$(TOP)/place_noscan.v \
	  ports=$(TOP)/place_noscan.ports stages=$(TOP)/synth_stages out=$(TOP)/equiv blackbox=$(TILE_MODULE))

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

CI_OUT      := build/signoff_ci
CI_CHECKS   := lock,design,bench,coverage,mutants
CI_GENERATE := build/ci_generated

# The steps run in two lanes, one step a lane at a time, and each takes half
# of THREADS, so that no more than THREADS are busy. Two steps at four
# threads each finish sooner than one after the other at eight, because
# neither the function checks nor the flows keep eight threads busy.
CI_LANES := 2

# $(call timed,LABEL,COMMAND): one step of ci, with its start and elapsed time
timed = start=$$(date +%s); echo "ci: $(1), started at $$(( start - $$(cat $(CI_OUT)/start 2> /dev/null || echo $$start) )) s"; \
  $(2) || { echo "ci: $(1) failed after $$(( $$(date +%s) - start )) s"; exit 1; }; \
  echo "ci: $(1) passed in $$(( $$(date +%s) - start )) s"

# The generators write to fixed paths below the folder they run in, so they
# run in a scratch folder and their output is compared with the checkout.
.PHONY: ci ci-generated ci-steps
ci-generated:
	rm -rf $(CI_GENERATE)
	mkdir -p $(CI_GENERATE)
	cd $(CI_GENERATE) && python3 $(CURDIR)/model/gen_exp2_table.py && python3 $(CURDIR)/model/gen_cases.py
	cmp rtl/attn_exp2_table.sv $(CI_GENERATE)/rtl/attn_exp2_table.sv
	diff -r -x README.rst tests/cases $(CI_GENERATE)/tests/cases

# Each step's output is held back until it ends, so that the lanes do not
# interleave.
ci:
	@mkdir -p $(CI_OUT) && date +%s > $(CI_OUT)/start
	@threads=$$(( $(THREADS) / $(CI_LANES) )); [ $$threads -ge 1 ] || threads=1; \
	echo "ci: $(CI_LANES) lanes, $$threads threads each"; \
	$(MAKE) --no-print-directory -j $(CI_LANES) --output-sync=recurse THREADS=$$threads ci-steps \
	  || { echo "ci: failed after $$(( $$(date +%s) - $$(cat $(CI_OUT)/start) )) s"; exit 1; }
	@echo "ci: passed in $$(( $$(date +%s) - $$(cat $(CI_OUT)/start) )) s"

# Each lane starts with its longest chain, the q6 function checks behind
# their sources and tile in the first and the top's and tile's function
# checks in the second, after the checks of the model and generated files
# and the reset test of ERRORS.
# The flows and early checks fill both lanes so that they end at about the
# same time. A step that reads results of the other lane waits for them.
CI_LANE_1 := ci-r2-sources ci-q6-sources ci-r3-sources ci-q6-tile-flow ci-q6-function ci-q6r3-bench \
  ci-q6-top-synthesis ci-q6r3-synthesis ci-q6-top-early ci-q6r3-early ci-q6-tile-early ci-tile-base-early \
  ci-lp-tile-early ci-eco-synthesis ci-eco-early
CI_LANE_2 := ci-model ci-generated-files ci-guard-sources ci-reset-errors ci-top-function ci-tile-function \
  ci-tile-flow ci-top-synthesis ci-grade-tile-flow ci-r2-synthesis ci-grade-top-synthesis ci-grade-top-early \
  ci-grade-tile-early ci-r2-early ci-lp-top-early ci-r3-bench ci-r3-synthesis ci-r3-early \
  ci-top-early ci-tile-early ci-tile-equivalence

# $(call ci_lane,STEPS): each step after the one before it
ci_lane = $(if $(word 2,$(1)),$(eval $(word 2,$(1)): | $(word 1,$(1)))$(call ci_lane,$(wordlist 2,$(words $(1)),$(1))))
$(call ci_lane,$(CI_LANE_1))
$(call ci_lane,$(CI_LANE_2))

.PHONY: $(CI_LANE_1) $(CI_LANE_2)
ci-steps: $(CI_LANE_1) $(CI_LANE_2)

# Model and generated files
ci-model:
	@$(call timed,model,python3 model/test_model.py)
ci-generated-files:
	@$(call timed,generated files,$(MAKE) --no-print-directory ci-generated)

# Function checks, the top's on revision 0 with the cfg pin guard, and the
# reset test of ERRORS with its probe on the same RTL
ci-guard-sources: ci-r2-sources
	@$(call timed,guarded sources,$(MAKE) --no-print-directory guard-sources)
ci-reset-errors: ci-guard-sources
	@$(call timed,reset errors,$(MAKE) --no-print-directory reset-errors reset-errors-probe)
ci-top-function: ci-guard-sources
	@$(call timed,top function,signoff run -j $(THREADS) signoff/mushroom_attn.toml --only $(CI_CHECKS) \
	  --out $(CI_OUT)/top_function)
ci-tile-function:
	@$(call timed,tile function,signoff run -j $(THREADS) signoff/attn_tile.toml --only $(CI_CHECKS) \
	  --out $(CI_OUT)/tile_function)

# Tile and top
ci-tile-flow:
	@$(call timed,tile flow,$(MAKE) --no-print-directory ci-flow)
ci-tile-equivalence: ci-tile-flow
	@$(call timed,tile equivalence,$(MAKE) --no-print-directory equiv-tile)
ci-tile-early: ci-tile-flow
	@$(call timed,tile early,signoff run -j $(THREADS) signoff/attn_tile.toml --early $(TILE)/place.def \
	  --out $(CI_OUT)/tile_early)
ci-top-synthesis: ci-tile-flow ci-guard-sources
	@$(call timed,top synthesis,$(MAKE) --no-print-directory $(TOP)/synth.v)
ci-top-early: ci-top-synthesis
	@$(call timed,top early,signoff run -j $(THREADS) signoff/mushroom_attn.toml --early $(TOP)/synth.v \
	  --out $(CI_OUT)/top_early)

# Revision 1's top, on revision 1 with the cfg pin guard
ci-eco-synthesis: ci-guard-sources ci-top-synthesis
	@$(call timed,revision 1 top synthesis,$(MAKE) --no-print-directory eco-synth)
ci-eco-early: ci-eco-synthesis
	@$(call timed,revision 1 top early,signoff run -j $(THREADS) signoff/mushroom_attn_eco.toml \
	  --early $(ECO)/synth.v --out $(CI_OUT)/eco_early)

# Revision 2, its spare tile and top (on revision 3) and the low-power base
ci-r2-sources:
	@$(call timed,revision 2 sources,$(MAKE) --no-print-directory eco-sources r2-sources)
ci-r2-synthesis: ci-r3-sources ci-top-synthesis
	@$(call timed,revision 2 synthesis,$(MAKE) --no-print-directory r2-synth r2-top-synth)
ci-r2-early: ci-r2-synthesis
	@$(call timed,revision 2 early,signoff run -j $(THREADS) signoff/mushroom_attn_r2.toml --early $(R2_FLOW)/synth.v \
	  -D tile_views=$(TILE)/views --out $(CI_OUT)/r2_early)
ci-tile-base-early: ci-tile-flow
	@$(call timed,tile base early,signoff run -j $(THREADS) signoff/attn_tile_r2.toml --early $(TILE)/place.def \
	  --out $(CI_OUT)/r2_tile_early)
ci-lp-tile-early: ci-tile-flow
	@$(call timed,low-power tile early,signoff run -j $(THREADS) signoff/attn_tile_lp.toml --early $(TILE)/place.def \
	  --out $(CI_OUT)/lp_tile_early)
ci-lp-top-early: ci-r2-synthesis
	@$(call timed,low-power top early,signoff run -j $(THREADS) signoff/mushroom_attn_lp.toml --early $(R2_SYNTH)/synth.v \
	  -D tile_views=$(TILE)/views --out $(CI_OUT)/lp_top_early)

# Revision 3: the bench of each change with its directed power-up case, on
# revision 3's RTL, and the early checks of both changed tops on revision 3
# synthesized with the flow's tile views
ci-r3-sources: ci-r2-sources ci-q6-sources
	@$(call timed,revision 3 sources,$(MAKE) --no-print-directory r3-sources)
ci-r3-bench: ci-r3-sources
	@$(call timed,revision 3 bench,signoff run -j $(THREADS) signoff/mushroom_attn_r3.toml --only bench \
	  -D tile_views=$(TILE)/views --out $(CI_OUT)/r3_bench)
ci-q6r3-bench: ci-r3-sources ci-q6-tile-flow
	@$(call timed,q6 revision 3 bench,signoff run -j $(THREADS) signoff/mushroom_attn_q6r3.toml --only bench \
	  -D tile_views=$(Q6_TILE)/views --out $(CI_OUT)/q6r3_bench)
ci-r3-synthesis: ci-r3-sources ci-top-synthesis
	@$(call timed,revision 3 synthesis,$(MAKE) --no-print-directory $(R3_TOP)/synth.v \
	  R3_BOXLIB=$(TILE)/views/attn_tile_SS.lib)
ci-r3-early: ci-r3-synthesis
	@$(call timed,revision 3 early,signoff run -j $(THREADS) signoff/mushroom_attn_r3.toml --early $(R3_TOP)/synth.v \
	  -D tile_views=$(TILE)/views --out $(CI_OUT)/r3_early)
ci-q6r3-synthesis: ci-r3-sources ci-q6-top-synthesis
	@$(call timed,q6 revision 3 synthesis,$(MAKE) --no-print-directory $(Q6R3_TOP)/synth.v)
ci-q6r3-early: ci-q6r3-synthesis
	@$(call timed,q6 revision 3 early,signoff run -j $(THREADS) signoff/mushroom_attn_q6r3.toml \
	  --early $(Q6R3_TOP)/synth.v -D tile_views=$(Q6_TILE)/views --out $(CI_OUT)/q6r3_early)

# Six-row derivative q6
ci-q6-sources: ci-r2-sources
	@$(call timed,q6 sources,$(MAKE) --no-print-directory q6-sources q6-model-rows4)
ci-q6-tile-flow: ci-q6-sources
	@$(call timed,q6 tile flow,$(MAKE) --no-print-directory q6-ci-flow)
ci-q6-tile-early: ci-q6-tile-flow
	@$(call timed,q6 tile early,signoff run -j $(THREADS) signoff/attn_tile_q6.toml --early $(Q6_TILE)/place.def \
	  --out $(CI_OUT)/q6_tile_early)
ci-q6-top-synthesis: ci-q6-tile-flow
	@$(call timed,q6 top synthesis,$(MAKE) --no-print-directory q6-top-synth)
ci-q6-top-early: ci-q6-top-synthesis
	@$(call timed,q6 top early,signoff run -j $(THREADS) signoff/mushroom_attn_q6.toml --early $(Q6_TOP)/synth.v \
	  -D tile_views=$(Q6_TILE)/views --out $(CI_OUT)/q6_top_early)
ci-q6-function: ci-q6-tile-flow
	@$(call timed,q6 function,signoff run -j $(THREADS) signoff/mushroom_attn_q6.toml --only $(CI_CHECKS) \
	  -D tile_views=$(Q6_TILE)/views --out $(CI_OUT)/q6_function)

# 950 MHz grade, whose tile reads the released tile's view and revision 1's
# sources
ci-grade-tile-flow: ci-top-synthesis ci-r2-sources
	@$(call timed,grade tile flow,$(MAKE) --no-print-directory g950-tile)
ci-grade-tile-early: ci-grade-tile-flow
	@$(call timed,grade tile early,signoff run -j $(THREADS) signoff/attn_tile_g950.toml --early $(G950_TILE)/place.def \
	  --out $(CI_OUT)/g950_tile_early)
ci-grade-top-synthesis: ci-grade-tile-flow
	@$(call timed,grade top synthesis,$(MAKE) --no-print-directory g950-top-synth)
ci-grade-top-early: ci-grade-top-synthesis
	@$(call timed,grade top early,signoff run -j $(THREADS) signoff/mushroom_attn_g950.toml --early $(G950_TOP)/synth.v \
	  -D tile_views=$(G950_TILE)/views --out $(CI_OUT)/g950_top_early)

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: synth floorplan place views tile top ci-flow versions tile-cts tile-route tile-gds \
  top-cts top-route top-gds

synth:      $(TILE)/synth.v $(TOP)/synth.v
floorplan:  $(TILE)/floorplan.odb $(TOP)/floorplan.odb
place:      $(TILE)/place.odb $(TOP)/place.odb
views:      $(FLOW_TILE_VIEWS)
tile-cts:   $(TILE)/cts.odb
tile-route: $(TILE)/final.odb
tile-gds:   $(TILE)/final.gds
tile:       $(TILE)/final.gds $(FLOW_TILE_VIEWS)
top:        pin-plan $(TOP)/place.odb
top-cts:    pin-plan $(TOP)/cts.odb
top-route:  pin-plan $(TOP)/final.odb
top-gds:    pin-plan $(TOP)/final.gds

# The tile flow through placement, held to its constraints and targets
ci-flow: check-tile

versions:
	@$(TOOL_VERSIONS)

# -----------------------------------------------------------------------------
# Project checks
# -----------------------------------------------------------------------------

# The checks read the routed netlists and the parasitics that sign-off
# extracts, and the final databases. CHECK_SOURCE=placed takes the placed
# databases instead, with netlists written from them and parasitics
# estimated from the placement.
CHECKS       := build/checks
CHECK_SOURCE ?= routed
PLACED       := $(CHECKS)/placed
KIT_CELLS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := tb/macros/fakeram_256x128.v tb/macros/fakeram7_256x32.v

ifeq ($(CHECK_SOURCE),placed)
CHECK_STAGE  := place
TOP_NETLIST  := $(PLACED)/top.v
TILE_NETLIST := $(PLACED)/tile.v
check_spef    = TOP_SPEF=$(PLACED)/top.spef TILE_SPEF=$(PLACED)/tile.spef
else
CHECK_STAGE  := final
TOP_NETLIST  := $(CHECK_TOP_SIGNOFF)/layout/final.v
TILE_NETLIST := $(TILE_SIGNOFF)/layout/final.v
check_spef    = TOP_SPEF=$(CHECK_TOP_SIGNOFF)/parasitics/$(1).spef \
  TILE_SPEF=$(TILE_SIGNOFF)/parasitics/$(1).spef
endif

# $(call verdict,NAME,SUMMARY): the last line of a summary, and the status
verdict = echo "$(1): $$( [ $$status = 0 ] && echo PASS || echo FAIL )" >> $(2); cat $(2); exit $$status

.PHONY: placed-netlists flat-timing own-checks floorplan-targets scan-shift reset-x ir-total

# Netlists and parasitic estimates of the placed databases. The databases
# are read only, so this never starts a layout stage.
placed-netlists:
	mkdir -p $(PLACED)
	LEVEL=tile STAGE=place OUT=$(PLACED) BUILD_DIR=$(TILE) \
	  $(call layout,$(PLACED)/estimate_tile.log,flow/flat_estimate.tcl)
	LEVEL=top STAGE=place OUT=$(PLACED) BUILD_DIR=$(TOP) TILE_VIEWS=$(TOP_TILE_VIEWS) \
	  $(call layout,$(PLACED)/estimate_top.log,flow/flat_estimate.tcl)

# Run-time copy of the kit's cell models under the names of the LVT and SLVT
# cells, which the kit models only as RVT
$(CHECKS)/cells.v: $(wildcard $(KIT_CELLS)/*.v)
	mkdir -p $(@D)
	for flavor in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $(KIT_CELLS)/asap7sc7p5t_*_RVT_*.v $(KIT_CELLS)/empty.v; \
	done > $@

# Flat timing at SS and FF in both modes
FLAT_RUNS := SS_func FF_func SS_shift FF_shift
flat-timing: $(if $(filter placed,$(CHECK_SOURCE)),placed-netlists)
	mkdir -p $(CHECKS)/flat
	rm -f $(CHECKS)/flat_timing_*.rpt $(CHECKS)/flat_timing.summary
	status=0; \
	for run in $(FLAT_RUNS); do \
	  corner=$${run%_*}; mode=$${run#*_}; \
	  report=$(CHECKS)/flat_timing_$$run.rpt; \
	  CORNER=$$corner MODE=$$mode SOURCE=$(CHECK_SOURCE) REPORT=$$report \
	  TOP_NETLIST=$(TOP_NETLIST) TILE_NETLIST=$(TILE_NETLIST) $(call check_spef,$$corner) \
	  TOP_DB=$(CHECK_TOP)/$(CHECK_STAGE).odb TILE_DB=$(if $(filter final,$(CHECK_STAGE)),$(TILE_ROUTED),$(TILE))/$(CHECK_STAGE).odb \
	    $(call layout,$(CHECKS)/flat/flat_timing_$$run.log,flow/flat_timing.tcl) || status=1; \
	  if [ -s $$report ]; then cat $$report; else echo "FAIL $$run: no report, see $(CHECKS)/flat/flat_timing_$$run.log"; status=1; fi \
	    >> $(CHECKS)/flat_timing.summary; \
	done; \
	$(call verdict,flat timing,$(CHECKS)/flat_timing.summary)

# The tile's worst setup paths at SS and hold paths at FF of sign-off's run,
# timed again in the tile alone and in every tile instance of the flat
# design, with the flat run's settings. Slacks, launch stages and clock terms
# must agree with sign-off's within PATH_MARGIN ps.
PATH_MARGIN   := 2
PATHS_OUT     := $(CHECKS)/paths
PATH_SCRIPT   ?= flow/path_compare.tcl
path_run      = CORNER=$(1) CHECK=$(2) LEVEL=$(3) PATHS=$(PATHS_OUT)/paths.txt OUT=$(4)/$(3)_$(1).rpt \
  TILE_NETLIST=$(TILE_SIGNOFF)/layout/final.v TILE_SPEF=$(5) \
  TOP_NETLIST=$(CHECK_TOP_SIGNOFF)/layout/final.v TOP_SPEF=$(CHECK_TOP_SIGNOFF)/parasitics/$(1).spef \
  $(call layout,$(4)/$(3)_$(1).log,$(PATH_SCRIPT))
path_verdict  = python3 scripts/path_compare.py compare --check $(2) --corner $(1) --margin $(PATH_MARGIN) \
  --signoff $(TILE_SIGNOFF)/timing/func/$(1)/$(3).rpt --alone $(4)/tile_$(1).rpt --flat $(4)/flat_$(1).rpt \
  --report $(4)/$(2)_$(1).rpt

.PHONY: path-compare
path-compare:
	rm -rf $(PATHS_OUT)
	mkdir -p $(PATHS_OUT)
	status=0; \
	python3 scripts/path_compare.py paths --setup $(TILE_SIGNOFF)/timing/func/SS/setup.rpt \
	  --hold $(TILE_SIGNOFF)/timing/func/FF/hold.rpt --out $(PATHS_OUT)/paths.txt || status=1; \
	for level in tile flat; do \
	  $(call path_run,SS,setup,$${level},$(PATHS_OUT),$(TILE_SIGNOFF)/parasitics/SS.spef) || status=1; \
	  $(call path_run,FF,hold,$${level},$(PATHS_OUT),$(TILE_SIGNOFF)/parasitics/FF.spef) || status=1; \
	done; \
	{ $(call path_verdict,SS,setup,setup,$(PATHS_OUT)) || status=1; \
	  $(call path_verdict,FF,hold,hold,$(PATHS_OUT)) || status=1; } > $(PATHS_OUT)/path_compare.summary 2>&1; \
	$(call verdict,path compare,$(PATHS_OUT)/path_compare.summary)

own-checks:
	status=0; \
	for check in floorplan-targets scan-shift reset-x clock-gating ir-total; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	cat $(CHECKS)/floorplan_targets.summary $(CHECKS)/scan_shift.summary $(CHECKS)/reset_x.summary \
	  $(CHECKS)/clock_gating.summary $(CHECKS)/ir_total.summary > $(CHECKS)/own_checks.summary || status=1; \
	$(call verdict,own checks,$(CHECKS)/own_checks.summary)

# Inserted cells of each routed level by class and by what they serve, with
# hold read at FF on extracted wires
.PHONY: buffer-report
buffer-report: $(TILE)/final.odb $(TOP)/final.odb
	mkdir -p $(CHECKS)
	LEVEL=tile STAGE=final CORNER=FF REPORT=$(CHECKS)/buffers_tile.rpt \
	  $(call layout,$(CHECKS)/buffers_tile.log,flow/buffer_report.tcl)
	LEVEL=top STAGE=final CORNER=FF REPORT=$(CHECKS)/buffers_top.rpt TILE_VIEWS=$(TOP_TILE_VIEWS) \
	  $(call layout,$(CHECKS)/buffers_top.log,flow/buffer_report.tcl)

# Static drop of tile and top added per rail, from each level's sign-off run
IR_TOTAL_LIMIT := 3.0
ir-total:
	mkdir -p $(CHECKS)
	status=0; \
	python3 scripts/ir_total.py --limit $(IR_TOTAL_LIMIT) $(TILE_SIGNOFF)/report.json \
	  $(CHECK_TOP_SIGNOFF)/report.json > $(CHECKS)/ir_total.summary || status=1; \
	$(call verdict,ir total,$(CHECKS)/ir_total.summary)

# SLVT share per level and in total, tile utilization (judged on the placed
# tile), channels and aspect
floorplan-targets:
	mkdir -p $(CHECKS)/floorplan
	rm -f $(CHECKS)/floorplan_*.rpt $(CHECKS)/floorplan_targets.summary
	status=0; \
	LEVEL=tile STAGE=place BUILD_DIR=$(TILE) REPORT=$(CHECKS)/floorplan_tile_place.rpt \
	  $(call layout,$(CHECKS)/floorplan/tile_place.log,flow/check_floorplan.tcl) || status=1; \
	LEVEL=tile STAGE=$(CHECK_STAGE) BUILD_DIR=$(if $(filter final,$(CHECK_STAGE)),$(TILE_ROUTED),$(TILE)) \
	  $(if $(filter-out $(TILE),$(TILE_ROUTED)),SPARES_ON_PLACED=$(CHECKS)/floorplan_tile_place.rpt) \
	  REPORT=$(CHECKS)/floorplan_tile.rpt \
	  $(call layout,$(CHECKS)/floorplan/tile.log,flow/check_floorplan.tcl) || status=1; \
	LEVEL=top STAGE=$(CHECK_STAGE) BUILD_DIR=$(CHECK_TOP) TILE_VIEWS=$(TOP_TILE_VIEWS) CHAIN_LOG=$(CHECK_CHAIN_LOG) \
	  TILE_REPORT=$(CHECKS)/floorplan_tile.rpt REPORT=$(CHECKS)/floorplan_top.rpt \
	  $(call layout,$(CHECKS)/floorplan/top.log,flow/check_floorplan.tcl) || status=1; \
	for level in tile_place tile top; do \
	  report=$(CHECKS)/floorplan_$$level.rpt; \
	  case $$level in tile_place) echo "tile (place)";; *) echo "$$level ($(CHECK_STAGE))";; esac; \
	  if [ -s $$report ]; then cat $$report; else echo "FAIL no report, see $(CHECKS)/floorplan/$$level.log"; status=1; fi; \
	done >> $(CHECKS)/floorplan_targets.summary; \
	$(call verdict,floorplan targets,$(CHECKS)/floorplan_targets.summary)

# Scan shift through every chain of each level's netlist
SCAN_TILE_DUT ?= tb/scan/attn_tile_scan_dut.sv
SCAN_TOP_DUT  ?= tb/scan/mushroom_attn_scan_dut.sv

scan-shift: $(CHECKS)/cells.v $(if $(filter placed,$(CHECK_SOURCE)),placed-netlists)
	mkdir -p $(CHECKS)/scan
	rm -f $(CHECKS)/scan/*.log $(CHECKS)/scan_shift.summary
	status=0; \
	python3 tb/scan/chain_lengths.py tile $(TILE)/gplace.log > $(CHECKS)/scan/tile_chains.txt || status=1; \
	python3 tb/scan/chain_lengths.py top $(TILE)/gplace.log $(CHECK_TOP_CHAINS) > $(CHECKS)/scan/top_chains.txt || status=1; \
	$(call simulate,$(CHECKS)/scan/tile.log,scan_shift_tb,$(call sim_parameter,CHAINS,4) \
	  $(CHECKS)/cells.v $(TILE_NETLIST) $(SCAN_TILE_DUT) tb/scan/scan_shift_tb.sv \
	  +chains=$(CHECKS)/scan/tile_chains.txt) || status=1; \
	$(call simulate,$(CHECKS)/scan/top.log,scan_shift_tb,$(call sim_parameter,CHAINS,37) \
	  $(CHECKS)/cells.v $(MACRO_MODELS) $(TILE_NETLIST) $(TOP_NETLIST) $(SCAN_TOP_DUT) \
	  tb/scan/scan_shift_tb.sv +chains=$(CHECKS)/scan/top_chains.txt) || status=1; \
	for level in tile top; do \
	  echo "$$level ($(CHECK_SOURCE) netlist)"; \
	  grep -h "scan_shift_tb:" $(CHECKS)/scan/$$level.log | grep -v " PASS$$" || true; \
	  grep -h "all [0-9]* chains PASS" $(CHECKS)/scan/$$level.log || { echo "FAIL see $(CHECKS)/scan/$$level.log"; status=1; }; \
	done >> $(CHECKS)/scan_shift.summary; \
	$(call verdict,scan shift,$(CHECKS)/scan_shift.summary)

# Control outputs after both resets at their minimum length, on the RTL and
# on the synthesized netlists
RESET_X_BENCH ?= tb/reset/reset_x_tb.sv

reset-x: $(CHECKS)/cells.v
	mkdir -p $(CHECKS)/reset
	rm -f $(CHECKS)/reset/*.log $(CHECKS)/reset_x.summary
	status=0; \
	$(call simulate,$(CHECKS)/reset/rtl.log,reset_x_tb,$(CHECKS)/cells.v $(CHECK_TOP_RTL) $(MACRO_MODELS) \
	  $(RESET_X_BENCH) $(RESET_X_ARGS)) || status=1; \
	$(call simulate,$(CHECKS)/reset/synth.log,reset_x_tb,$(CHECKS)/cells.v $(TILE)/synth.v $(CHECK_TOP_SYNTH) \
	  $(MACRO_MODELS) $(RESET_X_BENCH) $(RESET_X_ARGS)) || status=1; \
	for run in rtl synth; do \
	  echo "$$run"; \
	  grep -h "reset_x_tb: at " $(CHECKS)/reset/$$run.log | head -3 || true; \
	  grep -h "PASS$$" $(CHECKS)/reset/$$run.log || { echo "FAIL see $(CHECKS)/reset/$$run.log"; status=1; }; \
	done >> $(CHECKS)/reset_x.summary; \
	$(call verdict,reset x,$(CHECKS)/reset_x.summary)

# Every clock gate of the RTL against the activity of its unit, in three
# bench runs. GATING_RTL takes another list of RTL files.
GATING_TESTS   := workload short_blocks core_reset
GATING_RTL     ?= $(CHECK_TOP_RTL)
GATING_SOURCES := $(CHECK_TB) tb/gating/clock_gate_watch.sv tb/gating/gating_tb.sv

.PHONY: clock-gating
clock-gating: $(CHECKS)/cells.v
	mkdir -p $(CHECKS)/clock_gating
	rm -f $(CHECKS)/clock_gating/*.log $(CHECKS)/clock_gating.summary
	status=0; \
	for test in $(GATING_TESTS); do \
	  timeout 300 $(call simulate,$(CHECKS)/clock_gating/$$test.log,gating_tb,$(CHECKS)/cells.v $(GATING_RTL) \
	    $(MACRO_MODELS) $(GATING_SOURCES) +test=$$test $(CHECK_CASES)) || status=1; \
	done; \
	for test in $(GATING_TESTS); do \
	  log=$(CHECKS)/clock_gating/$$test.log; \
	  echo "$$test (RTL)"; \
	  grep -h "^clock_gating: " $$log | sed 's/^clock_gating: //' || true; \
	  grep -q "^BENCH PASS$$" $$log || { echo "FAIL bench verdict missing or failed, see $$log"; status=1; }; \
	  grep -q "^clock_gating: [0-9]* gates, 0 failing, [1-9][0-9]* expected edges PASS$$" $$log \
	    || { echo "FAIL see $$log"; status=1; }; \
	done >> $(CHECKS)/clock_gating.summary; \
	$(call verdict,clock gating,$(CHECKS)/clock_gating.summary)

# -----------------------------------------------------------------------------
# Probes of the own checks
# -----------------------------------------------------------------------------

# Each own check runs on a damaged copy of its input and must fail there.
# The inputs are the sign-off folders and the builds that the checks read.
PROBES := $(CHECKS)/probes

# A carry net on the tile's worst setup path at sign-off, which the path
# comparison's probe slows down; each grade's tile names its own.
PROBE_ADDER_NET ?= _05894_

# $(call probe,NAME,COMMAND): one damaged run, which must end with an error
probe = if ( $(2) ) > $(PROBES)/$(1).log 2>&1; then \
    echo "$(1): PASSED a damaged input, see $(PROBES)/$(1).log"; status=1; \
  else echo "$(1): failed as it must ($$(grep -h -m1 FAIL $(PROBES)/$(1).log))"; fi

# $(call probe_for,NAME,TEXT,COMMAND): as probe, and the failure must name
# TEXT, so that a probe that breaks more than one rule shows the one it is for
probe_for = if ( $(3) ) > $(PROBES)/$(1).log 2>&1; then \
    echo "$(1): PASSED a damaged input, see $(PROBES)/$(1).log"; status=1; \
  elif grep -q "FAIL.*$(2)" $(PROBES)/$(1).log; then \
    echo "$(1): failed as it must ($$(grep -h -m1 "FAIL.*$(2)" $(PROBES)/$(1).log))"; \
  else echo "$(1): failed, but not on $(2), see $(PROBES)/$(1).log"; status=1; fi

# $(call damaged_floorplan,LEVEL,STAGE,BREAK,BUILD): a damaged database
damaged_floorplan = LEVEL=$(1) STAGE=$(2) BREAK=$(3) BUILD_DIR=$(4) OUT=$(PROBES)/$(3) TILE_VIEWS=$(TOP_TILE_VIEWS) \
  $(call layout,$(PROBES)/break_$(3).log,flow/break_floorplan.tcl)

# $(call floorplan_probe,LEVEL,STAGE,FOLDER[,SETTINGS]): the floorplan check
# on a folder
floorplan_probe = LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(3) TILE_VIEWS=$(TOP_TILE_VIEWS) \
  $(if $(filter top,$(1)),CHAIN_LOG=$(CHECK_CHAIN_LOG)) $(4) \
  TILE_REPORT=$(CHECKS)/floorplan_tile.rpt REPORT=$(3)/report.rpt \
  $(call layout,$(3)/check.log,flow/check_floorplan.tcl); code=$$?; cat $(3)/report.rpt; exit $$code

# $(call flat_probe,NAME,TOP_SPEF[,TOP_DB]): flat timing at SS with damaged
# parasitics or another database for the top's routes
flat_probe = CORNER=SS SOURCE=routed REPORT=$(PROBES)/$(1).rpt TOP_NETLIST=$(TOP_NETLIST) \
  TILE_NETLIST=$(TILE_NETLIST) TOP_SPEF=$(2) TILE_SPEF=$(TILE_SIGNOFF)/parasitics/SS.spef \
  TOP_DB=$(or $(3),$(CHECK_TOP)/final.odb) TILE_DB=$(TILE_ROUTED)/final.odb \
  $(call layout,$(PROBES)/$(1).tcl.log,flow/flat_timing.tcl); code=$$?; cat $(PROBES)/$(1).rpt; exit $$code

.PHONY: probes
probes: floorplan-targets
	rm -rf $(PROBES)
	mkdir -p $(PROBES)/utilization
	status=0; \
	python3 scripts/break_input.py scale-net $(CHECK_TOP_SIGNOFF)/parasitics/SS.spef \
	  $(PROBES)/slow_leaf.spef --net 'clknet_leaf_\S+' --factor 1000 > $(PROBES)/break_spef.log || status=1; \
	python3 scripts/break_input.py drop-net $(CHECK_TOP_SIGNOFF)/parasitics/SS.spef \
	  $(PROBES)/bare_net.spef --net '_\d+_' >> $(PROBES)/break_spef.log || status=1; \
	test -s $(PATHS_OUT)/flat_SS.rpt || { echo "probes: no path comparison, run make path-compare first"; status=1; }; \
	python3 scripts/break_input.py scale-net $(TILE_SIGNOFF)/parasitics/SS.spef \
	  $(PROBES)/slow_adder_net.spef --net '$(PROBE_ADDER_NET)' --factor 1000 >> $(PROBES)/break_spef.log || status=1; \
	python3 scripts/break_input.py tie-scan-in $(TOP_NETLIST) $(PROBES)/cut_chain.v > $(PROBES)/break_chain.log || status=1; \
	python3 scripts/break_input.py raise-drop $(CHECK_TOP_SIGNOFF)/report.json \
	  $(PROBES)/high_drop.json --factor 2 > /dev/null || status=1; \
	cp $(TILE)/final.odb $(PROBES)/utilization/place.odb; \
	$(call damaged_floorplan,tile,place,slvt,$(TILE)) || status=1; \
	$(call damaged_floorplan,top,final,channel,$(CHECK_TOP)) || status=1; \
	$(call damaged_floorplan,top,final,aspect,$(CHECK_TOP)) || status=1; \
	$(if $(SPARE_PROBES),\
	  $(call damaged_floorplan,tile,final,spare_clocked,$(TILE_ROUTED)) || status=1; \
	  $(call damaged_floorplan,top,final,spare_renamed,$(CHECK_TOP)) || status=1; \
	  $(call damaged_floorplan,tile,final,spare_area,$(TILE_ROUTED)) || status=1;) \
	{ \
	$(call probe,flat_slow_clock_leaf,$(call flat_probe,flat_slow_clock_leaf,$(PROBES)/slow_leaf.spef)); \
	$(call probe,flat_missing_parasitics,$(call flat_probe,flat_missing_parasitics,$(PROBES)/bare_net.spef)); \
	$(call probe,flat_route_tile_as_top,$(call flat_probe,flat_route_tile_as_top,$(CHECK_TOP_SIGNOFF)/parasitics/SS.spef,$(TILE)/final.odb)); \
	$(call probe,flat_route_unrouted_top,$(call flat_probe,flat_route_unrouted_top,$(CHECK_TOP_SIGNOFF)/parasitics/SS.spef,$(TOP)/grt.odb)); \
	$(call probe_for,path_compare_slow_adder_net,slack .* at sign-off,mkdir -p $(PROBES)/paths && \
	  cp $(PATHS_OUT)/paths.txt $(PATHS_OUT)/flat_SS.rpt $(PROBES)/paths/ && \
	  $(call path_run,SS,setup,tile,$(PROBES)/paths,$(PROBES)/slow_adder_net.spef) && \
	  $(call path_verdict,SS,setup,setup,$(PROBES)/paths)); \
	$(call probe,utilization_routed_as_placed,$(call floorplan_probe,tile,place,$(PROBES)/utilization)); \
	$(call probe,slvt_share,$(call floorplan_probe,tile,place,$(PROBES)/slvt)); \
	$(call probe,channel_width,$(call floorplan_probe,top,final,$(PROBES)/channel)); \
	$(call probe,aspect,$(call floorplan_probe,top,final,$(PROBES)/aspect)); \
	$(if $(SPARE_PROBES),\
	  $(call probe_for,spare_clocked,spare flop .* pins CLK,$(call floorplan_probe,tile,final,$(PROBES)/spare_clocked)); \
	  $(call probe_for,spare_renamed,spare flop spare_probe,$(call floorplan_probe,top,final,$(PROBES)/spare_renamed)); \
	  $(call probe_for,spare_area,utilization,$(call floorplan_probe,tile,final,$(PROBES)/spare_area,\
	    SPARES_ON_PLACED=$(CHECKS)/floorplan_tile_place.rpt));) \
	$(call probe,scan_shift_cut_chain,$(MAKE) -s --no-print-directory scan-shift CHECKS=$(PROBES)/scan \
	  TOP_NETLIST=$(PROBES)/cut_chain.v); \
	$(call probe,reset_x_short_reset,$(MAKE) -s --no-print-directory reset-x CHECKS=$(PROBES)/reset \
	  RESET_X_ARGS="+core_cycles=1 +cfg_cycles=1"); \
	$(call probe,ir_total_high_drop,python3 scripts/ir_total.py --limit $(IR_TOTAL_LIMIT) \
	  $(TILE_SIGNOFF)/report.json $(PROBES)/high_drop.json); \
	$(call probe,ir_total_missing_report,python3 scripts/ir_total.py --limit $(IR_TOTAL_LIMIT) \
	  $(TILE_SIGNOFF)/report.json $(PROBES)/none.json); \
	} > $(PROBES)/probes.summary; \
	$(call verdict,probes,$(PROBES)/probes.summary)

# -----------------------------------------------------------------------------
# Hand-off readback
# -----------------------------------------------------------------------------

# The hand-off views read back in fresh runs of the tools, as the integrator
# reads them: the manifest, the LEF pins against the GDS labels and the pin
# sides, the Liberty arcs against flat timing of the routed netlists, and
# the netlist with its parasitics and constraints against sign-off's slack. A
# LEF with one pin renamed and a Liberty with one arc removed must then fail.
# The views are read as they stand, and never rebuilt here.
READBACK := $(CHECKS)/handoff
handoff-readback: PROBES = $(READBACK)/probes

# The hand-off netlist is timed in OpenSTA, as by the sign-off command. The
# layout tool's timer gave the OA332x1 cells of one crossing path 9 to 11%
# more delay, which took 10.7 ps off its slack.

# The arcs are compared at the output load and the variation of the
# constraints. Written on sign-off's parasitics, the views came within 1.3
# ps of flat timing on the unsafe side, where the tile's model stands in for
# its netlist at the scan chain ends, and within 0.5 ps elsewhere. An arc may
# err on the unsafe side by 2 ps. The slack may differ from sign-off's by
# what the timer accounts for, which was 0.8 ps on sign-off's own parasitics
# and cell Liberty.
READBACK_LOAD         := 10
READBACK_DERATE       := 0.95 1.05
READBACK_ARC_MARGIN   := 2
READBACK_SLACK_MARGIN := 2

# Timing scripts of the read-back. A derivative with its own module names
# runs copies of them.
READBACK_PORTS_SCRIPT  ?= flow/handoff_ports.tcl
READBACK_RETIME_SCRIPT ?= flow/handoff_retime.tcl

readback_pins = $(GDS_PYTHON) scripts/handoff_readback.py pins $(1) $(HANDOFF)/$(TOP_MODULE).gds \
  --lyt $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --settings flow/top/settings.tcl --report $(2)
readback_arcs = python3 scripts/handoff_readback.py arcs $(1) $(READBACK)/flat_ports_$(2).tsv \
  --load $(READBACK_LOAD) --derate $(READBACK_DERATE) --tolerance $(READBACK_ARC_MARGIN) \
  --table $(3).tsv --report $(3).rpt

.PHONY: handoff-readback
handoff-readback:
	rm -rf $(READBACK)
	mkdir -p $(PROBES) $(READBACK)/lib
	status=0; \
	python3 scripts/handoff_readback.py manifest $(HANDOFF) --report $(READBACK)/manifest.rpt > /dev/null 2>&1 || status=1; \
	$(call readback_pins,$(HANDOFF)/$(TOP_MODULE).lef,$(READBACK)/pins.rpt) > $(READBACK)/pins.log 2>&1 || status=1; \
	for corner in SS FF; do \
	  CORNER=$$corner OUT=$(READBACK)/flat_ports_$$corner.tsv \
	  TOP_NETLIST=$(CHECK_TOP_SIGNOFF)/layout/final.v TILE_NETLIST=$(TILE_SIGNOFF)/layout/final.v \
	  TOP_SPEF=$(CHECK_TOP_SIGNOFF)/parasitics/$$corner.spef TILE_SPEF=$(TILE_SIGNOFF)/parasitics/$$corner.spef \
	    $(call layout,$(READBACK)/flat_ports_$$corner.log,$(READBACK_PORTS_SCRIPT)) || status=1; \
	  $(call readback_arcs,$(HANDOFF)/$(TOP_MODULE)_$$corner.lib,$$corner,$(READBACK)/arcs_$$corner) \
	    > $(READBACK)/arcs_$$corner.log 2>&1 || status=1; \
	  for flavor in LVT SLVT; do \
	    sed '/when : "(ENA) + (!ENA \* SE)";/d' $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$${flavor}_$${corner}_nldm_220123.lib \
	      > $(READBACK)/lib/asap7sc7p5t_SEQ_$${flavor}_$${corner}_nldm_220123.lib || status=1; \
	  done; \
	  for mode in func shift; do \
	    CORNER=$$corner MODE=$$mode HANDOFF=$(HANDOFF) TILE_VIEWS=$(HANDOFF)/$(TILE_MODULE) SEQ_LIBS=$(READBACK)/lib \
	    OUT=$(READBACK)/retime_$${mode}_$$corner.rpt \
	      sta -threads $(THREADS) -no_splash -exit $(READBACK_RETIME_SCRIPT) > $(READBACK)/retime_$${mode}_$$corner.log 2>&1 \
	      || status=1; \
	  done; \
	done; \
	python3 scripts/handoff_readback.py slack $(CHECK_TOP_SIGNOFF)/report.json \
	  $(foreach run,func_SS shift_SS func_FF shift_FF,$(READBACK)/retime_$(run).rpt) \
	  --tolerance $(READBACK_SLACK_MARGIN) --report $(READBACK)/slack.rpt > /dev/null 2>&1 || status=1; \
	sed 's/\bctl_start\b/ctl_begin/' $(HANDOFF)/$(TOP_MODULE).lef > $(PROBES)/renamed_pin.lef; \
	python3 scripts/handoff_readback.py drop-arc $(HANDOFF)/$(TOP_MODULE)_SS.lib $(PROBES)/dropped_arc.lib \
	  --pin ctl_start --type hold_rising || status=1; \
	python3 scripts/handoff_readback.py shorten-arc $(HANDOFF)/$(TOP_MODULE)_SS.lib $(PROBES)/short_arc.lib \
	  --pin 'out_data[0]' --by 4 || status=1; \
	{ \
	$(call probe,renamed_pin,$(call readback_pins,$(PROBES)/renamed_pin.lef,$(PROBES)/renamed_pin.rpt)); \
	$(call probe,dropped_arc,$(call readback_arcs,$(PROBES)/dropped_arc.lib,SS,$(PROBES)/dropped_arc)); \
	$(call probe,short_arc,$(call readback_arcs,$(PROBES)/short_arc.lib,SS,$(PROBES)/short_arc)); \
	} > $(READBACK)/probes.rpt; \
	sha256sum $(foreach corner,SS FF,$(HANDOFF)/$(TILE_MODULE)/$(TILE_MODULE)_$(corner).lib) > $(READBACK)/tile_views.rpt || status=1; \
	for report in manifest tile_views pins arcs_SS arcs_FF slack probes; do \
	  echo "-- $$report"; \
	  if [ -s $(READBACK)/$$report.rpt ]; then cat $(READBACK)/$$report.rpt; \
	  else echo "FAIL no report, see $(READBACK)"; status=1; fi; \
	done > $(READBACK)/handoff_readback.summary; \
	$(call verdict,handoff readback,$(READBACK)/handoff_readback.summary)

# -----------------------------------------------------------------------------
# Sign-off of every level
# -----------------------------------------------------------------------------

# Every level is built first, one after the other: the tile and the top of
# revision 0, the top of revision 1, the g950 grade's tile, revision 2's
# spare tile, the low-power tile and the q6 tile, with the patched sources
# that the chains share. The sign-off of each
# configuration then runs in chains side by side (SIGNOFF_JOBS of them),
# each top built on its tile's sign-off views once that tile has passed,
# and each pair of levels followed by its checks and probes. Only SIGNOFF
# PASS counts, so an open level fails this target too. make release does
# the same with the release bars (--release), in one pass.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 3
SIGNOFF_CONFIGS := attn_tile mushroom_attn mushroom_attn_eco attn_tile_g950 mushroom_attn_g950 \
  attn_tile_r2 mushroom_attn_r2 attn_tile_lp mushroom_attn_lp \
  attn_tile_q6 mushroom_attn_q6 mushroom_attn_r3 mushroom_attn_q6r3
CHECK_ECO = $(ECO_VARS)

# $(call signoff_config,CONFIG): its whole sign-off, logged; 1 unless it passes
signoff_config = signoff run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/$(1).toml > build/signoff_$(1).log 2>&1; \
  grep -h '^SIGNOFF' build/signoff_$(1).log; grep -q '^SIGNOFF PASS' build/signoff_$(1).log

.PHONY: signoff release signoff-chains release-checks level-checks
signoff:
	$(MAKE) --no-print-directory guard-sources tile pin-plan top-gds eco g950-tile r2-tile lp-tile r2-sources \
	  q6-sources q6-tile r3-sources
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-chains

release:
	start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release || status=1; \
	echo "release: $$( [ $$status = 0 ] && echo PASS || echo FAIL ) in $$(( $$(date +%s) - start )) s"; \
	exit $$status

# One target a configuration, with the levels that its layout reads
SIGNED := $(addprefix signed-,$(SIGNOFF_CONFIGS))
.PHONY: $(SIGNED) checked-released checked-g950 checked-r2 checked-lp checked-q6 checked-guard-rtl checked-r3 checked-q6r3
$(filter-out signed-mushroom_attn_g950 signed-mushroom_attn_r2 \
    signed-mushroom_attn_lp signed-mushroom_attn_q6 signed-mushroom_attn_r3 signed-mushroom_attn_q6r3,$(SIGNED)):
	$(call signoff_config,$(patsubst signed-%,%,$@))
# A top's power, drop and level checks read its tile's sign-off report.
signed-mushroom_attn signed-mushroom_attn_eco: signed-attn_tile
signed-mushroom_attn_g950: signed-attn_tile_g950
	$(MAKE) --no-print-directory g950-top
	$(call signoff_config,mushroom_attn_g950)
# The top of revision 2's spare tile is built on that tile's sign-off views.
signed-mushroom_attn_r2: signed-attn_tile_r2
	$(MAKE) --no-print-directory r2-top
	$(call signoff_config,mushroom_attn_r2)
signed-mushroom_attn_lp: signed-attn_tile_lp
	$(MAKE) --no-print-directory lp-top
	$(call signoff_config,mushroom_attn_lp)
# The q6 top is built on views of the q6 tile's sign-off parasitics.
signed-mushroom_attn_q6: signed-attn_tile_q6
	$(MAKE) --no-print-directory q6-tile-views
	$(MAKE) --no-print-directory q6-top
	$(call signoff_config,mushroom_attn_q6)
# Revision 3 is changed on each top base once it has passed: its leaf survey
# reads the base's sign-off parasitics.
signed-mushroom_attn_r3: signed-mushroom_attn_lp
	$(MAKE) --no-print-directory r3-lp-change
	$(call signoff_config,mushroom_attn_r3)
signed-mushroom_attn_q6r3: signed-mushroom_attn_q6
	$(MAKE) --no-print-directory r3-q6-change
	$(call signoff_config,mushroom_attn_q6r3)

# The checks after sign-off: on the revision 1 top with the released tile,
# on the grade, on the top of the spare tile and on the low-power base
checked-released: signed-attn_tile signed-mushroom_attn signed-mushroom_attn_eco
	$(MAKE) --no-print-directory release-checks
checked-g950: signed-attn_tile_g950 signed-mushroom_attn_g950
	$(MAKE) --no-print-directory g950-checks
checked-r2: signed-attn_tile_r2 signed-mushroom_attn_r2
	$(MAKE) --no-print-directory r2-checks
checked-lp: signed-attn_tile_r2 signed-mushroom_attn_r2 signed-attn_tile_lp signed-mushroom_attn_lp
	$(MAKE) --no-print-directory lp-release-checks
checked-q6: signed-attn_tile_q6 signed-mushroom_attn_q6
	status=0; \
	for target in q6-release-checks q6-tests q6-short-job-probe; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# The RTL cases of the cfg pin guard need no layout. The checks of each
# changed top run after those of its base, whose copies and probe inputs
# they share.
checked-guard-rtl:
	$(MAKE) --no-print-directory guard-rtl-checks
checked-r3: signed-mushroom_attn_r3 checked-lp
	$(MAKE) --no-print-directory r3-lp-release-checks
checked-q6r3: signed-mushroom_attn_q6r3 checked-q6
	$(MAKE) --no-print-directory r3-q6-release-checks

signoff-chains: checked-released checked-g950 checked-r2 checked-lp checked-q6 checked-guard-rtl checked-r3 checked-q6r3

# The hand-off and the checks after sign-off of one top with its tile
level-checks:
	status=0; \
	for target in handoff handoff-readback flat-timing path-compare own-checks probes; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# The same on the revision 1 top, and the power-up cases on the synthesized
# netlists of both product tops (tests/powerup)
release-checks:
	status=0; \
	$(MAKE) --no-print-directory level-checks $(CHECK_ECO) || status=1; \
	$(MAKE) --no-print-directory powerup-netlists-r0g powerup-netlists-r1g || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Revision 1 with the wait counters, and the cfg pin guard
# -----------------------------------------------------------------------------

include flow/eco/eco.mk
include flow/guard/guard.mk

# -----------------------------------------------------------------------------
# 950 MHz speed grade
# -----------------------------------------------------------------------------

include flow/grades/grades.mk

# -----------------------------------------------------------------------------
# Revision 2: spare tile and its top
# -----------------------------------------------------------------------------

include flow/rev2/rev2.mk

# -----------------------------------------------------------------------------
# Low-power base
# -----------------------------------------------------------------------------

include flow/lp/lp.mk
include flow/spares/reach.mk
include flow/power/power.mk
include flow/power/arcs.mk

# -----------------------------------------------------------------------------
# Six-row derivative q6
# -----------------------------------------------------------------------------

include flow/q6/q6.mk
include q6/tests/q6_tests.mk

# -----------------------------------------------------------------------------
# Register transfers caught by a reset
# -----------------------------------------------------------------------------

include tests/transfer/transfer.mk

# -----------------------------------------------------------------------------
# Core reset and ERRORS
# -----------------------------------------------------------------------------

include tests/reset_errors/reset_errors.mk

# -----------------------------------------------------------------------------
# Checks of the six-row derivative after sign-off
# -----------------------------------------------------------------------------

include flow/q6/checks.mk

# -----------------------------------------------------------------------------
# Register map revision 3: metal-only changes on the low-power and q6 tops
# -----------------------------------------------------------------------------

include flow/r3/r3.mk
include tests/transfer/r3_transfer.mk
include tests/powerup/powerup.mk
