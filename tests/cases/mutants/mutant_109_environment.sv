// Mutant 109 environment proof

module mutant_109_environment (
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

  environment_proof proof (.*);

  localparam logic [2:0] STATE_BEGIN = 3'd1;
  localparam logic [2:0] STATE_SETUP = 3'd2;
  localparam logic [2:0] STATE_RUN   = 3'd3;
  localparam logic [2:0] STATE_SKIP  = 3'd4;
  localparam logic [1:0] JOB_CANDIDATE = 2'd0;
  localparam logic [1:0] JOB_COMP      = 2'd1;
  localparam logic [3:0] COMP_GROUP    = 4'd8;

  // Working copies and field start at the candidate unit's ports
  logic settled;

  candidate_environment #(.ASSUME(0)) candidate (
    .clk          (clk),
    .rst_n        (proof.dut.clk_rst_n),
    .field_start  (proof.dut.field_start),
    .field_mc_off (proof.dut.field_mc_off),
    .pan_vector   (proof.dut.pan_vector),
    .settled      (settled)
  );

  logic [2:0] state;
  logic       decided;

  assign state = proof.dut.u_sequencer.state;
  assign decided = proof.dut.u_sequencer.decided;

  // Reads of the global candidate. The sequencer takes it into a prepared
  // job, and the decision unit into best_vector and winner.
  logic job_global;
  logic decision_global;

  assign job_global = proof.dut.u_sequencer.job_launch &&
    ((proof.dut.u_sequencer.job_kind == JOB_CANDIDATE) ?
       (proof.dut.u_sequencer.job_group[2:0] == 3'd7 && proof.dut.u_sequencer.job_group != 4'd0) :
       (proof.dut.u_sequencer.job_kind != JOB_COMP));
  assign decision_global = proof.dut.u_decision.sad_valid && proof.dut.u_decision.sad_group == 3'd7;

  // Lines of a group 7 in each stage from the read to the line SAD, the
  // newest in stage 6. The last two stages count rows, one below the line.
  logic [6:0] seven_stages;
  logic [3:0] seven_lines [7];

  assign seven_stages = {
    proof.dut.u_sequencer.read_enable && proof.dut.u_sequencer.tag_issue.group == 4'd7,
    proof.dut.u_sequencer.tag_bank_valid && proof.dut.u_sequencer.tag_bank.group == 4'd7,
    proof.dut.u_sequencer.select_valid && proof.dut.u_sequencer.select_group == 4'd7,
    proof.dut.u_match.column_valid && proof.dut.u_match.column_group == 4'd7,
    proof.dut.u_match.horizontal_valid && proof.dut.u_match.horizontal_group == 4'd7,
    proof.dut.u_match.difference_valid && proof.dut.u_match.difference_group == 3'd7,
    proof.dut.u_match.sad_valid && proof.dut.u_match.sad_group == 3'd7
  };
  assign seven_lines[6] = proof.dut.u_sequencer.tag_issue.line;
  assign seven_lines[5] = proof.dut.u_sequencer.tag_bank.line;
  assign seven_lines[4] = proof.dut.u_sequencer.select_line;
  assign seven_lines[3] = proof.dut.u_match.column_line;
  assign seven_lines[2] = proof.dut.u_match.horizontal_line;
  assign seven_lines[1] = 4'(proof.dut.u_match.difference_row) + 4'd1;
  assign seven_lines[0] = 4'(proof.dut.u_match.sad_row) + 4'd1;

  // Check that the lines of group 7 pass the stages in order, and only
  // while that group is the current one
  for (genvar newer = 0; newer < 7; newer++) begin : g_seven
    always_comb begin
      if (seven_stages[newer]) begin
        seven_current: assert (proof.dut.u_sequencer.current.group == 4'd7 && proof.dut.u_sequencer.invariants.seven_current);
        seven_issued: assert (seven_lines[newer] <= 4'd8 &&
                              (proof.dut.u_sequencer.current_lines == 4'd9 || seven_lines[newer] < proof.dut.u_sequencer.current_lines));
      end
    end
    for (genvar older = 0; older < newer; older++) begin : g_older
      always_comb begin
        if (seven_stages[newer] && seven_stages[older]) begin
          seven_order: assert (seven_lines[newer] > seven_lines[older]);
        end
      end
    end
  end

  always_comb begin
    // Check the reads of the global candidate
    global_read_settled: assert (!(job_global || decision_global) || settled);

    // Check the field start delay against the schedule
    if (state == STATE_BEGIN) begin
      begin_delay: assert (candidate.start_seen == 2'b01);
    end
    if (state == STATE_SETUP) begin
      setup_delay: assert (candidate.start_seen == 2'b10);
    end
    if (state == STATE_RUN || state == STATE_SKIP) begin
      run_settled: assert (settled && candidate.start_seen == 2'b00);
    end

    // Check the line count and the group codes in the stages
    lines_code: assert (proof.dut.u_sequencer.current_lines >= 4'd1 && proof.dut.u_sequencer.current_lines <= 4'd9);
    if (proof.dut.u_sequencer.read_enable) begin
      issue_code: assert (proof.dut.u_sequencer.tag_issue.group <= COMP_GROUP);
    end
    if (proof.dut.u_sequencer.tag_bank_valid) begin
      bank_code: assert (proof.dut.u_sequencer.tag_bank.group <= COMP_GROUP);
    end
    if (proof.dut.u_sequencer.select_valid) begin
      select_code: assert (proof.dut.u_sequencer.select_group <= COMP_GROUP);
    end
    if (proof.dut.u_match.column_valid) begin
      column_code: assert (proof.dut.u_match.column_group <= COMP_GROUP);
    end
    if (proof.dut.u_match.horizontal_valid) begin
      horizontal_code: assert (proof.dut.u_match.horizontal_group <= COMP_GROUP);
    end

    // Check that group 7 is read only while running and undecided
    if (seven_stages != 7'd0) begin
      seven_running: assert (state == STATE_RUN);
      seven_undecided: assert (!decided);
    end
    if (proof.dut.u_sequencer.current.group == 4'd7 && proof.dut.u_sequencer.current_lines != 4'd9) begin
      seven_issuing: assert (!decided);
    end
    if (proof.dut.u_sequencer.job_end && !proof.dut.u_sequencer.job_pending) begin
      end_job_decided: assert (decided);
    end
    if (proof.dut.u_sequencer.current_end && proof.dut.u_sequencer.current_lines != 4'd9) begin
      end_comp_decided: assert (decided);
    end
  end

  // Reach a running field, where the global candidate is settled
  always_comb begin
    field_running: cover (state == STATE_RUN && settled);
  end

endmodule
