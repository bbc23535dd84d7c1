module capture_stop_tb;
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
  localparam bit [11:0] STATE_WORD = 12'h010;
  localparam bit [11:0] DUMP = 12'h800;

  localparam bit [23:0] ID_PREFIX = 24'h6BB003;

  localparam int ST_HOLD_GRANT = 1;
  localparam int ST_GAP_WAIT = 2;
  localparam int ST_CAPTURE_EN = 3;
  localparam int ST_CAPTURING = 4;
  localparam int ST_REPLAY_BUSY = 5;
  localparam int ST_EXTRAP_BUSY = 6;

  localparam bit [5:0] ERR_OVERRUN = 6'h01;
  localparam bit [5:0] ERR_ACCESS = 6'h08;
  localparam bit [5:0] ERR_ARM_LATE = 6'h10;

  localparam bit [31:0] CTRL_STOP = 32'h1;
  localparam bit [31:0] CTRL_HOLD = 32'h2;
  localparam bit [31:0] CTRL_FLUSH = 32'h4;

  // Four core cycles per sample of the stopped window. The stop's core access can then fall in the
  // sample's own cycle, in the cycle after it, in a cycle clear of both samples and in the cycle before
  // the next one, which are all the positions that the capture unit can tell apart.
  localparam int SAMPLE_PERIOD = 4;
  localparam int OFFSETS = SAMPLE_PERIOD;

  // ring words left free for the stopped window: four in keep mode, one for a full ring at sample 16
  localparam int FREE_WORDS_KEEP = 4;
  localparam int FREE_WORDS_FULL = 1;

  logic clk = 0;
  logic rst_n = 0;
  logic [1:0] fe_i = 0;
  logic [1:0] fe_q = 0;
  logic fe_valid = 0;
  logic fe_window = 0;
  logic [31:0] gap_data = 0;
  logic gap_valid = 0;
  logic gap_ready;
  logic reg_clk = 0;
  logic reg_rst_n = 0;
  logic reg_req = 0;
  logic reg_we = 0;
  logic [11:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic irq;
  logic epoch;
  logic [7:0] scan_out;

  // resets reach the pins through edge processes, because logic fed only by variables that class
  // tasks write is not re-evaluated when they change
  logic core_reset_pin = 0;
  logic port_reset_pin = 0;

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
  real period_ns = 7.41;
  longint period_ps;
  localparam longint PORT_PERIOD_PS = 20000;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #10 reg_clk = ~reg_clk;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // core rising edges up to and including time t
  function automatic longint cycles_at(longint t);
    if (t < period_ps / 2)
      return 0;
    return (t - period_ps / 2) / period_ps + 1;
  endfunction

  // failures and watchdog
  int failures = 0;
  string test_name = "";
  string case_name = "";
  real deadline_us = 20000.0;

  function automatic void fail(string what);
    failures++;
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

    task automatic timed_write(bit [11:0] addr, bit [31:0] data, longint start);
      bit [31:0] unused;
      if (port_requests.size() != 0 || port_served != port_tickets)
        fail("register port busy before a timed access");
      reg_access(1, addr, data, unused, start);
    endtask

    task automatic status_wait(int bit_index, bit value, int limit_us = 2000);
      bit [31:0] data;
      realtime limit = $realtime + limit_us * 1000.0;
      do begin
        reg_read(STATUS, data);
        if ($realtime > limit) begin
          fail($sformatf("STATUS bit %0d did not become %0d", bit_index, value));
          return;
        end
      end while (data[bit_index] != value);
    endtask

    // ERRORS and irq, then clear
    task automatic errors_expect(bit [5:0] expected, string when);
      bit [31:0] data;
      logic irq_level;
      reg_read(ERRORS, data);
      irq_level = irq;
      if (data[5:0] !== expected)
        fail($sformatf("ERRORS %02h expected %02h %s", data[5:0], expected, when));
      if (irq_level !== (expected != 0))
        fail($sformatf("irq %b expected %b %s", irq_level, expected != 0, when));
      if (data[5:0] != 0) begin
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

    // Timed accesses start at port clock edges whose phase to the core clock is always the same, so
    // that each lands the same number of core cycles after its start.
    longint phase_ps = -1;

    function automatic longint next_slot(longint earliest);
      longint t = (earliest + PORT_PERIOD_PS - 1) / PORT_PERIOD_PS * PORT_PERIOD_PS;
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

    // reference model of the channel states along the captured windows
    int lanes = 4;
    window_c windows[$];
    string role [int];
    chan_t state_now [256];
    int state_window [256];
    bit state_post [256];
    bit known [256];
    int channels_value = 0;
    int seq_next = 0;

    function automatic bit position_before(int ch, int wi, bit post);
      return state_window[ch] < wi || (state_window[ch] == wi && state_post[ch] < post);
    endfunction

    function automatic void bring(int ch, int wi, bit post);
      while (position_before(ch, wi, post)) begin
        window_c w;
        if (state_window[ch] >= windows.size()) begin
          fail($sformatf("model asked past the last window for channel %0d", ch));
          return;
        end
        w = windows[state_window[ch]];
        if (!state_post[ch]) begin
          w.pre[ch] = state_now[ch];
          if (known[ch] && ch < w.channels)
            state_now[ch] = advance(state_now[ch], w.kept);
          state_post[ch] = 1;
        end else begin
          if (!w.gap_known) begin
            fail($sformatf("channel %0d needs the gap of window %0d, which was never sent", ch, w.seq));
            return;
          end
          if (known[ch])
            state_now[ch] = advance(state_now[ch], w.gap_length + ((ch < w.channels) ? 0 : w.kept));
          state_window[ch]++;
          state_post[ch] = 0;
        end
      end
    endfunction

    function automatic chan_t pre_state(int ch, int wi);
      if (position_before(ch, wi, 1) && !(state_window[ch] == wi && !state_post[ch]))
        bring(ch, wi, 0);
      if (state_window[ch] == wi && !state_post[ch])
        return state_now[ch];
      return windows[wi].pre[ch];
    endfunction

    function automatic nibbles_t random_samples(int count);
      nibbles_t samples;
      samples = new[count];
      for (int k = 0; k < count; k++)
        samples[k] = 4'($urandom);
      return samples;
    endfunction

    // captured window and its counts
    function automatic window_c add_window(string name, bit [3:0] samples[], int kept, int dropped);
      window_c w = new();
      w.total = kept + dropped;
      w.kept = kept;
      w.channels = channels_value;
      w.samples = samples;
      w.seq = seq_next;
      role[w.seq] = name;
      seq_next = (seq_next + 1) % 256;
      windows.push_back(w);
      return w;
    endfunction

    function automatic void queue_gap(window_c w, int gap);
      w.gap_known = 1;
      w.gap_length = longint'(gap) + (w.total - w.kept);
      gap_queue.push_back({8'(w.seq), 24'(gap)});
    endfunction

    // dump checker
    record_t expected[$];
    int expected_window = 0;
    int expected_group = 0;
    int records_checked = 0;

    // next window's start word
    int next_start_base = 0;
    int next_free_words = 0;

    function automatic bit gaps_known_before(int wi);
      for (int k = 0; k < wi; k++)
        if (!windows[k].gap_known)
          return 0;
      return 1;
    endfunction

    function automatic bit next_block();
      while (expected_window < windows.size() && gaps_known_before(expected_window)) begin
        window_c w = windows[expected_window];
        int groups = (w.channels + lanes - 1) / lanes;
        if (w.kept == 0 || expected_group >= groups) begin
          expected_window++;
          expected_group = 0;
        end else begin
          int first = expected_group * lanes;
          int last = first + lanes;
          int segments = (w.kept + SEGMENT_SAMPLES - 1) / SEGMENT_SAMPLES;
          chan_t running [8];
          bit active [8];
          if (last > w.channels)
            last = w.channels;
          for (int ch = first; ch < last; ch++) begin
            running[ch - first] = pre_state(ch, expected_window);
            active[ch - first] = running[ch - first][111:106] != 0;
          end
          for (int m = 0; m < segments; m++) begin
            int count = w.kept - m * SEGMENT_SAMPLES;
            if (count > SEGMENT_SAMPLES)
              count = SEGMENT_SAMPLES;
            for (int ch = first; ch < last; ch++)
              if (active[ch - first]) begin
                chan_t s = running[ch - first];
                expected.push_back(correlate(w, m * SEGMENT_SAMPLES, count, ch, m, s));
                running[ch - first] = s;
              end
          end
          expected_group++;
          if (expected.size() > 0)
            return 1;
        end
      end
      return 0;
    endfunction

    function automatic int records_outstanding();
      int count = expected.size();
      int group = expected_group;
      for (int wi = expected_window; wi < windows.size() && gaps_known_before(wi); wi++) begin
        window_c w = windows[wi];
        int segments = (w.kept + SEGMENT_SAMPLES - 1) / SEGMENT_SAMPLES;
        for (int ch = group * lanes; ch < w.channels; ch++) begin
          chan_t s = pre_state(ch, wi);
          if (s[111:106] != 0)
            count += segments;
        end
        group = 0;
      end
      return count;
    endfunction

    function automatic string role_of(int seq);
      return role.exists(seq) ? role[seq] : "?";
    endfunction

    function automatic void check_record(bit [31:0] words[8]);
      record_t want;
      bit [31:0] header;
      int got_count;
      int want_count;
      string name;
      if (expected.size() == 0)
        void'(next_block());
      if (expected.size() == 0) begin
        fail($sformatf("dump record not expected: window %s (seq %0d) channel %0d ms %0d, %0d samples",
                       role_of(words[0][23:16]), words[0][23:16], words[0][31:24], words[0][15:12], words[0][11:0]));
        return;
      end
      want = expected.pop_front();
      records_checked++;
      header = want[31:0];
      name = role_of(header[23:16]);
      got_count = int'(words[0][11:0]);
      want_count = int'(header[11:0]);
      if (words[0][31:12] === header[31:12] && got_count != want_count) begin
        if (name == "C")
          fail($sformatf("next window's start word %0d expected %0d (window C keeps %0d samples, expected %0d)",
                         next_start_base + next_free_words - got_count / 16,
                         next_start_base + next_free_words - want_count / 16, got_count, want_count));
        else
          fail($sformatf("samples %0d expected %0d (window %s, ms %0d, channel %0d)", got_count, want_count, name,
                         header[15:12], header[31:24]));
        return;
      end
      for (int k = 0; k < 8; k++)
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
      for (int r = 0; r < pending; r++) begin
        bit [31:0] words[8];
        for (int k = 0; k < 8; k++) begin
          reg_read(DUMP + 12'(8 * (read_pointer % DUMP_RECORDS) + k), data);
          words[k] = data;
        end
        check_record(words);
        read_pointer = (read_pointer + 1) % 192;
      end
      if (pending > 0)
        reg_write(DUMP_READ, 32'(read_pointer));
    endtask

    task automatic wait_idle(int limit_us = 3000);
      bit [31:0] data;
      int quiet = 0;
      realtime limit = $realtime + limit_us * 1000.0;
      while (quiet < 2) begin
        core_cycles(50);
        if ($realtime > limit) begin
          fail($sformatf("not idle: %0d records outstanding, %0d gap records queued", records_outstanding(),
                         gap_queue.size()));
          return;
        end
        if (gap_queue.size() == 0 && gap_valid == 0 && records_outstanding() == 0) begin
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
      state_now[ch] = s;
      known[ch] = 1;
    endtask

    task automatic state_check(int ch, chan_t want, string when);
      chan_t s;
      bit [31:0] data;
      reg_write(STATE_CHANNEL, ch);
      reg_write(STATE_COMMAND, 1);
      for (int k = 0; k < 4; k++) begin
        reg_read(STATE_WORD + 12'(k), data);
        s[32 * k +: 32] = data;
      end
      if (s !== want)
        fail($sformatf("channel %0d state %h expected %h%s %s", ch, s, want, periods_apart(s, want), when));
    endtask

    // count error from a state
    function automatic string periods_apart(chan_t got, chan_t want);
      for (int steps = 1; steps <= 4; steps++) begin
        if (advance(want, steps) === got)
          return $sformatf(", %0d sample period%s ahead", steps, steps > 1 ? "s" : "");
        if (advance(got, steps) === want)
          return $sformatf(", %0d sample period%s behind", steps, steps > 1 ? "s" : "");
      end
      return "";
    endfunction

    // one group of channels, two of them with a PRN, loaded under the hold, which stays requested
    task automatic power_on();
      bit [31:0] id;
      bit [31:0] starts;
      reader_on = 0;
      while (reader_busy)
        @(negedge reg_clk);
      rst_n = 0;
      reg_rst_n = 0;
      gap_queue.delete();
      repeat (6) @(negedge reg_clk);
      rst_n = 1;
      reg_rst_n = 1;
      repeat (4) @(negedge reg_clk);
      windows.delete();
      role.delete();
      expected.delete();
      expected_window = 0;
      expected_group = 0;
      read_pointer = 0;

      reg_read(ID, id);
      if (id[31:8] !== ID_PREFIX)
        fail($sformatf("ID reads %h", id));
      lanes = int'(id[7:0]);
      if (lanes < 4 || lanes > 8) begin
        fail($sformatf("ID gives %0d lanes", lanes));
        lanes = 4;
      end
      reg_write(SAMPLE_CYCLES, SAMPLE_PERIOD);
      reg_write(IRQ_ENABLE, 32'h3F00);

      reg_write(CTRL, CTRL_HOLD);
      status_wait(ST_HOLD_GRANT, 1);
      for (int ch = 0; ch < 256; ch++) begin
        state_window[ch] = 0;
        state_post[ch] = 0;
        known[ch] = 0;
      end
      for (int ch = 0; ch < lanes; ch++)
        state_write(ch, random_state(ch < 2 ? $urandom_range(1, 63) : 0));
      reg_write(CHANNELS, lanes);
      channels_value = lanes;

      reg_read(WINDOW_STARTS, starts);
      seq_next = $urandom_range(0, 255);
      reg_write(ARM, {16'd0, starts[7:0], 8'(seq_next)});
      errors_expect(0, "after power-on");
    endtask

    task automatic arm_again();
      bit [31:0] starts;
      reg_read(WINDOW_STARTS, starts);
      reg_write(ARM, {16'd0, starts[7:0], 8'(seq_next)});
    endtask

    // The core cycle of an access cannot be seen at the ports, so it is found from ARM, whose write
    // is accepted for a window that starts in the write's own core cycle and refused for one that
    // started a cycle earlier. A stop written at the same phase meets a sample in that same cycle.
    longint access_delay = -1;

    task automatic calibrate();
      bit [31:0] starts;
      bit [31:0] status;
      bit [3:0] one_sample [];
      longint start;
      case_name = "calibration";
      power_on();
      reg_write(CTRL, CTRL_STOP);
      errors_expect(0, "before calibration");
      one_sample = random_samples(1);
      for (int delay = 0; delay < 40 && access_delay < 0; delay++) begin
        reg_read(WINDOW_STARTS, starts);
        start = next_slot(now_ps() + 200000);
        fork
          drive_window(cycles_at(start) + delay, 1, one_sample);
          timed_write(ARM, {16'd0, starts[7:0], 8'd0}, start);
        join
        core_cycles(8);
        reg_read(STATUS, status);
        if (status[ST_CAPTURE_EN]) begin
          access_delay = delay;
          if (delay == 0)
            fail("an ARM accepted for a window that started before the write");
          errors_expect(0, "after the accepted ARM");
        end else begin
          errors_expect(ERR_ARM_LATE, "after a refused ARM");
        end
      end
      if (access_delay < 0) begin
        fail("no ARM accepted within 40 core cycles of the write");
        finish_run();
      end
      $display("core access %0d cycles after the port request's edge", access_delay);
      case_name = "";
    endtask

    // outcome under the fixed rule
    int window_samples;
    bit window_captured;
    bit [7:0] starts_before;

    // The stopped window's samples are spaced SAMPLE_PERIOD cycles, with sample k placed offset cycles
    // before the stop's core access, and it goes on past the stop.
    task automatic stopped_window(int k, int offset, bit [31:0] ctrl, bit [3:0] samples[]);
      longint start;
      longint stop_cycle;
      longint first;
      bit [31:0] starts;
      reg_read(WINDOW_STARTS, starts);
      starts_before = starts[7:0];
      start = next_slot(now_ps() + (longint'(SAMPLE_PERIOD) * (k + 4) + 20) * period_ps);
      stop_cycle = cycles_at(start) + access_delay;
      first = stop_cycle - offset - longint'(SAMPLE_PERIOD) * k;
      fork
        drive_window(first, SAMPLE_PERIOD, samples);
        timed_write(CTRL, ctrl, start);
      join
      window_samples = 0;
      for (int j = 0; j < samples.size(); j++)
        if (first + longint'(SAMPLE_PERIOD) * j < stop_cycle)
          window_samples++;
      window_captured = window_samples > 0;
    endtask

    task automatic stopped_state_expect(int next_seq);
      bit [31:0] data;
      reg_read(STATUS, data);
      if (data[ST_CAPTURE_EN] || data[ST_CAPTURING])
        fail($sformatf("STATUS %02h after the stop, capture enabled or capturing", data[6:0]));
      reg_read(ARM, data);
      if (data[7:0] !== 8'(next_seq))
        fail($sformatf("next sequence number %0d expected %0d", data[7:0], next_seq));
      reg_read(WINDOW_STARTS, data);
      if (data[7:0] !== starts_before + 8'd1)
        fail($sformatf("WINDOW_STARTS %0d expected %0d", data[7:0], starts_before + 8'd1));
    endtask

    // After the stopped window's replay its gap is held back, so that the hold falls between its
    // group's write-back and its extrapolation, where HOLD_INFO and the states show its sample count.
    task automatic replayed_check(window_c w, int index);
      bit [31:0] info;
      status_wait(ST_GAP_WAIT, 1);
      reg_write(CTRL, CTRL_HOLD);
      status_wait(ST_HOLD_GRANT, 1);
      reg_read(HOLD_INFO, info);
      if (info[17:16] !== 2'b10 || info[15:8] !== 8'((w.channels + lanes - 1) / lanes) || info[7:0] !== 8'(w.seq))
        fail($sformatf("HOLD_INFO %h after the replay of window A, expected started, group %0d, seq %0d", info,
                       (w.channels + lanes - 1) / lanes, w.seq));
      for (int ch = 0; ch < channels_value; ch++) begin
        bring(ch, index, 1);
        state_check(ch, state_now[ch], "after the replay of window A (its sample count)");
      end
      reg_write(CTRL, 0);
    endtask

    task automatic final_check();
      bit [31:0] info;
      reader_on = 1;
      wait_idle();
      reg_write(CTRL, CTRL_HOLD);
      status_wait(ST_HOLD_GRANT, 1);
      reg_read(HOLD_INFO, info);
      if (windows.size() > 0 &&
          (info[17:16] !== 2'b11 || info[7:0] !== 8'(windows[windows.size() - 1].seq)))
        fail($sformatf("HOLD_INFO %h after the last gap, expected started, applied, seq %0d", info,
                       windows[windows.size() - 1].seq));
      for (int ch = 0; ch < channels_value; ch++) begin
        bring(ch, windows.size(), 0);
        state_check(ch, state_now[ch], "after the last gap (dropped counts and gaps)");
      end
      reg_write(CTRL, 0);
      errors_expect(0, "at the end");
      if (records_outstanding() != 0)
        fail($sformatf("%0d expected dump records never arrived", records_outstanding()));
    endtask

    // Keep mode on a ring with free_words words left: a filler window takes the rest under the hold,
    // so that the window after the stopped one shows, by the samples it keeps, where it started.
    task automatic keep_case(int k, int offset, int free_words);
      bit [3:0] filler_samples [];
      bit [3:0] samples [];
      bit [3:0] next_samples [];
      window_c filler;
      window_c stopped;
      window_c next;
      int kept;
      int dropped;
      int words;
      int next_length;
      bit full;
      full = free_words == FREE_WORDS_FULL;
      power_on();
      filler_samples = random_samples(16 * (RING_WORDS - free_words));
      send_window(filler_samples);
      filler = add_window("F", filler_samples, filler_samples.size(), 0);

      samples = random_samples(k + 3);
      stopped_window(k, offset, CTRL_HOLD | CTRL_STOP, samples);
      kept = window_samples < 16 * free_words ? window_samples : 16 * free_words;
      dropped = window_samples - kept;
      if (window_captured)
        stopped = add_window("A", samples, kept, dropped);
      stopped_state_expect(seq_next);
      errors_expect(dropped > 0 ? ERR_OVERRUN : 6'h00, "after the stop");

      // the next window is 16 samples longer than the words that the stopped one left
      words = (kept + 15) / 16;
      next_start_base = RING_WORDS - free_words;
      next_free_words = free_words;
      if (!full) begin
        next_length = 16 * (free_words - words) + 16;
        arm_again();
        next_samples = random_samples(next_length);
        send_window(next_samples);
        next = add_window("C", next_samples, next_length - 16, 16);
        errors_expect(ERR_OVERRUN, "after the next window");
      end

      queue_gap(filler, $urandom_range(0, 40));
      reg_write(CTRL, 0);
      reader_on = 1;
      if (window_captured && kept > 0) begin
        wait_idle();
        replayed_check(stopped, 1);
        queue_gap(stopped, $urandom_range(0, 40));
      end else if (window_captured) begin
        queue_gap(stopped, $urandom_range(0, 40));
      end
      if (!full)
        queue_gap(next, $urandom_range(0, 40));
      final_check();
    endtask

    // Drop mode: three windows wait under the hold, so the stopped window is a range entry whose samples
    // are all dropped.
    task automatic drop_case(int k, int offset);
      bit [3:0] samples [];
      window_c waiting [3];
      window_c stopped;
      power_on();
      for (int n = 0; n < 3; n++) begin
        samples = random_samples(20 + n);
        send_window(samples);
        waiting[n] = add_window($sformatf("E%0d", n + 1), samples, samples.size(), 0);
      end
      errors_expect(0, "after the waiting windows");

      samples = random_samples(k + 3);
      stopped_window(k, offset, CTRL_HOLD | CTRL_STOP, samples);
      if (window_captured)
        stopped = add_window("A", samples, 0, window_samples);
      stopped_state_expect(seq_next);
      errors_expect(window_captured ? ERR_OVERRUN : 6'h00, "after the stop");

      for (int n = 0; n < 3; n++)
        queue_gap(waiting[n], $urandom_range(0, 40));
      if (window_captured)
        queue_gap(stopped, $urandom_range(0, 40));
      reg_write(CTRL, 0);
      final_check();
    endtask

    // FLUSH and CAPTURE_STOP in one write. Under the hold the flush discards the window and every word,
    // and the stop only disables capture. Without the hold the flush is refused with ACCESS, and the
    // stop seals the window as any stop does.
    task automatic flush_case(int k, int offset, bit hold);
      bit [3:0] samples [];
      bit [3:0] next_samples [];
      bit [31:0] info;
      window_c stopped;
      window_c next;
      int first_seq;
      power_on();
      if (!hold)
        reg_write(CTRL, 0);
      first_seq = seq_next;
      samples = random_samples(k + 3);
      stopped_window(k, offset, hold ? CTRL_HOLD | CTRL_FLUSH | CTRL_STOP : CTRL_FLUSH | CTRL_STOP, samples);
      if (hold) begin
        // the discarded window took its number at its start
        if (window_captured)
          seq_next = (seq_next + 1) % 256;
        stopped_state_expect(seq_next);
        errors_expect(0, "after the flush");
        reg_read(HOLD_INFO, info);
        if (info[17] !== 1'b0)
          fail($sformatf("HOLD_INFO %h after the flush, expected started 0", info));
        reg_write(CTRL, 0);
      end else begin
        if (window_captured)
          stopped = add_window("A", samples, window_samples, 0);
        stopped_state_expect(seq_next);
        errors_expect(ERR_ACCESS, "after the refused flush");
        reader_on = 1;
        if (window_captured) begin
          wait_idle();
          replayed_check(stopped, 0);
          queue_gap(stopped, $urandom_range(0, 40));
        end
      end

      arm_again();
      next_samples = random_samples(20);
      send_window(next_samples);
      next = add_window("C", next_samples, next_samples.size(), 0);
      queue_gap(next, $urandom_range(0, 40));
      final_check();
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

  // run selection: +test=keep, drop, full, flush_hold or flush_free, with +k=N, the sample that the stop
  // meets at offset 0; every run takes the stop through every offset of one sample period
  initial begin
    int k;
    tb = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "keep";
    if (!$value$plusargs("k=%d", k))
      k = 16;
    ca_init();
    if (ca_self_check() != 0)
      fail("C/A code generator disagrees with IS-GPS-200, Table 3-Ia");

    tb.calibrate();
    for (int offset = 0; offset < OFFSETS; offset++) begin
      case_name = $sformatf("%s k=%0d offset %0d", test_name, k, offset);
      case (test_name)
        "keep": tb.keep_case(k, offset, FREE_WORDS_KEEP);
        "full": tb.keep_case(k, offset, FREE_WORDS_FULL);
        "drop": tb.drop_case(k, offset);
        "flush_hold": tb.flush_case(k, offset, 1);
        "flush_free": tb.flush_case(k, offset, 0);
        default: begin
          fail($sformatf("no run named %s", test_name));
          finish_run();
        end
      endcase
    end
    case_name = "";

    $display("%0d dump records checked", tb.records_checked);
    finish_run();
  end

endmodule
