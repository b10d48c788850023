==========================================================
RSC read splitter and completion combiner: interface
==========================================================

This document specifies every port and register of ``rsc_top`` and the ports of
its partition ``rsc_slice``. The block's function, ordering and completion rules
are given in the RSC specification, which this document cites by section.

Signals are active high unless their name ends in ``_n``. Every port is in the
``clk`` domain except ``csr_*``, which is in the ``reg_clk`` domain. A transfer on
a valid/ready port takes place at a rising ``clk`` edge at which valid and ready
are both high. Bit 0 is the least significant bit of every field, and bytes are
little-endian. The byte at offset ``b`` of a DW is at bits ``[8b+7:8b]``.


1 Top ports
===========

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

===============  ===  =====  ==========================================================
port             dir  width  description
===============  ===  =====  ==========================================================
``clk``          in   1      core clock, 1.0 GHz
``rst_n``        in   1      core reset, asserted asynchronously, released through a
                             synchronizer
``reg_clk``      in   1      register port clock, 200 MHz, asynchronous to ``clk``. It
                             may stop while ``csr_req`` and ``csr_ack`` are low
``reg_rst_n``    in   1      register port reset, asserted asynchronously
``scan_en``      in   1      scan shift enable
``test_mode``    in   1      test mode: reset synchronizers pass the reset pins, clock
                             gates are opened by ``scan_en``
``scan_in``      in   16     scan chain inputs
``scan_out``     out  16     scan chain outputs, meaningful in ``shift`` mode only
===============  ===  =====  ==========================================================

1.2 Root port request
---------------------

The root port's transaction layer hands over memory reads on the ports below.

=================  ===  =====
port               dir  width
=================  ===  =====
``rp_req_valid``   in   1
``rp_req_ready``   out  1
``rp_req_hdr``     in   128
=================  ===  =====

The header carries the fields of the flit-mode memory read request as follows.

=========  =============================================================
bits       field
=========  =============================================================
[9:0]      Length in DW, 0 meaning 1024
[10]       attribute NS, returned in the completion only
[11]       attribute RO
[12]       attribute IDO
[15:13]    TC
[29:16]    Tag
[45:30]    Requester ID
[49:46]    First DW BE
[53:50]    Last DW BE
[63:54]    reserved, ignored
[127:64]   Address[63:0], with Address[1:0] ignored
=========  =============================================================

Every request is a memory read. A request never crosses a 4 KB boundary, as the
PCIe Base Specification requires, and it spans at most 64 lines. The outcome of a
request that crosses one is not defined. For Length 1 the Last DW BE is ignored,
and First DW BE ``0000`` makes a zero-length read. For a longer request both byte
enables are nonzero.

``rp_req_ready`` is high when the table has room for the offered request and its
stream is below its table-entry limit, as the specification gives in section 4.1.
A request taken into the port register always enters the table in the next cycle.
Once ``rp_req_valid`` is high, it and ``rp_req_hdr`` hold until the request is
taken.

1.3 Root port completion
------------------------

Completions leave on the ports below.

=================  ===  =====  ===================================================
port               dir  width  description
=================  ===  =====  ===================================================
``rp_cpl_valid``   out  1      beat valid
``rp_cpl_ready``   in   1      beat accepted when high with valid
``rp_cpl_sop``     out  1      first beat of a completion
``rp_cpl_eop``     out  1      last beat of a completion
``rp_cpl_hdr``     out  128    completion header, valid with ``rp_cpl_sop``
``rp_cpl_data``    out  512    DW ``k`` of the beat at bits ``[32k+31:32k]``
=================  ===  =====  ===================================================

Once ``rp_cpl_valid`` is high, it and every other completion output hold until the
beat is accepted. ``rp_cpl_valid`` may be low between the beats of a completion.
The header is laid out as follows.

==========  ==========================================================================
bits        field
==========  ==========================================================================
[9:0]       Length in DW of this completion's payload
[10]        attribute NS, from the request
[11]        attribute RO, from the request
[12]        attribute IDO, from the request
[15:13]     TC, from the request
[29:16]     Tag, from the request
[45:30]     Requester ID, from the request
[46]        EP: a line that contributes data to this completion is poisoned
[49:47]     Completion status, always ``000`` (successful completion)
[61:50]     Byte count, remaining bytes including this completion, 4096 as 0
[62]        reserved, 0
[69:63]     Lower address
[85:70]     Completer ID, from the CONTROL register
[127:86]    0
==========  ==========================================================================

Length, byte count, lower address and EP are computed as the specification gives
in section 5.2, and the payload is packed into beats as its section 5.3 gives.
A completion carries at most 128 DW (512 bytes, the largest Max Payload Size),
and Length bits [9:8] are therefore always 0.

1.4 Fabric ports
----------------

Each slice ``k`` (0 to 3) has a fabric port, named ``fabK_*`` at the top and
``fab_*`` on the slice. Line address ``a`` (byte address bits [63:6]) is fetched
through slice ``a mod 4``. The ports are listed below.

====================  ===  =====  =============================================================
port                  dir  width  description
====================  ===  =====  =============================================================
``fabK_req_valid``    out  1      line fetch request
``fabK_req_addr``     out  58     line address, byte address bits [63:6]
``fabK_req_tag``      out  7      buffer line index, returned with the response
``fabK_req_credit``   in   1      one request credit returned in each cycle that it is high
``fabK_active``       out  1      low from the assertion of ``rst_n`` until the slice can
                                  count credits
``fabK_rsp_valid``    in   1      response half-line valid
``fabK_rsp_tag``      in   7      buffer line index of the request
``fabK_rsp_half``     in   1      0: bytes 0 to 31 of the line, 1: bytes 32 to 63
``fabK_rsp_data``     in   288    data and check bits of four words, laid out below
====================  ===  =====  =============================================================

The response data field is laid out by word. Word ``w`` (0 to 3) holds bytes
``8w`` to ``8w + 7`` of the half-line.

==============================  ================================================
bits                            field
==============================  ================================================
``[64w+63:64w]``                data of word ``w``, byte ``b`` of the half-line
                                at ``[8b+7:8b]``
``[256+8w+7:256+8w]``           check bits of word ``w``, check bit ``i`` at
                                ``256 + 8w + i``
==============================  ================================================

The check bits follow the Hsiao (72,64) code of the specification, section 7.1.
The mesh stop on the other side of each fabric port follows these rules, and the
testbench's fabric model follows them too:

* The slice sends a request only while it holds a credit, and spends one credit per
  request.
* The mesh stop returns a credit by holding ``fabK_req_credit`` high for one cycle,
  one credit per cycle. It returns no credit while ``fabK_active`` is low.
* When ``fabK_active`` rises, the mesh stop holds no request of the slice and has
  returned no credit. It then returns between 1 and 63 credits, and never has more
  than 63 outstanding, because the slice counts them in 6 bits.
* Each request gets exactly two response beats, half 0 and half 1, in either order,
  after any latency, and interleaved freely with other requests' beats. A slice
  receives at most one beat per cycle. The response has no ready.
* ``rst_n`` also resets the mesh stop's port. After a core reset the mesh stop holds
  no request or response of the old traffic.
* Responses while ``fabK_active`` is low are ignored.

``fabK_active`` rises within 8 ``clk`` cycles after ``rst_n`` rises, and the slice
counts credits from that cycle on.

1.5 Register port
-----------------

The register port uses a four-phase request/acknowledge handshake in the
``reg_clk`` domain on the ports below.

===============  ===  =====  =========================================================
port             dir  width  description
===============  ===  =====  =========================================================
``csr_req``      in   1      access request
``csr_ack``      out  1      access acknowledge
``csr_write``    in   1      1: write, 0: read
``csr_addr``     in   8      byte address, bits [1:0] ignored
``csr_wdata``    in   32     write data
``csr_rdata``    out  32     read data, valid while ``csr_ack`` is high after a read
===============  ===  =====  =========================================================

An access runs through four phases:

#. The requester raises ``csr_req``, with ``csr_write``, ``csr_addr`` and
   ``csr_wdata`` stable.
#. The block performs the access in the ``clk`` domain and raises ``csr_ack``.
#. The requester lowers ``csr_req``.
#. The block lowers ``csr_ack``, and the next access may start.

``csr_write``, ``csr_addr`` and ``csr_wdata`` hold while ``csr_req`` is high, and
``csr_rdata`` holds while ``csr_ack`` is high. A write is performed in one ``clk``
cycle before ``csr_ack`` rises. Every decision taken after ``csr_ack`` rises
uses the new value, except for the owed part of a raised reservation (section 2).


2 Registers
===========

The registers are 32 bits wide, live in the ``clk`` domain and are reset by
``rst_n``. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 18 9 43 10 10

   * - address
     - name
     - bits
     - field
     - access
     - reset
   * - 0x00
     - ID
     - [31:0]
     - 0x5253_4301
     - RO
     - 0x5253_4301
   * - 0x04
     - CONTROL
     - [1:0]
     - Max Payload Size: 0 is 128, 1 is 256, 2 and 3 are 512 bytes
     - RW
     - 1
   * -
     -
     - [31:16]
     - completer ID
     - RW
     - 0
   * - 0x08
     - STREAMS
     - [5:0]
     - value of ``STREAMS``
     - RO
     - ``STREAMS``
   * - 0x0C
     - CORRECTED
     - [31:0]
     - corrected words, saturating
     - write clears
     - 0
   * - 0x10
     - UNCORRECTED
     - [31:0]
     - poisoned lines, saturating
     - write clears
     - 0
   * - 0x40 + 4s
     - STREAM_CFG s, for s < ``STREAMS``
     - [6:0]
     - ``R[s]``, reserved lines per slice, 0 to 127
     - RW
     - 2
   * -
     -
     - [15:8]
     - ``E[s]``, table-entry limit, 1 to 255. The value written reads back, and 0 acts as 1.
       The sum of ``E[s]`` is not limited. While the table has no room for the offered
       request, the request waits on ``rp_req`` until entries are freed
     - RW
     - 64

Bits not listed read 0 and ignore writes. No register has a writable bit 7, and
``csr_wdata[7]`` is not used. Other addresses, including STREAM_CFG of a stream
at or above ``STREAMS``, read 0 and ignore writes. Any write to CORRECTED or
UNCORRECTED clears it, whatever the data.

The error counters count as follows:

* CORRECTED adds the number of words of a response beat that were corrected,
  including check-bit errors. A beat with four corrected words adds 3.
* UNCORRECTED adds one for each poisoned line, when its ready event is sent. A line
  with several uncorrectable words counts once.
* Responses ignored during a reset are not counted.

A change of CONTROL applies from the cycle after the write is performed. A change
of a table-entry limit applies to handshakes from the second cycle after the
write is performed. A STREAM_CFG write is acknowledged after its reservation
change, even when ``R[s]`` keeps its value. The change first waits for a fill in
progress and for the stream's run in progress to end, both of which wait on
``rp_cpl_ready``, and register accesses behind the write wait too. It is then
applied one line per cycle with the stream held quiet, up to 134 cycles for a
change of 127, so the write is acknowledged at most 268 ``clk`` cycles after those
runs have ended. A lowering is applied in full before the acknowledge. A raise is
applied as far as the free lines beyond the unused reservations of all streams
cover it in every slice, and the rest is owed and applied by later fills as returns
free lines. While a raise is owed no shared line is granted, and a stream below its
share in effect always finds a free line in every slice (specification, section
4.3). STREAM_CFG reads back the written value throughout. A run already decided
keeps its length when the Max Payload Size changes, and a header already built
keeps its completer ID.


3 Partition ports
=================

3.1 Ports of ``rsc_slice``
--------------------------

The top places ``u_slice0`` to ``u_slice3`` in a row, slice 0 next to the top's
own logic. Every transfer between the top and a slice is registered in the sender
and captured in a register in the receiver, and takes one cycle. Slices between the
two ends pass the buses through without a register. The port gate ``port_enable``
is the one exception, as the specification gives in section 9.1. The slice's
ports are listed below.

===================  ===  =====  ==================================================================
port                 dir  width  description
===================  ===  =====  ==================================================================
``clk``              in   1      core clock
``rst_n``            in   1      synchronous reset from the top's reset pipeline
``port_enable``      in   1      port gate, the top's core reset synchronizer output, low
                                 from the assertion of ``rst_n``. Gates ``fab_req_valid``,
                                 ``fab_active`` and the responses without a register
``slice_id``         in   2      tied to ``k`` in ``u_sliceK``
``scan_en``          in   1      scan shift enable
``test_mode``        in   1      test mode
``scan_in``          in   16     west edge
``scan_out``         out  16     east edge
``cmd_in``           in   81     west edge, from the top (slice 0) or the western neighbour
``cmd_out``          out  81     east edge, ``cmd_in`` unchanged
``event_in``         in   44     east edge, from the eastern neighbour, zero at slice 3
``event_out``        out  44     west edge, ``event_in`` OR the slice's own registered field
``line_even_in``     in   514    east edge
``line_odd_in``      in   514    east edge
``line_even_out``    out  514    west edge, ``line_even_in`` OR the slice's own line register
``line_odd_out``     out  514    west edge, ``line_odd_in`` OR the slice's own line register
``fab_*``                        fabric port of section 1.4
===================  ===  =====  ==================================================================

3.2 Command bus
---------------

The command bus carries fetch and release commands from the top to every slice. Its
fields are laid out as follows.

=========  ======================  =============================================================
bits       field                   meaning
=========  ======================  =============================================================
[3:0]      ``fetch_valid``         bit ``k``: slice ``k`` takes a line this cycle
[8:4]      ``fetch_stream``        stream of the lines
[66:9]     ``fetch_line``          line address of the first line cut this cycle
[67]       ``rel_even_valid``      release one line onto the even line bus
[68]       ``rel_even_slice``      0: slice 0, 1: slice 2
[73:69]    ``rel_even_stream``     stream of the line
[74]       ``rel_odd_valid``       release one line onto the odd line bus
[75]       ``rel_odd_slice``       0: slice 1, 1: slice 3
[80:76]    ``rel_odd_stream``      stream of the line
=========  ======================  =============================================================

The lines cut in one cycle are consecutive lines of one request. Slice ``k`` fetches
line ``fetch_line + ((k - fetch_line[1:0]) mod 4)``. Since no request crosses 4 KB,
only bits [5:0] of the line address change in this sum. The slice allocates a buffer
line, and its request leaves on ``fab_req`` two cycles after the command is on
``cmd_in`` at the earliest.

A release names a stream. The selected slice reads the oldest ready line of that
stream that it has not yet released, in the order in which the stream's lines were
allocated in the slice. The line appears on the slice's line output three cycles
after the command is on ``cmd_in``, in every slice. The slice then frees the line's
index.

3.3 Event bus
-------------

The event bus carries one 11-bit field per slice from the slices to the top. The
field of slice ``k`` is at bits ``[11k+10:11k]`` and is laid out as follows.

======  ======================  =====================================================================
bit     field                   meaning
======  ======================  =====================================================================
0       ready                   one more line of the stream in bits 5:1 is ready in this slice
5:1     stream                  stream of the ready line
6       poisoned                the ready line has an uncorrectable word
7       write pressure          level, high while the staging queue holds 2 or more entries
8       slot freed              one fabric request queue slot was freed (a request left on
                                ``fab_req``)
10:9    corrected               corrected words in one response beat, capped at 3
======  ======================  =====================================================================

A slice sends at most one ready event per cycle. The ready events of a stream in one
slice follow the order in which the stream's lines were allocated there. A line can
be reported once both of its halves are written into the buffer, and a slice
reports the lines of one stream at most once every three cycles.

3.4 Line buses
--------------

Each line bus word is 514 bits wide, laid out as follows. A slice's own line
register is zero when it holds no line.

=========  ============================================================
bits       field
=========  ============================================================
[511:0]    line data, DW ``k`` (bytes ``4k`` to ``4k + 3``) at
           ``[32k+31:32k]``
[512]      valid
[513]      poisoned
=========  ============================================================


4 Behaviour at resets
=====================

4.1 Port values during a reset
------------------------------

The core is in reset from the assertion of ``rst_n`` until ``fabK_active`` rises,
within 8 ``clk`` cycles after ``rst_n`` rises. The register port is in reset while
``reg_rst_n`` is asserted and for two ``reg_clk`` cycles after it rises. No port
accepts a transfer while the logic behind it is in reset. The table gives each
port's value or treatment during each reset alone.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - port
     - core reset
     - register port reset
   * - ``rp_req_ready``
     - 0
     - not affected
   * - ``rp_req_valid``, ``rp_req_hdr``
     - not accepted
     - not affected
   * - ``rp_cpl_valid``
     - 0
     - not affected
   * - ``rp_cpl_sop``, ``rp_cpl_eop``, ``rp_cpl_hdr``, ``rp_cpl_data``
     - not defined
     - not affected
   * - ``rp_cpl_ready``
     - ignored
     - not affected
   * - ``fabK_req_valid``
     - 0
     - not affected
   * - ``fabK_req_addr``, ``fabK_req_tag``
     - not defined
     - not affected
   * - ``fabK_active``
     - 0
     - not affected
   * - ``fabK_req_credit``
     - must be 0
     - not affected
   * - ``fabK_rsp_*``
     - ignored
     - not affected
   * - ``csr_req`` and its fields
     - no access performed until the core leaves reset
     - must be low
   * - ``csr_ack``
     - falls within 23 ``clk`` cycles of the assertion, then 0 until an access is performed
     - 0 from the first ``reg_clk`` edge after the assertion
   * - ``csr_rdata``
     - holds while ``csr_ack`` is high, then not defined
     - not defined
   * - ``scan_out``
     - not defined outside ``shift`` mode
     - not defined outside ``shift`` mode

The minimum lengths are 32 ``clk`` cycles for ``rst_n`` and 4 ``reg_clk`` cycles
for ``reg_rst_n``. They are derived in the specification, section 9.3.

4.2 A reset during a register access
------------------------------------

A core reset during a handshake returns the registers to their reset values. If
``csr_ack`` was high, it falls. If ``csr_req`` is still high when the core leaves
reset, the access is performed once more and acknowledged. A repeated write is
applied to the reset registers, and a repeated read returns the values after the
reset. A requester that lowers ``csr_req`` before the core leaves reset gets no
repeated access.

An access that the core performed shortly before the assertion may still be
acknowledged in the first 23 ``clk`` cycles of the reset, because its acknowledge
is already on its way into the ``reg_clk`` domain. A read acknowledged in this way
returns the value read before the reset, and a write acknowledged in this way is
undone by the reset. ``csr_ack`` then falls as above.

A register port reset during a handshake abandons it. ``csr_ack`` goes low, the
requester lowers ``csr_req`` because it is reset too, and the core lowers its own
acknowledge when it sees ``csr_req`` low. A write that the core had already seen is
performed once, and one that it had not yet seen is dropped. A reservation write
that the core had already seen is applied in full and never acknowledged, and the
next access is performed once it applies. Because the core sees
``csr_req`` through a synchronizer, a write abandoned in the first ``clk`` cycles
may go either way, and software repeats it after the reset.


5 Concurrent requests
=====================

The table lists every case in which requests can meet on one address or resource,
with its outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Ready events of several slices in one cycle
     - Each slice has its own event field, and every event is counted.
   * - Release read and response write on one bank in one cycle
     - The read wins. The half-line waits in the staging queue and is written when
       the bank is free, and the line becomes ready after both halves are written.
   * - Release decision in the cycle in which write pressure rises
     - Decisions taken before the flag reaches the top still read the bank. The
       6-entry staging queue holds what they delay.
   * - Register write and an allocation, admission or release decision in one cycle
     - The decision uses the old value. The new value applies as section 2 gives.
   * - Counter increment and a clearing write in one cycle
     - The counter becomes 0, and that cycle's increment is lost.
   * - Counter at 0xFFFF_FFFF
     - It stays there until cleared.
   * - Reuse of a table entry
     - A primary entry is freed after the last completion beat of its request is
       accepted, and may be reallocated from the next cycle. No completion of the
       old request follows. An address entry is freed when its request's last line
       is cut.
   * - Reuse of a buffer line
     - A line index is freed when its line is read for release, and a later fetch
       may take it. No response of the old fetch can follow, because a line is read
       only after both of its halves have arrived.
   * - Slot freed and a line cut into the same slice in one cycle
     - Both are counted, and the free slot count is unchanged.
   * - ``rp_cpl_ready`` low while releases are on their way
     - The released lines enter the combiner's queue of their line bus. The
       scoreboard counts every line in flight against the six lines of its bus's
       queue and every run against the combiner's eight run records, so no line
       is lost, and the beat on ``rp_cpl`` holds until accepted.
   * - Poisoned and good lines in one completion
     - EP is set when any contributing line is poisoned. The run rule puts a
       poisoned line in a completion of its own, so good lines of the same request
       leave with EP clear.
   * - Response for a line of a slice in reset
     - Ignored and not counted.
   * - Credit returned while ``fabK_active`` is low
     - Not allowed. The slice counts no credit while ``fabK_active`` is low.
   * - Request whose stream is at its table-entry limit, or table without two
       free entries beyond the two that a request in the port register may take
     - The request waits on ``rp_req`` with ``rp_req_ready`` low. Requests already
       in the table go on.
   * - ``R[s]`` lowered below a stream's held lines, or ``E[s]`` below its entries
     - Nothing is revoked. The stream takes no more until it has drained below the
       new value.
   * - Requests of different streams
     - The order between streams is free.
   * - Requests of one stream
     - All completions of the earlier request leave first, in address order.
   * - Register access while the core is in reset
     - Performed once after the core leaves reset, if ``csr_req`` is still high.
   * - Request on ``rp_req`` in the first cycle after ``rst_n`` rises
     - Accepted in the first cycle in which ``rp_req_ready`` is high.
   * - Register request in the first ``reg_clk`` cycle after ``reg_rst_n`` rises
     - Performed and acknowledged as usual.
