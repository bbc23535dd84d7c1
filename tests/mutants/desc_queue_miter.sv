module desc_queue_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        win_open,
  input logic [7:0]  win_seq,
  input logic [10:0] win_start_word,
  input logic        win_keep,
  input logic        win_drop,
  input logic        win_seal,
  input logic        capture_enabled,
  input logic [7:0]  next_seq,
  input logic        flush,
  input logic [31:0] gap_data,
  input logic        gap_valid,
  input logic        replay_done,
  input logic        extrap_start
);

  logic        design_range_next;
  logic        design_release_valid;
  logic [11:0] design_release_words;
  logic        design_gap_ready;
  logic        design_head_valid;
  logic        design_head_waiting;
  logic        design_head_replayed;
  logic [7:0]  design_head_seq;
  logic [10:0] design_head_start_word;
  logic [15:0] design_head_samples;
  logic        design_gap_match;
  logic [24:0] design_gap_length;
  logic        design_gap_stale;
  logic        design_gap_order;
  logic        design_time_lost;

  logic        mutant_range_next;
  logic        mutant_release_valid;
  logic [11:0] mutant_release_words;
  logic        mutant_gap_ready;
  logic        mutant_head_valid;
  logic        mutant_head_waiting;
  logic        mutant_head_replayed;
  logic [7:0]  mutant_head_seq;
  logic [10:0] mutant_head_start_word;
  logic [15:0] mutant_head_samples;
  logic        mutant_gap_match;
  logic [24:0] mutant_gap_length;
  logic        mutant_gap_stale;
  logic        mutant_gap_order;
  logic        mutant_time_lost;

  desc_queue u_design (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .win_open        (win_open),
    .win_seq         (win_seq),
    .win_start_word  (win_start_word),
    .win_keep        (win_keep),
    .win_drop        (win_drop),
    .win_seal        (win_seal),
    .capture_enabled (capture_enabled),
    .next_seq        (next_seq),
    .flush           (flush),
    .range_next      (design_range_next),
    .release_valid   (design_release_valid),
    .release_words   (design_release_words),
    .gap_data        (gap_data),
    .gap_valid       (gap_valid),
    .gap_ready       (design_gap_ready),
    .replay_done     (replay_done),
    .extrap_start    (extrap_start),
    .head_valid      (design_head_valid),
    .head_waiting    (design_head_waiting),
    .head_replayed   (design_head_replayed),
    .head_seq        (design_head_seq),
    .head_start_word (design_head_start_word),
    .head_samples    (design_head_samples),
    .gap_match       (design_gap_match),
    .gap_length      (design_gap_length),
    .gap_stale       (design_gap_stale),
    .gap_order       (design_gap_order),
    .time_lost       (design_time_lost)
  );

  desc_queue_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .win_open        (win_open),
    .win_seq         (win_seq),
    .win_start_word  (win_start_word),
    .win_keep        (win_keep),
    .win_drop        (win_drop),
    .win_seal        (win_seal),
    .capture_enabled (capture_enabled),
    .next_seq        (next_seq),
    .flush           (flush),
    .range_next      (mutant_range_next),
    .release_valid   (mutant_release_valid),
    .release_words   (mutant_release_words),
    .gap_data        (gap_data),
    .gap_valid       (gap_valid),
    .gap_ready       (mutant_gap_ready),
    .replay_done     (replay_done),
    .extrap_start    (extrap_start),
    .head_valid      (mutant_head_valid),
    .head_waiting    (mutant_head_waiting),
    .head_replayed   (mutant_head_replayed),
    .head_seq        (mutant_head_seq),
    .head_start_word (mutant_head_start_word),
    .head_samples    (mutant_head_samples),
    .gap_match       (mutant_gap_match),
    .gap_length      (mutant_gap_length),
    .gap_stale       (mutant_gap_stale),
    .gap_order       (mutant_gap_order),
    .time_lost       (mutant_time_lost)
  );

  // reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // what capture and the sequencer guarantee; the first is the module's own assertion, which the formal front
  // end drops
  logic [7:0]  held_seq;
  logic [10:0] held_start_word;

  always_ff @(posedge clk) begin
    held_seq <= win_seq;
    held_start_word <= win_start_word;
  end

  always_comb begin
    if (!first && rst_n) begin
      assume (!extrap_start || design_gap_match);
      assume (!(win_keep && win_drop));
      assume (!win_open || win_keep || win_drop);
      assume (!(win_open && win_seal));
    end
    if (!first && !win_open) begin
      assume (win_seq == held_seq);
      assume (win_start_word == held_start_word);
    end
  end

  // the sequencer takes the start word only when a window with samples is ready at the head
  always_comb begin
    assert (mutant_range_next == design_range_next);
    assert (mutant_release_valid == design_release_valid);
    assert (mutant_release_words == design_release_words);
    assert (mutant_gap_ready == design_gap_ready);
    assert (mutant_head_valid == design_head_valid);
    assert (mutant_head_waiting == design_head_waiting);
    assert (mutant_head_replayed == design_head_replayed);
    assert (mutant_head_seq == design_head_seq);
    if (design_head_valid && design_head_samples != 16'd0) begin
      assert (mutant_head_start_word == design_head_start_word);
    end
    assert (mutant_head_samples == design_head_samples);
    assert (mutant_gap_match == design_gap_match);
    assert (mutant_gap_length == design_gap_length);
    assert (mutant_gap_stale == design_gap_stale);
    assert (mutant_gap_order == design_gap_order);
    assert (mutant_time_lost == design_time_lost);
  end

endmodule
