// Scan shift through every chain of a netlist, then div_sync and the phase outputs
`timescale 1ns/1ps

module npb_scan_shift_tb;

  localparam real SHIFT_HALF_NS = 5.0;
  localparam real CORE_HALF_NS = 0.5555;
  localparam int MAX_CHAINS = 12;
  localparam int MAX_HISTORY = 65536;
  localparam int PASSES = 2;

  logic        clk_core = 1'b0;
  logic        div_sync = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic [3:0]  link_phase;
  logic        req_phase;
  real         half_period = SHIFT_HALF_NS;

  // Design under test
  // Resets stay asserted and the functional inputs stay unconnected: shift takes only SI, and
  // the divider phase registers take only div_sync.
`ifdef SCAN_LEVEL_PORT
  npb_port dut (
    .clk_core  (clk_core),
    .div_sync  (div_sync),
    .core_rst  (1'b1),
    .lnk_hold  (1'b1),
    .rst_lnk_n (1'b0),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1:0]),
    .scan_out  (scan_out[1:0]),
    .lc_phase  (link_phase[0])
  );

  assign scan_out[11:2] = '0;
  assign link_phase[3:1] = {3{link_phase[0]}};
  assign req_phase = 1'b0;
  localparam bit HAS_REQ_PHASE = 1'b0;
`else
  npb_top dut (
    .clk_core   (clk_core),
    .clk_ring   (1'b0),
    .div_sync   (div_sync),
    .req_phase  (req_phase),
    .rst_core_n (1'b0),
    .rst_req_n  (1'b0),
    .rst_ring_n (1'b0),
    .rst_lnk_n  (4'h0),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .lc0_phase  (link_phase[0]),
    .lc1_phase  (link_phase[1]),
    .lc2_phase  (link_phase[2]),
    .lc3_phase  (link_phase[3])
  );

  localparam bit HAS_REQ_PHASE = 1'b1;
`endif

  always #(half_period) clk_core = ~clk_core;

  // Chains
  int chain_count = 0;
  int chain_port [MAX_CHAINS];
  int chain_length [MAX_CHAINS];
  bit chain_inverted [MAX_CHAINS];
  int longest = 0;
  bit history [MAX_CHAINS][MAX_HISTORY];
  bit cell_polarity [MAX_CHAINS][MAX_HISTORY];
  int edges = 0;
  int errors = 0;
  int cell_errors = 0;
  int cells_probed = 0;

  task automatic add_chain(input int port, input int length, input bit inverted);
    chain_port[chain_count] = port;
    chain_length[chain_count] = length;
    chain_inverted[chain_count] = inverted;
    chain_count = chain_count + 1;
    if (length > longest) begin
      longest = length;
    end
  endtask

  // Cell probe
  // After a pass of `longest` edges the cell at position p of a chain holds the bit shifted in
  // p + 1 edges before, through the inversions ahead of it.
  task automatic probe(input int chain, input int position, input bit polarity, input logic value, input string name);
    logic expected;
    expected = history[chain][edges - 1 - position] ^ polarity;
    cells_probed = cells_probed + 1;
    if (value !== expected) begin
      cell_errors = cell_errors + 1;
      if (cell_errors <= 20) begin
        $display("SCAN FAIL: chain %0d position %0d %s holds %b, expected %b", chain_port[chain], position,
                 name, value, expected);
      end
    end
  endtask

`include "scan_chains.svh"

  // Shift
  // scan_out is compared before each edge, once the chain has filled.
  task automatic shift(input int count, input int pass);
    int chain;
    logic expected;
    repeat (count) begin
      @(negedge clk_core);
      for (chain = 0; chain < chain_count; chain++) begin
        if (edges >= chain_length[chain]) begin
          expected = history[chain][edges - chain_length[chain]] ^ chain_inverted[chain];
          if (scan_out[chain_port[chain]] !== expected) begin
            errors = errors + 1;
            if (errors <= 20) begin
              $display("SCAN FAIL: scan_out[%0d] %b before edge %0d, expected %b", chain_port[chain],
                       scan_out[chain_port[chain]], edges, expected);
            end
          end
        end
      end
      for (chain = 0; chain < chain_count; chain++) begin
        history[chain][edges] = pattern(chain, edges, pass);
        scan_in[chain_port[chain]] = history[chain][edges];
      end
      @(posedge clk_core);
      edges = edges + 1;
      if (edges % 1000 == 0) begin
        $display("%0d shift edges", edges);
        $fflush;
      end
    end
  endtask

  // Patterns
  // The first pass is pseudo-random, and scan_out is compared with it while the second is loaded.
  // The second alternates the values that the cells will show, so that a cell listed one place
  // off always fails.
  function automatic bit pattern(input int chain, input int edge_index, input int pass);
    int position;
    bit shown;
    position = (pass + 1) * longest - 1 - edge_index;
    shown = (pass == 1) ? position[0] : ((position * 1103515245 + chain * 12345 + 7) >> 13) & 1;
    return (position < chain_length[chain]) ? shown ^ cell_polarity[chain][position] : 1'b0;
  endfunction

  // Phase outputs
  int phase_errors = 0;

  task automatic check_phase(input int edge_index);
    if (link_phase !== {4{edge_index % 2 == 0}}) begin
      phase_errors = phase_errors + 1;
      $display("SCAN FAIL: lcK_phase %b in the cycle after edge %0d of div_sync", link_phase, edge_index);
    end
    if (HAS_REQ_PHASE && req_phase !== (edge_index % 4 == 0)) begin
      phase_errors = phase_errors + 1;
      $display("SCAN FAIL: req_phase %b in the cycle after edge %0d of div_sync", req_phase, edge_index);
    end
  endtask

  initial begin
    describe_chains();
    if (chain_count == 0 || longest == 0 || PASSES * longest > MAX_HISTORY) begin
      $display("SCAN FAIL: %0d chains, longest %0d", chain_count, longest);
      $finish;
    end
    $display("%0d chains, longest %0d cycles", chain_count, longest);

    // Load and look at every cell, twice
    for (int pass = 0; pass < PASSES; pass++) begin
      shift(longest, pass);
      #1;
      probe_cells();
    end
    $display("cells probed %0d, wrong %0d, scan_out bits wrong %0d", cells_probed, cell_errors, errors);

    // Functional mode, div_sync, phase outputs
    // Edge 0 samples div_sync high, and the phase registers follow from edge 1 on.
    @(negedge clk_core);
    scan_en = 1'b0;
    test_mode = 1'b0;
    half_period = CORE_HALF_NS;
    repeat (4) @(negedge clk_core);
    div_sync = 1'b1;
    @(posedge clk_core);
    @(negedge clk_core);
    div_sync = 1'b0;
    for (int edge_index = 1; edge_index <= 16; edge_index++) begin
      @(posedge clk_core);
      @(negedge clk_core);
      check_phase(edge_index);
    end

    if (errors == 0 && cell_errors == 0 && phase_errors == 0 && cells_probed > 0) begin
      $display("SCAN PASS: %0d chains, %0d cells, phase outputs aligned after div_sync", chain_count, cells_probed);
    end else begin
      $display("SCAN FAIL: %0d scan_out, %0d cell and %0d phase mismatches", errors, cell_errors, phase_errors);
    end
    $finish;
  end

endmodule
