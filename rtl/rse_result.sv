// Result scheduler that sends each event's record in two beats at its fixed cycle.
module rse_result
  import rse_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,

  input  logic        trl_push,
  input  logic [15:0] trl_number,
  input  logic        trl_hit_ovf,
  input  logic        trl_framing,
  input  logic        pe_cluster_ovf,

  input  logic        dec_done,
  input  logic [2:0]  dec_ring_count,
  input  logic [1:0]  dec_end_reason,
  input  logic [99:0] dec_rings,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  output logic        res_pending,
  output logic        result_sent,
  output logic        st_late
);

  // The trailer reaches this unit in T + 1 and the count starts in T + 2, so
  // it ends in T + 351 and beat 0 is offered in T + 352.
  localparam logic [8:0] DUE_COUNT = 9'(LATENCY - 3);

  logic        counting_q;
  logic [8:0]  due_q;
  logic        pending_q;
  logic        first_q;       // the beat on the port is in its due cycle
  logic        late_now_q;    // this result has missed a due cycle
  logic        late_next_q;   // the next result carries the late bit
  logic        beat0_q;
  logic [62:0] data_q;
  logic [62:0] beat1_q;
  logic        take;
  logic        miss;

  assign take = res_valid & res_ready;
  assign miss = res_valid & first_q & ~res_ready & ~late_now_q;

  // SCHEDULE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      counting_q <= 1'b0;
      due_q <= '0;
      pending_q <= 1'b0;
      res_valid <= 1'b0;
      first_q <= 1'b0;
      beat0_q <= 1'b1;
      late_now_q <= 1'b0;
      late_next_q <= 1'b0;
      result_sent <= 1'b0;
      st_late <= 1'b0;
    end else begin
      result_sent <= take & ~beat0_q;
      st_late <= miss;
      first_q <= 1'b0;
      if (trl_push) begin
        counting_q <= 1'b1;
        due_q <= DUE_COUNT;
        pending_q <= 1'b1;
        late_now_q <= 1'b0;
        late_next_q <= 1'b0;
      end else if (counting_q) begin
        due_q <= due_q - 9'd1;
        if (due_q == 9'd0) begin
          counting_q <= 1'b0;
          res_valid <= 1'b1;
          first_q <= 1'b1;
        end
      end
      if (miss) begin
        late_now_q <= 1'b1;
        late_next_q <= 1'b1;
      end
      if (take) begin
        if (beat0_q) begin
          beat0_q <= 1'b0;
          first_q <= 1'b1;
        end else begin
          beat0_q <= 1'b1;
          res_valid <= 1'b0;
          pending_q <= 1'b0;
        end
      end
    end
  end

  // The admission window may open in the cycle after beat 1 is taken.
  assign res_pending = pending_q & ~(take & ~beat0_q);

  // RECORD
  // The port is idle when a trailer or a decision arrives, because the next
  // trailer waits until beat 1 has been taken. The reset keeps res_data at 0
  // until the first result, whatever the flip-flops power up with.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      data_q <= '0;
      beat1_q <= '0;
    end else begin
      if (trl_push) begin
        data_q[62:47] <= trl_number;
        data_q[43] <= trl_hit_ovf;
        data_q[41] <= trl_framing;
        data_q[40] <= late_next_q;
        data_q[39] <= 1'b0;
      end
      if (dec_done) begin
        data_q[46:44] <= dec_ring_count;
        data_q[42] <= pe_cluster_ovf;
        data_q[38:37] <= dec_end_reason;
        data_q[36:0] <= dec_rings[99:63];
        beat1_q <= dec_rings[62:0];
      end
      if (take && beat0_q) begin
        data_q <= beat1_q;
      end
    end
  end

  assign res_data = {beat0_q, data_q};

endmodule
