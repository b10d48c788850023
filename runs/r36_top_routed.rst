===============================================
R36 Top on the current RTL, routed to GDS
===============================================

The top of the current RTL (that of run R35c) was synthesised, placed, given
its tree, repaired, routed, filled and streamed out at 8 threads, on the
routed slice's views of run R17 (``build/logs/r36_top_front.sh``,
``r36_top_pdn.sh``, ``r36_top_place.sh``, ``r36_top_cts.sh`` and
``r36_top_route.sh``). Three flow changes came first, each from a report of
runs R34 and R35.

1. Flow changes
===============

- Power grid. The detailed route of run R34 wrote a report every five
  passes. In the last one (pass 20), 287 of its 388 violations were M6
  spacing and shorts between the core grid's VDD and VSS straps and the line
  bus nets (``line_odd_east``, ``line_even_east``, ``command_east``) at the
  slices' side edges. The core grid's horizontal M6 straps crossed the 8 um
  channels between the slices and ended on their edges, and a scan of the
  floorplan found 534 of the slices' 9,000 M6 pin shapes within 60 nm of such
  a strap, many of them overlapping it. The slice macro grid's halo now
  clears 4.1 um on each side edge (``flow/rsc_top/pdn.tcl``), and the same
  scan finds none. The channels have no rows, so nothing there needs the
  straps.
- Reset control. It sat beside the clock port in the north-west corner (run
  R34), and the core reset missed setup at 905 registers (run R35c). The hook
  now places it at the centre of the standard cell pins that it drives,
  held inside the west column (``flow/rsc_top/reset_place.tcl``).
- Repair after the tree (``flow/rsc_top/post_cts.tcl``). Setup repair runs
  first, on the worst fifth of the failing endpoints, as in the placement
  stages. Hold follows in two steps. Each scan input short of hold gets one
  ``BUFx2`` a round, with timing updated between rounds
  (``flow/rsc_top/scan_hold.tcl``); a scan input is the only load of its net,
  so the buffer delays nothing else. The stock repair then mends what is
  left, under a cap of 5% of the instances.

The repair sequence was first tried on R35c's tree database in a timer
session (``build/scratch/post35.tcl``, 4 threads, log
``build/logs/r35c_post.log``). Scan inputs took 5,152, 527, 136, 62 and 15
buffers in five rounds of about a minute, and the stock repair then mended
659 endpoints with 789 buffers in 27 s (hold +4.0 ps at the margin). Setup
repair in that session, run after hold, took TNS from -75.5 to -1.1 ns and
undid hold to -73.0 ps, so the flow repairs setup first.

2. Placement and tree
=====================

.. code-block:: text

   [INFO FLW-0981] 20 reset control cells moved to 64.1, 176.8 um, the centre of 11 loads
   [INFO FLW-0941] cells 66356: RVT 44829, LVT 8330, SLVT 13197 (19.9%)
   placed (3_5_place_dp, last line of its repair): WNS -95.8 ps at scan_out[11], 52 endpoints
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3229 sinks.
   [INFO FLW-0986] slice offsets +347.1 ps at SS and +232.9 at FF before balance
   [INFO FLW-0988] 16 delay buffers ahead of the top, slice offsets -3.9 ps at SS and +1.0 at FF
   setup repair: 2,315 failing endpoints, 112 left, WNS -94.3 ps (scan_out[11]), 841 s
   [INFO FLW-0970] scan hold round 1: 5141 scan inputs short, 5141 buffers in all
   [INFO FLW-0970] scan hold round 5: 12 scan inputs short, 5879 buffers in all
   [INFO RSZ-0046] Found 404 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1149 hold buffers.       (62 s, hold +4.0 ps)
   after repair: slice offsets -6.0 to -7.9 ps at SS, +0.0 to -2.7 ps at FF

3. Global route
===============

.. code-block:: text

   M2 22.91%  M3 28.87%  M4 15.87%  M5 17.79%  M6 10.71%  M7 1.10%   Total overflow 0
   [INFO GRT-0018] Total wirelength: 711353 um
   flow's report: setup WNS -85.2 ps, TNS -32.7 ns, 1,578 endpoints; 176 hold violations;
                  55 slew violations, no capacitance or fanout violation

A timer session on the global route (``build/scratch/grt36.tcl``, log
``build/logs/r36_grt_paths.log``) sorted the misses by start.

.. list-table:: Setup misses at global route, SS
   :header-rows: 1

   * - start
     - endpoints
     - worst (ps)
   * - credit pool (grant flags into the cut decision)
     - 867
     - -61.7
   * - request splitter
     - 333
     - -42.7
   * - ``rp_cpl_ready`` port
     - 154
     - -33.3
   * - reset control
     - 103
     - -55.8
   * - completion combiner
     - 79
     - -47.2
   * - slice outputs into top registers
     - 16
     - -29.7
   * - order scoreboard
     - 12
     - -56.0
   * - slice 3 to ``scan_out``
     - 7
     - -85.2

The worst path starts at slice 3's lockup latch at the end of each chain,
which opens on the falling edge (500 ps), takes 610.5 ps through the slice's
view to its ``scan_out`` pin and meets the 300 ps functional budget of the
``scan_*`` ports at the die pin. A rising-edge register at the top between
slice 3 and each ``scan_out`` pin would give it the whole cycle; the flow
does not add one yet. Hold at global route misses on 176 endpoints by at most
15.9 ps (126 of them scan inputs, at most 14.9 ps).

4. Detailed route
=================

Detailed routing ran at 8 threads with its passes capped at 24
(``DETAILED_ROUTE_END_ITERATION = 24``, log ``build/logs/r36_top_drt.log``),
2 hours 15 minutes beside the slice's sign-off run and its ECO on 4 threads.
The first four passes took 24, 37, 27 and 16 minutes. The counts after each pass:

.. code-block:: text

   26394 3742 2676 276 217 195 195 194 194 194 183 183 183 183 177 177 169 188 166 166 154 150 150 132 132
   Total wire length = 567545 um, vias 821795

R34 had stalled near 400 from its seventh pass. The 132 left
(``5_route_drc.rpt``) are all M6 metal spacing, 17 at each side edge of
each slice but one (13 at slice 3's east edge), between a line bus pin of
the slice and the slice's own VDD or VSS strap beside it. Such a pin is
32 nm high, 200 nm long, and lies 55 nm from the 288 nm strap, which the
slice's abstract carries as a supply pin shape; for example
``line_odd_in[149]`` at 135.552 to 135.584 um against VSS from 135.639 um.
The top's wire on the pin then stands at that spacing from the strap along
the pin's length. The router cannot move either shape, so the count is the
slice's pin placement against its own grid; the slice's own route reported
none there (run R17).

5. Final stage and GDS
======================

Fill, the final stage and the GDS merge with the slice's GDS of run R37
took 8 minutes. The flow's final report (6_finish.rpt, SS, its own
extraction) gives setup WNS -83.6 ps and TNS -48.5 ns. Routed, the top has
76,257 cells, SLVT 18.3% (``make checks``). The picture
``runs/top_routed.png`` is the final report's ``final_all`` image scaled to
800 pixels with ImageMagick (``convert -resize 800x -colors 64``).

6. Sign-off
===========

``signoff run -j 12 --record signoff/rsc_top.toml`` on the final database,
with ``patience = 4`` and the slice's views and GDS of run R37 (log
``build/logs/r36_top_signoff_first.log``), 42 minutes, most of it the
timing audit of func mode at SS and the deck (226 of 1,127 windows).

.. code-block:: text

   SIGNOFF FAIL rsc_top (not signed off): 10 passed; failed: gatesim, size, macros, grid, antenna,
   power, drc, lvs, corners, parasitics; open: equiv, rtl, structure, crossings, routing, ir, slack,
   clocks, electrical, levels
   figures: synth_cells=62136 die_area_um2=1.0731e+05 cell_area_um2=12010 wire_length_um=5.6755e+05
   power_mw=277.28 setup_slack_ns=-0.083623 hold_slack_ns=-0.50791 timed_endpoints=61672

Of the ten that failed, all but size failed only on pending rows of run
R34 under which nothing failed any more: gatesim (24 items pass, both
netlists), macros, grid, antenna, power, drc, lvs, corners and parasitics
now pass. The checks that fail, and their figures:

.. list-table:: Top sign-off misses
   :header-rows: 1

   * - check
     - miss
   * - size
     - 56,960 cells after synthesis (buffers and ties aside) against 54,000
   * - slack
     - setup -83.6 ps at SS, 1,474 endpoints, TNS -48.25 ns
       (``u_request_splitter/pick_stream[1]`` to ``g_head[3].next_line_q[52]``);
       output setup -48.8 ps (``scan_out``, 5); hold func -23.8 ps at SS, -29.1
       ps at FF (``scan_in[15]`` to a scan input, 91 at FF); hold shift -507.9
       ps at SS, -364.9 ps at FF (reg_clk registers into clk data inputs, 254
       and 344 endpoints)
   * - clocks
     - clock pin slew 103.1 ps at TT on 10 lockup latch clock pins (at most 60);
       port skew passes
   * - electrical
     - slew 0.3256 ns at SS on 25 pins of the request table's decode (0.32)
   * - routing
     - the router's 132 M6 spacing markers
   * - ir
     - 5.07% on VDD at ``u_request_table/u_low_half``, 5.28% on VSS in the south
       channel, against 2.4%
   * - equiv
     - slice 0's 16 ``scan_in`` pins, driven by the chains, tied in synthesis
   * - rtl
     - 7,877 of 13,383 registers and 186 macro inputs unmatched (as L23)
   * - structure
     - 32 lockup latches, 48 constant outputs and 15 unread inputs not listed
   * - crossings
     - 16 scan paths from the reg_clk lockup latches into slice 0 not listed
   * - levels
     - the slice's run is open

The deck found no error in its windows: the router's 132 markers at the
slice pins are not errors of the deck's rules there, or lie outside the
windows drawn. The lockup latches and the scan crossing were then listed in
``signoff/rsc_top.toml``; ``signoff run --only structure,crossings --out
build/signoff-check/rsc_top`` passed crossings and left structure open on
the constant outputs and unread inputs alone
(``build/logs/r36_top_structure_check.log``). The pending rows were
brought to these results, and the whole run repeated
(``build/logs/r36_top_signoff2.log``, 42 minutes):

.. code-block:: text

   SIGNOFF OPEN rsc_top (not signed off): 19 passed; open: size, equiv, rtl, structure, routing, ir,
   slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  crossings    9 of 9 items passed

Every miss of the top is now a pending row with its figure, and the
figures are those of the first run.

7. Project checks
=================

``make checks CHECK_THREADS=2`` on the final databases of both levels (log
``build/logs/r36_checks.log``).

.. list-table:: Project checks
   :header-rows: 1

   * - check
     - result
   * - scan shift, slice
     - 16 of 16 chains, 6,176 flops, 642 cycles
   * - scan shift, top
     - all 16 chains shift with the lengths and inversions traced (2,413 to
       2,415 flops and 6 latches a chain, 2,671 cycles), but the check
       failed on 12 flops on no chain: the flow's spare flops. The script now
       counts spare flops apart, and the rerun passed (``build/logs/r36_check_scan_top.log``):
       16 passed, 38,632 of 38,632 flops on the chains, 12 spare flops off them
   * - flat timing, func
     - setup -118.7 ps at SS, +49.8 ps at FF; hold -46.2 ps at SS, -55.5 ps
       at FF (``scan_in[15]`` into the first scan input of its chain)
   * - flat timing, shift
     - setup +2,685.7 ps at SS; hold -507.9 ps at SS, -364.9 ps at FF
       (``u_register_port/wdata_in[30]`` on reg_clk into ``completer_id[14]``
       on clk: reg_clk reaches its registers at 210 ps, clk at 833 ps)
   * - clock arrival, SS
     - top 828.1 ps mean; slices 801.5, 801.2, 779.4, 777.9 ps
       (offsets -26.6, -26.9, -48.7, -50.2 ps, at most 40 allowed)
   * - clock arrival, FF
     - top 526.6 ps mean; offsets -29.6, -29.9, -47.8, -49.1 ps
   * - SLVT share
     - slice 9.7% of 38,906 cells, top 18.3% of 76,257
   * - slice utilisation
     - 54.8% against at most 54% (fails, as in R17)
   * - channels
     - 8.01 um between slices
   * - four-state
     - 13 of 13 control outputs known after reset, 300 cycles (reads the RTL)

The flow estimated the slices 3.9 ps before the top at SS after the tree
(M5 wire model, placement parasitics). Routed and extracted, the top's
registers came out 35 ps later and slices 2 and 3, on the far end of the
north channel's trunk, about 22 ps earlier than slices 0 and 1.

8. Open
=======

- Setup after the tree was repaired on the worst fifth of the endpoints
  only, and not at all after global routing.
- ``scan_out`` in func mode: a rising-edge register at the top between
  slice 3 and each pin would give the path a whole cycle.
- Hold in shift mode: the reg_clk tree needs the insertion delay of clk's.
- Hold in func mode at the ``scan_in`` ports: the scan hold buffers were
  judged on placement estimates with a 4 ps margin, and the extracted
  paths are up to 29 ps short at FF in the sign-off, 55.5 ps flat.
- The slices' line bus pins 55 nm from their own M6 straps (132 router
  markers).
- The slice trunk's balance, judged with the M5 wire model, is 27 to 50 ps
  off once routed.
- Static IR drop at the top, 5.07% and 5.28% against 2.4%.
- RTL of the top unchanged since dbcdf92; declared frozen with this run.
