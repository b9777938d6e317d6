// ----------------------------------------------------------------
// cbf_register_file_tb.sv  Register file unit testbench
// ----------------------------------------------------------------
module cbf_register_file_tb;

  logic       clk = 1'b0;
  logic [2:0] finished;
  logic [2:0] passed;

  always #1 clk = ~clk;

  cbf_register_file_bench #(
    .SLOTS (2)
  ) slots_2 (
    .clk      (clk),
    .finished (finished[0]),
    .passed   (passed[0])
  );

  cbf_register_file_bench #(
    .SLOTS (3)
  ) slots_3 (
    .clk      (clk),
    .finished (finished[1]),
    .passed   (passed[1])
  );

  cbf_register_file_bench #(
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
