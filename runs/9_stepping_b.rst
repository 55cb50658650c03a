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
