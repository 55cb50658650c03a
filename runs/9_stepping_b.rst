Run 9_stepping_b: stepping B as an ECO on run 9
================================================

Stepping B is built by the ECO stages of ``make signoff`` (``make
stepping-b``) from run 9's final database (runs/9_route.rst), which sign-off
passed in stepping A, with the constraints of stepping B (10 ps of hold
uncertainty, 100 ps of maximum transition). Run 9's base differs from run
8's in its clock stage only: the key store SRAMs' clock buffers are fed
through repeaters, so no clock pin is left at the far end of a 180 um net.
The attempts on run 8 (a to c) are in runs/8_stepping_b.rst; those on run 9
continue the count.

Exposure
--------

``make reports`` on run 9 (stepping A's constraints with stepping B's limits
put in by the report) found no hold endpoint below zero at SS or FF with
10 ps, and 677 data pins over 100 ps at SS (worst 127.4 ps) on 206 drivers,
36.2 um2 of cells if each is taken one size up (0.45% of the instances).

Attempt d: commit d4a5379, inside make signoff
---------------------------------------------

The ECO ran inside ``make -j2 signoff THREADS=8`` on the clean checkout of
run 9, with the repair of commit d4a5379 (data nets sized toward 90 ps,
nets that sizing cannot mend buffered beside their drivers, clock pins over
the target only reported):

.. code-block:: text

   [INFO FLW-0082] data slews pass 0: 622 nets with pins over 90 ps at SS, 491 drivers resized
   [INFO FLW-0082] data slews pass 3: 134 nets with pins over 90 ps at SS, 0 drivers resized
   [INFO FLW-0083] 134 nets buffered beside their drivers
   [INFO FLW-0091] buffer sizing pass 1: worst load pin 80.7 ps on the placement estimate, 0 buffers one size up
   [INFO RSZ-0032] Inserted 9 hold buffers.
   [INFO FLW-0084] 143 cells added, 13 moved, 331 of the rest resized; 1043 nets touched
   5_1_repair 237 s, 5_2_route 2771 s (0 violations), 5_3_vt 122 s, 6_final 149 s

No clock pin was over the 90 ps target at the repair (no FLW-0092
warning). After the route the threshold stage read +15.2 ps of setup at SS
and +4.6 ps of hold at FF, and took one slew driver one flavour faster.

The whole ``signoff run signoff/cfc_b.toml`` inside ``make signoff`` failed:

.. code-block:: text

   slack setup/func/SS | 0.015171 ns (at least 0), u_tree.fifo_payload[84]_reg/QN to u_tree.tie_hot[1]_reg/D
   slack hold/func/FF | 0.004313 ns (at least 0), iss_addr[42] to u_control.fr_load_addr[42]_reg/D
   electrical slew/func/SS | 4 pins over; worst u_key_fetch.beat_data[97]_reg/SI 0.1017 ns (at most 0.1), place10389/A 0.1015 ns (at most 0.1)
   routing pending/* | nothing fails under the pending row cfc_b:routing: remove the row
   record eco_changed_pct | 0.34226, recorded as 0.29537 (within 0.00591)
   goals eco_changed_pct | 0.34226 (at most 3)
   SIGNOFF FAIL cfc_b (not signed off): 26 passed; failed: routing, record; open: electrical

Frozen passed (ports, logic, clock tree, pins, pin order, outline), as did
every slack, hold at FF with 10 ps included. Routing failed only because
signoff/pending still held attempt c's routing row, under which nothing
failed, and record because runs/signoff.csv held attempt b's share of
changed cells. Electrical read the clock pins of run 8's miss under 100 ps
everywhere; the four pins over were the loads and drivers of two data
nets, at SS only:

.. code-block:: text

   net _08893_  driver u_key_fetch.beat_par[2]_reg/QN (SDFHx1)   86.7 ps on the base, 101.7 ps after the ECO
   net _08606_  driver u_key_fetch.beat_par[59]_reg/QN (SDFHx1)  88.4 ps on the base, 100.1 ps after the ECO

Both are driven by flops, which the ECO keeps, and both read under the
90 ps target on the base, so the repair left them alone; the full reroute
then added 12 to 15 ps. The threshold stage keeps flops too, so nothing
after the route could mend them. The make's own checks of cfc_b were
stopped for the next attempt and did not run on attempt d.

Attempt e: kept drivers from 80 ps
----------------------------------

The repair now takes nets whose driver it must keep (a flop, a macro or a
port) from 80 ps rather than 90 ps, and buffers them beside the driver as
before (commit 1153c02).

.. code-block:: text

   [INFO FLW-0082] data slews pass 3: 134 nets with pins over 90 ps at SS, 0 drivers resized
   [INFO FLW-0093] 142 nets of kept drivers between 80 and 90 ps at SS
   [INFO FLW-0083] 276 nets buffered beside their drivers
   [INFO FLW-0091] buffer sizing pass 1: worst load pin 85.0 ps on the placement estimate, 0 buffers one size up
   [INFO RSZ-0032] Inserted 10 hold buffers.
   [INFO FLW-0084] 286 cells added, 21 moved, 332 of the rest resized; 1324 nets touched
   5_1_repair 240 s, 5_2_route 2366 s (0 violations after 9 passes), 5_3_vt 86 s, 6_final 133 s

The route read +13.8 ps of setup at SS and +5.1 ps of hold at FF on the
flow's extraction; the threshold stage took two slew drivers one flavour
faster, and the final stage's worst pin read 96.9 ps against 100.

The whole ``signoff run signoff/cfc_b.toml --record -j 12`` at commit
1153c02 (with the run records of this commit not yet committed) read it and
wrote the cfc_b rows of runs/signoff.csv:

.. code-block:: text

   slack setup/func/SS | 0.013836 ns (at least 0), u_tree.fifo_payload[84]_reg/QN to u_tree.tie_hot[1]_reg/D
   slack hold/func/FF | 0.001229 ns (at least 0), iss_count[7] to u_control.ld_count[7]_reg/D
   slack setup/shift/SS | 0.39454 ns (at least 0), u_ahb.hold_wdata[0]_reg/QN to u_ahb.cfg_stride[9]_reg/D
   electrical slew/func/SS | 0 pins over; worst _47547_/B 0.09693 ns (at most 0.1)
   electrical slew/func/FF | 0 pins over; worst _39756_/A1 0.08712 ns (at most 0.1)
   clocks slew/func/TT | 39.057 ps (at most 60), u_tree.g_level3[0].node[37]_reg/CLK; 0 of 5803 pins over
   frozen ports, logic, clock_tree, pins, pin_order, outline | 0 changes
   goals eco_changed_pct | 0.67143 (at most 3)
   ir drop/VSS | 1.5724 % (at most 3)
   figures: cells_added=286 cells_moved=21 cells_resized=500 placed_cells=45723 cell_area_um2=6230.97 power_mw=62.39
   SIGNOFF PASS cfc_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - base (run 9, stepping B's limits)
     - exposure estimate (``make reports``)
     - after the ECO (attempt e, sign-off)
   * - hold at FF, 10 ps uncertainty
     - no endpoint below zero (own report)
     - no hold buffer needed
     - +1.2 ps; the repair added 10 hold buffers
   * - data pins over 100 ps at SS
     - 677, worst 127.4 ps
     - 206 drivers one size up
     - none, worst 96.9 ps
   * - setup at SS
     - +14.6 ps
     - not estimated
     - +13.8 ps
   * - cells added or moved
     - 
     - 206 of 45,437 (0.45%)
     - 307 of 45,723 (0.67%)

The estimate and sign-off count different things. The estimate counts each
driver of a pin over 100 ps once, as a resize. Sign-off's share counts added
and moved cells only ((286 + 21) / 45,723), and leaves the 500 resized cells
out. The ECO added more than the estimate foresaw for two reasons. The
repair works to 90 ps, and to 80 ps behind a flop, macro or port, so that
the full reroute keeps a margin, which takes in 622 nets rather than 206.
And a driver that sizing can't reach, a flop above all, gets a buffer, an
added cell, where the estimate counts a resize.

ECO check and reports of attempt e
----------------------------------

``make -j2 signoff THREADS=8`` on a clean checkout of commit 7d5a442 reused
the databases by their content stamps, ran both sign-offs again (cfc_b:
SIGNOFF PASS, 29 passed, record compared with the new rows) and the own
checks of cfc_b, which all passed:

.. code-block:: text

   registers and macros: 5847 in the base, all unchanged in master and place
   cells: 45723 placed, 286 added, 21 moved, 500 resized
   added or moved: 307 of 45723 (0.67%, limit 3.0%, judged by sign-off)
   hold buffers: 5140, 374.71 of 6230.97 um2 of cells (6.01%, limit 8.0%)
   hold buffers added by the ECO: 10, 0.73 um2 (0.01%)
   eco_budget: PASS
   scan_flush: 12 of 12 chains pass, 34 s
   hold ff func_b: 0 endpoints below zero, worst -
   transition func_b: 0 pins over 100 ps, worst -
   utilization: 57.6 % (cells, taps and macros over the L core)
   vt_share cfc.odb: 45723 cells, LVT 18612, RVT 25364, SLVT 1747 (3.8%, limit 25%)
   clock clk_nest ss: 5724 registers, insertion 334.2 ps (310.8 to 366.1), skew 55.3 ps
   macro branch clk_nest ss: 11 fakerams, insertion 289.9 ps (229.0 to 341.5), 44.3 ps ahead of the registers
   views: done, every check passed

The hold buffers are 6.01% of the cell area, nearly all the base's own
(its routed-database repair works to a 15 ps hold margin); the ECO added
10. Attempts on stepping B: a to c on run 8 (runs/8_stepping_b.rst), d and
e on run 9; e is signed off.

Keeping the base's wires: attempts f to j
-----------------------------------------

Attempts d and e routed every net of the block again from guides, so
stepping B kept the base's clock cells but not its clock wiring: in attempt
e, 24,098 nets had other wires than the base's, against the 1,324 nets that
the repair touched. Attempts f to j make the route stage an ECO that keeps
the wires of every net the repair did not touch (eco/route.py):

- the repair no longer runs an incremental global route, since ending one
  takes the wires off every net it marked (1,582 nets in attempt e, among
  them nets whose cells changed only their threshold flavour), and it
  writes the touched nets to ``5_1_repair.touched``;
- for the routing only, every other net is made special, with the exact
  shapes of its wire as special wires, and its wire is detached; the global
  and detailed routers then see those nets as fixed shapes. Afterwards each
  held net gets its own wire object back, unchanged. The decoder
  (eco/wires.py) checks each held wire's decoded length against the
  database's;
- ``scripts/clock_wires.py`` compares every clock net's shapes and vias, by
  layer, between the base and the ECO (``make eco-check``). On attempt e's
  database it fails: 581 of the 789 clock nets differ. It also fails on a
  test database whose first clock net has one wire replaced
  (``tests/cases/eco_clock_wire.tcl``, ``make eco-check-case``).

Each attempt's cause and fix:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Attempt
     - What ran and what it read
     - Cause found, and the next attempt's fix
   * - f
     - repair of commit 1153c02 (1,324 touched nets); held wires special,
       global route without timing. The detailed router started with 4,639
       markers and still had 51 after its 16th iteration (29 M6 shorts, 14
       M2 shorts); stopped
     - the global router takes no capacity for special signal wires, so
       the guides ran through tracks that held wires fill. Fix: the held
       shapes on M2 to M7 stand as obstructions while the global router
       runs (519,538 of them), and are removed before detailed routing
   * - g
     - same repair. 3,469 markers at the start, 18 from the 6th iteration
       to the 19th (M2 shorts and end-of-line rules), stopped. All of them
       paired a touched net with a held one, and 20 of the 22 distinct
       sites were pins of new, resized or moved cells. A 5-iteration probe
       then crashed as the router wrote access points back
       (``dbITerm::setAccessPoint``)
     - pins whose vias land on held wires can't be mended by more
       iterations; the crash comes from a mixed access-point catalog (the
       base's points beside resized cells, whose index a master swap
       clears). Fix: the catalog is cleared before routing; the first pass
       stops after 8 iterations, and a second session rips up the held
       nets in its markers (blockers) and routes them with the touched nets
       there
   * - h
     - repair of the new targets' code at 90 ps for both targets (1,043
       touched nets, 143 cells added, 13 moved). First pass: 12 markers.
       The second pass, run in the same session, routed nothing; run in a
       session of its own it held one marker from the 7th iteration to the
       39th; stopped. The first pass's extraction read touched nets' pins
       up to 135 ps at SS (57 pins over 100 ps)
     - the router runs once a session, so each pass is a session, and
       later passes stop after 10 iterations (three passes in
       ``eco/eco.mk``). The touched nets left the layers they had in the
       base: a scan-chain net with 34 of its 61 um on M6 in the base had
       37 of 65 um on M2
   * - i
     - as h, with the global route timing-driven as the base's (libraries
       and stepping B's SDC loaded, ``-critical_nets_percentage 100
       -resistance_aware``). The first pass's pins read up to 157 ps
       (32 over 100 ps); the same scan net had 43 of 65 um on M2
     - layer assignment by resistance did not bring the nets up. Fix: a
       touched net whose route guides from the base still reach every pin
       keeps them and sits out the global route (713 of the 1,043)
   * - j
     - as i with the base's guides. First pass (1,142 s, 8 threads): 12
       markers, no held pin over 100 ps (worst 97.1 ps, the largest rise
       on a held net +14.8 ps, from its driver's input), 28 touched pins
       over 100 ps (worst 124.7 ps). Second pass (191 s): 9 blockers ripped
       up and routed with 9 touched nets, 0 markers. Third pass: nothing to
       route. The threshold stage took 10 drivers one flavour faster; the
       final stage read 123.0 ps at ``_56324_/B`` (net ``net8832``)
     - see below

The slews were read with the flow's extraction of the first pass's
database, stepping B's constraints, at SS, and compared per pin with the
base's own parasitics (held nets) and with the repair's view (touched nets:
the base's parasitics, and the placement estimate for new nets).

Sign-off of attempt j
^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/cfc_b.toml -j 12`` on attempt j's database. The ECO
scripts are those of commit 588bf91, but for comments and the count in the
route stage's line FLW-0105, which in the run counted the held
nets too (45,995 where 330 nets were routed globally):

.. code-block:: text

   FAIL  electrical   slew/func/SS 13 pins over; worst _56324_/B 0.1215 ns (at most 0.1), _56293_/B 0.1213 ns
   FAIL  routing      rules/Corner_Spacing/M2 83, M3 226, M4 6 (315 markers)
   FAIL  drc          rule/M2.S.6 32, rule/M3.S.6 89 (corner-to-corner spacing); stock blocks have none
   FAIL  record       eco_changed_pct 0.34226, recorded as 0.67144; eco_nets_rerouted not in runs/signoff.csv
   PASS  frozen, equiv, slack (setup +12.5 ps at SS, hold +4.8 ps at FF with 10 ps), clocks, ir, lvs, goals
   figures: nets_rerouted=975 cells_added=143 cells_moved=13 placed_cells=45580 cell_area_um2=6214.3
   goals eco_nets_rerouted | 975 (at most 1324, the goal of the run's configuration; 1,052 nets were routed)
   SIGNOFF FAIL cfc_b (not signed off): 26 passed; failed: routing, drc, electrical, record

What the attempt kept: sign-off counted 975 rerouted nets against attempt
e's 24,098, inside the 1,052 nets that the route stage routed (1,043
touched by the repair, 9 blockers); every one of the 789 clock nets has the
base's shapes and vias (``scripts/clock_wires.py``: PASS), and clk_nest's
skew at SS reads 57.3 ps against the base's 57.4 ps (attempt e: 55.3 ps).
Setup and hold pass with more hold margin than attempt e (+4.8 against
+1.2 ps), on fewer changed cells (0.34% against 0.67%).

What it missed, and why:

- 302 of the 315 routing markers pair a routed net with a held one, all of
  them corner-to-corner spacing, which the kit's deck finds too (M2.S.6,
  M3.S.6). The detailed router saw the held wires as special wires and did
  not hold its new wires to the corner rule against them. 12 markers pair
  two held nets and one two routed nets; their cause was not found.
- 13 pins over 100 ps, on touched nets whose new routes run on lower
  layers than the base's: ``net8832`` (pins to 121.5 ps at SS) had 44 of
  its 94 um on M6 and 20 on M7 in the base and 49 of 88 um on M2 on the
  first pass's database; 330 of the 1,043 touched nets had no base guides that reach every
  pin and were routed globally.
- The repair's targets stayed at 90 ps for both selection and repair: the
  measurement that would set them apart (held nets' slews moved by at most
  +14.8 ps here, from drivers' input slews on touched nets, not from their
  own wires) needs the touched nets' layers mended first.

Not run on attempt j: ``make eco-report`` (its run has the stepping B
reports of attempt e in the build folder, since ``make reports`` was not
run again; the script was seen to fail on a missing build folder), the scan
flush, the views and ``make reports`` of stepping B. ``make eco-check``'s
result on attempt j, at commit 588bf91:

.. code-block:: text

   registers and macros: 5847 in the base, all unchanged in master and place
   cells: 45580 placed, 143 added, 13 moved, 498 resized
   added or moved: 156 of 45580 (0.34%, limit 3.0%, judged by sign-off)
   hold buffers: 5139, 374.63 of 6214.27 um2 of cells (6.03%, limit 8.0%)
   hold buffers added by the ECO: 9, 0.66 um2 (0.01%)
   eco_budget: PASS
   clock_wires: 789 clock nets of the base compared, 0 of them without wires in the base
   clock_wires: PASS every clock net's shapes and vias are as in the base

The clock check's bad input (``tests/cases/eco_clock_wire.tcl`` on attempt
j's database, as ``make eco-check-case`` runs it) failed as it must:
``clock_wires: FAIL clock net clk_fab differs: ...`` and ``FAIL 1 clock
nets differ or are missing``.

Stepping B therefore stays as released in release 1.0 (attempt e, commit
7d5a442); the held-wire ECO is the repository's stepping B flow from this
commit on, and is not signed off.

Attempt k: held wires as obstructions in detailed routing too
--------------------------------------------------------------

Cause of attempt j's corner-spacing markers, read on its routed database:
with ``drt::check_drc`` (the router's own checker) over a 6 um box around
one of sign-off's markers (M3, between the touched net ``net9358`` and the
held net ``_00101_``), the marker was found with every net as routed (1
marker), not with the held nets made special as the route stage makes them
(0), and again with the held shapes laid as obstructions (1). The router's
checker skips the corner rule against special wires, not against
obstructions. Attempt k's route stage (eco/route.py):

- keeps the held shapes as obstructions through the detailed route as
  well, vias' metal included (1,440,925 obstructions). The router's memory
  went from 16 to 35 GB with them. Those more than 2 um from every route
  guide of a net to route are dropped before the detailed route, which
  dropped only 84,336, since the touched nets reach across the block;
- finds the held nets in a marker by their shapes, since a marker against
  an obstruction names only the routed net (``held_in``, 5 nm of reach);
  clock nets are never taken;
- gives touched nets that are routed globally and span 20 um or more the
  clock's layers (M4 to M7) for the global route, as clock nets for its
  length only (98 nets; their guides: M6 41%, M7 17%, M4 and M5 23%, M1 to
  M3 18% at pins).

The repair was unchanged (143 cells added, 13 moved, 1,043 touched nets).
``make stepping-b THREADS=8``:

.. code-block:: text

   pass1 (1,279 s): markers by iteration 7171, 654, 520, 178, 117, 101, 101, 89, 89
                    (59 end-of-line keep-out, 14 shorts, 11 spacing, 4 end-of-line, 1 corner)
   pass2 (448 s):   22 held nets in the markers lose their wires, 21 touched nets routed again; 0 markers
   pass3 (36 s):    nothing to route; 1,065 nets routed (1,043 touched, 22 blockers)
   5_3_vt: 16 drivers of pins over 97 ps one flavour faster; 6_final: setup +10.7 ps, hold +5.1 ps (flow)

``signoff run signoff/cfc_b.toml -j 12 --record`` (commit 588bf91's
pending rows still in place; the figures it wrote were not kept):

.. code-block:: text

   FAIL  routing      pending/*: nothing fails under the pending row cfc_b:routing: remove the row
   FAIL  drc          pending/*: nothing fails under the pending row cfc_b:drc: remove the row
   OPEN  electrical   slew/func/SS 11 pins over; worst _51618_/A1 0.1138 ns, place9995/A 0.1137 ns
   PASS  frozen, equiv, slack, corners, gatesim, power, ir, lvs, macros, goals and the rest
   figures: setup_slack_ns=0.01066 hold_slack_ns=0.004543 eco_changed_pct=0.34226 eco_nets_rerouted=996

Routing and the kit's deck found no marker: only the pending rows, under
which nothing failed any more, failed them. ``make eco-check`` on attempt
k's database passed (0.34% of cells added or moved, hold buffers 6.03%,
``clock_wires: PASS`` for all 789 clock nets). The electrical miss is two
nets, read with the flow's extraction and stepping B's constraints at SS
(base: the base's parasitics; repair: the base's parasitics with the
repair's cells):

.. code-block:: text

   net9996   driver BUFx3_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL, 2 loads
             base 113.6 ps, repair 83.5 ps, after the route 113.8 ps
             wire by layer (um): base M2 9, M3 5, M4 35, M5 3, M6 36; ECO M2 18, M3 9, M4 39, M5 6, M6 24
   net11529  driver BUFx5_ASAP7_75t_L -> BUFx8_ASAP7_75t_SL, 35 loads
             base 100.1 ps, after the route 102.5 ps
             wire by layer (um): base M2 10, M3 19, M4 12, M5 4, M6 3, M7 3; ECO M2 19, M3 27, M4 7, M5 1

net9996 was routed in the first pass inside the base's guides, and its new
wire still has twice the base's M2 and a third less M6. net11529 was in
first-pass markers; the second pass routed it globally, without guides.
Held pins over 60 ps moved by at most +15.5 ps against the base (from
their drivers' input slews), and none passed 94.9 ps; of the held pins at
85 to 90 ps in the base, the largest rise was +7.7 ps.

Attempt l: fewer obstructions, guides kept, long nets on upper layers
----------------------------------------------------------------------

Three tries, each from the same repair:

- First try: attempt k's route, with the base's guides of touched nets
  widened by two gcells (1.14 um) where that made them reach every pin (178
  more nets kept guides, 152 were routed globally), the held nets' and the
  first pass's guides kept for the later passes, and obstructions within
  2 um of a guide on any layer (1,368,404). The router grew from 31 to
  49 GB in the first pass's stubborn-tiles iteration (the ninth), and the
  kernel stopped it (``Out of memory: Killed process ... openroad.bin``).
- Second try: obstructions only within 0.5 um of a guide on their own
  layer (944,316; the router's rules that it skips against special wires
  are between shapes of one layer), and the first pass ends before the
  stubborn-tiles iteration. Peak 31.8 GB on the machine. Markers: first
  pass 75 (iteration 7), second pass 1 (22 held nets and 22 touched nets
  routed again, 43 of them in their own guides), third pass 2: an
  end-of-line keep-out and a corner on M2 between ``net11508`` and a held
  wire 27 nm from the marker's box, beyond the 5 nm within which the passes
  looked for held nets. The threshold stage took 15 drivers faster; the
  flow's extraction then read ``net8832`` at 128.3 ps (it had kept widened
  base guides, and was not routed globally as in attempt k) and
  ``net9996`` at 118.3 ps. Stopped.
- Third try (attempt l): no widened guides. Every touched net that spans
  20 um or more is routed globally on the clock's layers, base guides or
  not (397 nets); the other touched nets keep the base's guides where they
  reach every pin (414) or are routed globally (242). Passes after the
  second look for held nets within 50 nm of a marker, the end-of-line
  keep-out's reach, and a fourth pass follows the third.

Attempt l's route (1,259 s, 505 s, 181 s and a fourth pass with nothing to
do; 8 threads, peak 31.8 GB on the machine): first pass 84 markers after
iteration 7, second pass 1 (23 held nets, 26 touched nets routed again),
third pass 0 (4 more held nets), 1,069 nets routed (1,043 touched, 26
blockers). The threshold stage took 15 drivers faster.
``signoff run signoff/cfc_b.toml -j 12``, with the pending rows of routing
and DRC taken out (it was stopped during the routing check, to give attempt
m's route the memory):

.. code-block:: text

   FAIL  drc          rule/M3.S.6: 13 of 'Min. corner-to-corner spacing between two M3 : 20nm'
   OPEN  electrical   slew/func/SS 3 pins over; worst place10029/A 0.1142 ns, place9984/A 0.1034 ns
   PASS  frozen, equiv, slack, corners, gatesim, lvs, parasitics, grid, crossings, rtl, mutants

The corner markers are where the router's new wires left their guides by
more than the 0.5 um within which held shapes stood as obstructions. The
slews over 100 ps are on two touched nets: ``net10030`` (65 um, one load;
102.4 ps in the base with BUFx2, 75.1 ps on the base's wires with the
repair's BUFx3 SLVT) was in a first-pass marker and was routed again in the
second pass with 42 of its 92 um on M2 and M3, though its guides ran on M6;
``net9985`` read 103.4 ps (93.8 ps in the base). ``net8832`` and
``net9996``, the misses of attempts j and k, read under 95 ps.

Attempt m: attempt k's obstructions, routed again on slow pins
---------------------------------------------------------------

Attempt m keeps attempt k's obstructions (held shapes within 2 um of a
guide on any layer; 1,337,573), and attempt l's long nets on the clock's
layers, guides kept in later passes, 50 nm reach from the third pass and
fourth pass. New in it:

- each later pass extracts the previous pass's wires (the flow's rules, as
  the threshold stage does) and routes again every touched or blocker net
  with a pin over 95 ps at SS (``SLEW_REROUTE``), as well as the nets in
  the markers;
- the route passes and the sign-off runs of ``make signoff`` take turns on
  a lock (``MEMORY_LOCK`` in the Makefile), since a pass took up to 36 GB
  and a sign-off run about 10 GB more on this 48 GB machine.

Its first try ended its first pass after iteration 7, as attempt l did;
the router's stubborn-tiles iteration came as the eighth this time, grew
from 35 to 49 GB, and the kernel stopped it. The first pass now ends after
iteration 5.

Attempt m's route (``make stepping-b THREADS=8``; the first pass of the
first try, which is the same code path, kept): first pass 84 markers after
iteration 5, second pass 2 (23 held nets, 39 touched nets routed again, 16
of them for pins over 95 ps), third pass 0 (4 held nets, 14 touched, 13 of
them slow), fourth pass 0 (10 touched nets, all slow), 1,069 nets routed
(1,043 touched, 26 blockers); 450 s for the fourth pass, each later pass's
extraction 56 to 83 s. The threshold stage took 11 drivers faster.

Routing a slow net again did not bring it under the limit: the same nets
came back pass after pass (``_18821_``, ``net8903``, ``net11322``,
``net7310``), and the flow's extraction of the second pass's database read
``net9985`` at 128.9 ps, ``_18821_`` at 122.2 ps and ``net8903`` at 119.5
ps. After the fourth pass and the threshold stage the flow's extraction
read 8 pins over 100 ps at SS, worst 113.2 ps (``net8927``), then
``net11322`` 111.4 ps, ``net8903`` 106.5 ps and ``net9994`` 103.4 ps.

What limits the electrical limit on the held-wire ECO, from attempts h to
m: the detailed router, among held wires, takes some touched nets along M2
and M3 where the base ran them on M4 to M7, even inside the base's guides
(net9996, attempt k) or guides on M6 (net10030, attempt l), and a net
routed again comes out no better. The repair's figure for a changed net
rests on the base's wires or the placement estimate, so it does not see
this. Not tried: repairing long touched nets against an estimate on M2
and M3 wires, so that their slews hold whichever layers the router takes,
or holding their routes to upper layers by rule.

``signoff run signoff/cfc_b.toml -j 12`` on attempt m (commit 31c32ad's
route stage), run beside a CI trial: SIGNOFF FAIL. Routing and the kit's
deck found no marker; they failed only on their pending rows, under which
nothing failed. Electrical: 8 pins over 100 ps at SS, worst
``_37712_/A2`` 113.2 ps. Record failed against release 1.0's cfc_b
figures. Everything else passed. ``make eco-check``: PASS (0.34%, hold
buffers 6.03%, 789 of 789 clock nets as in the base).

Attempt n: a faster flavour before a larger size
------------------------------------------------

On attempt m every pin over 100 ps at sign-off was on a net whose driver,
a placement buffer, the repair had sized up (``place8927`` BUFx2 to BUFx3,
``place11323`` and ``place9994`` BUFx3 to BUFx4; 57 to 77 um to their
loads, on M6 in the base, 17 um of M2 and 17 of M3 after the ECO for
``net8927``). A larger size moves the driver's pins, so the net loses its
wires and is routed again; the faster flavour of the same size keeps every
pin and wire. Attempt n's repair (eco/repair.tcl) takes a driver one
flavour faster first, RVT to LVT and LVT to SLVT, and a size larger only at
SLVT, in up to eight passes; targets as before (90 ps and 90 ps):

.. code-block:: text

   [INFO FLW-0082] data slews pass 0: 622 nets over 90 ps, or changed and over 90 ps, at SS; 491 drivers resized
   [INFO FLW-0082] data slews pass 1: 205 nets over 90 ps, or changed and over 90 ps, at SS; 73 drivers resized
   [INFO FLW-0082] data slews pass 3: 133 nets over 90 ps, or changed and over 90 ps, at SS; 0 drivers resized
   [INFO FLW-0083] 133 nets buffered beside their drivers
   [INFO FLW-0084] 142 cells added, 5 moved, 70 of the rest resized; 461 nets touched

("resized" there counts flavour changes too.) Against attempt m the
repair resized 70 cells' shapes instead of 331 and touched 461 nets
instead of 1,043. Route (``make stepping-b THREADS=8``): first pass 79
markers after its last iteration (926 s, 31.3 GB peak), second 4, third
0, fourth 0; 479 nets routed (461 touched, 18 blockers). After the
threshold stage the flow's extraction read 6 pins over 100 ps at SS, worst
``_38932_/A2`` 112.4 ps (``net8904``), then ``place10007/A`` 111.2 ps
(``net10008``), ``_39378_/A2`` 110.5 ps (``net8926``) and one clock gate's
enable 101.8 ps (``net7052``): again buffers sized up by the repair, with
57 to 64 um to their loads, routed again in every later pass.

The first pass's extraction against the repair's figures on the base's
wires (a probe, not in the flow): touched nets read 12 to 30 ps higher
(``net10008`` 71.6 to 101.5 ps, ``net11318`` 84.7 to 112.7 ps), and one
held net, whose wire is the base's to the last shape (48 um on M6), 17.2
ps higher (``_12392_`` 89.3 to 106.4 ps): its extracted capacitance went
from 9.47 to 11.76 fF with the new wires beside it.

Attempt o: lower targets (stopped)
----------------------------------

Attempt o took the figures above as margins: a faster flavour for every net
over 80 ps on the base's wires, and changed nets repaired to 70 ps. Its
repair took 1,380 drivers a flavour faster or a size larger in its first
pass, left 322 changed nets over 70 ps that sizing could not reach, sized
a buffer beside a driver to the largest size at 125.0 ps on the placement
estimate, and touched 489 nets. Its first route pass stood at 53 markers
after its fourth iteration, so the router began its stubborn-tiles
iteration as the sixth; it grew from 32 to 49 GB and the kernel stopped
it. Attempt o was not continued: its targets would not have reached the
nets above (``net10008`` read 30 ps over its 71.6 ps figure), and its
repair's code is not in the flow.

Attempt p: split the last slow nets
-----------------------------------

Attempt p is attempt n's repair and four route passes (their outputs kept;
the fourth pass's files renamed ``5_2_route_pass4.*``), then two new
stages in eco/eco.mk:

- ``eco/split.tcl`` reads the fourth pass's extracted wires
  (``eco/slow_nets.tcl`` in a session of its own) and splits each touched
  net with a load over 95 ps at SS: a BUFx4f halfway between the driver and
  the centre of the loads over 95 ps, driving those loads only, placed
  with every other cell locked. A held net over 95 ps is not split and is
  named in the log;
- a fifth route pass routes both halves of each split net.

The first try gave the buffer every load of the net. ``net7052``'s driver
has 13 loads within 12 um and one clock gate's enable 50 um away, and with
all 14 behind the buffer the threshold stage read 15 pins over 100 ps,
worst 132.9 ps at that enable; the four placement-buffer nets were under
the limit. The second try, the flow of commit 63f19f8:

.. code-block:: text

   [WARNING FLW-0114] net _12392_ is over the limit but keeps the base's wires; it is not split
   [INFO FLW-0117] net8904 split by split_buffer_119479 at (148.5, 74.9) um, driving 2 of its loads: _39629_/A2 _38932_/A2
   [INFO FLW-0117] net10008 split by split_buffer_219480 at (118.5, 33.8) um, driving 1 of its loads: place10007/A
   [INFO FLW-0117] net8926 split by split_buffer_319481 at (149.8, 75.4) um, driving 2 of its loads: _39378_/A2 _37712_/B1
   [INFO FLW-0117] tie_loser_value\[2\] split by split_buffer_419482 at (78.4, 36.2) um, driving 2 of its loads: place9987/A _49597_/B
   [INFO FLW-0117] net7052 split by split_buffer_519483 at (113.9, 26.6) um, driving 1 of its loads: u_tree.g_loser\[6\].u_loser_gate.u_icg/ENA
   [INFO FLW-0117] net8930 split by split_buffer_619484 at (149.7, 77.7) um, driving 2 of its loads: _39348_/B1 _37473_/A2
   [INFO FLW-0119] 6 nets over the limit split, 12 nets to route
   [INFO FLW-0097] 485 nets routed (467 touched, 18 blockers), the rest kept their wires; 0 violations
   5_2_split 45 s, 5_2_route_pass5 287 s, 5_3_vt 82 s, 6_final 129 s

The threshold stage then read no pin over 100 ps at SS (setup +10.4 ps,
hold +5.9 ps on its extraction) and took one driver a flavour faster, for
the held ``_12392_``. ``make eco-check``: PASS (148 cells added, 5 moved,
0.34% of 45,585; hold buffers 6.03% of the cell area, 9 added by the ECO;
789 of 789 clock nets' shapes and vias as in the base).

``flock build/.memory.lock signoff run signoff/cfc_b.toml --record -j 12``
on attempt p: SIGNOFF PASS, 29 passed (not applicable: antenna, rebuilt,
levels, faults, record). Setup +10.4 ps at SS (``u_tree.select3[4]_reg``
to the level-2 SRAM's address), hold +3.7 ps at FF with 10 ps of
uncertainty, worst slew 94.0 ps at SS (``place7542/A``), clock slew 38.5
ps at TT, IR drop 1.49% on VDD and 1.57% on VSS, 0 changes in each frozen
item, routing and the kit's deck without a marker, 148 cells added and 5
moved (0.34%), 476 nets rerouted against the goal of at most 485 (the nets
the ECO routed, build/cfc_b/5_2_route.routed). Its figures replaced release
1.0's cfc_b rows in runs/signoff.csv. The layout picture is
runs/9_stepping_b.png (the final stage's).

Release 1.1 (commit 63f19f8) is attempt p: ``make -j2 signoff THREADS=8``
and ``make release`` on a clean checkout of that commit, with this build
folder, passed at both levels (runs/release_1.1.rst).
A rebuild of stepping B from an empty folder at commit 63f19f8, in one
``make stepping-b``, gave attempt p's final database, DEF and netlist byte
for byte (runs/release_1.1.rst).
