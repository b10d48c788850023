=============================================
R27 Top synthesis and placement, current RTL
=============================================

The top was synthesised and placed again on the RTL of run R46 (the
next-request registers of each stream, ``STREAMS`` = 8), so that the layout
runs that follow rest on the RTL that the bench passes. The slice's early
views were written from the slice's database with its tree on the current
slice RTL (placed at 02:37, tree built at 03:23), one corner a session:
``make top-slice-views SLICE_SOURCE_DIR=<that database> SLICE_SOURCE=4_cts``.
Then ``make -f flow/top.mk top-synth top-floorplan top-place TOP_THREADS=4``.
Every slack below rests on those views and is an estimate.

.. code-block:: text

   [INFO FLW-0950] top cells 9304 um2 as scan flops, 21230 um2 needed with tables, column 94.3 um
   [INFO FLW-0952] die 485.298 x 220.590 um (2.200:1), slice 83.106 x 202.230 um
   [INFO FLW-0953] west column 112.482 um, channels 8.094 between slices, 8.016 east, 12.096 south, 6.264 north
   [INFO FLW-0938] stitched 13700 core and 74 register port flops into 16 chains through the slices
   [INFO FLW-0941] cells 61073: RVT 40397, LVT 8673, SLVT 12003 (19.7%)

The slice's views give a clock insertion of 350.2 to 487.7 ps at SS (min and
max clock tree path, rising) and 225.6 to 325.6 ps at FF. The outline and the
feed points are those of run R22, and ``signoff/rsc_top_sources.toml`` is
unchanged.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - R22, merged RTL
     - R27, current RTL
   * - cells after synthesis, top's own
     - 51,238
     - 55,914
   * - logic cells placed
     - 57,032
     - 61,073
   * - SLVT share
     - 19.6%
     - 19.7%
   * - setup WNS at SS, placed, functional paths
     - met
     - -5.4 ps (``u_order_scoreboard/ready_hit``), one more at -0.2 ps
   * - setup WNS at SS, placed, ``scan_out``
     - -147.6 ps
     - -153.0 ps
   * - failing endpoints / TNS
     - 16 / -1.53 ns
     - 18 / -1.47 ns

The two functional misses are within what the tree stage repairs. The 16
``scan_out`` misses are the artefact of ideal clocks against the slice's
built tree seen in run R22. Placement took 24 minutes on 4 threads, 8.5 of
them in the repair after legalisation.
