=====================================
R70 Slice bench at 32 streams
=====================================

The slice's release run on R66b failed on mutants alone. At a release only
the design's own bench counts, and with the top at its default of 8 streams
that bench caught 13 of the 20 control mutants, one short of the bar:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1088 s
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

1. Cause
========

Eight of the nine survivors lie in the logic of streams above 7 in the line
tracker or the fetch port. The mutated netlist, which puts each mutant behind
a ``+signoff_mutant=N`` switch, gives their streams: 8, 17, 19, 20 to 23 (the
decode of ``stream[4:2] == 5``), 22 (two mutants), 23 and 30. At 8 streams
the top maps every request to streams 0 to 7 (specification, section 3.1),
so no input of that bench reaches them. The slice's extra bench at 32
streams caught all eight, but an extra bench does not count at a release.

The ninth, mutant 22 (``line_tracker.sv:332``, stream 1), clears the
stream's next-line flag after every advance of its walk. Run R51 traced it
as changing nothing that a legal input reaches, since the walk's check writes
the flag afresh in the next cycle, and it stays a survivor within the bar.

2. Change
=========

The design's bench now builds the top at 32 streams (``tb/bench_streams_32.sv``),
the largest size that the specification allows, so that the slice sees every
value of its 5-bit stream fields. It keeps the earlier runs and seeds except
the reserve run. That run reserves 8 lines for each stream, which at 32 streams
is more than a slice holds, and the streams set to 0 then wait for ever, as
section 4.3 requires. A new extra bench keeps the top at 8 streams for the
reserve run and for the pressure run, whose fill rounds and rate windows are
sized for that count. The pressure run stays in the design's bench as well.
At 32 streams its fill rounds took 125 and 127 of the 128 line indices of
slices 2 and 3 rather than all of them, but it still catches a fault in the
stream field of the staging queue (mutant 28). The earlier extra bench at 32
streams keeps its five seeds. No test was changed, no test was added, and the
RTL is unchanged.

3. Results
==========

The design's bench was run alone through a copy of the slice's configuration
without its extra benches, which is what a release counts, and then through the
configuration itself (``signoff run signoff/rsc_slice.toml --only
bench,coverage,mutants -j 2``). Both gave the same figures, and the second
states them for the design's bench alone:

.. code-block:: text

   PASS  bench        14 of 14 items passed, 529 s
   PASS  coverage     3 of 3 items passed, 598 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
   PASS  mutants      2 of 2 items passed, 745 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: survivor 22 (all): rtl/slice/line_tracker.sv:332: '!successor_valid' stuck at 1
           note: control: 100.0% by the design's own bench alone, which is what binds at a release

Every run of the three benches passed without a mutant. The design's bench
also passed on both of the slice's netlists (``--only gatesim``, 22 of 22
items), and its workload run at 32 streams gives the slice 58.523 mW
(``--only power``), against 58.467 mW recorded at 8 streams. The top's bench,
whose source file changed only in a comment, passed its 12 runs
(``signoff run signoff/rsc_top.toml --only bench``, 16 of 16 items).

The table compares the design's bench before and after the change.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - before (R66b release)
     - after
   * - runs
     - 12, top at 8 streams
     - 11, top at 32 streams
   * - control mutants
     - 13 of 20 (65%)
     - 20 of 20
   * - mutants over all modules
     - 28 of 30, survivors 13 and 22
     - 29 of 30, survivor 22
   * - lines and branches
     - 100% and 99.383%
     - 100% and 99.383%
   * - simulation time of all runs
     - 10.8 s
     - 18.7 s
   * - slice power on the workload run
     - 58.467 mW
     - 58.523 mW
   * - throughput, fetch and head-to-beat latency
     - 99.87%, 4 and 11 cycles
     - 100%, 4 and 11 cycles

4. Not run
==========

``signoff run --release`` refuses ``--only``, and the whole release run was
not repeated, so no release verdict stands on this change yet. The record
check was not run. The changed figures, 100% throughput and 58.523 mW, lie
within its 2% of the recorded ones.

5. Full and release runs
========================

Both were then run on R66b's layout with this change
(``build/logs/s14_release_slice.sh`` and its log, 6 jobs): the full run with
``--record``, which wrote the slice's figures to ``runs/signoff.csv``
(throughput 100%, 58.523 mW), and the release run with its own ``--out``
(``build/signoff-release/rsc_slice``), here called R70r:

.. code-block:: text

   SIGNOFF PASS rsc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS rsc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Section 4 above was written before these runs.
