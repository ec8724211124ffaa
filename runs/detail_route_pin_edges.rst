..
   ============================================================================
   detail_route_pin_edges.rst : router violations at macro and block pins
   ============================================================================

=====================================
Router Violations at Pin Edges
=====================================

1 Run
=====

The detailed route stage (``make layout-detail-route``) routes the block after
a global route without edges short of tracks, fills the rows, and counts the
router's violations again with the fill in place.

2 Packet buffer pin edges
=========================

The first route ended with 1,094 violations, and the count had stopped
falling::

   Violations left: 498 Metal Spacing on M4, 210 Lef58SpacingEndOfLine on M4, 153 Lef58EolKeepOut on M4, 106 Corner Spacing on M4, 78 Short on M4, ...
     25 at ( 289.90 72.05 ) - ( 289.96 73.37 ): pins or wires hemmed in by obstructions or supply wires

946 of them lay along the pin edges of three of the eight 128 x 64 macros
(``u_pbuf4`` at x = 245.5, ``u_pbuf5`` at 262.2 and ``u_pbuf7`` at 290.0 um),
along the whole 33.6 um of each edge, between the pins and the ends of the
macro's own M4 supply stripes, which stop 0.048 um inside the edge. The pin
column of each failing macro lay within 0.008 um of an M5 track, and that of
every clean one but ``u_pbuf1`` 0.016 um or more away. On a track the router
puts the access via on the pin itself, and its M4 enclosure then comes within
spacing of the stripe ends.

A trial moved the three macros by 0.016 to 0.032 um, off the tracks, and kept
the rest of the routed database. The router then left 25 violations. The
floorplan now puts the pin column of every upright macro midway between two M5
tracks. The first version left 0.008 um slivers between the macros of a pair,
whose M1 to M3 obstructions broke spacing (13 violations). Keeping the pairs
abutted put one pin column 0.016 um off a track, and ``u_pbuf3`` then failed
along its whole edge (100 violations). The macros of a pair now stand 0.05 to
0.1 um apart, so that both pin columns lie midway.

3 Pins on supply straps
=======================

The next route left 48 violations. 15 of them were flit and credit pins on the
north edge whose M5 pin lay on or beside an M5 supply strap, which runs up to
the die edge::

   Metal Spacing            M5   190.540  90.569  net:net_rx_credit[1] net:VDD

The floorplan now puts the north and south pins on M5 tracks at least 0.1 um
clear of every strap pair, spread evenly over the free tracks of their stretch
in the same order.

4 Middle of the strip
=====================

With a buffer on every port and the current netlist (run 8), the router left
46 violations, 27 of them on M6 over ``u_dir1`` at x = 324 to 336 um::

   Violations left: 23 Short on M6, 4 Lef58EolKeepOut on M6, 3 Cut Spacing on V5, ...

The global route had put 810 edges over the reserve, most of them in the neck
at x = 325 to 350 um between ``u_dir1`` and ``u_dir2`` on the north edge and
the east end of ``u_dmem1`` on the south edge, which every wire to the memory
interface crosses. A trial with 25% reserve on M5 to M7 there too cleared the
M6 shorts but left 40 violations elsewhere, so it was not kept. This is open.

5 Results
=========

The router's counts are listed below.

===  ==============================================  ==================
Run  Layout                                          Router violations
===  ==============================================  ==================
3    First route                                     1,094
     Trial, three macros moved off the M5 tracks     25
4    Pin columns midway between M5 tracks            48
5    Pairs abutted, one pin column 0.016 um off      105
6    Pairs 0.05 um apart, pins clear of straps       6
7    As run 6, buffer on every port                  22
8    As run 7, current netlist                       46
===  ==============================================  ==================

A second call of the router on the routed block of run 6 left the same 6.
