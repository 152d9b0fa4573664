=====================================
Zaurak-TPF Temporal Prefetcher
=====================================

-------------
Design Review
-------------

.. sectnum::

Findings
========

The plan was reviewed twice before the RTL was written. The first review gave
findings R1 to R12 and the second gave cases 1 to 6, each a failing case
worked through the plan. Every fix below is part of the Zaurak-TPF Temporal
Prefetcher Specification.

Table 1 gives each finding with its failing case, severity, fix and the
testbench run or flow check that covers it. The table names what covers each
case and records no result, which stands in the record of the run that makes
it.

.. table:: Table 1. Review findings

   +----------+------------------------------------+----------+--------------------------------------+--------------------------------+
   | Finding  | Failing case                       | Severity | Fix                                  | Covered by                     |
   +==========+====================================+==========+======================================+================================+
   | R1       | Eight streams with every trigger a | High     | Issue follows confirmations by       | Workload figures               |
   |          | first hit on its stream's oldest   |          | design. The lookahead queue has 16   | (test=workload). test=slot0    |
   |          | prefetch pop one entry each, so    |          | entries and a distance D set over    | checks that issue equals       |
   |          | issue settles at 500 per kcycle    |          | APB. The full load confirms slot 1,  | confirmations.                 |
   |          | against 1000 and each stream       |          | advancing each stream by two, and    |                                |
   |          | issues once in 16 cycles.          |          | the per-stream rate is the           |                                |
   |          |                                    |          | round-robin guarantee measured as    |                                |
   |          |                                    |          | stream_gap_excess.                   |                                |
   +----------+------------------------------------+----------+--------------------------------------+--------------------------------+
   | R2       | With one line in flight per stream | High     | Chunk entries are reserved per line, | Workload figures               |
   |          | and 100 cycles of latency a stream |          | four lines in flight, one request    | (test=workload).               |
   |          | gets 8 entries in 109 cycles, one  |          | per eight cycles per stream. rready  | test=axi_stress at 200 cycles, |
   |          | in 13.6 against the one in 8 that  |          | falls only for a stream whose refill | variable latency and           |
   |          | full load needs.                   |          | buffer is full. The bench memory's   | reordering across IDs.         |
   |          |                                    |          | latency is 100 cycles.               |                                |
   +----------+------------------------------------+----------+--------------------------------------+--------------------------------+
   | R3       | rst_n falls after an AW and one W  | High     | The AXI link is reset by rst_n at    | test=reset_clk with rst_n      |
   |          | beat. The burst is never finished, |          | both ends, as ARESETn. The mesh      | after AW, mid-W burst, R and B |
   |          | every later burst is off by one    |          | stop's port and the bench memory     | outstanding, then traffic      |
   |          | beat, and old R and B responses    |          | take rst_n.                          | after the sweep under a        |
   |          | reach a master that expects none.  |          |                                      | protocol checker.              |
   +----------+------------------------------------+----------+--------------------------------------+--------------------------------+
   | R4       | In a four-state start the block    | High     | Every block, unit and stream enable  | Four-state reset simulation.   |
   |          | enable resets to idle, so          |          | is forced high in reset, sweep and   | test=idle with a trigger pair  |
   |          | registers behind it never see      |          | scan_en, and is a function of the    | after a long idle.             |
   |          | their reset. From idle an enable   |          | current cycle's registered state.    |                                |
   |          | opens a cycle late and a second    |          |                                      |                                |
   |          | trigger meets a read and a write   |          |                                      |                                |
   |          | on one macro at one edge.          |          |                                      |                                |
   +----------+------------------------------------+----------+--------------------------------------+--------------------------------+
   | R5       | With both fill data stages gated   | High     | Stage-2 data is gated by stage 1's   | test=fill_pipe with single     |
   |          | by fill_in_ctrl[0], a single beat  |          | registered ctrl[0]. The control      | beats, runs of beats and an    |
   |          | leaves stage 2 closed and          |          | stages run on the ungated clock and  | rst_n pulse while a beat       |
   |          | fill_out_ctrl[0] is set over the   |          | the fill pipe has no reset.          | arrives every cycle.           |
   |          | previous beat's data. A control    |          |                                      |                                |
   |          | stage under the block gate or      |          |                                      |                                |
   |          | rst_n loses beats.                 |          |                                      |                                |
   +----------+------------------------------------+----------+--------------------------------------+--------------------------------+
   | R6       | A misses and B follows. The        | High     | The fill buffer carries the pending  | test=row_hazards with pairs    |
   |          | write-back at B's cycle 3 finds    |          | update and merges it at the fill. A  | repeated after misses and the  |
   |          | the victim row in the register, so |          | lookup of the row being written back | sequence X, A, A, B.           |
   |          | A to B is recorded nowhere. With   |          | takes the updated row by a bypass. A | test=fill_merge with rows      |
   |          | X, A, A, B the second lookup of A  |          | miss without a fill buffer drops the | placed in memory, each merged  |
   |          | reads the row before the first     |          | update with a count.                 | update shown by a repeat of    |
   |          | update lands.                      |          |                                      | its pair.                      |
   +----------+------------------------------------+----------+--------------------------------------+--------------------------------+
   | R7       | A write waits through a long       | Medium   | An access that finds the clock       | test=reset_apb with rst_n      |
   |          | clk-domain reset and stalls the    |          | domain in reset or sweep, or is      | alone and presetn alone during |
   |          | APB bridge. A presetn pulse in the |          | overtaken by one, ends at once with  | an access, presetn in the      |
   |          | sweep lets a second write complete |          | pslverr and no effect. The clock     | sweep, and an access in the    |
   |          | on the first write's acknowledge,  |          | side acts only on a request seen to  | first cycle after each reset.  |
   |          | and the second is never written.   |          | rise after its reset. The pclk-side  |                                |
   |          |                                    |          | hold registers have no reset.        |                                |
   +----------+------------------------------------+----------+--------------------------------------+--------------------------------+
   | R8       | The fakeram Liberty charges 2.69   | High     | Each macro has its own gate, open    | Sign-off's ir check on the     |
   |          | pJ a cycle on every clock edge, 96 |          | only for an access. macro_mw is the  | full-load workload. The        |
   |          | mW for 24 macros. Locking the      |          | estimate less the macro's Liberty    | derivation in the              |
   |          | estimates as macro_mw on top gives |          | power in the full-load run, never    | Specification, Section 17.4.   |
   |          | 152 mW of macros and about 3% drop |          | below zero. Bumps feed over their    |                                |
   |          | against 2.4%.                      |          | footprint, and the budget is derived |                                |
   |          |                                    |          | in the specification.                |                                |
   +----------+------------------------------------+----------+--------------------------------------+--------------------------------+
   | R9       | With 84 um macros about 8,700 of   | Medium   | Refill buffers and registers move to | The floorplan check's          |
   |          | 10,400 um2 of cells land in the    |          | the west strip. The fill bus runs on | per-region figures at          |
   |          | north band, 72% of its free area   |          | M6 over the row-data field. Each     | placement. The global-route    |
   |          | before growth, and the fill bus    |          | region is held to 65% of its free    | congestion map.                |
   |          | needs 38 um of M6 there because M7 |          | area after growth.                   |                                |
   |          | is vertical.                       |          |                                      |                                |
   +----------+------------------------------------+----------+--------------------------------------+--------------------------------+
   | R10      | A three-miss loop starts a stream  | Medium   | Chunk reads never pass the committed | test=streams with a short loop |
   |          | at an entry still in a staging     |          | head.                                | that starts inside the staging |
   |          | buffer, and AXI does not order the |          |                                      | lines.                         |
   |          | chunk read after the log write.    |          |                                      |                                |
   +----------+------------------------------------+----------+--------------------------------------+--------------------------------+
   | R11      | A stride that keeps the bank bit   | Medium   | The bank is the parity of the line   | test=filter with a same-bank   |
   |          | constant overflows the four-entry  |          | address, and the drop rule is        | stride and duplicate           |
   |          | filter write buffer after four     |          | specified so that the bench can      | addresses.                     |
   |          | grants.                            |          | predict which duplicates pass.       |                                |
   +----------+------------------------------------+----------+--------------------------------------+--------------------------------+
   | R12      | A stream's first line arrives      | Medium   | A stream with no confirm for RETIRE  | test=streams with a stream     |
   |          | after the demand has passed it, no |          | cycles (256 after reset) retires.    | started behind the demand.     |
   |          | trigger matches again, and it      |          |                                      |                                |
   |          | holds its engine.                  |          |                                      |                                |
   +----------+------------------------------------+----------+--------------------------------------+--------------------------------+
   | Case 1   | A repeat of 2,000 distinct misses  | High     | At the fill the fetched successors   | test=row_hazards with a        |
   |          | finds every row in DRAM. The fill  |          | are compared with the signature of   | DRAM-fetched row that starts a |
   |          | merges the update, but candidates  |          | the trigger held in the fill buffer, | stream. Every workload start   |
   |          | come only from a cycle-3 read, so  |          | and a match starts a stream. If that | takes this path.               |
   |          | no stream starts.                  |          | trigger has not reached its match    |                                |
   |          |                                    |          | stage, the successors are loaded     |                                |
   |          |                                    |          | into the missing trigger's candidate |                                |
   |          |                                    |          | set.                                 |                                |
   +----------+------------------------------------+----------+--------------------------------------+--------------------------------+
   | Case 2   | Triggers come every 10 cycles and  | High     | Before its first issue a stream      | test=streams (skip).           |
   |          | the first log line takes 100, so   |          | discards one entry for each trigger  | test=fill_skip with the skip   |
   |          | the window p+1 to p+4 has passed   |          | that confirmed no stream since its   | saturated and an unmatched     |
   |          | when a new stream first issues,    |          | start, saturated at 31. A fill start | trigger around a delayed fill  |
   |          | and it never matches.              |          | adds the triggers logged since the   | start on every engine.         |
   |          |                                    |          | buffer's trigger.                    |                                |
   +----------+------------------------------------+----------+--------------------------------------+--------------------------------+
   | Case 3   | The recent-prefetch filter never   | Medium   | Valid bits are flops. Every          | test=filter (aging).           |
   |          | forgets, so lines evicted from the |          | FILTER_AGE accepted triggers one     |                                |
   |          | L2 are never prefetched again.     |          | bank is cleared, the banks           |                                |
   |          |                                    |          | alternating.                         |                                |
   +----------+------------------------------------+----------+--------------------------------------+--------------------------------+
   | Case 4   | Reads in flight for a retired      | High     | Each stream counts its outstanding   | test=axi_stress with a read    |
   |          | stream land in the stream that     |          | reads. After retirement their beats  | latency above the retirement   |
   |          | reuses its engine index.           |          | are discarded and the engine is not  | time.                          |
   |          |                                    |          | free until the count is zero.        |                                |
   +----------+------------------------------------+----------+--------------------------------------+--------------------------------+
   | Case 5   | Two misses on one row in flight    | High     | Each miss's row index is compared    | test=row_hazards.              |
   |          | put the row into two ways.         |          | with the occupied fill buffers. On a |                                |
   |          |                                    |          | match there is no second read or     |                                |
   |          |                                    |          | allocation, and the update merges    |                                |
   |          |                                    |          | into that buffer or is dropped with  |                                |
   |          |                                    |          | a count.                             |                                |
   +----------+------------------------------------+----------+--------------------------------------+--------------------------------+
   | Case 6   | A row read overtakes the eviction  | Medium   | A row read is held while an eviction | test=axi_stress with a memory  |
   |          | of the same row and returns the    |          | of the same row awaits its write     | that delays writes past later  |
   |          | old data.                          |          | response.                            | reads.                         |
   +----------+------------------------------------+----------+--------------------------------------+--------------------------------+


Review of the changed plan
==========================

The specification changed after the two reviews: lookahead entries became
32-bit signatures, the tag word lost its dirty bit, filter valid bits moved to
flops with aging, up to eight row reads are in flight, a stream start is
registered a cycle after the match, W beats follow AXI4 ordering, and an early
reset clears the port handshake flops. The changed specification was reviewed
again, independently of its writing and from the requirements and the
specification alone. Table 2 gives the findings, listed as C1 to C10.

.. list-table:: Table 2. Findings on the changed plan
   :header-rows: 1
   :widths: 8 34 9 31 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The next trigger B confirms a running stream, but the fill of the
       missing row lands later with B's update pending and B's signature among
       the fetched successors, so a second stream starts on the same history.
       With every trigger missing at full load, duplicates take every engine.
     - High
     - The match stage reports whether B found a stream or a candidate, the
       fill buffer keeps that with B's update, and a fill start is made only
       when B found neither.
     - test=axi_stress and test=streams, in which the suppression is seen to
       act. test=fill_merge, in which the next trigger confirms a stream
       while the fill lands around its match stage.
   * - C2
     - A staging buffer that waits for the write responses of its eight lines
       is still busy when the log comes round to it at one trigger every two
       cycles and 100-cycle responses, so about 12% of the entries drop.
     - High
     - A buffer is released after its last read-out. The committed-head rule,
       not the buffer, keeps streams off uncommitted lines.
     - test=workload (no LOG_DROPS expected), test=row_hazards.
   * - C3
     - If the trig_ready flop were behind the block gate, after an idle period
       it would get no edge at the handshake and a second trigger would be
       accepted one cycle later.
     - High
     - None needed. The ready flop and the trigger's valid flag are on the
       ungated clock, so trig_ready is low in the cycle after every handshake.
     - test=idle with trig_valid held high after a long idle.
   * - C4
     - The row-data field of four facing pairs with 15 um channels needs a
       core at least 253.8 um wide, which 62% utilization at 1.6:1 gives only
       at eight streams and the planned area.
     - High
     - The stream count stays at eight and the measured area gives a core
       wider than the field needs. Narrower channels are the fallback if the
       outline shrinks.
     - The floorplan check at placement (core width against field and strips).
   * - C5
     - A fill that lands while the next trigger is in cycles 1 to 3 could lose
       that trigger's update, or free a buffer that a pending lookup is
       tagged with.
     - Medium
     - A landing in the next trigger's cycle 1 turns the previous trigger into
       a hit, a landing is never written while a lookup is in cycle 2, and it
       is cancelled while a lookup of its row is in cycle 1 (Specification,
       Fill landing).
     - test=row_hazards.
   * - C6
     - A retired stream's read still waiting for arready, or its beats still
       in the refill buffer, could land in the next stream on that engine.
     - Medium
     - None needed. A read counts as outstanding from the cycle the AXI
       master takes it, and the count falls only when the eighth entry has
       left the refill buffer.
     - test=axi_stress with latency above the retirement time.
   * - C7
     - A full load in which every trigger misses leaves the row-data macros
       and the row update path idle, so the full-load power and the IR drop
       are understated and the idle and partial ratios are judged against too
       small a figure.
     - Medium
     - The full-load window warms the row cache, so that each trigger reads
       its row and writes back its predecessor's while the streams replay.
     - test=workload.
   * - C8
     - At one grant a cycle with random banks, the four-entry filter write
       buffer drops about one insert in five, and a filtered grant leaves
       its output cycle empty.
     - Medium
     - No change: the drops are counted in FILTER_DROPS and only weaken the
       filter. The specification states that a filtered grant costs its
       output cycle.
     - test=filter.
   * - C9
     - With one to three active streams, a stream cannot issue once per N
       cycles, because a 32-entry chunk gives a lone stream at most 32
       entries per round trip of about 111 cycles.
     - Medium
     - No change in the design, whose chunk size is the requirement's. The
       miss is listed in the open items with its figure.
     - make stream-rate, the run test=stream_rate with one to three streams
       at 100 and 200 cycles of latency, which fails until the rate is met.
       test=row_hazards prints the gap of a lone stream.
   * - C10
     - When the next trigger's log entry was dropped the fill-start skip
       would be -1, and triggers logged before the landing could be counted
       twice.
     - Low
     - The skip is 0 when that entry was dropped and at most 31. Triggers
       counted in the initial skip are those before the landing, and the
       stream counts its own pulses from two cycles after the start.
     - test=row_hazards.

Review of chunk lending
=======================

A change of the stream engines, in which an engine lends its chunk to a
neighbouring stream within aligned groups of one, two, four or eight
engines, was reviewed by a reviewer who got only the requirements and the
changed specification. Table 3 gives its findings, L1 to L8, each with
the fix made in that specification. The change costs more cells than the
fixed outline carries and is not part of this design, so no test of this
design covers these cases.

.. list-table:: Table 3. Findings on chunk lending
   :header-rows: 1
   :widths: 8 38 10 44

   * - Finding
     - Failing case
     - Severity
     - Fix
   * - L1
     - A trigger start reclaims engine 4 from a lone stream, and a fill
       start in the next cycle sees the same state and takes engine 4
       again.
     - High
     - A presented start counts as done for the second choice, and a
       pending mark on its block is dropped.
   * - L2
     - A growth mark made at the edge of a reclaim joins a buddy that no
       longer borders the group, so the group reads another stream's
       chunks.
     - High
     - No mark at an edge where a reclaim or restart takes effect, and a
       mark is cleared when one follows.
   * - L3
     - The span of an outstanding read was undefined at a restart, so an
       old line could land in a new stream's slot or a new line be
       dropped.
     - High
     - Outstanding from the read grant to the last entry out of the
       refill buffer, requests not granted withdrawn, discards per entry,
       the block select carried with each read.
   * - L4
     - Starts two cycles apart took engines 0 and 1, buddies that can
       never grow, at 0.26 per cycle against 0.5.
     - Medium
     - Buddy allocation, the lowest engine of the largest wholly free
       aligned block.
   * - L5
     - "Active" had become "ready", and several cases miss the rate.
     - Medium
     - "Active" restored, each miss listed with its figure.
   * - L6
     - The registered choice was said to use the match cycle's state but
       used the cycle before.
     - Low
     - The state used is stated, with the one-cycle lag of a retirement.
   * - L7
     - A start on a chunk with reads outstanding was said to read at
       once.
     - Low
     - The first read waits for a place among the four outstanding.
   * - L8
     - The head read was a one-cycle loop across the match cluster, about
       880 ps of 952.
     - Low
     - The read is decided a cycle ahead and registered at the chunk.

Review of the repaired rules
============================

Four rules changed with the repairs of the row landing, the victim choice,
the chunk read against the log write and the reset behaviour of the AXI
valids and the APB acknowledge. The changed specification and interface were
reviewed by a reviewer who got only the requirements and those two
documents. Table 4 gives the findings, D1 to D7, each with its fix. Cases
D1, D2, D3, D5 and D7 were then simulated on the RTL outside the bench, and
in each the RTL behaved as the fix states, so those fixes are to the
documents. D4 rests on the integration notes' reset pulse and was not
simulated, and D6 is a wording fault.

.. list-table:: Table 4. Findings on the repaired rules
   :header-rows: 1
   :widths: 8 34 9 31 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A stream retires with lines in flight, whose beats are discarded. If
       a line stays outstanding until its entries land in the chunk, it
       never stops, and the log write of that line waits for ever.
     - High
     - A line is outstanding until its eighth entry leaves the refill
       buffer, written or discarded (Specification, Section 9.2).
     - Simulation of the case outside the bench; no bench run
   * - D2
     - An urgent landing is written at the E3 of a trigger that hit
       another row, or of a trigger with CTRL.learn 0. Two rows claim the
       row register at one edge.
     - Medium
     - The trigger in cycle 3 counts as the newest. A hit keeps its own row,
       and a trigger with learn 0 ends the update context (Section 7.3,
       rule 4).
     - Simulation of the case outside the bench; no bench run
   * - D3
     - A trigger in cycle 1 hits the row that an urgent landing gave to a
       pending trigger P. Whether the row bypass applies was open.
     - Medium
     - P counts as a hit for the row bypass (Section 7.1).
     - Simulation of the case outside the bench; test=landing_progress
       reaches urgent landings
   * - D4
     - A pulse on rst_n across one clk edge leaves an AXI valid high after
       the pin has risen.
     - Medium
     - None needed. The integration notes require rst_n low for at least
       three clk cycles and free of glitches, and the valid flops clear by
       the third edge.
     - test=axi_reset_valid
   * - D5
     - An APB request raised from a stale ready status after rst_n falls
       could be performed during the sweep behind an error.
     - Medium
     - None needed. The clock domain takes no access in reset or in the
       sweep and ignores a request still high when its reset ends.
     - Simulation of the case outside the bench; test=apb_reset_read
   * - D6
     - The interface's row on a landing and the triggers on its row left
       out a cycle-3 update of the row that is dropped.
     - Low
     - The row lists it (Interface, Table 10).
     - test=landing_progress
   * - D7
     - The cycle in which CTRL.learn is sampled for a trigger was not
       stated.
     - Low
     - A trigger takes CTRL.learn in its cycle 1 (Specification, Section 3,
       and Interface, Table 8).
     - test=learn_gap
