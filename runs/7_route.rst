Run 7_route: the RTL with its post-freeze fixes, to GDS
=======================================================

Run 7 builds the RTL of commit aa5c9f2 (the frozen RTL with the fixes of
doc/plan.rst, RTL freeze) with the flow of commit 03e563a, from synthesis to
GDS: 4 threads to the clock stage, 8 at global route, 12 from detailed
routing on. The last stage on the routed database was then run again with
the hold and slew passes of flow/eco_vt.tcl (commit 8a94253). The
figures below are the stages' own reports at SS and FF on the flow's
extraction. The whole sign-off of this layout has not been run, so none of
them is a sign-off figure.

.. image:: 7_route.png
   :width: 600

The picture shows the step loop's registers (u_tree.level*, select*,
g_loser*, climb* and winner*, 257 instances, in the GUI's highlight colours)
against the macros. They lie south of the tree fakerams and the stream
table, on both sides of the output FIFO macros, 20 to 80 um from the
fakerams they address. They have not been moved.

.. list-table::
   :header-rows: 1

   * - Stage
     - time
     - setup WNS / TNS at SS
     - hold
     - notes
   * - synthesis
     - 59 s
     - 
     - 
     - 33,144 cells, SLVT 6.5%
   * - placement
     - 186 s
     - +3.1 ps (ideal clocks)
     - 
     - 4,225 RVT cells to LVT, 38,472 cells, SLVT 3.0%
   * - clock stage
     - 62 min
     - -3.8 / -3.8 ps
     - +7.8 ps
     - 4,010 hold buffers, clk_nest skew 55.7 ps, fakerams 33.8 ps ahead
   * - global route
     - 16 min
     - -13.0 / -43.1 ps
     - -7.5 ps at FF
     - no overflow, one clock buffer input at 168 ps
   * - detailed route (12 threads)
     - 48 min
     - -42.3 ps (extracted)
     - -12.0 ps
     - 0 violations, 9 data pins over 150 ps (worst 156 ps)
   * - repair on the routed database
     - 53 min
     - -3.9 / -22.2 ps (extracted)
     - -3.7 ps
     - 8 buffers, 660 hold buffers, 1,313 nets changed, 0 violations
   * - threshold swaps (no wire change)
     - 3 min
     - +7.8 ps, TNS 0
     - -1.1 ps at FF, 1 endpoint
     - 22 cells faster for setup, 46 slower for hold, 1 driver faster for slew
   * - final
     - 3 min
     - +7.8 ps
     - -2.1 ps at FF (TNS -2.8 ps)
     - worst data slew 146.0 ps (limit 150), 13,875 um2 design area

.. code-block:: text

   [INFO FLW-0070] threshold pass 0: 10 endpoints within 5 ps, 22 cells one flavour faster, SLVT 4.3%
   [INFO FLW-0071] hold pass 0: 43 endpoints within 2 ps, 46 cells one flavour slower
   [INFO FLW-0071] hold pass 1: 8 endpoints within 2 ps, 0 cells one flavour slower
   [INFO FLW-0072] slews: 1 drivers of pins over 145 ps one flavour faster
   worst slack max 7.8
   worst slack min -1.1

The final stage's own report (6_final.rpt) reads hold at FF 1 ps lower
than the threshold stage, -2.1 ps with a TNS of -2.8 ps. A separate timing
session on the final database and its SPEF reads -1.1 ps, on an input path
from ``l2_rsp_data[242]`` through three RVT hold buffers to
``u_key_fetch.in_data[242]_reg``. Such a path has no cell that a slower
threshold can serve, and the routed-database repair had taken it to +10 ps
before legalization and the reroute.

The M4 marker of runs 4 and 5 is gone from the router's own check, with the
parity fakerams split by 0.24 um. Sign-off's routing check has not read it.

Trials beside the run
---------------------

*Early launch in the clock stage.* A pass that moves a register one buffer
up its branch when its Q fails setup and its D has slack to spare moved no
register on run 7's placement, because every such register of the loop
drives a fakeram input whose hold slack at FF the macro branch had already
brought to 5 to 19 ps. It was not taken into the flow. Earlier launch needs
hold buffers at those fakeram inputs, or later fakeram clocks.

*Timing-driven global route.* From run 7's clock-stage database,
``-critical_nets_percentage 10 -resistance_aware`` on the first route
alone gave -1.7 ps before the repair but -35.6 ps (TNS -175) after the
incremental route. On both routes it ended the stage at +0.4 ps (TNS 0) and
+4.1 ps of hold at FF, worst slew 116.5 ps, in 19 min, against -13.0 ps and
-7.5 ps in run 7. It is in flow/global_route.tcl from commit c9237b7 and not
in run 7's layout.

Not done
--------

The whole sign-off, the own reports, scan flush and views of run 7 were not
run, and runs/signoff.csv is still run 5's.
