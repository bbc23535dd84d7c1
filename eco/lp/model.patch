--- a/model/gbb_model.py
+++ b/model/gbb_model.py
@@ -720,7 +720,7 @@
 
     def read(self, address):
         if address == A_ID:
-            return 0x6BB00200 | self.lanes
+            return 0x6BB01000 | self.lanes
         if address == A_CTRL:
             return self.hold_req << 1
         if address == A_ERRORS:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1152,7 +1152,7 @@
 def check_timeout_read_values():
     regs = model.CoreRegisters()
     expect_equal([regs.read(a) for a in (model.A_ID, model.A_ERRORS, model.A_IRQ_ENABLE, model.A_GAP_TIMEOUT)],
-                 [0x6BB00204, 0, 0, 0], "reset values")
+                 [0x6BB01004, 0, 0, 0], "reset values")
     regs.clock(write=(model.A_IRQ_ENABLE, 1 << 14))
     expect_equal(regs.read(model.A_IRQ_ENABLE), 1 << 14, "IRQ_ENABLE bit 14 read back")
     regs.clock(write=(model.A_IRQ_ENABLE, MASK32))
