First arrangement with calibrated clock costs (kft-8)
=====================================================

The clock hop costs now follow the measured taps (``clock_calibration.rst``):
a lane clock tap costs 112.6 ps slow and 43.3 ps fast, where it cost 49.5 and
24.8 ps before. We planned the first arrangement again at commit 34ee83a with
the calibrated settings and ``stage_length`` 64. Routes, slots, pins, stages
(none) and the master netlists are byte for byte those of the release plan,
and only the three SDCs differ, because the budgets now move more of each
crossing path toward the site whose clock arrives later. The masters were
hardened from a clean clone at 0b6c4bc (``make route-kft deck-kft top-kft
power-first judge-first KFT_VARIANT=kft-8``), side by side with the second
arrangement's runs. The baselines were not hardened again, because the
baseline flow is unchanged: the new stage hooks run only where a plan gives
pins.

Results
-------

Every judge of the assembled chip passes, with more margin than the release
run gave::

    joined by abutted pins      2,478 of 2,478, 0 misaligned, 0 top wire
    boundary DRC                0 markers across boundaries
    setup at the slow corner    0 of 1,173 fail, worst slack 171.7 ps (release: 96.1 ps)
    hold at the slow corner     0 of 1,170 fail, worst slack 112.5 ps (release: 30.4 ps)
    hold at the fast corner     0 of 1,170 fail, worst slack 30.4 ps (release: 19.2 ps)
    equivalence (dsec)          equivalent
    feedthrough area            lane 1.14 %, seq 0.28 %, lsu 0 %
    IR drop, masters            lane 1.14 %, lsu 1.08 %, seq 0.55 % (share 2 %); top grid passes
    tie strips                  216 tie cells, 216 nets routed, 0 top shapes off their pins

.. list-table:: Each master against the baseline band of the release run
   :header-rows: 1

   * - figure
     - kft-8
     - release (kft-7)
     - baseline-1 / 2 / 3
   * - markers of the flow's KLayout deck, lane
     - 614
     - 531
     - 607 / 673 / 702
   * - same, ``lsu``
     - 927
     - 850
     - 845 / 789 / 813
   * - same, ``seq``
     - 661
     - 757
     - 726 / 781 / 725
   * - ``lsu`` M4.S.5 markers (within 5 um of a pin)
     - 542 (213)
     - 502
     - 462 / 404 / 400
   * - worst register-to-register setup slack, slow, each master alone (ps;
       ``lsu`` and the others not listed have none below 0)
     - lane -3.8 (1 endpoint), seq -8.7 (15)
     - lane -2.3 (1 endpoint)
     - lane -30.1 / -39.0 / -24.9
   * - router DRC
     - 0
     - 0
     - 0 / 0 / 0

Signoff fails all three masters alone on slack, where the release run failed
only the lane:

* the lane: setup -3.8 ps on the ALU path of known issue 3, and hold -26.0
  ps at the fast corner on 47 of 1,178 endpoints, ``issue_i`` to ``issue_q``;
* ``lsu``: setup -14.5 ps on 8 endpoints, ``st_data_i[251]`` to
  ``row_write[251]``;
* ``seq``: setup -8.7 ps on 15 internal endpoints, ``queue_instr`` to
  ``sregs``.

Cause
-----

The new budgets are what the built clock asks for. A lane now gets its clock
112.6 ps after the one before, so the issue broadcast, which passes the lanes
beside the clock, must be held 157.2 ps at the lane's input (86.3 ps in the
release plan), and the store data from a lane, launched on a later clock,
leave ``lsu`` 233 ps inside (``st_data_i`` input delay 867 ps). The flow's
hold repair runs after the clock tree and after global routing with a 10 ps
margin, and after the detailed route signoff finds the issue inputs 26.0 ps
short at the fast corner.
Flat, with both sides of every boundary net extracted, the same paths pass
with 30.4 ps of hold and 171.7 ps of setup to spare, so the masters' own
misses come from the share that each side is given alone, not from the
chip. ``seq``'s setup miss is inside the master and on no port path.

``lsu`` has 77 deck markers more than in the release run, and 82 more than
the highest baseline run, all of them M4.S.5 near its pins, where the hold
buffers of the tighter port budgets stand (known issue 18).

What was not checked
--------------------

* The baselines were not hardened again, and their band is that of the
  release run at 2157e3d.
* Signoff's checks other than routing and timing, and the drop and the
  replays, were not run at this commit.
