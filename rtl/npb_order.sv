// This unit keeps the posted-write ordering and the completion state of the 128 slots.
// In clk_lnk we count posted-write arrivals and commits and give the completion
// receiver a stamp for each completion: the arrival count, the count after the last
// IDO-relevant write, or the commit count when nothing needs to wait. In clk_core each
// slot keeps complete, error and waiting bits and its stamp, and a waiting slot is
// released when the commit count reaches its stamp. Slots of commands that were in the
// queue while the link logic was in reset count as ready, with an error mark where they
// were not yet ready when it went down.
module npb_order (
  input  logic        clk_core,
  input  logic        clk_lnk,
  input  logic        core_reset,
  input  logic        link_reset,
  input  logic        link_down,
  input  logic        lnk_phase,
  input  logic        scan_en,
  // posted writes
  input  logic        pw_arrive,
  input  logic [15:0] pw_rid,
  input  logic        pw_commit,
  input  logic [15:0] cfg_dev_id,
  // stamp of a completion in the receiver
  input  logic        stamp_ro,
  input  logic        stamp_ido,
  output logic [7:0]  stamp,
  // request ends
  input  logic        end_valid,
  input  logic        end_error,
  input  logic [6:0]  end_slot,
  input  logic [1:0]  end_count_m1,
  input  logic [7:0]  end_stamp,
  // slot allocation and return
  input  logic        dispatch,
  input  logic [5:0]  dispatch_nslot,
  input  logic        rel_slot_done,
  output logic [1:0]  rel_slot_ready,
  output logic [1:0]  rel_slot_error
);

  // Posted-write counters
  logic [15:0] dev_id;
  logic [7:0]  arrived;
  logic [7:0]  committed;
  logic [7:0]  arrived_next;
  logic [7:0]  committed_next;
  logic [7:0]  ido_count;
  logic        ido_pending;
  logic        ido_match;

  assign arrived_next = arrived + 8'(pw_arrive);
  assign committed_next = committed + 8'(pw_commit);
  assign ido_match = pw_arrive & (pw_rid == dev_id);

  always_ff @(posedge clk_lnk) begin
    dev_id <= cfg_dev_id;
  end

  always_ff @(posedge clk_lnk) begin
    if (link_reset) begin
      arrived <= '0;
      committed <= '0;
      ido_count <= '0;
      ido_pending <= 1'b0;
    end else begin
      arrived <= arrived_next;
      committed <= committed_next;
      if (ido_match) begin
        ido_count <= arrived_next;
        ido_pending <= (committed_next != arrived_next);
      end else begin
        ido_pending <= ido_pending & (committed_next != ido_count);
      end
    end
  end

  // The commit count already reached means no wait
  always_comb begin
    if (stamp_ro) begin
      stamp = committed;
    end else if (stamp_ido) begin
      stamp = ido_pending ? ido_count : committed;
    end else begin
      stamp = arrived;
    end
  end

  // Request ends cross to clk_core
  logic       ending_valid;
  logic       ending_error;
  logic [6:0] ending_slot;
  logic [1:0] ending_count_m1;
  logic [7:0] ending_stamp;
  logic [7:0] commit_count;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      ending_valid <= 1'b0;
    end else begin
      ending_valid <= lnk_phase & end_valid;
    end
    ending_error <= end_error;
    ending_slot <= end_slot;
    ending_count_m1 <= end_count_m1;
    ending_stamp <= end_stamp;
    commit_count <= committed;
  end

  // Stamps are within 127 of the commit count, so bit 7 of the distance tells
  // whether the commit count has reached the stamp. The result is registered once
  // more before the slots see it. This is safe because the commit count holds every
  // value for at least two clk_core cycles, so a stamp reached in between is still
  // equal to the commit count when the slot starts comparing.
  logic       mark_valid;
  logic       mark_error;
  logic [6:0] mark_slot;
  logic [1:0] mark_count_m1;
  logic [7:0] mark_stamp;
  logic       mark_waits;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      mark_valid <= 1'b0;
    end else begin
      mark_valid <= ending_valid;
    end
    mark_error <= ending_error;
    mark_slot <= ending_slot;
    mark_count_m1 <= ending_count_m1;
    mark_stamp <= ending_stamp;
    mark_waits <= ~ending_error & (8'(commit_count - ending_stamp) >= 8'd128);
  end

  // Slots of the ending request
  logic [127:0] first_select;
  logic [127:0] mark_select;

  assign first_select = 128'd1 << mark_slot;

  always_comb begin
    mark_select = first_select;
    if (mark_count_m1 >= 2'd1) begin
      mark_select = mark_select | {first_select[126:0], first_select[127]};
    end
    if (mark_count_m1 >= 2'd2) begin
      mark_select = mark_select | {first_select[125:0], first_select[127:126]};
    end
    if (mark_count_m1 == 2'd3) begin
      mark_select = mark_select | {first_select[124:0], first_select[127:125]};
    end
    if (!mark_valid) begin
      mark_select = '0;
    end
  end

  // Slot state
  logic [127:0] return_slot;
  logic         done_in;
  logic [127:0] done_select;
  logic [127:0] complete;
  logic [127:0] error;
  logic [127:0] waiting;
  logic [7:0]   slot_stamp [128];

  assign done_select = done_in ? return_slot : '0;

  for (genvar i = 0; i < 128; i++) begin : g_slot
    logic stamp_clock;

    npb_clk_gate u_gate (
      .clk         (clk_core),
      .enable      (mark_select[i]),
      .test_enable (scan_en),
      .gclk        (stamp_clock)
    );

    logic [7:0] stored;

    always_ff @(posedge stamp_clock) begin
      stored <= mark_stamp;
    end

    assign slot_stamp[i] = stored;

    // A slot that is not ready when the link goes down takes the error mark for good,
    // also when its request's end is still on its way. The stamp of a waiting slot
    // must not be compared after that, because the commit count starts again from zero.
    always_ff @(posedge clk_core) begin
      if (core_reset || done_select[i]) begin
        complete[i] <= 1'b0;
        error[i] <= 1'b0;
        waiting[i] <= 1'b0;
      end else if (mark_select[i]) begin
        complete[i] <= 1'b1;
        error[i] <= mark_error | link_down;
        waiting[i] <= mark_waits & ~link_down;
      end else if (link_down && waiting[i]) begin
        error[i] <= 1'b1;
        waiting[i] <= 1'b0;
      end else if (slot_stamp[i] == commit_count) begin
        waiting[i] <= 1'b0;
      end
    end
  end

  // Return pointer, one-hot, and cancelled slots
  logic [7:0] allocated;
  logic [7:0] allocated_next;
  logic [7:0] cancelled;
  logic [7:0] cancelled_next;

  assign allocated_next = allocated + 8'(dispatch ? dispatch_nslot : 6'd0) - 8'(done_in);

  always_comb begin
    if (link_down) begin
      cancelled_next = allocated_next;
    end else if (done_in && cancelled != 8'd0) begin
      cancelled_next = cancelled - 8'd1;
    end else begin
      cancelled_next = cancelled;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      done_in <= 1'b0;
      return_slot <= 128'd1;
      allocated <= '0;
      cancelled <= '0;
    end else begin
      done_in <= rel_slot_done;
      if (done_in) begin
        return_slot <= {return_slot[126:0], return_slot[127]};
      end
      allocated <= allocated_next;
      cancelled <= cancelled_next;
    end
  end

  // Two slots at the return pointer, after the return in flight. The pointer is one-hot
  // so that these selects are AND-OR trees without a wide select fanout.
  logic [127:0] window_select [3];
  logic [2:0]   window_ready;
  logic [2:0]   window_error;
  logic [1:0]   slot_ready;
  logic [1:0]   slot_error;
  logic [1:0]   slot_cancelled;

  assign window_select[0] = return_slot;
  assign window_select[1] = {return_slot[126:0], return_slot[127]};
  assign window_select[2] = {return_slot[125:0], return_slot[127:126]};

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      window_error[k] = |(error & window_select[k]);
      window_ready[k] = |(complete & ~waiting & window_select[k]);
    end
    slot_ready = done_in ? window_ready[2:1] : window_ready[1:0];
    slot_error = done_in ? window_error[2:1] : window_error[1:0];
    slot_cancelled[0] = (cancelled_next >= 8'd1);
    slot_cancelled[1] = (cancelled_next >= 8'd2);
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      rel_slot_ready <= '0;
      rel_slot_error <= '0;
    end else begin
      rel_slot_ready <= slot_ready | slot_cancelled;
      rel_slot_error <= slot_error | (slot_cancelled & ~slot_ready);
    end
  end

  // Slot bounds
  always @(posedge clk_core) begin
    if (!core_reset) begin
      assert (allocated <= 8'd128);
      assert (!done_in || allocated != 8'd0);
    end
  end

endmodule
