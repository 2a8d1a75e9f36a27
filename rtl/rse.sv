// Ring-search engine of the RICH Level-1 trigger.
module rse
  import rse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [31:0] hit_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // RESETS
  logic core_reset;
  logic cfg_reset;
  logic apb_reset;

  rse_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  rse_reset_sync u_cfg_reset_sync (
    .clk       (clk),
    .reset_n   (presetn),
    .scan_mode (scan_mode),
    .reset     (cfg_reset)
  );

  rse_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .reset_n   (presetn),
    .scan_mode (scan_mode),
    .reset     (apb_reset)
  );

  // INGEST
  logic        sweep_done;
  logic        lanes_swept;
  logic        res_pending;

  logic [10:0] cfg_d2_min;
  logic [10:0] cfg_d2_max;
  logic [3:0]  cfg_threshold;
  logic [8:0]  cfg_r_min;
  logic [1:0]  cfg_bin_shift;
  logic [7:0]  cfg_time_window;
  logic [TABLE_SIZE*8-1:0] cfg_table;
  logic        tag_load;
  logic [15:0] tag_value;
  logic [15:0] tag_next;

  logic        hdr_push;
  logic        hdr_abandon;
  logic        hit_push;
  logic [4:0]  hit_cell_x;
  logic [4:0]  hit_cell_y;
  logic [15:0] ev_tag;
  logic [3:0]  ev_threshold;

  logic        trl_push;
  logic [15:0] trl_number;
  logic [7:0]  trl_time;
  logic [6:0]  trl_hits;
  logic [1:0]  trl_slot;
  logic        trl_hit_ovf;
  logic        trl_framing;
  logic [10:0] trl_d2_min;
  logic [10:0] trl_d2_max;
  logic [8:0]  trl_r_min;
  logic [1:0]  trl_bin_shift;
  logic [7:0]  trl_time_window;

  logic        hl_rd_en;
  logic [7:0]  hl_rd_addr;
  logic [31:0] hl_rd_data;

  logic        st_framing;
  logic        st_hit_ovf;

  rse_ingest u_ingest (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_mode       (scan_mode),
    .hit_valid       (hit_valid),
    .hit_ready       (hit_ready),
    .hit_data        (hit_data),
    .sweep_done      (sweep_done),
    .lanes_swept     (lanes_swept),
    .res_pending     (res_pending),
    .cfg_d2_min      (cfg_d2_min),
    .cfg_d2_max      (cfg_d2_max),
    .cfg_threshold   (cfg_threshold),
    .cfg_r_min       (cfg_r_min),
    .cfg_bin_shift   (cfg_bin_shift),
    .cfg_time_window (cfg_time_window),
    .tag_load        (tag_load),
    .tag_value       (tag_value),
    .tag_next        (tag_next),
    .hdr_push        (hdr_push),
    .hdr_abandon     (hdr_abandon),
    .hit_push        (hit_push),
    .hit_cell_x      (hit_cell_x),
    .hit_cell_y      (hit_cell_y),
    .ev_tag          (ev_tag),
    .ev_threshold    (ev_threshold),
    .trl_push        (trl_push),
    .trl_number      (trl_number),
    .trl_time        (trl_time),
    .trl_hits        (trl_hits),
    .trl_slot        (trl_slot),
    .trl_hit_ovf     (trl_hit_ovf),
    .trl_framing     (trl_framing),
    .trl_d2_min      (trl_d2_min),
    .trl_d2_max      (trl_d2_max),
    .trl_r_min       (trl_r_min),
    .trl_bin_shift   (trl_bin_shift),
    .trl_time_window (trl_time_window),
    .hl_rd_en        (hl_rd_en),
    .hl_rd_addr      (hl_rd_addr),
    .hl_rd_data      (hl_rd_data),
    .st_framing      (st_framing),
    .st_hit_ovf      (st_hit_ovf)
  );

  // SEED UNIT
  logic                 seed_load;
  logic [LANES-1:0]     seed_valid;
  logic [6*LANES-1:0]   seed_sx;
  logic [6*LANES-1:0]   seed_sy;
  logic [1:0]           pe_slot;
  logic [6:0]           pe_hits;
  logic [7:0]           pe_time;
  logic [15:0]          pe_tag;
  logic [8:0]           pe_r_min;
  logic [1:0]           pe_bin_shift;
  logic [7:0]           pe_time_window;
  logic                 pe_cluster_ovf;
  logic                 st_cluster_ovf;

  rse_seed u_seed (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_mode       (scan_mode),
    .hdr_push        (hdr_push),
    .hdr_abandon     (hdr_abandon),
    .hit_push        (hit_push),
    .hit_cell_x      (hit_cell_x),
    .hit_cell_y      (hit_cell_y),
    .ev_tag          (ev_tag),
    .ev_threshold    (ev_threshold),
    .trl_push        (trl_push),
    .trl_time        (trl_time),
    .trl_hits        (trl_hits),
    .trl_slot        (trl_slot),
    .trl_d2_min      (trl_d2_min),
    .trl_d2_max      (trl_d2_max),
    .trl_r_min       (trl_r_min),
    .trl_bin_shift   (trl_bin_shift),
    .trl_time_window (trl_time_window),
    .seed_load       (seed_load),
    .seed_valid      (seed_valid),
    .seed_sx         (seed_sx),
    .seed_sy         (seed_sy),
    .pe_slot         (pe_slot),
    .pe_hits         (pe_hits),
    .pe_time         (pe_time),
    .pe_tag          (pe_tag),
    .pe_r_min        (pe_r_min),
    .pe_bin_shift    (pe_bin_shift),
    .pe_time_window  (pe_time_window),
    .pe_cluster_ovf  (pe_cluster_ovf),
    .sweep_done      (sweep_done),
    .st_cluster_ovf  (st_cluster_ovf)
  );

  // PASS ENGINE
  logic        pass_busy;
  logic        dec_done;
  logic [2:0]  dec_ring_count;
  logic [1:0]  dec_end_reason;
  logic [99:0] dec_rings;

  rse_engine u_engine (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .seed_load      (seed_load),
    .seed_valid     (seed_valid),
    .seed_sx        (seed_sx),
    .seed_sy        (seed_sy),
    .pe_slot        (pe_slot),
    .pe_hits        (pe_hits),
    .pe_time        (pe_time),
    .pe_tag         (pe_tag),
    .pe_r_min       (pe_r_min),
    .pe_bin_shift   (pe_bin_shift),
    .pe_time_window (pe_time_window),
    .cfg_table      (cfg_table),
    .hl_rd_en       (hl_rd_en),
    .hl_rd_addr     (hl_rd_addr),
    .hl_rd_data     (hl_rd_data),
    .pass_busy      (pass_busy),
    .lanes_swept    (lanes_swept),
    .dec_done       (dec_done),
    .dec_ring_count (dec_ring_count),
    .dec_end_reason (dec_end_reason),
    .dec_rings      (dec_rings)
  );

  // RESULT
  logic result_sent;
  logic st_late;

  rse_result u_result (
    .clk            (clk),
    .core_reset     (core_reset),
    .trl_push       (trl_push),
    .trl_number     (trl_number),
    .trl_hit_ovf    (trl_hit_ovf),
    .trl_framing    (trl_framing),
    .pe_cluster_ovf (pe_cluster_ovf),
    .dec_done       (dec_done),
    .dec_ring_count (dec_ring_count),
    .dec_end_reason (dec_end_reason),
    .dec_rings      (dec_rings),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_pending    (res_pending),
    .result_sent    (result_sent),
    .st_late        (st_late)
  );

  // REGISTERS
  logic        req_toggle;
  logic [9:0]  req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        clear_pending;

  rse_apb u_apb (
    .pclk          (pclk),
    .apb_reset     (apb_reset),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .req_toggle    (req_toggle),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack_toggle    (ack_toggle),
    .ack_rdata     (ack_rdata),
    .core_reset    (core_reset),
    .clear_pending (clear_pending)
  );

  rse_regs u_regs (
    .clk             (clk),
    .core_reset      (core_reset),
    .cfg_reset       (cfg_reset),
    .req_toggle      (req_toggle),
    .req_addr        (req_addr),
    .req_write       (req_write),
    .req_wdata       (req_wdata),
    .ack_toggle      (ack_toggle),
    .ack_rdata       (ack_rdata),
    .clear_pending   (clear_pending),
    .pass_busy       (pass_busy),
    .sweep_done      (sweep_done),
    .lanes_swept     (lanes_swept),
    .st_late         (st_late),
    .st_framing      (st_framing),
    .st_hit_ovf      (st_hit_ovf),
    .st_cluster_ovf  (st_cluster_ovf),
    .result_sent     (result_sent),
    .cfg_d2_min      (cfg_d2_min),
    .cfg_d2_max      (cfg_d2_max),
    .cfg_threshold   (cfg_threshold),
    .cfg_r_min       (cfg_r_min),
    .cfg_bin_shift   (cfg_bin_shift),
    .cfg_time_window (cfg_time_window),
    .cfg_table       (cfg_table),
    .tag_load        (tag_load),
    .tag_value       (tag_value),
    .tag_next        (tag_next)
  );

  // SCAN
  // The chains are stitched after placement; until then the outputs are tied low.
  logic unused_scan;

  assign scan_out = '0;
  assign unused_scan = ^scan_in;

endmodule
