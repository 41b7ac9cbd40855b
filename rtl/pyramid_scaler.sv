// Pyramid scaler top

module pyramid_scaler
  import pyramid_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Ingress
  input  logic [39:0] in_tdata,
  input  logic [4:0]  in_tuser,
  input  logic        in_tlast,
  input  logic        in_tvalid,
  output logic        in_tready,

  // Reference
  input  logic [63:0] ref_tdata,
  input  logic [4:0]  ref_tuser,
  input  logic        ref_tlast,
  input  logic        ref_tvalid,
  output logic        ref_tready,

  // Pyramid
  output logic [39:0] pyr_tdata,
  output logic [5:0]  pyr_tuser,
  output logic [3:0]  pyr_tkeep,
  output logic        pyr_tlast,
  output logic        pyr_tvalid,

  // Rendition 0
  output logic [19:0] ren0_tdata,
  output logic [3:0]  ren0_tuser,
  output logic [1:0]  ren0_tkeep,
  output logic        ren0_tlast,
  output logic        ren0_tvalid,

  // Rendition 1
  output logic [19:0] ren1_tdata,
  output logic [3:0]  ren1_tuser,
  output logic [1:0]  ren1_tkeep,
  output logic        ren1_tlast,
  output logic        ren1_tvalid,

  // Statistics
  output logic [63:0] stat_tdata,
  output logic [1:0]  stat_tuser,
  output logic        stat_tlast,
  output logic        stat_tvalid,

  // Scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Reset copies, one for each unit
  localparam int RESET_INGRESS = 0;
  localparam int RESET_CONFIG = 1;
  localparam int RESET_OCTAVE1 = 2;
  localparam int RESET_OCTAVE2 = 3;
  localparam int RESET_OCTAVE3 = 4;
  localparam int RESET_TRIM0 = 5;
  localparam int RESET_TRIM1 = 6;
  localparam int RESET_VARIANCE = 7;
  localparam int RESET_MOTION = 8;
  localparam int RESET_PYRAMID = 9;
  localparam int RESET_STATS = 10;
  localparam int RESET_COPIES = 11;

  logic [RESET_COPIES-1:0] rst_unit;
  logic                    hold;
  logic                    hold_now;

  reset_pipe #(
    .COPIES (RESET_COPIES)
  ) u_reset (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .rst_unit   (rst_unit),
    .hold       (hold)
  );

  // Clear both tready registers straight from the pin
  assign hold_now = ~core_rst_n | hold;

  // Ingress
  logic        beat_valid;
  logic        beat_virtual;
  logic [39:0] beat_data;
  logic [1:0]  beat_plane;
  logic        beat_first_row;
  logic        beat_last_row;
  logic        beat_row_end;

  logic        cfg_valid;
  logic [3:0]  cfg_opcode;
  logic [11:0] cfg_addr;
  logic [23:0] cfg_data;
  logic        cfg_error;
  logic        readback_busy;

  ingress u_ingress (
    .clk            (core_clk),
    .rst            (rst_unit[RESET_INGRESS]),
    .in_tdata       (in_tdata),
    .in_tuser       (in_tuser),
    .in_tlast       (in_tlast),
    .in_tvalid      (in_tvalid),
    .in_tready      (in_tready),
    .hold_now       (hold_now),
    .readback_busy  (readback_busy),
    .beat_valid     (beat_valid),
    .beat_virtual   (beat_virtual),
    .beat_data      (beat_data),
    .beat_plane     (beat_plane),
    .beat_first_row (beat_first_row),
    .beat_last_row  (beat_last_row),
    .beat_row_end   (beat_row_end),
    .cfg_valid      (cfg_valid),
    .cfg_opcode     (cfg_opcode),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_error      (cfg_error)
  );

  // Configuration
  logic        rb_valid;
  logic [63:0] rb_data;
  logic        rb_last;
  logic        rb_ready;

  logic                               e0_enable;
  logic                               e0_source;
  logic [STEP_BITS-1:0]               e0_step_x;
  logic [STEP_BITS-1:0]               e0_step_y;
  logic [ORIGIN_BITS-1:0]             e0_origin_x_luma;
  logic [ORIGIN_BITS-1:0]             e0_origin_x_chroma;
  logic [ORIGIN_BITS-1:0]             e0_origin_y_luma;
  logic [ORIGIN_BITS-1:0]             e0_origin_y_chroma;
  logic [TRIM_PHASES*6*COEF_BITS-1:0] e0_hcoef;
  logic [TRIM_PHASES*4*COEF_BITS-1:0] e0_vcoef;

  logic                               e1_enable;
  logic                               e1_source;
  logic [STEP_BITS-1:0]               e1_step_x;
  logic [STEP_BITS-1:0]               e1_step_y;
  logic [ORIGIN_BITS-1:0]             e1_origin_x_luma;
  logic [ORIGIN_BITS-1:0]             e1_origin_x_chroma;
  logic [ORIGIN_BITS-1:0]             e1_origin_y_luma;
  logic [ORIGIN_BITS-1:0]             e1_origin_y_chroma;
  logic [TRIM_PHASES*6*COEF_BITS-1:0] e1_hcoef;
  logic [TRIM_PHASES*4*COEF_BITS-1:0] e1_vcoef;

  config_regs u_config (
    .clk                (core_clk),
    .rst                (rst_unit[RESET_CONFIG]),
    .scan_en            (scan_en),
    .cfg_valid          (cfg_valid),
    .cfg_opcode         (cfg_opcode),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .cfg_error          (cfg_error),
    .rb_valid           (rb_valid),
    .rb_data            (rb_data),
    .rb_last            (rb_last),
    .rb_ready           (rb_ready),
    .readback_busy      (readback_busy),
    .e0_enable          (e0_enable),
    .e0_source          (e0_source),
    .e0_step_x          (e0_step_x),
    .e0_step_y          (e0_step_y),
    .e0_origin_x_luma   (e0_origin_x_luma),
    .e0_origin_x_chroma (e0_origin_x_chroma),
    .e0_origin_y_luma   (e0_origin_y_luma),
    .e0_origin_y_chroma (e0_origin_y_chroma),
    .e0_hcoef           (e0_hcoef),
    .e0_vcoef           (e0_vcoef),
    .e1_enable          (e1_enable),
    .e1_source          (e1_source),
    .e1_step_x          (e1_step_x),
    .e1_step_y          (e1_step_y),
    .e1_origin_x_luma   (e1_origin_x_luma),
    .e1_origin_x_chroma (e1_origin_x_chroma),
    .e1_origin_y_luma   (e1_origin_y_luma),
    .e1_origin_y_chroma (e1_origin_y_chroma),
    .e1_hcoef           (e1_hcoef),
    .e1_vcoef           (e1_vcoef)
  );

  // Octave buses
  logic [1:0]               octave1_valid;
  logic [2*SAMPLE_BITS-1:0] octave1_data;
  logic                     octave1_row_start;
  logic                     octave1_row_end;
  logic [1:0]               octave1_plane;
  logic                     octave1_first_row;
  logic                     octave1_last_row;
  logic                     octave1_virtual;

  logic [1:0]               octave2_valid;
  logic [2*SAMPLE_BITS-1:0] octave2_data;
  logic                     octave2_row_start;
  logic                     octave2_row_end;
  logic [1:0]               octave2_plane;
  logic                     octave2_first_row;
  logic                     octave2_last_row;
  logic                     octave2_virtual;

  logic [1:0]               octave3_valid;
  logic [2*SAMPLE_BITS-1:0] octave3_data;
  logic                     octave3_row_start;
  logic                     octave3_row_end;
  logic [1:0]               octave3_plane;
  logic                     octave3_first_row;
  logic                     octave3_last_row;
  logic                     octave3_virtual;

  // Octave cascade
  octave_stage #(
    .LEVEL (1)
  ) u_octave1 (
    .clk             (core_clk),
    .rst             (rst_unit[RESET_OCTAVE1]),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_virtual    (beat_virtual),
    .beat_data       (beat_data),
    .beat_plane      (beat_plane),
    .beat_first_row  (beat_first_row),
    .beat_last_row   (beat_last_row),
    .beat_row_end    (beat_row_end),
    .upper_valid     ('0),
    .upper_data      ('0),
    .upper_row_start (1'b0),
    .upper_row_end   (1'b0),
    .upper_plane     ('0),
    .upper_first_row (1'b0),
    .upper_last_row  (1'b0),
    .upper_virtual   (1'b0),
    .octave_valid     (octave1_valid),
    .octave_data      (octave1_data),
    .octave_row_start (octave1_row_start),
    .octave_row_end   (octave1_row_end),
    .octave_plane     (octave1_plane),
    .octave_first_row (octave1_first_row),
    .octave_last_row  (octave1_last_row),
    .octave_virtual   (octave1_virtual)
  );

  octave_stage #(
    .LEVEL (2)
  ) u_octave2 (
    .clk             (core_clk),
    .rst             (rst_unit[RESET_OCTAVE2]),
    .scan_en         (scan_en),
    .beat_valid      (1'b0),
    .beat_virtual    (1'b0),
    .beat_data       ('0),
    .beat_plane      ('0),
    .beat_first_row  (1'b0),
    .beat_last_row   (1'b0),
    .beat_row_end    (1'b0),
    .upper_valid     (octave1_valid),
    .upper_data      (octave1_data),
    .upper_row_start (octave1_row_start),
    .upper_row_end   (octave1_row_end),
    .upper_plane     (octave1_plane),
    .upper_first_row (octave1_first_row),
    .upper_last_row  (octave1_last_row),
    .upper_virtual   (octave1_virtual),
    .octave_valid     (octave2_valid),
    .octave_data      (octave2_data),
    .octave_row_start (octave2_row_start),
    .octave_row_end   (octave2_row_end),
    .octave_plane     (octave2_plane),
    .octave_first_row (octave2_first_row),
    .octave_last_row  (octave2_last_row),
    .octave_virtual   (octave2_virtual)
  );

  octave_stage #(
    .LEVEL (3)
  ) u_octave3 (
    .clk             (core_clk),
    .rst             (rst_unit[RESET_OCTAVE3]),
    .scan_en         (scan_en),
    .beat_valid      (1'b0),
    .beat_virtual    (1'b0),
    .beat_data       ('0),
    .beat_plane      ('0),
    .beat_first_row  (1'b0),
    .beat_last_row   (1'b0),
    .beat_row_end    (1'b0),
    .upper_valid     (octave2_valid),
    .upper_data      (octave2_data),
    .upper_row_start (octave2_row_start),
    .upper_row_end   (octave2_row_end),
    .upper_plane     (octave2_plane),
    .upper_first_row (octave2_first_row),
    .upper_last_row  (octave2_last_row),
    .upper_virtual   (octave2_virtual),
    .octave_valid     (octave3_valid),
    .octave_data      (octave3_data),
    .octave_row_start (octave3_row_start),
    .octave_row_end   (octave3_row_end),
    .octave_plane     (octave3_plane),
    .octave_first_row (octave3_first_row),
    .octave_last_row  (octave3_last_row),
    .octave_virtual   (octave3_virtual)
  );

  // Trim engines
  trim_engine #(
    .ENGINE (0)
  ) u_trim0 (
    .clk               (core_clk),
    .rst               (rst_unit[RESET_TRIM0]),
    .scan_en           (scan_en),
    .octave1_valid     (octave1_valid),
    .octave1_data      (octave1_data),
    .octave1_row_start (octave1_row_start),
    .octave1_row_end   (octave1_row_end),
    .octave1_plane     (octave1_plane),
    .octave1_first_row (octave1_first_row),
    .octave1_virtual   (octave1_virtual),
    .octave2_valid     (octave2_valid[0]),
    .octave2_data      (octave2_data[SAMPLE_BITS-1:0]),
    .octave2_row_start (octave2_row_start),
    .octave2_row_end   (octave2_row_end),
    .octave2_plane     (octave2_plane),
    .octave2_first_row (octave2_first_row),
    .octave2_virtual   (octave2_virtual),
    .enable            (e0_enable),
    .source            (e0_source),
    .step_x            (e0_step_x),
    .step_y            (e0_step_y),
    .origin_x_luma     (e0_origin_x_luma),
    .origin_x_chroma   (e0_origin_x_chroma),
    .origin_y_luma     (e0_origin_y_luma),
    .origin_y_chroma   (e0_origin_y_chroma),
    .hcoef             (e0_hcoef),
    .vcoef             (e0_vcoef),
    .ren_tdata         (ren0_tdata),
    .ren_tuser         (ren0_tuser),
    .ren_tkeep         (ren0_tkeep),
    .ren_tlast         (ren0_tlast),
    .ren_tvalid        (ren0_tvalid)
  );

  trim_engine #(
    .ENGINE (1)
  ) u_trim1 (
    .clk               (core_clk),
    .rst               (rst_unit[RESET_TRIM1]),
    .scan_en           (scan_en),
    .octave1_valid     (octave1_valid),
    .octave1_data      (octave1_data),
    .octave1_row_start (octave1_row_start),
    .octave1_row_end   (octave1_row_end),
    .octave1_plane     (octave1_plane),
    .octave1_first_row (octave1_first_row),
    .octave1_virtual   (octave1_virtual),
    .octave2_valid     (octave2_valid[0]),
    .octave2_data      (octave2_data[SAMPLE_BITS-1:0]),
    .octave2_row_start (octave2_row_start),
    .octave2_row_end   (octave2_row_end),
    .octave2_plane     (octave2_plane),
    .octave2_first_row (octave2_first_row),
    .octave2_virtual   (octave2_virtual),
    .enable            (e1_enable),
    .source            (e1_source),
    .step_x            (e1_step_x),
    .step_y            (e1_step_y),
    .origin_x_luma     (e1_origin_x_luma),
    .origin_x_chroma   (e1_origin_x_chroma),
    .origin_y_luma     (e1_origin_y_luma),
    .origin_y_chroma   (e1_origin_y_chroma),
    .hcoef             (e1_hcoef),
    .vcoef             (e1_vcoef),
    .ren_tdata         (ren1_tdata),
    .ren_tuser         (ren1_tuser),
    .ren_tkeep         (ren1_tkeep),
    .ren_tlast         (ren1_tlast),
    .ren_tvalid        (ren1_tvalid)
  );

  // Variance
  logic        var_valid;
  logic [63:0] var_data;

  variance_unit u_variance (
    .clk               (core_clk),
    .rst               (rst_unit[RESET_VARIANCE]),
    .scan_en           (scan_en),
    .octave1_valid     (octave1_valid),
    .octave1_data      (octave1_data),
    .octave1_row_start (octave1_row_start),
    .octave1_row_end   (octave1_row_end),
    .octave1_plane     (octave1_plane),
    .octave1_first_row (octave1_first_row),
    .octave1_last_row  (octave1_last_row),
    .octave1_virtual   (octave1_virtual),
    .var_valid         (var_valid),
    .var_data          (var_data)
  );

  // Motion search
  logic        mo_valid;
  logic [63:0] mo_data;

  motion_search u_motion (
    .clk        (core_clk),
    .rst        (rst_unit[RESET_MOTION]),
    .hold_now   (hold_now),
    .scan_en    (scan_en),
    .ref_tdata  (ref_tdata),
    .ref_tuser  (ref_tuser),
    .ref_tlast  (ref_tlast),
    .ref_tvalid (ref_tvalid),
    .ref_tready (ref_tready),
    .mo_valid   (mo_valid),
    .mo_data    (mo_data)
  );

  // Pyramid egress
  pyramid_egress u_pyramid_egress (
    .clk               (core_clk),
    .rst               (rst_unit[RESET_PYRAMID]),
    .octave1_valid     (octave1_valid),
    .octave1_data      (octave1_data),
    .octave1_row_start (octave1_row_start),
    .octave1_row_end   (octave1_row_end),
    .octave1_plane     (octave1_plane),
    .octave1_first_row (octave1_first_row),
    .octave1_last_row  (octave1_last_row),
    .octave1_virtual   (octave1_virtual),
    .octave2_valid     (octave2_valid),
    .octave2_data      (octave2_data),
    .octave2_row_start (octave2_row_start),
    .octave2_row_end   (octave2_row_end),
    .octave2_plane     (octave2_plane),
    .octave2_first_row (octave2_first_row),
    .octave2_last_row  (octave2_last_row),
    .octave2_virtual   (octave2_virtual),
    .octave3_valid     (octave3_valid),
    .octave3_data      (octave3_data),
    .octave3_row_start (octave3_row_start),
    .octave3_row_end   (octave3_row_end),
    .octave3_plane     (octave3_plane),
    .octave3_first_row (octave3_first_row),
    .octave3_last_row  (octave3_last_row),
    .octave3_virtual   (octave3_virtual),
    .pyr_tdata         (pyr_tdata),
    .pyr_tuser         (pyr_tuser),
    .pyr_tkeep         (pyr_tkeep),
    .pyr_tlast         (pyr_tlast),
    .pyr_tvalid        (pyr_tvalid)
  );

  // Statistics egress
  stats_egress u_stats_egress (
    .clk         (core_clk),
    .rst         (rst_unit[RESET_STATS]),
    .var_valid   (var_valid),
    .var_data    (var_data),
    .mo_valid    (mo_valid),
    .mo_data     (mo_data),
    .rb_valid    (rb_valid),
    .rb_data     (rb_data),
    .rb_last     (rb_last),
    .rb_ready    (rb_ready),
    .stat_tdata  (stat_tdata),
    .stat_tuser  (stat_tuser),
    .stat_tlast  (stat_tlast),
    .stat_tvalid (stat_tvalid)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'b0;

endmodule
