--- a/tb/four_state/four_state_tb.sv
+++ b/tb/four_state/four_state_tb.sv
@@ -14,7 +14,7 @@
   localparam bit [7:0] REG_STATUS = 8'h03;
   localparam bit [7:0] REG_UPDATES_DONE = 8'h04;
   localparam bit [7:0] REG_FREE_NODES = 8'h09;
-  localparam bit [31:0] ID_VALUE = 32'h4C50_4D01;
+  localparam bit [31:0] ID_VALUE = 32'h4C50_4D02;
 
   logic        clk_core = 1'b0;
   logic        clk_ctl = 1'b0;
