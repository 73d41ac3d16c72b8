# -----------------------------------------------------------------------------
# eco.mk : revision 1 of the 850 MHz product and its top
# -----------------------------------------------------------------------------

# Included by the Makefile after its own rules, whose stamps it uses.
# Revision 1 is a patch of the checkout's folders (eco/, in build/eco). Its
# top, mushroom_attn-eco, lays revision 1 with the cfg pin guard
# (flow/guard/guard.mk) out afresh by the Makefile's own rules, in the
# floorplan of mushroom_attn and on the released tile.

ECO        ?= build/mushroom_attn_eco
ECO_SRC    ?= build/eco
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_RTL     = $(call design_files,$(ECO_DESIGN))

# The tile's views and layout are taken as they stand once built. Named as
# plain prerequisites they would be rebuilt whenever a flow script or hook
# changed.
TILE_FILES := $(TILE)/views/attn_tile_SS.lib $(TILE)/views/attn_tile.lef $(TILE)/final.gds
built_once  = $(foreach file,$(1),$(if $(wildcard $(file)),,$(file)))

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
# Top
# -----------------------------------------------------------------------------

# The Makefile's rules on the top's folder, design list and checks, for its
# layout and for the checks after sign-off, with the settings of the tops
# with wait counters (flow/grades/waits.tcl) and the product's mode files
# The released tile is taken as it stands (make -o), in every stage that a
# layout step or a check reads: its stamps do not list these settings.
ECO_KEEP := $(addprefix -o ,$(addprefix $(TILE)/,synth.v floorplan.odb pdn.odb gplace.odb place.odb place.def \
  cts.odb grt.odb route.odb final.odb final.def final.v final.gds) $(TILE)/views/attn_tile.lef \
  $(TILE)/views/attn_tile_SS.lib $(TILE)/views/attn_tile_TT.lib $(TILE)/views/attn_tile_FF.lib)
ECO_VARS = $(ECO_KEEP) GRADE=waits GRADE_SDC= GRADE_PERIOD=1176 \
  TOP=$(ECO) TOP_DESIGN=$(REV1G_DESIGN) CHECK_TOP_SIGNOFF=$(SIGNOFF_OUT)/mushroom_attn-eco \
  CHECK_TOP_RTL='$$(REV1G_RTL)' CHECK_TB=$(REV1G_SRC)/tb/mushroom_attn_tb.sv \
  CHECK_CASES=+cases=$(REV1G_SRC)/tests/cases/
eco_make = $(MAKE) --no-print-directory $(ECO_VARS) $(1)

.PHONY: eco eco-place eco-synth
eco: guard-sources pin-plan $(call built_once,$(TILE_FILES))
	$(call eco_make,$(ECO)/final.gds)

eco-place: guard-sources pin-plan $(call built_once,$(TILE_FILES))
	$(call eco_make,$(ECO)/place.odb)

eco-synth: guard-sources $(call built_once,$(TILE_FILES))
	$(call eco_make,$(ECO)/synth.v)

# Layout pictures of the top
.PHONY: eco-pictures
eco-pictures: $(ECO)/final.def $(TILE)/views/attn_tile.lef
	$(GDS_PYTHON) scripts/layout_picture.py $(ECO)/final.def doc/images/mushroom_attn_eco_final.png \
	  --lef $(TILE)/views/attn_tile.lef --width 640 --cells-only
