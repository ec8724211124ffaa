# ============================================================================
# ccpe.toml : sign-off configuration of the 850 MHz block
# ============================================================================
include = ["signoff/ccpe.limits.toml", "signoff/block.toml"]
design  = "$build/design.json"
patience = 3

# The design file and the patched copy of the bench are written into the
# build folder by make (tests/bench). A copy of a finished run can be judged
# with -D build=FOLDER.
[vars]
build = "build/ccpe"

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
# The macro clock gates must take the workload's power at TT at least 30%
# below the 88.42 mW of the ungated block
[[goal]]
figure = "power_mw"
max = 61.9
