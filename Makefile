# -----------------------------------------------------------------------------
# Makefile : synthesis, floorplan, placement and views of both levels
# -----------------------------------------------------------------------------

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TILE ?= build/attn_tile
TOP  ?= build/mushroom_attn

TILE_DESIGN ?= designs/attn_tile.json
TOP_DESIGN  ?= design.json

# The stage scripts take their build folder from the environment.
$(TILE)/% check-tile: export BUILD_DIR = $(TILE)
$(TOP)/% check-top:   export BUILD_DIR = $(TOP)
$(TOP)/% check-top:   export TILE_VIEWS = $(TILE)/views

# RTL files named by each level's design list
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

TILE_RTL := $(call design_files,$(TILE_DESIGN))
TOP_RTL  := $(call design_files,$(TOP_DESIGN))

LIBRARIES := flow/common/libraries.tcl

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp holds the hashes of a step's inputs and is rewritten only when one
# of them changes, so a step reruns on new content and not on a new date.
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------

TILE_SDC := constraints/attn_tile.sdc constraints/attn_tile.func.sdc constraints/attn_tile.shift.sdc

$(TILE)/synth.inputs: $(TILE_DESIGN) $(TILE_RTL) $(TILE_SDC) tools/synth.tcl FORCE
	$(stamp)
$(TILE)/synth.v: $(TILE)/synth.inputs
	$(call synthesize,$(TILE)/synth.log,design=$(TILE_DESIGN) sdc=constraints/attn_tile.func.sdc out=$(TILE))

$(TILE)/floorplan.inputs: $(TILE)/synth.v flow/tile/floorplan.tcl flow/tile/settings.tcl \
    flow/common/pins.tcl flow/common/scan_swap.tcl $(LIBRARIES) $(TILE_SDC) FORCE
	$(stamp)
$(TILE)/floorplan.odb: $(TILE)/floorplan.inputs
	$(call layout,$(TILE)/floorplan.log,flow/tile/floorplan.tcl)

$(TILE)/pdn.inputs: $(TILE)/floorplan.odb flow/tile/pdn.tcl flow/tile/settings.tcl $(LIBRARIES) FORCE
	$(stamp)
$(TILE)/pdn.odb: $(TILE)/pdn.inputs
	$(call layout,$(TILE)/pdn.log,flow/tile/pdn.tcl)

$(TILE)/gplace.inputs: $(TILE)/pdn.odb flow/common/gplace.tcl flow/tile/settings.tcl \
    flow/common/scan_stitch.tcl $(LIBRARIES) $(TILE_SDC) FORCE
	$(stamp)
$(TILE)/gplace.odb: $(TILE)/gplace.inputs
	LEVEL=tile $(call layout,$(TILE)/gplace.log,flow/common/gplace.tcl)

$(TILE)/place.inputs: $(TILE)/gplace.odb flow/common/place.tcl flow/tile/settings.tcl \
    flow/common/placed_report.tcl $(LIBRARIES) $(TILE_SDC) FORCE
	$(stamp)
$(TILE)/place.odb: $(TILE)/place.inputs
	LEVEL=tile $(call layout,$(TILE)/place.log,flow/common/place.tcl)

# Views for the top, from the latest tile database
TILE_VIEW_STAGE ?= place
TILE_CORNERS    := SS TT FF

$(TILE)/views.inputs: $(TILE)/$(TILE_VIEW_STAGE).odb flow/tile/views.tcl flow/tile/settings.tcl \
    $(LIBRARIES) $(TILE_SDC) FORCE
	$(stamp)
$(TILE)/views/attn_tile.lef: $(TILE)/views.inputs
	rm -rf $(TILE)/views
	$(foreach corner,$(TILE_CORNERS),\
	  CORNER=$(corner) VIEW_STAGE=$(TILE_VIEW_STAGE) $(call layout,$(TILE)/views_$(corner).log,flow/tile/views.tcl);)
$(TILE)/views/attn_tile_SS.lib $(TILE)/views/attn_tile_TT.lib $(TILE)/views/attn_tile_FF.lib: $(TILE)/views/attn_tile.lef

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

TOP_SDC   := constraints/mushroom_attn.sdc constraints/mushroom_attn.func.sdc constraints/mushroom_attn.shift.sdc
TILE_VIEWS := $(TILE)/views/attn_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE)/views/attn_tile_$(corner).lib)

$(TOP)/synth.inputs: $(TOP_DESIGN) $(TOP_RTL) $(TOP_SDC) $(TILE)/views/attn_tile_SS.lib tools/synth.tcl FORCE
	$(stamp)
$(TOP)/synth.v: $(TOP)/synth.inputs
	$(call synthesize,$(TOP)/synth.log,design=$(TOP_DESIGN) sdc=constraints/mushroom_attn.func.sdc \
	  out=$(TOP) blackbox=attn_tile boxlib=$(TILE)/views/attn_tile_SS.lib)

$(TOP)/floorplan.inputs: $(TOP)/synth.v $(TILE_VIEWS) flow/top/floorplan.tcl flow/top/settings.tcl \
    flow/common/pins.tcl flow/common/scan_swap.tcl $(LIBRARIES) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/floorplan.odb: $(TOP)/floorplan.inputs
	$(call layout,$(TOP)/floorplan.log,flow/top/floorplan.tcl)

$(TOP)/pdn.inputs: $(TOP)/floorplan.odb flow/top/pdn.tcl flow/top/settings.tcl $(LIBRARIES) FORCE
	$(stamp)
$(TOP)/pdn.odb: $(TOP)/pdn.inputs
	$(call layout,$(TOP)/pdn.log,flow/top/pdn.tcl)

$(TOP)/gplace.inputs: $(TOP)/pdn.odb flow/common/gplace.tcl flow/top/settings.tcl \
    flow/common/scan_stitch.tcl $(LIBRARIES) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/gplace.odb: $(TOP)/gplace.inputs
	LEVEL=top $(call layout,$(TOP)/gplace.log,flow/common/gplace.tcl)

$(TOP)/place.inputs: $(TOP)/gplace.odb flow/common/place.tcl flow/top/settings.tcl \
    flow/common/placed_report.tcl $(LIBRARIES) $(TOP_SDC) FORCE
	$(stamp)
$(TOP)/place.odb: $(TOP)/place.inputs
	LEVEL=top $(call layout,$(TOP)/place.log,flow/common/place.tcl)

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
# Targets
# -----------------------------------------------------------------------------

.PHONY: synth floorplan place views tile top ci-flow versions

synth:     $(TILE)/synth.v $(TOP)/synth.v
floorplan: $(TILE)/floorplan.odb $(TOP)/floorplan.odb
place:     $(TILE)/place.odb $(TOP)/place.odb
views:     $(TILE_VIEWS)
tile:      $(TILE)/place.odb $(TILE_VIEWS)
top:       $(TOP)/place.odb

# The tile flow through placement, held to its constraints and targets
ci-flow: check-tile

versions:
	@$(TOOL_VERSIONS)
