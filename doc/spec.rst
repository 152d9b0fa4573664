=====================================
Zaurak-TPF Temporal Prefetcher
=====================================

-------------
Specification
-------------

.. sectnum::

Design
======

Zaurak-TPF is the temporal prefetcher of one server core's private L2. It
records the L2's miss sequence in a history log held in DRAM, indexes that log
by miss address in an index table, also in DRAM, and replays recorded
sequences as prefetches. One instance sits beside each core's L2 controller,
so the 96-core part carries 96.

The block is one flat level, ``zaurak_tpf``, in ASAP7. Its clock ``clk`` runs
at 1.05 GHz (952 ps) at the SS corner (0.63 V, 100 C). The plan is about
80,000 placed instances and 24 SRAM macros with eight stream engines. The
stream count ``STREAMS`` is the sizing parameter (4 to 10). It is set after
the first synthesis to the value whose instance count comes nearest 80,000,
and the chunk macros follow it. All counts in this document are estimates
until a synthesis run gives them.

The block is not partitioned. The match loop reaches every stream in one
cycle, and a partition boundary through it would put two port budgets into
that cycle.

The trigger port accepts one trigger every two cycles and the prefetch port
issues one prefetch per cycle. With N streams ready, each stream issues at
least once every N cycles. The block never stalls its host on memory.

Units
=====

Table 1 lists the units. Each unit is one module in one file. SRAMs, clock
gates and synchronizers are instantiated only through their wrappers
(``tpf_sram_*``, ``tpf_rf_*``, ``tpf_clkgate``, ``tpf_sync``,
``tpf_rstsync``).

.. table:: Table 1. Units

   =====================  ==================  =============================================================
   Unit                   Module              Function
   =====================  ==================  =============================================================
   Trigger unit           ``tpf_trigger``     Input register, cycle-1 bundle, match-stage register
   Index-row cache        ``tpf_rowcache``    4 ways by 256 sets of rows, fill buffers, eviction table, sweep
   Match unit             ``tpf_match``       Candidate sets, every lookahead queue, picker, stream state updates
   Stream engine          ``tpf_stream``      One per stream: chunk, line requests, head register, skip, retire
   Log appender           ``tpf_logapp``      Log position, staging buffers, log line writes, committed head
   Issue arbiter          ``tpf_issue``       Round robin, recent-prefetch filter, prefetch output register
   AXI master             ``tpf_axi``         AR and AW/W arbitration, row landing, refill buffers, responses
   Fill pipe              ``tpf_fillpipe``    Two register stages of the L2 fill bus
   Registers (clk)        ``tpf_regs``        Clock-domain side of the APB crossing, registers, counters
   APB slave (pclk)       ``tpf_apb``         APB3 slave and the pclk side of the crossing
   =====================  ==================  =============================================================

Trigger pipeline
================

Every accepted trigger passes the same six cycles. Cycle n ends at edge En,
and a macro captures its address and enables at the edge named. Table 2 gives
the work of each cycle for a trigger T. P is the trigger accepted before T.

.. table:: Table 2. Trigger pipeline

   =====  ======================================================================================================
   Cycle  Work
   =====  ======================================================================================================
   0      Handshake (``trig_valid`` and ``trig_ready``). Address and hit flag registered at E0.
   1      sig(T) and idx(T) computed. The log appender returns ptr(T) and writes the log entry into staging at
          E1. The four tag macros are read at set(T) (captured at E1).
   2      Tag compare against idx(T)[23:8] and compare of idx(T) with every occupied fill buffer. The outcome
          is hit, miss or pending. The hit way, or on an allocating miss a valid victim way, is read in its
          two data macros (captured at E2). On an allocating miss the victim's tag word is written with
          {valid, tag(T)}, a fill buffer and, for a valid victim, an eviction entry are taken at E2.
   3      Row out of the two macros, way mux, row registered at E3. P's row, held in the row register since
          P's cycle 3 or a later fill landing (Section 7.3), is updated with successor (sig(T), ptr(T)) and
          written into P's way at E3.
   4      T's candidate set registered at E4 (only if T hit and the row's trigger signature equals sig(T)).
          T's address and signature registered into the match stage at E4.
   5      Match of T against the candidate sets of the two previous triggers and every stream's next four
          addresses. The winner updates stream state at E5.
   =====  ======================================================================================================

``trig_ready`` is low in the cycle after a handshake, in reset and in the
sweep, and high otherwise. Triggers are therefore at least two cycles apart,
so each data macro sees at most one read and one write in every two cycles,
and a tag macro is never read and written at one edge by two triggers.

A trigger is compared with the candidates of earlier triggers only, because
its own set is registered one edge before its match stage.

A trigger is learned or not by the value of CTRL.learn in its cycle 1.
When CTRL.learn is 0 a trigger is accepted and matched against the streams,
but it is not logged, no tag or data macro is read for it and no row is
updated. An update that P's row would have received from T is then dropped
without a count, and T ends P's update context at its cycle 3, so the next
learned trigger updates no row.

Metadata formats
================

Index row
---------

An index row is 256 bits. It holds the signature of the trigger that owns it
and four successors. Table 3 gives the fields.

.. table:: Table 3. Index row

   ============  ==========  ==============================================================
   Bits          Field       Meaning
   ============  ==========  ==============================================================
   [31:0]        trigger     Signature of the owning trigger
   [87:32]       succ0       Successor 0, the most recent
   [143:88]      succ1       Successor 1
   [199:144]     succ2       Successor 2
   [255:200]     succ3       Successor 3, the oldest
   ============  ==========  ==============================================================

Successor i lies at bits [32 + 56i +: 56] and is {ptr[23:0], sig[31:0]}, with
the signature in the low 32 bits. sig is the signature of the miss that
followed the owner and ptr is that miss's log position. A successor of all
zeros is empty.

A row update with successor (s, p) by a trigger of signature t works as
follows. If the row's trigger field differs from t, the row is replaced by
{t, (s, p), empty, empty, empty}. Otherwise any slot that holds signature s is
removed, the remaining slots move down one place (the last one drops out) and
(s, p) enters slot 0.

Row r of the index table lies at byte address INDEX_BASE + 32r and is one
256-bit beat.

Tag word
--------

Each tag macro holds one 32-bit word per set and way. Table 4 gives the
format.

.. table:: Table 4. Tag word

   ========  =======  ==========================================
   Bits      Field    Meaning
   ========  =======  ==========================================
   [15:0]    tag      Row tag, idx[23:8]
   [16]      valid    Way holds a row
   [31:17]   zero     Written as zero
   ========  =======  ==========================================

There is no dirty bit. Every valid row counts as dirty, because each lookup is
followed by an update from the next trigger, so an evicted valid row is always
written back.

Log entry
---------

A log entry is 64 bits. Table 5 gives the format.

.. table:: Table 5. Log entry

   ========  ==========  ===================================
   Bits      Field       Meaning
   ========  ==========  ===================================
   [45:0]    line        Line address of the trigger
   [46]      hit         ``trig_hit`` of the trigger
   [63:47]   zero        Written as zero
   ========  ==========  ===================================

The log position is a 24-bit count of logged triggers, modulo 2^m with
m = LOG_SIZE. Log line L = position[23:3] lies at LOG_BASE + 64L and is two
256-bit beats. Beat 0 holds entries 0 to 3 of the line, beat 1 entries 4 to 7,
and entry j of a beat lies at bits [64j +: 64]. The ring holds R = 2^(m-3)
lines.

Filter word
-----------

Each filter macro word holds the 34-bit tag A[41:8] of one line address A. The
valid bits are 2 x 256 flops outside the macros, so that a bank can be cleared
in one cycle. Bits A[45:42] enter only the bank choice, so two lines that
agree in A[41:0] and in the parity of A[45:42] are filtered as one.

Candidates and lookahead entries
--------------------------------

A candidate is {valid, sig[31:0], ptr[23:0]} decoded from one successor slot.
A candidate set holds four candidates and the fill-buffer id of its trigger
when that trigger missed or was pending (otherwise none). A lookahead-queue
entry is {valid, sig[31:0]}, the signature of the granted line address.

Hash functions
==============

Table 6 defines every hash. A is a 46-bit line address, k = INDEX_SIZE
(8 to 24).

.. table:: Table 6. Hash functions

   ===============  ===========================================================
   Function         Definition
   ===============  ===========================================================
   Signature        sig(A) = A[31:0] xor {18'b0, A[45:32]}
   Row index        idx(A) = (h[23:0] xor {16'b0, h[31:24]}) and (2^k - 1), with h = sig(A)
   Set              idx(A)[7:0]
   Row tag          idx(A)[23:8] (zero above bit k - 1)
   Filter bank      parity of A[45:0]
   Filter index     A[7:0]
   Filter tag       A[41:8]
   ===============  ===========================================================

The byte address of line A is {A, 6'b0}.

Memories
========

Table 7 lists the macros at ``STREAMS`` = 8. The fakeram macros have one port.
The fakeregfile macros have one read and one write port, and both their clock
pins take the wrapper's one gated clock. The Liberty of every macro is typical
only, so every SRAM figure in this document (timing, power and the IR
contribution) is an estimate.

.. table:: Table 7. Macros

   ===========  =====  ==================  ============  ============================================
   Use          Count  Macro               Size (um)     Access
   ===========  =====  ==================  ============  ============================================
   Row data     8      fakeram_256x128     16.72 x 84.0  Way w low half and high half, set address
   Tags         4      fakeram7_256x32     8.36 x 42.0   One per way, set address
   Chunks       8      fakeregfile_32x46   6.08 x 16.8   One per stream (``STREAMS`` copies)
   Log staging  2      fakeregfile_64x64   8.36 x 28.0   Double buffer, eight lines each
   Filter       2      fakeram7_256x34     8.93 x 42.0   Bank 0 and bank 1, filter index address
   ===========  =====  ==================  ============  ============================================

Read data appears after the edge that captured the read and is valid only in
the following cycle. A read and a write of one regfile address at one edge
return the old data, and no unit relies on it. Every wrapper gates its
macro's clock with its own gate, open only in a cycle with an access, and
holds every chip enable low while ``scan_en`` is high.

Table 8 gives the access rules of each macro. A chip enable is asserted only
for a read whose data is used or for a write.

.. table:: Table 8. Macro access rules

   ===========  ========================================================================================
   Macro        Rules
   ===========  ========================================================================================
   Row data     At most one read per edge, at a trigger's E2, of the hit way or a valid victim way (both
                halves). At most one write per edge over all eight macros, from one 256-bit write
                register, into a way that is not read at that edge. Write priority: fill, then the
                cycle-3 update, then the oldest queued update.
   Tags         Read at E1 in all four ways for a trigger with CTRL.learn = 1. Written at E2 in the victim
                way of an allocating miss. Written with zero in all four ways of set i in sweep cycle i.
   Chunks       Written one entry per cycle from the stream's refill buffer. Read one entry per cycle at
                most, to refill the head entries or to discard a skipped entry.
   Log staging  Written at a trigger's E1, word p[5:0] of buffer p[6]. Read one word per cycle while the
                buffer is written out.
   Filter       Read at a grant edge in the bank of the granted address. A write-buffer entry is written
                at an edge without a read of its bank.
   ===========  ========================================================================================

Index-row cache
===============

Lookup
------

A lookup of T has one of three outcomes at cycle 2. It is pending when idx(T)
equals the row index of a fill buffer still occupied after E1, whatever the
tags say, because that way's data has not arrived. Otherwise it is a hit when a valid
way's tag equals idx(T)[23:8], and a miss when none does. ROW_HITS counts
hits and ROW_MISSES counts misses and pending lookups.

A hit reads its way. Its candidates are registered at E4 when the row's
trigger field equals sig(T).

A lookup whose set and way match a queued update takes the queued row instead
of the macro data (queue bypass). If T's row is P's row (same set and way, P
a hit), T's row register takes P's updated row at E3 (row bypass). The row
bypass applies whether P's update is written at E3 or queued. P counts as a
hit also when an urgent landing made it one at its E3 (Section 7.3).

Misses and fill buffers
-----------------------

There are eight fill buffers. Each holds metadata only: the row index, the
way, the owner signature (sig of the missing trigger), one pending update
{owner, sig, ptr} with the time of its trigger's match stage, and flags. A
miss is handled in this order:

1. Pending: no buffer, no read, no tag write. The lookup's candidate set is
   tagged with the matching buffer's id. The update made to this row by the
   next trigger is merged into that buffer when the buffer's update slot is
   free and its owner equals the buffer's owner signature, and is otherwise
   dropped and counted in UPDATE_DROPS.
2. Victim choice: the first invalid way, else the way at or after a 2-bit
   round-robin victim counter (one counter for all sets, advanced by one for
   each allocating miss whose victim is valid). A way with an occupied fill
   buffer and the way held in the row register for P's update are never
   chosen.
3. No allocation: when no fill buffer is free, when every way of the set is
   excluded, or when the victim is valid and no eviction entry is free, the
   miss allocates nothing, writes no tag and evicts nothing. It is counted
   once in FILL_DROPS, and the next trigger's update of its row is discarded
   without a further count.
4. Allocation: the miss takes a fill buffer and writes the victim's tag word
   at E2. A valid victim's row is read at E2 (or taken from a queued update,
   whose queue entry is then removed) and written back as an AXI write with
   AWID 0 and one beat to INDEX_BASE + 32 x victim index.
5. Row read: the buffer issues an AXI read with ARID 0 and one beat to
   INDEX_BASE + 32 x idx(T). It waits while an entry of the eviction table
   holds the same row index, until that eviction's write response returns.

The eviction table holds four entries, each freed by the write response of
its eviction.

Fill landing
------------

A row beat lands in the two-entry row landing and is processed in the cycle F
in which it is written into its way. Let X be the missing trigger and B the
trigger after it.

1. If the fetched trigger field equals the buffer's owner signature, the
   fetched successors are candidates. If the buffer holds B's update and B's
   match stage found neither a stream hit nor a matching candidate (rules 1
   and 2 of the match unit, whether or not a stream started), they are
   compared with sig(B), slot 0 first. On a match in slot j the row cache
   requests a stream start at ptr_j + 1 (mod 2^m) with initial skip
   p_next - ptr(B) - 1, held to 0 to 31, where p_next is the position that
   the next logged trigger would get. The skip is 0 when B's own entry was
   dropped, since ptr(B) is then p_next.
2. If the buffer holds no update, the fetched candidates are loaded at edge
   F into every candidate set tagged with this buffer's id that the match
   unit still holds (the new set, set A or set B), and are seen from cycle
   F + 1.
3. The row written is the fetched row updated with B's successor (the update
   rule of the index-row format, with owner sig(X)), or the fetched row
   unchanged when no update is held.
4. If the newest trigger that has passed its cycle 3 missed on this buffer
   or was pending on it, the written row is also loaded into the row
   register, so that the next trigger's update at its cycle 3 proceeds as
   for a hit. A trigger in its cycle 3 at F counts as the newest. If it hit
   another row, the row register takes that row instead, and its update of
   the buffer's row has been dropped and counted. If it was accepted with
   CTRL.learn = 0, the update context still ends at F (Section 3).
5. The buffer is freed at F.

A fill start after a stream hit of B would replay the history that the
stream already follows on a second engine, which is why rule 1 needs B's
match outcome. B's update enters the buffer at B's E3, and the match unit
hands B's outcome to the row cache in B's cycle 6. A landing is therefore
never written in a cycle in which any of these holds:

* a trigger is in cycle 2, the data read cycle,
* a trigger in cycle 3 merges its update into the buffer,
* the trigger whose update the buffer holds is in cycle 4, 5 or 6.

For its first 8 cycles at the head of the row landing it is also not written
in a cycle in which any of these holds:

* a trigger in cycle 3 is pending on the buffer, or its update of the
  buffer's row is dropped,
* a lookup in cycle 1 has the buffer's row index.

A landing that holds B's update is thus written in B's cycle 7 or later.
A landing in B's cycle 1 is written before B's update and takes rule 4.
While the landing waits, a lookup that finds the buffer pending keeps it
occupied until its own cycle 3, so its candidate set is tagged before the
landing frees the buffer.

After 8 cycles at the head the landing is urgent, and triggers on its row
no longer hold it back. A lookup in cycle 1 at the edge of an urgent
landing is not pending: it reads the tags and hits the written way
(ROW_HITS). A pending trigger in cycle 3 at that edge takes the written row
into the row register as a hit, its candidate set comes from that row at
E4, and it is not tagged with the buffer. A dropped cycle-3 update stays
counted in UPDATE_DROPS. A buffer takes at most one merge and cycle-2
triggers are at least two cycles apart, so a landing is written at most 14
cycles after it reaches the head of the row landing and at most 29 cycles
after its beat lands, whatever the triggers do.

Row-data slot rules
-------------------

A fill that is ready to write takes the write slot. When that displaces the
cycle-3 update, the update enters a two-entry queue and, if the queue is
full, is dropped and counted in UPDATE_DROPS. Queued updates are written
oldest first at any edge where their way is not read and no fill or cycle-3
update writes. A newer update of the same set and way replaces a queued
entry, because the newer row was built from it.

Sweep
-----

After the clock-domain reset ends the row cache writes zero into all four tag
ways of set i in sweep cycle i, for i = 0 to 255. The output ``ready`` is
low during reset and the sweep.

Match unit
==========

The match unit holds three candidate sets: the new set (registered at a
trigger's E4), set A (of the previous trigger) and set B (of the one before).
At T's cycle 5 T is compared with set A and set B, and at E5 set B takes set
A and set A the new set. It also holds every stream's lookahead queue (LQ).

The match for T follows these rules in order.

1. Streams: for every active stream s and slot j = 0 to 3 of LQ[s], sig(T)
   is compared with the entry (32 bits, entry valid). The lowest s with a hit
   wins, and within it the lowest j. LQ[s] pops j + 1 entries and s receives
   ``confirm``. No other stream is changed.
2. Candidates: if rule 1 found nothing and CTRL.prefetch is 1, the first
   valid candidate whose signature equals sig(T) wins, set A before set B and
   slot 0 first within a set. A stream starts at ptr + 1 (mod 2^m) with skip 0
   on the lowest free engine. With no free engine the start is dropped and
   counted in START_DROPS.
3. Unmatched: if rule 1 found nothing, ``unmatched`` pulses to every stream.

A stream start requested by a fill waits in a one-entry register and is
served in the first cycle without a start by rule 2. A second request while
the register is full is dropped and counted in START_DROPS, and so is a
served request that finds no free engine. With CTRL.prefetch at 0 fill start
requests are discarded without a count. No start is checked against the
pointers of running streams. STARTS counts every stream started.

The start outputs are registered at the match edge, so a started engine sees
the start in the cycle after the match and leaves the free state at the edge
after that. The match unit does not count an engine as free in the cycle in
which its start is presented. The LQ of a started engine is empty, because
the retirement that freed the engine cleared it.

The lookahead queue of each stream has 16 entries of 32 bits, entry 0 the
oldest. The signature of every address granted for stream s is pushed. It is
written at the edge after the grant, but the compare of rule 1 and the credit
count it from the grant edge on, so the queue behaves as if it were written
at the grant edge. A push and a pop in one cycle both apply. A retirement
clears the queue and wins over a push in the same cycle. ``credit[s]`` is
high while the occupancy of LQ[s] is below D = DISTANCE.

Two different line addresses can share a signature, so a trigger can confirm
a stream whose next address it is not. For unrelated addresses this happens
with a probability of about 2^-32 per compare, which a confirmation
tolerates.

Stream engines
==============

States
------

A stream engine is free, active or draining. A free engine can be allocated.
A retired engine with line reads outstanding is draining: the beats of those
reads are accepted and discarded, and the engine becomes free when its
outstanding count reaches zero.

Start and chunk
---------------

A stream that starts at entry position p requests line L = p[23:3] first, and
the entries of that line below p[2:0] are discarded. The chunk (one 32 x 46
regfile) holds four line slots of eight entries. A line read (ARID 1 + s, two
beats, to LOG_BASE + 64L) is requested only when all of these hold:

* a line slot is free, and it is then reserved for the line,
* fewer than four line reads of the stream are outstanding,
* eight cycles or more have passed since the stream's previous read handshake,
* the line passes the committed-head rule (Section 11).

Lines are requested in order L, L + 1, ... modulo R. Each line lands from the
refill buffer one entry per cycle into its slot, and a line slot is free again
when its eight entries have been read into the head entries or discarded.

A line is outstanding for its stream from the grant of its request until its
eighth entry leaves the refill buffer, whether it is written into the chunk
or, while the engine drains, discarded. The log write of an outstanding line
waits (Section 11).

Head, skip and requests
-----------------------

The head entry holds the next address to issue, and two more entries hold
the addresses after it, read ahead from the chunk. A chunk read is made only
when these entries and the read in flight leave a place without counting a
grant in the same cycle, and three entries still let the stream be granted
in consecutive cycles. Before its first
grant the stream discards one entry per cycle while its skip counter is
non-zero. The counter starts at the start's initial skip and counts each
``unmatched`` pulse from the cycle after the start until the first grant,
saturated at 31. The stream requests issue (``req``) when it is active, its
head is valid and its skip counter is zero.

Retirement
----------

An idle timer is loaded with RETIRE at the start and at the E5 of each
``confirm``, and counts down. A write of RETIRE therefore reaches a running
stream at its next ``confirm``. When the timer reaches zero the stream
retires: its LQ and chunk are cleared, RETIRES counts one, and it becomes
draining, or free when no read is outstanding. A ``confirm`` whose E5 comes
RETIRE cycles after the previous one (or after the start) still wins, and
otherwise the stream retires one edge later. An address already granted is
sent as a prefetch with the stream's old tag even if the stream retires
meanwhile.

Issue arbiter and filter
========================

The issue arbiter grants one stream per cycle, round robin from the stream
after the last one granted, among the eligible streams. A stream is eligible
when its ``req`` and ``credit`` are high and it is spaced. A stream granted
in cycle c is spaced again from cycle c + N, where N is the number of
streams whose ``req`` was high in cycle c - 1, so it waits at least N cycles
between two grants. With N of 1 or less, or while the stream is not active,
it is always spaced. The signature of the granted address is pushed into the
stream's LQ (Section 8), whether or not the filter later drops the address.

The spacing keeps the gaps even when the streams are held by their credit.
A confirm that pops two entries gives its stream two credits while the other
streams may have none, and without the spacing the stream would take two
grants back to back and then wait about 2N cycles. Credit is not counted in
N, so a credit-bound stream still holds its place among the streams with
addresses, and a stream alone with an address is not slowed.

The filter runs in two cycles. In the grant cycle G the filter macro of the
address's bank is read at the filter index, and the valid flop is read. In
G + 1 the tag is compared with A[41:8], and the address is compared with all
46 bits of each write-buffer entry. A hit drops the address and counts in
FILTERED. A miss sends the address to the output stage and inserts it into
the four-entry write buffer.

A read always has its bank. The oldest write-buffer entry whose bank is not
read at an edge is written then, and its valid flop is set. When an insert
finds the write buffer full, the oldest entry is dropped and counted in
FILTER_DROPS. A dropped entry never reaches the filter, so a later grant of
the same line passes.

Every FILTER_AGE accepted triggers (0: never) all 256 valid flops of one bank
are cleared, bank 0 first and then alternating. The write-buffer entries are
kept. A write into the cleared bank at the same edge sets its valid flop.

A write to FILTER_AGE restarts the trigger count, and the bank order goes on
from where it was. The count restarts in the cycle after the clock domain
performs the write, which lies before the APB access completes, so a trigger
accepted while the access is in progress can fall in either period.

``pf_valid``, ``pf_addr`` and ``pf_tag`` are registered. ``pf_ready`` stalls
the pipeline through a skid buffer, so no combinational path runs from
``pf_ready`` into the grant logic. While ``pf_ready`` is low no address is
lost and grants stop from the cycle after the output stage fills. One
address is granted every cycle while ``pf_ready`` is high and every stream
with an address also has credit, whatever the filter does. A stream that has
an address but no credit still counts in N, so the port can stay idle in a
cycle in which only spaced streams have credit.

Log appender and committed head
===============================

Each logged trigger gets position p (ptr(T)) at cycle 1, and its entry is
written at E1 into staging buffer p[6], word p[5:0]. When the buffer for p
is full and its last word has not yet been read out, the entry is dropped,
LOG_DROPS counts one, p does not advance, and ptr(T) is p.

A buffer is written out once all 64 words are in: eight lines, each an AW
with AWID 1 and AWLEN 1 to LOG_BASE + 64L and two W beats. The words are read
one per cycle and packed four to a beat. The buffer can take entries again
in the cycle after the last word of its eighth line has been read out. The
write responses are not awaited, because the committed-head rule keeps every
new line request off a line until its response has returned. A partly filled
buffer is never written out, so the last entries before an idle period stay
in staging.

The committed head H is the number of log lines whose write response has
returned, modulo R. U is the number of lines from H up to and including the
line that holds the next position, counted without wrapping, and these U
lines are open. The two staging buffers, the line being handed to the AXI
master and the master's 15 outstanding write bursts bound U at 32. A stream
requests line L only when (L - H) mod R is greater than U, so it requests no
open line. The line after the one that holds the next position is refused
too, because the stream decides from values registered a cycle earlier. When
U is R - 1 or more, every line waits.

A chunk read of line L and the log write of line L are never outstanding
together, which gives the order at the AXI port stated in the Zaurak-TPF
Interface, Section 3.2. The committed-head rule keeps a new chunk read off a
line whose log write is outstanding. A read requested before its line opened
can still be accepted while the line is in staging, so the log write waits
for it.

Each stream registers a hold flag, set while the appender's next line to
write lies among the stream's outstanding lines (Section 9.2). These run
from the stream's next line less its outstanding count to the line before
its next line. The flags of all streams are ORed into the appender's request
register, which holds beat 0 and with it the AW of the log write. The hold
acts from the third cycle after a grant. A grant needs its line closed in the
cycle before, and a line is written out more than 20 cycles after it opens,
so no grant is missed. A held write waits only for reads already granted.
While it waits the AXI master takes evictions, and staging goes on filling
and drops entries as above (LOG_DROPS).

AXI master
==========

The block has one AXI4 master port with 4-bit IDs, 52-bit byte addresses and
256-bit data. Every burst uses AxSIZE 5 (32 bytes) and INCR. The ID map,
lengths and ordering rules are given in the Zaurak-TPF Interface, Section 3.

Reads are arbitrated round robin over the row cache and the ``STREAMS``
stream requests. A chunk read is issued only when its line has a reserved
slot in the chunk. The row cache issues a row read for every fill buffer
that holds a miss, so up to eight row reads are in flight. Row beats go
through the two-entry row landing to the row cache, and stream beats through
the stream's two-beat refill buffer into its chunk at one entry per cycle,
eight cycles a line.

Every R beat is first held in the R input register, and ``axi_rready`` is a
registered decision made from what that register will hold. It falls only
while the held beat belongs to a stream whose refill buffer is full, or is a
row beat and the row landing is full. A landing place that a fill write frees
counts as free from the edge after that write.

Writes come from the eviction table (AWID 0) and the log appender (AWID 1),
chosen round robin at each burst. A W beat is presented no earlier than the
cycle in which its burst's AW is presented, and it may be accepted before the
AW handshake, as AXI4 allows. Bursts are never interleaved, and W data
follows AW order.

A non-zero RRESP or BRESP counts in AXI_ERRORS, and read data is used as
returned.

Clocks, resets and modes
========================

Clocks
------

``clk`` clocks everything but ``tpf_apb``. ``pclk`` (100 MHz) is asynchronous
to ``clk`` and clocks only ``tpf_apb`` and its half of the synchronizers. An
APB access crosses by a four-phase request and acknowledge with two-flop
synchronizers. Address and write data are held while the request is high.
Read data and the error flag are loaded with the acknowledge and held until
the clock domain takes the next access, also through a reset of the clock
domain. The access protocol and the register map are given in the Zaurak-TPF
Interface, Sections 5 and 6.

Resets
------

``rst_n`` resets the clock domain and ``presetn`` the pclk domain. Each is
asynchronous at its pin and passes a two-flop reset synchronizer in its own
domain. The clock domain adds a third flop after its synchronizer, so it is in
reset from the third ``clk`` edge after ``rst_n`` falls to the third edge
after it rises. The pclk side is in reset from the second ``pclk`` edge after
``presetn`` falls to the second edge after it rises.

The registers that drive ``trig_ready``, ``pf_valid``, ``axi_rready`` and
``axi_bready``, and the registers behind ``axi_arvalid``, ``axi_awvalid`` and
``axi_wvalid``, are cleared from the second stage, one cycle ahead of the rest
of the clock domain. No logic follows the first four. Each AXI valid register
is followed by one AND gate with ``rst_n``, so the three valids fall with the
pin, without waiting for a clock edge, and stay low until the sweep ends. Each
of these ports is low in every cycle in which the clock domain is in reset,
and no port takes a transfer while the logic behind it is in reset.
``axi_rready`` and ``axi_bready`` rise in the first cycle after the reset.

Every flop has a synchronous reset, because the ASAP7 scan flops have none,
except these:

* the fill pipe,
* the pclk-side address and data hold registers,
* the pclk-side synchronizers of the acknowledge and of the ready status,
* the read data and error registers of the acknowledge (``ack_rdata``,
  ``ack_error``),
* wide data registers qualified by a valid bit that is reset.

``ack_rdata`` and ``ack_error`` load only when the clock domain takes an
access and keep their value through a clock-domain reset, because the pclk
side can still see the acknowledge for up to two ``pclk`` edges after the
reset clears it.

A reset of the clock domain alone clears every stream, queue, fill buffer,
eviction entry, staging buffer, counter and APB register, sets the log position
and committed head to zero, and then runs the 256-cycle sweep. The index
table and log in DRAM keep their contents. The AXI link is reset with it,
because the mesh stop's port takes ``rst_n`` as ARESETn. The pclk side stays
up and ends every access with ``apb_pslverr`` while the clock domain is in
reset or in the sweep.

A reset of the pclk domain alone resets only ``tpf_apb``. The registers,
counters and all traffic in the clock domain carry on. An access that the
clock domain has already taken completes there with its own address and data.

Table 9 gives what each port does while the logic behind it is in reset.

.. table:: Table 9. Ports in reset

   ================================================  ==========================  ==============================================
   Ports                                             Reset                       Value
   ================================================  ==========================  ==============================================
   ``trig_ready``                                    rst and sweep               0
   ``pf_valid``                                      rst                         0, with ``pf_addr`` and ``pf_tag`` undefined
   ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``  From the fall of ``rst_n``  0
                                                     to the end of the sweep
   ``axi_rready``, ``axi_bready``                    rst                         0
   AXI address, data and ID outputs                  rst and sweep               Undefined (qualified by the valids)
   ``apb_pready``, ``apb_pslverr``, ``apb_prdata``   prst                        0 from the third ``pclk`` edge after
                                                                                 ``presetn`` falls
   ``fill_out_ctrl``, ``fill_out_data``              any                         Pass through, two cycles late
   ``scan_out``                                      any                         Chain outputs, no function in func mode
   ================================================  ==========================  ==============================================

Modes
-----

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1,
``clk`` and ``pclk`` driven at 10 ns by the tester). Every flop is a scan
flop. There are 32 chains. No chain mixes clock domains (chain 31 is the pclk
domain), and no chain ends on the first stage of a synchronizer. While
``scan_en`` is high every clock gate is open through its SE pin and every
SRAM chip enable is low.

Clock gating
============

Clock gates stand at four levels. The block gate ``u_block_gate`` sits at the
root beside the ``clk`` pin. Each unit has its own gate on the block clock.
Each stream engine and each lookahead queue has one more. Every macro has its
own gate inside its wrapper. The issue arbiter's filter valid bits, in groups
of 32, and each event counter also have a gate of their own in the RTL.
Synthesis adds register-level gates below these.

The block gate opens while any unit is busy, a trigger is in the input
register, an APB request has been seen, an AXI transaction is outstanding or
a stream is active. Each unit keeps a busy flag in a flop on the block clock,
set a cycle ahead from its own state and from the flops of other units that
can give it work, and the block gate opens on these flags. A unit gate opens
only for work that is present in the current cycle. A fill buffer that waits
for its row, or a read or write that waits for its response, keeps the block
gate open but no unit gate.

Every block, unit, stream and queue gate enable is an OR of flop outputs,
because after clock tree synthesis these gates see the clock well ahead of
the registers. Every such enable is a function of the registered state of
the current cycle, so the edge after a trigger's acceptance already reaches
every unit it needs. Work that can arrive in a cycle without a flop that
announces it runs on the block clock instead. These registers are the AXI
master's read address channel, read data register, write response flags,
transfer counts and row landing count, the issue arbiter's grant stage and
event pulses, and the row cache's row requests, landing slots, tag mask,
merge stages of cycles 4 to 6, cycle-4 flags and event pulses. A lookahead
queue's gate sits on the block clock beside the match unit's gate and opens
while its stream is active, and register-level gates below it select the
entries that change.

Table 10 gives the terms of each unit gate enable besides the reset, the
sweep and, for the issue arbiter and the AXI master, the early reset.

.. table:: Table 10. Unit gate enables

   ================  ===================================================================================
   Unit              The gate opens for
   ================  ===================================================================================
   ``tpf_trigger``   Its busy flag, and while ``ready`` is low
   ``tpf_rowcache``  A trigger in cycle 1, 2 or 3, a row in a landing slot, a fill load or fill start
                     pulse, an eviction request, an eviction write response (``eb_valid``) and a
                     queued row update
   ``tpf_match``     A trigger in the match stage, a candidate set in cycle 4, a fill load or fill start
                     pulse, and its busy flag (a held fill start or a start event)
   ``tpf_logapp``    Its busy flag, a trigger in cycle 1 and a log write response
   ``tpf_issue``     An address in the read or check stage, the output queue or the write buffer, a
                     trigger to count, a bank clear and a FILTER_AGE write
   ``tpf_axi``       A read beat in the input register, a refill entry or chunk write, a log or
                     eviction write request, and a beat in the AW, W or write skid register
   ``tpf_regs``      A synchronized APB request, and the cycle after a request, an acknowledge, the
                     disarmed state or a sweep cycle
   ================  ===================================================================================

Every block, unit, stream and queue gate enable is forced high while the
synchronized reset or the sweep is active, and every gate is open while
``scan_en`` is high. The block gate and the gates of the issue arbiter and
the AXI master also open in the cycle before the reset, in which the port
registers clear. The macro gates follow their access enables in reset and
in the sweep, since the macros hold no reset state (the tag macros are
accessed in the sweep). A filter valid group gate opens in reset, for a
bank clear and for a write into the group, and a counter gate opens in
reset and for the counter's own event.

Two gates take their enable from a port. The trigger input register's gate,
on the raw clock, opens for a handshake and in reset, and the register holds
data only. Its valid flag is a flop with reset on the ungated clock, and the
block gate opens on it for cycle 1. The fill pipe's stage-1 data gate opens on ``fill_in_ctrl[0]`` and
its stage-2 data gate on stage 1's registered ``ctrl[0]``. The fill pipe's
control stages run on the ungated clock, and the fill pipe, the trigger input
register, the reset synchronizers, the APB synchronizers and ``tpf_apb`` lie
outside the block gate.

Macro clock pins sit at the tree depth of their unit's registers, and clock
tree synthesis balances macro and register pins together.

Workloads
=========

Bench memory
------------

The testbench's memory is a byte-addressed memory, zero at the start and
reset with ``rst_n`` as ARESETn. In the three workloads it answers every read
with its first beat 100 cycles after the AR handshake and the beats of a
burst on consecutive cycles, returns each write response 100 cycles after the
last W beat, keeps its ready signals high and answers in request order.

Before reset ends the bench preloads the memory for each stream k used:

* log entries {hit 0, H_k(i)} at positions 32,768 + 2,048k + i for
  i = 0 to 2,047,
* the index row of X_k = H_k(0), with trigger sig(X_k) and successor 0
  {ptr 32,768 + 2,048k + 1, sig(H_k(1))}.

Here A(n) = 0x5A0000 + ((40503 n) mod 65536), and with the reset values of
the registers (INDEX_SIZE 16, LOG_SIZE 16) the row index of A(n) is
(40503 n) mod 65536. The partial load and the idle run use the history
H_k(i) = A(2048k + i), in which every address has its own row index, so
every trigger of the partial load misses the row cache. The full load uses
H_k(i) = A(2080k + (i mod 32)), a history of 32 lines that repeats. Its 256
lines lie in 256 different sets, so the row of each full-load trigger stays
in the row cache once it has been fetched.

For each stream k in turn the bench then offers X_k and, two cycles later,
Y_k = H_k(1), both with ``trig_hit`` 0, and waits for the first
prefetch of the new stream. X_k misses, Y_k's update merges into the fill
buffer and the landing row starts the stream at position
32,768 + 2,048k + 2 with skip 0.

In the full and partial loads the bench writes RETIRE = 4,096 after the
sweep, before the first start. Each start takes about 220 cycles, so with the
reset value of 256 the first streams would retire before the load begins.

The bench's L2 owes one fill beat for each accepted trigger and each prefetch
handshake, and drives one owed beat per cycle at most, with random data and
``fill_in_ctrl[0]`` set. ``pf_ready`` is high throughout.

Full load (test=workload)
-------------------------

Before the first start the bench also writes FILTER_AGE = 32. Each filter
bank is then cleared every 64 triggers, so a line that returns 128 triggers
later with the repeating history passes the filter again.

After eight streams have started, a trigger is offered every other cycle. The
triggers rotate over the eight streams, and each is the second-oldest
prefetch of its stream that no trigger has confirmed yet, with ``trig_hit``
1. It therefore matches slot 1 and advances its stream by two, and the issue
port is saturated. If a stream has fewer than two unconfirmed prefetches the
slot is left empty.

The triggers of the first cycles miss the row cache and fetch their rows, of
which only about one in six finds a free fill buffer. The window is
therefore 4,000 cycles from 3,000 cycles after the first full-load trigger,
when every trigger row is on chip. In the window each trigger reads its row
in the row cache and the update of its predecessor's row is written back, so
the row data macros see a read and a write every two cycles while the
streams replay. The run fails on a row miss from 80 cycles before the window
to its end (ROW_MISSES read over APB at both points) and on a row read or an
eviction in the window. It prints these figures:

.. table:: Table 11. Workload figures

   ==========================================  =============================================================  ===========
   Figure line                                 Meaning                                                        Target
   ==========================================  =============================================================  ===========
   ``FIGURE prefetches_per_kcycle N``          Prefetch handshakes per 1,000 cycles in the window             1000
   ``FIGURE triggers_per_kcycle N``            Triggers accepted per 1,000 cycles in the window               500
   ``FIGURE stream_gap_excess N``              Longest interval between two prefetches of one stream in the   0 or less
                                               window, less the number of active streams
   ==========================================  =============================================================  ===========

An interval that is still open when the window closes counts up to the
close, so that a stream that stops issuing is seen. The active streams are
those that issue in the window, and the run fails unless every started
stream is among them. It also fails when a figure misses its target.

In the full and partial loads every started stream is expected to keep an
address ready, so N of the issue spacing equals the number of started
streams. These runs fail when a stream issues twice in the window within
fewer cycles than that. A stream whose head runs empty therefore fails the
run, although the spacing rule alone would allow the shorter interval.

Partial load (test=partial)
---------------------------

Two streams (k = 0 and 1) are started as above. A trigger is then offered
every eighth cycle, alternating between the two streams, each the
second-oldest unconfirmed prefetch of its stream with ``trig_hit`` 1. The
window is 4,000 cycles from 1,000 cycles after the first partial-load
trigger.

Idle (test=idle)
----------------

The memory holds the partial load's history for k = 0 and 1. After the
sweep the clock runs with no trigger, no APB access and no fill beat for
5,000 cycles, and the window is cycles 1,000 to 5,000 of that period. The
run then offers X_0 and Y_0 two cycles apart and checks the
stream that they start as any other traffic. Once that stream has retired
and another 1,000 cycles have passed without traffic, X_1 and Y_1 follow, and
their stream must take engine 0.

Power figures
-------------

Each workload run prints the start and end of its window as
``FIGURE window_start_ns`` and ``FIGURE window_end_ns``. Standard-cell power
is total power less macro power, at the sign-off power corner (typical), from
the final netlist with extracted parasitics and the netlist simulation of the
window. Idle must be at most 15% and partial load at most 40% of full load.
No SRAM chip enable may be asserted in a cycle without an access in any of
the three windows.

Floorplan and supply
====================

Outline
-------

The die is a rectangle at 1.6:1, long side east-west, fixed at RTL freeze.
The core is sized then to 62% utilization, counted as placed standard-cell
area (taps in, fill out) plus macro area over core area. Section 17 gives the
first estimate, 254 um by 159 um. Coordinates below are core coordinates with
the origin at the south-west corner.

Regions
-------

Table 12 places the regions along the data flow. At RTL freeze the cells of
no region may fill more than 65% of its free area (area less macros and
halos) once the placed cell area is raised by 15% for clock tree, repair and
hold buffering.

.. table:: Table 12. Regions

   ===============  =================================  ===========================================================
   Region           Place                              Contents
   ===============  =================================  ===========================================================
   West strip       x < 45 um                          AXI master, refill buffers, log appender and its two macros,
                                                       registers (north part). Fill stage 1 (south part)
   Row-data field   y < 86 um, 45 um to 238.76 um      Eight row-data macros flush with the south edge in four
                                                       facing pairs: ways 0 and 1 low, ways 2 and 3 low, ways 0 and
                                                       1 high, ways 2 and 3 high. Pins face a 15 um channel that
                                                       holds the first way-mux level
   Row logic        above the field centre             Second mux level, row register, write register, candidate decode
   Tags, trigger    north centre                       Trigger unit by the ``trig_*`` pins, four tag macros below it
   Match cluster    centre of the north band           Match unit with every lookahead queue, comparators, picker
   Streams          around the match cluster           Chunk macros and stream engines
   Issue            north-east                         Issue arbiter and filter macros by the ``pf_*`` pins
   East strip       x > 238.76 um                      Fill stage 2 by the ``fill_out_*`` pins
   ===============  =================================  ===========================================================

The fill pipe's registers are named ``stage1_*`` and ``stage2_*``, so that
the floorplan places stage 1 in the west strip and stage 2 in the east strip
by name.

Macro field and channels
------------------------

The row-data macros have their pins on one long edge (on M4). In each pair
the western macro is mirrored so that both pin edges face the pair's 15 um
channel, and pairs abut back to back. The macros block M1 to M4 only. The
first mux level in each channel reduces 256 bits to 128, and the 512 bits
rise on M7 to the row logic above the field. The shared write data (128 bits
per pair) comes down the same way.

Pins
----

Table 13 gives the pin edges.

.. table:: Table 13. Pin edges

   ======================================================  ==============================  =======================
   Ports                                                   Edge                            Layer
   ======================================================  ==============================  =======================
   ``trig_*``                                              North, above the trigger unit   M5
   ``pf_*``                                                North, north-east part          M5
   ``apb_*``, ``clk``, ``rst_n``, ``pclk``, ``presetn``    North, west part                M5
   ``axi_*``                                               West, y > 86 um                 M4 and M6, alternating
   ``fill_in_*``                                           West, y < 86 um                 M6
   ``fill_out_*``                                          East, same heights as input     M6
   ``scan_en``, ``scan_in``, ``scan_out``                  South, x < 45 um                M5
   ======================================================  ==============================  =======================

Fill input bit i and fill output bit i stand at the same height, so each bit
runs straight west to east on M6 over the field.

Routing layers and supply
-------------------------

Signals route on M1 to M7. M6 over the field is kept for the fill bus and M7
carries the row data vertically, so the two do not compete. M8 and M9 carry
only VDD and VSS.

The bumps of both rails lie on one array with a 50 um pitch, centred on the
die. The array takes as many columns and rows as have their whole 16 um pad
on the die, which on the frozen outline gives six columns at
x = 8.542 + 50i and four rows at y = 9.375 + 50j (i = 0 to 5, j = 0 to 3).
The rails alternate along rows and columns, and a bump with i + j even is
VDD, so each rail has 12 bumps and the four nearest neighbours of every bump
belong to the other rail. Six M8 straps run under each bump row and five M9
straps under each bump column, 1.6 um wide on a 4 um pitch, VDD and VSS
alternating. The first M9 strap of a column takes the rail of its south
bump, so a bump feeds three or two straps of its own rail. The grid steps
down through M7, M6 and M5 to the followpin rails and to grids on M5 over
each macro. Each bump feeds the grid over its footprint.

Between the bump lines the upper layers form a mesh. One M8 pair runs
midway between neighbouring rows and two M9 pairs run between neighbouring
columns, at a third and two thirds of the spacing, so that no cell is more
than about 9 um from an M8 strap of each rail. Row pieces shorter than
16 um between macros that stand side by side (the gaps between chunk
macros and the pair channels) get extra M5 pairs
halfway between the regular 5.4 um straps, because a thin rail piece fed
from one via stack gave the worst drop of the block (run 18, 17.6 mV on
VSS between two chunk macros).

Derived sizes and margins
=========================

Macro area and outline
----------------------

Table 14 derives the macro area from the LEF sizes.

.. table:: Table 14. Macro area

   ==================  =====  ==============  ===========
   Macro               Count  Size (um)       Area (um2)
   ==================  =====  ==============  ===========
   fakeram_256x128     8      16.72 x 84.0    11,235.8
   fakeram7_256x32     4      8.36 x 42.0     1,404.5
   fakeregfile_32x46   8      6.08 x 16.8     817.2
   fakeregfile_64x64   2      8.36 x 28.0     468.2
   fakeram7_256x34     2      8.93 x 42.0     750.1
   Total               24                     14,676
   ==================  =====  ==============  ===========

With an estimated 10,400 um2 of standard cells, the core area at 62% is
(14,676 + 10,400) / 0.62 = 40,445 um2. At 1.6:1 that is 254 um by 159 um.
The figure is an estimate until the synthesis run at RTL freeze.

The row-data field takes four pairs of 2 x 16.72 + 15 = 48.44 um, so it is
193.76 um wide and runs from x = 45 um to 238.76 um. With the 15 um east
strip the core must be at least 253.76 um wide, which the 254 um outline
meets with 0.24 um to spare. The field is 86 um tall (84 um macros and a
2 um halo), which leaves a north band of 73 um.

The fill bus has 592 bits. On every second M6 track (0.128 um pitch) it takes
75.8 um of the field's height, within the 84 um of the macros. Each pair
offers 757 M7 tracks (48.44 um at 0.064 um) for its 128 read bits, 128 write
bits and about 20 controls, a third of them.

Throughput
----------

At full load each of the eight streams issues once every eight cycles, so it
uses one log line every 64 cycles. A line's round trip is about 111 cycles
(100 cycles of latency, two beats and eight cycles into the chunk), so a
stream needs 111 / 64 = 1.7 lines in flight against the four allowed, and
keeps about two lines (18 entries, about 144 cycles) buffered against
latency spread. Four lines in flight sustain this rate up to a read latency
of about 245 cycles. A single stream alone is limited to 32 entries per round
trip, one prefetch in about 3.5 cycles at 100 cycles, so one prefetch per
cycle needs at least four active streams.

Each stream receives a trigger every 16 cycles that pops two entries, so its
confirmations also allow one issue every eight cycles. After the starts
every lookahead queue holds D = 16 entries, and from then on each stream is
held by its credit and receives its two credits at once. The spacing of the
issue arbiter (Section 10) with N = 8 then places the two grants eight cycles
apart, so each stream is granted every eight cycles and the port still
carries one prefetch per cycle. The testbench run test=workload gives a
longest gap of 8 cycles and 1,000 prefetches per 1,000 cycles.

The AR channel carries 8 / 64 = 0.125 chunk reads per cycle and the R channel
0.25 chunk beats per cycle. In the first cycles of the full load, before
the rows are on chip, every trigger misses, but with eight fill buffers held
about 105 cycles each only about one miss in six allocates (eight of the 52
triggers in 104 cycles), and the eviction table limits write-backs to four
in flight. The other misses count in FILL_DROPS. Once the rows are on chip
every trigger reads its row in the row cache (Section 15.2). Log writes take
2 beats every 16 cycles.

Port budgets
------------

Budgets are input and output delays against the mean clock arrival at the
registers, in the functional mode. Table 15 gives the share left inside the
block after the 30 ps setup uncertainty.

.. table:: Table 15. Port budgets

   ===============  ==========  ================  ============================================
   Group            External    Inside the block  Path inside
   ===============  ==========  ================  ============================================
   Trigger          380 ps      542 ps            Pin to input register and to its gate enable
   Prefetch         380 ps      542 ps            Output register to pin
   AXI4             475 ps      447 ps            Registers at both ends, and ``rst_n`` to the
                                                  three valids through one gate (477 ps)
   Fill in          430 ps      492 ps            Pin to stage 1 and to its gate enable
   Fill out         430 ps      492 ps            Stage 2 to pin
   APB (10 ns)      4 ns        5.97 ns           Pin to pclk registers and back
   ===============  ==========  ================  ============================================

The two gates enabled from ports (trigger input and fill stage 1) see their
clock earlier than the registers behind them, so their enable paths have
less than the table's share, by the gate's insertion delay and setup. The
only path from one port to another is ``rst_n`` through the gates of the
three AXI valids, bounded by one ``clk`` period less the AXI output budget.
Fill stage 1 to stage 2 is a full 952 ps register path over about 200 um of
M6.

IR drop
-------

Static drop is linear in load current. The limit of 3% per rail at 1.25
times full load is therefore 3% / 1.25 = 2.4% at full load, which the
full-load window is held to (16.8 mV of the typical corner's 0.70 V).

Each macro counts at the requirement's estimate for an access every cycle:
4.0 mW for fakeram_256x128, 1.5 mW for fakeram7_256x32 and fakeram7_256x34,
and 1.2 mW for fakeregfile_32x46 and fakeregfile_64x64, 53 mW for the 24
macros. Sign-off adds ``macro_mw`` to each macro's own Liberty power, so
``macro_mw`` of each macro is its estimate less its Liberty power in the
full-load run, never below zero, taken for the instance of that macro with
the least Liberty power. The fakeram Liberty charges 2.69 pJ a cycle on its
clock pin (2.82 mW at 1.05 GHz when clocked every cycle) and the fakeregfile
Liberty twice that on its two clock pins (5.65 mW), so a register file
accessed in more than about a fifth of the cycles already counts above its
estimate and gets 0. A row-data macro gets at least 4.0 - 2.82 = 1.18 mW.

With 12 bumps per rail each bump carries P / (0.70 V x 12) at full-load power
P, 11.9 mA per 100 mW. The strap widths of M8 and M9 are set in the power grid
script and held to the limit by sign-off's ir check on the full-load window.
Every figure of this section rests on the typical-only fakeram Liberty and on
estimates, and none of them is a measured result.

Clock tree
==========

Structure
---------

The ``clk`` pin on the north edge drives one root buffer, and the tree
divides there into a gated and an ungated part. The block gate
``u_block_gate`` stands beside the pin and feeds every unit gate, the
lookahead queue gates of ``tpf_match`` and the flops on the block clock
(Section 14). Below each unit gate hang the stream gates, the macro
gates of the unit's macros and about 1,400 register-level gates that
synthesis adds for registers with a common load enable. The ungated part
feeds the fill pipe's control stages (32 flops), the fill pipe's stage-1 and
stage-2 data gates (576 flops each), the trigger input gate, the reset
synchronizer and the clock side of the APB synchronizers. ``pclk`` has its
own tree of 86 flops, which meets ``clk`` only at the synchronizers.

The block gate is held at the ``clk`` pin. Every other gate is placed
among its unit's cells, and a gate of a fenced unit (the row cache, the
west strip units and the fill pipe) is a member of its fence. The two fill
data gates stand in the fill column and the east strip with their flops,
so the fill pipe's 1,184 flops form branches of their own that the tree
builder balances against the gated part with buffers on the ungated trunk.
A macro gate drives only its macro's clock pin, so the macro clock pin is
a leaf of its unit's branch at the depth of the unit's registers.

Targets
-------

Table 16 gives the targets of the tree. The slew limit is sign-off's for
ASAP7. The skew limit counts every register and macro clock pin of ``clk``
at each corner and is derived below.

.. table:: Table 16. Clock tree targets

   ==========================================  ==========  ==============================================
   Figure                                      Limit       Where it is judged
   ==========================================  ==========  ==============================================
   Clock pin slew, typical corner              60 ps       Every register, macro and clock gate pin
   Skew of ``clk``, register and macro pins    50 ps       Slow, typical and fast corners, routed wires
   Insertion delay of ``clk``, slow corner     550 ps      Latest register or macro clock pin
   Port registers from the mean arrival        47.6 ps     Every corner (5% of the period)
   ==========================================  ==========  ==============================================

The skew limit follows from the setup and hold budgets. Setup loses the
full skew on a path from a late to an early register, so 50 ps takes 5.3%
of the 952 ps period beside the 30 ps of uncertainty. A tree no wider than
the window of the port registers (5% of the period, 47.6 ps) also keeps
every register within that window of the mean. At the fast corner the
tree's delays shrink to about 0.6 times, so 50 ps at the slow corner is
about 30 ps there. A flop-to-flop path of one gate has about 45 ps of
clock-to-output and gate delay at the fast corner, against the 30 ps of skew,
8 ps of hold uncertainty and up to 11 ps of hold time that it must exceed,
so such paths need little or no hold delay.

The insertion delay bounds the hold delay of the input ports. An input is
timed from the mean arrival at the early derate and captured at the late
derate, so the 5% derates on each side cost 10% of the insertion delay.
At 550 ps this is 55 ps at the slow corner and about 30 ps at the fast
corner, about two hold cells on each of the 900 data inputs.

Construction
------------

The tree builder takes BUFx12 and BUFx16f cells, a slew aim of 45 ps at the
slow corner on estimated wires (which gives about 35 ps at the typical
corner on the routed wires), a skew limit of 30 ps for its own balancing and
leaf clusters of at most 16 sinks within 30 um. A clock gate pin loads its
leaf four to twelve times as much as a flop (2.2 fF, or 5.9 fF on the
larger gates, against 0.5 fF), so leaves of clock gates need the larger
cell. Once the tree is built, a clock gate farther than 30 um from its leaf
buffer is moved to 20 um from it, which keeps its clock pin slew within the
limit and brings its branch up to 15 ps earlier. The placement fences are lifted while it
runs and put back afterwards, with each new tree cell joining the fence it
stands in. A builder that must keep out of the fences drives the fenced
leaves from outside, as far as 90 um away. Clock nets route on M4 to M7 and
are estimated on M5.

The builder balances the tree in its own model, which the routed wires do
not follow. Register-level gates that drive their flops directly come
about one buffer level early, and macro gates far from their macro come
late. The ECO stage therefore balances the routed tree on its extracted
wires at the slow corner before its repair rounds. Its reference is the
99th percentile of the flop arrivals, so that a few late flops cannot pull
the whole tree after them. In each of its first two rounds, every leaf net
whose sinks all arrive more than 40 ps before the reference, and which has
room for 10 ps more, takes a BUFx12 beside its driver. That leaves 10 ps
of the skew limit to the sinks above the reference. A register-level gate
with no gate below it, at most 32 sinks and a sink after the reference
takes the fastest of ICGx1 to ICGx5 on the extracted wires, and each tree
buffer below it the faster of BUFx12 and BUFx16f. The larger gates with
the 5.9 fF clock pin are not used there, because they slow the other
sinks of a shared leaf. In the first round, a macro clock pin that arrives
after the reference has its gate moved beside the pin when the gate
stands over 45 um from it, or beside the leaf buffer that drives the pin
when the gate stands over 10 um from that buffer.
