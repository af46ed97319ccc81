kahoolawe-ft
============

kahoolawe-ft plans the boundary of an abutted chip at floorplan. It reads the
top-level netlist and DEF, each master's netlist and floorplan DEF, and the
chip SDC. For every inter-partition net it decides which partitions the net
passes through, which feedthrough of each master carries it, and where every
pin sits. It then writes each master's pins, its netlist with the added
feedthrough ports and buffers, its boundary budgets and a change list that
replays on a fresh database. A report gives every inter-partition net its path
or the reason it was left unplanned.

The tool is a Tcl package (namespace ``kft``) that runs inside OpenROAD. The
readers use OpenROAD's database, one database per master. The planner works on
plain Tcl dictionaries, so its unit tests run in ``tclsh``.

Commands
--------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``kahoolawe-ft plan CONFIG -out DIR [-previous PLAN]``
     - plans the chip and writes every output into DIR. With a previous
       ``plan.json`` it keeps every net whose driver and sinks are unchanged.
   * - ``kahoolawe-ft replay CONFIG -changes DIR -out DIR``
     - reads the change lists in ``-changes``, resolves every pin class against
       the floorplans and top DEF named in CONFIG, checks both sides of every
       class, and writes each master's pins DEF and netlist.
   * - ``kahoolawe-ft audit CONFIG [-masters DIR]``
     - reads hardened masters (DEF or ODB named in CONFIG or found in DIR),
       the top DEF, the top netlist of DIR and the configuration's own
       netlists. It lists every inter-partition net that is not joined by
       touching pins, and every place where the audited top netlist connects
       otherwise than the configuration's (a driver that misses one of its
       sinks or reaches another, a tie on a driven input), every stage
       buffer of a change list in DIR that its layout lacks or has
       elsewhere, and every feedthrough or tap buffer that its layout holds
       as another cell than the change list names. Exit status 1 when
       anything is listed.

Every command checks all of its input before it writes anything. Bad or
unsupported input stops the run with a message that names the object, exit
status 2, and no output file is created or changed.

Configuration
-------------

The configuration is a Tcl script of the commands below, read in a safe
interpreter. Relative paths count from the configuration file's folder, and
``$env(NAME)`` is substituted.

.. list-table::
   :header-rows: 1

   * - command
     - meaning
   * - ``lef FILE...``
     - technology LEF first, then cell and macro LEFs
   * - ``liberty FILE...``
     - Liberty of every corner (slow corner first). Hop costs come from
       the ``hop_delay``, ``hop_wire`` and ``tap_delay`` settings, and no
       timing is read. The planner reads the function of output ``Y`` of
       the ``buffer`` and ``clock_buffer`` cells from the first file that
       defines the cell (plain or gzip), and stops unless it is ``A``
       (parentheses and spaces aside), so that an inverter with the same
       pins is refused. A cell in no file, or with no ``function`` in its
       ``pin (Y)`` group, also stops the planner. Groups are matched brace
       by brace, so only an attribute of the ``pin (Y)`` group itself
       counts, before or after its timing and power groups, and not one
       inside them. Without ``liberty`` the function is not checked.
   * - ``top -verilog FILE -def FILE -module NAME``
     - the top structural netlist and the top DEF with instance origins,
       orientations and the die area
   * - ``sdc FILE``
     - the chip SDC (clocks and chip-port budgets)
   * - ``master NAME -verilog FILE -def FILE``
     - one partition master, its netlist and its floorplan DEF
   * - ``host PORT INSTANCE``
     - the instance whose die-facing edge holds chip port PORT. Needed only
       where the port's net reaches more than one partition.
   * - ``option NAME VALUE``
     - a setting from the table below

.. list-table:: Settings
   :header-rows: 1

   * - name
     - default
     - meaning
   * - ``pin_layers``
     - ``{W {M4 M6} E {M4 M6} S {M5 M7} N {M5 M7}}``
     - layers allowed per edge, in order of preference
   * - ``pin_pitch``
     - 2
     - minimum distance between two pins on one layer, in tracks
   * - ``pin_spread``
     - 3
     - the most pitches between the pins of a group where the edge has
       room (1 packs every group at ``pin_pitch``)
   * - ``pin_length``
     - 0.2
     - pin depth into the partition, in um
   * - ``shadow_depth``
     - 2.0
     - an obstruction nearer than this to an edge (um, halo included)
       shadows that edge
   * - ``edge_margin``
     - 1.0
     - no pin within this distance (um) of an interface end
   * - ``buffer``
     - ``BUFx2_ASAP7_75t_R``
     - feedthrough buffer cell, with input ``A`` and output ``Y``
   * - ``clock_buffer``
     - empty
     - cell of every buffer on a clock net's pass (its tap or feed buffer
       and its stage buffers), with input ``A`` and output ``Y``. Empty
       means the ``buffer`` cell.
   * - ``tie_high``, ``tie_low``
     - ``TIEHIx1_ASAP7_75t_R H``, ``TIELOx1_ASAP7_75t_R L``
     - tie cells and their output pins
   * - ``hop_delay``
     - ``{max 30 min 6}``
     - delay of one buffer stage of a feedthrough in ps, at the slow (max)
       and fast (min) corner
   * - ``hop_wire``
     - ``{max 0.75 min 0.1}``
     - delay of a hop per um between its input and output pins, in ps
   * - ``tap_delay``
     - ``{max 60 min 0}``
     - added to the limit of a tap, whose input also drives logic of the
       master (for a clock tap, its clock tree)
   * - ``stage_length``
     - 64
     - longest stage of a pass in um; a longer pass gets stage buffers
   * - ``clock_hop_delay``
     - ``{max 103 min 36}``
     - delay of one stage of a clock hop in ps, slow (max) and fast (min)
   * - ``clock_hop_wire``
     - ``{max 0.37 min 0.28}``
     - delay of a clock hop per um between its pins, in ps
   * - ``clock_stage_delay``
     - empty
     - delay of each stage of a clock pass other than the one that drives
       the next partition's clock root, in ps. Empty means
       ``clock_hop_delay``. A plan records it only when it is set.
   * - ``corner_ratio``
     - 2.0
     - slow-corner delay per ps of fast-corner delay, for the fast clock
       arrivals, the hold warnings of the budgets and the split of a path
       with ``hold_reserve``
   * - ``hold_reserve``
     - empty
     - hold in ps at the fast corner that every sink input must repair
       beyond its minimum (its flops' skew from the mean clock arrival, the
       hold uncertainty and the hold time). When it is set, half of the
       slow cost of that repair moves from the driver's half of a crossing
       to the sink's (see the budget rules). A plan records it only when it
       is set.
   * - ``output_reserve``
     - 250
     - least share of a crossing in ps that a driver's output keeps when
       ``hold_reserve`` moves time to the sink. A plan records it only with
       ``hold_reserve``.
   * - ``clock_margin``
     - 0.10
     - share of the period kept out of every boundary budget
   * - ``clock_reference``
     - empty
     - a Tcl file that defines ``at_mean_arrival CLOCK``. When it is given,
       the budget delays of a master SDC count from that master's own mean
       clock arrival, so budgets follow the built tree. Without it they count
       from the clock port.
   * - ``block_environment``
     - empty
     - an SDC file of derates, driving cells and loads that every master SDC
       copies after its clocks

Frames and orientations
-----------------------

Every master has its own frame with the lower-left corner of its die at
(0, 0). An instance is placed by its DEF location, which is the lower-left
corner of its placed box, and its orientation. A point (x, y) of a master of
width w and height h lands on the chip as follows.

.. list-table::
   :header-rows: 1

   * - orientation
     - chip point
     - edges (master to chip)
   * - N
     - (X + x, Y + y)
     - unchanged
   * - FN
     - (X + w - x, Y + y)
     - W and E swap
   * - FS
     - (X + x, Y + h - y)
     - S and N swap
   * - S
     - (X + w - x, Y + h - y)
     - both pairs swap

Other orientations (turned by 90 degrees) are refused.

Pins go on the horizontal layers on W and E edges and on the vertical layers
on S and N edges. A pin's position is its track's coordinate along the edge
(y on W and E, x on S and N) in the master's frame.

Model
-----

The readers turn the inputs into one dictionary, the model, which is the only
input of the planner. All lengths are integer database units (``dbu`` per um).

.. list-table:: model
   :header-rows: 1

   * - key
     - value
   * - ``dbu``
     - database units per um
   * - ``die``
     - ``{x0 y0 x1 y1}``, the chip's die area
   * - ``masters``
     - name to master dictionary (below)
   * - ``instances``
     - name to ``{master M origin {X Y} orient O}``
   * - ``nets``
     - top net bit name (``ld_data_l0[3]``, ``clk``) to net dictionary
   * - ``ports``
     - chip port bit name to ``{direction D host INSTANCE}``; host is empty
       until resolved
   * - ``clocks``
     - name to ``{period PS port P}``, from the SDC
   * - ``constraints``
     - optional, what the masters' SDC takes over from the chip SDC (below).
       Without it the writers read the chip SDC that ``config`` names.
   * - ``cells``
     - optional, cell name to ``{width W height H}`` for the ``buffer``
       and ``clock_buffer`` cells, from their LEF. A stage buffer whose
       cell is missing here takes one site.
   * - ``settings``
     - the settings table, with every default filled in
   * - ``config``
     - the configuration dictionary, for the writers that need its files

.. list-table:: master
   :header-rows: 1

   * - key
     - value
   * - ``size``
     - ``{w h}``
   * - ``origin``
     - the die's lower-left corner in the floorplan DEF, where the master
       frame's (0, 0) lies
   * - ``tracks``
     - layer to ``{direction H|V start S step D count C}``. A horizontal
       layer's tracks lie at y = S + k D, a vertical layer's at x = S + k D.
   * - ``rows``
     - list of ``{origin {x y} orient N|FS|FN|S site {w h} step S count
       C}``, the placement rows of the floorplan. A row's sites have their
       lower-left corners at ``(x + i·S, y)`` for ``i`` = 0 to ``C - 1``.
       A master without this key, as in a model built by hand, puts every
       stage buffer at its target point with orientation N and no site
       check.
   * - ``obstacles``
     - list of ``{name N kind macro|blockage rect {x0 y0 x1 y1} halo {l b r
       t}}``. A routing blockage also carries ``layer L`` and does not keep
       stage buffers out.
   * - ``ports``
     - port bit name to ``{direction input|output port P}``, where P is the
       port that declares the bit (``ld_data_i`` for ``ld_data_i[3]``, or
       ``done_i_ft0_in[0]`` for an escaped scalar of that name). A model
       built by hand can leave P out, and the bit's name then decides.
   * - ``area``
     - standard-cell area in um2 (for the feedthrough area figure)
   * - ``preferred``
     - optional, port bit or bus name to ``{x y}``, the point in the master
       frame where the logic behind the port sits (an SRAM's pins, for
       example). Pins of that port are placed as near it as the edge allows.

.. list-table:: net
   :header-rows: 1

   * - key
     - value
   * - ``bus``, ``bit``
     - the bus base name and bit index (``ld_data_l0`` and 3). A scalar net has
       an empty bit.
   * - ``driver``
     - ``{INSTANCE PORT}``, or ``{{} CHIPPORT}`` for a chip input
   * - ``sinks``
     - list of the same form

.. list-table:: constraints
   :header-rows: 1

   * - key
     - value
   * - ``clocks``
     - name to ``{period PS waveform {RISE FALL} port P}``
   * - ``uncertainty``
     - list of ``{corner setup|hold|both value PS clocks {C...}}``
   * - ``groups``
     - list of ``{kind asynchronous|logically_exclusive|physically_exclusive
       groups {{C...}...}}``
   * - ``delays``
     - chip port bit name to a list of ``{kind input|output clock C corner
       max|min|both value PS flags {...}}``
   * - ``exceptions``
     - list of ``{command C flags {...} value V from {ports|clocks {NAME...}}
       to {...}}`` for ``set_false_path``, ``set_max_delay``,
       ``set_min_delay`` and ``set_multicycle_path``
   * - ``drives``, ``loads``
     - chip port bit name to the options of ``set_driving_cell`` or
       ``set_load``

Plan file
---------

``plan.json`` holds the whole plan. An incremental run reads it, and
``replay`` needs nothing else from the planning run.

.. list-table:: plan.json
   :header-rows: 1

   * - key
     - value
   * - ``version``
     - 1
   * - ``settings``
     - the settings used, without ``clock_buffer`` when it is empty or
       names the ``buffer`` cell, without ``clock_stage_delay`` when it is
       empty, and without ``hold_reserve`` and ``output_reserve`` when
       ``hold_reserve`` is empty
   * - ``interfaces``
     - list of ``{id a b axis at lo hi}``. ``a`` and ``b`` are
       ``{inst I edge E}`` in master-frame edge names (``b`` is ``{inst die}``
       at the die). ``axis`` is ``x`` for a vertical interface (W/E edges) and
       ``y`` for a horizontal one. ``at`` is its chip coordinate and ``lo``,
       ``hi`` its extent along the other axis.
   * - ``nets``
     - net bit name to ``{status planned|unplanned reason R bus B bit K
       path {INST...} hops {HOP...} driver D sinks {S...} route ROUTE}``,
       with driver and sinks as in the model
   * - ``slots``
     - master to slot name to ``{kind tap|feed bus B index K width N bits
       {I...} entry {port P edge E} exits {{port P edge E}...} buffer CELL
       users {{NET INST}...}}``
   * - ``classes``
     - class id to ``{layer L members {{master M port P}...} anchor {interface
       ID ref REF offset N} chip POS}``
   * - ``pins``
     - master to port bit name to ``{edge E layer L class ID pos P}``. A
       port whose net is unplanned at every site of its master has no
       entry.
   * - ``stages``
     - master to hop buffer name to ``{from P to Q length L buffer CELL
       cells {{name N offset {DX DY} orient O}...}}`` for every pass that
       needs stage buffers. ``length`` is the pass in um, and each cell's
       offset is its lower-left corner less the point of pin P, in database
       units of the master frame. Cells are listed from the hop's buffer
       outward. ``buffer`` is the cell of the pass's stage buffers. It is
       written only in a plan whose ``clock_buffer`` names another cell than
       ``buffer``, and a pass without it has ``buffer`` cells.
   * - ``ties``
     - ``{masters {{master M port P value 0|1}...} top {{inst I port Q cell C
       x X y Y net N}...}}``
   * - ``budgets``
     - master to port bit name to ``{max PS min PS}``, and ``feed`` to slot
       port pairs (``"IN OUT"``) with ``{max PS min PS}``
   * - ``notes``
     - ``{dedicated {{net N inst I}...} warnings {TEXT...} spread K
       restaged {{master M buffer B}...}}``: the hops with a slot of their
       own, the budget warnings, the spread factor limit that the positions
       were placed with (``pin_spread``, or less where that ran out of
       tracks), and the passes whose stages of the previous plan were placed
       again. A plan made with a previous plan also has ``previous {nets
       {kept N planned M} masters {M {kept N moved {P...} added {P...}
       removed {P...}}...}}``: the nets that kept their earlier routes
       against the nets planned before, and each master's pins against the
       previous plan's by port name

``plan.json`` holds nothing that changes from run to run, so identical
inputs give identical text. A slot's ``bits`` are the bit indices of its
ports that some net uses, in increasing order (``""`` for a scalar port),
and ``width`` is their number. A slot whose ``bits`` are 0, 1 and 5 has
the ports ``P_ftK_in[0]``, ``[1]`` and ``[5]`` with their buffers and exits.
A slot's ``buffer`` is the cell of its buffers and their stages. It is the
``clock_buffer`` cell when a clock net uses the slot and that setting is
given, and the ``buffer`` cell otherwise. A clock net is one driven by the
chip port of a model clock.

A hop is ``{inst I master M kind driver|tap|feed|sink slot S in PORT out
{PORT...} to {T...} from F}``, where F is the instance the net enters from
(empty at the driver, ``die`` from a chip port) and each ``to`` entry names
where the output at the same place in ``out`` leads: the next instance, or
``die:PORT`` for a chip port. A chip port adds a hop with an empty
inst: a driver whose out is the port and whose ``to`` is the first
instance, or a sink whose in is the port. A
route is ``{root I edges {{I I ID}...} die_in ID die_out {{I ID PORT}...}}``
over interface ids. A class's ``ref`` is ``lo`` or ``hi`` (an end of the interface)
or ``shadow:NAME:lo``/``shadow:NAME:hi`` (an end of a named obstacle's shadow on
that interface), and ``offset`` counts tracks of the class's layer from the
first track at or beyond the reference, away from it. ``chip`` is the
resolved chip coordinate along the interface.

Names
-----

Port and slot names derive from the bus and the slot, never from a running
count, so a replan keeps them.

.. list-table::
   :header-rows: 1

   * - object
     - name
   * - feed slot K of a chain ending at master port bus P
     - ports ``P_ftK_in[i]`` and ``P_ftK_out[i]``, buffer ``kft_P_ftK_i``
   * - tap exit of master port bus P toward edge E (P an input, or a
       driver's output with further exit edges)
     - port ``P_thru_E[i]``, buffer ``kft_P_thru_E_i``; a second exit on
       edge E is ``P_thru_E1``
   * - further exit J of a feed slot
     - port ``P_ftK_outJ[i]``, buffer ``kft_P_ftK_outJ_i``
   * - feed slot K of chain bus P whose name is taken with other edges
     - ``P_ftK_XY`` with entry edge X and exit edges Y
   * - slot of its own for top bus B at instance I
     - ``B_ft_I``, ports ``B_ft_I_in[i]`` and ``B_ft_I_out[i]``
   * - tie output on a master for bit i of slot input bus Q
     - port ``Q_tie[i]`` and cell ``kft_tie_Q_i``; ``Q_tie_E[i]`` and
       ``kft_tie_Q_E_i`` for a second tie of Q on edge E
   * - top die-edge tie for instance I port Q
     - cell ``kft_tie_I_Q``, output net ``kft_tie_I_Q_out``
   * - stage K of a pass whose buffer is ``kft_B_i``
     - cell ``kft_B_sK_i``, input net ``kft_B_sK_i_net``

A scalar port drops the ``[i]`` and ``_i`` parts. Every port, buffer, tie and
net the tool adds carries the ``kft_`` or ``_ft``/``_thru``/``_tie`` mark so
the hardening flow can keep them as written.

Change list
-----------

``MASTER.changes.tcl`` holds one master's changes as commands relative to its
floorplan, so it replays on a fresh database of a reshaped or moved partition.

.. list-table::
   :header-rows: 1

   * - command
     - effect
   * - ``kft_master NAME``
     - first line, names the master
   * - ``kft_port NAME -direction input|output``
     - adds a port
   * - ``kft_buffer NAME -cell CELL -from PORT -to PORT``
     - adds a buffer from an input port to an output port, dont_touch
   * - ``kft_tap NAME -cell CELL -from PORT -to PORT``
     - adds a buffer from the net of one of the master's own ports (an input,
       or the output of a driver that sends a broadcast both ways) to a new
       output port, dont_touch
   * - ``kft_stage NAME -cell CELL -after CELL -to PORT -at {X Y} -orient O``
     - adds a stage buffer between the cell named by ``-after`` and the
       output port, through a new net ``NAME_net``, and places it fixed
       with its lower-left corner at ``X Y`` (database units, master frame)
       and orientation O (N, FS, FN or S), dont_touch
   * - ``kft_tie NAME -cell CELL -value 0|1 -to PORT``
     - adds a tie cell driving an output port, dont_touch
   * - ``kft_class ID -layer L -interface {I E I E} -ref REF -offset N``
     - defines a class by its anchor
   * - ``kft_pin PORT -edge E -class ID``
     - places a port's pin at its class's position

The ``-cell`` of a hop's buffer and of its stages is the cell of its slot
(see Plan file). ``replay`` resolves every class from the current floorplans
and top DEF, checks that the position is a legal track on every member's edge
and outside every shadow, and stops naming the class where it is not. The
stage lines of a pass follow the ``kft_buffer`` or ``kft_tap`` of its hop,
in their order along the pass. A replay keeps each stage at its offset from
the resolved input pin where that site is still free, and otherwise places
the stages of that pass again (see Stages in ``planning.rst``). The stages
take the cell that the settings of its configuration give their pass, so a
replay, like ``kft::apply_changes``, stops naming the buffer when those
settings give a hop buffer another cell than the change list does.

Beside each change list, ``MASTER.dont_touch`` lists what the change list
adds to the master, one ``inst NAME`` or ``net NAME`` a line, so the hardening
flow can keep it as written.

Report
------

``report.txt`` has one line per inter-partition net bit, sorted by name:

::

    NET  planned    PATH  u_lsu > u_lane3 [ld_data_i_ft2] > u_lane2 [ld_data_i_ft1] > u_lane1 [ld_data_i_ft0] > u_lane0
    NET  unplanned  REASON  text

followed by the dedicated slots, the tie-offs (master and top), the ports
that get no pin (``PORTS WITHOUT PINS``, one ``master M port P`` line each,
or ``none``), the pins against a previous plan, the passes with stage buffers, the clock hops, the per-master counts, and the
planner's runtime when the caller passes it. The runtime stays out of
``plan.json``.

A plan made with ``-previous`` has a ``PREVIOUS PLAN`` section after the
ports without pins. Its first line counts the nets that kept their earlier
routes against the nets that the previous plan planned. A line per master
follows with its pins kept, moved, added and removed, by port name. A pin is
kept when its edge, layer and position along the edge are all those of the
previous plan, and moved otherwise. Then every moved and every removed port
gets a line of its own (``moved MASTER PORT``, ``removed MASTER PORT``). Added
ports are only counted::

    PREVIOUS PLAN
      nets kept on their earlier routes 835 of 835
      lane         pins kept 168, moved 0, added 128, removed 0

Each pass with stage buffers gets a line under ``STAGES`` with its master,
the hop's buffer, its two ports, its length and its number of stages (the
hop's buffer counts as the first), and ``placed again`` when the stages of
the previous plan could not be kept. A pass that had stages in the previous
plan and needs one stage now gets a line of its own (``one stage now, its
earlier stage buffers dropped``)::

    lsu          kft_clk_thru_N clk > clk_thru_N 177.9 um 3 stages

Every hop of a model clock follows under ``CLOCK HOPS``, with the clock, the
instance, its two ports, the instance the exit leads to, the pin-to-pin
length, the stages and the clock pair costs ``c+`` and ``c-``, so a block
owner can see where the clock reaches each site late::

    clk      u_lsu      clk > clk_thru_N to u_lane0 177.9 um 3 stages, 374.8 ps slow, 157.8 ps fast

The ``MASTERS`` table gives, for every master, its sites, pins, feed
buffers, tap buffers, stage buffers and tie cells.

Tcl interface
-------------

The package is ``src/kft/pkgIndex.tcl`` (``package require kft``). The planner
procedures need only ``tclsh`` 8.6 and tcllib. The readers, writers of
databases, ``replay`` and ``audit`` need OpenROAD.

.. list-table::
   :header-rows: 1

   * - procedure
     - result
   * - ``kft::plan MODEL ?PREVIOUS?``
     - the plan dictionary. PREVIOUS is an earlier plan dictionary.
   * - ``kft::chip_pins MODEL PLAN``
     - instance to port bit name to ``{layer L x X y Y}`` in chip coordinates,
       for every pin the plan places, at the point where its track meets the
       partition edge
   * - ``kft::resolve MODEL PLAN``
     - the plan with every class's position resolved again from its anchor
       against MODEL, which may hold reshaped masters or moved instances
   * - ``kft::plan_to_json PLAN`` and ``kft::plan_from_json TEXT``
     - ``plan.json`` text and back
   * - ``kft::report MODEL PLAN ?SECONDS?``, ``kft::top_netlist MODEL PLAN``
     - the text of ``report.txt`` (with the planner's runtime when SECONDS
       is given) and ``top.v``
   * - ``kft::chip_constraints TEXT PORTS``
     - the ``constraints`` of a model from chip SDC text, PORTS being the
       model's ``ports``
   * - ``kft::pins_def``, ``kft::master_sdc``, ``kft::change_list MODEL PLAN
       MASTER``
     - the text of ``MASTER.pins.def``, ``MASTER.sdc`` and
       ``MASTER.changes.tcl``
   * - ``kft::write_report MODEL PLAN FILE ?SECONDS?``,
       ``kft::write_top_verilog MODEL PLAN FILE``;
       ``kft::write_pins_def``, ``kft::write_sdc``, ``kft::write_changes
       MODEL PLAN MASTER FILE``; ``kft::write_plan_json PLAN FILE``
     - the same texts written to FILE
   * - ``kft::read_config FILE``
     - the configuration as a dictionary
   * - ``kft::read_model CONFIG`` (OpenROAD)
     - the model
   * - ``kft::write_outputs MODEL PLAN DIR ?SECONDS?`` (OpenROAD)
     - every output file, with SECONDS as the runtime in the report
   * - ``kft::write_master_netlist MODEL DIR ?MASTERS?`` (OpenROAD)
     - ``DIR/MASTER.v`` from ``DIR/MASTER.changes.tcl``, and master to
       ``{instances {...} nets {...}}`` of what was added
   * - ``kft::replay CONFIG -changes DIR -out DIR`` (OpenROAD)
     - the ``replay`` command
   * - ``kft::audit CONFIG ?-masters DIR?`` (OpenROAD)
     - ``{nets N problems {{NET REASON}...} original M differences
       {{NET|PORT NAME REASON}...} stages S misplaced {{MASTER CELL
       REASON}...} buffers B mistyped {{MASTER CELL REASON}...}}``, with N
       the inter-partition nets of the audited top netlist, M the nets of
       the configuration's top netlist, S the stage buffers of the change
       lists in DIR and B their feedthrough and tap buffers that the
       layouts hold
   * - ``kft::apply_changes CHANGES -config CONFIG -master NAME`` (OpenROAD)
     - applies a change list to the loaded database, resolved chip-wide

Input errors are raised with ``-errorcode {KFT INPUT KIND}`` and a message
that names the object. KIND is one of the following.

.. list-table::
   :header-rows: 1

   * - kind
     - case
   * - ``orientation``
     - an instance turned by 90 degrees
   * - ``overlap``
     - two instances overlap, or an instance leaves the die
   * - ``gap``
     - a net must cross between partitions that do not touch
   * - ``port``
     - a net names a port that its master lacks, or a master port has no net
   * - ``tracks``
     - an edge stretch has fewer legal tracks than its pins need
   * - ``grid``
     - tracks of two abutting partitions do not coincide on a pin layer
   * - ``peer``
     - a port of a repeated master meets its own peer across different master
       edges at different sites, so no single pin set serves both
   * - ``stages``
     - a pass needs a stage buffer and its master has no free site for it
   * - ``config``
     - a malformed configuration, or a missing file

``resolve`` raises ``-errorcode {KFT REPLAY shadow}`` for a class moved into
a shadow and ``{KFT REPLAY partner}`` for a class whose members no longer
meet, naming the class.
