Data hops and staged clock taps, measured flat
==============================================

The planner costs a data hop of ``n`` stages and ``L`` um as
``h+ = n·hop_delay max + hop_wire max·L`` at the slow corner and
``h- = n·hop_delay min + hop_wire min·L`` at the fast corner, with the
defaults ``{max 30 min 6}`` and ``{max 0.75 min 0.1}``. Only the clock hops
had been measured (``runs/clock_calibration.rst``), and only single-stage
taps. We measured every data hop and ``lsu``'s staged clock taps on two
assembled chips: kft-8 (first arrangement, plan and masters as in
``runs/first_kft8.rst``) and kft-3 (case A, ``runs/second_kft3.rst``).

Each chip was loaded flat by the judge's own procedure (``judge/flat_chip.tcl``:
both netlists, SPEF per instance, both sides of every boundary net, 5%
derate), once per corner in a session of its own. For every partition input
we read the arrival at its first load, latest of rise and fall at the slow
corner and earliest at the fast corner. A hop is the difference between the
input it leaves from and the input it enters, paired from the hops in
``plan.json``. The wire from a pin to its first load inside the master is
part of every such figure; timed on case A's lane alone it is 0.75 ps on
average and 4.7 ps at most, so the figures stand for the hops.

Data hops
---------

.. list-table:: Data hops against the model (ps; min / median / max)
   :header-rows: 1

   * - hops
     - L (um)
     - late, slow
     - ``h+`` (a tap: + ``tap_delay`` 60)
     - early, fast
     - ``h-``
   * - kft-8, lane feeds, n = 1 (840)
     - 26 to 60
     - 39.8 / 56.7 / 91.7
     - 49.4 to 75.2
     - 17.1 / 23.9 / 38.1
     - 8.6 to 12.0
   * - kft-8, lane taps, n = 1 (294)
     - 26
     - 49.8 / 59.4 / 84.4
     - 49.3
     - 21.1 / 24.6 / 34.3
     - 8.6
   * - kft-3, lane taps, n = 1 (288)
     - 43
     - 52.3 / 77.5 / 106.4
     - 62.2
     - 22.6 / 32.2 / 45.6
     - 10.3
   * - kft-3, ``lsu`` feeds, n = 1 (5)
     - 16 to 60
     - 35.3 / 43.3 / 46.0
     - 42.0 to 74.7
     - 15.3 / 18.4 / 19.8
     - 7.6 to 12.0
   * - kft-3, ``lsu`` feeds, n = 2 (6)
     - 72 to 122
     - 99.5 / 126.9 / 167.3
     - 114.0 to 151.6
     - 41.9 / 53.2 / 69.5
     - 19.2 to 24.2
   * - kft-3, ``lsu`` feeds, n = 3 (5)
     - 133 to 176
     - 188.9 / 217.1 / 267.4
     - 190.0 to 222.3
     - 78.1 / 90.6 / 113.1
     - 31.3 to 35.6

Every hop is slower at the fast corner than its ``h-``, by 7.7 ps at the
least and by 44 ps on three-stage passes, so ``h-`` is a lower bound two to
four times too low. Hold budgets count it down a chain of hops, so the
sinks are asked for hold delay that the chip does not need. A lower bound
that still covers every measured hop is ``hop_delay min`` 13 with
``hop_wire min`` 0.1.

At the slow corner the picture is mixed. A single-stage lane feed exceeds
its ``h+`` by up to 30.2 ps (79.7 ps at 26 um), but the median stays under
it, and the chip's crossing setup has 172 ps to spare on kft-8. A
three-stage ``lsu`` feed exceeds it by up to 52.2 ps (267.4 ps at 167 um
against 215.2). That is the cause of ``lsu``'s five staged ``done`` feeds
failing signoff's output setup on case A by up to 37.4 ps (README known
issue 5): the master's port-to-port limit counts ``h+`` and one
``hop_delay``, and the pass takes more.

Staged clock taps
-----------------

``lsu`` passes the clock to every lane on case A by taps of one to three
stages. The model costs every stage as a tap that drives a clock root
(``clock_hop_delay {max 103 min 36}``), while a middle stage drives only
its wire and the next stage.

.. list-table:: ``lsu``'s clock taps on kft-3 (ps)
   :header-rows: 1

   * - tap
     - L (um), stages
     - late, slow
     - ``c+``
     - early, fast
     - ``c-``
   * - N3 to ``u_lane6``
     - 48.1, 1
     - 97.8
     - 120.8
     - 37.1
     - 49.5
   * - S2 to ``u_lane5``
     - 80.8, 2
     - 155.7
     - 235.9
     - 63.6
     - 94.6
   * - S1 to ``u_lane3``
     - 124.0, 2
     - 173.4
     - 251.9
     - 75.4
     - 106.7
   * - N1 to ``u_lane2``
     - 134.5, 3
     - 215.6
     - 358.8
     - 88.7
     - 145.7
   * - N to ``u_lane0``
     - 177.7, 3
     - 278.0
     - 374.7
     - 114.2
     - 157.8

The model puts ``u_lane0``'s clock 43.6 ps later than built at the fast
corner and 96.7 ps later at the slow corner. Since data from ``lsu`` reaches
a lane by one hop, that excess goes straight into the lane's hold budget:
``ld_data_i`` asks 157.8 ps.

What the changes would do to case A's budgets
---------------------------------------------

A stage cost of its own for clock passes is now the setting
``clock_stage_delay``: one stage of a pass costs ``clock_hop_delay`` and
every other stage ``clock_stage_delay``. Beside the current clock settings,
``{max 57 min 17}`` is the smallest whole-ps value that covers each of the
taps above (``u_lane1``'s: 278.9 ps and 116.9 ps modelled against 277.5 and
115.5 built). We planned case A again from copies of its configuration
with the tool as it is now. The clock route stays the same.

.. list-table:: The lane's hold minimums on case A (ps)
   :header-rows: 1

   * - settings
     - largest ``issue_i``
     - largest ``ld_data_i``
     - sum over the 80 bits
   * - as released
     - 172.1
     - 157.8
     - 13,311
   * - ``hop_delay {max 30 min 13}``
     - 156.3
     - 157.8
     - 12,552
   * - ``clock_stage_delay {max 57 min 17}``
     - 134.1
     - 119.8
     - 10,271
   * - both
     - 118.3
     - 119.8
     - 9,512

Not done
--------

Neither change is a default, and no master was hardened with them. Both
move every budget, so they need a hardening and the judges first. The
kft-8 lane taps are 26 um long only, and ``lsu``'s staged passes number
eleven feeds and eight clock taps, so the fit rests on few long passes.
The slow-corner data costs were not refitted.
