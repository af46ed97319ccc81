// Tiny chip: four tiles around a column of ctl above hub
module tiny (clk, rst_n, host_go, host_busy, mem_d, mem_q);
  input clk;
  input rst_n;
  input host_go;
  output host_busy;
  input [1:0] mem_d;
  output [1:0] mem_q;

  wire [3:0] op;
  wire [2:0] cmd;
  wire rdy;
  wire [1:0] ld_t0, ld_t1, ld_t2, ld_t3;
  wire [1:0] st_t0, st_t1, st_t2, st_t3;
  wire done_t0, done_t1, done_t2, done_t3;

  ctl u_ctl (.clk(clk), .rst_n(rst_n), .host_go(host_go), .host_busy(host_busy),
    .op_o(op), .cmd_o(cmd), .rdy_i(rdy),
    .done_i({done_t3, done_t2, done_t1, done_t0}));

  hub u_hub (.clk(clk), .cmd_i(cmd), .rdy_o(rdy),
    .ld_o({ld_t3, ld_t2, ld_t1, ld_t0}),
    .st_i({st_t3[1:0], st_t2, st_t1[1], st_t1[0], st_t0}),
    .mem_d(mem_d), .mem_q(mem_q));

  tile u_t0 (.clk(clk), .op_i(op), .ld_i(ld_t0), .st_o(st_t0), .done_o(done_t0));
  tile u_t1 (.clk(clk), .op_i(op), .ld_i(ld_t1), .st_o(st_t1), .done_o(done_t1));
  tile u_t2 (.clk(clk), .op_i(op[3:0]), .ld_i(ld_t2), .st_o(st_t2), .done_o(done_t2));
  tile u_t3 (.clk(clk), .op_i(op), .ld_i(ld_t3), .st_o(st_t3), .done_o(done_t3));
endmodule
