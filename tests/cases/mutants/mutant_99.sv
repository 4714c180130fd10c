// Mutant 99 proof

module mutant_99_proof (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   field_blocks,
  input  logic [9:0]   field_lines,
  input  logic         field_no_prev,
  input  logic         bist_stop,
  input  logic         cur_port_move,
  input  logic         ref_port_move,
  input  logic         vin_port_move,
  input  logic         out_port_move,
  input  logic [2:0]   buffer_full,
  input  logic [14:0]  strips_written,
  input  logic [127:0] candidate_vectors,
  input  logic [7:0]   vector_ready,
  input  logic         rows_ready,
  input  logic         vout_room,
  input  logic         deciding_last,
  input  logic         take_last,
  input  logic         winner_valid,
  input  logic [15:0]  winner,
  input  logic         best_update,
  input  logic [15:0]  best_vector,
  input  logic         comp_release
);

  localparam logic [2:0] STATE_RUN = 3'd3;

  sequencer_pair pair (.*);

  always_comb begin
    // Compare the registers the mutation leaves alone
    same_last_column_high: assert (pair.original.last_column_high == pair.mutant.last_column_high);
    same_last_line: assert (pair.original.last_line == pair.mutant.last_line);
    same_row_count: assert (pair.original.row_count == pair.mutant.row_count);
    same_last_block_high: assert (pair.original.last_block_high == pair.mutant.last_block_high);
    same_full_row_limit: assert (pair.original.full_row_limit == pair.mutant.full_row_limit);
    same_field_active: assert (pair.original.field_active == pair.mutant.field_active);
    same_cur_moved: assert (pair.original.cur_moved == pair.mutant.cur_moved);
    same_ref_moved: assert (pair.original.ref_moved == pair.mutant.ref_moved);
    same_vin_moved: assert (pair.original.vin_moved == pair.mutant.vin_moved);
    same_out_moved: assert (pair.original.out_moved == pair.mutant.out_moved);
    same_cur_beat: assert (pair.original.cur_beat == pair.mutant.cur_beat);
    same_cur_blocks: assert (pair.original.cur_blocks == pair.mutant.cur_blocks);
    same_cur_done: assert (pair.original.cur_done == pair.mutant.cur_done);
    same_ref_beat: assert (pair.original.ref_beat == pair.mutant.ref_beat);
    same_ref_strips: assert (pair.original.ref_strips == pair.mutant.ref_strips);
    same_ref_done: assert (pair.original.ref_done == pair.mutant.ref_done);
    same_vin_beats: assert (pair.original.vin_beats == pair.mutant.vin_beats);
    same_vin_done: assert (pair.original.vin_done == pair.mutant.vin_done);
    same_out_beat: assert (pair.original.out_beat == pair.mutant.out_beat);
    same_out_blocks: assert (pair.original.out_blocks == pair.mutant.out_blocks);
    same_start_ready: assert (pair.original.start_ready == pair.mutant.start_ready);
    same_prepare_valid: assert (pair.original.prepare_valid == pair.mutant.prepare_valid);
    same_prepare_loop: assert (pair.original.prepare_loop == pair.mutant.prepare_loop);
    same_next_valid: assert (pair.original.next_valid == pair.mutant.next_valid);
    same_best_stage_valid: assert (pair.original.best_stage_valid == pair.mutant.best_stage_valid);
    same_state: assert (pair.original.state == pair.mutant.state);
    same_block_column: assert (pair.original.block_column == pair.mutant.block_column);
    same_block_row: assert (pair.original.block_row == pair.mutant.block_row);
    same_block_index: assert (pair.original.block_index == pair.mutant.block_index);
    same_match_buffer: assert (pair.original.match_buffer == pair.mutant.match_buffer);
    same_job_pending: assert (pair.original.job_pending == pair.mutant.job_pending);
    same_job_kind: assert (pair.original.job_kind == pair.mutant.job_kind);
    same_job_group: assert (pair.original.job_group == pair.mutant.job_group);
    same_job_end: assert (pair.original.job_end == pair.mutant.job_end);
    same_current_lines: assert (pair.original.current_lines == pair.mutant.current_lines);
    same_current_end: assert (pair.original.current_end == pair.mutant.current_end);
    same_loop_wait: assert (pair.original.loop_wait == pair.mutant.loop_wait);
    same_decided: assert (pair.original.decided == pair.mutant.decided);
    same_comp_busy: assert (pair.original.comp_busy == pair.mutant.comp_busy);
    same_release_limit: assert (pair.original.release_limit == pair.mutant.release_limit);
    same_read_enable: assert (pair.original.read_enable == pair.mutant.read_enable);
    same_tag_bank_valid: assert (pair.original.tag_bank_valid == pair.mutant.tag_bank_valid);
    same_select_valid: assert (pair.original.select_valid == pair.mutant.select_valid);
    same_datapath_idle: assert (pair.original.datapath_idle == pair.mutant.datapath_idle);
    same_loop_counter: assert (pair.original.loop_counter == pair.mutant.loop_counter);
    same_loop_valid: assert (pair.original.loop_valid == pair.mutant.loop_valid);
    same_loop_cycles: assert (pair.original.loop_cycles == pair.mutant.loop_cycles);
    same_prepare_stage: assert (pair.original.prepare_stage == pair.mutant.prepare_stage);
    same_next_params: assert (pair.original.next_params == pair.mutant.next_params);
    same_next_address: assert (pair.original.next_address == pair.mutant.next_address);
    same_global_params: assert (pair.original.global_params == pair.mutant.global_params);
    same_global_address: assert (pair.original.global_address == pair.mutant.global_address);
    same_best_stage: assert (pair.original.best_stage == pair.mutant.best_stage);
    same_best_params: assert (pair.original.best_params == pair.mutant.best_params);
    same_best_address: assert (pair.original.best_address == pair.mutant.best_address);
    same_current: assert (pair.original.current == pair.mutant.current);
    same_read_line: assert (pair.original.read_line == pair.mutant.read_line);
    same_read_word: assert (pair.original.read_word == pair.mutant.read_word);
    same_tag_issue: assert (pair.original.tag_issue == pair.mutant.tag_issue);
    same_tag_bank: assert (pair.original.tag_bank == pair.mutant.tag_bank);
    same_select_buffer: assert (pair.original.select_buffer == pair.mutant.select_buffer);
    same_select_loop_end: assert (pair.original.select_loop_end == pair.mutant.select_loop_end);

    // Compare the row end only where the block test reads it
    if (pair.original.state == STATE_RUN) begin
      same_block_test: assert (pair.original.next_block_ready == pair.mutant.next_block_ready);
      if (pair.original.block_column != 8'd0) begin
        mutant_row_end: assert (pair.mutant.row_end == 15'(field_blocks));
      end
    end
  end

  // Reach the first group of a field and, after a whole block, the loop group
  always_comb begin
    first_group: cover (pair.original.state == STATE_RUN && pair.original.first_issue);
`ifdef DEEP_COVER
    loop_group: cover (pair.original.loop_issue);
`endif
  end

endmodule

bind smar_sequencer sequencer_environment #(.ASSUME(1)) environment (.*);
bind smar_sequencer sequencer_invariants invariants (.*);
