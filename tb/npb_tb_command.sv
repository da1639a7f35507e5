// Command network side: drives cmd_ on clk_req edges and checks req_phase
module npb_tb_command (
  input  logic        clk_core,
  input  logic        req_edge,
  input  logic        checking,
  input  logic [63:0] seed,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [95:0] cmd_data,
  input  logic        req_phase
);

  timeunit 1ns;
  timeprecision 1ps;

  import npb_ref_model::*;
  import npb_bench_pkg::*;

  random_source rng;
  bit previous_req_edge;
  command_t presented;
  int presented_id;

  initial begin
    rng = null;
    previous_req_edge = 0;
    presented = '0;
    presented_id = 0;
    cmd_valid = 0;
    cmd_data = '0;
  end

  always @(posedge clk_core) begin
    bit taken;
    if (rng == null) begin
      rng = new(seed ^ 64'h00C0_FFEE);
    end
    if (checking && req_phase != previous_req_edge) begin
      fail($sformatf("req_phase is %0d in a clk_core cycle that %s with a clk_req edge", req_phase,
                     previous_req_edge ? "starts" : "does not start"));
    end
    previous_req_edge = req_edge;

    if (!checking) begin
      cmd_valid <= 0;
    end else if (req_edge) begin
      taken = cmd_valid && cmd_ready;
      if (taken) begin
        accept_command(presented_id, presented);
      end
      if (!cmd_valid || taken) begin
        if (command_queue.size() > 0 && !rng.chance(command_gap_percent)) begin
          presented = command_queue.pop_front();
          presented_id = next_command_id;
          next_command_id++;
          presented.user = 8'(presented_id);
          cmd_valid <= 1;
          cmd_data <= presented;
        end else begin
          cmd_valid <= 0;
          cmd_data <= {3{32'(rng.next())}};
        end
      end
    end
  end

endmodule
