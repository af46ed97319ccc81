// Behavioural model of a fakeram7 macro for simulation only
module fakeram7_model #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 32
) (
  input  logic                     clk,
  input  logic                     ce_in,
  input  logic                     we_in,
  input  logic [$clog2(DEPTH)-1:0] addr_in,
  input  logic [WIDTH-1:0]         wd_in,
  output logic [WIDTH-1:0]         rd_out
);

  logic [WIDTH-1:0] mem [DEPTH];

  // A cycle without ce_in gives unknown data, so nothing may rely on the
  // macro holding its last read word.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
