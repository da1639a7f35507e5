// The tag pool keeps a free map for allocation and an outstanding map for completions.
// A tag is free, outstanding, or withheld (neither) after its request ended with CA or
// a byte count mismatch, because a late completion may still come for it. Only the link
// reset clears withheld tags. The splitter takes the lowest free tag.
module npb_tag_pool (
  input  logic       clk_lnk,
  input  logic       link_reset,
  output logic       alloc_ready,
  output logic [7:0] alloc_tag,
  input  logic       alloc,
  input  logic [7:0] lookup_tag,
  output logic       lookup_outstanding,
  input  logic       retire,
  input  logic [7:0] retire_tag,
  input  logic       retire_free
);

  logic [255:0] free;
  logic [255:0] outstanding;

  // Lowest free tag, in groups of 16
  logic [15:0]      group_any;
  logic [15:0][3:0] group_low;
  logic [3:0]       group_pick;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |free[16*g +: 16];
      group_low[g] = '0;
      for (int b = 15; b >= 0; b--) begin
        if (free[16*g + b]) begin
          group_low[g] = 4'(b);
        end
      end
    end
    group_pick = '0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        group_pick = 4'(g);
      end
    end
  end

  assign alloc_ready = |group_any;
  assign alloc_tag = {group_pick, group_low[group_pick]};

  // Map updates
  logic [255:0] alloc_select;
  logic [255:0] retire_select;

  assign alloc_select = alloc ? (256'd1 << alloc_tag) : '0;
  assign retire_select = retire ? (256'd1 << retire_tag) : '0;

  always_ff @(posedge clk_lnk) begin
    if (link_reset) begin
      free <= '1;
      outstanding <= '0;
    end else begin
      free <= (free & ~alloc_select) | (retire_free ? retire_select : '0);
      outstanding <= (outstanding | alloc_select) & ~retire_select;
    end
  end

  assign lookup_outstanding = outstanding[lookup_tag];

  // Only a free tag is taken, and only an outstanding one retired
  always @(posedge clk_lnk) begin
    if (!link_reset) begin
      assert (!alloc || alloc_ready);
      assert (!retire || outstanding[retire_tag]);
    end
  end

endmodule
