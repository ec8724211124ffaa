..
   ============================================================================
   trial_timing.rst : placed timing of the full netlist at SS
   ============================================================================

=====================================
Placed Timing of the Trial Netlist
=====================================

1 Run
=====

The full RTL (``TXN_ENTRIES`` = 32) was synthesized at SS and taken through
``make ci-flow THREADS=4``: floorplan, power grid, scan swap, global placement,
16 chains stitched by location, and detailed placement. Timing is at SS with
ideal clocks, placement parasitics, 5% derates, 10% on the macros and 35 ps of
setup uncertainty. The four paths that the specification budgets were read by
``scripts/path_report.tcl``.

2 First placement
=================

The first placed netlist had no setup repair after placement and missed by
109 ps. The worst path ran from the MEM-stage result register through the
forwarding mux, the 32-bit address adder and the region decode to the chip
enable of ``u_dmem0``::

   63.0   63.0 v u_pe.u_core.mem_rd[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   ...
   30.4  337.9 ^ _44696_/CON (FAx1_ASAP7_75t_SL)
   ...
   62.7  935.7 ^ max_length9717/Y (BUFx2_ASAP7_75t_R)
   83.1 1069.5 v load_slew9718/Y (BUFx3_ASAP7_75t_R)
   79.9 1149.3 v load_slew9719/Y (BUFx2_ASAP7_75t_R)
   14.3 1200.4 v u_dmem0.u_macro/ce_in (fakeram7_2048x39)
       -109.4   slack (VIOLATED)

About 330 ps of the path is wire. The address and control pins of
``u_dmem0`` lie at its west end (x = 10 to 28 um), because its read data
faces the middle of the strip, so the enable crosses some 150 um from the
engine. The logic up to the adder is within the budget of the specification
(section 7.2).

3 Fix
=====

The detailed placement stage now repairs setup on placement wires after
``repair_design`` and legalizes again. The enable then gets sized drivers
and a shorter buffer chain. No RTL change was needed at this stage.

4 Results
=========

The four budgeted paths, before and after the fix, are listed below.

======================  ===============  =================
Path                    First placement  With setup repair
======================  ===============  =================
EX enables              -109.4 ps        +128.0 ps
EX macro address        -15.9 ps         +130.2 ps
MEM packet-buffer load  +61.8 ps         +100.7 ps
MEM data-memory stall   -43.8 ps         +115.0 ps
Worst setup, func       -109.4 ps        +77.1 ps
Worst setup, bist       not run          +71.5 ps
Worst hold, both modes  not run          +19.1 ps
======================  ===============  =================

The worst functional path after repair is no longer one of the four. The
target of issue-free placed timing within 5% of the period (-59 ps) is met
in func and bist.

5 Not checked
=============

The clock is ideal at this stage. Port budgets count from the clock's source
until the tree is built, so port paths are judged again after the clock tree
(``runs/r14_clock_tree.rst``).
