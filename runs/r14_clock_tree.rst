..
   ============================================================================
   r14_clock_tree.rst : clock tree, macro clock pins and routed skew
   ============================================================================

=====================================
Clock Tree of the Placed Block
=====================================

1 Run
=====

The clock tree stage (``make layout-clock-tree``) builds the tree on the
detail-placed block, reads the functional constraints again with the tree in
place, so that the port budgets count from the mean arrival, and repairs setup
and hold at the slow and fast corners together. ``scripts/clock_report.tcl``
measures every register and macro clock pin, midway between its early and late
arrival, and judges insertion delay and skew at SS and the port register window
at every corner. Its limits are 450 ps, 40 ps and 58.8 ps. Port registers are
those that a data port other than the scan ports reaches or is reached from,
with the functional constraints as sign-off reads them.

The trunk is the chain of single buffers from the ``clk`` pin on the west edge
to the first net that branches. It carries a non-default rule of double width
and spacing, and every clock net above the leaves is held to M6 and M7. In run 8
the trunk buffers stand at x = 0.1 and 130.5 um near the middle of the strip,
and the trunk branches at x = 230 um, the centre of the strip, into a west and
an east half.

2 Macro clock pins
==================

Three ways of clocking the 23 macro clock pins were tried on the same placed
block. Hanging the pins on the nearest leaf net of the finished register tree
put the packet buffers up to 92 ps after the mean. A buffer of their own, fed
beside the nearest leaf buffer, still left them up to 51 ps late, because the
leaves near the macro pin edges lie 35 to 78 um away. Left on the clock while
the tree is built, each macro got its own leaf at the depth of the registers
around it. The flow keeps the pins on the tree for that reason.

The figures at SS with placement parasitics are listed below.

===========================================  ==========  ==========  ================
Macro clock pins                             Skew (ps)   Insertion   Macros from mean
===========================================  ==========  ==========  ================
Hung on the nearest leaf after the tree      145.9       432.4       -54 to +92
Own buffer beside the nearest leaf           60.4        390.8       -10 to +51
Sinks of the tree builder                    14.5        337.9       -0 to +9
===========================================  ==========  ==========  ================

3 Routed skew
=============

With the builder's skew limit at 30 ps the stage measured 20.4 ps, the global
route stage 53.4 ps on its estimates, and the routed block 40.0 ps against
the 40 ps target (run 4)::

   corner slow: 11695 sinks, arrival 320.4 to 360.4 ps, mean 334.8 ps, 617 port registers
     earliest u_regs.u_class1.g_entry[26].value[0]$_DFF_P_/CLK, latest u_pe.u_store_buffer.g_entry[2].entry_data[1]$_DFF_P_/CLK
   FAIL  skew slow                        40.0 ps  limit   40.0 ps

The latest registers sit three buffers behind the clock gate of a store
buffer entry, where the builder balances coarsely. With the limit lowered to
20 ps, one routed block met the target (31.2 ps, run 6). The block of the
current netlist, with a buffer on every port, missed it again (run 8)::

   corner slow: 11695 sinks, arrival 309.8 to 357.7 ps, mean 320.5 ps, 617 port registers
     earliest u_txn.g_entry[13].key[26]$_DFF_P_/CLK, latest u_ni_tx.u_flits.g_entry[2].value[17]$_DFF_P_/CLK
   FAIL  skew slow                        48.0 ps  limit   40.0 ps

Again the latest register is behind a clock gate. The builder estimates leaf
wires on M5, while they are routed on M2 to M4 around the congested middle of
the strip, so the gated branches come out later than built. This is not
mended yet. Insertion delay and the port register window hold with room.

4 Failing case
==============

``make layout-clock-report-case`` adds five buffers in front of the clock pin
of the first register behind ``net_rx_valid`` and must fail. On the routed
block of run 8 it failed as follows::

   clock case: delaying u_ni_rx.in_cfg$_DFF_P_
   PASS  insertion delay slow            442.8 ps  limit  450.0 ps
   FAIL  skew slow                       133.1 ps  limit   40.0 ps
   FAIL  port registers slow             122.4 ps  limit   58.8 ps
   FAIL  port registers fast              60.8 ps  limit   58.8 ps

5 Gated branches through the neck
=================================

The arrivals of run 8 were listed sink by sink with the clock path behind
each. All 268 sinks that arrived more than 15 ps after the mean sat behind a
clock gate, 228 of them behind the four gates of ``u_ni_tx.u_flits``. Each
of these gates clocks 130 registers spread over x = 194 to 400 um, and its
subtree reached them through the neck under the directory macros. Leaves
there held 4 to 8 sinks over up to 47 um of rows, and came out 25 ps later
than the leaves of the same gate west of the neck::

   clkbuf_leaf_6__12568_   4 sinks  357.7 ps  x 293 to 337 um
   clkbuf_leaf_3__12568_   9 sinks  332.3 ps  x 242 to 256 um

Two changes followed. A leaf cluster now spans at most 20 um
(``clock_leaf_span_um``), and the neck keeps most of its rows free of cells
(``neck_density.rst``), so that its leaf wires are short and need no detour.
Run 9 then measured 40.4 ps. Its earliest sinks were the clock pins of
``u_dir0`` and ``u_dir1``, 19.5 and 18.8 ps before the mean. Their pins lie
at the top of the closed channel between the two macros, and their leaf
buffers stand 44 um below, at its mouth. Without these two pins the skew was
35.1 ps. Run 10 set the builder's limit to 12 ps.

On the netlist with 16 transaction entries (run 11) the skew was 43.1 ps,
again with a gated flit register of the memory interface last::

   corner slow: 10950 sinks, arrival 331.4 to 374.6 ps, mean 347.6 ps, 617 port registers
     earliest u_regs.u_class2.count[0]$_DFF_P_/CLK, latest u_mif_tx.u_flits.g_entry[1].value[65]$_DFF_P_/CLK
   FAIL  skew slow                        43.1 ps  limit   40.0 ps

Run 12 tried the router's own repair of a routed tree, sourced as a hook
after detailed routing. Its only round made skew, slack and rule violations
worse and was undone::

   [INFO CTS-0905] Round 1 undone: skew 61.2 ps, slew 46.2 ps, setup slack 11.4 ps, hold slack -1.7 ps, 0 pins over a limit; violations of design rules, antennas, connections 55 0 15.

The hook was not kept.

On the frozen outline (run 13) the skew was 42.6 ps. Every one of the 466
sinks more than 15 ps after the mean sat behind a clock gate, most of them
behind the gates of ``u_ni_tx.u_flits`` and of the engine's memory stage in
the rows under the packet buffers, and the latest leaf stood at x = 230 um.
Most of the 1,028 sinks more than 10 ps before the mean were gated registers
of ``u_regs`` at the west end (x = 50 to 200 um)::

   corner slow: 10950 sinks, arrival 369.9 to 412.5 ps, mean 383.8 ps, 617 port registers
     earliest u_regs.u_class0.g_entry[35].value[14]$_DFF_P_/CLK, latest u_pe.u_core.mem_result_alu[10]$_DFF_P_/CLK
   FAIL  skew slow                        42.6 ps  limit   40.0 ps

The builder still balances the gated subtrees against each other only
coarsely, and the skew target is not met. The next step is the structure of
those subtrees (gates placed at the centre of their registers, or one gate
for each stretch of the strip), not the builder's limit, which moved the
routed skew by less than the change of netlist did.

6 Results
=========

The routed figures of the clock report are listed below (extracted wires).

=====  ======================  ===========  ============  ==============  ==============
Run    Builder skew limit      SS skew      SS insertion  SS port window  FF port window
=====  ======================  ===========  ============  ==============  ==============
4      30 ps                   40.0 ps      360.4 ps      15.4 ps         11.1 ps
6      20 ps                   31.2 ps      398.9 ps      11.6 ps         10.8 ps
8      20 ps, port buffers     48.0 ps      357.7 ps      13.5 ps         10.1 ps
9      20 ps, 20 um leaves     40.4 ps      380.8 ps      15.0 ps         11.1 ps
11     12 ps, 20 um leaves     43.1 ps      374.6 ps      16.5 ps         12.1 ps
13     12 ps, 20 um leaves     42.6 ps      412.5 ps      14.7 ps         12.7 ps
=====  ======================  ===========  ============  ==============  ==============

The sign-off clock check (clock-pin slew, built tree, port registers) passed
on run 4. Runs 8 to 13 miss the specification's 40 ps of skew, run 13 by
2.6 ps.
