// ----------------------------------------------------------------
// cbf_cordic_direction_stage.sv  Direction bits of a rotation angle
// ----------------------------------------------------------------
module cbf_cordic_direction_stage #(
  parameter int STAGE = 0
) (
  input  logic signed [15:0] angle_in,
  output logic        [1:0]  directions,
  output logic signed [15:0] angle_out
);

  // ----------------------------------------------------------------
  // Arctangent table, pi = 2^15
  // ----------------------------------------------------------------
  localparam logic signed [15:0] ATAN [12] = '{
    16'sd8192, 16'sd4836, 16'sd2555, 16'sd1297, 16'sd651, 16'sd326,
    16'sd163,  16'sd81,   16'sd41,   16'sd20,   16'sd10,  16'sd5
  };

  localparam logic signed [15:0] FIRST_ANGLE  = ATAN[2 * STAGE];
  localparam logic signed [15:0] SECOND_ANGLE = ATAN[2 * STAGE + 1];

  logic               first;
  logic               second;
  logic signed [15:0] angle_first;
  logic signed [15:0] angle_clockwise;
  logic signed [15:0] angle_counter;

  // First iteration
  assign first       = !angle_in[15];
  assign angle_first = first ? angle_in - FIRST_ANGLE : angle_in + FIRST_ANGLE;

  // Second iteration, selected by the sign of angle_first
  assign second          = !angle_first[15];
  assign angle_clockwise = angle_in + (first ? -FIRST_ANGLE - SECOND_ANGLE : FIRST_ANGLE - SECOND_ANGLE);
  assign angle_counter   = angle_in + (first ? SECOND_ANGLE - FIRST_ANGLE : FIRST_ANGLE + SECOND_ANGLE);
  assign angle_out       = second ? angle_clockwise : angle_counter;

  assign directions = {second, first};

endmodule
