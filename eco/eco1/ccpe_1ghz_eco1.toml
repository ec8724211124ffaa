# ============================================================================
# ccpe_1ghz_eco1.toml : sign-off of functional ECO 1 on the 1 GHz grade
# ============================================================================
include = ["signoff/ccpe_1ghz.limits.toml", "signoff/block.toml"]
design  = "$build/design.json"
patience = 3

# The design file, the patched ni_rx.sv and the patched bench are written
# into the build folder by make (eco/eco1/copies.py)
[vars]
build = "build/ccpe_1ghz_eco1"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ccpe_func.sdc"]
vars = { CLOCK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/ccpe_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/ccpe_bist.sdc"]
vars = { CLOCK_PERIOD_PS = "1000" }

# ----------------------------------------------------------------------------
# Frozen block
# ----------------------------------------------------------------------------
# The ECO starts from the 1 GHz grade as make rebuilds it (run 30). Fill cells
# are not compared, so the fill that gives way to the new cells needs no
# exception.
[frozen]
start  = "build/ccpe_1ghz/final/ccpe.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_moved"
max = 0

# The macro clock gates must take the workload's power at TT at least 30%
# below the 103.77 mW of the ungated grade
[[goal]]
figure = "power_mw"
max = 72.6

# A top built for the 850 MHz block leaves the grade 2.64% of drop on each
# rail at its current, within the specification's 3%. The figure is the
# worse rail's.
[[goal]]
figure = "ir_drop_pct"
max = 2.64

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The workload runs at the grade's period, so that power and IR drop are
# those of 1 GHz
[power]
workload = "test=workload +period_ns=1.0"
