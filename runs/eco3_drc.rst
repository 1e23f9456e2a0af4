.. =============================================================================
.. eco3_drc.rst
.. DRC of release 1.3: seeded sign-off runs and the whole-die comparison
.. =============================================================================

======================================================================
eco3_drc: DRC of release 1.3, seeded runs and the whole-die comparison
======================================================================

Release 1.3 changes the threshold flavour of 16,830 cells and the drive of
655 (run eco3), so its implant layers change in nearly every one of the die's
384 DRC windows, and sign-off's DRC checks 77 of them a run. ``make -j 2
eco3-drc DRC_COMPARE_JOBS=8`` ran, with the files of commit 6cc225b, in the
working build, whose release 1.3 layout is the one of runs eco3 and
release1_3 (final DEF sha256 b8c35513f148cb29): sign-off's DRC with seeds 39
and 84, as for release 1.2, beside the flow's deck over the whole die of
releases 1.2 and 1.3 (``scripts/drc_compare.py``). It took 5,353 s, other runs
beside it.

1. Seeded sign-off DRC
======================

Both seeds passed, with no marker beyond the rules that stock blocks break::

  PASS  drc          3 of 3 items passed, 1280 s     (seed 39)
          note: 81103 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  drc          3 of 3 items passed, 949 s      (seed 84)
          note: 80656 markers lie in 15 rules that stock blocks break too, and are not judged

With the whole run of release1_3 these are three draws of 77 windows. They
do not cover the die, which is why the comparison below runs.

2. Whole-die comparison
=======================

The flow's deck ran on 70 tiles of 25 um with a 3 um margin, each release's
tiles in 70 runs, 8 runs at a time on one thread each. A tile owns the markers
whose middle lies in it, and markers are compared by rule and by place. The
closing lines are given below::

  Run time    5324 s in all, 140 runs 8 at a time, longest 945 s
  rule          start    final    new
  LIG.LISD.S.7    348      348      0
  LIG.S.4-5     11267    11267      0
  M1.S.2        11369    11369      0
  M4.S.3           78       78      2
  M4.S.4           34       32      0
  M4.S.5         3040     3030     28
  M5.S.5          742      742      0
  M8.S.6         2004     2004      0
  M8.S.8         4029     4029      0
  M8.W.2        78146    78146      0
  V0.S.1         1865     1865      0
  V2.M3.AUX.2   61034    61034      0
  V4.M5.AUX.2    9558     9558      0
  V5.M6.AUX.2   53605    53605      0
  V7.M8.AUX.2   70812    70812      0
  total        307931   307919     30
  drc-compare: FAIL worse in the final release: M4.S.3 (78 to 78 markers, 2 at
  new places), M4.S.5 (3040 to 3030 markers, 28 at new places)

The implant layers are shown below. The deck reads LVT (98/0), SLVT (97/0)
and SRAMVT (110/0) in one rule only, ``VT.AUX.2`` (the three may not
overlap), which has no marker in either release. It has no width, spacing or
enclosure rule for any implant layer, and its grid and orthogonality checks,
which read them too, are off (``OFFGRID = false``)::

  layer   layer map        cells             start        final
  97/0    SLVT drawing     SLVT               7779         5156
  98/0    LVT drawing      LVT               72467        58899
  110/0   SRAMVT drawing   none                  0            0
  start cells: 49926 RVT, 72441 LVT, 7778 SLVT
  final cells: 66743 RVT, 58873 LVT, 5156 SLVT

The cell counts are those of the GDS, fill and taps (RVT) included.

3. The new markers
==================

The comparison fails on two rules. M4.S.3 (tip-to-tip spacing of M4 on
adjacent tracks) has two new markers at one place, x 200.0 um, y 127.7 um.
M4.S.5 (parallel run length of M4 on adjacent tracks) has 28, in pairs at 14
places between x 14.5 and 208.5 um; it has 10 markers fewer in all. Both rules
are among those that stock blocks break and that sign-off counts but does not
judge, and both releases have thousands of their markers. The frozen check
holds every shape on M5 to M9 and V4 to V8 (run eco3), and the cells' own
metal is on M1, so a change on M4 can only come from the 1,093 nets that the
recovery routed again on M2 to M4. Section 4 traces each marker to its nets.
The same comparison of releases 1.1 and 1.2 found 12 new M4.S.5 markers along
release 1.2's rerouted nets. The comparison stays failed, and the design
review lists it under finding 1.3-5.

An earlier run of the same comparison, with 7 runs at a time and before the
places were listed, gave the same table (4,037 s).

4. Places of the new markers
============================

``scripts/drc_trace.py`` reads the 30 new markers from the comparison's tile
reports of section 2, without running the deck again, and joins the two
markers of each place. In the final DEF of each release it finds every M4
wire, every patch and every M4 pad of a V3 or V4 via whose rectangle touches
a marker, and names its net. It also compares each of those nets' M4 shapes
between the two DEFs, and checks that within 0.5 um of each place the DEF's M4
shapes equal layer 40/0 of the same release's GDS, which held in both
releases at all 15 places. The recipe of ``make eco3-drc-trace`` ran in the
working build on the DEFs of section 2 (release 1.3's final DEF sha256
b8c35513f148cb29, release 1.2's ae7103df46d2782c) and on the recovery's list
of the 1,093 nets it routed again. It took 49 s, and its report is
``build/drc_trace/drc_trace.rpt``.

The 15 places are listed below. The length is the parallel run of the two
shapes for M4.S.5 and the gap between their tips for M4.S.3. At every place
one net is on the rerouted list and has M4 shapes that changed, and the other
is off the list with its M4 shapes unchanged.

===== ================= ======= ======= ====== =============== ========== =====================
Place Middle (um)       Rule    Markers Length New M4 in 1.3   Rerouted,  Not rerouted,
                                                               M4 changed M4 unchanged
===== ================= ======= ======= ====== =============== ========== =====================
1     14.501, 90.084    M4.S.5  2       1 nm   patch           net3071    clknet_leaf_9_clk
2     50.823, 119.364   M4.S.5  2       4 nm   V3 pad          net1242    net3780
3     51.254, 135.444   M4.S.5  2       1 nm   patch           net3792    _03569_
4     61.090, 101.604   M4.S.5  2       1 nm   patch           net1510    _17772_
5     65.873, 132.612   M4.S.5  2       1 nm   patch           net2604    _23343_
6     75.481, 115.716   M4.S.5  2       1 nm   patch           net2632    net893
7     77.013, 117.156   M4.S.5  2       1 nm   patch           net2632    VSS, V4 pad
8     91.766, 107.316   M4.S.5  2       1 nm   patch           net2533    _16793_
9     122.029, 143.508  M4.S.5  2       1 nm   patch           net1971    net229
10    125.106, 141.780  M4.S.5  2       34 nm  V3 pad and wire _08633_    _28627_
11    126.133, 118.404  M4.S.5  2       1 nm   patch           net4291    _29704_
12    126.729, 122.676  M4.S.5  2       40 nm  V3 pad and wire net211     _17076_
13    128.800, 116.820  M4.S.5  2       1 nm   patch           net259     _29726_
14    200.024, 127.677  M4.S.3  2       34 nm  V3 pad          net787     VDD, V4 pad
15    208.482, 144.612  M4.S.5  2       34 nm  V3 pad and wire net985     _12959_
===== ================= ======= ======= ====== =============== ========== =====================

Every new marker lies at an M4 shape that release 1.3 added for a net of the
rerouted list, facing an unchanged shape on the adjacent track. The unchanged
shapes are signal nets at 11 places, clock nets at places 1 and 15, and the
pads of the power grid's V4 vias at places 7 and 14. At the ten places with a
run of 1 nm the new shape is a patch (a rectangle in the DEF's wiring) that
lengthens a V3 pad of the net, and its end overlaps the neighbour's end by
1 nm. At the other five it is a V3 pad or a wire end. At place 14 the two pads
end 34 nm apart along the tracks and lie 42 nm apart across them. The
technology LEF that the router reads has no rule on the parallel run of M4 on
adjacent tracks, and its M4 corner spacing of 40 nm is met at place 14.
Release 1.2 has 3,040 markers of M4.S.5 and 78 of M4.S.3 (section 2).

At place 3 release 1.2 already had two M4.S.5 markers, of a 4 nm run between
the same two nets. In release 1.3 the run is 1 nm, at the end of a patch, so
the markers moved by 3 nm and count as new. At place 11 a wire of net259 lay
on the track in release 1.2 without a marker. In release 1.3 net259 runs
elsewhere, and its own patch makes place 13.

The trace confirms section 3 at these places, and the comparison stays
failed. Only the M4 shapes of wires and vias were read, and the GDS check
shows no other M4 shape within 0.5 um of a place.

5. The comparison and the trace seen to fail
============================================

Before these runs the comparison ran on release 1.2 against a copy of it with
three shapes added: an M2 square of 10 x 10 nm, an LVT strip of 10 x 100 nm in
an RVT cell, and an LVT patch over an SLVT cell. It failed on M2.A.1 (1 new),
M2.W.1 (2 new) and VT.AUX.2 (1 new), and found nothing else (7,797 s, 4 runs at
a time). The copy was made by the script that is now
``scripts/drc_inject.py`` (KLayout's layout comparison finds its output
equal to the copy used then; the files differ only in their dates), and ``make eco3-drc-compare-bad`` runs the same test. That target was
not run again with the current comparison script, whose only change since is
the list of new places.

The trace was seen to fail twice, in the recipe of ``make
eco3-drc-trace-bad`` (91 s in the working build). One listed M4.S.5 marker
was moved, in the comparison's report and in the two tile reports that hold
it, to x 1.2 um, y 1.5 um, where no wire lies, and the trace stopped with the
line below. Given release 1.2's GDS as release 1.3's, its GDS check found M4
differing around all 15 places, by 72 to 72,592 nm2::

  drc-trace: FAIL no wire or via of the final release touches place 1 (M4.S.5)
