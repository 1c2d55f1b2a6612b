diff --git a/rtl/ical_cfg.sv b/rtl/ical_cfg.sv
index 48cfee3..0696883 100644
--- a/rtl/ical_cfg.sv
+++ b/rtl/ical_cfg.sv
@@ -35,6 +35,7 @@ module ical_cfg (
   input  logic            lock,
   input  logic            host_pending,
   input  logic            sat_event,
+  input  logic [12:0]     sat_holds,
   input  logic [7:0]      seq_state,
   input  logic [15:0]     update_count,
   input  logic [31:0]     estimate,
@@ -226,6 +227,7 @@ module ical_cfg (
     .lock            (lock),
     .host_pending    (host_pending),
     .sat_event       (sat_event),
+    .sat_holds       (sat_holds),
     .seq_state       (seq_state),
     .update_count    (update_count),
     .estimate        (estimate),
diff --git a/rtl/ical_cfg_regs.sv b/rtl/ical_cfg_regs.sv
index 34675f7..170c171 100644
--- a/rtl/ical_cfg_regs.sv
+++ b/rtl/ical_cfg_regs.sv
@@ -32,6 +32,7 @@ module ical_cfg_regs
   input  logic        lock,
   input  logic        host_pending,
   input  logic        sat_event,
+  input  logic [12:0] sat_holds,
   input  logic [7:0]  seq_state,
   input  logic [15:0] update_count,
   input  logic [31:0] estimate,
@@ -46,14 +47,18 @@ module ical_cfg_regs
   localparam logic [3:0] TRIM_SHIFT = 4'h4;
   localparam logic [3:0] TRACK_SHIFT = 4'h5;
   localparam logic [3:0] MAG_THRESH = 4'h6;
+  localparam logic [3:0] SATURATION = 4'h7;
   localparam logic [3:0] CARRIER = 4'h8;
   localparam logic [3:0] WINDOW = 4'h9;
   localparam logic [3:0] ESTIMATE = 4'hA;
   localparam logic [3:0] PHASE = 4'hB;
 
-  localparam logic [31:0] ID_VALUE = {16'h1CA1, 12'h000, 4'(ENGINES)};
+  localparam logic [3:0] REVISION = 4'h1;
+  localparam logic [31:0] ID_VALUE = {16'h1CA1, 8'h00, REVISION, 4'(ENGINES)};
 
-  logic saturation;
+  logic        saturation;
+  logic [12:0] range_holds;
+  logic [12:0] range_clear;
 
   // Writes
   always_ff @(posedge clk) begin
@@ -124,6 +129,18 @@ module ical_cfg_regs
     end
   end
 
+  // Range holds by kind and lane, write 1 to clear
+  // A hold that arrives with a clearing write is kept, so that none is lost.
+  assign range_clear = (write && (index == SATURATION)) ? {wdata[15:8], wdata[4:0]} : 13'd0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      range_holds <= 13'd0;
+    end else begin
+      range_holds <= sat_holds | (range_holds & ~range_clear);
+    end
+  end
+
   // Read multiplexer
   always_comb begin
     case (index)
@@ -135,6 +152,7 @@ module ical_cfg_regs
       TRIM_SHIFT: rdata = {26'd0, trim_shift};
       TRACK_SHIFT: rdata = {27'd0, track_shift};
       MAG_THRESH: rdata = {14'd0, mag_threshold};
+      SATURATION: rdata = {16'd0, range_holds[12:5], 3'd0, range_holds[4:0]};
       CARRIER: rdata = carrier_prog;
       WINDOW: rdata = window;
       ESTIMATE: rdata = estimate;
diff --git a/rtl/ical_combiner.sv b/rtl/ical_combiner.sv
index 56b9b74..dddcaef 100644
--- a/rtl/ical_combiner.sv
+++ b/rtl/ical_combiner.sv
@@ -33,7 +33,8 @@ module ical_combiner
   output logic               trim_valid,
   output logic [8*13-1:0]    trim_step,
   output logic               trim_apply,
-  output logic               sat_event
+  output logic               sat_event,
+  output logic [12:0]        sat_holds
 );
 
   localparam logic [1:0] TWIDDLE = 2'd0;
@@ -105,6 +106,9 @@ module ical_combiner
   logic [3:0]         update_write_index;
   logic [63:0]        update_write_data;
   logic               update_range_hold;
+  logic [3:0]         update_range_flags;
+  logic [7:0]         update_range_lanes;
+  logic [7:0]         trim_range_lanes;
   logic [63:0]        err_data_n;
   logic               trim_range_hold;
 
@@ -389,7 +393,8 @@ module ical_combiner
     .trim_valid    (trim_valid),
     .trim_step     (trim_step),
     .trim_apply    (trim_apply),
-    .range_hold    (trim_range_hold)
+    .range_hold    (trim_range_hold),
+    .range_lanes   (trim_range_lanes)
   );
 
   // ==========================================================================
@@ -412,7 +417,9 @@ module ical_combiner
     .write_lanes  (update_write_lanes),
     .write_index  (update_write_index),
     .write_data   (update_write_data),
-    .range_hold   (update_range_hold)
+    .range_hold   (update_range_hold),
+    .range_flags  (update_range_flags),
+    .range_lanes  (update_range_lanes)
   );
 
   // ==========================================================================
@@ -424,6 +431,7 @@ module ical_combiner
       err_we <= 8'd0;
       err_addr <= 4'd0;
       sat_event <= 1'b0;
+      sat_holds <= 13'd0;
     end else begin
       err_we <= 8'd0;
       if (back_out) begin
@@ -434,6 +442,11 @@ module ical_combiner
         err_addr <= update_write_index;
       end
       sat_event <= commit && !commit_host && (update_range_hold || trim_range_hold);
+      sat_holds <= 13'd0;
+      if (commit && !commit_host) begin
+        sat_holds <= {update_range_lanes | (trim_range_hold ? trim_range_lanes : 8'd0),
+                      trim_range_hold, update_range_flags};
+      end
     end
   end
 
diff --git a/rtl/ical_combiner_trim.sv b/rtl/ical_combiner_trim.sv
index 08b7ab9..465bb78 100644
--- a/rtl/ical_combiner_trim.sv
+++ b/rtl/ical_combiner_trim.sv
@@ -17,7 +17,8 @@ module ical_combiner_trim (
   output logic               trim_valid,
   output logic [8*13-1:0]    trim_step,
   output logic               trim_apply,
-  output logic               range_hold
+  output logic               range_hold,
+  output logic [7:0]         range_lanes
 );
 
   logic [5:0]         shift;
@@ -137,6 +138,7 @@ module ical_combiner_trim (
       trim_valid <= 1'b0;
       trim_apply <= 1'b0;
       range_hold <= 1'b0;
+      range_lanes <= 8'd0;
     end else begin
       trim_valid <= 1'b0;
       if (start) begin
@@ -147,12 +149,14 @@ module ical_combiner_trim (
         out_of_range <= 1'b0;
         trim_apply <= 1'b0;
         range_hold <= 1'b0;
+        range_lanes <= 8'd0;
       end else if (step_valid) begin
         received <= received + 4'd1;
         total <= total + 16'(step_signed);
         passing <= received == 4'd7;
       end else if (passing) begin
         out_of_range <= hold_for_range;
+        range_lanes[lane] <= candidate_out;
         lane <= lane + 3'd1;
         if (lane == 3'd7) begin
           passing <= 1'b0;
diff --git a/rtl/ical_combiner_update.sv b/rtl/ical_combiner_update.sv
index 24680d1..aa7fb1d 100644
--- a/rtl/ical_combiner_update.sv
+++ b/rtl/ical_combiner_update.sv
@@ -18,7 +18,9 @@ module ical_combiner_update (
   output logic [7:0]        write_lanes,
   output logic [3:0]        write_index,
   output logic [63:0]       write_data,
-  output logic              range_hold
+  output logic              range_hold,
+  output logic [3:0]        range_flags,
+  output logic [7:0]        range_lanes
 );
 
   // Steps counted from the cycle of upd_start. Reads are seen by the tiles
@@ -42,6 +44,7 @@ module ical_combiner_update (
   logic [2:0]         lane;
   logic [2:0]         position;
   logic [3:0]         flags;
+  logic [7:0]         flagged;
   logic               mask_enable;
 
   // Slot counter
@@ -152,6 +155,7 @@ module ical_combiner_update (
     flags = 4'd0;
     for (int p = 0; p < 8; p++) begin
       flags = flags | res_data[64*p +: 4];
+      flagged[p] = res_data[64*p +: 4] != 4'd0;
     end
   end
 
@@ -167,4 +171,18 @@ module ical_combiner_update (
     end
   end
 
+  // Held coefficients and the lanes that held them
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      range_flags <= 4'd0;
+      range_lanes <= 8'd0;
+    end else if (upd_start) begin
+      range_flags <= 4'd0;
+      range_lanes <= 8'd0;
+    end else if (step == 5'(FLAG_LOAD)) begin
+      range_flags <= mask_enable ? flags : 4'd0;
+      range_lanes <= mask_enable ? flagged : 8'd0;
+    end
+  end
+
 endmodule
diff --git a/rtl/ical_top.sv b/rtl/ical_top.sv
index 7d1b792..2f60147 100644
--- a/rtl/ical_top.sv
+++ b/rtl/ical_top.sv
@@ -103,6 +103,7 @@ module ical_top (
   logic [103:0]       trim_step;
   logic               trim_apply;
   logic               sat_event;
+  logic [12:0]        sat_holds;
   logic [95:0]        trim_acc;
   logic [47:0]        trim_code_core;
   logic               trim_stb_core;
@@ -688,7 +689,8 @@ module ical_top (
     .trim_valid    (trim_valid),
     .trim_step     (trim_step),
     .trim_apply    (trim_apply),
-    .sat_event     (sat_event)
+    .sat_event     (sat_event),
+    .sat_holds     (sat_holds)
   );
 
   ical_trim u_trim (
@@ -770,6 +772,7 @@ module ical_top (
     .lock            (lock),
     .host_pending    (host_pending),
     .sat_event       (sat_event),
+    .sat_holds       (sat_holds),
     .seq_state       (seq_state),
     .update_count    (update_count),
     .estimate        (estimate),
