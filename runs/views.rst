..
   ============================================================================
   views.rst : hand-off views of runs 14, 16 and 21 read back
   ============================================================================

=====================================
Hand-off Views of Runs 14, 16 and 21
=====================================

1 Runs
======

The hand-off views of routed run 16 were built from the copy of its
database, DEF, netlist and GDS in ``build/snap16/final``, whose four files
are equal to those of the live block in ``build/ccpe/final``. They were
written to ``build/views16`` and read back in KLayout and OpenSTA::

   make views views-check views-check-case FINAL_DIR=build/snap16/final VIEWS_DIR=build/views16 THREADS=3

The views took about 2 minutes in six router sessions (one for each corner,
one for each mode's SDC), and the read-back 23 minutes, on a machine shared
with two DRC runs and the integration run. Every check passed and every bad
case failed. The timing is compared with the full sign-off run on the same
DEF, ``build/signoff/full16``.

The views were first built on routed run 14 (commit ``71dee43``) from
``build/snap3/final`` into ``build/t-views``, and that record is kept below
as the earlier column. On that first build the views depended on the routed
files themselves, so with ``FINAL_DIR`` pointed at a copy ``make -n`` listed
every stage from synthesis to the final database. The views now hang on a
content stamp of the routed block's files, as the other stages do, and
``make -n`` shows no synthesis or layout stage ahead of them.

2 Abstract against DEF and GDS
==============================

``scripts/views_layout.py`` reads the abstract and the GDS with KLayout and
the DEF's pins and supply straps as text. On run 16 everything matched::

   outline: LEF (0.000, 0.000) to (458.676, 91.800) um, DEF (0.000, 0.000) to (458.676, 91.800) um, GDS ...
   signal pins: 573 in the DEF, 573 in the LEF, 573 in the GDS, 573 on the same layer and box in all three
   supply VDD M8: 12 LEF pin shapes, 12 DEF straps, 0.000 um2 of pin without GDS metal
   supply VSS M9: 23 LEF pin shapes, 23 DEF straps, 0.000 um2 of pin without GDS metal
   obstruction M5: GDS metal (0.048, -0.023) to (458.520, 91.823) um, 0.000 um2 of it unblocked
   views layout: 0 faults

Against run 14 only the extent of the M3, M6 and M7 metal moved, and every
layer stays inside the abstract's blockages. The router's abstract first
gave VDD and VSS as the stubs where the straps and rails meet the die edge
(0.04 um pieces of the M8 straps, and 1,032 M1 and M2 rail ends).
``flow/views.tcl`` replaces the supply pins, in its own session, with the
whole M8 and M9 straps, which the check above finds equal to the DEF's
straps.

3 Netlist, SPEF and SDC in OpenSTA
==================================

``scripts/views_timing.tcl`` times the hand-off netlist with the SPEF and the
SDC of each mode in its own OpenSTA session. Of the 57,624 nets of run 16,
945 drivers have no parasitics, and none of them drives a load. The slacks
are listed below in ps beside those of the sign-off run ``full16``. The bist
figures equal the func figures at every corner, in both.

======  =====  ===========  ===============  ==========  ==============
Corner  Mode   Setup, sta   Setup, sign-off  Hold, sta   Hold, sign-off
======  =====  ===========  ===============  ==========  ==============
SS      func   +76.8        +85.0            +41.2       +42.2
TT      func   +272.6       +277.6           +26.8       +26.3
FF      func   +345.2       +352.6           +16.1       +15.8
SS      bist   +76.8        +85.0            +41.2       +42.2
SS      shift  +8,625.2     +8,593.7         +44.3       +42.2
TT      shift  +8,870.8     +8,853.5         +26.8       +26.3
FF      shift  +8,996.7     +8,989.9         +16.1       +15.8
======  =====  ===========  ===============  ==========  ==============

In func and bist both tools end on the same paths. The worst setup at SS
ends at ``u_pbuf2.u_macro/ren_in``, at FF at ``u_ni_tx.net_tx_flit[72]``,
and the worst hold at FF at the scan input of ``u_cfg.req_data[42]``. The
views give setup 5.0 to 8.2 ps below the sign-off and hold within 1.0 ps of
it. The router's extraction, which writes the views' SPEF, sums to 128.7 pF
over all nets against the sign-off's 118.8 pF, 8.3% more (8.6% on run 14).
The router's session that wrote the func SDC read +74.2 ps of setup and
+41.1 ps of hold at SS, and the flow's final stage also read +74.2 ps of
setup. The setup gap is
about three times that of run 14 (1.9 to 2.8 ps), and its cause was not
traced. The views are the pessimistic side in setup.

Shift mode does not match, for the reason found on run 14. OpenSTA passes
no rising clock edge through the kit's clock gate cell while its test enable
is held high, so the registers behind clock gates have only a falling
arrival in shift mode and are not timed. The sign-off's worst shift setup,
the path from ``u_txn.g_entry[3].key[12]`` to ``scan_out[15]``, and its worst
hold at SS, into ``u_dir3.op_addr[4]``, both lie on gated clocks
(``clknet_leaf_2__12041_`` and ``clknet_leaf_5__11884_``), so OpenSTA reports
ungated paths instead. The sign-off and the router time these registers. A
top that times shift mode in OpenSTA with the kit's Liberty leaves them out
in the same way.

4 Timing Models against the Flat Netlist
========================================

``scripts/views_liberty.tcl`` times each corner's model in a wrapper with the
func budgets of the hand-off SDC, the reference register's clock arrival
added to each delay, and compares every port's setup and hold slack with
those of the flat netlist and SPEF, both without port drivers. The flat
netlist's side is written by ``views_timing.tcl`` with ``VIEW_PORTS``.

On run 14 the first comparison used an ideal clock in the wrapper, and every
port was off by about the insertion delay, because OpenSTA then subtracts
the model's clock tree delay from each check. With a propagated clock the
inputs matched, but the outputs were 31 to 37 ps optimistic in setup and 28
to 35 ps in hold, because their arcs are not derated (the flat arrival at
``net_tx_flit[0]`` was 669.59 ps and the model's 637.96 ps, a ratio of
1.050). The wrapper therefore carries the block's OCV derates (0.95 early,
1.05 late), as a top sets them on every cell. The results of run 16 are
listed below.

======  ======  ===================  ===================  ==============================
Corner  Checks  Most optimistic      Pessimistic >5 ps    Largest
======  ======  ===================  ===================  ==============================
SS      1,090   +0.22 ps (hold)      3                    net_tx_ready setup -11.6 ps
TT      1,090   +0.23 ps (hold)      1                    net_tx_ready setup -7.6 ps
FF      1,090   +0.22 ps (hold)      1                    net_tx_ready setup -5.4 ps
======  ======  ===================  ===================  ==============================

No port check of a model is more than 0.23 ps optimistic. The model is more
than 5 ps pessimistic at ``net_tx_ready`` in setup at every corner, and at SS
also at ``mem_req_ready`` in setup (6.9 ps) and ``mem_rsp_valid`` in hold
(5.9 ps). The cause was not traced. The check fails only where a model is
more than 5 ps optimistic.

The reference register of the port budgets is
``u_mif_tx.u_desc.g_entry[0].value[7]`` on run 16, with its clock at 289.0
to 336.4 ps at SS. The worst port slack of each interface is listed in
``doc/integration.rst`` section 6.2. Without port drivers the worst port hold
at FF is +24.6 ps (``net_rx_flit[40]``), and the scan inputs have +31.1 ps
(``scan_in[5]``), where run 14 had +0.4 ps at ``scan_in[3]``.

5 Bad Inputs
============

``make views-check-case`` gave the lines below on run 16::

   FAIL pin net_rx_valid: LEF M5 (192.196, 91.716) to (192.220, 91.800) um, DEF M5 (192.096, 91.716) to (192.120, 91.800) um
   views-check-case: the moved pin failed as it must
   FAIL net_rx_valid setup: model 320.18 ps, flat 310.21 ps
   views-check-case: the slower port failed as it must
   unannotated net with loads: clk
   views-check-case: the SPEF without clk failed as it must
   FAIL north edge: placed net_rx_credit net_rx_ready net_rx_valid ..., planned net_rx_credit net_rx_valid net_rx_ready ...
   views-check-case: the swapped pin order failed as it must

6 Results and Open Items
========================

The figures of the views of runs 14 and 16 are compared below.

=====================================  ==================  ==================
Figure                                 Run 14              Run 16
=====================================  ==================  ==================
Nets in the SPEF                       56,664              57,624
SPEF capacitance, sum over nets        126.8 pF            128.7 pF
Setup at SS, sta against sign-off      +25.4 / +27.6 ps    +76.8 / +85.0 ps
Hold at FF, sta against sign-off       +6.6 / +4.4 ps      +16.1 / +15.8 ps
Worst port hold at FF, no drivers      +0.4 ps             +24.6 ps
Model, most optimistic port check      +0.25 ps            +0.23 ps
Model, most pessimistic port check     20.1 ps             11.6 ps
=====================================  ==================  ==================

The views of run 16 against their read-back are summed up below.

================================  ======================================  ================================
View                              Read back in                            Result
================================  ======================================  ================================
``ccpe.lef``                      KLayout, against DEF and GDS            Matched
``ccpe.v``, SPEF, func and bist   OpenSTA, three corners                  Within 8.2 ps of the sign-off
``ccpe_shift.sdc``                OpenSTA, three corners                  Gated registers untimed
``ccpe_SS/TT/FF.lib``             OpenSTA wrapper, against the netlist    Within 0.23 ps, or pessimistic
``ccpe.gds``                      KLayout, outline, pins and straps only  Matched
================================  ======================================  ================================

The following were not checked. The GDS was not run through DRC or LVS
here, since the sign-off run ``full16`` holds those for the same file. The
models are written for func mode only, and their power and capacitance data
were not compared. The abstract was read by KLayout, not by a top's router.
The views were built on the copy of run 16. The closing ``make signoff`` run
rebuilt that block byte for byte, but the views were not built again from it.

7 Views of Run 21
=================

The views of release 1.1 were built from routed run 21 in a clean clone of
commit ``2da26fc``, whose block is byte for byte the one that the release
run rebuilt, and read back there::

   make views views-check views-check-case THREADS=3 VIEW_RUN_NAME="run 21"

The views took 24 minutes with the read-back, beside a sign-off run. Every
check passed and every bad case failed. The abstract, DEF and GDS matched as
on run 16 (573 signal pins, 12 and 11 M8 straps, 23 and 23 M9 straps, no
unblocked metal). The timing of the netlist, SPEF and SDC in OpenSTA is
listed below in ps beside the sign-off run that recorded
``runs/signoff.csv`` on the same DEF.

======  =====  ===========  ===============  ==========  ==============
Corner  Mode   Setup, sta   Setup, sign-off  Hold, sta   Hold, sign-off
======  =====  ===========  ===============  ==========  ==============
SS      func   +105.4       +114.4           +40.9       +40.5
TT      func   +309.3       +308.1           +25.1       +24.1
FF      func   +380.4       +374.2           +11.0       +11.0
SS      shift  +8,946.4     +8,582.7         +40.9       +40.5
TT      shift  +9,273.9     +8,831.2         +25.1       +24.1
FF      shift  +9,421.1     +8,955.7         +14.6       +11.0
======  =====  ===========  ===============  ==========  ==============

The bist figures equal the func figures in both tools. Setup at SS reads
9.0 ps below sign-off, as on run 16, but at TT and FF it reads 1.2 and
6.2 ps above it, where run 16 read below at every corner. The cause was not
traced. Shift mode differs for the reason of section 3. Of the 51,636 nets,
515 drivers have no parasitics, and none of them drives a load.

The timing models compared with the flat netlist as listed below.

======  ======  ===================  ===================  ==============================
Corner  Checks  Most optimistic      Pessimistic >5 ps    Largest
======  ======  ===================  ===================  ==============================
SS      1,090   +0.28 ps (hold)      3                    net_tx_ready setup -11.7 ps
TT      1,090   +0.26 ps (hold)      2                    net_tx_ready setup -7.5 ps
FF      1,090   +0.25 ps (hold)      2                    net_tx_ready setup -5.5 ps
======  ======  ===================  ===================  ==============================

The reference register of the port budgets is now
``u_pe.u_core.u_regfile.g_row[5].value[23]``, with its clock at 294.4 to
345.7 ps at SS. Without port drivers, the worst port hold at FF fell from
+24.6 ps on run 16 to +1.4 ps on run 21, at ``scan_in[5]``, and to +9.2 ps
at ``net_rx_flit[57]`` and +15.9 ps at ``mem_peer_up``. Run 16 padded the
input paths at the clock tree stage to 16 ps with the sign-off driver on
every input, while run 21 pads them on global routes to 14 ps with the same
driver, and the driver's own delay is what a top path of no delay loses.
The sign-off, which drives each input through a ``BUFx4_ASAP7_75t_R``, holds
at every port. A top must give ``scan_in`` at least the delay of such a
buffer, as ``doc/integration.rst`` section 6.2 says.

7.1 Cause of the Setup Difference
---------------------------------

Two ingredients account for the whole difference: the parasitics, and the
register that the port budgets count from. The views' netlist and func SDC,
timed in OpenSTA with sign-off's SPEF and with sign-off's reference register
of each corner, read 114.36, 308.09 and 374.22 ps at SS, TT and FF, within
0.01 ps of the recording sign-off run (114.363, 308.087 and 374.218 ps). The
worst setup of each of the four combinations on run 21 is listed below in ps.

====================================  ========  ========  ========
SPEF and reference register           SS        TT        FF
====================================  ========  ========  ========
Views' SPEF, views' register          +105.45   +309.35   +380.38
Sign-off's SPEF, views' register      +114.36   +314.58   +383.06
Views' SPEF, sign-off's register      +105.45   +305.84   +374.68
Sign-off's SPEF, sign-off's register  +114.36   +308.09   +374.22
Sign-off run                          +114.36   +308.09   +374.22
====================================  ========  ========  ========

Everything else in the constraints is the same in both. Once the units are
aligned, the views' func SDC and the SDC that sign-off wrote back at each
corner differ only in the reference pin of the port budgets. Both carry the
derates of 0.95 and 1.05 (0.90 and 1.10 on the macros), 35 ps of setup
uncertainty, the ``BUFx4_ASAP7_75t_R`` driver on every input, the same
loads, the propagated clock and the false paths of the scan ports.
Sign-off also reads the sequential libraries with the ``when`` condition
of the clock gate's CLK to GCLK arc removed, and times the database in its
own build of the timer. Since the two swaps close the gap to 0.01 ps, none
of these moves the func setup. The change in slack that each ingredient gives is
listed below, with the parasitics swapped first.

============================================  =======  =======  =======
Ingredient                                    SS       TT       FF
============================================  =======  =======  =======
Parasitics, sign-off's SPEF for the views'    +8.91    +5.23    +2.68
Reference register, sign-off's of the corner  0.00     -6.49    -8.84
Derates, uncertainty, drivers and loads       0.00     0.00     0.00
Sign-off less views                           +8.91    -1.26    -6.16
============================================  =======  =======  =======

With the register swapped first, on the views' SPEF, the split at TT is
-3.51 and +2.25 ps and at FF -5.70 and -0.46 ps. The order matters because
the whole clock tree, the reference register's clock included, arrives
5 to 6 ps earlier on the views' SPEF (mean register clock 329.5 against
335.6 ps at SS, 210.7 against 215.9 ps at FF).

The router's extraction sums to 128.69 pF over all nets against sign-off's
118.66 pF, 8.5% more (8.4% on the clock nets and on the data nets alike),
but gives the trunk of the clock tree 3 to 4% less (``clknet_1_0_0_clk``
24.09 against 25.16 fF). The worst path at SS runs from
``u_pe.u_core.wb_rd[3]`` to ``u_pe.u_core.mem_result_alu[0]`` through 29
cells, each up to 1.8 ps slower on the views' SPEF, 8.8 ps in all. The
first two levels below the root of the tree are 1.5 to 2.9 ps faster each,
so launch and capture clocks both arrive about 4.3 ps earlier and cancel.
The data path's 8.8 ps is what remains.

The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``). ``flow/views.tcl`` resolves it once, in the SS
session on the router's SPEF, and writes it into the SDC that serves all
three corners. Sign-off resolves it at each corner on its own SPEF. The
views' register, ``u_pe.u_core.u_regfile.g_row[5].value[23]``, sits behind
the clock gate of its register-file row. It is 0.04 ps from the mean at SS
on the router's SPEF, but 4.3 ps below the mean at TT and 6.7 ps below it
at FF (2.8, 6.7 and 8.7 ps at SS, TT and FF on sign-off's SPEF). An earlier
reference launches every input earlier and gives it that much more setup
slack, and takes as much from every output. The worst paths at TT and FF
start at ports, so the views read high there. The worst at SS runs between
registers and does not see the reference.

The same paths are compared term by term below, in ps, as the views read
them and as sign-off does. At TT and FF the launch is the reference
register's late clock, ahead of the 470 and 530 ps budgets of
``mem_req_ready`` and ``net_tx_ready``.

=================  =======  ========  =======  ========  =======  ========
Term               SS       SS        TT       TT        FF       FF
                   views    sign-off  views    sign-off  views    sign-off
=================  =======  ========  =======  ========  =======  ========
Launch clock       348.22   352.59    268.44   278.35    219.25   231.52
Data path          977.26   968.43    315.58   313.47    195.91   195.72
Capture clock      315.61   319.90    241.36   248.20    200.57   206.60
Setup time         36.75    36.85     18.97    19.29     16.04    16.15
Pessimism removed  11.06    11.34     0.00     0.00      0.00     0.00
Slack              +105.45  +114.36   +309.36  +308.09   +380.38  +374.22
=================  =======  ========  =======  ========  =======  ========

The paths are ``u_pe.u_core.wb_rd[3]`` to ``u_pe.u_core.mem_result_alu[0]``
at SS, ``mem_req_ready`` to ``u_mif_tx.mem_req_data[107]`` at TT (the views'
worst ends at ``mem_req_data[108]``, 0.01 ps lower) and ``net_tx_ready`` to
``u_ni_tx.net_tx_flit[74]`` at FF. A top that reads the views' SDC at TT or
FF therefore counts the block's port budgets from a clock 4.3 or 6.7 ps
ahead of the mean of the views' own SPEF. The views' SDC was not changed
here. One SDC for each corner, with the register resolved at that corner,
would remove the reference term.

Each session was one run of ``scripts/views_trace.tcl``, which times the
views' netlist with another SPEF (``TRACE_SPEF``) or with another reference
register in place of the one in the views' SDC (``TRACE_REFERENCE``), and
prints the terms of the worst path and of the paths to ``TRACE_ENDPOINTS``.
The sessions were run from this checkout on the views of section 7 and on
the files of the recording sign-off run, kept from their clones. The
command below gives their paths as they stand there (``build/ccpe/views``
and ``build/signoff/ccpe``). At TT, for example::

   CLOCK_PERIOD_PS=1176 VIEWS_DIR=build/ccpe/views DESIGN_NAME=ccpe VIEW_CORNER=TT \
     VIEW_LIBS="$(make -s --eval 'print-%: ; @echo $($*)' print-VIEW_LIBS_TT)" \
     TRACE_SPEF=build/signoff/ccpe/parasitics/TT.spef \
     TRACE_REFERENCE="$(awk -F'\t' '$1 == "reference" { print $3 }' build/signoff/ccpe/timing/func/TT/sta.tsv)" \
     TRACE_ENDPOINTS='u_mif_tx.mem_req_data[107]$_DFFE_PP_/D' \
     sta -no_init -no_splash -threads 4 -exit scripts/views_trace.tcl

The four sessions of a corner leave out ``TRACE_SPEF``, ``TRACE_REFERENCE``
or both. For another level, such as the 1 GHz grade, the same command takes
that level's views and sign-off folders. The means and offsets of the
reference registers were computed in a scratch OpenSTA session with the
``::clock_arrival::latencies`` procedure of the SDC file that the
constraints source (``/opt/signoff/sdc.tcl``), without the macros, as
sign-off takes them. The capacitance sums come from the ``*D_NET`` totals
of the two SPEF files.
With ``TRACE_SDC=constraints/ccpe_func.sdc`` the project's SDC picks the
register itself. On sign-off's SPEF this matches sign-off at SS and TT, but
at FF OpenSTA alone, which has no database to tell it the macros, counts the
15 macro clock pins in the mean and picks
``u_mif_tx.u_flits.g_entry[3].value[122]`` (373.83 ps against 374.22 ps).

Only func setup was traced. Hold, which reads within 1.0 ps of sign-off,
and the output ports were not compared term by term. The split of the
capacitance between the metal layers in the two extractions was not
examined, nor why run 16 read below sign-off at TT and FF.

8 Views of Run 24, the 1 GHz Grade
==================================

The views of the 1 GHz grade were built from routed run 24 in
``build/ccpe_1ghz`` and read back by::

   make views views-check views-check-case LEVEL=ccpe_1ghz THREADS=4

Every check passed and every bad case failed. The abstract, DEF and GDS
agreed (``views layout: 0 faults``), and ``make lef-compare`` found the
grade's abstract equal to that of the 850 MHz block's views, built by ``make
views LEVEL=ccpe`` from the block that rebuilds run 21, outside the outline::

   lef compare: 575 pins in both, 0 in the reference only, 0 in the grade only, 69 supply shapes, 0 faults

``make lef-compare-case`` failed on the moved ``net_rx_valid`` as it must.
The timing models agreed with the flat netlist at every corner, with 1,090
port checks compared and none optimistic by over 5 ps. Up to two were
pessimistic by more, the hold of ``mem_rsp_valid`` by 6.9 to 8.1 ps and the
setup of ``net_tx_ready`` at TT by 5.4 ps.

The slacks of the views' netlist, SPEF and SDC in OpenSTA are listed below
in ps beside those of the recording sign-off run of run 24. The bist figures
equal the func figures at every corner, in both.

======  =====  ===========  ===============  ==========  ==============
Corner  Mode   Setup, sta   Setup, sign-off  Hold, sta   Hold, sign-off
======  =====  ===========  ===============  ==========  ==============
SS      func   +81.3        +76.3            +34.6       +34.6
TT      func   +173.1       +171.9           +23.5       +22.8
FF      func   +217.5       +219.0           +10.4       +9.5
SS      shift  +9,084.0     +8,621.6         +34.6       +34.6
TT      shift  +9,274.5     +8,849.3         +24.0       +22.8
FF      shift  +9,363.7     +8,982.4         +14.6       +9.5
======  =====  ===========  ===============  ==========  ==============

Without port drivers, the least input hold at FF is +10.7 ps at
``scan_in[2]``, then +12.4 ps at ``mem_rsp_data[74]``, so the grade holds
at every input with no outside delay and an ideal edge.

8.1 Cause of the Setup Difference
---------------------------------

The same four sessions as in section 7.1, on the views of run 24 and the
sign-off files of its recording run, give the func setup below in ps. The
worst path at every corner starts at ``net_tx_ready`` and ends at a flit
register of ``u_ni_tx``, so its launch is the reference register's clock.

====================================  ========  ========  ========
SPEF and reference register           SS        TT        FF
====================================  ========  ========  ========
Views' SPEF, views' register          +81.33    +173.10   +217.50
Sign-off's SPEF, views' register      +78.51    +170.60   +215.24
Views' SPEF, sign-off's register      +79.13    +176.44   +222.54
Sign-off's SPEF, sign-off's register  +76.31    +171.95   +219.00
Sign-off run                          +76.31    +171.95   +219.00
====================================  ========  ========  ========

The two ingredients account for the whole difference here too. With the
parasitics swapped first, sign-off's SPEF takes 2.82, 2.50 and 2.26 ps at
SS, TT and FF. At SS the reference register's clock, from which the input
delay counts, arrives 9.3 ps later on sign-off's SPEF, the capturing flop's
clock 7.6 ps later, and the data path and setup time add 1.1 ps. Sign-off's
reference register then moves the slack by -2.20, +1.35 and +3.76 ps.
On the grade the views read 5.0 ps above sign-off at SS and 1.2 and 1.5 ps
away from it at TT and FF. The reference registers were
``u_pe.u_core.u_regfile.g_row[19].value[5]`` in the views and
``u_txn.g_entry[14].key[14]`` (SS), ``u_regs.u_class0.g_entry[15].value[11]``
(TT) and ``u_dir.decide_word[0][46]`` (FF) in sign-off. Hold was not traced.

9 One SDC for Each Corner
=========================

Sections 7.1 and 8.1 traced part of the views' setup difference at TT and
FF to the register that the port budgets count from. The views wrote the SDC
of each mode once, in the SS session, so the register nearest the SS mean
served all three corners. On the router's SPEF of run 21 it lies 4.34 ps
before the TT mean and 6.67 ps before the FF mean, and on run 24 2.55 and
3.38 ps after them. Every port budget at TT and FF moved by about as much,
so run 21 read setup high and input hold low at those corners, and run 24
the reverse.

The views now write the SDC of each mode once for each corner
(``ccpe_func_SS.sdc``, ``ccpe_func_TT.sdc``, ``ccpe_func_FF.sdc`` and the
same for shift and bist), each in a router session with that corner's
libraries and SPEF alone, as the timing models are written. The three files
of a mode differ only in the register. ``views-check`` times each corner
with its own SDC, and ``scripts/views_timing.tcl`` fails where the register
that the SDC names is clocked more than 1 ps from the mean clock arrival of
the corner, as ``mean_clock_arrival`` of the SDC helper gives it. In shift
mode OpenSTA does not time the gated clocks (section 3), so the shift file
must name the register of the func file of its corner instead. Two new bad
cases of ``views-check-case`` time the SS func file at FF, and the FF shift
file beside it, and fail on run 21 as below::

   views timing: corner FF mode func reference u_pe.u_core.u_regfile.g_row[5].value[23]$_DFF_P_/CLK at 204.02 ps, -6.68 ps from the mean of 210.70 ps
   views-check-case: the SS constraints at FF failed as it must

One SDC for all corners was also considered. With the three corners loaded
in one session, ``at_mean_arrival`` takes the register whose largest
distance from the mean of any corner is least. On the router's SPEF that
distance is 0.38 ps on run 21 (``u_mif_tx.u_flits.g_entry[0].value[37]``)
and 0.29 ps on run 24 (``u_dir.decide_word[2][30]``), against at most
0.04 ps for the register of each corner. Such a file would need a session
with several corners, which the views avoid, while sign-off resolves the
register one corner at a time. The files were therefore split by corner.

9.1 Runs
--------

The views of both grades were built from copies of the routed blocks of
release 1.2, runs 21 and 24 as the release run rebuilt them, in build
folders of their own, and read back side by side. For the 850 MHz block::

   make views views-check views-check-case LEVEL=ccpe BUILD_DIR=COPY \
     FINAL_DIR=COPY/final VIEWS_DIR=COPY/views THREADS=2 \
     -o COPY/final/ccpe.odb -o COPY/final/ccpe.def -o COPY/final/ccpe.v -o COPY/final/ccpe.gds

The twelve router sessions took 2.3 minutes, and the read-back 30 and
37 minutes. Every check passed and every bad case failed. The SS files name
the same registers as before, and their slacks are unchanged. The timing
models still agree with the flat netlist, which now takes the budgets of its
own corner, with no port check more than 0.28 ps optimistic.

9.2 Results
-----------

The func setup of the views' netlist and SPEF in OpenSTA is listed below
in ps, with the former SDC and with the SDC of each corner, beside the
recording sign-off runs. The offset is the named register's distance from
the corner's mean clock arrival on the router's SPEF, without the macros as
sign-off takes it. The bist figures equal the func figures.

=======  ======  =======  =======  ========  ========  ========  ==========
Block    Corner  Offset,  Offset,  Setup,    Setup,    Setup,    Sign-off
                 before   after    before    after     sign-off  less after
=======  ======  =======  =======  ========  ========  ========  ==========
run 21   SS      -0.04    -0.04    +105.45   +105.45   +114.36   +8.91
run 21   TT      -4.34    -0.02    +309.35   +304.33   +308.09   +3.76
run 21   FF      -6.67    +0.04    +380.38   +373.90   +374.22   +0.32
run 24   SS      +0.01    +0.01    +81.33    +81.33    +76.31    -5.02
run 24   TT      +2.55    -0.02    +173.10   +176.88   +171.95   -4.93
run 24   FF      +3.38    0.00     +217.50   +220.58   +219.00   -1.58
=======  ======  =======  =======  ========  ========  ========  ==========

The worst paths are those of sections 7.1 and 8.1, from ``mem_req_ready``
and ``net_tx_ready`` at TT and FF, and only their launch moved. What remains
at TT and FF is the parasitics' term of those sections with the register
swapped first (+2.25 and -0.46 ps on run 21, -4.49 and -3.54 ps on run 24),
and a term of 0.4 to 2.0 ps from the choice between registers near the mean.
The SDC helper ranks registers by the midpoint of their early and late clock,
while setup launches the inputs at the late clock, and two registers at the
mean can differ there. At TT on run 21 the views' register and sign-off's,
timed on the router's SPEF, lie 0.02 and 0.62 ps before the mean but
launch at 273.46 and 271.94 ps, which makes the 1.51 ps between +304.33
and +305.84 ps. The 2.20 ps register term at SS in section 8.1 has the same
cause.

Hold at the ports moved with the register. The least hold at FF is listed
below in ps, with the sign-off drivers and, for the inputs, without them.

=======  =======  =======  ======================  ======================
Block    Hold,    Hold,    Input hold without      Input hold without
         before   after    drivers, before         drivers, after
=======  =======  =======  ======================  ======================
run 21   +11.0    +11.7    +1.40 (``scan_in[5]``)  +8.35 (``scan_in[5]``)
run 24   +10.4    +9.9     +10.7 (``scan_in[2]``)  +7.05 (``scan_in[2]``)
=======  =======  =======  ======================  ======================

With the SDC of each corner, the worst hold at FF now lies on the same path
as in sign-off, for both grades. On run 21 it was the path from
``scan_in[5]`` to ``u_pe.u_core.mem_result_alu[22]``, counted from the early
register, and is now the path into the scan input of
``u_ni_tx.u_flits.g_entry[0].value[47]`` (+11.7 ps, sign-off +11.0 ps). On
run 24 it was the path into the scan input of
``u_ni_tx.u_flits.g_entry[3].value[11]``, and is now the path from
``mem_rsp_data[74]`` to ``u_mif_rx.in_data[74]`` (+9.9 ps, sign-off
+9.5 ps). The worst port slack of each interface in ``doc/integration.rst``
section 6.2 was taken again from these views.

Hold was not traced term by term, and neither were the output ports. The
register of the shift files was compared with that of the func files, not
with the mean. The single-SDC figures come from a scratch OpenSTA
session that loaded the three corners and the SDC helper's
``::clock_arrival::latencies`` without the macros. The views of the live
build folders were not rebuilt.

10 Views of Release 1.3
=======================

The views of both grades were built from the routed blocks of runs 25, 29
and 30, which release runs rebuilt byte for byte, in build folders of their
own, and read back side by side, each with the SDC of its own corner::

   make views views-check views-check-case LEVEL=ccpe BUILD_DIR=COPY \
     FINAL_DIR=COPY/final VIEWS_DIR=COPY/views THREADS=2 \
     -o COPY/final/ccpe.odb -o COPY/final/ccpe.def -o COPY/final/ccpe.v -o COPY/final/ccpe.gds

The same command with ``LEVEL=ccpe_1ghz`` built the grade's. Each took
about 37 minutes beside a sign-off run. Every check passed and every bad
case failed, the two reference cases of section 9 included. The register
that each corner's SDC names lies within 0.04 ps of that corner's mean
clock arrival on every block. The timing models agree with the flat netlist
at every port to 0.18 ps (run 25, TT hold at ``scan_in[9]``), 0.24 ps (run
29) and 0.22 ps (run 30, SS hold at ``scan_in[15]``), or are pessimistic.
``make lef-compare`` found the abstract of runs 29 and 30 equal to run
25's outside the outline (575 pins, 69 supply shapes), and the pin tables
that ``make views-pins`` wrote from run 25 equal those of run 21 apart from
the run's name. Run 30 is the grade of release 1.3, and run 29 was
replaced by it (``gating.rst`` section 4).

The func figures of the views' netlist and SPEF in OpenSTA are listed below
in ps beside the recording sign-off runs. The bist figures equal the func
figures.

=======  ======  ========  ========  ========  ========
Block    Corner  Setup,    Setup,    Hold,     Hold,
                 views     sign-off  views     sign-off
=======  ======  ========  ========  ========  ========
run 25   SS      +130.1    +144.2    +32.8     +32.0
run 25   TT      +294.9    +296.4    +21.0     +20.6
run 25   FF      +367.6    +367.6    +10.2     +10.3
run 29   SS      +83.1     +84.6     +28.0     +27.2
run 29   TT      +191.3    +190.7    +17.7     +17.2
run 29   FF      +235.8    +236.9    +9.0      +6.5
run 30   SS      +86.5     +85.3     +29.9     +25.4
run 30   TT      +193.5    +195.1    +18.1     +14.7
run 30   FF      +234.7    +234.2    +10.2     +6.0
=======  ======  ========  ========  ========  ========

The views read the 850 MHz block's SS setup 14.1 ps below sign-off, where
run 21 read 8.9 ps below it, and the grade's hold up to 4.5 ps above it.
Neither difference was traced. Section 7.1 traced the earlier ones to the
router's extraction in the views' SPEF, which has more capacitance than
sign-off's.

The least input hold at FF with a fast edge, no delay outside the block and
no driver is listed below, from the views' port tables.

=======  ==========================  ===================================
Block    Least input hold at FF      Least on the router link
=======  ==========================  ===================================
run 25   +13.3 ps (``scan_in[2]``)   +16.7 ps (``net_rx_flit[41]``)
run 29   +1.6 ps (``scan_in[4]``)    +2.4 ps (``net_rx_flit[42]``)
run 30   +6.8 ps (``scan_in[4]``)    +13.9 ps (``net_tx_ready``)
=======  ==========================  ===================================

Every block holds at every input without a driver, as release 1.3 asks.
The sign-off, which drives each input through a ``BUFx4_ASAP7_75t_R``,
holds there too. Output ports were not compared with sign-off port by
port.
