// ----------------------------------------------------------------
// cbf_cordic_pivot.sv  Iterative angle datapath of one pivot pair
// ----------------------------------------------------------------
module cbf_cordic_pivot
  import cbf_pkg::*;
(
  input  logic               clk,
  input  logic        [15:1] valid,
  input  logic        [10:0] in_pp,
  input  logic        [10:0] in_qq,
  input  logic        [23:0] in_pq,
  output logic               skip,
  output logic        [12:0] phase_bits,
  output logic signed [15:0] theta,
  output logic        [10:0] new_pp,
  output logic        [10:0] new_qq
);

  // Cycles count from the input cycle. The cycles of a section are
  // those in which its registers hold results, and valid[r] is set in
  // cycle r of an input.

  localparam int STAGES = ITERATIONS / 2;

  // ----------------------------------------------------------------
  // Arctangent table, pi = 2^15
  // ----------------------------------------------------------------
  localparam logic signed [15:0] ATAN [ITERATIONS] = '{
    16'sd8192, 16'sd4836, 16'sd2555, 16'sd1297, 16'sd651, 16'sd326,
    16'sd163,  16'sd81,   16'sd41,   16'sd20,   16'sd10,  16'sd5
  };

  // ----------------------------------------------------------------
  // Two vectoring iterations of the stage selected one-hot
  // ----------------------------------------------------------------
  typedef struct packed {
    logic        [1:0]  directions;
    logic signed [15:0] x;
    logic signed [15:0] y;
  } step_t;

  // Stage k shifts by 2k, plus offset
  function automatic logic signed [15:0] shift(input logic signed [15:0] value,
                                               input logic [STAGES-1:0] stage,
                                               input int offset);
    logic signed [15:0] shifted;
    shifted = '0;
    for (int k = 0; k < STAGES; k++) begin
      if (stage[k]) begin
        shifted = shifted | (value >>> (2 * k + offset));
      end
    end
    return shifted;
  endfunction

  function automatic step_t vector_step(input logic signed [15:0] x,
                                        input logic signed [15:0] y,
                                        input logic [STAGES-1:0] stage);
    logic               first;
    logic               second;
    logic signed [15:0] x_first;
    logic signed [15:0] y_first;
    logic signed [15:0] x_shifted;
    logic signed [15:0] y_shifted;
    step_t              result;

    first     = !y[15];
    x_first   = first ? x + shift(y, stage, 0) : x - shift(y, stage, 0);
    y_first   = first ? y - shift(x, stage, 0) : y + shift(x, stage, 0);

    // Both candidates of the second iteration are formed beside its
    // decision, which only selects
    second    = !y_first[15];
    x_shifted = shift(x_first, stage, 1);
    y_shifted = shift(y_first, stage, 1);
    result.x  = second ? x_first + y_shifted : x_first - y_shifted;
    result.y  = second ? y_first - x_shifted : y_first + x_shifted;

    result.directions = {second, first};
    return result;
  endfunction

  function automatic logic signed [15:0] accumulate(input logic signed [15:0] angle,
                                                    input logic [1:0] directions,
                                                    input logic [STAGES-1:0] stage);
    logic signed [15:0] clockwise;
    logic signed [15:0] counter;
    clockwise = '0;
    counter   = '0;
    for (int k = 0; k < STAGES; k++) begin
      if (stage[k]) begin
        clockwise = clockwise | (directions[0] ? ATAN[2*k] + ATAN[2*k+1] : ATAN[2*k+1] - ATAN[2*k]);
        counter   = counter | (directions[0] ? ATAN[2*k] - ATAN[2*k+1] : -ATAN[2*k] - ATAN[2*k+1]);
      end
    end
    return directions[1] ? angle + clockwise : angle + counter;
  endfunction

  // ----------------------------------------------------------------
  // Stage selects and loads
  // ----------------------------------------------------------------
  // Every select falls back to its load or first stage while no input
  // needs it. Inputs then never steer the datapath, and the registers
  // take known values in the idle cycles after a reset.
  logic [STAGES-1:0] phase_stage;
  logic [STAGES-1:0] real_stage;
  logic              input_load;
  logic              fold_load;
  logic              scale_phase;

  assign phase_stage = {valid[5:1], ~|valid[5:1]};
  assign real_stage  = {valid[13:9], ~|valid[13:9]};
  assign input_load  = ~|valid[7:1];
  assign fold_load   = ~|valid[15:8];
  assign scale_phase = !valid[14];

  // ----------------------------------------------------------------
  // Datapath registers
  // ----------------------------------------------------------------
  logic signed [15:0] phase_x;
  logic signed [15:0] phase_y;
  logic signed [15:0] real_x;
  logic signed [15:0] real_y;
  logic signed [15:0] scaled;

  // ----------------------------------------------------------------
  // Pivot operands, cycles 1 to 7
  // ----------------------------------------------------------------
  logic               skipped;
  logic               pre_rotation;
  logic        [10:0] held_pp;
  logic        [10:0] held_qq;

  always_ff @(posedge clk) begin
    if (input_load) begin
      skipped      <= in_pq == 24'd0;
      pre_rotation <= in_pq[11];
      held_pp      <= in_pp;
      held_qq      <= in_qq;
    end
  end

  assign skip = skipped;

  // ----------------------------------------------------------------
  // Phase vectoring of a_pq, cycles 1 to 6
  // ----------------------------------------------------------------
  // The quadrant pre-rotation negates both halves of a_pq before the
  // first stage
  logic signed [12:0] start_real;
  logic signed [12:0] start_imaginary;
  logic signed [15:0] phase_x_in;
  logic signed [15:0] phase_y_in;
  logic        [11:0] decided;
  step_t              phase_next;

  assign start_real      = in_pq[11] ? -13'($signed(in_pq[11:0])) : 13'($signed(in_pq[11:0]));
  assign start_imaginary = in_pq[11] ? -13'($signed(in_pq[23:12])) : 13'($signed(in_pq[23:12]));

  assign phase_x_in = phase_stage[0] ? {start_real[12], start_real, 2'b00} : phase_x;
  assign phase_y_in = phase_stage[0] ? {start_imaginary[12], start_imaginary, 2'b00} : phase_y;
  assign phase_next = vector_step(phase_x_in, phase_y_in, phase_stage);

  // Decisions enter at the top, so stage k ends in bits 2k and 2k+1
  always_ff @(posedge clk) begin
    phase_x <= phase_next.x;
    phase_y <= phase_next.y;
    decided <= {phase_next.directions, decided[11:2]};
  end

  assign phase_bits = {pre_rotation, decided};

  // ----------------------------------------------------------------
  // Gain correction, cycles 7 and 15
  // ----------------------------------------------------------------
  // One scaler serves both corrections: the modulus of a_pq, which
  // scaled holds in cycle 7, and the radius, which it holds in cycle 15.
  // The modulus of a 12-bit a_pq never exceeds 11585, so it is kept
  // in 14 bits and 2 * modulus fits the 16-bit y.
  logic signed [15:0] scaled_next;
  logic        [13:0] modulus;

  cbf_cordic_scale #(
    .CONSTANT (int'(KC_INVERSE)),
    .SHIFT    (14)
  ) gain_scale (
    .value  (scale_phase ? phase_x : real_x),
    .scaled (scaled_next)
  );

  always_ff @(posedge clk) begin
    scaled <= scaled_next;
  end

  assign modulus = scaled[13:0];

  // ----------------------------------------------------------------
  // Fold into the right half-plane, cycle 8
  // ----------------------------------------------------------------
  logic signed [12:0] difference;
  logic signed [12:0] difference_negated;
  logic signed [15:0] doubled;
  logic               fold_next;
  logic signed [15:0] real_x_folded;
  logic signed [15:0] real_y_folded;

  assign difference         = $signed({2'b00, held_pp}) - $signed({2'b00, held_qq});
  assign difference_negated = $signed({2'b00, held_qq}) - $signed({2'b00, held_pp});
  assign fold_next          = difference[12];
  assign doubled            = {1'b0, modulus, 1'b0};
  assign real_x_folded      = {1'b0, fold_next ? difference_negated : difference, 2'b00};
  assign real_y_folded      = fold_next ? -doubled : doubled;

  logic        fold;
  logic        fold_skipped;
  logic [10:0] fold_pp;
  logic [10:0] fold_qq;

  always_ff @(posedge clk) begin
    if (fold_load) begin
      fold         <= fold_next;
      fold_skipped <= skipped;
      fold_pp      <= held_pp;
      fold_qq      <= held_qq;
    end
  end

  // ----------------------------------------------------------------
  // Real vectoring, cycles 9 to 14
  // ----------------------------------------------------------------
  logic signed [15:0] real_angle;
  logic signed [15:0] real_angle_in;
  step_t              real_next;

  assign real_angle_in = real_stage[0] ? 16'sd0 : real_angle;
  assign real_next     = vector_step(real_x, real_y, real_stage);

  always_ff @(posedge clk) begin
    real_x     <= fold_load ? real_x_folded : real_next.x;
    real_y     <= fold_load ? real_y_folded : real_next.y;
    real_angle <= accumulate(real_angle_in, real_next.directions, real_stage);
  end

  // theta is half the accumulated angle
  assign theta = {real_angle[15], real_angle[15:1]};

  // ----------------------------------------------------------------
  // New diagonals, cycle 16
  // ----------------------------------------------------------------
  logic signed [17:0] total;
  logic signed [17:0] larger;
  logic signed [17:0] smaller;

  assign total   = $signed({5'b00000, fold_pp, 2'b00}) + $signed({5'b00000, fold_qq, 2'b00});
  assign larger  = total + 18'(scaled);
  assign smaller = total - 18'(scaled);

  function automatic logic [10:0] saturate(input logic signed [17:0] value);
    if (value[17]) begin
      return 11'd0;
    end
    if (value[16:14] != 3'b000) begin
      return 11'd2047;
    end
    return value[13:3];
  endfunction

  always_ff @(posedge clk) begin
    if (fold_skipped) begin
      new_pp <= fold_pp;
      new_qq <= fold_qq;
    end else if (fold) begin
      new_pp <= saturate(smaller);
      new_qq <= saturate(larger);
    end else begin
      new_pp <= saturate(larger);
      new_qq <= saturate(smaller);
    end
  end

endmodule
