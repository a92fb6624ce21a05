--- a/tests/unit/cdc/cdc_tb.sv
+++ b/tests/unit/cdc/cdc_tb.sv
@@ -873,8 +873,9 @@
     sending = 1'b1;
   endtask
 
-  // counter saturation, on its own instance
+  // counter saturation and clears, on its own instance
   logic        sat_clear = 1'b1;
+  logic        sat_restart = 1'b0;
   logic [1:0]  sat_increment = 2'd0;
   logic [31:0] sat_count;
 
@@ -882,6 +883,7 @@
     .clk       (clk_core),
     .scan_en   (scan_en),
     .clear     (sat_clear),
+    .restart   (sat_restart),
     .increment (sat_increment),
     .count     (sat_count)
   );
@@ -910,6 +912,55 @@
     @(negedge clk_core);
     if (sat_count != 32'd0) fail("counter did not clear");
     checks += 6;
+
+    // a clear by a register write at saturation keeps the events of its own edge
+    sat_clear = 1'b0;
+    for (int events = 0; events < 4; events++) begin
+      sat_preload(32'hFFFF_FFFF);
+      sat_restart = 1'b1;
+      sat_increment = 2'(events);
+      @(negedge clk_core);
+      if (sat_count != 32'(events)) fail($sformatf("counter %08h after a clear with %0d events, expected %0d", sat_count, events, events));
+      sat_restart = 1'b0;
+      sat_increment = 2'd1;
+      @(negedge clk_core);
+      if (sat_count != 32'(events + 1)) fail($sformatf("counter %08h after a clear and one more event", sat_count));
+      checks += 2;
+    end
+
+    // an event one cycle before the clear is discarded
+    sat_preload(32'hFFFF_FFFE);
+    sat_increment = 2'd1;
+    @(negedge clk_core);
+    if (sat_count != 32'hFFFF_FFFF) fail($sformatf("counter %08h, expected FFFFFFFF", sat_count));
+    sat_increment = 2'd0;
+    sat_restart = 1'b1;
+    @(negedge clk_core);
+    if (sat_count != 32'd0) fail($sformatf("counter %08h after a clear, expected 0", sat_count));
+    sat_restart = 1'b0;
+    @(negedge clk_core);
+    if (sat_count != 32'd0) fail("counter moved after a clear without increment");
+    checks += 3;
+
+    // a core reset at the edge of a clear wins over its events
+    sat_preload(32'h0000_0005);
+    sat_clear = 1'b1;
+    sat_restart = 1'b1;
+    sat_increment = 2'd3;
+    @(negedge clk_core);
+    if (sat_count != 32'd0) fail($sformatf("counter %08h after a clear met a core reset", sat_count));
+    sat_restart = 1'b0;
+    sat_increment = 2'd0;
+    checks++;
+  endtask
+
+  // the counter holds a forced value until its next enabled edge
+  task automatic sat_preload(input logic [31:0] value);
+    sat_restart = 1'b0;
+    sat_increment = 2'd0;
+    force u_saturation.count = value;
+    @(negedge clk_core);
+    release u_saturation.count;
   endtask
 
   initial begin
--- a/tests/unit/clears/clears_tb.sv
+++ b/tests/unit/clears/clears_tb.sv
@@ -0,0 +1,569 @@
+`timescale 1ps/1ps
+
+module clears_tb;
+  import lpm_pkg::*;
+
+  int errors = 0;
+  int checks = 0;
+
+  // clocks
+  logic clk_core = 1'b0;
+  logic clk_ctl = 1'b0;
+
+  always #500 clk_core = !clk_core;
+
+  initial begin
+    #313;
+    forever #2007 clk_ctl = !clk_ctl;
+  end
+
+  // register port, driven on clk_ctl
+  logic        ctl_reset = 1'b1;
+  logic        ctl_open = 1'b0;
+  logic        reg_req = 1'b0;
+  logic        reg_write = 1'b0;
+  logic [7:0]  reg_addr = '0;
+  logic [31:0] reg_wdata = '0;
+  logic        reg_ack;
+  logic [31:0] reg_rdata;
+
+  // core side, driven at the falling edge of clk_core
+  logic        core_reset = 1'b1;
+  logic        init_done = 1'b0;
+  logic        upd_done = 1'b0;
+  logic [3:0]  upd_status = '0;
+  logic [1:0]  corrected_events = '0;
+  logic [1:0]  uncorrectable_events = '0;
+  logic [31:0] uncorr_location = '0;
+  logic        uncorr_location_we = 1'b0;
+  logic        queue_parity_error = 1'b0;
+  logic [31:0] slice_base;
+  logic [31:0] slice_last;
+  logic [31:0] inject_target;
+  logic [31:0] inject_bits;
+  logic        inject_go;
+
+  lpm_regs u_regs (
+    .clk_ctl              (clk_ctl),
+    .ctl_reset            (ctl_reset),
+    .ctl_open             (ctl_open),
+    .reg_req              (reg_req),
+    .reg_write            (reg_write),
+    .reg_addr             (reg_addr),
+    .reg_wdata            (reg_wdata),
+    .reg_ack              (reg_ack),
+    .reg_rdata            (reg_rdata),
+    .clk_core             (clk_core),
+    .core_reset           (core_reset),
+    .scan_en              (1'b0),
+    .init_done            (init_done),
+    .upd_busy             (1'b0),
+    .queue_nonempty       (1'b0),
+    .inject_busy          (1'b0),
+    .upd_done             (upd_done),
+    .upd_status           (upd_status),
+    .root_count           (6'd5),
+    .corrected_events     (corrected_events),
+    .uncorrectable_events (uncorrectable_events),
+    .uncorr_location      (uncorr_location),
+    .uncorr_location_we   (uncorr_location_we),
+    .free_level1_count    (7'd63),
+    .free_leaf_count      (10'd767),
+    .queue_parity_error   (queue_parity_error),
+    .slice_base           (slice_base),
+    .slice_last           (slice_last),
+    .inject_target        (inject_target),
+    .inject_bits          (inject_bits),
+    .inject_go            (inject_go)
+  );
+
+  string stage = "reset";
+
+  task automatic fail(input string what);
+    errors++;
+    if (errors <= 40) begin
+      $display("FAIL %0t ps [%s]: %s", $time, stage, what);
+    end
+  endtask
+
+  // clearable registers, in this order everywhere below
+  localparam int COUNT = 6;
+  localparam int LOCATION = 4;
+  logic [7:0] clearable [COUNT] = '{REG_UPDATES_DONE, REG_UPDATES_REJECTED, REG_CORRECTED, REG_UNCORRECTABLE,
+                                    REG_UNCORR_LOCATION, REG_QUEUE_PARITY_ERRORS};
+  string      names [COUNT] = '{"UPDATES_DONE", "UPDATES_REJECTED", "CORRECTED", "UNCORRECTABLE",
+                                "UNCORR_LOCATION", "QUEUE_PARITY_ERRORS"};
+
+  // events of one clk_core cycle
+  typedef struct packed {
+    logic        done;
+    logic [3:0]  status;
+    logic [1:0]  corrected;
+    logic [1:0]  uncorrectable;
+    logic        location_we;
+    logic [31:0] location;
+    logic        parity;
+  } events_t;
+
+  function automatic int amount(input events_t events, input int index);
+    case (index)
+      0: return int'(events.done && events.status == STATUS_OK);
+      1: return int'(events.done && events.status != STATUS_OK);
+      2: return int'(events.corrected);
+      3: return int'(events.uncorrectable);
+      4: return int'(events.location_we);
+      default: return int'(events.parity);
+    endcase
+  endfunction
+
+  // reference values after the latest clk_core edge
+  logic [31:0] model [COUNT];
+  logic [31:0] model_slice_base;
+  logic [31:0] model_slice_last;
+  logic [31:0] model_inject_target;
+  logic [31:0] model_inject_bits;
+  logic [3:0]  model_last_status;
+
+  function automatic logic [31:0] saturated(input logic [31:0] value, input int add);
+    logic [32:0] sum;
+    sum = {1'b0, value} + 33'(add);
+    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
+  endfunction
+
+  // the access in progress
+  bit          access_write;
+  logic [7:0]  access_addr;
+  logic [31:0] access_data;
+  logic [31:0] access_expect;
+  int          access_serves;
+
+  // events planned for the cycle before the serve edge, the serve edge and the one after
+  events_t plan [3];
+  bit      plan_armed = 1'b0;
+  int      plan_used [3];
+  bit      lead_prev = 1'b0;
+  bit      serve_prev = 1'b0;
+  events_t background [$];
+
+  // Events are driven at the falling edge for the coming rising edge. The cycle before the serve is the
+  // one in which the request has passed the first synchronizer stage only.
+  always @(negedge clk_core) begin
+    events_t now;
+    bit      lead;
+    bit      serve;
+    int      phase;
+
+    serve = u_regs.serve === 1'b1;
+    lead = u_regs.u_sync_request.sync_stage1 === 1'b1 && u_regs.request_core === 1'b0 && u_regs.ack_core === 1'b0 &&
+           !core_reset && init_done;
+    if (lead_prev && !serve) begin
+      fail("the cycle taken as the one before the serve edge was not followed by it");
+    end
+
+    phase = -2;
+    if (serve) begin
+      phase = 0;
+    end else if (serve_prev) begin
+      phase = 1;
+    end else if (lead) begin
+      phase = -1;
+    end
+    lead_prev = lead;
+    serve_prev = serve;
+    now = '0;
+    if (background.size() != 0) begin
+      now = background.pop_front();
+    end
+    if (plan_armed && phase >= -1) begin
+      now = plan[phase + 1];
+      plan_used[phase + 1]++;
+    end
+
+    upd_done = now.done;
+    upd_status = now.status;
+    corrected_events = now.corrected;
+    uncorrectable_events = now.uncorrectable;
+    uncorr_location_we = now.location_we;
+    uncorr_location = now.location;
+    queue_parity_error = now.parity;
+
+    // a read returns the values before this edge
+    if (serve) begin
+      access_serves++;
+      if (!access_write) begin
+        access_expect = read_model(access_addr);
+      end
+    end
+
+    // the coming edge
+    if (core_reset) begin
+      foreach (model[i]) begin
+        model[i] = '0;
+      end
+      model_slice_base = '0;
+      model_slice_last = '1;
+      model_inject_target = '0;
+      model_inject_bits = '0;
+      model_last_status = '0;
+    end else begin
+      for (int i = 0; i < COUNT; i++) begin
+        bit clear_now;
+        clear_now = serve && access_write && access_addr == clearable[i];
+        if (i == LOCATION) begin
+          if (now.location_we) begin
+            model[i] = now.location;
+          end else if (clear_now) begin
+            model[i] = '0;
+          end
+        end else if (clear_now) begin
+          model[i] = 32'(amount(now, i));
+        end else begin
+          model[i] = saturated(model[i], amount(now, i));
+        end
+      end
+      if (serve && access_write) begin
+        case (access_addr)
+          REG_SLICE_BASE: model_slice_base = access_data;
+          REG_SLICE_LAST: model_slice_last = access_data;
+          REG_INJECT_TARGET: model_inject_target = access_data;
+          REG_INJECT_BITS: model_inject_bits = access_data;
+          default: ;
+        endcase
+      end
+      if (now.done) begin
+        model_last_status = now.status;
+      end
+    end
+  end
+
+  function automatic logic [31:0] read_model(input logic [7:0] addr);
+    for (int i = 0; i < COUNT; i++) begin
+      if (addr == clearable[i]) begin
+        return model[i];
+      end
+    end
+    case (addr)
+      REG_ID: return ID_VALUE;
+      REG_SLICE_BASE: return model_slice_base;
+      REG_SLICE_LAST: return model_slice_last;
+      REG_STATUS: return {16'd0, 2'd0, 6'd5, model_last_status, 4'b0001};
+      REG_FREE_NODES: return {6'd0, 10'd767, 9'd0, 7'd63};
+      REG_INJECT_TARGET: return model_inject_target;
+      REG_INJECT_BITS: return model_inject_bits;
+      default: return '0;
+    endcase
+  endfunction
+
+  // one access through the four-phase handshake
+  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] value);
+    int edges;
+    access_write = write;
+    access_addr = addr;
+    access_data = data;
+    access_serves = 0;
+    @(posedge clk_ctl);
+    reg_req <= 1'b1;
+    reg_write <= write;
+    reg_addr <= addr;
+    reg_wdata <= data;
+    edges = 0;
+    do begin
+      @(posedge clk_ctl);
+      edges++;
+    end while (reg_ack !== 1'b1 && edges < 40);
+    value = reg_rdata;
+    if (reg_ack !== 1'b1) begin
+      fail($sformatf("no acknowledge for the access to %02h", addr));
+    end
+    reg_req <= 1'b0;
+    edges = 0;
+    do begin
+      @(posedge clk_ctl);
+      edges++;
+    end while (reg_ack !== 1'b0 && edges < 40);
+    if (access_serves != 1) begin
+      fail($sformatf("access to %02h served at %0d clk_core edges", addr, access_serves));
+    end
+    checks++;
+    if (!write && value !== access_expect) begin
+      fail($sformatf("read of %02h gave %08h, expected %08h", addr, value, access_expect));
+    end
+    repeat (2) @(posedge clk_ctl);
+  endtask
+
+  task automatic read_register(input logic [7:0] addr, output logic [31:0] value);
+    access(1'b0, addr, '0, value);
+  endtask
+
+  task automatic write_register(input logic [7:0] addr, input logic [31:0] data);
+    logic [31:0] unused;
+    access(1'b1, addr, data, unused);
+  endtask
+
+  task automatic check_clearable();
+    logic [31:0] value;
+    foreach (clearable[i]) begin
+      read_register(clearable[i], value);
+    end
+  endtask
+
+  // events for every counter in one cycle
+  function automatic events_t all_events(input logic [3:0] status, input logic [1:0] twin, input logic [31:0] location);
+    events_t events;
+    events.done = 1'b1;
+    events.status = status;
+    events.corrected = twin;
+    events.uncorrectable = twin;
+    events.location_we = 1'b1;
+    events.location = location;
+    events.parity = 1'b1;
+    return events;
+  endfunction
+
+  // an access with events planned around its serve edge
+  task automatic planned_access(input bit write, input logic [7:0] addr, input events_t early, input events_t on_edge,
+                                input events_t late, output logic [31:0] value);
+    plan[0] = early;
+    plan[1] = on_edge;
+    plan[2] = late;
+    plan_used = '{0, 0, 0};
+    plan_armed = 1'b1;
+    access(write, addr, $urandom, value);
+    plan_armed = 1'b0;
+    if (plan_used[0] != 1 || plan_used[1] != 1 || plan_used[2] != 1) begin
+      fail($sformatf("events planned around the access to %02h driven %0d, %0d and %0d times", addr,
+                     plan_used[0], plan_used[1], plan_used[2]));
+    end
+  endtask
+
+  // count every register up in quiet cycles, one entry of the queue per cycle
+  task automatic count_up(input int cycles, input logic [31:0] location);
+    for (int n = 0; n < cycles; n++) begin
+      events_t events;
+      events.done = 1'b1;
+      events.status = (n % 3 == 2) ? STATUS_FULL : STATUS_OK;
+      events.corrected = 2'(n % 3);
+      events.uncorrectable = 2'((n + 1) % 3);
+      events.location_we = 1'b1;
+      events.location = location + n;
+      events.parity = n % 2 == 0;
+      background.push_back(events);
+    end
+    wait (background.size() == 0);
+    repeat (2) @(posedge clk_core);
+  endtask
+
+  // A clear of each register, with events of every register one cycle before its serve edge, at it, one
+  // cycle after it, or in all three. CORRECTED and UNCORRECTABLE take one and two events per cycle.
+  task automatic clear_cases();
+    string       where [4] = '{"before", "at", "after", "around"};
+    events_t     planned [3];
+    logic [31:0] value;
+    logic [31:0] expected;
+    stage = "clears";
+    foreach (clearable[index]) begin
+      int         twins;
+      logic [3:0] status;
+      twins = (index == 2 || index == 3) ? 2 : 1;
+      status = index == 1 ? STATUS_NOT_FOUND : STATUS_OK;
+      for (int pick = 0; pick < 4; pick++) begin
+        for (int twin = 1; twin <= twins; twin++) begin
+          for (int phase = 0; phase < 3; phase++) begin
+            planned[phase] = '0;
+            if (pick == phase || pick == 3) begin
+              planned[phase] = all_events(status, 2'(twin), 32'h8000_0000 + 32'h100 * (phase + 1) + index);
+            end
+          end
+          count_up(3, 32'h8001_0000 + (index << 8));
+          planned_access(1'b1, clearable[index], planned[0], planned[1], planned[2], value);
+          repeat (3) @(posedge clk_core);
+
+          // events from the clear's edge on, apart from the model
+          if (index == LOCATION) begin
+            expected = planned[2].location_we ? planned[2].location : planned[1].location_we ? planned[1].location : '0;
+          end else begin
+            expected = 32'(amount(planned[1], index) + amount(planned[2], index));
+          end
+          read_register(clearable[index], value);
+          if (value !== expected) begin
+            fail($sformatf("%s reads %08h after a clear with events %s its edge (%0d a cycle), expected %08h",
+                           names[index], value, where[pick], twin, expected));
+          end
+          check_clearable();
+        end
+      end
+    end
+  endtask
+
+  // reads with events around their serve edge, then the count is complete
+  task automatic read_cases();
+    logic [31:0] value;
+    logic [31:0] again;
+    events_t     events;
+    stage = "reads";
+    count_up(4, 32'h8002_0000);
+    foreach (clearable[index]) begin
+      events = all_events(index % 2 ? STATUS_OK : STATUS_BAD_LENGTH, 2'd2, 32'h8000_0400 + index);
+      planned_access(1'b0, clearable[index], events, events, events, value);
+      repeat (3) @(posedge clk_core);
+      read_register(clearable[index], again);
+      if (index == LOCATION) begin
+        if (again !== events.location) begin
+          fail($sformatf("%s reads %08h after a read, expected %08h", names[index], again, events.location));
+        end
+      end else if (again != value + 2 * amount(events, index)) begin
+        fail($sformatf("%s went from %08h to %08h over a read with events at its edge and the next", names[index],
+                       value, again));
+      end
+    end
+    check_clearable();
+  endtask
+
+  // writes that must clear nothing, with every counter above 0
+  task automatic ignored_writes();
+    logic [31:0] value;
+    logic [7:0]  targets [$] = '{REG_ID, REG_STATUS, REG_FREE_NODES, 8'h0B, 8'h0C, 8'h0F, 8'h13, 8'h14, 8'h15, 8'h16,
+                                 8'h17, 8'h18, 8'h1A, 8'h20, 8'h44, 8'h84, 8'h85, 8'h86, 8'h87, 8'h88, 8'h8A, 8'hC4,
+                                 8'hFF, REG_SLICE_BASE, REG_SLICE_LAST, REG_INJECT_TARGET, REG_INJECT_BITS,
+                                 REG_INJECT_GO};
+    stage = "ignored writes";
+    count_up(5, 32'h8003_0000);
+    foreach (clearable[i]) begin
+      if (model[i] == 0) begin
+        fail($sformatf("%s is 0 before the ignored writes", names[i]));
+      end
+    end
+    foreach (targets[t]) begin
+      write_register(targets[t], 32'hFFFF_FFFF ^ t);
+      check_clearable();
+      read_register(targets[t], value);
+      read_register(REG_SLICE_BASE, value);
+      read_register(REG_INJECT_TARGET, value);
+    end
+    read_register(REG_ID, value);
+    read_register(REG_STATUS, value);
+    read_register(REG_FREE_NODES, value);
+  endtask
+
+  // each counter preloaded to 2^32 - 1 and cleared, with and without events at the clear's edge
+  task automatic saturate_all();
+    @(negedge clk_core);
+    force u_regs.u_count_updates_done.count = '1;
+    force u_regs.u_count_updates_rejected.count = '1;
+    force u_regs.u_count_corrected.count = '1;
+    force u_regs.u_count_uncorrectable.count = '1;
+    force u_regs.u_count_parity_errors.count = '1;
+    @(negedge clk_core);
+    release u_regs.u_count_updates_done.count;
+    release u_regs.u_count_updates_rejected.count;
+    release u_regs.u_count_corrected.count;
+    release u_regs.u_count_uncorrectable.count;
+    release u_regs.u_count_parity_errors.count;
+    foreach (model[i]) begin
+      if (i != LOCATION) begin
+        model[i] = '1;
+      end
+    end
+  endtask
+
+  task automatic saturated_clears();
+    logic [31:0] value;
+    events_t     none;
+    events_t     events;
+    none = '0;
+    stage = "saturated clears";
+    foreach (clearable[index]) begin
+      if (index == LOCATION) begin
+        continue;
+      end
+      for (int twin = 0; twin <= 2; twin++) begin
+        saturate_all();
+        count_up(2, 32'h8004_0000);
+        check_clearable();
+        events = twin == 0 ? none : all_events(index == 1 ? STATUS_OUTSIDE : STATUS_OK, 2'(twin), 32'h8000_0500);
+        planned_access(1'b1, clearable[index], all_events(STATUS_OK, 2'd2, 32'h8000_0600), events, none, value);
+        read_register(clearable[index], value);
+        if (value != 32'(amount(events, index))) begin
+          fail($sformatf("saturated %s reads %08h after a clear, expected %0d", names[index], value,
+                         amount(events, index)));
+        end
+        count_up(2, 32'h8004_0100);
+        check_clearable();
+      end
+    end
+  endtask
+
+  // A clear raised just before a core reset waits for the end of the initialisation, so the events counted
+  // during the initialisation are discarded.
+  task automatic clear_over_core_reset();
+    logic [31:0] value;
+    stage = "core reset";
+    count_up(4, 32'h8005_0000);
+    fork
+      write_register(REG_CORRECTED, 32'h0);
+      begin
+        wait (reg_req === 1'b1);
+        @(posedge clk_core);
+        #100;
+        core_reset = 1'b1;
+        init_done = 1'b0;
+        repeat (20) @(posedge clk_core);
+        #100;
+        core_reset = 1'b0;
+        count_up(12, 32'h8005_0100);
+        #100;
+        init_done = 1'b1;
+      end
+    join
+    read_register(REG_CORRECTED, value);
+    if (value != 0) begin
+      fail($sformatf("CORRECTED reads %08h after a clear held over a core reset, expected 0", value));
+    end
+    check_clearable();
+  endtask
+
+  initial begin
+    logic [31:0] value;
+    foreach (model[i]) begin
+      model[i] = '0;
+    end
+
+    // reset
+    repeat (6) @(posedge clk_ctl);
+    @(negedge clk_core);
+    core_reset = 1'b0;
+    @(posedge clk_ctl);
+    ctl_reset <= 1'b0;
+    ctl_open <= 1'b1;
+    repeat (10) @(negedge clk_core);
+    init_done = 1'b1;
+    repeat (4) @(posedge clk_ctl);
+
+    read_register(REG_ID, value);
+    check_clearable();
+    count_up(3, 32'h8000_1000);
+    check_clearable();
+
+    read_cases();
+    ignored_writes();
+    clear_cases();
+    saturated_clears();
+    clear_over_core_reset();
+
+    $display("checks %0d, errors %0d", checks, errors);
+    if (errors == 0 && checks > 0) begin
+      $display("CLEARS PASS");
+    end else begin
+      $display("CLEARS FAIL");
+    end
+    $finish;
+  end
+
+  initial begin
+    #(64'd200_000_000);
+    $display("FAIL watchdog");
+    $display("CLEARS FAIL");
+    $finish;
+  end
+
+endmodule
--- a/tests/unit/clears/run.sh
+++ b/tests/unit/clears/run.sh
@@ -0,0 +1,35 @@
+#!/usr/bin/env bash
+# builds the register clear bench in Verilator and runs it
+set -uo pipefail
+here="$(cd "$(dirname "$0")" && pwd)"
+root="$(cd "$here/../../.." && pwd)"
+rtl_dir="${RTL_DIR:-$root/rtl}"
+out="${CLEARS_BUILD:-$root/build/unit_clears}"
+jobs="${JOBS:-2}"
+
+sources=()
+for file in lpm_pkg.sv lpm_sync.sv lpm_clock_gate.sv lpm_err_counter.sv lpm_regs.sv; do
+    sources+=("$rtl_dir/$file")
+done
+sources+=("$root/tb/models/ICGx1_ASAP7_75t_R.v" "$here/clears_tb.sv")
+
+mkdir -p "$out"
+verilator --binary --timing -j "$jobs" --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
+    --x-initial unique --x-assign unique --top-module clears_tb -Mdir "$out" \
+    "${sources[@]}" >"$out/build.log" 2>&1 || {
+    tail -30 "$out/build.log"
+    echo "clears FAIL: build"
+    exit 1
+}
+
+log="$out/run.log"
+"$out/Vclears_tb" +verilator+seed+1 +verilator+rand+reset+2 ${EXTRA:-} >"$log" 2>&1
+status=$?
+grep -E "^FAIL|%Error" "$log" | head -20
+grep -E "^checks" "$log"
+if [ "$status" -eq 0 ] && grep -q "^CLEARS PASS" "$log"; then
+    echo "clears PASS"
+else
+    echo "clears FAIL"
+    exit 1
+fi
