// ----------------------------------------------------------------
// cbf_register_file_bench.sv  Register file bench for one slot count
// ----------------------------------------------------------------
module cbf_register_file_bench
  import cbf_pkg::*;
#(
  parameter int SLOTS = 3
) (
  input  logic clk,
  output logic finished,
  output logic passed
);

  localparam int READ_PORTS  = 8;
  localparam int WRITE_PORTS = 6;
  localparam int SLOT_BITS   = (SLOTS > 1) ? $clog2(SLOTS) : 1;
  localparam int CYCLES      = 20000;

  // ================================================================
  // Register file
  // ================================================================
  logic                                  rst = 1'b1;
  logic                                  running = 1'b0;
  logic [READ_PORTS-1:0]                 read_enable = '0;
  logic [READ_PORTS-1:0][SLOT_BITS-1:0]  read_slot = '0;
  logic [READ_PORTS-1:0][4:0]            read_word = '0;
  logic [READ_PORTS-1:0][WORD_BITS-1:0]  read_data;
  logic [WRITE_PORTS-1:0]                write_enable = '0;
  logic [WRITE_PORTS-1:0][SLOT_BITS-1:0] write_slot = '0;
  logic [WRITE_PORTS-1:0][4:0]           write_word = '0;
  logic [WRITE_PORTS-1:0][WORD_BITS-1:0] write_data = '0;
  logic [SLOTS-1:0]                      identity_set = '0;

  cbf_register_file #(
    .SLOTS (SLOTS)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (1'b0),
    .read_enable  (read_enable),
    .read_slot    (read_slot),
    .read_word    (read_word),
    .read_data    (read_data),
    .write_enable (write_enable),
    .write_slot   (write_slot),
    .write_word   (write_word),
    .write_data   (write_data),
    .identity_set (identity_set)
  );

  // ================================================================
  // Reference
  // ================================================================
  logic [WORD_BITS-1:0]                  stored [SLOTS][GROUP_WORDS];
  logic                                  identity [SLOTS];
  logic [READ_PORTS-1:0][WORD_BITS-1:0]  expected;
  logic [READ_PORTS-1:0]                 expected_valid;
  int                                    errors;
  int                                    reads_checked;
  int                                    identity_reads;
  int                                    inject_read;
  int                                    inject_gate;
  int                                    cycle_count;
  int                                    init_step;
  int                                    read_percent;

  function automatic logic [WORD_BITS-1:0] visible(int slot, int word);
    if (word >= 10 && identity[slot]) begin
      return ((word - 10) % 5 == 0) ? 24'd1024 : 24'd0;
    end
    return stored[slot][word];
  endfunction

  int failures [string];

  task automatic fail(string check, string message);
    errors++;
    if (!failures.exists(check)) begin
      failures[check] = 0;
    end
    failures[check]++;
    if (failures[check] <= 5) begin
      $display("ERROR: K=%0d %s: cycle %0d: %s", SLOTS, check, cycle_count, message);
    end
  endtask

  // ================================================================
  // Stimulus and checks
  // ================================================================
  // The reference is updated in the same edge as the design, from the
  // stimulus of the cycle that the edge ends. Checks start once every
  // word has been written, so that no read returns X.
  always @(posedge clk) begin
    logic [SLOTS-1:0][GROUP_WORDS-1:0] targets;

    if (running) begin
      cycle_count <= cycle_count + 1;

      // Read data of the previous cycle
      for (int port = 0; port < READ_PORTS; port++) begin
        if (expected_valid[port] && read_data[port] !== expected[port]) begin
          fail("read", $sformatf("port %0d data %h expected %h", port, read_data[port], expected[port]));
        end
      end

      // Clock-gate enables follow the writes exactly
      targets = '0;
      for (int port = 0; port < WRITE_PORTS; port++) begin
        if (write_enable[port]) begin
          targets[write_slot[port]][write_word[port]] = 1'b1;
        end
      end
      if (inject_gate == cycle_count) begin
        targets[0][0] = !targets[0][0];
      end
      if (dut.written !== targets) begin
        fail("gate", "word clock enables differ from the writes");
      end

      // Reads see the words before this cycle's writes
      for (int port = 0; port < READ_PORTS; port++) begin
        if (read_enable[port]) begin
          expected[port] = visible(int'(read_slot[port]), int'(read_word[port]));
          expected_valid[port] <= 1'b1;
          reads_checked++;
          if (read_word[port] >= 10 && identity[read_slot[port]]) begin
            identity_reads++;
          end
        end
      end

      // A wrong reference word, to see the read check fail
      if (inject_read == cycle_count) begin
        for (int word = 0; word < GROUP_WORDS; word++) begin
          stored[0][word][0] = !stored[0][word][0];
        end
        identity[0] = 1'b0;
      end

      // Writes land, then the identity flags follow
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic v_written;
        v_written = 1'b0;
        for (int port = 0; port < WRITE_PORTS; port++) begin
          if (write_enable[port] && int'(write_slot[port]) == slot) begin
            stored[slot][write_word[port]] = write_data[port];
            v_written = v_written | (write_word[port] >= 10);
          end
        end
        if (identity_set[slot]) begin
          identity[slot] = 1'b1;
        end else if (v_written) begin
          identity[slot] = 1'b0;
        end
      end
    end

    // Next stimulus: every word written once with all flags set, then
    // distinct random write targets and random reads
    if (rst) begin
      rst       <= init_step < 3;
      init_step <= (init_step < 3) ? init_step + 1 : 0;
    end else if (!running) begin
      for (int port = 0; port < WRITE_PORTS; port++) begin
        int index;
        index = WRITE_PORTS * init_step + port;
        write_enable[port] <= index < SLOTS * GROUP_WORDS;
        write_slot[port]   <= SLOT_BITS'(index / GROUP_WORDS);
        write_word[port]   <= 5'(index % GROUP_WORDS);
        write_data[port]   <= 24'(index * 13 + 7);
      end
      identity_set <= '1;
      init_step    <= init_step + 1;
      running      <= WRITE_PORTS * init_step >= SLOTS * GROUP_WORDS;
    end else begin
      targets = '0;
      for (int port = 0; port < WRITE_PORTS; port++) begin
        int slot;
        int word;
        slot = $urandom_range(SLOTS - 1);
        word = $urandom_range(GROUP_WORDS - 1);
        write_enable[port] <= $urandom_range(2) == 0 && !targets[slot][word];
        targets[slot][word] = 1'b1;
        write_slot[port]    <= SLOT_BITS'(slot);
        write_word[port]    <= 5'(word);
        write_data[port]    <= 24'($urandom);
      end
      for (int port = 0; port < READ_PORTS; port++) begin
        read_enable[port] <= $urandom_range(99) < read_percent;
        read_slot[port]   <= SLOT_BITS'($urandom_range(SLOTS - 1));
        read_word[port]   <= 5'($urandom_range(GROUP_WORDS - 1));
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        identity_set[slot] <= $urandom_range(60) == 0;
      end
    end
  end

  // ================================================================
  // Sequence
  // ================================================================
  initial begin
    errors         = 0;
    reads_checked  = 0;
    identity_reads = 0;
    cycle_count    = 0;
    expected_valid = '0;
    if (!$value$plusargs("inject_read=%d", inject_read)) begin
      inject_read = -1;
    end
    if (!$value$plusargs("inject_gate=%d", inject_gate)) begin
      inject_gate = -1;
    end
    if (!$value$plusargs("read_percent=%d", read_percent)) begin
      read_percent = 75;
    end

    init_step = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      identity[slot] = 1'b1;
      for (int word = 0; word < GROUP_WORDS; word++) begin
        stored[slot][word] = 24'((slot * GROUP_WORDS + word) * 13 + 7);
      end
    end

    finished = 1'b0;
    passed   = 1'b0;
    wait (cycle_count >= CYCLES);
    $display("register file K=%0d: %0d reads checked, %0d of them identity, %0d errors", SLOTS,
             reads_checked, identity_reads, errors);
    if (reads_checked < CYCLES || identity_reads == 0) begin
      fail("coverage", "too few reads checked");
    end
    foreach (failures[check]) begin
      $display("CHECK %s FAIL K=%0d (%0d)", check, SLOTS, failures[check]);
    end
    passed   = errors == 0;
    finished = 1'b1;
  end

endmodule
