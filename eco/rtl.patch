--- a/rtl/smar.sv
+++ b/rtl/smar.sv
@@ -107,6 +107,7 @@
   logic [7:0]  field_blocks;
   logic [9:0]  field_lines;
   logic        field_no_prev;
+  logic        field_mc_off;
   logic [7:0]  last_column;
   logic [6:0]  last_row;
   logic [7:0]  penalty_spatial;
@@ -134,6 +135,7 @@
     .field_blocks     (field_blocks),
     .field_lines      (field_lines),
     .field_no_prev    (field_no_prev),
+    .field_mc_off     (field_mc_off),
     .penalty_spatial  (penalty_spatial),
     .penalty_update   (penalty_update),
     .penalty_temporal (penalty_temporal),
@@ -337,6 +339,7 @@
     .field_start       (field_start),
     .field_blocks      (field_blocks),
     .field_no_prev     (field_no_prev),
+    .field_mc_off      (field_mc_off),
     .last_column       (last_column),
     .last_row          (last_row),
     .pan_vector        (pan_vector),
--- a/rtl/smar_candidate.sv
+++ b/rtl/smar_candidate.sv
@@ -8,6 +8,7 @@
   input  logic         field_start,
   input  logic [7:0]   field_blocks,
   input  logic         field_no_prev,
+  input  logic         field_mc_off,
   input  logic [7:0]   last_column,
   input  logic [6:0]   last_row,
   input  logic [15:0]  pan_vector,
@@ -274,6 +275,9 @@
     end
   end
 
+  // An MC_OFF field forms the update, temporal and global candidates as the
+  // zero vector. L and UR need no select, because they are this field's
+  // winners, and those are then zero too.
   always_ff @(posedge clk) begin
     if (winner_valid) begin
       upper_address <= block_column;
@@ -281,14 +285,14 @@
     end
     if (block_begin) begin
       upper_address <= block_column + 8'd1;
-      left_update <= add_update(left_vector, lfsr[2:0]);
+      left_update <= field_mc_off ? 16'd0 : add_update(left_vector, lfsr[2:0]);
     end
     if (upper_pipe[1]) begin
       upper_vector <= upper_data;
-      upper_update <= add_update(upper_data, lfsr[5:3]);
+      upper_update <= field_mc_off ? 16'd0 : add_update(upper_data, lfsr[5:3]);
     end else if (block_begin & ~upper_needed) begin
       upper_vector <= 16'd0;
-      upper_update <= add_update(16'd0, lfsr[5:3]);
+      upper_update <= field_mc_off ? 16'd0 : add_update(16'd0, lfsr[5:3]);
     end
     if (block_begin) begin
       if (!t0_needed) begin
@@ -301,14 +305,14 @@
     for (int k = 0; k < 2; k++) begin
       if (prev_pipe[k][1]) begin
         if (prev_pipe_t0[k]) begin
-          t0_vector <= prev_data[k];
+          t0_vector <= field_mc_off ? 16'd0 : prev_data[k];
         end else begin
-          t1_vector <= prev_data[k];
+          t1_vector <= field_mc_off ? 16'd0 : prev_data[k];
         end
       end
     end
     if (field_begin) begin
-      global_vector <= clamp_raw(pan_vector);
+      global_vector <= field_mc_off ? 16'd0 : clamp_raw(pan_vector);
     end
   end
 
--- a/rtl/smar_registers.sv
+++ b/rtl/smar_registers.sv
@@ -17,6 +17,7 @@
   output logic [7:0]  field_blocks,
   output logic [9:0]  field_lines,
   output logic        field_no_prev,
+  output logic        field_mc_off,
   output logic [7:0]  penalty_spatial,
   output logic [7:0]  penalty_update,
   output logic [7:0]  penalty_temporal,
@@ -37,6 +38,7 @@
   localparam logic [7:0] ADDR_WEIGHT3 = 8'h08;
   localparam logic [7:0] ADDR_STATUS  = 8'h09;
   localparam logic [7:0] ADDR_LOOP    = 8'h0A;
+  localparam logic [7:0] ADDR_TUNE    = 8'h0B;
 
   localparam logic [31:0] BLOCK_ID = 32'h534D_4152;
 
@@ -58,6 +60,7 @@
   logic [3:0]  width_q;
   logic [9:0]  height_q;
   logic        no_prev_q;
+  logic        mc_off_q;
   logic [31:0] penalty_q;
   logic [15:0] pan_q;
   logic [7:0]  global_q;
@@ -132,6 +135,7 @@
       ADDR_WEIGHT3: read_value = {3'b0, weight_q[15], 3'b0, weight_q[14], 3'b0, weight_q[13], 3'b0, weight_q[12]};
       ADDR_STATUS:  read_value = {16'b0, field_count_q, 7'b0, field_active};
       ADDR_LOOP:    read_value = {24'b0, loop_max_q};
+      ADDR_TUNE:    read_value = {31'b0, mc_off_q};
       default:      read_value = '0;
     endcase
   end
@@ -182,6 +186,14 @@
     end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mc_off_q <= 1'b0;
+    end else if (write_enable && access_address == ADDR_TUNE) begin
+      mc_off_q <= access_data[0];
+    end
+  end
+
   // write the weights
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -223,6 +235,7 @@
       field_blocks_high <= 4'hF;
       field_lines <= 10'd540;
       field_no_prev <= 1'b1;
+      field_mc_off <= 1'b0;
       penalty_spatial <= 8'h08;
       penalty_update <= 8'h10;
       penalty_temporal <= 8'h20;
@@ -233,6 +246,7 @@
       field_blocks_high <= (width_q == 4'd0) ? 4'd1 : width_q;
       field_lines <= (height_q < 10'd16) ? 10'd16 : height_q;
       field_no_prev <= no_prev_q;
+      field_mc_off <= mc_off_q;
       penalty_spatial <= penalty_q[7:0];
       penalty_update <= penalty_q[15:8];
       penalty_temporal <= penalty_q[23:16];
