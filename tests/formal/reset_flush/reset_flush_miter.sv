// The loops and their mutant with the update pipeline reset stuck at 0, through a reset and the cycles after it.
module reset_flush_miter
  import pdm_pkg::*;
#(
  parameter int RESET_EDGES = 22,
  parameter int WINDOW_EDGES = 12,
  parameter int REASSERT_STEP = 0
) (
  input  logic                  clk,
  input  logic [511:0]          in_data,
  input  logic                  in_valid,
  input  logic signed [7:0]     launch_x_re,
  input  logic signed [7:0]     launch_x_im,
  input  logic signed [7:0]     launch_y_re,
  input  logic signed [7:0]     launch_y_im,
  input  logic                  launch_word_valid,
  input  logic [15:0]           launch_phase,
  input  logic [15:0]           cfg_tone_step,
  input  logic [3:0]            cfg_avg_shift,
  input  logic [3:0]            cfg_loop_avg_shift,
  input  logic [4:0]            cfg_mu_shift,
  input  logic [3:0]            cfg_loop_interval,
  input  logic                  cfg_track_en,
  input  logic                  cmd_start_acquire,
  input  logic                  cmd_override,
  input  logic                  cmd_restart,
  input  logic [10:0]           cmd_offset,
  input  logic [15:0]           cfg_drift_limit
);

  localparam int OUTPUT_BITS = 11 + 5 + 10 * COEF_WIDTH + 16 * 2;

  logic rst;

  // WORD COUNTER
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

  // BOTH LOOPS
  logic [OUTPUT_BITS-1:0] original_outputs;
  logic [OUTPUT_BITS-1:0] mutant_outputs;

  pdm_loops u_original (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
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
    .cfg_drift_limit    (cfg_drift_limit),
    .offset             (original_outputs[10:0]),
    .acquiring          (original_outputs[11]),
    .locked             (original_outputs[12]),
    .timeout            (original_outputs[13]),
    .drift              (original_outputs[14]),
    .bundle_load        (original_outputs[15]),
    .bundle_c11_re      (original_outputs[16 + 0 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c11_im      (original_outputs[16 + 1 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c12_re      (original_outputs[16 + 2 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c12_im      (original_outputs[16 + 3 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c21_re      (original_outputs[16 + 4 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c21_im      (original_outputs[16 + 5 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c22_re      (original_outputs[16 + 6 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c22_im      (original_outputs[16 + 7 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_tone_re     (original_outputs[16 + 8 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_tone_im     (original_outputs[16 + 9 * COEF_WIDTH +: COEF_WIDTH]),
    .status_psi         (original_outputs[16 + 10 * COEF_WIDTH +: 16]),
    .status_residual    (original_outputs[32 + 10 * COEF_WIDTH +: 16])
  );

  pdm_loops_mutant u_mutant (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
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
    .cfg_drift_limit    (cfg_drift_limit),
    .offset             (mutant_outputs[10:0]),
    .acquiring          (mutant_outputs[11]),
    .locked             (mutant_outputs[12]),
    .timeout            (mutant_outputs[13]),
    .drift              (mutant_outputs[14]),
    .bundle_load        (mutant_outputs[15]),
    .bundle_c11_re      (mutant_outputs[16 + 0 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c11_im      (mutant_outputs[16 + 1 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c12_re      (mutant_outputs[16 + 2 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c12_im      (mutant_outputs[16 + 3 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c21_re      (mutant_outputs[16 + 4 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c21_im      (mutant_outputs[16 + 5 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c22_re      (mutant_outputs[16 + 6 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c22_im      (mutant_outputs[16 + 7 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_tone_re     (mutant_outputs[16 + 8 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_tone_im     (mutant_outputs[16 + 9 * COEF_WIDTH +: COEF_WIDTH]),
    .status_psi         (mutant_outputs[16 + 10 * COEF_WIDTH +: 16]),
    .status_residual    (mutant_outputs[32 + 10 * COEF_WIDTH +: 16])
  );

  // RESET AND WINDOW
  // Step 0 is one edge into a reset, so the reset goes on for RESET_EDGES - 1 edges, and rst is low
  // for the rest of the run. With REASSERT_STEP set, rst rises again at that step and stays high, as
  // a reset of the minimum length does for longer than the run. The step count sets rst, not an
  // assumption, so the solver sees it as a constant in every step.
  localparam int HELD_EDGES = RESET_EDGES - 1;
  localparam int LAST_STEP = HELD_EDGES + WINDOW_EDGES;

  logic [6:0] step = '0;

  assign rst = step < 7'(HELD_EDGES) || (REASSERT_STEP != 0 && step >= 7'(REASSERT_STEP));

  always_ff @(posedge clk) begin
    if (step != 7'd127) begin
      step <= step + 7'd1;
    end
  end

  // (* keep *) wires are read by prepare.py, which adds the state checks.
  (* keep *) logic reset_edge_before;   // the last edge was a reset edge
  (* keep *) logic window_end;          // WINDOW_EDGES edges without rst after the reset

  logic rst_before = 1'b0;

  always_ff @(posedge clk) begin
    rst_before <= rst;
  end

  assign reset_edge_before = step != '0 && rst_before;
  assign window_end = step == 7'(LAST_STEP) && REASSERT_STEP == 0;

  // OUTPUTS
  always_comb begin
    outputs_equal: assert (original_outputs == mutant_outputs);
  end

endmodule
