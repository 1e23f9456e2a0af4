.. =============================================================================
.. releases.rst
.. Clarinet-SRS release history
.. =============================================================================

============================
Clarinet-SRS release history
============================

Release 1.0 is the block's first layout, taken from synthesis to GDS. Every
later release is a change on the routed database of the release before it, so
the outline, the pins and every cell of release 1.0 stay in place. Release 1.1
adds cells, release 1.2 rewires spare cells on the lower metal alone, and
release 1.3 changes the threshold flavour and drive of cells where they stand.
Release 2.0 adds a second product, the 1.2 GHz grade, laid out anew from
synthesis in release 1.3's outline and pins (specification, section 17), and
builds both. Release 3.0 adds a third, the compact derivative: release 1.2's
function at 1.0625 GHz in an outline of its own, 17.5% smaller, with each
256x128 memory built from two 256x64 macros (specification, section 18), laid
out from synthesis, and builds all three. Releases 1.0 to 1.3 and the grade
are not signed off, because the mutants check stays at 25 of 30 caught
against a bar of 26 in all of them. The compact derivative is signed off:
its whole run ended SIGNOFF PASS from a clean checkout of release 3.0, with
its full-load power target, which is the project's own and not a sign-off
check, listed open.

1. Releases
===========

The releases are listed below with their run records, which are kept in
``runs/``.

======= ======= ============================= ============================== ===============================
Release Commit  Change                        Run records                    Verdicts from a clean checkout
======= ======= ============================= ============================== ===============================
1.0     d333e04 first layout                  rtl_freeze, signoff5 to        ``make signoff`` OPEN on
                                              signoff7, ir_readings,         mutants, release run FAIL on
                                              mutants12 to mutants14,        mutants
                                              release1
1.1     1adda59 history clear after a         eco1, eco1_drc, release1_1     ``make signoff`` OPEN on
                compute reset, as an ECO                                     mutants, release run FAIL on
                with 36 spare groups                                         mutants
1.2     3f530ef ``STATUS`` bit 5,             eco2, release1_2               ``make signoff`` OPEN on
                configuration active, as a                                   mutants with lock PASS at the
                metal-only ECO                                               root, release run FAIL on
                                                                             mutants
1.3     f556dee standard-cell power           eco3, eco3_drc, release1_3     ``make signoff`` OPEN on
                recovery by threshold                                        mutants with lock PASS at the
                flavour and drive                                            root for all four
                                                                             configurations, release run
                                                                             FAIL on mutants
2.0     0ecdda5 1.2 GHz grade beside release  grade1, release2_0             ``make signoff`` OPEN on
                1.3, release 1.2's function                                  mutants for both products with
                at 833 ps, a new layout                                      lock PASS at the root for all
                                                                             five configurations, release
                                                                             run on the grade FAIL on
                                                                             mutants
3.0     34bad06 compact derivative beside     compact1 to compact7,          ``make signoff`` PASS for the
                release 1.3 and the grade,    compact_proofs, compact_drc,   derivative and OPEN on mutants
                release 1.2's function in a   release3_0                     for release 1.3 and the grade,
                17.5% smaller outline, a new                                 lock PASS at the root for all
                layout                                                       six configurations, release
                                                                             run on the derivative
                                                                             SIGNOFF PASS
======= ======= ============================= ============================== ===============================

The mutants check catches 25 of 30 against a bar of 26 in every release,
with survivors 2, 4, 9, 25 and 26, and control at 19 of 20 with survivor 110
(run records mutants12 to mutants14, eco1, eco2, eco3 and grade1, tried
again in runs mutants15 to mutants19, release1_3, release2_0 and release3_0).
Sign-off's proof that would replace the
power-saving survivors 9, 25 and 26 is held to 20 s of CPU whatever the
patience, so the reasons of their pending rows start with 'tool:'. Own proofs
stand in and pass on the RTL of every release: ``make check-gate-hold`` for
26, ``make check-window-taps`` for 9 and ``make check-delay-writes`` for 25.
With the kit's SRAM models, bank 0's read guard in the gate-hold proof stays
unproven. Survivor 2, a stage-5 limit, cannot be reached by the bound in the
specification, section 3.2, and survivor 4, a reset lost for one cycle, is
hidden by the 8-cycle minimum reset, so both stay survivors. The compact
derivative's file list draws another 30 mutants, of which 26 are caught, the
bar, with survivors 3, 5, 10 and 25, the counterparts of 2, 4, 9 and 25 (runs
compact7 and release3_0).

The final DEF of each release is checked by its hash whenever a later release
is built. The hashes are listed below (first 16 hex digits of the sha256).

======= ================= ==========================================
Release Final DEF sha256  Runs with the same layout
======= ================= ==========================================
1.0     5fd8ae98710f8df5  signoff5, signoff6, whole2, release1
1.1     f028a4b4040314ba  eco1, release1_1
1.2     ae7103df46d2782c  eco2, release1_2
1.3     b8c35513f148cb29  eco3, release1_3, release2_0, release3_0
2.0     d76115ab99b8b5d8  grade1, release2_0, release3_0 (the grade)
3.0     dd7b098efd7aee53  compact7, release3_0 (the derivative)
======= ================= ==========================================

The grade's final layout (runs grade1 and release2_0) is drawn below by
``flow/picture.tcl`` with a 256-colour palette (``make doc-pictures``). It
keeps release 1.3's SRAM row, outline and pins, and its cells are placed
anew.

.. figure:: layout_grade_small.png
   :width: 640

   The 1.2 GHz grade, release 2.0.

The compact derivative's final layout (runs compact7 and release3_0) is drawn
below in the same way and to the same scale. Its 16 macros stand in a south
and a north row, the two halves of each memory facing each other across one
channel, with the logic band between the rows.

.. figure:: layout_compact_small.png
   :width: 582

   The compact derivative, release 3.0.

2. Targets and results
======================

The table compares the specification's targets with each release's results:
run release1 for release 1.0, release1_1 for 1.1, release1_2 for 1.2 and
release1_3 for 1.3, each from a clean checkout of the release commit, with
the project's own checks on the same layout. Figures marked (est.) rest on the
SRAMs' single typical timing and power views and are estimates. Full-load
power and leakage come from the power breakdown of each release's views, which
exists for releases 1.2 and 1.3 only. An empty cell is a figure that does not
apply to the release or was not taken.

================================= ================== ==================== ==================== ==================== ==================== ==============
Target                            Specification      Release 1.0          Release 1.1          Release 1.2          Release 1.3          Source
================================= ================== ==================== ==================== ==================== ==================== ==============
compute clock at SS               941 ps             setup +32.0 ps,      setup +31.9 ps,      setup +31.9 ps,      setup +17.6 ps,      sign-off slack
                                                     hold +11.5 ps        hold +9.4 ps         hold +9.4 ps         hold +14.4 ps
throughput                        2,048 cycles a     2,048                2,048                2,048                2,048                bench workload
                                  region
clock insertion, flops and macros 350 ps at most     320.0 ps             320.1 ps             320.1 ps             320.1 ps             own check
port skew at port registers       47.05 ps at most   12.5 ps at FF,       12.5 ps at FF        12.5 ps at FF        12.5 ps at FF        sign-off clocks
                                                     10.3 ps at SS
static IR drop per rail           2% at most         0.48% VDD, 0.42% VSS 0.48% VDD, 0.42% VSS 0.48% VDD, 0.42% VSS 0.48% VDD, 0.42% VSS sign-off ir
                                                     (est.)               (est.)               (est.)               (est.)
flops behind clock gates          90% at least       98.5%                98.5%, spares aside  98.4%, unused        98.4%, unused        own check
                                                                                               spares aside         spares aside
SLVT share of cells               28% at most        8.5%                 8.3%                 8.3%                 2.8%                 own check
standard cells, full load at TT   19.01 mW at most                                             19.60 mW             18.99 mW             power
                                  (1.3)                                                                                                  breakdown
standard-cell leakage at SS       40% below 1.2                                                733 uW               262 uW (64% below)   power
                                  (1.3)                                                                                                  breakdown
idle power, share of full load    15% at most        6.5%                 6.5%                 6.5%                 6.3%                 own check
one comb of four, share of full   40% at most        36.7%                36.7%                36.8%                36.7%                own check
power, workload at TT                                55.3 mW, 44.1 mW of  55.3 mW (est.)       55.3 mW (est.)       55.0 mW (est.)       sign-off power
                                                     it in SRAMs (est.)
outline                           1.5:1 at 53%       230.04 x 153.36 um,  unchanged            unchanged            unchanged            floorplan,
                                                     53.3% at floorplan                                                                  frozen check
signal layers                     M1 to M7           M2 to M7             M2 to M7             M2 to M7             M2 to M7             sign-off
DRC beyond stock classes, LVS     none, clean        none, clean          none, clean          none, clean          none, clean          sign-off
lines and branches covered        90% each           97.1%, 93.4%         97.1%, 93.5%         97.1%, 93.5%         97.1%, 93.5%         sign-off
mutants caught, all and control   85%, 70%           83.3%, 95%           83.3%, 95%           83.3%, 95%           83.3%, 95%           sign-off
cells (planned, corrected)        39,000 logic cells 38,774 logic,        38,967 logic (RTL),  39,092 logic (RTL),  39,092 logic (RTL),  sign-off size
                                                     46,678 placed        47,395 placed        47,395 placed        47,395 placed
scan chains 0 to 6, balance       2% at most         1,490 to 1,491       1,490 to 1,500       1,490 to 1,500       1,490 to 1,500       own check
every report bit defined          after reset        no                   yes                  yes                  yes                  bench, four-state
compute reset seen by software    (interface 6.1)    no                   no                   ``STATUS`` bit 5     ``STATUS`` bit 5     bench, four-state
ECO: cells added, removed,        0 each (1.2),                           717, 0, 0, 0         0, 0, 0, 0           0, 0, 17,366, 0      frozen check,
resized, moved                    resizing free                                                                                          goals
                                  (1.3)
ECO: nets routed again                                                    504                  29                   952                  frozen check
ECO: masks held                   M5 to M9 and more                       none held            M5 to M9, V4 to V8   M5 to M9, V4 to V8   frozen check
                                  (1.2, 1.3)
================================= ================== ==================== ==================== ==================== ==================== ==============

3. Release 1.0
==============

Release 1.0 is commit d333e04, with the RTL frozen at commit 4d27a5b (run
record rtl_freeze). From a clean checkout, ``make signoff`` ended SIGNOFF OPEN.
27 checks passed in both modes and at every corner, and mutants, the one check
that failed, stands in ``signoff/pending``. Every own check passed on the same
layout, and ``make views`` built and checked the hand-off views. The release
run (``signoff run --release``) passed 28 checks, its record check at 18 of 18
among them, and ended SIGNOFF FAIL on mutants alone, since a release allows no
open row (run record release1). Continuous integration passed on clean clones
of commit 487653e, which adds only documents to the release commit, and of
commit f5a0d2c, whose mutant proofs also hold the resets first, with 6 steps
each in 447 s and 458 s.

Run signoff7 repeated ``make signoff`` and ``make views`` from a clean
checkout of commit 9e35b1d with the extended reset sweeps, with the same
verdict, layout and figures. The gate-hold, window-taps and delay-writes proofs
came after run signoff7. They read only the RTL, which is unchanged since, and
pass in run record mutants14 and in continuous integration.

The items closed in release 1.0 are listed below.

- Timing at SS, hold at FF, port skew, clock slew and insertion, electrical
  rules, DRC, LVS, IR drop, power ratios, coverage, the control mutants and the
  equivalence of every netlist with the RTL.
- Scan chains 0 to 6 balanced within 2%, held by the floorplan check.
- Resets of each domain alone and both together, at their minimum lengths, in
  every cycle of the commit, snapshot and base-sequence handshakes, of a
  base-sequence write that waits behind LS reads, and at every ``clk``
  position of a commit served at a region's end (specification, section 13).
  Three hand-made crossing faults fail their reset runs (``make
  mutant-trace``).
- The flow's own IR reading (run record ir_readings).
- Hand-off views at SS, TT and FF.

The picture below is drawn by ``flow/picture.tcl`` from the final layout of run
signoff5, which runs signoff6 and release1 repeat to the figure.

.. figure:: layout.png
   :width: 600

   Release 1.0. West: ingress and corner-turn SRAMs, middle: base-sequence and
   IFFT delay memories, east: hop history SRAMs.

4. Release 1.1
==============

Release 1.1 clears the hop history after a compute reset, so that every bit of
every report beat is defined (design review, finding 1.1-1). In release 1.0 a
history word not written since reset was undefined. The change is an ECO on
release 1.0's routed database (specification, section 14). It added 717 cells
(205 for the clear, 504 spares and 8 buffers), removed, resized and moved none,
and routed 504 nets again. The 36 spare groups lie within 21.2 um of every
logic cell and are kept for later metal-only changes. The hold slack fell by
2.1 ps because the nine new flops hang on one clock leaf (specification,
section 14.4).

Release 1.1 is commit 1adda59. From a clean checkout, ``make signoff`` rebuilt
release 1.0's database, equal to release 1.0's own, made the ECO and ended
SIGNOFF OPEN. 27 checks passed in both modes and at every corner, the frozen
check against release 1.0's database among them, and mutants stands in
``signoff/pending`` at 25 of 30 with release 1.0's survivors. Every own check
passed on the same layout, and ``make views`` built and checked release 1.1's
hand-off views. The release run passed 28 checks, its record check at 18 of 18
among them, and ended SIGNOFF FAIL on mutants alone (run record release1_1).
Run eco1, the first whole run on the same layout (commit c3075ff), has the same
figures. It read SIGNOFF FAIL because its configuration had no pending row
yet, and the row, added after it, makes the same result SIGNOFF OPEN.
Continuous integration passed on a clean clone of commit 78b129a, 11 steps in
1,024 s.

Sign-off's DRC checks 77 of the die's 384 windows a run, drawn towards the
densest, and the ECO touched 154 windows. Twenty-five seeded runs and the
whole run covered 153 of them with no violation. Window 21,5 was drawn by none
of seeds 1 to 200, and ``make eco1-window-drc`` stood in for it, where the
flow's deck finds the same markers in releases 1.0 and 1.1. Seed 235, found in
a later search over seeds 201 to 240, draws window 21,5 and passes, so all 154
touched windows have passed and the pending row ``eco-windows`` is closed (run
record eco1_drc, section 5).

The other items closed in release 1.1 are listed below.

- The ECO: release 1.0's database rebuilt by make and checked by its hash, the
  patched netlist proved equal to the patched RTL before layout, no release 1.0
  cell moved or removed, and the outline and pins kept (frozen check).
- Every bit of every report beat defined after a compute reset. The bench
  judges all of them without a mask in both simulators, and the four-state
  check judges ``m_axis_tdata`` too. Both fail on release 1.0's RTL.
- Resets in every cycle of the three handshakes, now also in the middle of the
  history clear.

The picture below is drawn by ``flow/eco1_picture.tcl`` from the layout of run
eco1.

.. figure:: layout_eco1.png
   :width: 600

   Release 1.1, the macros with the ECO's cells alone: the clear beside the
   history SRAMs and the spare groups spread over the core.

5. Release 1.2
==============

Release 1.2 adds configuration active, ``STATUS`` bit 5, which shows software
that a compute reset has cleared the active configuration (design review,
finding 1.2-1, and specification, section 15). It is a metal-only change on
release 1.1's routed database. Twelve spare cells are rewired, no cell is
added, removed, moved or resized, and only M1 to M4 and the vias V1 to V3
change. It routed 29 nets again and changed no figure of sign-off's timing,
clock, drop or power checks. Synthesis of its RTL has 125 logic cells more,
since it runs again on the whole RTL, but the layout has release 1.1's cells.
The used spare flops are on chains 0 and 7, and 456 spare cells are left for
later changes.

Release 1.2 is commit 3f530ef. From a clean checkout, ``make signoff`` rebuilt
releases 1.0 and 1.1, each equal to its release's own database, made the
metal-only ECO and ended SIGNOFF OPEN. 27 checks passed in both modes and at
every corner, the frozen check with base layers and held masks and the four
cell goals against release 1.1's database among them, and mutants stands in
``signoff/pending`` at 25 of 30 with the survivors of releases 1.0 and 1.1.
The lock check of the release 1.2 configuration passed at the project's root
(design review, finding 1.2-2), every own check passed, and ``make views``
built and checked the hand-off views. The release run passed 28 checks, its
record check at 18 of 18 among them, and ended SIGNOFF FAIL on mutants alone
(run record release1_2). ``make eco2-drc`` covered all 13 windows that the
change touched, with seeds 39 and 84 and the whole run. Run eco2 (commit
b7ac882), the first whole run on the same layout, has the same figures and
read SIGNOFF FAIL until its pending row was added. Continuous integration
passed on a clean clone of commit 06bc2ed with an empty ``HOME``, 12 steps in
1,062 s.

The views of release 1.2 name commit ``3f530ef-dirty``, since ``make signoff``
had written the run's rows into ``runs/signoff.csv`` before they were built.
Release 1.3 fixes the order (design review, finding 1.3-1).

The other items closed in release 1.2 are listed below.

- The metal-only ECO: releases 1.0 and 1.1 rebuilt by make and checked by
  their hashes, the rewired netlist proved equal to the release 1.2 RTL before
  routing, no cell added, removed, moved or resized, fill included, and M5 to
  M9 with V4 to V8 unchanged (frozen check and goals).
- Configuration active. The bench checks bit 5 in every run, with its bounds
  in ``reset_compute``, in both simulators, and the four-state check judges it
  on the RTL and both netlists. Both fail on release 1.1's RTL.
- The lock check of the release configuration at the root.

The picture below is drawn by ``flow/eco2_picture.tcl`` from the layout of run
eco2.

.. figure:: layout_eco2.png
   :width: 500

   Release 1.2, the three spare groups that it uses (x 20 to 90 um, y 85 to
   155 um) and the wires of its new nets.

6. Release 1.3
==============

Release 1.3 recovers standard-cell power on release 1.2's routed database with
the same function (specification, section 16). Flops and logic take the RVT
flavour where their paths keep 15 ps of setup slack at SS and 5 ps of hold
slack at FF, and 655 buffers and inverters step down in drive at their old
origins, with their nets routed again on M2 to M4. The clock tree, the clock
gates and every cell's place are release 1.2's. The flavour of 16,830 cells
changes, the frozen check counts 17,366 cells resized and 952 nets routed
again, and the 627 fill cells that the finish stage put in the gaps of the
downsized cells are not counted as added. Setup slack at SS stays above the
15 ps floor that the recovery keeps on every path through a changed cell, and
hold slack at FF rises, since RVT cells are slower at FF too. Standard-cell
power at full load at TT fell from 19.60 mW to 18.99 mW, 0.02 mW under the
target of 19.01 mW, and leakage at SS from 733 uW to 262 uW, 64% lower against
a target of 40%.

Release 1.3 is commit f556dee. From a clean checkout with an empty build
folder, ``make signoff`` rebuilt releases 1.0 to 1.2 with their hash checks
and made the recovery, and its whole run ended SIGNOFF OPEN on mutants alone.
27 checks passed in both modes and at every corner, among them the frozen check
with logic, clock tree and placement held and the goals against release 1.2's
database. Mutants stayed at 25 of 30 with the survivors of the earlier releases
(2, 4, 9, 25 and 26), under the pending row ``clarinet_srs_eco3:mutants:all``.
The lock check passed at the root for all four configurations with the
testbench locked, and every own check passed. ``make views`` then built and
checked the hand-off views from the unchanged checkout, and they name commit
f556dee. The release run on the same build passed 28 checks, its record check
at 18 of 18 among them, and ended SIGNOFF FAIL on mutants alone (run record
release1_3). Run eco3, the first whole run on the same layout (files of commit
ae36c64), has the same figures and read SIGNOFF FAIL until its pending row was
added. Continuous integration passed on clean clones of commit ba4a2e3 (12
steps in 1,236 s) and of commit 4511d9b with an empty ``HOME`` and an empty
build folder (12 steps in 1,315 s, 21.9 minutes in all, with no other run on
the machine), the recovery and its frozen, equivalence and crossing checks
among the steps.

A flavour swap changes the implant layers in nearly every DRC window, which
sign-off's sampled windows cannot all show (design review, finding 1.3-5).
Sign-off's DRC with seeds 39 and 84 passed beside the whole run (run record
eco3_drc). The flow's deck over the whole die of releases 1.2 and 1.3 (``make
eco3-drc-compare``) has no width or spacing rule for the implant layers, only
their overlap, and finds no overlap marker. The same comparison fails on two
M4 rules. M4.S.5 has 28 markers at new places, with 10 fewer in all, and
M4.S.3 has 2, at 15 places that it lists. Both rules are among those that
stock blocks break and that sign-off does not judge, and the frozen check
leaves M4 free only for the nets that the recovery routed again. That cause is
reasoned, not traced marker by marker. The same comparison of releases 1.1 and
1.2 found 12 new M4.S.5 markers.

The picture below is drawn by ``flow/eco3_picture.tcl`` from the release 1.3
layout of runs eco3 and release1_3, and halved to 700 pixels with a 256-colour
palette by ``make doc-pictures``.

.. figure:: layout_eco3_small.png
   :width: 700

   Release 1.3, the downsized cells and the wires of their nets.

7. Release trees and targets
============================

Release 1.0's RTL, flow and scripts are kept as they were, so that make
rebuilds its database in ``build/flow``. Each later change is a set of patches
in ``eco/`` (RTL, bench and model, checks). Make applies release 1.1's to a
copy of the checkout in ``build/eco1``, and release 1.1's and then release
1.2's to a second copy in ``build/eco2``. Release 1.3 changes no function, so
its copy in ``build/eco3`` takes the same patches and release 1.2's synthesis.
The ECO stages of releases 1.1 to 1.3 are in ``flow/``. Each release's
sign-off configuration (``signoff/clarinet_srs_eco1.toml`` to
``signoff/clarinet_srs_eco3.toml``) and its own checks run in its copy, as in
any checkout.

The folders of the checkout, which each tree copies, are listed below.

================ ================================================================
Folder           Content
================ ================================================================
``doc/``         specification, interface, integration datasheet, design review
                 and release history
``rtl/``         SystemVerilog, one module a file
``model/``       bit-exact reference model and the bench's case generator
``tb/``          self-checking testbench and behavioural macro models
``tests/``       generated cases and the own checks' small benches
``constraints/`` functional and shift-mode constraints
``flow/``        floorplan, grid, scan, placement, clock tree, routing, and the
                 ECO stages of releases 1.1 to 1.3
``eco/``         the patches of releases 1.1 and 1.2
``scripts/``     own checks and continuous-integration steps
``signoff/``     sign-off configuration, locked limits and open items
``runs/``        run table and records
``tools/``       tool-specific scripts, command lines and notes
================ ================================================================

``build/`` may be a link to a cache folder, and everything in it is rebuilt
from the committed files.

The test command, ``make ci``, runs the steps of continuous integration and
ends with a pass and fail count. It builds the release 1.2 tree and runs there
the model's self-test, the function checks of sign-off with coverage, the
mutant output traces and the gate-hold, window-taps and delay-writes proofs.
On release 1.0 and on the compact derivative it runs the flow from synthesis
through placement with the constraint, macro, supply and floorplan checks of
each plan, the equivalence of the placed netlist with the RTL and the early
sign-off of the placed layout, and on the derivative it sees the floorplan
check fail on a mirrored macro.

The rest runs only in ``make signoff``: the rebuild of releases 1.0 to 1.3 and
of the grade to GDS with their hash checks, the routed layouts of all three
products with their whole sign-off runs (mutants and the frozen checks among
them), the lock check of every configuration and the own checks of each
layout.

Each release can also be built alone. The commands are listed below.

======= ==================================================================
Release Command
======= ==================================================================
1.0     ``git checkout d333e04 && make signoff``, or
        ``make signoff-release1_0``
1.1     ``git checkout 1adda59 && make signoff``, or
        ``make signoff-release1_1``
1.2     ``git checkout 3f530ef && make signoff``, or
        ``make signoff-release1_2``
1.3     ``git checkout f556dee && make signoff && make views``
2.0     ``git checkout 0ecdda5 && make signoff && make views``
3.0     ``git checkout 34bad06 && make signoff && make views``, or
        ``make signoff-compact`` for the derivative alone
======= ==================================================================

The other targets are listed below.

=============================== =========================================================
Target                          Result
=============================== =========================================================
``make synth``                  synthesized netlist in ``build/synth``
``make flow-final``             floorplan, placement, clock tree, routing, ECO and GDS in
                                ``build/flow``, each stage restarting only when its inputs
                                changed
``make views``                  release 1.3's hand-off views in
                                ``build/eco3/build/flow/views``: GDS, LEF, Liberty at SS,
                                TT and FF, netlist, SPEF, stand-alone constraints of both
                                modes per corner, power reports, the power breakdown and
                                scan order, each checked. It fails on a checkout with
                                changes.
``make checks``                 release 1.0's own checks (``make eco2-checks``: release
                                1.2's, in its tree): four-state reset, scan flush,
                                insertion delay, clock gating share, SLVT share, power
                                ratios, mutant proof, mutant output traces, the
                                crossing faults that the reset runs must fail on, and
                                the gate-hold, window-taps and delay-writes proofs with
                                their bad inputs
``make eco2``                   releases 1.0 and 1.1 to GDS with their hash checks, the
                                release 1.2 tree, and the metal-only ECO from release
                                1.1's database to GDS in ``build/eco2/build/flow``
``make eco3``                   releases 1.0 to 1.2 with their hash checks, the release
                                1.3 tree, and the power recovery from release 1.2's
                                database to GDS in ``build/eco3/build/flow``
``make signoff``                release 1.3 from a clean checkout: the above, the whole
                                sign-off run with ``--record`` in the tree, the lock
                                check of every configuration at the root and the own
                                checks. The record is left in ``build/signoff.csv``.
``make record``                 the record of ``make signoff`` copied into ``runs/``
``make eco3-drc``               sign-off DRC of release 1.3 with seeds 39 and 84, and
                                ``make eco3-drc-compare``: the flow's DRC deck over the
                                whole die of releases 1.2 and 1.3, rule by rule, with the
                                places of new markers (``make -j 2`` runs both at once)
``make power-compare``          both releases' views with the power breakdown of release
                                1.3 against release 1.2's
``make doc-pictures``           the small pictures of release 1.3 in the README and in
                                section 6
``make signoff-release1_2``     release 1.2's whole sign-off run and own checks
``make eco2-drc``               sign-off DRC with the seeds that cover the windows that
                                release 1.2 touched, and the check that they are covered
``make signoff-release1_1``     release 1.1's whole sign-off run and own checks
``make eco1-window-drc``        the flow's DRC deck on the release 1.1 ECO window that no
                                seed of sign-off's DRC drew, in releases 1.0 and 1.1
``make eco1-drc``               sign-off DRC of release 1.1 with the 26 seeds that cover
                                the windows that its ECO touched, and the check that
                                they are covered
``make eco1-window-draws``      which windows sign-off's DRC draws on release 1.1 for
                                seeds 201 to 240, each run stopped once its windows are
                                written
``make signoff-release1_0``     release 1.0's whole sign-off run and own checks
=============================== =========================================================
