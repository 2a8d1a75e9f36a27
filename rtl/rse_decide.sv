// Decision unit that takes the strongest lane peak after each pass and records or rejects it as a ring.
module rse_decide
  import rse_pkg::*;
#(
  parameter int GATHER_DELAY = 12     // cycles from issue_done to final peaks
) (
  input  logic                    clk,
  input  logic                    core_reset,

  input  logic                    seed_load,
  input  logic [LANES-1:0]        seed_valid,
  input  logic [6*LANES-1:0]      seed_sx,
  input  logic [6*LANES-1:0]      seed_sy,
  input  logic [6:0]              pe_hits,
  input  logic [TABLE_SIZE*8-1:0] cfg_table,

  input  logic                    issue_done,
  input  logic [LANES-1:0]        lane_remove,
  input  logic [8*LANES-1:0]      lane_peak_count,
  input  logic [7*LANES-1:0]      lane_peak_in_time,
  input  logic [6*LANES-1:0]      lane_peak_bin,
  input  logic [LANES-1:0]        lane_swept,

  output logic                    event_busy,
  output logic                    pass_start,
  output logic [1:0]              pass_index,
  output logic [LANES-1:0]        lane_counting,
  output logic [LANES-1:0]        lane_filtering,
  output logic [5:0]              filter_bin,
  output logic                    hit_removed,

  output logic                    pass_busy,
  output logic                    lanes_swept,
  output logic                    dec_done,
  output logic [2:0]              dec_ring_count,
  output logic [1:0]              dec_end_reason,
  output logic [99:0]             dec_rings
);

  localparam int PAIRS = (LANES + 1) / 2;
  localparam int FINALISTS = 4;

  logic [6:0]  remaining;
  logic [7:0]  threshold;
  logic [3:0]  drain;
  logic        gathered;
  logic        selected;

  logic [7:0]  lane_count [2*PAIRS];
  logic [6:0]  lane_in_time [2*PAIRS];
  logic [5:0]  lane_bin [2*PAIRS];

  logic [7:0]  pair_count [FINALISTS];
  logic [6:0]  pair_in_time [FINALISTS];
  logic [5:0]  pair_bin [FINALISTS];
  logic [2:0]  pair_lane [FINALISTS];

  logic [FINALISTS-1:0] beats [FINALISTS];
  logic [FINALISTS-1:0] wins;
  logic [1:0]  winner;

  logic [7:0]  best_count;
  logic [6:0]  best_in_time;
  logic [5:0]  best_bin;
  logic [2:0]  best_lane;
  logic [LANES-1:0] best_onehot;
  logic [LANES-1:0] seeds_left;
  logic        accept;
  logic [24:0] ring;

  // REMOVAL AND SWEEP
  always_ff @(posedge clk) begin
    if (core_reset) begin
      hit_removed <= 1'b0;
      lanes_swept <= 1'b0;
    end else begin
      hit_removed <= |lane_remove;
      lanes_swept <= &lane_swept;
    end
  end

  // HITS COUNTED AND THRESHOLD
  // Every hit still present at the end of a pass was counted in it.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      remaining <= '0;
    end else if (seed_load) begin
      remaining <= pe_hits;
    end else if (hit_removed) begin
      remaining <= remaining - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    threshold <= cfg_table[8*remaining +: 8];
  end

  // PASS DRAIN
  always_ff @(posedge clk) begin
    if (core_reset) begin
      drain <= '0;
      gathered <= 1'b0;
      selected <= 1'b0;
    end else begin
      if (issue_done) begin
        drain <= 4'(GATHER_DELAY);
      end else if (drain != 4'd0) begin
        drain <= drain - 4'd1;
      end
      gathered <= drain == 4'd1;
      selected <= gathered;
    end
  end

  // GATHER
  // Lanes without a seed take part with zero counts; a zero peak is always
  // rejected, so the lane that wins a tie at zero does not matter.
  for (genvar lane = 0; lane < 2*PAIRS; lane++) begin : g_candidate
    if (lane < LANES) begin : g_real
      assign lane_count[lane] = lane_counting[lane] ? lane_peak_count[8*lane +: 8] : 8'd0;
      assign lane_in_time[lane] = lane_counting[lane] ? lane_peak_in_time[7*lane +: 7] : 7'd0;
      assign lane_bin[lane] = lane_peak_bin[6*lane +: 6];
    end else begin : g_empty
      assign lane_count[lane] = '0;
      assign lane_in_time[lane] = '0;
      assign lane_bin[lane] = '0;
    end
  end

  // Neighbouring lanes share a column, so each pair is reduced before the
  // peaks cross to the die centre. The gather registers follow the peaks in
  // every cycle, and the drain count says when they hold the final ones.
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < FINALISTS; pair++) begin
      if (pair >= PAIRS) begin
        pair_count[pair] <= '0;
        pair_in_time[pair] <= '0;
        pair_bin[pair] <= '0;
        pair_lane[pair] <= '0;
      end else if (lane_count[2*pair+1] > lane_count[2*pair]) begin
        pair_count[pair] <= lane_count[2*pair+1];
        pair_in_time[pair] <= lane_in_time[2*pair+1];
        pair_bin[pair] <= lane_bin[2*pair+1];
        pair_lane[pair] <= 3'(2*pair+1);
      end else begin
        pair_count[pair] <= lane_count[2*pair];
        pair_in_time[pair] <= lane_in_time[2*pair];
        pair_bin[pair] <= lane_bin[2*pair];
        pair_lane[pair] <= 3'(2*pair);
      end
    end
  end

  // STRONGEST PEAK
  // Every pair of finalists is compared at once. A finalist wins when it beats
  // every other one, the lower one on equal counts.
  always_comb begin
    for (int pair = 0; pair < FINALISTS; pair++) begin
      for (int other = 0; other < FINALISTS; other++) begin
        if (other < pair) begin
          beats[pair][other] = pair_count[pair] > pair_count[other];
        end else begin
          beats[pair][other] = pair_count[pair] >= pair_count[other];
        end
      end
      wins[pair] = &beats[pair];
    end
  end

  always_comb begin
    winner = '0;
    for (int pair = FINALISTS - 1; pair >= 0; pair--) begin
      if (wins[pair]) begin
        winner = 2'(pair);
      end
    end
  end

  always_ff @(posedge clk) begin
    best_count <= pair_count[winner];
    best_in_time <= pair_in_time[winner];
    best_bin <= pair_bin[winner];
    best_lane <= pair_lane[winner];
  end

  // DECISION
  assign accept = best_in_time != 7'd0 && best_count >= threshold;
  assign best_onehot = LANES'(1) << best_lane;
  assign seeds_left = lane_counting & ~best_onehot;
  assign ring = {seed_sx[6*best_lane +: 6], seed_sy[6*best_lane +: 6], best_bin, best_in_time};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_busy <= 1'b0;
      pass_start <= 1'b0;
      pass_index <= '0;
      lane_counting <= '0;
      lane_filtering <= '0;
      filter_bin <= '0;
      dec_done <= 1'b0;
      dec_ring_count <= '0;
      dec_end_reason <= '0;
      dec_rings <= '0;
    end else begin
      pass_start <= 1'b0;
      dec_done <= 1'b0;
      if (seed_load) begin
        event_busy <= 1'b1;
        pass_index <= '0;
        lane_counting <= seed_valid;
        lane_filtering <= '0;
        dec_ring_count <= '0;
        dec_end_reason <= '0;
        dec_rings <= '0;
        if (seed_valid != '0) begin
          pass_start <= 1'b1;
        end else begin
          dec_done <= 1'b1;
        end
      end else if (selected) begin
        lane_filtering <= '0;
        if (!accept) begin
          lane_counting <= '0;
          dec_end_reason <= 2'd1;
          dec_done <= 1'b1;
        end else begin
          for (int slot = 0; slot < MAX_RINGS; slot++) begin
            if (dec_ring_count == 3'(slot)) begin
              dec_rings[25*(MAX_RINGS-1-slot) +: 25] <= ring;
            end
          end
          dec_ring_count <= dec_ring_count + 3'd1;
          if (dec_ring_count == 3'(MAX_RINGS-1)) begin
            lane_counting <= '0;
            dec_end_reason <= 2'd2;
            dec_done <= 1'b1;
          end else if (seeds_left == '0) begin
            lane_counting <= '0;
            dec_end_reason <= 2'd0;
            dec_done <= 1'b1;
          end else begin
            lane_counting <= seeds_left;
            lane_filtering <= best_onehot;
            filter_bin <= best_bin;
            pass_index <= pass_index + 2'd1;
            pass_start <= 1'b1;
          end
        end
      end else if (dec_done) begin
        event_busy <= 1'b0;
      end
    end
  end

  assign pass_busy = seed_load | event_busy;

endmodule
