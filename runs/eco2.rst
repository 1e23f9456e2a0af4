.. =============================================================================
.. eco2.rst
.. Whole run on the release 1.2 metal-only ECO layout
.. =============================================================================

=======================================================
eco2: whole run on the release 1.2 metal-only ECO layout
=======================================================

Release 1.2 adds configuration active, ``STATUS`` bit 5, to release 1.1's
routed database by rewiring twelve spare cells (specification, section 15). In
the working checkout at commit b7ac882, make rebuilt releases 1.0 and 1.1 and
found their final DEFs equal to releases' own (sha256 5fd8ae98710f8df5 and
f028a4b4040314ba), made the tree ``build/eco2``, proved the rewired netlist
equal to the release 1.2 RTL, routed the 29 changed nets and ran the finish
stage (final DEF sha256 ae7103df46d2782c). The whole sign-off run of
``signoff/clarinet_srs_eco2.toml`` with ``--record``, in both modes at every
corner, took 1,529 s on 8 threads, beside DRC runs on 5 more.

1. Verdict
==========

27 checks passed and mutants failed, at 25 of 30 caught with the same five
survivors as releases 1.0 and 1.1 (2, 4, 9, 25 and 26), and control at 19 of 20
with survivor 110 as before. No survivor touches the new logic. The pending
list had no row for the new configuration yet, so the verdict read SIGNOFF
FAIL; the row ``clarinet_srs_eco2:mutants:all`` was added after it, which makes
the same result SIGNOFF OPEN. The closing lines are given below::

  PASS  frozen       16 of 16 items passed, 106 s
  PASS  crossings    8 of 8 items passed, 138 s
  PASS  equiv        6 of 6 items passed, 151 s
  PASS  bench        16 of 16 items passed, 219 s
  PASS  coverage     3 of 3 items passed, 219 s
  PASS  drc          3 of 3 items passed, 1287 s
  PASS  rtl          7 of 7 items passed, 1318 s
  PASS  gatesim      24 of 24 items passed, 1385 s
  FAIL  mutants      1 of 2 items passed, 1520 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF FAIL clarinet_srs_eco2 (not signed off): 27 passed; failed: mutants; not
  applicable: lock, antenna, rebuilt, levels, faults, record

Lock is not applicable in the tree. ``make eco2-lock`` ran the release 1.2
configuration's lock check at the project's root, where the locked files are
found::

  PASS  lock         1 of 1 items passed, 0 s

The tree's ``runs/signoff.csv`` rows of this run were overwritten when the tree
was laid again for the chain file (below), so the figures here are read from
the run's ``report.json``. The release record (run release1_2) records them
again.

2. Frozen check and goals
=========================

The frozen check held ports, placement, base layers, pins, pin order, outline
and every shape on M5, M6, M7, M8, M9, V4, V5, V6, V7 and V8 against release
1.1's final DEF, with no change. Its figures were 0 cells added, 0 removed, 0
resized, 0 moved and 29 nets routed again, and the four goals on the cell
figures passed. Comparing the routing of the two final DEFs, the changed nets
have wire on M1 to M4 and vias V1 to V3 (VIA12, VIA23 and VIA34) only, so the
changed masks are M1, M2, M3, M4, V1, V2 and V3.

3. Figures
==========

The figures are compared with release 1.1's (run release1_1) below. The
spare cells changed no timing figure of sign-off's: the worst paths are the
same as in release 1.1.

============================== ================ ================ ============
Figure                         release1_1       eco2             Limit
============================== ================ ================ ============
setup slack, func SS           +31.9 ps         +31.9 ps         0
hold slack, func FF            +9.4 ps          +9.4 ps          0
port skew, clk, FF             12.5 ps          12.5 ps          47.05 ps
clock slew at TT               29.9 ps          29.9 ps          60 ps
insertion delay, SS (own)      320.1 ps         320.1 ps         350 ps
mean clk arrival, SS           0.242 ns         0.242 ns
static IR drop, VDD / VSS      0.48% / 0.42%    0.48% / 0.42%    2%
power, workload at TT          55.3 mW          55.3 mW
idle / quarter load (own)      6.5% / 36.7%     6.5% / 36.8%     15% / 40%
lines / branches covered       97.1% / 93.5%    97.1% / 93.5%    90% / 90%
mutants, all / control         25 / 19 of 20    25 / 19 of 20    26 / 14
logic cells (synthesis)        38,967           39,092
placed cells                   47,395           47,395
cells added / removed /        717 / 0 / 0 / 0  0 / 0 / 0 / 0    0 each
resized / moved
nets routed again              504              29
============================== ================ ================ ============

Synthesis of the release 1.2 RTL has 125 logic cells more than that of
release 1.1, since synthesis runs again on the whole RTL; the layout has the
same cells as release 1.1. At the flow's own extraction, setup and hold slack
were +23.0 ps and +9.6 ps, as in release 1.1.

4. Own checks
=============

On the same layout, ``make -C build/eco2 ECO_TREE= ECO2_TREE= -k checks``
passed every check in 804 s, the survivor proofs on the release 1.2 RTL among
them::

  check-fourstate: PASS final (build/flow/6_final.v): 0 of 9592 clk and 0 of 895 ring_clk
                   cycles with an unknown control output, 0 of 5 report beats with unknown data,
                   0 of 247 STATUS reads unknown and 0 wrong (bit 5 read 0 in 243, 1 in 4)
  check-scan: PASS 11250 flops in 8 chains of 807 to 1500, 3 used spare flops among them,
              69 unused spare flops with tied inputs left out, pattern out of every chain
  check-clock: PASS max 320.1 ps, min 170.7 ps over 10443 flop and 9 macro clock pins (limit
               350 ps), 3 used spare flops on clk and ring_clk, 69 unused spare flops with a
               tied clock left out
  check-gating: PASS 98.4% of 11250 flops behind 1778 clock gates (limit 90.0%), 3 used spare
                flops among them, 69 unused spare flops with a tied clock left out
  check-vt: PASS SLVT 8.3% of 47395 cells, 504 spare cells among them (limit 28.0%)
  check-power: PASS idle 6.5% of full (limit 15%), quarter 36.8% of full (limit 40%)
  mutant-proof: PASS 1 obligations proven
  mutant-trace: PASS 3 mutants, 3 faults caught, 12 runs, 4498626 output samples each
  check-gate-hold: PASS 383 obligations of u_history_clock_gate and u_report_clock_gate and
                   0 read guards, in every state
  check-window-taps: PASS every window takes 3 valid stream cycles before its last tap
  check-delay-writes: PASS the words that only the other design writes are never seen

The four-state check passed on the RTL, the synthesized netlist and the final
netlist, so the spare-cell logic was simulated at gate level too. The
selftests saw every bad input fail. After this run the netlist stage was given
the chain trace that writes ``3_place.chains`` for the scan-order view
(commit after b7ac882). Its netlist and the final DEF came out byte for byte
the same (equivalence and route stages unchanged, DEF sha256
ae7103df46d2782c), and the traced chain lengths equal the scan check's.

5. Earlier attempts
===================

- The first proof, on the netlist as it stands, ended undecided after 13
  minutes: the equivalence checker found no relation between the registers,
  since the used spare flops do not carry their RTL registers' names. The same proof on a
  copy with the three flops renamed passed in a minute, and the equivalence
  stage now reads such a copy. Sign-off's own equivalence pairs them unaided.
- The first choice of nets took the read data at ``ring_out_data[5]``'s input
  and the commit's load at ``commit_apply``'s next state. Several of those nets
  lay on M5 to M7, so a route on M4 and below would have changed those layers.
  The change now reads only nets that lie on M1 to M4.
- A route with M4 as the detailed router's top layer rerouted 6,241 nets and
  left 26,221 violations; one with M7 kept the other nets but took changed ones
  to M7 (frozen check: 14 changes on M5, 8 on M6, 5 on M7). Holding every
  other net special for the router gave a clean route on M2 to M4.
- The configuration flop first joined chain 0 behind a flop of a gated leaf
  that arrives 29 ps earlier, which left 6.3 ps of hold on its scan input at
  the flow's extraction. It now follows a flop of its own leaf.

6. DRC of the touched windows
=============================

The change touched 13 of the die's 384 windows (columns 4 and 5, rows 9 to
15), all by rerouted nets. The seeds were chosen from run eco1_drc's draws on
the release 1.1 layout, whose density the change leaves as it was, by a greedy
cover, and every run's draw on the release 1.2 layout was then read from its
own window files by ``scripts/eco_windows.py``. Every run passed with no
violation beyond the stock classes.

============== =========== ================ ============================
Run            Time        Touched windows  Verdict
============== =========== ================ ============================
seed 39        744 s       9                PASS, 0 violations
seed 84        1,090 s     8                PASS, 0 violations
seed 107       715 s       6                PASS, 0 violations
whole run      (in eco2)   6                PASS, 0 violations
============== =========== ================ ============================

The closing line over seeds 39 and 84 and the whole run is given below::

  eco-windows: PASS all 13 touched windows checked

7. Not checked here
===================

- The release record from a clean checkout is run record release1_2.
- The bench's bound on the rise of bit 5 is exact only in step 9 of
  reset_compute, at one clock phase (specification, section 13.4).
