// Candidate lane that histograms the radius of every broadcast hit around its seed centre.
module rse_lane (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        seed_load,
  input  logic [5:0]  seed_sx,
  input  logic [5:0]  seed_sy,
  input  logic [15:0] event_tag,
  input  logic [8:0]  r_min,
  input  logic [1:0]  bin_shift,

  input  logic        pass_start,
  input  logic [1:0]  pass_index,
  input  logic        counting,       // seeded candidate in this pass
  input  logic        filtering,      // removal filter in this pass
  input  logic [5:0]  filter_bin,
  input  logic        hit_removed,

  input  logic        hit_valid,
  input  logic [7:0]  hit_x,
  input  logic [7:0]  hit_y,
  input  logic        hit_in_time,    // one cycle after its x and y

  output logic        remove,
  output logic [7:0]  peak_count,
  output logic [6:0]  peak_in_time,
  output logic [5:0]  peak_bin,
  output logic        swept
);

  // Both squares are summed in one adder tree. Each square is folded, so a
  // product of two different bits appears once at twice its weight.
  function automatic logic [16:0] sum_of_squares(input logic [7:0] a, input logic [7:0] b);
    logic [16:0] row [16];
    for (int i = 0; i < 8; i++) begin
      row[i] = '0;
      row[i+8] = '0;
      row[i][2*i] = a[i];
      row[i+8][2*i] = b[i];
      for (int j = i + 1; j < 8; j++) begin
        row[i][i+j+1] = a[i] & a[j];
        row[i+8][i+j+1] = b[i] & b[j];
      end
    end
    sum_of_squares = '0;
    for (int i = 0; i < 16; i++) begin
      sum_of_squares = sum_of_squares + row[i];
    end
  endfunction

  logic        lane_clk;
  logic        gate_enable;
  logic        sweeping;
  logic        scrubbing;
  logic        clearing;
  logic [7:0]  clear_address;

  logic [5:0]  centre_x;              // centre in units of four pixels
  logic [5:0]  centre_y;
  logic [8:0]  radius_min;
  logic [1:0]  shift;

  logic        in_valid;
  logic [7:0]  in_x;
  logic [7:0]  in_y;
  logic [8:0]  forward_x;
  logic [8:0]  forward_y;
  logic [7:0]  backward_x;
  logic [7:0]  backward_y;

  logic        delta_valid;
  logic        delta_in_time;
  logic [7:0]  delta_x;
  logic [7:0]  delta_y;

  logic        radius2_valid;
  logic        radius2_in_time;
  logic [16:0] radius2;

  logic [3:0]  root_valid;
  logic [3:0]  root_in_time;
  logic [8:0]  radius;

  logic [9:0]  offset;
  logic [8:0]  scaled;
  logic        in_range;

  logic        read_valid;
  logic        read_in_time;
  logic [5:0]  read_bin;
  logic [31:0] read_data;

  logic        fetch_valid;
  logic        fetch_in_time;
  logic [5:0]  fetch_bin;

  logic        stored_match;
  logic [7:0]  stored_count;
  logic [7:0]  stored_in_time;

  logic        base_valid;
  logic        base_in_time;
  logic [5:0]  base_bin;
  logic        follows_written;     // same bin as the previous hit
  logic        follows_older;       // same bin as the hit before that
  logic [7:0]  current_count;
  logic [7:0]  current_in_time;

  logic [7:0]  weight;
  logic [7:0]  updated_count;
  logic [7:0]  updated_in_time;

  logic        written_valid;
  logic [5:0]  written_bin;
  logic [7:0]  written_count;
  logic [7:0]  written_in_time;

  logic [7:0]  older_count;
  logic [7:0]  older_in_time;

  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  // CLOCK GATE
  // The gate also opens during a core reset, because every flop of the lane
  // is on the gated clock and needs edges to take its synchronous reset.
  assign gate_enable = core_reset | sweeping | scrubbing | seed_load | counting | filtering;

  rse_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  // SWEEP AND SCRUB
  // One counter walks the memory: all 256 words after a core reset, then one
  // word at every seed load.
  always_ff @(posedge lane_clk) begin
    if (core_reset) begin
      sweeping <= 1'b1;
      scrubbing <= 1'b0;
      clear_address <= '0;
    end else begin
      scrubbing <= seed_load;
      if (clearing) begin
        clear_address <= clear_address + 8'd1;
      end
      if (sweeping && clear_address == 8'hff) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign clearing = sweeping | scrubbing;
  assign swept = ~sweeping;

  // EVENT SETUP
  always_ff @(posedge lane_clk) begin
    if (seed_load) begin
      centre_x <= seed_sx + 6'd1;
      centre_y <= seed_sy + 6'd1;
      radius_min <= r_min;
      shift <= bin_shift;
    end
  end

  // VALID PIPELINE
  always_ff @(posedge lane_clk) begin
    if (core_reset) begin
      in_valid <= 1'b0;
      delta_valid <= 1'b0;
      radius2_valid <= 1'b0;
      root_valid <= '0;
      read_valid <= 1'b0;
      remove <= 1'b0;
      fetch_valid <= 1'b0;
      base_valid <= 1'b0;
      written_valid <= 1'b0;
      follows_written <= 1'b0;
      follows_older <= 1'b0;
    end else begin
      in_valid <= hit_valid & (counting | filtering);
      delta_valid <= in_valid;
      radius2_valid <= delta_valid;
      root_valid <= {root_valid[2:0], radius2_valid};
      read_valid <= root_valid[3] & in_range & counting;
      remove <= root_valid[3] & in_range & filtering & (scaled[5:0] == filter_bin);
      fetch_valid <= read_valid;
      base_valid <= fetch_valid & ~hit_removed;
      written_valid <= base_valid;
      follows_written <= base_valid & (base_bin == fetch_bin);
      follows_older <= written_valid & (written_bin == fetch_bin);
    end
  end

  // BROADCAST INPUT
  always_ff @(posedge lane_clk) begin
    in_x <= hit_x;
    in_y <= hit_y;
  end

  // DISTANCE FROM THE CENTRE
  assign forward_x = {1'b0, in_x} - {1'b0, centre_x, 2'b00};
  assign forward_y = {1'b0, in_y} - {1'b0, centre_y, 2'b00};
  assign backward_x = {centre_x, 2'b00} - in_x;
  assign backward_y = {centre_y, 2'b00} - in_y;

  always_ff @(posedge lane_clk) begin
    delta_x <= forward_x[8] ? backward_x : forward_x[7:0];
    delta_y <= forward_y[8] ? backward_y : forward_y[7:0];
    delta_in_time <= hit_in_time;
  end

  // RADIUS SQUARED
  always_ff @(posedge lane_clk) begin
    radius2 <= sum_of_squares(delta_x, delta_y);
    radius2_in_time <= delta_in_time;
  end

  // RADIUS
  rse_isqrt u_root (
    .clk   (lane_clk),
    .value (radius2),
    .root  (radius)
  );

  always_ff @(posedge lane_clk) begin
    root_in_time <= {root_in_time[2:0], radius2_in_time};
  end

  // BIN
  assign offset = {1'b0, radius} - {1'b0, radius_min};
  assign scaled = offset[8:0] >> shift;
  assign in_range = ~offset[9] & (scaled[8:6] == 3'b000);

  always_ff @(posedge lane_clk) begin
    read_bin <= scaled[5:0];
    read_in_time <= root_in_time[3];
  end

  // HISTOGRAM MEMORY
  rse_sram_256x32 u_hist (
    .clk       (lane_clk),
    .scan_mode (scan_mode),
    .wr_en     (write_enable),
    .wr_addr   (write_address),
    .wr_data   (write_data),
    .rd_en     (read_valid),
    .rd_addr   ({pass_index, read_bin}),
    .rd_data   (read_data)
  );

  always_ff @(posedge lane_clk) begin
    fetch_bin <= read_bin;
    fetch_in_time <= read_in_time;
  end

  // STORED WORD
  // Only the tag compare follows the read data, which arrive late in the cycle.
  always_ff @(posedge lane_clk) begin
    stored_match <= read_data[15:0] == event_tag;
    stored_count <= read_data[31:24];
    stored_in_time <= read_data[23:16];
    base_bin <= fetch_bin;
    base_in_time <= fetch_in_time;
  end

  // FORWARDING
  // The two previous hits have not reached the memory when this hit's read is
  // sampled, so their counts are taken from the pipeline instead. The bin
  // matches are registered a cycle early, against the stages one step back.
  always_comb begin
    if (follows_written) begin
      current_count = written_count;
      current_in_time = written_in_time;
    end else if (follows_older) begin
      current_count = older_count;
      current_in_time = older_in_time;
    end else if (stored_match) begin
      current_count = stored_count;
      current_in_time = stored_in_time;
    end else begin
      current_count = '0;
      current_in_time = '0;
    end
  end

  // INCREMENT
  assign weight = 8'd1;
  assign updated_count = current_count + weight;
  assign updated_in_time = current_in_time + {7'd0, base_in_time};

  always_ff @(posedge lane_clk) begin
    written_bin <= base_bin;
    written_count <= updated_count;
    written_in_time <= updated_in_time;
    older_count <= written_count;
    older_in_time <= written_in_time;
  end

  // WRITE PORT
  assign write_enable = clearing | base_valid;
  assign write_address = clearing ? clear_address : {pass_index, base_bin};
  assign write_data = clearing ? 32'd0 : {updated_count, updated_in_time, event_tag};

  // RUNNING PEAK
  always_ff @(posedge lane_clk) begin
    if (seed_load || pass_start) begin
      peak_count <= '0;
      peak_in_time <= '0;
      peak_bin <= '0;
    end else if (base_valid && updated_count > peak_count) begin
      peak_count <= updated_count;
      peak_in_time <= updated_in_time[6:0];
      peak_bin <= base_bin;
    end
  end

endmodule
