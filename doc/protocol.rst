.. ============================================================================
.. protocol.rst : coherence protocol as implemented by ccpe
.. ============================================================================

=======================================
Cloudywing-CC Coherence Protocol
=======================================

1 Design
========

The protocol is a home-based directory protocol with three stable states per
remote copy (invalid, shared, modified) and a single serialization point, the
home engine of the line. The home keeps one directory entry per line that
remote nodes hold. The local sockets of the home node are not in the
directory. They reach a line through the memory controller, which asks the
engine with a query before it grants a local access that could conflict with
a remote copy.

Every transaction on a line is opened in the transaction table and closed when
its last directory write has reached the macros. While it is open the line is
busy. Later requests and deferred queries for a busy line wait in order in a
software queue and are handled after the close. Data always returns through
the home, so a forward is answered by ``OWNER_DATA`` to the home and the home
sends the data on to the requester.

Message codes, header fields, channels, registers and events are defined in
the interface specification (``doc/interface.rst``). This document gives the
rules that use them.

2 Roles
=======

A node takes one of the roles below for a given line and transaction.

==========  ==================================================================
Role        Behaviour
==========  ==================================================================
Home        Owns the line's memory and directory entry, orders requests, sends
            forwards and invalidations, collects acks and answers
Requester   Sends ``GETS``, ``GETM``, ``UPGRADE`` or ``PUTM`` and waits for the
            answer, at most one request per line at a time
Owner       Holds the line modified and answers a forward or recall with
            ``OWNER_DATA``
Sharer      Holds the line shared and acks an invalidation at once
Local       A socket of the home node, served by the memory controller after
            a query has been granted
==========  ==================================================================

A node keeps its copy of a remote line in its own memory. An owner answers a
forward by reading that copy into a row with a memory read and sending it in
``OWNER_DATA``.

3 Message Classes and Buffers
=============================

The classes and the messages that each carries are listed below. A handler
may send only on classes after the class of its event, or on its own class
when that class is 2. The memory queue counts as a later class for every
event.

=====  ===========================  ========================  ===========================
Class  Messages                     Handler sends             Sink guaranteed by
=====  ===========================  ========================  ===========================
0      ``GETS``, ``GETM``,          Class 1, class 2, memory  Nothing, may wait in rows
       ``UPGRADE``, ``PUTM``,
       local queries
1      ``INV``, ``FWD_GETS``,       Class 2, memory           Class 2 always sinks
       ``FWD_GETM``, ``RECALL``
2      ``DATA_S``, ``DATA_E``,      Class 2, memory           Rows reserved by the sender
       ``WB_ACK``, ``OWNER_DATA``,                            of the request or forward,
       ``ACK``, read data                                     acks use no row
=====  ===========================  ========================  ===========================

Class 2 sinks only because every message of that class is solicited. A node
reserves the rows of the answer when it sends a request or a forward (two rows
for a data answer), and the home reserves a pool-3 row for each memory read.
Pool 2 has 32 rows, so at most 16 data answers can be outstanding at once. The
handlers count the reserved rows and keep a request in its software queue
while none are free, although ``TXN_ENTRIES`` is 32.

Events are offered per class, latest class first (rule S4). An event is
offered only while the transmit queues of its own class and of later classes
have room, and the memory queue has room. A full channel-0 transmit queue must not hold back a
channel-1 or channel-2 event (Section 9, case 1). A request or query that
waited in a software queue is handled later inside another event, so the
handlers apply the same rule to it by reading ``QUEUE_ROOM`` (Section 11).

4 Directory States
==================

The entry states are 0 invalid (no entry), 1 shared by remote nodes and 2
held exclusive or modified by one remote owner. The home acts on each request
as the table below shows. "Read" is a memory read into a reserved row, which
also takes the line from the local sockets.

===========  =========  ==========================================  ==============
Request      State      Action                                      Next state
===========  =========  ==========================================  ==============
``GETS``     Invalid    Read, ``DATA_S``                            Shared
``GETS``     Shared     Read, ``DATA_S``, add requester             Shared
``GETS``     Owned      ``FWD_GETS`` to owner, on ``OWNER_DATA``    Shared (owner
                        write memory and send ``DATA_S``            and requester)
``GETM``     Invalid    Read, ``DATA_E``                            Owned
``GETM``     Shared     Multicast ``INV`` and read, after both      Owned
                        ``ACK_DONE`` and read data send ``DATA_E``
``GETM``     Owned      ``FWD_GETM`` to owner, on ``OWNER_DATA``    Owned
                        send ``DATA_E``                             (requester)
``UPGRADE``  Any        As ``GETM``                                 As ``GETM``
``PUTM``     Owned by   Write memory, ``WB_ACK``                    Invalid
             sender
``PUTM``     Otherwise  ``WB_ACK`` only, data dropped               Unchanged
===========  =========  ==========================================  ==============

``UPGRADE`` is answered with data. The two-level bitmap cannot show whether
the requester still holds its copy, and an upgrade without data also could
not remove local copies, because a memory read is the only memory request
that does (Section 8.1).

A stale ``PUTM`` comes from an owner whose line was taken by a forward while
the writeback was in flight. That owner answered the forward from the copy it
still held, so the home drops the writeback data.

Local queries are decided as below. The first two rows are answered by the
directory fast path when no transaction is open on the line. Every other case
is deferred as a ``QUERY`` event.

===========  =========  ========================================  ==============
Query        State      Action                                    Next state
===========  =========  ========================================  ==============
Read, write  Invalid    Reply at once                             Invalid
Read         Shared     Reply at once                             Shared
Read         Owned      ``FWD_GETS``, on ``OWNER_DATA`` write     Shared (owner)
                        memory, then reply
Write        Shared     Multicast ``INV``, on ``ACK_DONE`` reply  Invalid
Write        Owned      ``RECALL``, on ``OWNER_DATA`` write       Invalid
                        memory, then reply
Any          Busy line  Queued until the transaction closes
===========  =========  ========================================  ==============

A memory write and the query reply that follows it must reach the memory
controller in that order, so ``QUERY_REPLY`` uses the memory send queue in
program order with ``MEM_CMD``.

The reply repeats the qid and the tag of the ``QUERY`` event. A south link
drop loses the queries in flight, and the memory controller may reuse their
qids after the link comes up. A reply that the engine writes for a lost query
then carries the old tag, and the memory interface drops it instead of
granting the new query.

A ``GETS``, ``GETM`` or ``UPGRADE`` that misses takes a free way of the set and
writes the line's entry into it, in the state that the transaction will end
in, before its handler returns. A later lookup in the set then finds the way
taken while the transaction is still open. Nothing acts on the early entry,
because the line is busy until the close. A request whose victim is such an
entry waits behind that transaction.

Allocating a line into a full set first recalls a victim way. The home opens
a transaction for the victim and one for the new line, multicasts ``INV`` for a
shared victim or sends ``RECALL`` to its owner, writes back owner data, and
writes the way invalid. The request for the new line then leaves the software
queue and is handled again from the start.

5 Transaction Table
===================

The entry number is the ``tag`` of every forward and invalidation that the
home sends for the transaction, and the current epoch goes in ``epoch``. The
handlers use the table as follows:

1. ``TXN_MATCH`` on every request and deferred query. A hit queues the event
   behind that entry.
2. ``TXN_ALLOC`` and ``TXN_OPEN`` before the first directory lookup of a new
   transaction, so a query that reaches the match stage afterwards is deferred.
3. ``TX_CMD`` with the arm bit for an invalidation, which arms the entry's
   collector as the router takes the header.
4. ``DIR_WRITE`` of the final state, then ``TXN_CLOSE``. The close is held
   until that write has reached the macro (rule S3).
5. The software queue of the entry is then handled in order.

6 Multicast and Acks
====================

The home sends one ``INV`` with the line's group and member bits. The router
delivers it to every node of the product except the home. The expected count
is popcount(groups) x popcount(members), less one when the home is in the
product. Every receiving node acks at once with ``tag`` and ``epoch`` copied,
the requester included, whether or not it holds a copy.

A node that receives ``INV`` handles it by its own state for the line:

==========================  ====================================================
Own state                   Action
==========================  ====================================================
Shared                      Drop the copy, ack
Read outstanding            Ack. The fill then serves the waiting load once
                            and is not kept (rule S1)
Write outstanding           Ack, and the answer brings data
Writeback outstanding       Ack, because the home has already taken the writeback
Invalid                     Ack
==========================  ====================================================

An invalidation is never held behind a busy line. A forward or recall that
reaches a node whose own ``GETM`` or ``UPGRADE`` is outstanding is held until
the data arrives, because the home has already recorded that node as the
owner.

A node that still holds the line in a writeback answers a forward from that
copy and then waits for its ``WB_ACK``.

7 Epochs
========

The epoch (bits 3:0 of ``EPOCH``, rule S5) is set by configuration after
each reset of this block. Memory reads and invalidations carry it, and read
data or acks with another epoch are dropped and counted in ``DROPPED``. A reply from
before a reset therefore never lands in a reused row or transaction entry.

8 Model Checking
================

The protocol and the directory pipeline were checked with two Murphi models in
``model/``, run by ``make model`` (``model/run_models.sh``). Each model is
compiled with rumur and ``cc -O2 -mcx16`` and must finish within five minutes
on two threads. A message that a state does not expect is an error in both.

8.1 Message model
-----------------

``model/msg.m`` holds the home with its local socket and memory controller,
and three caching nodes. The nodes lie on a 2 x 2 grid of groups and members,
so the sharers (nodes 1 and 2) span a product that contains the home and the
requester (node 3). Each caching node has a one-entry channel-0 transmit queue,
and the home has two request rows. Other classes have one slot per node, which
stands for the reserved rows. The memory requests form one FIFO of two entries,
and an engine memory read takes the line from the local socket.

The model checks four invariants and one liveness property:

* at most one writer, and no shared copy beside it, over the caching nodes and
  the local socket;
* every shared or modified copy holds the last written value;
* memory holds the last written value when no node owns the line and nothing
  is in flight;
* every modified copy is the directory's owner, and every shared copy is in
  the product or covered by an open transaction;
* from every reachable state a state with all requests complete and all
  channels empty can be reached.

It leaves out: more than one line (a victim recall is a rule that may fire at
any time on the modelled line), the epoch and reset, configuration packets,
directory errors, link-down, the requester's ``UPGRADE`` and ``PUTM``, and
silent drops of shared copies by the sharers. The value of a single-use fill
is not checked.

8.2 Pipeline model
------------------

``model/pipe.m`` steps the directory one clock edge per rule firing. Each edge
chooses its inputs freely: a new local query, ``mem_req_ready``, whether the
engine issues its next register command, which request the engine starts, and
whether an engine lookup or the query FIFO wins a free read slot. The model
holds the directory macro (one line), the transaction table, the query FIFO,
the read and write slots, the read, compare and decision stages, the reply FIFO
behind the output register, the engine's memory queue and the ``mem_req``
arbiter. The arbiter sends a decided reply after every engine command that was
queued before its decision and ahead of every later one. Only the stalls of
the specification are modelled: the same-set hold and the ``TXN_CLOSE`` hold of
rule S3.

The engine runs the handler sequence of Section 5 with any gaps between
commands: ``TXN_OPEN``, ``DIR_LOOKUP`` and the wait for its result, then for a
remote ``GETS`` or ``GETM`` the invalidation (when shared), the memory read,
the data answer, ``DIR_WRITE`` and ``TXN_CLOSE``. A ``GETS`` of an owned line
and a recall of it (which stands for a ``PUTM`` as well) take the owner's data,
queue its memory write, and end with ``DIR_WRITE`` of shared or invalid and
``TXN_CLOSE``. A ``GETM`` of an owned line is forwarded and closed. The memory
controller takes the local copy away when it serves an engine read and grants
the local access when it serves a reply.

The model checks that the local socket and the remote nodes never hold the
line as two writers or as a writer beside a reader, that the directory agrees
with the remote copies when the engine is idle, that no local access is
granted while a memory write of the owner's data is still queued, that reads
use read slots only, and that an uncontended query is decided within 7 edges.
From every state the pipeline can drain.

It leaves out: SEC-DED correction and its write-back, uncorrectable sets,
other lines and sets, the early write of a new line's entry (Section 4), the
engine's answer to a deferred query (checked in the message model), and memory
data values. The memory sender's descriptor and flit FIFOs are merged into the
memory queue, and every memory request is a single transfer. An engine command
queued on the edge of a decision counts as queued after it. The query and reply
FIFOs have two entries, which is the number of queries the model lets the
memory controller keep unanswered.

8.3 Results
-----------

Both models pass with the rules of this document. Figures are from two
threads.

=======  ==========  ===========  ========
Model    States      Rules fired  Time (s)
=======  ==========  ===========  ========
msg      5,550,330   26,592,932   118
pipe     111,312     610,716      2
=======  ==========  ===========  ========

In the pipeline model an uncontended query is decided 3 edges after its port
register, or 4 when it waits for the read slot. The model merges correction
with the compare, so the hardware may add stages up to the limit of 7.

9 Findings and Decisions
========================

The models found the faults below. Each was fixed in the rules of this
document before the final runs, and each fault was reproduced by a copy of the
model with the old rule.

1. Event gate on every transmit queue (message model). With an event offered
   only while every transmit queue has room, a node whose ``UPGRADE`` waits for
   a request credit never pops an ``INV`` from a victim recall of that line,
   and the recall never frees the request rows it waits for. The gate covers
   only the queues that the event's class can use (Section 3, and Section 9
   of the interface specification).
2. Upgrade without data (message model). A sharer's ``UPGRADE`` is queued,
   another sharer's upgrade invalidates it, and a later ``GETS`` widens the
   bitmap so that the first sharer is in the product again. A grant without
   data then leaves it the owner with no copy. ``UPGRADE`` is answered with
   data.
3. Upgrade without a memory read (message model). A local read granted by the
   fast path while the line is shared leaves a local copy that only a memory
   read removes, so a grant that skips the read gives two writers.
4. Fast-path reply order (pipeline model). A query compared before
   ``TXN_OPEN`` has its reply waiting in the output register while
   ``mem_req_ready`` is low. If the engine's memory read for the same line may
   pass it, the remote requester becomes owner and the local read is granted
   afterwards. A decided fast-path reply must reach ``mem_req`` ahead of any
   engine memory request queued after the decision, as Section 9 of the
   interface specification states.
5. Transaction match (pipeline model). Without the match of open transactions
   in the compare stage, a local write query that reads the line as invalid
   during an open ``GETM`` is granted after the remote requester.
6. Close after the write (pipeline model). Without the ``TXN_CLOSE`` hold, a
   query that read the old entry compares after the close and is granted
   beside the new remote copy. The close may take effect from the edge that
   ends the write slot in which its last ``DIR_WRITE`` reached the macro.
7. Fast-path reply ahead of the owner's data (pipeline model). When a decided
   fast-path reply is sent ahead of every queued engine command, a recall of
   an owned line queues the memory write of the owner's data and closes while
   ``mem_req_ready`` is low, and a local read query of the now invalid line is
   then granted before that write reaches the memory controller. A
   ``GETS`` of an owned line followed by a local read of the now shared line
   fails the same way. A decided fast-path reply is sent after every engine
   command queued before its decision.

Decisions the models forced:

* A query reply enters the memory send queue behind every earlier
  ``MEM_CMD``, and a fast-path reply leaves behind every memory command
  queued before its decision, so a memory write of the owner's data reaches
  the memory controller before the reply that grants the local access. A
  fast-path reply still leaves ahead of every command queued after its
  decision (finding 4).
* Class 2 sinks only with rows reserved at the request, and pool 2 holds 16
  data answers, so the handlers keep at most 16 forwards outstanding
  (Section 3).
* A ``PUTM`` whose sender is not the owner is acked and its data dropped.
* An ``INV`` reaching a node that waits for a ``WB_ACK`` is acked.
* Data for a ``GETS`` forwarded to the owner is written to memory as well as
  sent to the requester, because the shared state implies current memory.
* Forwards are held behind the node's own outstanding write, invalidations
  never.
* Every directory write is made inside an open transaction, and engine
  directory commands take effect in program order.

One fault was found in writing the handlers, and it is fixed. The requests
that waited behind a line are handled as soon as it closes, inside the event
that closed it, which is often a class-2 event. Their forwards and
invalidations were then sent outside the event gate, and the engine could
stall on a held channel-1 command while it popped no channel-1 events. Two
homes that did this towards each other with both channel-1 pools full would
deadlock. The engine now reads the free entries of each transmit queue and of
the memory queue in ``QUEUE_ROOM``, and a waiting request or query is handled
only while those queues have the room that the event gate requires for its
class. Otherwise it stays queued, in order, and is tried again before the
next event is read. The message model does not show this fault, because it
handles a waiting request as a separate event.

10 Counterexamples and Bench Tests
==================================

Traces 1 to 7 and 11 come from the message model, and traces 8 to 10 from the
pipeline model. Node numbers are those of the model: home 0 at group 0 member
1, sharer 1 at group 0 member 0, sharer 2 at group 1 member 1, requester 3 at
group 1 member 0. In the bench they map to home 10, sharers 9 and 18, and
requester 17.

1. Event gate. Nodes 2 and 3 send ``GETS`` and fill the home's request rows.
   Node 1 holds the line shared and its ``UPGRADE`` waits in its channel-0
   queue. The home recalls the line as a victim and sends ``INV`` to node 1.
   Expected: node 1 acks, the recall completes, and the ``UPGRADE`` then enters
   and is answered with ``DATA_E``.
2. Upgrade after the bitmap widened. Node 3 owns the line, node 1 reads it
   (forwarded), both upgrade. Node 1's upgrade is taken first, node 2 reads the
   line from node 1, and node 3's upgrade is taken with node 3 in the product.
   Expected: node 3 receives ``DATA_E`` with the value node 1 wrote.
3. Upgrade beside a local copy. Node 1 holds the line shared, the local
   socket's read is granted by the fast path, node 1 upgrades. Expected: the
   home issues a memory read before ``DATA_E``, and the local copy is gone.
4. Product containing home and requester. Nodes 1 and 2 share, node 3 sends
   ``GETM``. Expected: one ``INV`` with groups {0, 1} and members {0, 1}, an
   expected count of 3, acks from nodes 1, 2 and 3, then ``DATA_E``.
5. Invalidation against an outstanding read. Node 3 sends ``GETS`` and the
   home answers ``DATA_S``. Node 1's ``GETM`` is taken next and its ``INV``
   reaches node 3 before the ``DATA_S``. Expected: node 3 acks at once, the
   fill serves one load and is not kept.
6. Stale writeback. Node 1 owns the line and sends ``PUTM`` while the home
   forwards node 2's ``GETM``. Expected: node 1 answers with ``OWNER_DATA``,
   node 2 gets ``DATA_E``, then the ``PUTM`` is acked with ``WB_ACK`` and memory
   is not written.
7. Deferred local write. Node 1 owns the line and the local socket asks to
   write. Expected: deferred, ``RECALL``, memory write, then the reply, in that
   order on ``mem_req``.
8. Reply waiting in the output register. A local read query of an invalid
   line is compared, then ``mem_req_ready`` is held low for 10 cycles while a
   remote ``GETM`` for the line is opened, looked up and its memory read
   queued. Expected: the query reply leaves on ``mem_req`` before the read.
9. Query during an open transaction. A remote ``GETM`` of an invalid line is
   opened, and a local write query for the line enters the port register one
   cycle later. Expected: the query is deferred as a ``QUERY`` event, and
   answered only after ``DATA_E`` has been sent and the line recalled.
10. Query against the close. A remote ``GETS`` of an invalid line completes
    and its ``DIR_WRITE`` and ``TXN_CLOSE`` are issued back to back while a
    local write query reads the set in the read slot just before the write.
    Expected: the query is deferred, never granted by the fast path.
11. Victim recall with a local query. The set of a remote ``GETM`` is full of
    shared lines. While the victim's ``INV`` is outstanding, the local socket
    queries the requested line. Expected: the query is deferred and answered
    after ``DATA_E``.

10.1 Bench Runs
---------------

The bench runs the handler firmware of Section 11 as the home, and plays the
other nodes and the memory controller. It sees only the ports, so the states
of the caching nodes and of the local socket are not observed. The table below
gives, for each trace, the run (``+test=NAME`` in ``tb/ccpe_tb.sv``) that
exercises it and what that run checks.

=====  ===================  =====================================================================
Trace  Run                  Checked
=====  ===================  =====================================================================
1      ``event_gate``       Node 9 shares the four ways of a set and a ``GETM`` of a fifth line
                            recalls way 0. The ``GETM`` and 39 reads queued behind it hold all
                            40 request rows, and node 9's ``UPGRADE`` of the victim waits in
                            the router for a credit. Node 9's ack is taken with every row
                            full, the recall completes and the ``GETM`` is answered. The
                            ``UPGRADE`` then takes the freed row. The 39 reads get ``DATA_S``
                            with the owner's data, and the ``UPGRADE``, handled after them in
                            arrival order, recalls way 1 and gets ``DATA_E`` with the memory
                            data.
2      ``upgrade_widened``  The products of both ``INV`` packets, no ``DATA_E`` before node
                            17's own ack, ``DATA_E`` to node 17 carrying node 9's data, and the
                            memory writes of both forwarded copies.
3      ``protocol``         The memory read of the ``UPGRADE`` leaves before ``DATA_E``. The
                            removal of the local copy is the memory controller's and is not
                            checked.
4      ``protocol``         One ``INV`` with groups {1, 2} and members {1, 2}, and no
                            ``DATA_E`` before the third ack. The expected count of 3 is read
                            from ``TXN_COUNT`` in ``multicast``, with the monitor program.
5      ``protocol``         The home's part only: ``DATA_S`` to node 17, the ``INV`` for node
                            9's ``GETM``, node 17's ack and ``DATA_E``. The single-use fill is
                            on the requester side, which the firmware does not contain, so it
                            is not tested. The block's own immediate ack of an ``INV`` is
                            checked in the same run.
6      ``protocol``         ``DATA_E`` to node 18 with the owner's data, ``WB_ACK`` to node 9,
                            and no memory write of the stale data.
7      ``protocol``         ``RECALL``, the memory write with the owner's data, then the reply.
                            The ``QUERY`` event is taken by the firmware and not seen.
8      ``protocol``         The reply leaves before the engine's memory read. Ready is held
                            low for about 300 cycles, not 10.
9      ``protocol``         The reply follows ``DATA_E`` and the ``RECALL``. The query is sent
                            after the memory read has left, not one cycle after the open.
10     ``directory``        Run with the monitor program instead of the firmware: an owned
                            entry is written with ``DIR_WRITE`` and ``TXN_CLOSE`` back to back
                            while local read queries on the line arrive every cycle, and again
                            in eight bursts of eight queries that meet the two commands one
                            cycle later in each round. Every query must be deferred. The
                            ``GETS`` sequence of the trace itself is not run.
11     ``protocol``         The reply to the local query follows ``DATA_E``.
=====  ===================  =====================================================================

All twelve runs of the bench, ``event_gate`` and ``upgrade_widened`` among
them, pass in the sign-off bench check of run ``build/signoff/t-final`` (in
Verilator) and in ``scripts/run_bench.sh four-state``. The fault
``upgrade_without_data`` of ``signoff/ccpe.toml``, which restores the
dataless grant that trace 2 found, fails ``upgrade_widened``.

Two traces differ from the model in the bench. In trace 1 the request rows
are filled by reads of another line of the set, because the bench's pool has
40 rows where the model has two, and the ``UPGRADE`` meets a full set again
once it enters, which the one-line model cannot show. In trace 2 the second
``UPGRADE`` is sent only after node 18's read has completed, as the model's
order requires.

11 Handler Firmware
===================

``fw/handlers.S`` is the handler program, and ``fw/assemble.py`` turns it into
``tests/cases/handlers.hex``, 2048 words for the instruction memory. The
handlers follow Sections 4 to 6 as home, and answer ``INV``, ``FWD_GETS``,
``FWD_GETM`` and ``RECALL`` as a caching node. The data memory holds the
tables below.

=============  ========================  ==============================================
Base           Size                      Contents
=============  ========================  ==============================================
0x1000_0000    16 bytes                  Free answer reservations, victim pointer, free queue node, retry flag
0x1000_0100    64 bytes per entry        Transaction context (kind, line, requester, rows, flags, way, entry)
0x1000_1000    4 bytes per row           Owner of each pool-3 row with a memory read outstanding
0x1000_1200    4 bytes per list          Queue heads, 64 lists (one per entry, a retry list and a wait list)
0x1000_1300    4 bytes per list          Queue tails
0x1000_1400    16 bytes per node         Queue nodes (event, line, next), 128 nodes
0x1000_4000    down                      Stack
=============  ========================  ==============================================

An event that finds no free entry, row or answer reservation joins the wait
list. When a transaction closes, its own queue and then the wait list move to
the tail of the retry list. The handlers take events from the head of the
retry list while ``QUEUE_ROOM`` shows the room of the event gate for the
head's class (Section 3), and the event loop tries again before every read of
``EVENT``. A close inside a handler run from the retry list only extends the
list, so the handlers never nest.

``DATA_S``, ``DATA_E`` and ``WB_ACK`` addressed to this node as a requester are
not handled, and their rows are freed. The requester side (issuing ``GETS``,
``GETM``, ``UPGRADE`` and ``PUTM`` for remote lines, and the single-use fill of
Section 6) is not part of this program. An uncorrectable directory set stops
the engine with ``HALT``.
