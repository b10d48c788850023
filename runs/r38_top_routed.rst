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
   setup repair on the global routes (worst tenth, 188 of 1,886 endpoints), 1,784 s
   after the repair: WNS -43.9 ps, TNS -13.0 ns; hold -22.6 ps (u_slice1/fab_active)

The repair's WNS first reached -42.7 ps, read -63.6 ps half way, as the
incremental routes of its changes moved their neighbours, and ended at
-43.9 ps. A timer session on ``5_1_grt.odb`` with the current constraints
(``build/scratch/r38grt.tcl``) put the rest in the table read and credit
grant logic: ``u_order_scoreboard`` into ``u_request_table`` (-43.9 ps, 8
endpoints), inside ``u_request_splitter`` (-35.1 ps, 239) and
``u_credit_pool`` into ``u_request_splitter`` (-28.7 ps, 689).

4. Detailed route and final stage
=================================

.. code-block:: text

   violations by pass: 26287, 3654, 2760, 254, 183, ... 173 (pass 10), 150 (pass 18), 133 (passes 20 to 24)
   wire 567,599 um; 81,598 standard cells; 2:08 h for the router at 8 threads, peak about 32 GB resident
   final report (flow's own extraction, constraints of the tree stage): WNS -58.1 ps, TNS -12.6 ns, hold -21.4 ps
   flow's own drop estimate at SS: VDD 16.7 mV, VSS 18.6 mV

All 133 markers are metal spacing. 132 are M6 at the slices' side edges
(17 at each edge but slice 3's east edge, which has 13), where a line bus pin
of the slice lies 55 nm from the slice's own supply strap, as in R36. One is
M5, between ``rp_req_hdr[79]`` and the lowest VSS rail at (16.4, 0.23) um in
the west column, which R36 did not have.

5. Sign-off
===========

The full run (``signoff run -j 10 signoff/rsc_top.toml``, log
``build/logs/r38_top_signoff.log``) read the slice's views and report of run
R37's database under the current configuration (``build/logs/r39_slice_signoff_full.log``:
SIGNOFF OPEN, 27 passed, open slack only). Its figures are listed below
against R36's.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - item
     - R36
     - R38
   * - setup, func, SS
     - -83.6 ps, 1,474 endpoints, TNS -48.25 ns
     - -53.9 ps, 1,021 endpoints, TNS -11.89 ns
   * - output setup
     - -48.8 ps at ``scan_out``
     - passes
   * - hold, func
     - -23.8 ps SS, -29.1 ps FF (``scan_in``)
     - passes at SS; -19.8 ps at FF, 166 endpoints (``u_slice1/fab_active``)
   * - hold, shift
     - -507.9 ps at SS, 254 endpoints
     - passes at SS; -19.8 ps at FF, 225 endpoints
   * - output hold
     - passes
     - -28.6 ps at FF on the 16 ``scan_out`` pins
   * - static IR drop
     - 5.07% VDD, 5.28% VSS
     - 1.95% VDD, 1.11% VSS (passes)
   * - slew
     - 0.3256 ns on 25 pins
     - 0.411 ns on 126 pins at SS, the completion combiner's output gates
   * - router markers
     - 132
     - 133
   * - equivalence, structure
     - open
     - pass

6. Project checks
=================

``make checks CHECK_THREADS=2`` (log ``build/logs/r38_checks.log``) gave the
figures below.

- Scan shift: 16 of 16 chains through the top, all slices and the outlet
  registers, 38,648 flops and 2,672 cycles; 12 spare flops off the chains.
- Flat timing across both levels: setup -122.4 ps at SS in func, on the
  half-period scan paths from one slice's lockup latch into the next slice,
  which the top's constraints leave untimed at the slice pins and which the
  flat netlist cannot name there; hold -14.8 ps at SS and -41.4 ps at FF in
  func, -14.3 and -27.0 ps in shift (R36: -507.9 ps).
- Clock offset of the slices against the top, flat: -18.1, -18.9, -43.8
  and -25.4 ps at SS, slice 2 over the 40 ps allowed (R36: -26.6, -26.9,
  -48.7, -50.2 ps).
- SLVT 18.9% of 76,519 cells; channels 8.01 um; control outputs known after
  reset 13 of 13. The slice's utilisation check still reads 54.8%.

7. Corrections after the run
============================

The full run failed on ir, constrained and record. ir passed its items and
failed only on the pending row of R36, which was removed. constrained found
no bound on the paths from the top's ``reg_clk`` lockup latches into slice
0's scan inputs, since the new functional exception covered every slice; it
now covers slices 1 to 3. record compares with ``runs/signoff.csv``, which
held R36's figures. A run of slack, constrained, exceptions and sdc alone
with ``--record`` (``build/logs/r38b_top_signoff_timing.log``) gave the same
slack and was stopped before the other three finished, so
neither the narrowed exception nor a renewed record is confirmed.
