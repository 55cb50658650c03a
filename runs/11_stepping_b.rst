Run 11_stepping_b: stepping B as an ECO on run 11
==================================================

Stepping B is built by ``make stepping-b THREADS=8`` from run 11's final
database (runs/11_route.rst), which sign-off passed in stepping A, with the
constraints of stepping B (10 ps of hold uncertainty, 100 ps of maximum
transition). The ECO's repair, route passes, split stage and threshold stage
are those of release 1.1's stepping B (runs/9_stepping_b.rst, attempt p),
with one more route pass (below).

Exposure
--------

``make reports`` on run 11 (stepping A's constraints with stepping B's
limits put in by the report) found no hold endpoint below zero at SS or FF
with 10 ps, and 639 data pins over 100 ps at SS (worst 128.5 ps), 191
instances (0.42%) and 33.7 um2 of cells if each driver is taken one size up.

Repair
------

.. code-block:: text

   [INFO FLW-0081] 7091 flops, clock gates, macros and clock cells kept
   [INFO FLW-0082] data slews pass 0: 569 nets over 90 ps, or changed and over 90 ps, at SS; 428 drivers resized
   [INFO FLW-0082] data slews pass 1: 213 nets over 90 ps, or changed and over 90 ps, at SS; 72 drivers resized
   [INFO FLW-0082] data slews pass 3: 141 nets over 90 ps, or changed and over 90 ps, at SS; 0 drivers resized
   [INFO FLW-0083] 141 nets buffered beside their drivers
   [INFO FLW-0091] buffer sizing pass 1: worst load pin 89.6 ps on the placement estimate, 0 buffers one size up
   [INFO FLW-0084] 149 cells added, 4 moved, 47 of the rest resized; 397 nets touched
   [INFO FLW-0089] 248 touched nets lose their wires, the rest keep theirs

("resized" counts flavour changes too.)

Route
-----

.. list-table::
   :header-rows: 1
   :widths: 12 48 14 14 12

   * - Pass
     - Nets routed in the pass
     - Markers after
     - Peak memory
     - Time
   * - 1
     - the 397 touched nets (stops after iteration 5)
     - 94
     - 31.6 GB
     - 1,698 s
   * - 2
     - 17 held nets in pass 1's markers, 19 touched nets (3 of them over
       95 ps on pass 1's extracted wires)
     - 5
     - 20.8 GB
     - 1,247 s
   * - 3
     - 6 held, 6 touched (4 slow)
     - 3
     - 21.9 GB
     - 911 s
   * - 4
     - 3 held, 4 touched (4 slow)
     - 0
     - 10.3 GB
     - 428 s
   * - 5
     - both halves of the 4 split nets
     - 1 (M2 spacing and end-of-line, same box)
     - 9.6 GB
     - 452 s
   * - 6
     - the held net and the split net in pass 5's marker
     - 0
     - 5.4 GB
     - 199 s

Each later pass's extraction (``eco/slow_nets.tcl``) took 87 to 110 s.
The same four touched nets (``_07270_``, ``_18901_``, ``net7780``,
``net9372``) came back over 95 ps from pass 2 to pass 4, each time routed
again. After pass 4 the split stage split them:

.. code-block:: text

   [WARNING FLW-0114] net _12287_ is over the limit but keeps the base's wires; it is not split
   [WARNING FLW-0114] net net7666 is over the limit but keeps the base's wires; it is not split
   [WARNING FLW-0114] net net10922 is over the limit but keeps the base's wires; it is not split
   [WARNING FLW-0114] net _11986_ is over the limit but keeps the base's wires; it is not split
   [INFO FLW-0117] net9372 split by split_buffer_120613 at (150.4, 77.6) um, driving 2 of its loads: _39575_/A2 _38969_/B1
   [INFO FLW-0117] net7780 split by split_buffer_220614 at (101.6, 30.6) um, driving 8 of its loads: ...
   [INFO FLW-0117] _18901_ split by split_buffer_320615 at (115.4, 43.3) um, driving 5 of its loads: ...
   [INFO FLW-0117] _07270_ split by split_buffer_420616 at (146.0, 65.2) um, driving 3 of its loads: ...
   [INFO FLW-0119] 4 nets over the limit split, 8 nets to route

The fifth pass, which on run 9's attempt p ended the route clean, left one
marker here: M2 spacing and end-of-line spacing in one box at (84.02,
30.92) um, between ``split_net_220598`` (a half of ``net7780``) and the
held net ``net11187``. The flow had no stage after it, so the make was
stopped in the threshold stage, and eco/eco.mk gained a sixth pass (commit
7353e72): it takes the fifth pass's markers as the later passes do (the
held net loses its wires and is routed again with the touched net), with no
slow list, and with no marker it routes nothing. The fifth pass's outputs,
made by the rule before that commit, were renamed ``5_2_route_pass5.*``
(the name the new rule gives them) and kept; the sixth pass and every later
stage ran from them in a second ``make stepping-b THREADS=8``.

.. code-block:: text

   [INFO FLW-0102] 1 held nets in the previous pass's markers lose their wires, and 1 touched nets are routed again; 2 of them keep their guides
   [INFO FLW-0096] pass6: 0 violations, listed in build/cfc_b/5_2_route_drc.rpt
   [INFO FLW-0097] 424 nets routed (401 touched, 23 blockers), the rest kept their wires; 0 violations, listed in build/cfc_b/5_2_route_drc.rpt

``net11187`` was already a blocker of an earlier pass, so the count of
routed nets stays at 424 (401 touched, 23 held nets).

Threshold and final stages
--------------------------

The threshold stage read setup +4.5 ps and hold +5.3 ps on its
extraction, took 15 cells a flavour faster for setup (to +10.2 ps) and 3
drivers of pins over 97 ps a flavour faster: 18 swaps, SLVT 4.4%. The
final stage's report read setup +10.2 ps and the worst slew 95.1 ps
(``place8149/A``).

Stage times: repair 435 s, route passes 4,935 s with 400 s of extraction,
split 75 s, threshold 203 s, final 237 s, GDS 14 s, SDC 26 s; 6,325 s in
all (1 hour 45 minutes).

The sign-off goal on rerouted nets (signoff/cfc_b.toml) was set to the
ECO's own list, 424 nets (build/cfc_b/5_2_route.routed), from 485 on run
9's attempt p.

Sign-off
--------

``signoff run signoff/cfc_b.toml --record -j 6`` on the final database
(2,681 s, beside the own checks at 4 threads) ended in SIGNOFF PASS and
wrote 19 figures into runs/signoff.csv in place of run 9's attempt p:

.. code-block:: text

   slack setup/func/SS | 0.010176 ns (at least 0), u_tree.select4[2]_reg/QN to u_output.u_stream_table.u_macro/addr_in[3]
   slack hold/func/FF | 0.004056 ns (at least 0), l2_rsp_par[2] to u_key_fetch.in_par[2]_reg/D
   slack setup/shift/SS | 0.38182 ns (at least 0), u_ahb.hold_wdata[0]_reg/QN to u_ahb.cfg_key_bytes[3]_reg/D
   electrical slew/func/SS | 0 pins over; worst place8149/A 0.09508 ns (at most 0.1)
   clocks slew/func/TT | 44.211 ps (at most 60), u_tree.g_level4[3].node[36]_reg/CLK; 0 of 5805 pins over
   ir drop/VDD | 1.489 % (at most 3), 10.4 mV at u_tree.u_level1.u_macro (116.494, 39.984)
   ir drop/VSS | 1.5757 % (at most 3), 11 mV at u_tree.u_level2.u_macro (122.596, 39.984)
   power total | 62.46 mW on the run test=workload, mode func, corner TT
   goals eco_changed_pct | 0.3402 (at most 3)
   goals eco_nets_rerouted | 419 (at most 424)
   frozen ports, logic, clock_tree, pins, pin_order, outline | 0 changes each
   routing rules | 0 violations
   equiv registers | 5805 of 5805 registers' next states proved equal to the synthesised netlist
   SIGNOFF PASS cfc_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

signoff/pending still held the row ``cfc_b:*`` (stepping B not run) during
this run; sign-off noted that it covered nothing, and the row was then
removed.

Own checks on the same database (``make eco-check views-b views-check-b``,
``make scan-flush`` and ``make reports`` on build/cfc_b with stepping B's
constraints, ``make eco-report``), all passing:

.. code-block:: text

   cells: 46149 placed, 153 added, 4 moved, 449 resized
   added or moved: 157 of 46149 (0.34%, limit 3.0%, judged by sign-off)
   hold buffers: 5856, 426.90 of 6253.76 um2 of cells (6.83%, limit 8.0%)
   hold buffers added by the ECO: 8, 0.58 um2 (0.01%)
   eco_budget: PASS
   clock_wires: 831 clock nets of the base compared, 0 of them without wires in the base
   clock_wires: PASS every clock net's shapes and vias are as in the base
   views: done, every check passed
   scan_flush: 12 of 12 chains pass, 70 s
   clock clk_nest ss: 5723 registers, insertion 319.4 ps (285.8 to 360.4), skew 74.6 ps
   macro branch clk_nest ss: 11 fakerams, insertion 288.1 ps (263.3 to 323.6), 31.3 ps ahead of the registers
   utilization:                   57.7 % (cells, taps and macros over the L core)
   vt_share cfc.odb: 46149 cells, LVT 18816, RVT 25299, SLVT 2034 (4.4%, limit 25%)
   stepping_b: PASS (modes func_b, shift_b)

The views of stepping B against stepping A's (run 11): the 144 figures on
the 78 lines that ``make views-check`` prints differ by at most 11.8 ps,
in the store queue's setup (25.3 ps in stepping A and 13.5 ps in B at SS,
12.0 and 4.9 ps at TT, 6.4 and 2.1 ps at FF); every other figure differs
by at most 5.1 ps (the L2's hold at SS, 112.3 and 117.4 ps). A script
outside the repository compared the two check logs.

The layout picture is runs/11_stepping_b.png (the final stage's).

Release 1.2 (commit ef42ff2) holds this run with its base (runs/release_1.2.rst).
