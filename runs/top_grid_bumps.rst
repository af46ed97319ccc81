Top grid with six bump columns
==============================

Case B's top grid missed its IR-drop share in the release-2.0 run at
2942fbb: 20.4 mV (3.23%) at ``u_seq`` VSS against 3%, at the top right of
``seq`` (156.5, 162.0 um). The grid had five columns and three rows of bumps,
VDD and VSS alternating, so the middle column put a VDD bump over ``seq``
and the nearest VSS bumps stood about 53 um to either side.

Two changes were tried on the release's hardened masters and tops, each
with ``top_grid.tcl`` and ``top_drop.tcl`` run by hand on a copy of the
grid's inputs:

* Stacks moved up to four M7 tracks along their strap where a master's M7
  wire blocked the usual track. This placed 568 more stacks on case B but
  left ``u_seq`` VSS at 20.3 mV, so the stacks are not what limits it. Not
  kept.
* Six bump columns instead of five. ``u_seq`` VSS fell to 4.6 mV and every
  partition passed. Kept (efce16c).

The grid's metal is the same with either bump count: the straps, the 5,762
to 6,431 stacks and the strip landings are placed as before, and a bump is
only a pin on the M9 straps of its net under its footprint. The figures
below come from ``make -C flow top-grid`` and ``ir-drop`` at efce16c, run on
the release's hardened masters and tie-strip tops (a clone whose ``build/``
links to the release's hardening and top folders).

.. list-table:: Worst top-grid drop, and top plus master at the worst instance (share 3% and 5% of 0.630 V)
   :header-rows: 1

   * - case
     - 5 by 3 bumps (release 2.0)
     - 6 by 3 bumps (efce16c)
   * - first arrangement
     - 15.8 mV (2.51%) ``u_seq`` VSS; 19.1 mV (3.04%)
     - 11.2 mV (1.77%) ``u_lane3`` VDD; 18.4 mV (2.92%)
   * - case A
     - 10.0 mV (1.59%) ``u_lane1`` VSS; 23.4 mV (3.71%) ``u_lsu`` VDD
     - 16.5 mV (2.62%) ``u_seq`` VDD; 21.4 mV (3.39%) ``u_lsu`` VDD
   * - case B
     - 20.4 mV (3.23%) ``u_seq`` VSS, missed; 26.9 mV (4.27%)
     - 11.0 mV (1.75%) ``u_lane0`` VSS; 16.0 mV (2.55%)

Case A's worst top drop rose, to 16.5 mV at ``u_seq`` VDD, where its bumps
are 32.3 um apart across the die and 68 um along it; it keeps 2.4 mV to its
share. The masters' own checks are
unchanged: they pass on the first arrangement and case B, and case A's
``lsu`` still misses its 2% on VDD (README known issue 13).

Not run on the new grid: the boundary DRC judge, the top DRC judge and
signoff's top checks, which read the grid's metal but not its bumps.
