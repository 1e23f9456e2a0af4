.. =============================================================================
.. eco3.rst
.. Whole run on the release 1.3 power recovery
.. =============================================================================

=================================================
eco3: whole run on the release 1.3 power recovery
=================================================

Release 1.3 recovers standard-cell power on release 1.2's routed database
(specification, section 16). In the working checkout, with the files that
commit ae36c64 holds, make rebuilt releases 1.0 to 1.2 and found their final
DEFs equal to the releases' own (sha256 5fd8ae98710f8df5, f028a4b4040314ba and
ae7103df46d2782c), made the tree ``build/eco3``, ran the recovery and the
incremental routing, proved the routed netlist equal to release 1.2's final
netlist register by register with every flavour's library (strict mode, scan
included), and ran the finish stage (final DEF sha256 b8c35513f148cb29, with
627 fill cells in the gaps of the downsized cells). The tree lacked at first
release 1.2's synthesis for sign-off's ``files.synth`` and the scan-order file
for the views. The tree's recipe (commit ae36c64) and the recovery stage
(commit ba4a2e3) now give both, and for this run both were added by hand. The
whole sign-off run of ``signoff/clarinet_srs_eco3.toml`` with ``--record``,
in both modes at every corner, took 2,024 s on 8 threads beside other runs.

1. Verdict
==========

27 checks passed and mutants failed, at 25 of 30 caught with the survivors of
releases 1.0 to 1.2 (2, 4, 9, 25 and 26), and control at 19 of 20 with
survivor 110 as before. The pending list had no row for the new configuration,
so the verdict read SIGNOFF FAIL; the row ``clarinet_srs_eco3:mutants:all``
was added after it, with the same cause as the rows of the earlier releases,
which makes the same result SIGNOFF OPEN. The lines of the changed checks are
given below::

  PASS  slack        36 of 36 items passed, 155 s
  PASS  frozen       17 of 17 items passed, 168 s
  PASS  equiv        6 of 6 items passed, 276 s
  PASS  drc          3 of 3 items passed, 1767 s
  FAIL  mutants      1 of 2 items passed, 2015 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF FAIL clarinet_srs_eco3 (not signed off): 27 passed; failed: mutants;
  not applicable: lock, antenna, rebuilt, levels, faults, record

2. Recovery
===========

The stage swapped 16,837 cells and downsized 655. After routing, the timer
read the new extraction, where the new wires' coupling moved some paths by
about half a picosecond, and 7 flops under the setup floor took LVT back.

====================== ======= ==============================================
Change                 Cells   Detail
====================== ======= ==============================================
flops, LVT to RVT      11,152  95 flops keep LVT
logic, LVT to RVT      3,056
logic, SLVT to RVT     1,982
logic, SLVT to LVT     640     1,333 SLVT cells stay
downsized              655     583 buffers and 72 inverters, 1,093 nets
                               routed again on M2 to M4
====================== ======= ==============================================

Sign-off's frozen check counts 17,366 cells resized (a cell both swapped and
downsized counts once), none added, removed or moved, and 952 nets rerouted;
the fill cells that fill the gaps are not counted as added. ``keep`` holds
ports, logic, clock tree, placement, pins, pin order and outline, and M5 to M9
with V4 to V8 are unchanged.

The endpoint slack at SS, on the flow's extraction (``eco3_2_route`` log), is
below. No endpoint lies within 15 ps of zero before or after.

=============== ============ ============
Setup slack     Release 1.2  Release 1.3
=============== ============ ============
under 0 ps      0            0
0 to 15 ps      0            0
15 to 30 ps     17           1,560
30 to 50 ps     103          1,365
50 to 100 ps    1,335        5,240
100 to 200 ps   8,394        9,660
200 ps and over 29,363       21,387
=============== ============ ============

3. Figures
==========

The table compares the whole runs eco2 and eco3 and the own checks on each
layout.

==================================== ================ ================ ==========
Figure                               Release 1.2      Release 1.3      Limit
==================================== ================ ================ ==========
setup slack, func SS                 +31.9 ps         +17.6 ps         0
hold slack, func FF                  +9.4 ps          +14.4 ps         0
setup slack, shift SS                +4,700 ps        +4,694 ps        0
port skew, ``clk``                   12.5 ps          12.5 ps          47.05 ps
insertion delay, SS (own check)      320.1 ps         320.1 ps         350 ps
clock slew                           29.9 ps          29.7 ps
static IR drop, VDD                  0.48%            0.48%            2%
sign-off power, TT, own activity     55.33 mW         54.97 mW
standard cells in sign-off power     11.18 mW         10.82 mW
SLVT share (own check)               8.3%             2.8%             28%
flops behind clock gates             98.4%            98.4%            90%
cell area                            8,371 um2        8,355 um2
lines / branches covered             97.1% / 93.5%    97.1% / 93.5%    90% / 90%
setup / hold, flow extraction        +23.0 / +9.6 ps  +15.0 / +14.5 ps
==================================== ================ ================ ==========

4. Power
========

``scripts/power_breakdown.py`` ran in the view build of each layout, on the
views' own activity runs (release 1.2: the views of the eco2 tree, origin
3f530ef; release 1.3: the views of the eco3 tree, origin "84851ae+uncommitted",
a working tree). Its totals match the hand-off power reports of each. The
excerpt below is from release 1.3's report, section 7::

  figure (mW)                                   before      after     change        %
  idle standard cells                           1.2849     1.2029    -0.0820    -6.4%
  quarter standard cells                        7.2159     6.9762    -0.2397    -3.3%
  full clock network                            5.7468     5.7327    -0.0141    -0.2%
  full registers                                6.0447     5.7429    -0.3018    -5.0%
  full combinational                            7.7219     7.4870    -0.2349    -3.0%
  full leakage                                  0.0905     0.0287    -0.0618   -68.3%
  full standard cells                          19.6039    18.9913    -0.6126    -3.1%

Leakage by flavour at SS (0.63 V, 100 C), with the full load's cell states:

========== =========== =========== =========== ===========
Flavour    Cells 1.2   SS uW 1.2   Cells 1.3   SS uW 1.3
========== =========== =========== =========== ===========
LVT        20,264      435.7       6,696       113.3
RVT        23,176      31.1        39,366      82.0
SLVT       3,955       266.3       1,333       66.3
all        47,395      733.2       47,395      261.6
========== =========== =========== =========== ===========

Both targets are met: full load at TT is 18.99 mW against at most 19.01 mW,
and leakage at SS is 64% below release 1.2's against at least 40%. The margin
on the full-load target is 0.02 mW. The idle and quarter loads are 6.3% and
36.7% of the new full load (own power check, limits 15% and 40%).

5. Own checks
=============

In the tree: ``check-clock`` (insertion 320.1 ps at most, 170.7 ps at least),
``check-vt`` (2.8% SLVT; 14.1% LVT, 83.1% RVT), ``check-gating`` (98.4%),
``check-scan`` (8 chains of 807 to 1,500 flushed), ``check-fourstate`` (on
synthesis and the final netlist) and ``eco3-equiv-bad`` (the proof fails on a
copy with an OR gate for an AND gate) passed, and the view build's
``check-power`` passed. ``make eco3-lock`` passed the lock check of all four
configurations at the project's root, with the testbench in the lock. The
recovery stage's own check was seen to fail with a
setup floor of -30 ps (681 endpoints under 15 ps). The mutant proofs and
traces, the gate-hold, window-taps and delay-writes proofs and the crossing
faults were not run again on this tree, since its RTL is release 1.2's (run
eco2).

6. Not checked
==============

- Release 1.3 has not been built from a clean checkout with an empty build,
  and the release run has not run on it. ``make views`` ran from the clean
  commit 7e84442 on this run's build (1,613 s): its views name that commit,
  give the same power figures, and the datasheet's tables come from them.
- The whole-die DRC comparison of releases 1.2 and 1.3 was started twice
  and stopped unfinished both times, the second time after 39 of its 140
  tile runs, all of them on release 1.2's tiles, when the session's time ran
  out. No marker of release 1.3 has been compared. On releases 1.1 and 1.2 it found 12 markers of M4.S.5 at new
  places along release 1.2's rerouted nets, a rule that stock blocks break
  too and that sign-off does not judge. Sign-off's DRC passed on its 77
  windows.
