// ------------------------------------------------------------------
// tpf_model_pkg.sv
// Reference model of the temporal prefetcher
// ------------------------------------------------------------------

package tpf_model_pkg;

  typedef logic [45:0]  line_t;
  typedef logic [255:0] row_t;
  typedef logic [511:0] log_line_t;

  // ================================================================
  // Hash functions
  // ================================================================

  function automatic logic [31:0] signature(input line_t a);
    return a[31:0] ^ {18'b0, a[45:32]};
  endfunction

  function automatic logic [23:0] index_mask(input int k);
    return 24'((64'd1 << k) - 1);
  endfunction

  function automatic logic [23:0] row_index_of_sig(input logic [31:0] h, input int k);
    logic [23:0] folded;
    folded = h[23:0] ^ {16'b0, h[31:24]};
    return folded & index_mask(k);
  endfunction

  function automatic logic [23:0] row_index(input line_t a, input int k);
    return row_index_of_sig(signature(a), k);
  endfunction

  function automatic logic [7:0] row_set(input logic [23:0] idx);
    return idx[7:0];
  endfunction

  function automatic logic [15:0] row_tag(input logic [23:0] idx);
    return idx[23:8];
  endfunction

  function automatic bit filter_bank(input line_t a);
    return ^a;
  endfunction

  function automatic logic [7:0] filter_index(input line_t a);
    return a[7:0];
  endfunction

  function automatic logic [33:0] filter_tag(input line_t a);
    return a[41:8];
  endfunction

  // Address whose row index is idx under k, upper bits chosen freely
  function automatic line_t address_for_index(input logic [23:0] idx, input int k,
                                              input logic [13:0] upper, input logic [7:0] high_byte,
                                              input logic [15:0] spare);
    logic [31:0] h;
    logic [23:0] mask;
    mask = index_mask(k);
    h[31:24] = high_byte;
    h[23:8]  = (idx[23:8] & mask[23:8]) | (spare & ~mask[23:8]);
    h[7:0]   = idx[7:0] ^ high_byte;
    return {upper, h ^ {18'b0, upper}};
  endfunction

  // Workload history, one row index per address at INDEX_SIZE 16
  function automatic line_t workload_address(input longint n);
    return 46'h5A_0000 + 46'((40503 * n) % 65536);
  endfunction

  // ================================================================
  // Index row
  // ================================================================

  function automatic logic [31:0] row_trigger(input row_t row);
    return row[31:0];
  endfunction

  function automatic logic [31:0] row_succ_sig(input row_t row, input int i);
    return row[32 + 56*i +: 32];
  endfunction

  function automatic logic [23:0] row_succ_ptr(input row_t row, input int i);
    return row[64 + 56*i +: 24];
  endfunction

  function automatic bit row_succ_empty(input row_t row, input int i);
    return row[32 + 56*i +: 56] == 56'd0;
  endfunction

  function automatic row_t row_update(input row_t row, input logic [31:0] trigger_sig,
                                      input logic [31:0] s, input logic [23:0] p);
    logic [55:0] slots [4];
    logic [55:0] result [4];
    int found;
    int n;
    row_t updated;
    if (row[31:0] != trigger_sig) begin
      updated = '0;
      updated[31:0] = trigger_sig;
      updated[32 +: 56] = {p, s};
      return updated;
    end
    for (int i = 0; i < 4; i++) slots[i] = row[32 + 56*i +: 56];
    found = 3;
    for (int i = 3; i >= 0; i--) begin
      if (slots[i][31:0] == s && slots[i] != 56'd0) found = i;
    end
    result[0] = {p, s};
    n = 1;
    for (int i = 0; i < 4; i++) begin
      if (i != found && n < 4) begin
        result[n] = slots[i];
        n++;
      end
    end
    updated[31:0] = trigger_sig;
    for (int i = 0; i < 4; i++) updated[32 + 56*i +: 56] = result[i];
    return updated;
  endfunction

  // ================================================================
  // Log entry
  // ================================================================

  function automatic logic [63:0] log_entry(input line_t a, input bit hit);
    return {17'b0, hit, a};
  endfunction

  class tpf_log_model;
    int        log_size;
    longint    count;
    line_t     address_at [longint];
    bit        hit_at     [longint];
    longint    positions_of [line_t][$];
    longint    dropped_count [$];
    logic [31:0] dropped_sig [$];

    function new(int m = 16);
      log_size = m;
      count = 0;
    endfunction

    function void clear(int m);
      log_size = m;
      count = 0;
      address_at.delete();
      hit_at.delete();
      positions_of.delete();
      dropped_count.delete();
      dropped_sig.delete();
    endfunction

    function longint ring();
      return longint'(1) << log_size;
    endfunction

    // Absolute count n is logged at position n mod 2^m
    function longint append(line_t a, bit hit);
      longint n;
      n = count;
      address_at[n] = a;
      hit_at[n] = hit;
      positions_of[a].push_back(n);
      count++;
      return n;
    endfunction

    // Forget every entry and drop from absolute count n on
    function void truncate(longint n);
      while (count > n) begin
        count--;
        if (positions_of.exists(address_at[count])) void'(positions_of[address_at[count]].pop_back());
        address_at.delete(count);
        hit_at.delete(count);
      end
      while (dropped_count.size() > 0 && dropped_count[$] >= n) begin
        void'(dropped_count.pop_back());
        void'(dropped_sig.pop_back());
      end
    endfunction

    // A dropped entry leaves its trigger the position that it did not take
    function void drop(line_t a);
      dropped_count.push_back(count);
      dropped_sig.push_back(signature(a));
    endfunction

    function bit dropped_with(longint p, logic [31:0] s);
      foreach (dropped_count[i]) begin
        if (dropped_count[i] % ring() == p && dropped_sig[i] == s) return 1;
      end
      return 0;
    endfunction

    // Entry placed in memory before reset, outside the logged count
    function void preload(longint n, line_t a, bit hit);
      address_at[n] = a;
      hit_at[n] = hit;
      positions_of[a].push_back(n);
    endfunction

    function bit has(longint n);
      return address_at.exists(n);
    endfunction

    function line_t at(longint n);
      return address_at.exists(n) ? address_at[n] : '0;
    endfunction

    // Latest absolute count written at ring position p, or -1
    function longint latest_at_position(longint p);
      longint n;
      if (count <= ring()) return has(p) ? p : -1;
      n = ((count - 1) / ring()) * ring() + p;
      if (n >= count) n -= ring();
      return (n >= 0 && has(n)) ? n : -1;
    endfunction

    // Contents of ring line L after all complete buffers are out
    function log_line_t line_content(longint line_number, longint generation);
      log_line_t data;
      longint base;
      data = '0;
      base = generation * ring() + line_number * 8;
      for (int j = 0; j < 8; j++) begin
        data[64*j +: 64] = log_entry(at(base + j), hit_at.exists(base + j) ? hit_at[base + j] : 1'b0);
      end
      return data;
    endfunction
  endclass

  // ================================================================
  // Row checks
  // ================================================================

  // Empty string when the row is well formed under the log model
  function automatic string row_check(input row_t row, input logic [23:0] r, input int k,
                                      tpf_log_model log_model, input bit strict);
    logic [31:0] trigger;
    bit seen_empty;
    longint p;
    longint n;
    longint previous_age;
    longint age;
    trigger = row_trigger(row);
    if (row == '0) return "";
    if (row_index_of_sig(trigger, k) != r) begin
      return $sformatf("row %0h holds trigger signature %08h of row %0h", r, trigger,
                       row_index_of_sig(trigger, k));
    end
    seen_empty = 0;
    previous_age = -1;
    for (int i = 0; i < 4; i++) begin
      if (row_succ_empty(row, i)) begin
        seen_empty = 1;
        continue;
      end
      if (seen_empty) return $sformatf("row %0h successor %0d follows an empty slot", r, i);
      for (int j = 0; j < i; j++) begin
        if (row_succ_sig(row, j) == row_succ_sig(row, i)) begin
          return $sformatf("row %0h successors %0d and %0d share signature %08h", r, j, i,
                           row_succ_sig(row, i));
        end
      end
      p = longint'(row_succ_ptr(row, i)) % log_model.ring();
      if (log_model.dropped_with(p, row_succ_sig(row, i))) continue;
      n = log_model.latest_at_position(p);
      if (n < 0) return $sformatf("row %0h successor %0d points at unwritten entry %0d", r, i, p);
      if (signature(log_model.at(n)) != row_succ_sig(row, i)) begin
        return $sformatf("row %0h successor %0d signature %08h but entry %0d holds %012h (signature %08h)",
                         r, i, row_succ_sig(row, i), p, log_model.at(n), signature(log_model.at(n)));
      end
      if (strict && n > 0 && log_model.has(n - 1) && signature(log_model.at(n - 1)) != trigger && !log_model.dropped_with(p, trigger)) begin
        return $sformatf("row %0h successor %0d at entry %0d does not follow trigger %08h (entry %0d holds %012h)",
                         r, i, p, trigger, n - 1, log_model.at(n - 1));
      end
      age = log_model.count - 1 - n;
      if (age <= previous_age) return $sformatf("row %0h successor %0d is newer than slot %0d", r, i, i - 1);
      previous_age = age;
    end
    return "";
  endfunction

  // ================================================================
  // Register map
  // ================================================================

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_PARAM         = 12'h00C;
  localparam logic [11:0] REG_INDEX_BASE_LO = 12'h010;
  localparam logic [11:0] REG_INDEX_BASE_HI = 12'h014;
  localparam logic [11:0] REG_INDEX_SIZE    = 12'h018;
  localparam logic [11:0] REG_LOG_BASE_LO   = 12'h020;
  localparam logic [11:0] REG_LOG_BASE_HI   = 12'h024;
  localparam logic [11:0] REG_LOG_SIZE      = 12'h028;
  localparam logic [11:0] REG_DISTANCE      = 12'h030;
  localparam logic [11:0] REG_RETIRE        = 12'h034;
  localparam logic [11:0] REG_FILTER_AGE    = 12'h038;
  localparam logic [11:0] REG_TRIGGERS      = 12'h040;
  localparam logic [11:0] REG_PREFETCHES    = 12'h044;
  localparam logic [11:0] REG_FILTERED      = 12'h048;
  localparam logic [11:0] REG_STARTS        = 12'h04C;
  localparam logic [11:0] REG_RETIRES       = 12'h050;
  localparam logic [11:0] REG_ROW_HITS      = 12'h054;
  localparam logic [11:0] REG_ROW_MISSES    = 12'h058;
  localparam logic [11:0] REG_UPDATE_DROPS  = 12'h05C;
  localparam logic [11:0] REG_FILL_DROPS    = 12'h060;
  localparam logic [11:0] REG_LOG_DROPS     = 12'h064;
  localparam logic [11:0] REG_FILTER_DROPS  = 12'h068;
  localparam logic [11:0] REG_AXI_ERRORS    = 12'h06C;
  localparam logic [11:0] REG_START_DROPS   = 12'h070;

  localparam logic [31:0] ID_VALUE = 32'h5A54_0001;

  typedef enum {ACCESS_NONE, ACCESS_RO, ACCESS_RW, ACCESS_COUNTER} access_t;

  function automatic access_t reg_access(input logic [11:0] offset);
    case (offset)
      REG_ID, REG_STATUS, REG_PARAM:                         return ACCESS_RO;
      REG_CTRL, REG_INDEX_BASE_LO, REG_INDEX_BASE_HI,
      REG_INDEX_SIZE, REG_LOG_BASE_LO, REG_LOG_BASE_HI,
      REG_LOG_SIZE, REG_DISTANCE, REG_RETIRE,
      REG_FILTER_AGE:                                        return ACCESS_RW;
      default: begin
        if (offset >= REG_TRIGGERS && offset <= REG_START_DROPS && offset[1:0] == 2'b00) return ACCESS_COUNTER;
        return ACCESS_NONE;
      end
    endcase
  endfunction

  function automatic logic [31:0] reg_reset_value(input logic [11:0] offset, input int streams);
    case (offset)
      REG_ID:         return ID_VALUE;
      REG_CTRL:       return 32'h3;
      REG_STATUS:     return 32'h1;
      REG_PARAM:      return 32'(streams);
      REG_INDEX_SIZE: return 32'd16;
      REG_LOG_BASE_HI: return 32'h1;
      REG_LOG_SIZE:   return 32'd16;
      REG_DISTANCE:   return 32'd16;
      REG_RETIRE:     return 32'd256;
      REG_FILTER_AGE: return 32'd512;
      default:        return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] clamp_field(input logic [31:0] value, input int low, input int high);
    if (value < low) return 32'(low);
    if (value > high) return 32'(high);
    return value;
  endfunction

  // Value read back after a write of data to a read-write register
  function automatic logic [31:0] reg_written_value(input logic [11:0] offset, input logic [31:0] data);
    case (offset)
      REG_CTRL:          return data & 32'h3;
      REG_INDEX_BASE_LO: return data & 32'hFFFF_FFE0;
      REG_INDEX_BASE_HI: return data & 32'h000F_FFFF;
      REG_INDEX_SIZE:    return clamp_field(data & 32'h1F, 8, 24);
      REG_LOG_BASE_LO:   return data & 32'hFFFF_FFC0;
      REG_LOG_BASE_HI:   return data & 32'h000F_FFFF;
      REG_LOG_SIZE:      return clamp_field(data & 32'h1F, 6, 24);
      REG_DISTANCE:      return clamp_field(data & 32'h1F, 4, 16);
      REG_RETIRE:        return clamp_field(data & 32'hFFFF, 16, 65535);
      REG_FILTER_AGE:    return data & 32'hFFFF;
      default:           return 32'h0;
    endcase
  endfunction

  class tpf_reg_model;
    int          streams;
    logic [31:0] value [logic [11:0]];

    function new(int n);
      streams = n;
      reset();
    endfunction

    function void reset();
      value.delete();
      for (int offset = 0; offset < 12'h080; offset += 4) begin
        if (reg_access(12'(offset)) != ACCESS_NONE) value[12'(offset)] = reg_reset_value(12'(offset), streams);
      end
    endfunction

    function void write(logic [11:0] offset, logic [31:0] data);
      if (reg_access(offset) == ACCESS_RW) value[offset] = reg_written_value(offset, data);
    endfunction

    function logic [31:0] get(logic [11:0] offset);
      return value.exists(offset) ? value[offset] : 32'h0;
    endfunction

    function logic [51:0] index_base();
      return {get(REG_INDEX_BASE_HI)[19:0], get(REG_INDEX_BASE_LO)[31:5], 5'b0};
    endfunction

    function logic [51:0] log_base();
      return {get(REG_LOG_BASE_HI)[19:0], get(REG_LOG_BASE_LO)[31:6], 6'b0};
    endfunction

    function int index_size();
      return int'(get(REG_INDEX_SIZE));
    endfunction

    function int log_size();
      return int'(get(REG_LOG_SIZE));
    endfunction

    function int distance();
      return int'(get(REG_DISTANCE));
    endfunction

    function int retire_cycles();
      return int'(get(REG_RETIRE));
    endfunction

    function bit learn();
      return get(REG_CTRL)[0];
    endfunction

    function bit prefetch();
      return get(REG_CTRL)[1];
    endfunction
  endclass

  // ================================================================
  // Recent-prefetch filter
  // ================================================================

  // The filter is judged from the prefetch port, where grants of
  // filtered addresses and the write-buffer timing are not visible. An
  // address is surely filtered only away from aging, index conflicts
  // and bank bursts, and possibly filtered while it can still sit in a
  // bank or the write buffer.
  class tpf_filter_model;
    longint last_emit [line_t];
    longint slot_owner_time [logic [8:0]];
    line_t  slot_owner [logic [8:0]];
    int     emits_at [longint];
    longint aging_times [2][$];
    int     margin = 12;

    function void clear();
      last_emit.delete();
      slot_owner_time.delete();
      slot_owner.delete();
      emits_at.delete();
      for (int b = 0; b < 2; b++) begin
        aging_times[b].delete();
      end
      busy_from.delete();
      busy_to.delete();
    endfunction

    function logic [8:0] slot_of(line_t a);
      return {filter_bank(a), filter_index(a)};
    endfunction

    function void emitted(line_t a, longint now);
      last_emit[a] = now;
      slot_owner[slot_of(a)] = a;
      slot_owner_time[slot_of(a)] = now;
      emits_at[now] = emits_at.exists(now) ? emits_at[now] + 1 : 1;
    endfunction

    longint busy_from [$];
    longint busy_to [$];

    // Filtered grants fell somewhere in this interval
    function void filtered_between(longint first, longint last);
      busy_from.push_back(first);
      busy_to.push_back(last);
      if (busy_from.size() > 256) begin
        void'(busy_from.pop_front());
        void'(busy_to.pop_front());
      end
    endfunction

    function void aged(int bank, longint now);
      aging_times[bank].push_back(now);
    endfunction

    function bit aged_between(int bank, longint first, longint last);
      foreach (aging_times[bank][i]) if (aging_times[bank][i] >= first && aging_times[bank][i] <= last) return 1;
      return 0;
    endfunction

    function bit displaced(line_t a, longint after);
      logic [8:0] slot;
      slot = slot_of(a);
      return slot_owner.exists(slot) && slot_owner[slot] != a && slot_owner_time[slot] > after;
    endfunction

    // Overflowed write buffers can keep a displaced line, so only aging
    // before its earliest grant rules one out
    function bit possibly_filtered(line_t a, longint earliest_grant);
      if (!last_emit.exists(a)) return 0;
      if (aged_between(filter_bank(a), last_emit[a] + margin, earliest_grant)) return 0;
      return 1;
    endfunction

    // Only away from bursts, filtered grants, aging and index conflicts
    function bit surely_filtered(line_t a, longint now);
      longint t;
      int crowd;
      if (!last_emit.exists(a)) return 0;
      t = last_emit[a];
      if (now - t < margin) return 0;
      if (aged_between(filter_bank(a), t - margin, now)) return 0;
      if (displaced(a, t - margin)) return 0;
      crowd = 0;
      for (longint c = t - 8; c <= t + 8; c++) if (emits_at.exists(c)) crowd += emits_at[c];
      foreach (busy_from[i]) if (busy_from[i] <= t + 40 && busy_to[i] >= t - 40) return 0;
      return crowd <= 3;
    endfunction
  endclass

endpackage
