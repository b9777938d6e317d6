// ----------------------------------------------------------------
// cbf_gram_unit.sv  Block floating-point Gram matrix of PHY rows
// ----------------------------------------------------------------
module cbf_gram_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         both_reset,
  input  logic         cfg_valid,
  input  logic [1:0]   cfg_codebook,
  input  logic [9:0]   cfg_offset,
  input  logic [95:0]  s_tdata,
  input  logic         s_tvalid,
  input  logic         s_tlast,
  output logic         ready,
  output logic         rec_valid,
  output logic [255:0] rec_data,
  input  logic         rec_ready
);

  localparam logic [9:0]  GROUPS_MAX  = 10'd512;
  localparam logic [27:0] TRACE_LIMIT = 28'd2040;

  // ----------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------

  logic        accept;
  logic        beat_valid;
  logic        beat_last;
  logic [95:0] beat_data;
  logic [1:0]  gap;
  logic        beat_enable;
  logic        beat_clock;

  // The stream port is ready & ~rst, since the ready flop only sees rst
  // one cycle late.
  assign accept = s_tvalid & ready & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // Registers behind a clock gate see the synchronous reset only through
  // their gate, so every unit gate also opens in reset.
  assign beat_enable = accept | rst;

  cbf_clock_gate #(
    .DRIVE (3)
  ) u_beat_gate (
    .clk         (clk),
    .enable      (beat_enable),
    .test_enable (test_mode),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_last <= s_tlast;
    beat_data <= s_tdata;
  end

  // ----------------------------------------------------------------
  // Stream rules
  // ----------------------------------------------------------------

  logic       in_progress;
  logic       active;
  logic       overflow;
  logic [1:0] row;
  logic [9:0] group_count;
  logic [9:0] count_next;
  logic       row_first;
  logic       row_last;
  logic       start;
  logic       keep;
  logic       dropping;
  logic       end_pending;
  logic [9:0] end_count;
  logic       end_overflow;
  logic       end_partial;
  logic       end_load;
  logic       group_in_flight;
  logic       sums_waiting;
  logic       round_start;
  logic       write_last;
  logic [1:0] sounding_codebook;
  logic [9:0] sounding_offset;

  assign row_first  = (row == 2'd0);
  assign row_last   = (row == 2'd3);
  assign count_next = group_count + {9'd0, row_last};
  assign start      = beat_valid & ~in_progress;
  assign keep       = start | (beat_valid & in_progress & active & ~overflow);
  assign dropping   = beat_valid & in_progress & active & overflow;

  // Sounding in progress
  // Only both_reset clears it, so after rst alone the rest of an
  // interrupted sounding is dropped up to its tlast.
  always_ff @(posedge clk) begin
    if (both_reset) begin
      in_progress <= 1'b0;
    end else if (beat_valid) begin
      in_progress <= ~beat_last;
    end
  end

  // Group position and count
  always_ff @(posedge clk) begin
    if (rst) begin
      active      <= 1'b0;
      overflow    <= 1'b0;
      row         <= 2'd0;
      group_count <= 10'd0;
    end else if (keep && beat_last) begin
      active      <= 1'b0;
      row         <= 2'd0;
      group_count <= 10'd0;
    end else if (keep) begin
      active      <= 1'b1;
      row         <= row + 2'd1;
      group_count <= count_next;
      if (row_last && count_next == GROUPS_MAX) begin
        overflow <= 1'b1;
      end
    end else if (dropping && beat_last) begin
      active      <= 1'b0;
      overflow    <= 1'b0;
      group_count <= 10'd0;
    end
  end

  // Configuration of the sounding
  always_ff @(posedge clk) begin
    if (start) begin
      sounding_codebook <= cfg_codebook;
      sounding_offset   <= cfg_offset;
    end
  end

  // End record request
  always_ff @(posedge clk) begin
    if (rst) begin
      end_pending <= 1'b0;
    end else if ((keep || dropping) && beat_last) begin
      end_pending <= 1'b1;
    end else if (end_load) begin
      end_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((keep || dropping) && beat_last) begin
      end_count    <= dropping ? group_count : count_next;
      end_overflow <= dropping;
      end_partial  <= keep & ~row_last;
    end
  end

  // Group in flight from its row 3 to its record, and until its sums
  // start to drain
  always_ff @(posedge clk) begin
    if (rst) begin
      group_in_flight <= 1'b0;
      sums_waiting    <= 1'b0;
    end else begin
      if (keep && row_last) begin
        group_in_flight <= 1'b1;
      end else if (write_last) begin
        group_in_flight <= 1'b0;
      end
      if (keep && row_last) begin
        sums_waiting <= 1'b1;
      end else if (round_start) begin
        sums_waiting <= 1'b0;
      end
    end
  end

  // Stream ready
  // At most one beat every 4 cycles. Every beat waits while an end
  // record is queued, so that it never passes a group of its sounding.
  // The next group's row 0 overwrites the accumulators as they drain,
  // so it waits while finished sums could not drain at once.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      gap   <= 2'd0;
    end else begin
      ready <= cfg_valid & ~accept & (gap <= 2'd1) & ~end_pending
               & ~(row_first & sums_waiting & rec_valid);
      if (accept) begin
        gap <= 2'd3;
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Product issue
  // ----------------------------------------------------------------

  logic        issue_active;
  logic [1:0]  issue_phase;
  logic        issue_first;
  logic        issue_last;
  logic        select_valid;
  logic [1:0]  select_phase;
  logic        select_first;
  logic        select_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active <= 1'b0;
      issue_phase  <= 2'd0;
    end else if (keep) begin
      issue_active <= 1'b1;
      issue_phase  <= 2'd1;
    end else if (issue_active) begin
      issue_active <= (issue_phase != 2'd3);
      issue_phase  <= issue_phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      issue_first <= row_first;
      issue_last  <= row_last;
    end
  end

  assign select_valid = keep | issue_active;
  assign select_phase = keep ? 2'd0 : issue_phase;
  assign select_first = keep ? row_first : issue_first;
  assign select_last  = keep ? row_last : issue_last;

  // Operand selection
  // Phase 0 forms the four diagonal terms. Lanes 0 and 1 then take
  // a01, a02, a03 and lanes 2 and 3 take a12, a13, a23, real part in
  // the even lane and imaginary part in the odd lane.
  logic signed [11:0] in_phase [4];
  logic signed [11:0] quadrature [4];
  logic signed [11:0] select_a [4][2];
  logic signed [11:0] select_b [4][2];
  logic signed [11:0] operand_a [4][2];
  logic signed [11:0] operand_b [4][2];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      in_phase[c]   = beat_data[24 * c +: 12];
      quadrature[c] = beat_data[24 * c + 12 +: 12];
    end
  end

  always_comb begin
    case (select_phase)
      2'd0: begin
        for (int lane = 0; lane < 4; lane++) begin
          select_a[lane][0] = in_phase[lane];
          select_b[lane][0] = in_phase[lane];
          select_a[lane][1] = quadrature[lane];
          select_b[lane][1] = quadrature[lane];
        end
      end
      default: begin
        // a01, a02, a03
        select_a[0][0] = in_phase[0];
        select_b[0][0] = in_phase[select_phase];
        select_a[0][1] = quadrature[0];
        select_b[0][1] = quadrature[select_phase];
        select_a[1][0] = in_phase[0];
        select_b[1][0] = quadrature[select_phase];
        select_a[1][1] = quadrature[0];
        select_b[1][1] = in_phase[select_phase];
        // a12, a13, a23
        select_a[2][0] = (select_phase == 2'd3) ? in_phase[2] : in_phase[1];
        select_b[2][0] = (select_phase == 2'd1) ? in_phase[2] : in_phase[3];
        select_a[2][1] = (select_phase == 2'd3) ? quadrature[2] : quadrature[1];
        select_b[2][1] = (select_phase == 2'd1) ? quadrature[2] : quadrature[3];
        select_a[3][0] = (select_phase == 2'd3) ? in_phase[2] : in_phase[1];
        select_b[3][0] = (select_phase == 2'd1) ? quadrature[2] : quadrature[3];
        select_a[3][1] = (select_phase == 2'd3) ? quadrature[2] : quadrature[1];
        select_b[3][1] = (select_phase == 2'd1) ? in_phase[2] : in_phase[3];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    operand_a <= select_a;
    operand_b <= select_b;
  end

  // ----------------------------------------------------------------
  // Pipeline control
  // ----------------------------------------------------------------

  logic       operand_valid;
  logic [1:0] operand_phase;
  logic       operand_first;
  logic       operand_last;
  logic       product_valid;
  logic [1:0] product_phase;
  logic       product_first;
  logic       product_last;
  logic       term_valid;
  logic [1:0] term_phase;
  logic       term_first;
  logic       term_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      term_valid    <= 1'b0;
    end else begin
      operand_valid <= select_valid;
      product_valid <= operand_valid;
      term_valid    <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_phase <= select_phase;
    operand_first <= select_first;
    operand_last  <= select_last;
    product_phase <= operand_phase;
    product_first <= operand_first;
    product_last  <= operand_last;
    term_phase    <= product_phase;
    term_first    <= product_first;
    term_last     <= product_last;
  end

  // ----------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------

  logic               round_step;
  logic signed [26:0] head [4];
  logic signed [26:0] tail [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    cbf_gram_lane u_lane (
      .clk        (clk),
      .rst        (rst),
      .test_mode  (test_mode),
      .first_a    (operand_a[lane][0]),
      .first_b    (operand_b[lane][0]),
      .second_a   (operand_a[lane][1]),
      .second_b   (operand_b[lane][1]),
      .subtract   ((lane % 2 == 1) && (product_phase != 2'd0)),
      .accumulate (term_valid),
      .restart    (term_first),
      .drain      (round_step),
      .head       (head[lane]),
      .tail       (tail[lane])
    );
  end

  // ----------------------------------------------------------------
  // Block exponent
  // ----------------------------------------------------------------

  logic [27:0] trace;
  logic [16:0] greater;
  logic [4:0]  exponent_next;
  logic [4:0]  exponent;
  logic [16:0] round_select;
  logic [15:0] sticky_mask;
  logic        trace_enable;
  logic        trace_clock;

  // The finished diagonal sums sit at the tail while row 3 adds its
  // phase 1 terms
  assign trace_enable = (term_valid & term_last & (term_phase == 2'd1)) | rst;

  cbf_clock_gate u_trace_gate (
    .clk         (clk),
    .enable      (trace_enable),
    .test_enable (test_mode),
    .gated_clk   (trace_clock)
  );

  always_ff @(posedge trace_clock) begin
    trace <= 28'(tail[0][25:0]) + 28'(tail[1][25:0])
           + 28'(tail[2][25:0]) + 28'(tail[3][25:0]);
  end

  // Thermometer of trace > 2040 * 2^k
  always_ff @(posedge clk) begin
    for (int k = 0; k < 17; k++) begin
      greater[k] <= trace > (TRACE_LIMIT << k);
    end
  end

  // Exponent and the masks of its round and sticky bits
  // They settle in the cycle in which the last sums of the group land,
  // which is the first cycle the drain can start.
  always_comb begin
    exponent_next = 5'd0;
    for (int k = 0; k < 17; k++) begin
      if (greater[k]) begin
        exponent_next = 5'(k + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    exponent <= exponent_next;
    for (int k = 0; k < 16; k++) begin
      round_select[k] <= greater[k] & ~greater[k + 1];
      sticky_mask[k]  <= greater[k + 1];
    end
    round_select[16] <= greater[16];
  end

  // ----------------------------------------------------------------
  // Rounding
  // ----------------------------------------------------------------

  logic       sums_full;
  logic       round_active;
  logic [1:0] round_phase;
  logic       write_valid;
  logic [1:0] write_phase;
  logic [11:0] mantissa [4];

  assign round_start = sums_full & (~rec_valid | rec_ready);
  assign round_step  = round_start | round_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      sums_full <= 1'b0;
    end else if (term_valid && term_last && term_phase == 2'd3) begin
      sums_full <= 1'b1;
    end else if (round_start) begin
      sums_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      round_active <= 1'b0;
      round_phase  <= 2'd0;
      write_valid  <= 1'b0;
      write_phase  <= 2'd0;
    end else begin
      if (round_start) begin
        round_active <= 1'b1;
        round_phase  <= 2'd1;
      end else if (round_active) begin
        round_active <= (round_phase != 2'd3);
        round_phase  <= round_phase + 2'd1;
      end
      write_valid <= round_step;
      write_phase <= round_start ? 2'd0 : round_phase;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_rounder
    cbf_gram_rounder u_rounder (
      .clk          (clk),
      .value        (head[lane]),
      .exponent     (exponent),
      .round_select (round_select),
      .sticky_mask  (sticky_mask),
      .mantissa     (mantissa[lane])
    );
  end

  assign write_last = write_valid & (write_phase == 2'd3);

  // ----------------------------------------------------------------
  // Record register
  // ----------------------------------------------------------------

  logic [208:0] record;
  logic         record_end;

  assign end_load = end_pending & ~group_in_flight & (~rec_valid | rec_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else if (write_last || end_load) begin
      rec_valid <= 1'b1;
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  // Mantissas by phase
  // An end record clears every mantissa field, so each phase's gate also
  // opens on end_load.
  logic [3:0] record_enable;
  logic [3:0] record_clock;

  for (genvar phase = 0; phase < 4; phase++) begin : g_record_gate
    assign record_enable[phase] = end_load | (write_valid & (write_phase == 2'(phase))) | rst;

    cbf_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_enable[phase]),
      .test_enable (test_mode),
      .gated_clk   (record_clock[phase])
    );
  end

  // Fields by the phase that writes them
  logic [47:0] phase0_low;
  logic [16:0] phase0_high;
  logic [23:0] phase1_low;
  logic [23:0] phase1_high;
  logic [23:0] phase2_low;
  logic [23:0] phase2_high;
  logic [23:0] phase3_low;
  logic [23:0] phase3_high;

  always_ff @(posedge record_clock[0]) begin
    if (end_load) begin
      phase0_low  <= {24'd0, sounding_offset, sounding_codebook, end_partial, end_overflow, end_count};
      phase0_high <= '0;
      record_end  <= 1'b1;
    end else begin
      phase0_low  <= {mantissa[3], mantissa[2], mantissa[1], mantissa[0]};
      phase0_high <= {sounding_offset, sounding_codebook, exponent};
      record_end  <= 1'b0;
    end
  end

  always_ff @(posedge record_clock[1]) begin
    phase1_low  <= end_load ? 24'd0 : {mantissa[1], mantissa[0]};
    phase1_high <= end_load ? 24'd0 : {mantissa[3], mantissa[2]};
  end

  always_ff @(posedge record_clock[2]) begin
    phase2_low  <= end_load ? 24'd0 : {mantissa[1], mantissa[0]};
    phase2_high <= end_load ? 24'd0 : {mantissa[3], mantissa[2]};
  end

  always_ff @(posedge record_clock[3]) begin
    phase3_low  <= end_load ? 24'd0 : {mantissa[1], mantissa[0]};
    phase3_high <= end_load ? 24'd0 : {mantissa[3], mantissa[2]};
  end

  assign record = {phase0_high, phase3_high, phase2_high, phase1_high,
                   phase3_low, phase2_low, phase1_low, phase0_low};

  assign rec_data = {record_end, 46'd0, record};

  // ----------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------

  // Every unit gate opens in reset
  beat_gate_opens_in_reset: assert property (@(posedge clk)
    rst |-> beat_enable);

  trace_gate_opens_in_reset: assert property (@(posedge clk)
    rst |-> trace_enable);

  record_gates_open_in_reset: assert property (@(posedge clk)
    rst |-> &record_enable);

  // Finished sums are never overwritten before they drain, and only
  // the next group's row 0 shares cycles with a drain
  sums_drained_in_time: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    term_valid |-> !(sums_full && !round_start) && !(round_step && !term_first));

  // The record register is never written while it holds a record
  record_register_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (write_valid || end_load) |-> !(rec_valid && !rec_ready));

endmodule
