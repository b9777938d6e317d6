// ----------------------------------------------------------------
// cbf_gram_rounder.sv  Block exponent shift, round half to even
// ----------------------------------------------------------------
module cbf_gram_rounder (
  input  logic               clk,
  input  logic signed [26:0] value,
  input  logic [4:0]         exponent,
  input  logic [16:0]        round_select,
  input  logic [15:0]        sticky_mask,
  output logic [11:0]        mantissa
);

  logic [11:0]        shifted;
  logic [11:0]        quotient;
  logic               round_bit;
  logic               sticky;
  logic               round_up;

  // Shift and remainder bits
  assign shifted = 12'(value >>> exponent);

  always_ff @(posedge clk) begin
    quotient  <= shifted;
    round_bit <= |(value[16:0] & round_select);
    sticky    <= |(value[15:0] & sticky_mask);
  end

  // Ties go to the even quotient
  assign round_up = round_bit & (sticky | quotient[0]);
  assign mantissa = quotient + {11'd0, round_up};

endmodule
