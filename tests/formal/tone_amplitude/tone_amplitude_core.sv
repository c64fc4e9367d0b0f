// CORDIC and carrier of the loops with every stage enabled, for a vector that stays put.
module tone_amplitude_core
  import pdm_pkg::*;
#(
  parameter bit FLIP_ANGLE = 1'b0
) (
  input  logic                         clk,
  input  logic signed [18:0]           vector_re,
  input  logic signed [18:0]           vector_im,
  output logic        [15:0]           angle,
  output logic signed [COEF_WIDTH-1:0] tone_im
);

  logic signed [COEF_WIDTH-1:0] unused [9];
  logic                         unused_load;

  pdm_cordic u_cordic (
    .clk       (clk),
    .rst       (1'b0),
    .scan_en   (1'b0),
    .advance   (6'h3f),
    .vector_re (vector_re),
    .vector_im (vector_im),
    .angle     (angle)
  );

  // The bad input turns the carrier the wrong way.
  logic [15:0] carrier_angle;

  assign carrier_angle = FLIP_ANGLE ? -angle : angle;

  pdm_carrier u_carrier (
    .clk            (clk),
    .rst            (1'b0),
    .scan_en        (1'b0),
    .vector_hold    (1'b1),
    .angle_valid    (1'b1),
    .angle          (carrier_angle),
    .vector_re      (vector_re),
    .vector_im      (vector_im),
    .inv_a_re       ('0),
    .inv_a_im       ('0),
    .inv_b_re       ('0),
    .inv_b_im       ('0),
    .bundle_load    (unused_load),
    .bundle_c11_re  (unused[0]),
    .bundle_c11_im  (unused[1]),
    .bundle_c12_re  (unused[2]),
    .bundle_c12_im  (unused[3]),
    .bundle_c21_re  (unused[4]),
    .bundle_c21_im  (unused[5]),
    .bundle_c22_re  (unused[6]),
    .bundle_c22_im  (unused[7]),
    .bundle_tone_re (unused[8]),
    .bundle_tone_im (tone_im)
  );

endmodule
