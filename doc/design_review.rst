.. =============================================================================
.. design_review.rst
.. Faults found in the plan and their fixes
.. =============================================================================

===========================
Clarinet-SRS design review
===========================

1. Plan review
==============

The plan was reviewed against the requirements before design work began. Each
fault below was shown with a concrete failing case, and the plan was fixed
before the specification was written. The last column names the testbench run
(by its ``test`` plusarg) or the run record that checks the fix. Naming a run
says that it checks the case, not that it passes. A row marked "not yet covered"
has no run that checks it yet.

The faults of the plan review are listed below.

+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| ID      | Severity | Failing case                               | Fix, or reason for none                  | Covered by               |
+=========+==========+============================================+==========================================+==========================+
| DR-1    | serious  | A commit moves comb 3 window 0 from port   | A waiting commit stops the read side at  | ``test=commit``,         |
|         |          | 40 to port 41 between back-to-back regions | the region boundary until the last       | ``test=ring``            |
|         |          | r and r+1. The read side starts r+1 at     | history write of the regions already     |                          |
|         |          | cycle 2,048, but the comb-3 sums of r      | read, and only then is the shadow        |                          |
|         |          | reach the history writer 130 to 210 cycles | copied. Each frame carries its region's  |                          |
|         |          | later and would be written to port 41 with | hop index (interface, section 5.2).      |                          |
|         |          | the shifts of r+1. Port 40 loses its hop.  |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| DR-2    | serious  | With comb 1 mapped, the ring rewrites      | A comb's sequence can be written only    | ``test=bseq``            |
|         |          | base-sequence address 74 (m = 10) during a | while no port is mapped to it. Other     |                          |
|         |          | region. The write lands between antennas 3 | writes are dropped and counted in        |                          |
|         |          | and 4, so the summed power mixes two       | ``DROP_BSEQ_MAPPED`` (interface, section |                          |
|         |          | sequences and matches neither.             | 5.4).                                    |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| DR-3    | serious  | A table load at one ring word every two    | The shadow is frozen while a commit is   | ``test=ring``,           |
|         |          | ring cycles meets a handshake of 5 to 12   | busy, and writes to it are dropped and   | ``test=commit``          |
|         |          | ring cycles. Words are lost, and the held  | counted. A base-sequence write while one |                          |
|         |          | address and data can change during the     | is in flight is dropped and counted.     |                          |
|         |          | compute-side write. Shadow writes between  | ``STATUS`` shows commit done, and        |                          |
|         |          | a commit and its copy mix two              | base-sequence writes are spaced 24 ring  |                          |
|         |          | configurations.                            | cycles apart (interface, sections 5.1    |                          |
|         |          |                                            | and 5.4).                                |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| DR-4    | serious  | A gate-level run starts from all ones. The | Every unit clock gate ORs its enable with| gate-level runs of       |
|         |          | 64 pending flags sit behind a clock gate   | the synchronized reset, and the leaf     | every bench run from     |
|         |          | whose enable is 0 throughout reset, so     | gates that synthesis infers take the     | random and all-ones      |
|         |          | they stay 1 and 64 reports of random       | register enables, which include it. The  | starts (sign-off         |
|         |          | history leave after reset. The four-state  | minimum reset length covers them         | gatesim); four-state     |
|         |          | run sees ``m_axis_tvalid`` unknown.        | (specification 7, interface 6).          | reset check              |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| DR-5    | serious  | With one comb occupied and the source      | All three power runs offer one region    | ``test=workload``,       |
|         |          | always valid, a region arrives every 960   | per 2,048 cycles at the ingress, and the | ``test=quarter`` and     |
|         |          | cycles and keeps the datapath busy 512 /   | specification records that the ratio     | ``test=idle`` activity   |
|         |          | 960 = 53% of the time. The quarter-load    | depends on this rate (specification,     | in the power-ratio       |
|         |          | ratio is then about 64% against the limit  | section 7).                              | check                    |
|         |          | of 40%.                                    |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| DR-6    | serious  | One lane at 35,000 cells and two at about  | One lane is synthesized first. Two lanes | run record synth1        |
|         |          | 54,000 made a rule of the size nearer to   | are built only at 30,000 logic cells or  |                          |
|         |          | 50,000 pick two lanes. The requirements    | fewer, and otherwise the planned size is |                          |
|         |          | accept two lanes only if one lands near    | corrected (specification, section 11).   |                          |
|         |          | half the estimate.                         |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| DR-7    | minor    | The IFFT and the reorder buffer push a     | A unit's gate closes only when no valid  | ``test=backpressure``    |
|         |          | frame out only while the next one comes    | sample is left in it, and the read side  |                          |
|         |          | in. Gating a unit when no frame enters     | sends bubble frames until then           |                          |
|         |          | traps the last antenna-7 frame, and its    | (specification, sections 2.1 and 6).     |                          |
|         |          | ports' reports wait for the next region.   |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| DR-8    | minor    | The read register in the western channel   | A second register at the LS input and a  | placed and routed        |
|         |          | and the LS estimate in the middle are 86   | first multiplier stage of 500 ps leave   | timing at SS (runs       |
|         |          | um apart. Clock to output and wire take    | an estimated 192 to 206 ps of slack      | flow1, flow4)            |
|         |          | 189 ps, select and isolation 83 ps and the | (specification, section 9.3).            |                          |
|         |          | multiplier stage 600 ps, and with 92 to    |                                          |                          |
|         |          | 106 ps of setup, uncertainty and derate    |                                          |                          |
|         |          | the path needs 964 to 978 ps against 941.  |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| DR-9    | minor    | A 12-hop report is a header, 12 x 4 x 24 / | Reports are 2 + ceil(1.5 n) beats long   | ``test=workload``,       |
|         |          | 64 = 18 data beats and a trailer, so 20    | (interface, section 3.1).                | ``test=quarter``         |
|         |          | beats and not 19. The egress still fits,   |                                          |                          |
|         |          | with 48 x 20 = 960 beats in 2,048 cycles.  |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| DR-10   | minor    | With 18-bit window outputs a bin's power   | The window DFT keeps 20 bits             | ``test=saturate``        |
|         |          | is at most 2^35 and the sum over eight     | (specification, section 3.4). Row DR-10a |                          |
|         |          | antennas at most 2^38, so the 40-bit       | shows that this alone does not make the  |                          |
|         |          | saturation could never act.                | saturation reachable.                    |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| DR-10a  | minor    | The fix of DR-10 does not make the         | None. The saturating add is kept because | none, as the branch is   |
|         |          | accumulators saturable. Four of the 64     | the requirements fix the accumulator     | unreachable at the ports |
|         |          | IFFT inputs are zero and every stage       | format. Its saturation branch is         |                          |
|         |          | halves, so by Parseval's relation the sum  | unreachable, so no run can exercise it   |                          |
|         |          | over eight antennas is at most 15/16 of    | and mutants inside it cannot be killed   |                          |
|         |          | 2^40 (specification, section 3.5).         | at the ports.                            |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+

2. Second review
================

A second review of the specification found the three further cases below.

+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| ID      | Severity | Failing case                               | Fix, or reason for none                  | Covered by               |
+=========+==========+============================================+==========================================+==========================+
| R2-1    | serious  | Port 5, with a hop count of 4, has hops 0  | A commit that changes a port's mapping   | ``test=commit``          |
|         |          | and 1 written when a commit maps its       | or hop count clears its next-hop count,  |                          |
|         |          | window to another UE's sounding. That      | and hop 0 starts a new report with the   |                          |
|         |          | sounding's hops 2 and 3 arrive, match the  | flags clear (interface, section 3.2).    |                          |
|         |          | next-hop count of 2, and the report mixes  |                                          |                          |
|         |          | two soundings with the incomplete flag     |                                          |                          |
|         |          | clear.                                     |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| R2-2    | serious  | A compute reset in mid-traffic keeps the   | The valid bit read from the memory is    | ``test=reset_compute``,  |
|         |          | content of the IFFT delay memory. The      | forced to 0 until 32 entries have been   | ``test=reset_both``      |
|         |          | first frame after the reset reads 32 old   | written since the reset (interface,      |                          |
|         |          | words, and their valid, comb, antenna and  | section 6.1).                            |                          |
|         |          | hop fields send old data into the          |                                          |                          |
|         |          | accumulators and the history.              |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| R2-3    | serious  | The ring domain is reset while a commit    | The reset clears the three requests      | ``test=reset_ring``,     |
|         |          | waits for the region boundary. If the      | first and the shadow two ring cycles     | ``test=reset_both``      |
|         |          | shadow cleared together with the request,  | later. The compute side abandons a       |                          |
|         |          | the compute side could copy a half-cleared | waiting commit when its synchronized     |                          |
|         |          | shadow, or finish a commit that the ring   | request falls. The minimum ring reset is |                          |
|         |          | side no longer knows of.                   | 8 ring cycles (interface, section 6.2).  |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+

3. Results on the routed design
===============================

Every bench run named above passed on the RTL and, in the gate-level runs of
sign-off, on the synthesized and the routed netlists from three random starts
and from all ones (runs signoff6 and release1, which gave the same layout).
The other rows were checked on the same layout as below.

======== ==================================================================
ID       Result
======== ==================================================================
DR-4     gate-level runs from all ones pass, and no control output is unknown
         after reset in the four-state check of both netlists
DR-5     idle 6.5% and one comb of four 36.7% of full load, against 15% and
         40%, with regions offered at one per 2,048 cycles in all three runs
DR-6     one lane, 38,774 logic cells at RTL freeze (run rtl_freeze) and in
         the final netlist
DR-8     routed setup slack +32.0 ps at SS over every path, the corner-turn
         read path into the LS estimate included
DR-10a   the saturation branch stays unreached, as stated
R2-3     each reset alone and both together, at minimum length, in every
         cycle of the commit, snapshot and base-sequence handshakes pass
         (specification, section 13)
======== ==================================================================

The runs for R2-3 are zero-delay RTL simulations. Two hand-made faults were
tried on a copy of the RTL: the shadow cleared together with the requests, and
the snapshot's 16-cycle wait after a compute reset removed. Neither was caught
while the sweeps stepped the reset in whole edges against a handshake served at
a fixed clk edge. The sweeps now also move a commit served at a region's end
over every clk position of one ring cycle after the reset's edge, and take a
snapshot after a region dropped in the first cycle after a compute reset
(specification, section 13.2). With them, test=reset_ring fails on the first
fault, where the copied shadow is empty, and test=reset_compute fails on the
second at 31 of its 67 offsets, where the snapshot copies counters that are
still 0. A value that changes while a synchronizer samples it cannot appear in
these runs, and is left to sign-off's crossing check, which checks the
structure of each crossing.

4. Release 1.1
==============

The fault below was found in release 1.0 (commit d333e04) and is fixed in
release 1.1.

+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| ID      | Severity | Failing case                               | Fix, or reason for none                  | Covered by               |
+=========+==========+============================================+==========================================+==========================+
| 1.1-1   | serious  | A report reads the words of all its hops,  | Release 1.1 writes zero to every word of | ``test=reset_compute``,  |
|         |          | and in release 1.0 a word not written      | the three history SRAMs in the 256       | ``test=reset_both`` and  |
|         |          | since reset is undefined. Port 45 on comb  | cycles after each compute reset, and a   | ``test=reset_ring``,     |
|         |          | 0, window 0, has two hops, and after both  | compute reset during this clear starts   | each with step           |
|         |          | resets only hop 1 is sent. Its report then | it again. No history write or report     | cleared_hops, the        |
|         |          | carries unknown data and trailer bits, and | read can meet the clear, since the first | four-state reset check,  |
|         |          | the four-state check sees unknown data in  | history write needs a whole region and   | run eco1                 |
|         |          | 3 of its 5 beats. The SoC's report         | comes at least 1,567 cycles after the    |                          |
|         |          | aggregator adds trailer sums, so the       | reset. A ring reset alone keeps the      |                          |
|         |          | unknown spreads through the SoC's          | history (specification, section 2.3, and |                          |
|         |          | four-state simulation. A bench that judges | interface, sections 3.3 and 6).          |                          |
|         |          | every bit fails in ``test=reset_compute``  |                                          |                          |
|         |          | (report beat 1 read as 28e50780710586ee    |                                          |                          |
|         |          | where 0 is due).                           |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+

5. Release 1.2
==============

The findings below were made on release 1.1 (commit 1adda59). The first is
fixed in release 1.2, and the second is closed by the release 1.2 flow.

+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| ID      | Severity | Failing case                               | Fix, or reason for none                  | Covered by               |
+=========+==========+============================================+==========================================+==========================+
| 1.2-1   | serious  | After a compute reset alone the active     | Release 1.2 adds ``STATUS`` bit 5,       | every bench run, with    |
|         |          | configuration is cleared and software must | configuration active: a compute register | step 9 of                |
|         |          | commit again, but nothing in the ring      | cleared by the compute reset and set by  | ``test=reset_compute``,  |
|         |          | domain shows that the reset happened.      | the commit's load, read through a        | the four-state reset     |
|         |          | ``STATUS`` bit 1 keeps the value of the    | two-flop synchronizer (interface,        | check, runs eco2 and     |
|         |          | earlier commit, since a compute reset      | sections 4.2, 5.2, 6.1 and 6.2). It is   | release1_2               |
|         |          | alone keeps the ring domain's state, so    | built from release 1.1's spare cells as  |                          |
|         |          | software sees a committed configuration    | a metal-only change (specification,      |                          |
|         |          | that the block no longer holds. With no    | section 15). The new bench checks fail   |                          |
|         |          | comb mapped, every region is skipped and   | on release 1.1's RTL in all twelve runs. |                          |
|         |          | no report is sent.                         |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 1.2-2   | moderate | Release 1.1's whole runs ran in the        | ``make signoff`` runs the release 1.2    | ``make eco2-lock``,      |
|         |          | patched copy ``build/eco1``, where the     | configuration's lock check at the        | runs eco2 and            |
|         |          | lock check does not apply, so release      | project's root, where the locked files   | release1_2               |
|         |          | 1.1's own configuration was never          | are found, beside the whole run in the   |                          |
|         |          | compared with the locked limits (the root  | copy, and records its verdict.           |                          |
|         |          | configuration's runs compare the same      |                                          |                          |
|         |          | limits file).                              |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+

6. Release 1.3
==============

The findings below were made on release 1.2 (commit 3f530ef) and on trials of
the release 1.3 power recovery.

+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| ID      | Severity | Failing case                               | Fix, or reason for none                  | Covered by               |
+=========+==========+============================================+==========================================+==========================+
| 1.3-1   | moderate | The hand-off views of release 1.2 name     | ``make signoff`` leaves the run's record | ``make views`` (its      |
|         |          | commit 3f530ef-dirty, since ``make         | in ``build/signoff.csv``, ``make views`` | checkout check); run     |
|         |          | signoff`` had written the run's rows into  | fails on a checkout with changes or no   | release1_3 (views name   |
|         |          | ``runs/signoff.csv`` before ``make views`` | commit, and ``make record`` copies the   | commit f556dee)          |
|         |          | ran, so an integrator cannot trace them to | record into ``runs/`` after the views.   |                          |
|         |          | a commit.                                  |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 1.3-2   | minor    | The pending row ``limits:cells`` gave      | Each pending row carries the figures of  | run eco3 (size check)    |
|         |          | release 1.0's cell figures (38,774 logic   | the release that it stands for;          |                          |
|         |          | and 46,678 placed) after releases 1.1 and  | ``limits:cells`` gives releases 1.2 and  |                          |
|         |          | 1.2 had changed them.                      | 1.3 (39,092 logic, 47,395 placed).       |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 1.3-3   | serious  | A swap or resize judged on the slack of    | Each change is also held to the design's | stage checks of          |
|         |          | its own cell's pins misses paths that      | worst setup and hold slack, and after    | eco3_1_recover and       |
|         |          | merge with its slower edge at a later      | routing the stage times the new          | eco3_2_route, run eco3;  |
|         |          | gate. In a trial of the recovery, 41       | extraction, takes back the swaps whose   | seen to fail with a      |
|         |          | changed cells and 5 endpoints fell under   | paths fell under a floor and fails if    | floor of -30 ps          |
|         |          | the 15 ps floor that way.                  | any change or endpoint is still under it |                          |
|         |          |                                            | (specification, section 16.2).           |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 1.3-4   | moderate | RVT flops have longer clock-to-output and  | The clock tree and gates keep their      | run eco3 (slack, clocks, |
|         |          | other hold and setup times, and smaller    | cells, flops take a flavour by their own | own clock check)         |
|         |          | clock pins that move their leaves'         | launch, capture and hold slack, and a 5  |                          |
|         |          | arrival, so a flavour swap can break hold  | ps hold floor holds at every change.     |                          |
|         |          | at FF or move insertion and port skew.     | Hold at FF rose from 9.4 to 14.4 ps, and |                          |
|         |          |                                            | insertion stays 320.1 ps.                |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 1.3-5   | moderate | A flavour swap changes the threshold       | Seeded sign-off DRC as before, and the   | run eco3_drc: seeds 39   |
|         |          | implant layers in nearly every DRC window, | flow's DRC deck over the whole die of    | and 84 pass; no implant  |
|         |          | which sign-off's sampled windows cannot    | both releases' GDS, compared rule by     | marker; the comparison   |
|         |          | all show.                                  | rule and by place (``make eco3-drc``).   | fails on 30 new markers  |
|         |          |                                            | The deck checks the implants only for    | of two stock M4 classes, |
|         |          |                                            | overlap.                                 | a layer that only the    |
|         |          |                                            |                                          | rerouted nets change     |
|         |          |                                            |                                          | (open)                   |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+

7. Release 2.0, the 1.2 GHz grade
=================================

The findings below were made on release 1.3's record (commit f556dee) and on
the grade's first builds.

+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| ID      | Severity | Failing case                               | Fix, or reason for none                  | Covered by               |
+=========+==========+============================================+==========================================+==========================+
| 2.0-1   | minor    | The README had grown to 318 lines with     | The README gives the design, one small   | ``make doc-pictures``    |
|         |          | four layout pictures, one of them 1.6 MB,  | picture of the current layout, the       | (fails on a picture of   |
|         |          | so the current products' targets and       | current products' targets and the        | 200 kB or more)          |
|         |          | status lay below the history of every      | status. History, ECO pictures and        |                          |
|         |          | release.                                   | earlier targets are in the release       |                          |
|         |          |                                            | history document.                        |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 2.0-2   | moderate | Release 1.3's whole-die DRC comparison     | Each place is traced to its nets from    | run eco3_drc, section 4; |
|         |          | listed 30 new M4 markers at 15 places, and | both databases. At every place a net     | ``make eco3-drc-trace``  |
|         |          | their cause, the nets that the recovery    | that the recovery routed again has a new | and ``make eco3-drc-     |
|         |          | routed again, was reasoned, not traced.    | M4 patch, pad or wire end facing an      | trace-bad``              |
|         |          |                                            | unchanged shape. The markers stay (stock |                          |
|         |          |                                            | classes, open).                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 2.0-3   | serious  | The recovery's routed check took back a    | A swap taken back after routing keeps    | stage check of           |
|         |          | swap of a buffer that had also been        | the downsized drive and restores only    | eco3_2_route and the     |
|         |          | downsized by restoring its old master, so  | the old flavour, and a downsized cell    | finish stage's           |
|         |          | the new wires missed its larger pins. On   | below a floor steps to a faster flavour. | extraction, run grade1;  |
|         |          | the grade's first recovery net1554 was     | Release 1.3's DEF hash is unchanged.     | ``make                   |
|         |          | left open, and the finish stage's          |                                          | release1_3-check``       |
|         |          | extraction stopped on it.                  |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 2.0-4   | serious  | The recovery swaps a cell only while the   | The grade's tree and routing repairs aim | stage check of           |
|         |          | design's worst setup slack keeps its 15 ps | 20 ps above the target                   | eco3_1_recover, run      |
|         |          | floor. The grade's first layout with       | (``SETUP_MARGIN``, section 17.6). Its    | grade1                   |
|         |          | release 1.3's pins ended at +12.7 ps in    | layout then reached the recovery at      |                          |
|         |          | the flow's timer, and the recovery swapped | +51.3 ps.                                |                          |
|         |          | nothing.                                   |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+

The plan of section 17 of the specification was then reviewed apart from its
writing, against the requirements and the grade's first build (commit
451e3fc, run grade1), with timing of the layouts before and after the
recovery at SS and FF. The findings and their fixes are listed below.

+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| ID      | Severity | Failing case                               | Fix, or reason for none                  | Covered by               |
+=========+==========+============================================+==========================================+==========================+
| 2.0-R1  | moderate | Section 17.1 set no power target, so the   | Both targets are in section 17.1,        | ``make views``           |
|         |          | grade's limits of 733 uW of standard-cell  | measured by the views' power breakdown,  | (breakdown limits), runs |
|         |          | leakage at SS and 22.1 mW of full-load     | which fails above them in the grade's    | grade1 and release2_0;   |
|         |          | standard-cell power at TT were judged by   | view build. Lifting the M4 rule of the   | ``make grade-power-bad`` |
|         |          | no check and no stated method. The views'  | recovery was tried and read 0.05 mW more |                          |
|         |          | breakdown reads 22.01 mW, 0.09 mW under    | (section 17.7), so the rule stays. The   |                          |
|         |          | the limit, and the own power check, on the | 20 ps repair margin stays, since the     |                          |
|         |          | flow's extraction, 22.24 mW. Leakage at SS | recovery needs the room; trimming it was |                          |
|         |          | is 337 uW after the recovery and about     | not tried.                               |                          |
|         |          | 1,086 uW before it, at 17.5% SLVT.         |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 2.0-R2  | moderate | The SRAM views are typical only and carry  | None in this release. The specification  | not yet covered (no SS   |
|         |          | a 10% derate (section 9). The kit's own    | times the SRAMs from their one view with | view of the SRAMs        |
|         |          | flops are 1.40 (LVT) to 1.46 (RVT) times   | a 10% derate, as for releases 1.0 to     | exists)                  |
|         |          | slower at SS than at TT, which would add   | 1.3, and sign-off marks these paths as   |                          |
|         |          | at least 65 ps to the 218 ps SRAM clock-   | estimates. An 80 ps floor on SRAM paths  |                          |
|         |          | to-output beyond the derate. After the     | would cost swaps on those paths only,    |                          |
|         |          | recovery 45 SRAM-launched and 8 SRAM-      | since the layout before the recovery     |                          |
|         |          | captured endpoints are under 65 ps, among  | meets it. The risk is listed open.       |                          |
|         |          | them the IFFT first stage (delay macro to  |                                          |                          |
|         |          | ``out_i[16]``, +18.6 ps) and the history   |                                          |                          |
|         |          | read (+18.0 ps). Release 1.3 reads +16.6   |                                          |                          |
|         |          | ps on the same IFFT path at 941 ps.        |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 2.0-R3  | moderate | The recovery swaps 20,361 flavours over    | The flow's deck runs over the whole die  | run grade1, section 5:   |
|         |          | the whole die and routes 1,726 nets again  | of the grade's layout before and after   | fails on 46 new markers  |
|         |          | on M2 to M4, and sign-off's DRC checks 77  | the recovery, compared rule by rule      | of three stock M4        |
|         |          | of the 384 windows. In release 1.3 the     | (``make grade-drc-compare``).            | classes, no implant      |
|         |          | same kind of change left 30 new M4 markers |                                          | marker (open)            |
|         |          | that only the whole-die comparison found.  |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 2.0-R4  | minor    | Section 16.2 sets the 15 ps setup floor on | None. Sign-off's limit is 0 ps and the   | sign-off slack check,    |
|         |          | the flow's timer. On the grade sign-off    | floor is the recovery's own guard.       | run grade1               |
|         |          | reads 0.8 ps lower than the flow, +14.2 ps | Section 17.7 gives the gap on the grade. |                          |
|         |          | at SS against the recovery's +15.0 ps.     |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 2.0-R5  | minor    | Section 14.6 covers every logic cell       | Not in this release. The groups are      | place stage log (figure  |
|         |          | within about 20 um of a spare group (21.2  | placed before port buffering and design  | only), not yet covered   |
|         |          | um at most in release 1.1). The grade      | repair, and placing them after would     |                          |
|         |          | places 39 groups, and its place log gives  | change the layout. Section 17.7 gives    |                          |
|         |          | 29.7 um: the port buffer of ``scan_in[0]`` | the figure, and the item is listed open. |                          |
|         |          | lies 29.7 um from group 17, and 109 logic  |                                          |                          |
|         |          | cells lie beyond 21.2 um, most of them     |                                          |                          |
|         |          | hold, port and repair buffers.             |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 2.0-R6  | minor    | The grade's whole sign-off run gave FAIL   | A pending row gives the figure, the      | run grade1; ``make       |
|         |          | on ``mutants:all`` alone, 25 of 30 caught, | survivors' reasons and the own stand-    | signoff``                |
|         |          | with the survivors of releases 1.0 to 1.3, | ins, as for release 1.3, and section     |                          |
|         |          | and ``signoff/pending`` had no row for     | 17.8 gives the grade's sign-off.         |                          |
|         |          | ``clarinet_srs_1200``.                     |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 2.0-R7  | minor    | The integration notes gave release 1.3's   | The integration datasheet gives each     | ``make views-doc``       |
|         |          | port figures: inside shares of 583 and 443 | product's figures from its own views and |                          |
|         |          | ps, 376.4 ps outside the scan ports and a  | says that the SoC must balance ``clk``   |                          |
|         |          | mean ``clk`` arrival of 241.7 ps at SS.    | again when it takes the grade in.        |                          |
|         |          | The grade's are 475, 335, 333.2 and 227.7  |                                          |                          |
|         |          | ps. An SoC that keeps release 1.3's clock  |                                          |                          |
|         |          | balance captures the grade's inputs 14.0   |                                          |                          |
|         |          | ps early, and ``m_axis_tready`` to         |                                          |                          |
|         |          | ``skid_valid`` falls from +21.5 to about   |                                          |                          |
|         |          | +7.5 ps at SS.                             |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+

The cases below were worked through the plan and showed no fault.

- Hold at FF after the grade's sizing and SLVT: sign-off reads +10.1 ps, no
  endpoint is under 10 ps, and the SRAM inputs keep +17.2 ps over their 50 ps
  hold.
- Port budgets in absolute time: at SS the west inputs keep +112.0 ps, the
  east input +21.5 ps, the west output +63.5 ps and the east outputs +93.9
  ps, with 18.6 ps of port skew against 41.65 ps.
- Scan ports at 40% of the period: 333.2 ps outside in functional mode, and at
  least 4.6 ns in shift mode.
- Insertion cap: 310.4 ps at most at SS against 350 ps, with no clock arrival
  set by hand.
- SLVT share: 17.5% before the recovery and 5.2% after, against 28%.
- Floorplan and pins: the grade's LEF equals release 1.3's, and routing ends
  with no violation.
- Crossings and the ring clock: the one-period bound leaves +389.7 ps from
  ``ring_clk`` to ``clk`` and +657.7 ps back at SS.
- Power ratios (6.0% idle, 36.3% quarter load), static IR drop (0.51%) and
  throughput (2,048 cycles a region).

8. Release 3.0, the compact derivative
======================================

The findings below were made on release 2.0's record (runs release2_0, grade1
and ci16) and on the compact derivative's plan and first layouts, and the
derivative's own hazards are listed with them.

+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| ID      | Severity | Failing case                               | Fix, or reason for none                  | Covered by               |
+=========+==========+============================================+==========================================+==========================+
| 3.0-1   | moderate | Continuous integration took 1,504 s (run   | Continuous integration keeps release     | make ci, run ci17: 434 s |
|         |          | ci16) with other runs beside it, over its  | 1.2's function checks and RTL proofs and | on a clean clone with    |
|         |          | 20-minute aim, and the derivative adds a   | takes release 1.0 and the derivative     | nothing else running     |
|         |          | step of its own.                           | through placement. The rebuilds to GDS   |                          |
|         |          |                                            | with their hash checks, the frozen check |                          |
|         |          |                                            | and sign-off's mutants run only in make  |                          |
|         |          |                                            | signoff (release history, section 7).    |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 3.0-2   | moderate | The grade's whole-die DRC comparison       | The comparison lists every place and     | run grade1, sections 6   |
|         |          | listed 40 of its 44 new M4.S.5 places, so  | writes its report again from its tile    | and 7; make              |
|         |          | its trace stopped (run grade1, section 5). | reports where their inputs are provably  | grade-drc-reuse,         |
|         |          |                                            | the same. The trace ran to the end: 24   | grade-drc-trace and      |
|         |          |                                            | places, each on a net that the grade's   | grade-drc-bad            |
|         |          |                                            | recovery routed again.                   |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 3.0-3   | moderate | Finding 2.0-R2: the SRAM paths rest on a   | The derivative's recovery keeps 65 ps on | stage checks of          |
|         |          | typical-only view with a 10% derate, and   | every macro path that has it before,     | eco3_1_recover and       |
|         |          | the kit's flops are 1.40 to 1.46 times     | with the registers at the paths' far     | eco3_2_route, runs       |
|         |          | slower at SS than at TT.                   | ends held too, and all 2,156 macro       | compact6 and compact7    |
|         |          |                                            | signal pins keep it. Release 1.3 and the |                          |
|         |          |                                            | grade stay open.                         |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 3.0-4   | minor    | Finding 2.0-R5: the grade's spare groups   | The derivative places its groups after   | make check-spares and    |
|         |          | reach every logic cell within 29.7 um,     | the electrical repair with a 15 um       | check-spares-bad, run    |
|         |          | against 21.2 um in release 1.1.            | reach: 56 groups, every logic cell       | compact6                 |
|         |          |                                            | within 17.18 um at the end. Release 1.3  |                          |
|         |          |                                            | and the grade stay as they are.          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 3.0-5   | moderate | Pin density on the shorter edges: 71       | The pins stand at least 0.624 um (13 M4  | run compact6: sign-off   |
|         |          | ingress pins share 44.7 um of the west     | tracks) apart.                           | routing and DRC          |
|         |          | edge, against 60 um in release 1.3.        |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 3.0-6   | moderate | Routing over the macro rows: the ring      | The macros block M1 to M4 only. Global   | runs compact3 to         |
|         |          | group and the other north pins route down  | routing leaves no gcell edge over its    | compact7 (routing logs); |
|         |          | over the north row, and the band's nets    | physical capacity, and detailed routing  | sign-off routing and     |
|         |          | cross the channels of both rows.           | ends with no violation.                  | DRC, run compact6        |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 3.0-7   | minor    | Supply drop at macros far from the grid's  | Every M9 strap crosses both rows and is  | sign-off ir, run         |
|         |          | feed.                                      | a feed, so no point of the grid is more  | compact6                 |
|         |          |                                            | than 1.35 um from one. The worst drop is |                          |
|         |          |                                            | at the IFFT delay macro, 0.85% on VDD.   |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 3.0-8   | moderate | The recovery's macro floor against the     | The floor is kept, since it answers      | runs compact6 and        |
|         |          | power target: 3,700 cells between the      | finding 2.0-R2. Its cost in power was    | compact7; open           |
|         |          | macros and the registers keep the smaller  | not measured apart; the target is missed |                          |
|         |          | of 65 ps and their slack, and the target   | by 0.24 mW (finding 3.0-R7).             |                          |
|         |          | has 0.02 mW of room.                       |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+

Section 18 of the specification was then reviewed apart from its writing,
against the requirements and the derivative's targets, by working area, pins,
channels, wire lengths, routing, supply drop, scan, clock tree, spare reach,
macro floor and power through run compact3's layout before and after the
recovery, as read from its databases. The findings and their fixes are listed
below.

+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| ID      | Severity | Failing case                               | Fix, or reason for none                  | Covered by               |
+=========+==========+============================================+==========================================+==========================+
| 3.0-R1  | moderate | Section 18.8 estimates 280 ps of insertion | Section 18.8 gives the layouts' own      | make check-clock and     |
|         |          | delay and keeps 70 ps of the 350 ps cap.   | figures at SS: 333.5 ps at the latest    | sign-off clocks, runs    |
|         |          | Run compact3 reads 329.2 ps at SS at       | flop and 145.5 ps at the earliest macro  | compact6 and compact7    |
|         |          | ``u_corner_turn.channel_data[0][24]``      | clock pin in run compact6, 16.5 ps under |                          |
|         |          | (329.0 ps after the recovery), 20.8 ps     | the cap. A buffer for each pair of       |                          |
|         |          | under the cap. The clock pins of           | halves was not added, since the cap and  |                          |
|         |          | corner-turn memory 2 and of the low half   | the port skew hold and the tree stage is |                          |
|         |          | of memory 3, joined to                     | shared with the other products.          |                          |
|         |          | ``clknet_6_1__f_clk`` after the tree was   |                                          |                          |
|         |          | built, put 75 of its 99 fF on it, so its   |                                          |                          |
|         |          | leaf buffer ``clkbuf_leaf_18_clk`` takes   |                                          |                          |
|         |          | 88.3 ps at 96.9 ps input slew. Without     |                                          |                          |
|         |          | those three pins the flop reads 265.8 ps.  |                                          |                          |
|         |          | The halves double the macro clock load, 14 |                                          |                          |
|         |          | pins of 25 fF against 7. The 91.9 ps that  |                                          |                          |
|         |          | section 18.8 gives for the earliest macro  |                                          |                          |
|         |          | clock pin is the FF figure, and at SS it   |                                          |                          |
|         |          | is 172.5 ps.                               |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 3.0-R2  | moderate | Section 18.7 says that each stack of a     | Sections 18.3 and 18.7 give the halves'  | sign-off ir, runs        |
|         |          | half carries about the current of release  | Liberty power and the 1.5 times the      | compact6 and compact7    |
|         |          | 1.3. The 256x64 Liberty view has the clock | current a stack. Sign-off's drop check   |                          |
|         |          | energy (1.345 pJ an edge) and leakage      | counts it and reads 0.85% on VDD and     |                          |
|         |          | (128.9 uW) of the 256x128, so each half    | 0.41% on VSS in run compact6, worst at   |                          |
|         |          | draws 2.99 mW at full clock, as each       | the IFFT delay macro.                    |                          |
|         |          | corner-turn 256x128 does in release 1.3's  |                                          |                          |
|         |          | views. With the 1.5 mW of the limits a     |                                          |                          |
|         |          | half carries 4.5 mW on 702 um2 against 6.0 |                                          |                          |
|         |          | mW on 1,404 um2, 1.5 times the current a   |                                          |                          |
|         |          | stack. The flow's drop run sets each half  |                                          |                          |
|         |          | to the 1.5 mW alone, so its 0.62% leaves   |                                          |                          |
|         |          | the Liberty power out. Sign-off's drop     |                                          |                          |
|         |          | check, which adds it, reads 0.85% on VDD   |                                          |                          |
|         |          | at the IFFT delay macro. The SRAMs' power  |                                          |                          |
|         |          | at TT with the same vectorless activity    |                                          |                          |
|         |          | rises from 29.1 to 49.9 mW, which the      |                                          |                          |
|         |          | hand-off views pass on to the SoC.         |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 3.0-R3  | minor    | Section 18.9 puts the tightest path kind,  | Section 18.9 names the multiplier stage  | run compact3 (flow's     |
|         |          | into the LS estimate at +20.6 ps, down to  | and its clock skew as the cause and      | timer)                   |
|         |          | the LS input wire and read registers 85 to | gives the LS input wire a row of its     |                          |
|         |          | 90 um away. In compact3 that path is the   | own, and section 18.4 gives the units'   |                          |
|         |          | first multiplier stage, ``x_i[10]`` to     | places as run compact6 has them.         |                          |
|         |          | ``high_i[20]``, with 754.7 ps of logic and |                                          |                          |
|         |          | a launch clock 67.4 ps after its capture   |                                          |                          |
|         |          | clock (274.6 against 207.2 ps). The LS     |                                          |                          |
|         |          | input wire, ``channel_data`` to ``y_i``    |                                          |                          |
|         |          | and ``y_q``, keeps +630.8 ps (+696.7 ps in |                                          |                          |
|         |          | release 1.2). The LS estimate stands       |                                          |                          |
|         |          | mostly in channel B1 and the band (x from  |                                          |                          |
|         |          | 71 to 122 um), with 44 of its 287 cells in |                                          |                          |
|         |          | the middle channel, and channel A's read   |                                          |                          |
|         |          | registers lie 3.7 to 66.3 um (median 39.3  |                                          |                          |
|         |          | um) from their LS input registers.         |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 3.0-R4  | moderate | Section 18.9 says that the history write   | Section 18.9 gives the history address   | runs compact4 and        |
|         |          | gains 54 ps (+59.7 to +114.1 ps) because   | and the write data rows of their own,    | compact6 (sign-off       |
|         |          | banks 0 and 1 lie under the accumulators.  | with the cause. The slew is mended by a  | electrical)              |
|         |          | Both figures belong to the report's read   | drive repair after each hold repair and  |                          |
|         |          | address, ``queue_head`` to ``addr_in``.    | a slew limit in the recovery (section    |                          |
|         |          | The write data lost 298 ps: ``wd_in``      | 18.10).                                  |                          |
|         |          | keeps +181.8 ps against +479.7 ps in       |                                          |                          |
|         |          | release 1.2. Its nets now reach both rows, |                                          |                          |
|         |          | with medians of 55 to 137 um a half and up |                                          |                          |
|         |          | to 174.5 um, against 61.5 and 66.0 um, and |                                          |                          |
|         |          | its worst path, from the clear flag        |                                          |                          |
|         |          | through the clear gate to bank 2, carries  |                                          |                          |
|         |          | nine hold buffers. The ``BUFx2`` hold      |                                          |                          |
|         |          | buffers at the roots of bits 2 and 3 drive |                                          |                          |
|         |          | 152.6 and 157.0 um to the high halves of   |                                          |                          |
|         |          | all three banks, and their outputs stand   |                                          |                          |
|         |          | at 325.3 and 327.8 ps against the 320 ps   |                                          |                          |
|         |          | slew limit, before and after the recovery. |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 3.0-R5  | minor    | Section 18.7 keeps the grid of release 1.0 | The grid script draws the ties from 2 um | run compact6; make       |
|         |          | with its M8 ties across the band. The grid | above the macros of the core's south     | release2_0-check         |
|         |          | script draws the ties from 2 um above the  | half to the foot of those in its north   |                          |
|         |          | highest macro, which is now the north row  | half, 9 ties in the derivative's band.   |                          |
|         |          | (top at 137.06 um), so compact3 has none   | Releases 1.0 to 1.3 and the grade keep   |                          |
|         |          | ("0 M8 ties above the SRAM row") against   | their DEF hashes.                        |                          |
|         |          | 12 in release 1.0. The flow reads 0.62%    |                                          |                          |
|         |          | drop on VDD and 0.63% on VSS without them, |                                          |                          |
|         |          | because every strap is a feed.             |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 3.0-R6  | minor    | Section 18.6 gives mean pin pitches of     | The pins stand at least 0.6 um apart:    | run compact6 (floorplan  |
|         |          | 0.63, 0.67 and 1.0 um and 13 M4 tracks a   | west 48.20 to 91.88 um, east 47.58 to    | log, sign-off routing    |
|         |          | pin on the west edge, and has the north    | 88.76 um, ring group 17.00 to 87.52 um.  | and DRC)                 |
|         |          | pins routed down over the north row on M5. | Section 18.6 gives the placed spans.     |                          |
|         |          | Those are the spans that the pins may use. |                                          |                          |
|         |          | Compact3 places the 71 west pins in 8.83   |                                          |                          |
|         |          | um (83.15 to 91.98 um) and the 67 east     |                                          |                          |
|         |          | pins in 6.34 um (47.24 to 53.58 um), with  |                                          |                          |
|         |          | neighbours as close as 0.096 um, and the   |                                          |                          |
|         |          | 68 ``ring_*`` pins in 7.49 um over channel |                                          |                          |
|         |          | B1 (80.27 to 87.76 um). Their buffers      |                                          |                          |
|         |          | stand in that channel's top rows, and the  |                                          |                          |
|         |          | ring and scan port nets have 1.9 um of M5  |                                          |                          |
|         |          | over the north macros.                     |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+
| 3.0-R7  | moderate | Section 18.1 sets 19.01 mW of              | Section 18.1 keeps the target. Run       | make views (breakdown    |
|         |          | standard-cell power at full load, 0.02 mW  | compact6 reads 19.31 mW in the views'    | limits), runs compact6   |
|         |          | above release 1.3's 18.99 mW, with no      | breakdown, and five attempts (run        | and compact7; open       |
|         |          | estimate for the derivative. Compact3      | compact7) reach 19.25 mW at best. The    |                          |
|         |          | after the recovery has 504 clock buffers   | miss stays open in signoff/pending with  |                          |
|         |          | against 364, 14 macro clock pins of 25 fF  | its cause, wire that reaches both rows.  |                          |
|         |          | against 7 (175 fF more on the ungated      |                                          |                          |
|         |          | tree, about 0.09 mW at 0.7 V and 1.0625    |                                          |                          |
|         |          | GHz) and 6,069 hold buffers against 4,947. |                                          |                          |
|         |          | With the same vectorless activity at TT    |                                          |                          |
|         |          | its clock network reads 6.81 against 6.47  |                                          |                          |
|         |          | mW (+0.34 mW), while its data path reads   |                                          |                          |
|         |          | 1.59 mW less, so the 0.1% margin rests on  |                                          |                          |
|         |          | activity that has not been simulated.      |                                          |                          |
+---------+----------+--------------------------------------------+------------------------------------------+--------------------------+

Release 3.0 was then built from a clean checkout (run record release3_0,
commit 34bad06). The derivative's final DEF came out equal to run compact7's,
and its whole run and release run passed every sign-off check, routing, DRC,
IR and clocks among them, with the spare-reach check, the recovery's proof and
the wrapper and RTL proofs passing again on it. The rows above that name runs
compact6 and compact7 therefore hold for the release as well, and finding
3.0-8 stays open with the full-load power target.
