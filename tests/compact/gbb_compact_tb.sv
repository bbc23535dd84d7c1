module gbb_compact_tb;
  import gbb_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] CTRL = 12'h001;
  localparam bit [11:0] STATUS = 12'h002;
  localparam bit [11:0] ERRORS = 12'h003;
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

  localparam int ST_HOLD_GRANT = 1;
  localparam int ST_CAPTURE_EN = 3;
  localparam int ST_REPLAY_BUSY = 5;
  localparam int ST_EXTRAP_BUSY = 6;

  localparam bit [31:0] CTRL_HOLD = 32'h2;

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

  // clocks
  real period_ns = 7.41;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #10 reg_clk = ~reg_clk;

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

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  int gap_transfers = 0;

  always @(posedge clk)
    if (gap_valid === 1'b1 && gap_ready === 1'b1)
      gap_transfers <= gap_transfers + 1;

  // register port master
  // one process drives the port and tasks queue their accesses to it
  bit [44:0] port_requests[$];
  int port_tickets = 0;
  int port_served = 0;
  bit [31:0] port_result;

  initial begin
    bit [44:0] request;
    int waited;
    forever begin
      @(negedge reg_clk);
      if (port_requests.size() > 0) begin
        request = port_requests.pop_front();
        waited = 0;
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
  bit reader_busy = 0;
  int reader_pause = 0;
  bit [7:0] read_pointer = 0;

  class bench;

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

    // front end at one sample a cycle
    // The window ends with a sample at fe_window 0 in the cycle after its last one, so that a window
    // of 16n + 1 samples completes its last full word and its padded word two cycles apart.
    task automatic send_burst(window_c w);
      for (int k = 0; k < w.total; k++) begin
        @(negedge clk);
        fe_valid = 1;
        fe_window = 1;
        {fe_i, fe_q} = w.samples[k];
      end
      @(negedge clk);
      fe_window = 0;
      {fe_i, fe_q} = 4'($urandom);
      @(negedge clk);
      fe_valid = 0;
    endtask

    // gap record driven in a known cycle, for a register that is empty
    task automatic gap_now(window_c w, int gap);
      int transfers_before;
      @(negedge clk);
      transfers_before = gap_transfers;
      w.gap_known = 1;
      w.gap_length = longint'(gap) + (w.total - w.kept);
      gap_data = {8'(w.seq), 24'(gap)};
      gap_valid = 1;
      @(negedge clk);
      gap_valid = 0;
      if (gap_transfers == transfers_before)
        fail($sformatf("gap record of window %0d not taken in its first cycle", w.seq));
    endtask

    function automatic void queue_gap(window_c w, int gap);
      w.gap_known = 1;
      w.gap_length = longint'(gap) + (w.total - w.kept);
      gap_queue.push_back({8'(w.seq), 24'(gap)});
    endfunction

    // reference model of the channel states along the captured windows
    int lanes = 4;
    window_c windows[$];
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

    function automatic window_c new_window(int total);
      window_c w = new();
      w.total = total;
      w.kept = total;
      w.channels = channels_value;
      w.samples = new[total];
      for (int k = 0; k < total; k++)
        w.samples[k] = 4'($urandom);
      w.seq = seq_next;
      seq_next = (seq_next + 1) % 256;
      windows.push_back(w);
      return w;
    endfunction

    // dump checker
    record_t expected[$];
    int expected_window = 0;
    int expected_group = 0;
    int records_checked = 0;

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
        if (reader_pause > 0) begin
          reg_write(DUMP_READ, 32'(read_pointer));
          repeat (reader_pause) @(negedge reg_clk);
        end
      end
      if (reader_pause == 0 && pending > 0)
        reg_write(DUMP_READ, 32'(read_pointer));
    endtask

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
      case ($urandom_range(0, 7))
        0: s[63:32] = 32'h7FFF_FFFF;
        1: s[63:32] = 32'h8000_0000;
        2: s[63:32] = $urandom;
        default: s[63:32] = 32'($urandom_range(0, 10_500_000)) - 32'd5_250_000;
      endcase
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

    task automatic state_check(int ch);
      chan_t s;
      bit [31:0] data;
      if (!known[ch])
        return;
      reg_write(STATE_CHANNEL, ch);
      reg_write(STATE_COMMAND, 1);
      for (int k = 0; k < 4; k++) begin
        reg_read(STATE_WORD + 12'(k), data);
        s[32 * k +: 32] = data;
      end
      if (s !== state_now[ch])
        fail($sformatf("channel %0d state %h, stepping gives %h", ch, s, state_now[ch]));
    endtask

    // Every channel is loaded, but only those that active names carry a PRN and write records. The
    // rest are replayed and extrapolated alike, which keeps the dump ring far from full and the
    // replay free of stalls, so that its timing is set by the bench alone.
    task automatic load_channels(int count, int active);
      reg_write(CTRL, CTRL_HOLD);
      status_wait(ST_HOLD_GRANT, 1);
      for (int ch = 0; ch < 256; ch++) begin
        state_window[ch] = 0;
        state_post[ch] = 0;
        known[ch] = 0;
      end
      for (int ch = 0; ch < count; ch++)
        state_write(ch, random_state((ch % lanes < active) ? $urandom_range(1, 63) : 0));
      reg_write(CHANNELS, count);
      channels_value = count;
      reg_expect(CHANNELS, count);
      reg_write(CTRL, 0);
    endtask

    task automatic final_check();
      bit [31:0] info;
      wait_idle();
      reg_write(CTRL, CTRL_HOLD);
      status_wait(ST_HOLD_GRANT, 1);
      reg_read(HOLD_INFO, info);
      if (info[17:16] != 2'b11 || info[7:0] != 8'(windows[windows.size() - 1].seq))
        fail($sformatf("HOLD_INFO %h after the last gap", info));
      for (int ch = 0; ch < channels_value; ch++) begin
        bring(ch, windows.size(), 0);
        state_check(ch);
      end
      reg_write(CTRL, 0);
      errors_expect(0);
      if (records_outstanding() != 0)
        fail($sformatf("%0d expected records never arrived", records_outstanding()));
    endtask

    task automatic power_on(int count, int active);
      bit [31:0] id;
      bit [31:0] starts;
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
        lanes = 4;
      end
      reg_write(SAMPLE_CYCLES, 33);
      reg_expect(SAMPLE_CYCLES, 33);
      load_channels(count, active);
      reg_read(WINDOW_STARTS, starts);
      seq_next = 1;
      reg_write(ARM, {16'd0, starts[7:0], 8'(seq_next)});
      reg_expect(STATUS, 32'h1 << ST_CAPTURE_EN, 32'h1 << ST_CAPTURE_EN);
      errors_expect(0);
    endtask

    // Short windows of 16n + 1 samples, each started a known number of cycles after a background
    // window is sealed. The block is idle before the background window, so its replay starts a fixed
    // number of cycles after the seal, and a window that starts one cycle later ends one cycle later
    // against that replay. Sixteen offsets cover the eight-cycle read pattern of the pair twice. Every
    // n is odd, so each pair of windows takes an even number of words and the background window
    // always starts in the same macro.
    task automatic test_end_short();
      int sizes [4] = '{1, 3, 9, 33};
      window_c background;
      window_c window;
      deadline_us = 5000;
      power_on(3 * lanes, 1);
      reader_on = 1;
      for (int index = 0; index < 4; index++)
        for (int offset = 0; offset < 16; offset++) begin
          background = new_window(16 * 63 + 1);
          window = new_window(16 * sizes[index] + 1);
          send_burst(background);
          queue_gap(background, $urandom_range(0, 40));
          core_cycles(120 + offset);
          send_burst(window);
          queue_gap(window, $urandom_range(0, 40));
          wait_idle();
        end
      final_check();
    endtask

    // Windows of 16 * 769 + 1 samples (3.005 ms), each ending while the one before it replays. A
    // window's replay waits for the gap record of the window before, which the bench sends in a cycle
    // of its choice, so the replay starts a fixed number of cycles after that record. The next window
    // starts one cycle later at each step against it.
    task automatic test_end_long();
      window_c previous;
      window_c current;
      window_c next;
      deadline_us = 5000;
      power_on(5 * lanes, 1);
      reader_on = 1;
      previous = new_window(16 * 769 + 1);
      send_burst(previous);
      current = new_window(16 * 769 + 1);
      core_cycles(1000);
      send_burst(current);
      for (int offset = 0; offset < 16; offset++) begin
        records_wait();
        core_cycles(64);
        gap_now(previous, $urandom_range(0, 3000));
        next = new_window(16 * 769 + 1);
        core_cycles(900 + offset);
        send_burst(next);
        previous = current;
        current = next;
      end
      queue_gap(previous, 11);
      queue_gap(current, 12);
      final_check();
    endtask

    // Windows of over 3 ms captured back to back while the one before replays in three groups, so
    // that every group switch and segment start meets a capture write. The capture of a window takes
    // longer than the replay of the one before, so each replay starts a fixed number of cycles after
    // its window is sealed, and each window starts one cycle later than the one before against it.
    // An even n ends a group in the macro of the window's first word, an odd n in the other one.
    task automatic test_switch(int n);
      window_c window;
      deadline_us = 5000;
      power_on(3 * lanes, 2);
      reader_on = 1;
      window = new_window(16 * n + 1);
      send_burst(window);
      for (int offset = 0; offset < 16; offset++) begin
        queue_gap(window, $urandom_range(0, 100000));
        window = new_window(16 * n + 1);
        core_cycles(40 + offset);
        send_burst(window);
      end
      queue_gap(window, 5);
      final_check();
    endtask

    // a window of over 7 ms, with short windows captured across the starts of segment 7 of both groups
    task automatic test_segment7();
      window_c long_window;
      window_c first;
      window_c second;
      deadline_us = 2000;
      power_on(2 * lanes, 2);
      reader_on = 1;
      long_window = new_window(16 * 1875 + 1);
      send_burst(long_window);
      queue_gap(long_window, 4000);
      first = new_window(16 * 150 + 1);
      core_cycles(6000);
      send_burst(first);
      queue_gap(first, 60);
      second = new_window(16 * 17 + 1);
      core_cycles(6150);
      send_burst(second);
      queue_gap(second, 7);
      final_check();
    endtask

    // Segment ends stall on a full dump ring while windows are captured. The reader starts late and
    // frees records more slowly than the lanes fill them, so that segments restart at times set by the
    // register port clock, which is asynchronous to the core.
    task automatic test_restart();
      window_c window;
      deadline_us = 3000;
      power_on(2 * lanes, lanes);
      window = new_window(16 * 800 + 1);
      send_burst(window);
      for (int index = 0; index < 4; index++) begin
        queue_gap(window, $urandom_range(0, 5000));
        window = new_window(16 * ((index % 2 == 0) ? 801 : 800) + 1);
        core_cycles(30 + 3 * index);
        send_burst(window);
        if (index == 2) begin
          reader_pause = 110;
          reader_on = 1;
        end
      end
      queue_gap(window, 9);
      reader_pause = 0;
      final_check();
    endtask

    // Windows of one sample, one in each queue entry after a longer window in the same entry. Such a
    // window writes its descriptor only in the cycle that allocates the entry, so a start word taken in
    // any later cycle is missed. Its sample is the complement of the first sample of the entry's
    // previous window, so a replay from that window's start word gives other records.
    task automatic test_single_sample();
      window_c earlier [4];
      window_c window;
      deadline_us = 2000;
      power_on(lanes, lanes);
      reader_on = 1;
      for (int entry = 0; entry < 4; entry++) begin
        earlier[entry] = new_window(16 * 2 + 1);
        send_burst(earlier[entry]);
        queue_gap(earlier[entry], $urandom_range(0, 40));
        wait_idle();
      end
      for (int entry = 0; entry < 4; entry++) begin
        window = new_window(1);
        window.samples[0] = ~earlier[entry].samples[0];
        send_burst(window);
        queue_gap(window, $urandom_range(0, 40));
        wait_idle();
      end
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

  // run selection
  initial begin
    tb = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "end_short";
    ca_init();
    if (ca_self_check() != 0)
      fail("C/A code generator disagrees with IS-GPS-200, Table 3-Ia");

    case (test_name)
      "end_short": tb.test_end_short();
      "end_long": tb.test_end_long();
      "switch_even": tb.test_switch(800);
      "switch_odd": tb.test_switch(801);
      "segment7": tb.test_segment7();
      "restart": tb.test_restart();
      "single_sample": tb.test_single_sample();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    $display("%0d records checked", tb.records_checked);
    finish_run();
  end

endmodule
