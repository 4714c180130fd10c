// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;
  localparam integer CHAINS = 8;
  localparam integer MAX_CYCLES = 8192;
  localparam integer SNAPSHOTS = 16;
  localparam integer REPORTS = 5;
  localparam integer FLUSH_CYCLES = 64;
  localparam integer WINDOW = 64;

  // Tester-driven ports
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;
  wire tdo;
  wire cur_ready, ref_ready, vin_ready, vout_valid, out_valid, cfg_ack;
  wire [31:0] vout_data, cfg_rdata;
  wire [63:0] out_data;

  smar dut (
    .clk(clk), .rst_n(rst_n),
    .cur_valid(1'b0), .cur_ready(cur_ready), .cur_data(64'd0),
    .ref_valid(1'b0), .ref_ready(ref_ready), .ref_data(64'd0),
    .vin_valid(1'b0), .vin_ready(vin_ready), .vin_data(32'd0),
    .vout_valid(vout_valid), .vout_ready(1'b1), .vout_data(vout_data),
    .out_valid(out_valid), .out_ready(1'b1), .out_data(out_data),
    .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n), .cfg_req(1'b0), .cfg_we(1'b0),
    .cfg_addr(8'd0), .cfg_wdata(32'd0), .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .tck(tck), .trst_n(trst_n), .tms(tms), .tdi(tdi), .tdo(tdo),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Generated from the netlist and the chain file
  `include "order.svh"
  `include "test_mode.svh"

  integer length [0:CHAINS-1];
  logic stimulus [0:CHAINS-1][0:MAX_CYCLES];
  logic response [0:CHAINS-1][0:MAX_CYCLES];
  integer order_misses [0:CHAINS-1];
  integer longest, flush_cycles, random_cycles, total_cycles;
  integer failures;

  // Compare one flip-flop with the bit shifted into its position
  task order_bit(input integer chain, input integer position, input integer cycle, input logic value,
                 input string name);
    logic expected;
    begin
      expected = stimulus[chain][cycle - 1 - position];
      if (value !== expected) begin
        if (order_misses[chain] < REPORTS)
          $display("scan_shift: chain %0d position %0d (%0s) holds %b at cycle %0d, expected %b",
                   chain, position, name, value, cycle, expected);
        order_misses[chain] = order_misses[chain] + 1;
      end
    end
  endtask

  // Run one tester cycle: inputs are applied before the call, clocks rise at 10 ns
  task tester_cycle;
    begin
      #10 {clk, cfg_clk, tck} = 3'b111;
      #25 {clk, cfg_clk, tck} = 3'b000;
      #15;
    end
  endtask

  task tap_step(input logic mode, input logic data);
    begin
      tms = mode;
      tdi = data;
      tester_cycle;
    end
  endtask

  function automatic [31:0] next_random(input [31:0] state);
    reg [31:0] value;
    begin
      value = state ^ (state << 13);
      value = value ^ (value >> 17);
      next_random = value ^ (value << 5);
    end
  endfunction

  integer value, chain, cycle, delay, found, found_count, misses, unknown;
  logic match;
  reg [31:0] state;

  initial begin
    // Read the chain lengths
    longest = 0;
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("scan_shift: no length for chain %0d", chain);
        $display("scan_shift: bench FAIL");
        $finish;
      end
      length[chain] = value;
      if (value > longest) longest = value;
      order_misses[chain] = 0;
    end
    flush_cycles = FLUSH_CYCLES;
    random_cycles = longest + 64;
    total_cycles = flush_cycles + random_cycles + longest + 4;
    if (total_cycles > MAX_CYCLES) begin
      $display("scan_shift: %0d cycles exceed the bench's %0d", total_cycles, MAX_CYCLES);
      $display("scan_shift: bench FAIL");
      $finish;
    end

    // Build the pattern: a 0011 flush, then a different pseudo-random sequence a chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      stimulus[chain][0] = 1'b0;
      for (cycle = 1; cycle <= total_cycles; cycle = cycle + 1) begin
        if (cycle <= flush_cycles) begin
          stimulus[chain][cycle] = ((cycle - 1) % 4) >= 2;
        end else begin
          state = next_random(state);
          stimulus[chain][cycle] = state[0];
        end
      end
    end
    $display("scan_shift: longest chain %0d, %0d flush cycles, %0d random cycles, %0d cycles in all",
             longest, flush_cycles, random_cycles, total_cycles);

    // Reset everything with the clocks running
    repeat (8) tester_cycle;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (4) tester_cycle;
    $display("scan_shift: resets released at %0.0f ns", $realtime);

    // Go to Shift-IR through Test-Logic-Reset and Run-Test/Idle
    repeat (5) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);

    // Shift SCAN (1000) in, least significant bit first, leaving on the last
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b1);
    if (scan_out !== 8'h00) begin
      $display("scan_shift: scan_out is %b outside test mode", scan_out);
      failures = failures + 1;
    end

    // Update-IR, then stay in Run-Test/Idle
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    if (test_mode_q !== 1'b1) begin
      $display("scan_shift: test_mode is %b after SCAN was loaded", test_mode_q);
      $display("scan_shift: bench FAIL");
      $finish;
    end
    $display("scan_shift: SCAN loaded, test_mode 1 at %0.0f ns, TAP in Run-Test/Idle", $realtime);

    // Shift every chain at once
    scan_en = 1'b1;
    for (cycle = 1; cycle <= total_cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = stimulus[chain][cycle];
      #5;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        response[chain][cycle] = scan_out[chain];
      if (cycle > flush_cycles + random_cycles - SNAPSHOTS && cycle <= flush_cycles + random_cycles)
        check_order(cycle);
      #5 {clk, cfg_clk, tck} = 3'b111;
      #25 {clk, cfg_clk, tck} = 3'b000;
      #15;
      if (cycle % 500 == 0)
        $display("scan_shift: shift cycle %0d of %0d", cycle, total_cycles);
    end
    scan_en = 1'b0;
    $display("scan_shift: shift done at %0.0f ns", $realtime);

    // Judge each chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      // Find every delay at which the random part comes out
      found = 0;
      found_count = 0;
      for (delay = 1; delay <= total_cycles - flush_cycles - WINDOW; delay = delay + 1) begin
        match = 1'b1;
        for (cycle = flush_cycles + delay + 1; cycle <= total_cycles && match; cycle = cycle + 1)
          if (response[chain][cycle] !== stimulus[chain][cycle - delay]) match = 1'b0;
        if (match) begin
          if (found_count == 0) found = delay;
          found_count = found_count + 1;
        end
      end

      // Compare every bit that has passed the whole chain
      misses = 0;
      unknown = 0;
      for (cycle = length[chain] + 1; cycle <= total_cycles; cycle = cycle + 1) begin
        if (response[chain][cycle] !== stimulus[chain][cycle - length[chain]]) begin
          if (misses < REPORTS)
            $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b",
                     chain, cycle, response[chain][cycle], stimulus[chain][cycle - length[chain]]);
          misses = misses + 1;
        end
        if (response[chain][cycle] !== 1'b0 && response[chain][cycle] !== 1'b1) unknown = unknown + 1;
      end

      if (found_count == 1 && found == length[chain] && misses == 0 && order_misses[chain] == 0) begin
        $display("scan_shift: chain %0d: length %0d in the file, %0d found, %0d bits compared, none unknown, order matched at %0d cycles, pass",
                 chain, length[chain], found, total_cycles - length[chain], SNAPSHOTS);
      end else begin
        if (found_count == 0)
          $display("scan_shift: chain %0d: length %0d in the file, none found, %0d misses (%0d X or Z), %0d order misses, FAIL",
                   chain, length[chain], misses, unknown, order_misses[chain]);
        else if (found_count == 1)
          $display("scan_shift: chain %0d: length %0d in the file, %0d found, %0d misses (%0d X or Z), %0d order misses, FAIL",
                   chain, length[chain], found, misses, unknown, order_misses[chain]);
        else
          $display("scan_shift: chain %0d: length %0d in the file, %0d delays match from %0d on, %0d misses (%0d X or Z), %0d order misses, FAIL",
                   chain, length[chain], found_count, found, misses, unknown, order_misses[chain]);
        failures = failures + 1;
      end
    end

    if (failures == 0) $display("scan_shift: bench PASS");
    else $display("scan_shift: bench FAIL");
    $finish;
  end
endmodule
