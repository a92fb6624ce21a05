--- a/tb/lpm_slice_tb.sv
+++ b/tb/lpm_slice_tb.sv
@@ -26,12 +26,13 @@
   localparam bit [7:0] REG_INJECT_BITS = 8'h11;
   localparam bit [7:0] REG_INJECT_GO = 8'h12;
 
-  localparam bit [31:0] ID_VALUE = 32'h4C50_4D01;
+  localparam bit [31:0] ID_VALUE = 32'h4C50_4D02;
   localparam bit [31:0] FREE_INITIAL = {6'd0, 10'd767, 9'd0, 7'd63};
 
   localparam real RESET_NS = 40.0;
   localparam real CTL_HALF_NS = 2.007;
   localparam real CTL_PHASE_NS = 0.313;
+  localparam real CTL_PERIOD_NS = 2.0 * CTL_HALF_NS;
   localparam int  LATENCY = 7;
   localparam int  RESERVE = 12;
   localparam int  ROOT_LIMIT = 61;
@@ -207,6 +208,21 @@
 
   int     poll_reads;
 
+  // serve edges of register accesses, in clk_core cycles
+  realtime   launch_not_before;
+  realtime   core_edge_time;
+  longint    request_cycle;
+  realtime   request_gap;
+  longint    reply_cycle;
+  realtime   reply_gap;
+  longint    serve_first;
+  longint    serve_last;
+  int        serve_offset;
+  bit        keep_request;
+  bit        record_ready;
+  longint    ready_low_cycles[$];
+  realtime   init_end_time;
+
   // bench procedures live in a class, so that the simulator keeps one copy of each
   class lpm_bench;
 
@@ -255,6 +271,13 @@
       wait (requests_served > ticket);
       read_data = reply_data;
       done = reply_done;
+
+      // The block registers reg_req at the clk_ctl edge after it rises and starts the access at the next
+      // one. With a clk_core edge at that same instant the synchronizer may take it one edge later.
+      serve_first = reply_cycle + serve_offset;
+      serve_last = serve_first;
+      if (reply_gap < 0.002 || reply_gap > core_period - 0.002)
+        serve_last++;
     endtask
 
     task reg_serve(input bit write, input bit [7:0] address, input bit [31:0] data,
@@ -268,7 +291,7 @@
         @(posedge clk_ctl);
       reg_lock = 1'b1;
       @(posedge clk_ctl);
-      while (reg_ack !== 1'b0 || rst_ctl_n !== 1'b1)
+      while (reg_ack !== 1'b0 || rst_ctl_n !== 1'b1 || $realtime < launch_not_before - 0.01)
         @(posedge clk_ctl);
       epoch = ctl_epoch;
       core_epoch_start = core_epoch;
@@ -279,6 +302,10 @@
       cycles = 0;
       forever begin
         @(posedge clk_ctl);
+        if (cycles == 1) begin
+          request_cycle = core_cycle;
+          request_gap = $realtime - core_edge_time;
+        end
         if (ctl_epoch != epoch)
           break;
         if (reg_ack === 1'b1) begin
@@ -709,6 +736,7 @@
         "reset_ctl": test_reset(1);
         "reset_both": test_reset(2);
         "regs": test_regs();
+        "clears": test_clears();
         "workload": test_workload();
         "xcheck": test_xcheck();
         "scan_idle": test_scan_idle();
@@ -2072,9 +2100,9 @@
     task test_regs();
       bit [31:0] value;
       bit [31:0] again;
-      bit [7:0]  unmapped[$] = '{8'h0B, 8'h0C, 8'h0F, 8'h13, 8'h14, 8'h1F, 8'h20, 8'h40, 8'h7F, 8'h80, 8'hC3, 8'hFF};
-      bit [7:0]  read_only[$] = '{REG_ID, REG_STATUS, REG_UPDATES_DONE, REG_UPDATES_REJECTED, REG_CORRECTED,
-                                 REG_UNCORRECTABLE, REG_UNCORR_LOCATION, REG_FREE_NODES, REG_QUEUE_PARITY_ERRORS};
+      bit [7:0]  unmapped[$] = '{8'h0B, 8'h0C, 8'h0F, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h18, 8'h1A, 8'h1F,
+                                8'h20, 8'h24, 8'h40, 8'h46, 8'h7F, 8'h80, 8'h85, 8'h87, 8'h88, 8'h8A, 8'hC3,
+                                8'hFF};
 
       // reset values
       expect_reg(REG_ID, ID_VALUE, '1, "ID");
@@ -2112,21 +2140,6 @@
       reg_write_value(REG_SLICE_BASE, 32'h0);
       reg_write_value(REG_SLICE_LAST, 32'hFFFF_FFFF);
 
-      // read-only registers and unmapped addresses ignore writes
-      foreach (read_only[i]) begin
-        reg_read(read_only[i], value);
-        reg_write_value(read_only[i], ~value);
-        expect_reg(read_only[i], value, '1, "read-only register after a write");
-      end
-      foreach (unmapped[i])
-        reg_write_value(unmapped[i], 32'hFFFF_FFFF);
-      foreach (unmapped[i])
-        expect_reg(unmapped[i], 32'h0, '1, "unmapped address after a write");
-      expect_reg(REG_SLICE_BASE, 32'h0, '1, "SLICE_BASE after unmapped writes");
-      expect_reg(REG_SLICE_LAST, 32'hFFFF_FFFF, '1, "SLICE_LAST after unmapped writes");
-      expect_reg(REG_INJECT_TARGET, 32'h0, '1, "INJECT_TARGET after unmapped writes");
-      expect_reg(REG_STATUS, 32'h0000_0001, 32'h0000_FF0F, "STATUS after writes");
-
       // counters and status of updates
       lookup_enable = 1'b1;
       install(32'h0A00_0000, 8, 12'h001);
@@ -2169,6 +2182,623 @@
       expect_reg(REG_STATUS, 32'h0000_0001, 32'h0000_FF0F, "STATUS after a core reset");
       expect_initial("regs, after a core reset");
       sweep();
+      ignored_writes(unmapped);
+      test_clears();
+    endtask
+
+    // Writes to read-only registers and unmapped addresses, with every counter above 0 except
+    // QUEUE_PARITY_ERRORS, which no pin can raise. The unmapped addresses include aliases of the counters
+    // in their low bits.
+    task ignored_writes(bit [7:0] unmapped[$]);
+      bit [31:0] value;
+      bit [31:0] kept[6];
+      bit [7:0]  read_only[$] = '{REG_ID, REG_STATUS, REG_FREE_NODES};
+      bit [7:0]  clearable[$] = '{REG_UPDATES_DONE, REG_UPDATES_REJECTED, REG_CORRECTED, REG_UNCORRECTABLE,
+                                 REG_UNCORR_LOCATION, REG_QUEUE_PARITY_ERRORS};
+      bit [7:0]  targets[$];
+
+      // a correction, double errors at root child 0, one rejected and two completed updates
+      fresh_default_route(12'h2F0);
+      install(32'h0A00_0000, 8, 12'h001);
+      expect_status(sb.make_delete(32'h0B00_0000, 8), ST_NOT_FOUND);
+      inject(target_of(1, 0, 0, 0), 6, 0, 1'b0);
+      sb.allow_corrected = 1'b1;
+      lookup_enable = 1'b1;
+      lookup_hold = 1'b1;
+      wait_cycles(20);
+      stop_lookups();
+      sb.allow_corrected = 1'b0;
+      inject(target_of(1, 0, 0, 0), 3, 20, 1'b1);
+      sb.fault_location = 32'h8000_4000;
+      sb.allow_uncorrectable = 1'b1;
+      lookup_enable = 1'b1;
+      lookup_hold = 1'b1;
+      wait_cycles(20);
+      stop_lookups();
+      wait_cycles(20);
+      foreach (clearable[i]) begin
+        reg_read(clearable[i], kept[i]);
+        if (kept[i] == 0 && clearable[i] != REG_QUEUE_PARITY_ERRORS)
+          fail($sformatf("register %h still 0 before the ignored writes", clearable[i]));
+      end
+
+      // each write followed by a read of every counter
+      targets = read_only;
+      foreach (unmapped[i])
+        targets.push_back(unmapped[i]);
+      foreach (targets[t]) begin
+        if (t < read_only.size()) begin
+          reg_read(targets[t], value);
+          reg_write_value(targets[t], ~value);
+          expect_reg(targets[t], value, '1, "read-only register after a write");
+        end else begin
+          reg_write_value(targets[t], 32'hFFFF_FFFF);
+          expect_reg(targets[t], 32'h0, '1, "unmapped address after a write");
+        end
+        foreach (clearable[i])
+          expect_reg(clearable[i], kept[i], '1, $sformatf("counter after a write to %h", targets[t]));
+      end
+      expect_reg(REG_SLICE_BASE, 32'h0, '1, "SLICE_BASE after ignored writes");
+      expect_reg(REG_SLICE_LAST, 32'hFFFF_FFFF, '1, "SLICE_LAST after ignored writes");
+      expect_reg(REG_INJECT_TARGET, target_of(1, 0, 0, 0), '1, "INJECT_TARGET after ignored writes");
+      expect_reg(REG_INJECT_BITS, {1'b1, 6'd0, 9'd20, 7'd0, 9'd3}, '1, "INJECT_BITS after ignored writes");
+      expect_reg(REG_STATUS, 32'h0000_0001, 32'h0000_FF0F, "STATUS after ignored writes");
+
+      // then each counter clears on any value, and only that one
+      foreach (clearable[i]) begin
+        reg_write_value(clearable[i], 32'hFFFF_FFFF);
+        kept[i] = 32'h0;
+        foreach (clearable[j])
+          expect_reg(clearable[j], kept[j], '1, $sformatf("counter after a clear of %h", clearable[i]));
+      end
+      sb.allow_uncorrectable = 1'b0;
+    endtask
+
+    // register clears
+    function int clear_index(bit [7:0] address);
+      case (address)
+        REG_UPDATES_DONE: return 0;
+        REG_UPDATES_REJECTED: return 1;
+        REG_CORRECTED: return 2;
+        REG_UNCORRECTABLE: return 3;
+        REG_UNCORR_LOCATION: return 4;
+        default: return 5;
+      endcase
+    endfunction
+
+    function longint cycle_at(realtime moment);
+      return longint'($floor(moment / core_period - 0.5)) + 1;
+    endfunction
+
+    // a clk_ctl edge two edges before the one that starts the access, which keeps clear of every clk_core
+    // edge so that the serve edge is exact
+    function realtime launch_edge(realtime moment);
+      realtime first = CTL_PHASE_NS + CTL_HALF_NS;
+      realtime edge_time = first + CTL_PERIOD_NS * $ceil((moment - first) / CTL_PERIOD_NS - 1.0e-6);
+      real     phase;
+      forever begin
+        phase = (edge_time + 2.0 * CTL_PERIOD_NS) / core_period - 0.5;
+        phase = phase - $floor(phase);
+        if (phase > 0.01 && phase < 0.99)
+          return edge_time;
+        edge_time += CTL_PERIOD_NS;
+      end
+    endfunction
+
+    function longint planned_serve(realtime launch);
+      return cycle_at(launch + 2.0 * CTL_PERIOD_NS) + serve_offset;
+    endfunction
+
+    task read_register(bit [7:0] address, string what, output bit [31:0] value);
+      reg_read(address, value);
+      sb.check_register(clear_index(address), serve_first, serve_last, value, what);
+    endtask
+
+    task clear_register(bit [7:0] address);
+      reg_write_value(address, $urandom);
+      sb.register_cleared(clear_index(address), serve_first, serve_last);
+    endtask
+
+    task check_all_registers(string what);
+      bit [31:0] value;
+      bit [7:0]  counters[$] = '{REG_UPDATES_DONE, REG_UPDATES_REJECTED, REG_CORRECTED, REG_UNCORRECTABLE,
+                                REG_UNCORR_LOCATION, REG_QUEUE_PARITY_ERRORS};
+      foreach (counters[i])
+        read_register(counters[i], what, value);
+    endtask
+
+    // a directed lookup whose result is sampled at the given cycle
+    task place_lookup(longint result_cycle, bit [31:0] key);
+      realtime moment = (result_cycle - 10 - 0.25) * core_period;
+      if ($realtime > moment)
+        fail($sformatf("lookup for cycle %0d planned too late, at cycle %0d", result_cycle, core_cycle));
+      wait_after(moment);
+      sb.directed_keys.push_back(key);
+    endtask
+
+    // a clear served at a planned edge, with one lookup result sampled delta cycles after it
+    task clear_meets_lookup(bit [7:0] address, int delta, bit [31:0] key, output longint serve);
+      realtime launch = launch_edge($realtime + 30.0);
+      serve = planned_serve(launch);
+      fork
+        place_lookup(serve + delta, key);
+        begin
+          launch_not_before = launch;
+          clear_register(address);
+          launch_not_before = 0.0;
+        end
+      join
+      if (serve_first != serve || serve_last != serve)
+        fail($sformatf("clear planned for cycle %0d was served at %0d to %0d", serve, serve_first, serve_last));
+      wait_cycles(12);
+    endtask
+
+    // lookups flagged in every cycle show at which edge a read is served, counted from the clk_ctl edge
+    // that starts the access
+    task calibrate_serve();
+      bit [31:0] value;
+      int        offsets[$];
+      fresh_default_route(12'h2A0);
+      inject(target_of(1, 0, 0, 0), 3, 20, 1'b1);
+      sb.fault_location = 32'h8000_4000;
+      sb.allow_uncorrectable = 1'b1;
+      lookup_enable = 1'b1;
+      lookup_hold = 1'b1;
+      wait_cycles(40);
+      for (int trial = 0; trial < 4; trial++) begin
+        longint flagged[$];
+        reg_read(REG_UNCORRECTABLE, value);
+        sb.events_of(3, flagged);
+        if (value == 0 || value >= flagged.size() || flagged[value] != flagged[value - 1] + 1) begin
+          fail($sformatf("UNCORRECTABLE reads %0d with %0d flagged results", value, flagged.size()));
+          continue;
+        end
+        if (reply_gap < 0.002 || reply_gap > core_period - 0.002)
+          continue;
+        offsets.push_back(int'(flagged[value] - reply_cycle));
+        wait_cycles($urandom_range(11, 2));
+      end
+      if (offsets.size() < 2)
+        fail("no serve edge measured");
+      else
+        serve_offset = offsets[0];
+      foreach (offsets[i])
+        if (offsets[i] != serve_offset)
+          fail($sformatf("serve edge %0d cycles after the request in one read, %0d in another", offsets[i], serve_offset));
+      note($sformatf("register accesses are served %0d clk_core edges after the clk_ctl edge that starts them",
+                     serve_offset));
+    endtask
+
+    // clears and reads while every lookup is flagged uncorrectable, checked exactly against the model
+    task clears_in_stream();
+      bit [31:0] value;
+      for (int round = 0; round < 12; round++) begin
+        bit [7:0] address = (round % 3 == 2) ? REG_UNCORR_LOCATION : REG_UNCORRECTABLE;
+        longint flagged[$];
+        clear_register(address);
+        sb.events_of(3, flagged);
+        if (flagged.size() == 0 || flagged[$] < serve_first)
+          fail("no flagged result around the clear");
+        wait_cycles($urandom_range(20, 0));
+        read_register(REG_UNCORRECTABLE, "UNCORRECTABLE while lookups count", value);
+        read_register(REG_UNCORR_LOCATION, "UNCORR_LOCATION while lookups count", value);
+        read_register(REG_CORRECTED, "CORRECTED while lookups count", value);
+        if (round % 4 == 3)
+          clear_register(REG_QUEUE_PARITY_ERRORS);
+      end
+      stop_lookups();
+      check_all_registers("after the flagged stream");
+    endtask
+
+    // one event in the clear's own cycle, in the cycle before and in the cycle after
+    task clears_meet_one_event();
+      longint serve;
+      longint flagged[$];
+      bit [31:0] value;
+      bit [31:0] key = 32'h0C00_0000;
+      lookup_enable = 1'b1;
+      lookup_hold = 1'b0;
+      lookup_rate = 0;
+      wait_cycles(20);
+      for (int delta = -1; delta <= 1; delta++) begin
+        clear_meets_lookup(REG_UNCORRECTABLE, delta, key + delta, serve);
+        sb.events_of(3, flagged);
+        if (delta == 0 && flagged[$] != serve)
+          fail($sformatf("the lookup meant for the clear's cycle %0d was flagged at %0d", serve, flagged[$]));
+        read_register(REG_UNCORRECTABLE, $sformatf("UNCORRECTABLE, double error %0d cycles after the clear", delta), value);
+        if (value != (delta >= 0))
+          fail($sformatf("UNCORRECTABLE reads %0d with the double error %0d cycles after the clear", value, delta));
+        clear_meets_lookup(REG_UNCORR_LOCATION, delta, key + delta, serve);
+        read_register(REG_UNCORR_LOCATION, $sformatf("UNCORR_LOCATION, double error %0d cycles after the clear", delta), value);
+        if (value != (delta >= 0 ? 32'h8000_4000 : 32'h0))
+          fail($sformatf("UNCORR_LOCATION reads %h with the double error %0d cycles after the clear", value, delta));
+        read_register(REG_UNCORRECTABLE, "UNCORRECTABLE after a clear of UNCORR_LOCATION", value);
+      end
+
+      // a root child single error is counted once, by the first lookup through it
+      sb.allow_corrected = 1'b1;
+      for (int delta = -1; delta <= 1; delta++) begin
+        fresh_default_route(12'h2B0);
+        inject(target_of(1, 0, 0, 0), 5 + delta, 0, 1'b0);
+        lookup_enable = 1'b1;
+        lookup_rate = 0;
+        clear_meets_lookup(REG_CORRECTED, delta, key, serve);
+        sb.events_of(2, flagged);
+        if (delta == 0 && (flagged.size() == 0 || flagged[$] != serve))
+          fail($sformatf("the corrected lookup missed the clear's cycle %0d", serve));
+        read_register(REG_CORRECTED, $sformatf("CORRECTED, correction %0d cycles after the clear", delta), value);
+        if (value != (delta >= 0))
+          fail($sformatf("CORRECTED reads %0d with the correction %0d cycles after the clear", value, delta));
+      end
+      sb.allow_corrected = 1'b0;
+      lookup_rate = 50;
+    endtask
+
+    // A level-1 single error is flagged by each lookup until the scrub writes it back, and the scrub's own
+    // read counts once more, in a cycle that no port shows. The scrub reads in a slot, and the slots are the
+    // cycles with lkp_ready low, so each trial puts the clear a chosen number of cycles after the scrub's
+    // slot, with the flagged lookups around it.
+    task scrub_trial(int distance, output int extra, output bit met);
+      realtime   launch;
+      longint    serve;
+      longint    flagged[$];
+      bit [31:0] value;
+      int        after;
+      int        phase;
+      bit        aligned = 1'b0;
+      extra = 0;
+      met = 1'b0;
+      // the slots follow the core reset, so each attempt moves its reset by one more clk_core cycle
+      for (int attempt = 0; attempt < 24 && !aligned; attempt++) begin
+        #(core_period * attempt);
+        fresh_default_route(12'h2C0);
+        ready_low_cycles.delete();
+        record_ready = 1'b1;
+        inject(target_of(2, 0, 0, 0), 1 + attempt, 0, 1'b0);
+        record_ready = 1'b0;
+        if (ready_low_cycles.size() == 0) begin
+          fail("no slot seen during an injection");
+          return;
+        end
+        phase = int'(ready_low_cycles[0] % 8);
+        launch = launch_edge($realtime + 40.0);
+        for (int k = 0; k < 8 && !aligned; k++) begin
+          serve = planned_serve(launch);
+          if ((serve - distance - phase) % 8 == 0)
+            aligned = 1'b1;
+          else
+            launch = launch_edge(launch + 1.0);
+        end
+      end
+      if (!aligned) begin
+        fail("no clear could be aligned with the slots");
+        return;
+      end
+
+      // the first result is flagged one cycle before the planned slot, and the scrub takes the first slot
+      // from two cycles before that result
+      sb.allow_corrected = 1'b1;
+      lookup_enable = 1'b1;
+      lookup_hold = 1'b0;
+      lookup_rate = 0;
+      ready_low_cycles.delete();
+      fork
+        begin
+          wait_after((serve - distance - 1 - 10) * core_period);
+          record_ready = 1'b1;
+          lookup_hold = 1'b1;
+        end
+        begin
+          launch_not_before = launch;
+          reg_write_value(REG_CORRECTED, $urandom);
+          launch_not_before = 0.0;
+        end
+      join
+      if (serve_first != serve || serve_last != serve)
+        fail($sformatf("clear planned for cycle %0d was served at %0d to %0d", serve, serve_first, serve_last));
+      wait_cycles(60);
+      lookup_hold = 1'b0;
+      record_ready = 1'b0;
+      wait_cycles(30);
+      reg_read(REG_CORRECTED, value);
+      sb.allow_corrected = 1'b0;
+      lookup_rate = 50;
+      if (ready_low_cycles.size() == 0 || ready_low_cycles[0] != serve - distance) begin
+        fail($sformatf("scrub slot at cycle %0d, planned at %0d", ready_low_cycles.size() ? ready_low_cycles[0] : 0,
+                       serve - distance));
+        return;
+      end
+      sb.events_of(2, flagged);
+      after = 0;
+      foreach (flagged[i]) begin
+        if (flagged[i] >= serve)
+          after++;
+        if (flagged[i] == serve)
+          met = 1'b1;
+      end
+      extra = int'(value) - after;
+      if (extra < 0 || extra > 1)
+        fail($sformatf("CORRECTED reads %0d after a clear %0d cycles after the scrub slot, with %0d flagged results from the clear on",
+                       value, distance, after));
+      if (!met)
+        fail($sformatf("no flagged result in the clear's cycle %0d", serve));
+    endtask
+
+    // the scrub read counts in a fixed cycle after its slot, so the trials find that cycle and one of them
+    // has the lookup and the scrub counted in the clear's own cycle
+    task clears_meet_scrub();
+      int  extra[$];
+      bit  met[$];
+      int  boundary = -1;
+      for (int distance = 2; distance <= 7; distance++) begin
+        int e;
+        bit m;
+        scrub_trial(distance, e, m);
+        extra.push_back(e);
+        met.push_back(m);
+        note($sformatf("clear %0d cycles after the scrub slot: %0d events beyond the flagged results", distance, e));
+      end
+      foreach (extra[i]) begin
+        if (extra[i] == 1 && boundary == i - 1)
+          boundary = i;
+        else if (extra[i] == 1)
+          fail("scrub counted after the clear in a later trial but not in an earlier one");
+      end
+      if (boundary < 0 || boundary == extra.size() - 1)
+        fail("no trial put the clear in the scrub's cycle");
+      else
+        note($sformatf("the scrub counts %0d cycles after its slot, where the clear met two events", boundary + 2));
+    endtask
+
+    // update counters cleared and read while updates complete, checked once the queue has run empty and the
+    // completion windows are known
+    task clears_during_updates();
+      bit [31:0] value;
+      bit [31:0] status;
+      int        idle_reads = 0;
+      int        log_index[$];
+      bit        log_read[$];
+      longint    log_first[$];
+      longint    log_last[$];
+      bit [31:0] log_value[$];
+      longint    start_first[6];
+      longint    start_last[6];
+      fresh_default_route(12'h2D0);
+      start_first = sb.clear_first;
+      start_last = sb.clear_last;
+      lookup_enable = 1'b1;
+      lookup_hold = 1'b0;
+      lookup_rate = 50;
+      for (int i = 0; i < 30; i++) begin
+        if (i % 3 == 2)
+          sb.enqueue(sb.make_delete(32'h7700_0000 + (i << 16), 16));
+        else
+          sb.enqueue(sb.fresh_insert());
+      end
+      for (int round = 0; round < 40; round++) begin
+        bit [7:0] address = (round % 4 < 2) ? REG_UPDATES_DONE : REG_UPDATES_REJECTED;
+        bit       read = round % 2 == 1 || $urandom_range(3) == 0;
+        if (read)
+          reg_read(address, value);
+        else
+          reg_write_value(address, $urandom);
+        log_index.push_back(clear_index(address));
+        log_read.push_back(read);
+        log_first.push_back(serve_first);
+        log_last.push_back(serve_last);
+        log_value.push_back(value);
+        wait_cycles($urandom_range(60));
+      end
+
+      // every word executed: resolve them as predicted and replay the log
+      while (sb.offered != null || sb.send_queue.size() != 0)
+        @(posedge clk_ctl);
+      do begin
+        reg_read(REG_STATUS, status);
+        idle_reads = (status[2:1] == 0) ? idle_reads + 1 : 0;
+      end while (idle_reads < 2 && !finished);
+      while (sb.pending_updates.size() != 0) begin
+        lpm_update_item item = sb.pending_updates.pop_front();
+        item.actual = item.predicted;
+        sb.apply_update(item);
+      end
+      sb.clear_first = start_first;
+      sb.clear_last = start_last;
+      foreach (log_index[i]) begin
+        if (log_read[i])
+          sb.check_register(log_index[i], log_first[i], log_last[i], log_value[i], "update counter during updates");
+        else
+          sb.register_cleared(log_index[i], log_first[i], log_last[i]);
+      end
+      read_register(REG_UPDATES_DONE, "UPDATES_DONE after the updates", value);
+      seen_done = value;
+      read_register(REG_UPDATES_REJECTED, "UPDATES_REJECTED after the updates", value);
+      seen_rejected = value;
+      check_all_registers("after clears during updates");
+      stop_lookups();
+      sweep();
+    endtask
+
+    // a lookup stream through a root child double error, so that UNCORRECTABLE counts in every cycle
+    task flagged_stream();
+      fresh_default_route(12'h2E0);
+      inject(target_of(1, 0, 0, 0), 3, 20, 1'b1);
+      sb.fault_location = 32'h8000_4000;
+      sb.allow_uncorrectable = 1'b1;
+      lookup_enable = 1'b1;
+      lookup_hold = 1'b1;
+      wait_cycles(30);
+    endtask
+
+    // clears around resets: raised during a reset, so served in the first cycles the port is open, and cut
+    // by a control reset in each cycle of the access
+    task clears_and_resets();
+      bit [31:0] value;
+      bit        done;
+      for (int kind = 0; kind < 3; kind++) begin
+        longint rise_cycle;
+        flagged_stream();
+        fork
+          begin
+            assert_reset(kind);
+            rise_cycle = core_cycle;
+          end
+          begin
+            #(10.0);
+            reg_access(1'b1, REG_UNCORRECTABLE, 32'h0, value, done);
+          end
+        join
+        wait (reg_lock == 1'b0);
+        if (!done)
+          fail($sformatf("clear raised during a reset of kind %0d got no acknowledge", kind));
+        sb.register_cleared(3, rise_cycle, cycle_at(reg_ack_time));
+        read_register(REG_UNCORRECTABLE, $sformatf("UNCORRECTABLE after a clear served as reset %0d ended", kind), value);
+        if (kind != 1 && value != 0)
+          fail($sformatf("UNCORRECTABLE reads %0d after a core reset", value));
+        check_all_registers($sformatf("after a clear served as reset %0d ended", kind));
+        if (kind != 1) begin
+          // the counters count again from the clear
+          flagged_stream();
+          clear_register(REG_UNCORRECTABLE);
+          wait_cycles(20);
+          read_register(REG_UNCORRECTABLE, "UNCORRECTABLE counting after the reset", value);
+          if (value == 0)
+            fail("UNCORRECTABLE does not count after a clear that followed a reset");
+        end
+        stop_lookups();
+      end
+
+      // A control reset in each cycle of a clear, with lookups counting through it. The clear is performed
+      // once or not at all, and again when the master holds reg_req.
+      for (int step = 0; step < 20; step++) begin
+        int        delay = step / 2;
+        realtime   fall;
+        longint    before_first = sb.clear_first[3];
+        longint    before_last = sb.clear_last[3];
+        longint    request_first;
+        longint    written_first, written_last;
+        realtime   written_ack;
+        longint    low, high, low_kept, high_kept;
+        keep_request = step[0];
+        flagged_stream();
+        before_first = sb.clear_first[3];
+        before_last = sb.clear_last[3];
+        fork
+          begin
+            if (keep_request) begin
+              reg_write_value(REG_UNCORRECTABLE, 32'h0);
+              written_first = serve_first;
+              written_last = serve_last;
+              written_ack = reg_ack_time;
+            end else
+              reg_access(1'b1, REG_UNCORRECTABLE, 32'h0, value, done);
+          end
+          begin
+            wait (reg_req === 1'b1);
+            request_first = cycle_at($realtime) + serve_offset;
+            repeat (delay)
+              @(posedge clk_ctl);
+            #(0.4 + 1.0 * $urandom_range(3));
+            fall = $realtime;
+            ctl_reset();
+          end
+        join
+        wait (reg_lock == 1'b0);
+        keep_request = 1'b0;
+        wait_init();
+        reg_read(REG_UNCORRECTABLE, value);
+        if (step[0]) begin
+          if (written_ack < fall)
+            sb.register_cleared(3, written_first, written_last);
+          else
+            sb.register_cleared(3, cycle_at(ctl_rise_time), cycle_at(written_ack));
+          sb.check_register(3, serve_first, serve_last, value, $sformatf("UNCORRECTABLE, clear held through a control reset at cycle %0d", delay));
+        end else begin
+          // performed before the port closed, or not at all
+          sb.register_cleared(3, request_first, cycle_at(fall) + serve_offset + 8);
+          sb.expected_count(3, serve_first, serve_last, low, high);
+          sb.register_cleared(3, before_first, before_last);
+          sb.expected_count(3, serve_first, serve_last, low_kept, high_kept);
+          if (!(value >= low && value <= high) && !(value >= low_kept && value <= high_kept))
+            fail($sformatf("UNCORRECTABLE reads %0d after a control reset %0d cycles into its clear, %0d to %0d if cleared, %0d to %0d if not",
+                           value, delay, low, high, low_kept, high_kept));
+          if (done && !(value >= low && value <= high))
+            fail("an acknowledged clear was lost to a control reset");
+          if (value >= low && value <= high)
+            sb.register_cleared(3, request_first, cycle_at(fall) + serve_offset + 8);
+        end
+        stop_lookups();
+      end
+
+      // A core reset, alone or with a control reset, in each cycle of a clear. The register is 0 after the
+      // reset, a clear still waiting is acknowledged only after the initialisation, and the register counts
+      // again from there.
+      for (int step = 0; step < 40; step++) begin
+        int        kind = step < 20 ? 0 : 2;
+        int        delay = (step % 20) / 2;
+        bit [7:0]  address = step[0] ? REG_UNCORR_LOCATION : REG_UNCORRECTABLE;
+        realtime   fall;
+        realtime   clear_ack;
+        keep_request = kind == 2 && step[1];
+        flagged_stream();
+        fork
+          begin
+            if (keep_request) begin
+              reg_write_value(address, $urandom);
+              done = 1'b1;
+            end else
+              reg_access(1'b1, address, $urandom, value, done);
+            clear_ack = reg_ack_time;
+          end
+          begin
+            wait (reg_req === 1'b1);
+            repeat (delay)
+              @(posedge clk_ctl);
+            #(0.4 + 1.0 * $urandom_range(3));
+            fall = $realtime;
+            assert_reset(kind);
+          end
+        join
+        wait (reg_lock == 1'b0);
+        keep_request = 1'b0;
+        stop_lookups();
+        wait_init();
+        if (kind == 0 && !done)
+          fail($sformatf("clear met by a core reset %0d cycles in got no acknowledge", delay));
+        // A clear served before the internal reset is acknowledged within the 8 clk_ctl cycles of the
+        // handshake, which can fall inside the reset. Any later acknowledge must follow the initialisation.
+        if (done && clear_ack > fall + 8 * CTL_PERIOD_NS) begin
+          if (clear_ack < init_end_time)
+            fail($sformatf("clear acknowledged at %0t, before the initialisation ended at %0t", clear_ack, init_end_time));
+          sb.register_cleared(clear_index(address), cycle_at(init_end_time), cycle_at(clear_ack));
+        end
+        read_register(address, $sformatf("register %h after a reset of kind %0d, %0d cycles into its clear", address, kind, delay), value);
+        if (value != 0)
+          fail($sformatf("register %h reads %h after a reset of kind %0d, %0d cycles into its clear", address, value, kind, delay));
+        check_all_registers($sformatf("after a reset of kind %0d, %0d cycles into a clear", kind, delay));
+
+        inject(target_of(1, 0, 0, 0), 3, 20, 1'b1);
+        lookup_enable = 1'b1;
+        lookup_hold = 1'b1;
+        wait_cycles(20);
+        stop_lookups();
+        read_register(address, "counting again after a clear met by a core reset", value);
+        if (value == 0)
+          fail($sformatf("register %h does not count after a clear met by a core reset", address));
+      end
+    endtask
+
+    task test_clears();
+      calibrate_serve();
+      clears_in_stream();
+      clears_meet_one_event();
+      clears_meet_scrub();
+      clears_during_updates();
+      clears_and_resets();
+      stop_lookups();
+      drain();
+      core_reset();
+      wait_init();
     endtask
 
     // the sustained run
@@ -2502,13 +3132,22 @@
     end
   end
 
-  always @(posedge rst_core_n) core_rise_time = $realtime;
+  always @(posedge rst_core_n) begin
+    core_rise_time = $realtime;
+    sb.registers_reset(core_cycle);
+  end
+
+  // the initialisation after a core reset ends at the first rise of lkp_ready
+  always @(posedge clk_core)
+    if (rst_core_n === 1'b1 && lkp_ready === 1'b1 && init_end_time < core_rise_time)
+      init_end_time = $realtime;
 
   always @(negedge rst_ctl_n) begin
     if (armed) begin
       ctl_epoch++;
       ctl_fall_time = $realtime;
-      reg_req = 1'b0;
+      if (!keep_request)
+        reg_req = 1'b0;
     end
   end
 
@@ -2532,6 +3171,20 @@
     if (armed && res_valid === 1'b1)
       sb.result_seen(res_tag, res_hit, res_next_hop, res_corrected === 1'b1, res_uncorrectable === 1'b1, core_cycle);
 
+    // the error counters take a flagged result at the edge that samples it
+    core_edge_time = $realtime;
+    sb.cycle = core_cycle;
+    if (armed && res_valid === 1'b1 && rst_core_n === 1'b1) begin
+      if (res_corrected === 1'b1)
+        sb.count_event(2, core_cycle, core_cycle);
+      if (res_uncorrectable === 1'b1) begin
+        sb.count_event(3, core_cycle, core_cycle);
+        sb.count_event(4, core_cycle, core_cycle);
+      end
+    end
+    if (record_ready && lkp_ready === 1'b0)
+      ready_low_cycles.push_back(core_cycle);
+
     // windows of 8 cycles
     window_valid = {window_valid[6:0], sampled_valid};
     window_accepted = {window_accepted[6:0], sampled_accept};
@@ -2573,6 +3226,7 @@
         sb.pushed_count++;
         sb.offered.reset_epoch = core_epoch;
         sb.offered.accept_time = $realtime;
+        sb.accepted_at[sb.offered.number] = core_cycle;
         if (rst_core_n !== 1'b1) begin
           // accepted while the core reset closes the link: discarded with the table
           sb.model_version++;
@@ -2645,6 +3299,8 @@
       void'(request_data.pop_front());
       reply_data = value;
       reply_done = done;
+      reply_cycle = request_cycle;
+      reply_gap = request_gap;
       requests_served++;
       #0;
     end
@@ -2709,6 +3365,15 @@
     corrections_expected = 0;
     link_held = 1'b0;
     core_seen_ctl = 1'b0;
+    launch_not_before = 0.0;
+    core_edge_time = 0.0;
+    init_end_time = 0.0;
+    serve_offset = 0;
+    keep_request = 1'b0;
+    record_ready = 1'b0;
+    sb.registers_reset(0);
+    sb.fault_location = 32'h0;
+    sb.register_checks = 0;
 
     rst_core_n = 1'b0;
     rst_ctl_n = 1'b0;
