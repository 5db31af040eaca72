// Reset synchronizer, bypassed in test mode
module dec_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // Plain flops without a reset of their own, so assertion is synchronous
  // too. The domain enters and leaves reset on clock edges.
  logic meta;
  logic held;

  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    held <= meta;
  end

  assign rst_out_n = test_mode ? rst_in_n : held;

endmodule
