Clock period of the lane
========================

We synthesized all three masters at a trial period, sized the floorplan from
them, and placed the lane alone with the stock ORFS repair steps
(``make -C flow clock TRIAL=900``, then ``TRIAL=1100``). The lane was timed at
the slow corner in a fresh OpenROAD session with placement parasitics and ideal
clocks (``flow/scripts/clock_report.tcl``).

The first trial at 900 ps left 225 ps of negative slack, and the floorplan
repair spent most of its time on endpoints it could not fix. The path runs from
the register-file SRAM through the ALU's carry chain into ``alu_result``, and
mapping for a shorter period hardly shortened it. The second trial, synthesized
for 1100 ps, came within 12 ps.

::

    Startpoint: u_regs_a.g_256x32.u_macro
    239.8  239.8 ^ u_regs_a.g_256x32.u_macro/rd_out[0] (fakeram7_256x32)
    ...
                1084.6   data arrival time
                1073.0   data required time
    trial period 1100 ps, register-to-register slack -11.7 ps, limit 1111.7 ps

.. list-table::
   :header-rows: 1

   * - trial period (ps)
     - slack after placement (ps)
     - reachable period (ps)
   * - 900
     - -224.7
     - 1125
   * - 1100
     - -11.7
     - 1112

We fixed ``T_CLK`` at 1100 ps and ``T_MCLK`` at 1430 ps in every SDC before any
hardening, and the derivation went into the test chip specification (Clock
period). Not checked: the lane's slack at the fast corner in this run, and
whether another synthesis script would move the limit.
