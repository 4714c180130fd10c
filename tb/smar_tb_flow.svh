// Field flow and resets

  // arbiter memory, the last cleaned field and its vectors
  logic [15:0] memory_picture [];
  int memory_columns = 0;
  int memory_lines = 0;
  logic [15:0] memory_vectors [];
  int memory_blocks_per_row = 0;
  int memory_block_rows = 0;

  // previous-field vectors that replace the memory for the next field queued
  logic [15:0] injected_vectors [];

  field_record last_queued;

  function automatic content_t make_content(real offset_x, real offset_y, int noise, int pattern);
    content_t content;
    content.offset_x = offset_x;
    content.offset_y = offset_y;
    content.row_shift = '{default: 0.0};
    content.noise = noise;
    content.pattern = pattern;
    return content;
  endfunction

  function automatic logic [15:0] vector_bits(int vx, int vy);
    logic [8:0] horizontal;
    logic [6:0] vertical;
    horizontal = vx[8:0];
    vertical = vy[6:0];
    return {vertical, horizontal};
  endfunction

  // Queue one field on every stream, with the registers that its start will take.
  task automatic queue_field(content_t content);
    field_record f;
    logic [31:0] registers [REGISTER_COUNT];
    logic [15:0] current [];
    logic [15:0] reference_picture [];
    logic [15:0] previous_vectors [];

    // take the registers, less a NO_PREV that an earlier field will clear
    registers = shadow;
    foreach (cur_fields[i]) if (!cur_fields[i].started) registers[ADDRESS_CONTROL][0] = 1'b0;
    f = new(field_count, registers);
    field_count++;

    // build the pictures from the arbiter memory
    make_picture(current, f.columns, f.lines, 8 * f.block_rows, content);
    reference_picture = new[f.lines * f.columns];
    for (int l = 0; l < f.lines; l++)
      for (int c = 0; c < f.columns; c++)
        if (l < memory_lines && c < memory_columns) reference_picture[l * f.columns + c] = memory_picture[l * memory_columns + c];
        else reference_picture[l * f.columns + c] = texture_pixel(c, l, c, 9);
    previous_vectors = new[f.block_count()];
    for (int r = 0; r < f.block_rows; r++)
      for (int x = 0; x < f.blocks_per_row; x++)
        if (injected_vectors.size() == f.block_count()) previous_vectors[r * f.blocks_per_row + x] = injected_vectors[r * f.blocks_per_row + x];
        else if (r < memory_block_rows && x < memory_blocks_per_row) previous_vectors[r * f.blocks_per_row + x] = memory_vectors[r * memory_blocks_per_row + x];
        else previous_vectors[r * f.blocks_per_row + x] = 16'h0000;
    injected_vectors.delete();
    f.build(current, reference_picture, previous_vectors);

    // keep the expected output as the next reference
    memory_picture = f.model.cleaned;
    memory_columns = f.columns;
    memory_lines = f.lines;
    memory_vectors = f.model.vectors;
    memory_blocks_per_row = f.blocks_per_row;
    memory_block_rows = f.block_rows;

    last_queued = f;
    cur_fields.push_back(f);
    out_fields.push_back(f);
    vout_fields.push_back(f);
    if (!f.no_prev) begin
      ref_fields.push_back(f);
      vin_fields.push_back(f);
    end
    $display("[%0t] field %0d queued: W %0d H %0d %s, PENALTY 0x%h GLOBAL 0x%h, motion (%0.2f,%0.2f)", $time, f.number,
             f.blocks_per_row, f.lines, f.no_prev ? "no previous field" : "previous field", f.penalty_register,
             f.global_register, content.offset_x, content.offset_y);
  endtask

  function automatic string video_progress();
    string text;
    text = "";
    if (cur_fields.size() != 0) text = {text, $sformatf(" cur field %0d beat %0d", cur_fields[0].number, cur_fields[0].cur_moved)};
    if (ref_fields.size() != 0) text = {text, $sformatf(" ref field %0d beat %0d", ref_fields[0].number, ref_fields[0].ref_moved)};
    if (vin_fields.size() != 0) text = {text, $sformatf(" vin field %0d beat %0d", vin_fields[0].number, vin_fields[0].vin_moved)};
    if (out_fields.size() != 0) text = {text, $sformatf(" out field %0d beat %0d", out_fields[0].number, out_fields[0].out_moved)};
    if (vout_fields.size() != 0) text = {text, $sformatf(" vout field %0d beat %0d", vout_fields[0].number, vout_fields[0].vout_moved)};
    return text;
  endfunction

  // Wait for every queued beat to move, reporting where the streams stopped.
  task automatic wait_video_done(longint limit_cycles = 400000);
    longint start;
    start = cycle;
    while (!video_idle()) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        report_error($sformatf("video stopped:%s", video_progress()));
        return;
      end
    end
  endtask

  task automatic wait_field_start(field_record f);
    longint start;
    start = cycle;
    while (!f.started && cycle - start < 400000) @(posedge clk);
    if (!f.started) report_error($sformatf("field %0d never started:%s", f.number, video_progress()));
  endtask

  // register settings
  task automatic configure_field(int blocks_per_row, int lines);
    logic [3:0] width_code;
    logic [9:0] line_count;
    width_code = 4'(blocks_per_row / 16);
    line_count = 10'(lines);
    register_write(ADDRESS_FIELD, {6'h0, line_count, 8'h0, width_code, 4'h0});
  endtask

  task automatic configure_search(logic [31:0] penalty, int pan_x, int pan_y, int global_penalty);
    register_write(ADDRESS_PENALTY, penalty);
    register_write(ADDRESS_GLOBAL, {8'h0, 8'(global_penalty), vector_bits(pan_x, pan_y)});
  endtask

  task automatic configure_weights(logic [31:0] weights [4]);
    for (int n = 0; n < 4; n++) register_write(ADDRESS_WEIGHT0 + 8'(n), weights[n]);
  endtask

  // Draw penalties, a pan vector that may lie beyond the range, and weights that may exceed 16.
  task automatic configure_random();
    logic [31:0] weights [4];
    configure_search({8'($urandom_range(80)), 8'($urandom_range(60)), 8'($urandom_range(60)), 8'($urandom_range(40))},
                     $urandom_range(400) - 200, $urandom_range(100) - 50, $urandom_range(80));
    for (int n = 0; n < 4; n++)
      weights[n] = {3'h0, 5'($urandom_range(20)), 3'h0, 5'($urandom_range(20)), 3'h0, 5'($urandom_range(20)), 3'h0, 5'($urandom_range(20))};
    configure_weights(weights);
  endtask

  // minimum reset lengths
  localparam real RST_N_MINIMUM_NS = 80.0;
  localparam real CFG_RST_N_MINIMUM_NS = 40.0;
  localparam real TRST_N_MINIMUM_NS = 50.0;

  // resets
  task automatic assert_rst_n();
    rst_n = 1'b0;
    flush_streams();
    shadow = RESET_VALUE;
    loop_measured = 1'b0;
    $display("[%0t] rst_n asserted", $time);
  endtask

  task automatic release_rst_n();
    rst_n = 1'b1;
    $display("[%0t] rst_n released", $time);
  endtask

  task automatic pulse_rst_n(real length_ns);
    assert_rst_n();
    #(length_ns);
    release_rst_n();
  endtask

  task automatic pulse_cfg_rst_n(real length_ns);
    cfg_rst_n = 1'b0;
    $display("[%0t] cfg_rst_n asserted", $time);
    #(length_ns);
    cfg_rst_n = 1'b1;
    $display("[%0t] cfg_rst_n released", $time);
  endtask

  task automatic pulse_trst_n(real length_ns);
    trst_n = 1'b0;
    $display("[%0t] trst_n asserted", $time);
    #(length_ns);
    trst_n = 1'b1;
    $display("[%0t] trst_n released", $time);
  endtask

  // Assert every reset with an edge, so that asynchronous clears act, then bring the TAP to Run-Test/Idle.
  task automatic start_up();
    #1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    #200;
    reset_acted = 1'b1;
    trst_n = 1'b1;
    #13;
    cfg_rst_n = 1'b1;
    #17;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    tap_to_idle();
    $display("[%0t] out of reset", $time);
  endtask

  // Configure a small field and run one field with no previous field and one with.
  task automatic run_clean_fields(int blocks_per_row, int lines, int pattern);
    configure_field(blocks_per_row, lines);
    queue_field(make_content(0.0, 0.0, 3, pattern));
    queue_field(make_content(1.25, -0.5, 3, pattern));
    wait_video_done();
  endtask

  // Read LOOP, print the figures and the verdict.
  task automatic finish_test();
    logic [31:0] loop_value;
    wait_video_done();
    register_read(ADDRESS_LOOP, loop_value);
    if (fields_completed != 0) $display("FIGURE decision_loop_cycles %0d", loop_value[7:0]);
    if (loop_measured) check_equal("LOOP after fields with a previous field", loop_value, 32'd8);
    else check_equal("LOOP with no decision loop since rst_n", loop_value, 32'd0);
    $display("%0d fields completed, %0d register accesses, %0d clk cycles", fields_completed, register_accesses, cycle);
    if (errors != 0) $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    else $display("BENCH PASS");
    $finish;
  endtask
