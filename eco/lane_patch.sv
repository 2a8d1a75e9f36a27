// Conditional increment spliced into each lane ahead of the base revision's count incrementer.
module rse_lane_patch (
  input  logic [7:0] count,           // count after forwarding, as in the base
  input  logic       in_time,         // the hit's in-time flag
  input  logic       in_time_weight,  // CONTROL[0]
  output logic [7:0] count_patched
);

  // The base adds one to the count it feeds. Adding the extra weight here first gives
  // count + 2 for an in-time hit while the weight is on, modulo 256 as in the RTL.
  assign count_patched = count + {7'd0, in_time & in_time_weight};

endmodule
