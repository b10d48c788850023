==============================================
R57 Top routed from R55's global routes
==============================================

R57 took R55's global-routed database (``5_1_grt.odb``, commit 3ba36de's
flow) through the stock detailed route, fill and final stage on 12
threads, and then started the closure ECO on its final database. The
machine that held the build was shut down during the run, so its logs and
databases are lost; the figures below are those read off its logs while it
ran, and nothing else of the run can be read again.

.. code-block:: text

   detailed route: 0 violations, 1 h 14 min on 12 threads, peak 33.6 GB resident
   final stage (6_finish.rpt, SS, the flow's own parasitics): WNS -43.65 ps, TNS -19.3 ns
   slew over the limit at the completion combiner's output gates, up to about 0.353 ns

Setup came out 5 ps better than R55's -48.5 ps on the global routes, and
TNS 7 ns better than its -26.7 ns, but still far from met. The completion
combiner's output gates, which design repair on the global routes had left
under the limit with a tenth spare, came out over it once extracted. The
top flow's global route repair now keeps a quarter of the slew limit spare
(``TOP_GRT_SLEW_MARGIN``).

The closure ECO (``eco_closure.tcl``, whole-top route) was waiting for the
slice of run R58 when the machine stopped; it never ran on this database.
No sign-off of R57 ran.
