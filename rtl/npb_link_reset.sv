// Link logic reset of the port, from its pin, the core hold and the port enable.
module npb_link_reset (
  input  logic clk_lnk,
  input  logic rst_lnk_n,
  input  logic lnk_hold,
  input  logic enable,
  output logic link_active,
  output logic link_reset,
  output logic link_stop
);

  logic       pin_reset;
  logic       hold;
  logic       enabled;
  logic       source;
  logic [1:0] settle;

  npb_reset_sync u_sync (
    .clk       (clk_lnk),
    .rst_n_raw (rst_lnk_n),
    .rst       (pin_reset),
    // verilator lint_off PINCONNECTEMPTY
    .rst_next  ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // Retime the clk_core sources
  always_ff @(posedge clk_lnk) begin
    hold <= lnk_hold;
    enabled <= enable;
  end

  assign source = pin_reset | hold | ~enabled;

  // The reset is held for four clk_lnk cycles after its last source ends, however
  // short the source was. A command steered just before hr_link_up fell reaches the
  // queue a few clk_core cycles later and must still find the link down.
  // link_stop is the reset of the next cycle, so that lc_req_valid can fall at the
  // edge at which link_active falls.
  assign link_stop = source | (settle != 2'd3);

  always_ff @(posedge clk_lnk) begin
    if (source) begin
      settle <= '0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
    link_active <= ~link_stop;
    link_reset <= link_stop;
  end

endmodule
