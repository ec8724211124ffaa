..
   ============================================================================
   neck_density.rst : cell density in the necks between macro rows
   ============================================================================

=====================================
Necks Between the Macro Rows
=====================================

1 Run
=====

Runs 9 to 13 of ``table.rst`` went through ``make layout-final THREADS=8``,
runs 9 and 10 on the netlist with 32 transaction entries and runs 11 to 13 on
the one with 16, runs 12 and 13 also on the frozen outline. Congestion was judged on the global route of each run before it was
routed in detail. The picture of run 8 was drawn with
``scripts/layout_picture.py --routed --markers`` from the routed DEF and the
repaired congestion report.

2 Failing result
================

Run 8 put 810 gcell edges over the reserve, and the router left 46
violations, 27 of them M6 shorts over ``u_dir1``::

   [INFO GRT-9011] Tightest area (323.8, 83.2) (326.0, 85.5) um: 124% of what detailed routing can fill; 9.0% of the die is above 100%.
   Violations left: 23 Short on M6, 4 Lef58EolKeepOut on M6, 3 Cut Spacing on V5, ...

672 of the 810 edges lay at x = 320 to 360 um, over ``u_dmem1``, in the
rows between it and the directory macros, and over ``u_dir1`` and
``u_dir2``. At x = 300 to 315 um, under ``u_dir0``, where the macros and the
through wires are the same, there were 5. The nets of the crowded edges
were sorted by their pins:

==============================================  =====
Nets in the edges at x = 320 to 346 um          Count
==============================================  =====
All pins inside x = 300 to 346 um               633
One end in x = 300 to 346 um, the other east    829
One end in x = 300 to 346 um, the other west    324
Crossing the whole stretch                      376
From ``u_dir1`` pins to the east end            137
From ``u_dir0`` pins to the east end            135
==============================================  =====

The rows between the macros held cells at a density of 0.43, as much as the
east end, so most of the demand was local. The pins of ``u_dir0`` and
``u_dir1`` face the closed 8 um channel between them, and their nets ran
east on M6 over ``u_dir1`` through the same rows, where the shorts lay.

3 Fix
=====

Global placement now caps the cell density of every neck, a stretch where
north and south macros leave less than 40 um of height. The cap keeps 18 um
of a neck's rows free on average, which gives 0.26 under the directory
macros (24.3 um of rows) and 0.45 under the packet buffers (32.7 um). The
caps are taken from the placed macros, so they follow a new netlist or
floorplan, and they are removed after global placement because the legalizer
treats them as blockages over the taps. Run 9 capped the directory neck alone,
at 0.30, and the remaining overflow moved under the packet buffers, where
cells had risen from 0.52 to 0.59. Run 10 capped both.

The cell density of the two necks after detailed placement is listed below.

=====  ======================  ======================
Run    Under ``u_dir0..3``     Under ``u_pbuf0..7``
=====  ======================  ======================
8      0.43                    0.52
9      0.16                    0.59
11     0.17                    0.29
=====  ======================  ======================

4 Results
=========

The figures of the global and the detailed route are listed below.

=====  =================================  ============  ==============  ==================
Run    Necks capped                       Over reserve  Die above 100%  Router violations
=====  =================================  ============  ==============  ==================
8      none                               810 edges     9.0%            46
9      directory, 0.30                    119 edges     2.0%            10
10     both, 18 um kept free              43 edges      1.6%            4
11     both, 16 transaction entries       84 edges      2.3%            3
13     both, frozen outline               248 edges     1.8%            44
=====  =================================  ============  ==============  ==================

No violation of runs 9 to 13 lay in the directory neck, and none was on M6.
Those of runs 9 to 11 were single V5 cut spacing, M5 end-of-line and M1 or
M2 spacing faults, most of them at the west pin edges of ``u_pbuf4``
(x = 245.45 um) and ``u_pbuf6`` (x = 273.19 um).

5 Frozen outline
================

The outline frozen from the measured cell area (458.68 x 91.80 um) moved the
north rows up by 1.056 um, 22 M4 pitches, and widened the east end by 7 um.
On it the router left 44 violations (runs 12 and 13), 42 of them M4 shorts
and spacing faults between the access wires of the pins and the ends of the
macros' own M4 supply stripes, along the facing pin edges of ``u_pbuf3``
(x = 234.48 um) and ``u_pbuf4`` (x = 245.45 um)::

   Violations left: 13 Metal Spacing on M4, 11 Lef58SpacingEndOfLine on M4, 11 Short on M4, 4 Lef58EolKeepOut on M4, ...
   Short 234.3960 59.3760 M4 net:_11136_ net:VDD

These are the faults of ``detail_route_pin_edges.rst``, and sign-off had
found 25 of the same shorts to VDD on these two edges in run 8
(``signoff_timing_layout.rst``), on a pair whose pin columns stand midway
between M5 tracks. Three trials changed
nothing, and none was kept: the upright rows moved onto the M4 tracks of the
first outline (run 13, which the floorplan keeps, since it costs nothing),
vias held inside the M4 pins, and the marked nets ripped up and routed again,
which left 17 opens. The cause on this outline is not found, and the routing
check of sign-off fails on these markers.
