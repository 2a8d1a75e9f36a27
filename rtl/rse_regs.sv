// Register block in the core clock domain, reached from the APB slave by a toggle handshake.
module rse_regs
  import rse_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset,
  input  logic                    cfg_reset,

  // APB requests, held in the APB domain while the toggle crosses
  input  logic                    req_toggle,
  input  logic [9:0]              req_addr,
  input  logic                    req_write,
  input  logic [31:0]             req_wdata,
  output logic                    ack_toggle,
  output logic [31:0]             ack_rdata,
  output logic                    clear_pending,

  input  logic                    pass_busy,
  input  logic                    sweep_done,
  input  logic                    lanes_swept,
  input  logic                    st_late,
  input  logic                    st_framing,
  input  logic                    st_hit_ovf,
  input  logic                    st_cluster_ovf,
  input  logic                    result_sent,

  output logic [10:0]             cfg_d2_min,
  output logic [10:0]             cfg_d2_max,
  output logic [3:0]              cfg_threshold,
  output logic [8:0]              cfg_r_min,
  output logic [1:0]              cfg_bin_shift,
  output logic [7:0]              cfg_time_window,
  output logic [TABLE_SIZE*8-1:0] cfg_table,
  output logic                    tag_load,
  output logic [15:0]             tag_value,
  input  logic [15:0]             tag_next
);

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_LATE_COUNT = 10'h003;
  localparam logic [9:0] ADDR_EVENTS = 10'h004;
  localparam logic [9:0] ADDR_TAG = 10'h005;
  localparam logic [9:0] ADDR_SEED = 10'h008;
  localparam logic [9:0] ADDR_LANE = 10'h009;
  localparam logic [9:0] ADDR_TABLE = 10'h100;
  localparam logic [7:0] REVISION = 8'h01;

  // HANDSHAKE
  // Reset by the APB reset alone, so an access that has started always ends.
  logic        req_sync;
  logic        req_seen_q;
  logic        busy_q;
  logic [9:0]  cmd_addr_q;
  logic        cmd_write_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] cmd_wdata_q;            // bit 27 has no register
  /* verilator lint_on UNUSEDSIGNAL */
  logic        clear_q;
  logic        apply_clear;
  logic        apply_write;
  logic        answer;
  logic [31:0] read_value;

  rse_sync u_req_sync (
    .clk   (clk),
    .reset (cfg_reset),
    .d     (req_toggle),
    .q     (req_sync)
  );

  assign apply_clear = clear_q & ~pass_busy;
  assign apply_write = busy_q & cmd_write_q & ~clear_q & ~pass_busy;
  assign answer = busy_q & ~clear_q & (~cmd_write_q | ~pass_busy);

  always_ff @(posedge clk) begin
    if (cfg_reset) begin
      req_seen_q <= 1'b0;
      busy_q <= 1'b0;
      ack_toggle <= 1'b0;
      clear_q <= 1'b1;
    end else begin
      if (!busy_q && req_sync != req_seen_q) begin
        req_seen_q <= req_sync;
        busy_q <= 1'b1;
      end
      if (answer) begin
        busy_q <= 1'b0;
        ack_toggle <= ~ack_toggle;
      end
      if (apply_clear) begin
        clear_q <= 1'b0;
      end
    end
  end

  // The request's fields have been stable since before its toggle.
  always_ff @(posedge clk) begin
    if (!busy_q && req_sync != req_seen_q) begin
      cmd_addr_q <= req_addr;
      cmd_write_q <= req_write;
      cmd_wdata_q <= req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      ack_rdata <= read_value;
    end
  end

  assign clear_pending = clear_q;

  // CONFIGURATION
  // The APB reset clears it like a write, outside an event's passes.
  logic [7:0] table_q [TABLE_SIZE];
  logic       table_hit;
  logic [6:0] table_index;

  assign table_hit = cmd_addr_q[9:8] == ADDR_TABLE[9:8] && cmd_addr_q[7:0] < 8'(TABLE_SIZE);
  assign table_index = cmd_addr_q[6:0];

  always_ff @(posedge clk) begin
    if (apply_clear) begin
      cfg_d2_min <= 11'd64;
      cfg_d2_max <= 11'd784;
      cfg_threshold <= 4'd2;
      cfg_r_min <= 9'd24;
      cfg_bin_shift <= 2'd1;
      cfg_time_window <= 8'd16;
    end else if (apply_write && cmd_addr_q == ADDR_SEED) begin
      cfg_d2_min <= cmd_wdata_q[10:0];
      cfg_d2_max <= cmd_wdata_q[26:16];
      cfg_threshold <= cmd_wdata_q[31:28];
    end else if (apply_write && cmd_addr_q == ADDR_LANE) begin
      cfg_r_min <= cmd_wdata_q[8:0];
      cfg_bin_shift <= cmd_wdata_q[13:12];
      cfg_time_window <= cmd_wdata_q[23:16];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TABLE_SIZE; i++) begin
      if (apply_clear) begin
        table_q[i] <= 8'd4;
      end else if (apply_write && table_hit && table_index == 7'(i)) begin
        table_q[i] <= cmd_wdata_q[7:0];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < TABLE_SIZE; i++) begin
      cfg_table[8*i +: 8] = table_q[i];
    end
  end

  assign tag_load = apply_write & (cmd_addr_q == ADDR_TAG);
  assign tag_value = cmd_wdata_q[15:0];

  // STATUS AND COUNTERS
  // A set pulse wins over a clear in the same cycle.
  logic [3:0]  sticky_q;
  logic [3:0]  sticky_set;
  logic [15:0] late_count_q;
  logic [15:0] events_q;
  logic        late_add;

  assign sticky_set = {st_cluster_ovf, st_hit_ovf, st_framing, st_late};
  assign late_add = st_late & (late_count_q != 16'hffff);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sticky_q <= '0;
      late_count_q <= '0;
      events_q <= '0;
    end else begin
      if (apply_write && cmd_addr_q == ADDR_STATUS) begin
        sticky_q <= (sticky_q & ~cmd_wdata_q[3:0]) | sticky_set;
      end else begin
        sticky_q <= sticky_q | sticky_set;
      end
      if (apply_write && cmd_addr_q == ADDR_LATE_COUNT) begin
        late_count_q <= {15'd0, st_late};
      end else if (late_add) begin
        late_count_q <= late_count_q + 16'd1;
      end
      if (result_sent) begin
        events_q <= events_q + 16'd1;
      end
    end
  end

  // READ
  // The table is read by index through a tree of multiplexers; entries past its end read 0.
  logic [7:0] table_padded [128];
  logic [7:0] table_read;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      table_padded[i] = i < TABLE_SIZE ? table_q[i] : 8'd0;
    end
    table_read = table_padded[table_index];
  end

  always_comb begin
    read_value = '0;
    if (table_hit) begin
      read_value[7:0] = table_read;
    end
    case (cmd_addr_q)
      ADDR_ID: read_value = {16'h5253, 8'(LANES), REVISION};
      ADDR_STATUS: read_value = {23'd0, sweep_done & lanes_swept, 4'd0, sticky_q};
      ADDR_LATE_COUNT: read_value = {16'd0, late_count_q};
      ADDR_EVENTS: read_value = {16'd0, events_q};
      ADDR_TAG: read_value = {16'd0, tag_next};
      ADDR_SEED: read_value = {cfg_threshold, 1'b0, cfg_d2_max, 5'd0, cfg_d2_min};
      ADDR_LANE: read_value = {8'd0, cfg_time_window, 2'd0, cfg_bin_shift, 3'd0, cfg_r_min};
      default: ;  // CONTROL reads 0
    endcase
  end

endmodule
