=====================================================================
R38 Top with scan outlet registers, balanced test clocks and mesh
=====================================================================

The top was placed again from R36's floorplan and pin placement (the RTL and
the synthesised netlist are R36's), given its tree, repaired, routed, filled
and streamed out at 8 threads, on the slice views of run R37
(``build/logs/r38_top_place.sh``, ``r38_top_cts.sh``, ``r38_mesh.tcl`` and
``r38_top_route.sh``). Each flow change came from a sign-off miss of R36.

1. Flow changes
===============

.. list-table:: Changes and the miss that each answers
   :header-rows: 1

   * - change
     - R36 miss
   * - a rising-edge register on ``clk`` before each ``scan_out`` pin, in the
       east channel (``scan_stitch.tcl``), on a branch of its own from the
       slice trunk's east buffer with delay cells to the top's mean arrival
       (``outlet_clock.tcl``)
     - placed WNS -95.8 ps and sign-off output setup -48.8 ps at
       ``scan_out``: slice 3's lockup latch opens on the falling edge
   * - lockup latches placed beside the last flop of their part of the chain,
       off the tree while it is built and then on the nearest leaf of their
       clock (``scan_stitch.tcl``, ``pre_cts.tcl``)
     - clock pin slew 103 ps at TT on 10 latches, up to 239 um from a leaf
   * - SLVT delay cells ahead of ``reg_clk``'s tree until its mean register
       arrival equals ``clk``'s at SS and FF (``register_clock_delay.tcl``),
       then one hold repair with the ``shift`` constraints (``post_cts.tcl``)
     - shift hold -507.9 ps on 254 endpoints
   * - 40 ps hold margin on paths from the ``scan_in`` pins (``scan_hold.tcl``)
     - func hold -29.1 ps at FF from ``scan_in``
   * - setup repair on the global routes, worst tenth (``grt_repair.tcl``)
     - setup -83.6 ps on 1,474 endpoints, repaired only after the tree
   * - 10% slew margin in design repair (``config.mk``)
     - slew 0.3256 ns against 0.32 on 25 decode pins
   * - supply mesh (``supply_mesh.tcl``, run R52), applied here to the
       tree-built database before global routing; the committed flow runs it
       after the grid at the floorplan
     - static drop 5.07% and 5.28% against 2.4%

Two attempts stopped in the tree stage and were run again from placement or
from the tree. In R38a the first ``BUFx4`` ahead of ``reg_clk``'s tree moved
its arrival by only 5.2 ps, since it also took the tree's load off the pin,
and the count it gave (87) stopped the stage (``build/logs/r38a_top_cts.log``);
the second cell now gives the step, and the cells are HB4 delay cells. In
R38b the outlet registers were sinks of the top's tree, which stretched it to
the east edge: 250 to 320 ps of wire went into its upper levels and setup
after the tree read -257 ps (``build/logs/r38b_top_cts.log``).

2. Placement and tree
=====================

.. code-block:: text

   [INFO FLW-0938] stitched 13854 core and 74 register port flops into 16 chains through the slices and 16 outlet registers
   [INFO FLW-0941] cells 66427: RVT 44926, LVT 8687, SLVT 12814 (19.3%)
   placed (3_detailed_place.rpt): WNS -32.67 ps, TNS -218.59 ps (R36: -95.8 ps at scan_out[11])
   [INFO FLW-0989] 36 table and latch and 16 outlet clock pins off the tree
   [INFO FLW-0988] 16 delay buffers ahead of the top, slice offsets -9.9 ps at SS and -7.0 at FF
   [INFO FLW-0976] reg_clk 590.5 ps early at SS and 395.0 at FF
   [INFO FLW-0978] 11 reg_clk delay cells, reg_clk -29.8 ps early at SS and 34.5 at FF
   [INFO FLW-1013] scan outlets 146.1 ps early at SS and 114.3 at FF
   [INFO FLW-1011] 4 scan outlet delay cells, outlets -33.3 ps early at SS and 5.0 at FF
   setup repair: 2,423 failing endpoints, 23 left, WNS -35.5 ps (u_slice2/scan_in[14]), 1,186 s
   [INFO FLW-0970] scan hold round 6: 13 scan inputs short, 5686 buffers in all
   stock hold repair: 1,161 buffers, 61 s; shift-mode hold repair: 330 buffers, 36 s

The lockup latches joined leaves at most 26.7 um away (R36: 239 um). The
worst endpoint after the tree, a slice's ``scan_in`` in functional mode,
is a path from the lockup latch at the end of the slice before it, which
opens on the falling edge; the constraints now leave those pins untimed in
functional mode, with the proof that the SDC cites.

3. Global route
===============

.. code-block:: text

   GRT: 0 overflow, 711,538 um, 81,975 nets
   before the repair: WNS -100.9 ps, TNS -33.9 ns, 1,886 endpoints
