// Vector lane. It holds one element of every vector register in two copies of a
// single-port SRAM, so an instruction reads two operands in one cycle and every
// write goes to both. Instructions leave the queue in order, and each reserves
// the cycle in which it completes, so completions stay in program order and at
// most one write reaches the SRAMs per cycle.
module lane #(
  parameter int DATA_W  = 32,
  parameter int ISSUE_W = 48,
  parameter int NREGS   = 256,
  parameter int QDEPTH  = 8,
  parameter int DROP    = 0,
  localparam int LOAD_W = DROP == 2 ? 2 * DATA_W : DATA_W,
  localparam int PORT_W = DROP == 2 ? 3 * DATA_W : DATA_W
) (
  input  logic               clk,
  input  logic               reset_i,
  input  logic [ISSUE_W-1:0] issue_i,
  input  logic [PORT_W-1:0]  ld_data_i,
  input  logic [1:0]         ld_ctl_i,
  output logic [PORT_W-1:0]  st_data_o,
  output logic [1:0]         st_ctl_o,
  output logic [1+(DROP == 1):0] done_o
);
  import chip_pkg::*;

  localparam int RW   = $clog2(NREGS);
  localparam int SW   = $clog2(DATA_W);
  localparam int HALF = DATA_W / 2;
  localparam int LAST = 3;

  typedef struct packed {
    logic [4:0]    op;
    logic [RW-1:0] vd;
    logic [RW-1:0] va;
    logic [RW-1:0] vb;
    logic [17:0]   imm;
  } instr_t;
  localparam logic [1:0] SRC_ALU   = 2'd0;
  localparam logic [1:0] SRC_MUL   = 2'd1;
  localparam logic [1:0] SRC_STORE = 2'd2;
  // boundary registers, rebuilt in the release-1 drop
  logic               reset_q;
  logic [ISSUE_W-1:0] issue_q;
  logic [PORT_W-1:0]  ld_data_q;
  logic [1:0]         ld_ctl_q;
  if (DROP != 1) begin : g_boundary
  always_ff @(posedge clk) begin
    reset_q   <= reset_i;
    issue_q   <= issue_i;
    ld_data_q <= ld_data_i;
    ld_ctl_q  <= ld_ctl_i;
  end
  end

  // instruction and load data queues
  instr_t issued, head;
  logic   head_empty, head_pop;

  // Register fields are eight bits wide and only their low RW bits address
  // the register file, so the upper bits are left unread on purpose.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] field_vd, field_va, field_vb;
  /* verilator lint_on UNUSEDSIGNAL */
  assign field_vd = issue_q[41:34];
  assign field_va = issue_q[33:26];
  assign field_vb = issue_q[25:18];
  assign issued   = {issue_q[46:42], field_vd[RW-1:0], field_va[RW-1:0], field_vb[RW-1:0],
                     issue_q[17:0]};

  fifo_sync #(.WIDTH($bits(instr_t)), .DEPTH(QDEPTH)) u_instr_queue (
    .clk, .clear(reset_q),
    .push(issue_q[47] && !reset_q), .wdata(issued),
    .pop(head_pop), .rdata(head), .empty(head_empty));

  logic              load_empty, load_pop, load_error;
  logic [LOAD_W-1:0] load_data;

  fifo_sync #(.WIDTH(LOAD_W+1), .DEPTH(QDEPTH)) u_load_queue (
    .clk, .clear(reset_q),
    .push(ld_ctl_q[0] && !reset_q), .wdata({ld_ctl_q[1], ld_data_q[LOAD_W-1:0]}),
    .pop(load_pop), .rdata({load_error, load_data}), .empty(load_empty));

  // decode head
  logic is_alu, is_mul, is_load, is_store, is_known;
  logic uses_a, uses_b;
  int   latency;
  if (DROP != 2) begin : g_decode
  always_comb begin
    is_alu   = is_alu_op(head.op);
    is_mul   = is_mul_op(head.op);
    is_load  = head.op == OP_VLD;
    is_store = head.op == OP_VST || head.op == OP_VSTM;
    is_known = is_alu || is_mul || is_load || is_store;
    uses_a   = (is_alu && head.op != OP_VLI) || is_mul || is_store;
    uses_b   = (is_alu && head.op != OP_VADDI && head.op != OP_VLI && head.op != OP_VLIH)
               || is_mul || head.op == OP_VSTM;
    latency  = is_mul ? 4 : is_alu ? 2 : is_store ? 1 : 0;
  end
  end
  // completion slots, index 0 is the current cycle and LAST the multiplier's
  logic          slot_valid  [LAST+1];
  logic          slot_write  [LAST+1];
  logic [1:0]    slot_source [LAST+1];
  logic [RW-1:0] slot_vd     [LAST+1];
  logic  start;
  logic  order_ok, port_ok, operands_ok;
  if (DROP != 2) begin : g_start
  always_comb begin
    order_ok = 1'b1;
    for (int k = 0; k <= LAST; k++)
      if (k >= latency && slot_valid[k])
        order_ok = 1'b0;

    port_ok = !((uses_a || uses_b) && slot_write[0]);

    operands_ok = 1'b1;
    for (int k = 0; k <= LAST; k++)
      if (slot_write[k] && ((uses_a && slot_vd[k] == head.va) ||
                            (uses_b && slot_vd[k] == head.vb)))
        operands_ok = 1'b0;
  end

  assign start    = !reset_q && !head_empty && order_ok && port_ok && operands_ok
                    && !(is_load && load_empty);
  assign head_pop = start;
  assign load_pop = start && is_load;
  end
  always_ff @(posedge clk) begin
    for (int k = 0; k < LAST; k++) begin
      slot_source[k] <= slot_source[k+1];
      slot_vd[k]     <= slot_vd[k+1];
    end
    if (start && latency > 0) begin
      slot_source[latency-1] <= is_mul ? SRC_MUL : is_store ? SRC_STORE : SRC_ALU;
      slot_vd[latency-1]     <= head.vd;
    end

    if (reset_q) begin
      for (int k = 0; k <= LAST; k++) begin
        slot_valid[k] <= 1'b0;
        slot_write[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < LAST; k++) begin
        slot_valid[k] <= slot_valid[k+1];
        slot_write[k] <= slot_write[k+1];
      end
      slot_valid[LAST] <= 1'b0;
      slot_write[LAST] <= 1'b0;
      if (start && latency > 0) begin
        slot_valid[latency-1] <= 1'b1;
        slot_write[latency-1] <= !is_store;
      end
    end
  end

  // register file, one copy per read port
  logic              write_now;
  logic [RW-1:0]     write_reg;
  logic [DATA_W-1:0] write_data;
  logic [DATA_W-1:0] alu_result, mul_result;
  logic [DATA_W-1:0] read_a, read_b;
  logic              read_now;
  if (DROP != 2) begin : g_write
  assign read_now   = start && (uses_a || uses_b);
  assign write_now  = slot_write[0] || (start && is_load);
  assign write_reg  = slot_write[0] ? slot_vd[0] : head.vd;
  assign write_data = !slot_write[0]              ? load_data  :
                      slot_source[0] == SRC_MUL   ? mul_result : alu_result;
  end
  sram_sp #(.DEPTH(NREGS), .WIDTH(DATA_W)) u_regs_a (
    .clk, .ce(write_now || read_now), .we(write_now),
    .addr(write_now ? write_reg : head.va), .wdata(write_data), .rdata(read_a));

  sram_sp #(.DEPTH(NREGS), .WIDTH(DATA_W)) u_regs_b (
    .clk, .ce(write_now || read_now), .we(write_now),
    .addr(write_now ? write_reg : head.vb), .wdata(write_data), .rdata(read_b));

  // operand stage
  logic [4:0]  op_s1;

  // Elements narrower than 18 bits use only the low bits of the immediate.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] imm_s1;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk)
    if (start) begin
      op_s1  <= head.op;
      imm_s1 <= head.imm;
    end

  // ALU
  logic [DATA_W-1:0] imm_ext;
  logic [SW-1:0]     shift;

  assign imm_ext = DATA_W'($signed(imm_s1));
  assign shift   = read_b[SW-1:0];

  always_ff @(posedge clk) begin
    case (op_s1)
      OP_VADD:  alu_result <= read_a + read_b;
      OP_VSUB:  alu_result <= read_a - read_b;
      OP_VAND:  alu_result <= read_a & read_b;
      OP_VOR:   alu_result <= read_a | read_b;
      OP_VXOR:  alu_result <= read_a ^ read_b;
      OP_VSLL:  alu_result <= read_a << shift;
      OP_VSRL:  alu_result <= read_a >> shift;
      OP_VSRA:  alu_result <= DATA_W'($signed(read_a) >>> shift);
      OP_VSLT:  alu_result <= DATA_W'($signed(read_a) < $signed(read_b));
      OP_VSLTU: alu_result <= DATA_W'(read_a < read_b);
      OP_VMIN:  alu_result <= $signed(read_a) < $signed(read_b) ? read_a : read_b;
      OP_VMAX:  alu_result <= $signed(read_a) < $signed(read_b) ? read_b : read_a;
      OP_VADDI: alu_result <= read_a + imm_ext;
      OP_VLI:   alu_result <= imm_ext;
      OP_VLIH:  alu_result <= {imm_s1[HALF-1:0], read_a[HALF-1:0]};
      default:  alu_result <= 'x;
    endcase
  end

  // multiplier, three stages
  logic signed [DATA_W:0]            mul_a, mul_b;
  logic [4:0]                        mul_op_m1, mul_op_m2;
  logic signed [DATA_W+HALF+1:0]     product_low;
  logic signed [2*DATA_W-HALF+1:0]   product_high;
  logic [2*DATA_W-1:0]               product;

  always_ff @(posedge clk) begin
    mul_a     <= {op_s1 == OP_VMULH && read_a[DATA_W-1], read_a};
    mul_b     <= {op_s1 == OP_VMULH && read_b[DATA_W-1], read_b};
    mul_op_m1 <= op_s1;

    product_low  <= mul_a * $signed({1'b0, mul_b[HALF-1:0]});
    product_high <= mul_a * $signed(mul_b[DATA_W:HALF]);
    mul_op_m2    <= mul_op_m1;

    mul_result <= mul_op_m2 == OP_VMUL ? product[DATA_W-1:0] : product[2*DATA_W-1:DATA_W];
  end

  assign product = (2*DATA_W)'(product_low) + ((2*DATA_W)'(product_high) << HALF);

  // store and completion outputs
  logic complete, complete_error;

  assign complete       = slot_valid[0] || (start && latency == 0);
  assign complete_error = !slot_valid[0] && (!is_known || (is_load && load_error));

  logic store_now;

  assign store_now = slot_valid[0] && slot_source[0] == SRC_STORE;

  always_ff @(posedge clk) begin
    if (store_now)
      st_data_o[DATA_W-1:0] <= read_a;
    if (reset_q) begin
      st_ctl_o    <= '0;
      done_o[1:0] <= '0;
    end else begin
      st_ctl_o    <= store_now ? {op_s1 != OP_VSTM || read_b != '0, 1'b1} : 2'b00;
      done_o[1:0] <= {complete && complete_error, complete};
    end
  end

  // Release-1 netlist drop. done_o[2] comes with every completion that wrote
  // a nonzero element. The boundary registers are rebuilt here with the load
  // control under a new name, as a resynthesis of changed RTL would name it.
  // Their base block keeps its old line and column, unindented, because the
  // netlist records both for every register and the base netlist must not change.
  if (DROP == 1) begin : g_drop
    logic [1:0] load_control;

    always_ff @(posedge clk) begin
      reset_q      <= reset_i;
      issue_q      <= issue_i;
      ld_data_q    <= ld_data_i;
      load_control <= ld_ctl_i;
    end

    assign ld_ctl_q = load_control;

    always_ff @(posedge clk)
      if (reset_q)
        done_o[2] <= 1'b0;
      else
        done_o[2] <= write_now && write_data != '0;
  end

  // Release-2 netlist drop. Loads and stores move two elements a transfer, and
  // the upper third of ld_data_i and st_data_o is the neighbour path of
  // VSLIDE. A VLDP writes its first element when it starts and its second in
  // the next cycle from the same queue entry, which it pops only then. A
  // VSLIDE sends va one cycle after it starts and writes the element that
  // arrives two cycles later, the same cycles in every lane.
  if (DROP == 2) begin : g_drop2
    logic              is_slide, pair_pending;
    logic [RW-1:0]     pair_reg;
    logic [2:0]        slide_step;
    logic [DATA_W-1:0] neighbour;

    assign neighbour = ld_data_q[2*DATA_W +: DATA_W];

    always_comb begin
      is_alu   = is_alu_op(head.op);
      is_mul   = is_mul_op(head.op);
      is_load  = head.op == OP_VLD || head.op == OP_VLDP;
      is_store = head.op == OP_VST || head.op == OP_VSTM || head.op == OP_VSTP;
      is_slide = head.op == OP_VSLIDE;
      is_known = is_alu || is_mul || is_load || is_store || is_slide;
      uses_a   = (is_alu && head.op != OP_VLI) || is_mul || is_store || is_slide;
      uses_b   = (is_alu && head.op != OP_VADDI && head.op != OP_VLI && head.op != OP_VLIH)
                 || is_mul || head.op == OP_VSTM || head.op == OP_VSTP;
      latency  = is_mul ? 4 : is_slide ? 3 : is_alu ? 2 : is_store ? 1 : 0;
    end

    // A store may not follow a VSTP directly, because lsu writes a pair row
    // into its buffer in two cycles.
    always_comb begin
      order_ok = 1'b1;
      for (int k = 0; k <= LAST; k++)
        if (k >= latency && slot_valid[k])
          order_ok = 1'b0;

      port_ok = !((uses_a || uses_b || is_load) && (slot_write[0] || pair_pending))
                && !(is_store && slot_valid[0] && slot_source[0] == SRC_STORE && op_s1 == OP_VSTP);

      operands_ok = 1'b1;
      for (int k = 0; k <= LAST; k++)
        if (slot_write[k] && ((uses_a && slot_vd[k] == head.va) ||
                              (uses_b && slot_vd[k] == head.vb)))
          operands_ok = 1'b0;
    end

    assign start    = !reset_q && !head_empty && order_ok && port_ok && operands_ok
                      && !(is_load && load_empty);
    assign head_pop = start;
    assign load_pop = (start && head.op == OP_VLD) || pair_pending;

    assign read_now   = start && (uses_a || uses_b);
    assign write_now  = slot_write[0] || (start && is_load) || pair_pending;
    assign write_reg  = slot_write[0] ? slot_vd[0] : pair_pending ? pair_reg : head.vd;
    assign write_data = !slot_write[0] ? (pair_pending ? load_data[DATA_W +: DATA_W] : load_data[DATA_W-1:0]) :
                        slide_step[0]  ? neighbour :
                        slot_source[0] == SRC_MUL ? mul_result : alu_result;

    always_ff @(posedge clk) begin
      if (start)
        pair_reg <= head.vb;
      if (reset_q) begin
        pair_pending <= 1'b0;
        slide_step   <= '0;
      end else begin
        pair_pending <= start && head.op == OP_VLDP;
        slide_step   <= {start && is_slide, slide_step[2:1]};
      end
    end

    always_ff @(posedge clk) begin
      if (store_now)
        st_data_o[DATA_W +: DATA_W] <= read_b;
      if (slide_step[2])
        st_data_o[2*DATA_W +: DATA_W] <= read_a;
    end
  end

endmodule
