// Vector memory wrapper

module smar_sram_1p (
  input  logic        clk,

  // functional port
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [15:0] din,
  output logic [15:0] dout,

  // BIST
  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [15:0] bist_din
);

  logic bist_access;

  assign bist_access = bist_read | bist_write;

  // Keep REN low on writes so that DOUT holds the last read word
  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_access),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({16{1'b1}})
  );

  // Check the datasheet rule: no access in the cycle before or after a BIST_EN change
  property bist_switch_quiet;
    @(posedge clk)
    (bist_en != $past(bist_en)) |->
      !($past(enable) || $past(bist_access)) && !(enable || bist_access);
  endproperty

  assert property (bist_switch_quiet);

endmodule
