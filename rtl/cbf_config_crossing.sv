// ----------------------------------------------------------------
// cbf_config_crossing.sv  Configuration transfer from hclk to clk
// ----------------------------------------------------------------
module cbf_config_crossing (
  input  logic       hclk,
  input  logic       hrst,
  input  logic       rst_seen_hclk,
  input  logic [1:0] config_codebook,
  input  logic [9:0] config_offset,
  input  logic       config_write,
  output logic       config_pending,

  input  logic       clk,
  input  logic       rst,
  input  logic       hrst_seen_clk,
  output logic [1:0] cfg_codebook,
  output logic [9:0] cfg_offset,
  output logic       cfg_valid
);

  // ------------------------------------------------------------
  // Fabric side (hclk)
  // ------------------------------------------------------------
  logic       fabric_clear;
  logic       resend;
  logic       request;
  logic       acknowledge_synced;
  logic       start;
  logic [1:0] hold_codebook;
  logic [9:0] hold_offset;

  assign fabric_clear = hrst | rst_seen_hclk;
  assign start        = resend & ~request & ~acknowledge_synced & ~fabric_clear;

  // A reset of either domain marks the staging copy for sending again.
  always_ff @(posedge hclk) begin
    if (fabric_clear) begin
      resend  <= 1'b1;
      request <= 1'b0;
    end else begin
      resend <= config_write | (resend & ~start);
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_synced) begin
        request <= 1'b0;
      end
    end
  end

  // The hold register has no reset, because the compute side may still
  // be capturing it when the fabric reset arrives.
  always_ff @(posedge hclk) begin
    if (start) begin
      hold_codebook <= config_codebook;
      hold_offset   <= config_offset;
    end
  end

  assign config_pending = resend | request | acknowledge_synced;

  // ------------------------------------------------------------
  // Compute side (clk)
  // ------------------------------------------------------------
  logic compute_clear;
  logic request_synced;
  logic acknowledge;
  logic capture;

  assign compute_clear = rst | hrst_seen_clk;

  cbf_sync #(
    .WIDTH (1)
  ) request_sync (
    .clk      (clk),
    .clear    (compute_clear),
    .data_in  (request),
    .data_out (request_synced)
  );

  always_ff @(posedge clk) begin
    if (compute_clear) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  assign capture = request_synced & ~acknowledge & ~compute_clear;

  // A fabric reset alone also stops the stream until the cleared staging
  // copy arrives, so that the configuration in use is the one software reads.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid    <= 1'b0;
      cfg_codebook <= '0;
      cfg_offset   <= '0;
    end else if (hrst_seen_clk) begin
      cfg_valid    <= 1'b0;
    end else if (capture) begin
      cfg_valid    <= 1'b1;
      cfg_codebook <= hold_codebook;
      cfg_offset   <= hold_offset;
    end
  end

  cbf_sync #(
    .WIDTH (1)
  ) acknowledge_sync (
    .clk      (hclk),
    .clear    (fabric_clear),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

endmodule
