// ----------------------------------------------------------------
// cbf_report_stream_tb.sv  Report stream unit testbench, events at tlast
// ----------------------------------------------------------------
module cbf_report_stream_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [63:0] RESET_BEAT  = 64'hB000_1000_0000_0000;
  localparam int          DRAIN_LIMIT = 20_000;
  localparam int          WATCHDOG_NS = 400_000;

  localparam int DONE       = 0;
  localparam int OVERFLOW   = 1;
  localparam int PARTIAL    = 2;
  localparam int RESET_SEEN = 3;

  // ----------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst = 1'b1;

  always #0.5205 clk = ~clk;

  logic        item_valid = 1'b0;
  logic        item_ready;
  logic [3:0]  item_type = 4'h0;
  logic        item_wide = 1'b0;
  logic        item_last = 1'b0;
  logic [95:0] item_payload = '0;

  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tlast;

  logic        event_done;
  logic        event_overflow;
  logic        event_partial;
  logic        event_reset_seen;

  cbf_report_stream dut (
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
  // Random numbers and failures
  // ----------------------------------------------------------------

  // One generator for every process, so that a seed gives the same run each time
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned draw_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int draw(input int low, input int high);
    return low + int'(draw_word() % (high - low + 1));
  endfunction

  int    failures = 0;
  int    cycle = 0;
  string case_name = "start";

  function automatic void fail(input string what);
    failures++;
    $display("UNIT FAIL: %s: %s (cycle %0d)", case_name, what, cycle);
  endfunction

  function automatic string event_name(input int index);
    case (index)
      DONE:     return "done";
      OVERFLOW: return "overflow";
      PARTIAL:  return "partial";
      default:  return "reset_seen";
    endcase
  endfunction

  // ----------------------------------------------------------------
  // Reports and their items
  // ----------------------------------------------------------------

  int          report_codebook[$];
  int          report_groups[$];
  bit          report_overflow[$];
  bit          report_partial[$];
  int          report_first_item[$];
  int          report_item_count[$];

  // progress on the MAC side
  int          report_beats[$];
  int          report_deltas[$];
  bit          report_summary_taken[$];
  bit          report_ended[$];
  bit          report_last_in_reset[$];
  int          report_last_wait[$];
  int          report_open_events[$];
  int          report_summary_cycle[$];
  int          report_last_cycle[$];
  int          report_beats_made[$];

  logic [3:0]  items_type[$];
  bit          items_wide[$];
  bit          items_last[$];
  logic [95:0] items_payload[$];

  function automatic int beats_per_record(input int report);
    return (report_codebook[report] >= 2) ? 2 : 1;
  endfunction

  // Angle records, summary, then one delta beat per three groups
  function automatic int report_length(input int report);
    return report_groups[report] * beats_per_record(report) + 1 + (report_groups[report] + 2) / 3;
  endfunction

  function automatic logic [95:0] draw_payload();
    return {draw_word(), draw_word(), draw_word()};
  endfunction

  function automatic void add_item(input logic [3:0] kind, input bit wide, input bit last,
                                   input logic [95:0] payload);
    items_type.push_back(kind);
    items_wide.push_back(wide);
    items_last.push_back(last);
    items_payload.push_back(payload);
  endfunction

  // Item payloads as the feedback unit sends them: the angle record, the
  // summary fields at their beat positions, or one group's delta field,
  // each from bit 0. item_wide follows the codebook on every item.
  function automatic int make_report(input int codebook, input int groups, input bit overflow,
                                     input bit partial);
    int          report;
    int          record_bits;
    bit          wide;
    logic [95:0] record_mask;
    logic [31:0] averages;
    report = report_codebook.size();
    report_codebook.push_back(codebook);
    report_groups.push_back(groups);
    report_overflow.push_back(overflow);
    report_partial.push_back(partial);
    report_first_item.push_back(items_type.size());
    report_beats.push_back(0);
    report_deltas.push_back(0);
    report_summary_taken.push_back(1'b0);
    report_ended.push_back(1'b0);
    report_last_in_reset.push_back(1'b0);
    report_last_wait.push_back(0);
    report_open_events.push_back(0);
    report_summary_cycle.push_back(-1);
    report_last_cycle.push_back(-1);
    report_beats_made.push_back(0);

    case (codebook)
      0:       record_bits = 36;
      1:       record_bits = 60;
      2:       record_bits = 72;
      default: record_bits = 96;
    endcase
    record_mask = (record_bits == 96) ? '1 : (96'd1 << record_bits) - 96'd1;
    wide        = codebook >= 2;

    for (int group = 0; group < groups; group++) begin
      add_item(4'hA, wide, 1'b0, draw_payload() & record_mask);
    end
    averages = (groups == 0) ? 32'd0 : draw_word();
    add_item(4'hB, wide, groups == 0,
             {49'd0, 2'(codebook), 1'b0, partial, overflow, 10'(groups), averages});
    for (int group = 0; group < groups; group++) begin
      add_item(4'hC, wide, group == groups - 1, {80'd0, 16'(draw_word())});
    end

    report_item_count.push_back(items_type.size() - report_first_item[report]);
    return report;
  endfunction

  // A sounding of some groups with neither flag, or an empty one
  function automatic int make_random_report(input int max_groups);
    int groups;
    groups = draw(0, max_groups);
    if (groups == 0) begin
      return make_report(draw(0, 3), 0, 1'b0, 1'b1);
    end
    return make_report(draw(0, 3), groups, 1'b0, draw(0, 3) == 0);
  endfunction

  // ----------------------------------------------------------------
  // Item driver
  // ----------------------------------------------------------------

  int item_report = -1;
  int item_gap_percent = 0;
  int pause_item = -1;
  int pause_cycles = 0;
  int reset_edges = 0;

  // Items are offered after the falling edge and taken at the rising edge.
  // A compute reset ends the report, as it resets the feedback unit too.
  task automatic send_report(input int report);
    int index;
    int stop;
    int resets;
    index  = report_first_item[report];
    stop   = index + report_item_count[report];
    resets = reset_edges;
    while (index < stop) begin
      @(negedge clk);
      item_valid = 1'b0;
      if (reset_edges != resets) begin
        return;
      end
      if (index == pause_item) begin
        repeat (pause_cycles) @(negedge clk);
        pause_item = -1;
      end
      if (draw(0, 99) < item_gap_percent) begin
        continue;
      end

      item_valid   = 1'b1;
      item_type    = items_type[index];
      item_wide    = items_wide[index];
      item_last    = items_last[index];
      item_payload = items_payload[index];
      item_report  = report;
      @(posedge clk);
      while (!rst && item_ready !== 1'b1) begin
        @(negedge clk);
        @(posedge clk);
      end
      if (rst) begin
        @(negedge clk);
        item_valid = 1'b0;
        return;
      end
      index++;
    end
    @(negedge clk);
    item_valid = 1'b0;
  endtask

  // ----------------------------------------------------------------
  // MAC
  // ----------------------------------------------------------------

  int ready_percent = 100;
  bit mac_stop = 1'b1;
  int last_hold = 0;
  int summary_pause = 0;
  int transfers = 0;
  int summary_transfers = 0;
  int hold_count = 0;
  int hold_key = 0;
  int pause_left = 0;
  int pause_summaries = 0;
  int stop_cycles = 0;

  // tready changes after the falling edge. A last beat can be held for
  // last_hold cycles, every summary beat taken can be followed by
  // summary_pause cycles with tready low, and stop_cycles holds it low
  // from now on.
  always @(negedge clk) begin
    bit ready;
    ready = draw(0, 99) < ready_percent;

    if (transfers + reset_edges != hold_key) begin
      hold_key   = transfers + reset_edges;
      hold_count = 0;
    end
    if (last_hold > 0 && m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1 && m_axis_tdata !== RESET_BEAT
        && hold_count < last_hold) begin
      ready = 1'b0;
      hold_count++;
    end

    if (summary_transfers != pause_summaries) begin
      pause_summaries = summary_transfers;
      pause_left      = summary_pause;
    end
    if (pause_left > 0) begin
      ready = 1'b0;
      pause_left--;
    end
    if (stop_cycles > 0) begin
      ready = 1'b0;
      stop_cycles--;
    end

    m_axis_tready = ready && !mac_stop;
  end

  // ----------------------------------------------------------------
  // Expected beats
  // ----------------------------------------------------------------

  logic [63:0] expected_data[$];
  bit          expected_last[$];
  int          expected_report[$];

  logic [15:0] delta_fields[3];
  int          delta_count = 0;

  function automatic void expect_beat(input logic [63:0] data, input bit last, input int report);
    expected_data.push_back(data);
    expected_last.push_back(last);
    expected_report.push_back(report);
    if (report >= 0) begin
      report_beats_made[report] = report_beats_made[report] + 1;
      if (report_beats_made[report] > report_length(report)) begin
        fail($sformatf("report %0d packs into more than its %0d beats", report, report_length(report)));
      end
    end
  endfunction

  // Beats of an item taken at this edge, packed as the beat tables give them
  function automatic void take_item();
    case (item_type)
      4'hA: begin
        expect_beat({4'hA, item_payload[59:0]}, 1'b0, item_report);
        if (item_wide) begin
          expect_beat({4'hA, 24'd0, item_payload[95:60]}, 1'b0, item_report);
        end
      end
      4'hB: begin
        expect_beat({4'hB, item_payload[59:0]}, item_last, item_report);
      end
      4'hC: begin
        delta_fields[delta_count] = item_payload[15:0];
        delta_count++;
        if (delta_count == 3 || item_last) begin
          expect_beat({4'hC, 12'd0,
                       (delta_count > 2) ? delta_fields[2] : 16'd0,
                       (delta_count > 1) ? delta_fields[1] : 16'd0,
                       delta_fields[0]}, item_last, item_report);
          delta_count = 0;
        end
      end
      default: begin
        fail($sformatf("item of type %h offered", item_type));
      end
    endcase
  endfunction

  // ----------------------------------------------------------------
  // Beat, order and event checks
  // ----------------------------------------------------------------

  bit          started = 1'b0;
  bit          reset_before = 1'b0;
  bit          waiting_before = 1'b0;
  bit          last_held_before = 1'b0;
  logic [64:0] waiting_beat;
  logic [3:0]  expected_events = '0;
  string       previous_beat = "the reset";
  int          last_wait = 0;
  int          open_report = -1;
  int          seen[4] = '{0, 0, 0, 0};
  int          events_in_hold = 0;
  int          beats_checked = 0;

  function automatic string beat_name(input int report, input int position);
    if (report < 0) begin
      return "the reset summary beat";
    end
    if (position == report_groups[report] * beats_per_record(report)) begin
      return (report_groups[report] == 0) ? $sformatf("the lone summary beat of report %0d", report)
                                          : $sformatf("the summary beat of report %0d", report);
    end
    if (position == report_length(report) - 1) begin
      return $sformatf("the last beat of report %0d", report);
    end
    return $sformatf("beat %0d of report %0d", position, report);
  endfunction

  // Beat types and tlast by position in the report, and the summary fields
  function automatic void check_order(input int report, input int position);
    int         records;
    logic [3:0] kind;
    records = report_groups[report] * beats_per_record(report);
    kind    = (position < records) ? 4'hA : (position == records) ? 4'hB : 4'hC;
    if (position >= report_length(report)) begin
      fail($sformatf("beat %0d of report %0d, which has %0d beats", position, report, report_length(report)));
      return;
    end
    if (m_axis_tdata[63:60] !== kind) begin
      fail($sformatf("%s has type %h, expected %h", beat_name(report, position), m_axis_tdata[63:60], kind));
    end
    if (m_axis_tlast !== (position == report_length(report) - 1)) begin
      fail($sformatf("m_axis_tlast %b on %s of %0d", m_axis_tlast, beat_name(report, position),
                     report_length(report)));
    end
    if (kind == 4'hB && {m_axis_tdata[46:45], m_axis_tdata[44:42], m_axis_tdata[41:32]} !==
        {2'(report_codebook[report]), 1'b0, report_partial[report], report_overflow[report],
         10'(report_groups[report])}) begin
      fail($sformatf("%s: codebook %0d reset %b partial %b overflow %b groups %0d, expected %0d %b %b %b %0d",
                     beat_name(report, position), m_axis_tdata[46:45], m_axis_tdata[44], m_axis_tdata[43],
                     m_axis_tdata[42], m_axis_tdata[41:32], report_codebook[report], 1'b0,
                     report_partial[report], report_overflow[report], report_groups[report]));
    end
  endfunction

  function automatic void pop_expected();
    void'(expected_data.pop_front());
    void'(expected_last.pop_front());
    void'(expected_report.pop_front());
  endfunction

  // A beat taken at this edge, and the events it must raise one cycle later
  function automatic void take_beat();
    int report;
    int position;
    transfers++;
    beats_checked++;
    if (expected_data.size() == 0) begin
      fail($sformatf("beat %h taken with none expected", m_axis_tdata));
      previous_beat = "an unexpected beat";
      return;
    end

    report   = expected_report[0];
    position = (report < 0) ? 0 : report_beats[report];
    previous_beat = beat_name(report, position);
    if (m_axis_tdata !== expected_data[0]) begin
      fail($sformatf("%s is %h, expected %h", previous_beat, m_axis_tdata, expected_data[0]));
    end
    if (m_axis_tlast !== expected_last[0]) begin
      fail($sformatf("%s has m_axis_tlast %b, expected %b", previous_beat, m_axis_tlast, expected_last[0]));
    end

    if (report < 0) begin
      expected_events[RESET_SEEN] = 1'b1;
    end else begin
      check_order(report, position);
      report_beats[report] = position + 1;
      if (expected_data[0][63:60] == 4'hC) begin
        report_deltas[report] = report_deltas[report] + 1;
      end
      if (expected_data[0][63:60] == 4'hB) begin
        report_summary_taken[report] = 1'b1;
        report_summary_cycle[report] = cycle;
        summary_transfers++;
        open_report = report;
      end
      if (expected_last[0]) begin
        expected_events[DONE]     = 1'b1;
        expected_events[OVERFLOW] = report_overflow[report];
        expected_events[PARTIAL]  = report_partial[report];
        report_ended[report]      = 1'b1;
        report_last_cycle[report] = cycle;
        report_last_wait[report]  = last_wait;
        open_report               = -1;
      end
    end
    last_wait = 0;
    pop_expected();
  endfunction

  // The event registers are cleared at a reset edge, so a beat taken there
  // raises nothing. The beat must still be the one that was waiting.
  function automatic void take_beat_in_reset();
    transfers++;
    if (expected_data.size() != 0) begin
      if ({m_axis_tlast, m_axis_tdata} !== {expected_last[0], expected_data[0]}) begin
        fail($sformatf("beat %h taken at a reset edge, expected %h", m_axis_tdata, expected_data[0]));
      end
      if (expected_report[0] >= 0 && expected_last[0]) begin
        report_last_in_reset[expected_report[0]] = 1'b1;
      end
    end
  endfunction

  // After a compute reset only the reset summary beat is expected
  function automatic void start_reset();
    expected_data.delete();
    expected_last.delete();
    expected_report.delete();
    expect_beat(RESET_BEAT, 1'b1, -1);
    delta_count = 0;
    open_report = -1;
    last_wait   = 0;
    reset_edges++;
  endfunction

  function automatic void check_events(input logic [3:0] observed);
    for (int index = 0; index < 4; index++) begin
      if (observed[index] === 1'b1 && expected_events[index] == 1'b0) begin
        fail($sformatf("%s raised after %s", event_name(index), previous_beat));
      end else if (observed[index] !== expected_events[index]) begin
        fail($sformatf("%s %b, expected %b after %s", event_name(index), observed[index], expected_events[index],
                       previous_beat));
      end
      if (observed[index] === 1'b1) begin
        seen[index]++;
      end
    end
    if (observed !== 4'd0) begin
      if (open_report >= 0) begin
        report_open_events[open_report] = report_open_events[open_report] + 1;
      end
      if (last_held_before) begin
        events_in_hold++;
      end
    end
  endfunction

  // Sampled at the rising edge, before the design's registers change.
  // Registers hold their power-up values until the first reset edge.
  always @(posedge clk) begin
    logic [3:0] observed;
    observed = {event_reset_seen, event_partial, event_overflow, event_done};

    if (started) begin
      if ($isunknown(observed)) begin
        fail($sformatf("events unknown (%b)", observed));
      end
      if ($isunknown(m_axis_tvalid)) begin
        fail("m_axis_tvalid unknown");
      end else if (m_axis_tvalid && $isunknown({m_axis_tlast, m_axis_tdata})) begin
        fail("beat unknown while m_axis_tvalid is high");
      end
      if (!rst && $isunknown(item_ready)) begin
        fail("item_ready unknown");
      end

      check_events(observed);

      // AXI4-Stream hold rule, and tvalid low after a reset edge
      if (reset_before) begin
        if (m_axis_tvalid !== 1'b0) begin
          fail("m_axis_tvalid high after a reset edge");
        end
      end else if (waiting_before) begin
        if (m_axis_tvalid !== 1'b1) begin
          fail($sformatf("beat %h withdrawn without a reset", waiting_beat[63:0]));
        end else if ({m_axis_tlast, m_axis_tdata} !== waiting_beat) begin
          fail($sformatf("beat %h tlast %b changed to %h tlast %b while it waited", waiting_beat[63:0],
                         waiting_beat[64], m_axis_tdata, m_axis_tlast));
        end
      end
    end

    expected_events = '0;
    previous_beat   = "no beat taken";
    if (rst) begin
      if (started && m_axis_tvalid === 1'b1 && m_axis_tready) begin
        take_beat_in_reset();
      end
      start_reset();
      previous_beat = "a reset edge";
    end else if (started) begin
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        take_beat();
      end
      if (item_valid && item_ready === 1'b1) begin
        take_item();
      end
    end

    waiting_before   = started && !rst && m_axis_tvalid === 1'b1 && !m_axis_tready;
    last_held_before = waiting_before && m_axis_tlast === 1'b1;
    if (last_held_before) begin
      last_wait++;
    end
    waiting_beat = {m_axis_tlast, m_axis_tdata};
    reset_before = rst;
    started      = started || rst;
    cycle++;
  end

  // ----------------------------------------------------------------
  // Case steps
  // ----------------------------------------------------------------

  int tally[4];
  int reports_sent = 0;
  int compute_resets = 0;

  task automatic begin_case(input string name);
    @(negedge clk);
    case_name        = name;
    seen             = '{0, 0, 0, 0};
    tally            = '{0, 0, 0, 0};
    events_in_hold   = 0;
    ready_percent    = 100;
    item_gap_percent = 0;
    last_hold        = 0;
    summary_pause    = 0;
    mac_stop         = 1'b0;
    $display("case %s", name);
  endtask

  // Events that a report which ends must raise
  function automatic void count_report(input int report);
    tally[DONE]     = tally[DONE] + 1;
    tally[OVERFLOW] = tally[OVERFLOW] + report_overflow[report];
    tally[PARTIAL]  = tally[PARTIAL] + report_partial[report];
    reports_sent++;
  endfunction

  task automatic run_report(input int report);
    send_report(report);
    count_report(report);
  endtask

  task automatic compute_reset(input int length);
    rst = 1'b1;
    repeat (length) @(negedge clk);
    rst = 1'b0;
    tally[RESET_SEEN] = tally[RESET_SEEN] + 1;
    compute_resets++;
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while ((expected_data.size() != 0 || m_axis_tvalid === 1'b1) && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= DRAIN_LIMIT) begin
      fail($sformatf("%0d beats still expected after %0d cycles", expected_data.size(), DRAIN_LIMIT));
    end
    repeat (4) @(negedge clk);
  endtask

  function automatic void check_tally();
    for (int index = 0; index < 4; index++) begin
      if (seen[index] != tally[index]) begin
        fail($sformatf("%0d %s events, expected %0d", seen[index], event_name(index), tally[index]));
      end
    end
  endfunction

  // ----------------------------------------------------------------
  // Planned compute resets
  // ----------------------------------------------------------------

  localparam int PLAN_CUT       = 0;
  localparam int PLAN_LAST_EDGE = 1;
  localparam int PLAN_AFTER_END = 2;

  int plan_report  = -1;
  int plan_kind    = PLAN_CUT;
  int plan_deltas  = 0;
  int plan_delay   = 0;
  int plan_length  = 4;
  bit plan_at_last = 1'b0;

  function automatic bit plan_due();
    case (plan_kind)
      PLAN_CUT: begin
        return report_summary_taken[plan_report] && report_deltas[plan_report] >= plan_deltas
               && (!plan_at_last || last_wait >= 5);
      end
      PLAN_LAST_EDGE: begin
        return m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1 && m_axis_tready === 1'b1
               && expected_report.size() != 0 && expected_report[0] == plan_report && expected_last[0];
      end
      default: begin
        return report_ended[plan_report];
      end
    endcase
  endfunction

  // The resets run in their own process rather than in a fork beside the
  // item driver, because the code that Verilator generated for such a fork
  // did not compile. A reset set at a falling edge is active at the next
  // rising edge.
  initial begin
    forever begin
      @(negedge clk);
      if (plan_report >= 0 && plan_due()) begin
        repeat (plan_delay) @(negedge clk);
        if (plan_kind == PLAN_CUT && report_ended[plan_report]) begin
          fail($sformatf("report %0d ended before its compute reset", plan_report));
        end
        compute_reset(plan_length);
        plan_report = -1;
      end
    end
  end

  // Send a report while its planned reset waits for its moment
  task automatic send_planned(input int report);
    int waited;
    send_report(report);
    waited = 0;
    while (plan_report >= 0 && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (plan_report >= 0) begin
      fail($sformatf("planned compute reset of report %0d did not start", report));
      plan_report = -1;
    end
  endtask

  // ----------------------------------------------------------------
  // Cases
  // ----------------------------------------------------------------

  // After reset the reset summary beat waits alone, then raises reset_seen
  task automatic case_reset_beat();
    case_name = "reset_beat";
    $display("case %s", case_name);
    repeat (8) @(negedge clk);
    rst = 1'b0;
    tally[RESET_SEEN] = 1;
    repeat (40) @(negedge clk);
    if (!(m_axis_tvalid === 1'b1 && m_axis_tdata === RESET_BEAT && m_axis_tlast === 1'b1)) begin
      fail($sformatf("after reset tvalid %b tdata %h tlast %b, expected the reset summary beat with tlast",
                     m_axis_tvalid, m_axis_tdata, m_axis_tlast));
    end
    if (seen.sum() != 0) begin
      fail("event raised before the reset summary beat was taken");
    end
    mac_stop = 1'b0;
    drain();
    check_tally();

    // The second reset withdraws the waiting reset summary beat, so one is sent
    mac_stop = 1'b1;
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (10) @(negedge clk);
    compute_reset(3);
    repeat (10) @(negedge clk);
    mac_stop = 1'b0;
    drain();
    check_tally();

    // Idle reset with the MAC ready
    compute_reset(5);
    drain();
    check_tally();

    // Items taken while the reset summary beat waits leave after it
    stop_cycles = 30;
    compute_reset(4);
    run_report(make_report(draw(0, 3), 0, 1'b0, 1'b1));
    run_report(make_report(draw(0, 3), 0, 1'b0, 1'b1));
    drain();
    check_tally();
  endtask

  // Events at the last beat, not at the summary, on every codebook
  task automatic case_event_point();
    begin_case("event_point");
    run_report(make_report(0, 5, 1'b0, 1'b0));
    run_report(make_report(1, 4, 1'b0, 1'b1));
    run_report(make_report(2, 7, 1'b0, 1'b0));
    run_report(make_report(3, 3, 1'b0, 1'b1));
    run_report(make_report(1, 512, 1'b1, 1'b0));
    drain();
    check_tally();
  endtask

  // Reports back to back under random backpressure and item gaps
  task automatic case_traffic();
    int reports[$];
    int overflow_index;
    begin_case("traffic");
    overflow_index = draw(3, 20);
    for (int index = 0; index < 40; index++) begin
      if (index == overflow_index || index == 33) begin
        reports.push_back(make_report(draw(0, 3), 512, 1'b1, 1'b0));
      end else begin
        reports.push_back(make_random_report(30));
      end
    end
    foreach (reports[index]) begin
      ready_percent    = draw(30, 100);
      item_gap_percent = draw(0, 40);
      run_report(reports[index]);
    end
    drain();
    check_tally();
  endtask

  // The last beat waits with tready low, and nothing is raised until it is taken
  task automatic case_last_beat_backpressure();
    int reports[$];
    begin_case("last_beat_backpressure");
    last_hold        = 80;
    ready_percent    = 70;
    item_gap_percent = 10;
    reports.push_back(make_report(0, 5, 1'b0, 1'b0));
    reports.push_back(make_report(1, 3, 1'b0, 1'b1));
    reports.push_back(make_report(2, 4, 1'b0, 1'b0));
    reports.push_back(make_report(3, 6, 1'b0, 1'b1));
    reports.push_back(make_report(draw(0, 3), 0, 1'b0, 1'b1));
    reports.push_back(make_report(draw(0, 3), 1, 1'b0, 1'b0));
    reports.push_back(make_report(draw(0, 3), 512, 1'b1, 1'b0));
    foreach (reports[index]) begin
      run_report(reports[index]);
    end
    drain();
    check_tally();
    foreach (reports[index]) begin
      if (report_last_wait[reports[index]] < last_hold) begin
        fail($sformatf("last beat of report %0d waited %0d cycles, the MAC holds it %0d",
                       reports[index], report_last_wait[reports[index]], last_hold));
      end
    end
    if (events_in_hold != 0) begin
      fail($sformatf("events raised in %0d cycles while a last beat waited", events_in_hold));
    end
  endtask

  // A sounding with no groups sends its summary alone, with tlast
  task automatic case_empty_sounding();
    begin_case("empty_sounding");
    for (int index = 0; index < 3; index++) begin
      run_report(make_report(draw(0, 3), 0, 1'b0, 1'b1));
    end
    ready_percent    = 50;
    item_gap_percent = 30;
    for (int index = 0; index < 6; index++) begin
      run_report(make_report(draw(0, 3), 0, 1'b0, 1'b1));
    end
    drain();
    last_hold = 30;
    run_report(make_report(draw(0, 3), 0, 1'b0, 1'b1));
    drain();
    check_tally();
    if (events_in_hold != 0) begin
      fail($sformatf("events raised in %0d cycles while a lone summary beat waited", events_in_hold));
    end
  endtask

  // Compute reset after the summary beat, after a number of delta beats
  // and a delay, or while the last beat waits when at_last is set
  task automatic cut_report(input int report, input int deltas, input int delay, input bit at_last);
    if (at_last) begin
      last_hold = 1000;
    end
    plan_kind    = PLAN_CUT;
    plan_deltas  = deltas;
    plan_delay   = delay;
    plan_at_last = at_last;
    plan_length  = draw(3, 8);
    plan_report  = report;
    send_planned(report);
    last_hold = 0;
    if (report_ended[report] || report_last_in_reset[report]) begin
      fail($sformatf("last beat of the cut report %0d was taken", report));
    end
  endtask

  task automatic case_reset_in_deltas();
    int report;
    begin_case("reset_in_deltas");

    report = make_report(draw(0, 3), 20, 1'b0, 1'b1);
    cut_report(report, 0, 0, 1'b0);
    drain();
    run_report(make_report(draw(0, 3), draw(1, 6), 1'b0, 1'b0));
    drain();

    // The next report follows the reset at once
    ready_percent = 60;
    report = make_report(draw(0, 3), 20, 1'b0, 1'b0);
    cut_report(report, draw(1, 3), draw(0, 2), 1'b0);
    run_report(make_report(draw(0, 3), draw(1, 6), 1'b0, 1'b0));
    drain();

    report = make_report(draw(0, 3), 512, 1'b1, 1'b0);
    cut_report(report, draw(1, 150), draw(0, 5), 1'b0);
    run_report(make_report(draw(0, 3), draw(1, 6), 1'b0, 1'b0));
    drain();

    // Last beat withdrawn while the MAC holds it
    ready_percent = 100;
    report = make_report(draw(0, 3), 9, 1'b0, 1'b1);
    cut_report(report, 2, 0, 1'b1);
    drain();
    run_report(make_report(draw(0, 3), 0, 1'b0, 1'b1));
    run_report(make_report(draw(0, 3), draw(1, 6), 1'b0, 1'b0));
    drain();
    check_tally();
  endtask

  // Compute reset at the edge that takes the last beat, or one or two
  // cycles later. The event registers have a synchronous reset, so a pulse
  // set at the edge before the first reset edge is seen for one cycle, and
  // a last beat taken at the reset edge itself raises nothing although the
  // MAC has the whole report. The patched RTL behaves so.
  task automatic case_reset_after_last();
    int    report;
    int    earlier[4];
    string note;
    begin_case("reset_after_last");
    for (int offset = 0; offset < 3; offset++) begin
      report = make_report(draw(0, 3), 4, 1'b0, 1'b1);
      earlier = seen;
      plan_kind   = (offset == 0) ? PLAN_LAST_EDGE : PLAN_AFTER_END;
      plan_delay  = (offset == 0) ? 0 : offset - 1;
      plan_length = 4;
      plan_report = report;
      send_planned(report);
      drain();
      if (offset > 0) begin
        count_report(report);
      end
      if (report_last_in_reset[report]) begin
        note = "last beat taken at the reset edge";
      end else begin
        note = "last beat taken before the reset";
      end
      $display("reset_after_last: first reset edge %0d cycles after the edge with the last beat, %s: done %0d, partial %0d, reset_seen %0d",
               offset, note, seen[DONE] - earlier[DONE], seen[PARTIAL] - earlier[PARTIAL],
               seen[RESET_SEEN] - earlier[RESET_SEEN]);
      if (seen[DONE] - earlier[DONE] > 1) begin
        fail($sformatf("done raised %0d times for report %0d", seen[DONE] - earlier[DONE], report));
      end
      if (offset == 0 && !report_last_in_reset[report]) begin
        fail("the last beat was not taken at the reset edge");
      end
    end
    run_report(make_random_report(6));
    drain();
    check_tally();
  endtask

  // A fabric reset leaves this clock domain running, so at the unit it is
  // a pause between the summary beat and the last beat, in the items and
  // in tready.
  task automatic case_fabric_reset();
    int reports[$];
    begin_case("fabric_reset");
    reports.push_back(make_report(draw(0, 3), 9, 1'b0, 1'b1));
    reports.push_back(make_report(draw(0, 3), 2, 1'b0, 1'b0));
    reports.push_back(make_report(draw(0, 3), 512, 1'b1, 1'b0));
    summary_pause = 100;
    foreach (reports[index]) begin
      pause_item   = report_first_item[reports[index]] + report_groups[reports[index]] + 1;
      pause_cycles = 150;
      run_report(reports[index]);
      drain();
    end
    summary_pause = 0;
    check_tally();
    foreach (reports[index]) begin
      if (report_last_cycle[reports[index]] - report_summary_cycle[reports[index]] < 100) begin
        fail($sformatf("report %0d has %0d cycles from its summary beat to its last beat, fewer than the pause",
                       reports[index], report_last_cycle[reports[index]] - report_summary_cycle[reports[index]]));
      end
      if (report_open_events[reports[index]] != 0) begin
        fail($sformatf("events raised in %0d cycles between the summary beat and the last beat of report %0d",
                       report_open_events[reports[index]], reports[index]));
      end
    end
  endtask

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  initial begin
    #(WATCHDOG_NS);
    $display("UNIT FAIL: %s: watchdog at %0d ns", case_name, WATCHDOG_NS);
    $fatal(1, "watchdog");
  end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0) begin
      random_state = 32'h2545_f491;
    end
    $display("seed %0d", seed);

    case_reset_beat();
    case_event_point();
    case_traffic();
    case_last_beat_backpressure();
    case_empty_sounding();
    case_reset_in_deltas();
    case_reset_after_last();
    case_fabric_reset();

    case_name = "end";
    drain();
    $display("beats checked %0d, reports %0d, compute resets %0d, cycles %0d",
             beats_checked, reports_sent, compute_resets, cycle);
    if (failures == 0) begin
      $display("UNIT PASS");
      $finish(0);
    end else begin
      $display("%0d failures", failures);
      $fatal(1, "UNIT FAIL");
    end
  end

endmodule
