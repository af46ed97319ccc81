Hold repair with the kit's delay cells
=====================================

The masters' deck excess follows their hold buffers (README known issue 18):
each BUFx2 that hold repair adds beside an input pin brings short M4 pads,
and the pads crowd into M4.S.5 pairs. Case A's ``seq`` carried 817 hold
buffers, 740 of them on chains from its inputs, 633 of those on the host
ports, whose chip SDC minimum delay of 0 ps counts from the die's clock pin,
ahead of ``seq``'s whole clock tree (hold repair starts from -263.6 ps on
``host_addr_q[3]`` at the fast corner). Its baseline-1 carries 601, because the baseline SDC counts every
port from the mean clock arrival.

The platform bars every ``*xp*`` cell, and with them the delay cells
HB1xp67 to HB4xp67, so hold repair could only chain BUFx2 cells. We ran the
flow's clock tree step (ORFS ``do-4_1_cts``) again on copies of case A's
placed masters (``build/flow/second/harden/kft-3``, plan at 34ee83a), once
as hardened and once with the delay cells freed for a first pass of
``repair_timing_helper`` and barred again for a second pass. The resizer
chose HB4xp67 for the first pass. The table gives the cells that hold repair
added and the worst hold slack that it left at the end of the step.

.. list-table:: Hold repair after the tree, case A (CTS step only)
   :header-rows: 1

   * - master
     - BUFx2 only
     - HB cells, then BUFx2
     - HB2xp67 only, then BUFx2
   * - ``seq``
     - 815, -17.5 ps
     - 272 HB4 + 16 BUFx2, -17.5 ps
     - 461 HB2 + 5 BUFx2, -18.9 ps
   * - ``lsu``
     - 3,056, +5.8 ps
     - 899 HB4 + 99 BUFx2 + 4 resized, +5.8 ps
     - not run
   * - lane
     - 1,263, -36.4 ps
     - 289 HB4 + 120 BUFx2, -55.9 ps
     - 620 HB2 + 42 BUFx2, -51.8 ps

A delay cell does the work of about three BUFx2 for some 40% more area,
so the added area fell by half. In ``seq`` and ``lsu`` the slack that the
step leaves is the same. In the lane it is 19 ps worse: its ``issue_i``
endpoints have both a hold budget of up to 157 ps and little setup room,
and a delay cell spends more setup time for each picosecond of hold than
BUFx2 does, so the second pass finds less room. Those endpoints already
miss their budget in signoff (README known issue 3), while the flat chip
of case A met every crossing hold check with 22.3 ps to spare.

Fix
---

``flow/scripts/post_cts.tcl`` now runs the two passes (HB cells, then BUFx2
alone) in ``lsu`` and ``seq``. The lane keeps BUFx2 alone
(``HOLD_DELAY_CELLS`` in ``flow/orfs.mk``), because a hold repair that
finishes further from the lane's ``issue_i`` budget eats into the 22.3 ps
by which the flat chip meets its crossing hold. Two more tries on the lane
did not close the gap: a setup margin of 30 or 60 ps for the delay-cell
pass left -53.7 and -55.9 ps. Hold repair after global routing still uses
BUFx2 only. The change
applies to the baseline runs as well, so ``make release2`` hardens the
first arrangement's three baselines again beside those of cases A and B.

Not yet known
-------------

Only the clock tree step was run. The deck counts, signoff, the crossing
judges and the baselines with the new repair come from the release-2 run.
