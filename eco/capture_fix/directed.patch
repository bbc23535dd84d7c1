--- a/tests/compact/gbb_compact_tb.sv
+++ b/tests/compact/gbb_compact_tb.sv
@@ -575,7 +575,7 @@
       reg_rst_n = 1;
       repeat (4) @(negedge reg_clk);
       reg_read(ID, id);
-      if (id[31:8] !== 24'h6BB001)
+      if (id[31:8] !== 24'h6BB003)
         fail($sformatf("ID reads %h", id));
       lanes = int'(id[7:0]);
       if (lanes < 4 || lanes > 8) begin
