..
   ============================================================================
   eco1.rst : functional ECO 1, header row return, on both grades
   ============================================================================

=====================================
Functional ECO 1: Header Row Return
=====================================

1 Change
========

Release 1.3 loses a receive row when a data packet is given its header row
and then refused its data row, because the pool of its channel is empty.
The packet is dropped, but its header row is neither announced nor released,
so the row and its credit are gone until reset. A sender within its credits
never causes this. A router that overruns its credits takes one row of the
channel for good with each such packet. Release 1.4 releases the header row
in the cycle of the refusal, through the receive unit's header release
(``free_valid[0]`` with ``packet_hrow``), as a link drop does
(``doc/interface.rst`` section 4.5, ``doc/spec.rst`` section 11).

Release 1.3 is frozen, so the change is a functional ECO on the routed
database of each grade, and make still rebuilds runs 25 and 30 byte for byte.
The patches and scripts are in ``eco/eco1``. The two ECO levels are
``ccpe_eco1`` (on run 25) and ``ccpe_1ghz_eco1`` (on run 30).

2 Test on Release 1.3
=====================

The overrun case was added to the ``events`` run of a patched copy of the
bench (``eco/eco1/bench.patch``), so the bench keeps its 12 runs. On the
release 1.3 RTL the run failed with the lines below, in Verilator and in the
four-state simulator alike. They are the reason for the ECO.

.. code-block:: text

   BENCH FAIL cycle 40355: no event note arrived
   BENCH FAIL cycle 40355: overrun: no event for marker e6000101 on channel 0
   BENCH FAIL cycle 40355: overrun: no event for marker e6010101 on channel 1
   BENCH FAIL cycle 40355: overrun: no event for marker e6020101 on channel 2
   BENCH FAIL cycle 40675: channel 0: 80 credits since link-up, not 40 free + 41 released + 1 at once
   BENCH FAIL cycle 40675: channel 1: 63 credits since link-up, not 32 free + 33 released + 0 at once
   BENCH FAIL cycle 40675: channel 2: 64 credits since link-up, not 32 free + 33 released + 1 at once
   BENCH FAIL cycle 41086: receive credits 39 31 31, expected 40 32 32
   BENCH FAIL cycle 41501: receive credits 0 1 1, expected 1 1 1
   BENCH FAIL cycle 41615: receive credits 0 0 1, expected 1 1 1
   BENCH FAIL cycle 41729: receive credits 0 0 0, expected 1 1 1
   BENCH FAIL cycle 46070: receive credits 38 30 30, expected 40 32 32
   BENCH FAIL 12 errors in events

The first lines come from the packet that follows the refused one into the
only free row, which release 1.3 never frees. The credit lines show one row
lost on each channel for each refusal, and the second part of the case (a
refusal in the cycle before a link drop) fails on its own, because its fill is
sized from the router's credits as they stand. On the patched RTL the run
ends with ``BENCH PASS`` at 44,826 cycles (34,806 before the case was added),
and the other 11 runs pass with the cycle counts of release 1.3.

The unit testbench of the receive unit (``eco/eco1/ni_rx_refused_tb.sv``,
``eco/eco1/unit_test.sh``) checks every release, write, event and credit
cycle by cycle. On release 1.3 it gave 18 error lines, the first
``data row refused: cycle 60 no release of row 17 through port 0``, and
``NI_RX REFUSED FAIL``. On the patched copy it checked 10 events, 34 writes
and 11 releases and passed. The reference model's patch
(``eco/eco1/model.patch``) passes its ``--receive-check`` run, and fails it
with every pool one row short when the refusal release is taken out.

3 ECO Script
============

Synthesis kept no net names, so ``eco/eco1/release_nets.py`` finds the nets
of the routed netlist by their function. Each combinational net is simulated
on 4,096 random register values. The old release term (``link_fall &&
header_held``) was found on one net in each grade, driven by an AND3 with 11
loads (run 25) and 10 loads (run 30), and proved on every assignment of its
five registers. ``header_held`` and ``flit_valid`` were found the same way
and proved on their two and four registers.

``eco/eco1/eco.tcl`` then works on the grade's routed database.

1. Every cell is locked.
2. The refusal of the first data flit is built from the free bitmap. Each
   pool's emptiness is an AND tree over the inverted outputs of its free
   registers, and ``packet_vc`` selects the pool, since a held packet's pool
   is its channel. Channel 3 is always refused.
3. The new term ``header_held && flit_valid && packet_count == 0 &&
   refused`` is ORed into the old release net's loads by an AO21.
4. Each new cell takes the nearest run of fill wide enough for it, from the
   mean of the placed pins that it connects. Only that fill is removed.
5. The changed nets are routed again incrementally, the gaps are filled and
   the block is extracted. Timing through the new cells is reported on global
   routes and on extracted wires, with the slack at SS of the far ends that
   the plan names (``own_row``, ``own_ok``, the release counts ``freed``) and
   of the free bitmap.

The script adds 38 cells in each grade and no other cell is changed. The
table below gives them by kind.

==========================================  =====  ==============================================
New cells                                   Count  Kind
==========================================  =====  ==============================================
``eco1_pool0_empty_*``                      11     AND5x2, AND4x1, AND2x2 over rows 0-39
``eco1_pool1_empty_*``                      10     AND5x2, AND4x1, AND3x1, AND2x2 over rows 40-71
``eco1_pool2_empty_*``                      10     AND5x2, AND4x1, AND3x1, AND2x2 over rows 72-103
``eco1_vc_low_inv``, ``eco1_vc_high_inv``   2      INVx1 on ``packet_vc``
``eco1_low_pools``, ``eco1_refused``        2      AO22x2 pool select
``eco1_high_pools``                         1      OR2x2 (pool 2 or channel 3)
``eco1_first_data``                         1      AND4x1 first data flit of a held packet
``eco1_header_release``                     1      AO21x2 new release term
==========================================  =====  ==============================================

Every new cell is SLVT. The places of all 38 cells are in the ECO log
(``build/LEVEL/logs/eco.log``, lines ``placed``). On run 25 they lie between
x = 140.2 and 156.2 um and y = 50.2 and 65.3 um, on run 30 between
x = 148.8 and 160.9 um and y = 51.8 and 62.6 um, beside the free bitmap and
the receive unit's packet registers. Each lies 0.1 to 4.9 um from the mean
of the pins that it connects.

The table below gives the changes to each routed block.

==========================================  =================  =================
Change                                      Run 25 (850 MHz)   Run 30 (1 GHz)
==========================================  =================  =================
Start cells, locked                         135,626            136,294
Cells added                                 38                 38
Fill removed under them                     49                 47
Fill added in the gaps                      34                 39
Nets rerouted (new / existing)              38 / 111           38 / 111
Old release net                             ``_26218_``        ``_15205_``
Cell area (flow report)                     23,244 -> 23,251   23,374 -> 23,381
Router violations after the ECO             0                  0
==========================================  =================  =================

The 111 existing nets rerouted are the 104 free-bitmap outputs, the two
``packet_vc`` and two ``packet_count`` outputs, ``header_held``,
``flit_valid`` and the old release net. The removed fill was mostly DECAP
cells, and the gaps were filled with the SLVT fill that their neighbours ask
for.

4 Timing through the Changed Cells
==================================

The tables below give the worst setup slack at SS of the far ends, from the
ECO log of each level, before the change (extracted), on global routes after
placement, and on extracted wires after routing.

==============================  =====================  ============  ==========
Run 25 (850 MHz), setup at SS   Start, extracted       Global route  Routed
==============================  =====================  ============  ==========
``own_row`` (7 registers)       +215.0 ps              +159.4 ps     +168.2 ps
``own_ok``                      +235.7 ps              +170.1 ps     +178.5 ps
``freed`` (9 registers)         +152.4 ps              +145.5 ps     +151.1 ps
``free`` (128 registers)        +211.0 ps              +203.1 ps     +200.9 ps
Block, setup                    +123.0 ps              +123.6 ps     +123.0 ps
Block, hold at FF               +10.3 ps               +11.8 ps      +10.3 ps
==============================  =====================  ============  ==========

==============================  =====================  ============  ==========
Run 30 (1 GHz), setup at SS     Start, extracted       Global route  Routed
==============================  =====================  ============  ==========
``own_row`` (7 registers)       +120.8 ps              +42.8 ps      +54.5 ps
``own_ok``                      +148.2 ps              +29.5 ps      +53.9 ps
``freed`` (9 registers)         +138.3 ps              +136.1 ps     +137.0 ps
``free`` (128 registers)        +149.8 ps              +135.3 ps     +137.4 ps
Block, setup                    +84.4 ps               +29.5 ps      +53.9 ps
Block, hold at FF               +10.2 ps               +6.6 ps       +10.2 ps
==============================  =====================  ============  ==========

The new paths start at the free registers and end at the engine pool's row
search (``own_row``, ``own_ok``), which runs on through the release decode
into ``free_next[127:104]``. On the 1 GHz grade they became the block's worst
setup paths. Hold on global routes is the estimate of the whole block, and
every new path holds far more.

5 Attempts
==========

Three versions of the script were routed on both grades. Each was judged on
the ECO log's far ends, and the last one was signed off.

====  ==============  ==================================================  ===============  ===============
Run   Level           Change                                              Row search,      Block setup,
                                                                          routed           routed
====  ==============  ==================================================  ===============  ===============
31    ccpe_eco1       Plan's term on the block's own ``row_ok``           -78.1 ps         -78.1 ps
32    ccpe_1ghz_eco1  Plan's term on the block's own ``row_ok``           -97.3 ps         -97.3 ps
33    ccpe_eco1       Refusal from the free bitmap, LVT cells             +137.1 ps        +123.0 ps
34    ccpe_1ghz_eco1  Refusal from the free bitmap, LVT cells             +15.4 ps         +15.4 ps
35    ccpe_eco1       As run 33, SLVT cells, AND5x2 and AO22x2            +168.2 ps        +123.0 ps
36    ccpe_1ghz_eco1  As run 34, SLVT cells, AND5x2 and AO22x2            +53.9 ps         +53.9 ps
====  ==============  ==================================================  ===============  ===============

Runs 31 and 32 followed the plan with three cells (an inverter where the
netlist held only ``row_ok``, an AND4 and the AO21). The block's ``row_ok``
is decoded after the receive channel select, so its path starts at
``in_vc`` and reaches the new inverter 915 ps into the cycle at 850 MHz. The
row search behind the release takes another 550 ps. Run 31's worst path is
given below.

.. code-block:: text

   Startpoint: u_ni_rx.in_vc[0]$_DFFE_PP_
   Endpoint: u_regs.u_pool.own_row[4]$_DFF_P_
    107.6  454.7 v u_ni_rx.in_vc[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     51.5  871.5 v _50359_/Y (OA33x2_ASAP7_75t_SL)
     43.5  915.0 ^ eco1_refused_row/Y (INVx1_ASAP7_75t_L)
     55.6  970.6 ^ eco1_header_release/Y (AO21x2_ASAP7_75t_L)
     57.8 1520.9 v _59939_/Y (OA33x2_ASAP7_75t_L)
          1442.9   data required time
           -78.1   slack (VIOLATED)

While a packet is held its pool is ``packet_vc``, a register, so runs 33 and
34 built the refusal again from the free registers and ``packet_vc``. That
brought the release to 823 ps on the grade, against 971 ps in run 31 at
850 MHz. The free registers drive the window select as well, so their
outputs took 165 ps from the clock on run 34's worst path. Runs 35 and 36
took SLVT cells and stronger drives on the tree and the select, which gained
31 ps at 850 MHz and 39 ps at 1 GHz.

6 Sign-off
==========

Each ECO level was signed off by ``signoff run signoff/LEVEL.toml --record``
at commit ``850d4c0``, in a checkout of its own, on runs 35 and 36.

.. code-block:: text

   SIGNOFF PASS ccpe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS ccpe_1ghz_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The ECO levels' bench (the patched copy) passed on the patched RTL and, in
sign-off's gate simulation, on the synthesized and final netlists of each
level from four start states. The locked bench, unpatched, was run the same
way on both levels (``signoff run --only bench,gatesim`` with a scratch
design file naming ``tb/`` and the patched ``ni_rx.sv``), and passed 15 of 15
bench items and 24 of 24 gate simulation items on each.

The frozen check compared each final layout with its grade's routed DEF.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
           pass placement: 0 changes
   figures: cells_added=38 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=184

The 1 GHz level gave the same lines with ``nets_rerouted=230``. Fill cells
are not compared, so the fill that gave way needed no exception. Sign-off's
equivalence check proved each ECO netlist equal to the patched RTL's
synthesis, and its RTL check compared it with the patched RTL. The goal of no
moved cell read 0 on both levels.

The tables below compare the recording sign-off runs of release 1.3 (runs 25
and 30) with those of the ECO levels.

==============================  ===============  ===============
850 MHz                         Run 25 (1.3)     Run 35 (1.4)
==============================  ===============  ===============
Setup at SS, func and bist      +144.2 ps        +144.2 ps
Hold at FF                      +10.3 ps         +10.3 ps
Shift setup at SS               +8,517.2 ps      +8,518.8 ps
Power on the workload, TT       38.95 mW         38.95 mW
IR drop, VDD and VSS            0.67%, 0.68%     0.67%, 0.68%
Cell area                       7,955.0 um2      7,961.8 um2
Cells placed                    49,173           49,211
Clock skew (sign-off)           29.9 ps          29.9 ps
Port registers (sign-off)       11.7 ps          11.7 ps
Wire length                     666,499 um       666,901 um
Router violations, DRC, LVS     0, 0, clean      0, 0, clean
Control mutants caught          18 of 20         19 of 20
==============================  ===============  ===============

==============================  ===============  ===============
1 GHz                           Run 30 (1.3)     Run 36 (1.4)
==============================  ===============  ===============
Setup at SS, func and bist      +85.3 ps         +62.7 ps
Hold at FF                      +6.0 ps          +6.0 ps
Shift setup at SS               +8,578.1 ps      +8,573.8 ps
Power on the workload, TT       45.51 mW         45.51 mW
IR drop, VDD and VSS            0.46%, 0.46%     0.46%, 0.46%
Cell area                       8,085.1 um2      8,091.9 um2
Cells placed                    50,706           50,744
Clock skew (sign-off)           37.5 ps          37.5 ps
Port registers (sign-off)       15.4 ps          15.4 ps
Wire length                     667,987 um       668,379 um
Router violations, DRC, LVS     0, 0, clean      0, 0, clean
Control mutants caught          18 of 20         19 of 20
==============================  ===============  ===============

The grade's setup fell by 22.6 ps, because its worst path is now the new
release path into the engine pool's row search. The flow's extraction read
it at +53.9 ps. The 850 MHz block's worst path is elsewhere, and the new
paths hold +168.2 ps there. The overrun case also catches control mutant 104
(``rtl/ni_rx.sv`` line 213, the last data flit's event term), which only the
project's unit testbench caught in release 1.3. Survivor 97 stands, proved
equivalent as before.

7 Equivalence
=============

``make eco-equiv`` proves each ECO netlist equal to the patched RTL in two
steps: the patched RTL against its synthesis, with that synthesis's hints,
and the synthesis against the ECO netlist, without hints. Both steps passed
on both levels in about a minute in all.

The first runs compared the ECO netlist with the patched RTL directly. The
1 GHz level passed, but the 850 MHz level ended without an answer each time.

==========================================  ==========================================
Try on ``ccpe_eco1``                        Outcome
==========================================  ==========================================
Hints of the patched synthesis              no relation found in 1,800 s (exit 2)
Hints of the grade's synthesis              no relation found in 1,800 s (exit 2)
Patched synthesis's hints, reset named      budget used at 1,484 s (exit 2)
No hints                                    still searching at 660 s, stopped
Two steps through the patched synthesis     equivalent, about a minute for both
==========================================  ==========================================

Run 25's own netlist against its RTL, with its synthesis's hints, was proved
in under three minutes as a control, so the ECO cells, not the grade's netlist,
left the direct proof undecided. ``make eco-equiv-case`` compares an ECO
netlist with release 1.3's synthesis, which keeps the header row, and must
fail. It ended ``NOT-EQUIVALENT (exit 1)`` on the 1 GHz level and
``INCONCLUSIVE (exit 2)`` on the 850 MHz level, which the case also counts
as a failure, since only exit 0 is a proof.

8 Project Checks and Views
==========================

``make checks`` passed on both ECO levels. The table below gives its
figures beside the grades' release 1.3 figures.

=========================================  ============  ============  ============  ============
Check                                      Run 25        Run 35        Run 30        Run 36
=========================================  ============  ============  ============  ============
Scan shift, 16 chains of 683 to 684        passed        passed        passed        passed
Four-state reset, 23 gate probes a mode    passed        passed        passed        passed
SLVT share                                 5.85%         5.92%         18.15%        18.21%
Skew at SS                                 34.3 ps       34.3 ps       33.9 ps       33.9 ps
Insertion at SS                            341.7 ps      341.7 ps      399.6 ps      399.6 ps
Port registers around the mean, SS         12.4 ps       12.4 ps       11.7 ps       11.7 ps
Macro paths, func and bist                 met           met           met           met
Hold pads (on scan inputs alone)           1,661 (482)   1,661 (482)   2,293 (106)   2,293 (106)
BIST sweep on the netlist, 16 runs         passed        passed        passed        passed
Equivalence with the RTL, passed           direct        two steps     direct        two steps
=========================================  ============  ============  ============  ============

Each bad case of the checks failed as it must. The views of both ECO levels
were built and read back (``make views views-check views-check-case``). Each
ECO abstract is byte for byte its grade's. The least input hold at FF
without a driver is +13.3 ps at ``scan_in[2]`` on run 35, as on run 25, and
+6.2 ps at ``scan_in[4]`` on run 36, against +6.8 ps on run 30. Of the
1,090 port checks at each corner, no model was more than 0.22 ps optimistic
against the flat netlist, and two or three were pessimistic by more than
5 ps, as in release 1.3.

The views' bad case that timed the SS constraints at FF passed on run 35,
because the SS reference register there stands 0.25 ps from the FF mean, so
that input was not bad. The case now moves the FF reference to the clock pin
of ``u_imem``'s gate, which the tree takes early by the gate's lead, and it
failed at 25.9 ps from the mean as it must.

9 Not Checked
=============

* A second release of the header row at a link drop cannot be seen at the
  ports, because the pool ignores a release of a row that is free. A release
  on every refused data flit, tried in a scratch copy of the RTL, passed the
  bench. The unit testbench catches both, and it runs on the RTL only.
* The ECO's cells were placed on fill, and 49 and 47 fill cells, mostly
  DECAP cells, were removed. The loss of decap was not measured beyond the
  static IR drop, which did not change.
* The grades' layout stages were not run again with the ECO, so figures of
  the flow before routing (CI's placement, overflow) are those of runs 25
  and 30.
* The direct proof of the 850 MHz ECO netlist against the patched RTL found
  no answer (section 7). The two-step proof stands in for it.

10 Release Run
==============

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran from a clean clone of
commit ``891652c``, with ``build`` linked to an empty folder. It routed both
grades side by side, then signed off the four levels two at a time, each
followed by ``make checks``, in 1 h 54 min. The four final DEFs and the ECO
netlists came out byte for byte those of runs 25, 30, 35 and 36. The
sign-off lines were as below, and the record check passed 21 of 21 figures
on each level.

.. code-block:: text

   SIGNOFF PASS ccpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ccpe_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ccpe_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ccpe_1ghz_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The project's checks passed on every level, with their bad cases: scan
shift, the four-state reset check, the SLVT share, the clock report, the
macro path report and the hold pad count, and on the ECO levels the BIST
sweep of the netlist and both equivalence steps with ``eco-equiv-case``.
CI (``.ci/run``) passed from a clean clone of ``7dd93ee`` with only the
system ``PATH`` and an empty ``HOME`` in 11.9 min, with the release run
beside it, and from a clean clone of ``4b5a319``, which declares the
release, in 9.9 min.
