// ----------------------------------------------------------------
// cbf_cordic_rotate_stage.sv  Two rotation CORDIC iterations
// ----------------------------------------------------------------
module cbf_cordic_rotate_stage #(
  parameter int STAGE = 0
) (
  input  logic        [1:0]  directions,
  input  logic signed [15:0] x_in,
  input  logic signed [15:0] y_in,
  output logic signed [15:0] x_out,
  output logic signed [15:0] y_out
);

  localparam int FIRST  = 2 * STAGE;
  localparam int SECOND = 2 * STAGE + 1;

  logic signed [15:0] x_first;
  logic signed [15:0] y_first;

  // Direction 1 rotates clockwise
  assign x_first = directions[0] ? x_in + (y_in >>> FIRST) : x_in - (y_in >>> FIRST);
  assign y_first = directions[0] ? y_in - (x_in >>> FIRST) : y_in + (x_in >>> FIRST);

  assign x_out = directions[1] ? x_first + (y_first >>> SECOND) : x_first - (y_first >>> SECOND);
  assign y_out = directions[1] ? y_first - (x_first >>> SECOND) : y_first + (x_first >>> SECOND);

endmodule
