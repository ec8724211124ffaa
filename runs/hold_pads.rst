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

=========================  ==================================================
Script                     Change
=========================  ==================================================
``flow/scan_order.tcl``    After the tree, each chain is put in clock-tree
                           order, late leaves first
``flow/scan_order.tcl``    Buffers and inverters without loads are removed
                           after the tree
``flow/clock_tree.tcl``    No hold repair on placement estimates
``flow/settings.tcl``      Hold repair on global routes aims at 14 ps
``tools/route_repair.tcl`` The routed-block repair pads only ends under its
                           margin
``flow/settings.tcl``      Setup repair aims 80 ps above closure
=========================  ==================================================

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

====  ==========================================  ==========  =========  =========  ====  ========
Run   Change from the run before                  Setup (ps)  Hold (ps)  Hold pads  SI    Overflow
====  ==========================================  ==========  =========  =========  ====  ========
16    Release 1.0                                 +74.2       +16.1      7,757      5,844 73
17    Fixes of section 4 but the setup margin,    +32.3       +10.6      1,677      331   69
      strict leaf order, scan_en open until
      the stitch
18    scan_en on the flops from the swap, dead    +12.7       +10.4      1,968      390   195
      tree removed at the stitch
19    Dead tree removed after the tree, leaves    +67.5       +12.7      1,853      566   64
      within 3 ps taken by distance
20    Setup repair aims 80 ps above closure       +103.1      +13.4      2,090      562   83
====  ==========================================  ==========  =========  =========  ====  ========

Runs 17 and 18 met the pad targets with room to spare but lost setup to
their deeper trees. Run 19 kept run 16's tree and still ended 6.7 ps below
run 16's setup. In its global route stage, the hold repair and the reroute
took the worst setup slack from +58.9 to +48.6 ps, and the setup repair
after them changed nothing, since 48.6 ps met its 5 ps margin. With a
margin of 80 ps every repair works on the worst paths, and run 20 ended at
+103.1 ps. Run 20 left 309 inverters of the old ``scan_en`` tree in place,
which the sweep passed over, and the sweep now takes inverters as well.
