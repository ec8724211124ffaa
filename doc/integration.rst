.. ============================================================================
.. integration.rst : integration notes of the ccpe block
.. ============================================================================

=======================================
Cloudywing-CC Integration Notes
=======================================

1 Block
=======

``ccpe`` is a hard block of the node controller, one of its four coherence
protocol engines. It is a flat strip of 458.676 x 91.800 um in ASAP7 with one
clock, ``clk`` at 850 MHz, 15 SRAM macros inside, the router link on the
north edge, the memory-controller link on the south edge, and clock, reset,
scan and BIST pins on the west end. Signals are routed on M2 to M7 inside the
block, and M8 and M9 carry its supply grid. The router draws no signal wire on
M1 and reaches the cells' pins through V1. The block is handed off at three
levels: ``ccpe`` at 850 MHz, the speed grade ``ccpe_1ghz`` at 1 GHz with the
same outline and pins (section 10), and the derivative ``ccpe_txn32`` with
32 transaction entries (sections 12 and 13). Section 11 lists them.

Unless a section names another run, every figure below comes from routed
layout run 25 of release 1.3
(``runs/table.rst`` and ``runs/gating.rst``), the full sign-off run that
recorded ``runs/signoff.csv`` on it, the project's checks and its hand-off
views, which were read back as recorded in ``runs/views.rst`` section 10.
The block is signed off: ``make signoff`` with the release bars, from a
clean checkout of commit ``fbedaf4``, rebuilt run 25 byte for byte and ended
with SIGNOFF PASS (``runs/signoff_release.rst`` section 6).
The macros have typical timing views only, so every timing figure through a
macro is an estimate.

2 Views
=======

The views are built from the routed block by ``make views`` and are not kept
in the repository. ``FINAL_DIR`` names the folder of the routed block and
``VIEWS_DIR`` the folder that receives the views, for example::

   make views FINAL_DIR=build/ccpe/final VIEWS_DIR=build/ccpe/views

The files are listed below.

==========================  ================================================================
File                        Content
==========================  ================================================================
``ccpe.gds``                Layout, with the macros as their abstracts' pins (empty cells)
``ccpe.lef``                Abstract: outline, signal pins, M8 and M9 supply pins, blockages
``ccpe.v``                  Routed netlist with the scan chains stitched, no taps or fill
``ccpe_SS.lib``             Timing model at SS, 0.63 V, 100 C, functional mode
``ccpe_TT.lib``             Timing model at TT, functional mode
``ccpe_FF.lib``             Timing model at FF, functional mode
``ccpe_SS.spef``            Parasitics for the SS netlist timing
``ccpe_TT.spef``            Parasitics for the TT netlist timing
``ccpe_FF.spef``            Parasitics for the FF netlist timing
``ccpe_func_CORNER.sdc``    Functional mode constraints at SS, TT or FF, 1,176 ps
``ccpe_shift_CORNER.sdc``   Scan shift mode constraints at SS, TT or FF, 10 ns
``ccpe_bist_CORNER.sdc``    Memory BIST mode constraints at SS, TT or FF, 1,176 ps
==========================  ================================================================

Each timing model is written in a session of its own at one corner, from the
functional constraints without port drivers, so that neither the other
corners nor the driver of ``clk`` enter its arcs. The kit has one RC model,
so the three SPEF files hold the same parasitics, apart from the numbering of
some coupling nodes. The target ``views-check`` reads every view back in
KLayout and OpenSTA (``runs/views.rst``).

The SDC of each mode is written back from the routed block once for each
corner (``ccpe_func_SS.sdc``, ``ccpe_func_TT.sdc``, ``ccpe_func_FF.sdc``),
in a session with that corner's libraries and parasitics only. Each file
names the register nearest the mean clock arrival at its corner, from which
the port budgets count (section 6.2), so it needs no helper script. The
three files of a mode differ only in that register. A top must time each
corner with the SDC of the same corner, beside that corner's timing model,
or netlist and SPEF. Read at another corner, an SDC moves every port budget
by its register's distance from that corner's mean, which was up to 6.7 ps
on run 21.

The setup and hold checks of the timing models include the block's
on-chip variation derates, but their clock-to-output arcs do not. The top
must therefore derate the block's cell as it derates its own cells (0.95
early and 1.05 late) and time it with a propagated clock. So set up, the
models of run 25 gave every port's slack within 0.18 ps of the flat netlist
or pessimistic (``runs/views.rst``).

3 Outline and Layers
====================

The outline is the die of the block, with its origin at the south-west
corner. The core equals the die, because there is no ring and the pins stand
on the die edge.

=================================  ==================================================
Item                               Value
=================================  ==================================================
Size                               458.676 x 91.800 um
Pins                               573 signal pins, on M5 (north, south) and M6 (west)
Supply pins                        VDD and VSS straps on M8 and M9 (section 5)
Blockages in the abstract          M1 to M9 and the threshold implant layers, whole block
Layers the top may use over it     M9, only to join the supply straps
=================================  ==================================================

Shapes on M1 to M5 and the M9 straps reach up to 0.023 um beyond the north
and south edges, and the abstract's blockages cover them. Signals of the top
must not cross the block on any layer. The top's supply reaches the
block through its M9 straps, which lie at fixed x positions (section 5), so a
top grid whose M9 straps continue over the block must take the same x
positions and widths.

4 Pins
======

The pin order follows ``flow/pin_order.cfg``, which holds the router's order
on the north edge (``doc/interface.rst`` section 2.2). Bus bits run from bit
0 at the west or south end. The tables below were written by
``scripts/views_pins.py`` from the DEF of run 25, which also fails when the
placed order departs from the pin order file (``make views-pins``). They give
each port's place in the order along its edge, its pin count and layer, and
the centres of its first and last pin.

.. pin tables from scripts/views_pins.py

The 272 north pins of run 25 are listed below in placed order from west to
east, with the x of each pin centre. Every pin shape is 0.024 x 0.084 um.

=====  ======================  ====  =====  ==================
Order  Port                    Pins  Layer  Centre (um)
=====  ======================  ====  =====  ==================
1      ``net_rx_credit[0:2]``  3     M5     190.860 to 191.484
2      ``net_rx_ready``        1     M5     191.772
3      ``net_rx_valid``        1     M5     192.108
4      ``net_rx_vc[0:1]``      2     M5     192.396 to 192.732
5      ``net_rx_flit[0:127]``  128   M5     193.020 to 239.868
6      ``net_link_up``         1     M5     240.204
7      ``net_peer_up``         1     M5     240.492
8      ``net_tx_flit[0:127]``  128   M5     240.828 to 286.860
9      ``net_tx_vc[0:1]``      2     M5     287.964 to 288.300
10     ``net_tx_valid``        1     M5     288.588
11     ``net_tx_ready``        1     M5     288.924
12     ``net_tx_credit[0:2]``  3     M5     289.212 to 289.836
=====  ======================  ====  =====  ==================

The 262 south pins of run 25 are listed below in placed order from west to
east, with the x of each pin centre. Every pin shape is 0.024 x 0.084 um.

=====  =======================  ====  =====  ==================
Order  Port                     Pins  Layer  Centre (um)
=====  =======================  ====  =====  ==================
1      ``mem_req_valid``        1     M5     352.860
2      ``mem_req_ready``        1     M5     353.196
3      ``mem_req_data[0:127]``  128   M5     353.532 to 404.748
4      ``mem_rsp_valid``        1     M5     405.084
5      ``mem_rsp_ready``        1     M5     405.468
6      ``mem_rsp_data[0:127]``  128   M5     405.804 to 457.836
7      ``mem_link_up``          1     M5     458.172
8      ``mem_peer_up``          1     M5     458.508
=====  =======================  ====  =====  ==================

The 39 west pins of run 25 are listed below in placed order from south to
north, with the y of each pin centre. Every pin shape is 0.070 x 0.032 um.

=====  ==================  ====  =====  ================
Order  Port                Pins  Layer  Centre (um)
=====  ==================  ====  =====  ================
1      ``scan_out[0:15]``  16    M6     25.872 to 40.912
2      ``bist_fail``       1     M6     41.872
3      ``bist_done``       1     M6     42.896
4      ``bist_mode``       1     M6     43.920
5      ``rst_n``           1     M6     44.880
6      ``clk``             1     M6     45.904
7      ``test_mode``       1     M6     46.928
8      ``scan_en``         1     M6     47.888
9      ``scan_in[0:15]``   16    M6     48.912 to 63.888
=====  ==================  ====  =====  ================

.. end of pin tables

The north pins stand between x = 190 and 290 um, over the packet-buffer
macros, and the south pins between x = 352 um and the east end. The west
pins stand 1 um apart around ``clk`` at the middle of the edge. The exact
pin shapes are those of ``ccpe.lef``.

5 Supply
========

The block's supply pins are the straps of its own grid. The M8 straps run
east to west over the whole width and the M9 straps north to south over the
whole height. The straps are listed below. A position is the strap's south
edge on M8 and its west edge on M9, and each net repeats at the pitch given.

====  =====  ========  ==========  =====  ==========================
Net   Layer  Straps    Width (um)  Pitch  First and last strap (um)
====  =====  ========  ==========  =====  ==========================
VDD   M8     12        0.60        8.0    y = 1.3 to 89.3
VSS   M8     11        0.60        8.0    y = 7.9 to 87.9
VDD   M9     23        1.60        20.0   x = 6.8 to 446.8
VSS   M9     23        1.60        20.0   x = 3.2 to 443.2
====  =====  ========  ==========  =====  ==========================

The M8 straps reach the east and west edges, and the M9 straps the north and
south edges. The grid below them reaches the M1 and M2 rails through M5
straps, and the turned macros through stacked vias from M8.

6 Clock and Port Timing
=======================

6.1 Clock
---------

``clk`` enters on M6 at the middle of the west edge and drives 10,935
register clock pins and the 23 clock gates of the macros through one tree
(``runs/r14_clock_tree.rst``), and each gate drives one macro clock pin
(``doc/spec.rst`` section 10). Every net of the tree above the registers is
routed with the tree's non-default rule of double spacing
(``runs/route_closure.rst``). The timing models give the insertion delay
from ``clk`` as an early and a late clock tree path, listed below for an
edge of zero transition. At SS they lie 0.5 and 2.3 ps above the early and
late clock arrival of the register that the port budgets count from (289.7
and 337.4 ps).

======  ==========  =========  ===============
Corner  Early (ps)  Late (ps)  Source, run 25
======  ==========  =========  ===============
SS      290.2       339.7      ``ccpe_SS.lib``
TT      225.8       260.5      ``ccpe_TT.lib``
FF      187.5       215.5      ``ccpe_FF.lib``
======  ==========  =========  ===============

The clock figures of run 25 are listed below against the specification's
limits. They count the sign-off driver on ``clk``.

==============================  ===============  ============  ==============
Figure at SS                    Sign-off         Clock report  Specification
==============================  ===============  ============  ==============
Skew                            29.9 ps          34.3 ps       at most 40 ps
Insertion delay                 329.9 ps (mean)  341.7 ps      at most 450 ps
Port registers around the mean  11.7 ps          12.4 ps       within 58.8 ps
==============================  ===============  ============  ==============

The sign-off gives the insertion delay as the mean clock arrival at the port
registers, and the clock report as that of the latest sink. The sign-off put
the port registers within 9.2 ps of the mean arrival at TT and 10.2 ps at
FF.

6.2 Port budgets
----------------

Every port is registered inside the block. The budgets outside the block
are set in ``constraints/`` and count from the clock arrival at the register
nearest the mean arrival of the block's tree, so that the top can treat the
block's port registers as clocked at that mean. The budgets are the same in
every mode, at a period of 1,176 ps in func and bist and 10,000 ps in shift.
They are listed below by interface.

======================  =====  ====================  =====================  =========
Interface               Edge   Input delay, max/min  Output delay, max/min  Load (fF)
======================  =====  ====================  =====================  =========
Router (``net_*``)      North  530 / 0 ps            530 / 0 ps             5
Memory (``mem_*``)      South  470 / 0 ps            470 / 0 ps             5
West end                West   600 / 0 ps            600 / 0 ps             10
======================  =====  ====================  =====================  =========

The least input and output delay is 0 ps in every mode, so hold at the
ports is checked against a top path of no delay. The sign-off drives every
input through a ``BUFx4_ASAP7_75t_R``, and the SDC files do the same. The
SDC files hold ``test_mode`` and ``scan_en`` at 0 in ``func`` and ``bist``,
and ``test_mode`` at 1 in ``shift``. ``scan_en`` in ``shift`` and
``bist_mode`` in every mode are timed as west-end inputs, so the top must
meet the west-end budget on them as on the other west pins. ``bist_mode``
reaches only its port register. In ``func`` and ``bist`` the setup of the
``scan_in`` paths is not checked, because shift mode times them.

The registers that the SDC files of run 25 name at each corner (section 2)
are listed below, with their clock arrival for an edge of zero transition
at ``clk``.

======  ==================================================  ==============
Corner  Register                                            Clock (ps)
======  ==================================================  ==============
SS      ``u_regs.u_pool.free[123]``                         289.7 to 337.4
TT      ``u_regs.g_txq[2].u_queue.g_entry[2].value[12]``    222.3 to 260.4
FF      ``u_regs.g_txq[0].u_queue.g_entry[1].value[5]``     185.4 to 216.3
======  ==================================================  ==============

The worst port slack of each interface in func mode is listed below in ps.
It was measured on the hand-off netlist and SPEF of run 25 without port
drivers, as the timing models see the ports, each corner with its own SDC
(``runs/views.rst`` section 10).

==========  =========  ===========  =============================
Interface   Direction  Setup at SS  Hold at FF
==========  =========  ===========  =============================
Router      in         +177.6       +16.7 (``net_rx_flit[41]``)
Router      out        +252.0       +65.4
Memory      in         +200.9       +14.5 (``mem_req_ready``)
Memory      out        +448.8       +55.1
West end    in         +262.1       +13.3 (``scan_in[2]``)
West end    out        +245.0       +92.6
==========  =========  ===========  =============================

The least hold slack of the block lies inside it, at the scan input of
``u_cfg.value[3]`` with +10.3 ps at FF in the sign-off. At the ports the
least hold with a fast edge and no delay outside the block is +13.3 ps at
``scan_in[2]``, and +14.5 ps on the memory link. A top path of no delay
therefore holds at every input, as long as the top's clock arrives at the
mean arrival that the budgets assume. The 1 GHz grade holds +6.8 ps at
``scan_in[4]`` and +13.9 ps on the router link there (``runs/views.rst``
section 10). A top should drive the scan inputs from a register
through at least one buffer, as the sign-off drives every input through a
``BUFx4_ASAP7_75t_R``.

7 Power
=======

The power of the block and the figures behind its IR-drop analysis are
listed below.

===================================  ============================================  ==========
Figure                               Value                                         Run
===================================  ============================================  ==========
Power on the workload, typical       38.9 mW, of which 30.1 mW in the macros       run 25
Macro clock pins on the workload     3.5 mW, at a mean duty of 0.066 on 23 pins    run 25
Macro power for the IR analysis      3.0 mW per 2048x39, 1.5 per 256x64,           all
                                     1.2 per 128x64, 24.6 mW for the 15
Power fed to the IR analysis         38.9 mW                                       run 25
Static IR drop at 0.7 V              0.67% on VDD, 0.68% on VSS (4.8 mV)           run 25
===================================  ============================================  ==========

Each macro clock pin is gated in the block, so a macro draws its clock
energy (2.69 pJ a rising edge at TT) only in the cycles in which it is used
(``doc/spec.rst`` section 10). The figures above therefore hold for the
bench's workload alone, in which the instruction memory fetches in 89% of
the cycles and every other pin rises in under 8% of them. The saving
against the free-running clocks of release 1.2 (88.4 mW) depends on the
duty of the top's own traffic. Each pin adds 2.3 mW at 850 MHz when it
rises in every cycle, so a top whose traffic kept every macro busy in
every cycle would draw up to 49.5 mW more than the figure above, which is
release 1.2's figure.
The power was measured by the sign-off run on the bench's workload run at
the typical corner, and the macros' share rests on their typical Liberty, so
it is an estimate. The drop was analysed with the supply fed at every M9
strap of the block. The drop of the top's grid down to those straps adds to
it.

8 Bring-up
==========

8.1 Reset, links and configuration
----------------------------------

``rst_n`` is synchronous and active low. A low ``rst_n`` sampled at edge n
acts on every unit at edge n + 4, and while the functional reset is asserted
every valid, ready and credit output and both link-up outputs are low. After
reset the directory clears its 256 sets in 256 cycles, and then
``net_link_up`` and ``mem_link_up`` rise together. A link carries traffic
while its link-up output and the peer's ``*_peer_up`` input are both high,
and a flit presented in the first cycle after the link comes up is taken.
When the north link comes up, the block returns one credit per free receive
row, one credit per channel per cycle (40, 32 and 32 on channels 0 to 2).

The engine stays stopped after reset. Configuration packets (``CFG_WR`` and
``CFG_RD`` on channel 0) load the instruction memory at ``0x0001_0000 + 4i``,
set ``NODE``, ``EPOCH`` and ``START_PC``, and start the engine by writing 1
to bit 0 of ``CONTROL``. ``STATUS`` bit 0 then reads 1. The registers are
defined in ``doc/interface.rst`` section 8.

8.2 Memory BIST
---------------

The run starts in the first cycle after ``rst_n`` is high with ``bist_mode``
high, and clears the 15 pass flags. ``bist_done`` rises when all three
controllers have finished and stays high while ``bist_mode`` is high, and
``bist_fail`` is high with it when any macro failed. A full run took 20,489
cycles on the bench and on the routed netlist of run 25, against the
specification's 45,000 (``doc/test.rst``). The flags survive the fall of
``bist_mode`` and a later reset, and are read in functional mode through
``CFG_RD`` of ``BIST_PASS`` (``0x0000_0018``), bits 14:0 in the order
``u_imem``, ``u_dmem0``, ``u_dmem1``, ``u_dir0`` to ``u_dir3``, ``u_pbuf0`` to
``u_pbuf7``, with bit 15 set once a run has ended.

8.3 Scan
--------

Scan shift needs ``test_mode`` and ``scan_en`` high and ``bist_mode`` low, at
up to 100 MHz. The 16 chains run from ``scan_in[i]`` to ``scan_out[i]`` and
hold 683 or 684 flops each in run 25, each in its own stretch of the strip,
and were shifted through in simulation on the routed netlist of run 25. The
macros are disabled in ``test_mode``, and each collar passes its registered
write data to its read data. The chain order is written by the layout flow to
``layout/scan_chains.txt`` beside the routed block, and
``scripts/scan_shift.py`` reports which chains invert.

9 Known Limits and Open Items
=============================

The limits of the block and the items still open on run 25 are listed below.

==============================================  ===========================================================
Item                                            State
==============================================  ===========================================================
Sign-off                                        SIGNOFF PASS under the release bars, clean checkout of ``fbedaf4``
Recording sign-off run on run 25                Every check passed, no pending list
DRC                                             0 markers beyond the stock rules in the draw of 92 of 460 windows
Router markers                                  0 in the flow and in sign-off
Hold slack at FF                                +10.3 ps with the sign-off drivers, +13.3 ps at ``scan_in[2]`` without
Power                                           On the bench's workload, so it depends on the top's macro duty
Macro timing views                              Typical only and derated 10%, so macro paths are estimates
Transaction entries                             16 in this build (``TXN_ENTRIES``)
Shift mode in OpenSTA                           Gated registers untimed with the kit's clock gate model
==============================================  ===========================================================

Because the directory and open transactions are lost when the block is reset
alone, the system must treat such a reset as the loss of this engine's home
lines (``doc/spec.rst`` section 4). The handlers keep at most 16 forwards
outstanding (``doc/protocol.rst`` section 9).

10 Speed Grade at 1 GHz
=======================

10.1 Level and views
--------------------

The block is also built as a speed grade at 1 GHz, level ``ccpe_1ghz``, from
the same RTL. It runs ``clk`` at 1,000 ps in func and bist and at 10 ns in
shift, and is specified in ``doc/spec.rst`` section 9. The top module is
``ccpe`` in both grades, so a top takes one grade or the other. The build,
view and sign-off targets of the Makefile take ``LEVEL=ccpe_1ghz``, and the
grade builds in ``build/ccpe_1ghz`` beside ``build/ccpe``. ``make signoff``
builds every level to GDS and signs off each against its own configuration
in ``signoff/``.

The views are made from the routed grade block by::

   make views LEVEL=ccpe_1ghz

into ``build/ccpe_1ghz/views``. They are the files of section 2 under the
same names (GDS, abstract, netlist, a timing model and SPEF for each corner,
and the SDC of each mode for each corner), with func and bist at 1,000 ps.
``make views-check LEVEL=ccpe_1ghz`` reads them back as the 850 MHz block's
views are read back. The port budgets outside the block are those of
section 6.2, unchanged in ps, and the top derates the grade's timing models
as section 2 sets out.

10.2 Abstract and pins
----------------------

The grade's abstract differs from the 850 MHz block's only inside the
outline. ``make lef-compare`` compares ``build/ccpe_1ghz/views/ccpe.lef``
with ``build/ccpe/views/ccpe.lef`` through ``scripts/compare_lef.py``, which
fails on any difference in the macro's name, class, origin, size, symmetry or
site, in the pins, their order, direction and use, or in any pin shape, the
M8 and M9 supply straps included. Only the blockages may differ.
``make lef-compare-case`` moves ``net_rx_valid`` by 0.1 um in a copy of the
850 MHz abstract and must see the comparison fail on that pin. The pin tables
of section 4 and the straps of section 5 therefore stand for both grades.

10.3 Supply and IR share
------------------------

The supply pins of the grade are the M8 and M9 straps of section 5, in the
same places. Inside the outline the grade adds M5 straps of their own over
the eight packet-buffer register files (``doc/spec.rst`` section 9.5).

Power rises with the clock. The IR analysis of the grade takes 3.53 mW per
2048x39, 1.77 mW per 256x64 and 1.42 mW per 128x64, the figures of section 7
scaled by 1000/850 and rounded up. The grade's target holds the block's
static drop to at most 2.64% on each rail, which leaves the top 0.36% of the
specification's 3% at 1 GHz. A top whose grid was built for the 850 MHz block
drops about that much once the block draws the grade's current, so it can
take either grade without a change. The bar of the grade's sign-off ir check
stays at the specification's 3%, and a goal of the grade's configuration
holds the worse rail to 2.64%.

10.4 Measured figures
---------------------

The grade's measured figures are listed below from run 30, the closing run
of the grade in release 1.3, and its recording sign-off run, beside the
850 MHz block's run 25 of section 7.

==============================  ======================  ======================
Figure                          ``ccpe_1ghz``, run 30   ``ccpe``, run 25
==============================  ======================  ======================
Power on the workload, TT       45.51 mW                38.95 mW
Of it in the macros             35.11 mW                30.05 mW
Static IR drop on VDD           0.46% (3.2 mV)          0.67% (4.7 mV)
Static IR drop on VSS           0.46% (3.2 mV)          0.68% (4.8 mV)
Setup at SS, func and bist      +85.3 ps                +144.2 ps
Hold at FF                      +6.0 ps                 +10.3 ps
Skew at SS                      33.9 ps                 34.3 ps
Insertion delay at SS           399.6 ps                341.7 ps
Port registers around the mean  11.7 ps                 12.4 ps
==============================  ======================  ======================

The workload ran at 1,000 ps at the typical corner, and the macros' share of
the power rests on their typical Liberty, so power and drop are estimates.
As at 850 MHz, the macro clock pins draw power only in the cycles in which
their macros are used, so the grade's power depends on the top's workload
duty (section 7). Each pin that rises in every cycle adds 2.69 mW at 1 GHz.
Skew, insertion delay and the port register window come from the project's
clock report at SS (``runs/gating.rst`` section 5). The grid was chosen in
grid runs A to C (``runs/grid_1ghz.rst``).

11 Levels
=========

11.1 Levels and views
---------------------

The levels of the block are listed below. Each is synthesized and laid out
from RTL in its own build folder, and signed off against its own
configuration in ``signoff/``. The engine control column gives the outcome
of a ``CONTROL`` = 1 written while the engine stops and of a drop in the
cycle of a ``DROPPED`` write (``doc/interface.rst`` section 8.4).

==============  ========  ===================  ==========================  ================
Level           Clock     Transaction entries  Engine control              Sections
==============  ========  ===================  ==========================  ================
``ccpe``        850 MHz   16                   Start ignored, drop lost    1 to 9
``ccpe_1ghz``   1 GHz     16                   Start ignored, drop lost    10
``ccpe_txn32``  850 MHz   32                   Start kept, drop counted    12 and 13
==============  ========  ===================  ==========================  ================

The views of each level are made from its routed block by::

   make views LEVEL=ccpe
   make views LEVEL=ccpe_1ghz
   make views LEVEL=ccpe_txn32

into ``build/LEVEL/views``, under the names of section 2. ``make
views-check`` and ``views-check-case`` with the same ``LEVEL`` read them
back.

Every level returns the header row of a data packet that is refused its data
row (``doc/interface.rst`` section 4.5, ``doc/spec.rst`` section 11). A
router that keeps to its credits never sees a refusal. A router that
overruns them gets one credit back for each data packet refused its data
row, one cycle after the release, so that its count of this block's credits
stays right.

11.2 Layout of runs 56, 60 and 58
---------------------------------

Runs 56 (``ccpe``), 60 (``ccpe_1ghz``) and 58 (``ccpe_txn32``) lay each
level out anew from the RTL of this build. The outline, pins, pin order,
supply straps and layers of each level are set by its layout settings, as
for the earlier runs, so the pin tables of sections 4 and 12.2 and the
straps of sections 5 and 12.1 are expected to stand. ``make views-pins``
(``make pins-doc`` for the derivative) writes the pin tables again from a
run's routed DEF. The scan chains are stitched on legalized positions
(``doc/spec.rst`` section 6), and the SDC files time ``scan_en`` in
``shift`` and ``bist_mode`` in every mode (section 6.2). Placement, clock
tree and chain order are new, so each level's timing models give its own
clock insertion, and a top takes the models of the level that it uses.

11.3 Measured figures
---------------------

The figures that a top reads from each level are listed below, from the
recording sign-off runs of runs 56, 60 and 58, and the clock figures from
the project's clock report on each routed block. The views of these runs
were not written, so their input hold without a driver is not known.

==============================  ====================  ====================  ====================
Figure                          ``ccpe``, run 56      ``ccpe_1ghz``,        ``ccpe_txn32``,
                                                      run 60                run 58
==============================  ====================  ====================  ====================
Setup at SS, sign-off           +116.2 ps             +65.9 ps              +102.1 ps
Hold at FF, sign-off            +5.9 ps               +6.5 ps               +7.4 ps
Power on the workload, TT       39.49 mW              46.79 mW              40.07 mW
IR drop, worse rail             0.68%                 0.46%                 0.70%
Clock insertion at SS           399.0 ps              430.2 ps              403.1 ps
Clock skew at SS                36.0 ps               37.4 ps               30.2 ps
==============================  ====================  ====================  ====================

The clock, port and power figures of sections 6, 7, 10 and 12.3 come from
the earlier runs that they name (25, 30 and 40), not from runs 56, 60 and
58.

12 Derivative with 32 Transactions
==================================

12.1 What a top sees
--------------------

The level ``ccpe_txn32`` is the 850 MHz block with 32 transaction entries
and the engine control of section 13 (``doc/spec.rst`` sections 12 and 13).
It was first routed and signed off as run 40 (``runs/txn32.rst``). Its views
are built by ``make views LEVEL=ccpe_txn32`` in ``build/ccpe_txn32/views``
with the names of section 2, and read back by ``make views-check``. A top
that takes it sees the differences below, and everything else of sections 1
to 11 for the 850 MHz block.

==============================  ================================  ================================
Item                            ``ccpe``                          ``ccpe_txn32``
==============================  ================================  ================================
Transaction entries             16                                32
Concurrent multicast            16 invalidations                  32 invalidations
Outline                         458.676 x 91.800 um               463.644 x 93.150 um
North pins                      x = 190 to 290 um, y = 91.800     same x, y = 93.150
South pins                      x = 352 to 458.508 um             x = 352 to 463.452 um
West pins                       around ``clk`` at y = 45.904      around ``clk`` at y = 46.544
M9 supply straps                23 a net, 91.800 um long          same x, 93.150 um long
M8 supply straps                at y = 1.3 to 89.3 um             same y, 463.644 um long
Engine control                  start ignored, drop lost          start kept, drop counted
Ports, order, layers, budgets   section 4 and 6                   unchanged
==============================  ================================  ================================

The engine's ``TXN_ALLOC`` returns entries 0 to 31, and ``TXN_OPEN``,
``TXN_COUNT`` and the ``tag`` of ``INV`` and ``ACK`` packets reach entry 31
(``doc/interface.rst`` sections 7 and 9). The handler firmware is the same.
Its clock, timing and power for a top are given in section 12.3.

12.2 Pins
---------

The tables below were written by ``scripts/views_pins.py`` from the routed
DEF of run 44, the derivative with spare cells (``make pins-doc
LEVEL=ccpe_txn32``), and give each port's place in the order along its
edge, its pin count and layer, and the centres of its first and last pin.
The pins stand from the floorplan on, so these are also the pins of run 40
and of the placed run 38.

.. pin tables of ccpe_txn32 from scripts/views_pins.py

The 272 north pins of run 44 are listed below in placed order from west to
east, with the x of each pin centre. Every pin shape is 0.024 x 0.084 um.

=====  ======================  ====  =====  ==================
Order  Port                    Pins  Layer  Centre (um)
=====  ======================  ====  =====  ==================
1      ``net_rx_credit[0:2]``  3     M5     190.860 to 191.484
2      ``net_rx_ready``        1     M5     191.772
3      ``net_rx_valid``        1     M5     192.108
4      ``net_rx_vc[0:1]``      2     M5     192.396 to 192.732
5      ``net_rx_flit[0:127]``  128   M5     193.020 to 239.868
6      ``net_link_up``         1     M5     240.204
7      ``net_peer_up``         1     M5     240.492
8      ``net_tx_flit[0:127]``  128   M5     240.828 to 286.860
9      ``net_tx_vc[0:1]``      2     M5     287.964 to 288.300
10     ``net_tx_valid``        1     M5     288.588
11     ``net_tx_ready``        1     M5     288.924
12     ``net_tx_credit[0:2]``  3     M5     289.212 to 289.836
=====  ======================  ====  =====  ==================

The 262 south pins of run 44 are listed below in placed order from west to
east, with the x of each pin centre. Every pin shape is 0.024 x 0.084 um.

=====  =======================  ====  =====  ==================
Order  Port                     Pins  Layer  Centre (um)
=====  =======================  ====  =====  ==================
1      ``mem_req_valid``        1     M5     352.860
2      ``mem_req_ready``        1     M5     353.244
3      ``mem_req_data[0:127]``  128   M5     353.580 to 407.628
4      ``mem_rsp_valid``        1     M5     407.964
5      ``mem_rsp_ready``        1     M5     408.348
6      ``mem_rsp_data[0:127]``  128   M5     408.684 to 462.732
7      ``mem_link_up``          1     M5     463.068
8      ``mem_peer_up``          1     M5     463.452
=====  =======================  ====  =====  ==================

The 39 west pins of run 44 are listed below in placed order from south to
north, with the y of each pin centre. Every pin shape is 0.070 x 0.032 um.

=====  ==================  ====  =====  ================
Order  Port                Pins  Layer  Centre (um)
=====  ==================  ====  =====  ================
1      ``scan_out[0:15]``  16    M6     26.576 to 41.552
2      ``bist_fail``       1     M6     42.576
3      ``bist_done``       1     M6     43.600
4      ``bist_mode``       1     M6     44.560
5      ``rst_n``           1     M6     45.584
6      ``clk``             1     M6     46.544
7      ``test_mode``       1     M6     47.568
8      ``scan_en``         1     M6     48.592
9      ``scan_in[0:15]``   16    M6     49.552 to 64.592
=====  ==================  ====  =====  ================

.. end of pin tables of ccpe_txn32

12.3 Clock, timing and power
----------------------------

The timing models of run 40 give the insertion delay from ``clk`` as below,
for an edge of zero transition, and the SDC files of each corner name the
register nearest the tree's mean arrival, from which the port budgets of
section 6.2 count.

======  ==========  =========  ===============================================  =================
Corner  Early (ps)  Late (ps)  Reference register of the SDC                    Offset from mean
======  ==========  =========  ===============================================  =================
SS      326.0       377.3      ``u_regs.dir_address[6]``                        +0.06 ps
TT      253.5       290.8      ``u_dir.command_payload[14]``                    +0.07 ps
FF      210.0       243.0      ``u_regs.u_class0.g_entry[1].value[4]``          -0.01 ps
======  ==========  =========  ===============================================  =================

The clock arrives about 36 ps later at SS than on the 16-entry block
(section 6.1), because the tree's trunk is longer and its paths have one
buffer stage more, so a top that balances its own flops against the block
takes the derivative's models, not the block's. The figures of run 40 are
listed below.

==============================  ===============  ==================  ================
Figure                          Sign-off         Project or views    Specification
==============================  ===============  ==================  ================
Clock skew at SS                28.9 ps          32.4 ps             at most 40 ps
Port registers around the mean  9.2 ps           9.3 ps              within 58.8 ps
Setup at SS                     +125.5 ps        +113.2 ps (views)   at least +60 ps
Hold at FF                      +8.6 ps          +10.0 ps (views)    at least 0
Least input hold, no driver     -                +7.7 ps             at least 0
                                                 (``scan_in[5]``)
Power on the workload, TT       39.54 mW         -                   at most 61.9 mW
IR drop, worse rail             0.70%            -                   at most 3%
==============================  ===============  ==================  ================

The least input hold on the router link without a driver is +21.0 ps at
``net_rx_flit[117]``. As for the 16-entry block, a top should drive the scan
inputs through a buffer. The power on the workload is 0.59 mW above the
16-entry block's, and the macros draw the same 30.05 mW, so the duty notes of
section 7 hold. The supply straps are those of section 12.1.

13 Spare Cells and Engine Control
=================================

``ccpe_txn32`` carries 507 spare cells in 39 clusters (``doc/spec.rst``
section 13). They add no port and keep the outline, pins, supply straps,
layers and clock plan of section 12. Against the 16-entry levels a top sees
the two differences below.

* The spare flops join the scan chains, which they lengthen, and are
  clocked from the ungated tree (``doc/test.rst`` section 6.3).
* A ``CONTROL`` = 1 written while the engine stops is kept, and a drop in
  the cycle of a ``DROPPED`` write is counted (``doc/interface.rst``
  section 8.4). On ``ccpe`` and ``ccpe_1ghz`` a host that reloads the engine
  must read ``STATUS`` until ``running`` is 0 before it writes ``CONTROL`` =
  1 again.

A defect found after the derivative's base layers are fixed can be mended
in metal from the spares. Such a change keeps every cell as placed and
leaves V4 to V8 and M5 to M9 as they were, the clock trunk included, so its
abstract, pins and supply straps are those of its base. The
scripts of the metal-only ECO 2 of release 1.6 stay in ``eco/eco2`` and
build at commit ``7f45af0`` (``doc/spec.rst`` section 13.3).
