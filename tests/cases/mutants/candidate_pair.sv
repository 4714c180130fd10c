// Candidate unit miter

module candidate_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        field_start,
  input  logic [7:0]  field_blocks,
  input  logic        field_no_prev,
  input  logic        field_mc_off,
  input  logic [7:0]  last_column,
  input  logic [6:0]  last_row,
  input  logic [15:0] pan_vector,
  input  logic        bist_stop,
  input  logic        winner_valid,
  input  logic [15:0] winner,
  input  logic        vin_valid,
  input  logic [31:0] vin_data,
  input  logic        vout_ready,
  input  logic        vout_port_move,
  input  logic        vout_reserve,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_clear
);

  typedef struct packed {
    logic [127:0] candidate_vectors;
    logic [7:0]   vector_ready;
    logic         rows_ready;
    logic         vin_ready;
    logic         vout_valid;
    logic [31:0]  vout_data;
    logic         vout_room;
    logic [2:0]   fail;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  smar_candidate original (
    .clk, .rst_n, .field_start, .field_blocks, .field_no_prev, .field_mc_off,
    .last_column, .last_row, .pan_vector, .bist_stop, .winner_valid, .winner,
    .vin_valid, .vout_ready, .vin_data, .vout_port_move, .vout_reserve,
    .bist_enable, .bist_write, .bist_read, .bist_address, .bist_data, .bist_clear,
    .candidate_vectors (original_out.candidate_vectors),
    .vector_ready      (original_out.vector_ready),
    .rows_ready        (original_out.rows_ready),
    .vin_ready         (original_out.vin_ready),
    .vout_valid        (original_out.vout_valid),
    .vout_data         (original_out.vout_data),
    .vout_room         (original_out.vout_room),
    .fail              (original_out.fail)
  );

  smar_candidate_mutant mutant (
    .clk, .rst_n, .field_start, .field_blocks, .field_no_prev, .field_mc_off,
    .last_column, .last_row, .pan_vector, .bist_stop, .winner_valid, .winner,
    .vin_valid, .vout_ready, .vin_data, .vout_port_move, .vout_reserve,
    .bist_enable, .bist_write, .bist_read, .bist_address, .bist_data, .bist_clear,
    .candidate_vectors (mutant_out.candidate_vectors),
    .vector_ready      (mutant_out.vector_ready),
    .rows_ready        (mutant_out.rows_ready),
    .vin_ready         (mutant_out.vin_ready),
    .vout_valid        (mutant_out.vout_valid),
    .vout_data         (mutant_out.vout_data),
    .vout_room         (mutant_out.vout_room),
    .fail              (mutant_out.fail)
  );

  // Start both copies in reset. Registers without a reset start equal but
  // otherwise unknown, as they would in two copies of the same chip.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (original.upper_address == mutant.upper_address);
      assume (original.upper_din == mutant.upper_din);
      assume (original.left_vector == mutant.left_vector);
      assume (original.left_update == mutant.left_update);
      assume (original.upper_vector == mutant.upper_vector);
      assume (original.upper_update == mutant.upper_update);
      assume (original.t0_vector == mutant.t0_vector);
      assume (original.t1_vector == mutant.t1_vector);
      assume (original.global_vector == mutant.global_vector);
      assume (original.hold_data == mutant.hold_data);
      assume (original.prev_address[0] == mutant.prev_address[0]);
      assume (original.prev_address[1] == mutant.prev_address[1]);
      assume (original.prev_din[0] == mutant.prev_din[0]);
      assume (original.prev_din[1] == mutant.prev_din[1]);
      assume (original.prev_pipe_t0[0] == mutant.prev_pipe_t0[0]);
      assume (original.prev_pipe_t0[1] == mutant.prev_pipe_t0[1]);
      assume (original.upper_data == mutant.upper_data);
      assume (original.prev_data[0] == mutant.prev_data[0]);
      assume (original.prev_data[1] == mutant.prev_data[1]);
      assume (original.pack_low == mutant.pack_low);
      assume (original.u_upper_collar.macro_bist_en == mutant.u_upper_collar.macro_bist_en);
      assume (original.u_prev0_collar.macro_bist_en == mutant.u_prev0_collar.macro_bist_en);
      assume (original.u_prev1_collar.macro_bist_en == mutant.u_prev1_collar.macro_bist_en);
    end
  end

  // Pins of the three vector memories in each copy
  logic [52:0] original_upper_pins;
  logic [52:0] mutant_upper_pins;
  logic [52:0] original_prev0_pins;
  logic [52:0] mutant_prev0_pins;
  logic [52:0] original_prev1_pins;
  logic [52:0] mutant_prev1_pins;

  assign original_upper_pins = {original.upper_enable, original.upper_write, original.upper_address, original.upper_din,
                                original.upper_bist_en, original.upper_bist_read, original.upper_bist_write,
                                original.upper_bist_address, original.upper_bist_din};
  assign mutant_upper_pins = {mutant.upper_enable, mutant.upper_write, mutant.upper_address, mutant.upper_din,
                              mutant.upper_bist_en, mutant.upper_bist_read, mutant.upper_bist_write,
                              mutant.upper_bist_address, mutant.upper_bist_din};
  assign original_prev0_pins = {original.prev_enable[0], original.prev_write[0], original.prev_address[0], original.prev_din[0],
                                original.prev0_bist_en, original.prev0_bist_read, original.prev0_bist_write,
                                original.prev0_bist_address, original.prev0_bist_din};
  assign mutant_prev0_pins = {mutant.prev_enable[0], mutant.prev_write[0], mutant.prev_address[0], mutant.prev_din[0],
                              mutant.prev0_bist_en, mutant.prev0_bist_read, mutant.prev0_bist_write,
                              mutant.prev0_bist_address, mutant.prev0_bist_din};
  assign original_prev1_pins = {original.prev_enable[1], original.prev_write[1], original.prev_address[1], original.prev_din[1],
                                original.prev1_bist_en, original.prev1_bist_read, original.prev1_bist_write,
                                original.prev1_bist_address, original.prev1_bist_din};
  assign mutant_prev1_pins = {mutant.prev_enable[1], mutant.prev_write[1], mutant.prev_address[1], mutant.prev_din[1],
                              mutant.prev1_bist_en, mutant.prev1_bist_read, mutant.prev1_bist_write,
                              mutant.prev1_bist_address, mutant.prev1_bist_din};

  // The memories are cut out, so that their outputs are free. A memory
  // reads on a clock edge, so two copies that have seen the same pins in
  // every earlier cycle hold the same output word.
  logic same_pins_so_far = 1'b1;

  always_ff @(posedge clk) begin
    same_pins_so_far <= same_pins_so_far && original_upper_pins == mutant_upper_pins &&
      original_prev0_pins == mutant_prev0_pins && original_prev1_pins == mutant_prev1_pins;
  end

  always_comb begin
    if (same_pins_so_far) begin
      assume (original.upper_dout == mutant.upper_dout);
      assume (original.prev_dout[0] == mutant.prev_dout[0]);
      assume (original.prev_dout[1] == mutant.prev_dout[1]);
    end
  end

  // Compare the memory pins and every output in every cycle, except the
  // global candidate, which the mutant's proof compares where it is read
  always_comb begin
    same_pins_before: assert (same_pins_so_far);
    same_upper_pins: assert (original_upper_pins == mutant_upper_pins);
    same_prev0_pins: assert (original_prev0_pins == mutant_prev0_pins);
    same_prev1_pins: assert (original_prev1_pins == mutant_prev1_pins);
    outputs_equal: assert (original_out.candidate_vectors[111:0] == mutant_out.candidate_vectors[111:0] &&
                           original_out.vector_ready == mutant_out.vector_ready &&
                           original_out.rows_ready == mutant_out.rows_ready &&
                           original_out.vin_ready == mutant_out.vin_ready &&
                           original_out.vout_valid == mutant_out.vout_valid &&
                           original_out.vout_data == mutant_out.vout_data &&
                           original_out.vout_room == mutant_out.vout_room &&
                           original_out.fail == mutant_out.fail);
  end

endmodule
