.. =============================================================================
.. compact6.rst
.. Compact derivative: first whole sign-off run
.. =============================================================================

===================================================
compact6: the compact derivative's first sign-off
===================================================

Run compact6 is compact5's layout with the two fixes of the plan's review
(design review, findings 3.0-R5 and 3.0-R6): M8 ties across the band between
the macro rows (9 ties), and pins at least 0.6 um apart. It was built by ``make
compact`` from the flow files of commit ad950db, on 8 threads, and its final
DEF has sha256 aa857912c0133b16. ``make signoff-compact`` then ran the whole
sign-off in both modes at every corner with ``--record`` (2,492 s with the
lock check, beside the view build), and the views were built in the tree for
their power figures. With the same flow files, ``make release2_0-check``
rebuilt releases 1.0 to 1.3 and the grade with their DEF hashes unchanged.

1. Sign-off
===========

Every check passed::

  PASS  slack        36 of 36 items passed, 288 s
  PASS  clocks       16 of 16 items passed, 676 s
  PASS  ir           2 of 2 items passed, 952 s
  PASS  drc          3 of 3 items passed, 1416 s
  PASS  gatesim      24 of 24 items passed, 1778 s
  PASS  mutants      2 of 2 items passed, 1945 s
  SIGNOFF PASS clarinet_srs_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The derivative's RTL file list differs from the other products', so sign-off
draws another 30 mutants from it. Four survived (3, 5, 10 and 25), 26 of 30
against a bar of 26, and the control group caught 19 of 20. The lock check
passed at the root.

======================================= ===================================
Figure                                  compact6
======================================= ===================================
setup at SS / hold at FF                +19.6 ps / +7.7 ps
port skew, ``clk`` at SS / FF           22.2 ps / 12.7 ps (47.05 at most)
static drop, VDD / VSS                  0.85% / 0.41% (2% at most)
die, core                               208.98 x 139.32 um, 27,629 um2 core
placed cells, logic cells               49,878, 39,046
wire                                    372.2 mm (release 1.3: 310.8 mm)
lines and branches covered              97.1%, 93.5%
======================================= ===================================

2. Own checks
=============

The own checks passed on the layout. The RTL run of the four-state check
first failed, since the script built the RTL file list from the file names
alone and took the single-macro wrapper from ``rtl/``; it now keeps the
folders that ``design.json`` names, and passes::

  check-fourstate: PASS rtl (rtl): 0 of 9592 clk and 0 of 895 ring_clk cycles with an unknown control output, ...
  check-scan: PASS 11250 flops in 8 chains of 807 to 1492, 0 used spare flops among them, ...
  check-clock: PASS max 333.5 ps, min 145.5 ps over 10443 flop and 16 macro clock pins (limit 350 ps, ...)
  check-gating: PASS 98.4% of 11250 flops behind 1774 clock gates (limit 90.0%), ...
  check-vt: PASS SLVT 2.7% of 49878 cells, 784 spare cells among them (limit 28.0%)
  check-power: PASS idle 6.7% of full (limit 15%), quarter 37.5% of full (limit 40%)
  check-spares: PASS 56 groups, 49043 logic cells, farthest u_back_end.u_accum.g_slot\[9\].value\[28\]$_DFFE_PP_ at 17.18 um from group 15 (at most 21.20)
  check-spares-bad: PASS the check fails on a layout with one spare group

3. Power
========

The views' power breakdown failed on the full-load target::

  power-breakdown: full load 19.3105 mW over its limit of 19.01 mW

Leakage at SS is 279.9 uW against 440. Against release 1.3's breakdown the
derivative spends 0.32 mW more at full load: repair buffers +0.28 mW (2,613
against 2,226), hold buffers +0.19 mW (7,069 against 4,947) and clock gates
+0.08 mW, while its clock tree draws 0.32 mW less (273 buffers against 364).
The repair buffers follow from the longer wires: the history write data and
the corner-turn write data reach macros in both rows. Of the hold buffers,
438 end at the history banks' and corner-turn memory 1's write data, against
16 in release 1.3. Run compact7 tries five changes.
