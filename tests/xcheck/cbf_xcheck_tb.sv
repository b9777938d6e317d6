// ----------------------------------------------------------------
// cbf_xcheck_tb.sv  Control outputs known after reset
// ----------------------------------------------------------------
module cbf_xcheck_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_PERIOD   = 1041;
  localparam int HCLK_PERIOD  = 2500;
  localparam int RST_CLK      = 16;
  localparam int RST_HCLK     = 4;
  localparam int HRESET_HCLK  = 4;
  localparam int HRESET_CLK   = 8;
  localparam int WATCH_CYCLES = 400;
  localparam int OUTPUTS      = 6;

  // ------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------
  // hclk starts at a phase drawn from the seed, so that runs with other
  // seeds meet the clk edges at other offsets.
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always begin
    #(CLK_PERIOD / 2) clk = 1'b1;
    #(CLK_PERIOD - CLK_PERIOD / 2) clk = 1'b0;
  end

  initial begin
    #($urandom_range(HCLK_PERIOD - 1, 1));
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // ------------------------------------------------------------
  // Design
  // ------------------------------------------------------------
  // Handshake and select inputs are idle, data inputs stay unknown, and
  // so do both resets until they are asserted.
  logic rst_n   = 1'bx;
  logic hresetn = 1'bx;

  logic s_axis_tready;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic irq;

  cbf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  ('x),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (1'bx),
    .m_axis_tdata  (),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tlast  (m_axis_tlast),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('x),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'bx),
    .ahb_hsize     ('x),
    .ahb_hwdata    ('x),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      ()
  );

  // ------------------------------------------------------------
  // Resets at their minimum length
  // ------------------------------------------------------------
  // +reset_percent scales both lengths, and 0 leaves the resets off.
  int  reset_percent = 100;
  int  rst_low;
  int  hreset_edges;
  bit  watching = 1'b0;

  initial begin
    void'($value$plusargs("reset_percent=%d", reset_percent));
    rst_low = (RST_CLK * CLK_PERIOD > RST_HCLK * HCLK_PERIOD) ? RST_CLK * CLK_PERIOD : RST_HCLK * HCLK_PERIOD;
    rst_low = rst_low * reset_percent / 100;
    hreset_edges = (HRESET_HCLK * HCLK_PERIOD > HRESET_CLK * CLK_PERIOD) ? HRESET_HCLK
                 : (HRESET_CLK * CLK_PERIOD + HCLK_PERIOD - 1) / HCLK_PERIOD;
    hreset_edges = hreset_edges * reset_percent / 100;
    $display("xcheck: rst_n low for %0d ps, hresetn low for %0d hclk edges", rst_low, hreset_edges);

    // Unknown start
    repeat (4) @(posedge clk);

    // hresetn moves just after an hclk edge, rst_n at the same time
    @(posedge hclk);
    #1;
    fork
      begin
        if (hreset_edges > 0) begin
          hresetn = 1'b0;
          repeat (hreset_edges) @(posedge hclk);
          #1;
        end
        hresetn = 1'b1;
      end
      begin
        if (rst_low > 0) begin
          rst_n = 1'b0;
          #(rst_low);
        end
        rst_n = 1'b1;
      end
    join

    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk);
    watching = 1'b0;
    report();
    $finish;
  end

  // ------------------------------------------------------------
  // Unknown outputs
  // ------------------------------------------------------------
  // Outputs are sampled midway between the edges of both clocks.
  string names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast",
                             "ahb_hreadyout", "ahb_hresp", "irq"};
  int    samples = 0;
  int    unknown [OUTPUTS];
  time   first_unknown [OUTPUTS];

  function automatic void sample();
    logic [OUTPUTS-1:0] values;

    values = {irq, ahb_hresp, ahb_hreadyout, m_axis_tlast, m_axis_tvalid, s_axis_tready};
    samples++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(values[index])) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = $time;
        end
        unknown[index]++;
      end
    end
  endfunction

  always @(negedge clk) begin
    if (watching) begin
      sample();
    end
  end

  always @(negedge hclk) begin
    if (watching) begin
      sample();
    end
  end

  // Verdict
  function automatic void report();
    int passed = 0;
    int failed = 0;

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] == 0 && samples > 0) begin
        passed++;
        $display("xcheck: %s pass, known in all %0d samples after reset", names[index], samples);
      end else begin
        failed++;
        $display("xcheck: %s FAIL, unknown in %0d of %0d samples, first at %0t ps",
                 names[index], unknown[index], samples, first_unknown[index]);
      end
    end
    $display("xcheck: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("xcheck: %0d control outputs unknown after reset", failed);
    end
  endfunction

endmodule
