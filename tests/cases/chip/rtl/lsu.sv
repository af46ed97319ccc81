// Load-store unit. Memory operations wait in an operation queue until they
// complete, and a request generator turns them, oldest first, into one memory
// request per lane. Responses return in order and fill the load row or count as
// store acknowledgements. The memory port runs on mclk behind two asynchronous
// FIFOs, and whenever either domain is reset a link handshake takes both FIFO
// halves down together and the unfinished operations are sent again.
module lsu #(
  parameter int NLANES   = 8,
  parameter int DATA_W   = 32,
  parameter int MEMOP_W  = 48,
  parameter int STATUS_W = 4,
  parameter int ADDR_W   = 24,
  parameter int DROP     = 0,
  localparam int ELEMENTS = DROP == 2 ? 2 : 1
) (
  input  logic                     clk,
  input  logic                     reset_i,
  input  logic [MEMOP_W-1:0]       memop_i,
  output logic [STATUS_W-1:0]      status_o,
  output logic [ELEMENTS*NLANES*DATA_W-1:0] ld_data_o,
  output logic [NLANES*2-1:0]      ld_ctl_o,
  input  logic [ELEMENTS*NLANES*DATA_W-1:0] st_data_i,
  input  logic [NLANES*2-1:0]      st_ctl_i,

  input  logic                     mclk,
  input  logic                     mrst_n,
  output logic                     mem_req_o,
  output logic                     mem_we_o,
  output logic [ADDR_W-1:0]        mem_addr_o,
  output logic [DATA_W-1:0]        mem_wdata_o,
  input  logic                     mem_full_i,
  input  logic                     mem_rvalid_i,
  input  logic [DATA_W-1:0]        mem_rdata_i,
  input  logic                     mem_rerr_i
);
  import chip_pkg::*;
  localparam int OPS        = 16;
  localparam int QW         = $clog2(OPS);
  localparam int LW         = $clog2(NLANES);
  localparam int PAIRS      = (NLANES + 1) / 2;
  localparam int FIFO_DEPTH = 8;
  localparam int FW         = $clog2(FIFO_DEPTH);
  localparam int REQ_W      = 1 + ADDR_W + DATA_W;
  localparam int READY_FREE = 4;

  // boundary registers
  logic                     reset_q;
  // Bits between the kind and the base are reserved and zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [MEMOP_W-1:0]       memop_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ELEMENTS*NLANES*DATA_W-1:0] st_data_q;
  logic [NLANES*2-1:0]      st_ctl_q;

  always_ff @(posedge clk) begin
    reset_q   <= reset_i;
    memop_q   <= memop_i;
    st_data_q <= st_data_i;
    st_ctl_q  <= st_ctl_i;
  end

  // link state, clk side
  logic mrst_n_c, mrst_c, fault_c, ack_c;
  logic link_req, frozen_c;
  logic fault_m, ack_m;

  sync2 u_sync_mrst_c  (.clk, .d(mrst_n), .q(mrst_n_c));
  sync2 u_sync_fault_c (.clk, .d(fault_m), .q(fault_c));
  sync2 u_sync_ack_c   (.clk, .d(ack_m),   .q(ack_c));

  always_ff @(posedge clk)
    link_req <= reset_q || mrst_c || fault_c || (link_req && !ack_c);

  assign mrst_c   = !mrst_n_c;
  assign frozen_c = link_req || ack_c;

  // operation queue
  logic [1:0]        op_kind   [OPS];
  logic [ADDR_W-1:0] op_base   [OPS];
  logic [15:0]       op_stride [OPS];
  logic [NLANES-1:0] op_enable [OPS];
  logic [LW:0]       op_requests [OPS];
  logic [OPS-1:0]    op_has_data;
  logic [QW-1:0]     head, tail;
  logic [QW:0]       count;

  logic [1:0] memop_kind;
  logic       accept, overflow, retire, known;

  assign memop_kind = memop_q[46:45];
  assign known      = memop_q[47] && !reset_q
                      && (memop_kind == MEM_LOAD || memop_kind == MEM_STORE);
  assign accept     = known && count != (QW+1)'(OPS);
  assign overflow   = known && count == (QW+1)'(OPS);

  always_ff @(posedge clk) begin
    if (accept) begin
      op_kind[tail]   <= memop_kind;
      op_base[tail]   <= memop_q[16 +: ADDR_W];
      op_stride[tail] <= memop_q[15:0];
    end
    if (reset_q) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (accept)
        tail <= tail + 1'b1;
      if (retire)
        head <= head + 1'b1;
      count <= count + (QW+1)'(accept) - (QW+1)'(retire);
    end
  end

  // store rows arrive in program order, one slot per queued store
  logic          row_arrive, slot_empty;
  logic [QW-1:0] row_slot;
  logic          lockstep_error, orphan_row;

  assign row_arrive = st_ctl_q[0] && !reset_q;

  fifo_sync #(.WIDTH(QW), .DEPTH(OPS)) u_store_slots (
    .clk, .clear(reset_q),
    .push(accept && memop_kind == MEM_STORE), .wdata(tail),
    .pop(row_arrive && !slot_empty), .rdata(row_slot), .empty(slot_empty));
  if (DROP != 2) begin : g_lockstep
  always_comb begin
    lockstep_error = 1'b0;
    for (int i = 1; i < NLANES; i++)
      if (st_ctl_q[2*i] != st_ctl_q[0])
        lockstep_error = 1'b1;
  end
  end
  assign orphan_row = row_arrive && slot_empty;

  logic [LW:0] row_requests;

  always_comb begin
    row_requests = '0;
    for (int i = 0; i < NLANES; i++)
      row_requests = row_requests + (LW+1)'(st_ctl_q[2*i+1]);
  end

  always_ff @(posedge clk) begin
    if (row_arrive && !slot_empty) begin
      for (int i = 0; i < NLANES; i++)
        op_enable[row_slot][i] <= st_ctl_q[2*i+1];
      op_requests[row_slot] <= row_requests;
    end
    if (reset_q)
      op_has_data <= '0;
    else begin
      if (retire)
        op_has_data[head] <= 1'b0;
      if (row_arrive && !slot_empty)
        op_has_data[row_slot] <= 1'b1;
    end
  end

  // store data buffer, two lanes per SRAM
  logic                     gen_read;
  logic [QW-1:0]            gen_slot;
  logic [PAIRS*2*DATA_W-1:0] row_write, row_read;
  if (DROP != 2) begin : g_row_write
  assign row_write = (PAIRS*2*DATA_W)'(st_data_q);
  end
  for (genvar p = 0; p < PAIRS; p++) begin : g_store_buffer
    sram_sp #(.DEPTH(ELEMENTS*OPS), .WIDTH(2*DATA_W)) u_sram (
      .clk, .ce(DROP == 2 ? g_drop2.buffer_enable : row_arrive || gen_read),
      .we(DROP == 2 ? g_drop2.buffer_write : row_arrive),
      .addr(DROP == 2 ? g_drop2.buffer_row : (QW+ELEMENTS-1)'(row_arrive ? row_slot : gen_slot)),
      .wdata(row_write[p*2*DATA_W +: 2*DATA_W]),
      .rdata(row_read[p*2*DATA_W +: 2*DATA_W]));
  end

  // request generator
  localparam logic [1:0] GEN_IDLE = 2'd0;
  localparam logic [1:0] GEN_PREP = 2'd1;
  localparam logic [1:0] GEN_EMIT = 2'd2;
  logic [1:0]        gen_state;
  logic [QW:0]       gen_offset;
  logic [LW-1:0]     gen_lane;
  logic              gen_store, gen_done;
  logic [NLANES-1:0] gen_enable;
  logic [ADDR_W-1:0] gen_base;
  logic [15:0]       gen_stride;
  logic [ADDR_W-1:0] lane_addr [NLANES];
  logic [DATA_W-1:0] lane_data [NLANES];
  logic              older_load, gen_ready;
  logic              req_push, req_full;
  logic [FW:0]       req_used;
  logic [REQ_W-1:0]  req_wdata;

  assign gen_slot = head + gen_offset[QW-1:0];

  always_comb begin
    older_load = 1'b0;
    for (int i = 0; i < OPS; i++)
      if (op_kind[i] == MEM_LOAD && (QW+1)'(QW'(i - int'(head))) < gen_offset)
        older_load = 1'b1;
  end
  if (DROP != 2) begin : g_generator
  assign gen_ready = !frozen_c && gen_state == GEN_IDLE && gen_offset < count;
  assign gen_read  = gen_ready && op_kind[gen_slot] == MEM_STORE && op_has_data[gen_slot]
                     && !older_load && !row_arrive;

  assign req_push  = !frozen_c && gen_state == GEN_EMIT && !req_full
                     && (!gen_store || gen_enable[gen_lane]);
  assign req_wdata = {gen_store, lane_addr[gen_lane], lane_data[gen_lane]};
  assign gen_done  = gen_state == GEN_EMIT && 32'(gen_lane) == NLANES - 1
                     && (req_push || (gen_store && !gen_enable[gen_lane]));

  always_ff @(posedge clk) begin
    if (reset_q || frozen_c) begin
      gen_state  <= GEN_IDLE;
      gen_offset <= '0;
      gen_lane   <= '0;
    end else begin
      gen_offset <= gen_offset + (QW+1)'(gen_done) - (QW+1)'(retire);
      case (gen_state)
        GEN_IDLE:
          if (gen_read || (gen_ready && op_kind[gen_slot] == MEM_LOAD))
            gen_state <= GEN_PREP;
        GEN_PREP:
          gen_state <= GEN_EMIT;
        GEN_EMIT:
          if (gen_done)
            gen_state <= GEN_IDLE;
          else if (req_push || (gen_store && !gen_enable[gen_lane]))
            gen_lane <= gen_lane + 1'b1;
        default:
          gen_state <= GEN_IDLE;
      endcase
      if (gen_done)
        gen_lane <= '0;
    end
  end

  // per-lane addresses and store data
  always_ff @(posedge clk) begin
    if (gen_ready) begin
      gen_store  <= op_kind[gen_slot] == MEM_STORE;
      gen_enable <= op_enable[gen_slot];
      gen_base   <= op_base[gen_slot];
      gen_stride <= op_stride[gen_slot];
    end
    if (gen_state == GEN_PREP)
      for (int i = 0; i < NLANES; i++) begin
        lane_addr[i] <= gen_base + ADDR_W'(i) * ADDR_W'($signed(gen_stride));
        lane_data[i] <= row_read[i*DATA_W +: DATA_W];
      end
  end
  end
  // responses
  logic              resp_empty, resp_pop;
  logic              resp_error;
  logic [DATA_W-1:0] resp_data;
  logic [LW+ELEMENTS-1:0] got, needed;
  logic [NLANES-1:0] load_error;
  logic              head_load, retire_load;

  assign head_load = op_kind[head] == MEM_LOAD;
  if (DROP != 2) begin : g_retire
  assign needed      = head_load ? (LW+1)'(NLANES) : op_requests[head];
  assign retire      = !frozen_c && !reset_q && count != 0 && gen_offset != 0 && got == needed;
  assign retire_load = retire && head_load;
  end
  // A response never belongs to a head that has all of its own, so the pop
  // waits out the retire cycle.
  assign resp_pop    = !frozen_c && !reset_q && !resp_empty && got != needed;
  if (DROP != 2) begin : g_gather
  always_ff @(posedge clk) begin
    if (reset_q || frozen_c) begin
      got <= '0;
    end else if (retire) begin
      got <= '0;
    end else if (resp_pop) begin
      got <= got + 1'b1;
    end
    if (resp_pop && head_load) begin
      ld_data_o[got[LW-1:0]*DATA_W +: DATA_W] <= resp_data;
      load_error[got[LW-1:0]] <= resp_error;
    end
  end
  end
  always_ff @(posedge clk) begin
    if (reset_q)
      ld_ctl_o <= '0;
    else
      for (int i = 0; i < NLANES; i++)
        ld_ctl_o[2*i +: 2] <= {retire_load && load_error[i], retire_load};
  end

  // status, replayed left unused by the release-1 drop
  /* verilator lint_off UNUSEDSIGNAL */ logic ready, idle, replayed, error; /* verilator lint_on UNUSEDSIGNAL */
  logic [QW:0]      used;

  assign used  = count + (QW+1)'(memop_q[47]);
  assign ready = !frozen_c && !reset_q && 32'(used) <= OPS - READY_FREE;
  assign idle  = count == 0 && !memop_q[47];
  if (DROP != 1) begin : g_status
  always_ff @(posedge clk) begin
    if (reset_q) begin
      replayed <= 1'b0;
      error    <= 1'b0;
      status_o <= STATUS_W'(4'b0010);
    end else begin
      if ((mrst_c || fault_c) && !link_req && count != 0)
        replayed <= 1'b1;
      if ((resp_pop && resp_error) || (row_arrive && lockstep_error) || orphan_row || overflow)
        error <= 1'b1;
      status_o <= STATUS_W'({error, replayed, idle, ready});
    end
  end
  end

  // clock crossing
  assign req_full = req_used == (FW+1)'(FIFO_DEPTH);

  logic              rerr_m;
  logic [DATA_W-1:0] rdata_m;
  logic             req_clear_m, req_pop_m, req_empty_m;
  logic [REQ_W-1:0] req_rdata_m;
  logic             resp_push_m;
  logic [FW:0]      resp_used_m;

  fifo_async #(.WIDTH(REQ_W), .DEPTH(FIFO_DEPTH)) u_request_fifo (
    .wclk(clk), .wclear(ack_c), .push(req_push), .wdata(req_wdata),
    .wused(req_used),
    .rclk(mclk), .rclear(req_clear_m), .pop(req_pop_m), .rdata(req_rdata_m),
    .empty(req_empty_m));

  fifo_async #(.WIDTH(1+DATA_W), .DEPTH(FIFO_DEPTH)) u_response_fifo (
    .wclk(mclk), .wclear(req_clear_m), .push(resp_push_m), .wdata({rerr_m, rdata_m}),
    .wused(resp_used_m),
    .rclk(clk), .rclear(ack_c), .pop(resp_pop), .rdata({resp_error, resp_data}),
    .empty(resp_empty));

  // link state, mclk side
  logic mrst_n_m, mrst_m, req_m, frozen_m;
  sync2 u_sync_mrst_m (.clk(mclk), .d(mrst_n),   .q(mrst_n_m));
  sync2 u_sync_req_m  (.clk(mclk), .d(link_req), .q(req_m));

  assign mrst_m = !mrst_n_m;

  // The outstanding count survives a chip reset on purpose: the memory still
  // answers those requests, and the answers must be dropped, not delivered.
  logic [FW:0] outstanding;

  always_ff @(posedge mclk) begin
    fault_m <= mrst_m || (fault_m && !req_m);
    ack_m   <= req_m && (ack_m || outstanding == 0);
  end

  assign frozen_m    = mrst_m || fault_m || req_m || ack_m;
  assign req_clear_m = req_m;

  // memory port
  logic              full_m, rvalid_m;
  logic              send_m, answer_m;

  always_ff @(posedge mclk) begin
    full_m   <= mem_full_i;
    rvalid_m <= mem_rvalid_i;
    rdata_m  <= mem_rdata_i;
    rerr_m   <= mem_rerr_i;
  end

  assign answer_m    = rvalid_m && !mrst_m && outstanding != 0;
  assign resp_push_m = answer_m && !frozen_m;
  assign send_m      = !frozen_m && !req_empty_m && !full_m
                       && 32'(outstanding) + 32'(resp_used_m) < FIFO_DEPTH;
  assign req_pop_m   = send_m;

  always_ff @(posedge mclk) begin
    if (mrst_m) begin
      outstanding <= '0;
      mem_req_o   <= 1'b0;
    end else begin
      outstanding <= outstanding + (FW+1)'(send_m) - (FW+1)'(answer_m);
      mem_req_o   <= send_m;
    end
    if (send_m)
      {mem_we_o, mem_addr_o, mem_wdata_o} <= req_rdata_m;
  end

  // Release-1 netlist drop. status_o loses replayed, so error moves down to
  // bit 2, and memop bit 48 clears error. The base status block keeps its old
  // line and column, unindented, because the netlist records both for every
  // register and the base netlist must not change.
  if (DROP == 1) begin : g_drop
    always_ff @(posedge clk) begin
      if (reset_q) begin
        error    <= 1'b0;
        status_o <= 3'b010;
      end else begin
        if ((resp_pop && resp_error) || (row_arrive && lockstep_error) || orphan_row || overflow)
          error <= 1'b1;
        else if (memop_q[48])
          error <= 1'b0;
        status_o <= {error, idle, ready};
      end
    end
  end

  // Release-2 netlist drop. Every lane moves two elements a transfer, and
  // memop bit 44 marks a pair operation, which takes two passes of the request
  // generator: the first elements of all lanes, then the second elements one
  // word higher. A pair row is written into the store buffer in two cycles,
  // the second elements in the cycle after the row, from the same st_data_q,
  // because a lane holds st_data_o and sends no store row in that cycle.
  if (DROP == 2) begin : g_drop2
    logic [OPS-1:0] op_pair;
    logic           row_second, gen_element, gen_next;
    logic [QW-1:0]  second_slot;
    logic           buffer_enable, buffer_write;
    logic [QW:0]    buffer_row;

    // pair flag of each queue entry

    always_ff @(posedge clk)
      if (accept)
        op_pair[tail] <= memop_q[44];

    // second half of a pair row
    always_ff @(posedge clk) begin
      if (row_arrive)
        second_slot <= row_slot;
      row_second <= row_arrive && !slot_empty && op_pair[row_slot];
    end

    // A row that lands on the second half of a pair row counts as a lockstep error.
    always_comb begin
      lockstep_error = row_second;
      for (int i = 1; i < NLANES; i++)
        if (st_ctl_q[2*i] != st_ctl_q[0])
          lockstep_error = 1'b1;
    end

    assign row_write     = row_second ? st_data_q[NLANES*DATA_W +: PAIRS*2*DATA_W]
                                      : st_data_q[PAIRS*2*DATA_W-1:0];
    assign buffer_enable = row_arrive || row_second || gen_read;
    assign buffer_write  = row_arrive || row_second;
    assign buffer_row    = row_arrive ? {1'b0, row_slot} :
                           row_second ? {1'b1, second_slot} : {gen_element, gen_slot};

    // request generator, one pass per element
    assign gen_ready = !frozen_c && gen_state == GEN_IDLE && gen_offset < count;
    assign gen_read  = gen_ready && op_kind[gen_slot] == MEM_STORE && op_has_data[gen_slot]
                       && !older_load && !row_arrive && !row_second;

    assign req_push  = !frozen_c && gen_state == GEN_EMIT && !req_full
                       && (!gen_store || gen_enable[gen_lane]);
    assign req_wdata = {gen_store, lane_addr[gen_lane], lane_data[gen_lane]};
    assign gen_done  = gen_state == GEN_EMIT && 32'(gen_lane) == NLANES - 1
                       && (req_push || (gen_store && !gen_enable[gen_lane]));
    assign gen_next  = gen_done && (gen_element || !op_pair[gen_slot]);

    always_ff @(posedge clk) begin
      if (reset_q || frozen_c) begin
        gen_state   <= GEN_IDLE;
        gen_offset  <= '0;
        gen_lane    <= '0;
        gen_element <= 1'b0;
      end else begin
        gen_offset <= gen_offset + (QW+1)'(gen_next) - (QW+1)'(retire);
        case (gen_state)
          GEN_IDLE:
            if (gen_read || (gen_ready && op_kind[gen_slot] == MEM_LOAD))
              gen_state <= GEN_PREP;
          GEN_PREP:
            gen_state <= GEN_EMIT;
          GEN_EMIT:
            if (gen_done)
              gen_state <= GEN_IDLE;
            else if (req_push || (gen_store && !gen_enable[gen_lane]))
              gen_lane <= gen_lane + 1'b1;
          default:
            gen_state <= GEN_IDLE;
        endcase
        if (gen_done) begin
          gen_lane    <= '0;
          gen_element <= !gen_next;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (gen_ready) begin
        gen_store  <= op_kind[gen_slot] == MEM_STORE;
        gen_enable <= op_enable[gen_slot];
        gen_base   <= op_base[gen_slot];
        gen_stride <= op_stride[gen_slot];
      end
      if (gen_state == GEN_PREP)
        for (int i = 0; i < NLANES; i++) begin
          lane_addr[i] <= gen_base + ADDR_W'(i) * ADDR_W'($signed(gen_stride)) + ADDR_W'(gen_element);
          lane_data[i] <= row_read[i*DATA_W +: DATA_W];
        end
    end

    // Responses fill the second elements after the first, so the response
    // count is also the element index in ld_data_o.
    assign needed      = head_load ? (op_pair[head] ? (LW+2)'(2 * NLANES) : (LW+2)'(NLANES))
                                   : (LW+2)'(op_requests[head]) << op_pair[head];
    assign retire      = !frozen_c && !reset_q && count != 0 && gen_offset != 0 && got == needed;
    assign retire_load = retire && head_load;

    always_ff @(posedge clk) begin
      if (reset_q || frozen_c) begin
        got <= '0;
      end else if (retire) begin
        got <= '0;
      end else if (resp_pop) begin
        got <= got + 1'b1;
      end
      if (resp_pop && head_load) begin
        ld_data_o[got[LW:0]*DATA_W +: DATA_W] <= resp_data;
        load_error[got[LW-1:0]] <= resp_error || (got[LW] && load_error[got[LW-1:0]]);
      end
    end
  end else begin : g_drop2
    // The store buffer port above names these in its unused branch. Constants
    // add no wire to the base netlist, whose order a new wire would change.
    localparam bit            buffer_enable = 1'b0;
    localparam bit            buffer_write  = 1'b0;
    localparam logic [QW-1:0] buffer_row    = '0;
  end

endmodule
