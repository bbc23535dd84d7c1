module capture_sweep_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int HELD_SAMPLES = 8184;
  localparam int GROUPS = 2;
  localparam int SWITCH_CYCLES = 25;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int HELD_WORDS = (HELD_SAMPLES + 15) / 16;
  localparam int BURST_LENGTHS [4] = '{1, 17, 33, 49};

  logic clk = 0;
  logic rst_n = 0;

  always #5 clk = ~clk;

  logic [1:0] fe_i = 0;
  logic [1:0] fe_q = 0;
  logic fe_valid = 0;
  logic fe_window = 0;
  logic arm_write = 0;
  logic seg_go;
  logic [12:0] seg_quarter;
  logic [9:0] seg_quarters;
  logic [2:0] seg_last_count;
  logic seg_ready;
  logic [1:0] snap_cs;
  logic [1:0] snap_we;
  logic [1:0][9:0] snap_addr;
  logic [63:0] snap_wdata;
  logic [1:0][63:0] snap_rdata;
  logic [1:0] smp_valid;
  logic [1:0][15:0] smp_data;
  logic [1:0][2:0] smp_count;
  logic [1:0] smp_first;
  logic [1:0] smp_last;
  logic arm_late;
  logic overrun;
  logic capture_enabled;
  logic capturing;
  logic seq_wrap;
  logic win_open;
  logic win_keep;
  logic win_drop;
  logic win_seal;
  logic [7:0] window_starts;
  logic [7:0] next_seq;
  logic [7:0] win_seq;
  logic [10:0] win_start_word;

  capture #(.N_LANES(4)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe_i(fe_i),
    .fe_q(fe_q),
    .fe_valid(fe_valid),
    .fe_window(fe_window),
    .arm_write(arm_write),
    .arm_expected(window_starts),
    .arm_seq(8'd0),
    .capture_stop(1'b0),
    .flush(1'b0),
    .arm_late(arm_late),
    .overrun(overrun),
    .window_starts(window_starts),
    .next_seq(next_seq),
    .capture_enabled(capture_enabled),
    .capturing(capturing),
    .range_next(1'b0),
    .head_waiting(1'b0),
    .head_seq(8'd0),
    .seq_wrap(seq_wrap),
    .win_open(win_open),
    .win_seq(win_seq),
    .win_start_word(win_start_word),
    .win_keep(win_keep),
    .win_drop(win_drop),
    .win_seal(win_seal),
    .release_valid(1'b0),
    .release_words(12'd0),
    .seg_go(seg_go),
    .seg_quarter(seg_quarter),
    .seg_quarters(seg_quarters),
    .seg_last_count(seg_last_count),
    .seg_ready(seg_ready),
    .snap_cs(snap_cs),
    .snap_we(snap_we),
    .snap_addr(snap_addr),
    .snap_wdata(snap_wdata),
    .snap_rdata(snap_rdata),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_count(smp_count),
    .smp_first(smp_first),
    .smp_last(smp_last)
  );

  for (genvar m = 0; m < 2; m++) begin : g_ram
    sram_sp_1024x64 ram (
      .clk(clk),
      .cs(snap_cs[m]),
      .we(snap_we[m]),
      .addr(snap_addr[m]),
      .wdata(snap_wdata),
      .wmask({64{1'b1}}),
      .rdata(snap_rdata[m])
    );
  end

  function automatic logic [3:0] held_sample(input int k);
    return k < HELD_SAMPLES ? 4'((k * 7 + (k >> 3) * 5 + 3) & 15) : 4'd0;
  endfunction

  function automatic logic [63:0] ring_word(input int w);
    return w % 2 == 1 ? g_ram[1].ram.u_macro.memory[w >> 1] : g_ram[0].ram.u_macro.memory[w >> 1];
  endfunction

  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // sequencer model: seg_go as chan_seq gives it, never in consecutive cycles
  logic replay_begin = 0;
  logic run = 0;
  logic params_valid = 0;
  int remaining = 0;
  int quarter_position = 0;
  int group_index = 0;
  int switch_wait = 0;
  int segment_length;

  assign segment_length = remaining > 4092 ? 4092 : remaining;
  assign seg_go = run && params_valid && seg_ready;
  assign seg_quarter = 13'(quarter_position);
  assign seg_quarters = 10'((segment_length + 3) >> 2);
  assign seg_last_count = segment_length % 4 == 0 ? 3'd4 : 3'(segment_length % 4);

  logic [15:0] expected[$];

  always @(posedge clk) begin
    if (replay_begin && !run && switch_wait == 0 && group_index < GROUPS) begin
      run <= 1;
      params_valid <= 0;
      remaining <= HELD_SAMPLES;
      quarter_position <= 0;
    end else if (run) begin
      if (seg_go) begin
        for (int j = 0; j < (segment_length + 3) / 4; j++) begin
          int k;
          k = 4 * (quarter_position + j);
          expected.push_back({held_sample(k + 3), held_sample(k + 2), held_sample(k + 1), held_sample(k)});
        end
        params_valid <= 0;
        remaining <= remaining - segment_length;
        quarter_position <= quarter_position + 1023;
        if (remaining == segment_length) begin
          run <= 0;
          group_index <= group_index + 1;
          switch_wait <= SWITCH_CYCLES;
        end
      end else begin
        params_valid <= 1;
      end
    end else if (switch_wait > 0) begin
      switch_wait <= switch_wait - 1;
    end
  end

  // replayed quarters against the held window
  int errors = 0;
  int checked = 0;

  always @(posedge clk) begin
    if (rst_n && smp_valid[0]) begin
      if (expected.size() == 0) begin
        errors++;
        $display("ERROR cycle %0d: quarter %h not expected", cycle, smp_data[0]);
      end else begin
        logic [15:0] want;
        want = expected.pop_front();
        if (want !== smp_data[0]) begin
          errors++;
          if (errors < 4)
            $display("ERROR cycle %0d: quarter %h, expected %h", cycle, smp_data[0], want);
        end
        checked++;
      end
    end
  end

  // length of the two replays, up to the cycle that takes the last quarter's address
  int replay_start = 0;
  int replay_cycles = 0;

  always @(posedge clk)
    if (replay_begin && replay_cycles == 0 && group_index == GROUPS && seg_ready)
      replay_cycles <= cycle - replay_start;

  task automatic sample(input logic window, input logic [3:0] nibble);
    fe_valid = 1;
    fe_window = window;
    {fe_i, fe_q} = nibble;
    @(negedge clk);
  endtask

  // the burst: a window of a given length and one of a single sample, both at spacing 1
  task automatic burst(input int length);
    for (int k = 0; k < length; k++)
      sample(1, 4'hA);
    sample(0, 4'h0);
    sample(1, 4'hB);
    sample(0, 4'h0);
    fe_valid = 0;
  endtask

  task automatic check_burst_words(input int length);
    int words;
    logic [63:0] want;
    words = (length + 15) / 16;
    for (int j = 0; j < words; j++) begin
      int filled;
      filled = length - 16 * j > 16 ? 16 : length - 16 * j;
      want = '0;
      for (int n = 0; n < filled; n++)
        want[4 * n +: 4] = 4'hA;
      if (ring_word(HELD_WORDS + j) !== want) begin
        errors++;
        $display("ERROR ring word %0d = %h, expected %h", HELD_WORDS + j, ring_word(HELD_WORDS + j), want);
      end
    end
    want = 64'hB;
    if (ring_word(HELD_WORDS + words) !== want) begin
      errors++;
      $display("ERROR ring word %0d = %h, expected %h", HELD_WORDS + words, ring_word(HELD_WORDS + words), want);
    end
  endtask

  task automatic one_run(input int index);
    int burst_at;
    int length;
    int start;
    burst_at = index / 4;
    length = BURST_LENGTHS[index % 4];

    // clean start, with the ring unknown so that a word never written reads as x
    rst_n = 0;
    replay_begin = 0;
    run = 0;
    params_valid = 0;
    group_index = 0;
    switch_wait = 0;
    expected.delete();
    errors = 0;
    checked = 0;
    replay_cycles = 0;
    fe_valid = 0;
    fe_window = 0;
    for (int a = 0; a < 1024; a++) begin
      g_ram[0].ram.u_macro.memory[a] = 'x;
      g_ram[1].ram.u_macro.memory[a] = 'x;
    end
    repeat (3) @(negedge clk);
    rst_n = 1;
    @(negedge clk);
    arm_write = 1;
    @(negedge clk);
    arm_write = 0;
    repeat (2) @(negedge clk);

    for (int k = 0; k < HELD_SAMPLES; k++)
      sample(1, held_sample(k));
    sample(0, 4'h0);
    fe_valid = 0;
    repeat (20) @(negedge clk);

    replay_start = cycle;
    replay_begin = 1;
    repeat (burst_at) @(negedge clk);
    burst(length);

    start = cycle;
    while (!(group_index == GROUPS && expected.size() == 0) && cycle - start < WATCHDOG_CYCLES)
      @(negedge clk);
    repeat (30) @(negedge clk);
    if (group_index != GROUPS || expected.size() != 0) begin
      errors++;
      $display("ERROR watchdog: replay not finished after %0d cycles", WATCHDOG_CYCLES);
    end
    if (checked != GROUPS * ((HELD_SAMPLES + 3) / 4)) begin
      errors++;
      $display("ERROR %0d quarters replayed, expected %0d", checked, GROUPS * ((HELD_SAMPLES + 3) / 4));
    end
    check_burst_words(length);

    $display("RUN %0d burst_at %0d length %0d replay %0d quarters %0d %s", index, burst_at, length, replay_cycles,
             checked, errors == 0 ? "pass" : "fail");
  endtask

  int first_run;
  int run_count;

  initial begin
    if (!$value$plusargs("first=%d", first_run))
      first_run = 0;
    if (!$value$plusargs("count=%d", run_count))
      run_count = 1;
    for (int index = first_run; index < first_run + run_count; index++)
      one_run(index);
    $display("SWEEP DONE %0d runs from %0d", run_count, first_run);
    $finish;
  end

endmodule
