==========================================
R10 Two write ports for the staging queue
==========================================

After run R09 the workload run passed at 95.84% against the goal of 99% (review
row L8). Each slice's staging queue wrote one half-line per cycle, which equals
the fabric's full response rate. Once read collisions had left two half-lines
waiting, the queue could not drain while the fabric returned half-lines back to
back, write pressure stayed up, and the scoreboard released no line of that
slice. A trial with a threshold of 3 and 7 entries reached only 97.7%.

The line buffer now has one write port for each half of a line, into that half's
macro of either bank. In each cycle the staging queue offers its oldest half-0
entry to one port and its oldest half-1 entry to the other, so it drains up to two
half-lines per cycle while the fabric delivers one. A read still takes both macros
of its bank, and a port whose oldest entry lies in that bank waits. The entries are
kept in arrival order by an age matrix, an arrival takes the lowest free entry,
and in a full queue it takes an entry written in the same cycle. The tracker
records each half through its own port and completes a line whose halves are
written together in that cycle (specification, section 7.2). The depth of 6 and
the threshold of 2 are unchanged, because the bound rests only on cycles with a
read.

Both levels' benches were run by ``make bench SIGNOFF_CORES=2``. The figure
before the change comes from the same command on an export of commit 0c0aca9.

.. code-block:: text

   rsc_top    PASS  bench  16 of 16 items passed, 56 s
   rsc_slice  PASS  bench  15 of 15 items passed, 53 s
   figures: bench_throughput_pct=99.74 bench_fetch_latency_cycles=4 bench_head_to_beat_cycles=11

   before: INFO workload window cycles 430 to 5408, 4771 beats
   after:  INFO workload window cycles 430 to 5073, 4631 beats

Cell counts are those of ``make slice-synth SLICE_THREADS=2`` (its
``synth_stat.txt``). Slack was taken in OpenSTA on the synthesized netlist with the
SS libraries, ideal clocks and no wires. The table below compares the two.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - before
     - after
   * - throughput, workload run
     - 95.84%
     - 99.74%
   * - bench runs passing, each level
     - 12 of 12
     - 12 of 12
   * - pressure run length
     - 2,397 cycles
     - 1,677 cycles
   * - fetch latency, worst
     - 4 cycles
     - 4 cycles
   * - head line to first beat, worst
     - 11 cycles
     - 11 cycles
   * - slice cells after synthesis, macros included
     - 30,638
     - 32,216 (+5.2%)
   * - slice standard cell area after synthesis
     - 4,276 um2
     - 4,529 um2 (+253 um2)
   * - slice flip-flops
     - 6,098
     - 6,161
   * - slack at synthesis, buffer macro inputs
     - +257 ps
     - +260 ps
   * - slack at synthesis, worst tracker register
     - +306 ps
     - +231 ps
   * - slack at synthesis, staging entry clock gates
     - 
     - +267 ps

Most of the added cells are the second 256-bit read multiplexer of the queue
and the tracker's second completion check against 32 walk pointers. The entry
clock gates now see the bank read in a full queue, which gives them the path of
267 ps slack above. The slice already stood at 70.8% utilisation in run R05,
and the added area raises it by about 3.5 points until the outline is set.

Each new or changed assertion was seen to fail in a copy of the sources. A queue
of 5 entries fails the overflow assertion in the pressure run. Dropping the
half-1 write from the waiting count fails the count assertion in every run.
Without the completion of a line whose halves are written together, 11 of the
12 runs end with requests left in flight, so the bench writes such pairs in
nearly every run.

Not checked: placement and timing with wires, the cycle model of the release
pipeline (not run again, and it keeps a single write), and a review of the
change by someone who had no part in it.
