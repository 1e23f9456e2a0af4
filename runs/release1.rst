.. =============================================================================
.. release1.rst
.. Release 1.0 from a clean checkout
.. =============================================================================

==================================
release1: release 1.0 of the block
==================================

Release 1.0 is commit d333e04. A clean clone with an empty build folder ran
the three commands below, one after the other, on the same build.

=============================================== ======== ======================
Command                                         Time     Verdict
=============================================== ======== ======================
``make signoff`` (synthesis to GDS, the whole   2,002 s  SIGNOFF OPEN, every
sign-off run with ``--record``, own checks)              own check passes
``make views``                                  1,064 s  every view built and
                                                         checked
``signoff run signoff/clarinet_srs.toml -j 8    1,566 s  SIGNOFF FAIL (mutants)
--release --out build/signoff_release``
=============================================== ======== ======================

The whole sequence took 4,632 s (77 minutes) on 8 threads. The block is not
signed off.

1. Sign-off run
===============

The whole run passed 27 checks and left mutants open on the pending list, at
25 of 30 caught against a bar of 26. The release run, in which nothing may be
open, passed 28 checks, its record check among them (18 of 18 figures equal to
``runs/signoff.csv``), and failed on mutants alone. Its closing lines are given
below::

  FAIL  mutants      1 of 2 items passed, 1557 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL clarinet_srs (not signed off): 28 passed; failed: mutants; not applicable:
  frozen, antenna, rebuilt, levels, faults

The own checks of ``make signoff`` passed as below::

  check-fourstate: PASS final (build/flow/6_final.v): 0 of 600 clk and 0 of 150 ring_clk cycles
                   with an unknown control output
  check-scan: PASS 11238 flops in 8 chains of 805 to 1491, pattern out of every chain after its length
  check-clock: PASS max 320.0 ps, min 170.6 ps over 10433 flop and 9 macro clock pins (limit 350 ps)
  check-gating: PASS 98.5% of 11238 flops behind 1778 clock gates (limit 90.0%)
  check-vt: PASS SLVT 8.5% of 46678 cells (limit 28.0%)
  check-power: PASS idle 6.5% of full (limit 15%), quarter 36.7% of full (limit 40%)
  mutant-proof: PASS 1 obligations proven
  mutant-trace: PASS 3 mutants, 12 runs, 3335740 output samples each

2. Figures against the README
=============================

The layout is the same as that of runs signoff5 and signoff6 (the final DEF's
sha256 starts 5fd8ae98710f8df5 in both release and view builds), and every
figure that the README's table gives is equal to the release run's, so the
README needs no change of figures. The main ones are listed below.

============================== ============== ============== ============
Figure                         README         release1       Limit
============================== ============== ============== ============
setup slack, func SS           +32.0 ps       +32.0 ps       0
hold slack, func FF            +11.5 ps       +11.5 ps       0
port skew, clk at SS           10.3 ps        10.3 ps        47.05 ps
clock slew at TT               29.9 ps        29.9 ps        60 ps
static IR drop, VDD / VSS      0.48% / 0.42%  0.48% / 0.42%  2%
power, workload at TT          55.3 mW        55.3 mW
lines / branches covered       97.1% / 93.4%  97.1% / 93.4%  90% / 90%
mutants, all / control         25 / 19 of 20  25 / 19 of 20  26 / 14
insertion delay, SS            320.0 ps       320.0 ps       350 ps
============================== ============== ============== ============

3. Views
========

``make views`` wrote GDS, LEF, Liberty at SS, TT and FF, the netlist, one
SPEF, the stand-alone constraints of both modes at each corner, the scan order,
clock latency and power reports. Its checks passed: every stand-alone file
times all 225 ports as the committed constraints do within 0.001 ps (29 ports
as read in shift mode, all 225 with ``scan_en`` free), the SPEF holds all 50,028
connected signal nets, and the GDS has layout in every cell but the SRAMs, for
which the kit ships none. Its power run read quarter load at 36.8% of full,
against 36.7% in the own check, because the views take OpenROAD's extraction
and the own check the flow's SPEF. The datasheet's generated tables come from
this build.

4. Failed or unchecked
======================

- mutants: 25 of 30, the only failing check, in the pending list with its
  reason (run record mutants12).
- The hold and port figures of the views' Liberty are not compared with a flat
  SoC timing run, and the views' SPEF is not compared with sign-off's own
  extraction.
- Continuous integration was run on clean clones of commit 487653e, which adds
  only documents to the release commit, and of f5a0d2c, whose mutant proofs
  also hold the resets first: 6 steps passed and none failed in each, in 447 s
  and 458 s.
