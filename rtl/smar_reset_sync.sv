// Reset synchronizer

module smar_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic synced_n
);

  logic stage_q;
  logic release_q;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_q <= 1'b0;
      release_q <= 1'b0;
    end else begin
      stage_q <= 1'b1;
      release_q <= stage_q;
    end
  end

  // bypass in scan so the tester controls every reset directly
  assign synced_n = test_mode ? reset_n : release_q;

endmodule
