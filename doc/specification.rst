=========================================================
RSC read splitter and completion combiner: specification
=========================================================

RSC is the inbound DMA read splitter and completion combiner of one PCIe 6.0 x8
root port. It accepts flit-mode memory reads from the root port's transaction
layer, fetches their 64-byte lines from the fabric through four address-interleaved
line slices, and returns completions in order at one 512-bit beat per cycle. The
server processor carries sixteen instances, one per root port. The block is built
in ASAP7 for a 1.0 GHz core clock at SS, 0.63 V and 100 C, with
OpenROAD-flow-scripts. Every port and register is specified in the RSC interface
document, and this document refers to its fields by name.


1 Function
==========

1.1 Data flow
-------------

A read is accepted on ``rp_req`` into a port register. The splitter maps it to a stream, writes it into the request table and cuts it into
64-byte lines. Line address ``a`` (byte address bits [63:6]) belongs to slice
``a mod 4``. Consecutive lines fall in consecutive slices, and up to four lines
are cut in one cycle. Each slice allocates a buffer line, records it in its tracker
and sends the fetch on its fabric request port. The two response halves of the line
are corrected by SEC-DED and written into the slice's line buffer. The slice then
reports the line as ready to the top.

The order scoreboard in the top counts ready lines per stream and slice and
releases them in stream order. The slice holding a released line reads it from its
buffer onto a line bus. The completion combiner realigns the data to the request's
first DW, builds the header and emits the completion on ``rp_cpl``. The request's
table entry is freed after its last completion beat is accepted.

1.2 Names and parameters
------------------------

The names below are used by the constraints, the flow and the sign-off
configurations.

================================  ====================================================
item                              name
================================  ====================================================
top level                         ``rsc_top``
partition, placed four times      ``rsc_slice``, instances ``u_slice0`` to ``u_slice3``
ECO sign-off configuration        ``rsc_top_eco``
modes                             ``func``, ``shift``
core clock and reset              ``clk``, ``rst_n``
register port clock and reset     ``reg_clk``, ``reg_rst_n``
================================  ====================================================

The block has the following sizes. ``STREAMS`` is a parameter of ``rsc_top`` only.
The slice carries a 5-bit stream field for every value, and one hardened slice
serves the whole range.

==============================  =============  ===============================
quantity                        value          range or note
==============================  =============  ===============================
``STREAMS``                     8              any integer from 8 to 32
buffer lines per slice          128            7-bit line index
request table entries           256            8-bit entry index
fabric request queue            8 per slice    slots counted in the top
staging queue                   6 per slice    write pressure at 2 entries
combiner line queues            2 x 6 lines    one per line bus, with 8 run records
Max Payload Size (MPS)          256 bytes      128, 256 or 512 by register
==============================  =============  ===============================


2 Units
=======

The top contains the units below.

=======================  ==========================================================
unit                     function
=======================  ==========================================================
``request_splitter``     port register, stream map, table allocation, credit check,
                         cutting of up to four consecutive lines per cycle, parking
``request_table``        256 entries of 64 bits in two ``regfile_128x64`` macros
``credit_pool``          buffer credits per stream and slice, fabric request queue
                         slots per slice, table entries per stream
``order_scoreboard``     request order and ready-line counts per stream, one
                         release decision per cycle of one or two lines
``completion_combiner``  a 6-line queue per line bus, DW realignment over two
                         lines, header build, output register
``register_port``        request/acknowledge crossing, register file, error counters
``reset_control``        reset synchronizers of both clocks, reset pipeline to
                         the slices
=======================  ==========================================================

Each request holds a primary entry in the request table for its completion fields.
While it is not fully cut it also holds an address entry with its line address
and line count. The scoreboard keeps the slice of each request's first line and
its line count in flip-flops by primary entry, written when the request enters.

Each slice contains the units below.

=================  ==============================================================
unit               function
=================  ==============================================================
``fetch_port``     fetch command capture, free list, tracker write, 8-entry
                   fabric request queue, fabric credit counter
``response_port``  response register, SEC-DED correction of four words, staging
                   queue
``line_buffer``    two banks of 64 lines, each bank two ``sram_64x256`` macros
                   (one per half-line), one write port per half
``line_tracker``   one ``regfile_128x64`` entry per buffer line, per-stream line
                   lists with next-line pointers in flip-flops, ready events
``line_reader``    release command, bank read, line output register (zero when
                   idle), write-pressure flag
=================  ==============================================================

SRAMs, clock gates and synchronizers are used only through the wrappers
``sram_64x256``, ``regfile_128x64``, ``clock_gate``, ``synchronizer`` and
``reset_synchronizer``. No flip-flop has an asynchronous reset except inside
``reset_synchronizer``, because ASAP7 has no scan flip-flop with one. Wide
registers are clock-gated, with the gate's test enable taken from ``scan_en``.
A gate is clocked ahead of its registers, so its enable must arrive early
(section 11).


3 Streams and ordering
======================

3.1 Stream map
--------------

Every request is mapped to one stream from its attributes. Relaxed ordering (RO)
takes precedence over ID-based ordering (IDO). With ``S = STREAMS`` and
``H = floor(S/2)``, the map is:

* RO set: ``stream = H + ((tag * (S - H)) >> 14)``
* RO clear and IDO set: ``stream = 1 + ((requester_id * (H - 1)) >> 16)``
* neither set: ``stream = 0``

The tag is 14 bits and the requester ID 16 bits, and the products spread the RO
requests evenly over streams ``H`` to ``S - 1`` and the IDO requests over streams 1
to ``H - 1``. The table gives the resulting ranges for three values.

===========  =============  ============  ============
``STREAMS``  RO and IDO     IDO only      RO set
             both clear
===========  =============  ============  ============
8            0              1 to 3        4 to 7
16           0              1 to 7        8 to 15
32           0              1 to 15       16 to 31
===========  =============  ============  ============

3.2 Ordering rules
------------------

Completions of one stream leave in acceptance order. All completions of a request
are sent before any completion of a later request of its stream. Within a request,
completions leave in address order. The order between streams is free. These rules
are stricter than the PCIe ordering rules for completions and never looser.


4 Line fetch
============

4.1 Request admission
---------------------

A request is taken into the port register when ``rp_req_ready`` is high, and it
enters the table in the next cycle. It takes a primary entry, and an address entry
as well if it parks behind another request of its stream (section 4.2).
``rp_req_ready`` is high only when the table has two free entries beyond the two
that a request already in the port register may take, and the stream of the
offered request holds fewer than ``E[s]`` entries, where ``E[s]`` is the stream's
table-entry limit (a limit of 0 acts as 1). A request of the same stream in the
port register counts as two entries of that stream. From its rise after a reset
(section 9.1), ``rp_req_ready`` is high whenever both conditions hold, except in
the first cycle of an offer while some stream is within two entries of its limit,
and in the cycle in which a request that needs both its entries in one half enters
(below). It comes from registers only, through the port gate of section 9.1.

The stream of an offered request is known from its second cycle on the port. While
every stream is more than two entries below its limit, requests are taken on
consecutive cycles. While some stream is within two entries of its limit, requests
are taken at most every second cycle. A change of ``E[s]`` applies to handshakes
from the second cycle after the register write.

The table is built of two macro halves, and each half takes one write per cycle.
A primary entry goes to the half with more free entries, and on a tie each stream
alternates between the halves, so that the entries that one stream frees in order
come from both. An address entry goes to the other half while that half has a
free entry, and both entries are written in the cycle after the request enters.
While one half is full, a request that parks behind another takes both of its
entries in the other half and writes them over two cycles, and ``rp_req_ready``
is low in the cycle in which it enters. Admission thus needs only room in the
table, whatever the order in which completions free its entries.

A stream's entries count both kinds, so a request that parks behind another can
take its stream one entry past ``E[s]`` until its last line is cut. The number of
requests of a stream that are accepted and not completed never exceeds ``E[s]``,
and the number of such requests in the block never exceeds 255.

4.2 Cutting and parking
-----------------------

The splitter cuts one request per cycle. It cuts up to four consecutive lines of
that request, from its first uncut line, one line per slice. A line is cut into
slice ``k`` only if the credit pool grants a buffer line there for the request's
stream and a fabric request queue slot of slice ``k`` is free. Cutting stops at the
first line that lacks either. The lines of every request are therefore cut in
address order.

A request that is not cut whole in its first cycle is parked. It keeps its
address entry until its last line is cut. The requests of one stream are cut in
acceptance order, so a new request is parked without any cut when its stream
already has a parked request. It is also parked whole when its first line lacks a
credit or a slot. Other streams go on. A stalled stream therefore stops ``rp_req``
only after it has filled its own table-entry limit. The requests of other streams
already in the table keep running in that case.

The oldest parked request of each stream is the stream's head. Its line address,
remaining line count and address entry index are held in registers of the
splitter. The request behind the head (the next request) has a second set of these
registers, and both entry indices of the request behind the next one (the after)
are held as well. The other parked requests wait in the table. Their address
entries hold the line address and line count, and the stream's links in the table
give their order, each link carrying both entry indices of the request that it
points to. A new request parked in a stream that has nothing parked becomes its
head at once and takes no address entry. A new request parked as the second of its
stream is loaded as the next request at once, and the entries of the third are
recorded at its handshake.

The cut stage of a cycle goes to a new request whose stream has nothing parked and
whose first line has a credit and a slot. Otherwise it goes to the head picked in
the cycle before. In each cycle one head is picked, round robin over the streams,
among the ready heads whose next line has a credit and a slot, leaving out the
head picked in the cycle before. The pick is not a grant. The cut of a picked
head checks the credit and slot of every line again, because the cut of the pick's
cycle may have taken the last credit or slot in any slice, and a head that finds
none cuts nothing. A head that cuts four lines and has more keeps the stage for
the next cycle. So does a stream whose head's last line is cut while its next
request is ready and no other head is eligible, and its next request is then cut
in the following cycle without a pick. A picked head that loses the stage to a new request keeps its
pick, and in the next cycle it is cut while the new request is parked whole. A
parked head is therefore cut at the earliest in the cycle after the one in which
the credit pool grants its next line, and at the latest in the second cycle after
its pick.

A ready head whose next line keeps a credit and a slot is picked after at most
``STREAMS - 1`` picks of other heads. Each of these holds the stage for at most 17
cycles, which are 16 cuts of four lines of a 4 KB read and one cycle lost to a new
request. Such a head is therefore cut within
``17 * (STREAMS - 1) + 2`` cycles, 121 cycles at ``STREAMS`` = 8, however many new
requests arrive.

A next request or an after is loaded by one read of its address entry, which
gives its line address and line count, and of its primary entry's link, which
gives both entries of the request behind it. The read gives way to a combiner read
of the same macro half. A granted read puts the read of the request behind it into
the splitter's read register in the same cycle, from the link of that cycle, so a
stream can have two reads in flight and a request made ready in every cycle. The
data of a read for the after is taken by the next request's registers only if the
next request moves into the head in the cycle in which the read returns. Otherwise
it is dropped, and no further read of the stream starts from it. A link is seen in
the table from the second cycle after its request entered, so a read counts the
request behind its own as absent if that request parked in the cycle before. A next
request whose link was read that early holds its handover to the head until its
link is read again.

When the last line of a head is cut and the next request is ready, the next
request moves into the head registers in the same cycle, and the after becomes the
next request. The table below gives the timing from cycle 0, in which the last
line of a short head is cut, with the after known, no read of the stream in flight,
no other head eligible and every read granted at once.

=====  ====================================  ======================================
cycle  head                                  reads
=====  ====================================  ======================================
0      last line cut, next moves in          after's read requested
1      new head cut whole                    after's read, the read behind it
                                             requested
2                                            after registered as the next request,
                                             read behind it
3      next moves in and is picked           its data taken as the after
4      cut whole, next moves in and keeps    one read in each cycle from here on
       the stage
5      cut whole, next moves in
=====  ====================================  ======================================

From cycle 4 on, requests of up to four lines of one stream are cut one in each
cycle while their reads are granted and their lines find credits and slots. A read
that loses its half to the combiner delays the stream's next request by two
cycles. When a head finishes before its next request is ready, the stream has no
head until then. In the cycle in which the next request becomes ready, it moves
into the head registers and its stream can be picked on its first line, so its
first cut comes one cycle later. A new request that enters in the cycle in which
the only parked request of its stream finishes becomes the head at once. Other
streams use the cut stage meanwhile.

Each slice takes the lines addressed to it from the command bus, allocates a buffer
line from its free list and queues the fetch. The fetch leaves on ``fab_req`` when
the slice holds a fabric credit.

4.3 Buffer credits
------------------

The top keeps, for each slice ``k``, the count ``free[k]`` of buffer lines that are
available, and for each stream ``s`` the count ``held[s][k]`` of lines allocated to
``s`` in slice ``k`` and not yet returned. ``R[s]`` is the stream's reserved share
per slice in effect, which is the value written to STREAM_CFG except while part
of a raise is owed (below). A line of stream ``s`` is allocated in slice ``k``
only if ``free[k] > 0`` and one of the following holds:

* ``held[s][k] < R[s]`` (the line comes from the stream's reserved share)
* ``free[k] > U``, where ``U`` is the sum over every other stream ``t`` of
  ``max(0, R[t] - held[t][k])`` (the line comes from the shared pool)

An allocation takes one from ``free[k]`` and adds one to ``held[s][k]``, and a
return does the reverse. The reserved share and the shared pool exist only as these
counts. The class of a returned line follows from ``held[s][k]`` and ``R[s]`` at
the time of return, and no line carries a flag. A stream's unused reservation stays
out of the shared pool until the stream uses it.

The grants and the reservation steps below keep ``free[k]`` at or above the
unused reservations of all streams in every slice, so a stream below its share
finds a free line in every slice at once. The shares in effect therefore never add
up to more than 128. A stream with a reservation of 0 takes only shared lines,
and gets none while the other streams' unused reservations in a slice reach its
free lines or a raise is owed, so software must keep the sum of reservations below
128 for every such stream to progress.

Each of these tests is kept as a flag that is registered from the next counts.
The cut of the previous cycle, which the counts do not yet hold, selects the test
that is one line stricter, so a grant needs no comparator in the cycle of a cut.

A write of ``R[s]`` first waits for a fill in progress (below) to end and then
for the stream's run in progress to end. A run ends only when the combiner's
queues have taken its lines, so both waits depend on ``rp_cpl_ready``, and every
register access behind the write waits too. The write then holds the stream's
grants and new runs until its credit returns in flight have been counted, and
moves ``R[s]`` by one line per cycle towards the new value. Each step changes
every slice's counts as a write of one line more or less would. A lowering step
is always taken. A raise step uses up one spare line (``free[k]`` above the
unused reservations of all streams) in every slice where the stream holds at
most ``R[s]`` lines, and it is taken only while each of these slices has one. The
steps end at the new value or at the first raise step without spare lines, and
the register access is then acknowledged. The stream is held quiet for at most
``|R_new - R_old| + 7`` cycles after its run has ended, 134 cycles at most, and
the lines stepped in are its own from the cycle after the hold. The credit pool
therefore acknowledges a write at most 268 cycles after the run of the fill's
stream and the stream's own run have ended.

The rest of a raise is owed. Whenever each slice where an owed stream holds at
most ``R[s]`` lines has a spare line, a fill holds that stream in the same way and
moves ``R[s]`` on while its steps find spare lines, without an acknowledge. The
raised share thus reaches its own stream as returns free lines, after the run in
progress and up to ``n + 7`` cycles of hold for a fill of ``n`` lines. Owed
streams are filled lowest number first. No shared line is granted while a raise
is owed, or from the second drain cycle of a change to its end, so returned lines
go to the owed raise first and no shared grant counts on a spare line that a step
takes. While the written reservations add up to at most 128, every owed raise
completes once no stream holds shared lines.
The write revokes no held line. A stream above its new share takes lines only
from the shared pool until it has drained below it.

The top returns a released line's credit after a fixed delay. The delay ensures
that the slice has freed the line's index before any allocation that the credit
allows reaches the slice.

4.4 Fabric request queue slots
------------------------------

Each slice has an 8-entry fabric request queue. The top counts its free slots,
takes one for every line cut into the slice, and gets one back for every slot-freed
bit in the slice's event field. The slice raises that bit when a request leaves on
``fab_req``. The queue therefore never overflows, however long the fabric withholds
its credits. The slot count is 8 after a core reset.


5 Release and completions
=========================

5.1 Runs
--------

The scoreboard releases a stream's lines in runs, and each run becomes one
completion. A run starts at the next line of the request at the head of its stream,
when that line is ready. A line counts as ready once the top has captured its
ready event. A run covers whole lines ``i`` to ``i + n - 1`` of the request, with
``n`` of at least 1, and follows these rules:

* The first completion of a request starts at the request's first DW, and every
  later one at a line start.
* A completion ends at a line end or at the request's last DW.
* ``n`` is at most ``MPS / 64``.
* ``n`` is the number of consecutive lines already ready at the release decision,
  up to that cap and the request's end.
* While the stream has a poisoned line ready, and for five cycles after a
  poisoned line's release decision, ``n`` is 1.

The number of lines in a completion is not otherwise fixed, and a check must accept
every completion that meets these rules.

Consecutive lines of a request always lie in slices of opposite parity. The
even slices (0 and 2) drive one line bus and the odd slices (1 and 3) the other.
When the first beat of a run needs two lines, both are released in the run's first
cycle. Every later cycle of a run releases one line and emits one beat. The
decision for the next run is taken in the last cycle of the current one, so
back-to-back runs of a stream leave no gap.

Each decision picks one stream among those whose next line is ready and whose
first release is free of write pressure. The stream of the last decision stays
first while the request at its head has lines left, so a request's runs follow
one another when their lines are ready. Otherwise the pick goes round robin over
the streams, starting after the stream of the last decision. Keeping a request's
runs together spreads the releases over the slices: a 256-byte read at a DW
offset ends with a one-line run in the slice of its first line, and one run of
each stream in turn gathers those one-line runs into bursts on one slice, whose
write pressure pauses the release.

5.2 Completion fields
---------------------

Each completion copies the request's tag, requester ID, TC and attributes (NS, RO,
IDO), and carries the completer ID of the CONTROL register with a successful
status. Its other fields are computed as follows, where ``first`` is the byte
address of the request's first enabled byte and ``end`` is one past its last
enabled byte.

=============  ======================================================================
field          value
=============  ======================================================================
Length         payload DWs of this completion
Byte count     ``end - start``, where ``start`` is ``first`` for the first
               completion and the completion's first byte address for later ones.
               4096 is sent as 0
Lower address  first completion: address bits [6:2] with the offset of the first
               enabled byte in bits [1:0]. Later completions: address bit 6 of their
               first line, and zero in bits [5:0]
EP             set if any line that contributes data to this completion is poisoned
=============  ======================================================================

The offset of the first enabled byte is 0, 1, 2 or 3 for First DW BE ``xxx1``,
``xx10``, ``x100`` and ``1000``. For a request of more than one DW, ``end`` lies 0,
1, 2 or 3 bytes before the end of the last DW for Last DW BE ``1xxx``, ``01xx``,
``001x`` and ``0001``. For a one-DW request, ``end`` is one past the highest byte
enabled in First DW BE, as the PCIe Base Specification, Completion Rules, gives it.
A zero-length read (Length 1, First DW BE ``0000``) returns one DW with a byte
count of 1 and an offset of 0.

5.3 Data packing
----------------

The payload is packed from its first DW. Beat ``k`` of a completion holds payload
DWs ``16k`` to ``16k + 15`` at DW positions 0 to 15. The first payload DW is the DW
at the request address (address bits [63:2]) for the first completion, and DW 0 of
the first line for later ones. A beat of a run that starts inside a line therefore
takes the tail of one line and the head of the next. DW positions past the payload
in the last beat are not defined. Bytes outside the byte enables carry the line's
data.

5.4 Poisoned lines
------------------

A line is poisoned when one of its eight words has an uncorrectable error. Its
ready event carries the poisoned bit, and so does its line bus word. The header of
a completion is sent with its first beat, so only the lines of the first beat can
set EP in time. Multi-line runs are therefore formed only while the stream has no
poisoned line ready and none released in the five cycles before. A poisoned line
then always forms a completion of its own, with EP set, and the good lines of the
request go in completions with EP clear.

The data of a word with an uncorrectable error is passed on as received. The other
words of the line are corrected as usual.

5.5 Pauses and throughput
-------------------------

The combiner has a queue of six lines for each line bus, and a line always lands
in the queue of its own bus. The lines of a run alternate between the buses, and
each bus delivers its lines in release order, so the run's next line is always at
the head of the other queue. The scoreboard counts every line already released
against the six lines of its bus, so the two queues together hold at most twelve.
It counts runs apart, against the combiner's eight run records. A run takes its
record at the release decision and returns it when its last beat is loaded.

A run pauses when the next line has no credit on its bus, or when its slice raises
write pressure. A run is decided only while a run record is free. ``rp_cpl_valid`` then drops between beats. A low
``rp_cpl_ready`` therefore loses no line. Once ``rp_cpl_valid`` is high, the beat
holds until it is accepted.

The queue depth follows from the credit loop. A line's credit is taken at the
release decision and returned when its last beat is loaded, as the table shows,
with cycles counted from the decision.

=====  ================================================================
cycle  event
=====  ================================================================
0      release decision, credit taken
1      release command captured in the slice
2      bank read
3      line output register
4      line lands in its bus's queue
5      beat loaded into the output register, credit returned
6      first decision that can use the returned credit
=====  ================================================================

A credit is therefore held through six decisions, and so is a run record. Runs of
one line from the even slices, or from the odd slices, put every line on one bus,
so one beat per cycle needs six lines on that bus. Two queues of four lines would
hold such a stream to four beats in six cycles. A one-beat run that needs two
lines, such as a 64-byte read at a byte offset of 16, takes a line on each bus, so
back-to-back runs of that kind need six lines on each bus and six run records. A
total of eight lines for both buses would hold them to two beats in three cycles.

Each run reads its request's primary entry once, for the header, in the cycle
after its decision, and that read always gets its macro half. The scoreboard
holds each stream's three oldest requests in registers and loads the next one
from the table by its link alone, so it reads no macro. Each link holds, beside
the entry that it points to, that request's first slice and line count less one,
and the stream's chain head keeps the same fields in a register. It can make one link read in each cycle
in which the splitter makes none, and a read that fills its stream's queue hands
the next cycle's read to another stream that needs one. Runs of one line from
every stream are therefore decided in every cycle.

With ``rp_cpl_ready`` high and the lines present, the block emits one beat per
cycle. The fabric delivers half a line per cycle to each slice, twice the output
rate. The output and not the fabric sets the throughput. The sustained workload
is the testbench's workload run at ``STREAMS`` = 8, which offers 1,100 reads of 64
to 512 bytes back to back in random streams, half of them line-aligned with all
byte enables set and half at random DW offsets with random first and last byte
enables, with an MPS of 256 bytes, ``R[s]`` and ``E[s]`` at their reset values,
``rp_cpl_ready`` high, and a fabric latency of 8 to 40 cycles for each half-line
with 32 credits per slice at the start and each credit returned 1 to 4 cycles
after its request. Over the window from 200 cycles after the run's first
completion beat to the cycle in which its last request is taken, completion beats
are emitted in at least 99% of cycles, in that run and in its one-line reads
spread over every stream.


6 Protocol model
================

.. include:: protocol_model.rst


7 Response path
===============

7.1 SEC-DED
-----------

Each 64-bit word of a response half-line is protected by a Hsiao (72,64) code with
eight check bits. Data bit ``j`` (0 to 63) has an 8-bit column ``h[j]``, in which
bit ``i`` set means that data bit ``j`` takes part in check bit ``i``:

* For ``j`` from 0 to 55, ``h[j]`` is the ``j``-th 8-bit value of Hamming weight 3
  in ascending order (7, 11, 13, 14, 19, 21, ...). There are exactly 56 such values.
* For ``j`` from 56 to 63, ``h[j]`` is the ``(j - 56)``-th value of weight 5 in
  ascending order: 31, 47, 55, 59, 61, 62, 79 and 87.
* Check bit ``i`` has the column ``1 << i``.

The check bits of a word are the XOR of ``h[j]`` over its set data bits. The
syndrome is the received check bits XOR the check bits computed from the received
data. Its outcome is given below.

======================  ===================================  ==========================
syndrome                action                               count
======================  ===================================  ==========================
0                       none                                 none
equal to ``h[j]``       data bit ``j`` inverted              corrected word
``1 << i``              none (check bit ``i`` in error)      corrected word
any other value         data passed as received              line poisoned
======================  ===================================  ==========================

The error counters are described in the RSC interface document, section 2.

7.2 Write path
--------------

The line buffer has one write port for each half of a line. The half-0 port
writes the half-0 macro and the half-1 port the half-1 macro of the bank that bit 0
of the line index selects, so the two ports never meet on a macro. Every response
half-line passes through the slice's staging queue of six entries. In each cycle
the queue offers its oldest half-0 entry to the half-0 port and its oldest half-1
entry to the half-1 port. It can therefore write two half-lines in one cycle,
either the two halves of one line or halves of two different lines, while the
fabric delivers at most one. A half-line received on ``fab_rsp`` in cycle 0
enters the queue at the end of cycle 1 and is written in cycle 2 at the
earliest.

Half-lines of the same half are written in arrival order. Lines may be completed
in any order, and the tracker records a line as arrived in the cycle in which the
second of its halves is written, or in which both are written together. An arriving
half-line takes the lowest free entry. When the queue is full, it takes the entry
that is written in the same cycle, which the depth bound of section 7.3
guarantees.

7.3 Read priority and write pressure
------------------------------------

The buffer banks are single-port macros. A release read always wins both macros of
its bank, so every slice reads with the same latency. A port whose oldest staged
half-line lies in that bank waits, and the other port still writes if its own
lies in the other bank. Each slice sends a write-pressure flag in its event field while two or
more half-lines remain waiting after the cycle's writes, and the scoreboard
releases no line from a slice that raises it.

The queue depth follows from the delay of that flag. The count can grow by one
only in a cycle with a read, because the fabric delivers at most one half-line per
cycle to a slice and a cycle without a read writes at least one waiting half-line.
Counting from the cycle in which the queue count reaches 2:

=====  =====================================================================
cycle  event
=====  =====================================================================
t      count is 2
t + 1  write-pressure flag registered in the slice's event field
t + 2  flag captured in the top, blocks release decisions from this cycle
t + 3  last bank read of a decision taken in cycle t + 1
=====  =====================================================================

A release decision reads the bank two cycles after it is taken, so the decisions of
cycles ``t - 2`` to ``t + 1`` still read the bank in cycles ``t`` to ``t + 3``. The
four reads can add four entries to the two already queued. The staging queue
therefore holds 2 + 4 = 6 entries. The bound is the same as with a single write
port, because it rests only on the cycles with a read. The second port shortens
the time that pressure stays raised: after a read, the queue returns below the
threshold while the fabric goes on delivering a half-line in every cycle. The
testbench asserts that the queue never overflows.


8 Pipeline and latency
======================

The pipeline below meets both latency bounds. Cycle 0 is the cycle of the
``rp_req`` handshake, or the cycle of the line's last response beat on ``fab_rsp``.

=====  ======================================  =====================================
cycle  first line fetch                        head line arrival to first beat
=====  ======================================  =====================================
0      ``rp_req`` handshake, stream map        last half-line on ``fab_rsp``
1      table entries taken, credit check, cut  SEC-DED correction
2      fetch command register in the top,      buffer write, arrival recorded
       table write
3      command captured in the slice, buffer   arrival walk, ready event register
       line allocation, tracker write
4      ``fab_req_valid``                       ready count updated in the top
5                                              release decision
6                                              release command captured in the slice
7                                              bank read
8                                              line output register
9                                              combiner input register
10                                             realignment, header build
11                                             ``rp_cpl_valid``
=====  ======================================  =====================================

The testbench measures both latencies without contention. That means no other
request ahead in the stream, credits and queue slots free, no write pressure and
``rp_cpl_ready`` high. The bounds and the design's own figures are given below.

==================  =====================================================  =====  ======
latency             from cycle 0 to                                        bound  design
==================  =====================================================  =====  ======
fetch               first cycle with ``fabK_req_valid`` high for the       7      4
                    request's first line
head to beat        cycle in which the request's first completion beat     12     11
                    is valid on ``rp_cpl``
==================  =====================================================  =====  ======

For the head-to-beat latency, cycle 0 is the cycle of the last response beat of the
request's first line. When the first beat needs two lines, it is the later of the
two lines' last beats.


9 Resets and modes
==================

9.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released through a two-stage reset
synchronizer. A reset pipeline of two more stages carries it to the logic of the
top, and each slice registers it once more at its edge. The core reset also
resets the mesh stop's port of each slice. Afterwards the fabric holds no request
or response of the old traffic.

A core reset alone returns the registers and error counters to their reset values
and drops every outstanding request without a completion. Buffer credits, queue
slots and fabric credits start afresh, and a completion in progress ends without
its last beat. While any part of the core is in reset, no port accepts a transfer.
``rp_req_ready``, ``rp_cpl_valid``, every ``fabK_req_valid`` and every
``fabK_active`` are low, responses are ignored, and no register access is
performed. ``rp_req_ready`` and every ``fabK_active`` rise within 8 ``clk`` cycles
after ``rst_n`` rises. A request already valid then is accepted in the first cycle
in which ``rp_req_ready`` is high. The effect on a register access in progress is
given in the RSC interface document, section 4.2.

The pipeline resets the top's logic at the third ``clk`` edge after ``rst_n`` falls
and the slices' logic at the fourth. The ports are therefore gated by the output
of the core reset synchronizer, which falls with ``rst_n`` without waiting for a
clock edge. The gate holds ``rp_req_ready``, ``rp_cpl_valid``, ``fabK_req_valid``
and ``fabK_active`` low, and inside the block it masks ``rp_req_valid``,
``rp_cpl_ready``, the fabric responses and the start of a register access. The
slices receive the gate on their ``port_enable`` input. The gate rises at the
second ``clk`` edge after ``rst_n`` rises, while the top's logic stays in reset
for two more edges and the slices' logic for three, so the rise of the gate
itself never reaches a port. Its path to the ports is timed over three cycles.

9.2 Register port reset
-----------------------

``reg_rst_n`` resets only the ``reg_clk`` flip-flops of the register port. It
lowers ``csr_ack`` and abandons a handshake in progress, while the core registers
keep their values and traffic goes on. The requester is reset with ``reg_rst_n``
and holds ``csr_req`` low during it. The core side then sees ``csr_req`` low and
lowers its own acknowledge. A request raised in the first ``reg_clk`` cycle after
``reg_rst_n`` rises is performed and acknowledged as usual, after a reservation
write that the reset abandoned has applied (RSC interface, section 4.2).

9.3 Minimum reset lengths
-------------------------

Each reset must last long enough for every clock, pipeline and handshake that it
clears. The core reset must also be seen in the ``reg_clk`` domain. ``csr_ack``
has to fall before the core can acknowledge again, so that an access repeated
after the reset shows a fresh rising edge and ``csr_rdata`` never changes while
``csr_ack`` is high. The longest path is therefore the acknowledge crossing, as the
table shows.

====================================================================  ==========
step                                                                  clk cycles
====================================================================  ==========
assertion reaches the core acknowledge register (third ``clk`` edge)  3
``csr_ack`` low after the core acknowledge is cleared: two-stage      20
synchronizer and output register in ``reg_clk`` (3 cycles of 5 ns)
and one ``reg_clk`` cycle of phase
total                                                                 23
====================================================================  ==========

The reset pipeline to the slices and the first edge inside them take 5 cycles in
parallel with this path. The minimum length of ``rst_n`` is set at 32 ``clk``
cycles, which leaves 9 cycles of margin.

The register port reset must leave the acknowledge crossing clear of the old
handshake. The steps below are counted in ``reg_clk`` cycles.

=================================================================  =============
step                                                               reg_clk cycles
=================================================================  =============
assertion sampled at a clock edge                                  1
core sees ``csr_req`` low and lowers its acknowledge (3 ``clk``    1
cycles, 3 ns)
acknowledge synchronizer filled with the low level                 2
total                                                              4
=================================================================  =============

The minimum length of ``reg_rst_n`` is 4 ``reg_clk`` cycles. Both resets may be
asserted together, in either order, each for at least its own minimum length.

9.4 Modes
---------

The block has two modes, with the clocks below.

=========  ======================  ==========================  ========================
mode       ``clk``                 ``reg_clk``                 controls
=========  ======================  ==========================  ========================
``func``   1.0 GHz                 200 MHz, asynchronous       ``scan_en`` and
                                                               ``test_mode`` low
``shift``  100 MHz                 100 MHz                     ``scan_en`` and
                                                               ``test_mode`` high
=========  ======================  ==========================  ========================

In ``shift`` mode the reset synchronizers pass the reset pins directly and every
clock gate is open. The 16 scan chains run from the top through slices 0 to 3,
entering each slice on its west edge and leaving on its east edge. Each slice ends
its chains with a lockup latch. The chains are stitched by the flow.

Each chain in the top runs from its ``scan_in`` pin through a band of the
``clk`` registers, stitched by location after placement and ordered again
once the clock tree is built so that the registers on one clock leaf follow
each other, a lockup latch on ``clk``, the ``reg_clk`` registers of the
register port, and a lockup latch on the clock of its last register, beside
that register, into slice 0. After slice 3 each chain passes a rising-edge
register on ``clk`` in the east channel before its ``scan_out`` pin, which adds
one shift cycle and one inversion. Without it, slice 3's lockup latch, which
opens on the falling edge, drove the pin directly and left half a period for
the latch, the wire and the output budget.

In ``shift`` mode both clocks come from the tester and are timed as one
source, and the register port's ``reg_clk`` registers feed ``clk`` registers
and back. ``reg_clk``'s tree is therefore delayed by a chain of delay cells at
its root until its mean register arrival equals that of ``clk``'s registers at
SS and FF alike (section 11).


10 Floorplan
============

10.1 Outline and regions
------------------------

The die is a 2.2:1 rectangle. The four slices stand in a row along the south edge,
all in R0, so that each slice's fabric pins face the fabric directly. The top's own
logic is a column at the west end, where the root port, the register port and the
clocks enter. The floorplan script derives the outline from two measured inputs,
the slice's abstract and the top's synthesized netlist, so a new slice outline or a
new netlist gives a new outline by the same rule. The regions are listed below for
the built top of section 10.6, with x measured from the west edge and y from the
south edge.

=====================  ==============  ==============  ===============================================
region                 x (um)          y (um)          contents
=====================  ==============  ==============  ===============================================
west column            0 to C          0 to H          splitter, table macros, scoreboard,
                                                       combiner, register port, reset control
column gap             C to C + 8      12 to S         command, event and line buses into slice 0
slice k                C + 8 + P k     12 to S         ``u_slice0`` to ``u_slice3``
channels               8 between       12 to S         straight nets between neighbours, top
                       slices, 8 east                  M7 straps, scan outputs
south channel          C to W          0 to 12         port buffers, spare cells, die pin to
                                                       slice pin routes
north channel or band  C to W          S to H          clock, reset pipeline, port gate,
                                                       ``scan_en`` and ``test_mode`` to each
                                                       slice, overflow of the column above slice 0
=====================  ==============  ==============  ===============================================

Here S is 12 um plus the slice height, P the slice pitch (slice width plus 8 um on
the 0.192 um track step), W the die width, H the die height and C the column
width. Section 10.6 gives the values of the built top.

10.1.1 Derivation
^^^^^^^^^^^^^^^^^

The column width C follows from the top's cell area. The steps below are those of
the floorplan script.

1. The cell area A is the sum of the synthesized top's standard cells, each
   flip-flop counted at the size of the scan flop that replaces it.
2. The routed cells are taken as 1.20 A, for port buffers, timing and hold repair
   and the clock tree, and they may fill 55% of the region's free area. The region
   must therefore hold 1.20 A / 0.55 plus the two table macros with 2 um halos.
3. For a column width C, the die width is W = C + 8 + 3 P + slice width + 8
   (east channel 8 um), and the height is H = W / 2.2, but at least S + 6.
4. The region counted is the column (C by H) and the band above slice 0 and the
   column gap. C grows in track steps until the region holds step 2's area.

The rule set the outline at RTL freeze (section 13.2), and the floorplan script
now takes that outline, 489.456 by 222.480 um, as it stands. The top's logic has
grown since the freeze, so its column now holds the routed cells at more than
55%: 12,871 um2 of cells as scan flops need 29,012 um2 by step 2, and the frozen
column of 103.5 um offers 23,561 um2, 68.2% once grown.

The rule for the slice's own outline is section 13.2's. Once the slice is taller
than the height that W / 2.2 gives, the die is set by the slices, and the column
takes the rest of the width.

The column that the placer and router can close is wider than the plan's 60 um.
Where the slices do not set the height, the 2.2:1 outline then leaves a band
north of the slices, and the band above slice 0 is counted as part of the top's
region.
The band above slices 1 to 3 carries the clock tree to each slice's clock pin, the
reset pipeline and the scan controls, all of which enter the slices on their north
edges, and the M8 and M9 bump grid covers it as it covers the rest of the die.

10.2 Buses across the slices
----------------------------

Partitions route M1 to M6, and the top can cross a slice only on M7, which is
vertical. The top therefore reaches slices 1 to 3 through the slices themselves.
The command bus enters each slice on its west edge and leaves on its east edge
unchanged, and each slice takes what is addressed to its ``slice_id``. The two line
buses and the event bus enter on the east edge and leave on the west edge as the OR
of the slice's own registered output and its eastern neighbour's. The inputs on
slice 3's east edge are tied to zero in the top. The port gate of section 9.1
reaches every slice directly along the north channel.

At most one slice drives each line bus in a cycle, because every slice reads with
the same latency and the scoreboard releases at most one line per bus in a cycle.
The event bus has a field per slice because arrivals are not scheduled and can
coincide. Every transfer between the top and a slice is registered at both ends
and takes one cycle, except the port gate, which acts without a register.

10.3 Pins
---------

The die's south edge holds every wide interface in the order of its neighbours'
pins, from west to east as listed below.

=============  ============================================  =====
x (um)         pins                                          count
=============  ============================================  =====
0 to 162       ``rp_req_*``, then ``rp_cpl_*``               774
162 to 204     ``fab0_rsp_*``, then ``fab0_req_*``,          365
               ``fab0_active``
253 to 295     ``fab1_*``, same order                        365
344 to 386     ``fab2_*``, same order                        365
436 to 477     ``fab3_*``, same order                        365
=============  ============================================  =====

Each fabric group lies directly below its slice's own fabric pins, in the east half
of the slice. The west edge holds ``clk``, ``reg_clk``, ``rst_n``, ``reg_rst_n``,
``csr_*``, ``scan_in``, ``scan_en`` and ``test_mode``. The east edge holds
``scan_out``.

The slice's pins are placed as follows. Pins of one bus bit on the west and east
edges are at the same height, so that the nets across each channel are straight.

=====  ============================================================  ============
edge   pins                                                          layers
=====  ============================================================  ============
west   ``cmd_in``, ``event_out``, ``line_even_out``,                 M4, M6
       ``line_odd_out``, ``scan_in``
east   ``cmd_out``, ``event_in``, ``line_even_in``,                  M4, M6
       ``line_odd_in``, ``scan_out``
south  west half free, east half ``fab_rsp_*`` then ``fab_req_*``    M3, M5
       and ``fab_active``
north  ``clk``, ``rst_n``, ``port_enable``, ``slice_id``,             M3, M5
       ``scan_en``, ``test_mode``
=====  ============================================================  ============

10.4 Slice macro placement
--------------------------

The four buffer macros (33.25 by 46.8 um, pins on one long edge) stand in two
columns in the north 94 um of the slice, flush with its side edges. Their pins
face a central datapath channel of 19.95 um. The placement is given below.

========================  ===========================  ===========
macro                     place                        orientation
========================  ===========================  ===========
bank 0, half 0            west column, south row       R180
bank 0, half 1            west column, north row       MY
bank 1, half 0            east column, south row       MX
bank 1, half 1            east column, north row       R0
tracker (8.36 by 33.6)    south region, beside the     R0
                          fabric pins
========================  ===========================  ===========

Bit ``i`` of both banks faces bit ``i`` across the channel at the same height.
The bank multiplexer and the output register stand in the channel between the
two rows' read pins, and each bit runs up or down the channel to its bus row
(section 10.5). The 512 output bits leave on M6 over the
west column to the line bus pins. The fabric logic and the response port are in the
south region, next to the fabric pins. Macro halos are 1 um on the pin side, which
keeps the central channel 17.95 um wide. Halos of 2 um left the slice 32 ps worse
at placement. The floorplan script finds macros and pins by query.

10.5 Line bus crossing
----------------------

Each line bus bit crosses the slice through an input port buffer, the OR gate
with the slice's own bit and an output port buffer. Over the macros the only
place for these cells is the central channel, and they are placed there by the
floorplan script, on the row of the bit's pins, as listed below. The bit then
runs straight on the M6 track of its pins from edge to edge.

====================  =======================  =======================================
cell                  type                     place
====================  =======================  =======================================
output port buffer    ``BUFx6f``, SLVT         west side of the channel, fixed
OR gate               ``AO21x1``, SLVT         beside the output buffer, one free site
                                               for the resizer to use ``AO21x2``
input port buffer     ``BUFx3``, SLVT          east side of the channel, fixed
====================  =======================  =======================================

Each strong driver thus drives the long wire of its own half. The outside
driver drives the east macro's width, the input buffer the channel's width
and the output buffer the west macro's width and the neighbour's load. Left to
the placer, the port buffers drifted to the free rows below the macro stack,
and such bits ran about 200 um in place of 83 um.

The slice's own bit comes from the line output register, which the placer puts
in the channel between the two rows' read pins. Each macro has its 256 read pins
in the lowest 12.3 um of its 46.8 um and its write pins from 19.5 to 31.8 um,
while the bus pins of its bits spread over its whole height. The lower row is
flipped, so that both rows' read pins meet at the middle of the stack. At the
foot of the stack the channel then carries the 512 write wires of both halves,
and the read wires of the lower row join them only above its write pins.

The select between the even and the odd bus is held in 16 copies of its
register, one for each 32 data bits, with copy 0 also selecting the valid and
poisoned flags. One register reached the 1,028 gates only through a buffer tree
of 131 loads a net.

The 1,024 data bits take about four fifths of the M6 tracks that the supply
straps leave over the macros. The global router therefore gets the full M6
capacity over the buffer macros, where no pin or via lies on the way, and
keeps the platform's margin of a quarter everywhere else.


10.6 Figures of the built top
-----------------------------

The table gives the outline that the rule of section 10.1.1 gave for the RTL at
8 streams and the routed slice's abstract of 86.454 by 202.23 um (run R33).

==========================================  ==========================
figure                                      value
==========================================  ==========================
cell area A, flops as scan flops            9,556 um2
region needed, 1.20 A / 0.55 plus tables    21,778 um2
column width that the area needs            96.6 um
die height, set by the slices               220.59 um (12.10 + 202.23 + 6.26)
die width, 2.2 times the height             485.30 um
die area                                    107,052 um2
west column width C                         99.32 um
slice pitch P                               94.46 um (86.454 + 8.010)
channels between slices, east, south        8.01, 8.12 and 12.10 um
north channel                               6.26 um
==========================================  ==========================

Because the slices set the height, there is no band north of the slices, and
the column is 2.7 um wider than its cells need.

11 Clocking
===========

The ``clk`` tree runs from the west edge along the north channel to each slice's
clock pin. It is balanced against the slice's own insertion delay, so that top and
slice registers are clocked within 40 ps of each other. ``reg_clk`` reaches only
the register port's input and output registers and the ``reg_clk`` ends of its
synchronizers.

A slice's registers are clocked at the arrival on its clock pin plus its own
insertion delay. The slice's Liberty gives that delay as a min and a max clock
tree path, and the tree builder balances against the max, the slice's latest
register. The top's flow therefore gives the tree builder copies of the slice's
Liberty whose max path is the midpoint of the two, the mean of the slice's
registers, so that the top's mean register arrival lands on the slice's mean.
The offset of each slice is reported after the tree at both corners, as the
clock pin's arrival plus that midpoint less the mean arrival at the top's own
registers.

The reset control's registers are the only free-running registers that the
placer would pull out of the west column, toward the slices' port gates. One of
them at the far end of the die stretched the register tree over the whole die
and left neighbouring leaves 330 ps apart (run R33). They are therefore placed
beside the clock port after global placement, and the reset nets are buffered
instead.

The top's two table macros are taken off the tree while it is built, because the
tree builder would put them on the slices' tree, and are then joined to the leaf
of the nearest register of their clock. Hold on their inputs is repaired with
buffers, of which there are few (two macros of about 150 inputs). The scan lockup
latches are treated the same way, since the tree builder hung them on the macro
tree without a buffer near them.

``reg_clk`` reaches its few registers through a tree about 600 ps shorter than
``clk``'s. In ``func`` mode the two clocks are asynchronous and this does not
matter; in ``shift`` mode they come from one source. SLVT delay cells, whose
delay scales from SS to FF by about the same factor as ``clk``'s insertion,
are put ahead of ``reg_clk``'s tree until the mean arrivals of the two clocks'
registers are equal and opposite at SS and FF. Hold between them in ``shift``
mode is then repaired once in the flow with the ``shift`` constraints.

A clock gate is clocked about 200 ps ahead of its registers at SS, by the subtree
below it, and needs 70 to 90 ps of setup on its enable. An enable path longer than
about 600 ps therefore fails. Where the decision to load is taken late in the
cycle, the gate opens on registered state alone in every cycle in which its
registers may load, and the decision selects load or hold at the registers' data
inputs. The gates of the splitter's head, cut state and next request work in
this way. The request table writes each stream link from a register, one cycle
after the scoreboard presents it, and a link read in that cycle takes the value
from that register. The completion output gates open on a ready beat, and
``rp_cpl_ready`` selects load or hold at the output registers. The ready beat
reads the current run record through a one-hot copy of the run pointer, and
whether the beat needs the run's next line is kept in a register.

The buffer and tracker macros need 50 ps of hold on their inputs at every corner.
Their clock pins are therefore taken from the tree about 50 ps ahead of the
registers that drive them. This meets hold without about five hold buffers on each
of the roughly 1,060 macro inputs of a slice, which would need some 390 um2 in the
datapath channel. It costs setup only on the short write paths.


12 Power
========

Each slice has M1 and M2 rails with M5 and M6 straps and its supply pins on M6. The
top adds M7 straps that join the slices' M6 pins, and an M8 and M9 mesh. The
top's own M5 and M6 straps stop 4.1 um short of each slice's side edges, so
the channels between slices carry no strap beside the slices' M6 line bus
pins (run R36). The
routing layer limits (M6 in a slice, M7 in the top) apply to signal and clock nets,
and the supply grid uses M8 and M9 above them. The chip's bumps are 50 um apart for
each rail. Each bump is modelled as feed points along the M9 strap under a 16 um
pad.

The mesh above M7 belongs to the grid alone. M8 straps are 2 um wide, the
layer's maximum, and the rails alternate every 3.33 um. The deck allows M9 no
wider than 2 um and wants 1 um between wide straps, so each bump strap of
1.6 um has a 1.6 um neighbour 1.2 um away on each side, under the same pad,
joined to every M8 strap of its rail. The feed points stay on the bump strap.
The west column has no VDD bump west of x = 42.9 um, so its current crosses
the column on M8, and VDD therefore gets more 1.6 um M9 straps on the same
pitch west of its first bump, up to 2 um from the VSS straps. Each table
macro draws 8.5 mW, and its grid has M5 straps every 1.35 um and M6 straps
every 2.7 um for each rail. The M5 keep-outs below the slices' fabric pins
would leave the rails of the south channel joined to M6 only at the ends of
each span, so a 0.12 um M5 strap stands in each of the seven gaps between a
slice's south pins. The columns that the ECO gives the response pins of
slices 2 and 3 stay free (run R52, whose first estimate with 6.4 um M9
straps broke the deck's width limit; the straps were then split as above).

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The macro power used for the check is listed below.

===================  =====  =========  =====================
item                 count  mW each    total mW
===================  =====  =========  =====================
64x256 buffer macro  16     5          80
128x64 macro         6      3          18
all macros                             98
===================  =====  =========  =====================

The macros alone give 1.26 W/mm2 over the die's 0.0778 mm2, and about 1.9 W/mm2
with some 50 mW of logic. A hardened block's own drop is small at this density,
about 0.2%, while the top's grid with the pad feed points is estimated at about
1.5%. The limit is therefore shared as 2.4% in the top and 0.6% in each slice.


13 Sizes and budgets
====================

13.1 Planned size
-----------------

The planned size of each level is given below. Cell counts are estimates. The
first plan gave the top's own logic 18,000 cells; the top as synthesized at
``STREAMS`` = 8 holds about 57,000 (run R36), and the plan was corrected to that
figure at RTL freeze, with a ceiling of 114,000.

==================  =======  ===========  ================  ===============
level               cells    macros       macro area (um2)  cell area (um2)
==================  =======  ===========  ================  ===============
``rsc_slice``       32,500   4 x 64x256,  6,505             about 4,800
                             1 x 128x64
``rsc_top``, own    57,000   2 x 128x64   562               about 9,600
all levels          187,000  22           26,580            about 28,700
==================  =======  ===========  ================  ===============

The top's own logic after hierarchical synthesis of the current RTL at
``STREAMS`` = 8 is given below for each unit (run R77). The slices and the
table macros count as one cell each and are left out, and the units' clock
gates are counted with the synchronizers, the reset control and the top's own
cells.

=============================================  =========
unit                                           cells
=============================================  =========
``request_splitter``                           11,356
``request_table``                              15,835
``credit_pool``                                6,401
``order_scoreboard``                           10,484
``completion_combiner``                        22,642
``register_port``                              1,523
clock gates, synchronizers, reset, top         510
``rsc_top``, own                               68,751
=============================================  =========

At the planned 16 streams the top's own logic came to 65,691 cells and at 8
to 51,238 in run R40, before the changes of review rows L25 and L38 to L42.
These counts are over the first plan and its ceiling of 36,000 (design
review, row L4), and lie within the corrected ceiling of 114,000. The scoreboard, the credit pool and the splitter hold per-stream state
and shrink with ``STREAMS``. The combiner and the request table do not.

13.2 Slice area
---------------

Slice utilization is standard-cell area over the slice core less its macro area,
measured on the final slice. The slice has 4,776 um2 of cells after synthesis and
scan insertion, 1.36 times the planned 3,500 um2. Port buffers, repair, the
clock tree and hold buffers add 8 to 24% to that area on the way to a routed
block, and 16% is allowed, which gives 5,540 um2. A utilization of 54% therefore
needs a core of 5,540 / 0.54 + 6,505 = 16,765 um2.

The width first held two macro columns of 33.25 um and a channel of 16.6 um,
83.1 um (1,539 sites), which set the core height at 201.7 um (747 rows) and the
slice outline at 83.1 by 202.2 um. The stacked buffer macros take 93.6 um of the
height, which leaves a south region of 108 um for the tracker and the fabric
logic. The channel's vertical layers overflowed at that width (section 10.5),
and the channel was widened to 19.95 um at the same height: the slice is now
86.454 by 202.23 um (1,601 sites), a core of 17,437 um2. The routed slice holds
5,989 um2 of cells, 54.8% of the core less its macros (run R17).

The outline was fixed at RTL freeze from that routed slice. At 54% its cells
need a core of 5,988.7 / 0.54 + 6,505.3 = 17,595.5 um2, which at the fixed
width of 86.454 um takes 754 rows: a core of 86.454 by 203.58 um and a slice of
86.454 by 204.12 um. The die then follows by the rule of section 10.1.1, at
489.456 by 222.480 um (2.2:1, 108,894 um2).

13.3 Channels and pin pitch
---------------------------

Every channel is at most 12 um wide, as the table shows.

=================  ==========  ==============================================================
channel            width (um)  reason
=================  ==========  ==============================================================
between slices     8           straight nets at equal heights, top M7 straps
west column gap    8           command, event and line buses into slice 0
south channel      12          port buffers, spare cells and the ECO's jogs of about 300
                               wires. Its 12 um offer about 250 M4 and 190 M6 tracks
north channel      6           clock, reset pipeline, port gate and scan controls, a few nets
=================  ==========  ==============================================================

Each side edge of a slice carries 2 x 514 line bits, 81 command bits, 44 event bits
and 16 scan bits, 1,169 pins in all. The 1,024 line data bits face the buffer
macro rows, which block M4, so they take M6 alone there: 512 pins over each
46.8 um row, one every 0.09 um or 1.4 M6 tracks. The other 145 pins spread over
the 108 um below the macros on M4 and M6. On the die's south edge the 774 root
port pins lie over 162 um, a pitch of 0.42 um on each of two layers.

13.4 Timing budgets
-------------------

The budgets at SS are given below. A port budget is the delay outside the block,
counted from the clock edge. A path budget runs from the launching register's clock
pin to the capturing register's data pin.

==========================================================  ==============================
path                                                        budget
==========================================================  ==============================
``rp_*`` at the die pins                                    400 ps
``fabK_*`` at the die pins                                  450 ps (550 ps after the ECO)
``csr_*`` at the die pins                                   2 ns
slice fabric pins, input and output                         700 ps
top register to slice 3 register through slices 0 to 2      650 ps
slice 3 register to top register through slices 2 to 0      650 ps
through one slice, either direction                         150 ps
``slice_id``, tied at the top, at the slice pins             200 ps
==========================================================  ==============================

``slice_id`` is tied to each slice's index in the top, so nothing launches on it.
It is no registered transfer from the top and takes the line buses' 200 ps at
the slice, which leaves its 16 select copies along the slice a whole cycle less
the budget (run R39).

The slice's fabric ports leave the top 700 - 450 = 250 ps between die pin and slice
pin, and 150 ps at the ECO's 550 ps. That share holds the port buffer (36 to 55 ps
at SS), the ECO's 40 um jog and the clock offset between top and slice (up to
40 ps). The jog was estimated at 5 ps, which would leave 50 ps of margin at 550 ps.
Extracted, it took about 40 ps, and the margin is about 5 ps (run R56). The ECO
leaves the slices untouched.

A cycle leaves 1,000 - 30 - 40 = 930 ps after the setup uncertainty and the clock
offset. A path from a top register to slice 3 passes three slices at 150 ps each,
and 200 ps are allowed for its launch in the top, a port buffer and the 8 um
channel to slice 0. It reaches slice 3 at 650 ps and leaves 350 ps for the
capture there, of which 70 ps are kept for OCV and repair. The path back from
slice 3 is budgeted in the same way. One slice is passed by an 83 um wire with a
port buffer at each end, and an OR gate on the event and line buses. With the
crossing cells of section 10.5 a line bus bit takes about 107 ps at SS after
placement, so each crossing is budgeted at 150 ps. A first budget of 120 ps was
missed by up to 69 ps at placement.


14 ECO
======

The mesh stop's next floorplan moves the response buses of slices 2 and 3 40 um
west, in the same order, and tightens the fabric input and output delay to 550 ps.
The ECO works on the routed top, with the configuration ``rsc_top_eco``.

The ``fab2_rsp_*`` and ``fab3_rsp_*`` die pins move into the free west halves of
their slices. The nets jog 40 um west in the south channel, where spare cells stand
next to slices 2 and 3. The partitions and the clock tree stay as they are, the RTL
is unchanged, and at most 5% of the top's instances are added or moved. The ECO
must be equivalent to the frozen RTL and meet every limit of the base design at
550 ps, and its count of changed instances is reported.

The M5 tracks lie 48 nm apart, so 40 um is no whole number of tracks. Each pin
moves 833 tracks, 39.984 um, and keeps its width, layer and place in the order.
Every die pin keeps its input buffer where the base placed it, below the slice
pin, and the net from the die pin to the buffer takes the jog. No cell is then
added or moved, and the nets from the buffers to the slices keep their wires.
The jog loads the outside driver with 40 um of wire. Extracted, it costs about
40 ps at SS, 29 ps at the port and 11 ps in the slower input buffer, so the ECO
times the fabric paths on the extracted routes and moves each port buffer on a
path within 10 ps of setup to the next faster threshold voltage. The footprint
and the wires stay. In run R56 this took 13 buffers, and the worst fabric path
went from -2.1 to +4.7 ps of setup. The spare cells were not needed.
