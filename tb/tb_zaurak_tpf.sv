// ------------------------------------------------------------------
// tb_zaurak_tpf.sv
// Self-checking top-level testbench of the prefetcher
// ------------------------------------------------------------------

`timescale 1ns/1ps

module tb_zaurak_tpf;

  import tpf_model_pkg::*;

  localparam int STREAMS = 8;

  // ================================================================
  // Clocks and resets
  // ================================================================

  real  period_ns = 0.952;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.952;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #5.0 pclk = ~pclk;

  // ================================================================
  // Device under test
  // ================================================================

  logic         trig_valid = 0;
  logic         trig_ready;
  logic [45:0]  trig_addr = 0;
  logic         trig_hit = 0;
  logic         pf_valid;
  logic         pf_ready = 1;
  logic [45:0]  pf_addr;
  logic [3:0]   pf_tag;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [11:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid;
  logic [51:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_arid;
  logic [51:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [575:0] fill_in_data = 0;
  logic [15:0]  fill_in_ctrl = 0;
  logic [575:0] fill_out_data;
  logic [15:0]  fill_out_ctrl;
  logic         scan_en = 0;
  logic [31:0]  scan_in = 0;
  logic [31:0]  scan_out;

  zaurak_tpf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .trig_valid    (trig_valid),
    .trig_ready    (trig_ready),
    .trig_addr     (trig_addr),
    .trig_hit      (trig_hit),
    .pf_valid      (pf_valid),
    .pf_ready      (pf_ready),
    .pf_addr       (pf_addr),
    .pf_tag        (pf_tag),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .fill_in_data  (fill_in_data),
    .fill_in_ctrl  (fill_in_ctrl),
    .fill_out_data (fill_out_data),
    .fill_out_ctrl (fill_out_ctrl),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  tpf_axi_memory u_memory (
    .clk     (clk),
    .aresetn (rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  tpf_axi_checker #(.STREAMS(STREAMS)) u_checker (
    .clk     (clk),
    .aresetn (rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  // ================================================================
  // Bench state
  // ================================================================

  string  test_name = "workload";
  bit     debug = 0;
  longint cycle = 0;
  longint pclk_cycle = 0;
  int     errors = 0;
  string  first_error = "";

  tpf_log_model    log_model = new(16);
  tpf_reg_model    regs = new(STREAMS);
  tpf_filter_model filter_model = new();

  longint trig_count;
  longint learned_count;
  longint pf_count;
  longint trig_fire_cycle = -1;
  longint confirms;
  longint inferred_filtered;
  longint log_lines_written;
  bit     abort_triggers = 0;
  bit     credit_check = 1;
  bit     strict_rows = 1;
  bit     quiet_window = 0;

  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 20) $display("BENCH FAIL %s, cycle %0d: %s", test_name, cycle, message);
  endfunction

  // One process per edge keeps the monitors in a fixed order
  always @(posedge clk) begin
    cycle++;
    watch_reset();
    watch_triggers();
    watch_prefetches();
    watch_prefetch_port();
    watch_log_order();
    watch_memory_port();
    watch_fill_bus();
  end
  always @(posedge pclk) pclk_cycle++;

  // ================================================================
  // Reset and sweep window
  // ================================================================

  bit     powered = 0;
  bit     seen_ready = 0;
  longint first_ready_cycle = -1;

  longint fall_cycle = 0;
  longint rise_cycle = -1000;

  always @(negedge rst_n) fall_cycle = cycle;
  always @(posedge rst_n) rise_cycle = cycle;

  // The block is in reset from the second edge after the fall, and its
  // registered outputs show it from the third
  task automatic watch_reset();
    bit in_reset;
    bit in_sweep;
    in_reset = cycle - fall_cycle >= 4 && (!rst_n || cycle - rise_cycle <= 2);
    in_sweep = cycle - fall_cycle >= 4 && rst_n && cycle - rise_cycle <= 258;
    if (rst_n && cycle - rise_cycle <= 2) seen_ready = 0;
    if (in_reset || in_sweep) begin
      if (trig_ready !== 1'b0) fail("trig_ready not low in reset or sweep");
      if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_arvalid !== 1'b0) fail("AXI valid not low in reset or sweep");
    end
    if (in_reset) begin
      if (pf_valid !== 1'b0) fail("pf_valid not low in reset");
      if (axi_rready !== 1'b0 || axi_bready !== 1'b0) fail("AXI rready or bready not low in reset");
    end

    // Control outputs known once the reset has acted
    if (cycle - fall_cycle >= 4 && powered) begin
      if ($isunknown({trig_ready, pf_valid, axi_awvalid, axi_wvalid, axi_arvalid, axi_rready, axi_bready})) begin
        fail("control output unknown after reset");
      end
    end

    if (rst_n && cycle - rise_cycle > 2 && trig_ready === 1'b1 && !seen_ready) begin
      seen_ready = 1;
      first_ready_cycle = cycle;
      if (cycle - rise_cycle < 259) fail($sformatf("trig_ready rose %0d cycles after rst_n, before the sweep ended", cycle - rise_cycle));
    end
    if (rst_n && cycle - rise_cycle == 264 && !seen_ready) fail("trig_ready still low 264 cycles after rst_n rose");
    if (!rst_n && cycle - fall_cycle >= 2) powered = 1;
  endtask

  // AXI valids from the fall of rst_n to the third edge after its rise,
  // checked just after the fall and at every rise of a valid, so that a
  // valid that follows the pin late is seen between edges too. Armed in
  // every run.
  bit reset_valid_check = 1;
  bit valid_reset_window = 0;

  always @(negedge rst_n) begin
    if (reset_valid_check && powered) begin
      valid_reset_window = 1;
      #0.001;
      if (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0) begin
        fail($sformatf("AXI valids ar %b aw %b w %b just after rst_n fell at %0.3f ns", axi_arvalid, axi_awvalid, axi_wvalid, $realtime - 0.001));
      end
    end
  end

  always @(posedge axi_arvalid or posedge axi_awvalid or posedge axi_wvalid) begin
    if (valid_reset_window) fail($sformatf("AXI valid rose at %0.3f ns in reset (ar %b aw %b w %b)", $realtime, axi_arvalid, axi_awvalid, axi_wvalid));
  end

  always @(posedge clk) begin
    if (rst_n && cycle - rise_cycle >= 3) valid_reset_window = 0;
  end

  // ================================================================
  // Log staging model
  // ================================================================

  // A full staging buffer takes entries again in the cycle after the last
  // word of its eighth line is read out, which the ports do not show. The
  // read-out takes 64 cycles at least, and the last word is read before the
  // line's second W beat is taken, so the first entry offered in that span
  // is taken as logged and settled when the buffer's next first line shows
  // which trigger it holds.
  typedef struct {
    int     history_index;
    int     buffer;
    longint count;
    bit     busy [2];
    longint full_cycle [2];
    longint last_line [2];
    longint drops;
  } stage_snapshot_t;

  line_t           history_address [$];
  bit              history_hit [$];
  longint          history_cycle [$];
  longint          line_done_cycle [longint];
  bit              stage_busy [2];
  longint          stage_full_cycle [2];
  longint          stage_last_line [2];
  longint          log_drop_count;
  stage_snapshot_t open_entries [$];
  row_t            deferred_rows [$];
  logic [23:0]     deferred_index [$];

  function automatic void clear_log(int m);
    log_model.clear(m);
    history_address.delete();
    history_hit.delete();
    history_cycle.delete();
    line_done_cycle.delete();
    stage_busy = '{0, 0};
    stage_full_cycle = '{0, 0};
    stage_last_line = '{0, 0};
    log_drop_count = 0;
    open_entries.delete();
    deferred_rows.delete();
    deferred_index.delete();
  endfunction

  function automatic void stage_log(int i);
    longint position;
    position = log_model.count % log_model.ring();
    if (position % 64 == 63) begin
      stage_busy[position[6]] = 1;
      stage_full_cycle[position[6]] = history_cycle[i];
      stage_last_line[position[6]] = log_model.count >> 3;
    end
    void'(log_model.append(history_address[i], history_hit[i]));
  endfunction

  function automatic void stage_drop(int i);
    log_model.drop(history_address[i]);
    log_drop_count++;
  endfunction

  // Learned trigger i, as of its own cycle
  function automatic void stage_entry(int i);
    int b;
    b = int'((log_model.count % log_model.ring()) >> 6) & 1;
    if (stage_busy[b]) begin
      if (history_cycle[i] < stage_full_cycle[b] + 60) begin
        stage_drop(i);
        return;
      end
      if (!line_done_cycle.exists(stage_last_line[b]) || history_cycle[i] <= line_done_cycle[stage_last_line[b]] + 1) begin
        stage_snapshot_t snapshot;
        snapshot.history_index = i;
        snapshot.buffer = b;
        snapshot.count = log_model.count;
        snapshot.busy = stage_busy;
        snapshot.full_cycle = stage_full_cycle;
        snapshot.last_line = stage_last_line;
        snapshot.drops = log_drop_count;
        open_entries.push_back(snapshot);
      end
      stage_busy[b] = 0;
    end
    stage_log(i);
  endfunction

  // The buffer's first line shows the first trigger taken after the release
  function automatic void stage_settle(longint absolute_line, log_line_t seen);
    stage_snapshot_t snapshot;
    longint last_line;
    int first;
    if (open_entries.size() == 0) return;
    snapshot = open_entries[0];
    if ((snapshot.count >> 3) != absolute_line) return;
    last_line = snapshot.last_line[snapshot.buffer];
    first = -1;
    for (int i = snapshot.history_index; i < history_address.size(); i++) begin
      if (seen[63:0] === log_entry(history_address[i], history_hit[i])) begin
        first = i;
        break;
      end
      if (line_done_cycle.exists(last_line) && history_cycle[i] > line_done_cycle[last_line] + 1) break;
    end
    if (first < 0) begin
      fail($sformatf("log line %0d starts with %016h, none of the triggers offered while its buffer was released", absolute_line, seen[63:0]));
      void'(open_entries.pop_front());
      return;
    end
    if (first == snapshot.history_index) begin
      void'(open_entries.pop_front());
      return;
    end
    log_model.truncate(snapshot.count);
    stage_busy = snapshot.busy;
    stage_full_cycle = snapshot.full_cycle;
    stage_last_line = snapshot.last_line;
    stage_busy[snapshot.buffer] = 0;
    log_drop_count = snapshot.drops;
    open_entries.delete();
    for (int i = snapshot.history_index; i < first; i++) stage_drop(i);
    for (int i = first; i < history_address.size(); i++) stage_entry(i);
  endfunction

  // ================================================================
  // Trigger monitor and lookahead model
  // ================================================================

  line_t  lookahead [STREAMS][$];
  longint candidates [STREAMS][$];
  bit     chain_active [STREAMS];
  longint last_activity [STREAMS];
  longint last_prefetch [STREAMS];
  longint issued [STREAMS];
  longint chains [STREAMS];
  longint chain_first_cycle [STREAMS];
  line_t  chain_first_address [STREAMS];
  longint chain_first_position [STREAMS];
  longint stream_confirms [STREAMS];
  longint stream_popped [STREAMS];

  function automatic void clear_streams();
    for (int s = 0; s < STREAMS; s++) begin
      lookahead[s].delete();
      candidates[s].delete();
      chain_active[s] = 0;
      last_activity[s] = 0;
      last_prefetch[s] = -1;
      issued[s] = 0;
      chains[s] = 0;
      chain_first_cycle[s] = -1;
      chain_first_position[s] = -1;
      stream_confirms[s] = 0;
      stream_popped[s] = 0;
    end
  endfunction

  function automatic longint chains_seen();
    longint n;
    n = 0;
    for (int s = 0; s < STREAMS; s++) n += chains[s];
    return n;
  endfunction

  function automatic bit stream_may_be_retired(int s);
    return cycle - last_activity[s] > longint'(regs.retire_cycles()) + 8;
  endfunction

  // Lowest stream, then lowest slot, among the four oldest entries, by
  // signature, so a line that shares one confirms too
  function automatic int predict_match(line_t a);
    for (int s = 0; s < STREAMS; s++) begin
      if (!chain_active[s] || stream_may_be_retired(s)) continue;
      for (int j = 0; j < 4 && j < lookahead[s].size(); j++) begin
        if (signature(lookahead[s][j]) == signature(a)) begin
          for (int k = 0; k <= j; k++) void'(lookahead[s].pop_front());
          stream_popped[s] += j + 1;
          last_activity[s] = cycle;
          stream_confirms[s]++;
          confirms++;
          return s;
        end
      end
    end
    return -1;
  endfunction

  int     fill_pending = 0;
  longint age_count = 0;
  int     age_bank = 0;

  bit trig_taken_before = 0;

  task automatic watch_triggers();
    // Out of the sweep trig_ready is low only in the cycle after a handshake
    if (rst_n && seen_ready && cycle != first_ready_cycle && trig_ready !== !trig_taken_before) begin
      fail($sformatf("trig_ready %b %s a handshake", trig_ready, trig_taken_before ? "in the cycle after" : "without"));
    end
    trig_taken_before = rst_n && trig_valid && trig_ready === 1'b1;
    if (rst_n && trig_valid && trig_ready === 1'b1) begin
      trig_fire_cycle = cycle;
      trig_count++;
      age_count++;
      if (regs.get(REG_FILTER_AGE) != 0 && age_count >= longint'(regs.get(REG_FILTER_AGE))) begin
        filter_model.aged(age_bank, cycle);
        age_bank ^= 1;
        age_count = 0;
      end
      if (regs.learn()) begin
        history_address.push_back(trig_addr);
        history_hit.push_back(trig_hit);
        history_cycle.push_back(cycle);
        stage_entry(history_address.size() - 1);
        learned_count++;
      end
      void'(predict_match(trig_addr));
      fill_pending++;
      if (quiet_window) fail("trigger accepted in the quiet window");
    end
  endtask

  // ================================================================
  // Prefetch monitor
  // ================================================================

  bit     lone_open = 0;
  int     lone_tag = -1;
  longint lone_last = -1;
  longint lone_gap = 0;
  longint lone_count = 0;
  bit     window_open = 0;
  longint window_prefetches;
  longint window_triggers;
  longint window_last [STREAMS];
  longint window_gap;
  longint window_min_gap;
  longint window_start_cycle;
  longint window_end_cycle;
  bit     rate_open = 0;
  longint rate_last [STREAMS];
  longint rate_gap [STREAMS];
  longint rate_count [STREAMS];
  longint prefetch_cycle [line_t];
  int     prefetch_times [line_t];
  int     prefetch_tag [line_t];

  task automatic watch_prefetches();
    if (rst_n && window_open && trig_valid && trig_ready === 1'b1) window_triggers++;
    if (rst_n && pf_valid === 1'b1 && pf_ready) begin
      pf_count++;
      fill_pending++;
      check_prefetch(int'(pf_tag), pf_addr);
      filter_model.emitted(pf_addr, cycle);
      prefetch_cycle[pf_addr] = cycle;
      prefetch_times[pf_addr] = prefetch_times.exists(pf_addr) ? prefetch_times[pf_addr] + 1 : 1;
      prefetch_tag[pf_addr] = int'(pf_tag);
      if (quiet_window) fail("prefetch in the quiet window");
      if (lone_open && int'(pf_tag) == lone_tag) begin
        if (lone_last >= 0 && cycle - lone_last > lone_gap) lone_gap = cycle - lone_last;
        lone_last = cycle;
        lone_count++;
      end
      if (rate_open) begin
        if (cycle - rate_last[pf_tag] > rate_gap[pf_tag]) rate_gap[pf_tag] = cycle - rate_last[pf_tag];
        rate_last[pf_tag] = cycle;
        rate_count[pf_tag]++;
      end
      if (window_open) begin
        window_prefetches++;
        if (window_last[pf_tag] >= 0 && cycle - window_last[pf_tag] > window_gap) window_gap = cycle - window_last[pf_tag];
        if (window_last[pf_tag] >= 0 && cycle - window_last[pf_tag] < window_min_gap) window_min_gap = cycle - window_last[pf_tag];
        window_last[pf_tag] = cycle;
      end
    end
  endtask

  logic        pf_waiting = 0;
  logic [45:0] pf_addr_q;
  logic [3:0]  pf_tag_q;
  bit          pf_stalls = 0;

  task automatic watch_prefetch_port();
    if (rst_n && pf_waiting && !(pf_valid === 1'b1 && pf_addr == pf_addr_q && pf_tag == pf_tag_q)) begin
      fail("prefetch dropped or changed while pf_ready was low");
    end
    pf_waiting = rst_n && pf_valid === 1'b1 && !pf_ready;
    pf_addr_q = pf_addr;
    pf_tag_q = pf_tag;
  endtask

  always @(negedge clk) pf_ready = pf_stalls ? ($urandom_range(99) >= 30) : 1'b1;

  task automatic check_prefetch(int s, line_t a);
    longint next [$];
    line_t  skipped [$];
    bit     found;
    longint r;
    longint earliest_grant;
    if (s >= STREAMS) begin
      fail($sformatf("prefetch tag %0d beyond the stream count", s));
      return;
    end
    if (filter_model.surely_filtered(a, cycle)) begin
      fail($sformatf("stream %0d prefetched %012h again although the filter holds it", s, a));
    end

    // Next log entry of the chain, past filtered ones. A skipped entry was
    // granted after the stream's previous prefetch, which can wait in the
    // output stages while pf_ready is low, so only aging well before that
    // prefetch rules the filter out.
    earliest_grant = (last_prefetch[s] >= 0) ? last_prefetch[s] - 32 : cycle;
    found = 0;
    if (chain_active[s]) begin
      foreach (candidates[s][i]) begin
        line_t passed [$];
        r = candidates[s][i] + 1;
        while (log_model.has(r) && r - candidates[s][i] <= 40) begin
          if (log_model.at(r) == a) begin
            next.push_back(r);
            if (!found) skipped = passed;
            found = 1;
            break;
          end
          if (!filter_model.possibly_filtered(log_model.at(r), earliest_grant)) break;
          passed.push_back(log_model.at(r));
          r++;
        end
      end
    end

    if (found) begin
      candidates[s] = next;
      foreach (skipped[i]) begin
        lookahead[s].push_back(skipped[i]);
        inferred_filtered++;
      end
      if (skipped.size() > 0) filter_model.filtered_between(last_prefetch[s], cycle);
      lookahead[s].push_back(a);
    end else begin
      if (chain_active[s] && cycle - last_activity[s] < longint'(regs.retire_cycles())) begin
        fail($sformatf("stream %0d prefetched %012h, which does not follow its log position %0d, %0d cycles after its last confirmation",
                       s, a, candidates[s].size() ? candidates[s][0] : -1, cycle - last_activity[s]));
      end
      if (!log_model.positions_of.exists(a)) begin
        fail($sformatf("stream %0d prefetched %012h, which is not in the log", s, a));
        candidates[s].delete();
      end else begin
        candidates[s] = log_model.positions_of[a];
      end
      lookahead[s].delete();
      lookahead[s].push_back(a);
      chain_active[s] = 1;
      chains[s]++;
      chain_first_cycle[s] = cycle;
      chain_first_address[s] = a;
      chain_first_position[s] = candidates[s].size() ? candidates[s][0] : -1;
      last_activity[s] = cycle;
    end

    if (credit_check && lookahead[s].size() > regs.distance()) begin
      fail($sformatf("stream %0d has %0d unconfirmed prefetches, DISTANCE is %0d", s, lookahead[s].size(), regs.distance()));
    end
    last_prefetch[s] = cycle;
    issued[s]++;
  endtask

  // ================================================================
  // Memory port scoreboard
  // ================================================================

  typedef struct {
    logic [3:0]  id;
    logic [51:0] addr;
  } address_t;

  address_t     aw_open [$];
  logic [255:0] w_beats [$];
  logic [51:0]  evictions_pending [$];
  row_t         row_fetched [logic [51:0]];
  logic [51:0]  row_read_order [$];
  int           line_generation [longint];
  longint       row_reads [logic [51:0]];
  longint       row_read_cycle [logic [51:0]];
  longint       eviction_count;
  longint       row_read_count;
  longint       chunk_read_count;
  bit           axi_seen_in_window;

  int     chunk_reads_open [16];

  function automatic void clear_memory_scoreboard();
    for (int i = 0; i < 16; i++) chunk_reads_open[i] = 0;
    aw_open.delete();
    w_beats.delete();
    evictions_pending.delete();
    row_fetched.delete();
    row_read_order.delete();
    line_generation.delete();
    row_reads.delete();
    row_read_cycle.delete();
  endfunction

  function automatic bit address_in_flight(logic [51:0] addr, int beats_of_row);
    foreach (aw_open[i]) begin
      if (aw_open[i].id == 4'd0 && aw_open[i].addr == addr) return 1;
    end
    foreach (evictions_pending[i]) if (evictions_pending[i] == addr) return 1;
    return 0;
  endfunction

  task automatic complete_write(address_t aw, logic [255:0] beats [$]);
    logic [51:0] offset;
    if (aw.id == 4'd1) begin
      longint line_number;
      longint generation;
      log_line_t expected;
      log_line_t seen;
      offset = aw.addr - regs.log_base();
      line_number = longint'(offset >> 6);
      if (aw.addr < regs.log_base() || line_number >= (log_model.ring() >> 3)) begin
        fail($sformatf("log write to %0h outside the log", aw.addr));
        return;
      end
      generation = line_generation.exists(line_number) ? line_generation[line_number] : 0;
      line_generation[line_number] = int'(generation + 1);
      line_done_cycle[generation * (log_model.ring() >> 3) + line_number] = cycle;
      stage_settle(generation * (log_model.ring() >> 3) + line_number, {beats[1], beats[0]});
      if (log_model.count < generation * log_model.ring() + (line_number / 8 + 1) * 64) begin
        fail($sformatf("log line %0d written before its buffer of 64 entries was full (%0d logged)", line_number, log_model.count));
      end
      expected = log_model.line_content(line_number, generation);
      seen = {beats[1], beats[0]};
      if (seen !== expected) begin
        for (int j = 0; j < 8; j++) begin
          if (seen[64*j +: 64] !== expected[64*j +: 64]) begin
            fail($sformatf("log line %0d entry %0d is %016h, expected %016h", line_number, j, seen[64*j +: 64], expected[64*j +: 64]));
            break;
          end
        end
      end
      log_lines_written++;
      if (open_entries.size() == 0) check_deferred_rows();
    end else begin
      logic [23:0] r;
      string problem;
      offset = aw.addr - regs.index_base();
      r = 24'(offset >> 5);
      if (aw.addr < regs.index_base() || (offset >> 5) >= (52'd1 << regs.index_size())) begin
        fail($sformatf("eviction to %0h outside the index table", aw.addr));
        return;
      end
      // A row written back as it was fetched carries older history
      if (row_fetched.exists(aw.addr) && row_fetched[aw.addr] == beats[0]) begin
        problem = "";
        if (beats[0] != '0 && row_index_of_sig(row_trigger(beats[0]), regs.index_size()) != r) problem = "row written back unchanged under another index";
      end else if (open_entries.size() > 0) begin
        // Positions after an open staging entry may still move by one
        problem = "";
        deferred_rows.push_back(beats[0]);
        deferred_index.push_back(r);
      end else begin
        problem = row_check(beats[0], r, regs.index_size(), log_model, strict_rows);
      end
      if (problem != "") fail({"evicted ", problem});
      evictions_pending.push_back(aw.addr);
      eviction_count++;
      last_eviction_row = beats[0];
      last_eviction_addr = aw.addr;
    end
  endtask

  function automatic void check_deferred_rows();
    foreach (deferred_rows[i]) begin
      string problem;
      problem = row_check(deferred_rows[i], deferred_index[i], regs.index_size(), log_model, strict_rows);
      if (problem != "") fail({"evicted ", problem});
    end
    deferred_rows.delete();
    deferred_index.delete();
  endfunction

  row_t        last_eviction_row;
  logic [51:0] last_eviction_addr;
  row_t        evicted_rows [logic [51:0]];

  task automatic watch_memory_port();
    if (!rst_n) begin
      clear_memory_scoreboard();
    end else begin
      if ((axi_awvalid || axi_arvalid) && quiet_window) axi_seen_in_window = 1;

      if (debug && axi_awvalid && axi_awready) $display("%0d AW id %0d addr %0h", cycle, axi_awid, axi_awaddr);
      if (debug && axi_arvalid && axi_arready) $display("%0d AR id %0d addr %0h", cycle, axi_arid, axi_araddr);
      if (debug && axi_rvalid && axi_rready) $display("%0d R id %0d data %064h", cycle, axi_rid, axi_rdata);
      if (debug && axi_bvalid && axi_bready) $display("%0d B id %0d", cycle, axi_bid);
      if (debug && axi_wvalid && axi_wready) $display("%0d W last %0d data %064h", cycle, axi_wlast, axi_wdata);
      if (debug && axi_awvalid && !axi_awready) $display("%0d AW waiting", cycle);
      if (debug && trig_valid && trig_ready) $display("%0d TRIG %012h", cycle, trig_addr);
      if (debug && pf_valid && pf_ready) $display("%0d PF %0d %012h", cycle, pf_tag, pf_addr);
      if (axi_awvalid && axi_awready) begin
        address_t aw;
        aw.id = axi_awid;
        aw.addr = axi_awaddr;
        aw_open.push_back(aw);
      end

      // Pair beats with addresses in order, whichever came first
      if (axi_wvalid && axi_wready) w_beats.push_back(axi_wdata);
      while (aw_open.size() > 0 && w_beats.size() >= ((aw_open[0].id == 4'd1) ? 2 : 1)) begin
        logic [255:0] beats [$];
        int n;
        n = (aw_open[0].id == 4'd1) ? 2 : 1;
        for (int i = 0; i < n; i++) beats.push_back(w_beats.pop_front());
        complete_write(aw_open[0], beats);
        if (aw_open[0].id == 4'd0) evicted_rows[aw_open[0].addr] = beats[0];
        void'(aw_open.pop_front());
      end

      if (axi_bvalid && axi_bready) begin
        if (axi_bid == 4'd0 && evictions_pending.size() > 0) void'(evictions_pending.pop_front());
      end

      if (axi_rvalid && axi_rready && axi_rid == 4'd0 && row_read_order.size() > 0) begin
        row_fetched[row_read_order[0]] = axi_rdata;
        void'(row_read_order.pop_front());
      end
      if (axi_rvalid && axi_rready && axi_rlast && axi_rid != 4'd0 && chunk_reads_open[axi_rid] > 0) chunk_reads_open[axi_rid]--;

      // A stream keeps at most four line reads open. Their eight-cycle
      // spacing holds where the stream requests, not at the port, because a
      // read can wait in the AXI master.
      if (axi_arvalid && axi_arready && axi_arid != 4'd0) begin
        if (chunk_reads_open[axi_arid] >= 4) fail($sformatf("stream %0d issued a fifth line read", axi_arid - 1));
        chunk_reads_open[axi_arid]++;
      end

      if (axi_arvalid && axi_arready) begin
        logic [51:0] offset;
        if (axi_arid == 4'd0) begin
          row_read_order.push_back(axi_araddr);
          offset = axi_araddr - regs.index_base();
          row_read_count++;
          if (row_reads.exists(axi_araddr)) row_reads[axi_araddr]++;
          else row_reads[axi_araddr] = 1;
          row_read_cycle[axi_araddr] = cycle;
          if (axi_araddr < regs.index_base() || (offset >> 5) >= (52'd1 << regs.index_size())) begin
            fail($sformatf("row read at %0h outside the index table", axi_araddr));
          end
          if (address_in_flight(axi_araddr, 1)) fail($sformatf("row read at %0h while its eviction awaits its write response", axi_araddr));
        end else begin
          offset = axi_araddr - regs.log_base();
          chunk_read_count++;
          if (axi_araddr < regs.log_base() || longint'(offset >> 6) >= (log_model.ring() >> 3)) begin
            fail($sformatf("chunk read at %0h outside the log", axi_araddr));
          end
        end
      end
    end
  endtask

  // ================================================================
  // Log line ordering
  // ================================================================

  // A chunk read is open from the first cycle its AR is presented to its
  // last R beat, and a log write from its AW to its write response. A
  // response in the sampled cycle still counts as open, because the block
  // decided on that cycle's valids without it.
  logic [51:0]  chunk_reads_taken [16][$];
  logic [51:0]  log_writes_taken [$];
  logic [255:0] chunk_first_beat [16];
  bit           order_reported [logic [52:0]];
  bit           replay_as_read = 0;
  longint       replay_lap = 0;

  function automatic longint log_line_of(logic [51:0] addr);
    return longint'((addr - regs.log_base()) >> 6);
  endfunction

  // Entries of a chunk as read stand at the earlier lap's positions, so
  // the chain follows what memory held when the read was taken
  function automatic void note_chunk(logic [51:0] addr, log_line_t data);
    for (int j = 0; j < 8; j++) begin
      log_model.preload(replay_lap + 8 * log_line_of(addr) + j, data[64 * j +: 46], data[64 * j + 46]);
    end
  endfunction

  task automatic watch_log_order();
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) chunk_reads_taken[i].delete();
      log_writes_taken.delete();
      order_reported.delete();
      return;
    end

    if (axi_arvalid === 1'b1 && axi_arid != 4'd0) begin
      bit open;
      open = axi_awvalid === 1'b1 && axi_awid == 4'd1 && axi_awaddr == axi_araddr;
      foreach (log_writes_taken[i]) if (log_writes_taken[i] == axi_araddr) open = 1;
      if (open && !order_reported.exists({1'b0, axi_araddr})) begin
        fail($sformatf("chunk read of log line %0d presented while its log write has no write response", log_line_of(axi_araddr)));
        order_reported[{1'b0, axi_araddr}] = 1;
      end
    end
    if (axi_awvalid === 1'b1 && axi_awid == 4'd1) begin
      bit open;
      open = axi_arvalid === 1'b1 && axi_arid != 4'd0 && axi_araddr == axi_awaddr;
      for (int id = 1; id < 16; id++) begin
        for (int i = 0; i < chunk_reads_taken[id].size(); i++) if (chunk_reads_taken[id][i] == axi_awaddr) open = 1;
      end
      if (open && !order_reported.exists({1'b1, axi_awaddr})) begin
        fail($sformatf("log write of line %0d presented while a chunk read of it is open", log_line_of(axi_awaddr)));
        order_reported[{1'b1, axi_awaddr}] = 1;
      end
    end

    if (axi_arvalid && axi_arready && axi_arid != 4'd0) chunk_reads_taken[axi_arid].push_back(axi_araddr);
    if (axi_rvalid && axi_rready && axi_rid != 4'd0 && chunk_reads_taken[axi_rid].size() > 0) begin
      if (!axi_rlast) begin
        chunk_first_beat[axi_rid] = axi_rdata;
      end else begin
        if (replay_as_read) note_chunk(chunk_reads_taken[axi_rid][0], {axi_rdata, chunk_first_beat[axi_rid]});
        void'(chunk_reads_taken[axi_rid].pop_front());
      end
    end
    if (axi_awvalid && axi_awready && axi_awid == 4'd1) log_writes_taken.push_back(axi_awaddr);
    if (axi_bvalid && axi_bready && axi_bid == 4'd1 && log_writes_taken.size() > 0) void'(log_writes_taken.pop_front());
  endtask

  // ================================================================
  // Fill bus
  // ================================================================

  bit           fill_manual = 0;
  bit           fill_random_ctrl = 0;
  logic [575:0] fill_data_1;
  logic [575:0] fill_data_2;
  logic [15:0]  fill_ctrl_1;
  logic [15:0]  fill_ctrl_2;
  int           fill_edges = 0;
  longint       fill_beats_checked = 0;

  function automatic logic [575:0] random_fill();
    logic [575:0] value;
    for (int i = 0; i < 18; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  always @(negedge clk) begin
    if (!fill_manual) begin
      if (fill_pending > 0) begin
        fill_pending--;
        fill_in_data = random_fill();
        fill_in_ctrl = {15'($urandom), 1'b1};
      end else begin
        fill_in_ctrl = fill_random_ctrl ? {15'($urandom), 1'b0} : 16'h0;
      end
    end
  end

  task automatic watch_fill_bus();
    if (fill_edges >= 2) begin
      if (fill_out_ctrl !== fill_ctrl_2) fail($sformatf("fill_out_ctrl %04h, expected %04h from two cycles before", fill_out_ctrl, fill_ctrl_2));
      if (fill_ctrl_2[0] === 1'b1) begin
        fill_beats_checked++;
        if (fill_out_data !== fill_data_2) fail("fill_out_data differs from fill_in_data of two cycles before");
      end
    end
    fill_data_2 = fill_data_1;
    fill_ctrl_2 = fill_ctrl_1;
    fill_data_1 = fill_in_data;
    fill_ctrl_1 = fill_in_ctrl;
    fill_edges++;
  endtask

  // ================================================================
  // APB master
  // ================================================================

  longint      apb_fire_cycle = -1;
  logic [31:0] apb_read_data;
  logic        apb_error;

  always @(posedge pclk) begin
    if (apb_psel && apb_penable && apb_pready === 1'b1) begin
      apb_fire_cycle = pclk_cycle;
      apb_read_data = apb_prdata;
      apb_error = apb_pslverr;
    end
  end

  // Returns the pclk cycles of the access phase, or -1 when presetn cut it
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr, output int length);
    int waited;
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1;
    waited = 0;
    length = -1;
    rdata = 'x;
    slverr = 'x;
    forever begin
      @(negedge pclk);
      waited++;
      if (!presetn) break;
      if (apb_fire_cycle == pclk_cycle) begin
        rdata = apb_read_data;
        slverr = apb_error;
        length = waited;
        break;
      end
      if (waited > 400) begin
        fail($sformatf("APB access to %03h not completed after 400 pclk cycles", addr));
        break;
      end
    end
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 0);
    logic [31:0] unused;
    logic        slverr;
    int          length;
    apb_access(1, addr, data, unused, slverr, length);
    if (slverr !== expect_error) fail($sformatf("write of %08h to %03h gave pslverr %b", data, addr, slverr));

    // Streams idle for the old RETIRE have retired before the new one acts
    if (slverr === 1'b0 && addr == REG_RETIRE) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (chain_active[s] && cycle - last_activity[s] >= longint'(regs.retire_cycles())) chain_active[s] = 0;
      end
    end
    if (slverr === 1'b0) regs.write(addr, data);
    if (slverr === 1'b0 && addr == REG_FILTER_AGE) age_count = 0;
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0);
    logic slverr;
    int   length;
    apb_access(0, addr, 0, data, slverr, length);
    if (slverr !== expect_error) fail($sformatf("read of %03h gave pslverr %b", addr, slverr));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, string what = "");
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) fail($sformatf("register %03h%s reads %08h, expected %08h", addr, what, data, value));
  endtask

  function automatic logic [31:0] counter_value(longint n);
    return 32'(n);
  endfunction

  // ================================================================
  // Trigger driver
  // ================================================================

  task automatic idle(int n);
    repeat (n) @(negedge clk);
  endtask

  // Called at a falling edge, returns at the falling edge after acceptance
  task automatic send_trigger(line_t a, bit hit = 0);
    trig_valid = 1;
    trig_addr = a;
    trig_hit = hit;
    do @(negedge clk); while (trig_fire_cycle != cycle && !abort_triggers);
    trig_valid = 0;
  endtask

  // ================================================================
  // Histories
  // ================================================================

  class tpf_sequence;
    line_t  p;
    line_t  t;
    line_t  body [$];
    longint t_position;
  endclass

  bit used_address [line_t];
  int p_count = 0;
  int t_count = 0;
  int body_count = 0;
  int misc_count = 0;

  function automatic line_t fresh_address(int set, int tag, int bank = -1);
    line_t a;
    logic [23:0] idx;
    idx = {8'(tag >> 8), 8'(tag), 8'(set)};
    forever begin
      a = address_for_index(idx, regs.index_size(), 14'($urandom), 8'($urandom), 16'($urandom));
      if (used_address.exists(a)) continue;
      if (bank >= 0 && filter_bank(a) != bank[0]) continue;
      break;
    end
    used_address[a] = 1;
    return a;
  endfunction

  // Start pairs own sets 0 to 15, bodies sets 16 to 31, others the rest
  function automatic line_t p_address();
    p_count++;
    return fresh_address((p_count - 1) % 8, 1 + (p_count - 1) / 8);
  endfunction

  function automatic line_t t_address();
    t_count++;
    return fresh_address(8 + (t_count - 1) % 8, 1 + (t_count - 1) / 8);
  endfunction

  function automatic line_t body_address(int bank = -1);
    body_count++;
    return fresh_address(16 + (body_count - 1) % 16, ((body_count - 1) / 16) % 192, bank);
  endfunction

  function automatic line_t misc_address(int bank = -1);
    misc_count++;
    return fresh_address(32 + (misc_count - 1) % 224, ((misc_count - 1) / 224) % 256, bank);
  endfunction

  function automatic tpf_sequence make_sequence(int length);
    tpf_sequence s;
    s = new();
    s.p = p_address();
    s.t = t_address();
    for (int i = 0; i < length; i++) s.body.push_back(body_address());
    return s;
  endfunction

  // Each pair is recorded into a fresh fill buffer, the bodies at full rate
  task automatic record(tpf_sequence seqs [$]);
    foreach (seqs[i]) begin
      idle(60 + u_memory.read_latency + u_memory.read_jitter);
      send_trigger(seqs[i].p);
      seqs[i].t_position = log_model.count;
      send_trigger(seqs[i].t);
      foreach (seqs[i].body[j]) send_trigger(seqs[i].body[j]);
    end
    pad_log();
  endtask

  // Fill the staging buffer so that the recorded lines are committed
  task automatic pad_log();
    while (log_model.count % 64 != 0) send_trigger(misc_address());
    idle(160);
  endtask

  task automatic start_stream(tpf_sequence s);
    send_trigger(s.p);
    send_trigger(s.t);
  endtask

  // Four misses in a row on each set empty all of its ways
  task automatic flush_sets(int first, int last, int tag_base);
    for (int set = first; set <= last; set++) begin
      for (int way = 0; way < 4; way++) begin
        send_trigger(fresh_address(set, tag_base + way));
        idle(19);
      end
    end
    idle(160);
  endtask

  // Stream whose chain starts at address a, or -1 after the timeout
  task automatic wait_chain(line_t a, int timeout, output int tag);
    tag = -1;
    repeat (timeout) begin
      @(negedge clk);
      for (int s = 0; s < STREAMS; s++) begin
        if (chain_active[s] && chain_first_address[s] == a && chain_first_cycle[s] >= 0) tag = s;
      end
      if (tag >= 0) break;
    end
  endtask

  task automatic wait_quiet(int cycles_without_prefetch, int timeout);
    longint start;
    start = cycle;
    forever begin
      longint last;
      @(negedge clk);
      last = 0;
      for (int s = 0; s < STREAMS; s++) if (last_prefetch[s] > last) last = last_prefetch[s];
      if (cycle - last >= cycles_without_prefetch && cycle - trig_fire_cycle >= cycles_without_prefetch) break;
      if (cycle - start > timeout) begin
        fail("prefetches did not stop");
        break;
      end
    end
  endtask

  // ================================================================
  // Confirmation driver and measurement window
  // ================================================================

  // One trigger every period cycles on lookahead slot `slot`, rotating
  task automatic drive_confirms(int tags [$], int period, int slot, longint stop_cycle);
    int turn;
    turn = 0;
    while (cycle < stop_cycle && !abort_triggers) begin
      int chosen;
      chosen = -1;
      for (int tries = 0; tries < tags.size(); tries++) begin
        int s;
        s = tags[(turn + tries) % tags.size()];
        if (lookahead[s].size() > slot) begin
          chosen = s;
          turn = (turn + tries + 1) % tags.size();
          break;
        end
      end
      if (chosen < 0) begin
        @(negedge clk);
        continue;
      end
      send_trigger(lookahead[chosen][slot], 1);
      idle(period - 1);
    end
  endtask

  task automatic open_window();
    window_open = 1;
    window_prefetches = 0;
    window_triggers = 0;
    window_gap = 0;
    window_min_gap = 1000000;
    window_start_cycle = cycle;
    for (int s = 0; s < STREAMS; s++) window_last[s] = -1;
    $display("FIGURE window_start_ns %0.1f", $realtime);
  endtask

  task automatic close_window(output int active);
    window_open = 0;
    window_end_cycle = cycle;
    $display("FIGURE window_end_ns %0.1f", $realtime);
    active = 0;
    for (int s = 0; s < STREAMS; s++) begin
      if (window_last[s] >= 0) begin
        active++;
        if (cycle - window_last[s] > window_gap) window_gap = cycle - window_last[s];
      end
    end
  endtask

  // ================================================================
  // Common checks
  // ================================================================

  task automatic check_counters(bit exact_filtered = 0);
    logic [31:0] value;
    logic [31:0] hits;
    logic [31:0] misses;
    reg_expect(REG_TRIGGERS, counter_value(trig_count), " (TRIGGERS)");
    reg_expect(REG_PREFETCHES, counter_value(pf_count), " (PREFETCHES)");
    reg_read(REG_ROW_HITS, hits);
    reg_read(REG_ROW_MISSES, misses);
    if (hits + misses !== counter_value(learned_count)) begin
      fail($sformatf("ROW_HITS %0d plus ROW_MISSES %0d differ from %0d learned triggers", hits, misses, learned_count));
    end
    reg_read(REG_LOG_DROPS, value);
    begin
      longint unsettled;
      unsettled = (open_entries.size() > 0) ? history_address.size() - open_entries[0].history_index : 0;
      if (value < counter_value(log_drop_count) || value > counter_value(log_drop_count + unsettled)) begin
        fail($sformatf("LOG_DROPS %0d, expected %0d (%0d entries not yet settled)", value, log_drop_count, unsettled));
      end
    end
    if (deferred_rows.size() > 0) begin
      $display("%s: %0d evicted rows not checked, their log positions are not settled", test_name, deferred_rows.size());
    end
    reg_expect(REG_AXI_ERRORS, counter_value(u_memory.r_errors_sent + u_memory.b_errors_sent), " (AXI_ERRORS)");
    reg_read(REG_STARTS, value);
    if (value < chains_seen()) fail($sformatf("STARTS %0d below the %0d streams seen to start", value, chains_seen()));
    if (exact_filtered) reg_expect(REG_FILTERED, counter_value(inferred_filtered), " (FILTERED)");
    if (regs.learn()) begin
      longint expected_lines;
      expected_lines = (log_model.count / 64) * 8;
      if (log_lines_written != expected_lines && open_entries.size() == 0) begin
        fail($sformatf("%0d log lines written for %0d logged triggers, expected %0d", log_lines_written, log_model.count, expected_lines));
      end
    end
  endtask

  task automatic finish_run();
    if (u_checker.errors > 0 && errors == 0) first_error = u_checker.first_error;
    errors += u_checker.errors;
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d triggers, %0d prefetches, %0d confirmations, %0d chains, %0d evictions, %0d row reads, %0d chunk reads, %0d fill beats checked, %0d log drops, %0d early W beats",
             test_name, trig_count, pf_count, confirms, chains_seen(), eviction_count, row_read_count, chunk_read_count, fill_beats_checked,
             log_drop_count, u_checker.early_beats);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
      $error("%s", first_error);
    end
    $finish;
  endtask

  // ================================================================
  // Resets
  // ================================================================

  function automatic void reset_models();
    clear_log(16);
    regs.reset();
    filter_model.clear();
    clear_streams();
    trig_count = 0;
    learned_count = 0;
    pf_count = 0;
    confirms = 0;
    inferred_filtered = 0;
    log_lines_written = 0;
    fill_pending = 0;
    age_count = 0;
    age_bank = 0;
  endfunction

  // The pclk side sees the ready status two of its edges after the sweep
  task automatic wait_ready(bit settle = 1);
    repeat (400) begin
      @(negedge clk);
      if (rst_n && seen_ready) begin
        if (settle) repeat (3) @(negedge pclk);
        return;
      end
    end
    fail("block not ready after reset");
  endtask

  // A run may hold several tests, each from its own power-on with an
  // empty memory. Memory timing is left to the test.
  task automatic power_on(int preloaded = 0);
    rst_n = 0;
    presetn = 0;
    reset_models();
    u_memory.clear();
    u_memory.r_errors_sent = 0;
    u_memory.b_errors_sent = 0;
    credit_check = 1;
    strict_rows = 1;
    quiet_window = 0;
    abort_triggers = 0;
    pf_stalls = 0;
    fill_manual = 0;
    lone_open = 0;
    window_open = 0;
    rate_open = 0;
    replay_as_read = 0;
    reset_valid_check = 1;
    for (int k = 0; k < preloaded; k++) preload_stream(k);
    idle(8);
    @(negedge pclk);
    presetn = 1;
    @(negedge clk);
    rst_n = 1;
    wait_ready();
  endtask

  // Reset pin falls between edges, as from an asynchronous source
  task automatic clk_reset(int low_cycles);
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 0;
    reset_models();
    idle(low_cycles);
    rst_n = 1;
  endtask

`include "tb_zaurak_tpf_tests.svh"

  // ================================================================
  // Run selection and watchdog
  // ================================================================

  // test=A,B runs A and then B in one simulation
  initial begin
    string tests [$];
    int    from;
    void'($value$plusargs("test=%s", test_name));
    debug = $test$plusargs("debug");
    u_memory.debug = debug;
    clear_streams();
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    foreach (tests[i]) run_test(tests[i]);
    finish_run();
  end

  initial begin
    #400us;
    fail("watchdog expired");
    finish_run();
  end

endmodule
