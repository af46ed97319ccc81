First arrangement, baseline hardenings
======================================

The baseline is what block owners run today: each master's pins come from the
stock pin placer on that master alone, and ``flow/baseline/feedthrough.tcl``
adds a dedicated input port, output port and buffer to every master at every
site that a net's shortest path crosses, and rewires the top netlist. It gets
the same flow settings as the tool's run. Runs 1 and 2 were hardened from commit
c40527d's flow (``make -C flow harden SOURCE=build/flow/first/baseline/source
VARIANT=baseline-N PERTURB=N``). Run 1 keeps the netlist, run 2 renames its
anonymous cells and nets in a seeded order, which moves the global placement
(``runs/flow_bringup.rst``). A third run had not finished when this was
written.

The script gives the lane 1,140 dedicated feedthroughs (78 pairs of bus and
site), paid in all eight copies, and seq one::

    dedicated feedthroughs per master (bus and site pairs, buffers)
      lane      78 pairs   1140 buffers
      lsu        0 pairs      0 buffers
      seq        1 pairs      1 buffers

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - baseline-1
     - baseline-2
   * - inter-partition nets joined by abutted pins
     - 0 of 1,802
     - 0 of 1,802
   * - misaligned / needing top-level wire
     - 330 / 1,472
     - 330 / 1,472
   * - router DRC (lane, lsu, seq)
     - 0, 0, 0
     - 0, 0, 0
   * - lane register-to-register worst slack, slow (ps)
     - -30.1 (25 endpoints)
     - -39.0 (26 endpoints)
   * - lsu, seq, same (ps)
     - +660.3, +27.6
     - +656.4, +8.4
   * - fast-corner hold worst slack, lane, lsu, seq (ps)
     - +9.2, +1.7, +5.4
     - +3.3, +9.1, +5.6
   * - lane feedthrough share of cell area
     - not measured
     - 4.65% (1,140 cells, 83.1 um2)
   * - standard cells (lane, lsu, seq)
     - 15,459, 19,381, 11,592
     - 15,470, 19,097, 11,612

The spread of the two runs puts the lane's register-to-register slack within
9 ps and seq's within 19 ps, so the rerun noise of internal WNS is of that
order. With a third run this band will be fixed. No router DRC marker was left
in either run, so the DRC noise band is zero so far, and the KLayout deck's
counts per master were still running.

Crossing timing, boundary DRC and equivalence cannot be had for the baseline
chip: none of its 1,802 inter-partition nets is joined by abutment, so the
assembled chip is not connected and has no flat netlist that a timer or an
equivalence check could read without top-level routing, which the abutted
chip does not have.

.. image:: baseline_placement.png
