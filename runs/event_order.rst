..
   ============================================================================
   event_order.rst : layout of the event order repair, runs 49 to 60
   ============================================================================

=====================================================
Layout of the Event Order Repair (Runs 49 to 60)
=====================================================

1 Changes
=========

The RTL after release 1.7 queues every event of classes 0 and 2 a fixed
number of cycles after it arrives, so that no source waits once its event
has arrived (``doc/interface.rst`` section 9), and keeps the memory link
down until read data taken before a drop is written
(``doc/release_notes.rst`` section 2). The changes touch the memory
response port, the event queues and the directory's query issue, so each
level is laid out again from RTL with the flow of release 1.7. The 16-entry
levels grew from 11,628 to 12,076 registers: class 2 now holds 32 receive
events, 24 ``MEM_DATA`` and two ``ACK_DONE`` places per entry. The
derivative has 13,431.

The RTL went through three commits, and the layouts followed them:

==========  ===============================================  ======================
RTL         Change                                           Runs
==========  ===============================================  ======================
``de83e54`` Events queued on arrival, 24 and 2 x entries      49
``ede76fa`` Deferrals queued two cycles after the decision    50 to 55
``769f3da`` Link held a cycle after kept read data, lost      56 to 60
            queries' deferrals dropped
==========  ===============================================  ======================

2 Clock Tree
============

Runs 50 to 52 kept release 1.7's delay stage on clock leaves more than 12 ps
early. The 1 GHz grade (run 51) then missed the skew limit::

   FAIL  skew slow                        41.6 ps  limit   40.0 ps

Its latest leaf, nine registers of ``u_regs.txn_match_key``, came 28.6 ps
after the mean, 34 ps later than in the tree stage's estimate, and the
derivative's latest 27.4 ps after it (run 52, 39.2 ps). A delay stage
cannot pull a late leaf in, so every level now pads leaves from 10 ps
early. Runs 53 to 55 routed at 39.4, 37.6 and 29.6 ps.

On the RTL of ``769f3da`` the 1 GHz grade (run 57) came out far worse::

   FAIL  insertion delay slow            458.4 ps  limit  450.0 ps
   FAIL  skew slow                        53.2 ps  limit   40.0 ps

The late sinks were the gated flit entry 3 of ``u_ni_tx``, 217 um wide, whose
clock gate input arrived 31 ps and whose leaves 60 ps later than estimated,
through every stage of the branch. The repair on global routes had read
83.5 ps of skew, counting the clock gates, against its target of 25 ps, and
could not mend it. Two trial layouts in the block's build folder made the
buffers above late leaves one size larger, the parents of the late leaves
alone (453.0 ps, 46.8 ps) and every buffer whose leaves were all late
(464.8 ps, 61.3 ps, because the larger leaf buffers loaded the branch more).
Neither was kept. Two trials in build folders of their own left out the
repair on global routes, which gave 435.4 ps and 45.6 ps with the latest
leaves 30.8 ps after the mean, and padded leaves from 8 ps early as well,
which gave 436.0 ps and 43.4 ps. Run 59 is the last of these. The clock
report is a project check that the sign-off command does not make, so run 59
ended ``SIGNOFF PASS`` in its recording run (setup +70.4 ps, hold +8.6 ps),
while ``make checks`` stopped at the clock report, and the macro path report
and the hold pad count were not run on it.

The clock trace of run 59 (``make layout-clock-trace``, and the same trace
of its detailed route stage before the delay stages) put the latest sinks
behind the gate of flit entry 0 of ``u_ni_tx``, 35.3 ps after the mean and
37 ps later than the tree stage's estimate::

   stage                     routed in  estimated in  wire
   clkbuf_3_1__f_clk (x16f)      166.2         162.7  170 um
   clkbuf_leaf_0_clk (x16f)      223.1         205.2  120 um
   entry 0 gate (ICGx1)          263.4         241.6
   clkbuf_0__12939_ (x24)        298.8         276.8  180 um
   latest leaf output            434.5         398.0

The gates of entries 1 and 2, 12 um from it, were clocked from
``clkbuf_leaf_1_clk`` at 246.3 ps, 17 ps earlier. The delay stages had
padded every leaf more than 8 ps before the pre-padding mean of 399.8 ps,
so the earliest sinks stood at that bound (391.8 ps) and the latest at
435.1 ps. Lowering the bound alone was worked through on the trace: the
leaves padded from 8 ps already arrive at 397.1 ps at the earliest, so no
bound gives less than about 40 ps while the late branch stays. The late
side had to come in.

``flow/clock_balance.tcl`` now moves a clock gate whose sinks arrive more
than ``clock_late_gate_ps`` after the mean onto the clock net of another
gate within ``clock_late_gate_reach_um`` that arrives earlier by the
lateness beyond the setting, before the delay stages are judged. The 1 GHz
grade sets 20 ps and 60 um, and the other levels move none, so runs 56 and
58 stand. In run 60 only the gate of entry 0 found such a net::

   clock balance: gate u_ni_tx.u_flits.g_entry\[0\].g_gated.u_gate.u_icg (sinks up to 35.3 ps
                  after the mean) moves from clknet_leaf_0_clk (263.4 ps) to clknet_leaf_1_clk (246.3 ps)
   clock balance: gates moved, mean 400.0 ps, sinks from 378.4 to 429.1 ps, skew 50.6 ps
   clock balance: 313 delay stages
   clock balance: after, mean 407.4 ps, sinks from 392.1 to 429.1 ps, skew 37.0 ps

Its project clock report on the final block::

   PASS  insertion delay slow            430.2 ps  limit  450.0 ps
   PASS  skew slow                        37.4 ps  limit   40.0 ps
   PASS  port registers slow              21.4 ps  limit   50.0 ps

The gates of entry 3, the engine's configuration read data, its corrected
data and store buffer entries 0 to 2 also lie 20 to 31 ps after the mean,
and found no gate within reach and gain; the latest of them (entry 3,
+30.6 ps before the move) now bounds the late side.

3 Results
=========

The figures of the recording sign-off runs and the project's checks are
listed below against those of release 1.7.

==============================  ========  ========  ========  ========  ========  ========
Figure                          Run 46    Run 56    Run 47    Run 60    Run 48    Run 58
==============================  ========  ========  ========  ========  ========  ========
Setup at SS (ps)                +104.2    +116.2    +75.4     +65.9     +117.5    +102.1
Hold at FF, sign-off (ps)       +7.2      +5.9      +6.3      +6.5      +11.1     +7.4
Hold at FF, flow (ps)           +10.2     +10.0     +10.1     +10.1     +11.6     +10.0
Shift setup at SS (ps)          +7,907    +7,785    +8,167    +8,168    +8,139    +7,833
Power at TT (mW)                39.74     39.49     46.15     46.79     39.85     40.07
IR drop, worse rail (%)         0.68      0.68      0.46      0.46      0.70      0.70
SLVT share (%)                  9.65      6.63      16.45     17.76     5.87      6.65
Clock skew at SS (ps)           38.2      36.0      33.8      37.4      38.9      30.2
Clock insertion at SS (ps)      375.5     399.0     392.9     430.2     448.9     403.1
Port register window (ps)       8.4       10.8      16.7      21.4      23.4      15.0
Hold pads                       1,840     1,471     1,858     2,959     2,246     2,243
Scan chain length               726-727   753-754   726-727   753-754   794-795   838
==============================  ========  ========  ========  ========  ========  ========

Run 60 shares every stage before the routed-block repair with run 59. Of
its 2,959 hold pads, 2,747 were added on the global routes and 37 at the
clock tree, before the gate was moved, and 175 on the routed block, all on
scan inputs. The rise from run 47's 1,858 therefore comes with the tree of
this RTL, not with the move; it was not traced further.

Every level kept its outline and pins. The derivative's spares stand at 507
cells in 39 clusters (0.85% of the logic cells). The hand-off views and the
BIST, macro path and scan tables of ``doc/test.rst`` were not made for runs
56, 58 and 60. Views of runs 53 and 54 were written and read back during
the work (``make views views-check``, every check passing), but those runs
are not delivered.

4 Release Run
=============

Runs 56 and 58 were recorded at ``7da1679`` and run 60 at ``b9ccd8f``. A
clean clone of ``eb48811``, with ``build`` linked to an empty folder, ran::

   make signoff SIGNOFF_FLAGS=--release THREADS=8

from 17:12:13 to 18:10:19 UTC (58 min). It ended::

   SIGNOFF PASS ccpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ccpe_txn32: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS ccpe_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and every project check passed on each level, the clock report at 36.0,
30.2 and 37.4 ps of skew. Lock and record passed, and every figure of the
three reports equals ``runs/signoff.csv`` to its digits. The final DEF of
run 60 equals that of its recording build byte for byte (SHA-256
``b1969f0a``); the DEFs of runs 56 and 58 were not kept on this machine, so
their byte equality is not shown. Run 60's GDS files of the two builds hold
the same 10,855,633 records and differ only in the creation times of the
library and cell records.

The sign-off command also reports a ``clock_skew_ns`` figure of its own,
over the registers alone and judged by no bar: 32.8, 43.0 and 26.5 ps on
runs 56, 60 and 58. The specification's skew target is measured by the
project's clock report, over register and macro clock pins, midway between
the early and late edge at SS.

The bench cases of the event order were run against release 1.7's RTL on
the 16-entry bench only, and pass on both bench stacks.
