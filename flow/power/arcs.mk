# -----------------------------------------------------------------------------
# arcs.mk : tile views compared arc by arc for the top's hold
# -----------------------------------------------------------------------------

# Included by the Makefile. A new tile's FF view is compared with revision
# 2's. The comparison exits 1 when an arc is worse for the top's hold by more
# than the tolerance, and such a change is kept only after the top, timed on
# the new views at global route, still meets hold. It exits 2 when it cannot
# compare (a missing view, an arc in one view only, a table it cannot read).

ARC_OLD       ?= build/attn_tile_r2/signoff_views/attn_tile_FF.lib
ARC_NEW       ?= $(or $(LP_VIEWS),build/attn_tile_lp_base/signoff_views)/attn_tile_FF.lib
ARC_OUT       ?= $(LP_CHECKS)/arc_compare
ARC_TOLERANCE ?= 0.5
# Further options of the comparison, such as --whole for every table point
ARC_WORDS     ?=

# $(call arc_compare,OLD,NEW,STEM): report STEM.rpt and table STEM.tsv
arc_compare = python3 scripts/arc_compare.py $(1) $(2) --tolerance $(ARC_TOLERANCE) $(ARC_WORDS) \
  --report $(3).rpt --table $(3).tsv

.PHONY: arc-compare
arc-compare:
	mkdir -p $(ARC_OUT)
	$(call arc_compare,$(ARC_OLD),$(ARC_NEW),$(ARC_OUT)/arcs)

# -----------------------------------------------------------------------------
# Probes
# -----------------------------------------------------------------------------

# The old view against itself must be clean. A copy with one output's early
# arc 5 ps earlier and one input's hold requirement 5 ps larger must be
# flagged on both arcs, and a copy with one arc removed must fail hard.
ARC_PROBES       := $(ARC_OUT)/probes
ARC_PROBE_OUTPUT ?= nan_seen
ARC_PROBE_INPUT  ?= q_valid
ARC_PROBE_DROP   ?= kv_first

# $(call arc_probe_result,NAME,EXPECTED_EXIT): the verdict on one probe,
# whose exit code is in $$code and whose texts were all found when $$found is 1
arc_probe_result = if [ $$code -eq $(2) ] && [ $$found -eq 1 ]; then \
    echo "$(1): exit $$code as it must ($$(grep -h -m1 -E '^(FAIL|arcs:)' $(ARC_PROBES)/$(1).log))"; \
  else echo "$(1): exit $$code where $(2) was due, or a text missing, see $(ARC_PROBES)/$(1).log"; status=1; fi

.PHONY: arc-compare-probe
arc-compare-probe:
	rm -rf $(ARC_PROBES)
	mkdir -p $(ARC_PROBES)
	python3 scripts/arc_compare.py $(ARC_OLD) --copy $(ARC_PROBES)/earlier.lib \
	  --shift $(ARC_PROBE_OUTPUT):rising_edge:early:-5 --shift $(ARC_PROBE_INPUT):hold_rising:5
	python3 scripts/arc_compare.py $(ARC_OLD) --copy $(ARC_PROBES)/dropped.lib \
	  --drop $(ARC_PROBE_DROP):hold_rising
	status=0; \
	$(call arc_compare,$(ARC_OLD),$(ARC_OLD),$(ARC_PROBES)/same) > $(ARC_PROBES)/same.log 2>&1 \
	  && code=0 || code=$$?; \
	found=0; grep -q -E '^arcs: [1-9][0-9]* compared, 0 worse for hold' \
	  $(ARC_PROBES)/same.log && found=1; \
	$(call arc_probe_result,same,0); \
	$(call arc_compare,$(ARC_OLD),$(ARC_PROBES)/earlier.lib,$(ARC_PROBES)/earlier) > $(ARC_PROBES)/earlier.log 2>&1 \
	  && code=0 || code=$$?; \
	found=0; grep -q -F 'WORSE $(ARC_PROBE_OUTPUT) from core_clk rising_edge early' $(ARC_PROBES)/earlier.log \
	  && grep -q -F 'WORSE $(ARC_PROBE_INPUT) from core_clk hold_rising' $(ARC_PROBES)/earlier.log \
	  && grep -q ' 2 worse for hold' $(ARC_PROBES)/earlier.log && found=1; \
	$(call arc_probe_result,earlier,1); \
	$(call arc_compare,$(ARC_OLD),$(ARC_PROBES)/dropped.lib,$(ARC_PROBES)/dropped) > $(ARC_PROBES)/dropped.log 2>&1 \
	  && code=0 || code=$$?; \
	found=0; grep -q -F 'FAIL arc $(ARC_PROBE_DROP) from core_clk hold_rising is missing in the new view' \
	  $(ARC_PROBES)/dropped.log && found=1; \
	$(call arc_probe_result,dropped,2); \
	exit $$status
