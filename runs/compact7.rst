.. =============================================================================
.. compact7.rst
.. Compact derivative: attempts on the full-load power target
.. =============================================================================

=========================================================
compact7: five attempts on the full-load power target
=========================================================

Run compact6 read 19.31 mW of standard-cell power at full load and TT against
the derivative's target of 19.01 mW (specification, section 18.1). Five
changes, each aimed at one source of the 0.32 mW that the derivative spends
over release 1.3, were built from compact6's flow files in the derivative's
tree, each in folders of its own (``build/layout_aN`` and ``build/flow_aN``),
with the threshold recovery and the view build's power runs. Every attempt met
timing in the flow's timer (15.0 ps after the recovery) and kept the macro
floor at all 2,156 macro pins. The figures are ``check_power``'s on each
attempt's views, at TT with the full-load activity.

=== ========================================== ========== ========= =========
Run Change                                     Full load  Hold      Clock
                                                          buffers   buffers
=== ========================================== ========== ========= =========
c6  none (run compact6)                        19.310     7,069     273
a1  macro clock pins one leaf level higher     19.420     8,091
    where leaf buffers stand two deep
a2  hold repaired only after routing           19.247     5,521
a3  the recovery downsizes drive x2 as well    19.309     7,069
a4  a2, with the kit's HB1xp67 hold buffers    19.959
    freed
a5  a2, corner-turn memories by antenna half   22.766     6,663     634
    in one row (0 and 2 south, 1 and 3 north)
=== ========================================== ========== ========= =========

Attempt a1 aimed at the 438 hold buffers on macro write data: the macros'
clock pins that had joined a leaf net were lifted one level, and the hold
buffers rose by 1,022 instead; where they went was not traced. Attempt a3
found 18 more cells to downsize, which changed nothing. With the kit's hold
buffers freed (a4), the layout used ``HB1xp67`` and its clock network drew
6.30 mW against 5.49 mW; the cause was not traced. Attempt a5 shortened the
corner-turn write and read nets, but the tree builder clocked that placement
with 634 buffers, and the clock network alone drew 9.08 mW.

Attempt a2 is kept (``HOLD_AFTER_ROUTE``, commit 3f79f8d): the tree stage no
longer repairs hold on estimated wires, the routed stages repair it on
extracted ones, and 1,548 hold buffers fewer save 0.06 mW. The target stays
missed by 0.24 mW. It is limited by wire: the derivative routes 372 mm
against release 1.3's 311 mm, because the corner-turn and history write data
reach macros in both rows, and its repair buffers draw 0.28 mW more. The miss
stands in ``signoff/pending`` under the derivative's name with these attempts.
The settings of a1, a3, a4 and a5 were taken out of the flow again.

Sign-off of the kept build
==========================

``make compact`` built the kept settings from commit 3f79f8d into the tree's
``build/layout`` and ``build/flow``, with the same final DEF as attempt a2
(sha256 dd7b098efd7aee53). ``make signoff-compact`` from the files of commit
7147144 then ran the whole sign-off with ``--record``, the lock check and the
own checks and proofs in 2,132 s on 8 threads, with the derivative's DRC
comparison running beside it::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS clarinet_srs_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  check-clock: PASS max 332.8 ps, min 145.8 ps over 10443 flop and 16 macro clock pins (limit 350 ps, ...)
  check-vt: PASS SLVT 3.3% of 48364 cells, 784 spare cells among them (limit 28.0%)
  check-power: PASS idle 6.7% of full (limit 15%), quarter 37.3% of full (limit 40%)
  check-spares: PASS 56 groups, 47529 logic cells, farthest ... at 17.18 um from group 15 (at most 21.20)
  eco3-equiv-bad: PASS the proof fails on a netlist with an OR gate for an AND gate
  compact-wrapper-check: PASS two 256x64 halves equal one 256x128 macro, memories included
  compact-rtl-equiv: PASS the derivative's RTL equals release 1.2's, the SRAM wrapper a black box in both

The four-state, scan, gating and spare checks, their bad inputs and the two
proofs' bad inputs passed as well. Sign-off reads +19.5 ps of setup at SS and
+10.0 ps of hold at FF, 24.6 ps of port skew at SS, 0.85% and 0.41% of static
drop, 48,364 placed cells and 367.0 mm of wire. With the same flow files,
``make release2_0-check`` rebuilt releases 1.0 to 1.3 and the grade with their
DEF hashes unchanged.
