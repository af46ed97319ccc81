Baselines hardened with the grid cut at the macro halo
======================================================

Since the masters' core grid is cut at the macro halo
(``runs/pdn_macro_halo.rst``), the tool's hardenings of the run at b62c29c
(``runs/judged_again.rst``) could be held only against case A's ``lsu``
baselines, which were hardened the same way. Every other deck bar rested on
baselines built with the platform's 2 um cut. We hardened those baselines
again in the same build folder, so that each master's deck count and WNS
are set against runs of the same flow.

The run
-------

The build folder of the b62c29c run, with its clone moved to 0279104.
``git diff b62c29c 0279104`` touches no file that plans or hardens a
master, only documents, run records and a rewrite of
``flow/scripts/figures.tcl`` that gives the same figures. Each baseline ran
the steps of ``make -C flow baseline-run`` one by one: ``harden`` from the
baseline source of its arrangement, with ``PERTURB`` set to the run's
number, then signoff's routing check, the flow's KLayout deck, ``figures``
and ``assembly``. Three hardenings ran at once. The decks ran behind them,
beside the next hardenings, and ``flow/scripts/slot.sh`` was edited in the
run's clone to let up to eight decks run at once, since two would have
queued past the sitting. That edit is not committed. At the worst reading,
during case B's routes, 2.3 GB of memory was available, and the swap
file was not used.

Case B's three runs took 78 minutes to harden and the first arrangement's
98. Case A's lane and ``seq`` came last, two runs of them in 63 minutes and
the third alone in 22.

Results
-------

The deck count is the sum of the flow's deck and its flat latch-up part.
WNS is the slow corner's worst register-to-register slack with each
master's own SDC, as ``figures`` reports it. Router violations were 0 on
every master of every run.

.. list-table:: Deck markers and slow WNS, tool against three baseline runs, every run with the grid cut
   :header-rows: 1

   * - master
     - tool deck
     - baseline decks
     - tool WNS
     - baseline WNS
     - deck bar
   * - first arrangement, lane
     - 602
     - 616, 651, 699
     - +0.1 ps
     - -27.9, -38.1, -24.2 ps
     - under the band
   * - first arrangement, ``lsu``
     - 598
     - 611, 664, 593
     - +597.3 ps
     - +660.5, +660.8, +655.9 ps
     - inside
   * - first arrangement, ``seq``
     - 649
     - 638, 707, 601
     - +2.1 ps
     - +30.1, +22.3, +14.5 ps
     - inside
   * - case B, lane
     - 1,145
     - 1,989, 2,088, 2,003
     - +6.8 ps
     - +13.1, +6.5, +10.7 ps
     - under
   * - case B, ``lsu``
     - 890
     - 978, 983, 823
     - +474.4 ps
     - +539.8, +551.2, +534.6 ps
     - inside
   * - case B, ``seq``
     - 677
     - 593, 650, 652
     - +46.1 ps
     - +20.1, +20.4, +6.6 ps
     - 25 above the highest
   * - case A, lane
     - 471
     - 423, 397, 435
     - +6.5 ps
     - -9.8, +3.7, -10.1 ps
     - 36 above the highest
   * - case A, ``lsu`` (``runs/judged_again.rst``)
     - 963
     - 999, 927, 985
     - +526.5 ps
     - +640.0, +646.3, +650.2 ps
     - inside
   * - case A, ``seq``
     - 687
     - 664, 679, 597
     - +1.0 ps
     - +3.1, -8.5, +3.4 ps
     - 8 above the highest

No master of the tool has a negative slow slack, so none has a WNS worse
than its baselines. The first arrangement's lane, at +0.1 ps, meets a
register path that every baseline run misses by 24 to 38 ps.

Of the nine masters, six lie inside or under their bands. Three lie above:

* Case A's lane has 471 markers against 397 to 435, 238 of them M4.S.5
  against 154 and 202 in the first two runs. It carries about 700 cells
  more than the baselines (14,194 against 13,471 to 13,489), the hold
  buffers behind ``issue_i`` and ``ld_data_i`` that the plan's hold budgets
  ask for, and their short M4 pads crowd into M4.S.5 pairs (known issue
  18). Its 11 GATE.S.1 markers are the one spot at an SRAM halo corner
  that known issue 18 describes. The baselines give those inputs no hold
  budget and miss hold at the chip instead.
* Case A's ``seq`` is 8 above its band of 597 to 679. All three runs gave
  exactly the counts of the baselines routed at 4d2e2f9 with the
  platform's cut (``runs/hold_delay_cells_baselines.rst``), and the
  tool's ``seq`` also kept its 687, so the cut does not change ``seq`` on
  this floorplan.
* Case B's ``seq`` is 25 above its band of 593 to 652, as known issue 18
  explains. Most of its hold cells stand behind the host inputs, which the
  chip SDC times from the die's clock with a zero minimum delay, while the
  baseline SDCs count every input from the mean clock arrival and so give
  it no hold to repair.

Case B's ``lsu`` band of 823 to 983 comes from three full hardenings. The
earlier band of 878 to 1,065 came from routes of the release's placed
masters (``runs/hold_delay_cells_baselines.rst``).

The baselines' assembled chips join almost none of their inter-partition
nets by abutted pins, as before: the first arrangement 0 of 1,802 in each
run, case B 0, 2 and 0 of 3,338, case A 0 of 824 in each run. Case B's
first run is in ``baselines_grid_cut_case_b.png``, with the lanes'
dedicated feedthroughs in red.

What was not run
----------------

The baselines' signoff ran the routing check alone (it passed on every
master), as ``baseline-run`` does, and ``make release2``'s figure script
was not run on this build, which lacks its stamps. The replays and the release-1 drop were not run.
