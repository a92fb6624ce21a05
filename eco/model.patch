--- a/tb/lpm_scoreboard.sv
+++ b/tb/lpm_scoreboard.sv
@@ -46,6 +46,19 @@
   longint    accepted_total;
   bit        verbose;
   longint    finished_total;
+  // clearable registers UPDATES_DONE, UPDATES_REJECTED, CORRECTED, UNCORRECTABLE, UNCORR_LOCATION and
+  // QUEUE_PARITY_ERRORS as indices 0 to 5, with the clk_core cycles in which each event can count and
+  // the last clear can have been served
+  int        event_index[$];
+  longint    event_first[$];
+  longint    event_last[$];
+  bit [31:0] event_location[$];
+  longint    accepted_at[int];
+  longint    cycle;
+  longint    clear_first[6];
+  longint    clear_last[6];
+  bit [31:0] fault_location;
+  int        register_checks;
   bit [31:0] wide_prefix[8] = '{32'h0000_0000, 32'h4000_0000, 32'h4000_0000, 32'h4100_0000, 32'h4000_0000,
                                 32'h4200_0000, 32'h0000_0000, 32'h4000_0000};
   int        wide_len[8] = '{0, 2, 8, 8, 5, 7, 1, 3};
@@ -60,6 +73,66 @@
     verbose = $test$plusargs("verbose");
   endfunction
 
+  function void registers_reset(longint cycle);
+    for (int i = 0; i < 6; i++) begin
+      clear_first[i] = cycle;
+      clear_last[i] = cycle;
+    end
+    event_index.delete();
+    event_first.delete();
+    event_last.delete();
+    event_location.delete();
+  endfunction
+
+  function void count_event(int index, longint first, longint last);
+    event_index.push_back(index);
+    event_first.push_back(first);
+    event_last.push_back(last);
+    event_location.push_back(fault_location);
+  endfunction
+
+  function void register_cleared(int index, longint first, longint last);
+    clear_first[index] = first;
+    clear_last[index] = last;
+  endfunction
+
+  // a read served at an edge in [first, last] sees the events from the clear's edge up to the edge before its own
+  function void expected_count(int index, longint first, longint last, output longint low, output longint high);
+    low = 0;
+    high = 0;
+    foreach (event_index[i]) begin
+      if (event_index[i] != index)
+        continue;
+      if (event_first[i] >= clear_last[index] && event_last[i] < first)
+        low++;
+      if (event_last[i] >= clear_first[index] && event_first[i] < last)
+        high++;
+    end
+  endfunction
+
+  function void check_register(int index, longint first, longint last, bit [31:0] got, string what);
+    longint low, high;
+    bit     location_ok = 1'b0;
+    register_checks++;
+    expected_count(index, first, last, low, high);
+    if (index != 4) begin
+      if (got < low || got > high)
+        fail_now($sformatf("%s: register %0d reads %0d, the model gives %0d to %0d (clear at cycle %0d to %0d, read at %0d to %0d)",
+                           what, index, got, low, high, clear_first[index], clear_last[index], first, last));
+      return;
+    end
+
+    // the latest double error before the read, unless it came before the clear
+    if (got == 0 && low == 0)
+      return;
+    foreach (event_index[i])
+      if (event_index[i] == 4 && event_last[i] >= clear_first[4] && event_first[i] < last && got == event_location[i])
+        location_ok = 1'b1;
+    if (!location_ok)
+      fail_now($sformatf("%s: UNCORR_LOCATION reads %h with %0d to %0d double errors since the clear at cycle %0d to %0d",
+                         what, got, low, high, clear_first[4], clear_last[4]));
+  endfunction
+
   function void model_reset(bit [31:0] base, bit [31:0] last);
     model.set_slice(base, last);
     routes.set_slice(base, last);
@@ -103,11 +176,23 @@
     end
   endfunction
 
+  // cycles of the flagged results, or of the events of one register
+  function void events_of(int index, ref longint cycles[$]);
+    cycles.delete();
+    foreach (event_index[i])
+      if (event_index[i] == index)
+        cycles.push_back(event_first[i]);
+  endfunction
+
   function void apply_update(lpm_update_item item);
     bit [32:0] lo, hi1;
     bit        outside;
     int        status = 0;
     updates_resolved++;
+
+    // the update completed between the edge that took it and now
+    if (accepted_at.exists(item.number))
+      count_event(item.actual == ST_OK ? 0 : 1, accepted_at[item.number], cycle);
     model_version++;
     if (verbose)
       $display("NOTE %0t ns [%s] v%0d status %0d %s", $realtime, test_name, model_version, item.actual, item.describe());
