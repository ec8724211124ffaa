..
   ============================================================================
   grade_1ghz.rst : layout runs of the 1 GHz speed grade
   ============================================================================

=====================================
Layout Runs of the 1 GHz Grade
=====================================

1 Runs
======

The grade ``ccpe_1ghz`` is the RTL of commit ``7b18bfc`` synthesized and laid
out for a 1,000 ps clock in ``func`` and ``bist``, in the outline and with
the pins of the 850 MHz block. Every run below was built by ``make
layout-final LEVEL=ccpe_1ghz THREADS=8`` into ``build/ccpe_1ghz`` and copied
to its own folder (``build/r22`` and so on) before it was judged. The runs
that decided something are listed below.

====  ==========================================================  =================================
Run   Change                                                      Judged by
====  ==========================================================  =================================
22    The 850 MHz floorplan, grid and layout settings at 1 GHz    sign-off without the function
      (``GRADE_SETTINGS`` empty), synthesis at 1,000 ps            group, clock report, macro paths
23    Clock tree without BUFx4, tree repair on global routes,     as run 22, with power and IR
      M5 straps of their own over the register files
24    Delay stages on the early leaves of the routed tree         the full sign-off (section 5)
====  ==========================================================  =================================

The power grid was chosen in grid runs A to C (``grid_1ghz.rst``), which
took the same flow into folders of their own. Run 23 carries grid run C's
settings.

2 First Run
===========

Run 22 is the 850 MHz block's floorplan and flow at 1 GHz. Synthesis at
1,000 ps gave 39,859 cells, 58 more than at 1,176 ps, with 5.0% SLVT against
1.5%, and the placed block met setup by +59.1 ps on ideal clocks. It reached
GDS with no router marker, +80.5 ps of setup and +11.9 ps of hold on the
flow's extraction, and sign-off (``--only logic,timing,layout,decks``) passed
every timing item: +82.8 ps of setup at SS in ``func`` and ``bist`` and
+12.4 ps of hold at FF. The routed block holds 14.70% SLVT cells
(``scripts/check_vt.py``) and 2,618 hold pads.

2.1 Cones against the plan's table
----------------------------------

The plan's table took run 21's slacks 176 ps down, which would leave every
cone from the worst register path to the memory-controller inputs failing.
Resynthesized and repaired at 1,000 ps, none of them fails. The worst setup
slack of each cone of run 22 is listed below in ps, from ``make cone-report
LEVEL=ccpe_1ghz BUILD_DIR=build/r22`` on the placed block (ideal clocks),
the global route and the routed block (the flow's extraction), in ``func``.
Only the register path and ``u_pbuf0``'s inputs differ in ``bist``, as the
next table shows.

========================================  ============  ===========  ===========  ===========
Cone                                      Plan (run 21  Placed       Global       Routed
                                          less 176)                  route
========================================  ============  ===========  ===========  ===========
Worst register path                       -61.6         +59.1        +86.6        +92.3
``u_dmem0`` address and enables           -42.0         +89.0        +104.8       +128.9
``u_imem`` read data                      -32.4         +100.8       +107.7       +110.2
``u_dmem1`` read data                     -31.9         +78.3        +94.6        +120.1
``u_pbuf3`` enables and address           -19.5         +135.1       +116.3       +124.0
Memory-controller inputs                  -18.7         +106.0       +79.1        +80.5
Packet-buffer read data, worst of eight   +20.7         +109.9       +113.9       +162.2
Router inputs                             +26.6         +90.5        +77.9        +88.6
========================================  ============  ===========  ===========  ===========

In ``bist`` the worst register path reads +49.6, +60.4 and +60.5 ps at the
three stages, and ``u_pbuf0``'s inputs +117.4, +105.6 and +125.0 ps (plan
-16.4 ps). The macro path report (``scripts/macro_paths.tcl``) on the routed
block met every macro input and output in both modes, the least being
+110.6 ps of setup out of ``u_imem`` and +17.0 ps of hold into ``u_pbuf6``
in ``bist``.

2.2 Data memory and packet-buffer enables
-----------------------------------------

The engine stays where the 850 MHz floorplan puts it. Placed, the enables
of ``u_dmem0`` (``ce_in``) held +89.0 ps and the packet-buffer read enables
(``ren_in``) +100.9 to +135.1 ps, the least at ``u_pbuf7``. At the global
route they read +104.8 and +84.9 to +121.9 ps, and routed +128.9 and +118.0
to +128.4 ps. Both rows of macros meet with 84 ps or more at every stage, so
no move of the engine was tried.

2.3 Interface groups
--------------------

The port budgets leave 435 ps inside the block for the router's pins, 495 ps
for the memory controller's and 365 ps for the west pins (1,000 ps less the
outside delay and 35 ps of setup uncertainty). The time each group uses
inside is that less its slack, listed below in ps for ``func``.

==========================  ======  ===============  ===============  ===============
Group                       Inside  Placed           Global route     Routed
==========================  ======  ===============  ===============  ===============
Router inputs               435     344.5 (+90.5)    357.1 (+77.9)    346.4 (+88.6)
Router outputs              435     343.9 (+91.1)    335.0 (+100.0)   298.8 (+136.2)
Memory-controller inputs    495     389.0 (+106.0)   415.9 (+79.1)    414.5 (+80.5)
Memory-controller outputs   495     371.3 (+123.7)   384.7 (+110.3)   355.0 (+140.0)
West inputs                 365     117.5 (+247.5)   279.3 (+85.7)    272.4 (+92.6)
West outputs                365     224.0 (+141.0)   213.4 (+151.6)   204.4 (+160.6)
==========================  ======  ===============  ===============  ===============

The memory-controller inputs, which the plan gave 514 ps inside, use 415 ps
once buffered at the pins and repaired, so no register at the pin was
needed.

2.4 Misses
----------

Run 22 missed two targets. The clock report read 51.9 ps of skew at SS
against 40 ps, with 441.2 ps of insertion delay against 450 ps, and the
850 MHz grid dropped 3.11% on VDD and 3.16% on VSS at 1 GHz in grid run A,
over the locked 3% and the grade's 2.64%. Sign-off's IR check did not run
on run 22, because the configuration ran the workload at the bench's
1.176 ns, and the power check failed on the period::

   fail period/clk: the workload test=workload runs clk at 1.176 ns, and the mode func signs it off at 1 ns; pass the bench that period in power.workload

``signoff/ccpe_1ghz.toml`` now passes ``+period_ns=1.0`` to the workload. The
grid is recorded in ``grid_1ghz.rst``, and the clock below.

3 Clock Tree
============

Run 22's tree was built to 15.8 ps of skew on the tree stage's placement
estimates and routed to 51.9 ps. The sinks were compared at three stages of
the same run, each by the midpoint of its early and late rising edge at SS,
as the clock report measures them. Against the tree stage, the routed flit
entries of ``u_ni_tx`` came 12.0 ps later on average (527 sinks) and the
query keys of ``u_mif_rx`` 11.2 ps later (256 sinks), while the class-2 event
queue of ``u_regs`` came 10.2 ps earlier (834 sinks). Both late groups sit
behind clock gates. Synthesized for 1 GHz, the 32 key registers of each
query entry spread over 140 um of the strip (x = 168 to 309 um for entry 5),
against 18 um in run 21, and most of their leaves were BUFx4 cells. The
global route came within 6 ps of the routed arrivals (standard deviation over
the 10,950 sinks), and read 56.4 ps of skew.

Each attempt below was judged on the global route of run 22's placement (or
of run 23's for the last three), built in a folder of its own, by the same
measure.

===============================================  ============  ===========  ===================================
Attempt                                          Mean arrival  Skew         Outcome
                                                 (ps)          (ps)
===============================================  ============  ===========  ===================================
Run 22 as built                                  429.8         56.4         routed 51.9 ps
Tree built without timing (``-no_timing``)       388.9         60.6         not kept
Estimate on M3 for clock wires                   429.8         56.4         same tree, not kept
Tree from BUFx6f up                              386.3         46.6         kept
As above, with the router's tree repair          386.7         35.4         kept (run 23)
Repair after the full reroute of the stage       395.6         47.0         not kept (run 23 reads 49.9)
Builder skew limit of 6 ps                       as run 23     as run 23    same tree, not kept
Leaves of at most 12 um                          445.2         53.4         not kept
Clock gate copies allowed                        as run 23     as run 23    same tree, not kept
Router's tree repair on the routed block         -             -            round undone by the command
===============================================  ============  ===========  ===================================

Run 23 routed at 42.6 ps of skew and 403.8 ps of insertion delay. Its
earliest sinks were the clock pins of ``u_pbuf1`` to ``u_pbuf3``, 24.6 ps
before the mean, each on a leaf of its own, and the gated flit entries of
``u_mif_tx`` (23.2 ps), its latest the ungated queue entries of ``u_regs``
(18.0 ps after the mean). Since both the builder and its repair balance on
estimates that stray by some 6 ps per sink, the last step works on the
routed block itself (``flow/clock_balance.tcl``). Each leaf with a sink
more than ``clock_balance_early_ps`` (17 ps) before the mean gets a copy of
its own driver between the driver and its sinks, and the new stages are
placed and routed before the routed-block repair. On run 23 it put 24
stages on leaves of 1 to 13 sinks, which then arrived from 7.6 ps before to
7.5 ps after the mean::

   before: mean 385.7 range 361.1 to 403.8 skew 42.6
   delay buffers: 24
   after: mean 388.4 range 371.3 to 406.1 skew 34.8

Setup fell from +77.7 to +67.5 ps and hold from +10.6 to +9.8 ps on the
flow's extraction, which the routed-block repair then mends.

4 Closing Run
=============

Run 24 is the committed flow of the grade, built from run 23's placement and
global route (the same bytes up to the detailed route) with the delay stages
of section 3. The routed-block repair then took setup to +80.8 ps and hold
to +10.4 ps on the flow's extraction, with no router marker. The full
sign-off run that recorded ``runs/signoff.csv`` (``signoff run
signoff/ccpe_1ghz.toml -j 8 --record``, 48 minutes) ended::

   SIGNOFF PASS ccpe_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``make checks LEVEL=ccpe_1ghz`` passed on the same block: scan shift through
all 16 chains, the four-state reset check, 13.49% SLVT, the clock report
(34.8 ps of skew and 406.1 ps of insertion delay at SS, port registers
within 17.4 ps of the mean at SS and 16.9 ps at FF), the macro paths in
``func`` and ``bist`` and 2,238 hold pads, each with its bad case failing.

The scan order of the tree stage left 20 of the 10,919 shift links with a
capture clock over 3 ps later than their launch (worst 9.5 ps). On sign-off's
fast parasitics ``scripts/scan_link_clocks.tcl`` counts 171 (worst 27.4 ps,
chain 8, position 380), against 78 on run 21, because the repair on global
routes and the delay stages move leaves after the order was taken. The
routed-block repair pads the links that then miss hold, and sign-off's worst
hold stays at +9.5 ps.

5 Against the 850 MHz Block
===========================

The closing runs of the two grades are compared below: run 21, which the
850 MHz block rebuilds byte for byte, and the grade's run 24, each with its
recording sign-off run. Slack and power come from sign-off, skew, insertion
and window from the clock report, and the pad counts from ``make
hold-pads``.

==========================================  ======================  ======================
Figure                                      ``ccpe``, run 21        ``ccpe_1ghz``, run 24
==========================================  ======================  ======================
Clock period in func and bist               1,176 ps                1,000 ps
Setup at SS, func and bist                  +114.4 ps               +76.3 ps
Hold at FF, sign-off                        +11.0 ps                +9.5 ps
Hold at FF, flow's extraction               +11.7 ps                +10.4 ps
Least input hold at FF without drivers      +1.4 ps (``scan_in``)   +10.7 ps (``scan_in``)
Hold pads (on scan inputs alone)            2,085 (555)             2,238 (585)
Rebuffers                                   5,687                   4,940
SLVT share of cells                         5.94%                   13.49%
Placed cells without taps                   50,343                  50,560
Standard-cell area                          8,054.7 um2             8,113.5 um2
Power on the workload at TT                 88.42 mW                103.77 mW
  clock                                     3.51 mW                 4.14 mW
  sequential                                4.31 mW                 5.08 mW
  combinational                             1.43 mW                 1.69 mW
  leakage                                   1.99 mW                 2.04 mW
  macros                                    79.17 mW                92.86 mW
Static IR drop, VDD                         2.65% (18.6 mV)         1.83% (12.8 mV)
Static IR drop, VSS                         2.69% (18.9 mV)         1.83% (12.8 mV)
Clock skew at SS                            33.9 ps                 34.8 ps
Clock insertion delay at SS                 348.6 ps                406.1 ps
Port registers around the mean, SS          13.3 ps                 17.4 ps
Overflow on M6, first and repaired route    22, 57 edges            65, 82 edges
Overflow on M7                              0                       0
Overflow, stage total                       229 edges               68 edges
M8 to M5 via stacks                         1,454                   1,542
M8 to M4 via stacks (turned macros)         3,472                   3,472
M5 to M4 vias on register-file pins         1,056                   2,088
Router markers, DRC beyond stock, LVS       0, 0, clean             0, 0, clean
==========================================  ======================  ======================

The grade spends 38 ps of its 176 ps shorter period on less slack and the
rest on faster cells (SLVT from 5.94 to 13.49% of the cells, 59 um2 more
area). Its power rises by 17.4%, almost all of it in the macros, whose power
for IR was scaled by 1000/850, yet its drop is lower than the 850 MHz
block's, because the register files, which set the 850 MHz block's worst
drop, have three M5 straps of each net of their own. Run 24 holds 0.81
points under the grade's 2.64% on each rail. The via stacks of the grid are
those of grid runs A and C (``grid_1ghz.rst``), whose grid stages equal those
of runs 21 and 24. The M6 overflow counts come from the global route stage's
congestion reports before and after its repair, and the stage total from its
last, incremental route.

6 Not Checked
=============

The macros have typical timing views only, so every path through them, and
the power and drop that they add, are estimates. Sign-off's DRC judged a
share of the windows. The plan's register at the memory-controller pins was
not needed and was not tried. The 2.64% target is a goal of the grade's
sign-off configuration, judged on its worse rail. The clock tree attempts of
section 3 were judged on one placement each, and the delay stages were
tried on run 23 alone before the flow took them.
