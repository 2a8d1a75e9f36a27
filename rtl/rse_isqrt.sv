// Integer square root of a 17-bit value over four register stages.
module rse_isqrt (
  input  logic        clk,
  input  logic [16:0] value,
  output logic [8:0]  root         // four cycles after value
);

  typedef struct packed {
    logic [8:0]  root;
    logic [11:0] remainder;
  } root_state_t;

  // Restoring recurrence: bring down two radicand bits and subtract the
  // trial value {root, 01} when it fits.
  function automatic root_state_t root_step(input root_state_t state, input logic [1:0] pair);
    logic [11:0] shifted;
    logic [12:0] difference;
    shifted = {state.remainder[9:0], pair};
    difference = {1'b0, shifted} - {2'b00, state.root, 2'b01};
    root_step.root = {state.root[7:0], ~difference[12]};
    root_step.remainder = difference[12] ? shifted : difference[11:0];
  endfunction

  logic [17:0] radicand;
  root_state_t high_state;
  root_state_t middle_state;
  root_state_t second_state;
  root_state_t first_state;
  root_state_t last_state;
  logic [3:0]  high_root;
  logic [4:0]  high_remainder;
  logic [9:0]  high_rest;
  logic [5:0]  middle_root;
  logic [6:0]  middle_remainder;
  logic [5:0]  middle_rest;
  logic [6:0]  second_root;
  logic [7:0]  second_remainder;
  logic [3:0]  second_rest;
  logic [7:0]  first_root;
  logic [8:0]  first_remainder;
  logic [1:0]  first_rest;

  assign radicand = {1'b0, value};

  // DIGITS 8 TO 5
  always_comb begin
    high_state = '0;
    for (int digit = 8; digit >= 5; digit--) begin
      high_state = root_step(high_state, radicand[2*digit +: 2]);
    end
  end

  always_ff @(posedge clk) begin
    high_root <= high_state.root[3:0];
    high_remainder <= high_state.remainder[4:0];
    high_rest <= radicand[9:0];
  end

  // DIGITS 4 AND 3
  always_comb begin
    middle_state = '0;
    middle_state.root[3:0] = high_root;
    middle_state.remainder[4:0] = high_remainder;
    for (int digit = 4; digit >= 3; digit--) begin
      middle_state = root_step(middle_state, high_rest[2*digit +: 2]);
    end
  end

  always_ff @(posedge clk) begin
    middle_root <= middle_state.root[5:0];
    middle_remainder <= middle_state.remainder[6:0];
    middle_rest <= high_rest[5:0];
  end

  // DIGIT 2
  always_comb begin
    second_state = '0;
    second_state.root[5:0] = middle_root;
    second_state.remainder[6:0] = middle_remainder;
    second_state = root_step(second_state, middle_rest[5:4]);
  end

  always_ff @(posedge clk) begin
    second_root <= second_state.root[6:0];
    second_remainder <= second_state.remainder[7:0];
    second_rest <= middle_rest[3:0];
  end

  // DIGIT 1
  always_comb begin
    first_state = '0;
    first_state.root[6:0] = second_root;
    first_state.remainder[7:0] = second_remainder;
    first_state = root_step(first_state, second_rest[3:2]);
  end

  always_ff @(posedge clk) begin
    first_root <= first_state.root[7:0];
    first_remainder <= first_state.remainder[8:0];
    first_rest <= second_rest[1:0];
  end

  // DIGIT 0
  // The last digit is left after the register so that it shares a cycle with
  // the short bin arithmetic in the lane.
  always_comb begin
    last_state = '0;
    last_state.root[7:0] = first_root;
    last_state.remainder[8:0] = first_remainder;
    last_state = root_step(last_state, first_rest);
  end

  assign root = last_state.root;

endmodule
