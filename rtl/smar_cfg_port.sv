// Register port front end

module smar_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        clk_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        request,
  output logic        write,
  output logic [7:0]  address,
  output logic [31:0] write_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic clk_live;
  logic acknowledge_s;
  logic start;

  // bring the clk side state in
  smar_sync u_clk_reset_sync (
    .clk  (cfg_clk),
    .rst_n(cfg_rst_n),
    .d    (clk_rst_n),
    .q    (clk_live)
  );

  smar_sync u_acknowledge_sync (
    .clk  (cfg_clk),
    .rst_n(cfg_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_s)
  );

  // A new request waits for the clk side to be out of reset and to have dropped
  // its acknowledge. Both synchronizers restart at cfg_rst_n, so a stale
  // acknowledge from before the reset is seen again before the next request.
  assign start = clk_live && !request && !cfg_ack && cfg_req && !acknowledge_s;

  // run the four-phase handshake
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else if (!clk_live) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else if (request) begin
      if (acknowledge_s) begin
        request <= 1'b0;
        cfg_ack <= 1'b1;
        cfg_rdata <= read_data;
      end
    end else if (cfg_ack) begin
      if (!cfg_req) begin
        cfg_ack <= 1'b0;
        cfg_rdata <= '0;
      end
    end else if (start) begin
      request <= 1'b1;
    end
  end

  // Hold the access for the clk side. These flops have no reset, so that
  // cfg_rst_n never changes them while the clk side may still sample them.
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      write <= cfg_we;
      address <= cfg_addr;
      write_data <= cfg_wdata;
    end
  end

  // check the handshake order
  always_ff @(posedge cfg_clk) begin
    handshake_order: assert (!(request && cfg_ack));
  end

endmodule
