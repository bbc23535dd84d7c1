module gap_extrap (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [24:0]  len_active,
  input  logic [24:0]  len_inactive,
  input  logic [8:0]   channels,
  output logic         busy,
  output logic [1:0]   slot,
  output logic         rd_en,
  output logic [7:0]   rd_addr,
  input  logic [127:0] rd_data,
  output logic         wr_en,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data,
  output logic [8:0]   done_count
);

  logic [8:0]  frame;
  logic [24:0] len_active_q;
  logic [24:0] len_inactive_q;
  logic [8:0]  channels_q;
  logic [24:0] len;

  // frame sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      slot <= 2'd0;
      frame <= 9'd0;
      done_count <= 9'd256;
    end else if (start && !busy) begin
      busy <= 1'b1;
      slot <= 2'd0;
      frame <= 9'd0;
      done_count <= 9'd0;
    end else if (busy) begin
      slot <= slot + 2'd1;
      if (slot == 2'd3) begin
        frame <= frame + 9'd1;
      end
      if (slot == 2'd3 && frame[8]) begin
        busy <= 1'b0;
      end
      if (wr_en) begin
        done_count <= done_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      len_active_q <= len_active;
      len_inactive_q <= len_inactive;
      channels_q <= channels;
    end
  end

  assign rd_en = busy && slot == 2'd0 && !frame[8];
  assign rd_addr = frame[7:0];
  assign wr_en = busy && slot == 2'd3 && frame != 9'd0;
  assign wr_addr = frame[7:0] - 8'd1;

  // the read issued in slot 0 is in the read register in slot 2 of the same frame
  always_ff @(posedge clk) begin
    if (slot == 2'd1) begin
      len <= (frame < channels_q) ? len_active_q : len_inactive_q;
    end
  end

  // rate, PRN and offset go back unchanged
  // the held copy moves on in slot 1, after the previous write and before the next read lands
  logic [53:0] kept_read;
  logic [53:0] kept_written;

  always_ff @(posedge clk) begin
    if (slot == 2'd2) begin
      kept_read <= {rd_data[127:106], rd_data[63:32]};
    end
    if (slot == 2'd1) begin
      kept_written <= kept_read;
    end
  end

  // stage 1: partial products
  logic [31:0]        e1_phase;
  logic [31:0]        e1_frac;
  logic [9:0]         e1_chip;
  logic [1:0]         e1_len_low;
  logic [22:0]        e1_quarters;
  logic [31:0]        e1_rate_low;
  logic [23:0]        e1_rate_mid;
  logic [15:0]        e1_rate_high;
  logic signed [29:0] e1_offset_low;
  logic signed [28:0] e1_offset_high;

  logic [31:0]        rate_low;
  logic [23:0]        rate_mid;
  logic [15:0]        rate_high;
  logic signed [29:0] offset_low;
  logic signed [28:0] offset_high;

  // only the low 32 bits of rate times length are kept
  assign rate_low = rd_data[63:32] * len[7:0];
  assign rate_mid = rd_data[55:32] * len[15:8];
  assign rate_high = rd_data[47:32] * len[24:16];
  assign offset_low = $signed(rd_data[127:112]) * $signed({1'b0, len[12:0]});
  assign offset_high = $signed(rd_data[127:112]) * $signed({1'b0, len[24:13]});

  always_ff @(posedge clk) begin
    if (busy && slot == 2'd2 && !frame[8]) begin
      e1_phase <= rd_data[31:0];
      e1_frac <= rd_data[95:64];
      e1_chip <= rd_data[105:96];
      e1_len_low <= len[1:0];
      e1_quarters <= len[24:2];
      e1_rate_low <= rate_low;
      e1_rate_mid <= rate_mid;
      e1_rate_high <= rate_high;
      e1_offset_low <= offset_low;
      e1_offset_high <= offset_high;
    end
  end

  // stage 2: product sums and chip base
  logic [31:0]        e2_phase;
  logic [31:0]        e2_frac;
  logic [1:0]         e2_len_low;
  logic [23:0]        e2_chip_base;
  logic [31:0]        e2_rate_product;
  logic signed [41:0] e2_offset_product;

  // chip base carries one extra period of 1,023 so that the total stays positive
  always_ff @(posedge clk) begin
    e2_phase <= e1_phase;
    e2_frac <= e1_frac;
    e2_len_low <= e1_len_low;
    e2_chip_base <= 24'(e1_chip) + 24'(e1_quarters) + 24'd1023;
    e2_rate_product <= e1_rate_low + {e1_rate_mid, 8'd0} + {e1_rate_high, 16'd0};
    e2_offset_product <= 42'(e1_offset_low) + (42'(e1_offset_high) <<< 13);
  end

  // stage 3: phase and code sums
  logic [31:0]        e3_phase;
  logic [23:0]        e3_chip_base;
  logic signed [41:0] e3_code_sum;

  always_ff @(posedge clk) begin
    e3_phase <= e2_phase + e2_rate_product;
    e3_chip_base <= e2_chip_base;
    e3_code_sum <= $signed({10'd0, e2_frac}) + $signed({10'd0, e2_len_low, 30'd0}) + e2_offset_product;
  end

  // stage 4: chip total
  logic [31:0] e4_phase;
  logic [31:0] e4_frac;
  logic [23:0] e4_chip_total;

  always_ff @(posedge clk) begin
    e4_phase <= e3_phase;
    e4_frac <= e3_code_sum[31:0];
    e4_chip_total <= e3_chip_base + 24'($signed(e3_code_sum[41:32]));
  end

  // stage 5: chip modulo 1,023 by folding ten-bit digits
  logic [11:0] fold_1;
  logic [10:0] fold_2;
  logic [31:0] e5_phase;
  logic [31:0] e5_frac;
  logic [9:0]  e5_chip;

  assign fold_1 = 12'(e4_chip_total[23:20]) + 12'(e4_chip_total[19:10]) + 12'(e4_chip_total[9:0]);
  assign fold_2 = 11'(fold_1[9:0]) + 11'(fold_1[11:10]);

  always_ff @(posedge clk) begin
    e5_phase <= e4_phase;
    e5_frac <= e4_frac;
    e5_chip <= (fold_2 >= 11'd1023) ? 10'(fold_2 - 11'd1023) : fold_2[9:0];
  end

  assign wr_data = {kept_written[53:38], kept_written[37:32], e5_chip, e5_frac, kept_written[31:0], e5_phase};

  start_while_idle: assert property (@(posedge clk) start |-> !busy);

endmodule
