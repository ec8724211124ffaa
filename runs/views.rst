..
   ============================================================================
   views.rst : hand-off views of run 14 read back
   ============================================================================

=====================================
Hand-off Views of Run 14
=====================================

1 Run
=====

The hand-off views were built from routed run 14 (commit ``71dee43``), whose
database, DEF, netlist and GDS lie in ``build/snap3/final``, and read back in
KLayout and OpenSTA::

   make views FINAL_DIR=build/snap3/final VIEWS_DIR=build/t-views THREADS=3
   make views-check views-check-case FINAL_DIR=build/snap3/final VIEWS_DIR=build/t-views THREADS=3

``make -n`` showed no synthesis or layout stage ahead of either target. The
views took 76 s in six router sessions (one for each corner, one for each
mode's SDC). The read-back took about 30 minutes, nearly all of it in
OpenSTA, on a machine shared with two layout runs.

The first ``make views`` of the Makefile depended on the routed files
themselves. With ``FINAL_DIR`` pointed at the copy, ``make -n`` listed every
stage from synthesis to the final database, because the layout rules
reached ``build/ccpe/layout``. The views now hang on a content stamp of the
routed block's files, as the other stages do, and never on its rules.

2 Abstract against DEF and GDS
==============================

``scripts/views_layout.py`` reads the abstract and the GDS with KLayout and
the DEF's pins and supply straps as text. Everything matched::

   outline: LEF (0.000, 0.000) to (458.676, 91.800) um, DEF (0.000, 0.000) to (458.676, 91.800) um, GDS ...
   signal pins: 573 in the DEF, 573 in the LEF, 573 in the GDS, 573 on the same layer and box in all three
   supply VDD M8: 12 LEF pin shapes, 12 DEF straps, 0.000 um2 of pin without GDS metal
   supply VSS M9: 23 LEF pin shapes, 23 DEF straps, 0.000 um2 of pin without GDS metal
   obstruction M5: GDS metal (0.048, -0.023) to (458.520, 91.823) um, 0.000 um2 of it unblocked
   views layout: 0 faults

The router's abstract first gave VDD and VSS as the stubs where the straps
and rails meet the die edge: 0.04 um pieces of the M8 straps, and 1,032 M1 and
M2 rail ends. ``flow/views.tcl`` now replaces the supply pins, in its own
session, with the whole M8 and M9 straps, which the check above finds equal
to the DEF's straps.

3 Netlist, SPEF and SDC in OpenSTA
==================================

``scripts/views_timing.tcl`` times the hand-off netlist with the SPEF and the
SDC of each mode in its own OpenSTA session. Of the 56,664 nets, 946 drivers
have no parasitics, and none of them drives a load (517 carry outputs of
full adders and 429 other outputs, such as buffers that repair left without
loads). The slacks are listed below in ps beside the sign-off of run 14
(``signoff_repairs.rst``, reports in ``build/signoff/p5``). The bist figures
equal the func figures at every corner, in both.

======  =====  ===========  ===============  ==========  ==============
Corner  Mode   Setup, sta   Setup, sign-off  Hold, sta   Hold, sign-off
======  =====  ===========  ===============  ==========  ==============
SS      func   +25.4        +27.6            +29.3       +28.2
TT      func   +243.4       +246.2           +15.4       +13.3
FF      func   +335.9       +337.8           +6.6        +4.4
SS      bist   +25.4        +27.6            +29.3       +28.2
SS      shift  +8,681.9     +8,688.8         +44.2       +28.2
TT      shift  +8,887.9     +8,895.0         +24.3       +13.3
FF      shift  +8,995.6     +8,997.9         +9.2        +4.4
======  =====  ===========  ===============  ==========  ==============

In func and bist the views give setup 1.9 to 2.8 ps below the sign-off and
hold 1.0 to 2.2 ps above it, at every corner. The router's extraction, which
writes the views' SPEF, gives the nets 8.6% more capacitance than the
sign-off's own extraction of the same block (126.8 against 116.7 pF summed
over all nets) and 1.6% less resistance. The router's session that wrote
the func SDC read +25.0 ps of setup and +29.2 ps of hold at SS, within
0.4 ps of OpenSTA. The flow's own figure for run 14, +20.0 ps, came from the
final stage, which loads both corners in one session and reads the
constraints before extraction. Its budgets may therefore count from another
register, which was not traced.

Shift mode does not match. OpenSTA passes no rising clock edge through the
kit's clock gate cell while its test enable is held high, so the registers
behind clock gates have only a falling arrival in shift mode (at
``u_regs.u_class0.g_entry[18].value[9]``, ``(clk v) f 5361.56:5423.43`` and
no rising edge) and are not timed. The worst shift hold in OpenSTA is
therefore an ungated register, 16 ps above the sign-off's figure at SS. The
sign-off and the router time these registers. A top that times shift mode
in OpenSTA with the kit's Liberty leaves them out in the same way.

4 Timing Models against the Flat Netlist
========================================

``scripts/views_liberty.tcl`` times each corner's model in a wrapper with the
func budgets of the hand-off SDC, the reference register's clock arrival
added to each delay, and compares every port's setup and hold slack with
those of the flat netlist and SPEF, both without port drivers. The flat
netlist's side is written by ``views_timing.tcl`` with ``VIEW_PORTS``.

The first comparison used an ideal clock in the wrapper, and every port was
off by about the insertion delay, because OpenSTA then subtracts the model's
clock tree delay from each check. With a propagated clock the inputs matched,
but the outputs were 31 to 37 ps optimistic in setup and 28 to 35 ps in
hold. Their arcs are not derated: the flat arrival at ``net_tx_flit[0]``
is 669.59 ps and the model's 637.96 ps, a ratio of 1.050. With the block's
OCV derates (0.95 early, 1.05 late) set on the wrapper, as a top sets them
on every cell, the results were as below.

======  ======  ===================  ===================  =============================
Corner  Checks  Most optimistic      Pessimistic >5 ps    Ports
======  ======  ===================  ===================  =============================
SS      1,090   +0.15 ps (setup)     3                    mem_req_ready setup -20.1 ps
TT      1,090   +0.25 ps (hold)      3                    mem_req_ready setup -10.8 ps
FF      1,090   +0.16 ps (hold)      1                    mem_req_ready setup -5.7 ps
======  ======  ===================  ===================  =============================

No port check of a model is more than 0.25 ps optimistic. The model is more
than 5 ps pessimistic only at ``mem_req_ready`` and ``net_tx_ready`` in setup
and ``mem_rsp_valid`` in hold, by up to 20.1 ps. The cause of that was not
traced. The check fails only where a model is more than 5 ps optimistic.

Without port drivers the worst hold at FF falls to +0.4 ps in OpenSTA
(+0.1 ps in the router), from ``scan_in[3]`` into the first flop of its
chain, ``u_txn.done_slots[3][0]``, which has +9.2 ps with the sign-off
driver. The worst hold with the drivers, +6.6 ps, is likewise the path from
``scan_in[2]`` into the first flop of chain 2. The models hold this port check, so a top that drives ``scan_in``
with a fast edge and no delay sees it. The worst port slack of each interface in func mode, from the flat
netlist without drivers, is listed below in ps.

==========  =========  ==============  ==============================
Interface   Direction  Setup at SS     Hold at FF
==========  =========  ==============  ==============================
Router      in         +104.5          +15.5 (``net_rx_flit[102]``)
Router      out        +215.8          +53.8
Memory      in         +34.9           +68.8
Memory      out        +391.0          +57.3
West end    in         +289.0          +0.4 (``scan_in[3]``)
West end    out        +293.3          +90.5
==========  =========  ==============  ==============================

5 Bad Inputs
============

``make views-check-case`` gave the lines below::

   FAIL pin net_rx_valid: LEF M5 (192.196, 91.716) to (192.220, 91.800) um, DEF M5 (192.096, 91.716) to (192.120, 91.800) um
   views-check-case: the moved pin failed as it must
   FAIL net_rx_valid setup: model 304.65 ps, flat 294.70 ps
   views-check-case: the slower port failed as it must
   unannotated net with loads: clk
   views-check-case: the SPEF without clk failed as it must
   FAIL north edge: placed net_rx_credit net_rx_ready net_rx_valid ..., planned net_rx_credit net_rx_valid net_rx_ready ...
   views-check-case: the swapped pin order failed as it must

6 Results and Open Items
========================

The views of run 14 against their read-back are summed up below.

================================  ======================================  ================================
View                              Read back in                            Result
================================  ======================================  ================================
``ccpe.lef``                      KLayout, against DEF and GDS            Matched
``ccpe.v``, SPEF, func and bist   OpenSTA, three corners                  Within 2.8 ps of the sign-off
``ccpe_shift.sdc``                OpenSTA, three corners                  Gated registers untimed
``ccpe_SS/TT/FF.lib``             OpenSTA wrapper, against the netlist    Within 0.25 ps, or pessimistic
``ccpe.gds``                      KLayout, outline, pins and straps only  Matched
================================  ======================================  ================================

The following were not checked. The GDS is the routed run's own and was
not run through DRC or LVS here (``signoff_repairs.rst`` and
``signoff_full.rst`` hold those). The models are written for func mode only,
and their power and capacitance data were not compared. The abstract was
read by KLayout, not by a top's router. The views have not yet been built on
the closing block in ``build/ccpe/final``.
