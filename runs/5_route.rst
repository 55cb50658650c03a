Run 5_route: run 5 to GDS and the whole sign-off
================================================

Run 5 goes on from the global route of runs/5_grt.rst (commit 8c878b1) at 8
threads. Detailed routing took 70 min and left one M4 spacing marker. The
repair on the routed database (flow/eco.tcl) then extracted the routed
wires, repaired them and routed the whole design again, in 75 min, and the
final stage (4 min) and GDS followed. A second repair round written for
what the first sign-off left made setup worse and was taken out again
(commits 1a3e178 and 3992cb9). The final stage was then run again on the
first round's database, and the recorded sign-off (commit 69f9fca)
read that result.

.. image:: 5_route.png
   :width: 600

First repair round
------------------

On the extracted wires of detailed routing, setup was -79.4 ps at SS, hold
-6.8 ps, and the slew report listed 44 pins over the 150 ps limit. The clock slew
pass found no clock pin over 80 ps at SS. The repair put 29 buffers on 32
nets for slews, reached +0.03 ps of setup on its own estimate and added 266
hold buffers, and 646 nets changed their pins.

.. code-block:: text

   worst slack max -79.4
   worst slack min -6.8
   [INFO FLW-0063] clock slews pass 0: 0 pins over 80.0 ps at SS, 0 drivers, 0 resized
          0* | 0 |  0 | 0 | 0 |  0 | +0.0% | -79.409 | -13264.8 | -1140.7 | 59 | u_key_store.g_two_banks.u_bank0_high.u_macro/addr_in[1]
       final | 0 | 67 | 0 | 0 | 32 | +0.0% |   0.028 | -12251.3 |     0.0 |  0 | u_output.u_stream_table.u_macro/addr_in[2]
   [INFO RSZ-0032] Inserted 266 hold buffers.
   [INFO FLW-0060] 646 nets changed their pins

The whole sign-off of this result (``signoff run signoff/cfc.toml -j 8`` at
commit dd09245, not recorded) passed 22 checks. Static IR drop, gate-level simulation and
clock slews now passed, so their pending rows failed with "nothing fails
under the pending row". Three checks stayed open:

.. code-block:: text

   fail setup/func/SS: -0.023562 ns, u_tree.select3[2]_reg/QN to u_output.u_stream_table.u_macro/addr_in[2]; 23 of 12554 endpoints miss, by 0.2614 ns in all
   fail slew/func/SS: 5 pins over; worst _49802_/A2 0.1641 ns (at most 0.15), _49432_/A2 0.1639 ns (at most 0.15)
   fail rules/Metal_Spacing/M4: 1 in routing/violations.txt: inst:u_key_store.g_two_banks.u_bank0_parity.u_macro and u_compare.kr_par1[0] at 94.100 91.704 um
   pass drop/VDD: 1.4899 % (at most 3), 10.4 mV at u_tree.u_level1.u_macro
   pass drop/VSS: 1.5736 % (at most 3), 11 mV at u_tree.u_level2.u_macro
   pass slew/func/TT: 35.026 ps (at most 60), u_tree.g_level5[0].node[19]_reg/CLK; 0 of 5803 pins over
   pass hold/func/SS: 0.021293 ns; hold at FF +2.9 ps
   total 62.62 mW on the run test=workload, mode func, corner TT

The repair's estimate of +0.03 ps became -23.6 ps once every net was routed
again, so the estimate of changed nets and the reroute of unchanged ones
cost about 24 ps. The second round therefore repairs setup to a margin of
15 ps and slews to 120 ps (-slew_margin 20), and is otherwise the same
script.

Second repair round
-------------------

The second round (flow/eco_setup.tcl of commit 1a3e178, 85 min) ran on the
first round's routed database. Its slew repair put 19 buffers on 23 nets,
the setup repair reached +15.1 ps on its estimate, 20 hold buffers
followed, and 193 nets changed their pins. Routed again, setup was -52.1
ps (TNS -988 ps), worse than before the round.

.. code-block:: text

   [INFO RSZ-0038] Inserted 19 buffers in 23 nets.
          0* | 0 |  0 | 0 | 0 |  0 | +0.0% | -21.788 | -12904.4 | -241.6 | 71 | u_output.u_stream_table.u_macro/addr_in[2]
       final | 0 | 17 | 0 | 0 | 22 | +0.0% |  15.112 | -12251.7 |    0.0 |  0 | u_key_store.g_two_banks.u_bank0_high.u_macro/addr_in[1]
   clk_nest setup at SS -52.1, tns max -988.1   (after the final stage)
        4   14.4   95.5   56.3  676.6 ^ wire19911/Y (BUFx2_ASAP7_75t_L)
        5   10.7   71.7   60.4 1374.4 ^ wire19897/Y (BUFx2_ASAP7_75t_L)

The worst path runs from u_tree.select3[2]_reg to a loser register, and two
BUFx2 wire buffers of the round's slew repair add 56 and 60 ps to it. The
setup repair's estimate did not foresee that delay once the nets were
routed. The round was taken out (commit 3992cb9), and the final stage
takes the first round's database again. A repair on the routed database
that keeps slew buffers off critical nets, or a setup margin in the first
round, is still to be tried.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - global route
     - detailed route
     - first round (sign-off)
     - second round (taken out)
   * - WNS at SS (ps)
     - -71.3
     - -79.4
     - -23.6
     - -52.1
   * - TNS at SS (ps)
     - -2,085
     - not read
     - -261
     - -988
   * - hold (ps)
     - -3.1 at FF
     - -6.8
     - +2.9, met in both modes
     - +2.1 at FF
   * - data pins over 150 ps
     - not read
     - 44 listed
     - 5, worst 164 ps
     - not read
   * - clock slew at TT (ps)
     - not read
     - not read
     - 35.0
     - not read
   * - static IR drop, VDD and VSS
     - not read
     - not read
     - 1.49%, 1.57%
     - not read
   * - power on the workload (mW)
     - not read
     - not read
     - 62.6, of which 51.2 in the fakerams
     - not read

The recorded sign-off passed every check but routing, slack and electrical,
which stay in signoff/pending. The own reports on the final database
(``make reports``) read as follows, and ``make views``, ``make scan-flush``
and the failing cases of both (``make reports-case``, ``make
scan-flush-case``) ran on it.

.. code-block:: text

   clock clk_nest ss: 5724 registers, insertion 349.0 ps (316.0 to 382.6), skew 66.6 ps
   macro branch clk_nest ss: 11 fakerams, insertion 307.4 ps (263.1 to 347.6), 41.6 ps ahead of the registers
   clock clk_nest ff: 5724 registers, insertion 206.0 ps (186.0 to 240.8), skew 54.8 ps
   instances touched: 310 of 45317 (0.68%, budget 3.00%), cell area 49.98 um2 (0.80%)
   hold buffer area: 1.02 of 6238.53 um2 (0.016%, budget 8.00%)
   stepping_b: PASS (modes func, shift)
   utilization:                   57.6 % (cells, taps and macros over the L core)
   vt_share cfc.odb: 45317 cells, LVT 14325, RVT 27677, SLVT 3315 (7.3%, limit 25%)
   scan_flush: 12 of 12 chains pass, 87 s

The M4 marker at the bank-0 parity fakeram of the key store is where the
wire of u_compare.kr_par1[0] leaves the macro's pin at 94.10, 91.74 um; the
marker lies 48 nm below the wire, against a shape of the macro. Run 4_route
had the same marker, and neither the reroutes of the repair nor the second
round moved it. No fix has been tried.

Trials beside the run
---------------------

Two changes were judged at global route on copies of the run's databases
(4 threads, in a build folder of their own) and not taken into the flow.

*Repair order at global route.* A first setup pass with clock
reconvergence pessimism removal off, a short pass with it on, buffer removal
skipped, and a last setup pass after the final slew repair took the stage
from 29 to 23 min and ended at -66.5 ps (TNS -1,915 ps) against -71.3 ps
(TNS -2,085 ps), with hold +3.2 ps at FF against -3.1 ps, but left one data
pin at 271 ps of slew. The last setup pass reached -23.5 ps, and
legalization with the incremental global route lost the rest. The gain is
small against the repair on the routed database, which takes the run to
the figures above, so the stage was left as it is.

*Clock gates balanced again after the macro branch.* Timed on the saved
tree (placement parasitics, SS), the registers under the level-3 and level-4
node gates of the tree came 48 to 56 ps after the mean of the main tree,
although the gate pass had put them within 12 ps of it. The cause is the
macro branch that follows the gate pass. Four key-store fakerams take their
buffers from the delay buffers of the builder (delaybuf_13 to delaybuf_15)
that feed those gates, and each buffer hangs a wire to its fakeram's clock
pin on the tap, so each of the three stages became about 10 ps slower. A
second gate pass after the macro branch moved each of those gates two
buffers up, and clk_nest's skew at SS fell from 71.1 to 52.8 ps.

.. code-block:: text

   [INFO FLW-0010] u_tree.g_level3\[3\].u_node_gate.u_icg pass 2: 2 buffers up, 0 delay buffers, 4.4 ps from the main tree
   clock clk_nest ss: 5724 registers, insertion 343.8 ps (325.5 to 378.3), skew 52.8 ps
   macro branch clk_nest ss: 11 fakerams, insertion 316.0 ps (270.0 to 346.6), 27.8 ps ahead of the registers

After the clock stage, setup was -13.3 ps (TNS -23.1 ps) against -12.0 ps,
with hold +8.3 ps. At global route it was -64.3 ps (TNS -2,175 ps) against
-71.3 ps. The worst path then ran from u_tree.select4[1]_reg (clock at
397.5 ps) to a loser register (clock at 341.3 ps), so 56 ps of skew still
remain between the tree's gated registers and the plain ones. The change is
in flow/cts.tcl from commit 4d0a8f0 for the next run, and run 5's layout is
built without it.
