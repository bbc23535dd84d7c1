module ca_gen (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic [9:0] chip,
  input  logic [5:0] prn,
  input  logic       advance,
  input  logic [1:0] step,
  output logic       ready,
  output logic [4:0] window
);

  localparam logic [9:0] G1_TAPS = 10'b10_0000_0100;
  localparam logic [9:0] G2_TAPS = 10'b11_1010_0110;

  // G2 delay in chips from IS-GPS-200, Table 3-Ia (PRN 1 to 37) and Table 3-Ib (PRN 38 to 63)
  function automatic logic [9:0] g2_delay(input logic [5:0] number);
    case (number)
      6'd1: return 10'd5;
      6'd2: return 10'd6;
      6'd3: return 10'd7;
      6'd4: return 10'd8;
      6'd5: return 10'd17;
      6'd6: return 10'd18;
      6'd7: return 10'd139;
      6'd8: return 10'd140;
      6'd9: return 10'd141;
      6'd10: return 10'd251;
      6'd11: return 10'd252;
      6'd12: return 10'd254;
      6'd13: return 10'd255;
      6'd14: return 10'd256;
      6'd15: return 10'd257;
      6'd16: return 10'd258;
      6'd17: return 10'd469;
      6'd18: return 10'd470;
      6'd19: return 10'd471;
      6'd20: return 10'd472;
      6'd21: return 10'd473;
      6'd22: return 10'd474;
      6'd23: return 10'd509;
      6'd24: return 10'd512;
      6'd25: return 10'd513;
      6'd26: return 10'd514;
      6'd27: return 10'd515;
      6'd28: return 10'd516;
      6'd29: return 10'd859;
      6'd30: return 10'd860;
      6'd31: return 10'd861;
      6'd32: return 10'd862;
      6'd33: return 10'd863;
      6'd34: return 10'd950;
      6'd35: return 10'd947;
      6'd36: return 10'd948;
      6'd37: return 10'd950;
      6'd38: return 10'd67;
      6'd39: return 10'd103;
      6'd40: return 10'd91;
      6'd41: return 10'd19;
      6'd42: return 10'd679;
      6'd43: return 10'd225;
      6'd44: return 10'd625;
      6'd45: return 10'd946;
      6'd46: return 10'd638;
      6'd47: return 10'd161;
      6'd48: return 10'd1001;
      6'd49: return 10'd554;
      6'd50: return 10'd280;
      6'd51: return 10'd710;
      6'd52: return 10'd709;
      6'd53: return 10'd775;
      6'd54: return 10'd864;
      6'd55: return 10'd558;
      6'd56: return 10'd220;
      6'd57: return 10'd397;
      6'd58: return 10'd55;
      6'd59: return 10'd898;
      6'd60: return 10'd759;
      6'd61: return 10'd367;
      6'd62: return 10'd299;
      6'd63: return 10'd1018;
      default: return 10'd0;
    endcase
  endfunction

  function automatic logic [9:0] shift_g1(input logic [9:0] value);
    return {value[8:0], ^(value & G1_TAPS)};
  endfunction

  function automatic logic [9:0] shift_g2(input logic [9:0] value);
    return {value[8:0], ^(value & G2_TAPS)};
  endfunction

  logic [9:0] g1_index;
  logic [9:0] g2_index;
  logic [10:0] g2_sum;
  logic [9:0] g1_start;
  logic [9:0] g2_start;
  logic [9:0] g1;
  logic [9:0] g2;
  logic [4:0] setup;

  // registers start one chip early, so the window runs from chip - 1
  assign g2_sum = {1'b0, chip} + 11'd1022 - {1'b0, g2_delay(prn)};

  always_ff @(posedge clk) begin
    g1_index <= (chip == 10'd0) ? 10'd1022 : chip - 10'd1;
    g2_index <= (g2_sum >= 11'd1023) ? 10'(g2_sum - 11'd1023) : g2_sum[9:0];
  end

  ca_jump #(.TAPS(G1_TAPS)) u_g1_jump (
    .clk   (clk),
    .index (g1_index),
    .state (g1_start)
  );

  ca_jump #(.TAPS(G2_TAPS)) u_g2_jump (
    .clk   (clk),
    .index (g2_index),
    .state (g2_start)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup <= '0;
      ready <= 1'b0;
    end else if (load) begin
      setup <= 5'b00001;
      ready <= 1'b0;
    end else begin
      setup <= {setup[3:0], 1'b0};
      if (setup[4]) begin
        ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (setup[4]) begin
      g1 <= g1_start;
      g2 <= g2_start;
    end else if (advance) begin
      case (step)
        2'd1: begin
          g1 <= shift_g1(g1);
          g2 <= shift_g2(g2);
        end
        2'd2: begin
          g1 <= shift_g1(shift_g1(g1));
          g2 <= shift_g2(shift_g2(g2));
        end
        default: ;
      endcase
    end
  end

  // bit i holds the chip at offset i - 1
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      window[i] = g1[9-i] ^ g2[9-i];
    end
  end

endmodule
