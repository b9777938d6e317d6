// ----------------------------------------------------------------
// cbf_rotation_lane.sv  Complex rotation lane
// ----------------------------------------------------------------
module cbf_rotation_lane
  import cbf_pkg::*;
#(
  parameter int TAG_BITS = 6
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                in_valid,
  input  logic [23:0]         in_first,
  input  logic [23:0]         in_second,
  input  logic [12:0]         in_phase_bits,
  input  logic                in_conjugate,
  input  logic                in_skip,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [15:0]         theta,
  output logic                out_valid,
  output logic [23:0]         out_first,
  output logic [23:0]         out_second,
  output logic [TAG_BITS-1:0] out_tag
);

  // Register index r holds values r cycles after issue

  // ----------------------------------------------------------------
  // Operation control and bypass copy
  // ----------------------------------------------------------------
  logic                valid      [1:13];
  logic [TAG_BITS-1:0] tag        [1:13];
  logic                skip       [1:13];
  logic [23:0]         raw_first  [1:13];
  logic [23:0]         raw_second [1:13];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int r = 1; r <= 13; r++) begin
        valid[r] <= 1'b0;
      end
    end else begin
      valid[1] <= in_valid;
      for (int r = 2; r <= 13; r++) begin
        valid[r] <= valid[r-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag[1]        <= in_tag;
    skip[1]       <= in_skip;
    raw_first[1]  <= in_first;
    raw_second[1] <= in_second;
    for (int r = 2; r <= 13; r++) begin
      tag[r]        <= tag[r-1];
      skip[r]       <= skip[r-1];
      raw_first[r]  <= raw_first[r-1];
      raw_second[r] <= raw_second[r-1];
    end
  end

  // ----------------------------------------------------------------
  // Issue register: pre-rotation and phase directions
  // ----------------------------------------------------------------
  logic signed [15:0] second_real;
  logic signed [15:0] second_imaginary;

  assign second_real      = {{2{in_second[11]}}, in_second[11:0], 2'b00};
  assign second_imaginary = {{2{in_second[23]}}, in_second[23:12], 2'b00};

  // schedule[r][k] holds the direction pair of phase stage k
  logic signed [15:0] w_real      [1:13];
  logic signed [15:0] w_imaginary [1:13];
  logic        [1:0]  schedule    [1:6][1:6];

  always_ff @(posedge clk) begin
    for (int k = 1; k <= 6; k++) begin
      schedule[1][k] <= in_phase_bits[2*k-2 +: 2] ^ {2{in_conjugate}};
    end
    for (int r = 2; r <= 6; r++) begin
      for (int k = r; k <= 6; k++) begin
        schedule[r][k] <= schedule[r-1][k];
      end
    end
  end

  // ----------------------------------------------------------------
  // Kc scaling of the first word, registers 2 to 7
  // ----------------------------------------------------------------
  logic signed [15:0] u_real           [2:13];
  logic signed [15:0] u_imaginary      [2:13];
  logic signed [15:0] u_real_next;
  logic signed [15:0] u_imaginary_next;

  cbf_cordic_scale #(
    .CONSTANT (int'(KC)),
    .SHIFT    (14)
  ) first_real_scale (
    .value  ({{2{raw_first[1][11]}}, raw_first[1][11:0], 2'b00}),
    .scaled (u_real_next)
  );

  cbf_cordic_scale #(
    .CONSTANT (int'(KC)),
    .SHIFT    (14)
  ) first_imaginary_scale (
    .value  ({{2{raw_first[1][23]}}, raw_first[1][23:12], 2'b00}),
    .scaled (u_imaginary_next)
  );

  // ----------------------------------------------------------------
  // Phase rotation of the second word, registers 2 to 7
  // ----------------------------------------------------------------
  logic signed [15:0] w_real_next      [2:13];
  logic signed [15:0] w_imaginary_next [2:13];

  for (genvar stage = 0; stage < 6; stage++) begin : phase_cordic
    cbf_cordic_rotate_stage #(
      .STAGE (stage)
    ) cordic (
      .directions (schedule[stage+1][stage+1]),
      .x_in       (w_real[stage+1]),
      .y_in       (w_imaginary[stage+1]),
      .x_out      (w_real_next[stage+2]),
      .y_out      (w_imaginary_next[stage+2])
    );
  end

  // ----------------------------------------------------------------
  // Direction bits of theta, registers 7 to 12
  // ----------------------------------------------------------------
  // theta arrives LANE_THETA_DELAY cycles after issue, and each stage
  // here runs one cycle ahead of the real stage that uses its bits.
  logic signed [15:0] residue      [7:11];
  logic signed [15:0] residue_next [7:12];
  logic        [1:0]  rotation      [7:12];
  logic        [1:0]  rotation_next [7:12];

  for (genvar stage = 0; stage < 6; stage++) begin : direction
    logic signed [15:0] angle_in;

    if (stage == 0) begin : head
      assign angle_in = theta;
    end else begin : body
      assign angle_in = residue[stage+6];
    end

    cbf_cordic_direction_stage #(
      .STAGE (stage)
    ) generator (
      .angle_in   (angle_in),
      .directions (rotation_next[stage+7]),
      .angle_out  (residue_next[stage+7])
    );
  end

  always_ff @(posedge clk) begin
    for (int r = 7; r <= 12; r++) begin
      rotation[r] <= rotation_next[r];
    end
    for (int r = 7; r <= 11; r++) begin
      residue[r] <= residue_next[r];
    end
  end

  // ----------------------------------------------------------------
  // Real rotation of both components, registers 8 to 13
  // ----------------------------------------------------------------
  logic signed [15:0] u_real_rotated      [8:13];
  logic signed [15:0] u_imaginary_rotated [8:13];

  for (genvar stage = 0; stage < 6; stage++) begin : real_cordic
    cbf_cordic_rotate_stage #(
      .STAGE (stage)
    ) real_part (
      .directions (rotation[stage+7]),
      .x_in       (u_real[stage+7]),
      .y_in       (w_real[stage+7]),
      .x_out      (u_real_rotated[stage+8]),
      .y_out      (w_real_next[stage+8])
    );

    cbf_cordic_rotate_stage #(
      .STAGE (stage)
    ) imaginary_part (
      .directions (rotation[stage+7]),
      .x_in       (u_imaginary[stage+7]),
      .y_in       (w_imaginary[stage+7]),
      .x_out      (u_imaginary_rotated[stage+8]),
      .y_out      (w_imaginary_next[stage+8])
    );
  end

  // ----------------------------------------------------------------
  // Data registers
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    w_real[1]      <= in_phase_bits[12] ? -second_real : second_real;
    w_imaginary[1] <= in_phase_bits[12] ? -second_imaginary : second_imaginary;
    for (int r = 2; r <= 13; r++) begin
      w_real[r]      <= w_real_next[r];
      w_imaginary[r] <= w_imaginary_next[r];
    end
  end

  always_ff @(posedge clk) begin
    u_real[2]      <= u_real_next;
    u_imaginary[2] <= u_imaginary_next;
    for (int r = 3; r <= 7; r++) begin
      u_real[r]      <= u_real[r-1];
      u_imaginary[r] <= u_imaginary[r-1];
    end
    for (int r = 8; r <= 13; r++) begin
      u_real[r]      <= u_real_rotated[r];
      u_imaginary[r] <= u_imaginary_rotated[r];
    end
  end

  // ----------------------------------------------------------------
  // Gain correction by 1/Kc^2 and saturation, register 14
  // ----------------------------------------------------------------
  logic signed [15:0] rotated   [4];
  logic signed [13:0] corrected [4];
  logic        [11:0] limited   [4];

  assign rotated[0] = u_real[13];
  assign rotated[1] = u_imaginary[13];
  assign rotated[2] = w_real[13];
  assign rotated[3] = w_imaginary[13];

  for (genvar component = 0; component < 4; component++) begin : gain
    cbf_cordic_scale #(
      .OUTPUT_BITS (14),
      .CONSTANT    (int'(KC_INVERSE_SQUARED)),
      .SHIFT       (16)
    ) correction (
      .value  (rotated[component]),
      .scaled (corrected[component])
    );

    always_comb begin
      if (corrected[component][13:11] == 3'b000 || corrected[component][13:11] == 3'b111) begin
        limited[component] = corrected[component][11:0];
      end else if (corrected[component][13]) begin
        limited[component] = 12'h800;
      end else begin
        limited[component] = 12'h7FF;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[13];
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= tag[13];
    if (skip[13]) begin
      out_first  <= raw_first[13];
      out_second <= raw_second[13];
    end else begin
      out_first  <= {limited[1], limited[0]};
      out_second <= {limited[3], limited[2]};
    end
  end

endmodule
