// ------------------------------------------------------------------
// zaurak_tpf.sv
// Temporal prefetcher of the L2, top level
// ------------------------------------------------------------------

module zaurak_tpf #(
  parameter int STREAMS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Trigger
  input  logic         trig_valid,
  output logic         trig_ready,
  input  logic [45:0]  trig_addr,
  input  logic         trig_hit,

  // Prefetch
  output logic         pf_valid,
  input  logic         pf_ready,
  output logic [45:0]  pf_addr,
  output logic [3:0]   pf_tag,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // AXI write address
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [51:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,

  // AXI write data
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,

  // AXI write response
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  // AXI read address
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [51:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,

  // AXI read data
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // Fill bus
  input  logic [575:0] fill_in_data,
  input  logic [15:0]  fill_in_ctrl,
  output logic [575:0] fill_out_data,
  output logic [15:0]  fill_out_ctrl,

  // Scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------
  // The clk side has a third stage. Its port valid and ready flops
  // clear from rst_early, a cycle ahead of rst, so every port handshake
  // is low while rst is high. The AXI valids are also gated by rst_n
  // itself after their flops, so they fall with the pin.
  logic rst;
  logic rst_early;
  logic prst;

  tpf_rstsync #(
    .STAGES (3)
  ) u_rst_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .rst       (rst),
    .rst_early (rst_early)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  tpf_rstsync #(
    .STAGES (2)
  ) u_prst_sync (
    .clk       (pclk),
    .arst_n    (presetn),
    .rst       (prst),
    .rst_early ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ----------------------------------------------------------------
  // Block clock gate
  // ----------------------------------------------------------------
  logic               block_clk;
  logic               block_enable;
  logic               block_busy;
  logic               sweep;
  logic               ready;
  logic               trigger_busy;
  logic               rowcache_busy;
  logic               match_busy;
  logic [STREAMS-1:0] stream_busy;
  logic               logapp_busy;
  logic               issue_busy;
  logic               axi_busy;
  logic               regs_busy;

  assign block_busy = trigger_busy
                    | rowcache_busy
                    | match_busy
                    | (|stream_busy)
                    | logapp_busy
                    | issue_busy
                    | axi_busy
                    | regs_busy;

  // Every term is a flop: each unit's busy is registered a cycle ahead
  assign block_enable = block_busy | rst | rst_early | sweep;

  tpf_clkgate u_block_gate (
    .CLK  (clk),
    .EN   (block_enable),
    .SE   (scan_en),
    .GCLK (block_clk)
  );

  // ----------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------
  logic        learn;
  logic        prefetch_en;
  logic [51:5] index_base;
  logic [4:0]  index_size;
  logic [51:6] log_base;
  logic [23:0] log_mask;
  logic [4:0]  distance;
  logic [15:0] retire_cycles;
  logic [15:0] filter_age;
  logic        filter_age_restart;

  // ----------------------------------------------------------------
  // Trigger unit
  // ----------------------------------------------------------------
  logic        t1_valid;
  logic [45:0] t1_addr;
  logic        t1_hit;
  logic [31:0] t1_sig;
  logic        m_valid;
  logic [31:0] m_sig;

  tpf_trigger u_trigger (
    .clk_raw    (clk),
    .clk        (block_clk),
    .rst        (rst),
    .rst_early  (rst_early),
    .scan_en    (scan_en),
    .trig_valid (trig_valid),
    .trig_ready (trig_ready),
    .trig_addr  (trig_addr),
    .trig_hit   (trig_hit),
    .ready      (ready),
    .learn      (learn),
    .t1_valid   (t1_valid),
    .t1_addr    (t1_addr),
    .t1_hit     (t1_hit),
    .t1_sig     (t1_sig),
    .m_valid    (m_valid),
    .m_sig      (m_sig),
    .busy       (trigger_busy)
  );

  // ----------------------------------------------------------------
  // Log appender
  // ----------------------------------------------------------------
  logic [23:0]  log_pos;
  logic [20:0]  committed_line;
  logic [5:0]   open_lines;
  logic [20:0]  log_write_line;
  logic         log_write_hold;
  logic         log_req;
  logic [51:0]  log_addr;
  logic [255:0] log_data;
  logic         log_last;
  logic         log_ack;
  logic         log_done;
  logic         ev_log_drop;

  tpf_logapp u_logapp (
    .clk            (block_clk),
    .rst            (rst),
    .sweep          (sweep),
    .scan_en        (scan_en),
    .t1_valid       (t1_valid),
    .t1_addr        (t1_addr),
    .t1_hit         (t1_hit),
    .learn          (learn),
    .log_mask       (log_mask),
    .log_base       (log_base),
    .log_pos        (log_pos),
    .committed_line (committed_line),
    .open_lines     (open_lines),
    .write_line     (log_write_line),
    .log_req        (log_req),
    .log_addr       (log_addr),
    .log_data       (log_data),
    .log_last       (log_last),
    .log_ack        (log_ack),
    .lb_valid       (log_done),
    .write_hold     (log_write_hold),
    .ev_log_drop    (ev_log_drop),
    .busy           (logapp_busy)
  );

  // ----------------------------------------------------------------
  // Index-row cache
  // ----------------------------------------------------------------
  logic                  c4_valid;
  logic [3:0]            c4_miss_fb;
  logic [3:0]            c4_cand_valid;
  logic [3:0][31:0]      c4_cand_sig;
  logic [3:0][23:0]      c4_cand_ptr;
  logic                  fl_valid;
  logic [3:0]            fl_fb;
  logic [3:0]            fl_cand_valid;
  logic [3:0][31:0]      fl_cand_sig;
  logic [3:0][23:0]      fl_cand_ptr;
  logic                  fs_valid;
  logic [23:0]           fs_ptr;
  logic [4:0]            fs_skip;
  logic                  row_read_req;
  logic [51:0]           row_read_addr;
  logic                  row_read_gnt;
  logic                  row_land_valid;
  logic [255:0]          row_land_data;
  logic                  row_land_free;
  logic                  evict_req;
  logic [51:0]           evict_addr;
  logic [255:0]          evict_data;
  logic                  evict_gnt;
  logic                  evict_done;
  logic                  ev_hit;
  logic                  ev_miss;
  logic                  ev_update_drop;
  logic                  ev_fill_drop;
  logic                  m_found;

  tpf_rowcache u_rowcache (
    .clk            (block_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .t1_valid       (t1_valid),
    .t1_sig         (t1_sig),
    .t1_ptr         (log_pos),
    .learn          (learn),
    .index_size     (index_size),
    .index_base     (index_base),
    .log_mask       (log_mask),
    .log_pos_now    (log_pos),
    .m_found        (m_found),
    .sweep          (sweep),
    .c4_valid       (c4_valid),
    .c4_miss_fb     (c4_miss_fb),
    .c4_cand_valid  (c4_cand_valid),
    .c4_cand_sig    (c4_cand_sig),
    .c4_cand_ptr    (c4_cand_ptr),
    .fl_valid       (fl_valid),
    .fl_fb          (fl_fb),
    .fl_cand_valid  (fl_cand_valid),
    .fl_cand_sig    (fl_cand_sig),
    .fl_cand_ptr    (fl_cand_ptr),
    .fs_valid       (fs_valid),
    .fs_ptr         (fs_ptr),
    .fs_skip        (fs_skip),
    .rr_req         (row_read_req),
    .rr_addr        (row_read_addr),
    .rr_gnt         (row_read_gnt),
    .rl_valid       (row_land_valid),
    .rl_data        (row_land_data),
    .rl_free        (row_land_free),
    .ev_req         (evict_req),
    .ev_addr        (evict_addr),
    .ev_data        (evict_data),
    .ev_gnt         (evict_gnt),
    .eb_valid       (evict_done),
    .ev_hit         (ev_hit),
    .ev_miss        (ev_miss),
    .ev_update_drop (ev_update_drop),
    .ev_fill_drop   (ev_fill_drop),
    .busy           (rowcache_busy)
  );

  // ----------------------------------------------------------------
  // Match unit
  // ----------------------------------------------------------------
  logic [STREAMS-1:0] start;
  logic [23:0]        start_ptr;
  logic [4:0]         start_skip;
  logic [STREAMS-1:0] confirm;
  logic               unmatched;
  logic [STREAMS-1:0] credit;
  logic               push_valid;
  logic [3:0]         push_stream;
  logic [31:0]        push_sig;
  logic [STREAMS-1:0] stream_free;
  logic [STREAMS-1:0] stream_active;
  logic [STREAMS-1:0] stream_retire;
  logic               ev_start;
  logic               ev_start_drop;
  logic               ev_start_overflow;

  tpf_match #(
    .STREAMS (STREAMS)
  ) u_match (
    .clk               (block_clk),
    .rst               (rst),
    .sweep             (sweep),
    .scan_en           (scan_en),
    .m_valid           (m_valid),
    .m_sig             (m_sig),
    .prefetch_en       (prefetch_en),
    .distance          (distance),
    .log_mask          (log_mask),
    .c4_valid          (c4_valid),
    .c4_miss_fb        (c4_miss_fb),
    .c4_cand_valid     (c4_cand_valid),
    .c4_cand_sig       (c4_cand_sig),
    .c4_cand_ptr       (c4_cand_ptr),
    .fl_valid          (fl_valid),
    .fl_fb             (fl_fb),
    .fl_cand_valid     (fl_cand_valid),
    .fl_cand_sig       (fl_cand_sig),
    .fl_cand_ptr       (fl_cand_ptr),
    .fs_valid          (fs_valid),
    .fs_ptr            (fs_ptr),
    .fs_skip           (fs_skip),
    .push_valid        (push_valid),
    .push_stream       (push_stream),
    .push_sig          (push_sig),
    .stream_free       (stream_free),
    .stream_active     (stream_active),
    .stream_retire     (stream_retire),
    .start             (start),
    .start_ptr         (start_ptr),
    .start_skip        (start_skip),
    .confirm           (confirm),
    .unmatched         (unmatched),
    .m_found           (m_found),
    .credit            (credit),
    .ev_start          (ev_start),
    .ev_start_drop     (ev_start_drop),
    .ev_start_overflow (ev_start_overflow),
    .busy              (match_busy)
  );

  // ----------------------------------------------------------------
  // Stream engines
  // ----------------------------------------------------------------
  logic [STREAMS-1:0]        stream_req;
  logic [STREAMS-1:0][45:0]  stream_addr;
  logic [STREAMS-1:0]        stream_grant;
  logic [STREAMS-1:0]        line_read_req;
  logic [STREAMS-1:0][51:0]  line_read_addr;
  logic [STREAMS-1:0]        line_read_gnt;
  logic [STREAMS-1:0]        line_valid;
  logic [STREAMS-1:0][2:0]   line_entry;
  logic [STREAMS-1:0][45:0]  line_data;
  logic [STREAMS-1:0]        line_last;
  logic [STREAMS-1:0]        line_write_hold;

  for (genvar s = 0; s < STREAMS; s++) begin : u_stream_gen
    tpf_stream #(
      .INDEX (s)
    ) u_stream (
      .clk            (block_clk),
      .rst            (rst),
      .sweep          (sweep),
      .scan_en        (scan_en),
      .start          (start[s]),
      .start_ptr      (start_ptr),
      .start_skip     (start_skip),
      .confirm        (confirm[s]),
      .unmatched      (unmatched),
      .retire_cycles  (retire_cycles),
      .line_mask      (log_mask[23:3]),
      .log_base       (log_base),
      .committed_line (committed_line),
      .open_lines     (open_lines),
      .log_line       (log_write_line),
      .log_hold       (line_write_hold[s]),
      .free           (stream_free[s]),
      .active         (stream_active[s]),
      .retire         (stream_retire[s]),
      .req            (stream_req[s]),
      .addr           (stream_addr[s]),
      .grant          (stream_grant[s]),
      .lr_req         (line_read_req[s]),
      .lr_addr        (line_read_addr[s]),
      .lr_gnt         (line_read_gnt[s]),
      .lw_valid       (line_valid[s]),
      .lw_entry       (line_entry[s]),
      .lw_data        (line_data[s]),
      .lw_last        (line_last[s]),
      .busy           (stream_busy[s])
    );
  end

  // Each term is a stream flop
  assign log_write_hold = |line_write_hold;

  // ----------------------------------------------------------------
  // Issue arbiter and filter
  // ----------------------------------------------------------------
  logic ev_prefetch;
  logic ev_filtered;
  logic ev_filter_drop;

  tpf_issue #(
    .STREAMS (STREAMS)
  ) u_issue (
    .clk                (block_clk),
    .rst                (rst),
    .rst_early          (rst_early),
    .sweep              (sweep),
    .scan_en            (scan_en),
    .active             (stream_active),
    .req                (stream_req),
    .addr           (stream_addr),
    .credit         (credit),
    .grant          (stream_grant),
    .push_valid     (push_valid),
    .push_stream    (push_stream),
    .push_sig       (push_sig),
    .pf_valid       (pf_valid),
    .pf_addr        (pf_addr),
    .pf_tag         (pf_tag),
    .pf_ready       (pf_ready),
    .trig_pulse     (t1_valid),
    .filter_age     (filter_age),
    .filter_age_restart (filter_age_restart),
    .ev_prefetch    (ev_prefetch),
    .ev_filtered    (ev_filtered),
    .ev_filter_drop (ev_filter_drop),
    .busy           (issue_busy)
  );

  // ----------------------------------------------------------------
  // AXI master
  // ----------------------------------------------------------------
  logic [1:0] ev_axi_error;

  tpf_axi #(
    .STREAMS (STREAMS)
  ) u_axi (
    .clk          (block_clk),
    .arst_n       (rst_n),
    .rst          (rst),
    .rst_early    (rst_early),
    .sweep        (sweep),
    .scan_en      (scan_en),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .rr_req       (row_read_req),
    .rr_addr      (row_read_addr),
    .rr_gnt       (row_read_gnt),
    .rl_valid     (row_land_valid),
    .rl_data      (row_land_data),
    .rl_free      (row_land_free),
    .ev_req       (evict_req),
    .ev_addr      (evict_addr),
    .ev_data      (evict_data),
    .ev_gnt       (evict_gnt),
    .eb_valid     (evict_done),
    .log_req      (log_req),
    .log_addr     (log_addr),
    .log_data     (log_data),
    .log_last     (log_last),
    .log_ack      (log_ack),
    .lb_valid     (log_done),
    .lr_req       (line_read_req),
    .lr_addr      (line_read_addr),
    .lr_gnt       (line_read_gnt),
    .lw_valid     (line_valid),
    .lw_entry     (line_entry),
    .lw_data      (line_data),
    .lw_last      (line_last),
    .ev_axi_error (ev_axi_error),
    .busy         (axi_busy)
  );

  // ----------------------------------------------------------------
  // Fill pipe
  // ----------------------------------------------------------------
  tpf_fillpipe u_fillpipe (
    .clk           (clk),
    .scan_en       (scan_en),
    .fill_in_data  (fill_in_data),
    .fill_in_ctrl  (fill_in_ctrl),
    .fill_out_data (fill_out_data),
    .fill_out_ctrl (fill_out_ctrl)
  );

  // ----------------------------------------------------------------
  // Registers and APB
  // ----------------------------------------------------------------
  logic        apb_req;
  logic [11:2] apb_req_addr;
  logic        apb_req_write;
  logic [31:0] apb_req_wdata;
  logic        apb_ack;
  logic [31:0] apb_ack_rdata;
  logic        apb_ack_error;
  logic        status_ready;

  tpf_apb u_apb (
    .pclk         (pclk),
    .prst         (prst),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .req          (apb_req),
    .req_addr     (apb_req_addr),
    .req_write    (apb_req_write),
    .req_wdata    (apb_req_wdata),
    .ack          (apb_ack),
    .ack_rdata    (apb_ack_rdata),
    .ack_error    (apb_ack_error),
    .status_ready (status_ready)
  );

  tpf_regs #(
    .STREAMS (STREAMS)
  ) u_regs (
    .clk_raw        (clk),
    .clk            (block_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .sweep          (sweep),
    .ready          (ready),
    .busy           (regs_busy),
    .req            (apb_req),
    .req_addr       (apb_req_addr),
    .req_write      (apb_req_write),
    .req_wdata      (apb_req_wdata),
    .ack            (apb_ack),
    .ack_rdata      (apb_ack_rdata),
    .ack_error      (apb_ack_error),
    .status_ready   (status_ready),
    .ev_trigger     (t1_valid),
    .ev_prefetch    (ev_prefetch),
    .ev_filtered    (ev_filtered),
    .ev_start       (ev_start),
    .ev_retire      (stream_retire),
    .ev_hit         (ev_hit),
    .ev_miss        (ev_miss),
    .ev_update_drop (ev_update_drop),
    .ev_fill_drop   (ev_fill_drop),
    .ev_log_drop    (ev_log_drop),
    .ev_filter_drop (ev_filter_drop),
    .ev_axi_error   (ev_axi_error),
    .ev_start_drop  ({ev_start_overflow, ev_start_drop}),
    .stream_active  (stream_active),
    .learn          (learn),
    .prefetch_en    (prefetch_en),
    .index_base     (index_base),
    .index_size     (index_size),
    .log_base       (log_base),
    .log_mask           (log_mask),
    .distance           (distance),
    .retire_cycles      (retire_cycles),
    .filter_age         (filter_age),
    .filter_age_restart (filter_age_restart)
  );

  // ----------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------
  // The chains are stitched after placement, which rewires scan_out.
  assign scan_out = '0;

endmodule
