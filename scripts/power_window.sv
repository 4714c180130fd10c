// Activity window for the power runs

`timescale 1ns/1ps

// bank 0's BIST_EN pin in the flat netlist
`ifndef POWER_BIST_ENABLE
`define POWER_BIST_ENABLE bench.dut.\u_window.g_bank[0].u_sram.u_macro .A_BIST_EN
`endif

module power_window;

  smar_tb bench ();

  string window;
  string vcd_file;
  int settle_cycles;
  int window_cycles;
  longint clk_cycles = 0;
  longint ref_beats = 0;
  real start_ns;
  longint start_cycle;

  always @(posedge bench.clk) begin
    clk_cycles++;
    if (bench.ref_valid === 1'b1 && bench.ref_ready === 1'b1) ref_beats++;
  end

  // The trace settings of the build, not the scope here, select what is dumped
  task automatic dump_cycles(int count);
    start_ns = $realtime;
    start_cycle = clk_cycles;
    $display("POWER window %s starts at %0.1f ns, clk cycle %0d", window, start_ns, clk_cycles);
    $dumpfile(vcd_file);
    $dumpvars(1, bench.dut);
    repeat (count) @(posedge bench.clk);
    $dumpflush;
  endtask

  initial begin
    if (!$value$plusargs("power_window=%s", window)) window = "workload";
    if (!$value$plusargs("vcd=%s", vcd_file)) vcd_file = "power.vcd";
    if (!$value$plusargs("settle_cycles=%d", settle_cycles)) settle_cycles = 1000;
    if (!$value$plusargs("window_cycles=%d", window_cycles)) window_cycles = 2000;

    case (window)
      // Field 0 has no previous field and takes no ref beat, so the first
      // ref beat marks the start of field 1, which runs every stream.
      "workload": begin
        wait (ref_beats != 0);
        $display("POWER first ref beat at %0.1f ns, clk cycle %0d", $realtime, clk_cycles);
        repeat (settle_cycles) @(posedge bench.clk);
        dump_cycles(window_cycles);
        $display("POWER window ends at %0.1f ns, %0d clk cycles, %0d ref beats so far", $realtime,
                 window_cycles, ref_beats);
      end

      // The March phase is the time during which the macros' BIST_EN is high.
      "bist": begin
        wait (`POWER_BIST_ENABLE === 1'b1);
        dump_cycles(0);
        wait (`POWER_BIST_ENABLE === 1'b0);
        @(posedge bench.clk);
        $dumpflush;
        $display("POWER window ends at %0.1f ns, %0d clk cycles with BIST_EN high", $realtime,
                 clk_cycles - start_cycle);
      end

      default: $fatal(1, "POWER unknown window %s", window);
    endcase

    $display("POWER DONE %0.1f %0.1f", start_ns, $realtime);
    $finish;
  end

endmodule
