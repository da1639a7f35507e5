// Core reset sequencer. A request on rst_core_n first raises lnk_hold, which stops
// the command link and every port's link logic, and core_rst follows eight cycles
// later. core_rst stays up for at least eight cycles and for as long as the request
// lasts, and lnk_hold drops eight cycles after core_rst, so that cmd_ready and the
// lcK_active outputs fall before the core state is cleared and rise after it is valid.
module npb_reset_ctl (
  input  logic clk_core,
  input  logic rst_core_n,
  output logic lnk_hold,
  output logic core_rst
);

  localparam int LEAD = 8;
  localparam int HOLD = 8;
  localparam int TRAIL = 8;

  logic            core_request;
  logic [LEAD-1:0] request_delay;
  logic            late_request;
  logic [4:0]      since_request;

  npb_reset_sync u_sync (
    .clk       (clk_core),
    .rst_n_raw (rst_core_n),
    .rst       (core_request),
    // verilator lint_off PINCONNECTEMPTY
    .rst_next  ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // Request delayed by the lead time
  // A shift register rather than a state machine, so that the sequence starts from
  // any power-up state as soon as the request is seen.
  always_ff @(posedge clk_core) begin
    request_delay <= {request_delay[LEAD-2:0], core_request};
  end

  assign late_request = request_delay[LEAD-1];

  // Cycles since the delayed request ended
  always_ff @(posedge clk_core) begin
    if (late_request) begin
      since_request <= 5'd0;
    end else if (since_request != 5'd31) begin
      since_request <= since_request + 5'd1;
    end
  end

  // Outputs
  always_ff @(posedge clk_core) begin
    core_rst <= late_request | (since_request < 5'(HOLD - 1));
    lnk_hold <= core_request | (|request_delay) | (since_request < 5'(HOLD + TRAIL - 1));
  end

endmodule
