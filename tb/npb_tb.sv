// Top-level testbench of npb_top
module npb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import npb_ref_model::*;
  import npb_bench_pkg::*;

  // Limits
  localparam int CYCLE_LIMIT = 150000;
  localparam int STALL_LIMIT = 20000;
  localparam real WORKLOAD_FLOOR_PCT = 95.0;
  localparam real SINGLE_STREAM_FLOOR_PCT = 45.0;
  localparam int CREDIT_DECISION_LIMIT = 8;

  // rst_core_n at the ports, in clk_core edges counted from the first that samples the pin low.
  // cmd_ready and every lcK_active are down by edge 8 and the core logic is cleared at edge 13,
  // where ret_valid falls. After a one-cycle pulse cmd_ready rises at edge 33 at the earliest.
  localparam int CORE_PORTS_DOWN_EDGE = 8;
  localparam int CORE_CLEAR_EDGE = 13;
  localparam int CORE_READY_RISE_EDGE = 32;

  // Steering decision to request header at an idle port, in clk_core cycles. The value is measured
  // on the design and stated in the specification; the credit run takes it off its measured latency.
  localparam int DISPATCH_LATENCY = 10;

  // Clocks and dividers
  logic clk_core;
  logic clk_ring;
  real period_ns;
  logic lnk_count;
  logic [1:0] req_count;
  logic lnk_edge;
  logic req_edge;

  // Block ports as the models drive and see them
  logic div_sync;
  logic req_phase;
  logic rst_core_n;
  logic rst_req_n;
  logic rst_ring_n;
  logic [3:0] rst_lnk_n;
  logic test_mode;
  logic scan_en;
  logic [11:0] scan_in;
  logic cmd_valid;
  logic cmd_ready;
  logic [95:0] cmd_data;
  logic ret_valid;
  logic ret_ready;
  logic [511:0] ret_data;
  logic [5:0] ret_stream;
  logic [7:0] ret_user;
  logic ret_first;
  logic ret_last;
  logic [5:0] ret_start;
  logic [5:0] ret_end;
  logic ret_error;
  logic lc_req_valid [4];
  logic lc_req_ready [4];
  logic [127:0] lc_req_hdr [4];
  logic lc_cpl_valid [4];
  logic lc_cpl_sop [4];
  logic lc_cpl_eop [4];
  logic [95:0] lc_cpl_hdr [4];
  logic [255:0] lc_cpl_data [4];
  logic [3:0] lc_cred [4];
  logic lc_pw_arrive [4];
  logic [15:0] lc_pw_rid [4];
  logic lc_pw_commit [4];
  logic lc_active [4];
  logic lc_phase [4];
  logic ring_in_valid;
  logic ring_in_ready;
  logic [49:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_ready;
  logic [49:0] ring_out_data;

  // Block pins, behind the relay
  logic pin_div_sync;
  logic pin_req_phase;
  logic pin_rst_core_n;
  logic pin_rst_req_n;
  logic pin_rst_ring_n;
  logic [3:0] pin_rst_lnk_n;
  logic pin_test_mode;
  logic pin_scan_en;
  logic [11:0] pin_scan_in;
  logic [11:0] pin_scan_out;
  logic pin_cmd_valid;
  logic pin_cmd_ready;
  logic [95:0] pin_cmd_data;
  logic pin_ret_valid;
  logic pin_ret_ready;
  logic [511:0] pin_ret_data;
  logic [5:0] pin_ret_stream;
  logic [7:0] pin_ret_user;
  logic pin_ret_first;
  logic pin_ret_last;
  logic [5:0] pin_ret_start;
  logic [5:0] pin_ret_end;
  logic pin_ret_error;
  logic pin_lc_req_valid [4];
  logic pin_lc_req_ready [4];
  logic [127:0] pin_lc_req_hdr [4];
  logic pin_lc_cpl_valid [4];
  logic pin_lc_cpl_sop [4];
  logic pin_lc_cpl_eop [4];
  logic [95:0] pin_lc_cpl_hdr [4];
  logic [255:0] pin_lc_cpl_data [4];
  logic [3:0] pin_lc_cred [4];
  logic pin_lc_pw_arrive [4];
  logic [15:0] pin_lc_pw_rid [4];
  logic pin_lc_pw_commit [4];
  logic pin_lc_active [4];
  logic pin_lc_phase [4];
  logic pin_ring_in_valid;
  logic pin_ring_in_ready;
  logic [49:0] pin_ring_in_data;
  logic pin_ring_out_valid;
  logic pin_ring_out_ready;
  logic [49:0] pin_ring_out_data;

  // Bench state
  logic [63:0] seed;
  string test;
  logic checking = 0;
  bit powered = 0;
  bit run_done = 0;
  random_source rng;
  int core_reset_start;
  int core_reset_end;
  int req_reset_start;
  int lnk_reset_start [4];
  bit core_watch;
  bit req_watch;
  bit ready_low_seen;
  logic hold_exempt;
  logic [2:0] req_reset_history;
  logic [2:0] ring_reset_history;

  npb_top dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .div_sync(pin_div_sync),
    .req_phase(pin_req_phase),
    .rst_core_n(pin_rst_core_n),
    .rst_req_n(pin_rst_req_n),
    .rst_ring_n(pin_rst_ring_n),
    .rst_lnk_n(pin_rst_lnk_n),
    .test_mode(pin_test_mode),
    .scan_en(pin_scan_en),
    .scan_in(pin_scan_in),
    .scan_out(pin_scan_out),
    .cmd_valid(pin_cmd_valid),
    .cmd_ready(pin_cmd_ready),
    .cmd_data(pin_cmd_data),
    .ret_valid(pin_ret_valid),
    .ret_ready(pin_ret_ready),
    .ret_data(pin_ret_data),
    .ret_stream(pin_ret_stream),
    .ret_user(pin_ret_user),
    .ret_first(pin_ret_first),
    .ret_last(pin_ret_last),
    .ret_start(pin_ret_start),
    .ret_end(pin_ret_end),
    .ret_error(pin_ret_error),
    .lc0_req_valid(pin_lc_req_valid[0]),
    .lc0_req_ready(pin_lc_req_ready[0]),
    .lc0_req_hdr(pin_lc_req_hdr[0]),
    .lc0_cpl_valid(pin_lc_cpl_valid[0]),
    .lc0_cpl_sop(pin_lc_cpl_sop[0]),
    .lc0_cpl_eop(pin_lc_cpl_eop[0]),
    .lc0_cpl_hdr(pin_lc_cpl_hdr[0]),
    .lc0_cpl_data(pin_lc_cpl_data[0]),
    .lc0_cred(pin_lc_cred[0]),
    .lc0_pw_arrive(pin_lc_pw_arrive[0]),
    .lc0_pw_rid(pin_lc_pw_rid[0]),
    .lc0_pw_commit(pin_lc_pw_commit[0]),
    .lc0_active(pin_lc_active[0]),
    .lc0_phase(pin_lc_phase[0]),
    .lc1_req_valid(pin_lc_req_valid[1]),
    .lc1_req_ready(pin_lc_req_ready[1]),
    .lc1_req_hdr(pin_lc_req_hdr[1]),
    .lc1_cpl_valid(pin_lc_cpl_valid[1]),
    .lc1_cpl_sop(pin_lc_cpl_sop[1]),
    .lc1_cpl_eop(pin_lc_cpl_eop[1]),
    .lc1_cpl_hdr(pin_lc_cpl_hdr[1]),
    .lc1_cpl_data(pin_lc_cpl_data[1]),
    .lc1_cred(pin_lc_cred[1]),
    .lc1_pw_arrive(pin_lc_pw_arrive[1]),
    .lc1_pw_rid(pin_lc_pw_rid[1]),
    .lc1_pw_commit(pin_lc_pw_commit[1]),
    .lc1_active(pin_lc_active[1]),
    .lc1_phase(pin_lc_phase[1]),
    .lc2_req_valid(pin_lc_req_valid[2]),
    .lc2_req_ready(pin_lc_req_ready[2]),
    .lc2_req_hdr(pin_lc_req_hdr[2]),
    .lc2_cpl_valid(pin_lc_cpl_valid[2]),
    .lc2_cpl_sop(pin_lc_cpl_sop[2]),
    .lc2_cpl_eop(pin_lc_cpl_eop[2]),
    .lc2_cpl_hdr(pin_lc_cpl_hdr[2]),
    .lc2_cpl_data(pin_lc_cpl_data[2]),
    .lc2_cred(pin_lc_cred[2]),
    .lc2_pw_arrive(pin_lc_pw_arrive[2]),
    .lc2_pw_rid(pin_lc_pw_rid[2]),
    .lc2_pw_commit(pin_lc_pw_commit[2]),
    .lc2_active(pin_lc_active[2]),
    .lc2_phase(pin_lc_phase[2]),
    .lc3_req_valid(pin_lc_req_valid[3]),
    .lc3_req_ready(pin_lc_req_ready[3]),
    .lc3_req_hdr(pin_lc_req_hdr[3]),
    .lc3_cpl_valid(pin_lc_cpl_valid[3]),
    .lc3_cpl_sop(pin_lc_cpl_sop[3]),
    .lc3_cpl_eop(pin_lc_cpl_eop[3]),
    .lc3_cpl_hdr(pin_lc_cpl_hdr[3]),
    .lc3_cpl_data(pin_lc_cpl_data[3]),
    .lc3_cred(pin_lc_cred[3]),
    .lc3_pw_arrive(pin_lc_pw_arrive[3]),
    .lc3_pw_rid(pin_lc_pw_rid[3]),
    .lc3_pw_commit(pin_lc_pw_commit[3]),
    .lc3_active(pin_lc_active[3]),
    .lc3_phase(pin_lc_phase[3]),
    .ring_in_valid(pin_ring_in_valid),
    .ring_in_ready(pin_ring_in_ready),
    .ring_in_data(pin_ring_in_data),
    .ring_out_valid(pin_ring_out_valid),
    .ring_out_ready(pin_ring_out_ready),
    .ring_out_data(pin_ring_out_data)
  );

  // Pin relay
  // The block's registers may sit behind clock gates, clock-tree buffers or other clock logic and
  // then fire some delta cycles after a rising edge. The models work at rising edges, so every
  // input pin changes and every output pin is sampled at the falling edge of its clock instead.
  initial begin
    pin_div_sync = 0;
    pin_rst_core_n = 0;
    pin_rst_req_n = 0;
    pin_rst_ring_n = 0;
    pin_rst_lnk_n = '0;
    pin_test_mode = 0;
    pin_scan_en = 0;
    pin_scan_in = '0;
    pin_cmd_valid = 0;
    pin_cmd_data = '0;
    pin_ret_ready = 0;
    for (int k = 0; k < 4; k++) begin
      pin_lc_req_ready[k] = 0;
      pin_lc_cpl_valid[k] = 0;
      pin_lc_cpl_sop[k] = 0;
      pin_lc_cpl_eop[k] = 0;
      pin_lc_cpl_hdr[k] = '0;
      pin_lc_cpl_data[k] = '0;
      pin_lc_cred[k] = '0;
      pin_lc_pw_arrive[k] = 0;
      pin_lc_pw_rid[k] = '0;
      pin_lc_pw_commit[k] = 0;
    end
    pin_ring_in_valid = 0;
    pin_ring_in_data = '0;
    pin_ring_out_ready = 0;
  end

  // Outputs are taken before the inputs move, all in one block
  always @(negedge clk_core) begin
    req_phase <= pin_req_phase;
    cmd_ready <= pin_cmd_ready;
    ret_valid <= pin_ret_valid;
    ret_data <= pin_ret_data;
    ret_stream <= pin_ret_stream;
    ret_user <= pin_ret_user;
    ret_first <= pin_ret_first;
    ret_last <= pin_ret_last;
    ret_start <= pin_ret_start;
    ret_end <= pin_ret_end;
    ret_error <= pin_ret_error;
    for (int k = 0; k < 4; k++) begin
      lc_req_valid[k] <= pin_lc_req_valid[k];
      lc_req_hdr[k] <= pin_lc_req_hdr[k];
      lc_active[k] <= pin_lc_active[k];
      lc_phase[k] <= pin_lc_phase[k];
    end

    pin_div_sync <= div_sync;
    pin_rst_core_n <= rst_core_n;
    pin_rst_req_n <= rst_req_n;
    pin_rst_lnk_n <= rst_lnk_n;
    pin_test_mode <= test_mode;
    pin_scan_en <= scan_en;
    pin_scan_in <= scan_in;
    pin_cmd_valid <= cmd_valid;
    pin_cmd_data <= cmd_data;
    pin_ret_ready <= ret_ready;
    for (int k = 0; k < 4; k++) begin
      pin_lc_req_ready[k] <= lc_req_ready[k];
      pin_lc_cpl_valid[k] <= lc_cpl_valid[k];
      pin_lc_cpl_sop[k] <= lc_cpl_sop[k];
      pin_lc_cpl_eop[k] <= lc_cpl_eop[k];
      pin_lc_cpl_hdr[k] <= lc_cpl_hdr[k];
      pin_lc_cpl_data[k] <= lc_cpl_data[k];
      pin_lc_cred[k] <= lc_cred[k];
      pin_lc_pw_arrive[k] <= lc_pw_arrive[k];
      pin_lc_pw_rid[k] <= lc_pw_rid[k];
      pin_lc_pw_commit[k] <= lc_pw_commit[k];
    end
  end

  always @(negedge clk_ring) begin
    ring_in_ready <= pin_ring_in_ready;
    ring_out_valid <= pin_ring_out_valid;
    ring_out_data <= pin_ring_out_data;

    pin_rst_ring_n <= rst_ring_n;
    pin_ring_in_valid <= ring_in_valid;
    pin_ring_in_data <= ring_in_data;
    pin_ring_out_ready <= ring_out_ready;
  end

  // Agents
  for (genvar k = 0; k < 4; k++) begin : g_link
    npb_tb_link #(
      .PORT(k)
    ) u_link (
      .clk_core(clk_core),
      .lnk_edge(lnk_edge),
      .checking(checking),
      .seed(seed),
      .req_valid(lc_req_valid[k]),
      .req_ready(lc_req_ready[k]),
      .req_hdr(lc_req_hdr[k]),
      .cpl_valid(lc_cpl_valid[k]),
      .cpl_sop(lc_cpl_sop[k]),
      .cpl_eop(lc_cpl_eop[k]),
      .cpl_hdr(lc_cpl_hdr[k]),
      .cpl_data(lc_cpl_data[k]),
      .cred(lc_cred[k]),
      .pw_arrive(lc_pw_arrive[k]),
      .pw_rid(lc_pw_rid[k]),
      .pw_commit(lc_pw_commit[k]),
      .active(lc_active[k]),
      .phase(lc_phase[k])
    );
  end

  npb_tb_command u_command (
    .clk_core(clk_core),
    .req_edge(req_edge),
    .checking(checking),
    .seed(seed),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .req_phase(req_phase)
  );

  npb_tb_return u_return (
    .clk_core(clk_core),
    .checking(checking),
    .hold_exempt(hold_exempt),
    .seed(seed),
    .ret_valid(ret_valid),
    .ret_ready(ret_ready),
    .ret_data(ret_data),
    .ret_stream(ret_stream),
    .ret_user(ret_user),
    .ret_first(ret_first),
    .ret_last(ret_last),
    .ret_start(ret_start),
    .ret_end(ret_end),
    .ret_error(ret_error)
  );

  npb_tb_ring u_ring (
    .clk_ring(clk_ring),
    .checking(checking),
    .rst_ring_n(rst_ring_n),
    .seed(seed),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data)
  );

  // clk_core at +period_ns, split into whole picoseconds
  initial begin
    real high;
    real low;
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low = period_ns - high;
    clk_core = 0;
    forever begin
      #(low);
      clk_core = 1;
      #(high);
      clk_core = 0;
    end
  end

  initial begin
    clk_ring = 0;
    #3.3;
    forever begin
      clk_ring = 1;
      #5.0;
      clk_ring = 0;
      #5.0;
    end
  end

  // Own dividers, aligned by div_sync as the block's are
  initial begin
    lnk_count = 0;
    req_count = 0;
  end

  always @(posedge clk_core) begin
    lnk_count <= pin_div_sync ? 1'b0 : lnk_count + 1'b1;
    req_count <= pin_div_sync ? 2'd0 : req_count + 2'd1;
  end

  assign lnk_edge = (lnk_count == 1'b1);
  assign req_edge = (req_count == 2'd3);

  // Cycle count, stable at rising edges
  initial begin
    cycle <= 0;
  end

  always @(negedge clk_core) begin
    cycle <= cycle + 1;
  end

  assign hold_exempt = !rst_core_n || (cycle - core_reset_end < 64);

  // No transfer while the logic behind a port is in reset
  always @(posedge clk_core) begin
    if (checking) begin
      if (!rst_core_n && cycle - core_reset_start >= 16) begin
        if (cmd_ready) begin
          fail("cmd_ready high during rst_core_n");
        end
        for (int k = 0; k < 4; k++) begin
          if (lc_active[k]) begin
            fail($sformatf("lc%0d_active high during rst_core_n", k));
          end
        end
        if (ret_valid && cycle - core_reset_start >= 24) begin
          fail("ret_valid high during rst_core_n");
        end
      end
      if (!rst_req_n && cycle - req_reset_start >= 20 && cmd_ready) begin
        fail("cmd_ready high during rst_req_n");
      end
      for (int k = 0; k < 4; k++) begin
        if (!rst_lnk_n[k] && cycle - lnk_reset_start[k] >= 16 && lc_active[k]) begin
          fail($sformatf("lc%0d_active high during rst_lnk_n[%0d]", k, k));
        end
      end

      // A short pulse must still take every port down. Each is judged from the edge by which the
      // reset has acted on it, since cmd_ready also falls for a full command queue.
      if (core_watch && cycle - core_reset_start >= CORE_PORTS_DOWN_EDGE) begin
        if (cmd_ready) begin
          fail($sformatf("cmd_ready high at edge %0d of rst_core_n", cycle - core_reset_start + 1));
        end
        for (int k = 0; k < 4; k++) begin
          if (lc_active[k]) begin
            fail($sformatf("lc%0d_active high at edge %0d of rst_core_n", k, cycle - core_reset_start + 1));
          end
        end
        if (ret_valid && cycle - core_reset_start >= CORE_CLEAR_EDGE) begin
          fail($sformatf("ret_valid high at edge %0d of rst_core_n", cycle - core_reset_start + 1));
        end
        if (cycle - core_reset_start >= CORE_READY_RISE_EDGE) begin
          core_watch = 0;
        end
      end
      if (req_watch) begin
        ready_low_seen |= !cmd_ready;
        if (cycle - req_reset_start >= 40) begin
          req_watch = 0;
          if (!ready_low_seen) begin
            fail("rst_req_n did not take cmd_ready low");
          end
        end
      end
    end
  end

  // Handshakes at the edge at which a reset synchronizer's third stage takes the command link or
  // the ring transport into reset. The histories hold the pin as sampled at the last three edges
  // of the domain's clock, and start out high so that they judge only edges seen while checking.
  always @(posedge clk_core) begin
    if (checking && req_edge) begin
      if (!req_reset_history[2] && cmd_ready) begin
        fail("cmd_ready high at a clk_req edge at which the command link is in reset");
      end
      req_reset_history = {req_reset_history[1:0], pin_rst_req_n};
    end
  end

  always @(posedge clk_ring) begin
    if (checking) begin
      if (!ring_reset_history[2] && ring_in_ready) begin
        fail("ring_in_ready high at a clk_ring edge at which the ring transport is in reset");
      end
      ring_reset_history = {ring_reset_history[1:0], pin_rst_ring_n};
    end
  end

  // Watchdog
  always @(posedge clk_core) begin
    if (cycle > CYCLE_LIMIT) begin
      report_outstanding();
      note($sformatf("ring: %0d posted, %0d returned, %0d in flight; %0d commands queued, cmd_valid %0d",
                     ring_posted, ring_received, ring_in_flight.size(), command_queue.size(), cmd_valid));
      fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
    end
    if (checking && firm_outstanding() > 0 && cycle - last_return_cycle > STALL_LIMIT) begin
      fail($sformatf("watchdog: no beat returned for %0d cycles with %0d commands outstanding", STALL_LIMIT,
                     firm_outstanding()));
    end
  end

  // Waiting
  task automatic cycles(int count);
    repeat (count) begin
      @(posedge clk_core);
    end
  endtask

  task automatic ring_cycles(int count);
    repeat (count) begin
      @(posedge clk_ring);
    end
  endtask

  task automatic wait_active(int port, logic level);
    int start;
    start = cycle;
    while (lc_active[port] !== level) begin
      @(posedge clk_core);
      if (cycle - start > 5000) begin
        fail($sformatf("lc%0d_active did not go to %0d", port, level));
      end
    end
  endtask

  // Register ring
  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    ring_to_send.push_back({1'b0, 1'b1, NODE_ID, address, data});
    ring_posted++;
  endtask

  task automatic ring_post(logic [49:0] message);
    ring_to_send.push_back(message);
    ring_posted++;
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] data);
    int ticket;
    ticket = ring_posted;
    ring_post({1'b0, 1'b0, NODE_ID, address, 32'(rng.next())});
    while (ring_received <= ticket) begin
      @(posedge clk_ring);
    end
    if (!ring_read_data.exists(ticket)) begin
      fail($sformatf("ring read of %02h was lost", address));
    end
    data = ring_read_data[ticket];
  endtask

  task automatic ring_expect(logic [7:0] address, logic [31:0] expected);
    logic [31:0] value;
    ring_read(address, value);
    if (value != expected) begin
      fail($sformatf("register %02h reads %08h, expected %08h", address, value, expected));
    end
  endtask

  task automatic ring_wait_idle();
    while (ring_received < ring_posted) begin
      @(posedge clk_ring);
    end
  endtask

  // Port configuration
  task automatic configure_port(int port, bit enable, int quota, int allowance, logic [63:0] bar,
                                logic [15:0] requester, logic [15:0] device);
    logic [7:0] base;
    base = 8'(16 * port);
    port_bar[port] = bar;
    requester_id[port] = requester;
    device_id[port] = device;
    port_ctrl[port] = {8'd0, 8'(allowance), 8'(quota), 7'd0, enable};
    ring_write(base + REG_BAR_LO, bar[31:0]);
    ring_write(base + REG_BAR_HI, bar[63:32]);
    ring_write(base + REG_IDS, {device, requester});
    ring_write(base + REG_PORT_CTRL, port_ctrl[port]);
  endtask

  task automatic set_port_enable(int port, bit enable);
    port_ctrl[port][0] = enable;
    ring_write(8'(16 * port) + REG_PORT_CTRL, port_ctrl[port]);
  endtask

  // Every port enabled or disabled, until every lcK_active follows
  task automatic set_all_enables(bit enable);
    for (int k = 0; k < 4; k++) begin
      set_port_enable(k, enable);
    end
    ring_wait_idle();
    for (int k = 0; k < 4; k++) begin
      wait_active(k, enable);
    end
  endtask

  // BAR_HI is zero in half of the windows and random in the rest, on every port
  function automatic logic [63:0] random_bar();
    logic [63:0] bar;
    bar = rng.next();
    bar[11:0] = 12'd0;
    if (rng.chance(50)) begin
      bar[63:32] = 32'd0;
    end
    return bar;
  endfunction

  // Every port enabled with the given allowance; quota 0 asks for a random weight
  task automatic configure_all(int allowance, int quota);
    for (int k = 0; k < 4; k++) begin
      configure_port(k, 1, (quota == 0) ? rng.range(1, 255) : quota, allowance, random_bar(),
                     16'(rng.next()), 16'(rng.next()));
    end
    ring_wait_idle();
    for (int k = 0; k < 4; k++) begin
      wait_active(k, 1);
    end
  endtask

  // Turn ports off and on again, so that a new allowance is sampled
  task automatic reconfigure_all(int allowance, int quota);
    set_all_enables(0);
    configure_all(allowance, quota);
  endtask

  // One port enabled with the given allowance, the others off
  task automatic use_single_port(int port, int allowance);
    set_all_enables(0);
    configure_port(port, 1, 128, allowance, random_bar(), 16'(rng.next()), 16'(rng.next()));
    ring_wait_idle();
    wait_active(port, 1);
  endtask

  // Commands
  function automatic command_t make_command(logic [63:0] offset, int length, int stream);
    command_t command;
    command = '0;
    command.offset = offset;
    command.len_m1 = 12'(length - 1);
    command.stream = 6'(stream);
    command.tc = 3'(rng.next());
    command.ns = rng.chance(50);
    return command;
  endfunction

  function automatic logic [63:0] random_offset();
    logic [63:0] offset;
    offset = rng.next();
    offset[63:36] = '0;
    return offset;
  endfunction

  function automatic command_t random_command(int max_length, int streams, int attribute_percent);
    command_t command;
    int length;
    length = rng.chance(20) ? rng.range(1, 64) : rng.range(1, max_length);
    command = make_command(random_offset(), length, rng.below(streams));
    command.ro = rng.chance(attribute_percent);
    command.ido = rng.chance(attribute_percent);
    return command;
  endfunction

  function automatic command_t aligned_command(int stream);
    logic [63:0] offset;
    offset = random_offset();
    offset[11:0] = 12'd0;
    return make_command(offset, 4096, stream);
  endfunction

  function automatic command_t unaligned_command(int stream);
    logic [63:0] offset;
    offset = random_offset();
    if (offset[8:0] == 9'd0) begin
      offset[8:0] = 9'h0FC;
    end
    return make_command(offset, 4096, stream);
  endfunction

  function automatic command_t one_request_command(int stream);
    logic [63:0] offset;
    int room;
    offset = random_offset();
    room = 512 - int'(offset[8:0]);
    return make_command(offset, rng.range(1, (room < 256) ? room : 256), stream);
  endfunction

  task automatic send(command_t command);
    command_queue.push_back(command);
  endtask

  task automatic send_random(int count, int max_length, int streams, int attribute_percent);
    repeat (count) begin
      send(random_command(max_length, streams, attribute_percent));
    end
  endtask

  // Until every queued command has been taken
  task automatic wait_sent();
    while (command_queue.size() > 0 || cmd_valid) begin
      @(posedge clk_core);
    end
  endtask

  function automatic command_record newest_command(int stream);
    int size;
    size = stream_queue[stream].size();
    return (size > 0) ? stream_queue[stream][size - 1] : null;
  endfunction

  // Until a command's first request has completed
  task automatic wait_first_request(command_record record, int limit, string what);
    int start;
    start = cycle;
    while (!record.request_done[0]) begin
      @(posedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("%s: the read was not completed", what));
      end
    end
  endtask

  // Every command returned; commands that a reset may have lost and no port saw are dropped after a quiet spell
  task automatic wait_done(int limit);
    int start;
    start = cycle;
    forever begin
      @(posedge clk_core);
      if (command_queue.size() == 0 && !cmd_valid) begin
        if (commands_outstanding() == 0) begin
          break;
        end
        if (firm_outstanding() == 0 && cycle - last_return_cycle > 1000 && cycle - start > 1000) begin
          drop_lost_commands();
          break;
        end
      end
      if (cycle - start > limit) begin
        report_outstanding();
        fail($sformatf("%0d commands not returned after %0d cycles", commands_outstanding(), limit));
      end
    end
  endtask

  // Resets
  task automatic core_reset(int length);
    @(posedge clk_core);
    rst_core_n <= 0;
    core_reset_start = cycle + 1;
    core_reset_pending = 1;
    core_clear_cycle = core_reset_start + CORE_CLEAR_EDGE - 1;
    core_watch = 1;
    reset_registers();

    // Every link takes a completion and a posted write in its first cycle back
    for (int k = 0; k < 4; k++) begin
      no_requests[k] = 0;
      first_cycle_extras[k] = 1;
    end
    cycles(length);
    rst_core_n <= 1;
    core_reset_end = cycle + 1;
    note($sformatf("rst_core_n low for %0d cycles", length));
  endtask

  task automatic req_reset(int length);
    while (!req_edge) begin
      @(posedge clk_core);
    end
    @(posedge clk_core);
    rst_req_n <= 0;
    req_reset_start = cycle + 1;
    req_watch = 1;
    ready_low_seen = 0;
    // Commands taken until rst_req_n has passed its three-stage synchronizer may be lost. The
    // pin falls half a cycle after this edge, so a command taken at req_reset_start + 12 or later
    // is more than three clk_req cycles behind it and must be served.
    mark_unclaimed_may_be_lost();
    lose_window_end = req_reset_start + 12;
    cycles(length);
    rst_req_n <= 1;
    note($sformatf("rst_req_n low for %0d cycles", length));
  endtask

  task automatic link_reset(int port, int length);
    @(posedge clk_core);
    rst_lnk_n[port] <= 0;
    lnk_reset_start[port] = cycle + 1;
    cycles(length);
    rst_lnk_n[port] <= 1;
    note($sformatf("rst_lnk_n[%0d] low for %0d cycles", port, length));
  endtask

  // Registers start at random values in gate-level runs, and the RTL's own assertions read them
  // through the reset synchronizers, which are random too until the reset pins have been sampled.
  // The assertions judge nothing until the resets have held for 25 cycles, as the bench's checks.
  task automatic power_up();
    $assertoff;
    rst_core_n = 0;
    rst_req_n = 0;
    rst_ring_n = 0;
    rst_lnk_n = '0;
    div_sync = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    checking = 0;
    core_reset_start = 0;
    core_reset_end = 0;
    req_reset_start = 0;
    for (int k = 0; k < 4; k++) begin
      lnk_reset_start[k] = 0;
    end
    core_watch = 0;
    req_watch = 0;
    req_reset_history = '1;
    ring_reset_history = '1;
    cycles(4);
    div_sync <= 1;
    cycles(1);
    div_sync <= 0;
    cycles(25);
    checking = 1;
    $asserton;
    cycles(75);
    rst_core_n <= 1;
    rst_req_n <= 1;
    rst_ring_n <= 1;
    rst_lnk_n <= '1;
    core_reset_end = cycle + 1;
  endtask

  // Completions held back until every port has taken all the commands that fit, so lost slots or tags show
  task automatic check_free_resources();
    command_record records[$];
    int start;
    int split;
    wait_done(20000);
    for (int k = 0; k < 4; k++) begin
      profile[k].completion_hold = 1;
    end
    for (int i = 0; i < 16; i++) begin
      send(aligned_command(i % 8));
    end
    wait_sent();
    for (int s = 0; s < 8; s++) begin
      foreach (stream_queue[s][i]) begin
        records.push_back(stream_queue[s][i]);
      end
    end
    start = cycle;
    forever begin
      cycles(16);
      split = 0;
      foreach (records[i]) begin
        split += records[i].requests_seen;
      end
      if (split == 16 * 8) begin
        break;
      end
      if (cycle - start > 4000) begin
        fail($sformatf("free resources: %0d of 128 requests sent for 16 commands that fit every port", split));
      end
    end
    for (int k = 0; k < 4; k++) begin
      profile[k].completion_hold = 0;
    end
    wait_done(20000);
    note("free resources: every port took four 4 KB commands");
  endtask

  // Credits held back: the enabled ports take exactly their allowances, so none was lost or made up
  task automatic check_allowances();
    int expected;
    int baseline;
    int taken;
    int start;
    wait_done(20000);
    cycles(200);
    expected = 0;
    baseline = 0;
    for (int k = 0; k < 4; k++) begin
      if (port_ctrl[k][0] && port_ctrl[k][15:8] != 8'd0) begin
        expected += port_allowance(k);
      end
      profile[k].credit_hold = 1;
      baseline += requests_taken[k];
    end
    for (int i = 0; i < expected + 8; i++) begin
      send(one_request_command(i % 8));
    end
    start = cycle;
    taken = 0;
    while (cycle - start < 600 || (taken < expected && cycle - start < 3000)) begin
      cycles(10);
      taken = requests_taken[0] + requests_taken[1] + requests_taken[2] + requests_taken[3] - baseline;
    end
    if (taken != expected) begin
      fail($sformatf("%0d requests taken with credits held, allowances add up to %0d", taken, expected));
    end
    for (int k = 0; k < 4; k++) begin
      profile[k].credit_hold = 0;
      credit_release_requests[k] = 256;
    end
    wait_done(20000);
    note($sformatf("credits held: the ports took their full allowances, %0d requests", expected));
  endtask

  // Steady-state rate over a window, with the command queue kept full
  task automatic measure_rate(int streams, int warm_up, int window, output real rate);
    int start;
    int first_beats;
    start = cycle;
    first_beats = 0;
    while (cycle < start + warm_up + window) begin
      while (command_queue.size() < 8) begin
        send(aligned_command(rng.below(streams)));
      end
      @(posedge clk_core);
      if (cycle == start + warm_up) begin
        first_beats = beats_returned;
      end
    end
    rate = 100.0 * real'(beats_returned - first_beats) / real'(window);
  endtask

  function automatic void set_profiles(int latency_min, int latency_max, int split, int ready_percent);
    for (int k = 0; k < 4; k++) begin
      profile[k].latency_min = latency_min;
      profile[k].latency_max = latency_max;
      profile[k].split = split;
      profile[k].ready_percent = ready_percent;
    end
  endfunction

  task automatic wait_posted_drained();
    int start;
    start = cycle;
    while (posted_pending[0] + posted_pending[1] + posted_pending[2] + posted_pending[3] > 0) begin
      @(posedge clk_core);
      if (cycle - start > 5000) begin
        fail("posted writes not committed");
      end
    end
  endtask

  task automatic check_counts(int port, int drops, int errors);
    logic [31:0] value;
    ring_read(8'(16 * port) + REG_COUNT, value);
    if (value != {16'(errors), 16'(drops)}) begin
      fail($sformatf("COUNT[%0d] reads DROP_COUNT %0d and ERR_COUNT %0d, expected %0d and %0d", port, value[15:0],
                     value[31:16], 16'(drops), 16'(errors)));
    end
  endtask

  // Runs

  task automatic run_workload();
    real rate;
    configure_all(32, 128);
    set_profiles(40, 80, SPLIT_128, 100);
    ret_ready_percent = 99;
    measure_rate(64, 2000, 6000, rate);
    $display("FIGURE return_rate_pct %0.1f", rate);
    $display("FIGURE steady_start_ns %0.1f", $realtime - 6000.0 * period_ns);
    $display("FIGURE steady_end_ns %0.1f", $realtime);
    if (rate < WORKLOAD_FLOOR_PCT) begin
      fail($sformatf("return rate %0.1f beats per 100 cycles with four links at full rate", rate));
    end
  endtask

  task automatic run_single_stream();
    real rate;
    configure_all(32, 128);
    set_profiles(40, 80, SPLIT_128, 100);
    ret_ready_percent = 95;
    measure_rate(1, 2000, 5000, rate);
    $display("FIGURE single_stream_rate_pct %0.1f", rate);
    if (rate < SINGLE_STREAM_FLOOR_PCT) begin
      fail($sformatf("single-stream rate %0.1f beats per 100 cycles, limit 50", rate));
    end
  endtask

  task automatic run_random();
    int allowances [5] = '{0, 4, 8, 16, 64};
    int held;
    for (int k = 0; k < 4; k++) begin
      configure_port(k, 1, rng.range(1, 255), allowances[rng.below(5)], random_bar(), 16'(rng.next()),
                     16'(rng.next()));
      profile[k].latency_min = rng.range(4, 60);
      profile[k].latency_max = profile[k].latency_min + rng.range(0, 200);
      profile[k].split = SPLIT_RANDOM;
      profile[k].reorder = 1;
      profile[k].gap_percent = rng.range(0, 30);
      profile[k].ready_percent = rng.range(40, 100);
      profile[k].credit_delay_min = rng.range(2, 20);
      profile[k].credit_delay_max = profile[k].credit_delay_min + rng.range(0, 100);
      profile[k].arrive_percent = 10;
      profile[k].commit_percent = 40;
      profile[k].commit_lag = rng.chance(50) ? rng.range(20, 160) : 0;
    end
    ring_wait_idle();
    for (int k = 0; k < 4; k++) begin
      wait_active(k, 1);
    end
    for (int k = 0; k < 4; k++) begin
      profile[k].error_percent = 6;
    end
    ret_ready_percent = 50;
    command_gap_percent = 30;

    // Returns stopped and one port's commits held now and then, so that requests end in error
    // and normally while many slots are complete and waiting
    repeat (8) begin
      send_random(30, 4096, 16, 20);
      cycles(rng.range(300, 900));
      held = rng.below(4);
      ret_ready_percent = 0;
      profile[held].commit_hold = 1;
      cycles(rng.range(200, 600));
      ret_ready_percent = 50;
      profile[held].commit_hold = 0;
    end
    wait_done(100000);
  endtask

  task automatic run_ordering();
    command_t command;
    int start;

    // Posted-write counts start from zero, so the held rounds' stamps stay below 16
    for (int k = 0; k < 4; k++) begin
      profile[k].arrive_percent = 0;
    end
    configure_all(0, 128);
    hold_every_slot(3);
    lag_every_slot(576);

    set_profiles(40, 120, SPLIT_RANDOM, 100);
    for (int k = 0; k < 4; k++) begin
      profile[k].arrive_percent = 20;
      profile[k].commit_percent = 8;
      profile[k].device_write_percent = 40;
    end
    ret_ready_percent = 80;

    // Mixed attributes, commits lagging
    send_random(60, 1024, 8, 35);
    wait_done(40000);

    // Commits stop while only other requesters' writes arrive: RO and IDO reads go on. In the
    // cycles without an arrival lcK_pw_rid shows DEV_ID[K], which must not count as a write of
    // the device.
    for (int k = 0; k < 4; k++) begin
      profile[k].arrive_percent = 0;
      profile[k].commit_percent = 100;
    end
    wait_posted_drained();
    for (int k = 0; k < 4; k++) begin
      profile[k].commit_hold = 1;
      profile[k].device_write_percent = 0;
      profile[k].idle_rid_device = 1;
      profile[k].arrive_percent = 20;
    end
    cycles(100);
    for (int i = 0; i < 12; i++) begin
      command = random_command(1024, 1, 0);
      command.stream = 6'd1;
      command.ro = (i % 2 == 0);
      command.ido = (i % 2 == 1);
      send(command);
    end
    for (int i = 0; i < 6; i++) begin
      command = random_command(1024, 1, 0);
      command.stream = 6'd2;
      send(command);
    end
    start = cycle;
    while (command_queue.size() > 0 || cmd_valid || stream_queue[1].size() > 0) begin
      @(posedge clk_core);
      if (cycle - start > 8000) begin
        fail("RO and IDO reads held behind uncommitted posted writes of other requesters");
      end
    end
    if (stream_queue[2].size() != 6) begin
      fail("a read returned ahead of uncommitted posted writes");
    end
    for (int k = 0; k < 4; k++) begin
      profile[k].commit_hold = 0;
      profile[k].idle_rid_device = 0;
      profile[k].commit_percent = 30;
    end
    wait_done(40000);

    // IDO behind an uncommitted write of the port's own device
    for (int k = 0; k < 4; k++) begin
      profile[k].arrive_percent = 0;
      profile[k].commit_percent = 100;
    end
    wait_posted_drained();
    for (int k = 0; k < 4; k++) begin
      profile[k].commit_hold = 1;
      profile[k].device_write_percent = 100;
      profile[k].arrive_percent = 20;
    end
    cycles(60);
    for (int k = 0; k < 4; k++) begin
      profile[k].arrive_percent = 0;
    end
    for (int i = 0; i < 6; i++) begin
      command = random_command(1024, 1, 0);
      command.stream = 6'd3;
      command.ido = 1;
      send(command);
    end
    cycles(1500);
    if (stream_queue[3].size() != 6) begin
      fail("an IDO read returned ahead of an uncommitted write of its own device");
    end
    for (int k = 0; k < 4; k++) begin
      profile[k].commit_hold = 0;
      profile[k].commit_percent = 30;
    end
    wait_done(40000);

    // Stamp at the last completion, with a posted write arriving between the two parts
    repeat (2) begin
      check_stamp(0, 0, 0, 1);
      check_stamp(1, 0, 0, 0);
      check_stamp(0, 1, 0, 0);
      check_stamp(0, 1, 1, 1);
    end
  endtask

  // Completed requests of the outstanding commands from first_id on
  function automatic int requests_done_since(int first_id);
    int count;
    count = 0;
    for (int s = 0; s < 64; s++) begin
      foreach (stream_queue[s][i]) begin
        if (stream_queue[s][i].id >= first_id) begin
          for (int r = 0; r < 9; r++) begin
            count += stream_queue[s][i].request_done[r];
          end
        end
      end
    end
    return count;
  endfunction

  // One posted write arrives on every port and stays uncommitted until commits are let go
  task automatic hold_posted_write();
    int start;
    for (int k = 0; k < 4; k++) begin
      profile[k].commit_hold = 1;
      posted_requests[k] = 1;
    end
    start = cycle;
    while (posted_pending[0] == 0 || posted_pending[1] == 0 || posted_pending[2] == 0 || posted_pending[3] == 0) begin
      @(posedge clk_core);
      if (cycle - start > 200) begin
        fail("held posted writes did not arrive");
      end
    end
  endtask

  // Four 4 KB reads a port take all of its 128 slots while one posted write on every port is held,
  // so every slot waits on a stamp and nothing may return. One commit a round then releases them.
  // Arrivals stay below 16, so a slot that keeps a wrong stamp waits for a commit that never comes.
  task automatic hold_every_slot(int rounds);
    int first_id;
    int beats;
    int start;
    for (int k = 0; k < 4; k++) begin
      profile[k].arrive_percent = 0;
      profile[k].commit_hold = 0;
      profile[k].commit_percent = 100;
    end
    set_profiles(20, 60, SPLIT_128, 100);
    ret_ready_percent = 100;
    wait_posted_drained();

    for (int round = 0; round < rounds; round++) begin
      hold_posted_write();
      first_id = next_command_id;
      beats = beats_returned;
      for (int i = 0; i < 16; i++) begin
        send(aligned_command(i));
      end
      wait_sent();
      start = cycle;
      while (requests_done_since(first_id) < 16 * 8) begin
        cycles(16);
        if (cycle - start > 6000) begin
          fail($sformatf("held slots: %0d of 128 requests completed", requests_done_since(first_id)));
        end
      end
      cycles(100);
      if (beats_returned != beats) begin
        fail("held slots: a beat left before the posted write ahead of it was committed");
      end

      for (int k = 0; k < 4; k++) begin
        profile[k].commit_hold = 0;
      end
      wait_done(10000);
    end
    note($sformatf("held slots: %0d rounds of 128 slots on every port", rounds));
  endtask

  // Single-slot reads one after another on every port, while posted writes arrive often and
  // commit late. Each slot in turn reaches the head of its port complete and still waiting, so a
  // slot released early sends its beat before the commit. The reads are spaced so that a port's
  // consecutive stamps commit further apart than a beat takes to leave. Arrivals stop before the
  // last reads return, so a stamp kept too high hangs the run.
  task automatic lag_every_slot(int count);
    command_t command;
    logic [63:0] offset;
    int first_id;
    int start;
    set_profiles(10, 30, SPLIT_SINGLE, 100);
    for (int k = 0; k < 4; k++) begin
      profile[k].arrive_percent = 60;
      profile[k].commit_lag = 60;
      profile[k].commit_hold = 0;
      profile[k].device_write_percent = 30;
    end
    ret_ready_percent = 100;

    first_id = next_command_id;
    for (int i = 0; i < count; i++) begin
      offset = random_offset();
      command = make_command(offset, rng.range(1, 128 - int'(offset[6:0])), i % 64);
      send(command);
      wait_sent();
      cycles(8);
    end
    start = cycle;
    while (requests_done_since(first_id) < commands_outstanding()) begin
      @(posedge clk_core);
      if (cycle - start > 20000) begin
        fail("lagging commits: reads not completed");
      end
    end
    for (int k = 0; k < 4; k++) begin
      profile[k].arrive_percent = 0;
    end
    wait_done(20000);
    wait_posted_drained();
    for (int k = 0; k < 4; k++) begin
      profile[k].commit_lag = 0;
    end
  endtask

  // A 256-byte read in two completions; the commit comes 50 clk_lnk cycles after the last one
  task automatic check_stamp(bit ro, bit ido, bit device_write, bit waits);
    command_t command;
    command_record record;
    int start;
    for (int k = 0; k < 4; k++) begin
      profile[k].arrive_percent = 0;
      profile[k].commit_hold = 0;
      profile[k].commit_percent = 100;
    end
    wait_posted_drained();
    for (int k = 0; k < 4; k++) begin
      profile[k].commit_hold = 1;
      profile[k].device_write_percent = device_write ? 100 : 0;
    end
    command = make_command(random_offset() & ~64'h1FF, 256, 5);
    command.ro = ro;
    command.ido = ido;
    error_plan[command.offset] = PLAN_STAMP;
    send(command);
    wait_sent();
    record = newest_command(5);
    wait_first_request(record, 3000, "stamp check");
    cycles(100);
    if (waits && record.return_cycle >= 0) begin
      fail($sformatf("ro=%0d ido=%0d read returned before the posted write between its completions was committed",
                     ro, ido));
    end
    if (!waits && record.return_cycle < 0) begin
      fail($sformatf("ro=%0d ido=%0d read held behind a posted write of requester %s", ro, ido,
                     device_write ? "DEV_ID" : "other than DEV_ID"));
    end
    for (int k = 0; k < 4; k++) begin
      profile[k].commit_hold = 0;
    end
    wait_done(5000);
    error_plan.delete(command.offset);
  endtask

  task automatic run_credits();
    command_record record;
    logic [63:0] base;
    int latency;
    int worst;
    int start;

    // Allowance 8, unaligned 4 KB commands of nine requests
    configure_all(8, 0);
    set_profiles(40, 100, SPLIT_128, 100);
    for (int k = 0; k < 4; k++) begin
      profile[k].credit_delay_min = 20;
      profile[k].credit_delay_max = 80;
    end
    ret_ready_percent = 80;
    repeat (24) begin
      send(unaligned_command(rng.below(8)));
    end
    wait_done(40000);

    // One port with an allowance of 2: latency from a returned credit to the request that needed it
    set_all_enables(0);
    configure_port(0, 1, 128, 2, random_bar(), 16'(rng.next()), 16'(rng.next()));
    ring_wait_idle();
    wait_active(0, 1);
    cycles(100);
    profile[0].credit_hold = 1;
    repeat (2) begin
      send(make_command(random_offset() & ~64'h1FF, 256, 0));
    end
    wait_done(5000);
    worst = 0;
    repeat (3) begin
      send(make_command(random_offset() & ~64'h1FF, 256, 0));
      wait_sent();
      record = newest_command(0);
      cycles(200);
      if (record.port >= 0) begin
        fail("request sent with no NPH credit left");
      end
      credit_release_requests[0]++;
      start = cycle;
      while (record.port < 0) begin
        @(posedge clk_core);
        if (cycle - start > 200) begin
          fail("returned credit not used");
        end
      end
      latency = record.first_header_cycle - credit_release_cycle[0];
      note($sformatf("credit launched at %0d, request header at %0d", credit_release_cycle[0],
                     record.first_header_cycle));
      if (latency > worst) begin
        worst = latency;
      end
      wait_done(5000);
    end
    $display("FIGURE credit_to_header_cycles %0d", worst);
    $display("FIGURE credit_decision_cycles %0d", worst - DISPATCH_LATENCY);
    if (worst - DISPATCH_LATENCY > CREDIT_DECISION_LIMIT) begin
      fail($sformatf("a returned credit took %0d cycles to reach a steering decision", worst - DISPATCH_LATENCY));
    end
    profile[0].credit_hold = 0;
    credit_release_requests[0] = 64;
    cycles(100);

    // Credit debt at allowance 1: a two-request command and a one-request command back to back
    use_single_port(0, 1);
    profile[0].credit_delay_min = 40;
    profile[0].credit_delay_max = 40;
    repeat (4) begin
      base = random_offset() & ~64'hFFF;
      send(make_command(base, 1024, 1));
      send(make_command(base + 64'h400, 512, 1));
      wait_done(5000);
    end

    // Credits back 0 to 10 clk_lnk cycles after each request, so they meet every steering phase
    for (int allowance = 1; allowance <= 2; allowance++) begin
      if (allowance > 1) begin
        use_single_port(0, allowance);
      end
      profile[0].credit_delay_min = 0;
      profile[0].credit_delay_max = 20;
      repeat (200) begin
        send(one_request_command(rng.below(4)));
      end
      wait_done(20000);
      check_allowances();
    end

    // Credit debt at allowance 4 with nine-request commands
    use_single_port(0, 4);
    profile[0].credit_delay_min = 40;
    profile[0].credit_delay_max = 40;
    repeat (3) begin
      send(unaligned_command(2));
    end
    wait_done(10000);

    // Allowance 4: nine-request commands must not count a credit twice
    reconfigure_all(4, 0);
    for (int k = 0; k < 4; k++) begin
      profile[k].credit_delay_min = 5;
      profile[k].credit_delay_max = 60;
    end
    repeat (16) begin
      send(unaligned_command(rng.below(8)));
    end
    wait_done(40000);
  endtask

  // Short commands on one port, enough to go round every tag
  task automatic cycle_tags(int port, int count);
    int requests;
    requests = requests_taken[port];
    repeat (count) begin
      send(make_command(random_offset(), rng.range(1, 32), rng.below(8)));
    end
    wait_done(40000);
    if (requests_taken[port] - requests < count) begin
      fail($sformatf("%0d of %0d requests on port %0d", requests_taken[port] - requests, count, port));
    end
  endtask

  // CA on one-request reads, each of which leaves its tag withheld until the next link reset
  task automatic withhold_tags(int port, int count);
    command_t command;
    logic [63:0] firsts[$];
    int requests;
    requests = requests_taken[port];
    repeat (count) begin
      command = one_request_command(rng.below(8));
      error_plan[request_first(command, 0)] = PLAN_CA;
      firsts.push_back(request_first(command, 0));
      send(command);
    end
    wait_done(40000);
    foreach (firsts[i]) begin
      error_plan.delete(firsts[i]);
    end
    if (requests_taken[port] - requests != count) begin
      fail($sformatf("%0d of %0d withholding requests on port %0d", requests_taken[port] - requests, count, port));
    end
  endtask

  // Aligned 4 KB reads, each request completed in four 128-byte parts
  task automatic split_reads(int count);
    for (int k = 0; k < 4; k++) begin
      profile[k].split = SPLIT_128;
    end
    repeat (count) begin
      send(aligned_command(rng.below(8)));
    end
    wait_done(20000);
  endtask

  task automatic run_errors();
    command_t command;
    command_t next;
    logic [63:0] base;
    int drops;
    int errors;
    for (int k = 0; k < 4; k++) begin
      configure_port(k, k == 0, 128, 0, random_bar(), 16'(rng.next()), 16'(rng.next()));
    end
    ring_wait_idle();
    wait_active(0, 1);
    set_profiles(40, 80, SPLIT_128, 100);
    ret_ready_percent = 70;
    drops = 0;
    errors = 0;

    // UR on the first request and CA on the last of an unaligned 4 KB command
    command = unaligned_command(1);
    error_plan[request_first(command, 0)] = PLAN_UR;
    error_plan[request_first(command, 8)] = PLAN_CA;
    send(command);
    wait_done(10000);
    errors += 2;
    check_counts(0, drops, errors);

    // Completion timeout after part of the data, then the late completion
    command = make_command(random_offset() & ~64'h1FF, 512, 2);
    error_plan[command.offset] = PLAN_TIMEOUT;
    send(command);
    wait_done(10000);
    cycles(1500);
    errors += 1;
    drops += 1;
    check_counts(0, drops, errors);

    // Completion for an idle tag
    idle_tag_completions[0] = 1;
    cycles(200);
    drops += 1;
    check_counts(0, drops, errors);

    // Over-long completion whose excess would land in the next command's slot
    base = random_offset() & ~64'h1FF;
    command = make_command(base + 64'h20, 96, 3);
    error_plan[command.offset] = PLAN_OVERLONG;
    next = make_command(base + 64'h1000, 512, 3);
    send(command);
    send(next);
    wait_done(10000);
    errors += 1;
    check_counts(0, drops, errors);

    // Byte count mismatch
    command = make_command(random_offset() & ~64'h1FF, 512, 4);
    error_plan[command.offset] = PLAN_MISMATCH;
    send(command);
    wait_done(10000);
    errors += 1;
    check_counts(0, drops, errors);

    // Second half of a 256-byte request first with Byte Count 128, the first half late with 256,
    // while other commands on the port take data
    command = make_command(random_offset() & ~64'hFFF, 256, 5);
    error_plan[command.offset] = PLAN_SECOND_FIRST;
    send(command);
    repeat (6) begin
      send(make_command(random_offset() & ~64'h1FF, 512, 6));
    end
    wait_done(10000);
    cycles(400);
    errors += 1;
    drops += 1;
    check_counts(0, drops, errors);

    // Over 300 requests: withheld tags stay unused until a link reset, and may be used after it
    cycle_tags(0, 300);
    link_reset(0, 20);
    wait_active(0, 0);
    wait_active(0, 1);
    cycle_tags(0, 260);
    check_counts(0, drops, errors);
    note($sformatf("%0d tags withheld before the link reset were used after it", withheld_reused[0]));

    // Withheld tags pile up in rounds of 16 to 192, and after each round aligned 4 KB reads,
    // completed in 128-byte parts, keep about 32 requests outstanding on the tags left. The
    // reads must return whole and without error, and no withheld tag may be reused.
    for (int round = 0; round < 12; round++) begin
      withhold_tags(0, 16);
      errors += 16;
      split_reads(4);
    end
    check_counts(0, drops, errors);

    // Completion timeout before any data, then the whole completion late, on another port
    use_single_port(2, 0);
    command = make_command(random_offset() & ~64'hFFF, 256, 5);
    error_plan[command.offset] = PLAN_LATE_FULL;
    send(command);
    repeat (6) begin
      send(make_command(random_offset() & ~64'h1FF, 512, 6));
    end
    wait_done(10000);
    cycles(400);
    check_counts(2, 1, 1);
    cycle_tags(2, 300);

    // Normal traffic on every port
    set_all_enables(1);
    send_random(60, 4096, 16, 20);
    wait_done(40000);
    mark_every_slot();
  endtask

  // Four 4 KB reads a port fill all of its slots while the return stream is stopped. One request
  // of every read is held back until all the others have ended, and then ends the other way: in
  // error after good ones, or good after errors. A slot that takes the error mark of a later
  // request then shows it on return. Good slots also wait for a held posted write, so that none
  // is read before the round is over. Every port takes one more 512-byte read between rounds,
  // so that the rounds start at other slots.
  task automatic mark_every_slot();
    int held_index [3] = '{7, 3, 5};
    bit held_error [3] = '{1, 0, 1};
    command_t command;
    command_t sent[$];
    logic [63:0] first;
    int first_id;
    int start;
    for (int k = 0; k < 4; k++) begin
      profile[k].arrive_percent = 0;
      profile[k].commit_hold = 0;
      profile[k].commit_percent = 100;
    end
    set_profiles(20, 60, SPLIT_128, 100);
    wait_posted_drained();

    for (int round = 0; round < 3; round++) begin
      ret_ready_percent = 0;
      hold_posted_write();
      first_id = next_command_id;
      sent.delete();
      for (int i = 0; i < 16; i++) begin
        command = aligned_command(i);
        for (int r = 0; r < 8; r++) begin
          first = request_first(command, r);
          if (r == held_index[round]) begin
            held_request[first] = 1;
            if (held_error[round]) begin
              error_plan[first] = (i % 4 == 0) ? PLAN_CA : PLAN_UR;
            end
          end else if (!held_error[round]) begin
            error_plan[first] = (r % 4 == 1) ? PLAN_CA : PLAN_UR;
          end
        end
        sent.push_back(command);
        send(command);
      end
      wait_sent();

      start = cycle;
      while (requests_done_since(first_id) < 16 * 7) begin
        cycles(16);
        if (cycle - start > 6000) begin
          fail($sformatf("error marks: %0d of 112 requests ended", requests_done_since(first_id)));
        end
      end
      cycles(50);
      held_request.delete();
      while (requests_done_since(first_id) < 16 * 8) begin
        cycles(16);
        if (cycle - start > 8000) begin
          fail("error marks: the held requests did not end");
        end
      end
      cycles(50);

      for (int k = 0; k < 4; k++) begin
        profile[k].commit_hold = 0;
      end
      ret_ready_percent = 70;
      wait_done(10000);
      foreach (sent[i]) begin
        for (int r = 0; r < 8; r++) begin
          error_plan.delete(request_first(sent[i], r));
        end
      end
      repeat (4) begin
        send(make_command(random_offset() & ~64'h1FF, 512, 8));
      end
      wait_done(5000);
    end
    note("error marks: three rounds of 128 slots on every port");
  endtask

  task automatic run_unaligned();
    logic [5:0] starts [5] = '{6'h10, 6'h04, 6'h24, 6'h3C, 6'h30};
    logic [63:0] offset;
    int length;
    for (int k = 0; k < 4; k++) begin
      configure_port(k, k == 0, 128, 0, random_bar(), 16'(rng.next()), 16'(rng.next()));
    end
    ring_wait_idle();
    wait_active(0, 1);
    set_profiles(60, 60, SPLIT_SINGLE, 100);
    ret_ready_percent = 90;

    // One port saturated by short unaligned reads, each in one completion
    repeat (160) begin
      offset = random_offset();
      offset[5:0] = starts[rng.below(5)];
      send(make_command(offset, 64, rng.below(16)));
    end
    wait_done(40000);

    // Requests ending 1 to 3 bytes past a completion boundary, split there
    for (int k = 1; k < 4; k++) begin
      set_port_enable(k, 1);
    end
    ring_wait_idle();
    set_profiles(30, 60, SPLIT_LAST_BOUNDARY, 100);
    for (int start = 0; start < 64; start++) begin
      for (int tail = 1; tail <= 3; tail++) begin
        offset = random_offset() & ~64'h1FF;
        length = (64 - start) + 64 * rng.below(2) + tail;
        send(make_command(offset + 64'(start), length, rng.below(16)));
      end
    end
    wait_done(40000);

    // Free slots, not queue entries, bound every port
    set_profiles(10, 30, SPLIT_128, 100);
    check_slot_bound(29);
    check_slot_bound(30);
  endtask

  // A read of the given number of 128-byte slots, 1 to 33
  function automatic command_t slot_command(int slots, int stream);
    logic [63:0] offset;
    offset = random_offset();
    if (slots == 33) begin
      offset[6:0] = 7'(rng.range(1, 127));
      return make_command(offset, 4096, stream);
    end
    offset[6:0] = 7'd0;
    return make_command(offset, 128 * slots, stream);
  endfunction

  // Three reads on every port leave it the given number of free slots. A read needing one slot
  // more must wait, and one needing exactly that many must be sent. Completions are held
  // meanwhile, because the return stream's output queue frees a slot as soon as its beats are
  // read from the buffer.
  task automatic check_slot_bound(int left);
    command_t command;
    int base;
    int expected;
    int start;
    bit fits;
    for (int pass = 0; pass < 2; pass++) begin
      fits = (pass == 1);
      fill_slots(left);
      base = requests_taken[0] + requests_taken[1] + requests_taken[2] + requests_taken[3];
      expected = 0;
      for (int i = 0; i < 4; i++) begin
        command = slot_command(fits ? left : left + 1, 12 + i);
        expected += request_count(command);
        send(command);
      end
      start = cycle;
      while (cycle - start < 400) begin
        cycles(8);
        if (fits && requests_taken[0] + requests_taken[1] + requests_taken[2] + requests_taken[3] - base == expected) begin
          break;
        end
      end
      if (fits && cycle - start >= 400) begin
        fail($sformatf("slot bound: reads of %0d slots not sent to ports with %0d free", left, left));
      end
      if (!fits && requests_taken[0] + requests_taken[1] + requests_taken[2] + requests_taken[3] != base) begin
        fail($sformatf("slot bound: a read of %0d slots was sent to a port with %0d free", left + 1, left));
      end
      for (int k = 0; k < 4; k++) begin
        profile[k].completion_hold = 0;
      end
      wait_done(20000);
    end
  endtask

  // Three reads a port, sent with completions held, leaving each port the given number of slots
  task automatic fill_slots(int left);
    command_t command;
    int base;
    int expected;
    int start;
    for (int k = 0; k < 4; k++) begin
      profile[k].completion_hold = 1;
    end
    base = requests_taken[0] + requests_taken[1] + requests_taken[2] + requests_taken[3];
    expected = 0;
    for (int i = 0; i < 12; i++) begin
      command = slot_command((i < 8) ? 33 : 62 - left, i);
      expected += request_count(command);
      send(command);
    end
    start = cycle;
    while (requests_taken[0] + requests_taken[1] + requests_taken[2] + requests_taken[3] - base < expected) begin
      cycles(8);
      if (cycle - start > 4000) begin
        fail($sformatf("slot bound: three reads a port leaving %0d slots were not all sent", left));
      end
    end
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    configure_all(16, 0);
    set_profiles(40, 120, SPLIT_RANDOM, 90);
    ret_ready_percent = 70;
    send_random(80, 2048, 16, 10);
    cycles(1500);

    // Long reset; queued commands are taken in the first cycle after cmd_ready rises
    send_random(30, 2048, 16, 10);
    core_reset(60);
    ring_expect(8'h20 + REG_PORT_CTRL, register_reset_value(8'h20));
    ring_expect(8'h20 + REG_BAR_LO, 32'd0);
    configure_all(16, 0);
    cycles(1500);

    // One-cycle pulse sampled between the divided clocks' edges
    send_random(30, 2048, 16, 10);
    while (!(lnk_count == 1'b0 && req_count == 2'd0)) begin
      @(posedge clk_core);
    end
    core_reset(1);
    ring_read(8'h30 + REG_PORT_CTRL, value);
    if (value != register_reset_value(8'h30)) begin
      fail($sformatf("PORT_CTRL[3] reads %08h after a one-cycle rst_core_n pulse", value));
    end
    configure_all(16, 0);
    send_random(30, 2048, 16, 10);
    wait_done(40000);
    check_free_resources();
  endtask

  task automatic run_reset_req();
    configure_all(16, 0);
    set_profiles(40, 120, SPLIT_RANDOM, 90);
    ret_ready_percent = 70;
    send_random(60, 2048, 16, 10);
    cycles(1200);
    send_random(30, 2048, 16, 10);
    req_reset(40);
    cycles(1000);
    send_random(30, 2048, 16, 10);
    req_reset(4);
    send_random(20, 2048, 16, 10);
    wait_done(40000);
    sweep_req_resets();
  endtask

  // One clk_core cycle with a 64-byte command on stream 3 waiting to be offered
  task automatic offer_cycle();
    while (command_queue.size() < 2) begin
      send(make_command(random_offset(), 64, 3));
    end
    @(posedge clk_core);
  endtask

  // The first command on stream 3 that must be served, was taken before the given cycle and has
  // reached no port
  function automatic command_record first_unsent(int limit);
    foreach (stream_queue[3][i]) begin
      if (!stream_queue[3][i].may_be_lost && stream_queue[3][i].port < 0 && stream_queue[3][i].accept_cycle < limit) begin
        return stream_queue[3][i];
      end
    end
    return null;
  endfunction

  // rst_req_n low for 1 to 24 cycles from each clk_core phase of clk_req, with a command offered
  // at every clk_req edge. Before the next pulse, every command that must be served and was taken
  // up to the fourth clk_req edge after the fall has to reach a port, because the next pulse would
  // otherwise count a dropped one among those it may lose.
  task automatic sweep_req_resets();
    command_record unsent;
    int first_id;
    int release_cycle;
    int limit;
    first_id = next_command_id;
    for (int length = 1; length <= 24; length++) begin
      for (int phase = 0; phase < 4; phase++) begin
        do begin
          offer_cycle();
        end while (!req_edge);
        repeat (phase) begin
          offer_cycle();
        end
        rst_req_n <= 0;
        req_reset_start = cycle + 1;
        mark_unclaimed_may_be_lost();
        lose_window_end = req_reset_start + 12;
        repeat (length) begin
          offer_cycle();
        end
        rst_req_n <= 1;

        // Command link out of reset, and the commands up to the fourth edge sent
        release_cycle = cycle + 16;
        limit = req_reset_start + 16;
        unsent = first_unsent(limit);
        while (cycle < release_cycle || cycle < limit || unsent != null) begin
          offer_cycle();
          unsent = first_unsent(limit);
          if (unsent != null && cycle - limit > 300) begin
            fail($sformatf("command %0d, taken %0.1f cycles after rst_req_n fell, reached no port", unsent.id,
                           real'(unsent.accept_cycle - req_reset_start) + 0.5));
          end
        end
      end
    end
    wait_done(20000);
    note($sformatf("rst_req_n sweep: 96 pulses, %0d commands offered", next_command_id - first_id));
  endtask

  task automatic run_reset_lnk();
    logic [31:0] earlier;
    logic [31:0] later;
    configure_all(16, 0);
    set_profiles(40, 120, SPLIT_RANDOM, 90);
    ret_ready_percent = 70;
    send_random(80, 4096, 16, 10);
    cycles(1500);

    // Link reset in mid-traffic; a credit, a commit and a completion in the first cycle after
    ring_read(8'h10 + REG_COUNT, earlier);
    first_cycle_extras[1] = 1;
    link_reset(1, 60);
    wait_active(1, 1);
    cycles(300);
    ring_read(8'h10 + REG_COUNT, later);
    if (later[15:0] != earlier[15:0] + 16'd1) begin
      fail($sformatf("DROP_COUNT[1] went from %0d to %0d over a completion in the first cycle after reset",
                     earlier[15:0], later[15:0]));
    end
    send_random(40, 4096, 16, 10);
    cycles(800);

    // Disable and enable in mid-traffic
    set_port_enable(1, 0);
    ring_wait_idle();
    wait_active(1, 0);
    cycles(200);
    set_port_enable(1, 1);
    ring_wait_idle();
    wait_active(1, 1);
    send_random(40, 4096, 16, 10);
    wait_done(40000);

    // Link resets of one and two clk_lnk cycles at each clk_core phase, with commands being steered
    for (int length = 2; length <= 4; length += 2) begin
      for (int phase = 0; phase < 4; phase++) begin
        send_random(12, 1024, 16, 10);
        cycles(rng.range(10, 40));
        do begin
          @(negedge clk_core);
        end while (req_count != 2'(phase));
        link_reset(2, length);
        wait_active(2, 0);
        wait_active(2, 1);
      end
    end
    wait_done(40000);
    check_allowances();

    for (int k = 0; k < 4; k++) begin
      reset_with_slots_held(k);
      reset_with_write_pending(k);
      reset_with_request_waiting(k, k % 2 == 1);
    end
    reset_after_completion(1, 1);
    reset_after_completion(3, 0);

    // Ports 0 and 1 at quota 1 with unlimited credits, answering 2 clk_lnk cycles after a request
    set_all_enables(0);
    for (int k = 0; k < 2; k++) begin
      configure_port(k, 1, 1, 0, random_bar(), 16'(rng.next()), 16'(rng.next()));
    end
    ring_wait_idle();
    wait_active(0, 1);
    wait_active(1, 1);
    set_profiles(4, 4, SPLIT_SINGLE, 100);
    reset_behind_stream(0, 0);
    reset_behind_stream(1, 0);
    reset_behind_stream(0, 1);
    reconfigure_all(16, 0);
    set_profiles(40, 120, SPLIT_RANDOM, 90);
    check_free_resources();
  endtask

  // Link reset while four 4 KB commands hold every slot of the port and the return stream is stopped
  task automatic reset_with_slots_held(int port);
    command_record cancelled[$];
    int done;
    int start;
    int taken;
    use_single_port(port, 0);
    profile[port].latency_min = 40;
    profile[port].latency_max = 900;
    profile[port].arrive_percent = 5;
    profile[port].commit_percent = 20;
    ret_ready_percent = 0;
    repeat (4) begin
      send(aligned_command(9));
    end
    wait_sent();
    foreach (stream_queue[9][i]) begin
      cancelled.push_back(stream_queue[9][i]);
    end

    // Some requests complete, the rest are cut off
    start = cycle;
    do begin
      cycles(4);
      done = 0;
      foreach (cancelled[i]) begin
        for (int r = 0; r < 8; r++) begin
          done += cancelled[i].request_done[r];
        end
      end
      if (cycle - start > 5000) begin
        fail("slots held: requests not completed");
      end
    end while (done < 12);
    link_reset(port, 20);
    repeat (2) begin
      send(aligned_command(9));
    end
    wait_active(port, 0);
    wait_active(port, 1);
    repeat (2) begin
      send(aligned_command(9));
    end

    // Nothing comes back at once: no request until the first cancelled command has left
    taken = requests_taken[port];
    cycles(400);
    if (requests_taken[port] != taken) begin
      fail($sformatf("port %0d sent a request while cancelled commands held every slot", port));
    end
    ret_ready_percent = 70;
    start = cycle;
    while (requests_taken[port] == taken) begin
      @(posedge clk_core);
      if (cycle - start > 5000) begin
        fail($sformatf("port %0d sent no request after its slots were returned", port));
      end
    end
    if (cancelled[0].return_cycle < 0) begin
      fail($sformatf("port %0d sent a request before the cancelled commands' slots were returned", port));
    end
    wait_done(20000);
    note($sformatf("slots held over a link reset: %0d of 32 requests had completed", done));
  endtask

  // Link reset while a complete request waits for an uncommitted posted write
  task automatic reset_with_write_pending(int port);
    command_t command;
    command_record record;
    int start;
    profile[port].arrive_percent = 0;
    profile[port].commit_hold = 0;
    profile[port].commit_percent = 100;
    wait_posted_drained();
    profile[port].commit_hold = 1;
    posted_requests[port] = 1;
    while (posted_pending[port] == 0) begin
      @(posedge clk_core);
    end
    command = make_command(random_offset() & ~64'h1FF, 256, 10);
    send(command);
    wait_sent();
    record = newest_command(10);
    wait_first_request(record, 3000, "write pending");
    cycles(60);
    link_reset(port, 20);
    profile[port].commit_hold = 0;
    repeat (3) begin
      send(make_command(random_offset() & ~64'h1FF, 512, 10));
    end
    wait_done(20000);
    if (!record.request_error[0]) begin
      fail("write pending: the read was ready before the link reset");
    end
  endtask

  // A request waits on lcK_req_valid with lcK_req_ready low when the link logic goes down, and the
  // controller raises lcK_req_ready as soon as it sees lcK_active low. The request must not be
  // offered then, and its command returns in error.
  task automatic reset_with_request_waiting(int port, bit by_enable);
    int ready_percent;
    int start;
    ready_percent = profile[port].ready_percent;
    profile[port].ready_percent = 0;
    send(make_command(random_offset() & ~64'h1FF, 256, 11));
    wait_sent();
    start = cycle;
    while (!lc_req_valid[port]) begin
      @(posedge clk_core);
      if (cycle - start > 2000) begin
        fail($sformatf("request waiting: port %0d sent no request", port));
      end
    end
    cycles(20);
    profile[port].ready_while_inactive = 1;
    if (by_enable) begin
      set_port_enable(port, 0);
      ring_wait_idle();
      wait_active(port, 0);
      set_port_enable(port, 1);
      ring_wait_idle();
    end else begin
      link_reset(port, 20);
      wait_active(port, 0);
    end
    wait_active(port, 1);
    profile[port].ready_while_inactive = 0;
    profile[port].ready_percent = ready_percent;
    wait_done(5000);
  endtask

  // Link reset at 0 to 9 clk_lnk edges after the port takes the last beat of a read's only
  // completion. The read is one slot that needs no posted-write wait, either by RO or with every
  // write committed, and the return stream is open, so the slot's beats leave as soon as it is
  // ready or cancelled. The scoreboard requires the slot to return without ret_error when the
  // completion was taken six or more edges before the edge at which lcK_active falls, and both
  // beats to agree on ret_error closer in.
  task automatic reset_after_completion(int port, bit ro);
    command_t command;
    command_record record;
    bit covered [10];
    int reset_cycle;
    int eop_seen;
    int fall_seen;
    int edges;
    int errors;
    int start;
    use_single_port(port, 0);
    profile[port].latency_min = 10;
    profile[port].latency_max = 10;
    profile[port].split = SPLIT_SINGLE;
    profile[port].gap_percent = 0;
    profile[port].ready_percent = 100;
    profile[port].arrive_percent = 0;
    profile[port].commit_hold = 0;
    profile[port].commit_percent = 100;
    profile[port].error_percent = 0;
    ret_ready_percent = 100;
    wait_posted_drained();
    errors = 0;

    for (int delay = 0; delay < 10; delay++) begin
      command = make_command(random_offset() & ~64'h7F, 128, 13);
      command.ro = ro;
      held_request[command.offset] = 1;
      send(command);
      wait_sent();
      record = newest_command(13);
      start = cycle;
      while (record.requests_seen == 0) begin
        @(posedge clk_core);
        if (cycle - start > 1000) begin
          fail($sformatf("reset after completion: port %0d sent no request", port));
        end
      end
      held_request.delete(command.offset);

      // Completion released, its sop seen one cycle after it is driven
      start = cycle;
      while (!(lc_cpl_valid[port] && lc_cpl_sop[port])) begin
        @(posedge clk_core);
        if (cycle - start > 200) begin
          fail($sformatf("reset after completion: port %0d sent no completion", port));
        end
      end

      // rst_lnk_n falls between two clk_lnk edges, 2 * delay cycles after the sop is seen, so that
      // lcK_active falls delay clk_lnk edges after the port takes the fourth and last beat
      reset_cycle = cycle + 2 * delay;
      eop_seen = -1;
      fall_seen = -1;
      while (fall_seen < 0) begin
        if (cycle == reset_cycle) begin
          rst_lnk_n[port] <= 0;
          lnk_reset_start[port] = cycle + 1;
        end
        if (eop_seen < 0 && lc_cpl_valid[port] && lc_cpl_eop[port]) begin
          eop_seen = cycle;
        end
        if (!lc_active[port]) begin
          fall_seen = cycle;
        end
        @(posedge clk_core);
        if (cycle - start > 300) begin
          fail($sformatf("reset after completion: lc%0d_active did not fall", port));
        end
      end
      cycles(12);
      rst_lnk_n[port] <= 1;
      wait_active(port, 1);
      wait_done(2000);

      // The port takes the eop beat one clk_core cycle after it is seen here, and lcK_active
      // falls one cycle before it is seen low
      edges = (fall_seen - eop_seen - 2) / 2;
      if (eop_seen < 0 || edges < 0 || edges > 9) begin
        fail($sformatf("reset after completion: lc%0d_active fell %0d clk_lnk edges after the port took the eop beat",
                       port, edges));
      end
      covered[edges] = 1;
      errors += record.last_beat_error;
    end
    for (int e = 0; e <= 8; e++) begin
      if (!covered[e]) begin
        fail($sformatf("reset after completion: no link reset %0d clk_lnk edges after the port took the eop beat", e));
      end
    end
    ret_ready_percent = 70;
    note($sformatf("reset after completion: port %0d ro=%0d, %0d of 10 reads returned in error", port, ro, errors));
  endtask

  // Link reset of port B while a complete read Y on it waits for an uncommitted posted write and is
  // held in stream order behind a read X on port A, whose completions are held. After the reset the
  // controller commits new posted writes, 40 more than Y's stamp modulo 256, before X returns, so
  // that the new commit count passes the stamp. With wrap set, 255 writes are committed on B before
  // Y, so that its stamp is 0 modulo 256 and equals the commit count as soon as the reset clears it.
  task automatic reset_behind_stream(bit by_enable, bit wrap);
    command_t read_x;
    command_t read_y;
    command_record record_x;
    command_record record_y;
    int port_a;
    int port_b;
    int stamp;
    int writes;
    int start;
    for (int k = 0; k < 2; k++) begin
      profile[k].arrive_percent = 0;
      profile[k].commit_hold = 0;
      profile[k].commit_percent = 100;
    end
    wait_posted_drained();

    // X on port A, its completions held
    read_x = make_command(64'h1000, 2048, 0);
    for (int r = 0; r < 4; r++) begin
      held_request[request_first(read_x, r)] = 1;
    end
    send(read_x);
    wait_sent();
    record_x = newest_command(0);
    start = cycle;
    while (record_x.requests_seen < 4) begin
      @(posedge clk_core);
      if (cycle - start > 1000) begin
        fail("stream held: the read ahead was not sent");
      end
    end
    port_a = record_x.port;
    port_b = 1 - port_a;

    // Posted writes on B: 255 committed for the wrap, then one held
    if (wrap) begin
      posted_requests[port_b] = 255 - commit_cycle[port_b].size() - posted_pending[port_b];
      start = cycle;
      while (commit_cycle[port_b].size() < 255 || posted_pending[port_b] > 0) begin
        @(posedge clk_core);
        if (cycle - start > 2000) begin
          fail($sformatf("stream held: posted writes on port %0d not committed", port_b));
        end
      end
    end
    stamp = commit_cycle[port_b].size() + 1;
    profile[port_b].commit_hold = 1;
    posted_requests[port_b] = 1;
    while (posted_pending[port_b] == 0) begin
      @(posedge clk_core);
    end

    // Y on port B, which has the larger slot headroom, complete and waiting
    read_y = make_command(64'h9000, 512, 0);
    send(read_y);
    wait_sent();
    record_y = newest_command(0);
    wait_first_request(record_y, 1000, "stream held");
    if (record_y.port != port_b) begin
      fail($sformatf("stream held: port %0d took the read with 16 slots in use while port %0d had none",
                     record_y.port, port_b));
    end
    cycles(100);

    // B goes down with Y not ready
    if (by_enable) begin
      set_port_enable(port_b, 0);
      ring_wait_idle();
      wait_active(port_b, 0);
      set_port_enable(port_b, 1);
      ring_wait_idle();
    end else begin
      link_reset(port_b, 20);
      wait_active(port_b, 0);
    end
    if (!record_y.request_error[0]) begin
      fail("stream held: the read was not waiting for its posted write at the link reset");
    end
    wait_active(port_b, 1);

    // New writes committed on B, then X's completions
    writes = stamp % 256 + 40;
    profile[port_b].commit_hold = 0;
    posted_requests[port_b] = writes;
    start = cycle;
    while (commit_cycle[port_b].size() < writes) begin
      @(posedge clk_core);
      if (cycle - start > 1000) begin
        fail($sformatf("stream held: posted writes on port %0d not committed after the reset", port_b));
      end
    end
    cycles(20);
    for (int r = 0; r < 4; r++) begin
      held_request.delete(request_first(read_x, r));
    end
    wait_done(5000);
    note($sformatf("stream held: read on port %0d returned in error behind port %0d, stamp %0d", port_b, port_a,
                   stamp));
  endtask

  task automatic run_reset_ring();
    int ticket;
    logic [31:0] value;
    configure_all(16, 0);
    set_profiles(40, 120, SPLIT_RANDOM, 90);
    ret_ready_percent = 70;
    send_random(60, 4096, 16, 10);
    cycles(800);

    // A read in flight when the ring transport resets is lost
    ring_post({1'b0, 1'b0, NODE_ID, 8'h10 + REG_IDS, 32'd0});
    ring_cycles(1);
    rst_ring_n <= 0;
    ring_cycles(5);
    ring_received += ring_in_flight.size();
    ring_in_flight.delete();

    // Waiting on ring_in when ready rises
    ticket = ring_posted;
    ring_post({1'b0, 1'b0, NODE_ID, REG_BLOCK_ID, 32'd0});
    ring_cycles(3);
    rst_ring_n <= 1;
    note("rst_ring_n low for 8 ring cycles");
    while (ring_received <= ticket) begin
      @(posedge clk_ring);
    end
    if (ring_read_data[ticket] != register_reset_value(REG_BLOCK_ID)) begin
      fail("BLOCK_ID read after rst_ring_n");
    end
    for (int k = 0; k < 4; k++) begin
      ring_read(8'(16 * k) + REG_PORT_CTRL, value);
      if (value != port_ctrl[k]) begin
        fail($sformatf("PORT_CTRL[%0d] changed over rst_ring_n", k));
      end
    end
    send_random(30, 4096, 16, 10);
    wait_done(40000);
    sweep_ring_resets();
  endtask

  // rst_ring_n pulses of 1 to 60 ns on an idle node, each with a BLOCK_ID read posted 0 to 5 ring
  // cycles after the fall. The pin is driven here, bypassing the relay, so that a pulse can be
  // shorter than a ring cycle. Both edges of the pulse lie on a 1 ns grid 0.5 ns away from every
  // clk_ring edge, so the synchronizer never samples the pin as it moves. A read taken more than
  // three ring cycles after the fall must come out. One taken earlier may be lost with the node.
  task automatic sweep_ring_resets();
    real fall;
    real post_at;
    real rise_at;
    int ticket;
    int slot;
    int lost;
    lost = 0;
    for (int pulse = 0; pulse < 24; pulse++) begin
      ring_wait_idle();
      slot = pulse % 6;
      post_at = 10.0 * real'(slot);
      rise_at = real'((pulse < 6) ? rng.range(1, 9) : rng.range(10, 60));
      ticket = ring_posted;

      // Pulse and read, in time order
      @(posedge clk_ring);
      #(0.5 + real'(rng.below(10)));
      fall = $realtime;
      rst_ring_n = 0;
      pin_rst_ring_n = 0;
      if (post_at < rise_at) begin
        #(post_at);
        ring_post({1'b0, 1'b0, NODE_ID, REG_BLOCK_ID, 32'(rng.next())});
        #(rise_at - post_at);
        rst_ring_n = 1;
        pin_rst_ring_n = 1;
      end else begin
        #(rise_at);
        rst_ring_n = 1;
        pin_rst_ring_n = 1;
        #(post_at - rise_at);
        ring_post({1'b0, 1'b0, NODE_ID, REG_BLOCK_ID, 32'(rng.next())});
      end

      // Out on ring_out, or lost within three ring cycles of the fall. The node holds one message
      // at a time, so ring_in_ready high after the read was taken means that it is gone.
      while (ring_received <= ticket) begin
        @(posedge clk_ring);
        if (ring_in_flight.size() > 0 && $realtime > ring_accept_ns &&
            (ring_in_ready || $realtime - ring_accept_ns > 150.0)) begin
          if (ring_accept_ns - fall > 30.0) begin
            fail($sformatf("BLOCK_ID read taken %0.1f ring cycles after rst_ring_n fell did not come out",
                           (ring_accept_ns - fall) / 10.0));
          end
          void'(ring_in_flight.pop_front());
          ring_received++;
          lost++;
          break;
        end
        if (ring_in_flight.size() == 0 && $realtime - fall > 300.0) begin
          fail("BLOCK_ID read not taken after a rst_ring_n pulse");
        end
      end
      if (ring_read_data.exists(ticket) && ring_read_data[ticket] != register_reset_value(REG_BLOCK_ID)) begin
        fail($sformatf("BLOCK_ID read %08h after a rst_ring_n pulse", ring_read_data[ticket]));
      end
    end
    note($sformatf("rst_ring_n sweep: 24 pulses, %0d reads lost with the node", lost));
  endtask

  task automatic run_config();
    logic [7:0] unused [5] = '{8'h05, 8'h0F, 8'h35, 8'h41, 8'hFF};
    logic [49:0] message;
    command_t command;

    // Reset values, unused and read-only addresses
    ring_expect(REG_BLOCK_ID, 32'h4E50_0001);
    for (int k = 0; k < 4; k++) begin
      for (int field = 0; field <= 4; field++) begin
        ring_expect(8'(16 * k + field), register_reset_value(8'(16 * k + field)));
      end
    end
    foreach (unused[i]) begin
      ring_write(unused[i], 32'(rng.next()));
      ring_expect(unused[i], 32'd0);
    end
    ring_write(REG_BLOCK_ID, 32'(rng.next()));
    ring_write(8'h20 + REG_COUNT, 32'(rng.next()));
    ring_expect(REG_BLOCK_ID, 32'h4E50_0001);
    ring_expect(8'h20 + REG_COUNT, 32'd0);

    // Messages for other nodes, and ones already served, pass unchanged and in order
    for (int i = 0; i < 12; i++) begin
      message = 50'(rng.next());
      case (i % 3)
        0: begin
          if (message[47:40] == NODE_ID) begin
            message[47:40] = 8'h11;
          end
        end
        1: begin
          message[47:40] = NODE_ID;
          message[49] = 1'b1;
        end
        default: begin
          message = {1'b0, 1'b0, NODE_ID, REG_BLOCK_ID, 32'(rng.next())};
        end
      endcase
      ring_post(message);
    end
    ring_wait_idle();

    // Quota 0, disabled, BAR below and above 4 GB
    configure_port(0, 1, 0, 0, random_bar(), 16'h0100, 16'h0101);
    configure_port(1, 0, 100, 0, random_bar(), 16'h0200, 16'h0201);
    configure_port(2, 1, 100, 0, 64'h0000_0000_4000_0000, 16'h0300, 16'h0301);
    configure_port(3, 1, 100, 8, 64'h0000_0080_0000_0000, 16'h0400, 16'h0401);
    ring_write(8'h10 + REG_BAR_LO, 32'hABCD_EFFF);
    port_bar[1][31:0] = 32'hABCD_E000;
    ring_wait_idle();
    wait_active(2, 1);
    wait_active(3, 1);
    for (int k = 0; k < 4; k++) begin
      logic [7:0] base;
      base = 8'(16 * k);
      ring_expect(base + REG_PORT_CTRL, port_ctrl[k]);
      ring_expect(base + REG_BAR_LO, port_bar[k][31:0]);
      ring_expect(base + REG_BAR_HI, port_bar[k][63:32]);
      ring_expect(base + REG_IDS, {device_id[k], requester_id[k]});
    end
    no_requests[0] = 1;
    no_requests[1] = 1;
    ret_ready_percent = 70;
    repeat (40) begin
      command = random_command(4096, 8, 10);
      command.offset[63:30] = '0;
      send(command);
    end
    wait_done(40000);

    // Port 2's window now crosses 4 GB; ports 0 and 1 take part
    set_port_enable(0, 0);
    set_port_enable(2, 0);
    ring_wait_idle();
    wait_active(0, 0);
    wait_active(2, 0);
    no_requests[0] = 0;
    no_requests[1] = 0;
    configure_port(0, 1, 50, 0, random_bar(), 16'h0100, 16'h0101);
    configure_port(1, 1, 50, 0, random_bar(), 16'h0200, 16'h0201);
    configure_port(2, 1, 100, 0, 64'h0000_0000_C000_0000, 16'h0300, 16'h0301);
    ring_wait_idle();
    for (int k = 0; k < 4; k++) begin
      wait_active(k, 1);
    end
    repeat (40) begin
      command = random_command(4096, 8, 10);
      command.offset[63:31] = '0;
      send(command);
    end
    wait_done(40000);

    // div_sync on the aligned phase in mid-traffic changes nothing
    send_random(30, 2048, 8, 10);
    cycles(300);
    // Counters are read at the falling edge, one cycle ahead of the pulse
    do begin
      @(negedge clk_core);
    end while (!(lnk_count == 1'b0 && req_count == 2'd2));
    @(posedge clk_core);
    div_sync <= 1;
    @(posedge clk_core);
    div_sync <= 0;
    note("div_sync on the aligned phase");
    wait_done(40000);

    // div_sync on a misaligned phase while idle: both sides move together
    for (int k = 0; k < 4; k++) begin
      profile[k].arrive_percent = 0;
    end
    wait_posted_drained();
    cycles(50);
    do begin
      @(negedge clk_core);
    end while (!(lnk_count == 1'b0 && req_count == 2'd0));
    @(posedge clk_core);
    div_sync <= 1;
    @(posedge clk_core);
    div_sync <= 0;
    note("div_sync on a misaligned phase");
    cycles(50);
    send_random(30, 2048, 8, 10);
    wait_done(40000);
  endtask

  task automatic finish_run();
    wait_done(40000);
    cycles(200);
    if (commands_outstanding() != 0) begin
      fail("commands outstanding at the end");
    end

    // Every port's counters against the faults its link sent
    for (int k = 0; k < 4; k++) begin
      check_counts(k, injected_drops[k], injected_errors[k]);
    end
    note($sformatf("%0d commands taken, %0d returned, %0d lost; %0d beats, %0d with ret_error, %0d behind posted writes",
                   commands_accepted, commands_returned, commands_lost, beats_returned, beats_in_error,
                   beats_held_by_order));
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // Each run is its own process, which keeps the simulator's code for each one apart
  initial begin
    initialise();
    seed = 64'd1;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed ^ 64'h7E57_0000);
    $display("test %s seed %0d period %0.3f ns", test, seed, period_ns);
    if (!(test inside {"workload", "single_stream", "random", "ordering", "credits", "errors", "unaligned",
                       "reset_core", "reset_req", "reset_lnk", "reset_ring", "config"})) begin
      fail($sformatf("unknown test %s", test));
    end
    power_up();
    powered = 1;
    wait (run_done);
    finish_run();
  end

  initial begin
    wait (powered);
    if (test == "workload") begin
      run_workload();
      run_done = 1;
    end
  end

  initial begin
    wait (powered);
    if (test == "single_stream") begin
      run_single_stream();
      run_done = 1;
    end
  end

  initial begin
    wait (powered);
    if (test == "random") begin
      run_random();
      run_done = 1;
    end
  end

  initial begin
    wait (powered);
    if (test == "ordering") begin
      run_ordering();
      run_done = 1;
    end
  end

  initial begin
    wait (powered);
    if (test == "credits") begin
      run_credits();
      run_done = 1;
    end
  end

  initial begin
    wait (powered);
    if (test == "errors") begin
      run_errors();
      run_done = 1;
    end
  end

  initial begin
    wait (powered);
    if (test == "unaligned") begin
      run_unaligned();
      run_done = 1;
    end
  end

  initial begin
    wait (powered);
    if (test == "reset_core") begin
      run_reset_core();
      run_done = 1;
    end
  end

  initial begin
    wait (powered);
    if (test == "reset_req") begin
      run_reset_req();
      run_done = 1;
    end
  end

  initial begin
    wait (powered);
    if (test == "reset_lnk") begin
      run_reset_lnk();
      run_done = 1;
    end
  end

  initial begin
    wait (powered);
    if (test == "reset_ring") begin
      run_reset_ring();
      run_done = 1;
    end
  end

  initial begin
    wait (powered);
    if (test == "config") begin
      run_config();
      run_done = 1;
    end
  end

endmodule
