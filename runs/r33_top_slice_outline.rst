===================================================
R33 Top on the routed slice's outline, clock tree
===================================================

The top was synthesised again with the completion output gates opened on a
ready beat (``rp_cpl_ready`` no longer in a gate enable) and laid out from
the abstract of the routed slice of run R17 (86.454 x 202.23 um).
``make top-place TOP_THREADS=8``, then ``do-cts`` at 8 threads
(``build/logs/r33_top_rest.sh``).

.. code-block:: text

   [INFO FLW-0952] die 485.298 x 220.590 um (2.200:1), slice 86.454 x 202.230 um
   [INFO FLW-0953] west column 99.318 um, channels 8.010 between slices, 8.124 east, 12.096 south, 6.264 north
   placed: WNS -95.4 ps (scan_out[11], ideal clocks), 63,026 cells, SLVT 17.9%
   [INFO CTS-0011]  Clock net "clk" for macros has 304 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3091 sinks.
   [INFO FLW-0988] 10 delay buffers ahead of the top, slice offsets +6.4 ps at SS and +11.0 at FF
   [INFO RSZ-0046] Found 10659 endpoints with hold violations.
   (hold WNS -416.2 ps, TNS -250.0 ns at FF in the flow's session)

The slices sit within 11 ps of the top's register mean, but hold after the
tree was far worse than in run R30, so the run was stopped in hold repair and
the tree was read from ``4_1_balanced.odb`` (a timer session with the M5
clock wire model and placement parasitics). Clock arrival at SS, by kind of
sink:

.. list-table:: Clock arrival at SS (ps)
   :header-rows: 1

   * - sinks
     - count
     - 10th percentile
     - median
     - 90th percentile
     - latest
   * - free-running registers (register tree)
     - 3,074
     - 897
     - 917
     - 1,207
     - 1,239
   * - gated registers
     - 10,628
     - 772
     - 788
     - 821
     - 1,035
   * - clock gates
     - 304
     - 666
     - 700
     - 717
     - 719

All free-running registers stand in the west column (x below 102 um) but
two: ``u_reset_control/core_rst_n`` and ``settled[0]``, which the placer had
pulled to 342, 217 um, toward the slices' port gates. The register tree
spanned the whole die for them, and neighbouring leaves in the column came
out 330 ps apart (``clknet_leaf_129_clk_regs`` at 889 ps, ``leaf_128`` at
1,215 ps, 5 um from it). The reset control's cells are moved back to the
column, level with the clock port, after global placement
(``flow/rsc_top/reset_place.tcl``), in run R34.
