// Mutant 109 proof

module mutant_109_proof (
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

  candidate_pair pair (.*);

  logic settled;

  assign settled = pair.original.environment.settled;

  always_comb begin
    // Compare the global candidate wherever the design may read it
    if (settled) begin
      same_global_vector: assert (pair.original.global_vector == pair.mutant.global_vector);
    end

    // Compare the registers the mutation leaves alone
    same_start_delay: assert (pair.original.start_delay == pair.mutant.start_delay);
    same_block_column: assert (pair.original.block_column == pair.mutant.block_column);
    same_block_row: assert (pair.original.block_row == pair.mutant.block_row);
    same_block_index: assert (pair.original.block_index == pair.mutant.block_index);
    same_block_begin: assert (pair.original.block_begin == pair.mutant.block_begin);
    same_active: assert (pair.original.active == pair.mutant.active);
    same_lfsr: assert (pair.original.lfsr == pair.mutant.lfsr);
    same_left_ready: assert (pair.original.left_ready == pair.mutant.left_ready);
    same_upper_ready: assert (pair.original.upper_ready == pair.mutant.upper_ready);
    same_t0_ready: assert (pair.original.t0_ready == pair.mutant.t0_ready);
    same_t1_ready: assert (pair.original.t1_ready == pair.mutant.t1_ready);
    same_t0_pending: assert (pair.original.t0_pending == pair.mutant.t0_pending);
    same_t1_pending: assert (pair.original.t1_pending == pair.mutant.t1_pending);
    same_upper_pipe: assert (pair.original.upper_pipe == pair.mutant.upper_pipe);
    same_left_vector: assert (pair.original.left_vector == pair.mutant.left_vector);
    same_left_update: assert (pair.original.left_update == pair.mutant.left_update);
    same_upper_vector: assert (pair.original.upper_vector == pair.mutant.upper_vector);
    same_upper_update: assert (pair.original.upper_update == pair.mutant.upper_update);
    same_t0_vector: assert (pair.original.t0_vector == pair.mutant.t0_vector);
    same_t1_vector: assert (pair.original.t1_vector == pair.mutant.t1_vector);
    same_prev_pipe_0: assert (pair.original.prev_pipe[0] == pair.mutant.prev_pipe[0]);
    same_prev_pipe_1: assert (pair.original.prev_pipe[1] == pair.mutant.prev_pipe[1]);
    same_prev_pipe_t0_0: assert (pair.original.prev_pipe_t0[0] == pair.mutant.prev_pipe_t0[0]);
    same_prev_pipe_t0_1: assert (pair.original.prev_pipe_t0[1] == pair.mutant.prev_pipe_t0[1]);
    same_prev_data_0: assert (pair.original.prev_data[0] == pair.mutant.prev_data[0]);
    same_prev_data_1: assert (pair.original.prev_data[1] == pair.mutant.prev_data[1]);
    same_upper_data: assert (pair.original.upper_data == pair.mutant.upper_data);
    same_vin_written: assert (pair.original.vin_written == pair.mutant.vin_written);
    same_write_limit: assert (pair.original.write_limit == pair.mutant.write_limit);
    same_vin_column: assert (pair.original.vin_column == pair.mutant.vin_column);
    same_vin_row_odd: assert (pair.original.vin_row_odd == pair.mutant.vin_row_odd);
    same_hold_valid: assert (pair.original.hold_valid == pair.mutant.hold_valid);
    same_hold_half: assert (pair.original.hold_half == pair.mutant.hold_half);
    same_hold_data: assert (pair.original.hold_data == pair.mutant.hold_data);
    same_pack_half: assert (pair.original.pack_half == pair.mutant.pack_half);
    same_pack_low: assert (pair.original.pack_low == pair.mutant.pack_low);
    same_reserved: assert (pair.original.reserved == pair.mutant.reserved);
    same_upper_collar: assert (pair.original.u_upper_collar.data_q == pair.mutant.u_upper_collar.data_q &&
                               pair.original.u_upper_collar.read_delay_q == pair.mutant.u_upper_collar.read_delay_q &&
                               pair.original.u_upper_collar.read_check_q == pair.mutant.u_upper_collar.read_check_q &&
                               pair.original.u_upper_collar.expect_delay_q == pair.mutant.u_upper_collar.expect_delay_q &&
                               pair.original.u_upper_collar.expect_check_q == pair.mutant.u_upper_collar.expect_check_q);
    same_prev0_collar: assert (pair.original.u_prev0_collar.data_q == pair.mutant.u_prev0_collar.data_q &&
                               pair.original.u_prev0_collar.read_delay_q == pair.mutant.u_prev0_collar.read_delay_q &&
                               pair.original.u_prev0_collar.read_check_q == pair.mutant.u_prev0_collar.read_check_q &&
                               pair.original.u_prev0_collar.expect_delay_q == pair.mutant.u_prev0_collar.expect_delay_q &&
                               pair.original.u_prev0_collar.expect_check_q == pair.mutant.u_prev0_collar.expect_check_q);
    same_prev1_collar: assert (pair.original.u_prev1_collar.data_q == pair.mutant.u_prev1_collar.data_q &&
                               pair.original.u_prev1_collar.read_delay_q == pair.mutant.u_prev1_collar.read_delay_q &&
                               pair.original.u_prev1_collar.read_check_q == pair.mutant.u_prev1_collar.read_check_q &&
                               pair.original.u_prev1_collar.expect_delay_q == pair.mutant.u_prev1_collar.expect_delay_q &&
                               pair.original.u_prev1_collar.expect_check_q == pair.mutant.u_prev1_collar.expect_check_q);
  end

  // Reach a field_begin that changes the global candidate, and a settled
  // field with a global candidate other than zero
  always_comb begin
    globals_part: cover (pair.original.environment.begun && pair.original.global_vector != pair.mutant.global_vector);
    global_settled: cover (settled && pair.original.global_vector != 16'd0);
  end

endmodule

bind smar_candidate candidate_environment #(.ASSUME(1)) environment (.*, .settled());
