// One port's tag table and completion buffer, with the registers that drive them.
// Each SRAM alternates between the partition's writes and the reads, one clk_core
// cycle each per clk_lnk cycle. Ports 0 and 2 write at the edge after the partition's
// launch and ports 1 and 3 one edge later, through one more register stage, so that
// two ports' buffers are free for return reads in every cycle. Tag lookups take the
// other phase, and their data reaches the partition five edges after the launch on
// both kinds of port.
module npb_slot_store #(
  parameter bit ODD_PORT = 1'b0
) (
  input  logic         clk_core,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         div_sync,

  // Tag table access
  input  logic         tt_wr_valid,
  input  logic [7:0]   tt_wr_tag,
  input  logic [63:0]  tt_wr_data,
  input  logic         tt_rd_valid,
  input  logic [7:0]   tt_rd_tag,
  output logic [63:0]  tt_rd_data,

  // Completion buffer writes
  input  logic         cb_even_valid,
  input  logic [7:0]   cb_even_row,
  input  logic [255:0] cb_even_data,
  input  logic         cb_odd_valid,
  input  logic [7:0]   cb_odd_row,
  input  logic [255:0] cb_odd_data,

  // Return reads
  input  logic         read_valid,
  input  logic [7:0]   read_row,
  output logic [255:0] read_even,
  output logic [255:0] read_odd
);

  logic         write_turn;
  logic         tag_write_valid;
  logic [7:0]   tag_write_tag;
  logic [63:0]  tag_write_data;
  logic         tag_read_valid;
  logic [7:0]   tag_read_tag;
  logic         even_write_valid;
  logic [7:0]   even_write_row;
  logic [255:0] even_write_data;
  logic         odd_write_valid;
  logic [7:0]   odd_write_row;
  logic [255:0] odd_write_data;
  logic         tag_ce;
  logic         tag_we;
  logic [7:0]   tag_addr;
  logic [63:0]  tag_wdata;
  logic [63:0]  tag_rdata;
  logic         tag_data_valid;
  logic         tag_output_load;
  logic [63:0]  tag_output_source;
  logic         even_ce;
  logic         even_we;
  logic [7:0]   even_addr;
  logic [255:0] even_wdata;
  logic         odd_ce;
  logic         odd_we;
  logic [7:0]   odd_addr;
  logic [255:0] odd_wdata;
  logic         tag_data_clk;
  logic         even_data_clk;
  logic         odd_data_clk;
  logic         output_clk;

  // Local copy of the clk_lnk phase
  // Each copy keeps the divider's counter off a die-wide net. Like that counter it
  // takes no reset, and div_sync clears it on the same edge, so the two agree.
  logic cycle_b;

  always_ff @(posedge clk_core) begin
    cycle_b <= div_sync ? 1'b0 : ~cycle_b;
  end

  // The next edge loads a write into the SRAM input registers. cycle_b is high in the
  // cycle in which the partition's writes are on the boundary.
  assign write_turn = ODD_PORT ? ~cycle_b : cycle_b;

  // Write and lookup sources
  if (ODD_PORT) begin : g_odd
    logic         tt_wr_valid_q;
    logic [7:0]   tt_wr_tag_q;
    logic [63:0]  tt_wr_data_q;
    logic         cb_even_valid_q;
    logic [7:0]   cb_even_row_q;
    logic [255:0] cb_even_data_q;
    logic         cb_odd_valid_q;
    logic [7:0]   cb_odd_row_q;
    logic [255:0] cb_odd_data_q;
    logic         tt_wr_clk;
    logic         cb_even_clk;
    logic         cb_odd_clk;
    logic         rdata_clk;
    logic [63:0]  tag_rdata_q;
    logic         tag_data_valid_q;

    // Boundary registers, one stage ahead of the SRAM input registers
    always_ff @(posedge clk_core) begin
      if (core_rst) begin
        tt_wr_valid_q <= 1'b0;
        cb_even_valid_q <= 1'b0;
        cb_odd_valid_q <= 1'b0;
      end else begin
        tt_wr_valid_q <= tt_wr_valid;
        cb_even_valid_q <= cb_even_valid;
        cb_odd_valid_q <= cb_odd_valid;
      end
    end

    npb_clk_gate u_tt_wr_gate (
      .clk         (clk_core),
      .enable      (tt_wr_valid),
      .test_enable (scan_en),
      .gclk        (tt_wr_clk)
    );

    always_ff @(posedge tt_wr_clk) begin
      tt_wr_tag_q <= tt_wr_tag;
      tt_wr_data_q <= tt_wr_data;
    end

    npb_clk_gate u_cb_even_gate (
      .clk         (clk_core),
      .enable      (cb_even_valid),
      .test_enable (scan_en),
      .gclk        (cb_even_clk)
    );

    always_ff @(posedge cb_even_clk) begin
      cb_even_row_q <= cb_even_row;
      cb_even_data_q <= cb_even_data;
    end

    npb_clk_gate u_cb_odd_gate (
      .clk         (clk_core),
      .enable      (cb_odd_valid),
      .test_enable (scan_en),
      .gclk        (cb_odd_clk)
    );

    always_ff @(posedge cb_odd_clk) begin
      cb_odd_row_q <= cb_odd_row;
      cb_odd_data_q <= cb_odd_data;
    end

    assign tag_write_valid = tt_wr_valid_q;
    assign tag_write_tag = tt_wr_tag_q;
    assign tag_write_data = tt_wr_data_q;
    assign even_write_valid = cb_even_valid_q;
    assign even_write_row = cb_even_row_q;
    assign even_write_data = cb_even_data_q;
    assign odd_write_valid = cb_odd_valid_q;
    assign odd_write_row = cb_odd_row_q;
    assign odd_write_data = cb_odd_data_q;
    assign tag_read_valid = tt_rd_valid;
    assign tag_read_tag = tt_rd_tag;

    // Lookup data, one more register to reach the common latency
    always_ff @(posedge clk_core) begin
      if (core_rst) begin
        tag_data_valid_q <= 1'b0;
      end else begin
        tag_data_valid_q <= tag_data_valid;
      end
    end

    npb_clk_gate u_rdata_gate (
      .clk         (clk_core),
      .enable      (tag_data_valid),
      .test_enable (scan_en),
      .gclk        (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
      tag_rdata_q <= tag_rdata;
    end

    assign tag_output_load = tag_data_valid_q;
    assign tag_output_source = tag_rdata_q;
  end else begin : g_even
    logic       tt_rd_valid_q;
    logic [7:0] tt_rd_tag_q;

    // Lookup waits one cycle for the read phase
    always_ff @(posedge clk_core) begin
      if (core_rst) begin
        tt_rd_valid_q <= 1'b0;
      end else begin
        tt_rd_valid_q <= tt_rd_valid;
      end
    end

    always_ff @(posedge clk_core) begin
      tt_rd_tag_q <= tt_rd_tag;
    end

    assign tag_write_valid = tt_wr_valid;
    assign tag_write_tag = tt_wr_tag;
    assign tag_write_data = tt_wr_data;
    assign even_write_valid = cb_even_valid;
    assign even_write_row = cb_even_row;
    assign even_write_data = cb_even_data;
    assign odd_write_valid = cb_odd_valid;
    assign odd_write_row = cb_odd_row;
    assign odd_write_data = cb_odd_data;
    assign tag_read_valid = tt_rd_valid_q;
    assign tag_read_tag = tt_rd_tag_q;
    assign tag_output_load = tag_data_valid;
    assign tag_output_source = tag_rdata;
  end

  // Tag SRAM input registers
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      tag_ce <= 1'b0;
      tag_we <= 1'b0;
    end else if (write_turn) begin
      tag_ce <= tag_write_valid;
      tag_we <= 1'b1;
    end else begin
      tag_ce <= tag_read_valid;
      tag_we <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (write_turn) begin
      tag_addr <= tag_write_tag;
    end else begin
      tag_addr <= tag_read_tag;
    end
  end

  npb_clk_gate u_tag_data_gate (
    .clk         (clk_core),
    .enable      (write_turn & tag_write_valid),
    .test_enable (scan_en),
    .gclk        (tag_data_clk)
  );

  always_ff @(posedge tag_data_clk) begin
    tag_wdata <= tag_write_data;
  end

  npb_sram_256x64 u_tag (
    .clk    (clk_core),
    .enable (tag_ce),
    .write  (tag_we),
    .addr   (tag_addr),
    .wdata  (tag_wdata),
    .rdata  (tag_rdata)
  );

  // Lookup result
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      tag_data_valid <= 1'b0;
    end else begin
      tag_data_valid <= tag_ce & ~tag_we;
    end
  end

  npb_clk_gate u_output_gate (
    .clk         (clk_core),
    .enable      (tag_output_load),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    tt_rd_data <= tag_output_source;
  end

  // Even bank input registers
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      even_ce <= 1'b0;
      even_we <= 1'b0;
    end else if (write_turn) begin
      even_ce <= even_write_valid;
      even_we <= 1'b1;
    end else begin
      even_ce <= read_valid;
      even_we <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (write_turn) begin
      even_addr <= even_write_row;
    end else begin
      even_addr <= read_row;
    end
  end

  npb_clk_gate u_even_data_gate (
    .clk         (clk_core),
    .enable      (write_turn & even_write_valid),
    .test_enable (scan_en),
    .gclk        (even_data_clk)
  );

  always_ff @(posedge even_data_clk) begin
    even_wdata <= even_write_data;
  end

  npb_sram_256x256 u_cbuf_even (
    .clk    (clk_core),
    .enable (even_ce),
    .write  (even_we),
    .addr   (even_addr),
    .wdata  (even_wdata),
    .rdata  (read_even)
  );

  // Odd bank input registers
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      odd_ce <= 1'b0;
      odd_we <= 1'b0;
    end else if (write_turn) begin
      odd_ce <= odd_write_valid;
      odd_we <= 1'b1;
    end else begin
      odd_ce <= read_valid;
      odd_we <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (write_turn) begin
      odd_addr <= odd_write_row;
    end else begin
      odd_addr <= read_row;
    end
  end

  npb_clk_gate u_odd_data_gate (
    .clk         (clk_core),
    .enable      (write_turn & odd_write_valid),
    .test_enable (scan_en),
    .gclk        (odd_data_clk)
  );

  always_ff @(posedge odd_data_clk) begin
    odd_wdata <= odd_write_data;
  end

  npb_sram_256x256 u_cbuf_odd (
    .clk    (clk_core),
    .enable (odd_ce),
    .write  (odd_we),
    .addr   (odd_addr),
    .wdata  (odd_wdata),
    .rdata  (read_odd)
  );

  // Schedule checks
  always_ff @(posedge clk_core) begin
    if (!core_rst) begin
      assert (cycle_b || !(tt_wr_valid || tt_rd_valid || cb_even_valid || cb_odd_valid))
        else $error("tag or buffer access launched outside the second cycle of clk_lnk");
      assert (!(read_valid && write_turn))
        else $error("return read in a write cycle");
    end
  end

endmodule
