// Simulation model of fakeram7_128x64 with the ports of its LEF
module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  fakeram7_model #(.DEPTH(128), .WIDTH(64)) u_model (.*);

endmodule
