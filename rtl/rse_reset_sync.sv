// Reset synchronizer that delays both edges of an active-low reset by two clock edges.
module rse_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~reset_n;
    stage2 <= stage1;
  end

  // Test mode takes the reset from the pin.
  assign reset = scan_mode ? ~reset_n : stage2;

endmodule
