// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;
  localparam integer CONTROLS = 15;
  localparam integer REPORTS = 3;

  // The interface's minimum reset lengths
  localparam real RST_NS = 80.0;
  localparam real CFG_RST_NS = 40.0;
  localparam real TRST_NS = 50.0;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic trst_n = 1'b0;
  wire cur_ready, ref_ready, vin_ready, vout_valid, out_valid, cfg_ack, tdo;
  wire [7:0] scan_out;
  wire [31:0] vout_data, cfg_rdata;
  wire [63:0] out_data;

  // Idle inputs: no beats offered, every sink ready, no register access, TAP quiet
  smar dut (
    .clk(clk), .rst_n(rst_n),
    .cur_valid(1'b0), .cur_ready(cur_ready), .cur_data(64'd0),
    .ref_valid(1'b0), .ref_ready(ref_ready), .ref_data(64'd0),
    .vin_valid(1'b0), .vin_ready(vin_ready), .vin_data(32'd0),
    .vout_valid(vout_valid), .vout_ready(1'b1), .vout_data(vout_data),
    .out_valid(out_valid), .out_ready(1'b1), .out_data(out_data),
    .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n), .cfg_req(1'b0), .cfg_we(1'b0),
    .cfg_addr(8'd0), .cfg_wdata(32'd0), .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .tck(tck), .trst_n(trst_n), .tms(1'b1), .tdi(1'b0), .tdo(tdo),
    .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  wire [CONTROLS-1:0] controls = {scan_out, tdo, cfg_ack, out_valid, vout_valid, vin_ready, ref_ready, cur_ready};

  function automatic string control_name(input integer index);
    case (index)
      0: control_name = "cur_ready";
      1: control_name = "ref_ready";
      2: control_name = "vin_ready";
      3: control_name = "vout_valid";
      4: control_name = "out_valid";
      5: control_name = "cfg_ack";
      6: control_name = "tdo";
      default: control_name = $sformatf("scan_out[%0d]", index - 7);
    endcase
  endfunction

  function automatic integer unknown_bits(input [63:0] value, input integer width);
    integer bit_index;
    begin
      unknown_bits = 0;
      for (bit_index = 0; bit_index < width; bit_index = bit_index + 1)
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) unknown_bits = unknown_bits + 1;
    end
  endfunction

  // Free-running clocks at their own periods, with unrelated phases
  initial begin
    #1.3;
    forever #3.75 clk = ~clk;
  end
  initial begin
    #2.9;
    forever #10.0 cfg_clk = ~cfg_clk;
  end
  initial begin
    #6.1;
    forever #25.0 tck = ~tck;
  end

  // Hold each reset for its minimum length from time zero
  initial #(RST_NS) rst_n = 1'b1;
  initial #(CFG_RST_NS) cfg_rst_n = 1'b1;
  initial #(TRST_NS) trst_n = 1'b1;

  integer cycles, cycle, index, misses, samples;
  integer bad_cycles [0:CONTROLS-1];
  real first_bad [0:CONTROLS-1];

  // Report every control output that is neither 0 nor 1
  task check_controls(input string phase);
    begin
      samples = samples + 1;
      for (index = 0; index < CONTROLS; index = index + 1) begin
        if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
          if (bad_cycles[index] == 0) first_bad[index] = $realtime;
          if (bad_cycles[index] < REPORTS)
            $display("four_state: %0s is %b at %0.1f ns (%0s)", control_name(index), controls[index], $realtime, phase);
          bad_cycles[index] = bad_cycles[index] + 1;
          misses = misses + 1;
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 400;
    misses = 0;
    samples = 0;
    for (index = 0; index < CONTROLS; index = index + 1) bad_cycles[index] = 0;
    $display("four_state: resets held for %0.0f, %0.0f and %0.0f ns (rst_n, cfg_rst_n, trst_n)",
             RST_NS, CFG_RST_NS, TRST_NS);

    // Check once the asynchronous resets have acted, ahead of any clock edge,
    // and then once a clk cycle, after the flip-flops have switched
    #0.5;
    check_controls("in reset");
    while (!(rst_n && cfg_rst_n && trst_n)) begin
      @(posedge clk);
      #1.0;
      check_controls("in reset");
    end
    $display("four_state: all resets released by %0.1f ns, %0d unknown control values in reset, checking %0d clk cycles",
             $realtime, misses, cycles);
    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      @(posedge clk);
      #1.0;
      check_controls($sformatf("clk cycle %0d after release", cycle));
      if (cycle % 100 == 0)
        $display("four_state: clk cycle %0d, %0d unknown control values so far", cycle, misses);
    end

    // Summarise each control output
    for (index = 0; index < CONTROLS; index = index + 1) begin
      if (bad_cycles[index] == 0)
        $display("four_state: %0s known at all %0d samples, now %b", control_name(index), samples, controls[index]);
      else
        $display("four_state: %0s unknown at %0d samples, first at %0.1f ns, FAIL",
                 control_name(index), bad_cycles[index], first_bad[index]);
    end
    $display("four_state: data outputs not judged, unknown bits now: out_data %0d, vout_data %0d, cfg_rdata %0d",
             unknown_bits(out_data, 64), unknown_bits({32'd0, vout_data}, 32), unknown_bits({32'd0, cfg_rdata}, 32));

    if (misses == 0) $display("four_state: bench PASS");
    else $display("four_state: bench FAIL");
    $finish;
  end
endmodule
