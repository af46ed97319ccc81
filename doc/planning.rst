Planning
========

The planner turns the model into a plan. It decides which partitions every
inter-partition net passes, which feedthrough of each master carries it, where
every pin sits on the master edges, which inputs are tied, and what each
master may spend of a crossing path. It is plain Tcl (``src/kft/plan``) and
needs no database, so ``kft::plan`` runs in ``tclsh``. The model, the plan
dictionary, the names and the error kinds are those of ``kahoolawe_ft.rst``.
This document gives the rules behind them, in the order the planner applies
them, and every number that a test needs.

All lengths are integer database units. A position is a coordinate along a
master edge in the master's frame (y on W and E, x on S and N). At one site
the chip coordinate of position ``p`` on master edge ``E`` is ``A + σ·p``,
where ``A`` is the instance's lower edge coordinate and ``σ`` is +1, or the
upper one and ``σ`` is -1 when the orientation flips that axis (FS and S for
W and E edges, FN and S for S and N edges).

Interfaces
----------

Each instance edge is mapped to its chip side through the orientation and
cut into stretches:

.. list-table::
   :header-rows: 1

   * - stretch
     - where
   * - abutment
     - another instance's opposite side lies on the same line and overlaps it
   * - die-facing
     - no instance lies between the edge and the die boundary
   * - void
     - another instance lies beyond it without touching

An abutment or a die-facing stretch is an interface, named
``INST.EDGE-INST.EDGE`` (west or south instance first) or ``INST.EDGE-die``,
with ``.1``, ``.2`` and so on for further die-facing stretches of one edge.
The names use only instance and edge names, so a reshaped or moved
partition keeps them. A die-facing stretch may stand back from the die
boundary, which leaves the strip for the die-edge tie cells.

The planner stops on bad geometry before it does anything else:

.. list-table::
   :header-rows: 1

   * - kind
     - rule
   * - ``orientation``
     - an orientation other than N, FN, FS and S
   * - ``overlap``
     - two placed boxes share area, or a box leaves the die
   * - ``grid``
     - on an abutment and a pin layer that both masters have, the track
       steps differ, the chip coordinates of the two track grids differ by
       other than a whole step, or no track of one side meets one of the
       other inside the abutment
   * - ``gap``
     - the terminals of a net do not lie in one connected set of abutting
       partitions, or a chip port's host has no die-facing stretch
   * - ``port``
     - a net names a missing instance or port, a port of the wrong
       direction, a port on two nets, or a master port has no net at some
       site

A layer counts on an edge when it is in ``pin_layers`` for that edge and the
master has tracks for it in the right direction (horizontal on W and E).

A shadow is the projection of an obstacle, grown by its halo, onto a master
edge whose distance to the grown box is below ``shadow_depth``. A position
is legal on an edge when it is a track of the layer, lies outside every
shadow of that edge, and is at least ``edge_margin`` from both ends of the
stretch it lies in.

Routes
------

The partitions and their abutments form a graph. Net bits with the same bus
name and the same terminals (driver and sinks, and the chip port itself for
a net that has one) form a unit and are routed together, so each bit of a
chip-port bus is a unit of its own. A unit with one sink takes a shortest path. A unit
with more sinks takes a smallest tree: Steiner partitions are added in
growing number until the terminals are connected, so the result is exact.
Beyond 16 partitions that are not terminals, only those on a shortest path
between two terminals are tried. A chip port enters or leaves at a
die-facing stretch of its host, which is the ``host`` of the model or the
only partition the net reaches. Every die-facing stretch of the host is a
separate choice.

Up to 256 candidate routes are kept per unit. The tree built from shortest
paths out of the root is listed first whenever it is a smallest one, because
it is the star that a broadcast over one large partition needs.

A clock that reaches a site late costs every crossing path there, so a
clock net (a model clock) is ranked by when it arrives, and a net that
reaches every partition (the reset release) by its depth. Their capped list
can miss the shallow trees, so up to 256 more smallest trees are added to
it. They are the spanning trees of the partitions of each smallest tree in
which no partition lies more than ``D`` links from the root, with ``D``
growing from the largest distance of a terminal (at most 20,000 search
steps for each ``D``).

Before pins exist the arrival is estimated from the interfaces. A clock
hop through a partition runs from the middle of the stretch it enters by
(for the host, the middle of the die-facing stretch of its chip port) to
the middle of each stretch it leaves by, and its length ``L`` is the
Manhattan distance between those two points in the chip frame. The hop
costs the slow clock cost of a pair of that length (see Budgets), and the
arrival ``e(S)`` at a site ``S`` is the sum of the hops between the host
and ``S``, the host's own hop included and ``S``'s own excluded. Two sites
exchange data when a net that is not a clock is driven at one and has a
sink at the other.

Candidates are ranked by these keys in turn:

#. for a clock, the latest arrival ``max e(S)`` over its sites, rounded to
   whole ps, least first; for any other net, the number of links, fewest first
#. for a clock, the largest ``|e(S1) - e(S2)|`` over pairs of its sites
   that exchange data, rounded to whole ps, least first; for the reset release,
   the depth of its deepest sink (the links from the root to the
   farthest site), least first
#. for a clock, the tap slots it adds in repeated masters, fewest first:
   the distinct pairs of entry and exit edge of its hops in partitions
   whose master is placed more than once
#. the least spare capacity the route leaves on any interface it uses,
   most first
#. the sorted interface names

The number of links is no criterion of a clock. In the second arrangement
the clock host is ``u_seq``, which meets ``u_lsu`` and the E edges of
``u_lane6`` and ``u_lane7``. The tree through ``u_lsu`` passes 167 um to the
far lanes in three stages and reaches them an estimated 461 ps after the
clock enters. A chain along each row passes 43.2 um a lane, but ``u_seq``'s
own hop to a row is two stages, so the chain reaches the far lanes at 557
ps. ``clk`` therefore runs ``u_seq`` > ``u_lsu`` > every lane, and its long
taps get stage buffers.

Spare capacity is the number of legal positions of the interface, counted
over the layers both sides can use at ``pin_pitch``, less the bits already
routed over it. In the second arrangement the depth puts ``reset_q`` on
``u_seq`` > ``u_lsu`` > every lane, two links deep, although the
``u_lsu``/``u_seq`` interface has the least spare capacity. Ranked by spare
capacity it ran along the rows and reached ``u_lsu`` five links from
``u_seq``.

Routes of all copies of a master are chosen together. Units that use the
same master port bus (the port name without its bit index) at any site form
a group. Groups whose units each have a single candidate are committed
first, so that the spare capacity that breaks later ties includes them, and
the other groups follow. Within both sets, groups go in the order of their
connections, and so do the units of a group after those kept from an
earlier plan (see Incremental plans). The connection of a bit is its driver
and its sinks, each written as ``INST/PORT`` (``u_lane0/done_o[0]
u_seq/done_i[0]``). A unit takes the least connection of its bits and a
group the least of its units, in dictionary order. Net names play no part
in the choice of routes.

A group takes the first combination in rank order, with its units in that
order, found by depth-first search (at most 20,000 steps), in which every
master port bit of the group keeps one master edge at every site and the
master-frame stretches of its interfaces at those sites overlap. The stretch
test matters as much as the edge. In the first arrangement both the
``seq``-facing and the ``lsu``-facing stretches lie on the lane's E edge,
and a ``clk`` fed to L3 from ``seq`` and to L4 from ``lsu`` would need the
lane's ``clk`` pin at two heights. The search only accepts routes that feed
both from the same partition.

When no combination of shortest routes exists, each unit in turn takes the
first of its routes that still fits, and every unit left over names the
port that does not fit. If that port's nets join two copies of one master,
the planner stops with ``peer`` (a neighbor path that leaves L0 on master E
and L4 on master W) before any longer route is tried. Otherwise every unit
of the group, except those kept from an earlier plan, is offered the trees
one and two links longer than its smallest ones, in which each partition
that is not a terminal is passed through. Beyond 16 partitions that are not
terminals, only those within the added links of a shortest path between two
terminals are tried. These trees rank after every shortest route, and for
a clock they rank among themselves by the clock's keys. The group
then takes its cheapest combination, in which a unit may also be left over.
Costs are compared by these keys in turn, each the least first:

#. the bits of kept units (see Incremental plans) that are left over
#. the bits left over
#. the added links, summed over the units as the unit's bits times the
   links of its route beyond those of its smallest tree
#. the feed hops in repeated masters, summed over the units as the unit's
   bits times the partitions of its route that hold none of its terminals
   and whose master is placed more than once

The search takes the units in their order and tries the routes of each
cheapest first, then in rank order, with leaving the unit over last. Of
equally cheap combinations the first found is taken. After 20,000 steps the
search keeps the cheapest combination found so far, and a unit left over
there takes the first route, in the same order, that still fits. A unit
left over in the end is left unplanned with the reason ``no route gives
MASTER port PORT one edge at every site``, where the port is the one that
its best ranked route finds taken. It stops the planner with ``peer`` under
the same condition as above.

In the second arrangement ``u_lane6`` and ``u_lane7`` meet ``u_seq`` with
their E edge, while the shortest paths from ``u_lane0`` to ``u_lane3`` all
run through ``u_lsu``, which they meet with their N edge. The lane's
``done_o`` must keep one edge. With ``done_l6`` and ``done_l7`` on their
shortest paths, the other lanes would reach ``u_seq`` along their rows,
``u_lane2`` and ``u_lane3`` one link longer and ``u_lane0`` and ``u_lane1``
two, and all six through feed hops in lanes. The cheapest combination
instead takes ``u_lane6`` > ``u_lsu`` > ``u_seq`` and ``u_lane7`` >
``u_lsu`` > ``u_seq``, for an added-link cost of 4 (two buses of 2 bits, one
link each) and no feed hop in a lane. Renamed in any order, the
``done_l*`` buses get the same routes, slots and pins.

Hops and slots
--------------

Every partition on a route is a hop. Its kind follows from the net:

.. list-table::
   :header-rows: 1

   * - kind
     - in
     - out
   * - driver
     - none
     - the own output port on its edge, and a tap port ``P_thru_E`` for
       every further exit edge
   * - sink
     - the own input port
     - none
   * - tap (a sink with exits)
     - the own input port
     - ``P_thru_E`` on every exit edge
   * - feed (no own port)
     - ``S_in`` of slot ``S``
     - ``S_out``, and ``S_out1``, ``S_out2`` for further exits

A tap carries a net on at the same slot at every site, so a broadcast,
``clk`` and the reset release take one slot per bit whatever the number of
copies. The own port of a driver sits on the edge of the first exit the
first time that port is met (edges in the order W, E, S, N). A second exit
on one edge takes an index after the edge letter (``P_thru_N1``).

A feed slot is named after the chain's own-port end. A chain that ends at a
sink of the feed's master (load data) counts the feed hops of that master
still ahead, and its bus ``P`` is the sink's port. A chain that starts at a
copy of the master (store data, status) counts the hops already passed, and
``P`` is the driver's port. Slot ``K`` is then ``P_ftK`` and its ports carry
the bit index of that own port. For a tree, the chain of a feed is the path
to the nearest sink below it.

The positions that must coincide are collected by a union-find over pin
elements, one element for each master port bit. Each crossing of an
abutment joins the exit pin of the parent and the entry pin of the child
with ``pos(child) = σp·σc·pos(parent) + σc·(Ap - Ac)``. A contradiction is
one of these:

- an element already bound to another position of the same set,
- two elements forced onto one position of one master edge,
- a port asked for on two edges, or
- one element carrying two nets at one site.

A bus is first tried with its usual numbering, then with the other
numbering, and the state of a failed try is undone. If both fail, its bits
are placed one by one, and the feed hop at the contradiction gets a slot of
its own, ``B_ft_INST`` (top bus ``B``, index -1 in ``slots``). Such hops are
listed in the report. A bit that no slot serves is left unplanned with the
reason. When two feed groups of one master would get the same ``P_ftK`` with
different entry or exit edges, the later one is named ``P_ftK_`` followed by
its entry and exit edge letters (``done_i_ft0_NE``).

For the first arrangement this gives, per bit, the lane slots below. The
own port ``ld_data_i`` sits at position ``p0`` on E and slot ``ftK`` enters
at ``pK+1`` and leaves on W at ``pK``, so slot K's exit meets slot K-1's
entry in the next lane. Store data runs the other way with the own port at
``q0`` on E, entry ``qK`` on W and exit ``qK+1`` on E.

.. list-table::
   :header-rows: 1

   * - net
     - L3
     - L2
     - L1
     - L0
   * - ``ld_data_l0``
     - ``ld_data_i_ft2``
     - ``ld_data_i_ft1``
     - ``ld_data_i_ft0``
     - sink
   * - ``ld_data_l1``
     - ``ld_data_i_ft1``
     - ``ld_data_i_ft0``
     - sink
     -
   * - ``st_data_l0``
     - ``st_data_o_ft2``
     - ``st_data_o_ft1``
     - ``st_data_o_ft0``
     - driver

These are three load and three store slots per bit, and L4 to L7 (FN) use
the same ones because mirroring about the vertical axis keeps y.

Classes
-------

A set of the union-find is a class. Its coordinate ``x`` is the position of
its first member in sorted order, and every member sits at
``pos = s·x + c``. A class claims a footprint (master, edge, s, c) for every
member. Then, at every site of every footprint, it also claims the facing
side:

- Where a net crosses, the facing side is the partner pin.
- Elsewhere the class is confined to the one stretch of that site's edge
  that overlaps its range most, and the footprint of the facing master edge
  is added, so its track stays free there too.

This is repeated until no footprint is added. A class can hold several
footprints on one master edge (a lane pin that faces ``lsu`` at four sites
of the second arrangement). The range of ``x`` is cut to every used
interface and every chosen stretch, less ``edge_margin``. An interface
that more classes cross than it has legal positions at ``pin_pitch`` stops
the planner with ``tracks``.

Some contradictions only show once the classes are built: a class whose
range is empty, two inputs or two outputs of a class that face each
other at some site once the tie-offs (below) are added, or a pin of a net
that is unplanned at its site meeting a pin it must not meet (see
Unplanned nets). Each such class
sends one bus back to slot assignment, and the planner repeats from there.
The bus is that of the latest net, in the order of slot assignment, among
the nets that cause the conflict. For an empty range these are the nets
without whose pins and crossings the rest of the class would still share a
range. For facing pins every planned net with a pin in the class counts. The bus
first takes the other numbering. If it already has it, the net's feed hops
in the class get slots of their own (``B_ft_INST``), which the report
lists. When no net of a conflict can move, the planner stops with
``tracks`` and names the class. Every repetition moves a bus on or adds an
own slot, so the loop ends.

An example is a master ``m`` placed twice, once between ``a`` and ``b`` and
once between ``c`` and ``d``, where ``b`` faces only the lower half of the
first copy's E edge and ``d`` only the upper half of the second copy's.
Bit 0 of bus ``x`` runs from ``a`` to ``b`` and bit 1 from ``c`` to ``d``.
Both hops at ``m`` name their slot after the sinks' common port
(``d_i_ft0``) when counting ahead, and after the drivers' common port
(``q_o_ft0``) when counting passed, so either way one pin of ``m`` would
have to sit in both halves. Bit 1 then gets the slot ``x_ft_u_m2`` of its
own at the second copy.

Positions
---------

A class may take a track only where it is legal on every footprint:

- It is a track of the layer on each footprint's master.
- It is outside that edge's shadows.
- It lies inside the class range.

Its layer is the first layer of ``pin_layers`` that every footprint can use
and that still has room. On each master edge and layer, two claimed tracks
of different classes must be at least the wider of their two spacings
apart. Occupancy is held per master, edge, layer and track index, so one pin
set serves every site.

A class's spacing is ``k·pin_pitch`` tracks, where ``k`` is the spread
factor of its group (below). Packed at ``pin_pitch``, a wide bus puts all
its pins, and the hold buffers and repeaters behind them, into one short
stretch. In the first arrangement's ``lsu`` of ``kft-4``, 1,551 of its
2,858 hold buffers and 388 of its 696 M4.S.5 deck markers stood in the top
15 um beside the lanes' 272 pins a side, against 289 and 26 to 42 in the
baseline runs. So a group spreads its pins when its legal range has room:

.. code-block:: text

   P = sum over the group's layers of  L / (pin_pitch · step)
   B = classes with a footprint on the busiest master edge of the group
   k = max(1, min(pin_spread, floor(P / B)))

Here ``L`` is the total length of the group's legal range, ``step`` the
track step of that layer on the master of the class frame, and the busiest
edge is the one, among the master edges that the group's first class
touches, with the most classes. A class kept from an earlier plan keeps
spacing ``pin_pitch``, and a class that finds no track at its group's
spacing takes the nearest one at ``pin_pitch``, with that spacing. Spread
pins can still leave gaps that no later class may use, so a placement that
finds no track for some class is done again with ``pin_spread`` one less,
down to 1, which packs every group. The value used is recorded in the
plan's notes (``spread``). Spacings are tried before layers, so a spread
class may take the second layer where the first still has room at
``pin_pitch``.

Classes are placed group by group. A group is one role across the bits of a
bus (the same member ports without bit index), and the groups with the
narrowest legal range go first, then the larger, then by name. Within a
group the bits go in index order to the free legal track nearest their
target, above the previous bit when there is room. The search walks
outward from the target track by track, so it costs the distance to the
first free track rather than the number of tracks. A class that finds no
track stops the planner with ``tracks``, naming the class and its edges.

A bit's target is the first of these that exists:

#. the class's position in the earlier plan;
#. the preferred point of a port bit in the class;
#. a place at the group's spacing around the preferred point of a bus in
   the class;
#. a place at the group's spacing around the middle of the group's legal
   range.

Preferred points come from the model (``preferred`` of a master, by port
bit or bus name). They say where the logic behind a port sits, for example
the pins of the SRAM that a load bus feeds, so that the pins of the bus
gather opposite it. A point is ``{x y}`` in the master's frame, and its
coordinate along the member's edge counts (y on W and E). Where several
ports of a class give points, they are averaged in the class frame. In the
small first arrangement of the unit tests, the point ``{0 3000}`` on the
lane's ``ld_data_i`` puts its four load pins at 2.568 to 3.432 um instead of
8.28 to 9.144 um, the middle of the ``lsu``-facing stretch, three pitches
apart because that stretch has room. A target is only
a wish, so a point in a shadow or off every usable stretch just pulls the
bits to the nearest legal tracks.

Anchors
-------

Following "Dynamic Floorplanning: A Practical Method Using Relative
Dependencies for Incremental Floorplanning" (section 3), every class is
stored once, relative to the object it depends on, and not as an absolute
coordinate. As in its section 3.1, the reference is a point on a
neighboring object with an offset. Here that point is an end of an
interface the class crosses (``lo``, ``hi``), or an end of an obstacle's
shadow on that interface (``shadow:NAME:lo``, ``shadow:NAME:hi``, looked up
on side ``a`` first). The offset counts tracks of the class's layer on side
``a``'s grid, from the first track at or beyond the reference. For ``lo``
and a shadow's ``hi`` the offset counts upward, and for ``hi`` and a
shadow's ``lo`` it counts downward.

Pins are packed or spread between two limits, so the reference is one of
them. Of the references on the interfaces where the class has a pin, the
nearest one below it and the nearest one above it, in its own frame, are
the limits of its stretch. Classes with the same two limits form a group,
and every class of a group takes the same limit. It is chosen by kind,
in this order:

#. an end of a shadow,
#. a corner, where the edges on both sides of the interface end,
#. an end that only one side has, such as the end of a partner that stops
   partway along the edge.

A tie goes to the interface first in name order, then to ``lo`` before
``hi`` (shadows by name, then ``lo`` before ``hi``). Where several
interfaces give the chosen limit, the first in name order names it. The
choice depends only on the limits and never on where a class sits between
them, so a group cannot split. The order follows how often each limit
moves. A partner's end moves whenever that partner is reshaped, a corner
only when both partitions change at that end, and a shadow only with its
own macro, which is also what the pins in front of it are placed against.
A reshape then replays with every pin at its offset from the reference as
long as the stretch stays at least as long as the distance from the
reference to the group's farthest pin, plus ``edge_margin`` where the far
limit is an interface end.

In the first arrangement the lane's E edge faces ``seq`` between the
``seq``/``lsu`` split (95.04 um, the ``lo`` end of ``u_lane3.E-u_seq.W``,
which the lane's edge runs past) and the die's top edge (146.88 um, a
corner of every interface there). The 58 classes of ``clk``, ``reset_i``,
``issue_i`` and ``done_o`` with its slots sit from 115.5 to 126.444 um, 20
um from either limit. The corner wins, so all of them take ``hi`` of
``u_lane0.E-u_lane1.W`` with offsets of 425 to 653 tracks of M4. When
``lsu`` is made 8.64 um taller and ``seq`` as much shorter, the split rises
to 103.68 um and the group stays where it is. Only the 116 pins of ``seq``
on its W and E edges move in its own frame (8.64 um down), and the lanes
and ``lsu`` keep every pin. The lane's 272 classes facing ``lsu`` lie
between the shadow of the register-file SRAMs (44.584 um) and the split,
so they hang from the shadow and stay too. Chosen class by class, the
nearer half of the first group hung from the split, rose 180 tracks onto
the other half, and the replay stopped with a collision.

When ``seq`` and ``lsu`` swap places, ``u_lane3.E-u_seq.W`` spans 0 to
51.84 um. The group stays at the top and faces ``lsu`` there, so the resolve
stops with ``class lane:clk: clk_thru_E of seq no longer meets its
partner``. Hung from the split, it would have moved 95.04 um down into the
shadow of the lane's SRAMs and stopped there instead. A swap needs a new
plan either way.

Classes on one stretch of a master edge whose limits differ (because one
of them also crosses an interface, or faces a shadow, that the other does
not) form two groups and can take different references. So can two groups
on either side of a limit that a reshape removes. When a reshape moves one
of those references toward the other, their pins meet, and the replay
stops with ``{KFT REPLAY collision}`` instead of moving them. When the
stretch itself becomes shorter than its group needs, the first pin that
leaves it stops the resolve as below. In the small chip of the unit tests
the lane's load pins fill the stretch between the shadows of ``lsu``'s SRAM
(0.024 um below them) and the lane's SRAM (0.168 um above). They hang from
the lane's SRAM, whose interface comes first by name, so moving ``lsu``'s
SRAM 0.576 um up stops on its shadow. Note that a tie is decided by name and
not by which end the pins stand against.

As in section 3.5 of the same paper, both masters of an abutment derive
their pins from the one anchor. ``kft::resolve`` finds the anchor interface
again by name in the current model and takes the chip coordinate from its
reference and offset. It then spreads positions to every member across the
pins that face known ones. Where a class holds several pins on one master
edge, each takes the derived position nearest its planned one. It raises
``{KFT REPLAY shadow}`` when a pin, or the side facing it at some site,
falls into a shadow. It raises ``{KFT REPLAY partner}`` in these cases:

- the anchor or its reference is gone,
- a member cannot be reached,
- a pin leaves its edge or its tracks, or
- a net no longer enters a partition at the pin of its parent (or at the
  die, for a chip port).

Both messages name the class. An anchor of an earlier plan, chosen by
another rule, still gives the same chip coordinate on the floorplans it was
made on, so ``-previous`` places kept classes there as before.

Stages
------

A stage is one buffer and the wire it drives. A pass through a master, from
the input pin of a feed or tap buffer to one of its output pins, is split
into ``n = max(1, ceil(L / stage_length))`` stages, with ``L`` the Manhattan
distance between the two pins in um. The buffer of the hop is the first
stage and is placed by the hardening flow. The plan adds ``n - 1`` stage
buffers of the same cell behind it and places each one, fixed, on a legal
site, so the flow builds what the plan costed. ``stage_length``
defaults to 64 um. At the slow corner the platform's transition limit is
320 ps, and 64 um of clock wire (0.0514 kohm and 0.145 fF a um) adds an
Elmore delay of 15 ps, against 118 ps at 178 um. Clock taps of 26 to 61 um
closed in one stage in the hardened masters (``seq``'s 61.2 um tap with a
117 ps transition at its end), and one of 178 um did not. The default
keeps every measured single stage that closed and adds little beyond it.

Stage ``k`` (``k`` = 1 to ``n - 1``) targets the point at ``k·L/n`` along
the pass. The pass leaves the input pin at right angles to its edge (along
x from a W or E pin, along y from an S or N pin) and turns once, toward the
output pin. The stage's lower left corner takes the free site nearest its
target by Manhattan distance, searching rows outward from the target's
row, where the whole
buffer lies inside a row of the master's floorplan, outside every macro and
its halo and every placement blockage, and apart from every other stage
buffer of the master. A stage whose target lies in a macro's shadow thus
moves to the nearest site beside the macro. It takes the orientation of
its row. A pass with no free site stops the planner with ``stages``,
naming the buffer.

Every buffer of a pass is of the ``buffer`` cell, except on a clock net
(one driven by the chip port of a model clock) when ``clock_buffer`` is
set. Then the hop's buffer and its stages are of that cell, because the
last of them drives the next partition's clock root. Each stage is placed
with the width of its own cell from the model's ``cells`` (a BUFx6f stage
of 0.54 um takes ten sites, a BUFx2 five), and no two stages overlap.

Stage buffers are named after the hop's buffer with ``_sK`` before the bit
index (``kft_clk_thru_S1_s2`` behind ``kft_clk_thru_S1``,
``kft_ld_data_i_ft0_s1_3`` behind ``kft_ld_data_i_ft0_3``). The net into a
stage is the stage's name with ``_net``, and the last stage drives the
output port. A master given without rows, as in hand-built models, takes
each stage at its target in orientation N without a site check. Every master copy carries the stages of
its master, so they are counted once a master in the report.

The plan holds a stage by its offset from the pass's input pin in the
master frame, the cell's lower left corner less the pin's point, in
database units. A replay or a plan with ``-previous`` puts the stage at the
same offset from the new input pin, and when that site is no longer free,
or the pass now needs a different number of stages, the stages of that
pass are placed again from their targets and the report says so.

In the second arrangement the far lanes' clock taps through ``u_lsu`` are
178 um long, so each needs three stages and two stage buffers, where one
buffer stage missed its limit by 199 ps.

Ties
----

Every master input is driven at every site. An input of the master's own
netlist is driven by its net of the input netlist, through the route where
that net is planned and by a top-level wire where it is not (see Unplanned
nets), so it is never tied. Only a slot input that no net uses at a site is
tied there. After placement, each claimed facing position is examined:

.. list-table::
   :header-rows: 1

   * - this side
     - facing side
     - result
   * - output
     - input
     - a top wire between the two pins
   * - unused slot input
     - nothing
     - a tie output ``Q_tie`` on the facing master, value 0
   * - unused slot input
     - die or void
     - a top tie cell ``kft_tie_INST_Q`` (``tie_low``)
   * - input
     - input, or output against output
     - a contradiction of the class (see Classes)

A tie port serves every input of its class that faces it, and is named after
the first of them in sorted order. The tie of bit ``i`` of slot input bus
``Q`` is the port ``Q_tie[i]``, driven by the cell ``kft_tie_Q_i``
(``ld_data_i_ft0_in_tie[0]`` and ``kft_tie_ld_data_i_ft0_in_0``). A second
tie for the same input on another edge of that master gets the edge letter
(``Q_tie_E[i]`` and ``kft_tie_Q_E_i``). A top tie
cell stands in the middle of the strip between the edge and the die
boundary, level with its pin. Its output net is the cell name followed by
``_out``.

Unplanned nets
--------------

A net without a sink is left unplanned with the reason ``has no sink``, as
the release-2 drop's last lane of each neighbour chain leaves its output
open. A net that is left unplanned keeps the connection of the input netlist. It
gets no hops, slots or ties, and the top netlist joins exactly its
terminals by a wire of its own name (see Text outputs). What its ports get
depends on the other sites of their master:

.. list-table::
   :header-rows: 1

   * - port
     - pin
   * - on an unplanned net at every site of its master
     - none. The port has no entry in ``pins`` and no class, the pins DEF
       and the change list leave it out, and the report lists it under
       ``PORTS WITHOUT PINS``. Such a port is not the tool's to align, and
       the block's own pin placer places it.
   * - on a planned net at some site
     - the pin that the planned nets give it, as at every site

At a site where its net is unplanned, a pin of the second kind still claims
the track that it faces, so no other class takes that track, and it is
never tied, at the top or on the facing master. It may meet only

- nothing (the die, a void or the claimed track of the facing master),
- a pin of the same unplanned net, or
- a slot input that no net uses at that site, which then hangs on the
  unplanned net in the top netlist and is not tied.

Any other pin would drive it or join it to another net: a slot exit or a
tap exit, a tie, or a pin of another net. The class is then a contradiction
and is handled as in Classes. When no bus can move, the planner stops with
``tracks`` and names both pins.

Two cases in the row of lanes of the worked example below show the
difference. Let L1 to L3 each join the lane's output ``stat_o`` to its own
input ``stat_i``, which leaves those nets unplanned (``joins two ports of
INST``), while L0's ``stat_o`` goes to a chip output that ``seq`` hosts,
through slots of L1 to L3. L0's ``stat_o`` pin on the lane's E edge meets
the entry of the slot that carries its net through L1. At L1 the same pin
meets that slot's entry in L2, which no net uses there, so the slot input
hangs on L1's net (``.stat_o_ft0_in(back1)`` on ``u_l2`` in ``top.v``).
With an input ``cfg_i`` and an output ``cfg_o`` joined the same way at L1
to L3, and L0's ``cfg_i`` fed from a chip input that ``seq`` hosts, L0's
``cfg_i`` pin on E meets the exit through which L1 feeds it. At L1 and L2
the same pin meets that exit in the next lane, which would drive it, and
the planner stops with ``class lane:cfg_i: u_l2 cfg_i of net back2, which
is unplanned, meets u_l3 cfg_i_0_ft2_out``.

Budgets
-------

A crossing path runs from a register in the driver through hops to a
register in the sink. Every hop is costed stage by stage from its length.
For a slot pair (an input and one of its outputs, ``L`` um apart by the
Manhattan distance between the pin positions of the plan) with ``n`` stages
(see Stages), the hop takes

.. list-table::
   :header-rows: 1

   * - corner
     - data pair
     - clock pair
   * - slow
     - ``h+ = n·hop_delay max + hop_wire max·L``
     - ``c+ = n·clock_hop_delay max + clock_hop_wire max·L``, or with
       ``clock_stage_delay`` set ``clock_hop_delay max + (n-1)·clock_stage_delay max + clock_hop_wire max·L``
   * - fast
     - ``h- = n·hop_delay min + hop_wire min·L``
     - ``c- = n·clock_hop_delay min + clock_hop_wire min·L``, or with
       ``clock_stage_delay`` set ``clock_hop_delay min + (n-1)·clock_stage_delay min + clock_hop_wire min·L``

Costs are rounded to 0.1 ps. A hop with several outputs is costed exit by
exit, so a path pays the pair from the hop's input to the output it leaves
by. On a data path a tap costs its pair plus ``tap_delay`` of the corner,
because its input also drives logic of the master and may use that much of
its limit.

The clock ``clk`` reaches every site through clock taps, so a site's clock
arrives late by the sum of the costs of the clock hops between the clock's
host and the site. At the slow corner that sum ``a+`` counts ``c+`` for each
clock hop, without a clock tap's ``tap_delay``, and at the fast corner the
sum ``a-`` counts ``c-``. Clock hops have settings of their own because
the clock tap's input also drives the master's clock tree, because a
clock hop is one path at both corners, where a data hop's ``h-`` is only a
lower bound, and because its buffers can be of a cell of their own
(``clock_buffer``). These arrivals use the pins and stages of the plan, so
they replace the estimate that chose the tree. For a path with launch site
``L`` and capture site ``C``, period ``T`` and ``clock_margin`` ``m``, the
data hops between them sum to ``D+`` at the slow corner and ``D-`` at the
fast corner. Setup is budgeted at the slow corner and hold at the fast
corner:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - time left for both ends
     - ``A = T·(1-m) - (D+ + a+(L) - a+(C))``
   * - maximum of the driver's output and of the sink's input
     - ``floor(A / 2)`` each
   * - minimum of the driver's output
     - 0
   * - minimum of the sink's input
     - ``N = max(0, a-(C) - a-(L) - D-)``, rounded to 0.1 ps
   * - with ``hold_reserve`` ``R``: time moved to the sink
     - ``S = min(ceil(r·(N + R) / 2), floor(A / 2) - O)`` where ``floor(A / 2)``
       exceeds ``output_reserve`` ``O``, otherwise 0
   * - with ``hold_reserve``: maximum of the sink's input
     - ``floor(A / 2) + S``
   * - with ``hold_reserve``: maximum of the driver's output
     - ``floor(A / 2) - S``
   * - slot pair, input to output
     - maximum ``h+ + hop_delay max``, minimum ``h- + hop_delay min``
   * - tap pair
     - as a slot pair, with ``tap_delay max`` and ``tap_delay min`` added
   * - clock tap pair
     - maximum ``c+ + hop_delay max + tap_delay max``, minimum as a data
       tap pair

Each master port takes the tightest values over all its sites and paths
(the smallest maximum, the largest minimum), so one SDC holds at every
site. Every output of a driver hop, its tap ports included, takes the
driver's values. A path with ``A < 0`` is listed under budget warnings, and
so is a chip port whose maximum delay moved onto a master (below) exceeds
the period of its clock, which leaves that master less than nothing. The
sink's hold repair meets its minimum ``N`` at the fast corner with delay
that takes about ``r·N`` at the slow corner, so a master port with a
minimum ``N`` above zero whose ``r·N`` exceeds its maximum, both taken over
all its sites, is listed under budget warnings too, with the net and site
that set each. With ``hold_reserve`` the warning counts ``r·(N + R)``
against the maximum, for every input with a budget, so an input with a
negative maximum is named there as well as by its path's warning. Without
it, a port left with no minimum and a negative maximum is named only by its
path's warning.

Every input needs some hold repair beyond its minimum, because its flops'
clocks spread about the mean arrival that the budgets count from, and the
hold uncertainty and the flop's hold time add to it. Where the minimum is
large or the sink's half is small, the buffers that repair it can take the
sink's whole setup room: the lane's ``issue_i`` kept 52 ps of setup slack
slow behind 15 BUFx2 and still missed hold by 26 ps. With ``hold_reserve``
the sink's half grows by half of that repair's slow cost, which the path's
driver gives up, so the repair's cost is shared evenly as the rest of the
path is. The driver keeps ``output_reserve`` (250 ps by default), because a
registered output needs its clock-to-output delay, its output buffers and
its flops' skew from the mean arrival: in the release-2.0 run the busiest
took 242 ps (``lsu``'s ``ld_ctl_o``) and the lane's ``done_o`` 126 to 134 ps,
at 4.2 ps of slack on case A. Where the driver's half is already within
``output_reserve``, the split stays even.
The clock used is the model clock whose net reaches both ends, and
chip-port nets and clock nets take no budget.

A hop in the chip is one buffer stage, the buffer and the wire to the next
one. A master timed alone sees two stages from a slot input to its output,
because the team's driving cell on every input stands for the stage before.
Its limits therefore hold one more ``hop_delay``. A tap's input also drives
logic of the master, and a clock tap's input drives its whole clock tree,
which slows that first stage, so tap limits get ``tap_delay`` on top. On
the first arrangement's ``kft-2`` layout, the flat chip's clock reached
each lane 52 ps (slow) and 25 ps (fast) after the one before, over taps
26 um long, where the data pair's ``h+`` gives 49.5 ps. That timing lacked
the parasitics of the boundary nets. With both sides of every boundary net
extracted, a lane clock tap of 25.9 um took 101.3 to 102.0 ps late at the
slow corner and 37.7 to 37.9 ps early at the fast corner, and ``seq``'s
taps of 36.7 to 61.2 um 104.5 to 120.6 ps and 43.5 to 49.8 ps. Fitted to
these nine hops and raised to cover the worst, ``clock_hop_delay`` is
``{max 103 min 36}`` and ``clock_hop_wire`` ``{max 0.37 min 0.28}``
(``runs/clock_calibration.rst``). Only single-stage taps went into that
fit. A middle stage of a staged clock tap drives its wire and the next
stage, not a clock root, so ``clock_stage_delay`` can give it a cost of its
own. On case A ``lsu``'s two- and three-stage taps took 155.7 to 278.0 ps
late and 63.6 to 115.5 ps early, and ``{max 57 min 17}`` is the smallest
whole-ps setting that covers each of them beside the settings above
(``runs/hop_measurements.rst``). It is not a default yet. On ``kft-4``
the hold buffer chains behind ``seq``'s host inputs took 381 to 524 ps slow
and 200 to 258 ps fast, 1.9 to 2.0 times as long, which sets ``r`` = 2.
Timed alone by signoff's extraction, the lane's data slots
(26 to 29 um) took 48 to 75 ps slow and at least 20.5 ps fast, its taps
from own inputs 88 ps slow and 24 ps fast, and the clock taps of the lane
and ``seq`` (26 to 61 um) 108 to 138 ps slow and at least 40 ps fast. The
defaults cover each of these.

The SDC of a master states the budgets as boundary delays on the clock
that reaches most instances:

.. list-table::
   :header-rows: 1

   * - port
     - constraints
   * - input with ``{max M min N}``
     - ``set_input_delay -max T-M`` and ``-min -N``
   * - output with ``{max M min N}``
     - ``set_output_delay -max T-M`` and ``-min -N``
   * - tap from own input ``I`` (budget ``{max MI min NI}``) to ``out``
     - ``set_output_delay -max MI-l+-Us`` and ``-min NI-l-+Uh``
   * - feedthrough slot ``in`` to ``out``
     - zero input and output delay on the clock itself,
       ``set_max_delay l+`` and ``set_min_delay l-`` with
       ``-ignore_clock_latency``
   * - clock tap
     - zero output delay on the clock itself, ``set_max_delay`` and
       ``set_min_delay`` with ``-ignore_clock_latency`` from the clock port
   * - tie output
     - zero output delay on the clock itself

Here ``l+`` and ``l-`` are the pair's limits from the table above, and
``Us`` and ``Uh`` the clock's setup and hold uncertainty in the chip SDC,
which the timer takes off an output delay's check but not off a
``set_max_delay``. With ``clock_reference``, the delays of the first three rows count from the
master's mean clock arrival (``{*}[at_mean_arrival clk]`` in place of
``-clock clk``). Those taken over from chip ports (below) stay on the clock
itself under their own heading (``# chip ports, on the clock itself``), because the chip SDC times them against the
clock at the die and the site's clock arrival is already in them. Counted
from the mean arrival, a host input's hold budget would lose the master's
whole insertion delay. The zero
delays of the last three rows, and those of ports bound only by chip
exceptions, only make the timer count those ports as constrained, and they
always stay on the clock itself. The reason is that OpenSTA keeps the
reference pin's arrival in a path that ``-ignore_clock_latency`` bounds, so
a 50 ps feedthrough would be charged the master's whole insertion delay.
They stand last in the file under their own heading, followed by the hop
limits. The tap rows keep the input's own delay out of the hop
limit, which a ``set_max_delay`` from that port would include. A master SDC
also copies the file of the ``block_environment`` setting after its clocks,
which holds the team's derates, driving cells and loads. The sink's minimum
budget is what makes hold visible to the master that must repair it. Its
hold repair sees the data arrive ``N`` early and adds that much delay
behind the port.

A worked example uses ``T`` = 1000 ps, ``m`` = 0.10, the default data hop
settings and ``clock_hop_delay {max 30 min 15}``, ``clock_hop_wire {max
0.75 min 0.375}``, with every hop 20 um long (``h+`` = 45 ps, ``h-`` = 8 ps,
``c+`` = 45 ps, ``c-`` = 22.5 ps) and ``clk`` routed ``seq`` > ``lsu`` > L3 > L2 > L1 > L0,
so the sites' clocks arrive 0, 1, 2, 3, 4 and 5 hops late.

.. list-table::
   :header-rows: 1

   * - path
     - data hops
     - clock hops at L
     - clock hops at C
     - A (ps)
     - max each end (ps)
     - sink min (ps)
   * - ``ld_data_l0``: ``lsu`` to L0
     - 3
     - 1
     - 5
     - 900 - (135 - 180) = 945
     - 472
     - 4·22.5 - 3·8 = 66
   * - ``st_data_l0``: L0 to ``lsu``
     - 3
     - 5
     - 1
     - 900 - (135 + 180) = 585
     - 292
     - 0
   * - ``issue``: ``seq`` to L3
     - 0
     - 0
     - 2
     - 900 + 90 = 990
     - 495
     - 45
   * - ``issue``: ``seq`` to L0
     - 3 taps
     - 0
     - 5
     - 900 - (315 - 225) = 810
     - 405
     - 112.5 - 3·8 = 88.5
   * - L1 to L0 neighbor path
     - 0
     - 4
     - 5
     - 900 + 45 = 945
     - 472
     - 22.5

The ``issue`` taps of L3, L2 and L1 cost 45 + 60 = 105 ps each at the slow
corner. The lane's ``ld_data_i`` therefore gets ``{max 472 min 66}`` (L0 is
its tightest site), ``st_data_o`` gets ``{max 292 min 0}``, ``issue_i`` gets
``{max 405 min 88.5}`` (both from L0) and every lane slot pair
``{max 75 min 14}``. Even L3's ``issue`` input must hold 45 ps, because its
clock passes ``lsu`` before it arrives while the data comes straight from
``seq``. None of these warns, since twice each minimum stays under its
maximum.

Clocks and chip ports
---------------------

The SDC of a master also carries what the chip SDC says about the clocks
and chip ports that reach it. These come from the model's ``constraints``,
or, without them, from the chip SDC that the configuration names, read by
``kft::chip_constraints``. All times are in ps.

Every model clock whose net reaches the master is created on the master's
own clock port, with its waveform. The chip SDC's clock uncertainty and
clock groups follow, cut down to those clocks, and a group statement is
kept while it still has two groups. ``lsu`` thus gets ``clk`` and ``mclk``
with ``set_clock_groups -asynchronous``, and a lane gets ``clk`` alone.

A chip port reaches the master ports that its net enters or leaves, after
``k`` partitions between the die and the port (0 for a port on a
die-facing edge). Its constraints move to those ports as follows, with
``D+`` and ``D-`` the sums of the costs of those ``k`` hops and ``a+`` and
``a-`` the clock arrival offsets of the site for the delay's clock, as in
Budgets. A maximum counts at the slow corner and a minimum at the fast one:

.. list-table::
   :header-rows: 1

   * - chip SDC
     - master port
   * - input delay ``-max X`` and ``-min E``
     - ``-max X + D+ - a+``, ``-min E + D- - a-``
   * - output delay ``-max X`` and ``-min E``
     - ``-max X + D+ + a+``, ``-min E + D- + a-``
   * - ``set_max_delay V`` or ``set_min_delay V`` with
       ``-ignore_clock_latency``, from or to the port
     - ``V - a`` from and ``V + a`` to a port with moved delays, ``V - D``
       for a port that only exceptions bind
   * - the same without ``-ignore_clock_latency``
     - ``V`` for a port with moved delays, ``V - D + a`` from and
       ``V - D - a`` to a port that only exceptions bind
   * - ``set_false_path`` and ``set_multicycle_path`` with the port
     - unchanged
   * - ``set_driving_cell`` and ``set_load``
     - unchanged, where ``k`` is 0

The timer counts a port's input delay into a path that a delay exception
bounds, and its output delay too, which is why the exception values differ
for ports with and without moved delays. There ``a`` and ``D`` are taken at
the slow corner (``a+``, ``D+``) for ``set_max_delay`` and at the fast corner
for ``set_min_delay``, for every clock whose delay the port carries (the
clock that reaches most instances for a port that only exceptions bind),
and the tightest value over sites and clocks is kept. An exception with
ports at both ends takes the shift of each end, so one from an input to an
output of the same master with moved delays, under
``-ignore_clock_latency``, keeps ``V - a + a = V``.
A delay without ``-max`` or ``-min`` counts for both. Over the sites of a
repeated master the largest maximum and the smallest minimum are kept.
Exceptions are taken over only when their ``-from`` and ``-to`` name chip
ports or clocks and they have no ``-through``, because nothing else maps onto
a master. A port that the chip SDC bounds only by exceptions (``rst_n`` and
``mrst_n`` into their synchronizers) gets a zero input delay on the clock
that reaches most instances, on the clock itself, so that its paths have a
start clock and the exceptions apply. A delay on a clock that does not reach the master makes
it a virtual clock there.

Each master's SDC must load in OpenSTA with the slow ASAP7 Liberty files
and pass ``check_setup -verbose`` without a warning, on a netlist of the
master's ports with its feedthroughs and ties and a register behind every
other port.

Incremental plans
-----------------

A net of the model is matched to the net of an earlier plan that has the
same driver and sinks, each as instance and port bit, whatever either net
is called. A matched net keeps its earlier route when every interface of
that route still exists and each of its chip ports still enters or leaves
at a die-facing stretch of the port's current host, and it is then a kept
net. A net whose chip port has moved to another host is routed as a new
one. A kept net is never offered a longer route, and in a group the kept
units come first, so when no combination serves the whole group the units
left unplanned or lengthened are new ones.

A bit that is not kept and has no chip port joins the kept unit of its bus
when its driver and sinks are on the instances of the kept bits' driver and
sinks, on bits of the same master port buses. It then takes the kept route
and counts as a kept bit in the cost of its group (see Routes). Should the
group still leave a kept unit over, that unit or another, the group is
chosen again with the joined bits of every unit as new units of their own,
so a joined bit never costs a kept one its route. The bus compared is the current one, not the kept bits' bus in the
earlier plan. A drop that renames bus ``x`` of the square in the unit tests
to ``y`` and adds ``y[4]`` (``u_a/x_o[4]`` to ``u_b/x_i[4]``) thus sends
the new bit through the partition that ``y[0]`` to ``y[3]`` keep, with
``x_o[4]`` on their edge, although the other way round has more spare
capacity. Where several kept units of the bus fit (after a drop that merges
two buses, for example), the bit joins the one with the least connection. A
joined bit still takes its slots with the new nets.

Kept nets take their slots first, grouped by their buses in the earlier
plan, and the other nets follow, grouped by their own buses. Within both
sets the buses go in the order of their least connection and the bits of a
bus in the order of their connections (see Routes), which is also the order
of a plan from scratch. The names the planner gives are made of instance
and master port names (``P_ftK``, ``P_thru_E``, ties and classes), except
for a slot of its own, which carries the top bus name. A kept net's own slot is named after
its bus in the earlier plan, so a renamed net keeps its ports. For example,
a drop that renames bus ``x`` of the example in Classes to ``y`` leaves
``y[1]`` on ``x_ft_u_m2``, whose bus in ``slots`` stays ``x``, while the
report and the notes list the hop under ``y[1]``.

A class whose pins of kept nets all stood in one earlier class takes that
class's name. Its position is resolved from the earlier anchor in the
current model and placed before anything else when it is still legal and
free. Other classes take the earlier position of their pins as target. New
nets take free tracks and slots. Nothing is numbered by a counter, so a
replan of the same model repeats the plan exactly.

A drop that only renames nets therefore gives the routes, slots, classes
and pins of an earlier plan made from scratch. Only the records that list
nets carry the new names (the nets and the slots' users in the plan, the
report and the top netlist), and the slots of a master, with the
feedthrough limits of its SDC, may stand in another order. Two cases can
still change a kept net's slot names. The first is a drop that also
removes a net which held a slot name that a kept net now gets first. The
second is an earlier plan that itself kept nets, because it assigned its
new nets after its kept ones. Either can move a kept net from ``P_ftK_XY``
to the plain ``P_ftK`` or back, or to the other numbering.

Text outputs
------------

These outputs need no database:

- ``kft::report`` writes the report. A chain prints as one path. A tree
  prints each path from its root to a leaf, separated by ``|``. Chip ports
  appear at the ends.
- ``kft::pins_def`` writes one master's pins in the frame of its floorplan
  DEF (the master's ``origin`` added). Each pin is a rectangle of
  ``pin_length`` into the partition and half a track step wide, centred on
  its track and fixed at the edge.
- ``kft::top_netlist`` joins pins that meet at one chip point on one layer.
  It names the wire ``BUS__INST`` where a net enters ``INST``,
  ``kft_INST_PORT`` otherwise, and ``kft_open_INST_PORT`` for outputs that
  face nothing. Chip ports connect to their host's pins, and die-edge ties
  to theirs. An unplanned net keeps its own name, as a wire or as the chip
  port of that name, and joins its partition terminals directly. A chip
  port of the net under another name is joined by an ``assign``
  (``assign pass = pass_i;`` for a driving chip input, ``assign pass_o =
  pass;`` for a chip output), and a slot input that meets one of its pins
  joins the wire too. An input without a driver, two pins of one kind
  meeting, a pin of an unplanned net meeting a pin it must not meet, or an
  unplanned net whose name the tool already uses for a wire, is an error.

Limits
------

The stretch that a class takes at a site where no net uses it is chosen
before the other classes are placed, which can leave one stretch crowded
while another has room. Branching feeds and several tap exits on one edge
are numbered in the order of the partitions they face, which a change of
neighbors can alter. The hop delay is a setting, not a measurement of the
hardened feedthrough.

A slot of its own cannot help a hop next to a copy of the same master that
uses the shared slot, because its entry would meet the neighbor's shared
exit on the same track. A store chain that leaves the lanes toward ``lsu``
at one site and toward ``seq`` at another therefore stays unplanned, with
the reason in the report. Only one bus moves per conflict and repetition,
so a plan with many late contradictions repeats slot assignment as often.
The boundary budgets of a master with two clocks all use the clock that
reaches most instances, which holds while every crossing net is on that
clock.

A port keeps the pin that its planned nets give it at the sites where its
net is unplanned. In a chain of copies that pin often faces a slot exit of
the next copy, and the planner then stops with ``tracks`` rather than leave
the planned nets that placed the pin unplanned as well.

Longer routes are offered only to a group without a combination of
shortest routes, and at most two links longer. Its cheapest combination
counts every feed hop in a repeated master, although hops at different
sites can share one slot of the master, and it does not weigh the spare
capacity it leaves. The depth of a clock counts links, not their lengths,
and the shallow trees are capped like the others. A tree that reaches every
site in two links can still deliver the clock later than a deeper one of
short hops. In the second arrangement the
clock taps of ``u_lsu`` run across most of its width to the far lanes, so
the lane's inputs from ``u_seq`` and ``u_lsu`` need a larger hold minimum
than they did with the clock along the rows, while ``lsu``'s ``memop_i``
needs a much smaller one.
