// Memory arbiter and stream scoreboards

  // fields waiting on each stream, oldest first
  field_record cur_fields [$];
  field_record ref_fields [$];
  field_record vin_fields [$];
  field_record out_fields [$];
  field_record vout_fields [$];
  field_record started_field;

  // stream behaviour set by the tests
  int cur_stall_percent = 0;
  int ref_stall_percent = 0;
  int vin_stall_percent = 0;
  int out_stall_percent = 0;
  int vout_stall_percent = 0;
  bit vout_hold = 1'b0;
  bit cur_hold = 1'b0;
  bit video_checking = 1'b1;

  // progress
  longint cycle = 0;
  longint beats_moved [5] = '{default: 0};
  int release_cycles = 0;
  int fields_started = 0;
  int field_count = 0;
  int fields_completed = 0;
  bit loop_measured = 1'b0;
  int flush_count = 0;
  int cur_flush_seen = 0;
  int ref_flush_seen = 0;
  int vin_flush_seen = 0;

  function automatic bit stalled(int percent);
    return percent > 0 && $urandom_range(99) < percent;
  endfunction

  // Drop every beat in flight, as a reset of the clk domain does.
  function automatic void flush_streams();
    cur_fields.delete();
    ref_fields.delete();
    vin_fields.delete();
    out_fields.delete();
    vout_fields.delete();
    started_field = null;
    flush_count++;
  endfunction

  function automatic bit video_idle();
    return cur_fields.size() == 0 && ref_fields.size() == 0 && vin_fields.size() == 0 &&
           out_fields.size() == 0 && vout_fields.size() == 0;
  endfunction

  // input beats taken
  function automatic void take_cur();
    field_record f;
    if (cur_fields.size() == 0) begin
      report_error("cur beat taken with nothing offered");
      return;
    end
    f = cur_fields[0];
    if (f.cur_moved == 0) begin
      if (started_field != null && started_field.out_moved < started_field.out_beats.size())
        report_error($sformatf("field %0d took its first cur beat before the last out beat of field %0d",
                               f.number, started_field.number));
      f.started = 1'b1;
      f.vin_never_stalled = vin_stall_percent == 0;
      f.start_cycle = cycle;
      started_field = f;
      fields_started++;
      shadow[ADDRESS_CONTROL][0] = 1'b0;
      $display("[%0t] field %0d started at cycle %0d, %0d x %0d blocks", $time, f.number, cycle,
               f.blocks_per_row, f.block_rows);
    end
    f.cur_moved++;
    if (f.cur_moved == f.cur_beats.size()) void'(cur_fields.pop_front());
  endfunction

  function automatic void take_ref();
    field_record f;
    if (ref_fields.size() == 0) begin
      report_error("ref beat taken with nothing offered");
      return;
    end
    f = ref_fields[0];
    if (!f.started) report_error($sformatf("ref beat %0d of field %0d taken before the field started", f.ref_moved, f.number));
    f.ref_moved++;
    if (f.ref_moved == f.ref_beats.size()) void'(ref_fields.pop_front());
  endfunction

  function automatic void take_vin();
    field_record f;
    if (vin_fields.size() == 0) begin
      report_error("vin beat taken with nothing offered");
      return;
    end
    f = vin_fields[0];
    if (!f.started) report_error($sformatf("vin beat %0d of field %0d taken before the field started", f.vin_moved, f.number));
    f.vin_moved++;
    if (f.vin_moved == f.vin_beats.size()) void'(vin_fields.pop_front());
  endfunction

  // Count the winners of a field by candidate, to show what its content exercised.
  function automatic string winner_summary(field_record f);
    int count [8];
    string text;
    count = '{default: 0};
    for (int b = 0; b < f.block_count(); b++) count[f.model.winner_index[b]]++;
    text = "";
    for (int k = 0; k < 8; k++) if (count[k] != 0) text = {text, $sformatf(" %s %0d", CANDIDATE_NAME[k], count[k])};
    return text;
  endfunction

  // Count the vin beats taken when block x-1 starts on out_*, for odd x. By then T0 of block (x, r) has read
  // position x+2, so the refill has written row r+2 up to that position and the three-beat vin_* input is full,
  // unless the field has no more beats. Blocks from W-2 on read no T0, and from row R-2 on nothing is refilled.
  function automatic void check_vin_refill(field_record f, int block);
    int x;
    int r;
    int expected;
    x = block % f.blocks_per_row + 1;
    r = block / f.blocks_per_row;
    if (f.no_prev || !f.vin_never_stalled || x % 2 == 0 || x > f.blocks_per_row - 3 || r > f.block_rows - 3) return;
    expected = (r + 2) * f.blocks_per_row / 2 + (x + 3) / 2 + 3;
    if (expected > f.vin_beats.size()) expected = f.vin_beats.size();
    if (f.vin_moved < expected)
      report_error($sformatf("field %0d: %0d vin beats taken when block %0d,%0d starts on out, expected %0d",
                             f.number, f.vin_moved, x - 1, r, expected));
  endfunction

  // output beats compared with the model
  function automatic void check_out(logic [63:0] data);
    field_record f;
    int index;
    int block;
    if (out_fields.size() == 0) begin
      if (video_checking) report_error($sformatf("out beat 0x%h with no field expected", data));
      return;
    end
    f = out_fields[0];
    index = f.out_moved;
    block = index / 16;
    if (video_checking && index % 16 == 0) check_vin_refill(f, block);
    if (video_checking && data !== f.out_beats[index]) begin
      int x;
      int line;
      int column;
      x = block % f.blocks_per_row;
      line = 8 * (block / f.blocks_per_row) + (index % 16) / 2;
      column = 8 * x + 4 * (index % 2);
      report_error($sformatf("field %0d out beat %0d (block %0d,%0d line %0d columns %0d-%0d, winner %s, error %0d): 0x%h, expected 0x%h",
                             f.number, index, x, block / f.blocks_per_row, line, column, column + 3,
                             vector_text(f.model.vectors[block]), f.model.block_error[block], data, f.out_beats[index]));
    end
    f.out_moved++;
    if (f.out_moved % 16 == 0) f.block_out_cycle[block] = cycle;
    if (f.out_moved == f.out_beats.size()) begin
      void'(out_fields.pop_front());
      fields_completed++;
      if (!f.no_prev && f.blocks_per_row > 1) loop_measured = 1'b1;
      $display("[%0t] field %0d out complete at cycle %0d, winners %s", $time, f.number, cycle, winner_summary(f));
    end
  endfunction

  function automatic void check_vout(logic [31:0] data);
    field_record f;
    int index;
    if (vout_fields.size() == 0) begin
      if (video_checking) report_error($sformatf("vout beat 0x%h with no field expected", data));
      return;
    end
    f = vout_fields[0];
    index = f.vout_moved;
    if (video_checking && data !== f.vout_beats[index]) begin
      int block;
      block = 2 * index;
      report_error($sformatf("field %0d vout beat %0d (blocks %0d,%0d and %0d,%0d): %s %s, expected %s %s (candidates %s and %s, errors %0d and %0d)",
                             f.number, index, block % f.blocks_per_row, block / f.blocks_per_row,
                             (block + 1) % f.blocks_per_row, (block + 1) / f.blocks_per_row,
                             vector_text(data[15:0]), vector_text(data[31:16]),
                             vector_text(f.vout_beats[index][15:0]), vector_text(f.vout_beats[index][31:16]),
                             CANDIDATE_NAME[f.model.winner_index[block]], CANDIDATE_NAME[f.model.winner_index[block + 1]],
                             f.model.block_error[block], f.model.block_error[block + 1]));
    end
    f.vout_moved++;
    if (f.vout_moved == f.vout_beats.size()) void'(vout_fields.pop_front());
  endfunction

  // Hold no beat across a reset or the two clk cycles after its release.
  function automatic void check_reset_quiet();
    if (!rst_n) release_cycles = 0;
    else if (release_cycles < 1000) release_cycles++;
    if (!reset_acted) return;
    if ($isunknown({cur_ready, ref_ready, vin_ready, out_valid, vout_valid}))
      report_error($sformatf("unknown ready or valid (cur %b ref %b vin %b out %b vout %b)",
                             cur_ready, ref_ready, vin_ready, out_valid, vout_valid));
    if ((!rst_n || release_cycles <= 2) && (cur_ready !== 1'b0 || ref_ready !== 1'b0 || vin_ready !== 1'b0 ||
                                            out_valid !== 1'b0 || vout_valid !== 1'b0))
      report_error($sformatf("ready or valid high %s (cur %b ref %b vin %b out %b vout %b)",
                             rst_n ? $sformatf("%0d clk cycles after rst_n released", release_cycles) : "while rst_n is asserted",
                             cur_ready, ref_ready, vin_ready, out_valid, vout_valid));
  endfunction

  // Check that an output beat that did not move is held, with its data, at the next edge.
  logic out_waiting = 1'b0;
  logic vout_waiting = 1'b0;
  logic [63:0] out_waiting_data = '0;
  logic [31:0] vout_waiting_data = '0;

  function automatic void check_output_hold();
    if (rst_n && out_waiting && (out_valid !== 1'b1 || out_data !== out_waiting_data))
      report_error($sformatf("out beat 0x%h withdrawn before it moved (valid %b data 0x%h)", out_waiting_data, out_valid, out_data));
    if (rst_n && vout_waiting && (vout_valid !== 1'b1 || vout_data !== vout_waiting_data))
      report_error($sformatf("vout beat 0x%h withdrawn before it moved (valid %b data 0x%h)", vout_waiting_data, vout_valid, vout_data));
    out_waiting = rst_n && out_valid && !out_ready;
    vout_waiting = rst_n && vout_valid && !vout_ready;
    out_waiting_data = out_data;
    vout_waiting_data = vout_data;
  endfunction

  // arbiter, one clk edge
  always @(posedge clk) begin
    cycle++;
    check_reset_quiet();
    check_output_hold();

    // take the beats that moved at this edge
    if (out_valid && out_ready) check_out(out_data);
    if (vout_valid && vout_ready) check_vout(vout_data);
    if (cur_valid && cur_ready) take_cur();
    if (ref_valid && ref_ready) take_ref();
    if (vin_valid && vin_ready) take_vin();
    beats_moved[0] += longint'(cur_valid && cur_ready);
    beats_moved[1] += longint'(ref_valid && ref_ready);
    beats_moved[2] += longint'(vin_valid && vin_ready);
    beats_moved[3] += longint'(out_valid && out_ready);
    beats_moved[4] += longint'(vout_valid && vout_ready);

    // offer the next input beats, holding a beat that has not moved
    if (!(cur_valid && !cur_ready) || cur_flush_seen != flush_count) begin
      cur_flush_seen = flush_count;
      if (cur_fields.size() != 0 && !cur_hold && !stalled(cur_stall_percent)) begin
        cur_valid <= 1'b1;
        cur_data <= cur_fields[0].cur_beats[cur_fields[0].cur_moved];
      end
      else cur_valid <= 1'b0;
    end
    if (!(ref_valid && !ref_ready) || ref_flush_seen != flush_count) begin
      ref_flush_seen = flush_count;
      if (ref_fields.size() != 0 && !stalled(ref_stall_percent)) begin
        ref_valid <= 1'b1;
        ref_data <= ref_fields[0].ref_beats[ref_fields[0].ref_moved];
      end
      else ref_valid <= 1'b0;
    end
    if (!(vin_valid && !vin_ready) || vin_flush_seen != flush_count) begin
      vin_flush_seen = flush_count;
      if (vin_fields.size() != 0 && !stalled(vin_stall_percent)) begin
        vin_valid <= 1'b1;
        vin_data <= vin_fields[0].vin_beats[vin_fields[0].vin_moved];
      end
      else vin_valid <= 1'b0;
    end

    // pace the output streams
    out_ready <= !stalled(out_stall_percent);
    vout_ready <= !vout_hold && !stalled(vout_stall_percent);
  end
