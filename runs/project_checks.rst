..
   ============================================================================
   project_checks.rst : the project's own checks on routed run 13
   ============================================================================

=====================================
Project Checks on Run 13
=====================================

1 Run
=====

The routed block of run 13 (commit ``07cf46c``, frozen RTL, 16 transaction
entries) was copied to ``build/snap2`` and checked by the project's own
scripts, which cover the targets that the sign-off command does not measure.
Each script was also seen to fail on its bad case in ``tests/cases``.

2 Results
=========

The results are listed below.

=======================================  =============================================================  ======
Check                                    Figure                                                         Result
=======================================  =============================================================  ======
Scan shift (``scan_shift.py``)           16 chains of 683 to 684 flops, widest 0.1% off                 PASS
Four-state reset (``xcheck.sh``)         No control output unknown, func and bist, 600 cycles           PASS
SLVT share (``check_vt.py``)             1.78% of cells                                                 PASS
Macro paths, func (``macro_paths.tcl``)  Worst input setup +59.5 ps (u_pbuf7), hold +24.5 ps (u_imem)   PASS
Macro paths, bist                        Worst input setup +61.3 ps (u_pbuf0), hold +15.6 ps (u_dmem1)  PASS
Clock (``clock_report.tcl``)             Skew 42.6 ps at SS, insertion 412.5 ps, window about 15 ps     FAIL
=======================================  =============================================================  ======

The scan and reset checks first failed on this block because their file
lists lacked the macro models' fault hook (``macros/macro_fault.sv``), so the
simulator stopped at elaboration. The lists were mended and both passed.

The macro report holds each collar's ownership flop at its mode's value, so
the functional paths through the collar muxes (func) and the BIST paths
(bist) are reported apart. The output paths of a macro are the same in both
modes. The typical-only macro views make every macro figure an estimate.

The clock skew misses the specification's 40 ps by 2.6 ps. The late sinks are
gated registers in the middle of the strip (``r14_clock_tree.rst``).

3 Run 14
========

Run 14 (commit ``71dee43``) mended the grid via pads, the port buffer of
``net_tx_ready`` and the packet-buffer pin edges (``signoff_repairs.rst``).
It was copied to ``build/snap3`` and checked again. The macro path reports
were not repeated on it.

================================  ==============================================================================  ======
Check                             Figure                                                                          Result
================================  ==============================================================================  ======
Scan shift (``scan_shift.py``)    16 chains of 683 to 684 flops, widest 0.1% off                                  PASS
Four-state reset (``xcheck.sh``)  No control output unknown, func and bist                                        PASS
SLVT share (``check_vt.py``)      3.56% of cells                                                                  PASS
Clock (``clock_report.tcl``)      Skew 37.0 ps at SS, insertion 397.2 ps, window 18.5 ps at SS and 11.5 ps at FF  PASS
================================  ==============================================================================  ======

The skew now meets the specification's 40 ps. The change of the clock tree
between runs 13 and 14 came only from the new grid and port buffers, so the
margin of 3 ps is small and rests on this placement.

4 Run 16
========

Run 16 (``route_closure.rst``) was copied to ``build/snap16`` and its macro
paths and scan chains were checked by ``make test-doc``
(``test_results.rst``). The four-state reset check and the SLVT share were
not repeated on it, and its clock figures are those of ``route_closure.rst``.

================================  ==============================================================  ======
Check                             Figure                                                          Result
================================  ==============================================================  ======
Scan shift (``scan_shift.py``)    16 chains of 683 to 684 flops, widest 0.1% off                  PASS
Macro paths, func                 Worst input setup +77.0 ps (u_pbuf2), hold +35.1 ps (u_imem)    PASS
Macro paths, bist                 Worst input setup +102.9 ps (u_dmem0), hold +27.6 ps (u_dir3)   PASS
================================  ==============================================================  ======

The worst figure of each kind rose against run 14 by 4.8 to 45.8 ps, the
most in the output setup of ``u_dmem1``, which is the worst macro output in
both modes.
