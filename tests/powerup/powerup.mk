# -----------------------------------------------------------------------------
# powerup.mk : register port at power-up, released and guarded tops
# -----------------------------------------------------------------------------

# Included by the Makefile after flow/r3/r3.mk, or run alone from the
# repository root with make -f. The targets read the checkout's rtl/ and the
# patched copies that make guard-sources, eco-sources, r2-sources,
# q6-sources and r3-sources write, and never change them.

POWERUP_OUT       ?= build/powerup
POWERUP_JOBS      ?= 4
POWERUP_CLK       ?= 1.176
POWERUP_SEEDS     ?= 200
POWERUP_TIMEOUT   ?= 600
POWERUP_BENCH     := tests/powerup/powerup_tb.sv
POWERUP_REPORT    := tests/powerup/powerup_report.py
POWERUP_CELL      := q6/tests/sim/clock_gate_cell.sv

ECO_SRC   ?= build/eco
REV0G_SRC ?= build/rev0g
REV1G_SRC ?= build/rev1g
R2_SRC    ?= build/r2
Q6_SRC    ?= build/q6
R3_SRC    ?= build/r3
Q6R3_SRC  ?= build/q6r3

# Writable registers of a register map revision. Revision 0 has no wait
# counters, and its addresses 0x18 and 0x1C read 0 and ignore writes.
powerup_registers = $(if $(filter 0,$(1)),NODES BLOCKS ERRORS,NODES BLOCKS ERRORS LOAD_WAITS OUTPUT_WAITS)

ifndef simulate
include tools/tools.mk
endif

# The simulator's thread count, pinned for these runs alone
powerup-runs-% powerup-netlist-runs-%: THREADS = $(POWERUP_JOBS)

powerup_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# -----------------------------------------------------------------------------
# Sources of each set
# -----------------------------------------------------------------------------

# Each set names its RTL folder, design list and the files whose change
# rebuilds its benches, its register map revision, the bench's defines and
# the memory models. Revision 0 is the checkout's rtl/ itself. The guarded
# sets take the pin synchronizer into the directed start state.
POWERUP_MACROS    := tb/macros/fakeram_256x128.v tb/macros/fakeram7_256x32.v
POWERUP_Q6_MACROS := $(POWERUP_MACROS) q6/macros/fakeram_256x64.v

powerup_src_r0        = .
powerup_design_r0     = design.json
powerup_stamp_r0      = $(wildcard rtl/*.sv)
powerup_revision_r0   = 0
powerup_defines_r0    =
powerup_macros_r0     = $(POWERUP_MACROS)

powerup_src_r1        = $(ECO_SRC)
powerup_design_r1     = $(ECO_SRC)/design.json
powerup_stamp_r1      = $(ECO_SRC)/rtl/PATCHED
powerup_revision_r1   = 1
powerup_defines_r1    =
powerup_macros_r1     = $(POWERUP_MACROS)

powerup_src_r2        = $(R2_SRC)
powerup_design_r2     = $(R2_SRC)/design.json
powerup_stamp_r2      = $(R2_SRC)/rtl/PATCHED
powerup_revision_r2   = 2
powerup_defines_r2    =
powerup_macros_r2     = $(POWERUP_MACROS)

powerup_src_q6        = $(Q6_SRC)
powerup_design_q6     = designs/mushroom_attn_q6.json
powerup_stamp_q6      = $(Q6_SRC)/rtl/PATCHED
powerup_revision_q6   = 2
powerup_defines_q6    = POWERUP_Q6
powerup_macros_q6     = $(POWERUP_Q6_MACROS)

powerup_src_r0g       = $(REV0G_SRC)
powerup_design_r0g    = $(REV0G_SRC)/design.json
powerup_stamp_r0g     = $(REV0G_SRC)/rtl/PATCHED
powerup_revision_r0g  = 0
powerup_defines_r0g   = POWERUP_PIN_SYNC
powerup_macros_r0g    = $(POWERUP_MACROS)

powerup_src_r1g       = $(REV1G_SRC)
powerup_design_r1g    = $(REV1G_SRC)/design.json
powerup_stamp_r1g     = $(REV1G_SRC)/rtl/PATCHED
powerup_revision_r1g  = 1
powerup_defines_r1g   = POWERUP_PIN_SYNC
powerup_macros_r1g    = $(POWERUP_MACROS)

powerup_src_r3        = $(R3_SRC)
powerup_design_r3     = $(R3_SRC)/design.json
powerup_stamp_r3      = $(R3_SRC)/rtl/PATCHED
powerup_revision_r3   = 3
powerup_defines_r3    = POWERUP_PIN_SYNC
powerup_macros_r3     = $(POWERUP_MACROS)

powerup_src_q6r3      = $(Q6R3_SRC)
powerup_design_q6r3   = $(Q6R3_SRC)/design.json
powerup_stamp_q6r3    = $(Q6R3_SRC)/rtl/PATCHED
powerup_revision_q6r3 = 3
powerup_defines_q6r3  = POWERUP_Q6 POWERUP_PIN_SYNC
powerup_macros_q6r3   = $(POWERUP_Q6_MACROS)

POWERUP_RELEASED := r0 r1 r2 q6
POWERUP_GUARDED  := r0g r1g r3 q6r3

powerup_sources = for file in $(powerup_design_$(1)) $(powerup_stamp_$(1)); do \
    test -f $$file || { echo "powerup: no $$file for $(1), run make guard-sources eco-sources r2-sources q6-sources r3-sources"; exit 1; }; \
  done

# --set NAME REVISION FOLDER of the report for each set
powerup_report_sets = $(foreach set,$(1),--set $(set) $(powerup_revision_$(set)) $(POWERUP_OUT)/$(set))

# The two-state benches run for microseconds, so their C++ is compiled
# without optimization, which builds the locked testbench in a sixth of the
# time.
powerup_verilator = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  -j $(POWERUP_JOBS) -CFLAGS -O0 --Mdir $(1) --top-module $(2) -o bench

POWERUP_CELLS ?= $(POWERUP_OUT)/cells.v

$(POWERUP_CELLS): $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v)
	mkdir -p $(@D)
	for flavor in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v \
	    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v; \
	done > $@

# -----------------------------------------------------------------------------
# Runs on the RTL
# -----------------------------------------------------------------------------

# $(call powerup_rtl_rules,SET): the bench of SET and its runs. The directed
# case runs once for each writable register with the start state deposited
# and once with it made at the pins; the random case runs once a seed with
# every flop drawn from that seed; the four-state case runs from unknown
# flops in the simulator.
define powerup_rtl_rules
$(POWERUP_OUT)/$(1)/obj/bench: $(powerup_stamp_$(1)) $(powerup_design_$(1)) $(POWERUP_BENCH) $(POWERUP_CELL)
	$$(call powerup_sources,$(1))
	mkdir -p $(POWERUP_OUT)/$(1)
	$$(call powerup_verilator,$(POWERUP_OUT)/$(1)/obj,powerup_tb) $(addprefix -D,$(powerup_defines_$(1))) \
	  $(POWERUP_CELL) $(powerup_macros_$(1)) $$(call powerup_files,$(powerup_design_$(1))) $(POWERUP_BENCH) \
	  > $(POWERUP_OUT)/$(1)/build.log 2>&1 || { tail -20 $(POWERUP_OUT)/$(1)/build.log; exit 1; }

.PHONY: powerup-runs-$(1)
powerup-runs-$(1): $(POWERUP_OUT)/$(1)/obj/bench $(POWERUP_CELLS)
	rm -rf $(POWERUP_OUT)/$(1)/directed_*.log $(POWERUP_OUT)/$(1)/random $(POWERUP_OUT)/$(1)/unknown.log
	mkdir -p $(POWERUP_OUT)/$(1)/random
	for register in $(call powerup_registers,$(powerup_revision_$(1))); do \
	  for start in deposit ports; do \
	    $(POWERUP_OUT)/$(1)/obj/bench +case=directed +start=$$$$start +register=$$$$register \
	      +revision=$(powerup_revision_$(1)) +period_ns=$(POWERUP_CLK) \
	      > $(POWERUP_OUT)/$(1)/directed_$$$${start}_$$$$register.log 2>&1 || true; \
	  done; \
	done
	seq 1 $(POWERUP_SEEDS) | xargs -P $(POWERUP_JOBS) -I SEED sh -c '$(POWERUP_OUT)/$(1)/obj/bench +case=random \
	  +seed=SEED +revision=$(powerup_revision_$(1)) +verilator+rand+reset+2 +verilator+seed+SEED \
	  +period_ns=$(POWERUP_CLK) > $(POWERUP_OUT)/$(1)/random/seed_SEED.log 2>&1 || true'
	timeout $(POWERUP_TIMEOUT) $$(call simulate,$(POWERUP_OUT)/$(1)/unknown.log,powerup_tb,$(POWERUP_CELLS) \
	  $$(call powerup_files,$(powerup_design_$(1))) $(powerup_macros_$(1)) $(POWERUP_BENCH) \
	  $(addprefix +define+,$(powerup_defines_$(1))) +case=unknown +revision=$(powerup_revision_$(1)) \
	  +period_ns=$(POWERUP_CLK)) || true
endef
$(foreach set,$(POWERUP_RELEASED) $(POWERUP_GUARDED),$(eval $(call powerup_rtl_rules,$(set))))

.PHONY: powerup-released powerup-guarded powerup-r3

# The released RTL of revisions 0 to 2 and of q6 must fail: every directed
# run on a spurious access, the four-state run on an unknown access. The
# random seeds are counted, and a seed that fails for another reason fails
# the target.
powerup-released: $(addprefix powerup-runs-,$(POWERUP_RELEASED))
	python3 $(POWERUP_REPORT) --expect released --seeds $(POWERUP_SEEDS) --title powerup-released \
	  --output $(POWERUP_OUT)/released.rpt $(call powerup_report_sets,$(POWERUP_RELEASED))

# Every guarded top must pass every run. powerup-r3 takes revision 3 alone.
powerup-guarded: $(addprefix powerup-runs-,$(POWERUP_GUARDED))
	python3 $(POWERUP_REPORT) --expect clean --seeds $(POWERUP_SEEDS) --title powerup-guarded \
	  --output $(POWERUP_OUT)/guarded.rpt $(call powerup_report_sets,$(POWERUP_GUARDED))

powerup-r3: powerup-runs-r3 powerup-runs-q6r3
	python3 $(POWERUP_REPORT) --expect clean --seeds $(POWERUP_SEEDS) --title powerup-r3 \
	  --output $(POWERUP_OUT)/r3.rpt $(call powerup_report_sets,r3 q6r3)

# -----------------------------------------------------------------------------
# Runs on gate netlists
# -----------------------------------------------------------------------------

# Each list holds a top netlist and its tile's. R3_NETLISTS and
# Q6R3_NETLISTS default to the released synthesized netlists, on which the
# target must fail, and the changed netlists of revision 3 take their place
# once they exist. The other sets default to the synthesized netlists of the
# guarded tops: revision 0 (mushroom_attn), revision 1 (mushroom_attn-eco),
# the 950 MHz grade at its own clock, and revision 3 of the product made
# from its RTL. A netlist is flat, so the directed case makes its start state
# at the pins and the four-state case judges the registers read back. A net
# of the access term, named as a plain identifier of the flat top (such as
# _12345_), adds the check of that net with the cfg pin low; ACCESS_LOW=1
# takes a net that carries its complement. POWERUP_NETLIST_REVISION, where
# set, replaces the revision whose ID and registers every set is judged on.
R3_NETLISTS              ?= build/mushroom_attn_lp/synth.v build/attn_tile_lp/synth.v
Q6R3_NETLISTS            ?= build/mushroom_attn_q6/synth.v build/attn_tile_q6/synth.v
R0G_NETLISTS             ?= build/mushroom_attn/synth.v build/attn_tile/synth.v
R1G_NETLISTS             ?= build/mushroom_attn_eco/synth.v build/attn_tile/synth.v
G950_NETLISTS            ?= build/mushroom_attn_g950/synth.v build/attn_tile_g950/synth.v
R2_NETLISTS              ?= build/mushroom_attn_r2_flow/synth.v build/attn_tile/synth.v
G950_CLK                 ?= 1.050
POWERUP_NETLIST_REVISION ?=
POWERUP_NETLIST_SEEDS    ?= 200
POWERUP_NETLIST_SETS     := r3 q6r3 r0g r1g g950 r2

powerup_netlists_r3       = $(R3_NETLISTS)
powerup_netlists_q6r3     = $(Q6R3_NETLISTS)
powerup_netlists_r0g      = $(R0G_NETLISTS)
powerup_netlists_r1g      = $(R1G_NETLISTS)
powerup_netlists_g950     = $(G950_NETLISTS)
powerup_netlists_r2       = $(R2_NETLISTS)
powerup_netlist_rev_r3    = 3
powerup_netlist_rev_q6r3  = 3
powerup_netlist_rev_r0g   = 0
powerup_netlist_rev_r1g   = 1
powerup_netlist_rev_g950  = 1
powerup_netlist_rev_r2    = 3
powerup_netlist_clk_g950  = $(G950_CLK)
powerup_defines_g950      =
powerup_macros_g950       = $(POWERUP_MACROS)

powerup_netlist_revision = $(or $(POWERUP_NETLIST_REVISION),$(powerup_netlist_rev_$(1)))
powerup_netlist_clock    = $(or $(powerup_netlist_clk_$(1)),$(POWERUP_CLK))

# Access nets, each empty by default so that the read-back judges
R3_ACCESS_NET   ?=
Q6R3_ACCESS_NET ?=
R0G_ACCESS_NET  ?=
R1G_ACCESS_NET  ?=
G950_ACCESS_NET ?=
R2_ACCESS_NET   ?=
R3_ACCESS_LOW   ?=
Q6R3_ACCESS_LOW ?=
R0G_ACCESS_LOW  ?=
R1G_ACCESS_LOW  ?=
G950_ACCESS_LOW ?=
R2_ACCESS_LOW   ?=

powerup_access_net_r3   = $(R3_ACCESS_NET)
powerup_access_net_q6r3 = $(Q6R3_ACCESS_NET)
powerup_access_net_r0g  = $(R0G_ACCESS_NET)
powerup_access_net_r1g  = $(R1G_ACCESS_NET)
powerup_access_net_g950 = $(G950_ACCESS_NET)
powerup_access_net_r2   = $(R2_ACCESS_NET)
powerup_access_low_r3   = $(R3_ACCESS_LOW)
powerup_access_low_q6r3 = $(Q6R3_ACCESS_LOW)
powerup_access_low_r0g  = $(R0G_ACCESS_LOW)
powerup_access_low_r1g  = $(R1G_ACCESS_LOW)
powerup_access_low_g950 = $(G950_ACCESS_LOW)
powerup_access_low_r2   = $(R2_ACCESS_LOW)
powerup_netlist_defines = POWERUP_NETLIST $(filter POWERUP_Q6,$(powerup_defines_$(1))) \
  $(if $(powerup_access_net_$(1)),POWERUP_ACCESS_NET=$(powerup_access_net_$(1))) \
  $(if $(and $(powerup_access_net_$(1)),$(powerup_access_low_$(1))),POWERUP_ACCESS_LOW)

# $(call powerup_netlist_rules,SET): directed runs at the pins and the
# four-state run in the simulator, and random seeds in Verilator with the
# kit's cell models
define powerup_netlist_rules
.PHONY: powerup-netlist-runs-$(1)
powerup-netlist-runs-$(1): $(POWERUP_CELLS)
	for netlist in $(powerup_netlists_$(1)); do \
	  test -f $$$$netlist || { echo "powerup: no netlist $$$$netlist"; exit 1; }; \
	done
	rm -rf $(POWERUP_OUT)/netlist_$(1)
	mkdir -p $(POWERUP_OUT)/netlist_$(1)/random
	for register in $$(call powerup_registers,$$(call powerup_netlist_revision,$(1))); do \
	  timeout $(POWERUP_TIMEOUT) $$(call simulate,$(POWERUP_OUT)/netlist_$(1)/directed_ports_$$$$register.log,powerup_tb, \
	    $(POWERUP_CELLS) $(powerup_netlists_$(1)) $(powerup_macros_$(1)) $(POWERUP_BENCH) \
	    $$(addprefix +define+,$$(call powerup_netlist_defines,$(1))) +case=directed +start=ports \
	    +register=$$$$register +revision=$$(call powerup_netlist_revision,$(1)) \
	    +period_ns=$$(call powerup_netlist_clock,$(1))) || true; \
	done
	timeout $(POWERUP_TIMEOUT) $$(call simulate,$(POWERUP_OUT)/netlist_$(1)/unknown.log,powerup_tb,$(POWERUP_CELLS) \
	  $(powerup_netlists_$(1)) $(powerup_macros_$(1)) $(POWERUP_BENCH) \
	  $$(addprefix +define+,$$(call powerup_netlist_defines,$(1))) +case=unknown \
	  +revision=$$(call powerup_netlist_revision,$(1)) +period_ns=$$(call powerup_netlist_clock,$(1))) || true
	$$(call powerup_verilator,$(POWERUP_OUT)/netlist_$(1)/obj,powerup_tb) \
	  $$(addprefix -D,$$(call powerup_netlist_defines,$(1))) $(POWERUP_CELLS) $(powerup_netlists_$(1)) \
	  $(powerup_macros_$(1)) $(POWERUP_BENCH) > $(POWERUP_OUT)/netlist_$(1)/build.log 2>&1 \
	  || { tail -20 $(POWERUP_OUT)/netlist_$(1)/build.log; exit 1; }
	seq 1 $(POWERUP_NETLIST_SEEDS) | xargs -P $(POWERUP_JOBS) -I SEED sh -c '$(POWERUP_OUT)/netlist_$(1)/obj/bench \
	  +case=random +seed=SEED +revision=$$(call powerup_netlist_revision,$(1)) +verilator+rand+reset+2 \
	  +verilator+seed+SEED +period_ns=$$(call powerup_netlist_clock,$(1)) \
	  > $(POWERUP_OUT)/netlist_$(1)/random/seed_SEED.log 2>&1 || true'
endef
$(foreach set,$(POWERUP_NETLIST_SETS),$(eval $(call powerup_netlist_rules,$(set))))

# Each set alone, for a release chain that has signed off only its own top
POWERUP_NETLIST_TARGETS := $(addprefix powerup-netlists-,$(POWERUP_NETLIST_SETS))
.PHONY: $(POWERUP_NETLIST_TARGETS)
$(POWERUP_NETLIST_TARGETS): powerup-netlists-%: powerup-netlist-runs-%
	python3 $(POWERUP_REPORT) --expect clean --starts ports --seeds $(POWERUP_NETLIST_SEEDS) \
	  --title powerup-netlists-$* --output $(POWERUP_OUT)/netlists_$*.rpt \
	  --set $* $(call powerup_netlist_revision,$*) $(POWERUP_OUT)/netlist_$*

.PHONY: powerup-netlists
powerup-netlists: powerup-netlist-runs-r3 powerup-netlist-runs-q6r3
	python3 $(POWERUP_REPORT) --expect clean --starts ports --seeds $(POWERUP_NETLIST_SEEDS) \
	  --title powerup-netlists --output $(POWERUP_OUT)/netlists.rpt \
	  --set r3 $(call powerup_netlist_revision,r3) $(POWERUP_OUT)/netlist_r3 \
	  --set q6r3 $(call powerup_netlist_revision,q6r3) $(POWERUP_OUT)/netlist_q6r3

# -----------------------------------------------------------------------------
# Locked testbench, both resets at 100 seeds
# -----------------------------------------------------------------------------

# The both-resets run of each set's locked testbench, at Verilator seeds 1
# to 100 with the bench's own seed equal to it. BOTH_RESETS_SETS=r2 q6
# runs the released copies of revision 2, and r0g r1g the guarded copies of
# revisions 0 and 1.
BOTH_RESETS_SETS  ?= r3 q6r3
BOTH_RESETS_SEEDS ?= 100

# Each set's bench is that of its own copy, but r0 and r1 take the bench of
# the guarded copy of their revision, built against the released RTL.
powerup_bench_r0 = $(REV0G_SRC)
powerup_bench_r1 = $(REV1G_SRC)
powerup_bench    = $(or $(powerup_bench_$(1)),$(powerup_src_$(1)))

# $(call powerup_locked_rules,SET)
define powerup_locked_rules
$(POWERUP_OUT)/locked_$(1)/obj/bench: $(powerup_stamp_$(1)) $(powerup_design_$(1)) $(call powerup_bench,$(1))/tb/PATCHED \
    $(POWERUP_CELL)
	$$(call powerup_sources,$(1))
	test -f $(call powerup_bench,$(1))/tb/PATCHED \
	  || { echo "powerup: no bench in $(call powerup_bench,$(1)), run make guard-sources"; exit 1; }
	mkdir -p $(POWERUP_OUT)/locked_$(1)
	$$(call powerup_verilator,$(POWERUP_OUT)/locked_$(1)/obj,mushroom_attn_tb) $(POWERUP_CELL) \
	  $(powerup_macros_$(1)) $$(call powerup_files,$(powerup_design_$(1))) \
	  $(call powerup_bench,$(1))/tb/mushroom_attn_tb.sv \
	  > $(POWERUP_OUT)/locked_$(1)/build.log 2>&1 || { tail -20 $(POWERUP_OUT)/locked_$(1)/build.log; exit 1; }

.PHONY: both-resets-runs-$(1)
both-resets-runs-$(1): $(POWERUP_OUT)/locked_$(1)/obj/bench
	rm -rf $(POWERUP_OUT)/locked_$(1)/both_resets
	mkdir -p $(POWERUP_OUT)/locked_$(1)/both_resets
	seq 1 $(BOTH_RESETS_SEEDS) | xargs -P $(POWERUP_JOBS) -I SEED sh -c '$(POWERUP_OUT)/locked_$(1)/obj/bench \
	  +test=both_resets +seed=SEED +verilator+rand+reset+2 +verilator+seed+SEED \
	  +cases=$(call powerup_bench,$(1))/tests/cases/ +period_ns=$(POWERUP_CLK) \
	  > $(POWERUP_OUT)/locked_$(1)/both_resets/seed_SEED.log 2>&1 || true'

.PHONY: powerup-write-runs-$(1)
powerup-write-runs-$(1): $(POWERUP_OUT)/locked_$(1)/obj/bench
	rm -f $(POWERUP_OUT)/locked_$(1)/powerup_write.log
	$(POWERUP_OUT)/locked_$(1)/obj/bench +test=powerup_write +cases=$(call powerup_bench,$(1))/tests/cases/ \
	  +period_ns=$(POWERUP_CLK) > $(POWERUP_OUT)/locked_$(1)/powerup_write.log 2>&1 || true
endef
$(foreach set,r0 r1 r2 q6 r0g r1g r3 q6r3,$(eval $(call powerup_locked_rules,$(set))))

# A seed passes on BENCH PASS with no BENCH FAIL; a log with neither fails.
.PHONY: both-resets-100
both-resets-100: $(addprefix both-resets-runs-,$(BOTH_RESETS_SETS))
	status=0; \
	for set in $(BOTH_RESETS_SETS); do \
	  passed=0; failed=""; \
	  for seed in $$(seq 1 $(BOTH_RESETS_SEEDS)); do \
	    log=$(POWERUP_OUT)/locked_$$set/both_resets/seed_$$seed.log; \
	    if grep -q "^BENCH PASS$$" $$log && ! grep -q "BENCH FAIL" $$log; then passed=$$((passed + 1)); \
	    else failed="$$failed $$seed"; echo "$$set seed $$seed: $$(grep -h -m1 'BENCH FAIL' $$log || echo 'no verdict')"; fi; \
	  done; \
	  echo "$$set both_resets: $$passed of $(BOTH_RESETS_SEEDS) seeds passed$${failed:+, failed:$$failed}" \
	    | tee $(POWERUP_OUT)/locked_$$set/both_resets.summary; \
	  [ $$passed = $(BOTH_RESETS_SEEDS) ] || status=1; \
	done > $(POWERUP_OUT)/both_resets.summary; \
	echo "both-resets-100: $$( [ $$status = 0 ] && echo PASS || echo FAIL )" >> $(POWERUP_OUT)/both_resets.summary; \
	cat $(POWERUP_OUT)/both_resets.summary; exit $$status

# -----------------------------------------------------------------------------
# Locked testbench, power-up writes of the guarded revisions 0 and 1
# -----------------------------------------------------------------------------

# The guarded benches' powerup_write test on the released RTL must fail on
# a register that a power-up write changed, and on the guarded RTL it must
# pass. The bench stops at its first failure, and it judges a wait counter
# by the bound of its reads, which names no power-up write. A failure for
# any other reason and a log without a verdict fail both targets.
POWERUP_WRITE_RELEASED := r0 r1
POWERUP_WRITE_GUARDED  := r0g r1g

# $(call powerup_write_judge,EXPECT,SETS,TITLE): EXPECT is fail or pass
define powerup_write_judge
status=0; \
for set in $(2); do \
  log=$(POWERUP_OUT)/locked_$$set/powerup_write.log; \
  verdict=$$(grep -h -m1 "^BENCH FAIL" $$log 2>/dev/null || true); \
  if [ -n "$$verdict" ]; then \
    case "$$verdict" in \
      "BENCH FAIL power-up write of "*|"BENCH FAIL "*"_WAITS read "*", outside the bound "*) outcome=fail ;; \
      *) outcome=other ;; \
    esac; \
  elif grep -q "^BENCH PASS$$" $$log 2>/dev/null; then outcome=pass; verdict="BENCH PASS"; \
  else outcome=none; verdict="no verdict"; fi; \
  if [ $$outcome = $(1) ]; then echo "$$set powerup_write: $$verdict, as it must"; \
  else echo "$$set powerup_write FAIL: $$verdict, see $$log"; status=1; fi; \
done > $(POWERUP_OUT)/$(3).summary; \
echo "$(3): $$( [ $$status = 0 ] && echo PASS || echo FAIL )" >> $(POWERUP_OUT)/$(3).summary; \
cat $(POWERUP_OUT)/$(3).summary; exit $$status
endef

.PHONY: powerup-write-released powerup-write-guarded
powerup-write-released: $(addprefix powerup-write-runs-,$(POWERUP_WRITE_RELEASED))
	$(call powerup_write_judge,fail,$(POWERUP_WRITE_RELEASED),powerup-write-released)

powerup-write-guarded: $(addprefix powerup-write-runs-,$(POWERUP_WRITE_GUARDED))
	$(call powerup_write_judge,pass,$(POWERUP_WRITE_GUARDED),powerup-write-guarded)
