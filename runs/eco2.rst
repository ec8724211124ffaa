..
   ============================================================================
   eco2.rst : spare cells in the derivative and metal-only ECO 2
   ============================================================================

==============================================================
Spare Cells in ccpe_txn32 and Metal-Only ECO 2 (Runs 41 to 45)
==============================================================

1 Changes
=========

Release 1.6 gives the derivative ``ccpe_txn32`` spare cells in its base and
fixes two configuration defects on it by a metal-only change, the level
``ccpe_txn32_eco2`` (``doc/spec.rst`` section 13, ``doc/interface.rst``
section 8). The derivative's RTL, outline, pins, grid and clock plan are
those of release 1.5. Runs 41 to 44 route the derivative again with its
spares, and run 45 is ECO 2 on run 44.

The flow scripts that the 16-entry levels share changed in three places, each
a no-op on a block without spares: global placement sources
``flow/spare_cells.tcl`` only when the settings give a cluster mix, the scan
reorder (``flow/scan_order.tcl``) skips dont_touch cells, and detailed
placement holds cells named ``spare_*`` through ``improve_placement``.

2 Spare Cell Runs
=================

Each cluster holds 2 NAND2x1, 2 NOR2x1, 2 INVx2, a BUFx4, an AOI22x1, an
OAI22x1, an AO22x1, a scan flop, a TIEHI and a TIELO. Every run below was
taken to GDS and checked with ``make spare-check`` and the floorplan and scan
check on the routed DEF.

===  ================================  ========  =====  ===================  ==========================  =============
Run  Plan                              Clusters  Cells  Reach, farthest      Cluster span, farthest      Chain overlap
===  ================================  ========  =====  ===================  ==========================  =============
41   Grid over the placed cells        41        533    46.8 um, 51 beyond   not checked                 not checked
42   Grid over the free area           46        598    21.5 um              27.1 um (``spare_01``)      22.3 um
43   Free area, closed channels out    39        507    21.5 um              23.8 um (``spare_01``)      1.2 um
44   Spares held through placement     39        507    21.8 um              2.5 um                      1.7 um
===  ================================  ========  =====  ===================  ==========================  =============

Run 41 placed the clusters over the cells of global placement, and 51 port
and clock buffers added by the clock tree stage came out 25 to 47 um from the
nearest cluster, at the die's west and south-east edges. From run 42 the
plan covers the free area of the core (outside macros and halos), sampled
every 2.7 um, with a 31 um grid and 3 um kept below the reach.

Run 42 passed the reach but failed the floorplan check: two chains
overlapped their neighbours by 22.3 um. Two anchors lay in channels between
the north macros that are closed to cells, and the legalizer split those
clusters up to 20 um apart, so their flops were stitched by their planned
positions into one stretch and placed in the next. Run 43 left the closed
channels out of the free area, but ``improve_placement`` pulled six spare
flops toward their chain neighbours, ``spare_01_flop`` by 27 um. Run 44
holds the spares FIRM through ``improve_placement``, and ``spare-check`` now
fails a spare more than 8 um from its cluster's centre, which runs 42 and 43
would have failed.

``make spare-check`` on run 44::

   PASS mix: 39 clusters of 13 cells, 507 spare cells
   PASS span: farthest spare 2.5 um from its cluster's centre (spare_02_nand2_0), limit 8.0 um
   PASS reach: 53391 logic cells, farthest 21.8 um from a cluster, 0 beyond 25.0 um
   PASS share: spare cells are 0.94% of the logic cells
   PASS ties: every spare flop on the clock and scan enable, and on a chain
   PASS use: 0 spare cells connected to logic

Its bad case, run 44's DEF without ``spare_05_nand2_1``, failed as it must
(``FAIL mix: ... spare_05 has 1 NAND2x1_ASAP7_75t_R``). The scan reorder of
the clock tree and route repair stages removed 687 and 648 buffers and
inverters without loads in run 44 and kept every spare. The floorplan and
scan check gave 16 chains of 734 flops (39 of them spares), 11,744 scan
flops in the chains and stretches overlapping by 1.7 um at most.

3 ECO 2 (Run 45)
================

3.1 Wiring
----------

``eco/eco2/eco.tcl`` opens run 44's routed database, finds each signal by
structure and checks it against its register, and takes for each fix the
nearest cluster not yet taken:

==============  ============  ===================================================================
Fix             Cluster       Distance to the registers it serves
==============  ============  ===================================================================
Pending start   ``spare_16``  5.1 um from the start, stop and fetching registers and ``_50396_``
Ack counter     ``spare_29``  12.1 um from ``acks_dropped[0]`` and ``u_txn.ack_dropped``
Read counter    ``spare_28``  3.4 um from ``reads_dropped[0]`` and ``reads_dropped[1]``
==============  ============  ===================================================================

The 16 spares used, with the function of each:

======================  ===========  ==============================================================
Spare                   Cell         Output
======================  ===========  ==============================================================
``spare_16_inv_0``      INVx2        ``start``, from the start register's QN
``spare_16_inv_1``      INVx2        ``start_pending``, from the spare flop's QN
``spare_16_aoi22_0``    AOI22x1      not (pending or start while not fetching)
``spare_16_nand2_0``    NAND2x1      not (engine reset released and no stop)
``spare_16_nor2_0``     NOR2x1       keep the start pending
``spare_16_ao22_0``     AO22x1       next ``start_pending``: ``running`` and keep
``spare_16_oai22_0``    OAI22x1      not (start or pending and no stop), to the start OR ``_50396_``
``spare_16_flop``       SDFHx1       ``start_pending``, on the ungated clock and its scan chain
``spare_29_nor2_0``     NOR2x1       clear by a ``DROPPED`` write out of reset
``spare_29_inv_0``      INVx2        ``ack_dropped``
``spare_29_ao22_0``     AO22x1       next ``acks_dropped[0]``
``spare_28_nor2_0``     NOR2x1       read data and a reply dropped together
``spare_28_aoi22_0``    AOI22x1      one of them dropped
``spare_28_ao22_0``     AO22x1       next ``reads_dropped[1]``
``spare_28_oai22_0``    OAI22x1      next ``reads_dropped[0]``, inverted
``spare_28_inv_0``      INVx2        next ``reads_dropped[0]``
======================  ===========  ==============================================================

The OR of the start register with ``running`` (``_50396_``), the D pins of
``acks_dropped[0]``, ``reads_dropped[0]`` and ``reads_dropped[1]``, and the
spare flop's D pin moved to the new nets. No cell was added, removed, moved
or resized, and the fill stayed in place.

3.2 Routing
-----------

Of the 35 changed nets, 25 lost a pin or are new: the 16 spare outputs, the
three counters' old next-state nets, the start register's QN net and the tie
nets of the three clusters. Their old wiring, all on M1 to M4, was removed
and they were routed whole. The other 10 only gained pins, and each kept its
wiring and got a branch from its nearest pin: the reset, stop, fetching and
ack registers' nets, ``_23013_`` (the counters' clear, inverted), the read
and reply drop nets, the engine reset copy ``net1153``, ``running`` (at
``_50396_/A``) and the spare flop's scan link.

The scratch session held 55,340 nets with 1,418,439 shapes as special
wiring and routed the 35 nets on M2 to M4 in about 20 s. Its router report
held 83 violations, every one of them between a tapped net and a pin that
the net had left in the scratch session or more than 0.1 um from any new
wire. The spliced block, read back with every net whole, had 0 router
violations in the router's rule check. Only M1 to M4 and V1 to V3 changed.


3.3 Changed paths
-----------------

The ECO script reports the worst setup path at SS and hold path at FF
through the output of every spare it wires, and through the start OR
``_50396_``, on placement estimates before routing and on extracted wires
after it (ps). The spares were placed next to the registers they serve, so
routing changed no slack by more than 16 ps, and no repair was needed. The
tightest hold is the spare flop's scan link, whose path is the base's.

======================  =============  =============  ============  ============  ================================
Through                 Setup, placed  Setup, routed  Hold, placed  Hold, routed  Worst setup endpoint, routed
======================  =============  =============  ============  ============  ================================
``spare_16_inv_0/Y``    +577.0         +570.9         +74.2         +75.8         ``u_pe.u_core.fetch_pc[6]/D``
``spare_16_inv_1/Y``    +607.5         +601.2         +63.6         +65.1         ``u_pe.u_core.fetch_pc[6]/D``
``spare_16_aoi22_0/Y``  +847.8         +840.0         +63.6         +65.1         ``spare_16_flop/D``
``spare_16_nand2_0/Y``  +864.9         +864.0         +68.8         +70.7         ``spare_16_flop/D``
``spare_16_nor2_0/Y``   +847.8         +840.0         +63.6         +65.1         ``spare_16_flop/D``
``spare_16_ao22_0/Y``   +735.6         +735.0         +63.6         +65.1         ``spare_16_flop/D``
``spare_16_oai22_0/Y``  +577.0         +570.9         +87.2         +89.0         ``u_pe.u_core.fetch_pc[6]/D``
``spare_16_flop/QN``    +607.5         +601.2         +24.9         +25.3         ``u_pe.u_core.fetch_pc[6]/D``
``spare_29_nor2_0/Y``   +305.6         +289.7         +110.5        +115.8        ``u_cfg.reads_dropped[0]/D``
``spare_29_inv_0/Y``    +888.3         +877.7         +69.1         +73.0         ``u_cfg.acks_dropped[0]/D``
``spare_29_ao22_0/Y``   +224.0         +210.8         +69.1         +73.0         ``u_cfg.acks_dropped[0]/D``
``spare_28_nor2_0/Y``   +724.6         +712.2         +89.8         +92.7         ``u_cfg.reads_dropped[0]/D``
``spare_28_aoi22_0/Y``  +724.6         +712.2         +77.7         +79.8         ``u_cfg.reads_dropped[0]/D``
``spare_28_ao22_0/Y``   +268.7         +252.8         +82.7         +86.4         ``u_cfg.reads_dropped[1]/D``
``spare_28_oai22_0/Y``  +246.9         +233.7         +77.7         +79.8         ``u_cfg.reads_dropped[0]/D``
``spare_28_inv_0/Y``    +246.9         +233.7         +77.7         +79.8         ``u_cfg.reads_dropped[0]/D``
``_50396_/Y``           +453.9         +451.1         +87.2         +89.0         ``u_pe.u_core.fetch_pc[6]/D``
======================  =============  =============  ============  ============  ================================

3.4 Equivalence
---------------

``make eco-equiv`` proves the ECO netlist equal to the patched RTL in two
steps. The patched RTL against its own synthesis, with the synthesis's
hints, passed. The synthesis against the ECO netlist, with no hints, found
no relation: the 38 unused spare flops and the spare that holds the pending
start have no partner in the synthesis, and the search may start them in any
state. From a reset, ``rst_n`` held low for eight ticks (the reset tree
takes four to reach every unit), it proved them equal in 81 s. A direct
proof of the ECO netlist against the patched RTL with the synthesis's hints
was still searching after 540 s and was stopped. Sign-off's own equivalence
check, the ECO netlist against the patched synthesis, passed with no reset.

4 Sign-off
==========

Both levels were signed off by ``signoff run --record``, the base at commit
``1dee732`` and the ECO level at ``4179e57``, whose one change after it is
the ECO's scratch routing, and the figures were recorded in
``runs/signoff.csv`` at ``7a91149``: ``SIGNOFF PASS ccpe_txn32: 29 passed`` and ``SIGNOFF PASS
ccpe_txn32_eco2: 30 passed``, the ECO level's frozen check included. Run 40
of release 1.5 is listed beside them.

==================================  ==========================  ==========================  ==========================
Figure                              Run 40                      Run 44, ``ccpe_txn32``      Run 45, ``ccpe_txn32_eco2``
==================================  ==========================  ==========================  ==========================
Setup at SS, func and bist          +125.5 ps                   +112.6 ps                   +112.4 ps
Hold at FF, sign-off                +8.6 ps                     +7.4 ps                     +7.4 ps
Hold at FF, flow                    +10.03 ps                   +10.2 ps                    +10.2 ps
Shift setup at SS                   +8,576 ps                   +8,652 ps                   +8,652 ps
Power on the workload, TT           39.54 mW                    39.84 mW                    39.85 mW
Leakage at TT                       not listed                  2.01 mW                     2.01 mW
IR drop, VDD and VSS                0.69%, 0.70%                0.69%, 0.70%                0.69%, 0.70%
Cell area                           8,621.4 um2                 8,661.6 um2                 8,661.6 um2
Wire length                         697,529 um                  700,684 um                  700,887 um
Router violations, DRC, LVS         0, 0, clean                 0, 0, clean                 0, 0, clean
Mutants, control                    30 of 30, 19 of 20          30 of 30, 19 of 20          30 of 30, 19 of 20
Coverage, lines and branches        99.4%, 97.5%                99.4%, 97.5%                99.4%, 97.6%
Frozen: cells added, removed,       not applicable              not applicable              0, 0, 0, 0; 35 nets
moved, resized; rerouted nets
==================================  ==========================  ==========================  ==========================

The worst setup path is an engine path in all three runs, and the worst
hold path a shift link into the memory interface's skid buffer. The ECO
moved setup by 0.1 ps and hold by 0.01 ps. The frozen check compared the
ECO's DEF with run 44's: ports, pins, pin order, outline, clock tree and
base layers (every cell, fill included, in its place) unchanged, and no
wire, via or fill shape changed on V4 to V8 and M5 to M9::

   PASS  frozen       16 of 16 items passed, 477 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=35

The equivalence check proved the ECO netlist equal to the synthesis of the
patched RTL, 11,759 of 11,759 registers' next states and 269 of 269
outputs, and the RTL check compared it with the patched RTL itself.

5 Verification of ECO 2
=======================

The cases of ECO 2 stand in two places. The bench copy of the ECO level
(``eco/eco2/bench.patch``), which keeps the bench's 12 runs, checks through
the ports only:

* ``hazards``: ``CONTROL`` = 1 written to the running engine before the data
  fatal stop, the fetch fatal stop and ``HALT``, the engine staying stopped;
  the reload sequence inside a MEM hold; a start pending across a 300-cycle
  hold; 0, 1, 0 inside one drain; a sweep of the last write over eight
  offsets around the end of the hold, as 0, 1 and as 0, 1, 0, whose offset 3
  lands in the cycle in which ``running`` falls; and a reload inside the
  monitor's own transmit handler with a slow router.
* ``reset``: a reset with a start pending, the engine staying stopped, and
  the first packet after the reset reading ``STATUS``.
* ``multicast``: ``DROPPED`` written in the cycle of an ack drop and of a
  read-data drop.

With the same bench copy, release 1.5's derivative RTL failed ``hazards``
(13 errors, among them ``the mark program started 0 times, expected 1``),
``reset`` and ``multicast``, and the ECO RTL passed all 12 runs with the
bench's figures unchanged. The case of finding M1 passes on release 1.5 as well, since
the old engine ignores the start. Three mutants of the patched engine were
run through sign-off's bench, and each failed: the start kept on ``start &&
running`` (``hazards``, the engine not stopping after the data fatal stop),
the start accepted without regard to ``stop`` (``hazards``, 0, 1, 0 at
offset 3), and the pending start without its reset (``reset``). In sign-off
the bench ran on the ECO RTL, and the gate simulation ran it on the ECO
level's synthesized and final netlists (24 of 24).

``make eco2-unit-test`` runs ``eco/eco2/engine_control_tb.sv``, the
configuration unit wired to the engine with memory models that inject
errors, and checks the cycle and address of every start: the reload inside
a hold, a sweep from 4 cycles before to 8 after the fall with both a start
and a stop, a reset with a start pending and an access in the first cycle
after it, the case of M1 with ``HALT`` and both fatal errors, and eight ``DROPPED``
cases, among them read data and a reply dropped together, which gives 2.
Release 1.5's files failed it with 19 errors, the patched files passed, and
four mutants failed: the forms of M1 and M2, the pending start kept through
reset, and read data and a reply counted as one. The reference model follows
the new rules, and its ``--control-check`` runs in ``make checks``. The unit
testbench runs on the RTL only.

6 Project Checks
================

``make checks`` passed on run 44 as part of its recorded sign-off
(``make signoff-level``). On run 45 it was run twice before the release run,
and its failures were mended before the release run started: the
model check named its stamp through a variable that was set after the rule
was read, and the floorplan check looked for a limits file of the ECO
level's own name. After those fixes every part passed on run 45:

=====================================  ==============================  ==============================
Check                                  Run 44                          Run 45
=====================================  ==============================  ==============================
Scan shift, 16 chains at 10 ns         734 flops each, all shifted     734 flops each, all shifted
Four-state gate probes, func and bist  23 and 23 of 23                 23 and 23 of 23
SLVT share                             8.48%                           8.48%
Clock skew and insertion at SS         28.6 and 396.8 ps               28.5 and 396.8 ps
Port registers around the mean         11.1 ps (SS), 9.1 ps (FF)       11.1 ps (SS), 9.1 ps (FF)
Hold pads, on scan inputs alone        1,399, 139                      1,399, 139
BIST sweep on the final netlist        16 runs, every stuck bit found  16 runs, every stuck bit found
Floorplan and scan check, routed DEF   0 failed                        0 failed
Spare check                            507 spares, 0 used              507 spares, the 16 of ECO 2 used
ECO 2 unit test and model check        not run                         passed
Project equivalence                    ``make equiv`` on the placed    two steps, the second from a
                                       netlist, passed                 reset (section 3.4)
=====================================  ==============================  ==============================

Every bad case failed as it must, among them a DEF without
``spare_05_nand2_1`` and the ECO netlist against the derivative's own
synthesis (INCONCLUSIVE within its ten minutes).

7 Hand-off Views
================

``make views`` and ``make views-check`` built and read back the views of
both levels: GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and the
SDC of func, shift and bist at each corner. The views' own timing, without
port drivers:

======  =============  =============  ============  ============  =========================  =========================
Corner  Setup, run 44  Setup, run 45  Hold, run 44  Hold, run 45  Input hold, no driver, 44  Input hold, no driver, 45
======  =============  =============  ============  ============  =========================  =========================
SS      +104.1         +104.0         +27.3         +27.3         +25.3 (``scan_in[4]``)     +27.8 (``scan_in[4]``)
TT      +282.4         +283.5         +16.2         +16.2         +13.0 (``scan_in[4]``)     +14.0 (``scan_in[4]``)
FF      +345.0         +345.2         +10.2         +10.2         +5.5 (``scan_in[4]``)      +5.6 (``scan_in[4]``)
======  =============  =============  ============  ============  =========================  =========================

The ECO level's database is read back from its spliced DEF. Its first views
were made before that database held the layers' resistance and capacitance:
without them the extraction guessed resistances from the layer sizes and
put the clock 9 ps later than run 44's, and with the values but no libraries
read they took SI units and put it 13 ps earlier. The table gives the views
of the database as ``eco/eco2/read_def.tcl`` now writes it, whose clock
tree paths equal run 44's within 0.02 ps at every corner (SS 341.7 to
386.3 ps). Every Liberty model read within 5 ps of the flat netlist on the
optimistic side at each corner, the abstract matched the DEF and GDS, and
the least input hold on the router link at FF is +19.5 ps on both levels. The ECO level's
LEF holds the same 575 pins and 69 supply shapes as run 44's, with ``VDD``
and ``VSS`` listed first, so ``make lef-compare`` faults on the order alone.
The pin tables of ``doc/integration.rst`` section 12.2, written from run 44,
are those of run 40.

8 Release Run
=============

The release run was made from a clean clone of commit ``fe3b6a8`` with
``build`` linked to an empty folder under ``/var/cache``::

   make signoff SIGNOFF_FLAGS=--release THREADS=8

It ran on 2026-12-22 from 09:54:35 to 11:20:31 UTC, 1 h 26 min, and ended
with exit status 0. It routed both grades, built the four ECO and derivative
levels from them, and judged and checked the six levels two at a time, in this order of their verdicts::

   SIGNOFF PASS ccpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ccpe_txn32: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ccpe_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ccpe_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ccpe_1ghz_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ccpe_txn32_eco2: 31 passed; not applicable: antenna, rebuilt, levels

The record check passed 21 of 21 figures on each level, so every figure of
runs 25, 30, 35, 36, 44 and 45 in ``runs/signoff.csv`` was met again. The
final DEFs were byte for byte those of the recorded runs (first 16 hex
digits of their SHA-256):

===================  ===  ====================
Level                Run  ``final/ccpe.def``
===================  ===  ====================
``ccpe``             25   ``e8ad7b0179dc579a``
``ccpe_1ghz``        30   ``4083322ff302cb50``
``ccpe_eco1``        35   ``a2874cdbd5138c81``
``ccpe_1ghz_eco1``   36   ``d59e925c8b3f4485``
``ccpe_txn32``       44   ``34af3aa126d43f65``
``ccpe_txn32_eco2``  45   ``c119e89df12b297f``
===================  ===  ====================

The project's checks that follow each level's sign-off passed on all six,
and each bad case failed as it must. On ``ccpe_txn32_eco2`` these were the
ECO 2 unit test with its four mutants, the floorplan and scan check of the
routed DEF (0 failed, 16 chains of 734 flops), the spare check (507 spares,
the 16 of section 3 used; the DEF without ``spare_05_nand2_1`` failed), the
project's equivalence in two steps (both ``EQUIVALENT``), the BIST sweep,
the clock report and the hold pads (1,399, 139 on scan inputs alone).
Sign-off writes its own DEF of the ECO level from the database, which
differs from the spliced DEF only by a trailing blank on 12 lines of wiring.

One bad case proved nothing: the ECO 2 level's equivalence case, the ECO
netlist against the derivative's own synthesis, ran before its folder
existed, so its log could not be opened, and the rule counted that as the
failure it must show. The rule was mended at ``23fd39a``: it makes its folder
and passes only on a ``NOT-EQUIVALENT`` or ``INCONCLUSIVE`` verdict. Run at
that commit on the release run's build (``make eco-equiv-case
LEVEL=ccpe_txn32_eco2 THREADS=8``), it ended ``Verdict: INCONCLUSIVE (exit
2)`` within its ten minutes and failed as it must. The rule's new branch for
a run without a verdict has not been seen to fail on a bad input. The ECO 1 levels' cases gave ``INCONCLUSIVE`` (850 MHz) and
``NOT-EQUIVALENT`` (1 GHz, whose verdict the old rule's pattern did not
print).

Since ``fe3b6a8`` only the ECO equivalence bad cases' rule, ``.ci/run`` (it
installs the RISC-V binutils that the bench's firmware build needs) and the
documents have changed, none of which a level's sign-off reads.

9 Weaknesses and What Was Not Done
==================================

* Hold at FF in sign-off fell from +8.6 ps (run 40) to +7.4 ps, and the
  least input hold without a driver from +7.7 to +5.5 ps at ``scan_in[4]``.
  Setup at SS fell from +125.5 to +112.6 ps. These are route-to-route
  differences of a new placement, not traced further.
* The spare mix is generic. A fix that needs more gates of a kind than a
  cluster holds takes a second cluster up to 25 um away, and a spare flop
  has no reset pin.
* The scratch session routes a tapped net with its anchor and new pins only,
  and its violation report is filtered (83 of 83 counted apart in run 45).
  The router's rule check of the spliced block and sign-off's DRC decide. A
  tap starts at the net's nearest pin, not at a point of its wiring.
* The project's equivalence proves the ECO netlist against the patched
  synthesis only from a reset.
* The unit testbench runs on the RTL only, and it alone checks a reply drop
  in the cycle of a ``DROPPED`` write and the cycle-exact sweeps. The
  bench's ``DROPPED`` cases rest on two latencies measured on the RTL.
* ``doc/test.rst`` gives the BIST, macro path and scan tables of run 40, and
  was not made again for run 44.
* Reading the RTL for the interface document also found that the query tag
  is one bit, so a reply written for a query lost with the memory link is
  taken when its qid has been given out an even number of times since. It
  is documented (``doc/interface.rst`` section 3.2) and not changed.
