Readers, replay and audit
=========================

The planner of kahoolawe-ft works on plain dictionaries. Everything that
touches a design file runs in OpenROAD: the readers that turn the
configuration, floorplans, netlists and SDC into the model, the writer of the
master netlists, the replay of change lists on the current floorplans, and
the audit of an assembled chip. The configuration, the model, ``plan.json``,
the change list and the error kinds are defined in ``kahoolawe_ft.rst``.

Running the tool
----------------

``bin/kahoolawe-ft`` starts ``openroad -no_init -exit`` on
``src/kft/io/driver.tcl``. OpenROAD takes no arguments after its script, so the
shell script hands them over in the environment (``KFT_ARGC`` and
``KFT_ARG_0`` onwards). The tool reads no start-up file and works with an empty
or missing ``HOME``. ``KFT_OPENROAD`` names another OpenROAD binary, for the
command itself and for the sessions it starts.

.. list-table:: Exit status
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - success
   * - 1
     - ``audit`` listed at least one net or port
   * - 2
     - bad or unsupported input, or bad arguments. The message names the
       object, and no output file is created or changed.
   * - 3
     - internal error, printed with its Tcl stack

``plan`` prints the number of nets, the unplanned ones and the runtime split
into reading, planning and writing.

Reading the inputs
------------------

Master floorplans
~~~~~~~~~~~~~~~~~

Every master gets a database of its own (``odb::dbDatabase_create``) with every
LEF of the configuration and its floorplan DEF. The die area gives the size,
and every other coordinate is moved so that the die's lower-left corner is
(0, 0). The model keeps that corner as ``origin`` beside ``size``, so the
writers can put pins back into the DEF's own frame.

For each routing layer the tracks of its preferred direction are taken, that
is the ``TRACKS Y`` pattern of a horizontal layer and the ``TRACKS X`` pattern of
a vertical one. A pin layer whose preferred direction has two patterns that
differ in start, count or pitch stops the reader, since every pin is placed
on one pattern, and a pattern given twice is read once. Other layers keep
their first pattern (ASAP7's M2 has seven).

The placement rows are read with their origin, orientation, site size,
spacing and site count, and the ``buffer`` cell's size is taken from its
LEF, so the planner can put stage buffers on legal sites (see Stages in
``planning.rst``). Rows that run vertically are left out.

Obstacles are the placed instances of class BLOCK, with their placed box and
halo, and the blockages. An unplaced macro is an input error. Placement
blockages always count, and routing blockages count only on a pin layer,
because a blockage on M2 does not keep a pin off M4. A routing blockage
keeps its layer in the model and does not keep stage buffers out. Blockages
have no names in DEF, so they are named by kind and order in the file
(``placement_blockage_0``, ``routing_blockage_0``). Reordering the blockages
of a floorplan therefore renames them, and an anchor on such a shadow no
longer resolves.

Master netlists
~~~~~~~~~~~~~~~

The master's module gives its ports, bit-blasted (``ld_data_i[3]``), with their
directions. Each bit also keeps the port that declares it. An escaped scalar
such as ``\done_i_ft0_in[0]`` is a port of its own and not bit 0 of a vector
``done_i_ft0_in``, although the model names both ``done_i_ft0_in[0]``. An
escaped scalar may not share its base name with a vector port of the same
master (``\v[2]`` beside ``v[1:0]``), because the top netlist's writer
connects a base name either as one vector or bit by bit, and such a master
is refused. So is a port with an ascending range (``[0:2]``), whose bits
the reader would pair with an expression in the wrong order. The PINS of a floorplan DEF are not read,
so the netlist alone decides which ports a master has. Inout ports are
refused. The standard-cell area is the sum of the
LEF sizes of every instance in the module and its submodules, leaving out
cells of class BLOCK. A cell that no LEF defines is an input error.

Top DEF and orientations
~~~~~~~~~~~~~~~~~~~~~~~~

The top DEF is read into a database in which each master is an abstract
block of its floorplan's size, so that the reader sees every instance's
placed box. DEF gives the lower-left corner of that box as the location for
every orientation, and the model takes the same corner as the origin.

.. list-table::
   :header-rows: 1

   * - DEF
     - OpenDB
     - model
   * - N
     - R0
     - N
   * - FN
     - MY
     - FN
   * - FS
     - MX
     - FS
   * - S
     - R180
     - S
   * - W, E, FW, FE
     - R90, R270, MXR90, MYR90
     - refused (``orientation``)

Top netlist
~~~~~~~~~~~

The top netlist is read by a small structural Verilog reader. It accepts
ANSI and non-ANSI headers, scalar and vector declarations, named and
positional connections, bit and part selects, concatenation, replication,
escaped identifiers and ``assign`` between nets, which joins them into one net.
Nets joined this way take the name of the chip port among them, or else the
name on the right-hand side. Each net bit is named like ``ld_data_l0[3]``, with
``ld_data_l0`` as the bus and 3 as the bit.

A named connection ``.P(...)`` must name a port that the master declares, and
its expression must have exactly the port's width. A vector port is
connected by its name, and an escaped scalar by its own escaped name, as
Yosys requires. For a master that declares ``\done_i_ft0_in[0]`` and
``\done_i_ft0_in[3]``, the connection

::

    .\done_i_ft0_in[0] (done_t0), .\done_i_ft0_in[3] (done_t3)

is read, while ``.done_i_ft0_in({done_t3, done_t0})`` is refused, because
the master has no port ``done_i_ft0_in``. A connection that breaks the rule
stops the plan and the audit with exit status 2, and the message names the
instance, the port and the master. Positional connections follow the
master's header, where every escaped scalar counts as one port.

The driver of a net is a partition output or a chip input, and every
partition input and chip output on it is a sink. The reader stops on a
constant on a partition port, a port that the master lacks, a width that does
not match the port, a master port left without a net, a net with two drivers
or none, and an instance that the top DEF does not place (or the reverse).
Note that the top netlist's own wires are still named by bit, so an escaped
wire ``\w[0]`` and bit 0 of a vector wire ``w`` are read as one net.

Clocks
~~~~~~

The SDC is run in a safe interpreter in which only ``create_clock``,
``get_ports`` and ``set_units`` do anything. Variables and ``expr`` work as
usual. Periods are taken in ps, as in the ASAP7 libraries, unless
``set_units -time`` says otherwise. A clock on a name that is not a chip port
is an input error, and a clock without a port is kept as a virtual clock.

Master netlists with feedthroughs
---------------------------------

``write_outputs`` writes the planner's text files (pins DEF, SDC, change list,
top netlist, ``plan.json`` and the report) into a folder beside the output
folder and then builds every master's netlist there. Only when all of it has
worked are the files moved into the output folder, and a failure leaves the
output folder as it was.

A master's netlist is made in an OpenROAD session of its own, because
``link_design`` holds one design a process. The session reads the LEFs and
the master's netlist, links it, and applies the change list through OpenDB.

.. list-table::
   :header-rows: 1

   * - change
     - what the session does
   * - ``kft_port``
     - creates the port and its net
   * - ``kft_buffer``
     - creates the buffer between the two ports
   * - ``kft_tap``
     - creates the buffer from the net of one of the master's own ports
   * - ``kft_stage``
     - creates a stage buffer behind the buffer named by ``-after`` and
       places it, fixed, at ``-at {X Y}`` (database units, lower left
       corner in the master frame) with ``-orient``
   * - ``kft_tie``
     - creates the tie cell on the output port
   * - ``kft_pin``
     - places the pin, fixed, on the die edge (replay only)

A stage buffer is inserted between the cell named by ``-after`` (the hop's
buffer or the stage before) and the output port that ``-to`` names, so
``kft_stage`` lines come after the buffer they follow. The net into a stage
is named after it (``kft_clk_thru_N_s1_net``), and the last stage drives
the port's net. The session places each stage buffer with its lower-left
corner at ``-at`` moved by the die's lower-left corner, in its orientation,
and fixed. The pins DEF lists every stage buffer under ``COMPONENTS``, in
the frame of the floorplan DEF like the pins::

    COMPONENTS 2 ;
    - kft_clk_thru_N_s1 BUFx2_ASAP7_75t_R + FIXED ( 117396 10260 ) N ;
    - kft_clk_thru_N_s2 BUFx2_ASAP7_75t_R + FIXED ( 54216 10260 ) N ;
    END COMPONENTS

The hardening flow places those cells from it before global placement and
keeps them there (see Stage buffers in the flow below).

The cell's input and output pins are found from its LEF (one signal input,
one signal output), so no pin name is assumed. Every added cell, every
added port net and every net into a stage is set dont_touch, and their
names go into ``MASTER.dont_touch`` (``inst NAME`` or ``net NAME`` a line),
which the hardening flow reads to keep them as written. The net of a tap's own port is
left alone, because the master's own logic hangs on it too. The resizer
cannot buffer such a net either, since it would buffer ahead of the kept
tap as well (RSZ-3006), so the test chip's flow keeps it as written from
global placement on (``flow/scripts/kept_loads.tcl``). An object that
already exists is kept if it is wired as the change list says, and refused
otherwise, so a change list can be applied to a netlist that already has it.

``write_verilog`` writes ports made through OpenDB as escaped scalars
(``\ld_data_i_ft0_in[3]``) but names their nets as bus bits, which other
readers take for an undeclared vector. The session therefore rewrites each
added group of bits as one vector port. A group with a gap in its bits stays
escaped, and its references are escaped to match. The planned ``top.v``
connects such a group bit by bit by its escaped names, and it does the same
for ports that the master's own netlist declares as escaped scalars.

OpenROAD escapes the brackets of an escaped name, and any slash or
backslash in it, when it reads a netlist. A master that declares
``\done_i[0]`` therefore has the port ``done_i\[0\]`` in its database, and
so has a master whose added group with a gap was read back from ``MASTER.v``
(``ld_data_i_ft0_in\[3\]``). The tool keeps calling such a port
``done_i[0]``, as the netlist reader does. Where it looks a port up in a
database, in the sessions of a plan or replay and in ``apply_changes``, it
takes the port of that name or else the escaped one. Where it reads port names from a
database, in the pins DEF that a replay writes and in the layouts of the
audit, it turns the escaped spelling back into the tool's name. Such
masters are planned, replayed and audited like any other. The pins DEF
spells a declared escaped scalar as DEF does (``done_i\[0\]``), so that
``read_def`` finds its port. An added group with a gap is still named by
bit there (see Limits), so the planner should give every added group
contiguous bits.

Stage buffers in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~

The test chip's hardening flow (``flow/orfs.mk``) puts the stage buffers in
two hooks of the ORFS floorplan stage:

#. ``flow/scripts/pins.tcl`` (``FOOTPRINT_TCL``, in ``2_1_floorplan``) moves
   every cell under ``COMPONENTS`` of the pins DEF to its place and
   orientation (``FLW-0919``), or lets ``kft::apply_changes`` do it when the
   flow replays a change list. The cells stay PLACED for now, because
   ``rtl_macro_placer`` in ``2_2_floorplan_macro`` stops on any fixed
   standard cell in the core (MPL-0050), even with every macro fixed.
#. ``flow/scripts/stage_taps.tcl`` (``POST_TAPCELL_TCL``, in
   ``2_3_floorplan_tapcell``) fixes them. ``tapcell`` inserts its tap and end
   cells (``TAPCELL_ASAP7_75t_R``, 25 um apart) without looking at placed
   standard cells, and where the rows are cut beside a macro's halo its end
   cells land on the stage buffers that the planner put next to the halo.
   The hook moves each such tap or end cell to the nearest free site of its
   row and logs it (``FLW-0946``), so the stage stays where the plan costed
   it. The summary line is ``[INFO FLW-0947] N stage buffers fixed, M tap
   cells moved off them``.

Global and detailed placement keep fixed cells where they are, and the
stage buffers and their nets are dont_touch through ``MASTER.dont_touch``
from the first hook on. On a plan of the second arrangement the flow moved
10 of the 300 end and tap cells of ``lsu`` off its 37 stage buffers, and 12
of the 1,318 end cells of ``seq`` off its 48. After global and detailed
placement of a copy of each floorplan, every stage buffer was still fixed
at its place and ``check_placement`` passed.

Replay
------

``kahoolawe-ft replay CONFIG -changes DIR -out DIR`` rebuilds every master's
pins and netlist from a plan's output folder for the floorplans and top DEF
that CONFIG names now. It works chip-wide, because a class is anchored on one
interface and both of its masters follow that anchor. When ``lsu`` is made
8.64 um taller and ``seq`` as much shorter, for example, the split between
them rises. The lanes' pins facing ``seq`` hang from the die's top edge and
stay, while ``seq``'s pins move 8.64 um down in its own frame to keep
meeting them, which a replay of ``seq`` alone could not know.

1. The model is read from CONFIG.
2. Every master's change list and ``plan.json`` are read from the folder. Each
   ``kft_class`` must match the plan's class (layer, interface, reference and
   offset) and each ``kft_pin`` its pin, otherwise the replay stops.
3. ``kft::resolve`` computes every class again from its anchor. It stops with
   ``{KFT REPLAY shadow}`` for a class that has moved into a shadow and
   ``{KFT REPLAY partner}`` for a class whose members no longer meet, or
   whose chip output no longer faces the die.
4. With every class of every master placed, the resolve compares the
   classes with each other and stops with ``{KFT REPLAY collision}`` (see
   Collisions below).
5. Both sides are then checked once more on their own. Every net of the
   planned ``top.v`` that joins two partitions, other than those that hold a
   terminal of a net the plan leaves unplanned, must have its pins on one
   layer at one point of the abutment, as placed at the resolved positions.
   The first net that fails names its class.
6. Each stage buffer of the plan is put at its offset from its pass's
   resolved input pin. Where one of those sites is no longer free, or the
   pass now needs another number of stages, the stages of that pass are
   placed again from their targets and the replay prints
   ``kahoolawe-ft: stages of MASTER BUFFER placed again``. The change
   lists must name the same stage buffers as ``plan.json``.
7. Only then does each master's session apply its change list, with the
   stage buffers of step 6 in place of its own, to a fresh database of its
   netlist, with the die of its current floorplan, and write
   ``MASTER.pins.def``, ``MASTER.v`` and ``MASTER.dont_touch``. The planned
   ``top.v`` is copied beside them, so the output folder can be audited as it
   is.

A pin is a rectangle on its layer, as wide as the layer's default width and
centred on its track, reaching ``pin_length`` into the partition from the die
edge. On unchanged floorplans the replay gives the same pins and netlists as
the plan itself.

Collisions
~~~~~~~~~~

Every class of one stretch hangs from the same reference (see Anchors in
``planning.rst``), but two groups with different references can still run
into each other when a reshape moves one reference toward the other. The
resolve therefore stops on either of these:

- two pins of one master on one edge and layer nearer than ``pin_pitch``
  tracks, the least spacing that placement allows (two ports on one track
  are the worst case),
- two pins of different instances that touch on one layer without carrying
  one net.

Two touching pins carry one net when the plan puts the same planned or
unplanned net on both at their sites and at most one of them is an output.
As in a plan, a slot input that no net uses at its site may also face an
output (a tie, an unused slot or a tap exit) or a pin of an unplanned net.
A slot input that a die-edge tie cell drives must touch nothing. The check
reads only the plan and the resolved pins, and it costs about 0.1 s on the
full-size first arrangement, against 5 to 8 s for the whole replay.

The message names the first pair of each kind, with their classes, the
master, edge, layer and track of the first and the instances, nets and chip
point of the second, followed by both counts. Before classes shared their
reference, the planner hung the 29 lane classes of the ``issue`` group that
lie nearer the ``seq``/``lsu`` split from the ``lo`` end of
``u_lane3.E-u_seq.W`` and the other 29 from the die's top edge. Replayed
with ``lsu`` 8.64 um taller and ``seq`` as much shorter, such a plan has the
lower half rise onto the upper one, and the replay stops with exit status 2
and writes nothing::

    kahoolawe-ft: error: resolved pins collide: lane ports issue_i[40] (class lane:issue_i[40]) and reset_i (class lane:reset_i) share track 2586 of M4 on edge E (124.140 um), and u_lane0/clk (lane input on edge E, net clk, class lane:clk) touches u_lane1/issue_i_thru_W[7] (lane output on edge W, net issue[7], class lane:issue_i[7]) on M4 at (27.648, 126.444) um. In all, 50 pin pairs of one master lie nearer than the pin pitch and 196 pin pairs of two instances touch without sharing a net. Plan the chip again on the current floorplans, with -previous naming this plan.json.

The way out is a new plan on the current floorplans that starts from the
old one::

    bin/kahoolawe-ft plan CONFIG -out DIR -previous PLANDIR/plan.json

It keeps every net whose driver and sinks are unchanged and moves only the
pins it must. On the reshape above it plans all 835 nets in 7.6 s, moves 52
pins off their anchors, and its audit passes.

The hardening flow can apply the same changes to a master that it has
already loaded, for example in a hook after the floorplan::

    package require kft
    kft::apply_changes $plan_dir/lane.changes.tcl -config $config -master lane

``apply_changes`` takes the change list or its folder. It resolves and checks
every class chip-wide as the replay does, refuses a loaded die whose size
differs from the floorplan in CONFIG, then adds the ports, buffers, stage
buffers, ties and nets that the netlist still lacks, places every pin and
stage buffer and sets dont_touch. The stage buffers go where the replay
would put them.

Audit
-----

``kahoolawe-ft audit CONFIG [-masters DIR]`` checks an assembled chip in two
ways. Every inter-partition net must connect by abutment alone, and the top
netlist must connect every net as the configuration's own netlist does. The
audit reads each master's layout, the top DEF, the top netlist to audit,
and the top and master netlists that CONFIG names. With ``-masters`` a
master's layout is the first of ``MASTER.odb``, ``MASTER.def`` and
``MASTER.pins.def`` found in DIR, and ``DIR/top.v`` is the netlist audited
when it is there, so a plan's output folder can be audited as it is.
Otherwise the layouts are the DEF files that CONFIG names, and the
configuration's top netlist is audited against itself.

In the top netlist of DIR a master has the ports of its own netlist in
CONFIG and those of its layout. A port that its layout gives no pin shape,
such as one of a net that the plan leaves unplanned at every site, is a
port without a pin. A DEF layout can name an escaped scalar and a vector
bit alike, as the pins DEF of a plan does. Where DIR also holds
``MASTER.v``, as a plan or replay folder does, its declarations therefore
decide which of the layout's ports are escaped scalars, and the top netlist
of DIR is held to the rule of Top netlist above. A port known only from a
DEF layout is taken for either, so a folder with DEF layouts and ``top.v``
but without ``MASTER.v`` can still hide a vector connected over escaped
scalars.

Stages
~~~~~~

Where DIR holds a master's change list beside its layout, every
``kft_stage`` of the change list must be an instance of its cell in the
layout, at its place and orientation and fixed. A missing, moved or
unfixed stage buffer is listed with the master and the cell, for example
``STAGE  lsu/kft_clk_thru_N_s1  is placed, not fixed``, and a line
``kahoolawe-ft: K of S stage buffers missing, moved or not fixed`` follows
the two counts. Any such buffer gives exit status 1. A replay's folder
holds no change lists, so its stage buffers are not checked.

Pins
~~~~

Each pin shape is mapped into the chip through its instance's origin and
orientation. A net of the audited netlist counts as inter-partition when
it reaches two or more partition instances. It is joined when the pins on
it connect through shapes of different partitions that are on one layer and
touch or overlap. A net that also reaches a chip port or a top-level cell
needs top-level wire and is listed, and so is a net with a port that has
no pin. A net that joins two ports of one partition, or chip ports alone,
crosses no abutment, so it also needs top-level wire and is counted and
listed. An unplanned net therefore stays listed until it is joined by some
other means.

A chip port is drawn at the top on its host's pin, so that pin must lie on
a die-facing stretch of the host instance (Interfaces in ``planning.rst``).
Every chip port whose net reaches exactly one partition instance is checked.
The pin is taken as mapped into the chip, and it must touch its instance's
outline on one edge. The band from that part of the edge out to the die
boundary, as wide as the pin, must be free of every other partition
instance. A port whose host port has no pin shape is listed as
``CHIP  P  no pin on I/Q``, and one whose pins all fail the test as
``CHIP  P  I/Q is not on a die-facing edge``. Here P is the chip port, I
the host instance and Q its port bit, and C below is the number of chip
ports checked. The line
``kahoolawe-ft: K of C chip ports not on a die-facing pin of their host``
follows the count of joined nets, and K above zero gives exit status 1.

A master's port width comes from its netlist, which is ``MASTER.v`` in DIR
where there is one and otherwise the master's netlist in CONFIG. A layout
that lacks one bit of a bus therefore has a port bit without a pin, and its
net is listed as ``NET  N  no pin on I/Q[k]`` (or with a ``CHIP`` line on a
chip port's host) instead of stopping the audit on a width mismatch. An
added port is known only from the layout when DIR holds no ``MASTER.v``, so
a missing bit of it still stops the audit there.

Netlist
~~~~~~~

A port that the master's own netlist lacks was added, and its name says
what it carries (Names in ``kahoolawe_ft.rst``):

.. list-table::
   :header-rows: 1

   * - added port
     - carries
   * - input ``S_in[i]``
     - its signal to the outputs ``S_out[i]``, ``S_out1[i]`` and so on of
       the same master
   * - output ``P_thru_E[i]`` or ``P_thru_E1[i]``
     - the signal of the master's own port ``P[i]``
   * - output ``Q_tie[i]`` or ``Q_tie_E[i]``
     - a constant
   * - any other
     - nothing the audit follows, and it is listed

Every net of the configuration's top netlist is followed from its driver
through the audited netlist, across each top net to the partition inputs
and chip outputs on it, and through a master only from a slot input to its
outputs or from an own port to its tap exits. The audit never passes
through a master's own logic, and it does not read the feedthrough buffers,
which the equivalence of the flattened netlists checks. Top-level cells
count as drivers, and every top cell and every tie output is followed the
same way. Each finding gets a line:

.. list-table::
   :header-rows: 1

   * - finding
     - line
   * - a driver misses a sink of its net
     - ``NET N  D does not reach S``
   * - a driver reaches an own port or chip output that is no sink of its
       net
     - ``NET N  D also reaches S``
   * - a top cell or a master tie reaches an own port or chip output
     - ``NET N  S is tied by T while D drives it in the configuration's
       netlist``
   * - a net of the audited netlist has two drivers
     - ``NET W  is driven by A and B in the audited top netlist``
   * - a net of the audited netlist has sinks but no driver
     - ``NET W  has no driver in the audited top netlist but reaches S``
   * - an added port of no kind above
     - ``PORT M/P  is neither in the master's own netlist nor a slot, tap or
       tie port``
   * - an input of a layout that the audited netlist does not know (only
       when that netlist is the configuration's)
     - ``PORT I/P  input of the layout that the top netlist F leaves
       undriven``

Here N is the net of the configuration's netlist, W the net of the audited
one, D the driver and S the sink, each as ``INST/PORT`` or ``chip port P``.
A tie put in place of a driver gives two lines on the net, and a tie put on
a driven net gives two drivers and a tie line. An unplanned net compares
equal, because ``top.v`` joins it by its own name. Both counts close the
output, and the exit status is 1 when either is above zero. On the tiny
chip below, a tie cell put in place of the driver of ``u_ctl``'s ``rdy_i``
gives

::

    NET  rdy  u_hub/rdy_o does not reach u_ctl/rdy_i
    NET  rdy  u_ctl/rdy_i is tied by top cell kft_tie_planted while u_hub/rdy_o drives it in the configuration's netlist
    kahoolawe-ft: 0 of 58 inter-partition nets not joined by touching pins
    kahoolawe-ft: 0 of 8 chip ports not on a die-facing pin of their host
    kahoolawe-ft: 2 differences from the configuration's netlist over 36 nets

and a pin moved by one track gives a line such as ``NET  ld_t0__u_t1[0]
u_hub/ld_o[0] does not touch u_t1/ld_i_ft0_in[0]``.

Checking it
-----------

``tests/cases/tiny`` is a small chip for this work: four tiles (two of them
mirrored) around a column of ``ctl`` above ``hub``, with one SRAM in the tile
and in the hub, a placement blockage and a routing blockage. Its floorplans
use the ASAP7 LEFs of the platform. ``reshape/`` holds the same chip with the
hub 5.76 um taller, its SRAM moved up with its N edge, and ``ctl`` as much
shorter. ``shrink/`` raises the split by 8.64 um, which leaves the tile's
group facing ``ctl`` a shorter stretch than its pins need, so the replay must
stop there. The end-to-end check runs in a few seconds::

    openroad -no_init -exit tests/cases/tiny/check.tcl

It plans the chip, elaborates the planned top with the master netlists in
Yosys (with blackbox cells made from the LEFs) and requires every wire to be
driven, audits the plan's own pins, replays the plan on the unchanged
floorplans and compares pins and netlists with the plan's, replays it on the
reshaped column and audits that, and applies a change list to a loaded master
as a flow hook does. It is also seen to fail where it must: an audit of a pin
moved by one track exits 1 and names it, the replay's own alignment check
stops on a moved pin, a replay onto a macro moved over the tile's pins or onto the
too short stretch of ``shrink/`` stops and names the class, a change list with an unknown cell stops the replay, and
a turned instance stops the plan. None of these writes an output. A
``top.v`` in which a tie cell replaces the driver of ``u_ctl``'s ``rdy_i``
passes the pin check but fails the audit, which names the tie and the
driver that no longer reaches the input, and a plan folder without its
``top.v`` fails the audit with every feedthrough input that the
configuration's netlist leaves undriven. A copy of the chip with rows in
every floorplan and ``stage_length`` at 5 um gets stage buffers, which must
be fixed components of the pins DEFs at their places and instances of the
netlists kept as written, and its audit must pass, while a stage buffer
moved by two rows, no longer fixed or left out makes the audit exit 1 and
name it. The check ends with a ``N passed, N failed`` line and exits 1 on
any failure.

Limits
------

- A pin layer with several different track patterns in its preferred
  direction is refused, not read.
- Routing blockages are not told apart by layer once they count, and a
  blockage shadows every pin layer of the edge it is near.
- A pins DEF names the ports of an added group with a gap in its bits as
  bus bits (``ld_data_i_ft0_in[3]``). ``read_def -floorplan_initialize`` on
  a database read from ``MASTER.v`` skips such a pin (``ODB-0247 skipping
  undefined pin``), because the port is ``ld_data_i_ft0_in\[3\]`` there.
  ``apply_changes`` and the test chip's pin hook find the port under either
  name.
- The SDC reader knows only ``create_clock`` and ``set_units``. Generated clocks
  are not read.
- The audit compares pin shapes and the top netlist. It does not see
  routing that would join two misaligned pins, a cross-boundary DRC needs
  the merged layout, and inside a master it trusts the names of the added
  ports.
- Classes share a reference only when they have the same two limits.
  Classes of one stretch whose limits differ, and groups on both sides of a
  limit that a reshape removes, can still collide, and the replay then stops
  rather than move a group. A stretch that becomes too short for its group
  stops the replay on the first pin that leaves it. Only a new plan with
  ``-previous`` serves those reshapes, and the swap of ``seq`` and ``lsu``
  in ``runs/first_replay.rst``.
- The collision check holds replayed pins to ``pin_pitch``, not to the wider
  spacing that spread groups were placed with. It reads which net a pin
  carries from the plan and not from ``top.v``, so a slot input that no net
  uses may face any output. A tie or unused slot that faced it in the plan
  and no longer does is caught by the alignment check of step 5, which
  follows ``top.v``.
