Run 11_route: the base rebuilt for three port faults
===================================================

Three faults at the ports broke rules of the interface specification. Each
was mended in the RTL (commit fd5fb72), and the testbench gained a test of
each (commit 2381ca1), which fails on the RTL before the mend and passes
after it, at 128 and at 64 bytes.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Bench case
     - Fault
     - Mend
   * - ``test=fab_reset +cut_writes``
     - A write to CONFIG cut by ``rst_fab_n`` between its address phase and
       its first data edge read back 0x0029CA52, the data that the master
       drove once in reset; a write of 0 to ERRINJ cut the same way left 4.
       The slave's logic enters reset at the third edge after the fall, and
       it took the write data and raised its request at one of the two edges
       before.
     - cfc_ahb_slave holds a write's data three edges (state HOLD) before
       its request rises, so a fall before the data edge reaches the slave
       through the reset synchronizer first, also when the synchronizer
       resolves late. Writes take three more wait states.
   * - ``test=abort +after_last_record``
     - With stream 3 empty or not loaded (or streams 3 to 7 empty) and zero
       keys in the lower streams, ``iss_ready`` stayed 1 for four cycles
       after the last record and an ABORT taken in the cycle after it
       stopped the merge with ABORTED. The start sentinel of a stream that
       never started ties with zero keys and won one more step after the
       last record, and the tree ended the merge only on an end-of-run
       winner.
     - cfc_tree ends the merge at the step that pushes the last record
       (record count 1), as it sets the last flag.
   * - ``test=errors_l2 +mchk_in_load``
     - A machine check with no merge running while a LOAD was carried out:
       stream 1's queued repeat was presented two cycles after the
       ``iss_mchk`` pulse. The drain, which raises ``flush``, started only
       when the LOAD completed.
     - cfc_control completes the LOAD with OK at once on a fatal error in
       LoadTable or LoadFetch and enters the drain, so ``flush`` rises in
       the cycle of the pulse.

On the RTL before the mend (128 bytes):

.. code-block:: text

   FAIL  bench        13 of 16 items passed
   fail run/test=errors_l2,mchk_in_load: machine check at cycle 3783, LOAD of stream 8 completed at cycle 3783
     L2 request for stream 1 (line 00000407c0, count 1) presented 2 cycles after the iss_mchk pulse
   fail run/test=fab_reset,cut_writes: write of 0000c701 to 004 on an idle bus, fabric reset 0 edges after
     its address phase: register reads 0029ca52, expected 00008080 or 0000c701
   fail run/test=abort,after_last_record: iss_ready is 1 in cycle 2 after the store queue took the last
     record, before the merge's iss_done

The registers run's ERRINJ sweeps now reach 30 nest cycles instead of 18,
because the three added wait states moved the write past the old range (the
interface specification leaves the number of wait states open). With the
mended RTL the whole bench, coverage and mutants passed at 128 bytes
(``signoff run signoff/cfc.toml --only lock,design,bench,coverage,mutants``):
98.8% of lines, 98.6% of branches, 29 of 30 mutants and 20 of 20 in control,
the survivor being the fifo_empty read-ahead mutant that ``make formal``
proves harmless. The bench at 64 bytes (``make bench-64``) passed 16 of 16.
Synthesis gives 33,083 cells (33,144 before; the LOAD's pending machine
check flag is gone).

The build
---------

Run 11 is ``make final THREADS=8`` in the checkout from an empty build
folder. The stages up to detailed routing ran at commit 63e6f9c and the
later ones at commit 7fd4c86, whose inputs to the earlier stages are the
same (the scripts and constraints of run 9 and of the cfc64 work since:
the repair and threshold stages' targets from the loaded SDC and the clock
stage's repeaters on long gate taps). The stages took 15,581 s in all,
without the two stopped repair stages. Other runs
(benches, mutants, CI trials) shared the machine during the clock stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - time
     - setup WNS / TNS at SS
     - hold
     - notes
   * - synthesis
     - 63 s
     -
     -
     - 33,083 cells, SLVT 6.6%
   * - placement
     - 419 s + 186 s
     - +3.0 ps (ideal clocks)
     -
     - 38,424 cells, SLVT 3.0%; floorplan check passed (utilization 56.1%)
   * - clock stage
     - 53 min
     - +21.5 ps
     - +6.7 ps
     - six repeaters on the key store's macro buffers; clk_nest skew 78.7 ps at SS, fakerams 34.5 ps ahead
   * - global route
     - 14 min
     - +3.2 ps
     - +7.1 ps at FF
     - no overflow
   * - detailed route
     - 87 min
     -
     -
     - 0 violations after the sixth stubborn-tiles iteration (14,316 after the first pass), 19.4 GB peak

The repair on the routed database
---------------------------------

The stage stopped at its first setup move, 4.7 ps short on 33 endpoints:

.. code-block:: text

   [INFO RSZ-0094] Found 33 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -4.655 |   -12233.9 |       -9.6 |     33 | u_tree.g_loser\[5\].held\[34\]_reg/D
   [WARNING RSZ-0075] makeBufferedNet failed for driver u_tree.select3\[2\]_reg/QN
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place8412/Y' and net 'net8412' at grid (175845, 26505): found route to 2 pins, expected 3

Rebuffering builds a buffer tree from the net's global route, and the route
of ``net8412`` reached two of its three pins. With rebuffering skipped
(commit 6a0da1f) the stage stopped at the same move with the same error, so
buffer removal and cloning build such trees too. The setup repairs of the
stage now size, swap thresholds and swap pins only (commit 7fd4c86); the
stale route itself was not traced.

With those moves (``make final THREADS=8`` again from the routed database,
the earlier stages' stamps unchanged):

.. code-block:: text

   [INFO FLW-0064] data slews pass 0: 4 drivers of pins over 130.0 ps at SS, 3 sized up
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -4.655 |   -12233.9 |       -9.6 |     33 | u_tree.g_loser\[5\].held\[34\]_reg/D
       final |       0 |      18 |        0 |      0 |     2 |    +0.0% |   15.040 |   -12224.4 |        0.0 |      0 | u_tree.g_loser\[5\].held\[35\]_reg/D
   [INFO RSZ-0032] Inserted 1457 hold buffers.
   [INFO FLW-0060] 2884 nets changed their pins

The reroute of the 2,884 changed nets began with 14,557 markers and ended
with none (82 minutes, 21.2 GB peak), and the whole stage took 87 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - time
     - setup WNS at SS
     - hold at FF
     - notes
   * - repair on the routed database
     - 87 min
     - +7.2 ps (extracted)
     - +11.2 ps
     - 3 slew drivers sized, 18 cells resized for setup, 1,457 hold buffers
   * - threshold swaps (no wire change)
     - 2 min
     - +7.2 ps
     -
     - no swap
   * - final
     - 4 min
     - +7.2 ps (clk_fab +1,472.7 ps)
     - +10.3 ps
     - worst data slew 128.5 ps at SS (u_key_fetch.beat_data[12]_reg/SI)

Setup after the repair (+7.2 ps) is half of run 9's +14.6 ps; the stage's
own setup repair ended at +15.0 ps on its estimate, and the reroute and
extraction took the rest.

Sign-off
--------

``signoff run signoff/cfc.toml --record -j 12`` on run 11's final database
(1,104 s) ended in SIGNOFF PASS and wrote 17 figures into runs/signoff.csv:

.. code-block:: text

   slack setup/func/SS | 0.007222 ns (at least 0), u_tree.select4[1]_reg/QN to u_tree.g_loser[5].held[9]_reg/D
   slack hold/func/FF | 0.010616 ns (at least 0), l2_rsp_par[2] to u_key_fetch.in_par[2]_reg/D
   slack setup/shift/SS | 0.38109 ns (at least 0), u_ahb.hold_wdata[2]_reg/QN to u_ahb.cfg_key_bytes[3]_reg/D
   electrical slew/func/SS | 0 pins over; worst u_key_fetch.beat_data[12]_reg/SI 0.1285 ns (at most 0.15)
   clocks slew/func/TT | 43.856 ps (at most 60), u_tree.g_level3[4].node[12]_reg/CLK; 0 of 5805 pins over
   ir drop/VDD | 1.4886 % (at most 3), 10.4 mV at u_tree.u_level1.u_macro
   ir drop/VSS | 1.5757 % (at most 3), 11 mV at u_tree.u_level2.u_macro
   power total | 62.44 mW on the run test=workload, mode func, corner TT
   mutants all | 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   SIGNOFF PASS cfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Own checks (``make scan-flush xcheck check-floorplan reports views
views-check`` on the same database):

.. code-block:: text

   scan_flush: 12 of 12 chains pass, 118 s
   XCHECK PASS
   check_floorplan: passed (utilization 53.9%, 5791 scan flops in 12 chains)
   vt_share cfc.odb: 45996 cells, LVT 18826, RVT 25379, SLVT 1791 (3.9%, limit 25%)
   utilization:                   57.6 % (cells, taps and macros over the L core)
   clock clk_nest ss: 5723 registers, insertion 315.8 ps (282.9 to 358.3), skew 75.4 ps
   macro branch clk_nest ss: 11 fakerams, insertion 284.7 ps (259.8 to 321.1), 31.1 ps ahead of the registers
   hold ff func: 0 endpoints below zero, worst -
   transition func: 639 pins over 100 ps, worst 128.5 ps
   instances touched: 191 of 45996 (0.42%, budget 3.00%), cell area 33.72 um2 (0.54%)
   stepping_b: PASS (modes func, shift)

.. code-block:: text

   views: done, every check passed
   own checks: make exit status 0 (1,150 s)

Against run 9 the layout has 559 more cells (45,996 against 45,437),
setup at SS +7.2 ps against +14.6 ps, hold at FF +10.6 ps against +6.5 ps,
and clk_nest's skew at SS 75.4 ps against 57.4 ps (78.7 ps after the clock
stage). Stepping B's exposure is about the same: 639 data pins over 100 ps
on 191 drivers (0.42%), no hold endpoint below zero at FF with 10 ps.
Stepping B's ECO on run 11 is run 11_stepping_b (runs/11_stepping_b.rst).

Release 1.2 (commit ef42ff2) holds this run with its stepping B (runs/release_1.2.rst).
