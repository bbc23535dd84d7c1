package gbb_model_pkg;

  typedef bit [127:0] chan_t;
  typedef bit [255:0] record_t;

  localparam int CODE_LENGTH = 1023;
  localparam int SEGMENT_SAMPLES = 4092;
  localparam int RING_WORDS = 2048;
  localparam int DUMP_RECORDS = 96;
  localparam longint STEP_LIMIT = 200000;

  // G2 delay in chips, IS-GPS-200, Table 3-Ia (PRN 1 to 37) and Table 3-Ib (PRN 38 to 63)
  localparam int G2_DELAY [1:63] = '{
    5, 6, 7, 8, 17, 18, 139, 140, 141, 251,
    252, 254, 255, 256, 257, 258, 469, 470, 471, 472,
    473, 474, 509, 512, 513, 514, 515, 516, 859, 860,
    861, 862, 863, 950, 947, 948, 950,
    67, 103, 91, 19, 679, 225, 625, 946, 638, 161,
    1001, 554, 280, 710, 709, 775, 864, 558, 220, 397,
    55, 898, 759, 367, 299, 1018};

  // first 10 chips in octal, IS-GPS-200, Table 3-Ia
  localparam bit [11:0] FIRST_CHIPS [1:37] = '{
    12'o1440, 12'o1620, 12'o1710, 12'o1744, 12'o1133, 12'o1455, 12'o1131, 12'o1454, 12'o1626, 12'o1504,
    12'o1642, 12'o1750, 12'o1764, 12'o1772, 12'o1775, 12'o1776, 12'o1156, 12'o1467, 12'o1633, 12'o1715,
    12'o1746, 12'o1763, 12'o1063, 12'o1706, 12'o1743, 12'o1761, 12'o1770, 12'o1774, 12'o1127, 12'o1453,
    12'o1625, 12'o1712, 12'o1745, 12'o1713, 12'o1134, 12'o1456, 12'o1713};

  localparam int COS_TABLE [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
  localparam int SIN_TABLE [8] = '{1, 2, 2, 1, -1, -2, -2, -1};

  bit ca_table [64][CODE_LENGTH];

  class window_c;
    int seq;
    int total;
    int kept;
    int channels;
    bit [3:0] samples[];
    bit gap_known;
    longint gap_length;
    chan_t pre[int];
  endclass

  function automatic void ca_init();
    bit [10:1] g1 = '1;
    bit [10:1] g2 = '1;
    bit g1_out [CODE_LENGTH];
    bit g2_out [CODE_LENGTH];
    for (int k = 0; k < CODE_LENGTH; k++) begin
      g1_out[k] = g1[10];
      g2_out[k] = g2[10];
      g1 = {g1[9:1], g1[3] ^ g1[10]};
      g2 = {g2[9:1], g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10]};
    end
    for (int prn = 1; prn < 64; prn++)
      for (int k = 0; k < CODE_LENGTH; k++)
        ca_table[prn][k] = g1_out[k] ^ g2_out[(k - G2_DELAY[prn] + CODE_LENGTH) % CODE_LENGTH];
  endfunction

  function automatic int ca_self_check();
    int errors = 0;
    for (int prn = 1; prn <= 37; prn++) begin
      bit [11:0] first = 0;
      for (int k = 0; k < 10; k++)
        first[9 - k] = ca_table[prn][k];
      if (first != FIRST_CHIPS[prn]) begin
        $display("code of PRN %0d starts %o, table gives %o", prn, first, FIRST_CHIPS[prn]);
        errors++;
      end
    end
    return errors;
  endfunction

  function automatic int level(bit [1:0] code);
    int magnitude = code[0] ? 3 : 1;
    return code[1] ? -magnitude : magnitude;
  endfunction

  function automatic chan_t nco_step(chan_t s);
    bit [32:0] sum;
    bit [31:0] increment;
    increment = 32'h4000_0000 + {{16{s[127]}}, s[127:112]};
    s[31:0] = s[31:0] + s[63:32];
    sum = {1'b0, s[95:64]} + {1'b0, increment};
    s[95:64] = sum[31:0];
    if (sum[32])
      s[105:96] = (s[105:96] == 10'd1022) ? 10'd0 : s[105:96] + 10'd1;
    return s;
  endfunction

  // Long gaps are summed instead of stepped because 256 channels of 2^24 steps do not fit the run
  // time. The sum is the stepping's own carry count, and advance_self_check compares the two.
  function automatic chan_t advance_sum(chan_t s, longint count);
    longint increment;
    longint total;
    longint chips;
    increment = 64'h4000_0000 + longint'($signed(s[127:112]));
    total = longint'(s[95:64]) + count * increment;
    chips = longint'(s[105:96]) + (total >>> 32);
    s[31:0] = s[31:0] + 32'(count * longint'(s[63:32]));
    s[95:64] = total[31:0];
    s[105:96] = 10'(chips % CODE_LENGTH);
    return s;
  endfunction

  function automatic chan_t advance_step(chan_t s, longint count);
    for (longint k = 0; k < count; k++)
      s = nco_step(s);
    return s;
  endfunction

  function automatic chan_t advance(chan_t s, longint count);
    if (count <= STEP_LIMIT)
      return advance_step(s, count);
    return advance_sum(s, count);
  endfunction

  function automatic bit [15:0] saturate(int value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  function automatic bit [31:0] header_word(int channel, int seq, int ms, int count);
    return {8'(channel), 8'(seq), 4'(ms), 12'(count)};
  endfunction

  // one segment of one channel; s refers to the segment's first sample and is advanced past its last
  function automatic record_t correlate(window_c w, int first, int count, int channel, int ms, ref chan_t s);
    record_t record;
    int acc_i [6];
    int acc_q [6];
    int prn;
    prn = int'(s[111:106]);
    for (int j = 0; j < 6; j++) begin
      acc_i[j] = 0;
      acc_q[j] = 0;
    end
    record[31:0] = header_word(channel, w.seq, ms, count);
    record[255:224] = {s[105:96], s[95:74]};

    for (int k = 0; k < count; k++) begin
      bit [3:0] x = w.samples[first + k];
      int sample_i = level(x[3:2]);
      int sample_q = level(x[1:0]);
      int n = int'(s[31:29]);
      int wiped_i = sample_i * COS_TABLE[n] + sample_q * SIN_TABLE[n];
      int wiped_q = sample_q * COS_TABLE[n] - sample_i * SIN_TABLE[n];
      int chip = int'(s[105:96]);
      int half = int'(s[95]);
      for (int j = 0; j < 6; j++) begin
        int index = (chip + (j + half) / 2 - 1 + CODE_LENGTH) % CODE_LENGTH;
        if (ca_table[prn][index]) begin
          acc_i[j] -= wiped_i;
          acc_q[j] -= wiped_q;
        end else begin
          acc_i[j] += wiped_i;
          acc_q[j] += wiped_q;
        end
      end
      s = nco_step(s);
    end

    for (int j = 0; j < 6; j++)
      record[32 * (j + 1) +: 32] = {saturate(acc_i[j]), saturate(acc_q[j])};
    return record;
  endfunction

endpackage
