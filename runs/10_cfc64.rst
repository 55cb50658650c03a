Run 10_cfc64: the derivative cfc64, floorplan to sign-off
=========================================================

Run 10 builds the derivative cfc64 (``KEY_BYTES`` = 64, eight macros,
stepping B's limits from the first run) with the flow of this commit's
parent line, in build/cfc64 at 7 threads (``make final-64``), and reads it
with ``signoff run signoff/cfc64.toml``. It also rebuilds cfc's stages whose
scripts changed, to check that cfc is unchanged.

Bank place
----------

The floorplan places a single key-store bank ``KEY_BANK_OFFSET`` um from the
west end of the west arm. Three placements, built to detailed placement at 4
threads in folders of their own from the same netlist and floorplan script,
were read by scripts/floorplan_figures.tcl (half-perimeter lengths of the
nets on the key-store macros' write and read pins, slack at SS on the
placement estimate by the unit of the endpoint, and a global route with the
flow's layer adjustments).

.. list-table::
   :header-rows: 1

   * - Offset
     - 0 um (west end)
     - 21.6 um
     - 43.2 um
   * - room between bank and inner corner
     - 66.5 um
     - 44.9 um
     - 23.3 um
   * - cells after placement
     - 38,438
     - 39,181
     - 39,961
   * - timing repair buffers
     - 8,611 (786.7 um2)
     - 9,354 (843.6 um2)
     - 10,134 (941.2 um2)
   * - worst setup slack at SS (placement estimate)
     - +4.3 ps
     - +5.3 ps
     - +4.0 ps
   * - worst setup slack into u_tree / u_compare / u_key_fetch
     - +4.3 / +56.8 / +121.6 ps
     - +6.2 / +123.8 / +64.0 ps
     - +6.3 / +4.0 / +6.7 ps
   * - write bus (288 nets), mean / longest half perimeter
     - 32.2 / 61.8 um
     - 27.5 / 65.8 um
     - 36.3 / 64.6 um
   * - read bus (288 nets), mean / longest half perimeter
     - 33.7 / 63.2 um
     - 40.4 / 71.4 um
     - 36.7 / 72.4 um
   * - global route wire length
     - 359,263 um
     - 395,107 um
     - 560,227 um
   * - global route overflow (M5 / M6 usage)
     - none (7.4% / 16.5%)
     - none (11.5% / 27.4%)
     - 4,158 after 50 extra iterations (31.6% / 35.2%)

The west end was chosen (doc/plan.rst, Derivative cfc64). Its M6 map at
placement (left: west end; right: 43.2 um) is hottest just under the
notch's floor and around the tree macros, without an overflowing cell:

.. image:: 10_cfc64_m6_west.png
   :width: 300

.. image:: 10_cfc64_m6_east43.png
   :width: 300

The chosen floorplan was placed again at the level's 7 threads, which gave
the same cell count (38,438) and repair figures.

cfc unchanged
-------------

The routed-database repair (flow/eco.tcl) and the threshold stage
(flow/eco_vt.tcl) now take their targets from the loaded SDC, and the
floorplan script and the make rules changed. On the build folder of release
1.1 (run 9's base, attempt p's stepping B), ``make final THREADS=8`` ran
the floorplan stage again (its database equal to the released one by md5,
so no later stage but those whose scripts changed ran) and the repair and
threshold stages: 5_3_eco.odb (2,444 s) and 5_4_vt.odb came out equal by md5
to the released ones (994a6cd7...). The final stage's inputs were therefore
unchanged, its content stamp did not change and it did not run: the final
database, DEF and netlist are the released ones (643cbdca..., 1702d821...,
aa7f9e8e...), which the final stage makes from an equal input. ``make
stepping-b THREADS=8`` ran stepping B's threshold stage again (75 s): its
database and the final database, DEF and netlist of stepping B are equal by
md5 to attempt p's; only the written SDC, whose rule has no content stamp,
was written again.

The clock stage's rule for long gate taps (attempt 2, below) changed
flow/cts.tcl. ``make final THREADS=8`` ran cfc's clock stage again (2,000 s):
the rule placed no repeater on cfc (its longest gate tap is 63.5 um), the
stage's tree database (4_cts_tree.odb) is equal by md5 to the released one,
and the global-route stage's content stamp, which holds the md5 of
4_cts.odb, was left unchanged, so no later stage ran. (A second make started
by hand on the same folder was stopped during its own clock stage, and its
removal of the unfinished 4_cts.odb was undone with the released file, whose
md5 gives that same stamp.)

Attempt 1: first full sign-off
------------------------------

The flow as committed in the derivative's first commit, bank at the west
end, built to GDS at 7 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - time
     - setup WNS at SS
     - hold at FF (10 ps)
     - notes
   * - placement
     - 306 s + 310 s
     - +4.3 ps (ideal clocks)
     -
     - 38,438 cells, 8,611 repair buffers, utilization 57.8%
   * - clock stage
     - about 25 min
     - +13.8 ps
     - +6.9 ps
     - clk_nest skew 42.3 ps at FF; fakerams 11.7 ps ahead at FF
   * - global route
     - 332 s
     - -1.1 ps
     - +9.1 ps
     - no overflow; 62.4% utilization; one data pin over 100 ps on the estimate
   * - detailed route
     - 2,287 s
     - -6.3 ps (extracted)
     - +1.1 ps
     - 0 violations; 14 pins over 100 ps (3 of them clock-gate and delay-buffer inputs)
   * - repair on the routed database
     - about 40 min
     - +14.5 ps
     - +7.7 ps
     - targets from the loaded SDC: 80 ps slew target (72 drivers sized), hold to 10 ps over the uncertainty; 298 nets changed their pins
   * - threshold swaps
     - 87 s
     - +14.5 ps
     - +7.7 ps
     - one driver over 95 ps a flavour faster
   * - final
     - 119 s
     - +14.5 ps
     - +7.7 ps
     - 3 clock pins over 100 ps in the final report (worst 121.6 ps)

``signoff run signoff/cfc64.toml`` (inside ``make signoff-64``) gave SIGNOFF
FAIL: 27 checks passed, electrical failed and record had no row yet.
Electrical: 4 pins over 100 ps at SS, worst u_key_fetch.u_carry_gate.u_icg/CLK
121.6 ps and u_key_fetch.u_kw_gate.u_icg/CLK 121.4 ps (3 pins at TT and FF,
worst 116.4 and 115.4 ps). Both gates and a delay buffer (clock_delay16033,
113.5 ps at SS in the final report) hang 117 to 119 um from the level-1
buffer clkbuf_1_0__f_clk_nest, to which the clock stage's gate balancing had
moved them up; the routed-database repair sized that buffer to BUFx16f, its
largest, and the pins stayed over. Everything else passed: setup +14.5 ps,
hold +7.7 ps at FF, LVS, DRC, IR drop, gate-level simulation, bench,
coverage, mutants, crossings, equivalence. Sign-off's figures: die area
21,667 um2 (the L's bounding box, the figure its die_area_um2 goal reads),
core 20,379 um2, cell area 6,349.8 um2, power 45.96 mW, 31,408 cells after
synthesis. The own checks passed: 12 of 12 scan chains shift, four-state
check, floorplan check (56.1% at global placement), utilization 62.5% of the
L core, SLVT 3.9% (1,863 of 47,789), clk_nest skew 61.8 ps and insertion
315.1 ps at SS.

The fix is at the cause, in the clock stage: an input of a clock gate or a
delay buffer further than 100 um from its driver gets a BUFx12 repeater
halfway (flow/cts.tcl, long gate taps). The longest such tap under the limit
was 87.6 um, and cfc's longest is 63.5 um.

Attempt 2: clock taps repeated
------------------------------

The flow of commit 4b2114c (long gate taps in the clock stage), built again
from the clock stage at 7 threads (``make final-64``).

.. list-table::
   :header-rows: 1

   * - Stage
     - time
     - setup WNS at SS
     - hold at FF (10 ps)
     - notes
   * - clock stage
     - 2,310 s
     - +13.8 ps
     - +6.5 ps
     - four repeaters on gate and delay-buffer taps of 115.7 to 131.7 um; clk_nest skew 64.2 ps at SS, 46.6 ps at FF
   * - global route
     - 457 s
     - +1.6 ps
     -
     - no pin over 100 ps on the estimate
   * - detailed route
     - 2,973 s
     - +12.1 ps (extracted)
     - +3.7 ps
     - 0 violations; no clock pin over 80 ps at SS; 13 data pins over 100 ps, worst 154.0 ps
   * - repair on the routed database
     - 2,973 s
     - +12.7 ps
     -
     - 43 then 6 drivers of pins over 80 ps, 43 sized; 398 nets changed their pins
   * - threshold swaps
     - 86 s
     -
     -
     - no driver over 95 ps could take a faster flavour
   * - final
     - 132 s
     - +12.7 ps
     -
     - worst slew 117.3 ps (u_key_fetch.in_data[107]_reg/SI)

``signoff run signoff/cfc64.toml --record`` gave SIGNOFF FAIL: 27 checks
passed, electrical was open (its pending row) and record failed, since the
figures it wrote are not compared in the same run; those rows were not kept,
as the layout is not signed off. Electrical: every clock pin is under 100 ps
now; 8 data pins are over at SS (none at TT or FF), worst
u_key_fetch.in_data[107]_reg/SI 117.3 ps and _41166_/B 117.0 ps, on four
nets driven by key fetch's input flops (in_data[93], in_data[98] and the
scan predecessors of in_data[107] and in_par[14]; the two scan nets'
drivers were not read). The routed-database repair left them: its last
sizing pass sized none of the 3 drivers it found over 80 ps, and its
buffering skipped 312 nets within 30 ps of failing setup; which of the two
held each of these nets was not read. The threshold stage keeps every
flop's master. Sign-off's figures: setup
+12.7 ps, hold +2.0 ps at FF with 10 ps of uncertainty (thin: attempt 1 had
+7.7 ps), cell area 6,324.8 um2, wire 346,000 um, power 45.84 mW, die area
21,667 um2. The own checks passed: 12 of 12 chains shift, four-state check,
floorplan check, utilization 62.3% of the L core, SLVT 3.9% (1,864 of
47,447), clk_nest skew 73.6 ps and insertion 319.9 ps at SS.

The next fix is at the cause, in the routed-database repair: a net driven
by a flop with a pin over its target gets a buffer beside the flop, as
stepping B's repair does from 80 ps, whatever its setup slack, and the
hold margin of that stage is to be read again against the 2.0 ps left.
