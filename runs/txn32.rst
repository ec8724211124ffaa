..
   ============================================================================
   txn32.rst : derivative with 32 transactions, RTL freeze and placement
   ============================================================================

===============================================
Derivative ccpe_txn32: RTL Freeze and Placement
===============================================

1 Derivative
============

``ccpe_txn32`` is the block of release 1.4 with 32 transaction entries in
place of 16, for a top whose sockets keep more invalidations in flight. It is
built from RTL at 850 MHz in its own outline (``doc/spec.rst`` section 12).
This record covers its sources, the first synthesis, the outline measurement
and the placement runs 37 and 38, up to the derivative's RTL freeze. Clock
tree, routing and sign-off follow in a later record.

The four released levels stay as they were. After every change of this
record, ``make`` on ``ccpe`` and ``ccpe_1ghz`` (to ``final/ccpe.gds``) and
``make final`` on ``ccpe_eco1`` and ``ccpe_1ghz_eco1`` found every content
stamp unchanged and ran no stage, and the four final DEFs kept the SHA-256
sums of the release run of commit ``891652c``, which are those of runs 25,
30, 35 and 36. From a clean clone of commit ``6743477`` with an empty build
folder, ``make route-ccpe route-ccpe_1ghz`` and ``make final`` on both ECO
levels rebuilt all four in 10.5 minutes at 8 threads, and their final DEFs
and netlists came out byte for byte those of the release run. Their GDS
files differ from it only in the dates of the library and structure
headers.

2 Sources and Bench
===================

The derivative's differences are the patches of ``derivative/txn32``.
``entries.patch`` sets ``TXN_ENTRIES`` to 32 in the top and in the bench,
and the other three are links to ECO 1's RTL, bench and model patches. make
applies them in name order to copies in ``build/ccpe_txn32`` with ECO 1's
copy script, so the bench patch comes before the count. The design file
names the copies of ``rtl/ccpe.sv``, ``rtl/ni_rx.sv``, ``tb/ccpe_tb.sv``,
``tb/router_model.sv`` and the model, and takes every other file from
``rtl/`` and ``tb/``. No patch touches ``rtl/txn_table.sv`` or
``rtl/pe_regs.sv``, the files of the fault patches ``ack_epoch_ignored`` and
``close_before_write``.

``signoff run signoff/ccpe_txn32.toml --only lock,design,bench,coverage,mutants``
passed on the derivative's RTL, as listed below.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        15 of 15 items passed, 175 s
   PASS  coverage     3 of 3 items passed, 244 s
   PASS  mutants      2 of 2 items passed, 478 s
           note: survivor 97 (control): rtl/pbuf_arbiter.sv:100: 'ms_pair == 2'(m / 2)' stuck at 1, in the logic of u_pe.u_arbiter.g_macro[7].ms_use
   figures: bench_load_use_distance=2 bench_rx_cycles_per_flit=1 bench_tx_cycles_per_flit=1 bench_dir_cycles_per_lookup=2 bench_dir_decision_cycles=7 bench_cycles=13041 bench_bist_cycles=20489

The throughput, the 7-cycle query decision and the BIST run are those of the
16-entry block. The ``multicast`` run reads ``TXN_ALLOC`` 35 times and fails
unless exactly ``TXN_ENTRIES`` reads return an entry. It then opens, arms
and acknowledges every one of the 32 entries, waits for an ``ACK_DONE`` of
each, and checks that a second ack to each completed entry is dropped and
counted. It passed at 31,058 cycles. The surviving mutant 97 is the one that
sign-off proves equivalent on the released levels.

3 First Synthesis
=================

The first synthesis of the derivative is compared below with the 16-entry
design of release 1.4 (the ECO levels' synthesis of the patched RTL).

=============================  ==========  ==========  ===========
Synthesis                      16 entries  32 entries  Per entry
=============================  ==========  ==========  ===========
Standard cells                 39,145      43,300      260
Flops                          10,935      11,705      48.1
Clock gates                    246         262         1
Combinational cells            27,946      31,293      209
Standard cell area (um2)       6,196.0     6,744.8     34.3
Setup slack estimate (ps)      +0.9        +1.4
=============================  ==========  ==========  ===========

Each entry adds its 32 key flops behind one clock gate, its count, armed,
opened and used bits, and six bits of the completion queue, 48 flops in all,
as the plan expected.

4 Outline Measurement (Run 37)
==============================

Run 37 took the derivative through detailed placement on an outline sized
from the plan's estimate of 7,630 um2 (344 rows of 8,595 sites, 464.130 x
92.880 um). After the scan swap the design held the cells and taps below.

==========================  ==========  ==========
After the scan swap         Cells       Area (um2)
==========================  ==========  ==========
Standard cells              43,300      7,598.0
Taps                        2,513       73.3
Cells and taps              45,813      7,671.3
Macros (abstracts)          15          15,217.1
==========================  ==========  ==========

The outline at 53% and 5:1 follows from these as listed below, and
``flow/ccpe_txn32.tcl`` sets the measured area and derives the rows, sites,
width, height and south pin stretch again.

=========================================  =====================
Step                                       Value
=========================================  =====================
Core area, (7,671.3 + 15,217) / 0.53       43,185.5 um2
Rows, sqrt(43,185.5 / 5) / 0.270 rounded   345 rows, 93.150 um
Sites, 43,185.5 / 93.150 / 0.054 rounded   8,586 sites, 463.644 um
Utilization of the outline                 53.0%
=========================================  =====================

The plan's 344 rows of 8,595 sites came from 7,630 um2. The measured area is
41 um2 larger, so the strip is one row taller and 9 sites shorter. Run 38
rebuilt the layout in this outline and measured 7,671.6 um2 after its scan
swap (2,523 taps), within 0.3 um2 of the figure that set it.

5 Placement Runs
================

Both runs placed the scan flops with their clock gates and timed at SS with
5% OCV, 35 ps of setup uncertainty and ideal clocks, with setup repair
aiming 80 ps above closure as in every layout of the block. The worst paths
are listed below.

===  ======================  ========  ========  ====================================================
Run  Outline                 WNS (ps)  Overflow  Worst path
===  ======================  ========  ========  ====================================================
37   344 x 8,595, plan       +94.7     461       ``u_regs.u_memq.read_ptr[0]`` to ``queue_room[14]``
38   345 x 8,586, measured   +78.9     466       ``u_dmem1`` read data to ``ex_operand_a[4]``
25   340 x 8,494             +72.3     1,083     ``u_regs.u_pool.free[64]`` (16 entries, release 1.3)
===  ======================  ========  ========  ====================================================

Overflow counts the gcell edges over the reserve in the trial global route of
the detailed placement stage, with no edge short of tracks in any run. Run
37 read +57.5 ps in ``bist``, on the fetch address of the engine, and run 38
+79.8 ps. The worst path of run 38 is the data-memory load bypassed into the
EX operand. The next is the directory decision's match (+83.5 ps), as in the
16-entry block.

Setup slack at SS at the placement of run 38 is listed below by the cones
that grow with the transaction count and by the receive unit's release, with
run 25's placement beside it (``make cone-report CONE_STAGE=6_detail_place``).

===================================  ==========  ==========  ==============================================
Cone                                 Run 38      Run 25      Worst end or start in run 38
===================================  ==========  ==========  ==============================================
Allocation bitmap, from              +260.7      +336.5      ``u_txn.used[28]``
Keys, from (matches and reduction)   +264.5      +369.6      ``u_txn.g_entry[29].key[12]``
Opened and used, to (open, close)    +252.0      +198.8      ``u_txn.opened[24]``
Used, to (allocation and close)      +211.2      +186.8      ``u_txn.used[10]``
Ack counts, to (ack decode)          +201.8      +217.1      ``u_txn.count[3][3]``
Armed, to                            +198.3      +156.8      ``u_txn.armed[20]``
Completion queue, to                 +191.9      +134.1      ``u_txn.done_slots[21][2]``
Engine match result, to              +148.4      +217.9      ``u_regs.match_entry[1]``
Row pool free bitmap, to             +157.1      +72.3       ``u_regs.u_pool.free[20]``
Row pool free bitmap, from           +115.9      +121.0      ``u_regs.u_pool.free[41]``
Receive unit registers, to           +174.7      +134.5      ``u_ni_rx.wr_row[1]``
===================================  ==========  ==========  ==============================================

The key match and its reduction lose 105 ps against 16 entries, and the
allocation search 76 ps, but both keep over 260 ps. The engine's match
result loses 70 ps and keeps +148.4 ps. The refusal term of ECO 1 ends in the
free bitmap, which keeps +157.1 ps. ECO runs 31 and 32 found ``row_ok`` too
late for that term in the routed netlist of release 1.3, but a synthesis of
the whole cone places it within budget. The derivative therefore keeps the
RTL's ``row_ok`` form of the refusal, needs no bitmap form and no new ports
of ``pe_regs``, and has no equivalence proof between the two forms to make.
No path needed an RTL change.

6 Density Against the 16-Entry Block
====================================

``scripts/density_map.py`` compares the global placement of run 37 with that
of run 25 (16 entries), binning the placed cells in 4.32 um squares. The
cell area and the transaction table's cells (names ``u_txn.*``, its flops
and clock gates) are listed below by stretch of x from the west end.

==============  ==========  ==========  ========  ============  ============
Stretch (um)    Run 37      Run 25      Added     Table cells   Table cells
                (um2)       (um2)       (um2)     run 37        run 25
==============  ==========  ==========  ========  ============  ============
0 to 40         0.2         0.1         +0.0      0             0
40 to 80        611.8       434.0       +177.8    0             0
80 to 120       707.8       804.3       -96.5     206           94
120 to 160      1,059.1     1,034.9     +24.2     3             17
160 to 200      903.4       881.9       +21.5     0             0
200 to 360      1,634.7     1,540.6     +94.1     1             59
360 to 400      1,574.3     1,574.0     +0.3      256           91
400 to 440      1,488.5     1,145.8     +342.7    1,039         539
440 to 464      64.7        0.0         +64.7     81            0
All             8,044.5     7,415.7     +628.9    1,586         800
==============  ==========  ==========  ========  ============  ============

Of the 786 added table cells, 746 stand east of x = 360 um, where the keys
and counts of run 25 stood, and the east end from x = 400 um takes 407 um2 of
the 629 um2 added. The rest of the table's growth is the completion queue at
x = 80 to 120 um, whose neighbours in the west stretch gave way to it
(-96.5 um2 there, +177.8 um2 at 40 to 80 um). The density map below shows
run 37 over run 25, white at no cells and darkest at the placement density
of 0.62, with the macros in blue.

.. image:: images/txn32_run37_density.png
   :width: 650

The added length therefore goes to the east end, as the plan expected. The
macros keep their x, the north macros move up with the core top by 1.08 um
(run 37) and 1.35 um (run 38), and the south pins spread to the new east
end. Run 38's global placement gave the same picture (+310.8 um2 at 400 to
440 um and +63.1 um2 beyond). The layout of run 37 after detailed placement
is shown below, with the transaction table's flops in orange and the
congestion markers of its trial global route in red.

.. image:: images/txn32_run37_placement.png
   :width: 700

7 Checks
========

The checks below ran on run 38 at commit ``f955aed``.

=======================================  ==========================================================
Check                                    Result
=======================================  ==========================================================
Floorplan and scan (``layout-check``)    Passed: outline 463.644 x 93.150 um, 53.0%, placed 54.2%,
                                         16 chains of 731 to 732 flops, 11,705 scan flops
Bad settings (``layout-check-case``)     Failed on the data memory and the routing layers, as it must
Outline case (``outline-case``)          Failed on the outline, 54.4% and the south pins, as it must
Equivalence, placed netlist              Equivalent to the derivative's RTL
``signoff run --early``                  SIGNOFF PARTIAL, 5 passed: lock, placement (taps),
                                         exceptions, constrained, sdc
Faults (``--only faults``)               Passed, 4 of 4: each fault fails its run on the derivative
=======================================  ==========================================================

The outline case reads the block's settings with only the derivative's cell
area set (``tests/cases/txn32_cell_area_only.tcl``), which keep 340 rows of
8,494 sites. It fails with the lines below, which is finding D2 of the
review.

.. code-block:: text

   FAIL outline: die 463.644 x 93.150 um, settings 458.676 x 91.800 um, aspect 4.98
   FAIL outline utilization: 54.4% of the outline from the settings' cell and macro area, target 53%
   FAIL pins south: 262 pins: outside 352 to 459 um

``signoff run signoff/ccpe_txn32.toml --only faults`` planted each fault
patch of ``signoff/block.toml`` in a copy of the project and ran the
derivative's bench on it. Each failed its named run, which is finding D1 of
the review, with the lines below (paths shortened).

.. code-block:: text

   ack_epoch_ignored     fail run/test=multicast: BENCH FAIL cycle 9994: ack of an old epoch counted
   close_before_write    fail run/test=directory: BENCH FAIL cycle 18254: burst round 0: 8 queries, 7 deferred, 0 unanswered
   dir_macro_stuck_bit   fail run/test=bist,...: BENCH FAIL cycle 20498: bist_fail is 1 after a run without a fault
   upgrade_without_data  fail run/test=upgrade_widened: BENCH FAIL cycle 6282: counterexample 2, upgrade after the bitmap widened
   PASS  faults       4 of 4 items passed, 365 s

8 Cell Count
============

Detailed placement of run 38 holds 50,684 cells and 2,523 taps, 53,207 in
all, against the plan's estimate of about 52,000 (2.3% more). The 16-entry
block held 47,874 at the same stage, so each entry costs 333 placed cells
here, against the 250 of the first synthesis of release 1.0. The entries
cost more since then because the macro clock gates and ECO 1 changed the
logic around them, and placement repairs more of a larger table. The
estimate in ``doc/spec.rst`` section 12.2 is corrected to the measured count.

9 Trial of the Frozen Outline (Run 39)
======================================

Before the die area joins the derivative's limits, run 39 took run 38 on
through the clock tree, routing, fill and GDS with the block's flow
unchanged (``make layout-final LEVEL=ccpe_txn32``, 3.6 minutes), to see that
the frozen outline routes and closes. The whole sign-off run (``signoff run
signoff/ccpe_txn32.toml``, 36 minutes at 8 jobs) and ``make checks`` then
ran on it. This is a trial, not the derivative's sign-off: the run was not
recorded, and its figures are listed only as a check of the outline. The
sign-off run ended as below.

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ccpe_txn32: run once with --record, and commit it
   SIGNOFF FAIL ccpe_txn32 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Every other check passed. The record check fails because the level has no
recorded row, which its release adds once the die area is locked. The
figures of run 39 are listed below against the targets of the 850 MHz block.

==============================  =======================  =================================
Figure                          Target                   Run 39
==============================  =======================  =================================
Setup at SS, sign-off           at least +60 ps          +136.8 ps (flow +121.3 ps)
Hold at FF, sign-off            at least 0               +11.5 ps (flow +12.2 ps)
Power on the workload, TT       at most 61.9 mW          39.54 mW, 30.05 mW in the macros
Static IR drop, worse rail      at most 3%               0.70%
SLVT share                      at most 25%              4.35%
Clock skew at SS, clock report  at most 40 ps            38.9 ps (sign-off's check 29.0 ps)
Clock insertion at SS           at most 450 ps           377.5 ps
Port registers around the mean  within 58.8 ps           9.4 ps
Hold pads                       at most 3,878 (1,461)    2,414 (710 on scan inputs alone)
Scan chains                     16, within 5%            16 of 731 to 732, shifted through
Global route overflow           none short of tracks     34 edges over the reserve, none short
Router and DRC markers          none                     0 and 0
Routed cells                    none given               56,829 with taps, 23,955 um2
==============================  =======================  =================================

The skew of 38.9 ps on extracted wires is 1.1 ps inside its limit, against
34.3 ps on the 16-entry block, and is the figure to watch when the derivative
is routed for its release. Its earliest sink is the clock pin of ``u_dir0``,
18.2 ps before the mean, and its latest a gated flit entry of ``u_ni_tx``.
Nothing else came near its limit.

10 Not Run
==========

The derivative's recorded sign-off, its views and the release bars are not
run. Its die area is not yet among its locked limits.
