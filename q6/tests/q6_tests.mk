# -----------------------------------------------------------------------------
# q6_tests.mk : q6 limit cases, reset runs and tile gating bench
# -----------------------------------------------------------------------------

# Can be included by the Makefile after flow/q6/q6.mk, or run alone from the
# repository root with make -f. Every target reads the patched copies that
# make q6-sources writes. The benches are built with Verilator, as sign-off
# builds them, except the four-state runs at the end of the reset section.

Q6_SRC        ?= build/q6
Q6_TESTS_OUT  ?= build/q6_tests
Q6_TESTS_JOBS ?= 4
Q6_TESTS_CLK  ?= 1.176

Q6_TESTS_RTL   = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/mushroom_attn_q6.json'))['files']))")
Q6_TESTS_TILE  = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/attn_tile_q6.json'))['files']))")
Q6_TESTS_MACROS := tb/macros/fakeram7_256x32.v tb/macros/fakeram_256x128.v q6/macros/fakeram_256x64.v
Q6_TESTS_CELL   := q6/tests/sim/clock_gate_cell.sv

q6_tests_verilator = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  -j $(Q6_TESTS_JOBS) --Mdir $(1) --top-module $(2) -o bench

# $(call q6_tests_run,BENCH,LOG,PLUSARGS): one run; it passes on BENCH PASS
# with no BENCH FAIL anywhere in the log
q6_tests_run = $(1) $(3) +period_ns=$(Q6_TESTS_CLK) > $(2) 2>&1; \
  grep -q "^BENCH PASS$$" $(2) && ! grep -q "BENCH FAIL" $(2)

# $(call q6_tests_probe,BENCH,LOG,PLUSARGS,TEXT): one run that must fail with
# a BENCH FAIL line holding TEXT
q6_tests_probe = if $(call q6_tests_run,$(1),$(2),$(3)); then \
    echo "$(notdir $(basename $(2))): PASSED, see $(2)"; status=1; \
  elif grep -q "BENCH FAIL.*$(4)" $(2); then \
    echo "$(notdir $(basename $(2))): failed as it must ($$(grep -h -m1 "BENCH FAIL.*$(4)" $(2)))"; \
  else echo "$(notdir $(basename $(2))): failed, but not on $(4), see $(2)"; status=1; fi

q6_tests_sources = test -f $(Q6_SRC)/rtl/PATCHED -a -f $(Q6_SRC)/tb/PATCHED -a -f $(Q6_SRC)/model/PATCHED \
  || { echo "q6 tests: no patched sources in $(Q6_SRC), run make q6-sources first"; exit 1; }

.PHONY: q6-limits q6-limit-probes q6-reset-runs q6-reset-x q6-transfer q6-tile-gating q6-tests

# -----------------------------------------------------------------------------
# Limit cases
# -----------------------------------------------------------------------------

Q6_LIMITS := $(Q6_TESTS_OUT)/limits

$(Q6_LIMITS)/cases/GENERATED: $(Q6_SRC)/model/PATCHED q6/tests/limits/gen_limit_cases.py
	$(q6_tests_sources)
	rm -rf $(Q6_LIMITS)/cases
	mkdir -p $(Q6_LIMITS)
	python3 q6/tests/limits/gen_limit_cases.py --model $(Q6_SRC)/model --output $(Q6_LIMITS)/cases \
	  > $(Q6_LIMITS)/cases.log 2>&1 || { cat $(Q6_LIMITS)/cases.log; exit 1; }
	cd $(Q6_LIMITS) && find cases -type f ! -name GENERATED | sort | xargs sha256sum > cases/GENERATED

# The q6 bench under the stream-rule watch
$(Q6_LIMITS)/obj/bench: $(Q6_SRC)/rtl/PATCHED $(Q6_SRC)/tb/PATCHED q6/tests/limits/q6_stream_tb.sv $(Q6_TESTS_CELL)
	mkdir -p $(Q6_LIMITS)
	$(call q6_tests_verilator,$(Q6_LIMITS)/obj,q6_stream_tb) $(Q6_TESTS_CELL) $(Q6_TESTS_MACROS) \
	  $(Q6_TESTS_RTL) $(Q6_SRC)/tb/mushroom_attn_tb.sv q6/tests/limits/q6_stream_tb.sv > $(Q6_LIMITS)/build.log 2>&1

# Bursts of 24 beats through two whole tiles, jobs of 11 blocks, and jobs
# of 10 blocks with a host that starts the next load within 60 cycles
Q6_LIMIT_RUNS := \
  burst_limit:+test=workload:+burst_reach=24 \
  job11:+test=short_job: \
  job10_prompt:+test=short_job:+load_after_max=60

q6-limits: $(Q6_LIMITS)/cases/GENERATED $(Q6_LIMITS)/obj/bench
	status=0; \
	for run in $(Q6_LIMIT_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; test=$${rest%%:*}; extra=$${rest#*:}; \
	  log=$(Q6_LIMITS)/$$name.log; \
	  if $(call q6_tests_run,$(Q6_LIMITS)/obj/bench,$$log,+verilator+seed+1 $$test +case=$$name +cases=$(Q6_LIMITS)/cases/ $$extra); then \
	    echo "$$name: PASS ($$(grep -h -m1 'FIGURE block_cycles' $$log))"; \
	  else echo "$$name: FAIL, see $$log"; status=1; fi; \
	done; exit $$status

# One beat more in every burst breaks the stream rule of the Integration
# Notes, section 13.2, and must fail on it. Jobs of 10 blocks whose host
# starts the next load more than 60 cycles after the ctl_done must fail
# the bound on block_cycles.
q6-limit-probes: $(Q6_LIMITS)/cases/GENERATED $(Q6_LIMITS)/obj/bench
	status=0; \
	$(call q6_tests_probe,$(Q6_LIMITS)/obj/bench,$(Q6_LIMITS)/burst_over.log,+verilator+seed+1 +test=workload +case=burst_over +cases=$(Q6_LIMITS)/cases/,stream rule: burst of 25 beats); \
	$(call q6_tests_probe,$(Q6_LIMITS)/obj/bench,$(Q6_LIMITS)/job10_late.log,+verilator+seed+1 +test=short_job +case=job10_late +cases=$(Q6_LIMITS)/cases/,block_cycles); \
	starts=$$(grep -c "load offered" $(Q6_LIMITS)/job10_late.log); \
	early=$$(awk '/load offered/ { if ($$6 <= 60) count++ } END { print count + 0 }' $(Q6_LIMITS)/job10_late.log); \
	if [ "$$starts" -lt 2 ] || [ "$$early" -ne 0 ]; then \
	  echo "job10_late: $$starts loads timed, $$early of them within 60 cycles of a ctl_done"; status=1; fi; \
	exit $$status

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

Q6_RESET       := $(Q6_TESTS_OUT)/reset
Q6_RESET_SEEDS ?= 1 2 3 4 5 6 7 8

$(Q6_RESET)/obj/bench: $(Q6_SRC)/rtl/PATCHED q6/tests/reset/q6_reset_tb.sv $(Q6_TESTS_CELL)
	mkdir -p $(Q6_RESET)
	$(call q6_tests_verilator,$(Q6_RESET)/obj,q6_reset_tb) $(Q6_TESTS_CELL) $(Q6_TESTS_MACROS) \
	  $(Q6_TESTS_RTL) q6/tests/reset/q6_reset_tb.sv > $(Q6_RESET)/build.log 2>&1

# Each seed starts from another random state of every flop and memory.
q6-reset-runs: $(Q6_RESET)/obj/bench
	status=0; \
	for seed in $(Q6_RESET_SEEDS); do \
	  log=$(Q6_RESET)/seed_$$seed.log; \
	  if $(call q6_tests_run,$(Q6_RESET)/obj/bench,$$log,+verilator+rand+reset+2 +verilator+seed+$$seed +seed=$$seed); then \
	    echo "seed $$seed: PASS"; \
	  else echo "seed $$seed: FAIL ($$(grep -h -m1 'BENCH FAIL' $$log)), see $$log"; status=1; fi; \
	done; exit $$status

# Four-state runs in the project's simulator, from unknown flops, on the
# RTL and on the synthesized netlists of both levels, with the kit's cell
# models under the cell names of the design
ifndef simulate
include tools/tools.mk
endif

Q6_TESTS_CELLS ?= $(Q6_TESTS_OUT)/cells.v
Q6_TILE_SYNTH  ?= build/attn_tile_q6/synth.v
Q6_TOP_SYNTH   ?= build/mushroom_attn_q6/synth.v

$(Q6_TESTS_CELLS): $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v)
	mkdir -p $(@D)
	for flavor in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v \
	    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v; \
	done > $@

q6-reset-x: $(Q6_TESTS_CELLS) $(Q6_SRC)/rtl/PATCHED
	mkdir -p $(Q6_RESET)
	status=0; \
	$(call simulate,$(Q6_RESET)/x_rtl.log,q6_reset_tb,$(Q6_TESTS_CELLS) $(Q6_TESTS_RTL) $(Q6_TESTS_MACROS) \
	  q6/tests/reset/q6_reset_tb.sv +seed=1 +rounds=4) || status=1; \
	$(call simulate,$(Q6_RESET)/x_synth.log,q6_reset_tb,$(Q6_TESTS_CELLS) $(Q6_TILE_SYNTH) $(Q6_TOP_SYNTH) \
	  $(Q6_TESTS_MACROS) q6/tests/reset/q6_reset_tb.sv +seed=1 +rounds=4) || status=1; \
	for run in rtl synth; do \
	  if grep -q "^BENCH PASS$$" $(Q6_RESET)/x_$$run.log && ! grep -q "BENCH FAIL" $(Q6_RESET)/x_$$run.log; then \
	    echo "$$run: PASS"; else echo "$$run: FAIL, see $(Q6_RESET)/x_$$run.log"; status=1; fi; \
	done; exit $$status

# The product's transfer sweep on the q6 top. The top is copied under the
# product's module name, so that the testbench runs unchanged, and its
# expectation is the table of the Interface specification, section 6.4.
# The sweep runs in the project's simulator, as the product's does: its host
# drives reg_req with nonblocking assignments at rising cfg_clk edges, and
# under Verilator the input flops take the new value at that edge, which
# ends every transfer two cfg_clk cycles early and shifts the table.
Q6_TRANSFER        := $(Q6_TESTS_OUT)/transfer
Q6_TRANSFER_EXPECT := core.after:0-15,core.first:15-20,core.kept:20-52,core.ended:52-,cfg.lost:0-2,cfg.unacked:3-5,cfg.acked:6-,both.lost:0-2,both.unacked:3-5,both.acked:6-

q6-transfer: $(Q6_TESTS_CELLS) $(Q6_SRC)/rtl/PATCHED
	mkdir -p $(Q6_TRANSFER)
	rm -f $(Q6_TRANSFER)/reset_transfer_1176.rpt
	sed 's/^module mushroom_attn_q6 #(/module mushroom_attn #(/' $(Q6_SRC)/rtl/mushroom_attn_q6.sv > $(Q6_TRANSFER)/mushroom_attn.sv
	grep -q "^module mushroom_attn #(" $(Q6_TRANSFER)/mushroom_attn.sv
	timeout 1800 $(call simulate,$(Q6_TRANSFER)/reset_transfer_1176.log,reset_transfer_tb,$(Q6_TESTS_CELLS) \
	  $(filter-out %/mushroom_attn_q6.sv,$(Q6_TESTS_RTL)) $(Q6_TRANSFER)/mushroom_attn.sv $(Q6_TESTS_MACROS) \
	  tests/transfer/reset_transfer_tb.sv +period_ps=1176 +report=$(Q6_TRANSFER)/reset_transfer_1176.rpt \
	  +expect=$(Q6_TRANSFER_EXPECT)); \
	grep -q "^reset_transfer_tb: PASS$$" $(Q6_TRANSFER)/reset_transfer_1176.rpt \
	  || { echo "q6-transfer: FAIL, see $(Q6_TRANSFER)/reset_transfer_1176.rpt"; exit 1; }
	sed -n '/^Ranges/,/^Expected/p' $(Q6_TRANSFER)/reset_transfer_1176.rpt

# -----------------------------------------------------------------------------
# Tile clock gates
# -----------------------------------------------------------------------------

Q6_GATING      := $(Q6_TESTS_OUT)/gating
Q6_GATING_RUNS := "+seed=1" "+seed=2 +reset_permille=8" "+seed=3 +idle_permille=200 +read_permille=50"

$(Q6_GATING)/obj/bench: $(Q6_SRC)/rtl/PATCHED q6/tests/gating/q6_gate_watch.sv q6/tests/gating/q6_tile_gating_tb.sv \
    $(Q6_TESTS_CELL)
	mkdir -p $(Q6_GATING)
	$(call q6_tests_verilator,$(Q6_GATING)/obj,q6_tile_gating_tb) $(Q6_TESTS_CELL) $(Q6_TESTS_TILE) \
	  q6/tests/gating/q6_gate_watch.sv q6/tests/gating/q6_tile_gating_tb.sv > $(Q6_GATING)/build.log 2>&1

# The runs of the tile's extra bench, as sign-off gives them
q6-tile-gating: $(Q6_GATING)/obj/bench
	status=0; number=0; \
	for args in $(Q6_GATING_RUNS); do \
	  number=$$((number + 1)); log=$(Q6_GATING)/run_$$number.log; \
	  if $(call q6_tests_run,$(Q6_GATING)/obj/bench,$$log,+verilator+rand+reset+2 +verilator+seed+$$number $$args); then \
	    echo "$$args: PASS ($$(grep -h -m1 ' gates, ' $$log | sed 's/^q6_gating: //'))"; \
	  else echo "$$args: FAIL, see $$log"; grep -h -m3 "FAIL" $$log; status=1; fi; \
	done; exit $$status

q6-tests:
	status=0; \
	for target in q6-limits q6-limit-probes q6-reset-runs q6-reset-x q6-tile-gating q6-transfer; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; exit $$status
