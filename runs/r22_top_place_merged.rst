=========================================
R22 Top placement on the merged RTL
=========================================

The RTL with the combiner's per-bus queues, the stepped reservation change,
the port gate and ``STREAMS`` = 8 was merged in, and the slice's early views
were written again from a slice of the new RTL, placed at the resized slice
outline of 83.106 by 202.23 um and given a clock tree (repair left out),
``make top-slice-views SLICE_SOURCE=4_cts``. Then
``make top-synth top-floorplan top-place TOP_THREADS=8``.

.. code-block:: text

   [INFO FLW-0950] top cells 8905 um2 as scan flops, 20358 um2 needed with tables, column 90.3 um
   [INFO FLW-0952] die 485.298 x 220.590 um (2.200:1), slice 83.106 x 202.230 um
   [INFO FLW-0953] west column 112.482 um, channels 8.094 between slices, 8.016 east, 12.096 south, 6.264 north
   [INFO FLW-0938] stitched 13098 core and 74 register port flops into 16 chains through the slices
   [INFO FLW-0941] cells 57032: RVT 37183, LVT 8672, SLVT 11177 (19.6%)

The taller slice now sets the die height, 220.59 um, and the 2.2:1 outline
then gives the column 112.5 um, more than the 90.3 um that the cell area needs.
There is no band north of the slices, only the 6.26 um north channel. The
column's cells fill 35.7% of it (8,845 um2 in 24,800 um2 with the tables).

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - R20, first RTL
     - R22, merged RTL
   * - cells after synthesis, top's own
     - 84,244
     - 51,238 (run R40's count at 8 streams)
   * - standard cells placed, with taps and port buffers
     - 94,728
     - 62,239
   * - die (um)
     - 471.0 x 214.1
     - 485.3 x 220.6
   * - setup WNS / TNS at SS, placed
     - -131.5 ps / -84.7 ns
     - -147.6 ps / -1.53 ns
   * - failing endpoints
     - 1,329
     - 16
   * - hold WNS (ideal clocks, no repair)
     - not recorded
     - -25.8 ps

Every one of the 16 failing endpoints is a ``scan_out`` pin, driven from slice
3's ``scan_out`` through a port buffer. Before the top's tree exists the
slice's clock-to-output arc carries the slice's own insertion delay (about
450 ps at SS) against an ideal clock, and the budget of 300 ps is counted from
that ideal edge, so these paths miss by the slice's insertion until the tree is
built. The functional logic meets at placement. Global placement took 4 minutes
and the whole placement stage 15 minutes on 8 threads.
