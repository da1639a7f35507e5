package npb_pkg;

  // Sizing
  localparam int REQ_QUEUE_DEPTH = 4;
  localparam int QUEUE_INDEX_WIDTH = 4;
  localparam int PORTS = 4;
  localparam int TAGS = 256;
  localparam int SLOTS = 128;

  // Command link fields
  localparam int CMD_WIDTH = 96;
  localparam int RING_WIDTH = 50;
  localparam logic [7:0] RING_NODE_ID = 8'h10;
  localparam logic [31:0] BLOCK_ID = 32'h4E50_0001;

endpackage
