--- a/model/gbb_model.py
+++ b/model/gbb_model.py
@@ -23,6 +23,7 @@
 ACCESS = 1 << 3
 ARM_LATE = 1 << 4
 TIME_LOST = 1 << 5
+GAP_LATE = 1 << 6
 
 STATUS_DUMP_READY = 1 << 0
 STATUS_HOLD_GRANT = 1 << 1
@@ -658,3 +659,147 @@
         self.gap_applied = True
         self.info_seq = entry.last_seq
         self._log("extrapolate", seq, length_active, length_inactive)
+
+
+# core registers of the gap wait timeout, one call of clock() a core cycle
+
+A_ID = 0x000
+A_CTRL = 0x001
+A_ERRORS = 0x003
+A_IRQ_ENABLE = 0x004
+A_CHANNELS = 0x007
+A_SAMPLE_CYCLES = 0x008
+A_GAP_TIMEOUT = 0x00E
+
+EPOCH_PERIODS = 4092
+IRQ_ENABLE_BITS = 0x7F01
+COUNT_MAX = 255
+
+
+class CoreRegisters:
+    def __init__(self, lanes=4):
+        self.lanes = lanes
+        self.core_reset()
+
+    # every register here is on the core reset, so the port reset leaves them as they are
+    def core_reset(self):
+        self.limit = 0
+        self.count = 0
+        self.was_late = False
+        self.errors = 0
+        self.irq_enable = 0
+        self.irq = False
+        self.hold_req = False
+        self.flush = False
+        self.sample_cycles = 32
+        self.cycle_count = 0
+        self.period_count = 0
+        self.epoch = False
+        self.cycle = 0
+
+    def port_reset(self):
+        pass
+
+    def late(self, gap_wait):
+        if FAULT == "timeout_above":
+            return gap_wait and self.limit != 0 and self.count > self.limit
+        return gap_wait and self.limit != 0 and self.count >= self.limit
+
+    def cycle_last(self):
+        return 1 if self.sample_cycles < 2 else self.sample_cycles - 1
+
+    def epoch_cycles(self):
+        return EPOCH_PERIODS * (self.cycle_last() + 1)
+
+    # cycles from now to the next cycle in which epoch is high, 0 if it is high now
+    def cycles_to_epoch(self):
+        if self.epoch:
+            return 0
+        last = self.cycle_last()
+        return max(0, last - self.cycle_count) + 1 + (EPOCH_PERIODS - 1 - self.period_count) * (last + 1)
+
+    def read(self, address):
+        if address == A_ID:
+            return 0x6BB00100 | self.lanes
+        if address == A_CTRL:
+            return self.hold_req << 1
+        if address == A_ERRORS:
+            return self.errors
+        if address == A_IRQ_ENABLE:
+            return self.irq_enable
+        if address == A_SAMPLE_CYCLES:
+            return self.sample_cycles
+        if address == A_GAP_TIMEOUT:
+            return self.limit
+        return 0
+
+    # write is (address, data) for a register write performed in this cycle
+    def clock(self, gap_wait=False, write=None, causes=0, dump_ready=False, hold_grant=False):
+        address, data = write if write is not None else (None, 0)
+        late = self.late(gap_wait)
+        causes &= GAP_LATE - 1
+        if late and (not self.was_late or FAULT == "timeout_level"):
+            causes |= GAP_LATE
+        irq = (dump_ready and self.irq_enable & 1) or self.errors & self.irq_enable >> 8 & 0x7F
+
+        if address == A_ERRORS:
+            self.errors = self.errors & ~data & 0x7F | causes
+        else:
+            self.errors |= causes
+        self.irq = bool(irq)
+        self.was_late = late
+        if not gap_wait:
+            self.count = 0
+        elif self.epoch and self.count != COUNT_MAX:
+            self.count += 1
+        self.flush = address == A_CTRL and bool(data & 4) and hold_grant
+        if address == A_CTRL:
+            self.hold_req = bool(data & 2)
+        if address == A_IRQ_ENABLE:
+            self.irq_enable = data & IRQ_ENABLE_BITS
+        if address == A_GAP_TIMEOUT:
+            self.limit = data & 0xFF
+
+        # epoch timer, read with the sample cycles of this cycle
+        last = self.cycle_last()
+        period_end = self.cycle_count >= last
+        self.epoch = period_end and self.period_count == EPOCH_PERIODS - 1
+        if period_end:
+            self.cycle_count = 0
+            self.period_count = 0 if self.period_count == EPOCH_PERIODS - 1 else self.period_count + 1
+        else:
+            self.cycle_count += 1
+        if address == A_SAMPLE_CYCLES:
+            self.sample_cycles = data & 0x3F
+        self.cycle += 1
+
+    def _registers(self):
+        return (self.limit, self.count, self.was_late, self.errors, self.irq_enable, self.irq,
+                self.hold_req, self.flush, self.sample_cycles)
+
+    # cycles with constant inputs, until a condition on the registers holds (returns the cycles run)
+    # a cycle without an epoch pulse that changes no register leaves them unchanged up to the next pulse,
+    # so the timer alone is moved over that stretch
+    def idle(self, cycles, gap_wait=False, dump_ready=False, until=None):
+        done = 0
+        while done < cycles:
+            if until is not None and until(self):
+                return done
+            before = self._registers()
+            pulse = self.epoch
+            self.clock(gap_wait, dump_ready=dump_ready)
+            done += 1
+            if not pulse and not self.epoch and before == self._registers():
+                skip = min(cycles - done, self.cycles_to_epoch() - 1)
+                if skip > 0:
+                    self._skip_timer(skip)
+                    done += skip
+        if until is not None and until(self):
+            return done
+        return None if until is not None else done
+
+    def _skip_timer(self, cycles):
+        period = self.cycle_last() + 1
+        position = self.period_count * period + min(self.cycle_count, period - 1) + cycles
+        self.period_count, self.cycle_count = divmod(position, period)
+        self.cycle += cycles
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -794,11 +794,389 @@
     expect_equal((gbb.channels, gbb.errors), (0, model.ACCESS), "CHANNELS above 256")
 
 
+# gap wait timeout, cycle by cycle
+
+P33 = model.EPOCH_PERIODS * 33
+
+
+def late_bit(regs):
+    return bool(regs.errors & model.GAP_LATE)
+
+
+def timeout_block(limit=0, enable=True):
+    regs = model.CoreRegisters()
+    regs.clock(write=(model.A_SAMPLE_CYCLES, 33))
+    if enable:
+        regs.clock(write=(model.A_IRQ_ENABLE, 1 << 14))
+    if limit:
+        regs.clock(write=(model.A_GAP_TIMEOUT, limit))
+    regs.idle(regs.cycles_to_epoch() + 1)
+    expect_equal(regs.epoch_cycles(), P33, "epoch spacing at 33 cycles a sample")
+    return regs
+
+
+# one low cycle, then low until the next pulse is offset cycles away, so the next cycle is the rise
+def rise_at(regs, offset):
+    regs.clock(False)
+    regs.idle((regs.cycles_to_epoch() - offset) % regs.epoch_cycles())
+    expect_equal(regs.cycles_to_epoch(), offset, "pulse offset of the rise")
+
+
+def clear_late(regs, gap_wait=False):
+    regs.clock(gap_wait, write=(model.A_ERRORS, model.GAP_LATE))
+
+
+def cycles_to_late(regs, within, gap_wait=True):
+    return regs.idle(within, gap_wait, until=late_bit)
+
+
+def bits_over(regs, cycles, gap_wait=True):
+    seen = []
+    for _ in range(cycles):
+        regs.clock(gap_wait)
+        seen.append(late_bit(regs))
+    return seen
+
+
+# GAP_LATE in cycles w + 1 to w + cycles after a write in cycle w
+def write_and_watch(regs, write, cycles, gap_wait=True):
+    regs.clock(gap_wait, write=write)
+    return [late_bit(regs)] + bits_over(regs, cycles - 1, gap_wait)
+
+
+def check_timeout_idle():
+    rng = random.Random(31)
+    for trial in range(20):
+        fast = timeout_block(limit=rng.randrange(0, 4))
+        fast.idle(rng.randrange(1, 3 * P33))
+        slow = model.CoreRegisters()
+        slow.__dict__.update(fast.__dict__)
+        gap_wait = bool(trial % 2)
+        length = rng.randrange(1, 3 * P33)
+        fast.idle(length, gap_wait)
+        for _ in range(length):
+            slow.clock(gap_wait)
+        expect_equal(fast.__dict__, slow.__dict__, f"skipped against stepped cycles, trial {trial}")
+
+
+def check_timeout_first_setting():
+    for limit in (1, 2, 3):
+        regs = timeout_block(limit)
+        for offset in (0, 1, 2, P33 - 1):
+            clear_late(regs)
+            rise_at(regs, offset)
+            cycles = cycles_to_late(regs, 4 * P33)
+            wanted = (limit - 1) * P33 + 2 + offset
+            expect_equal(cycles, wanted, f"GAP_LATE after the rise, LIMIT {limit}, pulse offset {offset}")
+            expect((limit - 1) * P33 + 2 <= cycles <= limit * P33 + 1, "GAP_LATE outside its bounds")
+
+
+def check_timeout_short_wait():
+    for limit in (1, 2, 3):
+        for offset in (0, 1, P33 - 1):
+            regs = timeout_block(limit)
+            rise_at(regs, offset)
+            regs.idle((limit - 1) * P33 + 1 + offset, True)
+            expect(not late_bit(regs), f"LIMIT {limit} set before its earliest cycle")
+            regs.idle(3 * P33, False)
+            expect(not late_bit(regs) and not regs.irq, f"wait of one cycle too few set GAP_LATE, LIMIT {limit}")
+
+
+def check_timeout_irq():
+    for enable in (True, False):
+        regs = timeout_block(2, enable=enable)
+        rise_at(regs, 7)
+        cycles_to_late(regs, 3 * P33)
+        expect(not regs.irq, "irq with GAP_LATE")
+        regs.clock(True)
+        expect_equal(regs.irq, enable, "irq a cycle after GAP_LATE")
+        clear_late(regs, True)
+        regs.clock(True)
+        expect(not late_bit(regs), "GAP_LATE cleared")
+        regs.clock(True)
+        expect(not regs.irq, "irq after the clear")
+    regs = timeout_block(1)
+    regs.clock(write=(model.A_IRQ_ENABLE, 1 << 13))
+    rise_at(regs, 0)
+    regs.idle(10, True)
+    expect(late_bit(regs) and not regs.irq, "irq from GAP_LATE on another enable bit")
+
+
+def check_timeout_limit_one():
+    regs = timeout_block(1)
+    rise_at(regs, 0)
+    expect_equal(bits_over(regs, 3), [False, True, True], "LIMIT 1 with the rise on a pulse")
+    regs.clock(True)
+    expect(regs.irq, "irq three cycles after the rise")
+
+
+def check_timeout_saturation():
+    regs = timeout_block(255)
+    rise_at(regs, 0)
+    expect_equal(cycles_to_late(regs, 300 * P33), 254 * P33 + 2, "LIMIT 255")
+    regs.idle(40 * P33, True)
+    expect_equal(regs.count, 255, "count held at 255")
+    regs.clock(True, write=(model.A_GAP_TIMEOUT, 0))
+    clear_late(regs, True)
+    regs.idle(5, True)
+    expect(not regs.was_late and not late_bit(regs), "LIMIT 0 while saturated")
+    expect_equal(write_and_watch(regs, (model.A_GAP_TIMEOUT, 255), 2), [False, True],
+                 "LIMIT 255 written back while saturated")
+    expect_equal(regs.count, 255, "count still 255")
+
+
+def check_timeout_rise_within_epoch():
+    regs = timeout_block(2)
+    rise_at(regs, 0)
+    regs.idle(10, True)
+    expect_equal(regs.count, 1, "count after the first pulse")
+    regs.clock(False)
+    expect_equal(regs.count, 0, "count after one low cycle")
+    cycles = cycles_to_late(regs, 3 * P33)
+    expect_equal(cycles, (P33 - 11) + P33 + 2, "new wait counted from 0")
+
+    regs = timeout_block(1)
+    rise_at(regs, 0)
+    regs.idle(5, True)
+    clear_late(regs, True)
+    regs.clock(True)
+    expect(not late_bit(regs), "cleared during the first wait")
+    regs.clock(False)
+    expect_equal(cycles_to_late(regs, 2 * P33), (P33 - 8) + 2, "second wait in the same epoch sets again")
+
+
+def wait_with_count(limit, count, offset=5):
+    regs = timeout_block(limit)
+    rise_at(regs, 0)
+    regs.idle((count - 1) * P33 + offset, True)
+    expect_equal(regs.count, count, "count before the write")
+    return regs
+
+
+def check_timeout_limit_at_or_below():
+    for value in (3, 2, 1):
+        regs = wait_with_count(0, 3)
+        expect_equal(write_and_watch(regs, (model.A_GAP_TIMEOUT, value), 3), [False, True, True],
+                     f"LIMIT {value} written at count 3")
+        regs.clock(True)
+        expect(regs.irq, "irq in cycle w + 3")
+
+
+def check_timeout_limit_above():
+    regs = wait_with_count(0, 2)
+    regs.clock(True, write=(model.A_GAP_TIMEOUT, 4))
+    cycles = cycles_to_late(regs, 4 * P33)
+    expect_equal(cycles, 2 * P33 - 6 + 2, "set two cycles after the fourth pulse")
+
+
+def check_timeout_limit_zero():
+    regs = wait_with_count(2, 3)
+    expect(late_bit(regs) and regs.was_late, "late before the write")
+    clear_late(regs, True)
+    regs.clock(True, write=(model.A_GAP_TIMEOUT, 0))
+    regs.clock(True)
+    expect(not regs.was_late, "LIMIT 0 ends the late condition")
+    regs.idle(2 * P33, True)
+    expect_equal(regs.count, 5, "count goes on with LIMIT 0")
+    expect(not late_bit(regs), "nothing set with LIMIT 0")
+    expect_equal(write_and_watch(regs, (model.A_GAP_TIMEOUT, 4), 2), [False, True], "LIMIT 4 at count 5 sets at once")
+
+
+def check_timeout_limit_while_late():
+    for value in (2, 1, 3):
+        regs = wait_with_count(2, 3)
+        clear_late(regs, True)
+        regs.clock(True, write=(model.A_GAP_TIMEOUT, value))
+        regs.idle(2 * P33, True)
+        expect(not late_bit(regs), f"LIMIT {value} written while late set GAP_LATE again")
+        expect(regs.was_late, "still late")
+
+
+def check_timeout_limit_on_pulse():
+    for old, new, wanted in ((5, 6, False), (5, 5, True), (7, 5, True)):
+        regs = wait_with_count(old, 4, offset=P33)
+        expect(regs.epoch, "write cycle on a pulse")
+        seen = write_and_watch(regs, (model.A_GAP_TIMEOUT, new), 3)
+        expect_equal(seen, [False, wanted, wanted], f"LIMIT {new} written on a pulse from LIMIT {old} and count 4")
+        expect_equal(regs.count, 5, "count incremented in the write cycle")
+        if not wanted:
+            expect_equal(cycles_to_late(regs, 2 * P33), P33 - 1, "set two cycles after the count reaches 6")
+
+
+def check_timeout_limit_as_wait_falls():
+    for first_low in (True, False):
+        regs = wait_with_count(0, 3)
+        regs.clock(not first_low, write=(model.A_GAP_TIMEOUT, 1))
+        expect_equal(bits_over(regs, 4, gap_wait=False), [False] * 4, "LIMIT written as GAP_WAIT falls")
+        expect_equal(regs.limit, 1, "LIMIT kept")
+        rise_at(regs, 0)
+        expect_equal(cycles_to_late(regs, P33), 2, "LIMIT counts for the next wait")
+
+
+def check_timeout_cleared_during_wait():
+    regs = timeout_block(1)
+    rise_at(regs, 0)
+    regs.idle(100, True)
+    clear_late(regs, True)
+    regs.idle(300 * P33, True)
+    expect(not late_bit(regs), "set again by the same wait")
+    expect_equal(regs.count, 255, "count saturated")
+
+    # again after the wait ends and a new one lasts LIMIT epochs
+    rise_at(regs, 9)
+    expect_equal(cycles_to_late(regs, 2 * P33), 11, "set by the next wait")
+
+    # again after LIMIT 0 and back
+    clear_late(regs, True)
+    regs.clock(True, write=(model.A_GAP_TIMEOUT, 0))
+    expect_equal(write_and_watch(regs, (model.A_GAP_TIMEOUT, 1), 2), [False, True], "set after LIMIT 0 and back")
+
+    # again after LIMIT above the count and back
+    regs = wait_with_count(1, 3)
+    clear_late(regs, True)
+    regs.clock(True, write=(model.A_GAP_TIMEOUT, 10))
+    expect_equal(write_and_watch(regs, (model.A_GAP_TIMEOUT, 2), 2), [False, True],
+                 "set after LIMIT above the count and back")
+
+
+def check_timeout_cleared_as_late():
+    regs = timeout_block(1)
+    rise_at(regs, 0)
+    regs.clock(True)
+    expect(regs.late(True) and not regs.was_late, "late condition rises")
+    clear_late(regs, True)
+    expect(late_bit(regs), "cleared in the cycle in which the wait became late")
+    clear_late(regs, True)
+    expect(not late_bit(regs), "a later clear")
+
+    # other cause bits follow the same rule
+    regs.clock(True, causes=model.OVERRUN, write=(model.A_ERRORS, model.OVERRUN))
+    expect_equal(regs.errors, model.OVERRUN, "cause with its clear")
+
+
+def twin_runs(action, hold_grant=False):
+    plain = timeout_block(2)
+    rise_at(plain, 3)
+    other = model.CoreRegisters()
+    other.__dict__.update(plain.__dict__)
+    plain.idle(100, True)
+    plain.clock(True)
+    other.idle(100, True)
+    other.clock(True, write=action, hold_grant=hold_grant)
+    for _ in range(3):
+        plain.idle(P33 // 3, True)
+        other.idle(P33 // 3, True)
+        expect_equal((other.count, other.errors, other.was_late, other.irq),
+                     (plain.count, plain.errors, plain.was_late, plain.irq), f"write {action} during a wait")
+    cycles = (plain.idle(3 * P33, True, until=late_bit), other.idle(3 * P33, True, until=late_bit))
+    expect_equal(cycles[1], cycles[0], "GAP_LATE at the same cycle")
+    return other
+
+
+def check_timeout_hold():
+    regs = twin_runs((model.A_CTRL, 2))
+    expect(regs.hold_req and late_bit(regs), "GAP_LATE set under the hold")
+
+
+def check_timeout_channels():
+    twin_runs((model.A_CHANNELS, 8), hold_grant=True)
+
+
+def check_timeout_flush():
+    regs = wait_with_count(2, 3)
+    regs.clock(True, write=(model.A_CTRL, 2))
+    regs.clock(True, write=(model.A_CTRL, 6))
+    expect(not regs.flush, "flush without the grant")
+    regs.clock(True, write=(model.A_CTRL, 6), hold_grant=True)
+    expect(regs.flush, "flush pulse in cycle w + 1")
+    regs.clock(True)
+    expect_equal((regs.count, regs.was_late), (3, True), "GAP_WAIT still high in cycle w + 1")
+    regs.clock(False)
+    expect_equal((regs.count, regs.was_late), (0, False), "count and late register after GAP_WAIT falls")
+    expect(late_bit(regs), "GAP_LATE kept by the flush")
+
+
+def check_timeout_core_reset():
+    regs = wait_with_count(2, 3)
+    regs.clock(True, write=(model.A_SAMPLE_CYCLES, 33))
+    regs.core_reset()
+    expect_equal((regs.limit, regs.count, regs.was_late, regs.errors, regs.irq_enable, regs.irq),
+                 (0, 0, False, 0, 0, False), "registers after a core reset")
+    expect_equal(regs.cycles_to_epoch(), model.EPOCH_PERIODS * 32, "epoch timer restarted")
+    expect_equal(regs.idle(2 * model.EPOCH_PERIODS * 32, True, until=lambda r: r.count == 1),
+                 model.EPOCH_PERIODS * 32 + 1, "first count at the first pulse after the reset")
+    regs.idle(3 * P33, True)
+    expect(not late_bit(regs), "no timeout after the reset until LIMIT is written")
+
+    # start-up sequence, then a record that never arrives
+    regs.core_reset()
+    for write in ((model.A_SAMPLE_CYCLES, 33), (model.A_GAP_TIMEOUT, 2), (model.A_IRQ_ENABLE, 1 << 14)):
+        regs.clock(write=write)
+    rise_at(regs, 0)
+    expect_equal(cycles_to_late(regs, 3 * P33), P33 + 2, "lost record after the start-up sequence")
+    regs.clock(True)
+    expect(regs.irq, "irq after the start-up sequence")
+
+
+def check_timeout_port_reset():
+    regs = wait_with_count(2, 1)
+    other = model.CoreRegisters()
+    other.__dict__.update(regs.__dict__)
+    regs.port_reset()
+    expect_equal(regs.__dict__, other.__dict__, "registers through a port reset")
+    expect_equal(cycles_to_late(regs, 2 * P33), cycles_to_late(other, 2 * P33), "count through a port reset")
+
+    # a write that reached the core before the port reset, and one that did not
+    for performed in (True, False):
+        regs = wait_with_count(0, 3)
+        if performed:
+            regs.clock(True, write=(model.A_GAP_TIMEOUT, 2))
+        regs.port_reset()
+        regs.clock(True)
+        value = regs.read(model.A_GAP_TIMEOUT)
+        expect_equal(value, 2 if performed else 0, "GAP_TIMEOUT read back after the port reset")
+        regs.clock(True)
+        expect_equal(late_bit(regs), value != 0, "GAP_LATE follows the value read back")
+
+
+def check_timeout_first_transfer():
+    regs = wait_with_count(2, 3)
+    regs.core_reset()
+    regs.clock(write=(model.A_GAP_TIMEOUT, 0x5A))
+    expect_equal(regs.read(model.A_GAP_TIMEOUT), 0x5A, "first write after the core reset")
+    regs.port_reset()
+    regs.clock(write=(model.A_GAP_TIMEOUT, 0xA5))
+    expect_equal(regs.read(model.A_GAP_TIMEOUT), 0xA5, "first write after the port reset")
+
+
+def check_timeout_read_values():
+    regs = model.CoreRegisters()
+    expect_equal([regs.read(a) for a in (model.A_ID, model.A_ERRORS, model.A_IRQ_ENABLE, model.A_GAP_TIMEOUT)],
+                 [0x6BB00104, 0, 0, 0], "reset values")
+    regs.clock(write=(model.A_IRQ_ENABLE, 1 << 14))
+    expect_equal(regs.read(model.A_IRQ_ENABLE), 1 << 14, "IRQ_ENABLE bit 14 read back")
+    regs.clock(write=(model.A_IRQ_ENABLE, MASK32))
+    expect_equal(regs.read(model.A_IRQ_ENABLE), 0x7F01, "IRQ_ENABLE bits 0 and 14:8")
+    regs.clock(write=(model.A_GAP_TIMEOUT, 0xFFFFFF12))
+    expect_equal(regs.read(model.A_GAP_TIMEOUT), 0x12, "GAP_TIMEOUT bits 7:0")
+    regs.clock(causes=MASK32)
+    expect_equal(regs.read(model.A_ERRORS), 0x3F, "causes reach bits 5:0 only")
+    regs.clock(write=(model.A_ERRORS, MASK32))
+    expect_equal(regs.read(model.A_ERRORS), 0, "ERRORS cleared")
+    expect_equal([regs.read(a) for a in (0x00F, 0x00E + 0x100)], [0, 0], "unmapped addresses")
+
+
 CHECKS = (
     check_ca_codes, check_tables, check_lane, check_memories, check_extrapolation_short,
     check_vector_files, scenario_basic, scenario_overrun, scenario_range, scenario_wrap, scenario_arm,
     scenario_gap_errors, scenario_flush, scenario_dump_stall, scenario_hold_write, scenario_end_under_hold,
-    scenario_stop_and_limits, scenario_dump_pointer,
+    scenario_stop_and_limits, scenario_dump_pointer, check_timeout_idle, check_timeout_first_setting,
+    check_timeout_short_wait, check_timeout_irq, check_timeout_limit_one, check_timeout_saturation,
+    check_timeout_rise_within_epoch, check_timeout_limit_at_or_below, check_timeout_limit_above,
+    check_timeout_limit_zero, check_timeout_limit_while_late, check_timeout_limit_on_pulse,
+    check_timeout_limit_as_wait_falls, check_timeout_cleared_during_wait, check_timeout_cleared_as_late,
+    check_timeout_hold, check_timeout_channels, check_timeout_flush, check_timeout_core_reset,
+    check_timeout_port_reset, check_timeout_first_transfer, check_timeout_read_values,
 )
 
 
