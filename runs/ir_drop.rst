IR drop of kft-6 and the first top grid
=======================================

The test chip specification shares the chip's 5% of IR drop between each
partition's grid (2%) and the top grid (3%), but nothing checked either
share, and the top had no grid beyond the tie strips' supply stubs (design
review S6). We measured each master of kft-6 on its own straps, built a top
grid on M8 and M9 over the first arrangement, and measured it with the
masters' power as its load. The method, the grid and its sizes are in the
test chip specification (Power). The runs were::

    make -C flow ir-drop VARIANT=kft-6
    make -C flow top-grid VARIANT=kft-6
    make -C flow ir-drop-faults VARIANT=kft-6

Every master is within its share. ``lsu`` comes closest, at 1.90%, with its
worst cells just above the upper pair of its four SRAMs. The SRAMs' internal
power from the kit's Liberty is 49 to 61% of each master's power (10.3 of
16.9 mW in ``lsu``), so the figures lean on that model::

    master net    drop_mv  share_mv    pct  worst
    lane   VDD      3.815    12.600   0.61  kft_ld_ctl_i_ft0_0 (25.1370, 45.0900), 29485 instances
    lsu    VDD     11.958    12.600   1.90  clkbuf_leaf_91_clk_regs (41.5260, 48.3300), 34975 instances
    seq    VDD      4.004    12.600   0.64  hold1095 (38.1510, 48.3300), 22949 instances
    IR-DROP PASS: every master within 2.0% of 0.630 V

The first run showed that the lane's 260 feedthrough buffers and 34 ties, and
``seq``'s 53 buffers, have no VDD or VSS connection in ``6_final.odb``.
The flow marks them dont_touch, and ``global_connect`` passes over such cells
(ODB-0383). Their rails abut the rows', so the drop script joins them in its
own session and reports the count (588 pins in the lane, 106 in ``seq``).
The databases themselves are unchanged and still lack the connections.

The top grid has 94 M8 straps, 25 pairs of M9 straps, 1,360 M8-to-M9 via
arrays and 7,711 stacks down to the partitions' M6 straps. 373 stack places
were left out because a master's M7 wire came within 0.1 um. The chip draws
95.8 mW. The worst top drop on VDD is 10.9 mV at ``u_lane4``'s upper
straps. On VSS it is 15.1 mV at the upper left corner of ``seq``. No VSS
bump lies over ``seq``, and its M8 joins the rest of the grid only through
M9. Adding each master's own worst drop gives at most 19.1 mV
(3.03%), on ``lsu``'s VSS::

    u_seq    seq    VSS     15.067    18.900    18.797    31.500  (106.3200, 144.6930)
    u_lsu    lsu    VSS      8.274    18.900    19.064    31.500  (120.1440, 1.0530)
    TOP-GRID PASS: every partition's stacks within 3.0% and with its master's own drop within 5.0% of 0.630 V

.. list-table:: Worst static drop at the slow corner (0.63 V) against its share
   :header-rows: 1

   * - level
     - VDD (mV)
     - VSS (mV)
     - share (mV)
     - worst of VDD and VSS (%)
   * - lane
     - 3.8
     - 3.5
     - 12.6
     - 0.61
   * - ``lsu``
     - 12.0
     - 10.8
     - 12.6
     - 1.90
   * - ``seq``
     - 4.0
     - 3.7
     - 12.6
     - 0.64
   * - top, worst partition instance
     - 10.9 (``u_lane4``)
     - 15.1 (``u_seq``)
     - 18.9
     - 2.39
   * - top and master, worst instance
     - 18.3 (``u_lsu``)
     - 19.1 (``u_lsu``)
     - 31.5
     - 3.03

The checks were then run on bad inputs. A lane left with only its lowest and
highest M6 strap of each net dropped 61.1 mV, which failed its own share and
the chip's share of every lane instance. The top grid left with one bump a
net dropped 313 mV and failed the top's share::

    straps, masters check: caught, IR-DROP FAIL: lane VDD over its share; lane VSS over its share
    straps, top check: caught, TOP-GRID FAIL: u_lane0 VDD chip drop over its share; ...
    bumps, top check: caught, TOP-GRID FAIL: u_lane0 VDD top drop over its share; ...

The first version of the strap fault left the strap pins in place. The
analysis then stopped with PSM-0069 (unconnected shapes), and the target
failed, as a check that cannot compute must.

What was not run
----------------

* The chip's share is judged as the sum of two analyses, not by one analysis
  of the assembled chip with every cell.
* Only static drop at the slow corner, with OpenSTA's default activity
  rather than a simulated workload. No dynamic drop, and no current density,
  since the kit gives no current limits.
* The router's checker has not seen the top grid. The KLayout deck has since
  been run on it (see below).
* The grid is built on the floorplan's top DEF, apart from the tie strips'
  ``top.def``. The strips' M5 straps and M6 stubs are not joined to it, and
  their tie cells, which draw only leakage, are not in the load.
* The bump array is our assumption. A cell sees the VDD drop and the VSS rise
  together, but each net is judged on its own.
* The baseline hardenings and the second arrangement were not measured.

The top grid under the flow's deck
----------------------------------

On the tie-strip top the grid passed its drop check but not the flow's
KLayout deck, and the boundary DRC judge failed on it. Each 3 x 3 cut array
under a 0.288 um pad broke V6.M7.AUX.2 and V7.M8.AUX.2 once a cut, the M8
straps of a pair stood 0.096 um apart against the deck's 1.0 um (M8.S.8,
M8.S.6), and each stack's M6 pad lay over a V5 of the partition's own strap,
so the judge counted the partition's own V5.M6.AUX.2 markers there as
crossing a boundary (498).

The grid was redrawn to the deck's rules (test chip specification, Top
grid). A stack is now two M7 fingers one cut wide with a column of V6 and of
V7 each. The V6s stand on the partition strap with no top M6. The V7s flank
a hole in the M8 strap, which gives each of them an M8 edge flush with its
side, the only way the deck passes a V7 under a horizontal M8. Each M8 strap
starts 0.5 um from the middle of its pair, so a pair stands 1.0 um apart, and
the fingers run on M7 from the M6 strap to it. The first redraw still left
138 V7.M8.AUX.2, 70 M8.L.1 and 10 M8.S.8 (the deck's hierarchical counts).
The stacks of ``u_lane4`` had cut their holes into the ``lsu`` strap across
the boundary, because the strap search accepted any strap of the net within
1.2 um, and the M8 to M9 arrays on straps of an odd height stood 1 nm over
the strap's edge. Both were fixed::

    make -C flow top-grid VARIANT=kft-6 TOP_NAME=kft-6-ports

    m8_straps       93, 1 left out as too short
    stacks          6286 placed, left out 297 for M7 shapes, 1225 for M9 vias, 32 without M8
    strip landings  54 VDD, 54 VSS, 0 left out
    TOP-GRID PASS: every partition's stacks within 3.0% and with its master's own drop within 5.0% of 0.630 V

The strap left out is the lowest VSS strap of ``seq``, 0.9 um above
``lsu``. A stack whose hole would lie under an M9 strap of its net is left
out, since the M9's via array covers the M8 there, and this costs 1,225
places. Nothing was tuned for the drop, which rose a little:

.. list-table:: Top-grid drop at the slow corner (0.63 V), kft-6-ports
   :header-rows: 1

   * - figure
     - 3 x 3 arrays under pads
     - fingers and holes
   * - stacks placed
     - 7,711
     - 6,286
   * - top, worst VDD
     - 10.876 mV (``u_lane4``)
     - 10.169 mV (``u_lane4``)
   * - top, worst VSS
     - 15.070 mV (``u_seq``)
     - 15.860 mV (``u_seq``)
   * - top and master, worst
     - 19.060 mV, 3.03% (``u_lsu`` VSS)
     - 19.590 mV, 3.11% (``u_seq`` VSS)

The deck was run twice on the result. The first run saw the grid alone, a
flat GDS of ``top_grid.def`` streamed as the assembly judge streams the top,
with the partitions' M6 straps added, through the judge's copy of the deck.
The second run was the boundary DRC judge on the merged chip with
``top_grid.def`` as ``TOP_DEF`` (1,551 s). The connectivity judge passed on
it as well (2,694 nets, 216 tie nets joined, no short).

.. list-table:: Markers by rule before and after the redraw
   :header-rows: 1

   * - rule
     - grid alone, before
     - grid alone, after
     - judge, before
     - judge, after
   * - V6.M7.AUX.2
     - 70,371
     - 0
     - 10,395 (top's own)
     - 0
   * - V7.M8.AUX.2
     - 70,371
     - 0
     - 10,539 (top's own)
     - 0
   * - M8.S.8
     - 48
     - 0
     - 48 (top's own)
     - 25 (top's own)
   * - M8.S.6
     - 6
     - 0
     - 6 (top's own)
     - 0
   * - V5.M6.AUX.2 across boundaries
     - not judged
     - not judged
     - 498
     - 0
   * - the strips' cells (LIG.LISD.S.7, V0.S.1)
     - 1,080
     - 1,080
     - 1,080 (top's own)
     - 1,080 (top's own)
   * - verdict
     -
     -
     - BOUNDARY DRC FAIL
     - BOUNDARY DRC PASS

The partitions' own V5.M6.AUX.2 are back at 1,374, as on the top without the
grid. The 25 M8.S.8 that the judge still gives the top are its own
windowing. They lie at the holes of ``seq``'s lowest VDD stacks, at y =
96.985 to 97.177 um, where the window 2 um above ``lsu`` ends at 97.04 um.
The judge takes the M8 pieces that reach into the window and leaves out the
piece that closes each hole from above, so the hole reads as a notch 1.4 um
deep. The full top has that piece and no marker there.

Still open for the grid:

* The router's checker and signoff's rule check have not seen the grid.
* The judge's windows cut the M8 straps at the holes near the ``lsu`` and
  ``seq`` boundary, as above. The markers are the top's own and are not
  judged. The whole top has none of them (below).

The whole top under the deck (kft-8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check of the grid alone, run by hand above, is now the judge
``judge-top-drc`` (Judges of the assembled chip, Top DRC), and ``judge-all``
runs it. It checks the whole top DEF with the partitions' supply M6 straps
under it. On the grid of kft-8 it took 136 s and 0.6 GB::

    make -f judge/judge.mk judge-top-drc JUDGE_OUT=... \
        TOP_DEF=build/power/first/kft-8/top/top_grid.def HARDENED=build/flow/first/harden/kft-8

    markers on the top's own shapes, by rule:
      none
    markers of the standard cells' own layout (not judged here):
      LIG.LISD.S.7 in TIELOx1_ASAP7_75t_R 864
      V0.S.1 in TIELOx1_ASAP7_75t_R 216
    markers among the partition straps alone (the masters' own, not judged here):
      none
    TOP DRC PASS

The boundary judge on the same top gives the top 1,105 markers of its own,
the same 1,080 in the tie cells and 25 M8.S.8 at the holes of ``seq``'s lowest
VDD stacks (y = 96.985 um). In the full top the M8 there is closed above each
hole at y = 97.177 um, and the deck finds no M8.S.8 anywhere. We also moved
one V7 stack of the grid 0.1 um along its finger in a copy of
``top_grid.def``, the fault that ``judge-plants`` now plants, and the judge
failed on it::

    V7.M8.AUX.2  at (1.552, 142.621)
    TOP DRC FAIL
