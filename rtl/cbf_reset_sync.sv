// ----------------------------------------------------------------
// cbf_reset_sync.sv  Reset synchronizers for both clock domains
// ----------------------------------------------------------------
module cbf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,
  output logic rst,
  output logic hrst,
  output logic rst_seen_hclk,
  output logic hrst_seen_clk,
  output logic both_reset
);

  logic rst_n_synced;

  // Compute reset
  cbf_sync #(
    .WIDTH (1)
  ) rst_n_sync (
    .clk      (clk),
    .clear    (1'b0),
    .data_in  (rst_n),
    .data_out (rst_n_synced)
  );

  always_ff @(posedge clk) begin
    rst <= ~rst_n_synced;
  end

  // Fabric reset
  assign hrst = ~hresetn;

  // Each reset seen in the other domain
  cbf_sync #(
    .WIDTH (1)
  ) rst_hclk_sync (
    .clk      (hclk),
    .clear    (1'b0),
    .data_in  (rst),
    .data_out (rst_seen_hclk)
  );

  cbf_sync #(
    .WIDTH (1)
  ) hrst_clk_sync (
    .clk      (clk),
    .clear    (1'b0),
    .data_in  (hrst),
    .data_out (hrst_seen_clk)
  );

  // Both domains in reset
  always_ff @(posedge clk) begin
    both_reset <= rst & hrst_seen_clk;
  end

endmodule
