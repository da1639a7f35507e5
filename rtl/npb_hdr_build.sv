// This unit builds the memory read request header and holds it on the link port. The
// splitter issues a request only while the skid register is empty, and the output
// register takes it directly or the skid register holds it while the controller is not
// ready. lc_req_ready selects hold or load of both registers directly, since a
// registered copy would show a transfer one clk_lnk cycle too late.
module npb_hdr_build (
  input  logic         clk_lnk,
  input  logic         link_reset,
  input  logic [15:0]  cfg_req_id,
  input  logic         issue,
  input  logic [63:9]  block,
  input  logic [8:0]   start,
  input  logic [8:0]   last,
  input  logic [7:0]   tag,
  input  logic [2:0]   tc,
  input  logic         ro,
  input  logic         ido,
  input  logic         ns,
  output logic         space,
  output logic         sent,
  output logic         lc_req_valid,
  input  logic         lc_req_ready,
  output logic [127:0] lc_req_hdr
);

  logic [15:0] req_id;

  always_ff @(posedge clk_lnk) begin
    req_id <= cfg_req_id;
  end

  // Length and byte enables
  logic [6:0] first_dw;
  logic [6:0] last_dw;
  logic [7:0] length;
  logic       single;
  logic [3:0] from_mask;
  logic [3:0] to_mask;
  logic [3:0] first_be;
  logic [3:0] last_be;

  assign first_dw = start[8:2];
  assign last_dw = last[8:2];
  assign length = {1'b0, last_dw - first_dw} + 8'd1;
  assign single = (first_dw == last_dw);
  assign from_mask = 4'b1111 << start[1:0];
  assign to_mask = 4'b1111 >> (2'd3 - last[1:0]);
  assign first_be = single ? (from_mask & to_mask) : from_mask;
  assign last_be = single ? 4'b0000 : to_mask;

  // Header, 3 DW below 4 GB
  logic [63:2]  address;
  logic         wide;
  logic [31:0]  dw0;
  logic [31:0]  dw1;
  logic [31:0]  dw2;
  logic [31:0]  dw3;
  logic [127:0] header;

  assign address = {block, start[8:2]};
  assign wide = |address[63:32];
  assign dw0 = {1'b0, 1'b0, wide, 5'b00000, 1'b0, tc, 1'b0, ido, 4'b0000, ro, ns, 2'b00, 2'b00, length};
  assign dw1 = {req_id, tag, last_be, first_be};
  assign dw2 = wide ? address[63:32] : {address[31:2], 2'b00};
  assign dw3 = wide ? {address[31:2], 2'b00} : 32'd0;
  assign header = {dw3, dw2, dw1, dw0};

  // Output and skid registers
  logic         skid_valid;
  logic [127:0] skid_header;
  logic         transfer;

  assign transfer = lc_req_valid & lc_req_ready;
  assign sent = transfer;
  assign space = ~skid_valid;

  always_ff @(posedge clk_lnk) begin
    if (link_reset) begin
      lc_req_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (transfer) begin
        skid_valid <= 1'b0;
      end
    end else if (issue) begin
      lc_req_valid <= 1'b1;
      skid_valid <= lc_req_valid & ~lc_req_ready;
    end else if (transfer) begin
      lc_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_lnk) begin
    if (skid_valid) begin
      if (transfer) begin
        lc_req_hdr <= skid_header;
      end
    end else if (!lc_req_valid || lc_req_ready) begin
      lc_req_hdr <= header;
    end
    if (!skid_valid) begin
      skid_header <= header;
    end
  end

endmodule
