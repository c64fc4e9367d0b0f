// Sweeps the carrier's tone amplitude over the edge of the CORDIC's input square and random vectors.
module tone_sweep_tb;
  import pdm_pkg::*;

  logic clk = 0;
  logic rst = 1;
  logic signed [18:0] vector_re = 0;
  logic signed [18:0] vector_im = 0;
  logic signed [18:0] delayed_re [7];
  logic signed [18:0] delayed_im [7];
  logic [15:0] angle;
  logic signed [COEF_WIDTH-1:0] tone_re, tone_im;
  logic signed [COEF_WIDTH-1:0] unused [8];
  logic unused_load;
  bit flip_angle;
  int tap = 5;
  int largest = -100000;
  longint count = 0;

  always #1 clk = ~clk;

  pdm_cordic u_cordic (
    .clk (clk), .rst (rst), .scan_en (1'b0), .advance (6'h3f),
    .vector_re (vector_re), .vector_im (vector_im), .angle (angle)
  );

  // vx waits for its angle, six edges
  always_ff @(posedge clk) begin
    delayed_re[0] <= vector_re;
    delayed_im[0] <= vector_im;
    for (int k = 1; k < 7; k++) begin
      delayed_re[k] <= delayed_re[k-1];
      delayed_im[k] <= delayed_im[k-1];
    end
  end

  pdm_carrier u_carrier (
    .clk (clk), .rst (rst), .scan_en (1'b0),
    .vector_hold (1'b1), .angle_valid (1'b1),
    .angle (flip_angle ? -angle : angle),
    .vector_re (delayed_re[tap]), .vector_im (delayed_im[tap]),
    .inv_a_re ('0), .inv_a_im ('0), .inv_b_re ('0), .inv_b_im ('0),
    .bundle_load (unused_load),
    .bundle_c11_re (unused[0]), .bundle_c11_im (unused[1]), .bundle_c12_re (unused[2]), .bundle_c12_im (unused[3]),
    .bundle_c21_re (unused[4]), .bundle_c21_im (unused[5]), .bundle_c22_re (unused[6]), .bundle_c22_im (unused[7]),
    .bundle_tone_re (tone_re), .bundle_tone_im (tone_im)
  );

  // every vector on the edge of the 19-bit square, in scrambled order, then random ones
  task automatic drive(int unsigned n_random);
    int unsigned index;
    for (int unsigned i = 0; i < (1 << 21); i++) begin
      index = (i * 32'h9e3779b1) & 32'h1fffff;
      case (index[20:19])
        2'd0: begin vector_re = 19'(index[18:0]); vector_im = 19'sh3ffff; end
        2'd1: begin vector_re = 19'(index[18:0]); vector_im = -19'sh40000; end
        2'd2: begin vector_re = 19'sh3ffff; vector_im = 19'(index[18:0]); end
        default: begin vector_re = -19'sh40000; vector_im = 19'(index[18:0]); end
      endcase
      @(posedge clk);
    end
    for (int unsigned i = 0; i < n_random; i++) begin
      vector_re = 19'($urandom);
      vector_im = 19'($urandom);
      @(posedge clk);
    end
  endtask

  always @(negedge clk) begin
    if (!rst && count > 12) begin
      if (int'(tone_im) > largest) largest = int'(tone_im);
    end
    count++;
  end

  initial begin
    static int unsigned n_random = 4000000;
    flip_angle = $test$plusargs("flip_angle");
    void'($value$plusargs("tap=%d", tap));
    if (flip_angle) n_random = 0;
    repeat (4) @(posedge clk);
    rst = 0;
    drive(n_random);
    repeat (12) @(posedge clk);
    $display("vectors %0d, largest bundle_tone_im %0d (mutated threshold 991)", (1 << 21) + n_random, largest);
    if (largest > 991) $fatal(1, "SWEEP FAIL: a tone amplitude reaches 992..1023");
    $display("SWEEP PASS");
    $finish;
  end
endmodule
