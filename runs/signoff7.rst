.. =============================================================================
.. signoff7.rst
.. Whole run from a clean checkout, extended reset sweeps
.. =============================================================================

=====================================================
signoff7: whole run with the extended reset sweeps
=====================================================

A clean clone of commit 9e35b1d, with an empty build folder, ran ``make
signoff`` (synthesis, every layout stage to GDS, the whole sign-off run with
``--record`` in both modes at every corner, and the own checks) in 2,828 s,
and then ``make views`` in 1,134 s, 3,962 s together. The commit differs from
release 1.0 in its bench alone: the reset runs add a base-sequence write
that waits behind LS reads, a commit served at a region's end at every clk
position of a ring cycle, and a snapshot after a region dropped at reset
(specification, section 13.2), and ``make mutant-trace`` requires three
hand-made crossing faults to fail their reset runs. The RTL, constraints and
flow are those of release 1.0.

The run ended SIGNOFF OPEN, with the same result as release 1.0: 27 checks
passed and mutants, on the pending list, stayed at 25 of 30 caught. The new
sweeps caught no further mutant. Every own check passed. The report's closing
lines and the own checks are given below::

  OPEN  mutants      1 of 2 items passed, 2236 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  figures: ... power_mw=55.288 period_ns=0.941 setup_slack_ns=0.031968 hold_slack_ns=0.011471 ...
  SIGNOFF OPEN clarinet_srs (not signed off): 27 passed; open: mutants; not applicable:
  frozen, antenna, rebuilt, levels, faults, record
  check-scan: PASS 11238 flops in 8 chains of 805 to 1491, pattern out of every chain after its length
  check-clock: PASS max 320.0 ps, min 170.6 ps over 10433 flop and 9 macro clock pins (limit 350 ps)
  check-gating: PASS 98.5% of 11238 flops behind 1778 clock gates (limit 90.0%)
  check-vt: PASS SLVT 8.5% of 46678 cells (limit 28.0%)
  check-power: PASS idle 6.5% of full (limit 15%), quarter 36.7% of full (limit 40%)
  mutant-proof: PASS 1 obligations proven
  mutant-trace: PASS 3 mutants, 3 faults caught, 12 runs, 4360590 output samples each

1. Figures
==========

The layout is that of release 1.0 (the final DEF's sha256 starts
5fd8ae98710f8df5), and the table compares the figures that the bench changes
or that the README gives. The port skew row was read again for this record:
the README gave the SS figure, 10.3 ps, while the largest over the corners is
12.5 ps at FF, which the README now gives.

============================== ============== ============== ============
Figure                         release1       signoff7       Limit
============================== ============== ============== ============
setup slack, func SS           +32.0 ps       +32.0 ps       0
hold slack, func FF            +11.5 ps       +11.5 ps       0
port skew, clk, SS / TT / FF   10.3 / 11.5 /  10.3 / 11.5 /  47.05 ps
                               12.5 ps        12.5 ps
clock slew at TT               29.9 ps        29.9 ps        60 ps
static IR drop                 0.48%          0.48%          2%
power, workload at TT          55.3 mW        55.3 mW
lines / branches covered       97.1% / 93.4%  97.1% / 93.4%  90% / 90%
mutants, all / control         25 / 19 of 20  25 / 19 of 20  26 / 14
RTL simulation, 12 runs        9.4 s          16.9 s         40 s
bench check                    401 s          756 s
gatesim check                  1,345 s        2,059 s
mutants check                  1,508 s        2,236 s
============================== ============== ============== ============

The longer reset runs add about 60% to the bench's simulated time, and the
RTL simulation figure, read from each run's report, varies with the machine's
load. The
sign-off checks that repeat the bench (bench with its gate-level builds,
gatesim and mutants) took longer, and ``make signoff`` rose from 2,002 s to
2,828 s.

2. Views
========

``make views`` built the package and its checks passed as in release 1.0:
every stand-alone SDC times its ports as the committed constraints do within
0.001 ps, the SPEF holds all 50,028 connected signal nets, the GDS has layout
in every cell but the SRAMs, the power ratios pass (quarter load 36.8% in the
views' extraction), and the view tables' checks of LEF, Liberty and scan order
pass. Each corner's Liberty model is written in a session with only that
corner loaded, and its latest clock-to-output falls from SS to TT to FF.

3. Failed or unchecked
======================

- mutants: 25 of 30, the only failing check, in the pending list (run records
  mutants12 and mutants13).
- Continuous integration (``HOME= bash .ci/run``) passed on a clean clone of
  commit b324318, which adds this record to the run's commit: 6 steps passed
  and none failed, in 604 s.
- The release run (``--release``) was not repeated on this build. Release 1.0
  stays the release.
- A value that changes while a synchronizer samples it is not simulated by
  the bench, which is a zero-delay RTL simulation.
