# -----------------------------------------------------------------------------
# eco.mk : layout ECO of the released top
# -----------------------------------------------------------------------------

# Included by the Makefile after its own rules, whose stamps, layout and
# synthesis calls it uses.

ECO        ?= build/mushroom_attn_eco
ECO_SRC    ?= build/eco
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_RTL     = $(call design_files,$(ECO_DESIGN))
ECO_CHECKS ?= $(ECO)/checks

$(ECO)/% eco-%: export BUILD_DIR  = $(ECO)
$(ECO)/% eco-%: export TILE_VIEWS = $(TILE)/views
$(ECO)/% eco-%: export RELEASED   = $(TOP)

# The released top and the tile are taken as they stand once built. Named
# as plain prerequisites they would be rebuilt whenever a flow script or hook
# changed, and the ECO would lose its start.
RELEASED_FILES := $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v
TILE_FILES     := $(TILE)/views/attn_tile_SS.lib $(TILE)/views/attn_tile.lef $(TILE)/final.gds
built_once      = $(foreach file,$(1),$(if $(wildcard $(file)),,$(file)))

# $(call stamp_with,FILES): the stamp over the prerequisites and over FILES,
# which are read but are no prerequisites
define stamp_with
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) $(1) > $@.new.$$$$; \
  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# Each copy is the checkout's folder with its patch applied, and its stamp
# holds the hashes of the patched files.
define patched_copy
$(ECO_SRC)/$(1).inputs: eco/$(1).patch $$(shell find $(1) -type f | sort) FORCE
	$$(stamp)
$(ECO_SRC)/$(1)/PATCHED: $(ECO_SRC)/$(1).inputs
	rm -rf $(ECO_SRC)/$(1)
	mkdir -p $(ECO_SRC)
	cp -r $(1) $(ECO_SRC)/$(1)
	patch -p1 -s -d $(ECO_SRC) --fuzz=0 --no-backup-if-mismatch < eco/$(1).patch
	cd $(ECO_SRC) && find $(1) -type f ! -name PATCHED | sort | xargs sha256sum > $(1)/PATCHED
endef
$(eval $(call patched_copy,rtl))
$(eval $(call patched_copy,tb))
$(eval $(call patched_copy,model))

# The test cases written again by the patched model, which reads the new ID
# and keeps its reserved-address accesses off the new registers
$(ECO_SRC)/tests/cases/GENERATED: $(ECO_SRC)/model/PATCHED
	rm -rf $(ECO_SRC)/tests/cases
	cd $(ECO_SRC) && python3 model/gen_cases.py > /dev/null
	cd $(ECO_SRC) && find tests/cases -type f ! -name GENERATED | sort | xargs sha256sum > tests/cases/GENERATED

$(ECO_DESIGN): design.json scripts/eco_design.py $(ECO_SRC)/rtl/PATCHED $(ECO_SRC)/tb/PATCHED \
    $(ECO_SRC)/tests/cases/GENERATED
	python3 scripts/eco_design.py design.json $(ECO_SRC) --output $@

.PHONY: eco-sources
eco-sources: $(ECO_DESIGN)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# The same script and options as the top, with the tile as a black box
$(ECO)/synth.inputs: $(ECO_DESIGN) $(ECO_SRC)/rtl/PATCHED $(TOP_SDC) tools/synth.tcl \
    $(call built_once,$(TILE_FILES)) FORCE
	$(call stamp_with,$(TILE)/views/attn_tile_SS.lib)
$(ECO)/synth.v: $(ECO)/synth.inputs
	$(call synthesize,$(ECO)/synth.log,design=$(ECO_DESIGN) sdc=constraints/mushroom_attn.func.sdc \
	  out=$(ECO) blackbox=attn_tile boxlib=$(TILE)/views/attn_tile_SS.lib)

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

ECO_SETTINGS := flow/eco/settings.tcl flow/top/settings.tcl $(LIBRARIES)
ECO_CORNERS  := flow/top/corners.tcl
ECO_HOOKS    := $(wildcard $(FLOW_HOOKS)/eco_*.tcl) \
  $(addprefix $(FLOW_HOOKS)/,repair_options.tcl hold_options.tcl route_options.tcl extract.tcl)

# Released chains and cells, read from the released database
$(ECO)/chains.inputs: flow/eco/chains.tcl flow/eco/scan.tcl $(ECO_SETTINGS) \
    $(call built_once,$(RELEASED_FILES) $(TILE_FILES)) FORCE
	$(call stamp_with,$(RELEASED_FILES))
$(ECO)/released_chains.txt $(ECO)/released_cells.txt &: $(ECO)/chains.inputs
	$(call layout,$(ECO)/chains.log,flow/eco/chains.tcl)

# New netlist with scan flops on the released chains
$(ECO)/target.inputs: $(ECO)/synth.v $(ECO)/released_chains.txt flow/eco/target.tcl \
    flow/common/scan_swap.tcl $(ECO_SETTINGS) FORCE
	$(stamp)
$(ECO)/target.v: $(ECO)/target.inputs
	$(call layout,$(ECO)/target.log,flow/eco/target.tcl)

# Released database brought to the new netlist
$(ECO)/netlist.inputs: $(ECO)/target.v $(ECO)/released_cells.txt flow/eco/netlist.tcl \
    flow/eco/cells.tcl $(ECO_HOOKS) $(ECO_SETTINGS) $(ECO_CORNERS) FORCE
	$(stamp)
$(ECO)/netlist.odb: $(ECO)/netlist.inputs
	$(call layout,$(ECO)/netlist.log,flow/eco/netlist.tcl)

# New cells placed, clocked, stitched and repaired
$(ECO)/place.inputs: $(ECO)/netlist.odb flow/eco/place.tcl flow/eco/cells.tcl flow/eco/scan.tcl \
    flow/eco/legalize.tcl $(ECO_HOOKS) $(ECO_SETTINGS) $(ECO_CORNERS) $(TOP_SDC) FORCE
	$(stamp)
$(ECO)/place.odb $(ECO)/scan_chains.log $(ECO)/scan_order.txt &: $(ECO)/place.inputs
	$(call layout,$(ECO)/place.log,flow/eco/place.tcl)

# Incremental global route of the touched nets
$(ECO)/grt.inputs: $(ECO)/place.odb flow/eco/grt.tcl flow/eco/cells.tcl flow/eco/legalize.tcl flow/eco/scan.tcl \
    $(ECO_HOOKS) $(ECO_SETTINGS) $(ECO_CORNERS) $(TOP_SDC) FORCE
	$(stamp)
$(ECO)/grt.odb: $(ECO)/grt.inputs
	$(call layout,$(ECO)/grt.log,flow/eco/grt.tcl)

# Congestion at the mouths on a fresh global route, of the released top and
# of the ECO
$(ECO)/released.congestion.rpt: $(ECO)/chains.inputs flow/eco/congestion.tcl flow/eco/mouths.tcl
	DB=$(TOP)/final.odb REPORT=$@ $(call layout,$(ECO)/released_congestion.log,flow/eco/congestion.tcl)
$(ECO)/congestion.rpt: $(ECO)/grt.odb $(ECO)/released.congestion.rpt flow/eco/congestion.tcl flow/eco/mouths.tcl
	DB=$(ECO)/grt.odb REPORT=$@ $(call layout,$(ECO)/congestion.log,flow/eco/congestion.tcl)
	@echo "released:"; cat $(ECO)/released.congestion.rpt; echo "ECO:"; cat $@

# Detailed route, repair on extracted wires, fill and the routed netlist,
# once the congestion has been read
$(ECO)/route.inputs: $(ECO)/grt.odb $(ECO)/congestion.rpt flow/eco/route.tcl flow/eco/cells.tcl \
    flow/eco/legalize.tcl flow/eco/scan.tcl flow/common/clock_report.tcl flow/top/clock_targets.tcl \
    $(ECO_HOOKS) $(ECO_SETTINGS) $(ECO_CORNERS) $(TOP_SDC) FORCE
	$(stamp)
$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v &: $(ECO)/route.inputs
	$(call layout,$(ECO)/route.log,flow/eco/route.tcl)

$(ECO)/gds.inputs: $(ECO)/final.def flow/top/gds.py $(call built_once,$(TILE_FILES)) FORCE
	$(call stamp_with,$(TILE)/final.gds $(TILE)/views/attn_tile.lef)
$(ECO)/final.gds: $(ECO)/gds.inputs
	$(GDS_PYTHON) flow/top/gds.py $(ECO)/final.def $(TILE)/final.gds $@ > $(ECO)/gds.log 2>&1

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Scan shift through every chain of the ECO netlist, with the tile's chains
# from its own stitching and the top's from the ECO. ECO_NETLIST takes
# another netlist, such as a damaged copy.
ECO_NETLIST ?= $(ECO)/final.v

.PHONY: eco-scan-shift
eco-scan-shift: $(ECO_NETLIST) $(ECO)/scan_chains.log $(call built_once,$(CHECKS)/cells.v)
	mkdir -p $(ECO_CHECKS)/scan
	rm -f $(ECO_CHECKS)/scan/top.log $(ECO_CHECKS)/scan_shift.summary
	status=0; \
	python3 tb/scan/chain_lengths.py top $(TILE)/gplace.log $(ECO)/scan_chains.log \
	  > $(ECO_CHECKS)/scan/top_chains.txt || status=1; \
	$(call simulate,$(ECO_CHECKS)/scan/top.log,scan_shift_tb,$(call sim_parameter,CHAINS,37) \
	  $(CHECKS)/cells.v $(MACRO_MODELS) $(TILE_NETLIST) $(ECO_NETLIST) tb/scan/mushroom_attn_scan_dut.sv \
	  tb/scan/scan_shift_tb.sv +chains=$(ECO_CHECKS)/scan/top_chains.txt) || status=1; \
	{ echo "top (ECO netlist)"; \
	  grep -h "scan_shift_tb:" $(ECO_CHECKS)/scan/top.log | grep -v " PASS$$" || true; \
	  grep -h "all [0-9]* chains PASS" $(ECO_CHECKS)/scan/top.log || { echo "FAIL see $(ECO_CHECKS)/scan/top.log"; status=1; }; \
	} >> $(ECO_CHECKS)/scan_shift.summary; \
	$(call verdict,eco scan shift,$(ECO_CHECKS)/scan_shift.summary)

# Close-ups of the ECO top at the two mouths and at the counters, with the
# cells that the released top lacks in red
eco_picture = $(GDS_PYTHON) scripts/layout_picture.py $(ECO)/final.def doc/images/$(1).png \
  --lef $(TILE)/views/attn_tile.lef --width 500 --window $(2) --new-since $(TOP)/final.def --cells-only
.PHONY: eco-pictures
eco-pictures: $(ECO)/final.def $(TOP)/final.def $(TILE)/views/attn_tile.lef
	$(call eco_picture,eco_north_mouth,128 276 142 290)
	$(call eco_picture,eco_south_mouth,128 21 142 35)
	$(call eco_picture,eco_counters,0 158 50 200)

# Sign-off of the ECO against its own configuration
ECO_SIGNOFF_OUT ?= $(ECO)/signoff

.PHONY: eco eco-signoff
eco: $(ECO)/final.gds

eco-signoff: $(ECO)/final.gds $(ECO_DESIGN) $(ECO_SRC)/tb/PATCHED
	signoff run -j $(THREADS) signoff/mushroom_attn_eco.toml --out $(ECO_SIGNOFF_OUT) | tee $(ECO)/signoff.log
	grep -q '^SIGNOFF PASS' $(ECO)/signoff.log
