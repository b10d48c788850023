===================================================
R46 Handover to the request behind a parked head
===================================================

A stream whose requests all park handed its head over through two table reads
after the head's last cut (design review row L9). The request behind was located
by a read of its primary entry and loaded by a read of its address entry, so the
new head's first cut came at least 8 cycles after the old head's last. One stream
alone could not keep the output busy, and the sustained workload reached 98.97% at
seed 1 against the goal of 99%.

The splitter now holds the request behind the head (the next request) in a second
set of registers per stream: line address, remaining line count, primary and
address entry indices. The primary entry index of the request behind the next one
is held as well. The next request is loaded from the port when it parks as the
second of its stream, and otherwise it is looked up in the table while the head is
cut. The primary entry read of the next request is requested in the cycle in which
it moves up, and the address entry index of a returning primary read goes to the
read port in the following cycle. A finished head hands over to a ready next in
the same cycle, and a stream with no head is picked on its next request's first
line. The load path that a new head from the port shared with a head from the
table is gone, and with it the repeated address read and its assertion. Six
assertions on the next request and its reads were added.

The bench was run by ``make bench SIGNOFF_CORES=2`` on each step. Every run passed
at both levels each time.

.. code-block:: text

   next registers     rsc_top PASS bench 16 of 16, rsc_slice PASS bench 15 of 15
                      figures: bench_throughput_pct=99.5 bench_fetch_latency_cycles=4 bench_head_to_beat_cycles=11
   early lookup       rsc_top PASS bench 16 of 16, rsc_slice PASS bench 15 of 15
                      figures: bench_throughput_pct=99.37 bench_fetch_latency_cycles=4 bench_head_to_beat_cycles=11

The second step shortens the lookup of the request behind a new head and lets a
stream be picked on its next request. It raised stream 0's 256-byte reads at offset
16 from 78% to 89% at MPS 256, while the workload figure moved from 99.50% to
99.37%. Over seeds 2 to 5 the workload gave 99.79%, 99.33%, 100% and 100% after the
first step and 100%, 99.36%, 100% and 100% after the second, so the difference at
seed 1 lies within the spread between seeds.

The single-stream rates come from the backpressure run of a testbench revision
that prints them, built against each version of the RTL, in beats per cycle over
a window in which requests still wait at the port. The other figures are the
workload run of the committed bench and the directed phases of the earlier
review fixes, run on a scratch copy of the bench.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - before
     - next registers
     - early lookup
   * - workload throughput, seed 1
     - 98.97%
     - 99.50%
     - 99.37%
   * - aligned 512-byte reads, stream 0, MPS 256
     - 0.839
     - 1.000
     - 1.000
   * - 256-byte reads at offset 16, stream 0, MPS 256
     - 0.527
     - 0.778
     - 0.888
   * - 64-byte reads at offset 16, stream 0, MPS 256
     - 0.594
     - 0.595
     - 0.587
   * - 128-byte reads at offset 16, stream 0, MPS 256
     - 0.965
     - 0.966
     - 0.959
   * - parked 1 KB read of stream 7, port saturated by streams 0 to 6
     - 78 cycles
     - 78 cycles
     - 78 cycles
   * - worst fetch latency, latency run
     - 4 cycles
     - 4 cycles
     - 4 cycles
   * - worst head line to first beat, latency run
     - 11 cycles
     - 11 cycles
     - 11 cycles
   * - top cells after synthesis
     - 53,355
     -
     - 55,914
   * - splitter cells
     - 6,171
     -
     - 9,633
   * - splitter cell area
     - 800 um2
     -
     - 1,220 um2

Cell counts are from ``make top-slice-views top-synth TOP_THREADS=2`` (its
``synth_stat.txt``), before from the same command on the previous commit of the
RTL, both on early slice views from the slice's floorplan. The splitter grew by
3,462 cells, mostly the 65 flip-flops of line and count for each stream's next
request and the multiplexers that load the head from the next request or the port.
The combiner and credit pool, whose RTL did not change, moved by 651 and 103 cells,
which shows the spread of the mapping.

The two new assertions that the request behind the head is known, and that the
request behind a located next is known, were each seen to fail in a copy of the
sources. Without the record of a new request parked as the third of its stream,
the workload, backpressure and collide runs fail the second. Without the load of
a new request parked as the second, the workload run fails the first and the
backpressure run fails the assertion that a head finishes only with the request
behind it known.

Stream 0's 256-byte reads at offset 16 still fall short of one beat per cycle.
Each next request that comes from the table is ready five cycles after it moves
up when both reads are granted at once, which equals the five beats of such a
read, and any read that loses the port to the combiner costs a cycle.

Back-to-back 64-byte reads were measured in a scratch run with the fabric at a
fixed latency of 8 cycles and 64 credits per slice. The earlier figure of about
40% came from reads placed at one page offset. Every line of such reads falls in
slice 0, or in slices 0 and 1 at offset 16, and a slice receives half a line per
cycle, so they cannot pass 50%. Spread over the slices, the limit is one of a
single stream and not of the output.

.. list-table:: 64-byte reads, fixed fabric latency
   :header-rows: 1

   * - addresses
     - streams
     - beats per cycle
   * - page offset 0
     - stream 0
     - 0.33
   * - random line in a page
     - stream 0
     - 0.57
   * - consecutive lines
     - stream 0
     - 0.58
   * - consecutive lines
     - all, in turn
     - 1.00

The single-stream limit lies in the scoreboard. It keeps three requests per
stream and reads each further one from the table, as the read port's last client,
after the combiner's completion reads and the splitter's lookups. A monitor in the
scratch run counted, for stream 0's 600 reads on consecutive lines, 1,017 refill
requests, of which 420 were refused the read port, and 420 cycles in which stream
0's queue was empty while its requests waited in the table. With all streams in
turn no stream queued more than three requests and no refill read was made. Once
one stream has more than three requests in flight, each refused refill costs a
release decision. A deeper queue or a refill that does not wait behind the
completion reads would remove the limit. Neither was tried here, because both
change the scoreboard and the table's read arbitration.

Not checked: timing of the changed paths beyond synthesis. The second step's
request of a primary read in the cycle of a head's last cut depends on the cut's
finish, and it has not been through placement. The four remaining new assertions
were not seen to fail, and the changes have not been reviewed by someone who had
no part in them.
