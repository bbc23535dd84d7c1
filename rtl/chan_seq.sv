module chan_seq #(
  parameter int N_LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       head_valid,
  input  logic                       head_replayed,
  input  logic [7:0]                 head_seq,
  input  logic [10:0]                head_start_word,
  input  logic [15:0]                head_samples,
  input  logic                       gap_match,
  input  logic [24:0]                gap_length,
  output logic                       replay_done,
  output logic                       extrap_start,

  input  logic [8:0]                 channels,
  input  logic                       hold_req,
  input  logic                       flush,
  input  logic [7:0]                 state_channel,
  input  logic                       state_load,
  input  logic                       state_commit,
  input  logic [127:0]               state_words,
  output logic                       hold_grant,
  output logic [17:0]                hold_info,
  output logic                       replay_busy,
  output logic                       state_loaded,
  output logic [127:0]               state_read,

  output logic                       seg_go,
  output logic [12:0]                seg_quarter,
  output logic [9:0]                 seg_quarters,
  output logic [2:0]                 seg_last_count,
  input  logic                       seg_ready,

  output logic                       seg_start,
  output logic [3:0]                 seg_ms,
  output logic [11:0]                seg_samples,
  output logic [7:0]                 seg_seq,
  output logic [7:0]                 seg_base,
  output logic [N_LANES-1:0]         seg_records,
  input  logic                       records_ok,
  input  logic [1:0]                 outstanding,
  output logic                       seg_dump,

  output logic [N_LANES-1:0]         lane_active,
  output logic [N_LANES-1:0]         lane_load,
  input  logic [N_LANES-1:0]         lane_ready,
  input  logic [N_LANES-1:0]         lane_busy,
  input  logic [N_LANES-1:0]         lane_dump_valid,
  input  logic [N_LANES-1:0][127:0]  lane_state,

  output logic                       ex_start,
  output logic [24:0]                ex_len_active,
  output logic [24:0]                ex_len_inactive,
  output logic                       ex_len_clipped,
  output logic [8:0]                 ex_channels,
  input  logic                       ex_busy,
  input  logic [1:0]                 ex_slot,
  input  logic                       ex_rd_en,
  input  logic [7:0]                 ex_rd_addr,
  input  logic                       ex_wr_en,
  input  logic [7:0]                 ex_wr_addr,
  input  logic [127:0]               ex_wr_data,
  input  logic [8:0]                 ex_done_count,

  output logic                       state_cs,
  output logic                       state_we,
  output logic [7:0]                 state_addr,
  output logic [127:0]               state_wdata,
  input  logic [127:0]               state_rdata
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_LOAD,
    S_READY,
    S_RUN,
    S_FINISH,
    S_WRITE
  } seq_state_t;

  localparam logic [8:0] LANES = 9'(N_LANES);

  seq_state_t state;

  // window and group
  logic                 window_active;
  logic                 started;
  logic                 gap_applied;
  logic [7:0]           window_seq;
  logic [7:0]           next_group;
  logic [8:0]           group_base;
  logic [8:0]           replayed_count;
  logic [15:0]          window_samples;
  logic [10:0]          window_start;
  logic [3:0]           used_count;
  logic [N_LANES-1:0]   used_mask;
  logic [N_LANES-1:0]   record_mask;
  logic [8:0]           window_channels;
  logic [8:0]           channels_left;
  logic [3:0]           group_size;
  logic [N_LANES-1:0]   group_mask;

  // the channel count C, taken from CHANNELS at the window's replay start, holds for its groups and extrapolation
  assign channels_left = window_channels - group_base;
  assign group_size = channels_left >= LANES ? 4'(N_LANES) : channels_left[3:0];

  always_comb begin
    for (int l = 0; l < N_LANES; l++) begin
      group_mask[l] = l < int'(group_size);
    end
  end

  // state ram access of the sequencer
  logic       seq_slot;
  logic       seq_read;
  logic       seq_write;
  logic [7:0] seq_addr;
  logic       fw_write;

  assign seq_slot = !ex_busy || ex_slot == 2'd1 || ex_slot == 2'd2;

  // lane loads
  logic [3:0] load_index;
  logic [8:0] load_channel;
  logic       load_read;

  assign load_channel = group_base + 9'(load_index);
  assign load_read = state == S_LOAD && load_index < used_count && seq_slot && (!ex_busy || load_channel < ex_done_count);

  // write-backs
  logic [3:0]   write_index;
  logic         wb_valid;
  logic [7:0]   wb_addr;
  logic [127:0] wb_data;
  logic         wb_issue;
  logic         wb_take;

  assign wb_issue = wb_valid && seq_slot;
  assign wb_take = state == S_WRITE && write_index < used_count && (!wb_valid || wb_issue);
  assign fw_write = state_commit;

  assign seq_read = load_read || state_load;
  assign seq_write = wb_issue || fw_write;
  assign seq_addr = state_load || state_commit ? state_channel : (load_read ? load_channel[7:0] : wb_addr);

  // state ram pins
  always_comb begin
    if (ex_rd_en) begin
      state_cs = 1'b1;
      state_we = 1'b0;
      state_addr = ex_rd_addr;
      state_wdata = ex_wr_data;
    end else if (ex_wr_en) begin
      state_cs = 1'b1;
      state_we = 1'b1;
      state_addr = ex_wr_addr;
      state_wdata = ex_wr_data;
    end else begin
      state_cs = seq_read || seq_write;
      state_we = seq_write;
      state_addr = seq_addr;
      state_wdata = fw_write ? state_words : wb_data;
    end
  end

  // read register beside the macros
  logic                 read_q;
  logic                 tag_valid_q;
  logic                 tag_fw_q;
  logic [3:0]           tag_lane_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      tag_valid_q <= 1'b0;
      tag_fw_q <= 1'b0;
      lane_load <= '0;
      state_loaded <= 1'b0;
    end else begin
      read_q <= state_cs && !state_we;
      tag_valid_q <= seq_read;
      tag_fw_q <= state_load;
      for (int l = 0; l < N_LANES; l++) begin
        lane_load[l] <= tag_valid_q && !tag_fw_q && tag_lane_q == 4'(l);
      end
      state_loaded <= tag_valid_q && tag_fw_q;
    end
  end

  always_ff @(posedge clk) begin
    tag_lane_q <= load_index;
    if (read_q) begin
      state_read <= state_rdata;
    end
  end

  // segments
  logic [15:0] remaining;
  logic [12:0] segment_length;
  logic        params_valid;
  logic [1:0]  dumps_pending;
  logic        segment_fits;
  logic        any_dump;
  logic        lanes_busy;
  logic        lanes_ready;

  assign segment_fits = outstanding == 2'd0 || (outstanding == 2'd1 && seg_quarters >= 10'd64);
  assign seg_go = state == S_RUN && params_valid && seg_ready && records_ok && segment_fits;
  assign seg_start = seg_go;
  assign seg_samples = segment_length[11:0];
  assign seg_seq = window_seq;
  assign seg_base = group_base[7:0];
  assign seg_records = record_mask;
  assign any_dump = |(lane_dump_valid & used_mask);
  assign lanes_busy = |(lane_busy & used_mask);
  assign lanes_ready = &(lane_ready | ~used_mask);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_dump <= 1'b0;
      dumps_pending <= 2'd0;
    end else begin
      seg_dump <= any_dump;
      dumps_pending <= dumps_pending + {1'b0, seg_go} - {1'b0, any_dump};
    end
  end

  // hold and extrapolation start
  logic extrap_go;
  logic window_go;
  logic window_skip;
  logic replay_go;
  logic group_go;
  logic window_end;
  logic extrap_last;

  // Nothing starts or ends on the queue in the flush cycle, which CTRL.FLUSH with HOLD_REQ at 0 reaches with
  // the hold request already low. A window's end is no start, so it comes under a hold too.
  assign window_end = state == S_IDLE && !flush && window_active && group_base >= window_channels;
  assign group_go = state == S_IDLE && !flush && !hold_req && window_active && group_base < window_channels;
  assign window_go = state == S_IDLE && !flush && !hold_req && !window_active && head_valid && !head_replayed &&
    !extrap_start && !replay_done;
  assign window_skip = window_go && (head_samples == 16'd0 || channels == 9'd0);
  assign replay_go = window_go && head_samples != 16'd0;
  assign extrap_go = state == S_IDLE && !flush && !hold_req && !window_active && head_replayed && gap_match && !ex_busy &&
    !extrap_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_done <= 1'b0;
      extrap_start <= 1'b0;
      hold_grant <= 1'b0;
    end else begin
      replay_done <= window_end || window_skip;
      extrap_start <= extrap_go;
      hold_grant <= hold_req && state == S_IDLE && !ex_busy && !extrap_start;
    end
  end

  assign ex_start = extrap_start;
  assign extrap_last = ex_wr_en && ex_wr_addr == 8'd255;

  // HOLD_INFO moves to the extrapolated window at its last write, unless the next replay has started
  logic       info_pending;
  logic [7:0] extrap_seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_pending <= 1'b0;
    end else if (flush || replay_go || extrap_last) begin
      info_pending <= 1'b0;
    end else if (extrap_go) begin
      info_pending <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (extrap_go) begin
      extrap_seq <= head_seq;
    end
  end

  // channels left out of the replay also take the window's samples, clipped to the length field
  logic [25:0] inactive_sum;

  assign inactive_sum = {1'b0, gap_length} + {10'd0, window_samples};

  always_ff @(posedge clk) begin
    if (extrap_go) begin
      ex_len_active <= gap_length;
      ex_len_inactive <= inactive_sum[25] ? 25'h1ff_ffff : inactive_sum[24:0];
      ex_channels <= replayed_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ex_len_clipped <= 1'b0;
    end else begin
      ex_len_clipped <= extrap_go && inactive_sum[25];
    end
  end

  // sequencer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      window_active <= 1'b0;
      started <= 1'b0;
      gap_applied <= 1'b0;
      window_seq <= 8'd0;
      next_group <= 8'd0;
      group_base <= 9'd0;
      replayed_count <= 9'd0;
      used_count <= 4'd0;
      used_mask <= '0;
      lane_active <= '0;
      load_index <= 4'd0;
      write_index <= 4'd0;
      wb_valid <= 1'b0;
      params_valid <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (flush) begin
            window_active <= 1'b0;
            started <= 1'b0;
            gap_applied <= 1'b0;
            window_seq <= 8'd0;
            next_group <= 8'd0;
          end else if (group_go) begin
            used_count <= group_size;
            used_mask <= group_mask;
            lane_active <= group_mask;
            load_index <= 4'd0;
            state <= S_LOAD;
          end else if (window_end) begin
            window_active <= 1'b0;
          end else if (window_go) begin
            if (replay_go) begin
              started <= 1'b1;
              gap_applied <= 1'b0;
              window_seq <= head_seq;
              next_group <= 8'd0;
            end
            group_base <= 9'd0;
            replayed_count <= 9'd0;
            window_active <= !window_skip;
          end
        end
        S_LOAD: begin
          if (load_read) begin
            load_index <= load_index + 4'd1;
          end
          if (load_index == used_count) begin
            state <= S_READY;
          end
        end
        S_READY: begin
          if (!tag_valid_q && !(|lane_load) && lanes_ready) begin
            params_valid <= 1'b0;
            state <= S_RUN;
          end
        end
        S_RUN: begin
          if (seg_go) begin
            params_valid <= 1'b0;
            if (remaining == 16'(segment_length)) begin
              state <= S_FINISH;
            end
          end else begin
            params_valid <= 1'b1;
          end
        end
        S_FINISH: begin
          if (dumps_pending == 2'd0 && !seg_dump && !lanes_busy) begin
            write_index <= 4'd0;
            state <= S_WRITE;
          end
        end
        S_WRITE: begin
          if (wb_take) begin
            write_index <= write_index + 4'd1;
          end
          if (write_index == used_count && !wb_valid) begin
            lane_active <= '0;
            next_group <= next_group + 8'd1;
            group_base <= group_base + LANES;
            replayed_count <= group_base + 9'(used_count);
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
      if (extrap_last && info_pending && !replay_go) begin
        started <= 1'b1;
        gap_applied <= 1'b1;
        window_seq <= extrap_seq;
      end
      if (wb_take) begin
        wb_valid <= 1'b1;
      end else if (wb_issue) begin
        wb_valid <= 1'b0;
      end
    end
  end

  // per-window registers and segment parameters
  always_ff @(posedge clk) begin
    if (window_go) begin
      window_samples <= head_samples;
      window_start <= head_start_word;
      window_channels <= channels;
    end
    for (int l = 0; l < N_LANES; l++) begin
      if (group_go) begin
        record_mask[l] <= 1'b0;
      end else if (lane_load[l]) begin
        record_mask[l] <= state_read[111:106] != 6'd0;
      end
    end
    if (state == S_READY) begin
      remaining <= window_samples;
      seg_quarter <= {window_start, 2'd0};
      seg_ms <= 4'd0;
    end else if (seg_go) begin
      remaining <= remaining - 16'(segment_length);
      seg_quarter <= seg_quarter + 13'd1023;
      seg_ms <= seg_ms + 4'd1;
    end
    if (state == S_RUN && !params_valid) begin
      segment_length <= remaining > 16'd4092 ? 13'd4092 : remaining[12:0];
    end
    if (wb_take) begin
      wb_data <= write_index < 4'(N_LANES) ? lane_state[write_index] : 128'd0;
      wb_addr <= group_base[7:0] + 8'(write_index);
    end
  end

  assign seg_quarters = 10'((segment_length + 13'd3) >> 2);
  assign seg_last_count = segment_length[1:0] == 2'd0 ? 3'd4 : {1'b0, segment_length[1:0]};

  assign hold_info = {started, gap_applied, next_group, window_seq};
  assign replay_busy = window_active || state != S_IDLE;

  // the sequencer and firmware keep off the extrapolator's slots
  assert property (@(posedge clk) disable iff (!rst_n) (seq_read || seq_write) |-> !ex_rd_en && !ex_wr_en);

  // no read of a channel while the extrapolator holds it
  assert property (@(posedge clk) disable iff (!rst_n) seq_read |->
    !(($past(ex_rd_en, 1) && $past(ex_rd_addr, 1) == seq_addr) ||
      ($past(ex_rd_en, 2) && $past(ex_rd_addr, 2) == seq_addr) ||
      ($past(ex_rd_en, 3) && $past(ex_rd_addr, 3) == seq_addr) ||
      ($past(ex_rd_en, 4) && $past(ex_rd_addr, 4) == seq_addr) ||
      ($past(ex_rd_en, 5) && $past(ex_rd_addr, 5) == seq_addr) ||
      ($past(ex_rd_en, 6) && $past(ex_rd_addr, 6) == seq_addr)));

  // each extrapolator write lands seven cycles after its read
  assert property (@(posedge clk) disable iff (!rst_n) $past(ex_rd_en, 7) |-> ex_wr_en && ex_wr_addr == $past(ex_rd_addr, 7));
  assert property (@(posedge clk) disable iff (!rst_n) ex_wr_en |-> $past(ex_rd_en, 7) && $past(ex_rd_addr, 7) == ex_wr_addr);

endmodule
