.. ============================================================================
.. interface.rst : ports, packets and registers of ccpe
.. ============================================================================

==========================================
Cloudywing-CC Interface Specification
==========================================

1 Overview
==========

``ccpe`` is one coherence protocol engine of the node controller. It has a
router link on the north edge, a memory-controller link on the south edge and
clock, reset, scan and BIST pins on the west end. All ports are synchronous to
``clk`` and every port is registered inside the block, so no combinational
path runs from an input to an output. Reset is synchronous and active low.

This document states what can be seen at the ports and in the registers, to the
level that a testbench needs. Section 10 lists the outcome wherever two
requests can meet on one address or resource.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below by side. Widths are in bits.

=====  =================  ===  =====  ===========================================
Side   Port               Dir  Width  Function
=====  =================  ===  =====  ===========================================
North  ``net_rx_valid``   in   1      Receive flit valid
North  ``net_rx_ready``   out  1      Receive flit accepted
North  ``net_rx_vc``      in   2      Receive virtual channel (0 to 2)
North  ``net_rx_flit``    in   128    Receive flit
North  ``net_rx_credit``  out  3      Receive credit return, one bit per channel
North  ``net_tx_valid``   out  1      Transmit flit valid
North  ``net_tx_ready``   in   1      Transmit flit accepted
North  ``net_tx_vc``      out  2      Transmit virtual channel
North  ``net_tx_flit``    out  128    Transmit flit
North  ``net_tx_credit``  in   3      Transmit credit return from the router
North  ``net_link_up``    out  1      This block's router link is up
North  ``net_peer_up``    in   1      The router's side of the link is up
South  ``mem_req_valid``  out  1      Request flit valid
South  ``mem_req_ready``  in   1      Request flit accepted
South  ``mem_req_data``   out  128    Request flit (reads, writes, query replies)
South  ``mem_rsp_valid``  in   1      Response flit valid
South  ``mem_rsp_ready``  out  1      Response flit accepted
South  ``mem_rsp_data``   in   128    Response flit (read data, queries)
South  ``mem_link_up``    out  1      This block's memory link is up
South  ``mem_peer_up``    in   1      The memory controller's side is up
West   ``clk``            in   1      Clock, 850 MHz
West   ``rst_n``          in   1      Synchronous reset, active low
West   ``test_mode``      in   1      Scan test mode
West   ``scan_en``        in   1      Scan shift enable
West   ``scan_in``        in   16     Scan chain inputs
West   ``scan_out``       out  16     Scan chain outputs
West   ``bist_mode``      in   1      Memory BIST mode
West   ``bist_done``      out  1      BIST run complete
West   ``bist_fail``      out  1      BIST found a fault
=====  =================  ===  =====  ===========================================

2.2 Router pin order
--------------------

The north pins are placed from west to east in the router's order below. Bus
bits run from bit 0 in the west to the top bit in the east. The pin-order file
``flow/pin_order.cfg`` repeats this list.

1. ``net_rx_credit``, ``net_rx_ready``, ``net_rx_valid``, ``net_rx_vc``, ``net_rx_flit``
2. ``net_link_up``, ``net_peer_up``
3. ``net_tx_flit``, ``net_tx_vc``, ``net_tx_valid``, ``net_tx_ready``, ``net_tx_credit``

The south pins are ``mem_req_*`` then ``mem_rsp_*`` then ``mem_link_up`` and
``mem_peer_up``, west to east. The west pins are ``clk`` at the centre of the
edge, with ``rst_n``, ``test_mode``, ``scan_en``, ``bist_*`` and the scan buses
around it.

2.3 Timing at the ports
-----------------------

Inputs are sampled into a port register on the rising edge of ``clk``, and
outputs are driven from port registers. The budgets outside the block are
530 ps on the router side, 470 ps on the memory side and 600 ps at the west
end, from the mean clock arrival at the registers.

3 Reset, Link and Modes
=======================

3.1 Reset
---------

``rst_n`` is registered twice at the west end and then passes through a
pipelined tree of fixed depth. A low ``rst_n`` sampled at edge n acts on every
unit at edge n + 4. The internal functional reset is asserted while the
registered ``rst_n`` is low or the registered ``bist_mode`` is high.

While the functional reset is asserted:

* ``net_rx_ready``, ``net_tx_valid``, ``net_rx_credit``, ``mem_req_valid`` and
  ``mem_rsp_ready`` are low, and ``net_link_up`` and ``mem_link_up`` are low;
* the engine is stopped and every queue, row pool and transaction entry is
  emptied;
* configuration registers return to the values of Section 8.

After the functional reset ends, the directory clears its 256 sets in 256
cycles. Both links stay down, and every ready, valid and credit output stays
low, until the clear has ended. ``net_link_up`` and ``mem_link_up`` then rise
together, and a flit presented in the first cycle after they rise is taken as
usual. The engine stays stopped until a configuration packet starts it.

3.2 Link up and link down
-------------------------

Each interface has a link-up output from this block and a peer-up input from
the neighbour. A link is up while both are high. Ready low only stalls a flit,
and never drops anything.

A neighbour must hold its peer-up input low for at least two cycles, drive its
valid and ready low while peer-up is low, and ignore credit pulses while the
link is down. This block sees peer-up through a port register, so a credit
pulse can still appear in the first cycle after peer-up falls. After a
one-cycle drop the router would end one credit over its pool, and the memory
controller could take a reply to a query that it has counted lost.

When a link goes down (either signal falls):

* a partial packet in either direction is dropped on both sides;
* on the north link, this block zeroes its transmit credit counts, and the
  router is expected to zero its count of this block's receive credits;
* on the south link, queries received and not answered are dropped, and
  so is read data whose last flit the port has not taken.

When the north link comes up again, this block returns its full free receive
space as credits (Section 4.4), one credit per channel per cycle. The router
returns its own credits through ``net_tx_credit``. Receive rows already holding
packets are kept across a link drop that is not a reset.

When queries taken before ``mem_peer_up`` falls are still in the directory,
or read data whose last flit the port has taken is not yet written,
``mem_link_up`` falls two cycles later. It stays low until the directory has
passed on every one of those queries, and until a cycle after the read data
is written. The directory issues them without taking ``QUERY`` places, and
drops their fast-path answers and deferrals, because the memory controller
counts them lost. The read data keeps its ``MEM_DATA`` event, which was
queued when its last flit was taken (Section 9). A memory controller that
has raised ``mem_peer_up`` again meanwhile sees this as a drop by this
block.

The queries hold ``mem_link_up`` low for at most 61 cycles after the edge
at which this block samples ``mem_peer_up`` low, directory commands on the
same set included. A query and a command on one set that alternate leave
the directory one every 8 cycles. The newest of eight unanswered queries can
be taken only after the reply to the query ahead of them, so the oldest of
the eight is issued by the cycle after that edge, the eighth 56 cycles
later, and its decision 4 cycles after that. Read data whose last flit was
taken before the drop is written within 2 cycles of that edge, one cycle
later for every cycle in which network receive writes the macro pair that
its next flit needs, and holds the link down for one cycle more. A burst of
received packets on those macros can therefore hold the link down beyond 61
cycles.

A configuration packet waits in the receive port register while the
configuration unit is busy with an earlier one. If the north link drops
while a packet waits there, that packet is discarded: it is not carried out,
a ``CFG_RD`` gets no ``CFG_RSP``, and its credit is not returned. A packet
that the configuration unit has already taken is carried out. A host that
must know whether a configuration write sent just before a drop took effect
reads the register back after the link comes up.

A deferred query lost with the south link keeps its ``QUERY`` event in the
engine's event queue until the engine pops it. ``EVENT_ADDR`` is loaded from
the qid's address register when the event is popped (Section 9), so when the
memory controller has given the qid to a new query after the link came up
again, the older event shows the newer query's address. The event keeps the
older query's local-write bit and ``tag``, and the engine's reply to it is
judged by the tag rule of Section 9. It is dropped and counted when the qid
has no query outstanding or has been given out an odd number of times since.
The tag is one bit, so when the qid has been given out an even number of
times since and its newest query is outstanding, the reply is taken as the
answer to that query, which the handler judged by the older query's
local-write bit. Both outcomes of this section hold on every level.

3.3 Modes
---------

The three modes are set by static pins.

=====  =======  =============  ===========  =============  =====================================
Mode   Clock    ``test_mode``  ``scan_en``  ``bist_mode``  Activity
=====  =======  =============  ===========  =============  =====================================
func   850 MHz  0              0            0              Normal operation
shift  100 MHz  1              1            0              16 scan chains shift, macros disabled
bist   850 MHz  0              0            1              BIST controllers own all 15 macros
=====  =======  =============  ===========  =============  =====================================

In ``test_mode`` every macro is disabled and its collar passes the registered
write data to the read data, so the logic around the macro stays observable.

3.4 Memory BIST
---------------

A BIST run starts in the first cycle after ``rst_n`` is high with
``bist_mode`` high, and clears all 15 pass flags as it starts. Three
controllers run March C- in parallel: one on ``u_imem``, ``u_dmem0`` and
``u_dmem1``, one on ``u_dir0`` to ``u_dir3``, and one on ``u_pbuf0`` to
``u_pbuf7`` with an extra byte-mask phase. ``bist_done`` rises when all three
have finished and stays high while ``bist_mode`` is high. ``bist_fail`` is high
with ``bist_done`` when any macro failed. Both are low outside ``bist`` mode.
The run takes at most 45,000 cycles. ``rst_n`` does not clear the pass flags,
so they can be read in functional mode over configuration packets (register
``BIST_PASS``).

4 Router Link
=============

4.1 Flits and channels
----------------------

A flit is transferred on a rising edge where valid and ready are both high.
Valid, virtual channel and flit hold while ready is low. A packet is one header
flit, followed by four data flits when its ``data`` bit is set. The flits of a
packet are sent back to back on one channel. Packets are never interleaved in
either direction, but gaps (valid low) may appear inside a packet.

=======  ==============================  ========================================================================
Channel  Class                           Types
=======  ==============================  ========================================================================
0        Requests and configuration      ``GETS``, ``GETM``, ``UPGRADE``, ``PUTM``, ``CFG_WR``, ``CFG_RD``
1        Forwards and invalidations      ``INV``, ``FWD_GETS``, ``FWD_GETM``, ``RECALL``
2        Responses and acknowledgements  ``DATA_S``, ``DATA_E``, ``ACK``, ``WB_ACK``, ``OWNER_DATA``, ``CFG_RSP``
=======  ==============================  ========================================================================

4.2 Header flit
---------------

Every header flit has the layout below. Reserved bits are sent as zero and
ignored on receive.

=======  =============  ====================================================
Bits     Field          Meaning
=======  =============  ====================================================
4:0      ``type``       Message type (Section 4.3)
5        ``data``       Four data flits follow
6        ``multicast``  Destination is the sharer bitmap, not ``dest``
7        reserved
13:8     ``dest``       Destination node
19:14    ``src``        Source node
25:20    ``requester``  Node that started the transaction
31:26    ``tag``        Transaction entry (``INV``, ``ACK``) or software tag
35:32    ``epoch``      Epoch of the home that issued the tag
43:36    ``groups``     Sharer bitmap, group bits (node bits 5:3)
51:44    ``members``    Sharer bitmap, member bits (node bits 2:0)
63:52    reserved
103:64   ``address``    Physical byte address, line aligned
127:104  ``sw``         Free for software
=======  =============  ====================================================

A configuration packet reuses bits 31:0 and has a different upper part.

======  ============  =======================================
Bits    Field         Meaning
======  ============  =======================================
63:32   ``cfg_addr``  Configuration address (Section 8)
127:64  ``cfg_data``  Write data, or read data in ``CFG_RSP``
======  ============  =======================================

The sharer bitmap names the product of the set group bits and set member bits:
node n is in it when ``groups[n[5:3]]`` and ``members[n[2:0]]`` are both set.

4.3 Message types
-----------------

The codes are listed below. The protocol that uses them is in the specification.

====  ==============  =======  ====  =======================================
Code  Name            Channel  Data  Use
====  ==============  =======  ====  =======================================
0x01  ``GETS``        0        no    Read shared
0x02  ``GETM``        0        no    Read exclusive
0x03  ``UPGRADE``     0        no    Shared to exclusive without data
0x04  ``PUTM``        0        yes   Writeback of a modified line
0x08  ``INV``         1        no    Invalidate, unicast or multicast
0x09  ``FWD_GETS``    1        no    Owner supplies data for a read
0x0A  ``FWD_GETM``    1        no    Owner supplies data and invalidates
0x0B  ``RECALL``      1        no    Home takes the line back from its owner
0x10  ``DATA_S``      2        yes   Data, shared
0x11  ``DATA_E``      2        yes   Data, exclusive
0x12  ``ACK``         2        no    Invalidation acknowledgement
0x13  ``WB_ACK``      2        no    Writeback or grant done, no data
0x14  ``OWNER_DATA``  2        yes   Owner returns data to the home
0x1D  ``CFG_RSP``     2        no    Configuration read response
0x1E  ``CFG_WR``      0        no    Configuration write
0x1F  ``CFG_RD``      0        no    Configuration read
====  ==============  =======  ====  =======================================

The block handles three types in hardware. ``CFG_WR`` and ``CFG_RD`` go to the
configuration unit and never reach the packet buffer. A ``CFG_RD`` is answered
with a ``CFG_RSP`` on channel 2 and the value in ``cfg_data``. The ``CFG_RSP``
goes to the ``src`` of the ``CFG_RD``, with ``src`` this block's ``NODE`` and
the ``requester``, ``tag`` and ``cfg_addr`` of the ``CFG_RD``. An ``ACK`` goes
to the ack collector (Section 7) and never reaches the packet buffer. Every
other type is written to the packet buffer and queued as an event for the
engine.

4.4 Credits
-----------

A credit stands for one receive row. A header-only packet takes one credit of
its channel and a data packet takes two. A sender may start a packet only while
it holds enough credits of that channel. A credit is returned by a one-cycle
pulse on the channel's bit of ``net_rx_credit`` or ``net_tx_credit``. The
block counts the router's credits in eight bits per channel, so the router may
have at most 255 credits of a channel given out to this block at a time.

This block receives into three row pools, one per channel, and keeps a fourth
for the engine's own packets and memory reads.

====  ==========  ====  ===================
Pool  Rows        Size  Credits at link up
====  ==========  ====  ===================
0     0 to 39     40    40 on channel 0
1     40 to 71    32    32 on channel 1
2     72 to 103   32    32 on channel 2
3     104 to 127  24    none (engine's own)
====  ==========  ====  ===================

A credit is returned when the engine frees a row of a receive pool, and at once
for a configuration packet or an ``ACK``, which use no row. After a link comes
up, the credits of all rows free at that moment are returned.

4.5 Packets beyond the credits
------------------------------

A sender within its credits always finds a free row. A router that overruns
its credits (a fault, or a credit count lost in the router) can send a flit
that finds its pool empty, and the block then drops the packet whole. A
dropped packet is never announced to the engine, none of its flits is written
and it returns no credit of its own. The rows that it had taken go back to the
pool as the table below states. Every credit returned on a channel since the
link came up therefore equals the rows free at link up, plus the rows released
since, plus the configuration packets and ``ACK`` packets taken on that
channel.

The outcome depends on the flit that is refused.

================================  ===========================  ===============================================
Refused flit                      Header row                   Credit of the header row
================================  ===========================  ===============================================
Header of any packet              none taken                   none owed
First data flit of a data packet  released in the same cycle   returned once, one cycle after the release
================================  ===========================  ===============================================

The release of a refused packet's header row is counted a cycle late in the
pool's free count and in the credit return, as every release is. The row is
free again in the next cycle, so the next header on that channel, which can
arrive at the earliest in the cycle after the refused packet's last data flit,
can take it even when it is the pool's only free row. The three later data
flits of the refused packet are dropped and take no row. A link drop in the
cycle after a refusal releases nothing more, because the packet no longer
holds a row. These outcomes hold on every level.

5 Memory Link
=============

5.1 Request channel
-------------------

``mem_req_data`` carries three kinds of packet. Writes are a header followed
by four data flits, back to back. Unlike the router link, a write has no gap
(valid low) between its flits, because its header is offered only once all
five flits are held for the port. Every other packet is one flit.

=======  ===========  ===================================
Bits     Field        Meaning
=======  ===========  ===================================
3:0      ``kind``     1 read, 2 write, 3 query reply
4        reserved
7:5      ``qid``      Query identifier (query reply)
14:8     ``row``      Response row (read)
18:15    ``epoch``    Epoch at the time of sending (read)
63:19    reserved
103:64   ``address``  Physical byte address, line aligned
127:104  reserved
=======  ===========  ===================================

A query reply grants the local access that the query asked for. Every query is
answered exactly once, either at once by the fast path or later by the engine.
A query reply carries ``kind`` 3, its ``qid`` in bits 7:5 and bits 39:8 of its
query's address in bits 103:72, and zero in every other bit.

5.2 Response channel
--------------------

``mem_rsp_data`` carries read data and queries, in the same layout.

====  =========  ========================================================================
Kind  Name       Content
====  =========  ========================================================================
1     read data  Header with ``row`` and ``epoch`` as sent, then four data flits
4     query      One flit, ``qid`` in bits 7:5, bit 20 set for a local write, ``address``
====  =========  ========================================================================

The memory controller may have at most eight queries unanswered. Read data may
have gaps (valid low) between its flits, and no other packet may come between
them. Read data is written to flits 0 to 3 of the named row, and its
``MEM_DATA`` event is queued when the port takes the last flit (Section 9).
Read data whose epoch differs from the current epoch is dropped and counted
in ``DROPPED``. ``mem_rsp_ready`` is held low for a cycle when the row's
macro pair is taken by network receive and the skid register is full. It is
also held low before the last flit of read data while every ``MEM_DATA``
place is taken (Section 9).

5.3 Fast path
-------------

A query is decided by the directory in at most 7 cycles, counted from the edge
that takes it into the port register to the edge that loads the reply into the
output register, when no other query or engine command is in the directory and
fewer than eight ``QUERY`` events wait in the engine's event queue (Section 9).
The fast path answers:

* a miss in all four ways, with no open transaction on the line;
* a local read of a line whose entry is shared by remote nodes only, with no
  open transaction on the line.

Every other query is deferred to the engine as a ``QUERY`` event: a hit in the
exclusive state, a local write to a shared line, any line with an open
transaction, and any set with an uncorrectable error in any way. An
uncorrectable error also sets ``STATUS.dir_fatal``.

6 Packet Buffer
===============

The packet buffer holds 128 rows of 64 bytes in eight macros of 128 words of
64 bits. Row r is word r of every macro. Flit f of row r is stored in the
macro pair p = (f + r) mod 4, in macros 2p (bits 63:0) and 2p + 1 (bits 127:64).

The engine sees row r at 0x2000_0000 + 64r. Byte b of the row is bit
8(b mod 16) of flit b / 16. Loads and stores of bytes, halfwords and words are
little-endian. A packet-buffer load always takes exactly one cycle in MEM, and
its value can be used by the second instruction after the load.

Network receive writes the header flit to flit 0 of the header row, and the
four data flits to flits 0 to 3 of the data row. The engine builds outgoing
packets the same way. Stores go through a four-entry store buffer, which drains
into free write cycles. Loads see every store that came before them.

7 Transaction Table and Ack Collector
=====================================

The table holds ``TXN_ENTRIES`` entries, 16 in ``ccpe`` and ``ccpe_1ghz``
and 32 in the derivative ``ccpe_txn32`` (``doc/spec.rst`` section 12). The engine
allocates an entry, opens it with a line address, and closes it. An open
entry makes its line busy: the fast path defers queries on it, and
``TXN_MATCH`` finds it.

A transmit command with its ``arm`` bit set arms the entry named by the header's
``tag`` when the router takes the header flit. The expected count is
popcount(``groups``) x popcount(``members``), less one when this block's node
is in the product. An ``ACK`` whose ``tag`` names an armed entry and whose
``epoch`` equals the current epoch decrements the count. When the count reaches
zero, or is zero when armed, the entry is disarmed and an ``ACK_DONE`` event is
queued. Any other ``ACK`` is dropped and counted in ``DROPPED``.

8 Configuration
===============

Configuration packets can be sent at any time, also while the engine is
stopped. Addresses are byte addresses of 32-bit registers or memory words.

=========================  ======  ===================================================================================
Address                    Access  Content
=========================  ======  ===================================================================================
0x0000_0000 ``CONTROL``    RW      Bit 0 run: 1 starts the engine, 0 stops it (Section 8.1); reads ``STATUS.running``
0x0000_0004 ``NODE``       RW      Bits 5:0 this node's number (reset 0)
0x0000_0008 ``EPOCH``      RW      Bits 3:0 current epoch (reset 0)
0x0000_000C ``START_PC``   RW      Bits 12:0, byte address of the first instruction with bits 1:0 ignored (reset 0)
0x0000_0010 ``STATUS``     R       See below
0x0000_0014 ``DROPPED``    RW      Bits 15:0 dropped acks, 31:16 dropped read data and query replies (Section 8.3)
0x0000_0018 ``BIST_PASS``  R       Bits 14:0 pass flags, bit 15 a run has ended
0x0001_0000 + 4i           RW      Instruction word i (0 to 2047), 32 bits, encoded on write
0x0002_0000 + 4i           RW      Instruction codeword i, raw 39 bits
0x0003_0000 + 4i           RW      Data word i (0 to 4095), 32 bits, encoded; bank i / 2048
0x0004_0000 + 4i           RW      Data codeword i, raw 39 bits
0x0005_0000 + 1024w + 4s   RW      Directory way w, set s, raw 64 bits
=========================  ======  ===================================================================================

Reads of a memory word return the raw codeword in ``cfg_data`` bits 38:0 (63:0
for the directory). A codeword holds its data in bits 31:0 (56:0 for the
directory) and the seven check bits above them. A directory word holds the tag
in bits 23:0, the state in 26:24, the owner in 32:27 and the sharers in 48:33,
and bits 56:49 are zero.

``BIST_PASS`` bit order is ``u_imem``, ``u_dmem0``, ``u_dmem1``, ``u_dir0`` to
``u_dir3``, ``u_pbuf0`` to ``u_pbuf7``. The flags read zero from the start of a
run until it ends. Bit 15 is cleared when a run starts and set when it ends,
so a run stopped by ``bist_mode`` leaves ``BIST_PASS`` at zero. Like the flags
it has no reset, so it is unknown from power-up until the first run.

``STATUS`` bits:

===  ==============  ==============================================================
Bit  Name            Meaning
===  ==============  ==============================================================
0    ``running``     The engine fetches, or an instruction is in ID, EX or MEM
1    ``imem_fatal``  Uncorrectable fetch; the engine stopped
2    ``dmem_fatal``  Uncorrectable data load; the engine stopped
3    ``dir_fatal``   Uncorrectable directory set seen
4    ``dir_ready``   Directory clear has ended
5    ``halted``      The engine stopped itself through ``HALT``
===  ==============  ==============================================================

8.1 Start and stop
------------------

A ``CONTROL`` write acts in the cycle after the configuration unit takes
it. A ``CONTROL`` = 1 that acts while ``running`` is 0 starts the engine at
``START_PC`` and clears ``STATUS.halted``. The fatal bits stay set until
reset. A stop, by ``CONTROL`` = 0, ``HALT`` or a fatal error, ends fetch,
and ``running`` stays 1 until ID, EX and MEM are empty. After ``CONTROL`` =
0 the last fetch is made in the cycle in which the write acts, and the
instructions fetched until then are carried out. When none of them stalls,
``running`` falls at most five cycles after the write is taken. It stays 1
for as long as MEM holds a register write (Section 9), which can wait on the
router. A ``CONTROL`` = 0 to a stopped engine has no effect.

No instruction after ``HALT`` is carried out, nor the instruction that meets an
uncorrectable error or any after it. The one exception is a word store to data
memory right behind a data-memory access that meets an uncorrectable error. It
has written its word by then, unless that access was a byte or halfword store
to the same bank.

A ``CONTROL`` = 1 that acts while the engine fetches is ignored on every
level, so a ``HALT`` or fatal stop that follows it is never undone. A
``CONTROL`` = 1 that acts while the engine stops (fetch ended, ``running``
still 1) is treated as follows.

* On ``ccpe_txn32`` the start is kept and taken in the first cycle in
  which ``running`` is 0, at the ``START_PC`` of that cycle, so
  ``STATUS.running`` reads 0 in that cycle alone. A ``CONTROL`` = 0 that
  acts before then, or in that cycle, cancels the kept start, and one that
  acts later stops the engine again, so the last ``CONTROL`` write decides.
  The functional reset (Section 3.1) clears a kept start.
* On ``ccpe`` and ``ccpe_1ghz`` the start is ignored, and
  ``STATUS.running`` reads 0 once the pipeline is empty. After ``CONTROL`` =
  0 a host must read ``STATUS`` until ``running`` is 0 before it writes
  ``CONTROL`` = 1, so the reload sequence ``CONTROL`` = 0, ``START_PC``,
  ``CONTROL`` = 1 cannot be sent back to back.

8.2 Engine memory access
------------------------

Data-memory reads and writes and instruction-memory reads by configuration
are carried out only while ``running`` is 0, judged in the cycle after the
configuration unit takes the packet. While ``running`` is 1, the drain after
a stop included, they are refused. A refused read returns zero, and a
refused write leaves memory unchanged and gives no sign, since a ``CFG_WR``
has no response. Instruction writes are carried out at any time and take the
fetch port (Section 10). Directory accesses are taken at any time, as one
directory operation each.

After ``CONTROL`` = 0 a host must therefore read ``STATUS`` until ``running``
is 0 before it reads or writes engine memory. This holds on every level. On
``ccpe_txn32`` a ``CONTROL`` = 1 taken during the drain starts the
engine again as ``running`` falls, so the memory accesses must come before
that write. A refused access is not held until the engine has stopped,
because a waiting configuration packet holds the receive port register and
with it every channel of the router link, while the drain can wait on a
transmit queue and so on the router. The wait would close a cycle through
the network.

8.3 Drop counters
-----------------

``DROPPED`` holds two counters, which stop at 0xFFFF. Bits 15:0 count the
acks dropped by the ack collector (Section 7). Bits 31:16 count dropped read
data (Section 5.2) and dropped engine replies (Section 9), which can be
dropped in the same cycle and then add 2. A write
to ``DROPPED``, with any data, clears both counters. A drop in the cycle in
which the configuration unit takes the write is treated as follows.

* On ``ccpe_txn32`` each counter is loaded with the drops of that cycle
  instead of zero: 1 for a dropped ack, and 1 or 2 for dropped read data and
  a dropped reply.
* On ``ccpe`` and ``ccpe_1ghz`` the drop is lost, and both counters read
  zero after the write.

8.4 Levels
----------

The outcomes of Sections 8.1 and 8.3 differ between the levels of the block
as listed below. Section 8.2 and the link drop outcomes of Section 3.2 hold
on every level.

======================  ========================================  ==========================================
Level                   ``CONTROL`` = 1 while the engine stops    Drop in the cycle of a ``DROPPED`` write
======================  ========================================  ==========================================
``ccpe``                Ignored                                   Lost
``ccpe_1ghz``           Ignored                                   Lost
``ccpe_txn32``          Kept, taken as ``running`` falls          Counted
======================  ========================================  ==========================================

9 Engine Registers
==================

The engine sees the registers below at 0x3000_0000 + offset, by word access.
A read marked "pops" removes the item it returns. A register write marked
"held" stalls the engine in MEM until it can be carried out.

======  ===============  ======  =======================================================
Offset  Name             Access  Content
======  ===============  ======  =======================================================
0x000   ``EVENT``        R pops  Next event (below), or 0 when none is offered
0x004   ``EVENT_ADDR``   R       Address bits 39:8 of the last ``QUERY`` popped, from its qid's register (Section 3.2)
0x008   ``NODE``         R       Bits 5:0 node, bits 11:8 epoch
0x00C   ``CYCLE``        R       Free-running cycle count
0x010   ``TX_CMD``       W held  Send a packet to the router (below)
0x014   ``MEM_CMD``      W held  Send a packet to the memory controller (below)
0x018   ``QUERY_REPLY``  W held  Bits 2:0 qid, 4 tag; answers a deferred query
0x01C   ``HALT``         W       Stops the engine and sets ``STATUS.halted``
0x020   ``ROW_ALLOC``    R pops  Bit 31 valid, bits 6:0 a row of pool 3
0x024   ``ROW_FREE``     W held  Bits 6:0 row; returned to its pool
0x028   ``QUEUE_ROOM``   R       Free entries of each send queue (below)
0x040   ``TXN_ALLOC``    R pops  Bit 31 valid, bits 5:0 a free entry
0x044   ``TXN_CLOSE``    W held  Bits 5:0 entry; held until earlier directory writes end
0x048   ``TXN_MATCH``    W       Address bits 39:8 to match
0x04C   ``TXN_RESULT``   R       Bit 31 hit, bits 5:0 entry, for the last ``TXN_MATCH``
0x060   ``DIR_ADDR``     W       Address bits 39:8 for the next directory command
0x064   ``DIR_LOOKUP``   W held  Starts a lookup of ``DIR_ADDR``
0x068   ``DIR_WRITE``    W held  Writes way bits 1:0 of ``DIR_ADDR``'s set (below)
0x06C   ``DIR_RESULT``   R       Result of the last lookup (below)
0x070   ``DIR_TAG0..3``  R       Per way: bit 31 state not invalid, bits 23:0 tag
0x080   ``DIR_WAY0..3``  R       Per way: bits 26:24 state, 23:18 owner, 15:0 sharers
0x090   ``STATUS``       R       As the configuration register
0x200   ``TXN_OPEN``     W       + 4e: opens entry e with address bits 39:8
0x400   ``TXN_COUNT``    R       + 4e: bit 7 armed, bits 6:0 count of entry e
======  ===============  ======  =======================================================

``EVENT`` fields: bit 31 valid, bits 30:28 kind, then by kind:

========  ====  ========================================================
Kind      Code  Fields
========  ====  ========================================================
RX        0     27:26 channel, 25:19 header row, 18:12 data row, 11 data
MEM_DATA  1     25:19 row
ACK_DONE  2     5:0 entry
QUERY     3     2:0 qid, 3 local write, 4 tag; address in ``EVENT_ADDR``
========  ====  ========================================================

Events are offered in class order, latest class first: channel-2 packets,
``MEM_DATA`` and ``ACK_DONE`` first, then channel-1 packets, then channel-0
packets and ``QUERY`` events. Within a class they keep their arrival order. An
event is offered only while the queues that its handler can use have room, so
the handler can send without waiting on the network. The queues counted for
each class are listed below. A full queue of an earlier class never holds back
an event of a later class.

=====================================  ==========================================================
Events                                 Offered while
=====================================  ==========================================================
Channel 2, ``MEM_DATA``, ``ACK_DONE``  Channel-2 queue 2 free, memory queue 1 free
Channel 1                              Channel-1 and channel-2 queues 2 free, memory queue 1 free
Channel 0, ``QUERY``                   Every transmit queue 2 free, memory queue 1 free
=====================================  ==========================================================

Each event is queued a fixed number of cycles after it arrives, as listed
below for an event that arrives in cycle n, and never waits at its source
once it has arrived. Events of a class are offered in the order in which
they are queued. Events queued in the same cycle are ordered ``ACK_DONE``,
``MEM_DATA``, receive event in class 2, and ``QUERY`` ahead of the receive
event in class 0. An event that arrives in an earlier cycle than another of
its class is therefore offered first.

============  =====================================================================  ==============
Event         Arrives in cycle n, when                                               Queued in
============  =====================================================================  ==============
Receive       The router port takes the last flit of the packet                      n + 2
``MEM_DATA``  The memory port takes the last flit of the read data                   n + 2
``ACK_DONE``  The router port takes the entry's last ``ACK``                         n + 3
``ACK_DONE``  The router takes the header that arms the entry with a zero count      n + 2
``QUERY``     The directory defers the query (Section 5.3)                           n + 2
============  =====================================================================  ==============

A ``MEM_DATA`` is offered only once the last flit of its read data has been
written to the packet buffer, which can be a few cycles after it is queued
when network receive takes the row's macro pair. Until then no event is
offered.

Each class has an event queue with one place for every row of its pool and
the places below for its other events. A source of ``MEM_DATA`` or ``QUERY``
waits while its places are taken, but before its event arrives. A program
must keep no more than 2 x ``TXN_ENTRIES`` ``ACK_DONE`` events completed and
not popped, which it does when it arms an entry at most once more before it
pops the entry's ``ACK_DONE``. Beyond that a completion waits in the ack
collector, and its ``ACK_DONE`` is offered after the events that arrive while
it waits.

============  ========================  ====================================================================
Event         Places                    While every place is taken
============  ========================  ====================================================================
``MEM_DATA``  24, one per pool-3 row    The memory port does not take the last flit of read data (5.2)
``ACK_DONE``  2 x ``TXN_ENTRIES``       A completion waits in the ack collector (not made by a correct program)
``QUERY``     8, one per qid            The directory issues no query while the memory link is up (3.2, 5.3)
============  ========================  ====================================================================

``TX_CMD`` fields: bits 6:0 header row, 13:7 data row, 14 data, 15 free the
packet's rows after sending (the data row only when bit 14 is set), 16 arm the
collector, 18:17 channel. ``MEM_CMD`` fields: bits 6:0 header row, 13:7 data
row, 14 data (a write), 15 free the packet's rows likewise after
sending. Each transmit channel has a queue of four commands and the memory side
one of four. A command is held while its queue is full or while a store-buffer
entry holds either of its rows. ``QUERY_REPLY`` enters the memory queue behind
every earlier ``MEM_CMD``, so a reply never overtakes the write that it follows.

A command stays in its queue until the router or the memory controller takes
its header flit. A command, or a ``CFG_RSP``, whose header has not been taken
when the link drops is sent after the link comes up. Rows marked to be freed
return to their pool once the flits read from them have been taken, or when a
link drop cuts their packet (Section 3.2). An engine reply that is dropped
(below) leaves the memory queue once every command ahead of it has left.

A fast-path reply is ordered by the cycle in which the directory decides it.
It leaves behind every ``MEM_CMD`` and ``QUERY_REPLY`` written before that
cycle and ahead of every one written in it or later. A memory write of the
owner's data therefore reaches the memory controller before a later grant of
the line, and an engine request made after the decision never overtakes the
reply.

``QUEUE_ROOM`` gives the free entries of each send queue, from 0 to 4, that is
four less the commands written to the queue that have not left it. A read
sees every command written before it. The fields are listed below, and the
other bits read as zero.

=====  ==================
Bits   Queue
=====  ==================
2:0    Channel-0 transmit
6:4    Channel-1 transmit
10:8   Channel-2 transmit
14:12  Memory
=====  ==================

Every qid has a tag bit, which is 0 for the first query taken on that qid
after reset and toggles with every further query taken on it. A link drop
leaves the tags unchanged. A ``QUERY`` event carries the tag of its query,
and ``QUERY_REPLY`` must repeat it. A reply is dropped, and counted in
``DROPPED`` bits 31:16, when its qid has no query outstanding or its tag
differs from the tag of the outstanding query. Such a reply answers a query
that was lost with the link, and the memory controller may have given its qid
to a new query since. The tag is one bit, so it tells apart only an odd
number of new queries on the qid (Section 3.2).

``DIR_WRITE`` fields: bits 1:0 way, 4:2 state, 10:5 owner, 31:16 sharers. The
tag is taken from ``DIR_ADDR``. ``DIR_RESULT``: bit 31 done, 30 hit, 29:28 hit
way, 27 uncorrectable, 26:24 state, 23:18 owner, 15:0 sharers. Done falls when a
new lookup starts.

Directory states: 0 invalid, 1 shared by remote nodes, 2 held exclusive or
modified by a remote owner. Other codes are reserved.

10 Where Requests Meet
======================

The outcome is given below wherever two requests can meet on one address or
resource. Where it differs between levels, Section 8.4 lists the levels.

=======================================================  =====================================================================
Case                                                     Outcome
=======================================================  =====================================================================
Engine load and transmit or memory-send read, one macro  The load wins. The other read waits a cycle; its FIFO covers the loss
Store buffer against receive and read-data writes        Receive first, read data second, store buffer third
Load against the store-buffer entry draining that cycle  The load forwards from the entry, byte by byte
Transmit, memory send or row free with stores pending    Held in MEM until no store-buffer entry holds the row
Two lookups on one set                                   The second waits until the first's write slot has passed
Query against an open transaction on its line            Deferred to the engine
``TXN_CLOSE`` against a directory write not yet done     The close is held until the write reaches the macro
Engine reply against a qid reused after a link drop      Dropped and counted when its tag differs (Section 3.2)
Fast-path reply against queued memory commands           Behind those written before its decision, ahead of later ones
Ack against reuse of its entry                           Counted only when armed with the same epoch; else dropped
Query and read data on ``mem_rsp``                       Taken in arrival order; they share the port
Configuration write to instruction memory against fetch  The write takes the port; fetch is held one cycle
``CONTROL`` = 1 against a running engine                 Ignored on every level; a later stop stands
``CONTROL`` = 1 against a stop that is draining          Ignored, or kept on ``ccpe_txn32`` (Section 8.1)
``CONTROL`` = 0 against a kept start                     The start is cancelled; the last ``CONTROL`` write decides
Configuration memory access against a draining stop      Refused; a read returns zero, a write is lost (Section 8.2)
``DROPPED`` write against a drop in the same cycle       Lost, or counted on ``ccpe_txn32`` (Section 8.3)
Waiting configuration packet against a link drop         Discarded without a response (Section 3.2)
Deferred ``QUERY`` against its qid reused after a drop   ``EVENT_ADDR`` shows the newest query's address (Section 3.2)
Engine store and network receive on the same row         Order free; software never writes a receive row in flight
A reset of this block alone                              Both links go down as in Section 3.2; tables are lost
First access after reset                                 Accepted in the first cycle after ``*_link_up`` rises
=======================================================  =====================================================================
