module capture #(
  parameter int N_LANES = 4,
  localparam int N_REPEATERS = (N_LANES + 1) / 2
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [1:0]                   fe_i,
  input  logic [1:0]                   fe_q,
  input  logic                         fe_valid,
  input  logic                         fe_window,

  input  logic                         arm_write,
  input  logic [7:0]                   arm_expected,
  input  logic [7:0]                   arm_seq,
  input  logic                         capture_stop,
  input  logic                         flush,
  output logic                         arm_late,
  output logic                         overrun,
  output logic [7:0]                   window_starts,
  output logic [7:0]                   next_seq,
  output logic                         capture_enabled,
  output logic                         capturing,

  input  logic                         range_next,
  input  logic                         head_waiting,
  input  logic [7:0]                   head_seq,
  output logic                         seq_wrap,
  output logic                         win_open,
  output logic [7:0]                   win_seq,
  output logic [10:0]                  win_start_word,
  output logic                         win_keep,
  output logic                         win_drop,
  output logic                         win_seal,
  input  logic                         release_valid,
  input  logic [11:0]                  release_words,

  input  logic                         seg_go,
  input  logic [12:0]                  seg_quarter,
  input  logic [9:0]                   seg_quarters,
  input  logic [2:0]                   seg_last_count,
  output logic                         seg_ready,

  output logic [7:0]                   snap_cs,
  output logic [7:0]                   snap_we,
  output logic [7:0][7:0]              snap_addr,
  output logic [63:0]                  snap_wdata,
  input  logic [7:0][63:0]             snap_rdata,

  output logic [N_REPEATERS-1:0]       smp_valid,
  output logic [N_REPEATERS-1:0][15:0] smp_data,
  output logic [N_REPEATERS-1:0][2:0]  smp_count,
  output logic [N_REPEATERS-1:0]       smp_first,
  output logic [N_REPEATERS-1:0]       smp_last
);

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_KEEP,
    MODE_DROP
  } mode_t;

  // front-end input registers
  logic       in_valid;
  logic       in_window;
  logic [3:0] in_nibble;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_window <= 1'b0;
    end else begin
      in_valid <= fe_valid;
      in_window <= fe_window;
    end
  end

  always_ff @(posedge clk) begin
    in_nibble <= {fe_i, fe_q};
  end

  // window edges
  logic prev_window;
  logic window_rise;
  logic window_fall;

  assign window_rise = in_valid && in_window && !prev_window;
  assign window_fall = in_valid && !in_window && prev_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prev_window <= 1'b0;
      window_starts <= 8'd0;
    end else if (in_valid) begin
      prev_window <= in_window;
      if (window_rise) begin
        window_starts <= window_starts + 8'd1;
      end
    end
  end

  // arming
  logic       arm_accept;
  logic       enabled_now;
  logic       wrap_now;
  logic       number_now;
  logic       open_now;
  logic [7:0] open_seq;

  assign arm_accept = arm_write && arm_expected == window_starts;
  assign enabled_now = (capture_enabled || arm_accept) && !capture_stop;
  assign open_seq = arm_accept ? arm_seq : next_seq;

  // a window numbered like the oldest waiting descriptor would take its gap record, so capture stops instead
  assign wrap_now = window_rise && enabled_now && !flush && head_waiting && open_seq == head_seq;
  // a window that starts in the flush cycle uses up its number and is not captured
  assign number_now = window_rise && enabled_now && !wrap_now;
  assign open_now = number_now && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enabled <= 1'b0;
      next_seq <= 8'd0;
      arm_late <= 1'b0;
      seq_wrap <= 1'b0;
    end else begin
      arm_late <= arm_write && !arm_accept;
      seq_wrap <= wrap_now;
      if (capture_stop || wrap_now) begin
        capture_enabled <= 1'b0;
      end else if (arm_accept) begin
        capture_enabled <= 1'b1;
      end
      if (number_now) begin
        next_seq <= open_seq + 8'd1;
      end else if (arm_accept) begin
        next_seq <= arm_seq;
      end
    end
  end


  // capture mode and ring accounting
  mode_t       mode;
  logic [3:0]  nibble_index;
  logic [10:0] head_word;
  logic [11:0] used_words;
  logic        in_window_sample;
  logic        take_sample;
  logic        need_word;
  logic        ring_full;
  logic        keep_sample;
  logic        drop_sample;
  logic        seal_now;
  logic        word_done;
  logic        pad_done;

  // a stop in the cycle of a window sample acts as a stop just before it, so the sample is neither counted,
  // stored nor dropped (open_now already excludes a stop, so a first sample is unchanged)
  assign in_window_sample = in_valid && in_window && (mode != MODE_IDLE || open_now) && !flush && !capture_stop;
  assign take_sample = open_now ? !range_next : (mode == MODE_KEEP);
  assign need_word = open_now || nibble_index == 4'd0;
  assign ring_full = used_words[11];
  assign keep_sample = in_window_sample && take_sample && !(need_word && ring_full);
  assign drop_sample = in_window_sample && !keep_sample;
  assign seal_now = mode != MODE_IDLE && !flush && (window_fall || capture_stop);
  assign word_done = keep_sample && (open_now ? 1'b0 : nibble_index == 4'd15);
  assign pad_done = seal_now && mode == MODE_KEEP && nibble_index != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      nibble_index <= 4'd0;
      head_word <= 11'd0;
      used_words <= 12'd0;
      overrun <= 1'b0;
    end else begin
      // a window dropped at its first sample (range entry or no free word) and a kept window that runs out of
      // words both set OVERRUN
      overrun <= in_window_sample && (open_now || mode == MODE_KEEP) && !keep_sample;
      if (flush || seal_now) begin
        mode <= MODE_IDLE;
      end else if (keep_sample) begin
        mode <= MODE_KEEP;
      end else if (drop_sample) begin
        mode <= MODE_DROP;
      end
      if (flush || seal_now || open_now) begin
        nibble_index <= keep_sample ? 4'd1 : 4'd0;
      end else if (keep_sample) begin
        nibble_index <= nibble_index + 4'd1;
      end
      if (keep_sample && need_word) begin
        head_word <= head_word + 11'd1;
      end
      if (flush) begin
        used_words <= 12'd0;
      end else begin
        used_words <= used_words + {11'd0, keep_sample && need_word} - (release_valid ? release_words : 12'd0);
      end
    end
  end

  assign capturing = mode != MODE_IDLE;

  always_ff @(posedge clk) begin
    if (open_now) begin
      win_seq <= open_seq;
      win_start_word <= head_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_open <= 1'b0;
      win_keep <= 1'b0;
      win_drop <= 1'b0;
      win_seal <= 1'b0;
    end else begin
      win_open <= open_now;
      win_keep <= keep_sample;
      win_drop <= drop_sample;
      win_seal <= seal_now;
    end
  end

  // word packing
  logic [63:0] pack;
  logic [10:0] pack_word;

  always_ff @(posedge clk) begin
    if (keep_sample) begin
      if (need_word) begin
        pack <= {60'd0, in_nibble};
        pack_word <= head_word;
      end else begin
        // constant slices, because the netlist form of a variable-offset write loses every nibble above the first
        for (int n = 0; n < 16; n++) begin
          if (nibble_index == 4'(n)) begin
            pack[4 * n +: 4] <= in_nibble;
          end
        end
      end
    end
  end

  // one-word write buffer, waits while replay reads its macro
  logic        wbuf_valid;
  logic [10:0] wbuf_word;
  logic [63:0] wbuf_data;
  logic        wbuf_write;
  logic        read_issue;
  logic [10:0] read_word;

  assign wbuf_write = wbuf_valid && !(read_issue && read_word[2:0] == wbuf_word[2:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wbuf_valid <= 1'b0;
    end else if (flush) begin
      wbuf_valid <= 1'b0;
    end else if (word_done || pad_done) begin
      wbuf_valid <= 1'b1;
    end else if (wbuf_write) begin
      wbuf_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      wbuf_word <= pack_word;
      wbuf_data <= {in_nibble, pack[59:0]};
    end else if (pad_done) begin
      wbuf_word <= pack_word;
      wbuf_data <= pack;
    end
  end

  // a word is pushed at most every other cycle and the buffer drains within two, so it is never overwritten
  assert property (@(posedge clk) disable iff (!rst_n) (word_done || pad_done) |-> !wbuf_valid || wbuf_write);

  // replay address stage
  logic [12:0] quarter;
  logic [9:0]  quarters_left;
  logic        running;
  logic        first_quarter;
  logic [2:0]  last_count;

  assign seg_ready = !running || quarters_left == 10'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      first_quarter <= 1'b0;
    end else if (seg_go) begin
      running <= 1'b1;
      first_quarter <= 1'b1;
    end else if (running) begin
      first_quarter <= 1'b0;
      if (quarters_left == 10'd0) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seg_go) begin
      quarter <= seg_quarter;
      quarters_left <= seg_quarters - 10'd1;
      last_count <= seg_last_count;
    end else if (running) begin
      quarter <= quarter + 13'd1;
      quarters_left <= quarters_left - 10'd1;
    end
  end

  assign read_issue = running && (first_quarter || quarter[1:0] == 2'd0);
  assign read_word = quarter[12:2];

  assert property (@(posedge clk) disable iff (!rst_n) read_issue && wbuf_valid |-> read_word != wbuf_word);

  // macro pins
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      snap_cs[m] = (read_issue && read_word[2:0] == m[2:0]) || (wbuf_write && wbuf_word[2:0] == m[2:0]);
      snap_we[m] = !(read_issue && read_word[2:0] == m[2:0]);
      snap_addr[m] = (read_issue && read_word[2:0] == m[2:0]) ? read_word[10:3] : wbuf_word[10:3];
    end
  end

  assign snap_wdata = wbuf_data;

  // read stage, one register per macro pair
  logic [3:0]  read_pair;
  logic        read_odd;
  logic        b_valid;
  logic        b_first;
  logic        b_last;
  logic [2:0]  b_count;
  logic [3:0]  b_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pair <= 4'd0;
      b_valid <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        read_pair[p] <= read_issue && read_word[2:1] == p[1:0];
      end
      b_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    read_odd <= read_word[0];
    b_first <= first_quarter;
    b_last <= quarters_left == 10'd0;
    b_count <= quarters_left == 10'd0 ? last_count : 3'd4;
    b_select <= {quarter[4:3], quarter[1:0]};
  end

  logic [3:0][63:0] pair_word;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (read_pair[p]) begin
        pair_word[p] <= read_odd ? snap_rdata[2 * p + 1] : snap_rdata[2 * p];
      end
    end
  end

  // bank and quarter select onto the sample bus
  logic        c_valid;
  logic        c_first;
  logic        c_last;
  logic [2:0]  c_count;
  logic [3:0]  c_select;
  logic        bus_valid;
  logic        bus_first;
  logic        bus_last;
  logic [2:0]  bus_count;
  logic [15:0] bus_data;
  logic [63:0] bank_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      bus_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
      bus_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_first <= b_first;
    c_last <= b_last;
    c_count <= b_count;
    c_select <= b_select;
  end

  assign bank_word = pair_word[c_select[3:2]];

  always_ff @(posedge clk) begin
    bus_first <= c_first;
    bus_last <= c_last;
    bus_count <= c_count;
    bus_data <= bank_word[16 * c_select[1:0] +: 16];
  end

  // repeaters, one for each pair of lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= '0;
    end else begin
      smp_valid <= {N_REPEATERS{bus_valid}};
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < N_REPEATERS; r++) begin
      smp_data[r] <= bus_data;
      smp_count[r] <= bus_count;
      smp_first[r] <= bus_first;
      smp_last[r] <= bus_last;
    end
  end

endmodule
