Test chip
=========

The test chip is a small vector machine that we wrote to exercise the floorplan
tool. A sequencer (``seq``) fetches a program from its instruction buffer and
broadcasts vector instructions to eight identical lanes (``lane``). Each lane
holds one 32-bit element of every vector register and executes every
instruction on it. Vector loads and stores go through the load-store unit
(``lsu``), which generates one memory address per lane, talks to an external
memory on its own clock, and moves data to and from the lanes. The host loads
the program, starts it and reads status through a port on ``seq``.

.. list-table:: Masters
   :header-rows: 1

   * - master
     - instances
     - contents
     - SRAMs
   * - ``lane``
     - ``u_lane0`` to ``u_lane7``
     - instruction queue, ALU, pipelined multiplier, register-file slice,
       load data queue
     - 2 x ``fakeram7_256x32``
   * - ``lsu``
     - ``u_lsu``
     - operation queue, per-lane address generation, load and store pipelines,
       store data buffer, memory port on ``mclk``, asynchronous FIFOs
     - 4 x ``fakeram7_128x64``
   * - ``seq``
     - ``u_seq``
     - host port, instruction buffer, fetch and decode, scalar unit, issue and
       completion tracking, reset synchronizer
     - 1 x ``fakeram7_128x64``

The top module ``chip`` is structural. It contains the ten instances and the
wires between them and no logic at all.

Parameters
----------

The masters take the parameters below, each the ones it needs. The release-1
chip uses the first column. The reduced configuration for CI is the module ``chip_small``, a second
structural top with two lanes (``u_lane0`` and ``u_lane1``) built from the same
master RTL with the parameter values of the second column. The third column is
the netlist drop of release 1 (see Netlist drop) and the fourth that of release
2, whose two tops ``chip_drop2_first`` and ``chip_drop2_second`` serve the two
arrangements (see Release-2 netlist drop).

.. list-table::
   :header-rows: 1

   * - parameter
     - ``chip``
     - ``chip_small``
     - ``chip_drop``
     - ``chip_drop2_*``
     - meaning
   * - ``NLANES``
     - 8
     - 2
     - 8
     - 8
     - lanes
   * - ``DATA_W``
     - 32
     - 16
     - 32
     - 32
     - element, load and store data, memory data
   * - ``ISSUE_W``
     - 48
     - 48
     - 48
     - 48
     - issue broadcast
   * - ``MEMOP_W``
     - 48
     - 48
     - 49
     - 48
     - memory operation
   * - ``STATUS_W``
     - 4
     - 4
     - 3
     - 4
     - ``lsu`` status
   * - ``ADDR_W``
     - 24
     - 16
     - 24
     - 24
     - memory word address
   * - ``NREGS``
     - 256
     - 64
     - 256
     - 256
     - vector registers (register-file depth per lane)
   * - ``QDEPTH``
     - 8
     - 8
     - 8
     - 8
     - lane instruction queue and load data queue, and the credit ``seq``
       counts against them
   * - ``DROP``
     - 0
     - 0
     - 1
     - 2
     - the netlist drop's ports and logic, 1 for release 1 and 2 for release 2

Other sizes are fixed inside one master: the ``lsu`` operation queue (16
entries), the request and response FIFOs (8 entries each), the instruction
buffer (128 instructions) and the 16 scalar registers.

Programming model
-----------------

A program is a list of 64-bit instructions in the instruction buffer. There are
16 scalar registers ``s0`` to ``s15`` of 32 bits in ``seq`` (``s0`` reads as
zero) and ``NREGS`` vector registers ``v0`` upwards, each holding one
``DATA_W``-bit element in every lane. Scalar instructions run in ``seq``.
Vector instructions are broadcast to every lane, and vector loads and stores
also go to ``lsu``. Lane ``i`` of a vector memory operation with base ``b`` and
stride ``t`` accesses memory word ``(b + i*t) mod 2**ADDR_W``.

Instruction format
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63:58
     - ``op``
   * - 57:50
     - ``vd``
   * - 49:42
     - ``va``
   * - 41:34
     - ``vb``
   * - 33:30
     - ``sd``
   * - 29:26
     - ``sa``
   * - 25:22
     - ``sb``
   * - 21:0
     - ``imm``, sign-extended where used as a number

Vector register fields are taken modulo ``NREGS``. ``sext(x)`` is sign
extension and every vector result is truncated to ``DATA_W`` bits. Shifts use
the low ``log2(DATA_W)`` bits of the shift amount.

.. list-table:: Vector instructions (the lane op is the low 5 bits of ``op``)
   :header-rows: 1

   * - ``op``
     - name
     - lane result
   * - 0x01
     - ``VADD``
     - ``vd = va + vb``
   * - 0x02
     - ``VSUB``
     - ``vd = va - vb``
   * - 0x03
     - ``VAND``
     - ``vd = va & vb``
   * - 0x04
     - ``VOR``
     - ``vd = va | vb``
   * - 0x05
     - ``VXOR``
     - ``vd = va ^ vb``
   * - 0x06
     - ``VSLL``
     - ``vd = va << vb``
   * - 0x07
     - ``VSRL``
     - ``vd = va >> vb`` (logical)
   * - 0x08
     - ``VSRA``
     - ``vd = va >> vb`` (arithmetic)
   * - 0x09
     - ``VSLT``
     - ``vd = (va < vb) ? 1 : 0`` (signed)
   * - 0x0A
     - ``VSLTU``
     - ``vd = (va < vb) ? 1 : 0`` (unsigned)
   * - 0x0B
     - ``VMIN``
     - signed minimum of ``va`` and ``vb``
   * - 0x0C
     - ``VMAX``
     - signed maximum of ``va`` and ``vb``
   * - 0x0D
     - ``VADDI``
     - ``vd = va + sext(imm[17:0])``
   * - 0x0E
     - ``VLI``
     - ``vd = sext(imm[17:0])``
   * - 0x0F
     - ``VLIH``
     - upper half of ``vd`` from ``imm``, lower half from ``va``:
       ``vd = {imm[DATA_W/2-1:0], va[DATA_W/2-1:0]}``
   * - 0x10
     - ``VMUL``
     - low ``DATA_W`` bits of ``va * vb``
   * - 0x11
     - ``VMULH``
     - high ``DATA_W`` bits of ``va * vb`` (signed)
   * - 0x12
     - ``VMULHU``
     - high ``DATA_W`` bits of ``va * vb`` (unsigned)
   * - 0x14
     - ``VLD``
     - ``vd`` = memory word of this lane, base ``s[sa] + sext(imm)``,
       stride ``s[sb][15:0]`` (signed)
   * - 0x15
     - ``VST``
     - writes ``va`` to this lane's memory word (same addressing)
   * - 0x16
     - ``VSTM``
     - as ``VST``, but only in lanes where ``vb`` is not zero
   * - 0x17
     - ``VLDP``
     - release-2 drop only: ``vd`` = this lane's memory word and ``vb``
       = the word after it (same addressing as ``VLD``). If ``vd`` and
       ``vb`` are one register, it takes the second word.
   * - 0x18
     - ``VSTP``
     - release-2 drop only: writes ``va`` to this lane's memory word and
       ``vb`` to the word after it
   * - 0x19
     - ``VSLIDE``
     - release-2 drop only: ``vd`` = ``va`` of the lane before this one in
       its neighbour chain, or the chain's ``SLIDE`` register in its first
       lane

.. list-table:: Scalar, broadcast and control instructions
   :header-rows: 1

   * - ``op``
     - name
     - effect
   * - 0x00
     - ``NOP``
     - nothing
   * - 0x20
     - ``SADD``
     - ``s[sd] = s[sa] + s[sb]``
   * - 0x21
     - ``SSUB``
     - ``s[sd] = s[sa] - s[sb]``
   * - 0x22
     - ``SAND``
     - ``s[sd] = s[sa] & s[sb]``
   * - 0x23
     - ``SOR``
     - ``s[sd] = s[sa] | s[sb]``
   * - 0x24
     - ``SXOR``
     - ``s[sd] = s[sa] ^ s[sb]``
   * - 0x25
     - ``SSLL``
     - ``s[sd] = s[sa] << s[sb][4:0]``
   * - 0x26
     - ``SSRL``
     - ``s[sd] = s[sa] >> s[sb][4:0]`` (logical)
   * - 0x27
     - ``SMUL``
     - ``s[sd]`` = low 32 bits of ``s[sa] * s[sb]``
   * - 0x28
     - ``SADDI``
     - ``s[sd] = s[sa] + sext(imm)``
   * - 0x29
     - ``SLI``
     - ``s[sd] = sext(imm)``
   * - 0x2A
     - ``SLIH``
     - ``s[sd] = {imm[15:0], s[sa][15:0]}``
   * - 0x2B
     - ``VMOVS``
     - every lane's ``vd`` = low ``DATA_W`` bits of ``s[sa]``. ``seq`` issues
       ``VLI vd`` with ``imm = s[sa][17:0]`` and, when ``DATA_W`` is more than
       16, ``VLIH vd, vd`` with ``imm = s[sa][31:16]``
   * - 0x30
     - ``BEQ``
     - if ``s[sa] == s[sb]``, continue at ``imm[6:0]``
   * - 0x31
     - ``BNE``
     - if ``s[sa] != s[sb]``, continue at ``imm[6:0]``
   * - 0x32
     - ``BLT``
     - if ``s[sa] < s[sb]`` (signed), continue at ``imm[6:0]``
   * - 0x33
     - ``J``
     - continue at ``imm[6:0]``
   * - 0x34
     - ``SYNC``
     - wait until every lane has completed every vector instruction and
       ``lsu`` is idle
   * - 0x35
     - ``HALT``
     - ``SYNC``, then stop and set the halted status bit

Any other ``op`` stops the program at once with the illegal-instruction status
bit set and ``PC`` pointing at it, while the vector and memory instructions
before it still complete. Branch targets are absolute instruction numbers. The
program counter wraps at 128.

Results do not depend on timing. Vector instructions take effect in program
order in every lane, and memory sees vector memory operations in program order,
lanes in increasing order within one operation. A pair operation of the
release-2 drop sends the first words of all lanes, then the second words. Scalar instructions and
branches see the scalar results of every earlier instruction. A vector
register must be written before it is read after a reset, because the
register file is an SRAM that no reset clears.

Buses
-----

Every bus between masters is driven from a register and captured in a register,
so a transfer takes exactly one cycle from the driver's register to the
receiver's. A valid bit marks a transfer. No bus between masters has a ready
signal: the receiver always accepts, and the sender keeps within a credit that
it counts itself.

.. list-table:: Issue word (``issue_o`` of ``seq`` to ``issue_i`` of every lane)
   :header-rows: 1

   * - bits
     - field
   * - 47
     - valid
   * - 46:42
     - lane op (table above, low 5 bits of the program ``op``)
   * - 41:34
     - ``vd``
   * - 33:26
     - ``va``
   * - 25:18
     - ``vb``
   * - 17:0
     - ``imm[17:0]``

For arithmetic instructions the fields are copied from the program
instruction. For ``VLD`` only ``vd`` is sent, for ``VST`` only ``va``, and for
``VSTM`` and ``VSTP`` ``va`` and ``vb``, and for ``VLDP`` ``vd`` and ``vb``,
with the other fields zero. A lane that receives a
valid issue word with a lane op outside the table completes it with an error
and writes nothing.

.. list-table:: Memory operation word (``memop_o`` of ``seq`` to ``memop_i`` of ``lsu``)
   :header-rows: 1

   * - bits
     - field
   * - 47
     - valid
   * - 46:45
     - kind: 01 load, 10 store (others are ignored by ``lsu``)
   * - 44
     - release-2 drop: pair operation (``VLDP``, ``VSTP``), zero otherwise
   * - 43:16+ADDR_W
     - zero
   * - 16+ADDR_W-1:16
     - base word address, ``(s[sa] + sext(imm)) mod 2**ADDR_W``
   * - 15:0
     - stride in words, signed, ``s[sb][15:0]``

``seq`` sends the issue word and the memory operation of a ``VLD``, ``VST``,
``VSTM``, ``VLDP`` or ``VSTP`` in the same cycle, and only when ``lsu_status_i[0]`` (ready) was high
in the cycle before.

.. list-table:: Other buses
   :header-rows: 1

   * - bus
     - bits
     - meaning
   * - ``ld_data_lN`` / ``ld_ctl_lN``
     - ``DATA_W`` / 2
     - load element for lane N. ``ld_ctl[0]`` is valid, ``ld_ctl[1]`` is set
       when the memory answered that element with an error. All lanes receive
       the elements of one load in the same cycle, for one cycle.
   * - ``st_data_lN`` / ``st_ctl_lN``
     - ``DATA_W`` / 2
     - store element from lane N. ``st_ctl[0]`` is valid, ``st_ctl[1]`` is set
       when the element is to be written (always for ``VST``, ``vb`` not zero
       for ``VSTM``). All lanes send the elements of one store in the same
       cycle, in program order.
   * - ``done_lN``
     - 2
     - completion from lane N. ``done[0]`` is high for one cycle for every
       vector instruction the lane completes, in program order, at most one
       a cycle. ``done[1]`` (only with ``done[0]``) marks a completion with
       error: a ``VLD`` whose element came with ``ld_ctl[1]`` set (the data is
       still written) or an unknown lane op.
   * - ``lsu_status``
     - 4
     - bit 0 ready, bit 1 idle, bit 2 replayed, bit 3 memory error (see ``lsu``)
   * - ``reset_q``
     - 1
     - registered reset, high while the chip is in reset (see Resets)

In the release-2 drop ``ld_data_lN`` and ``st_data_lN`` are ``2*DATA_W`` wide,
with the second element of a pair operation in the upper half, and the
neighbour chains add ``slide_lN`` and ``slide_head0``, ``slide_head1`` (see
Release-2 netlist drop).

The lanes run in lockstep. They receive the same issue words and load cycles,
and their timing does not depend on data, so their ``st_*`` and ``done_*``
outputs rise in the same cycles. ``lsu`` and ``seq`` rely on this and set an
error bit if it is ever broken (``lsu_status[3]`` and the host status bit
``LOCKSTEP``).

Credits
~~~~~~~

``seq`` counts, per lane, the vector instructions issued and not yet completed
(``done[0]``). It issues a vector instruction only while every count is below
``QDEPTH`` (8). A lane therefore never holds more than 8 instructions, and never
more than 8 load elements that arrived before their ``VLD`` reached the head of
its queue, so its queues need no back-pressure.

``lsu`` keeps every accepted memory operation in its 16-entry operation queue
until the operation completes. Status bit 0 (ready) is computed from the free
entries in the cycle before it appears and is high only when at least 4 entries
are free. Because ``seq`` decides on the ready bit it registered in the previous
cycle, ``memop_i`` can still carry an operation in the cycle ready falls and in
the cycle after it, and the four entries cover those two plus the two that
the ready computation has not counted yet.

Masters
-------

lane
~~~~

A lane queues issue words in its instruction queue and executes them in order.
The register-file slice is held twice, once in each ``fakeram7_256x32``, so an
instruction reads ``va`` from one copy and ``vb`` from the other in the same
cycle, and every write goes to both. Each SRAM has one port, so a cycle that
writes cannot read. The lane reserves the write cycle of each instruction when
it starts it and stalls the next one on a port conflict or while it reads a
register that an instruction in flight has yet to write. ALU results are
written two cycles after the read and multiplier results four cycles after it
(three multiplier stages). A ``VLD`` waits at the head of the queue for its
element in the load data queue and writes it. A ``VST`` reads ``va`` (and
``vb`` for ``VSTM``) and sends the element on ``st_*``.

.. list-table:: lane ports
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     - 
     - chip clock
   * - ``reset_i``
     - 1
     - in
     - clk
     - registered reset from ``seq``
   * - ``issue_i``
     - ``ISSUE_W``
     - in
     - clk
     - issue broadcast
   * - ``ld_data_i``
     - ``DATA_W``
     - in
     - clk
     - load element
   * - ``ld_ctl_i``
     - 2
     - in
     - clk
     - load valid and error
   * - ``st_data_o``
     - ``DATA_W``
     - out
     - clk
     - store element
   * - ``st_ctl_o``
     - 2
     - out
     - clk
     - store valid and write enable
   * - ``done_o``
     - 2
     - out
     - clk
     - completion and error
   * - ``done_o[2]``
     - 1
     - out
     - clk
     - release-1 drop only: the completion wrote a nonzero element
   * - ``ld_data_i[DATA_W +: DATA_W]``
     - ``DATA_W``
     - in
     - clk
     - release-2 drop only: second load element
   * - ``ld_data_i[2*DATA_W +: DATA_W]``
     - ``DATA_W``
     - in
     - clk
     - release-2 drop only: neighbour input, from the lane before in the chain
       or from ``seq``
   * - ``st_data_o[DATA_W +: DATA_W]``
     - ``DATA_W``
     - out
     - clk
     - release-2 drop only: second store element
   * - ``st_data_o[2*DATA_W +: DATA_W]``
     - ``DATA_W``
     - out
     - clk
     - release-2 drop only: neighbour output, to the next lane in the chain

lsu
~~~

``lsu`` puts each memory operation into its operation queue (16 entries). A store
also owns the store data buffer row of its queue entry. The store data buffer is
four ``fakeram7_128x64``, each holding the elements of two lanes, so one row
takes the elements of all eight lanes in the cycle they arrive. Only the first
16 rows are used.

The request generator walks the queue in order. For a load it pushes one read
request per lane into the request FIFO, for lane 0 upwards, with the addresses
from the base and stride. For a store it waits until the store's data row has
arrived and every older load has received all its responses, reads the whole row
from the buffer into a register, then pushes one write request per lane whose
``st_ctl[1]`` was set. The load fence keeps replay after a memory-side reset exact (see
Resets). A store with no lane enabled sends nothing.

The ``mclk`` side takes requests from the request FIFO and drives them on the
memory port. Responses return in request order through the response FIFO. The
elements of a load are gathered straight into the ``ld_data_o`` registers, and
in the cycle after the last one arrives ``ld_ctl_o`` marks the whole row valid
and the operation leaves the queue. ``ld_data_o`` is therefore meaningful only
in a cycle in which ``ld_ctl_o`` is valid. A store leaves the queue when its last write is acknowledged.

The request FIFO (``clk`` to ``mclk``) and the response FIFO (``mclk`` to ``clk``)
are asynchronous FIFOs of 8 entries with Gray-coded pointers and two-flop
synchronizers. ``lsu`` keeps at most 8 requests outstanding on the memory port,
counting the responses waiting in the FIFO, so a response always finds room.

.. list-table:: lsu status (``status_o``)
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ready
     - ``seq`` may send a memory operation. Low while either reset is
       asserted, until the memory side has drained and rejoined, and while
       fewer than 4 queue entries are free.
   * - 1
     - idle
     - the operation queue and input register are empty
   * - 2
     - replayed
     - set when a memory-side reset took the link down while the operation
       queue held an operation (which was then reissued), cleared by reset.
       Not in the release-1 drop.
   * - 3
     - error
     - set when the memory answered a request with ``mem_rerr``, the lanes'
       store elements arrived in different cycles, a store row arrived with
       no store waiting for it, or an operation arrived at a full queue,
       cleared by reset. A response that a reset drops or discards sets no
       bit. Bit 2 in the release-1 drop, where ``memop_i[48]`` clears it
       too. In the release-2 drop it is also set by a store row in
       the cycle after a pair row.

.. list-table:: lsu ports
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     - 
     - chip clock
   * - ``reset_i``
     - 1
     - in
     - clk
     - registered reset from ``seq``
   * - ``memop_i``
     - ``MEMOP_W``
     - in
     - clk
     - memory operation
   * - ``memop_i[48]``
     - 1
     - in
     - clk
     - release-1 drop only: clear the error bit
   * - ``status_o``
     - ``STATUS_W``
     - out
     - clk
     - ready, idle, replayed, error (ready, idle, error in the release-1 drop)
   * - ``ld_data_o``
     - ``NLANES*DATA_W``
     - out
     - clk
     - load elements, lane N at ``[N*DATA_W +: DATA_W]``
   * - ``ld_ctl_o``
     - ``NLANES*2``
     - out
     - clk
     - load valid and error, lane N at ``[N*2 +: 2]``
   * - ``st_data_i``
     - ``NLANES*DATA_W``
     - in
     - clk
     - store elements
   * - ``st_ctl_i``
     - ``NLANES*2``
     - in
     - clk
     - store valid and write enable
   * - ``ld_data_o[NLANES*DATA_W +: NLANES*DATA_W]``
     - ``NLANES*DATA_W``
     - out
     - clk
     - release-2 drop only: second load elements, lane N at
       ``[(NLANES+N)*DATA_W +: DATA_W]``
   * - ``st_data_i[NLANES*DATA_W +: NLANES*DATA_W]``
     - ``NLANES*DATA_W``
     - in
     - clk
     - release-2 drop only: second store elements, as ``ld_data_o``
   * - ``mclk``
     - 1
     - in
     - 
     - memory clock
   * - ``mrst_n``
     - 1
     - in
     - async
     - memory-side reset, active low
   * - ``mem_req_o``
     - 1
     - out
     - mclk
     - request
   * - ``mem_we_o``
     - 1
     - out
     - mclk
     - write (1) or read (0)
   * - ``mem_addr_o``
     - ``ADDR_W``
     - out
     - mclk
     - word address
   * - ``mem_wdata_o``
     - ``DATA_W``
     - out
     - mclk
     - write data
   * - ``mem_full_i``
     - 1
     - in
     - mclk
     - memory cannot take more requests
   * - ``mem_rvalid_i``
     - 1
     - in
     - mclk
     - response
   * - ``mem_rdata_i``
     - ``DATA_W``
     - in
     - mclk
     - read data (ignored for a write)
   * - ``mem_rerr_i``
     - 1
     - in
     - mclk
     - the request failed

Memory port
^^^^^^^^^^^

A request is transferred in every ``mclk`` cycle in which ``mem_req_o`` is
high. There is no ready signal, because both ends are registered. If
``mem_full_i`` is high in cycle ``t``, ``mem_req_o`` is low from cycle ``t+2``
until ``mem_full_i`` has been seen low again, so the memory must take two more
requests after raising it. The memory answers every request, read or write,
with exactly one response (``mem_rvalid_i`` high for one cycle) in request
order, no earlier than the cycle after the request. ``lsu`` accepts a response
in every cycle.

While ``mrst_n`` is low the memory takes no requests and gives no responses,
and requests that it has not answered when ``mrst_n`` falls get no response.
Whether such a write was performed is not defined. It must take requests again
from the first cycle after ``mrst_n`` rises.

seq
~~~

``seq`` fetches instructions through a two-entry prefetch queue and executes
them one at a time. Scalar instructions take one cycle, except ``SMUL``,
which takes four. A branch that is not taken takes one cycle, and a taken
branch takes three because it empties the queue. A vector instruction waits for
the lane credits and, for a memory instruction, for ready. ``SYNC`` and
``HALT`` wait until every lane count is zero and ``lsu`` reports idle. Idle
lags the operations, so ``seq`` trusts it only from the third cycle after the
last one it put on ``memop_o``. ``seq`` also
synchronizes ``rst_n`` and sends the registered reset on ``reset_o``.

.. list-table:: seq ports
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     - 
     - chip clock
   * - ``rst_n``
     - 1
     - in
     - async
     - chip reset, active low
   * - ``reset_o``
     - 1
     - out
     - clk
     - registered reset to every lane and ``lsu``
   * - ``issue_o``
     - ``ISSUE_W``
     - out
     - clk
     - issue broadcast
   * - ``issue_o[ISSUE_W +: 2*DATA_W]``
     - ``2*DATA_W``
     - out
     - clk
     - release-2 drop only: ``SLIDE0`` and ``SLIDE1``, the neighbour inputs
       of the first lanes of chains 0 and 1
   * - ``memop_o``
     - ``MEMOP_W``
     - out
     - clk
     - memory operation
   * - ``memop_o[48]``
     - 1
     - out
     - clk
     - release-1 drop only: clear the ``lsu`` error bit
   * - ``lsu_status_i``
     - ``STATUS_W``
     - in
     - clk
     - ``lsu`` status
   * - ``done_i``
     - ``NLANES*2``
     - in
     - clk
     - completions, lane N at ``[N*2 +: 2]``
   * - ``done_i[2*NLANES +: NLANES]``
     - ``NLANES``
     - in
     - clk
     - release-1 drop only: nonzero flags, lane N at ``[2*NLANES + N]``
   * - ``host_req_i``
     - 1
     - in
     - clk
     - host request
   * - ``host_we_i``
     - 1
     - in
     - clk
     - write (1) or read (0)
   * - ``host_addr_i``
     - 9
     - in
     - clk
     - register address (table below)
   * - ``host_wdata_i``
     - 32
     - in
     - clk
     - write data
   * - ``host_ready_o``
     - 1
     - out
     - clk
     - ``seq`` takes a request in this cycle
   * - ``host_rvalid_o``
     - 1
     - out
     - clk
     - read data valid
   * - ``host_rdata_o``
     - 32
     - out
     - clk
     - read data

Host port
^^^^^^^^^

The host port runs on ``clk``. A request is taken in a cycle in which
``host_req_i`` and ``host_ready_o`` are both high. ``host_ready_o`` is high in
every cycle outside reset, so the host can send one request a cycle. A read
taken in cycle ``c`` returns its data with ``host_rvalid_o`` high in cycle
``c+3``. A read sees every write taken before it, except the release-1 drop's
clear of ``STATUS`` bit 5 (see `Netlist drop`_). A write has no response.

.. list-table:: Host registers
   :header-rows: 1

   * - address
     - name
     - access
     - meaning
   * - 0x000 to 0x0FF
     - ``IB``
     - read, write
     - instruction ``k`` is at ``2k`` (bits 31:0) and ``2k+1`` (bits 63:32).
       Writing ``2k`` only holds the low half, and writing ``2k+1`` writes the
       whole instruction with the last low half written.
   * - 0x100
     - ``CONTROL``
     - write
     - bit 0 starts the program at instruction ``bits[14:8]``, and bit 1
       clears the sticky bits of ``STATUS``. Reads as zero.
   * - 0x101
     - ``STATUS``
     - read
     - bit 0 running, 1 halted, 2 lane error, 3 lockstep (the lanes' ``done[0]``
       differ in some cycle, while ``done[1]`` is per lane), 4 ``lsu`` replayed, 5 ``lsu`` error, 6 ``lsu`` ready, 7
       ``lsu`` idle, 8 illegal instruction, and bits 9 to 31 read as zero.
       Bits 1, 2, 3 and 8 are sticky until cleared through ``CONTROL``.
       Bits 4 to 7 show ``lsu_status``,
       whose bits 2 and 3 only a reset clears. In the release-1 drop, bit 4 reads zero,
       the clear also reaches the ``lsu`` error bit, and bits 16 to 9 hold
       the nonzero flag of each lane's last completion (lane N at bit 9+N),
       and bits 17 to 31 read as zero.
   * - 0x102
     - ``PC``
     - read
     - address of the instruction being executed (or last executed)
   * - 0x103, 0x104
     - ``SLIDE0``, ``SLIDE1``
     - write
     - release-2 drop only: what a ``VSLIDE`` puts into the first lane of
       chain 0 and chain 1, cleared by reset. Read as zero.
   * - 0x110 to 0x11F
     - ``S0`` to ``S15``
     - read, write
     - scalar registers

Host writes taken from the cycle after a start until the program stops are
ignored. Reads are served while the program runs (an instruction buffer read
delays fetch by a cycle). Unmapped addresses read as zero. A start while
running is ignored. Starting clears bits 1 and 8 of
``STATUS``.

Clocks
------

``clk`` runs the whole chip. Its period ``T_CLK`` is set near the limit of the
lane and is derived from a first synthesis and placement of the lane in the
flow documentation. ``mclk`` enters only ``lsu`` and is asynchronous to
``clk``. The design works for any ratio of the two, and its period ``T_MCLK``
is set in the chip SDC. Neither clock is divided or gated.

Crossings
~~~~~~~~~

Every output of a master comes straight from a register and every input goes
straight to a register, except the ports below.

.. list-table:: Crossing exceptions
   :header-rows: 1

   * - port
     - why
     - budget
   * - ``clk`` (every master), ``mclk`` (``lsu``)
     - clock
     - clock tree, no data budget
   * - ``rst_n`` (``seq``)
     - asynchronous, goes to a two-flop synchronizer
     - none (false path to the first flop)
   * - ``mrst_n`` (``lsu``)
     - asynchronous, goes to a two-flop synchronizer in each clock domain
     - none (false path to the first flops)

Inside ``lsu`` the two clock domains meet only in the asynchronous FIFOs and the
link handshake (below). Each crossing bit leaves a register of its own domain
and enters a two-flop synchronizer, except the FIFO storage, which is read only
after its Gray-coded pointer has crossed. These paths need a maximum delay of
one period of the faster clock and no hold check across the domains.

Resets
------

There are two resets. ``rst_n`` resets the ``clk`` domain of the whole chip.
``mrst_n`` resets the ``mclk`` domain, which is the memory side of ``lsu`` and,
by this specification, the external memory. Both must be low at power-up. Each
must stay low for at least three cycles of its clock, and both clocks must run
while either reset is low and until the chip is ready again.

Chip reset
~~~~~~~~~~

``seq`` synchronizes ``rst_n`` with two flops (both edges are synchronized) and
registers the result on ``reset_o``. Every lane and ``lsu`` register
``reset_i`` once and reset from that register, and ``seq`` delays its own copy
by one register to match. So every master is in reset in exactly the same
cycles. We call the first cycle in which that register is low the first cycle
after reset, ``R``. ``reset_o`` falls on the third ``clk`` edge after ``rst_n``
rises (the fourth if the first flop misses it), so it is low from cycle
``R-1``. It rises
in the same way after ``rst_n`` falls. All ``clk``-domain resets are
synchronous.

The cycles after a release are exact, as the table shows for a start that the
host sends as its first request. A lane would take an issue word from ``R-1``
on, so the first issue in ``R+4`` leaves a margin of five cycles. The margin
hides a partition that leaves reset late, which is why the testbench checks in
every cycle that the reset register of each master follows ``reset_o`` by
exactly one cycle, and checks the first issue against ``R+4`` at every release
phase.

.. list-table:: Cycles after a chip reset
   :header-rows: 1

   * - event
     - cycle
   * - ``reset_o`` low, ``host_ready_o`` high, a start taken on the host port
     - ``R-1``
   * - reset register of ``seq``, ``lsu`` and every lane low, ``seq`` registers the start
     - ``R``
   * - the program runs and ``seq`` reads its first instruction
     - ``R+1``
   * - ``seq`` executes the first instruction
     - ``R+3``
   * - a vector instruction at the start address on ``issue``
     - ``R+4``
   * - the lanes register it and push it into their instruction queues
     - ``R+5``

The memory side of ``lsu`` must also forget the old requests. ``lsu`` takes the
link between its two domains down (below), and its ``mclk`` side stops sending
requests and keeps taking responses. It counts the requests outstanding on the
memory port in a counter that only ``mrst_n`` clears, drops every response that
arrives while the link is down, and rejoins only when the count is zero. Ready
stays low until then. An old response is therefore never taken as the answer
to a new load.

Memory-side reset
~~~~~~~~~~~~~~~~~

``mrst_n`` is synchronized into ``mclk`` and, separately, into ``clk``. The
``mclk`` side stops at once and clears its outstanding count. In ``clk`` the
synchronized reset takes the link down, so ready falls within five ``clk``
cycles of ``mrst_n`` falling. ``seq`` keeps issuing for up to two cycles after
it sees ready fall, and those operations enter the operation queue, which
``mrst_n`` does not clear. Store elements keep arriving from the lanes into the
store data buffer, which ``mrst_n`` does not clear either. ``seq`` then stalls
at its next memory instruction and goes on with the others.

Every operation that had not completed when the link went down is reissued, in
order and from its first element, once the link is up again. A load completes
when its row is sent to the lanes, and a store when its last write is
acknowledged. Elements of a load gathered before the reset are discarded. The
replayed requests are exactly the ones the memory would have seen, so the
results do not depend on when ``mrst_n`` came. Two rules make this hold. The
memory performs requests in order, and ``lsu`` sends no store before every
older load has all its responses, so no write that the memory may have
performed before the reset is younger than a load that is read again. Writing
a store again writes the same data.

Link handshake
~~~~~~~~~~~~~~

The asynchronous FIFOs are reset whole, both halves, and only while neither
half is moving, so neither side ever sees a pointer of the other side jump.
The ``clk`` side is the master of the handshake.

#. A cause takes the link down. In ``clk`` it is the chip reset, the
   synchronized ``mrst_n``, or a fault flag raised by the ``mclk`` side
   when it was reset, which stays up until the ``clk`` side answers it.
   The ``clk`` side stops pushing and popping, rewinds its request generator
   and gather count to the oldest operation in the queue, and raises its
   request.
#. The ``mclk`` side sees the request, stops, clears its FIFO pointers and
   synchronizers, drops responses and waits until its outstanding count is
   zero. Then it raises its acknowledge.
#. The ``clk`` side sees the acknowledge and clears its own FIFO pointers and
   synchronizers. When no cause remains it lowers its request.
#. The ``mclk`` side lowers its acknowledge and resumes. The ``clk`` side
   resumes when it sees the acknowledge low, and ready may rise in the next
   cycle.

Ports during and after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

"During" is the time the reset holds its domain, and "after" is the first cycle
in which the port could be used again.

.. list-table:: ``rst_n`` alone (``mrst_n`` high, memory not reset)
   :header-rows: 1

   * - port
     - during
     - first access after
   * - ``host_*``
     - ``host_ready_o`` falls with ``reset_o`` rising, so no request is taken.
       A read taken in the last cycle before ``host_ready_o`` falls gets no
       response. Earlier reads are answered at ``c+3``, the last two of them
       while ``host_ready_o`` is already low.
     - ``host_ready_o`` rises in cycle ``R-1`` and a request taken then is
       served. ``STATUS`` reads 0x80 (idle alone), and ``PC`` and the scalar
       registers read zero. The instruction buffer keeps its contents.
   * - ``issue``
     - valid low from the first reset cycle, and the lanes drop their queues
     - a start taken in ``R-1`` puts a vector instruction on ``issue`` in
       exactly ``R+4``, and the lanes take it
   * - ``memop``
     - valid low, and ``lsu`` clears its queue and store buffer state
     - ready is low until the memory side has drained, and the first
       operation sent after ready rises is taken
   * - ``ld_*``, ``st_*``, ``done_*``
     - valid low
     - no transfer is pending, and the first ones follow the first
       instructions
   * - ``lsu_status``
     - ready low, idle high, sticky bits cleared
     - ready rises once the link is up
   * - ``reset_q``
     - high
     - low from ``R-1``
   * - ``mem_*``
     - no new request once the ``mclk`` side sees the link request. Requests
       already sent are performed by the memory, and their responses are
       dropped.
     - the memory sees no request until ``seq`` sends a new memory operation
   * - neighbour path (release-2 drop)
     - ``SLIDE0`` and ``SLIDE1`` are cleared, so ``seq`` drives zero into the
       first lanes. Every lane's neighbour output keeps its last value, and
       no lane writes from its neighbour input.
     - a ``VSLIDE`` of a program started in ``R-1`` puts zero into the first
       lane of each chain
   * - vector registers
     - writes in flight are lost
     - contents undefined, so write before reading

.. list-table:: ``mrst_n`` alone (``rst_n`` high)
   :header-rows: 1

   * - port
     - during
     - first access after
   * - ``host_*``, ``issue``, ``done_*``, neighbour path
     - unaffected, and the program keeps running until it needs a memory
       operation or a ``VLD`` result
     - unaffected
   * - ``memop``
     - taken into the operation queue for up to two cycles after ready falls,
       and never more than the queue holds. ``seq`` sends no more while
       ready is low.
     - ready rises one cycle after the link is up. The first operation sent
       after that is taken and is queued behind the replayed ones.
   * - ``st_*``
     - taken into the store data buffer
     - unaffected
   * - ``ld_*``
     - no load row is sent, and gathered elements are discarded
     - rows follow the replayed loads in order
   * - ``lsu_status``
     - ready falls within five ``clk`` cycles, and replayed is set if the
       queue held an operation
     - ready rises once the link is up and 4 entries are free
   * - ``mem_*``
     - ``mem_req_o`` low from the third ``mclk`` edge after ``mrst_n`` falls
       (the fourth if the first flop misses it), and responses are ignored
     - ``mem_req_o`` stays low until the link is up, a few cycles of each
       clock after ``mrst_n`` rises. Then the incomplete operations are sent
       again from their first element

When both resets are asserted together (both low at the same time, in either
order) the chip behaves as after ``rst_n`` alone, except that nothing is
outstanding on the memory port.

Power
-----

Every partition has its own rails and straps, and the top joins their grids on
the layers above their routing. A cell in a lane therefore sees the drop of
the top grid plus the drop of the lane's own grid, so the chip's IR-drop limit
is shared out between the two levels.

.. list-table::
   :header-rows: 1

   * - level
     - share of VDD
     - measured from
   * - partition grid
     - 2%
     - the partition's top straps to every cell
   * - top grid
     - 3%
     - the bumps to every partition's top straps
   * - chip
     - 5%
     - the bumps to every cell, on the assembled chip

The shares are judged at the slow corner, whose Liberty gives a nominal
supply of 0.63 V (``PVT_0P63V_100C``), so a partition may lose 12.6 mV, the top
18.9 mV and the chip 31.5 mV. VDD and VSS are judged each on its own.

A master's drop is OpenROAD's static analysis (``analyze_power_grid``) of its
``6_final.odb`` at its own power. The power comes from the slow Liberty, the
hardening's SPEF and final SDC, with every input toggling 0.1 times a clock
period (OpenSTA's default), which the registers pass on through the logic. The
master's VDD and VSS pins are its M6 straps, and these are the sources, so the
drop runs from the straps to every cell.

Each master has the platform's grid (M1 and M2 rails, M5 and M6 straps every
5.4 um, the SRAMs' M4 supply pins joined to M5), except that
``flow/scripts/pdn.tcl`` cuts the core grid at the floorplan's macro halo
(1 um) instead of the platform's 2 um. The placer puts cells up to the halo,
and in the rows between the two distances the rails had no via to M5 and
were fed along M1 and M2 from beyond the SRAM's ends. On the second
arrangement ``lsu`` has a row of four SRAMs with a strip of rows about 3 um
tall above them, and there a clock buffer dropped 14.0 mV.

The top's drop is the same analysis on the top grid, fed at the bumps. Each
partition instance draws its master's power in equal parts at its stacks (see
below), through a load cell at the foot of each stack's V6 cuts. For this run the
partitions' own pins are taken off the supply nets, because the analysis would
join all straps of a block in one node, and the top grid would then carry
current through the partition. An instance's top drop is the worst at its
stacks. Its chip drop is that plus its master's worst drop, which is
pessimistic, since the two worst points need not coincide. The M6 strap
between neighbouring stacks is counted by neither level. The tie strips' cells
stay on the supply nets and draw no power in this run, but their rails and
straps are part of the grid, so a strip that the grid does not reach stops
the analysis (PSM-0069, unconnected shapes).

The top grid is built on the tie-strip top of the same ``TOP_NAME`` (see Tie
strips), which must be built first::

    make -C flow ir-drop VARIANT=kft-6          each master, partition share
    make -C flow tie-strip VARIANT=kft-6 SOURCE=build/kft/first-spread
    make -C flow top-grid VARIANT=kft-6         top grid, top and chip shares
    make -C flow ir-drop-faults VARIANT=kft-6   both checks on bad inputs

With ``TOP_NAME=NAME`` the last three read and write
``build/top/ARRANGEMENT/NAME`` and ``build/power/ARRANGEMENT/NAME``.

Each target fails when a figure is over its share or was not computed. The
faults are a lane left with only its lowest and highest M6 strap of each net,
and the top grid left with one bump a net.

Top grid
~~~~~~~~

The partitions route signals up to M7 and end their grids on M6, with VDD and
VSS straps 0.288 um wide in pairs every 5.4 um. The top grid therefore lies on
M8 and M9 and reaches the M6 straps through M7 fingers
(``flow/power/top_grid.tcl``). It is built on the tie-strip top
(``top.odb``), so one top holds the partitions, the chip ports, the strips
and the grid, and ``top_grid.def`` is that top's DEF for the judges. The
stacks must see the masters' own M7 wires, which the strips' abstracts cover
with one shape, so these are read from abstracts that keep every shape.

.. list-table::
   :header-rows: 1

   * - part
     - shape
   * - M8 straps
     - one for each partition strap, of its net, 1.6 um wide, starting 0.5 um
       from the middle of the gap to the strap's partner and growing away
       from it. A strap ends 0.5 um short of an outline that another
       partition shares and is left out when less than 0.6 um remains.
       Straps at one height in abutting partitions are joined.
   * - M9 straps
     - VDD and VSS across the die, 1.6 um wide and 1.0 um apart, a pair every
       10.8 um
   * - M8 to M9
     - a via array at each crossing of one net, V8 cuts at a pitch of 0.114 um
   * - M8 to M6
     - stacks of two M7 fingers 0.032 um wide and three tracks (0.192 um)
       apart, each with a column of three V6 and three V7 cuts at a pitch of
       0.08 um. The V6s stand on the partition strap itself, with no top M6.
       The V7s flank a hole of 0.16 by 0.192 um in the M8 strap, 0.2 um in
       from its edge nearest the pair. There is a stack on the chip's M7
       tracks every 1.728 um along each partition strap, VSS stacks 0.896 um
       off the VDD ones.
   * - strip landings
     - one such stack on each M6 stub of the tie strips, on the M7 tracks
       nearest the lane that keep its V6s on the stub, VSS stacks 14 tracks
       further from the lane. The lane's M8 strap of the net is carried over
       the stub.
   * - bumps
     - 20 um square, 6 by 3 over the die (44.64 um by 48.96 um apart on the
       first arrangement), VDD and VSS alternating. Each is a pin on the M9
       straps of its net under its footprint. With 5 columns the middle one
       put a VDD bump over ``seq`` and the VSS bumps 53 um to either side,
       and case B's grid missed its share at ``u_seq`` VSS (3.23%).

The shapes follow the flow's KLayout deck. It wants 1.0 um between M8 edges
longer than 1 um (M8.S.8), while the M6 straps of a pair stand 0.096 um apart,
so the M8 straps stand off the M6 ones and the stacks reach them on M7. In a
lane the VSS strap of the lowest pair lies at y = 0.909 to 1.197 um and the
VDD strap at 1.293 to 1.581 um, so the VDD M8 strap lies at 1.745 to 3.345 um
and the VSS one from the die edge to 0.745 um. The deck also wants every V6
exactly as wide as the M7 across it (V6.M7.AUX.2). It measures every V7
against the M8 along x, although M8 runs horizontally, so a V7 passes only
where an M8 edge along y is flush with one of its sides (V7.M8.AUX.2). The
hole gives each V7 such an edge. A V6 needs nothing of the M6, so the stacks
add no M6 over the partitions' own V5s.

M7 is the partitions' top routing layer, so a stack is left out where its
master has an M7 shape within 0.1 um of its fingers. It is also left out
where its hole comes within 0.1 um of an M9 strap of its net, because the
via array under the M9 would fill the hole. ``seq`` lies 95.04 um up, which
is not a multiple of 5.4 um, so its straps sit 3.24 um off those of ``lsu``
and the lanes, and its M8 joins theirs only through M9. Its lowest VSS strap
lies too close to ``lsu`` for an M8 strap and has no stacks. The bump grid
is our own assumption, at a micro-bump pitch, because the chip has no
package yet. The kit's Pad layer above M9 is not used.

A strip landing adds no M6 to its stub, so the V5 under the stub's far end
stays flush with the M6 (see Tie strips). A landing is left out, like a
stack, where the lane beside it has an M7 shape within 0.1 um of the
fingers.

The drop analysis needs metal of the via under each V6. Without it,
``analyze_power_grid`` stops with an internal error (``map::at``). For that
run alone the V6 column gets an M6 box of its own size, which the load
cell's pin meets.

The platform gives M8 and M9 no resistance, and the analysis stops without one
(PSM-0021). The kit's extraction rules give 0.34 and 0.36 ohm a square at
minimum width, and the scripts set those.

SRAM macros
-----------

Every SRAM is an ASAP7 fakeram7 macro whose LEF and Liberty ship with the
platform. Their pins (``clk``, ``ce_in``, ``we_in``, ``addr_in``, ``wd_in``,
``rd_out``) all sit on one edge on M4. A read returns the word one cycle after
the address, and a write has no mask. The RTL reaches them only through
``sram_sp``, which picks the smallest macro that fits the requested depth and
width and ties off unused bits.

.. list-table::
   :header-rows: 1

   * - master
     - use
     - ``chip``
     - ``chip_small``
   * - ``lane``
     - register file, two copies
     - ``fakeram7_256x32``
     - ``fakeram7_64x21``
   * - ``lsu``
     - store data buffer, one per two lanes
     - ``fakeram7_128x64``
     - ``fakeram7_256x32``
   * - ``seq``
     - instruction buffer
     - ``fakeram7_128x64``
     - ``fakeram7_128x64``

We simulate them with our own behavioural models in
``tests/cases/chip/rtl/sram/``. The platform ships only an empty black box for
``fakeram7_128x64``, ``fakeram7_64x25`` and ``fakeram7_64x28``, and its
behavioural models of ``fakeram7_256x32``, ``fakeram7_256x34`` and
``fakeram7_64x21`` OR the write data into the old word instead of replacing it.
Their ports do match the LEF. Our models have the same ports, replace the word
on a write, return the old word on the read of a write cycle, and return
unknown data in a cycle without ``ce_in``, so nothing may rely on a macro
holding its output. Synthesis never reads the models and takes the macros from
their Liberty.

RTL files
---------

The RTL is in ``tests/cases/chip/rtl/``. ``files.mk`` lists the files of each
master (``LANE_FILES``, ``LSU_FILES``, ``SEQ_FILES``), of the tops
(``CHIP_FILES``, ``CHIP_SMALL_FILES``) and the SRAM models for simulation
(``SRAM_MODEL_FILES``). Each master is synthesized alone from its own list. For
the reduced configuration a master takes the parameter overrides in
``LANE_SMALL_PARAMS``, ``LSU_SMALL_PARAMS`` and ``SEQ_SMALL_PARAMS``, which are
the values ``chip_small`` passes to its instances, and the netlist drop takes
``LANE_DROP_PARAMS``, ``LSU_DROP_PARAMS`` and ``SEQ_DROP_PARAMS`` with the top
in ``CHIP_DROP_FILES``. The release-2 drop takes ``LANE_DROP2_PARAMS``,
``LSU_DROP2_PARAMS`` and ``SEQ_DROP2_PARAMS`` on both arrangements, with the
tops in ``CHIP_DROP2_FIRST_FILES`` and ``CHIP_DROP2_SECOND_FILES``.
``chip.sv``, ``chip_small.sv``, ``chip_drop.sv``, ``chip_drop2_first.sv`` and
``chip_drop2_second.sv`` are written by ``gen_top.tcl``.

``tests/cases/chip/lint.sh`` checks the RTL. It fails if a top differs from
what ``gen_top.tcl`` writes, if a Verilator waiver has no comment line giving
its reason, if ``verilator --lint-only -Wall`` reports anything for a master or
a top in any of the four configurations, or if Yosys cannot elaborate one. It also checks
the crossing rule on each master after ``proc`` and ``flatten``: every input
other than ``clk`` and ``mclk`` may drive only flops, and every output must be
driven by a flop.

Clock period
------------

We derived ``T_CLK`` from the lane alone, before any tuning, and it is never
eased afterwards. The lane was synthesized with the hardening flow's settings
(slow corner, no adder map, LVT, RVT and SLVT cells), floorplanned at the size
given below, placed with the stock repair steps of ORFS and timed at the slow
corner with placement parasitics, ideal clocks, the 5% derate, 20 ps of setup
uncertainty and the 10% derate of the SRAMs' typical view.
``make -C flow clock TRIAL=ps`` repeats a step.

.. list-table::
   :header-rows: 1

   * - trial period (ps)
     - register-to-register slack after placement (ps)
     - reachable period (ps)
   * - 900
     - -224.7
     - 1125
   * - 1100
     - -11.7
     - 1112

The critical path starts at a register-file SRAM (240 ps from clock to output
with its derate) and runs through the ALU's carry chain into ``alu_result``.
Mapping for 900 ps did not shorten it much, and at 1100 ps the placed lane came
within 12 ps. We fix ``T_CLK`` = 1100 ps, one percent under the reachable
period, so the repair steps after the clock tree must recover the last 12 ps.

``T_MCLK`` is 1430 ps. The two periods stand in a ratio of 13 to 10, so the
edges of the two clocks drift past each other, and every crossing in ``lsu`` is
bounded by the faster period (1100 ps).

Chip constraints
~~~~~~~~~~~~~~~~

The chip SDC (``tests/cases/chip/sdc/chip.sdc``) holds the figures below, in ps
and fF. ``tests/sdc_check.sh`` reads it in OpenSTA on the synthesized reduced
chip and compares what the timer holds with this table. It also times the 20
worst register paths from each clock to the other, which must be bounded by
the maximum delay, and expects no hold check between the clocks.

.. list-table::
   :header-rows: 1

   * - constraint
     - ports or clocks
     - value
   * - clock period
     - ``clk``, ``mclk``
     - ``T_CLK``, ``T_MCLK``
   * - clock uncertainty
     - ``clk``, ``mclk``
     - 20 setup, 10 hold
   * - derate
     - every path
     - 0.95 early, 1.05 late
   * - maximum delay, no hold check
     - from ``clk`` to ``mclk`` and from ``mclk`` to ``clk``
     - ``T_CLK`` (the faster period)
   * - input delay on ``clk``
     - ``host_req``, ``host_we``, ``host_addr``, ``host_wdata``
     - max 0.5 ``T_CLK``, min 0
   * - output delay on ``clk``
     - ``host_ready``, ``host_rvalid``, ``host_rdata``
     - max 0.5 ``T_CLK``, min 0
   * - input delay on ``mclk``
     - ``mem_full``, ``mem_rvalid``, ``mem_rdata``, ``mem_rerr``
     - max 0.5 ``T_MCLK``, min 0
   * - output delay on ``mclk``
     - ``mem_req``, ``mem_we``, ``mem_addr``, ``mem_wdata``
     - max 0.5 ``T_MCLK``, min 0
   * - driving cell
     - every input
     - ``BUFx2_ASAP7_75t_R``
   * - load
     - every output
     - 2
   * - maximum delay, no hold check
     - from ``rst_n`` and ``mrst_n``
     - ``T_CLK`` (the faster period)

Floorplan and edge budget
-------------------------

The chip is one row of partitions 146.88 um high: four lanes, the column with
``seq`` above ``lsu``, and four more lanes. A tie strip 1.728 um wide stands at
each end, left of ``u_lane0`` and right of ``u_lane7``, with cell rows for the
tie cells that drive die-facing feedthrough inputs. The die is 267.840 um by
146.880 um. ``tests/cases/chip/floorplan/first.tcl`` holds every size, origin
and macro place. It is written by ``flow/scripts/size_floorplan.tcl`` from the
synthesized netlists and the rules in ``first.in.tcl``.

.. list-table:: Instances (DEF locations, the lower-left corner of the placed box)
   :header-rows: 1

   * - instance
     - master
     - origin (um)
     - orientation
   * - ``u_lane0`` to ``u_lane3``
     - ``lane``
     - (1.728 + 25.92 i, 0)
     - N
   * - ``u_lsu``
     - ``lsu``
     - (105.408, 0)
     - N
   * - ``u_seq``
     - ``seq``
     - (105.408, 95.040)
     - N
   * - ``u_lane4`` to ``u_lane7``
     - ``lane``
     - (162.432 + 25.92 (i - 4), 0)
     - FN

Partition sizes
~~~~~~~~~~~~~~~

Each master's core is its die inset by 0.54 um (two cell rows), so cells,
rails and straps stay inside the partition. Utilization is the synthesized
standard-cell area over the core area left free by the macros and their 1 um
halos, with a target of 65%. The lanes set the height: at a lane width near
26 um, the lane's area needs 146.88 um. The column's width then holds ``seq``
and ``lsu`` together, and ``seq`` takes the smallest height on the grid that
holds it.

.. list-table::
   :header-rows: 1

   * - master
     - die (um)
     - cell area after synthesis (um2)
     - macros
     - utilization
   * - ``lane``
     - 25.920 x 146.880
     - 1674
     - 2 ``fakeram7_256x32``
     - 0.62
   * - ``lsu``
     - 57.024 x 95.040
     - 2196
     - 4 ``fakeram7_128x64``
     - 0.63
   * - ``seq``
     - 57.024 x 51.840
     - 1372
     - 1 ``fakeram7_128x64``
     - 0.57

Every outline and origin is a multiple of 1.728 um in x and 8.64 um in y.
8.64 um is the least common multiple of the M4 pitch (48 nm), the M6 pitch
(64 nm) and the row height (270 nm), and 1.728 um that of the M5 and M7 pitches
and the site width (54 nm). With every origin on this grid, the horizontal
tracks (M4, M6) and the cell rows of all partitions coincide in both N and FN,
since a mirror about the vertical axis leaves y alone. Vertical tracks (M5, M7)
coincide between partitions of one orientation. In an FN copy they sit half a
pitch off the chip grid, because the platform's track offsets (12 nm and
16 nm) are not symmetric. No abutment of this arrangement crosses an FN edge on
a vertical layer, since the lanes face only the die on their S and N edges.

The lane SRAMs stand side by side against the lane's S edge, which faces the
die. The left one is mirrored, so both pin edges face a shared channel 3.98 um
wide. Each is 0.65 um from the W or E edge, so with its halo it shadows the
lowest 44.6 um of both edges and leaves the seq-facing stretch of the E edge
(above 95.04 um) clear. The four ``lsu`` SRAMs stand in two facing pairs
against its S edge, 5 um clear of its W and E edges, so the edges that carry
the load and store data have no shadow. The ``seq`` SRAM stands against the N
edge, away from the W, E and S edges. Every macro origin puts the macro's pins
on M4 and M5 tracks. There are no other blockages.

Edge budget
~~~~~~~~~~~

The table gives, for every abutment and die-facing edge, the tracks that are
legal on both sides after the shadows. A macro or blockage shadows an edge
where its box, halo included, comes nearer than 2 um. A further 1 um is kept
free at each end of an interface, and the planner keeps two tracks between
pins on one layer, which gives the positions column.

.. list-table::
   :header-rows: 1

   * - interface (master edges)
     - stretch (um)
     - M4 or M5 tracks
     - M6 or M7 tracks
     - positions
     - pins needed
   * - lane E / lane W
     - 0 to 146.88
     - 2110
     - 1583
     - 1846
     - 330
   * - lane E / ``lsu`` W or E
     - 0 to 95.04
     - 1030
     - 773
     - 901
     - 272
   * - lane E / ``seq`` W or E
     - 95.04 to 146.88
     - 1038
     - 779
     - 908
     - 58
   * - ``seq`` S / ``lsu`` N
     - 57.02 wide
     - 1146
     - 860
     - 1003
     - 54
   * - ``seq`` N / die
     - 57.02 wide
     - 756
     - 568
     - 662
     - 79
   * - ``lsu`` S / die
     - 57.02 wide
     - 366
     - 275
     - 320
     - 95
   * - lane W / die (``u_lane0``, ``u_lane7``)
     - 0 to 146.88
     - 2110
     - 1583
     - 1846
     - 260
   * - lane S / die
     - 25.92 wide
     - 82
     - 62
     - 72
     - 0

The pins needed follow from the buses with three feedthrough slots per bit in
each direction through the lanes. The lane's E edge carries, for load and store
data each, its own port and three slots of 34 bits, so 2 x 4 x 34 = 272 pins
face ``lsu``. Issue (48), done with its slots (8), the reset release and the
clock make the 58 that face ``seq``. The W edge carries the slot exits and
entries (3 x 34 each way and 6 for done) and one tap exit each for issue, the
reset release and the clock, 260 in all. A load or store class that crosses a
lane-to-lane interface also meets ``lsu`` at ``u_lane3`` and ``u_lane4``, so
those 272 pins must fit in the lsu-facing stretch below the seq split and above
the SRAM shadow, where 901 positions are free. Between ``seq`` and ``lsu`` run
the memory operation (48), the status (4), the reset release and the clock.
The die-facing edges hold the host port with ``clk`` and ``rst_n`` on ``seq``,
and the memory port with ``mclk`` and ``mrst_n`` on ``lsu``. The lanes' S and
N edges carry no pins.

Tie strips
~~~~~~~~~~

The planner drives every slot input that faces the die from a TIELO cell of
the top (``kft_tie_*`` in ``top.v``), which its report places in the middle of
the strip, level with the pin. We build that part of the top for one hardening
as a block owner would, with the masters as abstracts:

::

    make -C flow tie-strip VARIANT=kft-6 SOURCE=build/kft/first-spread

It reads the planner's ``top.v`` and ``report.txt``, the floorplan's top DEF
and each master's ``6_final.odb``, and writes ``top.def`` and ``top.odb`` to
``build/top/ARRANGEMENT/VARIANT``, with the partitions, the chip ports, the
strip cells, their supply and their wires. With ``TOP_NAME=NAME`` they go to
``build/top/ARRANGEMENT/NAME`` instead, so that a new strip can be tried on a
hardening without replacing the run recorded for it. The judges take this
``top.def`` as ``TOP_DEF``.

The abstracts come from OpenROAD's ``write_abstract_lef`` with exact shapes
(``flow/top/abstract.tcl``), changed in three ways:

* The keepout band that the hardening draws along the outline is a routing
  blockage, not metal. It is left out, since the top must reach the edge pins
  through it. The strip's own blockages (below) keep the router out of the
  partitions instead.
* The abstract keeps the wire that leaves a pin as an obstruction over the
  pin, and the router then finds no access point (DRT-0073). That wire is the
  pin's own net, so it is cut away over the pin and for 0.1 um beyond.
* Shapes lying wholly more than 2 um inside the outline are replaced by one
  cover a layer. The lane's abstract keeps 45,000 of its 409,000 rectangles,
  and the router runs in seconds instead of minutes.

Every top shape stays outside the partition outlines, except a tie wire or a
chip port on the partition pin of its own net. ``flow/top/tie_strip.tcl``
builds the top:

#. Every chip port is drawn on its host pin. The floorplan's top DEF lines the
   ports up along the host's die edge before the planner has placed any pin,
   so each port pin is replaced by a copy of the pin of its net on ``lsu`` or
   ``seq`` where that pin meets the die edge, on the same layer and with the
   same shape (``mem_wdata[12]`` moves from x = 130.332 um to
   ``u_lsu/mem_wdata_o[12]`` at 160.332 um). The port then needs no top wire.
   A port whose host pin does not meet the die edge stops the run with an
   error that names it (FLW-0976).
#. The partition pins of abutted nets are taken off their nets, so the
   routing netlist (``routing.v``) holds only the 216 tie nets and the chip
   ports, and no other top wire can appear. The chip ports are special nets
   during the route, because the router would otherwise drop a via stack
   from each port pin on M7 to M5. Their host pins are joined again before
   ``top.def`` is written.
#. A tap cell goes at each end of every strip row, and each tie cell at its
   planned place, legalized in the rows. Fill cells close the rows after
   routing.
#. The rows get M1 and M2 rails as in the masters, and each strip a pair of
   M5 straps (VDD and VSS) along its die side, joined to every rail by a
   stack of vias. The straps are 24 nm wide, as wide as a V4 cut, because the
   deck wants each via exactly as wide as the metal across it. The stack is
   the kit's VIA23 and VIA45 with a V3 of our own (``VIA34_STRAP``), the
   kit's cut on an M4 landing 24 nm tall and 84 nm long, which meets the
   minimum area of M4. pdngen would land the kit's VIA34 on a 46 nm square
   pad, which the deck flags (V3.M4.AUX.2), so its V3 and pads are swapped
   once the rails and straps are built.
#. The tie nets are routed by global and detailed routing on M2 to M5. Every
   partition is blocked on these layers but for a hole 0.1 um wider than each
   tie pin, because the router otherwise takes free space inside an outline
   (60 wire and via shapes inside the lanes on kft-6).
   Partitions that no tie net reaches are taken out for the route and put
   back afterwards, since the router works out pin access once for each
   master and orientation, on the first instance.
#. A tie pin on M6 is reached by a hop. The router takes the net to an M5
   pad on the M5 track nearest the partition, at least 0.1 um from its
   outline, and a V5 and an M6 wire from the cut to the pin's outer end are
   added after routing. The deck measures the M6 over a V5 along x
   (V5.M6.AUX.2), so it flags every V5 in a horizontal M6 wire unless the
   wire ends flush with the cut, and the router always runs a wire past its
   via. The hop's V5 is the kit's cut with no M6 beyond it
   (``VIA56_FLUSH``), and its M6 wire starts at the cut's edge. The wire
   stops at the outline and meets the pin end to end. A partition may have
   its own V5 under the pin (the drop's lane has one 0.192 um inside its W
   edge), and a top wire over the whole pin would reach that V5, whose
   marker the boundary judge then counts between the top and the partition.
#. Each strap gets an M6 stub level with every M6 stripe of the lane beside
   it, from a ``VIA56_FLUSH`` at the strap to 0.1 um short of the lane's
   outline. These stubs are where the top grid joins the strips.
#. The run stops when the router leaves a violation or a tie net without
   wire, or when a top shape lies inside a partition's outline other than on
   a pin of its own net. The last check reads every wire back from the
   database with its vias and patches, and every special wire, port pin and
   cell.

The strips are not joined to the partitions' grids. The lanes' M6 stripes
end 0.54 um inside their outlines, so the join would need top metal inside
the lane. The strips' VDD and VSS are fed instead by the top grid, which is
built on this top and lands on their M6 stubs (see Top grid). The stubs lie
at x = 0.144 to 1.628 um (VSS) and 0.240 to 1.628 um (VDD) in the west
strip, and 266.212 to 267.528 um (VSS) and 266.212 to 267.624 um (VDD) in the
east strip, at the height of the lanes' stripes. The tie cells draw only
leakage.

.. list-table:: Tie strips of the first arrangement, hardening kft-6
   :header-rows: 1

   * - figure
     - value
   * - chip ports, each on its host pin at the die edge
     - 174 (95 on ``lsu``, 79 on ``seq``)
   * - tie cells placed, largest move from the planned place
     - 216, 0.270 um
   * - tap and fill cells
     - 2,160 and 13,668
   * - rail-to-strap stacks, M6 stubs (VDD, VSS)
     - 1,082, 54 and 54
   * - tie nets routed, of them by a hop onto an M6 pin, router violations
     - 216, 12, 0
   * - top shapes inside a partition off their pins
     - 0 of 25,723
   * - tie nets joined (connectivity judge)
     - 216 of 216
   * - boundary DRC markers across boundaries
     - 0
   * - the deck's markers in the strips (the top's own)
     - 1,080
   * - runtime, four threads
     - 85 s, and 35 s for the abstracts

The boundary DRC judge's windows take in the strips and 2 um of the lanes
beside them. All the strips' own markers lie inside the 216 TIELO cells,
four LIG.LISD.S.7 and one V0.S.1 in each. A TIELOx1_ASAP7_75t_R taken alone
from the platform GDS gives the same five at the same places, and two
ACTIVE.LUP.1 besides, which a tap cell beside it clears. The strips' vias,
straps, stubs and wires raise none.

``make -C flow tie-strip-faults VARIANT=kft-6 SOURCE=build/kft/first-spread``
checks that the connectivity judge sees a broken tie. It writes three copies
of ``top.def`` with a fault in the first tie net (the cell moved ten rows, its
wire deleted, its wire joined to a rail) and fails unless the judge fails on
each with that net listed.

Second arrangement
~~~~~~~~~~~~~~~~~~

The second arrangement stands the lanes in two rows of four, mirrored about
``lsu``. ``lsu`` is a long, low block across the middle of the die. The upper
lanes stand on it mirrored about the horizontal axis (FS), the lower lanes
stand below it as drawn (N), and ``seq`` fills the east end over the whole
height. Every lane then meets
``lsu`` with its N edge, the die with its S edge, and ``seq`` or the next lane
toward ``seq`` with its E edge. The die is 193.536 um by 203.880 um. It has
no tie strip, because every lane feedthrough here is a tap fed by the lane's
own input port, so no lane input faces the die.
``tests/cases/chip/floorplan/second.tcl`` holds every size, origin
and macro place, written by ``flow/scripts/size_floorplan.tcl`` from
``second.in.tcl`` (``make -C flow size floorplan ARRANGEMENT=second``).

::

    +---------+---------+---------+---------+-----+
    | L0  FS  | L2  FS  | L4  FS  | L6  FS  |     |
    +---------+---------+---------+---------+     |
    |                 lsu  N                | seq |
    +---------+---------+---------+---------+  N  |
    | L1  N   | L3  N   | L5  N   | L7  N   |     |
    +---------+---------+---------+---------+-----+

Lanes 2p and 2p+1 share store-buffer SRAM p of ``lsu``, so they stand in one
column above and below it.

.. list-table:: Instances of the second arrangement (DEF locations)
   :header-rows: 1

   * - instance
     - master
     - origin (um)
     - orientation
   * - ``u_lane0``, ``u_lane2``, ``u_lane4``, ``u_lane6``
     - ``lane``
     - (21.6 i, 117.480)
     - FS
   * - ``u_lane1``, ``u_lane3``, ``u_lane5``, ``u_lane7``
     - ``lane``
     - (21.6 (i - 1), 0)
     - N
   * - ``u_lsu``
     - ``lsu``
     - (0, 86.400)
     - N
   * - ``u_seq``
     - ``seq``
     - (172.800, 0)
     - N

Sizes and macros
^^^^^^^^^^^^^^^^

The sizing rules are those of the first arrangement (65% of the core left
free by the macros and their 1 um halos, a core inset of 0.54 um, outlines on
1.728 um in x and 8.64 um in y), except the height of ``lsu``. A lane needs
3,487 um2. Started from a width of 43.2 um this gives a height of 86.4 um, and
the least width that then holds the lane is 43.2 um again. ``lsu`` spans the
four columns, 172.8 um, and its 5,145 um2 need 31.04 um of height, which is
raised to 31.080 um for the tracks (below). Its SRAMs with halos and 2 um of
clearance to the N and S edges would need only 27.6 um. ``seq`` is as high as
the die, 2 x 86.4 + 31.08 = 203.88 um. Its area alone would need 13.7 um of
width, but its SRAM with halos and insets needs 19.8 um, so ``seq`` is
20.736 um wide and only 39% utilized. We accept that, because a narrower lane
would make the die taller and ``seq`` longer still.

.. list-table::
   :header-rows: 1

   * - master
     - die (um)
     - cell area after synthesis (um2)
     - utilization
   * - ``lane``
     - 43.200 x 86.400
     - 1674
     - 0.62
   * - ``lsu``
     - 172.800 x 31.080
     - 2196
     - 0.65
   * - ``seq``
     - 20.736 x 203.880
     - 1372
     - 0.39

The two lane SRAMs stand against the S edge, which faces the die in both
rows, 4 um in from the W and E edges with their pin edges facing an 18.5 um
channel. With the halo they stay 3 um from the side edges, so they shadow
neither. The four ``lsu`` SRAMs stand one under the middle of each column,
centred in height, 3.73 um clear of the N and S edges with their halos, so
the edges that face the lanes have no shadow. The ``seq`` SRAM stands against
its N edge, which faces the die. It shadows that edge and the top 24.2 um of
the W and E edges. That stretch of the W edge faces the S end of
``u_lane6``, which the lane's E-edge pins avoid at every site. Every macro
origin puts the macro's pins on M4 and M5 tracks.

The ``seq`` SRAM leaves only 0.46 um of core beside its halo on either
side. The core grid keeps its M5 straps 2 um from a macro and repeats them
every 5.4 um, so the rows there, and those within 2 um below the SRAM,
reached no strap and the grid stopped (PDN-0179). ``second.in.tcl`` therefore
gives that macro a rows halo of 1.460 um by 2.000 um (``strap_clear``), which
the hardening uses as the SRAM's own halo so that those rows are cut. The
planner's shadows keep the 1 um halo.

Tracks of the mirrored row
^^^^^^^^^^^^^^^^^^^^^^^^^^

Every master's floorplan DEF has its M4 tracks at 12 nm + k x 48 nm and its
M6 tracks at 16 nm + k x 64 nm above its lower edge. Mirroring about the
horizontal axis moves them, and they are symmetric about a master's
mid-height only when the height is an odd multiple of 24 nm for M4 and an odd
multiple of 32 nm for M6. No height is both, since the first is an odd
multiple of 8 nm and the second an even one. The lane (86.4 um) is neither,
with its M4 tracks 12 nm above its lower edge and 36 nm below its upper edge.

The arrangement needs no symmetric master, because a lane never faces a
mirrored copy of itself. Lanes of one row share their orientation, and the
lanes meet ``lsu`` on M5 and M7, which FS leaves in place. The one abutment
between an FS and an N partition on a horizontal layer is the W edge of
``seq``, which faces ``u_lane7`` and ``lsu`` (both N) and ``u_lane6`` (FS).
``seq``, ``lsu`` and the lower lanes start on the 8.64 um grid, so the
tracks of ``seq`` meet those of ``u_lane7`` and ``lsu`` on both layers. The
tracks of ``u_lane6`` count down from the die top at 203.880 um, and they
meet those of ``seq`` when that height less 24 nm is a multiple of 48 nm (M4)
and less 32 nm a multiple of 64 nm (M6). By the same argument only one of the two can hold. We therefore
make the height of ``lsu`` an odd multiple of 24 nm (31.080 um is 1,295 of
them), which satisfies M4, and drop M6 from the W and E edges. The planner's
``pin_layers`` setting in ``chip.cfg`` is ``{W M4 E M4 S {M5 M7} N {M5 M7}}``
for this arrangement. With M6 left in, the planner stops with ``grid`` on
``u_lane6.E-u_seq.W``.

The cell rows of the upper lanes start 117.48 um up, which is off the row
pitch of ``seq``. This does no harm, because the rails of every partition stop
inside its own core.

Routes and edge budget
^^^^^^^^^^^^^^^^^^^^^^

Load and store data run straight between each lane's N edge and ``lsu``. The
issue broadcast, the clock and the reset release leave ``seq`` westward along
each row and pass through the lanes as taps, so ``u_lane0`` and ``u_lane1``
receive them after three lanes. ``lsu`` takes the memory operation, the clock
and the reset release from ``seq`` and returns its status. Completion status
goes from every lane up to ``lsu`` and through 16 feedthroughs of ``lsu`` to
``seq``. ``u_lane6`` and ``u_lane7`` touch ``seq``, but a direct path would put
their ``done_o`` on the E edge while the six other lanes need it on the N
edge, and a lane has one pin set. The host port with ``clk`` and ``rst_n`` is
on the E edge of ``seq``, and the memory port with ``mclk`` and ``mrst_n`` on
the W edge of ``lsu``.

The table counts tracks as the first arrangement's does. On W and E edges the
positions count M4 alone, and the M6 column only shows where M6 tracks would
meet.

.. list-table::
   :header-rows: 1

   * - interface (master edges)
     - stretch (um)
     - M4 or M5 tracks
     - M6 or M7 tracks
     - positions
     - pins needed
   * - lane E / lane W (same row)
     - the lane height
     - 1758
     - 1319
     - 879
     - 50
   * - lane E / ``seq`` W at ``u_lane7``
     - 0 to 86.40
     - 1758
     - 1319
     - 879
     - 50
   * - lane E / ``seq`` W at ``u_lane6``
     - 117.48 to 203.88
     - 1275
     - 0
     - 637
     - 50
   * - lane N / ``lsu`` N or S
     - 43.20 wide
     - 858
     - 644
     - 751
     - 70
   * - ``lsu`` E / ``seq`` W
     - 86.40 to 117.48
     - 606
     - 454
     - 303
     - 70
   * - ``lsu`` W / die
     - 86.40 to 117.48
     - 606
     - 454
     - 303
     - 95
   * - ``seq`` E / die
     - 0 to 203.88
     - 3723
     - 2792
     - 1861
     - 79
   * - lane W / die (``u_lane0``, ``u_lane1``)
     - the lane height
     - 1758
     - 1319
     - 879
     - 50
   * - lane S / die
     - 43.20 wide
     - 426
     - 320
     - 373
     - 0
   * - ``seq`` S / die
     - 20.74 wide
     - 390
     - 293
     - 341
     - 0

A lane's N edge carries its own load and store data (2 x 34) and completion
status (2), 70 pins, and ``lsu`` holds four such stretches on each of its N
and S edges. A lane's E edge carries issue (48), the clock and the reset
release at every site, and its W edge carries the same three as tap exits, 50
pins each. Between ``lsu`` and ``seq`` run the memory operation (48), the
status (4), completion status of all eight lanes (16), the clock and the reset
release. The N edge of ``seq`` lies in its SRAM's shadow and carries no pins.
The tightest interface is ``lsu`` E against ``seq`` W, at 70 pins in 303
positions.

Reduced configuration
~~~~~~~~~~~~~~~~~~~~~

CI plans the chip ``chip_small`` (``reduced.tcl``, from ``reduced.in.tcl``):
``u_lane0``, the column and ``u_lane1`` (FN) on the same grid. The lane is
15.552 um by 103.68 um with its two ``fakeram7_64x21`` stacked against the S
edge, 4 um clear of both side edges with their halos. ``seq`` is 51.840 um square as above, and
``lsu`` 51.840 um square with one ``fakeram7_256x32``. The height is raised to
103.68 um so that the ``lsu`` SRAM fits below ``seq``, which leaves ``lsu`` at
50% utilization. Synthesis and the floorplan DEFs take a few minutes
(``make -C flow floorplan ARRANGEMENT=reduced``).

Netlist drop
------------

We use a netlist drop of the release-1 chip to check that the planner keeps
the pins of every net whose connectivity is unchanged. The drop is the same
RTL with ``DROP`` = 1 on every master and the top ``chip_drop``, which
``gen_top.tcl`` writes beside ``chip.sv``. It is planned on the first
arrangement, with the sizes, origins and macros of ``first.tcl``:

::

    make -C flow synth floorplan ARRANGEMENT=first-drop

The outputs go to ``build/flow/first-drop/floorplan``. The chip SDC and the
master SDCs serve both netlists unchanged, because they name the inter-partition
ports with wildcards (``done_o*``, ``memop_i*``).

In normal operation the drop adds two functions and removes one status bit:

* Every lane raises ``done[2]`` together with ``done[0]`` when the completing
  instruction wrote a nonzero element, which is an ALU or multiplier result or
  a loaded element. Stores and unknown ops complete with ``done[2]`` low.
  ``seq`` keeps the last flag of each lane and shows it in ``STATUS`` bits 16
  to 9. Reset clears the flags.
* When the host clears the sticky ``STATUS`` bits (``CONTROL`` bit 1), ``seq``
  raises ``memop[48]`` for one cycle, independent of the valid bit, and
  ``lsu`` clears its error bit. An error in the same cycle keeps it set. A
  ``STATUS`` read taken five or more cycles after the write sees bit 5 low.
* ``lsu`` no longer reports replayed. Replays still happen as before, and
  error moves from bit 3 to bit 2 of ``lsu_status``. ``STATUS`` bit 4 reads
  zero.

The table lists every top net whose instance ports change. Every new bit sits
in a new port or above the old bits of its port, so no other pin is
renumbered. ``seq`` takes the new lane flags at ``done_i[16+N]`` and keeps
``done_i[15:0]`` as before.

.. list-table:: Top nets changed by the drop
   :header-rows: 1

   * - top net
     - instance ports
     - width
     - change
     - meaning
   * - ``done_lN[2]``
     - ``u_laneN/done_o[2]`` (out), ``u_seq/done_i[16+N]`` (in)
     - 1 per lane
     - added
     - nonzero flag of the completion
   * - ``memop[48]``
     - ``u_seq/memop_o[48]`` (out), ``u_lsu/memop_i[48]`` (in)
     - 1
     - added
     - clear the ``lsu`` error bit
   * - ``lsu_status[3]``
     - ``u_lsu/status_o[3]`` (out), ``u_seq/lsu_status_i[3]`` (in)
     - 1
     - removed
     - error in the base chip
   * - ``reset_q``, renamed ``chip_reset``
     - ``u_seq/reset_o`` (out), ``reset_i`` of ``u_lsu`` and every lane (in)
     - 1
     - renamed
     - registered reset

Of the 661 inter-partition signal net bits of ``chip``, 660 keep their
instance ports in ``chip_drop``, one of them under a new name. The drop adds 9
bits and removes 1, which gives 669. ``lsu_status[2]`` keeps its instance
ports and counts as unchanged, although it now carries error instead of
replayed.

The drop also renames a register next to a port inside a master, as a
resynthesis of changed RTL would. In the lane netlist, the nets and flops of
the load control register (``ld_ctl_q[1:0]``, fed by ``ld_ctl_i``) become
``g_drop.load_control[1:0]``. Renaming the port nets themselves would not show,
because Yosys names the net at a port after the port.

With ``DROP`` = 0 the RTL synthesizes to exactly the netlists it gave before
the drop was added. The synthesized netlists, ``chip.v`` and ``top.def`` of
the first arrangement were compared byte for byte after the change. The
netlist records the line and column of every register, so the register blocks
that the drop replaces keep their old places in the source, unindented inside
their generate blocks.

``tests/cases/chip/tb/run.sh chip_drop`` (``make tb-drop``) runs the whole
testbench on the drop. It checks the flag of every completion against the
reference model, the flags in ``STATUS`` at the end of every run, the clear of
the ``lsu`` error bit, and the wiring of the new bits. The test case
``result_flags`` ends its programs on a compare whose result differs between
lanes, a load, a zero result and a store.

Release-2 netlist drop
----------------------

The netlist drop of release 2 widens every lane's load and store data to two
elements a transfer and gives each lane a registered path to its neighbour. It
is ``DROP`` = 2 on every master. A drop value names one set of changes against
the release-1 chip, so this drop does not contain the release-1 drop, and a
separate flag for the width would name only half of it. The masters are the
same on both arrangements. Their tops, ``chip_drop2_first`` and
``chip_drop2_second``, differ only in the neighbour connections, and
``gen_top.tcl`` writes both. ``flow/first-drop2.mk`` and
``flow/second-drop2.mk`` build them on ``first-drop2.tcl`` and
``second-drop2.tcl``, the floorplans sized for the drop (see Sizes below):

::

    make -C flow synth floorplan ARRANGEMENT=first-drop2
    make -C flow synth floorplan ARRANGEMENT=second-drop2

Operation
~~~~~~~~~

Three vector instructions use the new paths (see the instruction table).
``VLDP`` and ``VSTP`` move a pair of consecutive memory words in each lane, so
every transfer of a pair operation carries two elements. ``VSLIDE`` moves every
lane's element one lane along its neighbour chain. Ordinary loads and stores
keep their meaning and carry one element, and the upper half of their transfer
is not defined. In the base chip and the release-1 drop the three ops are
illegal.

``seq`` sends a pair operation to ``lsu`` with memop bit 44 set, and ``lsu``
marks its queue entry. The request generator makes two passes over a pair
operation: word ``a`` of lanes 0 to 7, then word ``a+1`` of lanes 0 to 7,
where ``a`` is the lane's address as for ``VLD``. The memory sees the requests
in that order, and a replay after a memory-side reset starts again at the
first pass. A pair load's responses fill ``ld_data_o`` in the same order, so
the response count is the element index, and ``ld_ctl[1]`` is set when either
word came with an error. A pair store row is written into the store data
buffer in two cycles: the first elements in the cycle the row arrives, the
second elements in the next cycle from the same input register. Rows 0 to 15
of the buffer hold first elements and rows 16 to 31 second ones.

A lane writes the first element of a ``VLDP`` into ``vd`` when the instruction
starts and the second into ``vb`` in the next cycle, from the same load queue
entry, which it pops only then. The completion is reported when the
instruction starts, and no instruction that reads or loads starts in the next
cycle. A ``VSTP`` reads ``va`` and ``vb`` in one cycle and sends them in one
row with every lane's write enable set. No store starts in the cycle after a
``VSTP`` starts, so a lane never sends a row in the cycle after a pair row and
holds ``st_data_o`` through it, which is what the second buffer write of
``lsu`` relies on. A row that arrives in that cycle all the same sets the
``lsu`` error bit.

The load queue keeps its depth of 8 entries and grows to both elements and
the error bit, 65 bits, because up to 8 rows can wait for their loads.

Neighbour chains
~~~~~~~~~~~~~~~~

The neighbour path leaves a lane at its master W edge and enters the next lane
at its master E edge, so the mirrored lanes chain outward from the column or
from ``seq`` like the others, and each pair in a chain abuts. Every lane
registers its neighbour input in every cycle and drives its neighbour output
from a register. ``seq`` drives the first lane of each chain from the host
registers ``SLIDE0`` and ``SLIDE1``, which the host writes before it starts a
program, so what a ``VSLIDE`` puts into the first lanes does not depend on
timing. It does so on both arrangements, because the masters are the same on
both and in the second arrangement the E edge of each first lane, where the
neighbour input enters, faces ``seq`` alone. ``u_lane6`` and ``u_lane7`` meet
``lsu`` as well, but with their N edges. In the first arrangement the E edges
of ``u_lane3`` and ``u_lane4`` face ``lsu`` below the column split and
``seq`` above it. The neighbour input (``ld_data_i[95:64]``) must therefore
sit in the upper 51.84 um of the lane's E edge, the stretch that faces
``seq``. The neighbour output (``st_data_o[95:64]``) on the W edge meets the
next lane's input at the same height, so in the first arrangement all 64 pins
lie in that band at every site. In the second arrangement ``seq`` faces the
whole E edge of ``u_lane6`` and ``u_lane7``, and the band is the whole edge.
The last lane's neighbour output faces the die and is left open at the top on
its net.

.. list-table:: Neighbour chains, from ``seq`` outwards
   :header-rows: 1

   * - chain
     - first arrangement
     - second arrangement
     - first lane's input
     - open net
   * - 0
     - ``u_lane3``, ``u_lane2``, ``u_lane1``, ``u_lane0``
     - ``u_lane6``, ``u_lane4``, ``u_lane2``, ``u_lane0``
     - ``SLIDE0``
     - ``slide_l0``
   * - 1
     - ``u_lane4``, ``u_lane5``, ``u_lane6``, ``u_lane7``
     - ``u_lane7``, ``u_lane5``, ``u_lane3``, ``u_lane1``
     - ``SLIDE1``
     - ``slide_l7`` (first), ``slide_l1`` (second)

All lanes start a ``VSLIDE`` in the same cycle ``c``. Each reads ``va`` and
shows it on its neighbour output from cycle ``c+2`` until the next ``VSLIDE``,
and writes ``vd`` in cycle ``c+3`` from its input register, which then holds
what the lane before it showed in ``c+2``. The instruction completes in
``c+3`` and reserves the write port like an ALU result one cycle later.

Ports and top nets
~~~~~~~~~~~~~~~~~~

Every new bit sits above the old bits of an existing port (see the port tables
of the masters), because a master's port list must stay that of the base chip.
The neighbour input and output therefore occupy the upper third of the lane's
``ld_data_i`` and ``st_data_o``. Every release-1 net keeps its instance ports.

.. list-table:: Top nets changed by the release-2 drop
   :header-rows: 1

   * - top net
     - instance ports
     - width
     - change
   * - ``ld_data_lN[63:32]``
     - ``u_lsu/ld_data_o[(8+N)*32 +: 32]`` (out), ``u_laneN/ld_data_i[63:32]`` (in)
     - 32 per lane
     - added
   * - ``st_data_lN[63:32]``
     - ``u_laneN/st_data_o[63:32]`` (out), ``u_lsu/st_data_i[(8+N)*32 +: 32]`` (in)
     - 32 per lane
     - added
   * - ``slide_lN``
     - ``u_laneN/st_data_o[95:64]`` (out), ``ld_data_i[95:64]`` of the next
       lane in the chain (in), none at the end of a chain
     - 32 per lane
     - added
   * - ``slide_head0``, ``slide_head1``
     - ``u_seq/issue_o[48 +: 32]`` and ``[80 +: 32]`` (out),
       ``ld_data_i[95:64]`` of the chain's first lane (in)
     - 32 each
     - added

The 661 inter-partition signal net bits of ``chip`` become 1,493, of which 64
(the open nets) have a driver and no sink.

Edge budget
~~~~~~~~~~~

The tables check the wider buses against every edge of the release-1
floorplans, with three feedthrough slots per bit each way as in release 1.
Positions are those of the release-1 tables.

.. list-table:: First arrangement
   :header-rows: 1

   * - interface (master edges)
     - positions
     - pins, release 1
     - pins, release-2 drop
   * - lane E / lane W
     - 1846
     - 330
     - 618
   * - lane E / ``lsu`` W or E
     - 901
     - 272
     - 528
   * - lane E / ``seq`` W or E
     - 908
     - 58
     - 90
   * - ``seq`` S / ``lsu`` N
     - 1003
     - 54
     - 54
   * - ``seq`` N / die
     - 662
     - 79
     - 79
   * - ``lsu`` S / die
     - 320
     - 95
     - 95
   * - lane W / die (``u_lane0``, ``u_lane7``)
     - 1846
     - 260
     - 484
   * - lane S / die
     - 72
     - 0
     - 0

The lane's E edge carries, for load and store data each, its own port and
three slots of 66 bits (64 of data, valid and flag), so 2 x 4 x 66 = 528 pins
face ``lsu`` in the stretch above the SRAM shadow and below the ``seq`` split.
Facing ``seq`` are issue (48), done with its slots (8), the reset release, the
clock and the neighbour input (32), 90 in all, since the first lane of a chain
takes that input from ``seq`` and one pin set serves every site. The W edge
carries the slot exits and entries (3 x 66 each way and 6 for done), the three
tap exits and the neighbour output, 484 in all. ``lsu`` holds the same 528 on
each side. No edge is over its supply, and the fullest stretch, the lane's
facing ``lsu``, is at 59%. The die-facing slot entries of ``u_lane0`` and
``u_lane7`` need 204 tie cells each in the strips instead of 108.

.. list-table:: Second arrangement
   :header-rows: 1

   * - interface (master edges)
     - positions
     - pins, release 1
     - pins, release-2 drop
   * - lane E / lane W (same row)
     - 879
     - 50
     - 82
   * - lane E / ``seq`` W at ``u_lane7``
     - 879
     - 50
     - 82
   * - lane E / ``seq`` W at ``u_lane6``
     - 637
     - 50
     - 82
   * - lane N / ``lsu`` N or S
     - 751
     - 70
     - 134
   * - ``lsu`` E / ``seq`` W
     - 303
     - 70
     - 70
   * - ``lsu`` W / die
     - 303
     - 95
     - 95
   * - ``seq`` E / die
     - 1861
     - 79
     - 79
   * - lane W / die (``u_lane0``, ``u_lane1``)
     - 879
     - 50
     - 82
   * - lane S / die, ``seq`` S / die
     - 373, 341
     - 0
     - 0

A lane's N edge carries its own load and store data (2 x 66) and completion
status (2), 134 pins, and its E and W edges gain the neighbour input and
output. ``seq`` drives the first lanes in the stretches of its W edge that
face ``u_lane7`` and ``u_lane6``. The fullest interface is still ``lsu`` E
against ``seq`` W, at 70 pins in 303 positions.

A lane now carries 396 data slots, 6 done slots and 50 taps, about 452
buffers or 33 um2, which is 1.7% of its release-2 cell area and within the 3%
allowed for feedthroughs.

Sizes
~~~~~

Synthesis gives the masters of the drop the figures below, against release 1.
At the release-1 floorplans the lane and ``lsu`` exceed the 65% target on
both arrangements, so the drop cannot keep those floorplans. Most of the
growth is registers that the boundary rule and the load queue demand. The
lane gains 396 flip-flops, 128 of them boundary bits and 256 the second
elements of the load queue, and ``lsu`` gains 538, 512 of them boundary bits.

.. list-table::
   :header-rows: 1

   * - master
     - cells, release 1
     - cells, release-2 drop
     - cell area (um2), release 1 and drop
     - utilization at the release-1 floorplans (first, second)
   * - ``lane``
     - 13,169
     - 14,979
     - 1674, 1947
     - 0.72, 0.73
   * - ``lsu``
     - 15,325
     - 17,361
     - 2196, 2530
     - 0.73, 0.75
   * - ``seq``
     - 10,745
     - 11,032
     - 1372, 1419
     - 0.59, 0.40

The sizing rules of each arrangement, unchanged, give these sizes for the
release-2 netlists. ``make -C flow size ARRANGEMENT=first-drop2`` (or
``second-drop2``) writes them into ``first-drop2.tcl`` (or
``second-drop2.tcl``) with ``flow/scripts/size_floorplan.tcl``, from the
drop's synthesis results and the rules in ``first.in.tcl`` (or
``second.in.tcl``), which the arrangement's ``.mk`` file names in
``SIZE_RULES``.

.. list-table::
   :header-rows: 1

   * - master
     - first arrangement (um), utilization
     - second arrangement (um), utilization
   * - ``lane``
     - 25.920 x 164.160, 0.62
     - 43.200 x 95.040, 0.64
   * - ``lsu``
     - 53.568 x 112.320, 0.62
     - 172.800 x 34.056, 0.65
   * - ``seq``
     - 53.568 x 51.840, 0.64
     - 20.736 x 224.136, 0.36
   * - die
     - 264.384 x 164.160
     - 193.536 x 224.136

On these floorplans every edge of the tables above has at least as many
positions, except those of the first arrangement's narrower column: ``seq`` S
against ``lsu`` N has 940 for 54 pins, ``seq`` N 599 for 79 and ``lsu`` S 257
for 95.

The drop-sized floorplans carry the drop, and the release-1 netlist is
planned on the same floorplans as the reference for its pins, so that the
drop changes only the netlist. On them the release-1 lane and ``lsu`` sit at
53 to 56%, well below the pressure the chip is meant to exercise. The judged
release-1 cases therefore stay on the release-1 floorplans, where the lane
and ``lsu`` are at 62 to 65%. The table gives each case's floorplan and the
utilization of lane, ``lsu`` and ``seq`` on it.

.. list-table::
   :header-rows: 1

   * - case
     - netlist
     - floorplan
     - utilization
     - run
   * - first arrangement
     - release 1
     - ``first.tcl``
     - 0.62, 0.63, 0.57
     - hardened and judged
   * - A
     - release 1
     - ``second.tcl``
     - 0.62, 0.65, 0.39
     - hardened and judged
   * - reference for B
     - release 1
     - ``first-drop2.tcl``
     - 0.53, 0.54, 0.62
     - planned and hardened
   * - B
     - release-2 drop
     - ``first-drop2.tcl``
     - 0.62, 0.62, 0.64
     - planned with ``plan -previous`` from the reference, hardened and judged
   * - reference for C
     - release 1
     - ``second-drop2.tcl``
     - 0.55, 0.56, 0.35
     - planned
   * - C
     - release-2 drop
     - ``second-drop2.tcl``
     - 0.64, 0.65, 0.36
     - planned with ``plan -previous`` from the reference

A reference has an arrangement of its own, ``first-drop2-ref`` or
``second-drop2-ref``, which builds the release-1 netlist on the drop-sized
floorplan. ``make plan-b`` and ``make case-c`` build both netlists, plan the
reference, and plan the drop with ``-previous`` naming the reference's plan::

    make -C flow synth floorplan ARRANGEMENT=first-drop2-ref

Base netlists
~~~~~~~~~~~~~

With ``DROP`` = 0 or 1 the RTL synthesizes to exactly the netlists it gave
before the release-2 drop was added. The masters of the first arrangement, of
the release-1 drop and of the reduced configuration, and the three tops'
``chip.v``, were compared byte for byte with the source path taken out. Yosys
keeps the wires and cells of a module in a hashed order that every object made
and later removed disturbs, so the base configurations must not elaborate
anything they did not before, even an object that optimization removes. The
release-2 logic therefore sits in generate blocks, the base blocks it replaces
are wrapped in generate blocks at their old lines, and the store buffer port of
``lsu``, whose connections must differ, keeps its base expressions behind a
constant condition whose other branch names constants in the base.

Testbench
~~~~~~~~~

``tests/cases/chip/tb/run.sh chip_drop2_first`` and ``chip_drop2_second`` run
the whole testbench on the drop, and ``make tb-drop2`` builds and runs both
side by side. The reference model performs ``VLDP``, ``VSTP`` and ``VSLIDE``
with the arrangement's chains. In the drop the programs ``compute``,
``stream``, ``loads`` and ``errors`` add pair operations and slides back to
back, so every reset test runs with pair traffic, and the test case
``pairs_and_slides`` adds slides that carry the ``SLIDE`` registers to the
last lanes, pair stores back to back and around a single store, pairs that
overlap from lane to lane and pair loads with ``vd`` equal to ``vb``. The
bench checks both elements of every row and, in every cycle, each lane's
second elements against the ports of ``lsu`` and each lane's neighbour input
against the output of the lane before it or the bits of ``seq``. After every
pair store row it checks that the next row is not in the next cycle.

The chip testbench is compiled without C++ optimization, because the build
takes far longer than the runs. ``make tb-drop2`` takes about 35 s on a loaded
15-core machine, against 37 to 42 s for ``make tb-drop`` with the build flags
before and 23 s with the new ones.
