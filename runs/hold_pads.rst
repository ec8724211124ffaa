..
   ============================================================================
   hold_pads.rst : hold pads and repair buffers, runs 16 to 21
   ============================================================================

=====================================
Hold Pads of Runs 16 to 21
=====================================

1 Runs
======

Run 16 is the block of release 1.0, rebuilt byte for byte from a clean
checkout of ``98c2fa8``. Runs 17 to 20 went through ``make layout-final
THREADS=8`` on the same netlist and outline, runs 17 to 19 into
``build/r17`` to ``build/r19`` and run 20 in a second checkout whose only
difference was the setup margin. Run 21 is the release run of
``runs/signoff_closing.rst``. Counts come from ``make hold-pads``
(``scripts/hold_pads.py``) on the routed DEF, and slacks of single links from
``make hold-links`` (``scripts/hold_links.tcl``).

A hold pad is a cell named ``hold*``. The count follows the output of each pad
through any further pads to the pins where the chain ends, and credits the
pad to the first stage DEF that holds it.

2 What run 16 spent
===================

The routed block of run 16 held 7,757 hold pads among its 56,758 placed
cells (59,228 with the 2,470 taps), 647.5 um2 of its 8,581 um2 of standard
cells. They are listed below by the pins where their chains end and by the
stage that added them.

============================  ==========  ============  ============  =====
Ends on                       Clock tree  Global route  Route repair  All
============================  ==========  ============  ============  =====
Scan inputs (SI) only         3,301       1,738         805           5,844
Data inputs (D) only          368         738           99            1,205
Logic                         338         204           3             545
Macro pins                    34          80            1             115
SI and logic                  4           43            0             47
Other mixes                   0           1             0             1
All                           4,045       2,804         908           7,757
============================  ==========  ============  ============  =====

The 115 pads on macro pins are 20 that end on them directly and 95 that end
there through logic-free chains of further pads. The specification's "about
3,000 hold buffers for the macro pins" was wrong, and section 7.3 of
``doc/spec.rst`` now gives these counts.

3 Diagnosis
===========

Each padded link was timed at the fast corner without its pads, by taking
the delay of the pads from its slack, in four views: the clock tree stage's
placement estimate (``7_clock_tree``), the global route stage's estimate
(``8_global_route``), the flow's extraction before the routed-block repair
(``9_detail_route``), and sign-off's fast parasitics of the routed block.
Wire delay between the pads is left in, so the figures lean a little to the
safe side. The table gives the spread over the 4,092 padded links that end
on scan inputs.

==============  ======  =====  =====  =====  =====  =======  ========
View            Min     10%    50%    90%    Max    Under 0  Under 10
==============  ======  =====  =====  =====  =====  =======  ========
Placement       -15.2   -0.7   10.5   18.2   51.5   457      1,929
Global route    -25.3   -3.7   10.2   18.0   77.2   675      2,009
Extracted       -19.5   -2.0   10.7   17.7   64.6   529      1,880
Sign-off FF     -21.3   -2.6   10.3   14.8   61.1   573      1,972
==============  ======  =====  =====  =====  =====  =======  ========

The 6,811 links from one flop to the next that had no pad held 15.8 ps or
more in sign-off, 24.5 ps at the median. Of the 4,092 padded links, 4,069
ran between two leaves of the clock tree, and 1,972 of them read under
10 ps without their pads, because the capturing leaf was clocked later than
the launching one. The chains had been stitched by location before the tree
existed, so about half their links crossed leaves in either direction. The
example of ``u_txn.g_entry[15].key[18]`` to ``u_txn.g_entry[12].key[18]``
crosses the clock gates of two transaction entries, and below their common
buffer the capture side was 13.2 ps longer, derates included.

The other 2,120 padded scan links read 10 ps or more without their pads,
up to 61 ps. The stages padded them for three reasons:

* the clock tree and global route stages aimed at 16 ps, 6 ps above the
  routed block's margin;
* the routed-block repair also pads ends that meet its margin narrowly, and
  put in 908 pads while the worst end already held 12.7 ps;
* one pad adds 14 to 17 ps, so the padded links ended at 29.5 ps at the
  median, against an aim of 10 to 16 ps.

Against sign-off, the global route estimate of these links read within
-2.7 and +4.0 ps on nine links in ten, and the flow's extraction within
-0.1 and +3.1 ps. The placement estimate lay within -1.2 and +4.6 ps on
nine in ten, but its outliers ranged from 72 ps below sign-off to 47 ps
above it. The data inputs tell the same story on fewer links: 202 of the
502 padded ends read under 10 ps without pads.

The 6,141 ``rebuffer*`` cells did not come from setup repair. Of them, 5,712
were added by the repair that runs inside timing-driven global placement,
for fanout, slew and wire length, and 429 by the global route stage's setup
repair. 694 of the first kind drove nothing: placement had buffered the
``scan_en`` net of every scan flop, and the stitch then gave each stretch a
``scan_en`` tree of its own and left the old one without loads. The others
end on logic (4,610), data inputs (359), macro pins (145) and mixes (333).

4 Fixes
=======

The fixes below were made in the flow, each with its reason in the script.

==========================  ==============================================================
Script                      Change
==========================  ==============================================================
``flow/scan_order.tcl``     After the tree, each chain is put in clock-tree order
``flow/scan_order.tcl``     Buffers and inverters without loads are removed after the tree
``flow/clock_tree.tcl``     No hold repair on placement estimates
``flow/settings.tcl``       Hold repair on global routes aims at 14 ps
``tools/route_repair.tcl``  The routed-block repair pads only ends under its margin
``flow/settings.tcl``       Setup repair aims 80 ps above closure
==========================  ==============================================================

The chain order keeps each chain's flops, its first and last flop and so its
stretch and length. Leaves within 3 ps of the latest one left count as
equally late, and the nearest of them comes next, because a strict order of
arrival doubled the chain wire (run 17, 21.3 to 45.7 mm). With the window
the chains hold 26.6 mm of wire, and 17 links have a capture clock over 3 ps
later than their launch, against 761 before.

The dead buffers are removed after the clock tree is built, not at the
stitch. Removing them before detailed placement (runs 17 and 18) moved the
cells that the tree is built on. The trees came out 22 and 43 ps deeper
than run 16's, and setup ended 42 and 61 ps below it. From run 19 on,
stages 1 to 6 are byte for byte those of run 16.

5 Trials
========

The runs below are given as the flow read them after fill, on its own
extraction. Pads count as in section 2.

====  ============================================  ==========  =========  =========  =======  ========
Run   Change from the run before                    Setup (ps)  Hold (ps)  Hold pads  SI only  Overflow
====  ============================================  ==========  =========  =========  =======  ========
16    Release 1.0                                   +74.2       +16.1      7,757      5,844    73
17    Section 4 without the setup margin, strict    +32.3       +10.6      1,677      331      69
      leaf order, scan_en open until the stitch
18    scan_en on the flops from the swap, dead      +12.7       +10.4      1,968      390      195
      tree removed at the stitch
19    Dead tree removed after the tree, leaves      +67.5       +12.7      1,853      566      64
      within 3 ps taken by distance
20    Setup repair aims 80 ps above closure         +103.1      +13.4      2,090      562      83
21    Inverters of dead trees removed too           +104.9      +11.7      2,085      555      229
====  ============================================  ==========  =========  =========  =======  ========

Runs 17 and 18 met the pad targets with room to spare but lost setup to
their deeper trees. Run 19 kept run 16's tree and still ended 6.7 ps below
run 16's setup. In its global route stage, the hold repair and the reroute
took the worst setup slack from +58.9 to +48.6 ps, and the setup repair
after them changed nothing, since 48.6 ps met its 5 ps margin. With a
margin of 80 ps every repair works on the worst paths, and run 20 ended at
+103.1 ps. Run 20 left 309 inverters of the old ``scan_en`` tree in place,
which the sweep passed over, and the sweep now takes inverters as well.

6 Release 1.1 against release 1.0
=================================

Run 21 is the block of commit ``2da26fc``, built in a clean clone and judged
by a full sign-off run that recorded ``runs/signoff.csv``. The release run of
``runs/signoff_release.rst`` rebuilt it byte for byte. The figures of runs 16
and 21 are listed below. Power is that of sign-off on the bench's workload at
TT, and the clock figures come from the clock report on extracted wires
(``make layout-clock-report``).

=======================================  ==============  ==============
Figure                                   Run 16          Run 21
=======================================  ==============  ==============
Hold pads on scan inputs (SI) only       5,844           555
Hold pads on data inputs (D) only        1,205           904
Hold pads on logic                       545             520
Hold pads on macro pins                  115             104
Hold pads on SI and logic                47              2
Hold pads on other mixes                 1               0
Hold pads in all                         7,757           2,085
Rebuffers                                6,141           5,687
Cells that drive nothing                 694             0
Placed cells without taps                56,758          50,343
Standard-cell area without taps          8,581 um2       8,055 um2
SLVT share                               2.89%           5.94%
Power, total                             88.44 mW        88.42 mW
Power, clock                             3.51 mW         3.51 mW
Power, sequential                        4.31 mW         4.31 mW
Power, combinational                     1.45 mW         1.43 mW
Power, leakage                           1.97 mW         1.99 mW
Power, macros                            79.17 mW        79.17 mW
Setup at SS, sign-off                    +85.0 ps        +114.4 ps
Hold at FF, sign-off                     +15.8 ps        +11.0 ps
Hold at FF, flow's extraction            +16.1 ps        +11.7 ps
Clock skew at SS                         32.9 ps         33.9 ps
Clock insertion at SS                    345.4 ps        348.6 ps
Port registers around the mean           10.9 ps         13.3 ps
IR drop, VDD and VSS                     2.65%, 2.69%    2.65%, 2.69%
Global route edges over the reserve      73              229
Router markers                           0               0
Signal wire                              671.4 mm        670.3 mm
=======================================  ==============  ==============

Every target of release 1.1 is met: 555 pads end on scan inputs alone
against at most 1,461, 2,085 pads in all against at most 3,878, setup at SS
is +114.4 ps against at least +85.0 ps, and hold at FF holds +11.7 ps on the
flow's extraction and +11.0 ps in sign-off. The power hardly moved: the
combinational share fell by 0.02 mW and leakage rose by 0.01 mW, while the
setup repair at an 80 ps margin took the SLVT share from 2.89% to 5.94% of
the cells (run 19, at 5 ps, had 1.59%). The global route of run 21 ran 229
edges over the reserve, none of them short of tracks, and the detailed route
left no marker.

``make hold-links`` on run 21, with the fast parasitics of the recording
sign-off run, gives the links as listed below. The 10,368 links that run
from a flop's output straight to the next flop's scan input without a pad
hold 11.0 ps or more in sign-off (26.0 ps at the median). The 394 padded
links that end on scan inputs carry the 555 pads, and 252 of them would
read under 10 ps without them, against 1,972 on run 16.

==============  ======  =====  =====  =====  =====  =======  ========
Padded SI link  Min     10%    50%    90%    Max    Under 0  Under 10
==============  ======  =====  =====  =====  =====  =======  ========
Placement       -11.1   2.7    11.5   19.2   48.3   9        154
Global route    -25.2   -3.8   8.0    14.2   23.3   69       242
Extracted       -17.6   -2.6   8.6    15.0   31.0   64       233
Sign-off FF     -19.1   -3.8   7.9    13.8   28.0   67       252
==============  ======  =====  =====  =====  =====  =======  ========

The worst hold path of run 21 in sign-off is the shift link from
``u_ni_tx.u_flits.g_entry[3].value[2]`` to
``u_ni_tx.u_flits.g_entry[0].value[47]``, positions 500 and 501 of chain 7,
with +11.0 ps and no pad. It runs between the clock gates of two flit
entries, and sign-off has the capture clock 30.8 ps after the launch clock,
derates included. How far apart the order saw the two leaves on the clock
tree stage's estimates was not recorded.

6.1 Worst hold link of run 21
-----------------------------

The chain order did not leave this link late. By the early clock arrivals
that ``flow/scan_order.tcl`` reads, the capture flop
``u_ni_tx.u_flits.g_entry[0].value[47]`` is clocked 0.08 ps before the launch
flop ``u_ni_tx.u_flits.g_entry[3].value[2]`` on the clock tree stage's
placement estimates, and 0.80 ps before it on sign-off's fast parasitics.
Sign-off's 30.8 ps is the capture's late arrival (236.0 ps) against the
launch's early one (205.2 ps). The two clocks part at ``clkbuf_leaf_1_clk``,
and each then runs through its own flit entry's clock gate and four buffers,
about 90 ps to the flop. The hold check gives back the 16.7 ps of
pessimism above the common buffer. The 14.1 ps that remain are the spread
between the early and the late delays of the two branches below it, which
the derates of 0.95 and 1.05 and the slower slews of the late analysis
open. The order compares early
arrivals at both ends, where this spread does not appear, so it counted the
two leaves as equal, and by that measure they are.

The link shows none of the other causes that were tested. It is at positions 500
and 501 of the 683 flops of chain 7, away from the fixed first and last
flops, and all of chain 7 lies in one stretch. Both leaves arrived later
after routing, the launch by 13.8 ps and the capture by 13.1 ps, so the
capture moved from 0.08 to 0.80 ps ahead. The ten worst shift links in
sign-off (+11.0 to +13.7 ps) all cross between two leaves, and on every one
of them the capture clock is within 2 ps of the launch by early arrival in
both views. The links that do capture late hold more. The 78 links over the
window in sign-off hold +17.7 ps or more, and +33.3 ps at the median.

The links of run 21 whose capture clock is more than 3 ps later than their
launch, by early arrival at the fast corner, are counted below among its
10,919 links. The first and last link of each chain start or end at a flop
that the order keeps in place.

========================================  =======  ===========  ==========  ===============================
Arrivals                                  Over     First links  Last links  Worst
                                          3 ps
========================================  =======  ===========  ==========  ===============================
Order's own log, as it read them          17       not logged   not logged  11.9 ps
Clock tree stage, placement estimates     27       6            8           11.83 ps, chain 9, position 0
Sign-off's fast parasitics                78       6            7           19.89 ps, chain 6, position 381
========================================  =======  ===========  ==========  ===============================

The order logged 17 on the arrivals that it read, before the setup repair,
the second round of port buffers and the placement that follow it in the
same stage. The stage's database gives 27 on the same estimates. Of the 78
links in sign-off, 25 were over the window at the clock tree stage as well,
and 53 crossed it later, 47 of them into gated branches, mostly those of
``u_ni_tx.u_flits.g_entry[2]`` (12), ``u_pe.u_core.u_mem_gate`` (9) and
``u_pe.u_store_buffer.g_entry[2]`` (5). From the estimates to sign-off the
flop clocks arrived 10.1 ps later at the median, but single leaves moved
from 12 ps less than that to 11 ps more. The capture flops of the 53
links moved 4.8 ps more than the median on average. On nine links in ten
the difference between capture and launch changed by less than 0.31 ps.

The counts come from ``scripts/scan_link_clocks.tcl``, which lists the
early clock arrival at both ends of every link of ``scan_chains.txt``. It
was run from this checkout on run 21's own layout, routed block and sign-off
folders, kept from the clean clone that built it, and the commands below
give their paths as they stand in that clone::

   PNR="$(make -s --eval 'print-%: ; @echo $($*)' print-PNR THREADS=4)"
   PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 RESULTS_DIR=build/ccpe/layout REPORTS_DIR=build/trace/links \
     SDC_FILE=constraints/ccpe_func.sdc SCAN_CONTROLS_FREE=1 CLOCK_PERIOD_PS=1176 NUM_CORES=4 \
     LINK_STAGE=7_clock_tree LINK_PARASITICS=placement LINK_CHAINS=build/ccpe/layout/scan_chains.txt \
     LINK_WINDOW_PS=3.0 LINK_OUTPUT=build/trace/links/7_clock_tree.tsv $PNR scripts/scan_link_clocks.tcl

   SCAN_CONTROLS_FREE=1 DESIGN_NAME=ccpe CLOCK_PERIOD_PS=1176 \
     LINK_LIBS="$(make -s --eval 'print-%: ; @echo $($*)' print-VIEW_LIBS_FF)" \
     LINK_NETLIST=build/ccpe/final/ccpe.v LINK_SPEF=build/signoff/ccpe/parasitics/FF.spef \
     LINK_SDC=constraints/ccpe_func.sdc LINK_CHAINS=build/ccpe/layout/scan_chains.txt \
     LINK_WINDOW_PS=3.0 LINK_OUTPUT=build/trace/links/signoff_FF.tsv \
     sta -no_init -no_splash -threads 4 -exit scripts/scan_link_clocks.tcl

They print the two summary lines below, and the split by chain end, leaf
and gate was taken from the two tables they write::

   scan link clocks: 10919 links, 27 capture over 3.0 ps later than they launch, worst 11.83 ps at chain 9 position 0
   scan link clocks: 10919 links, 78 capture over 3.0 ps later than they launch, worst 19.89 ps at chain 6 position 381

The hold slacks are those of sign-off's own fast-corner table. The arrivals
that the order itself read were not recorded per link, and the global route
and extracted stages were not counted. How much of the 14.1 ps the derates
make and how much the slews was not split.
