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
recovery routed again on M2 to M4. That is reasoning from the checks, not a
trace of each marker to a net. The same comparison of releases 1.1 and 1.2
found 12 new M4.S.5 markers along release 1.2's rerouted nets. The
comparison stays failed, and the design review lists it under finding 1.3-5.

An earlier run of the same comparison, with 7 runs at a time and before the
places were listed, gave the same table (4,037 s).

4. The comparison seen to fail
==============================

Before these runs the comparison ran on release 1.2 against a copy of it with
three shapes added: an M2 square of 10 x 10 nm, an LVT strip of 10 x 100 nm in
an RVT cell, and an LVT patch over an SLVT cell. It failed on M2.A.1 (1 new),
M2.W.1 (2 new) and VT.AUX.2 (1 new), and found nothing else (7,797 s, 4 runs at
a time). The copy was made by the script that is now
``scripts/drc_inject.py`` (KLayout's layout comparison finds its output
equal to the copy used then; the files differ only in their dates), and ``make eco3-drc-compare-bad`` runs the same test. That target was
not run again with the current comparison script, whose only change since is
the list of new places.
