// Window bank wrapper

module smar_sram_2p (
  input  logic        clk,

  // port A, functional read
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_dout,

  // port B, functional write
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,

  // BIST, reads on port A and writes on port B
  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [31:0] bist_din
);

  logic [31:0] unused_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_dout),
    .A_BM        (32'd0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_read),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_write),
    .B_BIST_WEN  (bist_write),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_address),
    .B_BIST_DIN  (bist_din),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Check the datasheet rule: no access in the cycle before or after a BIST_EN change
  property bist_switch_quiet;
    @(posedge clk)
    (bist_en != $past(bist_en)) |->
      !($past(read_enable) || $past(write_enable) || $past(bist_read) || $past(bist_write)) &&
      !(read_enable || write_enable || bist_read || bist_write);
  endproperty

  assert property (bist_switch_quiet);

endmodule
