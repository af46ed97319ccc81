// Control block of the tiny chip, at the top of the column
module ctl (clk, rst_n, host_go, host_busy, op_o, cmd_o, rdy_i, done_i);
  input clk;
  input rst_n;
  input host_go;
  output host_busy;
  output [3:0] op_o;
  output [2:0] cmd_o;
  input rdy_i;
  input [3:0] done_i;

  wire rst_meta, rst_q, go_q, rdy_q, busy_d;
  wire [3:0] done_q;
  wire [3:0] op_d;
  wire [2:0] cmd_d;

  // reset synchronizer and input registers
  DFFHQNx1_ASAP7_75t_R rst_reg_0 (.CLK(clk), .D(rst_n), .QN(rst_meta));
  DFFHQNx1_ASAP7_75t_R rst_reg_1 (.CLK(clk), .D(rst_meta), .QN(rst_q));
  DFFHQNx1_ASAP7_75t_R go_reg (.CLK(clk), .D(host_go), .QN(go_q));
  DFFHQNx1_ASAP7_75t_R rdy_reg (.CLK(clk), .D(rdy_i), .QN(rdy_q));
  DFFHQNx1_ASAP7_75t_R done_reg_0 (.CLK(clk), .D(done_i[0]), .QN(done_q[0]));
  DFFHQNx1_ASAP7_75t_R done_reg_1 (.CLK(clk), .D(done_i[1]), .QN(done_q[1]));
  DFFHQNx1_ASAP7_75t_R done_reg_2 (.CLK(clk), .D(done_i[2]), .QN(done_q[2]));
  DFFHQNx1_ASAP7_75t_R done_reg_3 (.CLK(clk), .D(done_i[3]), .QN(done_q[3]));

  // issue
  XOR2xp5_ASAP7_75t_R op_xor_0 (.A(done_q[0]), .B(go_q), .Y(op_d[0]));
  XOR2xp5_ASAP7_75t_R op_xor_1 (.A(done_q[1]), .B(go_q), .Y(op_d[1]));
  XOR2xp5_ASAP7_75t_R op_xor_2 (.A(done_q[2]), .B(go_q), .Y(op_d[2]));
  XOR2xp5_ASAP7_75t_R op_xor_3 (.A(done_q[3]), .B(rst_q), .Y(op_d[3]));
  AND2x2_ASAP7_75t_R cmd_and_0 (.A(rdy_q), .B(done_q[0]), .Y(cmd_d[0]));
  AND2x2_ASAP7_75t_R cmd_and_1 (.A(rdy_q), .B(done_q[1]), .Y(cmd_d[1]));
  AND2x2_ASAP7_75t_R cmd_and_2 (.A(rdy_q), .B(done_q[2]), .Y(cmd_d[2]));
  OR2x2_ASAP7_75t_R busy_or (.A(rst_q), .B(done_q[3]), .Y(busy_d));
  DFFHQNx1_ASAP7_75t_R op_reg_0 (.CLK(clk), .D(op_d[0]), .QN(op_o[0]));
  DFFHQNx1_ASAP7_75t_R op_reg_1 (.CLK(clk), .D(op_d[1]), .QN(op_o[1]));
  DFFHQNx1_ASAP7_75t_R op_reg_2 (.CLK(clk), .D(op_d[2]), .QN(op_o[2]));
  DFFHQNx1_ASAP7_75t_R op_reg_3 (.CLK(clk), .D(op_d[3]), .QN(op_o[3]));
  DFFHQNx1_ASAP7_75t_R cmd_reg_0 (.CLK(clk), .D(cmd_d[0]), .QN(cmd_o[0]));
  DFFHQNx1_ASAP7_75t_R cmd_reg_1 (.CLK(clk), .D(cmd_d[1]), .QN(cmd_o[1]));
  DFFHQNx1_ASAP7_75t_R cmd_reg_2 (.CLK(clk), .D(cmd_d[2]), .QN(cmd_o[2]));
  DFFHQNx1_ASAP7_75t_R busy_reg (.CLK(clk), .D(busy_d), .QN(host_busy));
endmodule
