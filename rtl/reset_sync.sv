// Two-flop reset synchronizer. The domain's own copy of a reset (SYNC_ASSERT 0) is asserted at once and
// released through the two flops. A reset's copy in the other clock domain (SYNC_ASSERT 1) is asserted and
// released through them, so the logic that it clears changes on an edge of the clock that samples it.
module reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic meta;
  logic released;

  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      meta <= rst_n;
      released <= meta;
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        meta <= 1'b0;
        released <= 1'b0;
      end else begin
        meta <= 1'b1;
        released <= meta;
      end
    end
  end

  // scan drives the reset pin straight from the port
  assign rst_n_sync = test_mode ? rst_n : released;

endmodule
