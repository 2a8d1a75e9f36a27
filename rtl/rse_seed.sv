// Seed map, cluster list and pair search that seeds the lanes of each event.
module rse_seed
  import rse_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_mode,

  input  logic                 hdr_push,
  input  logic                 hdr_abandon,
  input  logic                 hit_push,
  input  logic [4:0]           hit_cell_x,
  input  logic [4:0]           hit_cell_y,
  input  logic [15:0]          ev_tag,
  input  logic [3:0]           ev_threshold,

  input  logic                 trl_push,
  input  logic [7:0]           trl_time,
  input  logic [6:0]           trl_hits,
  input  logic [1:0]           trl_slot,
  input  logic [10:0]          trl_d2_min,
  input  logic [10:0]          trl_d2_max,
  input  logic [8:0]           trl_r_min,
  input  logic [1:0]           trl_bin_shift,
  input  logic [7:0]           trl_time_window,

  output logic                 seed_load,
  output logic [LANES-1:0]     seed_valid,
  output logic [6*LANES-1:0]   seed_sx,
  output logic [6*LANES-1:0]   seed_sy,
  output logic [1:0]           pe_slot,
  output logic [6:0]           pe_hits,
  output logic [7:0]           pe_time,
  output logic [15:0]          pe_tag,
  output logic [8:0]           pe_r_min,
  output logic [1:0]           pe_bin_shift,
  output logic [7:0]           pe_time_window,
  output logic                 pe_cluster_ovf,

  output logic                 sweep_done,
  output logic                 st_cluster_ovf
);

  localparam int PAIRS = MAX_CLUSTERS / 2;       // pairs per round
  localparam logic [4:0] STEP_FIRST = 5'd2;       // first round's spans
  localparam logic [4:0] STEP_LAST = 5'd16;       // last round's spans
  localparam logic [4:0] STEP_LOAD = 5'd19;

  // Midpoint sums within 2 in one axis, with the candidate's sum p given as
  // high = (p + 2) >> 2, high - 1 and the two low bits of p, so that the test
  // is two equalities instead of a subtraction.
  function automatic logic split_near(
    input logic [4:0] high,
    input logic [4:0] high_less,
    input logic [1:0] sum_low,
    input logic [5:0] kept
  );
    logic [4:0] kept_high;
    logic [1:0] low;
    kept_high = {1'b0, kept[5:2]};
    low = {~sum_low[1], sum_low[0]};
    return ((high == kept_high) && (low >= kept[1:0])) ||
           ((high_less == kept_high) && (low <= kept[1:0]));
  endfunction

  // SWEEP
  // After a core reset and after a header that abandons an event, every word
  // is written with a zero count.
  logic       sweeping_q;
  logic [9:0] sweep_addr_q;
  logic       sweep_start;

  assign sweep_start = core_reset | (hdr_push & hdr_abandon);

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweeping_q <= 1'b1;
      sweep_addr_q <= '0;
    end else if (sweeping_q) begin
      sweep_addr_q <= sweep_addr_q + 10'd1;
      if (sweep_addr_q == 10'h3ff) begin
        sweeping_q <= 1'b0;
      end
    end
  end

  assign sweep_done = ~sweeping_q;

  // HIT PIPELINE
  // A hit reads its cell in stage 0, gets the word in stage 1 and writes the
  // new count in stage 2. The two writes before it are still in flight when
  // its read happens, so their words are taken from the forward registers.
  logic [9:0] hit_cell;
  logic [3:0] gen_q;
  logic [3:0] limit;

  logic       st1_valid_q;
  logic [9:0] st1_cell_q;
  logic [3:0] st1_gen_q;
  logic [3:0] st1_limit_q;
  logic       st2_valid_q;
  logic       st2_live_q;
  logic [9:0] st2_cell_q;
  logic [3:0] st2_gen_q;
  logic [3:0] st2_limit_q;
  logic [7:0] read_q;

  logic       fw1_valid_q;
  logic [9:0] fw1_cell_q;
  logic [7:0] fw1_word_q;
  logic [7:0] fw2_word_q;

  logic [3:0] old_count;
  logic       threshold_met;
  logic [3:0] new_count;
  logic [7:0] new_word;
  logic       joined;

  assign hit_cell = {hit_cell_y, hit_cell_x};
  assign limit = (ev_threshold == 4'd0) ? 4'd0 : ev_threshold - 4'd1;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      st1_valid_q <= 1'b0;
      st2_valid_q <= 1'b0;
      st2_live_q <= 1'b0;
      fw1_valid_q <= 1'b0;
    end else begin
      st1_valid_q <= hit_push;
      st2_valid_q <= st1_valid_q;
      st2_live_q <= st1_valid_q & ~hdr_push;
      fw1_valid_q <= st2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    st1_cell_q <= hit_cell;
    st1_gen_q <= gen_q;
    st1_limit_q <= limit;
    st2_cell_q <= st1_cell_q;
    st2_gen_q <= st1_gen_q;
    st2_limit_q <= st1_limit_q;
    fw1_cell_q <= st2_cell_q;
    fw1_word_q <= new_word;
    fw2_word_q <= fw1_word_q;
  end

  // Each source is counted and tested before the forward select, to keep the
  // select off the path into the cluster list.
  logic       follow1;     // registered
  logic       follow2;
  logic [3:0] count1;
  logic [3:0] count2;
  logic [3:0] count_read;

  // The writes ahead of a hit in stage 2 are those of the two hits that were
  // in stage 2 and in the first forward register while it was in stage 1.
  always_ff @(posedge clk) begin
    follow1 <= st2_valid_q & (st2_cell_q == st1_cell_q);
    follow2 <= fw1_valid_q & (fw1_cell_q == st1_cell_q);
  end

  assign count1 = (fw1_word_q[7:4] == st2_gen_q) ? fw1_word_q[3:0] : 4'd0;
  assign count2 = (fw2_word_q[7:4] == st2_gen_q) ? fw2_word_q[3:0] : 4'd0;
  assign count_read = (read_q[7:4] == st2_gen_q) ? read_q[3:0] : 4'd0;

  always_comb begin
    old_count = count_read;
    threshold_met = count_read == st2_limit_q;
    if (follow2) begin
      old_count = count2;
      threshold_met = count2 == st2_limit_q;
    end
    if (follow1) begin
      old_count = count1;
      threshold_met = count1 == st2_limit_q;
    end
  end

  assign new_count = (old_count == 4'hf) ? 4'hf : old_count + 4'd1;
  assign new_word = {st2_gen_q, new_count};
  assign joined = st2_live_q & ~hdr_push & threshold_met;

  // GENERATIONS
  // A word holds a 4-bit generation in place of the tag's low bits. An event
  // takes a new generation only if its current one has counts, and only one
  // that the scrub has cleared from the whole map, so that a TAG write that
  // repeats recent low bits never brings an old count back.
  logic [15:0] dirty_q;
  logic [15:0] pass_clear_q;
  logic [15:0] gen_onehot;
  logic [3:0]  gen_free;
  logic        gen_found;
  logic [3:0]  gen_spare;
  logic        pass_end;

  assign gen_onehot = 16'd1 << gen_q;
  assign gen_spare = gen_q + 4'd1;

  always_comb begin
    gen_free = '0;
    gen_found = 1'b0;
    for (int g = 15; g >= 0; g--) begin
      if (!dirty_q[g]) begin
        gen_free = 4'(g);
        gen_found = 1'b1;
      end
    end
  end

  // SCRUB
  // The scrub reads a word when the hits leave the read port free and writes
  // it back two cycles later, when no hit can hold the write port. A hit to
  // the same cell from two cycles before the read to the write cancels it.
  logic       pass_active_q;
  logic [9:0] scrub_addr_q;
  logic [15:0] snapshot;
  logic       pass_start;
  logic       scrub_read;
  logic       sc1_valid_q;
  logic [9:0] sc1_cell_q;
  logic       sc1_cancel_q;
  logic       sc1_last_q;
  logic       sc2_valid_q;
  logic [9:0] sc2_cell_q;
  logic       sc2_cancel_q;
  logic       sc2_last_q;
  logic       stale;
  logic       scrub_write;

  assign snapshot = dirty_q & ~gen_onehot;
  assign pass_start = ~pass_active_q & (snapshot != 16'd0) & ~st1_valid_q & ~st2_valid_q &
                      ~sc1_valid_q & ~sc2_valid_q;
  assign scrub_read = ~sweeping_q & ~hit_push & (pass_active_q | pass_start);
  assign stale = (read_q[3:0] != 4'd0) & (read_q[7:4] != gen_q);
  assign scrub_write = sc2_valid_q & ~sc2_cancel_q & ~(hit_push & (hit_cell == sc2_cell_q)) & stale;
  assign pass_end = sc2_valid_q & sc2_last_q;

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      pass_active_q <= 1'b0;
      scrub_addr_q <= '0;
      sc1_valid_q <= 1'b0;
      sc2_valid_q <= 1'b0;
    end else begin
      sc1_valid_q <= scrub_read;
      sc2_valid_q <= sc1_valid_q;
      if (scrub_read) begin
        scrub_addr_q <= scrub_addr_q + 10'd1;
        if (scrub_addr_q == 10'h3ff) begin
          pass_active_q <= 1'b0;
        end else begin
          pass_active_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    sc1_cell_q <= scrub_addr_q;
    sc1_last_q <= scrub_addr_q == 10'h3ff;
    sc1_cancel_q <= (st1_valid_q & (st1_cell_q == scrub_addr_q)) |
                    (st2_valid_q & (st2_cell_q == scrub_addr_q));
    sc2_cell_q <= sc1_cell_q;
    sc2_last_q <= sc1_last_q;
    sc2_cancel_q <= sc1_cancel_q | (hit_push & (hit_cell == sc1_cell_q));
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      dirty_q <= '0;
      pass_clear_q <= '0;
    end else begin
      if (pass_end) begin
        dirty_q <= (dirty_q & ~pass_clear_q) | (hit_push ? gen_onehot : 16'd0);
      end else if (hit_push) begin
        dirty_q <= dirty_q | gen_onehot;
      end
      if (scrub_read && !pass_active_q) begin
        pass_clear_q <= snapshot;
      end
      // With all sixteen in use the next one is taken anyway and left out
      // of the running pass.
      if (hdr_push && dirty_q[gen_q] && !gen_found) begin
        pass_clear_q[gen_spare] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      gen_q <= '0;
    end else if (hdr_push && !hdr_abandon && dirty_q[gen_q]) begin
      if (gen_found) begin
        gen_q <= gen_free;
      end else begin
        gen_q <= gen_spare;
      end
    end
  end

  // SEED MAP
  logic       wr_en;
  logic [9:0] wr_addr;
  logic [7:0] wr_data;
  logic [9:0] rd_addr;
  logic [7:0] rd_data;

  always_comb begin
    wr_addr = sc2_cell_q;
    wr_data = 8'd0;
    if (st2_valid_q) begin
      wr_addr = st2_cell_q;
      wr_data = new_word;
    end
    if (sweeping_q) begin
      wr_addr = sweep_addr_q;
      wr_data = 8'd0;
    end
  end

  // A read of the cell that a hit writes in the same cycle is not issued: its
  // word is forwarded or the scrub is cancelled, and the macro's data would
  // be undefined.
  logic rd_en;

  assign wr_en = sweeping_q | st2_valid_q | scrub_write;
  assign rd_addr = hit_push ? hit_cell : scrub_addr_q;
  assign rd_en = (hit_push | scrub_read) & ~(st2_valid_q & (st2_cell_q == rd_addr));

  rse_sram_1024x8 u_seed_map (
    .clk       (clk),
    .scan_mode (scan_mode),
    .wr_en     (wr_en),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_en     (rd_en),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data)
  );

  always_ff @(posedge clk) begin
    read_q <= rd_data;
  end

  // CLUSTER LIST
  // During the pair search entries 0 to 14 rotate by one per round, so that
  // every round finds its pairs in the same places.
  logic [4:0]  step_q;
  logic        rounds_a;
  logic        rounds_b;
  logic [MAX_CLUSTERS-1:0]      list_valid_q;
  logic [MAX_CLUSTERS-1:0][4:0] list_x_q;
  logic [MAX_CLUSTERS-1:0][4:0] list_y_q;
  logic [4:0]  list_count_q;
  logic        list_ovf_q;

  assign rounds_a = (step_q >= STEP_FIRST) & (step_q <= STEP_LAST);
  assign rounds_b = (step_q >= STEP_FIRST + 5'd2) & (step_q <= STEP_LAST + 5'd2);

  always_ff @(posedge clk) begin
    if (core_reset || hdr_push) begin
      list_valid_q <= '0;
      list_count_q <= '0;
      list_ovf_q <= 1'b0;
    end else if (rounds_a) begin
      list_valid_q <= {list_valid_q[15], list_valid_q[0], list_valid_q[14:1]};
    end else if (joined) begin
      if (list_count_q[4]) begin
        list_ovf_q <= 1'b1;
      end else begin
        list_valid_q[list_count_q[3:0]] <= 1'b1;
        list_count_q <= list_count_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rounds_a) begin
      list_x_q <= {list_x_q[15], list_x_q[0], list_x_q[14:1]};
      list_y_q <= {list_y_q[15], list_y_q[0], list_y_q[14:1]};
    end else if (joined && !list_count_q[4]) begin
      list_x_q[list_count_q[3:0]] <= st2_cell_q[4:0];
      list_y_q[list_count_q[3:0]] <= st2_cell_q[9:5];
    end
  end

  assign st_cluster_ovf = joined & list_count_q[4];

  // SEARCH STEPS
  // Trailer in T + 1, last join in T + 2, spans of round r in T + 3 + r,
  // distances in T + 4 + r, its loop step in T + 5 + r and the load in T + 20.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      step_q <= '0;
      seed_load <= 1'b0;
    end else begin
      if (trl_push) begin
        step_q <= 5'd1;
      end else if (step_q == STEP_LOAD) begin
        step_q <= '0;
      end else if (step_q != 5'd0) begin
        step_q <= step_q + 5'd1;
      end
      seed_load <= step_q == STEP_LOAD - 5'd1;
    end
  end

  // EVENT CONTEXT
  logic [10:0] d2_min_q;
  logic [10:0] d2_max_q;

  always_ff @(posedge clk) begin
    if (trl_push) begin
      pe_slot <= trl_slot;
      pe_hits <= trl_hits;
      pe_time <= trl_time;
      pe_tag <= ev_tag;
      pe_r_min <= trl_r_min;
      pe_bin_shift <= trl_bin_shift;
      pe_time_window <= trl_time_window;
      d2_min_q <= trl_d2_min;
      d2_max_q <= trl_d2_max;
    end
    if (step_q == STEP_FIRST) begin
      pe_cluster_ovf <= list_ovf_q;
    end
  end

  // PAIR DISTANCES
  // Round r pairs entry 15 with entry 0 and entry k with entry 15 - k of the
  // list rotated by r. The squares are registered before their sum.
  logic [PAIRS-1:0]      pair_exists_q;
  logic [PAIRS-1:0][9:0] square_x_q;
  logic [PAIRS-1:0][9:0] square_y_q;
  logic [PAIRS-1:0][5:0] pair_sx_q;
  logic [PAIRS-1:0][5:0] pair_sy_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < PAIRS; k++) begin
      int         first;
      int         second;
      logic [5:0] delta_x;
      logic [5:0] delta_y;
      logic [4:0] span_x;
      logic [4:0] span_y;
      first = (k == 0) ? 15 : k;
      second = (k == 0) ? 0 : 15 - k;
      delta_x = {1'b0, list_x_q[first]} - {1'b0, list_x_q[second]};
      delta_y = {1'b0, list_y_q[first]} - {1'b0, list_y_q[second]};
      span_x = delta_x[5] ? 5'(-delta_x) : delta_x[4:0];
      span_y = delta_y[5] ? 5'(-delta_y) : delta_y[4:0];
      pair_exists_q[k] <= list_valid_q[first] & list_valid_q[second];
      square_x_q[k] <= span_x * span_x;
      square_y_q[k] <= span_y * span_y;
      pair_sx_q[k] <= {1'b0, list_x_q[first]} + {1'b0, list_x_q[second]};
      pair_sy_q[k] <= {1'b0, list_y_q[first]} + {1'b0, list_y_q[second]};
    end
  end

  logic [PAIRS-1:0] pair_ok;

  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      logic [10:0] distance2;
      distance2 = {1'b0, square_x_q[k]} + {1'b0, square_y_q[k]};
      pair_ok[k] = pair_exists_q[k] & (distance2 >= d2_min_q) & (distance2 <= d2_max_q);
    end
  end

  logic [PAIRS-1:0]            cand_ok_q;
  logic [PAIRS-1:0][5:0]       cand_sx_q;
  logic [PAIRS-1:0][5:0]       cand_sy_q;
  logic [PAIRS-1:0][4:0]       cand_xh_q;    // (sx + 2) >> 2
  logic [PAIRS-1:0][4:0]       cand_xg_q;    // the same less one
  logic [PAIRS-1:0][4:0]       cand_yh_q;
  logic [PAIRS-1:0][4:0]       cand_yg_q;
  logic [PAIRS*PAIRS-1:0]      cand_close_q; // m * PAIRS + k, m < k, midpoints within 2

  logic [PAIRS-1:0][4:0] pair_xh;
  logic [PAIRS-1:0][4:0] pair_xg;
  logic [PAIRS-1:0][4:0] pair_yh;
  logic [PAIRS-1:0][4:0] pair_yg;

  always_comb begin
    for (int k = 0; k < PAIRS; k++) begin
      pair_xh[k] = 5'(({1'b0, pair_sx_q[k]} + 7'd2) >> 2);
      pair_xg[k] = pair_xh[k] - 5'd1;
      pair_yh[k] = 5'(({1'b0, pair_sy_q[k]} + 7'd2) >> 2);
      pair_yg[k] = pair_yh[k] - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PAIRS; k++) begin
      cand_ok_q[k] <= pair_ok[k];
      cand_sx_q[k] <= pair_sx_q[k];
      cand_sy_q[k] <= pair_sy_q[k];
      cand_xh_q[k] <= pair_xh[k];
      cand_xg_q[k] <= pair_xg[k];
      cand_yh_q[k] <= pair_yh[k];
      cand_yg_q[k] <= pair_yg[k];
      for (int m = 0; m < PAIRS; m++) begin
        if (m < k) begin
          cand_close_q[m*PAIRS+k] <= split_near(pair_xh[k], pair_xg[k], 2'(pair_sx_q[k]), pair_sx_q[m]) &
                                     split_near(pair_yh[k], pair_yg[k], 2'(pair_sy_q[k]), pair_sy_q[m]);
        end else begin
          cand_close_q[m*PAIRS+k] <= 1'b0;
        end
      end
    end
  end

  // PAIR SEARCH LOOP
  // One round per cycle: the candidates are checked against the kept list and
  // the used clusters, then against each other in order, and the survivors
  // are appended to the kept list.
  logic [LANES-1:0]       filled_q;
  logic [LANES-1:0][5:0]  kept_sx_q;
  logic [LANES-1:0][5:0]  kept_sy_q;
  logic [14:0]            used_q;      // entries 0 to 14 in this round's rotation
  logic                   used_last_q; // entry 15

  logic [PAIRS-1:0]       clear;
  logic [PAIRS-1:0]       keep;
  logic [LANES:0]         place [PAIRS+1];
  logic [14:0]            taken;

  always_comb begin
    logic [PAIRS-1:0] chosen;
    chosen = '0;
    for (int k = 0; k < PAIRS; k++) begin
      logic blocked;
      logic conflict;
      blocked = 1'b0;
      for (int e = 0; e < LANES; e++) begin
        blocked |= filled_q[e] &
                   split_near(cand_xh_q[k], cand_xg_q[k], 2'(cand_sx_q[k]), kept_sx_q[e]) &
                   split_near(cand_yh_q[k], cand_yg_q[k], 2'(cand_sy_q[k]), kept_sy_q[e]);
      end
      if (k == 0) begin
        clear[k] = ~used_last_q & ~used_q[0];
      end else begin
        clear[k] = ~used_q[k] & ~used_q[15-k];
      end
      conflict = 1'b0;
      for (int m = 0; m < k; m++) begin
        conflict |= chosen[m] & cand_close_q[m*PAIRS+k];
      end
      chosen[k] = cand_ok_q[k] & clear[k] & ~blocked & ~conflict;
    end
    keep = chosen;
  end

  // One-hot place of each candidate in the kept list; the top bit means full.
  always_comb begin
    place[0] = '0;
    place[0][0] = ~filled_q[0];
    for (int e = 1; e < LANES; e++) begin
      place[0][e] = filled_q[e-1] & ~filled_q[e];
    end
    place[0][LANES] = filled_q[LANES-1];
    for (int k = 0; k < PAIRS; k++) begin
      if (keep[k]) begin
        place[k+1] = {place[k][LANES] | place[k][LANES-1], place[k][LANES-2:0], 1'b0};
      end else begin
        place[k+1] = place[k];
      end
    end
  end

  always_comb begin
    taken = '0;
    taken[0] = keep[0];
    for (int k = 1; k < PAIRS; k++) begin
      taken[k] = taken[k] | keep[k];
      taken[15-k] = taken[15-k] | keep[k];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || step_q == STEP_FIRST + 5'd1) begin
      filled_q <= '0;
      used_q <= '0;
      used_last_q <= 1'b0;
    end else if (rounds_b) begin
      for (int e = 0; e < LANES; e++) begin
        for (int k = 0; k < PAIRS; k++) begin
          if (keep[k] && place[k][e]) begin
            filled_q[e] <= 1'b1;
          end
        end
      end
      used_q <= {used_q[0] | taken[0], used_q[14:1] | taken[14:1]};
      used_last_q <= used_last_q | keep[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rounds_b) begin
      for (int e = 0; e < LANES; e++) begin
        logic [5:0] entry_x;
        logic [5:0] entry_y;
        logic       written;
        entry_x = '0;
        entry_y = '0;
        written = 1'b0;
        for (int k = 0; k < PAIRS; k++) begin
          entry_x |= {6{keep[k] & place[k][e]}} & cand_sx_q[k];
          entry_y |= {6{keep[k] & place[k][e]}} & cand_sy_q[k];
          written |= keep[k] & place[k][e];
        end
        if (written) begin
          kept_sx_q[e] <= entry_x;
          kept_sy_q[e] <= entry_y;
        end
      end
    end
  end

  // SEEDS
  always_comb begin
    for (int e = 0; e < LANES; e++) begin
      seed_sx[6*e +: 6] = kept_sx_q[e];
      seed_sy[6*e +: 6] = kept_sy_q[e];
    end
  end

  assign seed_valid = filled_q;

endmodule
