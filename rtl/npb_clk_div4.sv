// clk_req divider: clk_core gated on every fourth cycle, with its phase outputs.
module npb_clk_div4 (
  input  logic       clk_core,
  input  logic       div_sync,
  input  logic       scan_en,
  output logic       clk_req,
  output logic       req_phase,
  output logic [1:0] phase_count
);

  logic [1:0] count;
  logic       gate_enable;

  // Phase counter
  // It has no reset on purpose: only div_sync may move the divided clocks.
  always_ff @(posedge clk_core) begin
    if (div_sync) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'd1;
    end
  end

  assign gate_enable = (count == 2'd3);

  npb_clk_gate u_gate (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (clk_req)
  );

  // Phase output, high in the clk_core cycle that starts at a clk_req edge
  always_ff @(posedge clk_core) begin
    req_phase <= gate_enable;
  end

  assign phase_count = count;

endmodule
