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

These are make targets outside CI. A hardening of the three masters takes
about 40 to 50 minutes on this machine's 15 cores, the flow's KLayout deck
about half an hour a master (its two latch-up rules run flat beside the
rest, `flow/scripts/split_deck.sh`), and the judges about 45 minutes.

    make -C flow synth floorplan            # test chip synthesis and floorplans
    make plan-first                          # the tool on the first arrangement
    make harden-first KFT_VARIANT=kft-3      # harden, sign off, KLayout deck, figures, tie strip
    make judge-first KFT_VARIANT=kft-3       # every bar on the assembled chip
    make -C flow baseline                    # stock pins and feedthroughs, three hardenings
    make -C flow floorplan ARRANGEMENT=second    # the second arrangement's floorplans

## Status

Figures below come from the first arrangement with the tool at commit
52dde34, whose plan outputs equal those hardened: the chip kft-4, which is
the lane of the third hardening kft-3 with `seq` and `lsu` hardened again
after the chip-port fix (`runs/first_kft3.rst`), its tie strips
(`make -C flow tie-strip`, same record), and the three baseline hardenings
of `runs/baseline.rst`.

| bar | status | figure |
|---|---|---|
| every inter-partition signal net joined by abutted pins, none misaligned or top-wired | met | 2,478 of 2,478 joined on the assembled final layouts (baseline: 0 of 1,802 in each of its three runs) |
| die-edge tie nets connected | met | 216 of 216 tie nets joined in the extracted merged GDS with the tie strips, on kft-3 and on kft-4 (connectivity judge, 2,694 nets checked), router violations 0; a moved tie cell, a deleted wire and a wire onto a rail are each caught |
| zero DRC across partition boundaries | met | the flow's KLayout deck on windows of 2 um either side of every abutment of the merged GDS: 0 markers involve two partitions on kft-3, with and without its tie strips, and on kft-4 with its tie strips |
| zero hold misses and at most 1% setup misses on crossing paths | met | flat OpenSTA with SPEF per instance, 5% derate, one corner a session, counting every path between partitions or through a partition to a chip port: 0 of 1,173 crossing endpoints fail setup (worst +5.9 ps slow, a host input) and 0 of 1,170 fail hold (worst +36.4 ps fast) on kft-4. kft-3 failed hold on 78 host and memory inputs, which led to the fix. The baseline chip, timed with its missing top wires taken as ideal and counting only paths that visit two partitions, fails hold on 140 (slow) and 222 (fast) of 1,000 |
| each master's DRC and internal WNS no worse than the baseline, beyond rerun noise | open | router DRC 0 on every master of kft-3, kft-4 and the three baseline runs. Slow-corner register-to-register WNS, each master with its own SDC: lane -25.1 ps in kft-3 against -24.9 to -39.0 ps over the baseline runs; lsu and seq 0 in every run. The flow's KLayout deck finds 558 markers in the tool's lane against 607, 673 and 702 in the baseline runs, but 1,001 in kft-4's `seq` against 726, 781 and 725 (737 in kft-1's): the excess lies along `seq`'s N edge, where the hold buffers that the chip-port fix adds behind the host inputs stand (known issue 23). `lsu` was not run (known issue 1) |
| feedthrough cells at most 3% of a master's area | met | lane 1.08% (1.17% with its ties, by the area judge), seq 0.02%, lsu 0% (baseline lane 4.65% to 4.66%) |
| no pin of an unchanged net moves after a netlist drop | met in unit tests | the unit tests of drops, including a drop that only renames a net (design review N6); kept nets are still matched by name, so a renamed net's own pins may move; the release-2 netlist drop is not built |
| a full plan in a few minutes | met | 5.9 s median wall time over 5 runs (4.5 to 6.4 s, 147 MiB) for the full chip at 52dde34 by `farm-bench`, on a machine busy with four KLayout runs; 7.0 s on the second arrangement (`runs/second_plan.rst`) |
| logic of the final netlists equal to the RTL's | met | ABC dsec: the flattened chip of the final netlists equals the RTL's synthesis (12,410 registers), die-edge ties as constants, on kft-3 and kft-4 |

Signoff's own checks of each master against the tool's SDC find no fault in
any feedthrough, port budget or exception: `seq` (kft-4) passes routing and
timing, the lane (kft-3) fails only its internal register-to-register setup
(-25.1 ps), and `lsu` (kft-4) fails only the slew limit on five internal
pins by 1.2 ps at most.

Release 2: the second arrangement (two rows of four lanes mirrored about
`lsu`, `seq` at one end) is floorplanned and the tool plans all 835 net bits
on it (`doc/test_chip.rst`, Second arrangement; `runs/second_plan.rst`); it
is not hardened, and the netlist drop is not built.

## Known issues

Each is open, with its reason.

1. The flow's KLayout deck runs its two ACTIVE.LUP.1 rules flat in a second process, because in deep mode they took an hour each and 16 GB on `lsu`. On `baseline-1`'s lane the split gave the same 607 markers item for item; a flat count would differ from a deep one only where ACTIVE.LUP.1 fires, which it has not in any run. The counts of kft-1's `lsu` and of kft-2 were never taken. A tiled run is no substitute: rule GATE.AUX.2 sizes gates by 1 mm.
2. The tie strips' own shapes carry 2,272 deck markers on kft-3 (2,260 on kft-2: 1,080 inside the TIELO cells, which the deck also flags on the cell alone, 1,082 V3.M4.AUX.2 at the rail-to-strap via stacks and 98 V5.M6.AUX.2 at the stub vias). Their M6 stubs run 0.7 um into the outlines of `u_lane0` and `u_lane7`. signoff's routing and placement checks were not run on the top.
3. The lane misses its clock inside the master: -25.1 ps in kft-3, -24.9 to -39.0 ps in the baseline runs, on the path from a register-file SRAM through the ALU into `alu_result`. On kft-3 the SRAM's clock pin is reached 246.6 ps after the edge and the capturing register's 186.8 ps, so the tree costs that path 59.8 ps; the flow builds the same tree for the baseline. The period was fixed before tuning and is not eased.
4. Signoff finds five internal pins of kft-4's `lsu` (six in kft-3) up to 1.2 ps over the 0.32 ns slew limit. The baseline masters were checked by signoff for routing only, not timing.
5. The hop cost model is calibrated on the first arrangement's kft-2 layout. One SDC holds one minimum delay for both corners, so the slow-corner clock offsets set the hold budgets (the lanes' `issue_i` must hold 76 ps at the fast corner too). Clock arrivals count each clock hop at its pair cost without `tap_delay`.
6. The lane's signoff port rule lets every output keep a 0.08 ns hold and a 0.3 ns external delay, because tap exits carry what is left of their input's budget. Registered outputs are held to 0.55 ns by name.
7. Flat timing reads the lane's register-to-register WNS as -19.0 ps at the slow corner on kft-4 against -25.1 ps alone (kft-2: -14.3 against -20.8). The gap was not traced.
8. The IR-drop shares of the specification (2% partition, 3% top) are not checked: there is no top grid beyond the tie strips' supply stubs and no drop check.
9. Standard cells after hardening, without taps, fill and decaps, are lane 13,919 (kft-3), lsu 18,148 and seq 11,510 (kft-4), 141,010 for the chip against about 142,000 planned; after synthesis alone lsu and seq are 15% and 10% under their estimates. The design was neither padded nor cut.
10. Master SDCs written with `clock_reference` source the named file (here `/opt/signoff/sdc.tcl`) for `at_mean_arrival`; without it, budgets count from the ideal clock port and the flow then inserts thousands of hold buffers.
11. Planner limits: a dedicated slot cannot help a hop beside a copy of the same master that uses the shared slot; a layout whose own ports face themselves through mirrored abutments stops with `tracks`; the numbering direction is chosen per net, not per hop; in a master with two clocks every boundary budget uses the clock that reaches most instances; the shadow test ignores the pin's half-width; all ties are low; routes are lengthened only for units left in conflict and by two partitions at most, and a unit that fits but blocks others keeps its shortest route; clock depth counts hops, not their lengths, so on the second arrangement the clock reaches the lanes through `lsu`'s long taps and the lanes' `issue_i` must hold 212 ps.
12. Known miss routes-15: a master's unplanned ports go to its longest edge, which can face only a void at every site, and the plan then stops with `tracks` instead of leaving the unit unplanned (`tests/unit/known_misses.txt`).
13. Unplanned nets still get pins placed and their inputs tied at the top, which would silently replace a real driver. The audit reads the tool's own `top.v`, so it does not see such a tie; run on the original netlist it stops at the first feedthrough port.
14. Readers read only the first track pattern of a layer; a routing blockage on any pin layer shadows every pin layer; `audit` compares pin shapes only and does not check chip-port pins or top tie wiring.
15. A replay stops when the shadow a class is anchored to disappears in a reshape; there is no fallback anchor.
16. Verilator is two-state, so the chip testbench has no unknown-value check in CI. Its reset checks read each master's `reset_q` register by name.
17. The freeze list was committed after the first full-size hardening with the tool's outputs had started.
18. The lsu floorplan routes with about 3,900 markers in the first detailed-routing iteration; every run converges to zero.
19. The second arrangement is planned but not hardened, and its netlist drop (wider lane data bus, neighbour path) is not built. No master height makes M6 symmetric under FS, so its W and E pins use M4 only. `seq` there is 39% utilized.
20. Unit tests do not cover the `V - D` rule for chip-port exceptions, and the tap uncertainty terms only through the worked example.
21. Design review N4, N5, N7 and N8 are open, and N6 in part (`doc/design_review.rst`): hold minimums taken from the slow corner, the first-fit choice of which new unit keeps its shortest route, kept nets matched by name, `tap_delay` missing from path budgets, and clock arrivals costed at a hop's longest exit.
22. The host inputs of `seq` carry chains of hold buffers for the chip SDC's zero minimum delay, and the slowest leaves 5.9 ps of setup at the slow corner on kft-4.
23. The flow's KLayout deck finds 1,001 markers in kft-4's `seq` against 725 to 781 in the baseline runs and 737 in kft-1's. 315 of them lie in the 10 um along the N edge, where the host inputs arrive (135 in baseline-3), and M4.S.5 rises from 378-430 to 572. kft-4's `seq` carries 497 more cells than kft-3's, the hold buffers that the chip SDC's zero minimum at the host inputs calls for once chip-port delays count from the clock at the die; the baseline's block SDC asks no such hold there, and its chip fails hold at those inputs as kft-3's did. Router DRC is 0 in every run.
