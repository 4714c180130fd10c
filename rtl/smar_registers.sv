// Configuration registers

module smar_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  input  logic        field_start,
  input  logic        field_active,
  input  logic        loop_valid,
  input  logic [7:0]  loop_cycles,
  output logic [7:0]  field_blocks,
  output logic [9:0]  field_lines,
  output logic        field_no_prev,
  output logic [7:0]  penalty_spatial,
  output logic [7:0]  penalty_update,
  output logic [7:0]  penalty_temporal,
  output logic [7:0]  penalty_zero,
  output logic [7:0]  penalty_global,
  output logic [15:0] pan_vector,
  output logic [79:0] weights
);

  localparam logic [7:0] ADDR_ID      = 8'h00;
  localparam logic [7:0] ADDR_FIELD   = 8'h01;
  localparam logic [7:0] ADDR_CONTROL = 8'h02;
  localparam logic [7:0] ADDR_PENALTY = 8'h03;
  localparam logic [7:0] ADDR_GLOBAL  = 8'h04;
  localparam logic [7:0] ADDR_WEIGHT0 = 8'h05;
  localparam logic [7:0] ADDR_WEIGHT1 = 8'h06;
  localparam logic [7:0] ADDR_WEIGHT2 = 8'h07;
  localparam logic [7:0] ADDR_WEIGHT3 = 8'h08;
  localparam logic [7:0] ADDR_STATUS  = 8'h09;
  localparam logic [7:0] ADDR_LOOP    = 8'h0A;

  localparam logic [31:0] BLOCK_ID = 32'h534D_4152;

  // w[k] = max(0, 12 - k)
  function automatic logic [4:0] weight_reset(int k);
    return (k < 12) ? 5'(12 - k) : 5'd0;
  endfunction

  logic        request_s;
  logic        cfg_live;
  logic        pending;
  logic        capture;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic        write_enable;
  logic [31:0] read_value;

  logic [3:0]  width_q;
  logic [9:0]  height_q;
  logic        no_prev_q;
  logic [31:0] penalty_q;
  logic [15:0] pan_q;
  logic [7:0]  global_q;
  logic [4:0]  weight_q [16];
  logic [7:0]  field_count_q;
  logic [7:0]  loop_max_q;
  logic [3:0]  field_blocks_high;

  // bring the cfg_clk side in
  smar_sync u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_s)
  );

  smar_sync u_cfg_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (cfg_rst_n),
    .q    (cfg_live)
  );

  // Take the held access into clk flops one cycle before it is decoded, so
  // that every register enable depends on local flops only.
  assign capture = cfg_live && request_s && !pending && !acknowledge;

  // run the handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!cfg_live) begin
      pending <= 1'b0;
      acknowledge <= 1'b0;
    end else if (pending) begin
      pending <= 1'b0;
      acknowledge <= 1'b1;
    end else if (acknowledge) begin
      if (!request_s) begin
        acknowledge <= 1'b0;
      end
    end else if (request_s) begin
      pending <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_data <= '0;
    end else if (capture) begin
      access_write <= write;
      access_address <= address;
      access_data <= write_data;
    end
  end

  // select the read value
  always_comb begin
    read_value = '0;
    case (access_address)
      ADDR_ID:      read_value = BLOCK_ID;
      ADDR_FIELD:   read_value = {6'b0, height_q, 8'b0, width_q, 4'b0};
      ADDR_CONTROL: read_value = {31'b0, no_prev_q};
      ADDR_PENALTY: read_value = penalty_q;
      ADDR_GLOBAL:  read_value = {8'b0, global_q, pan_q};
      ADDR_WEIGHT0: read_value = {3'b0, weight_q[3], 3'b0, weight_q[2], 3'b0, weight_q[1], 3'b0, weight_q[0]};
      ADDR_WEIGHT1: read_value = {3'b0, weight_q[7], 3'b0, weight_q[6], 3'b0, weight_q[5], 3'b0, weight_q[4]};
      ADDR_WEIGHT2: read_value = {3'b0, weight_q[11], 3'b0, weight_q[10], 3'b0, weight_q[9], 3'b0, weight_q[8]};
      ADDR_WEIGHT3: read_value = {3'b0, weight_q[15], 3'b0, weight_q[14], 3'b0, weight_q[13], 3'b0, weight_q[12]};
      ADDR_STATUS:  read_value = {16'b0, field_count_q, 7'b0, field_active};
      ADDR_LOOP:    read_value = {24'b0, loop_max_q};
      default:      read_value = '0;
    endcase
  end

  // Return the read data, 0 for a write. The flops have no reset, so that
  // rst_n never changes them while the cfg_clk side may be sampling them.
  always_ff @(posedge clk) begin
    if (pending) begin
      read_data <= access_write ? '0 : read_value;
    end
  end

  assign write_enable = pending && cfg_live && access_write;

  // write the registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_q <= 4'hF;
      height_q <= 10'd540;
      penalty_q <= 32'h4020_1008;
      pan_q <= '0;
      global_q <= 8'h18;
    end else if (write_enable) begin
      case (access_address)
        ADDR_FIELD: begin
          width_q <= access_data[7:4];
          height_q <= access_data[25:16];
        end
        ADDR_PENALTY: penalty_q <= access_data;
        ADDR_GLOBAL: begin
          pan_q <= access_data[15:0];
          global_q <= access_data[23:16];
        end
        default: ;
      endcase
    end
  end

  // A write in the field start cycle wins over the NO_PREV clear, because the
  // field has already taken the old value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      no_prev_q <= 1'b1;
    end else if (write_enable && access_address == ADDR_CONTROL) begin
      no_prev_q <= access_data[0];
    end else if (field_start) begin
      no_prev_q <= 1'b0;
    end
  end

  // write the weights
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) begin
        weight_q[k] <= weight_reset(k);
      end
    end else if (write_enable) begin
      for (int k = 0; k < 16; k++) begin
        if (access_address == ADDR_WEIGHT0 + 8'(k / 4)) begin
          weight_q[k] <= access_data[8 * (k % 4) +: 5];
        end
      end
    end
  end

  // count fields and keep the longest loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_count_q <= '0;
    end else if (field_start) begin
      field_count_q <= field_count_q + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_max_q <= '0;
    end else if (loop_valid && loop_cycles > loop_max_q) begin
      loop_max_q <= loop_cycles;
    end
  end

  // Load the working copies at field start. A row has a multiple of 16
  // blocks, so only the high bits of field_blocks are registered.
  assign field_blocks = {field_blocks_high, 4'b0000};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_blocks_high <= 4'hF;
      field_lines <= 10'd540;
      field_no_prev <= 1'b1;
      penalty_spatial <= 8'h08;
      penalty_update <= 8'h10;
      penalty_temporal <= 8'h20;
      penalty_zero <= 8'h40;
      penalty_global <= 8'h18;
      pan_vector <= '0;
    end else if (field_start) begin
      field_blocks_high <= (width_q == 4'd0) ? 4'd1 : width_q;
      field_lines <= (height_q < 10'd16) ? 10'd16 : height_q;
      field_no_prev <= no_prev_q;
      penalty_spatial <= penalty_q[7:0];
      penalty_update <= penalty_q[15:8];
      penalty_temporal <= penalty_q[23:16];
      penalty_zero <= penalty_q[31:24];
      penalty_global <= global_q;
      pan_vector <= pan_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) begin
        weights[5 * k +: 5] <= weight_reset(k);
      end
    end else if (field_start) begin
      for (int k = 0; k < 16; k++) begin
        weights[5 * k +: 5] <= (weight_q[k] > 5'd16) ? 5'd16 : weight_q[k];
      end
    end
  end

  // check the handshake order
  always_ff @(posedge clk) begin
    handshake_order: assert (!(pending && acknowledge));
  end

endmodule
