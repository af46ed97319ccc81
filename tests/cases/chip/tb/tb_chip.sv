// Self-checking top-level testbench of the test chip
`timescale 1ps/1ps

module tb_chip;
  import tb_pkg::*;
  import tb_programs::*;

  localparam int T_CLK = 1000;

  // Clocks
  logic clk = 0;
  logic mclk = 0;
  int mclk_half = 700;
  int mclk_half_min = 600;
  int mclk_half_max = 900;
  int mclk_drift = 3;
  int mclk_jitter = 10;
  int mclk_direction = 1;

  initial forever #(T_CLK / 2) clk = ~clk;

  // The mclk period walks up and down between its limits, so the ratio of the clocks drifts
  initial forever begin
    #(mclk_half + $urandom_range(mclk_jitter)) mclk = ~mclk;
    if (mclk) begin
      mclk_half += mclk_direction * mclk_drift;
      if (mclk_half >= mclk_half_max) mclk_direction = -1;
      if (mclk_half <= mclk_half_min) mclk_direction = 1;
    end
  end

  longint clk_edges;
  time    last_clk_rise;
  always @(posedge clk) begin
    clk_edges++;
    last_clk_rise = $time;
  end

  // Chip and memory
  logic              rst_n = 0;
  logic              mrst_n = 0;
  logic              host_req = 0;
  logic              host_we = 0;
  logic [8:0]        host_addr = '0;
  logic [31:0]       host_wdata = '0;
  logic              host_ready, host_rvalid;
  logic [31:0]       host_rdata;
  logic              mem_req, mem_we;
  logic [ADDR_W-1:0] mem_addr;
  logic [DATA_W-1:0] mem_wdata;
  logic              mem_full, mem_rvalid, mem_rerr;
  logic [DATA_W-1:0] mem_rdata;

`ifdef CHIP_SMALL
  chip_small dut (.*);
`elsif CHIP_DROP
  chip_drop dut (.*);
`elsif CHIP_DROP2_FIRST
  chip_drop2_first dut (.*);
`elsif CHIP_DROP2_SECOND
  chip_drop2_second dut (.*);
`else
  chip dut (.*);
`endif

  // The drop renames the registered reset of the top
  logic top_reset;
`ifdef CHIP_DROP
  assign top_reset = dut.chip_reset;
`else
  assign top_reset = dut.reset_q;
`endif

  tb_mem u_mem (.*);

  // What every lane sees and sends
  logic [47:0]       lane_issue   [NLANES];
  logic [DATA_W-1:0] lane_ld_data [NLANES];
  logic [1:0]        lane_ld_ctl  [NLANES];
  logic [DATA_W-1:0] lane_st_data [NLANES];
  logic [1:0]        lane_st_ctl  [NLANES];
  logic [1:0]        lane_done    [NLANES];
  logic              lane_nonzero [NLANES];
  logic              lane_reset   [NLANES];
  logic [DATA_W-1:0] lane_ld_second [NLANES];
  logic [DATA_W-1:0] lane_st_second [NLANES];
  logic [DATA_W-1:0] lane_slide_in  [NLANES];
  logic [DATA_W-1:0] lane_slide_out [NLANES];

`ifdef CHIP_DROP
`define LANE_NONZERO(n) assign lane_nonzero[n] = dut.u_lane``n.done_o[2];
`else
`define LANE_NONZERO(n) assign lane_nonzero[n] = 1'b0;
`endif

// The release-2 drop's lane ports carry the first element, the second and the neighbour element
`ifdef CHIP_DROP2
`define LANE_DROP2(n) \
  assign lane_ld_second[n] = dut.u_lane``n.ld_data_i[DATA_W +: DATA_W]; \
  assign lane_st_second[n] = dut.u_lane``n.st_data_o[DATA_W +: DATA_W]; \
  assign lane_slide_in[n]  = dut.u_lane``n.ld_data_i[2*DATA_W +: DATA_W]; \
  assign lane_slide_out[n] = dut.u_lane``n.st_data_o[2*DATA_W +: DATA_W];
`else
`define LANE_DROP2(n) \
  assign lane_ld_second[n] = '0; \
  assign lane_st_second[n] = '0; \
  assign lane_slide_in[n]  = '0; \
  assign lane_slide_out[n] = '0;
`endif

`define LANE_TAP(n) \
  assign lane_issue[n]   = dut.u_lane``n.issue_i; \
  assign lane_reset[n]   = dut.u_lane``n.reset_q; \
  assign lane_ld_data[n] = dut.u_lane``n.ld_data_i[DATA_W-1:0]; \
  assign lane_ld_ctl[n]  = dut.u_lane``n.ld_ctl_i; \
  assign lane_st_data[n] = dut.u_lane``n.st_data_o[DATA_W-1:0]; \
  assign lane_st_ctl[n]  = dut.u_lane``n.st_ctl_o; \
  assign lane_done[n]    = dut.u_lane``n.done_o[1:0]; \
  `LANE_NONZERO(n) \
  `LANE_DROP2(n)

  `LANE_TAP(0)
  `LANE_TAP(1)
`ifndef CHIP_SMALL
  `LANE_TAP(2)
  `LANE_TAP(3)
  `LANE_TAP(4)
  `LANE_TAP(5)
  `LANE_TAP(6)
  `LANE_TAP(7)
`endif

  // Host commands wait in a queue; the clock process presents the head until it is taken
  typedef struct packed {
    bit        we;
    bit [8:0]  addr;
    bit [31:0] data;
    int        tag;
  } host_cmd_t;

  typedef struct packed {
    longint   cycle;
    bit [8:0] addr;
    bit       exempt;   // a reset came while it was in flight
  } read_t;

  host_cmd_t host_queue[$];
  int        host_tag;
  longint    host_taken [int];
  read_t     reads_in_flight[$];
  bit [31:0] read_result [longint];

  // Reset bookkeeping
  longint cycle;
  bit     monitor_on;
  bit     reset_1, reset_2;
  int     reset_low_run;
  longint reset_end_cycle;        // R-1 of the last chip reset
  bit     ready_1, ready_2;
  bit     reset_q_last;
  time    rst_n_change_time;
  bit     rst_n_pending;
  longint mrst_fall_edge;
  bit     memop_since_reset;

  time    last_rst_fall;
  int     mrst_episode;              // 1 after mrst_n falls, 2 once ready is low, 0 when it rises again

  // Figures for the log
  longint first_issue_cycle;
  bit     awaiting_first_issue;
  int     memops_after_ready_fell;   // while a memory-side reset holds ready low
  longint ready_rose_cycle;

  // Lane credits
  localparam int QDEPTH = 8;
  int     in_flight;

  // lsu sticky bits, which only a chip reset clears (in the drop, also a clear through CONTROL);
  // replayed may be 0, 1 or 2 (either)
  bit     lsu_error_seen;
  int     replayed_expect;

  // The drop's lane flags as STATUS should show them
  bit [NLANES-1:0] nonzero_expect;

  // In the third cycle of a chip reset, when the masters have stopped, the running record is
  // closed and the next one opened
  bit        reset_hook_armed;
  run_t      next_run;
  host_cmd_t first_access;
  bit        first_access_valid;
  run_t      closed_runs[$];

  always @(negedge clk) begin
    logic        reset_q;
    logic [47:0] issue_word, memop_word;
    logic [3:0]  status;
    cycle++;
    reset_q    = top_reset;
    issue_word = dut.issue;
    memop_word = dut.memop[47:0];
    status     = dut.lsu_status;
    reset_low_run = reset_q ? 0 : (reset_low_run < 1000 ? reset_low_run + 1 : reset_low_run);
    if (!reset_q && reset_1) reset_end_cycle = cycle;
    if (mrst_episode == 1 && !status[0]) mrst_episode = 2;
    else if (mrst_episode == 2 && status[0] && mrst_n) begin
      mrst_episode = 0;
      ready_rose_cycle = cycle;
    end

    if (monitor_on) check_cycle(reset_q, issue_word, memop_word, status);
    if (reset_q && reset_1 && reset_2 && reset_hook_armed) reset_hook();
    record(issue_word, memop_word, reset_q);
    host_cycle(reset_q);

    reset_2 = reset_1;
    reset_1 = reset_q;
    ready_2 = ready_1;
    ready_1 = status[0];
    reset_q_last = reset_q;
  end

  // A cycle counted from R, the first cycle after the last chip reset
  function automatic string after_reset(longint at);
    longint offset = at - reset_end_cycle - 1;
    return offset < 0 ? $sformatf("R%0d", offset) : $sformatf("R+%0d", offset);
  endfunction

  function automatic void check_cycle(logic reset_q, logic [47:0] issue_word, logic [47:0] memop_word,
                                      logic [3:0] status);
    bit [NLANES-1:0] ld_valid, st_valid, done_valid;
    time delay;

    if (host_ready != !reset_q)
      fail($sformatf("host_ready is %0d while reset_q is %0d", host_ready, reset_q));

    // Reset release timing
    if (reset_q != reset_q_last && rst_n_pending) begin
      delay = last_clk_rise - rst_n_change_time;
      if (delay < 2 * T_CLK || delay > 3 * T_CLK)
        fail($sformatf("reset_q changed %0d ps after rst_n, expected two to three clk periods", delay));
      rst_n_pending = 0;
    end

    // Every master resets from its own register of reset_o, so each one enters and leaves
    // reset exactly one cycle after reset_o changes
    for (int lane = 0; lane < NLANES; lane++)
      if (lane_reset[lane] != reset_1)
        fail($sformatf("lane %0d reset register is %0d in cycle %s, one cycle after reset_o was %0d",
                       lane, lane_reset[lane], after_reset(cycle), reset_1));
    if (dut.u_lsu.reset_q != reset_1)
      fail($sformatf("lsu reset register is %0d in cycle %s, one cycle after reset_o was %0d",
                     dut.u_lsu.reset_q, after_reset(cycle), reset_1));
    if (dut.u_seq.reset_q != reset_1)
      fail($sformatf("seq reset register is %0d in cycle %s, one cycle after reset_o was %0d",
                     dut.u_seq.reset_q, after_reset(cycle), reset_1));

    // Quiet while in reset
    if (reset_q && reset_1 && reset_2) begin
      if (issue_word[47]) fail("issue valid during reset");
      if (memop_word[47]) fail("memop valid during reset");
      if (status[0]) fail("lsu ready during reset");
      if (!status[1]) fail("lsu not idle during reset");
      if (status[3:2] != 0) fail("lsu sticky status bits set during reset");
      if (host_rvalid) fail("host_rvalid during reset");
    end
    if (issue_word[47] && !reset_q && reset_low_run < 3)
      fail($sformatf("issue in cycle R%s after reset", reset_low_run == 1 ? "-1" : ""));

    // Memory operations only on ready
    if (memop_word[47] && !ready_1 && !ready_2)
      fail("memop sent although ready was low in both cycles before");
    if (!mrst_n && clk_edges - mrst_fall_edge >= 5 && status[0])
      fail($sformatf("lsu ready %0d clk edges after mrst_n fell", clk_edges - mrst_fall_edge));

    // Wiring and lockstep
    for (int lane = 0; lane < NLANES; lane++) begin
      if (lane_issue[lane] != issue_word) fail($sformatf("lane %0d issue_i differs from seq issue_o", lane));
      if (lane_ld_ctl[lane] != dut.u_lsu.ld_ctl_o[lane*2 +: 2] ||
          lane_ld_data[lane] != dut.u_lsu.ld_data_o[lane*DATA_W +: DATA_W])
        fail($sformatf("lane %0d load input differs from lsu output", lane));
      if (lane_st_ctl[lane] != dut.u_lsu.st_ctl_i[lane*2 +: 2] ||
          lane_st_data[lane] != dut.u_lsu.st_data_i[lane*DATA_W +: DATA_W])
        fail($sformatf("lane %0d store output differs from lsu input", lane));
      if (lane_done[lane] != dut.u_seq.done_i[lane*2 +: 2])
        fail($sformatf("lane %0d done output differs from seq input", lane));
`ifdef CHIP_DROP
      if (lane_nonzero[lane] != dut.u_seq.done_i[2*NLANES + lane])
        fail($sformatf("lane %0d nonzero flag differs from seq input", lane));
`endif
`ifdef CHIP_DROP2
      if (lane_ld_second[lane] != dut.u_lsu.ld_data_o[(NLANES + lane)*DATA_W +: DATA_W])
        fail($sformatf("lane %0d second load element differs from lsu output", lane));
      if (lane_st_second[lane] != dut.u_lsu.st_data_i[(NLANES + lane)*DATA_W +: DATA_W])
        fail($sformatf("lane %0d second store element differs from lsu input", lane));
`endif
      if (DROP2) check_neighbour(lane);
      if (lane_nonzero[lane] && !lane_done[lane][0])
        fail($sformatf("lane %0d nonzero flag without done", lane));
      ld_valid[lane]   = lane_ld_ctl[lane][0];
      st_valid[lane]   = lane_st_ctl[lane][0];
      done_valid[lane] = lane_done[lane][0];
    end
    if (reset_q && reset_1 && reset_2 && (ld_valid | st_valid | done_valid) != 0)
      fail("load, store or done valid during reset");
`ifdef CHIP_DROP
    if (reset_q && reset_1 && dut.memop[48]) fail("lsu clear during reset");
`endif
    if (ld_valid != 0 && ld_valid != {NLANES{1'b1}}) fail($sformatf("load valid only in lanes %b", ld_valid));
    if (st_valid != 0 && st_valid != {NLANES{1'b1}}) fail($sformatf("store valid only in lanes %b", st_valid));
    if (done_valid != 0 && done_valid != {NLANES{1'b1}}) fail($sformatf("done only in lanes %b", done_valid));
    for (int lane = 0; lane < NLANES; lane++)
      if (lane_done[lane][1] && !lane_done[lane][0]) fail($sformatf("lane %0d done error without done", lane));
  endfunction

  // Each lane's neighbour input comes from the lane before it in its chain, the first from seq
  function automatic void check_neighbour(int lane);
`ifdef CHIP_DROP2
    logic [DATA_W-1:0] driver;
    for (int chain = 0; chain < 2; chain++)
      for (int k = 0; k < 4; k++)
        if (CHAINS[chain][k] == lane) begin
          driver = k == 0 ? dut.u_seq.issue_o[48 + chain*DATA_W +: DATA_W] : lane_slide_out[CHAINS[chain][k - 1]];
          if (lane_slide_in[lane] != driver)
            fail($sformatf("lane %0d neighbour input differs from %s", lane,
                           k == 0 ? $sformatf("seq chain %0d", chain) : $sformatf("lane %0d", CHAINS[chain][k - 1])));
        end
`endif
  endfunction

  function automatic void record(logic [47:0] issue_word, logic [47:0] memop_word, logic reset_q);
    row_t row;
    bit [NLANES-1:0] valid, error, nonzero;
    if (memop_word[47]) begin
      memop_since_reset = 1;
      mem_quiet = 0;
      if (!ready_1 && mrst_episode == 2) memops_after_ready_fell++;
      if (ready_rose_cycle > 0) begin
        $display("  first memory operation after the memory-side reset %0d cycles after ready rose",
                 cycle - ready_rose_cycle);
        ready_rose_cycle = 0;
      end
    end

    // Lane credits: never more than QDEPTH instructions issued and not completed
    if (reset_q || !monitor_on) in_flight = 0;
    else begin
      in_flight += int'(issue_word[47]) - int'(lane_done[0][0]);
      if (in_flight > QDEPTH) fail($sformatf("%0d vector instructions in a lane's queue", in_flight));
      if (in_flight < 0) fail("lane completion without an issued instruction");
      if (in_flight < 0) in_flight = 0;
    end
    if (reset_q) awaiting_first_issue = 1;
    else if (issue_word[47] && awaiting_first_issue) begin
      awaiting_first_issue = 0;
      first_issue_cycle = cycle;
    end
    if (current_run == null) return;
    if (issue_word[47]) current_run.issue_seen.push_back(issue_word);
    if (memop_word[47]) begin
      current_run.memop_seen.push_back(memop_word);
      current_run.armed = 1;
    end
    row = '0;
    valid = '0;
    for (int lane = 0; lane < NLANES; lane++) begin
      valid[lane] = lane_ld_ctl[lane][0];
      row.data[lane] = lane_ld_data[lane];
      row.second[lane] = lane_ld_second[lane];
      row.flag[lane] = lane_ld_ctl[lane][1];
    end
    if (valid != 0) begin
      current_run.load_seen.push_back(row);
      current_run.load_time.push_back($time);
    end
    for (int lane = 0; lane < NLANES; lane++) begin
      valid[lane] = lane_st_ctl[lane][0];
      row.data[lane] = lane_st_data[lane];
      row.second[lane] = lane_st_second[lane];
      row.flag[lane] = lane_st_ctl[lane][1];
    end
    if (valid != 0) begin
      current_run.store_seen.push_back(row);
      current_run.store_cycle.push_back(cycle);
    end
    for (int lane = 0; lane < NLANES; lane++) begin
      valid[lane] = lane_done[lane][0];
      error[lane] = lane_done[lane][1];
      nonzero[lane] = lane_nonzero[lane];
    end
    if (valid != 0) begin
      current_run.done_valid.push_back(valid);
      current_run.done_error.push_back(error);
      current_run.done_nonzero.push_back(nonzero);
    end
  endfunction

  function automatic void reset_hook();
    reset_hook_armed = 0;
    memop_since_reset = 0;
    if (current_run != null) closed_runs.push_back(current_run);
    current_run = next_run;
    next_run = null;
    if (first_access_valid) begin
      host_queue.push_front(first_access);
      first_access_valid = 0;
    end
  endfunction

  // Host port: values driven here are this cycle's request, and host_ready sampled here is this cycle's
  function automatic void host_cycle(logic reset_q);
    read_t read;
    if (reset_q) foreach (reads_in_flight[i]) reads_in_flight[i].exempt = 1;
    if (reads_in_flight.size() != 0 && reads_in_flight[0].cycle == cycle - 3) begin
      read = reads_in_flight.pop_front();
      if (host_rvalid) read_result[read.cycle] = host_rdata;
      else if (!read.exempt && monitor_on)
        fail($sformatf("host read of 0x%0h taken in cycle %0d not answered three cycles later", read.addr, read.cycle));
    end else if (host_rvalid && monitor_on) begin
      fail("host_rvalid without a read taken three cycles before");
    end

    if (host_queue.size() != 0) begin
      host_req   = 1;
      host_we    = host_queue[0].we;
      host_addr  = host_queue[0].addr;
      host_wdata = host_queue[0].data;
      if (host_ready) begin
        if (!host_we) reads_in_flight.push_back({cycle, host_addr, 1'b0});
        host_taken[host_queue[0].tag] = cycle;
        void'(host_queue.pop_front());
      end
    end else begin
      host_req   = 0;
      host_we    = 1'($urandom);
      host_addr  = 9'($urandom);
      host_wdata = $urandom;
    end
  endfunction

  // Host access tasks, for the test sequence
  function automatic int host_command(bit we, bit [8:0] addr, bit [31:0] data);
    host_queue.push_back({we, addr, data, host_tag});
    return host_tag++;
  endfunction

  task automatic host_write(bit [8:0] addr, bit [31:0] data);
    void'(host_command(1, addr, data));
  endtask

  task automatic wait_taken(int tag, output longint taken, input int limit = 2000);
    int waited = 0;
    while (!host_taken.exists(tag) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!host_taken.exists(tag)) begin
      fail($sformatf("host request %0d not taken within %0d cycles", tag, limit));
      taken = -1;
    end else begin
      taken = host_taken[tag];
    end
  endtask

  task automatic result_of(int tag, output bit [31:0] data);
    longint taken;
    wait_taken(tag, taken);
    data = 'x;
    if (taken < 0) return;
    while (cycle < taken + 4) @(negedge clk);
    if (read_result.exists(taken)) data = read_result[taken];
    else fail($sformatf("no data for the host read taken in cycle %0d", taken));
  endtask

  task automatic host_read(bit [8:0] addr, output bit [31:0] data);
    result_of(host_command(0, addr, 0), data);
  endtask

  task automatic host_idle();
    int waited = 0;
    while (host_queue.size() != 0 && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (host_queue.size() != 0) fail("host queue does not drain");
  endtask

  task automatic expect_read(bit [8:0] addr, bit [31:0] expected, string what, bit [31:0] mask = '1);
    bit [31:0] data;
    host_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (0x%0h) reads %h, expected %h under mask %h", what, addr, data, expected, mask));
  endtask

  // Test bookkeeping
  int    passed, failed;
  string test_filter = "";

  function automatic bit selected(string name);
    if (test_filter == "") return 1;
    for (int i = 0; i + test_filter.len() <= name.len(); i++)
      if (name.substr(i, i + test_filter.len() - 1) == test_filter) return 1;
    return 0;
  endfunction

  task automatic begin_test(string name);
    test_name = name;
    errors = 0;
    u_mem.taken = 0;
    u_mem.full_cycles = 0;
    u_mem.most_outstanding = 0;
    $display("---- %s", name);
  endtask

  task automatic end_test();
    $display("  memory: %0d requests, full in %0d mclk cycles, at most %0d outstanding",
             u_mem.taken, u_mem.full_cycles, u_mem.most_outstanding);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, errors);
    end
  endtask

  task automatic set_clocks(int half_min, int half_max, int drift, int jitter = 10);
    mclk_half_min = half_min;
    mclk_half_max = half_max;
    mclk_half = (half_min + half_max) / 2;
    mclk_drift = drift;
    mclk_jitter = jitter;
  endtask

  task automatic set_memory(int latency_min, int latency_max, int full_percent, bit write_at_request);
    mem_latency_min = latency_min;
    mem_latency_max = latency_max;
    mem_full_percent = full_percent;
    mem_write_at_request = write_at_request;
  endtask

  task automatic drive_rst_n(bit value);
    rst_n = value;
    rst_n_change_time = $time;
    rst_n_pending = 1;
    if (!value) begin
      lsu_error_seen = 0;
      replayed_expect = 0;
      nonzero_expect = '0;
      last_rst_fall = $time;
    end
  endtask

  task automatic drive_mrst_n(bit value);
    mrst_n = value;
    if (!value) begin
      mrst_fall_edge = clk_edges;
      mrst_episode = 1;
    end
  endtask

  // mrst_n falls between two mclk edges, at a random phase to clk. An operation with a request
  // unanswered at the memory cannot complete, so it is sure to be replayed.
  task automatic assert_mrst_n();
    @(posedge mclk);
    #($urandom_range(mclk_half - 20, 10));
    $display("  mrst_n falls with %0d requests unanswered at the memory", u_mem.outstanding());
    if (u_mem.outstanding() != 0) replayed_expect = 1;
    else if (replayed_expect == 0) replayed_expect = 2;
    drive_mrst_n(0);
  endtask

  // Both resets, memory cleared, chip ready
  task automatic power_reset();
    int waited;
    bit [31:0] status;
    current_run = null;
    next_run = null;
    reset_hook_armed = 0;
    first_access_valid = 0;
    closed_runs.delete();
    host_queue.delete();
    mem_quiet = 0;
    drive_rst_n(0);
    drive_mrst_n(0);
    repeat (8) @(negedge clk);
    repeat (6) @(negedge mclk);
    monitor_on = 1;
    memory.delete();
    mem_seen.delete();
    mem_seen_time.delete();
    error_low = '0;
    error_high = '0;
    #($urandom_range(T_CLK - 1) + 1);
    drive_mrst_n(1);
    #($urandom_range(3 * T_CLK - 1) + 1);
    drive_rst_n(1);
    waited = 0;
    do begin
      repeat (8) @(negedge clk);
      host_read(H_STATUS, status);
      waited += 12;
    end while (!status[ST_READY] && waited < 4000);
    if (!status[ST_READY]) fail("lsu not ready after power-up reset");
    mrst_episode = 0;
    ready_rose_cycle = 0;
    if ((status & 32'h13F) != 0) fail($sformatf("STATUS %h after power-up reset", status));
  endtask

  task automatic load_program(program_t p);
    for (int k = 0; k < IB_SIZE; k++) begin
      host_write(9'(2 * k), p.code[k][31:0]);
      host_write(9'(2 * k + 1), p.code[k][63:32]);
    end
  endtask

  function automatic void presets(output bit [31:0] scalars[16], input int offset = 0);
    foreach (scalars[i]) scalars[i] = 32'h100 * i + 7;
    scalars[0] = 0;
    scalars[15] = offset;
  endfunction

  // Scalars, sticky-bit clear and start, all through the host port
  task automatic start_run(program_t p, bit [31:0] scalars[16], int start = 0);
    run_t run = new(p, start, scalars);
    host_idle();
    for (int i = 1; i < 16; i++) host_write(H_SREG + 9'(i), scalars[i]);
    if (DROP2) begin
      run.slides[0] = 32'h5A00_0000 ^ scalars[15] ^ 32'($urandom);
      run.slides[1] = 32'hC300_0000 ^ scalars[15] ^ 32'($urandom);
      host_write(H_SLIDE0, run.slides[0]);
      host_write(H_SLIDE1, run.slides[1]);
    end
    host_write(H_CONTROL, 32'h2);
    if (DROP) lsu_error_seen = 0;
    host_idle();
    current_run = run;
    if ($time - last_rst_fall > 8 * T_CLK + 10 * mclk_half_max) begin
      mem_quiet = 1;
      mem_quiet_reason = "before the run sent a memory operation";
    end
    host_write(H_CONTROL, {17'h0, 7'(start), 8'h01});
  endtask

  // Waits for the program to stop and lsu to drain, then checks the run against the model
  task automatic finish_run(int limit = 200000);
    bit [31:0] status;
    int waited = 0;
    int boundary;
    ref_model model;
    bit [31:0] expected;
    do begin
      repeat (16) @(negedge clk);
      host_read(H_STATUS, status);
      waited += 20;
    end while ((status[ST_RUNNING] || !status[ST_IDLE]) && waited < limit);
    if (status[ST_RUNNING] || !status[ST_IDLE]) begin
      fail($sformatf("program %s still running after %0d cycles (STATUS %h)", current_run.prog.name, limit, status));
      return;
    end
    repeat (40) @(negedge clk);
    if (mrst_episode == 1) fail("ready never fell after the last memory-side reset");
    if (u_mem.outstanding() != 0) fail($sformatf("%0d memory requests unanswered after the run", u_mem.outstanding()));

    model = current_run.predict();
    expected = 0;
    expected[ST_HALTED]   = model.halted;
    expected[ST_ILLEGAL]  = model.illegal;
    expected[ST_LANE_ERR] = model.lane_error;
    lsu_error_seen |= model.lsu_error;
    expected[ST_LSU_ERR]  = lsu_error_seen;
    expected[ST_REPLAYED] = !DROP && replayed_expect == 1;
    expected[ST_READY]    = 1;
    expected[ST_IDLE]     = 1;
    if (model.nonzero_q.size() != 0) nonzero_expect = model.nonzero_q[$];
    if (DROP) expected[ST_NONZERO +: NLANES] = nonzero_expect;
    expect_read(H_STATUS, expected, "STATUS", !DROP && replayed_expect > 1 ? ~(32'h1 << ST_REPLAYED) : '1);
    expect_read(H_PC, model.pc, "PC");
    for (int i = 1; i < 16; i++) expect_read(H_SREG + 9'(i), model.s[i], $sformatf("s%0d", i));
    expect_read(H_SREG, 0, "s0");
    current_run.check_streams(model, 1);
    current_run.check_memory(model);
    $display("  run %s: %0d issued, %0d memory operations, %0d requests (%0d sent again after %0d memory-side resets), %0d load rows",
             current_run.prog.name, current_run.issue_seen.size(), current_run.memop_seen.size(),
             current_run.requests_seen, current_run.requests_again, current_run.memory_resets,
             current_run.load_seen.size());
    // A run cut by reset owns the requests up to the first request of the next run that had one
    boundary = current_run.mem_first >= 0 ? current_run.mem_first : mem_seen.size();
    for (int i = closed_runs.size() - 1; i >= 0; i--) begin
      closed_runs[i].mem_last = boundary;
      if (closed_runs[i].mem_first >= 0) boundary = closed_runs[i].mem_first;
    end
    foreach (closed_runs[i]) begin
      closed_runs[i].check_streams(closed_runs[i].predict(), 0);
      $display("  run %s cut by reset after %0d issued, %0d memory operations, %0d requests",
               closed_runs[i].prog.name, closed_runs[i].issue_seen.size(), closed_runs[i].memop_seen.size(),
               closed_runs[i].requests_seen);
    end
    closed_runs.delete();
  endtask

  task automatic run_to_end(program_t p, int offset = 0);
    bit [31:0] scalars[16];
    presets(scalars, offset);
    load_program(p);
    start_run(p, scalars);
    finish_run();
  endtask

  task automatic wait_requests(int count, int limit = 50000);
    int waited = 0;
    int base = mem_seen.size();
    while (mem_seen.size() < base + count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (mem_seen.size() < base + count) fail($sformatf("fewer than %0d memory requests in %0d cycles", count, limit));
  endtask

  task automatic release_at_phase(bit memory_side, int phase, bit relative_to_mclk);
    int offset;
    if (relative_to_mclk) begin
      @(posedge mclk);
      offset = phase * mclk_half / 4;
    end else begin
      @(posedge clk);
      offset = phase * T_CLK / 8;
    end
    // Release phase in eighths of a period after the rising edge; phase 0 lands on the edge
    // itself and phase 1 one picosecond after it
    if (phase == 1) offset = 1;
    if (offset > 0) #(offset);
    if (memory_side) drive_mrst_n(1);
    else drive_rst_n(1);
  endtask

  // rst_n alone in mid-traffic, released at a phase of clk. The first access waits at the host
  // port from the third reset cycle, so it must be taken in the first cycle after reset (R-1).
  // A start as first access must put the program's first instruction, a vector one, on issue in
  // exactly R+4 (R11); a read must see reset values.
  task automatic rst_n_pulse(int phase, int variant, program_t p);
    bit [31:0] zeros[16], data;
    longint taken;
    int tag = host_tag++;
    foreach (zeros[i]) zeros[i] = 0;
    case (variant)
      0: first_access = {1'b1, H_CONTROL, 32'h1, tag};
      1: first_access = {1'b0, H_STATUS, 32'h0, tag};
      2: first_access = {1'b0, H_SREG + 9'd15, 32'h0, tag};
      default: first_access = {1'b0, 9'd1, 32'h0, tag};
    endcase
    first_access_valid = 1;
    next_run = null;
    if (variant == 0) next_run = new(p, 0, zeros);
    reset_hook_armed = 1;

    #($urandom_range(T_CLK - 2) + 1);
    drive_rst_n(0);
    fork
      begin
        #(8 * T_CLK + 10 * mclk_half_max);
        if (!memop_since_reset) begin
          mem_quiet = 1;
          mem_quiet_reason = "after rst_n and before any new memory operation";
        end
      end
    join_none
    repeat (3 + $urandom_range(3)) @(posedge clk);
    release_at_phase(0, phase, 0);

    wait_taken(tag, taken);
    if (taken != reset_end_cycle)
      fail($sformatf("first host access taken in cycle %0d, but R-1 was cycle %0d", taken, reset_end_cycle));
    if (variant == 0) begin
      while (current_run.issue_seen.size() == 0 && cycle < taken + 100) @(negedge clk);
      if (current_run.issue_seen.size() == 0) fail("no issue within 100 cycles of a start in R-1");
      else if (first_issue_cycle != reset_end_cycle + 5)
        fail($sformatf("start taken in R-1, first issue in %s, expected R+4", after_reset(first_issue_cycle)));
      else $display("  start taken in R-1, first issue in R+4");
      return;
    end
    result_of(tag, data);
    case (variant)
      1: if ((data & 32'hFFFF_FF3F) != 0) fail($sformatf("STATUS reads %h in the first cycle after reset", data));
      2: if (data != 0) fail($sformatf("s15 reads %h in the first cycle after reset", data));
      default: if (data != p.code[0][63:32]) fail($sformatf("instruction buffer lost its contents: %h", data));
    endcase
    expect_read(H_PC, 0, "PC after reset");
    for (int i = 1; i < 16; i++) expect_read(H_SREG + 9'(i), 0, $sformatf("s%0d after reset", i));
  endtask

  task automatic test_rst_n(int phase);
    program_t p = compute();
    bit [31:0] scalars[16];
    begin_test($sformatf("rst_n_mid_traffic_phase%0d", phase));
    set_clocks(300 + 60 * phase, 1300, 5);
    set_memory(1, 12, 25, phase[0]);
    power_reset();
    load_program(p);
    presets(scalars, 16 * phase);
    start_run(p, scalars);
    wait_requests($urandom_range(16 * NLANES + 20, 10));
    rst_n_pulse(phase, 1 + phase % 3, p);

    presets(scalars, 16 * phase + 'h200);
    start_run(p, scalars);
    wait_requests($urandom_range(16 * NLANES + 20, 10));
    rst_n_pulse(phase, 0, p);
    finish_run();
    end_test();
  endtask

  // Memory-side reset while a program runs
  task automatic test_mrst_n(int phase);
    program_t p = phase < 4 ? compute() : stream();
    bit [31:0] scalars[16];
    begin_test($sformatf("mrst_n_mid_traffic_phase%0d", phase));
    set_clocks(250 + 100 * phase, 1600, 6);
    set_memory(1, 10, 20, phase[0]);
    power_reset();
    load_program(p);
    presets(scalars, 8 * phase);
    start_run(p, scalars);
    wait_requests($urandom_range(24 * NLANES + 30, 10));
    assert_mrst_n();
    repeat (3 + $urandom_range(3)) @(posedge mclk);
    release_at_phase(1, phase, !phase[1]);
    finish_run();
    end_test();
  endtask

  // A load outstanding on the memory port when rst_n comes: its answer must not reach the new run
  task automatic test_rst_n_load_outstanding();
    program_t p = loads();
    bit [31:0] scalars[16];
    int waited = 0;
    begin_test("rst_n_with_load_outstanding");
    set_clocks(700, 1100, 4);
    set_memory(30, 60, 0, 1);
    power_reset();
    load_program(p);
    presets(scalars, 0);
    start_run(p, scalars);
    while (u_mem.outstanding() < 4 && waited < 20000) begin
      @(negedge mclk);
      waited++;
    end
    if (u_mem.outstanding() < 4) fail("no reads outstanding on the memory port");
    next_run = null;
    reset_hook_armed = 1;
    drive_rst_n(0);
    repeat (3) @(posedge clk);
    release_at_phase(0, 3, 0);
    @(negedge clk);
    if (u_mem.outstanding() == 0) fail("the old reads were answered before the reset ended");
    presets(scalars, 'h400);
    set_memory(1, 4, 0, 1);
    start_run(p, scalars);
    finish_run();
    end_test();
  endtask

  // mrst_n while seq sends a memory operation in every cycle. mclk runs fast enough for lsu to keep
  // up, so ready stays high until the reset; what seq sends after ready falls must not be lost.
  task automatic test_mrst_n_issue_every_cycle();
    program_t p = stores();
    bit [31:0] scalars[16];
    int waited;
    logic [47:0] previous;
    begin_test("mrst_n_while_issuing_every_cycle");
    memops_after_ready_fell = 0;
    set_clocks(80, 110, 1);
    set_memory(1, 2, 0, 0);
    power_reset();
    load_program(p);
    presets(scalars, 0);
    start_run(p, scalars);

    // Each pulse comes a little later after a pair of back-to-back operations
    for (int pulse = 0; pulse < 6; pulse++) begin
      previous = '0;
      waited = 0;
      while (waited < 20000) begin
        @(negedge clk);
        waited++;
        if (dut.memop[47] && previous[47] && dut.lsu_status[0]) break;
        previous = dut.memop;
      end
      if (waited >= 20000) begin
        fail("seq never sent memory operations in consecutive cycles with ready high");
        break;
      end
      #(pulse * T_CLK / 2 + 100);
      drive_mrst_n(0);
      replayed_expect = 1;
      repeat (6) @(posedge clk);
      release_at_phase(1, pulse, 1);
      waited = 0;
      while (mrst_episode != 0 && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
    end
    finish_run();
    $display("  %0d memory operations sent after ready fell for a memory-side reset", memops_after_ready_fell);
    end_test();
  endtask

  // Both resets together in mid-traffic
  task automatic test_both_resets();
    program_t p = stream();
    bit [31:0] scalars[16];
    begin_test("both_resets_mid_traffic");
    set_clocks(400, 1200, 5);
    set_memory(2, 20, 30, 0);
    power_reset();
    load_program(p);
    presets(scalars, 0);
    start_run(p, scalars);
    wait_requests(60);
    next_run = null;
    reset_hook_armed = 1;
    #(137);
    drive_rst_n(0);
    drive_mrst_n(0);
    repeat (4) @(posedge clk);
    repeat (3) @(posedge mclk);
    release_at_phase(1, 2, 1);
    release_at_phase(0, 6, 0);
    presets(scalars, 'h300);
    start_run(p, scalars);
    finish_run();
    end_test();
  endtask

  // mrst_n, then rst_n inside it, then mrst_n released before rst_n
  task automatic test_overlapped_resets();
    program_t p = compute();
    bit [31:0] scalars[16];
    begin_test("overlapped_resets");
    set_clocks(250, 900, 3);
    set_memory(1, 15, 20, 1);
    power_reset();
    load_program(p);
    presets(scalars, 0);
    start_run(p, scalars);
    wait_requests(80);
    next_run = null;
    reset_hook_armed = 1;
    assert_mrst_n();
    repeat (2) @(posedge clk);
    #(333);
    drive_rst_n(0);
    repeat (4) @(posedge mclk);
    release_at_phase(1, 4, 1);
    repeat (3) @(posedge clk);
    release_at_phase(0, 7, 0);
    presets(scalars, 'h500);
    start_run(p, scalars);
    finish_run();
    end_test();
  endtask

  // mrst_n with nothing queued. The program starts while mrst_n is low, so its first memory
  // operation waits for ready and goes out as soon as the link is up.
  task automatic test_mrst_n_idle_first_access();
    program_t p = stream();
    bit [31:0] scalars[16];
    begin_test("mrst_n_idle_then_first_access");
    set_clocks(900, 1500, 2);
    set_memory(1, 3, 0, 1);
    power_reset();
    load_program(p);
    host_idle();
    presets(scalars, 'h40);
    assert_mrst_n();
    replayed_expect = 0;
    start_run(p, scalars);
    host_idle();
    repeat (3) @(posedge mclk);
    release_at_phase(1, 0, 1);
    finish_run();
    end_test();
  endtask

  task automatic test_program(string name, int half_min, int half_max, int drift, int latency_min,
                              int latency_max, int full_percent, bit write_at_request);
    begin_test(name);
    set_clocks(half_min, half_max, drift);
    set_memory(latency_min, latency_max, full_percent, write_at_request);
    power_reset();
    run_to_end(compute(), 0);
    run_to_end(stream(), 'h100);
    run_to_end(loads(), 'h40);
    end_test();
  endtask

  task automatic test_memory_errors();
    program_t p = errors_at('h4001);
    bit [31:0] status;
    int clear_tag, tags[$];
    longint offset;
    begin_test("memory_errors");
    set_clocks(500, 800, 2);
    set_memory(1, 6, 10, 1);
    power_reset();
    error_low = 'h4002;
    error_high = 'h4004;
    run_to_end(p);
    // STATUS read in each of the eight cycles after the clear. In the drop the lsu error bit
    // falls for reads taken five or more cycles after it; the base keeps it.
    clear_tag = host_command(1, H_CONTROL, 32'h2);
    for (int i = 0; i < 8; i++) tags.push_back(host_command(0, H_STATUS, 0));
    foreach (tags[i]) begin
      result_of(tags[i], status);
      offset = host_taken[tags[i]] - host_taken[clear_tag];
      if ((status & 32'h10E) != 0) fail($sformatf("sticky STATUS bits survive the clear: %h", status));
      if (status[ST_LSU_ERR] != !(DROP && offset >= 5))
        fail($sformatf("lsu error bit is %0d in a read taken %0d cycles after the clear", status[ST_LSU_ERR], offset));
    end
    if (DROP) lsu_error_seen = 0;
    error_low = '0;
    error_high = '0;
    run_to_end(compute(), 'h80);
    end_test();
  endtask

  // Programs that end on vector results which differ between lanes, on a load, on zeros and on a
  // store; STATUS must show each lane's last flag (the drop) or nothing (the base)
  task automatic test_result_flags();
    begin_test("result_flags");
    set_clocks(500, 800, 2);
    set_memory(1, 5, 10, 1);
    power_reset();
    for (int last = 0; last < 4; last++) run_to_end(result_flags(last), 'h40 * last);
    end_test();
  endtask

  // Release-2 drop: pairs and slides alone, then with the other programs on a slow memory
  task automatic test_pairs();
    begin_test("pairs_and_slides");
    set_clocks(300, 1400, 6);
    set_memory(1, 9, 25, 0);
    power_reset();
    run_to_end(pairs(), 0);
    run_to_end(pairs(), 'h200);
    run_to_end(compute(), 'h400);
    end_test();
  endtask

  task automatic test_illegal();
    bit [5:0] ops[3] = '{6'h13, 6'h2C, 6'h3F};
    begin_test("illegal_instruction");
    set_clocks(600, 700, 1);
    set_memory(1, 3, 0, 1);
    power_reset();
    foreach (ops[i]) run_to_end(illegal(ops[i]));
    end_test();
  endtask

  task automatic test_host_port();
    program_t p = spin(300);
    bit [31:0] scalars[16], data;
    int tags[$];
    bit [31:0] value;
    begin_test("host_port");
    set_clocks(600, 700, 1);
    set_memory(1, 3, 0, 1);
    power_reset();
    expect_read(H_PC, 0, "PC");
    expect_read(9'h103, 0, "unmapped");
    expect_read(9'h120, 0, "unmapped");
    expect_read(9'h1FF, 0, "unmapped");

    // Scalars, one request a cycle
    for (int i = 0; i < 16; i++) host_write(H_SREG + 9'(i), 32'hA5A5_0000 + i);
    for (int i = 0; i < 16; i++) tags.push_back(host_command(0, H_SREG + 9'(i), 0));
    foreach (tags[i]) begin
      result_of(tags[i], data);
      if (data != (i == 0 ? 0 : 32'hA5A5_0000 + i)) fail($sformatf("s%0d reads %h", i, data));
    end

    // Instruction halves
    host_write(9'd10, 32'h1111_1111);
    host_write(9'd11, 32'h2222_2222);
    expect_read(9'd10, 32'h1111_1111, "IB low half");
    expect_read(9'd11, 32'h2222_2222, "IB high half");
    host_write(9'd10, 32'h3333_3333);
    expect_read(9'd10, 32'h1111_1111, "IB low half before its high half is written");
    host_write(9'd11, 32'h4444_4444);
    expect_read(9'd10, 32'h3333_3333, "IB low half");
    expect_read(9'd11, 32'h4444_4444, "IB high half");

    // While running, writes and starts are ignored and reads served
    load_program(p);
    presets(scalars, 0);
    start_run(p, scalars);
    repeat (30) @(negedge clk);
    host_read(H_STATUS, value);
    if (!value[ST_RUNNING]) fail("program not running");
    host_write(H_SREG + 9'd5, 32'hDEAD_BEEF);
    host_write(9'd1, 32'hFFFF_FFFF);
    host_write(H_CONTROL, {17'h0, 7'd4, 8'h01});
    expect_read(9'd7, p.code[3][63:32], "IB while running");
    expect_read(H_SREG + 9'd15, scalars[15], "s15 while running");
    finish_run();
    expect_read(9'd1, p.code[0][63:32], "IB after a write while running");
    end_test();
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("test=%s", test_filter));
    $display("chip testbench: %0d lanes, DATA_W %0d, ADDR_W %0d, NREGS %0d", NLANES, DATA_W, ADDR_W, NREGS);

    if (selected("host_port")) test_host_port();
    if (selected("program_basic")) test_program("program_basic", 600, 900, 3, 1, 3, 0, 1);
    if (selected("program_stalls")) test_program("program_stalls", 300, 1600, 7, 1, 20, 30, 0);
    if (selected("program_fast_mclk")) test_program("program_fast_mclk", 150, 260, 1, 1, 8, 20, 1);
    if (selected("program_slow_mclk")) test_program("program_slow_mclk", 1800, 3000, 9, 1, 4, 10, 0);
    if (selected("memory_errors")) test_memory_errors();
    if (selected("illegal_instruction")) test_illegal();
    if (selected("result_flags")) test_result_flags();
    if (DROP2 && selected("pairs_and_slides")) test_pairs();
    for (int phase = 0; phase < 8; phase++)
      if (selected($sformatf("rst_n_mid_traffic_phase%0d", phase))) test_rst_n(phase);
    for (int phase = 0; phase < 8; phase++)
      if (selected($sformatf("mrst_n_mid_traffic_phase%0d", phase))) test_mrst_n(phase);
    if (selected("rst_n_with_load_outstanding")) test_rst_n_load_outstanding();
    if (selected("mrst_n_while_issuing_every_cycle")) test_mrst_n_issue_every_cycle();
    if (selected("mrst_n_idle_then_first_access")) test_mrst_n_idle_first_access();
    if (selected("both_resets_mid_traffic")) test_both_resets();
    if (selected("overlapped_resets")) test_overlapped_resets();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "chip testbench failed");
    $finish;
  end

endmodule
