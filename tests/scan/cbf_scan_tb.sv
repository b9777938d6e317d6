// ----------------------------------------------------------------
// cbf_scan_tb.sv  Scan shift through every chain of the netlist
// ----------------------------------------------------------------
module cbf_scan_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int EXTRA  = 256;

  // ------------------------------------------------------------
  // Shift clocks
  // ------------------------------------------------------------
  // Both clocks run at the 10 ns shift period and in phase, because
  // no chain crosses between them.
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #5000 clk = ~clk;
  always #5000 hclk = ~hclk;

  // ------------------------------------------------------------
  // Design
  // ------------------------------------------------------------
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs stay unknown, so that the shift is seen not to
  // depend on them.
  cbf_top dut (
    .clk           (clk),
    .rst_n         (1'bx),
    .hclk          (hclk),
    .hresetn       (1'bx),
    .s_axis_tdata  ('x),
    .s_axis_tvalid (1'bx),
    .s_axis_tready (),
    .s_axis_tlast  (1'bx),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'bx),
    .m_axis_tlast  (),
    .ahb_hsel      (1'bx),
    .ahb_haddr     ('x),
    .ahb_htrans    ('x),
    .ahb_hwrite    (1'bx),
    .ahb_hsize     ('x),
    .ahb_hwdata    ('x),
    .ahb_hready    (1'bx),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .irq           (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------
  // Shift and compare
  // ------------------------------------------------------------
  // Every SDFH flop has only QN, so each flop inverts. A bit shifted in
  // leaves a chain of N flops N edges later, inverted when N is odd.
  // Until then the output holds the unknown start state.
  int length     [CHAINS];
  int longest    = 0;
  bit pattern    [CHAINS][$];
  int compared   [CHAINS];
  int mismatches [CHAINS];
  int early      [CHAINS];
  int passed     = 0;
  int failed     = 0;

  initial begin
    // Chain lengths
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan: no length for chain %0d", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // Shift
    for (int edge_count = 0; edge_count < longest + EXTRA; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;

        value = 1'($urandom);
        pattern[chain].push_back(value);
        scan_in[chain] = value;
      end

      @(posedge clk);
      @(negedge clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        bit expected;

        first = edge_count + 1 - length[chain];
        if (first < 0) begin
          if (first == -1 && !$isunknown(scan_out[chain])) begin
            early[chain]++;
          end
          continue;
        end
        expected = pattern[chain][first] ^ 1'(length[chain] % 2);
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3) begin
            $display("scan: chain %0d bit %0d out %b, expected %b", chain, first, scan_out[chain], expected);
          end
        end
      end
    end

    // Verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit ok;

      ok = mismatches[chain] == 0 && early[chain] == 0 && compared[chain] == longest + EXTRA - length[chain] + 1;
      $display("scan: chain %0d %s, %0d flops, %0d bits compared, %0d wrong, %0d known before the first bit",
               chain, ok ? "pass" : "FAIL", length[chain], compared[chain], mismatches[chain], early[chain]);
      if (ok) begin
        passed++;
      end else begin
        failed++;
      end
    end

    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
