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
====  ===========================================  =============  =========  ========  =========  ==============  =====  ==========

The records behind the runs are ``r14_clock_tree.rst`` (runs 1, 4, 6 and 8),
``global_route_reserve.rst`` (runs 2 and 3), ``detail_route_pin_edges.rst``
(runs 3 to 8) and ``signoff_timing_layout.rst`` (runs 4 and 8). Run 6 is
given at the global route stage, because its final stage was later rebuilt on
a new netlist, where it became run 8. Runs 1 to 3 kept the first reserve and
netlist, and the global route rows of runs 2 and 3 count edges, as the later
ones do.
