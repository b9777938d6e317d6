// ----------------------------------------------------------------
// cbf_schedule_table.sv  Prints the reservation table of each slot count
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
  // unit, both lanes at issue and the lanes' theta inputs
  task automatic print_table(int slots, int interval);
    schedule_t schedule;
    int        period;
    string     read_row   [];
    string     write_row  [];
    string     angle_row  [];
    string     issue_row  [];
    string     theta_row  [];

    schedule = schedule_table(slots, interval);
    period   = slots * interval;
    if (schedule_entry(schedule, ENTRY_VALID) != 1) begin
      $display("ERROR: no schedule for K=%0d", slots);
      errors++;
      return;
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
      for (int operation = 0; operation < OPERATIONS; operation++) begin
        int issue;
        issue = (operation < 5) ? schedule_entry(schedule, ENTRY_FIRST_ISSUE) + operation
                                : schedule_entry(schedule, ENTRY_SECOND_ISSUE);
        if (issue_row[(slot * interval + issue) % period] != "."
            || theta_row[(slot * interval + issue + LANE_THETA_DELAY) % period] != ".") begin
          $display("ERROR: K=%0d lanes taken twice", slots);
          errors++;
        end
        issue_row[(slot * interval + issue) % period] = mark;
        theta_row[(slot * interval + issue + LANE_THETA_DELAY) % period] = mark;
      end
    end

    $display("TABLE K=%0d I=%0d: first pass %0d, second pass %0d, pivot write %0d, result %0d, last write %0d",
             slots, interval, schedule_entry(schedule, ENTRY_FIRST_ISSUE),
             schedule_entry(schedule, ENTRY_SECOND_ISSUE), schedule_entry(schedule, ENTRY_PIVOT_WRITE),
             schedule_entry(schedule, ENTRY_RESULT), schedule_entry(schedule, ENTRY_LAST_WRITE));
    $display("TABLE K=%0d cycle  read     write   angle lanes theta", slots);
    for (int cycle = 0; cycle < period; cycle++) begin
      $display("TABLE K=%0d %5d  %s  %s  %s     %s%s    %s%s", slots, cycle, read_row[cycle],
               write_row[cycle], angle_row[cycle], issue_row[cycle], issue_row[cycle],
               theta_row[cycle], theta_row[cycle]);
    end
  endtask

  initial begin
    errors = 0;
    for (int count = 0; count < COUNTS; count++) begin
      print_table(slot_counts[count], intervals[count]);
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
