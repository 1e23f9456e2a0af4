.. =============================================================================
.. interface.rst
.. Ports, registers, transactions and resets of Clarinet-SRS
.. =============================================================================

=========================
Clarinet-SRS interface
=========================

This document states what is seen at the ports and registers of ``clarinet_srs``
precisely enough to verify the block from it. The arithmetic behind the reported
powers is given in the Clarinet-SRS specification, section 3.

1. Ports
========

Every port is registered at the block edge. The table lists all ports.

=================== ===== ====== ========== =============================================
Port                Dir   Width  Clock      Function
=================== ===== ====== ========== =============================================
``clk``             in    1      --         compute clock, 1.0625 GHz
``rst_n``           in    1      async      compute-domain reset, active low
``ring_clk``        in    1      --         configuration ring clock, 100 MHz
``ring_rst_n``      in    1      async      ring-domain reset, active low
``s_axis_tdata``    in    64     clk        two resource elements a beat
``s_axis_tvalid``   in    1      clk        ingress beat valid
``s_axis_tready``   out   1      clk        ingress ready
``s_axis_tlast``    in    1      clk        last beat of a hop region
``s_axis_tuser``    in    4      clk        hop index of the region
``m_axis_tdata``    out   64     clk        report beat
``m_axis_tvalid``   out   1      clk        report beat valid
``m_axis_tready``   in    1      clk        report ready
``m_axis_tlast``    out   1      clk        last beat of a report
``ring_in_valid``   in    1      ring_clk   ring word valid
``ring_in_data``    in    32     ring_clk   ring word
``ring_out_valid``  out   1      ring_clk   ring word valid, to the next instance
``ring_out_data``   out   32     ring_clk   ring word, to the next instance
``scan_en``         in    1      --         scan shift enable, 0 in functional mode
``scan_in``         in    8      --         scan chain inputs
``scan_out``        out   8      --         scan chain outputs
=================== ===== ====== ========== =============================================

The AXI4-Stream ports follow the AXI4-Stream protocol: a beat is transferred
on a rising ``clk`` edge at which both valid and ready are high, and a master
holds its beat stable until it is transferred.

2. Ingress
==========

2.1 Beat format
---------------

A resource element (RE) is 32 bits: I in bits 15:0 and Q in bits 31:16, both
two's complement. A beat carries two REs of one subcarrier, as below.

================= ================================
Bits              Content
================= ================================
``tdata[31:0]``   RE of antenna 2j
``tdata[63:32]``  RE of antenna 2j+1
``tuser[3:0]``    hop index of the region (0 to 11)
================= ================================

2.2 Region
----------

A hop region is 240 subcarriers. Subcarrier n (0 to 239) takes four beats,
j = 0 to 3, carrying antennas 0-1, 2-3, 4-5 and 6-7. A region is therefore 960
beats, and ``s_axis_tlast`` marks its last beat. The hop index is taken from the
region's first beat.

A region is accepted when its ``s_axis_tlast`` is on beat 960 and its hop index
is below 12. Any other region is dropped whole, and the dropped-region counter
``DROP_REGIONS`` (section 4.2) increments. A region whose ``s_axis_tlast`` comes
later than beat 960 is stored only up to beat 960 and ends at its
``s_axis_tlast``.

Comb k (0 to 3) occupies the subcarriers n = 4m + k, m = 0 to 59.

2.3 Flow control
----------------

``s_axis_tready`` is low while the compute domain is in reset, and, after the
ingress has taken up to three beats of the next region into its skid buffer,
while both corner-turn buffers hold regions not yet read. No beat is lost. A
region can arrive at any rate up to one beat a cycle. The read side takes 512
cycles for each mapped comb of a region (2,048 with all four), so with all four
combs mapped a steady stream of regions is accepted at one region per 2,048
cycles.

3. Reports
==========

3.1 Report format
-----------------

A port's report is sent once its last hop (hop count - 1) has been written to
the history. It is 2 + ceil(1.5 n) beats long, where n is the port's hop count
when its last hop was written, and ``m_axis_tlast`` marks the last beat.

=============== =====================================================================
Beat            Content
=============== =====================================================================
header          bits 5:0 port, 11:8 hop count n, 16 incomplete flag, 17 saturation
                flag, all other bits 0
data 0 to D-1   subband powers of hops 0 to n-1 as one bit string, LSB first
trailer         bits 31:0 sum of the hop wideband powers of hops 0 to n-1,
                saturated to 32 bits unsigned; bits 63:32 are 0
=============== =====================================================================

In the data beats, subband b of hop i is the 24-bit field at bit 96 i + 24 b of
the string, and data beat d holds bits 64 d + 63 to 64 d. The string is 96 n bits
long, so D = ceil(1.5 n), and bits past its end in the last data beat are 0.

The incomplete flag is set when any hop of the report was written out of order
(section 3.2). The saturation flag is set when any subband or wideband power of
the report's hops was saturated when it was written, or when one of the 40-bit
accumulators behind it saturated. The trailer's own limit does not set the
flag.

3.2 Hop tracking
----------------

Each port keeps a next-hop count, an incomplete flag, a saturation flag and a
pending flag. A history write for hop h of port p does the following.

- Hop 0 clears the incomplete and saturation flags, then takes the saturation
  of its own word.
- Any other hop sets the incomplete flag when h differs from the next-hop count,
  and adds its own saturation to the flag.
- The next-hop count becomes h + 1.
- When h = n - 1, the port becomes pending and its report is queued.

A hop with h >= n for its port is not written and changes nothing, nor is a hop
of a port that is pending. A port with a hop count of 0 or above 12 is never
written. A commit (section 5.2) that changes a port's hop count, or any port-map
entry that the commit changes and whose old or new value is enabled and names
the port, sets that port's next-hop count to 0, so a report never mixes
soundings without the incomplete flag.

A port stays pending from the write of its last hop until the last history word
of its report has been read. Reports leave in the order in which their ports
became pending.

3.3 History layout
------------------

Hop h of port p is held in history SRAM h / 4 (integer division) at address
4 p + (h mod 4). A history word holds subbands 0 to 3 in bits 95:0, 24 bits
each with subband 0 lowest, and the hop's wideband power in bits 127:96. Reports
read the words of hops 0 to n - 1 whether or not they were written in the
current sounding.

A word that has not been written since the last compute reset reads as zero,
both its subband powers and its wideband power, because the reset clears the
history (section 6.1). A word written after that reset but before a commit that
changed the port's hop count, or a port-map entry naming the port as section 3.2
states, is read as it stands. Both the reset and such a commit set the port's
next-hop count to 0, so a report that holds either kind of word carries the
incomplete flag (section 3.2). Every bit of every report beat is defined.

4. Configuration ring
=====================

4.1 Ring words
--------------

The eight instances of the SoC form a ring on ``ring_clk``. Each instance
registers ``ring_in_valid`` and ``ring_in_data`` once and drives them on
``ring_out_valid`` and ``ring_out_data`` one ring cycle later, changed as below.

=========== ===================================================
Bits        Field
=========== ===================================================
31          response: 0 for a command, 1 for a response
30:28       node count
27          write (1) or read (0)
26:16       register address
15:0        data
=========== ===================================================

A response word passes unchanged. A command with a node count above 0 passes
with its node count decreased by 1. A command with a node count of 0 is executed
by this instance and passes on as a response with the same node count (0), write
bit and address. A read response carries the register's value in bits 15:0, and
a write response carries the written data. A word that arrives while the ring
domain is in reset is lost, and ``ring_out_valid`` is low throughout the reset.

4.2 Registers
-------------

All registers are 16 bits. Bits not listed read 0 and ignore writes. ``CONTROL``
and ``BASE_SEQ`` read 0. An address not listed reads 0 and ignores writes. The
shadow registers are copied into the compute domain's active configuration by a
commit.

============ ===================== ===== =========================================================
Address      Name                  Type  Content
============ ===================== ===== =========================================================
0x000        ``CONTROL``           W     bit 0 COMMIT, bit 1 SNAPSHOT: writing 1 starts the action
0x001        ``STATUS``            R     bit 0 commit busy, 1 commit done, 2 snapshot busy,
                                         3 snapshot done, 4 base-sequence write busy,
                                         5 configuration active
0x002        ``SHIFTS``            RW    shadow: bits 4:0 subband shift, 12:8 wideband shift
0x003        ``BSEQ_I``            RW    I half of the next base-sequence word
0x010        ``DROP_SHADOW``       R     shadow writes dropped while a commit was busy
0x011        ``DROP_BSEQ_BUSY``    R     base-sequence writes dropped while one was in flight
0x012        ``DROP_BSEQ_MAPPED``  R     base-sequence writes dropped for a mapped comb (snapshot)
0x013        ``DROP_REGIONS``      R     regions dropped at the ingress (snapshot)
0x014        ``REGIONS_READ``      R     regions read by the corner turn, or released unread
                                         while no comb is mapped (snapshot)
0x015        ``REPORTS_SENT``      R     reports whose last beat left (snapshot)
0x040-0x06F  ``PORT_MAP[e]``       RW    shadow, e = 12 k + w for comb k, window w:
                                         bit 6 enable, bits 5:0 port
0x080-0x0BF  ``HOP_COUNT[p]``      RW    shadow, bits 3:0 hop count of port p (1 to 12)
0x100-0x1FF  ``BASE_SEQ[a]``       W     base-sequence word a: Q = data, I = ``BSEQ_I``
============ ===================== ===== =========================================================

Counters are 16 bits, saturate at 0xFFFF and clear only at reset of the domain
that counts them. ``DROP_SHADOW`` and ``DROP_BSEQ_BUSY`` count in the ring
domain. The others count in the compute domain and are read through the
snapshot (section 5.3), so they show the values of the last completed snapshot.
A compute counter includes an event from the second clk cycle after it, so a
snapshot includes every event that came at least two cycles before it.

The base sequence of comb k is held at addresses a = 64 k + m, m = 0 to 59, as
a word with I in bits 15:0 and Q in bits 31:16. Addresses with m = 60 to 63 are
written like the others and never read.

Comb k is mapped when any of ``PORT_MAP[12k]`` to ``PORT_MAP[12k+11]`` is
enabled in the active configuration.

``STATUS`` bit 5 shows whether the compute domain holds a committed
configuration. It is a register of the compute domain, read through a
two-flop synchronizer in the ring domain. The register is cleared by the
compute reset and set in the cycle in which a commit replaces the active
configuration (section 5.2, step 3). A ``STATUS`` read returns the
synchronizer's output, so it returns a new value of the register from the
fourth rising ``ring_clk`` edge after the change, and the old value up to the
first. Sections 5.2, 6.1 and 6.2 give the bounds that follow from this.

5. Transactions between the clocks
==================================

The two clocks are asynchronous. Three four-phase handshakes carry requests from
the ring domain to the compute domain: commit, snapshot and base-sequence write.

5.1 Shadow writes
-----------------

A write to ``SHIFTS``, ``PORT_MAP`` or ``HOP_COUNT`` changes the shadow at once,
unless a commit is busy. While a commit is busy the shadow is frozen, such writes
are dropped and ``DROP_SHADOW`` increments. Writes to ``BSEQ_I`` are never
dropped.

5.2 Commit
----------

Writing 1 to ``CONTROL`` bit 0 while no commit is busy sets commit busy, clears
commit done and freezes the shadow. A commit write while one is busy is ignored.
The compute domain then proceeds as follows.

1. The read side finishes the region that it is reading (or stops at once when
   it is idle) and starts no other.
2. The datapath runs until every region already read has made its last history
   write.
3. The active configuration is replaced by the shadow in one compute cycle, and
   next-hop counts are cleared as section 3.2 states.
4. The read side resumes with the new configuration.

Commit busy then clears and commit done sets. Configuration active
(``STATUS`` bit 5) sets in the compute domain at step 3 and reads 1 from the
fourth rising ``ring_clk`` edge after it. The acknowledge that leads to commit
done leaves the compute domain at the same edge and then takes a full
handshake, so a read that shows commit done for a commit also shows
configuration active, unless a compute reset came after that commit.
Each region is processed wholly
with the configuration that was active when its reading began. A commit costs
the pipeline latency (section 6 of the specification) plus the handshake, about
0.6 us, while regions wait in the corner-turn buffers.

5.3 Snapshot
------------

Writing 1 to ``CONTROL`` bit 1 while no snapshot is busy sets snapshot busy and
clears snapshot done. The compute domain copies its four counters in one cycle,
and the ring domain then takes the copy into the registers read at 0x012 to
0x015. Snapshot busy clears and snapshot done sets. A snapshot write while one is
busy is ignored.

5.4 Base-sequence writes
------------------------

A write to ``BASE_SEQ[a]`` while no base-sequence write is busy sets base-sequence
write busy and sends address a and the word {data, ``BSEQ_I``} to the compute
domain. A write to ``BASE_SEQ`` while one is busy is dropped, and
``DROP_BSEQ_BUSY`` increments. Software spaces base-sequence writes at least 24
ring cycles apart, or polls ``STATUS`` bit 4, because the handshake takes up to
20 ring cycles.

The compute domain checks comb a / 64 against the active configuration when the
request arrives. For a mapped comb the write is dropped and ``DROP_BSEQ_MAPPED``
increments. Otherwise the word is written in the first cycle in which the LS
estimate does not read the base-sequence SRAM, within 64 compute cycles. A comb's
sequence is changed by unmapping it, committing, waiting for commit done, writing
the sequence, mapping the comb again and committing.

5.5 Requests that meet
----------------------

The table gives the outcome wherever two requests can meet on one register or
resource.

========================================= ===================================================
Requests                                  Outcome
========================================= ===================================================
history write and report read, one bank   the history write goes first; the read waits one
                                          cycle
base-sequence write and LS read           the LS read goes first; the write waits for a cycle
                                          without a read
base-sequence write and commit            the write is checked against the active set in the
                                          cycle it arrives; its outcome is undefined only if
                                          software writes a comb before commit done
commit arriving mid-region                takes effect at the region's end (section 5.2)
history clear and history write or        cannot meet: the first history write after a
report read                               compute reset comes after the clear has ended,
                                          and a report read follows a history write
                                          (section 6.1)
shadow write while a commit is busy       dropped and counted
two windows mapped to one port            handled in comb, then window order, as section 3.2
                                          states for each write. A later window's write
                                          of the last hop is dropped while the port is
                                          still pending from the first, and otherwise is
                                          written and queues a second report
ring read of a counter during a snapshot  returns the previous snapshot until the new
                                          copy arrives, at most three ring cycles before
                                          snapshot done sets
========================================= ===================================================

6. Resets
=========

Each reset is asynchronous at its pin and reaches its domain through a two-stage
synchronizer, so it takes effect at the second rising edge of the domain's clock
after the pin falls and ends at the second rising edge after the pin rises. The
domain is "in reset" between these edges. Its clock must run throughout.

============== ============================== ==================================
Reset          Minimum length                 Domain cleared
============== ============================== ==================================
``rst_n``      8 ``clk`` cycles (11 in the    compute
               1.2 GHz grade)
``ring_rst_n`` 8 ``ring_clk`` cycles          ring
============== ============================== ==================================

The minimum length covers the synchronizer, the clock gates, which open during
reset, the ring domain's two-step clear (section 6.2) and the snapshot copy.
When a compute reset clears the acknowledge of a snapshot whose copy the ring
domain has not yet taken, the waiting request is served again (section 6.1),
and the minimum length makes the compute domain load the copy again only after
the ring domain has taken the old one.

6.1 Compute reset alone
-----------------------

A reset of the compute domain alone clears the ingress, the corner-turn buffers'
state, the datapath, the accumulators, all hop-tracking state, the report queue
and the egress, the active configuration (no comb mapped, hop counts 0, shifts 0)
and the compute counters. It also clears every history word, as described below.
The base-sequence SRAM keeps its words, which later regions use. The corner-turn
buffers and the IFFT's delay memory keep their contents, which are no longer
referred to. A region being received is lost, and a report being sent stops
without its last beat. Samples read from the IFFT's delay memory are marked
invalid until 32 entries have been written after the reset, so old memory
content never reaches the accumulators.

A request from the ring domain that is waiting when the compute reset ends is
then served. A commit copies the shadow, a base-sequence write is performed, and
a snapshot is taken no earlier than 16 cycles after the reset. A request that
the compute domain had served but the ring domain had not yet seen served may be
served again: a commit copies the shadow again, a snapshot copies the counters
counted since the reset, and a base-sequence write is performed, also one that
was dropped for a mapped comb, since no comb is mapped after the reset. After a
compute reset software must commit the configuration again.

Configuration active (``STATUS`` bit 5) clears at the first rising ``clk``
edge of the reset, the third after ``rst_n`` falls. At 1062.5 MHz and 100 MHz
that edge comes before the second rising ``ring_clk`` edge after the fall, so
every read executed at the fifth rising ``ring_clk`` edge after ``rst_n``
falls, or later, returns 0 until the first commit after the reset replaces the
active configuration. Commit done (bit 1) keeps the value of the last commit,
since a compute reset alone keeps the ring domain's state. Bit 5 is the only
status bit that shows a compute reset to software.

The history is cleared in the 256 ``clk`` cycles that follow the reset. At each
of the first 256 rising edges after the domain leaves reset, zero is written at
one address of all three history SRAMs, addresses 0 to 255 in order. The clear
has no status bit, and no port waits for it. Every port accepts transfers during
the clear as at any other time, and ingress beats, commits, snapshots and
base-sequence writes are served as usual, because the clear uses the history
SRAMs alone. It cannot meet a history write or a report read. A history write
needs a region of 960 beats received and taken through the datapath, so the
first one comes at least 1,567 cycles after the reset ends (specification,
section 2.3), and a report is read only after the history write of its last
hop.

A compute reset that begins while the clear runs stops it, and the clear starts
again from address 0 when that reset ends. Every history word therefore reads as
zero until it is written after the last compute reset.

6.2 Ring reset alone
--------------------

A reset of the ring domain alone first clears the three requests, and clears the
shadow, ``BSEQ_I``, status bits 0 to 4, the ring counters and the snapshot
copies (which then read 0 until the next snapshot) two ring cycles later, so
that the compute domain never copies a shadow that is changing. A commit that
the compute domain has not yet applied is abandoned when the request falls. A
base-sequence write in flight may or may not be performed. The active
configuration and the compute counters are kept.

Configuration active (``STATUS`` bit 5) is not cleared. Its synchronizer has
no reset and samples the compute domain's register throughout the ring reset,
whose minimum length refills both stages, so the first read after the reset
returns the compute domain's value.

A ring reset alone starts no history clear. The history words and the hop
tracking are kept, so reports after it read the words written before it.

6.3 Both resets
---------------

At power-up, ``rst_n`` is released only after ``ring_rst_n`` has been low for
its minimum length with both clocks running. Before its first reset the ring
domain's state is arbitrary and may hold a request, which the compute domain
would serve (section 6.1).

After power-up, both resets together clear everything listed above, in any order
and overlap. The history clear starts when the compute reset ends, whether or
not the ring domain is still in reset, and a later compute reset starts it again
as in section 6.1.

6.4 No transfer in reset
------------------------

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` and ``m_axis_tvalid`` are low while the compute domain is in
reset, ``ring_out_valid`` is low while the ring domain is in reset, and words
arriving on ``ring_in_*`` then are ignored. Transfers are accepted from the first
rising edge after the domain leaves reset.

7. Scan
=======

Scan shift runs both clocks at 10 ns with ``scan_en`` high. Eight chains run from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the compute domain's flops
and chain 7 the ring domain's. Scan flops have an inverting output, so a chain
may invert the data it shifts. With ``scan_en`` low, ``scan_in`` is not read.
