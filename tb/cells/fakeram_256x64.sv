// Simulation model of the kit's fakeram_256x64 for the project's own runs. Writes
// replace the word, and the read data is random after a cycle without an
// access, as the macro gives no data then.
module fakeram_256x64 (
  output logic [64-1:0] rd_out,
  input  logic [7:0]    addr_in,
  input  logic          we_in,
  input  logic [64-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [64-1:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      for (int i = 0; i < 64; i += 32) begin
        rd_out[i +: 32] <= $urandom;
      end
    end
  end

endmodule
