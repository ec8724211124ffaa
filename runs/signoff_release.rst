..
   ============================================================================
   signoff_release.rst : sign-off of releases 1.1 to 1.5
   ============================================================================

=================================
Sign-off of Releases 1.1 to 1.5
=================================

Release 1.2 adds the 1 GHz grade ``ccpe_1ghz`` beside the 850 MHz block and
is recorded in section 5. Sections 1 to 4 record release 1.1, whose block is
the 850 MHz block of release 1.2 byte for byte. Sections 6 to 8 record
releases 1.3 to 1.5, or point to the records that hold them.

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

5 Release 1.2
=============

The grade's routed run 24 was judged in full with the record written, on the
project's checkout at commit ``26304d6`` with the layout built there at 8
threads::

   signoff run signoff/ccpe_1ghz.toml -j 8 --record

It took 48 minutes and ended::

   SIGNOFF PASS ccpe_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The 19 figures of the grade were added to ``runs/signoff.csv`` (commit
``72442ea``), beside the 850 MHz block's rows of release 1.1, which the block
keeps. A clean clone of commit ``861f987``, with ``build`` linked to an
empty folder, then ran the release target::

   make signoff SIGNOFF_FLAGS=--release THREADS=8

The target synthesized the frozen RTL for each level and built and judged
the two levels side by side, each followed by the project's checks. The 850
MHz block's final DEF and netlist came out equal to run 21's, and the
grade's to run 24's. It took 56 minutes and ended with::

   SIGNOFF PASS ccpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ccpe_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check of each level found its figures within 2% of
``runs/signoff.csv``. The project's checks passed for both levels, each with
its bad case failing, as listed below.

=================================  ==============================  ==============================
Check                              ``ccpe``, run 21                ``ccpe_1ghz``, run 24
=================================  ==============================  ==============================
Scan shift, 16 chains              SCAN PASS, 683.4 flops mean     SCAN PASS, 683.4 flops mean
Four-state reset                   XCHECK PASS                     XCHECK PASS
SLVT share                         5.94%                           13.49%
Skew and insertion at SS           33.9 ps, 348.6 ps               34.8 ps, 406.1 ps
Port registers, SS and FF          13.3 ps, 12.8 ps (58.8)         17.4 ps, 16.9 ps (50.0)
Macro paths in func and bist       every macro met                 every macro met
Hold pads (on scan inputs alone)   2,085 (555)                     2,238 (585)
=================================  ==============================  ==============================

The grade's sign-off figures are compared with run 21's in
``grade_1ghz.rst`` section 5. Its views were built and read back from run
24 (``views.rst`` section 8), and the 850 MHz block's views are those of
run 21 (``views.rst`` section 7), whose block is unchanged.

6 Release 1.3
=============

The gated blocks of commit ``4803564``, runs 25 and 29, were first judged
in full with the record written, each grade in its own checkout, side by
side::

   signoff run signoff/ccpe.toml -D build=COPY -j 7 --record
   signoff run signoff/ccpe_1ghz.toml -D build=COPY -j 7 --record

Both took about 46 minutes and ended::

   SIGNOFF PASS ccpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS ccpe_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Their figures were written to ``runs/signoff.csv`` (commit ``fbedaf4``), and
a clean clone of that commit, with ``build`` linked to an empty folder, ran
the release target::

   make signoff SIGNOFF_FLAGS=--release THREADS=8

It rebuilt runs 25 and 29 byte for byte, ended ``SIGNOFF PASS`` with 30
checks on each level in 60 minutes, and the project's checks passed. CI on
the commit that declared the release then failed: the floorplan and scan
check of the grade's placed block found two chains 21.1 um into each
other's stretch, against 10 um. The grade was rebuilt as run 30, with its
chains stitched on legalized positions (``gating.rst`` section 4), judged
in full with the record written (45 minutes, ``SIGNOFF PASS ccpe_1ghz: 29
passed``) and recorded at commit ``14dbfea``. The 850 MHz block was not
changed, and its rows of ``runs/signoff.csv`` stand from ``fbedaf4``.

A clean clone of ``14dbfea`` then ran the release target again. It built
the 850 MHz block byte for byte as run 25 and the grade as run 30, took
62 minutes and ended with::

   SIGNOFF PASS ccpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ccpe_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check of each level found its 21 figures within 2% of
``runs/signoff.csv``. The project's checks passed for both levels, each with
its bad case failing, as listed below.

=================================  ==============================  ==============================
Check                              ``ccpe``, run 25                ``ccpe_1ghz``, run 30
=================================  ==============================  ==============================
Scan shift, 16 chains              SCAN PASS, 683.4 flops mean     SCAN PASS, 683.4 flops mean
Four-state reset, 23 gate probes   XCHECK PASS in func and bist    XCHECK PASS in func and bist
SLVT share                         5.85%                           18.15%
Skew and insertion at SS           34.3 ps, 341.7 ps               33.9 ps, 399.6 ps
Port registers, SS and FF          12.4 ps, 9.3 ps (58.8)          11.7 ps, 10.6 ps (50.0)
Macro paths and gate enables       every macro met                 every macro met
Hold pads (on scan inputs alone)   1,661 (482)                     2,293 (106)
=================================  ==============================  ==============================

CI (``.ci/run``) passed from a clean clone of ``d50aea1`` with the system
PATH only and an empty HOME in 16 minutes, beside the second release run,
with the grade's stretches 3.1 um apart at most. The views of both grades,
the tables of ``doc/test.rst`` and the layout picture were made from blocks
equal to the release runs' (``views.rst`` section 10, ``make test-doc``).
The DRC judged 92 of the 460 windows of 10 um, in the draw of the default
seed, and no other seed was drawn.

7 Release 1.4
=============

Release 1.4 adds the two levels of functional ECO 1. Its recording runs and
its release run, which signed off all four levels from a clean clone of
``891652c``, are recorded in ``eco1.rst`` sections 6 and 10.

8 Release 1.5
=============

Release 1.5 adds the derivative ``ccpe_txn32``. Its recording run and the
release run, which signed off all five levels from a clean clone of
``80d15d2`` in 2 h 11 min, are recorded in ``txn32.rst`` sections 12 and 16.
