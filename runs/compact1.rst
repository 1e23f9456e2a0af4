.. =============================================================================
.. compact1.rst
.. First layout of the compact derivative
.. =============================================================================

================================================
compact1: first layout of the compact derivative
================================================

The compact derivative's first layout followed the plan of the specification,
section 18, with one difference: the south row stood flipped (R180, MX), so
that the halves' read data faced the band and their clock, address and control
pins lay at the far ends of the channels. The north row stood as drawn. Spare
groups were placed as in the grade, after timed placement with a 20 um reach.
The run was made in the working checkout ahead of commit 84e28b7, in the tree
``build/compact`` (``build/layout``), on 8 threads, and sign-off ran in the
tree with ``--out build/signoff_dev1``.

1. Placement and routing
========================

The floorplan started at 64.9% (17,934 um2 of cells and macros in 27,629 um2),
and placement ended at 66% (18,298 um2) with +68.3 ps of setup slack in the
flow's timer. Global routing left 16 gcell edges over the adjusted capacity,
all with free tracks, and detailed routing ended with no violation. The
estimated demand from placement (``scripts/congestion_map.py``) used 22.4% of
the tracks on average, 76.7% at the 99th percentile and 117.3% at the worst
2 um bin, with 54 bins over 80%, over the channels' pin fields.

The routed layout gave the figures below in the flow's timer at SS.

=================================== ===================
Figure                              compact1
=================================== ===================
setup / hold                        +38.6 / +11.7 ps
endpoints under 50 ps               25 (none under 30)
placed logic cells                  50,005
hold buffers                        7,730
SLVT share                          5.9%
``clk`` arrival at flops and gates  77.0 to 371.6 ps
pins over the 320 ps slew limit     7 (worst 425 ps)
spare groups, reach at placement    33, 29.9 um
=================================== ===================

2. Sign-off
===========

The whole run was stopped after 755 s, once the clock checks had failed,
with the IR drop, DRC, mutant and gate-simulation checks not reached. Slack,
equivalence, LVS, routing, bench, coverage and power had passed. The
failures were these::

  FAIL  electrical   11 of 13 items passed, 303 s
          fail slew/func/SS: 6 pins over; worst hold6602/Y 0.4152 ns (at most 0.32), ...
  FAIL  clocks       13 of 16 items passed, 635 s
          fail port_skew/func/SS/clk: 0.10555 ns (at most 0.04705), u_ingress.write_pointer$_SDFFE_PP0P_/CLK at 0.3405, mean 0.235; 3 of 224 port registers over

3. Cause and next step
======================

The macros' clock pins joined the register tree after it was built, on the
net ahead of the nearest last buffer (specification, section 14.4). With the
pins at the south ends of the south channels, 42 um from the band, each stub
loaded a high branch net, and the tree's estimate put history bank 0's clock
pins at 435 ps. The ingress branch at the west edge ended 105 ps after the
port registers' mean. The spare groups, placed before the port and repair
buffers, left port buffers 29.9 um from the nearest group. Run compact2 moved
the spare groups behind the electrical repair; run compact3 turned the rows.
