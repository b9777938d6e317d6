// ----------------------------------------------------------------
// cbf_event_crossing.sv  Interrupt events from clk to hclk
// ----------------------------------------------------------------
module cbf_event_crossing (
  input  logic       clk,
  input  logic       rst,
  input  logic       hrst_seen_clk,
  input  logic [3:0] report_events,

  input  logic       hclk,
  input  logic       hrst,
  input  logic       rst_seen_hclk,
  output logic [3:0] irq_events
);

  // ------------------------------------------------------------
  // Compute side (clk)
  // ------------------------------------------------------------
  logic       compute_clear;
  logic [3:0] pending;
  logic       request;
  logic       acknowledge_synced;
  logic       start;
  logic [3:0] hold_events;

  assign compute_clear = rst | hrst_seen_clk;
  assign start         = (|pending) & ~request & ~acknowledge_synced & ~compute_clear;

  // Events are collected while a transfer is busy. Only the compute reset
  // drops them, so events raised during a fabric reset are sent after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else if (start) begin
      pending <= report_events;
    end else begin
      pending <= pending | report_events;
    end
  end

  always_ff @(posedge clk) begin
    if (compute_clear) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_synced) begin
      request <= 1'b0;
    end
  end

  // The hold register has no reset, because the fabric side may still be
  // capturing it when the compute reset arrives.
  always_ff @(posedge clk) begin
    if (start) begin
      hold_events <= pending;
    end
  end

  // ------------------------------------------------------------
  // Fabric side (hclk)
  // ------------------------------------------------------------
  logic       fabric_clear;
  logic       request_synced;
  logic       acknowledge;
  logic       capture;
  logic       capture_delayed;
  logic [3:0] captured_events;

  assign fabric_clear = hrst | rst_seen_hclk;

  cbf_sync #(
    .WIDTH (1)
  ) request_sync (
    .clk      (hclk),
    .clear    (fabric_clear),
    .data_in  (request),
    .data_out (request_synced)
  );

  always_ff @(posedge hclk) begin
    if (fabric_clear) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_synced;
    end
  end

  assign capture = request_synced & ~acknowledge & ~fabric_clear;

  always_ff @(posedge hclk) begin
    if (capture) begin
      captured_events <= hold_events;
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_clear) begin
      capture_delayed <= 1'b0;
    end else begin
      capture_delayed <= capture;
    end
  end

  assign irq_events = captured_events & {4{capture_delayed}};

  cbf_sync #(
    .WIDTH (1)
  ) acknowledge_sync (
    .clk      (clk),
    .clear    (compute_clear),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

endmodule
