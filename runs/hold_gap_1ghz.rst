.. ============================================================================
.. hold_gap_1ghz.rst : FF hold of run 30, sign-off against the flow
.. ============================================================================

===========================================
Hold at FF of Run 30, Sign-off and Flow
===========================================

1 Worst Link
============

On the 1 GHz grade (run 30), sign-off reads hold at FF as +6.0 ps
(``build/signoff/rec-30/report.json``, ``hold_slack_func_FF_ns`` 0.005987),
while the finish stage reads +10.2 ps on its own extraction
(``build/ccpe_1ghz/layout/logs/11_finish.log``, ``worst slack min 10.2``, and
the second repair round of ``10_route_repair.log`` kept 10.231 ps). Both end
on the same scan link, from ``u_pe.u_store_buffer.g_entry[3].entry_data[14]``
to the SI pin of ``u_pe.u_store_buffer.g_entry[1].entry_data[14]``
(``build/signoff/rec-30/timing/func/FF/hold.rpt`` and
``build/ccpe_1ghz/layout/reports/finish_worst_hold.rpt``).

Both figures were timed again. Sign-off's view is OpenSTA on
``build/ccpe_1ghz/final/ccpe.v`` with the kit's FF libraries, the macros'
typical views and ``build/signoff/rec-30/parasitics/FF.spef``, which gave
5.9874 ps. The flow's view is the finish stage's own timer on
``build/ccpe_1ghz/final/ccpe.odb`` through ``flow/open_corners.tcl`` and the
extraction of ``flow/finish.tcl``, which gave 10.1756 ps. The openroad
installed here refuses that database (schema 0.139 against 0.129), so it was
used on ``final/ccpe.def`` instead, which is byte for byte the DEF that
sign-off's export wrote (``build/signoff/rec-30/layout/final.def``).

2 Terms
=======

The table below gives the link term by term, in ps. The common part of the
tree ends at ``clkbuf_2_0__f_clk/Y``, where the two branches part.

=================================  ========  ========  ==========
Term                               Sign-off  Flow      Difference
=================================  ========  ========  ==========
Clock at launch CLK (early)        225.36    219.44    +5.92
Common part, early                 86.15     83.02     +3.14
Launch branch                      139.20    136.42    +2.78
CLK to QN                          39.92     40.28     -0.36
QN to SI wire                      0.16      0.16      0.00
Data arrival                       265.43    259.87    +5.56
Clock at capture CLK (late)        260.33    250.20    +10.13
Common part, late                  97.25     93.78     +3.47
Capture branch                     163.08    156.42    +6.66
Hold uncertainty                   8.00      8.00      0.00
Reconvergence pessimism            -11.09    -10.77    -0.33
Library hold time                  2.21      2.26      -0.05
Data required                      259.45    249.70    +9.75
Slack                              5.99      10.18     -4.19
=================================  ========  ========  ==========

The common part is later in sign-off by 3.14 ps early and 3.47 ps late, and
the larger reconvergence credit takes back exactly that difference. The gap
is therefore the branches and the launch flop. The capture branch is 6.66 ps
later in sign-off and the launch branch 2.78 ps, which costs 3.88 ps. The
launch flop is 0.36 ps faster in sign-off because its QN net reads 0.59 fF
there against 0.68 fF, and the hold time gives back 0.05 ps.

3 Cause
=======

The gap comes from the parasitics alone. In OpenSTA with the same netlist,
libraries and constraints, the sign-off SPEF gives 5.9874 ps and the SPEF
written by the finish stage's extraction gives 10.2159 ps. The remaining
0.04 ps lies between the flow's timer on its own extraction and OpenSTA on the
SPEF that it wrote.
OpenRCX on the DEF, with the cut resistances that sign-off sets
(``parasitics/SS.tcl``, V1 to V3 at 17.2 ohm down to V9 at 6.3 ohm), gives
every net of the link exactly as in ``FF.spef`` and the same 5.9874 ps.
Without those cut resistances it gives 5.03 ps.

The finish stage's extraction keeps no coupling capacitance (``0 ccs`` in
``11_finish.log``), while sign-off keeps 37 to 47 % of each long clock net's
capacitance as coupling. The resistance along each wire agrees within 1.2 %,
and the totals within -7 to +2 %, but the Elmore delay of the same wires
differs by more, so the two extractions place the capacitance differently
along them.
Almost all of the gap lies in the three long wires of each branch, listed
below with their capacitance, the resistance from driver to sink, and the
wire delay that each timer reported.

====================================  =========  ==========  ===========  ===========  ==========
Wire (branch)                         C (fF)     R (ohm)     Elmore (ps)  Delay (ps)   Difference
====================================  =========  ==========  ===========  ===========  ==========
clknet_2_0__f_clk to clkbuf_leaf_0    27.2/27.8  1668/1658   15.0/14.1    14.30/13.68  +0.63
clknet_leaf_0_clk to clkbuf_leaf_3    26.9/26.7  1434/1425   11.7/10.4    12.22/11.30  +0.93
clknet_0__11865_ to clkbuf_2_3__f     28.4/26.5  1101/1089   11.8/10.4    12.21/11.09  +1.12
clknet_2_0__f_clk to clkbuf_3_0__f    27.2/27.8  1196/1189   11.1/8.6     10.82/8.79   +2.03
clknet_3_0__f_clk to clkbuf_leaf_1    26.0/24.4  1697/1688   16.0/14.1    16.79/15.14  +1.65
clknet_0__11861_ to clkbuf_2_3_0      26.0/24.5  1350/1342   12.5/10.4    14.34/12.43  +1.90
====================================  =========  ==========  ===========  ===========  ==========

Each pair is sign-off first and flow second. C is the net's total in the
SPEF, and the Elmore delay counts the SPEF alone, without pin capacitance.
The delay is the wire delay in each timer's report. The first three are on the
launch branch (+2.67 ps) and the last three on the capture branch
(+5.59 ps). The capture branch also gains 0.92 ps in its buffers, mostly in
``clkbuf_3_0__f_clk``, whose net reads 25.98 fF against 24.44 fF. Over the
whole block the flow's extraction reads the 19 clock nets above 15 fF at a
median 0.97 of sign-off's capacitance, and the 1,052 below 5 fF at a median
of 1.14 to 1.16. Relative to sign-off it is light on the long wires of the
tree and heavy on the short ones.

Both views apply the same on-chip variation (0.95 early, 1.05 late on cells
and nets) with reconvergence pessimism removed. With both derates set to 1.0
the link reads 23.19 ps in sign-off and 26.93 ps in the flow, so the derates
add 0.45 ps to the gap by scaling sign-off's longer wires.

4 Constraints
=============

Both views read ``constraints/ccpe_func.sdc`` at ``CLOCK_PERIOD_PS=1000``,
with 8 ps hold uncertainty, propagated clocks and a ``BUFx4_ASAP7_75t_R``
driving every input, ``clk`` included. The flow reads it with
``SCAN_CONTROLS_FREE=1``, and sign-off sets ``scan_en`` and ``test_mode`` to 0.
The port reference register also differs
(``u_txn.g_entry[9].key[9]$_DFF_P_/CLK`` in sign-off's ``effective.sdc``,
``u_ni_tx.u_flits.g_entry[0].value[104]$_DFF_P_/CLK`` in the flow), but it
sets only the port delays. With either SPEF, changing the scan settings moved
the link by 0.000 ps. The driving cell of ``clk`` is split differently between
cell and wire by the two timers (4.20 + 0.00 ps against 3.16 + 0.82 ps), but it
is common to both branches and its difference is removed by the
reconvergence credit.

5 Not Checked
=============

* Neither extractor's internals were examined, so why the finish stage's
  extraction reads long clock nets lighter is not known.
* Only the worst link was timed term by term. Other links were not
  compared one by one.
* Without ``-for_timing``, the flow's extraction keeps 702,830 couplings and
  reads this link at 14.51 ps, but its worst hold end becomes a macro write
  port at -26.43 ps. This was not pursued.
* OpenSTA on the Verilog netlist picked a different port reference register
  (``u_regs.u_class2.g_entry[7].value[6]``) than sign-off did on its
  database. The link does not depend on it, and the cause was not looked into.
