# ==============================================================================
# derivative.mk : checks of the 32-transaction derivative
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline case
# ------------------------------------------------------------------------------
# Settings that set the derivative's cell area without deriving the outline
# again keep the 16-entry outline, which must fail the floorplan check.
.PHONY: outline-case
outline-case: $(LAYOUT_DIR)/6_detail_place.odb
	@if GRADE_SETTINGS=tests/cases/txn32_cell_area_only.tcl PLATFORM_DIR=$(PLATFORM_DIR) $(FLOORPLAN_CHECK) \
		> $(LAYOUT_LOGS)/outline_case.log 2>&1; then \
		cat $(LAYOUT_LOGS)/outline_case.log; echo "outline-case: the block's outline passed"; exit 1; \
	else \
		grep FAIL $(LAYOUT_LOGS)/outline_case.log; echo "outline-case: the block's outline failed as it must"; \
	fi

# ------------------------------------------------------------------------------
# Checks of the routed derivative
# ------------------------------------------------------------------------------
# Besides the block's checks: the floorplan and scan check with its bad
# settings and the outline case, and the full BIST run with a stuck bit in
# each macro on the final netlist, with the patched RTL list and bench. The
# floorplan check reads the routed DEF, because the routing stages put the
# chains in clock order again and the chain file follows them, and leaves
# out the fill and decap cells that those stages add.
.PHONY: derivative-floorplan derivative-bist
checks: derivative-floorplan derivative-bist

derivative-floorplan: $(FINAL_GDS)
	$(MAKE) --no-print-directory layout-check layout-check-case outline-case \
	  FLOORPLAN_DEF=$(FINAL_DEF) FLOORPLAN_OPTIONS="--fill-prefix FILLER --fill-prefix DECAP"

derivative-bist: $(FINAL_GDS) $(LEVEL_STAMPS)/copies.sha
	PERIOD_NS=$(CLOCK_PERIOD_NS) THREADS=$(THREADS) BIST_FILE_LIST=$(RTL_FILE_LIST) \
	  BIST_BENCH_COPIES=$(BUILD_DIR)/tb scripts/bist_sweep.sh $(BUILD_DIR)/bist $(FINAL_NETLIST)

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# The routed block's spares by kind against the cluster mix, their reach over
# the logic cells, and their ties. SPARE_USED names the spares that an ECO
# connects; without it none may be. A DEF without one spare gate must fail.
SPARE_DEF      ?= $(FINAL_DEF)
SPARE_USED     ?=
SPARE_CHECK     = $(PYTHON) scripts/spare_report.py --def $(1) $(addprefix --lef ,$(LAYOUT_LEFS)) \
                  --settings flow/settings.tcl --settings $(GRADE_SETTINGS) \
                  --fill-prefix FILLER --fill-prefix DECAP $(if $(SPARE_USED),--used $(SPARE_USED))

.PHONY: spare-check spare-check-case
checks: spare-check spare-check-case

spare-check: $(FINAL_GDS)
	PLATFORM_DIR=$(PLATFORM_DIR) $(call SPARE_CHECK,$(SPARE_DEF))

spare-check-case: $(FINAL_GDS)
	@mkdir -p $(LAYOUT_LOGS)
	sed -f tests/cases/spare_missing.sed $(SPARE_DEF) > $(BUILD_DIR)/spare_missing.def
	@if PLATFORM_DIR=$(PLATFORM_DIR) $(call SPARE_CHECK,$(BUILD_DIR)/spare_missing.def) \
		> $(LAYOUT_LOGS)/spare_case.log 2>&1; then \
		cat $(LAYOUT_LOGS)/spare_case.log; echo "spare-check-case: a block without a spare passed"; exit 1; \
	else \
		grep FAIL $(LAYOUT_LOGS)/spare_case.log; echo "spare-check-case: a block without a spare failed as it must"; \
	fi
	rm -f $(BUILD_DIR)/spare_missing.def

# ------------------------------------------------------------------------------
# Pin tables
# ------------------------------------------------------------------------------
# The tables of the integration notes are taken from the routed DEF of the
# run in PIN_RUN.
PIN_RUN        ?= run 48

.PHONY: pins-doc
pins-doc: $(FINAL_GDS)
	$(VIEW_PYTHON) scripts/views_pins.py --def $(FINAL_DEF) --run "$(PIN_RUN)" \
	  --order flow/pin_order.cfg --doc doc/integration.rst --level $(LEVEL)
