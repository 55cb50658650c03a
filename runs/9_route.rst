Run 9_route: the clock stage's repeaters, a whole build to GDS and sign-off
===========================================================================

Run 9 is ``make -j2 signoff THREADS=8`` on a clean checkout of commit
d4a5379, from an empty build folder, on a new machine. Its one change against
run 8 is in the clock stage (flow/cts.tcl, long taps): a macro buffer more
than 60 um from the driver of the net it taps gets a BUFx12 repeater
halfway, whose input moves up the tree while the macro's hold margin is
broken, and the clock slew pass counts the inputs of the macro buffers and
repeaters as clock pins. Run 8's stepping B failed sign-off's electrical
check on two such inputs, at the far end of a 180 um tap net
(runs/8_stepping_b.rst). The stages before the clock stage have run 8's
scripts; their figures match run 8's (33,144 cells after synthesis, +3.1 ps
at placement with ideal clocks), and the databases were not compared.

.. image:: 9_route.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Stage
     - time
     - setup WNS / TNS at SS
     - hold
     - notes
   * - placement
     - 349 s
     - +3.1 ps (ideal clocks)
     - 
     - run 8's figure
   * - clock stage
     - 28 min
     - -3.8 / -3.8 ps
     - +8.1 ps
     - six repeaters on the key store's macro buffers; clk_nest skew 53.9 ps at SS, fakerams 38.4 ps ahead
   * - global route
     - 10 min
     - -1.3 / -1.3 ps
     - +8.8 ps at FF
     - no overflow
   * - detailed route
     - 43 min
     - -5.4 ps (extracted)
     - +2.3 ps
     - 0 violations
   * - repair on the routed database
     - 44 min
     - +14.6 ps, TNS 0
     - +12.3 ps
     - 2 slew drivers sized, 1,250 hold buffers to a 15 ps margin, 2,482 nets changed
   * - threshold swaps (no wire change)
     - 2 min
     - +14.6 ps
     - 
     - no endpoint within 5 ps, no swap
   * - final
     - 3 min
     - +14.6 ps
     - +7.8 ps at FF
     - worst data slew 127.4 ps, 45,437 standard cells, SLVT 3.8%

The stage times are shorter than run 8's on the same thread count
(clock stage 28 against 51 minutes, detailed route 43 against 67); the
machine is another one, and the times are not compared further.

The clock stage's log names each repeater:

.. code-block:: text

   [INFO FLW-0014] u_key_store.g_two_banks.u_bank0_high.u_macro: repeater macro_repeater13690 from delaynet_17_clk_nest, 0 taps up
   [INFO FLW-0012] u_key_store.g_two_banks.u_bank0_high.u_macro from delaynet_17_clk_nest through BUFx4_ASAP7_75t_L and 0 delay buffers, 30.6 ps ahead of the registers at FF, hold slack 10.0 ps
   [INFO FLW-0014] u_key_store.g_two_banks.u_bank0_parity.u_macro: repeater macro_repeater13694 from clknet_1_0__leaf_clk_nest, 1 taps up
   [INFO FLW-0013] clock slews pass 0: 0 pins over 80.0 ps at SS, 0 drivers, 0 resized

Four key store macros hang on ``delaynet_17_clk_nest`` (run 8's long net)
and two parity macros on ``clknet_1_0__leaf_clk_nest``, each through its own
repeater; one repeater moved one tap up for hold. A probe of the global route
(``estimate_parasitics -global_routing``, SS) read the repeaters' inputs at
51.6 to 57.5 ps and the macro buffers' inputs at 12.9 to 42.2 ps; an
earlier probe, listed among the README's weaknesses until this run, read
168 to 191 ps at those inputs at global route without the repeaters. The macro
buffers' outputs, into the SRAMs' clock pins, read 58.6 to 86.4 ps there.

Sign-off
--------

The whole ``signoff run signoff/cfc.toml`` inside ``make signoff`` ended in
SIGNOFF PASS, record included (every main figure within 2% of run 8's rows
in runs/signoff.csv):

.. code-block:: text

   slack setup/func/SS | 0.014649 ns (at least 0), u_control.flush_reg/QN to u_tree.level6[32]_reg/D
   slack hold/func/FF | 0.006479 ns (at least 0), l2_rsp_data[353] to u_key_fetch.in_data[353]_reg/D
   slack setup/shift/SS | 0.39345 ns (at least 0), u_ahb.hold_wdata[0]_reg/QN to u_ahb.cfg_stride[9]_reg/D
   electrical slew/func/SS | 0 pins over; worst _37036_/A2 0.1274 ns (at most 0.15)
   clocks slew/func/TT | 38.516 ps (at most 60), u_tree.g_level4[1].node[0]_reg/CLK; 0 of 5803 pins over
   ir drop/VDD | 1.4881 % (at most 3)
   ir drop/VSS | 1.5723 % (at most 3)
   power total | 62.37 mW on the run test=workload, mode func, corner TT
   mutants all | 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
   SIGNOFF PASS cfc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Own checks and reports
----------------------

``make signoff`` ran them on run 9's final database, and all passed
(status file ``pass``).

.. code-block:: text

   scan_flush: 12 of 12 chains pass, 45 s
   XCHECK PASS
   check_floorplan: passed (utilization 53.9%, 5789 scan flops in 12 chains)
   vt_share cfc.odb: 45437 cells, LVT 18475, RVT 25242, SLVT 1720 (3.8%, limit 25%)
   utilization: 57.4 % (cells, taps and macros over the L core)
   clock clk_nest ss: 5724 registers, insertion 335.7 ps (311.7 to 369.0), skew 57.4 ps
   macro branch clk_nest ss: 11 fakerams, insertion 291.0 ps (229.8 to 344.7), 44.7 ps ahead of the registers
   hold ff func: 0 endpoints below zero, worst -
   transition func: 677 pins over 100 ps, worst 127.4 ps
   instances touched: 206 of 45437 (0.45%, budget 3.00%), cell area 36.22 um2 (0.58%)
   stepping_b: PASS (modes func, shift)
   path_report: mean of 50 paths: launch clock 354.3 ps, capture clock 283.4 ps, cells 902 ps, wires 55 ps, 29.2 stages
   views: done, every check passed

clk_nest's skew at SS is 57.4 ps after routing, against 86.2 ps in run 8:
the routed-database repair's clock slew pass found no pin over 80 ps and
resized no clock buffer, where run 8's had (runs/8_route.rst). The stepping
B exposure estimate is 677 data pins over 100 ps on 206 drivers (0.45% of
the instances) and no hold endpoint below zero at FF with 10 ps.
