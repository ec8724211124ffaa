..
   ============================================================================
   route_closure.rst : router markers, hold margin and skew, runs 15 and 16
   ============================================================================

=====================================
Route Closure of Runs 15 and 16
=====================================

1 Runs
======

Runs 15 and 16 of ``table.rst`` went through ``make layout-final THREADS=8``
on the frozen netlist and outline, run 15 into ``build/r15`` and run 16 into
``build/ccpe``. Trials 15a to 15f repeated stages 7 to 11 on the detailed
placement of run 15, each with one change to a copy of ``flow/``, at 7
threads. Clock figures come from ``scripts/clock_report.tcl`` on the routed
and extracted block (``make layout-clock-report``). Run 14 is the block of
``signoff_repairs.rst``.

2 Router markers
================

The router left one marker on run 14 that sign-off also found, a corner
spacing fault on M3 at (293.03, 40.25) um, and sign-off's DRC found a second
rule, V0.M1.AUX.3 at (295.13, 53.32) um. Both lie in the neck between the
packet buffer row and the directory row.

The M3 fault stood between the via stack of a VDD strap and a pin wire of
``net9215``. The grid joins the M2 rails to the M5 straps at every crossing
through a stack with an M3 pad 90 nm wide::

   NEW M3 34 + SHAPE DRCFILL ( 293035 40230 ) ( 293125 40230 )
   NEW M3 ( 293013 40275 ) ( * 40347 )

The router named the AO32x1 cell under the stack and gave its cause as a pin
hemmed in by supply wires. The V0.M1.AUX.3 marker asks that a V0 cut be
exactly as wide as the M1 over it. The router had widened an M1 pin of the
OAI21x1 cell ``_65714_`` with two patches 7 nm wide beside its cut::

   net6406:  NEW M1 ( 295137 53307 ) RECT ( -16 26 -9 47 )
   net6406:  NEW M1 ( 295137 53307 ) RECT ( -16 -11 -9 8 )

Run 14 held 362 such M1 patches and 1,668 um of M1 wire, each a possible
marker, while sign-off's DRC judges 92 of the 460 windows of 10 um. Signal
routing now starts on M2, as the platform's own flow does. Pins are reached
through V1, and the router draws no M1 shape. Run 15 left no marker after
detailed routing, and its routed DEF holds no M1 shape but the VIA12 pads.
The new stage ``10_route_repair`` also calls the router's marker mending
after the timing repair, and it found nothing to mend on runs 15 and 16.

Sign-off's DRC judges 92 of the 460 windows of 10 um in one run, so a rule
seen once may stand in windows that were not drawn. The DRC of run 16 was
therefore run three times, with the default draw in the full run and with
``--seed 2`` and ``--seed 3`` alone::

   signoff run signoff/ccpe.toml --only drc --seed 2 -D build=build/snap16 -j 3 --out build/signoff/drc16-s2

All three passed with no marker beyond the rules that stock blocks break,
among them none of V0.M1.AUX.3, M3.S.6, V5.S.1-2-3 or M6.W.2. The V5.S.1-2-3
marker of run 8 at (290.00, 68.82) um was not seen again. The three draws
may overlap, so they cover at most 276 of the windows. A run of the platform's
deck over the whole GDS at once, outside sign-off, was stopped unfinished
after 40 minutes in its M1 rules, so no whole-die count stands.

3 Hold margin
=============

Sign-off read +4.4 ps of hold at the fast corner on run 14, where the flow's
global route stage had repaired to +16.0 ps and its extraction read +6.0 ps.
All five of sign-off's worst paths ran from ``scan_in`` to the first flop of
a chain. On the path from ``scan_in[2]``, the global route estimate and the
extraction of run 14 compared as follows:

==========================================  ============  ==========
Fast corner, ``scan_in[2]`` to its flop     Global route  Extracted
==========================================  ============  ==========
Port reference clock arrival                230.0 ps      218.0 ps
Port buffer and hold buffer                 57.4 ps       48.8 ps
Capture clock arrival                       251.9 ps      249.9 ps
Slack                                       +25.4 ps      +6.0 ps
==========================================  ============  ==========

The port budgets count from a register near the mean clock arrival, which
the constraints pick when they are read. The stages read them before the
parasitics were estimated, so the register was chosen on arrivals without
wires, and it stood 12 ps off the mean once wires were counted. Every stage
from the clock tree on now reads the constraints again on its own wires.

The repair itself also ran on estimated wires, which put 8.6 ps more on the
two buffers than extraction found. The new stage ``10_route_repair``
repairs setup and hold on the extracted block, routes the changed nets, and
undoes a round that loses. It aims at 10 ps of hold: 1.6 ps covers the gap
between the flow's extraction and sign-off's on run 14, and the rest the
few ps that a top timing the block flat reads below the block alone. On
run 16 it found 12.7 ps, padded 1,127 narrow endpoints with 908 buffers, and
ended at +16.1 ps. Fill is placed after this stage, which needs free sites.

4 Clock skew
============

Run 15 came out at 44.2 ps of skew at the slow corner, against the
specification's 40 ps, from a tree that the builder had balanced to 10.8 ps.
The latest sinks hung behind the clock gates of one store buffer entry and
of two flit entries of ``u_ni_tx``. On the store buffer branch, routing
raised the load of the gate's first net from 32.5 to 43.7 fF, and the
buffer behind it from 32.5 to 48.7 ps. The trials below were made on the
placement of run 15.

=====  ==========================================  =========  ==========
Trial  Change                                      Skew, SS   Insertion
=====  ==========================================  =========  ==========
15     As committed                                44.2 ps    357.5 ps
15a    Builder skew limit 6 ps (was 12)            44.2 ps    357.5 ps
15b    Leaf span 14 um (was 20)                    47.2 ps    389.7 ps
15c    Clock wires estimated on M6 (was M5)        44.2 ps    357.5 ps
15d    Tree evened out on routed wires             44.2 ps    357.5 ps
15e    Non-default rule on every level             32.9 ps    345.4 ps
15f    At most 50 um between tree cells            46.1 ps    431.8 ps
=====  ==========================================  =========  ==========

Trials 15a and 15c built the same tree as run 15. The builder keeps 47 ps
back for routing whatever the limit, and prices the upper nets by the
layers that they will take, not by the clock wire estimate. Trial 15d ran
the router's own tree repair on the routed block; its one round raised the
skew from 61.7 to 75.4 ps by its own count, derates included, and was
undone. Trial 15e gives the builder's non-default rule (double spacing) to
every net above the registers, where the default gives it to half the
levels. The long nets behind the gates then keep their coupling low, and
this is what run 16 was built with.

5 Results
=========

The flow's figures of runs 14 to 16 are listed below. Slack is the flow's
own on extracted wires, after fill.

===========================  ===========  ===========  ===========
Figure                       Run 14       Run 15       Run 16
===========================  ===========  ===========  ===========
Router markers               4            0            0
Global route over reserve    44 edges     51 edges     73 edges
Setup slack, SS              +20.0 ps     +62.2 ps     +74.2 ps
Hold slack, FF               +6.0 ps      +14.6 ps     +16.1 ps
Clock skew, SS               37.0 ps      44.2 ps      32.9 ps
Insertion delay, SS          397.2 ps     357.5 ps     345.4 ps
Port register window, SS     18.5 ps      14.4 ps      10.9 ps
Cell area                    23,725 um2   23,735 um2   23,870 um2
===========================  ===========  ===========  ===========

Sign-off's figures of run 16 are in ``signoff_closing.rst``.
