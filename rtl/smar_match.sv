// Match unit

module smar_match (
  input  logic         clk,
  input  logic         rst_n,

  // read data register and its tag
  input  logic [255:0] read_data,
  input  logic         select_valid,
  input  logic [3:0]   select_group,
  input  logic [3:0]   select_line,
  input  logic [35:0]  luma_select,
  input  logic [39:0]  chroma_select,
  input  logic [1:0]   select_fraction_y,
  input  logic [2:0]   select_chroma_fraction,
  input  logic [3:0]   select_row_limit,

  // current luma of the row, registered in the current buffer
  input  logic [63:0]  current_luma,

  // line SAD to the decision unit
  output logic         sad_valid,
  output logic [2:0]   sad_group,
  output logic [2:0]   sad_row,
  output logic [10:0]  line_sad,

  // compensated rows to the blend unit
  output logic [7:0]   comp_row_enable,
  output logic [127:0] comp_pixels
);

  localparam logic [3:0] COMP_GROUP = 4'd8;

  // Filter a (4 - f) + b f as 2 (f1 ? b : a) + a + (f0 ? b : a), one carry-save sum without multipliers
  function automatic logic [12:0] mix_quarter(
    input logic [10:0] a,
    input logic [10:0] b,
    input logic [1:0]  f,
    input logic [4:0]  rounding
  );
    logic [10:0] high;
    logic [10:0] low;
    high = f[1] ? b : a;
    low = f[0] ? b : a;
    return {1'b0, high, 1'b0} + 13'(a) + 13'(low) + 13'(rounding);
  endfunction

  // Filter a (8 - f) + b f in the same form
  function automatic logic [10:0] mix_eighth(
    input logic [7:0] a,
    input logic [7:0] b,
    input logic [2:0] f
  );
    logic [7:0] four;
    logic [7:0] two;
    logic [7:0] one;
    four = f[2] ? b : a;
    two = f[1] ? b : a;
    one = f[0] ? b : a;
    return {1'b0, four, 2'b00} + 11'({two, 1'b0}) + 11'(one) + 11'(a);
  endfunction

  // Select the columns after the wire from the banks
  logic       column_valid;
  logic [3:0] column_group;
  logic [3:0] column_line;
  logic [1:0] column_fraction_y;
  logic [2:0] column_chroma_fraction;
  logic [3:0] column_row_limit;
  logic [7:0] column_luma [9];
  logic [7:0] column_chroma [10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      column_group <= select_group;
      column_line <= select_line;
      column_fraction_y <= select_fraction_y;
      column_chroma_fraction <= select_chroma_fraction;
      column_row_limit <= select_row_limit;
      for (int j = 0; j < 9; j++) begin
        column_luma[j] <= read_data[16*luma_select[4*j +: 4] +: 8];
      end
      for (int j = 0; j < 10; j++) begin
        column_chroma[j] <= read_data[16*chroma_select[4*j +: 4] + 8 +: 8];
      end
    end
  end

  // Interpolate horizontally, keeping the previous line
  logic        horizontal_valid;
  logic [3:0]  horizontal_group;
  logic [3:0]  horizontal_line;
  logic [1:0]  horizontal_fraction_y;
  logic [3:0]  horizontal_row_limit;
  logic [9:0]  luma_sum [8];
  logic [9:0]  luma_previous [8];
  logic [10:0] chroma_sum [8];
  logic [10:0] chroma_previous [8];
  logic [7:0]  current_row [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horizontal_valid <= 1'b0;
    end else begin
      horizontal_valid <= column_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (column_valid) begin
      horizontal_group <= column_group;
      horizontal_line <= column_line;
      horizontal_fraction_y <= column_fraction_y;
      horizontal_row_limit <= column_row_limit;
      for (int i = 0; i < 8; i++) begin
        luma_sum[i] <= 10'(mix_quarter(11'(column_luma[i]), 11'(column_luma[i+1]), column_chroma_fraction[1:0], 5'd0));
        luma_previous[i] <= luma_sum[i];
        current_row[i] <= current_luma[8*i +: 8];
      end
      if (column_group == COMP_GROUP) begin
        for (int i = 0; i < 8; i++) begin
          chroma_sum[i] <= mix_eighth(column_chroma[i], column_chroma[i+2], column_chroma_fraction);
          chroma_previous[i] <= chroma_sum[i];
        end
      end
    end
  end

  // Interpolate vertically and take absolute differences
  logic       difference_valid;
  logic [2:0] difference_group;
  logic [2:0] difference_row;
  logic [7:0] difference [8];
  logic       row_ready;
  logic       row_inside;
  logic [2:0] output_row;

  assign row_ready = horizontal_valid & (horizontal_line != 4'd0);
  assign output_row = 3'(horizontal_line - 4'd1);
  assign row_inside = (horizontal_line <= horizontal_row_limit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      comp_row_enable <= 8'd0;
    end else begin
      difference_valid <= row_ready & (horizontal_group != COMP_GROUP);
      comp_row_enable <= 8'd0;
      if (row_ready & (horizontal_group == COMP_GROUP)) begin
        comp_row_enable[output_row] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_ready) begin
      difference_group <= horizontal_group[2:0];
      difference_row <= output_row;
      for (int i = 0; i < 8; i++) begin
        logic [7:0] prediction;
        logic [7:0] chroma_prediction;
        prediction = 8'(mix_quarter(11'(luma_previous[i]), 11'(luma_sum[i]), horizontal_fraction_y, 5'd8) >> 4);
        chroma_prediction = 8'(mix_quarter(chroma_previous[i], chroma_sum[i], horizontal_fraction_y, 5'd16) >> 5);
        if (horizontal_group == COMP_GROUP) begin
          comp_pixels[16*i +: 8] <= prediction;
          comp_pixels[16*i + 8 +: 8] <= chroma_prediction;
        end else if (!row_inside) begin
          difference[i] <= 8'd0;
        end else if (prediction > current_row[i]) begin
          difference[i] <= prediction - current_row[i];
        end else begin
          difference[i] <= current_row[i] - prediction;
        end
      end
    end
  end

  // Sum the line
  logic [8:0]  pair_sum [4];
  logic [9:0]  quad_sum [2];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pair_sum[i] = 9'(difference[2*i]) + 9'(difference[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      quad_sum[i] = 10'(pair_sum[2*i]) + 10'(pair_sum[2*i+1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sad_valid <= 1'b0;
    end else begin
      sad_valid <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (difference_valid) begin
      sad_group <= difference_group;
      sad_row <= difference_row;
      line_sad <= 11'(quad_sum[0]) + 11'(quad_sum[1]);
    end
  end

endmodule
