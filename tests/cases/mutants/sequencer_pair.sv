// Sequencer miter

module sequencer_pair (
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

  typedef struct packed {
    logic [7:0]   last_column;
    logic [6:0]   last_row;
    logic         datapath_idle;
    logic         cur_allow;
    logic         ref_allow;
    logic         vin_allow;
    logic         field_start;
    logic         field_active;
    logic [1:0]   match_buffer_select;
    logic [2:0]   match_row_select;
    logic [15:0]  release_limit;
    logic         read_enable;
    logic [63:0]  read_address;
    logic         select_valid;
    logic [3:0]   select_group;
    logic [3:0]   select_line;
    logic [35:0]  luma_select;
    logic [39:0]  chroma_select;
    logic [1:0]   select_fraction_y;
    logic [2:0]   select_chroma_fraction;
    logic [3:0]   select_row_limit;
    logic         vout_reserve;
    logic         skip_block;
    logic         blend_request;
    logic         loop_valid;
    logic [7:0]   loop_cycles;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  smar_sequencer original (
    .clk, .rst_n, .field_blocks, .field_lines, .field_no_prev, .bist_stop,
    .cur_port_move, .ref_port_move, .vin_port_move, .out_port_move,
    .buffer_full, .strips_written, .candidate_vectors, .vector_ready, .rows_ready, .vout_room,
    .deciding_last, .take_last, .winner_valid, .winner, .best_update, .best_vector, .comp_release,
    .last_column            (original_out.last_column),
    .last_row               (original_out.last_row),
    .datapath_idle          (original_out.datapath_idle),
    .cur_allow              (original_out.cur_allow),
    .ref_allow              (original_out.ref_allow),
    .vin_allow              (original_out.vin_allow),
    .field_start            (original_out.field_start),
    .field_active           (original_out.field_active),
    .match_buffer_select    (original_out.match_buffer_select),
    .match_row_select       (original_out.match_row_select),
    .release_limit          (original_out.release_limit),
    .read_enable            (original_out.read_enable),
    .read_address           (original_out.read_address),
    .select_valid           (original_out.select_valid),
    .select_group           (original_out.select_group),
    .select_line            (original_out.select_line),
    .luma_select            (original_out.luma_select),
    .chroma_select          (original_out.chroma_select),
    .select_fraction_y      (original_out.select_fraction_y),
    .select_chroma_fraction (original_out.select_chroma_fraction),
    .select_row_limit       (original_out.select_row_limit),
    .vout_reserve           (original_out.vout_reserve),
    .skip_block             (original_out.skip_block),
    .blend_request          (original_out.blend_request),
    .loop_valid             (original_out.loop_valid),
    .loop_cycles            (original_out.loop_cycles)
  );

  smar_sequencer_mutant mutant (
    .clk, .rst_n, .field_blocks, .field_lines, .field_no_prev, .bist_stop,
    .cur_port_move, .ref_port_move, .vin_port_move, .out_port_move,
    .buffer_full, .strips_written, .candidate_vectors, .vector_ready, .rows_ready, .vout_room,
    .deciding_last, .take_last, .winner_valid, .winner, .best_update, .best_vector, .comp_release,
    .last_column            (mutant_out.last_column),
    .last_row               (mutant_out.last_row),
    .datapath_idle          (mutant_out.datapath_idle),
    .cur_allow              (mutant_out.cur_allow),
    .ref_allow              (mutant_out.ref_allow),
    .vin_allow              (mutant_out.vin_allow),
    .field_start            (mutant_out.field_start),
    .field_active           (mutant_out.field_active),
    .match_buffer_select    (mutant_out.match_buffer_select),
    .match_row_select       (mutant_out.match_row_select),
    .release_limit          (mutant_out.release_limit),
    .read_enable            (mutant_out.read_enable),
    .read_address           (mutant_out.read_address),
    .select_valid           (mutant_out.select_valid),
    .select_group           (mutant_out.select_group),
    .select_line            (mutant_out.select_line),
    .luma_select            (mutant_out.luma_select),
    .chroma_select          (mutant_out.chroma_select),
    .select_fraction_y      (mutant_out.select_fraction_y),
    .select_chroma_fraction (mutant_out.select_chroma_fraction),
    .select_row_limit       (mutant_out.select_row_limit),
    .vout_reserve           (mutant_out.vout_reserve),
    .skip_block             (mutant_out.skip_block),
    .blend_request          (mutant_out.blend_request),
    .loop_valid             (mutant_out.loop_valid),
    .loop_cycles            (mutant_out.loop_cycles)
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
      assume (original.prepare_stage == mutant.prepare_stage);
      assume (original.next_params == mutant.next_params);
      assume (original.next_address == mutant.next_address);
      assume (original.global_params == mutant.global_params);
      assume (original.global_address == mutant.global_address);
      assume (original.best_stage == mutant.best_stage);
      assume (original.best_params == mutant.best_params);
      assume (original.best_address == mutant.best_address);
      assume (original.current == mutant.current);
      assume (original.read_line == mutant.read_line);
      assume (original.read_word == mutant.read_word);
      assume (original.tag_issue == mutant.tag_issue);
      assume (original.tag_bank == mutant.tag_bank);
      assume (original.select_group == mutant.select_group);
      assume (original.select_line == mutant.select_line);
      assume (original.select_buffer == mutant.select_buffer);
      assume (original.select_row_limit == mutant.select_row_limit);
      assume (original.select_fraction_y == mutant.select_fraction_y);
      assume (original.select_chroma_fraction == mutant.select_chroma_fraction);
      assume (original.select_loop_end == mutant.select_loop_end);
      assume (original.luma_select == mutant.luma_select);
      assume (original.chroma_select == mutant.chroma_select);
    end
  end

  // Compare every output in every cycle
  always_comb begin
    outputs_equal: assert (original_out == mutant_out);
  end

endmodule
