.. =============================================================================
.. mutants12.rst
.. Mutants check alone at patience 12, survivors read
.. =============================================================================

=================================================
mutants12: the mutant survivors at patience 12
=================================================

``signoff run signoff/clarinet_srs.toml -j 8 --only mutants --out
build/signoff_mutants12`` ran on commit 2a84d82 (bench with the reset sweeps
and the masked unknown check) with ``patience = 12`` in 265 s. It caught 25 of
30 mutants against a bar of 26, and 19 of 20 in the control draw against 14,
the same as runs signoff5 (patience 3) and signoff6 (patience 12). The report's
lines are given below::

  OPEN  mutants      1 of 2 items passed, 264 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivor 2 (all): rtl/srs_ifft_stage.sv:42: 'value[19:17] != {3{value[17]}}' stuck at 0,
              in the logic of u_ifft.u_stage5.difference_i
        note: survivor 4 (all): rtl/srs_report.sv:324: u_reset_sync.stage2_n stuck at 1 in
              'read_pending <= 1'b0;', in the logic of u_back_end.u_report.read_pending
        note: survivor 9 (all): rtl/srs_shift_sep.sv:37: u_reorder.ro_valid stuck at 1 in
              'run && ro_valid', in the logic of u_back_end.u_shift_sep.delay_i
        note: survivor 25 (all): rtl/srs_regfile_32x46.sv:16: u_ifft.u_stage1.u_delay.wen stuck at 1
              at pin wen_in of u_ifft.u_stage1.u_delay.u_macro
        note: survivor 26 (all): rtl/srs_report.sv:378: 'queue_level != 7'd0' stuck at 1 in
              'assign busy = (queue_level != 7'd0)', in the logic of u_back_end.u_report.busy
        note: survivor 110 (control): rtl/srs_ifft_twiddle.sv:111: u_ifft.u_twiddle4.partial_valid
              inverted in 'end else if (run) begin'

1. The command's proofs
=======================

A survivor is replaced when the command's proof shows that it changes no
output, or when its spread analysis sets it aside. Both run as separate solver
commands, each under a fixed CPU limit in its own command line
(``mutants/proofs/proofN.log.cmd`` and ``spreadN.log.cmd``): 20 s for the
proof and 18 s for the spread analysis. These limits were the same at
patience 3 and at patience 12, so raising the patience gave the proofs no more
time. The table gives what each survivor's proofs did in this run.

========= ======================================== ============================
Mutant    Proof (20 s CPU)                         Spread analysis (18 s CPU)
========= ======================================== ============================
2         stopped at the limit, no output          stopped at the limit, frame 26
4         stopped at the limit, no output          stopped at the limit, frame 22
9         stopped at the limit, no output          stopped at the limit, frame 23
25        stopped at the limit, no output          difference in frame 0
26        stopped at the limit, no output          stopped at the limit, frame 13
110       stopped at the limit, no output          stopped at the limit, frame 27
========= ======================================== ============================

No proof finished. Mutant 25's spread analysis found that the register file's
pins differ in the first frame, which is true (the write enable is high while
the stream stops), so the rule for a RAM's idle pins does not set it aside.

2. Reading of each survivor
===========================

Each survivor was read against the specification, and the bench was extended
where a port sequence could show it.

Mutant 2 holds the stage-5 overflow test of the IFFT at 0. The specification
(section 3.2) derives the largest difference that valid data can give at
stage 5, 245,768 against a limit of 262,143, and the model computes 245,741
for the extreme inputs that the ports allow (full-scale I/Q of both signs
including -32768, full-scale base-sequence words, and the phase pattern that
lines the worst twiddle rotation up at stage 5). No input reaches the limit,
so no port sequence shows the mutant.

Mutant 4 loses the reset of ``read_pending`` in the report unit. In the next
cycle of a reset, ``read_take`` is low, so the register clears itself through
its own hold term. The internal reset lasts at least the port minimum of 8
cycles (interface, section 6), so the mutant shows only after a one-cycle
internal reset, which no port sequence produces. The bench's sweeps assert
each reset at its minimum length in every cycle of the report read handshake
and did not show it.

Mutant 9 loads the shift-separation tap line on samples that are not valid.
The reorder buffer changes ``ro_valid`` only at tap 0 of a frame, so it is
constant through a frame. The stream's ``run`` is set at the start of a region
and cleared only after the last slot of its three-frame drain
(``rtl/srs_corner_turn.sv``, the ``run`` register), so no port sequence stops
the stream inside a frame. The first window ends at tap 3 (specification,
section 3.3), so every tap that a window uses was loaded in the same valid
frame, and the extra loads during bubble frames are overwritten before any
window reads them.

Mutant 25 holds the write enable of the first IFFT stage's delay memory high
(``rtl/srs_ifft_first_stage.sv``, ``write_enable``). The original writes the
words of valid frames and the lower words of the frame after a valid one,
which clear the valid bits that the next frame reads. The mutant also writes
the other bubble words, whose valid bit is 0, at addresses that are read next
only as invalid samples, and, while ``run`` is low, writes again the held word
at the held address. Since ``run`` never falls inside a frame (see mutant 9),
the second kind repeats the last write of a frame, and a stop at a chosen
position of the address sequence cannot be made from the ports.

Mutant 26 holds the report unit's ``busy`` at 1. That signal feeds only the
enables of the history's and the report's clock gates
(``rtl/srs_back_end.sv``, lines 129 and 130), so the mutant costs power and
changes no register's next value.

Mutant 110 is in the control draw, whose bar of 14 of 20 is met with 19.

3. Outcome
==========

The mutants item stays open at 25 of 30. Its pending row now starts with
'tool:', because the command's own proof, held to 20 s of CPU whatever the
patience, cannot decide mutants 9, 25 and 26, which no port sequence shows.
Two own checks stand in. ``make mutant-proof`` proves in 24 s that a history
SRAM is selected only while the history clock gate is open, which covers the
SRAM side of mutant 26. Proofs of the whole mutants 26, 9 and 25 ended
INCONCLUSIVE after about 900 s each. ``make mutant-trace`` runs the bench's twelve runs on each of mutants 9,
25 and 26 and on the original, and finds equal outputs in every cycle, valid or
not (3,335,740 samples a design), while it finds mutant 0 in 11 of the 12
runs. A trace covers only the bench's sequences, so the claim that no port
sequence shows mutants 9, 25 and the registers of 26 rests on the reading above
(tools/README.rst, section 7). Mutants 2 and 4 remain survivors for the reasons
above.

Not run: a bench at gate level with delays, a bench that holds the internal
reset for one cycle, which would need a port that the design does not have,
and a proof of mutants 9 and 25.
