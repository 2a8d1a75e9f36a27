// Issue loop that reads every unremoved hit once per pass and broadcasts it to the lanes.
module rse_issue #(
  parameter int REMOVE_DELAY = 11     // cycles from an issue to its hit_removed
) (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        seed_load,
  input  logic [1:0]  pe_slot,
  input  logic [6:0]  pe_hits,
  input  logic [7:0]  pe_time,
  input  logic [7:0]  pe_time_window,

  input  logic        event_busy,
  input  logic        pass_start,
  input  logic        hit_removed,
  output logic        issue_done,

  output logic        hl_rd_en,
  output logic [7:0]  hl_rd_addr,
  input  logic [31:0] hl_rd_data,

  output logic        hit_valid,
  output logic [7:0]  hit_x,
  output logic [7:0]  hit_y,
  output logic        hit_in_time
);

  // Lowest set bit of a hit vector, found by a tree of halves.
  function automatic logic [6:0] lowest_set(input logic [63:0] bits);
    logic [5:0] position [64];
    logic       present [64];
    for (int i = 0; i < 64; i++) begin
      position[i] = '0;
      present[i] = bits[i];
    end
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        if (present[2*node]) begin
          position[node] = position[2*node];
        end else begin
          position[node] = position[2*node+1] | (6'd1 << level);
        end
        present[node] = present[2*node] | present[2*node+1];
      end
    end
    lowest_set = {present[0], position[0]};
  endfunction

  logic        starting;
  logic        issuing;
  logic        advancing;
  logic        issue_now;
  logic [63:0] removed;
  logic [63:0] later;
  logic [63:0] candidates;
  logic [6:0]  selection;
  logic [5:0]  index;
  logic        found;
  logic [5:0]  issued_index [REMOVE_DELAY];
  logic        read_issued;
  logic [7:0]  hit_time;
  logic [7:0]  elapsed;

  // HIT SELECTION
  // Between passes the loop tracks the first unremoved hit, so the first read
  // of a pass is already under way when the pass starts.
  assign advancing = starting | issuing;
  assign issue_now = advancing & found;
  assign later = ~64'd1 << index;
  assign candidates = advancing ? ~removed & later : ~removed;
  assign selection = lowest_set(candidates);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      starting <= 1'b0;
      issuing <= 1'b0;
      issue_done <= 1'b0;
      read_issued <= 1'b0;
      index <= '0;
      found <= 1'b0;
    end else begin
      starting <= pass_start;
      issuing <= issue_now & selection[6];
      issue_done <= advancing & ~(issue_now & selection[6]);
      read_issued <= issue_now;
      index <= selection[5:0];
      found <= selection[6];
    end
  end

  assign hl_rd_en = event_busy;
  assign hl_rd_addr = {pe_slot, index};

  // REMOVED HITS
  // A hit's removal arrives REMOVE_DELAY cycles after its issue, in issue order.
  always_ff @(posedge clk) begin
    issued_index[0] <= index;
    for (int stage = 1; stage < REMOVE_DELAY; stage++) begin
      issued_index[stage] <= issued_index[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (seed_load) begin
      removed <= ~64'd0 << pe_hits;
    end else if (hit_removed) begin
      removed[issued_index[REMOVE_DELAY-1]] <= 1'b1;
    end
  end

  // BROADCAST
  always_ff @(posedge clk) begin
    if (core_reset) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      hit_x <= hl_rd_data[29:22];
      hit_y <= hl_rd_data[21:14];
      hit_time <= hl_rd_data[13:6];
    end
  end

  assign elapsed = hit_time - pe_time;

  always_ff @(posedge clk) begin
    hit_in_time <= elapsed <= pe_time_window;
  end

endmodule
