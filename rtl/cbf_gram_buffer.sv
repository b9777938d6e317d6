// ----------------------------------------------------------------
// cbf_gram_buffer.sv  Ring of 512 Gram records in four SRAMs
// ----------------------------------------------------------------
module cbf_gram_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         rec_valid,
  input  logic [255:0] rec_data,
  output logic         rec_ready,
  output logic         out_valid,
  output logic [255:0] out_data,
  input  logic         out_ready
);

  localparam logic [9:0] SLOTS = 10'd512;

  logic [9:0]   write_pointer;
  logic [9:0]   read_pointer;
  logic [9:0]   occupancy;
  logic [9:0]   occupancy_next;
  logic         write_fire;
  logic         read_issue;
  logic         read_pending;
  logic         read_pair;
  logic         pop;
  logic         spare_valid;
  logic         spare_next;
  logic         spare_lost;
  logic [255:0] read_record;
  logic [1:0]   held;
  logic [1:0]   pair_write;
  logic [1:0]   pair_enable;
  logic [7:0]   pair_address [2];
  logic [127:0] read_word [4];
  logic         head_enable;
  logic         head_clock;

  assign write_fire = rec_valid & rec_ready;
  assign pop        = out_valid & out_ready;

  // Arbitration
  // Each pair is one port. A write always goes ahead, and a read of
  // the pair being written waits one cycle. Reads are prefetches into
  // the head and a spare behind it, so the delay costs no record, and a
  // record follows a pop in the next cycle.
  //
  // The spare is the last read word, kept at the SRAM outputs of its pair.
  // Each SRAM is clocked only in the cycles that enable it, so the outputs
  // hold while the pair is idle. A write to the pair takes the port and
  // replaces the outputs, so the spare is then dropped and its slot read
  // again later.
  assign held       = {1'b0, out_valid && !pop} + {1'b0, spare_valid} + {1'b0, read_pending};
  assign read_issue = (read_pointer != write_pointer) & (held < 2'd2)
                      & ~(write_fire & (write_pointer[8] == read_pointer[8]));

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_write[pair]   = write_fire & (write_pointer[8] == 1'(pair));
      pair_enable[pair]  = pair_write[pair] | (read_issue & (read_pointer[8] == 1'(pair)));
      pair_address[pair] = pair_write[pair] ? write_pointer[7:0] : read_pointer[7:0];
    end
  end

  // Pointers and free slots
  assign occupancy_next = occupancy + {9'd0, write_fire} - {9'd0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 10'd0;
      read_pointer  <= 10'd0;
      occupancy     <= 10'd0;
      rec_ready     <= 1'b0;
    end else begin
      if (write_fire) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 10'd1;
      end else if (spare_lost) begin
        read_pointer <= read_pointer - 10'd1;
      end
      occupancy <= occupancy_next;
      rec_ready <= (occupancy_next != SLOTS);
    end
  end

  // Head and spare
  // Read data lands in the head when the head is free or being popped,
  // else it stays at the SRAM outputs as the spare. A pop moves the
  // spare up.
  assign spare_next = !pop && (spare_valid || (read_pending && out_valid));
  assign spare_lost = spare_next && pair_write[read_pair];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      out_valid    <= 1'b0;
      spare_valid  <= 1'b0;
    end else begin
      read_pending <= read_issue;
      spare_valid  <= spare_next && !spare_lost;
      if (pop) begin
        out_valid <= spare_valid | read_pending;
      end else if (read_pending) begin
        out_valid <= 1'b1;
      end
    end
  end

  assign read_record = read_pair ? {read_word[3], read_word[2]} : {read_word[1], read_word[0]};

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_pair <= read_pointer[8];
    end
  end

  // Head record
  // Registers behind a clock gate see the synchronous reset only through
  // their gate, so the gate also opens in reset.
  assign head_enable = pop | (read_pending & ~out_valid) | rst;

  cbf_clock_gate #(
    .DRIVE (4)
  ) u_head_gate (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (test_mode),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    out_data <= read_record;
  end

  // SRAMs
  // Pair A (SRAMs 0 and 1) holds slots 0..255, pair B (SRAMs 2 and 3)
  // slots 256..511, low half of a record in the even SRAM.
  cbf_sram_256x128 u_sram_0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (pair_enable[0]),
    .write_enable (pair_write[0]),
    .address      (pair_address[0]),
    .write_data   (rec_data[127:0]),
    .read_data    (read_word[0])
  );

  cbf_sram_256x128 u_sram_1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (pair_enable[0]),
    .write_enable (pair_write[0]),
    .address      (pair_address[0]),
    .write_data   (rec_data[255:128]),
    .read_data    (read_word[1])
  );

  cbf_sram_256x128 u_sram_2 (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (pair_enable[1]),
    .write_enable (pair_write[1]),
    .address      (pair_address[1]),
    .write_data   (rec_data[127:0]),
    .read_data    (read_word[2])
  );

  cbf_sram_256x128 u_sram_3 (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (pair_enable[1]),
    .write_enable (pair_write[1]),
    .address      (pair_address[1]),
    .write_data   (rec_data[255:128]),
    .read_data    (read_word[3])
  );

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  // The head register's gate opens in reset
  head_gate_opens_in_reset: assert property (@(posedge clk)
    rst |-> head_enable);

  // Slots in use never exceed the ring
  ring_within_slots: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    occupancy <= SLOTS);

  // The spare fills only behind a valid head
  spare_behind_head: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    spare_valid |-> out_valid);

  // No read is in flight behind a spare, so the spare is the last read
  spare_is_last_read: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    spare_valid |-> !read_pending);

  // A kept spare's pair gets no clock edge, so its outputs hold
  spare_pair_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    spare_next && !spare_lost |-> !pair_enable[read_pair] && !read_issue);

  // A lost spare is read again before any later slot
  no_read_on_lost_spare: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    spare_lost |-> !read_issue);

  // A record is only written into a free slot
  write_into_free_slot: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    write_fire |-> (occupancy != SLOTS));

endmodule
