// Word counter and loops of the top, with every input free after a reset.
module tone_alignment
  import pdm_pkg::*;
#(
  parameter int SCAN_FROM = 0
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic [511:0]                 in_data,
  input  logic                         in_valid,
  input  logic signed [7:0]            launch_x_re,
  input  logic signed [7:0]            launch_x_im,
  input  logic signed [7:0]            launch_y_re,
  input  logic signed [7:0]            launch_y_im,
  input  logic                         launch_word_valid,
  input  logic [15:0]                  launch_phase,
  input  logic [15:0]                  cfg_tone_step,
  input  logic [3:0]                   cfg_avg_shift,
  input  logic [3:0]                   cfg_loop_avg_shift,
  input  logic [4:0]                   cfg_mu_shift,
  input  logic [3:0]                   cfg_loop_interval,
  input  logic                         cfg_track_en,
  input  logic                         cmd_start_acquire,
  input  logic                         cmd_override,
  input  logic                         cmd_restart,
  input  logic [10:0]                  cmd_offset,
  output logic signed [COEF_WIDTH-1:0] bundle_tone_im
);

  logic [511:0] word;
  logic         word_valid;
  logic [15:0]  word_index;

  pdm_feeder u_feeder (
    .clk        (clk),
    .rst        (rst),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .word       (word),
    .word_valid (word_valid),
    .word_index (word_index)
  );

  // The bad input forces every clock gate on from cycle SCAN_FROM, as scan_en does in the RTL.
  logic [5:0] cycle = '0;
  logic       scan_en;

  always_ff @(posedge clk) begin
    cycle <= (cycle == 6'd63) ? cycle : cycle + 6'd1;
  end

  assign scan_en = SCAN_FROM != 0 && cycle >= 6'(SCAN_FROM);

  logic signed [COEF_WIDTH-1:0] unused_bundle [9];
  logic [15:0]                  unused_word [2];
  logic [10:0]                  unused_offset;
  logic [4:0]                   unused_flag;

  pdm_loops u_loops (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .word_lane          (word[31:0]),
    .word_valid         (word_valid),
    .word_index         (word_index),
    .launch_x_re        (launch_x_re),
    .launch_x_im        (launch_x_im),
    .launch_y_re        (launch_y_re),
    .launch_y_im        (launch_y_im),
    .launch_word_valid  (launch_word_valid),
    .launch_phase       (launch_phase),
    .cfg_tone_step      (cfg_tone_step),
    .cfg_avg_shift      (cfg_avg_shift),
    .cfg_loop_avg_shift (cfg_loop_avg_shift),
    .cfg_mu_shift       (cfg_mu_shift),
    .cfg_loop_interval  (cfg_loop_interval),
    .cfg_track_en       (cfg_track_en),
    .cmd_start_acquire  (cmd_start_acquire),
    .cmd_override       (cmd_override),
    .cmd_restart        (cmd_restart),
    .cmd_offset         (cmd_offset),
    .offset             (unused_offset),
    .acquiring          (unused_flag[0]),
    .locked             (unused_flag[1]),
    .timeout            (unused_flag[2]),
    .bundle_load        (unused_flag[3]),
    .bundle_c11_re      (unused_bundle[0]),
    .bundle_c11_im      (unused_bundle[1]),
    .bundle_c12_re      (unused_bundle[2]),
    .bundle_c12_im      (unused_bundle[3]),
    .bundle_c21_re      (unused_bundle[4]),
    .bundle_c21_im      (unused_bundle[5]),
    .bundle_c22_re      (unused_bundle[6]),
    .bundle_c22_im      (unused_bundle[7]),
    .bundle_tone_re     (unused_bundle[8]),
    .bundle_tone_im     (bundle_tone_im),
    .status_psi         (unused_word[0]),
    .status_residual    (unused_word[1])
  );

  // The design is reset before use. Any later reset, of any length, is allowed, but for the bad
  // input, which resets once so that only a mix of two vectors can fail it.
  always_comb begin
    if (cycle == '0) begin
      assume (rst);
    end
    if (SCAN_FROM != 0 && cycle != '0) begin
      assume (!rst);
    end
  end

endmodule
