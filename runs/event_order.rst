..
   ============================================================================
   event_order.rst : layout of the event order repair, runs 49 to 59
   ============================================================================

=====================================================
Layout of the Event Order Repair (Runs 49 to 59)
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
``769f3da`` Link held a cycle after kept read data, lost      56 to 59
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
which gave 436.0 ps and 43.4 ps. Run 59 is the last of these, built from
``flow/ccpe_1ghz.tcl``, and its skew stays 3.4 ps over the limit. The clock
report is a project check that the sign-off command does not make, so run
59 ends ``SIGNOFF PASS``, and ``make checks`` stops at this item, so the checks after it (hold pads among them) were not run on run 59.

3 Results
=========

The figures of the recording sign-off runs and the project's checks are
listed below against those of release 1.7.

==============================  ========  ========  ========  ========  ========  ========
Figure                          Run 46    Run 56    Run 47    Run 59    Run 48    Run 58
==============================  ========  ========  ========  ========  ========  ========
Setup at SS (ps)                +104.2    +116.2    +75.4     +70.4     +117.5    +102.1
Hold at FF, sign-off (ps)       +7.2      +5.9      +6.3      +8.6      +11.1     +7.4
Hold at FF, flow (ps)           +10.2     +10.0     +10.1     +10.0     +11.6     +10.0
Shift setup at SS (ps)          +7,907    +7,785    +8,167    +8,167    +8,139    +7,833
Power at TT (mW)                39.74     39.49     46.15     46.78     39.85     40.07
IR drop, worse rail (%)         0.68      0.68      0.46      0.46      0.70      0.70
SLVT share (%)                  9.65      6.63      16.45     17.77     5.87      6.65
Clock skew at SS (ps)           38.2      36.0      33.8      43.4      38.9      30.2
Clock insertion at SS (ps)      375.5     399.0     392.9     436.0     448.9     403.1
Port register window (ps)       8.4       10.8      16.7      23.1      23.4      15.0
Hold pads                       1,840     1,471     1,858     not run   2,246     2,243
Scan chain length               726-727   753-754   726-727   753-754   794-795   838
==============================  ========  ========  ========  ========  ========  ========

Every level kept its outline and pins. The derivative's spares stand at 507
cells in 39 clusters (0.85% of the logic cells). The hand-off views and the
BIST, macro path and scan tables of ``doc/test.rst`` were not made for runs
56, 58 and 59. Views of runs 53 and 54 were written and read back during
the work (``make views views-check``, every check passing), but those runs
are not delivered.

4 Not Run
=========

No release run from a clean checkout was made for runs 56, 58 and 59, so
their byte-for-byte rebuild from a clean clone is not shown. The bench cases
of the event order were run against release 1.7's RTL on the 16-entry bench
only, and pass on both bench stacks.
