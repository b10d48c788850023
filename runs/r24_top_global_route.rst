====================================
R24 Top global route, merged RTL
====================================

Global routing of the tree of run R23 (no timing repair after the tree), with
signals on M2 to M7, ``orfs do-route`` on 8 threads. The run was stopped in the
repair that follows global routing, before detailed routing, because timing
was far from met (run R23), so the top has no detailed route, fill or GDS yet.

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 13473 terminals.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1033813        198203           19.17%             0 /  0 /  0
   M3             1358600        350381           25.79%             0 /  0 /  0
   M4             1044223        144450           13.83%             0 /  0 /  0
   M5              999430        122918           12.30%             0 /  0 /  0
   M6              652427         62161            9.53%             0 /  0 /  0
   M7              643484          1841            0.29%             0 /  0 /  0
   Total          5731977        879954           15.35%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 627450 um
   [INFO GRT-0303] Global routing runtime = 00:06:26
        0* | ... | -254.538 |   -88693.1 |  -231239.6 |   2712 | u_completion_combiner/u_data_gate/u_icg/ENA

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - R23, placement parasitics
     - R24, global route parasitics
   * - setup WNS at SS
     - -209.6 ps
     - -254.5 ps
   * - setup TNS at SS
     - -145.4 ns
     - -231.2 ns
   * - failing endpoints
     - 2,097
     - 2,712
   * - overflow
     -
     - 0

The floorplan routes without congestion: no layer is over 26% used and the
channels carry the straight nets between the slices. The extra 45 ps of setup
miss over placement are the wires of the same skewed paths.

``scan_en`` reaches 13,473 pins as one unbuffered net. It is held constant by
case analysis in both modes, so neither the port buffering nor the design
repair buffers it, and sign-off's capacitance and slew limits would fail on it.
It needs a buffer tree of its own (``insert_buffer`` or a repair run with the
case analysis lifted) before the next placement. Hold after global routing,
detailed routing, DRC and the GDS were not reached.
