// Command link input. Commands are registered and queued on clk_req, with their
// request and slot counts worked out on the way into the queue. The queue head moves
// into a clk_core holding register at a clk_req edge whenever that register is empty,
// and stays there until steering dispatches it, however many cycles that takes.
module npb_cmd_ingress
  import npb_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 clk_req,
  input  logic                 scan_en,
  input  logic                 rst_req_n,
  input  logic                 lnk_hold,
  input  logic                 core_rst,
  input  logic                 req_edge_next,

  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  logic [CMD_WIDTH-1:0] cmd_data,

  output logic                 hold_valid,
  output logic [CMD_WIDTH-1:0] hold_command,
  output logic [3:0]           hold_nreq,
  output logic [5:0]           hold_nslot,
  output logic                 hold_load,
  output logic [3:0]           head_nreq,
  output logic [5:0]           head_nslot,
  input  logic                 dispatch
);

  localparam int ENTRIES = 4;
  localparam int ENTRY_WIDTH = CMD_WIDTH + 10;

  logic                   req_sync_rst;
  logic                   req_sync_rst_next;
  logic                   hold_seen;
  logic                   req_rst;
  logic                   req_rst_next;
  logic                   accept;
  logic                   in_clk;
  logic                   in_valid;
  logic [CMD_WIDTH-1:0]   in_data;
  logic [3:0]             req_blocks;
  logic [5:0]             slot_blocks;
  logic [3:0]             in_nreq;
  logic [5:0]             in_nslot;
  logic [ENTRIES-1:0][ENTRY_WIDTH-1:0] entry;
  logic [1:0]             write_ptr;
  logic [1:0]             read_ptr;
  logic [2:0]             count;
  logic [2:0]             count_next;
  logic                   push;
  logic                   take;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic                   hold_clk;

  // clk_req reset
  npb_reset_sync u_req_reset (
    .clk       (clk_req),
    .rst_n_raw (rst_req_n),
    .rst       (req_sync_rst),
    .rst_next  (req_sync_rst_next)
  );

  // The core sequencer holds the command link in reset around every core reset. Its
  // hold is registered on clk_req first, so that cmd_ready falls one clk_req edge
  // before the command link enters reset, whichever source starts it.
  always_ff @(posedge clk_req) begin
    hold_seen <= lnk_hold;
  end

  assign req_rst = req_sync_rst | hold_seen;
  assign req_rst_next = req_sync_rst_next | lnk_hold;

  // Input register
  assign accept = cmd_valid & cmd_ready;

  npb_clk_gate u_in_gate (
    .clk         (clk_req),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= cmd_data;
  end

  always_ff @(posedge clk_req) begin
    if (req_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  // Request and slot counts
  // Only the offset bits below the block size matter, because the length is at
  // most 4 KB and the counts are differences of block numbers.
  assign req_blocks = 4'(({4'd0, in_data[8:0]} + {1'b0, in_data[75:64]}) >> 9);
  assign slot_blocks = 6'(({6'd0, in_data[6:0]} + {1'b0, in_data[75:64]}) >> 7);
  assign in_nreq = req_blocks + 4'd1;
  assign in_nslot = slot_blocks + 6'd1;

  // Queue
  assign push = in_valid;
  assign count_next = count + {2'd0, push} - {2'd0, take};

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] stored;

    npb_clk_gate u_gate (
      .clk         (clk_req),
      .enable      (push && (write_ptr == 2'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {in_nslot, in_nreq, in_data};
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk_req) begin
    if (req_rst) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 2'd1;
      end
      if (take) begin
        read_ptr <= read_ptr + 2'd1;
      end
      count <= count_next;
    end
  end

  // cmd_ready is a register, so it also counts the command in the input register.
  always_ff @(posedge clk_req) begin
    if (req_rst || req_rst_next) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= ({1'b0, count_next} + {3'd0, accept}) <= 4'd3;
    end
  end

  assign head_entry = entry[read_ptr];

  // Hand-over to clk_core
  // The take decision is made in clk_core in the cycle before a clk_req edge and is
  // the queue's pop at that edge, so both sides move the command at the same edge.
  assign take = req_edge_next & ~hold_valid & (count != 3'd0) & ~req_rst & ~core_rst;

  npb_clk_gate u_hold_gate (
    .clk         (clk_core),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    {hold_nslot, hold_nreq, hold_command} <= head_entry;
  end

  // A command still in the holding register is lost with a command link reset.
  always_ff @(posedge clk_core) begin
    if (core_rst || req_rst) begin
      hold_valid <= 1'b0;
    end else if (take) begin
      hold_valid <= 1'b1;
    end else if (dispatch) begin
      hold_valid <= 1'b0;
    end
  end

  assign hold_load = take;
  assign head_nreq = head_entry[CMD_WIDTH +: 4];
  assign head_nslot = head_entry[CMD_WIDTH + 4 +: 6];

  // Checks
  always_ff @(posedge clk_req) begin
    if (!req_rst) begin
      assert (!(push && count == 3'(ENTRIES) && !take))
        else $error("command queue overflow");
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst) begin
      assert (!dispatch || hold_valid)
        else $error("dispatch without a held command");
    end
  end

endmodule
