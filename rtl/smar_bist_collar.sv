// Memory BIST collar

module smar_bist_collar #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_enable,
  input  logic             bist_write,
  input  logic             bist_read,
  input  logic [7:0]       bist_address,
  input  logic             bist_data,
  input  logic             bist_clear,
  // One copy in every collar, which splits the broadcast's load over the macros
  output logic             macro_bist_en,
  output logic             macro_bist_read,
  output logic             macro_bist_write,
  output logic [7:0]       macro_bist_address,
  output logic [WIDTH-1:0] macro_bist_din,
  input  logic [WIDTH-1:0] read_data,
  output logic             fail
);

  // One copy in every collar, so that the data pins and the compare stay at the macro
  logic data_q;
  logic read_delay_q;
  logic read_check_q;
  logic expect_delay_q;
  logic expect_check_q;

  // The enable has no asynchronous reset, so that rst_n during a March test
  // drops it only at the next clk edge. The access flops below clear at once,
  // which keeps the macro free of accesses on both sides of the change.
  always_ff @(posedge clk) begin
    macro_bist_en <= bist_enable;
  end

  // register the broadcast next to the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_bist_read <= 1'b0;
      macro_bist_write <= 1'b0;
      macro_bist_address <= '0;
      data_q <= 1'b0;
    end else begin
      macro_bist_read <= bist_read;
      macro_bist_write <= bist_write;
      macro_bist_address <= bist_address;
      data_q <= bist_data;
    end
  end

  // Every data bit carries the same background, so one flop drives them all.
  assign macro_bist_din = {WIDTH{data_q}};

  // delay the read flag and expected bit to the read data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay_q <= 1'b0;
      read_check_q <= 1'b0;
      expect_delay_q <= 1'b0;
      expect_check_q <= 1'b0;
    end else begin
      read_delay_q <= macro_bist_read;
      read_check_q <= read_delay_q;
      expect_delay_q <= data_q;
      expect_check_q <= expect_delay_q;
    end
  end

  // keep a sticky fail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clear) begin
      fail <= 1'b0;
    end else if (read_check_q && read_data != {WIDTH{expect_check_q}}) begin
      fail <= 1'b1;
    end
  end

endmodule
