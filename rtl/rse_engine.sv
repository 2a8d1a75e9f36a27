// Pass engine: issue loop, candidate lanes and decision unit.
module rse_engine
  import rse_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    scan_mode,
  input  logic                    scan_en,

  input  logic                    seed_load,
  input  logic [LANES-1:0]        seed_valid,
  input  logic [6*LANES-1:0]      seed_sx,
  input  logic [6*LANES-1:0]      seed_sy,
  input  logic [1:0]              pe_slot,
  input  logic [6:0]              pe_hits,
  input  logic [7:0]              pe_time,
  input  logic [15:0]             pe_tag,
  input  logic [8:0]              pe_r_min,
  input  logic [1:0]              pe_bin_shift,
  input  logic [7:0]              pe_time_window,
  input  logic [TABLE_SIZE*8-1:0] cfg_table,

  output logic                    hl_rd_en,
  output logic [7:0]              hl_rd_addr,
  input  logic [31:0]             hl_rd_data,

  output logic                    pass_busy,
  output logic                    lanes_swept,
  output logic                    dec_done,
  output logic [2:0]              dec_ring_count,
  output logic [1:0]              dec_end_reason,
  output logic [99:0]             dec_rings
);

  // PIPELINE ALIGNMENT
  // A hit issued in cycle 0 reaches the lanes' bin registers at the end of
  // cycle 9, its removal flag is gathered at the end of cycle 10 and its
  // increment updates the peak at the end of cycle 12.
  localparam int REMOVE_DELAY = 11;
  localparam int GATHER_DELAY = 12;

  logic                   event_busy;
  logic                   pass_start;
  logic [1:0]             pass_index;
  logic [LANES-1:0]       lane_counting;
  logic [LANES-1:0]       lane_filtering;
  logic [5:0]             filter_bin;
  logic                   hit_removed;
  logic                   issue_done;

  logic                   hit_valid;
  logic [7:0]             hit_x;
  logic [7:0]             hit_y;
  logic                   hit_in_time;

  logic [LANES-1:0]       lane_remove;
  logic [8*LANES-1:0]     lane_peak_count;
  logic [7*LANES-1:0]     lane_peak_in_time;
  logic [6*LANES-1:0]     lane_peak_bin;
  logic [LANES-1:0]       lane_swept;

  rse_issue #(
    .REMOVE_DELAY (REMOVE_DELAY)
  ) u_issue (
    .clk            (clk),
    .core_reset     (core_reset),
    .seed_load      (seed_load),
    .pe_slot        (pe_slot),
    .pe_hits        (pe_hits),
    .pe_time        (pe_time),
    .pe_time_window (pe_time_window),
    .event_busy     (event_busy),
    .pass_start     (pass_start),
    .hit_removed    (hit_removed),
    .issue_done     (issue_done),
    .hl_rd_en       (hl_rd_en),
    .hl_rd_addr     (hl_rd_addr),
    .hl_rd_data     (hl_rd_data),
    .hit_valid      (hit_valid),
    .hit_x          (hit_x),
    .hit_y          (hit_y),
    .hit_in_time    (hit_in_time)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    rse_lane u_lane (
      .clk          (clk),
      .core_reset   (core_reset),
      .scan_mode    (scan_mode),
      .scan_en      (scan_en),
      .seed_load    (seed_load),
      .seed_sx      (seed_sx[6*k +: 6]),
      .seed_sy      (seed_sy[6*k +: 6]),
      .event_tag    (pe_tag),
      .r_min        (pe_r_min),
      .bin_shift    (pe_bin_shift),
      .pass_start   (pass_start),
      .pass_index   (pass_index),
      .counting     (lane_counting[k]),
      .filtering    (lane_filtering[k]),
      .filter_bin   (filter_bin),
      .hit_removed  (hit_removed),
      .hit_valid    (hit_valid),
      .hit_x        (hit_x),
      .hit_y        (hit_y),
      .hit_in_time  (hit_in_time),
      .remove       (lane_remove[k]),
      .peak_count   (lane_peak_count[8*k +: 8]),
      .peak_in_time (lane_peak_in_time[7*k +: 7]),
      .peak_bin     (lane_peak_bin[6*k +: 6]),
      .swept        (lane_swept[k])
    );
  end

  rse_decide #(
    .GATHER_DELAY (GATHER_DELAY)
  ) u_decide (
    .clk               (clk),
    .core_reset        (core_reset),
    .seed_load         (seed_load),
    .seed_valid        (seed_valid),
    .seed_sx           (seed_sx),
    .seed_sy           (seed_sy),
    .pe_hits           (pe_hits),
    .cfg_table         (cfg_table),
    .issue_done        (issue_done),
    .lane_remove       (lane_remove),
    .lane_peak_count   (lane_peak_count),
    .lane_peak_in_time (lane_peak_in_time),
    .lane_peak_bin     (lane_peak_bin),
    .lane_swept        (lane_swept),
    .event_busy        (event_busy),
    .pass_start        (pass_start),
    .pass_index        (pass_index),
    .lane_counting     (lane_counting),
    .lane_filtering    (lane_filtering),
    .filter_bin        (filter_bin),
    .hit_removed       (hit_removed),
    .pass_busy         (pass_busy),
    .lanes_swept       (lanes_swept),
    .dec_done          (dec_done),
    .dec_ring_count    (dec_ring_count),
    .dec_end_reason    (dec_end_reason),
    .dec_rings         (dec_rings)
  );

endmodule
