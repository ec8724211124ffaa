# ============================================================================
# ccpe_1ghz.toml : sign-off configuration of the 1 GHz speed grade
# ============================================================================
include = ["signoff/ccpe_1ghz.limits.toml", "signoff/block.toml"]
design  = "design.json"
patience = 3

# A copy of a finished run can be judged with -D build=FOLDER
[vars]
build = "build/ccpe_1ghz"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The functional and BIST constraints take the period from CLOCK_PERIOD_PS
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
