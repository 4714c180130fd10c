// Test access port

module smar_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        test_mode,
  output logic        bist_start,
  input  logic [11:0] bist_status
);

  // state codes of IEEE 1149.1
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_BYPASS  = 4'b1111;
  localparam logic [3:0] IR_SCAN    = 4'b1000;
  localparam logic [3:0] IR_RUNBIST = 4'b1001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir_q;
  logic        test_mode_q;
  logic        bypass_q;
  logic [11:0] status_shift;
  logic        start_q;
  logic        done_s;
  logic        done_q;
  logic [10:0] fail_q;
  logic        status_selected;

  // step the controller on TMS
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // shift the instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // update the instruction on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_q <= IR_BYPASS;
      test_mode_q <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      ir_q <= IR_BYPASS;
      test_mode_q <= 1'b0;
    end else if (state == UPDATE_IR) begin
      ir_q <= ir_shift;
      test_mode_q <= (ir_shift == IR_SCAN);
    end
  end

  assign test_mode = test_mode_q;

  // Raise the start in Run-Test/Idle while RUNBIST is loaded. The level stays
  // high until the next Update-IR, so a return to Run-Test/Idle after a status
  // read gives no new edge.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_q <= 1'b0;
    end else if (state == TEST_LOGIC_RESET || state == UPDATE_IR) begin
      start_q <= 1'b0;
    end else if (state == RUN_TEST_IDLE && ir_q == IR_RUNBIST) begin
      start_q <= 1'b1;
    end
  end

  assign bist_start = start_q;

  // bring the status in
  smar_sync u_done_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    (bist_status[0]),
    .q    (done_s)
  );

  // The fail bits are stable while done is high, so take them once, on the
  // rising edge of the synchronized done. The reported done follows one cycle
  // later, together with them.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_q <= 1'b0;
      fail_q <= '0;
    end else begin
      done_q <= done_s;
      if (done_s && !done_q) begin
        fail_q <= bist_status[11:1];
      end
    end
  end

  // capture and shift the data registers
  assign status_selected = (ir_q == IR_RUNBIST);

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bypass_q <= 1'b0;
      status_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      bypass_q <= 1'b0;
      if (status_selected) begin
        status_shift <= {fail_q & {11{done_q}}, done_q};
      end
    end else if (state == SHIFT_DR) begin
      if (status_selected) begin
        status_shift <= {tdi, status_shift[11:1]};
      end else begin
        bypass_q <= tdi;
      end
    end
  end

  // drive tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= status_selected ? status_shift[0] : bypass_q;
    end else begin
      tdo <= 1'b0;
    end
  end

  // check that test_mode follows SCAN
  always_ff @(posedge tck) begin
    scan_needs_instruction: assert (!test_mode_q || ir_q == IR_SCAN);
  end

endmodule
