--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -133,7 +133,6 @@
       read_write <= 1'b0;
       state_load <= 1'b0;
       state_commit <= 1'b0;
-      irq <= 1'b0;
     end else begin
       arm_write <= write && xfer_addr == A_ARM;
       capture_stop <= write && xfer_addr == A_CTRL && xfer_wdata[0];
