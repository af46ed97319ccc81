The tool's hardenings judged again
==================================

Before 1115dfa the judges and the release figure checks could read a check
that did not run as passed. ``judge-all`` ran every judge under make's
ignore prefix and no judge removed its report first, so a judge that
stopped left the earlier run's verdict for the summary to read. The figure
checks passed any signoff log whose last line was not ``SIGNOFF FAIL``,
including ``SIGNOFF ERROR`` and a killed run. The machine of the unfinished
release-2 run at f28a775 was replaced, so its databases could not be judged
again. We hardened the tool's plans of the first arrangement, case A and
case B once more and judged them with the mended scripts, each judge
folder starting empty.

The run
-------

A fresh clone with an empty ``build/``, one sitting, with a 16 GB swap
file. The plans (``make plan-first plan-second plan-b case-c``) and the
routed hardenings (``route-kft``, ``route-second``, ``route-b``,
``route-b-ref``) were started at 28aeccd. The clone was moved to 1115dfa
before the first signoff run and to b62c29c before the decks, tops, grids
and judges, which ran with the steps of ``make release2``'s top step
(``phase2`` below: the deck beside ``top-X``, ``power-X``,
``signoff-top`` and ``judge-X``). ``git diff 28aeccd b62c29c`` touches no
file that plans or hardens a master: the judges, the figure scripts, the
signoff and assembly recipes, the power checks' report removal, the
release targets, documents and tests. The masters' grid is cut at the
macro halo (``runs/pdn_macro_halo.rst``), which the f28a775 run did not
have. The baselines were not run again, except case A's ``lsu`` (below),
so ``make release2``'s figure script was not run: its baseline sections
would read missing.

From start to the last judge took 3 h 11 min, and the baseline decks
ended 53 minutes later. Memory ran short once, with six detailed routes beside nine deck
processes and two boundary judges (0.4 GB available): the three baseline
routes were stopped with SIGSTOP for 13 minutes until case B's reference
had routed, then continued.

Results
-------

Every judge passes on all three chips, each from an empty judge folder.
``flow/scripts/release2_figures.sh`` on the build, case B's judges::

    == judges first-drop2-kft
    CONNECTIVITY PASS
    BOUNDARY DRC PASS
    TOP DRC PASS
    CROSSING TIMING slow PASS
    CROSSING TIMING fast PASS
    EQUIVALENCE PASS
    FEEDTHROUGH AREA lane PASS
    FEEDTHROUGH AREA lsu PASS
    FEEDTHROUGH AREA seq PASS

The same script reads 42 reports as missing, every one of them a baseline
run's, and exits 1. Case A's assembled placement is in
``judged_again_case_a.png``.

.. list-table:: The tool's three chips, judged at b62c29c
   :header-rows: 1

   * - figure
     - first arrangement
     - case A
     - case B
   * - nets joined by abutted pins, tie nets
     - 2,694 checked, 216 tie, 0 not joined, 0 shorts
     - 1,030, none tie, 0, 0
     - 4,998, 408 tie, 0, 0
   * - boundary DRC, top DRC
     - 0, 0
     - 0, 0
     - 0, 0
   * - crossing setup, slow
     - 0 of 1,173, worst +76.2 ps
     - 0 of 1,173, +81.6 ps
     - 4 of 1,942 (0.2%), -23.5 ps
   * - crossing hold, fast
     - 0 of 1,170, worst +26.4 ps
     - 0 of 1,170, +16.3 ps
     - 0 of 1,939, +21.2 ps
   * - equivalence with the RTL
     - equivalent
     - equivalent
     - equivalent
   * - feedthrough area, lane / ``lsu`` / ``seq``
     - 1.14 / 0 / 0.29%
     - pass on all three
     - pass on all three
   * - pins of unchanged nets moved by the drop
     -
     -
     - 0 of 1,532 (case C, on the plans: 0 of 1,154)
   * - worst master IR drop (2%)
     - 0.81% (``lsu``)
     - 0.55% (``lsu``, VSS)
     - 0.89% (``lsu``)
   * - top grid (3%), with the master (5%)
     - 1.78%, 2.31%
     - 2.61%, 2.96% (``u_seq`` VDD)
     - 1.79%, 2.37%
   * - deck markers, lane / ``lsu`` / ``seq``
     - 602 / 598 / 649
     - 471 / 963 / 687
     - 1,145 / 890 / 677
   * - router violations
     - 0
     - 0
     - 0
   * - plan run time
     - 6.9 s
     - 5.7 s
     - 7.3 s with ``-previous``

Case B's four crossing misses are ``seq``'s ``host_addr_i`` inputs, which
``seq`` alone misses by the same 23.5 ps. Signoff's routing and timing
checks of each master alone:

.. list-table:: signoff, each master alone
   :header-rows: 1

   * - master
     - first arrangement
     - case A
     - case B
   * - lane
     - setup +0.1 ps, hold -24.9 ps on 47 ``issue_i``
     - hold -27.2 ps on 79 ``issue_i``
     - setup -4.6 ps on 5 ``ld_data_i``, hold -32.4 ps on 48 ``issue_i``
   * - ``lsu``
     - setup -7.9 ps on 4 ``st_data_i``
     - output setup -3.5 ps on 2 staged ``reset_i`` feeds
     - setup -19.1 ps on 22 ``st_data_i``
   * - ``seq``
     - passes
     - hold -15.9 ps on 4 ``done_i``
     - setup -23.5 ps on 4 ``host_addr_i``

Signoff's top checks read PARTIAL on each top: placement passes and
routing reads open for the grid's stacked vias (README known issue 2).

Case A's ``lsu`` against its baselines
--------------------------------------

With the grid cut, case A's ``lsu`` has 963 deck markers, exactly the
scratch hardening of ``runs/pdn_macro_halo.rst``. Its three baseline runs
were hardened again with the same flow, ``lsu`` alone, from the
baseline source of the same floorplans:

.. list-table:: Case A's ``lsu``, every run with the grid cut at the macro halo
   :header-rows: 1

   * - run
     - deck markers
     - router violations
     - slow setup WNS, own SDC
     - fast hold WNS
   * - tool
     - 963
     - 0
     - +526.5 ps
     - +8.6 ps
   * - baseline-1
     - 999
     - 0
     - +640.0 ps
     - +6.0 ps
   * - baseline-2
     - 927
     - 0
     - +646.3 ps
     - +5.1 ps
   * - baseline-3
     - 985
     - 0
     - +650.2 ps
     - +10.7 ps

The tool's count lies inside the band of 927 to 999, where with the
platform's cut it was 5 above the highest of 857 to 958. No master misses
its own timing figures by its SDC in either set of runs.

What was not run
----------------

The baselines of the first arrangement and case B, and case A's lane and
``seq`` baselines, were not hardened with the grid cut, so the deck bars of
those masters rest on baselines hardened with the platform's cut (README,
Release 2.0). The replays and the release-1 drop were not run.
