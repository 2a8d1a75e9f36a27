diff -ruN a/rtl/rse.sv b/rtl/rse.sv
--- a/rtl/rse.sv
+++ b/rtl/rse.sv
@@ -68,6 +68,7 @@
   logic [1:0]  cfg_bin_shift;
   logic [7:0]  cfg_time_window;
   logic [TABLE_SIZE*8-1:0] cfg_table;
+  logic        cfg_in_time_weight;
   logic        tag_load;
   logic [15:0] tag_value;
   logic [15:0] tag_next;
@@ -220,6 +221,7 @@
     .pe_bin_shift   (pe_bin_shift),
     .pe_time_window (pe_time_window),
     .cfg_table      (cfg_table),
+    .cfg_in_time_weight (cfg_in_time_weight),
     .hl_rd_en       (hl_rd_en),
     .hl_rd_addr     (hl_rd_addr),
     .hl_rd_data     (hl_rd_data),
@@ -311,6 +313,7 @@
     .cfg_bin_shift   (cfg_bin_shift),
     .cfg_time_window (cfg_time_window),
     .cfg_table       (cfg_table),
+    .cfg_in_time_weight (cfg_in_time_weight),
     .tag_load        (tag_load),
     .tag_value       (tag_value),
     .tag_next        (tag_next)
diff -ruN a/rtl/rse_engine.sv b/rtl/rse_engine.sv
--- a/rtl/rse_engine.sv
+++ b/rtl/rse_engine.sv
@@ -19,6 +19,7 @@
   input  logic [1:0]              pe_bin_shift,
   input  logic [7:0]              pe_time_window,
   input  logic [TABLE_SIZE*8-1:0] cfg_table,
+  input  logic                    cfg_in_time_weight,
 
   output logic                    hl_rd_en,
   output logic [7:0]              hl_rd_addr,
@@ -94,6 +95,7 @@
       .event_tag    (pe_tag),
       .r_min        (pe_r_min),
       .bin_shift    (pe_bin_shift),
+      .in_time_weight (cfg_in_time_weight),
       .pass_start   (pass_start),
       .pass_index   (pass_index),
       .counting     (lane_counting[k]),
diff -ruN a/rtl/rse_lane.sv b/rtl/rse_lane.sv
--- a/rtl/rse_lane.sv
+++ b/rtl/rse_lane.sv
@@ -11,6 +11,7 @@
   input  logic [15:0] event_tag,
   input  logic [8:0]  r_min,
   input  logic [1:0]  bin_shift,
+  input  logic        in_time_weight, // held from the seed load to the last decision
 
   input  logic        pass_start,
   input  logic [1:0]  pass_index,
@@ -291,7 +292,7 @@
   end
 
   // INCREMENT
-  assign weight = 8'd1;
+  assign weight = in_time_weight & base_in_time ? 8'd2 : 8'd1;
   assign updated_count = current_count + weight;
   assign updated_in_time = current_in_time + {7'd0, base_in_time};
 
diff -ruN a/rtl/rse_regs.sv b/rtl/rse_regs.sv
--- a/rtl/rse_regs.sv
+++ b/rtl/rse_regs.sv
@@ -31,6 +31,7 @@
   output logic [1:0]              cfg_bin_shift,
   output logic [7:0]              cfg_time_window,
   output logic [TABLE_SIZE*8-1:0] cfg_table,
+  output logic                    cfg_in_time_weight,
   output logic                    tag_load,
   output logic [15:0]             tag_value,
   input  logic [15:0]             tag_next
@@ -38,6 +39,7 @@
 
   // Word addresses
   localparam logic [9:0] ADDR_ID = 10'h000;
+  localparam logic [9:0] ADDR_CONTROL = 10'h001;
   localparam logic [9:0] ADDR_STATUS = 10'h002;
   localparam logic [9:0] ADDR_LATE_COUNT = 10'h003;
   localparam logic [9:0] ADDR_EVENTS = 10'h004;
@@ -129,6 +131,7 @@
       cfg_r_min <= 9'd24;
       cfg_bin_shift <= 2'd1;
       cfg_time_window <= 8'd16;
+      cfg_in_time_weight <= 1'b0;
     end else if (apply_write && cmd_addr_q == ADDR_SEED) begin
       cfg_d2_min <= cmd_wdata_q[10:0];
       cfg_d2_max <= cmd_wdata_q[26:16];
@@ -137,6 +140,8 @@
       cfg_r_min <= cmd_wdata_q[8:0];
       cfg_bin_shift <= cmd_wdata_q[13:12];
       cfg_time_window <= cmd_wdata_q[23:16];
+    end else if (apply_write && cmd_addr_q == ADDR_CONTROL) begin
+      cfg_in_time_weight <= cmd_wdata_q[0];
     end
   end
 
@@ -211,13 +216,14 @@
     end
     case (cmd_addr_q)
       ADDR_ID: read_value = {16'h5253, 8'(LANES), REVISION};
+      ADDR_CONTROL: read_value = {31'd0, cfg_in_time_weight};
       ADDR_STATUS: read_value = {23'd0, sweep_done & lanes_swept, 4'd0, sticky_q};
       ADDR_LATE_COUNT: read_value = {16'd0, late_count_q};
       ADDR_EVENTS: read_value = {16'd0, events_q};
       ADDR_TAG: read_value = {16'd0, tag_next};
       ADDR_SEED: read_value = {cfg_threshold, 1'b0, cfg_d2_max, 5'd0, cfg_d2_min};
       ADDR_LANE: read_value = {8'd0, cfg_time_window, 2'd0, cfg_bin_shift, 3'd0, cfg_r_min};
-      default: ;  // CONTROL reads 0
+      default: ;
     endcase
   end
 
