// APB slave that passes each access to the core-domain registers by a toggle handshake.
module rse_apb (
  input  logic        pclk,
  input  logic        apb_reset,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,       // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        req_toggle,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,      // core domain
  input  logic [31:0] ack_rdata,       // core domain, held after the toggle
  input  logic        core_reset,      // core domain level
  input  logic        clear_pending    // core domain level
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_CLEAR,
    DONE
  } state_t;

  state_t      state_q;
  logic        ack_sync;
  logic        ack_seen_q;
  logic        core_reset_sync;
  logic        clear_sync;
  logic [1:0]  filled_q;
  logic        start;
  logic        mapped;
  logic [9:0]  word;

  // CROSSINGS
  rse_sync u_ack_sync (
    .clk   (pclk),
    .reset (apb_reset),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  rse_sync u_core_reset_sync (
    .clk   (pclk),
    .reset (apb_reset),
    .d     (core_reset),
    .q     (core_reset_sync)
  );

  rse_sync u_clear_sync (
    .clk   (pclk),
    .reset (apb_reset),
    .d     (clear_pending),
    .q     (clear_sync)
  );

  // The synchronizers hold zeros for two edges after the APB reset, so no
  // access starts before they have been filled from the core domain.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      filled_q <= '0;
    end else begin
      filled_q <= {filled_q[0], 1'b1};
    end
  end

  // DECODE
  // An access also starts from its access phase, for one whose setup phase
  // came while the synchronized reset was still asserted.
  assign word = apb_paddr[11:2];
  assign start = apb_psel & (state_q == IDLE) & filled_q[1];

  always_comb begin
    case (word)
      10'h000, 10'h001, 10'h002, 10'h003, 10'h004, 10'h005, 10'h008, 10'h009: mapped = 1'b1;
      default: mapped = word[9:8] == 2'b01 && word[7:0] <= 8'd64;
    endcase
  end

  // ACCESS
  // A refused access still waits for a pending configuration clear.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      state_q <= IDLE;
      req_toggle <= 1'b0;
      ack_seen_q <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            if (core_reset_sync || !mapped) begin
              state_q <= WAIT_CLEAR;
            end else begin
              req_toggle <= ~req_toggle;
              state_q <= WAIT_ACK;
            end
          end
        end
        WAIT_ACK: begin
          if (ack_sync != ack_seen_q) begin
            ack_seen_q <= ack_sync;
            apb_pready <= 1'b1;
            state_q <= DONE;
          end
        end
        WAIT_CLEAR: begin
          if (!clear_sync) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            state_q <= DONE;
          end
        end
        default: begin
          if (apb_penable || !apb_psel) begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Held from the toggle until the acknowledge.
  always_ff @(posedge pclk) begin
    if (start) begin
      req_addr <= word;
      req_write <= apb_pwrite;
      req_wdata <= apb_pwdata;
    end
  end

  // Read data is 0 from reset until the first read.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_prdata <= '0;
    end else if (state_q == WAIT_ACK && ack_sync != ack_seen_q) begin
      apb_prdata <= ack_rdata;
    end
  end

endmodule
