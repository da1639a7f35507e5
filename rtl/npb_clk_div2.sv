// Divide-by-2 clock gate that makes clk_lnk, aligned by div_sync.
module npb_clk_div2 (
  input  logic clk_core,
  input  logic div_sync,
  input  logic scan_en,
  output logic clk_lnk,
  output logic phase
);

  // The phase registers take no reset, so that no reset moves clk_lnk
  logic count;

  always_ff @(posedge clk_core) begin
    count <= div_sync ? 1'b0 : ~count;
    phase <= count;
  end

  npb_clk_gate u_gate (
    .clk         (clk_core),
    .enable      (count),
    .test_enable (scan_en),
    .gclk        (clk_lnk)
  );

endmodule
