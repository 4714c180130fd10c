// Samarinda-MAR testbench fields

package smar_tb_pkg;

  import smar_model_pkg::*;

  // register addresses
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_FIELD = 8'h01;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h02;
  localparam logic [7:0] ADDRESS_PENALTY = 8'h03;
  localparam logic [7:0] ADDRESS_GLOBAL = 8'h04;
  localparam logic [7:0] ADDRESS_WEIGHT0 = 8'h05;
  localparam logic [7:0] ADDRESS_STATUS = 8'h09;
  localparam logic [7:0] ADDRESS_LOOP = 8'h0A;
  localparam int REGISTER_COUNT = 11;

  localparam logic [31:0] RESET_VALUE [REGISTER_COUNT] = '{
    32'h534D_4152, 32'h021C_00F0, 32'h0000_0001, 32'h4020_1008, 32'h0018_0000,
    32'h090A_0B0C, 32'h0506_0708, 32'h0102_0304, 32'h0000_0000,
    32'h0000_0000, 32'h0000_0000};

  localparam logic [31:0] WRITE_MASK [REGISTER_COUNT] = '{
    32'h0000_0000, 32'h03FF_00F0, 32'h0000_0001, 32'hFFFF_FFFF, 32'h00FF_FFFF,
    32'h1F1F_1F1F, 32'h1F1F_1F1F, 32'h1F1F_1F1F, 32'h1F1F_1F1F,
    32'h0000_0000, 32'h0000_0000};

  // picture content of one field
  typedef struct {
    real offset_x;
    real offset_y;
    real row_shift [8];
    int noise;
    int pattern;
  } content_t;

  function automatic int clamp_pixel(real value);
    int result;
    result = int'(value);
    if (result < 0) return 0;
    if (result > 255) return 255;
    return result;
  endfunction

  // Sample a smooth texture at a real position, so that an offset moves it by sub-pixel steps.
  // Pattern 0 is a flat picture, on which every candidate has the same SAD.
  function automatic logic [15:0] texture_pixel(real x, real y, int column, int pattern);
    real phase;
    real luma;
    real chroma;
    int luma_value;
    int chroma_value;
    if (pattern == 0) return (column % 2 == 0) ? 16'h8064 : 16'h7864;
    phase = 0.7 * pattern;
    luma = 128.0 + 52.0 * $sin(0.37 * x + 0.11 * y + phase)
                 + 33.0 * $sin(0.09 * x - 0.41 * y + 2.0 * phase)
                 + 21.0 * $sin(1.30 * x + 0.70 * y + 1.3);
    if (column % 2 == 0) chroma = 128.0 + 45.0 * $sin(0.21 * x + 0.17 * y + phase) + 20.0 * $sin(0.83 * x - 0.29 * y);
    else chroma = 120.0 + 42.0 * $sin(-0.15 * x + 0.23 * y + 3.0 * phase) + 18.0 * $sin(0.61 * x + 0.52 * y);
    luma_value = clamp_pixel(luma);
    chroma_value = clamp_pixel(chroma);
    return {chroma_value[7:0], luma_value[7:0]};
  endfunction

  function automatic logic [15:0] noisy(logic [15:0] pixel, int noise);
    int luma;
    int chroma;
    if (noise == 0) return pixel;
    luma = int'(pixel[7:0]) + $signed($urandom_range(2 * noise)) - noise;
    chroma = int'(pixel[15:8]) + $signed($urandom_range(noise)) - noise / 2;
    luma = (luma < 0) ? 0 : (luma > 255) ? 255 : luma;
    chroma = (chroma < 0) ? 0 : (chroma > 255) ? 255 : chroma;
    return {chroma[7:0], luma[7:0]};
  endfunction

  // Fill the lines from H onwards with random pixels, because their content is free.
  function automatic void make_picture(ref logic [15:0] picture [], input int columns, input int lines,
                                       input int padded_lines, input content_t content);
    picture = new[padded_lines * columns];
    for (int l = 0; l < padded_lines; l++) begin
      for (int c = 0; c < columns; c++) begin
        if (l < lines) picture[l * columns + c] = noisy(texture_pixel(c + content.offset_x + content.row_shift[(l / 8) % 8],
                                                                      l + content.offset_y, c, content.pattern), content.noise);
        else picture[l * columns + c] = 16'($urandom);
      end
    end
  endfunction

  function automatic logic [63:0] pack_pixels(logic [15:0] picture [], int columns, int line, int column);
    return {picture[line * columns + column + 3], picture[line * columns + column + 2],
            picture[line * columns + column + 1], picture[line * columns + column]};
  endfunction

  class field_record;
    int number;
    logic [31:0] field_register;
    logic [31:0] control_register;
    logic [31:0] penalty_register;
    logic [31:0] global_register;
    logic [31:0] weight_register [4];
    smar_model model;
    int blocks_per_row;
    int block_rows;
    int lines;
    int columns;
    bit no_prev;

    // beats in stream order
    logic [63:0] cur_beats [$];
    logic [63:0] ref_beats [$];
    logic [31:0] vin_beats [$];
    logic [63:0] out_beats [$];
    logic [31:0] vout_beats [$];

    // progress as seen on the ports
    bit started;
    bit vin_never_stalled;
    longint start_cycle;
    int cur_moved;
    int ref_moved;
    int vin_moved;
    int out_moved;
    int vout_moved;
    longint block_out_cycle [];

    function new(int number, logic [31:0] registers [REGISTER_COUNT]);
      this.number = number;
      field_register = registers[int'(ADDRESS_FIELD)];
      control_register = registers[int'(ADDRESS_CONTROL)];
      penalty_register = registers[int'(ADDRESS_PENALTY)];
      global_register = registers[int'(ADDRESS_GLOBAL)];
      for (int n = 0; n < 4; n++) weight_register[n] = registers[int'(ADDRESS_WEIGHT0) + n];
      model = new();
      model.configure(field_register, control_register, penalty_register, global_register, weight_register);
      blocks_per_row = model.blocks_per_row;
      block_rows = model.block_rows;
      lines = model.lines;
      columns = model.columns;
      no_prev = model.no_prev;
      started = 1'b0;
      vin_never_stalled = 1'b0;
      start_cycle = 0;
      cur_moved = 0;
      ref_moved = 0;
      vin_moved = 0;
      out_moved = 0;
      vout_moved = 0;
      block_out_cycle = new[blocks_per_row * block_rows];
    endfunction

    function int block_count();
      return blocks_per_row * block_rows;
    endfunction

    function bit finished();
      return out_moved == out_beats.size() && vout_moved == vout_beats.size();
    endfunction

    // Pack a picture into beats in block order.
    function void pack_blocks(ref logic [15:0] picture [], ref logic [63:0] beats [$]);
      beats.delete();
      for (int r = 0; r < block_rows; r++)
        for (int x = 0; x < blocks_per_row; x++)
          for (int j = 0; j < 8; j++)
            for (int h = 0; h < 2; h++)
              beats.push_back(pack_pixels(picture, columns, 8 * r + j, 8 * x + 4 * h));
    endfunction

    // Pack the reference strips, with random content on lines outside the field.
    function void pack_strips(ref logic [15:0] reference_picture []);
      ref_beats.delete();
      for (int r = 0; r < block_rows; r++)
        for (int k = 0; k < blocks_per_row; k++)
          for (int l = 8 * r - 12; l <= 8 * r + 19; l++)
            for (int h = 0; h < 2; h++)
              if (l >= 0 && l < lines) ref_beats.push_back(pack_pixels(reference_picture, columns, l, 8 * k + 4 * h));
              else ref_beats.push_back({$urandom, $urandom});
    endfunction

    function void pack_vectors(ref logic [15:0] vectors [], ref logic [31:0] beats [$]);
      beats.delete();
      for (int b = 0; b < block_count(); b += 2) beats.push_back({vectors[b + 1], vectors[b]});
    endfunction

    // Run the model and fill every beat queue of the field.
    function void build(ref logic [15:0] current [], ref logic [15:0] reference_picture [], ref logic [15:0] previous_vectors []);
      model.current = current;
      model.reference = reference_picture;
      model.previous_vectors = previous_vectors;
      model.process();
      pack_blocks(current, cur_beats);
      pack_blocks(model.cleaned, out_beats);
      pack_vectors(model.vectors, vout_beats);
      ref_beats.delete();
      vin_beats.delete();
      if (!no_prev) begin
        pack_strips(reference_picture);
        pack_vectors(previous_vectors, vin_beats);
      end
    endfunction

  endclass

endpackage
