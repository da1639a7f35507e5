// A command may need more requests than the NP header credits steering reserved for it.
// We record the shortfall as debt when the splitter takes the command, and credits that
// return while it is open pay it first. Only the rest go back to steering, one pulse at
// the clk_core edge after the clk_lnk edge that registered them.
module npb_credit (
  input  logic       clk_core,
  input  logic       clk_lnk,
  input  logic       core_reset,
  input  logic       link_reset,
  input  logic       link_active,
  input  logic       lnk_phase,
  input  logic [7:0] nph,
  input  logic [3:0] cred,
  input  logic       take,
  input  logic [3:0] take_credits,
  input  logic [3:0] take_debt,
  input  logic       issue,
  input  logic [3:0] remaining,
  input  logic       sent,
  input  logic       tag_free,
  output logic       credit_ok,
  output logic       hr_link_up,
  output logic [3:0] hr_credit,
  output logic       hr_tag_free
);

  logic [7:0] allowance;
  logic       unlimited;
  logic [3:0] held;
  logic [3:0] debt;
  logic [3:0] pay;
  logic [3:0] excess;

  // Allowance sampled while the link logic is in reset
  always_ff @(posedge clk_lnk) begin
    if (link_reset) begin
      allowance <= nph;
    end
    unlimited <= (allowance == 8'd0);
  end

  // Returned credits pay the open command's debt first
  assign pay = (cred < debt) ? cred : debt;
  assign excess = cred - pay;

  always_ff @(posedge clk_lnk) begin
    if (link_reset || unlimited) begin
      held <= '0;
      debt <= '0;
    end else if (take) begin
      held <= take_credits;
      debt <= take_debt;
    end else begin
      held <= held - 4'(issue) + pay;
      debt <= debt - pay;
    end
  end

  assign credit_ok = unlimited | (held != 4'd0);

  // Headroom returns, launched only at the clk_core edge after a clk_lnk edge
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      hr_link_up <= 1'b0;
      hr_credit <= '0;
      hr_tag_free <= 1'b0;
    end else begin
      hr_link_up <= link_active;
      hr_credit <= (lnk_phase && !unlimited) ? excess : 4'd0;
      hr_tag_free <= lnk_phase & tag_free;
    end
  end

  // Credits returned less requests taken, for the invariant
  logic signed [9:0] balance;

  always_ff @(posedge clk_lnk) begin
    if (link_reset) begin
      balance <= '0;
    end else begin
      balance <= balance + 10'(cred) - 10'(sent);
    end
  end

  // Credit invariants
  always @(posedge clk_lnk) begin
    if (!link_reset && !unlimited) begin
      assert (balance >= 0);
      assert (10'(held) + 10'(debt) == 10'(remaining));
    end
  end

endmodule
