.. ============================================================================
.. release_notes.rst : releases and standing caveats of the ccpe block
.. ============================================================================

=======================================
Cloudywing-CC Release Notes
=======================================

1 Releases
==========

The block ``ccpe`` is released as a set of levels that share one interface
(``doc/interface.rst``). A release is signed off when ``make signoff
SIGNOFF_FLAGS=--release THREADS=8``, run from a clean checkout with
``build`` linked to an empty folder, ends ``SIGNOFF PASS`` on every level and
the project's checks that follow pass. The sign-off command refuses to write
its record in a release run, so each routed block is first judged in a
recording run of its own, which writes its figures to ``runs/signoff.csv``.
The release is then declared in a later commit, which names the commit of
its release run.

The releases are listed below. A release is located by its commit alone,
and the repository holds no tags. Each stays buildable from its commit:
runs 25, 30, 35, 36, 44 and 45 of release 1.6 rebuild byte for byte from
``7f45af0``, and later commits build only the levels of releases 1.7 and 1.8.

=======  ===========  ================  ======================  ================================================
Release  Commit       Release run on    Figures from runs       Levels
=======  ===========  ================  ======================  ================================================
1.0      ``98c2fa8``  ``cf311cc``       16                      ``ccpe``
1.1      ``88e7929``  ``3e8adb9``       21                      ``ccpe``
1.2      ``230cea6``  ``861f987``       21, 24                  ``ccpe``, ``ccpe_1ghz``
1.3      ``5c17c9c``  ``14dbfea``       25, 30                  ``ccpe``, ``ccpe_1ghz``
1.4      ``3eddd74``  ``891652c``       25, 30, 35, 36          the above, ``ccpe_eco1``, ``ccpe_1ghz_eco1``
1.5      ``1556b50``  ``80d15d2``       25, 30, 35, 36, 40      the above, ``ccpe_txn32``
1.6      ``7f45af0``  ``fe3b6a8``       25, 30, 35, 36, 44, 45  the above, ``ccpe_txn32_eco2``
1.7      ``9e327a3``  ``fee6a5f``       46, 47, 48              ``ccpe``, ``ccpe_1ghz``, ``ccpe_txn32``
1.8      ``6a79ba7``  ``eb48811``       56, 60, 58              ``ccpe``, ``ccpe_1ghz``, ``ccpe_txn32``
=======  ===========  ================  ======================  ================================================

2 Release 1.8
=============

Release 1.8 mends the event order of classes 0 and 2 and the bound on
``mem_link_up`` after a memory link drop, and lays out each level again from
the mended RTL: ``ccpe`` in run 56, ``ccpe_txn32`` in run 58 and
``ccpe_1ghz`` in run 60 (``runs/event_order.rst``). It offers the three
levels of release 1.7, with the same ports, pins, outlines and targets. The
changes are listed below.

* Every event of classes 0 and 2 is queued a fixed number of cycles after it
  arrives and never waits at its source once it has arrived
  (``doc/interface.rst`` section 9). ``MEM_DATA`` arrives when the memory
  port takes the last flit of the read data, and is offered once that flit
  is written. A deferral is queued two cycles after its decision, as a
  receive event is after its last flit. Before, read data waited in the
  port while 16 ``MEM_DATA`` were queued, a completion in the ack collector
  while ``TXN_ENTRIES`` ``ACK_DONE`` were, and a deferral in the directory
  while eight ``QUERY`` events were, and packets that arrived later were
  offered first.
* ``MEM_DATA`` has 24 places, one per pool-3 row, and ``ACK_DONE`` two per
  entry. The memory port takes the last flit of read data only while a
  place is free, and the directory issues a query only while the ``QUERY``
  places cover it. A program must keep no more than 2 x ``TXN_ENTRIES``
  ``ACK_DONE`` unpopped.
* While the memory link is down the directory issues its queries without
  ``QUERY`` places and drops their deferrals, as it drops fast-path
  answers. Before, eight ``QUERY`` events left by one drop and eight new
  queries at a second drop kept ``mem_link_up`` low until the engine
  popped, which it cannot do while the memory queue is full.
* Read data whose last flit was taken before a memory link drop is still
  written, and the link stays down for a cycle after it, so that the flits
  taken behind it are flushed.
* ``mem_link_up`` rises at most 61 cycles after the edge at which this
  block samples ``mem_peer_up`` low, unless network receive holds the
  writes of read data kept across the drop (``doc/interface.rst`` section
  3.2). The bench measured 61 at worst.

Each level's bench has a case for each input of the event-order fault and
for the bound, which failed on release 1.7's RTL and pass now, and cases for
five mutants that survived the bench. Clock leaves more than 10 ps early
get a delay stage, was 12 ps. The 1 GHz grade pads from 8 ps, is no longer
repaired on global routes, and moves a clock gate whose routed sinks arrive
more than 20 ps after the mean onto the clock net of an earlier gate within
60 um (``doc/spec.rst`` section 9.6), which took its skew at SS from
43.4 ps to 37.4 ps.

Runs 56 and 58 were judged in recording sign-off runs and recorded at
``7da1679``, and run 60 at ``b9ccd8f``, each ``SIGNOFF PASS`` with the
project's checks passing. The release run from a clean clone of
``eb48811``, 17:12:13 to 18:10:19 UTC (58 min), ended ``SIGNOFF PASS`` on
all three levels with lock and record passing and every project check
passing. Each level's sign-off figures equal the recorded ones to the digits
of ``runs/signoff.csv``, and the final DEF of run 60 equals that of its
recording build byte for byte. The DEFs of runs 56 and 58 were not kept, so
their byte equality is not shown. Release 1.8 is ``6a79ba7``, the commit
that declares it in the README.

3 Release 1.7
=============

Release 1.7 mends four faults of the RTL and one of the constraints, found
in every level of release 1.6, and lays out each level again from the
mended RTL (runs 46 to 48, ``runs/relayout.rst``). It offers three levels,
``ccpe``, ``ccpe_1ghz`` and ``ccpe_txn32``, with the same ports, pins,
outlines and targets as before:

* A link drop loses only a packet cut by it. The send queues keep a command
  until the neighbour takes its header, and a ``CFG_RSP`` waits in the
  transmit sender until its flit is taken. Before, every packet queued for
  sending was lost with the link (``doc/interface.rst`` sections 3.2 and 9).
* A fast-path reply waits for the memory commands queued before its
  decision, so a write of the owner's data reaches the memory controller
  ahead of the grant of a local read (``doc/protocol.rst`` section 9). Before,
  the reply passed every queued command.
* Class-2 and class-0 events keep their arrival order. Before, ``MEM_DATA``
  and ``ACK_DONE`` waited for a cycle without a receive event and for fewer
  than 16 of them queued, so packets that arrived later were offered first
  (``doc/interface.rst`` section 9).
* Directory set 0 is cleared after a functional reset by ``bist_mode`` and
  after a stopped BIST run. Before, the collar still selected its BIST inputs
  in the clear's first cycle (``doc/spec.rst`` section 10.1).
* A memory write leaves with no gap between its flits, because its header
  waits until all five flits are held. Two engine loads in a row could leave
  a gap before.
* ``scan_en`` is timed in shift mode and ``bist_mode`` in every mode against
  the west-end budget. Before, both were constants in every signed-off mode.
* The handler firmware writes a missing line's directory entry before its
  handler returns, so two misses in one set take two ways
  (``doc/protocol.rst`` section 4). The firmware is loaded by configuration
  and is not part of the layout.

``rtl/`` now carries ECO 1's header row return, and the derivative's patches
carry ECO 2's engine control, so ``ccpe`` and ``ccpe_1ghz`` behave as
``ccpe_eco1`` and ``ccpe_1ghz_eco1`` did, and ``ccpe_txn32`` as
``ccpe_txn32_eco2`` did. The ECO levels are no longer built. Each level's
bench is a patched copy of ``tb/`` with a case for each fault above, which
fails on release 1.6 and passes on this release. Every level now stitches its
scan chains on legalized positions.

Runs 46 to 48 were judged in recording sign-off runs, each ``SIGNOFF PASS``
with the project's checks passing, and recorded at ``d7e5344``. The release
run from a clean clone of ``fee6a5f``, 05:47:51 to 06:45:13 UTC (57 min),
ended ``SIGNOFF PASS`` on all three levels with every project check passing
and the final DEFs of runs 46 to 48 byte for byte. Lock was not applicable
in that clone, which had no locked set beside it. Release 1.7 is the commit
that declares it in the README, the first after ``fee6a5f``.

4 Release 1.6
=============

Release 1.6 revises the derivative ``ccpe_txn32`` with spare cells in its
base and adds the level ``ccpe_txn32_eco2``, a metal-only ECO made from
those spares (``doc/spec.rst`` section 13, ``runs/eco2.rst``). A reading of
the RTL against the interface document found four defects in every level of
release 1.5. The ECO level fixes the first two, and the other two are
documented for every level:

* a ``CONTROL`` = 1 written while the engine stops is ignored, so the reload
  sequence ``CONTROL`` = 0, ``START_PC``, ``CONTROL`` = 1 sent back to back
  leaves the engine stopped (``doc/interface.rst`` section 8.1);
* a ``DROPPED`` write loses a drop of its own cycle (section 8.3);
* data-memory accesses and instruction reads by configuration are refused
  during the drain after a stop, and a refused write gives no sign
  (section 8.2);
* a configuration packet waiting in the receive port register at a link
  drop is discarded, and after a memory link drop ``EVENT_ADDR`` of a
  deferred ``QUERY`` can show a newer query's address on the same qid
  (section 3.2).

It adds the following:

* The derivative's global placement adds 39 clusters of 13 spare cells
  (2 NAND2, 2 NOR2, 2 INVx2, a BUFx4, an AOI22, an OAI22, an AO22, a scan
  flop, a TIEHI and a TIELO), 507 cells or 0.94% of the logic cells, on a
  31 um grid over the free area, every logic cell within 21.8 um of a
  cluster. The gates are dont_touch, and the flops hang on the ungated clock
  and the scan chains. The scan reorder keeps dont_touch cells, and ``make
  spare-check`` counts the spares after routing (run 44).
* ECO 2 wires 16 spares of three clusters on run 44's routed block (run 45).
  Its 35 changed nets are routed on M2 to M4 in a scratch session in which
  every other net is held, and spliced into the DEF. Sign-off's frozen check
  finds no cell added, removed, moved or resized and the layers V4 to V8 and
  M5 to M9 unchanged.
* The ECO level has a bench copy with the defects' cases, a cycle-exact unit
  testbench with four mutants (``make eco2-unit-test``), and a reference
  model with a check of its own. CI runs both.

Runs 44 and 45 were recorded at commit ``7a91149``. The release run from a
clean checkout of ``fe3b6a8`` took 1 h 26 min and ended ``SIGNOFF PASS`` on
all six levels, with 21 of 21 record figures on each and the final DEFs of
runs 25, 30, 35, 36, 44 and 45 byte for byte (``runs/eco2.rst`` section 8).
Release 1.6 is the commit that declares it in the README, the first after
``23fd39a``. Its ECO 2 equivalence bad case did not run in that release run; run
again at ``23fd39a`` on its build, it ended ``INCONCLUSIVE`` as it must
(``runs/eco2.rst`` section 8).

The four 16-entry levels and release 1.5's run 40 stay buildable: the
16-entry levels byte for byte from every commit since, and run 40 from
``1556b50``.

5 Release 1.5
=============

Release 1.5 adds the derivative ``ccpe_txn32``, the 850 MHz block of
release 1.4 with 32 transaction entries, built from RTL in its own outline
of 463.644 x 93.150 um (``doc/spec.rst`` section 12, ``runs/txn32.rst``).
It keeps every released level byte for byte and adds the following:

* ``derivative/txn32`` patches copies of the top and the bench to 32 entries
  and takes ECO 1's receive unit, bench and model patches. No patch touches
  the files that sign-off's fault patches change.
* The outline comes from the cell area measured after the scan swap, 345
  rows of 8,586 sites at 53%, and is the derivative's locked die area goal.
* The clock tree was traced sink by sink against the 16-entry block's
  (``make layout-clock-trace``). The routed skew of 38.9 ps came from the
  directory's macro clock pins arriving 13 ps earlier than the tree
  builder's estimate and from a gated flit entry spread over 199 um. A delay
  stage on each leaf more than 12 ps early took it to 32.4 ps
  (``runs/txn32.rst`` section 10).
* The derivative joins ``make signoff``, ``make checks`` (with the floorplan
  and scan check on the routed DEF and the BIST sweep), the views and the
  test document.

Run 40 was recorded at commit ``46e9049``. The release run from a clean
checkout of ``80d15d2`` took 2 h 11 min and ended ``SIGNOFF PASS`` on all
five levels, with the final DEFs of runs 25, 30, 35, 36 and 40 byte for byte
and 21 of 21 record figures on each level (``runs/txn32.rst`` sections 12
and 16).

6 Release 1.4
=============

Release 1.4 returns the header row of a data packet that is given its header
row and then refused its data row, which releases 1.0 to 1.3 kept until
reset, so that a router overrunning its credits loses no row or credit
(``doc/interface.rst`` section 4.5). Release 1.3 is frozen, so the change is
a functional ECO on the routed block of each grade, as the levels
``ccpe_eco1`` and ``ccpe_1ghz_eco1`` (``doc/spec.rst`` section 11,
``runs/eco1.rst``). It keeps the ports, latencies, throughput, outline,
pins, supply straps, clock tree, scan chains and the place of every cell of
release 1.3, and adds the following:

* ``eco/eco1/ni_rx.patch`` releases the header row in the cycle in which the
  first data flit finds its pool empty, as a link drop does, and one credit
  goes back a cycle later.
* The overrun case joins the ``events`` run of a patched copy of the bench,
  which keeps its 12 runs, and fails on release 1.3 with 12 errors. A unit
  testbench of the receive unit checks the same cases cycle by cycle, and
  the reference model has the receive pools and credits.
* ``eco/eco1/eco.tcl`` adds 38 cells by name to each routed block, beside the
  cells that they connect, routes the changed nets incrementally and fills
  again. The refusal is built again from the free bitmap, because the
  block's own ``row_ok`` arrives too late for the engine pool's row search
  behind the release (``runs/eco1.rst`` section 5).
* Each ECO netlist is proved equal to the patched RTL in two steps through
  its synthesis (``make eco-equiv``), and sign-off proves it against that
  synthesis.
* The 4.2 ps between the grade's hold in sign-off and in the flow was traced
  to the flow's extraction of the long clock wires
  (``runs/hold_gap_1ghz.rst``).

Runs 35 and 36 were recorded at commit ``ac764fc``. The release run from a
clean checkout of ``891652c`` took 1 h 54 min and signed off all four levels
(``runs/eco1.rst`` sections 6 and 10). The layout of ``ccpe_eco1`` with the
ECO's cells marked is ``doc/images/ccpe_layout.png``.

7 Release 1.3
=============

Release 1.3 gates the clock pin of each of the 15 macros' 23 ports in its
wrapper, so that a macro draws clock power only in the cycles in which it is
used. The workload's power fell from 88.4 to 38.9 mW at 850 MHz and from
103.8 to 45.7 mW at 1 GHz (``doc/spec.rst`` section 10, ``runs/gating.rst``).
It keeps the ports, latencies, outline, pins and supply straps of release
1.2, and adds the following:

* Each macro clock pin is driven by an ``ICGx8DC_ASAP7_75t_R`` in its
  wrapper, opened by the port's enable or, in BIST, by the collar's
  ownership flop. The data memory's bank 0 and the packet buffer's read
  ports open on an earlier enable that needs no address add.
* The macro models' stuck-bit hook counts the bench's periods, so the BIST
  fault runs still catch their fault with the clocks gated.
* The macro path report gives each gate's enable pin beside its macro, and
  the four-state reset check probes every gate enable and macro clock pin.
* The grade's scan chains are put in order after its last clock stage and
  stitched on legalized positions, so that each stays in its stretch.
* The hand-off SDC is written once for each corner, with the port budgets'
  reference register resolved at that corner (``runs/views.rst`` section 9).
* A unit testbench of the receive unit's packet events catches the control
  mutant that the locked bench leaves alive (``make unit-test``).

Runs 25 and 29 were recorded at ``fbedaf4``, and a release run from that
commit passed. CI on the commit that declared the release then found two of
the grade's chains 21.1 um into each other's stretch, so the grade was
rebuilt as run 30 and recorded at ``14dbfea``. The release run from a clean
checkout of ``14dbfea`` took 62 minutes and signed off both grades
(``runs/signoff_release.rst`` section 6).

8 Release 1.2
=============

Release 1.2 adds the 1 GHz grade ``ccpe_1ghz`` beside the 850 MHz block, from
the same RTL (commit ``7b18bfc``) and testbench, in the same outline and with
the same pins (``doc/spec.rst`` section 9, ``runs/grade_1ghz.rst``). It adds
the following:

* The functional and BIST constraints take the period of the level, and the
  port budgets outside the block stay the same in ps.
* The grade's packet-buffer register files get M5 straps of their own, which
  take the drop from 3.16% to 1.83% at 1 GHz (``runs/grid_1ghz.rst``).
* The grade's clock tree starts at BUFx6f and is repaired on global routes,
  and the early leaves of the routed tree get a delay stage. Together these
  take the skew from 51.9 to 34.8 ps.
* The abstracts of the two grades are compared outside the outline (``make
  lef-compare``).

Run 24 was recorded at ``72442ea``. The release run from a clean checkout of
``861f987`` took 56 minutes, built the 850 MHz block byte for byte as run 21
and signed off both grades (``runs/signoff_release.rst`` section 5).

9 Release 1.1
=============

Release 1.1 keeps the RTL of commit ``7b18bfc``, the outline, the locked
limits and the 10 ps hold margin on extracted wires, and changes the layout
flow alone (``runs/hold_pads.rst``):

* after the clock tree, each scan chain is put in clock-tree order within
  its stretch, so that few shift links run into a later-clocked leaf;
* hold is repaired only once wires are routed, and the routed-block repair
  pads only the ends that miss its margin;
* setup repair aims 80 ps above closure;
* the buffer tree that placement built on ``scan_en`` before the stitch, 694
  cells that drove nothing, is removed.

Hold pads fell from 7,757 to 2,085, and those that end on scan inputs alone
from 5,844 to 555. Run 21 was recorded at ``3e8adb9``, and the release run
from a clean checkout of that commit took 58 minutes
(``runs/signoff_release.rst`` sections 1 to 3).

10 Release 1.0
==============

Release 1.0 is the 850 MHz block ``ccpe`` with 16 transaction entries, its
RTL frozen at commit ``7b18bfc`` and its outline fixed from the measured
cell area at 458.68 x 91.80 um. Routed run 16 left no router marker, passed
DRC in three draws of the deck's windows and LVS, and keeps 10 ps of hold
margin on its extracted wires (``runs/route_closure.rst``). The closing run
from a clean checkout of ``cf311cc`` took 54 minutes and rebuilt run 16 byte
for byte (``runs/signoff_closing.rst``).

11 Standing Caveats
===================

The caveats below stand for every level of runs 56, 58 and 60 unless a
level is named. Those of the ECO levels of release 1.6 are kept with their runs
(``runs/eco1.rst``, ``runs/eco2.rst``).

11.1 Estimates and coverage
---------------------------

* The macros have typical timing and power views only, so every path
  through them, and the power and IR drop that they add, are estimates.
* The power saving of macro clock gating holds for the bench's workload, in
  which the mean macro clock duty is 0.066. A top's own traffic sets its
  duty, and a macro pin that rises in every cycle adds 2.3 mW at 850 MHz
  (``doc/integration.rst`` section 7).
* Sign-off's DRC judges a share of the die in each run, 92 of 460 windows on
  the 16-entry levels and 94 of 470 on the derivative, in the draw of the
  default seed, and takes the macros as their LEF pins.
* No tool on this machine generates scan patterns or measures fault
  coverage, so the scan chains are shifted in simulation only
  (``doc/test.rst``).
* Protocol traces 3, 5, 8, 9 and 10 are covered only in part
  (``doc/protocol.rst`` section 10). The pipeline model's counterexample to
  the old fast-path order has no trace of its own, and the bench's
  ``protocol`` run covers it.
* Control mutant 96 (``ms_use`` of ``u_pbuf7``, an extra read at a row that
  no requester takes) survives the bench and is not proved equivalent by
  sign-off. It adds a read while the macro's read gate is open for another
  reason, and no input was found that shows it. Mutant 104 of the receive unit's event term is
  caught by every level's bench (the overrun case of ``tests/bench``) and by
  ``make unit-test``.
* A second release of the header row at a link drop cannot be seen at the
  ports, because the pool ignores a release of a free row. The unit
  testbench that catches it (``eco/eco1/unit_test.sh``) runs at ``7f45af0``
  only.
* CI runs the derivative's bench but not its coverage and mutants, which run
  in sign-off.
* The hand-off views of runs 56, 58 and 60 were not written or read back
  (``make views views-check``), so the input hold without a driver is not
  known for them. Release 1.6's views read +5.5 to +13.3 ps.
* ``doc/test.rst`` gives the BIST, macro path and scan tables of runs 35, 36
  and 40, not of runs 56, 58 and 60.

11.2 Interface
--------------

* On ``ccpe`` and ``ccpe_1ghz`` a ``CONTROL`` = 1 written while the engine
  stops is ignored, and a drop in the cycle of a ``DROPPED`` write is lost
  (``doc/interface.rst`` sections 8.1 and 8.3). ``ccpe_txn32`` keeps the
  start and counts the drop.
* On every level, data-memory accesses and instruction reads by
  configuration are refused while ``running`` is 1, the drain after a stop
  included (``doc/interface.rst`` section 8.2).
* On every level, a configuration packet waiting at a north link drop is
  discarded, and ``EVENT_ADDR`` of a deferred ``QUERY`` can show a newer
  query's address after a memory link drop (``doc/interface.rst`` section
  3.2).
* The query tag is one bit, so a reply written for a query lost with the
  memory link is taken when its qid has been given out an even number of
  times since (``doc/interface.rst`` section 3.2).
* A word store to data memory right behind a data-memory access that meets
  an uncorrectable error still writes its word (``doc/interface.rst``
  section 8.1).
* The send queues count a command out in the cycle in which its header is
  taken, so ``net_tx_ready`` and ``mem_req_ready`` reach the queue counts
  through logic. The bench's transmit rate of one flit a cycle held, but
  with little margin against the engine's loads.
* The handler firmware can recall a victim for a stale ``PUTM`` of a line
  that is not in the directory, and sets no bound on how often a request
  retried after a recall finds its set full again.

11.3 Layout
-----------

* The clock gates of the register files and directory ways stand at the
  mouths of the closed channels that hold their pins, 28 to 45 um away, each
  with a tree buffer on the wire (``runs/gating.rst`` section 2.2).
* The 1 GHz grade's clock skew at SS is 37.4 ps against the limit of 40 ps
  (run 60), and its insertion 430.2 ps against 450 ps. The sign-off
  command's own skew figure over the registers alone, which no bar judges,
  reads 43.0 ps on it (``runs/event_order.rst`` section 4).
* Hold at FF in sign-off is +5.9 ps on ``ccpe``, +6.5 ps on ``ccpe_1ghz``
  and +7.4 ps on ``ccpe_txn32`` (runs 56, 60 and 58), against +10.0 to
  +10.1 ps on the flow's extraction, and below release 1.6's +10.3 ps on
  run 35. The gap was not traced.
* The derivative's floorplan and scan check reads the routed DEF in ``make
  checks``, because the routing stages put the chains in clock order again
  and rewrite the chain file. CI runs it on the placed DEF before those
  stages.
* ``flow/ccpe_txn32.tcl`` repeats five derivation lines of
  ``flow/settings.tcl``.

11.4 Spare cells
----------------

* The spare mix is generic and small: a cluster holds one flop, and a fix
  that needs more than its cluster's gates takes a second cluster, whose
  wires run up to 25 um. Spare flops have no reset pin, so a used one takes
  its reset through its D logic.
* The metal-only ECO method of release 1.6 (``eco/eco2``) runs at
  ``7f45af0`` only, on run 44.
