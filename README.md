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

A block owner new to the tool starts with `doc/user_guide.rst`.
The configuration format, the plan file, the change list and the report are
specified in `doc/kahoolawe_ft.rst`. The planning rules and the budget model are
in `doc/planning.rst`, the readers, replay and audit in `doc/io.rst`, the test
chip in `doc/test_chip.rst`, the judges of the assembled chip in
`doc/judges.rst`, and the design review in `doc/design_review.rst`.

## Tests

The test command, which CI runs through `.ci/run`, is

    make test

It runs the planner's unit tests in tclsh, the tool end to end on a small
hand-made chip (plan, replay on unchanged, reshaped and too short floorplans,
audit with planted faults), the lint of the test chip RTL, the chip testbench
on the reduced configuration, on the netlist drop of release 1 and on both
arrangements of the release-2 drop, the tool end to end on
the reduced test chip (plan, replay equal to the direct outputs, audit, and
equivalence of the flattened netlists before and after the tool), the SDC
check, the freeze list of the test chip, and the planted faults of
`tests/mutants/table.tsv`.

## Full-size runs

These are make targets outside CI. One target rebuilds every full-size result
of the first arrangement from committed files, starting from an empty
`build/`:

    make release

It synthesizes and floorplans the test chip and its netlist drop, runs the
tool, and then runs side by side the hardening of the tool's outputs with
signoff, the KLayout deck, the tie strips, the top grid, the IR-drop checks
and every judge; the drop planned from the first plan, hardened and judged;
the three perturbed baseline hardenings; and the replays. At most three
hardenings run at once, since nine detailed routes at once took 44 GB, and
`flow/scripts/slot.sh` holds each back until a turn and the memory are
free. The tool's and the drop's KLayout decks run beside their tops and
judges. `build/release/figures.txt` then holds every figure, and the target
fails if a report is missing or a check is unmet.

On this machine (15 cores, 47 GB) the release takes five to six hours. Six
detailed routes beside three decks left 1.4 GB free in the run at 79fe231,
so give a machine of this size a swap file of some 16 GB before starting,
as was done in that run. None of it was used.

The parts run alone as well. `KFT_VARIANT` names the hardening of the
tool's outputs (`kft` by default).

    make -C flow synth floorplan             # test chip synthesis and floorplans
    make plan-first                          # the tool on the first arrangement
    make harden-first KFT_VARIANT=kft        # harden, sign off, KLayout deck, figures, tie strip
    make power-first KFT_VARIANT=kft         # IR drop of each master and of the top grid
    make judge-first KFT_VARIANT=kft         # every bar on the assembled chip
    make drop-first KFT_VARIANT=kft          # the netlist drop, planned from the first plan, hardened and judged
    make replay-first                        # the first plan replayed on a reshaped and a swapped column
    make -C flow baseline                    # stock pins and feedthroughs, three hardenings
    make plan-second                         # the tool on the second arrangement
    make route-second deck-second top-second power-second judge-second KFT_VARIANT=kft
    make baseline-second                     # the second arrangement's three baseline hardenings
    make -C flow synth floorplan ARRANGEMENT=first-drop2    # the release-2 drop (also second-drop2)
    make -C flow hold-eco VARIANT=kft MASTER=seq ARRANGEMENT=first-drop   # hold repair of a routed master (known issue 4)

A hardening of the three masters takes about 40 minutes alone and 105 to
120 minutes three at a time. The flow's KLayout deck took 60 to 120 minutes
a hardening beside the other branches (its `lsu` the longest), and the
boundary DRC judge 44 to 60 minutes.

## Release 1.0

kahoolawe-ft 1.0 plans the first arrangement of the test chip (eight lanes
in a row around `seq` and `lsu`) and meets every bar of the first release on
the assembled, routed chip. The figures below come from the release run
`make release` at commit 2157e3d, from a fresh clone with an empty
`build/`, which ran from start to end in 288 minutes with no hand step
(`runs/release_1_0.rst`). Its `build/release/figures.txt` equals the
earlier release runs at 4708edd and 79fe231 in every figure they share.
The target exits non-zero, as designed, on the two signoff misses of known
issues 3 and 4. Later commits add `make -C flow hold-eco` (not used by the
release), stage buffers and calibrated clock hop costs. With those costs the
first arrangement's plan keeps every route, pin and netlist of the release
and changes only the three SDCs; that plan, hardened at 0b6c4bc as kft-8,
passes every judge of the chip with more margin (crossing setup +171.7 ps,
fast hold +30.4 ps) but misses signoff on each master alone
(`runs/first_kft8.rst`, known issue 3). `make release` has not been run at
those commits, so the table below is the release run's.

| bar | status | figure |
|---|---|---|
| every inter-partition signal net joined by abutted pins, none misaligned or top-wired | met | 2,478 of 2,478 on the tool's chip and 2,504 of 2,504 on the drop, in the extracted merged GDS (baseline: 0 of 1,802 in each of its three runs) |
| die-edge tie nets connected | met | 216 of 216 on the tool's chip and 222 of 222 on the drop, with the tie strips placed, powered and routed, 0 shorts |
| zero DRC across partition boundaries | met | the flow's KLayout deck on windows of 2 um either side of every abutment of the merged GDS, with the top's strips and grid: 0 markers involve two partitions, or a partition and the top, on the tool's chip and on the drop |
| zero hold misses and at most 1% setup misses on crossing paths | met | flat OpenSTA with SPEF per instance and both sides of every boundary net, 5% derate, one corner a session: 0 of 1,173 crossing endpoints fail setup (worst +96.1 ps, slow) and 0 of 1,170 hold (worst +19.2 ps, fast) on the tool's chip; the drop 0 of 1,181 and 0 of 1,178 (+179.9 and +15.7 ps). The baseline chip, timed by an earlier judge with its missing top wires taken as ideal, failed hold on 140 (slow) and 222 (fast) of 1,000 |
| each master's DRC and internal WNS no worse than the baseline, beyond rerun noise | met | router DRC 0 on every master of every run. Slow register-to-register WNS of the lane, each master with its own SDC: -2.3 ps (one endpoint) against -24.9 to -39.0 ps in the baseline runs; `lsu` and `seq` 0 everywhere. The flow's KLayout deck: lane 531 against 607, 673 and 702; `seq` 757 against 726, 781 and 725; `lsu` 850 against 845, 789 and 813, 5 above the highest run in M4.S.5 beside the spread pins (known issue 18) |
| feedthrough cells at most 3% of a master's area | met | lane 1.16% with its ties, `seq` 0.28%, `lsu` 0% (baseline lane 4.65% to 4.66%) |
| no pin of an unchanged net moves after a netlist drop | met | 0 of 1,530 pins of 834 unchanged nets moved between the final DEFs of the tool's chip and of the drop, a renamed net among them; the drop added 17 pins and no slot |
| a full plan in a few minutes | met | 9.8 s in the release run (7.5 s in the earlier one); 7.96 s median over 5 runs by `farm-bench` at commit 9bedb4d |
| logic of the final netlists equal to the RTL's | met | ABC dsec on the flattened chip of the final netlists against the RTL's synthesis, die-edge ties as constants: equivalent for the tool's chip and for the drop |
| a reshaped partition or a moved instance replays without hand edits | met for the reshape | `lsu` 8.64 um taller and `seq` as much shorter replays with 0 of 1,566 pins off their anchors and a clean audit. `seq` and `lsu` swapped stops on `lane:clk`, as the rules require where a class's partner is gone, and the fallback `plan -previous` plans all 835 nets with a clean audit, moving 372 pins off their anchors (known issue 14) |
| IR drop within the specification's shares | met | at the slow corner: masters 1.15%, 1.90% (`lsu`) and 0.64% against 2%; the top grid 2.51% against 3% (`u_seq`, VSS); top and master summed at the worst instance 3.10% against 5% |
| a clean top level | met | the flow's deck finds in the tie strips only the TIELO cell's own markers, 0 of 25,707 top shapes lie inside a partition off their own pin, every chip port is drawn on its host's pin, router violations 0. Signoff's routing and placement checks passed on kft-6's top (`runs/top_clean.rst`) |

## Release 2, in progress

Release 2 meets the same bars on the second arrangement (two rows of four
lanes mirrored about `lsu`, `seq` at one end; case A) and after the release-2
netlist drop (a 64-bit lane data bus and a neighbour path) on both
arrangements (cases B and C). Figures are from the runs named.

| item | status | figure |
|---|---|---|
| clock trees by arrival, long passes in stages | built | `plan` ranks clock trees by estimated arrival and splits passes over `stage_length` (64 um) into stage buffers that the plan places and the flow keeps (unit tests `stages.test`, `clock_routes.test`) |
| clock hop costs calibrated with both sides of every boundary net | done | a lane tap 101.4 ps slow and 37.8 ps fast against 49.5 and 24.8 modelled before; `clock_hop_delay {max 103 min 36}`, `clock_hop_wire {max 0.37 min 0.28}` (`runs/clock_calibration.rst`, hardening at 7a7c7f7) |
| case A: the tool's chip assembled and judged | missed | the plan (835 of 835, 82 stage buffers) hardens its lane and `seq`, but `lsu` stops in hold repair at 3,276 buffers on its own clock tree's skew (known issue 13, `runs/second_kft2.rst`, hardening at 0b6c4bc) |
| case A: masters' DRC against three baseline runs | missed | lane 458 against 383 to 456, `seq` 780 against 625 to 724 (same run) |
| case A: three baseline runs | done | lane 409, 383, 456; `lsu` 1,640, 1,388, 1,279; `seq` 724, 625, 656 deck markers; router DRC 0 (at 7a7c7f7) |
| the release-2 drop in the test chip | built | `DROP=2`: RTL, tops for both arrangements, drop-sized floorplans, `make tb-drop2` (30 of 30 on each), supply against demand per edge (no edge over) |
| case B (first arrangement after the drop), hardened and judged | not built | both drops plan 1,603 of 1,667 net bits, the 64 open chain ends unplanned as designed; 0 pins moved against the release-1 netlist planned on the same floorplans, at plan level only |
| case C (second arrangement after the drop), planned | not built | as for case B |
| release 2.0 from one make target | not built | |

## Known issues

Each is open, with its reason.

1. The flow's KLayout deck runs its two ACTIVE.LUP.1 rules flat in a second process, because in deep mode they took an hour each and 16 GB on `lsu`. On `baseline-1`'s lane the split gave the same 607 markers item for item. A tiled run is no substitute: rule GATE.AUX.2 sizes gates by 1 mm.
2. The tie strips' own shapes carry 1,080 deck markers, exactly the TIELO cell's own five (4 LIG.LISD.S.7, 1 V0.S.1) at each of the 216 cells; the cell alone gives 7, two of them latch-up markers that the strip's taps clear. Signoff's DRC, LVS, grid and IR checks were not run on any top, and its routing and placement checks only on kft-6's top with strips and chip ports (not on the release's top with its grid, nor on the drop's top).
3. The lane misses its clock inside the master alone: -2.3 ps on one endpoint in the release run, as in kft-7, against -24.9 to -39.0 ps in the baseline runs, on the path from a register-file SRAM through the ALU into `alu_result`. Flat, with both sides of every boundary net extracted, the same lanes meet it (+5.1 ps in the release run). The lane's SDC drives its clock port by a BUFx2 cell, as signoff requires of every port, and OpenSTA gives no reconvergence credit at a port, so the cell's late and early delays (51.8 and 45.1 ps) cost a path that splits there 6.7 ps; in the chip that stage is a neighbour's clock tap shared by launch and capture. No lane endpoint is better alone than flat. The baseline SDCs carry the same cell. The period was fixed before tuning and is not eased. With the calibrated clock costs (kft-8, first arrangement, `runs/first_kft8.rst`) every master misses its own signoff by a little while the assembled chip passes every judge with more margin than before: the lane setup -3.8 ps on the same path and hold -26.0 ps at the fast corner on 47 `issue_i` endpoints, whose budget now asks 157.2 ps of hold where the release plan asked 86.3 ps; `lsu` setup -14.5 ps on 8 `st_data_i` endpoints, which now keep 233 ps inside; `seq` setup -8.7 ps on 15 internal endpoints. The second arrangement's lane and `seq` miss in the same way (`runs/second_kft2.rst`). The flow's hold repair runs before detailed routing, with a 10 ps margin.
4. The drop's `seq` misses hold by 1.8 ps at the fast corner on one internal path (`host_wdata_q[9]` to the instruction-buffer SRAM), which its signoff fails; the crossing judge finds no hold miss. The flow's own final report has the path at -4.5 ps. Its hold repair runs after the clock tree and after global routing with a 10 ps margin, and the detailed route took more than that. A repair after routing, `make -C flow hold-eco` (`flow/scripts/route_hold.tcl`: extraction, hold timed with the SPEF read for each corner, `repair_timing -hold` at a 10 ps margin, every signal wire removed and the master routed again from its guides), was tried on a copy of the release run's drop `seq` after that run: its hold before repair read -1.81 ps, as signoff's; it added 25 buffers, the router ended with 0 violations, and signoff's timing check then passed (hold +7.24 ps, setup +8.39 ps). But signoff's routing check failed it with 1,150 Corner_Spacing markers on M2 to M5 that the router did not report, so the repair is not in the release flow. With only the touched nets' wires removed, the router found 1,720 untouched nets outside their guides and crashed. The baseline masters were checked by signoff for routing only, not timing, because their SDCs give every port half the period and no hold budget.
5. Clock hops are costed with their own settings, calibrated on the first arrangement with both sides of every boundary net extracted (`runs/clock_calibration.rst`), but only single-stage taps were measured. A stage buffer that drives only wire and the next buffer takes well under the 103 ps of a tap that drives a clock root, so `n·clock_hop_delay` over-states long staged passes (on the second arrangement `lsu`'s 178 um taps to the far lanes are costed 374.8 ps slow). The data hop costs of staged passes were not measured either, and `lsu`'s reset taps through three stages miss their limits by 18.4 ps. Clock hops are bounded by no master's limit (design review N10). Data hops count their `h-` lower bound at the fast corner, so hold minimums are pessimistic.
6. Signoff's port windows follow the plan's budgets on each arrangement (`signoff/MASTER.ports-ARRANGEMENT.toml`): the planner moves budget time toward the later site of a crossing, so some ports keep less than half the period outside (`lsu`'s `ld_ctl_o` 0.418 ns on the second arrangement) and a lane tap exit carries a hold of up to 0.166 ns that its input passes on. The windows are the loosest values of the plans at 34ee83a, with their reasons beside them, so a plan with other budgets needs them read again.
7. The IR-drop figures rest on the kit's Liberty power of the fakeram7 SRAMs (49 to 61% of each master's power), default switching activity, and a bump grid of our own (5 by 3 bumps, 20 um square), since the chip has no package. The top's drop and each master's are two analyses summed at their worst points, which is pessimistic. The grid's deck check was a one-off run on the grid alone, not a make target, and the router's checker and signoff's rule check have not run on the grid; the boundary judge's window cuts 25 M8.S.8 markers out of the grid's holes over `lsu`, which it counts as the top's own.
8. Standard cells after hardening, without taps, fill and decaps, are lane 14,067, lsu 17,928 and seq 11,480 in the release run, 141,944 for the chip against about 142,000 planned; after synthesis alone lsu and seq are 15% and 10% under their estimates. The design was neither padded nor cut.
9. Master SDCs written with `clock_reference` source the named file (here `/opt/signoff/sdc.tcl`) by its absolute path for `at_mean_arrival`; without it, budgets count from the ideal clock port and the flow then inserts thousands of hold buffers.
10. Planner limits: a dedicated slot cannot help a hop beside a copy of the same master that uses the shared slot; a layout whose own ports face themselves through mirrored abutments stops with `tracks`; the numbering direction is chosen per net, not per hop; in a master with two clocks every boundary budget uses the clock that reaches most instances; the shadow test ignores the pin's half-width; all ties are low; routes are lengthened by two links at most, the cost counts each feed hop though hops at different sites can share a slot, and a group search cut short at 20,000 steps keeps the best found; ties among equally cheap combinations and among anchors go by terminal and interface names, so renaming an instance can change a plan; clock trees are ranked by an arrival estimated from the middles of interface stretches, which made `seq`'s 61.2 um tap on the first arrangement 73.5 um long and two stages, and the reset release is still ranked by link depth; a moved chip exception takes each end's tightest site even when the two ends never meet at one site; each bit of a chip-port bus is a unit of its own.
11. Unplanned nets: where a pin of an unplanned net would face a slot exit of the next copy, the plan stops with `tracks` rather than leaving the other nets unplanned too. Ports unplanned at every site get no pin, and the test chip's flow has no step that places them (its `pins.tcl` stops with FLW-0928). A net that joins two ports of one instance is left unplanned, kept in `top.v` as it was, and passes the audit though it needs a top wire.
12. Readers read only the first track pattern of a layer; a routing blockage on any pin layer shadows every pin layer; `audit` checks pin shapes and the connectivity of the tool's `top.v` against the original netlist, by port names inside a master, but not chip-port pin geometry. An audit of a pins DEF that lacks one bit of a bus reports a bit-count mismatch instead of the missing pin.
13. The second arrangement's `lsu` does not close with the tool's outputs (kft-2 at 0b6c4bc, `runs/second_kft2.rst`). With stage buffers the clock taps through `lsu` (up to 178 um, three stages) meet their limits, but hold repair in the clock tree step stops at 3,276 buffers (RSZ-0060) with 91.4 ps still missing. The cause is the skew of `lsu`'s own tree: its registers get `clk` 338 to 523 ps after the port, the west end latest behind a leaf buffer of 247.6 ps, against 291 to 409 ps in the baseline runs, and every input is timed from the mean arrival. The memory ports can face the die only at `lsu`'s W end, so the `mclk` logic gathers there and the late `clk` registers crowd beside it, where the baseline's stock pin placer put those ports on an edge that abuts the lanes; that this causes the skew was not shown; a tighter cluster diameter is a flow setting and would need the baselines hardened again. The second chip was therefore not assembled or judged. Of the masters that closed, the lane has 458 deck markers against 383 to 456 in the three baseline runs and `seq` 780 against 625 to 724, so both miss the DRC bar there; the lane's excess is M4.S.5 and 11 GATE.S.1 markers away from its pins, and `seq`'s is M4.S.5 within 5 um of its pins, beside the 48 `issue_o` taps and their stage buffers. No master height makes M6 symmetric under FS, so the lane's W and E pins use M4 only.
14. Replay: a class anchored to a shadow that disappears, or whose partner is gone (the `seq`/`lsu` swap), stops the replay, and the fallback is `plan -previous` on the new floorplans, which moved 372 of 1,566 pins off their anchors on the swap. Classes between the same limits move together, so a reshape that leaves a stretch shorter than its group needs also stops; a spread group often fills its stretch. Replay keeps spread groups only at `pin_pitch` apart in its check.
15. Verilator is two-state, so the chip testbench has no unknown-value check in CI. Its reset checks read each master's `reset_q` register by name.
16. Unit tests cover the tap uncertainty terms only through the worked example, and not a chip exception whose one end reaches a master while the other does not (the tool drops it there).
17. The host inputs of `seq` carry chains of hold buffers for the chip SDC's zero minimum delay; in the release run the worst crossing setup endpoint is `host_addr[7]` into `seq` at +96.1 ps.
18. The KLayout deck counts of `lsu` and `seq` depend on how the planner spreads their pins. Packed at `pin_pitch` (kft-4), `seq` had 1,001 markers and `lsu` 1,083, mostly M4.S.5 beside the packed pins where the hold buffers crowd; with `pin_spread` 3 (kft-6 and the release run) they are 757 and 850, and `lsu` still has 502 M4.S.5 markers against 400 to 462 in the baseline. With the calibrated clock costs (kft-8) `lsu` has 927 markers, 542 of them M4.S.5, 213 of those within 5 um of a pin.
19. The flow puts a buffer of its own ahead of the other loads of a port net that feeds a kept feedthrough cell, and keeps the port net as written from global placement on (`flow/scripts/kept_loads.tcl`), because the resizer stops when it tries to buffer ahead of the kept cell (RSZ-3006). Held whole, such nets barred hold repair and cost a lane 392 crossing hold misses (design review N23). Only the lane has such nets (49). The buffer is always `BUFx2_ASAP7_75t_R`.
20. Editing a flow script that ORFS lists as a stage prerequisite reruns that stage and every later one, and the hardening recipe copies its inputs afresh, so a rerun of one master places and routes it again.
21. The legality checker of the unit tests trusts the spread that a plan records, so it cannot tell a placement that fell back to a smaller spread without need.
22. `kft::apply_changes` was not run on the reshaped floorplans, and the replayed masters were not hardened.
23. Code repeated in the flow: the fallback to a bracket-escaped name is written three times in the hooks (`macros.tcl`, `dont_touch.tcl`, `pins.tcl`), and `tests/replay/derive_floorplan.tcl` writes the floorplan parameter file as `flow/scripts/size_floorplan.tcl` does, with its own header and host lines. They were left as they are because the release hardenings ran with them.
24. `make release` ran from start to end without a hand step once, at 2157e3d (288 minutes). That run had a 16 GB swap file, added by hand before the start, and used at most 1.6 GB of it, with 0.2 GB of memory free at the worst (read each minute). `flow/power/power.mk`'s `ir-drop` and `top-grid` each run their own make for the same masters' reports, so one make asked for both goals under `-j` still races; `power-first` asks for them one after the other.
25. `flow/scripts/slot.sh` takes a turn by a lock on a file in its folder. Killing it while it holds a turn leaves its command running, which is how the drop's deck ran twice in the release run, and a lock file removed while held lets another command in.
26. The stage hook moves a tap or end cell that lands on a planned stage buffer to the nearest free site of its row, so an end cell of a row cut at a macro's halo can stand up to 1.89 um inside its row end (10 on the second arrangement's `lsu`, 12 on its `seq`). The planner does not keep stages off row ends, and no deck marker was traced to such a move.
27. The release-2 drop is built in the test chip, but cases B and C are not: no plan of the drop is hardened, the pin reference is compared at plan level only, and there is no release 2.0 target. Its neighbour path uses the upper bits of the lane's `ld_data_i` and `st_data_o` ports, because a port of its own changed how Yosys numbered the release-1 netlists.
28. Stage buffers in the flow: when a master is hardened from its change list alone (no pins DEF), `flow/scripts/stage_taps.tcl` fixes the stages that the change list names, but `kft::apply_changes` may have placed a different number after a reshape, so an added stage is left unfixed and a dropped one stops the hook (FLW-0942). The hook's search for a free site for a moved tap cell sees placed cells only, not placement blockages or macro halos. The test chip's runs harden from pins DEFs, where neither arises. The site-cut arithmetic is written three times (`stage_rows` and `stage_free` in `src/kft/plan/stages.tcl`, and the hook), `replay.tcl` rebuilds the stage list that `master_stages` gives, and the report costs clock exits beside `exit_costs`.
