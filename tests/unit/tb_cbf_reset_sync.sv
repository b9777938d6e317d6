// ----------------------------------------------------------------
// tb_cbf_reset_sync.sv  Reset synchronizer and sync testbench
// ----------------------------------------------------------------
module tb_cbf_reset_sync;

  timeunit 1ps;
  timeprecision 1ps;

  // ------------------------------------------------------------
  // Clocks and devices
  // ------------------------------------------------------------
  // Clock edges fall on even times and asynchronous inputs change on odd
  // times, so that no input change ties with an edge of the other clock.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  int   hclk_phase;

  always #520 clk = ~clk;

  initial begin
    hclk_phase = $urandom_range(1200, 1);
    repeat (hclk_phase) #2;
    forever #1250 hclk = ~hclk;
  end

  logic rst_n;
  logic hresetn;
  logic rst;
  logic hrst;
  logic rst_seen_hclk;
  logic hrst_seen_clk;
  logic both_reset;

  cbf_reset_sync dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rst           (rst),
    .hrst          (hrst),
    .rst_seen_hclk (rst_seen_hclk),
    .hrst_seen_clk (hrst_seen_clk),
    .both_reset    (both_reset)
  );

  logic       sync_clear;
  logic [3:0] sync_in;
  logic [3:0] sync_out;

  cbf_sync #(
    .WIDTH (4)
  ) sync (
    .clk      (clk),
    .clear    (sync_clear),
    .data_in  (sync_in),
    .data_out (sync_out)
  );

  // ------------------------------------------------------------
  // Checking
  // ------------------------------------------------------------
  string fault;
  int    failures = 0;
  int    passes = 0;
  bit    checking = 1'b0;

  // The first three failures of every check are shown.
  int failures_of [string];

  function automatic void check(string name, bit condition, string detail);
    if (condition) begin
      passes++;
    end else begin
      failures++;
      failures_of[name]++;
      if (failures_of[name] <= 3) begin
        $display("CHECK %s FAIL: %s", name, detail);
      end
    end
  endfunction

  function automatic bit faulty(string name);
    return fault == name;
  endfunction

  // Registered outputs only change on a rising clock edge
  logic rst_after_edge;
  logic observed_rst;

  assign observed_rst = faulty("reset_registered") ? ~rst_n : rst;

  always @(posedge clk) begin
    #1;
    rst_after_edge = observed_rst;
  end

  always @(negedge clk) begin
    if (checking) begin
      check("reset_registered", observed_rst === rst_after_edge,
            $sformatf("rst changed between clock edges at %0t", $time));
    end
  end

  // Fabric reset follows hresetn directly
  initial begin
    #2;
    forever begin
      if (checking) begin
        check("fabric_reset_direct", hrst === (faulty("fabric_reset_direct") ? hresetn : ~hresetn),
              $sformatf("hrst %b with hresetn %b at %0t", hrst, hresetn, $time));
      end
      #100;
    end
  end

  // Both resets, one clock edge late
  logic both_before_edge;

  always @(negedge clk) begin
    if (faulty("both_reset")) begin
      both_before_edge = rst | hrst_seen_clk;
    end else begin
      both_before_edge = rst & hrst_seen_clk;
    end
  end

  always @(posedge clk) begin
    #1;
    if (checking) begin
      check("both_reset", both_reset === both_before_edge,
            $sformatf("both_reset %b, expected %b at %0t", both_reset, both_before_edge, $time));
    end
  end

  // Count rising edges of one clock until a watched signal reaches a value
  typedef enum {WATCH_RST, WATCH_RST_SEEN_HCLK, WATCH_HRST_SEEN_CLK} watch_t;

  function automatic logic watched(watch_t watch);
    case (watch)
      WATCH_RST:           return rst;
      WATCH_RST_SEEN_HCLK: return rst_seen_hclk;
      default:             return hrst_seen_clk;
    endcase
  endfunction

  task automatic count_edges(input bit fabric_clock, input watch_t watch, input logic target, output int count);
    count = 0;
    while (watched(watch) !== target && count < 12) begin
      if (fabric_clock) begin
        @(posedge hclk);
      end else begin
        @(posedge clk);
      end
      #1;
      count++;
    end
  endtask

  // ------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------
  task automatic wait_off_edge(bit fabric_clock);
    if (fabric_clock) begin
      @(posedge hclk);
      #201;
    end else begin
      @(posedge clk);
      repeat ($urandom_range(4, 1)) #100;
      #1;
    end
  endtask

  task automatic compute_reset(int low_cycles);
    int count;
    int expected_view;

    wait_off_edge(1'b0);
    rst_n = 1'b0;
    if (faulty("reset_assert_latency")) begin
      #200;
      rst_n = 1'b1;
    end
    count_edges(1'b0, WATCH_RST, 1'b1, count);
    check("reset_assert_latency", count == 3,
          $sformatf("rst rose %0d clk edges after rst_n fell", count));

    expected_view = faulty("reset_view_hclk") ? 3 : 2;
    count_edges(1'b1, WATCH_RST_SEEN_HCLK, rst, count);
    check("reset_view_hclk", count == expected_view,
          $sformatf("rst_seen_hclk followed rst after %0d hclk edges", count));

    repeat (low_cycles) @(posedge clk);
    wait_off_edge(1'b0);
    rst_n = 1'b1;
    if (faulty("reset_release_latency")) begin
      @(posedge clk);
      #300;
      rst_n = 1'b0;
    end
    count_edges(1'b0, WATCH_RST, 1'b0, count);
    check("reset_release_latency", count == 3,
          $sformatf("rst fell %0d clk edges after rst_n rose", count));
    if (faulty("reset_release_latency")) begin
      rst_n = 1'b1;
      repeat (6) @(posedge clk);
    end

    count_edges(1'b1, WATCH_RST_SEEN_HCLK, rst, count);
    check("reset_view_hclk", count == expected_view,
          $sformatf("rst_seen_hclk followed rst after %0d hclk edges", count));
  endtask

  task automatic fabric_reset(int low_cycles);
    int count;
    int expected_view;

    expected_view = faulty("reset_view_clk") ? 3 : 2;
    wait_off_edge(1'b1);
    hresetn = 1'b0;
    count_edges(1'b0, WATCH_HRST_SEEN_CLK, 1'b1, count);
    check("reset_view_clk", count == expected_view,
          $sformatf("hrst_seen_clk rose %0d clk edges after hresetn fell", count));
    repeat (low_cycles) @(posedge hclk);
    wait_off_edge(1'b1);
    hresetn = 1'b1;
    count_edges(1'b0, WATCH_HRST_SEEN_CLK, 1'b0, count);
    check("reset_view_clk", count == expected_view,
          $sformatf("hrst_seen_clk fell %0d clk edges after hresetn rose", count));
  endtask

  task automatic synchronizer_checks();
    int   count;
    logic [3:0] value;

    // Latency
    for (int step = 0; step < 20; step++) begin
      value = 4'($urandom);
      while (value == sync_out) begin
        value = 4'($urandom);
      end
      wait_off_edge(1'b0);
      sync_in = value;
      count = 0;
      while (sync_out !== value && count < 12) begin
        @(posedge clk);
        #1;
        count++;
      end
      check("sync_latency", count == (faulty("sync_latency") ? 3 : 2),
            $sformatf("value %h passed after %0d edges", value, count));
    end

    // Clear empties both stages
    wait_off_edge(1'b0);
    sync_in = 4'hf;
    repeat (3) @(posedge clk);
    wait_off_edge(1'b0);
    sync_clear = !faulty("sync_clear");
    @(posedge clk);
    #1;
    check("sync_clear", sync_out === 4'h0,
          $sformatf("output %h after a clear edge", sync_out));
    wait_off_edge(1'b0);
    sync_clear = 1'b0;
    @(posedge clk);
    #1;
    check("sync_clear", sync_out === 4'h0,
          $sformatf("output %h one edge after the clear, first stage was not cleared", sync_out));
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end
    if (fault != "") begin
      $display("NOTE fault injected: %s", fault);
    end

    rst_n = 1'b0;
    hresetn = 1'b0;
    sync_clear = 1'b1;
    sync_in = '0;
    repeat (20) @(posedge clk);
    @(posedge hclk);
    #201;
    hresetn = 1'b1;
    wait_off_edge(1'b0);
    rst_n = 1'b1;
    sync_clear = 1'b0;
    repeat (20) @(posedge clk);
    checking = 1'b1;

    // Each reset alone, at random lengths and phases
    for (int round = 0; round < 30; round++) begin
      if ($urandom_range(1) == 1) begin
        compute_reset($urandom_range(40, 16));
      end else begin
        fabric_reset($urandom_range(12, 4));
      end
      repeat ($urandom_range(30, 5)) @(posedge clk);
    end

    // Both together, overlapping at random
    for (int round = 0; round < 10; round++) begin
      fork
        compute_reset($urandom_range(40, 16));
        begin
          repeat ($urandom_range(20)) @(posedge clk);
          fabric_reset($urandom_range(12, 4));
        end
      join
      repeat ($urandom_range(30, 5)) @(posedge clk);
    end

    synchronizer_checks();

    $display("checks passed %0d, failed %0d", passes, failures);
    if (failures == 0 && passes > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
