# -----------------------------------------------------------------------------
# power.mk : power of signed-off levels by class, unit and Vt
# -----------------------------------------------------------------------------

# Included by the Makefile after its probe and verdict macros. The sign-off
# folders are read only.

POWER_RUNS    ?= $(SIGNOFF_OUT)/attn_tile-r2 $(SIGNOFF_OUT)/mushroom_attn-r2
POWER_COMPARE ?=
POWER_LIMITS  ?= signoff/mushroom_attn.limits.toml
POWER_OUT     ?= build/power

power_script = python3 scripts/power_breakdown.py

# -----------------------------------------------------------------------------
# Breakdown
# -----------------------------------------------------------------------------

# POWER_COMPARE takes OLD:NEW pairs of folders, such as
# build/signoff/mushroom_attn-r2:build/signoff/mushroom_attn-lp.
.PHONY: power-breakdown power-breakdown-probe
power-breakdown:
	mkdir -p $(POWER_OUT)
	status=0; \
	$(power_script) $(POWER_RUNS) $(addprefix --compare ,$(POWER_COMPARE)) --limits $(POWER_LIMITS) \
	  --rst $(POWER_OUT)/breakdown.rst --json $(POWER_OUT)/breakdown.json --text-dir $(POWER_OUT) \
	  > $(POWER_OUT)/breakdown.summary || status=1; \
	$(call verdict,power breakdown,$(POWER_OUT)/breakdown.summary)

# -----------------------------------------------------------------------------
# Probes
# -----------------------------------------------------------------------------

# Each probe runs on a copy of one sign-off folder with one input damaged,
# and must fail on the rule that it breaks.
POWER_PROBE_RUN ?= $(SIGNOFF_OUT)/attn_tile-r2
power-breakdown-probe: PROBES = $(POWER_OUT)/probes

# $(call power_copy,NAME): the files of the probe run that the script reads
power_copy = mkdir -p $(PROBES)/$(1)/power $(PROBES)/$(1)/layout && \
  cp $(POWER_PROBE_RUN)/report.json $(PROBES)/$(1)/ && \
  cp $(POWER_PROBE_RUN)/power/instances.tsv $(POWER_PROBE_RUN)/power/mode.sdc $(PROBES)/$(1)/power/ && \
  cp $(POWER_PROBE_RUN)/layout/final.v $(PROBES)/$(1)/layout/

power_table = $(POWER_PROBE_RUN)/power/instances.tsv

power-breakdown-probe:
	rm -rf $(PROBES)
	mkdir -p $(PROBES)
	$(call power_copy,total_doubled)
	awk 'BEGIN { FS = OFS = "\t" } !done && $$2 ~ /^SDFHx1_/ { $$6 = 2 * $$6; done = 1 } 1' \
	  $(power_table) > $(PROBES)/total_doubled/power/instances.tsv
	$(call power_copy,row_dropped)
	awk -F '\t' '!done && $$2 ~ /^SDFHx1_/ { done = 1; next } 1' \
	  $(power_table) > $(PROBES)/row_dropped/power/instances.tsv
	$(call power_copy,unparsed_line)
	awk 'BEGIN { FS = OFS = "\t" } NR == 2000 { $$5 = "n/a" } 1' \
	  $(power_table) > $(PROBES)/unparsed_line/power/instances.tsv
	$(call power_copy,unknown_master)
	awk 'BEGIN { FS = OFS = "\t" } !done && $$2 ~ /^SDFHx1_/ { $$2 = "SDFHx1_ASAP7_75t_Q"; done = 1 } 1' \
	  $(power_table) > $(PROBES)/unknown_master/power/instances.tsv
	$(call power_copy,changed_header)
	sed -i '1s/total_w/total_mw/' $(PROBES)/changed_header/power/instances.tsv
	$(call power_copy,missing_table)
	rm $(PROBES)/missing_table/power/instances.tsv
	$(call power_copy,missing_figure)
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); \
	  del report['figures']['leakage_power_mw']; json.dump(report, open(sys.argv[1], 'w'))" \
	  $(PROBES)/missing_figure/report.json
	$(call power_copy,total_raised)
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); \
	  report['figures']['power_mw'] *= 1.002; json.dump(report, open(sys.argv[1], 'w'))" \
	  $(PROBES)/total_raised/report.json
	status=0; { \
	$(call probe_for,total_doubled,not internal + switching + leakage,$(power_script) $(PROBES)/total_doubled); \
	$(call probe_for,row_dropped,placed cells,$(power_script) $(PROBES)/row_dropped); \
	$(call probe_for,unparsed_line,does not parse,$(power_script) $(PROBES)/unparsed_line); \
	$(call probe_for,unknown_master,in no class,$(power_script) $(PROBES)/unknown_master); \
	$(call probe_for,changed_header,header,$(power_script) $(PROBES)/changed_header); \
	$(call probe_for,missing_table,No such file,$(power_script) $(PROBES)/missing_table); \
	$(call probe_for,missing_figure,figure leakage_power_mw missing,$(power_script) $(PROBES)/missing_figure); \
	$(call probe_for,total_raised,classes added up,$(power_script) $(PROBES)/total_raised); \
	$(call probe_for,top_without_limits,no stated power,$(power_script) $(SIGNOFF_OUT)/mushroom_attn-r2); \
	} > $(PROBES)/probes.summary; \
	$(call verdict,power breakdown probes,$(PROBES)/probes.summary)
