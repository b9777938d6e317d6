// ----------------------------------------------------------------
// cbf_angle_unit_tb.sv  Angle unit against the reference model
// ----------------------------------------------------------------
module cbf_angle_unit_tb;
  import cbf_pkg::*;

  localparam int MAX_VECTORS  = 65536;
  localparam int REPORTED     = 10;
  localparam int RESET_CYCLES = 16;

  typedef struct packed {
    logic [1:0][23:0] pp;
    logic [1:0][23:0] qq;
    logic [1:0][23:0] pq;
    logic [1:0]       skip;
    logic [1:0][12:0] phase_bits;
    logic [1:0][15:0] theta;
    logic [1:0][10:0] new_pp;
    logic [1:0][10:0] new_qq;
  } vector_t;

  vector_t vectors [MAX_VECTORS];
  int      vector_count;
  int      issued [];
  int      checked;
  int      mismatches;
  int      next;

  logic             clk;
  logic             rst;
  logic             in_valid;
  logic [1:0][23:0] in_pp;
  logic [1:0][23:0] in_qq;
  logic [1:0][23:0] in_pq;
  logic             phase_valid;
  logic [1:0]       skip;
  logic [1:0][12:0] phase_bits;
  logic             theta_valid;
  logic [1:0][15:0] theta;
  logic             diagonal_valid;
  logic [1:0][10:0] new_pp;
  logic [1:0][10:0] new_qq;

  cbf_angle_unit dut (
    .clk            (clk),
    .rst            (rst),
    .in_valid       (in_valid),
    .in_pp          (in_pp),
    .in_qq          (in_qq),
    .in_pq          (in_pq),
    .phase_valid    (phase_valid),
    .skip           (skip),
    .phase_bits     (phase_bits),
    .theta_valid    (theta_valid),
    .theta          (theta),
    .diagonal_valid (diagonal_valid),
    .new_pp         (new_pp),
    .new_qq         (new_qq)
  );

  // ----------------------------------------------------------------
  // Clock
  // ----------------------------------------------------------------
  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // ----------------------------------------------------------------
  // Vector file
  // ----------------------------------------------------------------
  task automatic load(input string path);
    int          handle;
    int          fields;
    string       line;
    logic [23:0] pp [2];
    logic [23:0] qq [2];
    logic [23:0] pq [2];
    logic        skipped [2];
    logic [12:0] bits [2];
    logic [15:0] angle [2];
    logic [10:0] diagonal_p [2];
    logic [10:0] diagonal_q [2];
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("cannot open %s", path);
      $display("UNIT FAIL");
      $finish;
    end
    vector_count = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                       pp[0], qq[0], pq[0], pp[1], qq[1], pq[1],
                       skipped[0], bits[0], angle[0], diagonal_p[0], diagonal_q[0],
                       skipped[1], bits[1], angle[1], diagonal_p[1], diagonal_q[1]);
      if (fields != 16 || vector_count == MAX_VECTORS) begin
        $display("unreadable vector line: %s", line);
        $display("UNIT FAIL");
        $finish;
      end
      for (int pair = 0; pair < 2; pair++) begin
        vectors[vector_count].pp[pair]         = pp[pair];
        vectors[vector_count].qq[pair]         = qq[pair];
        vectors[vector_count].pq[pair]         = pq[pair];
        vectors[vector_count].skip[pair]       = skipped[pair];
        vectors[vector_count].phase_bits[pair] = bits[pair];
        vectors[vector_count].theta[pair]      = angle[pair];
        vectors[vector_count].new_pp[pair]     = diagonal_p[pair];
        vectors[vector_count].new_qq[pair]     = diagonal_q[pair];
      end
      vector_count++;
    end
    $fclose(handle);
  endtask

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------
  task automatic fail(input string what, input int index, input int pair,
                      input logic [31:0] seen, input logic [31:0] expected);
    mismatches++;
    if (mismatches <= REPORTED) begin
      $display("mismatch: vector %0d pair %0d %s: got %h, expected %h",
               index, pair, what, seen, expected);
    end
  endtask

  task automatic check_valid(input string what, input logic seen, input int index);
    checked++;
    if (seen !== (index >= 0)) begin
      fail(what, index, 0, 32'(seen), 32'(index >= 0));
    end
  endtask

  // Outputs of the operation issued latency cycles ago
  task automatic check(input int cycle);
    int index;

    index = cycle >= ANGLE_PHASE_LATENCY ? issued[cycle - ANGLE_PHASE_LATENCY] : -1;
    check_valid("phase_valid", phase_valid, index);
    if (index >= 0) begin
      for (int pair = 0; pair < 2; pair++) begin
        checked++;
        if (skip[pair] !== vectors[index].skip[pair]) begin
          fail("skip", index, pair, 32'(skip[pair]), 32'(vectors[index].skip[pair]));
        end
        if (vectors[index].skip[pair]) begin
          if ($isunknown(phase_bits[pair])) begin
            fail("phase_bits unknown", index, pair, 32'(phase_bits[pair]), 32'(0));
          end
        end else if (phase_bits[pair] !== vectors[index].phase_bits[pair]) begin
          fail("phase_bits", index, pair, 32'(phase_bits[pair]), 32'(vectors[index].phase_bits[pair]));
        end
      end
    end

    index = cycle >= ANGLE_THETA_LATENCY ? issued[cycle - ANGLE_THETA_LATENCY] : -1;
    check_valid("theta_valid", theta_valid, index);
    if (index >= 0) begin
      for (int pair = 0; pair < 2; pair++) begin
        checked++;
        if (vectors[index].skip[pair]) begin
          if ($isunknown(theta[pair])) begin
            fail("theta unknown", index, pair, 32'(theta[pair]), 32'(0));
          end
        end else if (theta[pair] !== vectors[index].theta[pair]) begin
          fail("theta", index, pair, 32'(theta[pair]), 32'(vectors[index].theta[pair]));
        end
      end
    end

    index = cycle >= ANGLE_DIAGONAL_LATENCY ? issued[cycle - ANGLE_DIAGONAL_LATENCY] : -1;
    check_valid("diagonal_valid", diagonal_valid, index);
    if (index >= 0) begin
      for (int pair = 0; pair < 2; pair++) begin
        checked++;
        if (new_pp[pair] !== vectors[index].new_pp[pair]) begin
          fail("new_pp", index, pair, 32'(new_pp[pair]), 32'(vectors[index].new_pp[pair]));
        end
        if (new_qq[pair] !== vectors[index].new_qq[pair]) begin
          fail("new_qq", index, pair, 32'(new_qq[pair]), 32'(vectors[index].new_qq[pair]));
        end
      end
    end
  endtask

  // Every output is known in every cycle after the first reset
  task automatic check_known(input int cycle);
    checked++;
    if ($isunknown({phase_valid, skip, phase_bits, theta_valid, theta, diagonal_valid, new_pp, new_qq})) begin
      mismatches++;
      if (mismatches <= REPORTED) begin
        $display("mismatch: cycle %0d: unknown output", cycle);
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------
  // Inputs change and outputs are compared on the falling edge. Inputs
  // are a random 13 to 20 cycles apart, and idle cycles carry random
  // data. +spacing=limit puts them exactly as close as the unit allows,
  // +spacing=below_limit one cycle closer. Halfway through, a reset drops
  // every operation in flight and the dropped ones are issued again.
  task automatic drive_random();
    for (int pair = 0; pair < 2; pair++) begin
      in_pp[pair] = 24'($urandom());
      in_qq[pair] = 24'($urandom());
      in_pq[pair] = 24'($urandom());
    end
  endtask

  task automatic rewind(input int cycle);
    int oldest;
    oldest = -1;
    for (int earlier = cycle - ANGLE_DIAGONAL_LATENCY; earlier < cycle; earlier++) begin
      if (earlier >= 0 && issued[earlier] >= 0) begin
        if (oldest < 0) begin
          oldest = issued[earlier];
        end
        issued[earlier] = -1;
      end
    end
    if (oldest >= 0) begin
      $display("reset at cycle %0d drops vectors %0d to %0d", cycle, oldest, next - 1);
      next = oldest;
    end
  endtask

  string path;
  string spacing;
  int    seed;
  int    min_spacing;
  int    max_spacing;
  int    max_cycles;
  int    cycle;
  int    last_issue;
  int    earliest;
  int    reset_left;
  bit    reset_done;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit/angle_vectors.txt";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("spacing=%s", spacing)) begin
      spacing = "random";
    end
    case (spacing)
      "random": begin
        min_spacing = 13;
        max_spacing = 20;
      end
      "limit": begin
        min_spacing = dut.INPUT_SPACING;
        max_spacing = dut.INPUT_SPACING;
      end
      "below_limit": begin
        min_spacing = dut.INPUT_SPACING - 1;
        max_spacing = dut.INPUT_SPACING - 1;
      end
      default: begin
        $display("unknown spacing %s", spacing);
        $display("UNIT FAIL");
        $finish;
      end
    endcase
    void'($urandom(seed));
    load(path);

    // Room for the operations that the reset issues again
    max_cycles = (vector_count + 4) * max_spacing + RESET_CYCLES + 4 * ANGLE_DIAGONAL_LATENCY;
    issued     = new[max_cycles];

    checked    = 0;
    mismatches = 0;
    next       = 0;
    last_issue = 0;
    earliest   = 0;
    reset_left = 0;
    reset_done = 1'b0;
    rst        = 1'b1;
    in_valid   = 1'b1;
    drive_random();

    cycle = 0;
    while (cycle < max_cycles && !(next == vector_count && cycle > last_issue + ANGLE_DIAGONAL_LATENCY + 1)) begin
      @(negedge clk);
      check(cycle);
      if (cycle >= RESET_CYCLES) begin
        check_known(cycle);
      end
      issued[cycle] = -1;

      // Reset control
      rst = 1'b0;
      if (cycle < RESET_CYCLES) begin
        rst = 1'b1;
      end else if (reset_left > 0) begin
        rst = 1'b1;
        reset_left--;
      end else if (!reset_done && next >= vector_count / 2) begin
        rst        = 1'b1;
        reset_left = 2;
        reset_done = 1'b1;
        earliest   = cycle;
        rewind(cycle);
      end

      // Operation or idle cycle
      if (!rst && next < vector_count && cycle >= earliest) begin
        in_valid      = 1'b1;
        in_pp         = vectors[next].pp;
        in_qq         = vectors[next].qq;
        in_pq         = vectors[next].pq;
        issued[cycle] = next;
        last_issue    = cycle;
        earliest      = cycle + $urandom_range(max_spacing, min_spacing);
        next++;
      end else begin
        in_valid = rst;
        drive_random();
      end
      cycle++;
    end

    $display("angle unit: %0d vectors %0d to %0d cycles apart, %0d checks, %0d mismatches",
             vector_count, min_spacing, max_spacing, checked, mismatches);
    if (mismatches == 0 && next == vector_count && checked > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
