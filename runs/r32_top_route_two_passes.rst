=======================================================
R32 Top detailed route in two passes, RTL sign-off
=======================================================

The global route of run R31 was routed again with the router's iterations
capped (``DETAILED_ROUTE_END_ITERATION = 1``, no antenna repair after it,
``SKIP_REPORT_METRICS = 1``), followed by fill and the final stage, so as
to reach a GDS and a sign-off run of the layout. The cap turned out to
allow a second pass as well. The first pass gave the same 23,268
violations as in run R31, in 36 minutes, and the second pass was still
running when this record was written, so there is no routed database, GDS
or sign-off run of the layout yet.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 23268.
   [INFO DRT-0195] Start 1st optimization iteration.

The checks that need no layout were run on the current RTL and synthesis
with the same slice views: ``signoff run -j 4 signoff/rsc_top.toml -D
slice_views=build/rsc_top/slice_views --only
lock,design,bench,coverage,mutants,size``, 13 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   FAIL  size         2 of 3 items passed, 22 s
           fail pending/*: nothing fails under the pending row rsc_top:size: remove the row
   PASS  bench        16 of 16 items passed, 87 s
   PASS  coverage     3 of 3 items passed, 92 s
   PASS  mutants      2 of 2 items passed, 776 s
   figures: bench_throughput_pct=99.37 bench_fetch_latency_cycles=4 bench_head_to_beat_cycles=11 synth_cells=55908

The synthesised top passes the size check, so its pending row is removed.
Unchecked: every layout, timing and deck check of the top, and the
project's own checks, which need the final databases of both levels.
