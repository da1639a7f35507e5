// Register ring neighbours: the previous node sends, the next node receives
module npb_tb_ring (
  input  logic        clk_ring,
  input  logic        checking,
  input  logic        rst_ring_n,
  input  logic [63:0] seed,
  output logic        ring_in_valid,
  input  logic        ring_in_ready,
  output logic [49:0] ring_in_data,
  input  logic        ring_out_valid,
  output logic        ring_out_ready,
  input  logic [49:0] ring_out_data
);

  timeunit 1ns;
  timeprecision 1ps;

  import npb_ref_model::*;
  import npb_bench_pkg::*;

  random_source rng;
  bit presenting;
  logic [49:0] presented;
  bit hold_pending;
  logic [49:0] held_message;
  int reset_edges;

  initial begin
    rng = null;
    presenting = 0;
    presented = '0;
    hold_pending = 0;
    held_message = '0;
    reset_edges = 0;
    ring_in_valid = 0;
    ring_in_data = '0;
    ring_out_ready = 0;
  end

  // A served message comes back with done set, and a read with the register's value
  function automatic void receive(logic [49:0] message);
    logic [49:0] sent;
    logic [49:0] expected;
    int ticket;
    if (ring_in_flight.size() == 0) begin
      fail($sformatf("ring message %h left the node with none in flight", message));
      return;
    end
    sent = ring_in_flight.pop_front();
    ticket = ring_received;
    ring_received++;
    expected = sent;
    if (sent[47:40] == NODE_ID && !sent[49]) begin
      expected[49] = 1'b1;
      if (!sent[48]) begin
        expected[31:0] = message[31:0];
        ring_read_data[ticket] = message[31:0];
      end
    end
    if (message != expected) begin
      fail($sformatf("ring message %h came out as %h, expected %h", sent, message, expected));
    end
  endfunction

  always @(posedge clk_ring) begin
    if (rng == null) begin
      rng = new(seed ^ 64'h0000_0417);
    end
    reset_edges = rst_ring_n ? 0 : reset_edges + 1;
    if (!checking) begin
      ring_in_valid <= 0;
      ring_out_ready <= 0;
      hold_pending = 0;
    end else begin
      // No transfer while the ring transport is in reset
      if (reset_edges > 4 && (ring_in_ready || ring_out_valid)) begin
        fail("ring_in_ready or ring_out_valid high during rst_ring_n");
      end

      if (presenting && ring_in_ready) begin
        ring_in_flight.push_back(presented);
        ring_accept_ns = $realtime;
        presenting = 0;
      end
      if (!presenting && ring_to_send.size() > 0) begin
        presented = ring_to_send.pop_front();
        presenting = 1;
      end
      ring_in_valid <= presenting;
      ring_in_data <= presenting ? presented : 50'(rng.next());

      if (hold_pending && rst_ring_n && (!ring_out_valid || ring_out_data != held_message)) begin
        fail("ring output message dropped or changed before it was taken");
      end
      hold_pending = 0;
      if (ring_out_valid && ring_out_ready) begin
        receive(ring_out_data);
      end else if (ring_out_valid) begin
        hold_pending = 1;
        held_message = ring_out_data;
      end
      ring_out_ready <= rng.chance(75);
    end
  end

endmodule
