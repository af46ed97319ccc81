// Simulation model of fakeram7_64x28 with the ports of its LEF
module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  fakeram7_model #(.DEPTH(64), .WIDTH(28)) u_model (.*);

endmodule
