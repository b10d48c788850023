==========================================
R07 Bench after the parked-head registers
==========================================

Run R06 left the workload run on its watchdog. A trace of the request splitter
over that run showed the cause. The credit pool kept about 120 free lines in
every slice, so credit was never short, yet the resume engine spent about 9
cycles on each parked request (a table read to load it, and up to three more to
find the next one), while a request completed about every 5 cycles. About 124
requests stayed parked, and the completion output ran at about 60%.

The splitter now keeps each stream's oldest parked request (the head) in
registers, picks one head a cycle whose next line has a credit and a slot, and
cuts it in the next cycle. The request behind a finished head is located and
loaded by two table reads while other streams are cut (specification, section
4.2). The bench was run by ``make bench-top SIGNOFF_CORES=2``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   OPEN  bench        15 of 16 items passed, 44 s
     fail run/test=reset,seed=6: BENCH FAIL: 1 errors, after: BENCH ERROR
       cycle 1885: both resets: no request waiting when rp_req_ready rose
   figures: bench_throughput_pct=95.15 bench_fetch_latency_cycles=4 bench_head_to_beat_cycles=11

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - R06
     - R07
   * - bench runs passing
     - 10 of 12
     - 11 of 12
   * - throughput, workload run
     - not printed (the run ends on its watchdog)
     - 95.15%
   * - fetch latency, worst
     - 4 cycles
     - 4 cycles
   * - head line to first beat, worst
     - 11 cycles
     - 11 cycles
   * - request splitter cells after synthesis (``make top-synth TOP_THREADS=2``)
     - 6,368 (778 um2)
     - 10,890 (1,390 um2)
   * - request table cells after synthesis
     - 8,965 (1,330 um2)
     - 8,965 (1,330 um2), unchanged
   * - top cells after synthesis (slices and macros as 6 cells)
     - 83,589
     - 88,536

The splitter grows by the head registers of 16 streams (its flip-flops go from
898 to 1,995) and their multiplexers. A first version wrote each head from
three sources and came to 14,149 cells. Heads now load over one bus shared by
the port and the table, and the page bits of a head's line address have a clock
gate of their own, so only the low line bits and the count choose between the
bus and the cut.

Timing was checked on the synthesized netlist in OpenSTA with the SS libraries,
ideal clocks and no wires (``sta`` on ``1_2_yosys.v`` and ``1_synth.sdc``). The
worst path through the splitter starts in the credit pool, whose line grants
arrive at about 630 ps, and misses by 150 ps. Before the change the worst such
path missed by 156 ps (top: -150 ps against -172 ps, TNS -108 ns against
-113 ns). Two steps got there: a request is parked by the registered count, and
a cut's finish is settled from the slices its last lines need rather than from
its count (first versions missed by 263 and 284 ps).

With the splitter no longer the limit, the buffers fill and the credit pool
paces the cut. The output is now lost to write pressure in the slices (review
row L7). A slice's staging queue writes one half-line per cycle, which is the
fabric's full response rate. After read collisions leave two half-lines
waiting, the queue drains only in cycles without a response, and while pressure
is up the scoreboard releases no line of that slice. From start-up the splitter
cuts about 3 lines per cycle against the fabric's 2, the fabric then returns
half-lines back to back from about cycle 280 to 500, and no line is released in
that time. The window runs from cycle 426 to 5,420 and holds 4,752 beats. Later,
pressure pauses the output for 7 to 39 cycles in every 500. The figure moves
between 95.1% and 96.2% with any change of the splitter's timing, because the
pressure episodes follow the exact cycle of each response.

Trials on a scratch copy, not committed, measured the share of each cause. They
changed the slice's staging queue or added a fetch pace in the splitter.

.. list-table:: Trials of the workload run
   :header-rows: 1

   * - change
     - throughput
     - beats per cycle, cycles 2,000 to 5,500
   * - none (splitter of commit 18a0c96)
     - 95.34%
     - 96.9%
   * - pressure threshold 4 with 7 entries (depth not safe, cause only)
     - 98.35%
     - 99.9%
   * - pressure threshold 3 with 7 entries
     - 97.72%
     - 98.9%
   * - fetch pace of 3 lines in 8 cycles per slice
     - 95.14%
     - 97.1%
   * - threshold 3 with 7 entries and the fetch pace
     - 98.26%
     - 99.8%

No trial reached the goal of 99% over the window, so the slice is left as it
is and the miss is listed. The reset run fails as in R06 (cycle 1885, both
resets, no request waiting when ``rp_req_ready`` rose). Mutants and coverage
were not run.
