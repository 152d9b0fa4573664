// ------------------------------------------------------------------
// tb_zaurak_tpf_tests.svh
// Runs of the top-level testbench
// ------------------------------------------------------------------

  // ================================================================
  // Helpers for the runs
  // ================================================================

  task automatic wait_new_chain(longint chains_before, int timeout, output int tag);
    tag = -1;
    repeat (timeout) begin
      @(negedge clk);
      if (chains_seen() > chains_before) begin
        longint latest;
        latest = -1;
        for (int s = 0; s < STREAMS; s++) begin
          if (chain_active[s] && chain_first_cycle[s] > latest) begin
            latest = chain_first_cycle[s];
            tag = s;
          end
        end
        break;
      end
    end
  endtask

  // Each later pair pulses unmatched twice before the earlier streams issue
  task automatic start_all(tpf_sequence seqs [$], output int tags [$]);
    foreach (seqs[i]) start_stream(seqs[i]);
    foreach (seqs[i]) begin
      int tag;
      wait_chain(seqs[i].body[2 * (seqs.size() - 1 - i)], 500, tag);
      if (tag < 0) fail($sformatf("no stream started on sequence %0d after skipping %0d entries", i, 2 * (seqs.size() - 1 - i)));
      else tags.push_back(tag);
    end
  endtask

  // Every stream confirmed on slot 0 in turn, with offers spaced unevenly,
  // so that the deep lookahead entries move down the queue at both parities
  task automatic confirm_passes(int tags [$], int passes);
    longint unconfirmed [STREAMS];
    foreach (tags[i]) unconfirmed[tags[i]] = issued[tags[i]] - stream_popped[tags[i]];
    for (int pass = 0; pass < passes; pass++) begin
      foreach (tags[i]) begin
        if (lookahead[tags[i]].size() > 0) send_trigger(lookahead[tags[i]][0], 1);
        idle(2 + (pass + i) % 3);
      end
      idle(41 + pass);
      foreach (tags[i]) begin
        int s;
        s = tags[i];
        if (issued[s] - stream_popped[s] != unconfirmed[s]) begin
          fail($sformatf("stream %0d holds %0d unconfirmed prefetches after confirmation pass %0d, %0d before the passes",
                         s, issued[s] - stream_popped[s], pass, unconfirmed[s]));
        end
      end
    end
  endtask

  // The lowest free engine takes each start
  task automatic check_engines(int tags [$], string phase);
    foreach (tags[i]) begin
      if (tags[i] != i) fail($sformatf("%s: stream %0d started on engine %0d, engine %0d is the lowest free", phase, i, tags[i], i));
    end
  endtask

  // Streams started one after another each take the lowest free engine.
  // The last one outlives the others and is then confirmed on slot 3.
  // Alone with an address, it takes the four credits in consecutive grants.
  task automatic lone_round(tpf_sequence seqs [$]);
    int tags [$];
    int lone;
    longint issued_at_confirm;
    reg_write(REG_RETIRE, 1600);
    foreach (seqs[i]) begin
      int tag;
      start_stream(seqs[i]);
      wait_chain(seqs[i].body[0], 500, tag);
      if (tag < 0) begin
        fail($sformatf("stream %0d of a round of %0d did not start", i, seqs.size()));
        return;
      end
      tags.push_back(tag);
    end
    check_engines(tags, $sformatf("round of %0d", seqs.size()));
    lone = tags[tags.size() - 1];
    while (cycle < chain_first_cycle[tags[tags.size() > 1 ? tags.size() - 2 : 0]] + 1700) begin
      idle(200);
      if (lookahead[lone].size() > 0) send_trigger(lookahead[lone][0], 1);
    end
    idle(60);
    issued_at_confirm = issued[lone];
    if (lookahead[lone].size() < 4) begin
      fail($sformatf("stream %0d holds %0d prefetches, too few for a confirm on slot 3", lone, lookahead[lone].size()));
      return;
    end
    send_trigger(lookahead[lone][3], 1);
    repeat (100) begin
      @(negedge clk);
      if (issued[lone] != issued_at_confirm) break;
    end
    idle(3);
    if (issued[lone] - issued_at_confirm != 4) begin
      fail($sformatf("lone stream %0d issued %0d in the four cycles after a confirm that popped four", lone, issued[lone] - issued_at_confirm));
    end
    reg_write(REG_RETIRE, 256);
    send_trigger(lookahead[lone][0], 1);
    idle(600);
  endtask

  // Another line with the same signature
  function automatic line_t signature_alias(line_t a);
    logic [13:0] flip;
    line_t alias_line;
    flip = 14'h2A5;
    alias_line = {a[45:32] ^ flip, a[31:0] ^ {18'b0, flip}};
    used_address[alias_line] = 1;
    return alias_line;
  endfunction

  function automatic logic [51:0] row_address(line_t a);
    return regs.index_base() + 52'(row_index(a, regs.index_size())) * 52'd32;
  endfunction

  function automatic longint row_reads_of(line_t a);
    logic [51:0] addr;
    addr = row_address(a);
    return row_reads.exists(addr) ? row_reads[addr] : 0;
  endfunction

  task automatic read_counter(logic [11:0] addr, output longint value);
    logic [31:0] data;
    reg_read(addr, data);
    value = longint'(data);
  endtask

  // Entry i of stream k's history. The warm full load repeats 32 lines,
  // which fall in sets of their own, so that its triggers find their rows
  // in the row cache once they have been fetched.
  bit warm_history = 0;

  function automatic line_t stream_history(int k, int i);
    if (warm_history) return workload_address(2080 * k + i % 32);
    return workload_address(2048 * k + i);
  endfunction

  // Log and row of stream k placed in memory while the block is in reset
  task automatic preload_stream(int k);
    row_t row;
    line_t first;
    for (int i = 0; i < 2048; i++) begin
      longint position;
      position = 32768 + 2048 * k + i;
      log_model.preload(position, stream_history(k, i), 0);
      u_memory.poke_entry(regs.log_base() + 52'(position * 8), log_entry(stream_history(k, i), 0));
    end
    first = stream_history(k, 0);
    row = '0;
    row[31:0] = signature(first);
    row[32 +: 56] = {24'(32768 + 2048 * k + 1), signature(stream_history(k, 1))};
    u_memory.poke(row_address(first), row);
  endtask

  // X and Y of stream k, then the first prefetch from the fetched row
  task automatic start_preloaded(int k, output int tag);
    send_trigger(stream_history(k, 0));
    send_trigger(stream_history(k, 1));
    wait_chain(stream_history(k, 2), 800, tag);
    if (tag < 0) begin
      logic [31:0] starts;
      logic [31:0] status;
      reg_read(REG_STARTS, starts);
      reg_read(REG_STATUS, status);
      fail($sformatf("stream %0d did not start from its fetched row (STARTS %0d, STATUS %08h, %0d chunk reads)", k, starts, status, chunk_read_count));
    end
  endtask

  // Confirmations on one lookahead slot, one offer every period cycles
  task automatic drive_slots(int tags [$], int period, int slot, longint stop_cycle);
    longint next_slot;
    int turn;
    next_slot = cycle;
    turn = 0;
    while (cycle < stop_cycle && !abort_triggers) begin
      int s;
      while (cycle < next_slot) @(negedge clk);
      s = tags[turn % tags.size()];
      turn++;
      next_slot += period;
      if (lookahead[s].size() > slot) send_trigger(lookahead[s][slot], 1);
    end
  endtask

  task automatic spec_load(int n, int period, int slot, int lead, int window, bit full_figures);
    int tags [$];
    int active;
    longint hits_before;
    longint hits_after;
    longint misses_open;
    longint misses_close;
    longint row_reads_open;
    longint row_reads_close;
    longint evictions_open;
    longint evictions_close;
    longint first_trigger;
    reg_write(REG_RETIRE, 4096);
    if (warm_history) reg_write(REG_FILTER_AGE, 32);
    for (int k = 0; k < n; k++) begin
      int tag;
      start_preloaded(k, tag);
      if (tag < 0) return;
      tags.push_back(tag);
      if (chain_first_position[tag] != 32768 + 2048 * k + 2) begin
        fail($sformatf("stream %0d started at position %0d, expected %0d with skip 0", k, chain_first_position[tag], 32768 + 2048 * k + 2));
      end
    end
    read_counter(REG_ROW_HITS, hits_before);
    first_trigger = cycle + 1;
    fork
      drive_slots(tags, period, slot, first_trigger + lead + window + 100);
      begin
        while (cycle < first_trigger + lead - 80) @(negedge clk);
        read_counter(REG_ROW_MISSES, misses_open);
        while (cycle < first_trigger + lead) @(negedge clk);
        row_reads_open = row_read_count;
        evictions_open = eviction_count;
        open_window();
        idle(window);
        close_window(active);
        row_reads_close = row_read_count;
        evictions_close = eviction_count;
        read_counter(REG_ROW_MISSES, misses_close);
      end
    join
    idle(20);
    read_counter(REG_ROW_HITS, hits_after);
    $display("%s window: %0d prefetches and %0d triggers in %0d cycles, %0d streams active, longest stream gap %0d, %0d row hits",
             test_name, window_prefetches, window_triggers, window, active, window_gap, hits_after - hits_before);
    if (full_figures) begin
      $display("FIGURE prefetches_per_kcycle %0d", window_prefetches * 1000 / window);
      $display("FIGURE triggers_per_kcycle %0d", window_triggers * 1000 / window);
      $display("FIGURE stream_gap_excess %0d", window_gap - active);
    end
    if (warm_history) begin
      if (misses_close != misses_open) fail($sformatf("%0d row misses around the warm window, expected none", misses_close - misses_open));
      if (row_reads_close != row_reads_open || evictions_close != evictions_open) begin
        fail($sformatf("%0d row reads and %0d evictions in the warm window, expected none",
                       row_reads_close - row_reads_open, evictions_close - evictions_open));
      end
    end else if (hits_after != hits_before) begin
      fail($sformatf("%0d triggers hit the row cache during the load, expected none", hits_after - hits_before));
    end
    if (active != n) fail($sformatf("%0d of %0d streams issued in the window", active, n));

    // Spacing, a saturated port and the per-stream rate
    if (window_min_gap < n) fail($sformatf("a stream issued twice within %0d cycles with %0d streams ready", window_min_gap, n));
    if (full_figures) begin
      if (window_prefetches < window) fail($sformatf("%0d prefetches in the %0d-cycle full-load window", window_prefetches, window));
      if (window_triggers * 2 < window) fail($sformatf("%0d triggers accepted in the %0d-cycle full-load window", window_triggers, window));
      if (window_gap > active) fail($sformatf("a stream waited %0d cycles with %0d streams active", window_gap, active));
    end
    if (slot == 0) begin
      longint difference;
      difference = window_prefetches - window_triggers;
      if (difference < 0) difference = -difference;
      if (difference > 2 * n) fail($sformatf("slot 0 load issued %0d prefetches for %0d confirmations", window_prefetches, window_triggers));
    end
    wait_quiet(200, 4000);
    foreach (tags[i]) begin
      int s;
      s = tags[i];
      if (issued[s] != regs.distance() + stream_popped[s]) begin
        fail($sformatf("stream %0d issued %0d, expected DISTANCE plus the %0d entries its confirmations popped", s, issued[s], stream_popped[s]));
      end
    end
  endtask

  // ================================================================
  // Workloads
  // ================================================================

  // The three workloads answer writes after the same 100 cycles as reads
  task automatic workload_memory();
    u_memory.read_latency = 100;
    u_memory.write_latency = 100;
  endtask

  task automatic test_workload();
    workload_memory();
    warm_history = 1;
    power_on(STREAMS);
    spec_load(STREAMS, 2, 1, 3000, 4000, 1);
    check_counters();
  endtask

  task automatic test_partial();
    workload_memory();
    power_on(2);
    spec_load(2, 8, 1, 1000, 4000, 0);
    check_counters();
  endtask

  task automatic test_slot0();
    workload_memory();
    power_on(STREAMS);
    spec_load(STREAMS, 2, 0, 500, 1500, 0);
    check_counters();
  endtask

  task automatic test_idle();
    int active;
    int tag;
    longint count_before;
    workload_memory();
    power_on(2);

    // Clock running, nothing offered
    axi_seen_in_window = 0;
    quiet_window = 1;
    idle(1000);
    open_window();
    idle(4000);
    close_window(active);
    quiet_window = 0;
    if (axi_seen_in_window) fail("AXI request while idle");

    // Trigger pair straight out of idle
    count_before = trig_count;
    send_trigger(workload_address(0));
    if (trig_fire_cycle != cycle) fail("trigger after idle not accepted at once");
    send_trigger(workload_address(1));
    if (trig_count != count_before + 2) fail("trigger pair after idle not accepted");
    wait_chain(workload_address(2), 800, tag);
    if (tag < 0) fail("trigger pair after idle started no stream");
    else if (chain_first_position[tag] != 32768 + 2) fail($sformatf("stream after idle started at %0d, expected %0d", chain_first_position[tag], 32768 + 2));

    // Idle again after the stream retires, then another pair
    idle(600);
    quiet_window = 1;
    idle(1000);
    quiet_window = 0;
    send_trigger(workload_address(2048));
    send_trigger(workload_address(2049));
    wait_chain(workload_address(2050), 800, tag);
    if (tag < 0) fail("second trigger pair after idle started no stream");
    else if (tag != 0) fail($sformatf("stream after retirement took engine %0d, engine 0 is free", tag));
    wait_quiet(300, 2000);
    check_counters();
  endtask

  // ================================================================
  // Resets
  // ================================================================

  task automatic test_reset_clk();
    tpf_sequence seqs [$];
    int tags [$];
    int waited;
    line_t first;
    power_on();
    reg_write(REG_CTRL, 32'h1);
    for (int i = 0; i < 2; i++) seqs.push_back(make_sequence(200));
    record(seqs);
    reg_write(REG_CTRL, 32'h3);
    start_all(seqs, tags);

    // Catch a log burst half written, with reads and responses open
    fork
      drive_confirms(tags, 4, 1, cycle + 100000);
    join_none
    idle(100);
    u_memory.trap_skip = 1;
    u_memory.hold_b = 1;
    u_memory.trap_w = 1;
    waited = 0;
    while (!(u_memory.trap_fired && u_memory.writes_open.size() > 0 && u_memory.outstanding_reads() > 0 && u_memory.responses.size() > 0) && waited < 6000) begin
      idle(1);
      waited++;
    end
    if (waited >= 6000) fail("memory never held a half-written burst with reads and responses open");
    $display("reset_clk: rst_n falls with %0d reads and %0d writes open in the memory", u_memory.outstanding_reads(), u_memory.outstanding_writes());
    abort_triggers = 1;
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 0;
    reset_models();
    idle(20);
    abort_triggers = 0;
    u_memory.trap_w = 0;
    u_memory.hold_b = 0;

    // First trigger waits at the port through the sweep
    first = misc_address();
    fork
      send_trigger(first);
    join_none
    idle(2);
    rst_n = 1;
    wait_ready();
    idle(2);
    if (trig_fire_cycle != first_ready_cycle) fail($sformatf("first trigger accepted at cycle %0d, trig_ready rose at %0d", trig_fire_cycle, first_ready_cycle));

    // Traffic after the reset
    seqs.delete();
    tags.delete();
    reg_write(REG_CTRL, 32'h1);
    for (int i = 0; i < 2; i++) seqs.push_back(make_sequence(100));
    record(seqs);
    reg_write(REG_CTRL, 32'h3);
    start_all(seqs, tags);
    drive_confirms(tags, 4, 1, cycle + 800);
    wait_quiet(200, 3000);
    check_counters();
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    logic slverr;
    int length;
    longint count_before;
    power_on();
    reg_write(REG_DISTANCE, 9);
    reg_expect(REG_DISTANCE, 9);
    apb_access(0, REG_DISTANCE, 0, data, slverr, length);
    $display("reset_apb: a read takes %0d pclk cycles in the access phase", length);

    // presetn alone, during a write that the clk side has taken
    fork
      apb_access(1, REG_DISTANCE, 7, data, slverr, length);
      begin
        @(negedge pclk);
        @(negedge pclk);
        #2.0;
        presetn = 0;
      end
    join
    if (length >= 0) $display("reset_apb: write completed before presetn fell");
    regs.write(REG_DISTANCE, 7);
    repeat (3) @(negedge pclk);
    if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0) fail("APB outputs not 0 while presetn is low");
    presetn = 1;
    apb_access(0, REG_DISTANCE, 0, data, slverr, length);
    if (length < 0) fail("read in the first cycle after presetn did not complete");
    else if (slverr === 1'b0 && data !== 32'd7) fail($sformatf("DISTANCE reads %0d after presetn, the write taken before it must stand", data));
    reg_expect(REG_DISTANCE, 7, " after presetn");
    reg_expect(REG_RETIRE, 256, " after presetn");
    reg_expect(REG_TRIGGERS, 0, " after presetn");

    // presetn during the sweep
    clk_reset(4);
    apb_access(1, REG_DISTANCE, 5, data, slverr, length);
    if (slverr !== 1'b1) fail("write during the sweep did not end with pslverr");
    if (length > 8) fail($sformatf("write during the sweep took %0d pclk cycles", length));
    @(negedge pclk);
    presetn = 0;
    repeat (2) @(negedge pclk);
    presetn = 1;
    apb_access(1, REG_DISTANCE, 6, data, slverr, length);
    if (length < 0) fail("write after presetn in the sweep did not complete");
    if (slverr !== 1'b1) fail("write after presetn in the sweep did not end with pslverr");
    if (seen_ready) fail("sweep ended before the second write, the case is not exercised");
    wait_ready(0);

    // First access once the sweep is over
    apb_access(1, REG_DISTANCE, 11, data, slverr, length);
    if (slverr === 1'b0) regs.write(REG_DISTANCE, 11);
    reg_expect(REG_DISTANCE, regs.distance(), " after the sweep");

    // rst_n alone, during a write
    fork
      apb_access(1, REG_DISTANCE, 8, data, slverr, length);
      begin
        @(negedge pclk);
        @(negedge pclk);
        #1.0;
        rst_n = 0;
        reset_models();
      end
    join
    if (length < 0 || length > 8) fail($sformatf("write overtaken by rst_n took %0d pclk cycles", length));
    repeat (10) @(negedge pclk);
    apb_access(0, REG_ID, 0, data, slverr, length);
    if (slverr !== 1'b1) fail("read during rst_n did not end with pslverr");
    if (length > 8) fail($sformatf("read during rst_n took %0d pclk cycles", length));
    idle(1500);
    apb_access(1, REG_RETIRE, 99, data, slverr, length);
    if (slverr !== 1'b1) fail("write during a long rst_n did not end with pslverr");
    @(negedge clk);
    rst_n = 1;
    wait_ready(0);
    apb_access(0, REG_ID, 0, data, slverr, length);
    if (slverr === 1'b0 && data !== ID_VALUE) fail($sformatf("ID reads %08h in the first access after the sweep", data));
    reg_expect(REG_DISTANCE, 16, " after rst_n");
    reg_expect(REG_RETIRE, 256, " after rst_n");

    // Traffic still runs
    begin
      tpf_sequence seqs [$];
      int tags [$];
      reg_write(REG_CTRL, 32'h1);
      seqs.push_back(make_sequence(40));
      record(seqs);
      reg_write(REG_CTRL, 32'h3);
      start_all(seqs, tags);
      wait_quiet(200, 2000);
    end
    check_counters();
  endtask

  // ================================================================
  // Register map
  // ================================================================

  task automatic test_registers();
    logic [11:0] unmapped [$] = '{12'h01C, 12'h02C, 12'h03C, 12'h074, 12'h078, 12'h07C, 12'h080, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
    logic [31:0] patterns [$] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    logic [31:0] data;
    power_on();

    // Reset values
    for (int offset = 0; offset < 12'h074; offset += 4) begin
      if (reg_access(12'(offset)) == ACCESS_NONE) continue;
      reg_expect(12'(offset), reg_reset_value(12'(offset), STREAMS), " at reset");
    end

    // Unmapped offsets
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, 1);
      if (data !== 0) fail($sformatf("unmapped %03h reads %08h", unmapped[i], data));
      reg_write(unmapped[i], 32'hFFFF_FFFF, 1);
    end

    // Read-write fields and clamps
    for (int offset = 0; offset < 12'h074; offset += 4) begin
      if (reg_access(12'(offset)) != ACCESS_RW) continue;
      foreach (patterns[i]) begin
        reg_write(12'(offset), patterns[i]);
        reg_expect(12'(offset), regs.get(12'(offset)));
      end
    end
    begin
      logic [11:0] clamp_offset [$] = '{REG_INDEX_SIZE, REG_INDEX_SIZE, REG_INDEX_SIZE, REG_INDEX_SIZE,
                                        REG_LOG_SIZE, REG_LOG_SIZE, REG_LOG_SIZE, REG_LOG_SIZE,
                                        REG_DISTANCE, REG_DISTANCE, REG_DISTANCE, REG_DISTANCE,
                                        REG_RETIRE, REG_RETIRE, REG_RETIRE, REG_RETIRE,
                                        REG_FILTER_AGE, REG_FILTER_AGE, REG_CTRL};
      logic [31:0] clamp_value [$]  = '{7, 8, 24, 25,
                                        5, 6, 24, 25,
                                        3, 4, 16, 17,
                                        15, 16, 32'hFFFF, 32'h1_0010,
                                        0, 32'h1_2345, 32'h6};
      foreach (clamp_offset[i]) begin
        reg_write(clamp_offset[i], clamp_value[i]);
        reg_expect(clamp_offset[i], reg_written_value(clamp_offset[i], clamp_value[i]),
                   $sformatf(" after writing %0h", clamp_value[i]));
      end
    end

    // Read-only registers ignore writes
    for (int offset = 0; offset < 12'h074; offset += 4) begin
      access_t kind;
      kind = reg_access(12'(offset));
      if (kind != ACCESS_RO && kind != ACCESS_COUNTER) continue;
      reg_write(12'(offset), 32'hFFFF_FFFF);
      if (offset == REG_STATUS) continue;
      reg_expect(12'(offset), reg_reset_value(12'(offset), STREAMS), " after a write");
    end
    foreach (unmapped[i]) reg_write(unmapped[i], 32'h0, 1);

    // Bases and sizes move the traffic
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_INDEX_BASE_LO, 32'hABCD_EF00);
    reg_write(REG_INDEX_BASE_HI, 32'h0001_2345);
    reg_write(REG_LOG_BASE_LO, 32'h1234_5640);
    reg_write(REG_LOG_BASE_HI, 32'h0000_0003);
    reg_write(REG_INDEX_SIZE, 12);
    reg_write(REG_LOG_SIZE, 9);
    reg_write(REG_DISTANCE, 16);
    reg_write(REG_RETIRE, 256);
    reg_write(REG_FILTER_AGE, 512);
    clear_log(9);
    idle(20);
    repeat (700) send_trigger(misc_address());
    idle(200);
    for (int i = 0; i < 48; i++) begin
      send_trigger(fresh_address(40, i % 16 + 16 * (i / 16 % 2)));
      idle(20);
    end
    idle(200);
    if (eviction_count == 0) fail("no eviction with the index table at 2^12 rows");

    // Learn off: accepted, neither logged nor looked up
    reg_write(REG_CTRL, 32'h0);
    repeat (10) send_trigger(misc_address());
    idle(20);
    reg_write(REG_CTRL, 32'h1);
    repeat (80) send_trigger(misc_address());
    idle(300);
    check_counters();
  endtask

  // ================================================================
  // AXI stress
  // ================================================================

  task automatic test_axi_stress();
    tpf_sequence early;
    tpf_sequence second;
    tpf_sequence seqs [$];
    tpf_sequence all [$];
    int tags [$];
    int tag;
    longint count_before;
    power_on();
    u_memory.read_latency = 200;
    u_memory.read_jitter = 60;
    u_memory.write_latency = 30;
    u_memory.write_jitter = 200;
    u_memory.stall_percent = 25;
    u_memory.reorder = 1;
    u_memory.late_writes = 1;
    reg_write(REG_CTRL, 32'h1);
    early = make_sequence(40);
    second = make_sequence(40);
    all.push_back(early);
    all.push_back(second);
    for (int i = 0; i < 3; i++) begin
      seqs.push_back(make_sequence(150));
      all.push_back(seqs[i]);
    end
    record(all);
    idle(600);

    // A stream retired before its first line lands
    reg_write(REG_RETIRE, 16);
    reg_write(REG_CTRL, 32'h3);
    count_before = pf_count;
    start_stream(early);
    idle(40);
    reg_write(REG_RETIRE, 1000);
    start_stream(second);
    wait_chain(second.body[0], 900, tag);
    if (tag < 0) fail("stream started beside a draining one never issued");
    else if (tag != 1) fail($sformatf("stream started beside a draining one took engine %0d, engine 0 is not free yet", tag));
    idle(600);
    foreach (early.body[i]) begin
      if (prefetch_times.exists(early.body[i])) fail($sformatf("retired stream prefetched %012h", early.body[i]));
    end

    // Several streams under stalls, reordering and late writes
    pf_stalls = 1;
    u_memory.r_errors = 2;
    u_memory.b_errors = 1;
    start_all(seqs, tags);
    drive_confirms(tags, 4, 1, cycle + 2500);
    wait_quiet(300, 4000);
    pf_stalls = 0;
    idle(400);
    if (u_memory.r_errors_sent + u_memory.b_errors_sent != 3) fail("error responses were not all sent");

    // A held W channel keeps both staging buffers full, so entries drop
    u_memory.stall_percent = 0;
    count_before = log_drop_count;
    fork
      repeat (300) send_trigger(misc_address());
      begin
        idle(100);
        u_memory.hold_w = 1;
        idle(250);
        u_memory.hold_w = 0;
      end
    join
    pad_log();
    if (log_drop_count == count_before) fail("no log entry dropped while the W channel was held");
    $display("axi_stress: %0d log entries dropped while the W channel was held", log_drop_count - count_before);
    check_counters();
  endtask

  // ================================================================
  // Fill pipe
  // ================================================================

  task automatic fill_beat(bit beat);
    @(negedge clk);
    fill_in_data = random_fill();
    fill_in_ctrl = {15'($urandom), beat};
  endtask

  task automatic test_fill_pipe();
    int lengths [$] = '{1, 2, 3, 5, 8, 1, 1, 13};
    longint checked;
    power_on();
    fill_manual = 1;

    // Single beats and runs
    repeat (20) begin
      fill_beat(1);
      repeat (1 + $urandom_range(3)) fill_beat(0);
    end
    foreach (lengths[i]) begin
      repeat (lengths[i]) fill_beat(1);
      repeat (1 + i % 3) fill_beat(0);
    end

    // A beat every cycle through a reset pulse
    checked = fill_beats_checked;
    fork
      repeat (80) fill_beat(1);
      begin
        idle(30);
        clk_reset(5);
      end
    join
    repeat (4) fill_beat(0);
    if (fill_beats_checked - checked < 78) fail($sformatf("only %0d beats seen through the reset pulse", fill_beats_checked - checked));
    fill_manual = 0;
    wait_ready();
    reg_expect(REG_CTRL, 32'h3, " after the reset pulse");
    $display("fill_pipe: %0d beats checked", fill_beats_checked);
    check_counters();
  endtask

  // ================================================================
  // Filter
  // ================================================================

  task automatic test_filter();
    tpf_sequence duplicates;
    tpf_sequence stride;
    tpf_sequence stride_again;
    tpf_sequence aged;
    tpf_sequence aged_again;
    tpf_sequence halves;
    tpf_sequence halves_again;
    line_t half_lines [$];
    line_t unique_lines [$];
    line_t bank_lines [$];
    line_t age_lines [$];
    bit index_used [logic [7:0]];
    int tag;
    int run;
    int longest;
    longint filtered_before;
    longint filtered_after;
    longint drops;
    longint chains_before;
    int emitted;
    power_on();
    reg_write(REG_FILTER_AGE, 0);
    reg_write(REG_DISTANCE, 12);
    reg_write(REG_CTRL, 32'h1);

    // Duplicates, banks alternating
    for (int i = 0; i < 8; i++) unique_lines.push_back(body_address(i % 2));
    duplicates = new();
    duplicates.p = p_address();
    duplicates.t = t_address();
    begin
      int order [12] = '{0, 1, 1, 2, 3, 1, 4, 0, 5, 6, 2, 7};
      foreach (order[i]) duplicates.body.push_back(unique_lines[order[i]]);
    end

    // One bank, distinct filter indices
    while (bank_lines.size() < 12) begin
      line_t a;
      a = body_address(0);
      if (index_used.exists(filter_index(a))) continue;
      index_used[filter_index(a)] = 1;
      bank_lines.push_back(a);
    end
    stride = new();
    stride.p = p_address();
    stride.t = t_address();
    stride.body = bank_lines;
    stride_again = new();
    stride_again.p = p_address();
    stride_again.t = t_address();
    stride_again.body = bank_lines;

    // Aging
    for (int i = 0; i < 12; i++) age_lines.push_back(body_address(i % 2));
    aged = new();
    aged.p = p_address();
    aged.t = t_address();
    aged.body = age_lines;
    aged_again = new();
    aged_again.p = p_address();
    aged_again.t = t_address();
    aged_again.body = age_lines;
    for (int i = 0; i < 12; i++) half_lines.push_back(body_address(i % 2));
    halves = new();
    halves.p = p_address();
    halves.t = t_address();
    halves.body = half_lines;
    halves_again = new();
    halves_again.p = p_address();
    halves_again.t = t_address();
    halves_again.body = half_lines;
    record('{duplicates, stride, stride_again, aged, aged_again, halves, halves_again});
    reg_write(REG_CTRL, 32'h3);

    // Duplicates in one stream
    read_counter(REG_FILTERED, filtered_before);
    start_stream(duplicates);
    wait_chain(duplicates.body[0], 500, tag);
    if (tag < 0) fail("duplicate sequence started no stream");
    idle(300);
    read_counter(REG_FILTERED, filtered_after);
    foreach (unique_lines[i]) begin
      if (!prefetch_times.exists(unique_lines[i]) || prefetch_times[unique_lines[i]] != 1) begin
        fail($sformatf("line %0d of the duplicate sequence prefetched %0d times, expected once", i,
                       prefetch_times.exists(unique_lines[i]) ? prefetch_times[unique_lines[i]] : 0));
      end
    end
    if (filtered_after - filtered_before != 4) fail($sformatf("FILTERED rose by %0d for 4 duplicates", filtered_after - filtered_before));

    // Same-bank run overflows the write buffer
    read_counter(REG_FILTER_DROPS, drops);
    start_stream(stride);
    wait_chain(stride.body[0], 500, tag);
    if (tag < 0) fail("stride sequence started no stream");
    idle(300);
    begin
      longint dropped;
      read_counter(REG_FILTER_DROPS, dropped);
      drops = dropped - drops;
    end
    run = 1;
    longest = 1;
    for (int i = 1; i < 12; i++) begin
      if (prefetch_cycle.exists(bank_lines[i]) && prefetch_cycle.exists(bank_lines[i - 1]) &&
          prefetch_cycle[bank_lines[i]] == prefetch_cycle[bank_lines[i - 1]] + 1) run++;
      else run = 1;
      if (run > longest) longest = run;
    end
    $display("filter: same-bank run of 12 issued with %0d back to back, %0d write-buffer drops", longest, drops);
    if (longest >= 6 && drops == 0) fail("six or more same-bank grants back to back dropped no write-buffer entry");
    if (drops > 12) fail($sformatf("%0d write-buffer drops for 12 inserts", drops));

    // Second pass passes exactly the dropped ones, oldest first
    read_counter(REG_FILTERED, filtered_before);
    chains_before = chains_seen();
    start_stream(stride_again);
    idle(500);
    read_counter(REG_FILTERED, filtered_after);
    emitted = 0;
    foreach (bank_lines[i]) begin
      int times;
      times = prefetch_times.exists(bank_lines[i]) ? prefetch_times[bank_lines[i]] : 0;
      if (i < drops && times != 2) fail($sformatf("line %0d of the bank run was dropped from the write buffer but not prefetched again", i));
      if (i >= drops && times != 1) fail($sformatf("line %0d of the bank run was prefetched %0d times, the filter holds it", i, times));
    end
    if (filtered_after - filtered_before != 12 - drops) fail($sformatf("FILTERED rose by %0d on the second pass, expected %0d", filtered_after - filtered_before, 12 - drops));

    // One aging step clears bank 0 alone
    start_stream(halves);
    wait_chain(halves.body[0], 500, tag);
    if (tag < 0) fail("half-bank sequence started no stream");
    idle(300);
    reg_write(REG_FILTER_AGE, 4);
    repeat (4) begin
      send_trigger(misc_address());
      idle(3);
    end
    idle(20);
    reg_write(REG_FILTER_AGE, 0);
    start_stream(halves_again);
    idle(400);
    foreach (half_lines[i]) begin
      int times;
      times = prefetch_times.exists(half_lines[i]) ? prefetch_times[half_lines[i]] : 0;
      if (filter_bank(half_lines[i]) == 1'b0 && times != 2) fail($sformatf("bank 0 line %0d prefetched %0d times after the first bank clear, expected 2", i, times));
      if (filter_bank(half_lines[i]) == 1'b1 && times != 1) fail($sformatf("bank 1 line %0d prefetched %0d times after the first bank clear, expected 1", i, times));
    end

    // Both banks cleared by aging
    reg_write(REG_FILTER_AGE, 8);
    start_stream(aged);
    wait_chain(aged.body[0], 500, tag);
    if (tag < 0) fail("aging sequence started no stream");
    idle(200);
    repeat (20) begin
      send_trigger(misc_address());
      idle(3);
    end
    idle(50);
    start_stream(aged_again);
    idle(500);
    foreach (age_lines[i]) begin
      int times;
      times = prefetch_times.exists(age_lines[i]) ? prefetch_times[age_lines[i]] : 0;
      if (times != 2) fail($sformatf("line %0d prefetched %0d times, aging should have let it through again", i, times));
    end
    wait_quiet(300, 2000);
    check_counters();
  endtask

  // ================================================================
  // Row hazards
  // ================================================================

  // A recorded pair replayed behind some misses, which take the first fill
  // buffers. They are eight cycles apart, so that each finds its eviction
  // done and allocates.
  task automatic replay_pair(tpf_sequence s, int ahead);
    repeat (ahead) begin
      send_trigger(misc_address());
      idle(7);
    end
    send_trigger(s.p);
    send_trigger(s.t);
  endtask

  // The row of s.p, fetched and merged with the replayed pair, is written
  // back again by eight more misses in its set
  task automatic check_merged(tpf_sequence s, int tag_base);
    row_t expected;
    longint position;
    int set;

    // Taken from the log at the end, once every dropped entry is settled
    position = log_model.positions_of[s.t][$] % log_model.ring();
    evicted_rows.delete(row_address(s.p));
    set = int'(row_set(row_index(s.p, regs.index_size())));
    for (int i = 0; i < 8; i++) begin
      send_trigger(fresh_address(set, tag_base + i));
      idle(20);
    end
    idle(300);
    expected = '0;
    expected[31:0] = signature(s.p);
    expected[32 +: 56] = {24'(position), signature(s.t)};
    if (!evicted_rows.exists(row_address(s.p))) fail("merged row not written back after eight more misses in its set");
    else if (evicted_rows[row_address(s.p)] !== expected) begin
      fail($sformatf("merged row written back as %064h, expected %064h", evicted_rows[row_address(s.p)], expected));
    end
  endtask

  task automatic test_row_hazards();
    tpf_sequence quick;
    tpf_sequence spaced;
    tpf_sequence fetched;
    tpf_sequence late;
    tpf_sequence held;
    tpf_sequence skip_odd;
    tpf_sequence skip_full;
    line_t evict_later [$];
    line_t a;
    line_t x;
    line_t y;
    line_t b;
    line_t c [$];
    line_t m;
    line_t n;
    line_t o;
    line_t q [$];
    longint reads_before;
    longint drops_before;
    longint drops_after;
    int tag;
    int set;
    row_t expected;
    power_on(1);
    reg_write(REG_CTRL, 32'h1);

    // Pair after a miss, update in flight and update after the fill
    quick = make_sequence(16);
    record('{quick});
    spaced = make_sequence(16);
    idle(160);
    send_trigger(spaced.p);
    idle(300);
    spaced.t_position = log_model.count;
    send_trigger(spaced.t);
    foreach (spaced.body[i]) send_trigger(spaced.body[i]);
    idle(160);

    // X, A, A, B with A's row on chip
    a = p_address();
    x = misc_address();
    y = misc_address();
    b = t_address();
    for (int i = 0; i < 16; i++) c.push_back(body_address());
    send_trigger(a);
    idle(200);
    send_trigger(y);
    idle(200);
    send_trigger(x);
    send_trigger(a);
    send_trigger(a);
    send_trigger(b);
    foreach (c[i]) send_trigger(c[i]);
    idle(160);

    // Two misses on one row in flight
    m = p_address();
    n = misc_address();
    o = misc_address();
    for (int i = 0; i < 4; i++) q.push_back(body_address());
    read_counter(REG_UPDATE_DROPS, drops_before);
    reads_before = row_reads_of(m);
    send_trigger(m);
    send_trigger(n);
    send_trigger(m);
    send_trigger(o);
    foreach (q[i]) send_trigger(q[i]);
    idle(300);
    read_counter(REG_UPDATE_DROPS, drops_after);
    if (row_reads_of(m) - reads_before != 1) fail($sformatf("%0d row reads for two misses on one row", row_reads_of(m) - reads_before));
    if (drops_after - drops_before != 1) fail($sformatf("UPDATE_DROPS rose by %0d, the second update of a pending row must be dropped once", drops_after - drops_before));

    // Keep the replay of M and N clear of the next sequence
    pad_log();

    // Row written back to memory, then a stream from the fetched row
    fetched = make_sequence(16);
    late = make_sequence(16);
    held = make_sequence(16);
    skip_odd = make_sequence(60);
    skip_full = make_sequence(60);
    record('{fetched, late, held, skip_odd, skip_full});
    set = int'(row_set(row_index(fetched.p, regs.index_size())));
    for (int i = 0; i < 8; i++) begin
      send_trigger(fresh_address(set, 100 + i));
      idle(20);
    end
    set = int'(row_set(row_index(late.p, regs.index_size())));
    for (int i = 0; i < 8; i++) begin
      send_trigger(fresh_address(set, 100 + i));
      idle(20);
    end
    evict_later = '{held.p, skip_odd.p, skip_full.p};
    foreach (evict_later[i]) begin
      set = int'(row_set(row_index(evict_later[i], regs.index_size())));
      for (int j = 0; j < 8; j++) begin
        send_trigger(fresh_address(set, 120 + 10 * i + j));
        idle(20);
      end
    end
    idle(300);
    if (!evicted_rows.exists(row_address(late.p))) fail("second row not written back after eight misses in its set");
    expected = '0;
    expected[31:0] = signature(fetched.p);
    expected[32 +: 56] = {24'(fetched.t_position), signature(fetched.t)};
    if (!evicted_rows.exists(row_address(fetched.p))) fail("row not written back after eight misses in its set");
    else if (evicted_rows[row_address(fetched.p)] !== expected) begin
      fail($sformatf("written-back row is %064h, expected %064h", evicted_rows[row_address(fetched.p)], expected));
    end

    // Replays
    reg_write(REG_CTRL, 32'h3);
    start_stream(quick);
    wait_chain(quick.body[0], 500, tag);
    if (tag < 0) fail("pair recorded while its row was in flight started no stream");
    start_stream(spaced);
    wait_chain(spaced.body[0], 500, tag);
    if (tag < 0) fail("pair recorded after its row's fill started no stream");
    send_trigger(a);
    send_trigger(b);
    wait_chain(c[0], 500, tag);
    if (tag < 0) fail("A then B after X, A, A, B started no stream");
    send_trigger(a);
    send_trigger(a);
    wait_chain(b, 500, tag);
    if (tag < 0) fail("A then A after X, A, A, B started no stream, the first update was lost");
    send_trigger(m);
    send_trigger(n);
    wait_chain(m, 500, tag);
    if (tag < 0) fail("pair recorded beside a pending row started no stream");
    replay_pair(fetched, 2);
    wait_chain(fetched.body[0], 800, tag);
    if (tag < 0) fail("row fetched from memory started no stream");
    else if (chain_first_position[tag] != fetched.t_position + 1) fail("stream from a fetched row skipped entries with no trigger after it");

    // The fill lands before the next trigger and loads the candidate set
    send_trigger(late.p);
    idle(300);
    send_trigger(late.t);
    wait_chain(late.body[0], 500, tag);
    if (tag < 0) fail("row fetched before the next trigger started no stream");
    else if (chain_first_position[tag] != late.t_position + 1) fail("stream from a row fetched before the next trigger skipped entries");

    // Both staging buffers held full, so the pair's own entries drop and the
    // fill start finds the next trigger's pointer at the next position
    begin
      line_t filler;
      filler = misc_address();
      u_memory.hold_w = 1;
      repeat (140) send_trigger(filler);
      send_trigger(held.p);
      send_trigger(held.t);
      wait_chain(held.body[0], 600, tag);
      if (tag < 0) fail("pair whose log entries dropped started no stream from its fetched row");
      else if (chain_first_position[tag] != held.t_position + 1) fail("stream started by a dropped pair skipped entries");
      u_memory.hold_w = 0;
      pad_log();
    end

    // Fill start skips: the triggers logged after the pair, then saturation
    // at 31 with unmatched triggers between the start and the first line
    replay_pair(skip_odd, 3);
    repeat (5) send_trigger(misc_address());
    wait_chain(skip_odd.body[5], 600, tag);
    if (tag < 0) fail("fill start five triggers behind did not skip five entries");
    else if (chain_first_position[tag] != skip_odd.t_position + 6) fail("fill start five triggers behind started at the wrong entry");
    idle(200);
    begin
      longint pair_cycle;
      replay_pair(skip_full, 2);
      pair_cycle = cycle;
      repeat (40) send_trigger(misc_address());
      while (cycle < pair_cycle + 150) idle(1);
      repeat (4) send_trigger(misc_address());
    end
    wait_chain(skip_full.body[31], 600, tag);
    if (tag < 0) fail("fill start 40 triggers behind did not skip 31 entries");
    else if (chain_first_position[tag] != skip_full.t_position + 32) fail("fill start 40 triggers behind started at the wrong entry");
    pad_log();

    // The fetched rows, merged with the replayed pairs, go back to memory
    check_merged(fetched, 160);
    check_merged(skip_odd, 170);
    check_merged(skip_full, 180);

    // Row churn: a small pool over six sets at full rate, with row beats
    // bunched by jitter, so that fills displace updates into the queue and
    // a row is updated again while its update waits there
    begin
      line_t pool [$];
      line_t before_last;
      line_t last;
      reg_write(REG_CTRL, 32'h1);
      u_memory.read_jitter = 40;
      u_memory.reorder = 1;
      for (int set = 48; set < 54; set++) begin
        for (int way = 0; way < 6; way++) pool.push_back(fresh_address(set, 200 + way));
      end
      before_last = pool[0];
      last = pool[1];
      repeat (1500) begin
        line_t next;
        next = ($urandom_range(99) < 35) ? before_last : pool[$urandom_range(pool.size() - 1)];
        send_trigger(next);
        before_last = last;
        last = next;
      end
      pad_log();
      idle(300);
      u_memory.read_jitter = 0;
      u_memory.reorder = 0;
      reg_write(REG_CTRL, 32'h3);
    end

    // One stream alone, confirmed on slot 1 every other cycle, is bound by
    // its chunk refills rather than by its confirmations
    idle(300);
    start_preloaded(0, tag);
    if (tag >= 0) begin
      fork
        drive_slots('{tag}, 2, 1, cycle + 1500);
        begin
          idle(500);
          lone_tag = tag;
          lone_gap = 0;
          lone_last = -1;
          lone_count = 0;
          lone_open = 1;
          idle(1000);
          lone_open = 0;
          if (cycle - lone_last > lone_gap) lone_gap = cycle - lone_last;
        end
      join
      $display("FIGURE lone_stream_gap %0d", lone_gap);
      $display("row_hazards: the lone stream issued %0d prefetches in 1,000 cycles", lone_count);

      // Four line reads in flight bring 32 entries per round trip of about
      // 111 cycles, 288 in 1,000 cycles
      if (lone_count < 250) fail($sformatf("lone stream issued %0d prefetches in 1,000 cycles, four lines in flight give about 288", lone_count));
    end
    wait_quiet(300, 2000);

    // A row with four successors, written back and fetched again into a
    // fill buffer above the first two, starts on its oldest successor
    begin
      line_t owner;
      line_t successors [4];
      line_t bodies [4][$];
      longint chains_before;
      reg_write(REG_CTRL, 32'h1);
      owner = p_address();
      foreach (successors[k]) begin
        successors[k] = t_address();
        for (int i = 0; i < 8; i++) bodies[k].push_back(body_address());
        send_trigger(owner);
        send_trigger(successors[k]);
        foreach (bodies[k][i]) send_trigger(bodies[k][i]);
        idle(300);
      end
      pad_log();
      set = int'(row_set(row_index(owner, regs.index_size())));
      for (int i = 0; i < 8; i++) begin
        send_trigger(fresh_address(set, 160 + i));
        idle(20);
      end
      idle(300);
      reg_write(REG_CTRL, 32'h3);
      chains_before = chains_seen();
      repeat (2) begin
        send_trigger(misc_address());
        idle(7);
      end
      send_trigger(owner);
      send_trigger(successors[0]);
      wait_new_chain(chains_before, 800, tag);
      if (tag < 0) fail("row fetched with four successors started no stream on its oldest");
      else if (chain_first_address[tag] != bodies[0][0]) begin
        fail($sformatf("stream from the oldest of four successors began at %012h, expected %012h", chain_first_address[tag], bodies[0][0]));
      end
    end
    wait_quiet(300, 2000);
    check_counters();
  endtask

  // ================================================================
  // Streams
  // ================================================================

  task automatic test_streams();
    tpf_sequence lonely;
    tpf_sequence behind;
    tpf_sequence unused;
    tpf_sequence first_round [$];
    tpf_sequence second_round [$];
    tpf_sequence lone_rounds [STREAMS][$];
    line_t x;
    line_t y;
    line_t z;
    int tag;
    int main_tag;
    longint started;
    longint retires_before;
    longint retires_after;
    longint chains_before;
    logic [31:0] status;
    power_on();
    credit_check = 0;
    reg_write(REG_CTRL, 32'h1);
    lonely = make_sequence(40);
    behind = make_sequence(120);
    unused = make_sequence(20);
    for (int i = 0; i < STREAMS; i++) first_round.push_back(make_sequence(40));
    for (int i = 0; i < STREAMS; i++) second_round.push_back(make_sequence(40));
    record('{lonely, behind, unused});
    record(first_round);
    record(second_round);
    reg_write(REG_CTRL, 32'h3);

    // A stream that nothing confirms retires
    reg_write(REG_RETIRE, 300);
    read_counter(REG_RETIRES, retires_before);
    start_stream(lonely);
    started = cycle;
    wait_chain(lonely.body[0], 500, tag);
    if (tag < 0) begin
      fail("lone stream did not start");
    end else begin
      while (cycle < started + 150) idle(1);
      reg_read(REG_STATUS, status);
      if (!status[16 + tag]) fail($sformatf("stream %0d not active 150 cycles after its start", tag));

      // Same signature as the second entry, other upper bits: confirms
      // slot 1 and pops two
      if (lookahead[tag].size() > 1) send_trigger(signature_alias(lookahead[tag][1]), 1);
      else fail($sformatf("stream %0d holds %0d prefetches 150 cycles after its start", tag, lookahead[tag].size()));
      while (cycle < started + 520) idle(1);
      reg_read(REG_STATUS, status);
      if (status[16 + tag]) fail($sformatf("stream %0d still active 520 cycles after its start, RETIRE is 300", tag));
      read_counter(REG_RETIRES, retires_after);
      if (retires_after - retires_before != 1) fail($sformatf("RETIRES rose by %0d for one retired stream", retires_after - retires_before));
      if (stream_popped[tag] != 2) fail($sformatf("alias trigger popped %0d entries of stream %0d, expected 2", stream_popped[tag], tag));
      if (issued[tag] != regs.distance() + stream_popped[tag]) begin
        fail($sformatf("stream issued %0d, DISTANCE %0d plus %0d popped by its confirm", issued[tag], regs.distance(), stream_popped[tag]));
      end
    end
    reg_write(REG_RETIRE, 256);
    idle(200);

    // Started behind the demand, the skip catches up
    chains_before = chains_seen();
    start_stream(behind);
    started = cycle;
    foreach (behind.body[i]) begin
      send_trigger(behind.body[i], prefetch_times.exists(behind.body[i]));
      idle(9);
    end
    main_tag = -1;
    for (int s = 0; s < STREAMS; s++) begin
      if (chain_active[s] && chain_first_cycle[s] > started && chain_first_position[s] > behind.t_position &&
          chain_first_position[s] <= behind.t_position + 120 &&
          (main_tag < 0 || chain_first_cycle[s] < chain_first_cycle[main_tag])) main_tag = s;
    end
    if (main_tag < 0) begin
      fail("stream behind the demand never issued");
    end else begin
      longint skipped;
      skipped = chain_first_position[main_tag] - behind.t_position - 1;
      $display("streams: behind the demand, stream %0d skipped %0d entries, %0d confirmations, %0d issued",
               main_tag, skipped, stream_confirms[main_tag], issued[main_tag]);
      if (skipped < 4) fail($sformatf("stream behind the demand skipped only %0d entries", skipped));
      if (stream_confirms[main_tag] < 60) fail($sformatf("stream behind the demand got %0d confirmations, it did not catch up", stream_confirms[main_tag]));
      if (chains[main_tag] != 1 + (main_tag == tag ? 1 : 0)) fail("stream behind the demand restarted");
    end
    wait_quiet(300, 3000);
    idle(300);

    // Eight streams retire with full queues, and eight new ones on the same
    // engines each issue DISTANCE prefetches from empty queues
    begin
      int first_tags [$];
      int second_tags [$];
      longint issued_before [STREAMS];
      reg_write(REG_RETIRE, 1000);
      start_all(first_round, first_tags);
      check_engines(first_tags, "first round");
      idle(150);
      confirm_passes(first_tags, 13);
      reg_write(REG_RETIRE, 256);
      confirm_passes(first_tags, 1);
      idle(600);
      for (int s = 0; s < STREAMS; s++) issued_before[s] = issued[s];
      start_all(second_round, second_tags);
      check_engines(second_tags, "second round");
      idle(400);
      foreach (second_tags[i]) begin
        if (issued[second_tags[i]] - issued_before[second_tags[i]] != regs.distance()) begin
          fail($sformatf("stream %0d issued %0d on a reused engine, DISTANCE is %0d", second_tags[i],
                         issued[second_tags[i]] - issued_before[second_tags[i]], regs.distance()));
        end
      end
      idle(300);
    end

    // One stream left alone on each engine in turn. Every engine retires
    // and is taken again by the next round.
    reg_write(REG_CTRL, 32'h1);
    for (int n = 0; n < STREAMS; n++) begin
      for (int i = 0; i <= n; i++) lone_rounds[n].push_back(make_sequence(40));
      record(lone_rounds[n]);
    end
    reg_write(REG_CTRL, 32'h3);
    foreach (lone_rounds[n]) lone_round(lone_rounds[n]);

    // Learn and prefetch controls
    reg_write(REG_CTRL, 32'h2);
    repeat (10) send_trigger(misc_address());
    idle(20);
    reg_write(REG_CTRL, 32'h1);
    chains_before = chains_seen();
    start_stream(unused);
    idle(400);
    if (chains_seen() != chains_before) fail("stream started with CTRL.prefetch clear");

    // Short loop starts streams inside the staging lines, which wait
    reg_write(REG_RETIRE, 4000);
    x = misc_address();
    y = misc_address();
    z = misc_address();
    send_trigger(x);
    idle(150);
    send_trigger(y);
    idle(150);
    send_trigger(z);
    idle(150);
    reg_write(REG_CTRL, 32'h3);
    repeat (30) begin
      send_trigger(x);
      idle(3);
      send_trigger(y);
      idle(3);
      send_trigger(z);
      idle(3);
    end
    pad_log();
    idle(600);
    if (!prefetch_times.exists(z)) fail("stream started inside the staging lines never issued");
    check_counters();
  endtask

  // ================================================================
  // Rows and logs placed in memory
  // ================================================================

  // Memory timing of the directed runs: 100 cycles, in order, no stalls
  task automatic memory_defaults();
    u_memory.read_latency = 100;
    u_memory.read_jitter = 0;
    u_memory.write_latency = 20;
    u_memory.write_jitter = 0;
    u_memory.stall_percent = 0;
    u_memory.reorder = 0;
    u_memory.late_writes = 0;
    u_memory.hold_b = 0;
    u_memory.hold_w = 0;
    u_memory.trap_w = 0;
    u_memory.ready_percent = 100;
    u_memory.hold_chunk_reads = 0;
    warm_history = 0;
  endtask

  int     spare_count = 0;
  int     owner_count = 0;
  longint placed_next = 40000;

  // Triggers of the directed runs take sets 32 to 239, owners of placed
  // rows sets 240 to 255, so that no trigger evicts a row under test
  function automatic line_t spare_address();
    spare_count++;
    return fresh_address(32 + (spare_count - 1) % 208, 64 + (spare_count - 1) / 208);
  endfunction

  function automatic line_t owner_address();
    owner_count++;
    return fresh_address(240 + (owner_count - 1) % 16, 64 + (owner_count - 1) / 16);
  endfunction

  function automatic void place_entry(longint n, line_t a);
    log_model.preload(n, a, 0);
    u_memory.poke_entry(regs.log_base() + 52'(n * 8), log_entry(a, 0));
  endfunction

  // Owner, then a, then the body, at fresh log positions far above the
  // logged ones. Returns the position of a, the successor's pointer.
  function automatic longint place_thread(line_t owner, line_t a, line_t body [$]);
    longint base;
    base = placed_next;
    placed_next += body.size() + 8;
    place_entry(base, owner);
    place_entry(base + 1, a);
    foreach (body[i]) place_entry(base + 2 + i, body[i]);
    return base + 1;
  endfunction

  function automatic row_t make_row(logic [31:0] trigger, logic [31:0] sigs [$], longint pointers [$]);
    row_t row;
    row = '0;
    row[31:0] = trigger;
    foreach (sigs[j]) row[32 + 56 * j +: 56] = {24'(pointers[j]), sigs[j]};
    return row;
  endfunction

  function automatic void place_row(line_t owner, row_t row);
    u_memory.poke(row_address(owner), row);
  endfunction

  function automatic void fresh_body(int n, output line_t body [$]);
    body.delete();
    repeat (n) body.push_back(spare_address());
  endfunction

  // Start that a pair (owner, z) makes from the row: the first slot that
  // holds sig(z), slot 0 first, else none (-1)
  function automatic longint row_start(row_t row, line_t owner, line_t z);
    if (row_trigger(row) != signature(owner)) return -1;
    for (int j = 0; j < 4; j++) begin
      if (!row_succ_empty(row, j) && row_succ_sig(row, j) == signature(z)) return longint'(row_succ_ptr(row, j)) + 1;
    end
    return -1;
  endfunction

  function automatic longint logged_at(line_t a);
    return log_model.positions_of[a][$];
  endfunction

  // Fresh triggers at full rate, padding the log to a whole staging buffer
  task automatic pad_spare();
    while (log_model.count % 64 != 0) send_trigger(spare_address());
    idle(160);
  endtask

  // One stream started by the pair at exactly the expected position, or
  // none, seen at the prefetch port and in STARTS
  task automatic expect_start(line_t owner, line_t z, longint expected, string what);
    longint starts_before;
    longint starts_after;
    longint chains_before;
    int tag;
    read_counter(REG_STARTS, starts_before);
    chains_before = chains_seen();
    send_trigger(owner);
    send_trigger(z);
    if (expected >= 0) begin
      wait_new_chain(chains_before, 700, tag);
      if (tag < 0) fail($sformatf("%s: no stream started, expected one at position %0d", what, expected));
      else if (chain_first_position[tag] != expected) begin
        fail($sformatf("%s: stream started at position %0d, expected %0d", what, chain_first_position[tag], expected));
      end
    end else begin
      idle(700);
      if (chains_seen() != chains_before) fail($sformatf("%s: a stream started, expected none", what));
    end
    read_counter(REG_STARTS, starts_after);
    if (starts_after - starts_before != ((expected >= 0) ? 1 : 0)) begin
      fail($sformatf("%s: STARTS rose by %0d, expected %0d", what, starts_after - starts_before, (expected >= 0) ? 1 : 0));
    end
  endtask

  // Every stream idle, so that no later trigger confirms one
  task automatic wait_retired();
    logic [31:0] status;
    idle(regs.retire_cycles() + 60);
    reg_read(REG_STATUS, status);
    if (status[25:16] != 0) fail($sformatf("streams %03h still active after RETIRE idle cycles", status[25:16]));
  endtask

  // Cycle of the AR handshake of the row read for a, which the owner's
  // miss must make
  task automatic wait_row_read(line_t a, output longint handshake, output bit found);
    found = 0;
    handshake = -1;
    repeat (300) begin
      @(negedge clk);
      if (row_read_cycle.exists(row_address(a))) begin
        handshake = row_read_cycle[row_address(a)];
        found = 1;
        return;
      end
    end
    fail($sformatf("no row read for %012h, whose row is not on chip", a));
  endtask

  // ================================================================
  // Fill merge
  // ================================================================

  // Rows placed in memory miss in the row cache, and the next trigger's
  // update travels in the fill buffer to the fill. A repeat of each pair
  // then shows the written row through the stream it starts.
  task automatic test_fill_merge();
    line_t owner [3];
    line_t next [3];
    line_t old_succ [3][4];
    longint old_ptr [3][4];
    row_t rows [3];
    line_t sweep_owner [$];
    line_t sweep_next [$];
    longint sweep_ptr [$];
    line_t body [$];
    memory_defaults();
    power_on();

    // Merge into a full row (oldest drops), into a row that holds the
    // update's signature (that slot goes), and into a row of another owner
    // (replaced)
    for (int c = 0; c < 3; c++) begin
      line_t alias_owner;
      logic [31:0] sigs [$];
      longint pointers [$];
      owner[c] = owner_address();
      next[c] = t_address();
      alias_owner = fresh_address(int'(row_set(row_index(owner[c], 16))), int'(row_tag(row_index(owner[c], 16))));
      for (int j = 0; j < 4; j++) begin
        old_succ[c][j] = (c == 1 && j == 2) ? next[c] : spare_address();
        fresh_body(24, body);
        old_ptr[c][j] = place_thread((c == 2) ? alias_owner : owner[c], old_succ[c][j], body);
        sigs.push_back(signature(old_succ[c][j]));
        pointers.push_back(old_ptr[c][j]);
      end
      rows[c] = make_row(signature((c == 2) ? alias_owner : owner[c]), sigs, pointers);
      place_row(owner[c], rows[c]);
    end

    // First pass. The pair with its successor in the row starts a stream
    // from the fill, the others none.
    for (int c = 0; c < 3; c++) begin
      idle(200);
      expect_start(owner[c], next[c], (c == 1) ? old_ptr[1][2] + 1 : -1, $sformatf("first pass of merge case %0d", c));
      rows[c] = row_update(rows[c], signature(owner[c]), signature(next[c]), 24'(logged_at(next[c])));
      repeat (20) send_trigger(spare_address());
    end
    pad_spare();
    wait_retired();

    // Repeats, each predicted from the merged row and then applied to it
    begin
      line_t pairs [$][2];
      int    cases [$];
      pairs = '{'{owner[0], old_succ[0][2]}, '{owner[0], next[0]}, '{owner[0], old_succ[0][3]},
                '{owner[1], old_succ[1][3]}, '{owner[1], next[1]}, '{owner[1], old_succ[1][0]},
                '{owner[2], old_succ[2][0]}, '{owner[2], next[2]}};
      cases = '{0, 0, 0, 1, 1, 1, 2, 2};
      foreach (pairs[i]) begin
        longint expected;
        int c;
        c = cases[i];
        expected = row_start(rows[c], pairs[i][0], pairs[i][1]);
        expect_start(pairs[i][0], pairs[i][1], expected, $sformatf("repeat %0d of merge case %0d", i, c));
        rows[c] = row_update(rows[c], signature(pairs[i][0]), signature(pairs[i][1]), 24'(logged_at(pairs[i][1])));
        repeat (20) send_trigger(spare_address());
        pad_spare();
        wait_retired();
      end
    end

    // Fill landings around the next trigger's pipeline. The row read of
    // the owner returns a fixed time after its AR, and the next trigger
    // comes from 14 cycles before that to 3 after. In the second half the
    // next trigger is also the head of a running stream, which it
    // confirms, so the fill must start nothing.
    reg_write(REG_RETIRE, 600);
    for (int hit = 0; hit < 2; hit++) begin
      for (int k = -14; k <= 3; k++) begin
        line_t x;
        line_t y;
        longint pointer;
        longint due;
        longint starts_before;
        longint starts_after;
        longint chains_before;
        int head_tag;
        int tag;
        bit found;
        longint popped_before;
        x = owner_address();
        y = t_address();
        fresh_body(24, body);
        pointer = place_thread(x, y, body);
        place_row(x, make_row(signature(x), '{signature(y)}, '{pointer}));
        head_tag = -1;
        if (hit) begin
          line_t head_x;
          line_t head_y;
          longint head_pointer;
          line_t head_body [$];
          head_x = owner_address();
          head_y = t_address();
          fresh_body(24, head_body);
          head_body.push_front(y);
          head_pointer = place_thread(head_x, head_y, head_body);
          place_row(head_x, make_row(signature(head_x), '{signature(head_y)}, '{head_pointer}));
          send_trigger(head_x);
          send_trigger(head_y);
          wait_chain(y, 700, head_tag);
          if (head_tag < 0) begin
            fail($sformatf("stream with %012h at its head did not start", y));
            continue;
          end
          idle(150);
        end
        read_counter(REG_STARTS, starts_before);
        chains_before = chains_seen();
        popped_before = (head_tag >= 0) ? stream_popped[head_tag] : 0;
        row_read_cycle.delete(row_address(x));
        send_trigger(x);
        wait_row_read(x, due, found);
        if (!found) continue;
        due += u_memory.read_latency + 1 + k;
        while (cycle + 1 < due) @(negedge clk);
        send_trigger(y);
        if (hit) begin
          idle(400);
          if (chains_seen() != chains_before) fail($sformatf("next trigger at %0d from the row beat confirmed a stream, and its fill started another", k));
          if (stream_popped[head_tag] != popped_before + 1) fail($sformatf("next trigger at %0d from the row beat did not confirm the stream at its head", k));
        end else begin
          wait_new_chain(chains_before, 700, tag);
          if (tag < 0) fail($sformatf("next trigger at %0d from the row beat: no stream started from the fetched row", k));
          else if (chain_first_position[tag] != pointer + 1) begin
            fail($sformatf("next trigger at %0d from the row beat: stream started at %0d, expected %0d", k, chain_first_position[tag], pointer + 1));
          end
          idle(100);
        end
        read_counter(REG_STARTS, starts_after);
        if (starts_after - starts_before != (hit ? 0 : 1)) begin
          fail($sformatf("next trigger at %0d from the row beat%s: STARTS rose by %0d", k, hit ? " on a stream head" : "", starts_after - starts_before));
        end
        sweep_owner.push_back(x);
        sweep_next.push_back(y);
        sweep_ptr.push_back(logged_at(y));
        repeat (20) send_trigger(spare_address());
        wait_quiet(100, 2000);
      end
    end
    pad_spare();
    idle(600);
    reg_write(REG_RETIRE, 256);
    wait_retired();

    // Each swept row holds the next trigger's update in slot 0
    foreach (sweep_owner[i]) begin
      expect_start(sweep_owner[i], sweep_next[i], sweep_ptr[i] + 1, $sformatf("repeat of swept pair %0d", i));
      repeat (20) send_trigger(spare_address());
    end
    pad_spare();
    wait_quiet(300, 3000);
    check_counters();
  endtask

  // ================================================================
  // Fill start skip
  // ================================================================

  // A fill start whose initial skip saturates at 31 waits a cycle behind
  // a start by a candidate, and an unmatched trigger two cycles behind
  // that candidate pulses around it. Whatever the order, the fill stream
  // skips exactly 31 entries and the candidate's stream one. The three
  // triggers move over nine placements against the row beat, and each
  // placement runs once with the pairs of engines (0, 1) to (6, 7) and
  // once with (1, 2) to (5, 6), engine 0 taken first by a plain start.
  task automatic fill_skip_case(int k, int lowest);
    line_t x;
    line_t y;
    line_t p;
    line_t t;
    line_t body [$];
    line_t candidate_body [$];
    longint pointer;
    longint candidate_pointer;
    longint due;
    bit found;
    int fill_tag;
    int candidate_tag;
    x = owner_address();
    y = t_address();
    p = owner_address();
    t = t_address();
    fresh_body(64, body);
    pointer = place_thread(x, y, body);
    place_row(x, make_row(signature(x), '{signature(y)}, '{pointer}));
    fresh_body(24, candidate_body);
    candidate_pointer = place_thread(p, t, candidate_body);
    place_row(p, make_row(signature(p), '{signature(t)}, '{candidate_pointer}));

    // The candidate's row on chip first
    send_trigger(p);
    idle(150);

    // Skip of the fill start saturated by 34 triggers before its landing
    row_read_cycle.delete(row_address(x));
    send_trigger(x);
    send_trigger(y);
    repeat (34) send_trigger(spare_address());
    wait_row_read(x, due, found);
    if (!found) return;
    due += u_memory.read_latency + 1 + k;
    while (cycle + 3 < due) @(negedge clk);
    send_trigger(p);
    send_trigger(t);
    send_trigger(spare_address());

    wait_chain(candidate_body[1], 700, candidate_tag);
    wait_chain(body[31], 700, fill_tag);
    if (candidate_tag < 0) begin
      fail($sformatf("placement %0d: no stream from the candidate at position %0d after one unmatched trigger", k, candidate_pointer + 2));
    end
    if (fill_tag < 0) begin
      fail($sformatf("placement %0d: no stream from the fill at position %0d after a skip of 31", k, pointer + 32));
    end else if (chain_first_position[fill_tag] != pointer + 32) begin
      fail($sformatf("placement %0d: fill stream on engine %0d first at %0d, expected %0d", k, fill_tag, chain_first_position[fill_tag], pointer + 32));
    end
    if (candidate_tag >= 0 && fill_tag >= 0 && !(candidate_tag + fill_tag == 2 * lowest + 1 && (candidate_tag == lowest || fill_tag == lowest))) begin
      fail($sformatf("placement %0d: starts took engines %0d and %0d, the lowest free are %0d and %0d", k, candidate_tag, fill_tag, lowest, lowest + 1));
    end
    idle(20);
  endtask

  task automatic test_fill_skip();
    memory_defaults();
    power_on();
    for (int k = -4; k <= 4; k++) begin
      for (int shift = 0; shift < 2; shift++) begin
        longint starts_before;
        longint starts_after;
        logic [31:0] status;
        reg_write(REG_RETIRE, 4000);
        read_counter(REG_STARTS, starts_before);
        if (shift) begin
          line_t x;
          line_t y;
          line_t body [$];
          longint pointer;
          int tag;
          x = owner_address();
          y = t_address();
          fresh_body(24, body);
          pointer = place_thread(x, y, body);
          place_row(x, make_row(signature(x), '{signature(y)}, '{pointer}));
          send_trigger(x);
          send_trigger(y);
          wait_chain(body[0], 700, tag);
          if (tag != 0) fail($sformatf("plain start took engine %0d, engine 0 is free", tag));
        end
        for (int pair = 0; pair < STREAMS / 2 - shift; pair++) fill_skip_case(k, 2 * pair + shift);
        read_counter(REG_STARTS, starts_after);
        if (starts_after - starts_before != STREAMS - shift) begin
          fail($sformatf("STARTS rose by %0d in a round of %0d starts", starts_after - starts_before, STREAMS - shift));
        end

        // A write of RETIRE does not shorten a running stream's idle time,
        // so a clock-domain reset frees every engine for the next round.
        // The placed rows and logs stay in memory.
        wait_quiet(100, 2000);
        clk_reset(4);
        wait_ready();
        reg_read(REG_STATUS, status);
        if (status[25:16] != 0) fail($sformatf("streams %03h active after a clock-domain reset", status[25:16]));
      end
    end
    reg_write(REG_RETIRE, 256);
    pad_spare();
    wait_quiet(300, 3000);
    check_counters();
  endtask

  // ================================================================
  // Candidate sets
  // ================================================================

  // A trigger meets the candidates of the two triggers before it and of
  // no other, and a row whose trigger field is another signature gives
  // none
  task automatic test_candidate_sets();
    line_t owner;
    line_t succ;
    line_t other;
    line_t shared;
    line_t victims [4];
    line_t body [$];
    row_t row;
    row_t other_row;
    longint pointer;
    memory_defaults();
    power_on();

    // Owner's row in memory with one successor, fetched by a first miss
    owner = owner_address();
    succ = t_address();
    fresh_body(24, body);
    pointer = place_thread(owner, succ, body);
    row = make_row(signature(owner), '{signature(succ)}, '{pointer});
    place_row(owner, row);
    begin
      line_t first_next;
      first_next = spare_address();
      send_trigger(owner);
      send_trigger(first_next);
      row = row_update(row, signature(owner), signature(first_next), 24'(logged_at(first_next)));
      idle(300);
    end

    // The owner's candidates meet the next trigger and the one after it,
    // and no later one
    expect_start(owner, succ, row_start(row, owner, succ), "successor right after its owner");
    row = row_update(row, signature(owner), signature(succ), 24'(logged_at(succ)));
    repeat (20) send_trigger(spare_address());
    pad_spare();
    wait_retired();
    begin
      line_t between;
      between = spare_address();
      expect_start(owner, between, -1, "owner and a fresh line");
      row = row_update(row, signature(owner), signature(between), 24'(logged_at(between)));
      expect_start(spare_address(), succ, -1, "successor three triggers after its owner");
    end
    repeat (20) send_trigger(spare_address());
    pad_spare();
    wait_retired();
    begin
      longint chains_before;
      longint starts_before;
      longint starts_after;
      longint expected;
      int tag;
      expected = row_start(row, owner, succ);
      read_counter(REG_STARTS, starts_before);
      chains_before = chains_seen();
      send_trigger(owner);
      send_trigger(spare_address());
      send_trigger(succ);
      wait_new_chain(chains_before, 700, tag);
      if (tag < 0) fail("successor two triggers after its owner started no stream");
      else if (chain_first_position[tag] != expected) fail($sformatf("set B start at %0d, expected %0d", chain_first_position[tag], expected));
      read_counter(REG_STARTS, starts_after);
      if (starts_after - starts_before != 1) fail($sformatf("STARTS rose by %0d for one start from set B", starts_after - starts_before));
      repeat (20) send_trigger(spare_address());
      pad_spare();
      wait_retired();
      read_counter(REG_STARTS, starts_before);
      chains_before = chains_seen();
      send_trigger(owner);
      send_trigger(spare_address());
      send_trigger(spare_address());
      send_trigger(succ);
      idle(700);
      read_counter(REG_STARTS, starts_after);
      if (chains_seen() != chains_before || starts_after != starts_before) fail("successor three triggers after a hit of its owner started a stream");
    end
    repeat (20) send_trigger(spare_address());
    pad_spare();
    wait_retired();

    // Another signature of the same row hits it, but takes no candidates
    other = fresh_address(int'(row_set(row_index(owner, 16))), int'(row_tag(row_index(owner, 16))));
    expect_start(other, succ, -1, "successor after a hit on a row of another trigger");
    repeat (20) send_trigger(spare_address());
    pad_spare();
    wait_retired();
    other_row = make_row(signature(other), '{signature(succ)}, '{logged_at(succ)});
    expect_start(other, succ, row_start(other_row, other, succ), "successor after the row was taken over");
    repeat (20) send_trigger(spare_address());
    pad_spare();
    wait_retired();
    expect_start(owner, succ, -1, "successor after the old owner lost its row");
    repeat (20) send_trigger(spare_address());
    pad_spare();
    wait_retired();

    // Four rows of one set, each with the same successor, then a miss
    // that evicts one of them: its successors are no candidates
    shared = t_address();
    for (int i = 0; i < 4; i++) begin
      victims[i] = fresh_address(250, 200 + i);
      send_trigger(victims[i]);
      send_trigger(shared);
      repeat (20) send_trigger(spare_address());
      idle(300);
    end
    pad_spare();
    wait_retired();
    begin
      longint evictions_before;
      evictions_before = eviction_count;
      expect_start(fresh_address(250, 210), shared, -1, "successor after a miss that evicts a row holding it");
      if (eviction_count == evictions_before) fail("the miss into a full set evicted no row");
    end
    repeat (20) send_trigger(spare_address());
    pad_spare();
    wait_quiet(300, 3000);
    check_counters();
  endtask

  // ================================================================
  // Stream priority
  // ================================================================

  // Line with the signature of a and other upper bits. Alias 0 is a.
  function automatic line_t signature_twin(line_t a, int n);
    logic [13:0] flip;
    line_t twin;
    flip = (n == 0) ? 14'h0 : 14'(n * 14'h0A3 + 14'h101);
    twin = {a[45:32] ^ flip, a[31:0] ^ {18'b0, flip}};
    used_address[twin] = 1;
    return twin;
  endfunction

  // One trigger on the heads of credit-bound streams: only the winner
  // pops, so only it issues one more prefetch
  task automatic shared_trigger(line_t a, int winner, string what);
    longint issued_before [STREAMS];
    idle(14);
    for (int s = 0; s < STREAMS; s++) issued_before[s] = issued[s];
    send_trigger(a, 1);
    idle(14);
    for (int s = 0; s < STREAMS; s++) begin
      if (issued[s] - issued_before[s] != ((s == winner) ? 1 : 0)) begin
        fail($sformatf("%s: stream %0d issued %0d prefetches, expected %0d", what, s, issued[s] - issued_before[s], (s == winner) ? 1 : 0));
      end
    end
  endtask

  // Every engine replays its own lines, and chosen entries of all of them
  // share a signature: entry 0 and entries 29 on are shared by every
  // engine, and each of entries 1 to 28 by one pair of engines. A trigger
  // of a shared signature hits every stream that holds it, and only the
  // lowest of them, at its lowest slot, pops and is confirmed. Steps on
  // entries 0 to 28 confirm every stream once, so that all heads stay
  // level.
  task automatic test_stream_priority();
    line_t shared [$];
    line_t lines [STREAMS][$];
    int pair_low [$];
    int pair_high [$];
    int tags [$];
    int order [$];
    int trigger_count;
    logic [31:0] status;
    memory_defaults();
    power_on();
    reg_write(REG_RETIRE, 4000);
    for (int a = 0; a < STREAMS; a++) begin
      for (int b = a + 1; b < STREAMS; b++) begin
        pair_low.push_back(a);
        pair_high.push_back(b);
      end
    end
    fresh_body(1 + pair_low.size() + 40, shared);
    for (int s = 0; s < STREAMS; s++) begin
      foreach (shared[i]) begin
        bit holds;
        holds = (i == 0 || i > pair_low.size()) || pair_low[i - 1] == s || pair_high[i - 1] == s;
        lines[s].push_back(holds ? signature_twin(shared[i], s) : spare_address());
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      line_t x;
      line_t y;
      longint pointer;
      int tag;
      x = owner_address();
      y = t_address();
      pointer = place_thread(x, y, lines[s]);
      place_row(x, make_row(signature(x), '{signature(y)}, '{pointer}));
      send_trigger(x);
      send_trigger(y);
      wait_chain(lines[s][0], 700, tag);
      if (tag < 0) begin
        fail($sformatf("stream %0d of the shared lines did not start", s));
        return;
      end
      tags.push_back(tag);
    end
    check_engines(tags, "shared lines");
    idle(300);
    reg_read(REG_STATUS, status);
    if (status[25:16] != 10'((1 << STREAMS) - 1)) fail($sformatf("STATUS shows streams %03h active, expected all", status[25:16]));

    // Entry 0 of every engine: eight triggers confirm the engines in order
    trigger_count = 0;
    for (int n = 0; n < STREAMS; n++) begin
      shared_trigger(signature_twin(shared[0], 100 + trigger_count++), n, $sformatf("trigger %0d on the shared head", n));
    end

    // One pair of engines at a time: the lower engine of the pair takes
    // the first trigger, the higher one the second, the others their own
    foreach (pair_low[i]) begin
      string what;
      what = $sformatf("entry held by engines %0d and %0d", pair_low[i], pair_high[i]);
      shared_trigger(signature_twin(shared[i + 1], 100 + trigger_count++), pair_low[i], {"first trigger on the ", what});
      shared_trigger(signature_twin(shared[i + 1], 100 + trigger_count++), pair_high[i], {"second trigger on the ", what});
      for (int s = 0; s < STREAMS; s++) begin
        if (s != pair_low[i] && s != pair_high[i]) begin
          send_trigger(lines[s][i + 1], 1);
          idle(4);
        end
      end
    end
    idle(100);

    // Deeper slots: the lowest stream with a hit wins even when a higher
    // one holds the line nearer its head
    order = '{3, 1, 3, 2, 5, 4, 6, 2, 3, 4, 7, 5, 6, 8, 7, 9};
    foreach (order[i]) begin
      send_trigger(signature_twin(shared[1 + pair_low.size() + order[i]], 100 + trigger_count++), 1);
      idle(5);
    end
    idle(300);
    for (int s = 0; s < STREAMS; s++) begin
      if (issued[s] != regs.distance() + stream_popped[s]) begin
        fail($sformatf("stream %0d issued %0d, DISTANCE %0d plus the %0d entries that its confirmations popped",
                       s, issued[s], regs.distance(), stream_popped[s]));
      end
    end
    $display("stream_priority: confirmations per engine %0d %0d %0d %0d %0d %0d %0d %0d", stream_confirms[0], stream_confirms[1],
             stream_confirms[2], stream_confirms[3], stream_confirms[4], stream_confirms[5], stream_confirms[6], stream_confirms[7]);
    pad_spare();
    wait_quiet(300, 3000);
    check_counters();
  endtask

  // ================================================================
  // Issue rate of few streams
  // ================================================================

  // N placed streams at the given read latency, confirmed on slot 1 in
  // turn every other cycle as in the full load, which lets each of them
  // issue once every N cycles. Run by name outside the sign-off bench,
  // because the rate is not met for one to three streams.
  task automatic test_stream_rate();
    int n;
    int latency;
    int tags [$];
    longint first_trigger;
    if (!$value$plusargs("streams=%d", n)) n = 1;
    if (!$value$plusargs("latency=%d", latency)) latency = 100;
    memory_defaults();
    u_memory.read_latency = latency;
    u_memory.write_latency = latency;
    power_on(n);
    reg_write(REG_RETIRE, 4096);
    for (int k = 0; k < n; k++) begin
      int tag;
      start_preloaded(k, tag);
      if (tag < 0) return;
      tags.push_back(tag);
    end
    first_trigger = cycle + 1;
    fork
      drive_slots(tags, 2, 1, first_trigger + 2100);
      begin
        while (cycle < first_trigger + 500) @(negedge clk);
        for (int s = 0; s < STREAMS; s++) begin
          rate_last[s] = cycle;
          rate_gap[s] = 0;
          rate_count[s] = 0;
        end
        rate_open = 1;
        idle(1500);
        rate_open = 0;

        // An interval still open at the close counts up to it
        for (int s = 0; s < STREAMS; s++) begin
          if (cycle - rate_last[s] > rate_gap[s]) rate_gap[s] = cycle - rate_last[s];
        end
      end
    join
    foreach (tags[i]) begin
      int s;
      s = tags[i];
      $display("stream_gap N=%0d latency=%0d stream=%0d max_gap=%0d prefetches=%0d", n, latency, s, rate_gap[s], rate_count[s]);
      if (rate_gap[s] > n) fail($sformatf("stream %0d waited %0d cycles between prefetches with %0d streams active, at most %0d allowed", s, rate_gap[s], n, n));
    end
    wait_quiet(300, 6000);
    check_counters();
  endtask

  // ================================================================
  // Reset during an APB read
  // ================================================================

  // rst_n falls 0 to 36 ns into the access phase of a read and rises
  // three clk cycles later, so that both outcomes occur. The read ends
  // with pslverr or with the register's value, never with other data.
  task automatic test_apb_reset_read();
    logic [11:0] targets [2] = '{REG_DISTANCE, REG_ID};
    logic [31:0] values [2] = '{32'd5, ID_VALUE};
    int normal_ends;
    int error_ends;
    memory_defaults();
    power_on();
    normal_ends = 0;
    error_ends = 0;
    foreach (targets[t]) begin
      for (int delay = 0; delay <= 36; delay++) begin
        logic [31:0] data;
        logic        slverr;
        int          length;
        if (targets[t] == REG_DISTANCE) reg_write(REG_DISTANCE, 5);
        fork
          apb_access(0, targets[t], 0, data, slverr, length);
          begin
            @(posedge apb_penable);
            @(posedge pclk);
            #(delay);
            rst_n = 0;
            reset_models();
            repeat (3) @(negedge clk);
            rst_n = 1;
          end
        join
        if (length < 0) begin
          fail($sformatf("read of %03h with rst_n falling %0d ns into the access did not complete", targets[t], delay));
        end else if (slverr === 1'b1) begin
          error_ends++;
        end else if (slverr === 1'b0 && data === values[t]) begin
          normal_ends++;
        end else begin
          fail($sformatf("read of %03h with rst_n falling %0d ns into the access ended with pslverr %b and data %08h, expected pslverr or %08h",
                         targets[t], delay, slverr, data, values[t]));
        end
        wait_ready();
      end
    end
    $display("apb_reset_read: %0d reads ended normally and %0d with pslverr", normal_ends, error_ends);
    reg_expect(REG_DISTANCE, 16, " after the resets");
    check_counters();
  endtask

  // ================================================================
  // Landing under a steady trigger pattern
  // ================================================================

  // One line that keeps missing while its row is in flight, alternating
  // with confirmations of a running stream, at the full trigger rate. The
  // row landing must drain, so R stays open and the stream keeps issuing.
  // A second phase alternates another such line with fresh lines.
  task automatic test_landing_progress();
    line_t history [$];
    line_t x;
    int tag;
    longint start;
    longint triggers_before;
    longint last_seen;
    int rready_low;
    int longest_low;
    longint longest_gap;
    bit pattern_done;
    memory_defaults();
    u_memory.read_latency = 20;
    u_memory.read_jitter = 40;
    power_on();
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_INDEX_SIZE, 14);
    reg_write(REG_LOG_SIZE, 14);
    reg_write(REG_RETIRE, 4096);
    clear_log(14);
    for (int i = 0; i < 400; i++) begin
      history.push_back(spare_address());
      place_entry(4096 + i, history[i]);
    end
    place_row(history[0], make_row(signature(history[0]), '{signature(history[1])}, '{4097}));
    x = owner_address();
    reg_write(REG_CTRL, 32'h3);

    send_trigger(history[0]);
    send_trigger(history[1]);
    wait_chain(history[2], 800, tag);
    if (tag < 0) begin
      fail("stream of the placed history did not start");
      return;
    end

    // X alternates with the stream's next line, a trigger every two cycles,
    // and then a second fixed line with lines that no stream holds
    for (int phase = 0; phase < 2; phase++) begin
      start = cycle;
      triggers_before = trig_count;
      pattern_done = 0;
      rready_low = 0;
      longest_low = 0;
      longest_gap = 0;
      last_seen = cycle;
      if (phase == 1) x = owner_address();
      fork
        begin
          while (cycle < start + ((phase == 0) ? 1200 : 600)) begin
            send_trigger(x);
            if (phase == 0 && lookahead[tag].size() > 0) send_trigger(lookahead[tag][0], 1);
            else send_trigger(spare_address());
          end
          pattern_done = 1;
        end
        while (!pattern_done) begin
          @(negedge clk);
          rready_low = (axi_rready === 1'b1) ? 0 : rready_low + 1;
          if (rready_low > longest_low) longest_low = rready_low;
          if (last_prefetch[tag] > last_seen) last_seen = last_prefetch[tag];
          if (cycle - last_seen > longest_gap) longest_gap = cycle - last_seen;
        end
      join
      $display("landing_progress: phase %0d, %0d triggers in %0d cycles, rready low for at most %0d cycles in a row, longest stream gap %0d",
               phase, trig_count - triggers_before, cycle - start, longest_low, longest_gap);
      if (longest_low > 64) fail($sformatf("axi_rready low for %0d cycles in a row in phase %0d of the trigger pattern", longest_low, phase));
      if (phase == 0 && longest_gap > 200) fail($sformatf("stream %0d issued nothing for %0d cycles under the trigger pattern", tag, longest_gap));
      if ((trig_count - triggers_before) * 2 < cycle - start - 2) begin
        fail($sformatf("%0d triggers taken in %0d cycles at the full rate", trig_count - triggers_before, cycle - start));
      end
    end
    wait_quiet(300, 4000);
    check_counters();
  endtask

  // ================================================================
  // AXI valids at the fall of rst_n
  // ================================================================

  // Slow AR, AW and W ready keep valids waiting. rst_n falls between
  // edges while the chosen valid is high, in turn on each channel, in the
  // low and the high phase of clk alternately.
  task automatic test_axi_reset_valid();
    string names [3] = '{"arvalid", "awvalid", "wvalid"};
    bit traffic_done;
    memory_defaults();
    power_on();
    for (int round = 0; round < 12; round++) begin
      int channel;
      bit found;
      channel = round % 3;
      u_memory.ready_percent = 10;
      traffic_done = 0;
      found = 0;
      fork
        begin
          for (int i = 0; i < 300 && !abort_triggers; i++) send_trigger(misc_address());
          traffic_done = 1;
        end
      join_none
      while (!found && !traffic_done) begin
        @(negedge clk);
        case (channel)
          0:       found = axi_arvalid === 1'b1;
          1:       found = axi_awvalid === 1'b1;
          default: found = axi_wvalid === 1'b1;
        endcase
      end
      if (!found) fail($sformatf("%s never high in 300 triggers", names[channel]));
      abort_triggers = 1;
      #(period_ns * (0.05 + 0.4 * $urandom_range(100) / 100.0 + ((round / 3) % 2) * 0.5));
      rst_n = 0;
      reset_models();
      wait (traffic_done);
      idle(4);
      abort_triggers = 0;
      u_memory.ready_percent = 100;
      rst_n = 1;
      wait_ready();
    end
    repeat (100) send_trigger(misc_address());
    pad_log();
    wait_quiet(300, 3000);
    check_counters();
  endtask

  // ================================================================
  // Chunk read held at ARREADY
  // ================================================================

  // Streams replay lines of an earlier lap. The first reads line 15 with
  // nothing held and must replay that lap. The second starts on line 3
  // while the log position is in line 0, and the slave holds its chunk
  // read while the staging buffer that holds line 3 fills and is written
  // out. Each stream replays what memory held when its reads were taken.
  task automatic test_chunk_hold();
    line_t earlier [$];
    line_t x;
    line_t early_owner;
    int early_tag;
    int tag;
    int waited;
    longint chains_before;
    memory_defaults();
    power_on();
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_LOG_SIZE, 12);
    reg_write(REG_RETIRE, 65535);
    clear_log(12);
    replay_lap = -(longint'(1) << 12);
    for (int i = 0; i < 200; i++) begin
      earlier.push_back(spare_address());
      log_model.preload(replay_lap + 24 + i, earlier[i], 0);
      u_memory.poke_entry(regs.log_base() + 52'((24 + i) * 8), log_entry(earlier[i], 0));
    end
    early_owner = owner_address();
    place_row(early_owner, make_row(signature(early_owner), '{signature(earlier[96])}, '{120}));
    x = owner_address();
    place_row(x, make_row(signature(x), '{signature(earlier[0])}, '{24}));
    reg_write(REG_CTRL, 32'h3);
    replay_as_read = 1;

    // Earlier lap, read at once
    send_trigger(early_owner);
    send_trigger(earlier[96]);
    wait_chain(earlier[97], 800, early_tag);
    if (early_tag < 0) begin
      fail("no stream on line 15 of the earlier lap");
    end else begin
      if (chain_first_position[early_tag] != replay_lap + 121) begin
        fail($sformatf("stream on the earlier lap began at position %0d, expected 121", chain_first_position[early_tag] - replay_lap));
      end
      waited = 0;
      while (issued[early_tag] < regs.distance() && waited < 1000) begin
        @(negedge clk);
        waited++;
      end
      if (issued[early_tag] < regs.distance()) fail($sformatf("stream on the earlier lap issued %0d prefetches, expected %0d", issued[early_tag], regs.distance()));
    end
    idle(300);

    // Line 3 held at ARREADY
    u_memory.hold_chunk_reads = 1;
    chains_before = chains_seen();
    send_trigger(x);
    send_trigger(earlier[0]);
    waited = 0;
    while (!(axi_arvalid === 1'b1 && axi_arid != 4'd0) && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 400) fail("no chunk read presented after the pair");
    else if (log_line_of(axi_araddr) != 3) fail($sformatf("first chunk read of the fill start is line %0d, expected 3", log_line_of(axi_araddr)));

    // Into line 5, then on until staging buffer 0 is written out
    repeat (40) send_trigger(spare_address());
    repeat (30) send_trigger(spare_address());
    idle(300);
    u_memory.hold_chunk_reads = 0;

    wait_new_chain(chains_before, 1000, tag);
    if (tag < 0) begin
      fail("no prefetch from the held stream after ARREADY rose");
      return;
    end

    // The next staging buffer goes out, so the stream can run to its credit
    pad_spare();
    waited = 0;
    while (issued[tag] < regs.distance() && waited < 1500) begin
      @(negedge clk);
      waited++;
    end
    if (issued[tag] < regs.distance()) fail($sformatf("stream issued %0d prefetches after its lines were written, expected %0d", issued[tag], regs.distance()));
    $display("chunk_hold: held stream %0d began at log position %0d and issued %0d prefetches", tag,
             (chain_first_position[tag] < 0) ? chain_first_position[tag] - replay_lap : chain_first_position[tag], issued[tag]);
    wait_quiet(300, 3000);
    replay_as_read = 0;
    check_counters();
  endtask

  // ================================================================
  // Victim choice beside the row register
  // ================================================================

  // Four rows fill set S and leave the victim counter at way 0. Each round
  // hits the row in the counter's way, whose row the next trigger updates,
  // and then misses with a new row, which must take the next way.
  task automatic test_victim_choice();
    line_t ways [4];
    int set;
    memory_defaults();
    power_on();
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_RETIRE, 65535);
    set = 77;
    for (int w = 0; w < 4; w++) begin
      ways[w] = fresh_address(set, 1000 + w);
      send_trigger(ways[w]);
      idle(300);
    end
    for (int round = 0; round < 4; round++) begin
      line_t newcomer;
      longint reads_before;
      longint evictions_before;
      int expected;
      int evicted;
      reads_before = row_reads_of(ways[round]);
      send_trigger(ways[round]);
      idle(300);
      if (row_reads_of(ways[round]) != reads_before) fail($sformatf("round %0d: row of way %0d read again, expected a hit", round, round));
      newcomer = fresh_address(set, 1010 + round);
      evictions_before = eviction_count;
      send_trigger(newcomer);
      idle(300);
      expected = (round + 1) % 4;
      evicted = -1;
      foreach (ways[w]) if (last_eviction_addr == row_address(ways[w])) evicted = w;
      if (eviction_count != evictions_before + 1) begin
        fail($sformatf("round %0d: %0d evictions for one miss in a full set", round, eviction_count - evictions_before));
      end else if (evicted != expected) begin
        fail($sformatf("round %0d: miss after a hit on way %0d evicted way %0d, expected way %0d", round, round, evicted, expected));
      end
      ways[(evicted >= 0) ? evicted : expected] = newcomer;
    end
    check_counters();
  endtask

  // ================================================================
  // Update after unlearned triggers
  // ================================================================

  // Triggers with CTRL.learn 0 between P and T. T's successor must not
  // reach P's row, whether P missed or hit.
  task automatic evict_row(line_t a, int tag_base);
    int set;
    set = int'(row_set(row_index(a, regs.index_size())));
    evicted_rows.delete(row_address(a));
    for (int i = 0; i < 8 && !evicted_rows.exists(row_address(a)); i++) begin
      send_trigger(fresh_address(set, tag_base + i));
      idle(40);
    end
    idle(200);
  endtask

  task automatic learn_gap(line_t t);
    reg_write(REG_CTRL, 32'h2);
    repeat (3) begin
      send_trigger(spare_address());
      idle(5);
    end
    reg_write(REG_CTRL, 32'h3);
    send_trigger(t);
    idle(300);
  endtask

  function automatic bit holds_successor(row_t row, line_t a);
    for (int j = 0; j < 4; j++) if (!row_succ_empty(row, j) && row_succ_sig(row, j) == signature(a)) return 1;
    return 0;
  endfunction

  task automatic test_learn_gap();
    line_t a;
    line_t p;
    line_t q;
    line_t t;
    row_t placed;
    memory_defaults();
    power_on();
    reg_write(REG_RETIRE, 65535);

    // P misses and its row lands before the gap
    a = spare_address();
    p = owner_address();
    t = spare_address();
    placed = '0;
    placed[31:0] = signature(p);
    place_row(p, placed);
    send_trigger(a);
    idle(300);
    send_trigger(p);
    idle(300);
    learn_gap(t);
    evict_row(p, 3000);
    if (!evicted_rows.exists(row_address(p))) fail("row of P not written back after eight misses in its set");
    else if (evicted_rows[row_address(p)] !== placed) begin
      fail($sformatf("row of P written back as %064h, expected it unchanged as %064h%s", evicted_rows[row_address(p)], placed,
                     holds_successor(evicted_rows[row_address(p)], t) ? ", it holds T" : ""));
    end

    // P hits, its row holding Q from an earlier pass
    p = owner_address();
    q = spare_address();
    t = spare_address();
    send_trigger(p);
    idle(300);
    send_trigger(q);
    idle(300);
    send_trigger(p);
    idle(300);
    learn_gap(t);
    evict_row(p, 3100);
    if (!evicted_rows.exists(row_address(p))) fail("row of hit P not written back after eight misses in its set");
    else if (holds_successor(evicted_rows[row_address(p)], t)) fail("row of hit P written back with T as a successor after unlearned triggers");
    else if (!holds_successor(evicted_rows[row_address(p)], q)) fail("row of hit P written back without Q, its learned successor");
    pad_spare();
    wait_quiet(300, 3000);
    check_counters();
  endtask

  // ================================================================
  // Dispatch
  // ================================================================

  task automatic run_test(string name);
    case (name)
      "workload":         test_workload();
      "partial":          test_partial();
      "idle":             test_idle();
      "reset_clk":        test_reset_clk();
      "reset_apb":        test_reset_apb();
      "registers":        test_registers();
      "axi_stress":       test_axi_stress();
      "fill_pipe":        test_fill_pipe();
      "filter":           test_filter();
      "row_hazards":      test_row_hazards();
      "streams":          test_streams();
      "slot0":            test_slot0();
      "fill_merge":       test_fill_merge();
      "fill_skip":        test_fill_skip();
      "candidate_sets":   test_candidate_sets();
      "stream_priority":  test_stream_priority();
      "stream_rate":      test_stream_rate();
      "apb_reset_read":   test_apb_reset_read();
      "landing_progress": test_landing_progress();
      "axi_reset_valid":  test_axi_reset_valid();
      "chunk_hold":       test_chunk_hold();
      "victim_choice":    test_victim_choice();
      "learn_gap":        test_learn_gap();
      default:            fail($sformatf("unknown test %s", name));
    endcase
  endtask
