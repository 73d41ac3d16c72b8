# -----------------------------------------------------------------------------
# q6.mk : the six-row derivative q6, sources and layouts
# -----------------------------------------------------------------------------

# Included by the Makefile after flow/lp/lp.mk. The derivative's RTL, bench
# and model are patches in q6/, applied after revision 2's to copies in
# build/q6. Its levels are built by the Makefile's own rules, called with
# the derivative's folders, module names and settings (flow/grades/q6.tcl).

Q6_SRC      ?= build/q6
Q6_TILE     ?= build/attn_tile_q6
Q6_TOP      ?= build/mushroom_attn_q6
Q6_TILE_BASE ?= build/attn_tile_q6_base
Q6_TOP_BASE  ?= build/mushroom_attn_q6_base
Q6_CHECKS   ?= build/checks_q6

Q6_TILE_SIGNOFF := $(SIGNOFF_OUT)/attn_tile-q6
Q6_TOP_SIGNOFF  := $(SIGNOFF_OUT)/mushroom_attn-q6

Q6_TILE_DESIGN := designs/attn_tile_q6.json
Q6_DESIGN      := designs/mushroom_attn_q6.json

# The top reads the tile base through views written on its sign-off
# parasitics, one corner a session.
Q6_VIEWS ?= $(Q6_TILE_BASE)/signoff_views

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# Each copy is revision 2's copy in build/r2 with the patch of q6/ applied
# after it; its stamp holds the hashes of the patched files.
Q6_RTL_PATCH   ?= q6/rtl.patch
Q6_TB_PATCH    ?= q6/tb.patch
Q6_MODEL_PATCH ?= q6/model.patch

define q6_copy
$(Q6_SRC)/$(1).inputs: $(2) $(R2_SRC)/$(1)/PATCHED FORCE
	$$(stamp)
$(Q6_SRC)/$(1)/PATCHED: $(Q6_SRC)/$(1).inputs
	rm -rf $(Q6_SRC)/$(1)
	mkdir -p $(Q6_SRC)
	cp -r $(R2_SRC)/$(1) $(Q6_SRC)/$(1)
	rm -f $(Q6_SRC)/$(1)/PATCHED
	patch -p1 -s -E -d $(Q6_SRC) --fuzz=0 --no-backup-if-mismatch < $(2)
	cd $(Q6_SRC) && find $(1) -type f ! -name PATCHED | sort | xargs sha256sum > $(1)/PATCHED
endef
$(eval $(call q6_copy,rtl,$(Q6_RTL_PATCH)))
$(eval $(call q6_copy,tb,$(Q6_TB_PATCH)))
$(eval $(call q6_copy,model,$(Q6_MODEL_PATCH)))

# The test cases at ROWS = 6, written by the patched model
$(Q6_SRC)/tests/cases/GENERATED: $(Q6_SRC)/model/PATCHED
	rm -rf $(Q6_SRC)/tests/cases
	cd $(Q6_SRC) && python3 model/gen_cases.py > /dev/null
	cd $(Q6_SRC) && find tests/cases -type f ! -name GENERATED | sort | xargs sha256sum > tests/cases/GENERATED

.PHONY: q6-rtl q6-sources q6-model-rows4
q6-rtl: $(Q6_SRC)/rtl/PATCHED
q6-sources: $(Q6_SRC)/rtl/PATCHED $(Q6_SRC)/tb/PATCHED $(Q6_SRC)/tests/cases/GENERATED

# The q6 model at ROWS = 4 writes revision 2's cases byte for byte.
q6-model-rows4: $(Q6_SRC)/model/PATCHED $(R2_SRC)/tests/cases/GENERATED
	rm -rf $(Q6_SRC)/rows4
	cd $(Q6_SRC) && python3 model/gen_cases.py --rows 4 --output rows4 > /dev/null
	diff -r -x GENERATED $(Q6_SRC)/rows4 $(R2_SRC)/tests/cases
	@echo "q6-model-rows4: the model at ROWS = 4 writes revision 2's cases"

# $(call q6_make,TARGETS): the Makefile's rules on the derivative's folders
q6_make = $(MAKE) --no-print-directory GRADE=q6 GRADE_PERIOD=1176 \
  TILE=$(Q6_TILE) TOP=$(Q6_TOP) TILE_MODULE=attn_tile_q6 TOP_MODULE=mushroom_attn_q6 \
  TILE_DESIGN=$(Q6_TILE_DESIGN) TOP_DESIGN=$(Q6_DESIGN) \
  TILE_SIGNOFF=$(Q6_TILE_SIGNOFF) CHECK_TOP_SIGNOFF=$(Q6_TOP_SIGNOFF) TOP_TILE_VIEWS=$(Q6_VIEWS) \
  TILE_ROUTED=$(Q6_TILE_BASE) CHECK_TOP=$(Q6_TOP_BASE) CHECK_TOP_SYNTH=$(Q6_TOP)/synth.v \
  CHECK_TOP_CHAINS=$(Q6_TOP)/gplace.log CHECK_TOP_RTL='$$(call design_files,$(Q6_DESIGN))' \
  CHECK_TB=$(Q6_SRC)/tb/mushroom_attn_tb.sv CHECK_CASES=+cases=$(Q6_SRC)/tests/cases/ \
  CHECKS=$(Q6_CHECKS) SPARE_PROBES=1 $(1)

# -----------------------------------------------------------------------------
# Tile
# -----------------------------------------------------------------------------

.PHONY: q6-tile-synth q6-tile-place q6-tile-flow
q6-tile-synth: q6-rtl
	$(call q6_make,$(Q6_TILE)/synth.v)

q6-tile-place: q6-rtl
	$(call q6_make,$(Q6_TILE)/place.odb)

q6-tile-flow: q6-rtl
	$(call q6_make,$(Q6_TILE)/final.def $(Q6_TILE)/final.gds $(Q6_TILE)/views/attn_tile_q6.lef)

# CI: the tile through placement, held to its constraints and targets, then
# routed for the views that the top's synthesis reads
.PHONY: q6-ci-flow
q6-ci-flow: q6-rtl
	$(call q6_make,check-tile)
	$(call q6_make,$(Q6_TILE)/views/attn_tile_q6.lef)

# Spare islands in the routed tile, as in revision 2, with the derivative's
# settings
$(Q6_TILE_BASE)/% $(Q6_TOP_BASE)/%: export GRADE = q6
$(Q6_TILE_BASE)/% $(Q6_TOP_BASE)/%: export TILE_MODULE = attn_tile_q6
$(eval $(call spare_base,tile,$(Q6_TILE_BASE),$(Q6_TILE)/final.odb,$(Q6_TILE)/final.odb))

$(Q6_TILE_BASE)/gds.inputs: $(Q6_TILE_BASE)/final.def flow/common/gds.py FORCE
	$(stamp)
$(Q6_TILE_BASE)/final.gds: $(Q6_TILE_BASE)/gds.inputs
	$(GDS_PYTHON) flow/common/gds.py $(Q6_TILE_BASE)/final.def $@ > $(Q6_TILE_BASE)/gds.log 2>&1

.PHONY: q6-tile
q6-tile: q6-tile-flow
	$(MAKE) --no-print-directory $(Q6_TILE_BASE)/final.gds

# Views of the tile base on its sign-off parasitics, one corner a session,
# for the top
$(Q6_VIEWS).inputs: $(Q6_TILE_BASE)/final.odb \
    $(foreach corner,$(TILE_CORNERS),$(Q6_TILE_SIGNOFF)/parasitics/$(corner).spef) \
    $(FLOW_HOOK_FILES) $(TIMER_HOOK_FILES) flow/tile/handoff_views.tcl flow/tile/settings.tcl \
    flow/grades/q6.tcl $(LIBRARIES) FORCE
	$(stamp)
$(Q6_VIEWS)/attn_tile_q6.lef: $(Q6_VIEWS).inputs
	rm -rf $(Q6_VIEWS)
	$(foreach corner,$(TILE_CORNERS),\
	  GRADE=q6 CORNER=$(corner) OUT=$(Q6_VIEWS) BUILD_DIR=$(Q6_TILE_BASE) \
	  SPEF=$(Q6_TILE_SIGNOFF)/parasitics/$(corner).spef \
	  $(call layout,$(Q6_TILE_BASE)/signoff_views_$(corner).log,flow/tile/handoff_views.tcl);)

.PHONY: q6-tile-views
q6-tile-views: $(Q6_VIEWS)/attn_tile_q6.lef

# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------

# Trials may pass Q6_TOP_VIEWS=$(Q6_TILE)/views, the flow's own tile views,
# before the tile is signed off.
Q6_TOP_VIEWS ?= $(Q6_VIEWS)

.PHONY: q6-top-synth q6-top-place q6-top-grt q6-top-flow
q6-top-synth: q6-rtl
	$(call q6_make,$(Q6_TOP)/synth.v)

q6-top-place: q6-rtl $(Q6_TOP_VIEWS)/attn_tile_q6.lef
	$(call q6_make,$(Q6_TOP)/place.odb TOP_TILE_VIEWS=$(Q6_TOP_VIEWS))

q6-top-grt: q6-rtl $(Q6_TOP_VIEWS)/attn_tile_q6.lef
	$(call q6_make,$(Q6_TOP)/grt.odb TOP_TILE_VIEWS=$(Q6_TOP_VIEWS))

q6-top-flow: q6-rtl $(Q6_TOP_VIEWS)/attn_tile_q6.lef
	$(call q6_make,$(Q6_TOP)/final.odb TOP_TILE_VIEWS=$(Q6_TOP_VIEWS))

# Spare islands in the routed top, whose stages read the tile views that
# the top was built on
$(Q6_TOP_BASE)/%: export TILE_VIEWS = $(Q6_TOP_VIEWS)
$(eval $(call spare_base,top,$(Q6_TOP_BASE),$(Q6_TOP)/final.odb,$(Q6_TOP)/final.odb))
$(Q6_TOP_BASE)/spares.inputs $(Q6_TOP_BASE)/held_route.inputs $(Q6_TOP_BASE)/final.inputs: \
    $(Q6_TOP_VIEWS)/attn_tile_q6.lef

$(Q6_TOP_BASE)/gds.inputs: $(Q6_TOP_BASE)/final.def $(Q6_TILE_BASE)/final.gds $(Q6_TOP_VIEWS)/attn_tile_q6.lef \
    flow/top/gds.py FORCE
	$(stamp)
$(Q6_TOP_BASE)/final.gds: $(Q6_TOP_BASE)/gds.inputs
	$(GDS_PYTHON) flow/top/gds.py $(Q6_TOP_BASE)/final.def $(Q6_TILE_BASE)/final.gds $@ > $(Q6_TOP_BASE)/gds.log 2>&1

.PHONY: q6-top
q6-top: q6-top-flow
	$(MAKE) --no-print-directory $(Q6_TOP_BASE)/final.gds

# Supply feed points of the top's configuration, from its grid
.PHONY: q6-bumps
q6-bumps: $(Q6_TOP)/pdn.odb
	python3 scripts/bump_sources.py $(Q6_TOP)/pdn.def --update signoff/mushroom_attn_q6.toml

# -----------------------------------------------------------------------------
# Checks of the first pass
# -----------------------------------------------------------------------------

# Flat timing at SS and FF in both modes with the round trip, on sign-off's
# netlists and parasitics of both levels
.PHONY: q6-flat-timing q6-reach
q6-flat-timing:
	$(call q6_make,flat-timing)

# Every spare pin routed to around every held wire, in both bases, and the
# probe with one tile island moved under M2 wires
q6_reach = $(MAKE) --no-print-directory REACH_LEVEL=$(1) REACH_DEF=$(2)/final.def REACH_SPARES=$(2)/spares.txt \
  REACH_TILE_VIEWS=$(Q6_VIEWS) REACH_OUT=$(Q6_CHECKS)/spare_reach_$(1) GRADE=q6 TILE_MODULE=attn_tile_q6 $(3)

q6-reach:
	status=0; \
	$(call q6_reach,tile,$(Q6_TILE_BASE),spare-reach spare-reach-probe) || status=1; \
	$(call q6_reach,top,$(Q6_TOP_BASE),spare-reach) || status=1; \
	exit $$status

# Layout pictures of both bases with their spares in red
.PHONY: q6-pictures
q6-pictures: $(Q6_TILE_BASE)/final.def $(Q6_TOP_BASE)/final.def $(Q6_VIEWS)/attn_tile_q6.lef
	$(GDS_PYTHON) scripts/layout_picture.py $(Q6_TILE_BASE)/final.def doc/images/attn_tile_q6_spares.png \
	  --width 500 --mark '^spare_'
	$(GDS_PYTHON) scripts/layout_picture.py $(Q6_TOP_BASE)/final.def doc/images/mushroom_attn_q6_spares.png \
	  --lef $(Q6_VIEWS)/attn_tile_q6.lef --width 800 --mark '^spare_' --cells-only

# The floorplan and scan targets of both levels: utilization with spares,
# channels, aspect, pin sides, macro orientation, chains and SLVT share
.PHONY: q6-floorplan-targets
q6-floorplan-targets:
	$(call q6_make,floorplan-targets)

# -----------------------------------------------------------------------------
# First pass
# -----------------------------------------------------------------------------

# Both q6 levels from committed files: the tile built and signed off, its
# views written on sign-off's parasitics, the top built on them and signed
# off, then the checks of the first pass. The q6 levels are not part of make
# signoff yet.
.PHONY: q6-tile-signoff q6-top-signoff q6-first-pass
q6-tile-signoff: q6-sources
	$(MAKE) --no-print-directory q6-tile
	$(call signoff_config,attn_tile_q6)

q6-top-signoff: q6-sources
	$(MAKE) --no-print-directory q6-tile-views
	$(MAKE) --no-print-directory q6-top
	$(call signoff_config,mushroom_attn_q6)

q6-first-pass:
	status=0; \
	$(MAKE) --no-print-directory q6-tile-signoff || status=1; \
	$(MAKE) --no-print-directory q6-top-signoff || status=1; \
	for target in q6-flat-timing q6-floorplan-targets q6-reach q6-short-job-probe; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# The short-job probe: three jobs of 8 blocks, shorter than the smallest job
# that hides the next tile's load, on the bench that the top's sign-off
# built. It must fail the bound on block_cycles.
Q6_BENCH := $(Q6_TOP_SIGNOFF)/bench/obj/bench

.PHONY: q6-short-job-probe
q6-short-job-probe:
	mkdir -p $(Q6_CHECKS)
	test -x $(Q6_BENCH) || { echo "q6-short-job-probe: no bench at $(Q6_BENCH), run the top's sign-off first"; exit 1; }
	if $(Q6_BENCH) +verilator+seed+1 +test=short_job +cases=$(Q6_SRC)/tests/cases/ +period_ns=1.176 \
	    > $(Q6_CHECKS)/short_job.log 2>&1; then \
	  echo "q6-short-job-probe: PASSED, see $(Q6_CHECKS)/short_job.log"; exit 1; \
	elif grep -q "BENCH FAIL block_cycles" $(Q6_CHECKS)/short_job.log; then \
	  echo "q6-short-job-probe: failed as it must ($$(grep -h -m1 'BENCH FAIL' $(Q6_CHECKS)/short_job.log))"; \
	else echo "q6-short-job-probe: failed, but not on block_cycles, see $(Q6_CHECKS)/short_job.log"; exit 1; fi

# -----------------------------------------------------------------------------
# Integration notes
# -----------------------------------------------------------------------------

# Spare map of both q6 levels with its cell lists, and the tables of the
# top's hand-off views as they stand
.PHONY: q6-integration-tables
q6-integration-tables: $(Q6_TILE_BASE)/final.def $(Q6_TOP_BASE)/final.def
	python3 scripts/spare_map.py --tile $(Q6_TILE_BASE)/final.def --top $(Q6_TOP_BASE)/final.def \
	  --csv doc/spares --tile-csv attn_tile_q6.csv --top-csv mushroom_attn_q6.csv --label 'q6 derivative' \
	  --update doc/integration.rst
	python3 scripts/liberty_summary.py build/handoff_q6/mushroom_attn_q6_SS.lib build/handoff_q6/mushroom_attn_q6_FF.lib \
	  --grade q6 --update doc/integration.rst
