// Lane tile of the tiny chip, placed four times
module tile (clk, op_i, ld_i, st_o, done_o);
  input clk;
  input [3:0] op_i;
  input [1:0] ld_i;
  output [1:0] st_o;
  output done_o;

  wire [3:0] op_q;
  wire [1:0] ld_q;
  wire [1:0] st_d;
  wire done_d;
  wire [20:0] rd;

  // input registers
  DFFHQNx1_ASAP7_75t_R op_reg_0 (.CLK(clk), .D(op_i[0]), .QN(op_q[0]));
  DFFHQNx1_ASAP7_75t_R op_reg_1 (.CLK(clk), .D(op_i[1]), .QN(op_q[1]));
  DFFHQNx1_ASAP7_75t_R op_reg_2 (.CLK(clk), .D(op_i[2]), .QN(op_q[2]));
  DFFHQNx1_ASAP7_75t_R op_reg_3 (.CLK(clk), .D(op_i[3]), .QN(op_q[3]));
  DFFHQNx1_ASAP7_75t_R ld_reg_0 (.CLK(clk), .D(ld_i[0]), .QN(ld_q[0]));
  DFFHQNx1_ASAP7_75t_R ld_reg_1 (.CLK(clk), .D(ld_i[1]), .QN(ld_q[1]));

  // register file
  fakeram7_64x21 rf (.clk(clk), .ce_in(op_q[0]), .we_in(op_q[1]),
    .addr_in({op_q[3], op_q[2], ld_q[1], ld_q[0], op_q[1], op_q[0]}),
    .wd_in({ld_q[0], ld_q[1], op_q[0], op_q[1], op_q[2], op_q[3], ld_q[0],
            ld_q[1], op_q[0], op_q[1], op_q[2], op_q[3], ld_q[0], ld_q[1],
            op_q[0], op_q[1], op_q[2], op_q[3], ld_q[0], ld_q[1], op_q[0]}),
    .rd_out(rd));

  // output registers
  XOR2xp5_ASAP7_75t_R st_xor_0 (.A(ld_q[0]), .B(rd[0]), .Y(st_d[0]));
  XOR2xp5_ASAP7_75t_R st_xor_1 (.A(ld_q[1]), .B(rd[1]), .Y(st_d[1]));
  AND2x2_ASAP7_75t_R done_and (.A(op_q[3]), .B(rd[2]), .Y(done_d));
  DFFHQNx1_ASAP7_75t_R st_reg_0 (.CLK(clk), .D(st_d[0]), .QN(st_o[0]));
  DFFHQNx1_ASAP7_75t_R st_reg_1 (.CLK(clk), .D(st_d[1]), .QN(st_o[1]));
  DFFHQNx1_ASAP7_75t_R done_reg (.CLK(clk), .D(done_d), .QN(done_o));
endmodule
