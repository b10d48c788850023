=========================================
R48 Better tests for the R47 survivors
=========================================

Run R47 left seven mutants alive within the bars, five drawn at the top and two
in the slice. Each was traced to the behaviour that the specification gives and
that the mutation breaks, and the bench was extended where a legal input can
show it. Five are now caught. Two change nothing that a legal input can reach,
and the reasons are written out below. No RTL was changed.

Method
======

Each survivor was rerun from the mutated netlists of R47's draw, which the
sign-off command writes with every mutant behind a ``+signoff_mutant=N`` switch.
The netlists were built with the bench by Verilator with the sign-off
command's own options (``verilator --timing --x-initial unique --x-assign
unique ... --top-module rsc_tb``, the netlist in place of ``rsc_top`` or
``rsc_slice``), and each run was started as the command starts it:

.. code-block:: text

   bench +verilator+seed+1 +verilator+rand+reset+1 +test=NAME +seed=S +period_ns=1 +signoff_mutant=N

The numbers below are those of R47's draw (top run and slice run on the current
RTL).

Survivors and their checks
==========================

The table gives each survivor, what it breaks at the ports, and the run that now
fails on it.

.. list-table:: Survivors of R47
   :header-rows: 1
   :widths: 22 34 26 18

   * - mutant
     - effect at the ports
     - check added
     - run on the mutant
   * - top 31, ``response_port.sv:250``, bit 5 of ``selected[0]`` lost from
       the poisoned flag in slice 2
     - A poisoned half 0 that waits in staging entry 5, the last of six, loses
       its flag. Its completion leaves with EP clear and UNCORRECTED misses it
       (specification, section 5.4).
     - The pressure run poisons a quarter of its lines, and its half 0 bursts
       run in every slice with every line poisoned.
     - ``pressure``: 8 errors, ``EP 0, expected 1``
   * - top 101, ``response_port.sv:259``, reset of ``selected`` lost in slice 2
     - A half 0 still waiting when the slice's reset arrives stays selected.
       After the reset the queue count wraps, write pressure stays up and slice
       2 releases no line (section 9.1, a core reset starts every count
       afresh).
     - The reset run asserts a core reset in eight cycles of a release burst
       in each slice, with responses still arriving, and then sends traffic.
     - ``reset``: ``traffic after reset: 6 requests in flight ... after 800
       cycles``
   * - top 106, ``credit_pool.sv:153``, stream 4's return in slice 3 inverted
     - Stream 4's lines in slice 3 are counted back to it when other streams'
       lines return, and not when its own do, so it takes more or fewer lines
       than the credit rule allows (section 4.3).
     - The reserve run sends each stream alone into each slice, four streams
       at a time, and requires its fetches to stop at exactly 128 lines less
       the others' reservations.
     - ``reserve``: ``stream 4 took 32 lines of slice 3, expected exactly 30``
   * - top 112, ``request_splitter.sv:356``, ``resume_count == 4`` stuck at 1
     - A picked head that cuts fewer than four lines keeps the cut stage. A
       head stopped by its credit then holds it for ever, new requests of
       other streams park behind it and never get a pick (section 4.2, a
       ready head is cut within ``17 * (STREAMS - 1) + 2`` cycles).
     - The reserve run's stalled stream now asks for more lines than its share,
       so its head waits for a credit while the others must progress.
     - ``reserve``: ``other streams keep 34 requests in flight after 1000
       cycles``
   * - slice 92, ``fetch_port.sv:383``, request queue entry 2 loaded whenever
       the write position is 2
     - In a full request queue whose write position is 2, entry 2 is the
       oldest request, and it is overwritten. Its line is never fetched and
       another line is fetched twice (interface, section 1.4).
     - The limits run returns slice 2's fabric credits up to 255 cycles late
       while its lines keep coming, so the queue stays full as its write
       position goes round.
     - ``limits``: ``fab2 tag 9 reused before both halves returned``, then
       data errors
   * - top 25, ``response_port.sv:251``, bit 3 of the half 0 stream cleared in
       slice 0
     - None at ``STREAMS`` = 8 (see below). At 32 streams a waiting half 0 of
       streams 8 to 15 and 24 to 31 completes on the wrong stream's walk.
     - none needed at the top. The same change made by hand in all four slices
       fails every run of the slice's 32-stream bench.
     - ``collide +seed=13`` at 32 streams: ``2 requests in flight ... after 800
       cycles``
   * - slice 22, ``line_tracker.sv:332``, ``!successor_valid`` stuck at 1 in
       ``walk_next_valid``
     - None for any legal input (see below).
     - none
     - passes every run

Mutant 31 shows only with a poisoned half 0 in the sixth staging entry. A scratch copy of the bench that
counts such writes found 8, 0, 7 and 0 of them in slices 0 to 3 in the pressure
run, so the run catches this mutant in slices 0 and 2 but would miss the same
change in slices 1 and 3. The reset case depends on timing in the same way: of
its eight resets in each slice, 2, 2, 3 and 1 fell with a half 0 still selected
in the staging queue of the slice under pressure.

Mutants that change nothing
===========================

Top mutant 25 clears bit 3 of the stream that slice 0 gives the tracker with a
half 0 that has waited in the staging queue. That stream comes from the tracker
macro, which holds the stream of each allocated line as the command bus gave it.
At ``STREAMS`` = 8 the top numbers its streams 0 to 7 (specification, section
3.1) and sends them in the 5-bit ``fetch_stream`` field, so bits 3 and 4 are 0
for every allocated line. A response is looked up only for a tag that the slice
sent and therefore allocated (interface, section 1.4: each request gets exactly
two response beats), and responses outside ``fabK_active`` are ignored. Bit 3
is therefore 0 in every lookup and clearing it changes nothing. The slice's
32-stream bench reaches the bit, and the hand-made copy of the mutation
(``write_stream[0]`` masked with ``5'b10111`` for a waiting half 0) fails its
collide, limits, errors and random runs.

Slice mutant 22 makes ``walk_next_valid[s]`` fall to 0 in every cycle in which
the tracker advances stream ``s``'s walk, also when the walk has a successor.
In that case ``check_select[s]`` is set in the next cycle, because it is
registered from ``advance_select & successor_valid``. In that next cycle the
check branch comes first in both always blocks and writes ``walk_next_valid[s]``
and ``walk_next[s]`` afresh. The only other reader of ``walk_next_valid[s]`` is
``successor_valid``, which selects it with ``advance_select[s]``, and a stream is
never advanced in the cycle of its own check. An advance in cycle c needs a
ready event of the stream in cycle c - 1, while a check in cycle c follows an
advance in c - 1 and so a ready event in c - 2. That event clears the walk
line's arrival flag, and only a second completion of the same line could set
it again for an event in c - 1, which cannot happen because each half of a line
is written once. So the mutated value is overwritten before anything reads it. Duplicate response beats would break this, and the
interface forbids them. The sign-off command's own proof (``pdr`` on the slice)
had not finished when it stopped after 24 seconds, which is why the mutant was
listed as a survivor.

Results
=======

``make bench SIGNOFF_CORES=2`` passed at both levels (log
``build/logs/bench.log``, 2 min 0 s):

.. code-block:: text

   rsc_top    PASS  bench  16 of 16 items passed, 55 s
              figures: bench_throughput_pct=99.37 bench_fetch_latency_cycles=4 bench_head_to_beat_cycles=11
   rsc_slice  PASS  bench  15 of 15 items passed, 64 s

The table gives the runs that changed, from the top's bench logs under
``build/signoff-bench/rsc_top/bench``.

.. list-table:: Run lengths
   :header-rows: 1

   * - run
     - cycles before
     - cycles after
     - wall time after (s)
   * - ``reserve +seed=5``
     - 2,606
     - 7,717
     - 0.96
   * - ``reset +seed=6``
     - 20,826
     - 28,383
     - 3.15
   * - ``pressure +seed=8``
     - 6,131
     - 8,795
     - 1.21
   * - ``limits +seed=10``
     - 4,430
     - 5,022
     - 0.68
   * - ``model +seed=11``
     - 5,423
     - 5,502
     - 0.63
   * - all twelve runs
     - 
     - 
     - 11.3

Coverage and mutants were then rerun at both levels with two jobs, ``make
mutants-top MUTANT_CORES=2`` (19 min 21 s, log ``build/logs/mutants-top.log``)
and ``make mutants-slice MUTANT_CORES=2`` (6 min 50 s, log
``build/logs/mutants-slice.log``). The draw is R47's, since neither the RTL nor
the seed changed. Both passed:

.. code-block:: text

   rsc_top    PASS  coverage  lines 99.763 % (1683 of 1687), branches 99.316 % (581 of 585)
              PASS  mutants   all 29 of 30 caught (3 proved equivalent, 1 set aside), control 20 of 20 caught
                    survivor 25 (all): rtl/slice/response_port.sv:251: u_slice0.u_response_port.g_half[0].stream[3] stuck at 0
   rsc_slice  PASS  coverage  lines 100 % (460 of 460), branches 99.383 % (161 of 162)
              PASS  mutants   all 29 of 30 caught, control 20 of 20 caught
                    survivor 22 (all): rtl/slice/line_tracker.sv:332: '!successor_valid' stuck at 1

.. list-table:: Mutants caught
   :header-rows: 1

   * - level and draw
     - R47
     - R48
   * - ``rsc_top``, all modules
     - 28 of 30
     - 29 of 30
   * - ``rsc_top``, control
     - 17 of 20
     - 20 of 20
   * - ``rsc_slice``, all modules
     - 28 of 30
     - 29 of 30
   * - ``rsc_slice``, control
     - 19 of 20
     - 20 of 20

The two survivors left are the two mutants of the section above, which no legal
input can show. At the slice the sign-off command reports 65% of the control
mutants caught by the design's own bench alone, which binds at a release; the
other caught ones need the 32-stream bench.

Not done
========

The checks for mutants 31 and 101 rest on where a seeded run happens to put a
poisoned half 0 or a reset, as counted above, and the same change in another
slice is caught less surely. The equivalence of mutants 22 and 25 rests on the
reasoning above, not on a proof. Gate-level simulation was not run.
