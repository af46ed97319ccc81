Clock hop calibration on the first arrangement
==============================================

In the first arrangement ``clk`` enters ``u_seq`` from the die and leaves it
by three clock taps: W into ``u_lane3``, E into ``u_lane4`` and S into
``u_lsu``. Each lane passes it on outward through its own tap, so ``u_lane0``
and ``u_lane7`` are four hops from ``u_seq``. Up to commit 7a7c7f7 the
planner costed a clock hop like a data hop, ``30 + 0.75·L`` ps at the slow
corner and half that at the fast corner. We measured the real hops on the
assembled chip so that the clock hops can get cost settings of their own.

The plan and the hardening are those of commit 7a7c7f7 (``make plan-first``,
then ``make route-kft KFT_VARIANT=kft``, with signoff's routing and timing
checks). The three masters were hardened side by side from 16:11 to 17:02 UTC
(lane 39 min, ``seq`` 40 min, ``lsu`` 51 min) and signoff ended at 17:07.
The flat chip was then timed at each corner with the judge's own loading of
every copy's SPEF and both sides of every boundary net::

    make -f judge/judge.mk judge-clock-arrivals judge-timing-slow judge-timing-fast \
        HARDENED=build/flow/first/harden/kft TOP_V=build/kft/first/top.v \
        TOP_DEF=build/flow/first/floorplan/top.def CHIP_SDC=build/flow/first/floorplan/chip.sdc

with ``JUDGE_OUT`` outside ``build/judge``, so as not to collide with a run
of ``judge-first``. OpenSTA has no arrival on a hierarchical pin, so
``flow/scripts/clock_arrivals.tcl`` reads each site at the first cell that the clock
reaches inside it: the tap buffer ``kft_clk_thru_W/A`` in a lane and
``delaybuf_0_clk/A`` in ``seq`` and ``lsu``. Copies of one master share that
wire, so it drops out of every hop between lanes.

Cause
-----

Every tap is one BUFx2, and it drives the next partition's clock input, where
clock tree synthesis put two BUFx24 cells at the root. That load sets the
hop, not its length. From ``u_lane2`` to ``u_lane1`` the buffer takes 97.3 ps
of the 101.4 ps at the slow corner, and the 26 um of wire to the next tap
4.1 ps. The taps
of ``seq`` are slower again, because the chip port's driving cell carries
their three inputs and two BUFx16f cells, so their input slew is 156 ps
against 117 ps in a lane. The old model's 49.4 ps for a lane hop is half of
what was built, and ``u_lane0`` gets its clock 215 ps later than planned.
Data slots run beside the clock taps here, so the error cancels in the
crossing paths, and the judge finds the same figures as the release run::

    setup at the slow corner: 0 of 1173 crossing endpoints fail, worst slack 96.1 ps
    hold at the slow corner: 0 of 1170 crossing endpoints fail, worst slack 30.4 ps
    hold at the fast corner: 0 of 1170 crossing endpoints fail, worst slack 19.2 ps

Part of ``clock_arrivals_slow.txt``::

    instance   master pin      clocks       late    early loads  spread  first load
    u_lane0    lane   clk      clk         484.0    410.4     3     5.9  u_lane0/kft_clk_thru_W/A
    u_lane1    lane   clk      clk         382.7    324.1     3     5.9  u_lane1/kft_clk_thru_W/A
    u_lsu      lsu    clk      clk         167.7    140.6     2     3.7  u_lsu/delaybuf_0_clk/A
    u_lsu      lsu    mclk     mclk         24.2     19.9     1     0.0  u_lsu/clkbuf_0_mclk/A
    u_seq      seq    clk      clk          63.2     52.4     5    11.4  u_seq/delaybuf_0_clk/A

Each hop below is the difference of arrival between the site it feeds and
the site it leaves. ``L`` is the Manhattan distance between the tap's pins
in the plan, and every tap was built as one stage.

.. list-table:: Measured clock hops (ps)
   :header-rows: 1

   * - tap
     - L (um)
     - late, slow
     - early, slow
     - late, fast
     - early, fast
   * - ``u_seq`` W to ``u_lane3``
     - 36.7
     - 116.1
     - 98.7
     - 52.9
     - 45.5
   * - ``u_seq`` E to ``u_lane4``
     - 61.2
     - 120.6
     - 102.5
     - 58.1
     - 49.8
   * - ``u_seq`` S to ``u_lsu``
     - 56.8
     - 104.5
     - 88.2
     - 51.0
     - 43.5
   * - ``u_lane3`` to ``u_lane2``
     - 25.9
     - 102.0
     - 86.8
     - 44.0
     - 37.9
   * - the other five lane taps
     - 25.9
     - 101.3 to 101.4
     - 86.2 to 86.3
     - 43.8
     - 37.7 to 37.8

Fit
---

For each corner we fitted ``d + w·L`` to the nine hops by least squares (late
at the slow corner, early at the fast corner), rounded ``w`` to 0.01 ps/um,
and raised ``d`` to the whole ps that covers the slowest hop. Least squares
alone gave 92.8 ps and 0.369 ps/um at the slow corner (4.9 ps rms), and
30.9 ps and 0.281 ps/um at the fast corner (1.9 ps rms), and under-estimated
``seq``'s W tap by 9.7 and 4.3 ps. The planner adds hop costs along the
tree, so a model that covers every hop covers every site at any depth, and
the deeper trees of the second arrangement cannot pile up an under-estimate.
The price is 11 ps too much a lane hop at the slow corner and 5.5 ps at the
fast corner. The result is

.. list-table::
   :header-rows: 1

   * - setting
     - max
     - min
   * - ``clock_hop_delay`` (ps a stage)
     - 103
     - 36
   * - ``clock_hop_wire`` (ps/um)
     - 0.37
     - 0.28

The length term is weak. Six taps are 25.9 um long and the other three,
37 to 61 um, are all ``seq``'s with its slower input, so ``w`` partly stands
for that input and is not a wire figure.

.. list-table:: Clock arrival after ``u_seq`` at each site (ps)
   :header-rows: 1

   * - site
     - hops
     - late, slow, measured
     - old model
     - fitted
     - early, fast, measured
     - old model
     - fitted
   * - ``u_lane3``
     - 1
     - 116.1
     - 57.5
     - 116.6
     - 45.5
     - 28.8
     - 46.3
   * - ``u_lane2``
     - 2
     - 218.1
     - 106.9
     - 229.2
     - 83.4
     - 53.5
     - 89.6
   * - ``u_lane1``
     - 3
     - 319.5
     - 156.3
     - 341.8
     - 121.1
     - 78.2
     - 132.9
   * - ``u_lane0``
     - 4
     - 420.8
     - 205.7
     - 454.4
     - 158.9
     - 102.8
     - 176.2
   * - ``u_lane4``
     - 1
     - 120.6
     - 75.9
     - 125.7
     - 49.8
     - 38.0
     - 53.1
   * - ``u_lane5``
     - 2
     - 222.0
     - 125.3
     - 238.3
     - 87.6
     - 62.7
     - 96.4
   * - ``u_lane6``
     - 3
     - 323.4
     - 174.7
     - 350.9
     - 125.3
     - 87.3
     - 139.7
   * - ``u_lane7``
     - 4
     - 424.7
     - 224.1
     - 463.5
     - 163.1
     - 112.0
     - 183.0
   * - ``u_lsu``
     - 1
     - 104.5
     - 72.6
     - 124.0
     - 43.5
     - 36.3
     - 51.9

The fitted column counts one stage a tap, as built. With ``stage_length``
at 60 um the planner would have counted ``seq``'s 61.2 um E tap as two
stages and added 103 ps (slow) and 36 ps (fast) to lanes 4 to 7. That tap
closed in one stage with a 117 ps transition at its end, against the
platform's 320 ps, so ``stage_length`` now defaults to 64 um and the
settings above are the planner's defaults.

A stronger tap
--------------

A BUFx2 is weak for the two BUFx24 cells at the next partition's clock
root. We timed the flat chips of kft-8 (first arrangement) and of case A's
kft-3 again with every clock tap and clock stage swapped for BUFx6f
(``replace_cell`` in the judge's own loading, the parasitics unchanged), at
each corner in a session of its own.

.. list-table:: Clock hops with BUFx6f taps, kft-8 (ps)
   :header-rows: 1

   * - tap
     - late, slow, BUFx2
     - late, slow, BUFx6f
     - early, fast, BUFx2
     - early, fast, BUFx6f
   * - a lane tap (``u_lane2`` to ``u_lane1``)
     - 101.9
     - 52.3
     - 38.0
     - 21.9
   * - ``u_seq`` W to ``u_lane3``
     - 116.6
     - 84.5
     - 45.9
     - 35.4
   * - ``u_seq`` S to ``u_lsu``
     - 106.4
     - 83.3
     - 44.7
     - 37.4

``u_lane0`` would get its clock 174.7 ps earlier at the slow corner
(311.9 against 486.6 ps) and 56.7 ps earlier at the fast corner. On case A,
where ``lsu``'s staged taps feed the lanes, the lanes' early arrivals at the
fast corner fall by 27 to 47 ps. A data feed takes about 12 ps a hop at the
fast corner, so the clock's lead over data down a chain of lanes would fall
from about 26 ps to about 10 ps a hop, and with it the lanes' hold budgets.
The planner still places BUFx2 at every tap, and its clock hop costs are
those of BUFx2. A tap cell of its own, with costs measured for it, needs the
masters hardened again.

What was not checked
--------------------

* No tap of more than one stage was built, so ``n·d`` is unmeasured. A
  stage buffer that drives only wire and the next buffer should cost well
  under ``d``, which is set by a buffer that drives a clock root.
* The setup budget takes the late arrival at both ends. An over-estimate at
  the capturing site gives that path the same amount of extra time, and the
  capture clock at the slow corner is early (86.2 ps a lane hop).
* This record does not cover the plans made with these settings. The
  second arrangement, whose taps run through ``lsu``, was not measured. ``mclk``
  has no hops.
* The fit was done outside the repository, from the two tables, the plan's
  pin positions and the master sizes in the floorplan DEFs.
* Only the routing and timing checks of signoff ran. The lane fails its
  internal setup by 2.3 ps, as in the release run (README, known issue 3).
  The deck, the top and the other judges were not run on this hardening.
