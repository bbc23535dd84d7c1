module result_buf #(
  parameter int N_LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      seg_start,
  input  logic [3:0]                seg_ms,
  input  logic [11:0]               seg_samples,
  input  logic [7:0]                seg_seq,
  input  logic [7:0]                seg_base,
  input  logic [N_LANES-1:0]        seg_records,
  input  logic                      seg_dump,
  output logic                      records_ok,
  output logic [1:0]                outstanding,

  output logic [2:0]                dump_sel,
  input  logic [N_LANES-1:0][31:0]  dump_word,

  output logic [2:0]                dump_cs,
  output logic [2:0][7:0]           dump_addr,
  output logic [2:0][31:0]          dump_wdata,

  input  logic                      read_write,
  input  logic [7:0]                read_value,
  output logic [7:0]                write_pointer,
  output logic [7:0]                read_pointer,
  output logic                      dump_ready,
  output logic                      access_error
);

  typedef struct packed {
    logic [3:0]         ms;
    logic [11:0]        samples;
    logic [7:0]         seq;
    logic [7:0]         base;
    logic [N_LANES-1:0] records;
  } header_t;

  localparam logic [8:0] RECORDS = 9'd96;

  function automatic logic [7:0] ring_distance(input logic [7:0] to, input logic [7:0] from);
    logic [8:0] diff;
    diff = {1'b0, to} - {1'b0, from};
    if (diff[8]) begin
      diff = diff + 9'd192;
    end
    return diff[7:0];
  endfunction

  // ring position of a word: row in bits 9:2, macro in bits 1:0
  function automatic logic [9:0] advance(input logic [9:0] position, input int words);
    logic [7:0] row;
    logic [2:0] macro;
    row = position[9:2] + 8'(words / 3);
    macro = {1'b0, position[1:0]} + 3'(words % 3);
    if (macro >= 3'd3) begin
      macro = macro - 3'd3;
      row = row + 8'd1;
    end
    return {row, macro[1:0]};
  endfunction

  function automatic logic [3:0] count_ones(input logic [N_LANES-1:0] mask);
    logic [3:0] total;
    total = 4'd0;
    for (int l = 0; l < N_LANES; l++) begin
      total = total + {3'd0, mask[l]};
    end
    return total;
  endfunction

  // segment headers waiting for their dump
  header_t    fifo [2];
  logic [1:0] fifo_count;
  header_t    pushed;
  header_t    popped;

  assign pushed = '{ms: seg_ms, samples: seg_samples, seq: seg_seq, base: seg_base, records: seg_records};
  assign popped = fifo[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= 2'd0;
    end else begin
      fifo_count <= fifo_count + {1'b0, seg_start} - {1'b0, seg_dump};
    end
  end

  always_ff @(posedge clk) begin
    if (seg_dump) begin
      fifo[0] <= fifo_count == 2'd2 ? fifo[1] : pushed;
      if (seg_start) begin
        fifo[1] <= pushed;
      end
    end else if (seg_start) begin
      if (fifo_count == 2'd0) begin
        fifo[0] <= pushed;
      end else begin
        fifo[1] <= pushed;
      end
    end
  end

  // lane of each record rank
  logic [N_LANES-1:0][2:0] rank_lane;
  logic [3:0]              rank_total;

  always_comb begin
    rank_lane = '0;
    rank_total = 4'd0;
    for (int l = 0; l < N_LANES; l++) begin
      if (popped.records[l]) begin
        rank_lane[rank_total[2:0]] = 3'(l);
        rank_total = rank_total + 4'd1;
      end
    end
  end

  // drain, three records at a time, one word of each a cycle
  logic                    drain_active;
  logic [3:0]              drain_ms;
  logic [11:0]             drain_samples;
  logic [7:0]              drain_seq;
  logic [7:0]              drain_base;
  logic [N_LANES-1:0][2:0] drain_lane;
  logic [3:0]              drain_total;
  logic [3:0]              drain_rank;
  logic [2:0]              drain_word;
  logic [2:0][9:0]         slot_position;
  logic [9:0]              write_position;
  logic                    triple_end;
  logic                    drain_end;
  logic [3:0]              triple_records;
  logic [2:0]              slot_live;

  assign triple_end = drain_active && drain_word == 3'd7;
  assign drain_end = triple_end && drain_rank + 4'd3 >= drain_total;
  assign triple_records = drain_total - drain_rank >= 4'd3 ? 4'd3 : drain_total - drain_rank;
  assign dump_sel = drain_word == 3'd0 ? 3'd0 : drain_word - 3'd1;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      slot_live[j] = drain_active && drain_rank + 4'(j) < drain_total;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_word <= 3'd0;
      drain_rank <= 4'd0;
      write_position <= 10'd0;
    end else begin
      if (seg_dump) begin
        drain_active <= rank_total != 4'd0;
        drain_word <= 3'd0;
        drain_rank <= 4'd0;
      end else if (drain_active) begin
        drain_word <= drain_word + 3'd1;
        if (triple_end) begin
          drain_rank <= drain_rank + 4'd3;
          case (triple_records)
            4'd1: write_position <= advance(write_position, 8);
            4'd2: write_position <= advance(write_position, 16);
            default: write_position <= advance(write_position, 24);
          endcase
        end
        if (drain_end) begin
          drain_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seg_dump) begin
      drain_ms <= popped.ms;
      drain_samples <= popped.samples;
      drain_seq <= popped.seq;
      drain_base <= popped.base;
      drain_lane <= rank_lane;
      drain_total <= rank_total;
      slot_position[0] <= write_position;
      slot_position[1] <= advance(write_position, 8);
      slot_position[2] <= advance(write_position, 16);
    end else if (drain_active) begin
      for (int j = 0; j < 3; j++) begin
        slot_position[j] <= triple_end ? advance(slot_position[j], 17) : advance(slot_position[j], 1);
      end
    end
  end

  // slot registers
  logic [2:0]       slot_write;
  logic [2:0][31:0] slot_data;
  logic [2:0][9:0]  slot_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_write <= 3'd0;
    end else begin
      slot_write <= slot_live;
    end
  end

  logic [2:0][2:0] slot_lane;

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      slot_lane[j] = 3'd0;
      for (int k = 0; k < N_LANES; k++) begin
        if (drain_rank + 4'(j) == 4'(k)) begin
          slot_lane[j] = drain_lane[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      logic [2:0] lane;
      lane = slot_lane[j];
      slot_target[j] <= slot_position[j];
      if (drain_word == 3'd0) begin
        slot_data[j] <= {drain_base + 8'(lane), drain_seq, drain_ms, drain_samples};
      end else begin
        slot_data[j] <= {1'b0, lane} < 4'(N_LANES) ? dump_word[lane] : 32'd0;
      end
    end
  end

  // macro write registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_cs <= 3'd0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        dump_cs[i] <= (slot_write[0] && slot_target[0][1:0] == 2'(i)) ||
                      (slot_write[1] && slot_target[1][1:0] == 2'(i)) ||
                      (slot_write[2] && slot_target[2][1:0] == 2'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 3; j++) begin
        if (slot_write[j] && slot_target[j][1:0] == 2'(i)) begin
          dump_addr[i] <= slot_target[j][9:2];
          dump_wdata[i] <= slot_data[j];
        end
      end
    end
  end

  // the three records of a triple always fall in different macros
  assert property (@(posedge clk) disable iff (!rst_n)
    !(slot_write[0] && slot_write[1] && slot_target[0][1:0] == slot_target[1][1:0]) &&
    !(slot_write[1] && slot_write[2] && slot_target[1][1:0] == slot_target[2][1:0]) &&
    !(slot_write[0] && slot_write[2] && slot_target[0][1:0] == slot_target[2][1:0]));
  assert property (@(posedge clk) disable iff (!rst_n) seg_dump |-> !drain_active && fifo_count != 2'd0);

  // pointers, updated once the last word of a segment has been written
  logic [7:0] reserve_pointer;
  logic [3:0] finish_records;
  logic [1:0] finish_pipe;
  logic [3:0] finish_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_pipe <= 2'd0;
    end else begin
      finish_pipe <= {finish_pipe[0], drain_end || (seg_dump && rank_total == 4'd0)};
    end
  end

  always_ff @(posedge clk) begin
    finish_total <= drain_end ? drain_total : 4'd0;
    finish_records <= finish_total;
  end

  logic [7:0] read_distance;
  logic [7:0] pending_distance;
  logic [7:0] next_write;
  logic [7:0] next_reserve;

  assign next_write = write_pointer + {4'd0, finish_records};
  assign next_reserve = reserve_pointer + {4'd0, count_ones(seg_records)};
  // a new read pointer R' moves R forward by at most the pending records: (R' - R) mod 192 <= (W - R) mod 192
  assign read_distance = ring_distance(read_value, read_pointer);
  assign pending_distance = ring_distance(write_pointer, read_pointer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 2'd0;
      write_pointer <= 8'd0;
      reserve_pointer <= 8'd0;
      read_pointer <= 8'd0;
      access_error <= 1'b0;
    end else begin
      outstanding <= outstanding + {1'b0, seg_start} - {1'b0, finish_pipe[1]};
      if (finish_pipe[1]) begin
        write_pointer <= next_write >= 8'd192 ? next_write - 8'd192 : next_write;
      end
      if (seg_start) begin
        reserve_pointer <= next_reserve >= 8'd192 ? next_reserve - 8'd192 : next_reserve;
      end
      access_error <= 1'b0;
      if (read_write) begin
        if (read_value < 8'd192 && read_distance <= pending_distance) begin
          read_pointer <= read_value;
        end else begin
          access_error <= 1'b1;
        end
      end
    end
  end

  assign records_ok = {1'b0, ring_distance(reserve_pointer, read_pointer)} + 9'(N_LANES) <= RECORDS;
  assign dump_ready = write_pointer != read_pointer;

endmodule
