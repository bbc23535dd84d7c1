module gbb_repair_landing (
  input  logic ack,
  output logic seen,
  output logic bound
);

  assign seen = ack;
  assign bound = 1'b1;

endmodule

// the routed netlist is flat, and the flop's output net keeps the register's name
bind gbb_repair_tb gbb_repair_landing u_landing (
  .ack   (dut.\u_regs.xfer_ack ),
  .seen  (core_ack),
  .bound (landing_probe)
);
