// Sequencer. It fetches the program from the instruction buffer through a
// two-entry prefetch queue, runs scalar instructions itself and broadcasts
// vector instructions to the lanes, sending loads and stores to lsu in the same
// cycle. Per-lane counts of instructions not yet completed keep the lane queues
// from overflowing. It also synchronizes the chip reset and sends the registered
// reset to every partition.
module seq #(
  parameter int NLANES   = 8,
  parameter int DATA_W   = 32,
  parameter int ISSUE_W  = 48,
  parameter int MEMOP_W  = 48,
  parameter int STATUS_W = 4,
  parameter int ADDR_W   = 24,
  parameter int QDEPTH   = 8,
  parameter int DROP     = 0,
  localparam int SLIDE_W = DROP == 2 ? 2 * DATA_W : 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  reset_o,
  output logic [ISSUE_W+SLIDE_W-1:0] issue_o,
  output logic [MEMOP_W-1:0]    memop_o,
  input  logic [STATUS_W-1:0]   lsu_status_i,
  input  logic [NLANES*(2+(DROP == 1))-1:0] done_i,

  input  logic                  host_req_i,
  input  logic                  host_we_i,
  input  logic [8:0]            host_addr_i,
  input  logic [31:0]           host_wdata_i,
  output logic                  host_ready_o,
  output logic                  host_rvalid_o,
  output logic [31:0]           host_rdata_o
);
  import chip_pkg::*;
  localparam int IB_DEPTH = 128;
  localparam int PCW      = $clog2(IB_DEPTH);
  localparam int CW       = $clog2(QDEPTH) + 1;

  if (ISSUE_W != 48 || MEMOP_W != 48 + (DROP == 1) || STATUS_W != 4 - (DROP == 1)) begin : g_width_check
    $error("seq: the issue, memory operation and status words have fixed layouts");
  end

  // reset
  logic rst_n_sync, rst_sync, reset_q;

  sync2 u_sync_rst (.clk, .d(rst_n), .q(rst_n_sync));

  assign rst_sync = !rst_n_sync;

  always_ff @(posedge clk) begin
    reset_o      <= rst_sync;
    reset_q      <= reset_o;
    host_ready_o <= !rst_sync;
  end

  // boundary registers
  logic                host_req_q, host_we_q, host_ready_q;
  logic [8:0]          host_addr_q;
  logic [31:0]         host_wdata_q;
  logic [STATUS_W-1:0] lsu_status_q;
  logic [NLANES*(2+(DROP == 1))-1:0] done_q;

  always_ff @(posedge clk) begin
    host_req_q   <= host_req_i;
    host_we_q    <= host_we_i;
    host_addr_q  <= host_addr_i;
    host_wdata_q <= host_wdata_i;
    host_ready_q <= host_ready_o;
    lsu_status_q <= lsu_status_i;
    done_q       <= done_i;
  end

  // state
  logic        running, halted, illegal, lane_error, lockstep_error;
  logic [PCW-1:0] pc;
  logic [31:0] sregs [16];

  // host access
  logic        host_take, host_write, host_ib, ib_access;
  logic [31:0] ib_low;

  assign host_take  = host_req_q && host_ready_q && !reset_q;
  assign host_write = host_take && host_we_q && !running;
  assign host_ib    = !host_addr_q[8];
  assign ib_access  = host_take && host_ib && (!host_we_q || (host_write && host_addr_q[0]));

  always_ff @(posedge clk)
    if (host_write && host_ib && !host_addr_q[0])
      ib_low <= host_wdata_q;

  // instruction buffer
  logic           fetch_read;
  logic [PCW-1:0] fetch_pc;
  logic [63:0]    ib_rdata;

  sram_sp #(.DEPTH(IB_DEPTH), .WIDTH(64)) u_ib (
    .clk, .ce(ib_access || fetch_read), .we(ib_access && host_we_q),
    .addr(ib_access ? host_addr_q[PCW:1] : fetch_pc),
    .wdata({host_wdata_q, ib_low}), .rdata(ib_rdata));

  // host reads, three cycles from request to data
  logic        read_b, ib_read_b, high_b;
  logic [31:0] value_a, value_b;
  logic [31:0] status_word;
  if (DROP != 1) begin : g_status
    assign status_word = {23'b0, illegal, lsu_status_q[1], lsu_status_q[0], lsu_status_q[3],
                          lsu_status_q[2], lockstep_error, lane_error, halted, running};
  end
  always_comb begin
    value_a = '0;
    if (host_addr_q == 9'h101)
      value_a = status_word;
    else if (host_addr_q == 9'h102)
      value_a = 32'(pc);
    else if (host_addr_q[8:4] == 5'h11)
      value_a = sregs[host_addr_q[3:0]];
  end

  always_ff @(posedge clk) begin
    read_b    <= host_take && !host_we_q;
    ib_read_b <= host_ib;
    high_b    <= host_addr_q[0];
    value_b   <= value_a;
    if (reset_q)
      host_rvalid_o <= 1'b0;
    else
      host_rvalid_o <= read_b;
    host_rdata_o <= !ib_read_b ? value_b : high_b ? ib_rdata[63:32] : ib_rdata[31:0];
  end

  // prefetch queue, entry 0 is the head
  logic           fetch_valid, fetch_kill;
  logic [PCW-1:0] fetch_pc_q;
  logic [1:0]     queue_count;
  logic [63:0]    queue_instr [2];
  logic [PCW-1:0] queue_pc    [2];
  logic           queue_push, queue_pop, flush;
  logic [PCW-1:0] redirect_pc;
  logic           start, stop;

  // A taken branch only steers registers. A read started in the same cycle is
  // dropped a cycle later, and a word pushed then is lost with the cleared count.
  assign queue_push = fetch_valid && !fetch_kill;
  assign fetch_read = running && !ib_access
                      && 32'(queue_count) - 32'(queue_pop) + 32'(fetch_valid) < 2;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      queue_count <= '0;
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= fetch_read;
      fetch_kill  <= flush;
      fetch_pc_q  <= fetch_pc;
      if (flush)
        queue_count <= '0;
      else
        queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end

    if (queue_pop) begin
      queue_instr[0] <= queue_instr[1];
      queue_pc[0]    <= queue_pc[1];
    end
    if (queue_push) begin
      queue_instr[1'(queue_count - 2'(queue_pop))] <= ib_rdata;
      queue_pc[1'(queue_count - 2'(queue_pop))]    <= fetch_pc_q;
    end

    if (start)
      fetch_pc <= host_wdata_q[8 +: PCW];
    else if (flush)
      fetch_pc <= redirect_pc;
    else if (fetch_read)
      fetch_pc <= fetch_pc + 1'b1;
  end

  // decode
  logic [63:0]       instr;
  logic [5:0]        op;
  logic [7:0]        vd, va, vb;
  logic [3:0]        sd, sa, sb;
  logic [21:0]       imm;
  logic [31:0]       a, b, imm_ext;
  logic              head_valid;

  assign head_valid = running && queue_count != 0;
  assign instr      = queue_instr[0];
  assign op         = instr[63:58];
  assign vd         = instr[57:50];
  assign va         = instr[49:42];
  assign vb         = instr[41:34];
  assign sd         = instr[33:30];
  assign sa         = instr[29:26];
  assign sb         = instr[25:22];
  assign imm        = instr[21:0];
  assign a          = sregs[sa];
  assign b          = sregs[sb];
  assign imm_ext    = 32'($signed(imm));

  logic is_vector, is_memory, is_scalar, is_branch, is_known;
  if (DROP != 2) begin : g_decode
  always_comb begin
    is_vector = is_alu_op(op[4:0]) || is_mul_op(op[4:0]);
    is_vector = is_vector && op[5] == 1'b0;
    is_memory = op == 6'(OP_VLD) || op == 6'(OP_VST) || op == 6'(OP_VSTM);
    is_scalar = op >= OP_SADD && op <= OP_SLIH;
    is_branch = op >= OP_BEQ && op <= OP_J;
    is_known  = is_vector || is_memory || is_scalar || is_branch
                || op == OP_NOP || op == OP_VMOVS || op == OP_SYNC || op == OP_HALT;
  end
  end
  // completion tracking
  logic [CW-1:0] pending [NLANES];
  logic          credit_ok, lanes_idle, issue_now, memop_now;
  logic [1:0]    memop_wait;
  logic          sync_ok;

  always_comb begin
    credit_ok  = 1'b1;
    lanes_idle = 1'b1;
    for (int l = 0; l < NLANES; l++) begin
      if (32'(pending[l]) >= QDEPTH)
        credit_ok = 1'b0;
      if (pending[l] != '0)
        lanes_idle = 1'b0;
    end
  end

  assign sync_ok = lanes_idle && memop_wait == 0 && lsu_status_q[1];

  always_ff @(posedge clk) begin
    for (int l = 0; l < NLANES; l++)
      if (reset_q)
        pending[l] <= '0;
      else
        pending[l] <= pending[l] + CW'(issue_now) - CW'(done_q[2*l]);
    if (reset_q)
      memop_wait <= '0;
    else if (memop_now)
      memop_wait <= 2'd3;
    else if (memop_wait != 0)
      memop_wait <= memop_wait - 1'b1;
  end

  // scalar multiplier, operands registered first
  logic [1:0]  mul_step;
  logic [31:0] mul_a, mul_b, mul_low, mul_high, mul_result;

  always_ff @(posedge clk) begin
    mul_a      <= a;
    mul_b      <= b;
    mul_low    <= mul_a * {16'b0, mul_b[15:0]};
    mul_high   <= {mul_a[15:0] * mul_b[31:16], 16'b0};
    mul_result <= mul_low + mul_high;
  end

  // execute
  logic           execute, movs_step;
  logic           write_scalar;
  logic [31:0]    scalar_result;
  logic           taken;
  logic [ISSUE_W-1:0] issue_word;
  logic [47:0]        memop_word;
  logic [ADDR_W-1:0]  base;

  always_comb begin
    case (op)
      OP_BEQ:  taken = a == b;
      OP_BNE:  taken = a != b;
      OP_BLT:  taken = $signed(a) < $signed(b);
      OP_J:    taken = 1'b1;
      default: taken = 1'b0;
    endcase
  end

  always_comb begin
    case (op)
      OP_SADD:  scalar_result = a + b;
      OP_SSUB:  scalar_result = a - b;
      OP_SAND:  scalar_result = a & b;
      OP_SOR:   scalar_result = a | b;
      OP_SXOR:  scalar_result = a ^ b;
      OP_SSLL:  scalar_result = a << b[4:0];
      OP_SSRL:  scalar_result = a >> b[4:0];
      OP_SMUL:  scalar_result = mul_result;
      OP_SADDI: scalar_result = a + imm_ext;
      OP_SLI:   scalar_result = imm_ext;
      OP_SLIH:  scalar_result = {imm[15:0], a[15:0]};
      default:  scalar_result = 'x;
    endcase
  end

  assign base = ADDR_W'(a + imm_ext);
  if (DROP != 2) begin : g_words
  always_comb begin
    issue_word = '0;
    memop_word = '0;
    if (is_vector)
      issue_word = {1'b1, op[4:0], vd, va, vb, imm[17:0]};
    else if (op == 6'(OP_VLD))
      issue_word = {1'b1, OP_VLD, vd, 8'b0, 8'b0, 18'b0};
    else if (op == 6'(OP_VST))
      issue_word = {1'b1, OP_VST, 8'b0, va, 8'b0, 18'b0};
    else if (op == 6'(OP_VSTM))
      issue_word = {1'b1, OP_VSTM, 8'b0, va, vb, 18'b0};
    else if (op == OP_VMOVS && !movs_step)
      issue_word = {1'b1, OP_VLI, vd, 8'b0, 8'b0, a[17:0]};
    else if (op == OP_VMOVS)
      issue_word = {1'b1, OP_VLIH, vd, vd, 8'b0, 2'b0, a[31:16]};

    if (is_memory) begin
      memop_word[47]         = 1'b1;
      memop_word[46:45]      = op == 6'(OP_VLD) ? MEM_LOAD : MEM_STORE;
      memop_word[16 +: ADDR_W] = base;
      memop_word[15:0]       = b[15:0];
    end
  end
  end
  logic movs_last;

  assign movs_last = DATA_W <= 16 || movs_step;

  always_comb begin
    execute = 1'b0;
    if (head_valid && is_known) begin
      if (is_vector || op == OP_VMOVS)
        execute = credit_ok;
      else if (is_memory)
        execute = credit_ok && lsu_status_q[0];
      else if (op == OP_SMUL)
        execute = mul_step == 2'd3;
      else if (op == OP_SYNC || op == OP_HALT)
        execute = sync_ok;
      else
        execute = 1'b1;
    end
  end

  assign issue_now    = execute && (is_vector || is_memory || op == OP_VMOVS);
  assign memop_now    = execute && is_memory;
  assign write_scalar = execute && is_scalar && sd != 0;
  assign queue_pop    = execute && !(op == OP_VMOVS && !movs_last);
  assign stop         = (execute && op == OP_HALT) || (head_valid && !is_known);
  assign redirect_pc  = imm[PCW-1:0];
  assign flush        = (execute && is_branch && taken) || stop;
  assign start        = host_write && host_addr_q == 9'h100 && host_wdata_q[0];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      issue_o[ISSUE_W-1:0] <= '0;
      memop_o[47:0] <= '0;
    end else begin
      issue_o[ISSUE_W-1:0] <= issue_now ? issue_word : '0;
      memop_o[47:0] <= memop_now ? memop_word : '0;
    end

    if (reset_q)
      mul_step <= '0;
    else if (head_valid && op == OP_SMUL && mul_step != 2'd3)
      mul_step <= mul_step + 1'b1;
    else
      mul_step <= '0;

    if (reset_q || queue_pop)
      movs_step <= 1'b0;
    else if (execute && op == OP_VMOVS)
      movs_step <= 1'b1;
  end

  // scalar registers
  always_ff @(posedge clk) begin
    if (reset_q) begin
      for (int i = 0; i < 16; i++)
        sregs[i] <= '0;
    end else if (write_scalar) begin
      sregs[sd] <= scalar_result;
    end else if (host_write && host_addr_q[8:4] == 5'h11 && host_addr_q[3:0] != 0) begin
      sregs[host_addr_q[3:0]] <= host_wdata_q;
    end
  end

  // program state
  logic differ;

  always_comb begin
    differ = 1'b0;
    for (int l = 1; l < NLANES; l++)
      if (done_q[2*l] != done_q[0])
        differ = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      running        <= 1'b0;
      halted         <= 1'b0;
      illegal        <= 1'b0;
      lane_error     <= 1'b0;
      lockstep_error <= 1'b0;
      pc             <= '0;
    end else begin
      if (start) begin
        running <= 1'b1;
        halted  <= 1'b0;
        illegal <= 1'b0;
      end else if (stop) begin
        running <= 1'b0;
        halted  <= is_known;
        illegal <= !is_known;
      end
      if (host_write && host_addr_q == 9'h100 && host_wdata_q[1]) begin
        halted         <= 1'b0;
        illegal        <= 1'b0;
        lane_error     <= 1'b0;
        lockstep_error <= 1'b0;
      end
      for (int l = 0; l < NLANES; l++)
        if (done_q[2*l +: 2] == 2'b11)
          lane_error <= 1'b1;
      if (differ)
        lockstep_error <= 1'b1;
      if (start)
        pc <= host_wdata_q[8 +: PCW];
      else if (head_valid)
        pc <= queue_pc[0];
    end
  end

  // Release-1 netlist drop. The lanes report with every completion whether it
  // wrote a nonzero element, and STATUS shows each lane's last report. lsu no
  // longer sends replayed, and memop_o[48] asks it to clear its error bit
  // together with the sticky bits of STATUS.
  if (DROP == 1) begin : g_drop
    logic [NLANES-1:0] nonzero;

    always_ff @(posedge clk) begin
      for (int l = 0; l < NLANES; l++)
        if (reset_q)
          nonzero[l] <= 1'b0;
        else if (done_q[2*l])
          nonzero[l] <= done_q[2*NLANES + l];
      memop_o[48] <= !reset_q && host_write && host_addr_q == 9'h100 && host_wdata_q[1];
    end

    assign status_word = {(23 - NLANES)'(0), nonzero, illegal, lsu_status_q[1], lsu_status_q[0],
                          lsu_status_q[2], 1'b0, lockstep_error, lane_error, halted, running};
  end

  // Release-2 netlist drop. VLDP and VSTP move a register pair, and memop bit
  // 44 tells lsu so. The host registers SLIDE0 and SLIDE1 drive the first lane
  // of each neighbour chain from issue_o above the issue word, so what a
  // VSLIDE puts into those lanes is set before the program starts.
  if (DROP == 2) begin : g_drop2
    logic is_pair;

    always_comb begin
      is_vector = is_alu_op(op[4:0]) || is_mul_op(op[4:0]) || op[4:0] == OP_VSLIDE;
      is_vector = is_vector && op[5] == 1'b0;
      is_pair   = op == 6'(OP_VLDP) || op == 6'(OP_VSTP);
      is_memory = op == 6'(OP_VLD) || op == 6'(OP_VST) || op == 6'(OP_VSTM) || is_pair;
      is_scalar = op >= OP_SADD && op <= OP_SLIH;
      is_branch = op >= OP_BEQ && op <= OP_J;
      is_known  = is_vector || is_memory || is_scalar || is_branch
                  || op == OP_NOP || op == OP_VMOVS || op == OP_SYNC || op == OP_HALT;
    end

    always_comb begin
      issue_word = '0;
      memop_word = '0;
      if (is_vector)
        issue_word = {1'b1, op[4:0], vd, va, vb, imm[17:0]};
      else if (op == 6'(OP_VLD))
        issue_word = {1'b1, OP_VLD, vd, 8'b0, 8'b0, 18'b0};
      else if (op == 6'(OP_VST))
        issue_word = {1'b1, OP_VST, 8'b0, va, 8'b0, 18'b0};
      else if (op == 6'(OP_VSTM))
        issue_word = {1'b1, OP_VSTM, 8'b0, va, vb, 18'b0};
      else if (op == 6'(OP_VLDP))
        issue_word = {1'b1, OP_VLDP, vd, 8'b0, vb, 18'b0};
      else if (op == 6'(OP_VSTP))
        issue_word = {1'b1, OP_VSTP, 8'b0, va, vb, 18'b0};
      else if (op == OP_VMOVS && !movs_step)
        issue_word = {1'b1, OP_VLI, vd, 8'b0, 8'b0, a[17:0]};
      else if (op == OP_VMOVS)
        issue_word = {1'b1, OP_VLIH, vd, vd, 8'b0, 2'b0, a[31:16]};

      if (is_memory) begin
        memop_word[47]           = 1'b1;
        memop_word[46:45]        = op == 6'(OP_VLD) || op == 6'(OP_VLDP) ? MEM_LOAD : MEM_STORE;
        memop_word[44]           = is_pair;
        memop_word[16 +: ADDR_W] = base;
        memop_word[15:0]         = b[15:0];
      end
    end

    // SLIDE0 and SLIDE1
    always_ff @(posedge clk)
      if (reset_q)
        issue_o[ISSUE_W +: SLIDE_W] <= '0;
      else if (host_write && host_addr_q == 9'h103)
        issue_o[ISSUE_W +: DATA_W] <= host_wdata_q[DATA_W-1:0];
      else if (host_write && host_addr_q == 9'h104)
        issue_o[ISSUE_W + DATA_W +: DATA_W] <= host_wdata_q[DATA_W-1:0];
  end

endmodule
