// Samarinda-MAR top-level testbench

module smar_tb;

  import smar_model_pkg::*;
  import smar_tb_pkg::*;

  // clocks and resets
  real clk_period_ns;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic trst_n = 1'b1;

  // streams
  logic cur_valid = 1'b0;
  logic cur_ready;
  logic [63:0] cur_data = '0;
  logic ref_valid = 1'b0;
  logic ref_ready;
  logic [63:0] ref_data = '0;
  logic vin_valid = 1'b0;
  logic vin_ready;
  logic [31:0] vin_data = '0;
  logic vout_valid;
  logic vout_ready = 1'b0;
  logic [31:0] vout_data;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [63:0] out_data;

  // register port
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  // test access port and scan
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  smar dut (
    .clk(clk),
    .rst_n(rst_n),
    .cur_valid(cur_valid),
    .cur_ready(cur_ready),
    .cur_data(cur_data),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .ref_data(ref_data),
    .vin_valid(vin_valid),
    .vin_ready(vin_ready),
    .vin_data(vin_data),
    .vout_valid(vout_valid),
    .vout_ready(vout_ready),
    .vout_data(vout_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Start the three clocks at unrelated phases, so that no edges of two clocks coincide.
  initial begin
    #2.1;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #5.3;
    forever #10.0 cfg_clk = ~cfg_clk;
  end

  // A test may stop tck low for tck_stop_ns once, which moves every later tck edge against clk.
  localparam real TCK_PERIOD_NS = 50.0;
  real tck_stop_ns = 0.0;

  initial begin
    #13.9;
    forever begin
      #(TCK_PERIOD_NS / 2.0) tck = ~tck;
      if (!tck && tck_stop_ns > 0.0) begin
        #(tck_stop_ns);
        tck_stop_ns = 0.0;
      end
    end
  end

  // error reporting
  int errors = 0;
  int error_limit = 1;
  string first_error = "";

  function automatic void report_error(string text);
    errors++;
    if (first_error == "") first_error = text;
    $display("[%0t] ERROR %s", $time, text);
    if (errors >= error_limit) begin
      $display("BENCH FAIL %s", first_error);
      $error("%s", text);
    end
  endfunction

  function automatic void check_equal(string what, logic [63:0] actual, logic [63:0] expected);
    if (actual !== expected) report_error($sformatf("%s: 0x%0h, expected 0x%0h", what, actual, expected));
  endfunction

  // run settings
  string test_name;
  int seed;
  longint watchdog_ns = 4_000_000;

  `include "smar_tb_registers.svh"
  `include "smar_tb_streams.svh"
  `include "smar_tb_tap.svh"
  `include "smar_tb_flow.svh"
  `include "smar_tb_tests_video.svh"
  `include "smar_tb_tests_control.svh"
  `include "smar_tb_tests_resets.svh"
  `include "smar_tb_tests_lengths.svh"

  // Stop a run that hangs.

  initial begin
    #1000;
    while ($time < watchdog_ns) #1000;
    report_error($sformatf("watchdog: test %s still running at %0t", test_name, $time));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // run one test
  initial begin
    if ($value$plusargs("error_limit=%d", error_limit)) $display("error limit %0d", error_limit);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 7.5;
    void'($urandom(seed));
    $display("test %s seed %0d clk period %0.3f ns", test_name, seed, clk_period_ns);
    start_up();
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "vout_stall": test_vout_stall();
      "registers": test_registers();
      "resets": test_resets();
      "reset_lengths": test_reset_lengths();
      "tap": test_tap();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "edges": test_edges();
      "half_row": test_half_row();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
