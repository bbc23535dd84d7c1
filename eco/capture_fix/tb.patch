--- a/tb/gbb_tb.sv
+++ b/tb/gbb_tb.sv
@@ -22,7 +22,7 @@
   localparam bit [11:0] DUMP = 12'h800;
 
   // ID bits 31:8, the block and its stepping
-  localparam bit [23:0] ID_PREFIX = 24'h6BB002;
+  localparam bit [23:0] ID_PREFIX = 24'h6BB003;
 
   localparam int ST_DUMP_READY = 0;
   localparam int ST_HOLD_GRANT = 1;
