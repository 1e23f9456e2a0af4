.. =============================================================================
.. compact3.rst
.. Compact derivative with the macros' clock pins towards the band
.. =============================================================================

=====================================================================
compact3: clock pins towards the band, first recovery and sign-off
=====================================================================

Run compact3 turned both rows of compact2, so that every macro's clock,
address and control pins lie at the band's end of its channel: the south row
as drawn (MY, R0) and the north row flipped (R180, MX), with the IFFT delay
macro as drawn on the band's edge. The read data now lie at the far ends of
the channels. The spare groups stayed as in compact2. The layout
(``build/layout3``) and release 1.3's threshold recovery with the 65 ps macro
floor (``build/flow``) were made in the working checkout ahead of commit
84e28b7, on 8 threads, and sign-off ran in the tree with ``--out
build/signoff_dev3``.

1. Layout
=========

The figures below are the flow's timer at SS, on the routed layout before the
recovery.

=================================== =================== ===================
Figure                              compact2            compact3
=================================== =================== ===================
placement, setup                    +71.4 ps            +36.9 ps
final setup / hold                  -50.0 / +11.3 ps    +20.6 / +11.6 ps
endpoints under 50 ps               88                  17
placed logic cells                  52,558              49,116
hold buffers                        9,382               6,069
SLVT share                          11.2%               8.9%
``clk`` arrival at flops and gates  95.5 to 374.4 ps    95.2 to 329.2 ps
pins over the 320 ps slew limit     1                   2
spare groups, reach at placement    56, 17.6 um         53, 17.5 um
=================================== =================== ===================

Placement lost 35 ps, since the read data now travel the channels' length,
but the tree came out balanced, and the layout ended 70 ps better. Global
routing left 15 gcell edges over the adjusted capacity, all with free tracks,
and detailed routing ended with no violation. The estimated demand from
placement used 23.2% of the tracks on average, 81.1% at the 99th percentile
and 111.8% at the worst 2 um bin (81 bins over 80%).

2. Recovery
===========

The recovery found 3,739 cells between the macros and the registers, each held
to the smaller of 65 ps and its own slack before. It swapped 16,640 cells and
downsized 1,214, and ended at +15.0 ps setup and +14.2 ps hold, with the 65 ps
floor kept at all 2,156 macro signal pins that had it before (every one had at
least 85 ps).

3. Sign-off
===========

The whole run without ``--record`` passed every check that it reached but the
slew limit. DRC, IR drop, power, coverage, RTL, clocks (insertion and port
skew) and slack passed::

  FAIL  electrical   11 of 13 items passed, 172 s
          fail slew/func/SS: 1 pins over; worst hold6293/Y 0.3287 ns (at most 0.32)
  PASS  slack        36 of 36 items passed, 177 s
  PASS  clocks       16 of 16 items passed, 471 s
  PASS  ir           2 of 2 items passed, 1035 s
  PASS  drc          3 of 3 items passed, 1721 s

``hold6293`` drives bit 66 of the history write data to the high halves of
all three banks (design review, finding 3.0-R4). Run compact4 repairs drive
after each hold repair.
