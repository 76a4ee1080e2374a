diff --git a/rtl/config_sync.sv b/rtl/config_sync.sv
index 06d1e05..2f3625c 100644
--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -3,7 +3,7 @@ module config_sync (
   // RING SIDE
   input  logic        ring_clk,
   input  logic        ring_rst_n,
-  input  logic [80:0] ring_config,     // {epoch, floor, threshold 3..0}
+  input  logic [81:0] ring_config,     // {retry double, epoch, floor, threshold 3..0}
   input  logic        ring_start,
   input  logic        ring_dirty,
   output logic [42:0] ring_status,     // {step busy, sweep busy, configured, passes, evicted, dropped, entries, epoch}
@@ -16,6 +16,8 @@ module config_sync (
   output logic [7:0]  cfg_epoch,
   output logic        cfg_epoch_load,
   output logic        sweep_start,
+  output logic        retry_double,
+  output logic        config_wake,     // in reset and in the cycle after each capture
   output logic        configured,
   input  logic [7:0]  current_epoch,
   input  logic [7:0]  queue_entries,
@@ -33,7 +35,7 @@ module config_sync (
   // CROSSING SIGNALS
   logic        config_request;         // ring, toggles once per transfer
   logic        config_acknowledge;     // core, echo of the request
-  logic [81:0] config_held;            // ring, {sweep start, epoch, floor, threshold 3..0}
+  logic [82:0] config_held;            // ring, {retry double, sweep start, epoch, floor, threshold 3..0}
   logic        config_held_initial;    // ring, held word is the first after a ring reset
   logic        status_request;         // ring, toggles once per snapshot asked for
   logic        status_acknowledge;     // core, echo of the status request
@@ -100,7 +102,7 @@ module config_sync (
   // The held word has no reset, so that a ring reset never changes it while the core may be capturing it.
   always_ff @(posedge ring_clk) begin
     if (ring_rst_n && send) begin
-      config_held <= {start_waiting, ring_config};
+      config_held <= {ring_config[81], start_waiting, ring_config[80:0]};
       config_held_initial <= initial_pending;
     end
   end
@@ -187,6 +189,7 @@ module config_sync (
       threshold <= THRESHOLD_DEFAULT;
       floor <= FLOOR_DEFAULT;
       cfg_epoch <= 8'd0;
+      retry_double <= 1'b0;
       taken <= 1'b0;
       taken_initial <= 1'b0;
       taken_start <= 1'b0;
@@ -201,6 +204,7 @@ module config_sync (
         threshold <= config_held[63:0];
         floor <= config_held[72:64];
         cfg_epoch <= config_held[80:73];
+        retry_double <= config_held[82];
         taken_initial <= config_held_initial;
         taken_start <= config_held[81];
         taken_held <= waiting;
@@ -213,6 +217,7 @@ module config_sync (
   // configured only from the next one, which the ring sends because it sees the core unconfigured.
   assign cfg_epoch_load = taken && taken_initial;
   assign sweep_start = taken && taken_start;
+  assign config_wake = taken || !core_rst_n;
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
diff --git a/rtl/count_lane.sv b/rtl/count_lane.sv
index 680a2d4..8db630b 100644
--- a/rtl/count_lane.sv
+++ b/rtl/count_lane.sv
@@ -18,6 +18,7 @@ module count_lane #(
   input  logic                   issue_retry,
   input  logic [63:0]            bulk_wdata,
   input  logic [63:0]            threshold,
+  input  logic                   retry_double,
   input  logic                   cross_take,
   output logic                   lane_stall,
   output logic                   cross_valid,
@@ -39,13 +40,21 @@ module count_lane #(
   localparam int FIFO_DEPTH = 3;
   localparam logic [BANK_BITS-1:0] BANK_INDEX = BANK_BITS'(BANK);
 
+  // LANE RETRY MODE
+  // Copied like the thresholds below, and read at the edge where each event joins its op.
+  logic lane_retry_double;
+
+  (* keep *) always_ff @(posedge clk) begin
+    lane_retry_double <= retry_double;
+  end
+
   // OP REGISTER
   logic                 op_valid;
   logic                 op_second;     // a merge now is added on the way to the data register
   logic [2:0]           op_kind;
   logic [7:0]           op_word;
   logic [SLOT_BITS-1:0] op_slot;
-  logic [10:0]          op_plain;
+  logic [10:0]          op_plain;      // plain reads, and doubled retry reads once more
   logic [10:0]          op_retry_sum;
   logic                 op_retry;
   logic [63:0]          op_wdata;
@@ -62,7 +71,8 @@ module count_lane #(
   assign op_move = op_valid & op_second;
   assign merge = issue_valid & issue_merge;
 
-  assign merge_plain = (merge && !issue_retry) ? {2'b00, issue_weight} : 11'd0;
+  // A doubled retry read joins the plain sum as well as the retry sum, so the adder keeps its operand widths.
+  assign merge_plain = (merge && (!issue_retry || lane_retry_double)) ? {2'b00, issue_weight} : 11'd0;
   assign merge_retry = (merge && issue_retry) ? {2'b00, issue_weight} : 11'd0;
   assign plain_sum = op_plain + merge_plain;
   assign retry_sum = op_retry_sum + merge_retry;
@@ -83,7 +93,7 @@ module count_lane #(
       op_kind <= issue_kind;
       op_word <= issue_word;
       op_slot <= issue_slot;
-      op_plain <= issue_retry ? 11'd0 : {2'b00, issue_weight};
+      op_plain <= (issue_retry && !lane_retry_double) ? 11'd0 : {2'b00, issue_weight};
       op_retry_sum <= issue_retry ? {2'b00, issue_weight} : 11'd0;
       op_retry <= issue_retry;
     end else if (op_valid && !op_second) begin
diff --git a/rtl/rds_scanner.sv b/rtl/rds_scanner.sv
index ddc5396..577f127 100644
--- a/rtl/rds_scanner.sv
+++ b/rtl/rds_scanner.sv
@@ -120,7 +120,7 @@ module rds_scanner #(
   );
 
   // CONFIGURATION
-  logic [80:0] ring_config;
+  logic [81:0] ring_config;
   logic        ring_start;
   logic        ring_dirty;
   logic [42:0] ring_status;
@@ -129,6 +129,8 @@ module rds_scanner #(
   logic [7:0]  cfg_epoch;
   logic        cfg_epoch_load;
   logic        sweep_start;
+  logic        retry_double;
+  logic        config_wake;
   logic        configured;
   logic [7:0]  current_epoch;
   logic [7:0]  queue_entries;
@@ -165,6 +167,8 @@ module rds_scanner #(
     .cfg_epoch      (cfg_epoch),
     .cfg_epoch_load (cfg_epoch_load),
     .sweep_start    (sweep_start),
+    .retry_double   (retry_double),
+    .config_wake    (config_wake),
     .configured     (configured),
     .current_epoch  (current_epoch),
     .queue_entries  (queue_entries),
@@ -266,9 +270,11 @@ module rds_scanner #(
     logic lane_active;
     logic lane_clk;
 
+    // The gate also opens in the cycle after each configuration capture, so that an idle lane's copy of the
+    // retry bit is current at the edge where its next op starts.
     clock_gate u_lane_gate (
       .clk         (core_clk),
-      .enable      (lane_active | ~core_reset_n),
+      .enable      (lane_active | config_wake),
       .test_enable (scan_en),
       .gated_clk   (lane_clk)
     );
@@ -288,6 +294,7 @@ module rds_scanner #(
       .issue_retry  (issue_retry[b]),
       .bulk_wdata   (bulk_wdata),
       .threshold    (threshold),
+      .retry_double (retry_double),
       .cross_take   (cross_take[b]),
       .lane_stall   (lane_stall[b]),
       .cross_valid  (cross_valid[b]),
diff --git a/rtl/ring_node.sv b/rtl/ring_node.sv
index 7c62af0..30859ba 100644
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -7,7 +7,7 @@ module ring_node (
   output logic [7:0]  ring_out_data,
   output logic        ring_out_frame,
   input  logic [42:0] ring_status,   // {step busy, sweep busy, configured, passes, evicted, dropped, entries, epoch}
-  output logic [80:0] ring_config,   // {epoch, floor, threshold 3..0}
+  output logic [81:0] ring_config,   // {retry double, epoch, floor, threshold 3..0}
   output logic        ring_start,    // CONTROL bit 0 written
   output logic        ring_dirty
 );
@@ -23,6 +23,7 @@ module ring_node (
   logic [63:0] threshold;
   logic [8:0]  floor;
   logic [7:0]  epoch;
+  logic        retry_double;        // RETRY_MODE bit 0
   logic [7:0]  staging;             // low byte of a 16-bit register until its HI write
 
   // PACKET STATE
@@ -79,7 +80,8 @@ module ring_node (
     ring_status[7:0],             // 0x11 CURRENT_EPOCH
     {5'd0, ring_status[42:40]},   // 0x10 STATUS
     threshold,                    // 0x08 to 0x0F
-    24'd0,                        // 0x05 to 0x07
+    16'd0,                        // 0x06, 0x07
+    {7'd0, retry_double},         // 0x05 RETRY_MODE
     {7'd0, floor[8]},             // 0x04 FLOOR_HI
     floor[7:0],                   // 0x03 FLOOR_LO
     epoch,                        // 0x02 EPOCH
@@ -116,6 +118,7 @@ module ring_node (
   logic write_low;
   logic write_floor_high;
   logic write_threshold_high;
+  logic write_retry_mode;
   logic [1:0] threshold_index;
 
   assign write_control = write_access && register_address == 8'h01 && ring_in_data[0];
@@ -123,6 +126,7 @@ module ring_node (
   assign write_low = write_access && (register_address == 8'h03 || (register_address[7:3] == 5'b00001 && !register_address[0]));
   assign write_floor_high = write_access && register_address == 8'h04;
   assign write_threshold_high = write_access && register_address[7:3] == 5'b00001 && register_address[0];
+  assign write_retry_mode = write_access && register_address == 8'h05;
   assign threshold_index = register_address[2:1];
 
   always_ff @(posedge clk) begin
@@ -130,6 +134,7 @@ module ring_node (
       threshold <= THRESHOLD_DEFAULT;
       floor <= FLOOR_DEFAULT;
       epoch <= 8'd0;
+      retry_double <= 1'b0;
       staging <= 8'h00;
       ring_start <= 1'b0;
       ring_dirty <= 1'b0;
@@ -137,6 +142,9 @@ module ring_node (
       if (write_epoch) begin
         epoch <= ring_in_data;
       end
+      if (write_retry_mode) begin
+        retry_double <= ring_in_data[0];
+      end
       if (write_low) begin
         staging <= ring_in_data;
       end
@@ -151,10 +159,10 @@ module ring_node (
         end
       end
       ring_start <= write_control;
-      ring_dirty <= write_epoch || write_floor_high || write_threshold_high;
+      ring_dirty <= write_epoch || write_floor_high || write_threshold_high || write_retry_mode;
     end
   end
 
-  assign ring_config = {epoch, floor, threshold};
+  assign ring_config = {retry_double, epoch, floor, threshold};
 
 endmodule
