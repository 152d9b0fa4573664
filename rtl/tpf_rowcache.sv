// ------------------------------------------------------------------
// tpf_rowcache.sv
// Index-row cache: tags, row data, fills, evictions
// ------------------------------------------------------------------

module tpf_rowcache
  import tpf_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic                         t1_valid,
  input  logic [SIG_W-1:0]             t1_sig,
  input  logic [PTR_W-1:0]             t1_ptr,

  input  logic                         learn,
  input  logic [4:0]                   index_size,
  input  logic [51:5]                  index_base,
  input  logic [PTR_W-1:0]             log_mask,
  input  logic [PTR_W-1:0]             log_pos_now,
  input  logic                         m_found,

  output logic                         sweep,

  output logic                         c4_valid,
  output logic [3:0]                   c4_miss_fb,
  output logic [SUCC_N-1:0]            c4_cand_valid,
  output logic [SUCC_N-1:0][SIG_W-1:0] c4_cand_sig,
  output logic [SUCC_N-1:0][PTR_W-1:0] c4_cand_ptr,

  output logic                         fl_valid,
  output logic [3:0]                   fl_fb,
  output logic [SUCC_N-1:0]            fl_cand_valid,
  output logic [SUCC_N-1:0][SIG_W-1:0] fl_cand_sig,
  output logic [SUCC_N-1:0][PTR_W-1:0] fl_cand_ptr,

  output logic                         fs_valid,
  output logic [PTR_W-1:0]             fs_ptr,
  output logic [SKIP_W-1:0]            fs_skip,

  output logic                         rr_req,
  output logic [ADDR_W-1:0]            rr_addr,
  input  logic                         rr_gnt,

  input  logic                         rl_valid,
  input  logic [ROW_W-1:0]             rl_data,
  output logic                         rl_free,

  output logic                         ev_req,
  output logic [ADDR_W-1:0]            ev_addr,
  output logic [ROW_W-1:0]             ev_data,
  input  logic                         ev_gnt,
  input  logic                         eb_valid,

  output logic                         ev_hit,
  output logic                         ev_miss,
  output logic                         ev_update_drop,
  output logic                         ev_fill_drop,
  output logic                         busy
);

  localparam int         WAYS   = 4;
  localparam int         SLOTS  = 2;
  localparam int         QUEUE  = 2;
  localparam int         HALF_W = ROW_W / 2;
  localparam logic [3:0] NO_FB  = 4'hF;
  localparam int         URGENT = 8;

  // Row index as row_index() of the package gives it, with the tag mask
  // taken from a local register
  function automatic logic [IDX_W-1:0] index_of(input logic [SIG_W-1:0] sig,
                                                input logic [15:0]      mask);
    index_of = (sig[23:0] ^ {16'd0, sig[31:24]}) & {mask, 8'hFF};
  endfunction

  // Row update as row_update() of the package gives it, from signature
  // compares made a cycle ahead
  function automatic logic [ROW_W-1:0] update_of(input logic [ROW_W-1:0]  row,
                                                 input logic              owner_same,
                                                 input logic [SUCC_N-1:0] slot_same,
                                                 input logic [SIG_W-1:0]  owner,
                                                 input logic [SIG_W-1:0]  next_sig,
                                                 input logic [PTR_W-1:0]  next_ptr);
    logic [SUCC_W-1:0] kept [SUCC_N];
    int                count;
    for (int i = 0; i < SUCC_N; i++) begin
      kept[i] = '0;
    end
    kept[0] = make_succ(next_sig, next_ptr);
    count   = 1;
    if (owner_same) begin
      for (int i = 0; i < SUCC_N; i++) begin
        if (!slot_same[i] && count < SUCC_N) begin
          kept[count] = row_succ(row, i);
          count       = count + 1;
        end
      end
    end
    update_of = '0;
    update_of[SIG_W-1:0] = owner;
    for (int i = 0; i < SUCC_N; i++) begin
      update_of[SIG_W + SUCC_W*i +: SUCC_W] = kept[i];
    end
  endfunction

  // ================================================================
  // Clock and sweep
  // ================================================================

  logic unit_clk;
  logic unit_enable;
  logic sweep_active;
  logic [7:0] sweep_set;

  tpf_clkgate u_unit_gate (
    .CLK  (clk),
    .EN   (unit_enable),
    .SE   (scan_en),
    .GCLK (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      sweep_active <= 1'b1;
      sweep_set    <= 8'd0;
    end else if (sweep_active) begin
      sweep_set <= sweep_set + 8'd1;
      if (sweep_set == 8'hFF) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign sweep = sweep_active & ~rst;

  // Tag mask, registered because the index size would otherwise decode
  // in series with every index compare. A new size takes effect one
  // cycle after it is written, so the mask runs on the block clock.
  logic [15:0] index_mask;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      index_mask[b] <= (5'(b + 8) < index_size);
    end
  end

  // ================================================================
  // State shared by the stages
  // ================================================================

  // Fill buffers
  logic [FILLBUF_N-1:0]             fill_valid;
  logic [FILLBUF_N-1:0]             fill_requested;
  logic [FILLBUF_N-1:0]             fill_update_valid;
  logic [SIG_W-1:0]                 fill_sig        [FILLBUF_N];
  logic [1:0]                       fill_way        [FILLBUF_N];
  logic [EVICT_N-1:0]               fill_wait       [FILLBUF_N];
  logic [SIG_W-1:0]                 fill_update_sig [FILLBUF_N];
  logic [PTR_W-1:0]                 fill_update_ptr [FILLBUF_N];
  logic [FILLBUF_N-1:0]             fill_update_found;
  logic [IDX_W-1:0]                 fill_index      [FILLBUF_N];
  logic [7:0]                       fill_row_set    [FILLBUF_N];

  // Previous trigger: its row, or the fill buffer that holds it
  logic                             previous_valid;
  logic                             previous_hit;
  logic [2:0]                       previous_fb;
  logic [7:0]                       previous_set;
  logic [1:0]                       previous_way;
  logic [SIG_W-1:0]                 previous_sig;
  logic [ROW_W-1:0]                 row_reg;
  logic [SUCC_W-1:0]                row_reg_succ [SUCC_N];

  // Update queue
  logic [QUEUE-1:0]                 queue_valid;
  logic [7:0]                       queue_set [QUEUE];
  logic [1:0]                       queue_way [QUEUE];
  logic [ROW_W-1:0]                 queue_row [QUEUE];

  // Eviction table
  logic [EVICT_N-1:0]               evict_valid;
  logic [IDX_W-1:0]                 evict_index [EVICT_N];
  logic [1:0]                       evict_head;
  logic [1:0]                       evict_tail;

  // Row read order and landing slots
  logic [2:0]                       order_fb [FILLBUF_N];
  logic [2:0]                       order_head;
  logic [2:0]                       order_tail;
  logic [SLOTS-1:0]                 slot_valid;
  logic [2:0]                       slot_fb   [SLOTS];
  logic [ROW_W-1:0]                 slot_data [SLOTS];
  logic                             slot_head;
  logic                             slot_land;

  // Fill write: selected from registered state, done unless a cycle-1
  // lookup found its buffer
  logic                             fill_select;
  logic                             fill_go;
  logic                             fill_referred;
  logic [3:0]                       landing_age;
  logic                             landing_urgent;
  logic [FILLBUF_N-1:0]             landing_forced;
  logic                             own_landing;
  logic [2:0]                       fill_fb;
  logic [7:0]                       fill_set;
  logic [1:0]                       fill_target_way;
  logic [ROW_W-1:0]                 fill_row;

  // Merged update from one cycle before its match stage to one after
  logic [2:0]                       stage4_merge_fb;
  logic                             stage4_merge;
  logic [2:0]                       stage5_merge_fb;
  logic                             stage5_merge;
  logic [2:0]                       stage6_merge_fb;
  logic                             stage6_merge;

  for (genvar j = 0; j < SUCC_N; j++) begin : g_row_reg_succ
    assign row_reg_succ[j] = row_succ(row_reg, j);
  end

  // The set is the low byte of the row index, which no index size masks
  for (genvar i = 0; i < FILLBUF_N; i++) begin : g_fill_index
    assign fill_index[i]   = index_of(fill_sig[i], index_mask);
    assign fill_row_set[i] = fill_sig[i][7:0] ^ fill_sig[i][31:24];
  end

  // ================================================================
  // Cycle 1: index, duplicate check, tag read
  // ================================================================

  logic                 lookup_1;
  logic [IDX_W-1:0]     index_1;
  logic [7:0]           set_1;
  logic [FILLBUF_N-1:0] duplicate_1;
  logic                 pending_1;
  logic [2:0]           pending_fb_1;
  logic                 tag_read_1;

  assign lookup_1 = t1_valid & learn;
  assign index_1  = index_of(t1_sig, index_mask);
  assign set_1    = t1_sig[7:0] ^ t1_sig[31:24];

  always_comb begin
    pending_fb_1 = '0;
    for (int i = 0; i < FILLBUF_N; i++) begin
      duplicate_1[i] = fill_valid[i] & (fill_index[i] == index_1);
    end
    for (int i = FILLBUF_N - 1; i >= 0; i--) begin
      if (duplicate_1[i]) begin
        pending_fb_1 = 3'(i);
      end
    end
  end

  assign pending_1  = |(duplicate_1 & ~landing_forced);
  assign tag_read_1 = lookup_1 & ~pending_1;

  // ----------------------------------------------------------------
  // Stage 2 registers
  // ----------------------------------------------------------------
  logic             stage2_unlearned;
  logic             stage3_unlearned;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_unlearned <= 1'b0;
      stage3_unlearned <= 1'b0;
    end else begin
      stage2_unlearned <= t1_valid & ~learn;
      stage3_unlearned <= stage2_unlearned;
    end
  end

  logic             stage2_valid;
  logic             stage2_pending;
  logic [2:0]       stage2_pending_fb;
  logic             stage2_keep;
  logic [1:0]       stage2_keep_way;
  logic [SIG_W-1:0] stage2_sig;
  logic [PTR_W-1:0] stage2_ptr;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= lookup_1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (lookup_1) begin
      stage2_pending    <= pending_1;
      stage2_pending_fb <= pending_fb_1;
      stage2_sig        <= t1_sig;
      stage2_ptr        <= t1_ptr;
    end
  end

  // ================================================================
  // Cycle 2: tag compare, victim, allocation, data read
  // ================================================================

  logic [IDX_W-1:0] index_2;
  logic [7:0]       set_2;
  logic [15:0]      tag_2;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      tag_word [WAYS];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WAYS-1:0]  way_valid;
  logic [WAYS-1:0]  way_hit;
  logic [WAYS-1:0]  way_reserved;
  logic [WAYS-1:0]  way_open;
  logic             hit_2;
  logic [1:0]       hit_way_2;
  logic [1:0]       victim_count;
  logic [1:0]       victim_way;
  logic             victim_found;
  logic             victim_dirty;

  assign index_2 = index_of(stage2_sig, index_mask);
  assign set_2   = stage2_sig[7:0] ^ stage2_sig[31:24];
  assign tag_2   = index_2[23:8];

  // Tag compare
  always_comb begin
    hit_way_2 = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_valid[w] = tag_word[w][16];
      way_hit[w]   = way_valid[w] & (tag_word[w][15:0] == tag_2);
    end
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_hit[w]) begin
        hit_way_2 = 2'(w);
      end
    end
  end

  assign hit_2 = |way_hit;

  // Ways held for a fill in flight or for the previous trigger's update
  always_comb begin
    way_reserved = '0;
    for (int i = 0; i < FILLBUF_N; i++) begin
      if (fill_valid[i] && fill_row_set[i] == set_2) begin
        way_reserved[fill_way[i]] = 1'b1;
      end
    end
    if (stage2_keep) begin
      way_reserved[stage2_keep_way] = 1'b1;
    end
  end

  // Victim: an open way first, else round robin over unreserved ways
  assign way_open = ~way_valid & ~way_reserved;

  always_comb begin
    logic [1:0] way;
    victim_way   = victim_count;
    victim_found = 1'b0;
    for (int k = WAYS - 1; k >= 0; k--) begin
      way = victim_count + 2'(k);
      if (!way_reserved[way]) begin
        victim_way   = way;
        victim_found = 1'b1;
      end
    end
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_open[w]) begin
        victim_way = 2'(w);
      end
    end
  end

  assign victim_dirty = way_valid[victim_way];

  // Allocation
  logic                 miss_2;
  logic                 allocate_2;
  logic                 evict_2;
  logic                 drop_2;
  logic                 fill_free;
  logic [2:0]           fill_pick;
  logic                 evict_room;
  logic [EVICT_N-1:0]   evict_match_2;

  always_comb begin
    fill_pick = '0;
    for (int i = FILLBUF_N - 1; i >= 0; i--) begin
      if (!fill_valid[i]) begin
        fill_pick = 3'(i);
      end
    end
  end

  assign fill_free  = ~&fill_valid;
  assign evict_room = ~evict_valid[evict_tail] & ~ev_req;

  assign miss_2     = stage2_valid & ~stage2_pending & ~hit_2;
  assign allocate_2 = miss_2 & fill_free & victim_found & (~victim_dirty | evict_room);
  assign evict_2    = allocate_2 & victim_dirty;
  assign drop_2     = miss_2 & ~allocate_2;

  // A new row read waits for the write response of the same row
  always_comb begin
    for (int e = 0; e < EVICT_N; e++) begin
      evict_match_2[e] = evict_valid[e]
                       & (evict_index[e] == index_2)
                       & ~(eb_valid & (evict_head == 2'(e)));
    end
  end

  // Data read, skipped where a bypass supplies the row
  logic                  lookup_2;
  logic [1:0]            lookup_way_2;
  logic [WAYS-1:0]       update_bypass;
  logic [WAYS-1:0]       queue_bypass [QUEUE];
  logic [WAYS-1:0]       data_read;
  logic                  from_update_2;
  logic                  from_queue_2;
  logic                  queue_entry_2;

  assign lookup_2     = (stage2_valid & ~stage2_pending & hit_2) | evict_2;
  assign lookup_way_2 = hit_2 ? hit_way_2 : victim_way;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      update_bypass[w] = previous_valid
                       & previous_hit
                       & (previous_set == set_2)
                       & (previous_way == 2'(w));
      for (int e = 0; e < QUEUE; e++) begin
        queue_bypass[e][w] = queue_valid[e]
                           & (queue_set[e] == set_2)
                           & (queue_way[e] == 2'(w));
      end
      data_read[w] = lookup_2
                   & (lookup_way_2 == 2'(w))
                   & ~update_bypass[w]
                   & ~queue_bypass[0][w]
                   & ~queue_bypass[1][w];
    end
  end

  assign from_update_2 = update_bypass[lookup_way_2];
  assign from_queue_2  = queue_bypass[0][lookup_way_2] | queue_bypass[1][lookup_way_2];
  assign queue_entry_2 = queue_bypass[1][lookup_way_2];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      victim_count <= '0;
    end else if (evict_2) begin
      victim_count <= victim_count + 2'd1;
    end
  end

  // ----------------------------------------------------------------
  // Stage 3 registers
  // ----------------------------------------------------------------
  logic             stage3_valid;
  logic             stage3_hit;
  logic             stage3_buffered;
  logic [2:0]       stage3_fb;
  logic [1:0]       stage3_way;
  logic             stage3_evict;
  logic [15:0]      stage3_victim_tag;
  logic             stage3_from_update;
  logic             stage3_from_queue;
  logic             stage3_queue_entry;
  logic [SIG_W-1:0] stage3_sig;
  logic [PTR_W-1:0] stage3_ptr;
  logic [7:0]       set_3;
  logic              stage3_owner_same;
  logic [SUCC_N-1:0] stage3_slot_same;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
      stage3_evict <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_evict <= evict_2;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (stage2_valid) begin
      stage3_hit         <= ~stage2_pending & hit_2;
      stage3_buffered    <= stage2_pending | allocate_2;
      stage3_fb          <= stage2_pending ? stage2_pending_fb : fill_pick;
      stage3_way         <= lookup_way_2;
      stage3_victim_tag  <= tag_word[victim_way][15:0];
      stage3_from_update <= from_update_2;
      stage3_from_queue  <= from_queue_2;
      stage3_queue_entry <= queue_entry_2;
      stage3_sig         <= stage2_sig;
      stage3_ptr         <= stage2_ptr;
    end
  end

  // Compares for the cycle-3 update. The row register and the previous
  // signature cannot change at the end of cycle 2, because no trigger is
  // in cycle 3 then and no fill is written while a lookup is in cycle 2.
  always_ff @(posedge unit_clk) begin
    if (stage2_valid) begin
      stage3_owner_same <= row_trigger(row_reg) == previous_sig;
      for (int j = 0; j < SUCC_N; j++) begin
        stage3_slot_same[j] <= row_reg_succ[j][SIG_W-1:0] == stage2_sig;
      end
    end
  end

  assign set_3 = stage3_sig[7:0] ^ stage3_sig[31:24];

  // ================================================================
  // Cycle 3: way mux, row register, update of the previous row
  // ================================================================

  logic [HALF_W-1:0] rdata_low  [WAYS];
  logic [HALF_W-1:0] rdata_high [WAYS];

  // ----------------------------------------------------------------
  // Way mux, first level in the macro channels
  // ----------------------------------------------------------------
  logic [HALF_W-1:0] channel_low_01;
  logic [HALF_W-1:0] channel_low_23;
  logic [HALF_W-1:0] channel_high_01;
  logic [HALF_W-1:0] channel_high_23;

  always_comb begin : pair_low_01
    channel_low_01 = stage3_way[0] ? rdata_low[1] : rdata_low[0];
  end

  always_comb begin : pair_low_23
    channel_low_23 = stage3_way[0] ? rdata_low[3] : rdata_low[2];
  end

  always_comb begin : pair_high_01
    channel_high_01 = stage3_way[0] ? rdata_high[1] : rdata_high[0];
  end

  always_comb begin : pair_high_23
    channel_high_23 = stage3_way[0] ? rdata_high[3] : rdata_high[2];
  end

  // ----------------------------------------------------------------
  // Way mux, second level by the row register
  // ----------------------------------------------------------------
  logic [ROW_W-1:0] macro_row;

  always_comb begin : way_mux
    macro_row[HALF_W-1:0]     = stage3_way[1] ? channel_low_23  : channel_low_01;
    macro_row[ROW_W-1:HALF_W] = stage3_way[1] ? channel_high_23 : channel_high_01;
  end

  // ----------------------------------------------------------------
  // Update of the previous row
  // ----------------------------------------------------------------
  logic             update_3;
  logic             update_write;
  logic             update_buffer;
  logic             update_merge;
  logic             update_displaced;
  logic [ROW_W-1:0] updated_row;

  assign updated_row      = update_of(row_reg, stage3_owner_same, stage3_slot_same,
                                      previous_sig, stage3_sig, stage3_ptr);
  assign update_3         = stage3_valid & previous_valid;
  assign update_write     = update_3 & previous_hit;
  assign update_buffer    = update_3 & ~previous_hit;
  assign update_merge     = update_buffer & ~fill_update_valid[previous_fb];
  assign update_displaced = update_write & fill_select;

  // ----------------------------------------------------------------
  // Row source
  // ----------------------------------------------------------------
  logic [ROW_W-1:0] bypass_row;
  logic [ROW_W-1:0] row_in;

  assign bypass_row = stage3_from_update ? updated_row : queue_row[stage3_queue_entry];
  assign row_in     = (stage3_from_update | stage3_from_queue) ? bypass_row : macro_row;

  // ----------------------------------------------------------------
  // Previous-trigger context and row register
  // ----------------------------------------------------------------
  logic conversion;

  // A fill that lands before the next trigger puts its row in the row
  // register, so that the next trigger updates it like a hit.
  assign conversion = fill_go
                    & previous_valid
                    & ~previous_hit
                    & (previous_fb == fill_fb);

  // An unlearned trigger updates no row, so it ends the context of the
  // trigger before it at its own cycle 3.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      previous_valid <= 1'b0;
    end else if (stage3_valid) begin
      previous_valid <= stage3_hit | stage3_buffered;
    end else if (stage3_unlearned) begin
      previous_valid <= 1'b0;
    end
  end

  // A pending trigger in cycle 3 whose row is written by a forced
  // landing takes the written row as a hit.
  always_ff @(posedge unit_clk) begin
    if (stage3_valid) begin
      previous_hit <= stage3_hit | own_landing;
      previous_fb  <= stage3_fb;
      previous_set <= set_3;
      previous_way <= own_landing ? fill_target_way : stage3_way;
      previous_sig <= stage3_sig;
    end else if (conversion) begin
      previous_hit <= 1'b1;
      previous_set <= fill_set;
      previous_way <= fill_target_way;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (stage3_valid && stage3_hit) begin
      row_reg <= row_in;
    end else if (conversion || own_landing) begin
      row_reg <= fill_row;
    end
  end

  // Way held in the row register in the cycle-1 lookup's cycle 2, from
  // the context as it stands after this edge. A conversion or an own
  // landing leaves the set as it is, because a buffer's row lies in the
  // set of every trigger that refers to the buffer.
  logic       keep_1;
  logic [1:0] keep_way_1;

  always_comb begin
    if (stage3_valid) begin
      keep_1     = (stage3_hit | own_landing) & (set_3 == set_1);
      keep_way_1 = own_landing ? fill_target_way : stage3_way;
    end else begin
      keep_1     = previous_valid & ~stage3_unlearned & (previous_hit | conversion) & (previous_set == set_1);
      keep_way_1 = conversion ? fill_target_way : previous_way;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (lookup_1) begin
      stage2_keep     <= keep_1;
      stage2_keep_way <= keep_way_1;
    end
  end

  // ================================================================
  // Update queue
  // ================================================================

  logic             queue_head;
  logic [QUEUE-1:0] queue_match_update;
  logic [QUEUE-1:0] queue_match_fill;
  logic             queue_room;
  logic             queue_push;
  logic             queue_push_entry;
  logic             queue_go;

  assign queue_head = ~queue_valid[0];

  always_comb begin
    for (int e = 0; e < QUEUE; e++) begin
      queue_match_update[e] = queue_valid[e]
                            & (queue_set[e] == previous_set)
                            & (queue_way[e] == previous_way);
      queue_match_fill[e]   = queue_valid[e]
                            & (queue_set[e] == fill_set)
                            & (queue_way[e] == fill_target_way);
    end
  end

  // A displaced update replaces a queued one of the same row
  assign queue_room       = (|queue_match_update) | ~(&queue_valid);
  assign queue_push       = update_displaced & queue_room;
  assign queue_push_entry = queue_match_update[0] ? 1'b0
                          : queue_match_update[1] ? 1'b1
                          : queue_valid[0];

  // The lookup way is blocked even when its read is bypassed, so that
  // a queued row used by the bypass stays until cycle 3.
  assign queue_go = (|queue_valid)
                  & ~fill_select
                  & ~update_write
                  & ~(lookup_2 & (lookup_way_2 == queue_way[queue_head]));

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      for (int e = 0; e < QUEUE; e++) begin
        if (queue_push && queue_push_entry == 1'(e)) begin
          queue_valid[e] <= 1'b1;
        end else if (update_write && !fill_select && queue_match_update[e]) begin
          queue_valid[e] <= 1'b0;
        end else if (fill_go && queue_match_fill[e]) begin
          queue_valid[e] <= 1'b0;
        end else if (queue_go && queue_head == 1'(e)) begin
          queue_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int e = 0; e < QUEUE; e++) begin
      if (queue_push && queue_push_entry == 1'(e)) begin
        queue_set[e] <= previous_set;
        queue_way[e] <= previous_way;
        queue_row[e] <= updated_row;
      end
    end
  end

  // ================================================================
  // Row data write port
  // ================================================================

  // One write a cycle: fill, then the cycle-3 update, then the queue
  logic             write_go;
  logic [7:0]       write_set;
  logic [1:0]       write_way;
  logic [ROW_W-1:0] write_row;

  assign write_go = fill_select ? fill_go : (update_write | queue_go);

  always_comb begin
    if (fill_select) begin
      write_set = fill_set;
      write_way = fill_target_way;
      write_row = fill_row;
    end else if (update_write) begin
      write_set = previous_set;
      write_way = previous_way;
      write_row = updated_row;
    end else begin
      write_set = queue_set[queue_head];
      write_way = queue_way[queue_head];
      write_row = queue_row[queue_head];
    end
  end

  // ================================================================
  // Fill buffers
  // ================================================================

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      fill_valid <= '0;
    end else begin
      for (int i = 0; i < FILLBUF_N; i++) begin
        if (allocate_2 && fill_pick == 3'(i)) begin
          fill_valid[i] <= 1'b1;
        end else if (fill_go && fill_fb == 3'(i)) begin
          fill_valid[i] <= 1'b0;
        end
      end
    end
  end

  // Metadata, qualified by fill_valid
  logic       request_go;
  logic [2:0] request_pick;

  always_ff @(posedge unit_clk) begin
    for (int i = 0; i < FILLBUF_N; i++) begin
      if (allocate_2 && fill_pick == 3'(i)) begin
        fill_sig[i]          <= stage2_sig;
        fill_way[i]          <= victim_way;
        fill_update_valid[i] <= 1'b0;
        fill_wait[i]         <= evict_match_2;
      end else begin
        if (update_merge && previous_fb == 3'(i)) begin
          fill_update_valid[i] <= 1'b1;
          fill_update_sig[i]   <= stage3_sig;
          fill_update_ptr[i]   <= stage3_ptr;
        end
        for (int e = 0; e < EVICT_N; e++) begin
          if (eb_valid && evict_head == 2'(e)) begin
            fill_wait[i][e] <= 1'b0;
          end
        end
      end
    end
  end

  // ================================================================
  // Eviction table and eviction request
  // ================================================================

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      evict_valid <= '0;
      evict_head  <= '0;
      evict_tail  <= '0;
    end else begin
      if (evict_2) begin
        evict_valid[evict_tail] <= 1'b1;
        evict_tail              <= evict_tail + 2'd1;
      end
      if (eb_valid) begin
        evict_valid[evict_head] <= 1'b0;
        evict_head              <= evict_head + 2'd1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (evict_2) begin
      evict_index[evict_tail] <= {tag_word[victim_way][15:0], set_2};
    end
  end

  // Base plus row index in two halves. The upper half of the base and
  // its increment are registered, so only the low 24 bits add in the
  // cycle and their carry selects the upper half.
  localparam int BASE_LOW_W = IDX_W;

  logic [ADDR_W-1:5+BASE_LOW_W] base_high;
  logic [ADDR_W-1:5+BASE_LOW_W] base_high_up;

  always_ff @(posedge unit_clk) begin
    base_high    <= index_base[ADDR_W-1:5+BASE_LOW_W];
    base_high_up <= index_base[ADDR_W-1:5+BASE_LOW_W] + 1'b1;
  end

  // Held from cycle 4 until the AXI unit takes it
  logic [ADDR_W-1:5]  ev_line;
  logic [BASE_LOW_W:0] ev_low;

  assign ev_low = {1'b0, index_base[4+BASE_LOW_W:5]} + {1'b0, stage3_victim_tag, set_3};

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      ev_req <= 1'b0;
    end else if (stage3_evict) begin
      ev_req <= 1'b1;
    end else if (ev_gnt) begin
      ev_req <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (stage3_evict) begin
      ev_data <= row_in;
      ev_line <= {ev_low[BASE_LOW_W] ? base_high_up : base_high, ev_low[BASE_LOW_W-1:0]};
    end
  end

  assign ev_addr = {ev_line, 5'd0};

  // ================================================================
  // Row read request and landing slots
  // ================================================================

  // A read is issued for every fill buffer that has none yet. Row beats
  // return in request order, so the order queue names the fill buffer
  // of each landing beat, and the AXI unit holds rready low while the
  // two landing slots are taken. The address is added in the cycle
  // after the pick.
  logic [FILLBUF_N-1:0] request_ready;
  logic [2:0]           request_last;
  logic                 request_load;
  logic [ADDR_W-1:5]    rr_line;
  logic [BASE_LOW_W:0]  rr_low;

  always_comb begin
    logic [2:0] candidate;
    for (int i = 0; i < FILLBUF_N; i++) begin
      request_ready[i] = fill_valid[i] & ~fill_requested[i] & ~(|fill_wait[i]);
    end
    request_pick = request_last;
    for (int k = FILLBUF_N; k >= 1; k--) begin
      candidate = request_last + 3'(k);
      if (request_ready[candidate]) begin
        request_pick = candidate;
      end
    end
  end

  assign request_go = ~rr_req & ~request_load & (|request_ready);

  // Requests, landing slots and their order run on the block clock: a
  // request can follow a grant or a write response with no other work
  // in the unit, and a row beat can land in any cycle.
  always_ff @(posedge clk) begin
    for (int i = 0; i < FILLBUF_N; i++) begin
      if (allocate_2 && fill_pick == 3'(i)) begin
        fill_requested[i] <= 1'b0;
      end else if (request_go && request_pick == 3'(i)) begin
        fill_requested[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_req       <= 1'b0;
      request_load <= 1'b0;
      request_last <= '0;
    end else begin
      request_load <= request_go;
      if (request_go) begin
        request_last <= request_pick;
      end
      if (request_load) begin
        rr_req <= 1'b1;
      end else if (rr_gnt) begin
        rr_req <= 1'b0;
      end
    end
  end

  assign rr_low = {1'b0, index_base[4+BASE_LOW_W:5]} + {1'b0, fill_index[request_last]};

  always_ff @(posedge clk) begin
    if (request_load) begin
      rr_line <= {rr_low[BASE_LOW_W] ? base_high_up : base_high, rr_low[BASE_LOW_W-1:0]};
    end
  end

  assign rr_addr = {rr_line, 5'd0};

  // At most one read per fill buffer is outstanding, so the order queue
  // never holds more than its eight entries.
  always_ff @(posedge clk) begin
    if (rst) begin
      order_head <= '0;
      order_tail <= '0;
      slot_valid <= '0;
      slot_head  <= 1'b0;
      slot_land  <= 1'b0;
      rl_free    <= 1'b0;
    end else begin
      if (request_go) begin
        order_tail <= order_tail + 3'd1;
      end
      if (rl_valid) begin
        order_head            <= order_head + 3'd1;
        slot_valid[slot_land] <= 1'b1;
        slot_land             <= ~slot_land;
      end
      if (fill_go) begin
        slot_valid[slot_head] <= 1'b0;
        slot_head             <= ~slot_head;
      end
      rl_free <= fill_go;
    end
  end

  always_ff @(posedge clk) begin
    if (request_go) begin
      order_fb[order_tail] <= request_pick;
    end
    if (rl_valid) begin
      slot_fb[slot_land]   <= order_fb[order_head];
      slot_data[slot_land] <= rl_data;
    end
  end

  // ================================================================
  // Fill write, merge, fill load and fill start
  // ================================================================

  logic [ROW_W-1:0]  fetched_row;
  logic [SUCC_W-1:0] fetched_succ [SUCC_N];
  logic              fill_has_update;
  logic              fill_checked;
  logic              fill_owner_same;
  logic [SUCC_N-1:0] fill_slot_same;

  assign fill_fb         = slot_fb[slot_head];
  assign fetched_row     = slot_data[slot_head];
  assign fill_set        = fill_row_set[fill_fb];
  assign fill_target_way = fill_way[fill_fb];
  assign fill_has_update = fill_update_valid[fill_fb];

  always_comb begin
    for (int j = 0; j < SUCC_N; j++) begin
      fetched_succ[j] = row_succ(fetched_row, j);
    end
  end

  // Compares of the head slot, made a cycle ahead of its write. A merge
  // into the buffer changes the update signature, but the match-stage
  // wait below keeps the fill back until the compares are new again.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      fill_checked <= 1'b0;
    end else begin
      fill_checked <= slot_valid[slot_head] & ~fill_go;
    end
  end

  always_ff @(posedge unit_clk) begin
    fill_owner_same <= row_trigger(fetched_row) == fill_sig[fill_fb];
    for (int j = 0; j < SUCC_N; j++) begin
      fill_slot_same[j] <= fetched_succ[j][SIG_W-1:0] == fill_update_sig[fill_fb];
    end
  end

  // The landing waits while a trigger still refers to the buffer: a
  // trigger in cycle 3 that takes it as its own or updates it, a trigger
  // in cycles 4 to 6 whose update was merged into it, and a lookup in
  // cycle 1 that found it. It never writes while a lookup is in
  // cycle 2, the data read cycle. The cycle-1 term arrives late, so it
  // only cancels the write: the port stays with the fill for that cycle
  // and a cycle-3 update goes to the queue.
  //
  // Triggers can refer to one buffer in every cycle. A landing that has
  // waited URGENT cycles at the head therefore waits only for cycle 2
  // and for a merge, which a buffer takes once. A cycle-1 lookup of its
  // row then reads the tags and hits, and a pending trigger in cycle 3
  // takes the written row as a hit.
  assign fill_referred = (stage3_valid & stage3_buffered & (stage3_fb == fill_fb))
                       | (update_buffer & (previous_fb == fill_fb));

  assign fill_select = slot_valid[slot_head]
                     & fill_checked
                     & ~stage2_valid
                     & ~(update_merge & (previous_fb == fill_fb))
                     & ~(stage4_merge & (stage4_merge_fb == fill_fb))
                     & ~(stage5_merge & (stage5_merge_fb == fill_fb))
                     & ~(stage6_merge & (stage6_merge_fb == fill_fb))
                     & (landing_urgent | ~fill_referred);

  assign fill_go = fill_select & ~(~landing_urgent & lookup_1 & duplicate_1[fill_fb]);

  always_comb begin
    for (int i = 0; i < FILLBUF_N; i++) begin
      landing_forced[i] = landing_urgent & fill_select & (fill_fb == 3'(i));
    end
  end

  assign own_landing = fill_go & stage3_valid & stage3_buffered & (stage3_fb == fill_fb);

  // Landing age
  always_ff @(posedge clk) begin
    if (rst || fill_go) begin
      landing_age    <= '0;
      landing_urgent <= 1'b0;
    end else if (slot_valid[slot_head]) begin
      if (!landing_urgent) begin
        landing_age <= landing_age + 4'd1;
      end
      if (landing_age == 4'(URGENT - 1)) begin
        landing_urgent <= 1'b1;
      end
    end
  end

  assign fill_row = fill_has_update
                  ? update_of(fetched_row, fill_owner_same, fill_slot_same, fill_sig[fill_fb],
                              fill_update_sig[fill_fb], fill_update_ptr[fill_fb])
                  : fetched_row;

  // Fill load, when no trigger has followed the miss yet. It leaves a
  // cycle after the write, with the successors read from the slot just
  // freed: the AXI unit sees that slot free only from the edge after
  // rl_free, so no beat lands in it before then.
  logic              fl_slot;
  logic [2:0]        fl_buffer;
  logic [SUCC_W-1:0] fl_succ [SUCC_N];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      fl_valid <= 1'b0;
    end else begin
      fl_valid <= fill_go & ~fill_has_update & fill_owner_same;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (fill_go) begin
      fl_slot   <= slot_head;
      fl_buffer <= fill_fb;
    end
  end

  assign fl_fb = {1'b0, fl_buffer};

  always_comb begin
    for (int j = 0; j < SUCC_N; j++) begin
      fl_succ[j]       = row_succ(slot_data[fl_slot], j);
      fl_cand_valid[j] = |fl_succ[j];
      fl_cand_sig[j]   = fl_succ[j][SIG_W-1:0];
      fl_cand_ptr[j]   = fl_succ[j][SUCC_W-1:SIG_W];
    end
  end

  // Fill start, when the next trigger has passed the match stage and
  // found neither a stream nor a candidate there. A start after a stream
  // hit would replay the same history on a second engine.
  logic [SUCC_N-1:0] start_hit;
  logic [PTR_W-1:0]  start_from;
  logic [PTR_W-1:0]  behind;

  always_comb begin
    start_from = '0;
    for (int j = 0; j < SUCC_N; j++) begin
      start_hit[j] = (|fetched_succ[j]) & fill_slot_same[j];
    end
    for (int j = SUCC_N - 1; j >= 0; j--) begin
      if (start_hit[j]) begin
        start_from = fetched_succ[j][SUCC_W-1:SIG_W];
      end
    end
  end

  // The skip is one less than the distance, and zero when the next
  // trigger's own entry was dropped and its pointer is the next position.
  assign behind = (log_pos_now - fill_update_ptr[fill_fb]) & log_mask;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      fs_valid <= 1'b0;
    end else begin
      fs_valid <= fill_go
                & fill_has_update
                & ~fill_update_found[fill_fb]
                & fill_owner_same
                & (|start_hit);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (fill_go) begin
      fs_ptr  <= (start_from + 24'd1) & log_mask;
      if (behind == '0) begin
        fs_skip <= '0;
      end else if (|behind[PTR_W-1:SKIP_W]) begin
        fs_skip <= '1;
      end else begin
        fs_skip <= behind[SKIP_W-1:0] - SKIP_W'(1);
      end
    end
  end

  // ----------------------------------------------------------------
  // Merged update on its way to the match stage
  // ----------------------------------------------------------------
  // A fill of the buffer waits through cycle 6 of the merging trigger,
  // when the match unit's outcome of that trigger's match stage arrives.
  // It can then be written in cycle 7 at the earliest. The stages and
  // the outcome below run on the block clock and open no unit gate.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_merge <= 1'b0;
      stage5_merge <= 1'b0;
      stage6_merge <= 1'b0;
    end else begin
      stage4_merge <= update_merge;
      stage5_merge <= stage4_merge;
      stage6_merge <= stage5_merge;
    end
  end

  always_ff @(posedge clk) begin
    stage4_merge_fb <= previous_fb;
    stage5_merge_fb <= stage4_merge_fb;
    stage6_merge_fb <= stage5_merge_fb;
  end

  // Outcome of the merging trigger's match stage, qualified by
  // fill_update_valid
  always_ff @(posedge clk) begin
    for (int i = 0; i < FILLBUF_N; i++) begin
      if (allocate_2 && fill_pick == 3'(i)) begin
        fill_update_found[i] <= 1'b0;
      end else if (stage6_merge && stage6_merge_fb == 3'(i)) begin
        fill_update_found[i] <= m_found;
      end
    end
  end

  // ================================================================
  // Cycle 4: candidate set
  // ================================================================

  logic stage4_valid;
  logic stage4_hit;
  logic owner_4;

  // Cycle-4 flags and the event pulses run on the block clock, so that
  // cycle 4 needs no unit clock to clear them.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_valid <= 1'b0;
      stage4_hit   <= 1'b0;
      c4_miss_fb   <= NO_FB;
    end else begin
      stage4_valid <= stage3_valid;
      stage4_hit   <= stage3_valid & (stage3_hit | own_landing);
      c4_miss_fb   <= (stage3_valid & stage3_buffered & ~own_landing) ? {1'b0, stage3_fb} : NO_FB;
    end
  end

  // The previous-trigger signature is the cycle-4 trigger's own here
  assign owner_4  = stage4_hit & (row_trigger(row_reg) == previous_sig);
  assign c4_valid = stage4_valid;

  always_comb begin
    for (int j = 0; j < SUCC_N; j++) begin
      c4_cand_valid[j] = owner_4 & (|row_reg_succ[j]);
      c4_cand_sig[j]   = row_reg_succ[j][SIG_W-1:0];
      c4_cand_ptr[j]   = row_reg_succ[j][SUCC_W-1:SIG_W];
    end
  end

  // ================================================================
  // Events and busy
  // ================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_hit         <= 1'b0;
      ev_miss        <= 1'b0;
      ev_fill_drop   <= 1'b0;
      ev_update_drop <= 1'b0;
    end else begin
      ev_hit         <= stage2_valid & ~stage2_pending & hit_2;
      ev_miss        <= stage2_valid & (stage2_pending | ~hit_2);
      ev_fill_drop   <= drop_2;
      ev_update_drop <= (update_buffer & fill_update_valid[previous_fb])
                      | (update_displaced & ~queue_room);
    end
  end

  // Busy keeps the block gate open and is registered a cycle ahead.
  // Event pulses need no term, since a stage valid follows each of
  // them, and every input that changes the state comes with one of the
  // terms below or with t1_valid.
  logic busy_now;

  assign busy_now = sweep_active
                  | stage2_valid
                  | stage2_unlearned
                  | stage3_valid
                  | stage4_valid
                  | stage4_merge
                  | stage5_merge
                  | stage6_merge
                  | fs_valid
                  | fl_valid
                  | rl_free
                  | request_load
                  | rr_req
                  | ev_req
                  | (|fill_valid)
                  | (|evict_valid)
                  | (|slot_valid)
                  | (|queue_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b1;
    end else begin
      busy <= busy_now | t1_valid;
    end
  end

  // The unit gate opens for work in this cycle: a lookup in cycles 1 to
  // 3, a landed row, a fill load or start to clear, an eviction to hand
  // over or retire, and a queued update. A fill buffer that waits for
  // its row keeps it closed.
  assign unit_enable = rst
                     | sweep_active
                     | t1_valid
                     | stage2_valid
                     | stage3_valid
                     | stage3_unlearned
                     | (|slot_valid)
                     | fl_valid
                     | fs_valid
                     | ev_req
                     | eb_valid
                     | (|queue_valid);

  // ================================================================
  // Macros
  // ================================================================

  logic [WAYS-1:0] tag_ce;
  logic            tag_we;
  logic [7:0]      tag_addr;
  logic [31:0]     tag_wdata;
  logic [WAYS-1:0] data_write;
  logic [WAYS-1:0] data_ce;
  logic [7:0]      data_addr [WAYS];

  // Tags: read in cycle 1, victim rewritten in cycle 2, cleared in the sweep
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      tag_ce[w] = sweep | tag_read_1 | (allocate_2 & (victim_way == 2'(w)));
    end
  end

  assign tag_we    = sweep | allocate_2;
  assign tag_addr  = sweep ? sweep_set : (stage2_valid ? set_2 : set_1);
  assign tag_wdata = sweep ? 32'd0 : {15'd0, 1'b1, tag_2};

  // Row data: read in cycle 2, written by the port above
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      data_write[w] = write_go & (write_way == 2'(w));
      data_ce[w]    = data_read[w] | data_write[w];
      data_addr[w]  = data_write[w] ? write_set : set_2;
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    tpf_sram_256x32 u_tag (
      .clk     (unit_clk),
      .scan_en (scan_en),
      .ce      (tag_ce[w]),
      .we      (tag_we),
      .addr    (tag_addr),
      .wdata   (tag_wdata),
      .rdata   (tag_word[w])
    );

    tpf_sram_256x128 u_data_low (
      .clk     (unit_clk),
      .scan_en (scan_en),
      .ce      (data_ce[w]),
      .we      (data_write[w]),
      .addr    (data_addr[w]),
      .wdata   (write_row[HALF_W-1:0]),
      .rdata   (rdata_low[w])
    );

    tpf_sram_256x128 u_data_high (
      .clk     (unit_clk),
      .scan_en (scan_en),
      .ce      (data_ce[w]),
      .we      (data_write[w]),
      .addr    (data_addr[w]),
      .wdata   (write_row[ROW_W-1:HALF_W]),
      .rdata   (rdata_high[w])
    );
  end

endmodule
