// ----------------------------------------------------------------
// cbf_sram_256x128.sv  Gram buffer SRAM wrapper
// ----------------------------------------------------------------
module cbf_sram_256x128 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // The macro charges clock energy on every edge, so its clock runs only
  // in the cycles that access it. Without an edge the outputs hold the
  // last word read. The strongest gate drives the 25 fF clock pin alone.
  logic sram_clock;

  cbf_clock_gate #(
    .DRIVE (4)
  ) u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (sram_clock)
  );

  // The macro has no write mask, so every write replaces a whole word.
  fakeram_256x128 ram (
    .clk     (sram_clock),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
