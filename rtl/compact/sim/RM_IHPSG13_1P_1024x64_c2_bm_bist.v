module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [9:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [9:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  // the bist port is tied off in the design and not modelled
  reg [63:0] memory [0:1023];
  reg [63:0] word;
  reg        settling;
  reg        accessed;
  wire       spoiled;

  // an access in the cycle after another stores or reads the word inverted, so that a netlist
  // simulation without the capture unit's assertions still fails on it
  assign spoiled = accessed === 1'b1;

  always @(posedge A_CLK) begin
    settling <= A_MEN && A_REN;
    accessed <= A_MEN;
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | ((spoiled ? ~A_DIN : A_DIN) & A_BM);
    end
    if (A_MEN && A_REN) begin
      word <= spoiled ? ~memory[A_ADDR] : memory[A_ADDR];
    end
  end

  // the output is unknown until the end of the cycle after a read, so that a read register loading a
  // cycle early takes a wrong word; with two-state simulation the unknown word is the read word inverted
  assign A_DOUT = settling ? ~word : word;

endmodule
