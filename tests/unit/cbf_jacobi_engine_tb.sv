// ----------------------------------------------------------------
// cbf_jacobi_engine_tb.sv  Jacobi engine unit testbench
// ----------------------------------------------------------------
module cbf_jacobi_engine_tb;

  logic       clk = 1'b0;
  logic [2:0] finished;
  logic [2:0] passed;

  always #1 clk = ~clk;

  // One bench for each slot count the integration may choose
  cbf_jacobi_engine_bench #(
    .SLOTS (2)
  ) slots_2 (
    .clk      (clk),
    .finished (finished[0]),
    .passed   (passed[0])
  );

  cbf_jacobi_engine_bench #(
    .SLOTS (3)
  ) slots_3 (
    .clk      (clk),
    .finished (finished[1]),
    .passed   (passed[1])
  );

  cbf_jacobi_engine_bench #(
    .SLOTS (4)
  ) slots_4 (
    .clk      (clk),
    .finished (finished[2]),
    .passed   (passed[2])
  );

  initial begin
    wait (&finished);
    if (&passed) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
