// TAP driver

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] INSTRUCTION_BYPASS = 4'b1111;
  localparam logic [3:0] INSTRUCTION_SCAN = 4'b1000;
  localparam logic [3:0] INSTRUCTION_RUNBIST = 4'b1001;

  // expected TAP state
  tap_state_t tap_state = TEST_LOGIC_RESET;
  logic [3:0] instruction_shift = 4'b0001;
  logic [3:0] instruction = INSTRUCTION_BYPASS;
  bit expected_test_mode = 1'b0;
  bit shifting_at_fall = 1'b0;
  bit tap_busy = 1'b0;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return mode ? UPDATE_IR : SHIFT_IR;
      default: return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // Follow the controller, and check tdo outside the shift states.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
    end
    else begin
      if (reset_acted && !shifting_at_fall && tdo !== 1'b0) report_error($sformatf("tdo %b outside Shift-IR and Shift-DR", tdo));
      if (tap_state == CAPTURE_IR) instruction_shift <= 4'b0001;
      if (tap_state == SHIFT_IR) instruction_shift <= {tdi, instruction_shift[3:1]};
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // Update the instruction on the falling edge, as the controller does.
  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTRUCTION_BYPASS;
      expected_test_mode <= 1'b0;
      shifting_at_fall <= 1'b0;
    end
    else begin
      shifting_at_fall <= tap_state == SHIFT_DR || tap_state == SHIFT_IR;
      if (tap_state == TEST_LOGIC_RESET) begin
        instruction <= INSTRUCTION_BYPASS;
        expected_test_mode <= 1'b0;
      end
      if (tap_state == UPDATE_IR) begin
        instruction <= instruction_shift;
        expected_test_mode <= instruction_shift == INSTRUCTION_SCAN;
      end
    end
  end

  // scan_out is 0 outside test mode
  always @(posedge clk)
    if (reset_acted && !expected_test_mode && scan_out !== 8'h00) report_error($sformatf("scan_out 0x%h outside test mode", scan_out));

  // one tck cycle
  task automatic tap_step(input bit mode, input bit data, output bit data_out);
    @(negedge tck);
    tms <= mode;
    tdi <= data;
    @(posedge tck);
    data_out = tdo;
    #1;
  endtask

  task automatic tap_moves(input logic [15:0] modes, input int count);
    bit ignored;
    for (int i = 0; i < count; i++) tap_step(modes[i], 1'b0, ignored);
  endtask

  task automatic tap_reset_by_tms();
    tap_moves(16'b1_1111, 5);
    if (tap_state != TEST_LOGIC_RESET) report_error("five TMS=1 cycles did not reach Test-Logic-Reset");
  endtask

  task automatic tap_to_idle();
    tap_moves(16'b0, 1);
  endtask

  // Shift count bits through the selected register from Run-Test/Idle or an Update state, with an optional
  // pause through Exit1, Pause and Exit2 after the first pause_at bits.
  task automatic tap_shift(input bit instruction_register, input int count, input logic [63:0] data_in,
                           output logic [63:0] data_out, input bit end_in_idle = 1'b1, input int pause_at = 0);
    bit bit_out;
    wait (!tap_busy);
    tap_busy = 1'b1;
    if (tap_state != RUN_TEST_IDLE && tap_state != UPDATE_DR && tap_state != UPDATE_IR)
      report_error($sformatf("TAP scan started from state %s", tap_state.name()));
    if (instruction_register) tap_moves(16'b0011, 4);
    else tap_moves(16'b001, 3);
    data_out = '0;
    for (int i = 0; i < count; i++) begin
      tap_step(i == count - 1 || i == pause_at - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == pause_at - 1) tap_moves(16'b0100, 4);
    end
    tap_moves(end_in_idle ? 16'b01 : 16'b1, end_in_idle ? 2 : 1);
    tap_busy = 1'b0;
  endtask

  // Load an instruction and check the captured 0001.
  task automatic tap_load_instruction(input logic [3:0] code, input bit end_in_idle = 1'b1);
    logic [63:0] captured;
    tap_shift(1'b1, 4, {60'h0, code}, captured, end_in_idle);
    check_equal("Capture-IR value", captured[3:0], 4'b0001);
    if (end_in_idle) check_equal("instruction loaded", instruction, code);
  endtask

  // Capture-IR, Exit1-IR and Update-IR with no shift cycle.
  task automatic tap_scan_without_shift();
    wait (!tap_busy);
    tap_busy = 1'b1;
    tap_moves(16'b1_1011, 5);
    tap_moves(16'b0, 1);
    tap_busy = 1'b0;
  endtask

  // Check the length of the selected data register with a pattern.
  task automatic tap_check_length(int expected_length, string what);
    logic [63:0] pattern;
    logic [63:0] data_out;
    pattern = {$urandom, $urandom};
    tap_shift(1'b0, 40, pattern, data_out);
    for (int i = expected_length; i < 40; i++)
      if (data_out[i] !== pattern[i - expected_length]) begin
        report_error($sformatf("%s: data register is not %0d bits long (in 0x%h out 0x%h)", what, expected_length,
                               pattern[39:0], data_out[39:0]));
        break;
      end
    if (expected_length == 1 && data_out[0] !== 1'b0) report_error($sformatf("%s: bypass captured %b", what, data_out[0]));
  endtask

  task automatic tap_read_status(output logic [11:0] status);
    logic [63:0] data_out;
    tap_shift(1'b0, 12, 64'h0, data_out);
    status = data_out[11:0];
  endtask
