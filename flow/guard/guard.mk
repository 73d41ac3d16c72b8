# -----------------------------------------------------------------------------
# guard.mk : register map revisions 0 and 1 with the cfg pin guard
# -----------------------------------------------------------------------------

# Included by the Makefile after flow/eco/sources.mk. The core performs a
# register request only while the cfg_rst_n pin reads released in core_clk
# (Specification, section 7.8). Revision 0 with the guard (rev0g/, on the
# checkout's folders) is the design of mushroom_attn, revision 1 with the
# guard (rev1g/, after eco/) that of mushroom_attn-eco and of the g950
# grade's top. Revision 2 with the guard is revision 3 (flow/r3/r3.mk).

REV0G_SRC    ?= build/rev0g
REV1G_SRC    ?= build/rev1g
REV0G_DESIGN := $(REV0G_SRC)/design.json
REV1G_DESIGN := $(REV1G_SRC)/design.json
REV0G_RTL     = $(call design_files,$(REV0G_DESIGN))
REV1G_RTL     = $(call design_files,$(REV1G_DESIGN))

# $(call guard_copy,COPY,BASE,PART,PATCH): BASE/PART with PATCH applied
# after it, or copied alone where PATCH is empty; the stamp of COPY/PART
# holds the hashes of its files. BASE is the checkout (.) or a patched copy.
define guard_copy
$(1)/$(3).inputs: $(4) $(if $(filter .,$(2)),$$(shell find $(3) -type f | sort),$(2)/$(3)/PATCHED) FORCE
	$$(stamp)
$(1)/$(3)/PATCHED: $(1)/$(3).inputs
	rm -rf $(1)/$(3)
	mkdir -p $(1)
	cp -r $(2)/$(3) $(1)/$(3)
	rm -f $(1)/$(3)/PATCHED
	$(if $(4),patch -p1 -s -E -d $(1) --fuzz=0 --no-backup-if-mismatch < $(4))
	cd $(1) && find $(3) -type f ! -name PATCHED | sort | xargs sha256sum > $(3)/PATCHED
endef
$(eval $(call guard_copy,$(REV0G_SRC),.,rtl,rev0g/rtl.patch))
$(eval $(call guard_copy,$(REV0G_SRC),.,tb,rev0g/tb.patch))
$(eval $(call guard_copy,$(REV0G_SRC),.,model,))
$(eval $(call guard_copy,$(REV1G_SRC),$(ECO_SRC),rtl,rev1g/rtl.patch))
$(eval $(call guard_copy,$(REV1G_SRC),$(ECO_SRC),tb,rev1g/tb.patch))
$(eval $(call guard_copy,$(REV1G_SRC),$(ECO_SRC),model,))

# The test cases written again by each copy's model, which the guard does
# not change
define guard_cases
$(1)/tests/cases/GENERATED: $(1)/model/PATCHED
	rm -rf $(1)/tests/cases
	cd $(1) && python3 model/gen_cases.py > /dev/null
	cd $(1) && find tests/cases -type f ! -name GENERATED | sort | xargs sha256sum > tests/cases/GENERATED
endef
$(eval $(call guard_cases,$(REV0G_SRC)))
$(eval $(call guard_cases,$(REV1G_SRC)))

# Each design list runs the bench's power-up case after its registers run,
# since a bench has at most twelve runs.
$(REV0G_DESIGN): design.json scripts/eco_design.py flow/guard/guard.mk $(REV0G_SRC)/rtl/PATCHED \
    $(REV0G_SRC)/tb/PATCHED $(REV0G_SRC)/tests/cases/GENERATED
	python3 scripts/eco_design.py design.json $(REV0G_SRC) --extend "registers:+powerup_write" --output $@

$(REV1G_DESIGN): design.json scripts/eco_design.py flow/guard/guard.mk $(REV1G_SRC)/rtl/PATCHED \
    $(REV1G_SRC)/tb/PATCHED $(REV1G_SRC)/tests/cases/GENERATED
	python3 scripts/eco_design.py design.json $(REV1G_SRC) --extend "registers:+powerup_write" --output $@

.PHONY: guard-sources
guard-sources: $(REV0G_DESIGN) $(REV1G_DESIGN)

# -----------------------------------------------------------------------------
# RTL checks
# -----------------------------------------------------------------------------

# The power-up cases on the released RTL of revisions 0 to 2 and q6, which
# must fail, and on every revision with the guard; the bench's power-up write
# on the released and guarded RTL of revisions 0 and 1; the locked benches'
# both-resets run in 100 seeds; and the transfers caught by a reset at 1176
# ps. One summary counts them, and a missing summary counts as a failure.
GUARD_CHECKS  ?= build/checks_guard
GUARD_SUMMARY := $(GUARD_CHECKS)/guard_rtl_checks.summary

guard_step = $(call q6_step,$(1),$(MAKE) --no-print-directory $(2),$(GUARD_SUMMARY))

.PHONY: guard-rtl-checks
guard-rtl-checks: guard-sources r3-sources
	mkdir -p $(GUARD_CHECKS)
	rm -f $(GUARD_SUMMARY)
	failed=0; \
	$(call guard_step,power-up on the released RTL (must fail),powerup-released); \
	$(call guard_step,power-up on the guarded RTL,powerup-guarded); \
	$(call guard_step,bench power-up write on the released RTL (must fail),powerup-write-released); \
	$(call guard_step,bench power-up write on the guarded RTL,powerup-write-guarded); \
	$(call guard_step,both resets in 100 seeds,both-resets-100 BOTH_RESETS_SETS="r0g r1g r3 q6r3"); \
	$(call guard_step,transfer caught by a reset (revision 0),rev0g-transfer); \
	$(call guard_step,transfer caught by a reset (revision 1),rev1g-transfer); \
	$(call guard_step,transfer caught by a reset (revision 3),r3-transfer); \
	$(call guard_step,transfer caught by a reset (q6 revision 3),q6r3-transfer); \
	echo "guard RTL checks: $$failed failed" >> $(GUARD_SUMMARY); \
	cat $(GUARD_SUMMARY); \
	[ $$failed = 0 ]
