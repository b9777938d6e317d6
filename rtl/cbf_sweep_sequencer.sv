// ----------------------------------------------------------------
// cbf_sweep_sequencer.sv  Step schedule, group loading and results
// ----------------------------------------------------------------
module cbf_sweep_sequencer
  import cbf_pkg::*;
  import cbf_schedule_pkg::*;
#(
  parameter int SLOTS    = cbf_pkg::SLOTS,
  parameter int INTERVAL = cbf_pkg::SLOT_INTERVAL,
  localparam int SLOT_BITS = (SLOTS > 1) ? $clog2(SLOTS) : 1
) (
  input  logic                                  clk,
  input  logic                                  rst,

  input  logic                                  record_valid,
  input  logic [255:0]                          record_data,
  output logic                                  record_ready,

  output logic                                  rsv_valid,
  output logic                                  rsv_is_end,
  input  logic                                  rsv_ready,
  output logic                                  res_valid,
  output logic                                  res_is_end,
  output logic [255:0]                          res_word0,
  output logic [255:0]                          res_word1,
  output logic [23:0]                           res_end,

  output logic [READ_PORTS-1:0]                 read_enable,
  output logic [READ_PORTS-1:0][SLOT_BITS-1:0]  read_slot,
  output logic [READ_PORTS-1:0][4:0]            read_word,
  input  logic [READ_PORTS-1:0][WORD_BITS-1:0]  read_data,
  output logic [WRITE_PORTS-1:0]                write_enable,
  output logic [WRITE_PORTS-1:0][SLOT_BITS-1:0] write_slot,
  output logic [WRITE_PORTS-1:0][4:0]           write_word,
  output logic [WRITE_PORTS-1:0][WORD_BITS-1:0] write_data,
  output logic [SLOTS-1:0]                      identity_set,

  output logic                                  angle_valid,
  output logic [1:0][WORD_BITS-1:0]             angle_pp,
  output logic [1:0][WORD_BITS-1:0]             angle_qq,
  output logic [1:0][WORD_BITS-1:0]             angle_pq,
  input  logic                                  phase_valid,
  input  logic [1:0]                            skip,
  input  logic [1:0][12:0]                      phase_bits,
  input  logic                                  theta_valid,
  input  logic [1:0][15:0]                      theta,
  input  logic                                  diagonal_valid,
  input  logic [1:0][10:0]                      new_pp,
  input  logic [1:0][10:0]                      new_qq,

  output logic [1:0]                            lane_valid,
  output logic [1:0][WORD_BITS-1:0]             lane_first,
  output logic [1:0][WORD_BITS-1:0]             lane_second,
  output logic [1:0][12:0]                      lane_phase_bits,
  output logic [1:0]                            lane_conjugate,
  output logic [1:0]                            lane_skip,
  output logic [1:0][15:0]                      lane_theta,
  input  logic [1:0]                            lane_out_valid,
  input  logic [1:0][WORD_BITS-1:0]             lane_out_first,
  input  logic [1:0][WORD_BITS-1:0]             lane_out_second
);

  // ================================================================
  // Schedule
  // ================================================================
  localparam int        PERIOD     = SLOTS * INTERVAL;
  localparam int        CYCLE_BITS = $clog2(PERIOD);
  localparam schedule_t SCHEDULE   = schedule_table(SLOTS, INTERVAL);

  function automatic int entry(int index);
    return schedule_entry(SCHEDULE, index);
  endfunction

  localparam int SCHEDULE_VALID = entry(ENTRY_VALID);
  localparam int FIRST_ISSUE    = entry(ENTRY_FIRST_ISSUE);
  localparam int SECOND_ISSUE   = entry(ENTRY_SECOND_ISSUE);
  localparam int PIVOT_WRITE    = entry(ENTRY_PIVOT_WRITE);
  localparam int RESULT_CYCLE   = entry(ENTRY_RESULT);
  localparam int LOAD_FIRST     = entry(ENTRY_LOAD_FIRST);
  localparam int LOAD_LAST      = entry(ENTRY_LOAD_LAST);
  localparam int PHASE_READY    = ANGLE_ISSUE + ANGLE_PHASE_LATENCY;
  localparam int THETA_READY    = ANGLE_ISSUE + ANGLE_THETA_LATENCY;
  localparam int DIAGONAL_READY = ANGLE_ISSUE + ANGLE_DIAGONAL_LATENCY;
  localparam int CROSS_RETURN   = FIRST_ISSUE + LANE_LATENCY;
  localparam int STEP_WRITES    = LOAD_ITEM;

  if (SCHEDULE_VALID != 1) begin : no_schedule
    $error("cbf_sweep_sequencer: no schedule fits %0d slots at interval %0d", SLOTS, INTERVAL);
  end

  // Clock cycle at which a slot's step reaches an offset
  function automatic logic [CYCLE_BITS-1:0] slot_cycle(int slot, int offset);
    return CYCLE_BITS'((slot * INTERVAL + offset + PERIOD) % PERIOD);
  endfunction

  // Lane operations: 0 cross block, 1-4 V rows, 5 second cross pass
  function automatic int issue_cycle(int operation);
    return (operation < 5) ? FIRST_ISSUE + operation : SECOND_ISSUE;
  endfunction

  // Pivot pair whose rotation a lane applies
  function automatic int operation_pair(int lane, int operation);
    if (operation == 0) begin
      return 1;
    end else if (operation == 5) begin
      return 0;
    end
    return lane;
  endfunction

  // A Q half of -2048 stays -2048, where the reference model would
  // carry +2048. Off-diagonal words stay below about half the trace
  // (1020), so the case does not arise.
  function automatic logic [WORD_BITS-1:0] conjugate(logic [WORD_BITS-1:0] value);
    return {-value[WORD_BITS-1:HALF_BITS], value[HALF_BITS-1:0]};
  endfunction

  function automatic logic [WORD_BITS-1:0] diagonal_word(logic [10:0] value);
    return {13'd0, value};
  endfunction

  logic [CYCLE_BITS-1:0] cycle;

  always_ff @(posedge clk) begin
    if (rst || cycle == CYCLE_BITS'(PERIOD - 1)) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 1'b1;
    end
  end

  // ================================================================
  // Slots
  // ================================================================
  logic [SLOTS-1:0]            busy;
  logic [SLOTS-1:0]            busy_next;
  logic [SLOTS-1:0]            final_step;
  logic [SLOTS-1:0]            load_start;
  logic [SLOTS-1:0]            loading;
  logic [SLOTS-1:0]            load_commit;
  logic [SLOTS-1:0][1:0]       step_type;
  logic [SLOTS-1:0][1:0]       type_next;
  logic [SLOTS-1:0][16:0]      group_setting;
  logic [SLOTS-1:0][1:0][12:0] slot_phase;
  logic [SLOTS-1:0][1:0]       slot_skip;
  logic [SLOTS-1:0][1:0][15:0] slot_theta;
  logic                        load_ready;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : slots
    logic             active;
    logic             queued;
    logic             filling;
    logic [4:0]       step_index;
    logic [1:0]       current_type;
    logic [16:0]      setting;
    logic             boundary;
    logic             loadable;
    logic             phase_now;
    logic             theta_now;
    logic [1:0][12:0] phase_hold;
    logic [1:0]       skip_hold;
    logic [1:0][15:0] theta_hold;

    assign busy[slot]          = active;
    assign loading[slot]       = filling;
    assign step_type[slot]     = current_type;
    assign group_setting[slot] = setting;
    assign final_step[slot]    = active && step_index == 5'(STEPS - 1);
    // A load may end in the period's last cycle, so its commit counts
    // for the next period at once
    assign busy_next[slot]     = (active && !final_step[slot]) || queued || load_commit[slot];
    assign type_next[slot]     = (active && !final_step[slot] && current_type != 2'd2)
                               ? current_type + 1'b1 : 2'd0;

    assign boundary          = cycle == slot_cycle(slot, PERIOD - 1);
    assign loadable          = !queued && (!active || final_step[slot]);
    assign load_start[slot]  = cycle == slot_cycle(slot, LOAD_FIRST - 1) && loadable && load_ready;
    assign load_commit[slot] = cycle == slot_cycle(slot, LOAD_LAST) && filling;

    // Step and group state, updated on the slot's period boundary
    always_ff @(posedge clk) begin
      if (rst) begin
        active       <= 1'b0;
        queued       <= 1'b0;
        filling      <= 1'b0;
        step_index   <= '0;
        current_type <= '0;
      end else begin
        if (boundary) begin
          active       <= busy_next[slot];
          current_type <= type_next[slot];
          step_index   <= (active && !final_step[slot]) ? step_index + 1'b1 : 5'd0;
          queued       <= 1'b0;
        end else if (load_commit[slot]) begin
          queued <= 1'b1;
        end
        if (load_start[slot]) begin
          filling <= 1'b1;
        end else if (load_commit[slot]) begin
          filling <= 1'b0;
        end
      end
    end

    // Exponent, codebook and offset of the group
    always_ff @(posedge clk) begin
      if (load_commit[slot]) begin
        setting <= record_data[208:192];
      end
    end

    // Angle-unit results, kept until the step's last lane issue
    assign phase_now = cycle == slot_cycle(slot, PHASE_READY) && active;
    assign theta_now = cycle == slot_cycle(slot, THETA_READY) && active;

    always_ff @(posedge clk) begin
      if (phase_now) begin
        phase_hold <= phase_bits;
        skip_hold  <= skip;
      end
      if (theta_now) begin
        theta_hold <= theta;
      end
    end

    assign slot_phase[slot] = phase_now ? phase_bits : phase_hold;
    assign slot_skip[slot]  = phase_now ? skip : skip_hold;
    assign slot_theta[slot] = theta_now ? theta : theta_hold;
  end

  // ================================================================
  // Records and reservations
  // ================================================================
  // End records wait behind the groups loaded before them. The queue
  // holds one for every slot plus two, so that soundings of one group
  // or none do not stall the record stream.
  localparam int END_DEPTH = SLOTS + 2;
  localparam int END_BITS  = $clog2(END_DEPTH);

  logic                           reserved;
  logic                           reserved_end;
  logic                           end_pop;
  logic [END_DEPTH-1:0][23:0]     end_fields;
  logic [END_DEPTH-1:0][3:0]      end_stamp;
  logic [END_BITS-1:0]            end_head;
  logic [END_BITS-1:0]            end_tail;
  logic [END_BITS:0]              end_count;
  logic                           end_due;
  logic [3:0]                     loaded_count;
  logic [3:0]                     emitted_count;

  assign rsv_valid    = record_valid && !reserved;
  assign rsv_is_end   = record_data[255];
  assign load_ready   = reserved && !reserved_end;
  assign end_pop      = reserved && reserved_end && end_count != (END_BITS + 1)'(END_DEPTH);
  assign record_ready = (|load_commit) || end_pop;
  assign identity_set = load_commit;

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved     <= 1'b0;
      reserved_end <= 1'b0;
      loaded_count <= '0;
    end else begin
      if (record_ready) begin
        reserved <= 1'b0;
      end else if (rsv_valid && rsv_ready) begin
        reserved     <= 1'b1;
        reserved_end <= record_data[255];
      end
      if (|load_commit) begin
        loaded_count <= loaded_count + 1'b1;
      end
    end
  end

  // ================================================================
  // Register-file reads
  // ================================================================
  // Addresses are decoded one cycle ahead and registered, so every
  // read port is driven from flops in the cycle of its read.
  logic [READ_ITEMS-1:0][SLOTS-1:0]      read_hit;
  logic [READ_ITEMS-1:0][SLOTS-1:0][4:0] read_hit_word;

  for (genvar item = 0; item < READ_ITEMS; item++) begin : read_items
    localparam int CYCLE = entry(ENTRY_READ_CYCLE + item);

    for (genvar slot = 0; slot < SLOTS; slot++) begin : slots
      logic [1:0] item_type;

      assign item_type = (CYCLE == 0) ? type_next[slot] : step_type[slot];
      assign read_hit[item][slot] = cycle == slot_cycle(slot, CYCLE - 1)
                                 && ((CYCLE == 0) ? busy_next[slot] : busy[slot]);

      always_comb begin
        case (item_type)
          2'd0:    read_hit_word[item][slot] = 5'(read_item_word(item, 0));
          2'd1:    read_hit_word[item][slot] = 5'(read_item_word(item, 1));
          default: read_hit_word[item][slot] = 5'(read_item_word(item, 2));
        endcase
      end
    end
  end

  logic [READ_PORTS-1:0]                read_enable_next;
  logic [READ_PORTS-1:0][SLOT_BITS-1:0] read_slot_next;
  logic [READ_PORTS-1:0][4:0]           read_word_next;
  logic [READ_PORTS-1:0][3:0]           read_claims;

  always_comb begin
    read_enable_next = '0;
    read_slot_next   = '0;
    read_word_next   = '0;
    read_claims      = '0;
    for (int port = 0; port < READ_PORTS; port++) begin
      for (int item = 0; item < READ_ITEMS; item++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (entry(ENTRY_READ_PORT + item) == port && read_hit[item][slot]) begin
            read_enable_next[port] = 1'b1;
            read_slot_next[port]   = read_slot_next[port] | SLOT_BITS'(slot);
            read_word_next[port]   = read_word_next[port] | read_hit_word[item][slot];
            read_claims[port]      = read_claims[port] + 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= '0;
    end else begin
      read_enable <= read_enable_next;
    end
    read_slot <= read_slot_next;
    read_word <= read_word_next;
  end

  // ================================================================
  // Angle unit
  // ================================================================
  logic [SLOTS-1:0] angle_hit;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : angle_issue
    assign angle_hit[slot] = cycle == slot_cycle(slot, ANGLE_ISSUE) && busy[slot];
  end

  assign angle_valid = |angle_hit;

  for (genvar pair = 0; pair < 2; pair++) begin : pivot_inputs
    assign angle_pp[pair] = read_data[entry(ENTRY_READ_PORT + 3 * pair)];
    assign angle_qq[pair] = read_data[entry(ENTRY_READ_PORT + 3 * pair + 1)];
    assign angle_pq[pair] = read_data[entry(ENTRY_READ_PORT + 3 * pair + 2)];
  end

  // ================================================================
  // Rotation lanes
  // ================================================================
  logic [SLOTS-1:0][OPERATIONS-1:0] issue_hit;
  logic [SLOTS-1:0][OPERATIONS-1:0] theta_hit;
  logic [SLOTS-1:0][OPERATIONS-1:0] return_hit;
  logic [OPERATIONS-1:0]            issue_any;
  logic [1:0][WORD_BITS-1:0]        cross_first;
  logic [1:0][WORD_BITS-1:0]        cross_second;
  logic [9:6]                       cross_conjugate;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : lane_timing
    for (genvar operation = 0; operation < OPERATIONS; operation++) begin : operations
      localparam int ISSUE = issue_cycle(operation);

      assign issue_hit[slot][operation]  = cycle == slot_cycle(slot, ISSUE) && busy[slot];
      assign theta_hit[slot][operation]  = cycle == slot_cycle(slot, ISSUE + LANE_THETA_DELAY)
                                        && busy[slot];
      assign return_hit[slot][operation] = cycle == slot_cycle(slot, ISSUE + LANE_LATENCY)
                                        && busy[slot];
    end
  end

  always_comb begin
    issue_any       = '0;
    cross_conjugate = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      issue_any = issue_any | issue_hit[slot];
      for (int item = 6; item < 10; item++) begin
        if (issue_hit[slot][0]) begin
          case (step_type[slot])
            2'd0:    cross_conjugate[item] = cross_conjugate[item] | read_item_conjugate(item, 0);
            2'd1:    cross_conjugate[item] = cross_conjugate[item] | read_item_conjugate(item, 1);
            default: cross_conjugate[item] = cross_conjugate[item] | read_item_conjugate(item, 2);
          endcase
        end
      end
    end
  end

  // Cross block between the two passes
  if (SECOND_ISSUE == CROSS_RETURN) begin : cross_direct
    assign cross_first  = lane_out_first;
    assign cross_second = lane_out_second;
  end else begin : cross_held
    logic                      capture;
    logic [1:0][WORD_BITS-1:0] held_first;
    logic [1:0][WORD_BITS-1:0] held_second;

    always_comb begin
      capture = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        capture = capture | return_hit[slot][0];
      end
    end

    always_ff @(posedge clk) begin
      if (capture) begin
        held_first  <= lane_out_first;
        held_second <= lane_out_second;
      end
    end

    assign cross_first  = held_first;
    assign cross_second = held_second;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    always_comb begin
      lane_valid[lane]      = 1'b0;
      lane_phase_bits[lane] = '0;
      lane_skip[lane]       = 1'b0;
      lane_conjugate[lane]  = 1'b0;
      lane_theta[lane]      = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int operation = 0; operation < OPERATIONS; operation++) begin
          if (issue_hit[slot][operation]) begin
            lane_valid[lane]      = 1'b1;
            lane_phase_bits[lane] = lane_phase_bits[lane]
                                  | slot_phase[slot][operation_pair(lane, operation)];
            lane_skip[lane]       = lane_skip[lane] | slot_skip[slot][operation_pair(lane, operation)];
            lane_conjugate[lane]  = lane_conjugate[lane] | (operation == 5);
          end
          if (theta_hit[slot][operation]) begin
            lane_theta[lane] = lane_theta[lane] | slot_theta[slot][operation_pair(lane, operation)];
          end
        end
      end
    end

    // Operands: cross block and V rows from the read ports, then the
    // lanes' own cross results transposed for the second pass
    always_comb begin
      lane_first[lane]  = '0;
      lane_second[lane] = '0;
      for (int operation = 0; operation < 5; operation++) begin
        if (issue_any[operation]) begin
          lane_first[lane]  = lane_first[lane]
                            | read_data[entry(ENTRY_READ_PORT + 6 + 4 * operation + 2 * lane)];
          lane_second[lane] = lane_second[lane]
                            | read_data[entry(ENTRY_READ_PORT + 7 + 4 * operation + 2 * lane)];
        end
      end
      if (issue_any[0]) begin
        if (cross_conjugate[6 + 2 * lane]) begin
          lane_first[lane] = conjugate(lane_first[lane]);
        end
        if (cross_conjugate[7 + 2 * lane]) begin
          lane_second[lane] = conjugate(lane_second[lane]);
        end
      end
      if (issue_any[5]) begin
        lane_first[lane]  = (lane == 0) ? cross_first[0] : cross_second[0];
        lane_second[lane] = (lane == 0) ? cross_first[1] : cross_second[1];
      end
    end
  end

  // ================================================================
  // Register-file writes
  // ================================================================
  logic [WRITE_ITEMS-1:0][SLOTS-1:0]      write_hit;
  logic [WRITE_ITEMS-1:0][SLOTS-1:0][4:0] write_hit_word;
  logic [WRITE_ITEMS-1:0][SLOTS-1:0]      write_hit_conjugate;

  for (genvar item = 0; item < WRITE_ITEMS; item++) begin : write_items
    localparam int CYCLE = entry(ENTRY_WRITE_CYCLE + item);

    for (genvar slot = 0; slot < SLOTS; slot++) begin : slots
      logic gate;

      if (item >= LOAD_ITEM) begin : load
        assign gate = (CYCLE == LOAD_FIRST) ? load_start[slot] : loading[slot];
      end else begin : step
        assign gate = busy[slot];
      end

      assign write_hit[item][slot] = cycle == slot_cycle(slot, CYCLE - 1) && gate;

      always_comb begin
        case (step_type[slot])
          2'd0: begin
            write_hit_word[item][slot]      = 5'(write_item_word(item, 0));
            write_hit_conjugate[item][slot] = write_item_conjugate(item, 0);
          end
          2'd1: begin
            write_hit_word[item][slot]      = 5'(write_item_word(item, 1));
            write_hit_conjugate[item][slot] = write_item_conjugate(item, 1);
          end
          default: begin
            write_hit_word[item][slot]      = 5'(write_item_word(item, 2));
            write_hit_conjugate[item][slot] = write_item_conjugate(item, 2);
          end
        endcase
      end
    end
  end

  logic [WRITE_PORTS-1:0]                write_enable_next;
  logic [WRITE_PORTS-1:0][SLOT_BITS-1:0] write_slot_next;
  logic [WRITE_PORTS-1:0][4:0]           write_word_next;
  logic [WRITE_PORTS-1:0][3:0]           write_claims;
  logic [WRITE_ITEMS-1:0]                write_item_next;
  logic [WRITE_ITEMS-1:0]                write_conjugate_next;
  logic [WRITE_ITEMS-1:0]                write_item;
  logic [WRITE_ITEMS-1:0]                write_conjugate;

  always_comb begin
    write_enable_next    = '0;
    write_slot_next      = '0;
    write_word_next      = '0;
    write_claims         = '0;
    write_item_next      = '0;
    write_conjugate_next = '0;
    for (int item = 0; item < WRITE_ITEMS; item++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (write_hit[item][slot]) begin
          write_item_next[item]      = 1'b1;
          write_conjugate_next[item] = write_conjugate_next[item] | write_hit_conjugate[item][slot];
        end
      end
    end
    for (int port = 0; port < WRITE_PORTS; port++) begin
      for (int item = 0; item < WRITE_ITEMS; item++) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (entry(ENTRY_WRITE_PORT + item) == port && write_hit[item][slot]) begin
            write_enable_next[port] = 1'b1;
            write_slot_next[port]   = write_slot_next[port] | SLOT_BITS'(slot);
            write_word_next[port]   = write_word_next[port] | write_hit_word[item][slot];
            write_claims[port]      = write_claims[port] + 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= '0;
      write_item   <= '0;
    end else begin
      write_enable <= write_enable_next;
      write_item   <= write_item_next;
    end
    write_slot      <= write_slot_next;
    write_word      <= write_word_next;
    write_conjugate <= write_conjugate_next;
  end

  // New pivot diagonals, held when the write comes after the angle unit
  logic [1:0][10:0] pivot_pp;
  logic [1:0][10:0] pivot_qq;

  if (PIVOT_WRITE == DIAGONAL_READY) begin : pivot_direct
    assign pivot_pp = new_pp;
    assign pivot_qq = new_qq;
  end else begin : pivot_held
    logic             capture;
    logic [1:0][10:0] held_pp;
    logic [1:0][10:0] held_qq;

    always_comb begin
      capture = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        capture = capture | (cycle == slot_cycle(slot, DIAGONAL_READY) && busy[slot]);
      end
    end

    always_ff @(posedge clk) begin
      if (capture) begin
        held_pp <= new_pp;
        held_qq <= new_qq;
      end
    end

    assign pivot_pp = held_pp;
    assign pivot_qq = held_qq;
  end

  // Value of every write item in its write cycle. Pivot words are
  // written on a skip too, because the angle unit then returns the old
  // diagonals and a skipped pq word is zero already.
  logic [WRITE_ITEMS-1:0][WORD_BITS-1:0] item_value;

  always_comb begin
    item_value[0] = diagonal_word(pivot_pp[0]);
    item_value[1] = diagonal_word(pivot_qq[0]);
    item_value[2] = '0;
    item_value[3] = diagonal_word(pivot_pp[1]);
    item_value[4] = diagonal_word(pivot_qq[1]);
    item_value[5] = '0;
    for (int item = 6; item < LOAD_ITEM; item++) begin
      if ((item - 6) % 2 == 0) begin
        item_value[item] = lane_out_first[((item - 6) % 4) / 2];
      end else begin
        item_value[item] = lane_out_second[((item - 6) % 4) / 2];
      end
      if (write_conjugate[item]) begin
        item_value[item] = conjugate(item_value[item]);
      end
    end
    for (int word = 0; word < 4; word++) begin
      item_value[LOAD_ITEM + word] = {12'd0, record_data[HALF_BITS * word +: HALF_BITS]};
    end
    for (int word = 4; word < LOAD_WORDS; word++) begin
      item_value[LOAD_ITEM + word] = record_data[48 + WORD_BITS * (word - 4) +: WORD_BITS];
    end
  end

  always_comb begin
    write_data = '0;
    for (int port = 0; port < WRITE_PORTS; port++) begin
      for (int item = 0; item < WRITE_ITEMS; item++) begin
        if (entry(ENTRY_WRITE_PORT + item) == port && write_item[item]) begin
          write_data[port] = write_data[port] | item_value[item];
        end
      end
    end
  end

  // ================================================================
  // Results
  // ================================================================
  // One result register serves every slot, because the schedule keeps
  // the copy window of a final step shorter than the slot interval.
  logic [3:0][3:0][WORD_BITS-1:0] result_v;
  logic [3:0][10:0]               result_lambda;
  logic [16:0]                    result_setting;
  logic [3:0]                     copy_row;
  logic                           copy_pivot;
  logic [16:0]                    copy_setting;
  logic                           group_emit;
  logic                           end_emit;

  always_comb begin
    copy_row     = '0;
    copy_pivot   = 1'b0;
    copy_setting = '0;
    group_emit   = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int row = 0; row < 4; row++) begin
        if (cycle == slot_cycle(slot, FIRST_ISSUE + 1 + row + LANE_LATENCY) && final_step[slot]) begin
          copy_row[row] = 1'b1;
        end
      end
      if (cycle == slot_cycle(slot, PIVOT_WRITE) && final_step[slot]) begin
        copy_pivot   = 1'b1;
        copy_setting = copy_setting | group_setting[slot];
      end
      if (cycle == slot_cycle(slot, RESULT_CYCLE - 1) && final_step[slot]) begin
        group_emit = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 4; row++) begin
      if (copy_row[row]) begin
        result_v[row][pivot_index(FINAL_TYPE, 0)] <= lane_out_first[0];
        result_v[row][pivot_index(FINAL_TYPE, 1)] <= lane_out_second[0];
        result_v[row][pivot_index(FINAL_TYPE, 2)] <= lane_out_first[1];
        result_v[row][pivot_index(FINAL_TYPE, 3)] <= lane_out_second[1];
      end
    end
    if (copy_pivot) begin
      result_lambda[pivot_index(FINAL_TYPE, 0)] <= pivot_pp[0];
      result_lambda[pivot_index(FINAL_TYPE, 1)] <= pivot_qq[0];
      result_lambda[pivot_index(FINAL_TYPE, 2)] <= pivot_pp[1];
      result_lambda[pivot_index(FINAL_TYPE, 3)] <= pivot_qq[1];
      result_setting <= copy_setting;
    end
  end

  assign res_word0 = {3'd0, result_setting[16:7], result_setting[6:5], result_setting[4:0],
                      result_lambda[3], result_lambda[2], result_lambda[1], result_lambda[0],
                      result_v[1], result_v[0]};
  assign res_word1 = {64'd0, result_v[3], result_v[2]};

  // End records leave after every group loaded before them
  logic [23:0] head_fields;
  logic [3:0]  head_stamp;

  always_comb begin
    head_fields = '0;
    head_stamp  = '0;
    for (int position = 0; position < END_DEPTH; position++) begin
      if (end_head == END_BITS'(position)) begin
        head_fields = end_fields[position];
        head_stamp  = end_stamp[position];
      end
    end
  end

  assign end_due  = end_count != '0 && head_stamp == emitted_count;
  assign end_emit = end_due && !group_emit;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_head      <= '0;
      end_tail      <= '0;
      end_count     <= '0;
      emitted_count <= '0;
      res_valid     <= 1'b0;
      res_is_end    <= 1'b0;
    end else begin
      if (end_pop) begin
        end_tail <= (end_tail == END_BITS'(END_DEPTH - 1)) ? '0 : end_tail + 1'b1;
      end
      if (end_emit) begin
        end_head <= (end_head == END_BITS'(END_DEPTH - 1)) ? '0 : end_head + 1'b1;
      end
      end_count <= end_count + (END_BITS + 1)'(end_pop) - (END_BITS + 1)'(end_emit);
      if (group_emit) begin
        emitted_count <= emitted_count + 1'b1;
      end
      res_valid  <= group_emit || end_emit;
      res_is_end <= end_emit;
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < END_DEPTH; position++) begin
      if (end_pop && end_tail == END_BITS'(position)) begin
        end_fields[position] <= record_data[23:0];
        end_stamp[position]  <= loaded_count;
      end
    end
    if (end_emit) begin
      res_end <= head_fields;
    end
  end

  // ================================================================
  // Checks
  // ================================================================
  // Reservation tables: no port or lane is claimed twice in a cycle
  for (genvar port = 0; port < READ_PORTS; port++) begin : read_port_checks
    assert property (@(posedge clk) disable iff (rst !== 1'b0) read_claims[port] <= 1)
      else $error("sequencer: read port %0d claimed %0d times", port, read_claims[port]);
  end

  for (genvar port = 0; port < WRITE_PORTS; port++) begin : write_port_checks
    assert property (@(posedge clk) disable iff (rst !== 1'b0) write_claims[port] <= 1)
      else $error("sequencer: write port %0d claimed %0d times", port, write_claims[port]);
  end

  logic [3:0] issue_claims;
  logic [3:0] theta_claims;
  logic       return_expected;
  logic       phase_expected;
  logic       theta_expected;
  logic       diagonal_expected;

  always_comb begin
    issue_claims      = '0;
    theta_claims      = '0;
    return_expected   = 1'b0;
    phase_expected    = 1'b0;
    theta_expected    = 1'b0;
    diagonal_expected = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int operation = 0; operation < OPERATIONS; operation++) begin
        issue_claims    = issue_claims + 4'(issue_hit[slot][operation]);
        theta_claims    = theta_claims + 4'(theta_hit[slot][operation]);
        return_expected = return_expected | return_hit[slot][operation];
      end
      phase_expected    = phase_expected | (cycle == slot_cycle(slot, PHASE_READY) && busy[slot]);
      theta_expected    = theta_expected | (cycle == slot_cycle(slot, THETA_READY) && busy[slot]);
      diagonal_expected = diagonal_expected
                        | (cycle == slot_cycle(slot, DIAGONAL_READY) && busy[slot]);
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) issue_claims <= 1 && theta_claims <= 1)
    else $error("sequencer: lane claimed twice (issue %0d, theta %0d)", issue_claims, theta_claims);

  // Pipeline latencies of the CORDIC units as the schedule assumes them
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    lane_out_valid == {2{return_expected}} && phase_valid == phase_expected
    && theta_valid == theta_expected && diagonal_valid == diagonal_expected)
    else $error("sequencer: CORDIC unit output out of schedule");

  // A step's writes, and a new group's load, land before the slot's next step reads
  for (genvar slot = 0; slot < SLOTS; slot++) begin : write_checks
    logic [5:0] outstanding;
    logic [2:0] landing;
    logic       step_start;

    always_comb begin
      landing = '0;
      for (int port = 0; port < WRITE_PORTS; port++) begin
        landing = landing + 3'(write_enable[port] && write_slot[port] == SLOT_BITS'(slot));
      end
    end

    assign step_start = cycle == slot_cycle(slot, 0) && busy[slot];

    always_ff @(posedge clk) begin
      if (rst) begin
        outstanding <= '0;
      end else begin
        outstanding <= outstanding - 6'(landing) + (step_start ? 6'(STEP_WRITES) : 6'd0)
                     + (load_start[slot] ? 6'(LOAD_WORDS) : 6'd0);
      end
    end

    assert property (@(posedge clk) disable iff (rst !== 1'b0) step_start |-> outstanding == 0)
      else $error("sequencer: slot %0d starts a step with %0d writes outstanding", slot, outstanding);
  end

  // The record stays at the head, unchanged, while its words are loaded
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    |loading |-> record_valid && !record_data[255])
    else $error("sequencer: group record left the head during its load");
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (|loading && !record_ready) |=> $stable(record_data))
    else $error("sequencer: group record changed during its load");

  // Results leave in load order
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(group_emit && end_due))
    else $error("sequencer: end record and a later group due in one cycle");

endmodule
