// ------------------------------------------------------------------
// tpf_stream.sv
// Stream engine: chunk refill, head and retire
// ------------------------------------------------------------------

module tpf_stream
  import tpf_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int INDEX = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                sweep,
  input  logic                scan_en,

  input  logic                start,
  input  logic [PTR_W-1:0]    start_ptr,
  input  logic [SKIP_W-1:0]   start_skip,
  input  logic                confirm,
  input  logic                unmatched,
  input  logic [15:0]         retire_cycles,
  input  logic [PTR_W-4:0]    line_mask,
  input  logic [ADDR_W-1:6]   log_base,
  input  logic [20:0]         committed_line,
  input  logic [5:0]          open_lines,
  input  logic [20:0]         log_line,
  output logic                log_hold,

  output logic                free,
  output logic                active,
  output logic                retire,

  output logic                req,
  output logic [LINE_W-1:0]   addr,
  input  logic                grant,

  output logic                lr_req,
  output logic [ADDR_W-1:0]   lr_addr,
  input  logic                lr_gnt,

  input  logic                lw_valid,
  input  logic [2:0]          lw_entry,
  input  logic [LINE_W-1:0]   lw_data,
  input  logic                lw_last,

  output logic                busy
);

  // State bit 1 is busy (not free) and bit 0 active
  localparam logic [1:0] STATE_FREE     = 2'b00;
  localparam logic [1:0] STATE_ACTIVE   = 2'b11;
  localparam logic [1:0] STATE_DRAINING = 2'b10;

  localparam int LINE_BITS = PTR_W - 3;
  localparam int HOLD_N    = 3;

  logic [1:0] state;

  // ----------------------------------------------------------------
  // Unit clock gate
  // ----------------------------------------------------------------
  logic stream_clk;

  tpf_clkgate u_unit_gate (
    .CLK  (clk),
    .EN   (rst | sweep | start | state[1]),
    .SE   (scan_en),
    .GCLK (stream_clk)
  );

  // ----------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------
  logic [15:0]          idle_count;
  logic                 idle_zero;
  logic                 issued;
  logic [SKIP_W-1:0]    skip_count;
  logic                 skip_zero;

  logic [LINE_BITS-1:0] line_next;
  logic [LINE_W-1:0]    line_addr;
  logic [LINE_BITS:0]   line_low;
  logic                 line_load;
  logic                 line_high_load;
  logic                 line_readable;
  logic [LINE_BITS-1:0] line_ahead;
  logic [2:0]           request_gap;
  logic [2:0]           request_slot;
  logic [2:0]           slots_used;
  logic [2:0]           outstanding;
  logic [2:0]           outstanding_next;
  logic [2:0]           outstanding_left;
  logic                 line_take;
  logic                 line_landed;
  logic [LINE_BITS-1:0] log_line_behind;
  logic                 log_line_taken;

  logic [5:0]           write_ptr;
  logic [5:0]           read_ptr;
  logic [5:0]           landed_ahead;
  logic                 entry_ready;
  logic                 write_enable;
  logic                 read_enable;
  logic [LINE_W-1:0]    chunk_rdata;

  logic [HOLD_N-1:0]              hold_valid;
  logic [HOLD_N-1:0][LINE_W-1:0]  hold_entry;
  logic [HOLD_N-1:0]              shifted_valid;
  logic [HOLD_N-1:0][LINE_W-1:0]  shifted_entry;
  logic                 head_valid;
  logic                 read_pending;
  logic                 hold_room;
  logic                 issue;
  logic                 pop;

  logic                 skip_pending;
  logic                 skip_pop;
  logic                 skip_pointer;
  logic                 skip_applied;
  logic                 skip_add;
  logic                 start_add;

  // ----------------------------------------------------------------
  // State and retire
  // ----------------------------------------------------------------
  assign free   = ~state[1];
  assign active = state[0];
  assign busy   = state[1];
  assign retire = active & idle_zero;

  assign outstanding_next = outstanding + 3'(line_take) - 3'(line_landed);

  // No line is taken while retiring or draining, so the state change
  // needs only the landings.
  assign outstanding_left = outstanding - 3'(line_landed);

  always_ff @(posedge stream_clk) begin
    if (rst) begin
      state <= STATE_FREE;
    end else begin
      case (state)
        STATE_FREE: begin
          if (start) begin
            state <= STATE_ACTIVE;
          end
        end
        STATE_ACTIVE: begin
          if (retire) begin
            state <= (outstanding_left == 3'd0) ? STATE_FREE : STATE_DRAINING;
          end
        end
        default: begin
          if (outstanding_left == 3'd0) begin
            state <= STATE_FREE;
          end
        end
      endcase
    end
  end

  // Idle timer, reloaded by every confirm. Its zero flag is registered
  // beside it, so retire and req start from flops. RETIRE is at least
  // 16, so a reload is never zero.
  always_ff @(posedge stream_clk) begin
    if (rst) begin
      idle_count <= '0;
      idle_zero  <= 1'b1;
    end else if (start || (active && confirm)) begin
      idle_count <= retire_cycles;
      idle_zero  <= 1'b0;
    end else if (active && !retire) begin
      idle_count <= idle_count - 16'd1;
      idle_zero  <= idle_count == 16'd1;
    end
  end

  // ----------------------------------------------------------------
  // Line requests
  // ----------------------------------------------------------------
  assign slots_used  = request_slot - read_ptr[5:3];
  assign line_take   = lr_req & lr_gnt;
  assign line_landed = lw_valid & lw_last;
  assign line_ahead  = (line_next - committed_line) & line_mask;

  // The open lines run from the committed head to the line of the next
  // log position. The line after them is refused too, because this flag
  // is a cycle old and the AR can wait in the AXI master while the log
  // position enters that line.
  always_ff @(posedge stream_clk) begin
    if (rst) begin
      line_readable <= 1'b0;
    end else begin
      line_readable <= (line_ahead[LINE_BITS-1:6] != '0) || (line_ahead[5:0] > open_lines);
    end
  end

  assign lr_req = active
                & ~retire
                & line_readable
                & (request_gap == 3'd0)
                & (slots_used < 3'd4);

  assign lr_addr = {line_addr, 6'b0};

  always_ff @(posedge stream_clk) begin
    if (rst) begin
      request_gap  <= '0;
      request_slot <= '0;
      outstanding    <= '0;
      line_load      <= 1'b0;
      line_high_load <= 1'b0;
    end else begin
      // The line address takes two cycles after a start
      if (start) begin
        request_gap <= 3'd2;
      end else if (line_take) begin
        request_gap <= 3'd7;
      end else if (request_gap != 3'd0) begin
        request_gap <= request_gap - 3'd1;
      end

      if (start) begin
        request_slot <= '0;
      end else if (line_take) begin
        request_slot <= request_slot + 3'd1;
      end

      outstanding    <= outstanding_next;
      line_load      <= start | line_take;
      line_high_load <= line_load;
    end
  end

  // Line number and its byte address, qualified by the state
  always_ff @(posedge stream_clk) begin
    if (start) begin
      line_next <= start_ptr[PTR_W-1:3];
    end else if (line_take) begin
      line_next <= (line_next + LINE_BITS'(1)) & line_mask;
    end
  end

  // Base plus line in two steps, the low bits and their carry first.
  // The next request is at least two cycles away after a load.
  always_ff @(posedge stream_clk) begin
    if (line_load) begin
      line_low <= {1'b0, log_base[LINE_BITS+5:6]} + {1'b0, line_next};
    end
    if (line_high_load) begin
      line_addr <= {log_base[ADDR_W-1:LINE_BITS+6] + (LINE_W-LINE_BITS)'(line_low[LINE_BITS]),
                    line_low[LINE_BITS-1:0]};
    end
  end

  // ----------------------------------------------------------------
  // Log write hold
  // ----------------------------------------------------------------
  // Lines taken and not yet landed run from line_next - outstanding to
  // line_next - 1, and the log write of such a line is held. A line
  // taken in the last two cycles is not seen yet. That is safe because
  // its grant needed the line closed a cycle before, and an open line
  // is written out no sooner than 20 cycles after it opens.
  assign log_line_behind = (line_next - log_line) & line_mask;

  // The outstanding count after this cycle's landing clears the flag
  // before the stream clock stops. Its own zero test keeps an unloaded
  // line_next from making the flag unknown.
  assign log_line_taken = (outstanding_left != 3'd0)
                        & (log_line_behind[LINE_BITS-1:3] == '0)
                        & (log_line_behind[2:0] != 3'd0)
                        & (log_line_behind[2:0] <= outstanding_left);

  always_ff @(posedge stream_clk) begin
    if (rst) begin
      log_hold <= 1'b0;
    end else begin
      log_hold <= log_line_taken;
    end
  end

  // ----------------------------------------------------------------
  // Chunk
  // ----------------------------------------------------------------
  // The read pointer starts at the entry offset of the first line while
  // the write pointer starts at zero, so landed_ahead is negative until
  // that line reaches the offset.
  assign landed_ahead = write_ptr - read_ptr;
  assign entry_ready  = (landed_ahead != 6'd0)
                      & (~landed_ahead[5] | (landed_ahead[4:0] == 5'd0));

  assign write_enable = lw_valid & active;

  always_ff @(posedge stream_clk) begin
    if (rst) begin
      write_ptr <= '0;
    end else if (start) begin
      write_ptr <= '0;
    end else if (write_enable) begin
      write_ptr <= write_ptr + 6'd1;
    end
  end

  always_ff @(posedge stream_clk) begin
    if (rst) begin
      read_ptr <= '0;
    end else if (start) begin
      read_ptr <= {3'd0, start_ptr[2:0]};
    end else if (read_enable || skip_pointer) begin
      read_ptr <= read_ptr + 6'd1;
    end
  end

  tpf_rf_32x46 u_chunk (
    .clk     (stream_clk),
    .scan_en (scan_en),
    .ren     (read_enable),
    .raddr   (read_ptr[4:0]),
    .rdata   (chunk_rdata),
    .wen     (write_enable),
    .waddr   ({write_ptr[4:3], lw_entry}),
    .wdata   (lw_data)
  );

  // ----------------------------------------------------------------
  // Head and hold entries
  // ----------------------------------------------------------------
  // Entry 0 is the head. A chunk read is made only when the entries
  // and the read in flight leave a place without counting an issue in
  // this cycle, so the grant never reaches the chunk's enable. Three
  // entries still let the stream be granted in consecutive cycles.
  assign issue      = grant;
  assign pop        = issue | skip_pop;
  assign head_valid = hold_valid[0];
  assign hold_room  = ~hold_valid[2] & ~(hold_valid[1] & read_pending);

  assign read_enable = active
                     & ~retire
                     & entry_ready
                     & ~skip_pending
                     & hold_room;

  assign req  = active & ~retire & head_valid & skip_zero;
  assign addr = hold_entry[0];

  always_ff @(posedge stream_clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  // Pop first, then the read data at the first free entry
  always_comb begin
    if (pop) begin
      shifted_valid = {1'b0, hold_valid[HOLD_N-1:1]};
      shifted_entry = {hold_entry[HOLD_N-1], hold_entry[HOLD_N-1:1]};
    end else begin
      shifted_valid = hold_valid;
      shifted_entry = hold_entry;
    end
  end

  always_ff @(posedge stream_clk) begin
    if (rst) begin
      hold_valid <= '0;
    end else if (start || !active) begin
      hold_valid <= '0;
    end else begin
      for (int k = 0; k < HOLD_N; k++) begin
        hold_valid[k] <= shifted_valid[k]
                       | (read_pending & ~shifted_valid[k] & (k == 0 || shifted_valid[k - 1]));
      end
    end
  end

  always_ff @(posedge stream_clk) begin
    for (int k = 0; k < HOLD_N; k++) begin
      if (read_pending && !shifted_valid[k] && (k == 0 || shifted_valid[k - 1])) begin
        hold_entry[k] <= chunk_rdata;
      end else if (pop) begin
        hold_entry[k] <= shifted_entry[k];
      end
    end
  end

  // ----------------------------------------------------------------
  // Skip before the first issue
  // ----------------------------------------------------------------
  // An unmatched trigger before the first issue discards the oldest
  // entry not yet issued: the head if loaded, else the chunk entry at
  // the read pointer once it has landed.
  assign skip_pending = active & ~skip_zero;
  assign skip_pop     = skip_pending & head_valid;
  assign skip_pointer = skip_pending & ~head_valid & ~read_pending & entry_ready;
  assign skip_applied = skip_pop | skip_pointer;
  assign skip_add     = active & unmatched & ~issued & ~issue;

  // The start arrives a cycle after the match that made it, so an
  // unmatched pulse in that cycle counts too, saturated like the rest.
  assign start_add    = unmatched & (start_skip != '1);

  always_ff @(posedge stream_clk) begin
    if (rst) begin
      issued     <= 1'b0;
      skip_count <= '0;
      skip_zero  <= 1'b1;
    end else if (start) begin
      issued     <= 1'b0;
      skip_count <= start_skip + SKIP_W'(start_add);
      skip_zero  <= start_skip == '0 && !start_add;
    end else begin
      if (issue) begin
        issued <= 1'b1;
      end
      if (skip_add && !skip_applied && skip_count != '1) begin
        skip_count <= skip_count + SKIP_W'(1);
        skip_zero  <= 1'b0;
      end else if (!skip_add && skip_applied) begin
        skip_count <= skip_count - SKIP_W'(1);
        skip_zero  <= skip_count == SKIP_W'(1);
      end
    end
  end

endmodule
