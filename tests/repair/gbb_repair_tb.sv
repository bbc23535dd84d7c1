module gbb_repair_tb;
  import gbb_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] CTRL = 12'h001;
  localparam bit [11:0] STATUS = 12'h002;
  localparam bit [11:0] ERRORS = 12'h003;
  localparam bit [11:0] IRQ_ENABLE = 12'h004;
  localparam bit [11:0] ARM = 12'h005;
  localparam bit [11:0] WINDOW_STARTS = 12'h006;
  localparam bit [11:0] CHANNELS = 12'h007;
  localparam bit [11:0] SAMPLE_CYCLES = 12'h008;
  localparam bit [11:0] DUMP_WRITE = 12'h009;
  localparam bit [11:0] DUMP_READ = 12'h00A;
  localparam bit [11:0] HOLD_INFO = 12'h00B;
  localparam bit [11:0] STATE_CHANNEL = 12'h00C;
  localparam bit [11:0] STATE_COMMAND = 12'h00D;
  localparam bit [11:0] GAP_TIMEOUT = 12'h00E;
  localparam bit [11:0] STATE_WORD = 12'h010;
  localparam bit [11:0] DUMP = 12'h800;

  localparam bit [15:0] BLOCK = 16'h6BB0;

  localparam int ST_DUMP_READY = 0;
  localparam int ST_HOLD_GRANT = 1;
  localparam int ST_GAP_WAIT = 2;
  localparam int ST_CAPTURE_EN = 3;
  localparam int ST_CAPTURING = 4;
  localparam int ST_REPLAY_BUSY = 5;
  localparam int ST_EXTRAP_BUSY = 6;

  localparam bit [6:0] ERR_OVERRUN = 7'h01;
  localparam bit [6:0] ERR_GAP_STALE = 7'h02;
  localparam bit [6:0] ERR_ACCESS = 7'h08;
  localparam bit [6:0] ERR_ARM_LATE = 7'h10;
  localparam bit [6:0] ERR_GAP_LATE = 7'h40;

  localparam bit [31:0] CTRL_STOP = 32'h1;
  localparam bit [31:0] CTRL_HOLD = 32'h2;
  localparam bit [31:0] CTRL_FLUSH = 32'h4;

  localparam longint LENGTH_LIMIT = (longint'(1) << 25) - 1;

  // stop-on-sample windows take a sample every four core cycles, so that the stop's access can fall in
  // the sample's own cycle, in the cycle after it, clear of both samples and in the cycle before the next
  localparam int SAMPLE_PERIOD = 4;

  logic clk = 0;
  logic rst_n = 1;
  logic [1:0] fe_i = 0;
  logic [1:0] fe_q = 0;
  logic fe_valid = 0;
  logic fe_window = 0;
  logic [31:0] gap_data = 0;
  logic gap_valid = 0;
  logic gap_ready;
  logic reg_clk = 0;
  logic reg_rst_n = 1;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [11:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic irq;
  logic epoch;
  logic [7:0] scan_out;

  // Resets reach the pins through edge processes, because logic fed only by variables that class
  // tasks write is not re-evaluated when they change. They start high, so that the first power-on
  // asserts them with an edge from any start state.
  logic core_reset_pin = 1;
  logic port_reset_pin = 1;

  always @(edge rst_n) core_reset_pin = rst_n;
  always @(edge reg_rst_n) port_reset_pin = reg_rst_n;

  gbb dut (
    .clk(clk),
    .rst_n(core_reset_pin),
    .fe_i(fe_i),
    .fe_q(fe_q),
    .fe_valid(fe_valid),
    .fe_window(fe_window),
    .gap_data(gap_data),
    .gap_valid(gap_valid),
    .gap_ready(gap_ready),
    .reg_clk(reg_clk),
    .reg_rst_n(port_reset_pin),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .irq(irq),
    .epoch(epoch),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // clocks, both starting low at time 0
  // The core clock's half periods are whole picoseconds (3,818 and 3,819 ps at 7.637 ns), so that the
  // port edges' phase to it, which the timed accesses count on, repeats exactly.
  real period_ns = 7.41;
  longint period_ps;
  longint high_ps;
  localparam longint PORT_PERIOD_PS = 20000;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(high_ps) / 1000.0) clk = 1;
      #(real'(period_ps - high_ps) / 1000.0) clk = 0;
    end
  end

  initial forever #10 reg_clk = ~reg_clk;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // core rising edges up to and including time t
  function automatic longint cycles_at(longint t);
    if (t < high_ps)
      return 0;
    return (t - high_ps) / period_ps + 1;
  endfunction

  // failures and watchdog
  int failures = 0;
  string test_name = "";
  string case_name = "";
  real deadline_us = 8000.0;

  function automatic void fail(string what);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL %s: %s (at %0t)", case_name == "" ? test_name : case_name, what, $realtime);
    $error("%s", what);
  endfunction

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  endtask

  initial begin
    forever begin
      #1us;
      if ($realtime > deadline_us * 1000.0) begin
        fail($sformatf("watchdog: run still going after %0.0f us", deadline_us));
        finish_run();
      end
    end
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // The core's acknowledge (u_regs.xfer_ack) rises at the edge that ends an access's core cycle. It is
  // connected only by a landing probe (tests/repair/landing_*.sv) bound into the bench, which also
  // drives landing_probe high.
  wire core_ack;
  wire landing_probe;
  logic core_ack_before = 0;
  longint ack_cycle = -1;

  always @(negedge clk) begin
    if (core_ack === 1'b1 && core_ack_before !== 1'b1)
      ack_cycle = cycle - 1;
    core_ack_before = core_ack;
  end

  int gap_transfers = 0;

  always @(posedge clk)
    if (gap_valid === 1'b1 && gap_ready === 1'b1)
      gap_transfers <= gap_transfers + 1;

  // register port master
  // One process drives the port and tasks queue their accesses to it. A timed access starts at the
  // port clock's falling edge at its start time, which the bench keeps free of other accesses.
  typedef struct {
    bit write;
    bit [11:0] addr;
    bit [31:0] data;
    longint start;
  } request_t;

  request_t port_requests[$];
  int port_tickets = 0;
  int port_served = 0;
  bit [31:0] port_result;

  initial begin
    request_t request;
    int waited;
    forever begin
      @(negedge reg_clk);
      if (port_requests.size() > 0 && now_ps() >= port_requests[0].start) begin
        request = port_requests.pop_front();
        if (request.start > 0 && now_ps() != request.start)
          fail($sformatf("timed access at 0x%03h started at %0d ps, planned %0d ps", request.addr, now_ps(),
                         request.start));
        if (request.start > 0 && cycle != cycles_at(request.start))
          fail($sformatf("core cycle %0d at the timed access, counted %0d", cycle, cycles_at(request.start)));
        waited = 0;
        reg_req = 1;
        reg_we = request.write;
        reg_addr = request.addr;
        reg_wdata = request.data;
        do begin
          @(negedge reg_clk);
          waited++;
          if (waited > 5000) begin
            fail($sformatf("no acknowledge at 0x%03h", request.addr));
            finish_run();
          end
        end while (reg_ack !== 1'b1);
        port_result = reg_rdata;
        @(negedge reg_clk);
        reg_req = 0;
        reg_we = 0;
        port_served++;
      end
    end
  end

  // gap link driver
  bit [31:0] gap_queue[$];

  initial begin
    forever begin
      int transfers_before;
      @(negedge clk);
      if (gap_queue.size() > 0) begin
        gap_data = gap_queue.pop_front();
        gap_valid = 1;
        transfers_before = gap_transfers;
        while (gap_transfers == transfers_before)
          @(negedge clk);
        gap_valid = 0;
      end
    end
  end

  typedef bit [3:0] nibbles_t [];

  bit reader_on = 0;
  bit reader_busy = 0;
  bit [7:0] read_pointer = 0;

  class bench;

    int lanes = 4;
    int channels_value = 0;
    int seq_next = 0;
    bit has_timeout = 0;

    task automatic reg_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, input longint start = 0);
      int ticket = port_tickets++;
      request_t request;
      request.write = write;
      request.addr = addr;
      request.data = wdata;
      request.start = start;
      port_requests.push_back(request);
      while (port_served <= ticket)
        @(negedge reg_clk);
      rdata = port_result;
    endtask

    task automatic reg_write(bit [11:0] addr, bit [31:0] data);
      bit [31:0] unused;
      reg_access(1, addr, data, unused);
    endtask

    task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
      reg_access(0, addr, 0, data);
    endtask

    task automatic reg_expect(bit [11:0] addr, string name, bit [31:0] expected, string when,
                              bit [31:0] mask = 32'hFFFF_FFFF);
      bit [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s reads %0h expected %0h %s", name, data & mask, expected & mask, when));
    endtask

    // landing of the last timed access, from the core's acknowledge
    bit landing_required = 0;

    function automatic bit landing_known();
      if (landing_probe === 1'b1)
        return 1;
      if (landing_required)
        fail("no landing probe bound, so the core cycle of a timed access cannot be checked");
      return 0;
    endfunction

    task automatic timed_write(bit [11:0] addr, bit [31:0] data, longint start, longint landing = -1);
      bit [31:0] unused;
      if (port_requests.size() != 0 || port_served != port_tickets)
        fail("register port busy before a timed access");
      ack_cycle = -1;
      reg_access(1, addr, data, unused, start);
      if (landing >= 0 && landing_known() && ack_cycle != landing)
        fail($sformatf("timed access at 0x%03h landed in core cycle %0d, aimed at %0d", addr, ack_cycle, landing));
    endtask

    task automatic status_wait(int bit_index, bit value, int limit_us = 2000);
      bit [31:0] data;
      realtime limit = $realtime + limit_us * 1000.0;
      do begin
        reg_read(STATUS, data);
        if ($realtime > limit) begin
          fail($sformatf("STATUS bit %0d did not become %0d within %0d us (STATUS %02h)", bit_index, value,
                         limit_us, data[6:0]));
          return;
        end
      end while (data[bit_index] != value);
    endtask

    function automatic string status_name(int bit_index);
      case (bit_index)
        ST_DUMP_READY: return "DUMP_READY";
        ST_HOLD_GRANT: return "HOLD_GRANT";
        ST_GAP_WAIT: return "GAP_WAIT";
        ST_CAPTURE_EN: return "CAPTURE_EN";
        ST_CAPTURING: return "CAPTURING";
        ST_REPLAY_BUSY: return "REPLAY_BUSY";
        default: return "EXTRAP_BUSY";
      endcase
    endfunction

    // STATUS bits named in mask against value
    task automatic status_expect(bit [6:0] mask, bit [6:0] value, string when);
      bit [31:0] data;
      reg_read(STATUS, data);
      for (int b = 0; b < 7; b++)
        if (mask[b] && data[b] !== value[b])
          fail($sformatf("STATUS.%s %0d expected %0d %s (STATUS %02h)", status_name(b), data[b], value[b], when,
                         data[6:0]));
    endtask

    // ERRORS and irq, then clear; irq carries ERRORS bits 0 to 5 (IRQ_ENABLE 0x3F00)
    task automatic errors_expect(bit [6:0] expected, string when);
      bit [31:0] data;
      logic irq_level;
      reg_read(ERRORS, data);
      irq_level = irq;
      if (data[6:0] !== expected)
        fail($sformatf("ERRORS %02h expected %02h %s", data[6:0], expected, when));
      if (irq_level !== (expected[5:0] != 0))
        fail($sformatf("irq %b expected %b %s", irq_level, expected[5:0] != 0, when));
      if (data[6:0] != 0) begin
        reg_write(ERRORS, data);
        core_cycles(4);
        if (irq !== 1'b0)
          fail($sformatf("irq %b after ERRORS were cleared %s", irq, when));
      end
    endtask

    task automatic core_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    // Sample j of a window goes onto the pins at the falling clock edge in core cycle first + period * j,
    // and a sample with fe_window low follows the last one.
    task automatic drive_window(longint first, int period, bit [3:0] samples[]);
      if (cycle > first)
        fail($sformatf("window planned for core cycle %0d, already at %0d", first, cycle));
      for (int j = 0; j <= samples.size(); j++) begin
        while (cycle < first + longint'(period) * j)
          @(negedge clk);
        fe_valid = 1;
        fe_window = j < samples.size();
        {fe_i, fe_q} = j < samples.size() ? samples[j] : 4'($urandom);
        @(negedge clk);
        fe_valid = 0;
      end
    endtask

    task automatic send_window(bit [3:0] samples[], int period = 1);
      @(negedge clk);
      drive_window(cycle, period, samples);
      core_cycles(4);
    endtask

    function automatic nibbles_t random_samples(int count);
      nibbles_t samples;
      samples = new[count];
      for (int k = 0; k < count; k++)
        samples[k] = 4'($urandom);
      return samples;
    endfunction

    // Timed accesses start at port clock edges whose phase to the core clock is always the same, so
    // that each lands the same number of core cycles after its start. The phase is that of the first
    // timed access, or +port_phase=N, where N ps separate a core clock rising edge from the falling
    // port clock edge that starts the access. Because the two periods have no common factor in
    // picoseconds at 7.637 ns, every N below the core period occurs.
    longint phase_ps = -1;
    longint port_phase = -1;

    function automatic longint next_slot(longint earliest);
      longint t = (earliest + PORT_PERIOD_PS - 1) / PORT_PERIOD_PS * PORT_PERIOD_PS;
      if (phase_ps < 0 && port_phase >= 0) begin
        if (port_phase >= period_ps)
          fail($sformatf("port phase %0d ps is not below the core period of %0d ps", port_phase, period_ps));
        phase_ps = (port_phase + high_ps) % period_ps;
      end
      if (phase_ps < 0)
        phase_ps = t % period_ps;
      for (int n = 0; n < 100000; n++) begin
        if (t % period_ps == phase_ps)
          return t;
        t += PORT_PERIOD_PS;
      end
      fail("no port clock edge at the calibrated phase");
      return t;
    endfunction

    // reference model: channel states in the order the block processes them, and the records due
    chan_t state [256];
    bit known [256];
    record_t expected[$];
    string role [int];
    int records_seen [int];
    int records_checked = 0;

    function automatic string role_of(int seq);
      return role.exists(seq) ? role[seq] : "?";
    endfunction

    function automatic int seen(int seq);
      return records_seen.exists(seq) ? records_seen[seq] : 0;
    endfunction

    function automatic window_c new_window(string name, bit [3:0] samples[], int kept, int dropped);
      window_c w = new();
      w.total = kept + dropped;
      w.kept = kept;
      w.channels = channels_value;
      w.samples = samples;
      w.seq = seq_next;
      role[w.seq] = name;
      seq_next = (seq_next + 1) % 256;
      return w;
    endfunction

    function automatic chan_t step_state(chan_t s, longint count);
      if (count <= 2000)
        return advance_step(s, count);
      return advance_sum(s, count);
    endfunction

    // the window's groups: records of each segment in lane order, every channel written back
    function automatic void model_replay(window_c w);
      int groups = (w.channels + lanes - 1) / lanes;
      int segments = (w.kept + SEGMENT_SAMPLES - 1) / SEGMENT_SAMPLES;
      for (int g = 0; g < groups; g++) begin
        int first = g * lanes;
        int last = first + lanes > w.channels ? w.channels : first + lanes;
        for (int m = 0; m < segments; m++) begin
          int count = w.kept - m * SEGMENT_SAMPLES > SEGMENT_SAMPLES ? SEGMENT_SAMPLES : w.kept - m * SEGMENT_SAMPLES;
          for (int ch = first; ch < last; ch++) begin
            chan_t s = state[ch];
            if (s[111:106] != 0)
              expected.push_back(correlate(w, m * SEGMENT_SAMPLES, count, ch, m, s));
            else
              s = step_state(s, count);
            state[ch] = s;
          end
        end
      end
    endfunction

    function automatic void model_gap(window_c w, longint gap);
      longint active = gap + longint'(w.total - w.kept);
      longint inactive = active + longint'(w.kept);
      if (inactive > LENGTH_LIMIT)
        inactive = LENGTH_LIMIT;
      w.gap_known = 1;
      w.gap_length = gap;
      for (int ch = 0; ch < 256; ch++)
        if (known[ch])
          state[ch] = step_state(state[ch], ch < w.channels ? active : inactive);
    endfunction

    // the record of a window on the gap link, and the model's extrapolation of it
    function automatic void queue_gap(window_c w, int gap);
      model_gap(w, gap);
      gap_queue.push_back({8'(w.seq), 24'(gap)});
    endfunction

    task automatic gap_sent(int limit_us = 200);
      realtime limit = $realtime + limit_us * 1000.0;
      while (gap_queue.size() > 0 || gap_valid === 1'b1) begin
        if ($realtime > limit) begin
          fail($sformatf("gap record not taken within %0d us", limit_us));
          return;
        end
        core_cycles(1);
      end
      core_cycles(4);
    endtask

    function automatic void check_record(bit [31:0] words[8]);
      record_t want;
      bit [31:0] header;
      string name;
      int seq = int'(words[0][23:16]);
      records_seen[seq] = seen(seq) + 1;
      if (expected.size() == 0) begin
        fail($sformatf("dump record not expected: window %s (seq %0d) channel %0d ms %0d, %0d samples",
                       role_of(seq), seq, words[0][31:24], words[0][15:12], words[0][11:0]));
        return;
      end
      want = expected.pop_front();
      records_checked++;
      header = want[31:0];
      name = role_of(int'(header[23:16]));
      if (words[0][31:24] !== header[31:24] || words[0][15:12] !== header[15:12]) begin
        fail($sformatf("dump record of channel %0d ms %0d (seq %0d) where window %s channel %0d ms %0d was due",
                       words[0][31:24], words[0][15:12], seq, name, header[31:24], header[15:12]));
        return;
      end
      if (words[0][23:16] !== header[23:16]) begin
        fail($sformatf("sequence number %0d expected %0d in the records of window %s (channel %0d ms %0d)", seq,
                       header[23:16], name, header[31:24], header[15:12]));
        return;
      end
      if (words[0][11:0] !== header[11:0]) begin
        fail($sformatf("samples %0d expected %0d (window %s, ms %0d, channel %0d)", words[0][11:0], header[11:0],
                       name, header[15:12], header[31:24]));
        return;
      end
      for (int k = 1; k < 8; k++)
        if (words[k] !== want[32 * k +: 32]) begin
          fail($sformatf("dump record of window %s channel %0d ms %0d word %0d reads %h expected %h", name,
                         header[31:24], header[15:12], k, words[k], want[32 * k +: 32]));
          return;
        end
    endfunction

    // firmware reader of the dump ring
    task automatic read_dumps();
      bit [31:0] data;
      int pending;
      reg_read(DUMP_WRITE, data);
      if (data > 191)
        fail($sformatf("DUMP_WRITE reads %0d", data));
      pending = (int'(data[7:0]) + 192 - int'(read_pointer)) % 192;
      if (pending > DUMP_RECORDS)
        fail($sformatf("%0d records pending", pending));
      for (int r = 0; r < pending; r++)
        read_record();
      if (pending > 0)
        reg_write(DUMP_READ, 32'(read_pointer));
    endtask

    task automatic read_record();
      bit [31:0] data;
      bit [31:0] words[8];
      for (int k = 0; k < 8; k++) begin
        reg_read(DUMP + 12'(8 * (read_pointer % DUMP_RECORDS) + k), data);
        words[k] = data;
      end
      check_record(words);
      read_pointer = (read_pointer + 1) % 192;
    endtask

    task automatic reader_off();
      reader_on = 0;
      while (reader_busy)
        @(negedge reg_clk);
    endtask

    task automatic wait_idle(int limit_us = 3000);
      bit [31:0] data;
      int quiet = 0;
      realtime limit = $realtime + limit_us * 1000.0;
      while (quiet < 2) begin
        core_cycles(50);
        if ($realtime > limit) begin
          fail($sformatf("not idle: %0d records outstanding, %0d gap records queued", expected.size(),
                         gap_queue.size()));
          return;
        end
        if (gap_queue.size() == 0 && gap_valid == 0 && expected.size() == 0) begin
          reg_read(STATUS, data);
          if (data[ST_REPLAY_BUSY] == 0 && data[ST_EXTRAP_BUSY] == 0)
            quiet++;
          else
            quiet = 0;
        end else begin
          quiet = 0;
        end
      end
    endtask

    task automatic records_wait(int seq, int count, int limit_us = 2000);
      realtime limit = $realtime + limit_us * 1000.0;
      while (seen(seq) < count) begin
        if ($realtime > limit) begin
          fail($sformatf("%0d records of window %s read, waited for %0d", seen(seq), role_of(seq), count));
          return;
        end
        core_cycles(20);
      end
    endtask

    // channel state
    function automatic chan_t random_state(int prn);
      chan_t s;
      s[31:0] = $urandom;
      s[63:32] = 32'($urandom_range(0, 10_500_000)) - 32'd5_250_000;
      s[95:64] = $urandom;
      s[105:96] = 10'($urandom_range(0, 1022));
      s[111:106] = 6'(prn);
      s[127:112] = 16'($urandom);
      return s;
    endfunction

    task automatic state_write(int ch, chan_t s);
      reg_write(STATE_CHANNEL, ch);
      for (int k = 0; k < 4; k++)
        reg_write(STATE_WORD + 12'(k), s[32 * k +: 32]);
      reg_write(STATE_COMMAND, 2);
      state[ch] = s;
      known[ch] = 1;
    endtask

    // count error from a state
    function automatic string periods_apart(chan_t got, chan_t want);
      for (int steps = 1; steps <= 4; steps++) begin
        if (advance_step(want, steps) === got)
          return $sformatf(", %0d sample period%s ahead", steps, steps > 1 ? "s" : "");
        if (advance_step(got, steps) === want)
          return $sformatf(", %0d sample period%s behind", steps, steps > 1 ? "s" : "");
      end
      return "";
    endfunction

    task automatic state_check(int ch, string when);
      chan_t s;
      bit [31:0] data;
      reg_write(STATE_CHANNEL, ch);
      reg_write(STATE_COMMAND, 1);
      for (int k = 0; k < 4; k++) begin
        reg_read(STATE_WORD + 12'(k), data);
        s[32 * k +: 32] = data;
      end
      if (s !== state[ch])
        fail($sformatf("channel %0d state %h expected %h%s %s", ch, s, state[ch], periods_apart(s, state[ch]), when));
    endtask

    function automatic bit [31:0] hold_info(bit started, bit applied, int next_group, int seq);
      return {14'd0, started, applied, 8'(next_group), 8'(seq)};
    endfunction

    // Both resets, then under a granted hold, which stays requested: loaded channels with random states
    // and a PRN each, and CHANNELS.
    task automatic power_on(int loaded, int count, int sample_cycles = 32);
      bit [31:0] id;
      reader_off();
      rst_n = 0;
      reg_rst_n = 0;
      gap_queue.delete();
      repeat (6) @(negedge reg_clk);
      rst_n = 1;
      reg_rst_n = 1;
      repeat (4) @(negedge reg_clk);
      expected.delete();
      role.delete();
      records_seen.delete();
      read_pointer = 0;
      for (int ch = 0; ch < 256; ch++)
        known[ch] = 0;

      reg_read(ID, id);
      if (id[31:16] !== BLOCK)
        fail($sformatf("ID reads %h", id));
      lanes = int'(id[7:0]);
      if (lanes < 4 || lanes > 8) begin
        fail($sformatf("ID gives %0d lanes", lanes));
        lanes = 4;
      end
      reg_write(SAMPLE_CYCLES, sample_cycles);
      reg_write(IRQ_ENABLE, 32'h3F00);

      reg_write(CTRL, CTRL_HOLD);
      status_wait(ST_HOLD_GRANT, 1);
      for (int ch = 0; ch < loaded; ch++)
        state_write(ch, random_state($urandom_range(1, 63)));
      reg_write(CHANNELS, count);
      channels_value = count;
      errors_expect(0, "after power-on");
    endtask

    task automatic arm(int seq);
      bit [31:0] starts;
      reg_read(WINDOW_STARTS, starts);
      seq_next = seq;
      reg_write(ARM, {16'd0, starts[7:0], 8'(seq)});
      errors_expect(0, "after ARM");
      status_expect(7'(1 << ST_CAPTURE_EN), 7'(1 << ST_CAPTURE_EN), "after ARM");
    endtask

    task automatic final_check(window_c last);
      bit [31:0] info;
      reader_on = 1;
      wait_idle();
      reg_write(CTRL, CTRL_HOLD);
      status_wait(ST_HOLD_GRANT, 1);
      reg_read(HOLD_INFO, info);
      if (info[17:16] !== 2'b11 || info[7:0] !== 8'(last.seq))
        fail($sformatf("HOLD_INFO %h at the end, expected started, applied, seq %0d", info, last.seq));
      for (int ch = 0; ch < 256; ch++)
        if (known[ch])
          state_check(ch, "after the last gap");
      reg_write(CTRL, 0);
      errors_expect(0, "at the end");
      if (expected.size() != 0)
        fail($sformatf("%0d expected dump records never arrived", expected.size()));
    endtask

    // The core cycle of an access cannot be seen at the ports, so it is found from ARM, whose write
    // is accepted for a window that starts in the write's own core cycle and refused for one that
    // started a cycle earlier. A FLUSH or a stop written at the same phase meets a sample in that cycle.
    longint access_delay = -1;
    longint probe_delays[$];

    task automatic arm_accepted(int delay, bit [3:0] one_sample[], output bit accepted);
      bit [31:0] starts;
      bit [31:0] data;
      longint start;
      reg_read(WINDOW_STARTS, starts);
      start = next_slot(now_ps() + 200000);
      fork
        drive_window(cycles_at(start) + delay, 1, one_sample);
        timed_write(ARM, {16'd0, starts[7:0], 8'd0}, start);
      join
      probe_delays.push_back(ack_cycle - cycles_at(start));
      core_cycles(8);
      reg_read(ERRORS, data);
      accepted = (data[6:0] & ERR_ARM_LATE) == 0;
      reg_write(ERRORS, data);
      reg_write(CTRL, CTRL_STOP);
    endtask

    task automatic calibrate();
      bit [3:0] one_sample [];
      bit accepted;
      int delay = 6;
      case_name = "calibration";
      power_on(0, 0);
      reg_write(CTRL, CTRL_STOP);
      one_sample = random_samples(1);
      arm_accepted(delay, one_sample, accepted);
      if (accepted) begin
        while (accepted && delay > 0) begin
          delay--;
          arm_accepted(delay, one_sample, accepted);
        end
        if (accepted)
          fail("an ARM accepted for a window that started before the write");
        delay++;
      end else begin
        while (!accepted && delay < 40) begin
          delay++;
          arm_accepted(delay, one_sample, accepted);
        end
        if (!accepted) begin
          fail("no ARM accepted within 40 core cycles of the write");
          finish_run();
        end
      end
      access_delay = delay;
      $display("core access %0d cycles after the port request's edge", access_delay);

      // every probe must have landed where the ARM rule puts the access
      if (landing_known()) begin
        foreach (probe_delays[n])
          if (probe_delays[n] != access_delay)
            fail($sformatf("calibration access %0d landed %0d cycles after its edge, the ARM rule gives %0d", n + 1,
                           probe_delays[n], access_delay));
        $display("timed accesses start %0d ps after a core clock edge and land as calibrated in %0d probes",
                 (phase_ps - high_ps + period_ps) % period_ps, probe_delays.size());
      end
      case_name = "";
    endtask

    // FLUSH under the hold with a window whose first sample acts in the flush cycle or near it: every
    // window start uses up a number, and only a later record of the number after it pairs with a window.
    task automatic test_flush_number();
      bit [3:0] samples [];
      bit [31:0] data;
      bit [7:0] starts;
      window_c next;
      int deltas [4] = '{-2, -1, 1, 0};
      calibrate();
      power_on(4, 2, 33);
      arm(8'h40);
      for (int n = 0; n < 4; n++) begin
        longint start;
        case_name = $sformatf("flush_number start %0d cycles from the flush", deltas[n]);
        reg_read(WINDOW_STARTS, data);
        starts = data[7:0];
        samples = random_samples(60);
        start = next_slot(now_ps() + 200000);
        fork
          drive_window(cycles_at(start) + access_delay + deltas[n], 1, samples);
          timed_write(CTRL, CTRL_HOLD | CTRL_FLUSH, start, cycles_at(start) + access_delay);
        join
        core_cycles(80);
        seq_next = (seq_next + 1) % 256;
        reg_read(ARM, data);
        if (data[7:0] !== 8'(seq_next))
          fail($sformatf("NEXT_SEQ %02h expected %02h", data[7:0], seq_next));
        if (data[15:8] !== starts + 8'd1)
          fail($sformatf("WINDOW_STARTS %0d expected %0d", data[15:8], starts + 8'd1));
        errors_expect(0, "after the flush");
        status_expect(7'b0011110, 7'b0001010, "after the flush");
      end
      reg_read(HOLD_INFO, data);
      if (data[17] !== 1'b0)
        fail($sformatf("HOLD_INFO %h after the flushes, expected started 0", data));
      case_name = "flush_number";

      // the record of the window that started in the flush cycle is older than the next number
      reg_write(CTRL, 0);
      role[(seq_next + 255) % 256] = "F";
      gap_queue.push_back({8'(seq_next - 1), 24'd40000});
      gap_sent();
      core_cycles(8);
      if (gap_ready !== 1'b1)
        fail("gap_ready low after the record of the flushed window, which is stale");
      errors_expect(ERR_GAP_STALE, "after the record of the window started in the flush cycle");

      reader_on = 1;
      samples = random_samples(300);
      next = new_window("W", samples, samples.size(), 0);
      model_replay(next);
      send_window(samples);
      queue_gap(next, $urandom_range(0, 40));
      final_check(next);
    endtask

    // FLUSH with HOLD_REQ 0 under a granted hold: judged by the grant before the write, so the queue is
    // flushed with nothing started or ended on it, and the hold is then released
    task automatic flush_released(string when);
      bit [31:0] data;
      reg_write(CTRL, CTRL_FLUSH);
      for (int n = 0; n < 6; n++) begin
        status_expect(7'b1110110, 7'b0000000, $sformatf("%s (read %0d)", when, n + 1));
        core_cycles(200);
      end
      if (gap_ready !== 1'b1)
        fail($sformatf("gap_ready low %s", when));
      errors_expect(0, when);
      reg_write(CTRL, CTRL_HOLD);
      status_wait(ST_HOLD_GRANT, 1);
      reg_read(HOLD_INFO, data);
      if (data[17] !== 1'b0)
        fail($sformatf("HOLD_INFO %h %s, expected started 0", data, when));
      for (int ch = 0; ch < 256; ch++)
        if (known[ch])
          state_check(ch, $sformatf("%s (replayed, not extrapolated)", when));
      reg_write(CTRL, 0);
    endtask

    // after the flush the next window is numbered, replayed and extrapolated as usual
    task automatic window_after_flush();
      bit [3:0] samples [];
      window_c next;
      samples = random_samples($urandom_range(20, 400));
      next = new_window("B", samples, samples.size(), 0);
      model_replay(next);
      send_window(samples);
      queue_gap(next, $urandom_range(0, 40));
      final_check(next);
    endtask

    // the flushed window's record taken and matched, held back by the hold
    task automatic test_flush_release();
      bit [3:0] samples [];
      window_c first;
      power_on(lanes, 4);
      arm($urandom_range(0, 255));
      reg_write(CTRL, 0);
      reader_on = 1;
      samples = random_samples($urandom_range(20, 400));
      first = new_window("A", samples, samples.size(), 0);
      model_replay(first);
      send_window(samples);
      status_wait(ST_GAP_WAIT, 1);
      reg_write(CTRL, CTRL_HOLD);
      status_wait(ST_HOLD_GRANT, 1);
      gap_queue.push_back({8'(first.seq), 24'($urandom_range(1, 40))});
      gap_sent();
      if (gap_ready !== 1'b0)
        fail("gap_ready high after the matching record, which waits for its extrapolation");
      records_wait(first.seq, first.channels);
      flush_released("after FLUSH with HOLD_REQ 0 and a matched record");
      window_after_flush();
    endtask

    // the hold granted at the window's last write-back, before its record
    task automatic test_flush_release_end();
      bit [3:0] samples [];
      window_c first;
      power_on(lanes, 4);
      arm($urandom_range(0, 255));
      reg_write(CTRL, 0);
      reader_on = 1;
      samples = random_samples(16000);
      first = new_window("A", samples, samples.size(), 0);
      model_replay(first);
      send_window(samples);
      status_wait(ST_REPLAY_BUSY, 1);
      reg_write(CTRL, CTRL_HOLD);
      status_wait(ST_HOLD_GRANT, 1);
      reg_expect(HOLD_INFO, "HOLD_INFO", hold_info(1, 0, 1, first.seq), "at the grant after the last group");
      records_wait(first.seq, 4 * first.channels);
      flush_released("after FLUSH with HOLD_REQ 0 at the last write-back");
      window_after_flush();
    endtask

    // HOLD_REQ while the window's only group runs: the window ends under the hold, its words are freed
    task automatic test_hold_end();
      bit [3:0] samples [];
      bit [31:0] data;
      window_c first;
      window_c second;
      power_on(lanes + 2, 4, 2);
      reg_write(GAP_TIMEOUT, 1);
      reg_read(GAP_TIMEOUT, data);
      has_timeout = data[7:0] == 8'd1;
      $display("GAP_TIMEOUT %s", has_timeout ? "present, the wait under the hold must set GAP_LATE" : "absent");
      arm($urandom_range(0, 255));
      reg_write(CTRL, 0);
      reader_on = 1;
      samples = random_samples(16000);
      first = new_window("A", samples, samples.size(), 0);
      model_replay(first);
      send_window(samples);
      status_wait(ST_REPLAY_BUSY, 1);
      reg_write(CTRL, CTRL_HOLD);
      status_wait(ST_HOLD_GRANT, 1);
      reg_expect(HOLD_INFO, "HOLD_INFO", hold_info(1, 0, 1, first.seq), "at the grant after the group");
      status_expect(7'b1100100, 7'b0000100, "under the hold granted at the window's last write-back");

      // 1,100 words, which fit only if the first window's 1,000 are free
      samples = random_samples(17600);
      second = new_window("C", samples, samples.size(), 0);
      send_window(samples);
      status_expect(7'b1100110, 7'b0000110, "after the second window under the hold");
      errors_expect(has_timeout ? ERR_GAP_LATE : 7'h00, "after the second window under the hold");
      if (has_timeout)
        reg_write(GAP_TIMEOUT, 0);
      reg_write(CTRL, 0);

      queue_gap(first, $urandom_range(0, 40));
      model_replay(second);
      queue_gap(second, $urandom_range(0, 40));
      final_check(second);
    endtask

    // CHANNELS written under a hold between the window's groups applies from the next window
    task automatic test_channels_hold();
      bit [3:0] samples [];
      bit [31:0] data;
      window_c first;
      window_c next;
      int groups;
      // three groups, twelve channels at four lanes
      power_on(14, 12);
      if (lanes != 4) begin
        for (int ch = 14; ch < 3 * lanes + 2; ch++)
          state_write(ch, random_state($urandom_range(1, 63)));
        reg_write(CHANNELS, 3 * lanes);
        channels_value = 3 * lanes;
      end
      arm($urandom_range(0, 255));
      reg_write(CTRL, 0);
      reader_on = 1;
      samples = random_samples(9000);
      first = new_window("A", samples, samples.size(), 0);
      groups = (first.channels + lanes - 1) / lanes;
      model_replay(first);
      send_window(samples);
      records_wait(first.seq, 3 * lanes);
      reg_write(CTRL, CTRL_HOLD);
      status_wait(ST_HOLD_GRANT, 1);
      reg_read(HOLD_INFO, data);
      if (data[17:16] !== 2'b10 || data[15:8] == 8'd0 || int'(data[15:8]) >= groups || data[7:0] !== 8'(first.seq))
        fail($sformatf("HOLD_INFO %h at the grant, expected a group boundary inside window A (seq %0d)", data,
                       first.seq));
      reg_write(CHANNELS, 2);
      channels_value = 2;
      reg_expect(CHANNELS, "CHANNELS", 2, "after the write under the hold");
      errors_expect(0, "after CHANNELS under the hold");
      reg_write(CTRL, 0);
      queue_gap(first, $urandom_range(0, 40));
      wait_idle();
      if (seen(first.seq) != 3 * first.channels)
        fail($sformatf("window A wrote %0d dump records expected %0d", seen(first.seq), 3 * first.channels));
      expected.delete();

      samples = random_samples(5000);
      next = new_window("B", samples, samples.size(), 0);
      model_replay(next);
      send_window(samples);
      queue_gap(next, $urandom_range(0, 40));
      final_check(next);
      if (seen(next.seq) != 2 * 2)
        fail($sformatf("window B wrote %0d dump records expected 4", seen(next.seq)));
    endtask

    // DUMP_READ moves R forward by at most the pending records, else ACCESS and R unchanged
    task automatic dump_read_write(int value, bit accept, int pointer, int pending);
      string when = $sformatf("after DUMP_READ %0d with R %0d and W %0d", value, read_pointer,
                              (int'(read_pointer) + pending) % 192);
      reg_write(DUMP_READ, value);
      errors_expect(accept ? 7'h00 : ERR_ACCESS, when);
      reg_expect(DUMP_READ, "DUMP_READ", pointer, when);
      status_expect(7'b0000001, 7'(pointer != (int'(read_pointer) + pending) % 192), when);
      read_pointer = 8'(pointer);
    endtask

    task automatic records_pending(int count, int limit_us = 1000);
      bit [31:0] data;
      realtime limit = $realtime + limit_us * 1000.0;
      do begin
        reg_read(DUMP_WRITE, data);
        if ($realtime > limit) begin
          fail($sformatf("DUMP_WRITE %0d with R %0d, waited for %0d records", data[7:0], read_pointer, count));
          return;
        end
      end while ((int'(data[7:0]) + 192 - int'(read_pointer)) % 192 < count);
    endtask

    task automatic test_dump_read();
      bit [3:0] samples [];
      window_c first;
      window_c next;
      power_on(4, 4);
      arm($urandom_range(0, 255));
      reg_write(CTRL, 0);
      samples = random_samples(100);
      first = new_window("A", samples, samples.size(), 0);
      model_replay(first);
      send_window(samples);
      queue_gap(first, $urandom_range(0, 40));
      records_pending(4);
      for (int r = 0; r < 4; r++)
        read_record();
      read_pointer = 0;
      dump_read_write(4, 1, 4, 4);
      dump_read_write(3, 0, 4, 0);
      dump_read_write(150, 0, 4, 0);
      dump_read_write(5, 0, 4, 0);
      dump_read_write(200, 0, 4, 0);
      dump_read_write(4, 1, 4, 0);

      samples = random_samples(100);
      next = new_window("B", samples, samples.size(), 0);
      model_replay(next);
      send_window(samples);
      queue_gap(next, $urandom_range(0, 40));
      records_pending(4);
      read_record();
      read_record();
      read_pointer = 4;
      dump_read_write(6, 1, 6, 4);
      dump_read_write(5, 0, 6, 2);
      dump_read_write(9, 0, 6, 2);
      read_record();
      read_record();
      read_pointer = 6;
      dump_read_write(8, 1, 8, 2);
      final_check(next);
    endtask

    // records freed without reading them
    task automatic records_skip(int count);
      if (expected.size() < count)
        fail($sformatf("%0d records to skip, %0d due", count, expected.size()));
      repeat (count)
        void'(expected.pop_front());
    endtask

    // one short window, one record a channel
    task automatic window_records(string name, int per_window, ref int write_pointer, output window_c w);
      bit [3:0] samples [];
      samples = random_samples(64);
      w = new_window(name, samples, samples.size(), 0);
      model_replay(w);
      send_window(samples);
      queue_gap(w, $urandom_range(0, 40));
      write_pointer = (write_pointer + per_window) % 192;
      records_pending(per_window);
      reg_expect(DUMP_WRITE, "DUMP_WRITE", write_pointer, $sformatf("after the records of window %s", name));
    endtask

    // DUMP_READ with W below R, in two laps of the ring. R' = W + 1 and W + 4 catch a pending count that is
    // too high, and the writes that cross the wrap (R' = 0 with 4 pending, R' = W with 39) one too low.
    task automatic test_dump_read_wrap();
      window_c last;
      int per_window = 39;
      int write_pointer = 0;
      power_on(per_window, per_window);
      arm($urandom_range(0, 255));
      reg_write(CTRL, 0);

      // four windows freed as they arrive, R = W = 156
      for (int n = 0; n < 4; n++) begin
        window_records($sformatf("%c", "A" + n), per_window, write_pointer, last);
        records_skip(per_window);
        dump_read_write(write_pointer, 1, write_pointer, per_window);
      end

      // the fifth takes W past 191 to 3
      window_records("E", per_window, write_pointer, last);
      records_skip(14);
      dump_read_write(170, 1, 170, per_window);

      // pending 25: refused just past W and behind R
      dump_read_write(4, 0, 170, 25);
      dump_read_write(7, 0, 170, 25);
      dump_read_write(169, 0, 170, 25);
      dump_read_write(10, 0, 170, 25);
      records_skip(21);
      dump_read_write(191, 1, 191, 25);

      // pending 4: records 191 and 0 read, then R crosses to 0
      read_record();
      read_record();
      read_pointer = 191;
      dump_read_write(4, 0, 191, 4);
      dump_read_write(7, 0, 191, 4);
      dump_read_write(190, 0, 191, 4);
      dump_read_write(10, 0, 191, 4);
      dump_read_write(0, 1, 0, 4);
      records_skip(2);
      dump_read_write(3, 1, 3, 3);

      // second lap, R = W = 159 after four more windows
      for (int n = 5; n < 9; n++) begin
        window_records($sformatf("%c", "A" + n), per_window, write_pointer, last);
        records_skip(per_window);
        dump_read_write(write_pointer, 1, write_pointer, per_window);
      end

      // the tenth takes W to 6, and R crosses to W in one write
      window_records("J", per_window, write_pointer, last);
      dump_read_write(7, 0, 159, per_window);
      dump_read_write(10, 0, 159, per_window);
      dump_read_write(158, 0, 159, per_window);
      dump_read_write(13, 0, 159, per_window);
      records_skip(per_window);
      dump_read_write(6, 1, 6, per_window);
      final_check(last);
    endtask

    // two windows fill the ring under the hold with two descriptor entries left, then one opens on it
    task automatic test_full_ring();
      bit [3:0] samples [];
      bit [31:0] data;
      window_c first;
      window_c second;
      window_c dropped;
      bit [7:0] starts;
      power_on(lanes + 2, lanes);
      arm($urandom_range(0, 255));
      reg_read(WINDOW_STARTS, data);
      starts = data[7:0];
      samples = random_samples(16 * RING_WORDS / 2);
      first = new_window("A", samples, samples.size(), 0);
      send_window(samples);
      samples = random_samples(16 * RING_WORDS / 2);
      second = new_window("B", samples, samples.size(), 0);
      send_window(samples);
      errors_expect(0, "after two windows that fill the ring");

      samples = random_samples($urandom_range(1, 600));
      dropped = new_window("C", samples, 0, samples.size());
      send_window(samples);
      errors_expect(ERR_OVERRUN, $sformatf("after a window of %0d samples on the full ring", samples.size()));
      reg_read(ARM, data);
      if (data[7:0] !== 8'(seq_next) || data[15:8] !== starts + 8'd3)
        fail($sformatf("ARM reads %04h expected NEXT_SEQ %02h and WINDOW_STARTS %02h", data[15:0], seq_next,
                       starts + 8'd3));
      reg_write(CTRL, 0);

      reader_on = 1;
      model_replay(first);
      queue_gap(first, $urandom_range(0, 40));
      model_replay(second);
      queue_gap(second, $urandom_range(0, 40));
      queue_gap(dropped, $urandom_range(0, 40));
      final_check(dropped);
    endtask

    // CAPTURE_STOP whose core access falls offset cycles after sample k of a window in keep mode
    task automatic test_stop_sample(int k);
      bit [3:0] samples [];
      bit [31:0] data;
      bit [7:0] starts;
      window_c stopped;
      window_c next;
      calibrate();
      for (int offset = 0; offset < SAMPLE_PERIOD; offset++) begin
        longint start;
        longint stop_cycle;
        longint first;
        int kept = 0;
        case_name = $sformatf("stop_sample k=%0d offset %0d", k, offset);
        power_on(lanes + 1, lanes);
        arm($urandom_range(0, 255));
        reg_write(CTRL, 0);
        reg_read(WINDOW_STARTS, data);
        starts = data[7:0];
        samples = random_samples(k + 3);
        start = next_slot(now_ps() + (longint'(SAMPLE_PERIOD) * (k + 4) + 20) * period_ps);
        stop_cycle = cycles_at(start) + access_delay;
        first = stop_cycle - offset - longint'(SAMPLE_PERIOD) * k;
        fork
          drive_window(first, SAMPLE_PERIOD, samples);
          timed_write(CTRL, CTRL_STOP, start, stop_cycle);
        join
        for (int j = 0; j < samples.size(); j++)
          if (first + longint'(SAMPLE_PERIOD) * j < stop_cycle)
            kept++;
        stopped = new_window("A", samples, kept, 0);
        core_cycles(8);
        status_expect(7'b0011000, 7'b0000000, "after the stop");
        reg_read(ARM, data);
        if (data[7:0] !== 8'(seq_next) || data[15:8] !== starts + 8'd1)
          fail($sformatf("ARM reads %04h expected NEXT_SEQ %02h and WINDOW_STARTS %02h", data[15:0], seq_next,
                         starts + 8'd1));
        errors_expect(0, "after the stop");

        reader_on = 1;
        model_replay(stopped);
        queue_gap(stopped, $urandom_range(0, 40));
        arm(seq_next);
        samples = random_samples(40);
        next = new_window("C", samples, samples.size(), 0);
        model_replay(next);
        send_window(samples);
        queue_gap(next, $urandom_range(0, 40));
        final_check(next);
      end
    endtask

  endclass

  bench tb;

  initial begin
    forever begin
      @(negedge reg_clk);
      if (tb != null && reader_on && rst_n === 1'b1 && reg_rst_n === 1'b1) begin
        reader_busy = 1;
        tb.read_dumps();
        reader_busy = 0;
      end
    end
  end

  // run selection: +test=NAME, +k=N for stop_sample, and +port_phase=N for the timed accesses
  initial begin
    int k;
    longint phase;
    tb = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "flush_number";
    if (!$value$plusargs("k=%d", k))
      k = 25;
    if ($value$plusargs("port_phase=%d", phase)) begin
      if (phase < 0)
        fail($sformatf("port phase %0d ps is negative", phase));
      tb.port_phase = phase;
      tb.landing_required = 1;
    end
    ca_init();
    if (ca_self_check() != 0)
      fail("C/A code generator disagrees with IS-GPS-200, Table 3-Ia");

    case (test_name)
      "flush_number": tb.test_flush_number();
      "flush_release": tb.test_flush_release();
      "flush_release_end": tb.test_flush_release_end();
      "hold_end": tb.test_hold_end();
      "channels_hold": tb.test_channels_hold();
      "dump_read": tb.test_dump_read();
      "dump_read_wrap": tb.test_dump_read_wrap();
      "full_ring": tb.test_full_ring();
      "stop_sample": tb.test_stop_sample(k);
      default: fail($sformatf("no run named %s", test_name));
    endcase
    case_name = "";

    $display("%0d dump records checked", tb.records_checked);
    finish_run();
  end

endmodule
