// ----------------------------------------------------------------
// cbf_feedback_cordic_stage.sv  Two CORDIC iterations, feedback unit
// ----------------------------------------------------------------
module cbf_feedback_cordic_stage #(
  parameter int FIRST = 0
) (
  input  logic [15:0] x_in,
  input  logic [15:0] y_in,
  input  logic [15:0] z_in,
  input  logic        vectoring,
  input  logic [1:0]  direction_in,
  output logic [15:0] x_out,
  output logic [15:0] y_out,
  output logic [15:0] z_out,
  output logic [1:0]  direction_out
);

  // Angles of atan(2^-i), pi = 2^15
  function automatic logic [15:0] arctangent(input int iteration);
    case (iteration)
      0:       return 16'd8192;
      1:       return 16'd4836;
      2:       return 16'd2555;
      3:       return 16'd1297;
      4:       return 16'd651;
      5:       return 16'd326;
      6:       return 16'd163;
      7:       return 16'd81;
      8:       return 16'd41;
      9:       return 16'd20;
      10:      return 16'd10;
      11:      return 16'd5;
      default: return 16'd0;
    endcase
  endfunction

  localparam logic [15:0] ANGLE_FIRST  = arctangent(FIRST);
  localparam logic [15:0] ANGLE_SECOND = arctangent(FIRST + 1);

  logic [15:0] x_shifted_first;
  logic [15:0] y_shifted_first;
  logic [15:0] x_middle;
  logic [15:0] y_middle;
  logic [15:0] z_middle;
  logic [15:0] x_shifted_second;
  logic [15:0] y_shifted_second;

  // Direction 1 turns the vector clockwise (y >= 0 when vectoring)
  always_comb begin
    direction_out[0] = vectoring ? ~y_in[15] : direction_in[0];
    x_shifted_first  = $signed(x_in) >>> FIRST;
    y_shifted_first  = $signed(y_in) >>> FIRST;
    x_middle         = direction_out[0] ? x_in + y_shifted_first : x_in - y_shifted_first;
    y_middle         = direction_out[0] ? y_in - x_shifted_first : y_in + x_shifted_first;
    z_middle         = direction_out[0] ? z_in + ANGLE_FIRST : z_in - ANGLE_FIRST;

    direction_out[1] = vectoring ? ~y_middle[15] : direction_in[1];
    x_shifted_second = $signed(x_middle) >>> (FIRST + 1);
    y_shifted_second = $signed(y_middle) >>> (FIRST + 1);
    x_out            = direction_out[1] ? x_middle + y_shifted_second : x_middle - y_shifted_second;
    y_out            = direction_out[1] ? y_middle - x_shifted_second : y_middle + x_shifted_second;
    z_out            = direction_out[1] ? z_middle + ANGLE_SECOND : z_middle - ANGLE_SECOND;
  end

endmodule
