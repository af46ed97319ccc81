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
     - ``audit`` listed at least one net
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
a vertical one. Where a layer has several patterns, the first is used, which
is enough for the pin layers M4 to M7 of ASAP7.

Obstacles are the placed instances of class BLOCK, with their placed box and
halo, and the blockages. An unplaced macro is an input error. Placement
blockages always count, and routing blockages count only on a pin layer,
because a blockage on M2 does not keep a pin off M4. Blockages have no names
in DEF, so they are named by kind and order in the file
(``placement_blockage_0``, ``routing_blockage_0``). Reordering the blockages of
a floorplan therefore renames them, and an anchor on such a shadow no longer
resolves.

Master netlists
~~~~~~~~~~~~~~~

The master's module gives its ports, bit-blasted (``ld_data_i[3]``), with their
directions. The PINS of a floorplan DEF are not read, so the netlist alone
decides which ports a master has. Inout ports are refused. The standard-cell area is the sum of the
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

The driver of a net is a partition output or a chip input, and every
partition input and chip output on it is a sink. The reader stops on a
constant on a partition port, a port that the master lacks, a width that does
not match the port, a master port left without a net, a net with two drivers
or none, and an instance that the top DEF does not place (or the reverse).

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
   * - ``kft_tie``
     - creates the tie cell on the output port
   * - ``kft_pin``
     - places the pin, fixed, on the die edge (replay only)

The cell's input and output pins are found from its LEF (one signal input,
one signal output), so no pin name is assumed. Every added cell and every
added port net is set dont_touch, and their names go into
``MASTER.dont_touch`` (``inst NAME`` or ``net NAME`` a line), which the
hardening flow reads to keep them as written. The net of a tap's own port is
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
escaped, and its references are escaped to match. Note that OpenROAD reads
such a port back under a different name (``ld_data_i_ft0_in\[3\]``), so the
planner should give every added group contiguous bits.

Replay
------

``kahoolawe-ft replay CONFIG -changes DIR -out DIR`` rebuilds every master's
pins and netlist from a plan's output folder for the floorplans and top DEF
that CONFIG names now. It works chip-wide, because a class is anchored on one
interface and both of its masters follow that anchor. When ``lsu`` is made
8.64 um taller and ``seq`` as much shorter, for example, the split between
them rises, and the pins of ``seq`` and of the lanes that face it must move
together.

1. The model is read from CONFIG.
2. Every master's change list and ``plan.json`` are read from the folder. Each
   ``kft_class`` must match the plan's class (layer, interface, reference and
   offset) and each ``kft_pin`` its pin, otherwise the replay stops.
3. ``kft::resolve`` computes every class again from its anchor. It stops with
   ``{KFT REPLAY shadow}`` for a class that has moved into a shadow and
   ``{KFT REPLAY partner}`` for a class whose members no longer meet.
4. Both sides are then checked once more on their own. Every net of the
   planned ``top.v`` that joins two partitions must have its pins on one layer
   at one point of the abutment, as placed at the resolved positions. The
   first net that fails names its class.
5. Only then does each master's session apply its change list to a fresh
   database of its netlist, with the die of its current floorplan, and write
   ``MASTER.pins.def``, ``MASTER.v`` and ``MASTER.dont_touch``. The planned
   ``top.v`` is copied beside them, so the output folder can be audited as it
   is.

A pin is a rectangle on its layer, as wide as the layer's default width and
centred on its track, reaching ``pin_length`` into the partition from the die
edge. On unchanged floorplans the replay gives the same pins and netlists as
the plan itself.

The hardening flow can apply the same changes to a master that it has
already loaded, for example in a hook after the floorplan::

    package require kft
    kft::apply_changes $plan_dir/lane.changes.tcl -config $config -master lane

``apply_changes`` takes the change list or its folder. It resolves and checks
every class chip-wide as the replay does, refuses a loaded die whose size
differs from the floorplan in CONFIG, then adds the ports, buffers, ties and
nets that the netlist still lacks, places every pin and sets dont_touch.

Audit
-----

``kahoolawe-ft audit CONFIG [-masters DIR]`` checks that every inter-partition
net of an assembled chip connects by abutment alone. It reads each master's
layout, the top DEF and the top netlist. With ``-masters`` a master's layout is
the first of ``MASTER.odb``, ``MASTER.def`` and ``MASTER.pins.def`` found in
DIR, and ``DIR/top.v`` replaces the configuration's top netlist when it is
there, so a plan's output folder can be audited as it is. Otherwise the layouts
are the DEF files that CONFIG names.

Each pin shape is mapped into the chip through its instance's origin and
orientation. A net counts as inter-partition when it reaches two or more
partition instances. It is joined when the pins on it connect through shapes
of different partitions that are on one layer and touch or overlap. A net
that also reaches a chip port or a top-level cell needs top-level wire and is
listed. Each listed net gets one line with the reason, and the exit status is
then 1.

::

    NET  ld_t1[0]  u_hub/ld_o[2] does not touch u_t1/ld_i[0]
    kahoolawe-ft: 1 of 29 inter-partition nets not joined by touching pins

Checking it
-----------

``tests/cases/tiny`` is a small chip for this work: four tiles (two of them
mirrored) around a column of ``ctl`` above ``hub``, with one SRAM in the tile
and in the hub, a placement blockage and a routing blockage. Its floorplans
use the ASAP7 LEFs of the platform. ``reshape/`` holds the same chip with the
hub 8.64 um taller, its SRAM moved up with its N edge, and ``ctl`` as much
shorter. The end-to-end check runs in a few seconds::

    openroad -no_init -exit tests/cases/tiny/check.tcl

It plans the chip, elaborates the planned top with the master netlists in
Yosys (with blackbox cells made from the LEFs) and requires every wire to be
driven, audits the plan's own pins, replays the plan on the unchanged
floorplans and compares pins and netlists with the plan's, replays it on the
reshaped column and audits that, and applies a change list to a loaded master
as a flow hook does. It is also seen to fail where it must: an audit of a pin
moved by one track exits 1 and names it, the replay's own alignment check
stops on a moved pin, a replay onto a macro moved over the tile's pins stops
and names the class, a change list with an unknown cell stops the replay, and
a turned instance stops the plan. None of these writes an output. The check
ends with a ``N passed, N failed`` line and exits 1 on any failure.

Limits
------

- Only the first track pattern of a layer is read.
- Routing blockages are not told apart by layer once they count, and a
  blockage shadows every pin layer of the edge it is near.
- The SDC reader knows only ``create_clock`` and ``set_units``. Generated clocks
  are not read.
- The audit compares pin shapes only. It does not see routing that would join
  two misaligned pins, and a cross-boundary DRC needs the merged layout.
