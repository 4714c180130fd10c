// Blend unit

module smar_blend #(
  parameter  int LANES = 4,
  localparam int STEPS = (64 + LANES - 1) / LANES,
  localparam int STEP_BITS = $clog2(STEPS)
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // field working copies
  input  logic               field_no_prev,
  input  logic [79:0]        weights,
  input  logic               bist_stop,

  // block error of the last decision, divided by 64
  input  logic [7:0]         block_level,

  // compensated rows from the match unit
  input  logic [7:0]         comp_row_enable,
  input  logic [127:0]       comp_pixels,

  // block without a previous field
  input  logic               blend_request,
  output logic               comp_release,

  // current pixels, read through the current buffer's register
  output logic               blend_read,
  output logic [STEP_BITS-1:0] blend_step,
  output logic               blend_release,
  input  logic [16*LANES-1:0] current_pixels,

  // cleaned beats to the output buffer
  output logic               out_valid,
  input  logic               out_ready,
  output logic [63:0]        out_data
);

  localparam int LAST_COUNT = 64 - (STEPS - 1) * LANES;

  // The slot count moves in units of gcd(LANES, 4), and a step is taken
  // only while at most three slots stay filled, so the buffer never holds
  // more than LANES + 4 - UNIT pixels.
  localparam int UNIT = (LANES % 4 == 0) ? 4 : ((LANES % 2 == 0) ? 2 : 1);
  localparam int SLOTS = LANES + 4 - UNIT;
  localparam int BEAT_UNITS = 4 / UNIT;
  localparam int COUNT_BITS = $clog2(SLOTS / UNIT + 1);

  // Mix (a (16 - w) + b w + 8) / 16 as a sum of selects by the weight bits
  function automatic logic [7:0] mix(
    input logic [7:0] a,
    input logic [7:0] b,
    input logic [4:0] w
  );
    logic [7:0]  eight;
    logic [7:0]  four;
    logic [7:0]  two;
    logic [7:0]  one;
    logic [11:0] sum;
    eight = w[3] ? b : a;
    four = w[2] ? b : a;
    two = w[1] ? b : a;
    one = w[0] ? b : a;
    sum = {1'b0, eight, 3'b000} + 12'({four, 2'b00}) + 12'({two, 1'b0}) + 12'(one) + 12'(a) + 12'd8;
    return w[4] ? b : 8'(sum >> 4);
  endfunction

  // Store compensated rows, one clock gate a row
  logic [15:0] comp_store [64];

  for (genvar row = 0; row < 8; row++) begin : g_row
    logic row_clock;

    smar_clock_gate u_gate (
      .clk     (clk),
      .enable  (comp_row_enable[row]),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    logic [127:0] stored;

    always_ff @(posedge row_clock) begin
      stored <= comp_pixels;
    end

    for (genvar i = 0; i < 8; i++) begin : g_pixel
      assign comp_store[8*row + i] = stored[16*i +: 16];
    end
  end

  // Step through the block once its buffer is complete
  logic       busy;
  logic [3:0] error_level;
  logic       advance;
  logic       last_step;
  logic       start;

  assign start = comp_row_enable[7] | blend_request;
  assign last_step = (blend_step == STEP_BITS'(STEPS - 1));
  assign blend_read = busy & advance;
  assign blend_release = blend_read & last_step;
  assign comp_release = blend_release;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      blend_step <= '0;
      error_level <= 4'd0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        blend_step <= '0;
        error_level <= (block_level > 8'd15) ? 4'd15 : block_level[3:0];
      end else if (blend_read) begin
        if (last_step) begin
          busy <= 1'b0;
        end else begin
          blend_step <= blend_step + 1'b1;
        end
      end
    end
  end

  // Read compensated pixels beside the current ones
  logic       lane1_valid;
  logic [3:0] lane1_error;
  logic [7:0] comp_luma1 [LANES];
  logic [7:0] comp_chroma1 [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane1_valid <= 1'b0;
    end else if (advance) begin
      lane1_valid <= busy;
    end
  end

  logic [15:0] lane_choice [LANES][2**STEP_BITS];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int n = 0; n < 2**STEP_BITS; n++) begin
        lane_choice[lane][n] = '0;
        if (n * LANES + lane < 64) begin
          lane_choice[lane][n] = comp_store[n * LANES + lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (blend_read) begin
      lane1_error <= error_level;
      for (int lane = 0; lane < LANES; lane++) begin
        comp_luma1[lane] <= lane_choice[lane][blend_step][7:0];
        comp_chroma1[lane] <= lane_choice[lane][blend_step][15:8];
      end
    end
  end

  // Clamp the luma difference to the current pixels
  logic       lane2_valid;
  logic [3:0] lane2_error;
  logic [3:0] difference_level2 [LANES];
  logic [7:0] comp_luma2 [LANES];
  logic [7:0] comp_chroma2 [LANES];
  logic [7:0] current_luma2 [LANES];
  logic [7:0] current_chroma2 [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane2_valid <= 1'b0;
    end else if (advance) begin
      lane2_valid <= lane1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & lane1_valid) begin
      lane2_error <= lane1_error;
      for (int lane = 0; lane < LANES; lane++) begin
        logic [7:0] current_luma;
        logic [5:0] difference;
        current_luma = current_pixels[16*lane +: 8];
        difference = 6'(((comp_luma1[lane] > current_luma) ? comp_luma1[lane] - current_luma : current_luma - comp_luma1[lane]) >> 2);
        difference_level2[lane] <= (difference > 6'd15) ? 4'd15 : difference[3:0];
        comp_luma2[lane] <= comp_luma1[lane];
        comp_chroma2[lane] <= comp_chroma1[lane];
        current_luma2[lane] <= current_luma;
        current_chroma2[lane] <= current_pixels[16*lane + 8 +: 8];
      end
    end
  end

  // Look up the weight from block error and pixel difference
  logic       lane3_valid;
  logic [4:0] weight3 [LANES];
  logic [7:0] comp_luma3 [LANES];
  logic [7:0] comp_chroma3 [LANES];
  logic [7:0] current_luma3 [LANES];
  logic [7:0] current_chroma3 [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane3_valid <= 1'b0;
    end else if (advance) begin
      lane3_valid <= lane2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & lane2_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic [4:0] level_sum;
        logic [3:0] index;
        level_sum = 5'(lane2_error) + 5'(difference_level2[lane]);
        index = (level_sum > 5'd15) ? 4'd15 : level_sum[3:0];
        weight3[lane] <= field_no_prev ? 5'd0 : weights[5*index +: 5];
        comp_luma3[lane] <= comp_luma2[lane];
        comp_chroma3[lane] <= comp_chroma2[lane];
        current_luma3[lane] <= current_luma2[lane];
        current_chroma3[lane] <= current_chroma2[lane];
      end
    end
  end

  // Mix luma and chroma
  logic        lane4_valid;
  logic [15:0] cleaned4 [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane4_valid <= 1'b0;
    end else if (advance) begin
      lane4_valid <= lane3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & lane3_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        cleaned4[lane] <= {mix(current_chroma3[lane], comp_chroma3[lane], weight3[lane]), mix(current_luma3[lane], comp_luma3[lane], weight3[lane])};
      end
    end
  end

  // Count the pixels of each step. Only a short last step needs a flag
  // carried down the lanes, since the count is otherwise always LANES.
  logic [COUNT_BITS-1:0] append_count;

  if (LAST_COUNT == LANES) begin : g_equal_steps
    assign append_count = COUNT_BITS'(LANES / UNIT);
  end else begin : g_short_last_step
    logic lane1_last;
    logic lane2_last;
    logic lane3_last;
    logic lane4_last;

    always_ff @(posedge clk) begin
      if (blend_read) begin
        lane1_last <= last_step;
      end
      if (advance & lane1_valid) begin
        lane2_last <= lane1_last;
      end
      if (advance & lane2_valid) begin
        lane3_last <= lane2_last;
      end
      if (advance & lane3_valid) begin
        lane4_last <= lane3_last;
      end
    end

    assign append_count = lane4_last ? COUNT_BITS'(LAST_COUNT / UNIT) : COUNT_BITS'(LANES / UNIT);
  end

  // Pack four pixels a beat, counting slots in units
  logic [15:0]           slots [SLOTS];
  logic [COUNT_BITS-1:0] slot_count;
  logic                  emit;
  logic [COUNT_BITS-1:0] base;
  logic                  append;

  assign out_valid = (slot_count >= COUNT_BITS'(BEAT_UNITS)) & ~bist_stop;
  assign emit = out_valid & out_ready;
  assign base = emit ? slot_count - COUNT_BITS'(BEAT_UNITS) : slot_count;
  assign advance = ~bist_stop & (~lane4_valid | (base < COUNT_BITS'(BEAT_UNITS)));
  assign append = lane4_valid & advance;
  assign out_data = {slots[3], slots[2], slots[1], slots[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
    end else begin
      slot_count <= base + (append ? append_count : '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (append && (s >= UNIT * int'(base)) && (s < UNIT * int'(base) + LANES)) begin
        slots[s] <= cleaned4[s - UNIT * int'(base)];
      end else if (emit && (s + 4 < SLOTS)) begin
        slots[s] <= slots[s + 4];
      end
    end
  end

endmodule
