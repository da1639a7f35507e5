// Register ring node. The ring side holds one message at a time, and a message for
// this node is served by the clk_core side through a four-phase request and
// acknowledge, with the message and the read data held steady while they cross. The
// configuration registers and the status read-back live in clk_core and are reset
// with the core, so a message waits while the core is in reset.
module npb_ring_node
  import npb_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        clk_ring,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic                        rst_ring_n,
  input  logic                        core_rst,

  // Ring
  input  logic                        ring_in_valid,
  output logic                        ring_in_ready,
  input  logic [RING_WIDTH-1:0]       ring_in_data,
  output logic                        ring_out_valid,
  input  logic                        ring_out_ready,
  output logic [RING_WIDTH-1:0]       ring_out_data,

  // Port configuration
  output logic [PORTS-1:0]            port_enable,
  output logic [PORTS-1:0][7:0]       port_quota,
  output logic [PORTS-1:0][7:0]       port_nph,
  output logic [PORTS-1:0][63:12]     port_bar,
  output logic [PORTS-1:0][15:0]      port_req_id,
  output logic [PORTS-1:0][15:0]      port_dev_id,

  // Status
  input  logic [PORTS-1:0][15:0]      drop_count,
  input  logic [PORTS-1:0][15:0]      err_count
);

  logic                  ring_clk;
  logic                  ring_rst;
  logic                  ring_rst_next;
  logic [RING_WIDTH-1:0] message;
  logic                  held;
  logic                  request;
  logic                  ack_seen;
  logic [1:0]            settle;
  logic                  accept;
  logic                  own_message;
  logic                  served;
  logic                  sent;
  logic                  held_next;
  logic                  request_next;
  logic                  message_clk;
  logic                  request_seen;
  logic                  ack;
  logic                  serve;
  logic [7:0]            address;
  logic [31:0]           write_data;
  logic                  write;
  logic [1:0]            read_port;
  logic [63:12]          read_bar;
  logic [31:0]           read_value;
  logic [31:0]           response;
  logic                  response_clk;

  // Ring clock
  // In test mode the ring registers shift on clk_core, like every other chain.
  npb_clk_mux u_clk_mux (
    .clk_func  (clk_ring),
    .clk_test  (clk_core),
    .test_mode (test_mode),
    .clk_out   (ring_clk)
  );

  npb_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_raw (rst_ring_n),
    .rst       (ring_rst),
    .rst_next  (ring_rst_next)
  );

  npb_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  // Ring side
  assign accept = ring_in_valid & ring_in_ready;
  assign own_message = (ring_in_data[47:40] == RING_NODE_ID) & ~ring_in_data[49];
  assign served = request & ack_seen;
  assign sent = ring_out_valid & ring_out_ready;
  assign held_next = accept | (held & ~sent);
  assign request_next = (accept & own_message) | (request & ~ack_seen);

  npb_clk_gate u_message_gate (
    .clk         (ring_clk),
    .enable      (accept | served),
    .test_enable (scan_en),
    .gclk        (message_clk)
  );

  always_ff @(posedge message_clk) begin
    if (accept) begin
      message <= ring_in_data;
    end else begin
      message[49] <= 1'b1;
      if (!message[48]) begin
        message[31:0] <= response;
      end
    end
  end

  // An acknowledge from before a ring reset can still be in its synchronizer, so
  // the node waits two cycles after the reset before it takes a message.
  // ring_in_ready falls one edge before the reset acts, so that no message is taken
  // at the edge that clears the node.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      held <= 1'b0;
      request <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_in_ready <= 1'b0;
      settle <= 2'd0;
    end else begin
      held <= held_next;
      request <= request_next;
      ring_out_valid <= (accept & ~own_message) | served | (ring_out_valid & ~sent);
      ring_in_ready <= ~held_next & ~request_next & ~ack_seen & settle[1] & ~ring_rst_next;
      settle <= {settle[0], 1'b1};
    end
  end

  assign ring_out_data = message;

  // clk_core side
  npb_sync u_request_sync (
    .clk (clk_core),
    .d   (request),
    .q   (request_seen)
  );

  assign serve = request_seen & ~ack & ~core_rst;
  assign address = message[39:32];
  assign write_data = message[31:0];
  assign write = message[48];

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      ack <= 1'b0;
    end else begin
      ack <= request_seen;
    end
  end

  // Registers
  for (genvar k = 0; k < PORTS; k++) begin : g_port
    logic [3:0]   write_register;
    logic         control_clk;
    logic         bar_low_clk;
    logic         bar_high_clk;
    logic         ids_clk;
    logic         enable;
    logic [7:0]   quota;
    logic [7:0]   nph;
    logic [31:12] bar_low;
    logic [31:0]  bar_high;
    logic [15:0]  req_id;
    logic [15:0]  dev_id;

    for (genvar n = 0; n < 4; n++) begin : g_select
      assign write_register[n] = core_rst | (serve & write & (address == 8'(16 * k + n)));
    end

    npb_clk_gate u_control_gate (
      .clk         (clk_core),
      .enable      (write_register[0]),
      .test_enable (scan_en),
      .gclk        (control_clk)
    );

    always_ff @(posedge control_clk) begin
      if (core_rst) begin
        enable <= 1'b0;
        quota <= 8'h40;
        nph <= 8'd0;
      end else begin
        enable <= write_data[0];
        quota <= write_data[15:8];
        nph <= write_data[23:16];
      end
    end

    npb_clk_gate u_bar_low_gate (
      .clk         (clk_core),
      .enable      (write_register[1]),
      .test_enable (scan_en),
      .gclk        (bar_low_clk)
    );

    always_ff @(posedge bar_low_clk) begin
      if (core_rst) begin
        bar_low <= 20'd0;
      end else begin
        bar_low <= write_data[31:12];
      end
    end

    npb_clk_gate u_bar_high_gate (
      .clk         (clk_core),
      .enable      (write_register[2]),
      .test_enable (scan_en),
      .gclk        (bar_high_clk)
    );

    always_ff @(posedge bar_high_clk) begin
      if (core_rst) begin
        bar_high <= 32'd0;
      end else begin
        bar_high <= write_data;
      end
    end

    npb_clk_gate u_ids_gate (
      .clk         (clk_core),
      .enable      (write_register[3]),
      .test_enable (scan_en),
      .gclk        (ids_clk)
    );

    always_ff @(posedge ids_clk) begin
      if (core_rst) begin
        req_id <= 16'd0;
        dev_id <= 16'd0;
      end else begin
        req_id <= write_data[15:0];
        dev_id <= write_data[31:16];
      end
    end

    assign port_enable[k] = enable;
    assign port_quota[k] = quota;
    assign port_nph[k] = nph;
    assign port_bar[k] = {bar_high, bar_low};
    assign port_req_id[k] = req_id;
    assign port_dev_id[k] = dev_id;
  end

  // Read-back
  assign read_port = address[5:4];
  assign read_bar = port_bar[read_port];

  always_comb begin
    read_value = 32'd0;
    if (address == 8'h40) begin
      read_value = BLOCK_ID;
    end else if (address[7:6] == 2'd0) begin
      case (address[3:0])
        4'd0: read_value = {8'd0, port_nph[read_port], port_quota[read_port], 7'd0, port_enable[read_port]};
        4'd1: read_value = {read_bar[31:12], 12'd0};
        4'd2: read_value = read_bar[63:32];
        4'd3: read_value = {port_dev_id[read_port], port_req_id[read_port]};
        4'd4: read_value = {err_count[read_port], drop_count[read_port]};
        default: read_value = 32'd0;
      endcase
    end
  end

  // The response stays put until the next request, long after the ring side has
  // taken it, so it needs no reset.
  npb_clk_gate u_response_gate (
    .clk         (clk_core),
    .enable      (serve),
    .test_enable (scan_en),
    .gclk        (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response <= read_value;
  end

endmodule
