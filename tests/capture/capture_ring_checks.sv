module capture_ring_checks (
  output logic        clk,
  output logic        rst_n,
  output logic [1:0]  fe_i,
  output logic [1:0]  fe_q,
  output logic        fe_valid,
  output logic        fe_window,
  output logic        arm_write,
  output logic [7:0]  arm_expected,
  output logic [7:0]  arm_seq,
  output logic        capture_stop,
  output logic        flush,
  output logic        seg_go,
  output logic [12:0] seg_quarter,
  output logic [9:0]  seg_quarters,
  output logic [2:0]  seg_last_count,
  input  logic [7:0]  window_starts,
  input  logic        capture_enabled,
  input  logic        win_open,
  input  logic [10:0] win_start_word,
  input  logic        win_keep,
  input  logic        win_drop,
  input  logic        win_seal,
  input  logic        overrun,
  input  logic        seg_ready,
  input  logic        smp_valid,
  input  logic [15:0] smp_data,
  input  logic [2:0]  smp_count,
  input  logic        smp_last
);

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    clk = 0;
    forever #5 clk = ~clk;
  end

  initial begin
    rst_n = 0;
    fe_i = 0;
    fe_q = 0;
    fe_valid = 0;
    fe_window = 0;
    arm_write = 0;
    arm_expected = 0;
    arm_seq = 0;
    capture_stop = 0;
    flush = 0;
    seg_go = 0;
    seg_quarter = 0;
    seg_quarters = 0;
    seg_last_count = 0;
  end

  int failures = 0;
  string case_name = "";

  function automatic void fail(string what);
    failures++;
    $display("BENCH FAIL %s: %s (at %0t)", case_name, what, $realtime);
    $error("%s", what);
  endfunction

  // two sample patterns that differ at every index and never give the nibble 0
  function automatic logic [3:0] window_sample(input int k);
    return 4'((k % 15) + 1);
  endfunction

  function automatic logic [3:0] earlier_sample(input int k);
    return 4'(((k + 7) % 15) + 1);
  endfunction

  // descriptor events as the descriptor queue counts them
  int opens = 0;
  int seals = 0;
  int kept = 0;
  int dropped = 0;
  int samples_at_seal = 0;
  bit keep_with_seal = 0;
  int start_word = -1;
  int overruns = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      overruns <= overruns + overrun;
      if (win_open) begin
        opens <= opens + 1;
        start_word <= win_start_word;
        kept <= win_keep;
        dropped <= win_drop;
      end else begin
        kept <= kept + win_keep;
        dropped <= dropped + win_drop;
      end
      if (win_seal) begin
        seals <= seals + 1;
        samples_at_seal <= kept + win_keep;
        keep_with_seal <= win_keep;
      end
    end
  end

  task automatic clear_counts();
    opens = 0;
    seals = 0;
    kept = 0;
    dropped = 0;
    samples_at_seal = 0;
    keep_with_seal = 0;
    start_word = -1;
    overruns = 0;
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 0;
    repeat (3) @(negedge clk);
    rst_n = 1;
    repeat (2) @(negedge clk);
    clear_counts();
  endtask

  task automatic arm();
    arm_expected = window_starts;
    arm_write = 1;
    @(negedge clk);
    arm_write = 0;
    @(negedge clk);
    if (capture_enabled !== 1'b1)
      fail("capture not enabled by the arm");
  endtask

  // one sample period of two cycles: the sample, then a cycle without fe_valid
  task automatic sample(input logic window, input logic [3:0] nibble);
    fe_valid = 1;
    fe_window = window;
    {fe_i, fe_q} = nibble;
    @(negedge clk);
    fe_valid = 0;
    @(negedge clk);
  endtask

  task automatic window_end();
    sample(0, 4'h0);
    repeat (40) @(negedge clk);
  endtask

  // a window of samples 0 to length - 1, with the stop raised in the cycle in which the unit's input
  // register holds sample stop_at (on_sample) or in the cycle after it (no sample in that cycle)
  task automatic stopped_window(input int length, input int stop_at, input bit on_sample);
    for (int k = 0; k < length; k++) begin
      fe_valid = 1;
      fe_window = 1;
      {fe_i, fe_q} = window_sample(k);
      @(negedge clk);
      fe_valid = 0;
      capture_stop = on_sample && k == stop_at;
      @(negedge clk);
      capture_stop = !on_sample && k == stop_at;
      @(negedge clk);
      capture_stop = 0;
    end
  endtask

  // replay of one segment from a ring word, as the sequencer starts it from idle
  logic [3:0] replayed[$];
  bit collecting = 0;

  always @(posedge clk) begin
    if (collecting && smp_valid) begin
      for (int n = 0; n < smp_count; n++)
        replayed.push_back(smp_data[4 * n +: 4]);
    end
  end

  task automatic replay(input int word, input int samples);
    int waited;
    replayed.delete();
    collecting = 1;
    while (seg_ready !== 1'b1)
      @(negedge clk);
    seg_go = 1;
    seg_quarter = 13'(4 * word);
    seg_quarters = 10'((samples + 3) / 4);
    seg_last_count = samples % 4 == 0 ? 3'd4 : 3'(samples % 4);
    @(negedge clk);
    seg_go = 0;
    waited = 0;
    while (replayed.size() < samples && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    repeat (10) @(negedge clk);
    collecting = 0;
    if (replayed.size() != samples)
      fail($sformatf("%0d samples replayed from word %0d, expected %0d", replayed.size(), word, samples));
  endtask

  task automatic stop_case(input int stop_at, input bit on_sample);
    int length;
    int samples;
    logic [7:0] starts_before;
    length = 48;
    case_name = $sformatf("stop %s sample %0d", on_sample ? "on" : "after", stop_at);

    // an earlier window fills words 0 to 2, and the core reset leaves the macros as they are
    core_reset();
    arm();
    for (int k = 0; k < length; k++)
      sample(1, earlier_sample(k));
    window_end();
    core_reset();

    arm();
    starts_before = window_starts;
    stopped_window(length, stop_at, on_sample);
    window_end();

    if (window_starts != 8'(starts_before + 1))
      fail($sformatf("WINDOW_STARTS went from %0d to %0d", starts_before, window_starts));
    if (capture_enabled !== 1'b0)
      fail("capture still enabled after the stop");
    if (dropped != 0)
      fail($sformatf("%0d samples dropped", dropped));
    if (overruns != 0)
      fail($sformatf("%0d overrun pulses, expected none", overruns));

    if (on_sample && stop_at == 0) begin
      if (opens != 0 || seals != 0 || kept != 0)
        fail($sformatf("a stop on the first sample gave %0d opens, %0d seals, %0d samples", opens, seals, kept));
      return;
    end

    // a stop that meets sample k seals the window with samples 0 to k - 1
    samples = on_sample ? stop_at : stop_at + 1;
    if (opens != 1 || seals != 1)
      fail($sformatf("%0d opens and %0d seals, expected one of each", opens, seals));
    if (start_word != 0)
      fail($sformatf("window started at word %0d after the core reset", start_word));
    if (samples_at_seal != samples || kept != samples)
      fail($sformatf("sample count %0d at the seal, %0d in all, expected %0d", samples_at_seal, kept, samples));
    if (keep_with_seal)
      fail($sformatf("sample counted in the seal's cycle: %0d", keep_with_seal));

    replay(0, samples);
    for (int k = 0; k < samples && k < replayed.size(); k++)
      if (replayed[k] !== window_sample(k))
        fail($sformatf("replayed sample %0d is %h, expected %h", k, replayed[k], window_sample(k)));

    // the next window starts after every word that the stopped window allocated
    arm();
    for (int k = 0; k < 4; k++)
      sample(1, window_sample(k));
    window_end();
    if (start_word != (samples + 15) / 16)
      fail($sformatf("next window at word %0d, expected %0d", start_word, (samples + 15) / 16));
  endtask

  // A window fills the ring's last free word, and the stop meets sample 16, which would need a new word,
  // so nothing is dropped and there is no overrun. The window after it opens on the full ring, which drops
  // it whole with an overrun, and a stop on its sample 5 meets a sample in drop mode.
  task automatic full_ring_case();
    int filler;
    filler = 16 * 2047;
    case_name = "stop on sample 16 with the ring full";
    core_reset();
    arm();
    for (int k = 0; k < filler; k++)
      sample(1, earlier_sample(k));
    window_end();
    clear_counts();

    stopped_window(17, 16, 1);
    window_end();
    if (opens != 1 || seals != 1)
      fail($sformatf("%0d opens and %0d seals, expected one of each", opens, seals));
    if (start_word != 2047)
      fail($sformatf("window started at word %0d, expected 2047", start_word));
    if (samples_at_seal != 16 || kept != 16)
      fail($sformatf("sample count %0d at the seal, %0d in all, expected 16", samples_at_seal, kept));
    if (dropped != 0)
      fail($sformatf("dropped count %0d, expected 0", dropped));
    if (overruns != 0)
      fail($sformatf("%0d overrun pulses, expected none", overruns));
    if (capture_enabled !== 1'b0)
      fail("capture still enabled after the stop");
    replay(2047, 16);
    for (int k = 0; k < 16 && k < replayed.size(); k++)
      if (replayed[k] !== window_sample(k))
        fail($sformatf("replayed sample %0d is %h, expected %h", k, replayed[k], window_sample(k)));

    case_name = "stop on sample 5 of a window dropped at a full ring";
    clear_counts();
    arm();
    stopped_window(8, 5, 1);
    window_end();
    if (opens != 1 || seals != 1)
      fail($sformatf("%0d opens and %0d seals, expected one of each", opens, seals));
    if (start_word != 0)
      fail($sformatf("window started at word %0d, expected 0", start_word));
    if (kept != 0)
      fail($sformatf("sample count %0d, expected 0", kept));
    if (dropped != 5)
      fail($sformatf("dropped count %0d, expected 5", dropped));
    if (overruns != 1)
      fail($sformatf("%0d overrun pulses for a window opened on the full ring, expected 1", overruns));
  endtask

  // flush: the head word is kept, so the next window starts after the words allocated before it
  task automatic flush_case(input int first_length, input bit inside_window);
    int words;
    case_name = $sformatf("flush after %0d samples%s", first_length, inside_window ? " inside the window" : "");
    core_reset();
    arm();
    for (int k = 0; k < first_length; k++)
      sample(1, earlier_sample(k));
    if (!inside_window)
      window_end();
    flush = 1;
    @(negedge clk);
    flush = 0;
    if (inside_window)
      window_end();
    repeat (4) @(negedge clk);
    if (capture_enabled !== 1'b1)
      fail("capture disabled by the flush");
    words = (first_length + 15) / 16;

    for (int k = 0; k < 20; k++)
      sample(1, window_sample(k));
    window_end();
    if (opens != 2)
      fail($sformatf("%0d window opens, expected 2", opens));
    if (start_word != words)
      fail($sformatf("window after the flush starts at word %0d, expected %0d", start_word, words));
    replay(words, 20);
    for (int k = 0; k < 20 && k < replayed.size(); k++)
      if (replayed[k] !== window_sample(k))
        fail($sformatf("replayed sample %0d of the window after the flush is %h", k, replayed[k]));

    // the flushed window's words are not reused at once, so they still read back
    if (!inside_window) begin
      replay(0, first_length);
      for (int k = 0; k < first_length && k < replayed.size(); k++)
        if (replayed[k] !== earlier_sample(k))
          fail($sformatf("ring sample %0d of the flushed window is %h", k, replayed[k]));
    end

    // a core reset does restart the ring at word 0
    core_reset();
    arm();
    for (int k = 0; k < 4; k++)
      sample(1, window_sample(k));
    window_end();
    if (start_word != 0)
      fail($sformatf("window after the core reset starts at word %0d", start_word));
  endtask

  initial begin
    int cases;
    cases = 0;
    repeat (2) @(negedge clk);

    for (int k = 0; k < 48; k++) begin
      stop_case(k, 1);
      cases++;
    end
    for (int k = 0; k < 48; k += 5) begin
      stop_case(k, 0);
      cases++;
    end
    flush_case(1, 0);
    flush_case(16, 0);
    flush_case(40, 0);
    flush_case(20, 1);
    flush_case(33, 1);
    cases += 5;
    full_ring_case();
    cases += 2;

    $display("%0d cases", cases);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", failures);
    $finish;
  end

  initial begin
    #10ms;
    fail("watchdog");
    $finish;
  end

endmodule
