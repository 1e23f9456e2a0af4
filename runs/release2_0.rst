.. =============================================================================
.. release2_0.rst
.. Release 2.0 from a clean checkout
.. =============================================================================

==================================================================
release2_0: release 2.0, the 1.2 GHz grade beside release 1.3
==================================================================

Release 2.0 is commit 0ecdda5. It builds both products: release 1.3 at
1.0625 GHz, unchanged, and the 1.2 GHz grade (specification, section 17). A
clean clone with an empty build folder ran the commands below on the same
build, one after the other, on 8 threads, with other runs on the machine
beside them.

=============================================== ======== ======================
Command                                         Time     Verdict
=============================================== ======== ======================
``make signoff`` (releases 1.0 to 1.2 to GDS    5,919 s  SIGNOFF OPEN on
and their hash checks, release 1.3's recovery            mutants alone for both
and hash check, the grade from synthesis, the            products, lock PASS at
whole sign-off run of each product with                  the root for all five
``--record``, the lock check of every                    configurations, every
configuration at the root, own checks of both)           own check passes
``make views VIEW_RUN=release2_0``              3,218 s  every view built and
                                                         checked, both products
``make record``                                 0 s      record equal to the
                                                         committed one
the release run in ``build/grade1200`` (below)  1,784 s  SIGNOFF FAIL (mutants)
=============================================== ======== ======================

The release run's command, started beside ``make views`` once ``make
signoff`` had ended, was::

  signoff run signoff/clarinet_srs_1200.toml -j 8 --release --out build/signoff_release

Neither product is signed off.

1. Sign-off runs
================

Release 1.0's final DEF came out equal to release1's (sha256
5fd8ae98710f8df5), release 1.1's to release1_1's (f028a4b4040314ba), release
1.2's to release1_2's (ae7103df46d2782c) and release 1.3's to release1_3's
(b8c35513f148cb29), so no setting of the grade reached them. The grade's
layout before the recovery (a48872c979f1c890) and its final DEF
(d76115ab99b8b5d8) equal run grade1's. Both whole runs, in both modes at every
corner, passed 27 checks and stayed open on mutants alone, at 25 of 30 with
the survivors of releases 1.0 to 1.2 (2, 4, 9, 25 and 26) and control at 19
of 20 (survivor 110), as the rows ``clarinet_srs_eco3:mutants:all`` and
``clarinet_srs_1200:mutants:all`` give them. Each record equals the committed
one, row for row. The grade's closing lines are given below::

  PASS  slack        36 of 36 items passed, 138 s
  PASS  frozen       4 of 4 items passed, 148 s
  PASS  lvs          7 of 7 items passed, 245 s
  PASS  clocks       16 of 16 items passed, 326 s
  PASS  power        4 of 4 items passed, 732 s
  PASS  ir           2 of 2 items passed, 1364 s
  PASS  drc          3 of 3 items passed, 1525 s
  PASS  gatesim      24 of 24 items passed, 1673 s
  OPEN  mutants      1 of 2 items passed, 1766 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF OPEN clarinet_srs_1200 (not signed off): 27 passed; open: mutants;
  not applicable: lock, antenna, rebuilt, levels, faults, record

Release 1.3's run ended the same way (``SIGNOFF OPEN clarinet_srs_eco3``, 27
passed, its frozen check against release 1.2 at 17 of 17 and its five goals
among them). The lock check, run by make at the project's root, passed for
all five configurations, the grade's among them::

  PASS  lock         3 of 3 items passed, 0 s     (clarinet_srs)
  PASS  lock         2 of 2 items passed, 0 s     (clarinet_srs_eco1)
  PASS  lock         2 of 2 items passed, 0 s     (clarinet_srs_eco2)
  PASS  lock         2 of 2 items passed, 0 s     (clarinet_srs_eco3)
  PASS  lock         3 of 3 items passed, 0 s     (clarinet_srs_1200)

The release run on the grade, in which nothing may be open, passed 28 checks,
its record check among them, and failed on mutants alone::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL clarinet_srs_1200 (not signed off): 28 passed; failed: mutants;
  not applicable: lock, antenna, rebuilt, levels, faults

2. Figures
==========

The figures of both products are given below. Power at full load and leakage
come from the power breakdown of each product's views, and the rest are
sign-off's figures or the own checks'.

======================================= ================== ================== ======================
Figure                                  release 1.3        1.2 GHz grade      Limit (grade)
======================================= ================== ================== ======================
clock period at SS                      941 ps             833 ps
setup slack, func SS                    +17.6 ps           +14.2 ps           0
hold slack, func FF                     +14.4 ps           +10.1 ps           0
port skew, clk, FF                      12.5 ps            10.9 ps            41.65 ps
insertion delay, SS (own)               320.1 ps           310.4 ps           350 ps
static IR drop, VDD / VSS               0.48% / 0.42%      0.51% / 0.44%      2%
standard cells, full load at TT         18.99 mW           22.01 mW           22.1 mW
standard-cell leakage at SS             262 uW             337 uW             733 uW
idle / quarter load (own)               6.3% / 36.7%       6.0% / 36.3%       15% / 40%
power, workload at TT (sign-off)        55.0 mW            58.3 mW
SLVT share of cells (own)               2.8%               5.2%               28%
logic / placed cells                    39,092 / 47,395    39,673 / 48,956
scan chains 0 to 6                      1,490 to 1,500     1,491 to 1,492     within 2%
outline, ports, pins, pin order         230.04 x 153.36 um as release 1.3     frozen check
======================================= ================== ================== ======================

3. Own checks and views
=======================

Every own check passed on both layouts. On the grade: four-state on the RTL
and both netlists (247 ``STATUS`` reads, none unknown), scan flush of the 8
chains, insertion 310.4 ps, gating 98.4%, SLVT 5.2%, power ratios 6.0% and
36.3%, and ``eco3-equiv-bad``. On release 1.3 the lines of run release1_3
came again, with the mutant proofs and traces and the gate-hold, window-taps
and delay-writes proofs and their bad inputs.

``make views`` ran on the unchanged checkout, and every view of both products
names commit 0ecdda5. The grade's power breakdown gave 22.0137 mW of standard
cells at full load and TT (``check_power`` 22.0142 mW) and 336.68 uW of
leakage at SS, and passed its limits of 22.1 mW and 733 uW; release 1.3's
gave 18.9913 mW and 261.60 uW, as in run release1_3. ``make record`` then
copied a record equal, row for row, to the committed ``runs/signoff.csv``.
The datasheet's generated tables were written from these views (``make
views-doc``, with the two products' LEFs, outlines, pins, supply grids and
layers checked equal), and only their origin lines changed from those of the
working builds.

4. Not checked here
===================

- The grade's whole-die DRC comparison before and after its recovery (``make
  grade-drc-compare``) ran in the working build: run record grade1, section
  5.
- ``make grade-placed``, the new step of continuous integration, and the
  fixes that it needed after this commit (supply pins of the spare cells in
  the placed database, tied spare flops in the floorplan check) came in
  commit b3f953e. The grade's layout and final DEF with them are equal to
  this release's.
- Continuous integration of the release is recorded in the README.
