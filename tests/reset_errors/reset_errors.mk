# -----------------------------------------------------------------------------
# reset_errors.mk : core reset and ERRORS, run in simulation
# -----------------------------------------------------------------------------

# Included by the Makefile. The testbench runs on the RTL of mushroom_attn
# (revision 0 with the cfg pin guard) and on the run-time cell models of the
# checks, every case in one run.

RESET_ERRORS_TIMEOUT ?= 600
RESET_ERRORS_OUT     := build/reset_errors
RESET_ERRORS_BENCH   := tests/reset_errors/reset_errors_tb.sv
RESET_ERRORS_CASES   := tag kv q codes bias start nan
RESET_ERRORS_FAULT   := tests/faults/error_kv_reset.patch

# $(call reset_errors_run,LOG,RTL): the testbench on that RTL
reset_errors_run = timeout $(RESET_ERRORS_TIMEOUT) $(call simulate,$(1),reset_errors_tb,$(CHECKS)/cells.v \
  $(2) $(MACRO_MODELS) $(RESET_ERRORS_BENCH) +period_ns=1.176)

# $(call reset_errors_judge,LOG): 0 when the log holds a line for every case
# and ends on the pass line, with no failure
reset_errors_judge = grep -q "BENCH FAIL" $(1) && exit 1; \
  for name in $(RESET_ERRORS_CASES); do \
    grep -q "^reset_errors_tb: case $$name, " $(1) || { echo "FAIL no result for case $$name"; exit 1; }; \
  done; \
  [ "$$(grep "BENCH" $(1) | tail -n 1)" = "BENCH PASS" ]

.PHONY: reset-errors-sources reset-errors reset-errors-probe

# The sources are made in a second call, so that the RTL list is read only
# once they exist.
reset-errors-sources:
	$(MAKE) --no-print-directory guard-sources $(CHECKS)/cells.v

reset-errors: reset-errors-sources
	mkdir -p $(RESET_ERRORS_OUT)
	rm -f $(RESET_ERRORS_OUT)/reset_errors.log $(RESET_ERRORS_OUT)/reset_errors.summary
	status=0; code=0; \
	[ -n "$(strip $(REV0G_RTL))" ] || { echo "FAIL no RTL listed in $(REV0G_DESIGN)"; exit 1; }; \
	$(call reset_errors_run,$(RESET_ERRORS_OUT)/reset_errors.log,$(REV0G_RTL)) || code=$$?; \
	{ grep -h "^reset_errors_tb: \|^BENCH" $(RESET_ERRORS_OUT)/reset_errors.log; \
	  [ $$code = 0 ] || echo "FAIL the simulator ended with exit $$code"; \
	  ( $(call reset_errors_judge,$(RESET_ERRORS_OUT)/reset_errors.log) ) || echo "FAIL see $(RESET_ERRORS_OUT)/reset_errors.log"; \
	} > $(RESET_ERRORS_OUT)/reset_errors.summary; \
	grep -q "^FAIL" $(RESET_ERRORS_OUT)/reset_errors.summary && status=1; \
	$(call verdict,reset errors,$(RESET_ERRORS_OUT)/reset_errors.summary)

# The testbench must fail in the K/V case on the guarded RTL with the reset
# of the K/V error flag removed. The fault is written for rtl/ and applied to
# a copy of the guarded RTL, which leaves attn_load.sv as it is.
RESET_ERRORS_PROBE := $(RESET_ERRORS_OUT)/probe
reset-errors-probe: reset-errors-sources
	rm -rf $(RESET_ERRORS_PROBE)
	mkdir -p $(RESET_ERRORS_PROBE)
	cp -r $(REV0G_SRC)/rtl $(RESET_ERRORS_PROBE)/rtl
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(RESET_ERRORS_PROBE) < $(RESET_ERRORS_FAULT)
	status=0; log=$(RESET_ERRORS_PROBE)/error_kv_reset.log; \
	$(call reset_errors_run,$$log,$(patsubst $(REV0G_SRC)/%,$(RESET_ERRORS_PROBE)/%,$(REV0G_RTL))) || true; \
	if grep -q "^BENCH FAIL kv " $$log; then \
	  echo "error_kv_reset: failed as it must ($$(grep -m1 "^BENCH FAIL" $$log))"; \
	elif ( $(call reset_errors_judge,$$log) ); then \
	  echo "error_kv_reset: the testbench passed the faulty RTL, see $$log"; status=1; \
	else \
	  echo "error_kv_reset: failed for another reason, see $$log"; status=1; \
	fi > $(RESET_ERRORS_PROBE)/probe.summary; \
	$(call verdict,reset errors probe,$(RESET_ERRORS_PROBE)/probe.summary)
