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
check, the freeze list of the test chip, the planted faults of
`tests/mutants/table.tsv`, and `tests/verdicts/run.sh`, which feeds the
judges' summary, the release figure checks and the flow's signoff target
an earlier run's reports, killed and erroring signoff runs and missing logs,
each of which must fail.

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
    make plan-b route-b-ref route-b deck-b top-b power-b judge-b pins-b   # case B: the release-2 drop on the first arrangement
    make baseline-b                          # case B's three baseline hardenings
    make case-c                              # case C: the drop on the second arrangement, planned and its pins counted
    make -C flow signoff-top VARIANT=kft     # signoff's routing and placement checks of a top with its grid
    make plan-first PLAN_OPTIONS="hold_reserve 40 corner_ratio 2.5"   # a plan with other settings (plan-second too)
    make route-kft KFT_VARIANT=kft-hr SIGNOFF_PORTS=first-hr          # signoff with the port windows of such a plan
    make -C flow hold-eco VARIANT=kft MASTER=seq ARRANGEMENT=first-drop   # hold repair of a routed master (known issue 4)

Release 2 has a target of its own, which rebuilds cases A, B and C and the
first arrangement, each with its three baselines, from committed files
(the first arrangement's plan and its masters' hold repair changed after
release 1):

    make release2

Every step leaves a stamp in `build/release2/done` when it succeeds, so a
later sitting of the same commit resumes where the last one stopped, and a
hardening that stopped part-way resumes a master at a time. A build folder
of another commit is refused. `build/release2/figures.txt` holds every
figure, and the target fails if a report is missing or a check is unmet.
The release 2.0 run started at commit 2942fbb from a fresh clone with an
empty `build/` (known issue 29). A run at fdd387f, with the flow's new hold
repair, started the same way and stopped when its machine was replaced,
and so was a run at f28a775. The tool's hardenings of cases A and B and
of the first arrangement were made again and judged at b62c29c, without
the baselines (Release 2.0 below).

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

## Release 2.0

Release 2 meets the bars on the second arrangement (two rows of four lanes
mirrored about `lsu`, `seq` at one end; case A) and after the release-2
netlist drop (a 64-bit lane data bus and a neighbour path) on the first
arrangement (case B); case C, the drop on the second arrangement, is planned
and its pins counted, and is not hardened. The figures come from
`make release2` at commit 2942fbb, from a fresh clone with an empty
`build/` (`runs/release_2_0.rst`), which needed four hand steps in the same
clone with the commit's own commands (known issue 29). Later commits change
no plan of the release. They add six bump columns to the top grid
(`runs/top_grid_bumps.rst`), the `hold_reserve` setting, not a default
(`runs/hold_reserve.rst`), at 4d2e2f9, hold repair with the kit's
delay cells in `lsu` and `seq`, and at HEAD the masters' core grid cut at
the macro halo (below).

| bar | case A | case B | first arrangement |
|---|---|---|---|
| inter-partition nets joined by abutted pins | met: 1,030 of 1,030, none misaligned or top-wired | met: 4,590 of 4,590 and 408 of 408 tie nets | met: 2,478 of 2,478, 216 tie nets |
| zero DRC across partition boundaries | met: 0 markers, none of the top's own | met: 0 | met: 0 |
| crossing paths: no hold miss, at most 1% setup misses | met: 0 of 1,173 setup (+157.3 ps slow), 0 of 1,170 hold (+22.3 ps fast) | met: 0 of 1,942 (+67.2 ps), 0 of 1,939 (+25.0 ps) | met: 0 of 1,173 (+171.7 ps), 0 of 1,170 (+30.4 ps) |
| each master's DRC and WNS no worse than the baselines | missed for `seq`: deck 780 against 724, 625 and 656; lane 458 and `lsu` 1,344 are 2 above the highest run, inside the runs' spread of 73 and 127; `seq` WNS -12.4 ps against +8.2, -7.6 and +11.0; router DRC 0 but `lsu` 1 | missed for `seq`: 863 against 645, 678, 684; lane 1,213 under 1,940 to 2,103; `lsu` has no band (known issue 30); WNS 0 on every master | missed for `lsu`: 927 against 789 to 845; lane 614 and `seq` 661 inside or under; `seq` WNS -8.7 ps on 15 internal endpoints against 0 |
| feedthrough cells at most 3% of a master | met: 0.20, 0.19, 0.51% | met: lane 1.71%, `seq` 0.26% | met: 1.14, 0, 0.28% |
| no pin of an unchanged net moves after the drop | | met: 0 of 1,532 on the hardened DEFs; case C 0 of 1,154 on the plans | |
| logic equal to the RTL | met | met | met |
| IR drop within the shares | missed for `lsu` (2.31% on VDD against 2%), top grid 1.59% | top grid missed, 3.23% at `u_seq` VSS (1.75% with six bump columns at HEAD) | met: masters 1.14% at most, top 2.51% |
| a full plan in a few minutes | met: 5.3 s | met: 10.3 s with `-previous` | met: 8.9 s |

The causes of the deck misses are in known issue 18 (most of `seq`'s extra
hold cells stand behind the host inputs, which the chip SDC holds to the
die's clock and the baselines do not), and every master's own signoff miss
is in known issue 3. Planned with `hold_reserve 40` and hardened, the lane
passes signoff on case A and misses by 1.1 ps on one endpoint on the first
arrangement, `lsu`'s deck count falls inside its band on both, and
`seq`'s rises to 840 on case A (`runs/hold_reserve.rst`).

With the flow at 4d2e2f9 (delay cells first in the hold repair of `lsu` and
`seq`, a slew margin after global routing), case A and case B's `seq` and
`lsu` were routed again from the release's placed masters, the baseline
runs too (`runs/hold_delay_cells_baselines.rst`). The deck counts, against
the three baseline runs hardened the same way:

| master | tool | baseline runs | release 2.0 |
|---|---|---|---|
| case A `seq` | 687 | 664, 679, 597 | 780 against 724, 625, 656 |
| case A `lsu` | 925 | 958, 857, 875 | 1,344 against 1,299, 1,215, 1,342 |
| case B `seq` | 657 | 609, 630, 594 | 863 against 645, 678, 684 |
| case B `lsu` | 920 | 1,065, 953, 878 | 1,309, no band |

Case A's `seq` and both `lsu` lie inside their bands, and case A's `seq`
WNS is +1.0 ps against +3.1, -8.5 and +3.4 ps. Case B's
`seq` is still above its band, for the host inputs' hold (known issue 18),
and misses signoff's setup check by 19.0 ps on 4 `host_addr_i` endpoints,
which it passed with BUFx2 alone. No master has a transition violation.
These figures come from the routes alone, without judges.

Before 1115dfa the judges and the release figure checks could take a check
that did not run for a pass: a judge that stopped left an earlier run's
report for the summary, and a signoff log ending in `SIGNOFF ERROR` or a
kill was read as passed. The tool's plans of the first arrangement and of
cases A and B were therefore hardened once more from a fresh clone with an
empty `build/`, with the masters' core grid cut at the macro halo
(`runs/pdn_macro_halo.rst`), and judged with the mended scripts from empty
judge folders (`runs/judged_again.rst`). The plans and routes were started
at 28aeccd and the rest ran at b62c29c; no file that plans or hardens
differs between the two. These are the release's current figures:

| bar | case A | case B | first arrangement |
|---|---|---|---|
| inter-partition nets joined by abutted pins | met: 1,030 of 1,030 | met: 4,998 checked, 408 of them tie nets, 0 not joined, 0 shorts | met: 2,694 checked, 216 tie nets, 0 not joined |
| zero DRC across partition boundaries, clean top | met: boundary 0, top 0 | met: 0, 0 | met: 0, 0 |
| crossing paths: no hold miss, at most 1% setup misses | met: 0 of 1,173 setup (+81.6 ps slow), 0 of 1,170 hold (+16.3 ps fast) | met: 4 of 1,942 setup (0.2%, -23.5 ps, `seq`'s `host_addr_i`), 0 of 1,939 hold (+21.2 ps) | met: 0 of 1,173 (+76.2 ps), 0 of 1,170 (+26.4 ps) |
| each master's DRC and WNS no worse than the baselines | missed for the lane: 471 markers against 397 to 435 (known issue 18); `seq` 687 is 8 above 597 to 679; `lsu` 963 inside 927 to 999; WNS positive on every master, router DRC 0 | missed for `seq`: 677 against 593 to 652 (known issue 18); lane 1,145 under 1,989 to 2,088, `lsu` 890 inside 823 to 983; WNS positive on every master, router DRC 0 | met: lane 602 under 616 to 699, `lsu` 598 inside 593 to 664, `seq` 649 inside 601 to 707; the lane's WNS +0.1 ps against -24.2 to -38.1 ps, the rest positive; router DRC 0 |
| feedthrough cells at most 3% of a master | met: 0.20, 0.20, 0.52% | met: lane 1.71%, `lsu` 0, `seq` 0.27% | met: 1.14, 0, 0.29% |
| no pin of an unchanged net moves after the drop | | met: 0 of 1,532 on the hardened DEFs; case C 0 of 1,154 on the plans | |
| logic equal to the RTL | met | met | met |
| IR drop within the shares | met: masters 0.55% at most; top grid 2.61%, 2.96% with the master (`u_seq`) | met: 0.89%; 1.79%, 2.37% | met: 0.81%; 1.78%, 2.31% |
| a full plan in a few minutes | met: 5.7 s | met: 7.3 s with `-previous` | met: 6.9 s |

Signoff's routing and timing checks of each master alone still miss by a
little (known issue 3), and its top checks read open for routing on each
top (known issue 2). The baselines of the deck bar were hardened with the
same grid cut in the same build folder at 0279104
(`runs/baselines_grid_cut.rst`), three runs of every master. The verdicts
of the release-1.0 table and of the 2942fbb table above were read by the judges and figure checks
before 1115dfa. Both runs started from an empty `build/`, so no earlier
run's report was there to be read, but the 2942fbb run took four hand
steps in its build folder (known issue 29), and a signoff ERROR would have
passed either run's figure checks, as case B's top check did at first in
the 2942fbb run (known issue 2). Their build folders were lost with their
machines, so they were not judged again. The unfinished run at f28a775 was
lost the same way and is superseded by this one.

## Known issues

Each is open, with its reason.

1. The flow's KLayout deck runs its two ACTIVE.LUP.1 rules flat in a second process, because in deep mode they took an hour each and 16 GB on `lsu`. On `baseline-1`'s lane the split gave the same 607 markers item for item. A tiled run is no substitute: rule GATE.AUX.2 sizes gates by 1 mm.
2. The tie strips' own shapes carry 1,080 deck markers, exactly the TIELO cell's own five (4 LIG.LISD.S.7, 1 V0.S.1) at each of the 216 cells; the cell alone gives 7, two of them latch-up markers that the strip's taps clear. The top DRC judge (`judge-top-drc`, in `judge-all`) runs the flow's deck on the whole top with its grid and finds no marker of the top's own on kft-8 and on case B. Signoff's routing check cannot judge a top with its grid (`make -C flow signoff-top`, run on kft-8, again with signoff 1.6d, and once more with 1.6d on the first arrangement's top of the run at b62c29c, each time with the same result; `signoff/pending` lists it as a tool row, so the check reads open): its rule check stops on the grid's stacked vias (DRT-0100, `stack_v6` has no M6 shape), and its short check reads the partitions from the tie-strip abstracts in the grid's database, whose one cover a layer reads as 20 shorts under the stacks; the partitions' layouts show no top M7 or V6 shape within 32 nm of a partition shape of another net. In the release-2.0 run at 2942fbb both checks ran on each case's top with its grid: placement passes on the first arrangement, case A and case B (case B's at first stopped on the top module's name, `chip_drop2_first` against the design file's `chip`; it now has a design file of its own, and that check passed when run from 4ca3d08 on the release's database), and routing reads open on all three for the reasons above (on case A, whose top has no tie strip, the rule check also finds no routed net). The same holds in the run at b62c29c. Signoff's DRC, LVS, grid and IR checks were not run on any top.
3. Each master alone misses signoff by a little while the assembled chips pass every crossing judge. Case B's chip has 4 of 1,942 crossing endpoints failing setup by up to 23.5 ps (0.2%, within the 1% of the bars), the `host_addr_i` inputs of `seq`, with the cause below. In the run at b62c29c (`runs/judged_again.rst`): on the first arrangement the lane misses hold by 24.9 ps at the fast corner on 47 `issue_i` endpoints and `lsu` setup by 7.9 ps on 4 `st_data_i` endpoints, and `seq` passes; on case A the lane misses hold by 27.2 ps on 79 `issue_i` endpoints, `lsu` output setup by 3.5 ps on 2 staged `reset_i` feeds (known issue 5) and `seq` hold by 15.9 ps on 4 `done_i` endpoints; on case B the lane misses setup by 4.6 ps on 5 `ld_data_i` endpoints and hold by 32.4 ps on 48 `issue_i` endpoints, `lsu` setup by 19.1 ps on 22 `st_data_i` endpoints, and `seq` setup by 23.5 ps on 4 `host_addr_i` endpoints. The release-2.0 run at 2942fbb had misses of the same kinds on the same ports. Causes read from signoff's reports and the flow's logs:
   - The input misses are budgets whose window between setup and hold is too narrow for hold repair. The lane's `issue_i[27]` has a maximum input delay of 547 ps and a hold ask of 157.2 ps; its 15 BUFx2 take 157 ps at the fast corner and leave 52 ps of setup slack at the slow corner, and the flow's repair after global routing stopped 16.8 ps short (its 10 ps margin included) with 4 buffers added ("Unable to repair all hold checks within margin"), since one more costs about 25 ps slow. Case A's `seq` `done_i[0]` (maximum 962 ps, no hold ask) misses hold by 15.0 ps with 23 ps of setup slack left. `lsu`'s `st_data_i[251]` (maximum 856 ps, no hold ask) is the other way round: it misses setup by 14.5 ps behind 5 hold buffers while its hold slack is +48.6 ps, so the repair after the tree, on estimated wires, put in a buffer or two more than the routed master needs, and no later step takes one out. The plan's warning of a hold ask that costs more slow time than the maximum leaves looks only at the ask, not at the hold that every input needs beyond the master's mean clock arrival (its capture flops' skew, the hold uncertainty and the flop's hold time, about 30 to 40 ps at the fast corner). Signoff adds to each: it times the reference pin of `at_mean_arrival` early and the capture flop late, each with the 5% derate, and gives a port's reference pin no reconvergence credit (31.5 ps between them on `issue_i[27]`, 35 ps on `st_data_i[251]`).
   - The internal misses of the lane and `seq` are the flow's own timing closure on those paths; the flow's final report has the lane's at -3.79 ps, and the baseline runs miss the same lane path by 24.9 to 39.0 ps. The lane's SDC drives its clock port by a BUFx2 cell, as signoff requires of every port, and OpenSTA gives no reconvergence credit at a port, so the cell's late and early delays (51.8 and 45.1 ps) cost a path that splits there 6.7 ps.
   - The flow's hold repair runs before detailed routing, with a 10 ps margin. The period was fixed before tuning and is not eased.
   - Routed again with delay cells in hold repair (4d2e2f9, `runs/hold_delay_cells_baselines.rst`): case A's `seq` passes setup and keeps the `done_i` hold miss (-15.9 ps on 4), case A's `lsu` misses output setup by 33.6 ps on 2 staged `done` feeds and has one router violation (M2 beside an SRAM), case B's `lsu` misses setup by 22.0 ps on 19 `st_data_i` endpoints, and case B's `seq`, which passed, misses setup by 19.0 ps on 4 `host_addr_i` endpoints behind six HB4xp67 cells, since the delay-cell pass judged its 30 ps setup margin on placement parasitics and routing took 35 to 38 ps more on those paths (+18.1 ps after the tree, -19.0 ps routed).
4. The drop's `seq` misses hold by 1.8 ps at the fast corner on one internal path (`host_wdata_q[9]` to the instruction-buffer SRAM), which its signoff fails; the crossing judge finds no hold miss. The flow's own final report has the path at -4.5 ps. Its hold repair runs after the clock tree and after global routing with a 10 ps margin, and the detailed route took more than that. A repair after routing, `make -C flow hold-eco` (`flow/scripts/route_hold.tcl`: extraction, hold timed with the SPEF read for each corner, `repair_timing -hold` at a 10 ps margin, every signal wire removed and the master routed again from its guides), was tried on a copy of the release run's drop `seq` after that run: its hold before repair read -1.81 ps, as signoff's; it added 25 buffers, the router ended with 0 violations, and signoff's timing check then passed (hold +7.24 ps, setup +8.39 ps). But signoff's routing check failed it with 1,150 Corner_Spacing markers on M2 to M5 that the router did not report, so the repair is not in the release flow. With only the touched nets' wires removed, the router found 1,720 untouched nets outside their guides and crashed. The baseline masters were checked by signoff for routing only, not timing, because their SDCs give every port half the period and no hold budget.
5. Clock hops are costed with their own settings, calibrated on the first arrangement with both sides of every boundary net extracted (`runs/clock_calibration.rst`), but only single-stage taps were measured. A stage buffer that drives only wire and the next buffer takes well under the 103 ps of a tap that drives a clock root, so `n·clock_hop_delay` over-states long staged passes (on the second arrangement `lsu`'s 178 um taps to the far lanes are costed 374.8 ps slow). The data hop costs of staged passes were not measured either: `lsu`'s reset taps through three stages miss their limits by 18.4 ps in the flow, and its staged `done` feeds to `seq` fail signoff's output setup by up to 37.4 ps on 5 of 366 endpoints (kft-3). Clock hops are bounded by no master's limit (design review N10). Data hops count their `h-` lower bound at the fast corner, so hold minimums are pessimistic. Measured flat on kft-8 and kft-3 (`runs/hop_measurements.rst`), every data hop is slower at the fast corner than its `h-` (by 7.7 to 44 ps), so the hold budgets that count it are too large; `hop_delay min` 13 would still cover every hop. Three-stage `lsu` feeds exceed `h+` by up to 52.2 ps, which is why its staged `done` feeds fail signoff, and `lsu`'s staged clock taps take 44 ps less than `c-` to `u_lane0` at the fast corner, which sets the lane's `ld_data_i` hold budget of 157.8 ps. The setting `clock_stage_delay` now gives the stages of a clock pass that drive no clock root a cost of their own, and `{max 57 min 17}` covers `lsu`'s taps; planned with it and `hop_delay min` 13, case A's lane asks 9,512 ps of hold over its 80 inputs against 13,311. Neither is a default until a hardening shows the fit.
6. Signoff's port windows follow the plan's budgets on each arrangement (`signoff/MASTER.ports-ARRANGEMENT.toml`): the planner moves budget time toward the later site of a crossing, so some ports keep less than half the period outside (`lsu`'s reset tap exits 0.218 ns on the second arrangement) and a lane tap exit carries a hold of up to 0.166 ns that its input passes on. The windows are the loosest values of the plans, with their reasons beside them, so a plan with other budgets needs them read again. A named entry can only tighten the `*` entry, so the loosest exit sets `*`.
7. The IR-drop figures rest on the kit's Liberty power of the fakeram7 SRAMs (49 to 61% of each master's power), default switching activity, and a bump grid of our own (6 by 3 bumps, 20 um square, since efce16c; 5 by 3 in the release runs), since the chip has no package. The top's drop and each master's are two analyses summed at their worst points, which is pessimistic. The router's checker and signoff's rule check have not run on the grid (known issue 2). The boundary judge's 2 um windows cut the grid's M8 straps at the holes near the `lsu` and `seq` boundary (25 M8.S.8 on kft-8, 46 on case B), which it counts as the top's own; the top DRC judge finds none on the whole top.
8. Standard cells after hardening, without taps, fill and decaps, are lane 14,067, lsu 17,928 and seq 11,480 in the release run, 141,944 for the chip against about 142,000 planned; after synthesis alone lsu and seq are 15% and 10% under their estimates. The design was neither padded nor cut.
9. Master SDCs written with `clock_reference` source the named file (here `/opt/signoff/sdc.tcl`) by its absolute path for `at_mean_arrival`; without it, budgets count from the ideal clock port and the flow then inserts thousands of hold buffers.
10. Planner limits: a dedicated slot cannot help a hop beside a copy of the same master that uses the shared slot; a layout whose own ports face themselves through mirrored abutments stops with `tracks`; the numbering direction is chosen per net, not per hop; in a master with two clocks every boundary budget uses the clock that reaches most instances; the shadow test ignores the pin's half-width (in the plans of the release run at f28a775, 4 die-facing pins of `lsu` and `seq` on the first arrangement and 3 on case B reach 8 nm into the 1 um halo of an SRAM's shadow, and no pin reaches a macro's own projection); all ties are low; routes are lengthened by two links at most, the cost counts each feed hop though hops at different sites can share a slot, and a group search cut short at 20,000 steps keeps the best found; ties among equally cheap combinations and among anchors go by terminal and interface names, so renaming an instance can change a plan; clock trees are ranked by an arrival estimated from the middles of interface stretches before pins exist, so a placed tap can be longer than its estimate, and the reset release is still ranked by link depth; a moved chip exception takes each end's tightest site even when the two ends never meet at one site; each bit of a chip-port bus is a unit of its own.
11. Unplanned nets: where a pin of an unplanned net would face a slot exit of the next copy, the plan stops with `tracks` rather than leaving the other nets unplanned too. Ports unplanned at every site get no pin, and the test chip's flow has no step that places them (its `pins.tcl` stops with FLW-0928). A net that joins two ports of one instance is left unplanned and kept in `top.v` as it was, and the audit lists it as needing top-level wire.
12. A pin layer with two different track patterns in its preferred direction is refused rather than read; a routing blockage on any pin layer shadows every pin layer; `audit` follows the tool's `top.v` through a master by port names only, and the flattened netlists' equivalence covers the rest. It checks that each chip port's host pin lies on a die-facing stretch (all 174 chip ports of each of the five full-size plans made at b62c29c pass it) and lists a bus bit that a layout lacks as a pin-less port, but where the audited folder holds no `MASTER.v`, a missing bit of an added port still stops the audit on a width mismatch, since nothing but the layout declares that port.
13. Case A (`runs/second_kft3.rst`; the release-2.0 run gave the same figures): the second arrangement's `lsu` now closes its tree and hold repair, after the tree builder's obstruction handling was turned off for it (its SRAM row had moved the west trunk 80 to 90 um east; design review N27), and the chip was assembled and judged. In the release-2.0 run `lsu` had one router violation (M5 spacing between the pin of `ld_data_o[54]` and the outline keepout) and its staged feeds failed signoff (known issue 5); its deck count is 2 above the highest of its three baseline runs and the lane's 2 above, both inside the runs' spread of 127 and 73, while `seq`'s 780 is 56 above its band, with 140 M4.S.5 markers within 5 um of its pins against 30 to 60 (known issue 18); `lsu` missed its IR-drop share (2.31% on VDD in the release-2.0 run), as its baseline-1 did on the same floorplan (2.93%), because the platform's grid cuts the core grid 2 um around each SRAM while cells stand 1 um from it (`runs/pdn_macro_halo.rst`). With the cut at the halo, in the run at b62c29c, `lsu` drops 0.49%, has no router violation and 963 deck markers inside its baselines' 927 to 999, and misses only output setup by 3.5 ps on 2 staged feeds (`runs/judged_again.rst`). Against three baselines of each hardened with that cut (`runs/baselines_grid_cut.rst`), the lane's 471 markers lie 36 above 397 to 435, from its hold buffers' M4 pads (known issue 18), and `seq`'s 687 lie 8 above 597 to 679, counts the cut left unchanged. No tie strip: the plan ties no slot input at the die on this arrangement, and the top carries only its chip ports. No master height makes M6 symmetric under FS, so the lane's W and E pins use M4 only.
14. Replay: a class anchored to a shadow that disappears, or whose partner is gone (the `seq`/`lsu` swap), stops the replay, and the fallback is `plan -previous` on the new floorplans, which moved 372 of 1,566 pins off their anchors on the swap. Classes between the same limits move together, so a reshape that leaves a stretch shorter than its group needs also stops; a spread group often fills its stretch. Replay keeps spread groups only at `pin_pitch` apart in its check.
15. Verilator is two-state, so the chip testbench has no unknown-value check in CI. Its reset checks read each master's `reset_q` register by name.
16. Unit tests cover the tap uncertainty terms only through the worked example, and not a chip exception whose one end reaches a master while the other does not (the tool drops it there).
17. The host inputs of `seq` carry chains of hold buffers for the chip SDC's zero minimum delay; in the release run the worst crossing setup endpoint is `host_addr[7]` into `seq` at +96.1 ps.
18. The KLayout deck counts of the masters follow the hold buffers that their boundary budgets ask for. Traced from each input in the release-2.0 netlists, `seq` has 633 of its 817 hold buffers behind its host inputs on case A (`host_wdata_i` 490, `host_addr_i` 143) against 203 to 213 in the baseline runs, and 646 of 984 on the first arrangement: the chip SDC gives those inputs a zero minimum delay at the die, so the plan keeps them on the clock itself and `seq` must hold them for its whole insertion delay, while the baseline SDCs count every input from the mean clock arrival and would miss hold at the chip. `lsu`'s extra cells on case A stand behind `mem_rdata_i` (380 against 124 to 147, the same rule) and `memop_i` (379 against 233 to 250). Marker pairs sorted by the nets and shapes behind them (design review N28): on the second arrangement the lane has 1,220 hold buffers against 392 to 416 in the baseline runs, from minimum input delays of -172.1 ps on `issue_i` and -157.8 ps on `ld_data_i`, and their short M4 pads crowd into M4.S.5 pairs; with the hold nets' pads taken out, the crowding falls inside the baselines' range. `lsu`'s M4.S.5 markers on the first arrangement (542 in kft-8) crowd beside the `st_data_i` hold chains at its W and E edges (1,382 of 2,793 hold buffers within 6 um of them); its pins there already fill the free edge at four tracks. A clock tap costs about 38 ps at the fast corner against some 12 ps for a data feed, so data down a chain of lanes outruns the clock at every hop. Case B's `seq` has 863 markers against 645 to 684, 552 of them M4.S.5 against 328 to 374, with 960 hold buffers against 504 to 574 (`runs/case_b.rst`). The baseline runs leave these crossings without a hold budget and fail hold at the chip instead. Hold repair with the kit's delay cells first gave `seq` and `lsu` a third as many hold cells at full size and cut their deck counts, but its first try left transition violations on `lsu`'s SRAM write data (`runs/hold_delay_cells.rst`). The flow now takes delay cells first in `lsu` and `seq`, stops them 30 ps short of a setup miss and repairs to a 20% slew margin after global routing (4d2e2f9). Routed so from the release's placed masters, with the baselines routed the same way, case A's `seq` has 687 markers against 597 to 679 and case B's 657 against 594 to 630, with 330 hold cells against 168 to 203, most of the difference behind the host inputs (`runs/hold_delay_cells_baselines.rst`); that is the best figure of case B's `seq` after three tries (pin spread, `hold_reserve`, delay cells), and the chip SDC's zero minimum delay at the die is what limits it. With the masters' grid cut at the macro halo (`runs/baselines_grid_cut.rst`), case B's `seq` has 677 against 593, 650 and 652, and case A's lane 471 against 397 to 435 (238 M4.S.5 against 154 and 202 in two of the runs, with about 700 more cells than the baselines). The first arrangement was not routed with this flow. A stronger clock tap would shrink the lanes' hold budgets themselves (a lane hop 21.9 ps at the fast corner with BUFx6f against 38.0 with BUFx2); the `clock_buffer` setting allows it, but the test chip keeps BUFx2 until its clock hop costs are measured. The lane's 11 GATE.S.1 markers on the second arrangement are one spot at an SRAM halo corner, where an OA211x2 gate ends 0.5 nm below its neighbouring filler's. Packed at `pin_pitch` (kft-4), `seq` had 1,001 markers and `lsu` 1,083; with `pin_spread` 3 they are 757 and 850 in the release run.
19. The flow puts a buffer of its own ahead of the other loads of a port net that feeds a kept feedthrough cell, and keeps the port net as written from global placement on (`flow/scripts/kept_loads.tcl`), because the resizer stops when it tries to buffer ahead of the kept cell (RSZ-3006). Held whole, such nets barred hold repair and cost a lane 392 crossing hold misses (design review N23). Only the lane has such nets (49). The buffer is always `BUFx2_ASAP7_75t_R`.
20. Editing a flow script that ORFS lists as a stage prerequisite reruns that stage and every later one, and the hardening recipe copies its inputs afresh, so a rerun of one master places and routes it again.
21. The legality checker of the unit tests trusts the spread that a plan records, so it cannot tell a placement that fell back to a smaller spread without need.
22. `kft::apply_changes` was not run on the reshaped floorplans, and the replayed masters were not hardened.
23. Code repeated in the flow: the fallback to a bracket-escaped name is written three times in the hooks (`macros.tcl`, `dont_touch.tcl`, `pins.tcl`), and `tests/replay/derive_floorplan.tcl` writes the floorplan parameter file as `flow/scripts/size_floorplan.tcl` does, with its own header and host lines. They were left as they are because the release hardenings ran with them.
24. `make release` ran from start to end without a hand step once, at 2157e3d (288 minutes). That run had a 16 GB swap file, added by hand before the start, and used at most 1.6 GB of it, with 0.2 GB of memory free at the worst (read each minute). `flow/power/power.mk`'s `ir-drop` and `top-grid` each run their own make for the same masters' reports, so one make asked for both goals under `-j` still races; `power-first` asks for them one after the other.
25. `flow/scripts/slot.sh` takes a turn by a lock on a file in its folder. Killing it while it holds a turn leaves its command running, which is how the drop's deck ran twice in the release run, and a lock file removed while held lets another command in.
26. The stage hook moves a tap or end cell that lands on a planned stage buffer to the nearest free site of its row, so an end cell of a row cut at a macro's halo can stand up to 1.89 um inside its row end (10 on the second arrangement's `lsu`, 12 on its `seq`). The planner does not keep stages off row ends, and no deck marker was traced to such a move.
27. The release-2 drop's neighbour path uses the upper bits of the lane's `ld_data_i` and `st_data_o` ports, because a port of its own changed how Yosys numbered the release-1 netlists. Case C is planned only, as release 2 specifies: its masters' deck, WNS, area and crossing timing are unknown.
28. Stage buffers in the flow: when a master is hardened from its change list alone (no pins DEF), `flow/scripts/stage_taps.tcl` fixes the stages that the change list names, but `kft::apply_changes` may have placed a different number after a reshape, so an added stage is left unfixed and a dropped one stops the hook (FLW-0942). The hook's search for a free site for a moved tap cell sees placed cells only, not placement blockages or macro halos. The test chip's runs harden from pins DEFs, where neither arises. The site-cut arithmetic is written three times (`stage_rows` and `stage_free` in `src/kft/plan/stages.tcl`, and the hook), `replay.tcl` rebuilds the stage list that `master_stages` gives, and the report costs clock exits beside `exit_costs`.
29. `make release2` at 2942fbb needed four hand steps, each with the commit's own commands in the same clone (`runs/release_2_0.rst`): its baseline branches are listed in `.PHONY`, so make never ran them (fixed in 2d856a7); its baseline runs pass the hardened masters one per line, which stopped each after its hardening (fixed in 70790a3); `power-b` skipped the masters' IR drop after the top grid's miss (fixed in 4ca3d08); and signoff's top checks stopped on case B's module name (fixed in 4ca3d08). The fixed target was started at fdd387f from a fresh clone with an empty `build/`, and that run was lost with its machine before it finished. It was started again at f28a775 the same way and lost again. The target needs more than one sitting on this machine and resumes from its stamps, so a sitting that finds its build folder gone starts again from the beginning. The tool's three hardenings were made again and judged in one sitting at b62c29c (`runs/judged_again.rst`), and their baselines were hardened in the same build folder at 0279104 (`runs/baselines_grid_cut.rst`); `make release2`'s figure script has not read that build.
30. In the release-2.0 run case B has no baseline band for `lsu`: in all three runs the stock flow stops in the clock tree step, where hold repair adds 3,384 to 3,471 buffers and the detailed placer cannot legalize 268 to 321 cells around the store data inputs (DPL-0036). The baseline SDCs time every input from the ideal clock, so each input needs the whole clock latency as hold delay, and the drop doubles the store data bits. `baseline-run` still checks and counts the masters that did harden, and fails. With delay cells in hold repair (4d2e2f9) the three runs take 1,537 to 1,661 hold cells and finish, with 878 to 1,065 deck markers, and the tool's `lsu` has 920 (`runs/hold_delay_cells_baselines.rst`). With the masters' grid cut at the macro halo, the three runs have 978, 983 and 823 markers and the tool's `lsu` 890 (`runs/baselines_grid_cut.rst`). The baseline's lane got 4,064 ports from its dedicated feedthroughs, more than M4 and M5 give places for (PPL-0024), so its pins may use M6 and M7 as well on this arrangement.
31. In the release-2.0 run at 2942fbb, case B's top grid misses its share at `u_seq` VSS: 20.4 mV (3.23%) against 3%, and 26.9 mV (4.27%) with `seq`'s own drop against 5%. Its five bump columns put a VDD bump over `seq` and the VSS bumps 53 um to either side. The grid now has six columns (efce16c): run on the release's hardened masters and tops, it passes on all three cases (case B 1.75% and 2.55% summed, the first arrangement 1.77% and 2.92%, case A 2.62% and 3.39%; `runs/top_grid_bumps.rst`). Only the bump pins changed, not the grid's metal. In the run at b62c29c, with six columns and the masters' grid cut at the macro halo, every top passes with its judges and signoff's top placement check: case B 1.79% and 2.37% summed, the first arrangement 1.78% and 2.31%, case A 2.61% and 2.96%. The drop-sized die is 264.384 um wide, and the outermost M9 pair had to go so that no M9 strap covers a tie strip's landings; 1,500 stacks are left out beside the masters' M7 wires and 1,400 under M9 vias.
32. The tool's reader now refuses a named connection to a port that the master's netlist does not declare, so a vector over escaped scalar ports (`.done_i_ft0_in({...})` where the master has `\done_i_ft0_in[0] ` and so on) stops `plan` and `audit` with exit status 2, as Yosys and the flow's reader do (unit tests sparse-9 to sparse-12 and `tests/unit/port_names.test`). The audit learns which added ports are escaped from `DIR/MASTER.v`. A port known only by its bit name is still taken both as an escaped scalar and as a vector bit. That happens in an audit of a folder with DEF layouts and `top.v` but no `MASTER.v`, and in the alignment check of `replay`, which takes the added ports from the change lists. The top netlist's own wires are also named by bit, so an escaped wire `\w[0] ` and bit 0 of a vector wire `w` are read as one net. A port that a netlist declares as `\done_i[0] ` is `done_i\[0\]` in an OpenROAD database. The tool looks a port up under both spellings and reads `done_i\[0\]` back as `done_i[0]`, so such a master can be planned (also with a tap on such a port), replayed, hooked with `kft::apply_changes` and audited as a hardened database. The pins DEF spells such a port `done_i\[0\]`, as DEF does, but names the ports of an added group with a gap in its bits by bit, and `read_def -floorplan_initialize` on a database read from `MASTER.v` skips those pins (ODB-0247). The test chip's pin hook and `kft::apply_changes` find them under either name, and the test chip's masters declare no escaped ports. Master ports with ascending ranges (`[0:2]`) and an escaped port that shares its base name with a vector port are refused, since the reader and the top netlist's writer assume neither. The buffer cells' function is read from the configuration's Liberty files, so a configuration without them can name an inverter in `buffer` or `clock_buffer`.

