--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -201,7 +201,7 @@
   always_comb begin
     read_data = 32'd0;
     case (xfer_addr)
-      A_ID:            read_data = {24'h6BB002, 8'(N_LANES)};
+      A_ID:            read_data = {24'h6BB003, 8'(N_LANES)};
       A_CTRL:          read_data = {30'd0, hold_req, 1'b0};
       A_STATUS:        read_data = {25'd0, extrap_busy, replay_busy, capturing, capture_enabled, gap_wait, hold_grant, dump_ready};
       A_ERRORS:        read_data = {25'd0, errors};
