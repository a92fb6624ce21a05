diff -ru a/rtl/lpm_err_counter.sv b/rtl/lpm_err_counter.sv
--- a/rtl/lpm_err_counter.sv
+++ b/rtl/lpm_err_counter.sv
@@ -2,6 +2,7 @@
   input  logic        clk,
   input  logic        scan_en,
   input  logic        clear,
+  input  logic        restart,
   input  logic [1:0]  increment,
   output logic [31:0] count
 );
@@ -11,7 +12,7 @@
 
   lpm_clock_gate u_cg_count (
     .clk       (clk),
-    .enable    (clear || increment != 2'd0),
+    .enable    (clear || restart || increment != 2'd0),
     .scan_en   (scan_en),
     .gated_clk (gated_clk)
   );
@@ -22,6 +23,9 @@
   always_ff @(posedge gated_clk) begin
     if (clear) begin
       count <= '0;
+    end else if (restart) begin
+      // a clear by a register write keeps the events of its own cycle
+      count <= {30'd0, increment};
     end else if (sum[32]) begin
       count <= '1;
     end else begin
diff -ru a/rtl/lpm_pkg.sv b/rtl/lpm_pkg.sv
--- a/rtl/lpm_pkg.sv
+++ b/rtl/lpm_pkg.sv
@@ -62,7 +62,7 @@
   localparam logic [7:0] REG_INJECT_TARGET = 8'h10;
   localparam logic [7:0] REG_INJECT_BITS = 8'h11;
   localparam logic [7:0] REG_INJECT_GO = 8'h12;
-  localparam logic [31:0] ID_VALUE = 32'h4C50_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h4C50_4D02;
 
   // hop entry: own = 0 means the entry inherits from the level above
   typedef struct packed {
diff -ru a/rtl/lpm_regs.sv b/rtl/lpm_regs.sv
--- a/rtl/lpm_regs.sv
+++ b/rtl/lpm_regs.sv
@@ -199,6 +199,8 @@
       end
       if (uncorr_location_we) begin
         location <= uncorr_location;
+      end else if (write_strobe && addr_ctl == REG_UNCORR_LOCATION) begin
+        location <= '0;
       end
     end
   end
@@ -208,6 +210,7 @@
     .clk       (clk_core),
     .scan_en   (scan_en),
     .clear     (core_reset),
+    .restart   (write_strobe && addr_ctl == REG_UPDATES_DONE),
     .increment ({1'b0, upd_done && upd_status == STATUS_OK}),
     .count     (updates_done)
   );
@@ -216,6 +219,7 @@
     .clk       (clk_core),
     .scan_en   (scan_en),
     .clear     (core_reset),
+    .restart   (write_strobe && addr_ctl == REG_UPDATES_REJECTED),
     .increment ({1'b0, upd_done && upd_status != STATUS_OK}),
     .count     (updates_rejected)
   );
@@ -224,6 +228,7 @@
     .clk       (clk_core),
     .scan_en   (scan_en),
     .clear     (core_reset),
+    .restart   (write_strobe && addr_ctl == REG_CORRECTED),
     .increment (corrected_events),
     .count     (corrected)
   );
@@ -232,6 +237,7 @@
     .clk       (clk_core),
     .scan_en   (scan_en),
     .clear     (core_reset),
+    .restart   (write_strobe && addr_ctl == REG_UNCORRECTABLE),
     .increment (uncorrectable_events),
     .count     (uncorrectable)
   );
@@ -240,6 +246,7 @@
     .clk       (clk_core),
     .scan_en   (scan_en),
     .clear     (core_reset),
+    .restart   (write_strobe && addr_ctl == REG_QUEUE_PARITY_ERRORS),
     .increment ({1'b0, queue_parity_error}),
     .count     (parity_errors)
   );
