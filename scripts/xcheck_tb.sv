// Four-state check of npb_top's outputs after reset, for Icarus on the RTL or a netlist
`timescale 1ns/1ps

module npb_xcheck_tb;

  localparam real CORE_HALF_NS = 0.5555;
  localparam real RING_HALF_NS = 5.0;
  localparam int SETTLE_CYCLES = 40;
  localparam int CHECK_CYCLES = 1500;

  // Clocks, resets and test
  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         div_sync = 1'b0;
  logic         req_phase;
  logic         rst_core_n = 1'b0;
  logic         rst_req_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic [3:0]   rst_lnk_n = 4'h0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  logic [11:0]  scan_out;

  // Command link and return stream
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [95:0]  cmd_data = '0;
  logic         ret_valid;
  logic         ret_ready = 1'b1;
  logic [511:0] ret_data;
  logic [5:0]   ret_stream;
  logic [7:0]   ret_user;
  logic         ret_first;
  logic         ret_last;
  logic [5:0]   ret_start;
  logic [5:0]   ret_end;
  logic         ret_error;

  // Link controllers, idle apart from taking requests
  logic         lc0_req_valid, lc1_req_valid, lc2_req_valid, lc3_req_valid;
  logic [127:0] lc0_req_hdr, lc1_req_hdr, lc2_req_hdr, lc3_req_hdr;
  logic         lc0_active, lc1_active, lc2_active, lc3_active;
  logic         lc0_phase, lc1_phase, lc2_phase, lc3_phase;
  logic         lc_req_ready = 1'b1;
  logic         lc_cpl_valid = 1'b0;
  logic         lc_cpl_sop = 1'b0;
  logic         lc_cpl_eop = 1'b0;
  logic [95:0]  lc_cpl_hdr = '0;
  logic [255:0] lc_cpl_data = '0;
  logic [3:0]   lc_cred = 4'h0;
  logic         lc_pw_arrive = 1'b0;
  logic [15:0]  lc_pw_rid = '0;
  logic         lc_pw_commit = 1'b0;

  // Register ring
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [49:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b1;
  logic [49:0]  ring_out_data;

  npb_top dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .div_sync       (div_sync),
    .req_phase      (req_phase),
    .rst_core_n     (rst_core_n),
    .rst_req_n      (rst_req_n),
    .rst_ring_n     (rst_ring_n),
    .rst_lnk_n      (rst_lnk_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .ret_valid      (ret_valid),
    .ret_ready      (ret_ready),
    .ret_data       (ret_data),
    .ret_stream     (ret_stream),
    .ret_user       (ret_user),
    .ret_first      (ret_first),
    .ret_last       (ret_last),
    .ret_start      (ret_start),
    .ret_end        (ret_end),
    .ret_error      (ret_error),
    .lc0_req_valid  (lc0_req_valid),
    .lc0_req_ready  (lc_req_ready),
    .lc0_req_hdr    (lc0_req_hdr),
    .lc0_cpl_valid  (lc_cpl_valid),
    .lc0_cpl_sop    (lc_cpl_sop),
    .lc0_cpl_eop    (lc_cpl_eop),
    .lc0_cpl_hdr    (lc_cpl_hdr),
    .lc0_cpl_data   (lc_cpl_data),
    .lc0_cred       (lc_cred),
    .lc0_pw_arrive  (lc_pw_arrive),
    .lc0_pw_rid     (lc_pw_rid),
    .lc0_pw_commit  (lc_pw_commit),
    .lc0_active     (lc0_active),
    .lc0_phase      (lc0_phase),
    .lc1_req_valid  (lc1_req_valid),
    .lc1_req_ready  (lc_req_ready),
    .lc1_req_hdr    (lc1_req_hdr),
    .lc1_cpl_valid  (lc_cpl_valid),
    .lc1_cpl_sop    (lc_cpl_sop),
    .lc1_cpl_eop    (lc_cpl_eop),
    .lc1_cpl_hdr    (lc_cpl_hdr),
    .lc1_cpl_data   (lc_cpl_data),
    .lc1_cred       (lc_cred),
    .lc1_pw_arrive  (lc_pw_arrive),
    .lc1_pw_rid     (lc_pw_rid),
    .lc1_pw_commit  (lc_pw_commit),
    .lc1_active     (lc1_active),
    .lc1_phase      (lc1_phase),
    .lc2_req_valid  (lc2_req_valid),
    .lc2_req_ready  (lc_req_ready),
    .lc2_req_hdr    (lc2_req_hdr),
    .lc2_cpl_valid  (lc_cpl_valid),
    .lc2_cpl_sop    (lc_cpl_sop),
    .lc2_cpl_eop    (lc_cpl_eop),
    .lc2_cpl_hdr    (lc_cpl_hdr),
    .lc2_cpl_data   (lc_cpl_data),
    .lc2_cred       (lc_cred),
    .lc2_pw_arrive  (lc_pw_arrive),
    .lc2_pw_rid     (lc_pw_rid),
    .lc2_pw_commit  (lc_pw_commit),
    .lc2_active     (lc2_active),
    .lc2_phase      (lc2_phase),
    .lc3_req_valid  (lc3_req_valid),
    .lc3_req_ready  (lc_req_ready),
    .lc3_req_hdr    (lc3_req_hdr),
    .lc3_cpl_valid  (lc_cpl_valid),
    .lc3_cpl_sop    (lc_cpl_sop),
    .lc3_cpl_eop    (lc_cpl_eop),
    .lc3_cpl_hdr    (lc_cpl_hdr),
    .lc3_cpl_data   (lc_cpl_data),
    .lc3_cred       (lc_cred),
    .lc3_pw_arrive  (lc_pw_arrive),
    .lc3_pw_rid     (lc_pw_rid),
    .lc3_pw_commit  (lc_pw_commit),
    .lc3_active     (lc3_active),
    .lc3_phase      (lc3_phase),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data)
  );

  always #(CORE_HALF_NS) clk_core = ~clk_core;
  always #(RING_HALF_NS) clk_ring = ~clk_ring;

  // Edges since div_sync
  // Edge 0 samples div_sync high, so clk_req rises at every fourth edge after it.
  int edge_count = 0;
  logic aligned = 1'b0;

  always @(posedge clk_core) begin
    if (div_sync) begin
      edge_count <= 0;
      aligned <= 1'b1;
    end else begin
      edge_count <= edge_count + 1;
    end
  end

  // Control outputs
  // ret_data, lcK_req_hdr and ring_out_data are data, judged only while their valid is high.
  // scan_out shows the last register of a chain in functional mode, which is data too.
  // Each output keeps its place in the order of the calls below, for the summary at the end.
  logic checking = 1'b0;
  int unknown_count = 0;
  int output_index = 0;
  string output_name [64];
  int unknown_cycles [64];

  task automatic judge(input string name, input logic [511:0] value, input int width);
    logic [511:0] mask;
    mask = (width == 512) ? {512{1'b1}} : ((512'd1 << width) - 512'd1);
    output_name[output_index] = name;
    if ($isunknown(value & mask)) begin
      unknown_count = unknown_count + 1;
      unknown_cycles[output_index] = unknown_cycles[output_index] + 1;
      if (unknown_count <= 20) begin
        $display("XCHECK FAIL %0.1f ns: %s = %0h", $realtime, name, value & mask);
      end
    end
    output_index = output_index + 1;
  endtask

  always @(negedge clk_core) begin
    output_index = 0;
    if (checking) begin
      judge("req_phase", req_phase, 1);
      judge("cmd_ready", cmd_ready, 1);
      judge("ret_valid", ret_valid, 1);
      judge("ret_stream", ret_stream, 6);
      judge("ret_user", ret_user, 8);
      judge("ret_first", ret_first, 1);
      judge("ret_last", ret_last, 1);
      judge("ret_start", ret_start, 6);
      judge("ret_end", ret_end, 6);
      judge("ret_error", ret_error, 1);
      judge("lc0_req_valid", lc0_req_valid, 1);
      judge("lc1_req_valid", lc1_req_valid, 1);
      judge("lc2_req_valid", lc2_req_valid, 1);
      judge("lc3_req_valid", lc3_req_valid, 1);
      judge("lc0_active", lc0_active, 1);
      judge("lc1_active", lc1_active, 1);
      judge("lc2_active", lc2_active, 1);
      judge("lc3_active", lc3_active, 1);
      judge("lc0_phase", lc0_phase, 1);
      judge("lc1_phase", lc1_phase, 1);
      judge("lc2_phase", lc2_phase, 1);
      judge("lc3_phase", lc3_phase, 1);
      judge("ring_in_ready", ring_in_ready, 1);
      judge("ring_out_valid", ring_out_valid, 1);
      judge("ring_out_data", (ring_out_valid === 1'b1) ? ring_out_data : '0, 50);
      judge("ret_data", (ret_valid === 1'b1) ? ret_data : '0, 512);
      judge("lc0_req_hdr", (lc0_req_valid === 1'b1) ? lc0_req_hdr : '0, 128);
      judge("lc1_req_hdr", (lc1_req_valid === 1'b1) ? lc1_req_hdr : '0, 128);
      judge("lc2_req_hdr", (lc2_req_valid === 1'b1) ? lc2_req_hdr : '0, 128);
      judge("lc3_req_hdr", (lc3_req_valid === 1'b1) ? lc3_req_hdr : '0, 128);
    end
  end

  // Phase outputs against div_sync
  // lcK_phase and req_phase are high in the cycle that starts at a divided clock's edge.
  always @(negedge clk_core) begin
    if (checking && aligned) begin
      if (req_phase !== (edge_count % 4 == 0)) begin
        unknown_count = unknown_count + 1;
        $display("XCHECK FAIL %0.1f ns: req_phase %b after edge %0d", $realtime, req_phase, edge_count);
      end
      if ({lc3_phase, lc2_phase, lc1_phase, lc0_phase} !== {4{edge_count % 2 == 0}}) begin
        unknown_count = unknown_count + 1;
        $display("XCHECK FAIL %0.1f ns: lcK_phase %b after edge %0d", $realtime,
                 {lc3_phase, lc2_phase, lc1_phase, lc0_phase}, edge_count);
      end
    end
  end

  // Traffic seen
  int requests = 0;
  int ring_messages = 0;

  always @(posedge clk_core) begin
    if (checking) begin
      requests = requests + (lc0_req_valid === 1'b1) + (lc1_req_valid === 1'b1)
                          + (lc2_req_valid === 1'b1) + (lc3_req_valid === 1'b1);
      ring_messages = ring_messages + (ring_out_valid === 1'b1);
    end
  end

  // Ring write
  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    @(negedge clk_ring);
    ring_in_data = {1'b0, 1'b1, 8'h10, address, value};
    ring_in_valid = 1'b1;
    @(posedge clk_ring);
    while (ring_in_ready !== 1'b1) begin
      @(posedge clk_ring);
    end
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
  endtask

  // Command on clk_req
  // The command link changes only after a clk_req edge, which is every fourth clk_core edge.
  task automatic send_command(input logic [63:0] offset, input logic [11:0] len_m1, input logic [5:0] stream);
    @(negedge clk_core);
    cmd_data = {8'(stream), 1'b0, 1'b0, 1'b0, 3'd0, stream, len_m1, offset};
    cmd_valid = 1'b1;
    forever begin
      @(posedge clk_core);
      if (edge_count % 4 == 0 && cmd_ready === 1'b1) begin
        break;
      end
    end
    @(negedge clk_core);
    cmd_valid = 1'b0;
  endtask

  // Reset sequence, then traffic
  initial begin
    repeat (8) @(negedge clk_core);
    div_sync = 1'b1;
    @(negedge clk_core);
    div_sync = 1'b0;
    repeat (24) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_req_n = 1'b1;
    rst_ring_n = 1'b1;
    rst_lnk_n = 4'hf;
    repeat (SETTLE_CYCLES) @(negedge clk_core);
    checking = 1'b1;

    for (int port = 0; port < 4; port++) begin
      ring_write(8'(16 * port), 32'h0000_0101);
    end
    for (int command = 0; command < 8; command++) begin
      send_command(64'(command * 4096 + command * 96), 12'(64 * command + 63), 6'(command));
    end
  end

  // Verdict
  initial begin
    #(2.0 * CORE_HALF_NS * (34 + SETTLE_CYCLES + CHECK_CYCLES));
    $display("cycles with a request valid %0d, with a ring message out %0d", requests, ring_messages);
    for (int index = 0; index < 64; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("XCHECK FAIL: %s unknown in %0d cycles", output_name[index], unknown_cycles[index]);
      end
    end
    if (requests == 0 || ring_messages == 0) begin
      $display("XCHECK FAIL: the traffic did not reach the link and ring outputs");
    end else if (unknown_count == 0) begin
      $display("XCHECK PASS: outputs known for %0d clk_core cycles after reset", CHECK_CYCLES);
    end else begin
      $display("XCHECK FAIL: %0d unknown or wrong values", unknown_count);
    end
    $finish;
  end

endmodule
