..
   ============================================================================
   txn32.rst : derivative with 32 transactions, from RTL freeze to sign-off
   ============================================================================

=========================================================
Derivative ccpe_txn32: RTL Freeze, Placement and Sign-off
=========================================================

1 Derivative
============

``ccpe_txn32`` is the block of release 1.4 with 32 transaction entries in
place of 16, for a top whose sockets keep more invalidations in flight. It is
built from RTL at 850 MHz in its own outline (``doc/spec.rst`` section 12).
This record covers its sources, the first synthesis, the outline measurement
and the placement runs 37 and 38, up to the derivative's RTL freeze
(sections 2 to 8), then the trial run 39, the clock skew trace, the routed
run 40, its sign-off, checks and views, and the release run (sections 9 to
17).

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

10 Clock Skew Trace (Runs 25, 39 and 40)
========================================

Run 39 read 38.9 ps of skew at SS on extracted wires, against 34.3 ps on the
16-entry block's run 25. ``make layout-clock-trace`` traced every register
and macro clock pin of both routed blocks back to the clock port, cell by
cell (``scripts/clock_trace.tcl``), on extracted wires and on the clock tree
stage's placement estimates, from which the builder balanced the tree, and
``scripts/clock_trace.py`` compared the traces as below. Run 25's traces were
taken from its final and clock tree databases, which the release run rebuilt
byte for byte. Arrivals are the midpoint of the early and late edge at SS,
as the project's clock report takes them.

=====================================  ======================================  ========================================  ========================================
Figure                                 run 25                                  run 39                                    run 40
=====================================  ======================================  ========================================  ========================================
Sinks                                  10,958                                  11,728                                    11,728
Mean arrival (ps)                      322.9                                   356.8                                     356.8
Earliest to latest (ps)                307.5 to 341.7                          338.6 to 377.5                            345.2 to 377.6
Skew (ps)                              34.3                                    38.9                                      32.4
Skew on estimates (ps)                 20.2                                    20.5                                      20.5
Tree cells                             1,525                                   1,740                                     1,742
Tree wire (um)                         27,881                                  36,041                                    36,092
Stages from port to sink               9: 7,016, 10: 3,894, 11: 48             10: 3,098, 11: 7,726, 12: 904             10: 3,098, 11: 7,724, 12: 906
Trunk cells                            x 0.1, x 130.8                          x 0.1, x 153.0                            x 0.1, x 153.0
Trunk wire, port to branch cells (um)  249.6                                   284.0                                     284.0
Branch cells                           x 239.3 at 87.7 ps, x 248.6 at 88.0 ps  x 278.2 at 102.0 ps, x 280.5 at 102.1 ps  x 278.2 at 101.9 ps, x 280.5 at 102.0 ps
=====================================  ======================================  ========================================  ========================================

Trunk, branch and stages:

* **Trunk.** The clock enters at the west pin, in the middle of the strip's
  height in both outlines. The builder's trunk is two buffers, the root at
  the pin and one 153.0 um east (130.8 um on the 16-entry block), and it
  branches at x = 278 to 281 um, 46 to 49 um east of the strip's centre at
  231.8 um. Run 25 branched at 239 to 249 um, 10 to 19 um east of its centre
  at 229.3 um. The trunk wire grew from 249.6 to 284.0 um, and the branch
  cells take the clock 14.2 ps later (102.0 against 87.7 ps).
* **Stages.** Every path has one stage more, 10 to 12 against 9 to 11, and
  the tree has 29% more wire (36.0 against 27.9 mm) for 7% more sinks. The
  mean arrival rose by 33.9 ps and the latest by 35.8 ps, so the skew kept
  its share of the insertion delay (10.3% against 10.0%).
* **The tree as built.** On the builder's placement estimates the skew is
  20.5 ps against 20.2 ps: the tree was balanced as well as the 16-entry
  block's. The 4.6 ps came after routing, on the two ends below.

The earliest and latest sinks of run 39, with their offset from the mean on
extracted wires and on the builder's estimates:

===================================================  ===========  =====  =====  ===========  =================
Sink                                                 x, y (um)    Depth  Gated  Offset (ps)  On estimates (ps)
===================================================  ===========  =====  =====  ===========  =================
``u_dir0.u_macro/clk``                               298.0, 51.1  11     yes    -18.2        -4.8
``u_dir1.u_macro/clk``                               322.7, 51.1  11     yes    -16.3        -3.5
``u_pbuf5.u_macro/rclk``                             253.9, 59.5  12     yes    -11.5        -2.1
``u_ni_tx.u_flits.g_entry[2].value[5]$_DFF_P_/CLK``  198.6, 35.6  11     yes    +20.6        +3.3
``u_ni_tx.u_flits.g_entry[2].value[7]$_DFF_P_/CLK``  196.9, 35.6  11     yes    +20.7        +3.4
``u_ni_tx.u_flits.g_entry[2].value[6]$_DFF_P_/CLK``  197.4, 36.5  11     yes    +20.7        +3.4
===================================================  ===========  =====  =====  ===========  =================

For run 25 the same table reads:

===============================================  ===========  =====  =====  ===========  =================
Sink                                             x, y (um)    Depth  Gated  Offset (ps)  On estimates (ps)
===============================================  ===========  =====  =====  ===========  =================
``u_pbuf2.u_macro/rclk``                         217.7, 58.2  10     yes    -15.4        -5.7
``u_dir2.u_macro/clk``                           339.5, 49.8  9      yes    -11.8        -2.7
``u_pbuf0.u_macro/rclk``                         190.0, 58.2  10     yes    -11.8        -6.3
``u_pe.u_core.mem_store_value[22]$_DFF_P_/CLK``  353.5, 27.0  9      yes    +17.9        +4.3
``u_pe.u_core.mem_store_value[21]$_DFF_P_/CLK``  353.3, 27.3  9      yes    +18.0        +4.3
``u_pe.u_core.mem_store_value[31]$_DFF_P_/CLK``  348.2, 27.0  9      yes    +18.8        +6.3
===============================================  ===========  =====  =====  ===========  =================

* **Early end.** The clock pins of ``u_dir0`` and ``u_dir1`` arrive 13.4 and
  12.9 ps earlier on routed wires than the builder estimated, as they did on
  run 25 (16.2 and 15.5 ps), where they stood at -11.6 ps. In run 39 the
  builder had placed them 4.8 and 3.5 ps before the mean, so they ended at
  -18.2 and -16.3 ps. Their gates hang on one BUFx16f leaf whose net runs
  132.7 um along the directory row (path below); in run 25 each had its own
  leaf of 7.7 um. This is the estimate error on the macro clock pins in the
  closed channels that ``flow/settings.tcl`` describes, not a change of the
  clock plan.
* **Late end.** The gated flit entry 2 of ``u_ni_tx`` holds 130 registers.
  In run 25 they spread over x = 259 to 389 um around their gate at 331 um.
  In run 39 the table took the east end and they spread over x = 189 to
  388 um, with the gate at 292 um, so the gate's own tree runs 184 um and
  106 um nets west to reach them (path below) and they arrive 17.3 ps later
  than estimated, at +20.7 ps. Run 25's latest sinks, a gated
  ``mem_store_value`` group of the engine, stood at +18.8 ps.

Path of ``u_dir0.u_macro/clk`` in run 39:

=======================  ===================  ===========  =======  ========  ================
Cell                     Master               x, y (um)    In (ps)  Out (ps)  Wire driven (um)
=======================  ===================  ===========  =======  ========  ================
``clkbuf_0_clk``         BUFx24_ASAP7_75t_L   0.1, 46.4    4.3      31.7      154.0
``clkbuf_1_0_0_clk``     BUFx12f_ASAP7_75t_L  153.0, 44.5  51.7     82.2      130.0
``clkbuf_2_1_0_clk``     BUFx12f_ASAP7_75t_L  280.5, 42.7  102.1    130.6     25.8
``clkbuf_3_2_0_clk``     BUFx8_ASAP7_75t_L    304.8, 42.4  132.8    160.9     17.2
``clkbuf_4_4__f_clk``    BUFx6f_ASAP7_75t_L   290.6, 41.9  162.2    182.5     1.4
``clkbuf_5_5_0_clk``     BUFx6f_ASAP7_75t_L   290.8, 41.6  182.6    199.9     0.5
``clkbuf_6_5_0_clk``     BUFx12f_ASAP7_75t_L  291.3, 41.0  200.1    215.5     2.0
``clkbuf_7_2__f_clk``    BUFx6f_ASAP7_75t_L   291.7, 42.7  215.7    231.9     2.7
``clkbuf_leaf_65_clk``   BUFx16f_ASAP7_75t_L  292.8, 44.8  232.3    260.0     132.7
``u_dir0.u_macro_gate``  ICGx8DC_ASAP7_75t_R  312.7, 48.3  267.9    296.2     0.6
``clkbuf_0__12671_``     BUFx24_ASAP7_75t_L   314.2, 48.6  296.3    322.9     45.2
=======================  ===================  ===========  =======  ========  ================

Path of the latest flit entry register in run 39:

=====================================================  ===================  ===========  =======  ========  ================
Cell                                                   Master               x, y (um)    In (ps)  Out (ps)  Wire driven (um)
=====================================================  ===================  ===========  =======  ========  ================
``clkbuf_0_clk``                                       BUFx24_ASAP7_75t_L   0.1, 46.4    4.3      31.7      154.0
``clkbuf_1_0_0_clk``                                   BUFx12f_ASAP7_75t_L  153.0, 44.5  51.7     82.2      130.0
``clkbuf_2_1_0_clk``                                   BUFx12f_ASAP7_75t_L  280.5, 42.7  102.1    130.6     25.8
``clkbuf_3_2_0_clk``                                   BUFx8_ASAP7_75t_L    304.8, 42.4  132.8    160.9     17.2
``clkbuf_4_4__f_clk``                                  BUFx6f_ASAP7_75t_L   290.6, 41.9  162.2    182.5     1.4
``clkbuf_leaf_1_clk``                                  BUFx12f_ASAP7_75t_L  291.5, 42.4  182.7    200.5     7.5
``u_ni_tx.u_flits.g_entry\[2\].g_gated.u_gate.u_icg``  ICGx1_ASAP7_75t_R    291.8, 40.8  201.0    231.1     0.9
``clkbuf_0__12593_``                                   BUFx24_ASAP7_75t_L   292.5, 41.6  231.3    265.3     183.8
``clkbuf_2_0_0__12593_``                               BUFx6f_ASAP7_75t_L   241.5, 35.4  279.9    305.6     3.8
``clkbuf_3_0__f__12593_``                              BUFx12f_ASAP7_75t_L  238.3, 35.4  306.0    329.6     106.3
``clkbuf_leaf_2__12593_``                              BUFx4_ASAP7_75t_L    204.3, 35.4  334.1    375.7     21.9
=====================================================  ===================  ===========  =======  ========  ================

**Conclusion.** The clock plan followed the new outline. The west pin sits
in the middle of the new height, the trunk rule, layers, leaf span and
buffer list carry over, no setting was tied to the 16-entry outline, and the
tree came out as balanced on estimates as the block's. The trunk runs 46 to 49 um
past the strip's centre, as the builder places its branch cells, and in both
runs east of centre, so the plan's branch at the centre is not kept exactly
by either. The 4.6 ps are the routed-wire error on the directory's macro
clock pins (2.8 ps more at the early end) and a gated flit entry that
placement spread 69 um further west (1.9 ps more at the late end). The
longer trunk and the added stage raise every arrival alike and do not enter
the skew, except as the larger spread of a deeper tree.

**Fix (run 40).** A delay stage cannot pull a late leaf in, so the fix is at
the early end, with the mechanism that the 1 GHz grade uses for the same
estimate error. ``flow/ccpe_txn32.tcl`` sets ``clock_balance_early_ps`` to
12.0, so that on the routed block each leaf whose earliest sink arrives more
than 12 ps before the mean gets a copy of its driver ahead of the routed
repair (``flow/clock_balance.tcl``). Run 40 rebuilt every stage from the
floorplan with the changed settings file: stages 1 to 9 came out byte for
byte those of run 39, and the route repair stage logged:

.. code-block:: text

   clock balance: mean 356.7 ps, sinks from 338.6 to 377.4 ps, skew 38.8 ps
   clock balance: clknet_0__12671_ (1 sinks, 18.2 ps before the mean) gets BUFx24_ASAP7_75t_L
   clock balance: clknet_0__12673_ (1 sinks, 16.3 ps before the mean) gets BUFx24_ASAP7_75t_L
   clock balance: 2 delay stages
   clock balance: after, mean 356.7 ps, sinks from 345.2 to 377.4 ps, skew 32.1 ps

On the final block the project's clock report read 32.4 ps of skew (before:
38.9 ps), 377.5 ps of insertion and 9.3 ps for the port registers at SS.
Each stage copies the macro's own BUFx24 and adds about 32 ps, so the two
directory pins now arrive 13.7 and 9.9 ps after the mean rather than before
it; they stay inside the range that the flit entry sets, and the macro path
report meets every macro path with them (section 13). The early end is now
the read clock of ``u_pbuf5`` at -11.6 ps and the late end the same flit
entry at +20.8 ps.

11 Routed Run 40
================

Run 40 is ``make layout-final LEVEL=ccpe_txn32`` at 8 threads from the
frozen RTL and outline, with the settings of section 10. It took 5.0
minutes from the floorplan to GDS. The stages read as below, slack in ps
over SS and FF, on placement estimates at the tree, on global routes, and on
extracted wires from detailed routing on.

=====================  =========  =========  ================================================
Stage                  Setup      Hold       Note
=====================  =========  =========  ================================================
Detailed placement     +78.9      -          as run 38, byte for byte
Clock tree             +105.2     -18.6      hold left to the routing stages
Global route           +94.7      +14.1      34 edges over the reserve, none short of tracks
Route repair           +111.6     +10.0      2 delay stages, chains put in order again
Finish (fill)          +111.6     +10.0      hold +10.03 ps at three decimals
=====================  =========  =========  ================================================

The worst setup path is the engine's load result into the next fetch
address (``u_pe.u_core.mem_rd[4]`` to ``fetch_pc[6]``), and the worst hold a
shift link into ``u_mif_tx``'s flit entry 1. The routed block holds 53,777
cells and 2,523 taps, 56,300 in all (run 39: 56,829), with 23,912 um2 of
cell area. The router left no marker after fill. The delay stages re-ordered
the scan chains, so the route repair stage destroyed and rerouted the changed
scan nets, as on the 1 GHz grade. Hold repair left 1,911 pads, 205 of them on
scan inputs alone (run 39: 2,414 and 710).

The layout picture below is drawn from the final DEF by ``make
layout-picture-final LEVEL=ccpe_txn32 PICTURE_MARK='^u_txn\.'``
(``scripts/layout_picture.py``). The transaction table is drawn in orange:
its entries at the east end beside the memory interface and its completion
queue at x = 100 to 130 um.

.. image:: images/txn32_run40_layout.png
   :width: 700

12 Sign-off of Run 40
=====================

``signoff run signoff/ccpe_txn32.toml -j 8 --record`` judged run 40 in 34
minutes and wrote the derivative's figures to ``runs/signoff.csv`` (commit
``46e9049``). A first call with both ``--release`` and ``--record`` was
refused before it ran, with ``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``, so the figures were
recorded in a run of their own and the release bars are judged by the
release run of section 16. The run ended as below.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    6 of 6 items passed, 60 s
   PASS  grid         7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 91 s
   PASS  lvs          7 of 7 items passed, 386 s
   PASS  crossings    4 of 4 items passed, 513 s
   PASS  equiv        6 of 6 items passed, 532 s
   PASS  parasitics   3 of 3 items passed, 799 s
   PASS  electrical   19 of 19 items passed, 800 s
   PASS  slack        54 of 54 items passed, 802 s
   PASS  corners      14 of 14 items passed, 802 s
   PASS  bench        15 of 15 items passed, 806 s
   PASS  rtl          7 of 7 items passed, 1003 s
   PASS  coverage     3 of 3 items passed, 1007 s
   PASS  routing      5 of 5 items passed, 1060 s
   PASS  power        3 of 3 items passed, 1069 s
   PASS  ir           2 of 2 items passed, 1229 s
   PASS  macros       15 of 15 items passed, 1269 s
   PASS  gatesim      24 of 24 items passed, 1459 s
   PASS  exceptions   3 of 3 items passed, 1490 s
   PASS  constrained  26 of 26 items passed, 1490 s
   PASS  clocks       15 of 15 items passed, 1491 s
   PASS  sdc          29 of 29 items passed, 1492 s
   PASS  drc          3 of 3 items passed, 1733 s
   PASS  mutants      2 of 2 items passed, 1790 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       4 of 4 items passed, 264 s
   SIGNOFF PASS ccpe_txn32: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Lines of its report (``build/signoff/ccpe_txn32/report.json``):

.. code-block:: text

   goals   die_area_um2      43188 (at most 43189)
   goals   power_mw          39.542 (at most 61.9)
   goals   bench_max_bist_cycles  20489 (at most 45000)
   slack   setup/func/SS     0.12552 ns, u_pe.u_core.mem_rd[4]$_DFF_P_/QN to u_pe.u_core.fetch_pc[6]$_DFFE_PP_/D
   slack   hold/func/FF      0.008611 ns, u_pbuf3.op_data[1]$_DFF_P_/QN to u_pbuf2.bypass[28]$_DFF_P_/SI
   slack   setup/shift/SS    8.6448 ns, scan_in[15] to u_txn.g_entry[28].key[5]$_DFF_P_/SI
   ir      drop/VDD          0.69471 % (at most 3), 4.86 mV at u_pbuf1.u_macro
   ir      drop/VSS          0.69957 % (at most 3), 4.9 mV at u_pbuf0.u_macro
   clocks  port_skew/func/SS/clk  0.0091554 ns (at most 0.0588); 0 of 617 port registers over
   gatesim synth/... and final/... 24 runs, each passes from seed1, seed2, seed3, ones
   mutants control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The ``bist`` mode reads the same setup and hold as ``func``. The gate
simulation ran the locked bench's 12 runs, the ``events`` run with ECO 1's
overrun case among them, on the synthesized and on the final netlist.

13 Project Checks of Run 40
===========================

``make checks LEVEL=ccpe_txn32`` ran on the final database in 6.3 minutes
and passed. It now holds, besides the block's checks, the floorplan and scan
check on the routed DEF with its two bad cases, and the BIST sweep on the
final netlist (``derivative/txn32/derivative.mk``).

* **Scan shift:** 16 chains of 731 to 732 flops shifted through in 988
  cycles, at most 0.1% from the mean (``SCAN PASS``).
* **Four-state reset:** ``XCHECK PASS`` in func and bist, 23 of 23 gate
  probes each; both bad netlists failed as they must.
* **SLVT:** 2,363 cells, 4.39% (limit 25%).
* **Clock report:** skew 32.4 ps, insertion 377.5 ps, port registers 9.3 ps
  at SS (5.4 ps at FF); the late port register case failed as it must.
* **Macro paths:** every macro path and gate enable met in func and bist
  (``doc/test.rst`` section 6.2); the late clock and the late gate enable
  failed as they must, the second on ``u_pbuf3.u_write_gate`` alone.
* **Hold pads:** 1,911 against 3,878, 205 on scan inputs alone against
  1,461; a tenth of the count failed as it must.
* **Floorplan and scan:** every item passed on the routed DEF, with 55.4%
  placed utilization once its 87,797 fill and decap cells are left out, 16
  chains traced and the neighbouring stretches sharing at most 1.8 um. The
  bad settings and the area-only settings failed as they must. On the placed
  DEF of run 40 the check's chain wiring fails, because the chain file
  follows the order that the tree and route repair stages put the chains in
  after placement, so the routed DEF is the one it reads.
* **BIST:** 16 runs on the final netlist, the fault-free run and one stuck
  bit in each of the 15 macros, all passed, each BIST run 20,489 cycles.

``make test-grade LEVEL=ccpe_txn32`` wrote the derivative's tables of
``doc/test.rst`` section 6 from the same database: the BIST sweep on the
patched RTL and on the final netlist, the macro paths and the scan chains.

14 Hand-off Views of Run 40
===========================

``make views LEVEL=ccpe_txn32`` built the GDS, LEF, netlist, Liberty and SPEF
at SS, TT and FF and the SDC of func, shift and bist at each corner, and
``make views-check`` and ``make views-check-case`` passed. The views' own
timing, without port drivers, read:

=======  ========  ========  =======================================  ==============================
Corner   Setup     Hold      Reference register (offset from mean)    Least input hold, no driver
=======  ========  ========  =======================================  ==============================
SS       +113.2    +31.5     ``u_regs.dir_address[6]`` (+0.06)        +32.0 (``scan_in[5]``)
TT       +290.4    +18.9     ``u_dir.command_payload[14]`` (+0.07)    +18.0 (``scan_in[5]``)
FF       +359.9    +10.0     ``u_regs.u_class0.g_entry[1].value[4]``  +7.7 (``scan_in[5]``)
                             (-0.01)
=======  ========  ========  =======================================  ==============================

The least input hold on the router link at FF is +21.0 ps
(``net_rx_flit[117]``). Of the 1,090 port checks a corner, no Liberty model
read more than 0.29 ps more optimistic than the flat netlist, and one read
more than 5 ps pessimistic, the setup of ``mem_req_ready`` (171.00 against
182.42 ps at SS). The abstract matched the DEF and GDS. Every bad case failed as it must: a pin moved by 0.1 um, a
port 10 ps slower, a SPEF without ``clk``, the FF reference at a clock gate
(32.3 ps from the mean), the FF shift constraints beside the SS func
constraints, and a swapped pin order. The pin tables of
``doc/integration.rst`` section 12.2 were written from the final DEF
(``make pins-doc LEVEL=ccpe_txn32``) and are those of run 38.

15 The 16-Entry Block against the Derivative
============================================

Run 35 is the 850 MHz block of release 1.4 (``ccpe_eco1``), run 40 the
derivative, each with its recorded sign-off run.

==============================  =========================  =========================  ===========================
Figure                          Target                     Run 35 (16 entries)        Run 40 (32 entries)
==============================  =========================  =========================  ===========================
Die                             the level's frozen area    458.676 x 91.800 um        463.644 x 93.150 um
Die area                        at most 43,189 um2 (40)    42,106.5 um2               43,188.4 um2
Cells at detailed placement     about 48,000 / 53,200      47,874 with taps           53,207 with taps
Cells routed, without taps      none given                 49,211                     53,777
Setup at SS, sign-off           at least +60 ps            +144.2 ps                  +125.5 ps
Hold at FF, sign-off            positive                   +10.3 ps                   +8.6 ps
Hold at FF, flow                at least +10 ps            +10.3 ps                   +10.0 ps
Input hold without a driver     at least 0                 +13.3 ps (``scan_in[2]``)  +7.7 ps (``scan_in[5]``)
Shift setup at SS               at least 0                 +8,519 ps                  +8,576 ps
Power on the workload, TT       at most 61.9 mW            38.95 mW                   39.54 mW
Power in the macros, TT         bound 26.5 mW              30.05 mW                   30.05 mW
IR drop, VDD and VSS            at most 3% per rail        0.67% and 0.68%            0.69% and 0.70%
SLVT share                      at most 25%                5.92%                      4.39%
Clock skew at SS (report)       at most 40 ps              34.3 ps                    32.4 ps
Clock skew at SS (sign-off)     none given                 29.9 ps                    28.9 ps
Clock insertion at SS           at most 450 ps             341.7 ps                   377.5 ps
Port registers around the mean  within 58.8 ps             12.4 ps                    9.3 ps
Scan chains                     16, within 5%              16 of 683 to 684           16 of 731 to 732
Hold pads (on scan inputs)      at most 3,878 (1,461)      1,661 (482)                1,911 (205)
BIST run                        at most 45,000 cycles      20,489                     20,489
Throughput, lookups, decision   1 flit, 2 cycles, 7        1, 2, 7                    1, 2, 7
Load-use distance               at most 2                  2                          2
Router markers, DRC, LVS        0, 0, clean                0, 0, clean                0, 0, clean
==============================  =========================  =========================  ===========================

The derivative draws 0.59 mW more on the workload, all outside the macros.
Its setup margin is 18.7 ps less, on an engine path that the table does not
touch, and its insertion delay 35.8 ps more, from the longer trunk and the
added stage of section 10.

16 Release Run
==============

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` ran from a clean clone of
commit ``80d15d2``, with ``build`` linked to an empty folder, from 22:33 to
00:45 UTC, 2 h 11 min. It routed both grades side by side, then built and
signed off the derivative and the four released levels two at a time, each
followed by ``make checks``. The five final DEFs came out byte for byte
those of runs 25, 30, 35, 36 and 40, and so did the ECO netlists and the
derivative's final netlist. The sign-off lines were as below, and the record
check passed 21 of 21 figures on each level.

.. code-block:: text

   SIGNOFF PASS ccpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ccpe_txn32: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ccpe_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ccpe_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS ccpe_1ghz_eco1: 31 passed; not applicable: antenna, rebuilt, levels

``make checks`` passed on every level with every bad case: scan shift, the
four-state reset check, the SLVT share, the clock report, the macro path
report and the hold pad count on all five, the BIST sweep of the netlist and
both equivalence steps on the ECO levels, and on the derivative the
floorplan and scan check on the routed DEF with its two bad cases and the
BIST sweep of the final netlist. CI (``.ci/run``) passed from a clean clone
of ``7ad55d4`` with only the system ``PATH`` and an empty ``HOME`` in 10.1
min, with the release run beside it.

17 Weaknesses and What Was Not Done
===================================

* The delay stage copies the leaf's driver, a BUFx24 on each directory
  macro pin, and adds about 32 ps where 6.2 and 4.3 ps would have met
  the 12 ps bound. The two pins went from 18.2 and 16.3 ps before the mean to
  13.7 and 9.9 ps after it. The skew limit holds, and the macro paths meet
  their targets, but the correction is coarse.
* The late end is untouched: the gated flit entry 2 of ``u_ni_tx`` stays
  20.8 ps after the mean, because placement spread its 130 registers over
  199 um (130 um on the 16-entry block), and a delay stage cannot pull a
  leaf in. The gate's placement was not changed.
* The builder branches the trunk 46 to 49 um east of the strip's centre,
  where the plan puts the branch at the centre. No setting places the
  branch, and the 16-entry block branched east of centre too.
* Hold at FF is +8.6 ps in sign-off (16-entry block +10.3 ps) and +10.03 ps
  in the flow, 0.03 ps above the flow's target. The least input hold
  without a driver is +7.7 ps at ``scan_in[5]``, against +13.3 ps on the
  16-entry block. The setup margin at SS is 18.7 ps below the 16-entry
  block's, on an engine path.
* The floorplan and scan check reads the routed DEF in ``make checks``. On a
  placed DEF it holds only until the clock tree stage rewrites the chain
  file, which CI's order keeps but a later rerun of ``layout-check`` does
  not.
* Sign-off's DRC ran on 94 of the die's 470 windows, and takes the macros
  as their LEF pins. The macros have typical views only.
* Sign-off refuses ``--release`` together with ``--record``, so the figures
  were recorded by a run of their own and the release bars judged by the
  release run.
* CI runs the derivative's bench, flow to detailed placement, floorplan and
  outline checks, equivalence and early check, not its coverage, mutants or
  routed stages, which ran in the sign-off runs above.
* ``flow/ccpe_txn32.tcl`` repeats five derivation lines of
  ``flow/settings.tcl``, and the derivative reuses ``eco/eco1/copies.py``, so
  that the released levels' inputs stay byte for byte.
