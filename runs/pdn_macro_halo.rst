Core grid cut at the macro halo
===============================

Case A's ``lsu`` missed its IR-drop share in every run so far: 14.0 mV
(2.22%) on VDD against 12.6 mV in ``make release2`` at f28a775, at a leaf
clock buffer just above an SRAM::

    lsu    VDD     14.007    12.600   2.22  clkbuf_leaf_30_clk_regs (105.7320, 27.8100), 32447 instances  OVER
    lsu    VSS     10.337    12.600   1.64  clkbuf_3_7__f_clk_regs (151.3080, 27.5400), 32447 instances

Its four SRAMs stand in one row from y = 4.752 to 26.352 um in a master
31.08 um tall, so above them lies a strip of cell rows about 3 um tall, and
the worst cells sit in its rows next to the SRAMs.

Cause
-----

We took the release's routed ``lsu``, removed its signal wires and its
grid, built the grid again with one setting changed and ran the master's
drop analysis (``flow/power/master_drop.tcl``) on it with the release's
SPEF. Built with the platform's own settings, the grid gave the release's
figure exactly, so the method holds:

.. list-table:: Worst VDD drop of case A's ``lsu`` on grids built again
   :header-rows: 1

   * - grid
     - VDD drop
     - worst cell
   * - platform's (M5 and M6 every 5.4 um, core grid cut 2 um around macros)
     - 14.007 mV (2.22%)
     - ``clkbuf_leaf_30_clk_regs`` at y 27.81
   * - M5 every 2.7 um
     - 12.540 mV
     - ``clkbuf_3_7__f_clk_regs`` at y 27.81
   * - M5 every 1.8 um
     - 12.519 mV
     - a filler at y 27.81
   * - M5 and M6 every 2.7 um
     - 12.490 mV
     - ``clkbuf_3_7__f_clk_regs`` at y 27.81
   * - M6 every 2.7 um
     - 13.897 mV
     - ``clkbuf_leaf_30_clk_regs``
   * - core grid cut 1 um around macros
     - 3.054 mV (0.48%)
     - ``clkbuf_3_4__f_clk_regs`` at y 7.83
   * - core grid cut 0.5 um around macros
     - 3.054 mV
     - the same

Denser straps hardly help, while the cut does. The platform's grid
strategy (``grid_strategy-M1-M2-M5-M6.tcl``) gives each macro grid a halo of
2 um, inside which the core grid has no via from the rails to M5, but the
floorplan's macro halo lets the placer put cells 1 um from an SRAM. Cells in
the rows between the two distances are fed along the thin M1 and M2 rails
from beyond the SRAM's ends, some 10 um away at the middle of an SRAM.

Fix
---

``flow/scripts/pdn.tcl`` (``PDN_TCL``) reads the platform's strategy and
runs it with the macro grids' halo set to the floorplan's macro halo. It
stops (FLW-0997) if the strategy no longer holds the two 2 um halos. The
change applies to every master and to the baseline runs alike.

Case A's ``lsu`` was hardened again with it from the release's plan
(variant ``kft-pdn``), and its baseline-1 from the release's baseline source:

.. list-table:: Case A's ``lsu`` with the stock cut (release at f28a775) and with the cut at the halo
   :header-rows: 1

   * - figure
     - release
     - cut at the halo
   * - worst drop, VDD / VSS
     - 14.007 / 10.337 mV (2.22%, over)
     - 3.056 / 3.449 mV (0.49%)
   * - signoff setup, slow
     - -33.6 ps on 2 staged ``done`` feeds
     - -3.5 ps on 2 staged ``done`` feeds
   * - signoff hold, fast
     - +4.2 ps
     - +3.8 ps
   * - signoff routing
     - 1 M2 spacing violation beside an SRAM
     - passes
   * - deck markers
     - 925
     - 963 (M4.S.5 400 against 386, M5.S.5 44 against 26, V1.S.4 14
       against 9)
   * - baseline-1, worst VDD drop
     - 18.5 mV (2.93%, over) with the flow before delay cells (``runs/second_kft3.rst``)
     - 2.903 mV (0.46%)

What was not run
----------------

Only case A's ``lsu`` and its baseline-1 were hardened with the new cut,
and baseline-1's deck and signoff were not run. The tool's 963 deck markers
are 5 above the highest of case A's three baseline runs with the platform's
cut (857 to 958, ``runs/hold_delay_cells_baselines.rst``), so the band with
the new cut is unknown until the baselines are hardened with it. The other
masters, baselines 2 and 3, the assembled chip's judges and the top grid
were not run with it, so the release's figures stand for them. The
release-2.0 run at f28a775 has the platform's cut.
