===============================================
R15 Slice on the current RTL, to detailed route
===============================================

The slice was run again from synthesis on the RTL with the port gate and the
staging queue's second write port, with the floorplan and routing settings of
runs R12 and R13 (``make slice-final SLICE_THREADS=8`` from a merge of those
settings onto the current RTL). The run was stopped in global routing after
28 minutes of congestion iterations, so it has no detailed route.

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - R13 (earlier RTL)
     - R15 (current RTL)
   * - cells after synthesis
     - 30,638
     - 32,216
   * - cells placed
     - 33,810
     - 36,137
   * - SLVT share
     - 9.5%
     - 8.9% (3,225 cells)
   * - utilisation, placed (cells over core less macros)
     - 50.2%
     - 53.7% (5,510 um2 in 10,257 um2)
   * - setup WNS / TNS at SS, placed
     - +0.12 ps / 0
     - -33.3 ps / -12.4 ns, 709 endpoints
   * - setup WNS / TNS at SS, after the tree and its repair
     - -26.1 ps / -0.48 ns
     - -56.6 ps / -0.92 ns, 1,366 endpoints
   * - hold buffers after the tree
     - 4,453
     - 4,114
   * - utilisation after the tree
     - 55.8%
     - 56.3% (5,770 um2)

The repair after the tree ran for 43 minutes and ended where it stood after
its first passes, at -56.6 ps on ``line_odd_out[501]``, the line bus path from
the select register that run R14 found at global route. The placed slice meets
the trial goal of -50 ps, and the slice after its tree does not.

.. code-block:: text

       1400+ | ... |  -56.619 |     -915.5 |   -39782.0 |   1366 | line_odd_out[501]
       final | ... |  -56.619 |     -915.5 |   -39782.0 |   1366 | line_odd_out[501]
   [INFO RSZ-0032] Inserted 4114 hold buffers.

Routing was then run from the tree database with the route settings of run
R14 (the flow's ``do-route`` on 8 threads). Global routing took 13 minutes and
left 1,587 overflowed gcells, against 82 on the earlier RTL, most of them on
the vertical layers M3 and M5. This is the central channel's write wiring,
which the second write port doubled (review row L15). The detailed router's
first pass left 36,272 violations, and the run was still in its first
optimization iteration when this record was written, so it gives no DRC count.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3              417847        260899           62.44%             0 /  4 / 691
   M5              371977        115865           31.15%             0 /  4 / 658
   Total          1704866        779389           45.72%             7 /  9 / 1587
   [INFO DRT-0199]   Number of violations = 36272.

Not run: extraction, the views and the sign-off of the layout. The fix that
run R14 names for the select path, copies of the select register along the
central channel, is an RTL change and was not made. The channel's vertical
capacity needs the write buses spread over the macro columns or the channel
widened again.
