// Decision unit

module smar_decision (
  input  logic         clk,
  input  logic         rst_n,

  // penalties of the field
  input  logic [7:0]   penalty_spatial,
  input  logic [7:0]   penalty_update,
  input  logic [7:0]   penalty_temporal,
  input  logic [7:0]   penalty_zero,
  input  logic [7:0]   penalty_global,

  // line SAD from the match unit
  input  logic         sad_valid,
  input  logic [2:0]   sad_group,
  input  logic [2:0]   sad_row,
  input  logic [10:0]  line_sad,

  // candidate vectors of the block being decided
  input  logic [127:0] candidate_vectors,

  // block without a previous field
  input  logic         skip_block,

  output logic         deciding_last,
  output logic         take_last,
  output logic         best_update,
  output logic [15:0]  best_vector,
  output logic         winner_valid,
  output logic [15:0]  winner,
  output logic [7:0]   block_level
);

  logic [13:0] sad_sum;
  logic [14:0] cost_sum;
  logic [7:0]  best_sad;
  logic [14:0] best_cost;
  logic [7:0]  penalty;
  logic [13:0] sad_next;
  logic [14:0] cost_next;
  logic        final_row;
  logic        better;

  // Select the penalty of the candidate type
  always_comb begin
    case (sad_group)
      3'd0, 3'd2: penalty = penalty_spatial;
      3'd1, 3'd3: penalty = penalty_update;
      3'd4, 3'd5: penalty = penalty_temporal;
      3'd6: penalty = penalty_zero;
      default: penalty = penalty_global;
    endcase
  end

  // Accumulate, starting the cost at the penalty
  assign sad_next = ((sad_row == 3'd0) ? 14'd0 : sad_sum) + 14'(line_sad);
  assign cost_next = ((sad_row == 3'd0) ? 15'(penalty) : cost_sum) + 15'(line_sad);
  assign final_row = sad_valid & (sad_row == 3'd7);

  // An equal cost never displaces an earlier candidate
  assign better = (sad_group == 3'd0) | (cost_next < best_cost);
  assign deciding_last = final_row & (sad_group == 3'd7);
  assign take_last = deciding_last & better;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_update <= 1'b0;
      winner_valid <= 1'b0;
    end else begin
      best_update <= final_row & better;
      winner_valid <= deciding_last | skip_block;
    end
  end

  always_ff @(posedge clk) begin
    if (sad_valid & ~final_row) begin
      sad_sum <= sad_next;
      cost_sum <= cost_next;
    end
    if (final_row & better) begin
      best_sad <= sad_next[13:6];
      best_cost <= cost_next;
      best_vector <= candidate_vectors[16*sad_group +: 16];
    end
  end

  // Register the winner and the block error over 64
  always_ff @(posedge clk) begin
    if (skip_block) begin
      winner <= 16'd0;
      block_level <= 8'd0;
    end else if (deciding_last) begin
      winner <= better ? candidate_vectors[16*7 +: 16] : best_vector;
      block_level <= better ? sad_next[13:6] : best_sad;
    end
  end

endmodule
