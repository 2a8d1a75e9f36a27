// Hit port with the admission rule, event framing and the hit list.
module rse_ingest
  import rse_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_mode,

  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [31:0] hit_data,

  input  logic        sweep_done,
  input  logic        lanes_swept,
  input  logic        res_pending,

  input  logic [10:0] cfg_d2_min,
  input  logic [10:0] cfg_d2_max,
  input  logic [3:0]  cfg_threshold,
  input  logic [8:0]  cfg_r_min,
  input  logic [1:0]  cfg_bin_shift,
  input  logic [7:0]  cfg_time_window,
  input  logic        tag_load,
  input  logic [15:0] tag_value,
  output logic [15:0] tag_next,

  output logic        hdr_push,
  output logic        hdr_abandon,
  output logic        hit_push,
  output logic [4:0]  hit_cell_x,
  output logic [4:0]  hit_cell_y,
  output logic [15:0] ev_tag,
  output logic [3:0]  ev_threshold,

  output logic        trl_push,
  output logic [15:0] trl_number,
  output logic [7:0]  trl_time,
  output logic [6:0]  trl_hits,
  output logic [1:0]  trl_slot,
  output logic        trl_hit_ovf,
  output logic        trl_framing,
  output logic [10:0] trl_d2_min,
  output logic [10:0] trl_d2_max,
  output logic [8:0]  trl_r_min,
  output logic [1:0]  trl_bin_shift,
  output logic [7:0]  trl_time_window,

  input  logic        hl_rd_en,
  input  logic [7:0]  hl_rd_addr,
  output logic [31:0] hl_rd_data,

  output logic        st_framing,
  output logic        st_hit_ovf
);

  localparam logic [1:0] KIND_HIT = 2'b00;
  localparam logic [1:0] KIND_HEADER = 2'b01;
  localparam logic [1:0] KIND_TRAILER = 2'b10;
  localparam logic [1:0] KIND_INVALID = 2'b11;
  localparam logic [4:0] QUIET_CYCLES = 5'd19;             // after the trailer's own cycle
  localparam logic [8:0] WINDOW_AGE = 9'(INTERVAL - 1);   // age seen one cycle ahead

  logic        ready_q;
  logic        ready_d;
  logic        accept;
  logic        offer_header;
  logic        offer_trailer;
  logic        window_next;
  logic        open_next;
  logic        abandon_next;
  logic [4:0]  quiet_q;
  logic [8:0]  age_q;

  logic        take_q;
  logic [31:0] word_q;
  logic        is_hit;
  logic        is_header;
  logic        is_trailer;
  logic        is_invalid;

  logic        open_q;
  logic [6:0]  count_q;
  logic        overflow_q;
  logic        framing_q;
  logic [1:0]  slot_q;
  logic [15:0] number_q;
  logic [7:0]  time_q;
  logic [15:0] tag_q;
  logic [15:0] lane_tag_q;

  logic        full;
  logic        store;
  logic        overflow_hit;
  logic        stray;
  logic        abandon;
  logic        close;

  // ADMISSION
  assign offer_header = hit_data[31:30] == KIND_HEADER;
  assign offer_trailer = hit_data[31:30] == KIND_TRAILER;
  assign accept = hit_valid & ready_q;
  assign window_next = (age_q == WINDOW_AGE) & ~res_pending;

  // A header taken while an event is open starts a sweep of the seed map, which
  // the seed unit reports from the second cycle after the header on.
  assign open_next = is_header | (open_q & ~close);
  assign abandon_next = accept & offer_header & open_next;

  // Rules in reverse order, so that the earlier rule has the last word.
  always_comb begin
    ready_d = window_next | (~ready_q & hit_valid & ~offer_trailer);
    if (quiet_q != 5'd0 || (accept && offer_trailer)) begin
      ready_d = 1'b0;
    end
    if (!(sweep_done && lanes_swept) || abandon_next || abandon) begin
      ready_d = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_q <= 1'b0;
      quiet_q <= '0;
      age_q <= WINDOW_AGE;
    end else begin
      ready_q <= ready_d;
      if (accept && offer_trailer) begin
        quiet_q <= QUIET_CYCLES;
      end else if (quiet_q != 5'd0) begin
        quiet_q <= quiet_q - 5'd1;
      end
      if (close) begin
        age_q <= 9'd2;
      end else if (age_q != WINDOW_AGE) begin
        age_q <= age_q + 9'd1;
      end
    end
  end

  assign hit_ready = ready_q;

  // PORT REGISTER
  always_ff @(posedge clk) begin
    word_q <= hit_data;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      take_q <= 1'b0;
    end else begin
      take_q <= accept;
    end
  end

  // The tag advances at each trailer that closes an event, so an abandoned
  // event and the one that replaces it share a tag. Tag and configuration are
  // copied at the header's port cycle, so that a register write applied in that
  // cycle is not yet seen.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag_q <= '0;
    end else if (tag_load) begin
      tag_q <= tag_value;
    end else if (close) begin
      tag_q <= tag_q + 16'd1;
    end
  end

  // The lanes mark their words with a tag of their own. It advances like TAG, but no
  // register write loads it, so a lane word can match again only 65,536 events later.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane_tag_q <= '0;
    end else if (close) begin
      lane_tag_q <= lane_tag_q + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && offer_header) begin
      ev_tag <= lane_tag_q;
      ev_threshold <= cfg_threshold;
      trl_d2_min <= cfg_d2_min;
      trl_d2_max <= cfg_d2_max;
      trl_r_min <= cfg_r_min;
      trl_bin_shift <= cfg_bin_shift;
      trl_time_window <= cfg_time_window;
    end
  end

  assign tag_next = tag_q;

  // FRAMING
  assign is_hit = take_q & (word_q[31:30] == KIND_HIT);
  assign is_header = take_q & (word_q[31:30] == KIND_HEADER);
  assign is_trailer = take_q & (word_q[31:30] == KIND_TRAILER);
  assign is_invalid = take_q & (word_q[31:30] == KIND_INVALID);

  assign full = count_q == 7'(MAX_HITS);
  assign store = is_hit & open_q & ~full;
  assign overflow_hit = is_hit & open_q & full;
  assign stray = ((is_hit | is_trailer) & ~open_q) | is_invalid;
  assign abandon = is_header & open_q;
  assign close = is_trailer & open_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      open_q <= 1'b0;
      framing_q <= 1'b0;
      slot_q <= '0;
    end else begin
      if (is_header) begin
        open_q <= 1'b1;
      end else if (close) begin
        open_q <= 1'b0;
      end
      if (stray || abandon) begin
        framing_q <= 1'b1;
      end else if (close) begin
        framing_q <= 1'b0;
      end
      if (close) begin
        slot_q <= slot_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (is_header) begin
      number_q <= word_q[29:14];
      time_q <= word_q[13:6];
      count_q <= '0;
      overflow_q <= 1'b0;
    end else begin
      if (store) begin
        count_q <= count_q + 7'd1;
      end
      if (overflow_hit) begin
        overflow_q <= 1'b1;
      end
    end
  end

  assign hdr_push = is_header;
  assign hdr_abandon = abandon;
  assign hit_push = store;
  assign hit_cell_x = word_q[29:25];
  assign hit_cell_y = word_q[21:17];

  assign trl_push = close;
  assign trl_number = number_q;
  assign trl_time = time_q;
  assign trl_hits = count_q;
  assign trl_slot = slot_q;
  assign trl_hit_ovf = overflow_q;
  assign trl_framing = framing_q;

  assign st_framing = stray | abandon;
  assign st_hit_ovf = overflow_hit;

  // HIT LIST
  rse_sram_256x32 u_hit_list (
    .clk       (clk),
    .scan_mode (scan_mode),
    .wr_en     (store),
    .wr_addr   ({slot_q, count_q[5:0]}),
    .wr_data   (word_q),
    .rd_en     (hl_rd_en),
    .rd_addr   (hl_rd_addr),
    .rd_data   (hl_rd_data)
  );

endmodule
