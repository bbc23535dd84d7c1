module capture_ring_capfix_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk;
  logic rst_n;
  logic [1:0] fe_i;
  logic [1:0] fe_q;
  logic fe_valid;
  logic fe_window;
  logic arm_write;
  logic [7:0] arm_expected;
  logic [7:0] arm_seq;
  logic capture_stop;
  logic flush;
  logic seg_go;
  logic [12:0] seg_quarter;
  logic [9:0] seg_quarters;
  logic [2:0] seg_last_count;
  logic seg_ready;
  logic arm_late;
  logic overrun;
  logic [7:0] window_starts;
  logic [7:0] next_seq;
  logic capture_enabled;
  logic capturing;
  logic seq_wrap;
  logic win_open;
  logic [7:0] win_seq;
  logic [10:0] win_start_word;
  logic win_keep;
  logic win_drop;
  logic win_seal;
  logic [1:0] smp_valid;
  logic [1:0][15:0] smp_data;
  logic [1:0][2:0] smp_count;
  logic [1:0] smp_first;
  logic [1:0] smp_last;
  logic [7:0] snap_cs;
  logic [7:0] snap_we;
  logic [7:0][7:0] snap_addr;
  logic [63:0] snap_wdata;
  logic [7:0][63:0] snap_rdata;

  capture #(.N_LANES(4)) dut (
    .clk(clk),
    .rst_n(rst_n),
    .fe_i(fe_i),
    .fe_q(fe_q),
    .fe_valid(fe_valid),
    .fe_window(fe_window),
    .arm_write(arm_write),
    .arm_expected(arm_expected),
    .arm_seq(arm_seq),
    .capture_stop(capture_stop),
    .flush(flush),
    .arm_late(arm_late),
    .overrun(overrun),
    .window_starts(window_starts),
    .next_seq(next_seq),
    .capture_enabled(capture_enabled),
    .capturing(capturing),
    .range_next(1'b0),
    .head_waiting(1'b0),
    .head_seq(8'd0),
    .seq_wrap(seq_wrap),
    .win_open(win_open),
    .win_seq(win_seq),
    .win_start_word(win_start_word),
    .win_keep(win_keep),
    .win_drop(win_drop),
    .win_seal(win_seal),
    .release_valid(1'b0),
    .release_words(12'd0),
    .seg_go(seg_go),
    .seg_quarter(seg_quarter),
    .seg_quarters(seg_quarters),
    .seg_last_count(seg_last_count),
    .seg_ready(seg_ready),
    .snap_cs(snap_cs),
    .snap_we(snap_we),
    .snap_addr(snap_addr),
    .snap_wdata(snap_wdata),
    .snap_rdata(snap_rdata),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_count(smp_count),
    .smp_first(smp_first),
    .smp_last(smp_last)
  );

  for (genvar m = 0; m < 8; m++) begin : g_ram
    sram_sp_256x64 ram (
      .clk(clk),
      .cs(snap_cs[m]),
      .we(snap_we[m]),
      .addr(snap_addr[m]),
      .wdata(snap_wdata),
      .wmask({64{1'b1}}),
      .rdata(snap_rdata[m])
    );
  end

  capture_ring_checks checks (
    .clk(clk),
    .rst_n(rst_n),
    .fe_i(fe_i),
    .fe_q(fe_q),
    .fe_valid(fe_valid),
    .fe_window(fe_window),
    .arm_write(arm_write),
    .arm_expected(arm_expected),
    .arm_seq(arm_seq),
    .capture_stop(capture_stop),
    .flush(flush),
    .seg_go(seg_go),
    .seg_quarter(seg_quarter),
    .seg_quarters(seg_quarters),
    .seg_last_count(seg_last_count),
    .window_starts(window_starts),
    .capture_enabled(capture_enabled),
    .win_open(win_open),
    .win_start_word(win_start_word),
    .win_keep(win_keep),
    .win_drop(win_drop),
    .win_seal(win_seal),
    .overrun(overrun),
    .seg_ready(seg_ready),
    .smp_valid(smp_valid[0]),
    .smp_data(smp_data[0]),
    .smp_count(smp_count[0]),
    .smp_last(smp_last[0])
  );

endmodule
