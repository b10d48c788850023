====================================================
R31 Top global and detailed route, stopped
====================================================

The tree database of run R30 was routed with signals on M2 to M7 and no
timing repair after global routing (``SKIP_INCREMENTAL_REPAIR = 1``, since
repair took 12 s an iteration in run R28). ``orfs do-route``, 4 threads.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1030231        209227           20.31%             0 /  0 /  0
   M3             1358600        348658           25.66%             0 /  0 /  0
   M4             1044223        144273           13.82%             0 /  0 /  0
   M5              999430        130628           13.07%             0 /  0 /  0
   M6              652427         59762            9.16%             0 /  0 /  0
   M7              643484          3095            0.48%             0 /  0 /  0
   Total          5728395        895643           15.64%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 642057 um
   [INFO GRT-0303] Global routing runtime = 00:01:21
   [INFO ANT-0002] Found 0 net violations.
   [INFO DRT-0199]   Number of violations = 23268.
   [INFO DRT-0267] cpu time = 02:20:55, elapsed time = 00:35:47, memory = 24445.02 (MB)

Global routing left no overflow, and the antenna check after it found
nothing. With global route parasitics the flow's report gave setup WNS
-266.5 ps and TNS -243.2 ns at SS over 3,706 endpoints, and 4,237 hold
violations, against -251.0 ps and -126.7 ns with placement parasitics
(run R30). The first pass of detailed routing took 36 minutes and left
23,268 violations, most of them on M2 (6,858 end-of-line keep-outs, 4,029
rechecks, 2,064 shorts, 1,151 end-of-line). The second pass had reached
half the die after 24 minutes with 12,775 left.

At that rate the router needed well over another hour, and it keeps no
database until it ends, so the run was stopped in its second pass. Run R32 routes the same database with one pass only,
to reach a GDS and a sign-off run of the layout.
