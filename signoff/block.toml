# ============================================================================
# block.toml : sign-off entries that both speed grades share
# ============================================================================

[files]
synth = "$build/synth/ccpe.v"
def   = "$build/final/ccpe.def"
gds   = "$build/final/ccpe.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's RAM models merge a write into the old word and its register-file
# model has the wrong ports, so every macro uses the project's own model.
# The turned 2048x39 macros need an abstract whose M4 obstruction and supply
# stripes stop short of the pin edge (runs/r9_pin_access.rst). Layout and
# sign-off read the same derived file.
[[macro]]
name  = "fakeram7_2048x39"
lef   = "$build/layout/abstract/fakeram7_2048x39.lef"
model = ["macros/fakeram7_2048x39.sv", "macros/macro_fault.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv", "macros/macro_fault.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv", "macros/macro_fault.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Survivor 97 (rtl/pbuf_arbiter.sv:100, the pair compare of ms_use for macro
# 7 stuck at one) is equivalent, and sign-off proves it. It only adds read
# enables to u_pbuf7, and every reader of that macro (engine load, transmit
# read, memory-send read) takes its output only in the cycle after a read of
# its own, whose address the mutant leaves alone.
#
# Survivor 104 (rtl/ni_rx.sv:213, the valid, packet and drop terms of the
# last data flit's event stuck at one) is not equivalent. It raises extra
# events while the last flit of a data packet waits, for dropped packets and
# after a link drop, which this bench never sends. The unit testbench
# tests/ni_rx_events_tb.sv catches it (make unit-test).

# ----------------------------------------------------------------------------
# Deliberate faults
# ----------------------------------------------------------------------------
# Each patch plants one bug in a copy of the project, and the named bench run,
# which passes on the clean design, must fail.
[[fault]]
name  = "dir_macro_stuck_bit"
patch = "tests/cases/faults/dir_macro_stuck_bit.patch"
fails = "bench:run/test=bist,fault_macro=u_pbuf5,fault_bit=7,fault_cycle=27000"

[[fault]]
name  = "ack_epoch_ignored"
patch = "tests/cases/faults/ack_epoch_ignored.patch"
fails = "bench:run/test=multicast"

[[fault]]
name  = "close_before_write"
patch = "tests/cases/faults/close_before_write.patch"
fails = "bench:run/test=directory"

[[fault]]
name  = "upgrade_without_data"
patch = "tests/cases/faults/upgrade_without_data.patch"
build = "python3 fw/assemble.py"
fails = "bench:run/test=upgrade_widened"
