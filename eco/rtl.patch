diff -ruN a/rtl/murau_vqm.sv b/rtl/murau_vqm.sv
--- a/rtl/murau_vqm.sv
+++ b/rtl/murau_vqm.sv
@@ -382,6 +382,7 @@
     .px_last_col    (px_last_col),
     .px_eos         (px_eos),
     .px_eof         (px_eof),
+    .frame_start    (frame_start),
     .rb_valid       (rb_select[UNIT_DLM]),
     .rb_write       (rb_write),
     .rb_addr        (rb_addr),
diff -ruN a/rtl/vqm_dlm.sv b/rtl/vqm_dlm.sv
--- a/rtl/vqm_dlm.sv
+++ b/rtl/vqm_dlm.sv
@@ -14,11 +14,12 @@
   input  logic        px_last_col,
   input  logic        px_eos,
   input  logic        px_eof,
+  input  logic        frame_start,
 
-  // register bus, writes ignored in this release
+  // register bus
   input  logic        rb_valid,
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic        rb_write,
+  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [12:2] rb_addr,
   input  logic [31:0] rb_wdata,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -34,6 +35,16 @@
   output logic        dlm_frame_done
 );
 
+  localparam int LEVELS = 4;
+
+  // Threshold scale of 32/32, which gives the fixed 1/32 of the mask sum
+  localparam logic [7:0] MASK_RESET = 8'd32;
+
+  // masking coefficients
+  logic [LEVELS-1:0][7:0] mask_written;
+  logic [LEVELS-1:0][7:0] mask_coefficient;
+  logic [7:0]             read_coefficient;
+
   // pixel queues to Haar split
   logic               op_valid;
   logic [1:0]         op_level;
@@ -95,7 +106,7 @@
   logic [13:0]        upper_impairment;
   logic [13:0]        lower_impairment;
 
-  // Answer register accesses with zero
+  // Answer register accesses
   always_ff @(posedge clk) begin
     if (reset) begin
       rb_done <= 1'b0;
@@ -104,9 +115,34 @@
     end
   end
 
-  assign rb_rdata = 32'd0;
+  // Register the read data beside the coefficients, since the register bus reaches this unit across the die
+  always_ff @(posedge clk) begin
+    if (rb_valid) begin
+      read_coefficient <= rb_addr[4] ? 8'd0 : mask_written[rb_addr[3:2]];
+    end
+  end
+
+  assign rb_rdata = 32'(read_coefficient);
   assign rb_error = 1'b0;
 
+  // Write a masking coefficient
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      mask_written <= {LEVELS{MASK_RESET}};
+    end else if (rb_valid && rb_write && !rb_addr[4]) begin
+      mask_written[rb_addr[3:2]] <= rb_wdata[7:0];
+    end
+  end
+
+  // Take the coefficients for the frame with its first pair, which comes with the pixel input's frame start. They
+  // need no reset, since the first pair after a reset loads them before any position uses them. A write in the
+  // same cycle reaches the next frame.
+  always_ff @(posedge clk) begin
+    if (frame_start) begin
+      mask_coefficient <= mask_written;
+    end
+  end
+
   vqm_dlm_issue u_issue (
     .clk          (clk),
     .reset        (reset),
@@ -271,6 +307,7 @@
     .middle_word      (middle_word),
     .upper_impairment (upper_impairment),
     .lower_impairment (lower_impairment),
+    .mask_coefficient (mask_coefficient),
     .dlm_valid        (dlm_valid),
     .dlm_num          (dlm_num),
     .dlm_den          (dlm_den),
diff -ruN a/rtl/vqm_dlm_mask.sv b/rtl/vqm_dlm_mask.sv
--- a/rtl/vqm_dlm_mask.sv
+++ b/rtl/vqm_dlm_mask.sv
@@ -15,6 +15,7 @@
   input  logic [63:0] middle_word,
   input  logic [13:0] upper_impairment,
   input  logic [13:0] lower_impairment,
+  input  logic [31:0] mask_coefficient,
 
   output logic        dlm_valid,
   output logic [15:0] dlm_num,
@@ -49,18 +50,27 @@
   logic        mask_marker;
   logic [17:0] mask_sum;
   logic [49:0] mask_centre;
+  logic [7:0]  mask_gain;
   logic [12:0] mask_threshold;
+  logic [15:0] threshold_product;
+  logic [11:0] threshold_limited;
 
-  // stage 13, masked bands
+  // stage 13, scaled threshold
+  logic        scaled_valid;
+  logic        scaled_marker;
+  logic [11:0] scaled_threshold;
+  logic [49:0] scaled_centre;
+
+  // stage 14, masked bands
   logic        masked_valid;
   logic        masked_marker;
   logic [11:0] masked [3];
   logic [13:0] masked_denominator;
 
-  // stage 14, terms
+  // stage 15, terms
   logic        term_marker;
 
-  assign busy = reset | column_valid | vertical_valid | mask_valid | mask_marker | masked_valid | masked_marker | dlm_valid | term_marker | dlm_flush_done;
+  assign busy = reset | column_valid | vertical_valid | mask_valid | mask_marker | scaled_valid | scaled_marker | masked_valid | masked_marker | dlm_valid | term_marker | dlm_flush_done;
 
   vqm_clock_gate u_clock_gate (
     .clk         (clk),
@@ -106,6 +116,7 @@
   always_ff @(posedge gated_clk) begin
     mask_sum <= 18'(second_sum[vertical_level]) + 18'(previous_sum[vertical_level]) + 18'(vertical_sum);
     mask_centre <= previous_centre[vertical_level];
+    mask_gain <= mask_coefficient[8 * vertical_level +: 8];
     if (vertical_valid) begin
       second_sum[vertical_level] <= previous_sum[vertical_level];
       previous_sum[vertical_level] <= vertical_sum;
@@ -113,8 +124,27 @@
     end
   end
 
-  // Scale the mask sum to the threshold
+  // Scale the mask sum to the threshold, then by the level's coefficient in 32nds
   assign mask_threshold = 13'(mask_sum >> 5);
+  assign threshold_product = 16'((21'(mask_threshold) * 21'(mask_gain)) >> 5);
+
+  // Hold the threshold to 12 bits. A restored band is below 2,048, so any larger threshold masks it fully as well.
+  assign threshold_limited = (threshold_product[15:12] != 4'd0) ? 12'hFFF : threshold_product[11:0];
+
+  always_ff @(posedge gated_clk) begin
+    if (reset) begin
+      scaled_valid <= 1'b0;
+      scaled_marker <= 1'b0;
+    end else begin
+      scaled_valid <= mask_valid;
+      scaled_marker <= mask_marker;
+    end
+  end
+
+  always_ff @(posedge gated_clk) begin
+    scaled_threshold <= threshold_limited;
+    scaled_centre <= mask_centre;
+  end
 
   // Subtract the threshold from each restored band
   always_ff @(posedge gated_clk) begin
@@ -122,16 +152,16 @@
       masked_valid <= 1'b0;
       masked_marker <= 1'b0;
     end else begin
-      masked_valid <= mask_valid;
-      masked_marker <= mask_marker;
+      masked_valid <= scaled_valid;
+      masked_marker <= scaled_marker;
     end
   end
 
   always_ff @(posedge gated_clk) begin
     for (int b = 0; b < 3; b++) begin
-      masked[b] <= (13'(mask_centre[12 * b +: 12]) > mask_threshold) ? 12'(13'(mask_centre[12 * b +: 12]) - mask_threshold) : 12'd0;
+      masked[b] <= (scaled_centre[12 * b +: 12] > scaled_threshold) ? scaled_centre[12 * b +: 12] - scaled_threshold : 12'd0;
     end
-    masked_denominator <= mask_centre[49:36];
+    masked_denominator <= scaled_centre[49:36];
   end
 
   // Send the term
