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
  logic [32:0] code_inc_x3;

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
    code_inc_x3 <= 33'(code_inc) + {code_inc[31:0], 1'b0};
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
        code_step = {1'b0, code_inc_x3};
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
    .chip    (code_chip),
    .prn     (prn),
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

  // sample phases and code positions
  logic [2:0] sector_1;
  logic [2:0] sector_2;
  logic [2:0] sector_3;
  logic [1:0] position_1;
  logic [1:0] position_2;
  logic [1:0] position_3;

  // a position counts half chips from the sample's chip, 0 to 3
  assign sector_1 = 3'((carrier_phase + carrier_rate) >> 29);
  assign sector_2 = 3'((carrier_phase + {carrier_rate[30:0], 1'b0}) >> 29);
  assign sector_3 = 3'((carrier_phase + rate_x3) >> 29);
  assign position_1 = 2'(({1'b0, code_frac} + code_inc[32:0]) >> 31);
  assign position_2 = 2'(({1'b0, code_frac} + {code_inc[31:0], 1'b0}) >> 31);
  assign position_3 = 2'(({1'b0, code_frac} + code_inc_x3[32:0]) >> 31);

  logic        s1_valid;
  logic        s1_first;
  logic        s1_last;
  logic [2:0]  s1_count;
  logic [15:0] s1_data;
  logic [11:0] s1_sector;
  logic [7:0]  s1_position;
  logic [4:0]  s1_window;

  // a cycle without a quarter passes a count of 0, which adds nothing to the accumulators
  always_ff @(posedge gclk) begin
    s1_count <= take ? smp_count : 3'd0;
    s1_data <= smp_data;
    s1_sector <= {sector_3, sector_2, sector_1, carrier_phase[31:29]};
    s1_position <= {position_3, position_2, position_1, 1'b0, code_frac[31]};
    s1_window <= window;
  end

  // wipe-off and correlation
  logic signed [4:0] wiped_i [4];
  logic signed [4:0] wiped_q [4];
  logic [3:0]        tap_code [6];
  logic [7:0]        window_bits;
  logic signed [6:0] tap_i [6];
  logic signed [6:0] tap_q [6];

  // positions reach 4 at most, the upper entries are never read
  assign window_bits = {3'b000, s1_window};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [4:0] value_i;
      logic signed [4:0] value_q;
      logic signed [4:0] cos_k;
      logic signed [4:0] sin_k;
      logic [2:0] position;
      value_i = 5'(level(s1_data[4*k+2 +: 2]));
      value_q = 5'(level(s1_data[4*k +: 2]));
      cos_k = 5'(cosine(s1_sector[3*k +: 3]));
      sin_k = 5'(sine(s1_sector[3*k +: 3]));
      if (3'(k) < s1_count) begin
        wiped_i[k] = value_i * cos_k + value_q * sin_k;
        wiped_q[k] = value_q * cos_k - value_i * sin_k;
      end else begin
        wiped_i[k] = '0;
        wiped_q[k] = '0;
      end
      for (int j = 0; j < 6; j++) begin
        position = 3'((4'(s1_position[2*k +: 2]) + 4'(j)) >> 1);
        tap_code[j][k] = window_bits[position];
      end
    end
  end

  // code bit 1 stands for a chip value of -1
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      tap_i[j] = '0;
      tap_q[j] = '0;
      for (int k = 0; k < 4; k++) begin
        tap_i[j] = tap_i[j] + (tap_code[j][k] ? -7'(wiped_i[k]) : 7'(wiped_i[k]));
        tap_q[j] = tap_q[j] + (tap_code[j][k] ? -7'(wiped_q[k]) : 7'(wiped_q[k]));
      end
    end
  end

  logic signed [16:0] accum_i [6];
  logic signed [16:0] accum_q [6];

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 6; j++) begin
      accum_i[j] <= (s1_first ? 17'sd0 : accum_i[j]) + 17'(tap_i[j]);
      accum_q[j] <= (s1_first ? 17'sd0 : accum_q[j]) + 17'(tap_q[j]);
    end
  end

  // dump registers
  logic        dump_pending;
  logic        dump_gclk;
  logic [31:0] dump_tap [6];
  logic [31:0] dump_phase;

  clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (active & dump_pending),
    .test_enable (scan_en),
    .gclk        (dump_gclk)
  );

  always_ff @(posedge dump_gclk) begin
    for (int j = 0; j < 6; j++) begin
      dump_tap[j] <= {saturate(accum_i[j]), saturate(accum_q[j])};
    end
    dump_phase <= held_phase;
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
      s1_first <= 1'b0;
      s1_last <= 1'b0;
      dump_pending <= 1'b0;
      dump_valid <= 1'b0;
    end else begin
      s1_valid <= take;
      s1_first <= take & smp_first;
      s1_last <= take & smp_last;
      dump_pending <= s1_last;
      dump_valid <= dump_pending;
    end
  end

  assign busy = s1_valid | dump_pending | dump_valid;

endmodule
