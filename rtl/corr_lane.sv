module corr_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         active,
  input  logic         load,
  input  logic [127:0] load_state,
  output logic         ready,
  input  logic         smp_valid,
  input  logic [15:0]  smp_data,
  input  logic [2:0]   smp_count,
  input  logic         smp_first,
  input  logic         smp_last,
  output logic         dump_valid,
  input  logic [2:0]   dump_sel,
  output logic [31:0]  dump_word,
  output logic         busy,
  output logic [127:0] state_out
);

  function automatic logic signed [2:0] level(input logic [1:0] code);
    case (code)
      2'b00: return 3'sd1;
      2'b01: return 3'sd3;
      2'b10: return -3'sd1;
      default: return -3'sd3;
    endcase
  endfunction

  function automatic logic signed [2:0] cosine(input logic [2:0] sector);
    case (sector)
      3'd0: return 3'sd2;
      3'd1: return 3'sd1;
      3'd2: return -3'sd1;
      3'd3: return -3'sd2;
      3'd4: return -3'sd2;
      3'd5: return -3'sd1;
      3'd6: return 3'sd1;
      default: return 3'sd2;
    endcase
  endfunction

  function automatic logic signed [2:0] sine(input logic [2:0] sector);
    case (sector)
      3'd0: return 3'sd1;
      3'd1: return 3'sd2;
      3'd2: return 3'sd2;
      3'd3: return 3'sd1;
      3'd4: return -3'sd1;
      3'd5: return -3'sd2;
      3'd6: return -3'sd2;
      default: return -3'sd1;
    endcase
  endfunction

  function automatic logic [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7FFF;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic gclk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // channel state
  logic [31:0] carrier_phase;
  logic [31:0] carrier_rate;
  logic [31:0] code_frac;
  logic [9:0]  code_chip;
  logic [5:0]  prn;
  logic [15:0] code_offset;

  logic [31:0] rate_x3;
  logic [33:0] code_inc;
  logic [33:0] code_inc_x3;

  logic        take;
  logic [31:0] rate_step;
  logic [33:0] code_step;
  logic [33:0] code_sum;
  logic [1:0]  chip_step;
  logic [9:0]  chip_plus_1;
  logic [9:0]  chip_plus_2;
  logic [4:0]  window;
  logic        code_ready;

  always_ff @(posedge gclk) begin
    if (load) begin
      carrier_phase <= load_state[31:0];
      carrier_rate <= load_state[63:32];
      code_frac <= load_state[95:64];
      code_chip <= load_state[105:96];
      prn <= load_state[111:106];
      code_offset <= load_state[127:112];
    end else if (take) begin
      carrier_phase <= carrier_phase + rate_step;
      code_frac <= code_sum[31:0];
      case (chip_step)
        2'd1: code_chip <= chip_plus_1;
        2'd2: code_chip <= chip_plus_2;
        default: ;
      endcase
    end
  end

  assign state_out = {code_offset, prn, code_chip, code_frac, carrier_rate, carrier_phase};

  // per-sample code increment 2^30 + offset, always positive
  assign code_inc = {2'b00, code_offset[15] ? 16'h3FFF : 16'h4000, code_offset};

  always_ff @(posedge gclk) begin
    rate_x3 <= carrier_rate + {carrier_rate[30:0], 1'b0};
    code_inc_x3 <= code_inc + {code_inc[32:0], 1'b0};
  end

  // numerically controlled oscillators
  assign take = smp_valid & ready;

  always_comb begin
    case (smp_count)
      3'd1: begin
        rate_step = carrier_rate;
        code_step = code_inc;
      end
      3'd2: begin
        rate_step = {carrier_rate[30:0], 1'b0};
        code_step = {code_inc[32:0], 1'b0};
      end
      3'd3: begin
        rate_step = rate_x3;
        code_step = code_inc_x3;
      end
      default: begin
        rate_step = {carrier_rate[29:0], 2'b00};
        code_step = {code_inc[31:0], 2'b00};
      end
    endcase
  end

  assign code_sum = {2'b00, code_frac} + code_step;
  assign chip_step = code_sum[33:32];
  assign chip_plus_1 = (code_chip == 10'd1022) ? 10'd0 : code_chip + 10'd1;
  assign chip_plus_2 = (code_chip >= 10'd1021) ? code_chip - 10'd1021 : code_chip + 10'd2;

  ca_gen u_ca_gen (
    .clk     (gclk),
    .rst_n   (rst_n),
    .load    (load),
    .chip    (load_state[105:96]),
    .prn     (load_state[111:106]),
    .advance (take),
    .step    (chip_step),
    .ready   (code_ready),
    .window  (window)
  );

  assign ready = code_ready;

  // code phase word of the segment
  logic [31:0] segment_phase;
  logic [31:0] held_phase;

  always_ff @(posedge gclk) begin
    if (take && smp_first) begin
      segment_phase <= {code_chip, code_frac[31:10]};
    end
    if (take && smp_last) begin
      held_phase <= smp_first ? {code_chip, code_frac[31:10]} : segment_phase;
    end
  end

  // stage 1: sample phases
  logic        s1_valid;
  logic        s1_first;
  logic        s1_last;
  logic [2:0]  s1_count;
  logic [15:0] s1_data;
  logic [31:0] s1_phase;
  logic [31:0] s1_frac;
  logic [4:0]  s1_window;

  always_ff @(posedge gclk) begin
    s1_first <= smp_first;
    s1_last <= smp_last;
    s1_count <= smp_count;
    s1_data <= smp_data;
    s1_phase <= carrier_phase;
    s1_frac <= code_frac;
    s1_window <= window;
  end

  logic [2:0] sector_1;
  logic [2:0] sector_2;
  logic [2:0] sector_3;
  logic [1:0] position_1;
  logic [1:0] position_2;
  logic [1:0] position_3;

  // position is chip offset and half-chip bit of the sample, 0 to 3 half chips
  assign sector_1 = 3'((s1_phase + carrier_rate) >> 29);
  assign sector_2 = 3'((s1_phase + {carrier_rate[30:0], 1'b0}) >> 29);
  assign sector_3 = 3'((s1_phase + rate_x3) >> 29);
  assign position_1 = 2'(({1'b0, s1_frac} + code_inc[32:0]) >> 31);
  assign position_2 = 2'(({1'b0, s1_frac} + {code_inc[31:0], 1'b0}) >> 31);
  assign position_3 = 2'(({1'b0, s1_frac} + code_inc_x3[32:0]) >> 31);

  // stage 2: wipe-off and tap codes
  logic        s2_valid;
  logic        s2_first;
  logic        s2_last;
  logic [2:0]  s2_count;
  logic [15:0] s2_data;
  logic [11:0] s2_sector;
  logic [7:0]  s2_position;
  logic [4:0]  s2_window;

  always_ff @(posedge gclk) begin
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_count <= s1_count;
    s2_data <= s1_data;
    s2_sector <= {sector_3, sector_2, sector_1, s1_phase[31:29]};
    s2_position <= {position_3, position_2, position_1, 1'b0, s1_frac[31]};
    s2_window <= s1_window;
  end

  logic signed [4:0] wiped_i [4];
  logic signed [4:0] wiped_q [4];
  logic [3:0]        tap_code [6];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [4:0] value_i;
      logic signed [4:0] value_q;
      logic signed [4:0] cos_k;
      logic signed [4:0] sin_k;
      logic signed [4:0] sum_i;
      logic signed [4:0] sum_q;
      logic [2:0] position;
      value_i = 5'(level(s2_data[4*k+2 +: 2]));
      value_q = 5'(level(s2_data[4*k +: 2]));
      cos_k = 5'(cosine(s2_sector[3*k +: 3]));
      sin_k = 5'(sine(s2_sector[3*k +: 3]));
      sum_i = value_i * cos_k + value_q * sin_k;
      sum_q = value_q * cos_k - value_i * sin_k;
      if (3'(k) < s2_count) begin
        wiped_i[k] = sum_i;
        wiped_q[k] = sum_q;
      end else begin
        wiped_i[k] = '0;
        wiped_q[k] = '0;
      end
      for (int j = 0; j < 6; j++) begin
        position = 3'((4'(s2_position[2*k +: 2]) + 4'(j)) >> 1);
        tap_code[j][k] = s2_window[position];
      end
    end
  end

  // stage 3: accumulate
  logic              s3_valid;
  logic              s3_first;
  logic              s3_last;
  logic signed [4:0] s3_i [4];
  logic signed [4:0] s3_q [4];
  logic [3:0]        s3_code [6];

  always_ff @(posedge gclk) begin
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_i <= wiped_i;
    s3_q <= wiped_q;
    s3_code <= tap_code;
  end

  logic signed [16:0] accum_i [6];
  logic signed [16:0] accum_q [6];
  logic signed [16:0] next_i [6];
  logic signed [16:0] next_q [6];

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      next_i[j] = s3_first ? '0 : accum_i[j];
      next_q[j] = s3_first ? '0 : accum_q[j];
      for (int k = 0; k < 4; k++) begin
        if (s3_code[j][k]) begin
          next_i[j] = next_i[j] - 17'(s3_i[k]);
          next_q[j] = next_q[j] - 17'(s3_q[k]);
        end else begin
          next_i[j] = next_i[j] + 17'(s3_i[k]);
          next_q[j] = next_q[j] + 17'(s3_q[k]);
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (s3_valid) begin
      accum_i <= next_i;
      accum_q <= next_q;
    end
  end

  // dump registers
  logic        dump_pending;
  logic [31:0] dump_tap [6];
  logic [31:0] dump_phase;

  always_ff @(posedge gclk) begin
    if (dump_pending) begin
      for (int j = 0; j < 6; j++) begin
        dump_tap[j] <= {saturate(accum_i[j]), saturate(accum_q[j])};
      end
      dump_phase <= held_phase;
    end
  end

  always_comb begin
    case (dump_sel)
      3'd0: dump_word = dump_tap[0];
      3'd1: dump_word = dump_tap[1];
      3'd2: dump_word = dump_tap[2];
      3'd3: dump_word = dump_tap[3];
      3'd4: dump_word = dump_tap[4];
      3'd5: dump_word = dump_tap[5];
      default: dump_word = dump_phase;
    endcase
  end

  // pipeline control
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      dump_pending <= 1'b0;
      dump_valid <= 1'b0;
    end else begin
      s1_valid <= take;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      dump_pending <= s3_valid & s3_last;
      dump_valid <= dump_pending;
    end
  end

  assign busy = s1_valid | s2_valid | s3_valid | dump_pending | dump_valid;

endmodule
