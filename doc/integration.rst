.. =============================================================================
.. integration.rst
.. Clarinet-SRS datasheet for SoC integration
.. =============================================================================

==================================
Clarinet-SRS integration datasheet
==================================

``clarinet_srs`` is a flat ASAP7 hard macro with nine SRAMs inside. The SoC
places eight instances, each serving eight receive antennas. Ingress comes from
the front-end FFT on the west edge, reports leave for the report aggregator on
the east edge, and the configuration ring and the scan ports are on the north
edge. Behaviour at the ports is given in the Clarinet-SRS interface document,
and the floorplan and budgets in the Clarinet-SRS specification, sections 8 to
12.

The block comes as three products. Release 1.3 is closed at a ``clk`` period of
941 ps (1.0625 GHz) at SS, and the 1.2 GHz grade (release 2.0) at 833 ps. The
grade has release 1.2's function, which release 1.3 keeps, laid out anew in
release 1.3's outline and pins (specification, section 17), so these two have
one outline, one set of pins and one LEF abstract. Either of them fills the same
place in the SoC floorplan with the same pin access and supply connection. The
Liberty timing models, the stand-alone constraints, the netlist, the SPEF, the
GDS, the power reports and the scan order differ, and each product has its
own. Section 12 gives what changes for an SoC that takes the grade.

The compact derivative (release 3.0) has release 1.2's function at 941 ps in an
outline 17.5% smaller, with its 256x128 memories each built from two 256x64
macros (specification, section 18). Its outline, pin places and LEF abstract
are its own and differ from release 1.3's, so it needs a place of its own in
the SoC floorplan. Section 13 gives all of its tables.

Release 1.1 changes one thing in the block's function: every bit of every report
beat is now defined. In release 1.0 (commit d333e04) a history word that had not
been written since reset was undefined, so the data beats and the trailer sum of
a report could carry unknown bits in four-state simulation, and arbitrary values
in silicon. Release 1.1 writes zero to the whole hop history in the 256 ``clk``
cycles after each compute reset (section 4), so a hop that has not been written
since then reads as zero. Nothing at the functional ports changes: the port
list, the protocols, the register map, the reset lengths and the start-up
sequence are those of release 1.0, and no port waits for the clear. Scan chain 2
is nine flops longer, and the layout keeps the outline, the pins and every
release 1.0 cell in place (section 9).

The tables between ``begin generated table`` and ``end generated table``
markers are written by ``make views-doc`` from the views that ``make views``
built in each product's tree, and the table below names the layout and commit
of each build. Where a figure differs between release 1.3 and the grade, its
table has a column for each product or is given once for each. Their outline,
pins, layers and supply grid are given once, because ``make views-doc`` fails
unless both products agree in them (section 1.5). The compact derivative's
tables, those with the suffix ``_3``, stand in section 13, and ``make
views-doc`` fails if its LEF equals release 1.3's. Every other figure names the
run it comes from. The views of all three products come from run release3_0.

.. begin generated table: origin

The generated tables of this document come from the views of the builds below.

================== ============================================================================================ ===========================
Product            Views                                                                                        LEF sha256, first 16 digits
================== ============================================================================================ ===========================
release 1.3        run release3_0, layout 6_final.def (sha256 b8c35513f148cb29) in build/flow of commit 34bad06 582149d8742767da
1.2 GHz grade      run release3_0, layout 6_final.def (sha256 d76115ab99b8b5d8) in build/flow of commit 34bad06 582149d8742767da
compact derivative run release3_0, layout 6_final.def (sha256 dd7b098efd7aee53) in build/flow of commit 34bad06 e6770c7435801863
================== ============================================================================================ ===========================

.. end generated table

1. Outline and pins
===================

1.1 Outline
-----------

The outline was fixed at RTL freeze from the synthesized area (specification,
section 8.1). Its figures are listed below.

.. begin generated table: outline

================= ===========================================
Item              Value
================= ===========================================
die (LEF size)    230.04 x 153.36 um
die area          35,278.9 um2
aspect ratio      1.50 : 1
core, lower left  2.16, 2.16 um
core, upper right 227.88, 151.20 um
origin            lower left corner of the die, orientation N
================= ===========================================

.. end generated table

1.2 Pins
--------

Each interface has an edge of its own, and the south edge, where the macro row
stands, has no pins. Pins on the west and east edges are on M4 and lie above the
macro row. Pins on the north edge are on M5, with ``clk`` at the centre of the
edge. The table gives each port group with its layer and its span along the
edge, measured from the die's south edge for the west and east edges and from
its west edge for the north edge.

.. begin generated table: pins

===== ======================= ========= ==== ===== ================= =============
Edge  Port                    Direction Pins Layer Position (um)     Pin (um)
===== ======================= ========= ==== ===== ================= =============
west  ``s_axis_tuser[3:0]``   input     4    M4    89.292 to 90.252  0.084 x 0.024
west  ``s_axis_tdata[63:0]``  input     64   M4    89.676 to 100.236 0.084 x 0.024
west  ``s_axis_tlast``        input     1    M4    90.444            0.084 x 0.024
west  ``s_axis_tvalid``       input     1    M4    91.308            0.084 x 0.024
west  ``s_axis_tready``       output    1    M4    91.596            0.084 x 0.024
north ``scan_in[0]``          input     1    M5    17.292            0.024 x 0.084
north ``scan_in[7]``          input     1    M5    18.444            0.024 x 0.084
north ``scan_out[0]``         output    1    M5    19.26             0.024 x 0.084
north ``scan_in[1]``          input     1    M5    49.548            0.024 x 0.084
north ``scan_out[1]``         output    1    M5    51.516            0.024 x 0.084
north ``scan_out[7]``         output    1    M5    75.18             0.024 x 0.084
north ``scan_in[2]``          input     1    M5    81.756            0.024 x 0.084
north ``scan_out[2]``         output    1    M5    83.772            0.024 x 0.084
north ``ring_rst_n``          input     1    M5    90.156            0.024 x 0.084
north ``ring_out_valid``      output    1    M5    90.252            0.024 x 0.084
north ``ring_out_data[31:0]`` output    32   M5    90.348 to 94.668  0.024 x 0.084
north ``ring_in_data[31:0]``  input     32   M5    90.828 to 96.588  0.024 x 0.084
north ``ring_in_valid``       input     1    M5    92.844            0.024 x 0.084
north ``ring_clk``            input     1    M5    93.42             0.024 x 0.084
north ``scan_en``             input     1    M5    113.004           0.024 x 0.084
north ``scan_in[3]``          input     1    M5    114.012           0.024 x 0.084
north ``clk``                 input     1    M5    115.02            0.024 x 0.084
north ``scan_out[3]``         output    1    M5    116.028           0.024 x 0.084
north ``rst_n``               input     1    M5    117.036           0.024 x 0.084
north ``scan_in[4]``          input     1    M5    146.268           0.024 x 0.084
north ``scan_out[4]``         output    1    M5    148.284           0.024 x 0.084
north ``scan_in[5]``          input     1    M5    178.524           0.024 x 0.084
north ``scan_out[5]``         output    1    M5    180.492           0.024 x 0.084
north ``scan_in[6]``          input     1    M5    210.78            0.024 x 0.084
north ``scan_out[6]``         output    1    M5    212.748           0.024 x 0.084
east  ``m_axis_tdata[63:0]``  output    64   M4    89.292 to 95.34   0.084 x 0.024
east  ``m_axis_tlast``        output    1    M4    95.436            0.084 x 0.024
east  ``m_axis_tready``       input     1    M4    95.532            0.084 x 0.024
east  ``m_axis_tvalid``       output    1    M4    95.628            0.084 x 0.024
===== ======================= ========= ==== ===== ================= =============

.. end generated table

1.3 Layers and keep-outs
------------------------

Signal and clock nets are routed on M2 to M7, and M1 carries only their vias to
cell pins. M8 and M9 carry only the supply grid. The LEF abstract obstructs M1
to M9 over the whole die, so the SoC routes nothing across the block below the
Pad layer and reaches each pin from outside the outline. The layer use of the
layout is given below.

.. begin generated table: layers

===== ====================== ====================== ===============
Layer Signal and clock nets  Supply grid            LEF obstruction
===== ====================== ====================== ===============
M1    vias to cell pins only followpins             whole die
M2    wires                  followpins, via stacks whole die
M3    wires                  via stacks             whole die
M4    wires                  via stacks             whole die
M5    wires                  via stacks             whole die
M6    wires                  via stacks             whole die
M7    wires                  via stacks             whole die
M8    none                   straps, via stacks     whole die
M9    none                   straps                 whole die
===== ====================== ====================== ===============

.. end generated table

1.4 Supply grid
---------------

The supply pins are the M9 straps of the block grid. They run north to south
over the whole height, as the table shows.

.. begin generated table: supply

=== ===== ====== ========== ========== ================ ===========
Net Layer Straps Width (um) Pitch (um) Centre x (um)    Length
=== ===== ====== ========== ========== ================ ===========
VDD M9    84     0.288      2.70       2.835 to 226.935 full height
VSS M9    83     0.288      2.70       4.185 to 225.585 full height
=== ===== ====== ========== ========== ================ ===========

.. end generated table

Every strap is a pin of its net, and the SoC must connect all of them. The
Pad layer is free above the block, so SoC straps on the Pad layer can cross it
from east to west with a V9 on every strap they meet. The static IR drop of
section 6 feeds each strap along its whole length, so a SoC grid that joins the
straps only at the north and south edges is not covered by that figure. The
block's 2% per rail counts from these pins, and the SoC's own drop down to them
must fit in the SoC's share of the supply budget.

1.5 One abstract for release 1.3 and the grade
----------------------------------------------

Release 1.3 and the grade have the same LEF abstract. The compact derivative
has its own (section 13.1). ``make views-doc``
compares the two products before it reads their other views, and fails on the
first difference. The two ``clarinet_srs.lef`` files must agree in size, in
every pin with its direction, layers and shapes, and in the obstructions, and
then in every statement line, with comment lines left out. The two final DEFs
must agree in die area, rows, and the place, direction and shapes of every pin,
supply pins included. In the views of runs release2_0 and release3_0 the two
files are identical byte for byte, and the origin table above gives the sha256
of each.

2. Port timing
==============

2.1 Budgets
-----------

The budgets are those of the specification, sections 9.1 and 17.1. The
table below takes them from each product's stand-alone constraints at SS, in
``func`` and ``shift`` mode. The outside share must hold the neighbour's
clock-to-output or setup, the SoC's wires and buffers, and any difference
between the neighbour's clock arrival and the block's.

.. begin generated table: budgets

====================================== ========= ============= ===== =========================== =========== ============= =========== =============
\                                                                                                Outside                   Inside
------------------------------------------------------------------------------------------------ ------------------------- -------------------------
Ports                                  Mode      Clock         Edge  Neighbour                   release 1.3 1.2 GHz grade release 1.3 1.2 GHz grade
====================================== ========= ============= ===== =========================== =========== ============= =========== =============
``s_axis_*``                           ``func``  ``clk``       west  front-end FFT               330 ps      330 ps        583 ps      475 ps
``m_axis_*``                           ``func``  ``clk``       east  report aggregator           470 ps      470 ps        443 ps      335 ps
``ring_in_*``                          ``func``  ``ring_clk``  north previous instance or master 4 ns        4 ns          5.8 ns      5.8 ns
``ring_out_*``                         ``func``  ``ring_clk``  north next instance or master     4 ns        4 ns          5.8 ns      5.8 ns
``scan_*``, chains 0 to 6, ``scan_en`` ``func``  ``clk``       north test controller             376.4 ps    333.2 ps      536.6 ps    471.8 ps
``scan_*``, chain 7                    ``func``  ``ring_clk``  north test controller             4 ns        4 ns          5.8 ns      5.8 ns
``scan_*``, ``scan_en``                ``shift`` chain's clock north test controller             4 ns        4 ns          5.8 ns      5.8 ns
====================================== ========= ============= ===== =========================== =========== ============= =========== =============

.. end generated table

The outside delays of the functional ports are absolute times, equal in both
products: 330 ps on the west edge, 470 ps on the east edge and 4 ns on the north
edge. A neighbour therefore keeps its budget when the grade takes release 1.3's
place. The inside share is the period less the outside delay and the setup
uncertainty (28 ps on ``clk``, 200 ps on ``ring_clk`` and in shift mode). At the
grade's 833 ps it is 475 ps at the west edge and 335 ps at the east edge, 108 ps
less than in release 1.3, in the views of runs release2_0 and release3_0. In
functional mode the scan ports and ``scan_en`` have 40% of their chain
clock's period outside the block, which on ``clk`` is 376.4 ps in release 1.3 and 333.2 ps in the grade.
The functional ports keep their delays in shift mode, where both clocks run at
10 ns, and ``make views-doc`` fails if a shift file gives one of them another
delay. Inputs, clocks included, are timed with a ``BUFx4_ASAP7_75t_L`` driver
and outputs with 4 fF of load, 10 fF on ``m_axis_*``. The asynchronous resets
are bounded to one period of their own clock, and paths between ``clk`` and
``ring_clk`` to one ``clk`` period.

2.2 Reference point
-------------------

Every budget counts from the mean clock arrival at the block's flops, not from
the clock pin. The committed constraints take that point from the sign-off
command's helper, which picks the register nearest the mean at each corner. The
hand-off constraints (``clarinet_srs_MODE_CORNER.sdc``) stand alone and hold the
reference register's early and late arrival as numbers, one file for each mode
and corner, so an SoC timer reads them without the helper. The values are
listed below, with the grade's mean less release 1.3's.

.. begin generated table: reference

============ ====== =========== ============= ========== ============= =============
\                   Mean (ps)                            Reference early / late (ps)
------------------- ------------------------------------ ---------------------------
Clock        Corner release 1.3 1.2 GHz grade difference release 1.3   1.2 GHz grade
============ ====== =========== ============= ========== ============= =============
``clk``      SS     241.7       227.7         -14.0      222.6 / 260.8 206.6 / 248.8
``clk``      TT     179.1       169.0         -10.1      164.4 / 193.8 154.6 / 183.3
``clk``      FF     144.2       136.4         -7.8       132.0 / 156.4 125.4 / 147.3
``ring_clk`` SS     139.8       135.5         -4.3       128.6 / 151.1 122.8 / 148.2
``ring_clk`` TT     103.2       100.4         -2.7       94.6 / 111.7  91.4 / 109.5
``ring_clk`` FF     82.5        80.7          -1.7       75.8 / 89.2   73.7 / 87.7
============ ====== =========== ============= ========== ============= =============

.. end generated table

The reference registers of each product are given below.

.. begin generated table: reference_registers

============ ====== =================================================== ==================================================================
\                   Reference register
------------------- ----------------------------------------------------------------------------------------------------------------------
Clock        Corner release 1.3                                         1.2 GHz grade
============ ====== =================================================== ==================================================================
``clk``      SS     ``u_ingress.low_beat[45]$_DFFE_PP_``                ``u_back_end.u_accum.g_slot[15].value[32]$_DFFE_PP_``
``clk``      TT     ``u_back_end.u_shift_sep.even_sum_q[18]$_DFFE_PP_`` ``u_ifft.u_stage5.g_array.u_delay.g_array.entry[0][26]$_DFFE_PP_``
``clk``      FF     ``u_reorder.entry[35][2]$_DFFE_PP_``                ``u_back_end.u_report.wide_total[15]$_DFFE_PP_``
``ring_clk`` SS     ``u_ring.u_drop_shadow.value[2]$_DFFE_PP_``         ``u_ring.map_entry[23][4]$_DFFE_PP_``
``ring_clk`` TT     ``u_ring.hop_entry[55][2]$_DFFE_PP_``               ``u_ring.map_entry[3][0]$_DFFE_PP_``
``ring_clk`` FF     ``u_ring.hop_entry[39][0]$_DFFE_PP_``               ``u_ring.map_entry[3][4]$_DFFE_PP_``
============ ====== =================================================== ==================================================================

.. end generated table

The grade's flops are clocked earlier than release 1.3's. In the views of runs
release2_0 and release3_0, the mean ``clk`` arrival at SS is 241.7 ps in
release 1.3 and 227.7 ps in the grade, 14.0 ps earlier (10.1 ps at TT and 7.8 ps at FF). An SoC that
takes the grade must therefore balance its ``clk`` again against the grade's
own mean.

An SoC that keeps release 1.3's clock balance clocks the grade 14.0 ps ahead
of the front-end FFT and the report aggregator at SS. Each input on ``clk``
then loses that much setup margin, and each output on ``clk`` gains that much
setup margin and loses that much hold margin at its neighbour. The egress input
``m_axis_tready`` is hit hardest. In the grade it has the least setup slack of
the east edge, +27.4 ps at SS in section 2.3, so only 13.4 ps would remain with
the report aggregator using its whole 470 ps. The grade's ingress inputs keep
more than 100 ps at SS.

In shift mode OpenSTA passes no clock through a clock gate whose test enable is
held at 1, so there the helper's mean counts only the flops outside clock
gates. The shift files therefore carry a reference a few ps from the
functional one (0.5 ps at SS, up to about 4 ps at FF). The sign-off command's
own shift-mode reading of run signoff6 took the functional reference register
at every corner, so the shift files differ from sign-off's reading by that
amount, which is small against the 10 ns shift period. For the same reason OpenSTA leaves every port whose register
sits behind a clock gate untimed in shift mode, among them the scan ports of
chains 0 to 6. The sign-off command times those paths in its own shift-mode
run.

2.3 Slack at the ports
----------------------

The slacks below come from each product's committed constraints, read with the
helper in OpenROAD on the view build's layout and parasitics at SS, TT and FF.
Each is the least over the interface's ports and the three corners. The
shift-mode slacks are taken with ``scan_en`` free after reading, so that the
ports behind clock gates are timed (section 2.2), and each is the lesser of the
functional and the scan path into its register.

.. begin generated table: port_slack

=================== ============ ======================= ============= ================ =========== =================
\                                                        Least setup slack, ps (corner) Least hold slack, ps (corner)
-------------------------------------------------------- ------------------------------ -----------------------------
Interface           Clock        Mode, reading           release 1.3   1.2 GHz grade    release 1.3 1.2 GHz grade
=================== ============ ======================= ============= ================ =========== =================
ingress             ``clk``      ``func``, as read       +64.3 (SS)    +64.9 (SS)       +31.6 (FF)  +10.1 (FF)
egress              ``clk``      ``func``, as read       +59.8 (SS)    +27.4 (SS)       +25.7 (FF)  +23.3 (FF)
ring                ``ring_clk`` ``func``, as read       +4,694.3 (SS) +4,618.2 (SS)    +19.2 (FF)  +16.6 (FF)
scan, chains 0 to 6 ``clk``      ``func``, as read       +276.3 (SS)   +266.2 (SS)      +18.4 (FF)  +10.7 (FF)
scan, chain 7       ``ring_clk`` ``func``, as read       +5,589.6 (SS) +5,637.6 (SS)    +19.9 (FF)  +22.3 (FF)
ingress             ``clk``      ``shift``, scan_en free +8,952.1 (SS) +9,066.6 (SS)    +36.3 (FF)  +14.2 (FF)
egress              ``clk``      ``shift``, scan_en free +8,945.9 (SS) +9,015.6 (SS)    +30.4 (FF)  +27.3 (FF)
ring                ``ring_clk`` ``shift``, scan_en free +4,691.8 (SS) +4,618.7 (SS)    +21.2 (FF)  +18.5 (FF)
scan, chains 0 to 6 ``clk``      ``shift``, scan_en free +5,538.9 (SS) +5,587.6 (SS)    +23.1 (FF)  +14.8 (FF)
scan, chain 7       ``ring_clk`` ``shift``, scan_en free +5,592.1 (SS) +5,638.1 (SS)    +21.8 (FF)  +24.1 (FF)
=================== ============ ======================= ============= ================ =========== =================

.. end generated table

2.4 Timing models
-----------------

Each corner has a Liberty model of its own, written in a session in which only
that corner's libraries are loaded. The models were written from constraints
without ``set_driving_cell``, so the SoC's own drivers count once, and with
``scan_en`` free, so the shift arcs stay in the model. The derates of the
constraints are in the arcs. The router leaves exceptions with ``-to`` out of a
model, which can make it tighter than the block. Here these are the crossings
between ``clk`` and ``ring_clk``, which lie inside the block. Figures of each
model are given below, at the least clock slew and load of its tables, first for
release 1.3.

.. begin generated table: models

====== ============= ======================= ====================== ============================= ================== ================== =================
Corner Conditions    File                    clk period, least (ps) clk tree path, min / max (ps) Latest output (ps) Largest setup (ps) Largest hold (ps)
====== ============= ======================= ====================== ============================= ================== ================== =================
SS     0.63 V, 100 C ``clarinet_srs_SS.lib`` 923.7                  160.0 / 289.8                 707.4              275.9              157.7
TT     0.70 V, 25 C  ``clarinet_srs_TT.lib`` 706.9                  125.0 / 222.1                 501.1              184.3              125.1
FF     0.77 V, 0 C   ``clarinet_srs_FF.lib`` 604.0                  104.4 / 183.3                 382.9              133.9              104.0
====== ============= ======================= ====================== ============================= ================== ================== =================

.. end generated table

The grade's models are listed below.

.. begin generated table: models_2

====== ============= ======================= ====================== ============================= ================== ================== =================
Corner Conditions    File                    clk period, least (ps) clk tree path, min / max (ps) Latest output (ps) Largest setup (ps) Largest hold (ps)
====== ============= ======================= ====================== ============================= ================== ================== =================
SS     0.63 V, 100 C ``clarinet_srs_SS.lib`` 820.5                  142.5 / 284.5                 594.5              216.5              149.2
TT     0.70 V, 25 C  ``clarinet_srs_TT.lib`` 655.0                  107.8 / 210.7                 415.1              151.6              119.0
FF     0.77 V, 0 C   ``clarinet_srs_FF.lib`` 572.6                  88.4 / 169.6                  314.4              119.3              101.4
====== ============= ======================= ====================== ============================= ================== ================== =================

.. end generated table

The clock-to-output and the setup and hold figures count from the ``clk`` pin
of the block, so they include the insertion delay of section 3. An SoC must
time each product with its own models and constraints, because the models of
one product do not bound the other.

3. Clock latency
================

The SoC balances the block's ``clk`` against the front-end FFT and the report
aggregator, and the ``ring_clk`` of the eight instances against each other. The
table gives the latency from the clock pin at each corner. Sinks are flop and
SRAM clock pins, and clock gates are not sinks. Each sink's latency is taken
midway between its early and late arrival, with the 5% derate, and the port
registers are those on the paths of the clocked data ports. The last column is
the largest late arrival, which the insertion cap counts. Release 1.3's latency
is given first.

.. begin generated table: latency

============ ====== ============== ======================== ========= ======================== ===========
Clock        Corner Port registers Min / mean / max (ps)    All sinks Min / mean / max (ps)    Latest (ps)
============ ====== ============== ======================== ========= ======================== ===========
``clk``      SS     224            233.71 / 240.95 / 251.81 10,452    186.72 / 241.65 / 299.29 322.14
``clk``      TT     224            172.52 / 178.35 / 190.58 10,452    142.11 / 179.06 / 221.92 238.21
``clk``      FF     224            138.14 / 143.62 / 156.69 10,452    116.24 / 144.15 / 179.39 192.35
``ring_clk`` SS     685            136.22 / 139.79 / 143.89 807       136.22 / 139.83 / 144.95 156.56
``ring_clk`` TT     685            100.24 / 103.10 / 106.65 807       100.24 / 103.16 / 106.94 115.59
``ring_clk`` FF     685            79.92 / 82.41 / 85.59    807       79.92 / 82.49 / 85.74    92.89
============ ====== ============== ======================== ========= ======================== ===========

.. end generated table

The grade's latency is given below.

.. begin generated table: latency_2

============ ====== ============== ======================== ========= ======================== ===========
Clock        Corner Port registers Min / mean / max (ps)    All sinks Min / mean / max (ps)    Latest (ps)
============ ====== ============== ======================== ========= ======================== ===========
``clk``      SS     224            218.14 / 236.62 / 246.29 10,452    165.79 / 227.64 / 290.14 311.91
``clk``      TT     224            159.74 / 175.52 / 181.51 10,452    122.56 / 168.95 / 211.88 227.64
``clk``      FF     224            127.38 / 141.76 / 147.22 10,452    98.42 / 136.34 / 168.76  181.18
``ring_clk`` SS     684            130.83 / 135.67 / 139.80 807       130.83 / 135.51 / 139.80 151.76
``ring_clk`` TT     684            97.45 / 100.55 / 104.05  807       97.45 / 100.44 / 104.05  112.60
``ring_clk`` FF     684            77.48 / 80.82 / 83.82    807       77.48 / 80.75 / 83.82    90.85
============ ====== ============== ======================== ========= ======================== ===========

.. end generated table

The specification caps the ``clk`` insertion delay at 350 ps at every flop and
SRAM clock pin at SS in every product. The project's own insertion check read
320.0 ps at most for release 1.3 in runs signoff5 and signoff6, and 310.4 ps for
the grade in runs grade1, release2_0 and release3_0. ``make views`` and ``make
views-doc`` fail when the SS latest of a product's table exceeds the cap. ``ring_clk`` has no cap. The
earliest sinks of ``clk`` are SRAM clock pins, and no SRAM is a port register.

4. Resets
=========

Each reset is asynchronous at its pin and reaches its domain through a two-stage
synchronizer. A domain is in reset from the second rising edge of its clock
after the pin falls until the second rising edge after it rises, and its clock
must run throughout. The minimum lengths are given below (interface document,
section 6).

============== ======================== ===================== =================================
Reset          Minimum length           Domain                Ports held while in reset
============== ======================== ===================== =================================
``rst_n``      8 ``clk`` cycles (11 in  compute               ``s_axis_tready`` and
               the 1.2 GHz grade)                             ``m_axis_tvalid`` low
``ring_rst_n`` 8 ``ring_clk`` cycles    ring                  ``ring_out_valid`` low,
                (80 ns)                                       ``ring_in_*`` ignored
============== ======================== ===================== =================================

A reset of the compute domain alone clears the datapath, the hop tracking, the
hop history, the report queue and the active configuration, so software must
commit again. Configuration active (``STATUS`` bit 5) shows this: it reads 0
from the fifth ``ring_clk`` cycle after ``rst_n`` falls until a commit has
loaded the configuration again, while commit done (bit 1) keeps its old
value. A region being received is lost, and a report being sent stops
without its last beat. A request from the ring domain that waits when the reset
ends is then served.

The hop history is cleared in the 256 ``clk`` cycles after the compute reset
ends (about 0.24 us in release 1.3 and 0.21 us in the grade), and a compute
reset during that time starts the clear again. Every port accepts transfers
during the clear, and ingress, commits, snapshots and base-sequence writes are
served as usual. The clear cannot delay
a report, because the first history write after a compute reset comes at least
1,567 cycles after its end (interface document, section 6.1). A report of a
port whose hops were not all written since the last compute reset carries zero
for the missing hops and has its incomplete flag set. After the first compute
reset, ``m_axis_tdata`` has no unknown bit in any beat with ``m_axis_tvalid``
high in four-state simulation.

A reset of the ring domain alone clears the three requests and, two ring cycles
later, the shadow, ``BSEQ_I``, status bits 0 to 4, the ring counters and the
snapshot copies. The active configuration, the compute counters and the hop
history are kept, and no clear runs. ``STATUS`` bit 5 keeps showing the compute
domain's state. A
commit that the compute domain has not yet applied is abandoned, and a
base-sequence write in flight may or may not be performed. Words that reach an
instance while its ring domain is in reset are lost, so the ring master resets a
ring domain only while the ring is idle, or repeats the commands that were in
flight.

At power-up, ``rst_n`` is released only after ``ring_rst_n`` has been low for
its minimum length with both clocks running (interface document, section 6.3).
Resets during operation may come in any order and with any overlap. A start-up
goes as follows.

1. With both clocks running, hold ``ring_rst_n`` low for 8 ``ring_clk`` cycles,
   then release both resets.
2. Write ``SHIFTS``, ``PORT_MAP`` and ``HOP_COUNT`` over the ring. No comb is
   mapped after reset, so every base sequence can be written now, at least 24
   ring cycles apart or after ``STATUS`` bit 4 has cleared.
3. Write 1 to ``CONTROL`` bit 0 and wait for commit done (``STATUS`` bit 1).
4. Start the ingress traffic.

While running, software watches ``STATUS`` bit 5. A read that returns 0
means that the compute domain was reset since the last commit and holds no
configuration: software writes the shadow again if the ring domain was reset
too, and repeats step 3. Commit done alone cannot show this, because it keeps
the value of the commit before the compute reset.

5. Scan
=======

Scan is full, with eight chains from ``scan_in[i]`` to ``scan_out[i]``. Chains
0 to 6 hold the compute domain's flops and chain 7 the ring domain's, so no
chain crosses a clock domain and none has a lock-up latch. The chains of both
view builds are given below.

.. begin generated table: chains

===== ============ ============== =============== =========== ============= =========== =============
\                                                 Flops                     Shift at 100 MHz
------------------------------------------------- ------------------------- -------------------------
Chain Clock        Input          Output          release 1.3 1.2 GHz grade release 1.3 1.2 GHz grade
===== ============ ============== =============== =========== ============= =========== =============
0     ``clk``      ``scan_in[0]`` ``scan_out[0]`` 1,492       1,492         14.92 us    14.92 us
1     ``clk``      ``scan_in[1]`` ``scan_out[1]`` 1,490       1,492         14.90 us    14.92 us
2     ``clk``      ``scan_in[2]`` ``scan_out[2]`` 1,500       1,492         15.00 us    14.92 us
3     ``clk``      ``scan_in[3]`` ``scan_out[3]`` 1,490       1,492         14.90 us    14.92 us
4     ``clk``      ``scan_in[4]`` ``scan_out[4]`` 1,491       1,492         14.91 us    14.92 us
5     ``clk``      ``scan_in[5]`` ``scan_out[5]`` 1,490       1,492         14.90 us    14.92 us
6     ``clk``      ``scan_in[6]`` ``scan_out[6]`` 1,490       1,491         14.90 us    14.91 us
7     ``ring_clk`` ``scan_in[7]`` ``scan_out[7]`` 807         807           8.07 us     8.07 us
===== ============ ============== =============== =========== ============= =========== =============

.. end generated table

Shift runs both clocks at 10 ns (100 MHz) with ``scan_en`` held high, and a
load takes as many cycles as the longest chain has flops. Every clock gate takes
``scan_en`` on its test enable, so all gates are open in shift and the tester
drives no other test control. In functional mode ``scan_en`` must be held low.
Each scan flop passes its inverted output to the next, so a bit reaches
``scan_out`` inverted once for every flop of its chain.

The grade's chains are stitched anew, so its scan order differs from release
1.3's. A load of the grade takes 1,492 shift cycles against 1,500, and test
patterns made for one product do not serve the other.

The stitching writes the scan order into the flow's ``3_place.chains``, which is
handed off as ``clarinet_srs.chains``. It lists each chain's flops from
``scan_in`` to ``scan_out`` by instance name, and ``make views`` checks every
name against the scan flops of the final netlist.

6. Power
========

The reports hold the power at TT (0.70 V, 25 C) of the final netlist with its
extracted parasitics. The activity of each load comes from a run of the
testbench on that netlist, with regions offered at one per 2,048 cycles at the
ingress, and the quarter load has one comb of four occupied. Each product runs
at its own ``clk`` period. The SRAM column is their Liberty power alone. The
power of release 1.3 at the three loads is given below.

.. begin generated table: power

================ ========== ========== ========== ==================== ===== =====================================
Load             Cells (mW) SRAMs (mW) Total (mW) Cells, share of full Limit Activity
================ ========== ========== ========== ==================== ===== =====================================
idle             1.20       12.59      13.80      6.3%                 15%   ``+test=idle``, 1243 to 16660 ns
one comb of four 6.98       18.51      25.48      36.7%                40%   ``+test=quarter``, 7123 to 22541 ns
full load        18.99      28.75      47.75      100%                       ``+test=workload``, 56142 to 71560 ns
================ ========== ========== ========== ==================== ===== =====================================

.. end generated table

The grade's power is given below.

.. begin generated table: power_2

================ ========== ========== ========== ==================== ===== =====================================
Load             Cells (mW) SRAMs (mW) Total (mW) Cells, share of full Limit Activity
================ ========== ========== ========== ==================== ===== =====================================
idle             1.33       14.08      15.41      6.0%                 15%   ``+test=idle``, 1243 to 14890 ns
one comb of four 8.00       20.76      28.75      36.3%                40%   ``+test=quarter``, 7123 to 20771 ns
full load        22.01      32.33      54.34      100%                       ``+test=workload``, 52871 to 66520 ns
================ ========== ========== ========== ==================== ===== =====================================

.. end generated table

The limits are the specification's two ratios of standard-cell power, which the
project's own power check holds in both products.

Sign-off charges each SRAM its Liberty power plus the fixed power of the
specification (section 10). The table below applies that rule to the view
build's own full-load run, in which each SRAM of a kind is given the mean of
its kind, first for release 1.3 and then for the grade.

.. begin generated table: macro_power

===================== ===== ======================= ========== ========= ==========
SRAM                  Count Liberty, full load (mW) Fixed (mW) Each (mW) Total (mW)
===================== ===== ======================= ========== ========= ==========
``fakeram_256x128``   7     2.92                    3.0        5.92      41.42
``fakeram7_256x32``   1     2.82                    1.0        3.82      3.82
``fakeregfile_32x46`` 1     5.51                    0.8        6.31      6.31
total                                                                    51.55
===================== ===== ======================= ========== ========= ==========

.. end generated table

The grade's SRAM power is given below.

.. begin generated table: macro_power_2

===================== ===== ======================= ========== ========= ==========
SRAM                  Count Liberty, full load (mW) Fixed (mW) Each (mW) Total (mW)
===================== ===== ======================= ========== ========= ==========
``fakeram_256x128``   7     3.28                    3.0        6.28      43.95
``fakeram7_256x32``   1     3.17                    1.0        4.17      4.17
``fakeregfile_32x46`` 1     6.21                    0.8        7.01      7.01
total                                                                    55.13
===================== ===== ======================= ========== ========= ==========

.. end generated table

For release 1.3, sign-off's own activity gives the SRAMs less, 44.1 mW
together, and these are the currents that its IR analysis took in run
signoff6, per instance as below.

========================================== ===== =========
SRAM instances                             Count Each (mW)
========================================== ===== =========
corner turn, ``fakeram_256x128``           4     6.0
hop history, ``fakeram_256x128``           3     4.57
IFFT delay memory, ``fakeregfile_32x46``   1     3.83
base sequence, ``fakeram7_256x32``         1     2.60
========================================== ===== =========

Sign-off's ir check read a static drop of 0.48% on VDD and 0.42% on VSS of the
0.70 V supply at TT, with the workload's simulated activity and every strap fed
along its length, in run signoff6 (the layout of run signoff5). The limit is 2%
per rail. The worst node on both rails is the IFFT delay memory's supply pin,
at the end of the longest path from the M9 straps. The flow's own analysis of
the same layout, at SS with default activity, read 0.85% (run record
ir_readings), so the grid keeps its margin at about three times the bench's
cell activity. On the grade sign-off read 0.51% on VDD and 0.44% on VSS
(run release2_0), with the worst node at the same SRAM's pin.

7. Estimates
============

The SRAMs have one Liberty view each, for timing and power, which the
specification takes as typical. Timing reads that view at SS, TT and FF with a
further 10% derate. The figures below rest on it and are estimates:

- any slack or model arc of a path that starts or ends at an SRAM, at every
  corner, including the minimum period of a model where its worst path reads an
  SRAM (the IFFT first stage reads its delay memory, specification, section
  9.2). On release 1.3's view build the worst ``clk`` path at SS runs between
  flops of the IFFT twiddle multiplier, so its SS minimum period does not rest
  on it. The grade's worst path was not looked up for this.
- the SRAM columns of the power table and the SRAM powers of section 6,
- the static IR drop, whose SRAM currents come from the same view.

No port register is an SRAM, so the port slacks of section 2.3 and the
port-register latencies of section 3 do not rest on those views.

8. Views
========

``make views`` builds the views below into ``views`` in the flow's results
folder of each product's tree, from that product's final layout. None is
committed. The LEF abstract is the same for release 1.3 and the grade (section
1.5), and every other view below differs between them. Every view of the
compact derivative, its LEF included, is its own (section 13). CORNER is SS, TT or FF,
MODE is ``func`` or ``shift``, and LOAD is ``idle``, ``quarter`` or ``full``.

================================== ==========================================================
File                               Content
================================== ==========================================================
``clarinet_srs.gds``               merged layout, with empty cells for the SRAMs, because the
                                   kit ships no layout for them
``clarinet_srs.lef``               abstract with size, pins and their layers, M9 supply pins
                                   and obstructions
``clarinet_srs_CORNER.lib``        timing model of one corner
``clarinet_srs.v``                 routed netlist with scan chains
``clarinet_srs.spef``              extracted parasitics, one set for every corner
``clarinet_srs_MODE_CORNER.sdc``   stand-alone constraints of one mode and corner
``clarinet_srs_clocks_CORNER.rpt`` clock latency of section 3
``clarinet_srs_power_LOAD.rpt``    power of one load (section 6)
``clarinet_srs.chains``            scan order
``clarinet_srs_gds.rpt``           cells and extent of the GDS
``clarinet_srs_datasheet.rst``     the generated tables of this document, for one product
``clarinet_srs_origin.txt``        layout and commit of the build
================================== ==========================================================

The kit has one set of RC rules, and sign-off extracts its SS, TT and FF
corners with it, so one SPEF serves every corner. It is extracted by OpenROAD
as sign-off does.

``make views`` fails when a session fails or a check below finds a fault, and
it ends with a listing of the folder:

- every connected signal net of the layout is in the SPEF,
- each stand-alone SDC gives every port the slack that the committed file gives
  with the helper, to 0.01 ps, at its corner, once as read and once with
  ``scan_en`` free, so that the ports that shift mode leaves untimed are
  compared too,
- the LEF has the die's size and every pin with the layout's layers and shapes,
  and the supply pins only on M9,
- each Liberty model has every signal pin of the LEF, and its clock-to-output
  falls from SS to TT to FF,
- the GDS covers the die and lacks layout only in the SRAM cells,
- every flop of the scan order is a scan flop of the netlist,
- the power ratios pass the project's own power check.

The Liberty arcs are not compared with flat timing of an SoC, and the SPEF is
not compared with sign-off's own extraction beyond using the same tool, rules
and via resistances.

9. Release 1.1 layout
=====================

9.1 What the change kept
------------------------

Release 1.1 was made as a change to the routed layout of release 1.0, and new
cells took free sites only. Sign-off's frozen check of release 1.1 holds the
port list, the pin shapes, the edge and order of the pins, the die and core
outline and the place of every release 1.0 cell against release 1.0's final DEF
(specification, section 14.7), and the change leaves the supply grid as it
was. A floorplan and LEF abstract made for release 1.0 therefore serve release
1.1, and a block already placed in the SoC keeps its place, its pin access and
its supply connections.

The netlist, the parasitics, the timing models, the power reports and the scan
order do change, and are taken from release 1.1's own views, which run
release1_1 built. Scan chain 2 holds 1,500 flops in release 1.1 against
1,491 in release 1.0, so a load takes 1,500 shift cycles (15.00 us), and with an
even count a bit reaches ``scan_out[2]`` without inversion. The 72 spare flops
are on no chain (section 9.2), and 69 since release 1.2 (section 10).

9.2 Spare cells
---------------

The block holds 36 groups of 14 spare cells, 504 in all, for metal-only changes.
Each group has one tie-low cell, two NAND2, two NOR2, two inverters, a buffer,
an AOI22, an OAI22, an AO22, an XOR2 and two scan flops. The kit has no 2:1
multiplexer cell, and the AO22 with one of the group's inverters on its select
builds one. Every logic cell of the block lies within 21.2 um of a group's
centre. The specification, section 14.6, gives the cells of a group and the
place of every group.

A spare cell is named ``spare_NN_ROLE``, with NN the group from 00 to 35 and
ROLE one of the names below.

======================== ==============================================
Roles                    Cells
======================== ==============================================
``tie``                  tie-low cell, drives ``spare_NN_low``
``nand2_0``, ``nand2_1`` NAND2
``nor2_0``, ``nor2_1``   NOR2
``inv_0``, ``inv_1``     inverters
``buf``                  buffer
``aoi22``, ``oai22``     AOI22, OAI22
``ao22``                 AO22
``xor2``                 XOR2
``flop_0``, ``flop_1``   scan flops, on no scan chain
======================== ==============================================

Every input of a group, the flops' clock, data, scan-input and scan-enable pins
included, is tied low through the net ``spare_NN_low``, and every output is
open, so the spare cells never switch. A metal-only change uses a spare cell in
these steps:

1. Cut each input that the new function needs from ``spare_NN_low`` and join
   it to its signal net. Inputs left on ``spare_NN_low`` stay low, and a high
   comes from a spare inverter of the group, whose input is low.
2. Cut each pin that the spare cell is to drive from its old net, and join it
   to the spare cell's output.
3. For a spare flop, join the clock pin to the nearest leaf net of its clock's
   tree and the scan-enable pin to a nearby copy of ``scan_en`` that already
   drives scan-enable pins, as for the flops of release 1.1 (specification,
   section 14.4), and stitch the flop into a chain, which then grows by one.

Such a change alters wires and vias only. Every cell and the fill stay in place,
so the outline, the pins and the abstract stay as they are.

10. Release 1.2 layout
======================

Release 1.2 changes wires and vias only. Twelve spare cells of section 9.2
build configuration active (``STATUS`` bit 5), and every cell and fill cell of
release 1.1 keeps its master and place. Sign-off's frozen check of release 1.2
holds, against release 1.1's final DEF, the port list, the pin shapes and
order, the outline, the place of every cell and the base layers, and every
wire, via and fill shape on M5 to M9 and the vias V4 to V8 (specification,
section 15). A floorplan, abstract, supply connection and pin access made for
release 1.1 therefore serve release 1.2, and of release 1.1's masks only M1 to
M4 and the vias V1 to V3 change.

The netlist, parasitics, timing models, power reports and scan order change,
and are taken from release 1.2's own views. Scan chain 0 holds 1,492 flops and
chain 7 holds 807, so a load still takes 1,500 shift cycles.

The change uses five spare cells of group 06, three of group 14 and four of
group 31. The table gives what is left for later changes (specification,
section 14.6).

=============== ========== ==========
Cell            Used       Left
=============== ========== ==========
NAND2           1          71
NOR2            4          68
inverter        2          70
buffer          0          36
AOI22           1          35
OAI22           0          36
AO22            1          35
XOR2            0          36
scan flop       3          69
=============== ========== ==========

11. Release 1.3 layout
======================

Release 1.3 lowers standard-cell power on release 1.2's layout with the same
function. Cells change threshold flavour, and 655 buffers and inverters step
down in drive at their old origins, with their nets routed again on M2 to M4.
No cell is added, removed or moved, and the clock tree's cells and the clock
gates are release 1.2's. Sign-off's frozen check of release 1.3 holds, against
release 1.2's final DEF, the port list, the logic, the clock tree, the place of
every cell, the pin shapes and order, the outline, and every wire, via and
fill shape on M5 to M9 and the vias V4 to V8 (specification, section 16).

The LEF abstract, the pins, the outline and the supply connection of release
1.2 serve release 1.3 unchanged, and so do the scan order and the spare
inventory of section 10. The GDS (the threshold implant layers and M1 to M4
with V1 to V3), the netlist, the SPEF, the timing models and the power reports
are new, and are taken from release 1.3's own views.

12. 1.2 GHz grade
=================

The 1.2 GHz grade (release 2.0) is a new layout, not a change to release 1.3's.
Release 1.2's function was synthesized at 833 ps, then placed, routed and
recovered by the flow with release 1.3's pins (specification, section 17.6).
Sign-off's frozen check of the grade holds the port list, the pin shapes and
order and the outline against release 1.3's final database (specification,
section 17.8). The grade therefore takes release 1.3's place, abstract and
supply connection unchanged (section 1.5).

Behaviour at the ports, the register map, the resets and the start-up sequence
are those of releases 1.2 and 1.3, but for the minimum length of ``rst_n``.
For an SoC built around release 1.3, the grade changes the following:

- the minimum length of ``rst_n``, 11 ``clk`` cycles against 8, the grade's one
  difference in resets (section 4),
- the ``clk`` period, 833 ps at SS, and with it the inside share of the west
  and east budgets and the scan ports' functional budget (section 2.1),
- the reference arrival of the constraints and the timing models, so the SoC
  balances ``clk`` again (sections 2.2 and 2.4),
- the clock latency (section 3),
- the scan order and with it the test patterns (section 5),
- the power, 22.01 mW of standard cells at full load and TT against release
  1.3's 18.99 mW (section 6),
- the netlist, the SPEF and the GDS.

The grade holds 39 spare groups of the cells of section 9.2, placed by its own
flow, and every logic cell lies within 29.7 um of a group (specification,
section 17.7). The spare inventory of section 10 is release 1.3's and does not
apply to the grade.

13. Compact derivative
======================

The compact derivative (release 3.0) is a product of its own. Release 1.2's
function was synthesized at 941 ps with each 256x128 memory built from two
``fakeram_256x64`` halves, and placed, routed and recovered by the flow in an
outline of 208.98 x 139.32 um (specification, section 18). Behaviour at the
ports, the register map, the resets, the reset lengths and the start-up
sequence are those of releases 1.2 and 1.3 (sections 4 and 5), and so are the
port list, the pin sides, the pin layers and the budgets. Everything that
hangs on the layout is its own: the outline, the pin places, the LEF abstract,
the timing models and their reference arrival, the clock latency, the scan
order, the power, the netlist, the SPEF and the GDS. The tables of this
section are built from the derivative's views by ``make views-doc``, which
fails if its LEF equals release 1.3's.

13.1 Outline, pins and abstract
-------------------------------

The outline is a 1.5:1 rectangle of 500 rows, 17.5% smaller than release
1.3's. Its origin and orientation are as in section 1.1.

.. begin generated table: outline_3

================= ===========================================
Item              Value
================= ===========================================
die (LEF size)    208.98 x 139.32 um
die area          29,115.1 um2
aspect ratio      1.50 : 1
core, lower left  2.16, 2.16 um
core, upper right 206.82, 137.16 um
origin            lower left corner of the die, orientation N
================= ===========================================

.. end generated table

The pins keep release 1.3's sides and layers: ingress on the west edge and
reports on the east edge on M4, the ring, the scan ports, ``clk`` and
``rst_n`` on the north edge on M5, and none on the south edge. The 16 macros
stand in two rows along the south and north edges of the core, so the west and
east pins lie within the logic band between them, and every two pins stand at
least 0.6 um apart (specification, section 18.6). ``clk`` is at the centre of
the north edge, and the pins of chain i (0 to 6) lie at (2 i + 1) / 14 of the
core width. Positions count as in section 1.2.

.. begin generated table: pins_3

===== ======================= ========= ==== ===== ================ =============
Edge  Port                    Direction Pins Layer Position (um)    Pin (um)
===== ======================= ========= ==== ===== ================ =============
west  ``s_axis_tvalid``       input     1    M4    48.204           0.084 x 0.024
west  ``s_axis_tuser[3:0]``   input     4    M4    48.828 to 50.70  0.084 x 0.024
west  ``s_axis_tready``       output    1    M4    51.324           0.084 x 0.024
west  ``s_axis_tlast``        input     1    M4    51.948           0.084 x 0.024
west  ``s_axis_tdata[63:0]``  input     64   M4    52.572 to 91.884 0.084 x 0.024
north ``scan_in[0]``          input     1    M5    15.756           0.024 x 0.084
north ``scan_in[7]``          input     1    M5    17.004           0.024 x 0.084
north ``scan_out[0]``         output    1    M5    17.772           0.024 x 0.084
north ``scan_in[1]``          input     1    M5    45.036           0.024 x 0.084
north ``scan_out[7]``         output    1    M5    45.084           0.024 x 0.084
north ``ring_rst_n``          input     1    M5    45.708           0.024 x 0.084
north ``ring_out_valid``      output    1    M5    46.332           0.024 x 0.084
north ``ring_out_data[31:0]`` output    32   M5    46.956 to 66.30  0.024 x 0.084
north ``scan_out[1]``         output    1    M5    47.004           0.024 x 0.084
north ``ring_in_valid``       input     1    M5    66.924           0.024 x 0.084
north ``ring_in_data[31:0]``  input     32   M5    67.548 to 87.516 0.024 x 0.084
north ``scan_in[2]``          input     1    M5    74.268           0.024 x 0.084
north ``scan_out[2]``         output    1    M5    76.236           0.024 x 0.084
north ``ring_clk``            input     1    M5    81.276           0.024 x 0.084
north ``scan_en``             input     1    M5    102.492          0.024 x 0.084
north ``scan_in[3]``          input     1    M5    103.50           0.024 x 0.084
north ``clk``                 input     1    M5    104.508          0.024 x 0.084
north ``scan_out[3]``         output    1    M5    105.468          0.024 x 0.084
north ``rst_n``               input     1    M5    106.476          0.024 x 0.084
north ``scan_in[4]``          input     1    M5    132.732          0.024 x 0.084
north ``scan_out[4]``         output    1    M5    134.748          0.024 x 0.084
north ``scan_in[5]``          input     1    M5    161.964          0.024 x 0.084
north ``scan_out[5]``         output    1    M5    163.98           0.024 x 0.084
north ``scan_in[6]``          input     1    M5    191.196          0.024 x 0.084
north ``scan_out[6]``         output    1    M5    193.212          0.024 x 0.084
east  ``m_axis_tdata[63:0]``  output    64   M4    47.58 to 86.892  0.084 x 0.024
east  ``m_axis_tlast``        output    1    M4    87.516           0.084 x 0.024
east  ``m_axis_tready``       input     1    M4    88.14            0.084 x 0.024
east  ``m_axis_tvalid``       output    1    M4    88.764           0.084 x 0.024
===== ======================= ========= ==== ===== ================ =============

.. end generated table

13.2 Layers and supply grid
---------------------------

Signal and clock nets use M1 to M7, and the supply grid M8 and M9, as in
release 1.3. The block's supply pins are its M9 straps, which run the whole
height of the die and cross both macro rows and the band; the SoC joins them
as in section 1.4.

.. begin generated table: layers_3

===== ====================== ====================== ===============
Layer Signal and clock nets  Supply grid            LEF obstruction
===== ====================== ====================== ===============
M1    vias to cell pins only followpins             whole die
M2    wires                  followpins, via stacks whole die
M3    wires                  via stacks             whole die
M4    wires                  via stacks             whole die
M5    wires                  via stacks             whole die
M6    wires                  via stacks             whole die
M7    wires                  via stacks             whole die
M8    none                   straps, via stacks     whole die
M9    none                   straps                 whole die
===== ====================== ====================== ===============

.. end generated table

.. begin generated table: supply_3

=== ===== ====== ========== ========== ================ ===========
Net Layer Straps Width (um) Pitch (um) Centre x (um)    Length
=== ===== ====== ========== ========== ================ ===========
VDD M9    76     0.288      2.70       2.835 to 205.335 full height
VSS M9    76     0.288      2.70       4.185 to 206.685 full height
=== ===== ====== ========== ========== ================ ===========

.. end generated table

13.3 Port timing
----------------

The budgets are release 1.3's (section 2.1), at the same ``clk`` period.

.. begin generated table: budgets_3

====================================== ========= ============= ===== =========================== ======== ========
Ports                                  Mode      Clock         Edge  Neighbour                   Outside  Inside
====================================== ========= ============= ===== =========================== ======== ========
``s_axis_*``                           ``func``  ``clk``       west  front-end FFT               330 ps   583 ps
``m_axis_*``                           ``func``  ``clk``       east  report aggregator           470 ps   443 ps
``ring_in_*``                          ``func``  ``ring_clk``  north previous instance or master 4 ns     5.8 ns
``ring_out_*``                         ``func``  ``ring_clk``  north next instance or master     4 ns     5.8 ns
``scan_*``, chains 0 to 6, ``scan_en`` ``func``  ``clk``       north test controller             376.4 ps 536.6 ps
``scan_*``, chain 7                    ``func``  ``ring_clk``  north test controller             4 ns     5.8 ns
``scan_*``, ``scan_en``                ``shift`` chain's clock north test controller             4 ns     5.8 ns
====================================== ========= ============= ===== =========================== ======== ========

.. end generated table

The reference point of the constraints is taken as in section 2.2, from the
derivative's own clock tree. An SoC that balances ``clk`` for release 1.3
must balance it again for the derivative.

.. begin generated table: reference_3

============ ====== ========= =========================== ========================================
Clock        Corner Mean (ps) Reference early / late (ps) Reference register
============ ====== ========= =========================== ========================================
``clk``      SS     223.3     206.0 / 240.6               ``u_config.snap_counters[47]$_DFFE_PP_``
``clk``      TT     164.8     149.5 / 180.0               ``u_reorder.entry[26][30]$_DFFE_PP_``
``clk``      FF     132.4     122.3 / 142.5               ``u_config.snap_counters[5]$_DFFE_PP_``
``ring_clk`` SS     146.8     133.9 / 159.6               ``u_ring.map_entry[26][3]$_DFFE_PP_``
``ring_clk`` TT     108.8     99.4 / 118.3                ``u_ring.hop_entry[14][3]$_DFFE_PP_``
``ring_clk`` FF     87.5      80.3 / 94.8                 ``u_ring.hop_entry[51][1]$_DFFE_PP_``
============ ====== ========= =========================== ========================================

.. end generated table

The least slack at the ports in the derivative's stand-alone constraints, read
as in section 2.3, is given below.

.. begin generated table: port_slack_3

=================== ============ ======================= ============================== =============================
Interface           Clock        Mode, reading           Least setup slack, ps (corner) Least hold slack, ps (corner)
=================== ============ ======================= ============================== =============================
ingress             ``clk``      ``func``, as read       +57.5 (SS)                     +41.8 (FF)
egress              ``clk``      ``func``, as read       +111.1 (SS)                    +33.2 (FF)
ring                ``ring_clk`` ``func``, as read       +4,719.0 (SS)                  +11.3 (FF)
scan, chains 0 to 6 ``clk``      ``func``, as read       +243.2 (SS)                    +15.3 (FF)
scan, chain 7       ``ring_clk`` ``func``, as read       +5,421.2 (SS)                  +20.7 (FF)
ingress             ``clk``      ``shift``, scan_en free +8,950.0 (SS)                  +45.0 (FF)
egress              ``clk``      ``shift``, scan_en free +8,992.5 (SS)                  +36.3 (FF)
ring                ``ring_clk`` ``shift``, scan_en free +4,718.2 (SS)                  +13.3 (FF)
scan, chains 0 to 6 ``clk``      ``shift``, scan_en free +5,512.1 (SS)                  +18.5 (FF)
scan, chain 7       ``ring_clk`` ``shift``, scan_en free +5,422.0 (SS)                  +22.7 (FF)
=================== ============ ======================= ============================== =============================

.. end generated table

The timing models are written as in section 2.4, one session for each corner.

.. begin generated table: models_3

====== ============= ======================= ====================== ============================= ================== ================== =================
Corner Conditions    File                    clk period, least (ps) clk tree path, min / max (ps) Latest output (ps) Largest setup (ps) Largest hold (ps)
====== ============= ======================= ====================== ============================= ================== ================== =================
SS     0.63 V, 100 C ``clarinet_srs_SS.lib`` 922.1                  132.3 / 301.2                 695.4              285.1              147.2
TT     0.70 V, 25 C  ``clarinet_srs_TT.lib`` 691.7                  103.2 / 230.8                 483.6              189.2              107.2
FF     0.77 V, 0 C   ``clarinet_srs_FF.lib`` 603.3                  86.3 / 194.7                  366.9              142.2              94.0
====== ============= ======================= ====================== ============================= ================== ================== =================

.. end generated table

13.4 Clock latency
------------------

The latency is read as in section 3. The derivative has 16 SRAM clock pins
against release 1.3's nine, which join the register tree once it is built
(specification, section 18.8). The project's own insertion check caps the
latest ``clk`` sink at 350 ps at SS in the derivative too, and read 332.8 ps
over 10,443 flop and 16 SRAM clock pins in runs compact7 and release3_0.
``make views`` and ``make views-doc`` fail above the cap. Sign-off's port
skew at the port registers is 24.6 ps at SS and 14.5 ps at FF, against 47.05
ps (run release3_0).

.. begin generated table: latency_3

============ ====== ============== ======================== ========= ======================== ===========
Clock        Corner Port registers Min / mean / max (ps)    All sinks Min / mean / max (ps)    Latest (ps)
============ ====== ============== ======================== ========= ======================== ===========
``clk``      SS     225            211.84 / 231.89 / 247.91 10,459    159.34 / 223.28 / 310.33 333.35
``clk``      TT     225            156.53 / 170.04 / 182.73 10,459    118.88 / 164.76 / 227.78 244.43
``clk``      FF     225            126.15 / 135.84 / 146.90 10,459    97.42 / 132.39 / 187.02  200.01
``ring_clk`` SS     684            142.73 / 146.83 / 150.22 807       142.73 / 146.75 / 150.22 163.32
``ring_clk`` TT     684            105.59 / 108.86 / 111.74 807       105.33 / 108.82 / 111.88 121.39
``ring_clk`` FF     684            84.57 / 87.54 / 90.94    807       84.15 / 87.55 / 91.23    98.84
============ ====== ============== ======================== ========= ======================== ===========

.. end generated table

13.5 Scan
---------

The derivative's chains are stitched anew by its own flow, with release 1.3's
ports, clocks and rules (section 5). Its scan order differs from those of
release 1.3 and the grade, and test patterns made for either do not serve it.

.. begin generated table: chains_3

===== ============ ============== =============== ===== ================
Chain Clock        Input          Output          Flops Shift at 100 MHz
===== ============ ============== =============== ===== ================
0     ``clk``      ``scan_in[0]`` ``scan_out[0]`` 1,492 14.92 us
1     ``clk``      ``scan_in[1]`` ``scan_out[1]`` 1,492 14.92 us
2     ``clk``      ``scan_in[2]`` ``scan_out[2]`` 1,492 14.92 us
3     ``clk``      ``scan_in[3]`` ``scan_out[3]`` 1,492 14.92 us
4     ``clk``      ``scan_in[4]`` ``scan_out[4]`` 1,492 14.92 us
5     ``clk``      ``scan_in[5]`` ``scan_out[5]`` 1,492 14.92 us
6     ``clk``      ``scan_in[6]`` ``scan_out[6]`` 1,491 14.91 us
7     ``ring_clk`` ``scan_in[7]`` ``scan_out[7]`` 807   8.07 us
===== ============ ============== =============== ===== ================

.. end generated table

13.6 Power
----------

The power is read as in section 6, at the derivative's ``clk`` period of
941 ps.

.. begin generated table: power_3

================ ========== ========== ========== ==================== ===== =====================================
Load             Cells (mW) SRAMs (mW) Total (mW) Cells, share of full Limit Activity
================ ========== ========== ========== ==================== ===== =====================================
idle             1.30       24.93      26.24      6.8%                 15%   ``+test=idle``, 1243 to 16660 ns
one comb of four 7.19       33.80      41.00      37.4%                40%   ``+test=quarter``, 7123 to 22541 ns
full load        19.25      49.18      68.42      100%                       ``+test=workload``, 56142 to 71560 ns
================ ========== ========== ========== ==================== ===== =====================================

.. end generated table

The derivative's own target for standard-cell power at full load and TT is
19.01 mW, release 1.3's target. It is missed, 19.25 mW in the views of run
release3_0, and the miss stays open in ``signoff/pending`` with its five
attempts (run record compact7): the derivative routes more
wire than release 1.3, because the corner-turn and history write data reach
macros in both rows (specification, section 18.11). Standard-cell leakage at
SS is held to 440 uW.

Sign-off's static IR drop on the derivative, read as in section 6 with every
strap fed, is 0.85% on VDD and 0.41% on VSS (run release3_0), against 2% a
rail. The worst node on both rails is again the IFFT delay memory's supply
pin, which stands on the band's edge in the north row (specification,
section 18.4).

Sign-off charges each ``fakeram_256x64`` half 1.5 mW on top of its Liberty
power, half of a 256x128's 3 mW. The kit's Liberty view of a half carries the
whole 256x128's clock energy and leakage, so the Liberty column below counts
each half as much as a whole 256x128 (specification, section 18.3). The 14
halves therefore read twice the Liberty power of release 1.3's seven
256x128s, and the SRAM column of the power table above, 49.18 mW at full
load in the views of run release3_0, stands against release 1.3's 28.75 mW.
These SRAM figures are estimates (section 7).

.. begin generated table: macro_power_3

===================== ===== ======================= ========== ========= ==========
SRAM                  Count Liberty, full load (mW) Fixed (mW) Each (mW) Total (mW)
===================== ===== ======================= ========== ========= ==========
``fakeram_256x64``    14    2.92                    1.5        4.42      61.85
``fakeram7_256x32``   1     2.82                    1.0        3.82      3.82
``fakeregfile_32x46`` 1     5.51                    0.8        6.31      6.31
total                                                                    71.98
===================== ===== ======================= ========== ========= ==========

.. end generated table

13.7 What changes for an SoC
----------------------------

For an SoC built around release 1.3, the derivative changes the following:

- the outline and the pin places, so the SoC's floorplan, its channel to the
  front-end FFT and the report aggregator, and its ring routing change
  (sections 13.1 and 13.2),
- the LEF abstract, the GDS, the netlist and the SPEF,
- the reference arrival of the constraints and the timing models, so the SoC
  balances ``clk`` again (section 13.3),
- the clock latency (section 13.4),
- the scan order and with it the test patterns (section 13.5),
- the power (section 13.6).

The derivative holds 56 spare groups of the cells of section 9.2, placed by its
own flow after the electrical repair, and every logic cell lies within 21.2 um
of a group (specification, section 18.10). The spare inventory of section 10
is release 1.3's and does not apply to the derivative. Its SRAM paths keep at
least 65 ps of setup slack at SS wherever they had it before the recovery
(specification, section 18.10), against the typical-only SRAM views of
section 7.
