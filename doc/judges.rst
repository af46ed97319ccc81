Judges of the assembled chip
============================

The bars of kahoolawe-ft are measured on the assembled chip, after every master
has been hardened and extracted. The judges read only what the hardening flow
and the top level leave behind, and each runs in a process of its own with a
tool other than the planner: KLayout for the layout, OpenSTA for timing, Yosys
and ABC for logic. The same judges serve the tool's run and the baseline, since
neither run is named anywhere in them.

Every judge writes a report whose last line is its verdict (``PASS`` or
``FAIL``) and exits with status 0 or 1 to match. A judge that cannot run stops
with status 2 and a line starting with ``ERROR``: a missing or unreadable file,
a crash, or a tool output it cannot parse. A time-out or an undecided proof is
a failure. None of these is ever read as a pass, and ``judge-summary`` counts
a missing report or verdict line as a failure too. Each judge removes its own
report before it checks its inputs, and ``judge-all`` removes them all and
touches ``judge-all.start`` before the first judge starts. The summary reads
NOT RUN for a report that is missing or not newer than that stamp, so a judge
that stops never leaves an earlier run's verdict behind, and ``judge-all``
then exits non-zero.

Running the judges
------------------

``judge/judge.mk`` holds the targets. It is used from the repository root.

::

    make -f judge/judge.mk judge-all JUDGE_NAME=kft \
        HARDENED=build/flow/reduced/harden/kft MASTERS="lane lsu seq" \
        TOP_V=... TOP_DEF=... TOP_MODULE=chip_small CHIP_SDC=... REF_V="..."

.. list-table:: Targets
   :header-rows: 1

   * - target
     - result in ``build/judge/JUDGE_NAME/``
   * - ``judge-assemble``
     - ``assembly/chip.gds`` and ``assembly/chip.json``
   * - ``judge-connect``
     - ``connectivity.txt``
   * - ``judge-drc``
     - ``boundary_drc.txt``, with the deck's markers in ``boundary_drc/``
   * - ``judge-top-drc``
     - ``top_drc.txt``, with the top's flat GDS and the deck's markers in
       ``top_drc/``
   * - ``judge-timing-slow``, ``judge-timing-fast``
     - ``timing_slow.txt``, ``timing_fast.txt``, and the failing paths in full
       in ``timing_*.paths``
   * - ``judge-equiv``
     - ``equivalence.txt``, with the AIGER files and ABC's log in
       ``equivalence/``
   * - ``judge-area``
     - ``area_MASTER.txt`` for every master
   * - ``judge-all``
     - every judge, then one verdict line each (``judge-summary``)
   * - ``judge-pin-moves``
     - ``pin_moves.txt``, pins of unchanged nets that moved since an earlier
       hardening (not part of ``judge-all``)
   * - ``judge-clock-arrivals``
     - ``clock_arrivals_slow.txt`` and ``clock_arrivals_fast.txt``, the clock
       arrival at every partition's clock inputs (not part of ``judge-all``)
   * - ``judge-plants``
     - ``plants/summary.txt``, the planted faults (run after ``judge-all``)

.. list-table:: Variables
   :header-rows: 1

   * - variable
     - meaning
   * - ``HARDENED``
     - the flow's work folder of one hardening. Each master's results are
       taken from ``HARDENED/results/asap7/MASTER/base``.
   * - ``MASTER_DIRS``
     - in place of ``HARDENED``, ``NAME=DIR`` for every master. DIR holds
       ``6_final.gds``, ``6_final.def``, ``6_final.v`` and ``6_final.spef``.
   * - ``MASTERS``
     - the master names (default ``lane lsu seq``)
   * - ``TOP_V``, ``TOP_MODULE``
     - the top netlist (the tool's ``top.v`` or the baseline's) and its module
   * - ``TOP_DEF``
     - the top DEF: instance origins and orientations, the die, and any top
       cells and wires (for the tie strips, the ``top.def`` that
       ``make -C flow tie-strip`` writes, see ``doc/test_chip.rst``)
   * - ``CHIP_SDC``
     - the chip SDC
   * - ``REF_V``
     - the chip netlist synthesized from RTL: the original top and every
       master's synthesized netlist
   * - ``JUDGE_NAME``
     - the folder under ``build/judge`` (default ``kft``)
   * - ``JUDGE_TIMEOUT``
     - seconds allowed to each tool run (default 3600)
   * - ``AREA_LIMIT``
     - the feedthrough area bar in percent (default 3.0)

Each judge runs on one core. The boundary DRC takes most of the time.

.. list-table:: Runtimes (seconds)
   :header-rows: 1

   * - judge
     - reduced chip (4 instances)
     - first arrangement (10 instances)
   * - assembly
     - 3
     - 6
   * - connectivity
     - 9
     - 18
   * - boundary DRC
     - 580
     - 1470
   * - top DRC
     - not run
     - 135
   * - crossing timing, each corner
     - 25
     - 100
   * - clock arrivals, each corner
     - not run
     - 85
   * - equivalence
     - 115
     - 265
   * - feedthrough area, each master
     - 15 to 25
     - 27 to 42

Assembly
--------

``judge/assemble.py`` builds one GDS of the chip. Each master's
``6_final.gds`` is copied once and placed at every instance of the top DEF.
A DEF location is the lower-left corner of the placed box, so a master whose
die spans ``(x0, y0)`` to ``(x0 + w, y0 + h)`` in its own frame is placed at
``(X, Y)`` as follows.

.. list-table::
   :header-rows: 1

   * - orientation
     - transformation of a master point (x, y)
   * - N
     - (X + x - x0, Y + y - y0)
   * - FN
     - (X + w + x0 - x, Y + y - y0), mirrored about the vertical axis
   * - FS
     - (X + x - x0, Y + h + y0 - y)
   * - S
     - (X + w + x0 - x, Y + h + y0 - y)

An instance turned by 90 degrees, an instance outside the die, and two
instances that overlap stop the assembly. Every pair of partitions whose
outlines share a stretch of edge is recorded as an abutment in ``chip.json``,
which the other layout judges read.

The top's own cells (the die-edge ties) and any wires and pins of the top DEF
are drawn by KLayout's DEF reader with the platform's layer map, from a copy
of the top DEF without the partitions, and each cell is then filled from the
platform GDS.

Note that the flow's GDS carries a pin as a shape on datatype 251 of its metal
layer, with the pin's name as a text on datatype 2. The routed metal on
datatype 0 stops short of the partition edge, so only the pin shape reaches
the neighbor's pin. Both layout judges therefore treat pin shapes as metal. The
fakeram7 macros have no layout in the platform and stay empty in the GDS.

Connectivity
------------

The bar is zero inter-partition signal nets that are unconnected, misaligned
at an abutment, or need top-level wire.

We first tried sign-off's LVS at the top, on the tiny test chip, with abstracts
of the hardened masters and a top database placed from the top DEF. It traces
the metal of the GDS across abutted pins and reports open nets, so a pin moved
by 96 nm along its edge was reported. A pin moved by 12 nm still touches its
partner and passed, and a net joined by top-level wire passes as well. It also
needs a top-level database and abstracts that the flow does not produce, and
the chip ports' pins on the partitions. Sign-off is therefore not used for
this figure.

``judge/connect.py`` extracts the GDS with KLayout's ``LayoutToNetlist``
instead. Every metal and via shape within 1 um of an abutment, or within 1 um
of the top's own area, is taken whole, with pin shapes merged into the drawn
layer. M1 to M9 and V1 to V8 are connected in their stacking order. The top
netlist is read by Yosys with the masters as black boxes, which gives every
net bit with its instance pins. Each pin is found by its label in the master's
GDS (or, for a top cell, in the platform's cell layout) and transformed to the
chip.

A net is checked when it joins pins of two or more partitions, or a top cell
and a partition pin (a die-edge tie). It passes when all its pins fall in one
extracted net, unless that net holds top-level metal (ties aside), touches a
supply rail of a top cell, or two partner pins on one abutment differ in layer
or in position along the edge, however little. A tie net thus passes only when
the metal from the label of the tie cell's output reaches every partition pin
of the net, and the report counts the tie nets apart. A net that is not joined
is listed with a reason for every pin that the driver does not reach, taken
from the pin shapes.

.. list-table::
   :header-rows: 1

   * - reason
     - meaning
   * - no pin label
     - the master's GDS has no label for the port
   * - do not abut
     - the two partitions share no edge, so the net needs top-level wire
   * - not on the abutment
     - a pin sits on another edge of its partition
   * - layer mismatch
     - partner pins on different layers, with their offset in nm
   * - no touching shape, misaligned by N nm
     - partner pins on one layer that do not touch
   * - top cell not placed
     - a tie of the top netlist is missing from the top DEF
   * - tie does not reach
     - the tie cell's output and the partition pin lie in different
       extracted nets
   * - shorted to VDD or VSS
     - the net's metal touches a rail at a top cell's supply label

Two different nets in one extracted net, or VDD and VSS in one, are listed as
shorts, and a partition input with no driver in the top netlist is listed as
undriven.

Boundary DRC
------------

The bar is zero DRC violations across partition boundaries. A marker between
shapes of one master is that master's own, and is judged with the master, so
it is not counted here even though it shows up at every copy.

``judge/boundary_drc.py`` writes a flat layout of every shape within 2 um of an
abutment or of the top's area, whole shapes so that no cut edge reads as a
fault, with pin shapes moved onto the drawn datatype that the deck reads. It
runs the flow's deck (``platforms/asap7/drc/asap7.lydrc``) on it in KLayout.
The run-time copy of the deck drops only its tiling, thread and hierarchy
settings, and prints a line at its end, without which the run fails.

Each marker is then given owners. An owner is a partition instance, or the
top for its own cells and wires. A marker's edge belongs to an owner when the
part of the edge inside that owner's outline lies on the owner's own shapes
of the rule's layers. The deck writes most spacing rules as loose edges, so
those are first paired again with the facing edge of the same rule within
1 um. A marker is counted when its two edges have no owner in common, or when
its single shape belongs to more than one owner. The report lists every
counted marker with its rule, place and owners, and the count of own markers
by owner.

Top DRC
-------

The top DEF draws shapes of its own: the tie strips along the die edges (tie,
tap and fill cells, the ties' routing, the chip ports' pins and the M6 supply
landings) and, on the top of a power run, the grid on M7 to M9 with its
stacks down to the partitions' M6 straps. The boundary DRC sees these only in
its 2 um windows, which cut the grid's M8 straps. At the holes of ``seq``'s
lowest VDD stacks, 2 um above ``lsu``, the window leaves out the piece of
strap that closes each hole, so the judge finds 25 M8.S.8 markers that the
full top does not have (IR drop of kft-6 and the first top grid, The top grid
under the flow's deck).

``judge/top_drc.py`` therefore runs the flow's deck, in the boundary judge's
run-time copy, on one flat GDS of the whole top. The top's cells, pins and
wires are streamed as the assembly streams them, with pin shapes on the drawn
datatype. Of the partitions, only the M6 of VDD and VSS within 1 um of the
top's M6 or V6 is added, since the grid's V6 cuts stand on the partitions'
straps and fail V6.AUX.1 without them. The straps are read from each master's
``6_final.def``, because its special nets carry their net names and the GDS
does not. Every strap must also be found in the master's ``6_final.gds``, so
a DEF that does not match its layout stops the judge.

Each marker then falls in one of three classes.

.. list-table::
   :header-rows: 1

   * - class
     - marker
     - judged
   * - top
     - any marker with a part on the top's own shapes of the rule's layers,
       and any marker that fits neither class below
     - yes
   * - standard cell
     - a marker that the cell under it also gives when placed alone beside a
       ``TAPCELL_ASAP7_75t_R``, at the same place in the cell within 1 nm
     - no
   * - partition strap
     - a marker on the added straps alone, which the master's own deck run
       covers
     - no

For the standard-cell class the deck is run a second time, on one copy of
every cell type that the top places, each with a tap beside it. A
``TIELOx1_ASAP7_75t_R`` gives four LIG.LISD.S.7 and one V0.S.1 there, so the
216 ties of the first arrangement carry 1,080 markers of their own. A marker
between two cells, or one at a place where the cell alone has none, is the
top's. The verdict is ``TOP DRC FAIL`` when any marker is the top's.

On the first arrangement's top with its grid (kft-8) the run needs 0.6 GB::

    make -f judge/judge.mk judge-top-drc JUDGE_OUT=... \
        TOP_DEF=.../power/first/kft-8/top/top_grid.def HARDENED=.../flow/first/harden/kft-8

.. list-table:: Deck markers on the top of kft-8
   :header-rows: 1

   * - class
     - rule
     - top DRC
     - boundary DRC, top's own
   * - top
     - M8.S.8
     - 0
     - 25
   * - standard cell
     - LIG.LISD.S.7 (``TIELOx1_ASAP7_75t_R``)
     - 864
     - 864
   * - standard cell
     - V0.S.1 (``TIELOx1_ASAP7_75t_R``)
     - 216
     - 216
   * - partition strap
     - any
     - 0
     - not judged

The 488 straps added hold every V6 of the grid over a partition, since the
deck finds no V6.AUX.1.

Crossing timing
---------------

``judge/crossing_timing.tcl`` times the flat chip in OpenSTA, one corner a
process: the ASAP7 libraries of all three threshold flavors at SS (slow) or FF
(fast) with the fakeram7 views, every master's ``6_final.v``, the top netlist,
each instance's ``6_final.spef`` read with ``-path INSTANCE``, and the chip SDC.
A net that crosses a partition boundary lies in two SPEFs, each ending at
the partition's port, and OpenSTA reads neither half under a per-instance
path. The judge therefore writes every top net that touches a partition port
as one SPEF net, joined at the abutted pins from both partitions' own
parasitics, into ``timing_CORNER.spef`` beside the summary, and reads it after
the per-instance files. It stops with status 2 when a partition port reaches
cells but its partition's SPEF has no net for it, or when that net does not
reach the port. Before this was done, every boundary net carried pin loads
only, and kft-6's fast-corner crossing hold read 38.6 ps where it is 20.7 ps.

Clocks are propagated, and the derate is 5% early and late
(``set_timing_derate -early 0.95 -late 1.05``). The SRAM views are typical
only, so their cells take 10%, as in the masters' SDC.

The worst path to every endpoint of the chip is found at each check. An
endpoint is a crossing endpoint when that path starts in another partition,
or starts or ends at a chip port and passes through any partition, since it
then crosses that partition's die-facing edge. This takes in the paths
through feedthroughs and the host and memory ports.

.. list-table::
   :header-rows: 1

   * - figure
     - bar
   * - crossing endpoints with negative setup slack
     - at most 1% of the crossing endpoints, rounded down
   * - crossing endpoints with negative hold slack
     - none

Every failing endpoint is listed with its slack, its startpoint, the data
delay spent in each partition in order, and the clock arrival at the launching
and the capturing register, and its full path report is written beside the
summary. The report ends with each instance's internal register-to-register
setup WNS on the flat chip, and the worst for each master, for reference.

The judge loads the flat chip with ``judge/flat_chip.tcl``, which
``flow/scripts/clock_arrivals.tcl`` (``judge-clock-arrivals``) shares. That
script lists, for every partition input that carries a clock, the late
(``arrival_max_rise``) and early (``arrival_min_rise``) clock arrival at one
corner. OpenSTA has no timing node on a hierarchical pin, so the arrival is
read at the cell input inside the partition that the clock reaches first on
that net, and the table also gives how much later its last load is reached.
The planner's clock hop settings are calibrated from these two tables.

Equivalence
-----------

``judge/equivalence.tcl`` proves the chip of final netlists (the hardened
masters and the top netlist) equal to the chip synthesized from RTL with its
original top. Yosys reads both with the cell functions from the ASAP7 Liberty
files, deletes fill, tap and decap cells, and flattens. Each SRAM is cut out:
its inputs become outputs and its outputs become free inputs, named by the
instance path, so the SRAM pins are compared like chip ports. Asynchronous
resets are made synchronous, every flip-flop starts at 0, and both chips are
written as AIGER. The die-edge ties are TIELO cells, so they are constants.

ABC then works in three steps on the two AIGER files, with inputs and outputs
matched by name. ``bmc3`` first searches the miter from the all-zero state for
20 cycles, for a sixtieth of the time allowed (at least 30 s), which finds the
shallow differences that a wrong connection makes. ``dsec`` then tries to prove
the two equal by induction in two thirds of the remaining time. When it
neither proves nor refutes equality, ``bmc3`` searches again, up to 100
cycles. A difference is reported with its cycle. ``NOT EQUIVALENT``,
``UNDECIDED`` and a time-out all fail.

``judge/equivalence.sh`` runs the same comparison on two folders of netlists,
the chip before a step (``chip.v`` and every ``MASTER.v``) and after it
(``top.v`` and every ``MASTER.v``). The end-to-end test of the tool uses it on
the floorplan netlists and the planner's output, before any hardening.

Note that AIGER has one clock, so ``clk`` and ``mclk`` act as one. That is
sound for comparing two netlists of the same registers, and says nothing about
behavior between the clock domains. The check is sequential because the
registers are not matched by name: the flow renames nets freely, and ABC
finds the correspondence itself. A difference deep in the sequence (a swapped
status bit that reaches a chip port only after a program has run) can
therefore leave the proof undecided rather than refuted, which still fails.

Feedthrough area
----------------

The bar is at most 3% of each master's standard-cell area in cells on
feedthrough paths. ``judge/feedthrough_area.tcl`` reads a master's
``6_final.v`` in OpenSTA. The exits are the output ports that carry the
planner's marks (``_ft``, ``_thru``, ``_tie``), and any other output port whose
fan-in cone reaches back to input ports alone, as a baseline feedthrough does.
A cell is counted when it lies in the cone of an exit and everything it drives
ends at output ports. The planned buffers and ties are counted, and so is
every buffer the flow put on those paths. A shared input buffer or the clock
tree root that also feeds the master's own logic is not. The standard-cell
area leaves out macros and fill, tap and decap cells.

Pin moves
---------

After a netlist drop, no pin of a net whose connectivity is unchanged may
move. ``judge-pin-moves`` (``judge/pin_moves.tcl``) compares two hardenings
of the same arrangement by their final DEFs. A net counts as unchanged when a
planned net of the earlier plan and one of the later plan have the same driver
and sinks (instance and port bit), whatever their names. For every master pin
that such a net used before, the judge looks for a pin of the same layer and
rectangle among the pins that the net uses now at the same instance. A pin
whose shape is not there has moved, and the report lists it with both
shapes. A renamed port at the same place does not count as a move. The report
also gives the unchanged and renamed net counts and the pins each master
gained.

::

    make -f judge/judge.mk judge-pin-moves JUDGE_NAME=drop \
        OLD_PLAN=build/kft/first/plan.json OLD_HARDENED=build/flow/first/harden/kft \
        NEW_PLAN=build/kft/first-drop/plan.json HARDENED=build/flow/first-drop/harden/kft

The net identity is taken from the two plans' ``driver`` and ``sinks``
fields, which the planner reads from the original top netlists. A pin placed
with an orientation other than ``N`` or with more than one shape stops the
judge. Between kft-5 (packed pins) and kft-6 (spread pins), which have the
same nets, it finds 1,530 of 1,532 pins moved and fails.

Planted faults
--------------

``judge-plants`` (``judge/plants.sh``) plants one fault for each judge in a
copy of its input and runs the judge on it. A fault is caught only when the
judge fails and its report holds more lines of the fault's kind than the
clean run's report, so a judge that fails anyway shows nothing.

.. list-table::
   :header-rows: 1

   * - judge
     - planted fault
   * - connectivity
     - one pin on an abutment moved two M4 tracks (96 nm) along its edge in a
       copy of its master's GDS
   * - boundary DRC
     - the same pin moved by 12 nm, half its width, so that it still
       touches its partner and the joined metal bends at the boundary
   * - boundary DRC
     - a top-level M4 wire drawn across an abutment, 10 nm from a
       neighbor's pin
   * - top DRC
     - one V7 stack of the top grid moved 0.1 um along its M7 finger in a
       copy of the top DEF
   * - crossing timing
     - 1000 ps of setup and hold uncertainty added to the chip SDC
   * - equivalence
     - two bits of one hop wire swapped where it enters a slot port
   * - feedthrough area
     - a chain of buffers, one more than the bar allows, before one exit
   * - every judge
     - a missing input file, which must stop it with status 2

Limits
------

* The fakeram7 macros have no layout, so nothing inside them is checked.
* Chip ports are not checked for a pin at the die edge.
* The boundary DRC sees only rules whose reach fits in its 2 um window. The
  latch-up rule reaches 30 um, and its markers belong to one owner.
* The top DRC sees the partitions only through their supply M6. The grid's
  M7 fingers over a partition are therefore not checked against the
  partition's own M7, which ``top_grid.tcl`` keeps 0.1 um away from them.
* The equivalence proof treats both clocks as one.
* Top-level nets carry no parasitics. In the tool's chip they are abutted pins
  of no length, but a chip whose nets need top-level wire (the baseline) is
  timed as if that wire cost nothing.
* The die-edge ties and their wires come from the top DEF alone, so a tie of
  the top netlist that the top DEF does not place is reported as not placed.
