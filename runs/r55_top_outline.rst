==============================================
R55 Top in the frozen outline
==============================================

The top was synthesized, floorplanned and placed again in the outline of
the RTL freeze and taken through its tree to the global route, on 8 threads
(``build/logs/r55_top_*.sh`` and ``.log``). It places R54's slice: its LEF
from the placed slice, and for the tree and the global route the views of
R54's routed slice. Each change of the flow answers a miss of run R38.

1. Flow changes
===============

.. list-table:: Changes and the miss that each answers
   :header-rows: 1

   * - change
     - R38 miss
   * - south pins on tracks whose wires clear the M5 straps by 72 nm
       (``flow/common/edge_tracks.tcl``)
     - M5 spacing marker between ``rp_req_hdr[79]`` and a VSS strap 48 nm away
   * - the five reset pipeline registers kept apart through synthesis
       (``synth_keep.tcl``)
     - review row L24: one flip-flop drove every partition's reset
   * - design repair after the tree and on the global routes
     - slew up to 0.411 ns on 126 pins, repaired only at placement
   * - hold repair on the global routes in func and shift, 8 ps margin
     - hold -19.8 ps at FF on 166 endpoints (func) and 225 (shift)
   * - setup repair on the global routes with a 15 ps margin
     - setup 10 to 14 ps worse after detailed routing than on the global routes
   * - scan outlets balanced against the mean of the top's port registers,
       after the tree and again on the global routes (``outlet_clock.tcl``)
     - port skew 75 ps on the outlets and output hold -28.6 ps at FF: they
       were balanced against all of the top's registers, on placement
       parasitics
   * - each table macro on a leaf buffer of its own (``post_cts.tcl``)
     - clock slew 85 ps at TT on the leaf that the macros' clock pins shared

2. Outline and placement
========================

.. code-block:: text

   [INFO FLW-0952] die 489.456 x 222.480 um (2.200:1), slice 86.454 x 204.120 um
   [INFO FLW-0953] west column 103.542 um, channels 8.010 between slices, 8.058 east, 12.096 south, 6.264 north
   [INFO FLW-0938] stitched 13858 core and 74 register port flops into 16 chains through the slices and 16 outlet registers
   [INFO FLW-0941] cells 66581: RVT 45502, LVT 8898, SLVT 12181 (18.3%)
   placed: WNS -39.1 ps, TNS -0.26 ns (R38: -32.7 ps, -0.22 ns)

The netlist holds ``slice_rst_n[0..3]`` and ``core_rst_n`` as five
flip-flops. The step's count check was seen to fail on a small copy of the
reset pipeline with three slice registers (``Assertion failed: selection
contains 4 elements instead of the asserted 5``) and to pass on one with
four.

R55a, the first placement, gave design repair a fanout limit of 32 from
placement on, against the 77 to 119 loads of the combiner's and the request
table's select nets. Its placed TNS read -1.49 ns, and its tree stage was
stopped in setup repair (``build/logs/r55a_top_cts_fanout32.log``: 1,998
endpoints short, -122.9 ps at the start), where the worst paths ran through
chains of ``BUFx2`` fanout buffers with 32 loads each, 60 to 110 ps a stage.
The limit was dropped; design repair after the tree and on the global routes
mends the slew alone. Two earlier tree stages stopped at once: one on a
netlist database still holding the slice outline of R38, one on a command
that OpenROAD lacks (``all_fanout``, now the timer's ``get_fanout``).

3. Tree stage
=============

.. code-block:: text

   [INFO FLW-0988] 15 delay buffers ahead of the top, slice offsets -4.0 ps at SS and +1.8 at FF
   [INFO FLW-0978] 10 reg_clk delay cells, reg_clk -4.8 ps early at SS and 41.5 at FF
   [INFO FLW-1013] scan outlets 125.3 ps early at SS and 95.5 at FF against 920 port registers
   [INFO FLW-1011] 3 scan outlet delay cells, outlets -5.1 ps early at SS and 15.5 at FF
   setup repair: 2,157 endpoints, worst tenth repaired, -112.5 to -22.3 ps (R38: -35.5 ps), 4,213 s
   scan hold: 5,328 buffers in 6 rounds; stock hold repair 2,317 and 288 (shift) buffers

4. Global route
===============

.. code-block:: text

   GRT: 0 overflow, 714,752 um, 82,921 nets (R38: 711,538 um)
   before the repair: WNS -76.4 ps, TNS -37.8 ns, hold -20.3 ps (R38: -100.9 ps, -33.9 ns)
   setup repair, worst tenth, 15 ps margin: -47.3 ps at u_request_splitter/g_head[0].next_line_q[50]
   design repair: no pin of the combiner or the request table over the slew limit
   hold repair, func: 827 buffers, stopped at its 1% cap (RSZ-0060); shift: 155 buffers
   [INFO FLW-1013] scan outlets -22.0 ps early at SS and 2.1 at FF against 920 port registers
   after the repair: WNS -48.5 ps, TNS -26.7 ns, hold -0.3 ps; 2,757 s for the stage

Design and hold repair on the global routes did what R38 left undone: the
combiner's and the request table's select nets no longer exceed the slew
limit, and hold is within 0.3 ps of the 8 ps margin's goal at FF. The
outlets sit 22 ps after the port registers' mean at SS and 2 ps before it
at FF, inside the 50 ps of sign-off's port skew, where R38's read 75 ps.
Setup is where R38 left it (-43.9 ps there), with twice its TNS. The only
pins over the slew limit are the inputs of 56 spare cells south of slice 2
(up to 0.391 ns), whose tie nets design repair leaves alone.

5. Not run
==========

The detailed route, the final stage and sign-off of R55 did not run in this
session; the global-routed database (``5_1_grt.odb``) is their start. The
setup misses (-48.5 ps, the splitter's next-line and page registers and the
table read) and the spare cells' tie nets are the next work at this level.
