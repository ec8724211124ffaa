# ============================================================================
# config.mk : design, library and synthesis settings for ccpe
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
DESIGN_NAME       := ccpe
RTL_FILE_LIST     := rtl/files.f
TXN_ENTRIES       ?= 16
CLOCK_PORT        := clk

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------
FLOW_HOME         ?= /opt/orfs/flow
PLATFORM          := asap7
PLATFORM_DIR      := $(FLOW_HOME)/platforms/$(PLATFORM)
LIB_DIR           := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR           := $(PLATFORM_DIR)/lef

VT_LIST           := LVT RVT SLVT
VT_TAGS           := L R SL

# Standard cells by corner, every threshold of VT_LIST
cell_libs = $(foreach vt,$(VT_LIST), \
              $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SLOW_CELL_LIBS    := $(call cell_libs,SS)
FAST_CELL_LIBS    := $(call cell_libs,FF)
TYPICAL_CELL_LIBS := $(call cell_libs,TT)

# Macros have typical views only, so one file serves every corner
MACRO_NAMES       := fakeram7_2048x39 fakeram_256x64 fakeregfile_128x64
MACRO_LIBS        := $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)
KIT_MACRO_LEFS    := $(foreach m,$(MACRO_NAMES),$(LEF_DIR)/$(m).lef)

TECH_LEF          := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS         := $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# ----------------------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------------------
# The platform's list, then every flop without a scan twin of the same
# footprint (DFFHQx4, falling-edge, set/reset and latches), so that layout can
# swap each DFFHQN for an SDFH after the floorplan.
DONT_USE_CELLS    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                     DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# Each grade is a sign-off level of the same RTL, outline and pins, with its
# own build folder. The constraints and the layout settings take the period
# from CLOCK_PERIOD_PS, and a grade's own layout settings from GRADE_SETTINGS.
# The derivative is built from patched copies of the RTL in its own outline.
# Every level's bench is a patched copy of tb/ (tests/bench).
LEVEL             ?= ccpe
GRADE_LEVELS      := ccpe ccpe_1ghz
LEVELS            := $(GRADE_LEVELS)
DERIVATIVE_LEVELS := ccpe_txn32
LEVEL_PATCH_DIRS  := tests/bench

ifeq ($(LEVEL),ccpe)
CLOCK_PERIOD_PS   := 1176
CLOCK_PERIOD_NS   := 1.176
GRADE_SETTINGS    :=
else ifeq ($(LEVEL),ccpe_1ghz)
CLOCK_PERIOD_PS   := 1000
CLOCK_PERIOD_NS   := 1.0
GRADE_SETTINGS    := flow/ccpe_1ghz.tcl
else ifeq ($(LEVEL),ccpe_txn32)
CLOCK_PERIOD_PS   := 1176
CLOCK_PERIOD_NS   := 1.176
GRADE_SETTINGS    := flow/ccpe_txn32.tcl
TXN_ENTRIES       := 32
LEVEL_PATCH_DIRS  += derivative/txn32
EQUIV_STEPS       := 2
else
$(error LEVEL must be one of $(LEVELS) $(DERIVATIVE_LEVELS))
endif

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_EFFORT      := medium
SLVT_MAX_PERCENT  := 25
# Weight on the leakiest threshold of each cell, raised from the default 0.04
# until SLVT stays under SLVT_MAX_PERCENT of the logic cells
SLVT_PRICE        := 0.04

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
SDC_FUNC          := constraints/ccpe_func.sdc
SDC_SHIFT         := constraints/ccpe_shift.sdc
SDC_BIST          := constraints/ccpe_bist.sdc
