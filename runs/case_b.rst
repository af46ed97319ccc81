Case B: the release-2 drop on the first arrangement
===================================================

Case B plans the release-2 drop (the lane's load and store data buses at 64
bits and the neighbour chains) on the first arrangement, against a
reference: the release-1 netlist planned and hardened on the same
drop-sized floorplans (``first-drop2.tcl``). ``make plan-b`` ran at commit
dfa6400, and the two hardenings, ``make route-b-ref`` and ``make route-b``,
ran side by side from a clean clone of that commit. The chip was then put
together with ``make top-b``, and its judges ran with ``make judge-b``.
After the top grid's fix at bb5aae5 (below), ``power-b`` and the judges that
read the grid were run again from commit 506a033.

The plan
--------

::

    kahoolawe-ft: 835 nets, 0 unplanned, outputs in build/kft/first-drop2-ref
    kahoolawe-ft: 1667 nets, 64 unplanned, outputs in build/kft/first-drop2
    kahoolawe-ft: 0 of 4590 inter-partition nets not joined by touching pins
    kahoolawe-ft: 0 of 7 stage buffers missing, moved or not fixed

    PREVIOUS PLAN  (the same plan made again at 92a61d9, outputs identical)
      nets kept on their earlier routes 835 of 835
      lane         pins kept 625, moved 0, added 544, removed 0
      lsu          pins kept 693, moved 0, added 512, removed 0
      seq          pins kept 248, moved 0, added 64, removed 0

The 64 unplanned nets are the open ends of the neighbour chains. The wider
buses double the lane's data feedthroughs, from 210 to 402 feed buffers,
and its ties from 34 to 66. No stage was added.

Pins of unchanged nets
----------------------

``make pins-b`` compares the final DEFs of the two hardenings net by net::

    unchanged nets 835, of them renamed 0
    pins of unchanged nets checked 1532
    pins added lane 544, lsu 512, seq 64
    PIN MOVES PASS: 0 of 1532 pins of unchanged nets moved

The assembled chip
------------------

.. list-table:: Judges of the assembled chip
   :header-rows: 1

   * - bar
     - figure
   * - nets joined by abutted pins
     - 4,998 of 4,998 inter-partition and tie nets, 408 of them tie nets, 0 misaligned, 0 shorts
   * - DRC across boundaries
     - 0 markers across boundaries; the windows cut 46 M8.S.8 out of the grid, which the whole top does not have
   * - the top's own layout
     - 0 markers on the top's own shapes; 2,040 inside the 408 TIELO cells, the cell's own
   * - crossing setup, slow and fast
     - 0 of 1,942 endpoints fail, worst +67.2 ps slow and +333.5 ps fast
   * - crossing hold, slow and fast
     - 0 of 1,939 endpoints fail, worst +48.3 ps slow and +25.0 ps fast
   * - logic against the RTL's synthesis
     - equivalent (ABC dsec, 340 s)
   * - feedthrough cells' area
     - lane 1.71% (526 cells), ``seq`` 0.26%, ``lsu`` 0%, against 3%
   * - IR drop of each master
     - lane 0.80%, ``lsu`` 1.19%, ``seq`` 1.48%, against 2%
   * - IR drop of the top grid
     - ``u_seq`` VSS 20.4 mV (3.23%) against 3%, missed; with its master 26.9 mV (4.27%) against 5%

The top grid first stopped the drop analysis (PSM-0069): every tie strip's
VDD rails at the W edge and VSS rails at the E edge were open. On the
drop-sized die, 264.384 um wide, the centred M9 pairs put a VDD strap over the
W strip and a VSS strap over the E one, and a strip landing under an M9
strap of its net cannot open the hole in M8 that its V7s need, so all 60
landings of each were left out. The outermost pair is now dropped where it
would cover a strip (bb5aae5), and all 120 landings are placed; the first
and second arrangements keep their 25 and 18 pairs. With 24 pairs the top
grid misses its share at ``u_seq`` VSS, at the top right of ``seq``. Of
the grid's stacks, 1,500 are left out beside the masters' M7 wires (297 on
the first arrangement at release 1), since the drop's masters route more on
M7, and 1,400 under M9 vias.

Each master against its baselines
---------------------------------

The baseline's script gives every net a dedicated feedthrough at every
partition its shortest path crosses, and on the drop that stopped the stock
flow twice:

* The lane gets 4,064 ports, more than the pin placer finds places for on
  M4 and M5 (3,896, PPL-0024). Its pins were allowed onto M6 and M7 as well
  (e2d9b2c), which only the baseline uses, and the three lanes were
  hardened again.
* ``lsu`` stops in the clock tree step of all three runs: hold repair adds
  3,384 to 3,471 buffers, and the detailed placer cannot legalize 268 to 321
  cells around the store data inputs (DPL-0036). The baseline SDCs time
  every input from the ideal clock at the port, so each input needs the
  whole clock latency as hold delay, and the drop doubles the store data
  bits. The tool's ``lsu``, whose budgets count from the mean clock arrival,
  needed 3,356 and legalized. No ``lsu`` band exists for case B.

.. list-table:: Case B against the drop's three baseline runs
   :header-rows: 1

   * - figure
     - the tool's
     - baseline-1 / 2 / 3
   * - deck markers, lane
     - 1,213
     - 2,103 / 2,056 / 1,940
   * - deck markers, ``lsu``
     - 1,309
     - none (the runs stop in the clock tree step)
   * - deck markers, ``seq``
     - 863
     - 645 / 678 / 684
   * - router violations
     - 0 on every master
     - lane 2 / 0 / 0, ``seq`` 0
   * - worst register-to-register setup slack, slow (ps)
     - lane +0.7, ``lsu`` +471.6, ``seq`` +31.6
     - lane +16.3 / +7.9 / +17.1, ``seq`` +25.1 / +28.5 / +15.6

The baseline's lane has 1,110 to 1,270 M4.S.5 and 376 to 424 M5.S.5
markers within 5 um of its pins, where its 4,064 ports crowd onto M4 to
M7; the tool's lane has 494 and 34 there. ``seq`` is 179 markers above
its band, most of them M4.S.5 (552 against 328 to 374): it carries 960
hold buffers against 504 to 574 in the baseline runs, from the hold its
budgets ask of its inputs, whose short M4 pads crowd into M4.S.5 pairs as
on the second arrangement (README known issue 18).

Each master alone under signoff
-------------------------------

Signoff's routing check passes all three. Its timing check passes ``seq``
and fails the lane and ``lsu``, in the same way as on the first arrangement
(README known issue 3)::

    lane  setup -6.1 ps on 6 of 1,574 endpoints (ld_data_i to ld_data_q)
          hold -31.8 ps on 49 endpoints at the fast corner (issue_i to issue_q)
    lsu   setup -24.3 ps on 9 of 3,790 endpoints (st_data_i to st_data_q)

Not run
-------

The replay of the drop's plan on a reshaped column was not run. Signoff's
routing check of the top with its grid was not run on this case (see README
known issue 2 for what it gives on the first arrangement).
