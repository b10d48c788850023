=============================================
R15 Slice on the current RTL, to global route
=============================================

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

Not run: detailed routing, extraction, the views and the sign-off of the
layout. The fix that run R14 names, copies of the select register along the
central channel, is an RTL change and was not made.
