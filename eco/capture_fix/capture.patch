--- a/rtl/capture.sv
+++ b/rtl/capture.sv
@@ -152,7 +152,9 @@
   logic        word_done;
   logic        pad_done;
 
-  assign in_window_sample = in_valid && in_window && (mode != MODE_IDLE || open_now) && !flush;
+  // stepping 0x03: a stop in the cycle of a window sample acts as a stop just before it, so the sample is
+  // neither counted, stored nor dropped (open_now already excludes a stop, so a first sample is unchanged)
+  assign in_window_sample = in_valid && in_window && (mode != MODE_IDLE || open_now) && !flush && !capture_stop;
   assign take_sample = open_now ? !range_next : (mode == MODE_KEEP);
   assign need_word = open_now || nibble_index == 4'd0;
   assign ring_full = used_words[11];
