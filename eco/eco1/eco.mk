# ==============================================================================
# eco.mk : functional ECO 1 on a frozen grade's routed block
# ==============================================================================

# The ECO level reads its grade's layout folder (scan chains, stage DEFs) and
# writes only into its own build folder.
ECO_SCRIPTS    := eco/eco1
BASE_BUILD     := build/$(ECO_BASE)
BASE_FINAL     := $(BASE_BUILD)/final
FINAL_DIR      := $(BUILD_DIR)/final
LAYOUT_REPORTS := $(BUILD_DIR)/reports
LAYOUT_LOGS    := $(BUILD_DIR)/logs
ECO_STAMPS     := $(BUILD_DIR)/stamps

# ------------------------------------------------------------------------------
# Patched copies
# ------------------------------------------------------------------------------
# RTL, bench and model patches are applied to copies in the build folder. The
# design takes ni_rx.sv from the copy and every other file from rtl/, so that
# the project's fault patches still reach the files that they change.
ECO_PATCHES    := $(sort $(wildcard $(ECO_SCRIPTS)/*.patch))
ECO_PATCHED    := $(shell sed -n 's@^+++ b/\([^ \t]*\).*@\1@p' $(ECO_PATCHES) | sort -u)
ECO_COPIES     := $(addprefix $(BUILD_DIR)/,$(ECO_PATCHED))
RTL_FILE_LIST  := $(BUILD_DIR)/rtl/files.f
RTL_FILES      := $(foreach file,$(RTL_FILES),$(if $(filter $(file),$(ECO_PATCHED)),$(BUILD_DIR)/$(file),$(file)))
ECO_DESIGN     := $(BUILD_DIR)/design.json

.PHONY: eco-copies
eco-copies: $(ECO_STAMPS)/copies.sha

$(ECO_STAMPS)/copies.sha: FORCE
	@mkdir -p $(BUILD_DIR)
	python3 $(ECO_SCRIPTS)/copies.py --out $(BUILD_DIR) --patches $(ECO_SCRIPTS)
	$(call content_stamp,$(ECO_PATCHES) $(ECO_COPIES) $(RTL_FILE_LIST) $(ECO_DESIGN),)

# Synthesis of the patched design is the equivalence reference
$(SYNTH_DIR)/inputs.sha: | $(ECO_STAMPS)/copies.sha

# ------------------------------------------------------------------------------
# Grade's routed block
# ------------------------------------------------------------------------------
# make builds the grade first, unless the caller has just built it
# (ECO_BASE_BUILT=1), so that two makes never hash the same stages at once.
# The Makefile holds an ECO level at the grade's thread count.
BASE_FILES     := $(BASE_FINAL)/ccpe.odb $(BASE_FINAL)/ccpe.def $(BASE_FINAL)/ccpe.v $(BASE_FINAL)/ccpe.gds

$(ECO_STAMPS)/base.sha: FORCE
ifneq ($(ECO_BASE_BUILT),1)
	$(MAKE) --no-print-directory LEVEL=$(ECO_BASE) THREADS=$(THREADS) $(BASE_FINAL)/ccpe.gds
endif
	@for file in $(BASE_FILES); do test -f $$file || { echo "$$file is missing" >&2; exit 1; }; done
	$(call content_stamp,$(BASE_FILES),)

# ------------------------------------------------------------------------------
# Release nets
# ------------------------------------------------------------------------------
ECO_NETS       := $(BUILD_DIR)/eco/release_nets.tcl

$(ECO_STAMPS)/nets.sha: FORCE | $(ECO_STAMPS)/base.sha
	$(call content_stamp,$(ECO_SCRIPTS)/release_nets.py $(BASE_FINAL)/ccpe.v,$(SLOW_CELL_LIBS))

$(ECO_NETS): $(ECO_STAMPS)/nets.sha
	@mkdir -p $(dir $@)
	python3 $(ECO_SCRIPTS)/release_nets.py $(BASE_FINAL)/ccpe.v $(addprefix --lib ,$(SLOW_CELL_LIBS)) \
	  --tcl $@ > $(BUILD_DIR)/eco/release_nets.log 2>&1 || { cat $(BUILD_DIR)/eco/release_nets.log; exit 1; }
	@grep -v '^  load' $(BUILD_DIR)/eco/release_nets.log

# ------------------------------------------------------------------------------
# ECO stage
# ------------------------------------------------------------------------------
ECO_INPUTS     := $(ECO_SCRIPTS)/eco.tcl $(ECO_NETS) $(BASE_FILES) $(CORNER_COMMON) $(LAYOUT_SDC)
ECO_ENV         = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(BASE_FINAL) REPORTS_DIR=$(LAYOUT_REPORTS) \
                  SDC_FILE=$(LAYOUT_SDC) SCAN_CONTROLS_FREE=1 NUM_CORES=$(LAYOUT_CORES) \
                  ECO_NETS=$(ECO_NETS) ECO_FINAL_DIR=$(FINAL_DIR)

$(ECO_STAMPS)/eco.sha: FORCE | $(ECO_NETS) $(ECO_STAMPS)/base.sha
	$(call content_stamp,$(ECO_INPUTS),$(LAYOUT_SETTINGS))

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) &: $(ECO_STAMPS)/eco.sha
	@mkdir -p $(FINAL_DIR) $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	$(ECO_ENV) $(PNR) $(ECO_SCRIPTS)/eco.tcl > $(LAYOUT_LOGS)/eco.log 2>&1 || \
		{ tail -n 30 $(LAYOUT_LOGS)/eco.log; exit 1; }
	$(STAGE_LOG_CHECK) $(LAYOUT_LOGS)/eco.log
	@grep -E '^(start cells|release net|new cells|far ends|  u_regs|removed fill|nets rerouted|worst slack)' \
		$(LAYOUT_LOGS)/eco.log

include eco/final_gds.mk

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The ECO netlist against the patched RTL in two steps: the patched RTL
# against its synthesis, with that synthesis's hints, and the synthesis
# against the ECO netlist, with none
.PHONY: eco-equiv
checks: eco-equiv

eco-equiv: $(FINAL_NETLIST) $(SYNTH_NETLIST)
	rm -f $(EQUIV_DIR)/passed
	$(EQUIV_RUN) $(SYNTH_NETLIST) $(SYNTH_STAGES) $(EQUIV_DIR)/synthesis
	EQUIV_GOLDEN=$(SYNTH_NETLIST) $(EQUIV_RUN) $(FINAL_NETLIST) - $(EQUIV_DIR)/eco
	touch $(EQUIV_DIR)/passed

# The second step against the grade's own synthesis, which keeps the header
# row, must find no proof
.PHONY: eco-equiv-case
checks: eco-equiv-case

eco-equiv-case: $(FINAL_NETLIST)
	@mkdir -p $(EQUIV_DIR)
	@rm -rf $(EQUIV_DIR)/case $(EQUIV_DIR)/case.log
	@if EQUIV_GOLDEN=$(BASE_BUILD)/synth/$(DESIGN_NAME).v $(EQUIV_RUN) $(FINAL_NETLIST) - $(EQUIV_DIR)/case \
	     > $(EQUIV_DIR)/case.log 2>&1; then \
	  echo "eco-equiv-case: the ECO netlist passed against release 1.3's synthesis"; exit 1; \
	fi
	@verdict=$$(grep -h -o -E 'Verdict: (NOT-EQUIVALENT|INCONCLUSIVE) \(exit [0-9]\)' $(EQUIV_DIR)/case.log | head -n 1); \
	if [ -z "$$verdict" ]; then \
	  echo "eco-equiv-case: the case ended without a verdict, see $(EQUIV_DIR)/case.log"; exit 1; \
	fi; \
	echo "$$verdict"
	@echo "eco-equiv-case: the ECO netlist against release 1.3's synthesis failed as it must"

# ------------------------------------------------------------------------------
# Checks of the ECO netlist
# ------------------------------------------------------------------------------
# Besides the grade's checks, the full BIST run and a stuck bit in each macro
# on the ECO netlist
.PHONY: eco-bist
checks: eco-bist

eco-bist: $(FINAL_GDS)
	PERIOD_NS=$(CLOCK_PERIOD_NS) THREADS=$(THREADS) scripts/bist_sweep.sh $(BUILD_DIR)/bist $(FINAL_NETLIST)
