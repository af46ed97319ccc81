First arrangement, second hardening with the tool's outputs (kft-2)
===================================================================

The first hardening showed that the tool's master SDCs lacked the team's
derates, driving cells and loads, and that its feedthrough limits counted the
clock latency (design review N1). We fixed both in commit 315c64a, planned
again from the same floorplans (``build/kft/first2``, 4.9 s, 835 nets, none
unplanned, the same pins) and hardened the three masters again
(``make -C flow harden SOURCE=build/kft/first2 VARIANT=kft-2``) with the flow of
commit a365138.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - kft-2
     - baseline-1 / baseline-2
   * - inter-partition nets joined by abutted pins
     - 2,478 of 2,478, none misaligned or top-wired
     - 0 of 1,802
   * - crossing endpoints failing setup / hold, slow corner
     - 0 / 0 of 1,000 (worst +430.2 / +74.5 ps)
     - cannot be had (chip not connected)
   * - same, fast corner
     - 0 / 0 of 1,000 (worst +758.8 / +34.9 ps)
     - cannot be had
   * - final netlists equal to the RTL's synthesis (dsec)
     - equivalent, 12,410 registers, 61 s
     - cannot be had
   * - router DRC (lane, lsu, seq)
     - 0, 0, 0
     - 0, 0, 0
   * - register-to-register slack, slow, each master alone (ps)
     - lane -20.8 (16 endpoints), lsu +150.5, seq +1.0
     - lane -30.1 / -39.0, lsu +660.3 / +656.4, seq +27.6 / +8.4
   * - same, on the flat chip with the chip SDC (ps)
     - lane -14.3, lsu +150.5, seq +1.0
     - cannot be had
   * - fast-corner hold slack, each master alone (ps)
     - lane +4.0, lsu +6.5, seq +3.6
     - lane +9.2 / +3.3, lsu +1.7 / +9.1, seq +5.4 / +5.6
   * - lane feedthrough cells and share (``measure_area.tcl``)
     - 260, 18.95 um2, 1.09%
     - 1,140, 83.1 um2, 4.65%
   * - standard cells without taps, fill and decaps (lane, lsu, seq)
     - 13,823, 17,699, 11,013
     - 14,379 / 14,390, 17,807 / 17,523, 10,938 / 10,958

The lane now carries the same 5% derate and 10% SRAM derate as the baseline's
block SDC. Its worst register-to-register path, from a register-file SRAM
through the ALU into ``alu_result``, misses by 20.8 ps, which is better than
both baseline runs. seq meets with 1.0 ps against the baseline's 27.6 and
8.4 ps, so its WNS is zero in every run.

Signoff's timing check of the lane and seq against their own SDCs still fails
(design review N2, open): the zero input delay of each slot counts from the
reference pin of the mean clock arrival, so each 42 ps feedthrough is charged
the insertion delay, and seq's clock taps cross 52 um against the fixed 60 ps
hop limit. The flat crossing timing above, which times the real paths through
the feedthroughs, passes.

Not run on kft-2: the boundary DRC of the merged GDS (kft-1, with the same
pins, had 0 markers) and the flow's KLayout deck per master. The 216 die-edge
tie nets stay open, as in kft-1.

.. image:: first_kft2_placement.png
