.. =============================================================================
.. specification.rst
.. Clarinet-SRS block specification
.. =============================================================================

==============================
Clarinet-SRS specification
==============================

1. Design
=========

Clarinet-SRS is the sounding reference signal (SRS) measurement unit of a
64T64R massive-MIMO baseband SoC. Each of the SoC's eight instances serves eight
receive antennas. It takes one 20-PRB hop region at a time from the front-end
FFT, turns the antenna-interleaved resource elements into per-antenna, per-comb
vectors, forms the least-squares (LS) channel estimate, transforms it to the
delay domain with a 64-point IFFT, separates twelve cyclic shifts per comb, and
sums the power of each port and subband over the eight antennas. The powers of up
to twelve hops are kept for 64 ports, and a port's stitched report is sent once
its last hop is in. Ports, registers and reports are specified in the
Clarinet-SRS interface document.

The block is one flat ASAP7 macro, ``clarinet_srs``, closed at 941 ps
(1.0625 GHz) at the SS corner (0.63 V, 100 C). It contains nine SRAMs.

2. Data flow
============

Data flows west to east through the units below, one module a file.

=================== ======================================================== =======================
Unit                Function                                                 Storage
=================== ======================================================== =======================
ingress             AXI4-Stream slave, skid buffer, pairs beats into words   flops
corner turn         ping-pong buffers, write and read sequencers             4 x fakeram_256x128
LS estimate         y conj(x) against the comb's base sequence               1 x fakeram7_256x32
IFFT                64-point radix-2\ :sup:`2` single-path delay feedback    1 x fakeregfile_32x46
reorder             bit-reversed to natural order, 64 x 36 bits              flops
shift separation    twelve 4-tap windows, 4-point DFT, complex squarer       flops
accumulators        48 x 40-bit saturating power accumulators                flops
hop history         history writes and clear, hop tracking, report reads     3 x fakeram_256x128
report              report queue, AXI4-Stream master with skid buffer        flops
ring                ring node, shadow configuration, status (ring_clk)       flops
configuration       active configuration, crossings                          flops
=================== ======================================================== =======================

2.1 Corner turn
---------------

Each corner-turn buffer is two 256x128 SRAMs. A 128-bit word holds four
antennas of one subcarrier, antenna 4h + i in bits 32 i + 31 to 32 i. Subcarrier
n of a region is written at address n, antennas 0 to 3 in the buffer's SRAM
h = 0 and antennas 4 to 7 in SRAM h = 1. The write side fills one buffer while
the read side reads the other.

The read side works comb by comb. For each mapped comb k in increasing order, and
each antenna a = 0 to 7, it sends one frame of 64 samples: sample m = 0 to 59 is
the RE at address 4 m + k, and samples 60 to 63 are zero. A comb with no mapped
port is skipped. A region with all four combs mapped takes 8 x 4 x 64 = 2,048
cycles, and the read side starts the next full buffer in the cycle after the last
read of the previous one.

The read side sends a bubble frame (all samples invalid) in place of the
antenna-7 frame of comb k while any port mapped to comb k is pending, because
that frame's results are written to the history. It also sends bubble frames
after the last region until the datapath is empty (section 6).

2.2 Frame stream
----------------

Between the read side and the accumulators the data moves as a stream of one
sample a cycle while the stream runs. A sample carries:

============ ====== =========================================================
Field        Bits   Meaning
============ ====== =========================================================
valid        1      the sample belongs to a frame of a region
index        6      position in the frame, 0 to 63
comb         2      comb k
antenna      3      antenna a
hop          4      the region's hop index
data         I, Q   16 bits each into the LS estimate, 18 bits after it
============ ====== =========================================================

A frame is 64 consecutive samples with index 0 to 63. The stream is driven by a
run signal from the read side. When run is low every stream register holds, so
the timing between units is the same whether or not the stream stops.

2.3 Hop history
---------------

The hop history holds one 128-bit word for each port and hop in three 256x128
SRAMs, laid out as the interface document, section 3.3, states. For each window
of an antenna-7 frame that is mapped to a port, the history writer takes the
window's four sums from the accumulators and writes one word. The report reads
the words of a queued port one at a time. A history write and a report read of
the same SRAM in one cycle give it to the write, and the read waits a cycle.

Release 1.0 left a word that had not been written since reset undefined. The
report of a port whose hops were not all written since reset then carried
unknown data and trailer bits, which spread through the SoC's four-state
simulation, where the report aggregator adds the trailer sums. Release 1.1
clears the history after every compute reset, so that every report bit is
defined.

Two registers of ``u_back_end.u_history`` run the clear: ``clear_active``
(1 bit) and ``clear_address`` (8 bits). The compute reset sets
``clear_active`` and holds ``clear_address`` at 0. In each cycle after the
reset in which ``clear_active`` is set, all three SRAMs are selected and
written with zero at ``clear_address``, and the address counts up by one.
``clear_active`` falls after address 255, so the clear takes the 256 cycles
after the reset. While it runs, the SRAM inputs are forced: chip enable and
write enable high, the address from the counter, and the write data zero.
Address 0 is also written while the reset lasts. The enable of the
history clock gate includes the clear (``clear_busy``), so the gate is open
for it.

A compute reset during the clear sets ``clear_active`` and zeroes the address
again, so the clear starts over from address 0 and ends 256 cycles after the
last reset. A ring reset alone does not reach these registers. It starts no
clear and changes no history word.

The clear touches the three history SRAMs and nothing else. Ingress beats,
commits, snapshots and base-sequence writes that arrive during it are served as
at any other time. A commit waits, as always, for the last history write of the
regions already read, and after a compute reset there are none.

No history write or report read can come while the clear runs. A history write
needs a window's sums, and so a whole region received by the ingress, read by
the corner turn and taken through the IFFT, the shift separation and the
accumulators. The reset empties the stream, and the IFFT delay memory's old
words are marked invalid (interface document, section 6.1), so no earlier data
can reach the writer. The shortest time from the end of a compute reset to the
first history write is the sum below, for a region offered in the first cycle
after the reset and read with one or more combs mapped.

============================================================= ==========
Part                                                          Cycles
============================================================= ==========
region received, 960 beats at one beat a cycle                960
antennas 0 to 6 of the first mapped comb read, 7 x 64         448
antenna-7 frame's first read to the write of window 0         159
first history write after the reset, at the earliest          1,567
============================================================= ==========

A region is 960 beats (interface document, section 2.2), and the read side
starts a buffer only when its region is complete (section 2.1). Antenna 7 of
the first mapped comb is its eighth frame. The last history write of a frame
comes 217 run-cycles after its first sample is read (section 6). That write is
window 11's, whose last tap (61) comes 58 taps after window 0's (3), so window 0
is written 217 - 58 = 159 run-cycles after the frame's first read. The first
history write therefore comes at least 1,567 - 256 = 1,311 cycles after the
clear has ended. Bench run reset_compute, which offers a region in the first
cycle after the reset, measured 1,570 cycles on the release 1.1 RTL, three
more than the bound, and run reset_both measured 1,655.

A report read needs a pending port, which only the history write of the port's
last hop makes, and the compute reset clears every pending flag and the report
queue. No report can therefore be requested during the clear.

The RTL assertion ``no_access_during_clear`` states that no history write and
no report read request (``read_valid`` from the report) comes while
``clear_active`` is set. It is checked in every bench run from the first reset
on, since the power-up state is arbitrary. It was seen to fail once, when the
clear was made 4,096 cycles long in a scratch copy of the RTL ("Assertion failed
in tb_clarinet_srs.dut.u_back_end.u_history.no_access_during_clear").

The cost of the clear in synthesis of the release 1.0 RTL (run rtl_freeze) and
of the release 1.1 RTL (run eco1) is given below.

================= ============ ============ ==========
Figure            Release 1.0  Release 1.1  Change
================= ============ ============ ==========
logic cells       38,774       38,967       +193
flops             11,238       11,247       +9
cell area (um2)   6,691.8      6,710.7      +18.9
================= ============ ============ ==========

On the routed release 1.0 database the change is made as an ECO of 205 cells
(section 14), listed below by function.

=============================== ===== ===================================================
Function                        Cells Cells used
=============================== ===== ===================================================
clear registers                 18    9 scan flops (``SDFHx1``) for ``clear_active`` and
                                      ``clear_address``, 9 inverters on their QN outputs
address counter and end         25    7 AND2, 8 XNOR2, 8 NOR2, 1 NAND2, 1 AO21
chip and write enables          6     OR2, two for each of the three SRAMs
addresses                       24    AO22, eight for each SRAM
write data                      131   AND2, one for each write-data net: 128 bits, three
                                      of which reach SRAM 2 on a net of their own
history clock-gate enable       1     OR2
total                           205
=============================== ===== ===================================================

3. Arithmetic
=============

The Python reference model defines every bit. All values are two's complement
unless stated. Two operators are used throughout:

- R(z) = sat18(floor((z + 1) / 2)): round half up with a one-bit shift.
- sat\ :sub:`n`\ (z): z limited to the n-bit range, signed or unsigned as the
  point requires.

3.1 LS estimate
---------------

For an RE y = (yI, yQ) and a base-sequence word x = (xI, xQ), both 16-bit:

- pI = yI xI + yQ xQ, pQ = yQ xI - yI xQ
- LS = (sat18(floor((pI + 2\ :sup:`13`) / 2\ :sup:`14`)),
  sat18(floor((pQ + 2\ :sup:`13`) / 2\ :sup:`14`)))

Samples 60 to 63 of a frame are zero without a multiplication: the multiplier's
operands are held at zero for them and for bubble frames (operand isolation).

3.2 IFFT
--------

The IFFT computes x[n] = 2\ :sup:`-6` sum over k of X[k] e\ :sup:`+j2 pi kn/64`,
as six radix-2 decimation-in-frequency stages in radix-2\ :sup:`2` form, with a
rounded one-bit shift in every stage. Input is in natural order and output in
bit-reversed order: the sample at output position p is tap bitrev6(p) of the
delay profile. Each stage works on the sample at frame position i and the one at
i + L in the same block of 2L positions, with span L = 32, 16, 8, 4, 2, 1 for
stages 1 to 6:

- upper (i): R(a + b); lower (i + L): R(a - b), for I and Q alike.

Between stages the samples are multiplied as follows, where p is the frame
position after the stage.

============== ================================================ ===========================
After stage    Multiplier                                       Applies to
============== ================================================ ===========================
1, 3, 5        J(z) = (sat18(-zQ), zI), that is z times j       bits (5,4), (3,2), (1,0) of
                                                                p both 1
2              T(e), e = (p[3:0]) (p[5] + 2 p[4])               every sample
4              T(e), e = 4 (p[1:0]) (p[3] + 2 p[2])             every sample
============== ================================================ ===========================

T(e) multiplies by a 16-bit twiddle, c = round(32767 cos(2 pi e / 64)) and
s = round(32767 sin(2 pi e / 64)), rounding half away from zero:

- rI = zI c - zQ s, rQ = zI s + zQ c
- T(e)(z) = (sat18(floor((rI + 2\ :sup:`14`) / 2\ :sup:`15`)),
  sat18(floor((rQ + 2\ :sup:`14`) / 2\ :sup:`15`)))

T is applied for every e, e = 0 included, so e = 0 scales by 32767/32768 before
rounding.

The sat18 of R(a - b) acts only for a - b = 2\ :sup:`18` - 1, that is for
a = 2\ :sup:`17` - 1 and b = -2\ :sup:`17` exactly, and valid data never
reaches it at stage 5. Because \|y conj(x)\| is at most
(2\ :sup:`15` sqrt 2)\ :sup:`2` = 2\ :sup:`31`, an LS value has a magnitude of
at most 2\ :sup:`17` plus 0.71 for its rounding. The inputs of a stage-5
butterfly are positions i and i + 2 of a block of four, and after stage 4
position i holds a combination of the sixteen IFFT inputs k = i (mod 4) only.
One of these (k = 60 to 63) is zero. Stages 1 to 4 halve four times and
\|T(e)\| is at most 1, so a stage-5 input has a magnitude of at most 15/16 of
131,072.71 = 122,880.7. The four R and two T of stages 1 to 4 add at most
0.71 each. Each component of a stage-5 input is therefore at most 122,884 in
magnitude, and \|a - b\| is at most 245,768, which is 16,375 below the limit.

The extreme port values below were run through the model by
``model/stage5_bound.py``, which fails when a difference reaches the limit or
exceeds the bound. All y and x words are at full scale (-32768 or 32767 in each
of I and Q). In the aligned patterns each subcarrier takes the pair of y and x
that moves its stage-5 input furthest in one direction of one component, the
inputs at positions 0 and 1 of the block in one direction and those at 2 and 3
in the other. There are four frames for each block (I and Q, both signs).
Full-scale words are sufficient because, up to rounding, a stage-4 output is
linear in y for a given x and in x for a given y, so each of its components is
largest at a corner of the 16-bit range. The table gives the largest \|a - b\|
that each pattern reaches.

============================================== ======= =========== ===========
Input pattern                                  Frames  I           Q
============================================== ======= =========== ===========
same y and x on every subcarrier, 16 pairs     16      15,991      15,991
aligned, blocks 0 and 1                        8       245,740     245,741
aligned, blocks 2 and 3                        8       227,040     227,039
aligned, blocks 4 to 15                        48      222,819     222,820
analytic bound                                         245,768     245,768
limit of R(a - b)                                      262,143     262,143
============================================== ======= =========== ===========

The largest differences come from block 0, with a = 122,872 and b = -122,868
for I, and a = 122,871 and b = -122,870 for Q. The model self-test runs the
same check on these frames.

The first stage keeps its span-32 delay in a 32x46 register file and writes
it only for the words that a later read takes: the words of valid frames, and
the second-half words of the frame after a valid one, which clear the valid
bits that the next frame reads. A word that a bubble would write is never
read as valid, and a stall writes nothing. ``make check-delay-writes`` proves
that a register file written in every edge instead would change no register
or output from the end of a reset on, so the write enable saves power alone.

3.3 Reorder and windows
-----------------------

The reorder buffer turns each frame into natural tap order, tap t = 0 to 63.
Window w (0 to 11) covers taps s\ :sub:`w` to s\ :sub:`w` + 3, with
s\ :sub:`w` = floor(16 w / 3): 0, 5, 10, 16, 21, 26, 32, 37, 42, 48, 53, 58.
The other sixteen taps belong to no window.

The reorder buffer sends a frame's taps in consecutive stream cycles, and its
valid changes only at tap 0, so a window's four taps always come from one
frame. After a reset, every cycle that latches a window follows three stream
cycles with valid samples, and the three earlier taps held for the window are
read only in that cycle. ``make check-window-taps`` proves both statements on
the RTL, for any sequence of run and reset.

3.4 Window DFT and power
------------------------

With x0 to x3 the window's taps, the 4-point DFT gives, at full precision
(20 bits):

- X0 = x0 + x1 + x2 + x3
- X1 = (x0 - x2) - j (x1 - x3)
- X2 = x0 - x1 + x2 - x3
- X3 = (x0 - x2) + j (x1 - x3)

Bin b of window w is subband b of the port that window w of the frame's comb is
mapped to. Its power is P = XI\ :sup:`2` + XQ\ :sup:`2`, 40 bits unsigned, at most
2\ :sup:`39`.

3.5 Accumulation
----------------

For each window w and bin b, accumulator A[w][b] (40 bits unsigned) loads P on
antenna 0 and adds P on antennas 1 to 7, saturating at 2\ :sup:`40` - 1. The sum
after antenna 7 goes to the history writer. A sum that saturated sets the
report's saturation flag.

Note that A cannot saturate with valid data. Four of the IFFT's 64 inputs are
zero and each stage halves, so by Parseval's relation a window's energy is at
most 60/64 of 2\ :sup:`35`, a bin's power at most four times that, and the sum
over eight antennas at most 15/16 of 2\ :sup:`40`. The saturating add is kept
because the requirements fix the accumulator format.

3.6 History powers
------------------

With the active configuration's subband shift S and wideband shift W:

- subband power b = sat24(floor(A[w][b] / 2\ :sup:`S`)), unsigned
- wideband power = sat32(floor((A[w][0] + A[w][1] + A[w][2] + A[w][3]) / 2\ :sup:`W`)),
  unsigned, the sum taken at 42 bits

A power that is limited by sat24 or sat32 sets the report's saturation flag. The
report's trailer is the sum of its hops' wideband powers, limited to 32 bits.

4. Clocks and resets
====================

============ =========== ============= ============================================
Clock        Frequency   Period        Uncertainty (hold / setup)
============ =========== ============= ============================================
``clk``      1.0625 GHz  941 ps        8 ps / 28 ps
``ring_clk`` 100 MHz     10 ns         8 ps / 200 ps
============ =========== ============= ============================================

The clocks are asynchronous. In scan shift both run at 10 ns. The compute clock's
insertion delay is at most 350 ps at every flop and macro clock pin at SS, so the
SoC can balance this block against the front-end FFT and the report aggregator.

Each reset passes a two-stage synchronizer and is then used synchronously,
because ASAP7's scan flops have no asynchronous reset. Every clock-gate wrapper
ORs its enable with the domain's synchronized reset, so the reset reaches gated
registers. Reset lengths and effects are given in the interface document,
section 6.

Crossings from the ring domain to the compute domain use four-phase handshakes
(commit, snapshot and base-sequence write). The data that a handshake carries is
held stable by its request and read only after the request has passed a
two-stage synchronizer.

5. Interfaces and budgets
=========================

The budgets count from the mean clock arrival at the port registers.

============= ========== ====================== =====================================
Interface     Clock      Input / output delay   Edge
============= ========== ====================== =====================================
ingress       clk        330 / 330 ps           west, from the front-end FFT
egress        clk        470 / 470 ps           east, to the report aggregator
ring          ring_clk   4 / 4 ns               north
scan          both       shift mode only        north
============= ========== ====================== =====================================

Inputs are driven by ``BUFx4_ASAP7_75t_L`` and every output carries 4 fF, the
egress 10 fF.

6. Pipeline and throughput
==========================

The read side sets throughput: one region per 2,048 cycles with all four combs
mapped and one IFFT lane. A 240-PRB sounding bandwidth is twelve regions, 24,576
cycles or 23.1 us, within a 30 kHz symbol of 33.3 us.

The stream runs while the read side sends frames, and for three frames (192
cycles) after the last valid frame. The last history write of a frame comes 217
run-cycles after its first sample is read (read 2, LS estimate 4, IFFT 74,
reorder 65, shift separation, accumulation and history write 72), which is 154
run-cycles after its last sample, so the drain leaves 38 cycles of margin. The
datapath's clocks then stop.

The egress is decoupled from the stream by the history and the report queue, and
back-pressure reaches the ingress only through the interlock of section 2.1 and
full corner-turn buffers. With the egress always ready, 48 reports of 20 beats
(960 beats) fit in one region time of 2,048 cycles, so the interlock never
inserts a bubble.

7. Power
========

Clock gating has two levels. Unit gates near the root of the clock tree stop
whole units: the LS estimate, the IFFT, the reorder buffer, and the shift
separation with the accumulators each have one, enabled while the stream runs
(and, for the LS estimate, while a base-sequence write is in progress). Below
them synthesis puts a leaf gate on every register group with an enable. Wide
data registers of the stream load only for valid samples, so bubble frames
clock little more than the index and tag registers. At least 90% of flops are
behind clock gates.

Every gate's enable includes the domain's synchronized reset, so the reset
reaches gated registers. Multipliers and squarers hold their operands when their
result is not used.

The history gate opens for stream writes, commits, report reads, the
pending scan and the history clear (section 2.3), and the report gate for
pushes and while the report is busy (a queued port, a read in flight, a held
word, a beat or the sent pulse). In any
cycle in which one of these gates is closed, every register behind it would
load its own value if clocked, whatever the state, and no history SRAM is
selected. Opening the two gates in more cycles, as a busy signal held at 1
would, therefore changes power alone, given SRAMs that ignore an edge with
their chip enable low. ``make check-gate-hold`` proves both statements on the
release 1.0 RTL, and ``make checks`` repeats the proof on the release 1.1 RTL
in run eco1.

Standard-cell power with no SRS traffic is at most 15% of full load, and with
one comb of four occupied at most 40%. Each ratio is taken from simulated
activity, with regions offered at one per 2,048 cycles at the ingress in all
three runs, because the quarter-load ratio depends on that rate. One-comb
regions read back to back would keep the datapath busy half the time.

8. Floorplan
============

8.1 Outline
-----------

The die is a rectangle 1.5 times as wide as it is tall, and the core sits
2.16 um (eight rows) inside it on every side. The core area is at least the
synthesized cell area A, counted with every flop as a scan flop and with the tap
and end-cap cells, plus the macro area, divided by the starting utilization of
0.53. The outline is computed once from the first synthesis at RTL freeze and
stays fixed after that.

The macro area follows from the macros' LEF sizes.

======================= ===== =============== =========== ============
Macro                   Count Size (um)       Area (um2)  Total (um2)
======================= ===== =============== =========== ============
``fakeram_256x128``     7     16.72 x 84.00   1,404.5     9,831.4
``fakeram7_256x32``     1     8.36 x 42.00    351.1       351.1
``fakeregfile_32x46``   1     6.08 x 16.80    102.1       102.1
total                   9                                 10,284.6
======================= ===== =============== =========== ============

With n rows of 0.27 um, the core is 0.27 n um high and 0.405 n + 2.16 um wide,
which keeps the die at 1.5:1. The row count n is the smallest even number
(an even count keeps the width on the site grid) for which

- 0.27 n x (0.405 n + 2.16) >= (A + 10,284.6) / 0.53

Until the first synthesis, the trial outline uses the estimate of section 11
(35,000 cells, 10,250 of them flops). Each flop is counted as the scan flop
``SDFHx1`` (0.3645 um2), the other 24,750 cells at an assumed mean of 0.12 um2,
and the tap and end-cap cells at about 230 um2. The trial figures below are
estimates and are replaced by those of the first synthesis.

================================================ =====================
Item                                             Trial estimate
================================================ =====================
flops, 10,250 x 0.3645 um2                       3,736 um2
other cells, 24,750 x 0.12 um2                   2,970 um2
tap and end-cap cells                            230 um2
cell area A                                      6,940 um2
rows                                             544
core                                             222.48 x 146.88 um
core area                                        32,678 um2
die                                              226.80 x 151.20 um
utilization                                      52.7%
cell density outside the macros                  31%
cell density after 24% growth in layout          38%
================================================ =====================

8.2 Macro row
-------------

All nine macros stand in one row on the core's south edge. Every macro has its
signal pins on its west edge on M4, so a macro in R0 faces west and one in MY
faces east. Two macros face each other across a shared channel, and pinless
sides back onto each other. Each channel is 17.28 um wide, which leaves rows of
15.12 um between 1.08 um placement halos. The width is set by two needs: a row
shorter than 14 um beside a macro gets no tap cell, and the macros' 50 ps hold
requirement at every corner needs room for about five hold buffers on each
macro input.

The row is laid out from west to east as below. The x positions are in die
coordinates for the trial outline. Only the middle channel changes with the
final width, since the history SRAMs are placed from the east edge back.

========================== ======= =================== ==================================================
Macro or channel           Orient. x (um)              Contents
========================== ======= =================== ==================================================
corner-turn SRAM 0         MY      2.16 to 18.88       antennas 0 to 3, buffer 0
channel A                          18.88 to 36.18      write fan-out, 8:1 read select, read register
corner-turn SRAM 2         R0      36.18 to 52.90      antennas 0 to 3, buffer 1
corner-turn SRAM 1         MY      52.92 to 69.64      antennas 4 to 7, buffer 0
channel B                          69.64 to 86.94      as channel A
corner-turn SRAM 3         R0      86.94 to 103.66     antennas 4 to 7, buffer 1
base sequence 256x32       MY      103.68 to 112.04    backs onto corner-turn SRAM 3
middle channel                     112.04 to 133.84    LS input register, LS estimate, IFFT first stage
IFFT delay 32x46           R0      133.84 to 139.92    backs onto history SRAM 0
history SRAM 0             MY      139.92 to 156.64    hops 0 to 3
channel C                          156.64 to 173.92    history write and report read, SRAMs 0 and 1
history SRAM 1             R0      173.92 to 190.64    hops 4 to 7
channel D                          190.64 to 207.92    history write and report read, SRAM 2
history SRAM 2             R0      207.92 to 224.64    hops 8 to 11, on the core's east edge
========================== ======= =================== ==================================================

The base-sequence SRAM and the IFFT delay face each other across the middle
channel, where the LS estimate and the IFFT first stage sit. The fixed part of
the row is 7 x 16.72 + 4 x 17.28 + 8.36 + 6.08 = 200.6 um, plus up to 0.06 um
of site rounding. The middle channel needs at least 14 um of row and two halos,
16.16 um, so the row fits while the core is at least 216.8 um wide. That needs
532 rows or more, which the formula of section 8.1 gives while A is at least
6,160 um2. A synthesis result below that would need a lower utilization or a
different row.

A logic band, 61.8 um high in the trial outline (229 rows), runs above the row
along the whole width. The ingress sits at its west end, the IFFT and shift
separation in the middle, and the accumulators and report at the east end. The
ring and configuration logic sits at the north edge west of the centre.

8.3 Pins
--------

Each interface has its own edge. Pins on the west and east edges are on M4 and
lie above the macro row and its halo (from y = 89.24 um in the trial outline).
Pins on the north edge are on M5.

============ ===== =====================================================================
Edge         Pins  Ports
============ ===== =====================================================================
west         71    ``s_axis_*``
east         67    ``m_axis_*``
north        87    ``clk`` is at the centre, with ``rst_n`` 2 um east of it and
                   ``scan_en`` 2 um west of it. The ring group (``ring_clk``,
                   ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``, ``scan_in[7]``,
                   ``scan_out[7]``) lies between 8% and 42% of the die width. The
                   pins of chain i (0 to 6) lie at (2 i + 1) / 14 of the core width.
south        0     macro row
============ ===== =====================================================================

8.4 Routing layers
------------------

Signal and clock nets route on M1 to M7, and the clock trunk uses M6 and M7. M8
and M9 carry only the power grid (section 10).

9. Timing and clock budgets
===========================

The worst paths are fixed in the RTL before layout. The budgets below are taken
at SS (0.63 V, 100 C) with the 5% on-chip variation derate of sign-off. The
SRAM models have a typical view only (218 ps clock-to-output, 50 ps setup and
50 ps hold), so their delays carry a further 10% derate, and every figure that
rests on them is an estimate. Cell delays are estimates from the library's SS
tables until placed timing replaces them.

9.1 Port budgets
----------------

The budgets count from the mean clock arrival at the port registers. What is
left inside the block covers the port register's clock-to-output or setup, the
port buffer and the few microns of wire between the pin and the register.

=================== ============= ============ =========== ==================
Interface           Clock         Period       Outside     Inside
=================== ============= ============ =========== ==================
ingress (west)      ``clk``       941 ps       330 ps      583 ps
egress (east)       ``clk``       941 ps       470 ps      443 ps
ring (north)        ``ring_clk``  10 ns        4 ns        5.8 ns
scan, shift mode    both          10 ns        4 ns        5.8 ns
=================== ============= ============ =========== ==================

The inside figure is the period less the outside delay and the setup
uncertainty (28 ps on ``clk``, 200 ps on ``ring_clk`` and in shift mode). The
insertion delay itself costs no port budget, but the spread of the port
registers around the mean does, so the port registers of each interface hang on
one branch of the tree. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs
carry 4 fF, the egress 10 fF.

Paths between ``clk`` and ``ring_clk`` are bounded to one compute period, so the
data that a handshake holds is settled before its request has passed the
synchronizer.

9.2 IFFT first stage
--------------------

The first stage reads its 32x46 delay macro, subtracts 18 bits with rounding and
selects into the write-back register in one cycle. The macro sits against the
first-stage logic in the middle channel, so the wire from its pins is under 10 um.

============================================================= ==========
Item                                                          ps
============================================================= ==========
clock period                                                  941
setup uncertainty                                             28
delay macro clock-to-output, 218 typical x 1.10 (estimate)    240
write-back register setup                                     25
left for wire, subtract and select, derated                   648
the same before derating, 648 / 1.05                          617
wire 15, 18-bit prefix subtract 250, select 40                305
margin (estimate)                                             312
============================================================= ==========

9.3 LS input wire
-----------------

The corner-turn read register of channel A and the LS estimate in the middle
channel are about 86 to 90 um apart. With one register between them, the read
data, the 2:1 channel select with operand isolation and a 600 ps multiplier
stage would share one cycle. Two registers were therefore planned, one in the channel and one at
the LS input, and the first multiplier stage is held to 500 ps. The figures
below are in ps, and "overhead" is setup, setup uncertainty and the 5% derate.

===================================== =========== ============= =========== ========== ============ ============
Path                                  Clock to Q  Select and    Multiplier  Overhead   Total        Slack
                                      and wire    isolation
===================================== =========== ============= =========== ========== ============ ============
one register, read to multiplier      189         83            600         92 to 106  964 to 978   -37 to -23
read register to LS input register    189         0             0           92 to 106  281 to 295   646 to 660
LS input register to multiplier       60          83            500         92 to 106  735 to 749   192 to 206
===================================== =========== ============= =========== ========== ============ ============

Channel B's read register is about 40 um nearer the LS input and passes the same
two registers, so the two channels' data reach the select in the same cycle.

9.4 Accumulator loop
--------------------

Each accumulator is read into an operand register one cycle ahead, so the loop
is only the 40-bit saturating add and the write enable.

============================================================= ==========
Item                                                          ps
============================================================= ==========
operand register clock-to-output                              60
40-bit prefix add                                             230
saturation, carry-out forcing all ones on 40 bits             50
load or add select and write enable                           40
setup, setup uncertainty and 5% derate                        73
total                                                         453
margin (estimate)                                             488
============================================================= ==========

9.5 Clock tree
--------------

The ``clk`` root is at the centre of the north edge. A trunk on M6 and M7 runs
east and west along the band, and branches run down into the channels. The
tree must reach every flop and macro clock pin within 350 ps at SS, so that the
SoC can balance the block against the front-end FFT and the report aggregator. The macro clock pins are balanced with the flops, not driven
early from a separate tree, because an early macro clock turns into hold
buffers on every macro input.

The farthest sinks are flops at the south ends of channels A and D, about 86 um
west or east and 149 um south of the root. The macro clock pins are nearer,
since they sit at the top of each macro (83.6 um above its base). The estimate
below is for a far flop behind both a unit gate and a leaf gate, the deepest
case.

================================================== ============
Stage                                              ps at SS
================================================== ============
clock pin buffer and root driver                   30
trunk, up to 110 um east or west                   70
branch down the band and a channel, up to 150 um   90
unit clock gate                                    35
leaf clock gate                                    35
leaf buffer to the flops                           35
total (estimate)                                   295
left of the 350 ps cap                             55
================================================== ============

The 55 ps left covers buffering that the tree builder adds for skew and slew.
A third gate level would take most of it, so none is planned. A path whose
launch and capture clocks part at the root loses up to 5% of both branches to
the derate, about 30 ps. Most paths are local and share the tree down to the leaf
gate. The ``ring_clk`` tree starts beside the ring pins, serves only the ring
domain and has no insertion cap.

10. Power grid
==============

Every standard-cell row has M1 and M2 followpins. Straps run on M9 (north to
south) and M8 only. Stacked vias two cuts wide join the M9 straps to the M2
followpins and to the macros' M4 supply stripes, with every cut layer at a
98 nm pitch, because the grid builder's own V6 arrays break the 45 nm V6
spacing rule. M8 ties join the M9 straps across the logic band. Every M9 strap
is a block pin, and the SoC feeds the block through them.

The strap sizes are given below.

=========== ============= ====================== ===========================
Layer       Width (um)    Pitch, each net (um)   Role
=========== ============= ====================== ===========================
M1, M2      0.018         0.54                   followpins on every row
M8          0.32          10.8                   ties between M9 straps
M9          0.288         2.7                    feed, block pins
=========== ============= ====================== ===========================

The 32x46 delay memory has a grid of its own. An M8 strap lies over each of
its M4 supply stripes and meets the M9 straps with three-cut vias, and a row of
one-cut stacks every 196 nm joins each stripe to its strap. Sign-off charges a
macro its Liberty power plus the power that the limits give it, which is
6.66 mW (9.5 mA) for this small macro, and single stacks at the stripe's middle
alone dropped 21.6 mV (run signoff4).

Static IR drop is at most 2% per rail. Sign-off takes the power at the typical
corner (0.70 V), so the limit is 14 mV on VDD and 14 mV on VSS. The macros count
with the powers below on top of their Liberty power, and the standard cells with
the activity of the full-load run.

===================== ===== ============ ===========
Macro                 Count Power (mW)   Total (mW)
===================== ===== ============ ===========
``fakeram_256x128``   7     3.0          21.0
``fakeram7_256x32``   1     1.0          1.0
``fakeregfile_32x46`` 1     0.8          0.8
total                 9                  22.8
===================== ===== ============ ===========

The 2% is the block's own share, counted from its M9 pins. In the SoC the drops
of the levels add, so the SoC grid's drop down to these pins comes on top and
must fit within the SoC's own share of its supply budget.

11. Size
========

The number of IFFT lanes is the sizing parameter, and one lane is planned. The
estimate for one lane is given below.

============================== ========= ==========
Unit                           Flops     Cells
============================== ========= ==========
ingress and corner turn        400       2,100
LS estimate                    300       4,000
IFFT                           1,900     10,000
reorder, shift separation      2,800     7,000
accumulators                   2,000     4,500
hop history and report         1,100     3,300
ring and configuration         1,750     4,000
total                          10,250    34,900
============================== ========= ==========

The total is taken as 35,000 cells in the trial outline. The requirements
expect about 50,000 cells and nine SRAMs.

The first synthesis counts one lane in logic cells, as the sign-off size check
counts them. Two lanes are built only if that count is 30,000 cells or fewer,
near half of the estimate. Otherwise one lane stays, and if the count is still
away from 50,000 the planned size in this specification is corrected to it, with
neither padding nor cut function.

The first synthesis of the whole RTL (run record synth1) gave 39,125 logic
cells and 11,234 flops with one lane. That is well above 30,000, so one lane
stays. It is also well away from 50,000, so the planned size of this
specification is corrected to 39,000 logic cells, and about 45,000 placed
cells once scan, buffers, the clock tree and hold repair are in. The history
and report (about 9,400 cells against 3,300) and the IFFT (about 12,500 against
10,000) are the units that exceed the estimate, because of the 64-entry report
queue with its port look-ups and the two twiddle multipliers.

With two lanes each lane takes one SRAM of each corner-turn buffer (antennas 0
to 3 or 4 to 7) and has its own LS estimate, IFFT, reorder buffer and squarer,
and the accumulators add both lanes. The table compares the two cases.

============================== ============== ==============
Figure                         One lane       Two lanes
============================== ============== ==============
macros                         9              10
macro area                     10,284.6 um2   10,386.8 um2
region time                    2,048 cycles   1,024 cycles
egress load at full load       47%            94%
============================== ============== ==============

12. Scan
========

Scan is full. Seven chains cover the compute domain on ``clk`` and one chain
covers the ring domain on ``ring_clk``, and no chain crosses a domain, so no
lock-up latch is needed. Every flop is on a chain except the 72 spare flops of
section 14.6. Every clock-gate cell takes ``scan_en`` on its test enable, so in
shift mode every gate is open.

Flops are swapped to scan flops after the floorplan, and the chains are stitched
by location after a first global placement. Chains 0 to 6 each take a strip of
the core with an equal flop count, from west to east, and run south and back
north in columns, so each starts and ends at the north edge under its pins. A
synchronizer's first stage is stitched just ahead of its second stage, so that
no chain ends on a flop that may be metastable in functional mode.

The chains below are those of the final netlist of release 1.2, as the
project's scan check traces them (run eco2). In release 1.1 the nine flops of
the history clear joined chain 2 (section 14.5), and in release 1.2
``cfg_active`` joined chain 0 and the two stages of its synchronizer chain 7
(section 15.3). Release 1.0, as the scan stitching of run signoff5 wrote it
(``3_place.chains``), had 1,491 flops in chain 0 and chain 2 and 805 in chain 7.
Chains 0 to 6 split the compute domain's 10,443 flops into lengths of 1,490 to
1,500, which differ by 0.67% of the longest, within the 2% that the floorplan
and scan check holds. Chain 7 is as long as the ring domain is large: the ring
node, the shadow registers, the ring counters, the snapshot copy and the
handshake, reset and status synchronizers. A load shifts in as many cycles as
its longest chain has flops, 1,500 at 10 ns, that is 15.00 us (1,491 cycles and
14.91 us in release 1.0), and the ring chain finishes within that time.

===== ============== ================ ================= ======= =================
Chain Clock          Input            Output            Flops   Shift at 100 MHz
===== ============== ================ ================= ======= =================
0     ``clk``        ``scan_in[0]``   ``scan_out[0]``   1,492   14.92 us
1     ``clk``        ``scan_in[1]``   ``scan_out[1]``   1,490   14.90 us
2     ``clk``        ``scan_in[2]``   ``scan_out[2]``   1,500   15.00 us
3     ``clk``        ``scan_in[3]``   ``scan_out[3]``   1,490   14.90 us
4     ``clk``        ``scan_in[4]``   ``scan_out[4]``   1,491   14.91 us
5     ``clk``        ``scan_in[5]``   ``scan_out[5]``   1,490   14.90 us
6     ``clk``        ``scan_in[6]``   ``scan_out[6]``   1,490   14.90 us
7     ``ring_clk``   ``scan_in[7]``   ``scan_out[7]``   807     8.07 us
===== ============== ================ ================= ======= =================

In shift mode both clocks run at 10 ns and ``scan_en`` is held at 1.
``scan_in`` and ``scan_out`` have 4 ns outside the block on the clock of their
chain, and functional sign-off holds ``scan_en`` at 0.

13. Verification
================

The self-checking testbench drives the block at its ports only. A case
generator derives each run's stimulus, register accesses and expected reports
from the reference model, and the testbench compares every report beat and
register read with them. Three runs, reset_ring, reset_compute and
reset_both, pull the resets from a random start state. Their sweeps hold each
pin for exactly its minimum length (interface document, section 6).

13.1 Handshake timing
---------------------

Each reset run places its reset against the three handshakes of the interface
document, sections 5.2 to 5.4. Ring edges are counted from the ``ring_clk``
edge that samples the write starting the handshake (edge 0), and clk edges
from the first ``clk`` edge after it. The table gives the edges at which the
RTL moves with an idle datapath, and for a base-sequence write that waits
behind the LS estimate's reads, as seen in runs reset_ring, reset_compute and
reset_both.

==================== ========= ============= ========= ============= ==========
Handshake            Request   Acknowledge   Request   Acknowledge   Done set,
                     rises     rises         falls     falls         busy clear
                     (ring)    (clk)         (ring)    (clk)         (ring)
==================== ========= ============= ========= ============= ==========
commit               0         52            7         77            10
snapshot             0         2             3         34            6
base-sequence write  0         5             3         33 to 34      6
base-sequence write  0         49 to 51      7         76 to 78      10
behind LS reads
==================== ========= ============= ========= ============= ==========

The acknowledge falls after the ring edge that drops the request, so its clk
edge moves by one with the phase between the clocks.

For the last row a busy region is read with one comb mapped. It has hop index
1, which no port of the run's configurations takes, so it yields no reports.
Its first beat goes in at a ``ring_clk`` edge, and the write that starts the
handshake is sampled 110 ring edges later, about 210 clk edges after the
region's last beat. The request then arrives while the LS estimate reads frame
3, and the word is written in the frame's pad cycles at clk edge 47 to 49. A
commit sampled at the same point waits for the end of the region (interface
document, section 5.5) and is copied 708 clk edges after the region's last
beat, 8.6 to 9.6 ns after ring edge 46.

13.2 Reset sweeps
-----------------

A domain is in reset from the second edge of its clock after its pin falls.
The offsets below give that edge, in the clock named, and every offset of a
range is run once. Each span starts one edge before the starting write and
ends one edge after done sets, so it holds both phases of the handshake: the
request rising until its acknowledge rises, and the request falling until the
acknowledge falls and done sets. The rise and fall column splits each range at
the edge where the request falls. In reset_both the pins fall together, first
stepped by ring edges over the whole span and then by clk edges over the
compute-side part, from the request's first sampling edge to one edge after
the acknowledge falls.

After every reset the run checks the outcome in the table and that no
handshake stays busy. It then commits a configuration and sends a region whose
reports are compared with the model's. After a compute reset the region's first
beat is offered in the first cycle after the reset and must be taken in it.
Where the table allows two outcomes, a run accepts either of them and nothing
else.

+-----------------+-----------------------+-------------------+-------------------+----------------------------------------------------+
| Run             | Handshake             | Offsets           | Rise, fall        | Checks after the reset                             |
+=================+=======================+===================+===================+====================================================+
| reset_ring      | commit                | ring edges -1 to  | -1 to 6, 7 to 11  | ``STATUS``, the shadow, ``BSEQ_I``, the ring       |
|                 |                       | 11                |                   | counters and the snapshot copies read 0. A write   |
|                 |                       |                   |                   | at edge -1 is lost, and one at edge 0 is taken     |
|                 |                       |                   |                   | without a response. The active configuration is    |
|                 |                       |                   |                   | the old one at edge -1, the old or the new one     |
|                 |                       |                   |                   | from 0 to 9, and the new one from 10 on.           |
+-----------------+-----------------------+-------------------+-------------------+----------------------------------------------------+
| reset_ring      | snapshot              | ring edges -1 to  | -1 to 2, 3 to 7   | As for the commit. The next snapshot copies the    |
|                 |                       | 7                 |                   | compute counters.                                  |
+-----------------+-----------------------+-------------------+-------------------+----------------------------------------------------+
| reset_ring      | base-sequence write   | ring edges -1 to  | -1 to 2, 3 to 7   | As for the commit. The word is the old one at edge |
|                 |                       | 7                 |                   | -1, either from 0 to 5, and the new one from 6 on. |
+-----------------+-----------------------+-------------------+-------------------+----------------------------------------------------+
| reset_ring      | base-sequence write   | ring edges -1 to  | -1 to 6, 7 to 11  | As for the commit. The word is the old one at edge |
|                 | behind LS reads       | 11                |                   | -1, either from 0 to 9, and the new one from 10    |
|                 |                       |                   |                   | on.                                                |
+-----------------+-----------------------+-------------------+-------------------+----------------------------------------------------+
| reset_ring      | commit behind a       | ring edge 46, the | fall, at 47       | As for the commit. The active configuration is the |
|                 | region                | region shifted by |                   | old or the new one.                                |
|                 |                       | 0 to 12 clk edges |                   |                                                    |
+-----------------+-----------------------+-------------------+-------------------+----------------------------------------------------+
| reset_compute   | commit                | clk edges -1 to   | -1 to 73, 74 to   | Commit done sets and the shadow is kept. The new   |
|                 |                       | 108               | 108               | configuration is served after the reset below edge |
|                 |                       |                   |                   | 52. From 52 to 106 it is served again or cleared,  |
|                 |                       |                   |                   | and from 107 on it is cleared.                     |
+-----------------+-----------------------+-------------------+-------------------+----------------------------------------------------+
| reset_compute   | snapshot              | clk edges -1 to   | -1 to 31, 32 to   | Snapshot done sets. The four snapshot copies all   |
|                 |                       | 65                | 65                | read 0 below edge 2, all 0 or all the counters     |
|                 |                       |                   |                   | from before the reset from 2 to 63, and the        |
|                 |                       |                   |                   | counters from 64 on. Each counter is above 0       |
|                 |                       |                   |                   | before the reset.                                  |
+-----------------+-----------------------+-------------------+-------------------+----------------------------------------------------+
| reset_compute   | snapshot, a region    | clk edges -1 to   | -1 to 31, 32 to   | As for the snapshot, but a one-beat region is      |
|                 | dropped after the     | 65                | 65                | offered in the first cycle after the reset. The    |
|                 | reset                 |                   |                   | copies all read the counters counted since the     |
|                 |                       |                   |                   | reset (``DROP_REGIONS`` 1, the others 0) below     |
|                 |                       |                   |                   | edge 2, those or all the counters from before the  |
|                 |                       |                   |                   | reset from 2 to 63, and the counters from 64 on.   |
+-----------------+-----------------------+-------------------+-------------------+----------------------------------------------------+
| reset_compute   | base-sequence write   | clk edges -1 to   | -1 to 31, 32 to   | The write is performed at every offset.            |
|                 |                       | 65                | 65                |                                                    |
+-----------------+-----------------------+-------------------+-------------------+----------------------------------------------------+
| reset_compute   | base-sequence write   | clk edges -1 to   | -1 to 73, 74 to   | The write is performed at every offset.            |
|                 | behind LS reads       | 108               | 108               |                                                    |
+-----------------+-----------------------+-------------------+-------------------+----------------------------------------------------+
| reset_compute   | none (datapath)       | clk edges 71 to   |                   | The reports sent before the reset are a prefix of  |
|                 |                       | 75, 519 to 523    |                   | the region's expected reports. The last samples of |
|                 |                       | and 609 to 623    |                   | frames 0 and 7 enter the IFFT in the cycles from   |
|                 |                       | after a region's  |                   | edges 72 and 520, and the history reads of the     |
|                 |                       | last beat         |                   | first three reports are pending in the cycles from |
|                 |                       |                   |                   | 612, 617 and 622.                                  |
+-----------------+-----------------------+-------------------+-------------------+----------------------------------------------------+
| reset_both      | commit                | ring edges -1 to  | -1 to 6, 7 to 11, | The ring registers read 0 as in reset_ring. The    |
|                 |                       | 11, then clk      | then -1 to 73, 74 | active configuration is empty, or the new one if   |
|                 |                       | edges -1 to 78    | to 78             | the commit was served between the two resets. It   |
|                 |                       |                   |                   | is empty at ring edge -1 and from 10 on.           |
+-----------------+-----------------------+-------------------+-------------------+----------------------------------------------------+
| reset_both      | snapshot              | ring edges -1 to  | -1 to 2, 3 to 7,  | The ring registers and the snapshot copies read 0. |
|                 |                       | 7, then clk edges | then -1 to 31, 32 | The next snapshot copies the compute counters      |
|                 |                       | -1 to 35          | to 35             | counted since the reset.                           |
+-----------------+-----------------------+-------------------+-------------------+----------------------------------------------------+
| reset_both      | base-sequence write   | ring edges -1 to  | -1 to 2, 3 to 7,  | The ring registers read 0. The word is the old one |
|                 |                       | 7, then clk edges | then -1 to 31, 32 | at ring edge -1, either from 0 to 5 and over the   |
|                 |                       | -1 to 35          | to 35             | clk edges, and the new one from 6 on.              |
+-----------------+-----------------------+-------------------+-------------------+----------------------------------------------------+
| reset_both      | base-sequence write   | ring edges -1 to  | -1 to 6, 7 to 11, | The ring registers read 0. The word is the old one |
|                 | behind LS reads       | 11, then clk      | then -1 to 73, 74 | at ring edge -1, either from 0 to 9 and over the   |
|                 |                       | edges -1 to 79    | to 79             | clk edges, and the new one from 10 on.             |
+-----------------+-----------------------+-------------------+-------------------+----------------------------------------------------+

The outcome of a region is judged from its reports, and the base-sequence word
from the reports of a region read with its comb mapped. A word that was left
open is written again before its comb is mapped a second time. Behind LS reads
the same word (m = 37 of the unmapped comb) is changed between the same two
values every time, and the case generator checks that the old and the new word
give different reports.

The busy region of section 13.1 places the write behind LS reads, and also the
commit behind a region. For the commit the reset stays at ring edge 46, and the
busy region is moved instead, behind 0 to 12 one-beat regions that are dropped,
so by one clk edge for each step. Its copy then lands at every clk edge from
just before ring edge 47, where the request falls, to just after the ring cycle
that follows it, whatever the phase between the clocks. At the first two of
these edges the compute side has not yet seen the request fall and copies the
shadow, which the ring reset keeps for two more ring cycles (interface
document, section 6.2), so the active configuration must be the old or the new
one and never an empty one.

In the second snapshot sweep of reset_compute the one-beat region is dropped at
its only beat, in the first cycle after the reset. The drop is counted two
cycles later (interface document, section 4.2), and a snapshot is taken no
earlier than 16 cycles after the reset (section 6.1), so a copy of counters
that are all still 0 is not an allowed outcome there. The first snapshot
sweep, whose counters stay 0 for the whole first region after the reset,
cannot tell a copy taken in the first cycle after the reset from one taken
later.

The runs are zero-delay RTL simulations, so every synchronizer samples a
settled value. A crossing that changes while it is sampled is covered by
sign-off's crossing check, not by these sweeps.

13.3 History clear
------------------

The bench judges every bit of every report beat with ``m_axis_tvalid`` high
against the model, in both of its simulators, and fails on any unknown bit in
such a beat. The bench of release 1.0 masked the words that had not been
written since reset. The model zeroes every history word at power-on and at
a compute reset.

Each reset run ends its sweeps with the directed step cleared_hops. Twelve
ports drawn from 40 to 63 are mapped to the probe comb with a hop count of 3,
and hops 0 and 1 are written. Two resets follow, the second starting a set
delay after a ``ring_clk`` edge that follows the end of the first, so that it
lands in the clear. A region of hop 2 alone is then sent, whose report must
carry zero for hops 0 and 1, and regions of hops 0 and 2, whose report must
carry zero for hop 1. In reset_ring both resets are ring resets, and the
reports must carry the words of hops 0 and 1 written before them in place of
the zeros. The table gives the delays and the clear address that the second
reset meets. The step is the number that the bench prints when the sequence
starts.

=============== ===== ============================ ========================
Run             Step  Delays (ps)                  Clear address reached
=============== ===== ============================ ========================
reset_compute   8     1,000, 120,000 and 225,000   12, 138 and 250
reset_both      12    1,000 and 100,000            108 and 213
reset_ring      8     1,000                        none, ring resets only
=============== ===== ============================ ========================

The four-state reset check also judges ``m_axis_tdata``, on the RTL and on
the netlists. After its first reset and 600 cycles of checks with the inputs
idle, it resets both domains again, writes the base sequence of comb 0, maps
port 45 to comb 0, window 0, with two hops, commits, and sends one region of
hop 1 only. The report must come as 5 beats, with the incomplete flag set and
no unknown bit in any beat, although nothing wrote hop 0 since the reset.

On the release 1.0 RTL both were seen to fail. Bench run reset_compute read
report beat 1 as 28e50780710586ee where 0 was expected, and the four-state
check saw unknown data in 3 of the 5 report beats. Line coverage of the
release 1.1 RTL in the twelve bench runs is 97.12% (1,114 of 1,147) and branch
coverage 93.48% (559 of 598), in the function checks of sign-off on that RTL.
The assertion of section 2.3 is checked in every bench run.

13.4 Configuration active
-------------------------

Every ``STATUS`` read of the bench must return 0 in bits 15 to 6, and bit 5
wherever the model fixes it. The model clears bit 5 at a compute reset, sets it
at a commit and keeps it through a ring reset. It leaves the bit open only
where a commit may be loading, and from the fall of ``rst_n`` to the fifth
``ring_clk`` edge after it (interface document, section 6.1). After each
commit write that starts a commit, the bench also fails any read that shows
commit done without bit 5 until ``rst_n`` falls again. The bench reads
``STATUS`` in every run. In reset_compute, step 9 reads it at every ring edge
across a compute reset and the commit that follows, and expects 0 from the
fourth ring edge after the clear and 1 from the eighth ring edge after the
commit write, since the load comes 52 ``clk`` cycles after it (section 13.1).
In the ring run, the first read after the last ring reset must return 0.

The four-state check must see every ``STATUS`` read fully known, with bit 5
at 0 after its second reset and at 1 from the read that shows commit done,
and fails unless it saw both values. On the release 1.1 RTL, the bench failed
in all twelve runs in both simulators (``STATUS 0002 shows commit done without
configuration active`` in reset_compute, and ``ring response 80010000,
expected 80010020`` in reset_ring), and the four-state check failed with bit 5
expected 1 at 6,970 ns. With the release 1.2 RTL, the first read of 0 came at
the third ring edge after ``rst_n`` fell and the first read of 1 at the third
ring edge after the load, against bounds of five and four. Line coverage of
the release 1.2 RTL in the twelve runs is 97.14% (1,119 of 1,152) and branch
coverage 93.51% (562 of 601). These figures come from runs of the bench in
the working tree of the change; the whole sign-off run of release 1.2 gives
its own in section 15.5.

14. Release 1.1 ECO
===================

Release 1.1 is the history clear of section 2.3, made as a change to the routed
database of release 1.0 (commit d333e04). New cells take free sites, every
release 1.0 cell keeps its name and place, and the outline and pins are those of
release 1.0, so an SoC that placed release 1.0 keeps its floorplan and abstract.
The change also places 36 groups of spare cells for later metal-only fixes.

14.1 Build
----------

The RTL, flow and scripts of release 1.0 are unchanged in the checkout, and make
rebuilds its database in ``build/flow``. ``make release1_0-check`` requires the
sha256 of its final DEF to be that of run release1,
5fd8ae98710f8df52ffc564da11cc52872da02290e7a989930de4db9e8bcf113, and the ECO
starts on no other database. The RTL and bench changes of release 1.1 are two
patches in ``eco/`` (``eco1_rtl.patch`` and ``eco1_tests.patch``). Make applies
them to a copy of the checkout in ``build/eco1`` and runs the ECO stages,
sign-off and the project's own checks there as in any checkout, with
``build/release1_0`` standing for the release 1.0 layout. The targets are listed
below.

======================= ===================================================================
Target                  Work
======================= ===================================================================
``release1_0-check``    release 1.0's database, checked by the hash of its final DEF
``eco1-tree``           the patched copy in ``build/eco1``
``eco1-placed``         the ECO through placement, and the early sign-off of that layout
``eco1``                the ECO to GDS
``signoff``             the ECO, the whole sign-off run of release 1.1 and the own checks
``signoff-release1_0``  release 1.0 alone, with its own sign-off run and checks
======================= ===================================================================

14.2 Stages
-----------

The ECO works on release 1.0's final database in three stages, and the finish
stage of release 1.0 (fill, extraction, IR drop and GDS) completes it. No stage
may move, resize, remove or rename a release 1.0 cell other than fill, or change
the outline, the pins or the supply grid. A release 1.0 net changes only where a
new cell or a moved pin joins it. The figures of this section come
from the logs of the ECO build of commit c3075ff where no run is named. The
stages are given below.

================== ================================================ =======================================
Stage              Work                                             Held
================== ================================================ =======================================
``eco1_1_netlist`` the clear's 205 cells and 205 nets, added by      every release 1.0 cell and its name
                   netlist edits
equivalence        the patched netlist against the patched RTL,     layout waits for the proof
                   before layout
``eco1_2_place``   fill out, new cells placed, clock, reset and     release 1.0 cells locked, and in repair
                   scan-enable taps, chain 2, spare groups, repair  also dont-touch with their nets
                   of the new nets
``eco1_3_route``   incremental routing, extraction, setup and hold  release 1.0 and spare cells locked and
                   repair, routing again, release 1.0 fill back     dont-touch
``6_final``        release 1.0's finish stage: fill in the gaps,    every placed cell
                   extraction, IR drop, GDS
================== ================================================ =======================================

The new flops take the register names that synthesis gives the patched RTL,
``u_back_end.u_history.clear_active$_SDFFE_PP1P_`` and
``u_back_end.u_history.clear_address[0]$_SDFFE_PP0P_`` to ``[7]``, so that
equivalence pairs them with the RTL. The other new cells and nets are named
``eco1_*``. The netlist stage joins the new flops to the roots of the history
clock, the reset and ``scan_en``, and ties their scan inputs to ``scan_en``,
which only shift mode selects. The place stage moves these pins (sections 14.4
and 14.5). The equivalence check proves the patched netlist equal to the patched
RTL in functional mode with ``scan_en`` held at 0, using the patched RTL's own
synthesis hints, in under a minute, and the place stage starts only after it
passes.

The place stage takes out all 78,098 fill cells of release 1.0, so that new
cells find free sites. After routing, release 1.0's fill goes back by name and
place wherever no new cell took its sites. 77,300 fill cells came back and 798
stayed out, and the finish stage filled the remaining gaps with 622 new fill
cells.

The route stage routes again the 421 nets that the place stage changed, then
extracts and repairs setup and hold with release 1.0 and spare cells held, but
only where a check misses, and with no margin. After the first route neither
did, so no cell was added. A hold margin, as in the release 1.0 flow, pads
release 1.0 paths that the change does not touch: a first build with a 2 ps
margin put 17 buffers on write data of corner-turn SRAMs 0 and 2 and on outputs
of the LS estimate's registers, and hold repair called with nothing missing
still put 3 on the first IFFT stage.

The cells that the ECO adds are counted below.

====================================================== ========
Cells                                                  Count
====================================================== ========
history clear (section 2.3)                            205
spare cells (section 14.6)                             504
buffers from repair of the new nets, place stage       8
total added to release 1.0                             717
new fill cells, finish stage                           622
====================================================== ========

14.3 Places of the new cells
----------------------------

Each new cell starts at the mean place of the pins that it shares nets of at
most 16 pins with. The larger nets (clock, reset, scan enable and the clear's
own enables) are left out, so that each gate starts at the SRAM pins that it
drives. The inverters on the enables sit on such nets alone and are placed last,
from all their nets. Detailed placement then legalizes the new cells with every
release 1.0 cell locked. 131 cells moved more than 12 rows, the farthest 11.9 um
(``eco1_clear_data_gate_99``), because the sites beside the history SRAM pins
are full.

Repair of the new nets comes after the spare groups are placed, with every
release 1.0 cell and net held as dont-touch. It added 8 buffers on 2 nets, the
clear's enables, which drive about 160 loads.

14.4 Clock, reset and scan enable
---------------------------------

Each of the nine new flops has its clock pin, one reset gate and its
scan-enable pin on a tree of release 1.0. The place stage moves each such pin
from the root net to the nearest copy of that net behind the buffers or inverter
pairs of its tree, measured to the copy's driver. The nine pins of each kind
moved as follows.

============== ===================================== ==================================================
Pin            Root net in the netlist stage         Net after the place stage
============== ===================================== ==================================================
flop clock     output of the history clock gate      nearest leaf net of the gate's tree, one that
                                                     already drives flop clock pins
reset gate     output of the reset synchronizer      nearest buffered copy of the reset
scan enable    ``scan_en``                           nearest copy of ``scan_en`` that already drives
                                                     scan-enable pins
============== ===================================== ==================================================

A leaf gives a new flop the arrival of the flops already on it, which release
1.0 kept within the 350 ps insertion cap of section 4 (320.0 ps at most in run
release1), and adds one pin to one leaf buffer. On the gate's output the nine
pins and their wire would load the net that drives every buffer below the gate,
so the clock of every sink behind the history gate would arrive later, and that
of the new flops earlier than that of the flops around them. No clock buffer is
added, moved or resized, so the port registers, whose mean arrival is the reference of the port budgets
(section 9.1), move only by what the new loads add. Run timing2 read a port skew
of 10.1 ps at SS and 12.4 ps at FF, against 10.3 ps and 12.5 ps in run release1
and a limit of 47.05 ps. All nine flops took the same leaf, whose buffer
``clkbuf_leaf_14__12214_`` went from 23 to 32 pins. Its 23 other flops clock
about 2 ps later, and a scan hop into one of them from a neighbour on another
leaf sets the worst hold slack at FF, +9.4 ps against +11.5 ps in release 1.0.
The project's own clock check reads the largest arrival as 320.1 ps. A scan-enable pin
hangs behind the same hold buffers of the ``scan_en`` tree as the flops around
it, and a reset pin is driven from nearby as theirs are.

14.5 Scan chain
---------------

The nine new flops join chain 2 ahead of
``u_back_end.u_history.write_count[0]$_DFFE_PP_``, the history flop nearest to
their centre among those whose scan input a scan flop drives directly. They are
stitched in nearest-neighbour order, so the flop that fed ``write_count[0]`` now
feeds the first new flop, and the new flop nearest to ``write_count[0]`` feeds
it. The place stage then traces every chain again from its scan input and
writes the chains to ``3_place.chains`` in ``build/eco1``, and section 12 gives
the result. Chain 2 grew from 1,491 to 1,500 flops (0.6%), so a load now takes
1,500 shift cycles, 15.00 us at 10 ns. With an even number of flops, chain 2
now passes a bit to ``scan_out[2]`` without inversion.

14.6 Spare cells
----------------

The ECO places 36 groups of 14 spare cells, 504 cells in all, about 1.1% of
release 1.0's 46,678 placed cells. Each group holds the cells below.

=============================== =========================== =======
Roles                           Cell                        Count
=============================== =========================== =======
``tie``                         ``TIELOx1_ASAP7_75t_L``     1
``nand2_0``, ``nand2_1``        ``NAND2x1_ASAP7_75t_L``     2
``nor2_0``, ``nor2_1``          ``NOR2x1_ASAP7_75t_L``      2
``inv_0``, ``inv_1``            ``INVx1_ASAP7_75t_L``       2
``buf``                         ``BUFx2_ASAP7_75t_L``       1
``aoi22``                       ``AOI22x1_ASAP7_75t_L``     1
``oai22``                       ``OAI22x1_ASAP7_75t_L``     1
``ao22``                        ``AO22x1_ASAP7_75t_L``      1
``xor2``                        ``XOR2x1_ASAP7_75t_L``      1
``flop_0``, ``flop_1``          ``SDFHx1_ASAP7_75t_L``      2
total                                                       14
=============================== =========================== =======

The kit has no 2:1 multiplexer cell, so the AO22 with one of the group's
inverters on its select builds one. A cell is named ``spare_NN_ROLE``, with NN
the group from 00 to 35 and ROLE from the table (``spare_07_aoi22``, for
example). Every input of a group, the flops' D, SI, SE and CLK included, is tied
to ``spare_NN_low``, the net of the group's TIELO output, which holds 33 input
pins. The outputs are open. The spare cells are dont-touch, so that repair
neither removes nor resizes them, and the spare flops are on no scan chain.

The project's own checks treat the spares as follows. The scan check leaves out
spare flops whose every input a tie cell drives (72), and fails on one with any
other input. The gating and clock checks leave out spare flops whose clock pin a
tie cell drives, and the clock check fails on any other flop that no clock
reaches. The VT check and the power runs count the spare cells with the rest.

Group places are chosen on a 5 um grid of logic-cell counts, tap and tie cells
left out. Each group goes to the grid square where most cells that no group
covers yet lie within 20 um, and groups are added until every cell is covered.
Detailed placement then places the groups with every release 1.0 cell locked.
13 spare cells moved more than 12 rows, the farthest 4.9 um
(``spare_31_flop_1``), and each group spans at most 4.2 x 3.8 um. The place
stage's log gives every logic cell within 21.2 um of a group's centre.

The group centres, the mean of their cells' places in the final DEF, are given
below in um.

===== ======= ======= ===== ======= =======
Group x       y       Group x       y
===== ======= ======= ===== ======= =======
00    127.4   97.6    18    122.5   82.2
01    67.5    122.6   19    142.3   102.4
02    122.3   57.5    20    72.4    2.5
03    192.0   117.6   21    32.4    22.5
04    122.5   132.3   22    72.4    52.5
05    92.2    112.5   23    202.3   122.3
06    51.9    102.8   24    163.1   147.7
07    172.4   92.7    25    141.4   57.3
08    126.9   22.4    26    175.3   76.7
09    156.8   132.3   27    113.8   17.6
10    82.8    32.7    28    36.9    102.1
11    87.3    147.4   29    122.8   150.8
12    197.3   137.5   30    172.4   7.4
13    17.2    92.8    31    52.6    142.8
14    52.3    137.4   32    197.4   62.5
15    212.4   92.5    33    17.4    147.5
16    87.3    87.8    34    22.3    52.5
17    172.7   42.7    35    197.4   142.5
===== ======= ======= ===== ======= =======

Release 1.2 uses twelve spare cells, five of group 06, three of group 14 and
four of group 31 (section 15.3). The table gives the cells left after it for
later changes. Groups 06, 14 and 31 keep their tie cells, which still hold the
unused cells' inputs.

=============== ========== ========== ==========
Cell            Placed     Used       Left
=============== ========== ========== ==========
NAND2           72         1          71
NOR2            72         4          68
inverter        72         2          70
buffer          36         0          36
AOI22           36         1          35
OAI22           36         0          36
AO22            36         1          35
XOR2            36         0          36
scan flop       72         3          69
all but ties    468        12         456
=============== ========== ========== ==========

14.7 Sign-off
-------------

Release 1.1 has a sign-off configuration of its own,
``clarinet_srs_eco1.toml``, run in ``build/eco1``. It includes the limits file
and the block settings of release 1.0's configuration, so the limits are the
same, and adds a ``[frozen]`` table that compares the final layout with release
1.0's final DEF (``build/release1_0/6_final.def``). The table keeps the items
below.

============= =========================================================
Item          Held against release 1.0
============= =========================================================
ports         the port list
placement     no release 1.0 cell moved or removed
pins          the pin shapes
pin_order     the edge and order of the pins
outline       the die and the core
============= =========================================================

The frozen check counts no fill cell as moved or removed, so the table needs no
``except`` entry. The table leaves out the netlist, the logic and the clock
tree, because the clear adds logic and nine clock sinks, and the base layers,
because new cells take sites that release 1.0 had filled. A later metal-only
change, which keeps every cell and the fill in place, can keep the base layers
too. The spare groups draw no structure finding, so the
configuration has no ``[[allow]]`` entry. Sign-off fails an ``[[allow]]`` name
that matches no finding, and a first form of the configuration that listed
``spare_*`` under constant_output and unread_input failed for that reason.

Timing is compared with release 1.0 below. Run timing2 ran the timing group of
sign-off alone on the release 1.1 layout, and the flow's figures come from its
own extraction in the finish stage of the ECO build. The release 1.0 figures are
those of run release1.

=================================== =============== =============== ==========
Figure                              Release 1.0     Release 1.1     Limit
=================================== =============== =============== ==========
setup slack, func SS                +32.0 ps        +31.9 ps        0
hold slack, func FF                 +11.5 ps        +9.4 ps         0
port skew, ``clk``, SS / FF         10.3 / 12.5 ps  10.1 / 12.4 ps  47.05 ps
clock slew at TT                    29.9 ps         29.9 ps         60 ps
mean ``clk`` arrival at SS                          0.242 ns
setup slack, flow extraction                        +23.0 ps        0
hold slack, flow extraction                         +9.6 ps         0
=================================== =============== =============== ==========

Sign-off's DRC checks the deck on 77 of the die's 384 windows in each run (24 x
16 windows of 9.585 um), drawn towards the densest, and its ``--seed`` option
draws others. The ECO touched 154 windows, those that hold a new cell or a wire
of a net that was routed again. ``scripts/eco_windows.py`` lists them from the
final DEFs of both releases and fails while one of them is not among the windows
that the given DRC runs checked, so the DRC of release 1.1 is complete only once
its runs together cover all 154.

15. Release 1.2 ECO
===================

Release 1.2 adds configuration active, ``STATUS`` bit 5 (interface document,
sections 4.2, 5.2, 6.1 and 6.2), as a metal-only change to the routed database
of release 1.1. Twelve spare cells of section 14.6 build it, and no cell, fill
included, is added, removed, moved or resized.

15.1 RTL
--------

``srs_config`` gains the register ``cfg_active``, cleared by the compute reset
and set when ``copy`` loads the active configuration. ``srs_ring`` reads it
through ``u_active_sync``, an ``srs_sync`` instance with no reset, and returns
it in bit 5 of ``STATUS``. The RTL is written so that the spare cells can build
it: a register at the crossing, so that the ring domain samples no glitch, and
a synchronizer of plain flops, since the spare flops have no reset pin. The
ring reset needs no hold on it, because its minimum length of eight cycles
refills both stages.

15.2 Build
----------

Releases 1.0 and 1.1 are rebuilt as before, and their final DEFs must have the
sha256 of runs release1 (5fd8ae98710f8df5) and release1_1 (f028a4b4040314ba).
The patches of release 1.2, ``eco2_rtl.patch``, ``eco2_tests.patch`` and
``eco2_checks.patch``, are applied after those of release 1.1 to a second copy
of the checkout in ``build/eco2``, where ``build/release1_1`` stands for the
release 1.1 layout. The stages run there.

=============== ==================== ==========================================
Stage           Script               Work
=============== ==================== ==========================================
eco2_1_netlist  ``eco2_netlist.tcl`` rewires the spare cells, clock, scan
                                     enable and scan chains, and names every
                                     spare and net that it uses or cuts
eco2-equiv                           proves the rewired netlist equal to the
                                     release 1.2 RTL before any routing
eco2_2_route    ``eco2_route.tcl``   routes the 29 changed nets again on M2 to
                                     M4, with every other net held
6_final         ``finish.tcl``       release 1.0's finish stage: fill (none
                                     added), extraction, timing and drop
=============== ==================== ==========================================

The proof pairs registers by name, so it reads a copy of the netlist in which
the three used spare flops carry the names that synthesis gives
``u_config.cfg_active`` and the two stages of ``u_ring.u_active_sync``. A
first run on the netlist as it stands ended undecided, with no relation found
between the registers.

15.3 Logic
----------

The compute side is the next state ``cfg_active = NOT reset AND (load OR
cfg_active)``, where load is the AND of the two nets that feed the gate of
``commit_apply``'s next state. The ring side ORs the status bit into one term
of the next value of ``ring_out_data[5]``. The term joins the last gate of that
bit unchanged whenever the node does not execute a read of address 0x001, so
only such a read sees the new bit. The decode of address 0x001 with no bypass
(a response, a write or a node count above 0) is taken from three nets of the
existing decode and one net that equals the bypass whenever the address is
0x001. The equivalence proof covers these claims. The table gives each spare
cell that the change uses.

===================== ========================= ==============================
Spare cell            Function                  Inputs
===================== ========================= ==============================
``spare_06_flop_0``   ``u_config.cfg_active``   next state, ``clk`` leaf 32
``spare_06_inv_0``    ``cfg_active``            the flop's QN
``spare_06_aoi22``    NOT (load OR active)      ``_16324_``, ``_16325_``,
                                                ``cfg_active`` twice
``spare_06_nor2_0``   next state                reset copy ``net2296``
``spare_31_flop_0``   synchronizer stage 1      ``cfg_active``, ``ring_clk``
                                                leaf 50
``spare_31_inv_0``    stage 1                   stage 1's QN
``spare_31_flop_1``   synchronizer stage 2      stage 1, ``ring_clk`` leaf 50
``spare_06_nor2_1``   address, upper bits       ``_16043_``, ``_16017_``
``spare_14_nor2_0``   address, lower bits,      ``_16031_``, ``_21102_``
                      no bypass
``spare_14_nand2_0``  NOT status read           both NOR2 outputs
``spare_31_nor2_0``   status bit to the data    status read, stage 2's QN
``spare_14_ao22``     data term of bit 5        ``_21403_`` twice, status bit
===================== ========================= ==============================

Every input of a used spare leaves its group's tie net, and the 492 unused
spares keep theirs. The spare flops take the clock from leaves of their own
domain's tree that already clock flops near them: ``clknet_leaf_32_clk``, with
15 flops, and ``clknet_leaf_50_ring_clk``, with one. Scan enable comes from copies of ``scan_en`` that drive scan-enable pins
nearby (``net2274`` and ``net2928``). ``cfg_active`` joins chain 0 behind
``u_config.u_drop_bseq_mapped.value[8]``, a flop of its own leaf, since a first
place behind a flop of an earlier gated leaf left 6.3 ps of hold on its scan
input at the flow's extraction. The two stages join chain 7 ahead of
``u_ring.map_entry[32][5]``, in order, so that no chain ends on a first stage.
Chain 0 grows to 1,492 flops and chain 7 to 807.

15.4 Routing
------------

Every changed net lay on M1 to M4 in release 1.1, the tie nets of groups 06,
14 and 31 included, and the nets were chosen so. The route stage sets the
global router's layers to M2 to M4, makes every other signal net special for
the detailed router, routes the changed nets with M4 as the top layer and makes
the held nets ordinary again. The router routes anew every net with wire above
its top layer, so a first run without the held nets routed 6,241 nets again
and left 26,221 violations, and a second with M7 as its top layer kept the
other nets but took the changed ones up to M7. With the held nets the route
ends with no violation. M5 to M9 and the vias V4 to V8 therefore keep release
1.1's shapes, and sign-off's frozen check holds them.

15.5 Sign-off
-------------

Release 1.2 has a sign-off configuration of its own,
``clarinet_srs_eco2.toml``, run in ``build/eco2``. It includes the limits file
and block settings of the earlier releases, so the limits are the same, lists
the new crossing as a synchronizer from ``spare_06_flop_0``, and adds a
``[frozen]`` table against release 1.1's final DEF
(``build/release1_1/6_final.def``) with the four cell figures as goals of at
most 0.

============= =========================================================
Item          Held against release 1.1
============= =========================================================
ports         the port list
placement     no cell moved or removed
base_layers   the same cells in the same places, fill included
pins          the pin shapes
pin_order     the edge and order of the pins
outline       the die and the core
layers        every wire, via and fill shape on M5, M6, M7, M8, M9 and
              the vias V4, V5, V6, V7 and V8
============= =========================================================

The lock check does not apply in the tree, so ``make signoff`` also runs the
configuration's lock check at the project's root, where the locked files are
found. Run eco2 gives the figures below beside run release1_1's. Sign-off's
equivalence check pairs the spare flops with the RTL registers unaided.

=================================== =============== =============== ==========
Figure                              Release 1.1     Release 1.2     Limit
=================================== =============== =============== ==========
setup slack, func SS                +31.9 ps        +31.9 ps        0
hold slack, func FF                 +9.4 ps         +9.4 ps         0
port skew, ``clk``, FF              12.5 ps         12.5 ps         47.05 ps
insertion delay, SS (own check)     320.1 ps        320.1 ps        350 ps
static IR drop, VDD                 0.48%           0.48%           2%
cells added, removed, resized,      717, 0, 0, 0    0, 0, 0, 0      0 each
moved                                                               (1.2)
nets routed again                   504             29
lines / branches covered            97.1% / 93.5%   97.1% / 93.5%   90% / 90%
setup / hold, flow extraction       +23.0 / +9.6 ps +23.0 / +9.6 ps 0
=================================== =============== =============== ==========

The change touched 13 DRC windows, in columns 4 and 5 and rows 9 to 15, by
rerouted nets alone. ``make eco2-drc`` runs sign-off's DRC with seeds 39 and
84, which with the whole run's own draw check all 13, and
``scripts/eco_windows.py`` fails while one is left out.

16. Release 1.3 power recovery
==============================

Release 1.3 recovers standard-cell power on release 1.2's routed database
without a change of function, placement or clock tree. Cells change threshold
flavour where their paths have the slack for it, and cells of drive x3 and up
step down in drive in place. The function, the RTL and the tests are release
1.2's, and release 1.2's database is rebuilt by make and checked by its DEF
hash (sha256 ``ae7103df46d2782c``) before the change.

16.1 Analysis
-------------

``scripts/power_breakdown.py`` reports the standard-cell power of a routed
layout at TT for the three loads of the views' activity runs, by group, by
unit and by cell class, and the leakage by flavour at TT and at SS (0.63 V,
100 C), from the final netlist and its extracted SPEF. The view build runs it
on each release, so every figure before and after comes from the same method.
Release 1.2 at full load gives the split below.

================================== ======= =========== ======
Class                              Cells   Power (mW)  Share
================================== ======= =========== ======
clock tree buffers and inverters   364     4.00        20.4%
clock gates                        1,778   1.76        9.0%
flops                              11,247  6.08        31.0%
combinational logic                21,071  4.96        25.3%
buffers and inverters off the tree 12,380  2.81        14.3%
================================== ======= =========== ======

Leakage is 0.5% of full-load power at TT, but 733 uW at SS, of which LVT cells
give 436 uW and SLVT cells, 8.3% of the cells, 266 uW. Dynamic power is where
the full-load target lies: the flops' clock pins and internal nodes draw 5.25
mW of internal power, and the off-tree buffers draw mostly switching power of
their wires. The recovery may therefore touch the flops, the logic and the
buffers off the tree. The clock tree's buffers and inverters and the clock
gates keep their cells, so that insertion delay (at most 350 ps) and port skew
keep their figures. Spare cells keep theirs, so that the spare inventory of
section 14.6 stands. Taps, fill and decaps have no Liberty view and carry no
power in the analysis.

16.2 Settings
-------------

``flow/eco3_recover.tcl`` sets these values at its top.

===================== ========= ===============================================
Setting               Value     Reason
===================== ========= ===============================================
setup floor, SS       15 ps     room for later ECOs; the flow's timer reads
                                release 1.2's worst path 9 ps below sign-off,
                                so the floor errs on the safe side
hold floor, FF        5 ps      flat timing at the top reads hold 4 to 6 ps
                                worse than the block alone
flavour order         RVT, LVT  slowest first; SLVT cells fall back to LVT
class order           flops,    flops carry most LVT leakage and internal
                      SLVT, LVT power; SLVT cells leak most per cell
resized drives        x3 and up x1 and x2 cells save little per net routed
output slew           1.5 times the fanout's internal power grows with its
                                input slew
===================== ========= ===============================================

A cell takes the slowest flavour at which the worst path through each of its
pins keeps the setup floor at SS and the hold floor at FF, and at which the
design's worst setup and hold slack keep them too, since a slower edge also
reaches paths that merge with the cell's own at a later gate. Flops are judged
by the same rule, so the launch, capture and hold slack of each flop decides
its flavour: 11,152 of the 11,247 flops take RVT. Timing is read on release
1.2's extracted wires, since a flavour swap changes no wire.

A downsized cell keeps its origin and steps to the smallest drive of its family
that is no wider and keeps both floors and the slew rule. Only cells whose nets
lie on M1 to M4 qualify, so that M5 and above keep release 1.2's shapes.
``flow/eco3_route.tcl`` takes up the wires of their nets and routes them again
on M2 to M4 with every other net held, and the finish stage fills the gaps as
the flow fills. On the new extraction, a swapped cell whose paths fell below a
floor takes its old flavour back, and the stage fails if any changed cell or
endpoint is left under 15 ps.

16.3 Results
------------

The table gives the changes of run eco3.

====================== ======= ===============================================
Change                 Cells   Detail
====================== ======= ===============================================
flops, LVT to RVT      11,152  95 flops keep LVT; 7 went back after routing
logic, LVT to RVT      3,056
logic, SLVT to RVT     1,982
logic, SLVT to LVT     640     1,333 SLVT cells stay
downsized              655     583 buffers, 72 inverters; 1,677 cells left out
                               with a net above M4
====================== ======= ===============================================

The power breakdown of each release's views gives the figures below. Full-load
power at TT falls by 0.61 mW (3.1%), mostly in the flops (0.33 mW) and the
logic (0.23 mW), and leakage at SS falls by 64%. The idle and quarter loads
are 6.3% and 36.7% of the new full load.

=================================== ============ ============ ============
Figure                              Release 1.2  Release 1.3  Target
=================================== ============ ============ ============
standard cells, full load, TT       19.60 mW     18.99 mW     19.01 mW
flops, full load, TT                6.08 mW      5.75 mW
leakage at SS, all cells            733 uW       262 uW       440 uW
leakage at SS, LVT / RVT / SLVT     436 / 31 /   113 / 82 /
                                    266 uW       66 uW
cells LVT / RVT / SLVT              20,264 /     6,696 /
                                    23,176 /     39,366 /
                                    3,955        1,333
=================================== ============ ============ ============

The endpoint slack histogram at SS, on the flow's extraction, is below. No
endpoint lies within 15 ps of zero before or after.

=============== ============ ============
Setup slack     Release 1.2  Release 1.3
=============== ============ ============
under 0 ps      0            0
0 to 15 ps      0            0
15 to 30 ps     17           1,560
30 to 50 ps     103          1,365
50 to 100 ps    1,335        5,240
100 to 200 ps   8,394        9,660
200 ps and over 29,363       21,387
=============== ============ ============

16.4 Sign-off
-------------

Release 1.3 has a sign-off configuration of its own,
``clarinet_srs_eco3.toml``, run in ``build/eco3``. It includes the limits file
and block settings of the earlier releases, keeps release 1.2's crossing entry,
and adds a ``[frozen]`` table against release 1.2's final DEF
(``build/release1_2/6_final.def``) with cells added, removed and moved as goals
of at most 0. Cells resized and nets rerouted are recorded. The fill cells
that fill the downsized cells' gaps are not counted as added cells.

============= =========================================================
Item          Held against release 1.2
============= =========================================================
ports         the port list
logic         the same logic, sizes and flavours aside
clock_tree    the clock tree's cells, places and sinks
placement     no cell moved or removed
pins          the pin shapes
pin_order     the edge and order of the pins
outline       the die and the core
layers        every wire, via and fill shape on M5, M6, M7, M8, M9 and
              the vias V4, V5, V6, V7 and V8
============= =========================================================

``base_layers`` is left out, since a flavour swap changes the threshold
implants and a downsized cell the base layers under it. The lock check does
not apply in the tree, so ``make signoff`` runs the lock check of every
configuration at the project's root. Sign-off's DRC samples 77 of the die's
384 windows, and a flavour swap changes the implants in nearly all of them,
so ``make eco3-drc`` runs seeded sign-off DRC as for release 1.2 and, through
``make eco3-drc-compare``, the flow's deck over the whole die of both releases,
compared rule by rule. That deck checks the implant layers
only for overlap (rule ``VT.AUX.2``) and has no width or spacing rule for
them.

Run eco3 gives the figures below beside run eco2's; run release1_3, from a
clean checkout of commit f556dee, gives the same layout and figures.

=================================== =============== =============== ==========
Figure                              Release 1.2     Release 1.3     Limit
=================================== =============== =============== ==========
setup slack, func SS                +31.9 ps        +17.6 ps        0
hold slack, func FF                 +9.4 ps         +14.4 ps        0
port skew, ``clk``, FF              12.5 ps         12.5 ps         47.05 ps
insertion delay, SS (own check)     320.1 ps        320.1 ps        350 ps
static IR drop, VDD                 0.48%           0.48%           2%
SLVT share (own check)              8.3%            2.8%            28%
idle / quarter of full load         6.5% / 36.8%    6.3% / 36.7%    15% / 40%
cells added, removed, moved         0, 0, 0         0, 0, 0         0 each
cells resized                       0               17,366
nets routed again                   29              952
=================================== =============== =============== ==========

17. 1.2 GHz speed grade
=======================

The 1.2 GHz grade is release 1.2's block closed at a ``clk`` period of 833 ps at
SS. It keeps release 1.2's function, outline and pins, and its layout is built
anew from a synthesis at the grade's clock. The plan below rests on release
1.2's routed layout (run record release1_2), timed at the grade's clock.

17.1 Targets
------------

The grade's targets are listed below. Every other limit is release 1.2's.

=============================== ========================= ========================
Item                            Release 1.2               1.2 GHz grade
=============================== ========================= ========================
``clk`` period at SS            941 ps (1.0625 GHz)       833 ps (1.2 GHz)
setup / hold uncertainty        28 / 8 ps                 28 / 8 ps
on-chip variation derate        5%, SRAMs a further 10%   5%, SRAMs a further 10%
ingress / egress port delay     330 / 470 ps              330 / 470 ps
ring port delay                 4 ns                      4 ns
insertion delay at SS           at most 350 ps            at most 350 ps
SLVT share of cells             at most 28%               at most 28%
standard cells, full load, TT   19.60 mW (result)         at most 22.1 mW
standard-cell leakage, SS       733 uW (result)           at most 733 uW
function, outline and pins      release 1.2               as release 1.2
=============================== ========================= ========================

The full-load target is release 1.2's figure scaled by 1200/1062.5, so the
grade spends no more energy a region. Both power figures come from the power
breakdown of the hand-off views, as release 1.3's, whose script fails above
these limits in the grade's view build.

17.2 Release 1.2 at 833 ps
--------------------------

``scripts/grade_budget.tcl`` times a routed layout at SS with a copy of the
functional constraints at the trial period, read as sign-off reads them (tree
built, ``scan_en`` held at 0), and fails when a driver with loads has no
extracted wire. It lists every setup endpoint below 0 ps by unit (the
top-level instance) and path type, and writes the budgets of section 17.3 and
the trial of section 17.5.

The histogram below is this script's reading of release 1.2's routed layout
(run record release1_2) with the flow's extraction, and at 833 ps also with
OpenROAD's extraction, which sign-off uses.

=============== ============ ============ ====================
Setup slack     941 ps       833 ps       833 ps, OpenROAD RC
=============== ============ ============ ====================
under 0 ps      0            777          650
0 to 15 ps      0            264          295
15 to 30 ps     10           205          231
30 to 50 ps     103          177          201
50 to 100 ps    523          325          335
100 to 200 ps   1,066        2,634        2,436
200 ps and over 23,745       21,065       21,299
worst           +23.4 ps     -84.6 ps     -76.1 ps
=============== ============ ============ ====================

Each column counts 25,447 endpoints. The worst slack at 941 ps is within
0.4 ps of the +23.0 ps that run eco3 records for release 1.2 on the flow's
extraction. Run eco3's histogram (section 16.3) counts 39,212 endpoints,
because the flow leaves ``scan_en`` free and so times the scan inputs too.
Read that way, this script counts 38,475, with 10, 103 and 1,452 in the 15 to
30, 30 to 50 and 50 to 100 ps bins against the record's 17, 103 and 1,335. The
rest of the difference lies between the two timers and was not traced.

17.3 Budgets at 833 ps
----------------------

The budgets of section 9 are recomputed below from the worst path of each kind
on release 1.2's routed layout (run record release1_2) at 833 ps, with the
flow's extraction. Figures are in ps and carry the derates. Start is the
clock-to-output of the launching register or macro, and skew is the capture
clock, with its reconvergence credit, less the launch clock. The slack is
805 ps (period less setup uncertainty) plus skew less the other figures.

=================================== ====== ====== ====== ====== ====== ====== =======
Path                                Levels Start  Logic  Wires  Setup  Skew   Slack
=================================== ====== ====== ====== ====== ====== ====== =======
IFFT delay macro to write register  15     239.8  551.1  2.2    29.9   +49.4  +31.4
LS multiplier, first stage          18     64.8   764.6  3.5    24.1   -14.6  -66.7
LS multiplier, second stage         20     89.1   665.2  4.3    25.0   -17.1  +4.4
accumulator add and saturation      12     84.2   513.5  14.3   36.2   -23.5  +133.3
accumulator operand read            5      70.4   247.1  2.1    17.6   -21.1  +446.7
history SRAM address                13     74.5   653.0  16.4   50.0   -59.2  -48.1
history SRAM chip enable            14     83.0   617.1  6.4    50.0   -50.5  -2.0
IFFT delay macro write data         21     80.3   600.8  3.6    50.0   -64.7  +5.5
history SRAM read data              15     239.8  483.7  7.7    23.4   +0.2   +50.5
=================================== ====== ====== ====== ====== ====== ====== =======

The other SRAM inputs keep at least 159.0 ps (corner-turn chip enable), and the
other SRAM outputs at least 418.7 ps (corner-turn read data). Placed logic is
far slower than section 9 estimated. Without the derate, the IFFT first stage
takes 527 ps of logic and wire against 305 ps, so its 312 ps margin at 941 ps,
or 204 ps at 833 ps, is 31 ps. The first LS multiplier stage takes 728 ps
against 500 ps, and the accumulator add 489 ps against 320 ps. Wires are 2 to
16 ps of these paths, so each is bound by its logic.

The port paths are given below in the terms of section 9.1. Inside is 833 ps
less the outside delay and the 28 ps uncertainty, and used is inside less the
slack. The delays count from a reference register near the mean clock arrival,
at 260.5 ps on this layout, so insertion delay itself costs nothing, but a
port register or gate clocked before the reference loses the difference on its
inputs. The clock column gives that arrival.

=========================== ======= ====== ====== ======== ======
Port path                   Outside Inside Used   Slack    Clock
=========================== ======= ====== ====== ======== ======
west inputs to registers    330     475    505.7  -30.7    229.7
west output                 330     475    374.9  +100.1   255.0
east input to report gate   470     335    344.4  -9.4     190.6
east outputs                470     335    253.8  +81.2    255.0
=========================== ======= ====== ====== ======== ======

17.4 Endpoints short of 833 ps
------------------------------

The 777 endpoints below 0 ps of release 1.2's routed layout (run record
release1_2) at 833 ps, with the flow's extraction, fall into the groups below.
The clock column is the median of capture less launch clock arrival over the
group's register starts, without the reconvergence credit.

================= ====================== ==== ====== ====== ====== ==========================================
Unit              Path type              Ends Worst  Median Clock  Paths
================= ====================== ==== ====== ====== ====== ==========================================
``u_ifft``        register to register   652  -84.6  -31.8  -48.2  butterflies of stages 2 and 3 into their
                                                                   registers, from the index registers of
                                                                   stage 1 and twiddle 2 (486), and twiddle
                                                                   multipliers 2 and 4 (166)
``u_back_end``    register to register   55   -80.4  -24.5  -38.6  shift separation, mostly squarer products
                                                                   (37), report queue head to the history's
                                                                   pending flags (14), others (4)
``u_ls_estimate`` register to register   52   -66.7  -42.4  -46.4  first LS multiplier stage
``u_back_end``    register to SRAM input 15   -48.1  -27.5  -65.9  report queue head to history SRAM address
                                                                   and chip enable
``u_ingress``     input port to register 2    -30.7  -13.7         ``s_axis_tvalid`` to ``ready`` and
                                                                   ``count``
``u_back_end``    clock-gate enable      1    -9.4   -9.4          ``m_axis_tready`` to the report's gate
================= ====================== ==== ====== ====== ====== ==========================================

With OpenROAD's extraction the same six groups hold 650 endpoints. With
``scan_en`` free, as the flow reads the constraints, 28 more fall short by up
to 9.9 ps. They run from ``scan_en`` to the scan enables of 18 ring registers
and 9 ring clock gates, which the crossing bound limits to one compute period,
and to the LS estimate's unit gate. Sign-off does not time them in functional
mode.

17.5 Closure
------------

The script also tries threshold alone. For six rounds, every logic cell on the
worst path of each endpoint below 0 ps takes its SLVT twin, with flops, clock
gates and hold buffers kept and the wires unchanged. On release 1.2's routed
layout (run record release1_2) at 833 ps this swaps 2,079 cells, raises the
SLVT share from 8.3% to 12.7%, and leaves 112 endpoints at down to -41.3 ps,
98 in ``u_ifft`` and 14 in the LS multiplier. Hold at FF was not checked in
the trial. Each group is expected to close as given below.

===================== ================================ =============================================
Group                 Closure                          Reason
===================== ================================ =============================================
``u_ifft`` stages 2   clock arrival, synthesis at the  The stage-1 index registers that start 390 of
and 3                 grade's clock                    these paths are clocked at 290 ps, 70 ps after
                                                       the register they feed on the median path.
                                                       The select fans out to 36 loads ahead of
                                                       adders whose carries ripple through
                                                       full-adder cells. The trial leaves 37 ends.
``u_ifft`` twiddles   synthesis at the grade's clock,  The partial products take 17 levels with 8 ps
                      SLVT by slack                    of wire. The trial leaves 61 ends.
``u_back_end``        SLVT by slack                    The trial closes all 55.
register to register
``u_ls_estimate``     synthesis at the grade's clock,  The first stage takes 765 ps of logic in 18
                      SLVT by slack                    levels. The trial leaves 14 ends.
history SRAM inputs   SLVT by slack, sizing            The trial closes all 15. Each address bit ends
                                                       in release 1.1's clear gate, an x1 cell that
                                                       drives the macro pin in 74 ps. A later macro
                                                       clock is bounded by the history read data
                                                       (+50.5 ps) and the macros' 50 ps hold.
``u_ingress`` ports   clock arrival                    The ingress registers are clocked 31 ps before
                                                       the reference, and six of the path's 12 cells
                                                       are hold buffers. The trial also closes both.
report gate enable    sizing                           ``m_axis_tready`` reaches the gate through an
                                                       x1 inverter driving ten loads at 141 ps slew.
===================== ================================ =============================================

Placement is no lever here, because these paths carry 2 to 33 ps of wire.
Release 1.2 uses 320.1 ps of the 350 ps insertion cap, so clock arrival can
move the named registers earlier but the latest sinks only about 30 ps later.

17.6 Implementation settings
----------------------------

The grade is built by release 1.0's flow in a tree of its own, with release
1.1's and 1.2's patches and a third that sets the clock to 833 ps (in the
functional constraints, ``design.json`` and the four-state bench). The
settings that differ from release 1.0's flow are listed below, one place per
stage, and they all stand in ``flow/grade1200.mk``. Nothing else of the flow
changes, and releases 1.0 to 1.3 rebuild with their DEF hashes.

=============== ================================ ============================================
Stage           Setting                          Reason
=============== ================================ ============================================
synthesis       constraints at 833 ps            The adders and multipliers of the IFFT, the
                                                 LS estimate and the shift separation are
                                                 built for the shorter cycle, with SLVT where
                                                 synthesis needs it (13.5% of its cells).
floorplan       every signal pin from release    The grade drops into release 1.3's place with
                1.3's final DEF (``PIN_DEF``)    the same LEF. Outline, SRAM row, rows and
                                                 grid are computed as before and come out the
                                                 same.
placement       spare groups as section 14.6     Later changes to the grade can be metal-only.
                (``SPARE_GROUPS``), held once    The groups are placed after timed placement
                legal                            from the bins of section 14.6, join no chain,
                                                 and are held after legalisation, since
                                                 nothing pulls them towards their logic.
tree, routing   setup repair 20 ps above the     The recovery of section 16 swaps a cell only
                target (``SETUP_MARGIN``), in    while the design's worst setup slack keeps
                place of 10 and 5 ps             its 15 ps floor. With the stock margins the
                                                 first layout with release 1.3's pins ended
                                                 at +12.7 ps, and the recovery swapped
                                                 nothing.
recovery        section 16's stages and floors   Leakage and internal power as in release
                on the grade's routed layout     1.3.
=============== ================================ ============================================

The recovery's routed check was mended on the grade's first build. A swap
that it takes back keeps the cell's downsized drive, whose pins the new wires
reach, and a downsized cell under a floor steps to a faster flavour (design
review, finding 2.0-3). Release 1.3's final DEF is unchanged by both.

Clock arrival and sizing were not set by hand. Synthesis at the grade's clock
and the flow's own repair closed every group of section 17.4, so the tree
keeps section 9.5's plan and the insertion cap.

17.7 Results
------------

The grade's first build (run record grade1, commit 451e3fc) gives the figures
below, and release 2.0 from a clean checkout (run record release2_0, commit
0ecdda5) gave the same layout and figures. Timing is sign-off's, and power comes from the breakdown of the
hand-off views.

================================ ============== ==================== ==========================
Figure                           Release 1.3    1.2 GHz grade        Target of the grade
================================ ============== ==================== ==========================
setup slack at SS                +17.6 ps       +14.2 ps             0 ps or more
hold slack at FF                 +14.4 ps       +10.1 ps             0 ps or more
clock insertion, largest         320.1 ps       310.4 ps             350 ps at most
placed cells                     47,395         48,956               (size check)
logic cells from synthesis       39,092         39,673               (size check)
SLVT share                       2.8%           5.2%                 28% at most
flops behind clock gates         98.4%          98.4%                90% at least
standard cells, full load, TT    18.99 mW       22.01 mW             22.1 mW at most
standard-cell leakage, SS        262 uW         337 uW               733 uW at most
idle and quarter load, of full   6.3%, 36.7%    6.0%, 36.3%          15% and 40% at most
spare groups                     36             39                   (section 14.6)
================================ ============== ==================== ==========================

Before the recovery the grade's layout kept at least 50 ps of setup slack on
every endpoint in the flow's timer (worst +51.3 ps), and 17.5% of its cells
were SLVT. The recovery swapped 20,361 cells and downsized 1,098, and its
leakage at SS fell from about 1,086 uW (design review, finding 2.0-R1) to 337
uW. The full-load margin is 0.09 mW. Sign-off reads the worst setup path 0.8
ps below the flow's timer (+14.2 against +15.0 ps), so the recovery's 15 ps
floor leaves about 14 ps at sign-off. The own power check, which reads the flow's extraction instead of the
views', gives 22.24 mW for the same layout.

Downsizing also the 1,921 cells whose nets run above M4, with their nets
routed again up to M7, was tried on the same layout: 2,333 cells were
downsized, but 549 swaps went back after routing, and the own power check
read 22.30 mW, 0.05 mW more. The grade keeps release 1.3's rule.

Every logic cell lies within 29.7 um of a spare group, against 21.2 um in
release 1.1. The groups are placed before the port buffers and the design
repair, and the farthest cells are such buffers (design review, finding
2.0-R5).

17.8 Sign-off
-------------

The grade's configuration ``signoff/clarinet_srs_1200.toml`` includes its
locked limits, which equal release 1.0's but for the 833 ps period, and the
block file. Its frozen table starts from release 1.3's final database and
keeps the ports, pins, pin order and outline, so the grade drops into release
1.3's place with the same LEF. The whole run of grade1 passed 27 checks, the
frozen check among them, and failed on mutants alone, at 25 of 30 with the
survivors of releases 1.0 to 1.3. The pending row
``clarinet_srs_1200:mutants:all`` carries that figure.

18. Compact derivative
======================

The compact derivative carries release 1.2's function at 1.0625 GHz in an
outline 17.5% smaller than release 1.3's. The SoC carries eight instances of
the block, so the outline counts eight times. The derivative is a product of
its own, with its own outline, pin places and LEF, laid out from synthesis
beside release 1.3 and the 1.2 GHz grade. Its one RTL change is the 256x128
memory wrapper, which is built from two ``fakeram_256x64`` halves.

18.1 Targets
------------

The derivative's targets are listed below. Every other requirement is release
1.3's, and its limits file equals release 1.0's but for the macro power table
and the die area.

=============================== ========================= =========================
Item                            Release 1.3               Compact derivative
=============================== ========================= =========================
die                             230.04 x 153.36 um        208.98 x 139.32 um
die area                        35,279 um2                29,115 um2 (29,116 at most)
rows                            552                       500
256x128 memories                ``fakeram_256x128``       two ``fakeram_256x64``
``clk`` period at SS            941 ps                    941 ps
setup / hold uncertainty        28 / 8 ps                 28 / 8 ps
insertion delay at SS           at most 350 ps            at most 350 ps
standard cells, full load, TT   18.99 mW (result)         at most 19.01 mW
standard-cell leakage, SS       262 uW (result)           at most 440 uW
spare-group reach               21.2 um (release 1.1)     at most 21.2 um
macro paths after recovery      (no floor)                65 ps where they had it
pin sides                       west, east, north         as release 1.3
=============================== ========================= =========================

Both power figures come from the power breakdown of the hand-off views, whose
script fails above these limits in the derivative's view build.

18.2 Outline and area
---------------------

Release 1.0 placed 17,936 um2 of cells and macros at its floorplan (run record
rtl_freeze). At 65% starting utilization that needs a core of 27,594 um2. With
the 1.5:1 shape and the 2.16 um margin of section 8.1, 500 rows give a core of
204.66 x 135.00 um (27,629 um2) in a die of 208.98 x 139.32 um (29,115 um2).

The derivative's own floorplan, counted the same way, is given below. It
holds release 1.1's and 1.2's logic, since its RTL is release 1.2's, and the
spare groups that placement adds (section 18.10). The figures are those of run
compact7.

=============================================== =============
Item                                            Area (um2)
=============================================== =============
cells at floorplan, scan flops, taps, end caps  7,649.8
14 x ``fakeram_256x64`` (16.72 x 42.00 um)      9,831.4
``fakeram7_256x32`` (8.36 x 42.00 um)           351.1
``fakeregfile_32x46`` (6.08 x 16.80 um)         102.1
total at floorplan                              17,934.4
starting utilization of 27,629 um2              64.9%
56 spare groups of 1.881 um2, at placement      105.3
total with the spare groups                     18,039.7
utilization with the spare groups               65.3%
=============================================== =============

After placement, 7,898 um2 of movable cells stand in 16,152 um2 of rows, a
density of 49% before the tree and the repairs. Release 1.0 placed 7,729 um2 in
22,230 um2 of rows (35%).

18.3 Memory split
-----------------

Each of the seven 256x128 memories (four in the corner turn, three in the hop
history) is a pair of ``fakeram_256x64`` halves. The low half holds bits 63 to
0 and the high half bits 127 to 64. Both take the same clock, address, chip
enable and write enable, so they are read and written together, and a write
returns the old word from both. The wrapper keeps its module name and ports, so
no other RTL changes. The halves are ``u_macro_lo`` and ``u_macro_hi`` inside
each wrapper (``u_corner_turn.g_sram[2].u_sram.u_macro_hi``, for example).

The halves have the same pin names, pin side (west edge, M4), clock-to-output
and setup figures as the 256x128, and half its area at half its height. The
limits charge each half 1.5 mW, half of a 256x128's 3 mW. The kit's Liberty
view of a half, however, carries the whole 256x128's clock energy (1.345 pJ an
edge) and leakage (128.9 uW), so each half draws as much as a 256x128 from
its own view (section 18.7). Each half has 139 signal pins on its 42 um edge,
3.31 pins a micron against the 256x128's 3.18 (267 on 84 um).

18.4 Macro rows
---------------

The 16 macros stand in two rows, one on the core's south edge and one on its
north edge, with the logic band between them. Every macro's signal pins face a
channel, and the two halves of one memory face each other across the same
channel, where their shared address and control pins meet. Each macro's clock,
address and control pins lie at the end of its edge that faces the band, so
the south row is placed as drawn (R0, MY) and the north row flipped (MX,
R180). A clock pin at the far end of a channel hangs a long stub on the tree
branch that it joins: in run compact2, with the south row flipped the other
way, the history branch came out 100 ps late and the tree missed the 350 ps
cap (section 18.8).

The rows run from west to east as below, in die coordinates of run compact3.
Halves back to back stand 0.128 um apart.

=================================== ======= ================ =================================================
Macro or channel                    Orient. x (um)           Contents
=================================== ======= ================ =================================================
*south row, y = 2.16 um*
corner-turn memory 0, low half      MY      2.16 to 18.88    antennas 0 to 3, buffer 0
channel A0                                  18.88 to 36.18   address, write data, hold buffers, read data
corner-turn memory 0, high half     R0      36.18 to 52.90
corner-turn memory 1, low half      MY      53.03 to 69.75   antennas 4 to 7, buffer 0
channel B0                                  69.75 to 87.05   as channel A0
corner-turn memory 1, high half     R0      87.05 to 103.77
history bank 0, low half            MY      103.90 to 120.62 hops 0 to 3
channel C                                   120.62 to 137.92 as channel A0, bank 0
history bank 0, high half           R0      137.92 to 154.64
history bank 1, low half            MY      154.76 to 171.48 hops 4 to 7
channel D                                   171.48 to 188.78 as channel A0, bank 1
history bank 1, high half           R0      188.78 to 205.50
*north row, y = 95.064 um*
corner-turn memory 2, low half      R180    2.16 to 18.88    antennas 0 to 3, buffer 1
channel A1                                  18.88 to 36.18   as channel A0
corner-turn memory 2, high half     MX      36.18 to 52.90
corner-turn memory 3, low half      R180    53.03 to 69.75   antennas 4 to 7, buffer 1
channel B1                                  69.75 to 87.05   as channel A0
corner-turn memory 3, high half     MX      87.05 to 103.77
base sequence 256x32                R180    103.90 to 112.26 backs onto corner-turn memory 3
middle channel                              112.26 to 129.55 base-sequence and delay pins
IFFT delay 32x46                    R0      129.55 to 135.63 on the band's edge, y = 95.04 um
history bank 2, low half            R180    135.76 to 152.48 hops 8 to 11
channel E                                   152.48 to 169.78 as channel A0, bank 2
history bank 2, high half           MX      169.78 to 186.50
north-east bay                              186.50 to 206.82 logic
=================================== ======= ================ =================================================

The south row is 203.34 um long in a 204.66 um core. The north row ends at
186.5 um and leaves a bay of 20.3 by 42 um in the north-east corner. The corner-turn memories of buffer 1 stand
over those of buffer 0, so the read select of each antenna half takes two
memories that lie 93 um apart across the band, at the same x. The flipped
halves stand 24 nm above the 2.16 um grid, which keeps their M4 pins on the
M4 tracks. The logic band runs from 45.24 to 93.98 um (48.74 um) between the
halos.

Placement is timing-driven and has no fences, so the units follow their
nets rather than the data flow's order. In run compact6 the median places
(x, y in um) were: the ingress at (19, 67) and the IFFT's stages 2 to 6 with
their twiddles west of x = 60, the reorder buffer at (79, 56), the corner
turn's logic and the LS estimate at about (82, 100) under the north row, the
shift separation at (113, 73), the accumulators at (135, 52), the ring and
configuration logic at about (158, 100) between channel E and the bay, and
the report and history at (191, 58) and (194, 90).

18.5 Channels
-------------

Every channel is 17.28 um wide, as in release 1.0, for the same two reasons.
The rows beside a macro must keep 14 um after the 1.08 um halos, or they get
no tap cell (14 + 2 x 1.08 = 16.16 um), and the macros' 50 ps hold at every
corner needs room for about five hold buffers on each input. A channel now
serves one memory instead of two, with 138 input nets (64 + 64 data, 8
address, chip and write enable) and 128 read bits, so five ``BUFx2`` (0.0729 um2)
on each input net take about 50 um2 of the channel's 15.12 x 42 um (635 um2)
of rows. The
channels of the north row open onto the band at their south ends and those of
the south row at their north ends, so each clock pin lies 1.4 um and each
address pin at most 4.9 um from the band.

18.6 Pins
---------

The pins keep release 1.3's sides and rules (section 8.3), spread along the
shorter edges. The west and east pins lie within the band, 2 um inside its
halos, and the pin placer holds every two pins at least 0.6 um apart, so that
each group spreads over most of its span instead of packing next to its
logic. The spans and pitches below are the placed pins of run compact6.

=========== ===== ====== ======================= ============= =================
Edge        Pins  Layer  Placed span (um)        Least pitch   Allowed span (um)
=========== ===== ====== ======================= ============= =================
west        71    M4     48.20 to 91.88 (43.7)   0.624 um      47.24 to 91.98
east        67    M4     47.58 to 88.76 (41.2)   0.624 um      47.24 to 91.98
north ring  70    M5     17.00 to 87.52 (70.5)   0.624 um      16.72 to 87.77
north other 17    M5     15.76 to 193.21         0.960 um      (one place each)
=========== ===== ====== ======================= ============= =================

On the north edge, ``clk`` is at the centre (104.49 um), with ``rst_n`` 2 um
east and ``scan_en`` 2 um west of it. The ring group (``ring_*``,
``scan_in[7]`` and ``scan_out[7]``) lies between 8% and 42% of the die width,
over corner-turn memories 2 and 3, and routes down over them and their
channels on M5 to M7, which the macros leave free. The pins of chain i (0 to
6) lie at (2 i + 1) / 14 of the core width. The least pitch is 13 M4 tracks.

18.7 Power grid
---------------

The grid is release 1.0's (section 10): M1 and M2 followpins, M9 straps of
0.288 um every 2.7 um a net from edge to edge, M8 ties across the logic band,
and the M9 straps as block pins. The ties are drawn from 2 um above the
macros of the core's south half to the foot of those in its north half, 9 of
them in the derivative's band. The macro grid joins every 256x64 and the
256x32 to the M9 straps by one-cut stacks at each crossing of an M4 supply
stripe, whatever the macro's orientation, and the 32x46 keeps its own M8
straps and stacks (it stays in R0). Every M9 strap crosses both macro rows
and the band, and every strap is a feed, so no point of the grid lies farther
than 1.35 um from one.

A half draws the 1.5 mW of the limits on top of its Liberty power, and its
Liberty view carries a whole 256x128's clock energy and leakage, 2.99 mW at
full clock. A half therefore puts 4.5 mW through the stacks of 702 um2, where
a 256x128 of release 1.3 puts 6.0 mW through those of 1,404 um2, 1.5 times the
current a stack. The static drop target stays 2% a rail, and run compact6's
figures are given in section 18.11.

18.8 Clock tree
---------------

The ``clk`` root is at the centre of the north edge, over the base-sequence
macro. The tree crosses the north row (42 um) on M6 and M7 to reach the band,
which costs about 20 ps that release 1.3's root did not have. In exchange the
band is 48.7 um high instead of release 1.3's 64.0, and the farthest flops are 100 um west or
east of the root instead of 113. The macro clock pins join the register tree
after it is built, as in section 14.4, and they lie within 4 um of the band.

================================================== ============
Stage                                              ps at SS
================================================== ============
clock pin buffer and root driver                   30
drop over the north row, 42 um                     20
trunk, up to 100 um east or west                   65
branch into the band or a channel, up to 90 um     60
unit clock gate                                    35
leaf clock gate                                    35
leaf buffer to the flops                           35
total (estimate)                                   280
left of the 350 ps cap                             70
================================================== ============

The estimate fell short. The macro clock pins join the tree after it is built,
and three 25 fF pins on one leaf net slowed its buffer by about 60 ps in run
compact3 (design review, finding 3.0-R1), and the derivative has 16 macro
clock pins against release 1.3's nine. The own clock check reads 333.5 ps at
the latest flop and 145.5 ps at the earliest macro clock pin at SS in run
compact6, 16.5 ps under the cap, and sign-off's port skew is 22.2 ps at SS.

18.9 Budgets at 941 ps
----------------------

The table below gives the worst setup slack of each path kind at 941 ps on
release 1.2's routed layout (run record release1_2) and on the derivative's
routed layout before the recovery (run compact3), both in the flow's timer at
SS. Release 1.3's own figures sit at the recovery's 15 ps floor and show no
budget, so release 1.2 stands for the full outline.

=============================== =============== ============== ==================================
Path                            Release 1.2     compact3       Cause of the change
=============================== =============== ============== ==================================
corner-turn read                +526.4          +398.2         read select across the band
corner-turn write               +256.6          +164.3         write fan-out to eight halves
history read                    +158.4          +93.7          banks in both rows to the report
history address (report read)   +59.7           +114.1         banks nearer the report
history write data              +479.7          +181.8         nets reach both rows
base-sequence read              +641.4          +610.6         unchanged
base-sequence write             +268.5          +243.7         unchanged
IFFT delay read                 +138.8          +128.5         delay macro on the band's edge
IFFT delay write                +112.4          +85.2          as above
ingress ports                   +82.3           +212.9         shorter edge, nearer the ingress
egress ports, ``m_axis_tready`` +103.6          +96.7          input to the report's clock gate
LS input wire (section 9.3)     +696.7          +630.8         read registers nearer the LS input
LS first multiplier stage       +38.5           +20.6          67 ps of clock skew
into the IFFT                   +23.0           +38.3
into the shift separation       +27.1           +39.5
into the report                 +72.4           +72.1
=============================== =============== ============== ==================================

The corner-turn read and write lose 128 and 92 ps, because the select and the
write fan-out now span both rows, but keep over 160 ps. The history write data
lose 298 ps: each bit reaches the high or low halves of all three banks,
which stand in both rows, over up to 175 um, and the worst path carries nine
hold buffers. The LS input wire keeps over 600 ps, since the corner-turn
logic and the LS estimate both gather under the north row's west channels.
The tightest path kind is the LS estimate's first multiplier stage
(``x_i`` to ``high_i``), whose capture clock arrives 67 ps before its launch
clock. Every macro path has at least 85 ps before the recovery, so the
recovery's 65 ps macro floor binds on all of them.

18.10 Implementation settings
-----------------------------

The derivative is built by release 1.0's flow in a tree of its own, with
release 1.1's and 1.2's patches and a third that names the wrapper's file and
the 256x64 in ``design.json`` and in the constraints' macro derate. The
settings that differ from release 1.0's flow are listed below, one place per
stage, and they all stand in ``flow/compact.mk``. Releases 1.0 to 1.3 and the
grade rebuild with their DEF hashes, which shows that none of these settings
reaches them.

=============== ================================ ============================================
Stage           Setting                          Reason
=============== ================================ ============================================
RTL             the wrapper from two halves      The memory split of section 18.3. The
                (``RTL_FILES``) and the macro    macro list reaches synthesis, the proofs,
                list (``MACRO_CELLS``)           the flow, the views and the own checks.
floorplan       500 rows (``CORE_ROWS``)         The outline of section 18.2.
floorplan       macro rows and pins of           Sections 18.4 and 18.6. The script finds
                ``flow/compact_plan.tcl``        the halves by name below each wrapper.
                (``MACRO_PLAN``)
placement       spare groups after the           Every logic cell within 21.2 um of a group
                electrical repair, 15 um reach   at the end (design review 2.0-R5). Placed
                (``SPARE_GROUPS=repaired``,      after timed placement with a 20 um reach,
                ``SPARE_REACH``)                 the groups of run compact1 left cells
                                                 29.9 um away at placement, the farthest
                                                 being port and repair buffers.
tree, routing   setup repair 20 ps above the     As the grade (section 17.6): the recovery
                target (``SETUP_MARGIN``)        needs slack above its 15 ps floor.
tree            hold repaired only once the      The tree stage's hold repair on estimated
                design is routed                 wires padded paths that ended far above
                (``HOLD_AFTER_ROUTE``)           their need. Left to the routed stages, it
                                                 took 1,548 buffers fewer and saved 0.06 mW
                                                 at full load (run compact7).
tree, routing   drive repair after each hold     A hold buffer lands at the root of the net
                repair (``REPAIR_AFTER_HOLD``)   that it delays. The history write data
                                                 reach banks in both rows, and in run
                                                 compact3 two such buffers drove 325 and
                                                 328 ps edges, over the 320 ps limit.
routed ECO      setup repair after the port      The port balance moves trunk buffers. In
                balance (``ECO_SETUP_REPAIR``)   run compact4 the LS estimate's multiplier
                                                 paths fell from +41.7 to +13.8 ps there,
                                                 under the recovery's floor.
recovery        65 ps kept on every macro path   The SRAMs are timed from one typical view
                that has it before               with a 10% derate (design review 2.0-R2).
                (``ECO3_MACRO_FLOOR``)           The cells between the macros and the
                                                 registers keep the smaller of 65 ps and
                                                 their own slack before.
recovery        no pin taken above 320 ps        The recovery on run compact3 slowed the
                (``ECO3_MAX_SLEW``)              edge of one over-limit hold buffer from
                                                 325 to 329 ps, since its floors judge
                                                 slack alone.
views           power breakdown limits of        Section 18.1.
                19.01 mW and 440 uW
                (``BREAKDOWN_LIMITS``)
=============== ================================ ============================================

18.11 Results
-------------

The derivative's build (run compact7, commit 3f79f8d, final DEF sha256
dd7b098efd7aee53) keeps compact6's layout flow with hold repaired only once
the design is routed. The figures below are the flow's timer at SS for the
layout before the recovery, and sign-off's, the own checks' and the views'
power breakdown's for the final layout of compact6 and compact7.

===================================== =================== =================== ===================
Figure                                compact6            compact7            Target
===================================== =================== =================== ===================
setup before the recovery (flow)      +38.2 ps            +41.3 ps            above the 15 ps
                                                                              floor
hold buffers                          7,069               5,521
placed cells after the recovery       49,878              48,257
swaps and downsized cells             16,265 and 1,876    16,386 and 902
macro pins keeping 65 ps              2,156 of 2,156      2,156 of 2,156      all that had it
standard cells, full load, TT         19.31 mW            19.25 mW            19.01 mW at most
standard-cell leakage, SS             279.9 uW            279.4 uW            440 uW at most
idle and quarter load, of full        6.7%, 37.5%         6.8%, 37.4%         15% and 40%
spare groups, reach                   56, 17.18 um        56, 17.18 um        21.2 um at most
setup at SS, hold at FF (sign-off)    +19.6, +7.7 ps      +19.5, +10.0 ps     0 ps or more
insertion, latest flop (own check)    333.5 ps            332.8 ps            350 ps at most
static drop, VDD and VSS (sign-off)   0.85%, 0.41%        0.85%, 0.41%        2% at most
SLVT share (own check)                2.7%                3.3%                28% at most
===================================== =================== =================== ===================

The full-load target is missed. Against release 1.3 the derivative spends
0.28 mW more in repair buffers and 0.19 mW more in hold buffers (compact6),
while its clock tree draws 0.32 mW less, and it routes 372 mm of wire against
311 mm, because the corner-turn and history write data reach macros in both
rows. Five attempts (run compact7) gained 0.06 mW at best, and the miss is an
open item of ``signoff/pending``.

18.12 Sign-off
--------------

The derivative's configuration ``signoff/clarinet_srs_compact.toml`` includes
its locked limits, which equal release 1.0's but for the macro power table
(the 256x64 at 1.5 mW) and the die area goal (29,116 um2 at most), and the
block file, and it has its own macro table with the 256x64's model. It
freezes nothing, since the derivative replaces no layout. The whole runs of
compact6 and compact7 passed all 27 checks (SIGNOFF PASS). Sign-off draws 30
mutants from the derivative's own file list, of which 26 were caught against a
bar of 26, with survivors 3, 5, 10 and 25. The lock check passes at the root
for all six configurations. The RTL proofs of release 1.2 (gate hold, window
taps, delay writes) hold for the derivative, because its RTL equals release
1.2's with the wrapper a black box and the wrapper equals one 256x128 (run
record compact_proofs). The flow's deck over the whole die of run compact7's
layout before and after the recovery found 24 new markers of stock M4 classes,
none on an implant layer, each at a new M4 shape of a net that the recovery
routed again (run record compact_drc).


Release 3.0 (commit 34bad06) built the derivative from a clean checkout with
run compact7's final DEF. Its whole run with ``--record`` passed all 27
checks, and its release run, in which nothing may be open, passed 28 with
the record check (SIGNOFF PASS, run record release3_0).
