=====================================================
R43 Fixes for the second review of the architecture
=====================================================

A second review of the architecture reported five faults in the splitter, the
scoreboard and the combiner (design review rows L9 to L13). Each was first checked
against the RTL and, where a bench case could show it, in a trial run of the
testbench with added directed phases. Those phases were not committed. The bench
that holds the directed cases is written separately.

The request that joins its stream during a handover (row L11) is not lost. The
links are flip-flops written in the cycle after the request enters, and a request
that enters while one request of its stream is parked is recorded at its own
handshake. A trial sweep of the joining request over 14 offsets, behind heads of
three lengths, completed every request on the unchanged RTL, and so did the bench's
own sweep in the collide run on the changed RTL.

A parked head could wait without bound (row L12). The cut stage always went to a
new request, and the load path to a new head from the port. A picked head that
loses the stage now keeps its pick and is cut in the next cycle, and an address
entry read that has lost the load path has it when the read returns again. The
start-slice exclusion of the pick was dropped (row L13), because the cut checks
every line again and the exclusion could keep a head out of every pick. The
combiner's total of eight line credits (row L10) was replaced by the per-bus counts,
twelve lines in all, and a count of the eight run records. The slow handover (row
L9) is not fixed.

Both levels' benches were run by ``make bench SIGNOFF_CORES=2`` after each change.
Every run passed at both levels each time.

.. code-block:: text

   head priority      rsc_top PASS bench 16 of 16, rsc_slice PASS bench 15 of 15
                      figures: bench_throughput_pct=98.73 bench_fetch_latency_cycles=4 bench_head_to_beat_cycles=11
   run records        figures: bench_throughput_pct=98.91 bench_fetch_latency_cycles=4 bench_head_to_beat_cycles=11
   exclusion dropped  figures: bench_throughput_pct=98.97 bench_fetch_latency_cycles=4 bench_head_to_beat_cycles=11

The workload's throughput at seed 1 fell from 99.28% to 98.97%, below the goal of
99%. The figure moves by about half a point between seeds. Over seeds 1, 21 and 31
the unchanged RTL gave 99.28%, 99.00% and 98.91% (mean 99.06%) and the changed RTL
98.97%, 99.00% and 99.20% (mean 99.06%), so the drop at seed 1 is within that
spread. It is listed as a miss until the handover of row L9 is shortened.

The trial phases measured the figures below, in percent of cycles with a beat over
the phase, or in cycles. The fabric had its default latency of 8 to 40 cycles
unless fixed latency is stated.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - before
     - after
   * - aligned 512-byte reads, stream 0 only
     - 84.27%
     - 84.94%
   * - 256-byte reads at offset 16, stream 0 only
     - 53.66%
     - 53.66%
   * - 64-byte reads at offset 16, all streams
     - 35.55%
     - 35.83%
   * - 128-byte reads at offset 16, all streams
     - 63.65%
     - 64.78%
   * - 128-byte reads at offset 16, fixed latency 8, 64 fabric credits
     - 78.07%
     - 100.00%
   * - 64-byte reads at offset 16, fixed latency 8, 64 fabric credits
     - 42.97%
     - 40.61%
   * - 64-byte aligned reads, fixed latency 8, 64 fabric credits
     - 41.41%
     - 39.60%
   * - parked 1 KB read of stream 7, port saturated by streams 0 to 6
     - 779 cycles
     - 78 cycles
   * - worst fetch latency, latency run
     - 4 cycles
     - 4 cycles
   * - worst head line to first beat, latency run
     - 11 cycles
     - 11 cycles
   * - top cells after synthesis
     - 53,226
     - 53,355
   * - splitter cells
     - 6,275
     - 6,171
   * - scoreboard cells
     - 9,990
     - 10,118
   * - combiner cells
     - 20,835
     - 20,855

Cell counts are from ``make top-slice-views top-synth TOP_THREADS=2`` (its
``synth_stat.txt``), before on an export of commit 60bbb83, both on the same early
slice views. The credit pool, whose RTL did not change, moved from 5,112 to 5,197
cells, which shows the spread of the mapping.

With fixed latency the 128-byte reads at offset 16 went from 78.07% to 100%, which
is the limit of row L10. Reads of 64 bytes reach only about 40% whatever their
alignment, before and after, so a further limit lies elsewhere, which this run did
not find. The bench's directed cases, run from their own branch on the changed RTL,
passed: the handover sweep in the collide run, and the starvation phase of the
limits run, where the request behind the parked read completed 129 cycles after its
acceptance. Its backpressure run printed 0.839 beats per cycle for stream 0's
aligned 512-byte reads and 0.527 for its 256-byte reads at offset 16. The new assertions
were each seen to fail in a copy of the sources. Without the head's priority in the
cut stage, the trial starvation phase fails the assertion that a head which lost
the stage is cut next. Without the load path's priority, the workload and limits
runs fail the assertion that a repeated address load is taken. Without the run
record check in the decision, the backpressure and workload runs fail the
assertion that no run is decided without a free record.

Not checked: timing of the changed paths beyond synthesis, and a review of the
changes by someone who had no part in them.
