// ----------------------------------------------------------------
// cbf_rotation_lane_tb.sv  Rotation lane against the reference model
// ----------------------------------------------------------------
module cbf_rotation_lane_tb;
  import cbf_pkg::*;

  localparam int MAX_VECTORS = 65536;
  localparam int MAX_CYCLES  = 4 * MAX_VECTORS;
  localparam int REPORTED    = 10;
  localparam int TAG_BITS    = 16;

  typedef struct packed {
    logic [23:0] first;
    logic [23:0] second;
    logic [12:0] phase_bits;
    logic        conjugate;
    logic        skip;
    logic [15:0] theta;
    logic [23:0] out_first;
    logic [23:0] out_second;
  } vector_t;

  vector_t vectors [MAX_VECTORS];
  int      vector_count;
  int      issued [MAX_CYCLES];
  int      checked;
  int      mismatches;
  int      next;

  logic                clk;
  logic                rst;
  logic                in_valid;
  logic [23:0]         in_first;
  logic [23:0]         in_second;
  logic [12:0]         in_phase_bits;
  logic                in_conjugate;
  logic                in_skip;
  logic [TAG_BITS-1:0] in_tag;
  logic [15:0]         theta;
  logic                out_valid;
  logic [23:0]         out_first;
  logic [23:0]         out_second;
  logic [TAG_BITS-1:0] out_tag;

  cbf_rotation_lane #(
    .TAG_BITS (TAG_BITS)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_second     (in_second),
    .in_phase_bits (in_phase_bits),
    .in_conjugate  (in_conjugate),
    .in_skip       (in_skip),
    .in_tag        (in_tag),
    .theta         (theta),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_second    (out_second),
    .out_tag       (out_tag)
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
    logic [23:0] first;
    logic [23:0] second;
    logic [12:0] bits;
    logic        conjugate;
    logic        skipped;
    logic [15:0] angle;
    logic [23:0] expected_first;
    logic [23:0] expected_second;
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
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h", first, second, bits, conjugate,
                       skipped, angle, expected_first, expected_second);
      if (fields != 8 || vector_count == MAX_VECTORS) begin
        $display("unreadable vector line: %s", line);
        $display("UNIT FAIL");
        $finish;
      end
      vectors[vector_count].first      = first;
      vectors[vector_count].second     = second;
      vectors[vector_count].phase_bits = bits;
      vectors[vector_count].conjugate  = conjugate;
      vectors[vector_count].skip       = skipped;
      vectors[vector_count].theta      = angle;
      vectors[vector_count].out_first  = expected_first;
      vectors[vector_count].out_second = expected_second;
      vector_count++;
    end
    $fclose(handle);
  endtask

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------
  task automatic fail(input string what, input int index, input logic [31:0] seen,
                      input logic [31:0] expected);
    mismatches++;
    if (mismatches <= REPORTED) begin
      $display("mismatch: vector %0d %s: got %h, expected %h", index, what, seen, expected);
    end
  endtask

  // Outputs of the operation issued LANE_LATENCY cycles ago
  task automatic check(input int cycle);
    int index;
    index = cycle >= LANE_LATENCY ? issued[cycle - LANE_LATENCY] : -1;
    checked++;
    if (out_valid !== (index >= 0)) begin
      fail("out_valid", index, 32'(out_valid), 32'(index >= 0));
    end
    if (index >= 0) begin
      if (out_tag !== TAG_BITS'(index)) begin
        fail("out_tag", index, 32'(out_tag), 32'(TAG_BITS'(index)));
      end
      if (out_first !== vectors[index].out_first) begin
        fail("out_first", index, 32'(out_first), 32'(vectors[index].out_first));
      end
      if (out_second !== vectors[index].out_second) begin
        fail("out_second", index, 32'(out_second), 32'(vectors[index].out_second));
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------
  // Inputs change and outputs are compared on the falling edge. theta
  // follows each operation by LANE_THETA_DELAY cycles. Idle cycles
  // carry random data. Halfway through, a reset drops every operation
  // in flight and the dropped ones are issued again.
  task automatic drive_random();
    in_first      = 24'($urandom());
    in_second     = 24'($urandom());
    in_phase_bits = 13'($urandom());
    in_conjugate  = 1'($urandom());
    in_skip       = 1'($urandom());
    in_tag        = TAG_BITS'($urandom());
  endtask

  task automatic drive_theta(input int cycle);
    int index;
    index = cycle >= LANE_THETA_DELAY ? issued[cycle - LANE_THETA_DELAY] : -1;
    if (index >= 0) begin
      theta = vectors[index].theta;
    end else begin
      theta = 16'($urandom());
    end
  endtask

  task automatic rewind(input int cycle);
    int oldest;
    oldest = -1;
    for (int earlier = cycle - LANE_LATENCY; earlier < cycle; earlier++) begin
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
  int    seed;
  int    cycle;
  int    last_issue;
  int    reset_left;
  bit    reset_done;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit/lane_vectors.txt";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    load(path);

    checked    = 0;
    mismatches = 0;
    next       = 0;
    last_issue = 0;
    reset_left = 0;
    reset_done = 1'b0;
    rst        = 1'b1;
    in_valid   = 1'b1;
    theta      = 16'($urandom());
    drive_random();

    cycle = 0;
    while (cycle < MAX_CYCLES && !(next == vector_count && cycle > last_issue + LANE_LATENCY + 1)) begin
      @(negedge clk);
      check(cycle);
      issued[cycle] = -1;

      // Reset control
      rst = 1'b0;
      if (cycle < 5) begin
        rst = 1'b1;
      end else if (reset_left > 0) begin
        rst = 1'b1;
        reset_left--;
      end else if (!reset_done && next >= vector_count / 2) begin
        rst        = 1'b1;
        reset_left = 2;
        reset_done = 1'b1;
        rewind(cycle);
      end

      // Operation or idle cycle
      if (!rst && next < vector_count && $urandom_range(9) != 0) begin
        in_valid      = 1'b1;
        in_first      = vectors[next].first;
        in_second     = vectors[next].second;
        in_phase_bits = vectors[next].phase_bits;
        in_conjugate  = vectors[next].conjugate;
        in_skip       = vectors[next].skip;
        in_tag        = TAG_BITS'(next);
        issued[cycle] = next;
        last_issue    = cycle;
        next++;
      end else begin
        in_valid = rst;
        drive_random();
      end
      drive_theta(cycle);
      cycle++;
    end

    $display("rotation lane: %0d vectors, %0d checks, %0d mismatches", vector_count, checked, mismatches);
    if (mismatches == 0 && next == vector_count && checked > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
