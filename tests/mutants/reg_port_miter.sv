module reg_port_miter #(
  parameter bit HOLD_RULE = 1'b1,
  parameter bit DATA_EVERY_CYCLE = 1'b0
) (
  input logic             reg_clk,
  input logic             rst_n,
  input logic             core_rst_n,
  input logic             reg_req,
  input logic             reg_we,
  input logic [11:0]      reg_addr,
  input logic [31:0]      reg_wdata,
  input logic             xfer_ack,
  input logic [31:0]      xfer_rdata,
  input logic [2:0][31:0] dump_rdata
);

  logic             design_ack;
  logic [31:0]      design_rdata;
  logic             design_xfer_req;
  logic             design_xfer_we;
  logic [11:0]      design_xfer_addr;
  logic [31:0]      design_xfer_wdata;
  logic [2:0]       design_dump_cs;
  logic [7:0]       design_dump_addr;

  logic             mutant_ack;
  logic [31:0]      mutant_rdata;
  logic             mutant_xfer_req;
  logic             mutant_xfer_we;
  logic [11:0]      mutant_xfer_addr;
  logic [31:0]      mutant_xfer_wdata;
  logic [2:0]       mutant_dump_cs;
  logic [7:0]       mutant_dump_addr;

  reg_port u_design (
    .reg_clk    (reg_clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (design_ack),
    .reg_rdata  (design_rdata),
    .xfer_req   (design_xfer_req),
    .xfer_we    (design_xfer_we),
    .xfer_addr  (design_xfer_addr),
    .xfer_wdata (design_xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata),
    .dump_cs    (design_dump_cs),
    .dump_addr  (design_dump_addr),
    .dump_rdata (dump_rdata)
  );

  reg_port_mutant u_mutant (
    .reg_clk    (reg_clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (mutant_ack),
    .reg_rdata  (mutant_rdata),
    .xfer_req   (mutant_xfer_req),
    .xfer_we    (mutant_xfer_we),
    .xfer_addr  (mutant_xfer_addr),
    .xfer_wdata (mutant_xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata),
    .dump_cs    (mutant_dump_cs),
    .dump_addr  (mutant_dump_addr),
    .dump_rdata (dump_rdata)
  );

  // reset in the first cycle
  logic first = 1'b1;

  always_ff @(posedge reg_clk) begin
    first <= 1'b0;
  end

  // registers that no reset sets power up alike in both copies
  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (u_mutant.xfer_we == u_design.xfer_we);
      assume (u_mutant.xfer_addr == u_design.xfer_addr);
      assume (u_mutant.xfer_wdata == u_design.xfer_wdata);
      assume (u_mutant.dump_addr == u_design.dump_addr);
      assume (u_mutant.data_macro == u_design.data_macro);
    end
  end

  // the master holds a request and its fields until the acknowledge, except across a port reset
  logic        waiting;
  logic        last_we;
  logic [11:0] last_addr;
  logic [31:0] last_wdata;

  always_ff @(posedge reg_clk) begin
    waiting <= rst_n && reg_req && !design_ack;
    last_we <= reg_we;
    last_addr <= reg_addr;
    last_wdata <= reg_wdata;
  end

  always_comb begin
    if (HOLD_RULE && !first && rst_n && waiting) begin
      assume (reg_req);
      assume (reg_we == last_we);
      assume (reg_addr == last_addr);
      assume (reg_wdata == last_wdata);
    end
  end

  // the core reads the request's fields only while xfer_req is high
  always_comb begin
    assert (mutant_ack == design_ack);
    assert (mutant_rdata == design_rdata);
    assert (mutant_xfer_req == design_xfer_req);
    assert (mutant_xfer_we == design_xfer_we);
    assert (mutant_xfer_addr == design_xfer_addr);
    assert (mutant_dump_cs == design_dump_cs);
    assert (mutant_dump_addr == design_dump_addr);
    if (DATA_EVERY_CYCLE || design_xfer_req) begin
      assert (mutant_xfer_wdata == design_xfer_wdata);
    end
  end

  // reached under the same assumptions, to show that they leave transfers possible
  always_comb begin
    cover (design_xfer_req && design_xfer_we && design_xfer_wdata != 32'd0);
    cover (design_ack && design_xfer_we && !design_xfer_addr[11]);
    cover (design_ack && design_rdata != 32'd0);
  end

endmodule
