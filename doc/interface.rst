=====================================
Zaurak-TPF Temporal Prefetcher
=====================================

---------
Interface
---------

.. sectnum::

Ports
=====

The block ``zaurak_tpf`` has the ports below. Direction is seen from the
block, and every port is a scalar or a packed vector. Outputs marked
registered come straight from a flop. The parameter ``STREAMS`` is 8 (4 to
10). The behaviour behind the ports is given in the Zaurak-TPF Temporal
Prefetcher Specification, which this document cites by section.

Table 1 gives the clocks, resets and scan ports.

.. table:: Table 1. Clocks, resets and scan

   ============  =====  =====  =====  ==========================================================
   Port          Dir    Width  Clock  Meaning
   ============  =====  =====  =====  ==========================================================
   ``clk``       in     1             Block clock, 1.05 GHz (952 ps)
   ``rst_n``     in     1      async  Clock-domain reset, active low, synchronized inside. It
                                      also gates the three AXI valids directly
   ``pclk``      in     1             APB clock, 100 MHz, asynchronous to ``clk``
   ``presetn``   in     1      async  pclk-domain reset, active low, synchronized inside
   ``scan_en``   in     1             1 in shift mode, held at 0 in func mode
   ``scan_in``   in     32            Scan chain inputs, chain 31 in the pclk domain
   ``scan_out``  out    32            Scan chain outputs (tied low before the chains are stitched)
   ============  =====  =====  =====  ==========================================================

Table 2 gives the trigger and prefetch ports on the north edge.

.. table:: Table 2. Trigger and prefetch

   ==============  =====  =====  =====  ===============================================================
   Port            Dir    Width  Clock  Meaning
   ==============  =====  =====  =====  ===============================================================
   ``trig_valid``  in     1      clk    A trigger is offered
   ``trig_ready``  out    1      clk    Registered. Low in reset, in the sweep and in the cycle after a
                                        handshake, high otherwise
   ``trig_addr``   in     46     clk    Line address of the trigger
   ``trig_hit``    in     1      clk    1: first hit on a prefetched line, 0: demand miss
   ``pf_valid``    out    1      clk    Registered. A prefetch is offered
   ``pf_ready``    in     1      clk    The L2 controller takes the prefetch
   ``pf_addr``     out    46     clk    Registered. Line address to prefetch
   ``pf_tag``      out    4      clk    Registered. Index of the stream engine that issued it
   ==============  =====  =====  =====  ===============================================================

Table 3 gives the APB ports on the north edge.

.. table:: Table 3. APB

   ================  =====  =====  =====  ==========================================
   Port              Dir    Width  Clock  Meaning
   ================  =====  =====  =====  ==========================================
   ``apb_psel``      in     1      pclk   APB3 select
   ``apb_penable``   in     1      pclk   APB3 enable
   ``apb_pwrite``    in     1      pclk   1: write
   ``apb_paddr``     in     12     pclk   Byte address, bits [1:0] ignored
   ``apb_pwdata``    in     32     pclk   Write data
   ``apb_prdata``    out    32     pclk   Read data, valid with ``apb_pready``
   ``apb_pready``    out    1      pclk   Registered. Access complete
   ``apb_pslverr``   out    1      pclk   Registered. Access failed, valid with ``apb_pready``
   ================  =====  =====  =====  ==========================================

Table 4 gives the AXI4 master ports on the west edge. All are in the ``clk``
domain.

.. table:: Table 4. AXI4 master

   =================  =====  =====  ==============================================================
   Port               Dir    Width  Meaning
   =================  =====  =====  ==============================================================
   ``axi_awvalid``    out    1      Write address valid
   ``axi_awready``    in     1      Write address ready
   ``axi_awid``       out    4      0: eviction, 1: log line
   ``axi_awaddr``     out    52     Byte address
   ``axi_awlen``      out    8      0 for an eviction (32 bytes), 1 for a log line (64 bytes)
   ``axi_awsize``     out    3      Always 5 (32 bytes)
   ``axi_awburst``    out    2      Always 1 (INCR)
   ``axi_wvalid``     out    1      Write data valid
   ``axi_wready``     in     1      Write data ready
   ``axi_wdata``      out    256    Write data
   ``axi_wstrb``      out    32     Always all ones
   ``axi_wlast``      out    1      Last beat of a burst
   ``axi_bvalid``     in     1      Write response valid
   ``axi_bready``     out    1      Low in reset, high otherwise
   ``axi_bid``        in     4      Write response ID
   ``axi_bresp``      in     2      Non-zero counts in AXI_ERRORS
   ``axi_arvalid``    out    1      Read address valid
   ``axi_arready``    in     1      Read address ready
   ``axi_arid``       out    4      0: row read, 1 + s: chunk read of stream s
   ``axi_araddr``     out    52     Byte address
   ``axi_arlen``      out    8      0 for a row read (32 bytes), 1 for a chunk read (64 bytes)
   ``axi_arsize``     out    3      Always 5
   ``axi_arburst``    out    2      Always 1
   ``axi_rvalid``     in     1      Read data valid
   ``axi_rready``     out    1      Registered. See Section 3
   ``axi_rid``        in     4      Read data ID
   ``axi_rdata``      in     256    Read data
   ``axi_rresp``      in     2      Non-zero counts in AXI_ERRORS, the data is still used
   ``axi_rlast``      in     1      Last beat of a burst
   =================  =====  =====  ==============================================================

Table 5 gives the fill bus ports. Fill in is on the west edge and fill out on
the east edge, bit for bit at the same height.

.. table:: Table 5. Fill bus

   =================  =====  =====  =====  ==============================================
   Port               Dir    Width  Clock  Meaning
   =================  =====  =====  =====  ==============================================
   ``fill_in_data``   in     576    clk    L2 fill data and ECC
   ``fill_in_ctrl``   in     16     clk    Fill control, bit 0 marks a beat
   ``fill_out_data``  out    576    clk    ``fill_in_data`` two cycles late, per beat
   ``fill_out_ctrl``  out    16     clk    ``fill_in_ctrl`` two cycles late
   =================  =====  =====  =====  ==============================================

Table 6 gives the edge, span and layers of every pin. The die is 267.084 um
wide (east to west) and 168.750 um tall, and spans are measured from its
south-west corner, along x on the north and south edges and along y on the
west and east edges. Every pin lies in its span and on one of its layers.
Fill output bit i stands at the height of fill input bit i. VDD and VSS have
no signal pins and are reached from the bumps over the block (Zaurak-TPF
Integration Notes, Section 8).

.. table:: Table 6. Pin edges

   ====================================  =====  =================  ======
   Ports                                 Edge   Span (um)          Layers
   ====================================  =====  =================  ======
   ``apb_*``, ``pclk``, ``presetn``      North  x 4.1 to 45.2      M5 M7
   ``trig_*``                            North  x 62.1 to 126.1    M5 M7
   ``clk``, ``rst_n``                    North  x 128.0 to 138.1   M5 M7
   ``pf_*``                              North  x 240.9 to 256.0   M5 M7
   ``axi_*``                             West   y 89.1 to 165.6    M4 M6
   ``fill_in_*``                         West   y 7.1 to 88.2      M6
   ``fill_out_*``                        East   y 7.1 to 88.2      M6
   ``scan_*``                            South  x 4.1 to 45.2      M5 M7
   ====================================  =====  =================  ======

Trigger and prefetch
====================

A trigger is taken at an edge where ``trig_valid`` and ``trig_ready`` are
both high, and ``trig_addr`` and ``trig_hit`` are sampled at that edge. The
block does not require ``trig_valid`` to stay high until the handshake.
Triggers are therefore at least two cycles apart. TRIGGERS counts every
handshake.

Once ``pf_valid`` is high it stays high, with ``pf_addr`` and ``pf_tag``
unchanged, until the edge at which ``pf_ready`` is high. PREFETCHES counts
every handshake. Prefetches leave in grant order. While ``pf_ready`` is high
and every stream with an address also has credit, one address is granted
every cycle (Specification, Section 10). ``pf_tag`` names
the engine, and an engine index is reused by a later stream, so the tag is
not a stream identity over time.

AXI4 master
===========

IDs, lengths and addresses
--------------------------

Table 7 gives every transaction the block issues.

.. table:: Table 7. AXI transactions

   ===========  ====  =====  ================================  =========================================
   Transaction  ID    Beats  Address                           Outstanding at most
   ===========  ====  =====  ================================  =========================================
   Row read     AR 0  1      INDEX_BASE + 32 r                 8 (one per fill buffer)
   Chunk read   AR    2      LOG_BASE + 64 L                   4 per stream
                1+s
   Eviction     AW 0  1      INDEX_BASE + 32 r                 4 (eviction table)
   Log line     AW 1  2      LOG_BASE + 64 L                   15, counted with the evictions
   ===========  ====  =====  ================================  =========================================

r is a row index (Specification, Section 5) and L a log line (Specification,
Section 4.3). Addresses wrap at 2^52. A row read or eviction is aligned to 32
bytes and a chunk read or log line to 64 bytes when the base registers are
(they always are, since their low bits read as zero).

Ordering rules
--------------

* Responses with one ID return in request order (AXI rule). The block accepts
  any order across IDs.
* A W beat is presented no earlier than the cycle in which the AW of its
  burst is presented, and it may be accepted before the AW handshake, as
  AXI4 allows. Bursts are never interleaved, and W data follows AW order.
* Reads are arbitrated round robin over the row cache and the streams, and
  writes round robin between evictions and log lines, at each burst.
* ``axi_rready`` is low in reset. Otherwise it falls only while the beat
  held in the block's R input register belongs to a stream whose refill
  buffer is full, or is a row beat (ID 0) and the two-entry row landing is
  full. ``axi_bready`` is high out of reset.
* ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` fall combinationally
  with ``rst_n`` and stay low until the sweep ends. Nothing is outstanding
  when the sweep ends, because the slave is reset by ``rst_n`` too.
* A row read of index r is not issued while an eviction to
  INDEX_BASE + 32 r has no write response.
* A chunk read of line L and the log write of line L are never outstanding
  together (Specification, Section 11). The AW of the log write is not
  presented from the AR of the read until the read's last beat has been
  accepted, and the AR of the read is not presented from the AW of the write
  until its write response has been accepted. A read requested before line L
  opened can be accepted while L is in a staging buffer, and it then returns
  the line as the memory held it before the write.
* Beats of a chunk read whose stream has retired are accepted and discarded.
  ARID 1 + s is not issued for a new stream on engine s until every read of
  the retired one has returned its last beat.
* A non-zero RRESP or BRESP counts in AXI_ERRORS and changes nothing else.

Fill bus
========

The fill pipe has two register stages and no reset, so beats pass through
any reset of the block. ``fill_out_ctrl`` equals ``fill_in_ctrl`` of two
cycles before in every cycle. Whenever ``fill_out_ctrl[0]`` is 1,
``fill_out_data`` equals ``fill_in_data`` of two cycles before. When it is 0
``fill_out_data`` is undefined. The block does not read the fill bus.

APB access
==========

The APB slave follows APB3. Every access takes at least one wait state, and
one that fails at once exactly one, unless it first waits for the pclk side to
leave its reset (Table 11). The pclk side captures ``apb_paddr``,
``apb_pwrite`` and ``apb_pwdata`` in the first cycle of an access that it
sees. If the synchronized ready status of the clock domain is high it raises
a request to the clock domain. The clock domain performs the access on a
request that it has seen rise after its own reset, then raises an
acknowledge with the read data and the error flag. The pclk side ends the
access with ``apb_pready``, drops the request and waits for the acknowledge
to fall before it raises the next one. The number of wait states of an access
that the clock domain performs is not fixed and verification must not rely on
it.

An access ends at once with ``apb_pslverr`` = 1 and no effect when the ready
status is low at its start, or when it falls while the access waits. The
ready status is low while the clock domain is in reset or in the sweep.

Register map
============

Table 8 gives every register and every field. Offsets are byte offsets from
the base of the block's APB window, which is 4 KiB (``apb_paddr`` [11:0]).
Bits outside the fields read as zero and ignore writes. A clamped field
stores and reads back the clamped value. No register has a read side
effect. A write completes with ``apb_prdata`` = 0.

.. table:: Table 8. Register map

   ======  ===============  =======  =============  ======  ===========  ==================================================
   Offset  Register         Bits     Field          Access  Reset        Effect
   ======  ===============  =======  =============  ======  ===========  ==================================================
   0x000   ID               [31:0]   id             RO      0x5A540001   Block identification
   0x004   CTRL             [0]      learn          RW      1            1: triggers are logged and look up and update
                                                                         rows. 0: triggers are still accepted and
                                                                         matched against the streams, but not logged,
                                                                         looked up or used for a row update. A
                                                                         trigger takes the value in its cycle 1
   \                        [1]      prefetch       RW      1            1: a candidate match or a fill may start a
                                                                         stream. 0: no stream starts, fill start
                                                                         requests are discarded without a count, and
                                                                         running streams go on until they retire
   0x008   STATUS           [0]      ready          RO      1            Clock domain out of reset and sweep. Reads 1,
                                                                         since no access completes otherwise
   \                        [25:16]  active         RO      0            Bit 16 + s is set while engine s is active, clear
                                                                         while it drains or is free. Bits at and above
                                                                         16 + STREAMS read 0
   0x00C   PARAM            [3:0]    streams        RO      STREAMS      Number of stream engines
   0x010   INDEX_BASE_LO    [31:5]   base           RW      0            Index table base, byte address bits [31:5]
   0x014   INDEX_BASE_HI    [19:0]   base           RW      0            Index table base, byte address bits [51:32]
   0x018   INDEX_SIZE       [4:0]    k              RW      16           Index table of 2^k rows, clamped to 8..24
   0x020   LOG_BASE_LO      [31:6]   base           RW      0            Log base, byte address bits [31:6]
   0x024   LOG_BASE_HI      [19:0]   base           RW      0x1          Log base, byte address bits [51:32]. The log is
                                                                         at 4 GiB after reset
   0x028   LOG_SIZE         [4:0]    m              RW      16           Log ring of 2^m entries, clamped to 6..24
   0x030   DISTANCE         [4:0]    d              RW      16           Unconfirmed addresses a stream may hold, clamped
                                                                         to 4..16. Acts from the cycle after the write
   0x034   RETIRE           [15:0]   cycles         RW      256          Cycles without a confirm before a stream
                                                                         retires, clamped to 16 or more. A stream loads
                                                                         it at its start and at each confirm
   0x038   FILTER_AGE       [15:0]   triggers       RW      512          Accepted triggers between two bank clears, 0:
                                                                         never. A write restarts the trigger count
   0x040   TRIGGERS         [31:0]   count          RO      0            Trigger handshakes
   0x044   PREFETCHES       [31:0]   count          RO      0            Prefetch handshakes
   0x048   FILTERED         [31:0]   count          RO      0            Granted addresses dropped by the filter
   0x04C   STARTS           [31:0]   count          RO      0            Streams started, by a trigger or by a fill
   0x050   RETIRES          [31:0]   count          RO      0            Streams retired, up to STREAMS in one cycle
   0x054   ROW_HITS         [31:0]   count          RO      0            Lookups that hit
   0x058   ROW_MISSES       [31:0]   count          RO      0            Lookups that missed or were pending
   0x05C   UPDATE_DROPS     [31:0]   count          RO      0            Row updates dropped (queue full, fill-buffer
                                                                         slot taken)
   0x060   FILL_DROPS       [31:0]   count          RO      0            Misses with no fill buffer, no eviction entry or
                                                                         no way
   0x064   LOG_DROPS        [31:0]   count          RO      0            Log entries dropped
   0x068   FILTER_DROPS     [31:0]   count          RO      0            Filter write-buffer entries dropped
   0x06C   AXI_ERRORS       [31:0]   count          RO      0            Non-zero RRESP or BRESP, up to two in one cycle
   0x070   START_DROPS      [31:0]   count          RO      0            Starts with no free engine and fill starts lost,
                                                                         up to two in one cycle
   ======  ===============  =======  =============  ======  ===========  ==================================================

Counters are 32 bits, count in the clock domain and wrap. An event is
counted two ``clk`` cycles after the cycle in which it happens, so a read
taken by the clock domain in the next cycle may not yet show it.
INDEX_BASE, INDEX_SIZE, LOG_BASE and LOG_SIZE are meant to be written while
CTRL is 0 and STATUS shows no active stream. A write at another time keeps
the block live and its AXI traffic legal, but which rows, log lines and
prefetches follow is not specified.

Table 9 gives the outcome of an access by the state of the block. It holds
for every register and for every unmapped offset. The clock domain is in
reset from the third ``clk`` edge after ``rst_n`` falls until the third edge
after it rises, and the sweep takes the next 256 cycles.

.. table:: Table 9. Access outcome by state

   ====================================  ========================================================
   State                                 Outcome of a read or write
   ====================================  ========================================================
   Normal operation, mapped offset       A write to an RW field takes effect as in Table 8 and a
                                         write to an RO register is ignored, both without error.
                                         A read returns the register
   Normal operation, unmapped offset     ``apb_pslverr`` = 1, read data 0, a write has no effect
   Clock domain in reset                 Ends at once with ``apb_pslverr`` = 1 and no effect.
                                         Every register holds its reset value
   Sweep after ``rst_n``                 Ends at once with ``apb_pslverr`` = 1 and no effect, so
                                         a register cannot change before the sweep ends
   pclk domain in reset                  The access is not answered until ``presetn`` rises and
                                         is then taken as a new access (Table 11)
   ====================================  ========================================================

Every register takes its reset value when the clock domain is reset, and
keeps its value through a reset of the pclk domain alone.

Requests that meet
==================

Table 10 gives the outcome wherever two requests can meet on one address or
resource, or states that the order is free. Section numbers refer to the
Zaurak-TPF Temporal Prefetcher Specification.

.. table:: Table 10. Outcomes where requests meet

   ==================================  =========================================================================
   Meeting                             Outcome
   ==================================  =========================================================================
   Row-data macro at one edge          One read (a trigger's E2) and one write per edge over all eight macros,
                                       never in the way being read. Writes go fill first, then the cycle-3
                                       update, then the oldest queued update (Section 7.4).
   Fill against the cycle-3 update     The fill writes. The update is queued, or dropped and counted in
                                       UPDATE_DROPS when both queue entries are taken.
   Newer update of a queued row        The newer update replaces the queue entry, since it was built from it.
   Fill and a pending update           The update held in the fill buffer is merged into the fetched row with
                                       the row-update rule, or replaces it when the fetched trigger signature
                                       differs from the owner. A second update for the same buffer is dropped
                                       and counted in UPDATE_DROPS.
   Fill landing with candidates        If the buffer holds the next trigger B's update and B's match stage found
                                       no stream hit and no matching candidate, the fetched successors are
                                       compared with sig(B) and a match starts a stream. If the buffer holds no
                                       update, they are loaded into every candidate set tagged with the buffer
                                       that the match unit still holds (Section 7.3).
   Fill landing and row register       If the newest trigger that has passed its cycle 3 missed on the buffer
                                       or was pending on it, the landed row also enters the row register, and
                                       the next trigger's update proceeds as for a hit. A trigger in cycle 3
                                       at the landing edge counts as the newest.
   Row bypass                          A lookup of P's row (same set and way, P a hit) takes P's updated row
                                       at E3, whether that update was written or queued.
   Queue bypass                        A lookup or a victim read of a set and way with a queued update takes
                                       the queued row. A victim read removes the queue entry.
   Two misses on one row               The second finds the occupied fill buffer, is pending and issues no
                                       read, allocation or tag write. ROW_MISSES counts both. If the first's
                                       landing is urgent and written at the second's E1, the second hits
                                       (ROW_HITS).
   Fill landing and triggers on        Waits for a trigger in cycle 2 and for a merge into its buffer up to
   its row                             the merging trigger's cycle 6. For its first 8 cycles at the head of the
                                       row landing it also waits for a cycle-1 lookup of its row, a cycle-3
                                       trigger pending on its buffer and a cycle-3 trigger whose update of its
                                       row is dropped. After that the lookup and the pending trigger hit the
                                       written row, and a dropped update stays counted in UPDATE_DROPS.
                                       Written at most 14 cycles after it reaches the head (Section 7.3).
   Eviction and read of one row        The row read waits in its fill buffer until the eviction's write
                                       response returns.
   Victim choice                       Never a way with an occupied fill buffer, never the way held in the row
                                       register. No way left: counted in FILL_DROPS.
   Log line and chunk read             A chunk read of a line and its log write are never outstanding together.
                                       No open line is requested (Section 11), and a log write waits while a
                                       stream has its line granted and its last entry not yet out of the
                                       refill buffer, also while the stream drains. While a write waits, entries
                                       that find staging full are dropped and counted in LOG_DROPS. A stream
                                       whose lines stay in staging waits and may retire.
   Log entry and busy staging buffer   The entry is dropped and counted in LOG_DROPS, the position does not
                                       advance, and the trigger's pointer is that position.
   Filter read and write on one bank   The read always has the bank. The write waits in the write buffer.
   Filter write buffer full            The oldest entry is dropped and counted in FILTER_DROPS, and a later
                                       grant of its line passes the filter.
   Filter duplicates                   A granted address that equals a write-buffer entry in all 46 bits, or
                                       whose bank, index and tag match a valid filter word, is dropped and
                                       counted in FILTERED. It is still pushed into its lookahead queue.
   Filter aging and a write            Every FILTER_AGE triggers one bank's valid bits clear, banks
                                       alternating from bank 0. A write into that bank at the same edge sets
                                       its bit. Write-buffer entries are kept.
   Trigger and several streams         The lowest-numbered stream with a hit wins, at its lowest slot. Only it
                                       pops and is confirmed.
   Trigger and several candidates      Set A before set B, slot 0 first. A stream hit wins over any
                                       candidate. Starts are not checked against running streams.
   Trigger start and fill start        The trigger start goes first. The fill start waits in its one-entry
                                       register, and a second one is counted in START_DROPS.
   Stream allocation                   The lowest free engine. A draining engine, and an engine started in the
                                       previous cycle, is not free. No free engine: counted in START_DROPS.
   Retirement and confirm              A confirm loads the idle timer at its E5. A confirm whose E5 comes
                                       RETIRE cycles after the previous one (or after the start) still wins,
                                       and otherwise the stream retires one edge later (Section 9.4).
   Retirement and a granted address    An address already granted is still sent with the old tag.
   Retirement and reads in flight      Their beats are discarded and the engine stays draining until the last
                                       one returns.
   Push and pop of a lookahead queue   Both apply in one cycle. A start or retirement clears the queue and wins
                                       over a push.
   Reads across IDs                    The order is free. Rows and chunks may return in any order against each
                                       other and against other streams.
   Writes and reads of one address     The block relies on no order between AR and AW except the two rules
                                       above (eviction before row read, and a chunk read and the log write of
                                       one line never outstanding together).
   ==================================  =========================================================================

APB crossing and resets
=======================

Table 11 gives the outcome of an APB access under each reset alone.

.. table:: Table 11. APB under each reset

   =====================================  ======================================================================
   Case                                   Outcome
   =====================================  ======================================================================
   ``rst_n`` alone, access in reset       An access that starts in reset or in the sweep ends at once with
                                          ``apb_pslverr`` = 1 and no effect.
   ``rst_n`` alone, during an access      Ends with ``apb_pslverr`` = 1 once the ready status falls, or normally
                                          if its acknowledge was seen first. A read that ends normally returns
                                          the value the register held when the clock domain took the access.
                                          Either way the registers hold their reset values after the reset. The
                                          clock domain ignores a request that is still high when its reset ends.
   First access after ``rst_n``           Ends with ``apb_pslverr`` = 1 until the ready status reaches the pclk
                                          side, two ``pclk`` edges after the sweep ends, and completes normally
                                          after that.
   ``presetn`` alone, no access           The clock domain, its registers and its traffic are unaffected.
                                          ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 from the
                                          third ``pclk`` edge after ``presetn`` falls.
   ``presetn`` alone, during an access    If the clock domain has taken the request it completes the access with
                                          the access's own address and data, so a write is done once or not at
                                          all and never with another access's data.
   ``presetn`` during the sweep           An access after the pclk reset finds the ready status low and ends at
                                          once with ``apb_pslverr`` = 1, so no request is raised and no
                                          acknowledge can be taken by a later access.
   First access after ``presetn``         An access seen while the pclk side is still in reset waits and is
                                          taken when it leaves reset. The ready and acknowledge synchronizers
                                          are not reset by ``presetn``, so the access completes normally once
                                          the acknowledge of any earlier access has fallen.
   =====================================  ======================================================================
