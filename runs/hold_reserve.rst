Budgets with a hold reserve (kft-hr)
====================================

In the release-2.0 run every master alone misses signoff, the lane most
widely: on the first arrangement it misses hold by 26.0 ps at the fast
corner on 47 ``issue_i`` endpoints, on case A by 27.1 ps on 78. Its
``issue_i[27]`` has a hold ask of 157.2 ps and a maximum input delay of
547 ps. Fifteen BUFx2 behind it take 157 ps fast and 28.3 ps each slow
(2.5 times their 11.3 ps fast), which left 52 ps of setup slack, so the
flow's repair after global routing stopped 16.8 ps short. The budget split
the path evenly and left the lane no room for its hold repair (design
review N36).

With ``hold_reserve`` the sink's half of a crossing grows by half of the
slow cost of its hold repair, ``corner_ratio`` times its ask plus the
reserve, taken from the driver as far as the driver keeps
``output_reserve`` (250 ps). We planned both arrangements with
``hold_reserve 40`` and ``corner_ratio 2.5`` (the ratio measured above)
and hardened them from a clone of cb89241 (first arrangement) and b7e61f1
(case A): ``make plan-first PLAN_OPTIONS="hold_reserve 40 corner_ratio
2.5"``, then ``route-kft``, ``top-kft``, ``power-first`` and ``judge-first``
with ``KFT_VARIANT=kft-hr SIGNOFF_PORTS=first-hr``, and the same for the
second arrangement. Pins, netlists and the top netlist are those of the
release plans; only the SDCs differ. The lane's ``issue_i`` keeps 108 ps
more inside on the first arrangement (input delay 439 ps against 547), and
``seq``'s outputs to the lanes give it up. Signoff's port windows follow
the new budgets (``signoff/*.ports-first-hr.toml`` and ``-second-hr``).

.. list-table:: Signoff of each master alone, release 2.0 against kft-hr
   :header-rows: 1

   * - master
     - first arrangement, release
     - first arrangement, kft-hr
     - case A, release
     - case A, kft-hr
   * - lane
     - hold -26.0 ps (47), setup -3.8 ps (1)
     - setup -1.1 ps on 1 endpoint (``ld_data_i[3]``), hold passes
     - hold -27.1 ps (78)
     - passes every check run
   * - ``lsu``
     - setup -14.5 ps (8, ``st_data_i``)
     - setup -9.5 ps (7, ``st_data_i``); transition over 0.32 ns on 14 to
       28 pins of one placement buffer's 84-load net
     - 5 staged ``done`` feed outputs up to -37.4 ps, 1 router violation
     - 6 staged ``done`` feed outputs up to -53.9 ps, router 0
   * - ``seq``
     - setup -8.7 ps (15 internal)
     - the same
     - setup -12.4 ps (54 internal), hold -15.0 ps (4 ``done_i``)
     - hold -16.3 ps (4 ``done_i``), setup passes

The assembled chips pass every judge: connectivity, boundary and top DRC,
equivalence, feedthrough area, and crossing timing at both corners (first
arrangement +171.7 ps setup and +37.8 ps fast hold against +171.7 and
+30.4 in the release; case A +108.9 and +26.5 against +157.3 and +22.3).
On the first arrangement the deck counts are lane 635, ``lsu`` 786 and
``seq`` 661, against 614, 927 and 661 in the release and 607 to 702, 789 to
845 and 725 to 781 in the baselines, so ``lsu`` falls inside its band. The
lane has 1,326 hold buffers against 1,126, since its repair now finishes.
On case A the counts are lane 454, ``lsu`` 1,244 and ``seq`` 840, against
458, 1,344 and 780 in the release and 383 to 456, 1,215 to 1,342 and 625 to
724 in the baselines: lane and ``lsu`` fall inside their bands and ``seq``
rises further above its own. Register-to-register slack at the slow corner
is positive on every case A master (``seq`` +16.4 ps).

``seq``'s ``done_i`` misses are unchanged, because the lane's ``done_o``
half is 138 ps on case A, below ``output_reserve``, so nothing moves (its
output setup slack was 4.2 ps in the release). ``lsu``'s staged feed
misses are the under-costed three-stage hops of README known issue 5. The
transition violations in ``lsu`` are on a net that the placer's repair
buffered with one BUFx10 for 84 loads; no port budget bears on it, and it
was not seen in the release's ``lsu``.

``hold_reserve`` is not a default yet: case B was not hardened with it,
``lsu``'s transition violations are not explained, and the baselines are
those of the release. On the first arrangement the masters' IR drop and
the top grid pass; on case A ``lsu`` misses its IR share as in the release. ``hold_reserve_placement.png`` is the
first arrangement's kft-hr chip as placed.
