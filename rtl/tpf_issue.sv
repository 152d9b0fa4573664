// ------------------------------------------------------------------
// tpf_issue.sv
// Issue arbiter, recent-prefetch filter, prefetch output
// ------------------------------------------------------------------

module tpf_issue
  import tpf_pkg::*;
#(
  parameter int STREAMS = 8
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           rst_early,
  input  logic                           sweep,
  input  logic                           scan_en,

  // Streams
  input  logic [STREAMS-1:0]             active,
  input  logic [STREAMS-1:0]             req,
  input  logic [STREAMS-1:0][LINE_W-1:0] addr,
  input  logic [STREAMS-1:0]             credit,
  output logic [STREAMS-1:0]             grant,

  // Lookahead queue push
  output logic                           push_valid,
  output logic [3:0]                     push_stream,
  output logic [SIG_W-1:0]               push_sig,

  // Prefetch port
  output logic                           pf_valid,
  output logic [LINE_W-1:0]              pf_addr,
  output logic [3:0]                     pf_tag,
  input  logic                           pf_ready,

  // Filter aging
  input  logic                           trig_pulse,
  input  logic [15:0]                    filter_age,
  input  logic                           filter_age_restart,

  // Events and state
  output logic                           ev_prefetch,
  output logic                           ev_filtered,
  output logic                           ev_filter_drop,
  output logic                           busy
);

  // ----------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------
  localparam int STREAM_W = $clog2(STREAMS);
  localparam int BUFFER_N = 4;
  localparam int QUEUE_N  = 4;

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
  // Stage registers
  // ----------------------------------------------------------------
  logic                read_valid_q;
  logic [LINE_W-1:0]   read_addr_q;
  logic [3:0]          read_stream_q;
  logic                read_bank_q;
  logic [SIG_W-1:0]    read_sig_q;
  logic                check_valid_q;
  logic [LINE_W-1:0]   check_addr_q;
  logic [3:0]          check_stream_q;
  logic                check_bank_q;
  logic                check_stored_q;
  logic [QUEUE_N-1:0]  queue_valid_q;
  logic [QUEUE_N-1:0][LINE_W-1:0] queue_addr_q;
  logic [QUEUE_N-1:0][3:0]        queue_tag_q;

  // ----------------------------------------------------------------
  // Grant
  // ----------------------------------------------------------------
  // Every address in the read and check stages or in the output queue
  // holds a queue place. The count is registered, so pf_ready never
  // reaches the grant, and four places keep one grant a cycle.
  logic [STREAMS-1:0]  eligible;
  logic [STREAMS-1:0]  above;
  logic [STREAMS-1:0]  pick;
  logic [STREAM_W-1:0] pick_id;
  logic [LINE_W-1:0]   pick_addr;
  logic [STREAMS-1:0]  parity;
  logic                pick_bank;
  logic                grant_valid;
  logic [STREAM_W-1:0] last_q;
  logic [2:0]          queue_count;
  logic [3:0]          occupancy;
  logic                can_grant;

  // Spacing. A granted stream waits until as many cycles have passed
  // as streams have an address ready. A confirm can give one
  // credit-bound stream two credits while all others have none, and
  // without the spacing it would take both grants back to back and then
  // wait about 2N cycles for its next credit.
  logic [3:0]               ready_count_q;
  logic [STREAMS-1:0][3:0]  spacing_q;
  logic [STREAMS-1:0]       spaced_q;
  logic [3:0]               ready_count;

  always_comb begin
    ready_count = '0;
    for (int i = 0; i < STREAMS; i++) begin
      ready_count = ready_count + 4'(req[i]);
    end
  end

  // The grant stage runs on the block clock: a stream's request is
  // logic of its engine, and no flop announces it a cycle ahead.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_count_q <= '0;
    end else begin
      ready_count_q <= ready_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < STREAMS; i++) begin
      if (rst || !active[i]) begin
        spacing_q[i] <= '0;
        spaced_q[i]  <= 1'b1;
      end else if (grant[i]) begin
        spacing_q[i] <= (ready_count_q > 4'd1) ? ready_count_q - 4'd1 : 4'd0;
        spaced_q[i]  <= ready_count_q <= 4'd1;
      end else if (!spaced_q[i]) begin
        spacing_q[i] <= spacing_q[i] - 4'd1;
        spaced_q[i]  <= spacing_q[i] == 4'd1;
      end
    end
  end

  assign eligible = req & credit & spaced_q;

  always_comb begin
    for (int i = 0; i < STREAMS; i++) begin
      above[i] = eligible[i] && (STREAM_W'(i) > last_q);
    end
  end

  always_comb begin
    pick = '0;
    for (int i = STREAMS - 1; i >= 0; i--) begin
      if (eligible[i]) begin
        pick = '0;
        pick[i] = 1'b1;
      end
    end
    if (|above) begin
      pick = '0;
      for (int i = STREAMS - 1; i >= 0; i--) begin
        if (above[i]) begin
          pick = '0;
          pick[i] = 1'b1;
        end
      end
    end
  end

  // The filter bank of each head is formed beside the arbitration, so
  // the pick only selects it.
  always_comb begin
    pick_id   = '0;
    pick_addr = '0;
    pick_bank = 1'b0;
    for (int i = 0; i < STREAMS; i++) begin
      parity[i] = filter_bank(addr[i]);
      if (pick[i]) begin
        pick_id   = pick_id | STREAM_W'(i);
        pick_addr = pick_addr | addr[i];
        pick_bank = pick_bank | parity[i];
      end
    end
  end

  always_comb begin
    queue_count = '0;
    for (int i = 0; i < QUEUE_N; i++) begin
      queue_count = queue_count + 3'(queue_valid_q[i]);
    end
  end

  assign occupancy = 4'(read_valid_q) + 4'(check_valid_q) + 4'(queue_count);
  assign can_grant = occupancy < 4'(QUEUE_N);

  assign grant       = can_grant ? pick : '0;
  assign grant_valid = can_grant && |eligible;

  // The lookahead queue takes the grant from the read stage, a cycle on.
  // The signature has its own register, because it fans out to every
  // queue entry of the match unit.
  assign push_valid  = read_valid_q;
  assign push_stream = read_stream_q;
  assign push_sig    = read_sig_q;

  // ----------------------------------------------------------------
  // Write buffer
  // ----------------------------------------------------------------
  // Entries are kept packed from slot 0, oldest first.
  logic [BUFFER_N-1:0]              buffer_valid_q;
  logic [BUFFER_N-1:0]              buffer_bank_q;
  logic [BUFFER_N-1:0][7:0]         buffer_index_q;
  logic [BUFFER_N-1:0][FTAG_W-1:0]  buffer_tag_q;

  // ----------------------------------------------------------------
  // Filter read and buffer write
  // ----------------------------------------------------------------
  // A read has the bank. The oldest buffered insert whose bank is not
  // read in this cycle is written.
  logic                          read_bank;
  logic [7:0]                    read_index;
  logic                          write_enable;
  logic [$clog2(BUFFER_N)-1:0]   write_slot;
  logic                          write_bank;
  logic [7:0]                    write_index;
  logic [FTAG_W-1:0]             write_tag;
  logic [1:0]                    bank_ce;
  logic [1:0]                    bank_we;
  logic [1:0][7:0]               bank_addr;
  logic [1:0][FTAG_W-1:0]        bank_rdata;
  logic [1:0][255:0]             filter_valid_q;

  assign read_bank  = read_bank_q;
  assign read_index = filter_index(read_addr_q);

  always_comb begin
    write_enable = 1'b0;
    write_slot   = '0;
    for (int i = BUFFER_N - 1; i >= 0; i--) begin
      if (buffer_valid_q[i] && (!read_valid_q || buffer_bank_q[i] != read_bank)) begin
        write_enable = 1'b1;
        write_slot   = ($clog2(BUFFER_N))'(i);
      end
    end
  end

  assign write_bank  = buffer_bank_q[write_slot];
  assign write_index = buffer_index_q[write_slot];
  assign write_tag   = buffer_tag_q[write_slot];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_read;
    logic bank_write;

    assign bank_read    = read_valid_q && read_bank == 1'(b);
    assign bank_write   = write_enable && write_bank == 1'(b);
    assign bank_ce[b]   = bank_read || bank_write;
    assign bank_we[b]   = bank_write;
    assign bank_addr[b] = bank_read ? read_index : write_index;

    tpf_sram_256x34 u_filter (
      .clk     (unit_clk),
      .scan_en (scan_en),
      .ce      (bank_ce[b]),
      .we      (bank_we[b]),
      .addr    (bank_addr[b]),
      .wdata   (write_tag),
      .rdata   (bank_rdata[b])
    );
  end

  // ----------------------------------------------------------------
  // Filter compare
  // ----------------------------------------------------------------
  logic [FTAG_W-1:0] check_tag;
  logic [7:0]        check_index;
  logic              stored_hit;
  logic              buffer_hit;
  logic              filtered;
  logic              send;

  assign check_tag   = filter_tag(check_addr_q);
  assign check_index = filter_index(check_addr_q);
  assign stored_hit  = check_stored_q && bank_rdata[check_bank_q] == check_tag;

  always_comb begin
    buffer_hit = 1'b0;
    for (int i = 0; i < BUFFER_N; i++) begin
      if (buffer_valid_q[i]
          && buffer_bank_q[i] == check_bank_q
          && buffer_index_q[i] == check_index
          && buffer_tag_q[i] == check_tag) begin
        buffer_hit = 1'b1;
      end
    end
  end

  assign filtered = check_valid_q && (stored_hit || buffer_hit);
  assign send     = check_valid_q && !(stored_hit || buffer_hit);

  // ----------------------------------------------------------------
  // Write buffer update
  // ----------------------------------------------------------------
  // The written entry leaves first. An insert into a full buffer then
  // pushes out the oldest entry.
  logic [BUFFER_N-1:0]             buffer_valid_next;
  logic [BUFFER_N-1:0]             buffer_bank_next;
  logic [BUFFER_N-1:0][7:0]        buffer_index_next;
  logic [BUFFER_N-1:0][FTAG_W-1:0] buffer_tag_next;
  logic                            buffer_drop;

  always_comb begin
    buffer_valid_next = buffer_valid_q;
    buffer_bank_next  = buffer_bank_q;
    buffer_index_next = buffer_index_q;
    buffer_tag_next   = buffer_tag_q;
    buffer_drop       = 1'b0;

    if (write_enable) begin
      for (int i = 0; i < BUFFER_N - 1; i++) begin
        if (i >= int'(write_slot)) begin
          buffer_valid_next[i] = buffer_valid_next[i + 1];
          buffer_bank_next[i]  = buffer_bank_next[i + 1];
          buffer_index_next[i] = buffer_index_next[i + 1];
          buffer_tag_next[i]   = buffer_tag_next[i + 1];
        end
      end
      buffer_valid_next[BUFFER_N - 1] = 1'b0;
    end

    if (send) begin
      if (buffer_valid_next[BUFFER_N - 1]) begin
        buffer_drop = 1'b1;
        for (int i = 0; i < BUFFER_N - 1; i++) begin
          buffer_bank_next[i]  = buffer_bank_next[i + 1];
          buffer_index_next[i] = buffer_index_next[i + 1];
          buffer_tag_next[i]   = buffer_tag_next[i + 1];
        end
        buffer_bank_next[BUFFER_N - 1]  = check_bank_q;
        buffer_index_next[BUFFER_N - 1] = check_index;
        buffer_tag_next[BUFFER_N - 1]   = check_tag;
      end else begin
        for (int i = BUFFER_N - 1; i >= 0; i--) begin
          if (!buffer_valid_next[i] && (i == 0 || buffer_valid_next[i - 1])) begin
            buffer_valid_next[i] = 1'b1;
            buffer_bank_next[i]  = check_bank_q;
            buffer_index_next[i] = check_index;
            buffer_tag_next[i]   = check_tag;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Output queue
  // ----------------------------------------------------------------
  // Slot 0 drives the port. pf_ready only selects between holding and
  // shifting each slot.
  logic                           depart;
  logic [QUEUE_N-1:0]             shifted_valid;
  logic [QUEUE_N-1:0]             queue_valid_next;
  logic [QUEUE_N-1:0][LINE_W-1:0] queue_addr_next;
  logic [QUEUE_N-1:0][3:0]        queue_tag_next;

  assign depart = pf_valid && pf_ready;

  always_comb begin
    shifted_valid = depart ? {1'b0, queue_valid_q[QUEUE_N-1:1]} : queue_valid_q;
    queue_valid_next = shifted_valid;
    queue_addr_next  = depart ? {queue_addr_q[QUEUE_N-1], queue_addr_q[QUEUE_N-1:1]} : queue_addr_q;
    queue_tag_next   = depart ? {queue_tag_q[QUEUE_N-1], queue_tag_q[QUEUE_N-1:1]} : queue_tag_q;
    for (int i = 0; i < QUEUE_N; i++) begin
      if (send && !shifted_valid[i] && (i == 0 || shifted_valid[i - 1])) begin
        queue_valid_next[i] = 1'b1;
        queue_addr_next[i]  = check_addr_q;
        queue_tag_next[i]   = check_stream_q;
      end
    end
  end

  assign pf_valid = queue_valid_q[0];
  assign pf_addr  = queue_addr_q[0];
  assign pf_tag   = queue_tag_q[0];

  // ----------------------------------------------------------------
  // Aging
  // ----------------------------------------------------------------
  // age_count_q numbers the next trigger of the period, from 1. The
  // bank is cleared in the cycle after the trigger that ends the
  // period, so the compare does not drive the 256 valid bits.
  logic [15:0] age_count_q;
  logic        age_bank_q;
  logic        age_end;
  logic        age_clear_q;

  assign age_end = trig_pulse && filter_age != 16'd0 && age_count_q >= filter_age && !filter_age_restart;

  // ----------------------------------------------------------------
  // State
  // ----------------------------------------------------------------
  logic ev_prefetch_q;
  logic ev_filtered_q;
  logic ev_filter_drop_q;

  // Grant stage and events, on the block clock
  always_ff @(posedge clk) begin
    if (rst) begin
      last_q           <= '0;
      read_valid_q     <= 1'b0;
      read_stream_q    <= '0;
      ev_prefetch_q    <= 1'b0;
      ev_filtered_q    <= 1'b0;
      ev_filter_drop_q <= 1'b0;
    end else begin
      if (grant_valid) begin
        last_q <= pick_id;
      end
      read_valid_q     <= grant_valid;
      read_stream_q    <= 4'(pick_id);
      ev_prefetch_q    <= depart;
      ev_filtered_q    <= filtered;
      ev_filter_drop_q <= buffer_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      read_addr_q <= pick_addr;
      read_bank_q <= pick_bank;
      read_sig_q  <= line_sig(pick_addr);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      check_valid_q    <= 1'b0;
      check_stream_q   <= '0;
      check_bank_q     <= 1'b0;
      check_stored_q   <= 1'b0;
      queue_tag_q      <= '0;
      buffer_valid_q   <= '0;
      age_count_q      <= 16'd1;
      age_bank_q       <= 1'b0;
      age_clear_q      <= 1'b0;
    end else begin
      // Check stage
      check_valid_q  <= read_valid_q;
      check_stream_q <= read_stream_q;
      check_bank_q   <= read_bank;
      check_stored_q <= read_valid_q && filter_valid_q[read_bank][read_index];

      // Output queue and write buffer
      queue_tag_q    <= queue_tag_next;
      buffer_valid_q <= buffer_valid_next;

      // A write of FILTER_AGE restarts the count, and a trigger in that
      // cycle is not counted.
      if (filter_age_restart) begin
        age_count_q <= 16'd1;
      end else if (trig_pulse && filter_age != 16'd0) begin
        age_count_q <= age_end ? 16'd1 : age_count_q + 16'd1;
      end
      age_clear_q <= age_end;
      if (age_clear_q) begin
        age_bank_q <= !age_bank_q;
      end
    end
  end

  // Valid bits, a write after the bank clear. Each group of 32 bits has
  // its own gate, which opens when its bank is cleared or one of its
  // bits is written, so a cycle of the unit clock reaches 16 gates
  // rather than 512 flops.
  localparam int GROUP_W = 32;
  localparam int GROUPS  = 256 / GROUP_W;

  logic [GROUP_W-1:0] valid_bit;

  always_comb begin
    valid_bit = '0;
    valid_bit[write_index[4:0]] = 1'b1;
  end

  for (genvar b = 0; b < 2; b++) begin : g_valid
    logic valid_clear;

    assign valid_clear = age_clear_q && age_bank_q == 1'(b);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic               group_write;
      logic               group_clk;
      logic [GROUP_W-1:0] group_q;

      assign group_write = write_enable && write_bank == 1'(b) && write_index[7:5] == 3'(g);

      tpf_clkgate u_gate (
        .CLK  (unit_clk),
        .EN   (rst || valid_clear || group_write),
        .SE   (scan_en),
        .GCLK (group_clk)
      );

      always_ff @(posedge group_clk) begin
        if (rst) begin
          group_q <= '0;
        end else begin
          group_q <= (valid_clear ? '0 : group_q) | (group_write ? valid_bit : '0);
        end
      end

      assign filter_valid_q[b][g*GROUP_W +: GROUP_W] = group_q;
    end
  end

  // The port valid clears from the early reset, so pf_valid is low in
  // every cycle of the reset without a gate after the flop.
  always_ff @(posedge unit_clk) begin
    if (rst_early || rst) begin
      queue_valid_q <= '0;
    end else begin
      queue_valid_q <= queue_valid_next;
    end
  end

  // Addresses and tags are qualified by the valid bits
  always_ff @(posedge unit_clk) begin
    if (read_valid_q) begin
      check_addr_q <= read_addr_q;
    end
    queue_addr_q     <= queue_addr_next;
    buffer_bank_q    <= buffer_bank_next;
    buffer_index_q   <= buffer_index_next;
    buffer_tag_q     <= buffer_tag_next;
  end

  assign ev_prefetch    = ev_prefetch_q;
  assign ev_filtered    = ev_filtered_q;
  assign ev_filter_drop = ev_filter_drop_q;

  // ----------------------------------------------------------------
  // Busy and unit gate enable
  // ----------------------------------------------------------------
  // Busy, registered a cycle ahead, keeps the block gate open. The unit
  // gate opens only for an address in the read or check stage, the
  // output queue or the write buffer, a trigger to count or a bank to
  // clear. The queue and the buffer are packed from entry 0.
  logic busy_now;

  assign busy_now = read_valid_q
                 || check_valid_q
                 || queue_valid_q[0]
                 || buffer_valid_q[0]
                 || ev_prefetch_q
                 || ev_filtered_q
                 || ev_filter_drop_q
                 || age_clear_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b1;
    end else begin
      busy <= busy_now || grant_valid || trig_pulse;
    end
  end

  assign unit_enable = read_valid_q
                    || check_valid_q
                    || queue_valid_q[0]
                    || buffer_valid_q[0]
                    || age_clear_q
                    || trig_pulse
                    || filter_age_restart
                    || rst
                    || rst_early
                    || sweep;

endmodule
