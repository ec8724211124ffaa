# ============================================================================
# ccpe_eco1.toml : sign-off of functional ECO 1 on the 850 MHz block
# ============================================================================
include = ["signoff/ccpe.limits.toml", "signoff/block.toml"]
design  = "$build/design.json"
patience = 3

# The design file, the patched ni_rx.sv and the patched bench are written
# into the build folder by make (eco/eco1/copies.py)
[vars]
build = "build/ccpe_eco1"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ccpe_func.sdc"]
vars = { CLOCK_PERIOD_PS = "1176" }

[[mode]]
name = "shift"
sdc  = ["constraints/ccpe_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/ccpe_bist.sdc"]
vars = { CLOCK_PERIOD_PS = "1176" }

# ----------------------------------------------------------------------------
# Frozen block
# ----------------------------------------------------------------------------
# The ECO starts from the 850 MHz block as make rebuilds it (run 25). Fill cells
# are not compared, so the fill that gives way to the new cells needs no
# exception.
[frozen]
start  = "build/ccpe/final/ccpe.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_moved"
max = 0

# The macro clock gates must take the workload's power at TT at least 30%
# below the 88.42 mW of the ungated block
[[goal]]
figure = "power_mw"
max = 61.9
