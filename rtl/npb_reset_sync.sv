// Reset synchronizer. The flops have no asynchronous reset, so the raw pin is
// sampled like any other asynchronous level and the domain reset follows it
// within three clock cycles.
module npb_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  output logic rst,
  output logic rst_next
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_raw;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign rst = ~stage3;

  // What rst will be after the next edge, for handshake outputs that must fall
  // one edge before the logic behind them enters reset
  assign rst_next = ~stage2;

endmodule
