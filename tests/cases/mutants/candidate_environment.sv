// Candidate unit environment properties

module candidate_environment #(
  parameter bit ASSUME = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        field_start,
  input  logic        field_mc_off,
  input  logic [15:0] pan_vector,
  output logic        settled
);

  // Sample the previous cycle
  logic        past_valid = 1'b0;
  logic        past_live;
  logic        past_field_start;
  logic        past_field_mc_off;
  logic [15:0] past_pan_vector;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_live <= rst_n;
    past_field_start <= field_start;
    past_field_mc_off <= field_mc_off;
    past_pan_vector <= pan_vector;
  end

  // Follow the unit's two-cycle delay from field start to field_begin
  logic [1:0] start_seen;
  logic       begun;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 2'd0;
      begun <= 1'b0;
    end else begin
      start_seen <= {start_seen[0], field_start};
      if (start_seen[1]) begin
        begun <= 1'b1;
      end
    end
  end

  // The global candidate of this field is loaded once field_begin has
  // passed, and stays so until the next field_begin or reset
  assign settled = begun && !start_seen[1];

  // The registers load the working copies at field start, and reset sets them
  logic working_copies_steady;

  assign working_copies_steady = !past_valid || !rst_n || !past_live || past_field_start ||
    (pan_vector == past_pan_vector && field_mc_off == past_field_mc_off);

  // Assume the property in the mutant proof, and prove it in the
  // environment proof on the design around the candidate unit
  if (ASSUME) begin : g_assume
    always_comb begin
      assume (working_copies_steady);
    end
  end else begin : g_assert
    always_comb begin
      working_copies_steady_holds: assert (working_copies_steady);
    end
  end

endmodule
