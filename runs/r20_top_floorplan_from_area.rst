==============================================
R20 Top floorplan sized from the cell area
==============================================

The west column is now derived by the floorplan script from the top's own cell
area (specification, section 10.1.1), in place of taking what the slices' row
leaves. The run used the RTL of run R04 (``STREAMS`` = 16, 84,244 cells after
synthesis) and early slice views written from a slice placement with a built
clock tree (``make top-slice-views SLICE_SOURCE=4_cts``), so every slack figure
is an estimate. ``make top-floorplan top-place TOP_THREADS=4``; the last repair
step was stopped (see below) and detailed placement was run without it.

.. code-block:: text

   [INFO FLW-0950] top cells 11550 um2 as scan flops, 26129 um2 needed with tables, column 110.8 um
   [INFO FLW-0952] die 471.042 x 214.110 um (2.200:1), slice 79.974 x 173.340 um
   [INFO FLW-0953] west column 111.270 um, channels 7.962 between slices, 8.028 east, 12.096 south, 28.674 north
   [INFO FLW-0938] stitched 12558 core and 74 register port flops into 16 chains through the slices

After global placement 83,848 cells (11,517 um2) stood in the column, 774 in
the band above slice 0, none in the band above slices 1 to 3, 2,075 in the south
channel (port buffers) and 2,980 in the column gap and the east channel. The
column's cells filled 48.5% of it. Nothing spilled into the channels, unlike
run R04.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - R04, 62 um column
     - R20, 111 um column
   * - die (um)
     - 421.7 x 191.7
     - 471.0 x 214.1
   * - cells spilled into channels
     - 24,056
     - none
   * - setup WNS at SS, placed
     - -2,070 ps
     - -131.5 ps (-69 ps during the stopped repair)
   * - setup TNS at SS, placed
     - -3,124 ns
     - -84.7 ns
   * - failing endpoints
     - not recorded
     - 1,329
   * - SLVT share
     - 14.3%
     - 15.5% (89,775 cells)

The remaining misses are logic depth, not wires. The worst path has 33 cells of
11 to 52 ps each and almost no wire delay:

.. code-block:: text

   Startpoint: u_request_splitter/fetch_stream[1]$_DFF_P_
   Endpoint: u_request_splitter/parked_count[14][5]$_SDFF_PN0_
      86.9   86.9 v u_request_splitter/fetch_stream[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      ...    (credit check in u_credit_pool, 11 cells, then 18 cells in the splitter)
      18.3 1061.6 ^ u_request_splitter/_09773_/Y (AND2x2_ASAP7_75t_SL)
    -132.4   slack (VIOLATED)

By unit, the failing endpoints were: splitter to splitter 664 (worst -131.5 ps),
scoreboard to request table 8 (-125.5), splitter to ``rp_req_ready`` 1 (-98.5),
scoreboard to scoreboard 257 (-94.0), splitter to credit pool 19 (-80.7), credit
pool to scoreboard 318 (-52.3), and slice 3's ``scan_out`` to the die pins, which
is an artifact of ideal clocks against the slice's built tree.

The repair after legalisation ran for 25 minutes over all 1,329 endpoints and
went from -131.5 to about -69 ps, then stalled. It was stopped, and
``TNS_END_PERCENT`` is 20 from now on. Hold, the clock tree and routing were not
judged on this RTL.
