// ----------------------------------------------------------------
// cbf_gram_lane.sv  Gram products and rotating accumulators
// ----------------------------------------------------------------
module cbf_gram_lane (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_mode,
  input  logic signed [11:0] first_a,
  input  logic signed [11:0] first_b,
  input  logic signed [11:0] second_a,
  input  logic signed [11:0] second_b,
  input  logic               subtract,
  input  logic               accumulate,
  input  logic               restart,
  input  logic               drain,
  output logic signed [26:0] head,
  output logic signed [26:0] tail
);

  logic signed [17:0] first_high;
  logic signed [17:0] first_low;
  logic signed [17:0] second_high;
  logic signed [17:0] second_low;
  logic signed [24:0] first_product;
  logic signed [24:0] second_product;
  logic signed [24:0] term;
  logic signed [26:0] sum;
  logic signed [26:0] running [4];
  logic               running_enable;
  logic               running_clock;

  // Partial products
  // Each 12x12 product is split at bit 6 of b, because a whole
  // multiplier does not fit in one cycle at the slow corner.
  always_ff @(posedge clk) begin
    first_high  <= first_a * $signed(first_b[11:6]);
    first_low   <= first_a * $signed({1'b0, first_b[5:0]});
    second_high <= second_a * $signed(second_b[11:6]);
    second_low  <= second_a * $signed({1'b0, second_b[5:0]});
  end

  // Term of one matrix element
  assign first_product  = (25'(first_high) <<< 6) + 25'(first_low);
  assign second_product = (25'(second_high) <<< 6) + 25'(second_low);

  always_ff @(posedge clk) begin
    if (subtract) begin
      term <= first_product - second_product;
    end else begin
      term <= first_product + second_product;
    end
  end

  // Accumulators
  // The four sums of a beat rotate through one adder, so position 0
  // always holds the sum that the next term belongs to. A drain rotates
  // the finished sums of a group past head, and may share its cycles
  // with the restart of the next group.
  assign sum = (restart ? 27'sd0 : running[0]) + 27'(term);

  assign running_enable = accumulate | drain | rst;

  cbf_clock_gate #(
    .DRIVE (3)
  ) u_running_gate (
    .clk         (clk),
    .enable      (running_enable),
    .test_enable (test_mode),
    .gated_clk   (running_clock)
  );

  always_ff @(posedge running_clock) begin
    running[0] <= running[1];
    running[1] <= running[2];
    running[2] <= running[3];
    running[3] <= sum;
  end

  assign head = running[0];
  assign tail = running[3];

  // The accumulators' gate opens in reset
  running_gate_opens_in_reset: assert property (@(posedge clk)
    rst |-> running_enable);

endmodule
