// Configuration, assembler, shared memory state and reference model of the chip testbench
`timescale 1ps/1ps

package tb_pkg;

`ifdef CHIP_SMALL
  localparam int NLANES = 2;
  localparam int DATA_W = 16;
  localparam int ADDR_W = 16;
  localparam int NREGS  = 64;
`else
  localparam int NLANES = 8;
  localparam int DATA_W = 32;
  localparam int ADDR_W = 24;
  localparam int NREGS  = 256;
`endif
`ifdef CHIP_DROP
  localparam bit DROP = 1;
`else
  localparam bit DROP = 0;
`endif

  // Release-2 drop: pairs, VSLIDE and the neighbour chains, listed from seq outwards
`ifdef CHIP_DROP2_FIRST
  localparam bit DROP2 = 1;
  localparam int CHAINS[2][4] = '{'{3, 2, 1, 0}, '{4, 5, 6, 7}};
`elsif CHIP_DROP2_SECOND
  localparam bit DROP2 = 1;
  localparam int CHAINS[2][4] = '{'{6, 4, 2, 0}, '{7, 5, 3, 1}};
`else
  localparam bit DROP2 = 0;
  localparam int CHAINS[2][4] = '{'{-1, -1, -1, -1}, '{-1, -1, -1, -1}};
`endif
  localparam int SHIFT_W = $clog2(DATA_W);
  localparam int IB_SIZE = 128;
  localparam int MEM_OUTSTANDING = 8;

  typedef bit [DATA_W-1:0] elem_t;
  typedef bit [ADDR_W-1:0] addr_t;
  typedef bit [63:0]       instr_t;

  // Opcodes
  localparam bit [5:0] NOP    = 6'h00;
  localparam bit [5:0] VADD   = 6'h01;
  localparam bit [5:0] VSUB   = 6'h02;
  localparam bit [5:0] VAND   = 6'h03;
  localparam bit [5:0] VOR    = 6'h04;
  localparam bit [5:0] VXOR   = 6'h05;
  localparam bit [5:0] VSLL   = 6'h06;
  localparam bit [5:0] VSRL   = 6'h07;
  localparam bit [5:0] VSRA   = 6'h08;
  localparam bit [5:0] VSLT   = 6'h09;
  localparam bit [5:0] VSLTU  = 6'h0A;
  localparam bit [5:0] VMIN   = 6'h0B;
  localparam bit [5:0] VMAX   = 6'h0C;
  localparam bit [5:0] VADDI  = 6'h0D;
  localparam bit [5:0] VLI    = 6'h0E;
  localparam bit [5:0] VLIH   = 6'h0F;
  localparam bit [5:0] VMUL   = 6'h10;
  localparam bit [5:0] VMULH  = 6'h11;
  localparam bit [5:0] VMULHU = 6'h12;
  localparam bit [5:0] VLD    = 6'h14;
  localparam bit [5:0] VST    = 6'h15;
  localparam bit [5:0] VSTM   = 6'h16;
  localparam bit [5:0] VLDP   = 6'h17;
  localparam bit [5:0] VSTP   = 6'h18;
  localparam bit [5:0] VSLIDE = 6'h19;
  localparam bit [5:0] SADD   = 6'h20;
  localparam bit [5:0] SSUB   = 6'h21;
  localparam bit [5:0] SAND   = 6'h22;
  localparam bit [5:0] SOR    = 6'h23;
  localparam bit [5:0] SXOR   = 6'h24;
  localparam bit [5:0] SSLL   = 6'h25;
  localparam bit [5:0] SSRL   = 6'h26;
  localparam bit [5:0] SMUL   = 6'h27;
  localparam bit [5:0] SADDI  = 6'h28;
  localparam bit [5:0] SLI    = 6'h29;
  localparam bit [5:0] SLIH   = 6'h2A;
  localparam bit [5:0] VMOVS  = 6'h2B;
  localparam bit [5:0] BEQ    = 6'h30;
  localparam bit [5:0] BNE    = 6'h31;
  localparam bit [5:0] BLT    = 6'h32;
  localparam bit [5:0] JMP    = 6'h33;
  localparam bit [5:0] SYNC   = 6'h34;
  localparam bit [5:0] HALT   = 6'h35;

  // Host registers and status bits
  localparam bit [8:0] H_CONTROL = 9'h100;
  localparam bit [8:0] H_STATUS  = 9'h101;
  localparam bit [8:0] H_PC      = 9'h102;
  localparam bit [8:0] H_SLIDE0  = 9'h103;
  localparam bit [8:0] H_SLIDE1  = 9'h104;
  localparam bit [8:0] H_SREG    = 9'h110;

  localparam int ST_RUNNING  = 0;
  localparam int ST_HALTED   = 1;
  localparam int ST_LANE_ERR = 2;
  localparam int ST_LOCKSTEP = 3;
  localparam int ST_REPLAYED = 4;
  localparam int ST_LSU_ERR  = 5;
  localparam int ST_READY    = 6;
  localparam int ST_IDLE     = 7;
  localparam int ST_ILLEGAL  = 8;
  localparam int ST_NONZERO  = 9;   // the drop's lane flags, NLANES bits

  // Error log of the running test case
  int    errors;
  string test_name = "";

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("ERROR [%s] %0t ps: %s", test_name, $time, message);
    else if (errors == 26) $display("ERROR [%s] further errors not shown", test_name);
  endfunction

  // Assembler
  function automatic instr_t encode(bit [5:0] op, int vd = 0, int va = 0, int vb = 0,
                                    int sd = 0, int sa = 0, int sb = 0, int imm = 0);
    bit [21:0] imm22 = 22'(imm);
    return {op, 8'(vd), 8'(va), 8'(vb), 4'(sd), 4'(sa), 4'(sb), imm22};
  endfunction

  function automatic instr_t vop(bit [5:0] op, int vd, int va, int vb);
    return encode(op, vd, va, vb);
  endfunction

  function automatic instr_t vaddi(int vd, int va, int imm);
    return encode(VADDI, vd, va, 0, 0, 0, 0, imm);
  endfunction

  function automatic instr_t vli(int vd, int imm);
    return encode(VLI, vd, 0, 0, 0, 0, 0, imm);
  endfunction

  function automatic instr_t vlih(int vd, int va, int imm);
    return encode(VLIH, vd, va, 0, 0, 0, 0, imm);
  endfunction

  function automatic instr_t vld(int vd, int sa, int sb, int imm = 0);
    return encode(VLD, vd, 0, 0, 0, sa, sb, imm);
  endfunction

  function automatic instr_t vst(int va, int sa, int sb, int imm = 0);
    return encode(VST, 0, va, 0, 0, sa, sb, imm);
  endfunction

  function automatic instr_t vstm(int va, int vb, int sa, int sb, int imm = 0);
    return encode(VSTM, 0, va, vb, 0, sa, sb, imm);
  endfunction

  function automatic instr_t vldp(int vd, int vb, int sa, int sb, int imm = 0);
    return encode(VLDP, vd, 0, vb, 0, sa, sb, imm);
  endfunction

  function automatic instr_t vstp(int va, int vb, int sa, int sb, int imm = 0);
    return encode(VSTP, 0, va, vb, 0, sa, sb, imm);
  endfunction

  function automatic instr_t vslide(int vd, int va);
    return encode(VSLIDE, vd, va);
  endfunction

  function automatic instr_t sop(bit [5:0] op, int sd, int sa, int sb);
    return encode(op, 0, 0, 0, sd, sa, sb, 0);
  endfunction

  function automatic instr_t saddi(int sd, int sa, int imm);
    return encode(SADDI, 0, 0, 0, sd, sa, 0, imm);
  endfunction

  function automatic instr_t sli(int sd, int imm);
    return encode(SLI, 0, 0, 0, sd, 0, 0, imm);
  endfunction

  function automatic instr_t slih(int sd, int sa, int imm);
    return encode(SLIH, 0, 0, 0, sd, sa, 0, imm);
  endfunction

  function automatic instr_t vmovs(int vd, int sa);
    return encode(VMOVS, vd, 0, 0, 0, sa, 0, 0);
  endfunction

  function automatic instr_t branch(bit [5:0] op, int sa, int sb, int target);
    return encode(op, 0, 0, 0, 0, sa, sb, target);
  endfunction

  function automatic instr_t ctl(bit [5:0] op);
    return encode(op);
  endfunction

  class program_t;
    string  name;
    instr_t code[IB_SIZE];
    int     size;

    function new(string name);
      this.name = name;
      size = 0;
      foreach (code[i]) code[i] = '0;
    endfunction

    function void add(instr_t word);
      if (size >= IB_SIZE) $fatal(1, "program %s does not fit the instruction buffer", name);
      code[size++] = word;
    endfunction

    function int here();
      return size;
    endfunction
  endclass

  // External memory contents, shared by the memory model, the reference and the checks.
  // A word never written holds mem_init(address).
  elem_t memory [addr_t];

  // Reads of addresses in [error_low, error_high) are answered with mem_rerr.
  addr_t error_low  = '0;
  addr_t error_high = '0;

  function automatic elem_t mem_init(addr_t address);
    bit [31:0] x = 32'(address) * 32'h9E37_79B1 + 32'h7F4A_7C15;
    x = x ^ (x >> 16);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    return x[DATA_W-1:0];
  endfunction

  function automatic elem_t mem_word(addr_t address);
    return memory.exists(address) ? memory[address] : mem_init(address);
  endfunction

  function automatic bit read_error(addr_t address);
    return address >= error_low && address < error_high;
  endfunction

  // Memory model settings and observations
  int  mem_latency_min   = 1;
  int  mem_latency_max   = 4;
  int  mem_full_percent  = 0;
  bit  mem_write_at_request = 1;

  typedef struct packed {
    bit    marker;   // memory-side reset, not a request
    bit    we;
    addr_t addr;
    elem_t data;
  } mem_obs_t;

  mem_obs_t mem_seen[$];
  longint   mem_seen_time[$];

  // Set by the bench while no request may reach the memory
  bit    mem_quiet;
  string mem_quiet_reason;

  // A pair row carries a second element per lane (release-2 drop)
  typedef struct packed {
    bit [NLANES-1:0][DATA_W-1:0] data;
    bit [NLANES-1:0][DATA_W-1:0] second;
    bit [NLANES-1:0]             flag;   // error for loads, write enable for stores
    bit                          pair;
  } row_t;

  typedef struct packed {
    bit    we;
    addr_t addr;
    elem_t data;
  } request_t;

  function automatic bit [31:0] sext22(bit [21:0] value);
    return {{10{value[21]}}, value};
  endfunction

  function automatic bit [31:0] sext18(bit [17:0] value);
    return {{14{value[17]}}, value};
  endfunction

  // Instruction-level model of the whole chip
  class ref_model;
    instr_t    prog[IB_SIZE];
    bit [31:0] s[16];
    elem_t     v[NLANES][NREGS];
    bit        written[NREGS];
    elem_t     mem [addr_t];

    bit [47:0] issue_q[$];
    bit [47:0] issue_mask_q[$];
    bit [47:0] memop_q[$];
    bit        memop_is_load[$];
    int        memop_first[$];     // index of the operation's first request in request_q
    row_t      load_q[$];
    row_t      store_q[$];
    request_t  request_q[$];
    bit [NLANES-1:0] done_q[$];    // per lane instruction, error flag of every lane
    bit [NLANES-1:0] nonzero_q[$]; // and whether it wrote a nonzero element

    bit [31:0] slide_head[2];   // SLIDE0 and SLIDE1

    int  pc;
    int  steps;
    bit  halted, illegal, lane_error, lsu_error;
    string faults[$];

    function elem_t read_mem(addr_t address);
      return mem.exists(address) ? mem[address] : mem_init(address);
    endfunction

    function elem_t read_v(int lane, int index);
      if (!written[index]) faults.push_back($sformatf("v%0d read before written at pc %0d", index, pc));
      return v[lane][index];
    endfunction

    function void issue(bit [4:0] lop, int vd, int va, int vb, bit [17:0] imm);
      bit [47:0] word, mask;
      bit [7:0]  reg_mask = 8'((NREGS - 1));
      bit use_vd, use_va, use_vb;
      bit [17:0] imm_mask;
      bit exact;
      use_vd = !(lop inside {VST[4:0], VSTM[4:0], VSTP[4:0]});
      use_va = !(lop inside {VLI[4:0], VLD[4:0], VLDP[4:0]});
      use_vb = lop inside {[VADD[4:0]:VMAX[4:0]], [VMUL[4:0]:VMULHU[4:0]], VSTM[4:0], VLDP[4:0], VSTP[4:0]};
      imm_mask = lop inside {VADDI[4:0], VLI[4:0]} ? 18'h3FFFF :
                 lop == VLIH[4:0] ? 18'((1 << (DATA_W / 2)) - 1) : 18'h0;
      // Unused fields of memory operations must be zero; elsewhere they are not checked.
      exact = lop inside {VLD[4:0], VST[4:0], VSTM[4:0], VLDP[4:0], VSTP[4:0]};
      word = {1'b1, lop, use_vd ? 8'(vd) : 8'h0, use_va ? 8'(va) : 8'h0,
              use_vb ? 8'(vb) : 8'h0, imm & imm_mask};
      mask = {1'b1, 5'h1F, use_vd ? reg_mask : (exact ? 8'hFF : 8'h0),
              use_va ? reg_mask : (exact ? 8'hFF : 8'h0),
              use_vb ? reg_mask : (exact ? 8'hFF : 8'h0),
              exact ? 18'h3FFFF : imm_mask};
      issue_q.push_back(word & mask);
      issue_mask_q.push_back(mask);
    endfunction

    function elem_t alu(bit [5:0] op, elem_t a, elem_t b, bit [17:0] imm);
      bit signed [2*DATA_W-1:0] sprod;
      bit [2*DATA_W-1:0] uprod;
      bit [SHIFT_W-1:0] sh = b[SHIFT_W-1:0];
      case (op)
        VADD:   return a + b;
        VSUB:   return a - b;
        VAND:   return a & b;
        VOR:    return a | b;
        VXOR:   return a ^ b;
        VSLL:   return a << sh;
        VSRL:   return a >> sh;
        VSRA:   return elem_t'($signed(a) >>> sh);
        VSLT:   return elem_t'($signed(a) < $signed(b));
        VSLTU:  return elem_t'(a < b);
        VMIN:   return $signed(a) < $signed(b) ? a : b;
        VMAX:   return $signed(a) < $signed(b) ? b : a;
        VADDI:  return a + elem_t'(sext18(imm));
        VLI:    return elem_t'(sext18(imm));
        VLIH:   return {imm[DATA_W/2-1:0], a[DATA_W/2-1:0]};
        VMUL, VMULH: begin
          sprod = $signed({{DATA_W{a[DATA_W-1]}}, a}) * $signed({{DATA_W{b[DATA_W-1]}}, b});
          return op == VMUL ? sprod[DATA_W-1:0] : sprod[2*DATA_W-1:DATA_W];
        end
        VMULHU: begin
          uprod = {{DATA_W{1'b0}}, a} * {{DATA_W{1'b0}}, b};
          return uprod[2*DATA_W-1:DATA_W];
        end
        default: return '0;
      endcase
    endfunction

    // Every lane takes va of the lane before it in its chain, and the first lane that chain's SLIDE register
    function void vector_slide(int vd, int va);
      elem_t moved[NLANES];
      bit [NLANES-1:0] nonzero;
      issue(VSLIDE[4:0], vd, va, 0, '0);
      for (int chain = 0; chain < 2; chain++)
        for (int k = 0; k < 4; k++)
          moved[CHAINS[chain][k]] = k == 0 ? elem_t'(slide_head[chain]) : read_v(CHAINS[chain][k - 1], va);
      for (int lane = 0; lane < NLANES; lane++) begin
        v[lane][vd] = moved[lane];
        nonzero[lane] = moved[lane] != '0;
      end
      written[vd] = 1;
      done_q.push_back('0);
      nonzero_q.push_back(nonzero);
    endfunction

    function void vector_alu(bit [5:0] op, int vd, int va, int vb, bit [17:0] imm);
      bit reads_a = op != VLI;
      bit reads_b = op inside {[VADD:VMAX], [VMUL:VMULHU]};
      elem_t a, b;
      bit [NLANES-1:0] nonzero;
      issue(op[4:0], vd, va, vb, imm);
      for (int lane = 0; lane < NLANES; lane++) begin
        a = reads_a ? read_v(lane, va) : '0;
        b = reads_b ? read_v(lane, vb) : '0;
        v[lane][vd] = alu(op, a, b, imm);
        nonzero[lane] = v[lane][vd] != '0;
      end
      written[vd] = 1;
      done_q.push_back('0);
      nonzero_q.push_back(nonzero);
    endfunction

    // A pair operation makes the first requests of all lanes, then the second ones a word higher
    function void memory_op(bit [5:0] op, int vd, int va, int vb, bit [31:0] base32, bit [15:0] stride);
      addr_t base = addr_t'(base32);
      addr_t address;
      row_t row;
      bit [NLANES-1:0] lane_errors = '0;
      bit [NLANES-1:0] nonzero = '0;
      bit is_load = op == VLD || op == VLDP;
      bit pair = op == VLDP || op == VSTP;
      issue(op[4:0], vd, va, vb, '0);
      memop_q.push_back({1'b1, is_load ? 2'b01 : 2'b10, pair, (28 - ADDR_W)'(0), base, stride});
      memop_is_load.push_back(is_load);
      memop_first.push_back(request_q.size());
      row = '0;
      row.pair = pair;
      for (int element = 0; element <= int'(pair); element++)
        for (int lane = 0; lane < NLANES; lane++) begin
          address = base + addr_t'(32'(signed'(stride)) * lane) + addr_t'(element);
          if (is_load && element == 0) begin
            row.data[lane] = read_mem(address);
            row.flag[lane] = read_error(address);
          end else if (is_load) begin
            row.second[lane] = read_mem(address);
            row.flag[lane] |= read_error(address);
          end else if (element == 0) begin
            row.data[lane] = read_v(lane, va);
            row.flag[lane] = op != VSTM || read_v(lane, vb) != '0;
          end else begin
            row.second[lane] = read_v(lane, vb);
          end
          if (is_load) begin
            request_q.push_back({1'b0, address, elem_t'(0)});
          end else if (row.flag[lane]) begin
            request_q.push_back({1'b1, address, element == 0 ? row.data[lane] : row.second[lane]});
            mem[address] = element == 0 ? row.data[lane] : row.second[lane];
          end
        end
      if (is_load) begin
        for (int lane = 0; lane < NLANES; lane++) begin
          v[lane][vd] = row.data[lane];
          if (pair) v[lane][vb] = row.second[lane];
          nonzero[lane] = row.data[lane] != '0;
        end
        written[vd] = 1;
        if (pair) written[vb] = 1;
        lane_errors = row.flag;
        if (row.flag != '0) begin
          lane_error = 1;
          lsu_error = 1;
        end
        load_q.push_back(row);
      end else begin
        store_q.push_back(row);
      end
      done_q.push_back(lane_errors);
      nonzero_q.push_back(nonzero);
    endfunction

    // Runs from start until HALT, an illegal instruction or the step limit.
    function void run(instr_t code[IB_SIZE], int start, bit [31:0] scalars[16], int max_steps = 20000);
      instr_t word;
      bit [5:0] op;
      int vd, va, vb, sd, sa, sb, next;
      bit [21:0] imm;
      bit [31:0] a, b, result;
      prog = code;
      s = scalars;
      s[0] = 0;
      foreach (written[i]) written[i] = 0;
      pc = start;
      steps = 0;
      forever begin
        if (steps++ >= max_steps) begin
          faults.push_back("step limit reached");
          return;
        end
        word = prog[pc];
        op = word[63:58];
        vd = int'(word[57:50]) % NREGS;
        va = int'(word[49:42]) % NREGS;
        vb = int'(word[41:34]) % NREGS;
        sd = int'(word[33:30]);
        sa = int'(word[29:26]);
        sb = int'(word[25:22]);
        imm = word[21:0];
        a = s[sa];
        b = s[sb];
        next = (pc + 1) % IB_SIZE;
        result = 0;
        case (op)
          NOP, SYNC: ;
          HALT: begin
            halted = 1;
            return;
          end
          VADD, VSUB, VAND, VOR, VXOR, VSLL, VSRL, VSRA, VSLT, VSLTU, VMIN, VMAX,
          VADDI, VLI, VLIH, VMUL, VMULH, VMULHU:
            vector_alu(op, vd, va, vb, imm[17:0]);
          VLD, VST, VSTM:
            memory_op(op, vd, va, vb, a + sext22(imm), b[15:0]);
          VLDP, VSTP, VSLIDE: begin
            if (!DROP2) begin
              illegal = 1;
              return;
            end
            if (op == VSLIDE) vector_slide(vd, va);
            else memory_op(op, vd, va, vb, a + sext22(imm), b[15:0]);
          end
          VMOVS: begin
            vector_alu(VLI, vd, 0, 0, a[17:0]);
            if (DATA_W > 16) vector_alu(VLIH, vd, vd, 0, {2'b0, a[31:16]});
          end
          SADD, SSUB, SAND, SOR, SXOR, SSLL, SSRL, SMUL, SADDI, SLI, SLIH: begin
            case (op)
              SADD:  result = a + b;
              SSUB:  result = a - b;
              SAND:  result = a & b;
              SOR:   result = a | b;
              SXOR:  result = a ^ b;
              SSLL:  result = a << b[4:0];
              SSRL:  result = a >> b[4:0];
              SMUL:  result = a * b;
              SADDI: result = a + sext22(imm);
              SLI:   result = sext22(imm);
              default: result = {imm[15:0], a[15:0]};
            endcase
            if (sd != 0) s[sd] = result;
          end
          BEQ:  if (a == b) next = int'(imm[6:0]);
          BNE:  if (a != b) next = int'(imm[6:0]);
          BLT:  if ($signed(a) < $signed(b)) next = int'(imm[6:0]);
          JMP:  next = int'(imm[6:0]);
          default: begin
            illegal = 1;
            return;
          end
        endcase
        pc = next;
      end
    endfunction
  endclass


  // One program run as the chip performed it
  class run_t;
    program_t  prog;
    int        start;
    bit [31:0] scalars[16];

    bit [47:0]       issue_seen[$];
    bit [47:0]       memop_seen[$];
    row_t            load_seen[$];
    longint          load_time[$];
    row_t            store_seen[$];
    bit [NLANES-1:0] done_valid[$];
    bit [NLANES-1:0] done_error[$];
    bit [NLANES-1:0] done_nonzero[$];
    longint          store_cycle[$];
    bit [31:0]       slides[2];  // SLIDE0 and SLIDE1 as the run starts

    bit    armed;            // the first memory operation was sent
    bit    snapshot_taken;
    elem_t snapshot [addr_t];
    int    mem_first = -1;   // the run's requests in mem_seen
    int    mem_last  = -1;
    int    requests_seen, memory_resets, requests_again;

    function new(program_t prog, int start, bit [31:0] scalars[16]);
      this.prog = prog;
      this.start = start;
      this.scalars = scalars;
      this.scalars[0] = 0;
    endfunction

    function ref_model predict();
      ref_model model = new;
      model.mem = snapshot_taken ? snapshot : memory;
      model.slide_head = slides;
      model.run(prog.code, start, scalars);
      foreach (model.faults[i]) fail($sformatf("program %s: %s", prog.name, model.faults[i]));
      return model;
    endfunction

    // With complete clear, what was seen must be a prefix of what the model expects.
    function void check_streams(ref_model model, bit complete);
      string where = complete ? "" : " (run cut by reset)";
      check_count("issue words", issue_seen.size(), model.issue_q.size(), complete);
      foreach (issue_seen[i])
        if (i < model.issue_q.size() && (issue_seen[i] & model.issue_mask_q[i]) != model.issue_q[i]) begin
          fail($sformatf("issue word %0d is %h, expected %h under mask %h%s", i, issue_seen[i],
                         model.issue_q[i], model.issue_mask_q[i], where));
          break;
        end

      check_count("memory operations", memop_seen.size(), model.memop_q.size(), complete);
      foreach (memop_seen[i])
        if (i < model.memop_q.size() && memop_seen[i] != model.memop_q[i]) begin
          fail($sformatf("memory operation %0d is %h, expected %h%s", i, memop_seen[i], model.memop_q[i], where));
          break;
        end

      check_count("load rows", load_seen.size(), model.load_q.size(), complete);
      foreach (load_seen[i])
        if (i < model.load_q.size())
          for (int lane = 0; lane < NLANES; lane++) begin
            if (load_seen[i].data[lane] != model.load_q[i].data[lane] ||
                load_seen[i].flag[lane] != model.load_q[i].flag[lane])
              fail($sformatf("load %0d lane %0d got %h error %0d, expected %h error %0d%s", i, lane,
                             load_seen[i].data[lane], load_seen[i].flag[lane],
                             model.load_q[i].data[lane], model.load_q[i].flag[lane], where));
            if (model.load_q[i].pair && load_seen[i].second[lane] != model.load_q[i].second[lane])
              fail($sformatf("load %0d lane %0d got second element %h, expected %h%s", i, lane,
                             load_seen[i].second[lane], model.load_q[i].second[lane], where));
          end

      check_count("store rows", store_seen.size(), model.store_q.size(), complete);
      foreach (store_seen[i])
        if (i < model.store_q.size()) begin
          for (int lane = 0; lane < NLANES; lane++) begin
            if (store_seen[i].flag[lane] != model.store_q[i].flag[lane] ||
                (model.store_q[i].flag[lane] && store_seen[i].data[lane] != model.store_q[i].data[lane]))
              fail($sformatf("store %0d lane %0d sent %h enable %0d, expected %h enable %0d%s", i, lane,
                             store_seen[i].data[lane], store_seen[i].flag[lane],
                             model.store_q[i].data[lane], model.store_q[i].flag[lane], where));
            if (model.store_q[i].pair && store_seen[i].second[lane] != model.store_q[i].second[lane])
              fail($sformatf("store %0d lane %0d sent second element %h, expected %h%s", i, lane,
                             store_seen[i].second[lane], model.store_q[i].second[lane], where));
          end
          // lsu writes the second elements of a pair row in the cycle after it
          if (model.store_q[i].pair && i + 1 < store_seen.size() && store_cycle[i + 1] == store_cycle[i] + 1)
            fail($sformatf("store %0d follows the pair row of store %0d in the next cycle%s", i + 1, i, where));
        end

      for (int lane = 0; lane < NLANES; lane++) begin
        int count = 0;
        foreach (done_valid[i]) begin
          if (!done_valid[i][lane]) continue;
          if (count < model.done_q.size() && done_error[i][lane] != model.done_q[count][lane])
            fail($sformatf("lane %0d completion %0d has error %0d, expected %0d%s", lane, count,
                           done_error[i][lane], model.done_q[count][lane], where));
          if (DROP && count < model.nonzero_q.size() && done_nonzero[i][lane] != model.nonzero_q[count][lane])
            fail($sformatf("lane %0d completion %0d has nonzero flag %0d, expected %0d%s", lane, count,
                           done_nonzero[i][lane], model.nonzero_q[count][lane], where));
          count++;
        end
        check_count($sformatf("lane %0d completions", lane), count, model.done_q.size(), complete);
      end

      check_requests(model, complete);
    endfunction

    function void check_count(string what, int seen, int expected, bit complete);
      if (complete ? seen != expected : seen > expected)
        fail($sformatf("%s: %0d seen, %0d expected%s", what, seen, expected,
                       complete ? "" : " at most (run cut by reset)"));
    endfunction

    // Requests on the memory port. After a memory-side reset the stream may restart at the first
    // request of any operation that was not yet complete, and must then follow the model again.
    function void check_requests(ref_model model, bit complete);
      int last = mem_last < 0 ? mem_seen.size() : mem_last;
      int position = 0;
      int index = mem_first;
      if (mem_first < 0) begin
        if (complete && model.request_q.size() != 0)
          fail($sformatf("no memory request seen, %0d expected", model.request_q.size()));
        return;
      end
      while (index < last) begin
        if (mem_seen[index].marker) begin
          int segment_end = index + 1;
          int loads_done = 0;
          int lowest_op = 0;
          int chosen = -1;
          int loads = 0;
          while (segment_end < last && !mem_seen[segment_end].marker) segment_end++;
          foreach (load_time[i]) if (load_time[i] < mem_seen_time[index]) loads_done++;
          foreach (model.memop_is_load[op])
            if (model.memop_is_load[op]) begin
              loads++;
              if (loads == loads_done) lowest_op = op + 1;
            end
          if (segment_end == index + 1) begin
            memory_resets++;
            index = segment_end;
            continue;
          end
          for (int op = lowest_op; op < model.memop_first.size() && model.memop_first[op] <= position; op++)
            if (segment_matches(model, index + 1, segment_end, model.memop_first[op])) begin
              chosen = model.memop_first[op];
              break;
            end
          if (chosen < 0) begin
            fail($sformatf("requests after the memory-side reset at %0t ps restart at no incomplete operation (first %s 0x%0h)",
                           mem_seen_time[index], mem_seen[index + 1].we ? "write" : "read", mem_seen[index + 1].addr));
            return;
          end
          memory_resets++;
          requests_again += position - chosen;
          requests_seen += segment_end - index - 1;
          position = chosen + segment_end - index - 1;
          index = segment_end;
        end else begin
          if (position >= model.request_q.size()) begin
            fail($sformatf("memory request %0d (%s 0x%0h) beyond the %0d expected", position,
                           mem_seen[index].we ? "write" : "read", mem_seen[index].addr, model.request_q.size()));
            return;
          end
          if (!request_equal(mem_seen[index], model.request_q[position])) begin
            fail($sformatf("memory request %0d at %0t ps is %s 0x%0h data %h, expected %s 0x%0h data %h", position,
                           mem_seen_time[index], mem_seen[index].we ? "write" : "read", mem_seen[index].addr,
                           mem_seen[index].data, model.request_q[position].we ? "write" : "read",
                           model.request_q[position].addr, model.request_q[position].data));
            return;
          end
          requests_seen++;
          position++;
          index++;
        end
      end
      if (complete && position != model.request_q.size())
        fail($sformatf("memory requests end at %0d of %0d", position, model.request_q.size()));
    endfunction

    function bit request_equal(mem_obs_t seen, request_t expected);
      return seen.we == expected.we && seen.addr == expected.addr && (!seen.we || seen.data == expected.data);
    endfunction

    function bit segment_matches(ref_model model, int from, int to, int position);
      for (int i = from; i < to; i++) begin
        if (position + i - from >= model.request_q.size()) return 0;
        if (!request_equal(mem_seen[i], model.request_q[position + i - from])) return 0;
      end
      return 1;
    endfunction

    function void check_memory(ref_model model);
      int shown = 0;
      addr_t address;
      elem_t expected;
      elem_t union_keys [addr_t];
      foreach (memory[a]) union_keys[a] = '0;
      foreach (model.mem[a]) union_keys[a] = '0;
      foreach (union_keys[a]) begin
        address = a;
        expected = model.read_mem(address);
        if (mem_word(address) != expected) begin
          if (shown++ < 8)
            fail($sformatf("memory word 0x%0h is %h, expected %h", address, mem_word(address), expected));
        end
      end
      if (shown > 8) fail($sformatf("%0d memory words differ in all", shown));
    endfunction
  endclass

  run_t current_run;
endpackage
