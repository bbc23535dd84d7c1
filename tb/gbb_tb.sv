module gbb_tb;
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

  localparam int ST_DUMP_READY = 0;
  localparam int ST_HOLD_GRANT = 1;
  localparam int ST_GAP_WAIT = 2;
  localparam int ST_CAPTURE_EN = 3;
  localparam int ST_CAPTURING = 4;
  localparam int ST_REPLAY_BUSY = 5;
  localparam int ST_EXTRAP_BUSY = 6;

  localparam int ERR_OVERRUN = 0;
  localparam int ERR_GAP_STALE = 1;
  localparam int ERR_GAP_ORDER = 2;
  localparam int ERR_ACCESS = 3;
  localparam int ERR_ARM_LATE = 4;
  localparam int ERR_TIME_LOST = 5;

  localparam bit [31:0] CTRL_STOP = 32'h1;
  localparam bit [31:0] CTRL_HOLD = 32'h2;
  localparam bit [31:0] CTRL_FLUSH = 32'h4;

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
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = 0;
  logic [7:0] scan_out;

  // reset and test pins
  // logic fed only by variables that class tasks write is not re-evaluated when they change, which held the
  // bypassed resets of test mode at their old value, so edge processes copy these three to the pins
  logic core_reset_pin = 0;
  logic port_reset_pin = 0;
  logic test_mode_pin = 0;

  always @(edge rst_n) core_reset_pin = rst_n;
  always @(edge reg_rst_n) port_reset_pin = reg_rst_n;
  always @(edge test_mode) test_mode_pin = test_mode;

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
    .scan_en(scan_en),
    .test_mode(test_mode_pin),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  real period_ns = 7.637;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #10 reg_clk = ~reg_clk;

  // monitors run on copies of the clocks 1 ps late, because a reset that the bench drives in the
  // time step of an edge reaches the outputs only later in that step
  logic monitor_clk = 0;
  logic monitor_reg_clk = 0;

  always @(clk) monitor_clk <= #1ps clk;
  always @(reg_clk) monitor_reg_clk <= #1ps reg_clk;

  // cycles per sample that firmware writes to SAMPLE_CYCLES, 32 being the reset value
  int sample_cycles_setting = 32;
  bit sample_cycles_given = 0;

  // failures and watchdog
  int failures = 0;
  string test_name = "";
  real deadline_us = 2000.0;

  function automatic void fail(string what);
    failures++;
    $display("BENCH FAIL %s: %s (at %0t)", test_name, what, $realtime);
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

  // core cycle count and reset tracking
  longint cycle = 0;
  longint core_release_cycle = 0;
  bit core_in_reset = 1;
  bit port_in_reset = 1;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge monitor_clk) begin
    if (rst_n !== 1'b1) begin
      core_in_reset = 1;
    end else if (core_in_reset) begin
      core_in_reset = 0;
      core_release_cycle = cycle;
    end
  end

  always @(negedge monitor_reg_clk)
    port_in_reset = (reg_rst_n !== 1'b1);

  // gap link transfers
  int gap_transfers = 0;

  always @(posedge clk)
    if (gap_valid === 1'b1 && gap_ready === 1'b1)
      gap_transfers <= gap_transfers + 1;

  always @(negedge monitor_clk)
    if (rst_n === 1'b0 && gap_ready !== 1'b0)
      fail("gap_ready is high while the core is in reset");

  // register port protocol
  logic req_at_edge = 0;
  logic ack_before = 0;
  realtime last_ack_at = 0;
  realtime core_reset_at = -1;
  realtime core_release_at = -1;
  logic [11:0] addr_at_edge = 0;

  always @(posedge reg_clk) begin
    req_at_edge <= reg_req;
    addr_at_edge <= reg_addr;
  end

  always @(negedge monitor_reg_clk) begin
    if (reg_rst_n === 1'b0 && reg_ack !== 1'b0)
      fail("reg_ack is high while the port is in reset");
    if (reg_ack === 1'b1 && ack_before === 1'b1)
      fail("reg_ack is high for two cycles");
    if (reg_ack === 1'b1 && req_at_edge !== 1'b1)
      fail("reg_ack without a request");
    // the port side sees the core reset through a synchronizer, so an access that the core finished
    // just before the reset may still be acknowledged in the next few port cycles
    if (reg_ack === 1'b1 && rst_n === 1'b0 && addr_at_edge < DUMP && $realtime - core_reset_at > 70.0)
      fail($sformatf("core register 0x%03h acknowledged while the core is in reset", addr_at_edge));
    if (reg_ack === 1'b1)
      last_ack_at = $realtime;
    ack_before = reg_ack;
  end

  // outputs known once out of reset
  int core_quiet = 0;
  int port_quiet = 0;

  always @(negedge monitor_clk) begin
    core_quiet = (rst_n === 1'b1 && reg_rst_n === 1'b1) ? core_quiet + 1 : 0;
    if (core_quiet > 8 && $isunknown({gap_ready, irq, epoch}))
      fail($sformatf("control output unknown after reset: gap_ready %b irq %b epoch %b", gap_ready, irq, epoch));
  end

  always @(negedge monitor_reg_clk) begin
    port_quiet = (rst_n === 1'b1 && reg_rst_n === 1'b1) ? port_quiet + 1 : 0;
    if (port_quiet > 8 && $isunknown(reg_ack))
      fail("reg_ack unknown after reset");
    if (reg_ack === 1'b1 && $isunknown(reg_rdata))
      fail($sformatf("read data unknown at 0x%03h", addr_at_edge));
  end

  // epoch period
  int sample_cycles = 32;
  longint sample_cycles_since = 0;
  longint last_epoch = -1;
  logic epoch_before = 0;
  int epochs_seen = 0;
  int epochs_checked = 0;

  // first epoch after a release, in cycles from it, with the synchronizer's delay of up to 6
  longint first_epoch_low = 0;
  longint first_epoch_high = 0;
  bit first_epoch_known = 0;
  int first_epoch_writes = 0;

  function automatic int effective_cycles(int value);
    return (value < 2) ? 2 : value;
  endfunction

  function automatic longint epoch_length(int value);
    return 4092 * effective_cycles(value);
  endfunction

  always @(negedge monitor_clk) begin
    if (core_in_reset) begin
      last_epoch = -1;
      sample_cycles = 32;
      sample_cycles_since = -1;
      epoch_before = 0;
      first_epoch_low = epoch_length(32);
      first_epoch_high = epoch_length(32) + 6;
      first_epoch_known = 1;
      first_epoch_writes = 0;
    end else begin
      if (sample_cycles_since < 0)
        sample_cycles_since = core_release_cycle;
      if (epoch === 1'b1) begin
        if (epoch_before === 1'b1)
          fail("epoch high for two cycles");
        if (last_epoch < 0) begin
          if (first_epoch_known) begin
            epochs_checked++;
            if (cycle - core_release_cycle < first_epoch_low || cycle - core_release_cycle > first_epoch_high)
              fail($sformatf("first epoch %0d cycles after reset, expected %0d to %0d",
                             cycle - core_release_cycle, first_epoch_low, first_epoch_high));
          end
        end else if (last_epoch >= sample_cycles_since) begin
          epochs_checked++;
          if (cycle - last_epoch != epoch_length(sample_cycles))
            fail($sformatf("epoch interval %0d cycles, expected %0d at %0d cycles a sample",
                           cycle - last_epoch, epoch_length(sample_cycles), sample_cycles));
        end
        last_epoch = cycle;
        epochs_seen++;
      end
      epoch_before = epoch;
    end
  end

  // The write of a new value lands in the sample period in progress, after k periods of 32 cycles,
  // and that period ends at the larger of its count and the new value. k is only known to lie
  // between the cycles of the request and of the acknowledge, so the first epoch gets a range.
  function automatic void first_epoch_after_write(int value, longint issued, longint acknowledged);
    longint lowest = issued < 6 ? 0 : (issued - 6) / 32;
    longint highest = acknowledged / 32;
    int cycles = effective_cycles(value);
    int shortest = (cycles < 32) ? cycles : 32;
    int longest = (cycles < 32) ? 32 : cycles;
    first_epoch_writes++;
    first_epoch_known = first_epoch_writes == 1;
    first_epoch_low = 32 * lowest + shortest + cycles * (4091 - lowest);
    first_epoch_high = 32 * lowest + longest + cycles * (4091 - lowest) + 6;
    for (longint k = lowest + 1; k <= highest; k++) begin
      longint low = 32 * k + shortest + cycles * (4091 - k);
      longint high = 32 * k + longest + cycles * (4091 - k) + 6;
      if (low < first_epoch_low)
        first_epoch_low = low;
      if (high > first_epoch_high)
        first_epoch_high = high;
    end
  endfunction

  // register port master
  bit port_lock = 0;

  // One process drives the port. Tasks queue their accesses to it, because the simulator copies a
  // task into every caller and the handshake written out at each call made the bench slow to build.
  bit [44:0] port_requests[$];
  int port_tickets = 0;
  int port_served = 0;
  bit [31:0] port_result;

  initial begin
    bit [44:0] request;
    int waited;
    forever begin
      @(negedge reg_clk);
      if (port_requests.size() > 0 && !port_lock) begin
        request = port_requests.pop_front();
        waited = 0;
        port_lock = 1;
        reg_req = 1;
        reg_we = request[44];
        reg_addr = request[43:32];
        reg_wdata = request[31:0];
        do begin
          @(negedge reg_clk);
          waited++;
          if (waited > 5000) begin
            fail($sformatf("no acknowledge at 0x%03h", request[43:32]));
            finish_run();
          end
        end while (reg_ack !== 1'b1);
        port_result = reg_rdata;
        @(negedge reg_clk);
        reg_req = 0;
        reg_we = 0;
        port_lock = 0;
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

  bit reader_on = 0;
  bit reader_irq = 0;
  bit reader_busy = 0;
  int reader_pause = 0;
  bit [7:0] read_pointer = 0;
  bit [7:0] write_seen = 0;
  longint write_seen_cycle = 0;
  int reader_passes = 0;
  int reader_limit = -1;

  class bench;

    task automatic port_take();
      while (port_lock)
        @(negedge reg_clk);
      port_lock = 1;
    endtask

    task automatic reg_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, output bit [31:0] rdata);
      int ticket = port_tickets++;
      port_requests.push_back({write, addr, wdata});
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

    task automatic reg_expect(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
      bit [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("register 0x%03h reads %h, expected %h (mask %h)", addr, data, expected, mask));
    endtask

    task automatic status_wait(int bit_index, bit value, int limit_us = 500);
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

    task automatic errors_expect(bit [31:0] expected);
      bit [31:0] data;
      reg_read(ERRORS, data);
      if (data[5:0] !== expected[5:0])
        fail($sformatf("ERRORS reads %02h, expected %02h", data[5:0], expected[5:0]));
      if (data[5:0] != 0)
        reg_write(ERRORS, data);
    endtask

    task automatic core_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    // front end
    task automatic fe_send(bit [3:0] samples[], int count, bit window, int spacing);
      for (int k = 0; k < count; k++) begin
        @(negedge clk);
        fe_valid = 1;
        fe_window = window;
        {fe_i, fe_q} = (k < samples.size()) ? samples[k] : 4'($urandom);
        for (int idle = 1; idle < spacing; idle++) begin
          @(negedge clk);
          fe_valid = 0;
        end
      end
      @(negedge clk);
      fe_valid = 0;
    endtask

    task automatic fe_idle_window_samples(int count, int spacing);
      bit [3:0] none[];
      fe_send(none, count, 0, spacing);
    endtask

    function automatic bit gap_link_idle();
      return gap_queue.size() == 0 && gap_valid == 0 && gap_ready === 1'b1;
    endfunction

    task automatic gap_drain(int limit_us = 1000);
      realtime limit = $realtime + limit_us * 1000.0;
      while (gap_queue.size() > 0 || gap_valid) begin
        @(negedge clk);
        if ($realtime > limit) begin
          fail($sformatf("gap record %h not taken", gap_data));
          return;
        end
      end
    endtask

    // reference model of the channel states along the sequence of captured windows
    int lanes = 6;
    window_c windows[$];
    int base_window = 0;
    chan_t state_now [256];
    int state_window [256];
    bit state_post [256];
    bit known [256];
    int channels_value = 0;
    bit capture_on = 0;
    int seq_next = 0;

    function automatic void model_rebase(bit keep);
      base_window = windows.size();
      for (int ch = 0; ch < 256; ch++) begin
        state_window[ch] = base_window;
        state_post[ch] = 0;
        if (!keep)
          known[ch] = 0;
      end
    endfunction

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

    function automatic int find_window(int seq);
      for (int wi = windows.size() - 1; wi >= base_window; wi--)
        if (windows[wi].seq == seq)
          return wi;
      return -1;
    endfunction

    // moves every channel to the sample that HOLD_INFO says it refers to
    function automatic void model_hold_point(bit [31:0] info);
      bit started = info[17];
      bit applied = info[16];
      int next_group = int'(info[15:8]);
      int wi;
      if (!started) begin
        for (int ch = 0; ch < 256; ch++)
          if (position_before(ch, base_window, 0))
            bring(ch, base_window, 0);
        return;
      end
      wi = find_window(int'(info[7:0]));
      if (wi < 0) begin
        fail($sformatf("HOLD_INFO %h names a window that was never captured", info));
        return;
      end
      for (int ch = 0; ch < 256; ch++) begin
        if (applied)
          bring(ch, wi + 1, 0);
        else if (ch < windows[wi].channels && ch / lanes < next_group)
          bring(ch, wi, 1);
        else
          bring(ch, wi, 0);
      end
    endfunction

    function automatic window_c new_window(int total, bit capture);
      window_c w = new();
      w.total = total;
      w.kept = total;
      w.channels = channels_value;
      w.samples = new[total];
      for (int k = 0; k < total; k++)
        w.samples[k] = 4'($urandom);
      if (capture && capture_on) begin
        w.seq = seq_next;
        seq_next = (seq_next + 1) % 256;
        windows.push_back(w);
      end else begin
        w.seq = -1;
      end
      return w;
    endfunction

    task automatic send_window(window_c w, int spacing = 1, int tail = 2);
      fe_send(w.samples, w.total, 1, spacing);
      fe_idle_window_samples(tail, spacing);
    endtask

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

    function automatic bit gaps_known_before(int wi);
      for (int k = base_window; k < wi; k++)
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

    // counts the records still to come without building them, since a firmware write under a hold
    // may still change the state that a group loads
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

    task automatic records_wait(int limit_us = 1000);
      realtime limit = $realtime + limit_us * 1000.0;
      while (records_outstanding() != 0) begin
        core_cycles(20);
        if ($realtime > limit) begin
          fail($sformatf("%0d records did not arrive", records_outstanding()));
          return;
        end
      end
    endtask

    function automatic void check_record(bit [31:0] words[8]);
      record_t want;
      if (expected.size() == 0)
        void'(next_block());
      if (expected.size() == 0) begin
        fail($sformatf("record not expected: header %h", words[0]));
        return;
      end
      want = expected.pop_front();
      records_checked++;
      for (int k = 0; k < 8; k++)
        if (words[k] !== want[32 * k +: 32]) begin
          fail($sformatf("record %0d (channel %0d, window %0d, ms %0d) word %0d reads %h, expected %h",
                         records_checked, want[31:24], want[23:16], want[15:12], k, words[k], want[32 * k +: 32]));
          return;
        end
    endfunction

    // firmware reader of the dump ring
    task automatic read_dumps();
      bit [31:0] data;
      int pending;
      reg_read(DUMP_WRITE, data);
      write_seen = data[7:0];
      write_seen_cycle = cycle;
      if (data > 191)
        fail($sformatf("DUMP_WRITE reads %0d", data));
      pending = (int'(data[7:0]) + 192 - int'(read_pointer)) % 192;
      if (pending > DUMP_RECORDS)
        fail($sformatf("%0d records pending", pending));
      for (int r = 0; r < pending; r++) begin
        bit [31:0] words[8];
        if (reader_limit >= 0 && records_checked >= reader_limit) begin
          pending = r;
          break;
        end
        for (int k = 0; k < 8; k++) begin
          reg_read(DUMP + 12'(8 * (read_pointer % DUMP_RECORDS) + k), data);
          words[k] = data;
        end
        check_record(words);
        read_pointer = (read_pointer + 1) % 192;
        if (reader_pause > 0) begin
          reg_write(DUMP_READ, 32'(read_pointer));
          repeat (reader_pause) @(negedge reg_clk);
        end
      end
      if (reader_pause == 0 && pending > 0)
        reg_write(DUMP_READ, 32'(read_pointer));
      reader_passes++;
    endtask

    // waits until every expected record is read and the link and replay are quiet
    task automatic wait_idle(int limit_us = 1000);
      bit [31:0] data;
      int quiet = 0;
      realtime limit = $realtime + limit_us * 1000.0;
      while (quiet < 2) begin
        core_cycles(50);
        if ($realtime > limit) begin
          fail($sformatf("not idle: %0d records outstanding, %0d gap records queued", records_outstanding(), gap_queue.size()));
          return;
        end
        if (gap_link_idle() && records_outstanding() == 0) begin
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

    // channel state access
    function automatic chan_t random_state(int prn);
      chan_t s;
      s[31:0] = $urandom;
      case ($urandom_range(0, 7))
        0: s[63:32] = 32'h7FFF_FFFF;
        1: s[63:32] = 32'h8000_0000;
        2: s[63:32] = $urandom;
        default: s[63:32] = 32'($urandom_range(0, 10_500_000)) - 32'd5_250_000;
      endcase
      s[95:64] = $urandom;
      s[105:96] = 10'($urandom_range(0, 1022));
      s[111:106] = 6'(prn);
      case ($urandom_range(0, 5))
        0: s[127:112] = 16'h7FFF;
        1: s[127:112] = 16'h8000;
        default: s[127:112] = 16'($urandom);
      endcase
      return s;
    endfunction

    task automatic hold_take(output bit [31:0] info);
      reg_write(CTRL, CTRL_HOLD);
      status_wait(ST_HOLD_GRANT, 1);
      reg_read(HOLD_INFO, info);
      model_hold_point(info);
    endtask

    task automatic hold_release(bit [31:0] info);
      bit [31:0] again;
      reg_read(HOLD_INFO, again);
      if (again !== info)
        fail($sformatf("HOLD_INFO changed during the hold: %h then %h", info, again));
      reg_write(CTRL, 0);
    endtask

    task automatic state_write(int ch, chan_t s);
      reg_write(STATE_CHANNEL, ch);
      for (int k = 0; k < 4; k++)
        reg_write(STATE_WORD + 12'(k), s[32 * k +: 32]);
      reg_write(STATE_COMMAND, 2);
      state_now[ch] = s;
      known[ch] = 1;
    endtask

    task automatic state_read(int ch, output chan_t s);
      bit [31:0] data;
      reg_write(STATE_CHANNEL, ch);
      reg_write(STATE_COMMAND, 1);
      for (int k = 0; k < 4; k++) begin
        reg_read(STATE_WORD + 12'(k), data);
        s[32 * k +: 32] = data;
      end
    endtask

    task automatic state_check(int ch);
      chan_t s;
      if (!known[ch])
        return;
      state_read(ch, s);
      if (s !== state_now[ch])
        fail($sformatf("channel %0d state %h, stepping gives %h", ch, s, state_now[ch]));
    endtask

    task automatic states_check_all(int extra_first = 256, int extra_count = 0);
      for (int ch = 0; ch < channels_value; ch++)
        state_check(ch);
      for (int ch = extra_first; ch < extra_first + extra_count && ch < 256; ch++)
        state_check(ch);
    endtask

    task automatic load_channels(int active, int extra, int prn_zero = -1);
      bit [31:0] info;
      hold_take(info);
      for (int ch = 0; ch < active + extra && ch < 256; ch++)
        state_write(ch, random_state((ch == prn_zero) ? 0 : $urandom_range(1, 63)));
      reg_write(CHANNELS, active);
      channels_value = active;
      reg_expect(CHANNELS, active);
      hold_release(info);
    endtask

    task automatic arm(int seq);
      bit [31:0] starts;
      reg_read(WINDOW_STARTS, starts);
      reg_write(ARM, {16'd0, starts[7:0], 8'(seq)});
      reg_expect(STATUS, 32'h1 << ST_CAPTURE_EN, 32'h1 << ST_CAPTURE_EN);
      errors_expect(0);
      capture_on = 1;
      seq_next = seq;
    endtask

    // resets
    task automatic core_reset(realtime length = 80ns);
      @(negedge clk);
      #1ns;
      rst_n = 0;
      core_reset_at = $realtime;
      #(length);
      rst_n = 1;
      core_release_at = $realtime;
    endtask

    task automatic port_reset(realtime length = 80ns);
      @(negedge reg_clk);
      #1ns;
      reg_rst_n = 0;
      #(length);
      reg_rst_n = 1;
    endtask

    function automatic void model_core_reset();
      model_rebase(0);
      expected.delete();
      expected_window = windows.size();
      expected_group = 0;
      read_pointer = 0;
      channels_value = 0;
      capture_on = 0;
    endfunction

    task automatic power_on();
      bit [31:0] id;
      rst_n = 0;
      reg_rst_n = 0;
      repeat (6) @(negedge reg_clk);
      rst_n = 1;
      reg_rst_n = 1;
      repeat (4) @(negedge reg_clk);
      reg_read(ID, id);
      if (id[31:8] !== 24'h6BB001)
        fail($sformatf("ID reads %h", id));
      lanes = int'(id[7:0]);
      if (lanes < 4 || lanes > 8) begin
        fail($sformatf("ID gives %0d lanes", lanes));
        lanes = 6;
      end
      model_core_reset();
      program_sample_cycles();
    endtask

    task automatic reset_values_check();
      reg_expect(CTRL, 0);
      reg_expect(STATUS, 0, 32'h7F);
      reg_expect(ERRORS, 0);
      reg_expect(IRQ_ENABLE, 0);
      reg_expect(ARM, 0, 32'hFF);
      reg_expect(CHANNELS, 0);
      reg_expect(SAMPLE_CYCLES, 32);
      reg_expect(DUMP_WRITE, 0);
      reg_expect(DUMP_READ, 0);
      reg_expect(HOLD_INFO, 0);
      reg_expect(STATE_CHANNEL, 0);
      for (int k = 0; k < 4; k++)
        reg_expect(STATE_WORD + 12'(k), 0);
      if (irq !== 1'b0)
        fail("irq high after reset");
    endtask

    // workload at the real sample rate
    task automatic test_workload();
      window_c w;
      longint start_cycle;
      longint end_cycle;
      int groups;
      int records;
      bit [31:0] info;
      bit [7:0] final_pointer;
      int spacing = effective_cycles(sample_cycles_setting);
      deadline_us = (spacing > 32) ? 6000.0 * spacing / 32.0 : 6000.0;
      power_on();
      load_channels(4 * lanes, 2);
      groups = 4;
      reg_write(IRQ_ENABLE, 1);
      arm(1);
      reader_irq = 1;
      reader_pause = 2;
      reader_on = 1;

      w = new_window(4 * SEGMENT_SAMPLES, 1);
      records = 0;
      for (int ch = 0; ch < w.channels; ch++)
        if (state_now[ch][111:106] != 0)
          records += 4;
      final_pointer = 8'(records % 192);
      fe_send(w.samples, w.total, 1, spacing);
      @(negedge clk);
      fe_valid = 1;
      fe_window = 0;
      @(posedge clk);
      start_cycle = cycle;
      $display("FIGURE replay_start_ns %0.0f", $realtime);
      @(negedge clk);
      fe_valid = 0;
      queue_gap(w, 20000 + $urandom_range(0, 50000));

      // the reader stops before the last segment's records, so that the write pointer is polled alone
      reader_limit = records - lanes;
      while (records_checked < reader_limit)
        core_cycles(20);
      reader_on = 0;
      while (port_lock)
        @(negedge reg_clk);
      do begin
        bit [31:0] data;
        reg_read(DUMP_WRITE, data);
        write_seen = data[7:0];
        if ($realtime > deadline_us * 1000.0 - 500_000.0) begin
          fail("workload records did not all arrive");
          break;
        end
      end while (write_seen != final_pointer);
      end_cycle = cycle;
      reader_limit = -1;
      reader_irq = 0;
      reader_on = 1;
      $display("FIGURE replay_end_ns %0.0f", $realtime);
      $display("FIGURE ms_cycles %0d", (end_cycle - start_cycle) / (4 * groups));

      wait_idle();
      reader_on = 0;
      hold_take(info);
      if (info[17:16] != 2'b11)
        fail($sformatf("HOLD_INFO %h after the gap", info));
      states_check_all(4 * lanes, 2);
      hold_release(info);
      if (epochs_checked < 3)
        fail($sformatf("only %0d epoch intervals checked", epochs_checked));
    endtask

    // gaps of 0 to 8 periods and the longest gap, against stepping
    task automatic test_gaps();
      window_c w;
      window_c first;
      window_c big;
      bit [31:0] info;
      deadline_us = 3000;

      for (int k = 0; k < 3; k++) begin
        chan_t s = random_state(1);
        longint length = (1 << 24) - 1 + $urandom_range(0, 9000);
        s[127:112] = (k == 0) ? 16'h7FFF : (k == 1) ? 16'h8000 : 16'($urandom);
        if (advance_sum(s, length) != advance_step(s, length))
          fail($sformatf("summed extrapolation differs from stepping at L = %0d", length));
      end
      for (int k = 0; k < 200; k++) begin
        chan_t s = random_state(1);
        longint length = $urandom_range(0, 70000);
        if (advance_sum(s, length) != advance_step(s, length))
          fail($sformatf("summed extrapolation differs from stepping at L = %0d", length));
      end

      power_on();
      load_channels(lanes + 2, 256 - lanes - 2);
      arm(1);
      reader_on = 1;

      for (int gap = 0; gap <= 8; gap++) begin
        w = new_window((gap == 4) ? SEGMENT_SAMPLES + 5 : $urandom_range(1, 2500), 1);
        send_window(w, 1, 1 + gap % 3);
        queue_gap(w, gap);
        wait_idle();
        hold_take(info);
        if (info[17:16] != 2'b11)
          fail($sformatf("HOLD_INFO %h after gap %0d", info, gap));
        states_check_all(lanes + 2, 3);
        state_check(255);
        hold_release(info);
      end

      w = new_window(3001, 1);
      send_window(w);
      queue_gap(w, (1 << 24) - 1);
      wait_idle();
      hold_take(info);
      for (int ch = 0; ch < 256; ch++)
        state_check(ch);
      hold_release(info);

      // the first window's replay waits on its late gap record, so the third overruns the ring
      first = new_window(500, 1);
      send_window(first);
      big = new_window(30000, 1);
      send_window(big);
      records_wait();
      w = new_window(8000, 1);
      w.kept = 16 * (RING_WORDS - (big.total + 15) / 16);
      send_window(w);
      queue_gap(first, 3);
      queue_gap(big, 17);
      queue_gap(w, (3 << 22) + 12345);
      wait_idle();
      errors_expect(32'h1 << ERR_OVERRUN);
      hold_take(info);
      for (int ch = 0; ch < 256; ch++)
        state_check(ch);
      hold_release(info);
    endtask

    // overrun behind a full result buffer, and the range descriptor
    task automatic test_overrun();
      window_c filler;
      window_c first;
      window_c second;
      window_c dropped [4];
      window_c last;
      bit [31:0] data;
      bit [31:0] info;
      deadline_us = 4000;
      power_on();
      load_channels(24, 2);
      arm(1);

      filler = new_window(4 * SEGMENT_SAMPLES, 1);
      send_window(filler);
      queue_gap(filler, 100);
      first = new_window(12000, 1);
      send_window(first);
      queue_gap(first, 200);
      core_cycles(25000);

      reg_read(DUMP_WRITE, data);
      if (data != DUMP_RECORDS)
        fail($sformatf("DUMP_WRITE reads %0d with the buffer full", data));
      reg_expect(STATUS, 32'h1 << ST_REPLAY_BUSY, 32'h1 << ST_REPLAY_BUSY);

      second = new_window(30000, 1);
      second.kept = 16 * (RING_WORDS - (first.total + 15) / 16);
      send_window(second);
      for (int k = 0; k < 4; k++) begin
        dropped[k] = new_window(300, 1);
        dropped[k].kept = 0;
        send_window(dropped[k], 1, 4);
      end
      queue_gap(second, 300);
      for (int k = 0; k < 4; k++)
        queue_gap(dropped[k], 40 + k);

      reg_read(DUMP_WRITE, data);
      if (data != DUMP_RECORDS)
        fail($sformatf("DUMP_WRITE moved to %0d with no record free", data));
      reg_expect(ERRORS, 32'h1 << ERR_OVERRUN, 32'h3F);

      reader_pause = 20;
      reader_on = 1;
      wait_idle(5000);
      last = new_window(1000, 1);
      send_window(last);
      queue_gap(last, 12);
      wait_idle();
      errors_expect(32'h1 << ERR_OVERRUN);
      hold_take(info);
      if (info[17:16] != 2'b11 || info[7:0] != 8'(last.seq))
        fail($sformatf("HOLD_INFO %h after the last gap", info));
      states_check_all(24, 2);
      hold_release(info);

      hold_inside_range();
    endtask

    // gap records early, late, duplicated, stale, lost, and across a core reset
    task automatic test_gap_link();
      window_c w;
      window_c waiting;
      bit [31:0] info;
      bit [31:0] data;
      int held;
      int refused;
      deadline_us = 3000;
      power_on();
      load_channels(lanes, 2);
      arm(10);
      reader_on = 1;

      w = new_window(1500, 1);
      send_window(w);
      queue_gap(w, 5);
      wait_idle();

      waiting = new_window(800, 1);
      send_window(waiting);
      w = new_window(600, 1);
      send_window(w);
      core_cycles(3000);
      reg_expect(STATUS, 32'h1 << ST_GAP_WAIT, (32'h1 << ST_GAP_WAIT) | (32'h1 << ST_REPLAY_BUSY));
      queue_gap(waiting, 7);
      queue_gap(w, 9);
      wait_idle();
      reg_expect(STATUS, 0, 32'h1 << ST_GAP_WAIT);

      gap_queue.push_back({8'(waiting.seq), 24'd7});
      core_cycles(100);
      errors_expect(32'h1 << ERR_GAP_STALE);
      gap_queue.push_back({8'd5, 24'd100});
      core_cycles(100);
      errors_expect(32'h1 << ERR_GAP_STALE);
      hold_take(info);
      states_check_all(lanes, 2);
      hold_release(info);

      // lost record, then recovery by a flush under the hold
      waiting = new_window(700, 1);
      send_window(waiting);
      w = new_window(500, 1);
      send_window(w);
      records_wait();
      refused = w.seq;
      gap_queue.push_back({8'(refused), 24'd3});
      core_cycles(200);
      errors_expect(32'h1 << ERR_GAP_ORDER);
      reg_expect(STATUS, 32'h1 << ST_GAP_WAIT, 32'h1 << ST_GAP_WAIT);
      hold_take(info);
      if (info != {14'd0, 2'b10, 8'((lanes + lanes - 1) / lanes), 8'(waiting.seq)})
        fail($sformatf("HOLD_INFO %h while a window waits on its gap", info));
      states_check_all(lanes, 2);
      reg_write(CTRL, CTRL_HOLD | CTRL_FLUSH);
      reg_read(HOLD_INFO, info);
      if (info[17] != 0)
        fail($sformatf("HOLD_INFO %h after a flush", info));
      reg_expect(STATUS, 0, 32'h1 << ST_GAP_WAIT);
      reg_expect(CTRL, CTRL_HOLD);
      model_rebase(1);
      expected_window = windows.size();
      expected_group = 0;
      states_check_all(lanes, 2);
      hold_release(info);

      // the next window takes the refused record's number and must wait for a record of its own
      arm(refused);
      w = new_window(900, 1);
      send_window(w);
      records_wait();
      core_cycles(200);
      reg_expect(STATUS, 32'h1 << ST_GAP_WAIT, 32'h1 << ST_GAP_WAIT);
      queue_gap(w, 11);
      wait_idle();
      hold_take(info);
      states_check_all(lanes, 2);
      hold_release(info);

      // a record held on the link through a core reset must be discarded afterwards
      held = (seq_next + 1) % 256;
      gap_queue.push_back({8'(seq_next), 24'd500});
      gap_queue.push_back({8'(held), 24'd99999});
      core_cycles(200);
      if (gap_valid !== 1'b1)
        fail("the second gap record was taken while the first one waits");
      core_reset();
      model_core_reset();
      gap_drain();
      core_cycles(50);
      errors_expect(0);
      program_sample_cycles();
      load_channels(lanes, 2);
      arm(held);
      reader_on = 1;
      w = new_window(1000, 1);
      send_window(w);
      queue_gap(w, 77);
      wait_idle();
      hold_take(info);
      if (info[17:16] != 2'b11 || info[7:0] != 8'(w.seq))
        fail($sformatf("HOLD_INFO %h after the reset", info));
      states_check_all(lanes, 2);
      hold_release(info);

      // a record that arrives before its window starts waits for it
      w = new_window(1100, 1);
      queue_gap(w, 21);
      gap_drain();
      core_cycles(100);
      send_window(w);
      wait_idle();
      errors_expect(0);
      hold_take(info);
      states_check_all(lanes, 2);
      hold_release(info);

      // a record refused while the window before it waits leaves that window waiting for its own
      waiting = new_window(600, 1);
      send_window(waiting);
      w = new_window(400, 1);
      send_window(w);
      records_wait();
      gap_queue.push_back({8'(w.seq), 24'd4444});
      core_cycles(200);
      errors_expect(32'h1 << ERR_GAP_ORDER);
      queue_gap(waiting, 13);
      records_wait();
      core_cycles(200);
      reg_expect(STATUS, 32'h1 << ST_GAP_WAIT, 32'h1 << ST_GAP_WAIT);
      queue_gap(w, 15);
      wait_idle();
      errors_expect(0);
      hold_take(info);
      states_check_all(lanes, 2);
      hold_release(info);

      sequence_wrap();
    endtask

    // firmware access to channel state, with and without the hold
    task automatic refused_access(int ch);
      bit [31:0] data;
      reg_write(STATE_CHANNEL, ch);
      reg_write(STATE_COMMAND, 1);
      errors_expect(32'h1 << ERR_ACCESS);
      reg_write(STATE_COMMAND, 2);
      errors_expect(32'h1 << ERR_ACCESS);
      reg_write(CHANNELS, channels_value + 1);
      errors_expect(32'h1 << ERR_ACCESS);
    endtask

    task automatic test_state_access();
      window_c w;
      window_c next;
      bit [31:0] info;
      bit [31:0] data;
      chan_t s;
      chan_t next_state;
      deadline_us = 3000;
      power_on();
      load_channels(2 * lanes, 2);
      arm(1);

      // staging words and refused commands while idle
      for (int k = 0; k < 4; k++)
        reg_write(STATE_WORD + 12'(k), 32'hA5A5_0000 + k);
      refused_access(3);
      for (int k = 0; k < 4; k++)
        reg_expect(STATE_WORD + 12'(k), 32'hA5A5_0000 + k);
      reg_expect(STATE_CHANNEL, 3);
      reg_expect(STATE_COMMAND, 0);
      reg_expect(CHANNELS, channels_value);
      reg_write(CTRL, CTRL_FLUSH);
      errors_expect(32'h1 << ERR_ACCESS);
      reader_on = 1;

      // refused during replay, then a hold granted at a group boundary
      w = new_window(2 * SEGMENT_SAMPLES + 100, 1);
      send_window(w);
      status_wait(ST_REPLAY_BUSY, 1);
      refused_access(0);
      reg_write(CTRL, CTRL_HOLD);
      status_wait(ST_HOLD_GRANT, 1);
      reg_read(HOLD_INFO, info);
      model_hold_point(info);
      if (info[17:16] != 2'b10 || info[15:8] == 0 || info[7:0] != 8'(w.seq))
        fail($sformatf("HOLD_INFO %h in the middle of a window", info));
      states_check_all(2 * lanes, 2);
      state_write(1, random_state(9));
      state_write(2 * lanes - 1, random_state(44));
      state_check(1);
      hold_release(info);

      // hold asked for while the extrapolation runs and the next window waits
      next = new_window(1200, 1);
      send_window(next);
      queue_gap(w, 1234);
      status_wait(ST_EXTRAP_BUSY, 1);
      reg_write(STATE_CHANNEL, 2);
      reg_write(STATE_COMMAND, 2);
      reg_write(CTRL, CTRL_HOLD);
      errors_expect(32'h1 << ERR_ACCESS);
      status_wait(ST_HOLD_GRANT, 1);
      reg_read(HOLD_INFO, info);
      model_hold_point(info);
      reg_expect(STATUS, 0, 32'h1 << ST_EXTRAP_BUSY);
      states_check_all(2 * lanes, 2);
      s = random_state(63);
      state_write(2, s);
      state_write(lanes + 1, random_state(38));
      state_write(2 * lanes, random_state(5));
      hold_release(info);
      queue_gap(next, 4321);
      wait_idle();
      hold_take(info);
      if (info[17:16] != 2'b11 || info[7:0] != 8'(next.seq))
        fail($sformatf("HOLD_INFO %h at the end", info));
      states_check_all(2 * lanes, 2);
      hold_release(info);
      errors_expect(0);

      // hold asked for while the only group is loaded, with a commit refused before the grant
      hold_take(info);
      reg_write(CHANNELS, lanes);
      channels_value = lanes;
      hold_release(info);
      w = new_window(4 * SEGMENT_SAMPLES, 1);
      reg_read(DUMP_WRITE, data);
      fork
        send_window(w);
        begin
          bit [31:0] pointer;
          status_wait(ST_REPLAY_BUSY, 1);
          do
            reg_read(DUMP_WRITE, pointer);
          while (pointer == data);
        end
      join_any
      reg_write(CTRL, CTRL_HOLD);
      reg_write(STATE_CHANNEL, 0);
      reg_write(STATE_COMMAND, 2);
      reg_expect(STATUS, 0, 32'h1 << ST_HOLD_GRANT);
      errors_expect(32'h1 << ERR_ACCESS);
      status_wait(ST_HOLD_GRANT, 1, 1000);
      wait fork;
      reg_read(HOLD_INFO, info);
      if (info != {14'd0, 2'b10, 8'd1, 8'(w.seq)})
        fail($sformatf("HOLD_INFO %h after a hold asked for during the only group", info));
      model_hold_point(info);
      s = random_state(17);
      state_write(0, s);
      state_read(0, next_state);
      if (next_state !== s)
        fail($sformatf("channel 0 reads %h after the commit of %h", next_state, s));
      hold_release(info);
      queue_gap(w, 2345);
      wait_idle();
      hold_take(info);
      states_check_all(lanes, 2);
      hold_release(info);
      errors_expect(0);

      channel_count_in_window();
    endtask

    // arming against window starts, and records while capture is off
    task automatic discarded_records(int count);
      for (int k = 0; k < count; k++) begin
        longint start = cycle;
        gap_queue.push_back($urandom);
        gap_drain();
        if (cycle - start > 8)
          fail($sformatf("a record with capture off took %0d cycles", cycle - start));
        core_cycles(3);
        if (gap_ready !== 1'b1)
          fail("gap_ready low after a discarded record");
      end
      errors_expect(0);
    endtask

    task automatic test_arming();
      window_c w;
      window_c outside;
      bit [31:0] data;
      bit [31:0] info;
      deadline_us = 3000;
      power_on();
      load_channels(lanes, 0);
      reader_on = 1;
      reg_expect(WINDOW_STARTS, 0);

      outside = new_window(200, 0);
      send_window(outside);
      reg_expect(WINDOW_STARTS, 1);
      discarded_records(4);
      reg_write(ARM, {16'd0, 8'd0, 8'd30});
      errors_expect(32'h1 << ERR_ARM_LATE);
      reg_expect(STATUS, 0, 32'h1 << ST_CAPTURE_EN);
      reg_expect(ARM, {16'd0, 8'd1, 8'd0});

      // the arming write loses the race against a window start
      outside = new_window(3000, 0);
      reg_read(WINDOW_STARTS, data);
      fork
        send_window(outside);
        begin
          core_cycles(20);
          reg_write(ARM, {16'd0, data[7:0], 8'd50});
          errors_expect(32'h1 << ERR_ARM_LATE);
          reg_expect(STATUS, 0, 32'h1 << ST_CAPTURE_EN);
          reg_read(WINDOW_STARTS, data);
          reg_write(ARM, {16'd0, data[7:0], 8'd51});
          errors_expect(0);
          reg_expect(STATUS, 32'h1 << ST_CAPTURE_EN, (32'h1 << ST_CAPTURE_EN) | (32'h1 << ST_CAPTURING));
        end
      join
      capture_on = 1;
      seq_next = 51;
      reg_expect(WINDOW_STARTS, 2);

      w = new_window(1000, 1);
      send_window(w);
      queue_gap(w, 123);
      w = new_window(600, 1);
      send_window(w);
      queue_gap(w, 45);
      wait_idle();

      // a stop seals the window at once
      w = new_window(400, 1);
      fe_send(w.samples, w.total, 1, 1);
      reg_write(CTRL, CTRL_STOP);
      capture_on = 0;
      reg_expect(STATUS, 0, (32'h1 << ST_CAPTURE_EN) | (32'h1 << ST_CAPTURING));
      reg_expect(CTRL, 0);
      outside = new_window(300, 0);
      fe_send(outside.samples, outside.total, 1, 1);
      fe_idle_window_samples(2, 1);
      queue_gap(w, 6);
      wait_idle();
      discarded_records(3);

      reg_read(WINDOW_STARTS, data);
      reg_write(ARM, {16'd0, data[7:0], 8'd60});
      capture_on = 1;
      seq_next = 60;
      w = new_window(700, 1);
      send_window(w);
      queue_gap(w, 8);
      wait_idle();
      hold_take(info);
      if (info[17:16] != 2'b11 || info[7:0] != 8'd60)
        fail($sformatf("HOLD_INFO %h after re-arming", info));
      states_check_all();
      hold_release(info);
      errors_expect(0);
    endtask

    // resets alone, together, at the minimum length and across a register transfer
    task automatic random_traffic(int length);
      window_c w;
      fork
        begin
          w = new_window($urandom_range(100, 3000), 0);
          send_window(w, $urandom_range(1, 3));
          w = new_window($urandom_range(100, 3000), 0);
          send_window(w, 1);
        end
        begin
          repeat (length) begin
            case ($urandom_range(0, 5))
              0: reg_write(IRQ_ENABLE, $urandom);
              1: reg_write(CTRL, CTRL_HOLD & $urandom);
              2: reg_write(ARM, $urandom);
              3: reg_write(STATE_WORD + 12'($urandom_range(0, 3)), $urandom);
              4: gap_queue.push_back($urandom);
              default: reg_write(DUMP + 12'($urandom_range(0, 767)), $urandom);
            endcase
          end
        end
      join
    endtask

    task automatic short_function_check(int seq);
      window_c w;
      bit [31:0] info;
      load_channels(lanes, 1);
      arm(seq);
      reader_on = 1;
      w = new_window($urandom_range(300, 1500), 1);
      send_window(w);
      queue_gap(w, $urandom_range(0, 100000));
      wait_idle();
      hold_take(info);
      states_check_all(lanes, 1);
      hold_release(info);
      reader_on = 0;
    endtask

    task automatic test_resets();
      window_c w;
      bit [31:0] data;
      bit [31:0] id;
      deadline_us = 3000;
      power_on();
      reg_read(ID, id);
      load_channels(lanes, 2);
      arm(1);
      reader_on = 1;

      // core reset in the middle of a replay, with a window, a gap record and a read in flight
      w = new_window(6000, 1);
      send_window(w);
      queue_gap(w, 50);
      gap_queue.push_back({8'(seq_next), 24'd9});
      status_wait(ST_REPLAY_BUSY, 1);
      reader_on = 0;
      while (port_lock)
        @(negedge reg_clk);
      fork
        fe_send(w.samples, 300, 1, 1);
        reg_expect(ID, id);
        begin
          core_cycles(7);
          core_reset();
        end
      join
      model_core_reset();
      fe_idle_window_samples(2, 1);
      gap_drain();
      reg_expect(WINDOW_STARTS, 1);
      errors_expect(0);
      reset_values_check();
      program_sample_cycles();

      // accesses in the first cycle after the core reset ends
      fork
        fe_send(w.samples, 40, 1, 1);
        core_reset();
      join
      fork
        reg_expect(ID, id);
        gap_queue.push_back({8'd1, 24'd1});
        fe_send(w.samples, 40, 1, 1);
      join
      fe_idle_window_samples(2, 1);
      gap_drain();
      reg_expect(WINDOW_STARTS, 1);
      errors_expect(0);
      reset_values_check();
      program_sample_cycles();
      short_function_check(5);

      // port reset alone while the core replays
      reg_write(IRQ_ENABLE, 32'h0000_2A00);
      reg_write(STATE_WORD + 1, 32'h1357_9BDF);
      reader_on = 1;
      w = new_window(3000, 1);
      send_window(w);
      queue_gap(w, 88);
      status_wait(ST_REPLAY_BUSY, 1);
      reader_on = 0;
      while (port_lock)
        @(negedge reg_clk);
      port_take();
      @(negedge reg_clk);
      reg_req = 1;
      reg_we = 0;
      reg_addr = STATUS;
      repeat (2) @(negedge reg_clk);
      #1ns;
      reg_rst_n = 0;
      reg_req = 0;
      #80ns;
      reg_rst_n = 1;
      port_lock = 0;
      reg_expect(ID, id);
      reg_expect(IRQ_ENABLE, 32'h0000_2A00);
      reg_expect(STATE_WORD + 1, 32'h1357_9BDF);
      if (sample_cycles_given)
        reg_expect(SAMPLE_CYCLES, sample_cycles_setting);
      reg_write(IRQ_ENABLE, 0);
      reader_on = 1;
      wait_idle();
      reader_on = 0;

      // minimum-length resets from a random state
      for (int round = 0; round < 3; round++) begin
        random_traffic(30);
        case (round)
          0: core_reset();
          1: begin
            reg_write(IRQ_ENABLE, 32'h0000_0100);
            port_reset();
            reg_expect(ID, id);
            reg_expect(IRQ_ENABLE, 32'h0000_0100);
            if (sample_cycles_given)
              reg_expect(SAMPLE_CYCLES, sample_cycles_setting);
            core_reset();
          end
          default: fork
            core_reset();
            port_reset();
          join
        endcase
        gap_queue.delete();
        reg_expect(ID, id);
        model_core_reset();
        gap_drain();
        core_cycles(20);
        errors_expect(0);
        reset_values_check();
        program_sample_cycles();
        short_function_check(20 + round);
      end
    endtask

    // port transfers timed in reg_clk cycles
    task automatic port_wait_ack(output int cycles);
      cycles = 0;
      do begin
        @(negedge reg_clk);
        cycles++;
      end while (reg_ack !== 1'b1 && cycles < 100);
    endtask

    task automatic held_through_core_reset(bit mode, bit [11:0] addr, realtime offset, output int cycles, output bit [31:0] data);
      test_mode = mode;
      port_take();
      @(negedge reg_clk);
      #1ns;
      rst_n = 0;
      core_reset_at = $realtime;
      @(negedge reg_clk);
      reg_req = 1;
      reg_we = 0;
      reg_addr = addr;
      repeat (4) @(negedge reg_clk);
      #(offset);
      rst_n = 1;
      core_release_at = $realtime;
      port_wait_ack(cycles);
      data = reg_rdata;
      @(negedge reg_clk);
      reg_req = 0;
      port_lock = 0;
      test_mode = 0;
    endtask

    // back-to-back writes; the bus changes right after the edge that ends each acknowledge cycle
    task automatic back_to_back_writes(bit [11:0] addr[3], bit [31:0] value[3]);
      int cycles;
      port_take();
      @(negedge reg_clk);
      reg_req = 1;
      reg_we = 1;
      for (int k = 0; k < 3; k++) begin
        reg_addr = addr[k];
        reg_wdata = value[k];
        port_wait_ack(cycles);
        if (cycles >= 100)
          fail($sformatf("no acknowledge for the write of %h at 0x%03h", value[k], addr[k]));
        @(posedge reg_clk);
        #1ns;
      end
      reg_req = 0;
      reg_we = 0;
      reg_addr = STATE_WORD;
      reg_wdata = ~value[2];
      repeat (3) @(negedge reg_clk);
      port_lock = 0;
    endtask

    task automatic test_reset_sweep();
      bit [31:0] id;
      bit [31:0] data;
      deadline_us = 1500;
      power_on();
      reg_read(ID, id);

      // a request held through a core reset waits for the synchronizer, which test mode bypasses
      begin
        int function_total = 0;
        int bypassed_total = 0;
        for (int k = 0; k < 40; k++) begin
          int function_mode;
          int bypassed;
          realtime offset = 1ns + k * 0.47ns;
          held_through_core_reset(0, ID, offset, function_mode, data);
          if (data !== id)
            fail($sformatf("ID reads %h after a core reset in function mode", data));
          program_sample_cycles();
          held_through_core_reset(1, ID, offset, bypassed, data);
          if (data !== id)
            fail($sformatf("ID reads %h after a core reset in test mode", data));
          // the last reset's values are checked below before the setting is written again
          if (k < 39)
            program_sample_cycles();
          if (function_mode > 15 || bypassed > 15)
            fail($sformatf("held request acknowledged %0d (function mode) and %0d (test mode) cycles after the release",
                           function_mode, bypassed));
          function_total += function_mode;
          bypassed_total += bypassed;
        end
        // the release phase moves the acknowledge by a cycle either way, so the two modes are compared in sum
        $display("held requests over 40 release phases: %0d cycles in function mode, %0d in test mode",
                 function_total, bypassed_total);
        if (function_total - bypassed_total < 20)
          fail($sformatf("held requests take %0d cycles in function mode and %0d in test mode over 40 releases",
                         function_total, bypassed_total));
        reset_values_check();
        program_sample_cycles();
      end

      // back-to-back writes with new data in the cycle after each acknowledge
      begin
        bit [11:0] addr[3] = '{STATE_WORD, STATE_WORD + 12'd1, STATE_WORD + 12'd2};
        bit [31:0] value[3] = '{32'h1111_2222, 32'h3333_4444, 32'h5555_6666};
        back_to_back_writes(addr, value);
        for (int k = 0; k < 3; k++)
          reg_expect(addr[k], value[k]);
        addr = '{IRQ_ENABLE, STATE_WORD + 12'd3, STATE_CHANNEL};
        value = '{32'h0000_2A01, 32'h7777_8888, 32'h0000_00C3};
        back_to_back_writes(addr, value);
        for (int k = 0; k < 3; k++)
          reg_expect(addr[k], value[k]);
        reg_write(IRQ_ENABLE, 0);
      end

      // a core reset in each core cycle of a core register write
      for (int offset = 0; offset < 40; offset++) begin
        bit [31:0] value = 32'h0000_0101 + 32'((offset % 63) << 8);
        realtime ack_at;
        fork
          reg_write(IRQ_ENABLE, value);
          begin
            @(negedge reg_clk);
            core_cycles(offset);
            core_reset();
          end
        join
        ack_at = last_ack_at;
        reg_read(IRQ_ENABLE, data);
        if (ack_at < core_reset_at) begin
          if (data != 0)
            fail($sformatf("IRQ_ENABLE reads %h after a core reset that followed its write", data));
        end else if (ack_at > core_release_at) begin
          if (data != value)
            fail($sformatf("IRQ_ENABLE reads %h, not %h, after a core reset %0d cycles into its write", data, value, offset));
        end else if (data != value && data != 0) begin
          fail($sformatf("IRQ_ENABLE reads %h after a core reset %0d cycles into its write of %h", data, offset, value));
        end
        reg_write(IRQ_ENABLE, 0);
        reg_expect(IRQ_ENABLE, 0);
        program_sample_cycles();
      end

      // a port reset in each port cycle of a core register write; the master drops its request
      for (int offset = 0; offset < 16; offset++) begin
        bit [31:0] value = 32'h0000_0200 + 32'(offset << 8) + 1;
        bit acked = 0;
        value[31:14] = 0;
        port_take();
        @(negedge reg_clk);
        reg_req = 1;
        reg_we = 1;
        reg_addr = IRQ_ENABLE;
        reg_wdata = value;
        for (int k = 0; k < offset; k++) begin
          @(negedge reg_clk);
          if (acked)
            reg_req = 0;
          if (reg_ack === 1'b1)
            acked = 1;
        end
        #1ns;
        reg_rst_n = 0;
        reg_req = 0;
        reg_we = 0;
        #80ns;
        reg_rst_n = 1;
        port_lock = 0;
        reg_read(IRQ_ENABLE, data);
        if (acked ? data != value : (data != value && data != 0))
          fail($sformatf("IRQ_ENABLE reads %h after a port reset %0d cycles into its write of %h", data, offset, value));
        reg_write(IRQ_ENABLE, 32'h0000_0001);
        reg_expect(IRQ_ENABLE, 32'h0000_0001);
        reg_write(IRQ_ENABLE, 0);
        reg_expect(ID, id);
      end

      // both resets together, staggered by one core cycle at a time
      for (int offset = 0; offset < 6; offset++) begin
        fork
          port_reset();
          begin
            #(offset * period_ns * 1ns);
            core_reset();
          end
        join
        reg_expect(ID, id);
        reset_values_check();
        program_sample_cycles();
      end
    endtask

    // rules settled in the protocol models, each from a fresh power-on
    task automatic fresh_start();
      reader_on = 0;
      wait (!reader_busy);
      power_on();
    endtask

    task automatic channel_count_in_window();
      window_c first;
      window_c second;
      bit [31:0] info;
      fresh_start();
      load_channels(lanes, 2 * lanes);
      arm(1);
      reader_on = 1;
      first = new_window(1500, 1);
      send_window(first);
      records_wait();
      hold_take(info);
      if (info != {14'd0, 2'b10, 8'd1, 8'(first.seq)})
        fail($sformatf("HOLD_INFO %h after the only group of the window", info));
      reg_write(CHANNELS, 3 * lanes - 1);
      channels_value = 3 * lanes - 1;
      hold_release(info);
      queue_gap(first, 600);
      second = new_window(900, 1);
      send_window(second);
      queue_gap(second, 700);
      wait_idle();
      hold_take(info);
      states_check_all(3 * lanes - 1, 1);
      hold_release(info);
    endtask

    task automatic hold_inside_range();
      window_c normal [3];
      window_c range [2];
      bit [31:0] info;
      int taken;
      fresh_start();
      load_channels(lanes, 1);
      arm(1);
      reader_on = 1;
      for (int k = 0; k < 3; k++) begin
        normal[k] = new_window(300 + 100 * k, 1);
        send_window(normal[k]);
      end
      for (int k = 0; k < 2; k++) begin
        range[k] = new_window(200, 1);
        range[k].kept = 0;
        send_window(range[k]);
      end
      records_wait();
      for (int k = 0; k < 3; k++)
        queue_gap(normal[k], 50 + k);
      gap_drain();
      taken = gap_transfers;
      queue_gap(range[0], (1 << 24) - 1000);
      wait (gap_transfers > taken);
      @(negedge clk);
      while (gap_ready !== 1'b1)
        @(negedge clk);
      reg_write(CTRL, CTRL_HOLD);
      status_wait(ST_HOLD_GRANT, 1);
      reg_read(HOLD_INFO, info);
      if (info[17:16] != 2'b11 || info[7:0] != 8'(normal[2].seq))
        fail($sformatf("HOLD_INFO %h inside the range entry, expected window %0d with its gap applied", info, normal[2].seq));
      model_hold_point(info);
      states_check_all(lanes, 1);
      hold_release(info);
      queue_gap(range[1], (1 << 24) - 1);
      wait_idle();
      hold_take(info);
      if (info[17:16] != 2'b11 || info[7:0] != 8'(range[1].seq))
        fail($sformatf("HOLD_INFO %h after the range entry", info));
      states_check_all(lanes, 1);
      hold_release(info);
      errors_expect(32'h1 << ERR_OVERRUN);
    endtask

    task automatic sequence_wrap();
      window_c waiting;
      window_c w;
      bit [31:0] info;
      bit [31:0] data;
      fresh_start();
      load_channels(lanes, 1);
      arm(40);
      reader_on = 1;
      waiting = new_window(500, 1);
      send_window(waiting);
      records_wait();

      // the waiting window's record is lost, and 255 windows later the numbers come round
      for (int k = 1; k < 256; k++) begin
        w = new_window(2, 0);
        send_window(w, 1, 1);
      end
      reg_expect(STATUS, 32'h1 << ST_CAPTURE_EN, 32'h1 << ST_CAPTURE_EN);
      errors_expect(32'h1 << ERR_OVERRUN);
      w = new_window(2, 0);
      send_window(w, 1, 1);
      reg_expect(STATUS, 0, 32'h1 << ST_CAPTURE_EN);
      errors_expect(32'h1 << ERR_TIME_LOST);
      reg_expect(WINDOW_STARTS, 1);

      hold_take(info);
      reg_write(CTRL, CTRL_HOLD | CTRL_FLUSH);
      reg_read(HOLD_INFO, info);
      if (info[17] != 0)
        fail($sformatf("HOLD_INFO %h after the flush", info));
      model_rebase(0);
      expected.delete();
      expected_window = windows.size();
      expected_group = 0;
      hold_release(info);
      load_channels(lanes, 1);
      arm(7);
      w = new_window(800, 1);
      send_window(w);
      queue_gap(w, 33);
      wait_idle();
      hold_take(info);
      if (info[17:16] != 2'b11 || info[7:0] != 8'd7)
        fail($sformatf("HOLD_INFO %h after the flush and the new window", info));
      states_check_all(lanes, 1);
      hold_release(info);
      errors_expect(0);
    endtask

    // saturated accumulators and the record format
    task automatic test_saturation();
      window_c w;
      bit [31:0] info;
      record_t first;
      chan_t s;
      int prn = 7;
      deadline_us = 1500;
      power_on();
      hold_take(info);
      for (int ch = 0; ch < 4; ch++) begin
        s = '0;
        s[31:0] = 32'(ch) << 30;
        s[111:106] = 6'(prn);
        state_write(ch, s);
      end
      state_write(4, random_state(0));
      for (int ch = 5; ch < lanes + 3; ch++)
        state_write(ch, random_state($urandom_range(1, 63)));
      reg_write(CHANNELS, lanes + 3);
      channels_value = lanes + 3;
      hold_release(info);
      arm(200);
      reader_on = 1;

      w = new_window(2 * SEGMENT_SAMPLES + 101, 1);
      for (int k = 0; k < w.total; k++)
        w.samples[k] = ca_table[prn][(k / 4) % CODE_LENGTH] ? 4'b1111 : 4'b0101;
      s = state_now[0];
      first = correlate(w, 0, SEGMENT_SAMPLES, 0, 0, s);
      if (first[127:112] != 16'h7FFF)
        fail("the saturation pattern does not saturate the model");
      send_window(w);
      queue_gap(w, 31);
      wait_idle();
      hold_take(info);
      states_check_all();
      hold_release(info);
      if (records_checked != 3 * (lanes + 2))
        fail($sformatf("%0d records checked, expected %0d", records_checked, 3 * (lanes + 2)));
    endtask

    // epoch timer and interrupt
    task automatic set_sample_cycles(int value);
      longint issued = cycle - core_release_cycle;
      // the write is on its way, so no interval is exact until it is acknowledged
      sample_cycles_since = 64'h7FFF_FFFF_FFFF_FFFF;
      first_epoch_known = 0;
      reg_write(SAMPLE_CYCLES, value);
      if (last_epoch < 0)
        first_epoch_after_write(value, issued, cycle - core_release_cycle);
      sample_cycles = value;
      sample_cycles_since = cycle;
      reg_expect(SAMPLE_CYCLES, value);
    endtask

    // firmware of the faster revision writes its setting after every core reset
    task automatic program_sample_cycles();
      if (!sample_cycles_given)
        return;
      reg_expect(SAMPLE_CYCLES, 32);
      set_sample_cycles(sample_cycles_setting);
    endtask

    task automatic wait_epochs(int count);
      int target = epochs_seen + count;
      wait (epochs_seen >= target);
    endtask

    task automatic irq_expect(bit value, string what);
      core_cycles(4);
      if (irq !== value)
        fail($sformatf("irq is %b %s", irq, what));
    endtask

    task automatic test_irq_epoch();
      window_c w;
      bit [31:0] data;
      deadline_us = 8000;
      power_on();
      wait_epochs(2);
      set_sample_cycles((sample_cycles_setting == 33) ? 32 : 33);
      wait_epochs(2);
      set_sample_cycles(2);
      wait_epochs(3);
      set_sample_cycles(1);
      wait_epochs(3);
      set_sample_cycles(0);
      wait_epochs(3);
      set_sample_cycles(sample_cycles_setting);
      if (epochs_checked < 8)
        fail($sformatf("only %0d epoch intervals checked", epochs_checked));

      // error interrupts
      reg_write(STATE_COMMAND, 1);
      irq_expect(0, "with every source disabled");
      reg_write(IRQ_ENABLE, 32'h1 << (8 + ERR_ACCESS));
      irq_expect(1, "with ACCESS pending and enabled");
      reg_write(ERRORS, 32'h1 << ERR_ACCESS);
      irq_expect(0, "after ACCESS was cleared");
      reg_write(IRQ_ENABLE, 32'h1 << (8 + ERR_ARM_LATE));
      reg_write(ARM, {16'd0, 8'd77, 8'd1});
      irq_expect(1, "with ARM_LATE pending and enabled");
      reg_write(IRQ_ENABLE, 0);
      irq_expect(0, "with ARM_LATE pending and disabled");
      errors_expect(32'h1 << ERR_ARM_LATE);

      // dump-ready interrupt
      load_channels(lanes, 0);
      arm(3);
      w = new_window(700, 1);
      send_window(w);
      queue_gap(w, 5);
      gap_drain();
      core_cycles(2000);
      reg_expect(STATUS, 32'h1 << ST_DUMP_READY, 32'h1 << ST_DUMP_READY);
      irq_expect(0, "with records pending and the interrupt disabled");
      reg_write(IRQ_ENABLE, 1);
      irq_expect(1, "with records pending");
      reg_read(DUMP_WRITE, data);
      reg_write(DUMP_READ, (data + 1) % 192);
      errors_expect(32'h1 << ERR_ACCESS);
      reg_expect(DUMP_READ, 0);
      read_dumps();
      irq_expect(0, "after every record was read");
      reg_expect(STATUS, 0, 32'h1 << ST_DUMP_READY);
      reader_on = 1;
      wait_idle();
      reg_write(IRQ_ENABLE, 32'h1 << (8 + ERR_GAP_STALE));
      gap_queue.push_back({8'(w.seq), 24'd5});
      gap_drain();
      irq_expect(1, "with GAP_STALE pending and enabled");
      errors_expect(32'h1 << ERR_GAP_STALE);
      irq_expect(0, "after GAP_STALE was cleared");
    endtask

  endclass

  bench tb;

  initial begin
    forever begin
      @(negedge reg_clk);
      if (tb != null && reader_on && !port_in_reset && !core_in_reset) begin
        while (reader_irq && reader_on && irq !== 1'b1)
          @(negedge reg_clk);
        if (reader_on) begin
          reader_busy = 1;
          tb.read_dumps();
          reader_busy = 0;
        end
      end
    end
  end

  // run selection
  initial begin
    tb = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "saturation";
    if ($value$plusargs("sample_cycles=%d", sample_cycles_setting)) begin
      sample_cycles_given = 1;
      if (sample_cycles_setting < 0 || sample_cycles_setting > 63)
        fail($sformatf("+sample_cycles=%0d does not fit the 6-bit register", sample_cycles_setting));
    end
    ca_init();
    if (ca_self_check() != 0)
      fail("C/A code generator disagrees with IS-GPS-200, Table 3-Ia");

    case (test_name)
      "workload": tb.test_workload();
      "gaps": tb.test_gaps();
      "overrun": tb.test_overrun();
      "gap_link": tb.test_gap_link();
      "state_access": tb.test_state_access();
      "arming": tb.test_arming();
      "resets": tb.test_resets();
      "reset_sweep": tb.test_reset_sweep();
      "saturation": tb.test_saturation();
      "irq_epoch": tb.test_irq_epoch();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    if (tb.records_outstanding() != 0)
      fail($sformatf("%0d expected records never arrived", tb.records_outstanding()));
    $display("%0d records checked, %0d epoch intervals checked", tb.records_checked, epochs_checked);
    finish_run();
  end

endmodule
