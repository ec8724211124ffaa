..
   ============================================================================
   table.rst : layout runs from clock tree to GDS
   ============================================================================

=====================================
Layout Runs
=====================================

Every run below took the synthesized netlist through the layout stages at
THREADS=8. Setup and hold are the worst slacks over the slow and fast corners,
on placement estimates at the clock tree stage, on global routes at the global
route stage and on extracted wires once routed. Overflow counts the global
route edges over the reserve, because no run had an edge short of tracks. The
DRC count is the router's after fill. Area is the cell area with buffers,
without fill.

====  ===========================================  =============  =========  ========  =========  ==============  =====  ==========
Run   Change                                       Stage reached  WNS (ps)   TNS (ps)  Hold (ps)  Overflow        DRC    Area (um2)
====  ===========================================  =============  =========  ========  =========  ==============  =====  ==========
1     Macro clock pins hung after the tree         clock tree     +44.7      0         +10.0      not run         -      23,754
2     Reserve 25% on every layer                   global route   +58.7      0         +11.3      1,326 edges     -      23,934
3     Reserve 10% on M5 to M7, full reroute        detail route   +11.3      0         -0.6       21 edges        1,094  23,974
4     Pin columns midway between M5 tracks         final          +25.8      0         +5.9       41 edges        48     23,982
5     Builder skew limit 20 ps                     final          +36.0      0         +9.3       27 edges        105    23,980
6     Pairs 0.05 um apart, pins clear of straps    global route   +66.1      0         +11.2      170 edges       6      not read
7     Buffer on every port                         final          +37.8      0         +10.3      218 edges       22     24,020
8     As run 7 on the current netlist              final          +61.4      0         +3.9       810 edges       46     24,165
9     Directory neck capped, leaves within 20 um   final          +79.8      0         +14.6      119 edges       10     24,229
10    Both necks capped, builder skew 12 ps        final          +32.8      0         +1.4       43 edges        4      24,368
11    As run 10 on 16 transaction entries          final          +28.8      0         +4.4       84 edges        3      23,836
12    Frozen outline, routed tree repair tried     detail route   +38.6      0         +16.0      248 edges       42     23,550
13    Upright macro pins on M4 tracks              final          +44.9      0         +15.0      248 edges       44     23,550
14    M8 at 0.6 um, inputs rebuffered, M5 blocked  final          +20.0      0         +6.0       44 edges        4      23,725
15    Signals from M2, repair on routed wires      final          +62.2      0         +14.6      51 edges        0      23,735
16    Tree rule on every clock level               final          +74.2      0         +16.1      73 edges        0      23,870
17    Chains in tree order, hold on routed wires   final          +32.3      0         +10.6      69 edges        0      23,285
18    As run 17, dead scan_en tree cut at stitch   final          +12.7      0         +10.4      195 edges       0      23,327
19    Run 16 placement, leaves in 3 ps windows     final          +67.5      0         +12.7      64 edges        0      23,320
20    Setup repair aims 80 ps above closure        final          +103.1     0         +13.4      83 edges        0      23,377
21    Dead inverters removed too (release 1.1)     final          +104.9     0         +11.7      229 edges       0      23,344
22    1 GHz grade on the 850 MHz flow              final          +80.5      0         +11.9      262 edges       0      23,479
23    Grade: tree from BUFx6f, repaired, straps    final          +77.7      0         +10.6      68 edges        0      23,398
24    Grade: delay stages on early leaves          final          +80.8      0         +10.4      68 edges        0      23,398
25    Macro clock gates (release 1.3)              final          +123.0     0         +10.3      167 edges       0      23,244
26    Grade: macro clock gates                     final          +81.7      0         +10.5      not kept        -      not kept
28    Grade: scan order after tree repair on GR    final          +84.3      0         +10.1      not kept        -      not kept
29    Grade: delay stages 12 ps early, reordered   final          +83.2      0         +10.0      51 edges        0      23,326
30    Grade: chains stitched on legal positions    final          +84.4      0         +10.2      93 edges        0      23,374
31    ECO 1 on run 25, plan's three cells          final          -78.1      -315.9    +10.3      not run         0      not kept
32    ECO 1 on run 30, plan's three cells          final          -97.3      -249.9    +10.2      not run         0      not kept
33    ECO 1 on run 25, refusal from the bitmap     final          +123.0     0         +10.3      not run         0      not kept
34    ECO 1 on run 30, refusal from the bitmap     final          +15.4      0         +10.2      not run         0      not kept
35    ECO 1 on run 25, SLVT cells (release 1.4)    final          +123.0     0         +10.3      not run         0      23,251
36    ECO 1 on run 30, SLVT cells (release 1.4)    final          +53.9      0         +10.2      not run         0      23,381
37    Derivative, 32 entries, estimated outline    detail place   +94.7      0         not run    461 edges       -      23,381
38    Derivative in its measured outline           detail place   +78.9      0         not run    466 edges       -      23,414
39    Derivative, trial of the outline to GDS      final          +121.3     0         +12.2      34 edges        0      23,955
40    Derivative, delay stages on early leaves     final          +111.6     0         +10.0      34 edges        0      23,912
41    Derivative, spares planned on placed cells   final          +94.7      0         +10.1      44 edges        0      23,981
42    Spares planned on the free area              final          +122.4     0         +10.1      49 edges        0      23,999
43    Spares off the closed channels               final          +109.2     0         +10.1      38 edges        0      24,005
44    Spares held through improve_placement        final          +97.9      0         +10.2      50 edges        0      23,952
45    ECO 2 from 16 spares of run 44, metal only   final          +97.9      0         +10.2      not run         0      23,952
46    850 MHz block, repaired RTL                  final          +89.6      0         +10.2      78 edges        0      23,783
47    1 GHz grade, repaired RTL                    final          +70.5      0         +10.1      221 edges       0      23,809
48    Derivative, repaired RTL                     final          +107.4     0         +11.6      189 edges       0      24,621
====  ===========================================  =============  =========  ========  =========  ==============  =====  ==========

The records behind the runs are ``r14_clock_tree.rst`` (runs 1, 4, 6, 8 and
9 to 13), ``global_route_reserve.rst`` (runs 2 and 3),
``detail_route_pin_edges.rst`` (runs 3 to 8), ``neck_density.rst`` (runs 8
to 13), ``signoff_timing_layout.rst`` (runs 4, 8 and 13),
``signoff_repairs.rst`` (run 14), ``route_closure.rst`` (runs 15 and
16) ``hold_pads.rst`` (runs 16 to 21), ``grade_1ghz.rst`` (runs 22 to 24),
``gating.rst`` (runs 25 to 30), ``eco1.rst`` (runs 31 to 36) and
``txn32.rst`` (runs 37 to 39).
Runs 22 to 24 are the 1 GHz grade, timed at 1,000 ps on its own synthesized
netlist, and runs 23 and 24 carry its power grid (``grid_1ghz.rst``). Run 6 is
given at the global route stage, because its final stage was later rebuilt on
a new netlist, where it became run 8. Runs 1 to 3 kept the first reserve and
netlist, and the global route rows of runs 2 and 3 count edges, as the later
ones do. Runs 9 and 10 used the netlist with 32 transaction entries, and
runs 11 to 21 the one with 16, which has 770 fewer clock sinks. Runs 12 to
21 have the outline frozen at 458.68 x 91.80 um. Run 12 gives the slack of
its global route, because it was stopped in detailed routing.
Runs 25 to 30 carry the macro clock gates of release 1.3
(``gating.rst``). Runs 31 to 36 are functional ECO 1 on the routed blocks of
runs 25 and 30 (``eco1.rst``). Their slacks are the ECO stage's on
extracted wires, the new nets were routed incrementally with no global route
of the whole block, and the DRC count is the router's on the changed nets.
Runs 37 and 38 are the derivative ``ccpe_txn32`` with 32 transaction
entries (``txn32.rst``), taken to detailed placement. Their slack is the
placement stage's at SS with ideal clocks, their overflow that of the trial
global route of that stage, and their area the cell area with macros at
detailed placement. Run 39 is a trial of run 38's outline to GDS, not yet
the derivative's release. Run 40 is the derivative's release run: run 39
with a delay stage on each clock leaf more than 12 ps early on the routed
block, which took the skew from 38.9 to 32.4 ps (``txn32.rst`` section 10).
Runs 41 to 44 give the derivative spare cells (``eco2.rst``). Run 41 left
51 port and clock buffers beyond the 25 um reach of a cluster, run 42 split
two clusters in channels closed to cells, and run 43 let six spare flops
drift from their clusters; run 44 is the spare-cell base of release 1.6. Run
45 is ECO 2 on run 44, wired from its spares and routed on M2 to M4, so its
figures are those of the ECO stage's read-back of the spliced block.
Runs 46 to 48 lay out every level again from the repaired RTL of release
1.7, which carries ECO 1's header row return in ``rtl/`` and ECO 2's engine
control in the derivative's patches, with the chains stitched on legalized
positions (``relayout.rst``).
Run 27 rebuilt run 25 after a flow change that left the 850 MHz block byte
for byte the same, and is not listed. The overflow, DRC
count and area of runs 26 and 28 were not kept, because later runs rebuilt
their folders first.
