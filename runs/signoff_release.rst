..
   ============================================================================
   signoff_release.rst : sign-off of release 1.1, routed run 21
   ============================================================================

=====================================
Sign-off of Release 1.1
=====================================

1 Runs
======

Routed run 21 (``hold_pads.rst``) was judged twice in full, each time from
a clean clone beside the project's checkout, with ``build`` linked to an
empty folder. The first clone, at commit ``2da26fc``, ran every layout stage
at 8 threads and was then judged with the record written::

   make layout-final THREADS=8
   signoff run signoff/ccpe.toml -j 8 --record

The sign-off command refuses to write the record in a release run, so the
two were made apart. The file ``runs/signoff.csv`` was committed as
``3e8adb9``, and a second clone at that commit ran the release target, which
synthesized the frozen RTL, ran every layout stage, judged the block with
the release bars and then ran the project's checks::

   make signoff SIGNOFF_FLAGS=--release THREADS=8

2 Recording Run
===============

The recording run took 48 minutes and ended::

   SIGNOFF PASS ccpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The record check wrote its 19 figures instead of comparing them. The figures
that moved against release 1.0 are listed below.

=======================  ==============  ==============
Figure                   Run 16          Run 21
=======================  ==============  ==============
Setup slack, func, SS    +85.0 ps        +114.4 ps
Hold slack, FF           +15.8 ps        +11.0 ps
Hold slack, SS           +42.2 ps        +40.5 ps
Setup slack, shift, SS   +8,594 ps       +8,583 ps
Clock skew               34.8 ps         35.1 ps
Port registers, SS       13.4 ps         14.9 ps
Placed cells             56,758          50,343
Cell area                8,581 um2       8,055 um2
Power, workload at TT    88.44 mW        88.42 mW
Signal wire              671,448 um      670,295 um
=======================  ==============  ==============

The worst setup path runs from ``u_pe.u_core.wb_rd[3]`` to
``u_pe.u_core.mem_result_alu[0]``, and the worst hold path is the shift link
into the scan input of ``u_ni_tx.u_flits.g_entry[0].value[47]``. IR drop
(2.65% on VDD, 2.69% on VSS), LVS, equivalence, coverage (99.4% of lines,
97.5% of branches), mutants (30 of 30, control 19 of 20) and the four
deliberate faults came out as on run 16. The gate-level proof left 274 of
34,695 compare points, all on the write data of ``u_dir3``, to 20,000
random cycles. The DRC deck found no marker beyond the stock rules in its
draw of 92 windows.

3 Release Run
=============

The release run at commit ``3e8adb9`` synthesized the frozen RTL, ran every
layout stage at 8 threads and came out with the routed DEF and netlist of
run 21 byte for byte. The GDS differs only in its header's date. The whole
target took 58 minutes, with a CI run beside it for 9 of them::

   SIGNOFF PASS ccpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The four checks that do not apply name no frozen database, no antenna rules
in the kit, no rebuilt view and no hardened macro. The record check compared
the run's figures with ``runs/signoff.csv`` and passed all 21 items, and the
lock check found the locked limits and testbench unchanged. The project's
checks that followed on the same block all passed, as listed below.

==============================  =========================================================  ======
Check                           Result                                                     Status
==============================  =========================================================  ======
Scan shift (``scan_shift.py``)  16 chains of 683 to 684 flops shifted, 0.1% from the mean  PASS
Four-state reset (``xcheck``)   No unknown control output after reset in func and bist     PASS
SLVT share (``check_vt.py``)    5.94% of 50,343 cells, limit 25%                           PASS
Clock report, slow corner       Skew 33.9 ps, insertion 348.6 ps, port registers 13.3 ps   PASS
Clock report, fast corner       Port registers 12.8 ps                                     PASS
Macro paths, func and bist      Every macro's paths met in both modes                      PASS
Hold pads (``hold_pads.py``)    2,085 in all, 555 on scan inputs alone                     PASS
==============================  =========================================================  ======

Each check also ran on its bad case, and each bad case failed as it must:
a port register clocked about 100 ps late (skew 131.8 ps), a late macro
clock, and a pad limit of a tenth of the block's count (208).

The following were not run again here. The DRC judged 92 of the 460 windows
of 10 um, in the draw of the default seed, and no other seed was drawn for
run 21. The views and the tables of ``doc/test.rst`` were made from the
block of the clean clone at ``2da26fc``, which is byte for byte the same DEF
and netlist.
