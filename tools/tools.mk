# -----------------------------------------------------------------------------
# tools.mk : commands that run each flow step
# -----------------------------------------------------------------------------

THREADS ?= 6

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# $(call synthesize,LOG,WORDS): words are key=value pairs of tools/synth.tcl
synthesize = gatesyn tools/synth.tcl threads=$(THREADS) $(2) > $(1) 2>&1

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# $(call layout,LOG,SCRIPT): one Tcl stage in OpenROAD's command language
layout = laypnr -threads $(THREADS) -no_splash -exit -log $(1) $(2) > /dev/null 2>&1

# -----------------------------------------------------------------------------
# Versions
# -----------------------------------------------------------------------------

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version
