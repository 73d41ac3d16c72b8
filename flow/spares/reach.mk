# -----------------------------------------------------------------------------
# reach.mk : spare pins routed to around held wires
# -----------------------------------------------------------------------------

# Included by the Makefile after flow/rev2/rev2.mk. The base is read as it
# stands and never rebuilt here. For the top base give REACH_LEVEL=top and
# that base's final.def and spares.txt.

REACH_LEVEL        ?= tile
REACH_DEF          ?= $(R2_TILE)/final.def
REACH_SPARES       ?= $(R2_TILE)/spares.txt
REACH_OUT          ?= $(R2_CHECKS)/spare_reach
REACH_TILE_VIEWS   ?= $(R2_VIEWS)
REACH_PROBE_ISLAND ?= spare_07

# $(call reach,FOLDER,DEF,SPARES): the check on one layout, its report in
# FOLDER/reach.rpt
reach = LEVEL=$(REACH_LEVEL) BUILD_DIR=$(1) DEF_IN=$(2) SPARES=$(3) REPORT=$(1)/reach.rpt \
  TILE_VIEWS=$(REACH_TILE_VIEWS) $(call layout,$(1)/reach.log,flow/spares/reach.tcl)

# $(call reach_lines,FOLDER): the report's islands, counts and failures, or
# a failure if it has no count line
reach_lines = if grep -q "^reach: " $(1)/reach.rpt 2>/dev/null; then \
    grep -E "^(island |route: |reach: |FAIL )" $(1)/reach.rpt; \
  else echo "FAIL no report, see $(1)/reach.log"; status=1; fi

.PHONY: spare-reach spare-reach-probe

spare-reach:
	rm -rf $(REACH_OUT)/base
	mkdir -p $(REACH_OUT)/base
	status=0; start=$$(date +%s); \
	$(call reach,$(REACH_OUT)/base,$(REACH_DEF),$(REACH_SPARES)) || status=1; \
	{ echo "$(REACH_LEVEL) $(REACH_DEF), $$(( $$(date +%s) - start )) s"; \
	  $(call reach_lines,$(REACH_OUT)/base); } > $(REACH_OUT)/spare_reach.summary; \
	$(call verdict,spare reach,$(REACH_OUT)/spare_reach.summary)

# A copy of the base with one island moved under M2 signal wires, on which
# the check must fail and name that island
spare-reach-probe: PROBES = $(REACH_OUT)/probe
spare-reach-probe:
	rm -rf $(PROBES)
	mkdir -p $(PROBES)/damaged
	status=0; start=$$(date +%s); \
	LEVEL=$(REACH_LEVEL) DEF_IN=$(REACH_DEF) ISLAND=$(REACH_PROBE_ISLAND) DEF_OUT=$(PROBES)/damaged/final.def \
	  SPARES_OUT=$(PROBES)/damaged/spares.txt TILE_VIEWS=$(REACH_TILE_VIEWS) \
	  $(call layout,$(PROBES)/break_island.log,flow/spares/break_island.tcl) || status=1; \
	{ echo "$(REACH_LEVEL) $(REACH_DEF), $(REACH_PROBE_ISLAND) moved"; \
	  grep -h "^break_island.tcl: " $(PROBES)/break_island.log || echo "FAIL no damaged copy, see $(PROBES)/break_island.log"; \
	  $(call probe_for,spare_reach_moved_island,$(REACH_PROBE_ISLAND),\
	    $(call reach,$(PROBES)/damaged,$(PROBES)/damaged/final.def,$(PROBES)/damaged/spares.txt); \
	    code=$$?; $(call reach_lines,$(PROBES)/damaged); exit $$code); \
	  grep -h -E "^(island $(REACH_PROBE_ISLAND) |route: |reach: )" $(PROBES)/damaged/reach.rpt || true; \
	  echo "$$(( $$(date +%s) - start )) s"; \
	} > $(PROBES)/spare_reach_probe.summary; \
	$(call verdict,spare reach probe,$(PROBES)/spare_reach_probe.summary)
