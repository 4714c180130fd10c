// Reference window

module smar_window (
  input  logic         clk,
  input  logic         rst_n,

  // field
  input  logic         field_start,
  input  logic [7:0]   field_blocks,
  input  logic         bist_stop,

  // reference beats from the input buffer
  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [63:0]  ref_data,

  // strip bookkeeping
  input  logic [15:0]  release_limit,
  output logic [14:0]  strips_written,

  // port A reads, addresses registered by the sequencer
  input  logic         read_enable,
  input  logic [63:0]  read_address,
  output logic [255:0] read_data,

  // memory BIST
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_address,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [7:0]   fail
);

  logic [7:0]  strip_column;
  logic [1:0]  strip_row;
  logic [5:0]  beat;
  logic        ref_move;
  logic        strip_done;
  logic [1:0]  bank_pair;
  logic [4:0]  beat_line;

  logic [3:0]  write_enable;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  // Accept a beat once the slot of its strip has been released
  assign ref_ready = ~bist_stop & ({1'b0, strips_written} < release_limit);
  assign ref_move = ref_valid & ref_ready;
  assign strip_done = ref_move & (beat == 6'd63);

  // Count beats and strips, keeping only the row bits that the line ring uses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_column <= 8'd0;
      strip_row <= 2'd0;
      beat <= 6'd0;
      strips_written <= 15'd0;
    end else if (field_start) begin
      strip_column <= 8'd0;
      strip_row <= 2'd0;
      beat <= 6'd0;
      strips_written <= 15'd0;
    end else if (ref_move) begin
      beat <= beat + 6'd1;
      if (strip_done) begin
        strips_written <= strips_written + 15'd1;
        if (strip_column == field_blocks - 8'd1) begin
          strip_column <= 8'd0;
          strip_row <= strip_row + 2'd1;
        end else begin
          strip_column <= strip_column + 8'd1;
        end
      end
    end
  end

  // Map the beat to line 8r-12+beat/2 modulo 32 and to its bank pair
  assign beat_line = {strip_row, 3'b000} + 5'd20 + beat[5:1];
  assign bank_pair = {strip_column[0], beat[0]};

  // Register port B write strobes, one for each pair of banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 4'd0;
    end else begin
      write_enable <= 4'd0;
      if (ref_move) begin
        write_enable[bank_pair] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ref_move) begin
      write_address <= {beat_line, strip_column[3:1]};
      write_data <= ref_data;
    end
  end

  // banks and collars
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [31:0] dout;
    logic [31:0] data;
    logic        macro_bist_en;
    logic        macro_bist_read;
    logic        macro_bist_write;
    logic [7:0]  macro_bist_address;
    logic [31:0] macro_bist_din;

    smar_sram_2p u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address[8*bank +: 8]),
      .read_dout     (dout),
      .write_enable  (write_enable[bank / 2]),
      .write_address (write_address),
      .write_data    (write_data[32*(bank % 2) +: 32]),
      .bist_en       (macro_bist_en),
      .bist_read     (macro_bist_read),
      .bist_write    (macro_bist_write),
      .bist_address  (macro_bist_address),
      .bist_din      (macro_bist_din)
    );

    // Load the read data register next to the pins at every edge
    always_ff @(posedge clk) begin
      data <= dout;
    end

    assign read_data[32*bank +: 32] = data;

    smar_bist_collar #(.WIDTH(32)) u_collar (
      .clk                (clk),
      .rst_n              (rst_n),
      .bist_enable        (bist_enable),
      .bist_write         (bist_write),
      .bist_read          (bist_read),
      .bist_address       (bist_address),
      .bist_data          (bist_data),
      .bist_clear         (bist_clear),
      .macro_bist_en      (macro_bist_en),
      .macro_bist_read    (macro_bist_read),
      .macro_bist_write   (macro_bist_write),
      .macro_bist_address (macro_bist_address),
      .macro_bist_din     (macro_bist_din),
      .read_data          (data),
      .fail               (fail[bank])
    );
  end

endmodule
