// Sequencer environment properties

module sequencer_environment #(
  parameter bit ASSUME = 1
) (
  input logic        clk,
  input logic        rst_n,
  input logic [7:0]  field_blocks,
  input logic [9:0]  field_lines,
  input logic        field_no_prev,
  input logic        field_start,
  input logic        field_active,
  input logic [2:0]  state,
  input logic [1:0]  match_buffer,
  input logic [2:0]  buffer_full,
  input logic [14:0] strips_written,
  input logic [15:0] release_limit,
  input logic        bist_stop,
  input logic        select_valid,
  input logic        best_update
);

  localparam logic [2:0] STATE_IDLE = 3'd0;

  // Sample the previous cycle
  logic        past_valid = 1'b0;
  logic        past_live;
  logic        past_field_start;
  logic [7:0]  past_field_blocks;
  logic [9:0]  past_field_lines;
  logic        past_field_no_prev;
  logic [14:0] past_strips_written;
  logic [15:0] past_release_limit;
  logic        past_bist_stop;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_live <= rst_n;
    past_field_start <= field_start;
    past_field_blocks <= field_blocks;
    past_field_lines <= field_lines;
    past_field_no_prev <= field_no_prev;
    past_strips_written <= strips_written;
    past_release_limit <= release_limit;
    past_bist_stop <= bist_stop;
  end

  // Keep select_valid of the last five cycles
  logic [4:0] select_history;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_history <= 5'd0;
    end else begin
      select_history <= {select_history[3:0], select_valid};
    end
  end

  // Properties
  logic field_shape;
  logic field_steady;
  logic strips_counted;
  logic best_after_select;
  logic active_while_busy;
  logic idle_buffer_empty;

  // The registers load the working copies at field start, and reset sets them
  assign field_shape = (field_blocks[3:0] == 4'd0) && (field_blocks[7:4] != 4'd0) && (field_lines >= 10'd16);
  assign field_steady = !past_valid || !rst_n || !past_live || past_field_start ||
    (field_blocks == past_field_blocks && field_lines == past_field_lines && field_no_prev == past_field_no_prev);

  // The window clears its strip count after field start and adds one strip
  // at a time, and only while the count is below the release limit
  assign strips_counted = !rst_n ? (strips_written == 15'd0) :
    (!past_valid || (past_field_start ? strips_written == 15'd0 :
      (strips_written == past_strips_written ||
       (strips_written == past_strips_written + 15'd1 && {1'b0, past_strips_written} < past_release_limit && !past_bist_stop))));

  // best_update follows the select_valid of a group's last row by five
  // cycles, the four stages of the match unit and the decision register
  assign best_after_select = !best_update || select_history[4];

  // The last out beat of a field leaves the blend unit only after the
  // sequencer has passed on the field's last block
  assign active_while_busy = state == STATE_IDLE || field_active;

  // Once the sequencer has passed on every block of a field, the buffer it
  // would read next stays empty until the next field starts
  assign idle_buffer_empty = state != STATE_IDLE || !buffer_full[match_buffer];

  // Assume the properties in the mutant proofs, and prove them in the
  // environment proof on the design around the sequencer
  if (ASSUME) begin : g_assume
    always_comb begin
      assume (field_shape);
      assume (field_steady);
      assume (strips_counted);
      assume (best_after_select);
      assume (active_while_busy);
      assume (idle_buffer_empty);
    end
  end else begin : g_assert
    always_comb begin
      field_shape_holds: assert (field_shape);
      field_steady_holds: assert (field_steady);
      strips_counted_holds: assert (strips_counted);
      best_after_select_holds: assert (best_after_select);
      active_while_busy_holds: assert (active_while_busy);
      idle_buffer_empty_holds: assert (idle_buffer_empty);
    end
  end

endmodule
