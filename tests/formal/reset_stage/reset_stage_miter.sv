// Original and mutated update pipeline of the loops, side by side after a reset of minimum length.
module reset_stage_miter
  import pdm_pkg::*;
#(
  parameter int RESET_CYCLES = 22,
  parameter int SETTLE_CYCLES = 12
) (
  input  logic                  clk,
  input  logic                  rst,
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
  input  logic [10:0]           cmd_offset
);

  localparam int OUTPUT_BITS = 11 + 4 + 10 * COEF_WIDTH + 16 * 2;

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

  // The test pin of every clock gate is held at 0, as in functional mode.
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
    .offset             (original_outputs[10:0]),
    .acquiring          (original_outputs[11]),
    .locked             (original_outputs[12]),
    .timeout            (original_outputs[13]),
    .bundle_load        (original_outputs[14]),
    .bundle_c11_re      (original_outputs[15 + 0 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c11_im      (original_outputs[15 + 1 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c12_re      (original_outputs[15 + 2 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c12_im      (original_outputs[15 + 3 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c21_re      (original_outputs[15 + 4 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c21_im      (original_outputs[15 + 5 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c22_re      (original_outputs[15 + 6 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c22_im      (original_outputs[15 + 7 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_tone_re     (original_outputs[15 + 8 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_tone_im     (original_outputs[15 + 9 * COEF_WIDTH +: COEF_WIDTH]),
    .status_psi         (original_outputs[15 + 10 * COEF_WIDTH +: 16]),
    .status_residual    (original_outputs[31 + 10 * COEF_WIDTH +: 16])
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
    .offset             (mutant_outputs[10:0]),
    .acquiring          (mutant_outputs[11]),
    .locked             (mutant_outputs[12]),
    .timeout            (mutant_outputs[13]),
    .bundle_load        (mutant_outputs[14]),
    .bundle_c11_re      (mutant_outputs[15 + 0 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c11_im      (mutant_outputs[15 + 1 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c12_re      (mutant_outputs[15 + 2 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c12_im      (mutant_outputs[15 + 3 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c21_re      (mutant_outputs[15 + 4 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c21_im      (mutant_outputs[15 + 5 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c22_re      (mutant_outputs[15 + 6 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_c22_im      (mutant_outputs[15 + 7 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_tone_re     (mutant_outputs[15 + 8 * COEF_WIDTH +: COEF_WIDTH]),
    .bundle_tone_im     (mutant_outputs[15 + 9 * COEF_WIDTH +: COEF_WIDTH]),
    .status_psi         (mutant_outputs[15 + 10 * COEF_WIDTH +: 16]),
    .status_residual    (mutant_outputs[31 + 10 * COEF_WIDTH +: 16])
  );

  // RESET LENGTH
  // Both copies start from one arbitrary state, which stands for any state in mid-traffic. The
  // reset is asserted from the start and every assertion of it lasts RESET_CYCLES edges or more,
  // because rst_n low for the specified 24 cycles of clk leaves the synchronizer as 22 edges or
  // more. SETTLE_CYCLES is how long the first update after a reset takes to reload the pipeline.
  logic       started = 1'b0;
  logic [5:0] reset_count = '0;   // edges with rst in a row, saturating
  logic [5:0] run_count = '0;     // edges without rst since the last reset, saturating

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (rst) begin
      reset_count <= (reset_count == 6'd63) ? reset_count : reset_count + 6'd1;
      run_count <= '0;
    end else begin
      reset_count <= '0;
      run_count <= (run_count >= 6'(SETTLE_CYCLES)) ? run_count : run_count + 6'd1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
    if (reset_count != '0 && reset_count < 6'(RESET_CYCLES)) begin
      assume (rst);
    end
  end

  // OUTPUTS
  always_comb begin
    assert (original_outputs == mutant_outputs);
  end

  // STATE CHECKS
  // The register pairs of the two copies are compared in the netlist, where these are found by name.
  // The mutant's update pipeline is empty nine edges into a reset: one edge for the word counter to
  // reach its reset value and eight to shift the pipeline out.
  localparam int FLUSH_EDGES = 9;

  (* keep *) logic settled;
  (* keep *) logic stage_flushed;

  assign settled = !rst && run_count >= 6'(SETTLE_CYCLES);
  assign stage_flushed = !rst || reset_count >= 6'(FLUSH_EDGES);

  // The word counter restarts with the reset, so it fixes the original's pipeline from then on.
  (* keep *) logic [7:0] expected_stage;
  (* keep *) logic       stage_known;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      expected_stage[k] = !rst && run_count > 6'(k) && ((word_index - 16'(k + 1)) & 16'd3) == 16'd2;
    end
  end

  assign stage_known = !rst || reset_count != '0;

  always_comb begin
    if (!rst && run_count < 6'(SETTLE_CYCLES)) begin
      assert (word_index == 16'hffff + 16'(run_count));
    end
  end

endmodule
