// External memory on mclk for the chip testbench
`timescale 1ps/1ps

module tb_mem
  import tb_pkg::*;
(
  input  logic              mclk,
  input  logic              mrst_n,
  input  logic              mem_req,
  input  logic              mem_we,
  input  logic [ADDR_W-1:0] mem_addr,
  input  logic [DATA_W-1:0] mem_wdata,
  output logic              mem_full,
  output logic              mem_rvalid,
  output logic [DATA_W-1:0] mem_rdata,
  output logic              mem_rerr
);

  typedef struct packed {
    bit     we;
    addr_t  addr;
    elem_t  data;
    longint due;
  } pending_t;

  pending_t pending[$];
  longint   cycle;
  int       edges_in_reset;
  time      fall_time;
  bit       first_edge_coincident;
  int       edges_out_of_reset;
  bit       full_1;          // at sampling, mem_full two cycles before the request
  bit       in_reset;
  int       taken, answered;
  int       full_cycles, most_outstanding;

  initial begin
    mem_full   = 0;
    mem_rvalid = 0;
    mem_rdata  = '0;
    mem_rerr   = 0;
    in_reset   = 1;
  end

  // Unanswered requests are forgotten when mrst_n falls
  always @(negedge mrst_n) begin
    pending.delete();
    fall_time = $time;
    in_reset = 1;
    edges_in_reset = 0;
    mem_rvalid = 0;
    mem_full = 0;
    full_1 = 0;
    mem_seen.push_back({1'b1, 1'b0, addr_t'(0), elem_t'(0)});
    mem_seen_time.push_back($time);
  end

  // An mclk edge at the very time mrst_n falls may or may not catch it, so it is not counted
  always @(posedge mclk) begin
    if (!mrst_n) begin
      edges_in_reset++;
      if (edges_in_reset == 1) first_edge_coincident = $time == fall_time;
    end else begin
      edges_out_of_reset++;
    end
  end

  // Sampling and driving at the falling edge keeps clear of the rising edge the chip uses.
  // A value driven here reaches the chip at the next rising edge, that is, in this cycle.
  always @(negedge mclk) begin
    cycle++;
    if (!mrst_n) begin
      if (mem_req && edges_in_reset >= (first_edge_coincident ? 4 : 3))
        fail($sformatf("mem_req high %0d mclk edges into mrst_n", edges_in_reset));
      mem_rvalid = 0;
      mem_full = 0;
    end else begin
      if (in_reset) begin
        in_reset = 0;
        edges_out_of_reset = 0;
      end
      if (mem_req) accept();
      respond();
      full_1 = mem_full;
      if (mem_full) full_cycles++;
      if (mem_full_percent == 0) mem_full = 0;
      else if (mem_full) mem_full = $urandom_range(99) < 70;
      else mem_full = $urandom_range(99) < mem_full_percent;
    end
  end

  task automatic accept();
    pending_t entry;
    if (full_1 && edges_out_of_reset >= 3)
      fail("mem_req high two cycles after mem_full");
    if (mem_quiet)
      fail($sformatf("memory request (%s) at 0x%0h %s", mem_we ? "write" : "read", mem_addr,
                     mem_quiet_reason));
    // The reference runs on the memory as it stands at the first request of a run
    if (current_run != null && current_run.armed && !current_run.snapshot_taken) begin
      current_run.snapshot = memory;
      foreach (pending[i])
        if (pending[i].we && !mem_write_at_request) current_run.snapshot[pending[i].addr] = pending[i].data;
      if (pending.size() != 0)
        fail($sformatf("first request of a new run sent with %0d earlier requests unanswered",
                       pending.size()));
      current_run.snapshot_taken = 1;
      current_run.mem_first = mem_seen.size();
    end
    mem_seen.push_back({1'b0, mem_we, mem_addr, mem_wdata});
    mem_seen_time.push_back($time);
    entry.we   = mem_we;
    entry.addr = mem_addr;
    entry.data = mem_wdata;
    entry.due  = cycle + longint'($urandom_range(mem_latency_max, mem_latency_min < 1 ? 1 : mem_latency_min));
    if (mem_we && mem_write_at_request) memory[mem_addr] = mem_wdata;
    pending.push_back(entry);
    taken++;
    if (pending.size() > most_outstanding) most_outstanding = pending.size();
    if (pending.size() > MEM_OUTSTANDING)
      fail($sformatf("%0d requests outstanding on the memory port", pending.size()));
  endtask

  task automatic respond();
    pending_t entry;
    if (pending.size() != 0 && pending[0].due <= cycle) begin
      entry = pending.pop_front();
      mem_rvalid = 1;
      mem_rerr   = !entry.we && read_error(entry.addr);
      mem_rdata  = entry.we ? elem_t'($urandom) : mem_word(entry.addr);
      if (entry.we && !mem_write_at_request) memory[entry.addr] = entry.data;
      answered++;
    end else begin
      mem_rvalid = 0;
      mem_rerr   = 1'($urandom);
      mem_rdata  = elem_t'($urandom);
    end
  endtask

  function automatic int outstanding();
    return pending.size();
  endfunction

endmodule
