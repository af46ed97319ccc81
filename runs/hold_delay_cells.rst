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

The first try
-------------

From 56d5c8e to 7122110 ``flow/scripts/post_cts.tcl`` ran the two passes
(HB cells, then BUFx2 alone) in ``lsu`` and ``seq``. The lane kept BUFx2
alone (``HOLD_DELAY_CELLS`` in ``flow/orfs.mk``), because a hold repair
that finishes further from the lane's ``issue_i`` budget eats into the
22.3 ps by which the flat chip meets its crossing hold. Two more tries on
the lane did not close the gap: a setup margin of 30 or 60 ps for the
delay-cell pass left -53.7 and -55.9 ps. Hold repair after global routing
kept BUFx2 only.

Full size, and why it was taken out again
-----------------------------------------

``make release2`` ran with this flow from a fresh clone of 7122110. Its
first branches hardened the tool's outputs on the first arrangement, case
A and case B (all nine masters in 53 to 69 minutes, three hardenings side
by side) and ran signoff on each master before the run was stopped. The
delay cells did what the tree step promised, and no master has a router
violation (case A's ``lsu`` had one before).

.. list-table:: Hold cells in the routed masters (HB4xp67 + BUFx2)
   :header-rows: 1

   * - master
     - first arrangement
     - case A
     - case B
   * - ``seq``, delay cells first
     - 313 + 21 (kft-8: 984)
     - 271 + 18 (kft-3: 817)
     - 288 + 42 (before: 960)
   * - ``lsu``, delay cells first
     - 845 + 160 (kft-8: 2,793)
     - 890 + 99 (kft-3: 3,056)
     - 1,029 + 506 (before: 3,356)
   * - lane, BUFx2 alone
     - 1,117
     - 1,196
     - not counted

The flow's KLayout deck, which kept running after the release was stopped,
counted far fewer markers where the delay cells went in. The lane, with
BUFx2 alone, repeats its earlier counts on case A and case B.

.. list-table:: Deck markers with delay cells in ``lsu`` and ``seq`` (before: the runs named)
   :header-rows: 1

   * - master
     - first arrangement (release 1.0)
     - case A (kft-3)
     - case B
   * - ``seq``
     - 637 (757)
     - 652 (780)
     - 711 (863)
   * - ``lsu``
     - 632 (850)
     - 946 (1,344)
     - 859 (1,309)
   * - lane
     - 614 (531, another plan)
     - 458 (458)
     - 1,213 (1,213)

The baseline bands were not hardened with delay cells, and their own hold
buffers would shrink as well, so these counts cannot be set against them.

Signoff found new faults, though::

    lsu, first arrangement   slew/func/SS: 6 pins over; worst hold2257/Y 0.3502 ns (at most 0.32)
    lsu, case B              slew/func/SS: 22 pins over; slew/func/FF: 29 pins over
    seq, case A              hold/func/FF: -0.01511 ns, done_i[0] to done_q[0]; 4 of 1197 endpoints miss
    seq, case B              setup/func/SS: -0.024113 ns, host_addr_i[8] to host_addr_q[8]; 4 of 1263 endpoints miss

A delay cell has the output stage of an xp67 cell. On ``lsu`` it drives
the write data of the store-buffer SRAMs, whose pins all sit on the
SRAM's left edge, and after detailed routing six of those nets (29 at the
fast corner on case B) are slower than the platform's 320 ps transition
limit. The repair after global routing did not see them, since the routes
grew afterwards. On ``seq`` a delay cell gives less hold for the setup it
costs than BUFx2, so paths that have little of both (``done_i`` on case A,
the host address on case B) end short of one of them, as the lane's
``issue_i`` did in the tree step. Case A's ``lsu`` improved: two staged
``done`` feeds miss output setup by up to 15.9 ps, where five missed by up
to 37.4 ps.

A release that trades deck markers for transition violations is no gain,
so the flow went back to BUFx2 alone for release 2.0, and the release was
started again. A later try needs a slew margin on the nets that delay
cells drive, or delay cells only where setup has room.

A second try on one master
--------------------------

The transition violations come from nets that grew in detailed routing
after the repair at global routing had judged them. We routed the first
arrangement's ``lsu`` of that sitting again from its clock tree database
(delay cells in place), with ``SLEW_MARGIN`` 20 for the flow's repair after
global routing, so that it works to 256 ps instead of 320 ps. It resized
46 drivers there. Signoff on the result::

    PASS  electrical   7 of 7 items passed
    FAIL  slack        17 of 18 items passed
          fail setup/func/SS: -0.006077 ns (at least 0), st_data_i[15] to row_write[15]$_DFF_P_/D; 2 of 3248 endpoints miss

The master has no transition violation, no hold miss and no router
violation, and 799 delay cells and 299 BUFx2 for hold. kft-8's ``lsu``, with
BUFx2 alone, missed setup by 14.5 ps on 8 endpoints. The flow's deck counts
612 markers on it, against 850 in release 1.0 and 789 to 845 in that
release's baseline runs, which had no delay cells.
This is the candidate for the next round, with the same margin in ``seq``
and the baselines hardened with it.

Not run
-------

The crossing judges and the baselines did not run with delay cells, so
the chip-level hold and the deck band with them are unknown. The first
arrangement's lane was planned with kft-8's budgets, so its 614 markers
compare with no earlier count.
