# cfc

cfc is the checked compare-and-form-codeword sort unit of a mainframe core.
It merges up to 64 sorted runs of records with keys of up to 128 bytes, using
offset-value codewords so that most decisions skip the full-key compare. It
takes keys from the L2 in 64-byte beats with byte parity, keeps the current
and next key of every stream in six SRAM macros, decides each record in a
64-leaf tree of losers (two levels in SRAM, four in flops) and sends the
merged records with their codewords to the core's store queue. Every stored
structure carries parity; a step with a parity error is replayed once before
a machine check is raised. Configuration and the error log sit on a 32-bit
AHB-Lite port on the asynchronous fabric clock.


![routed design, run 11_route](runs/11_route.png)

cfc is signed off in stepping A on run 11_route: `make final THREADS=8`
from an empty build folder with the RTL, constraints and flow of commit
7fd4c86 (the stages up to detailed routing ran at commit 63e6f9c, whose
inputs to them are the same), and the whole `signoff run signoff/cfc.toml --record` on it ended
in SIGNOFF PASS in modes func and shift, wrote its figures into
runs/signoff.csv, and every own check passed (runs/11_route.rst). The
views of run 11 are built and checked by `make views views-check`.

Stepping B is signed off on run 11_stepping_b (runs/11_stepping_b.rst):
`make stepping-b THREADS=8` on run 11's final database with the flow of
commit 7353e72, and the whole `signoff run signoff/cfc_b.toml --record` on
it ended in SIGNOFF PASS and wrote its figures into runs/signoff.csv; the
ECO check, its views and their check, the scan flush, the reports and the
ECO report all passed. The ECO added 153 cells and moved 4 (0.34% of
46,149, against 3%), routed 424 nets and kept every other net's wires,
clock nets included (`make eco-check`), and met hold at FF with 10 ps of
uncertainty (+4.1 ps) and 100 ps of maximum transition (worst 95.1 ps).

Release 1.2 (commit ef42ff2) is run 11 and its stepping B: `make release`
passed the release bars at both levels (runs/release_1.2.rst). Releases 1.0
(commit 7d5a442) and 1.1 (commit 63f19f8) hold the RTL before commit
fd5fb72 and the layouts of run 9 and its stepping B (runs/release_1.0.rst,
runs/release_1.1.rst).

A derivative for keys of up to 64 bytes, cfc64, is in layout as a level of
its own (doc/plan.rst, Derivative cfc64): the same RTL at `KEY_BYTES` = 64
with 8 macros, top cell `cfc`, on its own smaller L (185.76 x 116.64 um box)
and with stepping B's limits from its first run (signoff/cfc64.toml). Its
bench passes on the present RTL (`make bench-64`). Its two layouts (run
10_cfc64) were built from the RTL before commit fd5fb72 and are not signed
off: attempt 1 missed the 100 ps transition limit on 4 clock pins (worst
121.6 ps), and attempt 2, with repeaters on long clock-gate taps, on 8 data
pins driven by key fetch's input flops (worst 117.3 ps), with hold at FF
met by only +2.0 ps. signoff/pending lists cfc64's electrical miss and its
missing record.

The specification is doc/plan.rst, the ports and registers are in
doc/interface.rst, the review of the plan is doc/design_review.rst, and the
notes for chip integration are doc/integration.rst.

## Targets and results

Stepping A's layout, timing, power and drop figures come from run 11_route
(commit 7fd4c86) as read by the whole `signoff run signoff/cfc.toml
--record` in modes func and shift, and recorded in runs/signoff.csv; its
bench, coverage and mutant figures come from the same run. Stepping B's
column is run 11_stepping_b (flow of commit 7353e72), read the same way by
the whole `signoff run signoff/cfc_b.toml --record`. Timing is at SS (0.63
V, 100 C), TT and FF with extracted parasitics, 5% derates and 10% on the
macros.

| target | limit | stepping A (run 11_route) | stepping B (run 11_stepping_b) |
|---|---|---|---|
| nest clock, setup at SS | 1111 ps, no violation | met, +7.2 ps (TNS 0) | met, +10.2 ps (TNS 0) |
| fabric clock | 3333 ps | met, +1472.7 ps (final stage) | met, +1473.0 ps (final stage) |
| hold at SS, TT and FF | no violation, 5 ps uncertainty (B: 10 ps) | met, worst +10.6 ps at FF | met, worst +4.1 ps at FF with 10 ps |
| scan shift | 10 ns on both clocks | setup +381 ps, hold +10.6 ps; all 12 chains shift in simulation (`make scan-flush`) | setup +382 ps, hold +4.1 ps; all 12 chains shift in simulation (`make scan-flush`) |
| max transition | 150 ps (B: 100 ps) | met, worst 128.5 ps | met, worst 95.1 ps (clock pins included) |
| clock transition | 60 ps | met, worst 43.9 ps at TT | met, worst 44.2 ps at TT |
| ECO share (B) | at most 3% of instances added or moved | - | 0.34% (153 added, 4 moved of 46,149), sign-off goal |
| hold buffers (B, own script) | under 8% of cell area | - | 6.83% (5,856 hold buffers, 426.9 of 6,253.8 um2; 8 added by the ECO), `make eco-check` |
| frozen against the base (B) | ports, logic, clock tree, pins, pin order, outline | - | 0 changes in each, sign-off |
| clock wiring against the base (B, own check) | every clock net's shapes and vias as in the base | - | 831 of 831 clock nets as in the base, `make eco-check` |
| SLVT share | at most 25% of cells | 3.9% (1,791 of 45,996), `make reports` | 4.4% (2,034 of 46,149), `make reports` |
| clock skew and insertion (own script) | reported | clk_nest 75.4 ps skew, 315.8 ps insertion at SS; fakerams 31.1 ps ahead | clk_nest 74.6 ps skew, 319.4 ps insertion at SS; fakerams 31.3 ps ahead (clock cells and wires as in the base) |
| stepping B exposure (own script) | 3% of instances, 8% of cell area | 191 instances (0.42%), 33.7 um2 (0.54%); no hold endpoint at FF with 10 ps, 639 data pins over 100 ps | - |
| utilization (own script) | reported | 57.6% of the L core (cells, taps and macros) | 57.7% of the L core |
| cells | planned about 50,000 instances, ceiling 100,000 | 45,996 placed standard cells and 11 macros (33,083 cells after synthesis; 31,408 at KEY_BYTES = 64 in run 10); the specification plans about 41,000 | 46,149 placed standard cells and 11 macros |
| outline | L, 1.6:1 box, notch 35% x 40%; die area at most 29,700 um2 | 218.16 x 136.08 um box (29,687 um2), notch 75.60 x 54.00 um | same |
| routing | signals on M1 to M7, no overflow, no DRC | no overflow, no marker | no marker; 419 nets rerouted (sign-off goal: at most 424, the nets the ECO routed), every other net keeps the base's wires |
| static IR drop | 3% per rail | VDD 1.49%, VSS 1.58% | VDD 1.49%, VSS 1.58% |
| power | reported | 62.4 mW on the workload | 62.5 mW on the workload |
| DRC and LVS | no class beyond a stock block's | pass | pass |
| gate-level simulation | every run from four starts | pass | pass |
| merge interval, codewords deciding | at most 7 cycles | 5 | 5 |
| tie cost | at most 2 cycles per 32-byte chunk | 1.5 | 1.5 |
| mean cycles per record | reported | 10.11 (L2 latency 20 cycles) | 10.11 |
| presorted runs (fetch-bound) | reported | 39.9 cycles per record | 39.9 |
| coverage | 90% of lines and branches | 98.8% of lines, 98.6% of branches | 98.8% of lines, 98.6% of branches |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |

cfc64's figures come from run 10_cfc64 (runs/10_cfc64.rst), on the RTL
before commit fd5fb72, read by the whole `signoff run signoff/cfc64.toml`
and the own checks; its limits are stepping B's from the first run.
Neither attempt is signed off.

| target | limit | cfc64 attempt 1 (flow of 55f5275) | cfc64 attempt 2 (flow of 4b2114c) |
|---|---|---|---|
| nest clock, setup at SS | 1111 ps, no violation | met, +14.5 ps (TNS 0) | met, +12.7 ps (TNS 0) |
| hold at SS, TT and FF | no violation, 10 ps uncertainty | met, worst +7.7 ps at FF | met, worst +2.0 ps at FF |
| max transition | 100 ps | not met: 4 clock pins over at SS, worst 121.6 ps | not met: 8 data pins over at SS, worst 117.3 ps; clock pins under |
| scan chains (own check) | every chain shifts | 12 of 12 chains, 5,788 scan flops | 12 of 12 chains |
| SLVT share (own script) | at most 25% of cells | 3.9% (1,863 of 47,789) | 3.9% (1,864 of 47,447) |
| clock skew and insertion (own script) | reported | clk_nest 61.8 ps skew, 315.1 ps insertion at SS | clk_nest 73.6 ps skew, 319.9 ps insertion at SS |
| utilization (own script) | reported | 51.2% at floorplan, 57.8% after placement, 62.5% final, of the L core | 62.3% final |
| cells | ceiling 90,000 | 47,789 placed standard cells and 8 macros (31,408 after synthesis) | 47,447 placed standard cells and 8 macros |
| outline | L, 1.6:1 box, notch 35% x 40% | 185.76 x 116.64 um box (21,667 um2, sign-off's die_area_um2), notch 64.80 x 47.52 um | same |
| routing, DRC, LVS | no overflow, no marker | no overflow, no marker, LVS pass | same |
| static IR drop, power | 3% per rail; reported | passed; 45.96 mW | passed; 45.84 mW |
| bench, coverage, mutants, gate-level simulation | as cfc | pass (merge interval 5, tie cost 1.5, 9.24 cycles per record) | pass |

## Closed and open

Closed: the specification and review table, the Murphi models, the Python
reference model, the full RTL with all 11 macros, the self-checking
testbench with coverage and mutants, the testbench at KEY_BYTES = 64 (`make
bench-64`), the constraints of both modes and both steppings, the flow from
synthesis to GDS with the repair and threshold stages on the routed
database, the stepping B ECO (eco/), the own reports and checks, the views
and the integration notes, `make signoff`, and sign-off of both steppings
on run 11 (above). The stepping B ECO keeps the base's wires: the repair takes
a driver a faster flavour before a larger size, so that most repaired nets
keep their wires, and lists its touched nets; the route stage holds every
other net's wires as special wires and, near the nets it routes, as
obstructions (eco/route.py, four passes, each later one routing again the
nets in the previous pass's markers and those over 95 ps on its extracted
wires); a split stage buffers each touched net still over 95 ps halfway to
its slow loads (eco/split.tcl), a fifth pass routes the halves, and a
sixth routes the nets in the fifth pass's markers, if any; the
clock-wiring check (`make eco-check`, seen to fail on attempt e's database
and on `make eco-check-case`), the ECO's report (`make eco-report`) and the
sign-off goal on rerouted nets. It was signed off on run 9 (release 1.1)
and on run 11.
Each RTL change after the freeze (commit b8f01f0) answers a failing bench
case, which its commit names.
For cfc64: its level (signoff/cfc64.toml on its locked limits, the
generated 64-byte design file, `TARGET-64`), its floorplan branch with the
bank place chosen from three placements, the floorplan check and CI on it,
the repair and threshold stages' targets from the loaded SDC and the clock
stage's repeaters on long gate taps, and two builds to GDS with their whole
sign-off (runs/10_cfc64.rst); cfc64 is not signed off (above).
The surviving mutant, the fifo_empty read-ahead (survivor 2), is proved
harmless by formal/ (`make formal`), and sign-off proves one other mutant
equivalent itself. signoff/pending holds cfc64's rows only.

Open:
- the sign-off goal on rerouted nets (signoff/cfc_b.toml) allows the nets
  that the ECO routed on run 11 (424: 401 touched by its repair and split
  stage and 23 held nets whose wires stood in a marker of an earlier route
  pass). It is a number written into the file from that run's list
  (build/cfc_b/5_2_route.routed), so a new ECO run needs it set again.
- the held-wire ECO's route stage needed up to 31 GB in its first pass on
  run 9 (36 GB on attempts k and m) and 31.6 GB on run 11, and the router's stubborn-tiles
  iteration took a first pass to 49 GB, where the kernel stopped it
  (attempts l, m and o); the first pass ends after its sixth iteration, and
  the route passes and the sign-off runs of `make signoff` take turns on a
  lock. A first pass that stalls before its sixth iteration can still reach
  the stubborn-tiles iteration (attempt o).
- the split stage's buffers are placed with every other cell locked and
  are not sized; on run 9's attempt p and on run 11 the threshold stage
  found every pin under 100 ps after it. A held net over 95 ps is not split
  but left to the threshold stage (four on run 11).
- run 11 was built by `make final THREADS=8` from an empty build folder,
  not by `make signoff`; the stages before the routed-database repair ran
  with the scripts of commit 63e6f9c, whose stage inputs equal those of
  commit 7fd4c86. Its stepping B ran in two `make stepping-b THREADS=8`:
  the first up to the fifth route pass, which left one marker, and the
  second, with the sixth pass of commit 7353e72, from the fifth pass's
  outputs renamed to the new rule's names (runs/11_stepping_b.rst). No
  empty-folder run of `make signoff` has run at the present commit, and at a fixed thread count the base was last seen to
  rebuild byte for byte in run 8 (runs/8_route.rst).
- the routed-database repair mends setup by sizing and threshold and pin
  swaps only, since moves that build buffer trees from the global routes
  stopped it on run 11 (RSZ-0074 on a route reaching two of a net's three
  pins); the stale route was not traced (runs/11_route.rst).
- run 11's stages took longer on this machine than run 9's (clock stage 53
  against 28 minutes, beside other runs; detailed route 87 against 43
  minutes, alone). The clock stage spends about half its time building and
  balancing the trees and the rest on setup repair moves that cost about
  3 s each, so setup repairs are bounded; a probe traced the cost to the
  paths that clock reconvergence pessimism removal keeps at each timing
  point. -max_iterations does not stop at its count, since every remaining
  failing endpoint still gets one move.
- weaknesses known from probes and reasoning, not yet answered by a test:
  the tree, output and key fetch targets have no same-unit ERRINJ rewrite
  case (the compare unit has one); the step loop's registers lie 20 to 80 um
  from the fakerams they address (runs/7_route.rst); the Murphi merge-step
  model leaves out the flop levels, merge start, abort, reset and the L2 and
  FIFO errors (model/README.rst); in run 8 clk_nest's skew at SS grew from
  55.7 ps after the clock stage to 86.2 ps after the routed-database repair,
  for a cause not separated (runs/8_route.rst); the AHB slave's three-edge
  write hold covers a synchronizer that resolves late, which no simulation
  can show, so a hold of two edges would pass every bench case.
- the locked limits apply stepping B's 100 ps maximum transition to every
  pin that sign-off times, clock pins included, where the specification
  names data nets. The clock stage keeps clock pins under it, so nothing is
  waived for it.
- the limits add each fakeram's macro power to its Liberty power, about
  twice the macro power of the specification; IR drop passes with it.
- cfc64 (KEY_BYTES = 64, 8 macros) synthesized to 31,408 cells in run 10.
  On the present RTL it passes every testbench run (`make bench-64`). The
  fifo_empty read-ahead mutant, which survives the bench, is proved
  harmless by `make formal` at 128 bytes only.
- cfc64's die-area goal is not among the locked limits yet; sign-off reads
  21,667 um2 (the L's bounding box) on its first placement.
- `make -j3 signoff THREADS=8` with cfc64 has not run from an empty build
  folder, so its time and peak memory (design review, D2) are not measured;
  cfc64's hand-off views, its integration notes and its release follow.
- the floorplan script's check of the macro column (FLW-0030) has not been
  seen to fail on a bad input; the floorplan check's lower-band rule, which
  holds the same column on the placed database, has (`make
  check-floorplan-case-64`).

## Use

The project needs the installed tools Yosys (with read_slang), OpenROAD,
Verilator, Icarus Verilog, SymbiYosys (sby, with yosys-abc), Python 3, the
ASAP7 platform of OpenROAD-flow-scripts in $FLOW_HOME, rumur (Debian
package, for `make model` only), and the `signoff` command, which is the
project's sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants, the outline and throughput goals through `signoff`, model self-test, four-state check, proof of the fifo_empty mutant, flow through detailed placement, early sign-off, floorplan check, each with its failing case where it has one; for cfc64 the lock check and the bench at 64 bytes, the flow through global placement, early sign-off, the floorplan check and the floorplan's own failing case |
| `make -j3 signoff THREADS=8` | rebuilds cfc to GDS (8 threads) and cfc64 to GDS (7 threads) side by side, then stepping B by its ECO, runs the whole `signoff run` on signoff/cfc.toml, signoff/cfc_b.toml and signoff/cfc64.toml and the own checks of each level (cfc: scan flush, four-state check, floorplan check, reports, views and their check; cfc_b: ECO check, views and their check, scan flush, reports; cfc64: scan flush, four-state check, floorplan check, reports); whole-design detailed routes, ECO route passes and sign-off runs take turns on one memory lock; it fails unless every verdict is SIGNOFF PASS and every own check passes. Its time from an empty build folder has not been measured with cfc64 (cfc and stepping B: about four hours in run 9, with `make -j2`; run 11's base alone took 4.3 hours of stages on this machine, with `make final`, and its stepping B 1.8 hours of stages, with `make stepping-b`) |
| `make release` | after `make signoff`: `signoff run --release` on both levels side by side |
| `make place` | synthesis, floorplan, scan, placement into build/cfc/ |
| `make final` | clock trees, routing, the routed-database repair and threshold swaps, fill, final database, DEF, netlist and GDS |
| `make scan-flush` | shifts a pattern through every scan chain of the final netlist (own check; `make scan-flush-case` must see it fail on broken chains) |
| `make reports` | own reports on the final database: stepping B exposure, utilization over the L, SLVT share, clock skew and insertion, the worst 50 setup paths (`make reports-case` must see each fail on a bad input) |
| `make views`, `make views-b` | hand-off views of stepping A in build/cfc/views and of stepping B in build/cfc_b/views: GDS, abstract, Liberty and SPEF at SS, TT and FF (one session a corner), SDC of each mode, the SDC the Liberty is written from, netlist |
| `make views-check` | own check of the views: files, Liberty read by OpenSTA, clock-to-output and insertion falling from SS to FF, supply pg_pins, one pin list in every view, abstract pins equal to the DEF's, the notch free, SDCs by mode, SPEF and GDS; prints the port arcs by interface (`make views-check-case` must see each check fail on its own bad input) |
| `make pin-table` | writes the pins by edge and layer of doc/integration.rst from the abstract and the DEF |
| `make stepping-b` | stepping B as an ECO on the routed base in build/cfc/: database, DEF, netlist, parasitics, SDC and GDS in build/cfc_b/ (`signoff run signoff/cfc_b.toml` judges it) |
| `make eco-check` | own check of stepping B against its base: flops, clock gates and macros unchanged, hold buffers under 8% of the cell area (`make eco-check-case` must see it fail on bad inputs) |
| `make TARGET-64` | any target above for the derivative cfc64 in build/cfc64/ at 7 threads, with stepping B's constraints: `synth-64`, `place-64`, `final-64`, `check-floorplan-64`, `reports-64`, `scan-flush-64`, `signoff-64` (its whole sign-off and own checks) |
| `make bench-64` | the lock check and every testbench run at KEY_BYTES = 64 through `signoff run signoff/cfc64.toml`, on the generated design file (build/cfc64/design/) |
| `make formal` | unbounded proof that the surviving read-ahead mutant of fifo_empty changes no output (`make formal-case` must see it fail on an observable mutant) |
| `make model` | both Murphi models (outside CI) |
| `signoff run signoff/cfc.toml` | the whole sign-off (needs the routed design); misses stand in signoff/pending |

The outline goal (die area at most 29,700 um2) is a figure of sign-off's
placement check. CI places the design (build/cfc/3_3_place.odb) and runs
that check and the goals on it with `-D odb=build/cfc/3_3_place.odb`, since
the die is fixed at the floorplan. The whole sign-off reads the final
database.

build/ is not committed; every result is rebuilt from the committed files.
