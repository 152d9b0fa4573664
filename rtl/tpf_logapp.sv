// ------------------------------------------------------------------
// tpf_logapp.sv
// Log appender with two staging buffers
// ------------------------------------------------------------------

module tpf_logapp
  import tpf_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              sweep,
  input  logic              scan_en,

  // Trigger in cycle 1
  input  logic              t1_valid,
  input  logic [LINE_W-1:0] t1_addr,
  input  logic              t1_hit,
  input  logic              learn,

  // Configuration
  input  logic [PTR_W-1:0]  log_mask,
  input  logic [51:6]       log_base,

  // Positions
  output logic [PTR_W-1:0]  log_pos,
  output logic [20:0]       committed_line,
  output logic [5:0]        open_lines,
  output logic [20:0]       write_line,

  // Line writes to the AXI master
  output logic              log_req,
  output logic [ADDR_W-1:0] log_addr,
  output logic [ROW_W-1:0]  log_data,
  output logic              log_last,
  input  logic              log_ack,
  input  logic              lb_valid,
  input  logic              write_hold,

  // Events and state
  output logic              ev_log_drop,
  output logic              busy
);

  // ----------------------------------------------------------------
  // Unit clock
  // ----------------------------------------------------------------
  logic unit_enable;
  logic unit_clk;

  tpf_clkgate u_unit_gate (
    .CLK  (clk),
    .EN   (unit_enable),
    .SE   (scan_en),
    .GCLK (unit_clk)
  );

  // ----------------------------------------------------------------
  // Ring masks
  // ----------------------------------------------------------------
  logic [PTR_W-1:0] position_mask;
  logic [20:0]      line_mask;

  assign position_mask = log_mask;
  assign line_mask     = position_mask[PTR_W-1:3];

  // ----------------------------------------------------------------
  // Entry write
  // ----------------------------------------------------------------
  // Buffer b holds the positions with bit 6 equal to b. With the
  // smallest ring (64 entries) only buffer 0 is used.
  logic [PTR_W-1:0] position_q;
  logic [1:0]       full_q;
  logic             write_buffer;
  logic             log_take;
  logic             log_write;
  logic             log_drop;
  logic             ev_log_drop_q;
  logic [1:0]       write_enable;
  logic [63:0]      write_data;

  assign write_buffer = position_q[6];
  assign log_take     = t1_valid && learn;
  assign log_drop     = log_take && full_q[write_buffer];
  assign log_write    = log_take && !full_q[write_buffer];
  assign write_data   = {17'd0, t1_hit, t1_addr};

  assign write_enable[0] = log_write && !write_buffer;
  assign write_enable[1] = log_write && write_buffer;

  assign log_pos = position_q;

  // ----------------------------------------------------------------
  // Line read
  // ----------------------------------------------------------------
  // Eight words of the next line are read one a cycle into the line
  // register. Reading stops after word 7 until beat 1 is taken.
  logic [20:0]       drain_line_q;
  logic              drain_buffer;
  logic [2:0]        read_word_q;
  logic              fetch;
  logic              fetch_valid_q;
  logic [2:0]        fetch_word_q;
  logic [1:0]        read_enable;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][63:0]  read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [46:0]       fetched;
  logic [7:0][46:0]  line_q;
  logic              line_ready_q;
  logic              line_ready_next;
  logic              beat_q;
  logic              beat_next;
  logic              request_q;

  assign drain_buffer = drain_line_q[3];
  assign fetch        = full_q[drain_buffer]
                     && !line_ready_q
                     && !(fetch_valid_q && fetch_word_q == 3'd7);

  assign read_enable[0] = fetch && !drain_buffer;
  assign read_enable[1] = fetch && drain_buffer;
  assign fetched        = read_data[drain_buffer][46:0];

  // ----------------------------------------------------------------
  // Staging buffers
  // ----------------------------------------------------------------
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    tpf_rf_64x64 u_staging (
      .clk     (unit_clk),
      .scan_en (scan_en),
      .ren     (read_enable[b]),
      .raddr   ({drain_line_q[2:0], read_word_q}),
      .rdata   (read_data[b]),
      .wen     (write_enable[b]),
      .waddr   (position_q[5:0]),
      .wdata   (write_data)
    );
  end

  // ----------------------------------------------------------------
  // Line write request
  // ----------------------------------------------------------------
  // Each beat is held until log_ack. Beat 1 follows in the cycle after
  // beat 0 is taken, which the AXI master relies on. The line address
  // is registered while the words are read, eight cycles before use.
  // The add takes two steps, the low bits with their carry first,
  // within the eight word reads.
  logic [45:0] line_address_q;
  logic [21:0] line_low_q;

  always_ff @(posedge unit_clk) begin
    if (fetch) begin
      line_low_q <= {1'b0, log_base[26:6]} + {1'b0, drain_line_q};
    end
    if (fetch_valid_q) begin
      line_address_q <= {log_base[51:27] + 25'(line_low_q[21]), line_low_q[20:0]};
    end
  end

  // A stream with a read of this line outstanding holds back beat 0,
  // and with it the AW. The hold is folded into the request flop, so
  // log_req stays a register output into the write arbiter.
  always_comb begin
    line_ready_next = line_ready_q;
    beat_next       = beat_q;
    if (fetch_valid_q && fetch_word_q == 3'd7) begin
      line_ready_next = 1'b1;
    end
    if (log_ack) begin
      beat_next = !beat_q;
      if (beat_q) begin
        line_ready_next = 1'b0;
      end
    end
  end

  assign log_req    = request_q;
  assign log_last   = beat_q;
  assign log_addr   = {line_address_q, 6'd0};
  assign write_line = drain_line_q;

  always_comb begin
    log_data = '0;
    for (int j = 0; j < 4; j++) begin
      log_data[64*j +: 47] = beat_q ? line_q[j + 4] : line_q[j];
    end
  end

  // ----------------------------------------------------------------
  // State
  // ----------------------------------------------------------------
  logic [20:0] committed_q;
  logic [5:0]  open_q;
  logic        line_open;
  logic        line_close;

  // Lines from the committed head up to the line of the next position.
  // A line opens when the position enters it and closes with its write
  // response. Staging, the line register and the AXI master's 15 bursts
  // bound the count at 32.
  assign line_open  = log_write && position_q[2:0] == 3'd7;
  assign line_close = lb_valid;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      open_q <= 6'd1;
    end else if (line_open && !line_close) begin
      open_q <= open_q + 6'd1;
    end else if (!line_open && line_close) begin
      open_q <= open_q - 6'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      position_q    <= '0;
      full_q        <= '0;
      drain_line_q  <= '0;
      read_word_q   <= '0;
      fetch_valid_q <= 1'b0;
      fetch_word_q  <= '0;
      line_ready_q  <= 1'b0;
      beat_q        <= 1'b0;
      request_q     <= 1'b0;
      committed_q   <= '0;
      ev_log_drop_q <= 1'b0;
    end else begin
      ev_log_drop_q <= log_drop;

      // Position advance
      if (log_write) begin
        position_q <= (position_q + 1'b1) & position_mask;
        if (position_q[5:0] == 6'd63) begin
          full_q[write_buffer] <= 1'b1;
        end
      end

      // Word fetch
      fetch_valid_q <= fetch;
      if (fetch) begin
        fetch_word_q <= read_word_q;
        read_word_q  <= read_word_q + 3'd1;
      end
      line_ready_q <= line_ready_next;
      beat_q       <= beat_next;
      request_q    <= line_ready_next && (beat_next || !write_hold);

      // The buffer takes entries again once its last word is read,
      // without waiting for the write responses
      if (fetch && read_word_q == 3'd7 && drain_line_q[2:0] == 3'd7) begin
        full_q[drain_buffer] <= 1'b0;
      end

      // Beat hand-off
      if (log_ack && beat_q) begin
        drain_line_q <= (drain_line_q + 1'b1) & line_mask;
      end

      // Committed head
      if (lb_valid) begin
        committed_q <= (committed_q + 1'b1) & line_mask;
      end
    end
  end

  // Line words are qualified by line_ready_q
  always_ff @(posedge unit_clk) begin
    if (fetch_valid_q) begin
      line_q[fetch_word_q] <= fetched;
    end
  end

  assign committed_line = committed_q;
  assign open_lines     = open_q;
  assign ev_log_drop    = ev_log_drop_q;

  // ----------------------------------------------------------------
  // Busy and unit gate enable
  // ----------------------------------------------------------------
  // Busy is registered a cycle ahead. Only a trigger starts new work.
  logic busy_now;

  assign busy_now = |full_q
                 || fetch_valid_q
                 || line_ready_q
                 || ev_log_drop_q;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      busy <= 1'b1;
    end else begin
      busy <= busy_now || t1_valid;
    end
  end

  assign unit_enable = busy
                    || t1_valid
                    || lb_valid
                    || rst
                    || sweep;

endmodule
