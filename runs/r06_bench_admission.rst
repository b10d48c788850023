==========================================
R06 Bench after the admission fixes
==========================================

The request splitter was changed for the two faults of run R02, and the bench
was run again by ``make -k bench`` (``signoff run --only lock,design,bench`` at
both levels).

* ``rp_req_ready`` now depends only on table room and the offered request's
  stream limit, both from registers. A request of a stream that has a parked
  request or is being cut is admitted and parked instead of waiting on the port.
* The table-entry limit is checked at the handshake, with the entries of a
  request still in the port register counted.
* The RTL assertions of the top are enabled three cycles after the core reset
  synchronizer releases, so that they stay quiet from a random start state.

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   FAIL  bench        14 of 16 items passed, 36 s
     fail run/test=workload,seed=1: BENCH FAIL: 2 errors, after: BENCH ERROR
       cycle 8200: 43 requests still wait at rp_req after 8000 cycles
     fail run/test=reset,seed=6: BENCH FAIL: 1 errors, after: BENCH ERROR
       cycle 1825: both resets: no request waiting when rp_req_ready rose
   figures: bench_fetch_latency_cycles=4 bench_head_to_beat_cycles=11

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - R02
     - R06
   * - bench runs passing
     - 3 of 12
     - 10 of 12
   * - throughput, workload run
     - 86.8%
     - not printed (the run ends on its watchdog)
   * - fetch latency, worst
     - 4 cycles
     - 4 cycles
   * - head line to first beat, worst
     - 11 cycles
     - 11 cycles
   * - top cells after synthesis (``make top-synth``, slices and macros as 6 cells)
     - 84,244
     - 83,589

The workload is worse than before. Requests now park freely, and resuming a
parked request costs about 8 cycles for up to three table reads, so under
sustained load about ten requests a stream sit parked, the table fills and the
port stops. The fix is a faster resume: the line address and remaining count of
a stream's next parked request held in registers, or a pipelined table lookup.
The failure of the reset run, in the second round of both resets together, is
not confirmed. The likely cause is that the faster port had taken every request
that the bench queued before the reset, while the run assumes that one still
waits; the first round, with the same steps, passes. Both stay in the bench
as listed misses. Mutants and coverage were not run, because the bench does not
pass yet.
