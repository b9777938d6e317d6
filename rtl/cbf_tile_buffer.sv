// ----------------------------------------------------------------
// cbf_tile_buffer.sv  Ping-pong eigenvector tile banks
// ----------------------------------------------------------------
module cbf_tile_buffer (
  input  logic                clk,
  input  logic                rst,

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

  // Closed tiles
  output logic [1:0]          tile_ready,
  output logic [1:0][4:0]     tile_groups,
  output logic [1:0]          tile_has_end,
  output logic [1:0][23:0]    tile_end,
  input  logic [1:0]          tile_release,

  // End records that close no tile
  output logic                lone_end_ready,
  output logic [23:0]         lone_end,
  input  logic                lone_end_release,

  // Feedback unit access
  input  logic                access_request,
  input  logic                access_write,
  input  logic                access_bank,
  input  logic [5:0]          access_address,
  input  logic [255:0]        access_data,
  output logic                access_grant,
  output logic [255:0]        read_data
);

  // Reservation side
  logic       reserve_open;
  logic       reserve_bank;
  logic [3:0] reserve_count;
  logic [1:0] bank_busy;
  logic       reserve;
  logic       reserve_closes;
  logic       reserve_lone_end;
  logic [2:0] lone_reserved;

  // Writer side
  logic         write_bank;
  logic [3:0]   write_count;
  logic         pending_valid;
  logic         pending_bank;
  logic [5:0]   pending_address;
  logic [191:0] pending_data;
  logic         pending_closes;
  logic         group_write;
  logic         end_write;

  logic         writer_active;
  logic         writer_bank;
  logic [5:0]   writer_address;
  logic [255:0] writer_data;

  // Lone end queue
  localparam int LONE_DEPTH = 4;

  logic                        lone_write;
  logic                        tile_closes;
  logic [1:0]                  tiles_closed;
  logic [1:0]                  tiles_released;
  logic [LONE_DEPTH-1:0][25:0] lone_queue;
  logic [2:0]                  lone_count;

  // Bank ports
  logic [1:0]            bank_enable;
  logic [1:0]            bank_write;
  logic [1:0][5:0]       bank_address;
  logic [1:0][255:0]     bank_write_data;
  logic [1:0][255:0]     bank_read_data;
  logic                  read_bank;

  // A reservation is granted only when its tile has a bank of its own, so every result finds
  // its words free. An end record with no group in its tile takes no bank but a place in the
  // lone end queue, so a sounding of a multiple of 16 groups, or of none, holds no bank.
  assign reserve_lone_end = rsv_is_end && !reserve_open;
  assign rsv_ready        = reserve_lone_end ? (lone_reserved != 3'(LONE_DEPTH))
                                             : (reserve_open || !bank_busy[reserve_bank]);
  assign reserve          = rsv_valid && rsv_ready;
  assign reserve_closes   = rsv_is_end || (reserve_count == 4'd15);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_open  <= 1'b0;
      reserve_bank  <= 1'b0;
      reserve_count <= 4'd0;
    end else if (reserve && !reserve_lone_end) begin
      if (reserve_closes) begin
        reserve_open  <= 1'b0;
        reserve_bank  <= ~reserve_bank;
        reserve_count <= 4'd0;
      end else begin
        reserve_open  <= 1'b1;
        reserve_count <= reserve_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_busy <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (tile_release[bank]) begin
          bank_busy[bank] <= 1'b0;
        end
        if (reserve && !reserve_lone_end && !reserve_open && reserve_bank == 1'(bank)) begin
          bank_busy[bank] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lone_reserved <= 3'd0;
    end else if (reserve && reserve_lone_end && !lone_end_release) begin
      lone_reserved <= lone_reserved + 3'd1;
    end else if (lone_end_release && !(reserve && reserve_lone_end)) begin
      lone_reserved <= lone_reserved - 3'd1;
    end
  end

  // Tile writer
  assign group_write = res_valid && !res_is_end;
  assign end_write   = res_valid && res_is_end && write_count != 4'd0;
  assign lone_write  = res_valid && res_is_end && write_count == 4'd0;

  // Word 1 of a group is written in the cycle after word 0, so group results must be at least
  // two cycles apart. Bits 255:192 of word 1 are zero and are not kept.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank    <= 1'b0;
      write_count   <= 4'd0;
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= group_write;
      if (group_write) begin
        pending_bank    <= write_bank;
        pending_address <= {1'b0, write_count, 1'b1};
        pending_data    <= res_word1[191:0];
        pending_closes  <= write_count == 4'd15;
      end
      if (group_write && write_count == 4'd15) begin
        write_bank  <= ~write_bank;
        write_count <= 4'd0;
      end else if (group_write) begin
        write_count <= write_count + 4'd1;
      end else if (end_write) begin
        write_bank  <= ~write_bank;
        write_count <= 4'd0;
      end
    end
  end

  always_comb begin
    writer_active = group_write || pending_valid;
    if (pending_valid) begin
      writer_bank    = pending_bank;
      writer_address = pending_address;
      writer_data    = {64'd0, pending_data};
    end else begin
      writer_bank    = write_bank;
      writer_address = {1'b0, write_count, 1'b0};
      writer_data    = res_word0;
    end
  end

  // Tile status
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_ready   <= 2'b00;
      tile_has_end <= 2'b00;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (tile_release[bank]) begin
          tile_ready[bank] <= 1'b0;
        end
        if (pending_valid && pending_closes && pending_bank == 1'(bank)) begin
          tile_ready[bank]   <= 1'b1;
          tile_has_end[bank] <= 1'b0;
          tile_groups[bank]  <= 5'd16;
        end
        if (end_write && write_bank == 1'(bank)) begin
          tile_ready[bank]   <= 1'b1;
          tile_has_end[bank] <= 1'b1;
          tile_groups[bank]  <= {1'b0, write_count};
          tile_end[bank]     <= res_end;
        end
      end
    end
  end

  // Lone ends
  // Each lone end keeps the count of tiles closed before it, and is offered only once the
  // feedback unit has released all of them, so it is reported between the right tiles.
  assign tile_closes = (pending_valid && pending_closes) || end_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      tiles_closed   <= 2'd0;
      tiles_released <= 2'd0;
      lone_count     <= 3'd0;
    end else begin
      if (tile_closes) begin
        tiles_closed <= tiles_closed + 2'd1;
      end
      if (tile_release != 2'b00) begin
        tiles_released <= tiles_released + 2'd1;
      end
      if (lone_end_release) begin
        for (int entry = 0; entry < LONE_DEPTH - 1; entry++) begin
          lone_queue[entry] <= lone_queue[entry + 1];
        end
      end
      if (lone_write) begin
        lone_queue[lone_count - 3'(lone_end_release)] <= {tiles_closed + 2'(tile_closes), res_end};
      end
      lone_count <= lone_count + 3'(lone_write) - 3'(lone_end_release);
    end
  end

  assign lone_end_ready = lone_count != 3'd0 && lone_queue[0][25:24] == tiles_released;
  assign lone_end       = lone_queue[0][23:0];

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
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data[0]),
    .read_data    (bank_read_data[0])
  );

  cbf_sram_64x256 u_bank_1 (
    .clk          (clk),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data[1]),
    .read_data    (bank_read_data[1])
  );

  // Protocol checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(group_write && pending_valid))
        else $error("group results in consecutive cycles");
      assert (!(group_write || end_write) || bank_busy[write_bank])
        else $error("result without a reservation");
      assert (!(tile_release[0] && !tile_ready[0]) && !(tile_release[1] && !tile_ready[1]))
        else $error("release of a bank that holds no tile");
      assert (!lone_end_release || lone_end_ready)
        else $error("release of a lone end that is not offered");
      assert (!lone_write || lone_count != 3'(LONE_DEPTH))
        else $error("lone end without a reservation");
    end
  end

endmodule
