// ------------------------------------------------------------------
// tpf_axi.sv
// AXI4 master with stream refill buffers
// ------------------------------------------------------------------

module tpf_axi
  import tpf_pkg::*;
#(
  parameter int STREAMS = 8
) (
  input  logic                             clk,
  input  logic                             arst_n,
  input  logic                             rst,
  input  logic                             rst_early,
  input  logic                             sweep,
  input  logic                             scan_en,

  // AXI4 write address
  output logic                             axi_awvalid,
  input  logic                             axi_awready,
  output logic [3:0]                       axi_awid,
  output logic [ADDR_W-1:0]                axi_awaddr,
  output logic [7:0]                       axi_awlen,
  output logic [2:0]                       axi_awsize,
  output logic [1:0]                       axi_awburst,

  // AXI4 write data
  output logic                             axi_wvalid,
  input  logic                             axi_wready,
  output logic [ROW_W-1:0]                 axi_wdata,
  output logic [ROW_W/8-1:0]               axi_wstrb,
  output logic                             axi_wlast,

  // AXI4 write response
  input  logic                             axi_bvalid,
  output logic                             axi_bready,
  input  logic [3:0]                       axi_bid,
  input  logic [1:0]                       axi_bresp,

  // AXI4 read address
  output logic                             axi_arvalid,
  input  logic                             axi_arready,
  output logic [3:0]                       axi_arid,
  output logic [ADDR_W-1:0]                axi_araddr,
  output logic [7:0]                       axi_arlen,
  output logic [2:0]                       axi_arsize,
  output logic [1:0]                       axi_arburst,

  // AXI4 read data
  input  logic                             axi_rvalid,
  output logic                             axi_rready,
  input  logic [3:0]                       axi_rid,
  input  logic [ROW_W-1:0]                 axi_rdata,
  input  logic [1:0]                       axi_rresp,
  input  logic                             axi_rlast,

  // Row reads and landing
  input  logic                             rr_req,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_W-1:0]                rr_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                             rr_gnt,
  output logic                             rl_valid,
  output logic [ROW_W-1:0]                 rl_data,
  input  logic                             rl_free,

  // Evictions
  input  logic                             ev_req,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_W-1:0]                ev_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ROW_W-1:0]                 ev_data,
  output logic                             ev_gnt,
  output logic                             eb_valid,

  // Log line writes
  input  logic                             log_req,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_W-1:0]                log_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [ROW_W-1:0]                 log_data,
  input  logic                             log_last,
  output logic                             log_ack,
  output logic                             lb_valid,

  // Chunk reads and landing
  input  logic [STREAMS-1:0]               lr_req,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [STREAMS-1:0][ADDR_W-1:0]   lr_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [STREAMS-1:0]               lr_gnt,
  output logic [STREAMS-1:0]               lw_valid,
  output logic [STREAMS-1:0][2:0]          lw_entry,
  output logic [STREAMS-1:0][LINE_W-1:0]   lw_data,
  output logic [STREAMS-1:0]               lw_last,

  // Events and state
  output logic [1:0]                       ev_axi_error,
  output logic                             busy
);

  // ----------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------
  localparam int SOURCES     = STREAMS + 1;
  localparam int SOURCE_W    = $clog2(SOURCES);
  localparam int BEAT_ADDR_W = ADDR_W - 5;
  localparam int READS_MAX   = FILLBUF_N + 4 * STREAMS;
  localparam int READS_W     = $clog2(READS_MAX + 1);
  localparam int WRITES_W    = 4;
  localparam int LANDING_N   = 2;

  // ----------------------------------------------------------------
  // Unit clock
  // ----------------------------------------------------------------
  logic ready;
  logic unit_enable;
  logic unit_clk;

  assign ready = !rst && !sweep;

  tpf_clkgate u_unit_gate (
    .CLK  (clk),
    .EN   (unit_enable),
    .SE   (scan_en),
    .GCLK (unit_clk)
  );

  // ----------------------------------------------------------------
  // Read address arbiter
  // ----------------------------------------------------------------
  // Source index equals ARID: 0 for the row cache, 1 + s for stream s.
  logic [SOURCES-1:0]                  ar_request;
  logic [SOURCES-1:0][BEAT_ADDR_W-1:0] ar_source_addr;
  logic [SOURCES-1:0]                  ar_above;
  logic [SOURCES-1:0]                  ar_pick;
  logic [SOURCE_W-1:0]                 ar_pick_id;
  logic [BEAT_ADDR_W-1:0]              ar_pick_addr;
  logic [SOURCE_W-1:0]                 ar_last_q;
  logic                                ar_accept;

  assign ar_request = {lr_req, rr_req};

  always_comb begin
    ar_source_addr[0] = rr_addr[ADDR_W-1:5];
    for (int s = 0; s < STREAMS; s++) begin
      ar_source_addr[s + 1] = lr_addr[s][ADDR_W-1:5];
    end
  end

  // Round robin, first request above the last winner
  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      ar_above[i] = ar_request[i] && (SOURCE_W'(i) > ar_last_q);
    end
  end

  always_comb begin
    ar_pick = '0;
    for (int i = SOURCES - 1; i >= 0; i--) begin
      if (ar_request[i]) begin
        ar_pick = '0;
        ar_pick[i] = 1'b1;
      end
    end
    if (|ar_above) begin
      ar_pick = '0;
      for (int i = SOURCES - 1; i >= 0; i--) begin
        if (ar_above[i]) begin
          ar_pick = '0;
          ar_pick[i] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    ar_pick_id = '0;
    ar_pick_addr = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (ar_pick[i]) begin
        ar_pick_id = ar_pick_id | SOURCE_W'(i);
        ar_pick_addr = ar_pick_addr | ar_source_addr[i];
      end
    end
  end

  // ----------------------------------------------------------------
  // Read address channel
  // ----------------------------------------------------------------
  // A main register drives the port and a skid register takes the
  // winner while the main one stalls, so arready reaches no grant.
  logic                   ar_valid_q;
  logic [3:0]             ar_id_q;
  logic                   ar_long_q;
  logic [BEAT_ADDR_W-1:0] ar_addr_q;
  logic                   ar_skid_valid_q;
  logic [3:0]             ar_skid_id_q;
  logic                   ar_skid_long_q;
  logic [BEAT_ADDR_W-1:0] ar_skid_addr_q;
  logic [3:0]             ar_pick_arid;
  logic                   ar_fire;
  logic                   ar_free;

  assign ar_accept    = ready && !ar_skid_valid_q && |ar_request;
  assign ar_pick_arid = 4'(ar_pick_id);
  assign rr_gnt       = ar_accept && ar_pick[0];
  assign lr_gnt       = ar_accept ? ar_pick[SOURCES-1:1] : '0;

  // Gated by the pin so that it falls with rst_n, as AXI asks of an
  // asynchronous ARESETn. The flop still clears from the early reset,
  // and rst_n reaches no flop here, so the handshake below uses it.
  assign axi_arvalid = ar_valid_q & arst_n;
  assign axi_arid    = ar_id_q;
  assign axi_araddr  = {ar_addr_q, 5'd0};
  assign axi_arlen   = {7'd0, ar_long_q};
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'b01;

  assign ar_fire = ar_valid_q && axi_arready;
  assign ar_free = !ar_valid_q || ar_fire;

  // The read address channel runs on the block clock, because a chunk
  // request comes from logic of the stream engines and no flop
  // announces it.
  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      ar_valid_q <= 1'b0;
    end else if (ar_free) begin
      ar_valid_q <= ar_skid_valid_q || ar_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_last_q       <= '0;
      ar_id_q         <= '0;
      ar_long_q       <= 1'b0;
      ar_skid_valid_q <= 1'b0;
      ar_skid_id_q    <= '0;
      ar_skid_long_q  <= 1'b0;
    end else begin
      if (ar_accept) begin
        ar_last_q <= ar_pick_id;
      end
      if (ar_free) begin
        ar_skid_valid_q <= 1'b0;
        if (ar_skid_valid_q) begin
          ar_id_q   <= ar_skid_id_q;
          ar_long_q <= ar_skid_long_q;
        end else if (ar_accept) begin
          ar_id_q   <= ar_pick_arid;
          ar_long_q <= !ar_pick[0];
        end
      end else if (ar_accept) begin
        ar_skid_valid_q <= 1'b1;
        ar_skid_id_q    <= ar_pick_arid;
        ar_skid_long_q  <= !ar_pick[0];
      end
    end
  end

  // Addresses are qualified by the valid bits. arready reaches only
  // the load enable, and the select comes from a register.
  always_ff @(posedge clk) begin
    if (ar_free && (ar_skid_valid_q || ar_accept)) begin
      ar_addr_q <= ar_skid_valid_q ? ar_skid_addr_q : ar_pick_addr;
    end
    if (ar_accept) begin
      ar_skid_addr_q <= ar_pick_addr;
    end
  end

  // ----------------------------------------------------------------
  // Read data input register
  // ----------------------------------------------------------------
  // Every beat is registered first. rready for the next cycle is low
  // only if the beat held then belongs to a stream whose refill slot
  // for it is still occupied, or is a row beat and the row landing is
  // full. A landing place freed by the row cache counts from the edge
  // after its release pulse.
  logic                    r_valid_q;
  logic [3:0]              r_id_q;
  logic                    r_last_q;
  logic [ROW_W-1:0]        r_data_q;
  logic                    r_ready_q;
  logic                    r_error_q;
  logic                    r_fire;
  logic [STREAMS-1:0]      r_stream;
  logic                    r_blocked;
  logic                    r_move;
  logic                    r_new_blocked;
  logic                    r_held_blocked;
  logic [STREAMS-1:0][1:0] refill_valid;
  logic [STREAMS-1:0][1:0] refill_valid_next;
  logic                    r_row;
  logic [1:0]              landing_q;
  logic [1:0]              landing_next;
  logic                    landing_full_next;

  assign axi_rready = r_ready_q;
  assign r_fire     = axi_rvalid && axi_rready;
  assign r_row      = r_id_q == 4'd0;

  always_comb begin
    r_blocked = r_row && landing_q == 2'(LANDING_N);
    for (int s = 0; s < STREAMS; s++) begin
      r_stream[s] = r_id_q == 4'(s + 1);
      if (r_stream[s] && refill_valid[s][r_last_q]) begin
        r_blocked = 1'b1;
      end
    end
  end

  // Beats of unknown IDs are discarded
  assign r_move = r_valid_q && !r_blocked;

  // Both outcomes are formed in parallel, so the handshake only
  // selects between a new beat and the held one.
  always_comb begin
    r_new_blocked  = axi_rid == 4'd0 && landing_full_next;
    r_held_blocked = r_row && landing_full_next;
    for (int s = 0; s < STREAMS; s++) begin
      if (axi_rid == 4'(s + 1) && refill_valid_next[s][axi_rlast]) begin
        r_new_blocked = 1'b1;
      end
      if (r_stream[s] && refill_valid_next[s][r_last_q]) begin
        r_held_blocked = 1'b1;
      end
    end
    r_held_blocked = r_held_blocked && r_valid_q && !r_move;
  end

  // rready clears from the early reset alone, so that it is low in
  // exactly the cycles of the reset. A beat can arrive in any cycle with
  // a read outstanding, so the input register runs on the block clock.
  always_ff @(posedge clk) begin
    if (rst_early) begin
      r_ready_q <= 1'b0;
    end else begin
      r_ready_q <= r_fire ? !r_new_blocked : !r_held_blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid_q <= 1'b0;
      r_id_q    <= '0;
      r_last_q  <= 1'b0;
      r_error_q <= 1'b0;
    end else begin
      r_error_q <= r_fire && axi_rresp != 2'b00;
      if (r_fire) begin
        r_valid_q <= 1'b1;
        r_id_q    <= axi_rid;
        r_last_q  <= axi_rlast;
      end else if (r_move) begin
        r_valid_q <= 1'b0;
      end
    end
  end

  // Data is qualified by r_valid_q
  always_ff @(posedge clk) begin
    if (r_fire) begin
      r_data_q <= axi_rdata;
    end
  end

  // ----------------------------------------------------------------
  // Row landing
  // ----------------------------------------------------------------
  // The count of landing places taken matches the row cache's two-entry
  // landing, with each release seen a cycle late.
  assign rl_valid          = r_valid_q && r_row && landing_q != 2'(LANDING_N);
  assign rl_data           = r_data_q;
  assign landing_next      = landing_q + 2'(rl_valid) - 2'(rl_free);
  assign landing_full_next = landing_next == 2'(LANDING_N);

  always_ff @(posedge clk) begin
    if (rst) begin
      landing_q <= '0;
    end else begin
      landing_q <= landing_next;
    end
  end

  // ----------------------------------------------------------------
  // Refill buffers
  // ----------------------------------------------------------------
  // Beat 0 of every line goes to slot 0 and beat 1 to slot 1. Lines
  // of one stream return in order, so a busy slot means both are busy.
  for (genvar s = 0; s < STREAMS; s++) begin : g_refill
    logic                       push;
    logic                       drain;
    logic                       pop;
    logic [1:0]                 slot_valid_q;
    logic [1:0][3:0][LINE_W-1:0] slot_data_q;
    logic [2:0]                 entry_q;
    logic                       lw_valid_q;
    logic [2:0]                 lw_entry_q;
    logic [LINE_W-1:0]          lw_data_q;
    logic                       lw_last_q;

    assign push  = r_valid_q && r_stream[s] && !slot_valid_q[r_last_q];
    assign drain = slot_valid_q[entry_q[2]];
    assign pop   = drain && entry_q[1:0] == 2'd3;

    always_comb begin
      refill_valid_next[s] = slot_valid_q;
      if (pop) begin
        refill_valid_next[s][entry_q[2]] = 1'b0;
      end
      if (push) begin
        refill_valid_next[s][r_last_q] = 1'b1;
      end
    end

    always_ff @(posedge unit_clk) begin
      if (rst) begin
        slot_valid_q <= '0;
        entry_q      <= '0;
      end else begin
        slot_valid_q <= refill_valid_next[s];
        if (drain) begin
          entry_q <= entry_q + 3'd1;
        end
      end
    end

    // Only the 46 address bits of each log entry are kept
    always_ff @(posedge unit_clk) begin
      if (push) begin
        for (int j = 0; j < 4; j++) begin
          slot_data_q[r_last_q][j] <= r_data_q[64*j +: LINE_W];
        end
      end
    end

    // The entry leaves from a register, because the chunk lies across
    // the block from the refill buffers.
    always_ff @(posedge unit_clk) begin
      if (rst) begin
        lw_valid_q <= 1'b0;
        lw_last_q  <= 1'b0;
      end else begin
        lw_valid_q <= drain;
        lw_last_q  <= drain && entry_q == 3'd7;
      end
    end

    always_ff @(posedge unit_clk) begin
      if (drain) begin
        lw_entry_q <= entry_q;
        lw_data_q  <= slot_data_q[entry_q[2]][entry_q[1:0]];
      end
    end

    assign refill_valid[s] = slot_valid_q;
    assign lw_valid[s]     = lw_valid_q;
    assign lw_entry[s]     = lw_entry_q;
    assign lw_data[s]      = lw_data_q;
    assign lw_last[s]      = lw_last_q;
  end

  // ----------------------------------------------------------------
  // Write source selection
  // ----------------------------------------------------------------
  // Log beat 1 is presented in the cycle after beat 0 is taken and
  // always goes next, so no eviction falls between the two beats.
  logic                   w_take_log;
  logic                   w_take_eviction;
  logic                   w_last_log_q;
  logic                   w_in_ready;
  logic                   w_start_ok;
  logic                   w_accept;
  logic                   w_in_first;
  logic                   w_in_last;
  logic                   w_in_id;
  logic [BEAT_ADDR_W-1:0] w_in_addr;
  logic [ROW_W-1:0]       w_in_data;
  logic [WRITES_W-1:0]    write_pending_q;
  logic                   wk_valid_q;
  logic                   wk_first_q;
  logic                   wk_last_q;
  logic                   wk_id_q;
  logic [BEAT_ADDR_W-1:0] wk_addr_q;
  logic [ROW_W-1:0]       wk_data_q;

  assign w_take_log      = log_req && (log_last || !ev_req || !w_last_log_q);
  assign w_take_eviction = ev_req && !w_take_log;
  assign w_in_ready      = ready && !wk_valid_q;
  assign w_start_ok      = write_pending_q != {WRITES_W{1'b1}};

  assign log_ack  = w_in_ready && w_take_log && (log_last || w_start_ok);
  assign ev_gnt   = w_in_ready && w_take_eviction && w_start_ok;
  assign w_accept = log_ack || ev_gnt;

  assign w_in_first = ev_gnt || !log_last;
  assign w_in_last  = ev_gnt || log_last;
  assign w_in_id    = !ev_gnt;
  assign w_in_addr  = ev_gnt ? ev_addr[ADDR_W-1:5] : log_addr[ADDR_W-1:5];
  assign w_in_data  = ev_gnt ? ev_data : log_data;

  // ----------------------------------------------------------------
  // Write address and data channels
  // ----------------------------------------------------------------
  // A first beat loads AW and W together, and only when both are free,
  // so bursts go out one at a time and no W beat leads its AW.
  logic                   aw_valid_q;
  logic                   aw_id_q;
  logic [BEAT_ADDR_W-1:0] aw_addr_q;
  logic                   w_valid_q;
  logic                   w_last_q;
  logic [ROW_W-1:0]       w_data_q;
  logic                   aw_free;
  logic                   w_free;
  logic                   skid_go;
  logic                   in_go;
  logic                   to_skid;

  // Both valids are gated by the pin, as arvalid is
  assign axi_awvalid = aw_valid_q & arst_n;
  assign axi_awid    = {3'd0, aw_id_q};
  assign axi_awaddr  = {aw_addr_q, 5'd0};
  assign axi_awlen   = {7'd0, aw_id_q};
  assign axi_awsize  = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_wvalid  = w_valid_q & arst_n;
  assign axi_wdata   = w_data_q;
  assign axi_wstrb   = '1;
  assign axi_wlast   = w_last_q;

  assign aw_free = !aw_valid_q || axi_awready;
  assign w_free  = !w_valid_q || axi_wready;
  assign skid_go = wk_valid_q && w_free && (!wk_first_q || aw_free);
  assign in_go   = w_accept && !wk_valid_q && w_free && (!w_in_first || aw_free);
  assign to_skid = w_accept && !in_go;

  // The port valids clear from the early reset
  always_ff @(posedge unit_clk) begin
    if (rst_early || rst) begin
      aw_valid_q <= 1'b0;
      w_valid_q  <= 1'b0;
    end else begin
      if ((skid_go && wk_first_q) || (in_go && w_in_first)) begin
        aw_valid_q <= 1'b1;
      end else if (aw_free) begin
        aw_valid_q <= 1'b0;
      end

      if (skid_go || in_go) begin
        w_valid_q <= 1'b1;
      end else if (w_free) begin
        w_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      aw_id_q      <= 1'b0;
      w_last_q     <= 1'b0;
      wk_valid_q   <= 1'b0;
      wk_first_q   <= 1'b0;
      wk_last_q    <= 1'b0;
      wk_id_q      <= 1'b0;
      w_last_log_q <= 1'b0;
    end else begin
      if (w_accept && w_in_first) begin
        w_last_log_q <= w_in_id;
      end

      if ((skid_go && wk_first_q) || (in_go && w_in_first)) begin
        aw_id_q <= skid_go ? wk_id_q : w_in_id;
      end

      if (skid_go || in_go) begin
        w_last_q <= skid_go ? wk_last_q : w_in_last;
      end

      if (to_skid) begin
        wk_valid_q <= 1'b1;
        wk_first_q <= w_in_first;
        wk_last_q  <= w_in_last;
        wk_id_q    <= w_in_id;
      end else if (skid_go) begin
        wk_valid_q <= 1'b0;
      end
    end
  end

  // Addresses and data are qualified by the valid bits. A free
  // register may load a beat that does not go, so awready and wready
  // reach only the load enables, and the selects come from registers.
  always_ff @(posedge unit_clk) begin
    if (aw_free && (wk_valid_q || w_accept)) begin
      aw_addr_q <= wk_valid_q ? wk_addr_q : w_in_addr;
    end
    if (w_free && (wk_valid_q || w_accept)) begin
      w_data_q <= wk_valid_q ? wk_data_q : w_in_data;
    end
    if (w_accept) begin
      wk_addr_q <= w_in_addr;
      wk_data_q <= w_in_data;
    end
  end

  // ----------------------------------------------------------------
  // Write responses
  // ----------------------------------------------------------------
  logic b_fire;
  logic b_ready_q;
  logic eb_valid_q;
  logic lb_valid_q;
  logic b_error_q;

  assign axi_bready = b_ready_q;
  assign b_fire     = axi_bvalid && axi_bready;

  // bready is low in exactly the cycles of the reset. Responses arrive
  // in any cycle with a write outstanding, so these flops run on the
  // block clock.
  always_ff @(posedge clk) begin
    if (rst_early) begin
      b_ready_q <= 1'b0;
    end else begin
      b_ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      eb_valid_q <= 1'b0;
      lb_valid_q <= 1'b0;
      b_error_q  <= 1'b0;
    end else begin
      eb_valid_q <= b_fire && axi_bid == 4'd0;
      lb_valid_q <= b_fire && axi_bid == 4'd1;
      b_error_q  <= b_fire && axi_bresp != 2'b00;
    end
  end

  assign eb_valid     = eb_valid_q;
  assign lb_valid     = lb_valid_q;
  assign ev_axi_error = {b_error_q, r_error_q};

  // ----------------------------------------------------------------
  // Outstanding transfers
  // ----------------------------------------------------------------
  // The row cache holds at most FILLBUF_N row reads and each stream
  // four line reads. Writes stop at 15 bursts without a response.
  // Responses count down a cycle late to keep the ports off the adders.
  logic [READS_W-1:0] read_pending_q;
  logic               read_done_q;
  logic               write_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending_q  <= '0;
      write_pending_q <= '0;
      read_done_q     <= 1'b0;
      write_done_q    <= 1'b0;
    end else begin
      read_done_q  <= r_fire && axi_rlast;
      write_done_q <= b_fire;
      if (ar_accept && !read_done_q) begin
        read_pending_q <= read_pending_q + 1'b1;
      end else if (!ar_accept && read_done_q) begin
        read_pending_q <= read_pending_q - 1'b1;
      end
      if ((w_accept && w_in_first) && !write_done_q) begin
        write_pending_q <= write_pending_q + 1'b1;
      end else if (!(w_accept && w_in_first) && write_done_q) begin
        write_pending_q <= write_pending_q - 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Busy and unit gate enable
  // ----------------------------------------------------------------
  // Busy keeps the block gate open while a transfer is outstanding. It
  // is registered a cycle ahead from the state and the requests.
  logic busy_now;

  assign busy_now = read_pending_q != '0
                 || write_pending_q != '0
                 || ar_valid_q
                 || ar_skid_valid_q
                 || aw_valid_q
                 || w_valid_q
                 || wk_valid_q
                 || r_valid_q
                 || |refill_valid
                 || |lw_valid
                 || landing_q != '0
                 || eb_valid_q
                 || lb_valid_q
                 || r_error_q
                 || b_error_q
                 || read_done_q
                 || write_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b1;
    end else begin
      busy <= busy_now || rr_req || ev_req || log_req || |lr_req;
    end
  end

  // The unit clock serves the refill buffers and the write channels
  // alone: a held beat, a refill entry, a write request or a write
  // register with a beat in it
  assign unit_enable = r_valid_q
                    || |refill_valid
                    || |lw_valid
                    || ev_req
                    || log_req
                    || aw_valid_q
                    || w_valid_q
                    || wk_valid_q
                    || rst
                    || rst_early
                    || sweep;

endmodule
