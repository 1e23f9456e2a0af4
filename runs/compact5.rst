.. =============================================================================
.. compact5.rst
.. Compact derivative with setup repair in the routed ECO
.. =============================================================================

=================================================
compact5: setup repair in the routed ECO
=================================================

Run compact5 repairs setup in the routed ECO after the port balance, with the
20 ps margin of the earlier stages (``ECO_SETUP_REPAIR``), and keeps
compact4's other settings. It was made in the working checkout of commit 84e28b7 with this setting
added (``build/layout5``), on 8 threads, from the same placement as compact3.

=================================== =================== ===================
Figure (flow's timer, SS)           compact4            compact5
=================================== =================== ===================
routed ECO, before / after          +41.7 / +13.8 ps    +41.7 / +19.6 ps
final setup / hold                  +13.6 / +11.6 ps    +19.3 / +11.6 ps
pins over the slew limit            0                   0
hold cells of the routed ECO        1,525               1,660
=================================== =================== ===================

The layout reaches the recovery above its 15 ps floor. These settings are
those of the derivative's build in ``build/layout`` (specification, section
18.11).
