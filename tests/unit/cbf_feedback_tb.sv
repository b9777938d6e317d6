// ----------------------------------------------------------------
// cbf_feedback_tb.sv  Tile buffer to MAC stream unit testbench
// ----------------------------------------------------------------
module cbf_feedback_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int          IN_FLIGHT    = 3;
  localparam int          RESET_CYCLES = 16;
  localparam int          WATCHDOG     = 3_000_000;
  localparam int          IDLE_LIMIT   = 100_000;
  localparam logic [63:0] RESET_BEAT   = 64'hB000_1000_0000_0000;

  localparam int MODE_PLAIN   = 0;
  localparam int MODE_COLLIDE = 1;
  localparam int MODE_RESET   = 2;

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5205 clk = ~clk;

  logic            rsv_valid = 1'b0;
  logic            rsv_is_end = 1'b0;
  logic            rsv_ready;
  logic            res_valid = 1'b0;
  logic            res_is_end = 1'b0;
  logic [255:0]    res_word0 = '0;
  logic [255:0]    res_word1 = '0;
  logic [23:0]     res_end = '0;

  logic [1:0][15:0] group_landed;
  logic            place_release;
  logic            place_bank;
  logic [3:0]      place_index;
  logic            end_ready;
  logic [23:0]     end_record;
  logic [4:0]      end_groups;
  logic [1:0]      end_tile;
  logic            end_release;

  logic            access_request;
  logic            access_write;
  logic            access_bank;
  logic [5:0]      access_address;
  logic [255:0]    access_data;
  logic            access_grant;
  logic [255:0]    read_data;

  logic            item_valid;
  logic            item_ready;
  logic [3:0]      item_type;
  logic            item_wide;
  logic            item_last;
  logic [95:0]     item_payload;

  logic [63:0]     m_axis_tdata;
  logic            m_axis_tvalid;
  logic            m_axis_tready = 1'b0;
  logic            m_axis_tlast;

  logic            event_done;
  logic            event_overflow;
  logic            event_partial;
  logic            event_reset_seen;

  cbf_tile_buffer u_tile_buffer (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (1'b0),
    .rsv_valid        (rsv_valid),
    .rsv_is_end       (rsv_is_end),
    .rsv_ready        (rsv_ready),
    .res_valid        (res_valid),
    .res_is_end       (res_is_end),
    .res_word0        (res_word0),
    .res_word1        (res_word1),
    .res_end          (res_end),
    .group_landed     (group_landed),
    .place_release    (place_release),
    .place_bank       (place_bank),
    .place_index      (place_index),
    .end_ready        (end_ready),
    .end_record       (end_record),
    .end_groups       (end_groups),
    .end_tile         (end_tile),
    .end_release      (end_release),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_bank      (access_bank),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_grant     (access_grant),
    .read_data        (read_data)
  );

  cbf_feedback_unit u_feedback (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (1'b0),
    .group_landed     (group_landed),
    .place_release    (place_release),
    .place_bank       (place_bank),
    .place_index      (place_index),
    .end_ready        (end_ready),
    .end_record       (end_record),
    .end_groups       (end_groups),
    .end_tile         (end_tile),
    .end_release      (end_release),
    .access_request   (access_request),
    .access_write     (access_write),
    .access_bank      (access_bank),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_grant     (access_grant),
    .read_data        (read_data),
    .item_valid       (item_valid),
    .item_ready       (item_ready),
    .item_type        (item_type),
    .item_wide        (item_wide),
    .item_last        (item_last),
    .item_payload     (item_payload)
  );

  cbf_report_stream u_report_stream (
    .clk              (clk),
    .rst              (rst),
    .test_mode        (1'b0),
    .item_valid       (item_valid),
    .item_ready       (item_ready),
    .item_type        (item_type),
    .item_wide        (item_wide),
    .item_last        (item_last),
    .item_payload     (item_payload),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .m_axis_tlast     (m_axis_tlast),
    .event_done       (event_done),
    .event_overflow   (event_overflow),
    .event_partial    (event_partial),
    .event_reset_seen (event_reset_seen)
  );

  // ----------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------

  logic [255:0] item_word0[$];
  logic [255:0] item_word1[$];
  logic [23:0]  item_end_fields[$];
  bit           item_is_end[$];
  int           item_sounding[$];

  int           sounding_mode[$];
  int           sounding_first_item[$];

  logic [63:0]  expected_data[$];
  bit           expected_last[$];
  int           expected_sounding[$];

  int           errors = 0;
  int           cycle = 0;
  string        fault = "";
  int           budget = 150;

  // One generator for every process, so both simulators draw the same sequence
  int unsigned random_state = 32'h1234_5678;

  function automatic int draw(input int low, input int high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return low + int'(random_state % (high - low + 1));
  endfunction

  // Every failure names its check
  bit reported[string];

  task automatic fail(input string check, input string message);
    errors++;
    if (errors <= 20 || !reported.exists(check)) begin
      $display("CHECK %s FAIL cycle %0d: %s", check, cycle, message);
    end
    reported[check] = 1'b1;
  endtask

  task automatic load_vectors(input string path);
    int           file;
    int           status;
    string        line;
    int           index;
    int           groups;
    int           mode;
    logic [255:0] word0;
    logic [255:0] word1;
    logic [23:0]  fields;
    int           last;
    logic [63:0]  data;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR: cannot open %s", path);
      $display("UNIT FAIL");
      $finish;
    end
    while (!$feof(file)) begin
      status = $fgets(line, file);
      if (status == 0 || line.len() < 2 || line[0] == "#") begin
        continue;
      end
      case (line[0])
        "S": begin
          status = $sscanf(line, "S %h %h %h", index, groups, mode);
          sounding_mode.push_back(mode);
          sounding_first_item.push_back(item_is_end.size());
        end
        "G": begin
          status = $sscanf(line, "G %h %h", word1, word0);
          item_word0.push_back(word0);
          item_word1.push_back(word1);
          item_end_fields.push_back('0);
          item_is_end.push_back(1'b0);
          item_sounding.push_back(sounding_mode.size() - 1);
        end
        "E": begin
          status = $sscanf(line, "E %h", fields);
          item_word0.push_back('0);
          item_word1.push_back('0);
          item_end_fields.push_back(fields);
          item_is_end.push_back(1'b1);
          item_sounding.push_back(sounding_mode.size() - 1);
        end
        "B": begin
          status = $sscanf(line, "B %h %h", last, data);
          expected_data.push_back(data);
          expected_last.push_back(last != 0);
          expected_sounding.push_back(sounding_mode.size() - 1);
        end
        default: begin
          fail("vectors", $sformatf("unparsed line: %s", line));
        end
      endcase
      if (status < 1) begin
        fail("vectors", $sformatf("unparsed line: %s", line));
      end
    end
    $fclose(file);
  endtask

  // ----------------------------------------------------------------
  // Engine model
  // ----------------------------------------------------------------

  int  reserve_pointer = 0;
  int  result_pointer = 0;
  int  reserve_limit = 0;
  int  reserve_cycle[int];
  int  result_delay[int];
  int  in_flight = 0;
  int  last_group_result = -100;
  bit  resetting = 1'b0;
  int  reset_sounding = -1;
  int  beats_of_sounding[int];
  int  collisions[2] = '{0, 0};
  bit  fast_results = 1'b0;
  int  writing_sounding = -1;

  function automatic bit older_beats_pending(input int sounding);
    return expected_sounding.size() > 0 && expected_sounding[0] < sounding;
  endfunction

  function automatic bit in_delta_readout();
    string name;
    name = u_feedback.state.name();
    return name == "DELTA_READ" || name == "DELTA_DATA" || name == "DELTA_FIELD" || name == "DELTA_SEND";
  endfunction

  // A collide sounding's group result waits for a delta read of the sounding before it
  // that targets the bank the writer is about to fill, so both land in one cycle.
  function automatic bit collision_gate(input int item);
    int sounding;
    bit meet;
    sounding = item_sounding[item];
    if (sounding_mode[sounding] != MODE_COLLIDE || item_is_end[item] || !older_beats_pending(sounding)) begin
      return 1'b1;
    end
    meet = (u_feedback.state.name() == "DELTA_READ") && access_request && (access_bank == u_tile_buffer.write_bank);
    // the fault keeps the two apart instead
    if (fault == "no_collide") begin
      return !in_delta_readout();
    end
    return meet;
  endfunction

  // Now and then a result is very late, longer than the feedback unit needs for a tile.
  // The last group of a tile is held back so in every third sounding.
  function automatic int draw_delay(input int item);
    int sounding;
    sounding = item_sounding[item];
    if (sounding_mode[sounding] == MODE_COLLIDE) begin
      return 0;
    end
    if (!item_is_end[item] && (item - sounding_first_item[sounding]) % 16 == 15 && sounding % 3 == 0) begin
      return 2500;
    end
    if (draw(0, 199) == 0) begin
      return draw(2000, 4000);
    end
    if (fast_results) begin
      return draw(0, 3);
    end
    return draw(0, 60);
  endfunction

  // rsv_ready depends on rsv_is_end, so a reservation counts as taken only at the edge
  bit reserve_taken = 1'b0;

  always @(posedge clk) begin
    reserve_taken <= rsv_valid && rsv_ready && !rst;
  end

  always @(negedge clk) begin
    int sounding;
    rsv_valid <= 1'b0;
    res_valid <= 1'b0;
    if (!rst && !resetting) begin
      // reservation
      if (reserve_taken && reserve_pointer < reserve_limit) begin
        reserve_cycle[reserve_pointer] = cycle;
        result_delay[reserve_pointer]  = draw_delay(reserve_pointer);
        if (!item_is_end[reserve_pointer]) begin
          in_flight++;
        end
        reserve_pointer++;
      end
      if (reserve_pointer < reserve_limit) begin
        sounding = item_sounding[reserve_pointer];
        if ((item_is_end[reserve_pointer] || in_flight < IN_FLIGHT) &&
            !(sounding_mode[sounding] == MODE_RESET && older_beats_pending(sounding)) &&
            (draw(0, 99) < 80)) begin
          rsv_valid  <= 1'b1;
          rsv_is_end <= item_is_end[reserve_pointer];
        end
      end

      // result
      if (result_pointer < reserve_pointer && cycle > reserve_cycle[result_pointer] + result_delay[result_pointer] &&
          (item_is_end[result_pointer] || cycle - last_group_result >= 2) && collision_gate(result_pointer)) begin
        res_valid  <= 1'b1;
        res_is_end <= item_is_end[result_pointer];
        res_word0  <= item_word0[result_pointer];
        res_word1  <= item_word1[result_pointer];
        res_end    <= item_end_fields[result_pointer];
        if (!item_is_end[result_pointer]) begin
          in_flight--;
          last_group_result = cycle;
          writing_sounding  = item_sounding[result_pointer];
        end
        result_pointer++;
      end
    end
  end

  // ----------------------------------------------------------------
  // MAC model and beat checks
  // ----------------------------------------------------------------

  int  tready_percent = 70;
  bit  ready_follows_valid = 1'b0;
  int  expected_event_cycle[$];
  bit  expected_event_reset[$];
  bit  expected_event_overflow[$];
  bit  expected_event_partial[$];
  int  beats_checked = 0;
  int  last_beat_cycle = 0;

  always @(negedge clk) begin
    bit ready;
    // in the follow phase the MAC waits for tvalid before it raises tready, as AXI allows
    ready = !rst && !resetting && (draw(0, 99) < tready_percent) && (!ready_follows_valid || m_axis_tvalid);
    m_axis_tready <= ready;
    if (ready && m_axis_tvalid) begin
      if (expected_data.size() == 0) begin
        fail("beat_count", $sformatf("unexpected beat %h", m_axis_tdata));
      end else begin
        if (m_axis_tdata !== expected_data[0]) begin
          fail("beat_data", $sformatf("beat %0d of sounding %0d: got %h, expected %h", beats_checked,
                         expected_sounding[0], m_axis_tdata, expected_data[0]));
        end
        if (m_axis_tlast !== expected_last[0]) begin
          fail("beat_last", $sformatf("beat %0d: tlast %b, expected %b", beats_checked, m_axis_tlast,
                                      expected_last[0]));
        end
        if (expected_data[0][63:60] == 4'hB) begin
          expected_event_cycle.push_back(cycle + 1);
          expected_event_reset.push_back(expected_data[0][44]);
          expected_event_overflow.push_back(expected_data[0][42]);
          expected_event_partial.push_back(expected_data[0][43]);
        end
        if (expected_sounding[0] >= 0) begin
          beats_of_sounding[expected_sounding[0]]++;
        end
        void'(expected_data.pop_front());
        void'(expected_last.pop_front());
        void'(expected_sounding.pop_front());
        beats_checked++;
        last_beat_cycle = cycle;
      end
    end
  end

  // ----------------------------------------------------------------
  // Protocol, event, budget and collision checks
  // ----------------------------------------------------------------

  logic        reset_before = 1'b0;
  bit          started = 1'b0;
  logic        stalled = 1'b0;
  logic [63:0] stalled_data;
  logic        stalled_last;
  int          group_start = -1;
  int          group_stalls = 0;
  int          group_cycles_max = 0;
  int          groups_measured = 0;
  string       state_before = "";
  int          held_back = 0;
  logic        result_before = 1'b0;

  function automatic bit operand_busy(input logic [4:0] index);
    return index < 5'd24 && u_feedback.busy[index];
  endfunction

  always @(posedge clk) begin
    string state_name;

    // registers hold their power-up values until the first reset edge
    if (started) begin
      // valid stays low after a reset edge
      if (reset_before && m_axis_tvalid) begin
        fail("valid_in_reset", "m_axis_tvalid high after a reset edge");
      end

      // stream stability under backpressure
      if (stalled && !reset_before) begin
        if (!m_axis_tvalid || m_axis_tdata !== stalled_data || m_axis_tlast !== stalled_last) begin
          fail("stable_beat", "beat changed while stalled");
        end
      end
      stalled      = !rst && m_axis_tvalid && !m_axis_tready;
      stalled_data = m_axis_tdata;
      stalled_last = m_axis_tlast;
      reset_before = rst;

      // a queued beat is offered without waiting for tready
      held_back = (!rst && !m_axis_tvalid && u_report_stream.queue_count != 2'd0) ? held_back + 1 : 0;
      if (held_back > 1) begin
        fail("beat_offered", "a queued beat waits with tvalid low");
      end

      // events
      if (expected_event_cycle.size() > 0 && expected_event_cycle[0] == cycle) begin
        if (event_reset_seen !== expected_event_reset[0] || event_done !== !expected_event_reset[0] ||
            event_overflow !== (expected_event_overflow[0] && !expected_event_reset[0]) ||
            event_partial !== (expected_event_partial[0] && !expected_event_reset[0])) begin
          fail("events", $sformatf("done %b overflow %b partial %b reset %b do not match the summary beat",
                         event_done, event_overflow, event_partial, event_reset_seen));
        end
        void'(expected_event_cycle.pop_front());
        void'(expected_event_reset.pop_front());
        void'(expected_event_overflow.pop_front());
        void'(expected_event_partial.pop_front());
      end else if (event_done || event_overflow || event_partial || event_reset_seen) begin
        fail("events", "event without an accepted summary beat");
      end

      // group budget, report backpressure excluded
      state_name = u_feedback.state.name();
      if (rst) begin
        group_start = -1;
      end else begin
        if ((state_name == "READ_HEAD" || state_name == "WAIT_GROUP") && state_before != state_name ||
            state_name == "TILE_DONE") begin
          if (group_start >= 0) begin
            groups_measured++;
            if (cycle - group_start - group_stalls > group_cycles_max) begin
              group_cycles_max = cycle - group_start - group_stalls;
            end
            if (cycle - group_start - group_stalls > budget) begin
              fail("group_budget", $sformatf("group took %0d cycles", cycle - group_start - group_stalls));
            end
          end
          group_start  = (state_name == "READ_HEAD") ? cycle : -1;
          group_stalls = 0;
        end
        if (item_valid && !item_ready) begin
          group_stalls++;
        end
      end

      // Givens program: stalls only on its own operands, ends with every result written back
      if (!rst) begin
        if (state_name == "RUN" && u_feedback.pc != u_feedback.PROGRAM_LENGTH && !u_feedback.issue
            && !operand_busy(u_feedback.instruction.source_x)
            && !operand_busy(u_feedback.instruction.source_y)) begin
          fail("issue_hazard", $sformatf("instruction %0d held with both operands free", u_feedback.pc));
        end
        if (state_name == "RECORD" && state_before == "RUN" && result_before) begin
          fail("program_drained", "record started with a CORDIC result not yet written back");
        end
      end
      result_before = u_feedback.cordic_valid;
      state_before  = state_name;

      // writer against a delta read in one cycle
      if (!rst && u_tile_buffer.writer_active && access_request && access_bank == u_tile_buffer.writer_bank) begin
        if (access_grant) begin
          fail("writer_priority", "feedback access granted on the bank the writer uses");
        end
        if (in_delta_readout() && !access_write && writing_sounding >= 0 && sounding_mode[writing_sounding] == MODE_COLLIDE) begin
          collisions[access_bank]++;
        end
      end
    end else begin
      reset_before = rst;
    end
    started = started || rst;

    cycle++;
  end

  // ----------------------------------------------------------------
  // Fault injection, to see each check fail once
  // ----------------------------------------------------------------

  initial begin
    void'($value$plusargs("fault=%s", fault));
    if (fault == "drop_done") begin
      force event_done = 1'b0;
    end
    if (fault == "drop_reset_seen") begin
      force event_reset_seen = 1'b0;
    end
    if (fault == "hold_valid") begin
      forever begin
        @(posedge clk);
        #0.1;
        if (cycle > 2000 && !m_axis_tvalid && u_report_stream.queue_count != 2'd0) begin
          force u_report_stream.load = 1'b0;
          repeat (3) @(posedge clk);
          #0.1;
          release u_report_stream.load;
          break;
        end
      end
    end
    if (fault == "stall_reservations") begin
      while (cycle < 50000) begin
        @(negedge clk);
      end
      force rsv_ready = 1'b0;
    end
    if (fault == "force_grant") begin
      forever begin
        @(negedge clk);
        if (u_tile_buffer.writer_active && access_request && access_bank == u_tile_buffer.writer_bank) begin
          force access_grant = 1'b1;
          @(negedge clk);
          release access_grant;
          break;
        end
      end
    end
    if (fault == "glitch_tdata") begin
      forever begin
        @(posedge clk);
        #0.1;
        if (cycle > 2000 && stalled) begin
          force m_axis_tdata = ~u_report_stream.m_axis_tdata;
          @(posedge clk);
          #0.1;
          release m_axis_tdata;
          break;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  task automatic hold_reset();
    resetting = 1'b1;
    rst       = 1'b1;
    if (fault == "valid_in_reset") begin
      @(negedge clk);
      force m_axis_tvalid = 1'b1;
      @(negedge clk);
      release m_axis_tvalid;
    end
    repeat (RESET_CYCLES) @(negedge clk);
    rst       = 1'b0;
    resetting = 1'b0;
  endtask

  initial begin
    string path;
    int    seed;
    int    next_sounding;
    int    phase;
    path = "build/unit/feedback/vectors/feedback_vectors.txt";
    void'($value$plusargs("vectors=%s", path));
    void'($value$plusargs("budget=%d", budget));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ seed;
    end
    load_vectors(path);
    phase = 0;
    foreach (sounding_mode[index]) begin
      beats_of_sounding[index] = 0;
    end
    $display("loaded %0d soundings, %0d records, %0d beats", sounding_mode.size(), item_is_end.size(),
             expected_data.size());

    expected_data.push_front(RESET_BEAT);
    expected_last.push_front(1'b1);
    expected_sounding.push_front(-1);

    // reservations stop inside a reset sounding
    reserve_limit = item_is_end.size();
    foreach (sounding_mode[index]) begin
      if (sounding_mode[index] == MODE_RESET && reset_sounding < 0) begin
        reset_sounding = index;
        reserve_limit  = sounding_first_item[index] + 24;
      end
    end

    @(negedge clk);
    hold_reset();

    fork
      begin
        // backpressure phases
        forever begin
          repeat (4000) @(negedge clk);
          phase               = (phase + 1) % 4;
          tready_percent      = (phase == 0) ? 70 : (phase == 1) ? 100 : (phase == 2) ? 20 : 50;
          ready_follows_valid = phase == 3;
          fast_results        = !fast_results;
        end
      end
      begin
        // reset in the middle of a sounding
        if (reset_sounding >= 0) begin
          while (!(result_pointer == reserve_limit && beats_of_sounding[reset_sounding] >= 3)) begin
            @(negedge clk);
          end
          repeat (draw(1, 40)) @(negedge clk);
          hold_reset();
          while (expected_sounding.size() > 0 && expected_sounding[0] == reset_sounding) begin
            void'(expected_data.pop_front());
            void'(expected_last.pop_front());
            void'(expected_sounding.pop_front());
          end
          expected_data.push_front(RESET_BEAT);
          expected_last.push_front(1'b1);
          expected_sounding.push_front(-1);
          next_sounding   = reset_sounding + 1;
          in_flight       = 0;
          reserve_pointer = (next_sounding < sounding_first_item.size()) ? sounding_first_item[next_sounding] : item_is_end.size();
          result_pointer  = reserve_pointer;
          reserve_limit   = item_is_end.size();
        end
      end
    join_none

    while (!((expected_data.size() == 0 && expected_event_cycle.size() == 0) || cycle > WATCHDOG ||
             cycle - last_beat_cycle > IDLE_LIMIT)) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
    disable fork;

    if (expected_data.size() != 0 || expected_event_cycle.size() != 0) begin
      fail("beat_count", $sformatf("run stopped with %0d beats and %0d events still expected", expected_data.size(),
                     expected_event_cycle.size()));
    end
    if (reserve_pointer != item_is_end.size() || result_pointer != item_is_end.size()) begin
      fail("records_used", "engine records left over");
    end
    foreach (sounding_mode[index]) begin
      if (sounding_mode[index] == MODE_COLLIDE && (collisions[0] == 0 || collisions[1] == 0)) begin
        fail("collision_each_bank", $sformatf("bank 0 saw %0d, bank 1 saw %0d", collisions[0], collisions[1]));
      end
    end

    $display("cycles %0d, seed state %h", cycle, random_state);
    $display("beats checked %0d, groups measured %0d, longest group %0d cycles, collisions %0d and %0d",
             beats_checked, groups_measured, group_cycles_max, collisions[0], collisions[1]);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("%0d errors", errors);
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
