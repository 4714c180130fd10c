// Register, TAP and BIST tests

  // Keep fields flowing behind a test, each queued once the one before has started.
  task automatic video_background(int count, int pattern);
    for (int n = 0; n < count; n++) begin
      if (last_queued != null && cur_fields.size() != 0) wait_field_start(last_queued);
      queue_field(make_content(0.5 * n, 0.25 * n, 3, pattern));
    end
  endtask

  task automatic test_registers();
    logic [31:0] patterns [5];
    logic [31:0] weights [4];
    logic [31:0] data;
    field_record running;
    watchdog_ns = 4_000_000;

    // reset values
    $display("registers: reset values");
    for (int a = 0; a < REGISTER_COUNT; a++) register_check(a[7:0], RESET_VALUE[a]);

    // Write every register with patterns, and read it back masked.
    $display("registers: write and read back");
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, $urandom};
    for (int a = 0; a < REGISTER_COUNT; a++)
      foreach (patterns[p]) begin
        register_write(a[7:0], patterns[p]);
        register_check(a[7:0], shadow[a]);
      end

    // Write and read every unmapped address, and check that no register changed.
    $display("registers: unmapped addresses");
    for (int a = REGISTER_COUNT; a < 256; a++) begin
      register_write(a[7:0], 32'hFFFF_FFFF);
      register_check(a[7:0], 32'h0);
    end
    register_check_all();

    // no previous field, NO_PREV clearing itself and STATUS
    $display("registers: NO_PREV and STATUS");
    configure_field(16, 16);
    register_write(ADDRESS_CONTROL, 32'h1);
    register_check(ADDRESS_CONTROL, 32'h1);
    configure_search(32'h4020_1008, 4, -2, 24);
    weights = '{32'h090A_0B0C, 32'h0506_0708, 32'h0102_0304, 32'h0000_0000};
    configure_weights(weights);
    queue_field(make_content(0.0, 0.0, 3, 6));
    wait_field_start(last_queued);
    register_check(ADDRESS_CONTROL, 32'h0);
    register_check(ADDRESS_STATUS, 32'h0000_0101);
    wait_video_done();
    register_check(ADDRESS_STATUS, 32'h0000_0100);
    register_check(ADDRESS_LOOP, 32'h0);

    // Change every setting while a field runs: the field keeps the old ones and the next takes the new.
    $display("registers: writes while a field runs");
    queue_field(make_content(1.25, 0.5, 3, 6));
    running = last_queued;
    wait_field_start(running);
    configure_field(16, 24);
    configure_search(32'h0C30_2418, -9, 5, 3);
    weights = '{32'h1F11_100F, 32'h0D1A_0B17, 32'h0815_0613, 32'h0002_1001};
    configure_weights(weights);
    register_check_all();
    register_check(ADDRESS_ID, RESET_VALUE[ADDRESS_ID]);
    register_check(ADDRESS_STATUS, 32'h0000_0201);
    if (running.out_moved == running.out_beats.size()) report_error("field ended before the register writes completed");
    queue_field(make_content(2.5, 1.0, 3, 6));
    wait_video_done();
    register_check(ADDRESS_STATUS, 32'h0000_0300);

    // A width code of 0 is taken as 16 blocks and a height below 16 as 16 lines.
    $display("registers: FIELD below its range");
    register_write(ADDRESS_FIELD, 32'h0005_0000);
    register_check(ADDRESS_FIELD, 32'h0005_0000);
    queue_field(make_content(3.0, 1.25, 3, 6));
    wait_video_done();

    // NO_PREV written to 1 and back to 0 leaves the next field with its previous field.
    register_write(ADDRESS_CONTROL, 32'h1);
    register_check(ADDRESS_CONTROL, 32'h1);
    register_write(ADDRESS_CONTROL, 32'h0);
    register_check(ADDRESS_CONTROL, 32'h0);
    configure_field(16, 16);
    queue_field(make_content(3.5, 1.5, 3, 6));
    wait_video_done();
    register_read(ADDRESS_STATUS, data);
    check_equal("STATUS after five fields", data, 32'h0000_0500);
  endtask

  // Poll the BIST status until done, through Capture-DR, Shift-DR and Update-DR back to Run-Test/Idle.
  task automatic poll_bist(longint start_cycle, logic [10:0] expected_fails = 11'h0);
    logic [11:0] status;
    longint poll_cycle;
    int running_polls;
    int done_polls;
    running_polls = 0;
    done_polls = 0;
    while (done_polls < 4) begin
      poll_cycle = cycle;
      tap_read_status(status);
      if (!status[0]) begin
        if (done_polls != 0) report_error("BIST done dropped again: the test restarted");
        running_polls++;
        if (cycle - start_cycle > 3600) begin
          report_error("BIST not done 3600 clk cycles after its start");
          return;
        end
      end
      else begin
        // March C- takes ten operations on each of 256 addresses, so done cannot come sooner.
        // The status is captured within four tck cycles (27 clk cycles) of the poll's start.
        if (poll_cycle + 30 < start_cycle + 2560) report_error($sformatf("BIST done %0d clk cycles after its start", poll_cycle - start_cycle));
        if (done_polls == 0) $display("[%0t] BIST done within %0d clk cycles of its start", $time, cycle - start_cycle);
        check_equal("BIST fail bits", status[11:1], expected_fails);
        done_polls++;
      end
    end
    if (running_polls == 0) report_error("BIST status showed done at once: the test did not run");
  endtask

  // Load RUNBIST and read the status on the way to Run-Test/Idle, where the next test starts.
  task automatic reload_and_read_status(output logic [11:0] status);
    logic [63:0] data_out;
    tap_load_instruction(INSTRUCTION_RUNBIST, 1'b0);
    tap_shift(1'b0, 12, 64'h0, data_out);
    status = data_out[11:0];
  endtask

  // clk cycles from the first clk edge after the start to done, with the datapath running at the start
  localparam int BIST_CYCLES = 2572;

  // Start a March test from a running datapath, stop tck once so that a rising edge comes 0.8 clk cycles
  // before done or 0.2 cycles after it, and capture the status three tck cycles after that edge. Done passes
  // two synchronizer stages and a register on tck, so the capture shows done only if the aligned edge
  // sampled it. Without the stop, a done off by a few clk cycles would land between the same tck edges.
  task automatic check_bist_length(bit after_done);
    realtime start_edge;
    realtime done_time;
    realtime aligned_edge;
    real offset;
    string edge_name;
    logic [11:0] status;

    // run the datapath, so that the stop takes its two cycles
    pulse_rst_n(100.0);
    repeat (20) @(posedge clk);
    tap_load_instruction(INSTRUCTION_RUNBIST);

    // take the start edge and the clk edge that samples it
    @(posedge tck);
    start_edge = $realtime;
    @(posedge clk);
    done_time = $realtime + BIST_CYCLES * clk_period_ns;

    // align tck to done
    aligned_edge = done_time + (after_done ? 0.2 : -0.8) * clk_period_ns;
    offset = aligned_edge - (start_edge + TCK_PERIOD_NS);
    tck_stop_ns = offset - TCK_PERIOD_NS * $floor(offset / TCK_PERIOD_NS);

    // Capture-DR three tck cycles after the aligned edge
    edge_name = after_done ? "0.2 clk cycles after" : "0.8 clk cycles before";
    #(aligned_edge + 1.0 - $realtime);
    tap_read_status(status);
    $display("[%0t] bist: status 0x%03h with a tck edge %s done is due", $time, status, edge_name);
    check_equal($sformatf("BIST status with a tck edge %s done is due", edge_name), status, after_done ? 12'h001 : 12'h000);
  endtask

  task automatic test_bist();
    longint start_cycle;
    longint moved_at_start [5];
    logic [11:0] status;
    watchdog_ns = 3_000_000;
    configure_field(32, 16);
    queue_field(make_content(0.0, 0.0, 3, 7));
    queue_field(make_content(1.0, 0.5, 3, 7));
    wait_field_start(last_queued);
    repeat ($urandom_range(300, 1500)) @(posedge clk);

    // Start the March test during traffic, and give up the field in progress.
    $display("[%0t] bist: RUNBIST loaded during field %0d", $time, last_queued.number);
    video_checking = 1'b0;
    tap_load_instruction(INSTRUCTION_RUNBIST);
    start_cycle = cycle;

    // Allow 16 clk cycles for the start to cross from tck, then only buffered output beats may move.
    repeat (16) @(posedge clk);
    #1;
    moved_at_start = beats_moved;
    poll_bist(start_cycle);
    if (beats_moved[0] != moved_at_start[0] || beats_moved[1] != moved_at_start[1] || beats_moved[2] != moved_at_start[2] ||
        beats_moved[3] > moved_at_start[3] + 2 || beats_moved[4] > moved_at_start[4] + 3)
      report_error($sformatf("beats moved during the March test: cur %0d ref %0d vin %0d out %0d vout %0d",
                             beats_moved[0] - moved_at_start[0], beats_moved[1] - moved_at_start[1],
                             beats_moved[2] - moved_at_start[2], beats_moved[3] - moved_at_start[3],
                             beats_moved[4] - moved_at_start[4]));

    // The status is kept when RUNBIST is loaded again, and a second test starts.
    reload_and_read_status(status);
    check_equal("BIST status after RUNBIST loaded again", status, 12'h001);
    repeat (500) @(posedge clk);
    tap_read_status(status);
    check_equal("BIST status while the second test runs", status, 12'h000);

    // The second test goes on to its end through trst_n and keeps its status, then a third starts.
    $display("[%0t] bist: trst_n during the second March test", $time);
    pulse_trst_n(TRST_N_MINIMUM_NS);
    repeat (3000) @(posedge clk);
    tap_to_idle();
    reload_and_read_status(status);
    check_equal("BIST status after trst_n during the test", status, 12'h001);

    // rst_n stops the third test at once and clears the status.
    $display("[%0t] bist: rst_n during the third March test", $time);
    repeat (500) @(posedge clk);
    pulse_rst_n(100.0);
    video_checking = 1'b1;
    repeat (10) @(posedge clk);
    tap_read_status(status);
    check_equal("BIST status after rst_n", status, 12'h0);
    run_clean_fields(32, 16, 7);
    tap_read_status(status);
    check_equal("BIST status after the clean fields", status, 12'h0);
    register_check_all();

    // March test length, measured at the tck edges on either side of done
    $display("[%0t] bist: March test length", $time);
    check_bist_length(1'b0);
    check_bist_length(1'b1);
    pulse_rst_n(100.0);
  endtask

  // Status bit of a macro named as in +macro: bank0 to bank7, vector0 to vector2
  function automatic int status_bit_of(string name);
    for (int k = 0; k < 8; k++) if (name == $sformatf("bank%0d", k)) return 1 + k;
    for (int k = 0; k < 3; k++) if (name == $sformatf("vector%0d", k)) return 9 + k;
    return 0;
  endfunction

  // Run the March test with the macro that +macro names failing. The fault
  // itself is injected by the top in tests/cases/smar_bist_fault.sv, since
  // this bench sees only the ports.
  task automatic test_bist_fault();
    string macro;
    logic [11:0] expected;
    logic [11:0] status;
    watchdog_ns = 1_000_000;
    expected = 12'h001;
    if ($value$plusargs("macro=%s", macro)) begin
      if (status_bit_of(macro) == 0) report_error($sformatf("unknown macro %s", macro));
      else expected[status_bit_of(macro)] = 1'b1;
    end
    else macro = "none";
    $display("[%0t] bist_fault: RUNBIST with %s failing, status 0x%03h expected", $time, macro, expected);
    tap_load_instruction(INSTRUCTION_RUNBIST);
    poll_bist(cycle, expected[11:1]);

    // trst_n keeps the status, and rst_n during the next test clears it
    pulse_trst_n(TRST_N_MINIMUM_NS);
    tap_to_idle();
    reload_and_read_status(status);
    check_equal("BIST status after trst_n", status, expected);
    repeat (500) @(posedge clk);
    pulse_rst_n(100.0);
    repeat (10) @(posedge clk);
    tap_read_status(status);
    check_equal("BIST status after rst_n", status, 12'h0);
  endtask

  task automatic test_tap();
    logic [63:0] data_out;
    logic [63:0] pattern;
    logic [3:0] code;
    watchdog_ns = 4_000_000;
    configure_field(16, 16);
    fork
      video_background(6, 8);
    join_none

    // IR capture and bypass on every code but RUNBIST
    $display("tap: every instruction code");
    for (int c = 0; c < 16; c++) begin
      code = c[3:0];
      if (code == INSTRUCTION_RUNBIST) continue;
      tap_load_instruction(code);
      if (expected_test_mode != (code == INSTRUCTION_SCAN)) report_error($sformatf("test mode model wrong for code %b", code));
      tap_check_length(1, $sformatf("instruction %b", code));
    end

    // Pause in the middle of an instruction scan and of a data scan, and capture with no shift.
    $display("tap: scans with a pause");
    tap_shift(1'b1, 4, {60'h0, INSTRUCTION_SCAN}, data_out, 1'b1, 2);
    check_equal("Capture-IR value across a pause", data_out[3:0], 4'b0001);
    check_equal("instruction loaded across a pause", instruction, INSTRUCTION_SCAN);
    pattern = {$urandom, $urandom};
    tap_shift(1'b0, 40, pattern, data_out, 1'b1, 17);
    check_equal("bypass across a pause", data_out[39:0], {pattern[38:0], 1'b0});
    tap_moves(16'b0_1101, 5);
    tap_load_instruction(INSTRUCTION_BYPASS);

    // An instruction scan with no shift cycle loads 0001, which is BYPASS.
    $display("tap: instruction scans without shift cycles");
    tap_load_instruction(INSTRUCTION_SCAN);
    tap_scan_without_shift();
    check_equal("instruction after a scan without shift", instruction, 4'b0001);
    tap_check_length(1, "after a scan without shift");
    tap_scan_without_shift();
    tap_check_length(1, "after a second scan without shift");

    // Test-Logic-Reset by five TMS=1 and by trst_n in the middle of a data scan
    $display("tap: Test-Logic-Reset");
    tap_load_instruction(INSTRUCTION_SCAN);
    tap_reset_by_tms();
    tap_to_idle();
    check_equal("test mode after five TMS=1", expected_test_mode, 1'b0);
    tap_check_length(1, "after five TMS=1");
    tap_load_instruction(INSTRUCTION_SCAN);
    tap_moves(16'b0000_0001, 8);
    pulse_trst_n(60.0);
    tap_to_idle();
    tap_check_length(1, "after trst_n");

    // RUNBIST selects the 12-bit status without starting the test outside Run-Test/Idle.
    $display("tap: RUNBIST data register");
    tap_load_instruction(INSTRUCTION_RUNBIST, 1'b0);
    tap_shift(1'b0, 40, 64'hA5, data_out, 1'b0);
    check_equal("status before any BIST", data_out[11:0], 12'h0);
    check_equal("status register length", data_out[19:12], 8'hA5);
    pulse_trst_n(60.0);
    tap_to_idle();
    repeat (200) tap_to_idle();
    tap_load_instruction(INSTRUCTION_RUNBIST, 1'b0);
    tap_shift(1'b0, 12, 64'h0, data_out, 1'b0);
    check_equal("status after trst_n cleared the armed start", data_out[11:0], 12'h0);
    pulse_trst_n(60.0);
    tap_to_idle();
    wait_video_done();

    // Run the March test, then leave RUNBIST by Test-Logic-Reset.
    $display("tap: RUNBIST from Run-Test/Idle");
    tap_load_instruction(INSTRUCTION_RUNBIST);
    poll_bist(cycle);
    tap_reset_by_tms();
    tap_to_idle();
    tap_check_length(1, "after RUNBIST and five TMS=1");
    pulse_rst_n(100.0);
    run_clean_fields(16, 16, 8);
  endtask
