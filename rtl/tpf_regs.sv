// ------------------------------------------------------------------
// tpf_regs.sv
// Register file, counters and clk side of the APB crossing
// ------------------------------------------------------------------

module tpf_regs #(
  parameter int STREAMS = 8
) (
  input  logic               clk_raw,
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               sweep,
  output logic               ready,
  output logic               busy,

  // Crossing from the pclk side
  input  logic               req,
  input  logic [11:2]        req_addr,
  input  logic               req_write,
  input  logic [31:0]        req_wdata,
  output logic               ack,
  output logic [31:0]        ack_rdata,
  output logic               ack_error,
  output logic               status_ready,

  // Events
  input  logic               ev_trigger,
  input  logic               ev_prefetch,
  input  logic               ev_filtered,
  input  logic               ev_start,
  input  logic [STREAMS-1:0] ev_retire,
  input  logic               ev_hit,
  input  logic               ev_miss,
  input  logic               ev_update_drop,
  input  logic               ev_fill_drop,
  input  logic               ev_log_drop,
  input  logic               ev_filter_drop,
  input  logic [1:0]         ev_axi_error,
  input  logic [1:0]         ev_start_drop,
  input  logic [STREAMS-1:0] stream_active,

  // Configuration
  output logic               learn,
  output logic               prefetch_en,
  output logic [51:5]        index_base,
  output logic [4:0]         index_size,
  output logic [51:6]        log_base,
  output logic [23:0]        log_mask,
  output logic [4:0]         distance,
  output logic [15:0]        retire_cycles,
  output logic [15:0]        filter_age,
  output logic               filter_age_restart
);

  // ----------------------------------------------------------------
  // Register offsets
  // ----------------------------------------------------------------
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_CTRL          = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_PARAM         = 12'h00C;
  localparam logic [11:0] ADDR_INDEX_BASE_LO = 12'h010;
  localparam logic [11:0] ADDR_INDEX_BASE_HI = 12'h014;
  localparam logic [11:0] ADDR_INDEX_SIZE    = 12'h018;
  localparam logic [11:0] ADDR_LOG_BASE_LO   = 12'h020;
  localparam logic [11:0] ADDR_LOG_BASE_HI   = 12'h024;
  localparam logic [11:0] ADDR_LOG_SIZE      = 12'h028;
  localparam logic [11:0] ADDR_DISTANCE      = 12'h030;
  localparam logic [11:0] ADDR_RETIRE        = 12'h034;
  localparam logic [11:0] ADDR_FILTER_AGE    = 12'h038;
  localparam logic [11:0] ADDR_COUNTER_FIRST = 12'h040;
  localparam logic [11:0] ADDR_COUNTER_LAST  = 12'h070;

  localparam logic [31:0] ID_VALUE = 32'h5A54_0001;

  // Counter order follows the register map from 0x040
  localparam int TRIGGERS     = 0;
  localparam int PREFETCHES   = 1;
  localparam int FILTERED     = 2;
  localparam int STARTS       = 3;
  localparam int RETIRES      = 4;
  localparam int ROW_HITS     = 5;
  localparam int ROW_MISSES   = 6;
  localparam int UPDATE_DROPS = 7;
  localparam int FILL_DROPS   = 8;
  localparam int LOG_DROPS    = 9;
  localparam int FILTER_DROPS = 10;
  localparam int AXI_ERRORS   = 11;
  localparam int START_DROPS  = 12;
  localparam int COUNTERS     = 13;

  localparam int STEP_W = $clog2(STREAMS + 1);

  function automatic logic [4:0] clamp5(input logic [4:0] value,
                                        input logic [4:0] low,
                                        input logic [4:0] high);
    if (value < low) begin
      clamp5 = low;
    end else if (value > high) begin
      clamp5 = high;
    end else begin
      clamp5 = value;
    end
  endfunction

  // Position mask of a ring of 2^m entries
  function automatic logic [23:0] mask_of(input logic [4:0] size);
    mask_of = (24'd1 << size) - 24'd1;
  endfunction

  function automatic logic [STEP_W-1:0] count_ones(input logic [STREAMS-1:0] bits);
    count_ones = '0;
    for (int i = 0; i < STREAMS; i++) begin
      count_ones = count_ones + STEP_W'(bits[i]);
    end
  endfunction

  logic                req_sync;
  logic [4:0]          log_size;
  logic                armed;
  logic                access;
  logic                write_hit;
  logic                unit_clk;
  logic                unit_enable;
  logic                trigger_held;
  logic                prefetch_held;
  logic                filtered_held;
  logic                start_held;
  logic [STREAMS-1:0]  retire_held;
  logic                hit_held;
  logic                miss_held;
  logic                update_drop_held;
  logic                fill_drop_held;
  logic                log_drop_held;
  logic                filter_drop_held;
  logic [1:0]          axi_error_held;
  logic [1:0]          start_drop_held;
  logic [STEP_W-1:0]   step [COUNTERS];
  logic [31:0]         counter [COUNTERS];
  logic [31:0]         read_data;
  logic                read_error;
  logic [11:0]         word_addr;
  logic [3:0]          counter_select;

  assign ready = !rst && !sweep;

  // ----------------------------------------------------------------
  // Request synchronizer
  // ----------------------------------------------------------------
  // On the raw clock, because its output opens the block gate. It
  // resets to one so that a request already high when the reset ends
  // is not taken for a new one.
  tpf_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk (clk_raw),
    .rst (rst),
    .d   (req),
    .q   (req_sync)
  );

  // ----------------------------------------------------------------
  // Event capture
  // ----------------------------------------------------------------
  // Pulses are registered on the block clock, which is open whenever
  // a unit that raises one is busy, and counted a cycle later. Several
  // streams can retire in one cycle, and two drops or errors can meet.
  always_ff @(posedge clk) begin
    if (rst) begin
      trigger_held     <= 1'b0;
      prefetch_held    <= 1'b0;
      filtered_held    <= 1'b0;
      start_held       <= 1'b0;
      retire_held      <= '0;
      hit_held         <= 1'b0;
      miss_held        <= 1'b0;
      update_drop_held <= 1'b0;
      fill_drop_held   <= 1'b0;
      log_drop_held    <= 1'b0;
      filter_drop_held <= 1'b0;
      axi_error_held   <= '0;
      start_drop_held  <= '0;
    end else begin
      trigger_held     <= ev_trigger;
      prefetch_held    <= ev_prefetch;
      filtered_held    <= ev_filtered;
      start_held       <= ev_start;
      retire_held      <= ev_retire;
      hit_held         <= ev_hit;
      miss_held        <= ev_miss;
      update_drop_held <= ev_update_drop;
      fill_drop_held   <= ev_fill_drop;
      log_drop_held    <= ev_log_drop;
      filter_drop_held <= ev_filter_drop;
      axi_error_held   <= ev_axi_error;
      start_drop_held  <= ev_start_drop;
    end
  end

  // Counter steps
  always_comb begin
    step[TRIGGERS]     = STEP_W'(trigger_held);
    step[PREFETCHES]   = STEP_W'(prefetch_held);
    step[FILTERED]     = STEP_W'(filtered_held);
    step[STARTS]       = STEP_W'(start_held);
    step[RETIRES]      = count_ones(retire_held);
    step[ROW_HITS]     = STEP_W'(hit_held);
    step[ROW_MISSES]   = STEP_W'(miss_held);
    step[UPDATE_DROPS] = STEP_W'(update_drop_held);
    step[FILL_DROPS]   = STEP_W'(fill_drop_held);
    step[LOG_DROPS]    = STEP_W'(log_drop_held);
    step[FILTER_DROPS] = STEP_W'(filter_drop_held);
    step[AXI_ERRORS]   = STEP_W'(axi_error_held[0]) + STEP_W'(axi_error_held[1]);
    step[START_DROPS]  = STEP_W'(start_drop_held[0]) + STEP_W'(start_drop_held[1]);
  end

  // ----------------------------------------------------------------
  // Unit clock gate
  // ----------------------------------------------------------------
  // Busy is registered a cycle ahead from the handshake state, the
  // event pulses and the reset. The request synchronizer wakes the
  // block itself. The unit gate serves the handshake and the
  // configuration alone, since the counters have gates of their own.
  logic busy_held;
  logic access_held;
  logic event_any;

  assign event_any = ev_trigger
                   | ev_prefetch
                   | ev_filtered
                   | ev_start
                   | (|ev_retire)
                   | ev_hit
                   | ev_miss
                   | ev_update_drop
                   | ev_fill_drop
                   | ev_log_drop
                   | ev_filter_drop
                   | (|ev_axi_error)
                   | (|ev_start_drop);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_held   <= 1'b1;
      access_held <= 1'b1;
    end else begin
      busy_held   <= ack | ~armed | event_any | req_sync | sweep;
      access_held <= ack | ~armed | req_sync | sweep;
    end
  end

  assign busy = busy_held | req_sync;

  assign unit_enable = access_held || req_sync || rst || sweep;

  tpf_clkgate u_unit_gate (
    .CLK  (clk),
    .EN   (unit_enable),
    .SE   (scan_en),
    .GCLK (unit_clk)
  );

  // ----------------------------------------------------------------
  // Status level
  // ----------------------------------------------------------------
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      status_ready <= 1'b0;
    end else begin
      status_ready <= ready;
    end
  end

  // ----------------------------------------------------------------
  // Handshake
  // ----------------------------------------------------------------
  // A request is taken only after req has been seen low since the
  // reset, and only while the block is ready.
  assign access = req_sync && armed && !ack && ready;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      armed <= 1'b0;
      ack   <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
      ack   <= 1'b0;
    end else if (access) begin
      armed <= 1'b0;
      ack   <= 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Read decode
  // ----------------------------------------------------------------
  assign word_addr      = {req_addr, 2'b00};
  assign counter_select = 4'(req_addr[5:2]);

  always_comb begin
    read_data  = '0;
    read_error = 1'b0;
    case (word_addr)
      ADDR_ID:            read_data = ID_VALUE;
      ADDR_CTRL:          read_data = {30'd0, prefetch_en, learn};
      ADDR_STATUS: begin
        read_data[0] = ready;
        read_data[16 +: STREAMS] = stream_active;
      end
      ADDR_PARAM:         read_data = 32'(STREAMS);
      ADDR_INDEX_BASE_LO: read_data = {index_base[31:5], 5'd0};
      ADDR_INDEX_BASE_HI: read_data = {12'd0, index_base[51:32]};
      ADDR_INDEX_SIZE:    read_data = {27'd0, index_size};
      ADDR_LOG_BASE_LO:   read_data = {log_base[31:6], 6'd0};
      ADDR_LOG_BASE_HI:   read_data = {12'd0, log_base[51:32]};
      ADDR_LOG_SIZE:      read_data = {27'd0, log_size};
      ADDR_DISTANCE:      read_data = {27'd0, distance};
      ADDR_RETIRE:        read_data = {16'd0, retire_cycles};
      ADDR_FILTER_AGE:    read_data = {16'd0, filter_age};
      default: begin
        if (word_addr >= ADDR_COUNTER_FIRST && word_addr <= ADDR_COUNTER_LAST) begin
          for (int i = 0; i < COUNTERS; i++) begin
            if (counter_select == 4'(i)) begin
              read_data = counter[i];
            end
          end
        end else begin
          read_error = 1'b1;
        end
      end
    endcase
  end

  // No reset. The pclk side can still take these up to two pclk edges
  // after a reset has cleared ack, so they must hold the last access's
  // result. armed keeps them from loading again until req has fallen.
  always_ff @(posedge unit_clk) begin
    if (access) begin
      ack_rdata <= req_write ? 32'd0 : read_data;
      ack_error <= read_error;
    end
  end

  // ----------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------
  assign write_hit = access && req_write;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      learn         <= 1'b1;
      prefetch_en   <= 1'b1;
      index_base    <= '0;
      index_size    <= 5'd16;
      log_base      <= {20'h00001, 26'd0};
      log_size      <= 5'd16;
      distance      <= 5'd16;
      retire_cycles <= 16'd256;
      filter_age    <= 16'd512;
      log_mask      <= mask_of(5'd16);
    end else if (write_hit) begin
      case (word_addr)
        ADDR_CTRL: begin
          learn       <= req_wdata[0];
          prefetch_en <= req_wdata[1];
        end
        ADDR_INDEX_BASE_LO: index_base[31:5]  <= req_wdata[31:5];
        ADDR_INDEX_BASE_HI: index_base[51:32] <= req_wdata[19:0];
        ADDR_INDEX_SIZE:    index_size        <= clamp5(req_wdata[4:0], 5'd8, 5'd24);
        ADDR_LOG_BASE_LO:   log_base[31:6]    <= req_wdata[31:6];
        ADDR_LOG_BASE_HI:   log_base[51:32]   <= req_wdata[19:0];
        ADDR_LOG_SIZE: begin
          log_size <= clamp5(req_wdata[4:0], 5'd6, 5'd24);
          log_mask <= mask_of(clamp5(req_wdata[4:0], 5'd6, 5'd24));
        end
        ADDR_DISTANCE:      distance          <= clamp5(req_wdata[4:0], 5'd4, 5'd16);
        ADDR_RETIRE:        retire_cycles     <= (req_wdata[15:0] < 16'd16) ? 16'd16 : req_wdata[15:0];
        ADDR_FILTER_AGE:    filter_age        <= req_wdata[15:0];
        default: ;
      endcase
    end
  end

  // A FILTER_AGE write restarts the aging count in the issue arbiter
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      filter_age_restart <= 1'b0;
    end else begin
      filter_age_restart <= write_hit && word_addr == ADDR_FILTER_AGE;
    end
  end

  // ----------------------------------------------------------------
  // Event counters
  // ----------------------------------------------------------------
  // Each counter has its own gate on the block clock, which opens for
  // its own events, so an event clocks one counter.
  logic [COUNTERS-1:0] counting;

  always_comb begin
    counting[TRIGGERS]     = trigger_held;
    counting[PREFETCHES]   = prefetch_held;
    counting[FILTERED]     = filtered_held;
    counting[STARTS]       = start_held;
    counting[RETIRES]      = |retire_held;
    counting[ROW_HITS]     = hit_held;
    counting[ROW_MISSES]   = miss_held;
    counting[UPDATE_DROPS] = update_drop_held;
    counting[FILL_DROPS]   = fill_drop_held;
    counting[LOG_DROPS]    = log_drop_held;
    counting[FILTER_DROPS] = filter_drop_held;
    counting[AXI_ERRORS]   = |axi_error_held;
    counting[START_DROPS]  = |start_drop_held;
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count_q;

    tpf_clkgate u_gate (
      .CLK  (clk),
      .EN   (rst || counting[i]),
      .SE   (scan_en),
      .GCLK (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 32'(step[i]);
      end
    end

    assign counter[i] = count_q;
  end

endmodule
