// Memory hub of the tiny chip, at the bottom of the column
module hub (
  input clk,
  input [2:0] cmd_i,
  output rdy_o,
  output [7:0] ld_o,
  input [7:0] st_i,
  input [1:0] mem_d,
  output [1:0] mem_q
);
  wire [2:0] cmd_q;
  wire [7:0] st_q;
  wire [1:0] mem_dq;
  wire [7:0] ld_d;
  wire [1:0] mem_qd;
  wire rdy_d;
  wire [20:0] buf_rd;

  // input registers
  DFFHQNx1_ASAP7_75t_R cmd_reg_0 (.CLK(clk), .D(cmd_i[0]), .QN(cmd_q[0]));
  DFFHQNx1_ASAP7_75t_R cmd_reg_1 (.CLK(clk), .D(cmd_i[1]), .QN(cmd_q[1]));
  DFFHQNx1_ASAP7_75t_R cmd_reg_2 (.CLK(clk), .D(cmd_i[2]), .QN(cmd_q[2]));
  DFFHQNx1_ASAP7_75t_R st_reg_0 (.CLK(clk), .D(st_i[0]), .QN(st_q[0]));
  DFFHQNx1_ASAP7_75t_R st_reg_1 (.CLK(clk), .D(st_i[1]), .QN(st_q[1]));
  DFFHQNx1_ASAP7_75t_R st_reg_2 (.CLK(clk), .D(st_i[2]), .QN(st_q[2]));
  DFFHQNx1_ASAP7_75t_R st_reg_3 (.CLK(clk), .D(st_i[3]), .QN(st_q[3]));
  DFFHQNx1_ASAP7_75t_R st_reg_4 (.CLK(clk), .D(st_i[4]), .QN(st_q[4]));
  DFFHQNx1_ASAP7_75t_R st_reg_5 (.CLK(clk), .D(st_i[5]), .QN(st_q[5]));
  DFFHQNx1_ASAP7_75t_R st_reg_6 (.CLK(clk), .D(st_i[6]), .QN(st_q[6]));
  DFFHQNx1_ASAP7_75t_R st_reg_7 (.CLK(clk), .D(st_i[7]), .QN(st_q[7]));
  DFFHQNx1_ASAP7_75t_R mem_d_reg_0 (.CLK(clk), .D(mem_d[0]), .QN(mem_dq[0]));
  DFFHQNx1_ASAP7_75t_R mem_d_reg_1 (.CLK(clk), .D(mem_d[1]), .QN(mem_dq[1]));

  // data buffer
  fakeram7_64x21 data_buf (.clk(clk), .ce_in(cmd_q[0]), .we_in(cmd_q[1]),
    .addr_in({st_q[5], st_q[4], st_q[3], st_q[2], st_q[1], st_q[0]}),
    .wd_in({st_q[0], st_q[1], st_q[2], st_q[3], st_q[4], st_q[5], st_q[6],
            st_q[7], mem_dq[0], mem_dq[1], cmd_q[2], st_q[0], st_q[1], st_q[2],
            st_q[3], st_q[4], st_q[5], st_q[6], st_q[7], mem_dq[0], mem_dq[1]}),
    .rd_out(buf_rd));

  // load data
  XOR2xp5_ASAP7_75t_R ld_xor_0 (.A(buf_rd[0]), .B(cmd_q[0]), .Y(ld_d[0]));
  XOR2xp5_ASAP7_75t_R ld_xor_1 (.A(buf_rd[1]), .B(cmd_q[1]), .Y(ld_d[1]));
  XOR2xp5_ASAP7_75t_R ld_xor_2 (.A(buf_rd[2]), .B(cmd_q[2]), .Y(ld_d[2]));
  XOR2xp5_ASAP7_75t_R ld_xor_3 (.A(buf_rd[3]), .B(cmd_q[0]), .Y(ld_d[3]));
  XOR2xp5_ASAP7_75t_R ld_xor_4 (.A(buf_rd[4]), .B(cmd_q[1]), .Y(ld_d[4]));
  XOR2xp5_ASAP7_75t_R ld_xor_5 (.A(buf_rd[5]), .B(cmd_q[2]), .Y(ld_d[5]));
  XOR2xp5_ASAP7_75t_R ld_xor_6 (.A(buf_rd[6]), .B(mem_dq[0]), .Y(ld_d[6]));
  XOR2xp5_ASAP7_75t_R ld_xor_7 (.A(buf_rd[7]), .B(mem_dq[1]), .Y(ld_d[7]));
  DFFHQNx1_ASAP7_75t_R ld_reg_0 (.CLK(clk), .D(ld_d[0]), .QN(ld_o[0]));
  DFFHQNx1_ASAP7_75t_R ld_reg_1 (.CLK(clk), .D(ld_d[1]), .QN(ld_o[1]));
  DFFHQNx1_ASAP7_75t_R ld_reg_2 (.CLK(clk), .D(ld_d[2]), .QN(ld_o[2]));
  DFFHQNx1_ASAP7_75t_R ld_reg_3 (.CLK(clk), .D(ld_d[3]), .QN(ld_o[3]));
  DFFHQNx1_ASAP7_75t_R ld_reg_4 (.CLK(clk), .D(ld_d[4]), .QN(ld_o[4]));
  DFFHQNx1_ASAP7_75t_R ld_reg_5 (.CLK(clk), .D(ld_d[5]), .QN(ld_o[5]));
  DFFHQNx1_ASAP7_75t_R ld_reg_6 (.CLK(clk), .D(ld_d[6]), .QN(ld_o[6]));
  DFFHQNx1_ASAP7_75t_R ld_reg_7 (.CLK(clk), .D(ld_d[7]), .QN(ld_o[7]));

  // memory side and ready
  XOR2xp5_ASAP7_75t_R mem_xor_0 (.A(buf_rd[8]), .B(st_q[6]), .Y(mem_qd[0]));
  XOR2xp5_ASAP7_75t_R mem_xor_1 (.A(buf_rd[9]), .B(st_q[7]), .Y(mem_qd[1]));
  AND2x2_ASAP7_75t_R rdy_and (.A(mem_dq[0]), .B(mem_dq[1]), .Y(rdy_d));
  DFFHQNx1_ASAP7_75t_R mem_q_reg_0 (.CLK(clk), .D(mem_qd[0]), .QN(mem_q[0]));
  DFFHQNx1_ASAP7_75t_R mem_q_reg_1 (.CLK(clk), .D(mem_qd[1]), .QN(mem_q[1]));
  DFFHQNx1_ASAP7_75t_R rdy_reg (.CLK(clk), .D(rdy_d), .QN(rdy_o));
endmodule
