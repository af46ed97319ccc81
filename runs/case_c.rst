Case C: the release-2 drop on the second arrangement, planned
=============================================================

Case C is planned only. ``make case-c`` at commit dfa6400 synthesized and
floorplanned the release-1 netlist and the release-2 drop on the drop-sized
floorplans of the second arrangement (``second-drop2.tcl``), planned the
release-1 netlist as the reference, planned the drop with ``-previous``
naming the reference's ``plan.json``, audited both, and compared the pins
of the two plans' DEFs with ``judge/pin_moves.tcl -layout plan``. It ran on
a loaded machine beside four hardenings::

    kahoolawe-ft: 835 nets, 0 unplanned, outputs in build/kft/second-drop2-ref
    kahoolawe-ft: 0 of 1030 inter-partition nets not joined by touching pins
    kahoolawe-ft: 0 of 82 stage buffers missing, moved or not fixed
    kahoolawe-ft: 1667 nets, 64 unplanned, outputs in build/kft/second-drop2
    kahoolawe-ft: runtime 20.8 s (read 6.7 s, plan 5.8 s, write 8.4 s)
    kahoolawe-ft: 0 of 1798 inter-partition nets not joined by touching pins
    kahoolawe-ft: 0 differences from the configuration's netlist over 1667 nets
    kahoolawe-ft: 0 of 82 stage buffers missing, moved or not fixed
    PIN MOVES PASS: 0 of 1154 pins of unchanged nets moved

The 64 unplanned nets are the open ends of the neighbour chains, which have
no sink by design (``has no sink``). The drop's plan, made again at 92a61d9
with the report's new section, gives the same outputs, and its report says::

    PREVIOUS PLAN
      nets kept on their earlier routes 835 of 835
      lane         pins kept 168, moved 0, added 128, removed 0
      lsu          pins kept 741, moved 0, added 512, removed 0
      seq          pins kept 245, moved 0, added 64, removed 0

.. list-table:: Per master, reference and drop
   :header-rows: 1

   * - master
     - pins
     - feed buffers
     - tap buffers
     - stage buffers
   * - lane (8 sites)
     - 168, 296
     - 0, 0
     - 48, 48
     - 0, 0
   * - ``lsu``
     - 741, 1,253
     - 16, 16
     - 16, 16
     - 34, 34
   * - ``seq``
     - 245, 309
     - 0, 0
     - 49, 49
     - 48, 48

No slot and no stage was added. On this arrangement every lane meets ``lsu``
or ``seq`` directly, so the wider buses need pins but no feedthroughs.

Not run: case C is not hardened in release 2, so its masters' deck counts,
WNS, feedthrough area and crossing timing are unknown.
