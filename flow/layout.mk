# ==============================================================================
# layout.mk : floorplan to detailed placement of ccpe
# ==============================================================================

PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_NETLIST ?= build/ccpe/synth/ccpe.v
LAYOUT_SDC     ?= constraints/ccpe.sdc
LAYOUT_DIR     ?= build/ccpe/layout
LAYOUT_CORES   ?= 4
PYTHON         ?= python3

LAYOUT_REPORTS  = $(LAYOUT_DIR)/reports
LAYOUT_LOGS     = $(LAYOUT_DIR)/logs
MACRO_ABSTRACT  = $(LAYOUT_DIR)/abstract/fakeram7_2048x39.lef
MACRO_LEFS      = $(MACRO_ABSTRACT) \
                  $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
LAYOUT_LEFS     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                  $(MACRO_LEFS)

LAYOUT_COMMON   = flow/settings.tcl flow/libraries.tcl $(GRADE_SETTINGS)
STAGE_COMMON    = $(LAYOUT_COMMON) flow/open_stage.tcl
CORNER_COMMON   = flow/settings.tcl flow/open_corners.tcl $(GRADE_SETTINGS)

FINAL_DIR      ?= $(patsubst %/layout,%/final,$(LAYOUT_DIR))
FINAL_DB        = $(FINAL_DIR)/ccpe.odb
FINAL_DEF       = $(FINAL_DIR)/ccpe.def
FINAL_NETLIST   = $(FINAL_DIR)/ccpe.v
FINAL_GDS       = $(FINAL_DIR)/ccpe.gds
CELL_GDS        = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
KLAYOUT        ?= klayout

LAYOUT_ENV      = PLATFORM_DIR=$(PLATFORM_DIR) \
                  RESULTS_DIR=$(LAYOUT_DIR) \
                  REPORTS_DIR=$(LAYOUT_REPORTS) \
                  NETLIST=$(LAYOUT_NETLIST) \
                  SDC_FILE=$(LAYOUT_SDC) \
                  MACRO_LEFS="$(MACRO_LEFS)" \
                  FINAL_DIR=$(FINAL_DIR) \
                  ROUTE_REPAIR_HOOK=$(ROUTE_REPAIR_HOOK) \
                  CLOCK_REPAIR_HOOK=$(CLOCK_REPAIR_HOOK) \
                  NUM_CORES=$(LAYOUT_CORES)

# ------------------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------------------
# $(1) stage script, $(2) log name
define layout_stage
	@mkdir -p $(LAYOUT_LOGS) $(LAYOUT_REPORTS)
	$(LAYOUT_ENV) $(PNR) $(1) > $(LAYOUT_LOGS)/$(2).log 2>&1 || \
		{ tail -n 30 $(LAYOUT_LOGS)/$(2).log; exit 1; }
	$(STAGE_LOG_CHECK) $(LAYOUT_LOGS)/$(2).log
	@grep -h -E '^(outline|macro |scan_|Design area|worst slack|tns)' $(LAYOUT_LOGS)/$(2).log || true
endef

.PHONY: layout-floorplan layout-grid layout-scan-swap layout-global-place \
        layout-scan-stitch layout-place layout-check layout-check-case \
        layout-clock-tree layout-global-route layout-detail-route layout-route-repair layout-final \
        layout-clock-report layout-clock-report-case layout-clock-trace layout-picture layout-picture-final layout-clean

layout-floorplan:    $(LAYOUT_DIR)/1_floorplan.odb
layout-grid:         $(LAYOUT_DIR)/2_power_grid.odb
layout-scan-swap:    $(LAYOUT_DIR)/3_scan_swap.odb
layout-global-place: $(LAYOUT_DIR)/4_global_place.odb
layout-scan-stitch:  $(LAYOUT_DIR)/5_scan_stitch.odb
layout-place:        $(LAYOUT_DIR)/6_detail_place.odb
layout-clock-tree:   $(LAYOUT_DIR)/7_clock_tree.odb
layout-global-route: $(LAYOUT_DIR)/8_global_route.odb
layout-detail-route: $(LAYOUT_DIR)/9_detail_route.odb
layout-route-repair: $(LAYOUT_DIR)/10_route_repair.odb
layout-final:        $(FINAL_GDS)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# Each stage depends on a stamp of its inputs' hashes, the thread count and
# the tool version, which content_stamp rewrites only when they change. A
# stage is redone when its inputs' content changes, not their dates.
LAYOUT_STAMPS   = $(LAYOUT_DIR)/stamps
LAYOUT_SETTINGS = $(LAYOUT_CORES) $(CLOCK_PERIOD_PS) $(PLATFORM_DIR) $(LAYOUT_VERSION)

# $(1) stamp name, $(2) input files; upstream files are made before hashing
define layout_stamp
$(LAYOUT_STAMPS)/$(1).sha: FORCE | $(2)
	$$(call content_stamp,$(2),$$(LAYOUT_SETTINGS))
endef

# ------------------------------------------------------------------------------
# Turned macro abstract
# ------------------------------------------------------------------------------
$(eval $(call layout_stamp,abstract,scripts/macro_abstract.py))
$(MACRO_ABSTRACT): $(LAYOUT_STAMPS)/abstract.sha
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/macro_abstract.py $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $@

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
$(eval $(call layout_stamp,1_floorplan,flow/floorplan.tcl flow/pin_order.cfg $(LAYOUT_COMMON) \
                                       $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(MACRO_ABSTRACT)))
$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_STAMPS)/1_floorplan.sha
	$(call layout_stage,flow/floorplan.tcl,1_floorplan)

$(eval $(call layout_stamp,2_power_grid,flow/power_grid.tcl $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_COMMON)))
$(LAYOUT_DIR)/2_power_grid.odb: $(LAYOUT_STAMPS)/2_power_grid.sha
	$(call layout_stage,flow/power_grid.tcl,2_power_grid)

$(eval $(call layout_stamp,3_scan_swap,flow/scan_swap.tcl $(LAYOUT_DIR)/2_power_grid.odb $(LAYOUT_COMMON)))
$(LAYOUT_DIR)/3_scan_swap.odb: $(LAYOUT_STAMPS)/3_scan_swap.sha
	$(call layout_stage,flow/scan_swap.tcl,3_scan_swap)

$(eval $(call layout_stamp,4_global_place,flow/global_place.tcl flow/spare_cells.tcl $(LAYOUT_DIR)/3_scan_swap.odb $(STAGE_COMMON)))
$(LAYOUT_DIR)/4_global_place.odb: $(LAYOUT_STAMPS)/4_global_place.sha
	$(call layout_stage,flow/global_place.tcl,4_global_place)

$(eval $(call layout_stamp,5_scan_stitch,flow/scan_stitch.tcl $(LAYOUT_DIR)/4_global_place.odb $(STAGE_COMMON)))
$(LAYOUT_DIR)/5_scan_stitch.odb: $(LAYOUT_STAMPS)/5_scan_stitch.sha
	$(call layout_stage,flow/scan_stitch.tcl,5_scan_stitch)

$(eval $(call layout_stamp,6_detail_place,flow/detail_place.tcl $(LAYOUT_DIR)/5_scan_stitch.odb $(STAGE_COMMON)))
$(LAYOUT_DIR)/6_detail_place.odb: $(LAYOUT_STAMPS)/6_detail_place.sha
	$(call layout_stage,flow/detail_place.tcl,6_detail_place)

$(eval $(call layout_stamp,7_clock_tree,flow/clock_tree.tcl flow/scan_order.tcl $(LAYOUT_DIR)/6_detail_place.odb \
                                         $(CORNER_COMMON)))
$(LAYOUT_DIR)/7_clock_tree.odb: $(LAYOUT_STAMPS)/7_clock_tree.sha
	$(call layout_stage,flow/clock_tree.tcl,7_clock_tree)

$(eval $(call layout_stamp,8_global_route,flow/global_route.tcl flow/scan_order.tcl $(CLOCK_REPAIR_HOOK) $(LAYOUT_DIR)/7_clock_tree.odb \
                                           $(CORNER_COMMON)))
$(LAYOUT_DIR)/8_global_route.odb: $(LAYOUT_STAMPS)/8_global_route.sha
	$(call layout_stage,flow/global_route.tcl,8_global_route)

$(eval $(call layout_stamp,9_detail_route,flow/detail_route.tcl $(LAYOUT_DIR)/8_global_route.odb $(CORNER_COMMON)))
$(LAYOUT_DIR)/9_detail_route.odb: $(LAYOUT_STAMPS)/9_detail_route.sha
	$(call layout_stage,flow/detail_route.tcl,9_detail_route)

$(eval $(call layout_stamp,10_route_repair,flow/route_repair.tcl flow/clock_balance.tcl flow/scan_order.tcl $(ROUTE_REPAIR_HOOK) \
                                           $(LAYOUT_DIR)/9_detail_route.odb $(CORNER_COMMON)))
$(LAYOUT_DIR)/10_route_repair.odb: $(LAYOUT_STAMPS)/10_route_repair.sha
	$(call layout_stage,flow/route_repair.tcl,10_route_repair)

# ------------------------------------------------------------------------------
# Final database, netlist and GDS
# ------------------------------------------------------------------------------
$(eval $(call layout_stamp,11_finish,flow/finish.tcl $(LAYOUT_DIR)/10_route_repair.odb $(CORNER_COMMON)))
$(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) &: $(LAYOUT_STAMPS)/11_finish.sha
	@mkdir -p $(FINAL_DIR)
	$(call layout_stage,flow/finish.tcl,11_finish)

$(eval $(call layout_stamp,12_stream_gds,flow/stream_gds.py $(FINAL_DEF) $(MACRO_ABSTRACT)))
$(FINAL_GDS): $(LAYOUT_STAMPS)/12_stream_gds.sha
	$(KLAYOUT) -zz -r flow/stream_gds.py \
		-rd design=$(FINAL_DEF) -rd output=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lefs="$(LAYOUT_LEFS)" -rd cells="$(CELL_GDS)" -rd empty='fakeram.*|fakeregfile.*' \
		> $(LAYOUT_LOGS)/12_stream_gds.log 2>&1 || { tail -n 30 $(LAYOUT_LOGS)/12_stream_gds.log; exit 1; }
	@tail -n 3 $(LAYOUT_LOGS)/12_stream_gds.log

# ------------------------------------------------------------------------------
# Clock targets
# ------------------------------------------------------------------------------
# Skew and insertion delay at the slow corner and the port register window at
# every corner, on the routed block with extracted wires. The port registers
# are those of the functional mode as signed off, so the scan controls stay
# under case analysis here.
CLOCK_REPORT    = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(FINAL_DIR) REPORTS_DIR=$(LAYOUT_REPORTS) \
                  SDC_FILE=$(LAYOUT_SDC) NUM_CORES=$(LAYOUT_CORES) CLOCK_STAGE=ccpe CLOCK_PARASITICS=extracted \
                  $(PNR) scripts/clock_report.tcl

layout-clock-report: $(FINAL_DB)
	$(CLOCK_REPORT) > $(LAYOUT_LOGS)/clock_report.log 2>&1 || \
		{ grep -E '^(corner|  |PASS|FAIL|INFO|clock report|Error)' $(LAYOUT_LOGS)/clock_report.log; exit 1; }
	@grep -E '^(corner|  |PASS|FAIL|INFO|clock report)' $(LAYOUT_LOGS)/clock_report.log

# Clock path of every sink, stage by stage, on the routed block and on the
# clock tree stage's placement estimates, for the run records
# (scripts/clock_trace.py compares runs from these tables).
CLOCK_TRACE     = PLATFORM_DIR=$(PLATFORM_DIR) REPORTS_DIR=$(LAYOUT_REPORTS) SDC_FILE=$(LAYOUT_SDC) \
                  NUM_CORES=$(LAYOUT_CORES) $(PNR) scripts/clock_trace.tcl

.PHONY: layout-clock-trace
layout-clock-trace: $(FINAL_DB)
	RESULTS_DIR=$(FINAL_DIR) CLOCK_STAGE=ccpe CLOCK_PARASITICS=extracted TRACE_OUTPUT=$(LAYOUT_REPORTS)/clock_trace.tsv \
	  $(CLOCK_TRACE) > $(LAYOUT_LOGS)/clock_trace.log 2>&1 || { tail -n 5 $(LAYOUT_LOGS)/clock_trace.log; exit 1; }
	RESULTS_DIR=$(LAYOUT_DIR) CLOCK_STAGE=7_clock_tree CLOCK_PARASITICS=placement \
	  TRACE_OUTPUT=$(LAYOUT_REPORTS)/clock_trace_estimate.tsv \
	  $(CLOCK_TRACE) > $(LAYOUT_LOGS)/clock_trace_estimate.log 2>&1 || { tail -n 5 $(LAYOUT_LOGS)/clock_trace_estimate.log; exit 1; }
	@grep -h '^clock trace:' $(LAYOUT_LOGS)/clock_trace.log $(LAYOUT_LOGS)/clock_trace_estimate.log

# One port register clocked about 100 ps late must fail the report.
layout-clock-report-case: $(FINAL_DB)
	@if CLOCK_CASE=tests/cases/clock_late_port_register.tcl $(CLOCK_REPORT) > $(LAYOUT_LOGS)/clock_report_case.log 2>&1 \
		|| ! grep -q 'target(s) missed' $(LAYOUT_LOGS)/clock_report_case.log; then \
		grep -E '^(PASS|FAIL|Error)' $(LAYOUT_LOGS)/clock_report_case.log; echo "layout-clock-report-case: the late register was not caught"; exit 1; \
	else \
		grep -E '^FAIL' $(LAYOUT_LOGS)/clock_report_case.log; echo "layout-clock-report-case: the late register failed as it must"; \
	fi

# ------------------------------------------------------------------------------
# Checks and picture
# ------------------------------------------------------------------------------
FLOORPLAN_DEF     ?= $(LAYOUT_DIR)/6_detail_place.def
FLOORPLAN_OPTIONS ?=
FLOORPLAN_LIMITS  ?= signoff/$(LEVEL).limits.toml
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_OPTIONS) \
                  --def $(FLOORPLAN_DEF) \
                  --chains $(LAYOUT_DIR)/scan_chains.txt \
                  --settings flow/settings.tcl \
                  --pin-order flow/pin_order.cfg \
                  --limits $(FLOORPLAN_LIMITS) \
                  $(addprefix --lef ,$(LAYOUT_LEFS))

layout-check: $(LAYOUT_DIR)/6_detail_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) $(FLOORPLAN_CHECK)

# A settings file with upright data memories and signals on M8 and M9 must fail.
layout-check-case: $(LAYOUT_DIR)/6_detail_place.odb
	@if PLATFORM_DIR=$(PLATFORM_DIR) $(FLOORPLAN_CHECK) \
		--settings tests/cases/check_floorplan_bad_settings.tcl > $(LAYOUT_LOGS)/check_case.log 2>&1; then \
		cat $(LAYOUT_LOGS)/check_case.log; echo "layout-check-case: the bad settings passed"; exit 1; \
	else \
		grep FAIL $(LAYOUT_LOGS)/check_case.log; echo "layout-check-case: the bad settings failed as they must"; \
	fi

layout-picture: $(LAYOUT_DIR)/6_detail_place.odb
	$(PYTHON) scripts/layout_picture.py $(LAYOUT_DIR)/6_detail_place.def $(LAYOUT_DIR)/placement.png \
		$(addprefix --lef ,$(LAYOUT_LEFS)) --markers $(LAYOUT_REPORTS)/detail_place_congestion.rpt

# Picture of the routed block with its signal wires, the cells whose names
# match PICTURE_MARK drawn in colour and those of PICTURE_ACCENT in a second
# colour, for the run records
FINAL_PICTURE  ?= $(FINAL_DIR)/layout.png
PICTURE_MARK   ?=
PICTURE_ACCENT ?=

.PHONY: layout-picture-final
layout-picture-final: $(FINAL_DB)
	$(PYTHON) scripts/layout_picture.py $(FINAL_DEF) $(FINAL_PICTURE) $(addprefix --lef ,$(LAYOUT_LEFS)) \
		--routed $(if $(PICTURE_MARK),--mark '$(PICTURE_MARK)') $(if $(PICTURE_ACCENT),--accent '$(PICTURE_ACCENT)')

layout-clean:
	rm -rf $(LAYOUT_DIR)
