module desc_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        win_open,
  input  logic [7:0]  win_seq,
  input  logic [10:0] win_start_word,
  input  logic        win_keep,
  input  logic        win_drop,
  input  logic        win_seal,
  input  logic        capture_enabled,
  input  logic [7:0]  next_seq,
  input  logic        flush,
  output logic        range_next,
  output logic        release_valid,
  output logic [11:0] release_words,

  input  logic [31:0] gap_data,
  input  logic        gap_valid,
  output logic        gap_ready,

  input  logic        replay_done,
  input  logic        extrap_start,
  output logic        head_valid,
  output logic        head_waiting,
  output logic        head_replayed,
  output logic [7:0]  head_seq,
  output logic [10:0] head_start_word,
  output logic [15:0] head_samples,
  output logic        gap_match,
  output logic [24:0] gap_length,

  output logic        gap_stale,
  output logic        gap_order,
  output logic        time_lost
);

  // entries
  logic [3:0][7:0]  first_seq;
  logic [3:0][7:0]  last_seq;
  logic [3:0][10:0] start_word;
  logic [3:0][15:0] samples;
  logic [3:0][23:0] dropped;
  logic [3:0]       sealed;
  logic [1:0]       head;
  logic [2:0]       count;
  logic [1:0]       newest;
  logic [1:0]       tail;

  assign newest = head + count[1:0] - 2'd1;
  assign tail = head + count[1:0];

  // open or join
  logic allocate;
  logic retire;
  logic absorb;
  logic [1:0] open_entry;

  assign allocate = win_open && count != 3'd4;
  assign open_entry = allocate ? tail : newest;

  // counters of the open window
  logic [15:0] open_samples;
  logic [23:0] open_dropped;
  logic        dropped_full;
  logic        capture_update;

  assign open_samples = allocate ? 16'd0 : samples[newest];
  assign open_dropped = allocate ? 24'd0 : dropped[newest];
  assign dropped_full = &open_dropped;
  assign capture_update = win_open || win_keep || win_drop;

  // gap of a range record added to the head's dropped count
  logic [23:0] record_length;
  logic [24:0] added_sum;
  logic        added_full;
  logic [23:0] added_dropped;

  assign added_sum = {1'b0, dropped[head]} + {1'b0, record_length};
  assign added_full = added_sum[24];
  assign added_dropped = added_full ? 24'hFFFFFF : added_sum[23:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_lost <= 1'b0;
    end else begin
      time_lost <= (win_drop && dropped_full) || (absorb && added_full);
    end
  end

  always_ff @(posedge clk) begin
    if (capture_update) begin
      samples[open_entry] <= open_samples + {15'd0, win_keep};
      dropped[open_entry] <= open_dropped + {23'd0, win_drop && !dropped_full};
    end
    if (absorb) begin
      dropped[head] <= added_dropped;
    end
    if (allocate) begin
      first_seq[tail] <= win_seq;
      start_word[tail] <= win_start_word;
    end
    if (win_open) begin
      last_seq[open_entry] <= win_seq;
    end
    if (absorb) begin
      first_seq[head] <= first_seq[head] + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sealed <= 4'd0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (win_open && open_entry == e[1:0]) begin
          sealed[e] <= 1'b0;
        end else if (win_seal && newest == e[1:0]) begin
          sealed[e] <= 1'b1;
        end
      end
    end
  end

  // queue pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 2'd0;
      count <= 3'd0;
      head_replayed <= 1'b0;
      range_next <= 1'b0;
    end else if (flush) begin
      head <= 2'd0;
      count <= 3'd0;
      head_replayed <= 1'b0;
      range_next <= 1'b0;
    end else begin
      if (retire) begin
        head <= head + 2'd1;
      end
      count <= count + {2'd0, allocate} - {2'd0, retire};
      range_next <= count + {2'd0, allocate} - {2'd0, retire} >= 3'd3;
      if (extrap_start) begin
        head_replayed <= 1'b0;
      end else if (replay_done) begin
        head_replayed <= 1'b1;
      end
    end
  end

  // a range entry is ready once its first window has ended
  assign head_valid = count != 3'd0 && (sealed[head] || first_seq[head] != last_seq[head]);
  assign head_waiting = count != 3'd0;
  assign head_seq = first_seq[head];
  assign head_start_word = start_word[head];
  assign head_samples = samples[head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= replay_done && !flush;
    end
  end

  always_ff @(posedge clk) begin
    release_words <= 12'((samples[head] + 16'd15) >> 4);
  end

  // gap record register
  logic        gap_full;
  logic [7:0]  record_seq;
  logic        ref_valid;
  logic [7:0]  ref_seq;
  logic        ref_open;
  logic [7:0]  distance;
  logic        discard;
  logic        last_of_entry;
  logic        record_matches;

  // a window that opened last cycle is in neither the queue nor next_seq yet, so it is named here
  assign ref_valid = count != 3'd0 || win_open || capture_enabled;
  assign ref_seq = count != 3'd0 ? first_seq[head] : win_open ? win_seq : next_seq;
  assign ref_open = count != 3'd0 && !sealed[head] && first_seq[head] == last_seq[head];
  assign distance = record_seq - ref_seq;

  assign record_matches = gap_full && count != 3'd0 && distance == 8'd0;
  assign last_of_entry = first_seq[head] == last_seq[head];
  assign gap_match = record_matches && last_of_entry && sealed[head] && head_replayed;
  assign discard = gap_full && (!ref_valid || distance[7] || (distance != 8'd0 && !ref_open));
  assign retire = extrap_start;
  assign gap_length = {1'b0, record_length} + {1'b0, dropped[head]};

  // a range record waits out a cycle in which capture updates the counts, at most one cycle a sample period
  assign absorb = record_matches && !last_of_entry && !capture_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_full <= 1'b0;
      gap_ready <= 1'b0;
      gap_stale <= 1'b0;
      gap_order <= 1'b0;
    end else begin
      gap_stale <= discard && ref_valid && distance[7];
      gap_order <= discard && ref_valid && !distance[7];
      if (flush || discard || extrap_start || absorb) begin
        gap_full <= 1'b0;
        gap_ready <= 1'b1;
      end else if (gap_valid && gap_ready) begin
        gap_full <= 1'b1;
        gap_ready <= 1'b0;
      end else begin
        gap_ready <= !gap_full;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gap_valid && gap_ready) begin
      record_seq <= gap_data[31:24];
      record_length <= gap_data[23:0];
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) extrap_start |-> gap_match);

endmodule
