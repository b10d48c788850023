==================
RSC design review
==================

The plan was checked before any design work by reviewers who had only the
requirements and the plan, and who reported only faults that they could show with a
failing case. Rows R1 to R12 come from that check. Rows S1 to S4 come from the same
kind of check of the architecture as changed by those fixes. Rows L1 to L8 were
found later, by the protocol model, synthesis, placement and the testbench. Rows
L9 to L19 come from a second check of the same kind, of the architecture as
changed by rows L4 and L6 to L8, and row L20 from the slice's bench at 32 streams.
Rows L38 to L43 come from directed bench cases written against the
specification after the layout of run R72, and row L44 from the placement
of run R77.
The table names the testbench run (``+test=NAME``) or the sign-off run that covers
each finding, and rows still marked open are not fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 18

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 256-byte aligned read puts one line in each slice, and with equal fabric
       latency the four lines arrive in one cycle. An ORed event bus delivers one
       merged event, so three ready counts never rise and the stream hangs.
     - serious
     - The event bus has one field per slice, placed by ``slice_id``.
     - ``+test=collide``, with an assertion that every arrival raises exactly one
       count
   * - R2
     - Stream 0's head line is 5 us late. Its second request waits at ``rp_req``,
       and an IDO request of stream 5 behind it waits 5,000 cycles although stream
       5 has free lines. A stalled stream of 64-byte reads can also fill all 256
       table entries.
     - serious
     - A request without credit is parked in the table with an address entry, and
       each stream has a table-entry limit. The port waits only when the table
       lacks entries or the waiting request's stream is at its limit. The port
       still stops once the stalled stream has filled its own limit, and the
       specification states this outcome.
     - ``+test=stall``, with the other streams' completions checked and their
       latency recorded
   * - R3
     - Sixteen streams reserve 4 lines each in a slice. Stalled stream 0 holds 68
       lines and 60 are free. Streams 1 to 15 are raised to 8 lines each, a legal
       total of 128, and their reserved checks pass for 120 lines against 60 free,
       so the slice allocates from an empty free list.
     - serious
     - Every allocation needs a free line, and a shared line is granted only while
       the free lines exceed the other streams' unused reservations. A change takes
       effect as lines drain.
     - ``+test=reserve``, with an assertion that no slice allocates from an empty
       free list
   * - R4
     - ``rst_n`` is pulsed while slice 1 has 5 requests queued in the mesh stop and
       30 responses in flight. The credit count is wrong after the reset, and a late
       response tagged 5 is written into line 5, which a new request now owns.
     - serious
     - ``rst_n`` also resets the mesh stop's port of each slice, and responses
       during the reset are ignored.
     - ``+test=reset``, core reset alone in mid-traffic and an access in the first
       cycle after it
   * - R5
     - With the slice's fabric ports budgeted at 600 ps, the ECO's 550 ps leaves the
       top 50 ps for its port buffer (36 to 55 ps), the 40 um jog (about 5 ps) and
       the clock offset to the slice (up to 40 ps). Slack is about -33 to -53 ps
       with the tree frozen.
     - serious
     - The slice's fabric ports are budgeted at 700 ps, which leaves the top 250 ps
       at 450 ps and 150 ps at 550 ps.
     - sign-off of ``rsc_slice`` at 700 ps and of ``rsc_top_eco`` at 550 ps
   * - R6
     - 64-byte reads on a 256-byte stride put every line in slice 0. After
       ``rp_cpl_ready`` is low for 100 cycles, 43 bank-0 lines are read on
       consecutive cycles while 42 half-lines for bank 0 arrive. The response has
       no ready, and a staging queue would need 42 entries.
     - serious
     - Each slice sends a registered write-pressure flag, and the scoreboard
       releases no line from a slice that raises it.
     - ``+test=pressure``, with an assertion that the staging queue never overflows
   * - R7
     - A 64-byte read at byte offset 16 needs two lines for one packed beat, and a
       128-byte read three lines for two beats. With one line bus such reads give
       0.5 to 0.67 beats per cycle.
     - serious
     - Even and odd slices drive separate line buses, a run that starts inside a
       line releases two lines in its first cycle, and the combiner takes two lines
       per cycle.
     - ``+test=workload``, aligned and unaligned reads of 64 to 512 bytes, with the
       throughput goal of 99%
   * - R8
     - Appending a line writes the new tracker entry and the old tail's pointer. A
       1 KB aligned read cut at four lines per cycle needs 8 tracker writes in 4
       cycles in each slice.
     - moderate
     - Next-line pointers are kept in flip-flops, and the tracker is written once
       per line.
     - ``+test=limits``, back-to-back reads of up to 4 KB, with an assertion that
       no fetch command is lost
   * - R9
     - With each macro column holding one half-line of both banks, bit ``i`` of the
       two banks lies 46.8 um apart vertically. The bank multiplexer then needs 512
       vertical pairs and the 256-bit write bus in a 13 um channel of about 650
       vertical tracks.
     - serious
     - Each column holds one bank and each row one half-line, so bit ``i`` of both
       banks faces bit ``i`` across the channel.
     - global route of ``rsc_slice`` without overflow, congestion map in its run
       record
   * - R10
     - The macro inputs need 50 ps of hold at every corner. About five buffers on
       each of 1,060 inputs make 5,300 buffers (about 390 um2, a quarter of the
       slice's cells) in the datapath channel.
     - serious
     - The macros' clock pins are taken from the tree about 50 ps ahead of the
       registers that drive them.
     - hold at FF in the sign-off of ``rsc_slice``, hold-buffer count in its run
       record
   * - R11
     - Macro power is 98 mW on 0.0778 mm2, about 1.9 W/mm2 with logic. A grid fed
       at one point per bump is estimated at about 3.2% against an equal top share
       of 1.5%, while a slice drops only about 0.2%.
     - serious
     - The limit is shared as 2.4% in the top and 0.6% in each slice. Each bump is
       modelled as feed points along the M9 strap under a 16 um pad (about 1.5%),
       and the supply grid uses M8 and M9 above the signal layers.
     - IR-drop check of both levels, with the feed points in the top's
       configuration
   * - R12
     - 3,500 um2 of cells at 54% and 6,505 um2 of macros need 12,986 um2, while an
       80 by 168 um slice gives 50.5%. Repair and hold cells come after the
       outline is fixed.
     - moderate
     - The outline is derived from the measured cell area plus about 440 um2 of
       repair and tree cells, about 13,800 um2 (81 by 170 um), and fixed at RTL
       freeze.
     - utilization check of the final ``rsc_slice``, outline set at RTL freeze
   * - S1
     - The write-pressure flag is raised at 2 entries but reaches the top two
       cycles later, and decisions already taken still read the bank two cycles
       after that. Four more half-lines can be queued, and a 4-entry staging queue
       overflows and loses them.
     - serious
     - The staging queue has 6 entries, the threshold of 2 plus the 4 reads already
       committed when the flag reaches the top.
     - ``+test=pressure``, reads and responses on one bank every cycle, with the
       overflow assertion
   * - S2
     - An uncorrectable error in the third line of a 256-byte completion is found
       after the header left with the first beat, so the poisoned data leaves with
       EP clear.
     - serious
     - Ready events and line buses carry a poisoned bit, and a stream's runs are
       one line each while it has a poisoned line ready.
     - ``+test=errors``
   * - S3
     - With fabric credits withheld, the top keeps cutting lines into a slice while
       buffer credit remains. The 8-entry fabric request queue overflows, and the
       lost fetches hang their streams.
     - serious
     - Each slice reports every freed queue slot in its event field, and the top
       counts 8 slots per slice before it cuts a line there.
     - ``+test=limits``, fabric credits withheld from slice 0
   * - S4
     - The slices leave reset after the top. Credits that the mesh stop returns as
       soon as ``rst_n`` rises reach a slice still in reset and are lost, so the
       slice never fetches again.
     - serious
     - Each slice drives a registered ``fab_active`` output, and the mesh stop
       returns no credit while it is low.
     - ``+test=reset``
   * - L1
     - A stream with reservation 0 gets only shared lines. While the other
       streams' unused reservations in a slice reach its free lines, it gets none
       and waits, although nothing is wrong (protocol model, message model).
     - moderate
     - None in the design. The specification states the outcome and asks
       software to keep the sum of reservations below 128, as the reset values do.
     - message model check
   * - L2
     - The slice's feedthroughs (command bus west to east, event and line buses
       east to west) were budgeted at 120 ps. At placement they missed by 33 to
       69 ps: port pin, buffer, OR gate and buffer across 80 um take about 110 ps,
       and 30 ps of uncertainty comes off.
     - serious
     - Each crossing gets 150 ps. The top's share of the 650 ps to slice 3
       falls from 290 to 200 ps, which covers its register, a port buffer and an
       8 um channel.
     - the slice's placed timing
   * - L3
     - ``slice_id`` and ``rst_n`` entered the slice unregistered. ``slice_id``
       selected bus fields and release commands deep in the logic, and missed
       setup by 680 ps at synthesis. ``rst_n`` reached about 100 registers with
       320 ps left.
     - serious
     - Both are registered at the slice edge. ``slice_id`` is constant, so only
       the first cycle after power-up differs, and the slice leaves reset one
       cycle after ``rst_n`` of the reset pipeline, which ``fab_active`` covers.
     - the slice's placed timing, ``+test=reset``
   * - L4
     - The top's own logic synthesised to 83,589 cells at 16 streams against
       18,000 planned, and placed in a 60 um west column it missed setup by 2 ns
       on wire delay alone. A 2:1 multiplexer on every bit of the combiner's
       eight queue entries let either line bus land in any entry, and a
       reservation change loaded 64 headroom counters of the credit pool in
       parallel.
     - serious
     - Partly fixed. Each line bus lands in a combiner queue of six lines of its
       own, and the scoreboard counts credits per bus as well as in total. Four
       lines per bus would hold runs of one line from one bus to four beats in
       six cycles. A reservation change steps the headroom counters one line per
       cycle through their own adder. The top now synthesises to 65,691 cells at
       16 streams and 51,238 at 8, still over the ceiling of 36,000, so the
       overrun stays listed and ``STREAMS`` is still to be chosen.
     - synthesis cell counts in run R40, ``+test=reserve``,
       ``+test=backpressure``
   * - L5
     - The slice's cell area is 5,100 um2 against 3,500 planned, so the planned
       outline gives 70% utilisation at placement against the 54% target.
     - moderate
     - The outline is set at RTL freeze from the measured area. A trial at
       80 x 211 um reached 50% but overflowed global routing on M6 over the
       buffer macros, so the outline and the bus pin layers are open together.
     - the slice's placement run record
   * - L6
     - The core reset reaches the top's logic at the third ``clk`` edge after
       ``rst_n`` falls and the slices' logic at the fourth. Until then
       ``rp_req_ready`` stays high and accepts requests, and ``fabK_active`` and
       ``fabK_req_valid`` stay high, although the core is in reset.
     - serious
     - The ports are gated by the core reset synchronizer's output, which falls
       with ``rst_n``. The slices receive it on a new ``port_enable`` input. Its
       rise is timed over three cycles, because the logic behind the gate stays
       in reset for at least two more edges, which assertions at both levels
       check.
     - ``+test=reset``, ``+test=model``, the port gate assertions
   * - L7
     - Under the sustained workload requests of every stream are parked. A parked
       request was resumed through up to three table reads in sequence, about 8
       cycles, while a request completed every 5, so about ten requests a stream
       stayed parked, the table filled and the workload run ended on its watchdog.
     - serious
     - The oldest parked request of each stream is held in registers and is cut in
       the cycle after its next line is granted. The request behind it is looked up
       with two table reads while other streams are cut.
     - ``+test=workload``, 95.15% throughput after the fix
   * - L8
     - A slice's staging queue writes one half-line per cycle, the fabric's full
       response rate. After read collisions leave two half-lines waiting, the queue
       cannot drain while the fabric returns half-lines back to back, write pressure
       stays up and no line of the slice is released. The workload's output stops
       for about 200 cycles after start-up and pauses often later.
     - serious
     - The line buffer has a write port for each half of a line, and the staging
       queue writes its oldest half-0 and oldest half-1 entries in one cycle, so
       it drains up to twice as fast as the fabric fills it. Depth 6 and the
       threshold of 2 are kept, because the bound rests only on cycles with a
       read. A threshold of 3 with 7 entries had reached only 97.7% in a trial.
     - ``+test=workload``, 99.74% throughput after the fix (95.84% before),
       ``+test=pressure`` with the overflow assertion
   * - L9
     - A stream whose requests all park hands its head over to the next request
       through two table reads, at least 8 cycles from the old head's last cut to
       the new head's first cut. Back-to-back aligned 512-byte reads of stream 0
       then reach 84% of cycles with a beat, and 256-byte reads at a byte offset
       of 16 reach 54%. The next request's reads also start only at each
       handover, so with a table-entry limit of 255, once a stream's lines reach
       what the credit pool lets it hold, every later request parks and the
       stream is cut at one request in five cycles: 0.40 beats per cycle for
       line-aligned 128-byte reads, 0.77 for 256-byte reads and 0.20 for 64-byte
       reads at a byte offset of 16.
     - serious
     - The request behind the head has a second set of registers for each
       stream, loaded from the port when it parks as the second of its stream.
       Each link carries the address entry of the request that it points to, so
       one read of an address entry and a link loads a parked request and gives
       the one behind it, and the splitter reads the links on a port of its own.
       A granted read starts the read of the request behind in the same cycle,
       and a stream whose head ends with its next ready keeps the stage while no
       other head is eligible, so one stream's short parked requests are cut one
       in each cycle (specification, section 4.2). With a limit of 255, 128-byte
       and 256-byte reads reach 1.00 beat per cycle. Open for 64-byte reads at
       offset 16, which reach about 0.63 at 8 and at 32 streams once the
       stream's requests park, below the two in three of a limit of 64: each
       parked request needs one macro read, which loses its half to the
       combiner's header read in about a third of cycles.
     - ``+test=parked`` (three request shapes at limits of 255 and 64, at 8
       and 32 streams), ``+test=workload``, the single-stream rates of
       ``+test=backpressure``, ``+test=collide`` handover sweep, the assertions
       on the next request, the after and their reads
   * - L10
     - Back-to-back 64-byte reads at a byte offset of 16 need two lines for each
       beat, each held for six release decisions. A total of eight combiner
       credits for both line buses holds them to two beats in three cycles.
     - serious
     - The scoreboard counts lines only against the six of each bus, twelve in
       all, and counts runs apart against the combiner's eight run records, taken
       at the decision and returned at the run's last beat. With a fixed fabric
       latency, 128-byte reads at offset 16 rose from 78% to 100% of cycles in a
       trial run. Back-to-back 64-byte reads at one page offset reach only
       about 40%, because every line then falls in one or two slices, and a
       slice receives half a line per cycle. Spread over the slices from all
       streams they reach one beat per cycle (row L41). From one stream
       alone, 64-byte reads at offset 16 reach two beats in three cycles,
       set by each slice's rate of one ready event of a stream every three
       cycles (interface, section 3.3). Open for one stream.
     - ``+test=backpressure``, ``+test=workload``, the run record assertion
   * - L11
     - A request C that joins its stream while the head A hands over to B was
       thought lost, because the link from B to C could be read before it is
       written, after which the stream would hang.
     - none
     - No change. The links are flip-flops, written in the cycle after C enters.
       A request that enters while only one request of its stream is parked is
       recorded as the request behind the head at its own handshake, and any
       earlier one has its link written before the first possible read. The
       existing assertion that a head finishes only with the request behind it
       located covers the case.
     - ``+test=collide`` sweeps C from 2 cycles before to 8 cycles after A's
       last cut, behind B and behind A (directed case added to the bench)
   * - L12
     - The cut stage always went first to a new request whose stream had nothing
       parked, and the load path to a new head from the port. Port traffic of
       seven streams kept a parked 1 KB read of the eighth waiting for about
       700 cycles, with no bound.
     - serious
     - A picked head that loses the stage keeps its pick and is cut in the next
       cycle, while the new request parks whole. The load path from the table
       that a new head from the port could hold was later removed (row L9). A
       ready head is cut within
       ``17 * (STREAMS - 1) + 2`` cycles, 121 at ``STREAMS`` = 8. The parked read
       now completes within 78 cycles in a trial run.
     - ``+test=limits`` starvation phase (directed case added to the bench), two
       assertions on the priority
   * - L13
     - A cut takes credits and slots in up to four slices, but a pick only left
       out heads whose next line is in the slice where the cut starts. Read as a
       grant, the pick could meet another cut on one free line.
     - minor
     - The pick is no grant. The cut checks every line's credit and slot again,
       as it always did, and the partial exclusion was removed, so a ready head
       can no longer be left out of every pick by the port's traffic.
     - ``+test=reserve``, ``+test=collide``, the slices' free list assertions
   * - L14
     - At ``STREAMS`` = 8 the sizes of sections 10 and 13 no longer add up. The
       top's own cells need about 8,250 um2, 86% of a 60 um west column, and the
       slice's measured cells give 76% in 81 x 170 um against 54%.
     - serious
     - The slice outline and the top's west column are derived from the measured
       cell areas (sections 10 and 13), and the die outline follows at RTL
       freeze. The cell counts stay over the plan and are listed, not hidden.
     - the floorplan check, the slice and top placement records
   * - L15
     - The second write port doubles the write bus in the slice's central
       channel to 512 wires at its south end, about 89% of an 11.5 um channel's
       vertical tracks.
     - serious
     - The channel was widened to 16.6 um with the slice outline. Global
       routing then overflowed 1,587 gcells where the write buses met the lower
       row's read wires (run R15), and 2,759 with the line output register
       moved to its bus rows (run R16). The lower macro row is now flipped, so
       that its read pins meet the upper row's above its write pins, and the
       channel is 19.95 um wide: no overflow on the placed slice, 5 gcells after
       the tree (run R17).
     - global route of the slice (runs R16, R17)
   * - L16
     - The fabric may return every half 0 of a burst first. The two waiting
       staging entries are then of one half, the queue drains no faster than it
       fills, and write pressure can stay up for a whole burst.
     - minor
     - Open. The fabric model now returns half 0 first on request. With grouped
       arrivals and half 0 first, the workload traffic reaches about 0.81 beats
       per cycle against 1.00 with random half order.
     - ``+test=pressure``, ``+test=workload`` (rates printed, not judged)
   * - L17
     - The core acknowledge is reset at the third ``clk`` edge after ``rst_n``
       falls, so ``csr_ack`` can stay high 23 cycles into a core reset, not 22.
     - minor
     - The bound is 23 cycles in the specification, the interface and the bench.
       The minimum reset length of 32 cycles keeps 9 cycles of margin.
     - ``+test=reset`` (longest measured 16.6 cycles)
   * - L18
     - The slice's ``port_enable`` input has no budget in section 13.4, and in
       ``shift`` mode the gate follows ``rst_n`` directly, which the timing
       exception from the synchronizer does not cover.
     - minor
     - Open for the budget table. In ``shift`` mode the ports carry no traffic
       and the gate is not timed as a functional path.
     - the slice's sign-off run
   * - L19
     - The protocol models predate rows L7 to L12. No model has the head
       registers, the links or the handover, the cycle model keeps one queue of
       eight lines and one write port, and neither has the stepped reservation
       change.
     - minor
     - Both models now follow the architecture of sections 4 and 5. The message
       model parks requests as the head, the next, the request behind the next
       or in the table, reads the links, and counts queue places per bus and run
       records apart. The cycle model has the parking registers with their
       table reads and link writes, both queues, the records, the two write
       ports, the credit returns with their delay and the stepped change.
       Neither finds an error, and a fault seeded into each check of the new
       architecture stops its model. What each model leaves out is listed in
       the protocol model section.
     - ``make model`` and ``make model-faults`` (run R49), the directed cases
       from the models' counterexamples in ``+test=model`` and
       ``+test=collide`` (run R51)
   * - L20
     - With the top at 32 streams the bench's model run leaves stream 1 with
       seven requests that never complete after the free-line scenario, which
       sizes its reservations for 8 streams.
     - minor
     - The scenario, not the design. Its count of stream 1's requests was set
       for 8 streams, and at 32 the other streams' reservations left 43 of
       them parked. With R[0] raised to 127 the reservations exceed a slice's
       128 lines, so these got only stream 1's reserved line, one request at a
       time, and outlasted the scenario's 2,000 cycles. At 8 streams the same
       count left 5 lines free and skipped the scenario's check. The free-line
       and zero-reservation scenarios now take their counts from ``STREAMS``.
     - ``+test=model`` at 8 streams and, in the slice's bench at 32 streams,
       ``+test=model +seed=17`` (runs R48, R50)
   * - L21
     - The line buses' select register drove all 1,028 crossing gates of the
       slice through a buffer tree of 131 loads a net, from a register that
       the tree clocked 90 ps after the mean: -85.8 ps at global route (run
       R14) and -56.6 ps after the tree (run R15).
     - serious
     - The select is held in 16 copies of its register, one for each 32 data
       bits along the channel, which synthesis keeps apart. Placed slack went
       from -33.3 to -4.75 ps (run R16).
     - the slice's placed and routed timing (runs R16, R17)
   * - L22
     - The global router counts M6 capacity by gcell, in which the supply
       straps leave some rows short, and took up to a third of the line bus
       port nets round over the macros on M5: ``line_even_out[481]`` had 120 um
       of wire for 35 um, and the crossing paths missed by up to 87 ps at global
       route (run R17).
     - serious
     - Each bit has a free M6 track from edge to edge, and after global
       routing its two port nets get a straight corridor on that track and a
       via stack at their buffer as guides (``flow/rsc_slice/line_guides.tcl``).
       The detailed route then closed with no violation.
     - the slice's routed timing and detailed route (run R17)
   * - L23
     - The sign-off's comparison of the final slice netlist with the RTL leaves
       44 outputs (``event_out``) and 2,960 registers unmatched, and 2,171 RTL
       registers without a partner (``u_fetch_port.next_line``), while
       equivalence with the synthesised netlist and gate-level simulation pass.
       The top's shows the same kind: 7,877 of 13,383 registers and 186 macro
       inputs, 753 RTL and 569 final registers without a partner (run R36).
     - serious
     - No difference from the RTL. Both layouts come from the current RTL.
       Yosys widens register arrays that the RTL writes one word per index
       (``next_line`` of 128 words of 7 bits becomes 2 of 448), so a
       flip-flop's indices no longer give the RTL's word and bit, and the
       comparison paired equal names of different bits. The widened arrays,
       9 in the slice and 13 at the top, are listed under ``[[retimed]]``, and
       the slices' ``scan_in`` pins, which only the final netlist drives from
       lockup latches and which act only in shift, are held as inserted scan.
       The comparison then proves every output and macro input at both
       levels, and every register of the top. The slice's 1,558 undecided
       points (response data and syndromes) show no difference in 64 random
       runs of 20,000 cycles.
     - sign-off ``rtl`` of the slice and the top, and ``equiv`` of the top, on
       the databases of runs R37 and R36 (run R53). The same settings fail the
       slice against a copy of its RTL with one bit of the next-line write
       inverted.
   * - L24
     - Synthesis merges the reset pipeline's last stage, one register for each
       slice and one for the top (``slice_stage`` and ``core_stage`` of
       ``reset_control``, section 9), into a single flip-flop, since all five
       take the same input. That flip-flop drives the reset of every slice and
       of the top's own registers, and the plan's one register placed near
       each partition is lost. No check fails on it (run R53).
     - minor
     - Fixed in the flow, RTL unchanged. The top's synthesis splits the five
       registers into single flip-flops and keeps them
       (``flow/rsc_top/synth_keep.tcl``, which fails unless it finds exactly
       five), so each drives only its own partition's reset net. They are
       placed with the rest of the reset control in the west column rather
       than beside each slice, since a free-running register at a slice's
       far end stretched the register tree over the die (run R33).
     - the top's synthesized netlist of run R55 holds ``slice_rst_n[0..3]``
       and ``core_rst_n`` as five flip-flops, and the synthesis step asserts
       the count; sign-off ``rtl`` and ``equiv`` on R55's final database are
       not yet run
   * - L25
     - The top misses setup at SS after every layout in the frozen outline:
       -53.9 ps from ``u_request_splitter/read_request`` through the table's
       read grant into ``u_request_table/read_link[0]`` (run R38's
       sign-off), -47.3 ps at ``u_request_splitter/g_head[0].next_line_q[50]``
       behind the credit grant (run R55's global routes), and
       ``u_order_scoreboard/chain_count`` through the round robin and the
       256-entry link read into ``read_link`` as the worst path of run R60's
       placement (927 ps of logic). Layout alone left 45 to 55 ps in three
       runs.
     - serious
     - RTL changed after the freeze, three changes. The splitter computes
       its cut, park and handover decisions for both owners of the cut stage
       and selects by ``port_stage`` last (no change of behaviour). The
       table selects the link address by the splitter's request register:
       the scoreboard's read now also waits while the splitter requests but
       is not granted. The scoreboard picks the stream of its next table
       read a cycle ahead (``fetch_pick_q``) and checks its need again in
       its own cycle; a chained request's first fetch can come a cycle
       later. Fetch latency (4 cycles) and head line to first beat (11)
       are unchanged.
     - the top's bench, 16 of 16 items, workload throughput 99.87%
       (99.37% before); coverage 99.78% of lines and 99.36% of branches,
       27 of 30 mutants and 20 of 20 control mutants killed;
       ``scripts/four_state.sh`` 13 of 13; the splitter's registers and
       outputs proved equal to the previous splitter's at 8 and 16 streams
       (Yosys ``equiv_induct``); new assertions on the table's grant and the
       scoreboard's granted read. Layout: run R61
   * - L26
     - The scan outlet registers' clock branch was balanced against the
       mean of the top's port registers, on placement and then global route
       estimates, and came out 110 ps before the mean arrival at SS once
       routed (run R61's sign-off: port skew 110.1 ps against 50, output
       hold -45.9 ps at FF on ``scan_out``). Sign-off's clocks check
       measures port registers against the mean of all of the clock's
       registers, and the estimates read the trunk's long wires 65 ps slow
       up to the outlet tap.
     - serious
     - ``outlet_clock.tcl`` balances against the mean of all of clk's
       registers (``::clock_arrival::measure``), and the closure ECO
       balances the branch again on the routed database's extracted
       parasitics before its other repairs (5 delay cells, 4.9 ps early at
       SS and 31.2 ps at FF against the mean)
     - run R62: port skew and output hold as in its record
   * - L27
     - The slice's fabric response inputs miss hold at FF by up to 9.4 ps
       (run R59c), and the threshold ECO's session read them with one
       reference register for all corners where sign-off takes the
       register nearest each corner's mean; per endpoint, the failing
       inputs have 57 to 78 ps of setup to spare at SS, so the window is
       wide and only the ECO's choice of cells (threshold swaps, with the
       delay cells already RVT) is short.
     - serious
     - The incremental ECO form counts each corner's port budgets from
       sign-off's register at that corner and adds 60 delay cells at the
       response registers (hold +1.9 ps at FF, setup +6.2 ps in its
       session); its changed nets are routed in windows of the slice. The
       second window kept 13 M1 and 31 M2 spacing violations through five
       passes, also with the neighbouring cells' nets routed again, and
       the form was stopped; the threshold form stays the flow's default
       and the slice's hold stays open.
     - runs R63 and R63b; open under ``rsc_slice:slack``
   * - L28
     - The slices' Liberty views give each output one clock-to-output arc,
       the latest of its internal paths, since ``write_timing_model``
       writes one arc for each pin pair. Hold through a slice is then read
       as if its fastest path were its slowest. At FF, slice 0's view of
       ``line_even_out[507]`` gives 375.1 ps from its clock pin, where the
       register's own path takes about 285 ps, so the top's sign-off read
       +57.0 ps of hold into the completion combiner where the levels read
       flat give -29.3 ps (run R62, ``make check-flat-timing``: 3,738
       endpoints below zero at FF in func, 643 in shift).
     - serious
     - The closure ECO reads the base's and the slice's final netlists and
       parasitics flat, one mode and corner a session
       (``eco_closure_flat.tcl``), and gives each top pin that a failing
       path passes (a register's data pin at the top, or the slice input
       pin where a path enters its endpoint's slice) the smallest delay
       cell that covers the miss and a 5 ps margin at FF and SS, where
       setup has room for it. Integration is told to time hold through the
       block flat (``doc/integration.rst``, section 1.2).
     - run R67 and ``make check-flat-timing`` on it
   * - L29
     - The slice's window route of run R63 kept 13 M1 and 31 M2 spacing
       violations through every pass. Each lay between a clock net and a
       supply rail, on clock nets that the crop keeps whole and does not
       route: the router held their wires to the clock rule's double
       spacing at the cell pins, which no pass could mend.
     - moderate
     - The crop takes the non-default rule off every net that it keeps and
       does not route (``eco/window_route.tcl``). The whole database is
       untouched, and the wires copied back are only those of the changed
       nets. The same window then routed clean in five passes.
     - run R66
   * - L30
     - One register of the top, ``slices_active``, fed by all four
       slices, was placed in the south channel under slice 1 (run R61),
       86.5 um from the repeater that alone clocked it, at the end of a
       145 um branch of the register tree: 61.07 ps of clock pin slew at TT
       against 60 (run R67's sign-off). Once a repeater was added halfway,
       its wires, which the closure's repair had timed without parasitics,
       clocked the register later and left its data pin 1.5 ps short of
       hold at FF after the route.
     - moderate
     - Placement keeps the register at the centre of its loads in the
       west column (``reset_place.tcl``, not yet laid out). The closure
       gives a register alone on a clock net more than 60 um from its
       repeater a repeater halfway (one on R61's base), and its threshold
       stage takes hold misses that the route leaves by one threshold
       slower on the path's cells (one cell in R69).
     - run R69: clock pin slew and hold as in its record
   * - L31
     - The fabric ECO's pin session used the resizer's repair_timing on the
       global routes. It crashed in its buffer removal (signal 11), and with
       that skipped it stopped on EST-0104 in four trial sessions (run R68,
       ``build/scratch/s14/eco_est_v1.tcl`` to ``v4.tcl``). The global
       routes' estimate also undercounts the moved pins' jogs: on R69 the
       session read +1.6 ps where the extracted session read -25.8 ps.
     - serious
     - The pin session steps the base's delay cells down and swaps
       thresholds on the fabric response paths, the same swap procedure as
       the extracted session (``fabric_faster``), to 30 ps of setup on the
       global routes, and legalises whenever a cell changed size. Both
       sessions keep a step or swap only where the cell's hold read flat
       across the slices (``eco/fabric_flat.tcl`` on the base) stays at 8
       ps after it; no run has used that bound yet, and ``make checks``
       reads the ECO revision flat.
     - run R71
   * - L32
     - At a release only the design's own bench counts for mutants, and
       with the top at its default of 8 streams it never sets the upper bits
       of the slice's 5-bit stream fields: 13 of 20 control mutants were
       caught, eight of the survivors in the logic of streams above 7 (run
       R66b's release run).
     - moderate
     - The slice's own bench builds the top at 32 streams; the reserve run,
       which at 32 streams waits for ever as the credit rule requires, and
       the pressure run at its sized 8 streams run in an extra bench.
       Control mutants 20 of 20, all 29 of 30 by the design's bench alone.
     - run R70
   * - L33
     - The slices' views give each output the latest of its internal paths,
       and read the line select paths from slice 3 through the line bus
       feedthroughs of all four slices into the order scoreboard's
       ``ready_hit`` registers about 14 ps better than flat timing: the
       closure's setup repair, which times the slices by their views, left
       them at -11.1 ps read flat at SS on 15 registers, whose top cells
       were already SLVT (run R69, ``make check-flat-timing``).
     - moderate
     - The closure's flat session at SS lists the top register pins below
       10 ps of flat setup; a register that the views read at least 3 ps
       better than flat timing, whose data pin keeps 30 ps of flat hold in
       both modes at SS and FF and that has no path from or to a die pin,
       takes a BUFx2 on its clock branch (``eco_closure.tcl``). The line
       bus itself is inside the frozen slices.
     - run R72
   * - L34
     - The closure's flat hold pre-pass reads the base before the closure
       routes every net again. A net whose other loads take delay cells is
       routed anew, and its remaining loads see other wires: 12 completion
       combiner registers fed straight from slice 0's line outputs had +5.1
       to +8.7 ps of flat hold at FF on the base and -2.1 to -0.1 ps after
       the closure (run R69; on ``data_q[320]`` of slot 3 the net fell from
       16.1 to 13.1 fF, 5.7 ps less wire delay and 2.0 ps more hold time at
       the sharper slew).
     - moderate
     - A pin below 10 ps of flat hold on a net where another load takes a
       delay cell takes one as well (764 pins beside 3,987 on R61's base).
     - run R72
   * - L35
     - The fabric ECO's 594 pin buffers were legalised on the three rows
       nearest the moved pins. The south channel's rows take their supply
       from M5 stubs of the grid, which leave a span of about 50 um free in
       the west half of slices 2 and 3 for the moved pins, so the buffers'
       current ran along the M1 and M2 rails of three rows across those
       spans: 11.7% of drop on VDD and 14.2% on VSS at the buffers (limit
       2.4%), in R71's first full sign-off, where every other check
       passed.
     - serious
     - Fixed. The pin session places each buffer above its pin on one of
       32 rows of the channel in turn: 2.57% on VSS on R72 (run R73). On 40
       rows the legaliser piled the buffers onto the highest rails, 3.63%
       (run R74). Trials that moved the buffers in a copy without routing
       them again read under 2% but cut the buffers' load and power, and
       do not stand for a layout. Once the pins have moved, the gaps
       between them are free on M5, and ``eco/channel_supply.tcl`` puts a
       supply stub in each, built as the base's channel stubs are, before
       the changed nets are routed: 14 stubs with 260 rail via stacks, and
       the ECO revision reads the base's 2.03% on VDD and 1.44% on VSS; its
       full sign-off passes (run R75).
     - runs R71, R73, R74, R75
   * - L36
     - The closure sized each delay cell for flat hold to leave 5 ps over
       the pre-pass miss, and its whole route then took up to 6.8 ps from
       such pins: 8 of 3,961 pins lost more than 5 ps, each an HB1 cell on
       a completion combiner register of bus 1, and ``data_q[308]`` of slot
       1 ended at -0.3 ps at FF (run R72; ``scripts/flat_hold_loss.py`` on a
       flat session of R72's final netlists, 99% of the pins lost 3.4 ps or
       less and most gained).
     - moderate
     - Open for R72, whose route is not redone. The closure now sizes the
       cell of a pin below the 5 ps flat margin for 8 ps
       (``TOP_CLOSURE_FLAT_SIZE_MARGIN``); which pins take a cell is
       unchanged. Its first run is the clean build's closure, where flat
       hold passes at +0.6 ps at FF in func mode (3,367 pins sized for 8
       ps); R72 stays at -0.3 ps.
     - runs R72 and R76
   * - L37
     - The closure's delay cells for flat hold are chosen by their late
       delay at 1.44 fF, whatever the pin drives. In the clean build, one
       fabric response input of slice 0 (``fab0_rsp_data[259]``) took an
       HB4xp67 at the slice's pin. The slice's view gives that pin 10.15
       fF, since its wire runs to the slice's own input delay cell. At
       that load the cell took 191.3 ps at a 190 ps slew, where the table
       gave 88.8 ps. The slice's HB3 then took 146.8 ps at that slew,
       which the view's single setup figure does not show (row L28). Flat
       setup ended at -3.5 ps at SS against the 212.6 ps of the pre-pass
       (run R76, ``make checks`` on the closure).
     - moderate
     - Open. A pin driven by a buffer of which it is the only load takes
       its delay cells ahead of that buffer, which still drives the pin's
       net (such as a fabric response input behind its port buffer). Each
       choice is costed at the load that its last cell drives, the target
       pin's Liberty capacitance and 0.5 fF, from the slower of rise and
       fall at SS (the table took the rise alone, 88.8 ps for HB4 against
       114.5 ps), and each slew beyond the one seen before costs 0.4 ps a
       ps, the steepest slope of the kit's buffer and delay cell tables.
       No run has shown the result yet.
     - run R76
   * - L38
     - Stream 0 holds 114 lines of each slice behind held responses, leaving
       the 14 free lines that back the unused reservations of streams 1 to
       7. STREAM_CFG 1 raises ``R[1]`` from 2 to 20, and each raise step
       added a line to the unused reservations whether or not a free line
       backed it. Stream 1 took the 14 free lines as reserved lines, and
       stream 3, below its share, got no line for as long as the responses
       were held.
     - serious
     - A raise step is taken only where a spare line backs it in every
       slice. The write is acknowledged when the steps stop, and the rest
       of the raise is owed and filled as returns free lines, with shared
       grants closed while a raise is owed (specification, section 4.3).
     - ``+test=reserve`` (the raise behind held responses, and a raise
       while another stream takes shared lines), ``+test=raise`` in the
       slice's bench at 32 streams (the same raises, with ``R[1]`` raised
       to 62, a sum of 124: before the fix stream 1 took 62 lines of each
       slice and stream 3 got none in 400 cycles), the spare and step
       assertions of the credit pool, the protocol models
   * - L39
     - A register port reset 8 to 108 cycles into a reservation write of
       127 lines dropped its request, but the core still acknowledged the
       write when the move ended. The next access, raised in the first
       ``reg_clk`` cycle after the reset, took that acknowledge and was not
       performed, and with no access waiting the acknowledge could show as
       a one-cycle ``csr_ack`` while ``csr_req`` was low.
     - serious
     - The core records that the write's request fell while the move was
       pending, and then completes the write without an acknowledge
       (interface, section 4.2).
     - ``+test=reset`` (12 resets through a write of 127 lines, each
       followed by a read of STREAMS or a write of CONTROL, and 5 with no
       access after them)
   * - L40
     - The half of each primary entry came from a registered comparison
       of the halves' free counts. With requests cut at once the halves
       drifted apart and the port stopped at 253 requests, and after a
       period of parking the low half filled while the high half kept
       over 100 free entries (148 to 224 requests taken). Placing each
       primary entry in the half holding fewer entries did not mend the
       cause: a request's two entries were written in one cycle into
       different halves, so admission needed a free entry in each half,
       and completions that free one stream's entries ahead of another's
       held ``rp_req_ready`` low with 121 entries free.
     - moderate
     - Admission counts the free entries of both halves together. Only a
       request that parks behind another of its stream takes an address
       entry, in the other half while that has a free entry. With one half
       full both entries go to the other half, written over two cycles, and
       ``rp_req_ready`` is low in the cycle in which such a request enters
       (specification, section 4.1).
     - ``+test=limits`` (four streams cut at once, and one stream parked
       and then cut, each to 255 requests), ``+test=admission`` (one half
       filled by a stalled stream's entries, at 8 and 32 streams), the
       table's assertions on its counts, candidates and writes
   * - L41
     - One-line reads spread over every stream left at 0.69 beats per
       cycle, because the scoreboard read each request's primary entry to
       load it, and the combiner read it again for the header, and the two
       macro halves served both only when the entries lay in different
       halves.
     - serious
     - Each link in the request table also holds the first slice and
       line count of the request that it points to (2,048 flops beside the
       links), and the scoreboard loads a waiting request by its link read
       alone. A refill
       stays on a stream only while its queue has room for another read
       (specification, section 5.5). 0.999 beats per cycle at 8 streams,
       1.000 at 32.
     - ``+test=workload`` (one-line reads over every stream at fabric
       latencies of 7 and 60, judged at 99%)
   * - L42
     - Lowering ``E[s]`` below a stream's entries, with a request of that
       stream taken in the cycle after the write, stopped simulation on an
       assertion that read the limit flag of the next cycle.
     - minor
     - The assertion checks the room under the limit of the request's own
       handshake cycle.
     - ``+test=limits`` (``E[0]`` lowered from 209 to 56 with 195 entries in
       use)
   * - L43
     - The project's own checks read only the base revision, and the
       fabric ECO stepped delay cells down and swapped thresholds on the
       fabric paths judged only through the slices' views (row L28). The
       ECO revision's sign-off included the top's limits, whose 450 ps
       fabric budget bound before its own 550 ps entry.
     - moderate
     - ``make checks`` reads both revisions, each with its own
       constraints. A flat session of the base lists the hold read flat
       through each fabric path cell, and the ECO keeps a step or a swap
       only where 8 ps of that hold remain. The ECO revision's sign-off
       reads its own locked limits. No run has shown the result yet.
     - ``make checks``, ``signoff/rsc_top_eco.toml``
   * - L44
     - The register ``slices_active`` went after global placement to the
       centre of its loads, held in the west column. Its one load was the
       inverter that synthesis put on its output, which the placer had left
       185 um east under slice 2, with three of its buffers on the way to
       the splitter's port gate: the path to ``rp_req_ready`` ran out and
       back and missed setup by 104.6 ps at placement (R77). Moved with
       those cells to the port gate, the register's input then missed by
       76.4 ps: it comes from the AND of the slices' ``fab_active``
       outputs, 741.6 ps into the cycle, 416 um away.
     - moderate
     - The register goes beside the gate that drives its input, held in
       the column (``flow/rsc_top/reset_place.tcl``), and the inverters and
       buffers from that gate to the register and from the register to its
       first logic gate move with it. Placed, the input meets by 13.5 ps
       and ``rp_req_ready`` by 40.1 ps; the global route's repair left the
       input at -23.5 ps, the design's worst on the global routes, for the
       closure.
     - R77's placement and global route (run record)
   * - L45
     - At 32 streams, 256-byte reads at a DW offset of 4 to 60 bytes, each
       on its own 4 KB page and in a random stream, offered in every cycle,
       reached as little as 0.98 beats per cycle over 8,000 cycles. Each such
       read forms a run of four lines and a one-line run in the slice of its
       first line. The round robin took one run of each stream in turn, so
       the one-line runs came together in bursts of one slice and one bus,
       that slice's write pressure paused the release, and the queues had
       no lines to cover the pause.
     - minor
     - The stream of the last decision stays first while its head request
       has lines left (specification, section 5.1). Before the change the
       workload run at 32 streams, seed 1, read 0.9875 and 0.9860 in its
       worst quarters at fabric latencies 10 and 16.
     - ``+test=workload`` at 8 and 32 streams, judged at 0.99 over each
       window and each quarter of it
