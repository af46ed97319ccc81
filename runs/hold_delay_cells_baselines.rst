Delay cells in hold repair, with the baselines
==============================================

The first try with delay cells (``runs/hold_delay_cells.rst``) cut the hold
cells of ``seq`` and ``lsu`` to a third, but left transition violations on
``lsu``'s SRAM write data and a new setup miss on case B's ``seq``, and its
baselines were never hardened the same way. The flow at 4d2e2f9 takes that
try up again with two changes:

* The repair after global routing works to a 20% slew margin where delay
  cells went in (``flow/scripts/pre_grt.tcl``), so nets that grow in
  detailed routing stay under the 320 ps transition limit. Placement keeps
  the stock margin.
* The delay-cell pass repairs hold only and stops 30 ps short of a setup
  miss (``HOLD_DELAY_SETUP_MARGIN``). The stock pass with BUFx2 alone then
  finishes.

The lane keeps BUFx2 alone, as before.

How it ran
----------

To save the placement time, every run started from a copy of a placed
master of ``make release2`` at 2942fbb (``3_place.odb``, whose flow is the
same up to there) and ran the clock tree, global and detailed routing and
the finish with the new flow. That is case A and case B, ``seq`` and ``lsu``,
for the tool's outputs and for all three baseline runs: 16 masters. Then the
flow's KLayout deck on each, signoff's routing check on each, and its
timing check on the tool's masters. Case B's baseline ``lsu``, which
stopped in the tree step in all three release runs (DPL-0036 after 3,384
to 3,471 hold buffers), now finishes.

Deck markers
------------

.. list-table:: Deck markers and hold cells (HB4xp67 + BUFx2), with the release-2.0 counts in parentheses
   :header-rows: 1

   * - master
     - tool
     - baseline-1
     - baseline-2
     - baseline-3
   * - case A ``seq``
     - 687 (780); 271 + 19
     - 664 (724); 190 + 9
     - 679 (625); 186 + 9
     - 597 (656); 187 + 5
   * - case A ``lsu``
     - 925 (1,344); 880 + 130
     - 958 (1,299); 769 + 10
     - 857 (1,215); 826 + 42
     - 875 (1,342); 809 + 51
   * - case B ``seq``
     - 657 (863); 288 + 42
     - 609 (645); 164 + 4
     - 630 (678); 180 + 6
     - 594 (684); 196 + 7
   * - case B ``lsu``
     - 920 (1,309); 960 + 665
     - 1,065 (none); 1,280 + 381
     - 953 (none); 1,265 + 344
     - 878 (none); 1,290 + 247

Case A's ``seq`` is 8 markers above its highest baseline run, inside the
runs' spread of 82, where it was 56 above. Case A's ``lsu`` lies inside its
band of 857 to 958, and case B's ``lsu`` has a band for the first time and
lies inside it. Case B's ``seq`` is still 27 above its
band of 594 to 630 (it was 179 above). It carries 330 hold cells against
168 to 203 in the baseline runs, and most of the difference stands behind
the host inputs, whose chip SDC minimum delay of 0 ps counts from the die's
clock pin (README known issue 18). The baseline SDCs count those inputs from
the mean clock arrival and would miss hold at the chip.

The deck counts of one netlist move by up to 82 markers between baseline
runs, and case A's baseline-2 ``seq`` rose from 625 to 679 with fewer hold
cells, so single counts differ by noise as much as by the flow.

Timing
------

Register-to-register WNS at the slow corner, each master with its own SDC:

.. list-table::
   :header-rows: 1

   * - master
     - tool
     - baseline runs
   * - case A ``seq``
     - +1.0 ps (was -12.4 on 54 endpoints)
     - +3.1, -8.5 (22 endpoints), +3.4 ps
   * - case A ``lsu``
     - +511.1 ps
     - +638.6, +647.8, +651.0 ps
   * - case B ``seq``
     - +42.9 ps
     - +16.5, +27.1, +11.4 ps
   * - case B ``lsu``
     - +476.2 ps
     - +535.7, +554.8, +538.3 ps

Signoff on the tool's masters::

    seq, case A   hold/func/FF: -0.015851 ns, done_i[0] to done_q[0]; 4 of 1197 endpoints miss
    seq, case B   setup/func/SS: -0.019032 ns, host_addr_i[8] to host_addr_q[8]; 4 of 1263 endpoints miss
    lsu, case A   output_setup/func/SS: -0.033599 ns, done_i_ft0_SE_in[2] to done_i_ft0_SE_out[2]; 2 of 366 endpoints miss
                  rules/Metal_Spacing/M2: 1, g_store_buffer[1].u_sram.g_128x64.u_macro and net133
    lsu, case B   setup/func/SS: -0.021978 ns, st_data_i[16] to st_data_q[16]; 19 of 3790 endpoints miss

Every master passes signoff's transition and capacitance checks, so the slew
margin closed the violations of the first try. Case A's ``seq`` lost its 54
internal setup misses and keeps the ``done_i`` hold miss of release 2.0
(-15.0 ps). Case A's ``lsu`` staged ``done`` feeds miss on 2 endpoints
where 5 missed by up to 37.4 ps, and its one router violation moved from
M5 at a pin to M2 beside an SRAM. Case B's ``lsu`` misses setup on its
``st_data_i`` inputs as before (-24.3 ps on 9). Case B's ``seq`` passed
signoff with BUFx2 alone and now misses setup on ``host_addr_i[8]``, whose
path runs through six HB4xp67 that take 117 ps each at the slow corner::

    host_addr_i[8] (in)                      0.5542
    hold1280/Y (HB4xp67_ASAP7_75t_R)         0.6713
    ...
    hold1283/Y (HB4xp67_ASAP7_75t_R)         1.2884
    slack (VIOLATED)                        -0.0190

The 30 ps setup margin of the delay-cell pass was judged on placement
parasitics, and the routed chain took more than that. Timed again at the
slow corner on the step databases, with placement parasitics after the
tree and global routing and with the final SPEF at the end, the host
address paths lose 35 to 38 ps in routing:

.. list-table::
   :header-rows: 1

   * - endpoint
     - after the tree
     - after global routing
     - routed
   * - ``host_addr_q[8]``
     - +18.1 ps
     - +18.1 ps
     - -19.0 ps
   * - ``host_addr_q[3]``
     - +129.1 ps
     - +129.1 ps
     - +93.8 ps
   * - ``host_addr_q[0]``
     - +147.0 ps
     - +147.0 ps
     - +108.4 ps

The delay cells stopped at the 30 ps margin and the BUFx2 pass, at the
stock margin of 0, took ``host_addr_q[8]`` down to +18.1 ps. A margin for
both passes that covers the routed growth (some 40 ps on these chains)
is the next try.

Case B's chip assembled from the new ``seq`` and ``lsu`` and the release's
lane joins 4,590 of 4,590 inter-partition nets by abutted pins, none
misaligned or top-wired (picture: ``runs/hold_delay_cells_case_b.png``).

Not run
-------

The first arrangement's masters and its baselines, whose placed databases
from release 1.0 were not kept, the crossing judges, the IR drop and the
equivalence check ran on none of these masters. ``make release2`` at
fdd387f, which carries the flow, hardens all of them from a clean checkout
with the first arrangement's baselines again.
