// ----------------------------------------------------------------
// cbf_cordic_scale.sv  Constant multiply, round half up
// ----------------------------------------------------------------
module cbf_cordic_scale #(
  parameter int INPUT_BITS  = 16,
  parameter int OUTPUT_BITS = 16,
  parameter int CONSTANT    = 1,
  parameter int SHIFT       = 14
) (
  input  logic signed [INPUT_BITS-1:0]  value,
  output logic signed [OUTPUT_BITS-1:0] scaled
);

  // Constants below 2^16 have at most 17 signed digits
  localparam int DIGITS       = 17;
  localparam int PRODUCT_BITS = INPUT_BITS + DIGITS + 1;

  // ----------------------------------------------------------------
  // Canonical signed digits of CONSTANT
  // ----------------------------------------------------------------
  function automatic logic [DIGITS-1:0] digit_mask(input int constant, input bit negative);
    int remainder;
    int digit;
    logic [DIGITS-1:0] mask;
    remainder = constant;
    mask      = '0;
    for (int position = 0; position < DIGITS; position++) begin
      digit = 0;
      if (remainder % 2 != 0) begin
        digit     = 2 - remainder % 4;
        remainder = remainder - digit;
      end
      mask[position] = negative ? (digit < 0) : (digit > 0);
      remainder      = remainder / 2;
    end
    return mask;
  endfunction

  localparam logic [DIGITS-1:0] ADDED      = digit_mask(CONSTANT, 1'b0);
  localparam logic [DIGITS-1:0] SUBTRACTED = digit_mask(CONSTANT, 1'b1);

  // ----------------------------------------------------------------
  // Shift-add tree
  // ----------------------------------------------------------------
  logic signed [PRODUCT_BITS-1:0] extended;
  logic signed [PRODUCT_BITS-1:0] product;

  assign extended = PRODUCT_BITS'(value);

  always_comb begin
    product = PRODUCT_BITS'(1) <<< (SHIFT - 1);
    for (int position = 0; position < DIGITS; position++) begin
      if (ADDED[position]) begin
        product = product + (extended <<< position);
      end
      if (SUBTRACTED[position]) begin
        product = product - (extended <<< position);
      end
    end
  end

  assign scaled = product[SHIFT +: OUTPUT_BITS];

endmodule
