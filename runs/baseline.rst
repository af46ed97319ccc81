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
endpoints). ``baseline-1`` keeps the netlist (``PERTURB=1``) and
``baseline-2`` renames with seed 2.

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

Against synthesis, the hardened cell area grew by 1.7% in the lane (1,674 um2
plus 83 um2 of feedthrough buffers), 10% to 11% in ``lsu`` and 3% in ``seq``.
Most of the growth in ``lsu`` is the 2,300 to 2,600 hold buffers that repair
inserted after the clock tree. The two runs already differ by 9 ps in the
lane's worst slack and 19 ps in ``seq``'s. The run times are on a machine
shared with up to five other hardenings and six KLayout runs.

Assembled chip
--------------

``make -C flow assembly`` places each master's final pins at its ten sites of
the top DEF and asks, for every net between partitions of the baseline top
netlist, whether each sink pin touches its driver's pin on one layer. Both runs
give the same counts::

    FIGURE nets 1802
    FIGURE joined 0
    FIGURE unconnected 0
    FIGURE misaligned 330
    FIGURE top_wire 1472
    FIGURE floating_inputs 7980

No net is joined by abutment. 330 nets have both pins on the shared edge of two
abutting partitions but apart, and 1,472 would need top-level wire (for
example the clock feedthrough of ``u_lane1`` leaves on the lane's N edge, while
``u_lane0`` takes its clock on its W edge, which faces the die). The 7,980 floating inputs are the
feedthrough inputs of lane copies that do not use them, which an owner would
tie at the top. ``baseline_placement.png`` shows the assembled placement, with
the feedthrough buffers in red along the lane edges.

What failed or is open
----------------------

* The first baseline hardening, started as soon as the floorplans existed,
  was stopped during detailed routing when the hardening target was reworked,
  and was run again later as ``baseline-1``.
* The flow's KLayout deck takes about half an hour and 8 GB a master. In the
  second hardening it ran for the three masters at once beside six other runs,
  and the machine ran out of memory (lane and lsu killed, status 137). The deck
  now runs as its own target, one master at a time (``make -C flow drc``).
* The third hardening (seed 3) had not finished, so the noise band rests on
  two runs, and the KLayout counts of all runs are still open.
