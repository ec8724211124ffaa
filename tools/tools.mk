# ============================================================================
# tools.mk : tool commands and versions for the ccpe build
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_TOOL        := gatesyn
SYNTH_SCRIPT      := tools/synth.tcl
SYNTH_RUN          = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
SYNTH_VERSION     := $(shell $(SYNTH_TOOL) --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# Layout scripts are written in OpenROAD's commands, which the router takes
LAYOUT_TOOL       := laypnr
PNR                = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit
LAYOUT_VERSION    := $(shell $(LAYOUT_TOOL) --version 2>/dev/null)
# The repair on the routed block and the clock tree repair on global routes
# use the router's own commands
ROUTE_REPAIR_HOOK := tools/route_repair.tcl
CLOCK_REPAIR_HOOK := tools/clock_repair.tcl

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
SIM_TOOL          := poppy
SIM_VERSION       := $(shell $(SIM_TOOL) --version 2>/dev/null)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
EQUIV_TOOL        := eqcheck
EQUIV_RUN          = tools/equivalence.sh
EQUIV_VERSION     := $(shell $(EQUIV_TOOL) --version 2>/dev/null)
EQUIV_INPUTS      := tools/equivalence.sh
# A proof from a reset held eight cycles, which pairs registers that a proof
# from any state leaves without a partner
EQUIV_FROM_RESET  := EQUIV_RESET='rst_n: 0' EQUIV_RESET_CYCLES=8

TOOL_VERSIONS     := $(SYNTH_VERSION) | $(LAYOUT_VERSION) | $(SIM_VERSION) | $(EQUIV_VERSION)

# Layout stage logs are failed on constraints that match nothing
STAGE_LOG_CHECK    = tools/stage_log_check.sh
