.. =============================================================================
.. compact2.rst
.. Compact derivative with spare groups after the repair
.. =============================================================================

=============================================================
compact2: spare groups after the repair, rows still flipped
=============================================================

Run compact2 changed one setting from compact1: the spare groups were placed
after the electrical repair with a 15 um reach (``SPARE_GROUPS=repaired``,
``SPARE_REACH=15``), so that they also reach the port and repair buffers. The
rows stood as in compact1. The run was made in the working checkout ahead of
commit 84e28b7 (``build/layout2``), on 8 threads.

The spare groups came to 56, with every logic cell within 17.6 um of one at
placement, against 29.9 um in compact1. The rest of the layout went wrong, as
the table shows, in the flow's timer at SS.

=================================== =================== ===================
Figure                              compact1            compact2
=================================== =================== ===================
setup / hold                        +38.6 / +11.7 ps    -50.0 / +11.3 ps
endpoints under 0 ps                0                   4
placed logic cells                  50,005              52,558
hold buffers                        7,730               9,382
SLVT share                          5.9%                11.2%
``clk`` arrival at flops and gates  77.0 to 371.6 ps    95.5 to 374.4 ps
=================================== =================== ===================

About 530 flops, the latest of them in the history unit, arrived 325 to 374
ps, up to 100 ps after the other 9,900 (254 to 300 ps). The six history halves' clock pins, at the far
ends of the south and north channels, had joined ``clknet_1_0__f__12226_``
and ``clknet_1_1__f__12226_``, the first nets below the history clock gate,
and their stubs slowed the whole branch. Hold repair then padded every path
from the rest of the band into the history (4,774 and 1,474 buffers in the
tree stage), and the ingress port path from ``s_axis_tvalid`` took 13 hold buffers,
which left it 50 ps short.

The placement of the groups stays. The stubs are removed in run compact3 by
turning each row, so that every clock pin lies at the band's end of its
channel.
