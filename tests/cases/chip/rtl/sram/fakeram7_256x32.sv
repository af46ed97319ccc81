// Simulation model of fakeram7_256x32 with the ports of its LEF
module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  fakeram7_model #(.DEPTH(256), .WIDTH(32)) u_model (.*);

endmodule
