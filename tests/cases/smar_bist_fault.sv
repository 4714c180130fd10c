// Memory fault injection for the March test

`timescale 1ns/1ps

// Top for the bist_fault runs of the testbench
module smar_bist_fault;

  smar_tb bench ();

  // Count the macros that took the fault, and stop a run where none did.
  int sites_taken = 0;
  string macro;
  string fault;

  initial begin
    if (!$value$plusargs("macro=%s", macro)) macro = "none";
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    #100;
    if (fault != "none" && sites_taken != 1) begin
      $display("BENCH FAIL fault %s taken by %0d macros for +macro=%s", fault, sites_taken, macro);
      $fatal(1, "no single fault site");
    end
  end

endmodule

// Decide when a macro's read data bit is wrong. The fault is one of:
//   stuck0, stuck1  the bit always reads as that value
//   retention       word 0xFF loses a 0 in the bit once it has been held for
//                   more than +hold_cycles clk cycles (default 600)
// The March test holds word 0xFF for about 510 cycles before the read of
// element 1 and about 770 cycles before the last read of element 5, so a
// retention fault shows only in the very last compare of the test.
module smar_fault_model #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             write,
  input  logic [7:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read,
  input  logic [7:0]       read_address,
  output logic             taken,
  output int               bit_index,
  output logic             active,
  output logic             value
);

  string site;
  string macro;
  string fault;
  string path;
  int hold_cycles;
  longint cycle = 0;
  longint written_at = 0;
  logic stored = 1'bx;

  // Name each macro as the bench's +macro does.
  function automatic string instance_text(string name);
    for (int k = 0; k < 8; k++) if (name == $sformatf("bank%0d", k)) return $sformatf("g_bank[%0d].u_sram.u_macro", k);
    if (name == "vector0") return "u_upper_sram.u_macro";
    if (name == "vector1") return "u_prev0_sram.u_macro";
    if (name == "vector2") return "u_prev1_sram.u_macro";
    return "";
  endfunction

  function automatic bit contains(string text, string part);
    if (part.len() == 0) return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++) if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // select the site
  initial begin
    active = 1'b0;
    value = 1'b0;
    path = $sformatf("%m");
    if (!$value$plusargs("macro=%s", macro)) macro = "none";
    if (!$value$plusargs("fault=%s", fault)) fault = "none";
    if (!$value$plusargs("bit=%d", bit_index)) bit_index = 5;
    if (!$value$plusargs("hold_cycles=%d", hold_cycles)) hold_cycles = 600;
    taken = fault != "none" && contains(path, instance_text(macro));
    if (taken) begin
      if (bit_index < 0 || bit_index >= WIDTH) $fatal(1, "bit %0d outside the %0d-bit macro", bit_index, WIDTH);
      smar_bist_fault.sites_taken++;
      $display("fault %s on bit %0d of %s", fault, bit_index, path);
      case (fault)
        "stuck0": active = 1'b1;
        "stuck1": begin
          active = 1'b1;
          value = 1'b1;
        end
        "retention": value = 1'b1;
        default: $fatal(1, "unknown fault %s", fault);
      endcase
    end
  end

  // Follow word 0xFF for a retention fault, and force the bit after a read that finds it decayed.
  always @(posedge clk) if (taken && fault == "retention") begin
    cycle++;
    if (write && write_address == 8'hFF) begin
      written_at = cycle;
      stored = write_data[bit_index];
    end
    if (read) begin
      active <= read_address == 8'hFF && stored === 1'b0 && cycle - written_at > hold_cycles;
      if (read_address == 8'hFF && stored === 1'b0 && cycle - written_at > hold_cycles)
        $display("[%0t] fault: word 0xFF read %0d cycles after its last write, bit %0d reads 1", $time,
                 cycle - written_at, bit_index);
    end
  end

endmodule

// Window bank, BIST writes on port B and reads on port A
module smar_fault_bank (
  input logic        clk,
  input logic        write,
  input logic [7:0]  write_address,
  input logic [31:0] write_data,
  input logic        read,
  input logic [7:0]  read_address
);

  logic taken;
  int bit_index;
  logic active;
  logic value;

  smar_fault_model #(.WIDTH(32)) u_model (.*);

  for (genvar b = 0; b < 32; b++) begin : g_bit
    always @(active or value) if (taken && bit_index == b) begin
      if (active) force RM_IHPSG13_2P_256x32_c2_bm_bist.A_DOUT[b] = value;
      else release RM_IHPSG13_2P_256x32_c2_bm_bist.A_DOUT[b];
    end
  end

endmodule

// Vector memory, one port
module smar_fault_vector (
  input logic        clk,
  input logic        write,
  input logic [7:0]  write_address,
  input logic [15:0] write_data,
  input logic        read,
  input logic [7:0]  read_address
);

  logic taken;
  int bit_index;
  logic active;
  logic value;

  smar_fault_model #(.WIDTH(16)) u_model (.*);

  for (genvar b = 0; b < 16; b++) begin : g_bit
    always @(active or value) if (taken && bit_index == b) begin
      if (active) force RM_IHPSG13_1P_256x16_c2_bm_bist.A_DOUT[b] = value;
      else release RM_IHPSG13_1P_256x16_c2_bm_bist.A_DOUT[b];
    end
  end

endmodule

// Place a fault site in every macro, by the macro's own pins, which the RTL
// and the netlist share.
bind RM_IHPSG13_2P_256x32_c2_bm_bist smar_fault_bank u_fault (
  .clk           (A_BIST_CLK),
  .write         (B_BIST_EN & B_BIST_MEN & B_BIST_WEN),
  .write_address (B_BIST_ADDR),
  .write_data    (B_BIST_DIN),
  .read          (A_BIST_EN & A_BIST_MEN & A_BIST_REN),
  .read_address  (A_BIST_ADDR)
);

bind RM_IHPSG13_1P_256x16_c2_bm_bist smar_fault_vector u_fault (
  .clk           (A_BIST_CLK),
  .write         (A_BIST_EN & A_BIST_MEN & A_BIST_WEN),
  .write_address (A_BIST_ADDR),
  .write_data    (A_BIST_DIN),
  .read          (A_BIST_EN & A_BIST_MEN & A_BIST_REN),
  .read_address  (A_BIST_ADDR)
);
