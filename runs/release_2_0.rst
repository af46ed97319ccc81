Release 2.0 run
===============

The release-2 figures come from ``make release2`` at commit 2942fbb, started
in a fresh clone with an empty ``build/``. It ran over three sittings and
rebuilt the first arrangement, case A (the second arrangement), case B (the
release-2 drop on the first arrangement, with its reference hardening) and
case C (the drop on the second arrangement, planned only), with three
baseline hardenings of case A and of case B. Every stamped step ran by the
target itself, except the steps below, which were run by hand in the same
clone with the commit's own commands:

* The six baseline branches. At 2942fbb they are listed in ``.PHONY``, and
  make skips the pattern rules of a phony target and counts it done, so the
  target never started them. They were started with the same commands from
  a rule file given to make beside the commit's Makefile. Fixed in 2d856a7.
* The steps of each baseline run after its hardening. The run passes the
  hardened masters to signoff one per line, which breaks the signoff step's
  shell loop ("Syntax error: end of file unexpected"). Signoff's routing
  check, the deck, the figures and the assembly were run with the masters
  space-separated (``baseline_rest`` in the run's folder). Fixed in 70790a3.
* Case B's masters' IR drop. ``power-b`` stopped after the top grid missed
  its share, so ``make -C flow ir-drop ARRANGEMENT=first-drop2`` was run on
  its own. Fixed in 4ca3d08.
* Signoff's top checks on case B stopped on the top module's name (the
  design file names ``chip``). They were run from 4ca3d08's files on the
  release's database: placement passes, routing reads open as on the other
  tops (README known issue 2).

The tool at HEAD plans the first arrangement, case A, case B and its
reference byte for byte as at 2942fbb, and every hardening of this run gave
the same figures as the earlier run of the same plan and flow: the first
arrangement as kft-8 (``runs/first_kft8.rst``), case A as kft-3
(``runs/second_kft3.rst``), case B as in ``runs/case_b.rst``, and the
baseline runs as before. Their placement pictures are byte for byte those
of the earlier records.

Results
-------

::

    plan, first arrangement      835 of 835 nets in 8.9 s, audit clean
    plan, case A                 835 of 835 nets in 5.3 s, audit clean
    plan, case B (-previous)     1,667 nets, 64 neighbour-chain ends left open, 10.3 s
    plan, case C (-previous)     1,667 nets, 64 left open, 9.2 s; 0 of 1,154 pins moved

.. list-table:: The judges of each case
   :header-rows: 1

   * - judge
     - first arrangement
     - case A
     - case B
   * - joined by abutted pins
     - 2,478 of 2,478, 216 tie nets
     - 1,030 of 1,030, no tie net
     - 4,590 of 4,590, 408 tie nets
   * - boundary DRC, top DRC
     - 0, 0
     - 0, 0
     - 0, 0
   * - crossing setup, slow (worst)
     - 0 of 1,173 fail (+171.7 ps)
     - 0 of 1,173 (+157.3 ps)
     - 0 of 1,942 (+67.2 ps)
   * - crossing hold, fast (worst)
     - 0 of 1,170 fail (+30.4 ps)
     - 0 of 1,170 (+22.3 ps)
     - 0 of 1,939 (+25.0 ps)
   * - equivalence
     - equivalent
     - equivalent
     - equivalent
   * - feedthrough area (lane, lsu, seq)
     - 1.14, 0, 0.28 %
     - 0.20, 0.19, 0.51 %
     - 1.71, 0, 0.26 %
   * - masters' IR drop (share 2%)
     - 1.14, 1.08, 0.55 %
     - 0.85, 2.31 (missed), 0.36 %
     - 0.80, 1.19, 1.48 %
   * - top grid (share 3%)
     - 2.51 %
     - 1.59 %
     - 3.23 % at ``u_seq`` VSS (missed)
   * - pins of unchanged nets moved
     -
     -
     - 0 of 1,532

.. list-table:: Each master against its baseline runs
   :header-rows: 1

   * - figure
     - first arrangement (baselines of release 1.0)
     - case A (baseline-1 / 2 / 3)
     - case B (baseline-1 / 2 / 3)
   * - deck markers, lane
     - 614 (607 / 673 / 702)
     - 458 (409 / 383 / 456)
     - 1,213 (2,103 / 2,056 / 1,940)
   * - deck markers, ``lsu``
     - 927 (845 / 789 / 813), missed
     - 1,344 (1,299 / 1,215 / 1,342)
     - 1,309 (no baseline hardens)
   * - deck markers, ``seq``
     - 661 (726 / 781 / 725)
     - 780 (724 / 625 / 656), missed
     - 863 (645 / 678 / 684), missed
   * - router DRC
     - 0, 0, 0
     - 0, 1, 0 (baselines 0)
     - 0, 0, 0 (baseline-1's lane 2)
   * - slow register-to-register WNS (lane, lsu, seq)
     - -3.8 (1), 0, -8.7 (15)
     - 0, 0, -12.4 (54); baselines lane -10.6 / +0.1 / -10.1, seq +8.2 / -7.6 / +11.0
     - 0, 0, 0

Case A's baseline-2 gave the same figures as its earlier run on the same flow.

Misses and their causes
-----------------------

* ``seq``'s deck count on case A and case B, and ``lsu``'s on the first
  arrangement, are above their bands. Traced from each input in the final
  netlists, case A's ``seq`` has 633 of its 817 hold buffers behind its
  host inputs, against 203 to 213 in the baselines: the chip SDC gives the
  host inputs a zero minimum delay at the die, so the plan keeps them on the
  clock itself and the master must hold them for its whole insertion delay,
  while the baseline SDCs count every input from the mean clock arrival.
  ``lsu``'s extra cells stand behind ``mem_rdata_i`` (the same rule) and
  ``memop_i`` (README known issue 18).
* Case A's ``lsu`` misses its IR share, as its baseline-1 does on the same
  floorplan (known issue 13). Case B's top grid misses its share; six bump
  columns fix it at HEAD (``runs/top_grid_bumps.rst``).
* Every master alone misses signoff by a little, with the causes in README
  known issue 3.

How it ran
----------

The first sitting planned every case and hardened the first arrangement,
case A, case B and its reference, with their decks, tops and judges. A later
sitting finished case A's deck, top and judges, ran case B's pin count and
the baselines, and ``build/release2/sittings`` lists each start of the
target. ``build/release2/done`` holds a stamp for each step that the target
or its hand-run twin finished.
