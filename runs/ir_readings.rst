.. =============================================================================
.. ir_readings.rst
.. The flow's and sign-off's static drop compared
.. =============================================================================

==============================================
ir_readings: the flow's and sign-off's IR drop
==============================================

The flow's final stage analyses the static supply drop of its own layout, and
sign-off's ``ir`` check analyses the same layout again. The README used to list
the flow's reading of run flow1, about 2.9% on VDD, beside sign-off's 0.48%.
Only sign-off's figure is judged against the 2% limit. This record compares the
two analyses on one layout, that of run signoff6 (commit e192c4d, the final
stage's log ``6_final.log`` and sign-off's ``ir/VDD.log`` and ``ir/VSS.log``).

1. Cause of the old figure
==========================

Run flow1 had the stock grid, which ends on M6. The 2.9% came from that grid
and is gone since run flow4, which added the M8 and M9 straps and their stacks
over the 32x46 register file (run record signoff4). On today's layout the
flow's own analysis reads 0.85% on VDD and 0.65% on VSS.

2. Remaining difference
=======================

The two analyses differ in corner, activity and feed, as the table shows.

================================ ============================ ============================
Input or result                  Flow, final stage            Sign-off ``ir``
================================ ============================ ============================
corner, supply                   SS, 0.63 V                   TT, 0.70 V
cell activity                    the timer's default rates    test=workload, simulated
macro power                      3.0 / 1.0 / 0.8 mW for the   Liberty plus the limits'
                                 256x128 / 256x32 / 32x46     macro figures
total power                      54.1 mW                      55.3 mW
of it in the nine SRAMs          22.8 mW                      44.1 mW
of it in standard cells          31.3 mW                      11.2 mW
supply current, VDD              85.9 mA                      79.0 mA
feed                             a point every 5 um along     every M9 pin shape whole
                                 each M9 strap (2,604 on      (252 on VDD, 249 on VSS)
                                 VDD, 2,573 on VSS)
layer resistance                 the platform's, with M8 and  sign-off's own sheet
                                 M9 set to the extraction     resistances (M9 0.401
                                 rules' figures               ohm a square)
worst drop, VDD                  5.38 mV (0.85%), cells at    3.39 mV (0.48%), the 32x46
                                 (71.3, 21.9) west of the     pin at (140.0, 10.7)
                                 SRAM row
worst drop, VSS                  4.07 mV (0.65%), cells at    2.92 mV (0.42%), the 32x46
                                 (73.1, 18.4)                 pin at (140.0, 9.9)
================================ ============================ ============================

The flow charges nearly three times sign-off's cell power, spread over every
standard cell by the default toggle rates, where the simulated workload keeps
most registers behind closed clock gates for much of a region. Its worst point therefore lies in the densest
logic, a little west of the corner-turn SRAMs. Sign-off puts four fifths of the
power into the SRAMs, and its worst point is the register file, whose pins sit
at the end of the longest path from the M9 straps. The flow's drop is also a
share of 0.63 V instead of 0.70 V, which alone makes the same voltage 11%
larger.

3. Conclusion
=============

Sign-off's 0.48% at TT with simulated activity is the block's figure. The
flow's 0.85% at SS with pessimistic cell activity stays below the 2% limit
too, so the grid has margin for cell activity about three times the bench's.
The flow's reading is no longer an open item.

Not checked: neither analysis is dynamic, and both take the SRAMs' power from
their single typical view, so the SRAM share is an estimate.
