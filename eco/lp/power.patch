--- a/rtl/capture.sv
+++ b/rtl/capture.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic                         clk,
   input  logic                         rst_n,
+  input  logic                         scan_en,
 
   input  logic [1:0]                   fe_i,
   input  logic [1:0]                   fe_q,
@@ -203,11 +204,13 @@
 
   assign capturing = mode != MODE_IDLE;
 
-  always_ff @(posedge clk) begin
-    if (open_now) begin
-      win_seq <= open_seq;
-      win_start_word <= head_word;
-    end
+  logic window_clk;
+
+  clock_gate u_window_gate (.clk(clk), .enable(open_now), .test_enable(scan_en), .gclk(window_clk));
+
+  always_ff @(posedge window_clk) begin
+    win_seq <= open_seq;
+    win_start_word <= head_word;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -228,17 +231,19 @@
   logic [63:0] pack;
   logic [10:0] pack_word;
 
-  always_ff @(posedge clk) begin
-    if (keep_sample) begin
-      if (need_word) begin
-        pack <= {60'd0, in_nibble};
-        pack_word <= head_word;
-      end else begin
-        // constant slices, because the netlist form of a variable-offset write loses every nibble above the first
-        for (int n = 0; n < 16; n++) begin
-          if (nibble_index == 4'(n)) begin
-            pack[4 * n +: 4] <= in_nibble;
-          end
+  logic pack_clk;
+
+  clock_gate u_pack_gate (.clk(clk), .enable(keep_sample), .test_enable(scan_en), .gclk(pack_clk));
+
+  always_ff @(posedge pack_clk) begin
+    if (need_word) begin
+      pack <= {60'd0, in_nibble};
+      pack_word <= head_word;
+    end else begin
+      // constant slices, because the netlist form of a variable-offset write loses every nibble above the first
+      for (int n = 0; n < 16; n++) begin
+        if (nibble_index == 4'(n)) begin
+          pack[4 * n +: 4] <= in_nibble;
         end
       end
     end
@@ -266,11 +271,15 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic wbuf_clk;
+
+  clock_gate u_wbuf_gate (.clk(clk), .enable(word_done || pad_done), .test_enable(scan_en), .gclk(wbuf_clk));
+
+  always_ff @(posedge wbuf_clk) begin
     if (word_done) begin
       wbuf_word <= pack_word;
       wbuf_data <= {in_nibble, pack[59:0]};
-    end else if (pad_done) begin
+    end else begin
       wbuf_word <= pack_word;
       wbuf_data <= pack;
     end
@@ -360,12 +369,13 @@
   end
 
   logic [3:0][63:0] pair_word;
+  logic [3:0]       pair_clk;
 
-  always_ff @(posedge clk) begin
-    for (int p = 0; p < 4; p++) begin
-      if (read_pair[p]) begin
-        pair_word[p] <= read_odd ? snap_rdata[2 * p + 1] : snap_rdata[2 * p];
-      end
+  for (genvar p = 0; p < 4; p++) begin : g_pair
+    clock_gate u_gate (.clk(clk), .enable(read_pair[p]), .test_enable(scan_en), .gclk(pair_clk[p]));
+
+    always_ff @(posedge pair_clk[p]) begin
+      pair_word[p] <= read_odd ? snap_rdata[2 * p + 1] : snap_rdata[2 * p];
     end
   end
 
--- a/rtl/chan_seq.sv
+++ b/rtl/chan_seq.sv
@@ -3,6 +3,7 @@
 ) (
   input  logic                       clk,
   input  logic                       rst_n,
+  input  logic                       scan_en,
 
   input  logic                       head_valid,
   input  logic                       head_replayed,
@@ -189,11 +190,16 @@
     end
   end
 
+  logic read_clk;
+
+  clock_gate u_read_gate (.clk(clk), .enable(read_q), .test_enable(scan_en), .gclk(read_clk));
+
   always_ff @(posedge clk) begin
     tag_lane_q <= load_index;
-    if (read_q) begin
-      state_read <= state_rdata;
-    end
+  end
+
+  always_ff @(posedge read_clk) begin
+    state_read <= state_rdata;
   end
 
   // segments
@@ -287,12 +293,14 @@
 
   assign inactive_sum = {1'b0, gap_length} + {10'd0, window_samples};
 
-  always_ff @(posedge clk) begin
-    if (extrap_go) begin
-      ex_len_active <= gap_length;
-      ex_len_inactive <= inactive_sum[25] ? 25'h1ff_ffff : inactive_sum[24:0];
-      ex_channels <= replayed_count;
-    end
+  logic extrap_clk;
+
+  clock_gate u_extrap_gate (.clk(clk), .enable(extrap_go), .test_enable(scan_en), .gclk(extrap_clk));
+
+  always_ff @(posedge extrap_clk) begin
+    ex_len_active <= gap_length;
+    ex_len_inactive <= inactive_sum[25] ? 25'h1ff_ffff : inactive_sum[24:0];
+    ex_channels <= replayed_count;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -435,10 +443,16 @@
     if (state == S_RUN && !params_valid) begin
       segment_length <= remaining > 16'd4092 ? 13'd4092 : remaining[12:0];
     end
-    if (wb_take) begin
-      wb_data <= write_index < 4'(N_LANES) ? lane_state[write_index] : 128'd0;
-      wb_addr <= group_base[7:0] + 8'(write_index);
-    end
+  end
+
+  // write-back buffer
+  logic write_back_clk;
+
+  clock_gate u_write_back_gate (.clk(clk), .enable(wb_take), .test_enable(scan_en), .gclk(write_back_clk));
+
+  always_ff @(posedge write_back_clk) begin
+    wb_data <= write_index < 4'(N_LANES) ? lane_state[write_index] : 128'd0;
+    wb_addr <= group_base[7:0] + 8'(write_index);
   end
 
   assign seg_quarters = 10'((segment_length + 13'd3) >> 2);
--- a/rtl/desc_queue.sv
+++ b/rtl/desc_queue.sv
@@ -1,6 +1,7 @@
 module desc_queue (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        win_open,
   input  logic [7:0]  win_seq,
@@ -88,23 +89,38 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (capture_update) begin
-      samples[open_entry] <= open_samples + {15'd0, win_keep};
-      dropped[open_entry] <= open_dropped + {23'd0, win_drop && !dropped_full};
-    end
-    if (absorb) begin
-      dropped[head] <= added_dropped;
-    end
-    if (allocate) begin
-      first_seq[tail] <= win_seq;
-      start_word[tail] <= win_start_word;
-    end
-    if (win_open) begin
-      last_seq[open_entry] <= win_seq;
-    end
-    if (absorb) begin
-      first_seq[head] <= first_seq[head] + 8'd1;
+  // each entry is clocked only in a cycle that writes it
+  logic [3:0] entry_clk;
+
+  for (genvar e = 0; e < 4; e++) begin : g_entry
+    logic update;
+    logic absorbed;
+    logic opened;
+
+    assign update = capture_update && open_entry == 2'(e);
+    assign absorbed = absorb && head == 2'(e);
+    assign opened = allocate && tail == 2'(e);
+
+    clock_gate u_gate (.clk(clk), .enable(update || absorbed || opened), .test_enable(scan_en), .gclk(entry_clk[e]));
+
+    always_ff @(posedge entry_clk[e]) begin
+      if (update) begin
+        samples[e] <= open_samples + {15'd0, win_keep};
+        dropped[e] <= open_dropped + {23'd0, win_drop && !dropped_full};
+      end
+      if (absorbed) begin
+        dropped[e] <= added_dropped;
+      end
+      if (opened) begin
+        first_seq[e] <= win_seq;
+        start_word[e] <= win_start_word;
+      end
+      if (win_open && open_entry == 2'(e)) begin
+        last_seq[e] <= win_seq;
+      end
+      if (absorbed) begin
+        first_seq[e] <= first_seq[e] + 8'd1;
+      end
     end
   end
 
@@ -215,11 +231,13 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (gap_valid && gap_ready) begin
-      record_seq <= gap_data[31:24];
-      record_length <= gap_data[23:0];
-    end
+  logic record_clk;
+
+  clock_gate u_record_gate (.clk(clk), .enable(gap_valid && gap_ready), .test_enable(scan_en), .gclk(record_clk));
+
+  always_ff @(posedge record_clk) begin
+    record_seq <= gap_data[31:24];
+    record_length <= gap_data[23:0];
   end
 
   assert property (@(posedge clk) disable iff (!rst_n) extrap_start |-> gap_match);
--- a/rtl/gap_extrap.sv
+++ b/rtl/gap_extrap.sv
@@ -1,6 +1,7 @@
 module gap_extrap (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         scan_en,
   input  logic         start,
   input  logic [24:0]  len_active,
   input  logic [24:0]  len_inactive,
@@ -48,12 +49,22 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (start && !busy) begin
-      len_active_q <= len_active;
-      len_inactive_q <= len_inactive;
-      channels_q <= channels;
-    end
+  // gated groups
+  logic params_load;
+  logic params_clk;
+  logic frame_slot1_clk;
+  logic frame_slot2_clk;
+
+  assign params_load = start && !busy;
+
+  clock_gate u_params_gate (.clk(clk), .enable(params_load), .test_enable(scan_en), .gclk(params_clk));
+  clock_gate u_slot1_gate (.clk(clk), .enable(slot == 2'd1), .test_enable(scan_en), .gclk(frame_slot1_clk));
+  clock_gate u_slot2_gate (.clk(clk), .enable(slot == 2'd2), .test_enable(scan_en), .gclk(frame_slot2_clk));
+
+  always_ff @(posedge params_clk) begin
+    len_active_q <= len_active;
+    len_inactive_q <= len_inactive;
+    channels_q <= channels;
   end
 
   assign rd_en = busy && slot == 2'd0 && !frame[8];
@@ -62,10 +73,8 @@
   assign wr_addr = frame[7:0] - 8'd1;
 
   // the read issued in slot 0 is in the read register in slot 2 of the same frame
-  always_ff @(posedge clk) begin
-    if (slot == 2'd1) begin
-      len <= (frame < channels_q) ? len_active_q : len_inactive_q;
-    end
+  always_ff @(posedge frame_slot1_clk) begin
+    len <= (frame < channels_q) ? len_active_q : len_inactive_q;
   end
 
   // rate, PRN and offset go back unchanged
@@ -73,15 +82,35 @@
   logic [53:0] kept_read;
   logic [53:0] kept_written;
 
-  always_ff @(posedge clk) begin
-    if (slot == 2'd2) begin
-      kept_read <= {rd_data[127:106], rd_data[63:32]};
-    end
-    if (slot == 2'd1) begin
-      kept_written <= kept_read;
+  always_ff @(posedge frame_slot2_clk) begin
+    kept_read <= {rd_data[127:106], rd_data[63:32]};
+  end
+
+  always_ff @(posedge frame_slot1_clk) begin
+    kept_written <= kept_read;
+  end
+
+  // stage valids; each stage loads only behind the one before, one cycle after it
+  logic       stage1_load;
+  logic [4:1] stage_valid;
+  logic [5:1] stage_clk;
+
+  assign stage1_load = busy && slot == 2'd2 && !frame[8];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage_valid <= 4'd0;
+    end else begin
+      stage_valid <= {stage_valid[3:1], stage1_load};
     end
   end
 
+  clock_gate u_stage1_gate (.clk(clk), .enable(stage1_load), .test_enable(scan_en), .gclk(stage_clk[1]));
+
+  for (genvar g = 2; g <= 5; g++) begin : g_stage_gate
+    clock_gate u_gate (.clk(clk), .enable(stage_valid[g-1]), .test_enable(scan_en), .gclk(stage_clk[g]));
+  end
+
   // stage 1: partial products
   logic [31:0]        e1_phase;
   logic [31:0]        e1_frac;
@@ -107,19 +136,17 @@
   assign offset_low = $signed(rd_data[127:112]) * $signed({1'b0, len[12:0]});
   assign offset_high = $signed(rd_data[127:112]) * $signed({1'b0, len[24:13]});
 
-  always_ff @(posedge clk) begin
-    if (busy && slot == 2'd2 && !frame[8]) begin
-      e1_phase <= rd_data[31:0];
-      e1_frac <= rd_data[95:64];
-      e1_chip <= rd_data[105:96];
-      e1_len_low <= len[1:0];
-      e1_quarters <= len[24:2];
-      e1_rate_low <= rate_low;
-      e1_rate_mid <= rate_mid;
-      e1_rate_high <= rate_high;
-      e1_offset_low <= offset_low;
-      e1_offset_high <= offset_high;
-    end
+  always_ff @(posedge stage_clk[1]) begin
+    e1_phase <= rd_data[31:0];
+    e1_frac <= rd_data[95:64];
+    e1_chip <= rd_data[105:96];
+    e1_len_low <= len[1:0];
+    e1_quarters <= len[24:2];
+    e1_rate_low <= rate_low;
+    e1_rate_mid <= rate_mid;
+    e1_rate_high <= rate_high;
+    e1_offset_low <= offset_low;
+    e1_offset_high <= offset_high;
   end
 
   // stage 2: product sums and chip base
@@ -131,7 +158,7 @@
   logic signed [41:0] e2_offset_product;
 
   // chip base carries one extra period of 1,023 so that the total stays positive
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk[2]) begin
     e2_phase <= e1_phase;
     e2_frac <= e1_frac;
     e2_len_low <= e1_len_low;
@@ -145,7 +172,7 @@
   logic [23:0]        e3_chip_base;
   logic signed [41:0] e3_code_sum;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk[3]) begin
     e3_phase <= e2_phase + e2_rate_product;
     e3_chip_base <= e2_chip_base;
     e3_code_sum <= $signed({10'd0, e2_frac}) + $signed({10'd0, e2_len_low, 30'd0}) + e2_offset_product;
@@ -156,7 +183,7 @@
   logic [31:0] e4_frac;
   logic [23:0] e4_chip_total;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk[4]) begin
     e4_phase <= e3_phase;
     e4_frac <= e3_code_sum[31:0];
     e4_chip_total <= e3_chip_base + 24'($signed(e3_code_sum[41:32]));
@@ -172,7 +199,7 @@
   assign fold_1 = 12'(e4_chip_total[23:20]) + 12'(e4_chip_total[19:10]) + 12'(e4_chip_total[9:0]);
   assign fold_2 = 11'(fold_1[9:0]) + 11'(fold_1[11:10]);
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk[5]) begin
     e5_phase <= e4_phase;
     e5_frac <= e4_frac;
     e5_chip <= (fold_2 >= 11'd1023) ? 10'(fold_2 - 11'd1023) : fold_2[9:0];
--- a/rtl/gbb.sv
+++ b/rtl/gbb.sv
@@ -192,6 +192,7 @@
   ) u_capture (
     .clk             (clk),
     .rst_n           (core_rst_n),
+    .scan_en         (scan_en),
     .fe_i            (fe_i),
     .fe_q            (fe_q),
     .fe_valid        (fe_valid),
@@ -251,6 +252,7 @@
   desc_queue u_queue (
     .clk             (clk),
     .rst_n           (core_rst_n),
+    .scan_en         (scan_en),
     .win_open        (win_open),
     .win_seq         (win_seq),
     .win_start_word  (win_start_word),
@@ -380,6 +382,7 @@
   ) u_seq (
     .clk             (clk),
     .rst_n           (core_rst_n),
+    .scan_en         (scan_en),
     .head_valid      (head_valid),
     .head_replayed   (head_replayed),
     .head_seq        (head_seq),
@@ -445,6 +448,7 @@
   gap_extrap u_extrap (
     .clk          (clk),
     .rst_n        (core_rst_n),
+    .scan_en      (scan_en),
     .start        (ex_start),
     .len_active   (ex_len_active),
     .len_inactive (ex_len_inactive),
@@ -479,6 +483,7 @@
   ) u_result (
     .clk           (clk),
     .rst_n         (core_rst_n),
+    .scan_en       (scan_en),
     .seg_start     (seg_start),
     .seg_ms        (seg_ms),
     .seg_samples   (seg_samples),
--- a/rtl/result_buf.sv
+++ b/rtl/result_buf.sv
@@ -3,6 +3,7 @@
 ) (
   input  logic                      clk,
   input  logic                      rst_n,
+  input  logic                      scan_en,
 
   input  logic                      seg_start,
   input  logic [3:0]                seg_ms,
@@ -87,13 +88,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic fifo_clk;
+
+  clock_gate u_fifo_gate (.clk(clk), .enable(seg_dump || seg_start), .test_enable(scan_en), .gclk(fifo_clk));
+
+  always_ff @(posedge fifo_clk) begin
     if (seg_dump) begin
       fifo[0] <= fifo_count == 2'd2 ? fifo[1] : pushed;
       if (seg_start) begin
         fifo[1] <= pushed;
       end
-    end else if (seg_start) begin
+    end else begin
       if (fifo_count == 2'd0) begin
         fifo[0] <= pushed;
       end else begin
@@ -173,7 +178,11 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  logic drain_clk;
+
+  clock_gate u_drain_gate (.clk(clk), .enable(seg_dump || drain_active), .test_enable(scan_en), .gclk(drain_clk));
+
+  always_ff @(posedge drain_clk) begin
     if (seg_dump) begin
       drain_ms <= popped.ms;
       drain_samples <= popped.samples;
@@ -184,7 +193,7 @@
       slot_position[0] <= write_position;
       slot_position[1] <= advance(write_position, 8);
       slot_position[2] <= advance(write_position, 16);
-    end else if (drain_active) begin
+    end else begin
       for (int j = 0; j < 3; j++) begin
         slot_position[j] <= triple_end ? advance(slot_position[j], 17) : advance(slot_position[j], 1);
       end
@@ -217,15 +226,18 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int j = 0; j < 3; j++) begin
-      logic [2:0] lane;
-      lane = slot_lane[j];
+  // a slot loads only when it is written from in the next cycle
+  logic [2:0] slot_clk;
+
+  for (genvar j = 0; j < 3; j++) begin : g_slot
+    clock_gate u_gate (.clk(clk), .enable(slot_live[j]), .test_enable(scan_en), .gclk(slot_clk[j]));
+
+    always_ff @(posedge slot_clk[j]) begin
       slot_target[j] <= slot_position[j];
       if (drain_word == 3'd0) begin
-        slot_data[j] <= {drain_base + 8'(lane), drain_seq, drain_ms, drain_samples};
+        slot_data[j] <= {drain_base + 8'(slot_lane[j]), drain_seq, drain_ms, drain_samples};
       end else begin
-        slot_data[j] <= {1'b0, lane} < 4'(N_LANES) ? dump_word[lane] : 32'd0;
+        slot_data[j] <= {1'b0, slot_lane[j]} < 4'(N_LANES) ? dump_word[slot_lane[j]] : 32'd0;
       end
     end
   end
@@ -243,13 +255,27 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    for (int i = 0; i < 3; i++) begin
-      for (int j = 0; j < 3; j++) begin
-        if (slot_write[j] && slot_target[j][1:0] == 2'(i)) begin
-          dump_addr[i] <= slot_target[j][9:2];
-          dump_wdata[i] <= slot_data[j];
-        end
+  // each macro's write register loads only with a write to it; of several slots the last wins, as before
+  logic [2:0]      macro_clk;
+  logic [2:0][2:0] slot_hit;
+
+  for (genvar i = 0; i < 3; i++) begin : g_macro
+    for (genvar j = 0; j < 3; j++) begin : g_hit
+      assign slot_hit[i][j] = slot_write[j] && slot_target[j][1:0] == 2'(i);
+    end
+
+    clock_gate u_gate (.clk(clk), .enable(|slot_hit[i]), .test_enable(scan_en), .gclk(macro_clk[i]));
+
+    always_ff @(posedge macro_clk[i]) begin
+      if (slot_hit[i][2]) begin
+        dump_addr[i] <= slot_target[2][9:2];
+        dump_wdata[i] <= slot_data[2];
+      end else if (slot_hit[i][1]) begin
+        dump_addr[i] <= slot_target[1][9:2];
+        dump_wdata[i] <= slot_data[1];
+      end else begin
+        dump_addr[i] <= slot_target[0][9:2];
+        dump_wdata[i] <= slot_data[0];
       end
     end
   end
