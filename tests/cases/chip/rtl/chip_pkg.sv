// Operation codes shared by seq and lane
package chip_pkg;

  // The package holds the whole code table, and each master uses only its part.
  /* verilator lint_off UNUSEDPARAM */

  // lane ops (issue word bits 46:42)
  localparam logic [4:0] OP_VADD   = 5'h01;
  localparam logic [4:0] OP_VSUB   = 5'h02;
  localparam logic [4:0] OP_VAND   = 5'h03;
  localparam logic [4:0] OP_VOR    = 5'h04;
  localparam logic [4:0] OP_VXOR   = 5'h05;
  localparam logic [4:0] OP_VSLL   = 5'h06;
  localparam logic [4:0] OP_VSRL   = 5'h07;
  localparam logic [4:0] OP_VSRA   = 5'h08;
  localparam logic [4:0] OP_VSLT   = 5'h09;
  localparam logic [4:0] OP_VSLTU  = 5'h0A;
  localparam logic [4:0] OP_VMIN   = 5'h0B;
  localparam logic [4:0] OP_VMAX   = 5'h0C;
  localparam logic [4:0] OP_VADDI  = 5'h0D;
  localparam logic [4:0] OP_VLI    = 5'h0E;
  localparam logic [4:0] OP_VLIH   = 5'h0F;
  localparam logic [4:0] OP_VMUL   = 5'h10;
  localparam logic [4:0] OP_VMULH  = 5'h11;
  localparam logic [4:0] OP_VMULHU = 5'h12;
  localparam logic [4:0] OP_VLD    = 5'h14;
  localparam logic [4:0] OP_VST    = 5'h15;
  localparam logic [4:0] OP_VSTM   = 5'h16;

  // lane ops of the release-2 netlist drop
  localparam logic [4:0] OP_VLDP   = 5'h17;
  localparam logic [4:0] OP_VSTP   = 5'h18;
  localparam logic [4:0] OP_VSLIDE = 5'h19;

  // program ops other than vector ones (instruction bits 63:58)
  localparam logic [5:0] OP_NOP    = 6'h00;
  localparam logic [5:0] OP_SADD   = 6'h20;
  localparam logic [5:0] OP_SSUB   = 6'h21;
  localparam logic [5:0] OP_SAND   = 6'h22;
  localparam logic [5:0] OP_SOR    = 6'h23;
  localparam logic [5:0] OP_SXOR   = 6'h24;
  localparam logic [5:0] OP_SSLL   = 6'h25;
  localparam logic [5:0] OP_SSRL   = 6'h26;
  localparam logic [5:0] OP_SMUL   = 6'h27;
  localparam logic [5:0] OP_SADDI  = 6'h28;
  localparam logic [5:0] OP_SLI    = 6'h29;
  localparam logic [5:0] OP_SLIH   = 6'h2A;
  localparam logic [5:0] OP_VMOVS  = 6'h2B;
  localparam logic [5:0] OP_BEQ    = 6'h30;
  localparam logic [5:0] OP_BNE    = 6'h31;
  localparam logic [5:0] OP_BLT    = 6'h32;
  localparam logic [5:0] OP_J      = 6'h33;
  localparam logic [5:0] OP_SYNC   = 6'h34;
  localparam logic [5:0] OP_HALT   = 6'h35;

  // memory operation kinds (memop bits 46:45)
  localparam logic [1:0] MEM_LOAD  = 2'b01;
  localparam logic [1:0] MEM_STORE = 2'b10;
  /* verilator lint_on UNUSEDPARAM */

  function automatic logic is_alu_op(logic [4:0] op);
    return op >= OP_VADD && op <= OP_VLIH;
  endfunction

  function automatic logic is_mul_op(logic [4:0] op);
    return op >= OP_VMUL && op <= OP_VMULHU;
  endfunction

endpackage
