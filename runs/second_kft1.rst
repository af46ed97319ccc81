Second arrangement, hardened with the tool's outputs and the baseline (kft-1)
============================================================================

The second arrangement stands four lanes above ``lsu`` in FS and four below
it in N, with ``seq`` along the east end (``doc/test_chip.rst``, Second
arrangement). We planned it with the tool at commit c83ef43 and the fixes
after it (``build/kft/second-spread2``: 835 of 835 net bits planned, no
budget warning, the audit finds none of 1,030 top nets open) and hardened
the three masters (``make -C flow harden ARRANGEMENT=second
SOURCE=build/kft/second-spread2 VARIANT=kft-1``). The baseline is the same
feedthrough script as on the first arrangement, hardened three times with
perturbed netlists (``baseline-1`` to ``baseline-3``).

Getting through the flow
------------------------

Three stops had to be cleared first, each in the flow rather than the tool:

* ``seq``'s SRAM leaves 0.46 um of core beside its halo on either side, and
  the power grid stopped on the rows there (PDN-0179). The floorplan now
  gives that macro a rows halo of 1.460 by 2.000 um, so those rows are cut
  (commits 2cb2103 and e7c7fc2).
* The tool writes a slot whose bits are scattered (``done_i_ft0_in``: bits 0,
  1, 4, 5, 8, ...) as escaped scalar ports, which the database holds with
  escaped brackets. The dont-touch list and the pins DEF now try that name
  too (2cb2103).
* ``lsu``'s ``reset_i`` feeds its own register and the taps to all eight
  lanes. Timing-driven placement and then the resizer stopped trying to
  buffer ahead of the kept taps (RSZ-3006), and keeping the clock net as
  well stopped the tree builder (ODB-0372). Such data nets are now kept as
  written from global placement on (17737cc, 54f6d51).

``lsu`` does not close
----------------------

The tool's ``lsu`` stopped in clock tree synthesis. Its repair met every
limit but the clock taps, and ran out of hold buffers::

    clk_thru_S1   setup -199.2 ps, 17 endpoints (the clock taps' set_max_delay)
    [INFO RSZ-0032] Inserted 3274 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    row_write[32]$_DFF_P_/D   hold -96.5 ps, unchanged over the whole repair

The plan sends ``clk`` from ``seq`` into ``lsu`` and out of ``lsu`` to every
lane through taps 38 to 178 um long (pin to pin) across its 172.8 um width, each one buffer
stage. A stage that long cannot meet the tap's limit, and the tree that
``lsu`` then builds leaves its own registers skewed against the port
budgets, so ``row_write[32]``, which takes ``st_data_i[32]`` straight from
its port, could not be held without breaking setup. This is the open part
of design review N4: clock trees are ranked by the number of hops, not by
their estimated arrival, so the tool picks the long taps through ``lsu``
over a chain through the lanes. The baseline's ``lsu`` has no clock taps
and closed (2,600 to 2,700 hold buffers in its tree step). Without the
tool's ``lsu`` the second chip was not assembled or judged.

Masters that closed
-------------------

.. list-table:: The tool's lane and ``seq`` against the baseline runs that finished
   :header-rows: 1

   * - figure
     - kft-1
     - baseline-1
     - baseline-2
   * - markers of the flow's KLayout deck, lane
     - 458
     - 409
     - 383
   * - same, ``seq``
     - 743
     - 724
     - 625
   * - same, ``lsu``
     - not hardened
     - 1,640
     - not counted
   * - signoff's worst setup slack, each master against its own SDC (ps)
     - lane +8.1, ``seq`` +4.6
     - lane -10.6, ``lsu`` +8.1, ``seq`` +8.2
     - lane +0.1, ``lsu`` +18.4, ``seq`` -7.6
   * - standard cells (lane, ``lsu``, ``seq``)
     - 13,889, -, 11,441
     - 13,489, 18,480, 11,062
     - 13,484, 18,319, 11,126
   * - router DRC
     - 0
     - 0
     - 0

Router DRC is 0 in every master that finished. The tool's lane has 49 more
deck markers than the higher baseline run, more than the 26 between the two
runs, so on this arrangement the lane does not meet the DRC bar; its
``seq`` is 19 above, inside the 99 between the runs. Signoff fails the
tool's lane only on the port window of ``signoff/lane.toml``, which was
written for the first arrangement: here the tap exits carry 0.2436 ns of
external delay, below its 0.25 ns. The baseline's setup slacks come from its
own block SDCs, which give every port half the period, and are not
comparable with the tool's budgets port by port.

What failed or is open
----------------------

* The netlist drop of release 2 (wider lane data bus, neighbour path) is not
  built, so pin stability after that drop is not measured.
* ``baseline-3`` was still being hardened when this record was written, and
  ``baseline-2``'s ``lsu`` deck had not finished, so the rerun band has two
  runs. The first arrangement's band (three runs) is in ``baseline.rst``.
* Killing runs to free memory, and a flow script edited during the runs,
  made several masters place and route again from their floorplan; each was
  then finished from its last complete stage (README, known issue 25).
