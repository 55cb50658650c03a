Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. Each fault
below has a failing case, and the fix stated is the one the specification
carries. Testbench runs are named as the testbench's ``+test`` argument. A
test or run marked "planned" does not exist yet.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 24 8

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Exists
   * - 1
     - Keys ABC0 and ABC9 in one stream and ABC5 in another, 8 bytes long.
       With a byte offset and a 4-byte value, ABC0 beats ABC5 on equal
       offsets, then ABC9 is coded (3, "9") against ABC0 and beats the stale
       code (0, "ABC5"), so ABC5 leaves last. SMITH and SNOW against SMYTH
       fail the same way, and no check notices.
     - critical
     - The offset counts 4-byte units and the value is that unit. Keys are
       padded with zero bytes to a multiple of 4.
     - Testbench, keysets run with both key sets and the reference model's
       cases of them. The reference model checks that the output is sorted,
       not only that it matches itself.
     - yes
   * - 2
     - An end-of-run sentinel coded as an unused offset wins, because the
       larger offset wins, so an exhausted stream or an empty leaf becomes
       the winner and records are lost. Coded to lose instead, two sentinels
       form a tie that reads unwritten key slots and raises a false machine
       check.
     - high
     - An end-of-run flag in the node loses to every key, and two flagged
       entries settle by stream without a tie.
     - Testbench, streams run (one stream, streams with no records, streams
       not loaded), and the end of every run, with no machine check expected.
     - yes
   * - 3
     - With one key of prefetch per stream, presorted runs (A = 1 to 1000,
       B = 1001 to 2000) let a stream win again before its next key is
       fetched and coded. Each record then takes the L2 latency and about 10
       cycles or more, which a figure counting only resident-key steps hides.
     - high
     - The specification states the fetch-bound rate. The workload also
       reports the mean cycles per record at a stated L2 latency and a
       presorted case, beside the 7-cycle figure.
     - Testbench, workload run (``merge_interval_cycles``,
       ``cycles_per_record``) and presorted run
       (``presorted_cycles_per_record``).
     - yes
   * - 4
     - The kit's SRAM models drive unknown read data after an idle cycle. A
       T2 read in S0 and used in S2 reads unknown data in every step, and
       node values held over a tie at macro outputs are lost.
     - high
     - Read data is used or registered in the cycle after the read (T1, T2
       and word 1 are read in S0 and used in S1), and values held over a tie
       come from the journal registers.
     - Testbench on RTL with macro models that give unknown data after an
       idle cycle, and the ties run. The same on gate netlists.
     - RTL yes, netlists planned
   * - 5
     - At ``KEY_BYTES`` = 64 the three macros form one bank, so a beat needs
       two write cycles, and a value that straddles two chunks a third read.
     - medium
     - The 64-byte layout is stated ({stream, slot, chunk}, two write cycles
       per window). Values are unit-aligned and never straddle a chunk.
     - Synthesis at ``KEY_BYTES`` = 64 (``make synth-64``) and every
       testbench run at ``KEY_BYTES`` = 64 (``make bench-64``), outside the
       signed-off build.
     - yes, RTL only
   * - 6
     - A nest reset while stream 9 has beats outstanding. After the reset
       stream 9 is loaded again and requested under the same tag, takes the
       old beats as its own, and every key of the stream is one request
       late.
     - high
     - Interface rule that no beat of an earlier request is delivered after
       the reset. ``l2_req_valid`` is low in reset, and no request is issued
       for a stream with one outstanding.
     - Testbench, nest_reset run (nest reset in mid-traffic, stream 9 loaded
       again from the first cycle after the reset and merged).
     - yes
   * - 7
     - A request and acknowledge crossing with a reset of one side. A fabric
       reset clears the held fields while the nest side captures them, and a
       one-cycle nest reset lets a stale acknowledge complete the next access
       with the data of the one before.
     - high
     - Four-phase handshake with holding registers without reset. Each side
       waits for the other's handshake low after its own reset. Minimum reset
       widths are stated, and the slave answers ERROR until the nest side is
       out of reset and the crossing is idle.
     - Murphi model of the crossing with resets. Testbench, nest_reset and
       fab_reset runs (each reset alone at several phases of an access, and
       an access in the first cycle after each reset).
     - yes
   * - 8
     - Stepping B on a base closed only to stepping A. Flop outputs of 6 to
       10 fF, the 961 macro inputs of 5 fF and the hold into the macros (55
       ps in A, 60 ps in B) pass A and fail B. With flops and clock tree
       frozen that is about 1,800 to 2,400 changes against a 3% limit of
       about 1,000 to 1,500.
     - serious
     - The base is repaired toward 100 ps on data nets and a hold margin of
       10 ps plus about 5 ps. The macro clock branch is sized for 60 ps of
       hold at FF, and every macro input is driven by a BUFx2 or stronger
       cell near the pin. The signed-off base constraints state stepping A.
     - Flow, first routed run, with a report of what stepping B would still
       fix (count against 3%, hold-buffer area against 8%).
     - planned
   * - 9
     - ``l2_rsp_ready`` formed from the bank grant, which depends on the tie
       signal, takes about 720 to 845 ps against the 681 ps that the 400 ps
       output delay leaves.
     - serious
     - Every output comes from a flop, with a skid register on the L2
       return (about 580 flops, placed at the pinch).
     - Placed timing of run 1_place with the output delays of func mode.
       Sign-off timing.
     - run 1_place yes, sign-off planned
   * - 10
     - A tie read issued from a registered tie flag makes a one-chunk tie
       cost three cycles instead of two.
     - medium
     - The budget is 7 + 2c cycles per record. A tie at level 1 or 2 is
       requested from registered values one cycle after it is found, and a
       tie at levels 3 to 6 is found a cycle ahead. The ties run measures
       1.5 cycles per chunk, and at most 1.75 over seeds 1 to 30, against
       the budget of 2.
     - Testbench, ties run (one to four chunks, ``tie_chunk_cycles``).
     - yes

The same review recomputed, and found sound, the node and key-store widths
and depths, fetch alignment with one carry register, the journal size, the
absence of deadlock among the store queue, the FIFO, the key-store order and
the L2 returns, scan with synchronous resets and clock-gate test enable, the
outline and macro fit, the write bus over the macros on M6, the pins per
edge, the compare path of about 850 ps in RVT, the port budgets with
registered outputs, IR drop at the stated macro powers, and chains of about
1,000 flops at 100 MHz.

Second reading
--------------

A second reading of the plan, after these fixes, found five more cases. Each
holds for the plan as it stood, and the specification carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 24 8

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Exists
   * - 11
     - A descending merge codes every first key against the all-zero key,
       which is the largest key in that order. Stream 0 starting with
       00000005 00000000 and stream 1 with 00000000 00000007 are coded
       (0, 00000005) and (1, 00000007), the larger offset wins, and stream 1
       leaves first.
     - high
     - Key fetch inverts every key byte in descending order, so the
       ascending rule and the all-zero base serve both orders. Byte parity is
       unchanged, since eight bits flip.
     - Testbench, keysets run (descending order with these two first keys).
     - yes
   * - 12
     - Replay restores the journal, which holds the value of a node read
       with bad parity, and writes it back. A transient read error is thus
       stored and always ends in a machine check.
     - high
     - The write of a node whose read was bad is blocked, and only the nodes
       that the step has overwritten are restored before the replay.
     - Testbench, errors_inject run with one NODE_READ injection on level-1
       read data (replay succeeds, corrected error with cause 2, records
       unchanged). Murphi model of the merge step.
     - yes
   * - 13
     - A reset asserted asynchronously at the synchronizer output reaches
       the D inputs of flops with synchronous reset at any time, inside
       their setup window, so a flop can go metastable or leave its state
       half reset.
     - high
     - Two more flops without reset follow the synchronizer, so assertion
       is timed too. The minimum reset width of 8 cycles covers the two
       cycles they add.
     - Timing of the reset paths in func mode, placed in run 1_place and at
       sign-off. Testbench, nest_reset and fab_reset runs (each reset
       asserted in mid-traffic).
     - runs yes, sign-off planned
   * - 14
     - A key-store read with a parity error while a codeword is formed in
       the background has no error path, so a bad key read forms a silently
       wrong codeword and the merge order is wrong.
     - critical
     - Every background read is parity checked. A failing job is run again
       once, and a second error raises a machine check with cause 4.
     - Testbench, errors_inject run with a KEY_READ injection (corrected)
       and a KEY_WRITE injection (machine check).
     - yes
   * - 15
     - A fabric reset alone leaves the AHB master waiting, so a cancelled
       write can complete with OKAY without having been performed. An access
       presented in the first cycle after the reset, while the slave's logic
       is still in reset, is lost.
     - high
     - Interface rule that ``rst_fab_n`` also resets the AHB master.
       ``ahb_hreadyout`` is low in fabric reset and stays low until the slave
       can capture an address phase.
     - Testbench, fab_reset run (fabric reset during a write, and an access
       in the first cycle after the reset). Murphi model of the crossing.
     - yes

Findings after RTL freeze
-------------------------

Later readings of the RTL against doc/interface.rst found the cases below.
Each has a bench case that failed on the RTL of commit b8f01f0 or that
reaches a path no earlier case reached, and the RTL change of each cites its
case (doc/plan.rst, RTL freeze).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 24 8

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Exists
   * - 16
     - An ERRINJ target written in the cycle in which a unit reports the
       earlier target spent is cleared by that report. A target of the same
       unit written in the cycle after stays in ERRINJ but never applies,
       because the unit's spent flag lasts until ERRINJ reads 0.
     - medium
     - A report that follows a write leaves ERRINJ alone, and each unit
       holds an injection off only in the cycle after it fires.
     - Testbench, registers run with +errinj_overwrite (NODE_READ over
       KEY_READ) and +errinj_same_unit (KEY_READ over KEY_READ), each swept
       over the spending cycle.
     - yes
   * - 17
     - Two key fetch retries that end in consecutive cycles behind a
       machine check of the tree leave the second retry in ERRLOG, so a
       handler that reads the log sees the later error, not the first.
     - medium
     - An event that waits for its turn is kept and a newer one of the same
       unit is only counted. A machine check replaces a waiting corrected
       error of its unit, so that no machine check is lost.
     - Testbench, registers run with +errlog_first (lag swept from 2 to 12).
     - yes
   * - 18
     - No injection target reaches stream-table word 0, so the read-back of
       word 0 for an owed fetch and the replay of a step whose word-0 read
       fails after its node writes (two counterexamples of the merge-step
       model) were never run from the ports.
     - medium
     - The stream-table model takes a fault plusarg that corrupts one read
       or one stored word, chosen by the stored word, with no RTL change.
     - Testbench, errors_inject run with +stream_table_read_fault and
       +stream_table_write_fault (owed fetch corrected and fatal, replay at
       stream 2 of 4 and stream 5 of 8).
     - yes
   * - 19
     - From a random start, the two assertions on the step's waits in
       cfc_tree fired before the first reset, because the last flops of the
       reset synchronizer have no reset and read as released. The bench's
       in-reset checks failed the same way at nest cycle 3.
     - low
     - The assertions are judged only once the synchronized reset has been
       seen asserted, and the bench judges the power-on reset only after its
       minimum width.
     - Own Verilator runs from random starts (72 of 72 pass); sign-off's
       gate-level simulation from three random starts.
     - yes

Derivative cfc64
----------------

The plan of the derivative for keys of up to 64 bytes (doc/plan.rst,
Derivative cfc64) was read against the requirements with the released
cfc's documents and floorplan script, working concrete cases through it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 24 8

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Exists
   * - D1
     - Stepping B's 100 ps from the first run with cfc's stage scripts: the
       routed-database repair sizes only drivers of pins over 130 ps and
       sets the limit back to 150 ps, and the threshold stage aims at
       145 ps, so a data pin routed out at 100 to 130 ps reaches sign-off
       unchanged. Run 9's base, repaired toward 100 ps before routing,
       ended with 677 data pins over 100 ps (worst 127.4 ps). cfc's hold
       margins, stacked on the 10 ps of stepping B's constraints, would aim
       at 20 to 25 ps.
     - high
     - The repair on the routed database and the threshold stage read the
       slew limit and the hold uncertainty of the loaded SDC
       (flow/targets.tcl): drivers of pins over 20 ps under the limit are
       sized up and nets buffered to it, hold is repaired to 20 ps over
       the limit whatever part of it the SDC holds, and the threshold stage
       aims at 5 ps under the limit. cfc's figures (130 ps, 15 ps of
       margin, 145 ps) follow unchanged from its SDC.
     - cfc64's first full sign-off (electrical, and hold at FF); cfc's
       final database, DEF and netlist rebuilt with the changed scripts,
       compared by md5 with the released build (runs/10_cfc64.rst).
     - md5 yes; cfc64's sign-off ran, not passed (runs/10_cfc64.rst)
   * - D2
     - ``make signoff`` time: run one after another, cfc (136 min to GDS),
       stepping B (56 min), the sign-offs (54 min) and cfc64's base and
       sign-off come to about 6.7 hours; side by side without a lock,
       cfc64's detailed route beside an ECO route pass exceeds 48 GB, and
       22 threads oversubscribe 15 cores.
     - medium
     - ``make -j3 signoff THREADS=8``: the two bases side by side (cfc at
       the 8 threads it was released at, since a detailed route repeats
       only at its thread count, and cfc64 at 7), then stepping B; every
       whole-design detailed route, ECO route pass and sign-off run under
       one memory lock.
     - The release run from an empty build folder, with its measured time
       and peak memory.
     - planned
   * - D3
     - Naming the top cell ``cfc64`` breaks the bench and sign-off: the
       testbench instantiates ``cfc`` by name, a wrapper would test
       ``KEY_BYTES`` = 128 on RTL and prefix every instance, so that the
       crossing entries match nothing, and build/cfc64/ is already written
       with top ``cfc``.
     - medium
     - The top module and cell stay ``cfc``. make writes a design file
       whose top source defaults ``KEY_BYTES`` to 64
       (scripts/key_bytes_design.py, build/cfc64/design/), which
       signoff/cfc64.toml reads. The integration notes say that a chip
       with both revisions renames one of them.
     - ``make bench-64`` in CI; cfc64's whole sign-off (bench on RTL and
       netlists, crossings).
     - yes
