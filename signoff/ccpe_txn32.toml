# ============================================================================
# ccpe_txn32.toml : sign-off of the 32-transaction derivative at 850 MHz
# ============================================================================
include = ["signoff/ccpe_txn32.limits.toml", "signoff/block.toml"]
design  = "$build/design.json"
patience = 3

# The design file and the patched copies of ccpe.sv, cfg_unit.sv, pe_core.sv
# and the bench are written into the build folder by make (tests/bench and
# derivative/txn32)
[vars]
build = "build/ccpe_txn32"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The functional and BIST constraints take the period from CLOCK_PERIOD_PS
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
# Goals
# ----------------------------------------------------------------------------
# The workload power of the 850 MHz block with its macro clock gates holds
# for the derivative, 30% below the 88.42 mW of the ungated block
[[goal]]
figure = "power_mw"
max = 61.9
