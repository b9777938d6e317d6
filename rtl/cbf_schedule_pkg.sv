// ----------------------------------------------------------------
// cbf_schedule_pkg.sv  Modulo schedule of the Jacobi step
// ----------------------------------------------------------------
package cbf_schedule_pkg;
  import cbf_pkg::*;

  // ================================================================
  // Resources and items
  // ================================================================
  localparam int READ_PORTS  = 8;
  localparam int WRITE_PORTS = 6;
  localparam int READ_ITEMS  = 26;
  localparam int WRITE_ITEMS = 36;
  localparam int LOAD_WORDS  = 10;
  localparam int LOAD_ITEM   = 26;
  localparam int OPERATIONS  = 6;
  localparam int STEPS       = 18;
  localparam int STEP_TYPES  = 3;
  localparam int FINAL_TYPE  = (STEPS - 1) % STEP_TYPES;
  localparam int ANGLE_ISSUE = 1;
  localparam int RESIDUES    = 64;

  // Every word a step reads or writes is an item with its own cycle
  // and port. Read items 0 to 5 are the pivot words (pp, qq and pq of
  // each pair) and 6 to 9 the cross block in the order B[p][r],
  // B[p][s], B[q][r], B[q][s]. Items 10 + 4k to 13 + 4k are row k of V
  // in column order p, q, r, s. Write items use the same numbers,
  // except that the cross block is written in the order it leaves the
  // lanes (X[p][r], X[q][r], X[p][s], X[q][s]) and that items 26 to 35
  // are the ten Gram words of a new group.

  // ================================================================
  // Schedule table, one byte an entry
  // ================================================================
  localparam int ENTRY_VALID        = 0;
  localparam int ENTRY_FIRST_ISSUE  = 1;
  localparam int ENTRY_SECOND_ISSUE = 2;
  localparam int ENTRY_PIVOT_WRITE  = 3;
  localparam int ENTRY_RESULT       = 4;
  localparam int ENTRY_LOAD_FIRST   = 5;
  localparam int ENTRY_LOAD_LAST    = 6;
  localparam int ENTRY_LAST_WRITE   = 7;
  localparam int ENTRY_READ_CYCLE   = 8;
  localparam int ENTRY_READ_PORT    = ENTRY_READ_CYCLE + READ_ITEMS;
  localparam int ENTRY_WRITE_CYCLE  = ENTRY_READ_PORT + READ_ITEMS;
  localparam int ENTRY_WRITE_PORT   = ENTRY_WRITE_CYCLE + WRITE_ITEMS;
  localparam int ENTRIES            = ENTRY_WRITE_PORT + WRITE_ITEMS;

  typedef logic [8*ENTRIES-1:0] schedule_t;

  // ================================================================
  // Word of each item by step type
  // ================================================================

  // Matrix index of pivot position 0-3 (p, q, r, s)
  function automatic int pivot_index(int step_type, int position);
    case (step_type)
      0: return position;
      1: return (position == 1) ? 2 : (position == 2) ? 1 : position;
      default: return (position == 1) ? 3 : (position == 2) ? 1 : (position == 3) ? 2 : 0;
    endcase
  endfunction

  // Upper-triangle word of A[i][j], i != j
  function automatic int pair_word(int i, int j);
    int low;
    int high;
    low  = (i < j) ? i : j;
    high = (i < j) ? j : i;
    if (low == 0) begin
      return 3 + high;
    end else if (low == 1) begin
      return 5 + high;
    end
    return 9;
  endfunction

  function automatic int read_item_word(int item, int step_type);
    int p;
    int q;
    int r;
    int s;
    p = pivot_index(step_type, 0);
    q = pivot_index(step_type, 1);
    r = pivot_index(step_type, 2);
    s = pivot_index(step_type, 3);
    case (item)
      0: return p;
      1: return q;
      2: return pair_word(p, q);
      3: return r;
      4: return s;
      5: return pair_word(r, s);
      6: return pair_word(p, r);
      7: return pair_word(p, s);
      8: return pair_word(q, r);
      9: return pair_word(q, s);
      default: return 10 + 4 * ((item - 10) / 4) + pivot_index(step_type, (item - 10) % 4);
    endcase
  endfunction

  // Cross-block words below the diagonal are stored conjugated
  function automatic bit read_item_conjugate(int item, int step_type);
    case (item)
      6: return pivot_index(step_type, 0) > pivot_index(step_type, 2);
      7: return pivot_index(step_type, 0) > pivot_index(step_type, 3);
      8: return pivot_index(step_type, 1) > pivot_index(step_type, 2);
      9: return pivot_index(step_type, 1) > pivot_index(step_type, 3);
      default: return 1'b0;
    endcase
  endfunction

  function automatic int write_item_word(int item, int step_type);
    case (item)
      7: return read_item_word(8, step_type);
      8: return read_item_word(7, step_type);
      default: return (item >= LOAD_ITEM) ? item - LOAD_ITEM : read_item_word(item, step_type);
    endcase
  endfunction

  function automatic bit write_item_conjugate(int item, int step_type);
    case (item)
      7: return read_item_conjugate(8, step_type);
      8: return read_item_conjugate(7, step_type);
      default: return (item >= LOAD_ITEM) ? 1'b0 : read_item_conjugate(item, step_type);
    endcase
  endfunction

  // ================================================================
  // Latency sets
  // ================================================================
  // A nonzero lane_tap gives the step of the fallback CORDIC. Its
  // first cross-block pass needs only the phase bits and returns its
  // words from a tap after the phase CORDIC, and the main cross pass
  // issues when they return.
  typedef struct packed {
    int angle_phase;
    int angle_theta;
    int angle_diagonal;
    int lane;
    int lane_theta;
    int lane_tap;
  } latencies_t;

  localparam latencies_t BASELINE_LATENCIES = '{
    angle_phase:    ANGLE_PHASE_LATENCY,
    angle_theta:    ANGLE_THETA_LATENCY,
    angle_diagonal: ANGLE_DIAGONAL_LATENCY,
    lane:           LANE_LATENCY,
    lane_theta:     LANE_THETA_DELAY,
    lane_tap:       0
  };

  localparam latencies_t FALLBACK_LATENCIES = '{
    angle_phase:    12,
    angle_theta:    26,
    angle_diagonal: 28,
    lane:           26,
    lane_theta:     12,
    lane_tap:       12
  };

  // The interface carries eight read ports, but only six are built. A
  // latency set that needs more finds no schedule, and elaboration
  // stops instead of building the extra ports.
  localparam int BUILT_READ_PORTS = 6;

  // ================================================================
  // Schedule search
  // ================================================================
  // Candidates are tried in order of first-pass issue, second-pass
  // issue and pivot write cycle, and the first that fits is taken. Its
  // demands, folded onto one slot interval, may need no more than the
  // given read ports, 6 write ports and one issue per lane in any
  // cycle. Every write of a step, and the next group's load, must land
  // before the slot's next step, and the result copy of one slot must
  // end before the next slot's begins.
  //
  // rows_per_read = 2 reads two V rows together, eight words a cycle.
  // Nothing is built that way, but a bench uses it to show the port
  // cap at work.
  function automatic schedule_t schedule_table(int slots, int interval,
                                               latencies_t latencies = BASELINE_LATENCIES,
                                               int read_ports = BUILT_READ_PORTS,
                                               int rows_per_read = 1);
    schedule_t table_bits;
    int period;
    int phase_ready;
    int theta_ready;
    int diagonal_ready;
    int first_minimum;
    int second_minimum;
    int row_issue;
    int cross_write;
    int read_use    [RESIDUES];
    int write_use   [RESIDUES];
    int lane_use    [RESIDUES];
    int read_cycle  [READ_ITEMS];
    int read_port   [READ_ITEMS];
    int write_cycle [WRITE_ITEMS];
    int write_port  [WRITE_ITEMS];
    int found;
    int fits;
    int cycle;
    int residue;
    int base;
    int count;
    int remaining;
    int last_write;
    int result;
    int copy_first;
    int load_first;
    int load_last;

    table_bits     = '0;
    period         = slots * interval;
    phase_ready    = ANGLE_ISSUE + latencies.angle_phase;
    theta_ready    = ANGLE_ISSUE + latencies.angle_theta;
    diagonal_ready = ANGLE_ISSUE + latencies.angle_diagonal;
    first_minimum  = phase_ready;
    if (latencies.lane_tap == 0 && theta_ready - latencies.lane_theta > first_minimum) begin
      first_minimum = theta_ready - latencies.lane_theta;
    end
    if (first_minimum < 2) begin
      first_minimum = 2;
    end
    found      = 0;
    last_write = 0;
    result     = 0;
    load_first = 0;
    load_last  = 0;

    for (int first = first_minimum; first < period && found == 0; first++) begin

      // V rows follow the cross pass and must find theta ready
      row_issue = first + 1;
      if (row_issue < theta_ready - latencies.lane_theta) begin
        row_issue = theta_ready - latencies.lane_theta;
      end
      second_minimum = first + ((latencies.lane_tap > 0) ? latencies.lane_tap : latencies.lane);
      if (second_minimum < theta_ready - latencies.lane_theta) begin
        second_minimum = theta_ready - latencies.lane_theta;
      end

      for (int second = second_minimum; second < second_minimum + interval && found == 0; second++) begin
        for (int pivot = diagonal_ready;
             pivot < diagonal_ready + interval && found == 0; pivot++) begin
          fits = (interval <= RESIDUES) ? 1 : 0;
          for (int r = 0; r < RESIDUES; r++) begin
            read_use[r]  = 0;
            write_use[r] = 0;
            lane_use[r]  = 0;
          end

          // Pivot reads on ports 0-5
          for (int item = 0; item < 6; item++) begin
            read_cycle[item] = 0;
            read_port[item]  = item;
          end
          read_use[0] = 6;
          if (read_use[0] > read_ports) begin
            fits = 0;
          end

          // Cross block and V rows, read ahead of their issue
          for (int group = 0; group < 5; group++) begin
            cycle   = (group == 0) ? first - 1
                                   : row_issue + group - 2 - (group - 1) % rows_per_read;
            residue = cycle % interval;
            base    = read_use[residue];
            read_use[residue] += 4;
            if (cycle < 1 || read_use[residue] > read_ports) begin
              fits = 0;
            end
            for (int m = 0; m < 4; m++) begin
              read_cycle[6 + 4 * group + m] = cycle;
              read_port[6 + 4 * group + m]  = base + m;
            end
          end

          // Lanes
          lane_use[first % interval] += 1;
          for (int group = 1; group < 5; group++) begin
            lane_use[(row_issue + group - 1) % interval] += 1;
          end
          lane_use[second % interval] += 1;
          for (int r = 0; r < RESIDUES; r++) begin
            if (lane_use[r] > 1) begin
              fits = 0;
            end
          end

          // V writes as rows leave the lanes, then cross block, then pivots
          for (int group = 1; group < 5; group++) begin
            cycle   = row_issue + group - 1 + latencies.lane;
            residue = cycle % interval;
            base    = write_use[residue];
            write_use[residue] += 4;
            for (int m = 0; m < 4; m++) begin
              write_cycle[6 + 4 * group + m] = cycle;
              write_port[6 + 4 * group + m]  = base + m;
            end
          end
          cross_write = second + latencies.lane;
          residue     = cross_write % interval;
          base        = write_use[residue];
          write_use[residue] += 4;
          for (int m = 0; m < 4; m++) begin
            write_cycle[6 + m] = cross_write;
            write_port[6 + m]  = base + m;
          end
          residue = pivot % interval;
          base    = write_use[residue];
          write_use[residue] += 6;
          for (int item = 0; item < 6; item++) begin
            write_cycle[item] = pivot;
            write_port[item]  = base + item;
          end
          for (int r = 0; r < RESIDUES; r++) begin
            if (write_use[r] > WRITE_PORTS) begin
              fits = 0;
            end
          end

          // Result copy: pivot diagonals and the four V rows
          copy_first = (pivot < row_issue + latencies.lane) ? pivot : row_issue + latencies.lane;
          result     = (pivot > row_issue + 3 + latencies.lane) ? pivot : row_issue + 3 + latencies.lane;
          result     = result + 1;
          if (result - copy_first > interval) begin
            fits = 0;
          end
          last_write = (cross_write > row_issue + 3 + latencies.lane) ? cross_write
                                                                      : row_issue + 3 + latencies.lane;
          if (pivot > last_write) begin
            last_write = pivot;
          end

          // Next group's Gram words in the free write ports that follow
          remaining  = LOAD_WORDS;
          load_first = -1;
          load_last  = -1;
          cycle      = (cross_write + 1 > result) ? cross_write + 1 : result;
          for (int c = cycle; c <= period - 1 && remaining > 0; c++) begin
            residue = c % interval;
            count   = WRITE_PORTS - write_use[residue];
            if (count > remaining) begin
              count = remaining;
            end
            if (count > 0) begin
              for (int m = 0; m < count; m++) begin
                write_cycle[LOAD_ITEM + LOAD_WORDS - remaining + m] = c;
                write_port[LOAD_ITEM + LOAD_WORDS - remaining + m]  = write_use[residue] + m;
              end
              write_use[residue] += count;
              remaining -= count;
              if (load_first < 0) begin
                load_first = c;
              end
              load_last = c;
            end
          end
          if (remaining > 0 || load_last - load_first >= interval || last_write > period - 1) begin
            fits = 0;
          end

          if (fits == 1) begin
            found = 1;
            table_bits[8*ENTRY_VALID +: 8]        = 8'd1;
            table_bits[8*ENTRY_FIRST_ISSUE +: 8]  = 8'(first);
            table_bits[8*ENTRY_SECOND_ISSUE +: 8] = 8'(second);
            table_bits[8*ENTRY_PIVOT_WRITE +: 8]  = 8'(pivot);
            table_bits[8*ENTRY_RESULT +: 8]       = 8'(result);
            table_bits[8*ENTRY_LOAD_FIRST +: 8]   = 8'(load_first);
            table_bits[8*ENTRY_LOAD_LAST +: 8]    = 8'(load_last);
            table_bits[8*ENTRY_LAST_WRITE +: 8]   = 8'(load_last);
            for (int item = 0; item < READ_ITEMS; item++) begin
              table_bits[8*(ENTRY_READ_CYCLE + item) +: 8] = 8'(read_cycle[item]);
              table_bits[8*(ENTRY_READ_PORT + item) +: 8]  = 8'(read_port[item]);
            end
            for (int item = 0; item < WRITE_ITEMS; item++) begin
              table_bits[8*(ENTRY_WRITE_CYCLE + item) +: 8] = 8'(write_cycle[item]);
              table_bits[8*(ENTRY_WRITE_PORT + item) +: 8]  = 8'(write_port[item]);
            end
          end
        end
      end
    end
    return table_bits;
  endfunction

  function automatic int schedule_entry(schedule_t table_bits, int index);
    return int'(table_bits[8*index +: 8]);
  endfunction

  // ================================================================
  // Words each register-file port can reach
  // ================================================================
  function automatic logic [READ_PORTS*GROUP_WORDS-1:0] read_port_words(schedule_t table_bits);
    logic [READ_PORTS*GROUP_WORDS-1:0] words;
    int port;
    words = '0;
    for (int item = 0; item < READ_ITEMS; item++) begin
      port = schedule_entry(table_bits, ENTRY_READ_PORT + item);
      for (int step_type = 0; step_type < STEP_TYPES; step_type++) begin
        words[GROUP_WORDS * port + read_item_word(item, step_type)] = 1'b1;
      end
    end
    return words;
  endfunction

  function automatic logic [WRITE_PORTS*GROUP_WORDS-1:0] write_port_words(schedule_t table_bits);
    logic [WRITE_PORTS*GROUP_WORDS-1:0] words;
    int port;
    words = '0;
    for (int item = 0; item < WRITE_ITEMS; item++) begin
      port = schedule_entry(table_bits, ENTRY_WRITE_PORT + item);
      for (int step_type = 0; step_type < STEP_TYPES; step_type++) begin
        words[GROUP_WORDS * port + write_item_word(item, step_type)] = 1'b1;
      end
    end
    return words;
  endfunction

endpackage
