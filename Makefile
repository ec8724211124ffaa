# ============================================================================
# Makefile : build, check and hand-off targets for ccpe
# ============================================================================

SHELL          := bash
.SHELLFLAGS    := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS        ?= 8

include flow/config.mk
include tools/tools.mk

BUILD_DIR      ?= build/$(LEVEL)
SYNTH_DIR      := $(BUILD_DIR)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/$(DESIGN_NAME).v
SYNTH_STAGES   := $(SYNTH_DIR)/stages
EQUIV_DIR      := $(BUILD_DIR)/equiv
VIEWS_DIR      := $(BUILD_DIR)/views
SIGNOFF_CONFIG := signoff/$(LEVEL).toml

export THREADS DESIGN_NAME RTL_FILE_LIST TXN_ENTRIES CLOCK_PORT FLOW_HOME CLOCK_PERIOD_PS GRADE_SETTINGS
export PLATFORM PLATFORM_DIR SLOW_CELL_LIBS FAST_CELL_LIBS TYPICAL_CELL_LIBS
export MACRO_LIBS KIT_MACRO_LEFS TECH_LEF CELL_LEFS DONT_USE_CELLS
export SYNTH_EFFORT SLVT_PRICE SLVT_MAX_PERCENT

RTL_FILES      := $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_FILE_LIST) 2>/dev/null \
                    | grep -v '^[[:space:]]*[-+]' | tr -s ' \t' '\n\n')
RTL_HEADERS    := $(wildcard rtl/*.svh rtl/*.vh)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage's stamp holds the hashes of its input files and its settings, and is
# rewritten only when they change. Stages depend on stamps alone, so make
# reruns a stage when its inputs' content changes, whatever their dates. A
# stamp rule takes FORCE, and the files that other stages make as order-only
# prerequisites, so that they are brought up to date before they are hashed.
#   $(STAGE)/inputs.sha: FORCE | $(UPSTREAM_FILES)
#   	$(call content_stamp,$(INPUT_FILES),$(SETTINGS))
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) /dev/null; printf '%s\n' '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# flow/layout.mk holds the stages from the floorplan to detailed placement and
# the floorplan and scan check (layout-check). Layout reads the functional
# constraints with SCAN_CONTROLS_FREE=1, as synthesis does.
LAYOUT_NETLIST := $(SYNTH_NETLIST)
LAYOUT_DIR     := $(BUILD_DIR)/layout
LAYOUT_SDC     := $(SDC_FUNC)
LAYOUT_CORES   := $(THREADS)
include flow/layout.mk
LAYOUT_ENV     += SCAN_CONTROLS_FREE=1

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------
# Every level's bench and the derivative's RTL are copies patched by the
# folders of LEVEL_PATCH_DIRS, in that order. The design and the file list
# take the copies and every other file from rtl/ and tb/, so that the fault
# patches of sign-off still reach the files that they change.
LEVEL_PATCHES  := $(foreach dir,$(LEVEL_PATCH_DIRS),$(sort $(wildcard $(dir)/*.patch)))
LEVEL_PATCHED  := $(shell sed -n 's@^+++ b/\([^ \t]*\).*@\1@p' $(LEVEL_PATCHES) | sort -u)
LEVEL_COPIES   := $(addprefix $(BUILD_DIR)/,$(LEVEL_PATCHED))
LEVEL_DESIGN   := $(BUILD_DIR)/design.json
LEVEL_STAMPS   := $(BUILD_DIR)/stamps
RTL_FILE_LIST  := $(BUILD_DIR)/rtl/files.f
RTL_FILES      := $(foreach file,$(RTL_FILES),$(if $(filter $(file),$(LEVEL_PATCHED)),$(BUILD_DIR)/$(file),$(file)))

.PHONY: copies
copies: $(LEVEL_STAMPS)/copies.sha

$(LEVEL_STAMPS)/copies.sha: FORCE
	@mkdir -p $(BUILD_DIR)
	python3 scripts/copies.py --out $(BUILD_DIR) $(addprefix --patches ,$(LEVEL_PATCH_DIRS))
	$(call content_stamp,$(LEVEL_PATCHES) $(LEVEL_COPIES) $(RTL_FILE_LIST) $(LEVEL_DESIGN),)

$(SYNTH_DIR)/inputs.sha: | $(LEVEL_STAMPS)/copies.sha

# The derivative's own checks
ifneq ($(filter $(LEVEL),$(DERIVATIVE_LEVELS)),)
include derivative/$(patsubst ccpe_%,%,$(LEVEL))/derivative.mk
endif

# Last netlist of the CI flow, placed and scan-stitched, written beside the
# database by the detailed placement stage
CI_NETLIST     ?= $(LAYOUT_DIR)/6_detail_place.v
$(CI_NETLIST): $(LAYOUT_DIR)/6_detail_place.odb ;

# Routed block for sign-off and hand-off, set by the routing stages
FINAL_GDS      ?=
FINAL_DB       ?=
FINAL_NETLIST  ?=

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
.PHONY: synth
synth: $(SYNTH_NETLIST)

SYNTH_INPUTS   := $(RTL_FILE_LIST) $(RTL_FILES) $(RTL_HEADERS) $(SYNTH_SCRIPT) $(SDC_FUNC)
SYNTH_SETTINGS := $(CLOCK_PERIOD_PS) $(TXN_ENTRIES) $(SYNTH_EFFORT) $(SLVT_PRICE) $(SLVT_MAX_PERCENT) \
                  $(DONT_USE_CELLS) $(SLOW_CELL_LIBS) $(MACRO_LIBS) $(SYNTH_VERSION)

$(SYNTH_DIR)/inputs.sha: FORCE
	@test -f $(RTL_FILE_LIST) || { echo "$(RTL_FILE_LIST) is missing" >&2; exit 1; }
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

# The flow's constraints leave scan_en and test_mode free (SCAN_CONTROLS_FREE),
# so synthesis builds for the paths that layout will time.
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_STAGES) $(SYNTH_DIR)/reports
	SCAN_CONTROLS_FREE=1 SYNTH_DIR=$(SYNTH_DIR) SDC_FILE=$(SDC_FUNC) \
	  $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/reports/summary.txt

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
.PHONY: equiv
equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR)/inputs.sha: FORCE | $(CI_NETLIST) $(SYNTH_NETLIST)
	@test -n "$(CI_NETLIST)" || { echo "CI_NETLIST is not set" >&2; exit 1; }
	$(call content_stamp,$(CI_NETLIST) $(SYNTH_NETLIST) $(SYNTH_INPUTS) $(EQUIV_INPUTS),\
	  $(TXN_ENTRIES) $(SLOW_CELL_LIBS) $(MACRO_LIBS) $(EQUIV_VERSION))

# The derivative is proved in two steps, the RTL against its synthesis with
# the synthesis hints and that netlist against the placed one from reset:
# in one step against the RTL, the proof of run 48's placed netlist, with
# its 39 spare flops, did not close.
EQUIV_STEPS    ?= 1

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha
	rm -f $@
ifeq ($(EQUIV_STEPS),2)
	$(EQUIV_RUN) $(SYNTH_NETLIST) $(SYNTH_STAGES) $(EQUIV_DIR)/synth
	$(EQUIV_FROM_RESET) EQUIV_GOLDEN=$(SYNTH_NETLIST) $(EQUIV_RUN) $(CI_NETLIST) - $(EQUIV_DIR)/layout
else
	$(EQUIV_RUN) $(CI_NETLIST) $(SYNTH_STAGES) $(EQUIV_DIR)
endif
	touch $@

# ----------------------------------------------------------------------------
# CI flow
# ----------------------------------------------------------------------------
.PHONY: ci-flow
ci-flow: synth
	$(MAKE) layout-place
	$(MAKE) layout-check
	$(MAKE) layout-check-case
	$(MAKE) equiv

# ----------------------------------------------------------------------------
# Models and simulation
# ----------------------------------------------------------------------------
.PHONY: ci
ci:
	THREADS=$(THREADS) bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Commands that the long targets need
# ----------------------------------------------------------------------------
# Each target checks its commands before it starts, so that a missing package
# stops it at once with the command to install it, not an hour in.
#   $(1) target, $(2) commands
define require_commands
	@missing=0; \
	for command in $(2); do \
	  command -v $$command >/dev/null 2>&1 && continue; \
	  case $$command in \
	    riscv64-unknown-elf-*) package=binutils-riscv64-unknown-elf ;; \
	    rumur)                 package=rumur ;; \
	    cc)                    package=gcc ;; \
	    python3)               package=python3 ;; \
	    *)                     package= ;; \
	  esac; \
	  if [ -n "$$package" ]; then \
	    echo "make $(1): $$command is missing; install it with: apt-get install $$package" >&2; \
	  else \
	    echo "make $(1): $$command is missing; it is one of the installed tools that README.rst lists" >&2; \
	  fi; \
	  missing=1; \
	done; \
	exit $$missing
endef

RISCV_COMMANDS   := riscv64-unknown-elf-as riscv64-unknown-elf-ld riscv64-unknown-elf-objcopy riscv64-unknown-elf-nm
SIGNOFF_COMMANDS := signoff $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) sta klayout verilator \
                    python3 $(RISCV_COMMANDS)
MODEL_COMMANDS   := rumur cc

.PHONY: model sim require-signoff require-model
require-signoff:
	$(call require_commands,signoff,$(SIGNOFF_COMMANDS))

require-model:
	$(call require_commands,model,$(MODEL_COMMANDS))

model: require-model
	bash model/run_models.sh

sim: copies
	DESIGN=$(LEVEL_DESIGN) bash scripts/run_bench.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both grades are routed side by side first. Then the levels are built and
# judged two at a time, each followed by the project's checks, and make's
# output is kept together by level. The derivative comes first, because it
# is the only level whose synthesis and layout are still to run at that
# point. One sign-off run of this block takes about 11 GB, so four at once
# would come near the machine's 47 GB. SIGNOFF_FLAGS=--release judges the
# release bars as well.
SIGNOFF_FLAGS  ?=
SIGNOFF_JOBS   ?= $(THREADS)
SIGNOFF_LEVELS_AT_ONCE ?= 2
SIGNOFF_LEVELS := $(DERIVATIVE_LEVELS) $(LEVELS)

.PHONY: signoff signoff-level $(addprefix signoff-,$(SIGNOFF_LEVELS)) $(addprefix route-,$(GRADE_LEVELS))
signoff: require-signoff
	$(MAKE) -j $(words $(GRADE_LEVELS)) --output-sync=recurse $(addprefix route-,$(GRADE_LEVELS))
	$(MAKE) -j $(SIGNOFF_LEVELS_AT_ONCE) --output-sync=recurse $(addprefix signoff-,$(SIGNOFF_LEVELS))

$(addprefix route-,$(GRADE_LEVELS)):
	$(MAKE) --no-print-directory layout-final LEVEL=$(patsubst route-%,%,$@)

$(addprefix signoff-,$(SIGNOFF_LEVELS)):
	$(MAKE) --no-print-directory signoff-level LEVEL=$(patsubst signoff-%,%,$@)

signoff-level: require-signoff
	@test -n "$(FINAL_GDS)" || { echo "FINAL_GDS is not set by the routing stages" >&2; exit 1; }
	$(MAKE) $(FINAL_GDS) $(SYNTH_NETLIST) copies
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(MAKE) checks

# ----------------------------------------------------------------------------
# Project checks on the routed block
# ----------------------------------------------------------------------------
# The targets that the sign-off command does not measure: scan shift through
# every chain, known control outputs after reset, the SLVT share, clock skew
# and insertion, and each macro's paths in func and bist apart. Each check
# also runs on its bad case, which must fail.
MACRO_REPORT = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(FINAL_DIR) REPORTS_DIR=$(LAYOUT_REPORTS) \
               MACRO_STAGE=ccpe MACRO_PARASITICS=extracted

.PHONY: checks macro-report macro-report-case hold-pads hold-pads-case xcheck-case unit-test
checks: $(FINAL_GDS)
	python3 scripts/scan_shift.py $(FINAL_NETLIST) $(LAYOUT_DIR)/scan_chains.txt --out $(BUILD_DIR)/scan_shift
	XCHECK_DIR=$(BUILD_DIR)/xcheck bash scripts/xcheck.sh $(FINAL_NETLIST)
	$(MAKE) xcheck-case
	python3 scripts/check_vt.py $(FINAL_DEF)
	$(MAKE) layout-clock-report layout-clock-report-case
	$(MAKE) macro-report macro-report-case
	$(MAKE) hold-pads hold-pads-case

# Hold pads and repair buffers of the routed block, by the pins where they end
# and the stage that added them. Release 1.1 allows half the pads of run 16
# (7,757) and a quarter of those that ended on scan inputs alone (5,844).
HOLD_PADS_MAX      := 3878
SCAN_HOLD_PADS_MAX := 1461
HOLD_PAD_COUNT      = python3 scripts/hold_pads.py $(FINAL_DEF) --lef $(LAYOUT_LEFS) \
                      --stage detail_place=$(LAYOUT_DIR)/6_detail_place.def \
                      --stage clock_tree=$(LAYOUT_DIR)/7_clock_tree.def \
                      --stage global_route=$(LAYOUT_DIR)/8_global_route.def \
                      --stage route_repair=$(LAYOUT_DIR)/10_route_repair.def

hold-pads: $(FINAL_GDS)
	$(HOLD_PAD_COUNT) --max-pads $(HOLD_PADS_MAX) --max-scan-pads $(SCAN_HOLD_PADS_MAX) \
	  --rst $(LAYOUT_REPORTS)/hold_pads.rst --json $(LAYOUT_REPORTS)/hold_pads.json

# Hold of each padded link without its pads, as the flow's placement, global
# route and extraction read it and as sign-off's fast parasitics do, for the
# run records. It needs a finished sign-off run in SIGNOFF_OUT.
SIGNOFF_OUT    ?= build/signoff/$(LEVEL)
HOLD_LINKS_DIR  = $(LAYOUT_REPORTS)/hold_links

.PHONY: hold-links
hold-links: $(FINAL_GDS)
	@mkdir -p $(HOLD_LINKS_DIR)
	@test -f $(SIGNOFF_OUT)/parasitics/FF.spef || { echo "hold-links: no $(SIGNOFF_OUT)/parasitics/FF.spef" >&2; exit 1; }
	for view in 7_clock_tree:placement 8_global_route:global_routing 9_detail_route:extracted; do \
	  $(LAYOUT_ENV) LINK_STAGE=$${view%%:*} LINK_PARASITICS=$${view##*:} LINK_OUTPUT=$(HOLD_LINKS_DIR)/$${view%%:*}.tsv \
	    $(PNR) scripts/hold_links.tcl > $(HOLD_LINKS_DIR)/$${view%%:*}.log 2>&1 || { tail -5 $(HOLD_LINKS_DIR)/$${view%%:*}.log; exit 1; }; \
	done
	SCAN_CONTROLS_FREE=1 DESIGN_NAME=$(DESIGN_NAME) LINK_LIBS="$(FAST_CELL_LIBS) $(MACRO_LIBS)" LINK_NETLIST=$(FINAL_NETLIST) \
	  LINK_SPEF=$(SIGNOFF_OUT)/parasitics/FF.spef LINK_SDC=$(SDC_FUNC) LINK_OUTPUT=$(HOLD_LINKS_DIR)/signoff_FF.tsv \
	  $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/hold_links.tcl > $(HOLD_LINKS_DIR)/signoff_FF.log 2>&1 \
	  || { tail -5 $(HOLD_LINKS_DIR)/signoff_FF.log; exit 1; }
	python3 scripts/hold_links_table.py placement=$(HOLD_LINKS_DIR)/7_clock_tree.tsv \
	  global_route=$(HOLD_LINKS_DIR)/8_global_route.tsv extracted=$(HOLD_LINKS_DIR)/9_detail_route.tsv \
	  signoff_FF=$(HOLD_LINKS_DIR)/signoff_FF.tsv | tee $(HOLD_LINKS_DIR)/hold_links.rst

# Limits of a tenth of the block's own count must fail.
hold-pads-case: $(FINAL_GDS)
	@if $(HOLD_PAD_COUNT) --max-pads $(HOLD_PADS_MAX) --max-scan-pads $(SCAN_HOLD_PADS_MAX) \
	     --json $(LAYOUT_REPORTS)/hold_pads_case.json > /dev/null; then \
	  pads=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["hold_pads_total"])' $(LAYOUT_REPORTS)/hold_pads_case.json); \
	  if $(HOLD_PAD_COUNT) --max-pads $$((pads / 10)) > $(LAYOUT_REPORTS)/hold_pads_case.log 2>&1; then \
	    echo "hold-pads-case: a limit of $$((pads / 10)) pads passed"; exit 1; \
	  fi; \
	  grep '^FAIL' $(LAYOUT_REPORTS)/hold_pads_case.log; echo "hold-pads-case: the tight limit failed as it must"; \
	else \
	  echo "hold-pads-case: the block misses its own limits"; exit 1; \
	fi

# Setup slack by cone and interface group of a layout stage in func and bist,
# for the run records. CONE_STAGE names a stage of the layout folder, or ccpe
# for the routed block in the final folder.
CONE_STAGE     ?= 8_global_route
CONE_DIR        = $(if $(filter ccpe,$(CONE_STAGE)),$(FINAL_DIR),$(LAYOUT_DIR))

.PHONY: cone-report
cone-report:
	@test -f $(CONE_DIR)/$(CONE_STAGE).odb || { echo "cone-report: no $(CONE_DIR)/$(CONE_STAGE).odb" >&2; exit 1; }
	@mkdir -p $(LAYOUT_REPORTS)
	for mode in func bist; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(CONE_DIR) REPORTS_DIR=$(LAYOUT_REPORTS) NUM_CORES=$(THREADS) \
	    SCAN_CONTROLS_FREE=1 CONE_STAGE=$(CONE_STAGE) SDC_FILE=constraints/ccpe_$$mode.sdc \
	    $(PNR) scripts/cone_report.tcl > $(LAYOUT_REPORTS)/cone_$(CONE_STAGE)_$$mode.log 2>&1 \
	    || { tail -n 5 $(LAYOUT_REPORTS)/cone_$(CONE_STAGE)_$$mode.log; exit 1; }; \
	  echo "mode $$mode"; grep -E '^(cone|group)' $(LAYOUT_REPORTS)/cone_$(CONE_STAGE)_$$mode.log; \
	done

macro-report: $(FINAL_GDS)
	$(MACRO_REPORT) SDC_FILE=$(SDC_FUNC) MACRO_OWN=0 $(PNR) scripts/macro_paths.tcl
	$(MACRO_REPORT) SDC_FILE=$(SDC_BIST) MACRO_OWN=1 $(PNR) scripts/macro_paths.tcl

# The late clock fails every macro. The late gate enable must fail the enable
# setup of u_pbuf3's write gate and nothing else, because that macro's own
# pins are timed against the gated clock.
GATE_CASE_LOG   = $(LAYOUT_REPORTS)/macro_paths_gate_case.log

macro-report-case: $(FINAL_GDS)
	if $(MACRO_REPORT) SDC_FILE=$(SDC_FUNC) MACRO_OWN=0 MACRO_CASE=tests/cases/macro_paths_late_clock.tcl \
	     $(PNR) scripts/macro_paths.tcl > $(LAYOUT_REPORTS)/macro_paths_case.log 2>&1; then \
	  echo "macro-report-case: the bad case passed"; exit 1; \
	else \
	  echo "macro-report-case: the bad case failed as it must"; \
	fi
	if $(MACRO_REPORT) SDC_FILE=$(SDC_FUNC) MACRO_OWN=0 MACRO_CASE=tests/cases/macro_paths_late_gate.tcl \
	     $(PNR) scripts/macro_paths.tcl > $(GATE_CASE_LOG) 2>&1; then \
	  echo "macro-report-case: the late gate enable passed"; exit 1; \
	fi
	grep '^macro_paths: failing ' $(GATE_CASE_LOG) || true
	if [ "$$(grep -c '^macro_paths: failing ' $(GATE_CASE_LOG))" -ne 1 ] \
	   || ! grep -q '^macro_paths: failing u_pbuf3.u_write_gate enable setup -' $(GATE_CASE_LOG); then \
	  echo "macro-report-case: the late gate enable did not fail alone, log $(GATE_CASE_LOG)"; exit 1; \
	fi
	echo "macro-report-case: the late gate enable failed alone as it must"

# Four-state reset check on two small netlists, in which a macro clock gate
# enable or the net_link_up flop never sees reset. The first must fail on its
# gate probe with every port known, the second on its port.
XCHECK_CASE_DIR = $(BUILD_DIR)/xcheck_case

xcheck-case:
	@mkdir -p $(XCHECK_CASE_DIR)
	if XCHECK_DIR=$(XCHECK_CASE_DIR)/gate bash scripts/xcheck.sh tests/cases/xcheck_unreset_gate.v \
	     > $(XCHECK_CASE_DIR)/gate.log 2>&1; then \
	  echo "xcheck-case: the unreset gate enable passed"; exit 1; \
	fi
	grep -E '^gate probe: .* (ENA|GCLK) = ' $(XCHECK_CASE_DIR)/gate.log || true
	for mode in func bist; do \
	  grep -q '^XCHECK PASS' $(XCHECK_CASE_DIR)/gate/$$mode/$$mode.log \
	    || { echo "xcheck-case: the ports of the unreset gate case were not known in $$mode"; exit 1; }; \
	  grep -q "^gate probe: $$mode u_pbuf5.u_read_gate FAIL," $(XCHECK_CASE_DIR)/gate/$$mode/$$mode.log \
	    || { echo "xcheck-case: no probe failed on the unreset gate enable in $$mode"; exit 1; }; \
	done
	echo "xcheck-case: the unreset gate enable failed on its probe as it must"
	if XCHECK_DIR=$(XCHECK_CASE_DIR)/link bash scripts/xcheck.sh tests/cases/xcheck_unreset_link.v \
	     > $(XCHECK_CASE_DIR)/link.log 2>&1; then \
	  echo "xcheck-case: the unreset link flop passed"; exit 1; \
	fi
	grep -E '^xcheck: (func|bist) cycle [0-9]+ net_link_up = x' $(XCHECK_CASE_DIR)/link.log \
	  || { echo "xcheck-case: the unreset link flop did not fail on net_link_up"; exit 1; }
	echo "xcheck-case: the unreset link flop failed on its port as it must"

# Receive events of ni_rx in a unit testbench, on the RTL and on a copy whose
# last-flit event term is stuck at one, which must fail
UNIT_DIR ?= build/unit

unit-test:
	UNIT_DIR=$(UNIT_DIR) THREADS=2 bash scripts/unit_test.sh

# The reference model's own checks of the receive pools, and on the
# derivative of the engine control rules, on the level's model copy
.PHONY: model-check
checks: model-check
model-check: $(LEVEL_STAMPS)/copies.sha
	python3 $(or $(filter $(BUILD_DIR)/model/ccpe_ref.py,$(LEVEL_COPIES)),model/ccpe_ref.py) --receive-check
	$(if $(filter $(BUILD_DIR)/model/ccpe_ref.py,$(LEVEL_COPIES)),python3 $(BUILD_DIR)/model/ccpe_ref.py --control-check)

# Engine start and stop and the drop counters of the derivative, cycle by
# cycle, on the files without its control patches (derivative/txn32), the
# patched copies and mutants of the new logic
.PHONY: eco2-unit-test
eco2-unit-test:
	ECO2_UNIT_DIR=build/eco2_unit THREADS=2 bash eco/eco2/unit_test.sh

# ----------------------------------------------------------------------------
# Test results of a routed block
# ----------------------------------------------------------------------------
# BIST, macro path and scan tables of the block in TEST_BLOCK (its final/ and
# layout/ folders), for each grade, filled into doc/test.rst. The macro
# report runs with the routed files marked old (-o), so that no layout stage
# is remade. The defaults name the runs of the release.
TEST_RUN_ccpe      ?= run 56
TEST_RUN_ccpe_1ghz ?= run 60
TEST_BLOCK     ?= $(BUILD_DIR)
TEST_LAYOUT    ?= $(TEST_BLOCK)/layout
TEST_RUN       ?= $(TEST_RUN_$(LEVEL))
TEST_DIR       ?= build/t-$(LEVEL)
TEST_THREADS   ?= 3
TEST_FAULTS    ?=
SIGNOFF_REPORT ?=
TEST_COMMIT    ?= $(shell git log -1 --format=%h -- rtl 2>/dev/null)
TEST_FINAL      = $(TEST_BLOCK)/final
TEST_NAME       = $(TEST_RUN) ($(TEST_FINAL))

.PHONY: test-bist test-macro-paths test-scan test-tables test-grade test-doc test-report-case
# The sweeps take the level's patched RTL and bench copies.
TEST_BIST_ENV   = PERIOD_NS=$(CLOCK_PERIOD_NS) THREADS=$(TEST_THREADS) \
                  BIST_FILE_LIST=$(RTL_FILE_LIST) BIST_BENCH_COPIES=$(BUILD_DIR)/tb

test-bist: $(LEVEL_STAMPS)/copies.sha
	$(TEST_BIST_ENV) scripts/bist_sweep.sh $(TEST_DIR)/bist/rtl
	$(TEST_BIST_ENV) scripts/bist_sweep.sh $(TEST_DIR)/bist/netlist $(TEST_FINAL)/ccpe.v $(TEST_FAULTS)

test-macro-paths:
	@mkdir -p $(TEST_DIR)/macro
	$(MAKE) --no-print-directory -o $(TEST_FINAL)/ccpe.gds macro-report THREADS=$(TEST_THREADS) \
	  FINAL_DIR=$(TEST_FINAL) LAYOUT_DIR=$(TEST_LAYOUT) LAYOUT_REPORTS=$(TEST_DIR)/macro \
	  > $(TEST_DIR)/macro/macro_paths.log 2>&1 || { tail -n 20 $(TEST_DIR)/macro/macro_paths.log; exit 1; }
	@grep -E '^(macro|gate|u_)' $(TEST_DIR)/macro/macro_paths.log

test-scan:
	@mkdir -p $(TEST_DIR)/scan
	THREADS=$(TEST_THREADS) python3 scripts/scan_shift.py $(TEST_FINAL)/ccpe.v $(TEST_LAYOUT)/scan_chains.txt \
	  --out $(TEST_DIR)/scan | tee $(TEST_DIR)/scan/shift.txt

test-tables:
	python3 scripts/bist_report.py --rtl $(TEST_DIR)/bist/rtl --netlist $(TEST_DIR)/bist/netlist \
	  --rtl-name RTL --netlist-name "Netlist, $(TEST_RUN)" --out $(TEST_DIR)/doc/bist.rst
	python3 scripts/macro_table.py $(TEST_DIR)/macro/macro_paths.log --name "$(TEST_NAME)" \
	  --out $(TEST_DIR)/doc/macro_paths.rst
	python3 scripts/scan_report.py --chains $(TEST_LAYOUT)/scan_chains.txt --def $(TEST_FINAL)/ccpe.def \
	  --shift $(TEST_DIR)/scan/shift.txt --name "$(TEST_NAME)" --out $(TEST_DIR)/doc/scan.rst \
	  $(if $(SIGNOFF_REPORT),--signoff-report $(SIGNOFF_REPORT))

# The three runs and the tables of one grade
test-grade:
	$(MAKE) --no-print-directory test-bist
	$(MAKE) --no-print-directory test-macro-paths
	$(MAKE) --no-print-directory test-scan
	$(MAKE) --no-print-directory test-tables

# Both grades and the derivative, then the document. The grade's block and
# run follow TEST_BLOCK_1GHZ and TEST_RUN_ccpe_1ghz, the derivative's
# TEST_BLOCK_TXN32 and TEST_RUN_ccpe_txn32.
TEST_BLOCK_1GHZ ?= build/ccpe_1ghz
TEST_LAYOUT_1GHZ ?= $(TEST_BLOCK_1GHZ)/layout
TEST_DIR_1GHZ   ?= build/t-ccpe_1ghz
TEST_RUN_ccpe_txn32 ?= run 58
TEST_BLOCK_TXN32 ?= build/ccpe_txn32
TEST_LAYOUT_TXN32 ?= $(TEST_BLOCK_TXN32)/layout
TEST_DIR_TXN32  ?= build/t-ccpe_txn32

.PHONY: test-doc-fill
test-doc:
	$(MAKE) --no-print-directory test-grade LEVEL=ccpe
	$(MAKE) --no-print-directory test-grade LEVEL=ccpe_1ghz TEST_BLOCK=$(TEST_BLOCK_1GHZ) TEST_LAYOUT=$(TEST_LAYOUT_1GHZ) \
	  TEST_DIR=$(TEST_DIR_1GHZ) \
	  SIGNOFF_REPORT=
	$(MAKE) --no-print-directory test-grade LEVEL=ccpe_txn32 TEST_BLOCK=$(TEST_BLOCK_TXN32) TEST_LAYOUT=$(TEST_LAYOUT_TXN32) \
	  TEST_DIR=$(TEST_DIR_TXN32) TEST_RUN="$(TEST_RUN_ccpe_txn32)" \
	  SIGNOFF_REPORT=
	$(MAKE) --no-print-directory test-doc-fill

# The document from the tables that test-grade left in the three TEST_DIRs
test-doc-fill:
	python3 scripts/test_doc.py doc/test.rst.in doc/test.rst --set RUN="$(TEST_RUN_ccpe)" --set BLOCK=$(TEST_BLOCK) \
	  --set LAYOUT=$(TEST_LAYOUT) --set GRADE_LAYOUT=$(TEST_LAYOUT_1GHZ) \
	  --set RTL_COMMIT=$(TEST_COMMIT) --part BIST=$(TEST_DIR)/doc/bist.rst \
	  --part MACRO_PATHS=$(TEST_DIR)/doc/macro_paths.rst --part SCAN=$(TEST_DIR)/doc/scan.rst \
	  --set GRADE_RUN="$(TEST_RUN_ccpe_1ghz)" --set GRADE_BLOCK=$(TEST_BLOCK_1GHZ) \
	  --part GRADE_BIST=$(TEST_DIR_1GHZ)/doc/bist.rst --part GRADE_MACRO_PATHS=$(TEST_DIR_1GHZ)/doc/macro_paths.rst \
	  --part GRADE_SCAN=$(TEST_DIR_1GHZ)/doc/scan.rst \
	  --set TXN32_RUN="$(TEST_RUN_ccpe_txn32)" --set TXN32_BLOCK=$(TEST_BLOCK_TXN32) --set TXN32_LAYOUT=$(TEST_LAYOUT_TXN32) \
	  --part TXN32_BIST=$(TEST_DIR_TXN32)/doc/bist.rst --part TXN32_MACRO_PATHS=$(TEST_DIR_TXN32)/doc/macro_paths.rst \
	  --part TXN32_SCAN=$(TEST_DIR_TXN32)/doc/scan.rst

# Each table script on the block's own outputs with one fault written in by
# a case of tests/cases, which must fail.
test-report-case:
	rm -rf $(TEST_DIR)/case
	mkdir -p $(TEST_DIR)/case/bist
	cp $(TEST_DIR)/bist/rtl/bist_* $(TEST_DIR)/case/bist/
	sed -i -f tests/cases/bist_two_flags.sed $(TEST_DIR)/case/bist/bist_u_dir1.log
	sed -f tests/cases/macro_paths_negative_hold.sed $(TEST_DIR)/macro/macro_paths.log > $(TEST_DIR)/case/macro_paths.log
	sed -f tests/cases/scan_shift_wrong_length.sed $(TEST_DIR)/scan/shift.txt > $(TEST_DIR)/case/shift.txt
	if python3 scripts/bist_report.py --rtl $(TEST_DIR)/case/bist --netlist $(TEST_DIR)/bist/netlist \
	     --rtl-name RTL --netlist-name netlist --out $(TEST_DIR)/case/bist.rst; then \
	  echo "test-report-case: two cleared flags passed"; exit 1; fi
	if python3 scripts/macro_table.py $(TEST_DIR)/case/macro_paths.log --name case --out $(TEST_DIR)/case/macro.rst; then \
	  echo "test-report-case: a negative hold slack passed"; exit 1; fi
	if python3 scripts/scan_report.py --chains $(TEST_LAYOUT)/scan_chains.txt --def $(TEST_FINAL)/ccpe.def \
	     --shift $(TEST_DIR)/case/shift.txt --name case --out $(TEST_DIR)/case/scan.rst; then \
	  echo "test-report-case: a wrong chain length passed"; exit 1; fi
	@echo "test-report-case: every bad case failed as it must"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The views are taken from the routed block in FINAL_DIR as it stands. They
# hang on a content stamp of its files and never on the routing stages, so a
# copy of a finished run (FINAL_DIR=build/snap16/final) rebuilds nothing
# upstream.
VIEW_CORNERS   := SS TT FF
VIEW_MODES     := func shift bist
VIEW_SOURCES    = $(FINAL_DB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS)
VIEW_STAMP      = $(VIEWS_DIR)/inputs.sha
VIEW_FILES      = $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.gds .v .lef \
                    $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) \
                    $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),_$(mode)_$(corner).sdc)))
VIEW_RUN        = DESIGN_NAME=$(DESIGN_NAME) PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_DIR=$(VIEWS_DIR) \
                  VIEW_DB=$(FINAL_DB) $(PNR) flow/views.tcl
VIEW_PYTHON    ?= $(or $(PYTHON_EXE),python3)
STA            ?= sta

.PHONY: views views-check views-check-case
views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

$(VIEW_STAMP): FORCE
	@for file in $(VIEW_SOURCES); do \
	  test -f $$file || { echo "$$file is missing: the views need a routed block" >&2; exit 1; }; \
	done
	$(call content_stamp,$(VIEW_SOURCES) flow/views.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SDC_BIST),\
	  $(CLOCK_PERIOD_PS) $(SLOW_CELL_LIBS) $(TYPICAL_CELL_LIBS) $(FAST_CELL_LIBS) $(MACRO_LIBS) $(LAYOUT_VERSION))

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(VIEW_STAMP)
	cp $(FINAL_GDS) $@

$(VIEWS_DIR)/$(DESIGN_NAME).v: $(VIEW_STAMP)
	cp $(FINAL_NETLIST) $@

# One session a corner, because with several corners loaded the fast model
# takes the slow clock-to-output. The SS session also writes the abstract.
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(VIEW_STAMP)
	VIEW_CORNER=$* SDC_FILE=$(SDC_FUNC) $(VIEW_RUN) > $(VIEWS_DIR)/views_$*.log 2>&1 \
	  || { tail -30 $(VIEWS_DIR)/views_$*.log; exit 1; }
	@grep -E '^worst slack' $(VIEWS_DIR)/views_$*.log

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(VIEWS_DIR)/$(DESIGN_NAME)_SS.lib ;

# Each mode's constraints are written back once a corner, such as
# ccpe_func_TT.sdc, from a session with that corner's libraries and SPEF.
# The register nearest the mean clock arrival, from which the port budgets
# count, is not the same register at every corner.
sdc_mode       = $(firstword $(subst _, ,$*))
sdc_corner     = $(lastword $(subst _, ,$*))

$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)
	VIEW_CORNER=$(sdc_corner) VIEW_MODE=$(sdc_mode) SDC_FILE=constraints/$(DESIGN_NAME)_$(sdc_mode).sdc $(VIEW_RUN) \
	  > $(VIEWS_DIR)/views_$*.log 2>&1 || { tail -30 $(VIEWS_DIR)/views_$*.log; exit 1; }
	@grep -E '^worst slack' $(VIEWS_DIR)/views_$*.log

# ----------------------------------------------------------------------------
# Hand-off views read back
# ----------------------------------------------------------------------------
# The abstract is read by KLayout against the DEF and the GDS. The netlist,
# SPEF and SDC are timed again in OpenSTA, every corner and mode, and the
# timing model of each corner is timed in a wrapper at the same budgets as
# the flat netlist without port drivers.
VIEW_CHECK     = $(VIEWS_DIR)/check
VIEW_LIBS_SS   = $(SLOW_CELL_LIBS) $(MACRO_LIBS)
VIEW_LIBS_TT   = $(TYPICAL_CELL_LIBS) $(MACRO_LIBS)
VIEW_LIBS_FF   = $(FAST_CELL_LIBS) $(MACRO_LIBS)
VIEW_STA       = VIEWS_DIR=$(VIEWS_DIR) DESIGN_NAME=$(DESIGN_NAME) $(STA) -no_init -no_splash -threads $(THREADS) -exit
VIEW_LAYOUT    = $(VIEW_PYTHON) scripts/views_layout.py --def $(FINAL_DEF) --gds $(VIEWS_DIR)/$(DESIGN_NAME).gds
view_corner    = $(word 1,$(subst _, ,$*))
view_mode      = $(word 2,$(subst _, ,$*))

views-check: $(VIEW_CHECK)/layout.log \
             $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEW_CHECK)/timing_$(corner)_$(mode).log)) \
             $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK)/liberty_$(corner).log)
	@grep -h -E '^views' $^

$(VIEW_CHECK)/layout.log: $(VIEW_FILES) scripts/views_layout.py
	@mkdir -p $(@D)
	$(VIEW_LAYOUT) --lef $(VIEWS_DIR)/$(DESIGN_NAME).lef > $@.run 2>&1 || { cat $@.run; exit 1; }
	@mv $@.run $@

$(VIEW_CHECK)/timing_%.log: $(VIEW_FILES) scripts/views_timing.tcl
	@mkdir -p $(@D)
	VIEW_CORNER=$(view_corner) VIEW_MODE=$(view_mode) VIEW_LIBS="$(VIEW_LIBS_$(view_corner))" \
	  $(VIEW_STA) scripts/views_timing.tcl > $@.run 2>&1 || { tail -20 $@.run; exit 1; }
	@mv $@.run $@

$(VIEW_CHECK)/ports_%.tsv: $(VIEW_FILES) scripts/views_timing.tcl
	@mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_MODE=func VIEW_PORTS=$@.run VIEW_LIBS="$(VIEW_LIBS_$*)" \
	  $(VIEW_STA) scripts/views_timing.tcl > $(VIEW_CHECK)/ports_$*.log 2>&1 || { tail -20 $(VIEW_CHECK)/ports_$*.log; exit 1; }
	@mv $@.run $@

.PRECIOUS: $(VIEW_CHECK)/ports_%.tsv

$(VIEW_CHECK)/liberty_%.log: $(VIEW_CHECK)/ports_%.tsv scripts/views_liberty.tcl
	VIEW_CORNER=$* VIEW_PORTS=$< $(VIEW_STA) scripts/views_liberty.tcl > $@.run 2>&1 \
	  || { grep -E '^(FAIL|Error|views)' $@.run; exit 1; }
	@mv $@.run $@

# The pin tables of doc/integration.rst are written from the routed DEF, and
# the script fails where the placed order departs from the pin order file.
VIEW_RUN_NAME  ?= run 56
VIEW_PINS       = $(VIEW_PYTHON) scripts/views_pins.py --def $(FINAL_DEF) --run "$(VIEW_RUN_NAME)"

.PHONY: views-pins
views-pins:
	@test -n "$(VIEW_RUN_NAME)" || { echo "VIEW_RUN_NAME must name the routed run, such as 'run 16'" >&2; exit 1; }
	$(VIEW_PINS) --order flow/pin_order.cfg --doc doc/integration.rst

# Each check must fail on a bad input: a pin moved by 0.1 um in the
# abstract, a port 10 ps slower in the flat list than in the model, a SPEF
# that lacks the net of clk, the FF func constraints with their reference at
# the instruction memory's clock gate, the FF shift constraints beside the SS
# func constraints, and a pin order with two north ports swapped. The gate's
# clock pin is taken early by its lead over the macro pin, so it is never
# near the mean arrival. The SS register of the ECO level's run stood within
# 0.25 ps of the FF mean, so the SS constraints alone were no bad input there.
REFERENCE_CASE_PIN := u_imem.u_macro_gate/CLK
views-check-case: $(VIEW_CHECK)/layout.log $(VIEW_CHECK)/ports_SS.tsv
	@mkdir -p $(VIEW_CHECK)/case
	awk '/PIN net_rx_valid$$/ { inside = 1 } inside && $$1 == "RECT" { $$2 += 0.1; $$4 += 0.1 } \
	  /END net_rx_valid$$/ { inside = 0 } { print }' $(VIEWS_DIR)/$(DESIGN_NAME).lef > $(VIEW_CHECK)/case/moved_pin.lef
	@if $(VIEW_LAYOUT) --lef $(VIEW_CHECK)/case/moved_pin.lef > $(VIEW_CHECK)/case/layout.log 2>&1; then \
	  echo "views-check-case: the moved pin passed"; exit 1; \
	else grep FAIL $(VIEW_CHECK)/case/layout.log; echo "views-check-case: the moved pin failed as it must"; fi
	awk -F'\t' 'BEGIN { OFS = "\t" } $$2 == "net_rx_valid" { $$3 = $$3 - 10 } { print }' \
	  $(VIEW_CHECK)/ports_SS.tsv > $(VIEW_CHECK)/case/ports_SS.tsv
	@if VIEW_CORNER=SS VIEW_PORTS=$(VIEW_CHECK)/case/ports_SS.tsv $(VIEW_STA) scripts/views_liberty.tcl \
	     > $(VIEW_CHECK)/case/liberty.log 2>&1; then \
	  echo "views-check-case: the slower port passed"; exit 1; \
	else grep FAIL $(VIEW_CHECK)/case/liberty.log; echo "views-check-case: the slower port failed as it must"; fi
	@mkdir -p $(VIEW_CHECK)/case/views
	ln -sf $(abspath $(VIEWS_DIR))/$(DESIGN_NAME).v $(abspath $(VIEWS_DIR))/$(DESIGN_NAME)_func_SS.sdc $(VIEW_CHECK)/case/views/
	awk '/^\*D_NET / { skip = ($$2 == clock) } !skip' clock="$$(awk '$$2 == "clk" { print $$1; exit }' \
	  $(VIEWS_DIR)/$(DESIGN_NAME)_SS.spef)" $(VIEWS_DIR)/$(DESIGN_NAME)_SS.spef > $(VIEW_CHECK)/case/views/$(DESIGN_NAME)_SS.spef
	@if VIEWS_DIR=$(VIEW_CHECK)/case/views VIEW_CORNER=SS VIEW_MODE=func VIEW_LIBS="$(VIEW_LIBS_SS)" \
	     DESIGN_NAME=$(DESIGN_NAME) $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/views_timing.tcl \
	     > $(VIEW_CHECK)/case/timing.log 2>&1; then \
	  echo "views-check-case: the SPEF without clk passed"; exit 1; \
	else grep -E '^(unannotated|Error)' $(VIEW_CHECK)/case/timing.log; echo "views-check-case: the SPEF without clk failed as it must"; fi
	@mkdir -p $(VIEW_CHECK)/case/reference
	ln -sf $(abspath $(VIEWS_DIR))/$(DESIGN_NAME).v $(abspath $(VIEWS_DIR))/$(DESIGN_NAME)_FF.spef $(VIEW_CHECK)/case/reference/
	rm -f $(VIEW_CHECK)/case/reference/$(DESIGN_NAME)_func_FF.sdc
	sed 's@-reference_pin \[get_pins {[^}]*}\]@-reference_pin [get_pins {$(REFERENCE_CASE_PIN)}]@' \
	  $(VIEWS_DIR)/$(DESIGN_NAME)_func_FF.sdc > $(VIEW_CHECK)/case/reference/$(DESIGN_NAME)_func_FF.sdc
	@if VIEWS_DIR=$(VIEW_CHECK)/case/reference VIEW_CORNER=FF VIEW_MODE=func VIEW_LIBS="$(VIEW_LIBS_FF)" \
	     DESIGN_NAME=$(DESIGN_NAME) $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/views_timing.tcl \
	     > $(VIEW_CHECK)/case/reference.log 2>&1; then \
	  echo "views-check-case: the reference at the clock gate passed"; exit 1; fi; \
	grep -E '^views timing: corner FF mode func reference' $(VIEW_CHECK)/case/reference.log; \
	if ! grep -q 'ps from the mean clock arrival at FF' $(VIEW_CHECK)/case/reference.log; then \
	  tail -5 $(VIEW_CHECK)/case/reference.log; echo "views-check-case: the reference at the clock gate failed on another check"; exit 1; fi; \
	echo "views-check-case: the reference at the clock gate failed as it must"
	ln -sf $(abspath $(VIEWS_DIR))/$(DESIGN_NAME)_func_SS.sdc $(VIEW_CHECK)/case/reference/$(DESIGN_NAME)_func_FF.sdc
	ln -sf $(abspath $(VIEWS_DIR))/$(DESIGN_NAME)_shift_FF.sdc $(VIEW_CHECK)/case/reference/
	@if VIEWS_DIR=$(VIEW_CHECK)/case/reference VIEW_CORNER=FF VIEW_MODE=shift VIEW_LIBS="$(VIEW_LIBS_FF)" \
	     DESIGN_NAME=$(DESIGN_NAME) $(STA) -no_init -no_splash -threads $(THREADS) -exit scripts/views_timing.tcl \
	     > $(VIEW_CHECK)/case/reference_shift.log 2>&1; then \
	  echo "views-check-case: the FF shift constraints beside the SS func constraints passed"; exit 1; fi; \
	grep -E '^views timing: corner FF mode shift reference' $(VIEW_CHECK)/case/reference_shift.log; \
	if ! grep -q 'name different reference registers' $(VIEW_CHECK)/case/reference_shift.log; then \
	  tail -5 $(VIEW_CHECK)/case/reference_shift.log; \
	  echo "views-check-case: the FF shift constraints beside the SS func constraints failed on another check"; exit 1; fi; \
	echo "views-check-case: the FF shift constraints beside the SS func constraints failed as it must"
	sed -e 's/^north  net_rx_ready$$/north  net_rx_valid_swap/' -e 's/^north  net_rx_valid$$/north  net_rx_ready/' \
	    -e 's/net_rx_valid_swap/net_rx_valid/' flow/pin_order.cfg > $(VIEW_CHECK)/case/pin_order.cfg
	cp doc/integration.rst $(VIEW_CHECK)/case/integration.rst
	@if $(VIEW_PINS) --order $(VIEW_CHECK)/case/pin_order.cfg --doc $(VIEW_CHECK)/case/integration.rst \
	     > $(VIEW_CHECK)/case/pins.log 2>&1; then \
	  echo "views-check-case: the swapped pin order passed"; exit 1; \
	else grep FAIL $(VIEW_CHECK)/case/pins.log; echo "views-check-case: the swapped pin order failed as it must"; fi

# ----------------------------------------------------------------------------
# Speed grades' abstracts
# ----------------------------------------------------------------------------
# The 1 GHz grade's abstract must equal the 850 MHz block's outside the
# outline: the macro's header, every pin in the same order, and the supply
# straps. The obstructions may differ.
LEF_REFERENCE  ?= build/ccpe/views/$(DESIGN_NAME).lef
LEF_GRADE      ?= build/ccpe_1ghz/views/$(DESIGN_NAME).lef
LEF_CASE_DIR   ?= build/lef_compare_case
LEF_COMPARE     = $(VIEW_PYTHON) scripts/compare_lef.py

.PHONY: lef-compare lef-compare-case
lef-compare:
	$(LEF_COMPARE) --reference $(LEF_REFERENCE) --grade $(LEF_GRADE)

# The reference with pin net_rx_valid moved by 0.1 um must fail on that pin.
lef-compare-case:
	@mkdir -p $(LEF_CASE_DIR)
	awk '/PIN net_rx_valid$$/ { inside = 1 } inside && $$1 == "RECT" { $$2 += 0.1; $$4 += 0.1 } \
	  /END net_rx_valid$$/ { inside = 0 } { print }' $(LEF_REFERENCE) > $(LEF_CASE_DIR)/moved_pin.lef
	@status=0; \
	$(LEF_COMPARE) --reference $(LEF_REFERENCE) --grade $(LEF_CASE_DIR)/moved_pin.lef \
	  > $(LEF_CASE_DIR)/compare.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q '^FAIL pin net_rx_valid:' $(LEF_CASE_DIR)/compare.log; then \
	  cat $(LEF_CASE_DIR)/compare.log; echo "lef-compare-case: the moved pin did not fail as it must"; exit 1; \
	fi; \
	grep '^FAIL' $(LEF_CASE_DIR)/compare.log; echo "lef-compare-case: the moved pin failed as it must"

# ----------------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------------
.PHONY: clean
clean:
	rm -rf $(BUILD_DIR) build/signoff/$(LEVEL) build/signoff/$(LEVEL).early
