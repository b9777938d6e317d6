// ----------------------------------------------------------------
// cbf_feedback_cordic.sv  CORDIC pipeline of the feedback unit
// ----------------------------------------------------------------
module cbf_feedback_cordic
  import cbf_pkg::*;
#(
  parameter int TAG_BITS = 16
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                in_valid,
  input  logic [1:0]          in_mode,
  input  logic [15:0]         in_x,
  input  logic [15:0]         in_y,
  input  logic [1:0]          in_slot,
  input  logic [TAG_BITS-1:0] in_tag,

  output logic                out_valid,
  output logic [15:0]         out_x,
  output logic [15:0]         out_y,
  output logic [15:0]         out_angle,
  output logic                out_hold,
  output logic [TAG_BITS-1:0] out_tag,
  output logic                busy
);

  // Operation modes
  localparam logic [1:0] MODE_VECTOR = 2'd0;
  localparam logic [1:0] MODE_PHASE  = 2'd1;
  localparam logic [1:0] MODE_PAIR   = 2'd2;

  localparam int STAGES     = ITERATIONS / 2;
  localparam int DIRECTIONS = 4;
  localparam int LAST       = STAGES + 1;

  // Pipeline registers: 0 input, 1 pre-rotation, 2 to LAST iterations
  logic [LAST:0]                valid;
  logic [LAST:0][1:0]           mode;
  logic [LAST:0][15:0]          x;
  logic [LAST:0][15:0]          y;
  logic [LAST:1][15:0]          z;
  logic [LAST:0][1:0]           slot;
  logic [LAST:0][TAG_BITS-1:0]  tag;
  logic [LAST:1]                pre;
  logic [LAST:1]                zero;

  // Direction slots written by vectorings, read by the rotations behind them
  logic [DIRECTIONS-1:0][ITERATIONS-1:0] slot_direction;
  logic [DIRECTIONS-1:0]                 slot_pre;
  logic [DIRECTIONS-1:0]                 slot_zero;

  logic        input_vector;
  logic        input_pre;
  logic        input_zero;
  logic [15:0] input_x_negated;
  logic [15:0] input_y_negated;

  logic [STAGES-1:0][15:0] stage_x;
  logic [STAGES-1:0][15:0] stage_y;
  logic [STAGES-1:0][15:0] stage_z;
  logic [STAGES-1:0]       stage_vectoring;
  logic [STAGES-1:0][1:0]  stage_direction_in;
  logic [STAGES-1:0][1:0]  stage_direction;

  // Gain correction by 1/Kc, round half up
  function automatic logic [15:0] scale(input logic [15:0] value);
    logic signed [31:0] product;
    product = $signed(value) * $signed({1'b0, KC_INVERSE}) + 32'sd8192;
    return product[29:14];
  endfunction

  // Input register
  always_ff @(posedge clk) begin
    if (rst) begin
      valid[0] <= 1'b0;
    end else begin
      valid[0] <= in_valid;
    end
    mode[0] <= in_mode;
    x[0]    <= in_x;
    y[0]    <= in_y;
    slot[0] <= in_slot;
    tag[0]  <= in_tag;
  end

  // Quadrant pre-rotation and zero test
  always_comb begin
    input_vector    = mode[0] == MODE_VECTOR;
    input_x_negated = -x[0];
    input_y_negated = -y[0];
    if (input_vector) begin
      input_pre  = x[0][15];
      input_zero = (x[0] == 16'd0) && (y[0] == 16'd0);
    end else begin
      // A real pair turns by the directions alone, without its vectoring's pre-rotation
      input_pre  = (mode[0] != MODE_PAIR) && slot_pre[slot[0]];
      input_zero = slot_zero[slot[0]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[1] <= 1'b0;
    end else begin
      valid[1] <= valid[0];
    end
    mode[1] <= mode[0];
    slot[1] <= slot[0];
    tag[1]  <= tag[0];
    pre[1]  <= input_pre;
    zero[1] <= input_zero;
    // Working values stay within 1/Kc of the 16-bit range, so -32768 is never negated here
    x[1]    <= input_pre ? input_x_negated : x[0];
    y[1]    <= input_pre ? input_y_negated : y[0];
    z[1]    <= 16'd0;
  end

  // Each stage of a vectoring writes its own two direction bits into the slot
  always_ff @(posedge clk) begin
    if (valid[0] && input_vector) begin
      slot_pre[slot[0]]  <= input_pre;
      slot_zero[slot[0]] <= input_zero;
    end
    for (int stage = 0; stage < STAGES; stage++) begin
      if (valid[stage + 1] && mode[stage + 1] == MODE_VECTOR) begin
        slot_direction[slot[stage + 1]][2 * stage +: 2] <= stage_direction[stage];
      end
    end
  end

  // Iteration stages
  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    always_comb begin
      stage_vectoring[stage]    = mode[stage + 1] == MODE_VECTOR;
      stage_direction_in[stage] = slot_direction[slot[stage + 1]][2 * stage +: 2];
    end

    cbf_feedback_cordic_stage #(
      .FIRST (2 * stage)
    ) u_stage (
      .x_in          (x[stage + 1]),
      .y_in          (y[stage + 1]),
      .z_in          (z[stage + 1]),
      .vectoring     (stage_vectoring[stage]),
      .direction_in  (stage_direction_in[stage]),
      .x_out         (stage_x[stage]),
      .y_out         (stage_y[stage]),
      .z_out         (stage_z[stage]),
      .direction_out (stage_direction[stage])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[stage + 2] <= 1'b0;
      end else begin
        valid[stage + 2] <= valid[stage + 1];
      end
      mode[stage + 2] <= mode[stage + 1];
      slot[stage + 2] <= slot[stage + 1];
      tag[stage + 2]  <= tag[stage + 1];
      pre[stage + 2]  <= pre[stage + 1];
      zero[stage + 2] <= zero[stage + 1];
      x[stage + 2]    <= stage_x[stage];
      y[stage + 2]    <= stage_y[stage];
      z[stage + 2]    <= stage_z[stage];
    end
  end

  // Gain correction and angle
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[LAST];
    end
    out_x     <= scale(x[LAST]);
    out_y     <= scale(y[LAST]);
    // a pre-rotated vector adds pi to its angle
    out_angle <= zero[LAST] ? 16'd0 : {z[LAST][15] ^ pre[LAST], z[LAST][14:0]};
    out_hold  <= zero[LAST] && (mode[LAST] != MODE_VECTOR);
    out_tag   <= tag[LAST];
  end

  assign busy = (|valid) || out_valid;

endmodule
