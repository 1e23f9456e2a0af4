.. =============================================================================
.. mutants14.rst
.. Mutants check tried again, and own proofs of survivors 26, 9 and 25
.. =============================================================================

===========================================================================
mutants14: the mutants check tried again, and survivors 26, 9 and 25 proved
===========================================================================

1. The mutants check alone
==========================

The pending row of the mutants check starts with 'tool:', so the check was
run again at the start of a new session. The sign-off command was still 1.6d,
and its mutant module was byte for byte the one of runs mutants12 and mutants13
(sha256 of ``mutate.py`` 9d3e1fbb3a9d76bc...). ``signoff run
signoff/clarinet_srs.toml -j 4 --only mutants --out build/signoff_mutants14``
ran on commit e25edd5 (the RTL, bench and draw of run signoff7, ``patience =
12``). Only short single-thread Yosys jobs ran beside it. It took 498 s of wall
time and 1,474 s of CPU.

The outcome is the same as in runs mutants12 and mutants13::

  OPEN  mutants      1 of 2 items passed, 497 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivor 2 (all): rtl/srs_ifft_stage.sv:42: ... u_ifft.u_stage5.difference_i
        note: survivor 4 (all): rtl/srs_report.sv:324: ... u_back_end.u_report.read_pending
        note: survivor 9 (all): rtl/srs_shift_sep.sv:37: ... u_back_end.u_shift_sep.delay_i
        note: survivor 25 (all): rtl/srs_regfile_32x46.sv:16: u_ifft.u_stage1.u_delay.wen stuck at 1
        note: survivor 26 (all): rtl/srs_report.sv:378: ... u_back_end.u_report.busy
        note: control: set aside by rule, without proof, and redrawn: 111, 112.
        note: survivor 110 (control): rtl/srs_ifft_twiddle.sv:111: ... u_twiddle4.partial_valid

Every proof log of the six survivors is empty: the solver was stopped at its
20 s CPU limit before it printed. The spread analysis of each stopped at its
limit, except that of 25. The last frame that each printed is given below.

========= ======================== ============================================
Mutant    Proof (20 s CPU)         Spread analysis, mutants13 / mutants14
========= ======================== ============================================
2         stopped, no output       frame 26 / frame 16
4         stopped, no output       frame 22 / frame 15
9         stopped, no output       frame 23 / frame 20
25        stopped, no output       output asserted in frame 0, both runs
26        stopped, no output       frame 13 / frame 13
110       stopped, no output       frame 22 / frame 17
========= ======================== ============================================

The spread analysis models a macro as a RAM only when its pins are among the
RAM pin sets that it knows, and ``fakeregfile_32x46`` (``rclk``, ``wclk``,
``ren_in``, ``wen_in`` and their kin) is not. Its inputs then count as
outputs, so mutant 25, which changes the write enable, "may show" in the first
frame whatever the patience. The row keeps its reason.

2. An own proof of survivor 26
==============================

Mutant 26 holds the report's ``busy`` at 1, which keeps the history and report
clock gates open in every cycle. ``make check-gate-hold``
(``scripts/check_gate_hold.py``, commit c3d7e16) elaborates ``srs_back_end``
in Yosys, cuts every register and macro, and proves with Yosys's SAT solver,
for every state and input:

- each of the 287 registers behind the history gate and the 91 behind the
  report gate (words, as the RTL declares them) has a next value equal to its
  present one whenever its gate's enable and test enable are low;
- each of the three history SRAMs has its chip enable low then.

It also follows ``report_busy`` through the logic and finds that it reaches
only the ``ENA`` pins of the two gate cells. The output was::

  report_busy: reaches only u_history_clock_gate.u_cell pin ENA, u_report_clock_gate.u_cell pin ENA
  u_history_clock_gate: 287 registers held while closed
  u_history_clock_gate: 3 SRAMs unselected while closed
  u_report_clock_gate: 91 registers held while closed
  check-gate-hold: PASS 381 obligations of u_history_clock_gate and u_report_clock_gate and 0 read guards, in every state

Each of the two SAT queries took under 5 s, the whole target 6 s. The
consequence is that mutant 26 and the original keep equal registers, SRAM
contents and outputs in every cycle from any common start state, with the
bench's SRAM models, which keep their read data through an edge with chip
enable low: a register that the original's gate holds is clocked in the mutant
and loads its own value, and an SRAM's extra edge finds its chip enable low.
The proof is combinational, so it rests on no invariant and on no reset.

``make check-gate-hold-bad`` sees the check fail on four bad inputs, each an
edit of a copy of the RTL or a wrong claim:

============================= =================================================
Bad input                     Message
============================= =================================================
``report_sent`` left out of   register u_report.report_sent changes while
the report's busy             u_report_clock_gate is closed
``report_busy`` left out of   SRAM u_history.g_bank[0].u_sram.u_macro is
the history gate's enable     selected while u_history_clock_gate is closed
                              (and two more banks and one register)
``push_valid`` claimed to     push_valid reaches u_report.g_queue[0].entry pin D
reach only gate enables       (and 66 more places)
bank 1's read guard on        read data reach u_report.g_word[0].held pin D
``read_bank_last`` = 2        while ... read_bank_last in {2} is low
============================= =================================================

The kit's own SRAM models make the read data unknown after an edge with chip
enable low. For them, ``make check-gate-hold-kit`` adds two obligations for
each history bank: its read data reach no register, macro pin or output unless
``read_pending`` is set and ``read_bank_last`` selects the bank, and that pair
can be set at the next edge only by a read of the bank. Banks 1 and 2 pass.
Bank 0 fails: the read data mux takes bank 0 also for ``read_bank_last`` = 3,
and a read with bank number 3 (hops 12 to 15) is possible in an unreachable
state. By the interface (section 3.2) no hop of a port with a hop count of 0
or above 12 is written, so no reachable read has a hop number above 11, but
showing that takes an invariant over the history and the report queue, which
this combinational proof does not give.
That target therefore stays out of ``make checks``. One exploratory attempt
at that invariant, with the model of section 3 and the statement "after a
reset, no read takes bank number 3", was not committed: its cone held 2,682
register bits of the back end and the configuration, and the reachability
prover stopped undecided at frame 43 after its limit of 1,200 s.

3. An own proof of survivor 9
=============================

Mutant 9 shifts the shift separation's tap delay line in every stream cycle,
where the original shifts it only on valid samples. ``make check-window-taps``
(``scripts/check_window_taps.py``, commit e2307cb) proves three statements on
the elaborated ``clarinet_srs``:

- Stream: after a reset, every cycle that latches a window (``window_load``)
  follows three stream cycles (cycles with ``run`` high) whose ``ro_valid``
  was high. ABC's property-directed reachability proves it on a model of the
  clk domain in which ``run``, the internal reset and the IFFT's output valid
  are free inputs, every register powers up at any value, a register of the
  ring clock that the statement reaches would be free (none is), and a
  register behind a clock gate loads when ``run``, reset or a free input is
  high. Three monitor registers, cleared by reset, hold ``ro_valid`` of the
  last three stream cycles.
- Enables: each of the three gates that the statement reaches (LS, IFFT and
  reorder) is open whenever ``run`` or reset is high, in every state, which
  makes the free enable of the model sound.
- Taps: the tap registers reach only the eight window-latch registers, and
  only in a cycle that latches a window, in every state.

The output was::

  taps: 8 places take the tap registers
  stream: 120 register bits in the cone, 18 registers behind u_ifft_clock_gate.u_cell, u_ls_clock_gate.u_cell, u_reorder_clock_gate.u_cell with run or reset as enable, 0 macro outputs and 0 registers of the other clock free
  enables: 3 clock gates open whenever run or reset is high
  check-window-taps: PASS every window takes 3 valid stream cycles before its last tap, and the taps are seen only when a window is latched

The reachability proof took 1.3 s and the target 8 s. Since the stream
cycles before a window shifted the same three valid samples into both delay
lines, and the taps are seen only in that cycle, mutant 9 and the original
latch equal windows and keep equal registers and outputs after the first
reset, from any common start state. Before a reset the statement is not
claimed.

``make check-window-taps-bad`` sees the check fail on three edits of a copy
of the RTL:

============================= =================================================
Bad input                     Message
============================= =================================================
the reorder buffer's valid    a window is latched without 3 valid stream cycles
set at tap 1, not tap 0       before it, 21 cycles after power-up
a window latch that loads on  register or pin u_back_end.u_shift_sep.even_sum_i
``run && window_end``         takes the taps in a cycle that latches no window
                              (and three more registers)
the LS gate's enable without  the enable of u_ls_clock_gate.u_cell can be low
``run``                       while run or reset is high
============================= =================================================

4. An own proof of survivor 25
==============================

Mutant 25 holds the write enable of the first IFFT stage's delay memory
(``fakeregfile_32x46``) at 1, so the memory is written in every edge of its
gated clock. ``make check-delay-writes`` (``scripts/check_delay_writes.py``,
commit cf1c107) proves on the elaborated ``clarinet_srs``, for the project's
model of the macro (a write replaces the word, and a read at the edge of a
write returns the old word):

- the memory's data bits reach registers only in a cycle with a valid
  second-half butterfly or an output load, and its valid bit reaches only the
  stage's output valid, in a running first-half cycle (combinational, in every
  state);
- from the third cycle on, after a reset held in the first two, none of the
  following happens: the output valid differs between the two designs, a valid
  butterfly takes a word that only the mutant has written since the original
  last wrote it (a dirty word), or the output registers load a dirty word.

For the second part the memory leaves the model, and three columns of 32
monitor registers stand in at the memory's own edges: the valid bit that the
original stores, whether the word is dirty, and the valid bit that the mutant
wrote then. Their power-up values are free, so the two memories may differ
anywhere at the start. The model is that of section 3, except that ``run`` is
the corner turn's own, with its configuration and ingress inputs free, since
a free ``run`` lets a frame's valid start in mid-frame, which the corner turn
cannot do (a first attempt with ``run`` free gave such a trace at frame 46).
Each statement went to ABC's reachability prover in a process of its own, and
each was proved (106 s, 17 s and 25 s). The output was::

  memory data: reach 7 places
  memory valid: reaches $driver$u_ifft.u_stage1.out_valid
  memory1: 118 register bits in the cone, 16 registers behind u_ifft_clock_gate.u_cell, u_ls_clock_gate.u_cell with run or reset as enable, 0 macro outputs and 0 registers of the other clock free
  memory2: 118 register bits in the cone, 16 registers behind u_ifft_clock_gate.u_cell, u_ls_clock_gate.u_cell with run or reset as enable, 0 macro outputs and 0 registers of the other clock free
  memory0: 191 register bits in the cone, 22 registers behind u_ifft_clock_gate.u_cell, u_ls_clock_gate.u_cell with run or reset as enable, 0 macro outputs and 0 registers of the other clock free
  enables: 2 clock gates open whenever run or reset is high
  check-delay-writes: PASS the words that only the other design writes are never seen, from the third cycle of a reset on

With these, the two designs started in one state at the end of a reset keep
equal registers and outputs, and their memories differ only in dirty words,
which nothing takes. The claim is for a common state at the end of a reset
of at least two cycles; before it, and for the kit's own macro model, nothing
is claimed.

An earlier form of the third statement took only loads for a valid output,
together with a statement that the stage's output data are seen only while
its output valid is high. That combinational statement failed: the IFFT's
stage 2 takes the stage-1 tag into ``saved_tag`` at tap 63 whatever the
valid, so output data that differ while invalid would travel on. The final
statement covers every output load, which removes the need for it.

``make check-delay-writes-bad`` sees the check fail on three edits of a copy
of the RTL (6 minutes for all three):

============================== ================================================
Bad input                      Message
============================== ================================================
write enable without the words the output valid differs, 530 cycles after
that clear the valid bits      power-up
output valid taken from the    the memory's valid bit reaches
memory in the second half too  u_ifft.u_stage1.out_valid outside a running
                               lower-half cycle
output load in every           an output load takes a dirty word, 4 cycles
first-half cycle               after power-up
============================== ================================================

5. Outcome
==========

The mutants item stays open at 25 of 30 with its 'tool:' reason, since only
the sign-off command's own proof can replace a survivor. Each of the three
power-saving survivors is now proved harmless by an own check: 26 for the
SRAM models that the bench and sign-off simulate, 9 after the first reset,
and 25 from a common state at the end of a reset. Survivors 2 and 4 stay as
before.

Not run: a whole sign-off run, since neither the RTL nor the bench changed.
Not obtained: the invariant that the bank-0 read guard of section 2 needs.

Continuous integration on a clean clone of commit 029a680, which runs the
gate-hold and window-taps proofs with their bad inputs and the delay-writes
proof, passed all 9 steps in 914 s with an empty home folder.
