// Reset tests

  task automatic wait_request_raised();
    if (cfg_req !== 1'b1) @(posedge cfg_req);
  endtask

  // Check that a reset of the TAP left it in Test-Logic-Reset with BYPASS, then use it at once.
  task automatic check_tap_after_reset();
    tap_to_idle();
    tap_load_instruction(INSTRUCTION_BYPASS);
    tap_check_length(1, "first scan after trst_n");
  endtask

  // cfg_rst_n alone, during a read in mid-traffic
  task automatic reset_cfg_during_read(bit during_access);
    field_record running;
    logic [31:0] data;
    logic [7:0] address;
    queue_field(make_content(1.0 * field_count, 0.5, 3, 9));
    running = last_queued;
    wait_field_start(running);
    repeat ($urandom_range(200, 1500)) @(posedge clk);
    address = 8'($urandom_range(1, 8));
    if (during_access) begin
      fork
        register_read(address, data);
      join_none
      wait_request_raised();
      repeat ($urandom_range(0, 2)) @(posedge cfg_clk);
      #($urandom_range(1, 19));
      pulse_cfg_rst_n(CFG_RST_N_MINIMUM_NS + $urandom_range(60));
      wait (!register_busy);
      check_equal($sformatf("read of 0x%02h held through cfg_rst_n", address), data, shadow[address]);
    end
    else begin
      pulse_cfg_rst_n(CFG_RST_N_MINIMUM_NS + $urandom_range(60));
      register_check(address, shadow[address]);
    end
    register_check_all();
    if (running.out_moved == running.out_beats.size()) report_error("field ended before cfg_rst_n was tested");
    wait_video_done();
  endtask

  // trst_n alone, in the middle of an instruction scan and of traffic
  task automatic reset_tap_during_scan();
    field_record running;
    queue_field(make_content(1.0 * field_count, 0.5, 3, 9));
    running = last_queued;
    wait_field_start(running);
    repeat ($urandom_range(200, 1500)) @(posedge clk);
    tap_moves(16'b0000_0000_0011, 4 + $urandom_range(1, 3));
    #($urandom_range(1, 40));
    pulse_trst_n(TRST_N_MINIMUM_NS + $urandom_range(50));
    check_tap_after_reset();
    register_check_all();
    if (running.out_moved == running.out_beats.size()) report_error("field ended before trst_n was tested");
    wait_video_done();
  endtask

  // rst_n alone, during a FIELD write, a bypass scan and traffic
  task automatic reset_video_during_write(real length_ns);
    logic [63:0] data_out;
    logic [63:0] pattern;
    logic [31:0] small_field;
    field_record running;
    queue_field(make_content(1.0 * field_count, 0.5, 3, 9));
    running = last_queued;
    wait_field_start(running);
    repeat ($urandom_range(200, 1500)) @(posedge clk);
    small_field = {6'h0, 10'd16, 8'h0, 4'h1, 4'h0};
    pattern = {$urandom, $urandom};
    fork
      register_write(ADDRESS_FIELD, small_field);
      tap_shift(1'b0, 48, pattern, data_out);
    join_none
    wait_request_raised();
    #($urandom_range(1, 15));
    if (cfg_ack !== 1'b0) report_error("bench: FIELD write acknowledged before rst_n");
    assert_rst_n();

    // Queue the next fields before the release, so that ref_* and vin_* are offered in its first cycle.
    cur_hold = 1'b1;
    shadow[ADDRESS_FIELD] = small_field;
    queue_field(make_content(0.0, 0.0, 3, 10));
    queue_field(make_content(0.5, 0.25, 3, 10));
    #(length_ns);
    release_rst_n();

    // Read the cleared registers before the first field starts.
    wait (!register_busy);
    for (int a = 0; a < REGISTER_COUNT; a++) register_check(a[7:0], a == ADDRESS_FIELD ? small_field : RESET_VALUE[a]);
    cur_hold = 1'b0;
    wait (!tap_busy);
    if (data_out[47:1] !== pattern[46:0]) report_error("bypass scan across rst_n was disturbed");
    wait_video_done();
  endtask

  task automatic test_resets();
    watchdog_ns = 6_000_000;
    configure_field(16, 16);
    queue_field(make_content(0.0, 0.0, 3, 9));
    $display("resets: cfg_rst_n during a read");
    reset_cfg_during_read(1'b1);
    $display("resets: cfg_rst_n between accesses");
    reset_cfg_during_read(1'b0);
    $display("resets: trst_n during an instruction scan");
    reset_tap_during_scan();
    $display("resets: rst_n during a FIELD write");
    reset_video_during_write(RST_N_MINIMUM_NS + $urandom_range(100));
    $display("resets: cfg_rst_n and trst_n once more");
    reset_cfg_during_read(1'b1);
    reset_tap_during_scan();
    reset_video_during_write(RST_N_MINIMUM_NS + $urandom_range(100));
  endtask
