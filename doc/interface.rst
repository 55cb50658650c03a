cfc interface
=============

The cfc block connects to the L2 controller, the issue logic and the store
queue of its core on the nest clock (``clk_nest``, 900 MHz), and to the
configuration fabric through a 32-bit AHB-Lite slave on the fabric clock
(``clk_fab``, 300 MHz), which is asynchronous to the nest clock. Every output
is driven directly by a flop, ready signals included. No port width depends on
``KEY_BYTES``. The signed-off build has ``KEY_BYTES`` = 128, and values that
depend on it are given for that build.

Ports
-----

A reset value is the value of an output while the logic of its domain is in
reset (see Resets). An output marked "undefined" is only meaningful when its
valid or completion signal is 1.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 8 10 53

   * - Port
     - Dir
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``clk_nest``
     - in
     - 1
     -
     -
     - Nest clock, 900 MHz (1.111 ns).
   * - ``clk_fab``
     - in
     - 1
     -
     -
     - Fabric clock, 300 MHz (3.333 ns), asynchronous to ``clk_nest``.
   * - ``rst_nest_n``
     - in
     - 1
     - async
     -
     - Reset of the nest domain, active low.
   * - ``rst_fab_n``
     - in
     - 1
     - async
     -
     - Reset of the fabric domain, active low.
   * - ``scan_en``
     - in
     - 1
     -
     -
     - Scan shift enable. It also enables every clock gate. Held at 0 in
       functional mode.
   * - ``scan_in``
     - in
     - 12
     - see Scan
     -
     - Scan chain inputs. Bits 0 to 10 feed the nest chains and bit 11 the
       fabric chain.
   * - ``scan_out``
     - out
     - 12
     - see Scan
     -
     - Scan chain outputs, in the same order as ``scan_in``.
   * - ``l2_req_valid``
     - out
     - 1
     - nest
     - 0
     - A line request is presented.
   * - ``l2_req_ready``
     - in
     - 1
     - nest
     -
     - The L2 takes the request.
   * - ``l2_req_line``
     - out
     - 38
     - nest
     - undefined
     - Line address of the first line (byte address bits 43 to 6).
   * - ``l2_req_count``
     - out
     - 2
     - nest
     - undefined
     - Number of consecutive lines, 1 to 3.
   * - ``l2_req_tag``
     - out
     - 6
     - nest
     - undefined
     - Tag of the request, equal to the stream number.
   * - ``l2_rsp_valid``
     - in
     - 1
     - nest
     -
     - A return beat is presented.
   * - ``l2_rsp_ready``
     - out
     - 1
     - nest
     - 0
     - The block takes the beat.
   * - ``l2_rsp_data``
     - in
     - 512
     - nest
     -
     - One 64-byte line. Byte *i* is in bits 8\ *i*\ +7 to 8\ *i*, and byte 0
       has the lowest address.
   * - ``l2_rsp_par``
     - in
     - 64
     - nest
     -
     - Bit *i* is the even parity of byte *i* of ``l2_rsp_data``.
   * - ``l2_rsp_tag``
     - in
     - 6
     - nest
     -
     - Tag of the request that the beat belongs to.
   * - ``iss_valid``
     - in
     - 1
     - nest
     -
     - An operation is presented.
   * - ``iss_ready``
     - out
     - 1
     - nest
     - 0
     - The block takes the operation.
   * - ``iss_op``
     - in
     - 2
     - nest
     -
     - Operation code (see Core issue).
   * - ``iss_stream``
     - in
     - 6
     - nest
     -
     - LOAD: stream number. MERGE: number of streams minus one.
   * - ``iss_addr``
     - in
     - 44
     - nest
     -
     - LOAD: byte address of the stream's first record.
   * - ``iss_count``
     - in
     - 18
     - nest
     -
     - LOAD: number of records in the stream, 0 to 262,143.
   * - ``iss_par``
     - in
     - 1
     - nest
     -
     - Even parity over ``iss_op``, ``iss_stream``, ``iss_addr`` and
       ``iss_count``.
   * - ``iss_done``
     - out
     - 1
     - nest
     - 0
     - One-cycle pulse that completes an operation.
   * - ``iss_status``
     - out
     - 2
     - nest
     - undefined
     - Status of the completion, valid with ``iss_done``.
   * - ``iss_mchk``
     - out
     - 1
     - nest
     - 0
     - One-cycle pulse when a machine check is raised.
   * - ``sq_valid``
     - out
     - 1
     - nest
     - 0
     - A merged record is presented.
   * - ``sq_ready``
     - in
     - 1
     - nest
     -
     - The store queue takes the record.
   * - ``sq_data``
     - out
     - 128
     - nest
     - undefined
     - Merged record (see Store queue).
   * - ``sq_par``
     - out
     - 16
     - nest
     - undefined
     - Bit *i* is the even parity of byte *i* of ``sq_data``.
   * - ``ahb_hsel``
     - in
     - 1
     - fab
     -
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - fab
     -
     - Byte address within the block's 4 KB window.
   * - ``ahb_htrans``
     - in
     - 2
     - fab
     -
     - Transfer type.
   * - ``ahb_hwrite``
     - in
     - 1
     - fab
     -
     - 1 for a write.
   * - ``ahb_hsize``
     - in
     - 3
     - fab
     -
     - Transfer size. Only 2 (32 bits) is served.
   * - ``ahb_hwdata``
     - in
     - 32
     - fab
     -
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - fab
     -
     - The previous transfer on the bus has ended.
   * - ``ahb_hrdata``
     - out
     - 32
     - fab
     - undefined
     - Read data, valid in the last cycle of a read data phase that ends
       with OKAY.
   * - ``ahb_hreadyout``
     - out
     - 1
     - fab
     - 0
     - The slave ends the data phase in this cycle.
   * - ``ahb_hresp``
     - out
     - 1
     - fab
     - 0
     - 0 OKAY, 1 ERROR.

Each interface has the same external delay on its inputs and its outputs.
Inputs are driven by a BUFx4_ASAP7_75t_R and every output carries 5 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input and output delay
   * - L2 (``l2_``)
     - ``clk_nest``
     - 400 ps
   * - Core issue (``iss_``)
     - ``clk_nest``
     - 550 ps
   * - Store queue (``sq_``)
     - ``clk_nest``
     - 500 ps
   * - AHB-Lite (``ahb_``)
     - ``clk_fab``
     - 1.3 ns
   * - Scan, clocks and resets
     - own clock
     - 30% of the period

Conventions
-----------

The L2, issue and store-queue interfaces transfer on a rising edge of
``clk_nest`` at which valid and ready are both 1. Once valid is 1, it stays 1
and its payload stays stable until the transfer, in both directions. The only
exception is a reset of the sending domain, which withdraws valid. Ready may
rise and fall at any time and may be 1 without valid.

Parity is even byte parity everywhere. A parity bit is the XOR of its eight
data bits, so that the byte and its parity bit hold an even number of ones.

L2 interface
------------

The block fetches one key per request. A key of K bytes (the KEYLEN field of
CONFIG) is padded with zero bytes to 4U bytes, where U = ceil(K / 4) is the
number of 4-byte units. For a key that starts at byte address A, the request
carries the line address A[43:6] and the number of lines that bytes A to
A + 4U - 1 span::

    l2_req_count = floor(((A mod 64) + 4U - 1) / 64) + 1

At K = 128 this is 2 lines for an address aligned to 64 bytes and 3
otherwise. The tag is the stream whose key is fetched. The block has at most
one request outstanding per stream, so no two outstanding requests share a
tag. A request is outstanding from its transfer until its last beat has been
taken. Key fetch holds every key in fetch in one of eight table entries, from
the time the block asks for the key until its last beat has been processed,
so at most eight requests are presented or outstanding at a time. Waiting
requests are presented lowest table entry first, which need not be the order
in which the keys were asked for. A presented request stays on the port until
the L2 takes it, also when a merge stops, while requests not yet presented
are then dropped.

The L2 returns exactly ``l2_req_count`` beats for every request, with the
request's tag. Beat *k* carries line ``l2_req_line`` + *k*, so the beats come in
address order. The beats of one request are not interleaved with beats of
another request. Requests of different streams may return in any order. The
block may hold ``l2_rsp_ready`` low for any number of cycles.

A beat with a parity error in any byte spoils the key. The block still takes
the remaining beats of the request, discards the key and issues the same
request once more. When that second return also has a bad beat, the block
raises a machine check with cause 1. When it is good, the error is logged as
corrected with cause 1. None of this applies to a return that is discarded at
a stop (see Contention).

The L2 must follow one rule at reset. After ``rst_nest_n`` falls, the L2
delivers no beat of any request that it took before ``rst_nest_n`` rises again.
The block issues no request while its nest logic is in reset, but because
reset assertion is synchronized, ``l2_req_valid`` can remain 1 for up to three
rising edges of ``clk_nest`` after ``rst_nest_n`` falls, and a request taken
in that time is covered by the rule too.

Core issue
----------

The issue logic sends decoded operations, which the block completes with a
one-cycle ``iss_done`` pulse and a status. Every field is sampled with the
operation, and ``iss_par`` covers all of them whether or not the operation uses
them.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - ``iss_op``
     - Name
     - Effect
   * - 0
     - LOAD
     - Loads stream ``iss_stream`` with its first record address
       ``iss_addr`` and its record count ``iss_count``, and starts the fetch
       of its first key when the count is not zero. Completes with OK once
       the stream is loaded, without waiting for the key. Rejected while a
       merge runs, or when the stream is already loaded.
   * - 1
     - MERGE
     - Merges streams 0 to N-1, where N = ``iss_stream`` + 1. Each stream
       must hold its keys in the merge's order, and an unsorted stream is
       not allowed. A stream that was not loaded counts as empty. Completes
       with OK once the store queue has taken the last record and every L2
       request presented or outstanding has returned all its beats. When every
       stream is empty and no L2 request is presented or outstanding, the
       merge gives no record and its ``iss_done`` rises at the (74 + 5N)th
       rising edge of ``clk_nest`` after the transfer (79 for one stream,
       394 for 64). Rejected while a merge runs.
   * - 2
     - ABORT
     - During a merge, stops the merge, which completes with ABORTED. The
       ABORT itself then gets no ``iss_done``. With no merge running, drops
       every loaded stream and completes with OK. In both cases the
       completion waits until every L2 request presented or outstanding has
       returned all its beats.
   * - 3
     - reserved
     - Completes with REJECTED and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - ``iss_status``
     - Name
     - Meaning
   * - 0
     - OK
     - The operation was carried out.
   * - 1
     - ABORTED
     - The merge was stopped by an ABORT.
   * - 2
     - MCHK
     - The merge was stopped by a machine check.
   * - 3
     - REJECTED
     - The operation was not legal in the present state, had a reserved
       code or failed its parity check. Nothing changed.

A stream counts as loaded from its LOAD until the next completion of a merge
(with any status), an ABORT outside a merge, a machine check outside a merge
or a nest reset. Every accepted operation gets exactly one ``iss_done``, except
an ABORT that stops a merge. At most one ``iss_done`` pulse is given in a
cycle.

``iss_ready`` is 0 in the cases below and 1 at all other times. It is
therefore 1 during a merge except in the cycle after each operation taken, so
an ABORT can always reach a running merge.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - ``iss_ready`` is 0
   * - Nest reset
     - Until the fifth rising edge after ``rst_nest_n`` rises (see Resets).
   * - Any operation taken
     - In the next cycle, while the operation is decoded. An operation taken
       in one of the two cycles before an ``iss_mchk`` pulse is decoded only
       after that machine check has been handled, and ``iss_ready`` stays 0
       until then.
   * - LOAD, or ABORT with no merge running
     - From the transfer until the cycle of its ``iss_done``.
   * - Merge completing
     - From the cycle after an ABORT transfer, from the cycle of the
       ``iss_mchk`` pulse, from the second cycle after the store queue takes
       the last record or, in a merge with no records, from the (71 + 5N)th
       rising edge after the MERGE transfer, until the cycle of the merge's
       ``iss_done``.
   * - Machine check with no merge running
     - From the cycle of the ``iss_mchk`` pulse until every L2 request
       presented or outstanding has returned and the loaded streams are
       dropped.

``iss_ready`` is 1 again in the cycle of the ``iss_done`` that ends each of
these cases, unless another operation is waiting to be decoded.

A merge stops at a machine check or at an ABORT. The output FIFO is flushed
from the cycle of the ``iss_mchk`` pulse, or from the second cycle after the
ABORT transfer. The record presented on the store queue in that cycle, if any,
stays presented until the store queue takes it, and no other record of the
merge leaves after it. The merge's ``iss_done`` comes only after that record
has been taken. The records that left are therefore the first records of the
merge in key order (see Store queue). An ABORT that arrives after the tree has
pushed the last record still ends the merge with ABORTED, and the last record,
with its last flag, is then among the records that left if it was presented
when the flush began.

A machine check pulses ``iss_mchk`` once. During a merge, the merge stops, and
no record of the step that failed, or of any later step, leaves the block.
Once every L2 request presented or outstanding has returned all its beats,
the merge completes with MCHK.
With no merge running (an error while the first key of a loaded stream is
fetched or coded), ``iss_mchk`` pulses, every loaded stream is dropped and no
``iss_done`` is given for the error. A LOAD that is being carried out at that
time still completes with OK, and its stream is dropped with the others. The
cause is recorded in ERRLOG.

Operations that meet a running merge have these outcomes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Operation taken during a merge
     - Outcome
   * - LOAD or MERGE
     - REJECTED, given before the merge's own ``iss_done``.
   * - Reserved code or bad parity
     - REJECTED, given before the merge's own ``iss_done``.
   * - LOAD, MERGE, reserved code or bad parity taken in one of the two
       cycles before the ``iss_mchk`` pulse
     - Decoded after the merge completes with MCHK, as with no merge
       running.
   * - ABORT
     - The merge completes with ABORTED, and the ABORT gets no ``iss_done``.
   * - ABORT taken within one cycle of a machine check
     - The order is free. Either the merge completes with ABORTED and
       ``iss_mchk`` still pulses, or it completes with MCHK and the ABORT is
       then carried out as an ABORT with no merge running, with its own
       ``iss_done`` (OK).
   * - ABORT taken in the cycle after the store queue took the last record
     - The merge completes with OK, and the ABORT is then carried out as an
       ABORT with no merge running, with its own ``iss_done`` (OK).

Store queue
-----------

Each transfer carries one merged record. Records leave in key order,
ascending or, with DESCENDING, descending. Records with equal keys leave lower
stream first, and those of one stream in their own order.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 43:0
     - Byte address of the record.
   * - 75:44
     - Codeword value, the four key bytes of unit *u*. Key byte 4\ *u* is in
       bits 75:68 and key byte 4\ *u*\ +3 in bits 51:44, so the value compares
       as a big-endian number.
   * - 80:76
     - Codeword unit offset *u*, 0 to U-1.
   * - 86:81
     - Stream of the record.
   * - 87
     - Last, set on the final record of a merge.
   * - 127:88
     - Zero.

The codeword is relative to the previous record of the same merge, and that of
the first record is relative to the all-zero key. *u* is the first 4-byte unit
in which the two keys differ, or U-1 when they are equal. In descending order
every key byte is inverted before it is coded, so the value field then holds
inverted key bytes. ``sq_par`` bit *i* is the even parity of byte *i*. Bits 11
to 15 of ``sq_par`` are therefore 0. The parity is the one stored with the
record in the output FIFO and checked on its way out.

While ``sq_ready`` is low, records collect in the 128-entry output FIFO. When
it is full the merge waits, and no record is lost.

AHB-Lite port
-------------

The slave serves single 32-bit transfers. A transfer starts with an address
phase at a rising edge of ``clk_fab`` where ``ahb_hsel`` = 1, ``ahb_htrans`` is
NONSEQ or SEQ and ``ahb_hready`` = 1. SEQ is treated as NONSEQ, and IDLE and
BUSY transfers get a zero-wait OKAY. The slave decodes ``ahb_haddr[4:2]`` and
requires ``ahb_haddr[11:5]`` and ``ahb_haddr[1:0]`` to be 0.
Every register lives in the nest domain, so each access crosses the clock
boundary and the data phase is extended with wait states (``ahb_hreadyout``
= 0) until the nest side has performed it. The number of wait states is not
fixed. An ERROR response takes two cycles, the first with ``ahb_hreadyout`` = 0
and the second with ``ahb_hreadyout`` = 1, both with ``ahb_hresp`` = 1.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 11 9 71

   * - Offset
     - Name
     - Access
     - Reset
   * - 0x000
     - ID
     - RO
     - 0x0CFC0100 (constant)
   * - 0x004
     - CONFIG
     - RW
     - KEYLEN = ``KEY_BYTES``, STRIDE = 128, DESCENDING = 0
   * - 0x008
     - STATUS
     - RO
     - 0
   * - 0x00C
     - ERRLOG
     - RW1C
     - 0
   * - 0x010
     - ERRCOUNT
     - RW
     - 0
   * - 0x014
     - ERRINJ
     - RW
     - 0

Writes to ID and STATUS end with OKAY and change nothing. Bits that no field
below names read as 0, and writes to them have no effect.

.. list-table::
   :header-rows: 1
   :widths: 12 8 16 64

   * - Register
     - Bits
     - Field
     - Meaning
   * - CONFIG
     - 7:0
     - KEYLEN
     - Key length K in bytes, 1 to ``KEY_BYTES``.
   * -
     - 23:8
     - STRIDE
     - Distance in bytes between consecutive records of a stream, 1 to
       65,535. The key of a record starts at the record's address. Record
       addresses wrap at 2^44, and the lines of a request at 2^38.
   * -
     - 24
     - DESCENDING
     - 1 merges in descending key order.
   * - STATUS
     - 0
     - BUSY
     - A stream is loaded or a merge runs. It falls one cycle after the
       completion that drops the loaded streams.
   * -
     - 1
     - MERGING
     - A merge runs.
   * - ERRLOG
     - 0
     - FATAL
     - A machine check has been logged. Writing 1 clears bits 9:0.
   * -
     - 3:1
     - FATAL_CAUSE
     - Cause of the logged machine check.
   * -
     - 9:4
     - FATAL_STREAM
     - Stream of the logged machine check.
   * -
     - 16
     - CORR
     - A corrected error has been logged. Writing 1 clears bits 25:16.
   * -
     - 19:17
     - CORR_CAUSE
     - Cause of the logged corrected error.
   * -
     - 25:20
     - CORR_STREAM
     - Stream of the logged corrected error.
   * - ERRCOUNT
     - 15:0
     - COUNT
     - Corrected errors, saturating at 0xFFFF. Any write sets it to 0.
   * - ERRINJ
     - 2:0
     - TARGET
     - Structure whose next event gets a parity error (below), 0 for none.
       The block sets it to 0 when the injection has been applied.

Each of the two ERRLOG entries keeps the first event of its kind that is
offered to it until it is cleared, and later events of that kind are only
counted (corrected errors) or ignored (machine checks). The order in which
events are offered is given under Contention.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Cause
     - Error
     - Stream field
   * - 1
     - L2 beat parity
     - Tag of the request.
   * - 2
     - Tree node parity
     - Winner of the step.
   * - 3
     - Stream table parity
     - Winner of the step.
   * - 4
     - Key store parity
     - Stream of the key being coded, or the winner of the step for a tie.
   * - 5
     - Output FIFO parity
     - 0.

An injection applies once, to the first event of its target after the write,
and is then spent. A target written later is applied to its own next event.
Target 7 is kept when written but never applies.

.. list-table::
   :header-rows: 1
   :widths: 6 16 38 40

   * - Target
     - Name
     - Corrupted event
     - Outcome
   * - 1
     - NODE_WRITE
     - The next write of a level-1 tree node, including the writes at merge
       start, is stored with inverted parity.
     - When a step reads the node, it replays, sees the error again and
       raises a machine check with cause 2. A node that is not read again
       in the merge gives no error.
   * - 2
     - NODE_READ
     - The parity of the next level-1 node read is inverted on its way out
       of the memory.
     - The step replays and succeeds. Corrected error with cause 2, and the
       records are those of a run without the injection.
   * - 3
     - KEY_WRITE
     - The parity bit of byte 0 of chunk 0 of the next key written by key
       fetch is stored inverted.
     - The codeword of that key cannot be formed. The compare is repeated,
       fails again and raises a machine check with cause 4.
   * - 4
     - KEY_READ
     - The parity of the next key-store read made to form a codeword is
       inverted. The reads of a tie compare do not count.
     - The compare is repeated and succeeds. Corrected error with cause 4.
   * - 5
     - STREAM_WRITE
     - The next codeword written to the stream table is stored with
       inverted parity.
     - The step that reads it replays, sees the error again and raises a
       machine check with cause 3.
   * - 6
     - FIFO_WRITE
     - The parity bit of byte 0 of the next output FIFO entry is stored
       inverted.
     - The entry is read, read again and raises a machine check with cause
       5. The records before it leave, and it and every later record of the
       merge are dropped.

An access ends with ERROR, and changes nothing, in each of these cases:

* ``ahb_haddr[11:5]`` is not 0, ``ahb_haddr[1:0]`` is not 0, or
  ``ahb_haddr[4:2]`` is 6 or 7 (offsets 0x018 and 0x01C),
* ``ahb_hsize`` is not 2,
* a CONFIG write has KEYLEN 0 or greater than ``KEY_BYTES``, or STRIDE 0,
* a CONFIG write arrives while STATUS.BUSY is 1,
* the nest domain is in reset, or has left reset but the crossing has not yet
  returned to idle (see Resets for the exact window).

Scan
----

Scan chains are built per clock domain. Chains 0 to 10 hold the nest-domain
flops and are clocked by ``clk_nest``, and chain 11 holds the fabric-domain
flops and is clocked by ``clk_fab``. Each chain has at most 1,000 flops. In
shift mode both clocks run at 100 MHz and ``scan_en`` is 1. A chain shifts one
bit per rising edge of its clock from ``scan_in`` to ``scan_out``, and
``scan_en`` also opens every clock gate so that every scan flop shifts. In the
RTL ``scan_out`` is tied to 0, and the chains are stitched in the layout.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer of
its own domain. The logic of a domain enters reset at the third rising edge of
its clock after the reset input falls, and leaves it at the fifth rising edge
after the input rises (the sixth when the synchronizer resolves late). Until
it enters reset, a domain runs normally, and a transfer in those cycles takes
place as usual. Outputs leave their reset values at the edge at which the
logic leaves reset, so ``iss_ready`` and ``l2_rsp_ready`` rise at that edge
and the first transfer on a nest port takes place one edge later at the
earliest. The AHB slave waits two more edges for its synchronizers, so
``ahb_hreadyout`` rises at the seventh rising edge of ``clk_fab`` after
``rst_fab_n`` rises (the eighth when the synchronizer resolves late) at the
earliest.

A reset input must stay low for at least 8 cycles of its own clock, with the
clock running (8.9 ns for ``rst_nest_n``, 26.7 ns for ``rst_fab_n``).
``clk_fab`` must run at 95 MHz or faster. Either reset may be asserted while
the other domain runs, and both may be asserted together in any order.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - What the ports see
   * - ``rst_nest_n`` alone
     - ``l2_req_valid``, ``l2_rsp_ready``, ``iss_ready``, ``iss_done``,
       ``iss_mchk`` and ``sq_valid`` are 0 during reset. A merge in flight is
       lost without ``iss_done``, and the loaded streams, the tree, the output
       FIFO and the fetch state are cleared. A record presented on the store
       queue is withdrawn. CONFIG, ERRLOG, ERRCOUNT and ERRINJ return to their
       reset values. The fabric domain runs on and answers accesses as stated
       below.
   * - ``rst_fab_n`` alone
     - ``ahb_hreadyout`` and ``ahb_hresp`` are 0 during reset. An access in
       progress is cancelled and gets no response. A write in progress is
       performed once or not at all. The merge, the configuration and the
       error log are unchanged, and the nest ports run on.

By interface rule, ``rst_fab_n`` also resets the AHB master, so that no master
waits for the response of a cancelled access. While ``rst_fab_n`` is low the
master drives ``ahb_htrans`` IDLE, because the slave's logic enters reset only
at the third edge and could otherwise capture an address phase. After
``rst_fab_n`` rises, ``ahb_hreadyout`` stays 0 until the slave can capture an
address phase, which is once its logic has left reset and the nest side has
dropped the acknowledge of any cancelled access. The master starts its first
transfer only once it sees ``ahb_hready`` = 1, and that transfer is served in
full.

A nest reset is answered on the AHB port by the rules below, at the nominal
clocks (``clk_fab`` 300 MHz, ``clk_nest`` 900 MHz). A sampled address phase
is one taken by the slave, at a rising edge of ``clk_fab`` with
``ahb_hreadyout`` = 1.

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - Address phase sampled
     - Outcome
   * - From 4 ``clk_fab`` cycles after ``rst_nest_n`` falls until 12 cycles
       after it rises
     - ERROR, not performed.
   * - 16 or more ``clk_fab`` cycles after ``rst_nest_n`` rises
     - Served normally.
   * - At any other time
     - Either ERROR, and then not performed, or served normally.

At other clock rates the ERROR window runs from 3 nest periods plus 3 fabric
periods after the fall until 35 nest periods plus 1 fabric period after the
rise, and normal service starts 37 nest periods plus 3 fabric periods after
the rise. An access that was pending when ``rst_nest_n`` fell is never
performed after the nest reset, and a write that was performed before it is
undone by the reset of the registers.

After a nest reset the issue port takes an operation only when ``iss_ready``
rises, and an operation presented in the first cycle after ``rst_nest_n``
rises is held until then and then served in full. The store queue and L2
ports likewise resume with the handshake.

Contention
----------

The table lists every place where requests can meet in one cycle, and the
outcome. None of these orders changes the records, their order or the
registers, except where the table says so.

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - Resource
     - Requests that meet
     - Outcome
   * - Each key-store bank
     - Tie read, background read for a codeword, key fetch write
     - One access per cycle, in the order tie read, background read,
       write. A write never addresses a word that a read can address at that
       time, because key fetch writes only the next-key slot of a stream whose
       codeword is not yet formed. A held write stalls the L2 return
       (``l2_rsp_ready`` low). Reads are bounded by one tie and the queued
       keys, so every write is served.
   * - Comparator
     - Tie compare from the tree, codeword job from key fetch
     - The tie's reads go first in every cycle. A codeword job in progress
       pauses and resumes. Jobs run in the order their keys became complete.
   * - Stream table
     - Tree read or write, codeword write, LOAD write
     - One access per cycle, in the order: the step's reads of word 1 and
       word 0, the commit writes of a stream that steps again, codeword
       writes, the other streams' commit writes, read-backs of word 0 for
       owed fetches, LOAD writes. A tree read of a word that a codeword
       write is waiting for returns the old word, so the tree reads it again
       and waits. The tree's commit write of a stream's next codeword always
       precedes the fetch of the key that the codeword write will carry, so
       the two never meet.
   * - Output FIFO
     - Push of a record, read toward the store queue
     - The push goes first, and the read waits one cycle. Records leave in
       push order. While the FIFO has no room the tree starts no step.
   * - AHB crossing
     - Two accesses
     - Accesses are performed one at a time, in bus order. The next access
       waits in wait states until the previous one has completed.
   * - Nest registers
     - AHB access and a hardware update in the same ``clk_nest`` cycle
     - A read returns the value from before the cycle. A write that clears
       an ERRLOG entry or ERRCOUNT takes effect first, and an event in the
       same cycle is then recorded (ERRCOUNT reads 1). A target written to
       ERRINJ is never cleared by the spending of an earlier target. A CONFIG
       write and a LOAD in the same cycle are ordered write first, so the
       LOAD uses the new configuration.
   * - Error log
     - Events from several units in one cycle, and later events of a unit
       whose earlier event waits
     - Each corrected event is counted in ERRCOUNT in the next cycle. The
       events are offered to ERRLOG one per cycle in the order tree, key
       fetch, compare, output. An event that waits for its turn is kept, and
       a later event of the same unit that arrives while it waits is not
       offered, so a later corrected event is only counted. The exception is
       a machine check that arrives while a corrected event of its unit
       waits. It takes the place of that event, so that no machine check is
       lost, and the corrected event is then only counted.
   * - Issue port during a merge
     - Operations and the merge's completion
     - See Core issue.
   * - L2 return during a stop
     - Beats of a stopped merge or a dropped stream
     - Taken and discarded without a parity check. A return whose last beat
       is taken up to one edge before the ABORT transfer, or up to two edges
       before the ``iss_mchk`` pulse, may be discarded the same way. Errors
       of a discarded return are neither logged nor counted and raise no
       machine check. No new request for the stream is issued until all of
       them have returned.
