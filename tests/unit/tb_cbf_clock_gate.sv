// ----------------------------------------------------------------
// tb_cbf_clock_gate.sv  Clock gate wrapper testbench
// ----------------------------------------------------------------
module tb_cbf_clock_gate;

  timeunit 1ps;
  timeprecision 1ps;

  // ------------------------------------------------------------
  // Clock and devices
  // ------------------------------------------------------------
  // Clock edges fall on even times and samples on odd times, so that no
  // sample races an edge.
  localparam int HALF_PERIOD = 520;
  localparam int DRIVES = 4;

  logic clk = 1'b0;

  always #HALF_PERIOD clk = ~clk;

  logic               enable;
  logic               test_enable;
  logic [DRIVES-1:0]  gated_clk;

  for (genvar index = 0; index < DRIVES; index++) begin : gates
    cbf_clock_gate #(
      .DRIVE (index + 1)
    ) dut (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (gated_clk[index])
    );
  end

  // ------------------------------------------------------------
  // Checking
  // ------------------------------------------------------------
  string fault;
  int    failures = 0;
  int    passes = 0;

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

  // Expected gate output
  logic enable_at_rise = 1'b0;
  logic checking = 1'b0;
  logic naive_gate;

  always @(posedge clk) begin
    enable_at_rise = enable | test_enable;
  end

  // A plain AND gate, watched instead of the cells under the glitch fault
  assign naive_gate = clk & (enable | test_enable);

  initial begin
    #1;
    forever begin
      if (checking) begin
        for (int index = 0; index < DRIVES; index++) begin
          logic observed;
          observed = (fault == "gate_glitch") ? naive_gate : gated_clk[index];
          check("gate_follows_latched_enable", observed === (clk & enable_at_rise),
                $sformatf("x%0d gated_clk %b at %0t, expected %b", index + 1, observed, $time, clk & enable_at_rise));
        end
      end
      #10;
    end
  end

  // Rising edges per gate
  int edges [DRIVES];

  for (genvar index = 0; index < DRIVES; index++) begin : counters
    always @(posedge gated_clk[index]) begin
      edges[index]++;
    end
  end

  task automatic clear_counts();
    for (int index = 0; index < DRIVES; index++) begin
      edges[index] = 0;
    end
  endtask

  task automatic check_counts(string name, int expected);
    for (int index = 0; index < DRIVES; index++) begin
      check(name, edges[index] == expected,
            $sformatf("x%0d gave %0d rising edges, expected %0d", index + 1, edges[index], expected));
    end
  endtask

  // Inputs change at a random point inside a clock phase, never on an edge.
  task automatic settle_in_phase(bit high_phase);
    if (high_phase) begin
      @(posedge clk);
    end else begin
      @(negedge clk);
    end
    repeat ($urandom_range(50, 2)) #10;
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  localparam int CYCLES = 16;

  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end
    if (fault != "") begin
      $display("NOTE fault injected: %s", fault);
    end

    enable = 1'b0;
    test_enable = 1'b0;
    repeat (2) @(negedge clk);
    #100;
    checking = 1'b1;

    // Enable low
    clear_counts();
    enable = (fault == "gate_enable");
    repeat (CYCLES) @(negedge clk);
    #100;
    check_counts("gate_off_when_disabled", 0);

    // Enable high
    enable = (fault != "gate_on_when_enabled");
    clear_counts();
    repeat (CYCLES) @(negedge clk);
    #100;
    check_counts("gate_on_when_enabled", CYCLES);

    // Test enable alone
    enable = 1'b0;
    test_enable = (fault != "gate_test_enable");
    clear_counts();
    repeat (CYCLES) @(negedge clk);
    #100;
    check_counts("gate_on_in_test", CYCLES);
    test_enable = 1'b0;

    // Enable toggles in both phases
    for (int step = 0; step < 400; step++) begin
      settle_in_phase(1'($urandom_range(1)));
      if ($urandom_range(3) == 0) begin
        test_enable = ~test_enable;
      end else begin
        enable = ~enable;
      end
    end
    repeat (2) @(negedge clk);

    $display("checks passed %0d, failed %0d", passes, failures);
    if (failures == 0 && passes > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
