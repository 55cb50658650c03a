Run 7_stepping_b: stepping B as an ECO on run 7
=================================================

Stepping B is built by ``make stepping-b`` from run 7's final database
(runs/7_route.rst), with the constraints of stepping B (10 ps of hold
uncertainty, 100 ps of maximum transition). The repair stage ran in 348 s,
the detailed route of the whole design 138 minutes at 4 threads (0
violations after 7 iterations) and the final stage 225 s. The routed
figures come from the final stage's report and ``make reports-stepping-b``
on the ECO database, on the flow's extraction, and none of them is a
sign-off figure.

Cause
-----

Run 7 was closed to stepping A. With stepping B's limits read on its
extracted parasitics, 120 endpoints miss hold at FF (worst -7.1 ps), all at
FF and none at SS, and 664 data pins are over 100 ps at SS (worst 146.0 ps),
on 190 drivers (``make reports-stepping-b`` on the base). Sign-off's
electrical check on the base with ``signoff/cfc_b.toml`` counts 661 pins
over at SS, 25 at TT and 13 at FF, and its constraint checks pass on the new
constraints.

.. code-block:: text

   hold ff func: 120 endpoints below zero, worst -7.1 ps
   transition func: 664 pins over 100 ps, worst 146.0 ps
   instances touched: 310 of 45894 (0.68%, budget 3.00%), cell area 38.32 um2 (0.61%)
   hold buffer area: 8.75 of 6230.95 um2 (0.140%, budget 8.00%)

Fix
---

Four sizing passes took 321 drivers one size up (or one flavour faster) and
left 74 nets over 95 ps, nearly all driven by flops of the key fetch. Each
of these got a BUFx4f beside its driver. Hold repair with a 5 ps margin
then added 286 buffers for 282 endpoints, and one threshold swap mended the
three setup endpoints that the estimate showed after the buffering.

.. code-block:: text

   [INFO FLW-0082] data slews pass 0: 338 nets with pins over 95 ps at SS, 277 drivers resized
   [INFO FLW-0082] data slews pass 3: 74 nets with pins over 95 ps at SS, 6 drivers resized
   [INFO FLW-0083] 72 nets buffered beside their drivers
   [INFO RSZ-0032] Inserted 286 hold buffers.
   [INFO FLW-0084] 358 cells added, 14 moved, 195 of the rest resized; 1131 nets touched

The detailed router was first given only the 1,131 touched nets, with the
base's other wires kept. Its first pass read 608,475 markers a third of the
way through, with the guides of the kept nets removed as well, and its own
check of run 7's unchanged final database reported markers of every kind
(10,000 shorts and more). The stage therefore routes every net again from
the guides, as the base's repair stage does.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - limit
     - run 7 (base)
     - repair session
     - stepping B, routed
   * - hold at FF, 10 ps uncertainty
     - no violation
     - -7.1 ps, 120 endpoints
     - +5.0 ps
     - +3.2 ps, none
   * - data pins over 100 ps at SS
     - none
     - 664 (sign-off: 661), worst 146.0 ps
     - none over 95 ps
     - 133 on 13 drivers, worst 146.4 ps
   * - setup at SS
     - no violation
     - +7.8 ps
     - +6.1 ps
     - -21.5 ps, TNS -423.5 ps
   * - added or moved cells
     - 3% of placed cells
     - 
     - 
     - 358 added, 14 moved of 46,252 (0.80%), 279 resized
   * - hold buffers
     - 8% of cell area
     - 5,518, 402.3 um2 (6.46%)
     - 
     - 5,804, 423.1 of 6,265.1 um2 (6.75%), 286 new (0.33%)

Setup is lost in the full detailed route, as in the base's own repair round
(-3.9 ps there before the threshold stage brought it to +7.8 ps). The slews
left are on the nets that got a buffer beside their driver, which the repair
session timed without the wire.

Not done
--------

Stepping B does not meet setup or the 100 ps transition limit yet. A
threshold stage on the routed ECO, like the base's, and sizing of the 13
drivers left are the next steps, and both fit the 3% budget. Sign-off with
``signoff/cfc_b.toml`` was started on this database, and structure,
crossings, placement, frozen and grid passed before this record was
written; its timing, routing and goals were not yet read. The function
checks, the RTL comparison, power, drop, DRC and LVS of stepping B were
not run.
