.. =============================================================================
.. grade1.rst
.. First whole run of the 1.2 GHz grade
.. =============================================================================

=============================================
grade1: first whole run of the 1.2 GHz grade
=============================================

The 1.2 GHz grade is release 1.2's function laid out anew at 833 ps in release
1.3's outline and pins (specification, section 17). In the working checkout,
with the files of commit 451e3fc, ``make grade`` rebuilt releases 1.0 to 1.3
with their DEF hashes, made the tree ``build/grade1200``, synthesized at 833
ps, ran release 1.0's flow with the grade's settings into ``build/layout``
and release 1.3's recovery into ``build/flow`` (final DEF sha256
d76115ab99b8b5d8), all on 8 threads in 584 s. The whole sign-off run of
``signoff/clarinet_srs_1200.toml`` with ``--record``, in both modes at every
corner, took 2,051 s on 8 threads, with the own checks beside it. The views
were built in the tree for their power figures, with the same layout.

1. Verdict
==========

27 checks passed, the frozen check against release 1.3's database among them,
and mutants failed at 25 of 30 with the survivors of releases 1.0 to 1.3 (2,
4, 9, 25 and 26) and control at 19 of 20 (survivor 110). The pending list had
no row for the new configuration, so the verdict read SIGNOFF FAIL; the row
``clarinet_srs_1200:mutants:all`` was added after it. The closing lines are
given below::

  PASS  slack        36 of 36 items passed, 190 s
  PASS  frozen       4 of 4 items passed, 196 s
  PASS  clocks       16 of 16 items passed, 442 s
  PASS  power        4 of 4 items passed, 560 s
  PASS  ir           2 of 2 items passed, 1247 s
  PASS  drc          3 of 3 items passed, 1662 s
  FAIL  mutants      1 of 2 items passed, 2018 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  gatesim      24 of 24 items passed, 2040 s
  SIGNOFF FAIL clarinet_srs_1200 (not signed off): 27 passed; failed: mutants;
  not applicable: lock, antenna, rebuilt, levels, faults, record

The own checks of ``make grade-checks`` passed::

  check-fourstate: PASS final (build/flow/6_final.v): 0 of 10483 clk and 0 of 865 ring_clk cycles with an unknown control output, ...
  check-scan: PASS 11250 flops in 8 chains of 807 to 1492, 0 used spare flops among them, ...
  check-clock: PASS max 310.4 ps, min 152.6 ps over 10443 flop and 9 macro clock pins (limit 350 ps, ...)
  check-gating: PASS 98.4% of 11250 flops behind 1774 clock gates (limit 90.0%), ...
  check-vt: PASS SLVT 5.2% of 48956 cells, 546 spare cells among them (limit 28.0%)
  check-power: PASS idle 6.0% of full (limit 15%), quarter 36.3% of full (limit 40%)
  eco3-equiv-bad: PASS the proof fails on a netlist with an OR gate for an AND gate

Its first attempt stopped in ``eco3-equiv-bad``, whose recipe found no
recovery start database, since the grade's tree set it only on the command
line of ``grade-final``. The grade's settings now set it (commit d954724), and
the target passed when run again.

2. Timing
=========

Sign-off reads +14.2 ps of setup slack at SS and +10.1 ps of hold slack at
FF. The worst setup paths of the compute clock run from the accumulator to
the history window registers::

  0.0142 clk u_back_end.u_accum.sum_comb[0] to u_back_end.u_history.window_entry[2]
  0.0188 clk u_back_end.u_shift_sep.operand_i[0] to u_back_end.u_shift_sep.product_lower_i[18]
  0.0194 clk u_ifft.u_stage1.out_index[1] to u_ifft.u_stage2.out_q[6]

``scripts/grade_budget.tcl`` on the final layout with the views' extraction
(sign-off's reading, ``scan_en`` held at 0) gives the histogram below, beside
release 1.2's layout at 833 ps from specification, section 17.2.

=============== ===================== ============
Setup slack     release 1.2 at 833 ps grade
=============== ===================== ============
under 0 ps      650                   0
0 to 15 ps      295                   2
15 to 30 ps     231                   775
30 to 50 ps     201                   1,234
50 to 100 ps    335                   1,906
100 to 200 ps   2,436                 2,364
200 ps and over 21,299                19,162
worst           -76.1 ps              +14.2 ps
=============== ===================== ============

The paths of section 17.3 keep at least 20 ps: the IFFT first stage +24.7
ps, the LS multiplier's first stage +20.7 ps and second +23.9 ps, and the
accumulator add +26.1 ps. Before the recovery the flow's timer read +51.3 ps
setup and +11.7 ps hold, with every endpoint at 50 ps or more, so the groups
of section 17.4 were closed by synthesis at 833 ps and the flow's repair. The
recovery then took every path down to its 15 ps floor where a slower flavour
fit.

3. Layout and recovery
======================

The figures of the layout before and after the recovery are given below.

=============================== =============== ===============
Figure                          before recovery final
=============================== =============== ===============
setup at SS, flow's timer       +51.3 ps        +15.0 ps
hold at FF, flow's timer        +11.7 ps        +11.0 ps
SLVT share                      17.5%           5.2%
placed cells                    48,956          48,956
standard-cell leakage at SS     about 1,086 uW  337 uW
=============================== =============== ===============

The recovery swapped 20,532 cells (11,245 flops LVT to RVT, 3,249 logic LVT to
RVT, 4,775 SLVT to RVT and 1,263 SLVT to LVT) and downsized 1,098 buffers and
inverters, and 1,921 cells were left out with a net above M4. After routing
the 1,726 changed nets again, 171 swaps went back under a floor. Synthesis
gave 39,758 cells with 13.5% SLVT, and 39 spare groups of 14 cells reach every
logic cell within 29.7 um.

The hand-off views' power breakdown reads 22.01 mW of standard-cell power at
full load and TT, against 22.1 mW, and 337 uW of leakage at SS, against 733
uW. Release 1.3's figures beside them are 18.99 mW and 262 uW at its own
clock.

4. How the settings were found
==============================

Working copies of the tree led to the settings of section 17.6. Each row
below is one build and what it changed.

======================================== ===================================== =========================================
Build                                    Result                                Change that followed
======================================== ===================================== =========================================
release 1.0's flow, synthesis at 833 ps  sign-off slack, electrical and        pins from release 1.3's DEF
                                         corners pass (+21.2 ps in the flow);
                                         frozen fails on 186 pin places and
                                         168 pin-order changes
pins and spare groups                    flow +12.7 ps (twiddle multiplier);   setup repair 20 ps above the target
                                         the recovery swaps nothing, since
                                         the design is under its 15 ps floor
20 ps repair margin                      flow +28.9 ps; recovery of 20,371     a swap taken back keeps the downsized
                                         cells, then the finish stage stops    drive; a downsized cell under a floor
                                         on an open net (net1554)              steps to a faster flavour
the recovery's routed check mended       sign-off slack +16.8 ps setup, +8.3   spare groups held once legal
                                         ps hold; frozen, clocks, sdc,
                                         constrained and routing pass
spare groups held                        this run                              none
cells with nets above M4 downsized too   2,333 downsized, 549 swaps back,      not taken (specification, section
(ECO3_TOP_LAYER at M7)                   own power check 22.30 mW against      17.7)
                                         22.24 mW
======================================== ===================================== =========================================

Releases 1.0 to 1.3 rebuilt with their DEF hashes after each change to a
shared script.

5. Whole-die DRC comparison
===========================

``make grade-drc-compare`` ran the flow's deck over the whole die of the
grade's layout before the recovery (``build/layout``) and after it
(``build/flow``), in the working build whose layouts equal run release2_0's
(DEF sha256 a48872c979f1c890 and d76115ab99b8b5d8): 70 tiles of 25 um a
layout, 4 runs at a time beside the release build, 8,844 s. The closing lines
are given below::

  rule          start    final    new
  M4.S.3          109      108      1
  M4.S.4           49       50      1
  M4.S.5         3066     3032     44
  total        307523   307489     46
  drc-compare: FAIL worse in the final release: M4.S.3 (109 to 108 markers, 1
  at new places), M4.S.4 (49 to 50 markers, 1 at new places), M4.S.5 (3066 to
  3032 markers, 44 at new places)

Every other rule kept its count, and no marker lies on an implant layer. As in
release 1.3 (run record eco3_drc), the new markers are of stock M4 classes
that sign-off counts and does not judge, on the layer on which the recovery
routed its 1,726 nets again, and the total fell by 34. The comparison stays
failed. The trace of run record eco3_drc, section 4, was not run to the end on
the grade: the comparison's report lists the first 40 of the 44 new M4.S.5
places, and the trace stopped on that, as it must, with
``drc-trace: FAIL build/drc_compare_grade/drc_compare.rpt lists 40 of the 44
new markers of M4.S.5``.
