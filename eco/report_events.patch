--- a/rtl/cbf_report_stream.sv
+++ b/rtl/cbf_report_stream.sv
@@ -262,9 +262,30 @@
 
   output_opens_in_reset: assert property (@(posedge clk) rst |-> output_enable);
 
-  // Events on accepted summary beats
-  assign summary_taken = m_axis_tvalid && m_axis_tready && (m_axis_tdata[63:60] == BEAT_SUMMARY);
-  assign reset_beat    = m_axis_tdata[44];
+  // Events on the accepted last beat of a report, with the flags of its
+  // summary beat. A compute reset clears the held flags with the queue,
+  // so a report cut by it raises no event.
+  logic last_taken;
+  logic held_overflow;
+  logic held_partial;
+  logic report_overflow;
+  logic report_partial;
+
+  assign summary_taken   = m_axis_tvalid && m_axis_tready && (m_axis_tdata[63:60] == BEAT_SUMMARY);
+  assign last_taken      = m_axis_tvalid && m_axis_tready && m_axis_tlast;
+  assign reset_beat      = m_axis_tdata[44];
+  assign report_overflow = summary_taken ? m_axis_tdata[42] : held_overflow;
+  assign report_partial  = summary_taken ? m_axis_tdata[43] : held_partial;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      held_overflow <= 1'b0;
+      held_partial  <= 1'b0;
+    end else if (summary_taken) begin
+      held_overflow <= m_axis_tdata[42];
+      held_partial  <= m_axis_tdata[43];
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -273,9 +294,9 @@
       event_partial    <= 1'b0;
       event_reset_seen <= 1'b0;
     end else begin
-      event_done       <= summary_taken && !reset_beat;
-      event_overflow   <= summary_taken && m_axis_tdata[42];
-      event_partial    <= summary_taken && m_axis_tdata[43];
+      event_done       <= last_taken && !(summary_taken && reset_beat);
+      event_overflow   <= last_taken && report_overflow;
+      event_partial    <= last_taken && report_partial;
       event_reset_seen <= summary_taken && reset_beat;
     end
   end
--- a/tests/tb/cbf_tb.sv
+++ b/tests/tb/cbf_tb.sv
@@ -797,6 +797,9 @@
   int     reports_checked;
   int     reports_cut;
   int     reset_beats_seen;
+  int     summary_taken_id;
+  int     summary_position;
+  logic [1:0] report_flags;
   int     compute_low_edges;
   int     fabric_low_clk_edges;
   bit     reset_gate_reported;
@@ -1035,8 +1038,14 @@
     if (expected[63:60] == 4'hA && report_position % beats_per_record == beats_per_record - 1
         && id >= timed_first_sounding && id <= timed_last_sounding)
       note_angle_record(id, report_position / beats_per_record);
-    if (expected[63:60] == 4'hB)
-      raise_event({1'b0, expected[43], expected[42], 1'b1});
+    // Events wait for the report's last beat and carry its summary flags
+    if (expected[63:60] == 4'hB) begin
+      report_flags = expected[43:42];
+      summary_taken_id = id;
+      summary_position = report_position;
+    end
+    if (expected_tlast)
+      raise_event({1'b0, report_flags, 1'b1});
 
     report_position++;
     if (report_position == sounding_expected_count[id]) begin
@@ -1781,7 +1790,44 @@
     settle_interrupts(1'b1);
   endtask
 
+  task automatic cut_report(input int victim);
+    settle_interrupts(1'b1);
+    mac_ready_percent = 100;
+    summary_taken_id = -1;
+    fork
+      send_sounding(victim, 0);
+      begin
+        while (summary_taken_id != victim)
+          clk_tick();
+        mac_hold = 1'b1;
+        #(EVENT_SETTLE_NS);
+        if (report_queue.size() == 0 || report_queue[0] != victim
+            || report_position >= sounding_expected_count[victim])
+          fail("cut report: the report ended before the compute reset");
+        else
+          $display("cut report: compute reset after beat %0d of %0d, summary at beat %0d",
+                   report_position, sounding_expected_count[victim], summary_position);
+        ahb_acquire();
+        apply_reset(RESET_COMPUTE);
+        ahb_release();
+        mac_hold = 1'b0;
+      end
+    join
+    wait_reports();
+    settle_interrupts(1'b1);
+  endtask
+
+  // The cut report alone, with the interrupt masked so that IRQ_STATUS is read after
+  // the compute reset
+  task automatic test_cut_report();
+    int long_report;
+    register_write(ADDRESS_IRQ_ENABLE, 32'h0);
+    load_case("traffic", 4, 1, long_report);
+    cut_report(long_report);
+  endtask
+
   task automatic test_resets(input int kind);
+    int          long_report;
     int          traffic;
     int          limits;
     int          overflow;
@@ -1875,6 +1921,13 @@
       end
     end
 
+    // Compute reset in the delta beats of a 33-group report, long after its summary beat
+    // was taken: the cut report raises reset seen alone
+    if (kind == RESET_COMPUTE) begin
+      load_case("traffic", 4, 1, long_report);
+      cut_report(long_report);
+    end
+
     // Accesses in hresetn are ignored, the last one with its address phase in the final
     // reset cycle. Without a new write the cleared staging copy reaches clk by itself.
     // The sounding that follows is sent without a CONFIG write, and its report shows both
@@ -2128,6 +2181,7 @@
       "tile_256":        timed_case("tile_256");
       "empty_sounding":  timed_case("empty_sounding");
       "lone_ends":       test_lone_ends();
+      "cut_report":      test_cut_report();
       "short_soundings": timed_case("short_soundings");
       "empty_runs":      timed_case("empty_runs");
       "four_empty_runs": timed_case("four_empty_runs");
