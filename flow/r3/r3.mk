# -----------------------------------------------------------------------------
# r3.mk : register map revision 3, a metal-only change on two handed-off tops
# -----------------------------------------------------------------------------

# Included by the Makefile after flow/q6/q6.mk. Revision 3 is a patch after
# revision 2's (r3/, on the product's copy in build/r2) and after q6's
# (q6r3/, on the derivative's copy in build/q6). The changed tops are the
# low-power top base (mushroom_attn-r3) and the q6 top base
# (mushroom_attn-q6r3); their tiles do not change.

R3_SRC      ?= build/r3
Q6R3_SRC    ?= build/q6r3
R3_DESIGN   := $(R3_SRC)/design.json
Q6R3_DESIGN := $(Q6R3_SRC)/design.json
R3_RTL       = $(call design_files,$(R3_DESIGN))
Q6R3_RTL     = $(call design_files,$(Q6R3_DESIGN))

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# $(call r3_copy,COPY,BASE_COPY,PATCH_FOLDER,PART): the base's patched copy
# of PART with the patch of PATCH_FOLDER applied after it; its stamp holds
# the hashes of the patched files.
define r3_copy
$(1)/$(4).inputs: $(3)/$(4).patch $(2)/$(4)/PATCHED FORCE
	$$(stamp)
$(1)/$(4)/PATCHED: $(1)/$(4).inputs
	rm -rf $(1)/$(4)
	mkdir -p $(1)
	cp -r $(2)/$(4) $(1)/$(4)
	rm -f $(1)/$(4)/PATCHED
	patch -p1 -s -E -d $(1) --fuzz=0 --no-backup-if-mismatch < $(3)/$(4).patch
	cd $(1) && find $(4) -type f ! -name PATCHED | sort | xargs sha256sum > $(4)/PATCHED
endef
$(foreach part,rtl tb model,$(eval $(call r3_copy,$(R3_SRC),$(R2_SRC),r3,$(part))))
$(foreach part,rtl tb model,$(eval $(call r3_copy,$(Q6R3_SRC),$(Q6_SRC),q6r3,$(part))))

# The test cases written again by each patched model
define r3_cases
$(1)/tests/cases/GENERATED: $(1)/model/PATCHED
	rm -rf $(1)/tests/cases
	cd $(1) && python3 model/gen_cases.py > /dev/null
	cd $(1) && find tests/cases -type f ! -name GENERATED | sort | xargs sha256sum > tests/cases/GENERATED
endef
$(eval $(call r3_cases,$(R3_SRC)))
$(eval $(call r3_cases,$(Q6R3_SRC)))

$(R3_DESIGN): design.json scripts/eco_design.py $(R3_SRC)/rtl/PATCHED $(R3_SRC)/tb/PATCHED \
    $(R3_SRC)/tests/cases/GENERATED
	python3 scripts/eco_design.py design.json $(R3_SRC) --output $@

$(Q6R3_DESIGN): $(Q6_DESIGN) scripts/eco_design.py $(Q6R3_SRC)/rtl/PATCHED $(Q6R3_SRC)/tb/PATCHED \
    $(Q6R3_SRC)/tests/cases/GENERATED
	python3 scripts/eco_design.py $(Q6_DESIGN) $(Q6R3_SRC) --base $(Q6_SRC) --output $@

.PHONY: r3-sources
r3-sources: $(R3_DESIGN) $(Q6R3_DESIGN)
