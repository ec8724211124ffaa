# ============================================================================
# ccpe_1ghz.toml : sign-off configuration of the 1 GHz speed grade
# ============================================================================
include = ["signoff/ccpe_1ghz.limits.toml", "signoff/block.toml"]
design  = "$build/design.json"
patience = 3

# The design file and the patched copy of the bench are written into the
# build folder by make (tests/bench). A copy of a finished run can be judged
# with -D build=FOLDER.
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

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# A top built for the 850 MHz block leaves the grade 2.64% of drop on each
# rail at its current, within the specification's 3%. The figure is the
# worse rail's.
[[goal]]
figure = "ir_drop_pct"
max = 2.64

# The macro clock gates must take the workload's power at TT at least 30%
# below the 103.77 mW of the ungated grade
[[goal]]
figure = "power_mw"
max = 72.6

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The workload runs at the grade's period, so that power and IR drop are
# those of 1 GHz
[power]
workload = "test=workload +period_ns=1.0"
