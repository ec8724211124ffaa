..
   ============================================================================
   signoff_repairs.rst : grid pads, port buffer and register file pins
   ============================================================================

=====================================
Sign-off Repairs of Run 14
=====================================

1 Run
=====

Run 14 of ``table.rst`` went through ``make layout-final THREADS=8`` on the
netlist with 16 transaction entries and the frozen outline, as run 13 did.
It mends three faults that sign-off found on runs 8 and 13. The routed block
was checked with
``signoff run signoff/ccpe.toml --only routing,electrical,slack,clocks,ir -j 8 --out build/signoff/p5``.

2 Power grid pads on M6
=======================

The sign-off DRC of run 8 marked rule M6.W.2 (an M6 shape at most 640 nm
tall) 541 times, for example at (168.40, 40.20) and (173.80, 40.20) um. Every
marker is an M6 pad of a via stack from M5, or from the M4 supply pins of the
turned macros, up to an M8 strap. The power grid sizes those pads to the
crossing, so they took the full 0.80 um width of the M8 straps::

   NEW M6 0 + SHAPE STRIPE ( 181176 89800 ) via6_7_96_800_10_1_78_78

The M8 straps are now 0.60 um wide at the same pitch and spacing. Each pad is
0.60 um tall, with 8 cuts in place of 10 (``via6_7_120_600_8_1`` and
``via6_7_96_600_8_1``). A width of 0.576 um was not taken, because a pad
height that is a multiple of 64 nm breaks M6.W.3. The M7 pads are 0.12 or
0.096 um wide, under the 640 nm of M7.W.2 and no multiple of 64 nm.

3 Port buffer on ``net_tx_ready``
=================================

The port step at the clock tree stage passes over an input that already
drives a single buffer. In run 13, ``net_tx_ready`` drove only
``rebuffer6919``, a buffer of the setup repair at detailed placement. The
setup repair after the tree then took that buffer out, and the port drove an
inverter and an OA21 gate directly. The port step is now run again on the inputs after every
setup repair of the clock tree and global route stages. Outputs are left out,
because a second call gave each output port another buffer. In run 14 the
global route stage put the buffer back once::

   [INFO RSZ-0027] Inserted 1 BUFx3_ASAP7_75t_SL input buffers.

4 Register file pin edges
=========================

The 42 M4 faults of runs 12 and 13 lay on the facing pin edges of
``u_pbuf3`` (x = 234.48 um) and ``u_pbuf4`` (x = 245.45 um). A register file
keeps M4 open for 0.1 um inside its pin edge, and its own M4 supply stripes
end 0.024 um behind the pins. Every pin column stands midway between two M5
tracks. On the clean edges every pin was reached through a via on the M5
track outside the macro. On these two edges 11 pins were reached from the
track inside, and the via pad on M4 reached the stripe ends::

   NEW M4 ( 234444 59388 ) RECT ( -48 -12 -11 12 )
   Short 234.3960 59.3760 M4 net:_11136_ net:VDD

The floorplan now puts a 0.024 um M5 obstruction on the inner track along the
pin column of six register files. ``u_pbuf0`` and ``u_pbuf1`` are left out,
because an M5 strap of the grid already lies within spacing of that track.

5 Results
=========

The figures of run 14 are listed below beside those of run 13. Slack is the
flow's own on extracted wires, after fill.

==========================  ===============  ===============
Figure                      Run 13           Run 14
==========================  ===============  ===============
M8 strap width              0.80 um          0.60 um
M6 pad height               0.80 um          0.60 um
Router violations           44               4
Faults at ``u_pbuf3..4``    42               0
Input ports unbuffered      1                0
Setup slack, SS             +44.9 ps         +20.0 ps
Hold slack, FF              +15.0 ps         +6.0 ps
Global route over reserve   248 edges        44 edges
Cell area                   23,550 um2       23,725 um2
==========================  ===============  ===============

The router left four violations: a dead end of ``net8216`` on M3 and M4 at
(350.58, 18.30) um, east of ``u_dmem1``, and a corner spacing fault between
VDD and ``net9215`` on M3 at (293.02, 40.25) um. Sign-off found no open
there, and the routing check failed on the corner spacing fault alone::

   PASS  electrical   19 of 19 items passed, 762 s
   PASS  slack        54 of 54 items passed, 766 s
   FAIL  routing      4 of 5 items passed, 1170 s
           fail rules/Corner_Spacing/M3: 1 ... VDD and net9215 at 293.029 40.254 um
   PASS  ir           2 of 2 items passed, 1325 s
   PASS  clocks       15 of 15 items passed, 1758 s

Sign-off read +27.6 ps of setup slack and +4.4 ps of hold slack.

The static drop rose from 2.13% in run 8 to 2.65% on VDD and 2.69% on VSS
with the narrower M8 straps, within the specification's 3% on each rail.

6 Open items
============

The sign-off DRC was not run on this block. The two width rules M6.W.2 and
M7.W.2 were run alone over the whole GDS, with the expressions of the
platform's deck. They gave 4,903 M6.W.2 markers on the block of run 8, where
the sign-off DRC checks only a share of the windows and found 541, and none on
run 14. Neither block had an M7.W.2 marker. The single V5.S.1-2-3 marker at
(290.00, 68.82) um and the V0.M1.AUX.3 marker at (388.24, 84.38) um of run 8
are unchecked. The corner spacing fault at (293.03, 40.25) um is not mended.
The project's clock report measured 37.0 ps of skew on run 14 at the slow
corner, within the specification's 40 ps (``project_checks.rst``). Runs 15
and 16 take these items up in ``route_closure.rst``.
