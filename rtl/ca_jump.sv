module ca_jump #(
  parameter logic [9:0] TAPS = 10'b10_0000_0100
) (
  input  logic       clk,
  input  logic [9:0] index,
  output logic [9:0] state
);

  function automatic logic [9:0] shift_once(input logic [9:0] value);
    return {value[8:0], ^(value & TAPS)};
  endfunction

  // column c is the image of unit vector c after the given number of shifts
  function automatic logic [99:0] power_matrix(input int shifts);
    logic [99:0] matrix;
    logic [9:0] column;
    for (int c = 0; c < 10; c++) begin
      column = 10'd1 << c;
      for (int n = 0; n < shifts; n++) begin
        column = shift_once(column);
      end
      matrix[c*10 +: 10] = column;
    end
    return matrix;
  endfunction

  function automatic logic [159:0] start_table();
    logic [159:0] table_bits;
    logic [9:0] value;
    value = '1;
    for (int k = 0; k < 16; k++) begin
      table_bits[k*10 +: 10] = value;
      value = shift_once(value);
    end
    return table_bits;
  endfunction

  function automatic logic [9:0] apply(input logic [99:0] matrix, input logic [9:0] value);
    logic [9:0] result;
    result = '0;
    for (int c = 0; c < 10; c++) begin
      if (value[c]) begin
        result = result ^ matrix[c*10 +: 10];
      end
    end
    return result;
  endfunction

  localparam logic [159:0] START = start_table();
  localparam logic [99:0] JUMP_16 = power_matrix(16);
  localparam logic [99:0] JUMP_32 = power_matrix(32);
  localparam logic [99:0] JUMP_64 = power_matrix(64);
  localparam logic [99:0] JUMP_128 = power_matrix(128);
  localparam logic [99:0] JUMP_256 = power_matrix(256);
  localparam logic [99:0] JUMP_512 = power_matrix(512);

  logic [9:0] state_a;
  logic [9:0] state_b;
  logic [9:0] state_c;
  logic [9:0] partial_b;
  logic [9:0] partial_c;
  logic [9:0] partial_d;
  logic [5:0] index_a;
  logic [3:0] index_b;
  logic [1:0] index_c;

  // low four index bits from a table
  always_ff @(posedge clk) begin
    state_a <= START[index[3:0]*10 +: 10];
    index_a <= index[9:4];
  end

  // two powers of two per stage
  always_comb begin
    partial_b = index_a[0] ? apply(JUMP_16, state_a) : state_a;
    partial_c = index_b[0] ? apply(JUMP_64, state_b) : state_b;
    partial_d = index_c[0] ? apply(JUMP_256, state_c) : state_c;
  end

  always_ff @(posedge clk) begin
    state_b <= index_a[1] ? apply(JUMP_32, partial_b) : partial_b;
    index_b <= index_a[5:2];
    state_c <= index_b[1] ? apply(JUMP_128, partial_c) : partial_c;
    index_c <= index_b[3:2];
  end

  assign state = index_c[1] ? apply(JUMP_512, partial_d) : partial_d;

endmodule
