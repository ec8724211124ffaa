..
   ============================================================================
   signoff_closing.rst : full sign-off runs of routed run 16
   ============================================================================

=====================================
Sign-off of Run 16
=====================================

1 Runs
======

Routed run 16 (``route_closure.rst``) was judged twice in full. The first
run judged a copy of the block, from a separate work tree at commit
``935b3f2``::

   signoff run signoff/ccpe.toml -D build=build/snap16 -j 6 --record --out build/signoff/full16

It wrote ``runs/signoff.csv``. The work tree lay outside the project's
folder, so the lock check had nothing to compare, and the four deliberate
faults were not yet in the configuration. The closing runs then rebuilt every
stage from a clean checkout and judged the release bars too, first on
commit ``8b05b0b`` and again on ``cf311cc``::

   make signoff SIGNOFF_FLAGS=--release THREADS=8

The two extra DRC draws of section 4 judged the same block as the first
run.

2 First Run
===========

The run took 61 minutes. It passed 25 checks and failed two::

   FAIL  routing      5 of 6 items passed, 1605 s
           fail pending/*: nothing fails under the pending row ccpe:routing: remove the row
   FAIL  drc          3 of 4 items passed, 3232 s
           fail pending/*: nothing fails under the pending row ccpe:drc: remove the row
   SIGNOFF FAIL ccpe (not signed off): 25 passed; failed: routing, drc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Both failures were the pending rows of run 14, which had nothing left to
cover: the router left 0 violations, and the DRC deck found no marker beyond
the rules that stock blocks break in its 92 windows. The rows were removed,
and with them the pending list. The main figures are listed below.

==============================  ==============================================================
Figure                          First run on run 16
==============================  ==============================================================
Setup slack, func, SS           +85.0 ps, ``u_pe.u_core.ex_rs1[1]`` to ``u_pbuf2`` read enable
Hold slack, FF                  +15.8 ps, alike in func, shift and bist
Hold slack, SS                  +42.2 ps
Setup slack, shift, SS          +8,594 ps
Port registers around the mean  13.4 ps at SS (at most 58.8 ps)
Clock skew                      34.8 ps
IR drop                         2.65% VDD, 2.69% VSS (at most 3%)
Power, workload at TT           88.44 mW, 79.17 mW of it in the macros
Router violations               0
LVS                             0 opens, 0 shorts, 575 ports labelled
Equivalence to synthesis        10,935 registers, 269 outputs, 1,627 macro inputs
Coverage                        98.9% lines, 97.1% branches
Mutants                         30 of 30, control 19 of 20
==============================  ==============================================================

The coverage of this run came from the bench at ``935b3f2``. A bench run
added after it brings lines back to 99.4% and branches to 97.5%, as the
closing run shows. The surviving control mutant 97 (``ms_use`` of macro 7)
adds only reads of ``u_pbuf7`` that no reader uses, and is listed as
equivalent in ``signoff/ccpe.toml``.

The notes of the run name what it estimated. The macros have typical views
only, so every path through them is an estimate. Power and IR drop take the
macros' power from the specification. The gate-level netlist proof left 254
of 34,668 compare points, all on the write data of ``u_dir3``, to 20,000
random cycles.

3 Closing Run
=============

The first closing run was made on commit ``8b05b0b`` in a clean clone
beside the project's checkout, with ``build`` linked to an empty folder. It synthesized
the frozen RTL, ran every layout stage at 8 threads, judged the block with
``--release`` and then ran ``make checks``. The routed DEF and netlist came
out byte for byte equal to those of run 16, and the whole target took 52
minutes::

   SIGNOFF PASS ccpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The four checks that do not apply name no frozen database, no antenna rules
in the kit, no rebuilt view and no hardened macro. Every figure of
``runs/signoff.csv`` was measured again within its band, and the lock check
found the locked limits unchanged. The figures that differ from the first
run are listed below.

=====================  ====================  ====================
Figure                 First run             Closing run
=====================  ====================  ====================
Lock                   not compared          pass
Coverage, lines        98.9%                 99.4% (1,452 of 1,461)
Coverage, branches     97.1%                 97.5% (713 of 731)
Deliberate faults      none listed           4 of 4 caught
Record                 written               19 figures within 2%
=====================  ====================  ====================

The faults were caught by the bench runs named below.

========================  ===================================  ================
Fault                     Patch in ``tests/cases/faults/``     Caught by
========================  ===================================  ================
Stuck directory bit       ``dir_macro_stuck_bit``              ``bist``
Stale ack counted         ``ack_epoch_ignored``                ``multicast``
Close before the write    ``close_before_write``               ``directory``
Upgrade without data      ``upgrade_without_data``             ``upgrade_widened``
========================  ===================================  ================

The project's checks that followed on the same block all passed:

==============================  ==========================================================  ======
Check                           Result                                                      Status
==============================  ==========================================================  ======
Scan shift (``scan_shift.py``)  16 chains of 683 to 684 flops shifted, 0.1% from the mean    PASS
Four-state reset                No control output unknown in func and bist, 600 cycles      PASS
SLVT share                      2.89% of 56,758 cells                                       PASS
Clock, slow corner              Skew 32.9 ps, insertion 345.4 ps, window 10.9 ps            PASS
Clock, fast corner              Skew 28.1 ps, insertion 222.1 ps, window 10.8 ps            PASS
Macro paths, func and bist      Every macro path meets its target                           PASS
Bad cases                       Late port register and late macro clock both fail           PASS
==============================  ==========================================================  ======

After this run, the router's own repair commands of stage
``10_route_repair`` were moved from ``flow/route_repair.tcl`` into the hook
``tools/route_repair.tcl`` (commit ``6e52db1``), and three report scripts
were given a shared table writer. The same target was therefore run again
from a clean clone of commit ``cf311cc``. It rebuilt the same DEF, byte for
byte, and ended the same way in 54 minutes::

   SIGNOFF PASS ccpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal those above, and the project's checks passed again. This
second run on ``cf311cc`` is the closing run of release 1.0.

4 DRC Draws
===========

The DRC deck ran on 92 of the die's 460 windows in each run. Two more draws
on the same block (``--seed 2`` and ``--seed 3``, ``build/signoff/drc16-s2``
and ``drc16-s3``) passed too, each with some 47,500 markers in the 15 rules
that stock blocks also break and none beyond them. The draws may overlap, so
together with the first run they cover at most 276 windows, and the rest of
the die was not judged by the deck.
