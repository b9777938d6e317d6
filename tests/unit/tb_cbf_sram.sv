// ----------------------------------------------------------------
// tb_cbf_sram.sv  SRAM wrapper and model testbench
// ----------------------------------------------------------------
module tb_cbf_sram;

  timeunit 1ps;
  timeprecision 1ps;

  // ------------------------------------------------------------
  // Clock and devices
  // ------------------------------------------------------------
  logic clk = 1'b0;

  always #500 clk = ~clk;

  logic         gram_enable;
  logic         gram_write_enable;
  logic [7:0]   gram_address;
  logic [127:0] gram_write_data;
  logic [127:0] gram_read_data;
  logic         test_mode;

  logic         tile_enable;
  logic         tile_write_enable;
  logic [5:0]   tile_address;
  logic [255:0] tile_write_data;
  logic [255:0] tile_read_data;

  cbf_sram_256x128 gram_ram (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (gram_enable),
    .write_enable (gram_write_enable),
    .address      (gram_address),
    .write_data   (gram_write_data),
    .read_data    (gram_read_data)
  );

  cbf_sram_64x256 tile_ram (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (tile_enable),
    .write_enable (tile_write_enable),
    .address      (tile_address),
    .write_data   (tile_write_data),
    .read_data    (tile_read_data)
  );

  // ------------------------------------------------------------
  // Checking
  // ------------------------------------------------------------
  string fault;
  int    failures = 0;
  int    passes = 0;

  // The first three failures of every check are shown.
  int failures_of [string];

  function automatic void check(string name, bit condition, string detail);
    if (condition) begin
      passes++;
    end else begin
      failures++;
      failures_of[name]++;
      if (failures_of[name] <= 3) begin
        $display("CHECK %s FAIL: %s", name, detail);
      end
    end
  endfunction

  function automatic bit faulty(string name);
    return fault == name;
  endfunction

  // Both macros are driven through one 256-bit view. Macro 0 is the
  // 256x128 (upper half of the data ignored), macro 1 the 64x256.
  function automatic int depth(int macro);
    return (macro == 0) ? 256 : 64;
  endfunction

  function automatic logic [255:0] width_mask(int macro);
    return (macro == 0) ? {128'd0, {128{1'b1}}} : {256{1'b1}};
  endfunction

  function automatic logic [255:0] random_word(int macro);
    logic [255:0] word;
    for (int part = 0; part < 8; part++) begin
      word[32*part +: 32] = $urandom;
    end
    return word & width_mask(macro);
  endfunction

  task automatic drive(int macro, bit enable, bit write_enable, int address, logic [255:0] data);
    if (macro == 0) begin
      gram_enable       = enable;
      gram_write_enable = write_enable;
      gram_address      = address[7:0];
      gram_write_data   = data[127:0];
    end else begin
      tile_enable       = enable;
      tile_write_enable = write_enable;
      tile_address      = address[5:0];
      tile_write_data   = data;
    end
  endtask

  function automatic logic [255:0] read_data(int macro);
    return (macro == 0) ? {128'd0, gram_read_data} : tile_read_data;
  endfunction

  // Inputs change on the falling edge, and each access returns just after
  // the rising edge that takes it.
  task automatic access(int macro, bit enable, bit write_enable, int address, logic [255:0] data);
    @(negedge clk);
    drive(macro, enable, write_enable, address, data);
    @(posedge clk);
    #1;
  endtask

  // ------------------------------------------------------------
  // Checks per macro
  // ------------------------------------------------------------
  task automatic run_checks(int macro);
    string         label;
    logic [255:0]  first;
    logic [255:0]  second;
    logic [255:0]  expected [];
    int            address;
    bit            four_state;
    logic          probe;

    label = (macro == 0) ? "gram" : "tile";
    expected = new[depth(macro)];
    access(macro, 1'b0, 1'b0, 0, '0);

    // Unknown contents at start
    probe = 1'bx;
    four_state = $isunknown(probe);
    if (four_state) begin
      address = 5;
      if (faulty("sram_unknown")) begin
        access(macro, 1'b1, 1'b1, address, random_word(macro));
      end
      access(macro, 1'b1, 1'b0, address, '0);
      check({label, "_unknown_at_start"}, $isunknown(read_data(macro) & width_mask(macro)),
            $sformatf("word %0d reads %h before any write", address, read_data(macro)));
    end else begin
      $display("NOTE %s_unknown_at_start not run: two-state simulator", label);
    end

    // Fill, then overwrite every word
    for (int index = 0; index < depth(macro); index++) begin
      access(macro, 1'b1, 1'b1, index, random_word(macro));
    end
    for (int index = 0; index < depth(macro); index++) begin
      expected[index] = random_word(macro);
      access(macro, 1'b1, 1'b1, index, expected[index]);
    end

    // Overwrite with bits cleared
    address = $urandom_range(depth(macro) - 1);
    first = random_word(macro) | ({256{1'b1}} & width_mask(macro) & 256'h5555);
    second = random_word(macro) & ~first;
    access(macro, 1'b1, 1'b1, address, first);
    if (faulty("sram_overwrite")) begin
      access(macro, 1'b1, 1'b1, address, first | second);
    end else begin
      access(macro, 1'b1, 1'b1, address, second);
    end
    expected[address] = second;
    access(macro, 1'b1, 1'b0, address, '0);
    check({label, "_overwrite"}, read_data(macro) === second,
          $sformatf("word %0d reads %h, expected %h", address, read_data(macro), second));

    // Every word after the second pass
    for (int index = 0; index < depth(macro); index++) begin
      access(macro, 1'b1, 1'b0, index, '0);
      check({label, "_read_back"}, read_data(macro) === expected[index],
            $sformatf("word %0d reads %h, expected %h", index, read_data(macro), expected[index]));
    end

    // Read during write returns the old word
    address = $urandom_range(depth(macro) - 1);
    first = expected[address];
    second = random_word(macro) ^ width_mask(macro);
    if (faulty("sram_read_during_write")) begin
      access(macro, 1'b1, 1'b1, address, second);
    end
    access(macro, 1'b1, !faulty("sram_lost_write"), address, second);
    expected[address] = second;
    check({label, "_read_during_write"}, read_data(macro) === first,
          $sformatf("word %0d reads %h in its write cycle, expected old %h", address, read_data(macro), first));
    access(macro, 1'b1, 1'b0, address, '0);
    check({label, "_write_landed"}, read_data(macro) === second,
          $sformatf("word %0d reads %h after write, expected %h", address, read_data(macro), second));

    // Output held while disabled, since the gated macro clock stops
    address = $urandom_range(depth(macro) - 1);
    access(macro, 1'b1, 1'b0, address, '0);
    first = read_data(macro);
    for (int cycle = 0; cycle < 8; cycle++) begin
      access(macro, faulty("sram_idle"), 1'b0, $urandom_range(depth(macro) - 1), '0);
      check({label, "_held_while_disabled"}, read_data(macro) === first,
            $sformatf("read data is %h after an edge with enable low, expected %h", read_data(macro), first));
    end

    // In test mode every edge reaches the macro, whose outputs are then
    // unknown after an edge with enable low
    if (four_state) begin
      test_mode = !faulty("sram_test_clock");
      access(macro, 1'b0, 1'b0, address, '0);
      check({label, "_unknown_in_test"}, read_data(macro) === ({256{1'bx}} & width_mask(macro)),
            $sformatf("read data is %h after an edge with enable low in test mode", read_data(macro)));
      test_mode = 1'b0;
    end else begin
      $display("NOTE %s_unknown_in_test not run: two-state simulator", label);
    end
    address = $urandom_range(depth(macro) - 1);
    access(macro, faulty("sram_disabled_write"), 1'b1, address, ~expected[address] & width_mask(macro));
    access(macro, 1'b1, 1'b0, address, '0);
    check({label, "_disabled_write_ignored"}, read_data(macro) === expected[address],
          $sformatf("word %0d reads %h after a disabled write, expected %h", address, read_data(macro), expected[address]));
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  initial begin
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end
    if (fault != "") begin
      $display("NOTE fault injected: %s", fault);
    end

    test_mode = 1'b0;
    gram_enable = 1'b0;
    gram_write_enable = 1'b0;
    gram_address = '0;
    gram_write_data = '0;
    tile_enable = 1'b0;
    tile_write_enable = 1'b0;
    tile_address = '0;
    tile_write_data = '0;
    @(posedge clk);

    run_checks(0);
    run_checks(1);

    $display("checks passed %0d, failed %0d", passes, failures);
    if (failures == 0 && passes > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
