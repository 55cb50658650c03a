cfc block specification
=======================

The cfc block is the checked compare-and-form-codeword sort unit of a mainframe
core, and each of the eight cores carries one. It merges up to 64 sorted runs
of records, with keys of up to 128 bytes, into one sorted sequence for the
core's store queue. Offset-value codewords decide most steps of the merge
without a full-key compare. The block is built in ASAP7 for 900 MHz as one
flat level of about 41,000 placed instances and 11 SRAM macros. Its ports and
registers are specified in the interface specification, which this document
does not repeat.

The design is kept flat because the merge loop passes through every unit, so
any partition boundary would cut the critical loop.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Unit (module)
     - Function
     - Storage
   * - Operation control (``cfc_control``)
     - Takes LOAD, MERGE and ABORT from the issue port, completes them, raises
       machine checks and merges the error events into the log.
     - flops
   * - Key fetch (``cfc_key_fetch``)
     - Requests the key of a stream from the L2, checks beat parity, aligns
       the key to byte 0, inverts it for descending order, pads it and writes
       it to the key store.
     - skid and carry registers
   * - Key store (``cfc_key_store``)
     - Holds the current and the next key of every stream.
     - 4 x fakeram_256x128, 2 x fakeram7_256x32
   * - Compare (``cfc_compare``)
     - Forms the codeword of each new key against the stream's current key,
       and settles ties for the tree.
     - pipeline registers
   * - Tournament tree (``cfc_tree``)
     - 64-leaf tree of losers, the merge step, its journal and replay.
     - 2 x fakeram_32x46, 15 flop nodes
   * - Output (``cfc_output``)
     - Stream table, and the output FIFO toward the store queue.
     - 3 x fakeram7_128x64
   * - AHB port (``cfc_ahb``)
     - AHB-Lite slave on ``clk_fab``, register file on ``clk_nest``, and the
       crossing between them.
     - flops

SRAMs, clock gates and synchronizers sit behind wrappers (``cfc_sram_256x128``,
``cfc_sram_256x32``, ``cfc_sram_32x46``, ``cfc_sram_128x64``,
``cfc_clock_gate``, ``cfc_sync`` and ``cfc_reset_sync``).

A LOAD writes the stream's address and count into the stream table and asks
key fetch for the stream's first key. Key fetch requests the lines from the
L2, writes the key into the stream's next-key slot and hands a job to the
compare unit, which writes the key's codeword into the stream table. A MERGE
starts the tree. Each merge step takes the last winner's next codeword from
the stream table, plays it up the tree and registers the new winner. At the
end of the step the old winner's record goes into the output FIFO and the
fetch of the stream's following key is requested. The FIFO drains to the
store queue.

Keys and codewords
------------------

A key of K bytes (CONFIG.KEYLEN, 1 to 128) is handled in U = ceil(K / 4) units
of 4 bytes and padded with zero bytes to 4U bytes. Chunks are 32 bytes, or 8
units, and a unit never straddles two chunks. In descending order key fetch
inverts every key byte (x XOR 0xFF) before padding, so a single ascending rule
serves both orders. The byte parity is unchanged by the inversion, because
eight bits flip.

The codeword of key X against a base key B is (u, v), where u is the first
unit in which X and B differ (U-1 when they are equal) and v is unit u of X as
a 32-bit big-endian value. The base is always the last winner, and the
all-zero key is the base of every stream's first key. Two entries coded
against the same base are ordered as follows, the winner being the smaller
key.

#. An entry with the end-of-run flag loses to every other entry. Of two such
   entries, the lower stream wins.
#. The larger unit offset u wins.
#. On equal offsets, the smaller value v wins.
#. Equal codewords with u = U-1 mean equal keys, and the lower stream wins.
#. Equal codewords with u < U-1 are a tie. The compare unit reads both keys
   from unit u+1 on and returns the winner, the lower stream when the keys
   are equal, and the loser's new codeword.

The winner keeps its codeword. In the first three cases the loser's codeword
is already relative to the winner and stays as it is. The offset is counted in
units rather than bytes because a byte offset with a 4-byte value goes stale
when equal offsets are decided by their values. The 5-bit unit offset and the
32-bit value make a 37-bit codeword.

A tree node is 46 bits and fills the macro word.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 45
     - slot
     - Key-store slot of the entry's key. It cannot change while the entry
       sits in a node.
   * - 44
     - eor
     - End of run. The stream has no record left, or the leaf has no stream.
   * - 43:38
     - stream
     - Stream of the entry.
   * - 37:33
     - unit
     - Codeword unit offset u.
   * - 32:1
     - value
     - Codeword value v.
   * - 0
     - parity
     - Even parity of bits 45:1.

Merge
-----

Start
~~~~~

The tree has six levels. Level 1, nearest the leaves, has 32 nodes in one
fakeram_32x46 (T1, word W >> 1 for leaf W), level 2 has 16 nodes in the other
(T2, words 0 to 15 at W >> 2), and levels 3 to 6 hold 8, 4, 2 and 1 nodes in
flops. A winner register sits above the root.

A merge of N streams starts from a tree of start sentinels. Every leaf below N
holds a sentinel, loaded or not, which is the all-zero key with codeword
(U-1, 0), and every other leaf holds an end-of-run entry. Because all
sentinels are equal, the tree they form is known in advance. The node at
level l and index j holds stream (2j+1) x 2^(l-1), the leftmost leaf of its
right subtree, with the end-of-run flag set when that stream is N or above.
The winner register holds the sentinel of stream 0.

The MERGE is decoded in the cycle after its transfer and starts the tree in
the cycle after that, which sets the flop nodes and the winner register. The
start then takes 65 cycles. It writes the 32 words of T1 and the 16 of T2, and
it visits the stream-table entries of streams 0 to N-1, one a cycle. Word 0 of
a loaded stream is read and its record count added to a total, and word 1 of
a stream that was not loaded is written as end of run (valid and eor set). A
parity error on one of these word-0 reads raises a machine check with cause 3
at once, since there is no step to replay. The total counts down with every
record pushed, and the record pushed when it is 1 carries the last flag.

Every sentinel wins once and is then replaced by its stream's first key, or
by its end-of-run entry when the stream is empty or was not loaded. Such a
step outputs nothing, because the stream has not started.

Step
~~~~

Each step replaces the winner W by its candidate, which is W's next key with
the codeword formed in the background (word 1 of W in the stream table), or
W's end-of-run entry. The candidate is played against the node on W's path at
each level. The loser stays in the node, the winner goes up, and the entry
that leaves the root is the new winner. A step without a tie takes the six
cycles below, and the last of them is the first of the next step, so records
follow each other every five cycles.

.. list-table::
   :header-rows: 1
   :widths: 7 27 22 44

   * - Cycle
     - Stream table port
     - Tree macros
     - Compare and flops
   * - S0
     - read word 1 of W
     - read T1[W >> 1] and T2[W >> 2]
     - the commit of the step before, if there was one
   * - S1
     - write word 1 of the previous winner
     - read data valid
     - parity of word 1, of the T1 and T2 nodes, of the flop nodes on W's
       path and of the winner register. Levels 1 and 2 decided, their three
       compares (candidate against T1, candidate against T2, T1 against T2)
       in parallel. A tie at level 1 or 2 loaded into the contest registers.
       Candidate and nodes registered as the journal. Level-3 tie looked
       ahead.
   * - S2
     - write word 0 of the previous winner
     - write T1 and T2 with the losers of levels 1 and 2
     - level 3
   * - S3
     - read word 0 of W
     -
     - level 4
   * - S4
     - free
     -
     - level 5, word 0 registered and its parity checked, unless W has not
       started and is at end of run (a stream that was not loaded)
   * - S5 (S0 of the next step)
     - read word 1 of the new winner
     - read T1 and T2 for the new winner
     - level 6, commit, new winner registered

A macro's read data is valid only in the cycle after the read (the kit's
models drive unknown data after an idle cycle), so word 1, T1 and T2 are read
together in S0 and used or registered in S1. Every value that a tie or a
replay needs later comes from a register. Each flop level compares the entry
going up with its path node in one cycle. Its loser is held in a register of
the level and written into the node only at the commit, so no flop node
changes before the step commits. The path nodes are picked by one-hot select
registers that are loaded with the winner. A tie at level 3 to 6 is found one
cycle ahead, in the cycle of the level below.

Commit
~~~~~~

A step commits at its end, and its side effects wait for the commit. If W has
started, its record (the address from word 0, W's codeword as winner and W)
is pushed into the output FIFO. If a next key entered the tree, word 0 is
updated (the record count drops by one and the address moves on by STRIDE
once W has started), W's current-key slot flips to the key that entered, and
either the fetch of the following key is requested and word 1 is marked not
valid, or, when no record is left, word 1 is set to end of run. Nothing of a
step that replays, or ends in a machine check, leaves the block.

The two stream-table writes of a commit take the first cycles of the next step
in which that step does not read and no codeword write of another stream is
waiting, which are normally S1 for word 1 and S2 for word 0. The fetch of the
following key goes to key fetch in the cycle after the word-1 write, so the
word 1 that marks the codeword as not valid is always written before the key
can arrive. Key fetch takes the request in S3 when a table entry is free, and
the L2 request is presented from the fifth cycle after the commit. When key
fetch still holds an earlier request of the tree, a read-back is under way or
other streams are already owed a fetch, the stream's bit is set in a 64-bit
owed set instead, and the steps go on. Owed streams are served lowest first.
The stream's word 0 is read back in a port cycle that no step read, commit
write or codeword write needs, its parity is checked in the cycle after, and
the request is made for its address plus STRIDE. A bad read of that word is
repeated once before any other owed stream is served, and a second bad read
raises a machine check with cause 3.

The next step reads in the cycle of the commit, from the new winner as it is
decided. When the new winner is the stream just committed, the words it reads
are about to be rewritten. The read is then dropped as stale, and the step
waits only for the word-1 write and reads word 1 again. The commit writes of a
stream that steps again go ahead of codeword writes, so its word 0 is written
before the step reads it in S3. When the key that entered was the stream's
last record, the stale read is not repeated. The step takes end of run as its
candidate at once, without waiting for the word-1 write. A step does not start
while the output FIFO has no room for a record. When word 1 of W is not valid
yet, S1 sends the step back to S0, which reads it again in the next cycle.
This loop leaves every second port cycle free, so the codeword write that the
step waits for gets the port.

Ties
~~~~

Equal codewords with u < U-1 are a tie, which stops the climb at its level. A
tie at level 1 or 2 is found in S1, where its two entries are loaded into the
contest registers, and it is requested from those registers in S2. No request
is made on data that fails its parity check in S1. A tie at levels 3 to 6 is
requested from registers in the cycle of its level. The request names the
entry going up and the node entry with the key-store slots of their keys, and
the tied offset u. The candidate's key is in W's next-key slot, and every node
entry carries its slot in bit 45.

The compare unit reads both keys from the chunk that holds unit u+1, chunk k
of one key and chunk k-1 of the other in the same cycle, because they lie in
different banks. It returns the winner and the loser's new codeword 2 + c
cycles after the request, where c is the number of chunks read. While it
waits, the tree works out the level above for either winner, and whether that
level ties too. The node above the tied level does not change during the wait,
so its stream, slot and unit offset are registered there, and a request that
follows the result does not pass the node select on its way to the key store.
In the cycle of the result the tied node takes the loser with its new codeword
(also when the node's entry stays), the level above is settled from that
look-ahead, and the level above that is compared at once. A further tie found
there is requested in the same cycle. The climb then goes on from the next
level. Keys that are equal to unit U-1 are not a tie and settle by stream at
once.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Tie at level
     - Requested in
     - Cycles added to the step
   * - 1
     - S2
     - 2 + c
   * - 2
     - S2
     - 1 + c
   * - 3
     - S2
     - c
   * - 4
     - S3
     - c
   * - 5
     - S4
     - 1 + c
   * - 6
     - S5
     - 2 + c

A tie requested in the cycle of another tie's result waits 2 + c cycles of
its own from that cycle. With one tie in a step, a record leaves at most 7 + c
cycles after the record before it, within the budget of 7 + 2c.

End
~~~

The merge ends at the step that pushes the last record, the one pushed when
the total is 1. The total decides and not the winner, because a start
sentinel ties with zero keys and wins after them, so a stream that has not
started can still hold the winner when the last record leaves. A merge with
no records ends when the winner register takes an end-of-run entry. Control
then waits until the output FIFO, its read-ahead register and the store-queue
port are empty and every L2 request presented or outstanding has returned,
and gives ``iss_done``. A merge whose streams are all empty pushes no record
and completes after the start and its N sentinel steps (the interface
specification gives the cycle count).

Key store
---------

Every stream has two slots, one for its current key and one for its next key,
and ``cur_slot[s]`` in the tree gives the current one. Chunk c holds key bytes
32c to 32c+31. Of the three macros of a bank, the first 256x128 holds bytes 0
to 15 of a chunk, the second bytes 16 to 31, and the 256x32 the 32 byte parity
bits.

.. list-table::
   :header-rows: 1
   :widths: 14 10 26 22 28

   * - ``KEY_BYTES``
     - Banks
     - Chunk c lies in
     - Word address
     - Write of one 64-byte window
   * - 128
     - 2
     - bank c mod 2
     - {stream, slot, c >> 1}
     - one cycle, chunk 2w in bank 0 and 2w+1 in bank 1
   * - 64
     - 1
     - bank 0
     - {stream, slot, c}
     - two cycles

Both layouts fill the 256 words of a bank exactly (64 streams, 2 slots, 2
chunks per bank). At 64 bytes the key store has three macros and the block
eight. That build passes the testbench runs (``make bench-64``) and is laid
out as the level cfc64 (Derivative cfc64).

Every bank is single-ported and takes one access a cycle. Tie reads come
first, then the reads that form codewords, then key fetch writes. A window
write takes both banks in the same cycle, so it waits for a cycle in which
neither bank is read. A fetch write addresses only the next-key slot of a
stream whose next codeword has not been formed, and no read can address that
slot then.

Key fetch
---------

Key fetch takes requests from the LOAD of a stream and from the tree's
commits, each with a stream, a byte address and a flag that marks the first
key. The tree's requests go first. Each request takes one of eight table
entries, the lowest free one, and holds it until the key's last beat has been
processed, so at most eight keys are in fetch. Queued entries are issued to
the L2 lowest first, and ``l2_req_valid`` is a flop that holds a request until
the L2 takes it. A stream never has two entries, because its following key is
asked for only after its next key has entered the tree. A beat finds its entry
by its tag.

Return beats enter a skid register, so ``l2_rsp_ready`` comes from a flop. A
carry register holds the previous beat, and together they give one 64-byte
window of the key per beat for any byte offset. Each window is inverted for
descending order, padded with zero bytes beyond K and written into the
stream's next-key slot, with at least one cycle between two windows. Only the
windows that hold key bytes are written. After the last window a job goes to
the compare unit, and the last window of the next key waits while that job
has not been taken.

Every byte of every beat is parity checked. A bad beat spoils the key, the
rest of the request's beats are taken and dropped, and the entry is queued
once more. A second bad return raises a machine check. While ``flush`` is
high, queued entries are dropped, and the beats of issued ones are taken and
dropped with their parity errors ignored and without a repeat. A key whose
last beat was taken up to two edges before ``flush`` rises can be dropped the
same way.

Compare
-------

A codeword job compares a stream's next key with its current key, or with the
all-zero key for the first key, from chunk 0 up to the first differing unit.
In each cycle it reads chunk k of the next key and chunk k-1 of the current
key, which lie in different banks, so it compares 32 bytes a cycle. The first
key needs no second read. Jobs run one at a time, in the order their keys
became complete. A tie takes the banks, and the job then goes on from its
first chunk not yet compared. The codeword goes into word 1 of the stream
table. Every read is parity checked. On an error the job discards its result
and runs again from chunk 0, and a second error raises a machine check. A bad
key read therefore never forms a codeword.

A tie compare from the tree names two streams and slots and the tied offset.
A parity error on one of its reads returns an error instead of a result, and
the tree replays the step.

Stream table
------------

The stream table holds two 64-bit words per stream at address {stream, word}.
The output unit adds the parity bit to every write, and the reader checks it.
The write data and its parity are selected by registered terms only (the
tree's ``st_write_due``, from its queued writes), so the macro's data pins do
not wait for the tree's read decision.

.. list-table::
   :header-rows: 1
   :widths: 10 12 16 62

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - 43:0
     - addr
     - Address of the stream's record now in the tree, or of its first
       record before the stream has started.
   * -
     - 61:44
     - left
     - Records not yet entered into the tree, including the one whose key
       is in the next-key slot.
   * -
     - 62
     -
     - 0.
   * -
     - 63
     - parity
     - Even parity of bits 62:0.
   * - 1
     - 31:0
     - value
     - Value of the next key's codeword.
   * -
     - 36:32
     - unit
     - Unit offset of the next key's codeword.
   * -
     - 37
     - eor
     - The stream has no next record.
   * -
     - 38
     - valid
     - The codeword is formed, or eor is set.
   * -
     - 62:39
     -
     - 0.
   * -
     - 63
     - parity
     - Even parity of bits 62:0.

A LOAD of stream s with address A and count C writes word 0 = {C, A} and word
1 with valid and eor set when C is 0, and otherwise clear. The port serves, in
order, the step's reads of word 1 (S0) and word 0 (S3), the commit writes of a
stream that steps again, codeword writes, the other commit writes, the
read-backs of word 0 for owed fetches and LOAD writes. A step leaves three of
its five port cycles free, and each record needs one codeword write, so the
two commit writes of the step before are always done before the next commit.
LOADs are taken only while no merge runs.

Output FIFO
-----------

The output FIFO holds 128 records in two fakeram7_128x64, the first holding
bits 63:0 of an entry and the second bits 127:64, at the entry's index.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 111:0
     - Bits 111:0 of the store-queue record.
   * - 125:112
     - Even parity of bytes 0 to 13 of the record.
   * - 127:126
     - 0.

A push takes the macro port whenever it comes, and reads use the other
cycles. Entries are read ahead into a read-ahead register and an output
register that drives the store-queue port. Every read is parity checked. A bad
entry is read again once, and a second error raises a machine check. The room
signal is registered and is 1 while at most 126 entries are in use, which
keeps an entry for a push already on its way. At one record per five cycles,
the FIFO rides out about 630 cycles of store-queue backpressure before the
merge waits.

Journal, replay and machine check
---------------------------------

A step writes the T1 and T2 nodes on W's path before it commits, in S2 or at
a tie result, so their old values are registered in S1 as the journal, with
the candidate. The flop nodes change only at the commit and the winner
register is loaded only then, so they need no copy. The step's parity checks
cover word 1, the T1 and T2 nodes, the flop nodes on W's path and the winner
register in S1, word 0 in S4 and every key read of a tie. When one fails, the
step stops without committing. If T1 or T2 has been written, one restore
cycle writes the journal copies back, and the step then runs again from S0
(replay). A second error in the replay raises a machine check. Every check of
a node's read comes before that node's write, so a node whose read was bad
is never written, and its stored word may still be good. A transient read
error is therefore gone in the replay, and only a stored error reaches a
machine check.

.. list-table::
   :header-rows: 1
   :widths: 22 10 34 34

   * - Error
     - Cause
     - First occurrence
     - Second occurrence
   * - L2 beat parity
     - 1
     - Key dropped, request issued again.
     - Machine check.
   * - Tree node parity
     - 2
     - Step replayed.
     - Machine check.
   * - Stream table parity
     - 3
     - Step replayed.
     - Machine check.
   * - Stream table parity, word 0 read at merge start
     - 3
     - Machine check.
     -
   * - Stream table parity, word 0 read for an owed fetch
     - 3
     - Word read again.
     - Machine check.
   * - Key store parity in a codeword job
     - 4
     - Job run again.
     - Machine check.
   * - Key store parity in a tie
     - 4
     - Step replayed.
     - Machine check.
   * - Output FIFO parity
     - 5
     - Entry read again.
     - Machine check.

An error that the retry clears is logged as corrected and counted in
ERRCOUNT. An error whose retry fails is logged as a machine check only. A
machine check raises ``flush`` in the next cycle, the cycle of the
``iss_mchk`` pulse. While ``flush`` is high the tree stops and returns to
idle, the output FIFO and the read-ahead register empty, the compare and
fetch queues are dropped, and key fetch takes and discards the beats of its
outstanding requests. The output register keeps a record that it presents to
the store queue until the record is taken, and loads no other. The stream
table keeps its contents, and every stream counts as not loaded once the
merge completes. After at least three cycles, when no L2 request is presented
or outstanding and the FIFO, the read-ahead register and the output register
are empty, control gives ``iss_done`` with MCHK. An ABORT goes the same way
with ABORTED, with ``flush`` raised in the cycle after it is decoded. A
machine check while a LOAD is carried out completes the LOAD with OK at once,
without waiting for the stream table or key fetch to take it, and starts the
drain, because its stream is dropped with the others and key fetch takes no
fetch while ``flush`` is high.

The error-injection register is read by the unit that owns each target (the
tree for NODE_WRITE and NODE_READ, key fetch for KEY_WRITE, compare for
KEY_READ, and output for STREAM_WRITE and FIFO_WRITE). The owner applies the
target to its next event and reports it, and the register then clears the
target.

AHB port and crossing
---------------------

The AHB-Lite slave runs on ``clk_fab`` and the registers on ``clk_nest``. An
access crosses as a four-phase request and acknowledge through ``cfc_sync``,
with the address, direction and write data held stable while the request is
high, and the read data held while the acknowledge is high. The holding
registers have no reset. After its own reset, each side serves nothing until
it has seen the other side's handshake signal low, so a reset of one side in
mid-access neither repeats nor loses an access, and no side takes a stale
acknowledge. The fabric side ignores its synchronizers for two edges after its
reset, so ``ahb_hreadyout`` rises two edges after its logic leaves reset at
the earliest. After a nest reset the nest side stays quiet for 32
cycles, then raises a nest-alive signal once the request is low. The fabric
side synchronizes nest-alive and answers ERROR, without raising the request,
to every access that it captures while its copy is low. An access already
requested when the copy falls is answered ERROR too. A write's data is taken
at the first edge of its data phase at which the crossing is free, and the
request rises three edges later. A fabric reset that falls before that edge,
when the master no longer drives the data, reaches the slave's logic through
the synchronizer by then, also when the synchronizer resolves late, so the
write is not performed. Illegal addresses and
sizes are answered by the slave itself and never cross. The held buses are
qualified by the synchronized handshake, so they are timed with a maximum
delay of 1 ns, about one nest period, and are not synchronized themselves.

Resets
------

Each domain has its own ``cfc_reset_sync``. Its first two flops are cleared
asynchronously by the reset input and released by two clock edges. Two more
flops without reset follow, and the last one drives the synchronous reset of
every functional flop in the domain. Without these two flops the assertion
would reach the D inputs of the synchronous-reset flops at any time, inside
their setup window. With them both edges of the internal reset are timed to
the clock. They add two cycles to entry and to exit, so the domain enters
reset at the third rising edge after the input falls and leaves it at the
fifth after the input rises (the sixth when the first flop resolves late).

A reset input must stay low for at least 8 cycles of its own domain's clock.
The crossing then rests on two timing rules.

#. Nest-alive is low from the third nest edge after ``rst_nest_n`` falls to
   the 36th after it rises, at least 41 nest cycles (45.6 ns). Within that
   time the fabric side must see nest-alive low (up to 3 fabric cycles when
   its synchronizer resolves late), drop a request that it raised on the
   stale value (one fabric cycle more), and the low request must pass the
   nest synchronizer (up to 3 nest cycles). The 4 fabric cycles must fit in
   the remaining 38 nest cycles (42.2 ns), so ``clk_fab`` must run at 95 MHz
   or faster. With less margin the nest side can arm while a stale request
   is still in its synchronizer, and perform an access that the fabric side
   has answered with ERROR, as the model of the crossing shows.
#. A fabric reset must last until the nest side has seen a cancelled request
   low and dropped its acknowledge, at most 4 nest cycles (4.4 ns). The 8
   fabric cycles cover it at any fabric clock below 1.8 GHz.

The window of ERROR responses after a nest reset follows from the same
count. At the nominal clocks nest-alive falls at most 1 fabric cycle after
``rst_nest_n`` falls and rises between 11.7 and 12.3 fabric cycles after it
rises, and the fabric synchronizer adds 1 to 3 fabric cycles on either edge.
The interface specification (Resets) gives the resulting window and what
each reset alone does at the ports.

A nest reset clears the tree, the FIFO, the fetch state, the loaded flags and
the registers. It leaves the stream table and the key store as they were,
since every later use writes them first. The L2 interface rule that no beat of
an earlier request is delivered after the reset keeps a reloaded stream from
taking stale beats under its own tag. A fabric reset clears only the slave and
its side of the crossing.

At power-up every macro word and every flop without reset holds a random
value, and the design must work from any such state. Flops without reset hold
only data that a reset flag, handshake or pointer qualifies, and no parity
check reads a macro word that has not been written since power-up. The start
of a merge writes T1, words 0 to 15 of T2 and word 1 of every stream below N
that was not loaded. A step reads word 0 of its stream only when it pushes a
record or updates the table. A stream that was not loaded does neither,
because its sentinel is replaced by end of run before the stream has started,
so its word 0, which may never have been written, is not read. Key-store
reads stay within the windows that key fetch has written for the keys in the
tree, and the output FIFO reads only the entries between its pointers.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 18 38

   * - Mode
     - ``clk_nest``
     - ``clk_fab``
     - ``scan_en``
     - Constraints
   * - func
     - 1.111 ns
     - 3.333 ns
     - 0
     - ``constraints/func.sdc``
   * - shift
     - 10 ns
     - 10 ns
     - 1
     - ``constraints/shift.sdc``

The two clocks are asynchronous. Setup uncertainty is 30 ps on
``clk_nest`` and 100 ps on ``clk_fab``, and hold uncertainty 5 ps on both.
Timing is checked at SS (0.63 V, 100 C) for setup and at SS and FF for hold,
with 5% on-chip variation on cells and nets. The SRAM macros have a typical
view only, so timing through them is derated by 10% and every figure that
rests on them is an estimate. Maximum transition is 150 ps, and SLVT cells
are at most 25% of all cells.

Stepping B has constraints of its own for each mode, ``constraints/func_b.sdc``
and ``constraints/shift_b.sdc``. Each reads the constraints of its mode above
and raises hold uncertainty to 10 ps on both clocks and lowers maximum
transition to 100 ps. The transition limit is set on the whole design, so
that sign-off judges data nets at 100 ps, while clock pins keep their tighter
limit of 60 ps at TT.

Clock gates (``cfc_clock_gate``, an ICGx2_ASAP7_75t_R) sit on register groups
that share an enable and load rarely: the key fetch beat registers, the tree
levels, the journal, the output read-ahead register and the AHB registers.
Their test enable is ``scan_en``, so every gate is open in shift mode.

Scan
----

Functional flops are reset synchronously, if at all, so every one of them can
become a scan flop. ASAP7 scan flops (SDFH) have no asynchronous reset and
only a QN output. Synthesis maps flops to DFFHQN (DFFHQx4 is not used), a
script swaps them for SDFH on the floorplan database, and after global
placement the chains are stitched in order of location. The flops of each
domain are ordered in a serpentine over horizontal strips about two flop
pitches tall, and the order is cut into equal chains, so each chain covers a
compact band of the die. The 14 synchronizer flops (four in each reset
synchronizer and two in each of the three handshake synchronizers) keep
their plain flops and are not scanned.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chains
     - Clock
     - Scan flops per chain
     - Scan flops
   * - 0 to 10
     - ``clk_nest``
     - 510 or 511
     - 5,617
   * - 11
     - ``clk_fab``
     - 71
     - 71
   * - Total
     -
     -
     - 5,688

The counts are those of run 1_place. The limit is 1,000 flops a chain, and a
chain of 511 flops loads in 5.1 us at the 100 MHz shift clock.

Floorplan
---------

The outline is an L, a bounding box 1.6 times as wide as it is tall with its
northeast corner removed, 35% of the width by 40% of the height, for the
core's L2 controller. The L keeps 86% of the box. With 7,540 um2 of macros, an
estimated 4,100 um2 of standard cells and 54% starting utilization, the sizes
follow.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Derivation
     - Value
   * - Core area
     - (4,100 + 7,540) / 0.54
     - 21,555 um2
   * - Box height H
     - sqrt(21,555 / (0.86 x 1.6))
     - 125.2 um
   * - Box width W
     - 1.6 H
     - 200.3 um
   * - Notch
     - 0.35 W by 0.4 H
     - 70.1 um by 50.1 um
   * - West arm, full height
     - 0.65 W
     - 130.2 um wide
   * - Lower band, below the notch
     - 0.6 H
     - 75.1 um tall
   * - Standard-cell rows
     - H / 0.27 um
     - 463

The flow sizes the core in the same way from the synthesized netlist, with
allowances for the scan flops and for 8% of the cell area in placement
repair, and puts the corners on a 2.16 um grid (40 sites, 8 rows), so that
macros placed on it sit on the rows and on their pin tracks. The core keeps a
margin of 2.16 um inside the die. Run 1_place gave this outline.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Run 1_place
   * - Box, width by height
     - 218.16 um by 136.08 um
   * - Notch, width by height
     - 75.60 um by 54.00 um
   * - Die area (L)
     - 25,605 um2
   * - Core area (L)
     - 24,093 um2
   * - Standard-cell rows
     - 488
   * - Utilization (cells, taps and macros) at floorplan
     - 50.5%
   * - Utilization after placement
     - 54.4%

The 84 um tall 256x128 macros fit only in the west arm, since the lower band
is 75 um tall. The six key-store macros form one row against the north edge of
the west arm, starting flush with the west edge. The low and high macros of
each bank are mirrored to face a common channel, and the two 256x32 parity
macros are stacked (2 x 42 = 84 um) in the column nearest the inner corner.
The row is 75.2 um of macros and two channels of about 8 um, 91 um in all,
which leaves 39 um of the arm's width at the pinch of the L, about 35 um after
the halos, for key fetch. In run 1_place the channels are 8.3 um wide and the
row ends 46 um short of the inner corner.

A common channel carries south the 256 read-data bits of its two macros and
the 10 control and address bits they share, 266 nets. The write data come
over the macros and drop into the channel. The vertical layers M3 (36 nm
pitch) and M5 (48 nm) give 48.6 tracks per um, and at 70% usable 34, so 266
nets need about 8 um. A channel must not exceed 14 um, or the pinch loses the
room that key fetch needs (about 1,300 um2 of cells with its skid register,
about 45% of the 35 um by 84 um beside the row).

The 576-bit write bus (512 data and 64 parity bits) runs west from key fetch
over the macro row on M6, whose 64 nm pitch gives 1,312 tracks across the 84
um row, so the bus takes about 44% of them. The macros block only M1 to M4.

The other units follow the data flow. The comparator sits under the key-store
channels, the stream table between the pinch and the tree, the tree and its
two small macros in the middle of the lower band, and the output FIFO macros
against the south edge of the lower band beside the store-queue pins. AHB and
operation control sit in the southwest, beside their pins. Macros are flush
with a core edge or at least 14 um from a row end.

The floorplan script finds the macros by their shared address nets and
places them as below (run 1_place). The names are those of the wrapper
instances, each of which holds its macro as ``u_macro``. The tree macros and
the FIFO halves stand back to back, in one column from the pinch to the south
edge, kept 14 um of rows clear of the key store.

.. list-table::
   :header-rows: 1
   :widths: 40 24 22 14

   * - Instance
     - Macro
     - Lower left (um)
     - Orientation
   * - ``u_key_store.g_two_banks.u_bank0_high``
     - fakeram_256x128
     - 2.160, 49.680
     - MY
   * - ``u_key_store.g_two_banks.u_bank0_low``
     - fakeram_256x128
     - 27.216, 49.680
     - R0
   * - ``u_key_store.g_two_banks.u_bank1_high``
     - fakeram_256x128
     - 43.956, 49.680
     - MY
   * - ``u_key_store.g_two_banks.u_bank1_low``
     - fakeram_256x128
     - 69.012, 49.680
     - R0
   * - ``u_key_store.g_two_banks.u_bank0_parity``
     - fakeram7_256x32
     - 85.752, 49.680
     - MY
   * - ``u_key_store.g_two_banks.u_bank1_parity``
     - fakeram7_256x32
     - 85.752, 91.680
     - MY
   * - ``u_output.u_stream_table``
     - fakeram7_128x64
     - 111.240, 51.840
     - R0
   * - ``u_tree.u_level1``
     - fakeram_32x46
     - 113.454, 34.560
     - R0
   * - ``u_tree.u_level2``
     - fakeram_32x46
     - 119.556, 34.560
     - MY
   * - ``u_output.u_fifo_low``
     - fakeram7_128x64
     - 102.816, 2.160
     - R0
   * - ``u_output.u_fifo_high``
     - fakeram7_128x64
     - 119.556, 2.160
     - MY

Every macro has a halo of 1.08 um. On its pin edge the halo grows with the pin
density (1.08 um for a pin every 0.288 um of edge), to 1.998 um for the 128x64
macros and 2.754 um for the 32x46 macros. The database keeps a halo as a box,
so the widening applies to both sides in x. A hard placement blockage covers
each halo, and rows shorter than 14 um are allowed only in the key-store
channels.

Pins skip the tracks under a supply strap of their layer and alternate
between two layers, so that each pin can leave the edge on its own layer.

.. list-table::
   :header-rows: 1
   :widths: 16 40 16 28

   * - Edge
     - Pins
     - Layers
     - Placement (run 1_place)
   * - Notch, west edge
     - 296: ``l2_rsp_valid``, ``l2_rsp_ready``, ``l2_rsp_tag``, and bytes 0
       to 31 of ``l2_rsp_data`` with their parity bits
     - M4, M6
     - Every second track, from the inner corner north, y = 84.2 to 102.6
       um.
   * - Notch, south edge
     - 336: bytes 32 to 63 of ``l2_rsp_data`` with their parity bits, and
       the L2 request
     - M5, M7
     - Every second track, from the inner corner east, x = 144.7 to 165.1
       um.
   * - West
     - 77: the issue port
     - M4, M6
     - Every fourth track, centred between the south edge and the key store,
       y = 21.7 to 30.5 um.
   * - South
     - 261: AHB-Lite (86), ``clk_fab`` and ``rst_fab_n``, scan (25),
       ``clk_nest`` and ``rst_nest_n``, store queue (146)
     - M5, M7
     - Every fourth track, west to east in that order, x = 6.5 to 146.8 um.
       The store-queue pins sit on both sides of the FIFO macros, with the
       nest clock and reset just west of them.
   * - Supply
     - VDD, VSS
     - M9
     - The M9 straps.

On every second track of two layers an edge takes about 18 pins per um, so
the L2 pins need about 35 um of the 120 um of notch edge (38.7 um as built).
Signals route on M1 to M7.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps over the standard cells, a
macro grid on M5 and M6 over the SRAMs (whose supply pins are on M4), and top
straps on M8 and M9 that carry the block's supply pins at the pitch of the
parent grid. M6 and M8 are both horizontal, so the grid steps up through M7
straps before M8. The M7 straps come every 4.32 um, a fifth of the M9 pitch,
so that each supply has an M7 strap under each of its own M9 straps and both
supplies cross even the 6 um wide tree macros. M8 carries no signals and comes
at half the M9 pitch, so that both supplies pass over every macro. The two
tree macros (fakeram_32x46) draw about 4 mW on 68 um2, five times the power
density of any other macro, and have a macro grid of twice the density.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Layer
     - Width
     - Pitch
     - Use
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - Rails on the cell rows.
   * - M5
     - 0.12 um
     - 5.4 um
     - Straps, vertical.
   * - M6
     - 0.288 um
     - 5.4 um
     - Straps, horizontal.
   * - M7
     - 0.288 um
     - 4.32 um
     - Straps, vertical, up to M8.
   * - M8
     - 1.6 um
     - 10.8 um
     - Straps, horizontal.
   * - M9
     - 1.6 um
     - 21.6 um
     - Top straps, the supply pins.
   * - M5, M6 over the tree macros
     - 0.12 um, 0.288 um
     - 1.08 um, 2.7 um
     - Macro grid, tied down to the macros' M4 supply stripes.
   * - M5, M6 over the other macros
     - 0.12 um, 0.288 um
     - 2.16 um, 5.4 um
     - Macro grid, tied down to the macros' M4 supply stripes.

The pitch is that of one VDD and VSS pair. The vias from M6 to M9 have their
cuts spread out, because the default via arrays break the V6 to V8 spacing
rules of the DRC deck.

Static IR drop is held to 3% of the supply per rail, 19 mV at 0.63 V, within
the block's own grid from its supply pins. The macros draw 3 mW for each
256x128 and 1.5 mW for each other macro, 22.5 mW in all or 36 mA at 0.63 V,
and the standard cells add the power of the workload run. IR drop has not
been measured yet.

Clock tree
----------

Each clock has its own tree. The macros' clock pins hang on an early branch,
so that the tree rather than buffers meets their 50 ps input hold. Clock
wires are estimated on M5. The registers behind each clock gate are brought
within half a delay buffer (15 ps) of the main tree's mean arrival at SS,
once before the macro branch and again after it, because each macro buffer
hangs the wire to its macro on the tree net that it taps. A macro buffer
more than 60 um from the driver of the net it taps gets a BUFx12 repeater
halfway, whose input moves up the tree while the macro's hold margin is
broken, and the clock slew pass counts the macro buffers' and repeaters'
inputs as clock pins. Without it, two key store SRAMs hung on one net of
about 180 um from the root, whose far end read 124 ps at SS once routed:
within stepping A's 150 ps, over stepping B's 100 ps, which binds every pin
that sign-off times, clock pins included.

Budgets
-------

Macros
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 20 14 8 16 18

   * - Macro
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
     - Inputs each, without the clock
   * - fakeram_256x128
     - 16.72 x 84.00
     - 1,404.5
     - 4
     - 5,617.9
     - 138
   * - fakeram7_256x32
     - 8.36 x 42.00
     - 351.1
     - 2
     - 702.2
     - 42
   * - fakeram_32x46
     - 6.08 x 11.20
     - 68.1
     - 2
     - 136.2
     - 53
   * - fakeram7_128x64
     - 16.72 x 21.60
     - 361.2
     - 3
     - 1,083.5
     - 73
   * - Total
     -
     -
     - 11
     - 7,539.8
     - 961 pins

The macros take 35% of the core area at the start, and their 961 input pins
of 5 fF each weigh on the hold and transition repairs.

Compare-and-swap
~~~~~~~~~~~~~~~~

The step cannot be pipelined further, because the next leaf is the last
winner's stream. Each level's compare and its select must fit one cycle. The
worst cycle is S1, which starts at the macro outputs. Its three compares
(candidate from the stream table against the T1 node and against the T2 node,
and T1 against T2) run side by side, and the level-1 result selects the
level-2 result.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Item
     - Macro level
     - Flop level
   * - Period
     - 1,111 ps
     - 1,111 ps
   * - Setup uncertainty
     - -30 ps
     - -30 ps
   * - Launch, macro clock to output (218 ps, +10%), or DFFHQNx1 at SS RVT
       (about 90 ps, +5%)
     - -240 ps
     - -95 ps
   * - Left for the 37-bit compare, the 45-bit select, wire and setup
     - 841 ps
     - 986 ps
   * - The same at nominal delay, after the 5% late derate
     - 801 ps
     - 939 ps

The whole level-1 path, from the macro clock, is estimated at about 850 ps
in RVT cells, which leaves about 230 ps. SLVT cells, capped at 25% of all
cells, are kept for this loop. Node parity is checked beside the compare and
acts in the next cycle, before any node is written, so it is not on the path.

Tie requests are not on a macro-level path. A tie at level 1 or 2 is
requested from the contest registers in the cycle after S1, and a tie at
levels 3 to 6 from a flag found one cycle ahead, so the key-store read
enables and the first read address, about 200 um away, start from registers.

Ports
~~~~~

Every output comes from a flop, and inputs go into a register before any
logic that is not part of a handshake. The time left inside the block is the
period less the external delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 50

   * - Interface
     - External delay
     - Left
     - Path inside
   * - L2
     - 400 ps
     - 681 ps
     - Return beats into the skid register (583 flops, with
       ``l2_rsp_valid`` fanning out to their enables). ``l2_rsp_ready``
       leaves a flop. A ready formed from the bank grant would need 720 to
       845 ps.
   * - Core issue
     - 550 ps
     - 531 ps
     - Operation into its register, parity checked in the next cycle.
   * - Store queue
     - 500 ps
     - 581 ps
     - ``sq_ready`` to the load enables of the output register.
   * - AHB-Lite
     - 1,300 ps
     - 1,933 ps
     - Address and data phase registers of the slave.
   * - Scan (shift)
     - 3,000 ps
     - 6,900 ps
     - Flop to flop through the chain.

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Budget, cycles per record
     - As built
   * - Decided by codewords
     - 7 (128.6 M records/s)
     - 5, one step (180 M records/s)
   * - One tie of c chunks (c at most 4 for 128-byte keys)
     - 7 + 2c, at most 15
     - 5 + c to 7 + c (see Ties)
   * - Same stream winning again (presorted runs)
     -
     - L + C

In the fetch-bound case every record waits for the round trip of its
successor's key, from the commit that asks for the key to the commit that
brings it in. L is the L2 latency in ``clk_nest`` cycles from the request
transfer to the transfer of the first beat. C is 21 cycles for a key of one
64-byte window that is decided in its first chunk: 5 from the commit to the
request transfer, 5 from the last beat to the key-store write, 1 to the
compare job, 4 to the codeword write and 6 to the commit, since a waiting
step reads word 1 every second cycle. A second window adds 2 cycles and every
further chunk of the codeword job about 1, rounded up by the two-cycle read
of word 1, so a 128-byte key gives C = 23 when it is decided in its first
chunk and 27 in its last. At ``KEY_BYTES`` = 64 the single bank writes a
window in two cycles, which the two-cycle read of word 1 also rounds up to
2, so C is 23 for a key of one window decided in its first chunk. A
presorted merge of 8-byte keys at L = 20 takes 41 cycles per record, 8.2
times the step, and 43 at ``KEY_BYTES`` = 64. The bound applies to any
stream that wins again within its round trip, so lightly interleaved runs
sit between the two figures. The workload and presorted runs set the
testbench's L2 latency to 20 cycles.

A merge spends 67 cycles on decode and start, and one step of at least 5
cycles per stream on the sentinels (320 cycles for 64 streams), before its
first record. At one record a step, a 128-byte key takes 2 or 3 of the 5
cycles of the L2 return port and 4 of the 5 cycles of the stream-table port.
Its two window writes take both key-store banks for a cycle each, and its
codeword job keeps the banks busy for one cycle more than the chunks it
compares. A key decided in its third or fourth chunk therefore needs more
than five key-store cycles and cannot keep up the five-cycle step.

The testbench measures the figures at the store-queue port with ``sq_ready``
held high, classifying each record from its reference model and from the
times at which its L2 model returned each key. A step counts as decided by
codewords when no compare on its path ties and the last beat of its candidate
key was taken at least 32 cycles before the record two places earlier left.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Run
     - Line
     - Measurement
   * - workload
     - ``FIGURE merge_interval_cycles N``
     - Longest interval between two consecutive records, counted only where
       the steps that push both records are decided by codewords. Limit 7.
   * - workload
     - ``FIGURE cycles_per_record X``
     - Cycles from the MERGE transfer to the transfer of the last record,
       divided by the number of records. 64 streams of 20 records, KEYLEN
       70, STRIDE 96.
   * - ties
     - ``FIGURE tie_chunk_cycles X``
     - For every step decided after ties of c chunks in all, whose key was
       resident and whose neighbouring steps are decided by codewords: the
       longer of the intervals that end at the record it pushes and at the
       record it decides, less 7, divided by c. The largest value. Limit 2.
   * - presorted
     - ``FIGURE presorted_cycles_per_record X``
     - Cycles from the first to the last record, divided by the records
       less one. Two streams of 48 8-byte keys, the second holding the
       larger ones. Compared with L + C.

The workload run also gives the switching activity for the power analysis.

Cell count
----------

The plan's 50,000 placed instances were an estimate, at about 4,100 um2 of
standard cells. The first synthesis counts the cells by unit as below, and
run 1_place placed 41,308 instances: 37,721 standard cells, 3,576 tap cells
and the 11 macros. The block's size is therefore about 41,000 placed
instances. The limits keep a ceiling of 100,000.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Cells
     - Area (um2)
   * - Operation control (``cfc_control``)
     - 1,137
     - 145.1
   * - Key fetch (``cfc_key_fetch``)
     - 13,318
     - 2,039.0
   * - Key store (``cfc_key_store``)
     - 38
     - 3.2
   * - Compare (``cfc_compare``)
     - 4,964
     - 592.2
   * - Tournament tree (``cfc_tree``)
     - 11,139
     - 1,449.4
   * - Output (``cfc_output``)
     - 1,293
     - 183.8
   * - AHB port (``cfc_ahb``)
     - 697
     - 97.1
   * - Top level (``cfc``)
     - 35
     - 3.9
   * - Total, without the macros
     - 32,621
     - 4,513.7

Key fetch is the largest unit, with its skid, beat, carry and window
registers of 512 bits each and the byte rotator between them. At
``KEY_BYTES`` = 64 the synthesis gave 31,415 cells and 4,367 um2, with 8
macros, before the RTL freeze; the frozen RTL gives 31,408 cells and
4,411.2 um2 (``make synth-64``, run 10_cfc64).

Stepping B
----------

Stepping B tightens hold uncertainty to 10 ps and the maximum transition on
data nets to 100 ps, as an ECO on the routed base that keeps the RTL, the
clock tree, the macros and the flops. Flop outputs of 6 to 10 fF, the 961
macro inputs and the hold paths into the macros pass stepping A and fail
stepping B. Fixing them in the ECO would take about 1,800 to 2,400 changes,
against the 3% limit of about 1,500 instances. The base
is therefore repaired toward 100 ps on data nets and a hold margin of 10 ps
plus about 5 ps, its macro clock branch is sized for 60 ps of hold at FF, and
every macro input is driven by a BUFx2 or stronger cell near the pin. The
signed-off constraints of the base state stepping A's limits.

The ECO (``make stepping-b``, scripts in ``eco/``) starts from the base's
final database and writes stepping B into ``build/cfc_b/``. It removes the
fill and takes the timing of the base from its extracted parasitics. Data
nets with a pin over 90 ps at SS first have their driver sized up, or taken
one threshold flavour faster where no larger size fits, in up to four passes;
the 10 ps under the limit are for the new routes, since every net is routed
again. A net that sizing cannot mend, because its driver is a flop, a macro, a
port or a cell at its largest size, gets a buffer beside the driver, from
80 ps where the driver is a flop, a macro or a port, since no later stage may
change those and the reroute added up to 15 ps on run 9; the buffer is sized on
the placement estimate of the long wire it takes over, because the base's
parasitics of that wire name the old driver and time the buffer as if it
drove no wire. Hold is then repaired with the 10 ps uncertainty and a 5 ps
margin, with ``scan_en`` left free so that shift paths are mended too, and
setup is repaired only if it fails, by sizing and buffering. Flops, clock
gates, macros and every cell on a clock net keep their master, and a repair
that resizes one is undone. Only new and resized cells are legalized, with
every other cell locked. A clock pin over the target is reported and left
as it is, since the ECO changes no clock cell or clock wire; the base's clock
stage keeps the macro branch short for that reason (Clock tree). The touched nets lose their
wires in the repair, and the route stage then routes every net again from the
guides: keeping the other wires, on run 8's base, ran the router's first pass
over the whole design anyway and stopped its third with DRT-1231 (a kept pin
without an access point). A threshold stage as the base's, with stepping B's
slew limit, follows the route, and the final stage (fill, database, DEF,
netlist, parasitics and GDS) is the base's.

Sign-off reads stepping B with ``signoff/cfc_b.toml``, which freezes the
ports, logic, clock tree, pins, pin order and outline against the base and
bounds the added and moved cells to 3% of the placed cells. ``make
eco-check`` checks what sign-off has no figure for: flops, clock gates and
macros keep their master and place, and hold buffers (the repair's
``hold*`` cells, the base's included) stay under 8% of the cell area.

Derivative cfc64
----------------

cfc64 is the block built at ``KEY_BYTES`` = 64 for cores whose sort keys are
at most 64 bytes: the same RTL with one key-store bank of three macros (Key
store), eight macros in all, laid out on its own smaller L and signed off as a
level of its own. cfc and its stepping B stay as released.

Level and names
~~~~~~~~~~~~~~~

The level is ``cfc64``: signoff/cfc64.toml, its limits in
signoff/cfc64.limits.toml and its build in build/cfc64/. The top module and
cell stay ``cfc`` (design review, D3). make writes a copy of the design
description into build/cfc64/design/ whose top source defaults ``KEY_BYTES``
to 64 (scripts/key_bytes_design.py), and the flow synthesizes that source, so
the bench, the sign-off's crossing entries and the GDS name the same objects.
Any make target of the base is made for cfc64 as ``TARGET-64``
(``synth-64``, ``place-64``, ``final-64``, ``signoff-64``), at 7 threads,
since a detailed route repeats only at its thread count. Clocks, modes and
ports are cfc's.

Limits
~~~~~~

cfc64 takes stepping B's limits from its first run: 10 ps of hold
uncertainty and 100 ps of maximum transition on data nets, with everything
else as cfc (constraints/func_b.sdc and shift_b.sdc). A derivative taped out
after the test-chip correlation takes the correlated limits in its base flow,
so it has no ECO level. Its cell ceiling is 90,000, and the two throughput
goals are cfc's, measured by the bench at 64 bytes. The die-area goal joins
the locked limits from the first placement (below).

The flow's stages up to global routing keep cfc's margins, which are
relative to the loaded limits: slews are repaired with a 33% margin, so to
67 ps on cfc64 (100 ps on cfc), and hold to 10 ps over the loaded
uncertainty. The repair on the routed database and the threshold stage read
the slew limit and the hold uncertainty of the loaded constraints
(flow/targets.tcl, design review D1), with margins chosen for a full route
rather than cfc's stacked on stepping B's: the repair sizes up the drivers
of pins over 20 ps under the limit (130 ps on cfc, 80 ps on cfc64) and
buffers nets to it, since the design is routed again from its guides after
it and stepping B measured rises of 12 to 30 ps on a rerouted net; it
repairs hold to 20 ps over the limit whatever part of it the SDC holds (15 ps
over cfc's 5 ps, 10 ps over cfc64's 10 ps); and the threshold stage, which
changes no wire, takes drivers of pins over 5 ps under the limit a flavour
faster (145 ps on cfc, 95 ps on cfc64). cfc's final database, DEF and
netlist rebuilt with these scripts are byte for byte the released ones
(runs/10_cfc64.rst).

Outline
~~~~~~~

The floorplan sizes the outline by cfc's rule from the derivative's netlist.
The first placement (run 10_cfc64) gave the outline below beside the
estimate. Sign-off's die_area_um2, the figure of cfc's die-area goal, reads
the L's bounding box: 21,667 um2 on cfc64 (29,687 um2 on cfc), the figure
for cfc64's die-area goal.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Estimate
     - Run 10_cfc64
   * - Standard cells after synthesis
     - 4,367 um2
     - 4,397.8 um2 (31,408 cells, 5,798 flops)
   * - Scan and repair allowances
     -
     - 422.7 um2 and 351.8 um2
   * - Macros
     - 4,380 um2
     - 4,379.7 um2 (8)
   * - Core area (54% sized utilization)
     - about 17,300 um2
     - 17,300.0 um2
   * - Box, width by height
     - about 186 um by 117 um
     - 185.76 um by 116.64 um
   * - Notch, width by height
     - about 65 um by 48 um
     - 64.80 um by 47.52 um, from (120.96, 69.12)
   * - Die area: the L, and its bounding box
     - box about 21,700 um2
     - 18,587.8 um2 and 21,667 um2 (cfc: 25,604.8 and 29,687 um2)
   * - West arm and lower band inside the core
     - about 116 um wide, 65 um tall
     - 116.64 um wide, 64.80 um tall
   * - Utilization over the L core
     -
     - 51.2% at floorplan, 57.8% after placement, 62.4% after global routing

Floorplan
~~~~~~~~~

The floorplan script finds the key store's banks by their shared address
nets, one or two, and stops on any other set. The bank stands against the
north edge of the west arm, its two halves mirrored to face one 8.3 um
channel and the parity macro at the side nearest the pinch, from y 30.24 um
to the core's top. A single bank leaves room on that edge, so its place
along it is a choice (``KEY_BANK_OFFSET``, from the arm's west end, 0 or at
least 14 um of rows plus the halos). Three places were placed and routed
globally (run 10_cfc64, records in runs/10_cfc64.rst):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure (after placement)
     - At the west end (0 um)
     - 21.6 um east
     - 43.2 um east
   * - Room between bank and inner corner
     - 66.5 um
     - 44.9 um
     - 23.3 um
   * - Write bus, mean half perimeter
     - 32.2 um
     - 27.5 um
     - 36.3 um
   * - Read bus, mean half perimeter
     - 33.7 um
     - 40.4 um
     - 36.7 um
   * - Timing repair buffers
     - 8,611 (786.7 um2)
     - 9,354 (843.6 um2)
     - 10,134 (941.2 um2)
   * - Worst setup slack into the tree (the step loop)
     - +4.3 ps
     - +6.2 ps
     - +6.3 ps
   * - Global route, wire and overflow
     - 359,263 um, none
     - 395,107 um, none
     - 560,227 um, 4,158 overflowing after 50 extra iterations

The write bus (512 data and 64 parity bits) comes from key fetch at the
pinch, and the compare's read goes from the channel toward the tree. At
21.6 um the write bus is 4.7 um shorter on average, but the bank stands
between the read bus and the tree, and the read bus, the repair buffers and
the routed wire all grow. At 43.2 um key fetch, whose 512-bit registers need
the room at the pinch, is squeezed out of it, the write bus grows again and
the global route still overflows after 50 extra iterations. At the west end
the write bus runs over the bank's east half on M6 (the macros block only M1
to M4), and the whole global route has no overflow, with 7.3% of M5 and
16.5% of M6 in use. Its M6 map is hottest just under the notch's floor,
where the L2 return's lower lanes leave the notch's south edge, and around
the tree macros, without an overflowing cell. The bank therefore stands at
the west end, as in cfc.

The stream table, the two tree macros and the two FIFO macros stack in one
column from the pinch to the south edge, centred on the core (x about 93 um)
and clear of the bank. In the 64.8 um lower band they fit only with the tree
macros back to back: the script places them and stops unless each pair of
neighbours is at least two halos apart and the column stays in the band. The
gaps are 4.32 um (FIFO to tree), 3.92 um (tree to table) and 2.16 um (table
to the band's top). Pins keep cfc's edges and layers: L2 on the two notch
edges (71.3 to 89.6 um of the 47.5 um west notch edge from its foot, 123.1 to
143.9 um on the south notch edge), issue on the west edge under the bank,
store queue and AHB on the south edge. The floorplan check
(``make check-floorplan-64``) holds cfc64 to the same targets as cfc,
with the bank on the north edge and the column in the lower band.

Models
------

A Python reference model gives the merged records and codewords for the
testbench and checks that its output is sorted. Two Murphi models are checked
before the RTL of the tree and of the AHB port: the merge step at 4 streams,
cycle by cycle, with its node tables, journal, replay, commit and the sharing
of the banks and the stream table, and the four-phase crossing with a reset of
either side at any point.

The crossing model gave two timing rules of the RTL. The nest side stays quiet
after its reset until its request synchronizer has refilled and the fabric side
has dropped any request that it raised on a stale nest-alive value, and that
request has passed the nest synchronizer, which the 32-cycle count and the
lower limit on the fabric clock provide. A fabric reset outlasts the nest
side's reaction to a cancelled request, which the minimum reset width provides.
The merge-step model gave four rules. A step does not read word 1 of a stream
whose commit writes are still waiting. Every node that a step writes before its
commit is restored before a replay, so the RTL writes the flop levels only at
the commit. A tie resumes from registers only. Compare jobs run in the order
their keys became complete, to bound the wait of a winner. What each model
leaves out, and its run time, is given with the models (``model/``).

RTL freeze
----------

The RTL is frozen at commit b8f01f0. A later change to rtl/ needs a reason
from a report, a review or a failing test, and its commit names that
reason. The last two changes before the freeze had such reasons. Stream-table
word 0 is checked only for a stream that has started or is not at the end
of its run (commit 5a95857), because gate-level simulation of run 4_route
raised machine checks from a random start. ERRCOUNT counts each corrected
event as it arrives (commit b8f01f0), because the bench case of three held
events (test=errors_inject with +held_errors) read 2 for 3.

Three changes after the freeze answer failing bench cases of the registers
run. An ERRINJ target written in the cycle in which an earlier target is
spent now stays, and each unit holds off only for the cycle after it fires,
so that a target written then applies to its own next event (the case
+errinj_overwrite read 0 for 2, and +errinj_same_unit, which writes KEY_READ
again as the first KEY_READ is spent, read 4 after the next codeword job
instead of 0). A waiting event of the error log is now kept
and a newer one of the same unit is only counted, unless it is a machine
check waiting behind a corrected error (the case +errlog_first logged the
second of two key fetch retries). The two assertions of cfc_tree on the
step's waits are judged only once the synchronized reset has been seen
asserted, because the synchronizer's last flops have no reset and read as
released for a few cycles from a random start.
