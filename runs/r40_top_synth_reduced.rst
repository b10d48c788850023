=========================================
R40 Top synthesis after the size fixes
=========================================

The top's own logic was 4.6 times the plan (runs R04 and R06, review row L4).
Three changes were made in the RTL, and the top was synthesised before and after
by ``make top-synth TOP_THREADS=2``, with the slice's early views written from its
floorplan by ``make top-slice-views``. The counts at 8 streams come from the same
flow with ``STREAMS`` set through ``VERILOG_TOP_PARAMS`` in a scratch copy of the
top's configuration under ``build/``. The committed value stays 16.

* The combiner has a queue of six lines for each line bus. A line lands in the
  queue of its own bus, so the 2:1 multiplexer on each of the 4,104 entry bits is
  gone. The scoreboard counts six credits per bus besides the total of eight.
* A reservation change moves the stream's headroom one line per cycle through
  the counters' own adder, in place of a parallel load of 64 counters from a
  snapshot. The headroom is 8 bits wide, and the entry limit is tested with one
  subtraction per stream.
* The scoreboard forms its ready flags from the old count and the run's take,
  without comparing the new 8-bit counts.

The same RTL gave the same counts with ``TOP_THREADS=1`` and ``TOP_THREADS=2``.

.. list-table:: Cells after synthesis (slices and table macros count as one cell each)
   :header-rows: 1

   * - unit
     - 16 streams, before
     - 16 streams, after
     - 8 streams, before
     - 8 streams, after
   * - ``completion_combiner``
     - 33,233
     - 19,638
     - 33,356
     - 20,951
   * - ``order_scoreboard``
     - 19,260
     - 18,911
     - 10,324
     - 9,914
   * - ``credit_pool``
     - 13,159
     - 8,970
     - 8,080
     - 5,122
   * - ``request_table`` (unchanged)
     - 9,225
     - 9,225
     - 9,277
     - 9,277
   * - ``request_splitter`` (unchanged)
     - 6,370
     - 6,612
     - 4,263
     - 4,288
   * - ``register_port`` (unchanged)
     - 2,154
     - 2,147
     - 1,498
     - 1,498
   * - reset control and top level
     - 188
     - 188
     - 188
     - 188
   * - ``rsc_top``, own
     - 83,589
     - 65,691
     - 66,986
     - 51,238

The mapping moves between runs even where the RTL does not change. The splitter
went from 6,370 to 6,612 cells, and an assertion added to the credit pool alone
moved the scoreboard at 8 streams from 10,120 to 9,914. Differences of a few
hundred cells in one unit are therefore not resolved. The combiner's
flip-flops rose from 5,548 to 7,583 with the four extra queue lines, and its
logic fell by about 15,600 cells. Both totals remain over the ceiling of 36,000.

The queue depth was checked in a scratch copy of the testbench with one added
case, run against the RTL before and after and against a variant with four
lines per bus. 180 reads of 64 bytes on a 128-byte stride, so every line is on
the even bus, wait with ``rp_cpl_ready`` low until all are ready, and the beats
of the next 150 cycles are counted.

.. code-block:: text

   before (8 shared lines)   FIGURE onebus_beats 150 in 150 cycles
   after (6 lines per bus)   FIGURE onebus_beats 150 in 150 cycles
   4 lines per bus           FIGURE onebus_beats 100 in 150 cycles

A second added case wrote reservations of 127 and 0 to streams 0 and 3 under
random traffic. Both writes passed with the RTL assertions on, and the register
access took 186 cycles against 61 before, within the testbench's acknowledge
time-out of 300 cycles. Neither case is in the committed testbench.

The new RTL assertions were seen to fail in the same scratch testbench on three
broken variants. The scoreboard's bound on the per-bus credits failed with seven
credits per bus, and the combiner's check that a line never lands in a full
queue failed with five lines per queue against six credits. With the sign of
the spare adjustment of a reservation step inverted, the reserve run and the
127-line case still passed, so an assertion that each slice's spare count equals
its free lines less the unused reservations was added, and it fails on that
variant in both runs.

``make bench-top`` (``signoff run --only lock,design,bench``) gave the same
result after each change:

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   OPEN  bench        14 of 16 items passed, 84 s
     fail run/test=workload,seed=1: ... 43 requests still wait at rp_req after 8000 cycles
     fail run/test=reset,seed=6: ... both resets: no request waiting when rp_req_ready rose
   figures: bench_fetch_latency_cycles=4 bench_head_to_beat_cycles=11

Timing was read from the synthesised netlists in OpenSTA at SS without wires and
before any repair. The worst path of both is the scoreboard's table fetch, at
-171.8 ps before and -157.0 ps after. The endpoints nearest the release decision
are listed below. The credit count is reached from ``rp_cpl_ready`` through the
per-bus returns.

.. list-table:: Worst slack before repair (ps)
   :header-rows: 1

   * - endpoints
     - before
     - after
   * - scoreboard ready counts
     - +120
     - +143
   * - scoreboard run register
     - +163
     - +176
   * - scoreboard credit count
     - +131
     - +107
   * - scoreboard lines left of each head
     - +80
     - +62
   * - combiner, worst
     - +328
     - +279

A synthesis of the same RTL less the spare assertion gave +66 ps on the ready
counts and +62 ps on the credit count, so these figures move by about 50 ps
between mappings. Placement was not run.
