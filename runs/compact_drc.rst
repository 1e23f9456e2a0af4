.. =============================================================================
.. compact_drc.rst
.. Whole-die DRC comparison of the compact derivative's recovery
.. =============================================================================

===============================================================
compact_drc: the derivative's recovery under the flow's deck
===============================================================

The threshold recovery swaps flavours in place and routes the nets of its
downsized cells again on M2 to M4, so, as for release 1.3 and the grade
(run records eco3_drc and grade1), the kit's DRC deck was run over the whole
die of the derivative's layout before the recovery (``build/layout``) and
after it (``build/flow``) and compared rule by rule. The layouts are run
compact7's (final DEF sha256 dd7b098efd7aee53), from commit 3f79f8d, and the
comparison ran with the script of commit 7147144 (``make
compact-drc-compare``: 108 tiles of 25 um, 3,059 s on 9 jobs, beside the
derivative's sign-off run).

1. Comparison
=============

The comparison failed on three stock M4 classes, which sign-off does not
judge, and found no marker on an implant layer, where the recovery's swaps
change the LVT and SLVT shapes::

  drc-compare: FAIL worse in the final release: M4.S.3 (65 to 70 markers, 5 at new places),
    M4.S.4 (35 to 36 markers, 1 at new places), M4.S.5 (3782 to 3740 markers, 18 at new places)

Over all rules the count fell from 255,521 to 255,485 markers, with 24 at new
places. Every new place is listed in the report.

2. Trace
========

``make compact-drc-trace`` (40 s) traced every new place to its nets from
both databases::

  drc-trace: DONE 13 places traced, 2 by shapes within 0.048 um; of 26 net entries 14 on rerouted nets, 4 on power nets, 8 on other nets

The pattern is the one of release 1.3 and the grade. At 11 places a new M4
patch, via pad or wire end of a net that the recovery routed again faces an
unchanged shape of another net (a signal at 9 places, a VDD via stack at 2).
At places 3 and 4, the M4.S.3 and M4.S.4 marker at (137.907, 71.541) um, no
shape touching the marker changed, and the trace finds the cause within 48
nm: a new VIA34 pad and wire of the rerouted net ``net3250`` beside VDD's
unchanged V4 stack. The GDS of both layouts holds exactly the DEF's M4 shapes
within 0.5 um of every place.

3. Open
=======

The 24 new markers stay: they are of stock classes, on nets that the router
placed, and sign-off's DRC passed on the layout (runs compact6 and compact7).
The recovery's routing was not changed to avoid them.
