// ----------------------------------------------------------------
// cbf_jacobi_engine_bench.sv  Jacobi engine bench for one slot count
// ----------------------------------------------------------------
module cbf_jacobi_engine_bench
  import cbf_pkg::*;
  import cbf_schedule_pkg::*;
#(
  parameter int SLOTS = 3
) (
  input  logic clk,
  output logic finished,
  output logic passed
);

  localparam int INTERVAL    = (SLOTS == 2) ? 27 : (SLOTS == 3) ? 18 : 13;
  localparam int PERIOD      = SLOTS * INTERVAL;
  localparam int MAX_ENTRIES = 4096;
  localparam int CHECKS      = 11;

  typedef enum int {
    CHECK_EIGENVALUES,
    CHECK_V,
    CHECK_EXPONENT,
    CHECK_CODEBOOK,
    CHECK_OFFSET,
    CHECK_FORMAT,
    CHECK_END_RECORD,
    CHECK_ORDER,
    CHECK_RESERVATION,
    CHECK_THROUGHPUT,
    CHECK_VECTORS
  } check_t;

  string check_names [CHECKS] = '{"eigenvalues", "V", "exponent", "codebook", "offset", "format",
                                  "end_record", "order", "reservation", "throughput", "vectors"};

  // ================================================================
  // Engine
  // ================================================================
  logic         rst = 1'b1;
  logic         record_valid = 1'b0;
  logic [255:0] record_data = '0;
  logic         record_ready;
  logic         rsv_valid;
  logic         rsv_is_end;
  logic         rsv_ready = 1'b0;
  logic         res_valid;
  logic         res_is_end;
  logic [255:0] res_word0;
  logic [255:0] res_word1;
  logic [23:0]  res_end;

  cbf_jacobi_engine #(
    .SLOTS    (SLOTS),
    .INTERVAL (INTERVAL)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (1'b0),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_ready (record_ready),
    .rsv_valid    (rsv_valid),
    .rsv_is_end   (rsv_is_end),
    .rsv_ready    (rsv_ready),
    .res_valid    (res_valid),
    .res_is_end   (res_is_end),
    .res_word0    (res_word0),
    .res_word1    (res_word1),
    .res_end      (res_end)
  );

  // ================================================================
  // Vectors and reporting
  // ================================================================
  logic         entry_end    [MAX_ENTRIES];
  logic [255:0] entry_data   [MAX_ENTRIES];
  logic [255:0] expect_word0 [MAX_ENTRIES];
  logic [255:0] expect_word1 [MAX_ENTRIES];
  int           failures     [CHECKS];
  int           entries;
  int           groups;
  int           stall;
  int           results;
  string        path;

  task automatic fail(check_t check, string message);
    failures[check]++;
    if (failures[check] <= 5) begin
      $display("ERROR: K=%0d %s: result %0d: %s", SLOTS, check_names[check], results, message);
    end
  endtask

  task automatic load_vectors();
    int           file;
    int           status;
    string        kind;
    string        line;
    logic [255:0] record;
    logic [255:0] first;
    logic [255:0] second;

    entries = 0;
    groups  = 0;
    file    = $fopen(path, "r");
    if (file == 0) begin
      fail(CHECK_VECTORS, {"cannot open ", path});
      return;
    end
    while (!$feof(file)) begin
      line   = "";
      status = $fgets(line, file);
      if (line.len() == 0 || line.substr(0, 0) == "#") begin
        continue;
      end
      second = '0;
      if (line.substr(0, 0) == "G") begin
        status = $sscanf(line, "%s %h %h %h", kind, record, first, second);
        if (status != 4) begin
          fail(CHECK_VECTORS, {"unparsed line ", line});
          continue;
        end
        groups++;
      end else if (line.substr(0, 0) == "E") begin
        status = $sscanf(line, "%s %h %h", kind, record, first);
        if (status != 3) begin
          fail(CHECK_VECTORS, {"unparsed line ", line});
          continue;
        end
      end else begin
        fail(CHECK_VECTORS, {"unparsed line ", line});
        continue;
      end
      entry_end[entries]    = line.substr(0, 0) == "E";
      entry_data[entries]   = record;
      expect_word0[entries] = first;
      expect_word1[entries] = second;
      entries++;
    end
    $fclose(file);
  endtask

  // ================================================================
  // Record stream and tile-buffer side
  // ================================================================
  // Every process that meets the engine at a clock edge is an always
  // block with nonblocking updates, so it sees the values of the cycle
  // that the edge ends whatever the simulator's order of processes.
  int   fed;
  int   gap;
  int   reservations;
  longint cycles;
  longint cycle_limit;
  logic reservation_end [$];

  initial begin
    fed          = 0;
    gap          = 0;
    reservations = 0;
    cycles       = 0;
    results      = 0;
    foreach (failures[check]) begin
      failures[check] = 0;
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit/engine/engine.vec";
    end
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    load_vectors();
    cycle_limit = longint'(entries) + 4;
    cycle_limit = cycle_limit * longint'(18 * INTERVAL * (stall != 0 ? 3 : 1)) + longint'(20 * PERIOD);
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    rst    <= cycles < 20;
  end

  // Record source: gaps of up to 40 cycles, and now and then a long one
  // that leaves slots idle
  always @(posedge clk) begin
    int next;
    if (!rst) begin
      next = fed;
      if (record_valid && record_ready) begin
        next = fed + 1;
        fed <= next;
      end
      if (!record_valid || record_ready) begin
        if (next < entries && gap == 0) begin
          record_valid <= 1'b1;
          record_data  <= entry_data[next];
          if (stall != 0 && $urandom_range(3) == 0) begin
            gap <= $urandom_range(40);
          end else if (stall != 0 && $urandom_range(29) == 0) begin
            gap <= $urandom_range(3 * PERIOD);
          end
        end else begin
          record_valid <= 1'b0;
          record_data  <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          gap          <= (gap > 0) ? gap - 1 : 0;
        end
      end
      rsv_ready <= (stall == 0) || ($urandom_range(3) != 0);

      // +unstable_record breaks the stream rule once, during a load
      if ($test$plusargs("unstable_record") && fed == 20 && |dut.sequencer.loading
          && record_valid && !record_ready) begin
        record_data[0] <= !record_data[0];
      end
    end
  end

  // Reservations come before the record leaves the stream
  always @(posedge clk) begin
    if (!rst) begin
      if (rsv_valid && rsv_ready) begin
        // +wrong_reservation files one reservation under the other type
        reservation_end.push_back(rsv_is_end ^ (reservations == 10 && $test$plusargs("wrong_reservation")));
        reservations <= reservations + 1;
        if (!record_valid || rsv_is_end !== entry_data[fed][255]) begin
          fail(CHECK_RESERVATION, $sformatf("record %0d reserved as %s", fed, rsv_is_end ? "end" : "group"));
        end
      end
      if (record_valid && record_ready && reservations <= fed) begin
        fail(CHECK_RESERVATION, $sformatf("record %0d popped without a reservation", fed));
      end
    end
  end

  // ================================================================
  // Result checks
  // ================================================================
  int     group_results;
  longint first_group_cycle;
  longint last_group_cycle;
  longint completion [$];

  task automatic check_group(int index);
    logic [255:0] mask;
    check_t       field_check [6];
    int           low         [6];
    int           high        [6];

    field_check = '{CHECK_V, CHECK_EIGENVALUES, CHECK_EXPONENT, CHECK_CODEBOOK, CHECK_OFFSET, CHECK_FORMAT};
    low         = '{0, 192, 236, 241, 243, 253};
    high        = '{191, 235, 240, 242, 252, 255};

    // A result that matches a neighbouring record instead is out of order
    if ((res_word0 !== expect_word0[index] || res_word1 !== expect_word1[index])
        && ((index + 1 < entries && !entry_end[index + 1]
             && res_word0 === expect_word0[index + 1] && res_word1 === expect_word1[index + 1])
         || (index > 0 && !entry_end[index - 1]
             && res_word0 === expect_word0[index - 1] && res_word1 === expect_word1[index - 1]))) begin
      fail(CHECK_ORDER, "group result belongs to a neighbouring record");
      return;
    end
    for (int field = 0; field < 6; field++) begin
      mask = '0;
      for (int bit_index = low[field]; bit_index <= high[field]; bit_index++) begin
        mask[bit_index] = 1'b1;
      end
      if ((res_word0 & mask) !== (expect_word0[index] & mask)) begin
        fail(field_check[field], $sformatf("word0 %h expected %h", res_word0 & mask,
                                           expect_word0[index] & mask));
      end
    end
    if (res_word1[191:0] !== expect_word1[index][191:0]) begin
      fail(CHECK_V, $sformatf("word1 %h expected %h", res_word1[191:0], expect_word1[index][191:0]));
    end
    if (res_word1[255:192] !== '0) begin
      fail(CHECK_FORMAT, "word1 bits 255:192 not zero");
    end
  endtask

  always @(posedge clk) begin
    if (!rst && res_valid) begin
      if (results >= entries) begin
        fail(CHECK_ORDER, "result after the last record");
      end else if (res_is_end !== entry_end[results]) begin
        fail(CHECK_ORDER, $sformatf("%s result where %s expected", res_is_end ? "end" : "group",
                                    entry_end[results] ? "end" : "group"));
      end else if (res_is_end) begin
        if (res_end !== expect_word0[results][23:0]) begin
          fail(CHECK_END_RECORD, $sformatf("%h expected %h", res_end, expect_word0[results][23:0]));
        end
      end else begin
        check_group(results);
      end
      if (reservation_end.size() == 0) begin
        fail(CHECK_RESERVATION, "result without a reservation");
      end else begin
        if (reservation_end[0] !== res_is_end) begin
          fail(CHECK_RESERVATION, "result type differs from its reservation");
        end
        void'(reservation_end.pop_front());
      end
      if (!res_is_end) begin
        if (group_results == 0) begin
          first_group_cycle = cycles;
        end
        last_group_cycle = cycles;
        completion.push_back(cycles);
        group_results++;
      end
      results++;
    end
  end

  // ================================================================
  // End of run
  // ================================================================
  initial begin
    int  limit;
    int  total;
    real cycles_per_group;

    finished          = 1'b0;
    passed            = 1'b0;
    group_results     = 0;
    first_group_cycle = 0;
    last_group_cycle  = 0;
    wait (!rst);
    while (results < entries && cycles < cycle_limit) begin
      @(posedge clk);
    end
    repeat (2 * PERIOD) @(posedge clk);

    if (results != entries) begin
      fail(CHECK_ORDER, $sformatf("%0d results for %0d records after %0d cycles", results, entries, cycles));
    end
    if (groups == 0) begin
      fail(CHECK_VECTORS, {"no group records in ", path});
    end

    // Throughput, sounding boundaries included: over the whole run, and
    // for every K consecutive results, which must span no more than
    // one group time of a slot
    if (!$value$plusargs("cycles_per_group_limit=%d", limit)) begin
      limit = 18 * INTERVAL;
    end
    if (group_results > SLOTS) begin
      longint widest;
      widest = 0;
      for (int j = 0; j + SLOTS < completion.size(); j++) begin
        if (completion[j + SLOTS] - completion[j] > widest) begin
          widest = completion[j + SLOTS] - completion[j];
        end
      end
      cycles_per_group = real'(last_group_cycle - first_group_cycle) / real'(group_results - 1);
      if (stall == 0) begin
        $display("FIGURE K=%0d cycles_per_group %0.2f limit %0d, widest %0d results %0d cycles",
                 SLOTS, cycles_per_group, limit, SLOTS, widest);
        if (last_group_cycle - first_group_cycle > longint'(limit) * (longint'(group_results) - 1)) begin
          fail(CHECK_THROUGHPUT, $sformatf("%0.2f cycles per group, limit %0d", cycles_per_group, limit));
        end
        if (widest > longint'(limit) * SLOTS) begin
          fail(CHECK_THROUGHPUT, $sformatf("%0d results took %0d cycles, limit %0d", SLOTS, widest,
                                           limit * SLOTS));
        end
      end else begin
        $display("NOTE: K=%0d %0.2f cycles per group with a stalling input, not checked", SLOTS,
                 cycles_per_group);
      end
    end else begin
      fail(CHECK_THROUGHPUT, "too few results to measure");
    end

    total = 0;
    foreach (failures[check]) begin
      if (failures[check] != 0) begin
        $display("CHECK %s FAIL K=%0d (%0d)", check_names[check], SLOTS, failures[check]);
      end
      total += failures[check];
    end
    $display("engine K=%0d: %0d groups, %0d end records, %0d results, %0d errors", SLOTS, groups,
             entries - groups, results, total);
    passed   = total == 0;
    finished = 1'b1;
  end

endmodule
