# -----------------------------------------------------------------------------
# r3_transfer.mk : register transfers caught by a reset, revision 3
# -----------------------------------------------------------------------------

R3_TRANSFER_OUT      ?= build/transfer_r3
R3_TRANSFER_TIMEOUT  ?= 1800
R3_TRANSFER_ARGS     ?=
R3_TRANSFER_DESIGN   ?= $(R3_DESIGN)
Q6R3_TRANSFER_DESIGN ?= $(Q6R3_DESIGN)
R3_TRANSFER_PERIOD   := 1176
R3_TRANSFER_CELLS    := $(R3_TRANSFER_OUT)/cells.v

# Expected ranges of rel at 1176 ps, the table of the Interface
# specification, section 6.4, for revision 3. A cfg reset drops every
# request that the core has not performed when it sees the pin low, so the
# cfg rows differ from revision 2's. The core rows do not.
R3_TRANSFER_EXPECT   := core.after:0-15,core.first:15-20,core.kept:20-52,core.ended:52-,cfg.lost:0-4,cfg.unacked:5-5,cfg.acked:6-,both.lost:0-5,both.unacked:5-5,both.acked:6-
Q6R3_TRANSFER_EXPECT := $(R3_TRANSFER_EXPECT)

# Run-time copy of the kit's cell models under the LVT and SLVT names
$(R3_TRANSFER_CELLS): $(wildcard $(KIT_CELLS)/*.v)
	mkdir -p $(@D)
	for flavor in L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $(KIT_CELLS)/asap7sc7p5t_*_RVT_*.v $(KIT_CELLS)/empty.v; \
	done > $@

# $(call r3_transfer_sweep,NAME,RTL,MODELS,EXPECT): the sweep of
# tests/transfer/reset_transfer_tb.sv on RTL at 1176 ps. It passes only on
# the testbench's PASS line, and a run that ends early or writes no verdict
# fails.
define r3_transfer_sweep
	mkdir -p $(R3_TRANSFER_OUT)
	rm -f $(R3_TRANSFER_OUT)/$(1)_$(R3_TRANSFER_PERIOD).rpt $(R3_TRANSFER_OUT)/$(1)_$(R3_TRANSFER_PERIOD).log
	status=0; code=0; \
	report=$(R3_TRANSFER_OUT)/$(1)_$(R3_TRANSFER_PERIOD).rpt; \
	log=$(R3_TRANSFER_OUT)/$(1)_$(R3_TRANSFER_PERIOD).log; \
	[ -n "$(strip $(2))" ] || { echo "$(1): FAIL, no RTL listed"; exit 1; }; \
	[ -n "$(strip $(4))" ] || { echo "$(1): FAIL, no expectation given"; exit 1; }; \
	timeout $(R3_TRANSFER_TIMEOUT) $(call simulate,$$log,reset_transfer_tb,$(R3_TRANSFER_CELLS) $(2) $(3) \
	  $(TRANSFER_BENCH) +period_ps=$(R3_TRANSFER_PERIOD) +report=$$report +expect=$(4) $(R3_TRANSFER_ARGS)) || { code=$$?; status=1; }; \
	if ! grep -q "^reset_transfer_tb: PASS$$" $$report 2>/dev/null; then \
	  status=1; \
	  grep -q "^reset_transfer_tb: FAIL" $$report 2>/dev/null \
	    || echo "FAIL no verdict from the testbench (exit $$code), see $$log" >> $$report; \
	fi; \
	awk '/^Ranges/ { shown = 1 } shown || /^FAIL/' $$report; \
	echo "$(1): $$( [ $$status = 0 ] && echo PASS || echo FAIL ), see $$report"; \
	exit $$status
endef

.PHONY: r3-transfer q6r3-transfer

# Product, on the RTL of revision 3
r3-transfer: $(R3_TRANSFER_CELLS) $(R3_TRANSFER_DESIGN)
	$(call r3_transfer_sweep,r3_transfer,$(call design_files,$(R3_TRANSFER_DESIGN)),$(MACRO_MODELS),$(R3_TRANSFER_EXPECT))

# q6, on the RTL of revision 3. The top is copied under the product's module
# name, so that the testbench runs unchanged, as in q6-transfer.
Q6R3_TRANSFER_TOP = $(filter %/mushroom_attn_q6.sv,$(call design_files,$(Q6R3_TRANSFER_DESIGN)))

q6r3-transfer: $(R3_TRANSFER_CELLS) $(Q6R3_TRANSFER_DESIGN)
	mkdir -p $(R3_TRANSFER_OUT)/q6r3
	[ -n "$(Q6R3_TRANSFER_TOP)" ] || { echo "q6r3_transfer: FAIL, no q6 top in $(Q6R3_TRANSFER_DESIGN)"; exit 1; }
	sed 's/^module mushroom_attn_q6 #(/module mushroom_attn #(/' $(Q6R3_TRANSFER_TOP) > $(R3_TRANSFER_OUT)/q6r3/mushroom_attn.sv
	grep -q "^module mushroom_attn #(" $(R3_TRANSFER_OUT)/q6r3/mushroom_attn.sv
	$(call r3_transfer_sweep,q6r3_transfer,$(filter-out %/mushroom_attn_q6.sv,$(call design_files,$(Q6R3_TRANSFER_DESIGN))),\
	  $(R3_TRANSFER_OUT)/q6r3/mushroom_attn.sv $(Q6_TESTS_MACROS),$(Q6R3_TRANSFER_EXPECT))

# Revisions 0 and 1 with the cfg pin guard, on their RTL, with revision 3's
# ranges
.PHONY: rev0g-transfer rev1g-transfer
rev0g-transfer: $(R3_TRANSFER_CELLS) $(REV0G_DESIGN)
	$(call r3_transfer_sweep,rev0g_transfer,$(call design_files,$(REV0G_DESIGN)),$(MACRO_MODELS),$(R3_TRANSFER_EXPECT))

rev1g-transfer: $(R3_TRANSFER_CELLS) $(REV1G_DESIGN)
	$(call r3_transfer_sweep,rev1g_transfer,$(call design_files,$(REV1G_DESIGN)),$(MACRO_MODELS),$(R3_TRANSFER_EXPECT))
