.. =============================================================================
.. compact_proofs.rst
.. Equivalence proofs of the compact derivative's SRAM wrapper
.. =============================================================================

==============================================================
compact_proofs: the compact derivative's SRAM wrapper proved
==============================================================

The compact derivative carries release 1.2's function at 1.0625 GHz in a
smaller outline. Its one RTL change is the single-port 256x128 wrapper
``srs_sram_256x128``, which it builds from two ``fakeram_256x64`` macros
(``u_macro_lo`` for bits 63:0, ``u_macro_hi`` for bits 127:64) that share
clock, address, chip enable and write enable. The new wrapper is
``rtl/compact/srs_sram_256x128.sv``, and the half macro's behavioural model,
in the form of the other macro models, is ``tb/macros/fakeram_256x64.v``. The
block holds seven wrappers, four in the corner turn and three in the history.

Two proofs were first run on 2026-12-25 in the working tree of commit
9f2249e, before their files were committed, and again by ``make
signoff-compact`` from the files of commit 7147144 (``tools/compact.mk`` as
committed in 4de28e1, the wrapper and the model as in 84e28b7), with the same
verdicts, the four bad-input targets included. Release 1.2's RTL was read
from ``build/eco2`` as it stood, and not rebuilt. The lines that the tools
printed in the first run are kept in ``tools/logs/compact_proofs.txt``.

1. Method
=========

The equivalence checker takes only a gate netlist as the design under proof.
Each candidate RTL is therefore synthesized on its own (area only, no clock
constraint, registers kept), and its netlist is proved twice: against its own
RTL, which ties the netlist to the source, and against the golden RTL, which
is the claim. Registers are free in both proofs (mode replace), because the
flops of the two halves have no partner by name in the single macro. A proof
passes only with exit code 0, and every job has a wall budget of 1,800 s.

The two proofs are listed below.

================ ============================= ================================
Proof            Golden                        Candidate
================ ============================= ================================
wrapper          release 1.2's wrapper with    new wrapper with two
                 ``fakeram_256x128.v``         ``fakeram_256x64.v``
derivative RTL   ``build/eco2/rtl``, wrapper   the same files with the new
                 a black box                   wrapper, wrapper a black box
================ ============================= ================================

The wrapper proof runs the macros as their behavioural models, so the
memories (256 words of 128 bits) are part of it as flops, 32,896 state bits a
side with the read registers. The derivative's RTL proof keeps
``srs_sram_256x128`` as a black box in both designs, compared at its pins, so
it covers every other file and the ports and connections of all seven
wrappers. Release 1.2's RTL reads some arrays past their end (the findings
name ``x`` for the history scan entries), so that proof lets an unknown of the
golden take any value, as the main flow's proof does. It lists both clocks,
so glitches on clocks and resets are not looked for.

2. Results
==========

Both proofs passed. The make targets printed::

  compact-wrapper-check: PASS two 256x64 halves equal one 256x128 macro, memories included
  compact-rtl-equiv: PASS the derivative's RTL equals release 1.2's, the SRAM wrapper a black box in both

The counts of each proof against the golden are given below.

=================== ============== ============== ============================
Figure              Wrapper        Derivative RTL Note
=================== ============== ============== ============================
netlist cells       89,484         45,452         synthesis for area
state bits, golden  32,896         11,304
state bits, netlist 32,896         11,233         equal registers joined
outputs compared    128            108
box pins compared   0              1,122          7 wrappers, 256x32, 32x46
differences         0              0
=================== ============== ============== ============================

3. Seen to fail
===============

Each proof was run once more on a bad copy, and its target passes only where
the proof against the golden fails with exit code 1 and names the expected
point. The proof of each bad netlist against its own bad RTL passed, so both
failures come from the claim alone.

================================ ============================= ===============
Bad input                        Point that differs            Target
================================ ============================= ===============
wrapper with the halves' write   ``rdata[0]``, all 128 read    PASS
data swapped, read data as       bits
before
derivative's corner turn with    ``ce`` of the four corner     PASS
``&&`` for ``||`` in the         turn wrappers
wrappers' chip enable
================================ ============================= ===============

The targets printed::

  compact-wrapper-check-bad: PASS the proof fails on a wrapper with the halves' write data swapped
  compact-rtl-equiv-bad: PASS the proof fails on a corner turn with its chip enable changed

Swapping both the write and the read data of the halves gives an equal
wrapper (each word is stored with its halves exchanged), so the bad copy
swaps the write data alone.

4. Commands and run times
=========================

Each target was run alone from the checkout's root, with at most 4 threads,
as ``make -f Makefile -f tools/compact.mk TARGET``. The wall times are listed
below; the proof times are the checker's own.

========================== ======== ============== ===========================
Target                     Wall     Proofs         Verdict
========================== ======== ============== ===========================
compact-wrapper-check      72 s     26 s, 40 s     PASS
compact-wrapper-check-bad  136 s    21 s, 108 s    PASS (claim fails)
compact-rtl-equiv          41 s     16 s, 20 s     PASS
compact-rtl-equiv-bad      128 s    18 s, 105 s    PASS (claim fails)
========================== ======== ============== ===========================

A proof that finds a difference takes longer because the checker then
searches for the registers behind it. The targets write under
``build/compact_proofs``. ``RELEASE1_2_RTL`` (default ``build/eco2/rtl``),
``COMPACT_RTL`` (default a copy of it with the new wrapper) and
``COMPACT_WRAPPER`` select the trees.

5. Not checked
==============

The proofs rest on the behavioural models of the macros, not on the kit's
timing views. They are one-way in the checker's sense (every power-up of the
netlist acts as one of the RTL), which serves here because neither the
memories nor the read registers are reset. The simulator was not run, since
the checker decided the wrapper proof, and no testbench of the wrapper was
written. A lint run of the new wrapper with its model (Verilator,
``--lint-only -Wall``) gave no warning. The derivative's own file list,
synthesis and layout were not part of these runs.
