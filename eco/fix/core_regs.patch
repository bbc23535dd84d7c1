--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -67,6 +67,7 @@
   localparam logic [11:0] A_HOLD_INFO     = 12'h00B;
   localparam logic [11:0] A_STATE_CHANNEL = 12'h00C;
   localparam logic [11:0] A_STATE_COMMAND = 12'h00D;
+  localparam logic [11:0] A_GAP_TIMEOUT   = 12'h00E;
   localparam logic [11:0] A_STATE_WORD    = 12'h010;
 
   // request from the port clock, whose fields stay stable while it is high
@@ -98,10 +99,12 @@
   end
 
   // registers
-  logic [5:0]  errors;
-  logic [6:0]  irq_enable;
+  logic [6:0]  errors;
+  logic [7:0]  irq_enable;
   logic [5:0]  sample_cycles;
-  logic [5:0]  error_set;
+  logic [7:0]  gap_timeout;
+  logic [6:0]  error_set;
+  logic        gap_late;
   logic        access_error;
   logic        command_ok;
   logic        flush_request;
@@ -112,13 +115,14 @@
   assign channels_request = write && xfer_addr == A_CHANNELS;
   assign command_request = write && xfer_addr == A_STATE_COMMAND && (xfer_wdata == 32'd1 || xfer_wdata == 32'd2);
   assign command_ok = hold_grant;
-  assign error_set = {time_lost, arm_late, access_error || dump_access_error, gap_order, gap_stale, overrun};
+  assign error_set = {gap_late, time_lost, arm_late, access_error || dump_access_error, gap_order, gap_stale, overrun};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      errors <= 6'd0;
-      irq_enable <= 7'd0;
+      errors <= 7'd0;
+      irq_enable <= 8'd0;
       sample_cycles <= 6'd32;
+      gap_timeout <= 8'd0;
       hold_req <= 1'b0;
       channels <= 9'd0;
       state_channel <= 8'd0;
@@ -140,7 +144,7 @@
       access_error <= ((flush_request || command_request) && !command_ok) ||
                       (channels_request && (!command_ok || xfer_wdata[8:0] > 9'd256));
       if (write && xfer_addr == A_ERRORS) begin
-        errors <= (errors & ~xfer_wdata[5:0]) | error_set;
+        errors <= (errors & ~xfer_wdata[6:0]) | error_set;
       end else begin
         errors <= errors | error_set;
       end
@@ -148,18 +152,21 @@
         hold_req <= xfer_wdata[1];
       end
       if (write && xfer_addr == A_IRQ_ENABLE) begin
-        irq_enable <= {xfer_wdata[13:8], xfer_wdata[0]};
+        irq_enable <= {xfer_wdata[14:8], xfer_wdata[0]};
       end
       if (write && xfer_addr == A_SAMPLE_CYCLES) begin
         sample_cycles <= xfer_wdata[5:0];
       end
+      if (write && xfer_addr == A_GAP_TIMEOUT) begin
+        gap_timeout <= xfer_wdata[7:0];
+      end
       if (channels_request && command_ok && xfer_wdata[8:0] <= 9'd256) begin
         channels <= xfer_wdata[8:0];
       end
       if (write && xfer_addr == A_STATE_CHANNEL) begin
         state_channel <= xfer_wdata[7:0];
       end
-      irq <= (dump_ready && irq_enable[0]) || |(errors & irq_enable[6:1]);
+      irq <= (dump_ready && irq_enable[0]) || |(errors & irq_enable[7:1]);
     end
   end
 
@@ -197,8 +204,8 @@
       A_ID:            read_data = {24'h6BB001, 8'(N_LANES)};
       A_CTRL:          read_data = {30'd0, hold_req, 1'b0};
       A_STATUS:        read_data = {25'd0, extrap_busy, replay_busy, capturing, capture_enabled, gap_wait, hold_grant, dump_ready};
-      A_ERRORS:        read_data = {26'd0, errors};
-      A_IRQ_ENABLE:    read_data = {18'd0, irq_enable[6:1], 7'd0, irq_enable[0]};
+      A_ERRORS:        read_data = {25'd0, errors};
+      A_IRQ_ENABLE:    read_data = {17'd0, irq_enable[7:1], 7'd0, irq_enable[0]};
       A_ARM:           read_data = {16'd0, window_starts, next_seq};
       A_WINDOW_STARTS: read_data = {24'd0, window_starts};
       A_CHANNELS:      read_data = {23'd0, channels};
@@ -207,6 +214,7 @@
       A_DUMP_READ:     read_data = {24'd0, read_pointer};
       A_HOLD_INFO:     read_data = {14'd0, hold_info};
       A_STATE_CHANNEL: read_data = {24'd0, state_channel};
+      A_GAP_TIMEOUT:   read_data = {24'd0, gap_timeout};
       A_STATE_WORD:    read_data = state_words[31:0];
       A_STATE_WORD + 12'd1: read_data = state_words[63:32];
       A_STATE_WORD + 12'd2: read_data = state_words[95:64];
@@ -245,5 +253,27 @@
       end
     end
   end
+
+  // gap wait timeout
+  logic [7:0] wait_count;
+  logic       wait_late;
+  logic       was_late;
+
+  assign wait_late = gap_wait && gap_timeout != 8'd0 && wait_count >= gap_timeout;
+  assign gap_late = wait_late && !was_late;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      wait_count <= 8'd0;
+      was_late <= 1'b0;
+    end else begin
+      was_late <= wait_late;
+      if (!gap_wait) begin
+        wait_count <= 8'd0;
+      end else if (epoch && wait_count != 8'd255) begin
+        wait_count <= wait_count + 8'd1;
+      end
+    end
+  end
 
 endmodule
