// Input stream skid buffer

module smar_stream_in #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  // port side
  input  logic             port_valid,
  output logic             port_ready,
  input  logic [WIDTH-1:0] port_data,

  // level from the owner: the port may take a beat in the next cycle
  input  logic             allow,

  // core side
  output logic             core_valid,
  input  logic             core_ready,
  output logic [WIDTH-1:0] core_data
);

  logic             port_move;
  logic             head_free;
  logic             skid_valid;
  logic             skid_valid_next;
  logic [WIDTH-1:0] skid_data;

  assign port_move = port_valid & port_ready;
  assign head_free = ~core_valid | core_ready;

  // Track the skid entry
  always_comb begin
    skid_valid_next = skid_valid;
    if (head_free) begin
      skid_valid_next = 1'b0;
    end else if (port_move) begin
      skid_valid_next = 1'b1;
    end
  end

  // Register ready so that the port sees a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
      core_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      port_ready <= allow & ~skid_valid_next;
      skid_valid <= skid_valid_next;
      if (head_free) begin
        core_valid <= skid_valid | port_move;
      end
    end
  end

  // Move data into the head or the skid entry
  always_ff @(posedge clk) begin
    if (head_free) begin
      if (skid_valid) begin
        core_data <= skid_data;
      end else if (port_move) begin
        core_data <= port_data;
      end
    end else if (port_move) begin
      skid_data <= port_data;
    end
  end

endmodule
