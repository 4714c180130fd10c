// Current block buffers

module smar_cur_buffer #(
  parameter  int LANES = 4,
  localparam int STEPS = (64 + LANES - 1) / LANES,
  localparam int STEP_BITS = $clog2(STEPS)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // current beats from the input buffer
  input  logic                cur_valid,
  output logic                cur_ready,
  input  logic [63:0]         cur_data,

  // buffers holding a complete block
  output logic [2:0]          buffer_full,

  // matching: luma of one row, registered
  input  logic [1:0]          match_buffer_select,
  input  logic [2:0]          match_row_select,
  output logic [63:0]         current_luma,

  // blending: pixels of one step, registered
  input  logic                blend_read,
  input  logic [STEP_BITS-1:0] blend_step,
  input  logic                blend_release,
  output logic [16*LANES-1:0] current_pixels
);


  logic [1:0]  fill_buffer;
  logic [3:0]  fill_beat;
  logic [1:0]  blend_buffer;
  logic        cur_move;
  logic [63:0] stage_data;
  logic [47:0] stage_enable;
  logic [63:0] store [3][16];

  assign cur_ready = ~buffer_full[fill_buffer];
  assign cur_move = cur_valid & cur_ready;

  // Stage each beat and fill the buffers in rotation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_buffer <= 2'd0;
      fill_beat <= 4'd0;
      blend_buffer <= 2'd0;
      buffer_full <= 3'b000;
      stage_enable <= 48'd0;
    end else begin
      stage_enable <= 48'd0;
      if (cur_move) begin
        stage_enable[16*fill_buffer + 4'(fill_beat)] <= 1'b1;
        fill_beat <= fill_beat + 4'd1;
        if (fill_beat == 4'd15) begin
          buffer_full[fill_buffer] <= 1'b1;
          fill_buffer <= (fill_buffer == 2'd2) ? 2'd0 : fill_buffer + 2'd1;
        end
      end
      if (blend_release) begin
        buffer_full[blend_buffer] <= 1'b0;
        blend_buffer <= (blend_buffer == 2'd2) ? 2'd0 : blend_buffer + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cur_move) begin
      stage_data <= cur_data;
    end
  end

  // Store each beat behind its own clock gate
  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_buffer
    for (genvar beat = 0; beat < 16; beat++) begin : g_beat
      logic beat_clock;

      smar_clock_gate u_gate (
        .clk     (clk),
        .enable  (stage_enable[16*buffer + beat]),
        .scan_en (scan_en),
        .gclk    (beat_clock)
      );

      logic [63:0] stored;

      always_ff @(posedge beat_clock) begin
        stored <= stage_data;
      end

      assign store[buffer][beat] = stored;
    end
  end

  // Read the row luma for the match unit
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      current_luma[8*i +: 8] <= store[match_buffer_select][2*match_row_select][16*i +: 8];
      current_luma[8*(i+4) +: 8] <= store[match_buffer_select][2*match_row_select + 1][16*i +: 8];
    end
  end

  // Read the pixels of one blend step, lane k taking pixels k, k + LANES and so on
  logic [63:0] blend_block [16];
  logic [15:0] lane_choice [LANES][2**STEP_BITS];

  always_comb begin
    for (int beat = 0; beat < 16; beat++) begin
      blend_block[beat] = store[blend_buffer][beat];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int n = 0; n < 2**STEP_BITS; n++) begin
        lane_choice[lane][n] = '0;
        if (n * LANES + lane < 64) begin
          lane_choice[lane][n] = blend_block[(n * LANES + lane) / 4][16*((n * LANES + lane) % 4) +: 16];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (blend_read) begin
      for (int lane = 0; lane < LANES; lane++) begin
        current_pixels[16*lane +: 16] <= lane_choice[lane][blend_step];
      end
    end
  end

endmodule
