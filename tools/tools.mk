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

# $(call layout,LOG,SCRIPT): one Tcl stage in OpenROAD's command language.
# The stages source laypnr's own commands and options from the hooks.
export FLOW_HOOKS := tools/hooks
FLOW_HOOK_FILES := $(addprefix $(FLOW_HOOKS)/,extract.tcl hold_options.tcl repair_options.tcl \
  power_options.tcl route_options.tcl routed_repair.tcl setup_first_pass.tcl tree_options.tcl)

# Timer settings of the sessions that only time a layout: flat timing, port
# times and the hand-off views. The layout stages never read them.
TIMER_HOOK_FILES := $(FLOW_HOOKS)/timer_options.tcl
layout = laypnr -threads $(THREADS) -no_splash -exit -log $(1) $(2) > /dev/null 2>&1

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

EQUIV_BUDGET ?= 1200

# $(call equivalence,WORDS): words are key=value pairs of tools/equivalence.tcl
equivalence = tclsh tools/equivalence.tcl threads=$(THREADS) budget=$(EQUIV_BUDGET) $(1)

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# $(call simulate,LOG,TOP,WORDS): compile and run the bench TOP in four
# states; words are source files and plusargs. Specify blocks are off, so
# the kit's cell models run with zero delay. The thread count is pinned, so
# that runs repeat and share the machine as the layout runs do.
simulate = poppy sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --top $(2) $(3) > $(1) 2>&1

# $(call sim_parameter,NAME,VALUE): a parameter of the bench
sim_parameter = -G $(1)=$(2)

# -----------------------------------------------------------------------------
# Versions
# -----------------------------------------------------------------------------

TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version
