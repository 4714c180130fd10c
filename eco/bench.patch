--- a/model/smar_model.sv
+++ b/model/smar_model.sv
@@ -91,6 +91,7 @@
     int block_rows;
     int columns;
     bit no_prev;
+    bit mc_off;
     int penalty_spatial;
     int penalty_update;
     int penalty_temporal;
@@ -113,13 +114,14 @@
     local byte unsigned reference_chroma [];
 
     // decode the registers as a field start takes them
-    function void configure(logic [31:0] field, logic [31:0] control, logic [31:0] penalty,
+    function void configure(logic [31:0] field, logic [31:0] control, logic [31:0] tune, logic [31:0] penalty,
                             logic [31:0] global_vector, logic [31:0] weights [4]);
       blocks_per_row = (field[7:4] == 0) ? 16 : 16 * int'(field[7:4]);
       lines = (field[25:16] < 16) ? 16 : int'(field[25:16]);
       block_rows = (lines + 7) / 8;
       columns = 8 * blocks_per_row;
       no_prev = control[0];
+      mc_off = tune[0];
       penalty_spatial = int'(penalty[7:0]);
       penalty_update = int'(penalty[15:8]);
       penalty_temporal = int'(penalty[23:16]);
@@ -271,6 +273,10 @@
                          clamp_vector(unpack_vector(previous_vectors[(r + 1) * blocks_per_row + x]));
           candidate[6] = zero;
           candidate[7] = clamp_vector(pan);
+
+          // zero every candidate in a field without motion compensation
+          if (mc_off) foreach (candidate[k]) candidate[k] = zero;
+
           penalty = '{penalty_spatial, penalty_update, penalty_spatial, penalty_update,
                       penalty_temporal, penalty_temporal, penalty_zero, penalty_global};
           lfsr = lfsr_step(lfsr);
--- a/tb/smar_tb_pkg.sv
+++ b/tb/smar_tb_pkg.sv
@@ -13,17 +13,18 @@
   localparam logic [7:0] ADDRESS_WEIGHT0 = 8'h05;
   localparam logic [7:0] ADDRESS_STATUS = 8'h09;
   localparam logic [7:0] ADDRESS_LOOP = 8'h0A;
-  localparam int REGISTER_COUNT = 11;
+  localparam logic [7:0] ADDRESS_TUNE = 8'h0B;
+  localparam int REGISTER_COUNT = 12;
 
   localparam logic [31:0] RESET_VALUE [REGISTER_COUNT] = '{
     32'h534D_4152, 32'h021C_00F0, 32'h0000_0001, 32'h4020_1008, 32'h0018_0000,
     32'h090A_0B0C, 32'h0506_0708, 32'h0102_0304, 32'h0000_0000,
-    32'h0000_0000, 32'h0000_0000};
+    32'h0000_0000, 32'h0000_0000, 32'h0000_0000};
 
   localparam logic [31:0] WRITE_MASK [REGISTER_COUNT] = '{
     32'h0000_0000, 32'h03FF_00F0, 32'h0000_0001, 32'hFFFF_FFFF, 32'h00FF_FFFF,
     32'h1F1F_1F1F, 32'h1F1F_1F1F, 32'h1F1F_1F1F, 32'h1F1F_1F1F,
-    32'h0000_0000, 32'h0000_0000};
+    32'h0000_0000, 32'h0000_0000, 32'h0000_0001};
 
   // picture content of one field
   typedef struct {
@@ -95,6 +96,7 @@
     int number;
     logic [31:0] field_register;
     logic [31:0] control_register;
+    logic [31:0] tune_register;
     logic [31:0] penalty_register;
     logic [31:0] global_register;
     logic [31:0] weight_register [4];
@@ -104,6 +106,7 @@
     int lines;
     int columns;
     bit no_prev;
+    bit mc_off;
 
     // beats in stream order
     logic [63:0] cur_beats [$];
@@ -127,16 +130,18 @@
       this.number = number;
       field_register = registers[int'(ADDRESS_FIELD)];
       control_register = registers[int'(ADDRESS_CONTROL)];
+      tune_register = registers[int'(ADDRESS_TUNE)];
       penalty_register = registers[int'(ADDRESS_PENALTY)];
       global_register = registers[int'(ADDRESS_GLOBAL)];
       for (int n = 0; n < 4; n++) weight_register[n] = registers[int'(ADDRESS_WEIGHT0) + n];
       model = new();
-      model.configure(field_register, control_register, penalty_register, global_register, weight_register);
+      model.configure(field_register, control_register, tune_register, penalty_register, global_register, weight_register);
       blocks_per_row = model.blocks_per_row;
       block_rows = model.block_rows;
       lines = model.lines;
       columns = model.columns;
       no_prev = model.no_prev;
+      mc_off = model.mc_off;
       started = 1'b0;
       vin_never_stalled = 1'b0;
       start_cycle = 0;
--- a/tb/smar_tb.sv
+++ b/tb/smar_tb.sv
@@ -173,6 +173,7 @@
       "bist_fault": test_bist_fault();
       "edges": test_edges();
       "half_row": test_half_row();
+      "mc_off": test_mc_off();
       default: report_error($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
--- a/tb/smar_tb_flow.svh
+++ b/tb/smar_tb_flow.svh
@@ -77,9 +77,9 @@
       ref_fields.push_back(f);
       vin_fields.push_back(f);
     end
-    $display("[%0t] field %0d queued: W %0d H %0d %s, PENALTY 0x%h GLOBAL 0x%h, motion (%0.2f,%0.2f)", $time, f.number,
-             f.blocks_per_row, f.lines, f.no_prev ? "no previous field" : "previous field", f.penalty_register,
-             f.global_register, content.offset_x, content.offset_y);
+    $display("[%0t] field %0d queued: W %0d H %0d %s, MC_OFF %0d, PENALTY 0x%h GLOBAL 0x%h, motion (%0.2f,%0.2f)", $time,
+             f.number, f.blocks_per_row, f.lines, f.no_prev ? "no previous field" : "previous field", f.mc_off,
+             f.penalty_register, f.global_register, content.offset_x, content.offset_y);
   endtask
 
   function automatic string video_progress();
--- a/tb/smar_tb_streams.svh
+++ b/tb/smar_tb_streams.svh
@@ -171,6 +171,9 @@
     end
     f = vout_fields[0];
     index = f.vout_moved;
+    if (video_checking && f.mc_off && data !== 32'h0)
+      report_error($sformatf("field %0d vout beat %0d: %s %s without motion compensation", f.number, index,
+                             vector_text(data[15:0]), vector_text(data[31:16])));
     if (video_checking && data !== f.vout_beats[index]) begin
       int block;
       block = 2 * index;
--- a/tb/smar_tb_tests_control.svh
+++ b/tb/smar_tb_tests_control.svh
@@ -36,6 +36,9 @@
     end
     register_check_all();
 
+    // Clear MC_OFF, so that the fields below search as in release 1.0.
+    register_write(ADDRESS_TUNE, 32'h0);
+
     // no previous field, NO_PREV clearing itself and STATUS
     $display("registers: NO_PREV and STATUS");
     configure_field(16, 16);
--- a/tb/smar_tb_tests_video.svh
+++ b/tb/smar_tb_tests_video.svh
@@ -171,3 +171,157 @@
     queue_field(make_content(-0.5, 12.75, 3, 6));
     wait_video_done();
   endtask
+
+  // Run the model of a field again with MC_OFF clear.
+  function automatic smar_model model_with_motion(field_record f);
+    smar_model motion;
+    motion = new();
+    motion.configure(f.field_register, f.control_register, 32'h0, f.penalty_register, f.global_register, f.weight_register);
+    motion.current = f.model.current;
+    motion.reference = f.model.reference;
+    motion.previous_vectors = f.model.previous_vectors;
+    motion.process();
+    return motion;
+  endfunction
+
+  // Report what a field's content makes the search choose, with MC_OFF clear, and its block errors. A field
+  // in which no block moves would pass whether MC_OFF acted or not.
+  function automatic void check_mc_content(field_record f);
+    smar_model motion;
+    int count [8];
+    int moving;
+    int error_low;
+    int error_high;
+    string winners;
+    string condition;
+    if (f.no_prev) return;
+    motion = f.mc_off ? model_with_motion(f) : f.model;
+    count = '{default: 0};
+    moving = 0;
+    error_low = f.model.block_error[0];
+    error_high = f.model.block_error[0];
+    for (int b = 0; b < f.block_count(); b++) begin
+      count[motion.winner_index[b]]++;
+      if (motion.vectors[b] !== 16'h0000) moving++;
+      if (f.model.block_error[b] < error_low) error_low = f.model.block_error[b];
+      if (f.model.block_error[b] > error_high) error_high = f.model.block_error[b];
+    end
+    winners = "";
+    for (int k = 0; k < 8; k++) if (count[k] != 0) winners = {winners, $sformatf(" %s %0d", CANDIDATE_NAME[k], count[k])};
+    condition = f.mc_off ? "would move with MC_OFF clear" : "move";
+    $display("[%0t] mc_off: field %0d, %0d of %0d blocks %s, winners%s, block errors %0d to %0d", $time, f.number,
+             moving, f.block_count(), condition, winners, error_low, error_high);
+    if (moving == 0) report_error($sformatf("field %0d: no block moves, so the field cannot show MC_OFF", f.number));
+  endfunction
+
+  // Write TUNE once a field has run for the given cycles, and read it back while the field still runs.
+  task automatic write_tune_during(field_record running, int delay_cycles, logic [31:0] value);
+    wait_field_start(running);
+    repeat (delay_cycles) @(posedge clk);
+    $display("[%0t] mc_off: TUNE 0x%0h written %0d cycles into field %0d", $time, value, delay_cycles, running.number);
+    register_write(ADDRESS_TUNE, value);
+    register_check(ADDRESS_TUNE, shadow[ADDRESS_TUNE]);
+    if (running.out_moved == running.out_beats.size())
+      report_error($sformatf("field %0d ended before the TUNE write was read back", running.number));
+  endtask
+
+  function automatic longint block_span(field_record f);
+    return f.block_out_cycle[f.block_count() - 1] - f.block_out_cycle[0];
+  endfunction
+
+  // MC_OFF set and cleared over several fields, written before a field and while one runs
+  task automatic test_mc_off();
+    field_record still_field;
+    field_record moving_field;
+    logic [31:0] weights [4];
+    logic [31:0] loop_value;
+    watchdog_ns = 3_000_000;
+
+    // Set MC_OFF in the first access after rst_n, so that the first field has both NO_PREV and MC_OFF.
+    $display("mc_off: TUNE written before the first field");
+    register_write(ADDRESS_TUNE, 32'h1);
+    register_check_all();
+
+    // Give every candidate type the same penalty, so that any candidate left nonzero would win on its SAD,
+    // and give every weight index a nonzero weight, so that the block error shows in the blend. Each field
+    // moves by at most half a pixel, which keeps most block errors below 15 x 64.
+    configure_field(16, 16);
+    configure_search(32'h1010_1010, 1, 0, 16);
+    weights = '{32'h0D0E_0F10, 32'h090A_0B0C, 32'h0506_0708, 32'h0102_0304};
+    configure_weights(weights);
+    queue_field(make_content(0.0, 0.0, 3, 13));
+    wait_field_start(last_queued);
+    register_check_all();
+
+    // The second field has a previous field and keeps MC_OFF, and is the first decision loop since rst_n.
+    $display("mc_off: MC_OFF kept into a field with a previous field");
+    queue_field(make_content(0.25, 0.0, 3, 13));
+    still_field = last_queued;
+    check_mc_content(still_field);
+    wait_video_done();
+    register_read(ADDRESS_LOOP, loop_value);
+    check_equal("LOOP after a field without motion compensation", loop_value, 32'd8);
+
+    // Clear MC_OFF early in a field, and set it again in the middle of the next.
+    $display("mc_off: TUNE written while a field runs");
+    queue_field(make_content(0.5, 0.25, 3, 13));
+    check_mc_content(last_queued);
+    write_tune_during(last_queued, 300, 32'h0);
+    register_check_all();
+    queue_field(make_content(1.0, 0.5, 3, 13));
+    check_mc_content(last_queued);
+    write_tune_during(last_queued, 1500, 32'hFFFF_FFFF);
+    register_check_all();
+
+    // Follow a field with motion by one without, whose previous-field vectors are then nonzero.
+    configure_field(16, 24);
+    configure_search(32'h1010_1010, -8, 4, 16);
+    queue_field(make_content(1.5, 0.75, 3, 13));
+    check_mc_content(last_queued);
+
+    // NO_PREV with MC_OFF in the middle of a run, each register written while the other is set
+    $display("mc_off: NO_PREV and MC_OFF together");
+    wait_field_start(last_queued);
+    register_write(ADDRESS_CONTROL, 32'h1);
+    register_check_all();
+    configure_field(16, 16);
+    queue_field(make_content(0.0, 0.0, 3, 14));
+    wait_field_start(last_queued);
+    register_check_all();
+    write_tune_during(last_queued, 0, 32'h0);
+    register_check(ADDRESS_CONTROL, 32'h0);
+    queue_field(make_content(0.5, -0.25, 3, 14));
+    moving_field = last_queued;
+    check_mc_content(moving_field);
+    wait_video_done();
+
+    // Both fields follow a field with no previous field and see no stall, so their blocks must take the same cycles.
+    $display("mc_off: %0d clk cycles from the first to the last block with MC_OFF, %0d without",
+             block_span(still_field), block_span(moving_field));
+    if (block_span(still_field) != block_span(moving_field))
+      report_error($sformatf("field %0d with MC_OFF took %0d cycles over its blocks, field %0d without it %0d",
+                             still_field.number, block_span(still_field), moving_field.number, block_span(moving_field)));
+
+    // MC_OFF on and off again with every stream stalling at random
+    $display("mc_off: TUNE with stalls on every stream");
+    cur_stall_percent = 30;
+    ref_stall_percent = 30;
+    vin_stall_percent = 30;
+    out_stall_percent = 30;
+    vout_stall_percent = 30;
+    register_write(ADDRESS_TUNE, 32'h1);
+    configure_search(32'h1010_1010, 2, -1, 16);
+    queue_field(make_content(1.0, -0.5, 3, 14));
+    check_mc_content(last_queued);
+    write_tune_during(last_queued, 800, 32'h0);
+    queue_field(make_content(1.5, -0.75, 3, 14));
+    check_mc_content(last_queued);
+    wait_video_done();
+
+    // rst_n clears MC_OFF.
+    $display("mc_off: rst_n with MC_OFF set");
+    register_write(ADDRESS_TUNE, 32'h1);
+    register_check(ADDRESS_TUNE, 32'h1);
+    pulse_rst_n(RST_N_MINIMUM_NS);
+    register_check_all();
+  endtask
--- a/design.json
+++ b/design.json
@@ -81,7 +81,8 @@
       "+test=tap",
       "+test=bist",
       "+test=edges",
-      "+test=half_row"
+      "+test=half_row",
+      "+test=mc_off"
     ]
   },
   "spec": "doc/specification.rst",
