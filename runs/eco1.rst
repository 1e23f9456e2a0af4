.. =============================================================================
.. eco1.rst
.. Whole run on the release 1.1 ECO layout
.. =============================================================================

===================================================
eco1: whole run on the release 1.1 ECO layout
===================================================

Release 1.1 adds the history clear (specification, section 2.3) to release
1.0's routed database as an ECO (specification, section 14). In the working
checkout at commit c3075ff, ``make signoff`` rebuilt release 1.0 to GDS, found
its final DEF equal to release1's (sha256 5fd8ae98710f8df5), made the patched
tree, proved the ECO netlist equal to the patched RTL, took the ECO to GDS
(final DEF sha256 f028a4b4040314ba) and ran the whole sign-off run of
``signoff/clarinet_srs_eco1.toml`` with ``--record``, in both modes at every
corner, in 1,838 s in all (the sign-off run's longest check, mutants, ended at
1,822 s).

1. Verdict
==========

27 checks passed and mutants failed, at 25 of 30 caught with the same five
survivors as release 1.0, and control at 19 of 20 with survivor 110 as
before. The pending list had rows for the configuration name ``clarinet_srs``
only, so the verdict read SIGNOFF FAIL and make stopped before the own checks.
The row ``clarinet_srs_eco1:mutants:all`` was added at commit fcb1f9b, which
makes the same result SIGNOFF OPEN, and the own checks were run on the same
layout with ``make eco1-checks``. The report's closing lines are given below::

  PASS  frozen       5 of 5 items passed, 191 s
  PASS  ir           2 of 2 items passed, 1431 s
  PASS  drc          3 of 3 items passed, 1547 s
  PASS  gatesim      24 of 24 items passed, 1646 s
  FAIL  mutants      1 of 2 items passed, 1822 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL clarinet_srs_eco1 (not signed off): 27 passed; failed: mutants; not
  applicable: lock, antenna, rebuilt, levels, faults, record

Lock is not applicable in the tree, which has no locked folder beside it. The
tree's limits file is the checkout's, which the lock check of the release 1.0
configuration compares.

2. Figures
==========

The frozen check held ports, placement, pins, pin order and outline against
release 1.0's final DEF with no change. Its figures were 717 cells added, 0
removed, 0 resized, 0 moved and 504 nets routed again. The main figures are
compared with release 1.0's below.

============================== ================ ================ ============
Figure                         release1         eco1             Limit
============================== ================ ================ ============
setup slack, func SS           +32.0 ps         +31.9 ps         0
hold slack, func FF            +11.5 ps         +9.4 ps          0
port skew, clk, FF             12.5 ps          12.5 ps          47.05 ps
clock slew at TT               29.9 ps          29.9 ps          60 ps
insertion delay, SS (own)      320.0 ps         320.1 ps         350 ps
static IR drop, VDD / VSS      0.48% / 0.42%    0.48% / 0.42%    2%
power, workload at TT          55.3 mW          55.3 mW
lines / branches covered       97.1% / 93.4%    97.1% / 93.5%    90% / 90%
mutants, all / control         25 / 19 of 20    25 / 19 of 20    26 / 14
logic cells (synthesis)        38,774           38,967
placed cells                   46,678           47,395
cell area                      8,280 um2        8,371 um2
============================== ================ ================ ============

The hold slack fell by 2.1 ps. All nine new flops took the clock leaf
``clkbuf_leaf_14__12214_``, which went from 23 to 32 pins, so its other flops
clock about 2 ps later, and a scan hop into one of them
(``g_port[10].saturated_value`` to ``g_port[2].saturated_value``) sets the
worst hold slack at FF.

3. Own checks
=============

On the same layout, ``make eco1-checks`` passed every check but two. The
gate-hold selftest's SRAM case and the survivor-26 mutant proof edit the RTL at
a line number and text of release 1.0, which the clear moved, so both stopped
on an edit that did not match. ``eco/eco1_checks.patch`` (commit 97fba45)
brings both edits to the patched RTL, and both then passed on it. The results
are given below::

  check-fourstate: PASS final (build/flow/6_final.v): 0 of 9576 clk and 0 of 893 ring_clk
                   cycles with an unknown control output, 0 of 5 report beats with unknown data
  check-scan: PASS 11247 flops in 8 chains of 805 to 1500, 72 spare flops with tied inputs left out,
              pattern out of every chain after its length
  check-clock: PASS max 320.1 ps, min 170.7 ps over 10442 flop and 9 macro clock pins (limit 350 ps,
               SPEF build/flow/6_final.spef), 72 spare flops with a tied clock left out
  check-gating: PASS 98.5% of 11247 flops behind 1778 clock gates (limit 90.0%), 72 spare flops
                with a tied clock left out
  check-vt: PASS SLVT 8.3% of 47395 cells, 504 spare cells among them (limit 28.0%)
  check-power: PASS idle 6.5% of full (limit 15%), quarter 36.7% of full (limit 40%)
  mutant-trace: PASS 3 mutants, 3 faults caught, 12 runs, 4498196 output samples each
  check-gate-hold: PASS 383 obligations of u_history_clock_gate and u_report_clock_gate and 0 read
                   guards, in every state
  check-window-taps: PASS every window takes 3 valid stream cycles before its last tap, ...
  check-delay-writes: PASS the words that only the other design writes are never seen, ...
  mutant-proof: PASS 1 obligations proven (after the patch)
  check-selftest: PASS all 4 bad inputs seen to fail (gate-hold, after the patch)

4. Earlier attempts
===================

A first whole run on the layout of commit 940cf93 was stopped after 22
minutes, with every check that had finished passing, because the layout had to
change. Hold repair there ran with a 2 ps margin and put 17 buffers on release
1.0 paths that the change does not touch, and the scan, clock and gating
checks counted the spare flops as flops off the chains and unclocked. The route
stage now repairs only where a check misses (commit 6932189), and the checks
leave out spare flops whose inputs or clock a tie cell drives (commits 0d532e0
and c3075ff).

5. Not checked here
===================

- Sign-off's DRC checked 77 of the die's 384 windows. The windows that the
  ECO touched are covered by runs with further seeds in run record
  eco1_drc.
- The release record from a clean checkout is run record release1_1.
