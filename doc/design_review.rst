.. ============================================================================
.. design_review.rst : review findings and the tests that cover them
.. ============================================================================

==============================
Cloudywing-CC Design Review
==============================

1 Findings
==========

The specification was reviewed before design work by reading it against the
requirements and working concrete cases through it. Findings R1 to R15 come
from the first review and S1 to S6 from a second one. Each row gives the
failing case, its severity, the fix now in the specification, and the test or
run that covers it. Test names are bench runs (``+test=NAME`` of
``tb/ccpe_tb.sv``), model runs (``make model``) or flow runs in ``runs/``.

1.1 First review
----------------

The first review's findings are listed below.

===  ========  ====================================================  ====================================================  =======================================
ID   Severity  Failing case                                          Fix                                                   Covered by
===  ========  ====================================================  ====================================================  =======================================
R1   Serious   Invalidations shared channel 0 with requests that     Three classes on three channels, each with its own    ``multicast``, msg model
               can wait, so two homes could deadlock                 credits and rows; a message waits only on later ones
R2   Serious   A multicast product held the home and the requester,  No delivery to the sender, count less one for the     ``multicast``, msg model
               and the home's copy waited behind its busy line       home, invalidations never wait on a busy line
R3   Serious   Transmit, row release and a same-cycle load missed    Commands wait for the store buffer; loads forward     ``hazards``
               pending store-buffer entries                          from the draining entry
R4   Serious   The fast path could not see open transactions and     Queries match open transactions in the read stage     ``directory``, ``protocol``, pipe model
               granted a local write during a victim recall          and defer on a match
R5   Serious   A reset of this block alone left the neighbours out   Link-down drops partial packets, zeroes credits and   ``reset``
               of step                                               returns them after link-up
R6   Serious   After reset or BIST the engine ran an unloaded        Engine stopped until configured, directory cleared    ``random``, ``bist``
               memory and the directory held garbage                 with ports not ready
R7   Serious   A double-bit directory error read as a miss           Any uncorrectable way defers and sets a fatal bit     ``directory``
R8   Serious   Vertical straps cannot connect the turned macros'     Horizontal straps at 10 um or less over the turned    Grid check, ``layout-check``
               north-south M4 supply pins                            macros, stacked vias to M4
R9   Serious   The turned macros' pins may have no legal via access  Pin access and global route proved before freeze,     runs/r9_pin_access.rst
                                                                     with a derived abstract where needed
R10  Serious   In-line correction of a data-memory load needs        Raw word used, a nonzero syndrome stalls, sub-word    ``multicast``, msg model0
               1,210 ps                                              stores read, merge and write
R11  Serious   The EX address budget left out clock-to-output and    Read data ends face the middle, address in two        ``multicast``, msg model1
               wire; the fetch check steered the next PC             copies, fetch check registered
R12  Minor     Receive and read data both had write priority, and    Fixed write order, flit rotation over macro pairs     ``multicast``, msg model2
               every header hit one macro pair
R13  Minor     BIST flags cleared only by reset kept a stale pass    Every run clears the flags at its start               ``multicast``, msg model3
R14  Minor     Clock reach and skew were understated                 M6 trunk from the west to the centre, 40 ps and       ``multicast``, msg model4
                                                                     450 ps targets, 58.8 ps window at port registers
R15  Minor     The two data memories abutted with no halo            Placed 4 um apart, the gap closed to cells            ``multicast``, msg model5
===  ========  ====================================================  ====================================================  =======================================

1.2 Second review
-----------------

The second review's cases are listed below.

==  ========  ====================================================  ===================================================  =========================
ID  Severity  Failing case                                          Fix                                                  Covered by
==  ========  ====================================================  ===================================================  =========================
S1  Serious   A node holding its ack until its own read's fill      The node acks at once, and the fill serves only the  msg model, ``protocol``
              arrives deadlocks the line at the home                waiting load and is not kept
S2  Serious   Ready low meant both a stall and a link drop, so a    Link-up and peer-up pins on each link; ready low     ``reset``
              one-cycle stall dropped a packet                      only stalls
S3  Serious   A transaction closed before its directory update      ``TXN_CLOSE`` is held until every earlier directory  ``directory``, pipe model
              was written, so the fast path granted a local write   write has reached the macros
S4  Serious   One event queue let forwards wait behind requests,    Per-class event queues, latest class first, offered  ``events``, msg model
              so two homes could hang                               only with room in the queues the class can use
S5  Serious   Read data and acks from before a reset were taken as  A 4-bit epoch in read and invalidation tags; stale   ``multicast``, ``reset``
              new ones                                              replies are dropped and counted
S6  Serious   The write-back of a corrected data word took the      The pipeline holds two cycles and repeats the        ``hazards``
              next instruction's memory access                      access of the instruction in EX
==  ========  ====================================================  ===================================================  =========================
