// ------------------------------------------------------------------
// tpf_match.sv
// Match unit: candidates, lookahead queues, picker
// ------------------------------------------------------------------

module tpf_match
  import tpf_pkg::*;
#(
  parameter int STREAMS = 8
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         sweep,
  input  logic                         scan_en,

  input  logic                         m_valid,
  input  logic [SIG_W-1:0]             m_sig,
  input  logic                         prefetch_en,
  input  logic [4:0]                   distance,
  input  logic [PTR_W-1:0]             log_mask,

  input  logic                         c4_valid,
  input  logic [3:0]                   c4_miss_fb,
  input  logic [SUCC_N-1:0]            c4_cand_valid,
  input  logic [SUCC_N-1:0][SIG_W-1:0] c4_cand_sig,
  input  logic [SUCC_N-1:0][PTR_W-1:0] c4_cand_ptr,

  input  logic                         fl_valid,
  input  logic [3:0]                   fl_fb,
  input  logic [SUCC_N-1:0]            fl_cand_valid,
  input  logic [SUCC_N-1:0][SIG_W-1:0] fl_cand_sig,
  input  logic [SUCC_N-1:0][PTR_W-1:0] fl_cand_ptr,

  input  logic                         fs_valid,
  input  logic [PTR_W-1:0]             fs_ptr,
  input  logic [SKIP_W-1:0]            fs_skip,

  input  logic                         push_valid,
  input  logic [3:0]                   push_stream,
  input  logic [SIG_W-1:0]             push_sig,

  input  logic [STREAMS-1:0]           stream_free,
  input  logic [STREAMS-1:0]           stream_active,
  input  logic [STREAMS-1:0]           stream_retire,

  output logic [STREAMS-1:0]           start,
  output logic [PTR_W-1:0]             start_ptr,
  output logic [SKIP_W-1:0]            start_skip,
  output logic [STREAMS-1:0]           confirm,
  output logic                         unmatched,
  output logic                         m_found,
  output logic [STREAMS-1:0]           credit,
  output logic                         ev_start,
  output logic                         ev_start_drop,
  output logic                         ev_start_overflow,
  output logic                         busy
);

  localparam int         SETS    = 3;
  localparam int         SET_NEW = 0;
  localparam int         SET_A   = 1;
  localparam int         SET_B   = 2;
  localparam int         WINDOW  = 4;
  localparam logic [3:0] NO_FB   = 4'hF;

  // ----------------------------------------------------------------
  // Unit clock gate
  // ----------------------------------------------------------------
  // The lookahead queues hang on their own gates beside this one, so
  // every term here is a flop of this unit or of the trigger unit and
  // the row cache.
  logic unit_clk;
  logic unit_enable;
  logic fill_start_valid;

  assign unit_enable = rst
                     | sweep
                     | m_valid
                     | c4_valid
                     | fl_valid
                     | fs_valid
                     | busy;

  tpf_clkgate u_unit_gate (
    .CLK  (clk),
    .EN   (unit_enable),
    .SE   (scan_en),
    .GCLK (unit_clk)
  );

  // ----------------------------------------------------------------
  // Candidate sets
  // ----------------------------------------------------------------
  // Sets are held as cand_new (loaded at E4), A and B. A fill load
  // follows its set through the shift that a trigger makes at E5. Each
  // pointer is kept as ptr + 1, the start position, so no add follows
  // the search.
  logic [SUCC_N-1:0]            cand_valid [SETS];
  logic [SUCC_N-1:0][SIG_W-1:0] cand_sig   [SETS];
  logic [SUCC_N-1:0][PTR_W-1:0] cand_ptr   [SETS];
  logic [3:0]                   cand_fb    [SETS];

  logic [SUCC_N-1:0]            loaded_valid [SETS];
  logic [SUCC_N-1:0][SIG_W-1:0] loaded_sig   [SETS];
  logic [SUCC_N-1:0][PTR_W-1:0] loaded_ptr   [SETS];
  logic [3:0]                   loaded_fb    [SETS];

  logic [SUCC_N-1:0][PTR_W-1:0] c4_next_ptr;
  logic [SUCC_N-1:0][PTR_W-1:0] fl_next_ptr;

  always_comb begin
    for (int j = 0; j < SUCC_N; j++) begin
      c4_next_ptr[j] = c4_cand_ptr[j] + PTR_W'(1);
      fl_next_ptr[j] = fl_cand_ptr[j] + PTR_W'(1);
    end
  end

  always_comb begin
    for (int i = 0; i < SETS; i++) begin
      if (fl_valid && fl_fb != NO_FB && cand_fb[i] == fl_fb) begin
        loaded_valid[i] = fl_cand_valid;
        loaded_sig[i]   = fl_cand_sig;
        loaded_ptr[i]   = fl_next_ptr;
        loaded_fb[i]    = NO_FB;
      end else begin
        loaded_valid[i] = cand_valid[i];
        loaded_sig[i]   = cand_sig[i];
        loaded_ptr[i]   = cand_ptr[i];
        loaded_fb[i]    = cand_fb[i];
      end
    end
  end

  // Valid bits and fill-buffer tags
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      for (int i = 0; i < SETS; i++) begin
        cand_valid[i] <= '0;
        cand_fb[i]    <= NO_FB;
      end
    end else begin
      if (c4_valid) begin
        cand_valid[SET_NEW] <= c4_cand_valid;
        cand_fb[SET_NEW]    <= c4_miss_fb;
      end else if (m_valid) begin
        cand_valid[SET_NEW] <= '0;
        cand_fb[SET_NEW]    <= NO_FB;
      end else begin
        cand_valid[SET_NEW] <= loaded_valid[SET_NEW];
        cand_fb[SET_NEW]    <= loaded_fb[SET_NEW];
      end

      if (m_valid) begin
        cand_valid[SET_A] <= loaded_valid[SET_NEW];
        cand_fb[SET_A]    <= loaded_fb[SET_NEW];
        cand_valid[SET_B] <= loaded_valid[SET_A];
        cand_fb[SET_B]    <= loaded_fb[SET_A];
      end else begin
        cand_valid[SET_A] <= loaded_valid[SET_A];
        cand_fb[SET_A]    <= loaded_fb[SET_A];
        cand_valid[SET_B] <= loaded_valid[SET_B];
        cand_fb[SET_B]    <= loaded_fb[SET_B];
      end
    end
  end

  // Signatures and pointers, qualified by the valid bits
  always_ff @(posedge unit_clk) begin
    if (c4_valid) begin
      cand_sig[SET_NEW] <= c4_cand_sig;
      cand_ptr[SET_NEW] <= c4_next_ptr;
    end else begin
      cand_sig[SET_NEW] <= loaded_sig[SET_NEW];
      cand_ptr[SET_NEW] <= loaded_ptr[SET_NEW];
    end

    if (m_valid) begin
      cand_sig[SET_A] <= loaded_sig[SET_NEW];
      cand_ptr[SET_A] <= loaded_ptr[SET_NEW];
      cand_sig[SET_B] <= loaded_sig[SET_A];
      cand_ptr[SET_B] <= loaded_ptr[SET_A];
    end else begin
      cand_sig[SET_A] <= loaded_sig[SET_A];
      cand_ptr[SET_A] <= loaded_ptr[SET_A];
      cand_sig[SET_B] <= loaded_sig[SET_B];
      cand_ptr[SET_B] <= loaded_ptr[SET_B];
    end
  end

  // ----------------------------------------------------------------
  // Lookahead queues
  // ----------------------------------------------------------------
  logic [STREAMS-1:0][WINDOW-1:0]  slot_hit;
  logic [STREAMS-1:0]              stream_hit;
  logic [STREAMS-1:0]              winner;
  logic [LQ_DEPTH-1:0]             distance_select;

  // Credit threshold, occupancy below distance
  always_comb begin
    for (int k = 0; k < LQ_DEPTH; k++) begin
      distance_select[k] = (distance == 5'(k + 1));
    end
  end

  // Lowest stream wins. The lower-stream term is one flat OR of slot
  // hits rather than a chain of stream ORs, since it closes the loop.
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      logic lower_hit;
      lower_hit = 1'b0;
      for (int t = 0; t < s; t++) begin
        lower_hit = lower_hit | (|slot_hit[t]);
      end
      winner[s] = stream_hit[s] & ~lower_hit;
    end
  end

  assign confirm   = winner;
  assign unmatched = m_valid & ~(|stream_hit);

  // A granted address reaches its queue a cycle after the grant, from
  // the issue arbiter's read stage. Until it is written it stands at
  // the tail as a pending push, which the window compare and the credit
  // count as an entry, so a queue behaves as if written at the grant.
  logic                push_match;
  logic [LQ_DEPTH-1:0] distance_below;

  assign push_match = push_valid & (push_sig == m_sig);

  always_comb begin
    for (int k = 0; k < LQ_DEPTH; k++) begin
      distance_below[k] = (distance == 5'(k + 2));
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_queue
    logic [LQ_DEPTH-1:0][SIG_W-1:0] queue_entry;
    logic [LQ_DEPTH-1:0]            queue_valid;
    logic                           queue_clk;
    logic                           queue_enable;
    logic                           push_here;
    logic [LQ_DEPTH-1:0]            tail;
    logic [LQ_DEPTH-1:0][SIG_W-1:0] pushed_entry;
    logic [LQ_DEPTH-1:0]            pushed_valid;
    logic [WINDOW-1:0]              first_hit;
    logic [LQ_DEPTH-1:0][SIG_W-1:0] shifted_entry;
    logic [LQ_DEPTH-1:0]            shifted_valid;
    logic [LQ_DEPTH-1:0][SIG_W-1:0] next_entry;
    logic [LQ_DEPTH-1:0]            next_valid;
    logic [LQ_DEPTH-1:0]            entry_load;

    assign push_here = push_valid & (push_stream == 4'(s));

    // First free entry
    always_comb begin
      for (int k = 0; k < LQ_DEPTH; k++) begin
        if (k == 0) begin
          tail[k] = ~queue_valid[k];
        end else begin
          tail[k] = ~queue_valid[k] & queue_valid[k-1];
        end
      end
    end

    // Window compare, the pending push included
    for (genvar j = 0; j < WINDOW; j++) begin : g_slot
      assign slot_hit[s][j] = ((queue_valid[j] & (queue_entry[j] == m_sig))
                               | (push_here & tail[j] & push_match))
                            & ~stream_retire[s];
    end

    assign stream_hit[s] = m_valid & (|slot_hit[s]);

    // Open while the stream is active: every push, pop and clear falls
    // in such a cycle, and the registers below keep their own enables.
    assign queue_enable = rst
                        | sweep
                        | stream_active[s];

    tpf_clkgate u_lq_gate (
      .CLK  (clk),
      .EN   (queue_enable),
      .SE   (scan_en),
      .GCLK (queue_clk)
    );

    // Push lands at the first free entry, before the pop shift
    always_comb begin
      for (int k = 0; k < LQ_DEPTH; k++) begin
        pushed_valid[k] = queue_valid[k] | (push_here & tail[k]);
        if (push_here && tail[k]) begin
          pushed_entry[k] = push_sig;
        end else begin
          pushed_entry[k] = queue_entry[k];
        end
      end
    end

    // Own first hit as a one-hot pop count
    always_comb begin
      logic earlier_hit;
      earlier_hit = 1'b0;
      for (int j = 0; j < WINDOW; j++) begin
        first_hit[j] = slot_hit[s][j] & ~earlier_hit;
        earlier_hit  = earlier_hit | slot_hit[s][j];
      end
    end

    // The shift by the own first hit is built without the winner, which
    // arrives last and only picks between shifted and unshifted entries.
    always_comb begin
      for (int k = 0; k < LQ_DEPTH; k++) begin
        shifted_entry[k] = '0;
        shifted_valid[k] = 1'b0;
        for (int j = 0; j < WINDOW; j++) begin
          if (k + j + 1 < LQ_DEPTH) begin
            shifted_entry[k] = shifted_entry[k] | (pushed_entry[k + j + 1] & {SIG_W{first_hit[j]}});
            shifted_valid[k] = shifted_valid[k] | (pushed_valid[k + j + 1] & first_hit[j]);
          end
        end
      end
    end

    // Pop by the winner, retire clears. An entry loads only on a pop or
    // on its own push, so the winner, which arrives last, drives one
    // enable and one select per entry rather than every entry bit.
    always_comb begin
      for (int k = 0; k < LQ_DEPTH; k++) begin
        entry_load[k] = winner[s] | (push_here & tail[k]);
        if (push_here && tail[k] && !winner[s]) begin
          next_entry[k] = push_sig;
        end else begin
          next_entry[k] = shifted_entry[k];
        end
        if (winner[s]) begin
          next_valid[k] = shifted_valid[k];
        end else begin
          next_valid[k] = pushed_valid[k] & ~stream_retire[s];
        end
      end
    end

    // A start needs no clear of its own, because a stream becomes free
    // only after the retire that emptied its queue.
    always_ff @(posedge queue_clk) begin
      if (rst) begin
        queue_valid <= '0;
      end else begin
        queue_valid <= next_valid;
      end
    end

    always_ff @(posedge queue_clk) begin
      for (int k = 0; k < LQ_DEPTH; k++) begin
        if (entry_load[k]) begin
          queue_entry[k] <= next_entry[k];
        end
      end
    end

    // Occupancy below distance, a pending push counted
    assign credit[s] = ~(|(queue_valid & distance_select))
                     & ~(push_here & (|(queue_valid & distance_below)));
  end

  // ----------------------------------------------------------------
  // Candidate search
  // ----------------------------------------------------------------
  localparam int CANDS = 2 * SUCC_N;

  logic [CANDS-1:0]            search_valid;
  logic [CANDS-1:0][SIG_W-1:0] search_sig;
  logic [CANDS-1:0][PTR_W-1:0] search_ptr;
  logic [CANDS-1:0]            search_hit;
  logic [CANDS-1:0]            search_first;
  logic                        search_found;
  logic [PTR_W-1:0]            found_ptr;

  // Set A ahead of set B, slot 0 first
  always_comb begin
    for (int i = 0; i < SUCC_N; i++) begin
      search_valid[i]          = cand_valid[SET_A][i];
      search_sig[i]            = cand_sig[SET_A][i];
      search_ptr[i]            = cand_ptr[SET_A][i];
      search_valid[SUCC_N + i] = cand_valid[SET_B][i];
      search_sig[SUCC_N + i]   = cand_sig[SET_B][i];
      search_ptr[SUCC_N + i]   = cand_ptr[SET_B][i];
    end
  end

  always_comb begin
    logic earlier_hit;
    earlier_hit = 1'b0;
    found_ptr   = '0;
    for (int i = 0; i < CANDS; i++) begin
      search_hit[i]   = search_valid[i] & (search_sig[i] == m_sig);
      search_first[i] = search_hit[i] & ~earlier_hit;
      earlier_hit     = earlier_hit | search_hit[i];
      found_ptr       = found_ptr | (search_ptr[i] & {PTR_W{search_first[i]}});
    end
    search_found = earlier_hit;
  end

  // Outcome of the match stage for the row cache, a cycle later: a
  // stream hit or a matching candidate, whether or not a stream starts
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      m_found <= 1'b0;
    end else begin
      m_found <= m_valid & ((|stream_hit) | search_found);
    end
  end

  // ----------------------------------------------------------------
  // Stream start
  // ----------------------------------------------------------------
  // The start is registered, so an engine sees it a cycle after the
  // match and leaves the free state at the edge after that. An engine
  // started at the last edge is therefore not counted as free.
  logic [PTR_W-1:0]   fill_start_ptr;
  logic [SKIP_W-1:0]  fill_start_skip;
  logic               trigger_start;
  logic               fill_serve;
  logic               start_request;
  logic [STREAMS-1:0] engine_open;
  logic               engine_free;
  logic [STREAMS-1:0] lowest_free;
  logic               fill_overflow;
  logic [PTR_W-1:0]   next_ptr;
  logic [SKIP_W-1:0]  next_skip;

  assign trigger_start = m_valid
                       & prefetch_en
                       & ~(|stream_hit)
                       & search_found;

  assign fill_serve    = fill_start_valid & prefetch_en & ~trigger_start;
  assign start_request = trigger_start | fill_serve;
  assign engine_open   = stream_free & ~start;
  assign engine_free   = |engine_open;

  always_comb begin
    logic earlier_free;
    earlier_free = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      lowest_free[s] = engine_open[s] & ~earlier_free;
      earlier_free   = earlier_free | engine_open[s];
    end
  end

  always_comb begin
    if (trigger_start) begin
      next_ptr  = found_ptr & log_mask;
      next_skip = '0;
    end else begin
      next_ptr  = fill_start_ptr & log_mask;
      next_skip = fill_start_skip;
    end
  end

  // Fill-start register
  assign fill_overflow = fs_valid
                       & prefetch_en
                       & fill_start_valid
                       & ~fill_serve;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      fill_start_valid <= 1'b0;
    end else if (!prefetch_en) begin
      fill_start_valid <= 1'b0;
    end else if (fs_valid && (!fill_start_valid || fill_serve)) begin
      fill_start_valid <= 1'b1;
    end else if (fill_serve) begin
      fill_start_valid <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (fs_valid && (!fill_start_valid || fill_serve)) begin
      fill_start_ptr  <= fs_ptr;
      fill_start_skip <= fs_skip;
    end
  end

  // ----------------------------------------------------------------
  // Start and event registers
  // ----------------------------------------------------------------
  // Both drops count as start drops. They have separate pulses because
  // a trigger start without a free engine and a fill start that finds
  // the register full can fall in one cycle.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      start             <= '0;
      ev_start          <= 1'b0;
      ev_start_drop     <= 1'b0;
      ev_start_overflow <= 1'b0;
    end else begin
      start             <= lowest_free & {STREAMS{start_request}};
      ev_start          <= start_request & engine_free;
      ev_start_drop     <= start_request & ~engine_free;
      ev_start_overflow <= fill_overflow;
    end
  end

  // Pointer and skip, qualified by start
  always_ff @(posedge unit_clk) begin
    if (start_request) begin
      start_ptr  <= next_ptr;
      start_skip <= next_skip;
    end
  end

  assign busy = fill_start_valid
              | ev_start
              | ev_start_drop
              | ev_start_overflow;

endmodule
