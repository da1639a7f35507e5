// The request queue holds every command of the port from dispatch, when it gets its
// first slot, until its release. The split pointer follows the tail while the link
// logic is in reset, so a cancelled command is never split. The head entry goes to the
// return engine on rel_ and leaves with rel_cmd_done.
module npb_req_queue #(
  parameter int DEPTH = npb_pkg::REQ_QUEUE_DEPTH
) (
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         lnk_phase,
  input  logic         link_down,
  // dispatch
  input  logic         st_valid,
  input  logic [63:0]  st_offset,
  input  logic [11:0]  st_len_m1,
  input  logic [5:0]   st_stream,
  input  logic [7:0]   st_user,
  input  logic [7:0]   st_seq,
  input  logic [2:0]   st_tc,
  input  logic         st_ro,
  input  logic         st_ido,
  input  logic         st_ns,
  input  logic [3:0]   st_nreq,
  input  logic [5:0]   st_nslot,
  input  logic [3:0]   st_credits,
  output logic         dispatch,
  output logic [5:0]   dispatch_nslot,
  // offer to the splitter
  input  logic         take,
  output logic         offer_valid,
  output logic [63:0]  offer_offset,
  output logic [8:0]   offer_last,
  output logic [3:0]   offer_nreq,
  output logic [3:0]   offer_credits,
  output logic [3:0]   offer_debt,
  output logic [2:0]   offer_tc,
  output logic         offer_ro,
  output logic         offer_ido,
  output logic         offer_ns,
  output logic [6:0]   offer_slot,
  // release
  input  logic         rel_cmd_done,
  output logic         rel_head_valid,
  output logic [npb_pkg::QUEUE_INDEX_WIDTH-1:0] rel_head_index,
  output logic [5:0]   rel_head_stream,
  output logic [7:0]   rel_head_seq,
  output logic [7:0]   rel_head_user,
  output logic [11:0]  rel_head_offset,
  output logic [11:0]  rel_head_len_m1,
  output logic [6:0]   rel_head_slot
);

  localparam int INDEX_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  typedef struct packed {
    logic [63:0] offset;
    logic [11:0] len_m1;
    logic [5:0]  stream;
    logic [7:0]  user;
    logic [7:0]  seq;
    logic [2:0]  tc;
    logic        ro;
    logic        ido;
    logic        ns;
    logic [3:0]  nreq;
    logic [3:0]  credits;
    logic [3:0]  debt;
    logic [8:0]  last;
    logic [6:0]  slot;
  } entry_t;

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    return (index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // Dispatch input registers
  logic         valid_in;
  logic [63:0]  offset_in;
  logic [11:0]  len_m1_in;
  logic [5:0]   stream_in;
  logic [7:0]   user_in;
  logic [7:0]   seq_in;
  logic [2:0]   tc_in;
  logic         ro_in;
  logic         ido_in;
  logic         ns_in;
  logic [3:0]   nreq_in;
  logic [5:0]   nslot_in;
  logic [3:0]   credits_in;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      valid_in <= 1'b0;
    end else begin
      valid_in <= st_valid;
    end
    offset_in <= st_offset;
    len_m1_in <= st_len_m1;
    stream_in <= st_stream;
    user_in <= st_user;
    seq_in <= st_seq;
    tc_in <= st_tc;
    ro_in <= st_ro;
    ido_in <= st_ido;
    ns_in <= st_ns;
    nreq_in <= st_nreq;
    nslot_in <= st_nslot;
    credits_in <= st_credits;
  end

  assign dispatch = valid_in;
  assign dispatch_nslot = nslot_in;

  // New entry
  logic [6:0] alloc_slot;
  entry_t     fresh;

  always_comb begin
    fresh.offset = offset_in;
    fresh.len_m1 = len_m1_in;
    fresh.stream = stream_in;
    fresh.user = user_in;
    fresh.seq = seq_in;
    fresh.tc = tc_in;
    fresh.ro = ro_in;
    fresh.ido = ido_in;
    fresh.ns = ns_in;
    fresh.nreq = nreq_in;
    fresh.credits = credits_in;
    fresh.debt = (credits_in < nreq_in) ? nreq_in - credits_in : 4'd0;
    fresh.last = offset_in[8:0] + len_m1_in[8:0];
    fresh.slot = alloc_slot;
  end

  // Pointers and counts
  logic [INDEX_WIDTH-1:0] tail;
  logic [INDEX_WIDTH-1:0] tail_next;
  logic [INDEX_WIDTH-1:0] split;
  logic [INDEX_WIDTH-1:0] head;
  logic [INDEX_WIDTH-1:0] head_next;
  logic [COUNT_WIDTH-1:0] pending;
  logic [COUNT_WIDTH-1:0] occupancy;
  logic [COUNT_WIDTH-1:0] occupancy_left;
  logic                   take_seen;
  logic                   release_in;

  assign tail_next = valid_in ? next_index(tail) : tail;
  assign head_next = release_in ? next_index(head) : head;
  assign occupancy_left = occupancy - COUNT_WIDTH'(release_in);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      take_seen <= 1'b0;
      release_in <= 1'b0;
      tail <= '0;
      split <= '0;
      head <= '0;
      pending <= '0;
      occupancy <= '0;
      alloc_slot <= '0;
    end else begin
      take_seen <= lnk_phase & take;
      release_in <= rel_cmd_done;
      tail <= tail_next;
      head <= head_next;
      occupancy <= occupancy_left + COUNT_WIDTH'(valid_in);
      if (valid_in) begin
        alloc_slot <= alloc_slot + 7'(nslot_in);
      end
      if (link_down) begin
        split <= tail_next;
        pending <= '0;
      end else begin
        if (take_seen) begin
          split <= next_index(split);
        end
        pending <= pending + COUNT_WIDTH'(valid_in) - COUNT_WIDTH'(take_seen);
      end
    end
  end

  // Entries, read by field
  logic [63:0] entry_offset [DEPTH];
  logic [11:0] entry_len_m1 [DEPTH];
  logic [5:0]  entry_stream [DEPTH];
  logic [7:0]  entry_user [DEPTH];
  logic [7:0]  entry_seq [DEPTH];
  logic [2:0]  entry_tc [DEPTH];
  logic [2:0]  entry_attributes [DEPTH];
  logic [3:0]  entry_nreq [DEPTH];
  logic [3:0]  entry_credits [DEPTH];
  logic [3:0]  entry_debt [DEPTH];
  logic [8:0]  entry_last [DEPTH];
  logic [6:0]  entry_slot [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write_clock;

    npb_clk_gate u_gate (
      .clk         (clk_core),
      .enable      (valid_in && tail == INDEX_WIDTH'(i)),
      .test_enable (scan_en),
      .gclk        (write_clock)
    );

    entry_t stored;

    always_ff @(posedge write_clock) begin
      stored <= fresh;
    end

    assign entry_offset[i] = stored.offset;
    assign entry_len_m1[i] = stored.len_m1;
    assign entry_stream[i] = stored.stream;
    assign entry_user[i] = stored.user;
    assign entry_seq[i] = stored.seq;
    assign entry_tc[i] = stored.tc;
    assign entry_attributes[i] = {stored.ro, stored.ido, stored.ns};
    assign entry_nreq[i] = stored.nreq;
    assign entry_credits[i] = stored.credits;
    assign entry_debt[i] = stored.debt;
    assign entry_last[i] = stored.last;
    assign entry_slot[i] = stored.slot;
  end

  // Offer of the command at the split pointer
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= (pending != '0) & ~link_down;
    end
    offer_offset <= entry_offset[split];
    offer_last <= entry_last[split];
    offer_nreq <= entry_nreq[split];
    offer_credits <= entry_credits[split];
    offer_debt <= entry_debt[split];
    offer_tc <= entry_tc[split];
    {offer_ro, offer_ido, offer_ns} <= entry_attributes[split];
    offer_slot <= entry_slot[split];
  end

  // Head descriptor, updated with the release it follows
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      rel_head_valid <= 1'b0;
      rel_head_index <= '0;
    end else begin
      rel_head_valid <= (occupancy_left != '0);
      rel_head_index <= npb_pkg::QUEUE_INDEX_WIDTH'(head_next);
    end
    rel_head_stream <= entry_stream[head_next];
    rel_head_seq <= entry_seq[head_next];
    rel_head_user <= entry_user[head_next];
    rel_head_offset <= entry_offset[head_next][11:0];
    rel_head_len_m1 <= entry_len_m1[head_next];
    rel_head_slot <= entry_slot[head_next];
  end

  // Queue bounds
  always @(posedge clk_core) begin
    if (!core_reset) begin
      assert (!valid_in || occupancy_left != COUNT_WIDTH'(DEPTH));
      assert (!release_in || occupancy != '0);
      assert (!take_seen || link_down || pending != '0);
    end
  end

endmodule
