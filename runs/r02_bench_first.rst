=====================================
R02 First bench run on the full RTL
=====================================

``signoff run signoff/rsc_top.toml --only lock,design,bench`` on commit 5af3229.
The bench was written from the specification and first met the RTL here.

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   FAIL  bench        7 of 16 items passed, 40 s
     fail run/test=workload,seed=1: BENCH FAIL: 64 errors, after: BENCH ERROR
       cycle 284: rp_req_ready low for 12 cycles with 39 requests in flight,
       stream 12 at 1 of limit 64
     fail run/test=limits,seed=10: ... stream 9 accepted a request with 1
       requests in flight, limit 1
   figures: bench_fetch_latency_cycles=4 bench_head_to_beat_cycles=11

Latency, collide and stall passed. Data, headers, order and the error counters
were right in every run. Nine runs failed on two faults of the request splitter.

* The port held ``rp_req_ready`` low while the table had room and the stream
  was below its limit, because a request waited until its stream's earlier
  requests had been cut and the single cut context was free. In the workload a
  request waited at the port in 4,890 of 5,879 measured cycles, which held
  throughput to 86.8% against the goal of 99%.
* The table-entry limit let a stream with a limit of 1 take a second request.

Both latency figures meet their bounds (7 and 12) with margin. The fixes are in
run R06.
