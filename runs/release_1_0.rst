Release 1.0 run
===============

The release figures come from ``make release`` at commit 2157e3d, run in a
fresh clone with an empty ``build/``. It ran from start to end in 288
minutes with no hand step. The target synthesized and floorplanned the test
chip and its netlist drop, ran the tool, hardened the tool's outputs with
signoff, the flow's KLayout deck, the tie strips, the top grid, the IR-drop
checks and every judge, planned the drop from the first plan and hardened
and judged it, hardened the three perturbed baselines, and replayed the plan
on a reshaped and a swapped column. It exited non-zero, as designed, on the
two signoff misses of README known issues 3 and 4 (lane setup -2.3 ps, the
drop's ``seq`` hold -1.8 ps). A 16 GB swap file was added before the start;
at most 1.6 GB of it was used, and free memory fell to 0.2 GB (read each
minute).

``build/release/figures.txt`` of this run equals the earlier release runs
at 4708edd and 79fe231 in every figure they share: cell counts, deck
markers, slacks, feedthrough areas, the baselines' assembly figures, the
judges of both chips (connectivity, boundary DRC, crossing timing at both
corners, equivalence, feedthrough area), 0 of 1,530 pins of unchanged nets
moved by the drop, the IR-drop checks and the 25 replay checks. The tool
and the flow are deterministic here, so the figures below hold for all
three runs.

Results
-------

These equal kft-7 and first-drop kft-1 as well.

::

    plan                            835 of 835 net bits in 9.8 s, audit clean
    joined by abutted pins          2,478 of 2,478, 216 of 216 tie nets
    boundary DRC, strips and grid   0 markers across boundaries (the top's own 1,105)
    setup at the slow corner        0 of 1,173 crossing endpoints fail, worst +96.1 ps
    hold at the slow corner         0 of 1,170 fail, worst +30.4 ps
    hold at the fast corner         0 of 1,170 fail, worst +19.2 ps
    equivalence (dsec)              equivalent
    feedthrough area                lane 1.16 %, seq 0.28 %, lsu 0 %
    IR drop, masters                lane 1.15 %, lsu 1.90 %, seq 0.64 % (share 2 %)
    lanes flat, slow                worst register-to-register slack +5.1 ps
    IR drop, top and summed         2.51 % (u_seq, VSS), 3.10 % at the worst instance

The drop, planned with ``plan -previous`` from the release's plan::

    plan                            843 of 843 net bits in 13.2 s, audit clean
    joined by abutted pins          2,504 of 2,504, 222 of 222 tie nets
    connectivity judge              0 not joined or misaligned, 222 of 222 tie nets

The replays (``tests/replay/run.sh``, 25 passed, 0 failed)::

    reshape (lsu 8.64 um taller)    0 of 1,566 pins off their anchors, 116 moved
                                    in their master's frame
    seq and lsu swapped             stops on lane:clk, as the anchors predict;
                                    the fallback plan -previous plans 835 of
                                    835 and moves 372 pins off their anchors
    issue group hung on the split   stops on a collision the anchors predict

.. list-table:: Each master against the baseline band
   :header-rows: 1

   * - figure
     - tool
     - drop
     - baseline-1 / 2 / 3
   * - markers of the flow's KLayout deck, lane
     - 531
     - 513
     - 607 / 673 / 702
   * - same, ``lsu``
     - 850
     - 840
     - 845 / 789 / 813
   * - same, ``seq``
     - 757
     - 750
     - 726 / 781 / 725
   * - register-to-register WNS, slow, each master alone (ps)
     - lane -2.3 (1 endpoint), lsu 0, seq 0
     - lane +12.5, lsu 0, seq 0
     - lane -30.1 / -39.0 / -24.9, lsu 0, seq 0
   * - standard cells (lane, lsu, seq)
     - 14,067, 17,928, 11,480
     - 14,115, 18,046, 11,571
     - 14,379 / 14,390 / 14,339, 17,807 / 17,523 / 17,815, 10,938 / 10,958 / 10,951
   * - router DRC
     - 0
     - 0
     - 0 / 0 / 0
   * - feedthrough area, lane
     - 1.16 %
     - 1.16 %
     - 4.65 %

The tool's lane lies below the baseline band in both figures. ``seq``'s 757
lies inside its band (725 to 781). ``lsu`` is 5 markers above
``baseline-1``, the highest of the three runs (789 to 845), as in kft-7.
The whole excess is in M4.S.5, beside the pins that the planner spreads
along ``lsu``'s edges, where the hold buffers behind them crowd (README
known issue 18). The other rules give fewer markers than in any baseline
run:

.. list-table:: ``lsu`` deck markers by rule
   :header-rows: 1

   * - rules
     - tool
     - baseline-1 / 2 / 3
   * - M4.S.5
     - 502
     - 462 / 404 / 400
   * - all others
     - 348
     - 383 / 385 / 413

Signoff's routing and timing checks pass ``lsu`` and ``seq`` and fail the
lane only on its internal setup (-2.3 ps, README known issue 3). On the drop
they pass the lane and ``lsu`` and fail ``seq`` on one internal hold path
(-1.8 ps, known issue 4). The flow's own final report shows that path at
-4.5 ps, so the flow sees the miss. Its hold repair runs after the clock
tree and after global routing with a 10 ps margin, and the detailed route
took the rest. ``release_1_0_placement.png`` is the tool's chip as placed,
the same file byte for byte as in the earlier run.

How it ran
----------

The target ran its steps in this order: synthesis and floorplans of both
netlists, the plan and the baseline source; then the tool's hardening, the
drop and the three baseline runs side by side, at most three hardenings and
three decks at once; each branch's deck beside its top, grid, IR checks and
judges; the replays; and last the drop's pin comparison and the figures.
The whole run took 288 minutes. The log of each step was kept in
``build/release`` on a machine that has since been replaced, so this record
gives no time per step. Memory was read once a minute: at the worst 0.2 GB
was free and 1.6 GB of swap was in use.

Earlier runs
------------

The release runs at 4708edd and 79fe231 gave the same figures but each
needed hand steps, and their fixes are in the target. Their deck turns
were sized from an old figure of 8 GB a master, where a deck process takes
about 2 GB, so three decks were started by hand. The boundary DRC judge
reached its one-hour limit on the loaded machine and now gets two hours.
The placement picture was drawn by hand and is now made by the target. In
the 79fe231 run the IR check stopped on a race between the grid and the
IR-drop goals (README known issue 24), and the grid, IR check and judges
of the tool's chip were run by hand. There, three hardenings at once took
106 to 109 minutes, nine detailed routes took 44 GB, and a hardening's deck
took 60 to 121 minutes depending on what ran beside it.

Open
----

* The lane misses its clock by 2.3 ps alone and meets it flat, and the
  drop's ``seq`` misses hold by 1.8 ps on one internal path (README known
  issues 3 and 4).
* Signoff's checks were not run on the tops, and the baseline masters were
  checked by signoff for routing only.
* The run needed the swap file that was added by hand before it started.

After this run
--------------

``make -C flow hold-eco`` (a repair after routing, ``flow/scripts/route_hold.tcl``)
was tried on a copy of this run's drop ``seq``. Hold read -1.81 ps before it,
as signoff's -1.8; it added 25 buffers, the router finished with 0
violations in 31 minutes, and signoff's timing check then passed (hold
+7.24 ps, setup +8.39 ps). Signoff's routing check failed it with 1,150
Corner_Spacing markers on M2 to M5 that the router did not report, so the
repair stays out of the release flow (README known issue 4).
