.. =============================================================================
.. release3_0.rst
.. Release 3.0 from a clean checkout
.. =============================================================================

====================================================================
release3_0: release 3.0, the compact derivative beside release 1.3
====================================================================

Release 3.0 is commit 34bad06. It builds three products: release 1.3 at
1.0625 GHz and the 1.2 GHz grade, both unchanged, and the compact derivative,
release 1.2's function at 1.0625 GHz in a 208.98 x 139.32 um outline
(specification, section 18). A clean clone with an empty build folder ran the
commands below, on 8 threads each. ``make views`` was started once the
derivative's layout was built and ``make signoff`` had gone on to its whole
sign-off runs; the two used the same build side by side, and the mutants of
releases 1.0 to 1.2 (run mutants19, 2 threads each) ran beside them for the
first 12 minutes. The release run was started once ``make signoff`` had ended.

=============================================== ======== ========================
Command                                         Time     Verdict
=============================================== ======== ========================
``make signoff`` (releases 1.0 to 1.2 to GDS    8,455 s  release 1.3 and the grade
and their hash checks, release 1.3's recovery            SIGNOFF OPEN on mutants
and hash check, the grade and its hash check,            alone, the derivative
the derivative from synthesis, the whole                 SIGNOFF PASS; lock PASS
sign-off run of each product with                        at the root for all six
``--record``, the lock check of every                    configurations; every own
configuration at the root, own checks of all             check passes
three)
``make views VIEW_RUN=release3_0``              4,790 s  every view of the three
                                                         products built and
                                                         checked; exit 2 on the
                                                         derivative's power
                                                         breakdown limit alone
``make record``                                 0 s      the derivative's 16 rows
                                                         added, the other rows
                                                         equal to the committed
                                                         ones
the release run in ``build/compact`` (below)    1,620 s  SIGNOFF PASS, 28 checks,
                                                         its record check among
                                                         them
=============================================== ======== ========================

The release run's command was::

  signoff run signoff/clarinet_srs_compact.toml -j 8 --release --out build/signoff_release

1. Sign-off runs
================

Release 1.0's final DEF came out equal to release1's (sha256
5fd8ae98710f8df5), release 1.1's to release1_1's (f028a4b4040314ba), release
1.2's to release1_2's (ae7103df46d2782c), release 1.3's to release1_3's
(b8c35513f148cb29) and the grade's to grade1's and release2_0's
(d76115ab99b8b5d8), so no setting of the derivative reached them. The
derivative's final DEF (dd7b098efd7aee53) equals run compact7's.

Release 1.3's and the grade's whole runs, in both modes at every corner,
passed 27 checks each, release 1.3's frozen check against release 1.2 at 17 of
17 and its five goals among them, and stayed open on mutants alone, at 25 of
30 with survivors 2, 4, 9, 25 and 26 and control at 19 of 20 (survivor 110),
as the rows ``clarinet_srs_eco3:mutants:all`` and
``clarinet_srs_1200:mutants:all`` give them.

The derivative's whole run passed all 27 checks. Its closing lines are given
below::

  PASS  slack        36 of 36 items passed, 146 s
  PASS  lvs          7 of 7 items passed, 185 s
  PASS  clocks       16 of 16 items passed, 342 s
  PASS  power        4 of 4 items passed, 560 s
  PASS  ir           2 of 2 items passed, 962 s
  PASS  drc          3 of 3 items passed, 1201 s
  PASS  gatesim      24 of 24 items passed, 1373 s
  PASS  mutants      2 of 2 items passed, 1499 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS clarinet_srs_compact: 27 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults, record

Sign-off draws 30 mutants from the derivative's own file list and caught 26,
with survivors 3 (the stage-5 limit), 5 (``read_pending``'s reset), 10 (the
shift-separation tap line) and 25 (the IFFT delay memory's write enable), the
counterparts of releases 1.0 to 1.2's survivors 2, 4, 9 and 25. Control
caught 19 of 20 (survivor 110).

The lock check, run by make at the project's root, passed for all six
configurations::

  PASS  lock         3 of 3 items passed, 0 s     (clarinet_srs)
  PASS  lock         2 of 2 items passed, 0 s     (clarinet_srs_eco1)
  PASS  lock         2 of 2 items passed, 0 s     (clarinet_srs_eco2)
  PASS  lock         2 of 2 items passed, 0 s     (clarinet_srs_eco3)
  PASS  lock         3 of 3 items passed, 0 s     (clarinet_srs_1200)
  PASS  lock         3 of 3 items passed, 0 s     (clarinet_srs_compact)

The release run on the derivative, in which nothing may be open, passed 28
checks, its record check at 18 of 18 among them::

  PASS  slack        36 of 36 items passed, 147 s
  PASS  clocks       16 of 16 items passed, 364 s
  PASS  ir           2 of 2 items passed, 1324 s
  PASS  drc          3 of 3 items passed, 1332 s
  PASS  gatesim      24 of 24 items passed, 1515 s
  PASS  mutants      2 of 2 items passed, 1610 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS clarinet_srs_compact: 28 passed; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults

The compact derivative is signed off. Release 1.3 and the grade are not,
since their mutants check stays open.

2. Figures
==========

The figures of the three products are given below. Power at full load and
leakage come from the power breakdown of each product's views, and the rest
are sign-off's figures or the own checks'.

======================================= ================== ================== ================== ====================
Figure                                  release 1.3        1.2 GHz grade      compact derivative Limit (derivative)
======================================= ================== ================== ================== ====================
clock period at SS                      941 ps             833 ps             941 ps
die                                     230.04 x 153.36 um 230.04 x 153.36 um 208.98 x 139.32 um
die area                                35,279 um2         35,279 um2         29,115 um2         29,116 um2
setup slack, func SS                    +17.6 ps           +14.2 ps           +19.5 ps           0
hold slack, func FF                     +14.4 ps           +10.1 ps           +10.0 ps           0
port skew, clk (sign-off)               12.5 ps            18.6 ps            24.6 ps            47.05 ps
insertion delay, SS (own)               320.1 ps           310.4 ps           332.8 ps           350 ps
static IR drop, worst rail              0.48%              0.51%              0.85%              2%
standard cells, full load at TT         18.99 mW           22.01 mW           19.25 mW           19.01 mW (missed)
standard-cell leakage at SS             262 uW             337 uW             279 uW             440 uW
idle / quarter load (own)               6.3% / 36.7%       6.0% / 36.3%       6.7% / 37.3%       15% / 40%
power, workload at TT (sign-off)        55.0 mW            58.3 mW            71.9 mW
SLVT share of cells (own)               2.8%               5.2%               3.3%               28%
placed cells                            47,395             48,956             48,364
routed wire                                                                   367 mm
spare groups, farthest logic cell                                             56, 17.18 um       21.2 um
scan chains 0 to 6                      1,490 to 1,500     1,491 to 1,492     1,491 to 1,492     within 2%
mutants caught, all / control           25 of 30, 19 of 20 25 of 30, 19 of 20 26 of 30, 19 of 20 85% / 70%
======================================= ================== ================== ================== ====================

The port skew is sign-off's largest figure over the corners. Sign-off's
workload power counts the SRAMs at their Liberty power plus the fixed power of
the limits, and the derivative's 256x64 halves each carry a whole 256x128's
clock energy and leakage in their Liberty view (specification, section 18.3),
so its figure stands above release 1.3's for that reason.

3. Own checks and views
=======================

Every own check passed on the three layouts. On the derivative: four-state on
the RTL and both netlists (247 ``STATUS`` reads, none unknown), scan flush of
the 8 chains, insertion 332.8 ps over 10,443 flop and 16 macro clock pins,
gating 98.4%, SLVT 3.3%, power ratios 6.7% and 37.3%, spare reach 17.18 um
with its bad input (one group) seen to fail, ``eco3-equiv-bad``, the wrapper
proof (two 256x64 halves equal one 256x128, memories included) and the RTL
proof against release 1.2's, each with its bad input seen to fail. On
release 1.3 the lines of run release1_3 came again, with the mutant proofs
and traces and the gate-hold, window-taps and delay-writes proofs and their
bad inputs, and on the grade those of run release2_0.

``make views`` ran on the unchanged checkout, and every view of the three
products names commit 34bad06. The views' checks passed for all three (SPEF,
the stand-alone constraints of both modes at each corner, the GDS, the power
ratios, the LEF, Liberty and scan order against the layout). The views' own
power check read 6.8% and 37.4% on the derivative over the view build's
windows, against 6.7% and 37.3% in the layout check above. Release 1.3's
power breakdown gave 18.9913 mW of standard cells at full load and TT and
261.60 uW of leakage at SS, the grade's 22.0137 mW and 336.68 uW within its
limits of 22.1 mW and 733 uW, and the derivative's 19.2471 mW (``check_power``
19.2468 mW) and 279.36 uW against its limits of 19.01 mW and 440 uW. That
full-load figure is over its limit, so the derivative's breakdown, which runs
last, failed and ``make views`` ended with exit 2 after every view had been
written. The miss is the open row
``target:clarinet_srs_compact:full_load_power`` with its five attempts (run
record compact7).

The datasheet's generated tables were written from these views (``make
views-doc``, with release 1.3's and the grade's LEFs, outlines, pins, supply
grids and layers checked equal, and the derivative's LEF checked to differ).
Release 1.3's and the grade's tables changed only in their origin lines, and
the derivative's tables are new.

``make doc-pictures``, run last on the same build (195 s), wrote the four
layout pictures of the README and the release history byte for byte equal to
the committed ones, the derivative's among them.

4. Not checked here
===================

- The derivative's whole-die DRC comparison before and after its recovery
  (``make compact-drc-compare``) ran in the working build on the same layout:
  run record compact_drc.
- Continuous integration is recorded in the README and the run table: ci17 on
  commit 35a4c55, whose flow and checks this release keeps, and ci18 on commit
  7f6863f, this record's documents commit.
