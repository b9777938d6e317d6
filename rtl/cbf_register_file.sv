// ----------------------------------------------------------------
// cbf_register_file.sv  Working matrices of the groups in flight
// ----------------------------------------------------------------
module cbf_register_file
  import cbf_pkg::*;
#(
  parameter int SLOTS       = cbf_pkg::SLOTS,
  parameter int READ_PORTS  = 8,
  parameter int WRITE_PORTS = 6,
  parameter logic [READ_PORTS*GROUP_WORDS-1:0]  READ_WORDS  = '1,
  parameter logic [WRITE_PORTS*GROUP_WORDS-1:0] WRITE_WORDS = '1,
  localparam int SLOT_BITS  = (SLOTS > 1) ? $clog2(SLOTS) : 1
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   test_mode,
  input  logic [READ_PORTS-1:0]                  read_enable,
  input  logic [READ_PORTS-1:0][SLOT_BITS-1:0]   read_slot,
  input  logic [READ_PORTS-1:0][4:0]             read_word,
  output logic [READ_PORTS-1:0][WORD_BITS-1:0]   read_data,
  input  logic [WRITE_PORTS-1:0]                 write_enable,
  input  logic [WRITE_PORTS-1:0][SLOT_BITS-1:0]  write_slot,
  input  logic [WRITE_PORTS-1:0][4:0]            write_word,
  input  logic [WRITE_PORTS-1:0][WORD_BITS-1:0]  write_data,
  input  logic [SLOTS-1:0]                       identity_set
);

  localparam int FIRST_V_WORD = 10;
  localparam logic [WORD_BITS-1:0] ONE = 24'd1024;

  // ================================================================
  // Storage
  // ================================================================
  logic [SLOTS-1:0][GROUP_WORDS-1:0][WORD_BITS-1:0] stored;
  logic [SLOTS-1:0][GROUP_WORDS-1:0]                written;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : slots
    for (genvar word = 0; word < GROUP_WORDS; word++) begin : words
      logic [WRITE_PORTS-1:0] hit;
      logic [WORD_BITS-1:0]   next_value;

      // Write port select
      always_comb begin
        next_value = '0;
        for (int port = 0; port < WRITE_PORTS; port++) begin
          hit[port] = WRITE_WORDS[GROUP_WORDS * port + word] & write_enable[port]
                    & (write_slot[port] == SLOT_BITS'(slot)) & (write_word[port] == 5'(word));
          if (hit[port]) begin
            next_value = next_value | write_data[port];
          end
        end
      end

      assign written[slot][word] = |hit;

      // Half-word flops behind their own clock gates
      for (genvar half = 0; half < 2; half++) begin : halves
        logic                 gated_clock;
        logic [HALF_BITS-1:0] value;

        cbf_clock_gate gate (
          .clk         (clk),
          .enable      (written[slot][word]),
          .test_enable (test_mode),
          .gated_clk   (gated_clock)
        );

        always_ff @(posedge gated_clock) begin
          value <= next_value[HALF_BITS*half +: HALF_BITS];
        end

        assign stored[slot][word][HALF_BITS*half +: HALF_BITS] = value;
      end
    end
  end

  // ================================================================
  // V identity flags
  // ================================================================
  // A set flag makes V read as identity. The first V write of the
  // group's first step clears it. Every step writes all 16 V words
  // before the slot's next step reads them, so the words that are
  // still stale after the first write are never read.
  logic [SLOTS-1:0] identity;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : flags
    logic v_written;

    assign v_written = |written[slot][GROUP_WORDS-1:FIRST_V_WORD];

    always_ff @(posedge clk) begin
      if (rst || identity_set[slot]) begin
        identity[slot] <= 1'b1;
      end else if (v_written) begin
        identity[slot] <= 1'b0;
      end
    end
  end

  // ================================================================
  // Read ports
  // ================================================================
  // A port that the schedule leaves without words is not built
  for (genvar port = 0; port < READ_PORTS; port++) begin : reads
    if (READ_WORDS[GROUP_WORDS * port +: GROUP_WORDS] == '0) begin : unused
      assign read_data[port] = '0;
    end else begin : used
      logic [WORD_BITS-1:0] stored_word;
      logic                 identity_read;
      logic [WORD_BITS-1:0] selected;

      always_comb begin
        stored_word   = '0;
        identity_read = 1'b0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          for (int word = 0; word < GROUP_WORDS; word++) begin
            if (READ_WORDS[GROUP_WORDS * port + word] && read_slot[port] == SLOT_BITS'(slot)
                && read_word[port] == 5'(word)) begin
              stored_word = stored_word | stored[slot][word];
            end
          end
          if (read_slot[port] == SLOT_BITS'(slot)) begin
            identity_read = identity[slot] && read_word[port] >= 5'(FIRST_V_WORD);
          end
        end
      end

      // Identity V after the slot mux, so the flags do not fan out to every word
      always_comb begin
        if (!identity_read) begin
          selected = stored_word;
        end else if (read_word[port] == 5'd10 || read_word[port] == 5'd15
                     || read_word[port] == 5'd20 || read_word[port] == 5'd25) begin
          selected = ONE;
        end else begin
          selected = '0;
        end
      end

      for (genvar half = 0; half < 2; half++) begin : halves
        logic                 gated_clock;
        logic [HALF_BITS-1:0] value;

        cbf_clock_gate gate (
          .clk         (clk),
          .enable      (read_enable[port]),
          .test_enable (test_mode),
          .gated_clk   (gated_clock)
        );

        always_ff @(posedge gated_clock) begin
          value <= selected[HALF_BITS*half +: HALF_BITS];
        end

        assign read_data[port][HALF_BITS*half +: HALF_BITS] = value;
      end
    end
  end

  // ================================================================
  // Checks
  // ================================================================
  for (genvar port = 0; port < READ_PORTS; port++) begin : read_checks
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      read_enable[port] |-> int'(read_slot[port]) < SLOTS && int'(read_word[port]) < GROUP_WORDS
                            && READ_WORDS[GROUP_WORDS * port + int'(read_word[port])])
      else $error("register file: read port %0d cannot reach slot %0d word %0d",
                  port, read_slot[port], read_word[port]);
  end

  for (genvar port = 0; port < WRITE_PORTS; port++) begin : write_checks
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      write_enable[port] |-> int'(write_slot[port]) < SLOTS && int'(write_word[port]) < GROUP_WORDS
                             && WRITE_WORDS[GROUP_WORDS * port + int'(write_word[port])])
      else $error("register file: write port %0d cannot reach slot %0d word %0d",
                  port, write_slot[port], write_word[port]);
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : collision_checks
    for (genvar word = 0; word < GROUP_WORDS; word++) begin : words
      assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(slots[slot].words[word].hit))
        else $error("register file: two write ports on slot %0d word %0d", slot, word);
    end
  end

endmodule
