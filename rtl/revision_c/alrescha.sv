// Alrescha-HDR revision C top level

module alrescha #(
  parameter int N_DIR = 3
) (
  input  logic        clk_pix,
  input  logic        rst_pix_n,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_eof,
  input  logic        pix_in_sol,
  input  logic        pix_in_eol,
  input  logic [23:0] pix_in_data,
  output logic        hdr_out_valid,
  output logic        hdr_out_sof,
  output logic        hdr_out_eof,
  output logic        hdr_out_sol,
  output logic        hdr_out_eol,
  output logic [19:0] hdr_out_data,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = 8'd0;

  // Synchronize the resets
  // The pixel domain gets a second, synchronous reset for every flop in the fan-in of a macro pin.
  logic pix_arst_n;
  logic pix_srst;
  logic pix_srst_sync;
  logic reg_arst_n;

  alr_reset_sync u_pix_reset_sync (
    .clk        (clk_pix),
    .rst_n      (rst_pix_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (pix_arst_n)
  );

  alr_sync #(
    .WIDTH (1)
  ) u_pix_srst_sync (
    .clk    (clk_pix),
    .arst_n (1'b1),
    .d      (!pix_arst_n),
    .q      (pix_srst_sync)
  );

  assign pix_srst = scan_mode ? !rst_pix_n : pix_srst_sync;

  alr_reset_sync u_reg_reset_sync (
    .clk        (clk_reg),
    .rst_n      (rst_reg_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (reg_arst_n)
  );

  // Registers and crossing
  logic [11:0] cfg_knee;
  logic [15:0] cfg_dcg_ratio;
  logic [15:0] cfg_zone_start;
  logic [15:0] cfg_zone_end;
  logic [15:0] cfg_zone_slope;
  logic        cfg_loop_enable;
  logic        tab_req;
  logic        tab_we;
  logic [10:0] tab_addr;
  logic [31:0] tab_wdata;
  logic        tab_done;
  logic [31:0] tab_rdata;
  logic [8:0]  pix_error_set;
  logic        pix_frame_start;
  logic        pix_frame_sent;
  logic [63:0] pix_gains;

  logic blend_spd_clip;

  alr_regs #(
    .BLOCK_ID (32'h4148_0003)
  ) u_regs (
    .clk_reg         (clk_reg),
    .reg_arst_n      (reg_arst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .clk_pix         (clk_pix),
    .pix_arst_n      (pix_arst_n),
    .pix_srst        (pix_srst),
    .pix_frame_start (pix_frame_start),
    .cfg_knee        (cfg_knee),
    .cfg_dcg_ratio   (cfg_dcg_ratio),
    .cfg_zone_start  (cfg_zone_start),
    .cfg_zone_end    (cfg_zone_end),
    .cfg_zone_slope  (cfg_zone_slope),
    .cfg_loop_enable (cfg_loop_enable),
    .tab_req         (tab_req),
    .tab_we          (tab_we),
    .tab_addr        (tab_addr),
    .tab_wdata       (tab_wdata),
    .tab_done        (tab_done),
    .tab_rdata       (tab_rdata),
    .pix_error_set   (pix_error_set),
    .pix_frame_sent  (pix_frame_sent),
    .pix_gains       (pix_gains),
    .pix_clip_set    (blend_spd_clip),
    .scan_en         (scan_en)
  );

  // Input stage
  logic        slot_valid;
  logic [10:0] slot_column;
  logic [6:0]  slot_line;
  logic [23:0] slot_data;

  alr_pixel_in u_pixel_in (
    .clk          (clk_pix),
    .srst         (pix_srst),
    .pix_in_valid (pix_in_valid),
    .pix_in_sof   (pix_in_sof),
    .pix_in_eof   (pix_in_eof),
    .pix_in_sol   (pix_in_sol),
    .pix_in_eol   (pix_in_eol),
    .pix_in_data  (pix_in_data),
    .out_valid    (slot_valid),
    .out_column   (slot_column),
    .out_line     (slot_line),
    .out_data     (slot_data),
    .frame_start  (pix_frame_start),
    .error_set    (pix_error_set)
  );

  // DCG merge
  logic        merged_valid;
  logic [10:0] merged_column;
  logic [6:0]  merged_line;
  logic [15:0] merged_sample;

  alr_dcg_merge u_dcg_merge (
    .clk        (clk_pix),
    .srst       (pix_srst),
    .knee       (cfg_knee),
    .dcg_ratio  (cfg_dcg_ratio),
    .in_valid   (slot_valid),
    .in_column  (slot_column),
    .in_line    (slot_line),
    .in_data    (slot_data),
    .out_valid  (merged_valid),
    .out_column (merged_column),
    .out_line   (merged_line),
    .out_sample (merged_sample)
  );

  // Line store
  logic        rows_valid;
  logic [10:0] rows_column;
  logic [6:0]  rows_line;
  logic [15:0] rows_above;
  logic [15:0] rows_centre;
  logic [15:0] rows_partner;
  logic [15:0] rows_below;

  alr_line_store_c u_line_store (
    .clk         (clk_pix),
    .srst        (pix_srst),
    .scan_en     (scan_en),
    .lead_valid  (slot_valid),
    .lead_column (slot_column),
    .lead_ring   (slot_line[1:0]),
    .in_valid    (merged_valid),
    .in_column   (merged_column),
    .in_line     (merged_line),
    .in_sample   (merged_sample),
    .out_valid   (rows_valid),
    .out_column  (rows_column),
    .out_line    (rows_line),
    .out_above   (rows_above),
    .out_centre  (rows_centre),
    .out_partner (rows_partner),
    .out_below   (rows_below)
  );

  // Calibration tables
  logic [31:0] ratio;

  alr_calib_c u_calib (
    .clk         (clk_pix),
    .srst        (pix_srst),
    .scan_en     (scan_en),
    .lead_valid  (slot_valid),
    .lead_column (slot_column),
    .lead_ring   (slot_line[1:0]),
    .tab_req     (tab_req),
    .tab_we      (tab_we),
    .tab_addr    (tab_addr),
    .tab_wdata   (tab_wdata),
    .tab_done    (tab_done),
    .tab_rdata   (tab_rdata),
    .ratio       (ratio)
  );

  // Normalization
  logic        column_valid;
  logic [10:0] column_index;
  logic [6:0]  column_line;
  logic [19:0] column_above;
  logic [19:0] column_centre;
  logic [19:0] column_partner;
  logic [19:0] column_below;

  alr_normalize u_normalize (
    .clk         (clk_pix),
    .srst        (pix_srst),
    .in_valid    (rows_valid),
    .in_column   (rows_column),
    .in_line     (rows_line),
    .in_above    (rows_above),
    .in_centre   (rows_centre),
    .in_partner  (rows_partner),
    .in_below    (rows_below),
    .ratio       (ratio),
    .out_valid   (column_valid),
    .out_column  (column_index),
    .out_line    (column_line),
    .out_above   (column_above),
    .out_centre  (column_centre),
    .out_partner (column_partner),
    .out_below   (column_below)
  );

  // Gate the window and the arithmetic
  // The window shifts only when a column enters. The later stages run while any of them holds a pixel and
  // during the reset, so that their synchronous reset acts.
  logic clk_window;
  logic clk_pipe;
  logic window_valid;
  logic direction_busy;
  logic fill_valid;
  logic mismatch_busy;
  logic blend_busy;
  logic pipe_enable;

  assign pipe_enable = column_valid || window_valid || direction_busy || fill_valid || mismatch_busy
                    || blend_busy || pix_srst;

  alr_clock_gate u_clock_gate_window (
    .clk         (clk_pix),
    .enable      (column_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_window)
  );

  alr_clock_gate u_clock_gate_pipe (
    .clk         (clk_pix),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_pipe)
  );

  // Window
  logic             window_lpd_centre;
  logic [1:0]       window_channel;
  logic             window_green;
  logic [3:0]       window_marker;
  logic [4:0][19:0] window_above;
  logic [4:0][19:0] window_centre;
  logic [4:0][19:0] window_partner;
  logic [4:0][19:0] window_below;

  alr_window u_window (
    .clk            (clk_pipe),
    .shift_clk      (clk_window),
    .srst           (pix_srst),
    .in_valid       (column_valid),
    .in_column      (column_index),
    .in_line        (column_line),
    .in_above       (column_above),
    .in_centre      (column_centre),
    .in_partner     (column_partner),
    .in_below       (column_below),
    .out_valid      (window_valid),
    .out_channel    (window_channel),
    .out_green      (window_green),
    .out_lpd_centre (window_lpd_centre),
    .out_marker     (window_marker),
    .out_above      (window_above),
    .out_centre     (window_centre),
    .out_partner    (window_partner),
    .out_below      (window_below)
  );

  // Direction
  logic                   direction_valid;
  logic [1:0]             direction_channel;
  logic                   direction_lpd_centre;
  logic [3:0]             direction_marker;
  logic [19:0]            direction_centre;
  logic [N_DIR-1:0]       direction_choice;
  logic [N_DIR-1:0][19:0] direction_missing;

  alr_direction #(
    .N_DIR (N_DIR)
  ) u_direction (
    .clk            (clk_pipe),
    .srst           (pix_srst),
    .in_valid       (window_valid),
    .in_channel     (window_channel),
    .in_green       (window_green),
    .in_lpd_centre  (window_lpd_centre),
    .in_marker      (window_marker),
    .in_above       (window_above),
    .in_centre      (window_centre),
    .in_partner     (window_partner),
    .in_below       (window_below),
    .out_valid      (direction_valid),
    .out_channel    (direction_channel),
    .out_lpd_centre (direction_lpd_centre),
    .out_marker     (direction_marker),
    .out_centre     (direction_centre),
    .out_choice     (direction_choice),
    .out_missing    (direction_missing),
    .busy           (direction_busy)
  );

  // Fill
  logic [1:0]  fill_channel;
  logic [3:0]  fill_marker;
  logic [15:0] fill_lpd;
  logic [19:0] fill_spd;

  alr_fill #(
    .N_DIR (N_DIR)
  ) u_fill (
    .clk           (clk_pipe),
    .srst          (pix_srst),
    .in_valid      (direction_valid),
    .in_channel    (direction_channel),
    .in_lpd_centre (direction_lpd_centre),
    .in_marker     (direction_marker),
    .in_centre     (direction_centre),
    .in_choice     (direction_choice),
    .in_missing    (direction_missing),
    .out_valid     (fill_valid),
    .out_channel   (fill_channel),
    .out_marker    (fill_marker),
    .out_lpd       (fill_lpd),
    .out_spd       (fill_spd)
  );

  // Mismatch loop
  logic        trimmed_valid;
  logic [3:0]  trimmed_marker;
  logic [15:0] trimmed_lpd;
  logic [19:0] trimmed_spd;
  logic [15:0] trimmed_gain;

  alr_mismatch u_mismatch (
    .clk         (clk_pipe),
    .srst        (pix_srst),
    .scan_en     (scan_en),
    .loop_enable (cfg_loop_enable),
    .zone_start  (cfg_zone_start),
    .zone_end    (cfg_zone_end),
    .in_valid    (fill_valid),
    .in_channel  (fill_channel),
    .in_marker   (fill_marker),
    .in_lpd      (fill_lpd),
    .in_spd      (fill_spd),
    .out_valid   (trimmed_valid),
    .out_marker  (trimmed_marker),
    .out_lpd     (trimmed_lpd),
    .out_spd     (trimmed_spd),
    .out_gain    (trimmed_gain),
    .gains       (pix_gains),
    .busy        (mismatch_busy)
  );

  // Blend
  logic        blend_valid;
  logic [3:0]  blend_marker;
  logic [19:0] blend_hdr;

  alr_blend u_blend (
    .clk        (clk_pipe),
    .srst       (pix_srst),
    .zone_start (cfg_zone_start),
    .zone_end   (cfg_zone_end),
    .zone_slope (cfg_zone_slope),
    .in_valid   (trimmed_valid),
    .in_marker  (trimmed_marker),
    .in_lpd     (trimmed_lpd),
    .in_spd     (trimmed_spd),
    .in_gain    (trimmed_gain),
    .out_valid  (blend_valid),
    .out_marker (blend_marker),
    .out_hdr    (blend_hdr),
    .busy       (blend_busy),
    .spd_clip   (blend_spd_clip)
  );

  // Output stage
  alr_pixel_out u_pixel_out (
    .clk           (clk_pix),
    .arst_n        (pix_arst_n),
    .in_valid      (blend_valid),
    .in_marker     (blend_marker),
    .in_hdr        (blend_hdr),
    .hdr_out_valid (hdr_out_valid),
    .hdr_out_sof   (hdr_out_sof),
    .hdr_out_eof   (hdr_out_eof),
    .hdr_out_sol   (hdr_out_sol),
    .hdr_out_eol   (hdr_out_eol),
    .hdr_out_data  (hdr_out_data),
    .frame_sent    (pix_frame_sent)
  );

endmodule
