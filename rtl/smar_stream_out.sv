// Output stream skid buffer

module smar_stream_out #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  // core side
  input  logic             core_valid,
  output logic             core_ready,
  input  logic [WIDTH-1:0] core_data,

  // port side, valid and data straight from flops
  output logic             port_valid,
  input  logic             port_ready,
  output logic [WIDTH-1:0] port_data
);

  logic             core_move;
  logic             head_free;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;

  assign core_move = core_valid & core_ready;
  assign head_free = ~port_valid | port_ready;

  // Port flops, data reset too so that the port never shows unwritten state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_data <= '0;
      skid_valid <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (head_free) begin
        port_valid <= skid_valid | core_move;
        skid_valid <= 1'b0;
        core_ready <= 1'b1;
        if (skid_valid) begin
          port_data <= skid_data;
        end else if (core_move) begin
          port_data <= core_data;
        end
      end else if (core_move) begin
        skid_valid <= 1'b1;
        core_ready <= 1'b0;
      end else begin
        core_ready <= ~skid_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~head_free & core_move) begin
      skid_data <= core_data;
    end
  end

endmodule
