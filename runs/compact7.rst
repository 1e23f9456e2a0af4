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
