..
   ============================================================================
   gating.rst : layout runs of the macro clock gates
   ============================================================================

=====================================
Layout Runs with Macro Clock Gates
=====================================

1 Runs
======

Release 1.3 gates each of the 23 macro clock pins in its wrapper
(``doc/spec.rst`` section 10). Both grades were built from the gated RTL by
``make layout-final THREADS=8``, the 850 MHz block as ``LEVEL=ccpe`` and the
grade as ``LEVEL=ccpe_1ghz``, and judged by ``signoff run --only power``,
the clock report, the macro path report and the flow's own reports. The
runs that decided something are listed below.

====  =========  ==========================================================  ===========================================
Run   Level      Change                                                      Judged by
====  =========  ==========================================================  ===========================================
25    ccpe       Gated RTL on the release 1.2 flow                           power, clock and macro path reports
26    ccpe_1ghz  Gated RTL on the release 1.2 flow                           power, clock and macro path reports
28    ccpe_1ghz  Scan order again after the tree repair on global routes     clock report (skew 42.0 ps, failed)
29    ccpe_1ghz  Delay stages on leaves 12 ps early, scan order again on     full sign-off, floorplan check of CI
                 the routed block                                            (chain stretches, failed)
30    ccpe_1ghz  Chains stitched on legalized positions                      full sign-off (section 5)
====  =========  ==========================================================  ===========================================

Run 25 is also the closing run of the 850 MHz block. After the scan order
changes its stages were run again and gave the same files byte for byte,
because the 850 MHz flow has no tree repair or delay stage. Run 27 was that
rebuild and is not listed apart.

2 First Runs
============

2.1 Gate and enables
--------------------

A timing session on the SS libraries alone, with a 40 ps clock edge and
27 fF on the output, gave the delay from the gate's clock to the pin and the
slew there. The ICGx1 of the plan needs a buffer, while the ICGx8DC drives
the pin alone faster than either pair, so it was chosen.

===================================  ==========  ==========
Gate driving 27 fF at SS             Delay       Slew
===================================  ==========  ==========
ICGx1                                196.4 ps    384.8 ps
ICGx1 and BUFx6f                     84.4 ps     70.1 ps
ICGx2 and BUFx6f                     81.6 ps     70.1 ps
ICGx4                                79.2 ps     102.1 ps
ICGx5                                74.4 ps     85.2 ps
ICGx8DC                              49.7 ps     53.2 ps
===================================  ==========  ==========

The wrapper's assertion was seen to fire in the four-state testbench with
the gate enable of ``u_dmem0`` cut down to the memory-stage port
(``immediate assertion failed`` at ``rtl/sram_2048x39.sv``, and the workload
then stalled). The bench passed on the gated RTL in Verilator and in the
four-state simulator, with the ``bist`` fault run, and the placed netlists
of both grades proved equal to the RTL.

2.2 Clock
---------

The tree builder took each gate's clock pin early, as the plan asked, but it
also moved the gates of the register files and directory ways from their
placed positions (up to 83 um away) to the mouths of the channels that hold
their pins. These channels are under 14 um wide and closed to cells, so the
gates stand 28 to 45 um from their pins. The builder put a BUFx24 (a
BUFx16f at ``u_imem`` and ``u_dmem0``) beside each gate to drive that wire.
The macro pins of the routed blocks are listed below at SS, from the clock
report.

==============================  ==============  ==============  ==============  ==============  ==============
Figure at SS                    Run 21          Run 25          Run 24          Run 26          Run 29
==============================  ==============  ==============  ==============  ==============  ==============
Macro pin slew                  not reported    23.2-44.0 ps    not reported    not kept        24.7-46.4 ps
Gate clock pin ahead of pin     no gate         51.1-69.7 ps    no gate         not kept        52.1-94.0 ps
Macro pins against the mean     -12.5-+8.4 ps   -15.4-+3.6 ps   -8.6-+9.5 ps    -10.4-+13.6 ps  -12.4-+14.6 ps
Skew                            33.9 ps         34.3 ps         34.8 ps         37.7 ps         38.6 ps
Insertion                       348.6 ps        341.7 ps        406.1 ps        373.6 ps        373.9 ps
Port registers from the mean    13.3 ps         12.4 ps         17.4 ps         14.3 ps         13.5 ps
==============================  ==============  ==============  ==============  ==============  ==============

Runs 21 and 24 list the read clock pins of the register files alone. Run
26's pin lines were not kept, because run 28 rebuilt its folder first. In
run 29 the wire of ``u_dir1``'s gate got a delay stage, which makes its lead
94.0 ps and its slew 46.4 ps.

2.3 Enable cones
----------------

The macro path report (``make macro-report``) gives the worst setup at
each gate's enable pin beside its macro's own pins. Every path met in both
modes on both blocks. The worst gate enables of the first runs are listed
below in ps, in ``func``. In ``bist`` every enable is held at 1 by the
ownership flop.

===========  ==========  ==========  ===============================
Macro        Run 25      Run 26      Enable
===========  ==========  ==========  ===============================
``u_dmem1``  +189.1      +124.4      ``dmem_ce[1]``, exact
``u_pbuf4``  +256.6      +135.8      early read, exact write
``u_pbuf7``  +222.1      +146.6      early read, exact write
``u_dmem0``  +277.5      +177.4      early
``u_imem``   +474.8      +319.7      ``imem_ce``, exact
===========  ==========  ==========  ===============================

The early enables left ``u_dmem0`` and the packet-buffer read gates 40 ps
or more above the exact ``u_dmem1`` at 1 GHz, so the margin that the plan
asked for stands. Their cost in duty is in section 3.

3 Power
=======

``signoff run --only power`` on runs 25 and 26 (``build/signoff/p25`` and
``p26``), read by ``scripts/power_table.py`` against the release 1.2
sign-off runs, gave the figures below. Runs 25 and 29 repeat them in the
full sign-off (section 5).

===================  ========  ========  ========  ========
Part (mW)            Run 21    Run 25    Run 24    Run 26
===================  ========  ========  ========  ========
Total                88.42     38.95     103.77    45.61
Macros               79.17     30.05     92.86     35.11
Clock tree           3.51      3.12      4.14      3.58
Registers            4.31      4.31      5.08      5.07
Logic                1.43      1.46      1.69      1.85
Leakage, all cells   1.99      1.99      2.04      2.05
===================  ========  ========  ========  ========

The macro power divides as listed below. The clock pins' energy of each
kind falls with its duty, and leakage and the macro power for IR stay.

========================  =====  ========  ========  ========  ========
Macro power (mW)          Count  Run 21    Run 25    Run 24    Run 26
========================  =====  ========  ========  ========  ========
``fakeram7_2048x39``      3      6.88      2.24      8.09      2.63
``fakeram_256x64``        4      9.15      0.22      10.76     0.26
``fakeregfile_128x64``    8      36.60     1.06      43.05     1.25
Leakage, 15 macros               1.93      1.93      1.93      1.93
Macro power for IR               24.60     24.60     29.03     29.03
All macros                15     79.17     30.05     92.86     35.11
========================  =====  ========  ========  ========  ========

The duty of each pin on the workload, with its gate's and its port's
enable, is given in ``doc/spec.rst`` section 10.4. It is the same on both
grades to 0.001, with a mean of 0.066 over the 23 pins. The instruction
memory fetches in 89.4% of the cycles, under the 90% that would let it stay
ungated. The early read enables of the packet buffer open each read gate in
4.2 to 4.8% of the cycles where the reads themselves take 0.5 to 1.8%, 0.27
of one pin's duty in all, or 0.6 mW at 850 MHz. The early enable of bank 0
opens its gate in two cycles more than the bank is used. The exact enables
were not tried, because the plan's timing case for them stands and the
cost is under 1% of the block's power.

4 Grade's Clock and Scan Order
==============================

Run 28 put the grade's chains in order again after the tree repair on
global routes, where 138 links captured over 3 ps later than they launched
and 29 did after the order. Its routed tree came out at 42.0 ps of skew,
with the earliest sink 15.6 ps before the mean and the latest, a gated
store-buffer entry, 26.4 ps after it. No leaf passed the 17 ps of the delay
stage, which cannot pull a late leaf in, so run 29 put delay stages on the
leaves 12 ps early.

Run 29 first stopped in the route repair stage, where the order was taken
again after the 74 delay stages: ``scan_order: rebuffer1596
(CKINVDCx20_ASAP7_75t_L) stands in a scan link``. Repair had put a clock
inverter into a scan link, which the order's trace did not follow. The
trace now follows clock buffers and inverters too, and the stages that
order the chains hash ``flow/scan_order.tcl``.

===========================================  ============  ============  ============
Figure                                       Run 24        Run 28        Run 29
===========================================  ============  ============  ============
Delay stages on the routed tree              24            0             74
Skew at SS                                   34.8 ps       42.0 ps       38.6 ps
Insertion at SS                              406.1 ps      373.6 ps      373.9 ps
Late links after the order, global route     not taken     29 of 138     29 of 138
Late links after the order, routed block     not taken     not taken     25 of 121
Hold pads, all                               2,238         not counted   1,726
Hold pads on scan inputs alone               585           not counted   113
Setup on the flow's extraction               +80.8 ps      +84.3 ps      +83.2 ps
Hold on the flow's extraction                +10.4 ps      +10.1 ps      +10.0 ps
===========================================  ============  ============  ============

The order after the routed stages removes the hold pads of every link that
it changes (383 cells on run 29), and the repair that follows pads the new
links on extracted wires.

Run 29 passed the full sign-off and every check of ``make signoff``, but
the floorplan and scan check of ``make ci`` failed on its placed block::

   FAIL chain stretches: each chain in its own stretch, largest overlap of neighbours 21.1 um

Global placement had left ``u_ni_tx.net_tx_valid`` inside the closed
channel between ``u_dir2`` and ``u_dir3`` (x 359.0 um), the stitch put it at
the east end of chain 9, and legalization at detailed placement moved it to
x 383.1 um, east of ``u_dir3`` and 21.1 um into chain 10's stretch, against
the 10 um that ``flow/settings.tcl`` allows. Global placement leaves 12 to
13 flops inside halos and closed channels on each grade, and on the 850 MHz
block none of them lies at a stretch boundary (1.8 um at most). Run 30
legalizes the grade's placement before the stitch, so that each chain is
cut from the flops where detailed placement keeps them
(``scan_stitch_legalized`` in ``flow/ccpe_1ghz.tcl``). The 850 MHz block
keeps its stitch and rebuilt run 25 byte for byte.

===========================================  ============  ============
Figure                                       Run 29        Run 30
===========================================  ============  ============
Largest stretch overlap, detailed placement  21.1 um       3.1 um
Cells at detailed placement with taps        48,176        49,105
Delay stages on the routed tree              74            45
Skew at SS                                   38.6 ps       33.9 ps
Insertion at SS                              373.9 ps      399.6 ps
Port registers around the mean, SS and FF    13.5, 11.2    11.7, 10.6
Late links after the order, routed block     25 of 121     39 of 208
Hold pads, all (on scan inputs alone)        1,726 (113)   2,293 (106)
SLVT share of cells                          19.45%        18.15%
Setup on the flow's extraction               +83.2 ps      +84.4 ps
Hold on the flow's extraction                +10.0 ps      +10.2 ps
Overflow, stage total                        51 edges      93 edges
===========================================  ============  ============

The legalized stitch changed every later stage of the grade. Detailed
placement added 929 cells more than run 29's, and the routed block 567
hold pads more, which were not traced cell by cell.


5 Release Runs Against Release 1.2
==================================

The routed blocks of commit ``4803564`` (runs 25 and 29) were judged in
full, each with the record written::

   signoff run signoff/ccpe.toml -D build=COPY -j 7 --record
   signoff run signoff/ccpe_1ghz.toml -D build=COPY -j 7 --record

Both ended ``SIGNOFF PASS`` with 29 checks passed (not applicable: frozen,
antenna, rebuilt, levels, record), in 46 and 45 minutes side by side. The
850 MHz block rebuilt run 25 (flow setup +123.0 ps, hold +10.3 ps, 167
overflow edges) and the grade rebuilt run 29 (+83.2 ps, +10.0 ps, 51 edges).
Run 30, which replaced run 29 (section 4), was judged and recorded the same
way and passed (29 checks, 45 minutes). The release runs
(``signoff_release.rst`` section 6) built both grades again from clean
checkouts, byte for byte. The closing runs of the two releases are compared
below for each grade. Slack, power, IR drop, cells and area come from
sign-off, skew, insertion and window from the project's clock report at SS,
pad counts from ``make hold-pads``, the input hold without drivers from the
views' read-back (``views.rst`` section 10), and the late shift links from
``scripts/scan_link_clocks.tcl`` on sign-off's FF parasitics.

==========================================  ==============  ==============  ==============  ==============
Figure                                      Run 21 (1.2)    Run 25 (1.3)    Run 24 (1.2)    Run 30 (1.3)
==========================================  ==============  ==============  ==============  ==============
Grade                                       850 MHz         850 MHz         1 GHz           1 GHz
Power on the workload at TT                 88.42 mW        38.95 mW        103.77 mW       45.51 mW
  macros                                    79.17 mW        30.05 mW        92.86 mW        35.11 mW
  clock tree                                3.51 mW         3.12 mW         4.14 mW         3.37 mW
  registers                                 4.31 mW         4.31 mW         5.08 mW         5.08 mW
  logic                                     1.43 mW         1.46 mW         1.69 mW         1.96 mW
  leakage, all cells                        1.99 mW         1.99 mW         2.04 mW         2.07 mW
Macro clock pins, 2048x39 (3)               6.88 mW         2.24 mW         8.09 mW         2.63 mW
Macro clock pins, 256x64 (4)                9.15 mW         0.22 mW         10.76 mW        0.26 mW
Macro clock pins, 128x64 (8)                36.60 mW        1.06 mW         43.05 mW        1.25 mW
Macro leakage and power for IR              26.53 mW        26.53 mW        30.96 mW        30.96 mW
Mean clock pin duty, 23 pins                1 (free)        0.066           1 (free)        0.066
Setup at SS, func and bist                  +114.4 ps       +144.2 ps       +76.3 ps        +85.3 ps
Hold at FF, sign-off                        +11.0 ps        +10.3 ps        +9.5 ps         +6.0 ps
Hold at FF, flow's extraction               +11.7 ps        +10.3 ps        +10.4 ps        +10.2 ps
Least input hold at FF without drivers      +8.4 ps         +13.3 ps        +7.1 ps         +6.8 ps
Hold pads (on scan inputs alone)            2,085 (555)     1,661 (482)     2,238 (585)     2,293 (106)
Shift links capturing over 3 ps late        78              65              171             41
SLVT share of cells                         5.94%           5.85%           13.49%          18.15%
Placed cells without taps                   50,343          49,173          50,560          50,706
Standard-cell area                          8,054.7 um2     7,955.0 um2     8,113.5 um2     8,085.1 um2
Static IR drop, VDD                         2.65%           0.67% (4.7 mV)  1.83%           0.46% (3.2 mV)
Static IR drop, VSS                         2.69%           0.68% (4.8 mV)  1.83%           0.46% (3.2 mV)
Clock skew at SS                            33.9 ps         34.3 ps         34.8 ps         33.9 ps
Clock insertion delay at SS                 348.6 ps        341.7 ps        406.1 ps        399.6 ps
Port registers around the mean, SS          13.3 ps         12.4 ps         17.4 ps         11.7 ps
Overflow on M6, first and repaired route    22, 57 edges    30, 36 edges    65, 82 edges    27, 36 edges
Overflow, stage total                       229 edges       167 edges       68 edges        93 edges
Router markers, DRC beyond stock, LVS       0, 0, clean     0, 0, clean     0, 0, clean     0, 0, clean
==========================================  ==============  ==============  ==============  ==============

The gates take the power of each grade to 44% of release 1.2's (56% less at
850 MHz, 56% less at 1 GHz), against the 30% that the release asked for.
What remains in the macros is their leakage and the fixed power that
sign-off adds for the IR analysis, 26.53 and 30.96 mW, and the clock pins
of the instruction memory, which fetches in 89% of the cycles. The rest of
the block moved by less than 0.5 mW, apart from the clock tree, which lost
the load of the macro pins to the gates. The drop fell with the current, to
a quarter of release 1.2's on each grade. Setup rose by 29.8 ps at 850 MHz and
9.0 ps at 1 GHz. The worst paths are now from ``u_dir.check_raw`` to
``u_dir.decide_match`` (run 25) and from ``mem_rsp_valid`` into
``u_mif_rx.in_data`` (run 30), neither through a macro, and the change was
not traced term by term. Hold at FF in sign-off fell on the grade to
+6.0 ps, on a shift link into ``u_pe.u_store_buffer.g_entry[1].entry_data[14]``,
against +10.2 ps on the flow's extraction of the same block. The grade's
late shift links fell from 171 to 41, because its chains are now put in
order after the last clock stage (section 4), and its pads on scan inputs
alone from 585 to 106. The grade's SLVT share rose from 13.49% to 18.15%,
under the 25% limit, and where the repair spent it was not traced. The
input hold of runs 21 and 24 is that of their views with the SDC of each
corner (``views.rst`` section 9), as for runs 25 and 30.

6 Not Checked
=============

The macros have typical timing and power views only, so the macro power,
the drop it causes and every path through a macro are estimates. The duty
and the saving hold for the bench's workload, not for a top's traffic. The
exact enables of ``u_dmem0`` and of the packet-buffer reads were not tried
in layout, and neither was a gate beside each pin of the register files and
directory ways, whose channels are closed to cells. Run 26's pin figures and
the overflow and area of runs 26 and 28 were lost when later runs rebuilt
their folders. The differences in setup and in the grade's SLVT share
between the releases were not traced to their paths. The grade's sign-off
hold at FF (+6.0 ps) is 4.2 ps below the flow's on its own extraction, on a
shift link, and was not traced either. The sign-off's mutation check leaves
a control mutant of ``ni_rx`` alive (``signoff/block.toml``), which only the
project's unit testbench catches. Only the grade stitches its chains on
legalized positions. The 850 MHz block keeps the stitch of run 25, in which
global placement leaves 12 flops inside halos and closed channels, none of
them at a stretch boundary.
