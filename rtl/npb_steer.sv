// Steering arbiter. Beside each port's credit, tag and slot counters we keep the
// headroom left after the held command's needs, so S1 works out every port's
// eligibility and score from registers. S2 takes the highest score (round robin on
// ties), reserves the command on that port, assigns its sequence number and loads
// the dispatch registers. S1 runs every cycle and its result is dropped after a
// dispatch, so the S1 after a reservation always sees the new counters.
module npb_steer
  import npb_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   core_rst,
  input  logic                   scan_en,

  // Holding register
  input  logic                   hold_valid,
  input  logic [CMD_WIDTH-1:0]   hold_command,
  input  logic [3:0]             hold_nreq,
  input  logic [5:0]             hold_nslot,
  input  logic                   hold_load,
  input  logic [3:0]             head_nreq,
  input  logic [5:0]             head_nslot,
  output logic                   dispatch,

  // Port configuration
  input  logic [PORTS-1:0]       port_enable,
  input  logic [PORTS-1:0][7:0]  port_quota,
  input  logic [PORTS-1:0][7:0]  port_nph,

  // Headroom returns
  input  logic [PORTS-1:0]       hr_link_up,
  input  logic [PORTS-1:0][3:0]  hr_credit,
  input  logic [PORTS-1:0]       hr_tag_free,
  input  logic [PORTS-1:0]       slot_free,
  input  logic [PORTS-1:0]       cmd_free,

  // Dispatch registers
  output logic [PORTS-1:0]       st_valid,
  output logic [63:0]            st_offset,
  output logic [11:0]            st_len_m1,
  output logic [5:0]             st_stream,
  output logic [7:0]             st_user,
  output logic [7:0]             st_seq,
  output logic [2:0]             st_tc,
  output logic                   st_ro,
  output logic                   st_ido,
  output logic                   st_ns,
  output logic [3:0]             st_nreq,
  output logic [5:0]             st_nslot,
  output logic [3:0]             st_credits
);

  localparam int QUEUE_COUNT_WIDTH = $clog2(REQ_QUEUE_DEPTH + 1);
  localparam int KEY_WIDTH = 19;
  localparam int STREAMS = 64;

  logic [5:0]                  hold_stream;
  logic [3:0]                  next_nreq;
  logic [5:0]                  next_nslot;
  logic [PORTS-1:0][3:0]       credit_need_next;
  logic [PORTS-1:0][3:0]       credit_need;
  logic [PORTS-1:0][KEY_WIDTH-1:0] key;
  logic [PORTS-1:0]            wins;
  logic [1:0]                  rr_pointer;
  logic [1:0]                  winner_index;
  logic [3:0]                  winner_credits;
  logic                        s2_valid;
  logic [STREAMS-1:0][7:0]     stream_seq;
  logic [7:0]                  s1_seq;
  logic                        st_clk;

  assign hold_stream = hold_command[81:76];

  // Needs of the command the holding register will hold after this edge
  assign next_nreq = hold_load ? head_nreq : hold_nreq;
  assign next_nslot = hold_load ? head_nslot : hold_nslot;

  // Credits reserved per port
  // min(n_req, nph), or none when nph is 0 (unlimited).
  for (genvar k = 0; k < PORTS; k++) begin : g_need
    always_comb begin
      if (port_nph[k] == 8'd0) begin
        credit_need_next[k] = 4'd0;
      end else if (port_nph[k] < {4'd0, next_nreq}) begin
        credit_need_next[k] = port_nph[k][3:0];
      end else begin
        credit_need_next[k] = next_nreq;
      end
    end

    always_ff @(posedge clk_core) begin
      credit_need[k] <= credit_need_next[k];
    end
  end

  // Per-port counters, headroom, S1 and counter update
  for (genvar k = 0; k < PORTS; k++) begin : g_port
    logic [7:0]                   credits;
    logic [8:0]                   tags;
    logic [7:0]                   slots;
    logic [QUEUE_COUNT_WIDTH-1:0] queue;
    logic [3:0]                   credit_return;
    logic                         tag_return;
    logic [8:0]                   credit_keep_sum;
    logic [9:0]                   tag_keep_sum;
    logic [8:0]                   slot_keep_sum;
    logic [7:0]                   credit_keep;
    logic [8:0]                   tag_keep;
    logic [7:0]                   slot_keep;
    logic [8:0]                   credit_left;
    logic [9:0]                   tag_left;
    logic [8:0]                   slot_left;
    logic [9:0]                   credit_win_sum;
    logic [10:0]                  tag_win_sum;
    logic [9:0]                   slot_win_sum;
    logic                         credit_below_tag;
    logic                         credit_below_slot;
    logic                         tag_below_slot;
    logic                         credit_smallest;
    logic                         tag_smallest;
    logic                         select_credit;
    logic                         select_tag;
    logic                         select_slot;
    logic [7:0]                   headroom;
    logic [15:0]                  score;
    logic [1:0]                   rank;
    logic                         eligible;

    // Returns count only while the link is up
    assign credit_return = hr_link_up[k] ? hr_credit[k] : 4'd0;
    assign tag_return = hr_link_up[k] & hr_tag_free[k];

    // Counters after this edge's returns, without a reservation
    // While the link is down the port has no credits and all its tags, whatever the
    // partition sends, and the controller returns the allowance once it is up.
    assign credit_keep_sum = {1'b0, credits} + {5'd0, credit_return};
    assign tag_keep_sum = {1'b0, tags} + {9'd0, tag_return};
    assign slot_keep_sum = {1'b0, slots} + {8'd0, slot_free[k]};
    assign credit_keep = hr_link_up[k] ? credit_keep_sum[7:0] : 8'd0;
    assign tag_keep = hr_link_up[k] ? tag_keep_sum[8:0] : 9'(TAGS);
    assign slot_keep = slot_keep_sum[7:0];

    // Headroom left after the held command's needs
    // Kept in registers beside the counters, so that S1 starts from them. A
    // reservation empties the holding register, so the headroom is only wrong in
    // cycles in which no S1 result is used.
    always_ff @(posedge clk_core) begin
      credit_left <= {1'b0, credit_keep} - {5'd0, credit_need_next[k]};
      tag_left <= {1'b0, tag_keep} - {6'd0, next_nreq};
      slot_left <= {1'b0, slot_keep} - {3'd0, next_nslot};
    end

    // Smallest of the three headrooms, also chosen a cycle ahead
    // Compared as sums, so that the comparisons do not wait for the subtractions.
    assign credit_below_tag = ({2'd0, credit_keep} + {6'd0, next_nreq}) < ({1'b0, tag_keep} + {6'd0, credit_need_next[k]});
    assign credit_below_slot = ({2'd0, credit_keep} + {3'd0, next_nslot, 1'b0}) < ({1'b0, slot_keep, 1'b0} + {6'd0, credit_need_next[k]});
    assign tag_below_slot = ({1'b0, tag_keep} + {3'd0, next_nslot, 1'b0}) < ({1'b0, slot_keep, 1'b0} + {6'd0, next_nreq});
    assign credit_smallest = (port_nph[k] != 8'd0) & credit_below_tag & credit_below_slot;
    assign tag_smallest = ~credit_smallest & tag_below_slot;

    always_ff @(posedge clk_core) begin
      select_credit <= credit_smallest;
      select_tag <= tag_smallest;
      select_slot <= ~credit_smallest & ~tag_smallest;
    end

    // S1: smallest headroom
    // Each headroom fits in 8 bits: a command needs at least one tag and one slot,
    // so neither 256 - n_req nor 2 * (128 - n_slot) exceeds 255.
    assign headroom = ({8{select_credit}} & credit_left[7:0])
                    | ({8{select_tag}} & tag_left[7:0])
                    | ({8{select_slot}} & {slot_left[6:0], 1'b0});

    // S1: score, eligibility and tie rank
    assign score = {8'd0, port_quota[k]} * {8'd0, headroom};
    assign eligible = hold_valid
                    & port_enable[k]
                    & (port_quota[k] != 8'd0)
                    & hr_link_up[k]
                    & (queue < QUEUE_COUNT_WIDTH'(REQ_QUEUE_DEPTH))
                    & ~credit_left[8]
                    & ~tag_left[9]
                    & ~slot_left[8];
    assign rank = rr_pointer + 2'(3 - k);

    always_ff @(posedge clk_core) begin
      key[k] <= {eligible, score, rank};
    end

    // S2 update
    // The chosen port's counters become its headroom plus this edge's returns.
    assign credit_win_sum = {credit_left[8], credit_left} + {6'd0, credit_return};
    assign tag_win_sum = {tag_left[9], tag_left} + {10'd0, tag_return};
    assign slot_win_sum = {slot_left[8], slot_left} + {9'd0, slot_free[k]};

    always_ff @(posedge clk_core) begin
      if (core_rst) begin
        credits <= 8'd0;
        tags <= 9'(TAGS);
        slots <= 8'(SLOTS);
        queue <= '0;
      end else begin
        if (wins[k] && hr_link_up[k]) begin
          credits <= credit_win_sum[7:0];
          tags <= tag_win_sum[8:0];
        end else begin
          credits <= credit_keep;
          tags <= tag_keep;
        end
        if (wins[k]) begin
          slots <= slot_win_sum[7:0];
        end else begin
          slots <= slot_keep;
        end
        queue <= queue + QUEUE_COUNT_WIDTH'(wins[k]) - QUEUE_COUNT_WIDTH'(cmd_free[k]);
      end
    end

    // Counter checks
    // A headroom register that disagrees with its counter at a reservation would mean
    // that the choice used counters from before an earlier reservation.
    always_ff @(posedge clk_core) begin
      if (!core_rst) begin
        assert (tags <= 9'(TAGS))
          else $error("port %0d tag count above %0d", k, TAGS);
        assert (slots <= 8'(SLOTS))
          else $error("port %0d slot count above %0d", k, SLOTS);
        assert (queue <= QUEUE_COUNT_WIDTH'(REQ_QUEUE_DEPTH))
          else $error("port %0d queue count above depth", k);
        assert (!(hr_link_up[k] && credit_keep_sum[8]))
          else $error("port %0d credit count overflow", k);
        assert (!(hr_link_up[k] && tag_keep_sum[9]))
          else $error("port %0d tag count overflow", k);
        assert (!slot_keep_sum[8])
          else $error("port %0d slot count overflow", k);
        assert (!(cmd_free[k] && queue == '0 && !wins[k]))
          else $error("port %0d queue count underflow", k);
        if (wins[k]) begin
          assert (credit_win_sum[9:8] == 2'd0 && tag_win_sum[10:9] == 2'd0 && slot_win_sum[9:8] == 2'd0)
            else $error("port %0d counter out of range after a reservation", k);
          assert (!hr_link_up[k] || ({1'b0, credits} - {5'd0, credit_need[k]} == credit_left && {1'b0, tags} - {6'd0, hold_nreq} == tag_left))
            else $error("port %0d credit or tag headroom out of step with its counter", k);
          assert ({1'b0, slots} - {3'd0, hold_nslot} == slot_left)
            else $error("port %0d slot headroom out of step with its counter", k);
        end
      end
    end
  end

  // S2: pick
  // The rank makes every key distinct, so exactly one eligible port wins.
  for (genvar k = 0; k < PORTS; k++) begin : g_pick
    logic [PORTS-1:0] above;

    for (genvar j = 0; j < PORTS; j++) begin : g_other
      if (j == k) begin : g_self
        assign above[j] = 1'b1;
      end else begin : g_compare
        assign above[j] = key[k] > key[j];
      end
    end

    assign wins[k] = s2_valid & hold_valid & key[k][KEY_WIDTH-1] & (&above);
  end

  assign dispatch = |wins;

  always_comb begin
    winner_index = 2'd0;
    winner_credits = 4'd0;
    for (int k = 0; k < PORTS; k++) begin
      if (wins[k]) begin
        winner_index = 2'(k);
        winner_credits = credit_need[k];
      end
    end
  end

  // S1 to S2 hand-over
  // The S1 that ran beside a dispatch saw the counters before the reservation, so
  // its result is dropped.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= hold_valid & ~dispatch;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      rr_pointer <= 2'd0;
    end else if (dispatch) begin
      rr_pointer <= winner_index + 2'd1;
    end
  end

  // Sequence numbers per stream
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic       seq_clk;
    logic [7:0] value;

    npb_clk_gate u_gate (
      .clk         (clk_core),
      .enable      (core_rst | (dispatch & (hold_stream == 6'(s)))),
      .test_enable (scan_en),
      .gclk        (seq_clk)
    );

    always_ff @(posedge seq_clk) begin
      if (core_rst) begin
        value <= 8'd0;
      end else begin
        value <= s1_seq + 8'd1;
      end
    end

    assign stream_seq[s] = value;
  end

  always_ff @(posedge clk_core) begin
    s1_seq <= stream_seq[hold_stream];
  end

  // Dispatch registers
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      st_valid <= '0;
    end else begin
      st_valid <= wins;
    end
  end

  npb_clk_gate u_st_gate (
    .clk         (clk_core),
    .enable      (dispatch),
    .test_enable (scan_en),
    .gclk        (st_clk)
  );

  always_ff @(posedge st_clk) begin
    st_offset <= hold_command[63:0];
    st_len_m1 <= hold_command[75:64];
    st_stream <= hold_command[81:76];
    st_tc <= hold_command[84:82];
    st_ro <= hold_command[85];
    st_ido <= hold_command[86];
    st_ns <= hold_command[87];
    st_user <= hold_command[95:88];
    st_seq <= s1_seq;
    st_nreq <= hold_nreq;
    st_nslot <= hold_nslot;
    st_credits <= winner_credits;
  end

  // Pick-and-reserve checks
  // A dispatch closes in the cycle after its S1, and the counters checked above
  // show that no reservation came between the two.
  always_ff @(posedge clk_core) begin
    if (!core_rst) begin
      assert ((wins & (wins - 4'd1)) == 4'd0)
        else $error("more than one port picked");
      assert (!(dispatch && !s2_valid))
        else $error("dispatch without a fresh S1");
    end
  end

endmodule
