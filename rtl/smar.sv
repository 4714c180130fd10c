// Samarinda-MAR top

module smar #(
  parameter int BLEND_LANES = 2
) (
  // video clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // current pixels in
  input  logic        cur_valid,
  output logic        cur_ready,
  input  logic [63:0] cur_data,

  // reference pixels in
  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic [63:0] ref_data,

  // previous-field vectors in
  input  logic        vin_valid,
  output logic        vin_ready,
  input  logic [31:0] vin_data,

  // vectors out
  output logic        vout_valid,
  input  logic        vout_ready,
  output logic [31:0] vout_data,

  // cleaned pixels out
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,

  // register port
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  // test access port
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // scan, stitched at layout
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic clk_rst_n;
  logic cfg_domain_rst_n;
  logic test_mode;

  smar_reset_sync u_clk_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .synced_n  (clk_rst_n)
  );

  smar_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .reset_n   (cfg_rst_n),
    .test_mode (test_mode),
    .synced_n  (cfg_domain_rst_n)
  );

  // Register port
  logic        request;
  logic        write;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic        acknowledge;
  logic [31:0] read_data;

  smar_cfg_port u_cfg_port (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_domain_rst_n),
    .clk_rst_n   (clk_rst_n),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .request     (request),
    .write       (write),
    .address     (address),
    .write_data  (write_data),
    .acknowledge (acknowledge),
    .read_data   (read_data)
  );

  logic        field_start;
  logic        field_active;
  logic        loop_valid;
  logic [7:0]  loop_cycles;
  logic [7:0]  field_blocks;
  logic [9:0]  field_lines;
  logic        field_no_prev;
  logic [7:0]  last_column;
  logic [6:0]  last_row;
  logic [7:0]  penalty_spatial;
  logic [7:0]  penalty_update;
  logic [7:0]  penalty_temporal;
  logic [7:0]  penalty_zero;
  logic [7:0]  penalty_global;
  logic [15:0] pan_vector;
  logic [79:0] weights;

  smar_registers u_registers (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .cfg_rst_n        (cfg_domain_rst_n),
    .request          (request),
    .write            (write),
    .address          (address),
    .write_data       (write_data),
    .acknowledge      (acknowledge),
    .read_data        (read_data),
    .field_start      (field_start),
    .field_active     (field_active),
    .loop_valid       (loop_valid),
    .loop_cycles      (loop_cycles),
    .field_blocks     (field_blocks),
    .field_lines      (field_lines),
    .field_no_prev    (field_no_prev),
    .penalty_spatial  (penalty_spatial),
    .penalty_update   (penalty_update),
    .penalty_temporal (penalty_temporal),
    .penalty_zero     (penalty_zero),
    .penalty_global   (penalty_global),
    .pan_vector       (pan_vector),
    .weights          (weights)
  );

  // Test access port and memory BIST
  logic        bist_start;
  logic [11:0] bist_status;
  logic        bist_stop;
  logic        datapath_idle;
  logic        bist_enable;
  logic        bist_write;
  logic        bist_read;
  logic [7:0]  bist_address;
  logic        bist_data;
  logic        bist_clear;
  logic [10:0] bist_fail;

  smar_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .test_mode   (test_mode),
    .bist_start  (bist_start),
    .bist_status (bist_status)
  );

  smar_bist u_bist (
    .clk           (clk),
    .rst_n         (clk_rst_n),
    .trst_n        (trst_n),
    .bist_start    (bist_start),
    .bist_stop     (bist_stop),
    .datapath_idle (datapath_idle),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .fail          (bist_fail),
    .bist_status   (bist_status)
  );

  // Tie off scan out, the chains are stitched at layout
  assign scan_out = 8'd0;

  // Stream buffers
  logic        cur_allow;
  logic        ref_allow;
  logic        vin_allow;
  logic        cur_core_valid;
  logic        cur_core_ready;
  logic [63:0] cur_core_data;
  logic        ref_core_valid;
  logic        ref_core_ready;
  logic [63:0] ref_core_data;
  logic        vin_core_valid;
  logic        vin_core_ready;
  logic [31:0] vin_core_data;
  logic        vout_core_valid;
  logic        vout_core_ready;
  logic [31:0] vout_core_data;
  logic        out_core_valid;
  logic        out_core_ready;
  logic [63:0] out_core_data;

  smar_stream_in #(.WIDTH(64)) u_stream_cur (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .port_valid (cur_valid),
    .port_ready (cur_ready),
    .port_data  (cur_data),
    .allow      (cur_allow),
    .core_valid (cur_core_valid),
    .core_ready (cur_core_ready),
    .core_data  (cur_core_data)
  );

  smar_stream_in #(.WIDTH(64)) u_stream_ref (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .port_valid (ref_valid),
    .port_ready (ref_ready),
    .port_data  (ref_data),
    .allow      (ref_allow),
    .core_valid (ref_core_valid),
    .core_ready (ref_core_ready),
    .core_data  (ref_core_data)
  );

  smar_stream_in #(.WIDTH(32)) u_stream_vin (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .port_valid (vin_valid),
    .port_ready (vin_ready),
    .port_data  (vin_data),
    .allow      (vin_allow),
    .core_valid (vin_core_valid),
    .core_ready (vin_core_ready),
    .core_data  (vin_core_data)
  );

  smar_stream_out #(.WIDTH(32)) u_stream_vout (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .core_valid (vout_core_valid),
    .core_ready (vout_core_ready),
    .core_data  (vout_core_data),
    .port_valid (vout_valid),
    .port_ready (vout_ready),
    .port_data  (vout_data)
  );

  smar_stream_out #(.WIDTH(64)) u_stream_out (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .core_valid (out_core_valid),
    .core_ready (out_core_ready),
    .core_data  (out_core_data),
    .port_valid (out_valid),
    .port_ready (out_ready),
    .port_data  (out_data)
  );

  // Current buffer
  logic [2:0]                buffer_full;
  logic [1:0]                match_buffer_select;
  logic [2:0]                match_row_select;
  logic [63:0]               current_luma;
  logic                      blend_read;
  logic [$clog2((64 + BLEND_LANES - 1) / BLEND_LANES)-1:0] blend_step;
  logic                      blend_release;
  logic [16*BLEND_LANES-1:0] current_pixels;

  smar_cur_buffer #(.LANES(BLEND_LANES)) u_cur_buffer (
    .clk                 (clk),
    .rst_n               (clk_rst_n),
    .scan_en             (scan_en),
    .cur_valid           (cur_core_valid),
    .cur_ready           (cur_core_ready),
    .cur_data            (cur_core_data),
    .buffer_full         (buffer_full),
    .match_buffer_select (match_buffer_select),
    .match_row_select    (match_row_select),
    .current_luma        (current_luma),
    .blend_read          (blend_read),
    .blend_step          (blend_step),
    .blend_release       (blend_release),
    .current_pixels      (current_pixels)
  );

  // Window
  logic [15:0]  release_limit;
  logic [14:0]  strips_written;
  logic         read_enable;
  logic [63:0]  read_address;
  logic [255:0] window_data;

  smar_window u_window (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .field_start    (field_start),
    .field_blocks   (field_blocks),
    .bist_stop      (bist_stop),
    .ref_valid      (ref_core_valid),
    .ref_ready      (ref_core_ready),
    .ref_data       (ref_core_data),
    .release_limit  (release_limit),
    .strips_written (strips_written),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .read_data      (window_data),
    .bist_enable    (bist_enable),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_address   (bist_address),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .fail           (bist_fail[7:0])
  );

  // Candidate unit
  logic [127:0] candidate_vectors;
  logic [7:0]   vector_ready;
  logic         rows_ready;
  logic         vout_reserve;
  logic         vout_room;
  logic         winner_valid;
  logic [15:0]  winner;

  smar_candidate u_candidate (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .field_start       (field_start),
    .field_blocks      (field_blocks),
    .field_no_prev     (field_no_prev),
    .last_column       (last_column),
    .last_row          (last_row),
    .pan_vector        (pan_vector),
    .bist_stop         (bist_stop),
    .winner_valid      (winner_valid),
    .winner            (winner),
    .candidate_vectors (candidate_vectors),
    .vector_ready      (vector_ready),
    .rows_ready        (rows_ready),
    .vin_valid         (vin_core_valid),
    .vin_ready         (vin_core_ready),
    .vin_data          (vin_core_data),
    .vout_valid        (vout_core_valid),
    .vout_ready        (vout_core_ready),
    .vout_data         (vout_core_data),
    .vout_port_move    (vout_valid & vout_ready),
    .vout_reserve      (vout_reserve),
    .vout_room         (vout_room),
    .bist_enable       (bist_enable),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_clear        (bist_clear),
    .fail              (bist_fail[10:8])
  );

  // Sequencer
  logic         select_valid;
  logic [3:0]   select_group;
  logic [3:0]   select_line;
  logic [35:0]  luma_select;
  logic [39:0]  chroma_select;
  logic [1:0]   select_fraction_y;
  logic [2:0]   select_chroma_fraction;
  logic [3:0]   select_row_limit;
  logic         deciding_last;
  logic         take_last;
  logic         best_update;
  logic [15:0]  best_vector;
  logic         skip_block;
  logic         comp_release;
  logic         blend_request;

  smar_sequencer u_sequencer (
    .clk                    (clk),
    .rst_n                  (clk_rst_n),
    .field_blocks           (field_blocks),
    .field_lines            (field_lines),
    .field_no_prev          (field_no_prev),
    .last_column            (last_column),
    .last_row               (last_row),
    .bist_stop              (bist_stop),
    .datapath_idle          (datapath_idle),
    .cur_port_move          (cur_valid & cur_ready),
    .ref_port_move          (ref_valid & ref_ready),
    .vin_port_move          (vin_valid & vin_ready),
    .out_port_move          (out_valid & out_ready),
    .cur_allow              (cur_allow),
    .ref_allow              (ref_allow),
    .vin_allow              (vin_allow),
    .field_start            (field_start),
    .field_active           (field_active),
    .buffer_full            (buffer_full),
    .match_buffer_select    (match_buffer_select),
    .match_row_select       (match_row_select),
    .strips_written         (strips_written),
    .release_limit          (release_limit),
    .read_enable            (read_enable),
    .read_address           (read_address),
    .select_valid           (select_valid),
    .select_group           (select_group),
    .select_line            (select_line),
    .luma_select            (luma_select),
    .chroma_select          (chroma_select),
    .select_fraction_y      (select_fraction_y),
    .select_chroma_fraction (select_chroma_fraction),
    .select_row_limit       (select_row_limit),
    .candidate_vectors      (candidate_vectors),
    .vector_ready           (vector_ready),
    .rows_ready             (rows_ready),
    .vout_room              (vout_room),
    .vout_reserve           (vout_reserve),
    .deciding_last          (deciding_last),
    .take_last              (take_last),
    .winner_valid           (winner_valid),
    .winner                 (winner),
    .best_update            (best_update),
    .best_vector            (best_vector),
    .skip_block             (skip_block),
    .comp_release           (comp_release),
    .blend_request          (blend_request),
    .loop_valid             (loop_valid),
    .loop_cycles            (loop_cycles)
  );

  // Match unit
  logic         sad_valid;
  logic [2:0]   sad_group;
  logic [2:0]   sad_row;
  logic [10:0]  line_sad;
  logic [7:0]   comp_row_enable;
  logic [127:0] comp_pixels;

  smar_match u_match (
    .clk                    (clk),
    .rst_n                  (clk_rst_n),
    .read_data              (window_data),
    .select_valid           (select_valid),
    .select_group           (select_group),
    .select_line            (select_line),
    .luma_select            (luma_select),
    .chroma_select          (chroma_select),
    .select_fraction_y      (select_fraction_y),
    .select_chroma_fraction (select_chroma_fraction),
    .select_row_limit       (select_row_limit),
    .current_luma           (current_luma),
    .sad_valid              (sad_valid),
    .sad_group              (sad_group),
    .sad_row                (sad_row),
    .line_sad               (line_sad),
    .comp_row_enable        (comp_row_enable),
    .comp_pixels            (comp_pixels)
  );

  // Decision unit
  logic [7:0]  block_level;

  smar_decision u_decision (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .penalty_spatial   (penalty_spatial),
    .penalty_update    (penalty_update),
    .penalty_temporal  (penalty_temporal),
    .penalty_zero      (penalty_zero),
    .penalty_global    (penalty_global),
    .sad_valid         (sad_valid),
    .sad_group         (sad_group),
    .sad_row           (sad_row),
    .line_sad          (line_sad),
    .candidate_vectors (candidate_vectors),
    .skip_block        (skip_block),
    .deciding_last     (deciding_last),
    .take_last         (take_last),
    .best_update       (best_update),
    .best_vector       (best_vector),
    .winner_valid      (winner_valid),
    .winner            (winner),
    .block_level       (block_level)
  );

  // Blend unit
  smar_blend #(.LANES(BLEND_LANES)) u_blend (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .field_no_prev   (field_no_prev),
    .weights         (weights),
    .bist_stop       (bist_stop),
    .block_level     (block_level),
    .comp_row_enable (comp_row_enable),
    .comp_pixels     (comp_pixels),
    .blend_request   (blend_request),
    .comp_release    (comp_release),
    .blend_read      (blend_read),
    .blend_step      (blend_step),
    .blend_release   (blend_release),
    .current_pixels  (current_pixels),
    .out_valid       (out_core_valid),
    .out_ready       (out_core_ready),
    .out_data        (out_core_data)
  );

endmodule
