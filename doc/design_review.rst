Design review
=============

The plan of the tool and the test chip was reviewed before design work by
readers who had only the requirements and the plan. Each finding below was
shown on a concrete case and the plan was changed. The last column names the
test or run that covers the fix. A second reading of the plan and the
requirements added the cases marked S. Cases marked N came from full-size
runs, N3 to N9 from a review of the length-costed budgets and the route
lengthening, N10 to N13 from a review of the per-corner budgets, and N14
and N15 from a review of the pin spread, each by a reader who had no part
in the change. R13 to R17 come from a review of the plan for release 2, and
D1 to D3 from a review of the release-2 netlist drop as specified.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Store data from L0, L1 and L2 to the load-store unit. Counting hops
       still ahead puts all three hops at L3 on slot 0 and forces three exits
       onto the one track of the own store port, so 144 nets stay unplanned.
     - serious
     - Hops are numbered from the chain's own-port end. Fan-out buses count
       hops still ahead, fan-in buses count hops already passed, and the other
       numbering is tried before a dedicated slot.
     - unit test of both directions on a row of four lanes; full-size plan
       with three store slots per bit
   * - R2
     - The issue broadcast seq, L3, L2, L1, L0 gets slots 2, 1, 0, but every
       lane reads one port, so L1, L2, L5 and L6 read a tied constant.
     - serious
     - A hop at a site that is also a sink is a tap, entered by the master's
       own input port. One slot per bit serves every site.
     - unit test of a broadcast over four lanes; flat equivalence at full size
   * - R3
     - The seq/lsu split rises 5 um. Pins anchored to each master's own edge
       end move on seq but not on the lanes facing it.
     - serious
     - Each class is anchored once, on an interface it crosses, and both
       masters derive from it. Replay stops on a class moved into a shadow or
       away from its partner.
     - unit tests of a reshape, a moved instance and a moved shadow
   * - R4
     - The fan-in slot entries on the die-facing W edges of L0 and L7 float,
       and chip ports for them change the input count of the equivalence
       check.
     - serious
     - Tie cells in a narrow top-level strip along those die edges, listed in
       the report, and taken as constants by the equivalence check.
     - unit test of tie-offs; structure check of the assembled chip; flat
       equivalence
   * - R5
     - Equivalence was judged before hardening, so port buffering, repair and
       hold fixing were never proved.
     - serious
     - The flattened chip of final netlists is judged against the original
       netlist.
     - flat equivalence at full size, seen to fail on a swapped slot
       connection
   * - R6
     - Stock port buffering adds one or two buffers to every slot, which
       takes a lane to 43 to 55 um2 of feedthrough cells against 39 um2 for
       3%.
     - serious
     - The master flow keeps the tool's feedthrough cells and nets as written
       (dont_touch). Hops are costed by the cells hardening leaves, and the
       area figure counts every cell on a feedthrough path.
     - feedthrough area per master from the final netlists
   * - R7
     - A marker between two of a lane's own pin stubs is counted eight times
       as a boundary fault.
     - serious
     - Only markers that involve shapes of two partitions, or of a partition
       and the top, are counted.
     - boundary DRC run, with a planted misaligned pin
   * - R8
     - Two SRAMs with 10 um halos shadow 124 of 130 um on both lane edges,
       which leaves about 6 um for about 330 pins.
     - serious
     - Small halos, lane SRAMs against a die-facing end and clear of the
       seq-facing stretch, and legality as the union of shadows on every edge
       a class touches. The test chip specification tabulates supply and
       demand per edge.
     - edge budget table; full-size plan with no pin in a shadow
   * - R9
     - OR_SEED reaches only detailed routing, so two baseline runs agree up
       to global route and understate rerun noise.
     - serious
     - The noise band is the spread of at least three baseline hardenings
       perturbed before placement.
     - baseline run record
   * - R10
     - A lane-to-neighbor path leaves L0 on the master's E edge but L4 on its
       W edge, so one pin set cannot serve both.
     - serious
     - The neighbor path is defined in the master's frame (out of W, into E),
       and the tool stops naming the port when a repeated master's port meets
       its peer across different master edges.
     - unit test of the peer error on a mirrored row
   * - R11
     - Each partition synchronizes ``rst_n`` itself, so a release near a
       clock edge frees seq one cycle before L0 and L0 drops the first
       broadcast.
     - serious
     - ``rst_n`` is synchronized once in seq, and its release travels as a
       registered signal with one stage in every partition.
     - testbench access in the first cycle after reset, at eight release
       phases, with every partition's reset register compared each cycle
       with ``reset_o`` a cycle before and the first issue required in
       cycle ``R+4``; planted fault M007 (one more reset stage in the lane)
       is caught
   * - R12
     - ``mrst_n`` alone while seq issues every cycle. The FIFO overflows, and
       after release the read side sees a live write pointer.
     - serious
     - A ready bit from lsu to seq, low while either reset is asserted, and
       each FIFO reset whole on either reset, each reset synchronized into the
       other domain.
     - testbench runs with each reset alone in mid-traffic
   * - R13
     - On the second arrangement a clock tap's exits lie far apart once
       pins are placed, so a length checked at routing misses a pass that
       is 80 um longer.
     - serious
     - Stages are counted after pin positions, a pass longer than
       ``stage_length`` gets stage buffers placed by the plan, and clock
       arrivals are costed again from the real exits and stages. The report
       lists every clock hop with its length and stages.
     - unit tests clock-mirror-1 and -2, clock-report-1; the second
       arrangement's plan (``runs/second_kft2.rst``)
   * - R14
     - The lane clock tap measured with boundary parasitics takes about twice
       the modelled cost, so hold is not asked for where data and clock part
       ways, as ``lsu``'s load data into the lanes of the second arrangement.
     - serious
     - Clock hops have their own settings, calibrated on the assembled first
       arrangement (a lane tap 101.4 ps slow and 37.8 ps fast).
     - ``runs/clock_calibration.rst``; the first arrangement planned with
       them passes the crossing judge with 30.4 ps of fast hold to spare
       (``runs/first_kft8.rst``). Case A was not judged, since its ``lsu``
       did not close.
   * - R15
     - A drop that grows a master moves pins by definition.
     - serious
     - The drop keeps the floorplans. The lane and ``lsu`` grow past the
       sizing rule, so drop-sized floorplans are committed, and the
       release-1 netlist on them is the pin reference.
     - the drop's plans on the drop-sized floorplans: 0 of 1,532 and 0 of
       1,154 pins moved against the references, at plan level only
   * - R16
     - Forbidding long passes sends ``lsu``'s ``done`` feeds along the rows,
       where slot inputs face the die.
     - serious
     - Long passes are split into stages whose buffers the plan places, fixed,
       and writes with their places; the flow keeps them there.
     - unit tests stages-2 to -17; the second arrangement's ``lsu`` and
       ``seq`` floorplanned with all 82 stage buffers where the plan put them
   * - R17
     - The second arrangement's lane had more deck markers than two baseline
       runs, and signoff's lane port window rejected its tap exits.
     - serious
     - Markers are sorted by rule and distance from the pins against three
       baseline runs; signoff's port windows follow each arrangement's
       budgets.
     - ``runs/second_kft2.rst``: the excess is away from the pins and its
       cause was not found; the lane is 2 markers above the band (open)
   * - D1
     - Sized for the drop, the floorplans leave the release-1 netlist near
       54%, so judging release-1 cases on them would ease the pressure that
       the requirements set.
     - serious
     - The judged release-1 cases keep their own floorplans; on the
       drop-sized ones the release-1 netlist is only the pin reference.
     - ``doc/test_chip.rst`` (Sizes), the table of floorplans by case
   * - D2
     - The drop's arrangement files pointed at the release-1 floorplans, on
       which the lane and ``lsu`` reach 72 to 75%.
     - minor
     - ``first-drop2.tcl`` and ``second-drop2.tcl`` are generated from the
       drop's netlists and used by the drop's arrangements.
     - both drop arrangements floorplanned and planned on them
   * - D3
     - The specification said that only ``seq`` touches the first lanes of
       the second arrangement's chains, but ``u_lane6`` and ``u_lane7`` also
       meet ``lsu``.
     - minor
     - The reason is the E edge, which faces only ``seq`` there; the text
       says so and where the neighbour pins then lie.
     - ``doc/test_chip.rst``
   * - S1
     - lsu is made 8.64 um taller and seq as much shorter, so the seq/lane
       split rises. A replay of one master from its own change list cannot see
       the partner's floorplan, so seq's pins rise and the lanes' stay.
     - serious
     - ``replay`` takes the configuration, resolves every class against every
       current floorplan and the top DEF, checks both sides, and only then
       writes any master's pins.
     - the tiny chip's reshape replay and audit; unit tests of reshapes
   * - S2
     - Routes were chosen before checking that one master pin serves every
       site. A broadcast through lsu to eight lanes ties a direct star with a
       chain, and a chain enters one lane port from N at one site and from E
       at another.
     - serious
     - Routes are chosen for all instances of a master together, keeping only
       sets in which every master port has one common edge and stretch. Size,
       spare capacity and name break ties among those.
     - full-size plan of the first arrangement (``clk`` reaches L3 and L4
       from seq); planner checks of the second arrangement
   * - S3
     - A load is outstanding on the memory port when ``rst_n`` alone is
       pulsed. After release the memory returns the old data, which is taken
       as the answer to the next load.
     - serious
     - The ``mclk`` side counts outstanding requests through ``rst_n``,
       drops their responses, and holds ready low until the count is zero.
     - testbench case ``rst_n_with_load_outstanding``
   * - S4
     - With seq issuing every cycle, ``mrst_n`` alone is asserted. The
       registered ready bit falls too late, and two or three operations reach
       a FIFO that is in reset and are lost.
     - serious
     - lsu keeps accepted operations in a ``clk``-side queue that ``mrst_n``
       does not clear, with four entries kept free for ready's round trip,
       and reissues unfinished operations once the memory side is back.
     - testbench case ``mrst_n_while_issuing_every_cycle``
   * - S5
     - Boundary budgets had only maximum delays. A lane-to-lane path whose
       capture clock arrives one clock hop later fails hold at the top while
       each master signs off clean.
     - serious
     - Separate minimum and maximum budgets per port and per feedthrough,
       each from its own worst site and corner, with the clock hops of every
       site included.
     - unit tests of budgets; flat hold at both corners on the assembled chip
   * - S6
     - The IR-drop limit was not shared between the masters and the top, so
       a lane at 4% under a top grid at 2% looks clean at each level but
       loses 6%.
     - moderate
     - The specification gives the masters and the top fixed shares that add
       up to the limit (see the test chip specification, Power).
     - ``make -C flow ir-drop`` and ``top-grid`` on kft-6: every master
       within 2% and the top within 3%, at most 3.03% summed at the worst
       instance; a master with most straps removed and a top grid with one
       bump a net each fail (``runs/ir_drop.rst``)
   * - N1
     - The first full-size lane, judged by signoff against the tool's own
       SDC, missed 210 feedthrough limits by about 150 ps. The input delay of
       a slot counted from the mean clock arrival (149 ps) while its 60 ps
       limit did not, and the real buffer and wire took 42 ps. The SDC also
       had no derate, driving cell or load.
     - serious
     - Hop limits are written with ``-ignore_clock_latency``, and every
       master SDC copies the block environment (derates, SRAM derate,
       driving cells, loads) named by the ``block_environment`` setting.
     - unit tests of the SDC form; signoff timing of the next hardening
   * - N2
     - The second full-size lane (kft-2), judged by signoff against the
       corrected SDC, still misses 260 feedthrough limits by up to 243 ps.
       OpenSTA's ``-ignore_clock_latency`` drops the clock latency but not the
       arrival of the reference pin that ``at_mean_arrival`` gives the slot's
       zero input delay, so the 42 ps buffer is charged the 228 ps insertion
       delay too. seq's clock taps, which cross 52 um, miss their fixed 60 ps
       hop limit by 78 ps, and its copied reset exceptions carried no reason.
     - serious
     - The zero delays that only mark a slot, clock tap, tie or
       exception-bound port as constrained stay on the clock itself, last in
       the SDC. Every hop is costed from its pin-to-pin length, a master's
       limit holds the stage before its input as well, and a tap gets
       ``tap_delay`` for the logic its input also drives. Own-input tap
       limits allow for the clock uncertainty that the timer takes off an
       output delay. Copied chip exceptions carry a reason comment.
     - unit tests of budgets and the SDC form; signoff timing of the kft-2
       layout against the new SDC and of the next hardening
   * - N3
     - Chip-port delays counted from the master's mean clock arrival. On the
       flat kft-3 chip at the fast corner all 78 ``host_*`` and ``mem_*``
       input endpoints fail hold (``host_req`` into ``seq`` by 61.5 ps),
       because ``seq``'s hold repair saw the data start at its own 98 ps
       clock arrival while the chip launches it at the edge at the die. The
       crossing judge did not count paths of one partition and a chip port.
     - serious
     - Chip-port delays stay on the clock itself, and the crossing judge
       counts every path that starts or ends at a chip port and passes
       through a partition.
     - the crossing judge on kft-3 (fails) and kft-4 (``seq`` and ``lsu``
       hardened again)
   * - N4
     - Second arrangement: the lanes' ``issue_i`` must hold 212.1 ps, taken
       from the slow-corner clock offset, while the fast-corner offset is
       18.7 ps. Checked at the fast corner, that needs about 609 ps of slow
       delay behind a port whose maximum leaves 453 ps, with no warning.
     - serious
     - Hold minimums come from the fast corner alone, with the capture
       clock at ``h+ / corner_ratio`` a clock hop (the flat chip's clock
       took 25 ps a lane there, where ``h-`` gave 8.6 ps) and the data at
       its ``h-`` lower bound. Setup maximums come from the slow corner
       alone. A port whose minimum times ``corner_ratio`` exceeds its
       maximum is listed under budget warnings. Open: clock trees are
       still ranked by link count, not by estimated arrival, which leaves
       the second arrangement's ``lsu`` with clock taps it cannot meet.
     - unit tests of budgets and warnings; the crossing judge on kft-6 (0
       setup and 0 hold failures)
   * - N5
     - When no combination of shortest routes exists, the first unit in name
       order keeps its top route and all others are lengthened. Renaming the
       ``done_l*`` buses of the second arrangement leaves 4 nets unplanned
       and adds two lane slots in all eight copies, where the original names
       plan all 835 nets without them.
     - serious
     - Longer trees (one and two links more) are offered to every unit of
       the group that is not kept, and the cheapest combination is chosen:
       kept bits left over, then bits left over, then bits times added
       links, then bits times feed hops in masters placed more than once.
       Groups and units are ordered by their terminals, not their names.
     - unit tests of the four-lane case and of reversed names (routes-19 to
       routes-21); the second arrangement with ``done_l*`` renamed in
       reverse order plans all 835 nets with the original routes
   * - N6
     - A netlist drop that only renames a net: the renamed net is no longer
       kept and now sorts first, so three unchanged ``done`` nets go from 3
       hops to 4 and the lane's ``done_o`` pin moves from N to W.
     - serious
     - Kept units are never lengthened and are chosen first in their group.
       A net is found in the earlier plan by its driver and sinks, not its
       name, so a renamed net keeps its route, slots, own-slot names and
       pins.
     - unit tests of drops (drop-7 to drop-13); the full-size netlist drop
       of the first arrangement, which renames the reset release net
   * - N7
     - A tap's limit allows ``tap_delay`` (60 ps) that the budget of the path
       through it does not count. A lane chain using it would miss setup by
       up to 141 ps on the second arrangement and 179 ps on the first, with
       no warning. kft-3's taps used about 3 ps of it.
     - moderate
     - A data path through a tap counts ``tap_delay`` at each corner. Clock
       sums leave it out, because the flat chip's clock taps took 52 ps over
       26 um against 49.5 ps for ``h+`` alone. Clock hops get a fast-corner
       cost of their own (N4).
     - unit tests of budgets; the crossing judge on kft-6
   * - N8
     - Clock arrivals cost a hop at its longest exit, so every branch gets
       the same offset. seq's exits of 42, 59 and 61 um all give 76.0 ps,
       and load data from ``lsu`` to L0 to L3 starts 12.8 ps later than the
       budget assumes.
     - moderate
     - Hops are costed exit by exit, for data, clock and chip-port paths.
       Each hop in ``plan.json`` records where each output leads (``to``).
     - unit tests of exit costs; the crossing judge on kft-6
   * - N9
     - A chip port several hops from the die can leave a master a negative
       budget (an output delay of 1105 ps on a 1000 ps period) with no
       budget warning.
     - moderate
     - A chip port whose maximum delay on a master exceeds its clock's
       period is listed under budget warnings with the master and port.
     - unit tests of the warning on the failing case (sdc-16 to sdc-18)
   * - N10
     - The clock arrivals that the budgets assume are not bounded by any
       master's limits. A lane clock tap is costed 49.4 ps slow, but its
       limit of 139.4 ps timed alone lets it take up to about 109 ps in the
       chip. Three such taps before lane 7 would cost ``st_data_l7`` about
       180 ps against the 110 ps margin, and ``ld_data_l7`` about 90 ps of
       hold at the fast corner.
     - serious
     - Open. A clock tap timed alone carries the stage before it into its
       own clock tree's load, which the chip does not see (108 to 138 ps
       alone against 52 ps a lane in the flat chip), so no limit on the
       master bounds the hop as the chip sees it. The crossing judge times
       every crossing path of the assembled chip and fails what this lets
       through.
     - the crossing judge on each hardening (kft-6: 0 of 1,173 setup and 0
       of 1,170 hold failures)
   * - N11
     - The hold warning compared each path's minimum with that path's own
       maximum, while a port takes the tightest of each over all its sites.
       Lanes on both sides of a column clocked from its east end give
       ``x_i`` ``{max 113 min 64.8}`` from two different sites with no
       warning.
     - moderate
     - The warning is checked on each master port's final budget and names
       the net and site that set the minimum and the maximum.
     - unit test of the failing case
   * - N12
     - A chip exception moved to a port that also carries a moved input
       delay was cut by the hops alone, but the timer counts that input
       delay into the path. ``lsu``'s ``mrst_n`` has an input delay of
       -74.3 ps, so ``set_max_delay 1100 -ignore_clock_latency`` allowed
       1174.3 ps inside ``lsu``. A moved ``set_min_delay`` took the largest
       hop sum, the loose choice.
     - moderate
     - Exception values follow the port's own delays: ``V - a`` from and
       ``V + a`` to a port with moved delays under
       ``-ignore_clock_latency``, ``V`` without it, and ``V - D`` (with the
       clock offset when latency counts) for a port that only exceptions
       bind, the tightest over sites and clocks.
     - unit tests of each case (sdc)
   * - N13
     - The worked example gave the lanes' ``issue`` input a 45 ps minimum,
       taken from L3 alone, while L0's path through three taps needs
       88.5 ps and sets the port.
     - minor
     - The example has the L0 row and gives ``issue_i`` ``{max 405 min 88.5}``.
     - the worked-example unit tests
   * - N14
     - The spread factor only just fits each group, and greedy placement of
       several groups leaves gaps that a class falling back to
       ``pin_pitch`` may not use beside spread neighbours. Two 9.6 um
       partitions with buses of 31, 14 and 24 bits (P/B = 2.008) stop with
       ``tracks`` at ``pin_spread`` 3 and 2, though 69 of about 138 packed
       places suffice; 7 of 40 random splits of 69 bits stop.
     - serious
     - A placement that runs out of tracks is done again with
       ``pin_spread`` one less, down to 1, which is the packed rule, and
       the plan records the spread used.
     - unit tests of the failing case and of the recorded spread
   * - N15
     - The text said a class takes the first layer with room and falls back
       to ``pin_pitch``, while the code tries the group's spacing on every
       layer first, so 7 bits of a 14-bit bus went to M6 at spread 3 and
       stay on M4 at spread 1.
     - minor
     - The text now says spacings are tried before layers.
     - the ``Positions`` section
   * - N16
     - A net that joins two ports of one lane is left unplanned, yet its
       sink port still gets a pin, and the die-facing copy of that pin is
       tied low at the top. The tie replaces the real driver with no
       message, and the audit, which read only the tool's own ``top.v``,
       passed it.
     - serious
     - An unplanned net keeps its original connection in ``top.v`` and
       gets no pin or tie. A port unplanned at every site is listed under
       ``PORTS WITHOUT PINS``, and a pin that serves planned nets elsewhere
       is never tied where its own net is unplanned. ``audit`` reads the
       configuration's top netlist and fails on a tie that replaces a
       driver, on a lost sink and on an extra one.
     - unit tests (ties-7 to ties-9, status-10 to status-14); audit plants
       on the tiny chip in CI
   * - N17
     - A master's unplanned ports were put on its longest edge. Where that
       edge faces only a void at every site, the plan stopped with
       ``tracks`` instead of leaving the unit unplanned.
     - moderate
     - Ports without a planned net get no pin from the tool (N16), so they
       take no tracks.
     - routes-15, a listed miss before
   * - N18
     - Design review S1's reshape at full size (``lsu`` 8.64 um taller,
       ``seq`` as much shorter): the replay exits 0 and the audit passes,
       but 50 pairs of pins of one master share a track and 196 pin pairs
       of different nets touch across abutments. Each class took its own
       nearest reference, so half of the lane's ``issue`` group hung from
       the low end of the ``seq`` interface and half from the die top, and
       the rising split moved one half onto the other.
     - serious
     - Classes between the same two limits on an edge (shadow ends,
       corners, partner ends) take one common reference, a shadow end first,
       then a corner, then a partner's end, which moves with every reshape
       of that partner. Replay and ``apply_changes`` also check, before
       writing, that no two pins of one master lie nearer than
       ``pin_pitch`` on one layer and edge and that pins touching across
       an abutment carry one net, and stop with advice to plan again with
       ``-previous``.
     - unit tests (resolve-clocked-9 to -13, resolve-die-1,
       resolve-checker-4); ``make replay-first``: the S1 reshape replays
       with 0 of 1,566 pins off their anchors (``runs/first_replay.rst``)
   * - N19
     - The hardened masters' feedthrough buffers and ties have no VDD or
       VSS connection in the final database (294 cells in kft-6's lane),
       because ``global_connect`` skips cells marked do-not-touch
       (ODB-0383). The rails join them in the layout, but the database and
       any netlist written from it do not.
     - moderate
     - A hook after the power grid lifts the mark for the connection alone
       and stops the flow if any supply pin of a kept cell is still open.
     - ``flow/scripts/kept_supply.tcl`` on kft-6's lane floorplan joins all
       294 cells; kft-6 and the netlist drop's hardening predate it
   * - N20
     - A drop widens a kept bus. The new bit forms a unit of its own,
       because a kept route is part of the unit's key, and may take
       another route, so ``x_o[4]`` lands on N while ``x_o[0..3]`` stay on
       E.
     - serious
     - A new bit whose bus and terminals match a kept unit joins it and
       takes its route.
     - drop-15, a listed miss until the fix
   * - N21
     - Only a chip port's host changes. Its net keeps its earlier route,
       because every interface of that route still exists, and the plan
       stops with a Tcl error (``key "edge" not known``).
     - serious
     - A kept route must also keep its chip-port entry; a net whose host or
       die entry changed is planned as new.
     - drop-20, a listed miss until the fix
   * - N22
     - The crossing judge read each partition's SPEF under its instance, and
       OpenSTA then finds no parasitics for a net that crosses a boundary,
       so every such net carried pin loads only. A lane clock tap drove
       5 fF where it drives 14 fF, and kft-6's fast crossing hold read
       38.6 ps where it is 20.7 ps. The hop costs were calibrated on the
       same timing, so a lane clock hop costs about 100 ps late and 82 ps
       early at the slow corner against the 49.5 ps of ``hop_delay``.
     - serious
     - The judge joins every boundary net from both partitions' SPEFs at the
       abutted pins, and stops when a port net is missing. The hop costs
       are not calibrated again yet.
     - the crossing judge on kft-6 (passes at both corners); a missing
       port net planted on the reduced chip stops it
   * - N23
     - To avoid RSZ-3006, the flow held every port net that feeds a kept
       tap and other logic as written, which also barred hold repair on the
       master's own path from that port. The netlist drop's lane was
       hardened so: its 48 ``issue_i`` nets reached ``issue_q`` with no
       delay, and the chip failed hold on 392 of 1,178 crossing endpoints
       (-113.8 ps fast, ``u_seq/issue_o[16]`` to ``u_lane0``).
     - serious
     - The hook moves the other loads behind a buffer of their own and holds
       only the port net, which then feeds the kept cells and that buffer.
     - the drop's lane hardened again from placement: 0 hold failures at
       both corners (``runs/first_drop.rst``)
   * - N24
     - The floorplan's top DEF set the chip-port pins in a row along the die
       edge before any plan, so on kft-6 six ``mem_wdata`` ports lay on
       ``lsu`` pins of other nets (``mem_wdata[12]`` at x = 130.332 um,
       ``u_lsu/mem_wdata_o[12]`` at 160.332 um). The judges do not read
       chip-port pins; signoff's routing check on the top found six shorts.
     - serious
     - The top step draws each chip port as a copy of its host pin at the
       die edge, and stops when a port reaches no partition pin or its host
       pin does not face the die.
     - signoff routing and placement on kft-6's top pass; a ``top.v`` with
       two ``u_lsu`` connections swapped stops with FLW-0976
   * - N25
     - A die-edge tie reaches an M6 pin by a hop whose M6 wire lay over the
       whole pin. The drop's lane routed a V5 of its own under the inner
       end of two such pins, and the hop's wire touched that V5's marker,
       so the boundary judge counted 4 markers between the top and
       ``u_lane0`` and ``u_lane7``, where kft-6, with the same pins, had
       none.
     - serious
     - The hop's wire stops at the outline and meets the pin end to end,
       so nothing the partition draws under its pin touches a top shape.
     - boundary DRC on the drop's and kft-6's tops (0 markers); a hop cut
       back by 4 nm fails the connectivity judge
   * - N26
     - After a drop, a kept bus widened by joined bits could win its kept
       route in its group and push out a kept unit of another bus that
       needs the same port bit on another edge. Only a widened unit that
       was itself left over was chosen again, so the other kept net lost
       its route and its pins.
     - serious
     - Once a group's choice leaves any kept unit over, every widened unit
       of the group gives up its joined bits as new units and the group is
       chosen again.
     - unit tests drop-21 and drop-22; the plans of the first arrangement
       and of its drop are byte for byte unchanged
   * - N27
     - The second arrangement's ``lsu`` has its four SRAMs in a row along
       its 34 um strip. Where a branch point of its clock tree fell on an
       SRAM, the tree builder's obstruction handling moved the branch
       buffer up to 90 um away, so every trunk buffer of the west half
       stood east of x = 100 um, the west registers got the clock 120 ps
       late, and hold repair stopped at its buffer limit.
     - serious
     - The second arrangement builds ``lsu``'s tree with
       ``-no_obstruction_aware`` (``flow/second.mk``), and the detailed
       placer takes the buffers out of the SRAMs. Its three baseline runs
       were hardened again with the same setting.
     - ``runs/second_kft3.rst``: the same placement gave 3,056 hold buffers
       and +5.8 ps after repair, against 3,276 and -91.4 ps
   * - N28
     - The lane's deck excess on the second arrangement follows the hold
       buffers that its boundary budgets ask for (1,220 in kft-2 against
       392 to 416 in the baseline runs, from minimum input delays of
       -172.1 ps on ``issue_i`` and -157.8 ps on ``ld_data_i``), whose
       short M4 pads crowd into M4.S.5 pairs. A clock tap costs about
       38 ps at the fast corner against some 12 ps for a data feed, so
       data down a chain of lanes outruns the clock by the difference at
       every hop. ``lsu``'s M4.S.5 markers on the first arrangement crowd
       in the same way beside the ``st_data_i`` hold chains at its W and E
       edges. The baseline runs leave those crossings without a hold
       budget and fail hold at the chip instead.
     - serious
     - Open. Delay cells in the hold repair of ``lsu`` and ``seq`` (N34)
       bring case A's ``seq`` and case B's ``lsu`` inside their bands, and
       case B's ``seq`` to 27 markers above its band. A BUFx6f at
       every clock tap would cut a lane hop to 21.9 ps at the fast corner,
       timed flat on kft-8 (``runs/clock_calibration.rst``). The
       ``clock_buffer`` setting now gives clock passes a cell of their own,
       but the test chip keeps BUFx2 until the clock hop costs are measured
       for another cell.
     - marker pairs sorted by the nets and shapes that cause them
       (``runs/second_kft3.rst``)
   * - N29
     - The baseline's feedthrough script stopped on the release-2 drop,
       whose neighbour chains end in outputs that no partition reads.
     - minor
     - An output without a sink is left alone.
     - the drop's three baseline runs (``runs/case_b.rst``)
   * - N30
     - A master that leaves the chip between two plans had its earlier pins
       left out of the report's ``PREVIOUS PLAN`` section.
     - minor
     - Every master of either plan is compared.
     - unit test previous-14
   * - N31
     - On the second arrangement four of ``lsu``'s feed slots carry bits
       with gaps (``done_i_ft0_in[0, 1, 4, 5, 8, 9, 12, 13]``). The master's
       netlist declares such a slot bit by bit, as escaped scalars, but
       ``top.v`` connected it as one vector of a port that does not exist,
       so Yosys refused the top, and OpenSTA left those feeds unconnected.
       The tool's own reader and the audit accepted it.
     - serious
     - ``top.v`` connects a slot with gaps bit by bit by its escaped names.
       The tool's reader refuses a connection to a port that the master
       does not declare, so the plan and the audit stop on the old form.
     - unit tests sparse-1 to sparse-12 and ``port_names.test``; case A's
       connectivity judge
   * - N32
     - On the drop-sized first arrangement (die 264.384 um wide) the top
       grid's centred M9 pairs put a VDD strap over the W tie strip and a
       VSS strap over the E one, which left every landing of that net out
       and the strips' rails open (PSM-0069).
     - serious
     - The outermost pair is dropped where it would cover a strip.
     - case B's top grid, 120 of 120 landings (``runs/case_b.rst``)
   * - N33
     - A plan that ties nothing at the die (the second arrangement) stopped
       the tie-strip step, which the top grid and the judges need.
     - minor
     - Such a top keeps only its chip ports on their host pins.
     - case A's top (``runs/second_kft3.rst``)

   * - N34
     - Hold repair could chain only BUFx2 cells, because the platform bars
       every ``*xp*`` cell and with them the delay cells HB1xp67 to
       HB4xp67. Case A's ``seq`` took 815 of them after the tree, most on
       its host inputs, whose chip SDC minimum delay counts from the die's
       clock pin.
     - serious
     - Delay cells first in ``lsu`` and ``seq``, stopped 30 ps short of a
       setup miss, then BUFx2, with a 20% slew margin for the repair after
       global routing. The first try without the margins left transition
       violations on ``lsu``'s SRAM write data. With them no master has
       one, case B's baseline ``lsu`` finishes its tree step, and case A's
       ``seq`` falls inside its deck band. Open: case B's ``seq`` stays 27
       markers above its band and misses setup by 19.0 ps on 4 host
       inputs.
     - case A and case B routed again with their baselines
       (``runs/hold_delay_cells_baselines.rst``); the first try in
       ``runs/hold_delay_cells.rst``
   * - N35
     - The data hop costs were never measured. Flat on kft-8 and kft-3,
       every data hop takes longer at the fast corner than its ``h-`` (7.7
       to 44 ps more), three-stage feeds take up to 52 ps more than ``h+``
       at the slow corner, and a staged clock tap costs each middle stage
       as a tap that drives a clock root (44 ps too much to ``u_lane0`` at
       the fast corner).
     - serious
     - Open. ``hop_delay min`` 13 covers every measured hop, and the new
       setting ``clock_stage_delay`` at ``{max 57 min 17}`` covers
       ``lsu``'s staged taps; planned with both, case A's lane asks 9,512
       ps of hold over its 80 inputs against 13,311. Neither is a default
       until a hardening shows it.
     - ``runs/hop_measurements.rst``
   * - N36
     - A sink input's budget leaves no room for the hold that every input
       needs beyond the master's mean clock arrival. The lane's
       ``issue_i`` (maximum 547 ps, hold ask 157.2 ps) keeps 52 ps of setup
       slack at the slow corner behind 15 hold buffers and misses hold by
       26.0 ps; case A's ``seq`` ``done_i`` (maximum 962 ps, no ask) keeps
       23 ps and misses hold by 15.0 ps. The plan's corner-ratio warning
       looks only at the ask, while the capture flops' skew from the mean,
       the hold uncertainty and the hold time ask some 30 to 40 ps more at
       the fast corner, and signoff times the reference pin early and the
       flop late with the 5% derate and no reconvergence credit.
     - serious
     - Built as the setting ``hold_reserve`` (not a default): half of the
       slow cost of the sink's repair moves from the driver's half as far
       as the driver keeps ``output_reserve``, and the warning counts the
       reserve. With 40 and ``corner_ratio`` 2.5 the lane passes signoff on
       case A and misses by 1.1 ps on one endpoint on the first
       arrangement; ``seq``'s ``done_i`` on case A is unchanged, since its
       driver's half is within ``output_reserve``. The sink's minimum is
       also clamped at 0 where the data arrives
       later than its clock (``max(0, a-(C) - a-(L) - D-)``), so a sink
       whose clock leads the driver's gets no credit for it; a credit needs
       the masters' insertion delays in the arrivals, which the model
       leaves out. Neither is built.
     - ``tests/unit/hold_reserve.test``; kft-hr on both arrangements
       (``runs/hold_reserve.rst``)
   * - N37
     - The check of the ``buffer`` and ``clock_buffer`` cells asked only
       for the pins ``A`` and ``Y``, so ``option buffer INVx1_ASAP7_75t_R``
       was taken and every feedthrough would have inverted its net.
     - minor
     - The function of ``Y`` is read from the configured Liberty files and
       must be ``A``. A configuration without Liberty is not checked.
     - tiny check, bad inputs ``inverter_buffer`` to ``commented_buffer``
   * - N38
     - The Liberty scan behind N37 took the text of ``pin (Y)`` only up to its
       first closing brace, so a ``function`` written after the pin's timing
       and power groups read as none and a valid buffer was refused. The
       scan also ran on to the next cell where the cell had no ``pin (Y)``.
     - minor
     - Groups are matched brace by brace, and only an attribute of the pin
       group itself counts.
     - tiny check, ``late_function`` to ``gzip_inverter``
   * - N39
     - A master port that its netlist declares as an escaped scalar
       (``\done_i[0]``) is ``done_i\[0\]`` in an OpenROAD database. Replay,
       ``kft::apply_changes`` and a plan with a tap on such a port stopped
       with "has no port", and the audit of hardened databases stopped on
       the port's net. The pins DEF named it as a bus bit, which
       ``read_def`` skips.
     - serious
     - Ports are looked up under both spellings, names read from a database
       are turned back into the tool's, and the pins DEF spells such a port
       as DEF does. An added group with a gap in its bits is still named by
       bit in the pins DEF (README known issue 32).
     - tiny check, ``escaped:`` checks
   * - N40
     - The floorplan reader took the first track pattern of each layer, so
       a pin layer with a second pattern of another pitch or start would
       have had pins off its tracks without a word.
     - minor
     - A pin layer with two different patterns in its preferred direction
       stops the reader. Other layers keep their first, since ASAP7's M2
       has seven.
     - tiny check, ``track_start`` to ``track_interleaved``
   * - N41
     - The audit counted only nets that reach two partitions, so a net
       from an output of a partition back to its own input, or from a chip
       input to a chip output, passed although no abutment can carry it.
     - minor
     - Such a net is counted and listed as needing top-level wire.
     - tiny check, variant ``loops``
   * - N42
     - The platform's grid cuts the core grid 2 um around each macro, but
       the placer puts cells 1 um from it, so those rows had no via to M5.
       Case A's ``lsu`` dropped 14.0 mV (2.22%) above its SRAMs against a
       2% share, and its baseline-1 2.93%.
     - serious
     - ``flow/scripts/pdn.tcl`` cuts the core grid at the floorplan's macro
       halo. Case A's ``lsu`` then drops 0.49%. The release run at f28a775
       has the platform's cut.
     - ``runs/pdn_macro_halo.rst``
   * - N43
     - ``judge-all`` ignored a judge that stopped and its summary read
       whatever report was in the folder, so an earlier run's PASS stood
       for a judge that did not run. The figure checks passed a signoff log
       that ended in ``SIGNOFF ERROR`` or a kill, and the flow's signoff
       loop returned the status of ``tail``.
     - serious
     - Every judge removes its report first, ``judge-all`` stamps its start
       and the summary reads NOT RUN for a report that is missing or older.
       The figure checks take only PASS, OPEN and PARTIAL, expect a log for
       each hardened master and top, and fail any report older than the
       run. The signoff loop keeps signoff's status.
     - ``tests/verdicts/run.sh``, ``runs/judged_again.rst``
