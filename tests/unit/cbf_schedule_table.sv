// ----------------------------------------------------------------
// cbf_schedule_table.sv  Reservation tables by slot count and latency set
// ----------------------------------------------------------------
module cbf_schedule_table;
  import cbf_pkg::*;
  import cbf_schedule_pkg::*;

  localparam int COUNTS = 3;

  int slot_counts [COUNTS] = '{2, 3, 4};
  int intervals   [COUNTS] = '{27, 18, 13};
  int errors;

  // One row a cycle of the period: the slot that uses each read port,
  // write port (a load of the next group in letters a-d), the angle
  // unit, both lanes at issue and the lanes' theta inputs. The lines of
  // the baseline start with "TABLE K=", the others with their set name.
  task automatic print_table(string set_name, int slots, int interval, latencies_t latencies,
                             int read_ports, int rows_per_read, bit schedule_expected);
    schedule_t schedule;
    int        period;
    int        last_write;
    string     prefix;
    string     read_row   [];
    string     write_row  [];
    string     angle_row  [];
    string     issue_row  [];
    string     theta_row  [];

    schedule = schedule_table(slots, interval, latencies, read_ports, rows_per_read);
    period   = slots * interval;
    prefix   = (set_name == "") ? "TABLE " : {"TABLE ", set_name, " "};

    // Expected outcome of the search
    if (schedule_entry(schedule, ENTRY_VALID) != 1) begin
      if (schedule_expected) begin
        $display("ERROR: no schedule for K=%0d", slots);
        errors++;
      end else begin
        $display("%sK=%0d I=%0d period %0d, %0d read ports: no schedule, as expected", prefix, slots,
                 interval, period, read_ports);
      end
      return;
    end
    if (!schedule_expected) begin
      $display("ERROR: %sK=%0d with %0d read ports has a schedule where none was expected", prefix,
               slots, read_ports);
      errors++;
    end

    read_row  = new[period];
    write_row = new[period];
    angle_row = new[period];
    issue_row = new[period];
    theta_row = new[period];
    for (int cycle = 0; cycle < period; cycle++) begin
      read_row[cycle]  = "........";
      write_row[cycle] = "......";
      angle_row[cycle] = ".";
      issue_row[cycle] = ".";
      theta_row[cycle] = ".";
    end

    for (int slot = 0; slot < slots; slot++) begin
      string mark;
      string load_mark;
      mark      = $sformatf("%0d", slot);
      load_mark = $sformatf("%c", 8'(97 + slot));
      for (int item = 0; item < READ_ITEMS; item++) begin
        int cycle;
        int port;
        cycle = (slot * interval + schedule_entry(schedule, ENTRY_READ_CYCLE + item)) % period;
        port  = schedule_entry(schedule, ENTRY_READ_PORT + item);
        if (port >= read_ports) begin
          $display("ERROR: K=%0d read port %0d beyond the %0d allowed", slots, port, read_ports);
          errors++;
        end
        if (read_row[cycle][port] != ".") begin
          $display("ERROR: K=%0d read port %0d taken twice in cycle %0d", slots, port, cycle);
          errors++;
        end
        read_row[cycle] = {read_row[cycle].substr(0, port - 1), mark,
                           read_row[cycle].substr(port + 1, READ_PORTS - 1)};
      end
      for (int item = 0; item < WRITE_ITEMS; item++) begin
        int cycle;
        int port;
        cycle = (slot * interval + schedule_entry(schedule, ENTRY_WRITE_CYCLE + item)) % period;
        port  = schedule_entry(schedule, ENTRY_WRITE_PORT + item);
        if (write_row[cycle][port] != ".") begin
          $display("ERROR: K=%0d write port %0d taken twice in cycle %0d", slots, port, cycle);
          errors++;
        end
        write_row[cycle] = {write_row[cycle].substr(0, port - 1), (item >= LOAD_ITEM) ? load_mark : mark,
                            write_row[cycle].substr(port + 1, WRITE_PORTS - 1)};
      end
      angle_row[(slot * interval + ANGLE_ISSUE) % period] = mark;

      // The V rows issue one a cycle from the cycle after the first V
      // read. The fallback's first cross pass takes no theta.
      for (int operation = 0; operation < OPERATIONS; operation++) begin
        int  issue;
        bit  takes_theta;
        if (operation == 0) begin
          issue = schedule_entry(schedule, ENTRY_FIRST_ISSUE);
        end else if (operation < 5) begin
          issue = schedule_entry(schedule, ENTRY_READ_CYCLE + 10) + operation;
        end else begin
          issue = schedule_entry(schedule, ENTRY_SECOND_ISSUE);
        end
        takes_theta = !(operation == 0 && latencies.lane_tap > 0);
        if (issue_row[(slot * interval + issue) % period] != "."
            || (takes_theta && theta_row[(slot * interval + issue + latencies.lane_theta) % period] != ".")) begin
          $display("ERROR: K=%0d lanes taken twice", slots);
          errors++;
        end
        issue_row[(slot * interval + issue) % period] = mark;
        if (takes_theta) begin
          theta_row[(slot * interval + issue + latencies.lane_theta) % period] = mark;
        end
      end
    end

    $display("%sK=%0d I=%0d: first pass %0d, second pass %0d, pivot write %0d, result %0d, last write %0d",
             prefix, slots, interval, schedule_entry(schedule, ENTRY_FIRST_ISSUE),
             schedule_entry(schedule, ENTRY_SECOND_ISSUE), schedule_entry(schedule, ENTRY_PIVOT_WRITE),
             schedule_entry(schedule, ENTRY_RESULT), schedule_entry(schedule, ENTRY_LAST_WRITE));
    $display("%sK=%0d cycle  read     write   angle lanes theta", prefix, slots);
    for (int cycle = 0; cycle < period; cycle++) begin
      $display("%sK=%0d %5d  %s  %s  %s     %s%s    %s%s", prefix, slots, cycle, read_row[cycle],
               write_row[cycle], angle_row[cycle], issue_row[cycle], issue_row[cycle],
               theta_row[cycle], theta_row[cycle]);
    end
  endtask

  // Step latency counts to the cycle after the last write, the load
  // included, and must not exceed the period
  task automatic print_latency(string set_name, int slots, int interval, latencies_t latencies,
                               bit schedule_expected);
    schedule_t schedule;
    int        period;
    int        latency;

    schedule = schedule_table(slots, interval, latencies);
    period   = slots * interval;
    if (schedule_entry(schedule, ENTRY_VALID) != 1) begin
      $display("TABLE latency %s K=%0d I=%0d period %0d: no schedule%s", set_name, slots, interval, period,
               schedule_expected ? "" : ", as expected");
      if (schedule_expected) begin
        errors++;
      end
      return;
    end
    latency = schedule_entry(schedule, ENTRY_LAST_WRITE) + 1;
    $display("TABLE latency %s K=%0d I=%0d period %0d: reads at %0d, %0d to %0d, last write %0d, step latency %0d, margin %0d",
             set_name, slots, interval, period, schedule_entry(schedule, ENTRY_READ_CYCLE + 6),
             schedule_entry(schedule, ENTRY_READ_CYCLE + 10),
             schedule_entry(schedule, ENTRY_READ_CYCLE + READ_ITEMS - 1),
             schedule_entry(schedule, ENTRY_LAST_WRITE), latency, period - latency);
    if (latency > period) begin
      $display("ERROR: %s K=%0d step latency %0d exceeds the period %0d", set_name, slots, latency, period);
      errors++;
    end
  endtask

  initial begin
    errors = 0;

    // Baseline latencies of cbf_pkg
    for (int count = 0; count < COUNTS; count++) begin
      print_table("", slot_counts[count], intervals[count], BASELINE_LATENCIES, BUILT_READ_PORTS, 1,
                  1'b1);
    end

    // Fallback CORDIC, which has no schedule at K = 4
    for (int count = 0; count < COUNTS; count++) begin
      print_table("fallback", slot_counts[count], intervals[count], FALLBACK_LATENCIES, BUILT_READ_PORTS,
                  1, slot_counts[count] != 4);
    end

    for (int count = 0; count < COUNTS; count++) begin
      print_latency("baseline", slot_counts[count], intervals[count], BASELINE_LATENCIES, 1'b1);
    end
    for (int count = 0; count < COUNTS; count++) begin
      print_latency("fallback", slot_counts[count], intervals[count], FALLBACK_LATENCIES,
                    slot_counts[count] != 4);
    end

    // Searches that must fail at the port cap. The pivot reads need six
    // ports, and V rows read two at a time need eight.
    for (int count = 0; count < COUNTS; count++) begin
      print_table("capped", slot_counts[count], intervals[count], BASELINE_LATENCIES,
                  BUILT_READ_PORTS - 1, 1, 1'b0);
    end
    for (int count = 0; count < COUNTS; count++) begin
      print_table("crowded fallback", slot_counts[count], intervals[count], FALLBACK_LATENCIES,
                  BUILT_READ_PORTS, 2, 1'b0);
    end

    // The same crowded reads fit only on eight ports
    print_table("crowded fallback", 2, 27, FALLBACK_LATENCIES, READ_PORTS, 2, 1'b1);

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
