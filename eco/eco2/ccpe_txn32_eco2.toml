# ============================================================================
# ccpe_txn32_eco2.toml : sign-off of metal-only ECO 2 on the derivative
# ============================================================================
include = ["signoff/ccpe_txn32.limits.toml", "signoff/block.toml"]
design  = "$build/design.json"
patience = 3

# The design file and the patched copies of the derivative's and ECO 2's
# files are written into the build folder by make (eco/eco2)
[vars]
build = "build/ccpe_txn32_eco2"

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
# The ECO starts from the derivative's routed block with its spare cells, as
# make rebuilds it. Only metal changes: every cell, fill included, stays in
# place, and the wires, vias and fill of V4 to V8 and M5 to M9 stay as they
# were, the clock trunk on M6 and M7 among them.
[frozen]
start  = "build/ccpe_txn32/final/ccpe.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V4", "V5", "V6", "V7", "V8", "M5", "M6", "M7", "M8", "M9"]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The workload power of the 850 MHz block with its macro clock gates
[[goal]]
figure = "power_mw"
max = 61.9
