===============================================
R50 Model run at 32 streams
===============================================

With the top at 32 streams, the model run of the slice's second bench left
stream 1 with requests in flight when its free-line scenario timed out (design
review row L20), so R47 left the run out of that bench. The cause is the
scenario's sizing, not the design.

Cause
=====

The free-line scenario fills slices 0 and 1 so that a reserved grant must wait
for a free line. Stream 0 takes one line of each, streams 2 and up two each
(their reservations), and stream 1 gets 110 requests of one line in each slice.
That count was set for 8 streams. At 32 streams the other streams leave stream 1
67 lines of each slice, so 43 of its requests stay parked. The scenario then
raises R[0] to 127, and the reservations add up to 188, more than a slice holds.
Stream 1 (R[1] = 1) then finds no shared line, as section 4.3 of the
specification requires, and its parked requests get only its one reserved line
in each slice, one request at a time. They need more than the 2,000 cycles that
the scenario allows. A scratch copy of the bench that prints the credit pool's
counts and the fabric model's lines at the time-out showed consistent counts and
the next two lines in flight, due a few cycles later:

.. code-block:: text

   BENCH ERROR cycle 2964: model free line: 8 requests in flight and 0 waiting after 2000 cycles
   fab0 tag 3 line 0x2fbbc000000819c due 2976 2996, fab1 tag 0 line 0x2fbbc0000008199 due 2975 2989
   slice 0: free 127, spare -60, headroom of stream 0 127, of stream 1 0
   slice 1: free 127, spare -60, headroom of stream 0 127, of stream 1 0

At 8 streams the same count fell short the other way. Stream 1 held 110 lines
and the slices kept 5 free (``lines held in slices 0 to 3: 123 123 0 0``), so
the check that no line of slice 1 is fetched while all of its lines are held
never ran.

The zero-reservation scenario that follows had the same sizing. It lowers R[1]
from 127 to 99 so that the unused reservations fall below the free lines. At 32
streams they stay at 99 + 60 = 159, and stream 0 (R[0] = 0) correctly waits for
ever.

Fix
===

Both scenarios now take their counts from ``STREAMS``. Stream 1 gets
128 - 1 - 2 (STREAMS - 2) + 2 requests, which take every line of slices 0 and
1 and leave two parked, and the scenario fails if fewer than all 128 lines of
each slice are held. The zero-reservation scenario lowers R[1] to
111 - 2 (STREAMS - 2), which leaves 111 unused reserved lines at any
``STREAMS``. The slice's 32-stream bench now runs ``+test=model +seed=17``.

Results
=======

The runs below are the testbench built by Verilator with the same options as
the sign-off command (``verilator --timing --x-initial unique ... --top-module
rsc_tb``, the top at 32 streams through ``tb/bench_streams_32.sv``). The
32-stream bench of the slice, now with the model run, then passed all five runs
in ``make mutants-slice MUTANT_CORES=2`` (run R48), which runs every bench once
without a mutant. Its model run took 0.86 s there and the five runs 5.5 s.

.. list-table:: Before and after
   :header-rows: 1

   * - run
     - before
     - after
   * - ``+test=model +seed=11``, 8 streams
     - pass, free-line check skipped (123 lines held)
     - pass, 128 lines held in slices 0 and 1
   * - ``+test=model +seed=11``, 32 streams
     - fail at cycle 2964, stream 1 drains one request at a time
     - pass, 5,335 cycles
   * - ``+test=model +seed=17``, 32 streams
     - not run
     - pass, 5,360 cycles

With only the free-line count changed, the 32-stream run failed next in the
zero-reservation scenario (``1 requests in flight and 0 waiting after 400
cycles`` at cycle 2460), which the second change fixed. The reserve and
pressure runs stay out of the 32-stream bench for the reasons given in the
slice's sign-off configuration.
