..
   ============================================================================
   global_route_reserve.rst : global route overflow and track reserve
   ============================================================================

=====================================
Global Route Overflow
=====================================

1 Run
=====

The global route stage (``make layout-global-route``) routes the clocked block
on M1 to M7, repairs design rules, setup and hold on the routed estimates, and
routes again. The first run kept 25% of the tracks of every layer in reserve,
as the placement stages do, and routed the nets touched by the repair
incrementally.

2 Failing result
================

The router ended with every edge inside its real capacity but far over the
reserve, all of it horizontal::

   [INFO GRT-9010] 1287 gcell edges exceed the adjusted capacity by 1464 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (265.6, 35.3) (267.9, 37.6) um: 108% of what detailed routing can fill; 0.9% of the die is above 100%.
   M4              668615        234359           35.05%             2 /  0 / 662
   M6              699901        218442           31.21%             2 /  0 / 560

The congestion report put the overflow in the middle channel at x = 225 to
275 um and 325 to 350 um, y = 20 to 50 um, between the packet buffers and
``u_dir`` on the north edge and ``u_dmem1`` on the south edge. Every wire
between the engine, the network interface and the memory interface passes
there. The incremental route after the repair raised the overflow to 1,474
tracks.

3 Diagnosis and fix
===================

M5 to M7 carry no cell pins, and over the macros they are the only routing
layers, so a quarter of their tracks held back for pin access was spent for
nothing. The routing stages now keep 10% of M5 to M7 in reserve and 25% of M1
to M4. The repaired netlist is routed again in full, after which a short
incremental repair of setup and hold follows on the new routes. A reserve of
20% on M1 to M4 as well left 2 edges over, but doubled the share of the die
that the router judged too full for detailed routing (1.9% to 3.6%), so it was
not kept.

The global route figures are listed below.

=============================================  ============  ============  ==============
Reserve and reroute                            Over reserve  Short of      Too full for
                                               (tracks)      tracks        detailed route
=============================================  ============  ============  ==============
25% on all layers, incremental reroute         1,474         0             0.9%
10% on M5 to M7, incremental reroute           424           0             not read
10% on M5 to M7, full reroute                  22            0             1.9%
20% on M1 to M4, 10% on M5 to M7, full         2             0             3.6%
=============================================  ============  ============  ==============

The stage fails on any edge short of tracks, which the router reports without
``-allow_congestion``, and counts the edges over the reserve for the run table.
The overflow against the reserve is not zero. Detailed routing of the same
layout left 48 violations, none in the middle channel (see
``detail_route_pin_edges.rst``).
