// ----------------------------------------------------------------
// cbf_tile_buffer.sv  Ping-pong eigenvector tile banks
// ----------------------------------------------------------------
module cbf_tile_buffer (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_mode,

  // Reservations from the engine
  input  logic                rsv_valid,
  input  logic                rsv_is_end,
  output logic                rsv_ready,

  // Results from the engine
  input  logic                res_valid,
  input  logic                res_is_end,
  input  logic [255:0]        res_word0,
  input  logic [255:0]        res_word1,
  input  logic [23:0]         res_end,

  // Groups in their places
  output logic [1:0][15:0]    group_landed,
  input  logic                place_release,
  input  logic                place_bank,
  input  logic [3:0]          place_index,

  // End records
  output logic                end_ready,
  output logic [23:0]         end_record,
  output logic [4:0]          end_groups,
  output logic [1:0]          end_tile,
  input  logic                end_release,

  // Feedback unit access
  input  logic                access_request,
  input  logic                access_write,
  input  logic                access_bank,
  input  logic [5:0]          access_address,
  input  logic [255:0]        access_data,
  output logic                access_grant,
  output logic [255:0]        read_data
);

  // End queue: one entry for every slot plus two, as in the sequencer
  localparam int END_DEPTH = cbf_pkg::SLOTS + 2;
  localparam int END_BITS  = $clog2(END_DEPTH + 1);

  // Reservation side
  logic                 reserve_bank;
  logic [3:0]           reserve_count;
  logic [1:0][15:0]     place_reserved;
  logic                 reserve;
  logic                 reserve_group;
  logic [END_BITS-1:0]  ends_reserved;

  // Writer side
  logic         write_bank;
  logic [3:0]   write_count;
  logic [1:0]   write_tile;
  logic         pending_valid;
  logic         pending_bank;
  logic [3:0]   pending_index;
  logic [191:0] pending_data;
  logic         pending_enable;
  logic         pending_clock;
  logic         group_write;
  logic         end_write;

  logic         writer_active;
  logic         writer_bank;
  logic [5:0]   writer_address;
  logic [255:0] writer_data;

  // End queue
  logic [END_DEPTH-1:0][30:0] end_queue;
  logic [END_BITS-1:0]        end_count;

  // Bank ports
  logic [1:0]            bank_enable;
  logic [1:0]            bank_write;
  logic [1:0][5:0]       bank_address;
  logic [1:0][255:0]     bank_write_data;
  logic [1:0][255:0]     bank_read_data;
  logic                  read_bank;

  // Reservations
  // A group reserves the place of its tile in its bank, which is free once the feedback
  // unit has read the group that held it before, so a tile's places are released group
  // by group and a sounding boundary waits for no whole tile. An end record takes no place
  // but an entry of the end queue, and closes the open tile if it holds a group.
  assign reserve_group = !place_reserved[reserve_bank][reserve_count];
  assign rsv_ready     = rsv_is_end ? (ends_reserved != END_BITS'(END_DEPTH)) : reserve_group;
  assign reserve       = rsv_valid && rsv_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_bank  <= 1'b0;
      reserve_count <= 4'd0;
    end else if (reserve) begin
      if ((rsv_is_end && reserve_count != 4'd0) || (!rsv_is_end && reserve_count == 4'd15)) begin
        reserve_bank  <= ~reserve_bank;
        reserve_count <= 4'd0;
      end else if (!rsv_is_end) begin
        reserve_count <= reserve_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      place_reserved <= '0;
    end else begin
      if (place_release) begin
        place_reserved[place_bank][place_index] <= 1'b0;
      end
      if (reserve && !rsv_is_end) begin
        place_reserved[reserve_bank][reserve_count] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ends_reserved <= '0;
    end else begin
      ends_reserved <= ends_reserved + END_BITS'(reserve && rsv_is_end) - END_BITS'(end_release);
    end
  end

  // Tile writer
  assign group_write = res_valid && !res_is_end;
  assign end_write   = res_valid && res_is_end;

  // Word 1 of a group is written in the cycle after word 0, so group results must be at least
  // two cycles apart. Bits 255:192 of word 1 are zero and are not kept.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank    <= 1'b0;
      write_count   <= 4'd0;
      write_tile    <= 2'd0;
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= group_write;
      if ((group_write && write_count == 4'd15) || (end_write && write_count != 4'd0)) begin
        write_bank  <= ~write_bank;
        write_count <= 4'd0;
        write_tile  <= write_tile + 2'd1;
      end else if (group_write) begin
        write_count <= write_count + 4'd1;
      end
    end
  end

  // Second word of a group
  // Registers behind a clock gate see the synchronous reset only through
  // their gate, so the gate also opens in reset.
  assign pending_enable = group_write | rst;

  cbf_clock_gate #(
    .DRIVE (4)
  ) u_pending_gate (
    .clk         (clk),
    .enable      (pending_enable),
    .test_enable (test_mode),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_bank  <= write_bank;
    pending_index <= write_count;
    pending_data  <= res_word1[191:0];
  end

  always_comb begin
    writer_active = group_write || pending_valid;
    if (pending_valid) begin
      writer_bank    = pending_bank;
      writer_address = {1'b0, pending_index, 1'b1};
      writer_data    = {64'd0, pending_data};
    end else begin
      writer_bank    = write_bank;
      writer_address = {1'b0, write_count, 1'b0};
      writer_data    = res_word0;
    end
  end

  // A group has landed once its second word is written
  always_ff @(posedge clk) begin
    if (rst) begin
      group_landed <= '0;
    end else begin
      if (place_release) begin
        group_landed[place_bank][place_index] <= 1'b0;
      end
      if (pending_valid) begin
        group_landed[pending_bank][pending_index] <= 1'b1;
      end
    end
  end

  // End queue
  // Each end keeps its tile's number and the groups before it in that tile, so the feedback
  // unit takes it at the right place among the groups. A tile number of two bits is enough,
  // because the writer is never more than two tiles ahead of the feedback unit.
  always_ff @(posedge clk) begin
    if (rst) begin
      end_count <= '0;
    end else begin
      if (end_release) begin
        for (int entry = 0; entry < END_DEPTH - 1; entry++) begin
          end_queue[entry] <= end_queue[entry + 1];
        end
      end
      if (end_write) begin
        end_queue[end_count - END_BITS'(end_release)] <= {write_tile, {1'b0, write_count}, res_end};
      end
      end_count <= end_count + END_BITS'(end_write) - END_BITS'(end_release);
    end
  end

  assign end_ready  = end_count != '0;
  assign end_tile   = end_queue[0][30:29];
  assign end_groups = end_queue[0][28:24];
  assign end_record = end_queue[0][23:0];

  // Arbitration: the writer always wins, a feedback access to the same bank retries
  assign access_grant = access_request && !(writer_active && writer_bank == access_bank);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (writer_active && writer_bank == 1'(bank)) begin
        bank_enable[bank]     = 1'b1;
        bank_write[bank]      = 1'b1;
        bank_address[bank]    = writer_address;
        bank_write_data[bank] = writer_data;
      end else begin
        bank_enable[bank]     = access_grant && access_bank == 1'(bank);
        bank_write[bank]      = access_write;
        bank_address[bank]    = access_address;
        bank_write_data[bank] = access_data;
      end
    end
  end

  // Read data is taken in the cycle after the read, so the bank of the last request is enough
  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= 1'b0;
    end else begin
      read_bank <= access_bank;
    end
  end

  assign read_data = bank_read_data[read_bank];

  // Banks
  cbf_sram_64x256 u_bank_0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data[0]),
    .read_data    (bank_read_data[0])
  );

  cbf_sram_64x256 u_bank_1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data[1]),
    .read_data    (bank_read_data[1])
  );

  // The second word's gate opens in reset
  pending_gate_opens_in_reset: assert property (@(posedge clk)
    rst |-> pending_enable);

  // Protocol checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(group_write && pending_valid))
        else $error("group results in consecutive cycles");
      assert (!group_write || place_reserved[write_bank][write_count])
        else $error("result without a reservation");
      assert (!group_write || !group_landed[write_bank][write_count])
        else $error("result over a group that was not read");
      assert (!place_release || group_landed[place_bank][place_index])
        else $error("release of a place that holds no group");
      assert (!end_release || end_ready)
        else $error("release of an end record that is not offered");
      assert (!end_write || end_count != END_BITS'(END_DEPTH))
        else $error("end record without a reservation");
    end
  end

endmodule
