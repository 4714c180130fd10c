// Sequencer invariants

module sequencer_invariants (
  input logic        clk,
  input logic        rst_n,
  input logic [7:0]  field_blocks,
  input logic [9:0]  field_lines,
  input logic        field_start,
  input logic [14:0] strips_written,
  input logic [2:0]  state,
  input logic [7:0]  block_column,
  input logic [6:0]  block_row,
  input logic [14:0] block_index,
  input logic [14:0] row_end,
  input logic [7:0]  last_column,
  input logic [6:0]  last_row,
  input logic [3:0]  last_column_high,
  input logic [9:0]  last_line,
  input logic [7:0]  row_count,
  input logic [10:0] last_block_high,
  input logic [15:0] release_limit,
  input logic [1:0]  match_buffer,
  input logic        job_pending,
  input logic [1:0]  job_kind,
  input logic        job_end,
  input logic        prepare_valid,
  input logic        prepare_loop,
  input logic [33:0] prepare_stage,
  input logic        next_valid,
  input logic [42:0] next_params,
  input logic [42:0] current,
  input logic [3:0]  current_lines,
  input logic        current_end,
  input logic        loop_wait,
  input logic        first_issue,
  input logic        loop_issue,
  input logic        group_done,
  input logic        column_last,
  input logic [15:0] next_needed,
  input logic        next_block_ready,
  input logic        read_enable,
  input logic        tag_bank_valid,
  input logic        select_valid
);

  localparam logic [2:0] STATE_IDLE  = 3'd0;
  localparam logic [2:0] STATE_BEGIN = 3'd1;
  localparam logic [2:0] STATE_SETUP = 3'd2;
  localparam logic [2:0] STATE_RUN   = 3'd3;
  localparam logic [2:0] STATE_SKIP  = 3'd4;

  localparam logic [1:0] JOB_COMP = 2'd1;
  localparam logic [1:0] JOB_LOOP = 2'd2;

  localparam logic [3:0] COMP_GROUP = 4'd8;

  logic        running;
  logic        skipping;
  logic [14:0] width;
  logic [3:0]  current_group;
  logic [3:0]  next_group;
  logic [3:0]  prepared_group;

  // The struct registers arrive as plain vectors, with the group in the top four bits
  assign running = state == STATE_RUN;
  assign skipping = state == STATE_SKIP;
  assign width = 15'(field_blocks);
  assign current_group = current[42:39];
  assign next_group = next_params[42:39];
  assign prepared_group = prepare_stage[33:30];

  // Age of the field constants
  logic [7:0] field_blocks_q;
  logic [9:0] field_lines_q;
  logic       live_q;
  logic       steady;
  logic       steady_q;

  assign steady = rst_n && live_q && field_blocks == field_blocks_q && field_lines == field_lines_q;

  always_ff @(posedge clk) begin
    field_blocks_q <= field_blocks;
    field_lines_q <= field_lines;
    live_q <= rst_n;
    steady_q <= steady;
  end

  // Group 7 of the current block issued
  logic seven_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seven_current <= 1'b0;
    end else if (field_start || loop_issue || (first_issue && next_group != 4'd7)) begin
      seven_current <= 1'b0;
    end else if (first_issue) begin
      seven_current <= 1'b1;
    end
  end

  // Block moves and column test of the previous cycle
  logic block_moved_q;
  logic column_last_q;

  always_ff @(posedge clk) begin
    column_last_q <= column_last;
    block_moved_q <= field_start || !rst_n || loop_issue ||
      (group_done && current_group == COMP_GROUP && current_end);
  end

  // Cycles since the last select_valid, up to 7
  logic [2:0] quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 3'd7;
    end else if (select_valid) begin
      quiet <= 3'd0;
    end else if (quiet != 3'd7) begin
      quiet <= quiet + 3'd1;
    end
  end

  always_comb begin
    // Check the field constants
    if (state == STATE_SETUP) begin
      field_age_setup: assert (steady);
    end
    if (running || skipping) begin
      field_age_blocks: assert (steady && steady_q);
    end
    if (steady) begin
      column_limit: assert (last_column_high == field_blocks[7:4] - 4'd1);
      line_limit: assert (last_line == field_lines - 10'd1);
      row_limit: assert (row_count == 8'((11'(field_lines) + 11'd7) >> 3));
    end
    if (steady && steady_q) begin
      block_limit: assert (last_block_high == 11'(row_count * field_blocks[7:4]) - 11'd1);
    end
    release_bound: assert (release_limit <= 16'd30736);

    // Check the schedule states
    state_code: assert (state <= STATE_SKIP);
    buffer_code: assert (match_buffer != 2'd3);
    job_code: assert (job_kind != 2'd3);
    if (state == STATE_BEGIN || state == STATE_SETUP) begin
      field_origin: assert (block_column == 8'd0 && block_row == 7'd0 && block_index == 15'd0);
    end
    if (!running) begin
      idle_jobs: assert (!job_pending && !prepare_valid && !job_end && !loop_wait && !seven_current);
      idle_lines: assert (current_lines == 4'd9);
    end
    if (state == STATE_BEGIN) begin
      begin_reads: assert (!read_enable);
    end
    if (state == STATE_SETUP) begin
      setup_reads: assert (!read_enable && !tag_bank_valid);
    end
    if (skipping) begin
      skip_reads: assert (!read_enable && !tag_bank_valid && !select_valid);
      skip_quiet: assert (15'(quiet) >= ((block_index > 15'd7) ? 15'd7 : block_index));
    end
    if (current_end) begin
      end_group: assert (current_group == COMP_GROUP);
    end

    // Check that one successor job is in flight at a time
    pending_prepared: assert (!(job_pending && prepare_valid));
    pending_next: assert (!(job_pending && next_valid));
    prepared_next: assert (!(prepare_valid && next_valid));

    // Check the block position
    if (running || skipping) begin
      column_range: assert (block_column <= last_column);
      row_range: assert (block_row <= last_row);
      block_order: assert (block_index == 15'(block_row) * width + 15'(block_column));
    end

    // Check the row schedule and the strips each block has waited for
    if (running) begin
      row_end_value: assert (row_end == (15'(block_row) + 15'd1) * width);
      if (current_group == COMP_GROUP && current_end && current_lines != 4'd9) begin
        end_comp_quiet: assert (column_last && !job_end && !job_pending && !prepare_valid && !next_valid);
      end
      if (job_end) begin
        end_job: assert (column_last && current_group == 4'd7 && !loop_wait);
        end_job_comp: assert ((job_pending && job_kind == JOB_COMP) ||
                              (prepare_valid && !prepare_loop && prepared_group == COMP_GROUP) ||
                              (next_valid && next_group == COMP_GROUP));
      end
      if (seven_current && !column_last) begin
        loop_job: assert (!next_valid && (!job_pending || job_kind == JOB_LOOP) && (!prepare_valid || prepare_loop));
      end
      if (loop_wait) begin
        loop_wait_state: assert (seven_current && current_lines == 4'd9 && !column_last);
      end
      if (current_lines != 4'd9) begin
        seven_group: assert (seven_current == (current_group == 4'd7));
      end
      if (next_block_ready && !column_last_q && !block_moved_q) begin
        ready_strips: assert ({1'b0, strips_written} >= next_needed);
      end
      if (seven_current) begin
        seven_strips_group: assert (current_group == 4'd7);
        if (!column_last) begin
          seven_strips: assert ({1'b0, strips_written} >= next_needed);
        end
      end
      if (9'(block_column) + 9'd9 > 9'(last_column) + 9'd1) begin
        row_strips: assert ({1'b0, strips_written} >= {1'b0, row_end});
      end
    end
  end

endmodule
