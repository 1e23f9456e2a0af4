.. =============================================================================
.. release1_1.rst
.. Release 1.1 from a clean checkout
.. =============================================================================

==================================
release1_1: release 1.1 of the block
==================================

Release 1.1 is commit 1adda59. A clean clone with an empty build folder ran
the three commands below, one after the other, on the same build.

=============================================== ======== ======================
Command                                         Time     Verdict
=============================================== ======== ======================
``make signoff`` (release 1.0 to GDS and its    3,025 s  SIGNOFF OPEN, every
hash check, the ECO, the whole sign-off run             own check passes
with ``--record``, own checks)
``make views``                                  1,308 s  every view built and
                                                         checked
``signoff run signoff/clarinet_srs_eco1.toml    1,819 s  SIGNOFF FAIL (mutants)
-j 8 --release --out build/signoff_release``,
in ``build/eco1``
=============================================== ======== ======================

The whole sequence took 6,152 s (103 minutes) on 8 threads, beside DRC runs
of run record eco1_drc on other cores. Release 1.1 is not signed off.

1. Sign-off run
===============

Release 1.0's final DEF came out equal to release1's (sha256
5fd8ae98710f8df5), and the ECO's final DEF equal to run eco1's (sha256
f028a4b4040314ba), so the layout is that of run eco1. The whole run passed 27
checks, the frozen check against release 1.0's database among them, and left
mutants open on the pending list, at 25 of 30 caught against a bar of 26. The
release run, in which nothing may be open, passed 28 checks, its record check
among them (18 of 18 figures within 2% of ``runs/signoff.csv``), and failed on
mutants alone. Its closing lines are given below::

  FAIL  mutants      1 of 2 items passed, 1806 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL clarinet_srs_eco1 (not signed off): 28 passed; failed: mutants; not applicable:
  lock, antenna, rebuilt, levels, faults

The own checks of ``make signoff`` passed as in run eco1, with the two
line-anchored edits already brought to the patched RTL::

  release1_0-check: PASS 6_final.def is release 1.0's (sha256 5fd8ae98710f8df5...)
  check-fourstate: PASS final (build/flow/6_final.v): 0 of 9576 clk and 0 of 893 ring_clk
                   cycles with an unknown control output, 0 of 5 report beats with unknown data
  check-scan: PASS 11247 flops in 8 chains of 805 to 1500, 72 spare flops with tied inputs left out
  check-clock: PASS max 320.1 ps, min 170.7 ps over 10442 flop and 9 macro clock pins (limit 350 ps)
  check-gating: PASS 98.5% of 11247 flops behind 1778 clock gates (limit 90.0%)
  check-vt: PASS SLVT 8.3% of 47395 cells, 504 spare cells among them (limit 28.0%)
  check-power: PASS idle 6.5% of full (limit 15%), quarter 36.7% of full (limit 40%)
  mutant-proof: PASS 1 obligations proven
  mutant-trace: PASS 3 mutants, 3 faults caught, 12 runs, 4498196 output samples each
  check-gate-hold, check-window-taps, check-delay-writes: PASS, each with its bad inputs seen to fail

2. Figures against release 1.0
==============================

Every figure of the whole run equals run eco1's. The main ones are compared
with release 1.0's below.

================================== ================ ================ ============
Figure                             release1         release1_1       Limit
================================== ================ ================ ============
setup slack, func SS               +32.0 ps         +31.9 ps         0
hold slack, func FF                +11.5 ps         +9.4 ps          0
port skew, clk, FF                 12.5 ps          12.5 ps          47.05 ps
insertion delay, SS (own)          320.0 ps         320.1 ps         350 ps
static IR drop, VDD / VSS          0.48% / 0.42%    0.48% / 0.42%    2%
power, workload at TT              55.3 mW          55.3 mW
idle / quarter share of full       6.5% / 36.7%     6.5% / 36.7%     15% / 40%
SLVT share of cells                8.5%             8.3%             28%
flops behind clock gates           98.5%            98.5%            90%
lines / branches covered           97.1% / 93.4%    97.1% / 93.5%    90% / 90%
mutants, all / control             25 / 19 of 20    25 / 19 of 20    26 / 14
placed cells                       46,678           47,395
frozen: added / removed / resized               717 / 0 / 0
frozen: moved / nets routed again               0 / 504
================================== ================ ================ ============

3. Views
========

``make views`` built the views of release 1.1 in the tree from the ECO
layout, with the origin "layout 6_final.def (sha256 f028a4b4040314ba) in
build/flow of commit 1adda59": GDS, LEF, Liberty at SS, TT and FF, the
netlist, one SPEF with all 50,277 connected signal nets, the stand-alone
constraints of both modes at each corner, the scan order and the power reports.
Every stand-alone file times its ports as the committed constraints do, within
0.002 ps, and the view-tables check passed on 12 tables, the LEF, the Liberty
and the scan order. The views' power run read quarter load at 36.8% of full.
The datasheet's generated tables were then written from this build.

4. Failed or unchecked
======================

- mutants: 25 of 30, the only failing check, in the pending list with its
  reason.
- Lock is not applicable in the tree, which has no locked folder beside it;
  its limits file is the checkout's.
- DRC of the release run covered 77 of the die's 384 windows; the windows
  that the ECO touched are the subject of run record eco1_drc.
- Continuous integration was run on a clean clone of commit 78b129a, which
  adds the DRC window records, the stand-in target and documents to the
  release commit, with an empty HOME and an empty build folder: 11 steps
  passed and none failed, in 1,024 s.
