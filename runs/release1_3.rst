.. =============================================================================
.. release1_3.rst
.. Release 1.3 from a clean checkout
.. =============================================================================

====================================
release1_3: release 1.3 of the block
====================================

Release 1.3 is commit f556dee. A clean clone with an empty build folder ran
the commands below on the same build, one after the other, on 8 threads, with
other runs on the machine beside them.

=============================================== ======== ======================
Command                                         Time     Verdict
=============================================== ======== ======================
``make signoff`` (releases 1.0 to 1.2 to GDS    2,738 s  SIGNOFF OPEN on
and their hash checks, the power recovery, the           mutants alone, lock
whole sign-off run with ``--record``, the lock           PASS at the root for
check of every configuration at the root, own            all four
checks)                                                  configurations, every
                                                         own check passes
``make views VIEW_RUN=release1_3``              1,296 s  every view built and
                                                         checked
``make record``                                 0 s      record equal to the
                                                         committed one
the release run in ``build/eco3`` (below)       2,152 s  SIGNOFF FAIL (mutants)
=============================================== ======== ======================

The release run's command was::

  signoff run signoff/clarinet_srs_eco3.toml -j 8 --release --out build/signoff_release

The layout stages of releases 1.0 to 1.2 took 1 to 15 s each, the recovery
stage 137 s, and each release's final DEF was checked by its hash. Release 1.3
is not signed off.

1. Sign-off run
===============

Release 1.0's final DEF came out equal to release1's (sha256
5fd8ae98710f8df5), release 1.1's to release1_1's (f028a4b4040314ba), release
1.2's to release1_2's (ae7103df46d2782c), and release 1.3's to run eco3's
(b8c35513f148cb29), so the layout is that of run eco3. The whole run, in both
modes at every corner, passed 27 checks, the frozen check against release
1.2's database with ports, logic, clock tree, placement, pins, pin order and
outline kept and M5 to M9 and V4 to V8 held, and the five goals among them.
Mutants stayed open on the pending list at 25 of 30, with the survivors of
releases 1.0 to 1.2 (2, 4, 9, 25 and 26) and control at 19 of 20 (survivor
110), as the row ``clarinet_srs_eco3:mutants:all`` gives them. The closing
lines are given below::

  PASS  frozen       17 of 17 items passed, 143 s
  PASS  equiv        6 of 6 items passed, 143 s
  PASS  power        4 of 4 items passed, 662 s
  PASS  rtl          7 of 7 items passed, 872 s
  PASS  ir           2 of 2 items passed, 1047 s
  PASS  drc          3 of 3 items passed, 1251 s
  PASS  gatesim      24 of 24 items passed, 1342 s
  OPEN  mutants      1 of 2 items passed, 1450 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF OPEN clarinet_srs_eco3 (not signed off): 27 passed; open: mutants;
  not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check, run by make at the project's root with the testbench in the
lock, passed for each configuration::

  PASS  lock         3 of 3 items passed, 0 s     (clarinet_srs)
  PASS  lock         2 of 2 items passed, 0 s     (clarinet_srs_eco1)
  PASS  lock         2 of 2 items passed, 0 s     (clarinet_srs_eco2)
  PASS  lock         2 of 2 items passed, 0 s     (clarinet_srs_eco3)

The release run, in which nothing may be open, passed 28 checks, its record
check among them (18 of 18 figures within 2% of the tree's
``runs/signoff.csv``), and failed on mutants alone::

  FAIL  mutants      1 of 2 items passed, 2137 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL clarinet_srs_eco3 (not signed off): 28 passed; failed: mutants;
  not applicable: lock, antenna, rebuilt, levels, faults

2. Figures
==========

The figures equal run eco3's and are given below beside release 1.2's (run
release1_2). Full-load power and leakage are the power breakdown of each
release's views; the rest are sign-off's figures or the own checks'.

======================================= =============== ================== =============
Figure                                  release1_2      release1_3         Limit
======================================= =============== ================== =============
setup slack, func SS                    +31.9 ps        +17.6 ps           0
hold slack, func FF                     +9.4 ps         +14.4 ps           0
port skew, clk, FF                      12.5 ps         12.5 ps            47.05 ps
insertion delay, SS (own)               320.1 ps        320.1 ps           350 ps
static IR drop, VDD / VSS               0.48% / 0.42%   0.48% / 0.42%      2%
standard cells, full load at TT         19.60 mW        18.99 mW           19.01 mW
standard-cell leakage at SS             733 uW          262 uW             439.8 uW
idle / quarter load (own)               6.5% / 36.8%    6.3% / 36.7%       15% / 40%
power, workload at TT (sign-off)        55.3 mW         55.0 mW
SLVT share of cells (own)               8.3%            2.8%               28%
cells added / removed / resized / moved 0 / 0 / 0 / 0   0 / 0 / 17,366 / 0 0 / 0 / - / 0
nets routed again                       29              952
logic / placed cells                    39,092 / 47,395 39,092 / 47,395
======================================= =============== ================== =============

The 627 fill cells that the finish stage put in the gaps of the downsized
cells are not counted as added by the frozen check (run record eco3).

3. Own checks and views
=======================

Every own check passed on the release layout, with the lines of run eco3:
four-state on the RTL and both netlists (247 ``STATUS`` reads), scan flush of
the 8 chains, clock insertion 320.1 ps, gating 98.4%, SLVT 2.8%, power ratios
6.3% and 36.7%, the mutant proof and traces, the gate-hold, window-taps and
delay-writes proofs with their bad inputs seen to fail, and
``eco3-equiv-bad`` (the proof against release 1.2 fails on a netlist with an
OR gate for an AND gate).

``make views`` ran on the unchanged checkout and its views name commit
``f556dee``, not a changed tree (finding 1.3-1 of the design review). It built
and checked every view; its power breakdown gave 18.9913 mW of standard cells
at full load at TT (``check_power`` 18.9921 mW) and 261.60 uW of leakage at SS.
``make record`` ran after the views and copied a record equal, row for row, to
the committed ``runs/signoff.csv``. The views are equal to those of run eco3,
file for file, but for the lines that name the run and commit and the dates in
the GDS and SPEF (KLayout's layout comparison finds the two GDS files equal);
the datasheet's generated tables now name this build.

4. Not checked here
===================

- The seeded sign-off DRC runs and the whole-die comparison with release 1.2
  (``make eco3-drc``) ran in the working build, not in this clone: run record
  eco3_drc.
- Continuous integration of the release commit is recorded in the README.
