..
   ============================================================================
   r9_pin_access.rst : pin access of the turned 2048x39 macros
   ============================================================================

===========================================
Pin Access of the Turned 2048x39 Macros
===========================================

1 Run
=====

The three 2048x39 macros (``u_imem``, ``u_dmem0``, ``u_dmem1``) lie along the
long edges, turned by 90 degrees with their pin side facing the core. Each has
92 signal pins on M4, 0.024 um square and 1.776 um apart, so the three carry
276 signal pins. The trial took the synthesized netlist through the layout
stages to detailed placement (``make layout-place``), whose last step runs the
router's pin access on every instance and a global route of all nets on M1 to
M7. It was repeated with three abstracts of the macro, with the floorplan and
the power grid unchanged.

2 Cause
=======

The kit's abstract obstructs M4 over the whole macro, pins included. After the
turn, the M4 enclosure of an access via (0.046 x 0.024 um) runs along the pin
edge and overlaps that obstruction, so no pin of the turned macros had legal
access.

With the M4 obstruction pulled back 0.1 um from the pin edge, 23 pins of each
macro still had none. These 23 lie in line with the macro's own M4 supply
stripes, which end 0.024 um from the pin edge. The via enclosure then faces the
stripe end at 0.024 um, below the 0.040 um spacing of M4. Upright, the same
pins are reached by a straight M4 wire that runs away from the stripe, which is
why the kit's abstract serves upright macros.

3 Fix
=====

``scripts/macro_abstract.py`` derives the abstract at build time into
``build/ccpe/layout/abstract/``. Its M4 obstruction and the pin-side ends of
its 434 M4 supply stripes start 0.1 um from the pin edge; the signal pins, the
size and the other layers are the kit's. The kit's 2048x39 has no layout of its
own, so the abstract is its only geometry, and layout and sign-off must read the
same derived file. The upright 256x64 and 128x64 macros keep the kit's
abstracts.

4 Results
=========

The pin-access results for the three abstracts are listed below.

==============================================  ======================  ============
Abstract of fakeram7_2048x39                    Pins without access     Global route
==============================================  ======================  ============
Kit                                             276 of 276              not run
M4 obstruction pulled back 0.1 um               69 of 276 (23 a macro)  not run
Obstruction and supply stripe ends pulled back  0 of 276                completed
==============================================  ======================  ============

With the derived abstract, the router's pin-access report reads::

    #scanned instances     = 52474
    #unique  instances     = 1314
    #access points         = 47098
    #stdCellPinNoAp        = 0

The global route then ends with no gcell edge short of tracks. The congestion
report of the last round is below. The totals count tracks above the capacity
left after the 25% reserve that the flow keeps on every signal layer for
detailed routing.

.. code-block:: text

    Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
    M1         138961    15545     11.19%         0 /  0 /   0
    M2         629303   131235     20.85%         1 /  0 /  49
    M3         882737   197982     22.43%         0 /  1 /   2
    M4         668615   222434     33.27%         2 /  0 / 148
    M5         992112   102074     10.29%         0 /  0 /   0
    M6         699901   208488     29.79%         2 /  0 / 184
    M7         741034    90059     12.15%         0 /  0 /   0
    Total     4752663   967817     20.36%         5 /  1 / 383

The 383 tracks over the reserve lie on 352 gcell edges, in the band under the
packet buffer (x 225 to 275 um) and beside the directory macros (x 325 to
350 um), none at the pin edges of the turned macros. The tightest gcell asks
for 103% of what detailed routing fills. On an earlier placement of the same
floorplan, lowering the reserve to 15% on M2, M4 and M6 left 6 edges over it.

5 Open Points
=============

The global route is not yet free of overflow against the 25% reserve. The
crowding is horizontal (M4 and M6 carry most of the demand, M5 and M7 about
10%), as the strip's shape suggests, and detailed routing has not been run to
show whether it clears. The trial used a netlist synthesized before the RTL freeze, at the outline of
the estimated cell area.
