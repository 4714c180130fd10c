// Minimum reset length tests

  // Walk the TAP through random states.
  task automatic tap_random_walk();
    tap_moves(16'($urandom), $urandom_range(1, 16));
  endtask

  // Keep a field running, reconfigured at random while idle.
  task automatic ensure_traffic();
    if (video_idle()) begin
      configure_random();
      queue_field(make_content(0.5 * field_count, -0.25 * field_count, 3, 11));
    end
  endtask

  // Check the block after a reset: registers, then a clean field or the field that kept running.
  task automatic check_after_reset(bit video_reset, bit tap_reset);
    wait (!register_busy);
    if (tap_reset) check_tap_after_reset();
    else begin
      tap_reset_by_tms();
      tap_to_idle();
    end
    register_check_all();
    if (video_reset) begin
      configure_field(16, 16);
      queue_field(make_content(0.0, 0.0, 3, 12));
    end
    queue_field(make_content(0.75, 0.25, 3, 12));
    wait_video_done();
  endtask

  // Assert the chosen resets together, each for exactly its minimum length.
  task automatic pulse_minimum(bit video, bit port, bit tap);
    string names;
    names = "";
    if (video) names = {names, " rst_n"};
    if (port) names = {names, " cfg_rst_n"};
    if (tap) names = {names, " trst_n"};
    $display("[%0t] resets at minimum length:%s", $time, names);
    fork
      if (video) pulse_rst_n(RST_N_MINIMUM_NS);
      if (port) pulse_cfg_rst_n(CFG_RST_N_MINIMUM_NS);
      if (tap) pulse_trst_n(TRST_N_MINIMUM_NS);
    join
  endtask

  // From a random state with a read in flight, apply resets at their minimum lengths.
  task automatic reset_from_random_state(bit video, bit port, bit tap);
    logic [31:0] data;
    ensure_traffic();
    wait_field_start(last_queued);
    repeat ($urandom_range(100, 1200)) @(posedge clk);
    tap_random_walk();
    fork
      register_read(8'($urandom_range(0, 12)), data);
    join_none
    repeat ($urandom_range(0, 5)) @(posedge cfg_clk);
    #($urandom_range(0, 19));
    pulse_minimum(video, port, tap);
    check_after_reset(video, tap);
  endtask

  // Measure one write handshake, from the request to the acknowledge dropping.
  task automatic measure_handshake(output real length_ns);
    realtime start;
    fork
      register_write(ADDRESS_PENALTY, shadow[ADDRESS_PENALTY]);
    join_none
    wait_request_raised();
    start = $realtime;
    wait (!register_busy);
    length_ns = $realtime - start;
  endtask

  // Start the reset in every clk cycle of a write handshake.
  task automatic sweep_handshake(bit video, real length_ns);
    int steps;
    logic [31:0] value;
    steps = int'(length_ns / clk_period_ns) + 2;
    $display("[%0t] sweep of %s over %0d clk cycles of a %0.1f ns handshake", $time, video ? "rst_n" : "cfg_rst_n", steps, length_ns);
    for (int s = 0; s < steps; s++) begin
      value = $urandom;
      fork
        register_write(ADDRESS_PENALTY, value);
      join_none
      wait_request_raised();
      #(s * clk_period_ns + 0.4);
      if (video) pulse_minimum(1'b1, 1'b0, 1'b0);
      else pulse_minimum(1'b0, 1'b1, 1'b0);
      wait (!register_busy);
      check_after_reset(video, 1'b0);
    end
  endtask

  task automatic test_reset_lengths();
    real length_ns;
    watchdog_ns = 8_000_000;
    cur_stall_percent = 20;
    ref_stall_percent = 20;
    vin_stall_percent = 20;
    out_stall_percent = 20;
    vout_stall_percent = 20;
    configure_field(16, 16);
    queue_field(make_content(0.0, 0.0, 3, 11));
    wait_video_done();

    // each reset alone and all together, from a random state
    reset_from_random_state(1'b1, 1'b0, 1'b0);
    reset_from_random_state(1'b0, 1'b1, 1'b0);
    reset_from_random_state(1'b0, 1'b0, 1'b1);
    reset_from_random_state(1'b1, 1'b1, 1'b1);

    // the reset start swept over a register transfer between clocks
    cur_stall_percent = 0;
    ref_stall_percent = 0;
    vin_stall_percent = 0;
    out_stall_percent = 0;
    vout_stall_percent = 0;
    measure_handshake(length_ns);
    sweep_handshake(1'b0, length_ns);
    sweep_handshake(1'b1, length_ns);
  endtask
