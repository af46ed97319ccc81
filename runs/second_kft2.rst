Second arrangement with stage buffers and calibrated clock costs (kft-2)
=======================================================================
========================================================================
This run tries case A again after the planner got stage buffers, clock
trees ranked by arrival and calibrated clock hop costs. We planned the
second arrangement at commit 34ee83a (835 of 835 net bits, audit clean, no
budget warning, 4.9 s) and hardened the tool's outputs from a clean clone at
0b6c4bc (``make route-second KFT_VARIANT=kft-2``). The three perturbed
baseline runs were hardened at 7a7c7f7, whose baseline flow is the same.

The plan
--------

Ranked by arrival, ``clk`` keeps the tree of kft-1: ``u_seq`` > ``u_lsu`` >
every lane. The chain along each row is estimated to reach its far lanes
later, because ``u_seq``'s own hop to a row is two stages. What changed is
that every long pass is split into stages, and the plan places the stage
buffers::

    CLOCK HOPS (report, abridged)
      clk  u_seq  clk > clk_thru_W to u_lsu   32.9 um 1 stage,  115.2 ps slow,  45.2 ps fast
      clk  u_lsu  clk > clk_thru_N to u_lane0 177.9 um 3 stages, 374.8 ps slow, 157.8 ps fast
      clk  u_lsu  clk > clk_thru_S3 to u_lane7 37.8 um 1 stage,  117.0 ps slow,  46.6 ps fast

``lsu`` carries 34 stage buffers (its clock taps, its reset taps and the
long ``done`` feeds to ``seq``), ``seq`` 48 (its ``issue_o`` taps of 79.8 to
106.9 um), and the lane none. In the flow all 82 stayed where the plan put
them: the footprint hook placed them, and after tap insertion the tap hook
fixed them and moved 10 end cells of ``lsu``'s cut rows and 12 of ``seq``'s
by 0.27 to 1.89 um (FLW-0946). The audit of the plan finds 0 of 82 stage
buffers missing, moved or not fixed.

``lsu`` still does not close
----------------------------

The tap limits now allow the staged passes, and the clock tap misses of
kft-1 (up to 199 ps) are gone. ``lsu`` stopped again in its clock tree
step, in hold repair::

    repair_timing: setup -18.4 ps on 10 endpoints, reset_i_thru_N (the reset taps' limits)
    [INFO RSZ-0046] Found 1384 endpoints with hold violations.   (WNS -210.0 ps)
    [INFO RSZ-0032] Inserted 3276 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.                  (WNS -91.4 ps, TNS -7,830 ps)

The port budgets ask little hold of ``lsu`` (``memop_i`` 45.2 ps, every
other input 0), so we built the tree again without repair and timed it. The
cause is the clock tree's skew, not the ports::

    clk latency at the registers, slow   kft-2:      338 to 523 ps (median 392)
                                          baseline-1: 291 to 409 ps (median 330), after repair
    by x:  0 to 60 um   463 to 523 ps     100 to 172 um   338 to 419 ps
    latest register lane_data[0][22]: its leaf buffer clkbuf_leaf_2_clk_regs takes 247.6 ps
    hold violators by start: st_data_i 248, internal net 237, lane_data 153, row_write 129, ...

Every input is timed from the mean clock arrival (377 ps), so the registers
on the late west end miss hold on every path from a port and from the early
east end. In the baseline runs ``lsu``'s tree is better balanced and hold
repair ends at 2,606 to 2,692 buffers. One difference is where the memory
interface sits. The chip's memory ports can face the die only at ``lsu``'s
W end, and the plan puts them there (``mem_addr_o[0]`` at x = 0), so the
``mclk`` logic gathers at that end: its tree's sinks span x = 1.9 to 36 um,
and the ``clk`` registers crowd into 20 to 60 um with the latest clock. The
stock pin placer of the baseline put the same ports on ``lsu``'s S edge
(``mem_addr_o[0]`` at x = 132.9 um), which abuts the lanes and could reach
the die only by a top wire, and its ``mclk`` sinks span x = 68 to 125 um.
That this placement causes the skew was not shown. A tighter cluster diameter for the tree would
be a flow setting, so it could be tried only with the three baselines
hardened again.

The reset taps through ``lsu`` miss their limits by 18.4 ps. Their limits use
the data hop costs, 30 ps a stage, which were measured on single stages
beside a clock root; a stage buffer that drives 60 um of wire takes more.

Masters that closed
-------------------

.. list-table:: The tool's lane and ``seq`` against the three baseline runs
   :header-rows: 1

   * - figure
     - kft-2
     - baseline-1 / 2 / 3
   * - markers of the flow's KLayout deck, lane
     - 458
     - 409 / 383 / 456
   * - same, ``seq``
     - 780
     - 724 / 625 / 656
   * - same, ``lsu``
     - not hardened
     - 1,640 / 1,388 / 1,279
   * - router DRC
     - 0
     - 0 / 0 / 0

Signoff's routing check passes the lane and ``seq``, and its timing check
fails both: the lane on hold at the fast corner (-27.1 ps on 78 endpoints,
``issue_i`` to ``issue_q``, as on the first arrangement) and ``seq`` on setup
(-12.4 ps on 54 internal endpoints) and on hold (-15.0 ps on 4 ``done_i``
endpoints).

The lane is 2 markers above the highest baseline run, so it misses the DRC
bar there. Sorted by rule and by distance from the nearest pin
(``flow/scripts/deck_markers.py``):

.. list-table:: Lane deck markers, top cell, within 5 um of a pin and elsewhere
   :header-rows: 1

   * - rule
     - kft-2
     - baseline-1 / 2 / 3
   * - M4.S.5
     - 40 + 186
     - 34 + 142 / 14 + 126 / 24 + 170
   * - M1.S.2
     - 5 + 130
     - 20 + 108 / 10 + 131 / 14 + 141
   * - GATE.S.1
     - 0 + 11
     - none
   * - all rules (15 more in cells each)
     - 49 + 394
     - 57 + 337 / 30 + 338 / 40 + 401

The excess is M4.S.5 away from the pins, and 11 GATE.S.1 markers that no
baseline run has. The lane's pins are on M4 alone here, but the markers
within 5 um of a pin are within the band, so the pins do not cause the
excess; the cause was not found. ``seq`` is 56 above its band. It has 140
M4.S.5 markers within 5 um of its pins against 30 to 60 in the baselines,
beside the 48 ``issue_o`` taps and their stage buffers.

What failed or is open
----------------------

* ``lsu`` did not close, so the chip was not assembled and no judge ran.
* The lane misses the DRC bar by 2 markers, ``seq`` by 56.
* No tie strip: the plan ties no slot input at the die on this arrangement.
