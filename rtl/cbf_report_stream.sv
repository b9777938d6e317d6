// ----------------------------------------------------------------
// cbf_report_stream.sv  Report beats to the MAC stream
// ----------------------------------------------------------------
module cbf_report_stream (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  // Report items
  input  logic        item_valid,
  output logic        item_ready,
  input  logic [3:0]  item_type,
  input  logic        item_wide,
  input  logic        item_last,
  input  logic [95:0] item_payload,

  // MAC stream
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  // Events
  output logic        event_done,
  output logic        event_overflow,
  output logic        event_partial,
  output logic        event_reset_seen
);

  // Beat types
  localparam logic [3:0]  BEAT_ANGLE   = 4'hA;
  localparam logic [3:0]  BEAT_SUMMARY = 4'hB;
  localparam logic [3:0]  BEAT_DELTA   = 4'hC;
  localparam logic [63:0] RESET_BEAT   = {BEAT_SUMMARY, 15'd0, 1'b1, 44'd0};

  // Queue of finished beats, {tlast, tdata}
  logic [1:0][64:0] queue;
  logic             queue_write;
  logic             queue_read;
  logic [1:0]       queue_count;
  logic [1:0]       count_kept;
  logic [1:0]       count_taken;
  logic             write_pointer;
  logic             read_pointer;
  logic             space;

  logic [64:0]      beat;
  logic             push;

  // Second beat of a wide angle record
  logic             second_pending;
  logic [35:0]      second_bits;

  // Delta groups waiting for a full beat
  logic [1:0]       delta_count;
  logic [31:0]      delta_bits;
  logic [47:0]      delta_fields;

  logic             reset_pending;
  logic             accept;
  logic             load;
  logic             summary_taken;
  logic             reset_beat;

  // Beat packing
  assign space      = queue_count != 2'd2;
  assign item_ready = space && !second_pending;
  assign accept     = item_valid && item_ready;

  always_comb begin
    case (delta_count)
      2'd0:    delta_fields = {32'd0, item_payload[15:0]};
      2'd1:    delta_fields = {16'd0, item_payload[15:0], delta_bits[15:0]};
      default: delta_fields = {item_payload[15:0], delta_bits};
    endcase
  end

  always_comb begin
    push = 1'b0;
    beat = '0;
    if (second_pending) begin
      push = space;
      beat = {1'b0, BEAT_ANGLE, 24'd0, second_bits};
    end else if (accept) begin
      case (item_type)
        BEAT_ANGLE: begin
          push = 1'b1;
          beat = {1'b0, BEAT_ANGLE, item_payload[59:0]};
        end
        BEAT_SUMMARY: begin
          push = 1'b1;
          beat = {item_last, BEAT_SUMMARY, item_payload[59:0]};
        end
        BEAT_DELTA: begin
          push = item_last || (delta_count == 2'd2);
          beat = {item_last, BEAT_DELTA, 12'd0, delta_fields};
        end
        default: begin
          push = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_pending <= 1'b0;
      delta_count    <= 2'd0;
    end else begin
      if (second_pending && space) begin
        second_pending <= 1'b0;
      end
      if (accept && item_type == BEAT_ANGLE && item_wide) begin
        second_pending <= 1'b1;
      end
      if (accept && item_type == BEAT_DELTA) begin
        if (push) begin
          delta_count <= 2'd0;
        end else begin
          delta_count <= delta_count + 2'd1;
        end
      end
    end
  end

  // Registers behind a clock gate see rst only through their gate, so
  // every enable below holds rst.
  logic second_enable;
  logic second_clock;

  assign second_enable = rst || (accept && item_type == BEAT_ANGLE && item_wide);

  cbf_clock_gate second_gate (
    .clk         (clk),
    .enable      (second_enable),
    .test_enable (test_mode),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_bits <= item_payload[95:60];
  end

  second_opens_in_reset: assert property (@(posedge clk) rst |-> second_enable);

  logic delta_enable;
  logic delta_clock;

  assign delta_enable = rst || (accept && item_type == BEAT_DELTA);

  cbf_clock_gate delta_gate (
    .clk         (clk),
    .enable      (delta_enable),
    .test_enable (test_mode),
    .gated_clk   (delta_clock)
  );

  always_ff @(posedge delta_clock) begin
    delta_bits <= (rst || push) ? 32'd0 : delta_fields[31:0];
  end

  delta_opens_in_reset: assert property (@(posedge clk) rst |-> delta_enable);

  // Two-entry queue
  assign queue_write = push;

  // Count after this cycle, without and with a read. m_axis_tready then
  // reaches the count only through the select. An adder on that path gave
  // an arc between two outputs of a full adder cell, which the timing
  // models leave out.
  always_comb begin
    case ({queue_count, queue_write})
      3'b000:  {count_kept, count_taken} = {2'd0, 2'd3};
      3'b001:  {count_kept, count_taken} = {2'd1, 2'd0};
      3'b010:  {count_kept, count_taken} = {2'd1, 2'd0};
      3'b011:  {count_kept, count_taken} = {2'd2, 2'd1};
      3'b100:  {count_kept, count_taken} = {2'd2, 2'd1};
      3'b101:  {count_kept, count_taken} = {2'd3, 2'd2};
      3'b110:  {count_kept, count_taken} = {2'd3, 2'd2};
      default: {count_kept, count_taken} = {2'd0, 2'd3};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      queue_count   <= 2'd0;
    end else begin
      if (queue_write) begin
        write_pointer <= ~write_pointer;
      end
      if (queue_read) begin
        read_pointer <= ~read_pointer;
      end
      queue_count <= queue_read ? count_taken : count_kept;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : queue_entries
    logic        queue_enable;
    logic        gated_clock;
    logic [64:0] value;

    assign queue_enable = rst || (queue_write && write_pointer == 1'(entry));

    cbf_clock_gate #(
      .DRIVE (3)
    ) queue_gate (
      .clk         (clk),
      .enable      (queue_enable),
      .test_enable (test_mode),
      .gated_clk   (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      value <= beat;
    end

    assign queue[entry] = value;

    queue_opens_in_reset: assert property (@(posedge clk) rst |-> queue_enable);
  end

  // Output register, loaded whenever it is empty or its beat is taken. m_axis_tready arrives
  // late in the cycle, so it only enables this register and moves the queue pointers.
  assign load       = !m_axis_tvalid || m_axis_tready;
  assign queue_read = load && !reset_pending && (queue_count != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_pending <= 1'b1;
      m_axis_tvalid <= 1'b0;
    end else if (reset_pending) begin
      reset_pending <= 1'b0;
      m_axis_tvalid <= 1'b1;
    end else if (load) begin
      m_axis_tvalid <= queue_read;
    end
  end

  // The beat register takes the reset beat after rst, so its gate opens
  // on rst and reset_pending as well as on a queue read.
  logic output_enable;
  logic output_clock;

  assign output_enable = rst || reset_pending || queue_read;

  cbf_clock_gate #(
    .DRIVE (3)
  ) output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (test_mode),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    {m_axis_tlast, m_axis_tdata} <= rst           ? 65'd0 :
                                    reset_pending ? {1'b1, RESET_BEAT} : queue[read_pointer];
  end

  output_opens_in_reset: assert property (@(posedge clk) rst |-> output_enable);

  // Events on accepted summary beats
  assign summary_taken = m_axis_tvalid && m_axis_tready && (m_axis_tdata[63:60] == BEAT_SUMMARY);
  assign reset_beat    = m_axis_tdata[44];

  always_ff @(posedge clk) begin
    if (rst) begin
      event_done       <= 1'b0;
      event_overflow   <= 1'b0;
      event_partial    <= 1'b0;
      event_reset_seen <= 1'b0;
    end else begin
      event_done       <= summary_taken && !reset_beat;
      event_overflow   <= summary_taken && m_axis_tdata[42];
      event_partial    <= summary_taken && m_axis_tdata[43];
      event_reset_seen <= summary_taken && reset_beat;
    end
  end

endmodule
