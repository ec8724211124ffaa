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
from the first review, S1 to S6 from a second one, G1 to G5 from the
review of the 1 GHz speed grade (section 1.3), C1 to C5 from the review
of the macro clock gates (section 1.4), E1 to E5 from the review of
functional ECO 1 (section 1.5), D1 to D5 from the review of the
32-transaction derivative (section 1.6), and F1 to F4 and M1 to M4 from a
reading of the RTL against the interface document and the review of the
spare cells and ECO 2 (section 1.7). Each row gives the failing
case, its severity, the fix now in the specification, and the test or run
that covers it.

A name in backquotes is a run of the testbench (``+test=NAME`` in each
level's copy of ``tb/ccpe_tb.sv``, patched by ``tests/bench`` and, for the
derivative, by ``derivative/txn32``, and listed in the level's design file),
all of which run in the bench check of sign-off and in ``make sim``. The message and pipeline models
(``model/msg.m`` and ``model/pipe.m``) run with ``make model`` and are named
with the property that covers the row. Rows without a bench run say so, and
name the flow check or run record that covers them instead.

1.1 First review
----------------

The first review's findings are listed below.

===  ========  ====================================================  ====================================================  ==========================================================
ID   Severity  Failing case                                          Fix                                                   Covered by
===  ========  ====================================================  ====================================================  ==========================================================
R1   Serious   Invalidations shared channel 0 with requests that     Three classes on three channels, each with its own    ``multicast`` (ack with every request row and entry
               can wait, so two homes could deadlock                 credits and rows; a message waits only on later ones  taken), ``events``, ``event_gate``; model/msg.m,
                                                                                                                           "every request completes"
R2   Serious   A multicast product held the home and the requester,  No delivery to the sender, count less one for the     ``multicast`` (counts with and without the home),
               and the home's copy waited behind its busy line       home, invalidations never wait on a busy line         ``protocol`` (counterexample 4), ``upgrade_widened``;
                                                                                                                           model/msg.m, "every request completes"
R3   Serious   Transmit, row release and a same-cycle load missed    Commands wait for the store buffer; loads forward     ``hazards``
               pending store-buffer entries                          from the draining entry
R4   Serious   The fast path could not see open transactions and     Queries match open transactions in the read stage     ``directory``, ``protocol`` (counterexamples 9 and 11);
               granted a local write during a victim recall          and defer on a match                                  model/pipe.m, "single writer across local and remote"
R5   Serious   A reset of this block alone left the neighbours out   Link-down drops partial packets, zeroes credits and   ``reset``
               of step                                               returns them after link-up
R6   Serious   After reset or BIST the engine ran an unloaded        Engine stopped until configured, directory cleared    ``random`` (reset clears the directory), ``bist``, and
               memory and the directory held garbage                 with ports not ready                                  the status checks after every reset in all runs; the
                                                                                                                           directory clear after BIST is not checked
R7   Serious   A double-bit directory error read as a miss           Any uncorrectable way defers and sets a fatal bit     ``directory``
R8   Serious   Vertical straps cannot connect the turned macros'     Horizontal straps at 10 um or less over the turned    No bench test; sign-off grid check and
               north-south M4 supply pins                            macros, stacked vias to M4                            ``make layout-check`` (straps across turned macros)
R9   Serious   The turned macros' pins may have no legal via access  Pin access and global route proved before freeze,     No bench test; runs/r9_pin_access.rst and the
                                                                     with a derived abstract where needed                  sign-off routing check
R10  Serious   In-line correction of a data-memory load needs        Raw word used, a nonzero syndrome stalls, sub-word    ``hazards`` (corrected loads, merged byte stores);
               1,210 ps                                              stores read, merge and write                          the timing is covered by the sign-off slack check
R11  Serious   The EX address budget left out clock-to-output and    Read data ends face the middle, address in two        ``hazards`` (fetch with a single-bit error); the
               wire; the fetch check steered the next PC             copies, fetch check registered                        budget is covered by the sign-off slack check
R12  Minor     Receive and read data both had write priority, and    Fixed write order, flit rotation over macro pairs     ``workload`` (full-rate receive with read data and
               every header hit one macro pair                                                                             stores), ``hazards``, ``events`` (read data held
                                                                                                                           at the port)
R13  Minor     BIST flags cleared only by reset kept a stale pass    Every run clears the flags at its start               ``bist`` (a clean run, then a run with a stuck bit)
R14  Minor     Clock reach and skew were understated                 M6 trunk from the west to the centre, 40 ps and       No bench test; sign-off clocks check and
                                                                     450 ps targets, 58.8 ps window at port registers      ``make layout-clock-report``
R15  Minor     The two data memories abutted with no halo            Placed 4 um apart, the gap closed to cells            No bench test; ``make layout-check`` (macro
                                                                                                                           positions and keep-outs)
===  ========  ====================================================  ====================================================  ==========================================================

1.2 Second review
-----------------

The second review's cases are listed below.

==  ========  ====================================================  ===================================================  ==========================================================
ID  Severity  Failing case                                          Fix                                                  Covered by
==  ========  ====================================================  ===================================================  ==========================================================
S1  Serious   A node holding its ack until its own read's fill      The node acks at once, and the fill serves only the  ``protocol`` (the block acks an invalidation at once);
              arrives deadlocks the line at the home                waiting load and is not kept                         model/msg.m, "every request completes"; the
                                                                                                                         single-use fill is not in the firmware and is untested
S2  Serious   Ready low meant both a stall and a link drop, so a    Link-up and peer-up pins on each link; ready low     ``reset``
              one-cycle stall dropped a packet                      only stalls
S3  Serious   A transaction closed before its directory update      ``TXN_CLOSE`` is held until every earlier directory  ``directory``; model/pipe.m, "single writer across
              was written, so the fast path granted a local write   write has reached the macros                         local and remote"
S4  Serious   One event queue let forwards wait behind requests,    Per-class event queues, latest class first, offered  ``events``, ``event_gate``; model/msg.m, "every
              so two homes could hang                               only with room in the queues the class can use       request completes"
S5  Serious   Read data and acks from before a reset were taken as  A 4-bit epoch in read and invalidation tags; stale   ``multicast``, ``reset``
              new ones                                              replies are dropped and counted
S6  Serious   The write-back of a corrected data word took the      The pipeline holds two cycles and repeats the        ``hazards``
              next instruction's memory access                      access of the instruction in EX
==  ========  ====================================================  ===================================================  ==========================================================

1.3 Review of the 1 GHz speed grade
-----------------------------------

The 1 GHz speed grade (``doc/spec.rst`` section 9) was reviewed before it was
built, against the requirements and the reports of the routed 850 MHz block
(run 21). Its cases are listed below. None of them has a bench run, because
the grade runs the testbench of the 850 MHz block unchanged. Where the grade's
runs turned out otherwise than the fix expected, the Fix column says so.

==  ========  ====================================================  ====================================================  ==========================================================
ID  Severity  Failing case                                          Fix                                                   Covered by
==  ========  ====================================================  ====================================================  ==========================================================
G1  Serious   The 1 GHz slack table used pre-layout estimates and   Table rebuilt from run 21's reports, every failing    No bench test; ``runs/grade_1ghz.rst`` section 2.1 (cone
              named one cone, while run 21's slacks less 176 ps     cone on the repair list. Resynthesized and repaired   table, run 22), the grade's sign-off setup in func and
              fail six, down to -61.6 ps on the worst register      at 1,000 ps, no cone failed in run 22                 bist, and the macro path report
              path
G2  Serious   Moving the engine east for the packet-buffer          Engine kept in place and judged against both macro    No bench test; ``runs/grade_1ghz.rst`` section 2.2
              enables adds about 0.85 ps/um to the ``u_dmem0``      rows, long wires buffered. Both rows met with 84 ps   (placed timing of both cones, run 22)
              enables, the worst macro input (run 21 less 176 ps,   or more in run 22, so the engine did not move
              -42.0 ps)
G3  Serious   The memory-controller inputs used 513.7 ps inside     Inputs on the repair list, with a register at the     No bench test; ``runs/grade_1ghz.rst`` section 2.3 (all six
              in run 21, and 1 GHz leaves 495 ps with the pins      pin as the RTL fallback. Buffered at the pins, they   interface groups against 435, 495 and 365 ps, run 22)
              fixed by the drop-in                                  used 415 ps in run 22, so no register was added
G4  Serious   The grid aimed at 3% for the block alone. Scaled to   The grade aims at 2.64% per rail under the locked     No bench test; ``runs/grid_1ghz.rst`` (IR per rail, grid
              1 GHz, VSS drops about 3.17%, a top built for the     3%. The limit was the M4-to-M5 connection of the      runs A and C) and the grade's sign-off ir check
              850 MHz block leaves the grade 2.64%, and wider M8    register files, not the M8 pitch, and M5 straps of
              straps gain about 6% at most                          their own fixed it (1.83% per rail, grid run C)
G5  Minor     More M8 straps drop more via stacks, whose M6 and     Stacks counted, M6 and M7 overflow read at global     No bench test; ``runs/grid_1ghz.rst`` (via stacks, and
              M7 pads take tracks on the clock trunk's layer,       route. The M8 pitch was kept, and the new straps      M6 and M7 overflow by layer)
              with 229 edges over the reserve in run 21             added stacks only where M6 pads already stood
==  ========  ====================================================  ====================================================  ==========================================================

1.4 Review of macro clock gating
--------------------------------

The macro clock gates (``doc/spec.rst`` section 10) were reviewed before
they were built, against the requirements, the wrappers, the macro models,
the locked BIST monitors and the kit's macro and clock gate views. The cases
are listed below. Where the runs turned out otherwise than the fix expected,
the Fix column says so.

==  ========  ====================================================  ====================================================  ==========================================================
ID  Severity  Failing case                                          Fix                                                   Covered by
==  ========  ====================================================  ====================================================  ==========================================================
C1  Serious   A bare ICGx1 drives the 25 fF macro pin in about      The kit's strongest gate, ICGx8DC, in each wrapper,   No bench test; ``runs/gating.rst`` section 2 (pin slew,
              194 ps with 385 ps of slew at SS, which takes the     about 50 ps to the pin. The gates of ``u_dmem0`` and  gate lead, insertion and gate enable slack of runs 25 and
              insertion to about 596 ps and ``u_dmem1``'s output    of the packet-buffer reads open on an early enable    26 against runs 21 and 24), the clock report and the
              setup to about -100 ps. With a buffer, the enable     without the address add. Layout put the register-     macro path report of each grade
              still loses about 90 ps, and ``u_dmem0``'s worst      file and directory gates at the mouths of their
              input ends near -3 ps at 1 GHz                        closed channels with a tree buffer after each. The
                                                                    pins came out at 23 to 44 ps of slew, the gates 51
                                                                    to 70 ps ahead, every gate enable above +120 ps
C2  Serious   The stuck-bit hook of the macro models counts the     The hook counts its start in the bench's periods      ``bist`` (fault in ``u_pbuf5``), the sign-off fault
              macro's clock edges, which stop in idle cycles, so                                                          ``dir_macro_stuck_bit``, and the BIST sweep of all 15
              the ``bist`` fault run and the BIST sweep start the                                                         macros on RTL and on each grade's netlist (``make
              fault too late and fail on the clean design (12 of                                                          test-doc``)
              15 macros)
C3  Minor     The plan claimed that the macro clocks stop in        The gates take ``scan_en`` on their test enable, as   Shift timing in sign-off and the scan shift simulation of
              shift, but the gates' test enable is held at 1        the collars' gates do, and no saving in shift is      each grade's netlist
              there                                                 claimed
C4  Minor     Sign-off adds the macro power for IR to every         The breakdown and the floor of 26.5 and 31.0 mW are   No bench test; ``runs/gating.rst`` section 3 (power by
              macro whatever its activity, so part of the macro     stated, and the 30% target rests on the clock pins    part, macro kind and pin, ``scripts/power_table.py``) and
              power cannot be gated                                 alone                                                 the ``power_mw`` goal of each grade
C5  Minor     The macro path report reads only the macro's own      Each gate's enable pin joins its macro's row, and     ``make macro-report`` and ``macro-report-case`` (a late
              pins, which are timed against the gated clock, and    the four-state check gets a probe in every gate       gate enable must fail alone), ``make xcheck-case`` (an
              the four-state check watches the ports only                                                                 unreset gate enable must fail on its probe)
==  ========  ====================================================  ====================================================  ==========================================================

1.5 Review of functional ECO 1
------------------------------

The header row return (``doc/spec.rst`` section 11) was reviewed as a plan
for a functional ECO on the routed blocks of release 1.3, against the
requirements and the released RTL. The fix itself held in every case traced:
one credit per refusal, no second release on a link drop, no release for a
refused header, and no change in reset, BIST or shift. The faults found were
in its verification, sign-off and timing statement.

==  ========  ====================================================  ====================================================  ==========================================================
ID  Severity  Failing case                                          Fix                                                   Covered by
==  ========  ====================================================  ====================================================  ==========================================================
E1  Serious   A copied bench with one more run has 13 runs, which   The overrun case joins the ``events`` run of the      ``events`` of every level's bench (``tests/bench/
              sign-off refuses (at most 12), and an extra bench     patched bench, which keeps 12 runs, and each          1_receive_rows.patch``) on RTL and netlists in sign-off,
              counts only for coverage and mutants. A mutant that   level's design names that bench                       and in CI. It failed on release 1.3 with 12 errors
              holds the new release term at 0, which is release                                                           (``runs/eco1.rst`` section 2)
              1.3, would pass sign-off
E2  Serious   ``signoff/block.toml`` fixes the synthesis netlist,   Each level has its own build folder with its          Every level's full sign-off, whose ``faults`` check
              DEF and GDS under the level's build folder, so one    synthesis, final database and patched copies, and     plants the four fault patches in their files. No patch
              shared patched copy is seen by neither level. A       its design takes only the patched files from them     of ``tests/bench`` or ``derivative/txn32`` touches them
              design reading every RTL file from the copy never
              sees the fault patches of ``pe_regs.sv`` and
              ``txn_table.sv``, so ``faults`` fails
E3  Minor     "Credits since link-up equal the rows released"       Credits equal the rows free at link-up, plus the      The credit lines of the ``events`` case, and the model's
              fails on correct RTL: link-up returns 40 (32)         rows released, plus the configuration packets and     ``--receive-check`` run (``model/ccpe_ref.py``), which
              credits, and every configuration packet or ack        acks taken on that channel                            has no make target
              returns one at once
E4  Minor     The next header cannot follow the refusal in the      The case sends the next header in the cycle after     The ``events`` case (the first packet after each refusal
              next cycle, because three data flits follow           the refused packet's last data flit, with the         takes the released row), and the unit testbench
                                                                    released row the pool's only free row                 ``eco/eco1/ni_rx_refused_tb.sv`` cycle by cycle, which
                                                                                                                          ``make eco-unit-test`` runs at ``7f45af0``
E5  Minor     ``packet_hrow`` is decoded into every bit of the      The plan names these ends, and the ECO script         The sign-off setup check of every level, which times
              release mask, so the new path runs on through         reports their slack at SS before routing. The plan's  these ends now that the term is synthesized with its
              ``free_next[127:104]`` and the engine pool's row      three cells left ``own_row`` 78 ps short at 850 MHz   cone. At ``7f45af0``, ``eco/eco1/eco.tcl`` reports them
              search to ``own_row`` and ``own_ok``, and into the    and 97 ps at 1 GHz                                    on the ECO levels, whose row search held +168.2 and
              release counts, not only to the bitmap                                                                      +53.9 ps routed (``runs/eco1.rst`` sections 4 and 5)
==  ========  ====================================================  ====================================================  ==========================================================

1.6 Review of the 32-transaction derivative
-------------------------------------------

The derivative ``ccpe_txn32`` (``doc/spec.rst`` section 12) was reviewed as
a plan against the requirements and the released RTL, bench, firmware,
layout settings and run records. The RTL, the firmware and the bench were
found to work at 32 entries. The faults found were in how the derivative is
built, proved and placed.

==  ========  ====================================================  ====================================================  ==========================================================
ID  Severity  Failing case                                          Fix                                                   Covered by
==  ========  ====================================================  ====================================================  ==========================================================
D1  Medium    Timing fixes in ``rtl/txn_table.sv``, or new ports    Derivative patches stay off the faulted files where   No patch of ``derivative/txn32`` touches either file, and
              of ``rtl/pe_regs.sv`` for the refusal, would sit in   they can. Where one must change, each such fault      none was needed. ``signoff run --only faults`` on the
              build-folder copies made before the fault patches     gets a build step that writes the copies again from   derivative (``runs/txn32.rst`` section 7)
              ``ack_epoch_ignored`` and ``close_before_write``      the faulted project
              change those files, so ``multicast`` and
              ``directory`` would still pass and ``faults`` fail
D2  Medium    ``flow/settings.tcl`` derives the outline before a    The derivative's settings set the measured cell area  ``layout-check`` on run 38 (345 rows of 8,586 sites, 53.0%),
              level's file is read, so a file that only sets the    and derive the rows, sites, width, height and south   and ``outline-case``, which must fail on the area-only
              cell area keeps 340 rows of 8,494 sites and reads     pin stretch again                                     settings (54.4%), in CI
              54.3% utilization against 53%
D3  Medium    The plan's "frozen RTL of 7b18bfc" leaves out the     The derivative is built from the RTL of ``rtl/``,     The derivative's design takes ``rtl/`` with its own
              macro clock gates of release 1.3 and builds the       gates included, with its own patches                  patches (262 clock gates at synthesis). The power goal of
              ungated block at about 88 mW against 61.9 mW                                                                ``signoff/ccpe_txn32.toml`` passed at 39.54 mW in run 40's
                                                                                                                          recorded sign-off, and the four-state gate probe passed 23
                                                                                                                          of 23 gates in func and bist (``runs/txn32.rst`` 12, 13)
D4  Low       A bitmap form of the refusal proved against ECO 1's   The bitmap form is proved against the derivative's    Not needed: the derivative keeps the RTL's ``row_ok`` form,
              patched RTL at 16 entries differs at the 17th         own RTL with the ``row_ok`` form, both at 32          whose free bitmap keeps +157.1 ps placed (run 38,
              ``TXN_ALLOC``, and a proof of the receive unit        entries                                               ``runs/txn32.rst`` section 5)
              alone fails on the new ports
D5  Low       The plan put the transaction table in the middle      The added registers are expected at the east end,     Density of run 37's global placement against run 25's:
              stretch, but its key flops stand at the east end      and the density of the first placement decides        746 of 786 added table cells and 407 of 629 um2 east of
              (x = 405 to 432 um), where the chains are already     where the added length goes                           x = 360 and 400 um (``runs/txn32.rst`` section 6, with the
              9 to 14 um wide                                                                                             density map and the layout picture)
==  ========  ====================================================  ====================================================  ==========================================================

1.7 Reading of the configuration unit, spare cells and ECO 2
-------------------------------------------------------------

A reading of release 1.4's RTL against ``doc/interface.rst`` found the
configuration defects F1 to F4, present on every level of release 1.5. F1
and F2 were first fixed by the metal-only ECO 2 of release 1.6, and are now
fixed in the RTL copies of the derivative ``ccpe_txn32`` (``doc/spec.rst``
section 13.2). ``ccpe`` and ``ccpe_1ghz`` keep them, and F3 and F4 are
written into the interface document for every level. The plan of the spare
cells and ECO 2 was then reviewed, which gave M1 to M4. The bench runs named
below are those of the derivative's bench copy
(``derivative/txn32/4_engine_control.patch``), and ``make eco2-unit-test``
is the cycle-exact testbench ``eco/eco2/engine_control_tb.sv`` on RTL, which
CI runs.

==  ========  ====================================================  ====================================================  ==========================================================
ID  Severity  Failing case                                          Fix                                                   Covered by
==  ========  ====================================================  ====================================================  ==========================================================
F1  Serious   After ``CONTROL`` = 0, ``running`` stays 1 while ID,  The derivative keeps a start taken while the engine   ``hazards`` (reload inside a MEM hold, a start pending
              EX and MEM empty, and ``start_accept = start &&       stops and takes it when ``running`` falls. ``ccpe``   across a 300-cycle hold, reload inside a handler) and
              !running`` drops the one-cycle start, so the reload   and ``ccpe_1ghz`` keep the defect, and the interface  ``make eco2-unit-test``, both failing on the RTL without
              sequence 0, ``START_PC``, 1 leaves the engine         document tells the host to read ``STATUS`` until      the control patches and passing with them. The bench
              stopped                                               ``running`` is 0 before it writes ``CONTROL`` = 1     also runs on the derivative's netlists in sign-off
F2  Medium    A ``DROPPED`` write forces both counters to zero,     On the derivative the clear loads each counter with   ``multicast`` (an ack drop and a read-data drop met by the
              and an ack, read data or reply dropped in that cycle  the drops of its own cycle. The interface document    write) and ``make eco2-unit-test`` (all three, and read
              is lost                                               gives the outcome on each level                       data with a reply, giving 2)
F3  Medium    Memory accesses in the drain after a stop are         Not changed in RTL on any level, because waiting      Interface document section 8.2
              refused without a sign                                would hold the receive link on the engine's drain,
                                                                    which can wait on the router. The host reads
                                                                    ``STATUS`` until ``running`` is 0
F4  Low       A configuration packet waiting in the receive port    Written into interface sections 3.2 and 9 for every   Interface document; no RTL change
              register at a link drop is discarded, and after a     level
              memory link drop ``EVENT_ADDR`` of a deferred
              ``QUERY`` can show a newer query's address
M1  Serious   A pending start set on ``start && running`` also      The start is kept only while the engine stops         ``hazards``: ``CONTROL`` = 1 to a running engine, then
              holds while the engine runs normally, and the         (``start && running && !fetching``), and the          ``HALT``, the data fatal stop and the fetch fatal stop,
              handler's ``HALT`` or a fatal stop then restarts it   accepted start clears it                              the engine staying stopped. The mutant fails ``hazards``
                                                                                                                          and the unit test
M2  Serious   ``(start || start_pending) && !running`` ignores a    The start is accepted on ``(start || (start_pending   The ``hazards`` sweep of the last write around the fall,
              stop in the cycle in which ``running`` falls, so 0,   && !stop)) && !running``                              with the stop of 0, 1, 0 in that cycle. The mutant fails
              1, 0 starts the engine                                                                                      ``hazards`` and the unit test
M3  Serious   The scan reorder removes every buffer and inverter    The removal skips dont_touch cells, and ``make        ``make spare-check`` on the derivative's routed block
              without a load: on a dont_touch spare it stops, and   spare-check`` counts the spares by kind after         (39 clusters of 13, 507 cells), and its case with one
              without dont_touch every spare is removed             routing                                               spare removed, which fails. The 16-entry levels rebuilt
                                                                                                                          byte for byte at release 1.6
M4  Serious   Incremental routing on the routed database moves      The changed nets are routed on M2 to M4 in a scratch  Sign-off's frozen check of ``ccpe_txn32_eco2``
              neighbours and the clock trunk and cannot be held to  session with every other net held as special wiring,  (``eco/eco2/ccpe_txn32_eco2.toml``, at ``7f45af0``): base
              M4, so the frozen layers would change                 and spliced into the patched DEF                      layers and V4 to V8 and M5 to M9 unchanged, 0 cells added,
                                                                                                                          removed, moved or resized
==  ========  ====================================================  ====================================================  ==========================================================
