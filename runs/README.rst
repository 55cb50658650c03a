Runs
====

Each row is a flow run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) in mode func with 5% derates on cells and nets, 10% on the
fakerams and 30 ps of setup uncertainty on clk_nest. Utilization is standard
cells, taps and macros over the L-shaped core. Cells are standard cells
without taps. The record of each run is in the file of its name.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - Routing markers
     - Area (um2)
     - Utilization
     - Cells
     - SLVT share
   * - 1_place
     - b51aeb4
     - detailed placement
     - +3.0
     - 0
     - not timed (ideal clocks)
     - not routed
     - not routed
     - 13,116
     - 54.4%
     - 37,721
     - 4.6%
   * - 2_place
     - 3560833
     - detailed placement
     - -85.2
     - -353.3
     - not timed (ideal clocks)
     - not routed
     - not routed
     - 13,207
     - 54.8%
     - 38,571
     - 6.0%
   * - 3_place
     - 562eb2f
     - detailed placement
     - +2.1
     - 0
     - not timed (ideal clocks)
     - not routed
     - not routed
     - 13,205
     - 54.8%
     - 38,512
     - 4.1%
   * - 4_route
     - 16c64d3
     - final (sign-off)
     - -25.6
     - -338
     - -14.0 ps at FF
     - 0
     - 2 (M4), sign-off
     - 13,807
     - 49% (OpenROAD's design area over the core)
     - 44,671 placed
     - 5.3%
   * - 5_grt
     - 8c878b1
     - clock stage
     - -12.0
     - -28.1
     - +7.5 ps at FF
     - not routed
     - not routed
     - 13,698 (OpenROAD's design area)
     - 49% (OpenROAD's design area over the core)
     - 43,417
     - 6.3%
   * - 5_grt
     - 8c878b1
     - global route
     - -71.3
     - -2,085
     - -3.1 ps at FF
     - 0
     - not routed
     - 13,859 (OpenROAD's design area)
     - 49% (OpenROAD's design area over the core)
     - not counted at this stage
     - not counted at this stage
   * - 5_route
     - 8c878b1
     - detailed route, before repair
     - -79.4
     - not read
     - -6.8 ps
     - 0
     - 1 (M4), detailed route
     - 13,859 (OpenROAD's design area)
     - 49% (OpenROAD's design area over the core)
     - not counted at this stage
     - not counted at this stage
   * - 5_route
     - 8c878b1
     - final (sign-off), after the first repair round on the routed database
     - -23.6
     - -261
     - met, +2.9 ps
     - 0
     - 1 (M4), sign-off
     - 13,883 (OpenROAD's design area)
     - 57.6% (own report)
     - 48,904 placed (45,317 standard cells)
     - 7.3%
   * - 5_route
     - 1a3e178
     - final, after a second repair round (taken out)
     - -52.1
     - -988
     - +2.1 ps at FF
     - 0
     - not read
     - 13,887 (OpenROAD's design area)
     - not counted
     - not counted
     - not counted
   * - 6_grt (run 6)
     - 9f4dfc8
     - clock stage
     - +1.2
     - 0
     - +7.5 ps
     - not routed
     - not routed
     - 13,953 (OpenROAD's design area)
     - 50% (OpenROAD's design area over the core)
     - 47,150
     - 4.9%
   * - 6_grt (run 6)
     - 9f4dfc8
     - global route
     - -42.2
     - -1,460
     - -3.1 ps at FF
     - 0
     - not routed
     - 14,231 (OpenROAD's design area)
     - 51% (OpenROAD's design area over the core)
     - not counted at this stage
     - not counted at this stage
   * - 6_grt (run 6b)
     - 9f92c8c
     - clock stage
     - +23.2
     - 0
     - +6.9 ps
     - not routed
     - not routed
     - 13,788 (OpenROAD's design area)
     - 49% (OpenROAD's design area over the core)
     - 44,916
     - 4.5%
   * - 6_grt (run 6b)
     - 9f92c8c
     - global route
     - -16.7
     - -165
     - -3.1 ps at FF
     - 0
     - not routed
     - 13,922 (OpenROAD's design area)
     - 49% (OpenROAD's design area over the core)
     - not counted at this stage
     - not counted at this stage
   * - 7_route
     - 03e563a
     - clock stage
     - -3.8
     - -3.8
     - +7.8 ps
     - not routed
     - not routed
     - 13,705 (OpenROAD's design area)
     - 49% (OpenROAD's design area over the core)
     - 43,804
     - 4.0%
   * - 7_route
     - 03e563a
     - global route
     - -13.0
     - -43.1
     - -7.5 ps at FF
     - 0
     - not routed
     - not kept
     - not kept
     - not counted at this stage
     - not counted at this stage
   * - 7_route
     - 8a94253
     - final, after the routed-database repair and threshold swaps (flow's extraction, not signed off)
     - +7.8
     - 0
     - -2.1 ps at FF (TNS -2.8 ps)
     - 0
     - 0, detailed route
     - 13,875 (OpenROAD's design area)
     - 49% (OpenROAD's design area over the core)
     - 45,894
     - 4.3%
   * - 8_route
     - f7f9d3a
     - global route
     - +0.4
     - 0
     - +4.1 ps at FF
     - 0
     - not routed
     - 13,769 (OpenROAD's design area)
     - 49% (OpenROAD's design area over the core)
     - not counted at this stage
     - not counted at this stage
   * - 8_route (8a)
     - f7f9d3a
     - final (sign-off)
     - +14.4
     - 0
     - met, +8.7 ps at FF
     - 0
     - 20,809 (sign-off: patches dropped by the threshold stage)
     - 6,229 of standard cells (sign-off)
     - 57.6% (own report)
     - 45,918 placed
     - 4.3%
   * - 8_route (8b)
     - 813bb36
     - final (sign-off), swaps applied on the routed database
     - +14.4
     - 0
     - met, +8.7 ps at FF
     - 0
     - 0, sign-off
     - 6,229 of standard cells (sign-off)
     - 57.6% (own report)
     - 45,918 placed
     - 4.3%
   * - 9_route
     - d4a5379
     - global route
     - -1.3
     - -1.3
     - +8.8 ps at FF
     - 0
     - not routed
     - 13,744 (OpenROAD's design area)
     - 49% (OpenROAD's design area over the core)
     - not counted at this stage
     - not counted at this stage
   * - 9_route
     - d4a5379
     - final (sign-off, inside make signoff from an empty build folder)
     - +14.6
     - 0
     - met, +6.5 ps at FF
     - 0
     - 0, sign-off
     - 6,191 of standard cells (sign-off)
     - 57.4% (own report)
     - 45,437 placed
     - 3.8%
   * - 9_stepping_b (d)
     - d4a5379
     - stepping B ECO, final (sign-off, inside make signoff)
     - +15.2
     - 0
     - met, +4.3 ps at FF with 10 ps
     - 0
     - 0, sign-off
     - 6,214 of standard cells (sign-off)
     - not reported
     - 45,580 placed (143 added, 13 moved)
     - not reported
   * - 9_stepping_b (e)
     - 1153c02
     - stepping B ECO, final (sign-off with --record)
     - +13.8
     - 0
     - met, +1.2 ps at FF with 10 ps
     - 0
     - 0, sign-off
     - 6,231 of standard cells (sign-off)
     - see runs/9_stepping_b.rst
     - 45,723 placed (286 added, 21 moved)
     - see runs/9_stepping_b.rst
   * - 9_stepping_b (j)
     - 588bf91
     - stepping B ECO keeping the base's wires, final (sign-off, not signed off: 13 pins over 100 ps, worst 121.5 ps)
     - +12.5
     - 0
     - met, +4.8 ps at FF with 10 ps
     - 0 (global route of the touched nets)
     - 315 corner-spacing markers, sign-off
     - 6,214 of standard cells (sign-off)
     - not reported
     - 45,580 placed (143 added, 13 moved; 975 nets rerouted)
     - not reported
   * - 9_stepping_b (k)
     - working copy after 588bf91 (attempt k's route stage; this commit's differs, runs/9_stepping_b.rst)
     - stepping B ECO keeping the base's wires, held wires as obstructions, final (sign-off, not signed off: 11 pins over 100 ps, worst 113.8 ps)
     - +10.7
     - 0
     - met, +4.5 ps at FF with 10 ps
     - 0 (global route of the touched nets)
     - 0, sign-off (and none in the kit's deck)
     - 6,214 of standard cells (sign-off)
     - not reported
     - 45,580 placed (143 added, 13 moved; 996 nets rerouted)
     - not reported
   * - 9_stepping_b (l)
     - working copy after 588bf91 (attempt l's route stage)
     - as k with fewer obstructions and long nets on M4 to M7, final (sign-off stopped in its routing check: 3 pins over 100 ps, 13 M3.S.6 markers)
     - passed, figure not read
     - 0
     - passed, figure not read
     - 0 (global route of the touched nets)
     - not judged (stopped)
     - not read
     - not reported
     - 45,580 placed (143 added, 13 moved; 1,069 nets routed)
     - not reported
   * - 9_stepping_b (n)
     - working copy after b4548f0 (attempt n's repair and route passes, which commit 63f19f8's flow keeps)
     - as m with a faster flavour before a larger size in the repair, threshold stage (not signed off: 6 pins over 100 ps, worst 112.4 ps, on the stage's extraction)
     - +10.5 (threshold stage)
     - 0
     - +6.0 ps (threshold stage)
     - 0 (global route of the touched nets)
     - 0 after the fourth pass
     - not read
     - not reported
     - 461 nets touched, 479 routed
     - not reported
   * - 9_stepping_b (p)
     - commit 63f19f8's flow (attempt n's repair and four passes, split stage, fifth pass)
     - stepping B ECO keeping the base's wires, final (sign-off: SIGNOFF PASS)
     - +10.4
     - 0
     - met, +3.7 ps at FF with 10 ps
     - 0 (global route of the touched nets)
     - 0, sign-off (and none in the kit's deck)
     - 6,209 of standard cells (sign-off)
     - see runs/9_stepping_b.rst
     - 45,585 placed (148 added, 5 moved; 485 nets routed, 476 rerouted by sign-off's count)
     - see runs/9_stepping_b.rst
   * - 10_cfc64 (bank places)
     - 55f5275
     - cfc64 (KEY_BYTES = 64, stepping B's limits), detailed placement with the bank at 0, 21.6 and 43.2 um from the west end, global route of each (runs/10_cfc64.rst)
     - +4.3 / +5.3 / +4.0 (estimate, ideal clocks)
     - 0
     - not timed (ideal clocks)
     - 0 / 0 / 4,158
     - not routed
     - 9,996 / 10,069 / 10,170 (with macros)
     - 57.8% (west end)
     - 38,438 / 39,181 / 39,961
     - 3.9% / 4.3% / 4.5%
   * - 10_cfc64 (attempt 1)
     - 55f5275
     - cfc64 to GDS, bank at the west end (sign-off: all but electrical passed, 4 clock pins over 100 ps, worst 121.6 ps)
     - +14.5
     - 0
     - met, +7.7 ps at FF with 10 ps
     - 0
     - 0, sign-off
     - 6,349.8 of standard cells (sign-off)
     - 62.5%
     - 47,789
     - 3.9%
   * - 10_cfc64 (attempt 2)
     - 4b2114c
     - cfc64 to GDS with repeaters on long gate taps (sign-off: FAIL, electrical open with 8 data pins over 100 ps, worst 117.3 ps; record not kept)
     - +12.7
     - 0
     - met, +2.0 ps at FF with 10 ps
     - 0
     - 0, sign-off
     - 6,324.8 of standard cells (sign-off)
     - 62.3%
     - 47,447
     - 3.9%
   * - 11_route
     - 63e6f9c
     - detailed placement (RTL of fd5fb72)
     - +3.0
     - 0
     - not timed (ideal clocks)
     - not routed
     - not routed
     - not counted at this stage
     - 56.1% (floorplan check)
     - 38,424
     - 3.0%
   * - 11_route
     - 63e6f9c
     - global route
     - +3.2
     - 0
     - +7.1 ps at FF
     - 0
     - not routed
     - 13,773 (OpenROAD's design area)
     - 49% (OpenROAD's design area over the core)
     - not counted at this stage
     - not counted at this stage
   * - 11_route
     - 7fd4c86
     - final (sign-off with --record; make final from an empty build folder)
     - +7.2
     - 0
     - met, +10.6 ps at FF
     - 0
     - 0, sign-off
     - 6,235.2 of standard cells (sign-off)
     - 57.6% (own report)
     - 45,996 placed
     - 3.9%
   * - 11_stepping_b
     - 7353e72
     - stepping B ECO keeping the base's wires, on run 11, final (sign-off with --record: SIGNOFF PASS)
     - +10.2
     - 0
     - met, +4.1 ps at FF with 10 ps
     - 0 (global route of the touched nets)
     - 0, sign-off (and none in the kit's deck)
     - 6,253.8 of standard cells (sign-off)
     - 57.7% (own report)
     - 46,149 placed (153 added, 4 moved; 424 nets routed, 419 rerouted by sign-off's count)
     - 4.4%
