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
  input  logic                scan_en,

  input  logic                start,
  input  logic [PTR_W-1:0]    start_ptr,
  input  logic [SKIP_W-1:0]   start_skip,
  input  logic                confirm,
  input  logic                unmatched,
  input  logic [15:0]         retire_cycles,
  input  logic [4:0]          log_size,
  input  logic [ADDR_W-1:6]   log_base,
  input  logic [20:0]         committed_line,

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

  localparam logic [1:0] STATE_FREE     = 2'd0;
  localparam logic [1:0] STATE_ACTIVE   = 2'd1;
  localparam logic [1:0] STATE_DRAINING = 2'd2;

  localparam int LINE_BITS = PTR_W - 3;

  logic [1:0] state;

  // ----------------------------------------------------------------
  // Unit clock gate
  // ----------------------------------------------------------------
  logic stream_clk;

  tpf_clkgate u_unit_gate (
    .CLK  (clk),
    .EN   (rst | start | (state != STATE_FREE)),
    .SE   (scan_en),
    .GCLK (stream_clk)
  );

  // ----------------------------------------------------------------
  // Ring sizes
  // ----------------------------------------------------------------
  logic [LINE_BITS-1:0] line_mask;
  logic [LINE_BITS-1:0] half_mask;

  assign line_mask = ~({LINE_BITS{1'b1}} << (log_size - 5'd3));
  assign half_mask = line_mask >> 1;

  // ----------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------
  logic [15:0]          idle_count;
  logic                 issued;
  logic [SKIP_W-1:0]    skip_count;

  logic [LINE_BITS-1:0] line_next;
  logic [LINE_W-1:0]    line_addr;
  logic                 line_load;
  logic                 line_below;
  logic [LINE_BITS-1:0] line_lag;
  logic [2:0]           request_gap;
  logic [2:0]           request_slot;
  logic [2:0]           slots_used;
  logic [2:0]           outstanding;
  logic [2:0]           outstanding_next;
  logic                 line_take;
  logic                 line_landed;

  logic [5:0]           write_ptr;
  logic [5:0]           read_ptr;
  logic [5:0]           landed_ahead;
  logic                 entry_ready;
  logic                 write_enable;
  logic                 read_enable;
  logic [LINE_W-1:0]    chunk_rdata;

  logic [LINE_W-1:0]    head;
  logic                 head_valid;
  logic [LINE_W-1:0]    spare;
  logic                 spare_valid;
  logic                 read_pending;
  logic                 head_room;
  logic                 issue;
  logic                 pop;

  logic                 skip_pending;
  logic                 skip_pop;
  logic                 skip_pointer;
  logic                 skip_applied;
  logic                 skip_add;

  // ----------------------------------------------------------------
  // State and retire
  // ----------------------------------------------------------------
  assign free   = (state == STATE_FREE);
  assign active = (state == STATE_ACTIVE);
  assign busy   = ~free;
  assign retire = active & (idle_count == 16'd0);

  assign outstanding_next = outstanding + 3'(line_take) - 3'(line_landed);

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
            state <= (outstanding_next == 3'd0) ? STATE_FREE : STATE_DRAINING;
          end
        end
        default: begin
          if (outstanding_next == 3'd0) begin
            state <= STATE_FREE;
          end
        end
      endcase
    end
  end

  // Idle timer, reloaded by every confirm
  always_ff @(posedge stream_clk) begin
    if (rst) begin
      idle_count <= '0;
    end else if (start || (active && confirm)) begin
      idle_count <= retire_cycles;
    end else if (active && !retire) begin
      idle_count <= idle_count - 16'd1;
    end
  end

  // ----------------------------------------------------------------
  // Line requests
  // ----------------------------------------------------------------
  assign slots_used  = request_slot - read_ptr[5:3];
  assign line_take   = lr_req & lr_gnt;
  assign line_landed = lw_valid & lw_last;
  assign line_lag    = (committed_line - line_next) & line_mask;

  // A line is below the committed head when it trails it by less than
  // half the ring, so a start inside the staging lines waits.
  always_ff @(posedge stream_clk) begin
    if (rst) begin
      line_below <= 1'b0;
    end else begin
      line_below <= (line_lag != '0) && ((line_lag & ~half_mask) == '0);
    end
  end

  assign lr_req = active
                & ~retire
                & line_below
                & (request_gap == 3'd0)
                & (slots_used < 3'd4);

  assign lr_addr = {line_addr, 6'b0};

  always_ff @(posedge stream_clk) begin
    if (rst) begin
      request_gap  <= '0;
      request_slot <= '0;
      outstanding  <= '0;
      line_load    <= 1'b0;
    end else begin
      if (start) begin
        request_gap <= 3'd1;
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

      outstanding <= outstanding_next;
      line_load   <= start | line_take;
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

  always_ff @(posedge stream_clk) begin
    if (line_load) begin
      line_addr <= log_base + LINE_W'(line_next);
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
  // Head and spare
  // ----------------------------------------------------------------
  // Read one ahead while the head, the spare and the read in flight
  // leave a place for the data, counting an issue in this cycle.
  assign issue = grant;
  assign pop   = issue | skip_pop;

  always_comb begin
    case ({head_valid, spare_valid})
      2'b00:   head_room = 1'b1;
      2'b10:   head_room = ~read_pending | issue;
      default: head_room = ~read_pending & issue;
    endcase
  end

  assign read_enable = active
                     & ~retire
                     & entry_ready
                     & ~skip_pending
                     & head_room;

  assign req  = active & ~retire & head_valid & (skip_count == '0);
  assign addr = head;

  always_ff @(posedge stream_clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge stream_clk) begin
    if (rst) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (start || !active) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (pop) begin
      head_valid  <= spare_valid | read_pending;
      spare_valid <= spare_valid & read_pending;
    end else if (!head_valid) begin
      head_valid  <= read_pending;
    end else if (!spare_valid) begin
      spare_valid <= read_pending;
    end
  end

  always_ff @(posedge stream_clk) begin
    if (pop && spare_valid) begin
      head <= spare;
    end else if (read_pending && (pop || !head_valid)) begin
      head <= chunk_rdata;
    end
  end

  always_ff @(posedge stream_clk) begin
    if (read_pending && head_valid && (pop ? spare_valid : !spare_valid)) begin
      spare <= chunk_rdata;
    end
  end

  // ----------------------------------------------------------------
  // Skip before the first issue
  // ----------------------------------------------------------------
  // An unmatched trigger before the first issue discards the oldest
  // entry not yet issued: the head if loaded, else the chunk entry at
  // the read pointer once it has landed.
  assign skip_pending = active & (skip_count != '0);
  assign skip_pop     = skip_pending & head_valid;
  assign skip_pointer = skip_pending & ~head_valid & ~read_pending & entry_ready;
  assign skip_applied = skip_pop | skip_pointer;
  assign skip_add     = active & unmatched & ~issued & ~issue;

  always_ff @(posedge stream_clk) begin
    if (rst) begin
      issued     <= 1'b0;
      skip_count <= '0;
    end else if (start) begin
      issued     <= 1'b0;
      skip_count <= start_skip;
    end else begin
      if (issue) begin
        issued <= 1'b1;
      end
      if (skip_add && !skip_applied && skip_count != '1) begin
        skip_count <= skip_count + SKIP_W'(1);
      end else if (!skip_add && skip_applied) begin
        skip_count <= skip_count - SKIP_W'(1);
      end
    end
  end

endmodule
