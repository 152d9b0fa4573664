// ------------------------------------------------------------------
// tpf_axi_memory.sv
// AXI4 slave memory with latency, stalls and reordering
// ------------------------------------------------------------------

module tpf_axi_memory (
  input  logic         clk,
  input  logic         aresetn,

  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [51:0]  awaddr,
  input  logic [7:0]   awlen,

  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [51:0]  araddr,
  input  logic [7:0]   arlen,

  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  // ================================================================
  // Settings, written by the testbench
  // ================================================================

  int read_latency     = 100;
  int read_jitter      = 0;
  int write_latency    = 20;
  int write_jitter     = 0;
  int stall_percent    = 0;
  bit reorder          = 0;
  bit late_writes      = 0;
  int r_errors         = 0;
  int b_errors         = 0;
  bit trap_w           = 0;
  int trap_skip        = 0;
  bit hold_b           = 0;
  bit hold_w           = 0;
  int ready_percent    = 100;
  bit hold_chunk_reads = 0;

  bit trap_fired       = 0;
  bit debug            = 0;
  int r_errors_sent    = 0;
  int b_errors_sent    = 0;

  // ================================================================
  // State
  // ================================================================

  typedef struct {
    logic [3:0]  id;
    logic [51:0] addr;
    int          beats;
    int          sent;
    longint      due;
    longint      order;
  } burst_t;

  typedef struct {
    logic [3:0]   id;
    longint       due;
    longint       order;
    logic [51:0]  addr;
    logic [255:0] data [$];
  } write_t;

  logic [255:0] storage [logic [46:0]];

  burst_t reads [$];
  burst_t writes_open [$];
  logic [255:0] write_data [$];
  write_t responses [$];
  int     current_read;
  longint cycle;
  longint order_count;
  bit     w_trapped;
  logic   ar_open;

  // A held chunk read waits at ARREADY while row reads still pass
  assign arready = ar_open && !(hold_chunk_reads && arid != 4'd0);

  function automatic logic [255:0] read_beat(logic [51:0] addr);
    return storage.exists(addr[51:5]) ? storage[addr[51:5]] : '0;
  endfunction

  function automatic void apply_write(write_t w);
    if (debug) $display("%0d MEM write %0h beats %0d", cycle, w.addr, w.data.size());
    foreach (w.data[i]) storage[w.addr[51:5] + 47'(i)] = w.data[i];
  endfunction

  // Beat address with a write accepted but not yet answered
  function automatic bit write_pending(logic [51:0] addr);
    foreach (responses[i]) begin
      if (addr[51:5] >= responses[i].addr[51:5] && addr[51:5] < responses[i].addr[51:5] + 47'(responses[i].data.size())) return 1;
    end
    return 0;
  endfunction

  function automatic int outstanding_reads();
    return reads.size();
  endfunction

  function automatic int outstanding_writes();
    return responses.size() + writes_open.size();
  endfunction

  function automatic void clear();
    storage.delete();
  endfunction

  function automatic void poke(logic [51:0] addr, logic [255:0] data);
    storage[addr[51:5]] = data;
  endfunction

  function automatic void poke_entry(logic [51:0] addr, logic [63:0] entry);
    logic [255:0] beat;
    beat = read_beat(addr);
    beat[64 * addr[4:3] +: 64] = entry;
    storage[addr[51:5]] = beat;
  endfunction

  function automatic logic [255:0] peek(logic [51:0] addr);
    return read_beat(addr);
  endfunction

  // Oldest eligible entry of each ID, then the oldest or a random one
  function automatic int pick_read();
    int candidates [$];
    bit blocked [16];
    for (int i = 0; i < 16; i++) blocked[i] = 0;
    foreach (reads[i]) begin
      if (!blocked[reads[i].id]) begin
        blocked[reads[i].id] = 1;
        if (reads[i].due <= cycle) candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) return -1;
    if (!reorder) return candidates[0];
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic int pick_response();
    int candidates [$];
    bit blocked [16];
    for (int i = 0; i < 16; i++) blocked[i] = 0;
    foreach (responses[i]) begin
      if (!blocked[responses[i].id]) begin
        blocked[responses[i].id] = 1;
        if (responses[i].due <= cycle) candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) return -1;
    if (!reorder) return candidates[0];
    return candidates[$urandom_range(candidates.size() - 1)];
  endfunction

  function automatic bit stall();
    return stall_percent > 0 && $urandom_range(99) < stall_percent;
  endfunction

  // AR, AW and W ready in ready_percent of the cycles
  function automatic bit address_ready();
    return ready_percent >= 100 || $urandom_range(99) < ready_percent;
  endfunction

  // ================================================================
  // Channels
  // ================================================================

  int response_index;
  int read_index;

  always @(posedge clk) begin
    cycle++;
    if (!aresetn) begin
      reads.delete();
      writes_open.delete();
      write_data.delete();
      responses.delete();
      current_read = -1;
      w_trapped = 0;
      awready <= 0;
      wready <= 0;
      ar_open <= 0;
      rvalid <= 0;
      bvalid <= 0;
      rlast <= 0;
    end else begin

      // Read address
      if (arvalid && arready) begin
        burst_t b;
        b.id = arid;
        b.addr = araddr;
        b.beats = int'(arlen) + 1;
        b.sent = 0;
        b.due = cycle + read_latency + ((read_jitter > 0) ? $urandom_range(read_jitter) : 0);
        b.order = order_count++;
        reads.push_back(b);
      end
      ar_open <= !stall() && address_ready();

      // Read data
      if (rvalid && rready) begin
        reads[current_read].sent++;
        if (reads[current_read].sent == reads[current_read].beats) begin
          reads.delete(current_read);
          current_read = -1;
        end
      end
      if (!(rvalid && !rready)) begin
        rvalid <= 0;
        if (current_read < 0) current_read = pick_read();
        if (current_read >= 0 && !stall()) begin
          burst_t b;
          b = reads[current_read];
          rvalid <= 1;
          rid <= b.id;
          rdata <= read_beat(b.addr + 52'(32 * b.sent));
          if (debug) $display("%0d MEM read %0h beat %0d key %0h exists %0d", cycle, b.addr, b.sent, b.addr[51:5], storage.exists(b.addr[51:5]));
          rlast <= (b.sent == b.beats - 1);
          rresp <= 2'b00;
          if (b.id == 4'd0 && r_errors > 0) begin
            rresp <= 2'b10;
            r_errors--;
            r_errors_sent++;
          end
        end
      end

      // Write address
      if (awvalid && awready) begin
        burst_t b;
        b.id = awid;
        b.addr = awaddr;
        b.beats = int'(awlen) + 1;
        b.sent = 0;
        b.due = 0;
        b.order = order_count++;
        writes_open.push_back(b);
      end
      awready <= !stall() && address_ready();

      // Write data
      if (wvalid && wready) begin
        write_data.push_back(wdata);
        if (trap_w && !wlast) begin
          if (trap_skip > 0) begin
            trap_skip--;
          end else begin
            w_trapped = 1;
            trap_fired = 1;
          end
        end
      end
      if (writes_open.size() > 0 && write_data.size() >= writes_open[0].beats) begin
        write_t w;
        w.data.delete();
        w.id = writes_open[0].id;
        w.addr = writes_open[0].addr;
        w.order = writes_open[0].order;
        w.due = cycle + write_latency + ((write_jitter > 0) ? $urandom_range(write_jitter) : 0);
        for (int i = 0; i < writes_open[0].beats; i++) w.data.push_back(write_data.pop_front());
        if (!late_writes) apply_write(w);
        responses.push_back(w);
        void'(writes_open.pop_front());
      end
      wready <= !w_trapped && !hold_w && !stall() && address_ready();

      // Write response, applied here when writes land late
      if (bvalid && bready) begin
        if (late_writes) apply_write(responses[response_index]);
        responses.delete(response_index);
      end
      if (!(bvalid && !bready)) begin
        bvalid <= 0;
        response_index = hold_b ? -1 : pick_response();
        if (response_index >= 0 && !stall()) begin
          bvalid <= 1;
          bid <= responses[response_index].id;
          bresp <= 2'b00;
          if (responses[response_index].id == 4'd0 && b_errors > 0) begin
            bresp <= 2'b10;
            b_errors--;
            b_errors_sent++;
          end
        end
      end
    end
  end

  initial begin
    current_read = -1;
    response_index = -1;
    cycle = 0;
    order_count = 0;
    awready = 0;
    wready = 0;
    ar_open = 0;
    rvalid = 0;
    bvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    bid = 0;
    bresp = 0;
  end

endmodule
