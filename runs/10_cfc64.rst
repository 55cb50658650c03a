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
