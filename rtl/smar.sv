// Samarinda-MAR top

module smar #(
  parameter int BLEND_LANES = 4
) (
  // video clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // current pixels in
  input  logic        cur_valid,
  output logic        cur_ready,
  input  logic [63:0] cur_data,

  // reference pixels in
  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic [63:0] ref_data,

  // previous-field vectors in
  input  logic        vin_valid,
  output logic        vin_ready,
  input  logic [31:0] vin_data,

  // vectors out
  output logic        vout_valid,
  input  logic        vout_ready,
  output logic [31:0] vout_data,

  // cleaned pixels out
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,

  // register port
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // test access port
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // scan, stitched at layout
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

endmodule
