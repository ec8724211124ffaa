.. ============================================================================
.. spec.rst : Cloudywing-CC block specification
.. ============================================================================

=======================================
Cloudywing-CC Protocol Engine
=======================================

1 Design
========

Cloudywing-CC (block ``ccpe``) is one of the four coherence protocol engines
of a CC-NUMA node controller that joins 64 nodes of eight sockets each. Home
lines are interleaved across the four engines by address bits 7:6, so one
engine serves a quarter of its node's memory. A handler program on an RV32I
core runs the protocol. The frequent fixed work is done in hardware: a packet
buffer that loads and stores address directly, a directory cache with a fast
path for the memory controller's queries, multicast invalidation with a
two-level sharer bitmap, and hardware ack collection.

The block keeps three ideas of its predecessor, MBP-light: packet buffers that
the core addresses directly, a reduced sharer bitmap carried in the multicast
header, and acks generated and collected in hardware ("MBP-light: A Processor
for Management of the Distributed Shared Memory on JUMP-1", sections The Design
Policies of MBP-light and The DSM of JUMP-1). Instruction and data memories are
split, because sharing one memory cost the predecessor about a third of its
cycles ("Performance Evaluation of Instruction Set Architecture of MBP-light",
section 4.2 and Table 2).

The block is one flat level, taken from RTL to GDS in ASAP7 at 850 MHz. It
holds about 48,000 standard cells and 15 SRAM macros. A speed grade of the
same RTL at 1 GHz is specified in section 9, and a derivative with 32
transaction entries in sections 12 and 13. Ports, packets and registers are
defined in ``doc/interface.rst``, and the coherence protocol in
``doc/protocol.rst``.

2 Units
=======

The RTL is divided into the units below. Each unit is a set of modules with the
given prefix, one module per file.

=================  ======================  ===========================================================
Unit               Prefix                  Function
=================  ======================  ===========================================================
Protocol engine    ``pe_``                 RV32I, five stages, 32 x 32 register file in flip-flops
Packet buffer      ``pbuf_``               128 rows of 64 bytes, per-macro arbiters, store buffer
Directory          ``dir_``                4-way sparse directory, 256 sets, fast path
Transaction table  ``txn_``                ``TXN_ENTRIES`` open transactions, line match, ack counters
Network interface  ``ni_``                 Flit receive and transmit, three virtual channels, credits
Memory interface   ``mif_``                Request and response channels to the memory controller
Configuration      ``cfg_``                In-band configuration packets, memory load, status
Memory BIST        ``mbist_``              Three shared March C- controllers, one collar per macro
Common             ``sram_``, ``secded_``  Macro wrappers with collars, SEC-DED codecs, clock gate
=================  ======================  ===========================================================

``TXN_ENTRIES`` sets the number of concurrent transactions, and so the number
of concurrent multicast invalidations. It may be set from 16 to 48 and moves
the cell count more than any other parameter. It is 16 in this build, the
value whose placed cell count comes nearest the estimate of section 7.3.
The derivative ``ccpe_txn32`` of section 12 sets it to 32.

2.1 Engine pipeline
-------------------

The engine is stopped after every reset until a configuration packet starts
it. While it is stopped, configuration owns the instruction memory port.

IF drives the next PC into the instruction memory. The 39-bit word arrives in
ID, where its SEC-DED syndrome is computed. The check result is registered
before it acts, so it never steers the next PC in the same cycle. A
single-bit error costs two cycles, and the instruction is issued again with
the corrected word. A double-bit error stops the engine and sets
``STATUS.imem_fatal``.
Branches resolve in EX and are predicted not taken, so a taken branch costs two
cycles.

EX computes a load or store address and presents it to the data memory or
packet-buffer macro before the clock edge. Macro addresses and the column
select come from the adder's low bits. The region decode of the high bits
gates only the enables. MEM receives the read data, aligns the bytes, applies
store-buffer forwarding and the collar bypass, and registers the result. A
loaded value can be used by the second instruction after the load, and the
instruction right after a dependent load is held one cycle. A packet-buffer
load always takes exactly one MEM cycle.

A data-memory load uses the raw word and computes its syndrome in MEM beside
it. A nonzero syndrome holds the pipeline two cycles. The first cycle writes
the corrected word back and replaces the loaded value. The second repeats the
memory access of the instruction in EX, whose own access met the write-back on
the single-port bank. A double-bit error stops the engine and sets
``STATUS.dmem_fatal``. The data memory has no write mask, so a byte or
halfword store reads the word, merges and re-encodes it, and holds the
pipeline one cycle.

The engine has no interrupts. The handler loop reads ``EVENT``, which pops the
next event.

2.2 Data space
--------------

The engine's data space is listed below. The instruction memory is not in it
and is written only by configuration packets.

=========================  ===========  ====================  =====================================================
Region                     Base         Size                  Contents
=========================  ===========  ====================  =====================================================
Data memory                0x1000_0000  16 KB                 Software queues, two banks selected by address bit 13
Packet buffer 0x2000_0000  8 KB         128 rows of 64 bytes
Registers                  0x3000_0000  4 KB                  Events, commands, transaction table, directory
=========================  ===========  ====================  =====================================================

2.3 Packet buffer
-----------------

Row r is word r of all eight macros, and flit f of row r is held in macro pair
(f + r) mod 4. The header flits of successive rows therefore fall on
different macros, and one flit per cycle of header-only packets spreads over
all four pairs.

Each macro has its own read and write arbiter. Engine loads win the read port,
so their latency never varies. Transmit and memory send prefetch flits into
small FIFOs to ride over cycles lost to loads. The write port goes to network
receive first, then to memory read data (held back with ``mem_rsp_ready``
behind a one-flit skid register), then to the store buffer. Engine stores
enter a four-entry store buffer that drains into free write cycles. Loads
forward from every entry byte by byte, including the entry that drains in the
same cycle. A transmit, memory-send or row-free command waits in MEM until no
store-buffer entry holds its rows, so no packet leaves and no row is reused with
a store still pending.

Rows are kept in four pools, one per receive channel and one for the engine's
own packets and memory reads (``doc/interface.rst`` section 4.4). The receive
pools back the credits given to the router.

2.4 Directory
-------------

Each entry holds a 24-bit tag, a 3-bit state, a 6-bit owner and a 16-bit
sharer bitmap of 8 group bits and 8 member bits. With spare bits these form 57
data bits, protected by 7 check bits in one 64-bit word. One way is stored in
each 256 x 64 macro, so a lookup reads all four ways at once. The set index is
address bits 15:8 and the tag is bits 39:16. A miss means that no remote node
holds the line. Allocating into a full set recalls the victim's copies first.

All 256 sets are cleared after every reset in 256 cycles, four ways in
parallel, and every port stays not ready until the clear ends. A single-bit
error is corrected and written back. An uncorrectable error in any way of a
set turns a query into a deferral and sets ``STATUS.dir_fatal``.

The macros are single-port, so the pipeline alternates a read slot and a write
slot and accepts one lookup every two cycles. A lookup whose set matches an
operation still in flight waits until that operation's write slot has passed.
No bypass is used. Lines with an open transaction are busy, and the handlers
keep later requests for a busy line in order in a software queue.

A query from the memory controller is decided within 7 cycles of its port
register, without contention. The stages are the port register, at most one
cycle waiting for the read slot, the macro read, SEC-DED correction with the tag
compare and the match against open transactions, the decision, and the output
register. The fast path answers a miss with no open transaction, and a local
read of a line that remote nodes only share. Every other case is deferred to
the engine as an event.

A transaction is closed by ``TXN_CLOSE``, which is held until every directory
write issued before it has reached the macros. A query can therefore never
find a closed transaction together with a directory entry that is not yet
updated.

2.5 Multicast and ack collection
--------------------------------

A multicast invalidation carries the sharer bitmap in its header. The router
delivers it to every node in the product of the set group bits and set member
bits except its sender, and every receiving node acknowledges, the requester
included. The expected count is popcount(groups) x popcount(members), less one
when the home lies in the product, from 0 to 64 in a 7-bit counter. The
transmit command that sends the invalidation arms the collector before the
header flit leaves. Acks are counted in hardware and never reach the packet
buffer. An ack for an entry that is not armed, or with another epoch, is
dropped and counted. When the count reaches zero, a completion event is queued
for the engine.

An invalidation is never held behind a busy line. A node that receives an
invalidation while its own read of the line is outstanding acks at once, and
the fill that follows serves only the waiting load and is not kept.

2.6 Message classes and events
------------------------------

Three classes travel on three virtual channels: requests on channel 0,
forwards and invalidations on channel 1, and responses and acks on channel 2.
Each class has its own credits, its own row pool and its own event queue. The
engine is offered events latest class first, and only while every transmit
queue has room for what a handler sends. A message therefore waits only on
classes after its own, and responses and acks always sink, so no cycle of
waits can form between homes. On the south side, the memory controller may
have at most eight queries unanswered, the query FIFO holds eight, and every
memory read has its response row reserved when it is sent.

Memory reads and invalidations carry the epoch set by configuration after each
reset. Read data and acks with another epoch are dropped and counted, so
replies from before a reset of this block never land in reused rows or
entries.

3 Memories
==========

The 15 macros are listed below. All are ASAP7 platform macros with typical
timing views only, so every figure that rests on them is an estimate.

=============================================  ================  =============  ==================  ============
Instances                                      Macro             Size (um)      Use                 Protection
=============================================  ================  =============  ==================  ============
``u_imem``                                     fakeram7_2048x39  20.33 x 166.6  Instructions, 8 KB  SEC-DED 32+7
``u_dmem0``, ``u_dmem1``                       fakeram7_2048x39  20.33 x 166.6  Data, 8 KB each     SEC-DED 32+7
``u_pbuf0`` to ``u_pbuf7`` fakeregfile_128x64  8.36 x 33.6       Packet buffer  None
``u_dir0`` to ``u_dir3``                       fakeram_256x64    16.72 x 42.0   Directory ways      SEC-DED 57+7
=============================================  ================  =============  ==================  ============

The macros cover 15,217 um2. The kit's model of the register file has the wrong
ports and its RAM models merge a write into the old word, so the project has
its own models of all three in ``macros/``. The byte mask of the register file
drives each group of eight bit-mask pins from one byte enable. Every macro sits
behind a wrapper (``sram_``) holding its BIST collar and scan bypass.

4 Clocks, Reset and Modes
=========================

There is one clock, ``clk``, and no asynchronous domain. The modes and their
pin settings are given in ``doc/interface.rst`` section 3.3.

``rst_n`` is synchronous and active low. It is registered twice at the west end
and reaches every unit through a pipelined tree of fixed depth. The functional
reset is the registered ``rst_n`` or the registered ``bist_mode``. Clock gates
are ASAP7 ICG cells behind the ``clock_gate`` wrapper, with ``scan_en`` on their
test enable. The macro clock gates stand in the SRAM wrappers (section 10).

A reset of this block alone takes both links down. Both sides drop any partial
packet, zero their credit counts for the other side, and return their full
free space as credits once the link is up again. The memory controller counts
queries unanswered at the reset as lost. The directory and open transactions
are lost, which the system must treat as the loss of this engine's home lines.
Ready low only stalls a transfer. Only the link-up signals of
``doc/interface.rst`` section 3.2 take a link down.

A BIST run starts in the first cycle after reset with ``bist_mode`` high and
clears every pass flag as it starts. ``rst_n`` does not touch the flags, so
they survive the fall of ``bist_mode`` and can be read in functional mode.

5 Floorplan
===========

5.1 Outline
-----------

The outline is a strip of about 5:1 between the router on the north and the
memory controller on the south. The core area is the cell area and the macro
area over 53% utilization. On the estimate of 6,500 um2 of cells:

.. math::

   A_{core} = (6{,}500 + 15{,}217) / 0.53 = 40{,}980\ \mu m^2,\quad
   H = \sqrt{A_{core}/5} = 90.5\ \mu m,\quad W = 5H = 453\ \mu m

so the core is near 455 x 91 um. A cell area 20% above or below the estimate
gives 466 x 93 or 439 x 88 um, and every macro row below still fits. The
outline is fixed at RTL freeze from the measured cell area.

5.2 Macro placement
-------------------

The 2048 x 39 macros are 166.6 um long and cannot stand upright in a 91 um
strip, nor can all three lie end to end along one edge. They are turned 90
degrees to lie along the long edges with their pin side facing the core. Their
read-data pins lie along 67 um at one end of that side and their address and
control pins along 18 um at the other, so the orientation of each follows the
data flow. The arrangement below has x measured from the west end.

======  ==========  ==========================================  =====================================================
Edge    x (um)      Macros                                      Reason
======  ==========  ==========================================  =====================================================
North   15 to 182   ``u_imem``                                  Fetch path to the engine below
North   190 to 290  ``u_pbuf0`` to ``u_pbuf7``, mirrored pairs  Under the flit pins, beside the engine
North   298 to 381  ``u_dir0`` to ``u_dir3``, mirrored pairs    Near the memory interface across the strip
South   10 to 177   ``u_dmem0``, read data toward x = 179       Load path converges in the middle
South   181 to 348  ``u_dmem1``, read data toward x = 179       Address driven in two copies
Middle  100 to 290  none                                        Engine pipeline and register file
Middle  190 to 381  none                                        Network interface, transaction table
South   352 to 455  none                                        Memory interface and memory pins
West    0 to 100    none                                        Clock entry, reset root, BIST controllers, scan ports
======  ==========  ==========================================  =====================================================

Channels between macros are either at least 14 um wide, so their rows get tap
cells, or closed to cells. The 4 um gap between the data memories is closed.
Signals reach the pins over the macros on M5 to M7.

The M4 obstruction of the 2048 x 39 abstract covers the whole macro, pins
included. After the turn a via on a pin has its long M4 side along the edge,
inside the obstruction. Pin access of the turned macros is proved on the
placed design by the router's pin access and a global route, and recorded in
``runs/``.

5.3 Power grid
--------------

Signals route on M1 to M7. M8 and M9 carry the power mesh, and the block's
supply pins are the M9 straps. Vertical straps connect the mesh to the M1 and
M2 rails and to the upright macros' horizontal M4 supply pins. The turned
macros' M4 supply pins run north to south, so they are crossed by horizontal
straps at a pitch of 10 um or less, at least twice over each macro, with
stacked vias down to M4. Static IR drop is analysed with 3 mW per 2048 x 39,
1.5 mW per 256 x 64 and 1.2 mW per 128 x 64, and must stay within 3% on each
rail.

5.4 Clock distribution
----------------------

The clock enters at the west end. A trunk on M6, the highest horizontal signal
layer, at double width and spacing, runs along the middle of the strip to its
centre and branches east and west. No leaf then lies more than about 275 um
from the branch point, and the clock path to the east end is about 500 um.
Macro clock pins hang on the register tree behind their gates (section 10),
whose clock pins the tree takes early by the gate's lead. The targets at SS are 40 ps of skew
and 450 ps of insertion delay, and port registers must arrive within 58.8 ps
(5% of the period) of the mean arrival.

6 Test
======

Full scan uses 16 chains of equal length within 5%, each confined to one
stretch of the strip. Stretch boundaries are chosen by flop count. Chains are
stitched by location once the first global placement has been legalized,
because global placement leaves a few flops in halos and closed channels,
which legalization then moves by up to 45 um. Once the clock tree stands,
the flops of each chain are put in clock-tree order, from late leaves to
early ones, so that a shift link seldom captures on a later clock than it
launches on. Setup repair and the final legalization then move flops by a
few um, so neighbouring chains may share up to 10 um of the strip at a
stretch boundary (a stretch is about 28.7 um). The
frozen design has about 11,000 scan flops, so a chain holds about 690 flops
and loads in 6.9 us at 100 MHz. In ``shift`` mode the macros are disabled,
and each collar's bypass passes its write data to its read data.

Three shared controllers run March C- (10N) in parallel on all 15 macros, one
for the three 2048 x 39, one for the four 256 x 64 and one for the eight
128 x 64 with a byte-mask phase. The longest run is 10 x 2048 = 20,480
accesses plus a short pipeline, under half of the 45,000-cycle limit. Each
macro has its own pass flag, readable over configuration packets.

7 Budgets
=========

7.1 Targets
-----------

The targets of the block are listed below.

=========================  ================================================================
Target                     Value
=========================  ================================================================
Clock                      850 MHz (1,176 ps) at SS, 0.63 V, 100 C, 5% OCV; hold also at FF
Uncertainty                Setup 35 ps, hold 8 ps
Port budgets outside       Router 530 ps, memory controller 470 ps, west pins 600 ps
Utilization at RTL freeze  53%
SLVT cells                 At most 25%
Static IR drop             At most 3% per rail
Scan                       16 chains, lengths within 5%, one stretch each
Receive and transmit       One flit per cycle
Directory                  One lookup every 2 cycles, decision within 7 cycles
Packet-buffer load         One MEM cycle, usable by the second instruction after it
BIST                       A full run within 45,000 cycles
=========================  ================================================================

7.2 Path budgets
----------------

The period is 1,176 ps, with 35 ps of setup uncertainty, 5% OCV on cells and
nets, and 10% derate on the typical-only macros. The estimates below use SS
gate delays, about 0.85 ps/um of buffered wire, and the launching register's
clock-to-output.

======================  ========  ============================================================================================================================
Path                    Estimate  Content
======================  ========  ============================================================================================================================
EX enables              1,020 ps  Forwarding, 32-bit add, region and column decode, arbitration, collar mux, 190 um of wire, macro setup, OCV, uncertainty
EX macro address        750 ps    As above with a 13-bit add of the low bits and no region decode
MEM packet-buffer load  820 ps    Macro clock-to-output 240 with derate, 100 um of wire, bypass, source select, alignment, forwarding, setup, OCV, uncertainty
MEM data-memory stall   900 ps    Macro, wire, bypass, syndrome, its OR, and the hold fanned out to the pipeline enables
======================  ========  ============================================================================================================================

The EX enable path is the tightest, with about 150 ps left. In-line SEC-DED
correction of a data-memory load would have needed about 1,210 ps, which is why
the load uses the raw word and stalls on a nonzero syndrome.

The port budgets leave 1,176 - 530 - 35 = 611 ps inside the block for the
router ports, 671 ps for the memory controller and 541 ps for the west pins.
Scan outputs come from stretches as far as 455 um east and need buffered
wires.

7.3 Size
--------

Cells are estimated at 48,000 and about 6,500 um2, of which about 10,000 scan
flops take 3,600 um2. Taps, buffering and the clock tree are included in the
estimate.

The first synthesis measured about 231 logic cells for each transaction
entry (39,835 cells at 16 entries, 43,178 at 32 and 47,233 at 48). With 32
entries the design held 50,030 cells and 2,343 tap cells after detailed
placement, 52,373 in all, and 57,659 cells and the taps once the clock tree,
the hold buffers and the port buffers were in. Each entry costs about 250
placed cells, so 16 entries come nearest 48,000 as placed. At 16 entries the
outline measured at the RTL freeze holds 47,022 cells and 2,470 tap cells
after detailed placement, 49,492 in all, 3% above the estimate. This placed
count fixed ``TXN_ENTRIES``.

The routed block holds more cells, because the clock tree, the port buffers,
the hold pads and the repair buffers come after detailed placement. The
table below counts the routed blocks of release 1.0 (run 16) and release 1.1
(run 21) by kind, with ``make hold-pads``.

=====================  ==========  ==========
Cells, routed block    Run 16      Run 21
=====================  ==========  ==========
Logic                  29,110      29,004
Flops                  10,935      10,935
Clock gates            223         223
Clock tree             1,289       1,289
Hold pads              7,757       2,085
Rebuffers              6,141       5,687
Port buffers           554         555
Other repair buffers   749         565
All but taps           56,758      50,343
Taps                   2,470       2,470
All                    59,228      52,813
=====================  ==========  ==========

Besides the buffering, the registers exceed the estimate, with 10,935 scan
flops against 10,000. Of the 7,757 hold pads of run 16, 5,844 ended on scan
inputs alone, 1,205 on data inputs alone and 115 on macro pins. Run 21
keeps 2,085, of which 555 end on scan inputs alone, because the chains are
put in clock-tree order and hold is repaired only once wires are routed
(``runs/hold_pads.rst``). The ``scan_en`` tree holds 642 buffers.

8 RTL Freeze
============

The RTL was frozen at commit ``7b18bfc``, with ``TXN_ENTRIES`` at 16. After
the freeze an RTL change needs a reason from a report, a review or a failing
test. The measured areas and the outline they fix are listed below.

==================================  ===========================
Figure                              Value
==================================  ===========================
Synthesized standard cells          39,801 cells, 6,232 um2
Cells and taps after the scan swap  7,098 um2
Macros (15, by their abstracts)     15,217 um2
Core at 53% utilization and 5:1     458.68 x 91.80 um
Die                                 458.68 x 91.80 um (no ring)
Rows                                340 rows of 8,494 sites
==================================  ===========================

The core area is (7,098 + 15,217) / 0.53 = 42,104 um2. The die equals the
core, because the power grid has no ring and the pins sit on the core edge.

9 Speed Grade at 1 GHz
======================

9.1 Grade
---------

The block is also built and signed off as a speed grade at 1 GHz, level
``ccpe_1ghz``. The grade is the RTL of ``rtl/``, synthesized and laid out
for a clock of 1,000 ps in ``func`` and ``bist``, with ``shift`` kept at
100 MHz. It is a drop-in for the 850 MHz block, which keeps signing off
beside it. The top module ``ccpe``, the testbench and its figures, every
cycle latency of section 7.1, the outline of section 8, the pins by name,
edge, order, layer and position, and the M9 supply straps are the same in both
grades, so a top can take either one. Only the layout inside the outline
differs.

The grade's limits stand in ``signoff/ccpe_1ghz.limits.toml``. Its own layout
settings are in ``flow/ccpe_1ghz.tcl``, which is read after the block's
settings and overrides them. An RTL
change for the grade needs a reason from a path report that the flow cannot
mend. It must keep every cycle latency and the testbench, and it applies to
both grades, so the 850 MHz block must then sign off again. BIST runs at
1 GHz, so the collar and controller paths must meet 1 GHz in ``bist``. Scan
is as in section 6.

9.2 Clocks
----------

The clock of each mode is listed below, with the corners of the block.

======  ========  ===================  ===============================================
Mode    Period    Uncertainty          Corners
======  ========  ===================  ===============================================
func    1,000 ps  Setup 35, hold 8 ps  Setup at SS, 0.63 V, 100 C, 5% OCV, hold at FF
bist    1,000 ps  Setup 35, hold 8 ps  As in func
shift   10 ns     Setup 35, hold 8 ps  As in func
======  ========  ===================  ===============================================

The functional and BIST constraints take the period from ``CLOCK_PERIOD_PS``
in ``flow/config.mk``, which is 1000 for this level.

9.3 Port budgets
----------------

The delays outside the block are those of the 850 MHz block, unchanged in ps.
The time left inside is the period less the outside delay and the setup
uncertainty, for the router ports 1,000 - 530 - 35 = 435 ps. The budgets of
each interface are listed below.

=================  =====  ===========================================================  =======  ======
Interface          Edge   Ports                                                        Outside  Inside
=================  =====  ===========================================================  =======  ======
Router             North  ``net_*``                                                    530 ps   435 ps
Memory controller  South  ``mem_*``                                                    470 ps   495 ps
West end           West   ``clk``, ``rst_n``, ``scan_*``, ``test_mode``, ``bist_*``    600 ps   365 ps
=================  =====  ===========================================================  =======  ======

9.4 Timing cones
----------------

Cell and wire delays do not depend on the period, so the layout of run 21
would lose 1,176 - 1,000 = 176 ps of slack on every path at 1 GHz. Taken
from run 21's sign-off, macro path and port reports, seven cones would then
fail. Run 21's setup repair aimed at 80 ps above closure, so these figures
mark where the repair stopped and not the floor of the paths.

Every failing cone is repaired, not the worst alone. The means, in order, are
SLVT cells on the failing cones within the limit of 25% of cells, sizing, and
buffering and layer assignment of the long wires from the engine to the
packet-buffer pins (about 190 um) and to the ``u_dmem0`` address pins (about
175 um). The macros' clock-to-output is fixed, so a macro's output cone
recovers only in the logic after the macro. The engine is not moved east
toward the packet buffers, because each um adds about 0.85 ps to the
``u_dmem0`` enables, which were the worst macro input of run 21. Its position
is judged against both macro rows. The macros may move inside the outline
where a path report shows the need, and the pins may not.

The worst setup slack of each cone is listed below in ps, in ``func`` unless
the row says otherwise. The first column is run 21's slack less 176 ps. The
others were measured on run 22, the 850 MHz floorplan and grid with synthesis
at 1,000 ps, by ``make cone-report LEVEL=ccpe_1ghz`` on the placed block with
ideal clocks, on the global route and on the routed block with the flow's
extraction (``runs/grade_1ghz.rst``).

=========================================  ================  ==========  ==========  ==========
Cone                                       Run 21 less 176   Run 22      Run 22      Run 22
                                                             placed      global      routed
                                                                         route
=========================================  ================  ==========  ==========  ==========
Worst register path                        -61.6             +59.1       +86.6       +92.3
``u_dmem0`` address and enables            -42.0             +89.0       +104.8      +128.9
``u_imem`` read data                       -32.4             +100.8      +107.7      +110.2
``u_dmem1`` read data                      -31.9             +78.3       +94.6       +120.1
``u_pbuf3`` enables and address            -19.5             +135.1      +116.3      +124.0
Memory-controller inputs                   -18.7             +106.0      +79.1       +80.5
``u_pbuf0`` inputs, ``bist``               -16.4             +117.4      +105.6      +125.0
Packet-buffer read data, worst of eight    +20.7             +109.9      +113.9      +162.2
Router inputs                              +26.6             +90.5       +77.9       +88.6
=========================================  ================  ==========  ==========  ==========

Resynthesized and repaired at 1,000 ps, run 22 met every cone at every stage,
with 14.70% SLVT cells in the routed block. The worst register path in
``bist`` read +49.6, +60.4 and +60.5 ps at the three stages. No RTL change
was needed, and the engine and the macros stay where the 850 MHz floorplan
puts them.

9.5 Power grid
--------------

Macro access power rises with the clock, so the IR analysis takes the macro
power of section 5.3 scaled by 1000/850 and rounded up, as listed below. The
dynamic power of the logic rises in the same ratio.

==================  ======================  ==============
Macro               Instances               Power for IR
==================  ======================  ==============
fakeram7_2048x39    3                       3.53 mW each
fakeram_256x64      4                       1.77 mW each
fakeregfile_128x64  8                       1.42 mW each
==================  ======================  ==============

The specification's 3% per rail is shared with the top, whose grid drop down
to the block's M9 straps adds to the block's own. Run 21 dropped 2.69% on
VSS, which leaves a top built for the 850 MHz block 3 - 2.69 = 0.31%. At
1 GHz the block draws 1000/850 of that current, 17.6% more, and the same top
then drops about 0.36%. The grade therefore aims at 3 - 0.36 = 2.64% or less
on each rail, so that it can replace the 850 MHz block under an unchanged top
grid. The locked bar of sign-off stays at 3%, and a goal of the grade's
sign-off configuration holds the worse rail to 2.64%.

The grade keeps the 850 MHz grid and adds M5 straps over the packet-buffer
register files. At 1 GHz the 850 MHz grid dropped 3.11% on VDD and 3.16% on
VSS in grid run A, worst at these eight macros, while every other instance
stayed under 6 mV. Their supply pins are horizontal M4 lines that reach the
grid only where an M5 strap crosses them, and the core M5 straps of each net,
5.40 um apart, cross an 8.36 um macro once or twice, as its position falls.
Each register file now has M5 straps of its own, which take the place of the
core straps over it and join every M8 strap of their net that crosses the
macro. They are listed below.

=================================  ===============================================
Item                               Value
=================================  ===============================================
Straps                             Three VDD and VSS pairs on M5
Width and spacing                  0.12 um, VDD to VSS 0.36 um, so 0.60 um a pair
Pitch                              2.70 um, half the core M5 pitch
Offset from the macro's west edge  (8.36 - 2 x 2.70 - 0.60) / 2 = 1.18 um
Keep-out from the top edge         0.40 um
Halo                               None
=================================  ===============================================

The north pins (M5) overlap the top of the register files. With straps up to
the top edge, grid run B left a spacing fault at each of the 17 pins over a
VDD strap, so an M5 blockage holds the straps 0.40 um clear of that edge while
the grid is built, and is removed afterwards. Each register file then keeps
129 of its 132 VDD vias. The macro grid has no halo, because a halo would cut
the straps of the neighbour in a back-to-back pair and leave the rails under
the macro row without a via up.

The straps were chosen on estimates made before the grade was built. Each
candidate grid was built on run 21's floorplan and put in place of the grid
of run 21's routed block, and the IR analysis of run 21's sign-off then ran
on it with every instance's power scaled by 1000/850. The same analysis at
run 21's own power gives its sign-off figures. The estimates are listed
below.

================================================  ========  ========
Grid on run 21's routed block, estimate           VDD       VSS
================================================  ========  ========
850 MHz grid                                      3.12%     3.17%
Two register-file pairs, pitch 4.00, offset 1.88  2.35%     2.30%
Three register-file pairs, up to the top edge     1.83%     1.83%
Three pairs with the keep-out                     1.84%     1.83%
M8 pitch 4.00 um, no register-file straps         1.77%     1.78%
================================================  ========  ========

Two pairs would leave less than 0.3 points under 2.64%, on macro power that
rests on typical-only models, so three pairs were taken. Halving the M8 pitch
gains as much, but it doubles the via stacks under M8, whose pads take M6,
the layer of the clock trunk. The register-file straps add stacks only at
rows that the M8 straps already block. The M8 pitch and width, the stacks to
the rails and the M9 straps are those of the 850 MHz block. The measured
drop of the grid runs is recorded in ``runs/grid_1ghz.rst``.

9.6 Clock tree
--------------

The clock targets of the grade are listed below.

=================================================================  ==============================
Target                                                             Value
=================================================================  ==============================
Skew at SS                                                         At most 40 ps
Insertion delay at SS                                              At most 450 ps
Port registers around the mean arrival                             Within 50 ps (5% of 1,000 ps)
Hold after repair, on the flow's extracted wires                   At least 10 ps
Hold at an input with no outside delay, a fast edge and no buffer  At least 0 ps
=================================================================  ==============================

The trunk and branches are those of section 5.4. Synthesized for 1 GHz, the
registers of the gated query keys of ``u_mif_rx`` spread over 140 um of the
strip, and the tree settings of the 850 MHz block routed at 51.9 ps of skew in
run 22. The grade's tree therefore starts at BUFx6f and is not repaired on the
global routes. On the routed tree, a clock gate whose sinks arrive more than
20 ps after the mean takes its clock from the input net of another gate
within 60 um that arrives earlier by that lateness, and each leaf with a sink
more than 8 ps before the mean arrival then gets a copy of its driver as a
delay stage (``flow/clock_balance.tcl``, ``flow/ccpe_1ghz.tcl``).

10 Macro Clock Gating
=====================

10.1 Gates
----------

The kit's macro views charge 1.345 pJ on each rise and each fall of a macro
clock pin, whatever the enables, so every clock pin costs 2.69 pJ a cycle
whether its port is used or not. Each of the 23 macro clock pins therefore
has its own clock gate in its wrapper, in the same RTL for both grades. The
gates are listed below.

==================  =====================  ==============  ====================================================
Wrapper             Gate                   Pin             Functional enable
==================  =====================  ==============  ====================================================
``sram_2048x39``    ``u_macro_gate``       ``clk``         ``clock_enable``: ``imem_ce`` (``u_imem``),
                                                           the early enable of bank 0 (``u_dmem0``), or
                                                           ``dmem_ce[1]`` (``u_dmem1``)
``sram_256x64``     ``u_macro_gate``       ``clk``         ``clock_enable``: the way's ``dir_mac_ce``
``sram_128x64``     ``u_read_gate``        ``rclk``        ``read_clock_enable``: the early read enable
``sram_128x64``     ``u_write_gate``       ``wclk``        ``write_clock_enable``: the port's ``pb_wen``
==================  =====================  ==============  ====================================================

Each gate is an ``ICGx8DC_ASAP7_75t_R``, the strongest of the kit, because
an ``ICGx1_ASAP7_75t_R`` drives the 25 fF pin in about 195 ps with 385 ps
of slew at SS, and the ICGx8DC in about 50 ps with 53 ps. The gate's enable
is the functional enable ORed with the collar's ownership register
(``own``). In ``sram_2048x39`` and ``sram_128x64`` it is ``bist_mode``
delayed by one cycle, so the macro clocks run through a whole BIST run and
one cycle after it, when the BIST monitors report. In ``sram_256x64`` it
also falls at the edge at which ``bist_mode`` falls, because the functional
reset ends there and the directory clear writes set 0 in the first cycle
after it. The test enable is ``scan_en``, as on the collars' own gates, so
every gate is open in ``shift`` and no saving is claimed there. Each wrapper keeps its macro as
``u_macro`` and keeps every port, with one input added for each gate's
enable. An assertion in the wrapper flags any cycle in which a macro is
enabled with its gate closed.

The gates of ``u_dmem0`` and of the engine's packet-buffer reads open on an
earlier enable, a live load or store in EX (a load alone for the packet
buffer) whose base register lies within one offset of the region. Bits
31 to 13 of the base register must be one of three values, the region's
block or either neighbour (``0x07FFF`` to ``0x08001`` for bank 0 and
``0x0FFFF`` to ``0x10001`` for the packet buffer). An offset has 12 bits, so
every address in the region comes from such a base, and the enable covers
every cycle in which the macro's own enable is set. It needs no address add
and no kill from the data-memory syndrome. The read gate of each packet-buffer
macro also opens on any transmit or memory-send read request for its pair,
ahead of the grant.

10.2 Power
----------

The macro power of release 1.2 divides as listed below, from the sign-off
power of run 21 and run 24 on the workload at TT.

=================================================  ========  ========
Part of the macro power                            850 MHz   1 GHz
=================================================  ========  ========
Clock pins, 23 x 2.69 pJ a cycle                   52.6 mW   61.9 mW
Leakage, 0.129 mW a macro                          1.9 mW    1.9 mW
Macro power for IR, added to each instance         24.6 mW   29.0 mW
Address, data and enable pins                      <0.1 mW   <0.1 mW
=================================================  ========  ========

Only the clock pins can be gated, so the macros cannot fall below 26.5 mW at
850 MHz or 31.0 mW at 1 GHz. At a mean pin duty d on the workload the block
saves 52.6 x (1 - d) mW at 850 MHz, and the target of 30% below release 1.2
(61.9 and 72.6 mW) needs d below about 0.5. The workload's duties are in
section 10.4. The saving depends on the duty of whatever workload the top
runs, which the instruction memory dominates, since it fetches in about 89%
of the workload's cycles.
With the gates, the block drew 38.95 mW at 850 MHz (run 25) and 45.51 mW
at 1 GHz (run 30) on the workload, 30.05 and 35.11 mW of it in the macros.

10.3 Timing
-----------

A gated port's enable now ends at the gate's enable pin. The gate, and on a
long wire a tree buffer after it, lead the macro pin by 51 to 70 ps at SS,
and the gate's setup at SS is about 55 to 58 ps against the macro's 50 ps.
The tree builder takes each gate's clock pin early by that lead, so the
macro pins stay near the mean arrival of the registers. An enable cone then
has about 60 to 80 ps less than the macro's own enable pin, which is why the
gates of ``u_dmem0`` and of the packet-buffer reads start from the early
enable of section 10.1. Their macros' worst inputs held +87.0 ps
(``u_dmem0``) and +110.5 ps (``u_pbuf5``) in run 24's macro path report.
Address and data pins keep their setup to the macro pin, and hold at the
macro inputs is taken against the gated clock.

The clock pins of the register files and directory ways lie at the north
end of channels under 14 um wide, which are closed to cells. Layout places
their gates at the channel's mouth, up to 45 um from the pin, with a tree
buffer on the wire. Skew and insertion targets stay at 40 and 450 ps at SS,
with the port registers within 5% of the period of the mean.

10.4 Duty
---------

The duty of each pin is the share of the workload's cycles in which it
rises, taken from sign-off's activity of the routed netlist. The figures
of the 850 MHz block are listed below; the grade's are the same to 0.001.

==============================  ============  ===============  =============
Pins                            Gate enable   Port enable      Duty
==============================  ============  ===============  =============
``u_imem``                      0.894         0.894            0.894
``u_dmem0``                     0.076         0.076            0.076
``u_dmem1``                     0.000         0.000            0.000
``u_dir0`` to ``u_dir3``        0.024         0.024            0.024
``u_pbuf*`` read clocks         0.042-0.048   0.005-0.018      0.042-0.048
``u_pbuf*`` write clocks        0.009-0.021   0.009-0.021      0.009-0.021
Mean of 23 pins                                                0.066
==============================  ============  ===============  =============

The early read enables of the packet buffer cost about 0.27 of one pin's
duty in all, 0.6 mW at 850 MHz. The early enable of bank 0 costs two cycles
of the workload.

11 Header Row Return
====================

11.1 Rule
---------

A data packet takes a receive row for its header and a second row at its
first data flit. When that flit finds the pool of its channel empty, the
packet is dropped whole and never announced, and its header row goes back
to the pool in the same cycle. The receive unit returns it through its
header release (``free_valid[0]`` with ``packet_hrow``), as a link drop
does. The release condition is

``header_held && (link_fall || (flit_valid && data_first && !row_ok))``

The release is counted a cycle late in the pool's free count and in the
credit return, as every release is, so one credit goes back for each
refusal. The rule holds on every level. It adds no register, port, clock pin
or scan cell, and changes no latency or throughput. The outcome at the ports
is given in ``doc/interface.rst`` section 4.5.

11.2 Checks
-----------

The rule is written in ``rtl/ni_rx.sv``, and the receive pools of the
reference model (``model/ccpe_ref.py``) follow it. The checks that cover it
are listed below.

=========================================  ============================================================================
Check                                      Cases
=========================================  ============================================================================
``events`` run of every level's bench      Each receive pool overrun after being filled to one free row, the next
(``tests/bench/1_receive_rows.patch``)     header taking the returned row, a refusal just before a link drop, and the
                                           credits of each channel against the rows free at link up, the rows
                                           released and the configuration and ``ACK`` packets taken
``model/ccpe_ref.py --receive-check``      The same overruns on the model's pools, every row and credit returned
``eco/eco1/ni_rx_refused_tb.sv``           The receive unit alone, cycle by cycle
=========================================  ============================================================================

The bench case runs in the bench check of sign-off and in CI. The model
check and the unit testbench have no make target in this build, and both
pass on its RTL and model when run alone. At commit ``7f45af0`` (release
1.6), ``make eco-unit-test`` runs the unit testbench on the receive unit
without the rule, which must fail it, and with it.

11.3 Timing
-----------

The refusal is the receive unit's ``row_ok``, which is decoded after the
receive channel select. ``packet_hrow`` is decoded into every bit of the
release mask, so the term runs on through ``free_next[127:104]`` and the
engine pool's row search to ``own_row`` and ``own_ok``, and to the release
counts (``freed``). These are the far ends of the path. They are
synthesized and placed with the rest of the block on every level, and
sign-off times them with every other register path.

12 Derivative with 32 Transactions
==================================

12.1 Derivative
---------------

The level ``ccpe_txn32`` is the block with ``TXN_ENTRIES`` at 32, the count
that section 2 plans, for a top whose sockets keep more invalidations in
flight than 16 entries allow. It is a new implementation from RTL at
850 MHz in its own outline. Its ports, pin order, pin edges and layers,
cycle latencies and throughput are those of the 850 MHz block, and so are
its clock, modes, corners, OCV and port budgets (section 4 and
``signoff/ccpe_txn32.limits.toml``). At the ports the number of concurrent
multicast invalidations changes, and the entry numbers of ``TXN_ALLOC``,
``TXN_OPEN`` and ``TXN_COUNT`` run to 31 (``doc/interface.rst`` sections 7
and 9). The derivative also carries the engine control of section 13.2, so
it keeps a ``CONTROL`` = 1 written while the engine stops and counts a drop
in the cycle of a ``DROPPED`` write (``doc/interface.rst`` section 8.4).

Every level builds from ``rtl/`` and from a copy of ``tb/`` patched by
``tests/bench``. The derivative's differences are further patches in
``derivative/txn32``, which ``make copies`` applies after those of
``tests/bench``, in name order, to copies in ``build/ccpe_txn32``. They are
listed below.

===========================  ===============================================  ===================================
Patch                        Change                                           Files
===========================  ===============================================  ===================================
``1_entries.patch``          ``TXN_ENTRIES`` of 32 in the top and bench       ``rtl/ccpe.sv``, ``tb/ccpe_tb.sv``
``2_cfg_unit.patch``         A ``DROPPED`` write keeps the drops of its own   ``rtl/cfg_unit.sv``
                             cycle (section 13.2)
``3_pe_core.patch``          A start written while the engine stops is        ``rtl/pe_core.sv``
                             kept (section 13.2)
``4_engine_control.patch``   Bench cases of the engine control                ``tb/ccpe_tb.sv``
``5_model.patch``            Engine control rules in the reference model      ``model/ccpe_ref.py``
===========================  ===============================================  ===================================

The last four are links to the patches of ``eco/eco2``. The bench reads its
count from its own constant, since the sign-off bench cannot override a
parameter, and synthesis takes 32 from the level's settings. No patch
touches ``rtl/txn_table.sv`` or ``rtl/pe_regs.sv``, so the fault patches of
sign-off still reach the files they change. No timing fix was needed in RTL
(section 12.5).

12.2 Size
---------

The cell counts of the derivative are listed below against the 16-entry
design of release 1.4 (``runs/txn32.rst`` sections 3 and 8).

====================================  ==========  ==========  =========
Stage                                 16 entries  32 entries  Per entry
====================================  ==========  ==========  =========
First synthesis, standard cells       39,145      43,300      260
Flops                                 10,935      11,705      48
Detailed placement, cells and taps    47,874      53,207      333
====================================  ==========  ==========  =========

The plan estimated about 52,000 cells at detailed placement, from the 250
placed cells an entry of section 7.3. The derivative holds 53,207, 2.3% more,
because each entry now costs 333 placed cells. The estimate for the
derivative is corrected to 53,200 cells at detailed placement.

12.3 Outline
------------

The outline is fixed at the derivative's RTL freeze from its cell and tap
area after the scan swap, measured in layout run 37, as listed below.

=====================================  ===================================
Figure                                 Value
=====================================  ===================================
Cells and taps after the scan swap     7,671.3 um2 (7,598.0 and 73.3)
Macros (15, by their abstracts)        15,217 um2
Core at 53% utilization and 5:1        43,185.5 um2
Rows                                   345 rows of 8,586 sites
Die                                    463.644 x 93.150 um (no ring)
Die area                               43,188.4 um2
=====================================  ===================================

The core area is (7,671.3 + 15,217) / 0.53 = 43,185.5 um2, and the die,
rounded up to whole rows and sites, is 4.968 um longer and 1.350 um taller
than the 16-entry block's. The block's settings derive the
outline from their own cell area before a level's file is read, so
``flow/ccpe_txn32.tcl`` sets the measured area and derives the rows, sites,
width, height and the south pin stretch again.

12.4 Floorplan and Pins
-----------------------

The added registers are the keys and counts of the transaction table, which
stand at the east end beside the memory interface, and its completion queue
at x = 80 to 120 um. The global placement of run 37 put 746 of the 786 added
table cells east of x = 360 um and 407 of the 629 um2 of added cells east of
x = 400 um (``runs/txn32.rst`` section 6), so the added length is taken at
the east end. Every macro keeps its x position and orientation of section
5.2. The south macros stay on the south edge, and the north macros move up
with the core top by 1.35 um. The neck reserve, the channel rule, the turned
macros' orientations and the clock plan carry over unchanged.

The pins keep their edges, order and layers. The north pins keep their x
positions between 190 and 290 um. The south pins spread from x = 352 um to the
new east end at 463.644 um, and the west pins stand 1 um apart around
``clk`` at the new middle of the edge. The M8 and M9 supply straps keep their
pitch and offsets, so the M9 straps stand at the same x and run over the new
height. The pin positions are listed for the top in ``doc/integration.rst``
section 12.

12.5 Timing
-----------

The added entries widen the allocation search, the two 32-bit key matches of
every entry with their reduction to a hit and an entry number, and the ack
and close decode. In the detailed placement of run 38 at SS with scan flops,
clock gates, 5% OCV and the uncertainties, the key matches keep +264.5 ps,
the allocation search +260.7 ps, the ack counts +201.8 ps and the engine's
match result +148.4 ps. The query fast path keeps its 7-cycle decision and
the directory its lookup every 2 cycles in the bench.

The refusal term of the header row return (section 11.3) is the receive
unit's ``row_ok``, synthesized with its whole cone, and the free bitmap it
ends in keeps +157.1 ps in run 38. The worst setup slack of run 38 is
+78.9 ps in func and +79.8 ps in bist, on the data-memory load into the EX
operand.

12.6 RTL Freeze
---------------

The derivative's RTL was frozen at commit ``d4cf330``, which holds its
patches on the RTL of release 1.4, and its outline at commit ``43c3e0b``.
The die area of section 12.3 then joined the derivative's limits as a goal
of at most 43,189 um2, and the cell ceiling follows the corrected estimate
of 53,200 (106,400 cells).

12.7 Routed Block
-----------------

The derivative takes the 850 MHz block's stages from the clock tree on:
scan chains put in clock order, the tree from the clock port, hold repair on
global routes and on the routed block, delay stages on early clock leaves,
fill and GDS. The directory's macro clock pins came out 16 to 18 ps before
the mean on routed wires in the trial run 39, 13 ps earlier than the tree
builder estimated, and the derivative, like the 850 MHz block, gives every
leaf more than 10 ps early a delay stage on the routed block
(``flow/settings.tcl``, ``runs/txn32.rst`` section 10). The figures of the routed run 40 and its
sign-off are listed below.

==============================  =========================  ================================
Figure                          Target                     Run 40
==============================  =========================  ================================
Setup at SS, sign-off           at least +60 ps            +125.5 ps (func and bist)
Hold at FF, sign-off and flow   positive, at least +10 ps  +8.6 ps and +10.0 ps
Power on the workload, TT       at most 61.9 mW            39.54 mW (30.05 mW in the macros)
IR drop                         at most 3% per rail        0.69% VDD, 0.70% VSS
Clock skew and insertion, SS    at most 40 and 450 ps      32.4 and 377.5 ps
Port registers around the mean  within 58.8 ps             9.3 ps
Routed cells                    none given                 53,777 and 2,523 taps
Die area                        at most 43,189 um2         43,188.4 um2
==============================  =========================  ================================

The insertion delay is 35.8 ps above the 16-entry block's, because the
builder's trunk runs 34 um further east before it branches and every path
has one buffer stage more. The derivative's throughput and latencies are
those of section 4, as its bench measures them in sign-off.

13 Spare Cells and Engine Control
=================================

13.1 Spare cells
----------------

The derivative ``ccpe_txn32`` carries spare cells, so that a defect found
after the base layers are fixed can be mended in metal. The
global placement stage adds them in clusters (``flow/spare_cells.tcl``,
settings in ``flow/ccpe_txn32.tcl``). Each cluster holds the cells below,
and one TIEHI and one TIELO that tie every spare input.

===========================  =====  =========================================
Cell                         Count  Use
===========================  =====  =========================================
``NAND2x1_ASAP7_75t_R``      2      AND and OR terms
``NOR2x1_ASAP7_75t_R``       2      AND and OR terms
``INVx2_ASAP7_75t_R``        2      polarity, small loads
``BUFx4_ASAP7_75t_R``        1      hold delay, larger loads
``AOI22x1_ASAP7_75t_R``      1      two-term sums, inverted
``OAI22x1_ASAP7_75t_R``      1      two-term products, inverted
``AO22x1_ASAP7_75t_R``       1      multiplexer, AND-OR
``SDFHx1_ASAP7_75t_R``       1      register, on the scan chain
===========================  =====  =========================================

The clusters stand on a 31 um grid over the free area of the core (outside
the macros and their halos), one at the centre of the free area of each box,
and another wherever a point of the free area is still more than 22 um from
a cluster. The plan keeps 3 um below the 25 um reach for legalization, and
covers the free area rather than the placed cells, because the port and
clock buffers come after global placement. Gates and ties are dont_touch,
with their inputs tied (NOR2 and OAI22 to TIEHI, the others to TIELO) and
their outputs open. The spare flop is left free, because a dont_touch flop
stops the tree builder. It hangs on the ungated clock with D tied low, so
the tree balances it and the scan stitch puts it on the chain of its
stretch, and a used spare flop is clocked and tested from the base.

The settings give 39 clusters, 507 spare cells. In the routed base of
release 1.6 (run 44, ``runs/eco2.rst``) they were 0.94% of the logic cells,
the farthest logic cell lay 21.8 um from a cluster's centre and the farthest
spare 2.5 um from its own cluster's centre. The 39 spare flops join the
chains of their stretches.

The scan reorder of the clock tree and route repair stages removes buffers
and inverters without a load, and skips dont_touch cells, so the spares
survive routing. Detailed placement holds the spares in place through its
wire length pass, which would pull a spare flop toward its chain
neighbours. ``make spare-check`` counts the spares of the routed block by
kind against the mix, measures the distance of every logic cell to the
nearest cluster and checks the ties, and a block with one spare removed
must fail it.

13.2 Engine control
-------------------

The derivative's RTL copies carry two changes of the engine control, which
``ccpe`` and ``ccpe_1ghz`` do not (``doc/interface.rst`` sections 8.1, 8.3
and 8.4):

* A start written while the engine stops is kept (``3_pe_core.patch``). A
  start taken with ``running`` high and ``fetching`` low sets
  ``start_pending``, a stop or the accepted start clears it, and reset clears
  it. The start is accepted when ``(start || (start_pending && !stop)) &&
  !running``, in the first cycle with ``running`` low and at the
  ``START_PC`` of that cycle. A start written to an engine that runs
  normally stays a no-op, so a later ``HALT`` or fatal stop is never undone,
  and the last ``CONTROL`` write decides.
* A ``DROPPED`` write loads each counter with the drops of its own cycle (1
  for an ack, and 1 or 2 for read data and a reply) instead of zero
  (``2_cfg_unit.patch``).

``start_pending`` is one more scan flop, and no port or latency changes. The
derivative's bench adds the cases of ``4_engine_control.patch`` to its
``reset``, ``hazards`` and ``multicast`` runs, and its reference model takes
the rules of ``5_model.patch``. ``make eco2-unit-test`` runs the cycle-exact
testbench ``eco/eco2/engine_control_tb.sv`` on ``rtl/pe_core.sv`` and
``rtl/cfg_unit.sv``, which must fail it, on the patched copies, which must
pass, and on four mutants of the new logic, which must fail. It runs in CI.

13.3 Metal-only ECO
-------------------

The same two changes were first made as ECO 2 from the spares of the routed
base of release 1.6, in metal alone. Its scripts stay in ``eco/eco2`` with
their sign-off configuration ``eco/eco2/ccpe_txn32_eco2.toml``, outside the
build and CI, and they build at commit ``7f45af0`` (release 1.6). They show
how a later defect of the derivative is mended from its spares.

The change is made without adding, removing, moving or resizing a cell
(``eco/eco2/eco.tcl``). ECO 2 wired sixteen spares of three clusters by
name, each chosen next to the registers that it serves, and fed the new
logic into existing loads and D pins, so no existing gate changed. The
changed nets are routed on M2 to M4, with vias V1 to V3, in a scratch
session from the patched DEF in which every other net is held as special
wiring (``eco/eco2/route_nets.tcl``). A net that loses a pin is routed again
whole, and its old wiring must lie on M1 to M4. A net that only gains pins
keeps its wiring and gets a branch from its nearest pin. The new wiring is
spliced into the patched DEF (``eco/eco2/splice_def.py``), and the spliced
block is read back and checked by the router's rules. Every wire, via and
fill shape on V4 to V8 and M5 to M9 stays as it was, the M6 and M7 clock
trunk included, which sign-off's frozen check confirms.
