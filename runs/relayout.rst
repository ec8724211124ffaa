..
   ============================================================================
   relayout.rst : every level laid out again from the repaired RTL
   ============================================================================

=====================================================
Layout of the Repaired RTL (Runs 46 to 48)
=====================================================

1 Changes
=========

Release 1.7 repairs four faults of the RTL and one of the constraints, all
present in every level of release 1.6 (``doc/release_notes.rst`` section 3).
The repairs touch the send queues, the memory sender, the event queues, the
directory collar and the reset tree, so no ECO on the routed blocks could
carry them, and each level is laid out again from RTL with the flow of
release 1.6:

* ``ccpe`` (run 46) and ``ccpe_1ghz`` (run 47) from ``rtl/``, which now
  carries ECO 1's header row return;
* ``ccpe_txn32`` (run 48) from the copies of ``derivative/txn32``, which now
  carry ECO 2's engine control, with the same 39 spare cell clusters.

The flow changed in one setting. Every level stitches its chains on
legalized positions (``scan_stitch_legalized``), which only the 1 GHz grade
did before. The constraints leave ``scan_en`` free in shift mode and
``bist_mode`` free in every mode, so both are timed against the west-end
budget of 600 ps.

2 Failures on the Way
=====================

The first CI flow on the repaired netlists failed the floorplan and scan
check on the 850 MHz block and on the derivative::

   FAIL chain wiring: 10935 links and 16 outputs traced, broken u_mbist.bist_done$_DFF_P_/SI
   FAIL chain stretches: each chain in its own stretch, largest overlap of neighbours 20.4 um

The wiring fault was the check's: repair had put a ``CKINVDCx20`` on a
chain link, and the check walked back only through cells named ``BUF``,
``INV`` and ``HB``. It now walks through clock inverters too. The stretch
fault was the layout's. Global placement left ``u_ni_tx.net_tx_flit[115]``
in the closed channel between ``u_dir2`` and ``u_dir3`` on the 850 MHz block,
and four ``u_dir0.op_addr`` registers above the directory macros on the
derivative. The stitch put them into chains 9, and legalization then moved
them 21 to 45 um, into the next chain's stretch. This is the fault that run
30 met on the 1 GHz grade (``gating.rst``), and the same setting cures it:
with the chains cut from legalized positions, the largest overlaps were
2.4 um and 2.2 um.

A first layout of the three levels with the link and fast-path repairs
alone, before the event-order and collar repairs, ended at the finish stage
with setup +110.0, +42.5 and +113.3 ps and hold +10.0, +6.7 and +10.1 ps.
It was not signed off. The 1 GHz grade's worst path ran from
``net_tx_ready`` to ``u_ni_tx.net_tx_flit[20]``, because the send queues now
count a command out in the cycle of its header take. With every repair, run
47 ended the finish stage at +70.5 ps. Which change gained the 28 ps was not
traced.

The bench case of the south link drop then failed the memory model::

   BENCH FAIL memory cycle 13962: gap inside a write packet

After the drop the three queued writes left back to back, the flit FIFO
held one flit ahead of the port, and two engine loads in a row took the
packet-buffer reads of the third write's data. The memory sender started a
run of flits with two in its FIFO, which covers one lost read. It now offers
a write's header only once all five flits are held, in a FIFO of six, so no
number of lost reads leaves a gap inside a write.

The first recording run of the 850 MHz block passed sign-off, but the
project's clock report failed::

   FAIL  skew slow                        42.3 ps  limit   40.0 ps

Its earliest sink was the instruction memory's clock pin, 15.2 ps before
the mean, and its latest a register 27.1 ps after it. The 1 GHz grade and
the derivative already gave each leaf more than 12 ps early a delay stage on
the routed block (``flow/clock_balance.tcl``), and the 850 MHz block had kept
0 so that run 25 rebuilt byte for byte. The setting is now 12 ps for every
level. Run 46 took 13 delay stages and routed at 38.2 ps, and runs 47 and 48
were rebuilt byte for byte under the moved setting. A first recording run of
the three levels side by side ran out of memory on the third, so the 850 MHz
block was judged after the other two.

The derivative's BIST sweep, which plants a stuck bit in each macro, then
failed on the four directory ways, because the new bist-mode clear case read
the stuck bit back in set 0. That case now runs only when no directory macro
holds a planted bit. The CI equivalence proof of run 48's placed netlist
against the RTL ended without a proof in 120 s, with the 39 spare flops and
131 bits of the directory's deferral queue without a partner. The derivative
is now proved in two steps, the RTL against its synthesis with the synthesis
hints, and the synthesis against the placed netlist from a reset held eight
cycles, which passed in about two minutes.

3 Results
=========

The figures of the recording sign-off runs and the project's checks are
listed below against those of release 1.6. Runs 35 and 46 are the 850 MHz
block (``ccpe_eco1`` in release 1.6), runs 36 and 47 the 1 GHz grade
(``ccpe_1ghz_eco1``), and runs 45 and 48 the derivative
(``ccpe_txn32_eco2``).

==============================  ========  ========  ========  ========  ========  ========
Figure                          Run 35    Run 46    Run 36    Run 47    Run 45    Run 48
==============================  ========  ========  ========  ========  ========  ========
Setup at SS (ps)                +144.2    +104.2    +62.7     +75.4     +112.4    +117.5
Hold at FF, sign-off (ps)       +10.3     +7.2      +6.0      +6.3      +7.4      +11.1
Hold at FF, flow (ps)           +10.3     +10.2     +10.2     +10.1     +10.2     +11.6
Shift setup at SS (ps)          +8,519    +7,907    +8,574    +8,167    +8,652    +8,139
Power at TT (mW)                38.95     39.74     45.51     46.15     39.85     39.85
IR drop, worse rail (%)         0.68      0.68      0.46      0.46      0.70      0.70
SLVT share (%)                  5.92      9.65      18.21     16.45     8.48      5.87
Clock skew at SS (ps)           34.3      38.2      33.9      33.8      28.5      38.9
Clock insertion at SS (ps)      341.7     375.5     399.6     392.9     396.8     448.9
Port register window (ps)       12.4      8.4       11.7      16.7      11.1      23.4
Hold pads                       1,661     1,840     2,293     1,858     1,399     2,246
Scan chain length               683-684   726-727   683-684   726-727   734       794-795
==============================  ========  ========  ========  ========  ========  ========

The repairs took the 16-entry levels from 10,935 to 11,628 registers: the
event queues' banks (class 2 holds 32 receive events, 16 ``MEM_DATA`` and
one ``ACK_DONE`` place per entry), the send queues' take and done pointers,
the directory's stored write count and the memory sender's two more flit
entries. The derivative has 12,680. The shift setup is now bound on every
level by ``scan_en`` to a directory clock gate or bypass register's SE pin,
which no mode timed before. Every level kept its outline, and placed utilization rose to 55.2%
and 55.8% at detailed placement against the ceiling of 60%.

4 Release Run
=============

``make signoff SIGNOFF_FLAGS=--release THREADS=8`` from a clean clone of
``fee6a5f`` ran from 05:47:51 to 06:45:13 UTC and ended::

   SIGNOFF PASS ccpe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS ccpe_txn32: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS ccpe_1ghz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The project's checks passed on each level, and the final DEFs were byte for
byte those of runs 46 (sha256 ``3f668f61f109917d``), 47 (``5094cc258810003b``)
and 48 (``02cfa247f449a544``), first 16 digits.

5 Not Done
==========

* The hand-off views of runs 46 to 48 were not written or read back, so
  their input hold without a driver is not known.
* The drop of the sign-off hold at FF on the 850 MHz block, from +10.3 to
  +7.2 ps, and the derivative's insertion of 448.9 ps against the limit of
  450 ps were not traced.
* ``doc/test.rst`` still gives the tables of runs 35, 36 and 40.
