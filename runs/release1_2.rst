.. =============================================================================
.. release1_2.rst
.. Release 1.2 from a clean checkout
.. =============================================================================

==================================
release1_2: release 1.2 of the block
==================================

Release 1.2 is commit 3f530ef. A clean clone with an empty build folder ran
the commands below on the same build, the first three one after the other and
``make eco2-drc`` beside the last two.

=============================================== ======== ======================
Command                                         Time     Verdict
=============================================== ======== ======================
``make signoff`` (releases 1.0 and 1.1 to GDS   2,589 s  SIGNOFF OPEN, lock
and their hash checks, the metal-only ECO, the           PASS at the root,
whole sign-off run with ``--record``, the lock           every own check passes
check at the root, own checks)
``make views VIEW_RUN=release1_2``              946 s    every view built and
                                                         checked
``signoff run signoff/clarinet_srs_eco2.toml    1,484 s  SIGNOFF FAIL (mutants)
-j 8 --release --out build/signoff_release``,
in ``build/eco2``
``make eco2-drc`` (seeds 39 and 84 and the      1,436 s  PASS, all 13 touched
window check)                                            windows checked
=============================================== ======== ======================

The first three took 5,019 s (84 minutes) on 8 threads. Release 1.2 is not
signed off.

1. Sign-off run
===============

Release 1.0's final DEF came out equal to release1's (sha256
5fd8ae98710f8df5), release 1.1's equal to release1_1's (sha256
f028a4b4040314ba), and release 1.2's equal to run eco2's (sha256
ae7103df46d2782c), so the layout is that of run eco2. The whole run passed 27
checks, the frozen check against release 1.1's database with base layers and
M5 to M9 and V4 to V8 held among them, and the four goals on the cell figures.
Mutants stayed open on the pending list at 25 of 30, with the survivors of
releases 1.0 and 1.1. The closing lines are given below::

  PASS  frozen       16 of 16 items passed, 94 s
  PASS  drc          3 of 3 items passed, 1199 s
  PASS  gatesim      24 of 24 items passed, 1267 s
  OPEN  mutants      1 of 2 items passed, 1405 s
  SIGNOFF OPEN clarinet_srs_eco2 (not signed off): 27 passed; open: mutants; not
  applicable: lock, antenna, rebuilt, levels, faults, record

The lock check of the same configuration, run by make at the project's root,
passed::

  PASS  lock         1 of 1 items passed, 0 s

The release run, in which nothing may be open, passed 28 checks, its record
check among them (18 of 18 figures within 2% of ``runs/signoff.csv``), and
failed on mutants alone::

  FAIL  mutants      1 of 2 items passed, 1475 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL clarinet_srs_eco2 (not signed off): 28 passed; failed: mutants; not
  applicable: lock, antenna, rebuilt, levels, faults

2. Figures
==========

The figures equal run eco2's and are given below beside release 1.1's.

============================== ================ ================ ============
Figure                         release1_1       release1_2       Limit
============================== ================ ================ ============
setup slack, func SS           +31.9 ps         +31.9 ps         0
hold slack, func FF            +9.4 ps          +9.4 ps          0
port skew, clk, FF             12.5 ps          12.5 ps          47.05 ps
insertion delay, SS (own)      320.1 ps         320.1 ps         350 ps
static IR drop, VDD / VSS      0.48% / 0.42%    0.48% / 0.42%    2%
power, workload at TT          55.3 mW          55.3 mW
idle / quarter load (own)      6.5% / 36.7%     6.5% / 36.8%     15% / 40%
cells added / removed /        717 / 0 / 0 / 0  0 / 0 / 0 / 0    0 each
resized / moved
nets routed again              504              29
logic / placed cells           38,967 / 47,395  39,092 / 47,395
============================== ================ ================ ============

The changed masks are M1 to M4 and V1 to V3 (run record eco2, section 2).

3. Own checks and views
=======================

Every own check passed on the release layout, with the lines of run eco2
(four-state on the RTL and both netlists with 247 ``STATUS`` reads, scan with
3 used spare flops on the chains, clock 320.1 ps, gating 98.4%, SLVT 8.3%,
power ratios, mutant proof and traces, gate-hold, window-taps and
delay-writes with their selftests). ``make views`` built and checked every
view; its power runs gave 6.6% idle and 36.8% quarter load. The views name
commit ``3f530ef-dirty``, since ``make signoff`` had just written the run's
rows into the clone's ``runs/signoff.csv``. The datasheet's generated tables
are taken from this view build.

4. DRC of the touched windows
=============================

``make eco2-drc`` ran seeds 39 (702 s) and 84 (715 s) on 3 threads, both
passing with no violation beyond the stock classes, and the window check::

  eco-windows: build/eco2/build/signoff_drc_39 checked 77 windows, 9 of them touched
  eco-windows: build/eco2/build/signoff_drc_84 checked 77 windows, 8 of them touched
  eco-windows: build/eco2/build/signoff/clarinet_srs_eco2 checked 77 windows, 6 of them touched
  eco-windows: PASS all 13 touched windows checked

5. Not checked here
===================

- Continuous integration of the release commit is recorded in the README.
- Window 21,5 of release 1.1 stays open under its 'tool:' row; release 1.2
  does not touch it.
