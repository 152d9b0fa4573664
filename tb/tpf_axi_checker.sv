// ------------------------------------------------------------------
// tpf_axi_checker.sv
// AXI4 protocol checker for the memory port
// ------------------------------------------------------------------

module tpf_axi_checker #(
  parameter int STREAMS = 8
) (
  input  logic         clk,
  input  logic         aresetn,

  input  logic         awvalid,
  input  logic         awready,
  input  logic [3:0]   awid,
  input  logic [51:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,

  input  logic         wvalid,
  input  logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,

  input  logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   bid,
  input  logic [1:0]   bresp,

  input  logic         arvalid,
  input  logic         arready,
  input  logic [3:0]   arid,
  input  logic [51:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,

  input  logic         rvalid,
  input  logic         rready,
  input  logic [3:0]   rid,
  input  logic [255:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rlast
);

  int     errors = 0;
  longint cycle = 0;
  string  first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 10) $display("BENCH FAIL axi protocol, cycle %0d: %s", cycle, message);
  endfunction

  // ================================================================
  // Previous cycle
  // ================================================================

  logic         aw_held;
  logic [3:0]   aw_id_q;
  logic [51:0]  aw_addr_q;
  logic [7:0]   aw_len_q;
  logic         w_held;
  logic [255:0] w_data_q;
  logic         w_last_q;
  logic         ar_held;
  logic [3:0]   ar_id_q;
  logic [51:0]  ar_addr_q;
  logic [7:0]   ar_len_q;
  logic         r_held;
  logic [3:0]   r_id_q;
  logic [255:0] r_data_q;
  logic         r_last_q;
  logic         b_held;
  logic [3:0]   b_id_q;

  longint aw_shown;
  longint aw_taken;
  longint w_bursts;
  longint early_beats = 0;
  longint taken_beats;
  int     rready_low;

  int aw_lengths [$];
  bit w_lasts [$];
  int w_beat;
  int read_beats [16][$];
  int write_bursts [16];
  int ignore_cycles;

  always @(posedge clk) begin
    cycle++;
    if (!aresetn) begin
      aw_held <= 0;
      w_held <= 0;
      ar_held <= 0;
      r_held <= 0;
      b_held <= 0;
      aw_lengths.delete();
      w_lasts.delete();
      w_beat = 0;
      aw_shown = 0;
      taken_beats = 0;
      rready_low = 0;
      aw_taken = 0;
      w_bursts = 0;
      for (int i = 0; i < 16; i++) begin
        read_beats[i].delete();
        write_bursts[i] = 0;
      end
      // The block sees its own reset two edges after the pin
      ignore_cycles = 3;
    end else if (ignore_cycles > 0) begin
      ignore_cycles--;
    end else begin

      // Stability while waiting
      if (aw_held && !(awvalid && awid == aw_id_q && awaddr == aw_addr_q && awlen == aw_len_q)) fail("AW changed or dropped before AWREADY");
      if (w_held && !(wvalid && wdata == w_data_q && wlast == w_last_q)) fail("W changed or dropped before WREADY");
      if (ar_held && !(arvalid && arid == ar_id_q && araddr == ar_addr_q && arlen == ar_len_q)) fail("AR changed or dropped before ARREADY");
      if (r_held && !(rvalid && rid == r_id_q && rdata == r_data_q && rlast == r_last_q)) fail("R changed or dropped before RREADY");
      if (b_held && !(bvalid && bid == b_id_q)) fail("B changed or dropped before BREADY");
      aw_held <= awvalid && !awready;
      aw_id_q <= awid;
      aw_addr_q <= awaddr;
      aw_len_q <= awlen;
      w_held <= wvalid && !wready;
      w_data_q <= wdata;
      w_last_q <= wlast;
      ar_held <= arvalid && !arready;
      ar_id_q <= arid;
      ar_addr_q <= araddr;
      ar_len_q <= arlen;
      r_held <= rvalid && !rready;
      r_id_q <= rid;
      r_data_q <= rdata;
      r_last_q <= rlast;
      b_held <= bvalid && !bready;
      b_id_q <= bid;

      // Write address fields
      if (awvalid) begin
        if (awsize != 3'd5) fail($sformatf("AWSIZE %0d", awsize));
        if (awburst != 2'b01) fail($sformatf("AWBURST %0d", awburst));
        if (awid > 4'd1) fail($sformatf("AWID %0d", awid));
        if (awid == 4'd0 && awlen != 8'd0) fail($sformatf("eviction AWLEN %0d", awlen));
        if (awid == 4'd1 && awlen != 8'd1) fail($sformatf("log AWLEN %0d", awlen));
        if (awid == 4'd0 && awaddr[4:0] != 0) fail($sformatf("eviction address %0h not row aligned", awaddr));
        if (awid == 4'd1 && awaddr[5:0] != 0) fail($sformatf("log address %0h not line aligned", awaddr));
      end
      // A W beat may go before its AW handshake, never before its AW is shown
      if (awvalid && !aw_held) aw_shown++;
      if (awvalid && awready) aw_taken++;
      if (wvalid) begin
        if (wstrb != '1) fail($sformatf("WSTRB %08h", wstrb));
        if (aw_shown <= w_bursts) fail($sformatf("W beat of burst %0d presented before its AW", w_bursts + 1));
        if (wready && aw_taken <= w_bursts) early_beats++;
      end
      if (wvalid && wready && wlast) w_bursts++;

      // Beats pair with addresses in order, also when a beat came early
      if (awvalid && awready) aw_lengths.push_back(int'(awlen) + 1);
      if (wvalid && wready) w_lasts.push_back(wlast);
      while (aw_lengths.size() > 0 && w_lasts.size() > 0) begin
        bit last;
        last = w_lasts.pop_front();
        w_beat++;
        if (last != (w_beat == aw_lengths[0])) fail($sformatf("WLAST %0d on beat %0d of %0d", last, w_beat, aw_lengths[0]));
        if (w_beat == aw_lengths[0]) begin
          void'(aw_lengths.pop_front());
          w_beat = 0;
        end
      end

      // Read address fields
      if (arvalid) begin
        if (arsize != 3'd5) fail($sformatf("ARSIZE %0d", arsize));
        if (arburst != 2'b01) fail($sformatf("ARBURST %0d", arburst));
        if (arid > 4'(STREAMS)) fail($sformatf("ARID %0d", arid));
        if (arid == 4'd0 && arlen != 8'd0) fail($sformatf("row read ARLEN %0d", arlen));
        if (arid != 4'd0 && arlen != 8'd1) fail($sformatf("chunk read ARLEN %0d", arlen));
        if (arid == 4'd0 && araddr[4:0] != 0) fail($sformatf("row read address %0h not aligned", araddr));
        if (arid != 4'd0 && araddr[5:0] != 0) fail($sformatf("chunk read address %0h not aligned", araddr));
      end
      if (arvalid && arready) read_beats[arid].push_back(int'(arlen) + 1);
      if (awvalid && awready) write_bursts[awid]++;

      // Responses match requests
      if (rvalid && rready) begin
        if (read_beats[rid].size() == 0) begin
          fail($sformatf("R beat for ID %0d with no read outstanding", rid));
        end else begin
          read_beats[rid][0]--;
          if (rlast != (read_beats[rid][0] == 0)) fail($sformatf("RLAST %0d with %0d beats left", rlast, read_beats[rid][0]));
          if (read_beats[rid][0] == 0) void'(read_beats[rid].pop_front());
        end
      end
      if (bvalid && bready) begin
        if (write_bursts[bid] == 0) fail($sformatf("B for ID %0d with no write outstanding", bid));
        else write_bursts[bid]--;
      end

      // BREADY stays high. RREADY is held low only for a beat already taken,
      // whose refill buffer or row landing drains within a few lines.
      if (bready !== 1'b1) fail("BREADY low out of reset");
      if (rready !== 1'b1) begin
        rready_low++;
        if (taken_beats == 0) fail("RREADY low before any R beat was taken");
        if (rready_low == 33) fail("RREADY low for more than 32 cycles");
      end else begin
        rready_low = 0;
      end
      if (rvalid && rready) taken_beats++;
    end
  end

endmodule
