# ==============================================================================
# eco.mk : metal-only ECO 2 on the derivative's routed block
# ==============================================================================

# The ECO level reads the derivative's layout folder (scan chains, stage
# DEFs) and writes only into its own build folder.
ECO2_SCRIPTS   := eco/eco2
BASE_BUILD     := build/$(ECO2_BASE)
BASE_FINAL     := $(BASE_BUILD)/final
FINAL_DIR      := $(BUILD_DIR)/final
LAYOUT_REPORTS := $(BUILD_DIR)/reports
LAYOUT_LOGS    := $(BUILD_DIR)/logs
ECO_STAMPS     := $(BUILD_DIR)/stamps
ECO_WORK       := $(BUILD_DIR)/eco

# The copies take the derivative's patches and then ECO 2's (derivative.mk)
DERIVATIVE_PATCH_DIRS := derivative/txn32 $(ECO2_SCRIPTS)

# The floorplan check of derivative.mk reads the derivative's limits
FLOORPLAN_LIMITS := signoff/$(ECO2_BASE).limits.toml

# ------------------------------------------------------------------------------
# Derivative's routed block
# ------------------------------------------------------------------------------
# make builds the derivative first, unless the caller has just built it
# (ECO_BASE_BUILT=1), so that two makes never hash the same stages at once.
BASE_FILES     := $(BASE_FINAL)/ccpe.odb $(BASE_FINAL)/ccpe.def $(BASE_FINAL)/ccpe.v $(BASE_FINAL)/ccpe.gds

$(ECO_STAMPS)/base.sha: FORCE
ifneq ($(ECO_BASE_BUILT),1)
	$(MAKE) --no-print-directory LEVEL=$(ECO2_BASE) THREADS=$(THREADS) $(BASE_FINAL)/ccpe.gds
endif
	@for file in $(BASE_FILES); do test -f $$file || { echo "$$file is missing" >&2; exit 1; }; done
	$(call content_stamp,$(BASE_FILES),)

# ------------------------------------------------------------------------------
# ECO stage
# ------------------------------------------------------------------------------
# The spares are wired on the routed database, and the changed nets are
# routed on M1 to M4 in a scratch session from the patched DEF, in which
# every other net is held as special wiring. Their wiring is spliced into
# the patched DEF, which is read back for the database, netlist and timing.
ECO_SCRIPT_FILES := $(ECO2_SCRIPTS)/eco.tcl $(ECO2_SCRIPTS)/paths.tcl $(ECO2_SCRIPTS)/route_nets.tcl \
                    $(ECO2_SCRIPTS)/splice_def.py $(ECO2_SCRIPTS)/read_def.tcl $(ECO2_SCRIPTS)/finish.tcl
ECO_INPUTS     := $(ECO_SCRIPT_FILES) $(BASE_FILES) $(CORNER_COMMON) $(LAYOUT_SDC) $(LAYOUT_LEFS)
ECO_ENV         = PLATFORM_DIR=$(PLATFORM_DIR) REPORTS_DIR=$(LAYOUT_REPORTS) SDC_FILE=$(LAYOUT_SDC) \
                  SCAN_CONTROLS_FREE=1 NUM_CORES=$(LAYOUT_CORES) ECO_WORK_DIR=$(ECO_WORK) \
                  MACRO_LEFS="$(MACRO_LEFS)"

$(ECO_STAMPS)/eco.sha: FORCE | $(ECO_STAMPS)/base.sha
	$(call content_stamp,$(ECO_INPUTS),$(LAYOUT_SETTINGS))

$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) &: $(ECO_STAMPS)/eco.sha
	@mkdir -p $(FINAL_DIR) $(LAYOUT_LOGS) $(LAYOUT_REPORTS) $(ECO_WORK)
	$(ECO_ENV) RESULTS_DIR=$(BASE_FINAL) $(PNR) $(ECO2_SCRIPTS)/eco.tcl > $(LAYOUT_LOGS)/eco.log 2>&1 || \
		{ tail -n 30 $(LAYOUT_LOGS)/eco.log; exit 1; }
	$(STAGE_LOG_CHECK) $(LAYOUT_LOGS)/eco.log
	@grep -E '^(signal|spares used|  spare|nets routed|nets tapped|  path)' $(LAYOUT_LOGS)/eco.log
	$(ECO_ENV) ECO_LEFS="$(LAYOUT_LEFS)" ECO_PATCHED_DEF=$(ECO_WORK)/patched.def \
		ECO_FULL_NETS=$(ECO_WORK)/full_nets.txt ECO_TAP_NETS=$(ECO_WORK)/tap_nets.txt \
		ECO_ROUTED_DEF=$(ECO_WORK)/routed.def \
		$(PNR) $(ECO2_SCRIPTS)/route_nets.tcl > $(LAYOUT_LOGS)/eco_route.log 2>&1 || \
		{ tail -n 30 $(LAYOUT_LOGS)/eco_route.log; exit 1; }
	$(STAGE_LOG_CHECK) $(LAYOUT_LOGS)/eco_route.log
	python3 $(ECO2_SCRIPTS)/splice_def.py $(ECO_WORK)/patched.def $(ECO_WORK)/routed.def \
		$(ECO_WORK)/full_nets.txt --tap $(ECO_WORK)/tap_nets.txt --out $(FINAL_DEF)
	$(ECO_ENV) ECO_FINAL_DIR=$(FINAL_DIR) $(PNR) $(ECO2_SCRIPTS)/read_def.tcl > $(LAYOUT_LOGS)/eco_read.log 2>&1 || \
		{ tail -n 30 $(LAYOUT_LOGS)/eco_read.log; exit 1; }
	$(ECO_ENV) RESULTS_DIR=$(FINAL_DIR) ECO_FINAL_DIR=$(FINAL_DIR) $(PNR) $(ECO2_SCRIPTS)/finish.tcl \
		> $(LAYOUT_LOGS)/eco_finish.log 2>&1 || { tail -n 30 $(LAYOUT_LOGS)/eco_finish.log; exit 1; }
	$(STAGE_LOG_CHECK) $(LAYOUT_LOGS)/eco_finish.log
	@grep -E '^(  path|worst slack|tns)' $(LAYOUT_LOGS)/eco_finish.log

include eco/final_gds.mk

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------
# The spare check of derivative.mk takes the spares that the ECO wired
SPARE_USED     := $(ECO_WORK)/spares_used.txt

# ------------------------------------------------------------------------------
# Unit test and model
# ------------------------------------------------------------------------------
# The reference model's own check of the start, stop and drop rules
.PHONY: eco2-model-check
checks: eco2-unit-test eco2-model-check

eco2-model-check: $(ECO_STAMPS)/copies.sha
	python3 $(BUILD_DIR)/model/ccpe_ref.py --control-check

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------
# The ECO netlist against the patched RTL in two steps: the patched RTL
# against its synthesis, with that synthesis's hints, and the synthesis
# against the ECO netlist, with none and from a reset. Without the reset the
# second step found no relation: the 38 unused spare flops and the spare
# that holds the pending start have no partner in the synthesis, and the
# search may start them in any state. The reset tree takes four cycles to
# reach every unit, so the reset is held for eight.
ECO_EQUIV_RESET = EQUIV_RESET='rst_n: 0' EQUIV_RESET_CYCLES=8

.PHONY: eco-equiv eco-equiv-case
checks: eco-equiv eco-equiv-case

eco-equiv: $(FINAL_NETLIST) $(SYNTH_NETLIST)
	rm -f $(EQUIV_DIR)/passed
	$(EQUIV_RUN) $(SYNTH_NETLIST) $(SYNTH_STAGES) $(EQUIV_DIR)/synthesis
	$(ECO_EQUIV_RESET) EQUIV_GOLDEN=$(SYNTH_NETLIST) $(EQUIV_RUN) $(FINAL_NETLIST) - $(EQUIV_DIR)/eco
	touch $(EQUIV_DIR)/passed

# The second step against the derivative's own synthesis, which keeps both
# defects, must find no proof. It is given ten minutes, seven times what the
# proof against the ECO's own synthesis takes.
eco-equiv-case: $(FINAL_NETLIST)
	@mkdir -p $(EQUIV_DIR)
	@rm -rf $(EQUIV_DIR)/case $(EQUIV_DIR)/case.log
	@if $(ECO_EQUIV_RESET) EQUIV_BUDGET_S=600 EQUIV_GOLDEN=$(BASE_BUILD)/synth/$(DESIGN_NAME).v $(EQUIV_RUN) $(FINAL_NETLIST) - $(EQUIV_DIR)/case \
	     > $(EQUIV_DIR)/case.log 2>&1; then \
	  echo "eco-equiv-case: the ECO netlist passed against the derivative's synthesis"; exit 1; \
	fi
	@verdict=$$(grep -h -o -E 'Verdict: (NOT-EQUIVALENT|INCONCLUSIVE) \(exit [0-9]\)' $(EQUIV_DIR)/case.log | head -n 1); \
	if [ -z "$$verdict" ]; then \
	  echo "eco-equiv-case: the case ended without a verdict, see $(EQUIV_DIR)/case.log"; exit 1; \
	fi; \
	echo "$$verdict"
	@echo "eco-equiv-case: the ECO netlist against the derivative's synthesis failed as it must"
