--- a/tb/gbb_tb.sv
+++ b/tb/gbb_tb.sv
@@ -381,6 +381,135 @@
   int reader_passes = 0;
   int reader_limit = -1;
 
+  // gap wait timeout
+  localparam bit [11:0] GAP_TIMEOUT = 12'h00E;
+  localparam int ERR_GAP_LATE = 6;
+  localparam int IRQ_GAP_LATE = 14;
+
+  // port cycles counted by falling edges of reg_clk
+  function automatic longint port_edge_now();
+    return longint'($floor($realtime / 20.0));
+  endfunction
+
+  longint port_busy_edge = 0;
+  longint port_reset_edge = 0;
+
+  always @(negedge monitor_reg_clk) begin
+    if (reg_req === 1'b1 || reg_ack === 1'b1)
+      port_busy_edge = port_edge_now();
+    if (rst_n !== 1'b1 || reg_rst_n !== 1'b1)
+      port_reset_edge = port_edge_now();
+  end
+
+  // irq edges in core cycles
+  longint irq_rises[$];
+  longint irq_edges = 0;
+  longint irq_edge_cycle = -1;
+  logic irq_seen = 0;
+
+  // reference of the wait count, GAP_LATE and irq, stepped every core cycle
+  typedef struct {
+    longint at;
+    int kind;
+    int value;
+  } timeout_event_t;
+
+  localparam int EVENT_WAIT = 0;
+  localparam int EVENT_LIMIT = 1;
+  localparam int EVENT_CLEAR = 2;
+  localparam int EVENT_ENABLE = 3;
+
+  // wait level 2 is a wait whose first cycle is not known, so no epoch pulse may pass during it
+  timeout_event_t timeout_events[$];
+  bit timeout_on = 0;
+  int wait_level = 0;
+  int wait_count = 0;
+  int limit_value = 0;
+  bit late_before = 0;
+  bit late_bit = 0;
+  bit late_enable = 0;
+  bit irq_expected = 0;
+  int timeout_mismatches = 0;
+  longint late_sets[$];
+  longint late_bit_changes[$];
+
+  function automatic void timeout_mismatch(string what);
+    timeout_mismatches++;
+    if (timeout_mismatches <= 20)
+      fail(what);
+    else
+      failures++;
+  endfunction
+
+  function automatic void timeout_step();
+    bit late;
+    bit clear = 0;
+    bit bit_next;
+    int limit_next = limit_value;
+    bit enable_next = late_enable;
+    for (int k = 0; k < timeout_events.size(); k++) begin
+      if (timeout_events[k].at < cycle)
+        fail($sformatf("bench: reference event for cycle %0d missed", timeout_events[k].at));
+      if (timeout_events[k].at <= cycle) begin
+        case (timeout_events[k].kind)
+          EVENT_WAIT: wait_level = timeout_events[k].value;
+          EVENT_LIMIT: limit_next = timeout_events[k].value;
+          EVENT_CLEAR: clear = 1;
+          default: enable_next = timeout_events[k].value != 0;
+        endcase
+        timeout_events.delete(k);
+        k--;
+      end
+    end
+
+    if (irq !== irq_expected)
+      timeout_mismatch($sformatf("irq is %b in cycle %0d, expected %b (GAP_LATE %b, IRQ_ENABLE bit 14 %b, wait count %0d, LIMIT %0d)",
+                                 irq, cycle, irq_expected, late_bit, late_enable, wait_count, limit_value));
+    if (wait_level == 2 && epoch === 1'b1)
+      fail($sformatf("bench: epoch pulse in cycle %0d while the start of a wait is not known", cycle));
+
+    // the set wins over a clearing write in the same cycle
+    late = wait_level == 1 && limit_value != 0 && wait_count >= limit_value;
+    bit_next = (late && !late_before) || (late_bit && !clear);
+    if (bit_next && !late_bit)
+      late_sets.push_back(cycle + 1);
+    if (bit_next != late_bit)
+      late_bit_changes.push_back(cycle + 1);
+    irq_expected = late_bit && late_enable;
+    if (wait_level != 1)
+      wait_count = 0;
+    else if (epoch === 1'b1 && wait_count < 255)
+      wait_count++;
+    late_before = late;
+    late_bit = bit_next;
+    limit_value = limit_next;
+    late_enable = enable_next;
+  endfunction
+
+  // GAP_LATE of the reference over cycles first to last: 0 or 1, or 2 if it changed
+  function automatic int late_bit_over(longint first, longint last);
+    int changes = 0;
+    foreach (late_bit_changes[k]) begin
+      if (late_bit_changes[k] > first && late_bit_changes[k] <= last)
+        return 2;
+      if (late_bit_changes[k] <= first)
+        changes++;
+    end
+    return changes % 2;
+  endfunction
+
+  always @(negedge monitor_clk) begin
+    if (timeout_on && irq === 1'b1 && irq_seen !== 1'b1)
+      irq_rises.push_back(cycle);
+    if (irq !== irq_seen) begin
+      irq_edges++;
+      irq_edge_cycle = cycle;
+    end
+    irq_seen = irq;
+    if (timeout_on)
+      timeout_step();
+  end
+
   class bench;
 
     task automatic port_take();
@@ -2086,6 +2215,1020 @@
       irq_expect(0, "after GAP_STALE was cleared");
     endtask
 
+    // gap wait timeout
+    window_c pending[$];
+    longint extrapolator_free = 0;
+    int extrapolation_cycles = 1200;
+
+    // a transfer started on a falling edge of reg_clk after eight idle port cycles takes effect in a core cycle
+    // set by the phase of that edge against clk, which repeats every phase_edges port cycles (741 at 7.41 ns),
+    // so each phase is measured once
+    int phase_edges = 0;
+    longint phase_cycles = 0;
+    longint landing_edge[];
+    longint landing_cycle[];
+
+    function automatic longint landing(longint slot);
+      int j;
+      if (phase_edges == 0)
+        return -1;
+      j = int'(slot % phase_edges);
+      if (landing_edge[j] < 0)
+        return -1;
+      return landing_cycle[j] + phase_cycles * ((slot - landing_edge[j]) / phase_edges);
+    endfunction
+
+    function automatic longint earliest_edge();
+      longint slot = port_edge_now() + 2;
+      if (slot < port_busy_edge + 9)
+        slot = port_busy_edge + 9;
+      if (slot < port_reset_edge + 20)
+        slot = port_reset_edge + 20;
+      return slot;
+    endfunction
+
+    // first port cycle from which a transfer lands in cycle target, or -1
+    function automatic longint reach(longint target);
+      longint slot = earliest_edge();
+      if (landing(slot) < 0)
+        return -1;
+      while (landing(slot + phase_edges) < target)
+        slot += phase_edges;
+      for (; landing(slot) <= target; slot++)
+        if (landing(slot) == target)
+          return slot;
+      return -1;
+    endfunction
+
+    task automatic transfer_at(longint slot, bit write, bit [11:0] addr, bit [31:0] data,
+                               output bit [31:0] rdata, output longint first, output longint last);
+      port_take();
+      if (port_edge_now() >= slot)
+        fail($sformatf("bench: port cycle %0d passed before its transfer to 0x%03h", slot, addr));
+      while (port_edge_now() < slot)
+        @(negedge reg_clk);
+      first = cycle;
+      reg_req = 1;
+      reg_we = write;
+      reg_addr = addr;
+      reg_wdata = data;
+      do
+        @(negedge reg_clk);
+      while (reg_ack !== 1'b1 && port_edge_now() < slot + 40);
+      last = cycle;
+      rdata = reg_rdata;
+      if (reg_ack !== 1'b1)
+        fail($sformatf("no acknowledge at 0x%03h", addr));
+      @(negedge reg_clk);
+      reg_req = 0;
+      reg_we = 0;
+      port_lock = 0;
+    endtask
+
+    function automatic void schedule(longint at, int kind, int value);
+      timeout_event_t change;
+      if (at <= cycle)
+        fail($sformatf("bench: reference event for cycle %0d scheduled in cycle %0d", at, cycle));
+      change.at = at;
+      change.kind = kind;
+      change.value = value;
+      timeout_events.push_back(change);
+    endfunction
+
+    // timed writes, which the reference takes from their landing cycle
+    task automatic write_at(longint slot, bit [11:0] addr, bit [31:0] data, output longint land);
+      bit [31:0] unused;
+      longint first;
+      longint last;
+      land = landing(slot);
+      if (land < 0) begin
+        fail($sformatf("bench: no landing cycle known for port cycle %0d", slot));
+        return;
+      end
+      if (addr == GAP_TIMEOUT)
+        schedule(land, EVENT_LIMIT, int'(data[7:0]));
+      if (addr == ERRORS && data[ERR_GAP_LATE])
+        schedule(land, EVENT_CLEAR, 1);
+      if (addr == IRQ_ENABLE)
+        schedule(land, EVENT_ENABLE, int'(data[IRQ_GAP_LATE]));
+      if (addr == CTRL && data[2])
+        schedule(land + 2, EVENT_WAIT, 0);
+      transfer_at(slot, 1, addr, data, unused, first, last);
+      if (land < first || land > last)
+        fail($sformatf("bench: write of 0x%03h placed in cycle %0d, outside its transfer (%0d to %0d)", addr, land, first, last));
+    endtask
+
+    task automatic write_soon(bit [11:0] addr, bit [31:0] data, output longint land);
+      write_at(earliest_edge(), addr, data, land);
+    endtask
+
+    task automatic write_on(longint target, bit [11:0] addr, bit [31:0] data);
+      longint slot = reach(target);
+      longint land;
+      if (slot < 0) begin
+        fail($sformatf("bench: no port cycle lands a write in cycle %0d", target));
+        return;
+      end
+      write_at(slot, addr, data, land);
+    endtask
+
+    task automatic write_within(longint low, longint high, bit [11:0] addr, bit [31:0] data, output longint land);
+      longint slot = earliest_edge();
+      while (landing(slot) >= 0 && landing(slot) < low)
+        slot++;
+      if (landing(slot) < 0 || landing(slot) > high) begin
+        fail($sformatf("bench: no port cycle lands a write in cycles %0d to %0d", low, high));
+        return;
+      end
+      write_at(slot, addr, data, land);
+    endtask
+
+    task automatic read_soon(bit [11:0] addr, output bit [31:0] data, output longint first, output longint last);
+      transfer_at(earliest_edge(), 0, addr, 0, data, first, last);
+    endtask
+
+    // a read started on the same port cycle as a write is taken to land in the same core cycle
+    task automatic read_at(longint slot, bit [11:0] addr, output bit [31:0] data, output longint land);
+      longint first;
+      longint last;
+      land = landing(slot);
+      if (land < 0)
+        fail($sformatf("bench: no landing cycle known for port cycle %0d", slot));
+      transfer_at(slot, 0, addr, 0, data, first, last);
+    endtask
+
+    // phase table, from IRQ_ENABLE writes that move irq two cycles after their own cycle
+    task automatic transfers_calibrate();
+      longint period_ps = longint'(period_ns * 1000.0);
+      longint a = 20000;
+      longint b = period_ps;
+      longint slot;
+      longint base;
+      int measured = 0;
+      bit enabled = 0;
+      while (b != 0) begin
+        longint rest = a % b;
+        a = b;
+        b = rest;
+      end
+      phase_edges = int'(period_ps / a);
+      phase_cycles = 20000 / a;
+      if (phase_edges > 1000) begin
+        fail($sformatf("timed transfers need a clock whose phase against reg_clk repeats within 1,000 port cycles, not %0d",
+                       phase_edges));
+        phase_edges = 0;
+        return;
+      end
+      landing_edge = new[phase_edges];
+      landing_cycle = new[phase_edges];
+      foreach (landing_edge[j])
+        landing_edge[j] = -1;
+
+      // ACCESS pending is the only source of irq
+      reg_write(STATE_COMMAND, 1);
+      slot = earliest_edge();
+      base = slot;
+      while (measured < phase_edges) begin
+        bit [31:0] unused;
+        longint first;
+        longint last;
+        longint edges_before = irq_edges;
+        longint land;
+        int j = int'(slot % phase_edges);
+        if (slot < earliest_edge()) begin
+          slot += 25;
+          continue;
+        end
+        enabled = !enabled;
+        transfer_at(slot, 1, IRQ_ENABLE, enabled ? 32'h1 << (8 + ERR_ACCESS) : 32'h0, unused, first, last);
+        core_cycles(3);
+        if (irq_edges != edges_before + 1) begin
+          fail($sformatf("irq moved %0d times after an IRQ_ENABLE write, expected once", irq_edges - edges_before));
+          phase_edges = 0;
+          return;
+        end
+        land = irq_edge_cycle - 2;
+        if (landing_edge[j] < 0) begin
+          landing_edge[j] = slot;
+          landing_cycle[j] = land;
+          measured++;
+        end else if (landing(slot) != land) begin
+          fail($sformatf("a write from port cycle %0d took effect in core cycle %0d, one of the same phase in %0d",
+                         slot, land, landing(slot)));
+        end
+        slot += 25;
+      end
+      for (longint k = base; k < base + phase_edges; k++)
+        if (landing(k + 1) < landing(k))
+          fail($sformatf("a write from port cycle %0d takes effect in core cycle %0d, before one from the cycle before (%0d)",
+                         k + 1, landing(k + 1), landing(k)));
+      if (enabled)
+        reg_write(IRQ_ENABLE, 0);
+      errors_expect(32'h1 << ERR_ACCESS);
+    endtask
+
+    task automatic timeout_start();
+      timeout_events.delete();
+      late_bit_changes.delete();
+      wait_level = 0;
+      wait_count = 0;
+      limit_value = 0;
+      late_before = 0;
+      late_bit = 0;
+      late_enable = 0;
+      irq_expected = 0;
+      timeout_on = 1;
+    endtask
+
+    function automatic longint pulse_after(longint from);
+      longint period = epoch_length(sample_cycles);
+      if (last_epoch < 0 || last_epoch < sample_cycles_since) begin
+        fail("bench: epoch pulses are not regular yet");
+        return from;
+      end
+      if (from <= last_epoch)
+        return last_epoch;
+      return last_epoch + ((from - last_epoch + period - 1) / period) * period;
+    endfunction
+
+    // first pulse from cycle from on whose cycle plus offset a write can land in
+    function automatic longint reachable_pulse(longint from, int offset);
+      longint pulse = pulse_after(from);
+      for (int k = 0; k < 60; k++) begin
+        if (reach(pulse + offset) >= 0)
+          return pulse;
+        pulse += epoch_length(sample_cycles);
+      end
+      fail("bench: no pulse found that a write can reach");
+      return pulse;
+    endfunction
+
+    // the count in cycle at, the wait going on until then
+    task automatic count_entering(longint at, output int value);
+      @(negedge clk);
+      #2ps;
+      value = wait_count;
+      for (longint pulse = pulse_after(cycle + 1); pulse < at; pulse += epoch_length(sample_cycles))
+        value++;
+      if (value > 255)
+        value = 255;
+    endtask
+
+    task automatic record_at(window_c w, int gap, longint at);
+      int transfers_before;
+      if (cycle >= at) begin
+        fail($sformatf("bench: record due in cycle %0d offered in cycle %0d", at, cycle));
+        return;
+      end
+      while (cycle < at)
+        @(negedge clk);
+      if (gap_ready !== 1'b1)
+        fail($sformatf("gap_ready is low in cycle %0d", cycle));
+      transfers_before = gap_transfers;
+      gap_data = {8'(w.seq), 24'(gap)};
+      gap_valid = 1;
+      @(negedge clk);
+      gap_valid = 0;
+      if (gap_transfers != transfers_before + 1)
+        fail($sformatf("record of window %0d not taken in cycle %0d", w.seq, at));
+    endtask
+
+    // GAP_WAIT after a record taken in cycle t, as measured by wait_edges_calibrate
+    int wait_fall_delay = 1;
+    int wait_next_delay = 2;
+
+    // with no channels the window behind is replayed at once, but while an extrapolation runs its wait starts in
+    // a cycle that is not predicted
+    task automatic record_take(longint at, int gap = 1);
+      window_c w = pending.pop_front();
+      schedule(at + wait_fall_delay, EVENT_WAIT, 0);
+      if (pending.size() > 0) begin
+        if (at >= extrapolator_free)
+          schedule(at + wait_next_delay, EVENT_WAIT, 1);
+        else
+          schedule(at + wait_fall_delay, EVENT_WAIT, 2);
+      end
+      extrapolator_free = ((at > extrapolator_free) ? at : extrapolator_free) + extrapolation_cycles;
+      w.gap_known = 1;
+      w.gap_length = gap;
+      record_at(w, gap, at);
+    endtask
+
+    // a record of a later window, discarded with GAP_ORDER
+    task automatic record_stray(window_c w);
+      record_at(w, 1, cycle + 2);
+    endtask
+
+    task automatic wait_confirm();
+      bit [31:0] data;
+      longint first;
+      longint last;
+      longint limit = cycle + 20000;
+      do begin
+        read_soon(STATUS, data, first, last);
+        if (cycle > limit) begin
+          fail("GAP_WAIT did not rise");
+          return;
+        end
+      end while (!data[ST_GAP_WAIT]);
+      schedule(cycle + 1, EVENT_WAIT, 1);
+    endtask
+
+    task automatic window_fresh(output longint last_sample);
+      window_c w = new_window(16, 1);
+      if (pending.size() != 0)
+        fail("bench: a window is already waiting");
+      schedule(cycle + 1, EVENT_WAIT, 2);
+      fe_send(w.samples, w.total, 1, 1);
+      last_sample = cycle - 1;
+      fe_idle_window_samples(2, 1);
+      pending.push_back(w);
+      wait_confirm();
+    endtask
+
+    task automatic window_behind();
+      window_c w = new_window(16, 1);
+      send_window(w);
+      pending.push_back(w);
+    endtask
+
+    task automatic queue_fill();
+      while (pending.size() < 3)
+        window_behind();
+    endtask
+
+    function automatic bit irq_rose(longint at);
+      foreach (irq_rises[k])
+        if (irq_rises[k] == at)
+          return 1;
+      return 0;
+    endfunction
+
+    function automatic string irq_rises_near(longint at);
+      string text = "";
+      foreach (irq_rises[k])
+        if (irq_rises[k] > at - 3 * epoch_length(sample_cycles) && irq_rises[k] < at + 3 * epoch_length(sample_cycles))
+          text = {text, $sformatf(" %0d", irq_rises[k])};
+      return (text == "") ? " none" : text;
+    endfunction
+
+    // GAP_LATE reads 1 from cycle from, and irq from the next cycle
+    task automatic late_expect(longint from, string what);
+      bit predicted = 0;
+      while (cycle <= from + 2)
+        @(negedge clk);
+      foreach (late_sets[k])
+        if (late_sets[k] == from)
+          predicted = 1;
+      if (!predicted)
+        fail($sformatf("bench: %s: the reference does not set GAP_LATE in cycle %0d", what, from));
+      if (!irq_rose(from + 1))
+        fail($sformatf("%s: GAP_LATE expected from cycle %0d and irq from %0d; irq rose in cycles%s",
+                       what, from, from + 1, irq_rises_near(from)));
+    endtask
+
+    task automatic late_absent(longint first, longint last, string what);
+      while (cycle <= last + 2)
+        @(negedge clk);
+      foreach (late_sets[k])
+        if (late_sets[k] >= first && late_sets[k] <= last)
+          fail($sformatf("bench: %s: the reference sets GAP_LATE in cycle %0d", what, late_sets[k]));
+      foreach (irq_rises[k])
+        if (irq_rises[k] > first && irq_rises[k] <= last + 1)
+          fail($sformatf("%s: no GAP_LATE expected from cycle %0d to %0d, but irq rose in cycle %0d", what, first, last, irq_rises[k]));
+    endtask
+
+    task automatic late_clear();
+      longint land;
+      write_soon(ERRORS, 32'h1 << ERR_GAP_LATE, land);
+    endtask
+
+    task automatic limit_write(int value, output longint land);
+      write_soon(GAP_TIMEOUT, value, land);
+    endtask
+
+    // ERRORS bit 6 against the reference over the transfer, the other bits as given
+    task automatic errors_check(bit [31:0] others, string what);
+      bit [31:0] data;
+      longint first;
+      longint last;
+      int expected;
+      read_soon(ERRORS, data, first, last);
+      expected = late_bit_over(first, last);
+      if (expected != 2 && data[ERR_GAP_LATE] != expected[0])
+        fail($sformatf("%s: ERRORS reads %02h in cycles %0d to %0d, GAP_LATE expected %0d", what, data, first, last, expected));
+      if ((data & ~(32'h1 << ERR_GAP_LATE)) != others)
+        fail($sformatf("%s: ERRORS reads %02h, expected %02h besides GAP_LATE", what, data, others));
+    endtask
+
+    // the next wait, after the record of this one is taken in cycle t, with LIMIT written between the two
+    task automatic wait_next(longint t, int limit);
+      longint land;
+      limit_write(0, land);
+      late_clear();
+      fork
+        record_take(t);
+        write_within(t + wait_fall_delay - 1, t + wait_next_delay - 1, GAP_TIMEOUT, limit, land);
+      join
+      queue_fill();
+    endtask
+
+    // LIMIT one above the count at the next pulse, which then sets GAP_LATE
+    task automatic limit_next_pulse(output longint pulse);
+      int value;
+      longint land;
+      pulse = pulse_after(cycle + 1);
+      if (pulse < cycle + 400) begin
+        wait_epochs(1);
+        pulse = pulse_after(cycle + 1);
+      end
+      count_entering(pulse, value);
+      limit_write(value + 1, land);
+      if (land >= pulse)
+        fail("bench: LIMIT written after the pulse it was meant for");
+    endtask
+
+    task automatic limit_from_count(int offset, output longint land);
+      int value;
+      count_entering(cycle + 1, value);
+      while (value + offset < 1) begin
+        wait_epochs(1);
+        count_entering(cycle + 1, value);
+      end
+      limit_write(value + offset, land);
+    endtask
+
+    task automatic limit_at_count(output longint land);
+      limit_from_count(0, land);
+    endtask
+
+    task automatic timeout_discovery();
+      bit [31:0] data;
+      bit found = 1;
+      reg_expect(GAP_TIMEOUT, 0);
+      reg_expect(ERRORS, 0);
+      reg_expect(IRQ_ENABLE, 0);
+      reg_write(IRQ_ENABLE, 32'h1 << IRQ_GAP_LATE);
+      reg_read(IRQ_ENABLE, data);
+      if (data !== 32'h1 << IRQ_GAP_LATE) begin
+        fail($sformatf("IRQ_ENABLE reads %h after a write of bit 14", data));
+        found = 0;
+      end
+      reg_write(GAP_TIMEOUT, 32'hFFFF_FF5A);
+      reg_read(GAP_TIMEOUT, data);
+      if (data !== 32'h0000_005A) begin
+        fail($sformatf("GAP_TIMEOUT reads %h after a write of FFFFFF5A", data));
+        found = 0;
+      end
+      if (!found) begin
+        fail("GAP_TIMEOUT and IRQ_ENABLE bit 14 read back as in the other revisions");
+        finish_run();
+      end
+      reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
+      reg_expect(IRQ_ENABLE, 32'h0000_7F01);
+      reg_write(GAP_TIMEOUT, 1);
+      reg_expect(GAP_TIMEOUT, 1);
+      reg_write(GAP_TIMEOUT, 32'h0000_01FF);
+      reg_expect(GAP_TIMEOUT, 32'h0000_00FF);
+      reg_expect(ERRORS, 0);
+      reg_write(IRQ_ENABLE, 32'hFFFF_BFFF);
+      reg_expect(IRQ_ENABLE, 32'h0000_3F01);
+      reg_write(IRQ_ENABLE, 0);
+      reg_write(GAP_TIMEOUT, 0);
+      reg_expect(IRQ_ENABLE, 0);
+      reg_expect(GAP_TIMEOUT, 0);
+      reg_expect(ID, 32'h6BB0_0100 | lanes);
+      if (irq !== 1'b0)
+        fail("irq high with no error pending");
+    endtask
+
+    // GAP_WAIT in cycles t to t + 12 around a record taken in cycle t, with the extrapolator idle
+    task automatic wait_edges_calibrate();
+      bit seen [13];
+      longint last_sample;
+      longint land;
+      bit [31:0] data;
+      int fall = -1;
+      int next = -1;
+      timeout_on = 0;
+      window_fresh(last_sample);
+      queue_fill();
+      for (int offset = 0; offset <= 12; offset++) begin
+        longint slot = earliest_edge() + 40;
+        longint take;
+        while (landing(slot) - offset < extrapolator_free)
+          slot++;
+        take = landing(slot) - offset;
+        fork
+          record_take(take);
+          read_at(slot, STATUS, data, land);
+        join
+        seen[offset] = data[ST_GAP_WAIT];
+        queue_fill();
+      end
+      for (int offset = 0; offset <= 12; offset++) begin
+        if (fall < 0 && !seen[offset])
+          fall = offset;
+        if (fall >= 0 && next < 0 && seen[offset])
+          next = offset;
+      end
+      if (fall < 1 || next < 0) begin
+        fail($sformatf("GAP_WAIT in the 13 cycles from a record's cycle reads %p, with a window behind", seen));
+        finish_run();
+      end
+      for (int offset = 0; offset <= 12; offset++)
+        if (seen[offset] != (offset < fall || offset >= next))
+          fail($sformatf("GAP_WAIT in the 13 cycles from a record's cycle reads %p, with a window behind", seen));
+      wait_fall_delay = fall;
+      wait_next_delay = next;
+      $display("gap timeout: GAP_WAIT low from %0d and high again from %0d cycles after a record's cycle", fall, next);
+
+      // the extrapolation must end well before extrapolation_cycles
+      begin
+        longint started = extrapolator_free - extrapolation_cycles;
+        do
+          reg_read(STATUS, data);
+        while (data[ST_EXTRAP_BUSY] && cycle < started + 2 * extrapolation_cycles);
+        if (cycle - started > extrapolation_cycles - 100)
+          fail($sformatf("an extrapolation ran until about %0d cycles after its record", cycle - started));
+      end
+
+      // the queue is emptied, so that the reference starts with no wait
+      while (pending.size() > 0) begin
+        longint take = cycle + 20;
+        if (take < extrapolator_free)
+          take = extrapolator_free;
+        record_take(take);
+      end
+      while (cycle < extrapolator_free)
+        @(negedge clk);
+      reg_expect(STATUS, 0, (32'h1 << ST_GAP_WAIT) | (32'h1 << ST_EXTRAP_BUSY));
+    endtask
+
+    // records within D = 1 ms of a window's last sample, at 33 cycles a sample
+    task automatic deadline_records();
+      longint last_sample;
+      longint pulse_before;
+      longint period;
+      longint land;
+      if (sample_cycles != 33)
+        set_sample_cycles(33);
+      wait_epochs(1);
+      period = epoch_length(sample_cycles);
+
+      limit_write(3, land);
+      window_fresh(last_sample);
+      record_take(last_sample + period);
+      late_absent(last_sample, last_sample + period + 1, "LIMIT 3 and the record 1 ms after the last sample");
+
+      limit_write(2, land);
+      window_fresh(last_sample);
+      record_take(last_sample + period);
+      late_absent(last_sample, last_sample + period + 1, "LIMIT 2 and the record 1 ms after the last sample");
+
+      window_fresh(last_sample);
+      pulse_before = last_epoch;
+      if (pulse_before >= last_sample)
+        fail("bench: window sent across an epoch pulse");
+      record_take(last_sample + 2 * period);
+      late_expect(pulse_before + 2 * period + 2, "LIMIT 2 and the record 2 ms after the last sample");
+      late_clear();
+    endtask
+
+    // waits that start 0, 1 and P - 1 cycles after a pulse, the earliest and latest GAP_LATE for each LIMIT
+    task automatic rise_offsets(int limits[]);
+      longint period = epoch_length(sample_cycles);
+      longint last_sample;
+      longint land;
+      limit_write(0, land);
+      if (pending.size() == 0)
+        window_fresh(last_sample);
+      queue_fill();
+      foreach (limits[n])
+        for (int k = 0; k < 3; k++) begin
+          longint offset = (k == 0) ? 0 : (k == 1) ? 1 : period - 1;
+          longint start = (cycle + 400 > extrapolator_free) ? cycle + 400 : extrapolator_free;
+          longint pulse = pulse_after(start + wait_next_delay);
+          longint rise = pulse + offset;
+          longint from = rise + (limits[n] - 1) * period + 2 + ((offset == 0) ? 0 : period - offset);
+          if (from < rise + (limits[n] - 1) * period + 2 || from > rise + limits[n] * period + 1)
+            fail("bench: expected cycle outside (LIMIT - 1)P + 2 to LIMIT P + 1 from the rise");
+          wait_next(rise - wait_next_delay, limits[n]);
+          late_expect(from, $sformatf("LIMIT %0d, wait from cycle %0d, %0d cycles after a pulse, P = %0d",
+                                      limits[n], rise, offset, period));
+        end
+    endtask
+
+    // the shortest waits that set GAP_LATE, (LIMIT - 1)P + 2 cycles, against one cycle less
+    task automatic shortest_waits();
+      longint period = epoch_length(sample_cycles);
+      longint land;
+      for (int k = 0; k < 2; k++) begin
+        longint start = (cycle + 400 > extrapolator_free) ? cycle + 400 : extrapolator_free;
+        longint rise = pulse_after(start + wait_next_delay);
+        wait_next(rise - wait_next_delay, 2);
+        record_take(rise + period + 1 + k - wait_fall_delay);
+        if (k == 0)
+          late_absent(rise, rise + period + 3, "LIMIT 2 and a wait of P + 1 cycles from a pulse");
+        else
+          late_expect(rise + period + 2, "LIMIT 2 and a wait of P + 2 cycles from a pulse");
+        queue_fill();
+      end
+
+      // LIMIT 1 and a record taken in the first or second cycle of the wait
+      for (int k = 0; k < 2; k++) begin
+        longint start = (cycle + 400 > extrapolator_free) ? cycle + 400 : extrapolator_free;
+        longint rise = pulse_after(start + wait_next_delay);
+        int length = wait_fall_delay + k;
+        limit_write(0, land);
+        late_clear();
+        fork
+          begin
+            record_take(rise - wait_next_delay);
+            record_take(rise + k);
+          end
+          write_within(rise - wait_next_delay + wait_fall_delay - 1, rise - 1, GAP_TIMEOUT, 1, land);
+        join
+        if (length < 2)
+          late_absent(rise, rise + 10, $sformatf("LIMIT 1 and a wait of %0d cycle from a pulse", length));
+        else
+          late_expect(rise + 2, $sformatf("LIMIT 1 and a wait of %0d cycles from a pulse", length));
+        wait_confirm();
+        queue_fill();
+      end
+    endtask
+
+    // a wait that ends, and a new one that starts, between two pulses
+    task automatic restart_in_epoch();
+      longint period = epoch_length(sample_cycles);
+      longint land;
+      longint pulse;
+      longint take;
+      limit_write(0, land);
+      late_clear();
+      wait_epochs(2);
+      limit_write(2, land);
+      late_expect(land + 2, "LIMIT 2 written at a count of 2 or more");
+      late_clear();
+      pulse = pulse_after(((cycle + 400 > extrapolator_free) ? cycle + 400 : extrapolator_free) + period / 2);
+      take = pulse - period / 2;
+      record_take(take);
+      queue_fill();
+      late_absent(take, pulse + period + 1, "a wait that started within the epoch of the last one's end, before its second pulse");
+      late_expect(pulse + period + 2, "a wait that started within the epoch of the last one's end, at its second pulse");
+      late_clear();
+    endtask
+
+    // LIMIT written during one wait
+    task automatic limit_writes();
+      longint land;
+      longint pulse;
+      int value;
+      limit_write(0, land);
+      late_clear();
+      wait_epochs(3);
+
+      limit_from_count(-1, land);
+      late_expect(land + 2, "LIMIT written below the count");
+      late_clear();
+      wait_epochs(1);
+      late_absent(land + 3, cycle, "GAP_LATE cleared while the same wait goes on");
+      limit_write(1, land);
+      late_absent(land, land + 10, "LIMIT written while the wait is already late");
+      count_entering(cycle + 1, value);
+      limit_write(value + 3, land);
+      limit_at_count(land);
+      late_expect(land + 2, "LIMIT written above the count, then at it");
+
+      late_clear();
+      limit_write(0, land);
+      wait_epochs(1);
+      limit_at_count(land);
+      late_expect(land + 2, "LIMIT written to 0, then at the count, which went on");
+
+      late_clear();
+      limit_next_pulse(pulse);
+      late_expect(pulse + 2, "LIMIT written above the count, reached at the next pulse");
+
+      // only bit 14 carries GAP_LATE to irq
+      write_soon(IRQ_ENABLE, 32'h0000_3F01, land);
+      late_absent(land, land + 10, "bits 13:8 and 0 enabled");
+      write_soon(IRQ_ENABLE, 32'h1 << IRQ_GAP_LATE, land);
+      core_cycles(4);
+      if (!irq_rose(land + 2))
+        fail($sformatf("irq did not rise in cycle %0d, two cycles after IRQ_ENABLE bit 14 was written", land + 2));
+      write_soon(ERRORS, 32'h0000_003F, land);
+      errors_check(0, "after a write of 1 to ERRORS bits 5:0");
+      late_clear();
+      write_soon(STATE_COMMAND, 1, land);
+      errors_check(32'h1 << ERR_ACCESS, "ACCESS pending with only bit 14 enabled");
+      write_soon(ERRORS, 32'h1 << ERR_ACCESS, land);
+    endtask
+
+    // LIMIT written in the cycle of the pulse that takes the count from 4 to 5
+    task automatic pulse_cycle_writes();
+      longint period = epoch_length(sample_cycles);
+      int old_limit [3] = '{5, 5, 7};
+      int new_limit [3] = '{6, 5, 5};
+      for (int k = 0; k < 3; k++) begin
+        longint start = (cycle + 400 > extrapolator_free) ? cycle + 400 : extrapolator_free;
+        longint pulse = reachable_pulse(start + wait_next_delay + 4 * period + period / 2, 0);
+        longint rise = pulse - 4 * period - period / 2;
+        string what = $sformatf("LIMIT %0d, count 4 and a write of %0d in the pulse cycle", old_limit[k], new_limit[k]);
+        wait_next(rise - wait_next_delay, old_limit[k]);
+        write_on(pulse, GAP_TIMEOUT, new_limit[k]);
+        if (new_limit[k] > 5) begin
+          late_absent(pulse, pulse + period, what);
+          late_expect(pulse + period + 2, {what, ", then the count at 6"});
+        end else begin
+          late_expect(pulse + 2, what);
+        end
+      end
+    endtask
+
+    // a clearing write in the cycle in which the wait becomes late, and in the next one
+    task automatic clear_at_onset();
+      longint period = epoch_length(sample_cycles);
+      for (int k = 1; k <= 2; k++) begin
+        longint start = (cycle + 400 > extrapolator_free) ? cycle + 400 : extrapolator_free;
+        longint pulse = reachable_pulse(start + wait_next_delay + period, k);
+        wait_next(pulse - period / 2 - wait_next_delay, 1);
+        write_on(pulse + k, ERRORS, 32'h1 << ERR_GAP_LATE);
+        late_expect(pulse + 2, $sformatf("GAP_LATE cleared %0d cycles after the pulse that makes the wait late", k));
+        core_cycles(10);
+        if (irq !== ((k == 1) ? 1'b1 : 1'b0))
+          fail($sformatf("irq is %b after GAP_LATE was cleared %0d cycles after the pulse that made the wait late", irq, k));
+        errors_check(0, $sformatf("after a clearing write %0d cycles after the pulse that made the wait late", k));
+        late_clear();
+      end
+    endtask
+
+    // LIMIT written in the first cycle with GAP_WAIT low, then in the last one with it high
+    task automatic limit_at_fall();
+      for (int k = 0; k < 2; k++) begin
+        longint land;
+        longint slot;
+        longint take;
+        int value;
+        limit_write(0, land);
+        late_clear();
+        count_entering(cycle + 1, value);
+        if (value == 0)
+          wait_epochs(1);
+        slot = earliest_edge() + 60;
+        while (landing(slot) - wait_fall_delay + k < extrapolator_free)
+          slot++;
+        take = landing(slot) - wait_fall_delay + k;
+        fork
+          record_take(take);
+          write_at(slot, GAP_TIMEOUT, 1, land);
+        join
+        queue_fill();
+        late_absent(take - 1, take + wait_next_delay - 1,
+                    $sformatf("LIMIT 1 written in cycle %0d, GAP_WAIT low from cycle %0d", land, take + wait_fall_delay));
+        late_expect(pulse_after(take + wait_next_delay) + 2, "LIMIT written as GAP_WAIT fell, in the next wait");
+        late_clear();
+      end
+    endtask
+
+    // the hold and CHANNELS writes leave the count alone
+    task automatic hold_and_channels();
+      longint land;
+      longint pulse;
+      limit_write(0, land);
+      late_clear();
+      reg_write(CTRL, CTRL_HOLD);
+      status_wait(ST_HOLD_GRANT, 1);
+      reg_write(CHANNELS, 3);
+      reg_expect(CHANNELS, 3);
+      reg_write(CHANNELS, 0);
+      reg_expect(CHANNELS, 0);
+      reg_expect(STATUS, (32'h1 << ST_HOLD_GRANT) | (32'h1 << ST_GAP_WAIT), (32'h1 << ST_HOLD_GRANT) | (32'h1 << ST_GAP_WAIT));
+      limit_next_pulse(pulse);
+      late_expect(pulse + 2, "LIMIT reached by the count under the hold");
+      reg_expect(STATUS, 32'h1 << ST_HOLD_GRANT, 32'h1 << ST_HOLD_GRANT);
+      reg_write(CTRL, 0);
+      late_clear();
+      write_soon(CHANNELS, 2, land);
+      errors_check(32'h1 << ERR_ACCESS, "CHANNELS written without the hold");
+      write_soon(ERRORS, 32'h1 << ERR_ACCESS, land);
+      limit_next_pulse(pulse);
+      late_expect(pulse + 2, "LIMIT reached by the count after CHANNELS writes");
+      late_clear();
+    endtask
+
+    // a lost record, with the record of the next window after or before the timeout
+    task automatic lost_record_order();
+      longint land;
+      longint pulse;
+      limit_write(0, land);
+      late_clear();
+      limit_at_count(land);
+      late_expect(land + 2, "lost record");
+      errors_check(0, "GAP_LATE before the next record");
+      record_stray(pending[1]);
+      core_cycles(5);
+      errors_check(32'h1 << ERR_GAP_ORDER, "next record after GAP_LATE");
+      write_soon(ERRORS, (32'h1 << ERR_GAP_LATE) | (32'h1 << ERR_GAP_ORDER), land);
+
+      limit_write(0, land);
+      limit_next_pulse(pulse);
+      record_stray(pending[1]);
+      core_cycles(5);
+      errors_check(32'h1 << ERR_GAP_ORDER, "next record before GAP_LATE");
+      late_expect(pulse + 2, "lost record after GAP_ORDER");
+      errors_check(32'h1 << ERR_GAP_ORDER, "GAP_LATE after GAP_ORDER");
+      write_soon(ERRORS, (32'h1 << ERR_GAP_LATE) | (32'h1 << ERR_GAP_ORDER), land);
+    endtask
+
+    // a flush one cycle before the pulse that reaches LIMIT, in its cycle, and with GAP_LATE already set
+    task automatic flush_cases();
+      longint last_sample;
+      for (int k = 0; k < 3; k++) begin
+        longint land;
+        longint pulse;
+        int value;
+        limit_write(0, land);
+        late_clear();
+        reg_write(CTRL, CTRL_HOLD);
+        status_wait(ST_HOLD_GRANT, 1);
+        if (k < 2) begin
+          pulse = reachable_pulse(cycle + 600, k - 1);
+          count_entering(pulse, value);
+          limit_write(value + 1, land);
+          write_on(pulse + k - 1, CTRL, CTRL_HOLD | CTRL_FLUSH);
+        end else begin
+          limit_at_count(land);
+          late_expect(land + 2, "GAP_LATE before a flush");
+          write_soon(CTRL, CTRL_HOLD | CTRL_FLUSH, land);
+        end
+        pending.delete();
+        model_rebase(1);
+        expected_window = windows.size();
+        expected_group = 0;
+        if (k == 0)
+          late_absent(pulse - 1, pulse + 10, "FLUSH one cycle before the pulse that reaches LIMIT");
+        else if (k == 1)
+          late_expect(pulse + 2, "FLUSH in the cycle of the pulse that reaches LIMIT");
+        reg_expect(STATUS, 0, 32'h1 << ST_GAP_WAIT);
+        reg_write(CTRL, 0);
+        errors_check(0, "after the flush");
+        if (k == 2 && late_bit != 1)
+          fail("bench: GAP_LATE not set before the flush");
+        late_clear();
+        wait_epochs(1);
+        window_fresh(last_sample);
+        queue_fill();
+      end
+    endtask
+
+    // the count stops at 255
+    task automatic count_saturation();
+      longint period = epoch_length(sample_cycles);
+      longint land;
+      int value;
+      limit_write(0, land);
+      late_clear();
+      limit_write(255, land);
+      count_entering(cycle + 1, value);
+      if (value >= 255)
+        fail("bench: the wait is already at 255 epochs");
+      late_expect(pulse_after(cycle + 1) + (254 - value) * period + 2, "LIMIT 255 reached by the count");
+      late_clear();
+      wait_epochs(2);
+      limit_write(0, land);
+      limit_write(255, land);
+      late_expect(land + 2, "LIMIT 255 written two pulses after the count reached 255");
+      late_clear();
+      limit_write(0, land);
+      record_take((cycle + 400 > extrapolator_free) ? cycle + 400 : extrapolator_free);
+      queue_fill();
+    endtask
+
+    // port resets in each port cycle of a GAP_TIMEOUT write, with GAP_LATE pending and enabled
+    task automatic port_reset_writes();
+      longint land;
+      bit [31:0] previous = 100;
+      limit_write(0, land);
+      late_clear();
+      limit_at_count(land);
+      late_expect(land + 2, "before the port resets");
+      limit_write(100, land);
+      port_reset();
+      reg_expect(GAP_TIMEOUT, 100);
+      for (int offset = 0; offset < 16; offset++) begin
+        bit [31:0] value = 101 + offset;
+        bit [31:0] data;
+        bit acked = 0;
+        port_take();
+        @(negedge reg_clk);
+        reg_req = 1;
+        reg_we = 1;
+        reg_addr = GAP_TIMEOUT;
+        reg_wdata = value;
+        for (int k = 0; k < offset; k++) begin
+          @(negedge reg_clk);
+          if (acked)
+            reg_req = 0;
+          if (reg_ack === 1'b1)
+            acked = 1;
+        end
+        #1ns;
+        reg_rst_n = 0;
+        reg_req = 0;
+        reg_we = 0;
+        #80ns;
+        reg_rst_n = 1;
+        port_lock = 0;
+        if (offset % 2 == 0) begin
+          reg_read(GAP_TIMEOUT, data);
+          if (acked ? data != value : (data != value && data != previous))
+            fail($sformatf("GAP_TIMEOUT reads %0d after a port reset %0d cycles into its write of %0d", data, offset, value));
+        end
+        // the repeated write is the first transfer after the reset in every other round
+        reg_write(GAP_TIMEOUT, value);
+        reg_read(GAP_TIMEOUT, data);
+        if (data != value)
+          fail($sformatf("GAP_TIMEOUT reads %0d after its write of %0d was repeated", data, value));
+        previous = value;
+      end
+      reg_expect(IRQ_ENABLE, 32'h1 << IRQ_GAP_LATE);
+      errors_check(0, "after the port resets");
+      late_clear();
+      limit_write(0, land);
+      limit_at_count(land);
+      late_expect(land + 2, "count after the port resets");
+      late_clear();
+    endtask
+
+    // a core reset in the middle of a count, then a GAP_TIMEOUT write as the first transfer after another
+    task automatic core_reset_sequence();
+      longint land;
+      longint last_sample;
+      limit_write(0, land);
+      late_clear();
+      limit_at_count(land);
+      late_expect(land + 2, "before the core reset");
+      limit_write(77, land);
+      timeout_on = 0;
+      core_reset();
+      model_core_reset();
+      pending.delete();
+      reg_expect(GAP_TIMEOUT, 0);
+      reg_expect(IRQ_ENABLE, 0);
+      reg_expect(ERRORS, 0);
+      reg_expect(STATUS, 0, 32'h1 << ST_GAP_WAIT);
+      if (irq !== 1'b0)
+        fail("irq high after a core reset");
+
+      core_reset();
+      model_core_reset();
+      reg_write(GAP_TIMEOUT, 1);
+      reg_expect(GAP_TIMEOUT, 1);
+      timeout_start();
+      limit_value = 1;
+      set_sample_cycles(2);
+      write_soon(IRQ_ENABLE, 32'h1 << IRQ_GAP_LATE, land);
+      arm(40);
+      wait_epochs(2);
+      window_fresh(last_sample);
+      late_expect(pulse_after(last_sample) + 2, "LIMIT written first after the core reset, and a lost record");
+    endtask
+
+    task automatic test_gap_timeout();
+      longint land;
+      deadline_us = 80000;
+      power_on();
+      timeout_discovery();
+      transfers_calibrate();
+      if (phase_edges == 0)
+        return;
+      arm(1);
+      wait_edges_calibrate();
+      timeout_start();
+      write_soon(IRQ_ENABLE, 32'h1 << IRQ_GAP_LATE, land);
+
+      deadline_records();
+      rise_offsets('{1});
+      set_sample_cycles(2);
+      wait_epochs(2);
+      rise_offsets('{1, 2, 3});
+      shortest_waits();
+      restart_in_epoch();
+      limit_writes();
+      pulse_cycle_writes();
+      clear_at_onset();
+      limit_at_fall();
+      hold_and_channels();
+      lost_record_order();
+      flush_cases();
+      count_saturation();
+      port_reset_writes();
+      core_reset_sequence();
+      timeout_on = 0;
+      $display("gap timeout: %0d GAP_LATE settings and %0d irq rises checked", late_sets.size(), irq_rises.size());
+    endtask
+
   endclass
 
   bench tb;
@@ -2130,6 +3273,7 @@
       "reset_sweep": tb.test_reset_sweep();
       "saturation": tb.test_saturation();
       "irq_epoch": tb.test_irq_epoch();
+      "gap_timeout": tb.test_gap_timeout();
       default: fail($sformatf("no run named %s", test_name));
     endcase
 
