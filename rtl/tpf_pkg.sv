// ------------------------------------------------------------------
// tpf_pkg.sv
// Shared widths, formats and hash functions
// ------------------------------------------------------------------

package tpf_pkg;

  // ----------------------------------------------------------------
  // Widths
  // ----------------------------------------------------------------
  localparam int LINE_W     = 46;
  localparam int SIG_W      = 32;
  localparam int PTR_W      = 24;
  localparam int IDX_W      = 24;
  localparam int ADDR_W     = 52;
  localparam int ROW_W      = 256;
  localparam int SUCC_N     = 4;
  localparam int SUCC_W     = SIG_W + PTR_W;
  localparam int LQ_DEPTH   = 16;
  localparam int CHUNK_N    = 32;
  localparam int FILLBUF_N  = 8;
  localparam int EVICT_N    = 4;
  localparam int SKIP_W     = 5;
  localparam int FTAG_W     = 34;

  // ----------------------------------------------------------------
  // Signature and row index
  // ----------------------------------------------------------------
  function automatic logic [SIG_W-1:0] line_sig(input logic [LINE_W-1:0] line);
    line_sig = line[31:0] ^ {18'd0, line[45:32]};
  endfunction

  function automatic logic [IDX_W-1:0] row_index(input logic [SIG_W-1:0] sig,
                                                 input logic [4:0] size_log2);
    logic [IDX_W-1:0] folded;
    logic [IDX_W-1:0] mask;
    folded = sig[23:0] ^ {16'd0, sig[31:24]};
    mask = (24'd1 << size_log2) - 24'd1;
    row_index = folded & mask;
  endfunction

  // ----------------------------------------------------------------
  // Index row fields
  // ----------------------------------------------------------------
  function automatic logic [SIG_W-1:0] row_trigger(input logic [ROW_W-1:0] row);
    row_trigger = row[SIG_W-1:0];
  endfunction

  function automatic logic [SUCC_W-1:0] row_succ(input logic [ROW_W-1:0] row,
                                                 input int slot);
    row_succ = row[SIG_W + SUCC_W*slot +: SUCC_W];
  endfunction

  // Successor slot layout: {ptr, sig}, all zeros when empty
  function automatic logic [SUCC_W-1:0] make_succ(input logic [SIG_W-1:0] sig,
                                                  input logic [PTR_W-1:0] ptr);
    make_succ = {ptr, sig};
  endfunction

  // Insert a successor, most recent first, with duplicates removed
  function automatic logic [ROW_W-1:0] row_update(input logic [ROW_W-1:0] row,
                                                  input logic [SIG_W-1:0] owner,
                                                  input logic [SIG_W-1:0] next_sig,
                                                  input logic [PTR_W-1:0] next_ptr);
    logic [SUCC_W-1:0] slots [SUCC_N];
    logic [SUCC_W-1:0] kept [SUCC_N];
    logic [ROW_W-1:0]  result;
    int                count;
    for (int i = 0; i < SUCC_N; i++) begin
      slots[i] = row_succ(row, i);
      kept[i] = '0;
    end
    kept[0] = make_succ(next_sig, next_ptr);
    count = 1;
    if (row_trigger(row) == owner) begin
      for (int i = 0; i < SUCC_N; i++) begin
        if (slots[i][SIG_W-1:0] != next_sig && count < SUCC_N) begin
          kept[count] = slots[i];
          count = count + 1;
        end
      end
    end
    result = '0;
    result[SIG_W-1:0] = owner;
    for (int i = 0; i < SUCC_N; i++) begin
      result[SIG_W + SUCC_W*i +: SUCC_W] = kept[i];
    end
    row_update = result;
  endfunction

  // ----------------------------------------------------------------
  // Recent-prefetch filter
  // ----------------------------------------------------------------
  function automatic logic filter_bank(input logic [LINE_W-1:0] line);
    filter_bank = ^line;
  endfunction

  function automatic logic [7:0] filter_index(input logic [LINE_W-1:0] line);
    filter_index = line[7:0];
  endfunction

  function automatic logic [FTAG_W-1:0] filter_tag(input logic [LINE_W-1:0] line);
    filter_tag = line[41:8];
  endfunction

endpackage
