..
   ============================================================================
   grid_1ghz.rst : power grid of the 1 GHz speed grade
   ============================================================================

=====================================
Power Grid of the 1 GHz Grade
=====================================

1 Runs
======

The grade ``ccpe_1ghz`` must hold the static drop of each rail to 2.64% in
sign-off, so that a top built for the 850 MHz block still sums to 3%. Three
builds went through ``make layout-final LEVEL=ccpe_1ghz THREADS=4`` into
``build/grid_a`` to ``build/grid_c``. Grid run A is the 850 MHz grid at
1 GHz, with ``GRADE_SETTINGS`` empty. Grid runs B and C took a
``GRADE_SETTINGS`` file that held the grid setting below and nothing else.
The grade's own grid settings are in the "Power grid" section of
``flow/ccpe_1ghz.tcl``. With the defaults of ``flow/settings.tcl`` the grid
stage rebuilds the ``2_power_grid`` database of run 21 byte for byte.

The builds and their grid settings are listed below.

===========  ===================================================  ===========================
Build        Grid                                                 Stage reached
===========  ===================================================  ===========================
Grid run A   850 MHz grid                                         final, no DRC violation
Grid run B   ``macro_straps_m5 {fakeregfile_128x64 {0.120 0.360    final, 17 DRC violations
             2.70 1.18}}``, straps up to the top edge
Grid run C   as B, straps held 0.40 um from the top edge          final, no DRC violation
             (``strap_keepout_um``)
===========  ===================================================  ===========================

Power and drop come from ``signoff run --only power,ir -j 4`` on each routed
block. When these runs were made, ``signoff/ccpe_1ghz.toml`` ran the workload
at the bench's default of 1.176 ns, so its power check failed on the period
and the ir check did not run::

   fail period/clk: the workload test=workload runs clk at 1.176 ns, and the mode func signs it off at 1 ns; pass the bench that period in power.workload

The runs below therefore used a configuration that includes
``signoff/ccpe_1ghz.toml`` and adds ``[power] workload = "test=workload
+period_ns=1.0"``, the setting that ``signoff/ccpe_1ghz.toml`` now holds.
The bench reads this period before the one that sign-off appends.

2 Cause
=======

Grid run A fails the limit on both rails::

   fail drop/VDD: 3.113 % (at most 3), 21.8 mV at u_pbuf1.u_macro (202.604, 75.12)
   fail drop/VSS: 3.1617 % (at most 3), 22.1 mV at u_pbuf0.u_macro (194.188, 74.736)

The eight packet-buffer register files drop 9.7 to 22.1 mV, and every other
instance 5.95 mV or less, the other macros included. Their supply pins are
horizontal M4 lines, 44 for each net, which reach the grid only where an M5
strap crosses them. The core M5 straps repeat every 5.40 um for each net, so
an 8.36 um wide macro is crossed once or twice, as its position falls. The
macros crossed once are the worst four on each rail, as the table below
shows. Grid run C is the fixed block of section 3.

==========  ========  ===================  ======================  ======================
Macro       West x    M5 crossings in A    Drop in A (mV)          Drop in C (mV)
            (um)      (VDD, VSS)           (VDD, VSS)              (VDD, VSS)
==========  ========  ===================  ======================  ======================
u_pbuf0     190.008   2, 1                 13.6, 22.1              12.8, 12.8
u_pbuf1     198.424   1, 2                 21.8, 11.1              11.3, 8.1
u_pbuf2     217.704   1, 1                 18.4, 15.2              9.8, 7.3
u_pbuf3     226.120   2, 2                 9.7, 12.4               7.5, 10.6
u_pbuf4     245.448   1, 1                 16.5, 19.8              8.6, 12.2
u_pbuf5     253.864   2, 2                 14.1, 14.2              12.8, 12.6
u_pbuf6     273.192   1, 1                 20.5, 21.2              12.7, 11.1
u_pbuf7     281.608   2, 2                 10.5, 10.5              8.1, 7.3
==========  ========  ===================  ======================  ======================

A strap that crosses the macro carries its current along 33.6 um of 0.12 um
M5 to the stacks at each M8 strap, and one crossing gave up to twice the drop
of two. The rest of the grid was not the limit in A, because every other
instance stayed under 6 mV.

3 Fix
=====

Each register file gets M5 straps of its own (``macro_straps_m5``), three
pairs at 2.70 um, which is half the core pitch, centred on the macro, with
``(8.36 - 2 x 2.70 - 0.60) / 2 = 1.18`` um left at each side. Over these
macros the core M5 straps give way to them, and each new strap joins every
M8 strap of its net that crosses the macro. The macro grid has no halo,
because a halo would cut the neighbour's straps of a back-to-back pair and
leave the rails under the macro row without a via up.

Grid run B showed that the new straps must stop short of the top edge. The
north pins (M5, 0.084 um long at the die edge) overlap the top of the
register files, and the new straps lie under 17 of them for VDD and 18 for
VSS, where the core straps had been kept clear of the pins by the floorplan.
The VDD straps reached the top VDD line at 91.644 um, 72 nm under the pins,
and the router's pin access left a spacing fault at every one of the 17::

   violation type: Metal Spacing
   	srcs: net:net_rx_flit[4] net:VDD
   	bbox = (194.2800, 91.6440) - (194.3080, 91.7010) on Layer M5

The VSS straps ended at 91.296 um, 0.42 um under the pins, and left none.
An M5 blockage over the top 0.40 um of every such macro
(``strap_keepout_um``) now holds the straps back while the grid is built,
and is removed before the database is written. The VDD straps then end at
90.912 um and give up their via to the top VDD line, so each register file
keeps 129 of its 132 VDD vias.

The grid was chosen on estimates before the builds. Each candidate was built
by ``flow/power_grid.tcl`` on run 21's floorplan and put in place of the grid
in run 21's routed DEF, and the static solver then ran sign-off's generated
IR script of run 21 on it, with every instance's power scaled by 1000/850.
The same analysis at run 21's own power gives its sign-off figures of 2.65%
and 2.69%. The estimates are listed below.

================================================  ==========  ==========
Grid on run 21's routed block                     VDD (%)     VSS (%)
================================================  ==========  ==========
850 MHz grid                                      3.12        3.17
Two register-file pairs, pitch 4.00, offset 1.88  2.35        2.30
Three register-file pairs (grid run B)            1.83        1.83
Three pairs with the keep-out (grid run C)        1.84        1.83
M8 pitch 4.00 um, no register-file straps         1.77        1.78
================================================  ==========  ==========

Two pairs would land within 0.3 points of the 2.64% target, with a macro
power that rests on the kit's typical-only models, so three pairs were kept.
Halving the M8 pitch gains as much, but it doubles the via stacks under M8
and the share of M6 that their pads block, on the layer of the clock trunk.
The register-file straps add pads only at rows that the M8 straps already
block. The M8 pitch, the M8 width and the stacks to the rails were left as
they are.

4 Results
=========

Sign-off's power and drop of grid runs A and C are listed below.

=================================  ===========================  ===========================
Figure                             Grid run A                   Grid run C
=================================  ===========================  ===========================
Power on the workload at TT        103.71 mW                    103.65 mW
Drop on VDD                        3.113% (21.8 mV)             1.833% (12.8 mV)
Worst VDD instance (x, y in um)    u_pbuf1 (202.604, 75.12)     u_pbuf5 (258.044, 75.12)
Drop on VSS                        3.162% (22.1 mV)             1.826% (12.8 mV)
Worst VSS instance (x, y in um)    u_pbuf0 (194.188, 74.736)    u_pbuf0 (194.188, 74.736)
Worst other instance               5.95 mV                      4.74 mV
=================================  ===========================  ===========================

Both rails hold 1.83%, 0.81 points under the grade's target and 1.17 under
the locked 3%. The drop that is left in C follows the distance to the M9
straps. ``u_pbuf5`` lies midway between the VDD straps at x = 247.6 and
267.6 um, and ``u_pbuf0`` between the VSS straps at 184.0 and 204.0 um, so
the next term is the M8 strap between two M9 straps. The same estimate with
the M8 pitch halved on top of the register-file straps gave 0.95%.

The via stacks, counted from the special nets of each ``2_power_grid``
database, are listed below. M6 pad rows are the height of the die in which
an M6 pad of a stack under M8 lies.

=============================================  ============  ============
Stacks and vias (VDD + VSS)                    Grid run A    Grid run C
=============================================  ============  ============
M8 to M5 stacks, core                          1,229         1,225
M8 to M5 stacks, over the 256x64 macros        125           125
M8 to M5 stacks, over the register files       100           192
M8 to M4 stacks, turned macros                 3,472         3,472
M5 to M4 vias, register-file supply lines      1,056         2,088
M9 to M8 vias                                  529           529
M6 pad rows                                    13.8 um, 15%  13.8 um, 15%
=============================================  ============  ============

The global route stage's log gives the overflow by layer for the first route
and for the full route after repair, and the count for the incremental route
that closes the stage, whose congestion report lists horizontal edges only.
Run 21 is the 850 MHz release block. The figures are gcell edges over the
reserve.

=====================  ===========  ===========  ===========  ===========  ===============
Build                  M6 first     M6 repaired  M7 first     M7 repaired  Stage total
=====================  ===========  ===========  ===========  ===========  ===============
Run 21 (850 MHz)       22           57           0            0            229
Grid run A             52           60           0            0            262
Grid run B             47           53           0            0            65
Grid run C             61           75           0            0            165
=====================  ===========  ===========  ===========  ===========  ===============

Grid runs B and C differ only at the top edge of the register files, and
their totals lie 100 edges apart, so the totals move by the repair more than
by the grid. The new straps take 0.5% of the M5 resources (1,153,354 to
1,147,067) and 0.13% of M6 (954,540 to 953,269), and M7 stays without
overflow. Detailed routing of grid runs A and C ended with no violation, and
``signoff run --only grid,routing,drc`` passed on grid run C::

   PASS  grid         7 of 7 items passed, 194 s
   PASS  routing      5 of 5 items passed, 920 s
   PASS  drc          3 of 3 items passed, 2206 s

5 Not checked
=============

Only the power, ir, grid, routing and drc checks ran on grid run C, and only
power and ir on grid run A. Grid run B was not signed off. The drc check ran
its deck on 92 of the die's 460 windows, and whether these held the top edge
of the register files is not known, although the routing check covers the
spacing of every net there. Timing, LVS and the other checks were not run on
these builds, and their timing is not judged here. The builds left out the
grade's clock tree settings, because each took only its grid setting. The
power of every macro is what its Liberty and the limits' macro power give,
so power and drop are estimates. The estimates of section 3 reuse run 21's
placement and activity, and only sign-off's figures of section 4 come from
the grade's own routed blocks.
