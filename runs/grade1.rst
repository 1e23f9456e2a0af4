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

6. Every new place traced
=========================

The comparison script now lists every new place of each rule, and
``--reuse`` writes its report again from the tile reports of a finished run
without running the deck. A run records the sha256 of both GDS files, with
the dates of the library and cell headers cleared, of the deck and of every
tile report in ``inputs.json``, once the GDS files hash the same after the
runs as before them. A reuse fails on any mismatch and on a missing or
unreadable tile report or log.

The run of section 5 predates that record, and the grade was rebuilt in the
working build while it ran. 55 of the 70 start tiles began before the start
GDS was written again, and the last write of the final GDS during the run came
ten minutes before the first final tile began. A rebuild writes new dates
into the GDS, so the raw sha256 changes while the date-cleared one does
not. The views' copy of the final GDS, made before the comparison began, and
the present final GDS give the same one (f2f45fe2f11bef05). The grade was
rebuilt twice more during the checks below, and both DEFs kept the hashes of
section 5 and both GDS files their date-cleared sha256 throughout.
The tile reports were therefore tied to the present files in two ways:

- The deck logs the flat and hierarchical polygon count of each of its 35
  input layers. ``make grade-drc-reuse``, finding no record, clipped every
  one of the 140 tiles from the present GDS files again and found the counts
  of every log equal, and only then wrote the record (159 s).
- The deck was run again from the present start GDS on the 12 start tiles
  that own new places and began before the rewrite (tiles 12, 18, 20, 21,
  25 to 27, 33, 35, 36, 43 and 54), four runs at a time for 28 minutes, with
  the GDS's date-cleared sha256 equal to the record before and after. Each
  report's markers inside its tile equal the stored ones, rule by rule and
  place by place (2,994 to 6,691 markers a tile).

The recipe was then run again on the record (62 s). The rule table is that of
section 5, and the list of new M4.S.5 places now ends with the four that were
cut::

  Inputs      sha256 start 6252b32787c57f82, final f2f45fe2f11bef05 (GDS dates
              cleared), deck dc78ccd8b2b30498; input counts of all 140 tile logs
              equal to the present GDS, 35 layers each, checked before the first reuse
  New markers of M4.S.5 (44, all by place, um)
       ...
       204.938    105.720
       204.938    105.744
       205.585    124.776
       205.585    124.800

``make grade-drc-trace`` reads those markers, the grade's two DEFs (sha256
a48872c979f1c890 and d76115ab99b8b5d8), both GDS files and the recovery's
list of 1,726 rerouted nets (47 s). Its closing line is::

  drc-trace: DONE 24 places traced, 2 by shapes within 0.048 um; of 48 net
  entries 25 on rerouted nets, 2 on power nets, 21 on other nets

Its first run ended DONE as well, but at the places of the M4.S.3 and M4.S.4
markers it named only the V4 pad of VDD, which is the same in both releases.
The two rules mark the edge of one tip alone. The deck sizes M4 by 48 nm
across the tracks and measures 40 nm along them, so the facing tip does not
touch the marker. The trace now fails on a place where no shape touching the
markers differs between the releases. Before that test, it takes the shapes
within 48 nm of such markers (``--partner-reach``). That change leaves
release 1.3's trace report equal byte for byte (``make eco3-drc-trace``, 55
s, and ``make eco3-drc-trace-bad``, 91 s, with both of its PASS lines), so
run record eco3_drc stays as it is.

The 24 places are listed below. The length is the parallel run of the two
shapes for M4.S.5 and the gap between the tips along the tracks for M4.S.3
and M4.S.4. No start marker of the same rule touches any of the places.

===== ================= ======= ======= ====== =============== ========== ==================
Place Middle (um)       Rule    Markers Length New M4 in grade Rerouted,  Not rerouted,
                                                               M4 changed M4 unchanged
===== ================= ======= ======= ====== =============== ========== ==================
1     44.882, 121.044   M4.S.5  2       1 nm   patch           net4568    _16174_
2     68.163, 88.404    M4.S.5  2       28 nm  V3 pad and wire net3033    net5158
3     68.430, 144.612   M4.S.5  2       10 nm  V3 pad and wire net2369    net2052
4     73.427, 17.076    M4.S.5  2       1 nm   patch           _42740_    _40530_
5     76.921, 122.436   M4.S.5  2       1 nm   patch, V3 pad   net258     net934
6     85.058, 98.052    M4.S.5  2       1 nm   patch           net942     _21101_
7     85.457, 132.420   M4.S.5  2       1 nm   patch           net1596    _30256_
8     104.713, 119.316  M4.S.5  2       1 nm   patch           _30246_    net5157
9     129.663, 15.939   M4.S.3  1       34 nm  V3 pad and wire _10425_    VDD, V4 pad
10    129.663, 15.939   M4.S.4  1       34 nm  V3 pad and wire _10425_    VDD, V4 pad
11    137.160, 23.076   M4.S.5  2       22 nm  V3 pad and wire _39469_    _39455_
12    138.625, 23.028   M4.S.5  2       1 nm   patch           _39469_    _38310_
13    171.458, 125.940  M4.S.5  2       1 nm   patch           net5394    _03200_
14    173.435, 117.108  M4.S.5  2       12 nm  V3 pad and wire net5418    net1071
15    175.565, 110.004  M4.S.5  2       1 nm   patch           net5453    _03133_
16    178.179, 120.516  M4.S.5  2       28 nm  V3 pad and wire net5415    _00730_
17    186.833, 145.284  M4.S.5  2       1 nm   patch           net5445    _17370_
18    188.776, 138.756  M4.S.5  2       1 nm   patch           net5133    _13020_ (clock)
19    189.334, 103.620  M4.S.5  2       37 nm  V3 pad and wire net856     net1104
20    190.075, 97.716   M4.S.5  2       12 nm  V3 pad and wire net3354    _17412_
21    193.816, 134.964  M4.S.5  2       1 nm   V3 pad; patch   net1886,   none
                                                               net2614
22    204.149, 100.836  M4.S.5  2       1 nm   patch           net5104    _25701_
23    204.938, 105.732  M4.S.5  2       1 nm   patch           net5104    _04193_
24    205.585, 124.788  M4.S.5  2       1 nm   patch           net5101    net875
===== ================= ======= ======= ====== =============== ========== ==================

Every new marker lies at an M4 shape that the recovery added for one of 22
rerouted nets. At 21 places it faces an unchanged shape of a net off the
list, a clock net at place 18 among them, and at places 9 and 10 the unchanged
V4 pad of VDD. At place 21 both shapes are new, a V3 pad of net1886 and a
patch of net2614. At 15 places the new shape is a patch that lengthens a V3
pad, and its end overlaps the neighbour's end by 1 nm, as at ten of release
1.3's places. At the other seven M4.S.5 places a V3 pad and its wire end run
10 to 37 nm beside the neighbour. At places 9 and 10 the V3 pad of _10425_
ends 34 nm from the VDD pad along the tracks and lies 42 nm from it across
them, the same case as release 1.3's place 14. The technology LEF that the
router reads has no rule on the parallel run of M4 on adjacent tracks, and
its M4 corner spacing of 40 nm is met at places 9 and 10 (54 nm). Within 0.5
um of every place the DEF's M4 shapes equal layer 40/0 of the same release's
GDS, in both releases.

7. Reuse and trace seen to fail
===============================

``make grade-drc-bad`` (179 s) runs the reuse on two copies of the folder of
links and the trace without its partner search. Its result lines are::

  drc-compare: FAIL no tile file start_17.lyrdb in build/drc_reuse_bad/removed
  grade-drc-bad: PASS the reuse fails on a folder without start_17.lyrdb
  drc-compare: FAIL the start GDS build/grade1200/build/flow/6_final.gds has
  sha256 f2f45fe2f11bef05, the tile reports were made from 6252b32787c57f82
  grade-drc-bad: PASS the reuse fails on the final GDS given as the start
  drc-trace: FAIL no M4 shape at place 9 (M4.S.3) differs between the
  releases; no M4 shape at place 10 (M4.S.4) differs between the releases
  grade-drc-bad: PASS the trace fails on a place whose cause it does not reach

The following runs were made by hand on copies of the folder. A copy whose
``start_5.lyrdb`` has one marker moved by 1 nm failed on the record
(``start_5.lyrdb has sha256 57ebe6c80b2ba69f, the record has
7851ab8da6187ae7``). A copy without the record and with that report cut in
half passed the log check and then failed with ``start_5.lyrdb cannot be
read``, and it wrote no record. Before the record existed, the final GDS
given as the start failed on the log check (``start_0.log: input 1/0 had 546
flat and 24 hierarchical polygons, the present GDS gives 546 and 23``).

A whole new run, with its record written at the end, was made only on a
12 um square clipped from both layouts around places 9 and 10 (``--tile 0``,
63 s). Its reuse gave the same report, and the deck on the present GDS
found the new M4.S.3 and M4.S.4 markers at 129.663, 15.939 um.

Some items stay open. The comparison stays failed on the 46 new markers of
stock M4 classes, and the whole die was not run again. Its report rests on the
tile reports of section 5. For the 43 start tiles that began before the
rewrite and own no new place, only the logs' polygon counts tie them to the
present start GDS, and counts would miss a shape moved inside a tile. The
trace reads the M4 shapes of wires and vias only, and the GDS check shows no
other M4 shape near any place. ``make eco3-drc-compare-bad`` was not run
again with the changed comparison script.
