module gap_extrap_miter (
  input logic         clk,
  input logic         rst_n,
  input logic         start,
  input logic [24:0]  len_active,
  input logic [24:0]  len_inactive,
  input logic [8:0]   channels,
  input logic [127:0] rd_data
);

  logic         design_busy;
  logic [1:0]   design_slot;
  logic         design_rd_en;
  logic [7:0]   design_rd_addr;
  logic         design_wr_en;
  logic [7:0]   design_wr_addr;
  logic [127:0] design_wr_data;
  logic [8:0]   design_done_count;

  logic         mutant_busy;
  logic [1:0]   mutant_slot;
  logic         mutant_rd_en;
  logic [7:0]   mutant_rd_addr;
  logic         mutant_wr_en;
  logic [7:0]   mutant_wr_addr;
  logic [127:0] mutant_wr_data;
  logic [8:0]   mutant_done_count;

  gap_extrap u_design (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .len_active   (len_active),
    .len_inactive (len_inactive),
    .channels     (channels),
    .busy         (design_busy),
    .slot         (design_slot),
    .rd_en        (design_rd_en),
    .rd_addr      (design_rd_addr),
    .wr_en        (design_wr_en),
    .wr_addr      (design_wr_addr),
    .rd_data      (rd_data),
    .wr_data      (design_wr_data),
    .done_count   (design_done_count)
  );

  gap_extrap_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .len_active   (len_active),
    .len_inactive (len_inactive),
    .channels     (channels),
    .len_read     (u_design.len),
    .busy         (mutant_busy),
    .slot         (mutant_slot),
    .rd_en        (mutant_rd_en),
    .rd_addr      (mutant_rd_addr),
    .wr_en        (mutant_wr_en),
    .wr_addr      (mutant_wr_addr),
    .rd_data      (rd_data),
    .wr_data      (mutant_wr_data),
    .done_count   (mutant_done_count)
  );

  // reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // registers that no reset sets power up alike in both copies
  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (u_mutant.len_active_q == u_design.len_active_q);
      assume (u_mutant.len_inactive_q == u_design.len_inactive_q);
      assume (u_mutant.channels_q == u_design.channels_q);
      assume (u_mutant.len == u_design.len);
      assume (u_mutant.kept_read == u_design.kept_read);
      assume (u_mutant.kept_written == u_design.kept_written);
      assume (u_mutant.e1_phase == u_design.e1_phase);
      assume (u_mutant.e1_frac == u_design.e1_frac);
      assume (u_mutant.e1_chip == u_design.e1_chip);
      assume (u_mutant.e1_len_low == u_design.e1_len_low);
      assume (u_mutant.e1_quarters == u_design.e1_quarters);
      assume (u_mutant.e1_rate_low == u_design.e1_rate_low);
      assume (u_mutant.e1_rate_mid == u_design.e1_rate_mid);
      assume (u_mutant.e1_rate_high == u_design.e1_rate_high);
      assume (u_mutant.e1_offset_low == u_design.e1_offset_low);
      assume (u_mutant.e1_offset_high == u_design.e1_offset_high);
      assume (u_mutant.e2_phase == u_design.e2_phase);
      assume (u_mutant.e2_frac == u_design.e2_frac);
      assume (u_mutant.e2_len_low == u_design.e2_len_low);
      assume (u_mutant.e2_chip_base == u_design.e2_chip_base);
      assume (u_mutant.e2_rate_product == u_design.e2_rate_product);
      assume (u_mutant.e2_offset_product == u_design.e2_offset_product);
      assume (u_mutant.e3_phase == u_design.e3_phase);
      assume (u_mutant.e3_chip_base == u_design.e3_chip_base);
      assume (u_mutant.e3_code_sum == u_design.e3_code_sum);
      assume (u_mutant.e4_phase == u_design.e4_phase);
      assume (u_mutant.e4_frac == u_design.e4_frac);
      assume (u_mutant.e4_chip_total == u_design.e4_chip_total);
      assume (u_mutant.e5_phase == u_design.e5_phase);
      assume (u_mutant.e5_frac == u_design.e5_frac);
      assume (u_mutant.e5_chip == u_design.e5_chip);
    end
  end

  always_comb begin
    assert (mutant_busy == design_busy);
    assert (mutant_slot == design_slot);
    assert (mutant_rd_en == design_rd_en);
    assert (mutant_rd_addr == design_rd_addr);
    assert (mutant_wr_en == design_wr_en);
    assert (mutant_wr_addr == design_wr_addr);
    assert (mutant_wr_data == design_wr_data);
    assert (mutant_done_count == design_done_count);
  end

  // reached under the same assumptions, to show that they leave an extrapolation possible
  always_comb begin
    cover (design_wr_en && design_wr_data[31:0] != design_wr_data[63:32]);
  end

  // the mutant copy's stage 1 reads u_design.len, so its own len must equal it whenever stage 1 loads
  always_comb begin
    if (design_busy && design_slot == 2'd2 && !u_design.frame[8]) begin
      assert (u_mutant.len == u_design.len);
    end
  end

  // the same equalities inside the copies, proven with the outputs so that the induction closes
  always_comb begin
    assert (u_mutant.frame == u_design.frame);
    assert (u_mutant.len_active_q == u_design.len_active_q);
    assert (u_mutant.len_inactive_q == u_design.len_inactive_q);
    assert (u_mutant.channels_q == u_design.channels_q);
    if (design_busy && design_slot[1]) begin
      assert (u_mutant.len == u_design.len);
    end
    assert (u_mutant.kept_read == u_design.kept_read);
    assert (u_mutant.kept_written == u_design.kept_written);
    assert (u_mutant.e1_phase == u_design.e1_phase);
    assert (u_mutant.e1_frac == u_design.e1_frac);
    assert (u_mutant.e1_chip == u_design.e1_chip);
    assert (u_mutant.e1_len_low == u_design.e1_len_low);
    assert (u_mutant.e1_quarters == u_design.e1_quarters);
    assert (u_mutant.e1_rate_low == u_design.e1_rate_low);
    assert (u_mutant.e1_rate_mid == u_design.e1_rate_mid);
    assert (u_mutant.e1_rate_high == u_design.e1_rate_high);
    assert (u_mutant.e1_offset_low == u_design.e1_offset_low);
    assert (u_mutant.e1_offset_high == u_design.e1_offset_high);
    assert (u_mutant.e2_phase == u_design.e2_phase);
    assert (u_mutant.e2_frac == u_design.e2_frac);
    assert (u_mutant.e2_len_low == u_design.e2_len_low);
    assert (u_mutant.e2_chip_base == u_design.e2_chip_base);
    assert (u_mutant.e2_rate_product == u_design.e2_rate_product);
    assert (u_mutant.e2_offset_product == u_design.e2_offset_product);
    assert (u_mutant.e3_phase == u_design.e3_phase);
    assert (u_mutant.e3_chip_base == u_design.e3_chip_base);
    assert (u_mutant.e3_code_sum == u_design.e3_code_sum);
    assert (u_mutant.e4_phase == u_design.e4_phase);
    assert (u_mutant.e4_frac == u_design.e4_frac);
    assert (u_mutant.e4_chip_total == u_design.e4_chip_total);
    assert (u_mutant.e5_phase == u_design.e5_phase);
    assert (u_mutant.e5_frac == u_design.e5_frac);
    assert (u_mutant.e5_chip == u_design.e5_chip);
  end

endmodule
