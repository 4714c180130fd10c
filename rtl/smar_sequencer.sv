// Block sequencer

module smar_sequencer (
  input  logic         clk,
  input  logic         rst_n,

  // field working copies
  input  logic [7:0]   field_blocks,
  input  logic [9:0]   field_lines,
  input  logic         field_no_prev,
  output logic [7:0]   last_column,
  output logic [6:0]   last_row,

  // memory BIST
  input  logic         bist_stop,
  output logic         datapath_idle,

  // stream ports
  input  logic         cur_port_move,
  input  logic         ref_port_move,
  input  logic         vin_port_move,
  input  logic         out_port_move,
  output logic         cur_allow,
  output logic         ref_allow,
  output logic         vin_allow,
  output logic         field_start,
  output logic         field_active,

  // current buffer
  input  logic [2:0]   buffer_full,
  output logic [1:0]   match_buffer_select,
  output logic [2:0]   match_row_select,

  // window
  input  logic [14:0]  strips_written,
  output logic [15:0]  release_limit,
  output logic         read_enable,
  output logic [63:0]  read_address,

  // read tag at the read data register
  output logic         select_valid,
  output logic [3:0]   select_group,
  output logic [3:0]   select_line,
  output logic [35:0]  luma_select,
  output logic [39:0]  chroma_select,
  output logic [1:0]   select_fraction_y,
  output logic [2:0]   select_chroma_fraction,
  output logic [3:0]   select_row_limit,

  // candidate unit
  input  logic [127:0] candidate_vectors,
  input  logic [7:0]   vector_ready,
  input  logic         rows_ready,
  input  logic         vout_room,
  output logic         vout_reserve,

  // decision unit
  input  logic         deciding_last,
  input  logic         take_last,
  input  logic         winner_valid,
  input  logic [15:0]  winner,
  input  logic         best_update,
  input  logic [15:0]  best_vector,
  output logic         skip_block,

  // blend unit
  input  logic         comp_release,
  output logic         blend_request,

  // decision loop measure
  output logic         loop_valid,
  output logic [7:0]   loop_cycles
);

  // The luma's horizontal fraction is the chroma fraction's low two bits
  typedef struct packed {
    logic [3:0]  group;
    logic [11:0] column_start;
    logic        luma_shift;
    logic [11:0] line_start;
    logic [1:0]  fraction_y;
    logic [2:0]  chroma_fraction;
  } prepare_t;

  typedef struct packed {
    logic [3:0]  group;
    logic [11:0] line_next;
    logic [2:0]  word_group;
    logic [2:0]  rotation;
    logic [7:0]  luma_offset;
    logic [7:0]  chroma_offset;
    logic [1:0]  fraction_y;
    logic [2:0]  chroma_fraction;
  } params_t;

  // The loop candidates, global and best, are never the compensated group.
  // Their luma shift is clear, so the luma offset equals the chroma offset,
  // and the top bit of the chroma fraction is bit 0 of the first column.
  typedef struct packed {
    logic [11:0] column_start;
    logic [11:0] line_start;
    logic [1:0]  fraction_y;
    logic [1:0]  fraction_x;
  } loop_prepare_t;

  typedef struct packed {
    logic [11:0] line_next;
    logic [2:0]  word_group;
    logic [2:0]  rotation;
    logic [7:0]  offset;
    logic [1:0]  fraction_y;
    logic [1:0]  fraction_x;
  } loop_params_t;

  // The banks share the line, and bank 7 always reads word_group, because
  // the rotation is at most 7
  typedef struct packed {
    logic [4:0]      line;
    logic [6:0][2:0] word;
  } address_t;

  typedef struct packed {
    logic [3:0] group;
    logic [3:0] line;
    logic [1:0] buffer;
    logic [3:0] row_limit;
    logic [7:0] luma_offset;
    logic [7:0] chroma_offset;
    logic [2:0] rotation;
    logic [1:0] fraction_y;
    logic [2:0] chroma_fraction;
    logic       loop_start;
    logic       loop_end;
  } tag_t;

  localparam logic [3:0] COMP_GROUP = 4'd8;

  localparam logic [2:0] STATE_IDLE  = 3'd0;
  localparam logic [2:0] STATE_BEGIN = 3'd1;
  localparam logic [2:0] STATE_SETUP = 3'd2;
  localparam logic [2:0] STATE_RUN   = 3'd3;
  localparam logic [2:0] STATE_SKIP  = 3'd4;

  localparam logic [1:0] JOB_CANDIDATE = 2'd0;
  localparam logic [1:0] JOB_COMP      = 2'd1;
  localparam logic [1:0] JOB_LOOP      = 2'd2;

  // Compute the first column and line of a read group before clamping
  function automatic prepare_t prepare_first(
    input logic [15:0] vector,
    input logic [7:0]  column,
    input logic [6:0]  row,
    input logic [3:0]  group
  );
    logic signed [8:0]  vx;
    logic signed [6:0]  vy;
    logic signed [11:0] integer_x;
    logic signed [11:0] pair_x;
    logic signed [11:0] integer_y;
    logic signed [11:0] base_column;
    logic signed [11:0] base_line;
    prepare_t result;
    vx = vector[8:0];
    vy = vector[15:9];
    integer_x = 12'(vx >>> 2);
    pair_x = 12'(vx >>> 3) <<< 1;
    integer_y = 12'(vy >>> 2);
    base_column = $signed({1'b0, column, 3'b000});
    base_line = $signed({2'b00, row, 3'b000});
    result.group = group;
    result.column_start = (group == COMP_GROUP) ? base_column + pair_x : base_column + integer_x;
    result.luma_shift = (group == COMP_GROUP) & vx[2];
    result.line_start = base_line + integer_y;
    result.fraction_y = vy[1:0];
    result.chroma_fraction = vx[2:0];
    return result;
  endfunction

  // Form the first words of banks 0 to 6 for a line read
  function automatic logic [6:0][2:0] bank_words(
    input logic [2:0] word_group,
    input logic [2:0] rotation
  );
    logic [6:0][2:0] result;
    for (int bank = 0; bank < 7; bank++) begin
      result[bank] = word_group + 3'(bank < int'(rotation));
    end
    return result;
  endfunction

  // Clamp a line to the field
  function automatic logic [4:0] clamp_line(
    input logic [11:0] line,
    input logic [9:0]  last_line
  );
    logic [4:0] result;
    if (line[11]) begin
      result = 5'd0;
    end else if (line[10:0] > {1'b0, last_line}) begin
      result = last_line[4:0];
    end else begin
      result = line[4:0];
    end
    return result;
  endfunction

  // Clamp the first word of a line read to the field
  function automatic logic [9:0] word_start_of(
    input logic [11:0] column_start,
    input logic [9:0]  word_limit
  );
    logic signed [11:0] half_column;
    logic [9:0]         result;
    half_column = $signed(column_start) >>> 1;
    if (half_column[11]) begin
      result = 10'd0;
    end else if (half_column[10:0] > {1'b0, word_limit}) begin
      result = word_limit;
    end else begin
      result = half_column[9:0];
    end
    return result;
  endfunction

  // Derive the column select offsets and the line counter
  function automatic params_t prepare_second(
    input prepare_t   first,
    input logic [9:0] word_limit
  );
    logic [9:0] word_start;
    logic [7:0] chroma_offset;
    params_t    result;
    word_start = word_start_of(first.column_start, word_limit);
    chroma_offset = 8'(first.column_start - {1'b0, word_start, 1'b0});
    result.group = first.group;
    result.line_next = first.line_start + 12'd1;
    result.word_group = word_start[5:3];
    result.rotation = word_start[2:0];
    result.luma_offset = chroma_offset + {7'd0, first.luma_shift};
    result.chroma_offset = chroma_offset;
    result.fraction_y = first.fraction_y;
    result.chroma_fraction = first.chroma_fraction;
    return result;
  endfunction

  // Derive the bank addresses of the first line
  function automatic address_t prepare_address(
    input logic [11:0] column_start,
    input logic [11:0] line_start,
    input logic [9:0]  word_limit,
    input logic [9:0]  last_line
  );
    logic [5:0] word_low;
    address_t   result;
    word_low = 6'(word_start_of(column_start, word_limit));
    result.line = clamp_line(line_start, last_line);
    result.word = bank_words(word_low[5:3], word_low[2:0]);
    return result;
  endfunction

  // Convert between the loop candidates' fields and the full ones
  function automatic loop_prepare_t loop_prepare_of(input prepare_t first);
    loop_prepare_t result;
    result.column_start = first.column_start;
    result.line_start = first.line_start;
    result.fraction_y = first.fraction_y;
    result.fraction_x = first.chroma_fraction[1:0];
    return result;
  endfunction

  function automatic prepare_t prepare_of(input loop_prepare_t first);
    prepare_t result;
    result.group = 4'd0;
    result.column_start = first.column_start;
    result.luma_shift = 1'b0;
    result.line_start = first.line_start;
    result.fraction_y = first.fraction_y;
    result.chroma_fraction = {first.column_start[0], first.fraction_x};
    return result;
  endfunction

  function automatic loop_params_t loop_params_of(input params_t params);
    loop_params_t result;
    result.line_next = params.line_next;
    result.word_group = params.word_group;
    result.rotation = params.rotation;
    result.offset = params.chroma_offset;
    result.fraction_y = params.fraction_y;
    result.fraction_x = params.chroma_fraction[1:0];
    return result;
  endfunction

  function automatic params_t params_of(input loop_params_t params);
    params_t result;
    result.group = 4'd0;
    result.line_next = params.line_next;
    result.word_group = params.word_group;
    result.rotation = params.rotation;
    result.luma_offset = params.offset;
    result.chroma_offset = params.offset;
    result.fraction_y = params.fraction_y;
    result.chroma_fraction = {params.offset[0], params.fraction_x};
    return result;
  endfunction

  // Register the field constants. field_blocks is a multiple of 16, so the
  // low bits of the column and block limits are constant and only the high
  // bits are registered.
  logic [3:0]  last_column_high;
  logic [9:0]  last_line;
  logic [7:0]  row_count;
  logic [10:0] last_block_high;
  logic [3:0]  full_row_limit;
  logic [9:0]  word_limit;
  logic [14:0] last_block;
  logic [13:0] vin_last_beat;
  logic [13:0] vin_before_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_column_high <= 4'd0;
      last_line <= 10'd0;
      row_count <= 8'd0;
      last_block_high <= 11'd0;
      full_row_limit <= 4'd8;
    end else begin
      last_column_high <= field_blocks[7:4] - 4'd1;
      last_line <= field_lines - 10'd1;
      row_count <= 8'((11'(field_lines) + 11'd7) >> 3);
      last_block_high <= 11'(row_count * field_blocks[7:4]) - 11'd1;
      full_row_limit <= (field_lines[2:0] == 3'd0) ? 4'd8 : {1'b0, field_lines[2:0]};
    end
  end

  assign last_column = {last_column_high, 4'hF};
  assign last_row = last_line[9:3];
  assign word_limit = {last_column_high, 6'b111000};
  assign last_block = {last_block_high, 4'hF};
  assign vin_last_beat = {last_block_high, 3'b111};
  assign vin_before_last = {last_block_high, 3'b110};

  // Count stream beats one cycle behind the ports, so that a port valid only selects
  logic [3:0]  cur_beat;
  logic [14:0] cur_blocks;
  logic        cur_moved;
  logic        cur_final;
  logic        cur_done;
  logic [5:0]  ref_beat;
  logic [14:0] ref_strips;
  logic        ref_moved;
  logic        ref_final;
  logic        ref_done;
  logic [13:0] vin_beats;
  logic        vin_moved;
  logic        vin_final;
  logic        vin_done;
  logic [3:0]  out_beat;
  logic [14:0] out_blocks;
  logic        out_moved;
  logic        out_final;
  logic        cur_last;
  logic        ref_last;
  logic        vin_last;
  logic        field_end;
  logic        field_active_next;
  logic        cur_done_next;
  logic        ref_done_next;
  logic        vin_done_next;

  // Flag the field's last beat of each port from the lagging counts
  assign cur_final = (cur_blocks == last_block) & (cur_beat == (cur_moved ? 4'd14 : 4'd15));
  assign ref_final = (ref_strips == last_block) & (ref_beat == (ref_moved ? 6'd62 : 6'd63));
  assign vin_final = (vin_beats == (vin_moved ? vin_before_last : vin_last_beat));
  assign out_final = (out_blocks == last_block) & (out_beat == (out_moved ? 4'd14 : 4'd15));

  assign field_start = cur_port_move & ~field_active;
  assign cur_last = cur_port_move & field_active & cur_final;
  assign ref_last = ref_port_move & ref_final;
  assign vin_last = vin_port_move & vin_final;
  assign field_end = out_port_move & out_final;
  assign field_active_next = field_start | (field_active & ~field_end);
  assign cur_done_next = ~field_start & (cur_done | cur_last);
  assign ref_done_next = ref_done | ref_last;
  assign vin_done_next = vin_done | vin_last;

  // Permit port beats in the next cycle
  assign cur_allow = ~bist_stop & ~(field_active_next & cur_done_next);
  assign ref_allow = ~bist_stop & field_active & ~field_no_prev & ~ref_done_next;
  assign vin_allow = ~bist_stop & field_active & ~field_no_prev & ~vin_done_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_active <= 1'b0;
      cur_moved <= 1'b0;
      ref_moved <= 1'b0;
      vin_moved <= 1'b0;
      out_moved <= 1'b0;
      cur_beat <= 4'd0;
      cur_blocks <= 15'd0;
      cur_done <= 1'b0;
      ref_beat <= 6'd0;
      ref_strips <= 15'd0;
      ref_done <= 1'b0;
      vin_beats <= 14'd0;
      vin_done <= 1'b0;
      out_beat <= 4'd0;
      out_blocks <= 15'd0;
    end else begin
      field_active <= field_active_next;
      cur_done <= cur_done_next;
      cur_moved <= cur_port_move;
      ref_moved <= ref_port_move;
      vin_moved <= vin_port_move;
      out_moved <= out_port_move;
      if (field_start) begin
        cur_beat <= 4'd0;
        cur_blocks <= 15'd0;
        ref_beat <= 6'd0;
        ref_strips <= 15'd0;
        ref_done <= 1'b0;
        vin_beats <= 14'd0;
        vin_done <= 1'b0;
        out_beat <= 4'd0;
        out_blocks <= 15'd0;
      end else begin
        ref_done <= ref_done_next;
        vin_done <= vin_done_next;
        if (cur_moved) begin
          cur_beat <= cur_beat + 4'd1;
          if (cur_beat == 4'd15) begin
            cur_blocks <= cur_blocks + 15'd1;
          end
        end
        if (ref_moved) begin
          ref_beat <= ref_beat + 6'd1;
          if (ref_beat == 6'd63) begin
            ref_strips <= ref_strips + 15'd1;
          end
        end
        if (vin_moved) begin
          vin_beats <= vin_beats + 14'd1;
        end
        if (out_moved) begin
          out_beat <= out_beat + 4'd1;
          if (out_beat == 4'd15) begin
            out_blocks <= out_blocks + 15'd1;
          end
        end
      end
    end
  end

  // block position and schedule state
  logic [2:0]  state;
  logic [7:0]  block_column;
  logic [6:0]  block_row;
  logic [14:0] block_index;
  logic [14:0] row_end;
  logic [1:0]  match_buffer;
  logic [1:0]  next_buffer;
  logic        column_last;
  logic        row_last;
  logic        field_last;
  logic [3:0]  row_limit;

  assign column_last = (block_column == last_column);
  assign row_last = (block_row == last_row);
  assign field_last = column_last & row_last;
  assign next_buffer = (match_buffer == 2'd2) ? 2'd0 : match_buffer + 2'd1;
  assign row_limit = row_last ? full_row_limit : 4'd8;

  // preparation job and pipelines
  logic        job_pending;
  logic [1:0]  job_kind;
  logic [3:0]  job_group;
  logic        job_end;
  logic        job_ready;
  logic        job_launch;
  logic [15:0] job_vector;
  logic [7:0]  job_column;
  logic          prepare_valid;
  logic          prepare_loop;
  prepare_t      prepare_stage;
  logic          next_valid;
  params_t       next_params;
  address_t      next_address;
  loop_params_t  global_params;
  address_t      global_address;
  logic          best_stage_valid;
  loop_prepare_t best_stage;
  loop_params_t  best_params;
  address_t      best_address;

  // current read group
  params_t     current;
  logic [3:0]  current_lines;
  logic        current_end;
  logic        loop_wait;
  logic        decided;
  logic        comp_busy;

  // Decide the read of this cycle
  logic        running;
  logic        line_issue;
  logic        first_issue;
  logic        loop_issue;
  logic        issue;
  logic        next_ok;
  logic        group_done;
  logic        skip_go;
  params_t     loop_params;
  address_t    loop_address;
  logic [15:0] start_needed;
  logic [15:0] next_needed;

  assign running = (state == STATE_RUN) & ~bist_stop;
  assign start_needed = {1'b0, block_index} + 16'd8;
  assign next_needed = (9'(block_column) + 9'd9 <= 9'(last_column) + 9'd1) ? {1'b0, block_index} + 16'd9 : {1'b0, row_end};

  // Register the block conditions, which only ever become true while a group waits
  logic start_ready;
  logic next_block_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_ready <= 1'b0;
      next_block_ready <= 1'b0;
    end else begin
      start_ready <= buffer_full[match_buffer] & ({1'b0, strips_written} >= start_needed) & ((block_index != 15'd0) | rows_ready);
      next_block_ready <= column_last | (buffer_full[next_buffer] & ({1'b0, strips_written} >= next_needed));
    end
  end

  always_comb begin
    next_ok = 1'b1;
    if (next_params.group == 4'd0) begin
      next_ok = start_ready;
    end else if (next_params.group == 4'd7) begin
      next_ok = vout_room & next_block_ready;
    end else if (next_params.group == COMP_GROUP) begin
      next_ok = ~comp_busy;
    end
  end

  assign line_issue = running & (current_lines != 4'd9);
  assign first_issue = running & (current_lines == 4'd9) & ~loop_wait & next_valid & next_ok;
  assign loop_issue = running & loop_wait & deciding_last;
  assign issue = line_issue | first_issue | loop_issue;
  assign group_done = line_issue & (current_lines == 4'd8);
  assign loop_params = params_of(take_last ? global_params : best_params);
  assign loop_address = take_last ? global_address : best_address;
  assign skip_go = (state == STATE_SKIP) & ~bist_stop & buffer_full[match_buffer] & vout_room & ~comp_busy;

  assign vout_reserve = (first_issue & (next_params.group == 4'd7)) | skip_go;
  assign skip_block = skip_go;
  assign blend_request = skip_go;

  // Pick the vector and position of the pending job
  always_comb begin
    job_vector = candidate_vectors[16*job_group[2:0] +: 16];
    job_column = block_column;
    job_ready = 1'b1;
    if (job_kind == JOB_CANDIDATE) begin
      if (job_group == 4'd0) begin
        job_vector = 16'd0;
      end
      if ((job_group >= 4'd1) && (job_group <= 4'd5)) begin
        job_ready = vector_ready[job_group[2:0]];
      end
    end else if (job_kind == JOB_COMP) begin
      job_vector = winner;
      if (job_end) begin
        job_ready = decided;
      end else begin
        job_column = block_column - 8'd1;
      end
    end else begin
      job_vector = candidate_vectors[16*7 +: 16];
      job_column = block_column + 8'd1;
    end
  end

  assign job_launch = job_pending & job_ready;

  // Prepare the next read group, the next block's global candidate and its best so far
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_valid <= 1'b0;
      prepare_loop <= 1'b0;
      next_valid <= 1'b0;
      best_stage_valid <= 1'b0;
    end else begin
      prepare_valid <= job_launch;
      if (job_launch) begin
        prepare_loop <= (job_kind == JOB_LOOP);
      end
      if (field_start | first_issue) begin
        next_valid <= 1'b0;
      end else if (prepare_valid & ~prepare_loop) begin
        next_valid <= 1'b1;
      end
      best_stage_valid <= best_update;
    end
  end

  always_ff @(posedge clk) begin
    if (job_launch) begin
      prepare_stage <= prepare_first(job_vector, job_column, block_row, (job_kind == JOB_COMP) ? COMP_GROUP : job_group);
    end
    if (prepare_valid & ~prepare_loop) begin
      next_params <= prepare_second(prepare_stage, word_limit);
      next_address <= prepare_address(prepare_stage.column_start, prepare_stage.line_start, word_limit, last_line);
    end
    if (prepare_valid & prepare_loop) begin
      global_params <= loop_params_of(prepare_second(prepare_stage, word_limit));
      global_address <= prepare_address(prepare_stage.column_start, prepare_stage.line_start, word_limit, last_line);
    end
    if (best_update) begin
      best_stage <= loop_prepare_of(prepare_first(best_vector, block_column + 8'd1, block_row, 4'd0));
    end
    if (best_stage_valid) begin
      best_params <= loop_params_of(prepare_second(prepare_of(best_stage), word_limit));
      best_address <= prepare_address(best_stage.column_start, best_stage.line_start, word_limit, last_line);
    end
  end

  // Advance the schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      block_column <= 8'd0;
      block_row <= 7'd0;
      block_index <= 15'd0;
      row_end <= 15'd0;
      match_buffer <= 2'd0;
      job_pending <= 1'b0;
      job_kind <= JOB_CANDIDATE;
      job_group <= 4'd0;
      job_end <= 1'b0;
      current_lines <= 4'd9;
      current_end <= 1'b0;
      loop_wait <= 1'b0;
      decided <= 1'b0;
      comp_busy <= 1'b0;
      release_limit <= 16'd16;
    end else begin
      if (job_launch) begin
        job_pending <= 1'b0;
      end
      if (winner_valid) begin
        decided <= 1'b1;
      end
      if (comp_release) begin
        comp_busy <= 1'b0;
      end

      if (field_start) begin
        state <= STATE_BEGIN;
        block_column <= 8'd0;
        block_row <= 7'd0;
        block_index <= 15'd0;
        job_pending <= 1'b0;
        current_lines <= 4'd9;
        loop_wait <= 1'b0;
        release_limit <= 16'd16;
      end else if (state == STATE_BEGIN) begin
        state <= STATE_SETUP;
      end else if (state == STATE_SETUP) begin
        row_end <= 15'(field_blocks);
        if (field_no_prev) begin
          state <= STATE_SKIP;
        end else begin
          state <= STATE_RUN;
          job_pending <= 1'b1;
          job_kind <= JOB_CANDIDATE;
          job_group <= 4'd0;
        end
      end

      // Pass each block on with the zero vector when there is no previous field
      if (skip_go) begin
        comp_busy <= 1'b1;
        match_buffer <= next_buffer;
        if (field_last) begin
          state <= STATE_IDLE;
        end else if (column_last) begin
          block_column <= 8'd0;
          block_row <= block_row + 7'd1;
          block_index <= block_index + 15'd1;
        end else begin
          block_column <= block_column + 8'd1;
          block_index <= block_index + 15'd1;
        end
      end

      // Count the lines of the current group
      if (line_issue) begin
        current_lines <= current_lines + 4'd1;
      end

      // Start the successor job with the first line of a group
      if (first_issue) begin
        current_lines <= 4'd1;
        current_end <= job_end;
        job_pending <= 1'b1;
        job_end <= 1'b0;
        case (next_params.group)
          4'd0: begin
            job_kind <= JOB_CANDIDATE;
            job_group <= 4'd1;
          end
          4'd7: begin
            decided <= 1'b0;
            if (column_last) begin
              job_kind <= JOB_COMP;
              job_end <= 1'b1;
            end else begin
              job_kind <= JOB_LOOP;
            end
          end
          COMP_GROUP: begin
            comp_busy <= 1'b1;
            job_kind <= JOB_CANDIDATE;
            job_group <= 4'd1;
            if (job_end) begin
              job_pending <= 1'b0;
            end
          end
          default: begin
            job_kind <= JOB_CANDIDATE;
            job_group <= next_params.group + 4'd1;
          end
        endcase
      end

      // Start the next block's L from the winner
      if (loop_issue) begin
        current_lines <= 4'd1;
        current_end <= 1'b0;
        loop_wait <= 1'b0;
        block_column <= block_column + 8'd1;
        block_index <= block_index + 15'd1;
        match_buffer <= next_buffer;
        job_pending <= 1'b1;
        job_kind <= JOB_COMP;
        job_end <= 1'b0;
      end

      // Close a group at its last line
      if (group_done) begin
        if ((current.group == 4'd7) & ~column_last) begin
          loop_wait <= 1'b1;
        end
        // The compensated read of block x-1 frees strip x-7, so strips up to index m+9 may be written.
        // After the row's last block every strip of the row is free, up to row end plus 16.
        if ((current.group == COMP_GROUP) & ~current_end & (block_column >= 8'd7)) begin
          release_limit <= {1'b0, block_index} + 16'd10;
        end
        if ((current.group == COMP_GROUP) & current_end) begin
          release_limit <= {1'b0, block_index} + 16'd17;
          match_buffer <= next_buffer;
          if (row_last) begin
            state <= STATE_IDLE;
          end else begin
            block_column <= 8'd0;
            block_row <= block_row + 7'd1;
            block_index <= block_index + 15'd1;
            row_end <= row_end + 15'(field_blocks);
            job_pending <= 1'b1;
            job_kind <= JOB_CANDIDATE;
            job_group <= 4'd0;
          end
        end
      end
    end
  end

  // Hold the parameters of the current group
  always_ff @(posedge clk) begin
    if (first_issue) begin
      current <= next_params;
    end else if (loop_issue) begin
      current <= loop_params;
    end else if (line_issue) begin
      current.line_next <= current.line_next + 12'd1;
    end
  end

  // Register the port A address and the read tag
  logic [4:0]      read_line;
  logic [7:0][2:0] read_word;
  tag_t            tag_issue;
  tag_t            tag_bank;
  logic            tag_bank_valid;

  for (genvar bank = 0; bank < 8; bank++) begin : g_read_address
    assign read_address[8*bank +: 8] = {read_line, read_word[bank]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      tag_bank_valid <= 1'b0;
      select_valid <= 1'b0;
      datapath_idle <= 1'b0;
    end else begin
      read_enable <= issue;
      tag_bank_valid <= read_enable;
      select_valid <= tag_bank_valid;
      datapath_idle <= bist_stop;
    end
  end

  always_ff @(posedge clk) begin
    if (loop_issue) begin
      read_line <= loop_address.line;
      read_word <= {loop_params.word_group, loop_address.word};
      tag_issue.group <= 4'd0;
      tag_issue.line <= 4'd0;
      tag_issue.buffer <= next_buffer;
      tag_issue.luma_offset <= loop_params.luma_offset;
      tag_issue.chroma_offset <= loop_params.chroma_offset;
      tag_issue.rotation <= loop_params.rotation;
      tag_issue.fraction_y <= loop_params.fraction_y;
      tag_issue.chroma_fraction <= loop_params.chroma_fraction;
    end else if (first_issue) begin
      read_line <= next_address.line;
      read_word <= {next_params.word_group, next_address.word};
      tag_issue.group <= next_params.group;
      tag_issue.line <= 4'd0;
      tag_issue.buffer <= match_buffer;
      tag_issue.luma_offset <= next_params.luma_offset;
      tag_issue.chroma_offset <= next_params.chroma_offset;
      tag_issue.rotation <= next_params.rotation;
      tag_issue.fraction_y <= next_params.fraction_y;
      tag_issue.chroma_fraction <= next_params.chroma_fraction;
    end else if (line_issue) begin
      read_line <= clamp_line(current.line_next, last_line);
      read_word <= {current.word_group, bank_words(current.word_group, current.rotation)};
      tag_issue.group <= current.group;
      tag_issue.line <= current_lines;
      tag_issue.buffer <= match_buffer;
      tag_issue.luma_offset <= current.luma_offset;
      tag_issue.chroma_offset <= current.chroma_offset;
      tag_issue.rotation <= current.rotation;
      tag_issue.fraction_y <= current.fraction_y;
      tag_issue.chroma_fraction <= current.chroma_fraction;
    end
    if (issue) begin
      tag_issue.row_limit <= row_limit;
      tag_issue.loop_start <= line_issue & (current.group == 4'd7) & (current_lines == 4'd8) & ~column_last;
      tag_issue.loop_end <= loop_issue;
    end
    tag_bank <= tag_issue;
  end

  // Compute the column selects while the bank reads
  logic [35:0] luma_select_next;
  logic [39:0] chroma_select_next;

  always_comb begin
    for (int j = 0; j < 9; j++) begin
      logic signed [8:0] position;
      logic [3:0]        index;
      position = $signed({tag_bank.luma_offset[7], tag_bank.luma_offset}) + 9'(j);
      if (position < 0) begin
        index = 4'd0;
      end else if (position > 15) begin
        index = 4'd15;
      end else begin
        index = position[3:0];
      end
      luma_select_next[4*j +: 4] = {tag_bank.rotation + index[3:1], index[0]};
    end
    for (int j = 0; j < 10; j++) begin
      logic signed [8:0] position;
      logic [3:0]        index;
      position = $signed({tag_bank.chroma_offset[7], tag_bank.chroma_offset}) + 9'(j);
      if (position < 0) begin
        index = 4'(j % 2);
      end else if (position > 15) begin
        index = 4'(14 + j % 2);
      end else begin
        index = position[3:0];
      end
      chroma_select_next[4*j +: 4] = {tag_bank.rotation + index[3:1], index[0]};
    end
  end

  logic [1:0] select_buffer;
  logic       select_loop_end;

  always_ff @(posedge clk) begin
    select_group <= tag_bank.group;
    select_line <= tag_bank.line;
    select_buffer <= tag_bank.buffer;
    select_row_limit <= tag_bank.row_limit;
    select_fraction_y <= tag_bank.fraction_y;
    select_chroma_fraction <= tag_bank.chroma_fraction;
    select_loop_end <= tag_bank.loop_end;
    luma_select <= luma_select_next;
    chroma_select <= chroma_select_next;
  end

  // Request the current row for the line in the read data register
  assign match_buffer_select = select_buffer;
  assign match_row_select = 3'(select_line - 4'd1);

  // Measure from the last candidate line at the bank to the next L data
  logic [7:0] loop_counter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_counter <= 8'd0;
      loop_valid <= 1'b0;
      loop_cycles <= 8'd0;
    end else begin
      if (tag_bank_valid & tag_bank.loop_start) begin
        loop_counter <= 8'd1;
      end else if (loop_counter != 8'd255) begin
        loop_counter <= loop_counter + 8'd1;
      end
      loop_valid <= select_valid & select_loop_end;
      if (select_valid & select_loop_end) begin
        loop_cycles <= loop_counter;
      end
    end
  end

endmodule
