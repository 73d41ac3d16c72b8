# -----------------------------------------------------------------------------
# transfer.mk : register transfers caught by a reset, measured in simulation
# -----------------------------------------------------------------------------

# Included by the Makefile. The testbench runs on the RTL of register map
# revision 1 with the cfg pin guard (flow/guard/guard.mk) and on the
# run-time cell models of the checks.

TRANSFER_PERIOD  ?= 1176
TRANSFER_ARGS    ?=
TRANSFER_TIMEOUT ?= 600
TRANSFER_OUT     := build/transfer
TRANSFER_BENCH   := tests/transfer/reset_transfer_tb.sv
TRANSFER_REPORT   = $(TRANSFER_OUT)/reset_transfer_$(TRANSFER_PERIOD).rpt
TRANSFER_LOG      = $(TRANSFER_OUT)/reset_transfer_$(TRANSFER_PERIOD).log

# $(call transfer_run,LOG,REPORT,WORDS): the testbench on that RTL
transfer_run = timeout $(TRANSFER_TIMEOUT) $(call simulate,$(1),reset_transfer_tb,$(CHECKS)/cells.v \
  $(REV1G_RTL) $(MACRO_MODELS) $(TRANSFER_BENCH) +report=$(2) $(3))

.PHONY: transfer-sources reset-transfer reset-transfer-probe

# The sources are made in a second call, so that the RTL list is read only
# once they exist.
transfer-sources:
	$(MAKE) --no-print-directory guard-sources $(CHECKS)/cells.v

# Outcome of a transfer caught by each reset at every rel, for core_clk at
# TRANSFER_PERIOD ps. The report holds the testbench's verdict, and a run that
# ends early or writes no verdict fails.
reset-transfer: transfer-sources
	mkdir -p $(TRANSFER_OUT)
	rm -f $(TRANSFER_REPORT) $(TRANSFER_LOG)
	status=0; code=0; \
	[[ "$(TRANSFER_PERIOD)" =~ ^[1-9][0-9]*$$ ]] || { echo "FAIL TRANSFER_PERIOD '$(TRANSFER_PERIOD)' is no period in ps"; exit 1; }; \
	[ -n "$(strip $(REV1G_RTL))" ] || { echo "FAIL no RTL listed in $(REV1G_DESIGN)"; exit 1; }; \
	$(call transfer_run,$(TRANSFER_LOG),$(TRANSFER_REPORT),+period_ps=$(TRANSFER_PERIOD) $(TRANSFER_ARGS)) \
	  || { code=$$?; status=1; }; \
	if ! grep -q "^reset_transfer_tb: PASS$$" $(TRANSFER_REPORT) 2>/dev/null; then \
	  status=1; \
	  grep -q "^reset_transfer_tb: FAIL" $(TRANSFER_REPORT) 2>/dev/null \
	    || echo "FAIL no verdict from the testbench (exit $$code), see $(TRANSFER_LOG)" >> $(TRANSFER_REPORT); \
	fi; \
	$(call verdict,reset transfer,$(TRANSFER_REPORT))

# The testbench must fail when it is given a wrong expectation for a short sweep.
TRANSFER_PROBE      := $(TRANSFER_OUT)/probe
TRANSFER_PROBE_ARGS := +period_ps=$(TRANSFER_PERIOD) +cases=cfg +phases=2 +min_runs=1 +expect=cfg.lost:0-1
reset-transfer-probe: transfer-sources
	mkdir -p $(TRANSFER_PROBE)
	rm -f $(TRANSFER_PROBE)/*
	status=0; \
	if $(call transfer_run,$(TRANSFER_PROBE)/wrong_expectation.log,$(TRANSFER_PROBE)/wrong_expectation.rpt,$(TRANSFER_PROBE_ARGS)); then \
	  echo "wrong_expectation: PASSED a wrong expectation, see $(TRANSFER_PROBE)/wrong_expectation.rpt"; status=1; \
	elif grep -q "^FAIL cfg_rst_n alone: 'Not performed, no acknowledge' at rel" $(TRANSFER_PROBE)/wrong_expectation.rpt; then \
	  echo "wrong_expectation: failed as it must ($$(grep -m1 "^FAIL" $(TRANSFER_PROBE)/wrong_expectation.rpt))"; \
	else \
	  echo "wrong_expectation: failed for another reason, see $(TRANSFER_PROBE)/wrong_expectation.log"; status=1; \
	fi > $(TRANSFER_PROBE)/probe.summary; \
	$(call verdict,reset transfer probe,$(TRANSFER_PROBE)/probe.summary)
