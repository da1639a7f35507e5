// The tag pool keeps a free map for allocation and an outstanding map for completions.
// A tag is free, outstanding, or withheld (neither) after its request ended with CA or
// a byte count mismatch, because a late completion may still come for it. Only the link
// reset clears withheld tags. The splitter takes the lowest free tag, and for every
// outstanding tag the pool also keeps the 64-byte block where the next completion starts.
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
  input  logic       retire_free,
  output logic [2:0] lookup_next_block,
  input  logic       advance,
  input  logic [2:0] advance_block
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

  // Next completion start, in 64-byte blocks of the request's 512-byte block. Zero stands
  // for the request's first byte, because a completion taken before the last one ends on
  // a 64-byte boundary above that byte. An entry is cleared when its tag is allocated,
  // before any completion can be taken for it, so it needs no reset.
  logic [255:0][2:0] next_block;
  logic [255:0]      advance_select;

  assign advance_select = advance ? (256'd1 << lookup_tag) : '0;

  always_ff @(posedge clk_lnk) begin
    for (int t = 0; t < 256; t++) begin
      if (alloc_select[t]) begin
        next_block[t] <= 3'd0;
      end else if (advance_select[t]) begin
        next_block[t] <= advance_block;
      end
    end
  end

  assign lookup_next_block = next_block[lookup_tag];

  // Only a free tag is taken, and only an outstanding one retired or advanced
  always @(posedge clk_lnk) begin
    if (!link_reset) begin
      assert (!alloc || alloc_ready);
      assert (!retire || outstanding[retire_tag]);
      assert (!advance || outstanding[lookup_tag]);
    end
  end

endmodule
