Second arrangement with lsu's clock tree repaired (kft-3)
=========================================================

kft-3 is case A again: the plan of kft-2 (commit 34ee83a, unchanged by the
tool since, apart from ``top.v`` below), its lane and ``seq`` as kft-2
hardened them at 0b6c4bc, and ``lsu`` hardened again at 8ece2ae with one
change in the flow of the second arrangement's ``lsu``. Its three baseline
``lsu`` runs were hardened again with the same change.

Cause
-----

In kft-2, ``lsu`` stopped in hold repair at its buffer limit with 91.4 ps
missing, and its registers got ``clk`` 338 to 523 ps after the port, the
west end latest. Its four SRAMs stand in a row along the 34 um strip (x = 13
to 30, 56 to 73, 100 to 116 and 143 to 160 um, y = 4.8 to 26.4 um). The
tree builder puts a buffer at every branch point of its H-tree, and where a
branch point falls on an SRAM, its obstruction handling moves the buffer.
Read off kft-2's placement, CTS run again with a cluster size of 10::

    buffer                   at (um)       its loads' centroid
    clkbuf_1_0_0_clk_regs    128.1, 15.7   120.9, 14.8
    clkbuf_1_1_0_clk_regs    128.1, 15.4   128.7, 15.5
    clkbuf_5_11__f_clk_regs  117.5, 15.9    38.4, 26.9     (90.0 um away)
    clkbuf_5_9__f_clk_regs   107.4, 30.0    45.6, 17.9     (73.9 um)

Both first-level branches ended at x = 128 um, and every trunk buffer of the
west half stood east of x = 100 um, 50 to 90 um from the leaf buffers it
drives. The wire from ``clkbuf_5_11__f`` to its leaf alone took 106 ps at
the fast corner. In the baseline runs the first-level branches stood at
x = 50 and 120 um. The automatic cluster size (30 in kft-2, 10 to 30 in the
baselines) was not the cause: sizes of 10 and 20 still missed hold by 54.9
and 57.4 ps.

Fix
---

The second arrangement builds ``lsu``'s tree with ``-no_obstruction_aware``
(``flow/second.mk``), so its buffers go to their branch points and the
detailed placer moves those that land on an SRAM to the nearest row. On the
same placement the first-level branches stand at x = 53.7 and 129.0 um, and
hold repair ends with room to spare::

    kft-2   RSZ-0060 Max buffer count reached at 3,276 hold buffers, WNS -91.4 ps
    kft-3   3,056 hold buffers, hold WNS +5.8 ps after repair (margin 10 ps)

The baseline runs, hardened again, need 2,364, 2,386 and 2,389 hold
buffers, where they needed 2,606 to 2,691 before.

The assembled chip
------------------

``top.v`` of the plan connected the four slots with gaps in their bits
(``lsu``'s ``done`` feeds, ``done_i_ft0_in[0, 1, 4, 5, 8, 9, 12, 13]``) as
vectors, while the master's netlist declares them bit by bit, so Yosys
refused the top and the connectivity judge could not run. The tool now
connects such a slot bit by bit (506a033); the masters' files are unchanged,
so no master was hardened again. The plan ties no slot input at the die, so
the top has no tie strip, only its chip ports, which the tie-strip step now
allows (a4f9ef9).

Every judge of the assembled chip passes, run at 506a033, with the crossing
timing judge at b55b03a, which finds an escaped port in a master's SPEF::

    joined by abutted pins      1,030 of 1,030 inter-partition nets, 0 misaligned, 0 shorts
    boundary DRC                0 markers across boundaries
    top DRC                     0 markers of the top's own (chip ports and grid)
    setup at the slow corner    0 of 1,173 fail, worst slack 157.3 ps
    hold at the slow corner     0 of 1,170 fail, worst slack 59.1 ps
    hold at the fast corner     0 of 1,170 fail, worst slack 22.3 ps
    equivalence (dsec)          equivalent
    feedthrough area            lane 0.20 %, lsu 0.19 %, seq 0.51 % (stage buffers counted)
    IR drop, masters            lane 0.85 %, lsu 2.31 % (over 2 %), seq 0.36 %
    IR drop, top grid           passes (3 %), 0 strip landings

``lsu`` misses the specification's IR-drop share: VDD drops 14.6 mV (2.31%)
against 2%. Baseline-1's ``lsu`` on the same floorplan, measured the same
way, drops 18.5 mV (2.93%) on VDD and 12.8 mV (2.03%) on VSS, so the cause
is the flow's grid on the thin strip between the SRAMs rather than the
plan.

Each master against its baselines
---------------------------------

.. list-table:: kft-3 against the three baseline runs
   :header-rows: 1

   * - figure
     - kft-3
     - baseline-1 / 2 / 3
   * - deck markers, lane (kft-2's hardening)
     - 458
     - 409 / 383 / 456
   * - deck markers, ``lsu``
     - 1,344
     - 1,299 / 1,215 / 1,342 (1,640 / 1,388 / 1,279 with the old tree)
   * - deck markers, ``seq`` (kft-2's hardening)
     - 780
     - 724 / 625 / 656
   * - router violations
     - lane 0, ``lsu`` 1, ``seq`` 0
     - 0 everywhere
   * - worst register-to-register setup slack, slow (ps)
     - lane +6.8, ``lsu`` +520.1, ``seq`` -12.4 (54 endpoints)
     - lane -10.6 / +0.1 / -10.1, ``lsu`` +631.9 / +637.8 / +639.1, ``seq`` +8.2 / -7.6 / +11.0

The lane and ``lsu`` are 2 markers above the highest of their runs, well
inside the spread of the runs (73 and 127). ``lsu``'s markers by rule and by
distance from the pins match the runs' (M4.S.5 458 within 5 um of a pin and
298 elsewhere, against 392 to 438 and 296 to 356). ``seq`` is 56 above its
band, with 140 M4.S.5 markers within 5 um of its pins, where the hold
buffers that its budgets ask for crowd (README known issue 18). ``seq``'s
internal setup miss is kft-2's.

Signoff
-------

Signoff's port windows for ``lsu`` now allow its reset tap exits, which keep
what their hops leave of the reset budget (down to 0.218 ns). Its timing
check then fails only ``lsu``'s staged ``done`` feeds to ``seq``: output
setup -37.4 ps on 5 of 366 port-to-port endpoints (``done_i_ft0_SE_in[2]``
to ``done_i_ft0_SE_out[2]``), where the data hop costs of staged passes were
never measured (README known issue 5). Its routing check fails one M5
spacing marker between the pin of ``ld_data_o[54]`` and the outline keepout
at (12.924, 0.084) um, which the router left after 64 iterations. The lane
and ``seq`` are kft-2's and keep their misses (``runs/second_kft2.rst``).
