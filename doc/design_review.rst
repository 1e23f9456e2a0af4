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
