# kahoolawe-ft

kahoolawe-ft assigns partition pins and plans feedthroughs at floorplan for an
abutted ASAP7 chip, so every inter-partition net connects by aligned abutted
pins. It runs in OpenROAD. From the top netlist and DEF, each master's netlist
and floorplan DEF and the chip SDC, it decides for every inter-partition net
which partitions it crosses, which feedthrough slot of each master carries it
and where every pin sits. It writes each master's pins DEF, its netlist with
the feedthrough ports, buffers and ties, its boundary budgets as SDC, a change
list that replays on a fresh database, the top netlist split into hops, the
whole plan as JSON and a report with each net's path.

The tool is judged on a test chip that we wrote for it: eight copies of a lane
master, a load-store unit and a sequencer, about 140,000 cells in all.

## Using it

    bin/kahoolawe-ft plan CONFIG -out DIR [-previous DIR/plan.json]
    bin/kahoolawe-ft replay CONFIG -changes DIR -out DIR2
    bin/kahoolawe-ft audit CONFIG [-masters DIR]

The configuration format, the plan file, the change list and the report are
specified in `doc/kahoolawe_ft.rst`. The planning rules and the budget model are
in `doc/planning.rst`, the readers, replay and audit in `doc/io.rst`, the test
chip in `doc/test_chip.rst`, the judges of the assembled chip in
`doc/judges.rst`, and the design review in `doc/design_review.rst`.

## Tests

The test command, which CI runs through `.ci/run`, is

    make test

It runs the planner's unit tests in tclsh, the tool end to end on a small
hand-made chip, the lint of the test chip RTL, the chip testbench on the
reduced configuration, the tool end to end on the reduced test chip (plan,
replay equal to the direct outputs, audit, and equivalence of the flattened
netlists before and after the tool), the freeze list of the test chip, and the
planted faults of `tests/mutants/table.tsv`.

## Full-size runs

These are make targets outside CI. They need about an hour each on this
machine's 15 cores.

    make -C flow synth floorplan            # test chip synthesis and floorplans
    make plan-first                          # the tool on the first arrangement
    make -C flow harden SOURCE=build/kft/first VARIANT=kft-1
    make -C flow baseline                    # stock pins and feedthroughs, three hardenings
    make judge-first                         # every bar on the assembled chip

## Status

Figures below come from the first arrangement: the tool at commit 315c64a and
its second hardening (`runs/first_kft2.rst`), the first hardening at commit
3482256 where a figure was measured only there (`runs/first_kft1.rst`), and the
two baseline hardenings of `runs/baseline.rst`.

| bar | status | figure |
|---|---|---|
| every inter-partition signal net joined by abutted pins, none misaligned or top-wired | met on the final DEFs | 2,478 of 2,478 joined (baseline: 0 of 1,802) |
| die-edge tie nets connected | open | 216 tie nets open: the top tie strip is neither placed nor routed yet |
| zero DRC across partition boundaries | met in kft-1 | the flow's KLayout deck on windows of 2 um either side of every abutment of the merged GDS: 0 markers involve two partitions; not yet run on kft-2 |
| zero hold misses and at most 1% setup misses on crossing paths | met | flat OpenSTA with SPEF per instance and 5% derate: 0 of 1,000 crossing endpoints fail setup (worst +430 ps slow) or hold (worst +35 ps fast) in kft-2, and likewise in kft-1 |
| each master's DRC and internal WNS no worse than the baseline | met where measured, open in part | router DRC 0 on every master of both tool runs and both baseline runs; register-to-register slack at the slow corner, each master with its own SDC: lane -20.8 ps in kft-2 (baseline -30.1 and -39.0), seq +1.0 ps (baseline +27.6 and +8.4, WNS 0 in all), lsu +150.5 ps (WNS 0 in all). kft-1 read +17.5 ps on the lane, but its SDC lacked the SRAM derate the baseline carries, so it is not comparable. The KLayout deck's counts per master and the third baseline run are open |
| feedthrough cells at most 3% of a master's area | met | lane 1.09% in kft-2 by `measure_area.tcl` (1.19% in kft-1 by `judge/feedthrough_area.tcl`, which also counts ties), seq 0.29% at most, lsu 0% (baseline lane 4.65%) |
| no pin of an unchanged net moves after a netlist drop | met in unit tests | the release-2 drop is not built yet |
| a full plan in a few minutes | met | 6.8 s for the full chip |
| logic of the final netlists equal to the RTL's | met | ABC dsec: the flattened chip of final netlists equals the RTL's synthesis (12,410 registers), die-edge ties as constants, in kft-1 and kft-2 |

Release 2 (the second arrangement and its netlist drop) is not started. 

## Known issues

Each is open, with its reason.

1. The top-level tie strips at the die edges of L0 and L7 are not implemented: the tool writes the tie cells into `top.v` and gives their positions in the report, but no step places them in the top DEF or routes their short wires, so 216 tie nets are open on the assembled chip.
2. Two of the three baseline hardenings finished and the third has not run, so the rerun noise band of DRC count and internal WNS rests on two runs (lane slack -30.1 and -39.0 ps, router DRC 0 in both).
3. The flow's KLayout deck flags each master's own shapes (lane 1,758 markers, lsu 2,589, seq 1,291, mostly via and cut enclosure rules such as V4.M5.AUX.2) in the windows along the boundaries; these are the masters' own DRC counts, not boundary faults, and the baseline's counts from the same deck were still running.
4. Signoff's own timing check of the kft-2 lane still fails 260 feedthrough limits (design review N2): the zero input delay of a slot counts from the reference pin of the mean clock arrival, which `-ignore_clock_latency` does not remove, and seq's clock taps cross 52 um against a fixed 60 ps hop limit. The real feedthrough delay is about 42 ps, and the flat crossing timing of kft-1 passes.
5. The crossing-timing judge counts as crossing endpoints the endpoints in the fan-out of partition inputs whose worst path visits two partitions (1,000 on the first arrangement); a count over every endpoint of the chip, chip ports included, is not done yet.
6. Flat timing of the assembled chip reads the lane's register-to-register WNS as -65.6 ps and seq's as -13.7 ps at the slow corner with the chip SDC, where each master alone with its own SDC meets timing (+17.5 ps and +44.9 ps). Both judges apply the same 5% and 10% SRAM derates; the flat run sees each lane's clock through the tap buffers and reads the chip SDC's budgets, so the two figures differ, and the cause of the gap has not been traced; the baseline's flat figure cannot be had (its chip is not connected).
7. The chip SDC cuts the `clk`/`mclk` crossings with asynchronous clock groups, while the test chip specification asks for a maximum delay of one faster period on them; the crossings are therefore not bounded in timing.
8. The R11 test of the testbench catches a partition that leaves reset about four cycles late, not one, because the specification allows the first issue from cycle R+1 and the RTL issues at R+4.
9. The IR-drop shares of the specification (2% partition, 3% top) are not checked: there is no top grid and no drop check yet.
10. Standard cells after hardening, without taps, fill and decaps, are lane 13,572, lsu 16,780 and seq 10,790 (136,146 for the chip, against about 142,000 planned); after synthesis alone lsu and seq are 15% and 10% under their estimates. The design was neither padded nor cut.
11. Master SDCs written with `clock_reference` source the named file (here `/opt/signoff/sdc.tcl`) for `at_mean_arrival`; without it, budgets count from the ideal clock port and the flow then inserts thousands of hold buffers.
12. Planner limits: a dedicated slot cannot help a hop beside a copy of the same master that uses the shared slot; a layout whose own ports face themselves through mirrored abutments stops with `tracks`; the numbering direction is chosen per net, not per hop; in a master with two clocks every boundary budget uses the clock that reaches most instances; the shadow test ignores the pin's half-width; all ties are low.
13. Unplanned nets still get pins placed and their inputs tied at the top, which would silently replace a real driver.
14. Readers read only the first track pattern of a layer; a routing blockage on any pin layer shadows every pin layer; `audit` compares pin shapes only and does not check chip-port pins or top tie wiring.
15. A replay stops when the shadow a class is anchored to disappears in a reshape; there is no fallback anchor.
16. Verilator is two-state, so the chip testbench has no unknown-value check in CI.
17. The freeze list was committed after the first full-size hardening with the tool's outputs had started.
18. The lsu floorplan routes with about 3,900 markers in the first detailed-routing iteration in both runs; both converge to zero.
