.. =============================================================================
.. mutants13.rst
.. Mutants check alone, tried again on an idle machine
.. =============================================================================

=====================================================
mutants13: the mutants check tried again, unchanged
=====================================================

The pending row of the mutants check starts with 'tool:', so the check was
run again at the start of a new session, with sign-off 1.6d, the version of
runs mutants12 and release1. ``signoff run signoff/clarinet_srs.toml -j 4
--only mutants --out build/signoff_mutants13`` ran on commit bae10cb (the RTL,
bench and draw of release 1.0, ``patience = 12``) with nothing else running on
the machine, so that the proofs' fixed CPU limit met no contention. It took
432 s of wall time and 1,379 s of CPU.

The outcome is the same as in runs mutants12 and release1. The report's lines
are given below::

  OPEN  mutants      1 of 2 items passed, 430 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivor 2 (all): rtl/srs_ifft_stage.sv:42: ... u_ifft.u_stage5.difference_i
        note: survivor 4 (all): rtl/srs_report.sv:324: ... u_back_end.u_report.read_pending
        note: survivor 9 (all): rtl/srs_shift_sep.sv:37: ... u_back_end.u_shift_sep.delay_i
        note: survivor 25 (all): rtl/srs_regfile_32x46.sv:16: u_ifft.u_stage1.u_delay.wen stuck at 1
        note: survivor 26 (all): rtl/srs_report.sv:378: ... u_back_end.u_report.busy
        note: control: set aside by rule, without proof, and redrawn: 111, 112.
        note: survivor 110 (control): rtl/srs_ifft_twiddle.sv:111: ... u_twiddle4.partial_valid

The table compares each survivor's proofs with run mutants12. Every proof log
is empty, since the solver was stopped at its 20 s CPU limit before it printed,
and the spread analysis of each stopped at its 18 s limit, in the same frame
as before for the five survivors of the full draw.

========= ======================== ============================================
Mutant    Proof (20 s CPU)         Spread analysis (18 s CPU), mutants12 / 13
========= ======================== ============================================
2         stopped, no output       frame 26 / frame 26
4         stopped, no output       frame 22 / frame 22
9         stopped, no output       frame 23 / frame 23
25        stopped, no output       difference in frame 0 / the same
26        stopped, no output       frame 13 / frame 13
110       stopped, no output       frame 27 / frame 22
========= ======================== ============================================

The result does not depend on the load of the machine, so the row stays open
with its reason unchanged. The survivors' reading is that of run record
mutants12, and the own stand-ins (``make mutant-proof``, ``make
mutant-trace``) are unchanged.
