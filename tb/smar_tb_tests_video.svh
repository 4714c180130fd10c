// Video tests

  // sustained workload at 1920 pixels a line
  task automatic test_workload();
    field_record measured;
    longint span;
    int blocks;
    watchdog_ns = 4_000_000;
    configure_field(240, 24);
    configure_search(32'h4020_1008, 192, 0, 24);
    queue_field(make_content(0.0, 0.0, 4, 1));
    queue_field(make_content(1.25, 0.5, 4, 1));
    measured = last_queued;

    // Move the picture by -48 pixels, so that the window ring is seen at the far left of every block.
    wait_field_start(measured);
    configure_search(32'h4020_1008, -192, 0, 24);
    queue_field(make_content(-46.75, 0.5, 4, 1));
    wait_video_done();

    // Measure two full block rows, from the last block of row 0 to the last block of row 2.
    blocks = (measured.block_rows - 1) * measured.blocks_per_row;
    span = measured.block_out_cycle[measured.block_count() - 1] - measured.block_out_cycle[measured.blocks_per_row - 1];
    $display("FIGURE cycles_per_block %0d", (span + blocks / 2) / blocks);
    $display("workload: %0d blocks in %0d clk cycles, %0.2f cycles a block", blocks, span, real'(span) / blocks);
    if ((span + blocks / 2) / blocks > 87) report_error($sformatf("%0d cycles for %0d blocks, more than 87 a block with no stream stalled", span, blocks));
  endtask

  // random stalls on every stream over several fields
  task automatic test_stalls();
    int blocks_per_row;
    watchdog_ns = 6_000_000;
    blocks_per_row = $urandom_range(1) ? 32 : 16;
    cur_stall_percent = $urandom_range(10, 60);
    ref_stall_percent = $urandom_range(10, 60);
    vin_stall_percent = $urandom_range(10, 60);
    out_stall_percent = $urandom_range(10, 60);
    vout_stall_percent = $urandom_range(10, 80);
    $display("stalls: W %0d, stall percent cur %0d ref %0d vin %0d out %0d vout %0d", blocks_per_row,
             cur_stall_percent, ref_stall_percent, vin_stall_percent, out_stall_percent, vout_stall_percent);
    configure_field(blocks_per_row, $urandom_range(16, 40));
    queue_field(make_content(0.0, 0.0, 4, seed));

    // Reconfigure while each field runs, so that every write applies to the next one.
    for (int n = 1; n < 5; n++) begin
      wait_field_start(last_queued);
      configure_random();
      if (n == 3) configure_field(blocks_per_row, $urandom_range(16, 40));
      queue_field(make_content(0.75 * n, -0.5 * n, 4, seed));
    end
    wait_video_done();
  endtask

  // a long vout_ready stall while every other stream flows
  task automatic test_vout_stall();
    field_record held;
    int out_before;
    watchdog_ns = 3_000_000;
    configure_field(32, 16);
    configure_search(32'h2010_0804, -12, 6, 8);
    queue_field(make_content(0.0, 0.0, 3, 2));
    queue_field(make_content(2.5, 0.75, 3, 2));
    held = last_queued;
    wait_field_start(held);
    repeat (200) @(posedge clk);
    vout_hold = 1'b1;
    $display("[%0t] vout_ready held low", $time);
    repeat (6000) @(posedge clk);
    out_before = held.out_moved;
    repeat (1000) @(posedge clk);
    if (held.out_moved != out_before) report_error("out beats still moving 6000 cycles into a vout_ready stall");
    vout_hold = 1'b0;
    $display("[%0t] vout_ready released after 7000 cycles, %0d of %0d vout beats moved", $time, held.vout_moved, held.vout_beats.size());
    queue_field(make_content(4.0, 1.5, 3, 2));
    wait_video_done();
  endtask

  // vector limits, chroma at odd vectors, field edges and NO_PREV in the middle of a run
  task automatic test_edges();
    logic [15:0] vectors [];
    content_t content;
    watchdog_ns = 6_000_000;
    configure_field(32, 24);
    queue_field(make_content(0.0, 0.0, 2, 3));

    // pan beyond the range in both directions, clamped to 48 and 11 pixels
    wait_field_start(last_queued);
    configure_search(32'hFFFF_FFFF, 255, 63, 0);
    queue_field(make_content(48.0, 11.0, 2, 3));
    wait_field_start(last_queued);
    configure_search(32'hFFFF_FFFF, -256, -64, 0);
    queue_field(make_content(0.0, 0.0, 2, 3));

    // odd and fractional horizontal vectors
    wait_field_start(last_queued);
    configure_search(32'hFFFF_FFFF, 5, 3, 0);
    queue_field(make_content(1.25, 0.75, 2, 3));
    wait_field_start(last_queued);
    configure_search(32'hFFFF_FFFF, -7, -1, 0);
    queue_field(make_content(-0.5, 0.5, 2, 3));
    wait_field_start(last_queued);
    configure_search(32'h0808_0808, -3, 2, 4);
    queue_field(make_content(-1.25, 0.25, 2, 3));

    // A flat field with no previous field in the middle of the run, then equal costs everywhere.
    wait_field_start(last_queued);
    register_write(ADDRESS_CONTROL, 32'h1);
    queue_field(make_content(0.0, 0.0, 0, 0));
    wait_field_start(last_queued);
    configure_search(32'h1010_1010, 40, -20, 16);
    queue_field(make_content(0.0, 0.0, 0, 0));

    // Move each pair of block rows by its own vector and inject it on the even rows, with random vectors
    // on the odd rows. T0 then wins on even rows and T1 on odd rows, a previous-field vector overwritten
    // too early changes the winner, and the zero rules show at the right and bottom edges.
    wait_field_start(last_queued);
    register_write(ADDRESS_CONTROL, 32'h1);
    configure_field(32, 48);
    queue_field(make_content(0.0, 0.0, 2, 4));
    wait_field_start(last_queued);
    configure_search(32'hFF00_FFFF, 0, 0, 255);
    content = make_content(0.0, 11.0, 2, 4);
    content.row_shift = '{48.0, 5.5, 5.5, -6.25, -6.25, 48.0, 0.0, 0.0};
    vectors = new[32 * 6];
    foreach (vectors[b]) begin
      int r;
      r = b / 32;
      if (r == 0) vectors[b] = vector_bits(255, 63);
      else if (r % 2 == 0) vectors[b] = vector_bits(int'(4.0 * content.row_shift[r]), 44);
      else vectors[b] = vector_bits($urandom_range(511) - 256, $urandom_range(127) - 64);
    end
    injected_vectors = vectors;
    queue_field(content);
    wait_video_done();
  endtask

  // a last block row half outside the field
  task automatic test_half_row();
    watchdog_ns = 8_000_000;
    configure_field(16, 20);
    queue_field(make_content(0.0, 0.0, 3, 5));
    wait_field_start(last_queued);
    configure_search(32'h1008_0402, 3, 5, 6);
    queue_field(make_content(0.75, 1.25, 3, 5));

    // Pull every reference read down to line H-1 with the largest downward vector.
    wait_field_start(last_queued);
    configure_search(32'hFFFF_FFFF, 0, 44, 0);
    queue_field(make_content(0.75, 12.25, 3, 5));
    wait_field_start(last_queued);
    configure_field(16, 36);
    configure_search(32'h2010_0804, -6, 9, 10);
    queue_field(make_content(1.0, 12.0, 3, 5));
    wait_field_start(last_queued);
    configure_search(32'hFFFF_FFFF, 2, 44, 0);
    queue_field(make_content(1.5, 23.0, 3, 5));

    // the full 1080i height, 68 block rows with the last half outside
    wait_field_start(last_queued);
    register_write(ADDRESS_CONTROL, 32'h1);
    configure_field(16, 540);
    queue_field(make_content(0.0, 0.0, 3, 6));
    wait_field_start(last_queued);
    configure_search(32'h2010_0804, -5, 7, 12);
    queue_field(make_content(-1.25, 1.75, 3, 6));

    // H = 132, so that the lines past H that a downward vector reaches have bit 7 set
    wait_field_start(last_queued);
    configure_field(16, 132);
    configure_search(32'hFFFF_FFFF, 3, 44, 0);
    queue_field(make_content(-0.5, 12.75, 3, 6));
    wait_video_done();
  endtask
