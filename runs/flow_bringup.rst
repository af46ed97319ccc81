Hardening flow bring-up
=======================

We shook out the master flow on a throwaway lane of 4,500 cells with the two
register-file SRAMs, before the test chip RTL was complete. Four runs decided
settings of the flow.

Routing keepout before global routing
-------------------------------------

The first version put the keepout band (100 nm) along the outline before global
placement. Global routing then stopped with overflow in the edge cells next to
the pins, because the router counts the thin band as blocking the whole
gcell row::

    M2   39429   7283   18.47%   1 / 0 / 11
    M4   37667   1102    2.93%   1 / 0 / 12
    [ERROR GRT-0116] Global routing finished with congestion.
    srcs: net:ld_data_i[25] net:ld_data_i[9]   bbox = (0.0000, 23.9400)

The keepout now goes in just before detailed routing (``PRE_DETAIL_ROUTE_TCL``),
where the detailed router works inside the gcells and keeps to it.

Keepout depth and the end-of-line rule
--------------------------------------

With a band 24 nm deep and gaps of one spacing around each pin, the detailed
router ended with 238 ``Lef58EolKeepOut`` markers, every one between a pin and
the band. A band narrower than the layer's end-of-line width has a line end at
every gap, and that rule's keepout reaches the pin::

    violation type: Lef58EolKeepOut
      srcs: obstruction: ... net:st_ctl_o[0]
      bbox = (0.0000, 17.7340) - (0.0000, 17.7600) on Layer M4

At 50 nm the band counts as wide metal, whose 72 nm spacing sets the gaps. The
first routing iteration then showed no marker between a pin and the band on
M4 to M7, and four between M2 wires and the band, which later iterations can
route away. Where pins stand every two or three tracks, as the stock pin placer
puts them, neighbouring gaps merge and the pin layer stays open along that
stretch of the band, while the other layers stay closed. Each gap leaves one free track beside its pin inside the band.

.. list-table::
   :header-rows: 1

   * - band (nm)
     - gap beside the pin (nm)
     - markers against the band
   * - 24
     - 24
     - 238 end-of-line keepout, after detailed routing
   * - 24
     - 25
     - 368 end-of-line keepout, after the first iteration
   * - 50
     - 74
     - 4 M2 spacing, after the first iteration

Perturbation of a rerun
-----------------------

Two placements of the same lane with the cell statements in different random
orders put all 4,527 instances at the same places, because OpenROAD orders
instances by name. Renaming the anonymous cells and nets in a seeded order
moved the global placement (final HPWL 12,604,752 against 12,736,730), and so
did a placement density of 0.721 in place of 0.72 (3,893 of 4,527 cells
moved). We perturb by renaming, which changes no flow setting: ``PERTURB=1``
keeps the netlist and 2 and 3 rename (``flow/scripts/permute.tcl``).

Checks seen to fail
-------------------

Each check the flow adds was given a bad input once:

* a pins DEF naming a port the netlist lacks stops the floorplan step
  (``FLW-0923``), and a dont_touch list naming a missing cell stops it too
  (``FLW-0912``);
* a floorplan naming a macro under another name stops macro placement
  (``FLW-0901``, met for real on the escaped names of ``lsu``);
* ``flow/scripts/assembly.tcl`` on the planner's plan for the first
  arrangement joins all 2,478 sink pins, and with one lane pin
  (``ld_data_i[5]``) moved one track up it lists 8 misaligned nets, one per
  lane site.

The full-size masters of the second baseline hardening routed with no router
marker after the band went in (signoff's routing check passes on all three).
Not checked here: DRC markers between two abutting masters in the merged chip.
