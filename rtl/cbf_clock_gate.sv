// ----------------------------------------------------------------
// cbf_clock_gate.sv  Integrated clock gate wrapper
// ----------------------------------------------------------------
module cbf_clock_gate #(
  parameter int DRIVE = 2
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Kit cell by drive strength
  if (DRIVE == 1) begin : drive_x1
    ICGx1_ASAP7_75t_R gate (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else if (DRIVE == 2) begin : drive_x2
    ICGx2_ASAP7_75t_R gate (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else if (DRIVE == 3) begin : drive_x3
    ICGx3_ASAP7_75t_R gate (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else if (DRIVE == 4) begin : drive_x4
    ICGx4_ASAP7_75t_R gate (
      .CLK  (clk),
      .ENA  (enable),
      .SE   (test_enable),
      .GCLK (gated_clk)
    );
  end else begin : drive_unsupported
    $error("cbf_clock_gate: DRIVE must be 1 to 4");
  end

endmodule
