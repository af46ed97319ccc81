User guide
==========

kahoolawe-ft plans the boundary of every partition of an abutted chip in one
run at floorplan. For a block owner it replaces running the stock pin placer
on one partition alone and threading feedthroughs by hand. The tool
reads the whole chip, decides for every net between partitions which
partitions it crosses and which feedthrough of each master carries it, and
gives each master one pin set that lines up with its neighbours at every site
and in both orientations. No pin sits in the shadow of a macro or blockage,
and every pin is on a legal track.

You get back, for your master:

- its pins as DEF, fixed on the die edge,
- its netlist with the added feedthrough ports, buffers and tie cells, and the
  list of those objects to keep as written,
- its boundary budgets as SDC, valid at every site,
- a change list that replays on a fresh database.

The pins are held relative to partition edges and macros. When a neighbour is
reshaped or an instance moves, a replay gives the new pins without a new plan.
After a netlist drop, a plan made against the earlier one keeps the pins of
every net whose connectivity is unchanged. A master that gains feedthroughs
must be hardened again, and all its copies carry them.

The tool runs inside OpenROAD. ``bin/kahoolawe-ft`` starts the ``openroad``
found on the path, or the binary that ``KFT_OPENROAD`` names. Usually one
person plans the whole chip and hands each owner the files of their master.
A plan of the test chip takes about 12 seconds.

The examples below use the tiny chip of ``tests/cases/tiny``, which has four
copies of a ``tile`` master (two of them mirrored) around a column of ``ctl``
above ``hub``. Its configuration reads the ASAP7 files of the platform through
``$env(FLOW_HOME)``, so that variable must be set (``/opt/orfs/flow`` on our
machines). To follow along, copy it to a folder of your own under
``build/``::

    mkdir -p build/tiny-work
    cp tests/cases/tiny/*.v tests/cases/tiny/*.def tests/cases/tiny/*.sdc \
       tests/cases/tiny/tiny.cfg build/tiny-work/
    cp -r tests/cases/tiny/reshape tests/cases/tiny/shrink build/tiny-work/

The formats of every file named here are specified in ``kahoolawe_ft.rst``,
the planning rules and budgets in ``planning.rst``, and the readers, replay
and audit in ``io.rst``.

Preparing the inputs
--------------------

The tool needs six kinds of file. Every one of them is read and checked before
anything is written.

.. list-table::
   :header-rows: 1

   * - input
     - what it must hold
   * - top netlist
     - Structural Verilog of the top module with its chip ports, one instance
       per partition and the nets between them. Every instance is of a master
       named in the configuration, and there are no other cells. Every port of
       every instance is connected to a net, never to a constant, and every
       net has exactly one driver (a partition output or a chip input).
       ``assign`` between nets is allowed and joins them.
   * - master netlist
     - One file per master whose module has the master's name, normally the
       synthesized netlist. Its ports decide the master's ports, because the
       pins of the floorplan DEF are not read. Every cell in it must be in one
       of the LEFs, and ports are inputs or outputs (inout is refused).
   * - master floorplan DEF
     - The die area (at any origin), the ``TRACKS`` of the pin layers, every
       macro placed with its halo, and the placement blockages and the routing
       blockages on pin layers. No pins are needed. An ORFS floorplan written
       out as DEF serves.
   * - top DEF
     - The die area and one component per partition instance, whose cell is
       the master's name, placed with orientation N, FN, FS or S. Partitions
       must abut wherever a net has to cross, must not overlap and must lie
       inside the die.
   * - chip SDC
     - ``create_clock`` on chip ports, and whatever the chip says about its
       ports: input and output delays, clock uncertainty and groups,
       exceptions between chip ports and clocks, driving cells and loads.
   * - LEF and Liberty
     - The technology LEF first, then the standard-cell and macro LEFs. They
       must define every cell of the netlists and the buffer and tie cells of
       the settings. From the Liberty files the tool reads only the function
       of the buffer cells, to refuse an inverter with the same pins. Cell
       areas come from the LEFs and hop delays from the settings.

Some details matter more than they appear:

- The tracks of two abutting partitions must coincide on every pin layer that
  both use, also where one of them is mirrored. Where a master height makes
  this impossible for one layer, leave that layer out of ``pin_layers`` for
  those edges. The second arrangement of the test chip uses only M4 on W and E
  for this reason.
- Only the first ``TRACKS`` pattern of a layer is read.
- Blockages have no names in DEF, so the tool names them by kind and order in
  the file (``placement_blockage_0``, ``routing_blockage_0``). Keep their order
  when you edit a floorplan, because a pin anchored on a blockage's shadow
  follows the blockage of that number.
- An unused feedthrough input that faces the die is driven by a tie cell in
  the top. Leave a strip between such an edge and the die boundary for those
  cells. The first arrangement of the test chip leaves 1.728 um.
- A chip port whose net reaches more than one partition needs a ``host`` in
  the configuration, the instance whose die-facing edge holds it. The host
  must face the die.
- Times in the SDC are in ps unless ``set_units -time ns`` says otherwise.
  Generated clocks are not read, and ``-reference_pin`` on a port delay is
  refused. Exceptions are passed to the masters only when ``-from`` and
  ``-to`` name chip ports or clocks and there is no ``-through``.

The configuration
-----------------

The configuration is a Tcl script, read in a safe interpreter. This is the
tiny chip's:

::

    set platform $env(FLOW_HOME)/platforms/asap7
    lef $platform/lef/asap7_tech_1x_201209.lef \
        $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
        $platform/lef/fakeram7_64x21.lef
    liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
    top -verilog top.v -def top.def -module tiny
    sdc chip.sdc
    master tile -verilog tile.v -def tile.def
    master hub -verilog hub.v -def hub.def
    master ctl -verilog ctl.v -def ctl.def
    host clk u_ctl

The commands are ``lef``, ``liberty``, ``top``, ``sdc``, ``master``, ``host``
and ``option``. File names count from the configuration's folder, also in
the two file settings below, and ``$env(NAME)`` and ``set`` work as in Tcl.
The test chip's flow writes its configuration as ``chip.cfg`` beside the
floorplans (``flow/scripts/tool_config.tcl``).

A setting is changed with ``option NAME VALUE``. The defaults are those the
test chip was planned with. The table says when to change each one, and
``kahoolawe_ft.rst`` defines them exactly.

.. list-table:: Settings
   :header-rows: 1

   * - name
     - default
     - when to change it
   * - ``pin_layers``
     - ``{W {M4 M6} E {M4 M6} S {M5 M7} N {M5 M7}}``
     - When a layer is reserved for something else, or its tracks cannot
       line up across a mirrored abutment (the plan stops with ``grid``).
       The first layer of a list is preferred.
   * - ``pin_pitch``
     - 2
     - Raise it when the router has trouble reaching neighbouring pins. It is
       counted in tracks.
   * - ``pin_spread``
     - 3
     - Set 1 to pack every bus at ``pin_pitch``. The planner already lowers it
       by itself when spread pins run out of tracks, and records the value it
       used in ``plan.json``.
   * - ``pin_length``
     - 0.2
     - When your flow's pin access needs deeper or shallower pins (um).
   * - ``shadow_depth``
     - 2.0
     - Raise it when pins next to a macro are hard to route, lower it to win
       tracks beside macros (um, halo included).
   * - ``edge_margin``
     - 1.0
     - Lower it when short interfaces run out of tracks, raise it when the
       corners of a partition are crowded (um).
   * - ``buffer``
     - ``BUFx2_ASAP7_75t_R``
     - When the team uses another feedthrough buffer. It must have the signal
       input ``A`` and the output ``Y = A``, and its library must be in the
       hardening flow (the test chip's flow keeps RVT for this cell).
   * - ``clock_buffer``
     - empty
     - To give the clock taps and their stages a stronger cell than
       ``buffer`` (see A clock feedthrough cell below). Empty keeps
       ``buffer`` for them too.
   * - ``tie_high``, ``tie_low``
     - ``TIEHIx1_ASAP7_75t_R H``, ``TIELOx1_ASAP7_75t_R L``
     - When other tie cells are used. Give the cell and its output pin.
   * - ``stage_length``
     - 64
     - Lower it when long feedthroughs or clock taps miss the transition
       limit after hardening, raise it for a buffer that drives farther
       (um). A longer pass gets stage buffers, and each one is paid in every
       copy of the master.
   * - ``hop_delay``, ``hop_wire``, ``tap_delay``
     - ``{max 30 min 6}``, ``{max 0.75 min 0.1}``, ``{max 60 min 0}``
     - After hardened feedthroughs have been measured on a new layout or
       process corner. They set what a feedthrough costs and therefore every
       budget.
   * - ``clock_hop_delay``, ``clock_hop_wire``
     - ``{max 103 min 36}``, ``{max 0.37 min 0.28}``
     - After clock taps have been measured on an assembled chip with both
       sides of every boundary net extracted. They set when the clock
       reaches each site, which picks the clock's route and shifts every
       budget between sites.
   * - ``clock_stage_delay``
     - empty (each stage costs ``clock_hop_delay``)
     - After staged clock taps have been measured. A middle stage drives
       only its wire and the next stage, so it takes less than a tap that
       drives a clock root. On case A, ``{max 57 min 17}`` covers ``lsu``'s
       staged taps (``runs/hop_measurements.rst``).
   * - ``corner_ratio``
     - 2.0
     - When the slow and fast corners change. It is the slow-corner delay per
       ps of fast-corner delay of a hold buffer chain. Without
       ``hold_reserve`` it only decides which hold minimums are listed as
       budget warnings. A BUFx2 chain behind the lane's ``issue_i`` took
       28.3 ps a cell slow against 11.3 ps fast (2.5) in signoff's timing.
   * - ``hold_reserve``
     - empty
     - When masters miss hold on inputs whose setup slack is used up by
       their hold buffers. It is the hold in ps at the fast corner that
       every input needs beyond its minimum. The sink's share of a crossing
       then grows by half of ``corner_ratio`` times the minimum plus the
       reserve, taken from the driver's share as far as the driver keeps
       ``output_reserve``. On the first arrangement, 40 with
       ``corner_ratio`` 2.5 moves 108 ps of the lane's ``issue_i`` path
       from ``seq``'s output to the lane.
   * - ``output_reserve``
     - 250
     - With ``hold_reserve``, when a registered output of a driver needs
       more than 250 ps of a crossing at the slow corner.
   * - ``clock_margin``
     - 0.10
     - The share of the period kept out of every boundary budget. Raise it for
       more margin at assembly, lower it when budget warnings show that the
       period is too tight.
   * - ``clock_reference``
     - empty
     - Set it for every master that is hardened with a propagated clock (see
       below).
   * - ``block_environment``
     - empty
     - An SDC file of the team's derates, driving cells and loads, copied into
       every master SDC.

Both files must be readable when the tool runs. The contents of
``block_environment`` are copied into each master SDC, so that file is not
needed later. ``clock_reference`` is written into each master SDC as a
``source`` of the file's absolute path, so the file must also exist at that
path on the machine that hardens the master. The test chip uses
``/opt/signoff/sdc.tcl`` and ``tests/cases/chip/sdc/block.sdc``.

The planner can pull the pins of a bus toward the logic behind it (the
``preferred`` points of a master in ``planning.rst``), but the configuration
has no command for them yet. From the command line the pins of a bus gather
around the middle of the stretch they may use.

A clock feedthrough cell
~~~~~~~~~~~~~~~~~~~~~~~~

The last buffer of a clock tap drives the next partition's clock root,
which is two BUFx24 cells once that partition's tree is built. A BUFx2 is
weak for that load, and every site down a chain of lanes pays for it in
its clock arrival and in the hold minimums of its inputs. Timed flat on a
hardened first arrangement, a lane clock hop took 21.9 ps at the fast
corner with a BUFx6f tap against 38.0 ps with BUFx2. The section A stronger
tap of ``runs/clock_calibration.rst`` gives the other hops at both corners.

The cell of the clock nets is set on its own::

    option clock_buffer BUFx6f_ASAP7_75t_R

Every tap and feed buffer of a clock net then takes that cell, and so do
the stage buffers of its long passes, while data feedthroughs keep
``buffer``. The planner reads no cell delays, so ``clock_hop_delay`` and
``clock_hop_wire`` must be measured again for the cell chosen, as
``runs/clock_calibration.rst`` does for BUFx2. Until then the clock's route
and every budget still assume BUFx2 taps. Like ``buffer``, the cell needs
its library in the hardening flow.

Planning the chip
-----------------

::

    bin/kahoolawe-ft plan CONFIG -out DIR [-previous PLAN]

``-out`` names the output folder, which is created if needed. ``-previous``
names the ``plan.json`` of an earlier plan and is used after a netlist drop
(below). For the tiny chip::

    $ bin/kahoolawe-ft plan build/tiny-work/tiny.cfg -out build/tiny-work/plan
    kahoolawe-ft: 36 nets, 0 unplanned, outputs in build/tiny-work/plan
    kahoolawe-ft: runtime 0.6 s (read 0.2 s, plan 0.1 s, write 0.3 s)

The outputs are written into a folder beside ``DIR`` and moved into it only
when all of them have been made, so a run that stops leaves ``DIR`` as it
was.

.. list-table:: Outputs of a plan
   :header-rows: 1

   * - file
     - contents
     - goes to
   * - ``MASTER.pins.def``
     - every port's pin, fixed on the die edge, in the frame of the
       master's floorplan DEF, except the ports without pins (see Unplanned
       nets)
     - the owner's floorplan
   * - ``MASTER.v``
     - the master netlist with the feedthrough ports, buffers, taps and tie
       cells added (names with ``kft_``, ``_ft``, ``_thru`` or ``_tie``)
     - the owner's flow, in place of the synthesized netlist
   * - ``MASTER.dont_touch``
     - what the tool added, one ``inst NAME`` or ``net NAME`` a line
     - the owner's flow, before any repair step
   * - ``MASTER.sdc``
     - the clocks, the chip SDC's constraints moved onto the master's ports,
       the boundary budgets and the limits of every feedthrough
     - the owner's flow, in place of the master SDC
   * - ``MASTER.changes.tcl``
     - the same changes as commands relative to the floorplan
     - ``replay``
   * - ``top.v``
     - the top netlist of the assembled chip, with every planned net split
       into its hops, the die-edge tie cells, and every unplanned net as
       the input netlist connects it
     - assembly and ``audit``
   * - ``plan.json``
     - the whole plan
     - ``replay`` and the next ``plan -previous``
   * - ``report.txt``
     - every net's path or the reason it was left unplanned, the ties, the
       ports without pins, the counts per master and the budget warnings
     - everyone

A plan of unchanged inputs gives the same files, byte for byte, apart from
the runtime line of the report.

Taking the outputs into your flow
---------------------------------

The hardening flow of this repository (``flow/orfs.mk``) is our worked
example. It hardens the three masters of the test chip from a plan folder,
which must be given as an absolute path because the recipe runs in
``flow/``::

    make -C flow harden SOURCE=$PWD/build/kft/first VARIANT=kft

Each master's files enter ORFS as follows.

.. list-table::
   :header-rows: 1

   * - output
     - flow variable
     - what the flow does with it
   * - ``MASTER.v``
     - ``NETLIST``, exported as ``SYNTH_NETLIST_FILES``
     - Synthesis takes the netlist as it is, so the feedthroughs are not
       optimized away.
   * - ``MASTER.dont_touch``
     - ``DONT_TOUCH``, read by ``flow/scripts/dont_touch.tcl`` as
       ``PRE_FLOORPLAN_TCL``
     - Every listed cell and net is set dont_touch before the floorplan, and
       the log says ``[INFO FLW-0913] N objects kept as written``.
   * - ``MASTER.pins.def``
     - ``PINS``, read by ``flow/scripts/pins.tcl`` as ``FOOTPRINT_TCL``
     - Every pin is created on its layer, FIRM, in place of the stock pin
       placement (``[INFO FLW-0926] N pins fixed from ...``).
   * - ``MASTER.changes.tcl``
     - ``CHANGES``, exported as ``BLOCK_CHANGES``
     - Used only when the folder has no ``MASTER.pins.def``. The same hook
       then applies the change list to the loaded floorplan with
       ``kft::apply_changes`` (see Replaying), which needs
       ``BLOCK_TOOL_CONFIG`` to name a configuration of the current
       floorplans (FLW-0929).
   * - ``MASTER.sdc``
     - ``SDC``, exported as ``SDC_FILE`` and ``BLOCK_SDC``
     - The master is timed with it throughout, and
       ``flow/scripts/post_cts.tcl`` reads it again once the clock tree is
       built.

The pin hook stops with FLW-0928 when any port is still without a pin
afterwards, which is the case for the ports without pins of the report.

A port that the master's netlist declares as an escaped scalar
(``\done_i[0]``) is ``done_i[0]`` in the report, the plan and the change
list, and ``done_i\[0\]`` in the pins DEF and in the database that
OpenROAD reads from ``MASTER.v``, so ``read_def`` places its pin. The one
exception is an added group of feedthrough ports with a gap in its bits,
which the pins DEF names by bit. A flow of your own that reads the pins DEF
with ``read_def -floorplan_initialize`` skips such pins with ODB-0247, so it
must use ``kft::apply_changes``, which finds the port under either name.

To harden from a change list instead of a pins DEF, give a folder with
``MASTER.v``, ``MASTER.sdc``, ``MASTER.dont_touch`` and
``MASTER.changes.tcl`` but no ``MASTER.pins.def``. The flow does not set
``BLOCK_TOOL_CONFIG``, so it must be in the environment of ``make``. The
test chip's own configuration is ``build/flow/first/floorplan/chip.cfg``::

    BLOCK_TOOL_CONFIG=$PWD/build/flow/first/floorplan/chip.cfg \
        make -C flow harden SOURCE=$PWD/build/kft/first-changes VARIANT=kft

Three more hooks keep the added cells intact and powered through placement
and clock tree synthesis:

- ``flow/scripts/kept_supply.tcl`` (``POST_PDN_TCL``) joins the kept cells
  to VDD and VSS. ``global_connect`` skips every dont_touch cell (ODB-0383),
  which would leave the feedthrough buffers and ties without supply in the
  database. The hook lifts the mark for the connection alone and sets it
  again. The log line is ``[INFO FLW-0914] N kept cells joined to the supply
  nets``, and a supply pin that is still open stops it with FLW-0915.
- ``flow/scripts/kept_loads.tcl`` (``PRE_GLOBAL_PLACE_TCL``) deals with an
  input port whose net feeds a kept tap buffer and the master's own logic.
  The resizer would try to buffer ahead of every load of that net and stop
  at the kept one (RSZ-3006). Holding the whole net as written avoids that,
  but the master's own registers behind the port are loads of that net too,
  so hold repair could then add no delay ahead of them, although that is
  where the port's hold minimum must be met. The hook therefore moves the
  other loads behind a buffer of its own (``split_PORT``, a
  ``BUFx2_ASAP7_75t_R`` whatever the ``buffer`` setting says) and holds
  only the port net, which then feeds the kept cells and that buffer. The
  log line is ``[INFO FLW-0933] N port nets into kept cells split from the
  other logic and kept as written``. Clock nets are left to the tree
  builder.
- ``flow/scripts/pre_cts.tcl`` takes the clock tap buffers off the clock net
  while the tree is built, because the tree builder stops (ODB-0370) when it
  tries to move a dont_touch cell onto a leaf. ``post_cts.tcl`` hangs them
  back on the root net, so the next partition's clock passes one buffer and
  never a leaf of this tree (FLW-0951 and FLW-0952).

A pass through a master longer than ``stage_length`` (64 um by default)
gets stage buffers, and they arrive in ``MASTER.pins.def`` under
``COMPONENTS`` with their places, in ``MASTER.v`` behind the hop's buffer
and in ``MASTER.dont_touch``. On the second arrangement ``lsu`` carries 34
of them, on its clock taps of up to 178 um to the far lanes and its long
``done`` feeds, and ``seq`` 48, on its ``issue_o`` taps. Two hooks place
them:

- ``flow/scripts/pins.tcl`` moves every stage buffer to its place and
  orientation with the pins (``[INFO FLW-0919] N stage buffers placed``).
  It leaves them unfixed, because macro placement stops (MPL-0050) on a
  fixed standard cell in the core.
- ``flow/scripts/stage_taps.tcl`` (``POST_TAPCELL_TCL``) fixes them once the
  tap and end cells are in. ``tapcell`` does not look at placed standard
  cells, and where the rows are cut at a macro's halo an end cell can land
  on a stage that the plan put beside the halo. The hook moves such a tap or
  end cell to the nearest free site of its row (FLW-0946) and leaves the
  stage where the plan put it. On the second arrangement's ``lsu`` it moved
  10 end cells, and on ``seq`` 12 by up to 1.89 um.

The plan costed each stage at its place, so a stage buffer that the flow
moves breaks the budgets. ``kahoolawe-ft audit CONFIG -masters DIR``, with
the hardened ``MASTER.odb`` beside ``MASTER.changes.tcl`` in DIR, lists
every stage buffer that is missing, moved or not fixed, and every
feedthrough, tap or stage buffer of another cell than the change list
names. Raise ``stage_length`` if your buffer drives farther, and lower it
if a long tap misses the transition limit after hardening. Every stage is
paid in each copy of its master.

If your master goes through another flow, it must do the same seven things:

- take ``MASTER.v`` without synthesizing it again,
- set dont_touch on everything in ``MASTER.dont_touch`` before any repair,
- place the pins of ``MASTER.pins.def`` fixed, and its stage buffers fixed
  where it puts them,
- connect the supply pins of the kept cells,
- put the other loads of a port net into a kept tap behind a buffer, and
  keep only the port net as written,
- keep clock taps out of the clock tree.

Budgets and ``clock_reference``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``MASTER.sdc`` gives each port the share of a crossing path that your master
may spend, taken at the tightest of its sites, so one SDC holds for every
copy. Feedthrough and tap pairs get ``set_max_delay`` and ``set_min_delay``
limits with ``-ignore_clock_latency``. Under the heading ``feedthroughs,
clock taps and ties, on the ideal clock`` the zero port delays only mark those
ports as constrained, and the limits after them decide. Do not edit the
budgets by hand. If your master cannot meet them, say so to whoever plans the
chip, because the other end of the path was given the rest.

With ``option clock_reference FILE`` the budget delays count from your
master's own mean clock arrival instead of the clock port:

::

    source /opt/signoff/sdc.tcl
    set kft_clock(clk) [at_mean_arrival clk]
    set_input_delay {*}$kft_clock(clk) -max 240 [get_ports {ld_i[0]}]

FILE must define ``at_mean_arrival CLOCK``, which gives ``-clock CLOCK``
before the tree is built and ``-clock CLOCK -reference_pin PIN`` after it.
The flow must therefore read the SDC again after clock tree synthesis, as
``post_cts.tcl`` does. Without ``clock_reference`` the budgets count from
the ideal clock port, and hold repair then adds thousands of buffers behind
the inputs. Delays that come from chip ports stay on the clock itself under
``chip ports, on the clock itself``, because the chip SDC already counts the
site's clock arrival.

The top
~~~~~~~

``top.v`` is the top netlist for assembly. A net that crosses partitions is
split into one wire per hop (``ld_t0__u_t1`` where the net enters ``u_t1``).
An unplanned net keeps its own name and joins its terminals as the input
netlist does, and a chip port of another name is joined to it by an
``assign``. The die-edge tie cells (``kft_tie_INST_PORT``) drive the unused
feedthrough inputs that face the die, and the report gives each one's place
in the strip. The test chip's flow places, powers and routes them with
``make -C flow tie-strip VARIANT=NAME SOURCE=DIR``.

Reading the report
------------------

``report.txt`` has one line per net bit between partitions or chip ports,
sorted by name. Lines of the tiny chip:

::

    clk  planned    PATH  clk > u_ctl > u_t1 > u_t0 | u_ctl > u_t2 > u_hub | u_ctl > u_t2 > u_t3
    done_t0  planned    PATH  u_t0 > u_t1 [done_o_ft0] > u_ctl
    op[0]  planned    PATH  u_ctl > u_t1 > u_t0 | u_ctl > u_t2 > u_t3
    st_t3[0]  planned    PATH  u_t3 > u_t2 [st_o_ft0] > u_hub

A path runs from the driver to a sink. A partition with a slot name in
brackets carries the net on that feedthrough. A partition without one between
the ends is a tap, which uses the net itself and passes it on (``u_t1`` for
``op[0]``). A net with several sinks prints each path from its root to a leaf,
separated by ``|``, and chip ports stand at the ends (``clk``).

The net lines are followed by these sections:

.. list-table::
   :header-rows: 1

   * - section
     - contents
   * - ``DEDICATED SLOTS``
     - hops that got a feedthrough of their own (``B_ft_INST``) because the
       shared slot could not serve them. Its buffers are used at one site but
       sit in every copy of the master.
   * - ``TIES``
     - tie outputs added to masters (``master tile port ld_i_ft0_in_tie[0]
       value 0``) and die-edge tie cells of the top with their place
   * - ``PORTS WITHOUT PINS``
     - ports whose net is unplanned at every site of their master
       (``master tile port stat_i``), or ``none``
   * - ``MASTERS``
     - per master the number of sites, pins, feedthrough buffers, tap
       buffers and tie cells
   * - ``BUDGET WARNINGS``
     - paths and ports whose budgets do not add up (below), left out when
       there are none
   * - ``RUNTIME``
     - the planner's time

Unplanned nets
~~~~~~~~~~~~~~

A net that the planner cannot serve is listed with its reason:

::

    NAME  unplanned  REASON  TEXT

Such a net keeps the connection of the input netlist. It gets no hops,
slots or ties, and ``top.v`` joins its terminals by a wire of its own name.
What its ports get depends on the other sites of their master:

- A port whose net is unplanned at every site gets no pin. It is left out of
  ``MASTER.pins.def`` and the change list, and the report lists it under
  ``PORTS WITHOUT PINS``. Its pin is for the block's own pin placer, and the
  flow's pin hook stops with FLW-0928 until it has one, so add it to
  ``MASTER.pins.def`` before hardening.
- A port whose net is planned at some other site keeps the pin that the
  planned nets give it, at every site. Where its own net is unplanned that
  pin is never tied, and it may face only nothing, a pin of the same net or
  an unused feedthrough input, which then hangs on the unplanned net in
  ``top.v``. Anything else stops the planner with ``tracks`` (see the
  Planning messages).

An unplanned net between two partitions is listed by ``audit`` until its
pins meet. Either remove the cause and plan again, or place the pins of
that net by hand on both sides so that they meet.

For example, join each tile's new output ``stat_o`` to its own input
``stat_i`` through a wire ``back[i]`` of the top:

::

    back[0]  unplanned  REASON  joins two ports of u_t0
    ...
    PORTS WITHOUT PINS
      master tile port stat_i
      master tile port stat_o

Every other pin of the chip is the same as without ``stat_i`` and
``stat_o``. The pin hook then stops on the tile with ``[ERROR FLW-0928] 2
ports have no pin, among them stat_i stat_o``, and the audit lists each
wire, as in ``NET  back[0]  joins stat_i and stat_o of u_t0, which needs a
top-level wire``.

.. list-table:: Reasons
   :header-rows: 1

   * - reason
     - cause
     - what to do
   * - ``joins chip ports only``
     - The net connects chip ports and no partition, so only a top-level wire
       could carry it.
     - Route it through a partition in the RTL, or accept a top wire.
   * - ``has no sink``
     - Nothing reads the net, such as the open output of the last lane of a
       neighbour chain.
     - Nothing, when the output is meant to be open. Its port takes the pin
       that the master's other sites give it.
   * - ``joins two ports of INST``
     - The net leaves and enters the same instance, which needs a wire
       outside it.
     - Join the two ports inside the master, or pass the net through a
       neighbour in the RTL.
   * - ``no route gives MASTER port PORT one edge at every site``
     - The copies of a master meet the net's other ends on different edges.
       Routes up to two partitions longer were tried for the whole group of
       nets on that port, and in the cheapest combination this net is left
       over. Nets kept from an earlier plan come first, so new nets are the
       ones left over.
     - Give the master separate ports for the sites that differ, or change
       the arrangement or orientations.
   * - ``no slot serves it (DETAIL)``
     - Neither the shared feedthrough nor a slot of its own fits this hop.
       DETAIL names the conflict, for example ``port P of M would sit on
       edges W and E``, ``PIN at INST already carries NET``, ``A and B are
       already bound to other positions`` or ``A and B would share one
       position``.
     - Usually a slot of its own beside a copy of the same master that uses
       the shared slot (see Limits). Register the net in a neighbour or
       change the arrangement.

Budget warnings
~~~~~~~~~~~~~~~

A warning means that a budget cannot be met as planned. The plan is still
written. The tiny chip has none as it stands. With its clock cut to 120 ps
(``set clk_period 120`` in ``chip.sdc``) and its chip port delays raised to
1.1 periods, the report has all three kinds (one line of each shown):

::

    BUDGET WARNINGS
      done_t0: -10.0 ps left for the ends of u_t0 to u_ctl
      tile op_i[0]: holds 32.5 ps at the fast corner (op[0] at u_t0), about 65 ps slow, over its maximum of 44 ps (op[0] at u_t0)
      ctl host_go: the chip SDC's input delay on clk leaves -12 ps inside the master

.. list-table::
   :header-rows: 1

   * - warning
     - meaning
     - what to do
   * - ``NET: A ps left for the ends of DRIVER to SINK``
     - The hops and the clock skew between the two sites take more than the
       period less ``clock_margin``, so both ends get a negative maximum.
     - Register the net in a partition on its path, move the two partitions
       closer, or relax the clock.
   * - ``MASTER PORT: holds N ps at the fast corner (...), about X ps slow, over its maximum of M ps (...)``
     - The port's hold minimum, repaired at the fast corner, costs about
       ``corner_ratio`` times as much at the slow corner, which is more than
       its setup maximum. The parentheses name the net and site that set
       each figure.
     - The minimum comes from a clock that reaches the sink's site later
       than the driver's. Leave more room in the maximum (a longer period or
       fewer hops on the path), or bring the two clock arrivals closer, for
       example with another ``host`` for the clock. With ``hold_reserve``
       the figures include the reserve.
   * - ``MASTER PORT: the chip SDC's KIND delay on CLOCK leaves X ps inside the master``
     - A chip port's delay, moved onto the master that holds it, exceeds the
       clock period.
     - Check the chip SDC's delay for that port and the hops between the
       die and the master.

Replaying after a reshape or a moved instance
---------------------------------------------

When a floorplan changes but the netlists do not (a partition grows, a macro
moves, an instance moves in the top DEF), replay the plan instead of planning
again. Every pin is stored relative to an end of the interface it crosses or
to an end of a macro's or blockage's shadow, so it follows what it is anchored
to, on both sides of the abutment. The pins of one stretch of an edge that lie
between the same two such references all take the same one, so they move
together.

Point a configuration at the new floorplans and top DEF and give the plan
folder to ``-changes``::

    bin/kahoolawe-ft replay CONFIG -changes PLANDIR -out DIR

In the tiny chip's ``reshape`` folder the hub is 5.76 um taller, its SRAM has
moved up with its N edge and ``ctl`` is as much shorter::

    $ bin/kahoolawe-ft replay build/tiny-work/reshape/tiny.cfg -changes build/tiny-work/plan -out build/tiny-work/reshaped
    kahoolawe-ft: replayed into build/tiny-work/reshaped, runtime 0.6 s

Every tile keeps its 28 pins. The tiles' pins toward ``ctl`` hang from the
die's top edge, so 18 of the 22 pins of ``ctl`` (those on its W, E and N
edges) move 5.76 um down in its own frame to keep meeting them, and the 4
pins on the hub's N edge move up with the edge and the SRAM.

The replay reads the model from CONFIG and the change lists and
``plan.json`` from PLANDIR, checks that they agree, and computes every pin
from its anchor. It then checks that no two pins collide and that every
crossing of a planned net meets its partner on one layer at one point. Only
then does it write ``MASTER.pins.def``, ``MASTER.v`` and
``MASTER.dont_touch`` for every master, and a copy of the plan's ``top.v``.
On unchanged floorplans it gives exactly the plan's pins and netlists. The
pins DEF is written in another form, so compare its pin shapes, not its
bytes.

The replay writes no SDC, change list, ``plan.json`` or report. The plan's
``MASTER.sdc`` stays valid for the replayed pins, but its budgets count the
hop lengths of the plan. To harden from the replay folder, copy the SDC
into it (``make -C flow harden`` needs ``MASTER.v`` and ``MASTER.sdc``)::

    cp build/tiny-work/plan/*.sdc build/tiny-work/reshaped/

If the reshape lengthens feedthrough hops a lot, plan again with
``-previous`` instead, which gives new budgets but may move some pins that a
replay keeps. Audit the replayed folder before you harden it (see Auditing).

A replay stops, and writes nothing, when a pin would land in a shadow, when
its partner no longer faces it, or when it would collide with another pin.
The message names the class (after its first member, ``MASTER:PORT``), the
master and the port. Moving the tile's SRAM to (4.858, 22.0) um in a copy
of ``tile.def``, against its E edge, gives

::

    kahoolawe-ft: error: class ctl:clk_thru_E: clk of tile lies in the shadow of rf

The ``shrink`` folder raises the ``hub``/``ctl`` split by 8.64 um. The
tiles' pins toward ``ctl`` stay where they were, and the lowest of them now
faces the hub::

    $ bin/kahoolawe-ft replay build/tiny-work/shrink/tiny.cfg -changes build/tiny-work/plan -out build/tiny-work/shrunk
    kahoolawe-ft: error: class ctl:done_i[1]: done_i[1] of ctl no longer meets its partner

Then either move the macro or blockage back out of the way or plan again
with ``-previous`` on the new floorplans::

    $ bin/kahoolawe-ft plan build/tiny-work/shrink/tiny.cfg -previous build/tiny-work/plan/plan.json -out build/tiny-work/shrunk
    kahoolawe-ft: 36 nets, 0 unplanned, outputs in build/tiny-work/shrunk

This new plan keeps every netlist and moves 12 of the tile's 28 pins, 18 of
``ctl``'s and the 4 on the hub's N edge. Its SDCs differ from the first
plan's, because the hops changed length, so all three masters are hardened
again.

Pins of two groups with different references can run into each other when
a reshape moves one reference toward the other. The replay then stops with
``resolved pins collide:``, names the first pair of pins that lie nearer
than ``pin_pitch`` on one master edge and the first pair of pins of two
instances that touch without carrying one net, gives both counts, and ends
with ``Plan the chip again on the current floorplans, with -previous naming
this plan.json.`` ``io.rst`` shows a full message under Collisions.

Instead of a replay, a flow hook can apply a change list to the master it has
loaded, resolved against the current floorplans, as ``io.rst`` describes::

    lappend auto_path $kft_checkout/src
    package require kft
    kft::apply_changes $plan_dir/tile.changes.tcl -config $config -master tile

It adds whatever the loaded netlist still lacks, places every pin, sets
dont_touch and returns what it added. It resolves the whole chip as a
replay does and stops with the same messages. The test chip's pin hook
calls it when no pins DEF is given (see Taking the outputs into your flow).

Planning after a netlist drop
-----------------------------

When new netlists arrive, plan again against the previous plan::

    bin/kahoolawe-ft plan CONFIG -previous OLDDIR/plan.json -out NEWDIR

The planner matches each net to the net of the earlier plan that has the
same driver and sinks, each as instance and port bit, whatever either net
is called. A matched net keeps its route, its slots and their names, and its
pins, as long as every interface of its route still exists, its chip ports
still have the same hosts, and the positions are still legal and free. A
net whose chip port now has another host is planned anew. A new bit of a
kept bus, whose driver and sinks are on the same instances and master port
buses as the kept bits, joins them and takes their route. Other new nets,
and nets whose driver or sinks changed, are planned on free tracks and
slots. Within a group of nets on one master port the kept ones come first,
so the new ones are those left unplanned or sent on longer routes when the
group cannot all be served.

Compare the new outputs with the old ones to see which masters changed. The
files of a master that did not change are identical, so ``cmp`` is enough. A
master whose ``MASTER.v``, ``MASTER.pins.def`` and ``MASTER.sdc`` are
unchanged need not be hardened again. Every other master must be, and all its
copies take the new hardening.

For example, widen the tiny chip's ``cmd`` bus from three to four bits (in
``ctl.v``, ``hub.v`` and ``top.v``) and plan against the first plan.
``cmd[3]`` joins the kept bits on ``u_ctl`` > ``u_hub`` and gets new pins on
``ctl`` and ``hub``, and every other pin of the chip stays where it was. The
files of ``tile`` are unchanged, so the tiles need not be hardened again. A
drop that only renames nets (``rdy`` to ``ready`` and ``ld_t0`` to ``load0``
in ``top.v``) leaves the files of every master as they were, and only
``plan.json``, ``report.txt`` and ``top.v`` carry the new names.

A kept net can still get another slot name in two cases, which
``planning.rst`` describes under Incremental plans. One is a drop that also
removes a net that held the name, and the other is an earlier plan that
itself kept nets. The master's ``MASTER.v`` then changes, and ``cmp`` shows
it.

The report's ``PREVIOUS PLAN`` section says what the drop did to the pins.
On the test chip's release-2 drop on the second arrangement, planned against
the release-1 netlist on the same floorplans, it reads::

    PREVIOUS PLAN
      nets kept on their earlier routes 835 of 835
      lane         pins kept 168, moved 0, added 128, removed 0
      lsu          pins kept 741, moved 0, added 512, removed 0
      seq          pins kept 245, moved 0, added 64, removed 0

Every net of the earlier plan kept its route, and every pin it had is where
it was. The drop's wider buses and neighbour path brought 704 new pins, all
on free tracks. A moved or removed port gets a line of its own
(``moved lane ld_data_i[3]``). A pin moves when its net lost its route,
usually because an interface of the route is gone or a chip port changed
host, or when its old position is no longer legal or free on the new
floorplan. The report compares by port name, so a slot that was renamed
shows as one port removed and another added. ``judge/pin_moves.tcl`` makes
the stricter comparison that the requirements ask for, net by net over the
nets whose driver and sinks are unchanged, on two plans' pins DEFs
(``-layout plan``) or on two hardenings' final DEFs::

    tclsh judge/pin_moves.tcl -old-plan OLD/plan.json -new-plan NEW/plan.json \
        -old OLD -new NEW -layout plan -out pin_moves.txt

When a drop needs a master to grow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Keep the floorplans for a drop whenever the masters still fit. A master
that must grow moves its edges, and a pin whose edge moved has moved,
whatever the planner keeps relative to its anchors. Size the floorplans once
for the new netlists, then plan the old netlist on the new floorplans as the
reference, and plan the drop with ``-previous`` naming that reference::

    bin/kahoolawe-ft plan NEWFLOOR/old.cfg -out REF
    bin/kahoolawe-ft plan NEWFLOOR/new.cfg -previous REF/plan.json -out NEW

The drop then changes only the netlist, and the pins of unchanged nets are
compared against the reference. Harden the reference too if the comparison
is to be made on final DEFs. The test chip does this for its release-2 drop
(``make plan-b`` and ``make case-c``), where the lane and ``lsu`` grow past
their sizing rules with the wider buses.

Auditing
--------

``audit`` checks an assembled chip in two ways. Every net between
partitions must be joined by touching pins alone, with no top-level wire,
and the top netlist must connect every net as the configuration's own
netlist does::

    bin/kahoolawe-ft audit CONFIG -masters DIR

With ``-masters`` each master's layout is the first of ``MASTER.odb``,
``MASTER.def`` and ``MASTER.pins.def`` found in DIR, and ``DIR/top.v`` is the
netlist audited when it is there. A ``MASTER.v`` in DIR tells the audit
which ports of ``top.v`` are escaped scalars. Without ``-masters``, or
without a ``top.v`` in DIR, the configuration's top netlist is audited
against itself.
Without ``-masters`` the layouts are the master DEFs of the configuration,
which must then be layouts with pins, not the floorplans the plan was made
from.

The audit maps every pin into the chip through its instance's origin and
orientation. A net counts as joined when its pins meet through shapes of
different partitions on one layer. It then follows every net of the
configuration's top netlist from its driver through the audited netlist,
across the top's wires and through each master's added feedthrough and tap
ports, which it knows by their names (``S_in`` to ``S_out``, ``P`` to
``P_thru_E``, ties ``Q_tie``). Every driver must reach exactly its own
sinks, and no tie may drive one of them.

Run it on the plan folder straight after planning::

    $ bin/kahoolawe-ft audit build/tiny-work/tiny.cfg -masters build/tiny-work/plan
    kahoolawe-ft: 0 of 59 inter-partition nets not joined by touching pins
    kahoolawe-ft: 0 differences from the configuration's netlist over 36 nets

The first count is of the nets of ``top.v``, where every hop is a net of its
own, and the second of the nets of the configuration's top netlist. Run it
as well on a replay folder before hardening (with the configuration of the
new floorplans), and on the hardened masters. For those, copy each master's
``6_final.odb`` (in the test chip's flow under
``build/flow/first/harden/VARIANT/results/asap7/MASTER/base``) as
``MASTER.odb`` into a folder with the plan's ``top.v``. The audit reads a
port that the database holds as ``done_o\[0\]`` under the tool's name
``done_o[0]``.

Each finding gets a line, and the exit status is then 1. Moving the tile's
``ld_i_ft0_in[0]`` pin in ``tile.pins.def`` up by one M4 track (48 nm) breaks
it at every site where it faces a neighbour:

::

    NET  ld_t3__u_t2[0]  u_hub/ld_o[6] does not touch u_t2/ld_i_ft0_in[0]
    NET  ld_t0__u_t1[0]  u_hub/ld_o[0] does not touch u_t1/ld_i_ft0_in[0]
    NET  kft_u_t1_ld_i_ft0_in_tie[0]  u_t0/ld_i_ft0_in[0] does not touch u_t1/ld_i_ft0_in_tie[0]
    NET  kft_u_t2_ld_i_ft0_in_tie[0]  u_t2/ld_i_ft0_in_tie[0] does not touch u_t3/ld_i_ft0_in[0]
    kahoolawe-ft: 4 of 59 inter-partition nets not joined by touching pins
    kahoolawe-ft: 0 differences from the configuration's netlist over 36 nets

A tie cell put into ``top.v`` in place of the driver of ``u_ctl``'s
``rdy_i`` leaves every pin joined, but not the netlist:

::

    NET  rdy  u_hub/rdy_o does not reach u_ctl/rdy_i
    NET  rdy  u_ctl/rdy_i is tied by top cell kft_tie_planted while u_hub/rdy_o drives it in the configuration's netlist
    kahoolawe-ft: 0 of 58 inter-partition nets not joined by touching pins
    kahoolawe-ft: 2 differences from the configuration's netlist over 36 nets

In the first three rows of the table N is a net of the audited netlist, and
in the others a net of the configuration's. W is a wire of the audited
netlist, and D a driver, S a sink and T a tie, each as ``INST/PORT``, ``chip
port P`` or ``top cell C``.

.. list-table::
   :header-rows: 1

   * - line
     - cause
     - what to do
   * - ``NET  N  I/P does not touch I2/P2``
     - The pins exist but do not meet, on layer or position.
     - Compare the master's pins with the plan's. A hardened master whose
       pins moved did not take ``MASTER.pins.def`` as fixed pins.
   * - ``NET  N  no pin on I/P``
     - The port has no pin shape in that layout, as for the ports without
       pins of an unplanned net, or for a floorplan DEF read without
       ``-masters``.
     - Place the pin, or deal with the unplanned net (see Unplanned nets).
   * - ``NET  N  needs top-level wire to chip port P`` (or ``cell C``)
     - The net also reaches a chip port or a top-level cell.
     - Check the ``host`` of the chip port and that ``top.v`` is the plan's.
   * - ``NET  N  joins P and Q of I, which needs a top-level wire``,
       ``NET  N  joins chip port P and chip port Q alone, which needs a
       top-level wire``
     - The net leaves and enters one partition, or joins chip ports and no
       partition, so no abutment can carry it.
     - Join the two ports inside the master, or pass the net through a
       partition in the RTL (see Unplanned nets).
   * - ``NET  N  D does not reach S``, ``NET  N  D also reaches S``
     - The audited netlist misses a sink of the net, or joins the net to a
       sink of another.
     - Report it with the inputs. Do not assemble that ``top.v``.
   * - ``NET  N  S is tied by T while D drives it in the configuration's
       netlist``, ``PORT  I/P  I/P is tied by T, and no net of the
       configuration's netlist reaches it``
     - A tie drives an input that a real driver should, or an input that
       no net of the configuration reaches.
     - As above.
   * - ``NET  W  is driven by A and B in the audited top netlist``,
       ``NET  W  has no driver in the audited top netlist but reaches S``
     - A wire of the audited netlist has two drivers, or none.
     - As above.
   * - ``PORT  M/P  is neither in the master's own netlist nor a slot, tap or
       tie port``
     - A master has a port that its netlist in the configuration lacks and
       whose name the audit does not know.
     - Audit with the master netlists that the plan was made from.
   * - ``PORT  I/P  input of the layout that the top netlist F leaves
       undriven``
     - The configuration's top netlist was audited against layouts with
       feedthrough ports, usually because DIR has no ``top.v``.
     - Copy the plan's ``top.v`` into DIR.
   * - ``STAGE  M/NAME  is missing`` (or ``is at ..., planned at ...``,
       ``is placed, not fixed``, ``is a C, not a C2``), ``CELL  M/NAME  is
       a C, not a C2``
     - A stage buffer of the change list is not where the plan put it, or
       a stage, feedthrough or tap buffer is of another cell than the
       change list names.
     - Harden with the netlist and pins DEF of the same plan, and keep the
       stage buffers fixed (see Taking the outputs into your flow).

Exit status and messages
------------------------

.. list-table:: Exit status
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - success
   * - 1
     - ``audit`` listed at least one net or port
   * - 2
     - bad or unsupported input, or bad arguments. Nothing was written.
   * - 3
     - internal error, printed with its Tcl stack

Every input error is printed as ``kahoolawe-ft: error: MESSAGE`` and names
the object. Any other failure is printed as ``kahoolawe-ft: internal error:``
with the Tcl stack. Apart from the one case in the Planning table below, it
is a fault of the tool, so report it with the inputs. Words in capitals
below stand for names from your design. An error raised inside the
configuration, a change list or the SDC reader is prefixed with the file's
full path and the line (``.../tiny.cfg:14: unknown option pin_gap``).

Command line and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - message
     - cause
     - what to do
   * - the usage text
     - The command is not ``plan``, ``replay`` or ``audit``, or the
       configuration is missing.
     - Give the command and the configuration first.
   * - ``plan: -out is missing``, ``replay: -changes is missing``,
       ``audit: unknown option -X``, ``plan: options come in pairs``
     - An option of the command is missing, unknown or lacks its value.
     - See the command's line at the top of its section.
   * - ``previous plan FILE cannot be read``
     - The file given to ``-previous`` does not exist.
     - Name the earlier ``plan.json``.
   * - ``configuration FILE cannot be read``
     - The configuration file does not exist.
     - Check the path.
   * - ``FILE:LINE: file PATH cannot be read``
     - A file named in the configuration does not exist, counted from the
       configuration's folder.
     - Fix the path, or set the variable it is built from (``FLOW_HOME``).
   * - ``FILE:LINE: can't read "env(NAME)": no such element in array``,
       ``FILE:LINE: invalid command name "X"``
     - A variable that is not set, or a command that the configuration does
       not know.
     - Set the variable, or use only the configuration commands.
   * - ``FILE:LINE: lef needs at least one file``, ``liberty needs at least
       one file``, ``sdc needs one file``, ``master needs a name``,
       ``master NAME given twice``, ``host needs a port and an instance``,
       ``option needs a name and a value``
     - A configuration command is written wrongly.
     - Correct the line as in the example above.
   * - ``FILE:LINE: top: -module is missing``, ``master NAME: -def is
       missing``, ``top: unknown option -X``, ``top: options come in pairs``
     - ``top`` or ``master`` lacks an option or has an unknown one.
     - ``top`` needs ``-verilog``, ``-def`` and ``-module``, and ``master``
       needs ``-verilog`` and ``-def``.
   * - ``FILE:LINE: unknown option NAME``
     - No setting has that name.
     - Use a name from the settings table.
   * - ``FILE:LINE: option pin_pitch must be a positive number of tracks``,
       ``option pin_spread must be a whole number of pitches, at least 1``,
       ``option NAME must be a number not below zero``, ``option NAME
       must be a positive number``, ``option pin_layers must map
       edges to layers``, ``option pin_layers: bad entry EDGE``, ``option NAME
       needs a cell and its output pin``, ``option NAME needs max and min``,
       ``option NAME must name one cell``
     - A setting's value has the wrong form.
     - Give the value in the form of the default.
   * - ``FILE:LINE: option NAME: cannot read PATH``
     - The ``clock_reference`` or ``block_environment`` file cannot be read.
       PATH is the full path, counted from the configuration's folder.
     - Correct the path.
   * - ``FILE: no lef given``, ``FILE: no top given``, ``FILE: no master
       given``
     - The configuration lacks a required command.
     - Add it.

Reading the design
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - message
     - cause
     - what to do
   * - ``LEF FILE: TEXT``
     - OpenROAD could not read a LEF.
     - Check the file.
   * - ``the first LEF must be the technology LEF``
     - No LEF defined the technology, usually because the technology LEF is
       missing.
     - Put the technology LEF first in ``lef``.
   * - ``master NAME DEF FILE cannot be read: TEXT``, ``top DEF FILE cannot
       be read: TEXT``, ``master NAME: FILE cannot be read: TEXT``
     - OpenROAD could not read a DEF or an OpenDB file.
     - Check the file against the LEFs.
   * - ``master NAME: FILE has no die area``
     - The floorplan DEF has no ``DIEAREA``.
     - Write the floorplan with its die.
   * - ``master NAME: layer L of FILE has N different TRACKS Y patterns,
       and the planner places pins on one`` (``TRACKS X`` on a vertical layer)
     - The floorplan gives a pin layer several track patterns in its
       preferred direction that differ in start, count or pitch.
     - Write one pattern per layer and direction, as ``make_tracks`` does.
   * - ``master NAME: macro INST is not placed in FILE``
     - A macro of the floorplan is unplaced, so its shadow is unknown.
     - Place and fix every macro before planning.
   * - ``master NAME is also a LEF macro``
     - A master has the name of a LEF cell.
     - Rename the master, or leave its abstract out of the LEFs.
   * - ``instance INST is not placed in FILE``
     - A partition of the top DEF is unplaced.
     - Place it.
   * - ``instance INST is turned (ORIENT) in FILE, only N, FN, FS and S are
       supported``
     - A partition is rotated by 90 degrees. (kind ``orientation``)
     - Use N, FN, FS or S.
   * - ``option NAME: C is no standard cell of the LEFs``, ``option NAME: C
       must have the signal input A and the output Y alone``
     - The ``buffer`` or ``clock_buffer`` cell is in no LEF, is a macro,
       or has other pins.
     - Add its LEF, or choose a plain buffer.
   * - ``top DEF FILE: instance INST is of CELL, which is not a master``
     - The top DEF places a cell that is not a configured master.
     - Remove it, or add the master to the configuration.
   * - ``netlist FILE cannot be read``
     - A netlist does not exist.
     - Check the path.
   * - ``FILE: cannot parse module header "..."``, ``FILE: statement outside
       a module "..."``, ``FILE: module M: cannot parse "..."``, ``FILE:
       module M: net declaration with an assignment "..."``, ``FILE: module M
       has no endmodule``
     - The reader takes structural Verilog only.
     - Write the netlist out structurally (no behavioural code, no
       ``wire x = y``).
   * - ``master NAME: FILE has no module NAME``
     - The master's netlist does not define a module of the master's name.
     - Name the module as the master, or correct the ``master`` line.
   * - ``master NAME: port P has no direction in FILE``, ``master NAME:
       port P is inout, only input and output are supported``
     - A master port without a declaration, or an inout port.
     - Declare every port as input or output.
   * - ``master NAME: ports P and Q both have a bit named B in FILE``
     - A vector port and an escaped scalar spelled like one of its bits
       (``v[1:0]`` and ``\v[0]``).
     - Rename one of them.
   * - ``module M: cell C of INST is in no LEF``, ``module M instantiates
       itself``
     - A cell type that no LEF defines, or a recursive module.
     - Add the LEF (macros too) to the configuration.
   * - ``top netlist FILE has no module NAME``
     - ``-module`` does not match the top netlist.
     - Correct ``top -module``.
   * - ``chip port P is inout, only input and output are supported``
     - An inout chip port. (kind ``port``)
     - Split it, or keep it out of the partition netlist.
   * - ``host of P: no instance INST``, ``host: no chip port P``
     - A ``host`` line names an unknown instance or port.
     - Correct the ``host`` line.
   * - ``top netlist: assign LHS: TEXT``, ``instance INST port P: TEXT``
     - An expression the reader cannot take (TEXT is ``cannot parse
       expression``, ``unbalanced concatenation``, ``unbalanced
       replication``, ``unexpected "T"``, ``unsupported select of N`` or
       ``unsupported constant D``).
     - Use plain nets, bit and part selects, concatenation and replication.
   * - ``top netlist: assign LHS has N bits but RHS has M``,
       ``top netlist: BIT is assigned a constant, which the top cannot
       carry``
     - An ``assign`` of unequal widths, or a constant in the top.
     - Fix the widths. Constants belong inside the masters.
   * - ``top netlist: instance INST is of TYPE, which is not a master``
     - The top holds a cell other than a partition.
     - Move it into a partition.
   * - ``instance INST is not placed in the top DEF``, ``instance INST of
       the top DEF is not in the top netlist``, ``instance INST is TYPE in
       the top netlist but MASTER in the top DEF``
     - The top netlist and the top DEF disagree.
     - Make them name the same instances of the same masters.
   * - ``instance INST: master M has no port P``
     - A connection to a port that the master's netlist lacks. (kind
       ``port``) A vector over ports that the master declares as escaped
       scalars is one (``.done_i_ft0_in({...})`` for
       ``\done_i_ft0_in[0]`` and so on), and the message then lists them.
       An escaped name spelled like a bit of a vector port is another
       (``.\v[0] (...)`` for ``v[1:0]``).
     - Use the master netlist of the same drop as the top. Connect an
       escaped scalar by its own escaped name, and a vector port by its
       name.
   * - ``instance INST: port P of master TYPE has N bits but is connected
       to M``, ``instance INST: N connections for M ports of TYPE``
     - A width mismatch, or too many positional connections.
     - Fix the connection.
   * - ``instance INST: port P is tied to a constant in the top netlist``
     - A partition input is tied at the top, which abutment cannot carry.
     - Tie it inside the master.
   * - ``instance INST: port P of master M has no net``
     - A port left unconnected, or connected to ``()``.
     - Connect every port. An output nobody reads still needs a net.
   * - ``net N has two drivers (A and B)``, ``net N has no driver``
     - A net driven twice, or not at all.
     - Fix the top netlist.
   * - ``SDC FILE cannot be read``, ``chip SDC FILE cannot be read``
     - The SDC named by ``sdc`` cannot be read.
     - Check the path.
   * - ``FILE:LINE: key "U" not known in dictionary``
     - ``set_units -time U`` with a unit other than ps, ns or us.
     - Use ps or ns.
   * - ``FILE:LINE: create_clock needs a positive -period``,
       ``FILE:LINE: create_clock on more than one port (...) is not
       supported``
     - A clock without a period, or one clock on several ports.
     - One ``create_clock`` per clock port.
   * - ``FILE: clock C is on P, which is no chip port``
     - A clock on an internal pin or a misspelt port.
     - Put the clock on a chip port. Generated clocks are not read.
   * - ``chip SDC line N: TEXT`` (TEXT is ``'V' is no time``, ``time unit
       U is not supported`` or ``set_input_delay -reference_pin is not
       supported``)
     - A value the SDC reader cannot take. Units are ps or ns.
     - Give plain numbers in ps or ns.
   * - ``chip SDC times a port of M on clock C, which it does not create``
     - A port delay names a clock that no ``create_clock`` defines.
     - Create the clock, or correct the delay.

Planning
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - message
     - cause
     - what to do
   * - ``instances A and B overlap``, ``instance INST (X0 Y0 X1 Y1) leaves
       the die (...)``
     - Two placed partitions share area, or one lies outside the die.
       (kind ``overlap``)
     - Fix the top DEF or the floorplan sizes.
   * - ``interface ID: LAYER tracks of A (M) and B (M) do not coincide``,
       ``interface ID: no LAYER track of A (M) meets one of B (M)``
     - On a pin layer of an abutment, the two track grids differ in step or
       are offset by other than a whole step, often after mirroring.
       (kind ``grid``)
     - Align the die origins and heights to the track grid, or leave the
       layer out of ``pin_layers`` for those edges.
   * - ``chip port P reaches N partitions and has no host``,
       ``chip port P has host H, which the top lacks``
     - A chip port's net reaches several partitions and no valid ``host``
       says which one holds it.
     - Add ``host P INST`` to the configuration.
   * - ``chip port P is on H, which does not face the die``
     - The host has no edge toward the die boundary. (kind ``gap``)
     - Choose a host on the die edge.
   * - ``net N must cross from A to B, which do not touch any chain of
       partitions``
     - The partitions of a net are not connected by abutments. (kind
       ``gap``)
     - Close the gap in the top DEF.
   * - ``port P of master M meets its own peer across different master
       edges at different sites (...)``
     - A net joins two copies of one master whose facing edges differ from
       site to site, so no single pin set serves both. (kind ``peer``)
     - Give the neighbour path separate ports per direction, or mirror
       the copies so that the same edges face.
   * - ``class ID (MEMBERS): no stretch is common to all its sites``,
       ``class ID (MEMBERS): no stretch of INST edge E holds it``,
       ``class ID: two inputs meet between A and B`` (or ``outputs``)
     - Pins that must share a position cannot, after every bus involved has
       been renumbered and given slots of its own. (kind ``tracks``)
     - The class names the ports involved. Change the arrangement or split
       the port, and report the case.
   * - ``class ID: INST PORT of net N, which is unplanned, meets INST2
       PORT2``
     - A port keeps the pin that its planned nets give it at other sites,
       and at INST, where its own net N is unplanned, that pin faces a
       feedthrough exit, a tie or a pin of another net. (kind ``tracks``)
     - Remove the cause that leaves N unplanned, or give the sites where it
       is unplanned a port of their own.
   * - ``interface ID has N legal pin positions but M classes cross it``
     - More pins must cross an abutment than it has legal tracks. (kind
       ``tracks``)
     - Lengthen the abutment, move macros away from it, add a pin layer,
       or lower ``pin_pitch``, ``edge_margin`` or ``shadow_depth``.
   * - ``class ID finds no free legal track on EDGES (N classes unplaced)``
     - The pins fit in number, but not where each must go, even packed at
       ``pin_pitch``. (kind ``tracks``)
     - As above. The edges named are the crowded ones.
   * - ``class ID crosses no interface to anchor on``
     - A class met no interface to store its position against. (kind
       ``tracks``)
     - Report it with the inputs.
   * - ``master NAME: cell C of INST is in no LEF``
     - The ``tie_high`` or ``tie_low`` cell, or a cell that a change list
       names, is not in the LEFs.
     - Add its LEF, or correct the setting.
   * - ``master NAME: cell C needs exactly one input pin`` (or ``output``)
     - The tie cell, or a buffer that a change list names, has more than
       one signal input or output.
     - Choose a plain buffer and tie cell.
   * - ``master NAME: OpenROAD session failed, its log ends: ...``
       (exit 3)
     - The OpenROAD process that writes a master's netlist crashed.
     - Read the log lines shown, and report it with the inputs.
   * - ``pins A, B meet at ...``, ``pins A, B meet at ..., and one is of
       unplanned net N``, ``input P of INST has no driver in the top
       netlist``, ``master NAME: FILE: no module header`` (exit 3)
     - A written netlist would be inconsistent or could not be read back.
       This is a fault of the tool.
     - Report it with the inputs.
   * - ``unplanned net N takes the name of a wire the tool gives a planned
       net; rename it in the top netlist`` (exit 2)
     - An unplanned net keeps its name in ``top.v``, and the tool already
       uses that name for a wire of its own (``BUS__INST`` or ``kft_...``).
     - Rename the net in the top netlist.
   * - ``instance INST is of M, which is no master``, ``instance INST is
       turned (ORIENT), only N, FN, FS and S are supported``, ``net N names
       instance INST, which the top lacks``, ``net N names port P of INST,
       which master M lacks``, ``net N names chip port P, which the chip
       lacks``, ``net N: port P of INST (M) is no input`` (or ``output``),
       ``net N: chip port P is no chip input`` (or ``output``), ``port P of
       INST is on nets A and B``, ``port P of INST (M) has no net``,
       ``the hop at INST does not say where each output leads; plan again``
     - The planner's own checks of its model. From the command line the
       readers stop such input first, so these come only from the Tcl
       interface (``kft::plan`` on a model built by hand, or an old plan
       given to ``kft::master_sdc``).
     - Build the model with ``kft::read_model``, and plan again.

Replay and ``apply_changes``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - message
     - cause
     - what to do
   * - ``no folder DIR``
     - ``-changes`` does not name a folder.
     - Give the plan's output folder.
   * - ``change list FILE cannot be read``, ``plan FILE cannot be read``,
       ``top netlist FILE cannot be read``
     - A file of the plan folder is missing.
     - Replay from a complete plan folder. A replay folder cannot be
       replayed again, because it has no change lists or ``plan.json``.
   * - ``plan.json cannot be parsed: TEXT``, ``plan.json is not a version 1
       plan``
     - The plan file is damaged or from another version of the tool.
     - Plan again.
   * - ``FILE: no kft_master line``, ``FILE:LINE: kft_master given twice``,
       ``FILE:LINE: kft_port NAME: direction must be input or output``,
       ``FILE:LINE: kft_tie NAME: value must be 0 or 1``,
       ``FILE:LINE: COMMAND NAME: -X is missing`` (or ``unknown option -X``,
       ``options come in pairs``)
     - A change list was edited by hand.
     - Take the change list from the plan folder unedited.
   * - ``DIR/M.changes.tcl is for master X``, ``FILE is for master X, not
       M``
     - A change list was renamed or copied over another master's.
     - Take the plan folder as written.
   * - ``class ID of M.changes.tcl is not in the plan``, ``class ID differs
       between M.changes.tcl and plan.json``, ``pin P of M.changes.tcl
       differs from plan.json``
     - The change lists and ``plan.json`` come from different plans.
     - Replay from one plan folder.
   * - ``class ID: PORT of MASTER lies in the shadow of OBSTACLE``,
       ``class ID: PORT of MASTER at INST faces the shadow of OBSTACLE in
       OTHER``
     - After the reshape a pin, or the pin facing it, falls into a macro's or
       blockage's shadow. (``{KFT REPLAY shadow}``)
     - Move the obstacle back from the edge, or plan again with
       ``-previous``.
   * - ``class ID: its anchor interface IFACE no longer exists``,
       ``class ID: its anchor REF is no longer on interface IFACE``
     - The abutment or the shadow the class is anchored to is gone, for
       example a macro that moved away or blockages that were reordered.
       (``{KFT REPLAY partner}``)
     - Plan again with ``-previous``. There is no fallback anchor.
   * - ``class ID: PORT of MASTER no longer meets its partner``,
       ``class ID: PORT of MASTER falls off its edge E``,
       ``class ID: PORT of MASTER is off the LAYER tracks``,
       ``class ID: MASTER has no LAYER tracks``,
       ``class ID: net N no longer meets its partner where it enters INST
       from FROM``, ``class ID: net N no longer leaves INST for chip port P
       at the die``
     - The partitions no longer face each other, or a chip output's host no
       longer faces the die, where the plan needs, or the new floorplan's
       tracks moved. (``{KFT REPLAY partner}``)
     - Check the new floorplan's tracks and the top DEF, or plan again with
       ``-previous``.
   * - ``class ID no longer meets its partner: net N, REASON``
     - The replay's final check found two resolved pins that do not meet.
     - Plan again with ``-previous``, and report the case.
   * - ``resolved pins collide: ... Plan the chip again on the current
       floorplans, with -previous naming this plan.json.``
     - Two groups of pins with different references met after the reshape,
       on one master edge or across an abutment.
       (``{KFT REPLAY collision}``)
     - Plan again with ``-previous`` on the new floorplans.
   * - ``master NAME: master M has no port P``, ``... port P of master M is
       not an input``, ``... net N of master M is already driven by INST``,
       ``... instance NAME of master M differs from the change list``,
       ``... master M already has a net NAME``, ``... master M has no port P
       for its pin``, ``... pin P: no layer L``
     - The master netlist does not fit the change list, for example a
       netlist of another drop, or one that already holds other cells of
       those names.
     - Replay with the netlists the plan was made from, or plan again.
   * - ``no change list for master M in DIR``, ``apply_changes: no design is
       loaded``, ``apply_changes: the loaded die of M differs from its
       floorplan in FILE``
     - ``kft::apply_changes`` in a flow hook was given the wrong folder or
       master, or the loaded floorplan is not the one in the configuration.
     - Load the master's floorplan first, and give the configuration that
       names it.

Audit
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - message
     - cause
     - what to do
   * - ``audit: no folder DIR``
     - ``-masters`` does not name a folder.
     - Correct the path.
   * - ``audit: no layout of master M in DIR``
     - DIR has none of ``M.odb``, ``M.def`` and ``M.pins.def``.
     - Copy the master's layout in under one of those names.
   * - ``instance INST: master M has no port P``, ``instance INST: port P
       of master M has N bits but is connected to K``
     - ``DIR/top.v`` connects a port, or a bit of one, that neither M's
       netlist in the configuration nor its layout has, for example a
       layout of another plan or a pins DEF with pins taken out, or a
       vector over ports that ``DIR/M.v`` declares as escaped scalars.
     - Audit the layouts of the plan that wrote ``top.v``, or plan again.

The audit reads the configuration's netlists as the planner does, so the
messages of Reading the design apply to it too.

Flow hooks
~~~~~~~~~~

These come from the test chip's flow, not from the tool.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - message
     - cause
     - what to do
   * - ``FLW-0911 FILE: unknown kind K``, ``FLW-0912 FILE: no inst named
       NAME`` (or ``net``)
     - The dont_touch list does not match the netlist.
     - Harden ``MASTER.v`` and ``MASTER.dont_touch`` of the same plan.
   * - ``FLW-0923 FILE places pin NAME, which the netlist lacks``
     - The pins DEF and the netlist come from different plans.
     - Take both from the same folder.
   * - ``FLW-0918 NAME is a C, not a C2``, ``FLW-0948 stage buffer NAME is
       a C, not the planned C2``
     - A stage buffer of the netlist is of another cell than the pins DEF
       or the change list names, as with a netlist of a plan made with
       another ``clock_buffer``.
     - As above.
   * - ``FLW-0921 FILE has no UNITS DISTANCE MICRONS``, ``FLW-0922 FILE has
       no PINS section``, ``FLW-0924 FILE: pin NAME is not placed``,
       ``FLW-0925 FILE: pin NAME is on unknown layer L``
     - A pins DEF that the tool did not write, or one edited by hand.
     - Use the tool's pins DEF.
   * - ``FLW-0928 N ports have no pin, among them ...``
     - Ports without a pin, such as those under ``PORTS WITHOUT PINS``.
     - Add their pins to ``MASTER.pins.def`` (see Unplanned nets) or plan
       again.
   * - ``FLW-0929 replaying FILE needs BLOCK_TOOL_CONFIG, the tool's
       configuration``
     - The folder has a change list but no pins DEF, and
       ``BLOCK_TOOL_CONFIG`` is not set or names no file.
     - Set it to the configuration of the current floorplans, or give the
       pins DEF.
   * - ``FLW-0915 N supply pins of kept cells are still open``
     - The global connections of the flow do not cover the supply pins of
       a kept cell.
     - Add a global connection for those pins.
   * - ``FLW-0934 no BUFx2_ASAP7_75t_R to split kept port nets with``
     - The RVT cell library is not loaded.
     - Keep RVT in ``ASAP7_USE_VT``.
   * - ``FLW-0935 no VDD net to join the split buffers to`` (or ``VSS``)
     - No supply net of that name exists when the hook runs, as before the
       power grid is made.
     - Run ``kept_loads.tcl`` after the power grid, as
       ``PRE_GLOBAL_PLACE_TCL`` does.

Limits
------

These are the tool's limits today.

Planning:

- A slot of a master's own cannot help a hop beside a copy of the same master
  that uses the shared slot, because its entry would meet the neighbour's
  shared exit on the same track. Such a net stays unplanned.
- A layout in which a master's own ports face themselves through mirrored
  abutments stops with ``tracks``.
- The numbering direction of a net's feedthrough slots is chosen once for
  the net, not hop by hop.
- In a master with two clocks, every boundary budget uses the clock that
  reaches most instances.
- The shadow test ignores the pin's half-width, so a pin can reach that far
  into a shadow.
- All ties are low.
- Longer routes are offered only to a group of nets that has no
  combination of shortest routes, and at most two partitions longer. The
  cheapest combination counts every feed hop in a repeated master, although
  hops at different sites can share one slot, and it does not weigh the
  spare capacity it leaves.
- A port keeps the pin that its planned nets give it at the sites where its
  own net is unplanned. In a chain of copies that pin often faces a
  feedthrough exit of the next copy, and the planner then stops with
  ``tracks``.
- Clock trees are ranked by an arrival estimated from the middles of the
  interface stretches, before pins exist, so a tap can come out longer than
  its estimate once its pins are placed. The reset release is still ranked
  by the depth of its deepest sink.
- Spread pins that run out of tracks are placed again with a smaller spread,
  which costs one more placement pass each time.
- An exception of the chip SDC moved onto a master takes each end's
  tightest site, even when the two ends never meet at one site.

Reading and checking:

- A routing blockage on any pin layer shadows every pin layer of the edge it
  is near.
- A pins DEF names the ports of an added group with a gap in its bits by
  bit, which OpenROAD's DEF reader does not match to the escaped ports of a
  database read from ``MASTER.v`` (see Taking the outputs into your flow).
- ``audit`` does not see routing that would join two misaligned pins, and
  it checks no pins of chip ports. Inside a master it trusts the names of
  the added ports, and it checks the cells of the feedthrough buffers and
  the places of the stage buffers, but not their connections.

Replay:

- A replay stops when the shadow that a class is anchored to disappears in
  a reshape. There is no fallback anchor, so such a change needs a new plan
  with ``-previous``.
- Pins of one stretch share a reference only when they lie between the same
  two references. Groups with different references can collide in a
  reshape, and a stretch that becomes too short for its group (``shrink``)
  stops the replay. Both need a new plan with ``-previous``.
- The collision check holds replayed pins to ``pin_pitch`` apart, not to the
  wider spacing that spread pins were placed with.
