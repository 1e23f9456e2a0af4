.. =============================================================================
.. compact4.rst
.. Compact derivative with a drive repair after each hold repair
.. =============================================================================

=================================================================
compact4: drive repair after each hold repair
=================================================================

Run compact3 left two hold buffers over the 320 ps slew limit (325.3 and
327.8 ps). Each sat at the root of a history write data bit, a net that
reaches the high halves of banks 0 and 1 in the south row and of bank 2 in the
north row, and each was a ``BUFx2`` that the tree stage's hold repair had put
there after the electrical repair of placement. Run compact4 repairs drive
again after the hold repair of the tree and routing stages
(``REPAIR_AFTER_HOLD``), and the recovery refuses any swap that takes a pin of
the cell over 320 ps (``ECO3_MAX_SLEW``). It was made in the working checkout
ahead of commit 84e28b7 (``build/layout4``), on 8 threads, from the same
placement as compact3.

=================================== =================== ===================
Figure (flow's timer, SS)           compact3            compact4
=================================== =================== ===================
routing stage, after repair         +32.1 ps            +35.1 ps
routed ECO, before / after          +38.5 / +20.9 ps    +41.7 / +13.8 ps
final setup / hold                  +20.6 / +11.6 ps    +13.6 / +11.6 ps
pins over the slew limit            2                   0
hold buffers                        6,069               5,933
``clk`` arrival at flops and gates  95.2 to 329.2 ps    95.2 to 330.0 ps
=================================== =================== ===================

The slew misses are gone, but the routed ECO lost 28 ps. Its port balance
(``flow/eco.tcl``) found the port registers from -7.8 to +64.6 ps of their
mean and resized four trunk and leaf buffers, ``clkbuf_3_1_0_clk`` from
``BUFx16f`` to ``BUFx12f`` among them. That moved the LS estimate's capture
flops 71 ps ahead of their launch flops, and its multiplier path
(``u_ls_estimate.x_q[13]`` to ``high_i[14]``) ended at +13.6 ps, under the
recovery's 15 ps floor, where the recovery swaps nothing. In compact3 the same
balance cost 18 ps. Run compact5 repairs setup again in the routed ECO, after
the port balance and ahead of its hold repair.
