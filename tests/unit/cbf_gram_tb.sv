// ----------------------------------------------------------------
// cbf_gram_tb.sv  Gram unit and Gram buffer testbench
// ----------------------------------------------------------------

module cbf_gram_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RING_SLOTS = 512;
  localparam longint WAIT_LIMIT  = 60000;
  localparam longint DRAIN_LIMIT = 30000;

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         both_reset = 1'b1;
  logic         cfg_valid = 1'b0;
  logic [1:0]   cfg_codebook = 2'd0;
  logic [9:0]   cfg_offset = 10'd0;
  logic [95:0]  s_tdata = '0;
  logic         s_tvalid = 1'b0;
  logic         s_tlast = 1'b0;
  logic         ready;
  logic         tready;
  logic         rec_valid;
  logic [255:0] rec_data;
  logic         rec_ready;
  logic         out_valid;
  logic [255:0] out_data;
  logic         out_ready = 1'b0;

  always #0.5 clk = ~clk;

  // Stream port as at the top level
  assign tready = ready & ~rst;

  cbf_gram_unit u_gram (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (1'b0),
    .both_reset   (both_reset),
    .cfg_valid    (cfg_valid),
    .cfg_codebook (cfg_codebook),
    .cfg_offset   (cfg_offset),
    .s_tdata      (s_tdata),
    .s_tvalid     (s_tvalid),
    .s_tlast      (s_tlast),
    .ready        (ready),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready)
  );

  cbf_gram_buffer u_buffer (
    .clk       (clk),
    .rst       (rst),
    .test_mode (1'b0),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .rec_ready (rec_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready)
  );

  // ----------------------------------------------------------------
  // Settings and counters
  // ----------------------------------------------------------------

  string        vector_file;
  string        fault;
  int           errors = 0;
  longint       cycle = 0;
  longint       last_progress = 0;
  longint       last_accept = -100;
  longint       min_spacing = 4;
  int           pause_percent = 0;
  int           pop_percent = 100;
  longint       stall_until = 0;
  int           level = 0;
  int           max_level = 0;
  int           pushed = 0;
  int           unit_checked = 0;
  int           ring_checked = 0;
  int           flushed = 0;
  int           beats = 0;
  int           resets = 0;
  longint       ring_full_cycles = 0;
  longint       stream_stall_cycles = 0;
  logic         rst_before = 1'b1;
  logic         cfg_valid_before = 1'b0;
  logic         cfg_valid_before_2 = 1'b0;
  int           largest_level = 0;
  int           close_beats = 0;
  int           overlapped_drains = 0;
  int           row_zero_held = 0;
  logic [255:0] unit_expected [$];
  logic [255:0] ring_expected [$];

  // Every failure names its check
  function automatic void fail(string check, string message);
    errors++;
    if (errors <= 20) begin
      $display("CHECK %s FAIL cycle %0d: %s", check, cycle, message);
    end
  endfunction

  // ----------------------------------------------------------------
  // Monitors
  // ----------------------------------------------------------------

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // stream handshake
    if (s_tvalid && tready) begin
      if (cycle - last_accept < min_spacing) begin
        fail("beat_spacing", $sformatf("beats %0d cycles apart", cycle - last_accept));
      end
      if (cycle - last_accept == min_spacing) begin
        close_beats <= close_beats + 1;
      end
      last_accept   <= cycle;
      last_progress <= cycle;
    end

    // coverage of the accumulator drain
    if (u_gram.round_step && u_gram.term_valid) begin
      overlapped_drains <= overlapped_drains + 1;
    end
    if (s_tvalid && u_gram.row_first && u_gram.sums_waiting && u_gram.rec_valid) begin
      row_zero_held <= row_zero_held + 1;
    end
    if (s_tvalid && !tready && !rst) begin
      stream_stall_cycles <= stream_stall_cycles + 1;
    end

    // no beat enters the unit in reset
    if (rst && u_gram.accept) begin
      fail("no_beat_in_reset", "beat taken by the Gram unit in reset");
    end

    // ready follows rst and cfg_valid one cycle later, from the first edge on
    if (cycle != 0 && (fault == "ready_lag" ? (rst && ready) : (rst_before && ready))) begin
      fail("ready_in_reset", "ready high after a reset cycle");
    end
    if (cycle != 0 && !cfg_valid_before && ready) begin
      fail("ready_without_config", "ready high after a cycle without cfg_valid");
    end
    if (fault == "cfg_hold" && !cfg_valid_before_2 && ready) begin
      fail("ready_without_config", "ready high within two cycles of cfg_valid");
    end
    rst_before         <= rst;
    cfg_valid_before   <= cfg_valid;
    cfg_valid_before_2 <= cfg_valid_before;

    // records into the ring
    if (rst) begin
      level <= 0;
    end else begin
      if (rec_valid && rec_ready) begin
        last_progress <= cycle;
        if (level >= ((fault == "level") ? RING_SLOTS - 1 : RING_SLOTS)) begin
          fail("ring_level", $sformatf("record written with %0d records in the ring", level));
        end
        if (unit_expected.size() == 0) begin
          fail("unit_unexpected", "record from the Gram unit with none expected");
        end else begin
          if (rec_data !== unit_expected[0]) begin
            fail("unit_record", $sformatf("Gram unit record %0d\n  got      %064x\n  expected %064x",
                           unit_checked, rec_data, unit_expected[0]));
          end
          void'(unit_expected.pop_front());
        end
        unit_checked <= unit_checked + 1;
      end
      if (rec_valid && !rec_ready) begin
        ring_full_cycles <= ring_full_cycles + 1;
      end

      // records out of the ring
      if (out_valid && out_ready) begin
        last_progress <= cycle;
        if (ring_expected.size() == 0) begin
          fail("ring_unexpected", "record from the Gram buffer with none expected");
        end else begin
          if (out_data !== ring_expected[0]) begin
            fail("ring_record", $sformatf("Gram buffer record %0d\n  got      %064x\n  expected %064x",
                           ring_checked, out_data, ring_expected[0]));
          end
          void'(ring_expected.pop_front());
        end
        ring_checked <= ring_checked + 1;
      end
      level <= level + int'(rec_valid && rec_ready) - int'(out_valid && out_ready);
      if (level > max_level) begin
        max_level <= level;
      end
      if (level > largest_level) begin
        largest_level <= level;
      end
    end

    if (cycle - last_progress > WAIT_LIMIT) begin
      fail("progress", "no beat or record for too long");
      finish();
    end
  end

  // ----------------------------------------------------------------
  // Gram SRAM reads
  // ----------------------------------------------------------------

  // Slots of each pair read since the last write to that pair
  logic [255:0] slots_read [2];
  int           spares_lost = 0;

  always @(posedge clk) begin
    if (!rst && u_buffer.spare_lost) begin
      spares_lost <= spares_lost + 1;
    end

    // a slot is read again only after a write to its pair, which drops the spare or refills the slot
    for (int pair = 0; pair < 2; pair++) begin
      if (rst || u_buffer.pair_write[pair]) begin
        slots_read[pair] = '0;
      end else if (u_buffer.pair_enable[pair]) begin
        if (slots_read[pair][u_buffer.pair_address[pair]]) begin
          fail("spare_read_once", $sformatf("slot %0d read again with no write to its pair",
                         256 * pair + int'(u_buffer.pair_address[pair])));
        end
        slots_read[pair][u_buffer.pair_address[pair]] = 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Reader
  // ----------------------------------------------------------------

  always @(posedge clk) begin
    #0.1;
    if (cycle < stall_until) begin
      out_ready = 1'b0;
    end else begin
      out_ready = ($urandom_range(99) < pop_percent);
    end
  end

  // ----------------------------------------------------------------
  // Stream driver
  // ----------------------------------------------------------------

  task automatic next_cycle();
    @(posedge clk);
    #0.1;
  endtask

  task automatic present(input logic last, input logic [95:0] data, input logic pause);
    logic taken;
    if (pause && pause_percent != 0 && $urandom_range(99) < pause_percent) begin
      repeat ($urandom_range(8, 1)) next_cycle();
    end
    s_tvalid = 1'b1;
    s_tdata  = data;
    s_tlast  = last;
    do begin
      taken = ready && !rst;
      next_cycle();
    end while (!taken);
    s_tvalid = 1'b0;
    beats++;
  endtask

  task automatic release_reset(input int cycles);
    repeat (cycles) next_cycle();
    rst        = 1'b0;
    both_reset = 1'b0;
    flushed += unit_expected.size() + ring_expected.size();
    unit_expected.delete();
    ring_expected.delete();
    repeat ($urandom_range(10, 2)) next_cycle();
    cfg_valid = (fault != "stuck");
    resets++;
  endtask

  task automatic drain();
    longint start = cycle;
    while (unit_expected.size() != 0 || ring_expected.size() != 0) begin
      if (cycle - start > DRAIN_LIMIT) begin
        fail("records_missing", $sformatf("%0d records missing at the Gram unit, %0d at the buffer",
                       unit_expected.size(), ring_expected.size()));
        finish();
      end
      next_cycle();
    end
  endtask

  task automatic finish();
    $display("beats %0d, records %0d (unit %0d, buffer %0d), resets %0d, flushed %0d",
             beats, pushed, unit_checked, ring_checked, resets, flushed);
    $display("ring full %0d cycles, stream stalled %0d cycles, largest ring level %0d",
             ring_full_cycles, stream_stall_cycles, largest_level);
    $display("beats at the 4-cycle limit %0d, drains beside a restart %0d, row 0 held %0d cycles",
             close_beats, overlapped_drains, row_zero_held);
    $display("spares dropped %0d", spares_lost);
    $display("%0d errors with %s", errors, vector_file);
    if (errors != 0) begin
      $display("UNIT FAIL");
      $fatal(1, "Gram testbench failed");
    end
    $display("UNIT PASS");
    $finish;
  endtask

  // ----------------------------------------------------------------
  // Commands
  // ----------------------------------------------------------------

  initial begin
    int           handle;
    int           line_number;
    string        line;
    byte          command;
    int           first;
    int           second;
    logic [95:0]  data;
    logic [255:0] record;
    int           hot;
    int           records_total;

    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $fatal(1, "no +vectors=FILE");
    end
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    if (fault == "spacing") begin
      min_spacing = 5;
    end
    handle = $fopen(vector_file, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", vector_file);
    end

    // count the records for the end faults
    records_total = 0;
    while ($fgets(line, handle) != 0) begin
      if (line.len() > 0 && line[0] == "G") begin
        records_total++;
      end
    end
    $fclose(handle);
    handle = $fopen(vector_file, "r");

    // power-up reset of both domains
    repeat (20) next_cycle();
    release_reset(0);
    resets = 0;

    hot = -1;
    line_number = 0;
    while ($fgets(line, handle) != 0) begin
      line_number++;
      if (line.len() < 1) begin
        continue;
      end
      command = line[0];
      case (command)
        "#", "\n": begin
        end
        "C": begin
          void'($sscanf(line, "C %h %h", first, second));
          cfg_codebook = 2'(first);
          cfg_offset   = 10'(second);
        end
        "B": begin
          void'($sscanf(line, "B %h %h", first, data));
          if (hot >= 0) begin
            // reset and beat start together while the ready flop is high
            while (!ready) begin
              next_cycle();
            end
            rst        = 1'b1;
            both_reset = (hot == 1);
            cfg_valid  = 1'b0;
            fork
              release_reset(second);
            join_none
            present(first[0], data, 1'b0);
            hot = -1;
          end else begin
            present(first[0], data, 1'b1);
          end
        end
        "G": begin
          void'($sscanf(line, "G %h", record));
          pushed++;
          if (!(fault == "extra" && pushed == records_total)) begin
            unit_expected.push_back((fault == "record" && pushed == 10) ? record ^ 256'd1 : record);
            ring_expected.push_back((fault == "ring" && pushed == 10) ? record ^ 256'd1 : record);
          end
        end
        "I": begin
          void'($sscanf(line, "I %d", first));
          repeat (first) next_cycle();
        end
        "T": begin
          void'($sscanf(line, "T %d", pause_percent));
        end
        "O": begin
          void'($sscanf(line, "O %d", pop_percent));
        end
        "S": begin
          void'($sscanf(line, "S %d", first));
          stall_until = cycle + longint'(first);
        end
        "V": begin
          void'($sscanf(line, "V %d", first));
          cfg_valid = 1'b0;
          fork
            begin
              repeat (first) next_cycle();
              cfg_valid = 1'b1;
            end
          join_none
        end
        "W": begin
          if (fault != "quiet") begin
            drain();
          end
        end
        "K": begin
          void'($sscanf(line, "K %d", first));
          if (fault == "cover") begin
            first++;
          end
          if (max_level < first) begin
            fail("ring_filled", $sformatf("line %0d: ring held at most %0d records, %0d wanted",
                           line_number, max_level, first));
          end
          max_level = 0;
        end
        "R": begin
          void'($sscanf(line, "R %d %d", first, second));
          if (first <= 1) begin
            if (unit_expected.size() != 0 || ring_expected.size() != 0) begin
              fail("quiet_reset_drained", $sformatf("line %0d: records outstanding at a quiet reset", line_number));
            end
            rst        = 1'b1;
            both_reset = (first == 1);
            cfg_valid  = 1'b0;
            release_reset(second);
          end else begin
            hot = first - 2;
          end
        end
        default: begin
          fail("vector_syntax", $sformatf("line %0d: unknown command %s", line_number, line));
        end
      endcase
    end
    $fclose(handle);

    if (fault == "missing") begin
      unit_expected.push_back('0);
      ring_expected.push_back('0);
    end
    drain();
    repeat (200) next_cycle();
    finish();
  end

  // ----------------------------------------------------------------
  // Fault injection into the design's own assertions
  // ----------------------------------------------------------------

  initial begin
    if ($test$plusargs("fault=accept_in_reset")) begin
      force u_gram.accept = s_tvalid & ready;
    end
    if ($test$plusargs("fault=waiting")) begin
      wait (rec_valid && !rec_ready);
      force u_gram.sums_waiting = 1'b0;
    end
    if ($test$plusargs("fault=overwrite")) begin
      wait (rec_valid && !rec_ready);
      @(posedge clk);
      #0.1;
      force u_gram.write_valid = 1'b1;
      next_cycle();
      release u_gram.write_valid;
    end
    if ($test$plusargs("fault=slots")) begin
      wait (rec_valid && !rec_ready);
      @(posedge clk);
      #0.1;
      force u_buffer.occupancy = 10'd600;
      next_cycle();
      release u_buffer.occupancy;
    end
    if ($test$plusargs("fault=full")) begin
      wait (rec_valid && !rec_ready);
      @(posedge clk);
      #0.1;
      force u_buffer.rec_ready = 1'b1;
      next_cycle();
      release u_buffer.rec_ready;
    end
    if ($test$plusargs("fault=spare_alone")) begin
      wait (!rst && !u_buffer.out_valid);
      @(posedge clk);
      #0.1;
      force u_buffer.spare_valid = 1'b1;
      next_cycle();
      release u_buffer.spare_valid;
    end
    if ($test$plusargs("fault=read_behind_spare")) begin
      wait (!rst && u_buffer.spare_valid);
      @(posedge clk);
      #0.1;
      force u_buffer.read_pending = 1'b1;
      next_cycle();
      release u_buffer.read_pending;
    end
    if ($test$plusargs("fault=read_on_lost")) begin
      wait (!rst && u_buffer.spare_valid);
      @(posedge clk);
      #0.1;
      force u_buffer.spare_lost = 1'b1;
      force u_buffer.read_issue = 1'b1;
      next_cycle();
      release u_buffer.spare_lost;
      release u_buffer.read_issue;
    end
    if ($test$plusargs("fault=spare_clock")) begin
      wait (!rst && u_buffer.spare_valid && !u_buffer.pop);
      #0.1;
      force u_buffer.test_mode = 1'b1;
      @(posedge clk);
      wait (u_buffer.pop);
      next_cycle();
      release u_buffer.test_mode;
    end
    if ($test$plusargs("fault=reread")) begin
      do begin
        @(posedge clk);
        #0.2;
      end while (rst || !u_buffer.spare_valid || u_buffer.pop
                 || u_buffer.pair_write[u_buffer.read_pair]);
      force u_buffer.spare_lost = 1'b1;
      @(posedge clk);
      #0.1;
      release u_buffer.spare_lost;
    end
    if ($test$plusargs("fault=spare_read")) begin
      wait (!rst && u_buffer.spare_valid && !u_buffer.pop);
      #0.1;
      force u_buffer.read_issue = 1'b1;
      next_cycle();
      release u_buffer.read_issue;
    end
  end

endmodule
