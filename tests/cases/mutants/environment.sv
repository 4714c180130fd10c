// Sequencer environment proof

module environment_proof (
  input logic        clk,
  input logic        rst_n,
  input logic        cur_valid,
  input logic [63:0] cur_data,
  input logic        ref_valid,
  input logic [63:0] ref_data,
  input logic        vin_valid,
  input logic [31:0] vin_data,
  input logic        vout_ready,
  input logic        out_ready,
  input logic        cfg_clk,
  input logic        cfg_rst_n,
  input logic        cfg_req,
  input logic        cfg_we,
  input logic [7:0]  cfg_addr,
  input logic [31:0] cfg_wdata,
  input logic        tck,
  input logic        trst_n,
  input logic        tms,
  input logic        tdi,
  input logic        scan_en,
  input logic [7:0]  scan_in
);

  logic        cur_ready;
  logic        ref_ready;
  logic        vin_ready;
  logic        vout_valid;
  logic [31:0] vout_data;
  logic        out_valid;
  logic [63:0] out_data;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        tdo;
  logic [7:0]  scan_out;

  smar dut (.*);

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!dut.clk_rst_n);
    end
  end

  // Sequencer state
  localparam logic [2:0] STATE_IDLE  = 3'd0;
  localparam logic [2:0] STATE_BEGIN = 3'd1;
  localparam logic [2:0] STATE_SETUP = 3'd2;
  localparam logic [2:0] STATE_RUN   = 3'd3;
  localparam logic [2:0] STATE_SKIP  = 3'd4;
  localparam logic [3:0] COMP_GROUP  = 4'd8;

  logic        running;
  logic        skipping;
  logic        idle;
  logic [3:0]  current_group;
  logic [3:0]  current_lines;
  logic        current_end;
  logic        field_start;
  logic [19:0] last_blocks;

  assign running = dut.u_sequencer.state == STATE_RUN;
  assign skipping = dut.u_sequencer.state == STATE_SKIP;
  assign idle = dut.u_sequencer.state == STATE_IDLE;
  assign current_group = dut.u_sequencer.current.group;
  assign current_lines = dut.u_sequencer.current_lines;
  assign current_end = dut.u_sequencer.current_end;
  assign field_start = dut.u_sequencer.field_start;
  assign last_blocks = 20'(dut.u_sequencer.last_block) + 20'd1;

  // Match unit pipeline behind select_valid
  logic [4:0] select_history;
  assign select_history = dut.u_sequencer.environment.select_history;

  // Blocks the sequencer has moved past in this field
  logic [15:0] advanced;
  logic        advance;

  assign advance = dut.u_sequencer.loop_issue || dut.u_sequencer.skip_go ||
    (dut.u_sequencer.group_done && current_group == COMP_GROUP && current_end);

  always_ff @(posedge clk or negedge dut.clk_rst_n) begin
    if (!dut.clk_rst_n) begin
      advanced <= 16'd0;
    end else begin
      advanced <= (field_start ? 16'd0 : advanced) + 16'(advance);
    end
  end

  // Current block matched since it became current
  logic block_started;

  always_ff @(posedge clk or negedge dut.clk_rst_n) begin
    if (!dut.clk_rst_n) begin
      block_started <= 1'b0;
    end else if (field_start || (dut.u_sequencer.group_done && current_group == COMP_GROUP && current_end)) begin
      block_started <= 1'b0;
    end else if (dut.u_sequencer.first_issue || dut.u_sequencer.loop_issue) begin
      block_started <= 1'b1;
    end
  end

  // Compensated reads in flight, as a token from the first line of a
  // compensated group to the release of its block by the blend unit
  logic comp_active;
  logic owed;
  logic [6:0] comp_token;

  assign comp_active = running && current_group == COMP_GROUP && current_lines != 4'd9;
  assign owed = running && dut.u_sequencer.block_column != 8'd0 && current_group == 4'd0;
  assign comp_token = {
    comp_active,
    dut.u_sequencer.read_enable && dut.u_sequencer.tag_issue.group == COMP_GROUP && dut.u_sequencer.tag_issue.line == 4'd8,
    dut.u_sequencer.tag_bank_valid && dut.u_sequencer.tag_bank.group == COMP_GROUP && dut.u_sequencer.tag_bank.line == 4'd8,
    dut.u_sequencer.select_valid && dut.u_sequencer.select_group == COMP_GROUP && dut.u_sequencer.select_line == 4'd8,
    dut.u_match.column_valid && dut.u_match.column_group == COMP_GROUP && dut.u_match.column_line == 4'd8,
    dut.u_match.horizontal_valid && dut.u_match.horizontal_group == COMP_GROUP && dut.u_match.horizontal_line == 4'd8,
    dut.u_match.comp_row_enable[7] || dut.u_blend.busy
  };

  // Match buffer moves and loop groups of the previous cycle
  logic match_moved_q;
  logic owed_q;

  always_ff @(posedge clk) begin
    match_moved_q <= !dut.clk_rst_n || advance;
    owed_q <= owed;
  end

  // Blocks passed on and not yet released, and full current buffers
  logic [2:0] unreleased;
  logic [2:0] full_count;
  logic [1:0] blend_buffer;
  logic [1:0] fill_buffer;
  logic [2:0] buffer_full;

  assign unreleased = 3'(owed) + 3'(dut.u_sequencer.comp_busy) - 3'(comp_active && current_end);
  assign blend_buffer = dut.u_cur_buffer.blend_buffer;
  assign fill_buffer = dut.u_cur_buffer.fill_buffer;
  assign buffer_full = dut.u_cur_buffer.buffer_full;
  assign full_count = 3'(buffer_full[0]) + 3'(buffer_full[1]) + 3'(buffer_full[2]);

  // Buffers from an offset after the blend buffer, modulo three
  function automatic logic [1:0] after(input logic [1:0] base, input logic [2:0] offset);
    logic [2:0] sum;
    sum = 3'(base) + offset;
    sum = (sum >= 3'd6) ? sum - 3'd6 : ((sum >= 3'd3) ? sum - 3'd3 : sum);
    return sum[1:0];
  endfunction

  function automatic logic [2:0] run_of(input logic [1:0] base, input logic [2:0] count);
    logic [2:0] result;
    result = 3'd0;
    for (int k = 0; k < 3; k++) begin
      if (k < int'(count)) begin
        result[after(base, 3'(k))] = 1'b1;
      end
    end
    return result;
  endfunction

  // Beats through the ports in this field, as the sequencer counts them
  logic [19:0] cur_moves;
  logic [19:0] out_moves;
  logic [1:0]  cur_held;
  logic [1:0]  out_held;
  logic [2:0]  lanes;

  assign cur_moves = 20'({dut.u_sequencer.cur_blocks, dut.u_sequencer.cur_beat}) + 20'(dut.u_sequencer.cur_moved);
  assign out_moves = 20'({dut.u_sequencer.out_blocks, dut.u_sequencer.out_beat}) + 20'(dut.u_sequencer.out_moved);
  assign cur_held = 2'(dut.u_stream_cur.core_valid) + 2'(dut.u_stream_cur.skid_valid);
  assign out_held = 2'(dut.u_stream_out.port_valid) + 2'(dut.u_stream_out.skid_valid);
  assign lanes = 3'(dut.u_blend.lane1_valid) + 3'(dut.u_blend.lane2_valid) + 3'(dut.u_blend.lane3_valid) + 3'(dut.u_blend.lane4_valid);

  // Successor job of the current group
  logic       successor_comp;
  logic       successor_loop;
  logic       successor_valid;
  logic [3:0] successor_group;

  assign successor_loop = (dut.u_sequencer.job_pending && dut.u_sequencer.job_kind == 2'd2) ||
    (dut.u_sequencer.prepare_valid && dut.u_sequencer.prepare_loop);
  assign successor_valid = dut.u_sequencer.job_pending || dut.u_sequencer.prepare_valid || dut.u_sequencer.next_valid;
  assign successor_group = dut.u_sequencer.job_pending ?
      ((dut.u_sequencer.job_kind == 2'd1) ? COMP_GROUP : dut.u_sequencer.job_group) :
    (dut.u_sequencer.prepare_valid ? dut.u_sequencer.prepare_stage.group : dut.u_sequencer.next_params.group);

  assign successor_comp =
    (dut.u_sequencer.job_pending && dut.u_sequencer.job_kind == 2'd1) ||
    (dut.u_sequencer.prepare_valid && !dut.u_sequencer.prepare_loop && dut.u_sequencer.prepare_stage.group == COMP_GROUP) ||
    (dut.u_sequencer.next_valid && dut.u_sequencer.next_params.group == COMP_GROUP);

  always_comb begin
    // Check that a compensated group follows exactly the loop group
    job_group_code: assert (dut.u_sequencer.job_group <= 4'd7);
    if (successor_valid && !successor_loop) begin
      successor_code: assert (successor_group <= COMP_GROUP);
    end
    if (running) begin
      if (owed) begin
        owed_comp: assert (successor_comp && !dut.u_sequencer.job_end);
      end else if (!dut.u_sequencer.job_end) begin
        no_comp: assert (!successor_comp);
      end
      if (successor_loop) begin
        loop_after_seven: assert (current_group == 4'd7 && !dut.u_sequencer.column_last && block_started);
      end else if (successor_valid && successor_group == 4'd0) begin
        row_first: assert (dut.u_sequencer.block_column == 8'd0 && !block_started);
      end else if (successor_valid && successor_group != COMP_GROUP) begin
        group_order: assert (block_started && (current_group == successor_group - 4'd1 ||
                             (successor_group == 4'd1 && current_group == COMP_GROUP && !current_end)));
      end
      if (!block_started) begin
        row_waiting: assert (dut.u_sequencer.block_column == 8'd0 && successor_valid && successor_group == 4'd0 && !successor_loop);
      end
    end

    // Check the match unit pipeline
    column_follows: assert (dut.u_match.column_valid == select_history[0]);
    horizontal_follows: assert (dut.u_match.horizontal_valid == select_history[1]);
    difference_follows: assert (!dut.u_match.difference_valid || select_history[2]);
    sad_follows: assert (!dut.u_match.sad_valid || select_history[3]);

    // Check the stream buffers
    cur_skid: assert (!dut.u_stream_cur.skid_valid || dut.u_stream_cur.core_valid);
    cur_ready_free: assert (!dut.u_stream_cur.port_ready || !dut.u_stream_cur.skid_valid);
    out_skid: assert (!dut.u_stream_out.skid_valid || dut.u_stream_out.port_valid);
    out_ready_free: assert (!dut.u_stream_out.core_ready || !dut.u_stream_out.skid_valid);

    // Check that one compensated block is in flight at a time
    token_single: assert ((comp_token & (comp_token - 7'd1)) == 7'd0);
    token_busy: assert (dut.u_sequencer.comp_busy == (comp_token != 7'd0));
    blend_alone: assert (!(dut.u_match.comp_row_enable[7] && dut.u_blend.busy));

    // Check the current buffers
    filling_empty: assert (full_count != 3'd3 || dut.u_cur_buffer.fill_beat == 4'd0);
    buffer_codes: assert (blend_buffer != 2'd3 && fill_buffer != 2'd3);
    buffer_run: assert (buffer_full == run_of(blend_buffer, full_count));
    fill_after: assert (full_count == 3'd3 ? fill_buffer == blend_buffer : fill_buffer == after(blend_buffer, full_count));
    match_after: assert (dut.u_sequencer.match_buffer == after(blend_buffer, unreleased));
    unreleased_limit: assert (unreleased <= 3'd2 && unreleased <= full_count);
    if (running && block_started) begin
      current_full: assert (full_count >= unreleased + 3'd1);
    end
    if (running && dut.u_sequencer.invariants.seven_current && !dut.u_sequencer.column_last) begin
      next_full: assert (full_count >= unreleased + 3'd2);
    end
    if (dut.u_sequencer.start_ready && !match_moved_q) begin
      start_full: assert (buffer_full[dut.u_sequencer.match_buffer]);
    end
    // Before its compensated group, a block may take the ready flag from
    // the buffer of the block that the blend unit still holds
    if (dut.u_sequencer.next_block_ready && !match_moved_q && !dut.u_sequencer.invariants.column_last_q && !owed && !owed_q) begin
      next_ready_full: assert (buffer_full[dut.u_sequencer.next_buffer]);
    end

    // Check the blocks moved past against the schedule
    if (running || skipping) begin
      advanced_blocks: assert (advanced == 16'(dut.u_sequencer.block_index));
    end
    if (!running && !skipping && !idle) begin
      advanced_none: assert (advanced == 16'd0 && dut.u_sequencer.comp_busy == 1'b0);
    end
    if (idle) begin
      advanced_idle: assert (advanced == 16'd0 || 20'(advanced) == last_blocks);
    end
    if (running || skipping || (idle && advanced != 16'd0)) begin
      field_settled: assert (dut.u_sequencer.invariants.steady && dut.u_sequencer.invariants.steady_q);
    end

    // Count the beats of the current stream
    cur_limit: assert (cur_moves <= 20'(last_blocks) * 20'd16);
    cur_balance: assert (cur_moves == 20'({(advanced + 16'(full_count) - 16'(unreleased)), 4'd0}) +
                         20'(dut.u_cur_buffer.fill_beat) + 20'(cur_held));
    cur_finished: assert (dut.u_sequencer.cur_done == (cur_moves == 20'(last_blocks) * 20'd16) || !dut.u_sequencer.field_active);
    if (dut.u_sequencer.cur_done && dut.u_sequencer.field_active) begin
      cur_closed: assert (!dut.u_stream_cur.port_ready);
    end
    if (idle && advanced == 16'd0) begin
      cur_unused: assert (cur_moves == 20'd0 && !dut.u_sequencer.field_active);
    end

    // Count the pixels of the blend unit in units of two. The sums hold for
    // BLEND_LANES = 2, which reads a block in 32 steps of two pixels.
    out_limit: assert (out_moves <= 20'(last_blocks) * 20'd16);
    out_balance: assert (20'(lanes) + 20'(dut.u_blend.slot_count) + 20'd2 * (out_moves + 20'(out_held)) ==
                         20'd32 * (20'(advanced) - 20'(unreleased)) + (dut.u_blend.busy ? 20'(dut.u_blend.blend_step) : 20'd0));
    if (!dut.u_sequencer.field_active) begin
      field_drained: assert (unreleased == 3'd0 && full_count == 3'd0 && lanes == 3'd0 && dut.u_blend.slot_count == '0 &&
                             out_held == 2'd0 && cur_held == 2'd0 && dut.u_cur_buffer.fill_beat == 4'd0 && comp_token == 7'd0);
    end
  end

  // Reach the first skipped block
  always_comb begin
    block_skipped: cover (dut.u_sequencer.skip_go);
  end

endmodule

bind smar_sequencer sequencer_environment #(.ASSUME(0)) environment (.*);
bind smar_sequencer sequencer_invariants invariants (.*);
