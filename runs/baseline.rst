Baseline hardening of the first arrangement
===========================================

The baseline is what a block owner runs today. Each master's pins come from
the stock pin placer on that master alone, and ``flow/baseline/feedthrough.tcl``
adds a dedicated input, output and buffer to a master for every top-level net
and every partition its shortest path crosses. The masters were then hardened
with the same flow and settings as the planner's (``make -C flow baseline``).
We perturb a rerun by renaming the anonymous cells and nets in a seeded order,
because OpenROAD orders instances by name, so a reordered netlist places
exactly as before while new names move the placer's start without touching a
flow setting (see the flow bring-up record).

The script's report for the first arrangement::

    dedicated feedthroughs per master (bus and site pairs, buffers)
      lane      78 pairs   1140 buffers
      lsu        0 pairs      0 buffers
      seq        1 pairs      1 buffers
    feedthrough port pairs left open on copies that do not use them: 546

So the lane master carries 2,400 pins (120 of its own), and the stock placer
put them on M4 and M5 in 3,536 slots. Port buffering added nothing on the
feedthroughs, whose cells and nets the flow keeps as written (3,420 objects).

Figures
-------

Measured in fresh processes: cell and feedthrough area from the final database
(``measure_area.tcl``), register-to-register slack by OpenSTA on the final
netlist and SPEF (``measure_timing.tcl``, one session a corner), and the
router's rules by signoff's routing check. signoff's timing check gave the same
slow-corner setup slack for the lane of the second run (-0.039 ns, 26 of 1,178
endpoints). ``baseline-1`` keeps the netlist (``PERTURB=1``), and
``baseline-2`` and ``baseline-3`` rename with seeds 2 and 3. The third run
came from the same source folder and the flow of commit b8a7e99, on a machine
shared with the tool's third hardening.

.. list-table::
   :header-rows: 1

   * - master
     - run
     - cells
     - cell area (um2)
     - feedthrough cells, um2, share
     - router markers
     - setup WNS slow (ps)
     - setup slack fast (ps)
     - hold slack slow / fast (ps)
     - to GDS (min)
   * - ``lane``
     - 1
     - 14,379
     - 1,785.7
     - 1,140, 83.1, 4.65%
     - 0
     - -30.1 (25 endpoints)
     - +330.6
     - +34.2 / +9.2
     - 54
   * - ``lane``
     - 2
     - 14,390
     - 1,786.4
     - 1,140, 83.1, 4.65%
     - 0
     - -39.0 (26 endpoints)
     - +331.7
     - +33.8 / +3.3
     - 46
   * - ``lane``
     - 3
     - 14,339
     - 1,783.0
     - 1,140, 83.1, 4.66%
     - 0
     - -24.9 (22 endpoints)
     - +332.2
     - +35.4 / +3.3
     - 39
   * - ``lsu``
     - 1
     - 17,807
     - 2,447.1
     - 0
     - 0
     - 0 (worst +660.3)
     - +881.8
     - +31.5 / +1.7
     - 65
   * - ``lsu``
     - 2
     - 17,523
     - 2,425.4
     - 0
     - 0
     - 0 (worst +656.4)
     - +881.8
     - +32.6 / +9.1
     - 51
   * - ``lsu``
     - 3
     - 17,815
     - 2,446.7
     - 0
     - 0
     - 0 (worst +658.6)
     - +881.8
     - +38.3 / +4.4
     - 52
   * - ``seq``
     - 1
     - 10,938
     - 1,413.3
     - 1, 0.07, 0.01%
     - 0
     - 0 (worst +27.6)
     - +419.0
     - +30.4 / +5.4
     - 53
   * - ``seq``
     - 2
     - 10,958
     - 1,413.3
     - 1, 0.07, 0.01%
     - 0
     - 0 (worst +8.4)
     - +421.3
     - +35.8 / +5.6
     - 43
   * - ``seq``
     - 3
     - 10,951
     - 1,413.2
     - 1, 0.07, 0.01%
     - 0
     - 0 (worst +13.2)
     - +412.6
     - +35.3 / +6.4
     - 38

Against synthesis, the hardened cell area grew by 1.7% in the lane (1,674 um2
plus 83 um2 of feedthrough buffers), 10% to 11% in ``lsu`` and 3% in ``seq``.
Most of the growth in ``lsu`` is the 2,300 to 2,600 hold buffers that repair
inserted after the clock tree.

Rerun noise
-----------

The three runs give the band that a master of the tool's runs is compared
with. The router left no marker in any run.

.. list-table::
   :header-rows: 1

   * - master
     - slow-corner register-to-register WNS over the three runs (ps)
     - spread (ps)
     - markers of the flow's KLayout deck
     - spread
   * - ``lane``
     - -24.9, -30.1, -39.0
     - 14.1
     - 607, 673, 702
     - 95
   * - ``lsu``
     - 0 in all (worst slack +656.4 to +660.3)
     - 3.9
     - 845, 789, 813
     - 56
   * - ``seq``
     - 0 in all (worst slack +8.4 to +27.6)
     - 19.2
     - 726, 781, 725
     - 56

The run times are on a machine shared with up to five other hardenings and
six KLayout runs.

Assembled chip
--------------

``make -C flow assembly`` places each master's final pins at its ten sites of
the top DEF and asks, for every net between partitions of the baseline top
netlist, whether each sink pin touches its driver's pin on one layer. The
first two runs give the same counts, and the third, whose renamed netlist
moves the stock placer's pins, a little different ones::

    FIGURE nets 1802                 1802
    FIGURE joined 0                  0
    FIGURE unconnected 0             0
    FIGURE misaligned 330            349
    FIGURE top_wire 1472             1453
    FIGURE floating_inputs 7980      7980

No net is joined by abutment. In the first two runs 330 nets have both pins on
the shared edge of two abutting partitions but apart, and 1,472 would need
top-level wire (for
example the clock feedthrough of ``u_lane1`` leaves on the lane's N edge, while
``u_lane0`` takes its clock on its W edge, which faces the die). The 7,980 floating inputs are the
feedthrough inputs of lane copies that do not use them, which an owner would
tie at the top. ``baseline_placement.png`` shows the assembled placement, with
the feedthrough buffers in red along the lane edges.

The flow's KLayout deck
-----------------------

The deck (``asap7.lydrc``, 258 rules, its own deep mode) ran on each master's
final GDS in a process of its own (``make -C flow drc``). Run whole, its two
ACTIVE.LUP.1 rules took about an hour each in deep mode (16 GB on ``lsu``),
so ``lsu`` never finished beside the other runs. Those two rules now run flat
in a second process beside the rest of the deck, and the count is the sum.
On ``baseline-1``'s lane the split gave the same 607 markers, item for item,
in 27 minutes against more than two hours. The ``lsu`` counts below come
from the split deck, the others from whole runs. ACTIVE.LUP.1 found nothing
in any run.

.. list-table:: Markers of the flow's KLayout deck
   :header-rows: 1

   * - run
     - lane
     - lsu
     - seq
   * - ``baseline-1``
     - 607
     - 845
     - 726
   * - ``baseline-2``
     - 673
     - 789
     - 781
   * - ``baseline-3``
     - 702
     - 813
     - 725
   * - ``kft-1`` (the tool's first hardening)
     - 601
     - not run
     - 737
   * - ``kft-3`` and ``kft-4`` (the tool's, see ``first_kft3.rst``)
     - 558
     - 1,083 (kft-4)
     - 1,001 (kft-4)

The same rules fire in the baseline and in the tool's runs. Most markers are
M4.S.5 (310 to 450 in a lane, 378 to 430 in the baseline's ``seq`` and 572 in
kft-4's, 400 to 462 in the baseline's ``lsu`` and 696 in kft-4's), followed by
markers without a rule name, M1.S.6 and V1.S.4. The boundary judge found
none between two partitions. In the baseline's ``lsu`` the M4.S.5 markers
lie mostly along the S edge and the lower W edge (26 to 42 in the top 15 um); in kft-4's, 388 of them
lie in the top 15 um, where the lanes' and ``seq``'s buses reach ``lsu``
on pins at the minimum pitch.

Crossing timing without top-level wire
--------------------------------------

The baseline chip is not connected, so its real crossing timing cannot be
had. As a bound we timed ``baseline-1`` flat with the crossing-timing judge
(``make -f judge/judge.mk judge-timing-slow judge-timing-fast``), reading the
baseline's top netlist, which joins every net logically, and each master's
SPEF, so the 1,472 top-level wires count as ideal. Even so, hold fails on
140 of 1,000 crossing endpoints at the slow corner (worst -49.8 ps) and on
222 at the fast corner (worst -37.4 ps). Setup passes (worst +452.3 ps
slow). The failures are the ``issue`` broadcast into the far lanes::

    -49.8  u_seq/issue_o[28]$_SDFF_PP0_/Q -> u_lane0/issue_q[28]$_DFF_P_/D
           data u_seq 21.8 > u_lane3 26.5 > u_lane2 26.2 > u_lane1 25.1 > u_lane0 97.6,
           clock 134.4 at launch, 420.9 at capture

The clock reaches L0 through three lanes' clock feedthroughs, 286 ps after
``seq``'s registers, while the block SDC of the lane gives ``issue_i`` a
hold budget of zero, so the lane's hold repair never sees the skew.

What failed or is open
----------------------

* The first baseline hardening, started as soon as the floorplans existed,
  was stopped during detailed routing when the hardening target was reworked,
  and was run again later as ``baseline-1``.
* The flow's KLayout deck takes about half an hour and 8 GB a master. In the
  second hardening it ran for the three masters at once beside six other runs,
  and the machine ran out of memory (lane and lsu killed, status 137). The deck
  now runs as its own target, one master at a time (``make -C flow drc``).
* Signoff's timing check was not run on the baseline masters, whose block
  SDCs give every port half the period and no hold budget.
