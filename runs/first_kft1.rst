First arrangement, hardened with the tool's outputs (kft-1)
===========================================================

We ran ``kahoolawe-ft plan`` on the full-size floorplans of the first
arrangement and hardened the three masters once from its outputs
(``make -C flow harden SOURCE=build/kft/first VARIANT=kft-1``). The tool was at
commit 3482256 with the configuration option ``clock_reference`` that commit
c40527d adds to ``flow/scripts/tool_config.tcl``. The hardening ran from the
working tree just before c40527d, so its flow equals that commit except for
``flow/scripts/permute.tcl``, which the tool's run does not use. The freeze list
(f8eaeb9) was written after this run started.

Plan
----

The plan took 6.8 s (read 2.4 s, plan 1.8 s, write 2.6 s). Every one of the 835
inter-partition net bits was planned and no slot had to be dedicated. The
audit of the planned pins found none of the 2,478 top nets open::

    kahoolawe-ft: 835 nets, 0 unplanned, outputs in build/kft/first
    master        sites   pins  feeds   taps   ties
    lane              8    624    210     50     34
    lsu               1    693      0      0      0
    seq               1    249      0     53      0
    kahoolawe-ft: 0 of 2478 inter-partition nets not joined by touching pins

The lane carries three shared slots per bit of load data and three of store
data, as the plan predicts. The 216 slot inputs that face the die at L0 and L7
are tied by top-level tie cells.

Three runs decided something
----------------------------

The first hardening stopped in the clock tree step of the lane with
``ODB-0370``, because the builder tried to move the input of the dont_touch
clock feedthrough onto a leaf. ``flow/scripts/pre_cts.tcl`` now lifts clock
feedthroughs off the clock net while the tree is built, and ``post_cts.tcl``
hangs them back on the root net, so the next lane's clock passes one buffer.

The second stopped in the clock tree step of lsu after 3,372 hold buffers
(``RSZ-0060``). The tool's port budgets counted from the ideal clock port, so
every registered input missed hold by the whole insertion delay. The master
SDC now takes its clock arguments from ``at_mean_arrival`` when the option
``clock_reference`` names a file that defines it, so budgets follow the built
tree as the team's own block SDCs do.

The stage loop of the flow first re-ran synthesis at every stage, because the
synthesis step copies the netlist with its old date. The results are now
touched in order after synthesis.

Results
-------

Measured in fresh processes, each master against the SDC it was hardened
with (``flow/scripts/measure_timing.tcl`` and
``measure_area.tcl``, ``judge/feedthrough_area.tcl``, and the connectivity of
``flow/scripts/assembly.tcl`` on the final DEFs). The baseline column is the
second baseline hardening (see ``runs/baseline.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - kft-1
     - baseline-2
   * - inter-partition nets joined by abutted pins
     - 2,478 of 2,478
     - 0 of 1,802
   * - misaligned / needing top-level wire
     - 0 / 0
     - 330 / 1,472
   * - router DRC (lane, lsu, seq)
     - 0, 0, 0
     - 0, 0, 0
   * - lane register-to-register worst slack, slow / fast hold (ps)
     - +17.5 / +13.1
     - -39.0 (26 endpoints) / +3.3
   * - lsu, same (ps)
     - +201.2 / +2.4
     - +656.4 / +9.1
   * - seq, same (ps)
     - +44.9 / +2.6
     - +8.4 / +5.6
   * - lane feedthrough cells and share of cell area
     - 294, 20.4 um2, 1.19%
     - 1,140, 83.1 um2, 4.65%
   * - seq feedthrough share
     - 0.29%
     - 0.00%
   * - standard cells without taps, fill and decaps (lane, lsu, seq)
     - 13,572, 16,780, 10,790
     - 14,390, 17,523, 10,958

The tool's SDC of this run had no derates, while the baseline's block SDCs
derate by 5% and the SRAMs by 10%, so the masters' slacks above are not
comparable with the baseline's. The second hardening (kft-2), whose SDC copies
the same block environment, gave the lane -20.8 ps at the slow corner (16
endpoints) and seq +1.0 ps, with router DRC 0 on both, against the baseline's
-30.1 and -39.0 ps on the lane. Its lsu was still routing when this was
written.

The chip holds 136,146 standard cells with the tool's masters (147,014 with
tap cells, as the flow's final report counts them). ``measure_area.tcl``
counts only cells between an input and an output port as feedthrough (260 in
the lane, 1.10%), and ``judge/feedthrough_area.tcl`` also counts the tie
outputs and the taps of seq's own outputs (294 in the lane, 1.19%).

The flow's own final report shows the lane at -152 ps and seq at -87 ps of
setup slack on port paths, against the tool's budgets, which are tighter than
the baseline's half-period defaults. Those budgets are judged by the flat
crossing timing below, not by each master alone.

.. image:: first_kft1_placement.png

Flat judges
-----------

``judge/crossing_timing.tcl`` read every master's final netlist and SPEF per
instance with the tool's top netlist and the chip SDC, one corner a process,
with a 5% derate. ``judge/equivalence.tcl`` compared the flattened chip of
final netlists with the RTL's synthesis by ABC's ``dsec``::

    setup at the slow corner: 0 of 1000 crossing endpoints fail, worst slack 453.2 ps
    hold at the slow corner: 0 of 1000 crossing endpoints fail, worst slack 54.5 ps
    setup at the fast corner: 0 of 1000 crossing endpoints fail, worst slack 772.4 ps
    hold at the fast corner: 0 of 1000 crossing endpoints fail, worst slack 21.0 ps

    ref           914 inputs   1150 outputs   12410 registers    236564 AND gates
    impl          914 inputs   1150 outputs   12410 registers    236564 AND gates
    Networks are equivalent.  Time =    13.88 sec

The flat run also reports each partition's own register-to-register WNS at the
slow corner: lane -65.6 ps, seq -13.7 ps, lsu +147.9 ps. Alone, with the
masters' own SDCs, the same netlists meet (+17.5, +44.9 and +201.2 ps). The
flat judge applies the same SRAM derate, but sees each lane's clock through the
tap buffers and times the master's ports against the chip SDC, so the two
figures are not the same measure, and the gap has not been traced. Both are
recorded, and the difference is open.

``judge/boundary_drc.py`` ran the flow's KLayout deck (258 rules) on windows of
2 um either side of every abutment of the merged GDS and counted markers whose
two edges belong to different partitions::

    markers across boundaries, by rule:
      none
    markers among one owner's own shapes (not judged here):
      u_lane0 1758 ... u_lsu 2589, u_seq 1291
    boundary markers 0
    BOUNDARY DRC PASS

Open
----

The 216 tie nets of the die-edge strips are open on the assembled chip: the top
DEF has no placed tie cells and the top has no routing yet, so the KLayout
connectivity judge lists them (2,694 nets checked, 216 open, all of them tie
nets).

The masters were hardened with the SDC of commit 3482256. Signoff's timing
check of the lane against that SDC then failed 210 feedthrough limits by about
150 ps, although the buffer and wire take 42 ps: the slot's input delay counted
from the mean clock arrival and the limit did not. The SDC also lacked derates,
driving cells and loads. Both are fixed in the tool (``doc/design_review.rst``,
N1), and the masters have not been hardened again with the new SDC yet.
