// ----------------------------------------------------------------
// cbf_angle_unit.sv  Jacobi angles of two pivot pairs
// ----------------------------------------------------------------
module cbf_angle_unit
  import cbf_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [1:0][23:0] in_pp,
  input  logic [1:0][23:0] in_qq,
  input  logic [1:0][23:0] in_pq,
  output logic             phase_valid,
  output logic [1:0]       skip,
  output logic [1:0][12:0] phase_bits,
  output logic             theta_valid,
  output logic [1:0][15:0] theta,
  output logic             diagonal_valid,
  output logic [1:0][10:0] new_pp,
  output logic [1:0][10:0] new_qq
);

  // Inputs must be at least 9 cycles apart. The diagonals wait in
  // registers from cycle 8 to 15 after their input, and one scaler per
  // pair serves cycles 6 and 14, so inputs 8 apart would collide.
  localparam int INPUT_SPACING = 9;

  // ----------------------------------------------------------------
  // Valid pipeline
  // ----------------------------------------------------------------
  logic [ANGLE_DIAGONAL_LATENCY:1] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[ANGLE_DIAGONAL_LATENCY-1:1], in_valid};
    end
  end

  assign phase_valid    = valid[ANGLE_PHASE_LATENCY];
  assign theta_valid    = valid[ANGLE_THETA_LATENCY];
  assign diagonal_valid = valid[ANGLE_DIAGONAL_LATENCY];

  input_spacing: assert property (
    @(posedge clk) disable iff (rst !== 1'b0) in_valid |-> !(|valid[INPUT_SPACING-1:1])
  ) else $error("angle unit: inputs closer than %0d cycles", INPUT_SPACING);

  // ----------------------------------------------------------------
  // Pivot pairs
  // ----------------------------------------------------------------
  for (genvar pair = 0; pair < 2; pair++) begin : pivot
    cbf_cordic_pivot cordic (
      .clk        (clk),
      .valid      (valid[15:1]),
      .in_pp      (in_pp[pair][10:0]),
      .in_qq      (in_qq[pair][10:0]),
      .in_pq      (in_pq[pair]),
      .skip       (skip[pair]),
      .phase_bits (phase_bits[pair]),
      .theta      (theta[pair]),
      .new_pp     (new_pp[pair]),
      .new_qq     (new_qq[pair])
    );
  end

endmodule
