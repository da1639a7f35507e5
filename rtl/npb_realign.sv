// The payload datapath rotates each completion beat by its Lower Address, so that every
// DW sits in its lane of the 32-byte word, and delays it until the tag lookup returns.
// A word takes its upper lanes from the current beat and its lower lanes from the
// previous one, and the flush word at the end of a completion is the current beat
// alone. The bank choice and lane mix are decoded in clk_lnk, so one mux level is left
// before the clk_core write registers.
module npb_realign (
  input  logic         clk_core,
  input  logic         clk_lnk,
  input  logic         core_reset,
  input  logic         lnk_phase,
  input  logic         scan_en,
  input  logic [255:0] data,
  input  logic [2:0]   rotate,
  input  logic         beat_valid,
  input  logic         even_valid,
  input  logic [7:0]   even_row,
  input  logic [7:0]   even_select,
  input  logic         odd_valid,
  input  logic [7:0]   odd_row,
  input  logic [7:0]   odd_select,
  output logic         cb_even_valid,
  output logic [7:0]   cb_even_row,
  output logic [255:0] cb_even_data,
  output logic         cb_odd_valid,
  output logic [7:0]   cb_odd_row,
  output logic [255:0] cb_odd_data
);

  // Rotate left by whole DW lanes
  logic [255:0] rotate_one;
  logic [255:0] rotate_two;
  logic [255:0] rotated;

  assign rotate_one = rotate[0] ? {data[223:0], data[255:224]} : data;
  assign rotate_two = rotate[1] ? {rotate_one[191:0], rotate_one[255:192]} : rotate_one;
  assign rotated = rotate[2] ? {rotate_two[127:0], rotate_two[255:128]} : rotate_two;

  // Delay line, matched to the tag lookup
  logic [255:0] delay [4];

  always_ff @(posedge clk_lnk) begin
    delay[0] <= rotated;
    delay[1] <= delay[0];
    delay[2] <= delay[1];
    delay[3] <= delay[2];
  end

  // Current and previous beat of the completion
  logic         beat_clock;
  logic [255:0] current;
  logic [255:0] previous;

  npb_clk_gate u_beat_gate (
    .clk         (clk_lnk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gclk        (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    current <= delay[3];
    previous <= current;
  end

  // Buffer writes, launched at the clk_core edge after a clk_lnk edge
  logic even_load;
  logic odd_load;
  logic even_clock;
  logic odd_clock;

  assign even_load = lnk_phase & even_valid;
  assign odd_load = lnk_phase & odd_valid;

  npb_clk_gate u_even_gate (
    .clk         (clk_core),
    .enable      (even_load),
    .test_enable (scan_en),
    .gclk        (even_clock)
  );

  npb_clk_gate u_odd_gate (
    .clk         (clk_core),
    .enable      (odd_load),
    .test_enable (scan_en),
    .gclk        (odd_clock)
  );

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cb_even_valid <= 1'b0;
      cb_odd_valid <= 1'b0;
    end else begin
      cb_even_valid <= even_load;
      cb_odd_valid <= odd_load;
    end
  end

  always_ff @(posedge even_clock) begin
    cb_even_row <= even_row;
    for (int lane = 0; lane < 8; lane++) begin
      cb_even_data[32*lane +: 32] <= even_select[lane] ? previous[32*lane +: 32] : current[32*lane +: 32];
    end
  end

  always_ff @(posedge odd_clock) begin
    cb_odd_row <= odd_row;
    for (int lane = 0; lane < 8; lane++) begin
      cb_odd_data[32*lane +: 32] <= odd_select[lane] ? previous[32*lane +: 32] : current[32*lane +: 32];
    end
  end

endmodule
