// The splitter cuts the command at the split pointer into 512-byte requests. It takes
// the command offered by the request queue, adds the BAR base in the next clk_lnk
// cycle, and then sends one request per clk_lnk cycle while the header builder has
// space, a tag is free and a credit is held. Each request writes its tag table entry,
// which the completion receiver reads back to place and check the payload.
module npb_splitter (
  input  logic        clk_core,
  input  logic        clk_lnk,
  input  logic        core_reset,
  input  logic        link_reset,
  input  logic        lnk_phase,
  input  logic        scan_en,
  // offer from the request queue
  input  logic        offer_valid,
  input  logic [63:0] offer_offset,
  input  logic [63:12] bar,
  input  logic [8:0]  offer_last,
  input  logic [3:0]  offer_nreq,
  input  logic [2:0]  offer_tc,
  input  logic        offer_ro,
  input  logic        offer_ido,
  input  logic        offer_ns,
  input  logic [6:0]  offer_slot,
  output logic        take_pulse,
  // credits and tags
  output logic        take,
  output logic        issue,
  output logic [3:0]  remaining,
  input  logic        credit_ok,
  input  logic        tag_ready,
  input  logic [7:0]  tag,
  // request to the header builder
  input  logic        space,
  output logic [63:9] block,
  output logic [8:0]  start,
  output logic [8:0]  last,
  output logic [2:0]  tc,
  output logic        ro,
  output logic        ido,
  output logic        ns,
  // tag table write
  output logic        tt_wr_valid,
  output logic [7:0]  tt_wr_tag,
  output logic [63:0] tt_wr_data
);

  logic       busy;
  logic       located;
  logic       ready;
  logic [8:0] command_last;
  logic [6:0] slot;
  logic       final_request;

  // The queue sees a take one clk_lnk cycle later, so the offer right after a take is
  // stale and is skipped. The command registers load whenever the splitter could take
  // a command, so that offer_valid, a clk_core register, drives only a few registers.
  assign final_request = (remaining == 4'd1);
  assign issue = busy & located & space & tag_ready & credit_ok;
  assign ready = ~take_pulse & (~busy | (issue & final_request));
  assign take = offer_valid & ready;

  // Request bounds inside the 512-byte block
  assign last = final_request ? command_last : 9'd511;

  always_ff @(posedge clk_lnk) begin
    if (link_reset) begin
      busy <= 1'b0;
      located <= 1'b0;
      remaining <= '0;
      take_pulse <= 1'b0;
    end else begin
      take_pulse <= take;
      if (take) begin
        busy <= 1'b1;
        located <= 1'b0;
        remaining <= offer_nreq;
      end else if (issue) begin
        busy <= ~final_request;
        remaining <= remaining - 4'd1;
      end else if (busy) begin
        located <= 1'b1;
      end
    end
  end

  // The BAR base is added to the block once, then one block per request
  logic [63:12] base;
  logic [63:9]  block_sum;

  always_ff @(posedge clk_lnk) begin
    base <= bar;
  end

  assign block_sum = block + (located ? 55'd1 : {base, 3'b000});

  always_ff @(posedge clk_lnk) begin
    if (ready) begin
      block <= offer_offset[63:9];
      start <= offer_offset[8:0];
      command_last <= offer_last;
      slot <= offer_slot;
      tc <= offer_tc;
      ro <= offer_ro;
      ido <= offer_ido;
      ns <= offer_ns;
    end else if (issue) begin
      block <= block_sum;
      start <= '0;
      slot <= slot + 7'd4 - 7'(start[8:7]);
    end else if (!located) begin
      block <= block_sum;
    end
  end

  // Tag table entry
  logic        entry_valid;
  logic [7:0]  entry_tag;
  logic [63:0] entry;
  logic [9:0]  end_next;
  logic [9:0]  bytes;
  logic [6:0]  slot_base;
  logic [1:0]  slot_count_m1;

  assign end_next = {1'b0, last} + 10'd1;
  assign bytes = end_next - {1'b0, start};
  assign slot_base = slot - 7'(start[8:7]);
  assign slot_count_m1 = last[8:7] - start[8:7];

  always_ff @(posedge clk_lnk) begin
    if (link_reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= issue;
    end
  end

  always_ff @(posedge clk_lnk) begin
    if (issue) begin
      entry_tag <= tag;
      entry <= {24'd0, last[8:5], slot_count_m1, slot, slot_base, bytes, end_next};
    end
  end

  // Tag table write, launched at the clk_core edge after a clk_lnk edge
  logic write_enable;
  logic write_clock;

  assign write_enable = lnk_phase & entry_valid;

  npb_clk_gate u_write_gate (
    .clk         (clk_core),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gclk        (write_clock)
  );

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      tt_wr_valid <= 1'b0;
    end else begin
      tt_wr_valid <= write_enable;
    end
  end

  always_ff @(posedge write_clock) begin
    tt_wr_tag <= entry_tag;
    tt_wr_data <= entry;
  end

endmodule
