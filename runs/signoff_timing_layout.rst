..
   ============================================================================
   signoff_timing_layout.rst : timing and layout sign-off of routed block
   ============================================================================

=====================================
Timing and Layout Sign-off
=====================================

1 Run
=====

The routed block in ``build/ccpe/final`` was checked with
``signoff run signoff/ccpe.toml --only timing,layout -j 8 --out build/signoff/p3``,
first on run 4 and then on run 8 of ``table.rst``, and run 13 with
``--out build/signoff/p4``. The other groups were not
run. Paths through the macros are estimates, because their timing views are
typical only.

2 First block (run 4)
=====================

Placement, grid, macros, parasitics, corners, clocks, constraints and
exceptions passed. Four checks failed::

   FAIL  electrical   fail port_buffers: 185 ports meet logic with no buffer or pad between: mem_rsp_data[0], ...
   FAIL  slack        fail setup/func/SS: -0.13272 ns (at least 0), scan_in[10] to u_mif_tx.u_flits.g_entry[2].value[126]$_DFF_P_/SI; 3 of 25136 endpoints miss
   FAIL  routing      48 markers: M5 flit pins on supply straps, packet buffer pin edges, slivers between macros
   ERROR power, ir    the design's bench: there is no file tb/ccpe_tb_faults_pkg.sv

Global placement removes every buffer of synthesis, those at the ports too,
so the clock tree stage now puts a buffer on every switching port first. The
scan input path crossed 440 um of the strip through six small inverters that
no repair had timed, because the flow reads the functional constraints with
the setup of ``scan_in`` false. It met in run 8, where the port buffer drives
that wire. The routing markers led to the floorplan changes of
``detail_route_pin_edges.rst``. The bench file was missing from the work tree
at the time, which layout does not mend.

3 Current block (run 8)
=======================

Every check of the two groups passed but routing, and antenna, which has no
rules in ASAP7. The routing check found 53 markers, the router's own 46 seen
with the sign-off's rules::

   FAIL  routing      3 of 15 items passed, 1100 s
           fail rules/Short/M6: 28 ... _12343_ and net14681 at 325.140 79.312 um and 25 more
           fail shorts: 25 shorts: VDD to _11881_ on M4 at 234.427 58.332 um, VDD to _11950_ on M4 at 245.501 59.052 um, ...

Of these, 34 lie on M6 over ``u_dir1`` in the neck at x = 325 to 350 um, and
the rest at the pin edges of ``u_pbuf3`` and ``u_pbuf4`` and beside two cells.
Neither is mended yet (``detail_route_pin_edges.rst``). The skew of 49.1 ps
that sign-off reports also misses the specification's 40 ps, though the
sign-off clock check itself passed (``r14_clock_tree.rst``).

The sign-off figures of both blocks are listed below.

==========================  ===============  ===============
Figure                      Run 4            Run 8
==========================  ===============  ===============
Setup slack, SS             -132.7 ps        +62.1 ps
Hold slack, FF              +10.5 ps         +4.8 ps
Clock latency, SS           not read         326.3 ps
Clock skew                  not read         49.1 ps
Clock pin slew              not read         31.0 ps
Port register skew          not read         13.8 ps
Router violations           48               53
Static IR drop              not run          2.13%
Utilization                 not read         59.0%
Verdict of the groups       FAIL (4 checks)  FAIL (routing)
==========================  ===============  ===============

DRC and LVS of the GDS, and every group other than timing and layout, were
not run here.

4 Frozen outline (run 13)
=========================

Run 13 has the neck caps, the 20 um clock leaves and the outline frozen at
458.68 x 91.80 um, on the netlist with 16 transaction entries. Placement,
grid, macros, parasitics, slack, corners, power and IR drop passed. Two
checks failed::

   FAIL  electrical   18 of 19 items passed, 664 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: net_tx_ready
   FAIL  routing      3 of 11 items passed, 1018 s
           fail shorts: 11 shorts: VDD to _11136_ on M4 at 234.427 59.388 um, VDD to _11152_ on M4 at 234.427 61.692 um, ...

No marker lay in the directory neck. The routing markers are those at the
facing pin edges of ``u_pbuf3`` and ``u_pbuf4`` (``neck_density.rst``), and
two single faults beside cells. The port ``net_tx_ready`` had its buffer in
run 8, and why the netlist with 16 entries leaves it without one was not
looked into.
The clock, constraint, exception and SDC checks passed, and the verdict was
``SIGNOFF FAIL ccpe (not signed off): 12 passed; failed: routing,
electrical``. The skew of 42.6 ps from ``scripts/clock_report.tcl`` still
misses the specification's 40 ps (``r14_clock_tree.rst``).

The figures of run 13 are listed below beside those of run 8. Those of run
13 other than the router's markers and the verdicts are the flow's own, with
extracted wires, because sign-off's figures had not been read.

==========================  ===============  ===============
Figure                      Run 8            Run 13
==========================  ===============  ===============
Setup slack, SS             +62.1 ps         +44.9 ps
Hold slack, FF              +4.8 ps          +15.0 ps
Clock skew, SS              49.1 ps          42.6 ps
Clock insertion, SS         357.7 ps         412.5 ps
Port register skew          13.8 ps          14.7 ps
Router violations           53               44
Markers in the neck         34               0
Verdict of routing          FAIL             FAIL
Verdict of electrical       PASS             FAIL (1 port)
==========================  ===============  ===============
