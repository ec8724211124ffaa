..
   ============================================================================
   signoff_full.rst : full sign-off run on routed run 13
   ============================================================================

=====================================
Full Sign-off of Run 13
=====================================

1 Run
=====

Routed run 13 (commit ``07cf46c``, frozen RTL with 16 transaction entries,
frozen outline) was copied to ``build/snap2`` and judged in full, every group
in all three modes at the slow, typical and fast corners::

   signoff run signoff/ccpe.toml -D build=build/snap2 -j 6 --out build/signoff/full2

It took 60 minutes. The verdict was::

   SIGNOFF FAIL ccpe (not signed off): 23 passed; failed: gatesim, routing, drc, lvs, electrical, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

2 Failures
==========

The failing items and their causes are listed below.

==========  ======================================================================  ==================================================================================
Check       Report line                                                             Cause and state
==========  ======================================================================  ==================================================================================
gatesim     ``synth/test=protocol: fails from seed2, ones: ... no memory request``  Handlers read data-memory words never written; fixed in the firmware (``d24f1df``)
routing     ``shorts: 11 shorts: VDD to _11136_ on M4 at 234.427 59.388 um ...``    Pin access at the u_pbuf3 and u_pbuf4 edges; fixed in run 14
drc         ``rule/M6.W.2: 480 of 'Max. vertical width of M6 : 640nm'``             0.8 um grid via pads; 0.6 um straps in run 14
lvs         ``shorts: 2 shorts: VDD to _11136_ ..., VSS to _13609_ ...``            The routing shorts above
electrical  ``port_buffers: 1 ports meet logic with no buffer ...: net_tx_ready``   Port buffer removed by setup repair; fixed in run 14
record      ``runs/signoff.csv has no row for ccpe``                                No recorded run yet; recorded since
==========  ======================================================================  ==================================================================================

The DRC deck ran on 92 of the 460 windows of the die. 49,036 markers lay in
16 rules that stock blocks break too and were not judged. The router's own
count after sign-off's rules was 35 markers.

3 Figures
=========

The main figures of the run are listed below.

==============================  =====================
Figure                          Value
==============================  =====================
Setup slack, func and bist, SS  +60.2 ps
Setup slack, shift, SS          +8,636 ps
Hold slack, every mode, FF      +10.1 ps
Clock latency, SS               400.0 ps
Clock skew (sign-off)           44.7 ps
Port register skew              22.1 ps
Utilization                     55.9%
Placed cells, no taps or fill   53,040
Cell area                       8,261 um2
Power (workload, typical)       88.4 mW
Static IR drop                  2.20%
Line coverage                   99.4%
Branch coverage                 97.5%
Mutants caught                  96.7% (control 85.0%)
==============================  =====================

The macros have typical timing views only, so every path through them, and
the power and IR drop figures, are estimates. The power of the macros is what
their Liberty and the specification's per-macro figures give.

4 Not run on the later block
============================

Run 14 mended the grid via pads, the port buffer and the packet-buffer pin
edges, and passed electrical, slack, clocks and IR drop, with one routing
marker left (``signoff_repairs.rst``). On run 14 LVS and the gate-level bench passed
(``--only drc,lvs,gatesim,routing``, with the handler firmware of ``d24f1df``);
the only items they failed were their own pending rows, removed since. The DRC of
run 14 found two markers, the M3 corner spacing of the router's last marker
at (293.03, 40.25) um and one V0.M1.AUX.3 marker at (295.13, 53.32) um, and no
M6.W.2 marker. Both stay open in ``signoff/pending``. The figures of
run 14 for placement, size and slack were written to ``runs/signoff.csv``.
