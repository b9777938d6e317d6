// ----------------------------------------------------------------
// tb_cbf_fabric.sv  Register block and crossings testbench
// ----------------------------------------------------------------
module tb_cbf_fabric;

  timeunit 1ps;
  timeprecision 1ps;

  // ------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------
  // Clock edges fall on even times and asynchronous inputs change on odd
  // times, so that no input change ties with an edge of the other clock.
  // With +fast_hclk the fabric clock runs faster than the compute clock,
  // and the shortest resets follow the specification's rule for both clocks.
  localparam int     CLK_HALF      = 520;
  localparam int     HCLK_HALF     = 1250;
  localparam int     FAST_HCLK_HALF = 350;
  localparam longint HISTORY_SPAN  = 200_000;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  int   hclk_phase;
  int   rst_n_min;
  int   hresetn_min;

  function automatic bit fast_hclk();
    return $test$plusargs("fast_hclk");
  endfunction

  function automatic int hclk_period();
    return 2 * (fast_hclk() ? FAST_HCLK_HALF : HCLK_HALF);
  endfunction

  always #CLK_HALF clk = ~clk;

  initial begin
    hclk_phase = $urandom_range(hclk_period() / 2 - 1, 1);
    repeat (hclk_phase) #2;
    if (fast_hclk()) begin
      forever #FAST_HCLK_HALF hclk = ~hclk;
    end else begin
      forever #HCLK_HALF hclk = ~hclk;
    end
  end

  // ------------------------------------------------------------
  // Devices
  // ------------------------------------------------------------
  logic        rst_n;
  logic        hresetn;
  logic        rst;
  logic        hrst;
  logic        rst_seen_hclk;
  logic        hrst_seen_clk;
  logic        both_reset;

  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;

  logic [1:0]  config_codebook;
  logic [9:0]  config_offset;
  logic        config_write;
  logic        config_pending;
  logic [1:0]  cfg_codebook;
  logic [9:0]  cfg_offset;
  logic        cfg_valid;
  logic [3:0]  report_events;
  logic [3:0]  irq_events;

  cbf_reset_sync reset_sync (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .rst           (rst),
    .hrst          (hrst),
    .rst_seen_hclk (rst_seen_hclk),
    .hrst_seen_clk (hrst_seen_clk),
    .both_reset    (both_reset)
  );

  cbf_ahb_regs regs (
    .hclk            (hclk),
    .hrst            (hrst),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .irq             (irq),
    .config_codebook (config_codebook),
    .config_offset   (config_offset),
    .config_write    (config_write),
    .config_pending  (config_pending),
    .irq_events      (irq_events)
  );

  cbf_config_crossing config_crossing (
    .hclk            (hclk),
    .hrst            (hrst),
    .rst_seen_hclk   (rst_seen_hclk),
    .config_codebook (config_codebook),
    .config_offset   (config_offset),
    .config_write    (config_write),
    .config_pending  (config_pending),
    .clk             (clk),
    .rst             (rst),
    .hrst_seen_clk   (hrst_seen_clk),
    .cfg_codebook    (cfg_codebook),
    .cfg_offset      (cfg_offset),
    .cfg_valid       (cfg_valid)
  );

  cbf_event_crossing event_crossing (
    .clk           (clk),
    .rst           (rst),
    .hrst_seen_clk (hrst_seen_clk),
    .report_events (report_events),
    .hclk          (hclk),
    .hrst          (hrst),
    .rst_seen_hclk (rst_seen_hclk),
    .irq_events    (irq_events)
  );

  // ------------------------------------------------------------
  // Checking
  // ------------------------------------------------------------
  localparam logic [11:0] ADDRESS_ID         = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG     = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS     = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ_STATUS = 12'h00c;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam logic [31:0] ID_VALUE           = 32'h4342_4631;

  string fault;
  int    failures = 0;
  int    passes = 0;
  bit    checking = 1'b0;

  // The first three failures of every check are shown.
  int failures_of [string];

  function automatic void check(string name, bit condition, string detail);
    if (condition) begin
      passes++;
    end else begin
      failures++;
      failures_of[name]++;
      if (failures_of[name] <= 3) begin
        $display("CHECK %s FAIL at %0t: %s", name, $time, detail);
      end
    end
  endfunction

  function automatic bit faulty(string name);
    return fault == name;
  endfunction

  // ------------------------------------------------------------
  // Reference of the staging copy, from the bus pins
  // ------------------------------------------------------------
  typedef struct {
    logic [11:0] value;
    longint      began;
    longint      ended;
  } held_t;

  logic [11:0] staging_model = '0;
  held_t       history [$];

  function automatic void model_set(logic [11:0] value);
    if (history.size() > 0 && history[$].value == value) begin
      return;
    end
    if (history.size() > 0) begin
      history[$].ended = longint'($time);
    end
    while (history.size() > 1 && history[0].ended >= 0 && history[0].ended < longint'($time) - HISTORY_SPAN) begin
      void'(history.pop_front());
    end
    history.push_back('{value: value, began: longint'($time), ended: -1});
    staging_model = value;
  endfunction

  // A value counts if the staging copy held it within the last span.
  // Under its fault the newest value is left out.
  function automatic bit recently_held(logic [11:0] value);
    int last;
    last = faulty("config_not_torn") ? history.size() - 2 : history.size() - 1;
    for (int index = 0; index <= last; index++) begin
      if (history[index].value == value &&
          (history[index].ended < 0 || history[index].ended >= longint'($time) - HISTORY_SPAN)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  logic        monitor_phase = 1'b0;
  logic        monitor_write;
  logic        monitor_word;
  logic [11:0] monitor_address;

  always @(posedge hclk) begin
    if (!hresetn) begin
      monitor_phase = 1'b0;
      model_set('0);
    end else begin
      if (monitor_phase && monitor_write && monitor_address[11:2] == ADDRESS_CONFIG[11:2] &&
          (monitor_word || faulty("config_lost_write"))) begin
        model_set({ahb_hwdata[1:0], ahb_hwdata[25:16]});
      end
      monitor_phase   = ahb_hsel & ahb_hready & ahb_htrans[1];
      monitor_write   = ahb_hwrite;
      monitor_word    = (ahb_hsize == 3'd2);
      monitor_address = ahb_haddr;
    end
  end

  // ------------------------------------------------------------
  // Compute side monitors
  // ------------------------------------------------------------
  logic [11:0] last_cfg = '0;
  logic        last_cfg_valid = 1'b0;
  logic        last_rst = 1'b0;
  logic        last_config_request_synced = 1'b0;
  logic [3:0]  last_event_hold = '0;
  logic        last_event_request = 1'b0;

  always @(posedge clk) begin
    logic [11:0] cfg;
    logic        observed_valid;
    logic [3:0]  observed_hold;

    #1;
    cfg = {cfg_codebook, cfg_offset};
    observed_valid = faulty("config_invalid_in_reset") ? ~cfg_valid : cfg_valid;
    observed_hold = faulty("hold_stable_events") ? event_crossing.pending : event_crossing.hold_events;
    if (checking) begin
      if (last_rst) begin
        check("config_invalid_in_reset", observed_valid === 1'b0, "cfg_valid high one edge into rst");
      end
      if (cfg_valid && (!last_cfg_valid || cfg != last_cfg)) begin
        check("config_not_torn", recently_held(cfg),
              $sformatf("cfg %h was never held by the staging copy", cfg));
        check("capture_after_request", last_config_request_synced === 1'b1,
              "cfg changed without a synchronized request");
      end
      if (last_event_request) begin
        check("hold_stable_events", observed_hold === last_event_hold,
              $sformatf("event hold changed from %b to %b with request up", last_event_hold, observed_hold));
      end
    end
    last_cfg = cfg;
    last_cfg_valid = cfg_valid;
    last_rst = rst;
    last_config_request_synced = faulty("capture_after_request") ?
                                 config_crossing.acknowledge : config_crossing.request_synced;
    last_event_hold = observed_hold;
    last_event_request = event_crossing.request;
  end

  // ------------------------------------------------------------
  // Fabric side monitors
  // ------------------------------------------------------------
  int          credit [4] = '{0, 0, 0, 0};
  logic [11:0] last_config_hold = '0;
  logic        last_config_request = 1'b0;
  logic        last_event_request_synced = 1'b0;

  always @(posedge hclk) begin
    logic [11:0] observed_hold;

    #1;
    if (checking || !hresetn) begin
      check("reg_ready_okay", {ahb_hreadyout, ahb_hresp} === (faulty("reg_ready_okay") ? 2'b11 : 2'b10),
            $sformatf("hreadyout %b, hresp %b", ahb_hreadyout, ahb_hresp));
    end
    observed_hold = faulty("hold_stable_config") ? {config_codebook, config_offset} :
                    {config_crossing.hold_codebook, config_crossing.hold_offset};
    if (checking) begin
      if (last_config_request) begin
        check("hold_stable_config", observed_hold === last_config_hold,
              $sformatf("config hold changed from %h to %h with request up", last_config_hold, observed_hold));
      end
      if (event_crossing.capture_delayed) begin
        check("event_capture_after_request", last_event_request_synced === 1'b1,
              "events captured without a synchronized request");
      end
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (irq_events[bit_index] === 1'b1) begin
          check("no_spurious_event", credit[bit_index] > 0,
                $sformatf("event %0d delivered with none raised", bit_index));
          if (credit[bit_index] > 0) begin
            credit[bit_index]--;
          end
        end
      end
    end
    last_config_hold = observed_hold;
    last_config_request = config_crossing.request;
    last_event_request_synced = faulty("event_capture_after_request") ?
                                event_crossing.acknowledge : event_crossing.request_synced;
  end

  // ------------------------------------------------------------
  // Bus tasks
  // ------------------------------------------------------------
  // Bus inputs change on the falling edge of hclk. Read data is taken 1 ps
  // later, so that it shows the response to the bus as it stands for the
  // rest of the data phase.
  task automatic bus_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr  = '0;
    ahb_hsize  = 3'd2;
  endtask

  task automatic address_phase(logic [11:0] address, bit write, logic [2:0] size, logic [1:0] trans);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize  = size;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data,
                           logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10);
    @(negedge hclk);
    address_phase(address, 1'b1, size, trans);
    @(negedge hclk);
    bus_idle();
    ahb_hwdata = data;
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    address_phase(address, 1'b0, 3'd2, 2'b10);
    @(negedge hclk);
    bus_idle();
    #1;
    data = ahb_hrdata;
  endtask

  function automatic logic [31:0] config_word(logic [11:0] value);
    logic [31:0] word;
    word = $urandom;
    word[1:0] = value[11:10];
    word[25:16] = value[9:0];
    return word;
  endfunction

  function automatic logic [11:0] new_config();
    logic [11:0] value;
    value = 12'($urandom);
    while (value == staging_model) begin
      value = 12'($urandom);
    end
    return value;
  endfunction

  task automatic write_config(logic [11:0] value);
    if (faulty("config_lost_write")) begin
      ahb_write(ADDRESS_CONFIG, config_word(value), 3'd1);
    end else begin
      ahb_write(ADDRESS_CONFIG, config_word(value));
    end
  endtask

  // Every read of STATUS that shows no transfer pending, outside a compute
  // reset, must find the staging copy in use in clk.
  task automatic read_status(output logic pending);
    logic [31:0] data;
    ahb_read(ADDRESS_STATUS, data);
    pending = data[0];
    if (!pending && !rst && !rst_seen_hclk && hresetn) begin
      check("pending_means_landed", cfg_valid && {cfg_codebook, cfg_offset} == staging_model,
            $sformatf("STATUS idle with cfg %h valid %b, staging %h", {cfg_codebook, cfg_offset}, cfg_valid, staging_model));
    end
  endtask

  task automatic wait_config_landed(string name);
    logic pending;
    int   polls;
    polls = 0;
    pending = 1'b1;
    while (pending && polls < 200) begin
      read_status(pending);
      polls++;
    end
    check(name, !pending && cfg_valid && {cfg_codebook, cfg_offset} == staging_model,
          $sformatf("after %0d polls pending %b, cfg %h valid %b, staging %h",
                    polls, pending, {cfg_codebook, cfg_offset}, cfg_valid, staging_model));
  endtask

  // ------------------------------------------------------------
  // Reset and event tasks
  // ------------------------------------------------------------
  // Resets that start while a handshake is in any of its four phases
  int config_hits = 0;
  int event_hits = 0;

  function automatic void count_hits();
    if (config_crossing.request || config_crossing.request_synced ||
        config_crossing.acknowledge || config_crossing.acknowledge_synced) begin
      config_hits++;
    end
    if (event_crossing.request || event_crossing.request_synced ||
        event_crossing.acknowledge || event_crossing.acknowledge_synced) begin
      event_hits++;
    end
  endfunction

  task automatic compute_reset(int low_time);
    count_hits();
    rst_n = 1'b0;
    repeat (low_time / 2) #2;
    rst_n = 1'b1;
  endtask

  // hresetn changes just after a rising edge of hclk, on an odd time.
  task automatic fabric_reset(int low_cycles);
    @(posedge hclk);
    #201;
    count_hits();
    hresetn = 1'b0;
    repeat (low_cycles) @(posedge hclk);
    #201;
    hresetn = 1'b1;
  endtask

  // The event source sits behind rst, so it raises nothing while rst is high.
  task automatic raise_events(logic [3:0] events, bit counted = 1'b1);
    @(negedge clk);
    while (rst !== 1'b0) begin
      @(negedge clk);
    end
    report_events = events;
    if (counted) begin
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        credit[bit_index] += events[bit_index];
      end
    end
    @(negedge clk);
    report_events = '0;
  endtask

  task automatic wait_quiet();
    repeat (60) @(posedge hclk);
  endtask

  task automatic clear_irq_status();
    ahb_write(ADDRESS_IRQ_STATUS, 32'hf);
  endtask

  task automatic check_event_delivery(string name, logic [3:0] events);
    logic [31:0] data;
    wait_quiet();
    clear_irq_status();
    raise_events(faulty(name) ? (events << 1) | (events >> 3) : events);
    wait_quiet();
    ahb_read(ADDRESS_IRQ_STATUS, data);
    check(name, data == {28'd0, events},
          $sformatf("IRQ_STATUS %h, expected %h", data, events));
  endtask

  // ------------------------------------------------------------
  // Register tests
  // ------------------------------------------------------------
  task automatic register_tests();
    logic [31:0] data;
    logic [11:0] value;
    logic [11:0] previous;
    logic        pending;

    // Identification
    ahb_read(faulty("reg_id") ? ADDRESS_IRQ_ENABLE : ADDRESS_ID, data);
    check("reg_id", data == ID_VALUE, $sformatf("ID reads %h", data));

    // Configuration read back, unused bits zero
    value = new_config();
    if (faulty("reg_config_rw")) begin
      ahb_write(ADDRESS_CONFIG, config_word(value), 3'd1);
    end else begin
      ahb_write(ADDRESS_CONFIG, config_word(value));
    end
    ahb_read(ADDRESS_CONFIG, data);
    check("reg_config_rw", data == {6'd0, value[9:0], 14'd0, value[11:10]},
          $sformatf("CONFIG reads %h after writing %h", data, value));

    // Transfer pending right after a write
    ahb_write(ADDRESS_CONFIG, config_word(new_config()));
    if (faulty("reg_status_pending")) begin
      wait_quiet();
    end
    read_status(pending);
    check("reg_status_pending", pending, "STATUS not pending right after a CONFIG write");
    wait_config_landed("config_transfer");

    // Narrow writes are ignored
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        logic [2:0] used_size;
        used_size = faulty("reg_narrow_ignored") ? 3'd2 : 3'(size);
        ahb_write(ADDRESS_CONFIG, config_word(new_config()), used_size);
        ahb_write(ADDRESS_IRQ_ENABLE, 32'hf, used_size);
        ahb_read(ADDRESS_CONFIG, data);
        check("reg_narrow_ignored", data == {6'd0, staging_model[9:0], 14'd0, staging_model[11:10]},
              $sformatf("CONFIG reads %h after a write of size %0d", data, size));
        ahb_read(ADDRESS_IRQ_ENABLE, data);
        check("reg_narrow_ignored", data == 32'd0,
              $sformatf("IRQ_ENABLE reads %h after a write of size %0d", data, size));
        ahb_write(ADDRESS_IRQ_ENABLE, 32'h0);
      end
    end

    // Unmapped addresses read zero, and their writes change nothing
    for (int step = 0; step < 16; step++) begin
      logic [11:0] address;
      address = {10'($urandom_range(1023, 5)), 2'b00};
      if (faulty("reg_unmapped_zero")) begin
        address = ADDRESS_ID;
      end
      ahb_write(address, $urandom);
      ahb_read(address, data);
      check("reg_unmapped_zero", data == 32'd0, $sformatf("address %h reads %h", address, data));
    end

    // Enable register keeps four bits
    ahb_write(ADDRESS_IRQ_ENABLE, 32'hffff_fff5, faulty("reg_irq_enable") ? 3'd1 : 3'd2);
    ahb_read(ADDRESS_IRQ_ENABLE, data);
    check("reg_irq_enable", data == 32'h5, $sformatf("IRQ_ENABLE reads %h", data));
    ahb_write(ADDRESS_IRQ_ENABLE, 32'h0);

    // An address phase with hready low is not taken
    previous = staging_model;
    value = new_config();
    @(negedge hclk);
    address_phase(ADDRESS_CONFIG, 1'b1, 3'd2, 2'b10);
    ahb_hready = faulty("reg_hready_low_ignored");
    @(negedge hclk);
    bus_idle();
    ahb_hready = 1'b1;
    ahb_hwdata = config_word(value);
    @(negedge hclk);
    ahb_read(ADDRESS_CONFIG, data);
    check("reg_hready_low_ignored", data == {6'd0, previous[9:0], 14'd0, previous[11:10]},
          $sformatf("CONFIG reads %h after an address phase with hready low", data));
    wait_config_landed("config_transfer");

    // IDLE and BUSY transfers are not taken
    for (int trans = 0; trans < 2; trans++) begin
      previous = staging_model;
      ahb_write(ADDRESS_CONFIG, config_word(new_config()), 3'd2, faulty("reg_idle_ignored") ? 2'b10 : 2'(trans));
      ahb_read(ADDRESS_CONFIG, data);
      check("reg_idle_ignored", data == {6'd0, previous[9:0], 14'd0, previous[11:10]},
            $sformatf("CONFIG reads %h after a write with htrans %0d", data, trans));
    end
    wait_config_landed("config_transfer");

    // Read right behind a write to the same register
    value = new_config();
    @(negedge hclk);
    if (faulty("reg_back_to_back")) begin
      address_phase(ADDRESS_CONFIG, 1'b0, 3'd2, 2'b10);
      @(negedge hclk);
      address_phase(ADDRESS_CONFIG, 1'b1, 3'd2, 2'b10);
      #1;
      data = ahb_hrdata;
      @(negedge hclk);
      bus_idle();
      ahb_hwdata = config_word(value);
    end else begin
      address_phase(ADDRESS_CONFIG, 1'b1, 3'd2, 2'b10);
      @(negedge hclk);
      address_phase(ADDRESS_CONFIG, 1'b0, 3'd2, 2'b10);
      ahb_hwdata = config_word(value);
      @(negedge hclk);
      bus_idle();
      #1;
      data = ahb_hrdata;
    end
    check("reg_back_to_back", data == {6'd0, value[9:0], 14'd0, value[11:10]},
          $sformatf("CONFIG reads %h right after writing %h", data, value));
    wait_config_landed("config_transfer");

    // Interrupt status, enable and write-one-to-clear
    check_event_delivery("event_delivery", 4'b0101);
    check_event_delivery("event_delivery", 4'b1010);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      logic [3:0] events;
      events = 4'b1 << bit_index;

      check_event_delivery("event_delivery", events);
      check("reg_irq", irq === 1'b0, "irq high with every enable bit low");
      if (!faulty("reg_irq")) begin
        ahb_write(ADDRESS_IRQ_ENABLE, {28'd0, events});
      end
      repeat (3) @(negedge hclk);
      check("reg_irq", irq === 1'b1, $sformatf("irq low with event %0d raised and enabled", bit_index));
      ahb_write(ADDRESS_IRQ_ENABLE, {28'd0, ~events});
      repeat (3) @(negedge hclk);
      check("reg_irq", irq === 1'b0, $sformatf("irq high with event %0d raised and not enabled", bit_index));
      ahb_write(ADDRESS_IRQ_ENABLE, 32'hf);
      ahb_write(ADDRESS_IRQ_STATUS, faulty("reg_w1c") ? 32'h0 : {28'd0, events});
      @(negedge hclk);
      if (!faulty("reg_w1c")) begin
        check("reg_irq_registered", irq === !faulty("reg_irq_registered"),
              "irq fell in the cycle its status was cleared, not one later");
      end
      @(negedge hclk);
      check("reg_irq", irq === 1'b0, "irq high after its status was cleared");
      ahb_read(ADDRESS_IRQ_STATUS, data);
      check("reg_w1c", data == 32'd0, $sformatf("IRQ_STATUS %h after clearing %b", data, events));
      ahb_write(ADDRESS_IRQ_ENABLE, 32'h0);
    end

    // Write-one-to-clear leaves the other bits
    raise_events(4'b1111);
    wait_quiet();
    ahb_write(ADDRESS_IRQ_STATUS, 32'h0000_0005);
    ahb_read(ADDRESS_IRQ_STATUS, data);
    check("reg_w1c", data == 32'h0000_000a, $sformatf("IRQ_STATUS %h after clearing 0101", data));
    clear_irq_status();
  endtask

  // Writes to CONFIG on consecutive cycles, with the handshake running
  task automatic rapid_config_writes(int count);
    logic [11:0] value;
    @(negedge hclk);
    for (int index = 0; index < count; index++) begin
      value = new_config();
      address_phase(ADDRESS_CONFIG, 1'b1, faulty("config_lost_write") ? 3'd1 : 3'd2, 2'b10);
      @(negedge hclk);
      ahb_hwdata = config_word(value);
    end
    bus_idle();
  endtask

  // ------------------------------------------------------------
  // Event tests
  // ------------------------------------------------------------
  task automatic event_tests();
    logic [31:0] data;
    logic [3:0]  events;
    int          polls;

    // Configuration written on consecutive cycles
    for (int round = 0; round < 12; round++) begin
      rapid_config_writes($urandom_range(6, 2));
      repeat ($urandom_range(4)) @(negedge hclk);
      rapid_config_writes($urandom_range(3, 1));
      wait_config_landed("config_rapid_writes");
    end

    // An event whose bit is cleared in the cycle it arrives stays set
    for (int round = 0; round < 4; round++) begin
      wait_quiet();
      clear_irq_status();
      events = 4'($urandom_range(15, 1));
      fork
        raise_events(events);
        begin
          polls = 0;
          @(negedge hclk);
          while (!event_crossing.capture && polls < 200) begin
            @(negedge hclk);
            polls++;
          end
          if (faulty("reg_w1c_same_cycle")) begin
            @(negedge hclk);
          end
          address_phase(ADDRESS_IRQ_STATUS, 1'b1, 3'd2, 2'b10);
          @(negedge hclk);
          bus_idle();
          ahb_hwdata = 32'hf;
        end
      join
      wait_quiet();
      ahb_read(ADDRESS_IRQ_STATUS, data);
      check("reg_w1c_same_cycle", data == {28'd0, events},
            $sformatf("IRQ_STATUS %h after clearing in the arrival cycle of %b", data, events));
    end
    clear_irq_status();

    // Events of consecutive cycles are gathered while a transfer is busy
    wait_quiet();
    clear_irq_status();
    for (int bit_index = 0; bit_index < (faulty("event_accumulate") ? 3 : 4); bit_index++) begin
      raise_events(4'b1 << bit_index);
    end
    wait_quiet();
    ahb_read(ADDRESS_IRQ_STATUS, data);
    check("event_accumulate", data == 32'hf, $sformatf("IRQ_STATUS %h after four events in a row", data));
    clear_irq_status();

    // Events raised while the fabric is in reset arrive after it
    wait_quiet();
    fork
      fabric_reset(12);
      begin
        repeat (8) @(posedge clk);
        if (!faulty("event_during_fabric_reset")) begin
          raise_events(4'b0110);
        end
      end
    join
    wait_config_landed("resend_after_hresetn");
    wait_quiet();
    ahb_read(ADDRESS_IRQ_STATUS, data);
    check("event_during_fabric_reset", data == 32'h6,
          $sformatf("IRQ_STATUS %h after events during a fabric reset", data));
    clear_irq_status();
  endtask

  // ------------------------------------------------------------
  // Reset tests
  // ------------------------------------------------------------
  task automatic reset_tests();
    logic [31:0] data;
    logic [11:0] value;
    bit          dropped;

    // Compute reset alone: the staging copy is sent again
    wait_config_landed("config_transfer");
    dropped = 1'b0;
    fork
      if (!faulty("resend_after_rst_n")) begin
        #1;
        compute_reset(rst_n_min);
      end
      repeat (24) begin
        @(posedge clk);
        #1;
        dropped |= (cfg_valid === 1'b0);
      end
    join
    wait_config_landed("resend_after_rst_n");
    check("resend_after_rst_n", dropped, "cfg_valid stayed high through a compute reset");

    // A write in the first hclk cycle after the compute reset ends
    @(negedge hclk);
    #1;
    compute_reset(rst_n_min);
    value = new_config();
    ahb_write(ADDRESS_CONFIG, config_word(value), 3'd2, faulty("write_after_compute_reset") ? 2'b00 : 2'b10);
    wait_config_landed("write_after_compute_reset");
    check("write_after_compute_reset", staging_model == value, "write after the compute reset was not taken");

    // Fabric reset alone: the cleared staging copy is sent
    ahb_write(ADDRESS_CONFIG, config_word(new_config()));
    wait_config_landed("config_transfer");
    // The stream stops until the cleared copy lands
    dropped = 1'b0;
    fork
      if (!faulty("resend_after_hresetn")) begin
        fabric_reset(hresetn_min);
      end
      repeat (24) begin
        @(posedge clk);
        #1;
        dropped |= (cfg_valid === 1'b0);
      end
    join
    check("resend_after_hresetn", dropped, "cfg_valid stayed high through a fabric reset alone");
    wait_config_landed("resend_after_hresetn");
    check("resend_after_hresetn", {cfg_codebook, cfg_offset} == 12'd0,
          $sformatf("cfg %h after a fabric reset, expected the reset value", {cfg_codebook, cfg_offset}));

    // Access in the first hclk cycle after hresetn
    ahb_write(ADDRESS_CONFIG, config_word(new_config()));
    @(posedge hclk);
    #201;
    hresetn = 1'b0;
    repeat (hresetn_min) @(posedge hclk);
    #201;
    hresetn = faulty("first_cycle_after_hresetn") ? 1'b0 : 1'b1;
    value = new_config();
    fork
      ahb_write(ADDRESS_CONFIG, config_word(value));
      if (faulty("first_cycle_after_hresetn")) begin
        @(posedge hclk);
        #201;
        hresetn = 1'b1;
      end
    join
    ahb_read(ADDRESS_ID, data);
    check("first_cycle_after_hresetn", staging_model == value,
          "write in the first cycle after hresetn was not taken");
    ahb_read(ADDRESS_CONFIG, data);
    check("first_cycle_after_hresetn", data == {6'd0, value[9:0], 14'd0, value[11:10]},
          $sformatf("CONFIG reads %h after a write in the first cycle after hresetn", data));
    wait_config_landed("config_transfer");

    // A reset of either domain alone raises no event
    wait_quiet();
    clear_irq_status();
    compute_reset(rst_n_min);
    wait_config_landed("config_transfer");
    fabric_reset(hresetn_min);
    if (faulty("no_event_after_reset")) begin
      raise_events(4'b0001, 1'b0);
    end
    wait_config_landed("config_transfer");
    wait_quiet();
    ahb_read(ADDRESS_IRQ_STATUS, data);
    check("no_event_after_reset", data == 32'd0, $sformatf("IRQ_STATUS %h after resets alone", data));
  endtask

  // ------------------------------------------------------------
  // Resets across transfers
  // ------------------------------------------------------------
  typedef enum {RESET_COMPUTE, RESET_FABRIC, RESET_BOTH} reset_kind_t;

  // One case: configuration writes and events in flight, and a reset that
  // starts a given time after the first write.
  task automatic crossing_case(reset_kind_t kind, int delay, int compute_low, int fabric_low);
    logic [31:0] data;
    logic [3:0]  events;

    fork
      if (!faulty("resets_meet_transfers")) begin
        write_config(new_config());
        if ($urandom_range(1) == 1) begin
          repeat ($urandom_range(6)) @(negedge hclk);
          write_config(new_config());
        end
      end
      if (!faulty("resets_meet_transfers")) begin
        repeat ($urandom_range(3)) begin
          repeat ($urandom_range(8)) @(negedge clk);
          raise_events(4'($urandom_range(15, 1)));
        end
      end
      begin
        @(negedge hclk);
        repeat (delay) #2;
        #1;
        case (kind)
          RESET_COMPUTE: compute_reset(compute_low);
          RESET_FABRIC:  fabric_reset(fabric_low);
          default: begin
            fork
              compute_reset(compute_low);
              begin
                repeat ($urandom_range(8)) @(posedge clk);
                fabric_reset(fabric_low);
              end
            join
          end
        endcase
      end
    join

    // Both sides work after the reset
    wait_config_landed("config_landed");
    events = 4'($urandom_range(15, 1));
    check_event_delivery("event_after_reset", events);
    clear_irq_status();
    wait_quiet();
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      credit[bit_index] = 0;
    end
    if (faulty("no_spurious_event")) begin
      raise_events(4'b1000, 1'b0);
      wait_quiet();
    end
  endtask

  task automatic crossing_tests(int random_cases);
    // Every start time across a transfer, at the shortest reset lengths
    for (int kind = 0; kind < 3; kind++) begin
      config_hits = 0;
      event_hits = 0;
      for (int delay = 0; delay < 15_000; delay += 200) begin
        crossing_case(reset_kind_t'(kind), delay, rst_n_min, hresetn_min);
      end
      $display("NOTE reset kind %0d: %0d resets met a busy configuration handshake, %0d a busy event handshake",
               kind, config_hits, event_hits);
      check("resets_meet_transfers", config_hits >= 20 && event_hits >= 10,
            $sformatf("kind %0d met %0d configuration and %0d event handshakes", kind, config_hits, event_hits));
    end

    // Random start times and lengths
    for (int round = 0; round < random_cases; round++) begin
      crossing_case(reset_kind_t'($urandom_range(2)), $urandom_range(15_000),
                    rst_n_min + 2 * $urandom_range(10_000), hresetn_min + $urandom_range(4));
    end
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  initial begin
    int random_cases;

    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end
    if (!$value$plusargs("cases=%d", random_cases)) begin
      random_cases = 60;
    end
    if (fault != "") begin
      $display("NOTE fault injected: %s", fault);
    end
    rst_n_min = 16 * 2 * CLK_HALF;
    if (rst_n_min < 4 * hclk_period()) begin
      rst_n_min = 4 * hclk_period();
    end
    hresetn_min = (8 * 2 * CLK_HALF + hclk_period() - 1) / hclk_period();
    if (hresetn_min < 4) begin
      hresetn_min = 4;
    end
    $display("NOTE hclk period %0d ps, shortest rst_n %0d ps, shortest hresetn %0d cycles",
             hclk_period(), rst_n_min, hresetn_min);

    // Both resets from the start
    rst_n = 1'b0;
    hresetn = 1'b0;
    ahb_hready = 1'b1;
    ahb_hwdata = '0;
    report_events = '0;
    bus_idle();
    history.push_back('{value: '0, began: 0, ended: -1});

    if (faulty("outputs_known_after_reset")) begin
      #1;
    end else begin
      repeat (rst_n_min / (2 * CLK_HALF) + 4) @(posedge clk);
      @(posedge hclk);
    end
    begin
      logic probe;
      probe = 1'bx;
      if ($isunknown(probe)) begin
        check("outputs_known_after_reset",
              !$isunknown({ahb_hreadyout, ahb_hrdata, ahb_hresp, irq, cfg_valid, cfg_codebook, cfg_offset,
                           irq_events, config_pending, rst, hrst, both_reset}),
              "an output is unknown in reset");
      end else begin
        $display("NOTE outputs_known_after_reset not run: two-state simulator");
      end
    end
    if (faulty("outputs_known_after_reset")) begin
      repeat (rst_n_min / (2 * CLK_HALF) + 4) @(posedge clk);
    end
    @(posedge hclk);
    #201;
    hresetn = 1'b1;
    #1000;
    rst_n = 1'b1;
    checking = 1'b1;
    wait_config_landed("config_transfer");

    register_tests();
    event_tests();
    reset_tests();
    crossing_tests(random_cases);

    $display("checks passed %0d, failed %0d", passes, failures);
    if (failures == 0 && passes > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
