// ------------------------------------------------------------------
// tpf_apb.sv
// APB slave, pclk side of the register crossing
// ------------------------------------------------------------------

module tpf_apb (
  input  logic        pclk,
  input  logic        prst,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Crossing to the clk side
  output logic        req,
  output logic [11:2] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        status_ready
);

  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    WAIT_ACK = 2'd1,
    WAIT_LOW = 2'd2
  } apb_state_t;

  apb_state_t state;
  logic       ack_sync;
  logic       ready_sync;
  logic       access;

  // ----------------------------------------------------------------
  // Synchronizers
  // ----------------------------------------------------------------
  // Neither synchronizer is reset by presetn. They keep tracking the
  // clk side, so that after a pclk reset a new request waits for the
  // acknowledge of an earlier access to fall, and an access in the
  // first cycle after the reset sees the true ready status.
  tpf_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (ack),
    .q   (ack_sync)
  );

  tpf_sync #(
    .WIDTH (1)
  ) u_status_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (status_ready),
    .q   (ready_sync)
  );

  // ----------------------------------------------------------------
  // Address and data hold
  // ----------------------------------------------------------------
  // No reset. They load only while req is low, from the setup phase
  // on, so they are stable a pclk cycle before req rises. Address bits
  // [1:0] are ignored.
  always_ff @(posedge pclk) begin
    if (state != WAIT_ACK && apb_psel && !apb_pready) begin
      req_addr  <= apb_paddr[11:2];
      req_write <= apb_pwrite;
      req_wdata <= apb_pwdata;
    end
  end

  // ----------------------------------------------------------------
  // Handshake
  // ----------------------------------------------------------------
  assign access = apb_psel && apb_penable && !apb_pready;

  always_ff @(posedge pclk) begin
    if (prst) begin
      state       <= WAIT_LOW;
      req         <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready <= 1'b0;
      case (state)
        IDLE: begin
          if (access && ready_sync) begin
            req   <= 1'b1;
            state <= WAIT_ACK;
          end else if (access) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end
        end
        WAIT_ACK: begin
          if (ack_sync) begin
            req         <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= ack_error;
            apb_prdata  <= ack_rdata;
            state       <= WAIT_LOW;
          end else if (!ready_sync) begin
            req         <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
            state       <= WAIT_LOW;
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
