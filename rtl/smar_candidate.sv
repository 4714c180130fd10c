// Candidate unit

module smar_candidate (
  input  logic         clk,
  input  logic         rst_n,

  // field working copies
  input  logic         field_start,
  input  logic [7:0]   field_blocks,
  input  logic         field_no_prev,
  input  logic [7:0]   last_column,
  input  logic [6:0]   last_row,
  input  logic [15:0]  pan_vector,
  input  logic         bist_stop,

  // decision result of each block
  input  logic         winner_valid,
  input  logic [15:0]  winner,

  // candidates of the current block
  output logic [127:0] candidate_vectors,
  output logic [7:0]   vector_ready,
  output logic         rows_ready,

  // previous-field vectors from the input buffer
  input  logic         vin_valid,
  output logic         vin_ready,
  input  logic [31:0]  vin_data,

  // vectors out
  output logic         vout_valid,
  input  logic         vout_ready,
  output logic [31:0]  vout_data,
  input  logic         vout_port_move,
  input  logic         vout_reserve,
  output logic         vout_room,

  // memory BIST
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [2:0]   fail
);

  // Clamp a vector to the search range
  function automatic logic [15:0] clamp_vector(
    input logic signed [9:0] vx,
    input logic signed [7:0] vy
  );
    logic [8:0] x;
    logic [6:0] y;
    x = vx[8:0];
    y = vy[6:0];
    if (vx > 10'sd192) begin
      x = 9'd192;
    end else if (vx < -10'sd192) begin
      x = 9'h140;
    end
    if (vy > 8'sd44) begin
      y = 7'd44;
    end else if (vy < -8'sd44) begin
      y = 7'h54;
    end
    return {y, x};
  endfunction

  // update table, entries 0 to 7
  localparam logic signed [9:0] UPDATE_X [8] = '{10'sd1, -10'sd1, 10'sd0, 10'sd0, 10'sd4, -10'sd4, 10'sd0, 10'sd0};
  localparam logic signed [7:0] UPDATE_Y [8] = '{8'sd0, 8'sd0, 8'sd1, -8'sd1, 8'sd0, 8'sd0, 8'sd2, -8'sd2};

  // Add a table update, clamping after the addition
  function automatic logic [15:0] add_update(
    input logic [15:0] vector,
    input logic [2:0]  entry
  );
    return clamp_vector(10'($signed(vector[8:0])) + UPDATE_X[entry], 8'($signed(vector[15:9])) + UPDATE_Y[entry]);
  endfunction

  function automatic logic [15:0] clamp_raw(input logic [15:0] vector);
    return clamp_vector(10'($signed(vector[8:0])), 8'($signed(vector[15:9])));
  endfunction

  // Wait two cycles after a field start for the field constants
  logic [1:0]  start_delay;
  logic        field_begin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= 2'd0;
    end else begin
      start_delay <= {start_delay[0], field_start};
    end
  end

  assign field_begin = start_delay[1];

  // Advance the block position and the LFSR at each decision
  logic [7:0]  block_column;
  logic [6:0]  block_row;
  logic [15:0] block_index;
  logic        block_begin;
  logic        active;
  logic        column_last;
  logic        row_last;
  logic [15:0] lfsr;
  logic        upper_needed;
  logic        t0_needed;
  logic        t1_needed;

  assign column_last = (block_column == last_column);
  assign row_last = (block_row == last_row);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_column <= 8'd0;
      block_row <= 7'd0;
      block_index <= 16'd0;
      block_begin <= 1'b0;
      active <= 1'b0;
      lfsr <= 16'hACE1;
    end else begin
      block_begin <= 1'b0;
      if (field_begin) begin
        block_column <= 8'd0;
        block_row <= 7'd0;
        block_index <= 16'd0;
        block_begin <= 1'b1;
        active <= 1'b1;
        lfsr <= 16'hACE1;
      end else if (winner_valid & active) begin
        lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        block_index <= block_index + 16'd1;
        if (column_last & row_last) begin
          active <= 1'b0;
        end else begin
          block_begin <= 1'b1;
          if (column_last) begin
            block_column <= 8'd0;
            block_row <= block_row + 7'd1;
          end else begin
            block_column <= block_column + 8'd1;
          end
        end
      end
    end
  end

  assign upper_needed = ~field_no_prev & (block_row != 7'd0) & ~column_last;
  assign t0_needed = ~field_no_prev & (9'(block_column) + 9'd2 <= 9'(last_column));
  assign t1_needed = ~field_no_prev & ~row_last;

  // memory ports, all driven from flops
  logic        upper_enable;
  logic        upper_write;
  logic [7:0]  upper_address;
  logic [15:0] upper_din;
  logic [15:0] upper_dout;
  logic [15:0] upper_data;
  logic [1:0]  prev_enable;
  logic [1:0]  prev_write;
  logic [7:0]  prev_address [2];
  logic [15:0] prev_din [2];
  logic [15:0] prev_dout [2];
  logic [15:0] prev_data [2];

  // candidate registers
  logic [15:0] left_vector;
  logic [15:0] left_update;
  logic [15:0] upper_vector;
  logic [15:0] upper_update;
  logic [15:0] t0_vector;
  logic [15:0] t1_vector;
  logic [15:0] global_vector;
  logic        left_ready;
  logic        upper_ready;
  logic        t0_ready;
  logic        t1_ready;
  logic        t0_pending;
  logic        t1_pending;
  logic [1:0]  upper_pipe;
  logic [1:0]  prev_pipe [2];
  logic [1:0]  prev_pipe_t0;

  // previous-field vector refill
  logic [15:0] vin_written;
  logic [15:0] write_limit;
  logic [7:0]  vin_column;
  logic        vin_row_odd;
  logic        hold_valid;
  logic        hold_half;
  logic [31:0] hold_data;
  logic [15:0] hold_vector;
  logic        t0_available;
  logic        t1_available;
  logic        t0_memory;
  logic [1:0]  prev_read;
  logic        vin_write;

  assign t0_available = (vin_written >= block_index + 16'd3);
  assign t1_available = (vin_written >= block_index + 16'(field_blocks) + 16'd1);
  assign t0_memory = block_row[0];
  assign rows_ready = (vin_written >= {7'd0, field_blocks, 1'b0});

  // T0 and T1 always sit in different memories, so they never collide
  always_comb begin
    prev_read = 2'b00;
    if (t0_pending & t0_available & ~bist_stop) begin
      prev_read[t0_memory] = 1'b1;
    end
    if (t1_pending & t1_available & ~bist_stop) begin
      prev_read[~t0_memory] = 1'b1;
    end
  end

  assign hold_vector = hold_half ? hold_data[31:16] : hold_data[15:0];
  assign vin_write = hold_valid & ~bist_stop & (vin_written < write_limit) & ~prev_read[vin_row_odd];
  assign vin_ready = ~hold_valid;

  // Fetch the candidates of a new block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_ready <= 1'b0;
      upper_ready <= 1'b0;
      t0_ready <= 1'b0;
      t1_ready <= 1'b0;
      t0_pending <= 1'b0;
      t1_pending <= 1'b0;
      upper_enable <= 1'b0;
      upper_write <= 1'b0;
      upper_pipe <= 2'b00;
    end else begin
      upper_enable <= 1'b0;
      upper_write <= 1'b0;
      upper_pipe <= {upper_pipe[0], upper_enable & ~upper_write};
      if (winner_valid) begin
        left_ready <= 1'b0;
        upper_ready <= 1'b0;
        t0_ready <= 1'b0;
        t1_ready <= 1'b0;
        if (active & ~field_no_prev & ~bist_stop) begin
          upper_enable <= 1'b1;
          upper_write <= 1'b1;
        end
      end
      if (block_begin) begin
        left_ready <= 1'b1;
        upper_ready <= ~upper_needed;
        t0_ready <= ~t0_needed;
        t1_ready <= ~t1_needed;
        t0_pending <= t0_needed;
        t1_pending <= t1_needed;
        if (upper_needed & ~bist_stop) begin
          upper_enable <= 1'b1;
        end
      end
      if (upper_pipe[1]) begin
        upper_ready <= 1'b1;
      end
      if (prev_read[t0_memory] & t0_pending) begin
        t0_pending <= 1'b0;
      end
      if (prev_read[~t0_memory] & t1_pending) begin
        t1_pending <= 1'b0;
      end
      if ((prev_pipe[0][1] & prev_pipe_t0[0]) | (prev_pipe[1][1] & prev_pipe_t0[1])) begin
        t0_ready <= 1'b1;
      end
      if ((prev_pipe[0][1] & ~prev_pipe_t0[0]) | (prev_pipe[1][1] & ~prev_pipe_t0[1])) begin
        t1_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (winner_valid) begin
      upper_address <= block_column;
      upper_din <= winner;
    end
    if (block_begin) begin
      upper_address <= block_column + 8'd1;
      left_update <= add_update(left_vector, lfsr[2:0]);
    end
    if (upper_pipe[1]) begin
      upper_vector <= upper_data;
      upper_update <= add_update(upper_data, lfsr[5:3]);
    end else if (block_begin & ~upper_needed) begin
      upper_vector <= 16'd0;
      upper_update <= add_update(16'd0, lfsr[5:3]);
    end
    if (block_begin) begin
      if (!t0_needed) begin
        t0_vector <= 16'd0;
      end
      if (!t1_needed) begin
        t1_vector <= 16'd0;
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (prev_pipe[k][1]) begin
        if (prev_pipe_t0[k]) begin
          t0_vector <= prev_data[k];
        end else begin
          t1_vector <= prev_data[k];
        end
      end
    end
    if (field_begin) begin
      global_vector <= clamp_raw(pan_vector);
    end
  end

  // Take L from the winner on the left, zero at the row start
  always_ff @(posedge clk) begin
    if (field_begin) begin
      left_vector <= 16'd0;
    end else if (winner_valid) begin
      left_vector <= column_last ? 16'd0 : winner;
    end
  end

  // Serve T0 and T1 reads first and refill writes behind T0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_enable <= 2'b00;
      prev_write <= 2'b00;
      prev_pipe[0] <= 2'b00;
      prev_pipe[1] <= 2'b00;
      vin_written <= 16'd0;
      write_limit <= 16'd0;
      vin_column <= 8'd0;
      vin_row_odd <= 1'b0;
      hold_valid <= 1'b0;
      hold_half <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        prev_enable[k] <= prev_read[k] | (vin_write & (vin_row_odd == k[0]));
        prev_write[k] <= ~prev_read[k] & vin_write & (vin_row_odd == k[0]);
        prev_pipe[k] <= {prev_pipe[k][0], prev_enable[k] & ~prev_write[k]};
      end
      if (field_begin) begin
        vin_written <= 16'd0;
        write_limit <= {7'd0, field_blocks, 1'b0};
        vin_column <= 8'd0;
        vin_row_odd <= 1'b0;
      end else begin
        // Row r+2 may overwrite position j of row r once T0 of block j-2 has read it, positions 0 and 1 at once
        if (block_begin & (block_column == 8'd0)) begin
          write_limit <= block_index + {7'd0, field_blocks, 1'b0} + 16'd2;
        end
        if (prev_read[t0_memory] & t0_pending) begin
          write_limit <= block_index + {7'd0, field_blocks, 1'b0} + 16'd3;
        end
        if (vin_write) begin
          vin_written <= vin_written + 16'd1;
          if (vin_column == last_column) begin
            vin_column <= 8'd0;
            vin_row_odd <= ~vin_row_odd;
          end else begin
            vin_column <= vin_column + 8'd1;
          end
        end
      end
      if (vin_valid & vin_ready) begin
        hold_valid <= 1'b1;
        hold_half <= 1'b0;
      end else if (vin_write) begin
        hold_half <= 1'b1;
        if (hold_half) begin
          hold_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vin_valid & vin_ready) begin
      hold_data <= vin_data;
    end
    for (int k = 0; k < 2; k++) begin
      if (prev_read[k]) begin
        prev_address[k] <= (k[0] == t0_memory) ? block_column + 8'd2 : block_column;
        prev_pipe_t0[k] <= (k[0] == t0_memory);
      end else if (vin_write & (vin_row_odd == k[0])) begin
        prev_address[k] <= vin_column;
        prev_din[k] <= clamp_raw(hold_vector);
      end
    end
  end

  // memories and collars
  logic        upper_bist_en;
  logic        upper_bist_read;
  logic        upper_bist_write;
  logic [7:0]  upper_bist_address;
  logic [15:0] upper_bist_din;

  smar_sram_1p u_upper_sram (
    .clk          (clk),
    .enable       (upper_enable),
    .write        (upper_write),
    .address      (upper_address),
    .din          (upper_din),
    .dout         (upper_dout),
    .bist_en      (upper_bist_en),
    .bist_read    (upper_bist_read),
    .bist_write   (upper_bist_write),
    .bist_address (upper_bist_address),
    .bist_din     (upper_bist_din)
  );

  // Load the read data registers at every edge
  always_ff @(posedge clk) begin
    upper_data <= upper_dout;
    prev_data[0] <= prev_dout[0];
    prev_data[1] <= prev_dout[1];
  end

  smar_bist_collar #(.WIDTH(16)) u_upper_collar (
    .clk                (clk),
    .rst_n              (rst_n),
    .bist_enable        (bist_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_clear         (bist_clear),
    .macro_bist_en      (upper_bist_en),
    .macro_bist_read    (upper_bist_read),
    .macro_bist_write   (upper_bist_write),
    .macro_bist_address (upper_bist_address),
    .macro_bist_din     (upper_bist_din),
    .read_data          (upper_data),
    .fail               (fail[0])
  );

  logic        prev0_bist_en;
  logic        prev0_bist_read;
  logic        prev0_bist_write;
  logic [7:0]  prev0_bist_address;
  logic [15:0] prev0_bist_din;

  smar_sram_1p u_prev0_sram (
    .clk          (clk),
    .enable       (prev_enable[0]),
    .write        (prev_write[0]),
    .address      (prev_address[0]),
    .din          (prev_din[0]),
    .dout         (prev_dout[0]),
    .bist_en      (prev0_bist_en),
    .bist_read    (prev0_bist_read),
    .bist_write   (prev0_bist_write),
    .bist_address (prev0_bist_address),
    .bist_din     (prev0_bist_din)
  );

  smar_bist_collar #(.WIDTH(16)) u_prev0_collar (
    .clk                (clk),
    .rst_n              (rst_n),
    .bist_enable        (bist_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_clear         (bist_clear),
    .macro_bist_en      (prev0_bist_en),
    .macro_bist_read    (prev0_bist_read),
    .macro_bist_write   (prev0_bist_write),
    .macro_bist_address (prev0_bist_address),
    .macro_bist_din     (prev0_bist_din),
    .read_data          (prev_data[0]),
    .fail               (fail[1])
  );

  logic        prev1_bist_en;
  logic        prev1_bist_read;
  logic        prev1_bist_write;
  logic [7:0]  prev1_bist_address;
  logic [15:0] prev1_bist_din;

  smar_sram_1p u_prev1_sram (
    .clk          (clk),
    .enable       (prev_enable[1]),
    .write        (prev_write[1]),
    .address      (prev_address[1]),
    .din          (prev_din[1]),
    .dout         (prev_dout[1]),
    .bist_en      (prev1_bist_en),
    .bist_read    (prev1_bist_read),
    .bist_write   (prev1_bist_write),
    .bist_address (prev1_bist_address),
    .bist_din     (prev1_bist_din)
  );

  smar_bist_collar #(.WIDTH(16)) u_prev1_collar (
    .clk                (clk),
    .rst_n              (rst_n),
    .bist_enable        (bist_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_data          (bist_data),
    .bist_clear         (bist_clear),
    .macro_bist_en      (prev1_bist_en),
    .macro_bist_read    (prev1_bist_read),
    .macro_bist_write   (prev1_bist_write),
    .macro_bist_address (prev1_bist_address),
    .macro_bist_din     (prev1_bist_din),
    .read_data          (prev_data[1]),
    .fail               (fail[2])
  );

  // candidates in evaluation order
  assign candidate_vectors = {global_vector, 16'd0, t1_vector, t0_vector, upper_update, upper_vector, left_update, left_vector};
  assign vector_ready = {2'b11, t1_ready, t0_ready, upper_ready, upper_ready, left_ready, 1'b1};

  // Pack two winners a beat and count the reserved space
  logic        pack_half;
  logic [15:0] pack_low;
  logic [2:0]  reserved;

  assign vout_valid = winner_valid & pack_half;
  assign vout_data = {winner, pack_low};
  assign vout_room = (reserved < 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_half <= 1'b0;
      reserved <= 3'd0;
    end else begin
      if (winner_valid) begin
        pack_half <= ~pack_half;
      end
      reserved <= reserved + 3'(vout_reserve) - (vout_port_move ? 3'd2 : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (winner_valid & ~pack_half) begin
      pack_low <= winner;
    end
  end

  // The reservation must leave the output buffer ready for every pushed beat
  property vout_space;
    @(posedge clk) vout_valid |-> vout_ready;
  endproperty

  assert property (vout_space);

endmodule
