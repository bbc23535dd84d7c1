module reg_port (
  input  logic             reg_clk,
  input  logic             rst_n,
  input  logic             core_rst_n,

  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  output logic             xfer_req,
  output logic             xfer_we,
  output logic [11:0]      xfer_addr,
  output logic [31:0]      xfer_wdata,
  input  logic             xfer_ack,
  input  logic [31:0]      xfer_rdata,

  output logic [2:0]       dump_cs,
  output logic [7:0]       dump_addr,
  input  logic [2:0][31:0] dump_rdata
);

  typedef enum logic [2:0] {
    P_IDLE,
    P_DUMP,
    P_DATA,
    P_CORE,
    P_ACK
  } port_state_t;

  port_state_t state;

  // dump window 0x800 to 0xAFF, word g in macro g mod 3, row g div 3
  logic       dump_hit;
  logic [9:0] dump_word;
  logic [7:0] dump_row;
  logic [1:0] dump_macro;
  logic [1:0] data_macro;
  logic [3:0][31:0] data_choice;

  assign dump_hit = reg_addr[11:10] == 2'b10 && reg_addr[9:8] != 2'b11;
  assign dump_word = reg_addr[9:0];
  assign dump_row = 8'((20'(dump_word) * 20'd683) >> 11);
  assign dump_macro = 2'(dump_word - 10'(3 * dump_row));

  // a fourth, zero entry keeps the read select within the array for every value of data_macro
  assign data_choice = {32'd0, dump_rdata};

  // crossing into the core clock, restarted from the beginning after a core reset
  logic crossing_rst_n;
  logic ack_seen;

  assign crossing_rst_n = rst_n && core_rst_n;

  sync_2ff u_ack_sync (
    .clk   (reg_clk),
    .rst_n (crossing_rst_n),
    .d     (xfer_ack),
    .q     (ack_seen)
  );

  always_ff @(posedge reg_clk or negedge crossing_rst_n) begin
    if (!crossing_rst_n) begin
      xfer_req <= 1'b0;
    end else if (state == P_CORE && !xfer_req && !ack_seen) begin
      xfer_req <= 1'b1;
    end else if (xfer_req && ack_seen) begin
      xfer_req <= 1'b0;
    end
  end

  // request state
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= P_IDLE;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      dump_cs <= 3'd0;
    end else begin
      if (state == P_IDLE) begin
        reg_rdata <= 32'd0;
      end else if (state == P_DATA) begin
        reg_rdata <= data_choice[data_macro];
      end else if (state == P_CORE && xfer_req && ack_seen) begin
        reg_rdata <= xfer_rdata;
      end
      dump_cs <= 3'd0;
      reg_ack <= 1'b0;
      case (state)
        P_IDLE: begin
          if (reg_req) begin
            if (!dump_hit) begin
              state <= P_CORE;
            end else if (reg_we) begin
              reg_ack <= 1'b1;
              state <= P_ACK;
            end else begin
              dump_cs[dump_macro] <= 1'b1;
              state <= P_DUMP;
            end
          end
        end
        P_DUMP: begin
          state <= P_DATA;
        end
        P_DATA: begin
          reg_ack <= 1'b1;
          state <= P_ACK;
        end
        P_CORE: begin
          if (xfer_req && ack_seen) begin
            reg_ack <= 1'b1;
            state <= P_ACK;
          end
        end
        default: begin
          state <= P_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (state == P_IDLE && reg_req) begin
      xfer_we <= reg_we;
      xfer_addr <= reg_addr;
      xfer_wdata <= reg_wdata;
      dump_addr <= dump_row;
      data_macro <= dump_macro;
    end
  end

endmodule
