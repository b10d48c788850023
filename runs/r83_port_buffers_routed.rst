=====================================================================
R83 Top of the current RTL: port buffers at their pins, routed base
=====================================================================

R83 lays out both levels of the current RTL from an empty build (the build
folder of R82 was not kept) in the frozen outline, 489.456 x 222.480 um:
the slice by ``make slice-final slice-views SLICE_THREADS=8`` and its full
sign-off, the top by ``make top-synth``, ``make top-place TOP_THREADS=7``,
then the ORFS stages from ``do-cts`` on, since every change of a hook
below would make ``make top-*`` start again from the floorplan. The
top's placement from the global placement on was run again at 4 threads
in a side folder for each trial below, and the chosen trial's databases
(x 150 um) carried on. The tree was built at 12 threads in the work
folder; the global and detailed route ran from its database at 10 threads
in a side folder with ``TOP_GRT_REPAIR=0`` (section 4).

1. Slice
========

``make slice-final slice-views`` from synthesis to views in 2 h 2 min on 8
threads; the slice's RTL is that of R77. Its full sign-off (``signoff run
-j 3 signoff/rsc_slice.toml --record``, ``build/logs/s21_slice_signoff.log``,
57 min): **SIGNOFF PASS rsc_slice, 27 passed**. The 16 figures it wrote to
``runs/signoff.csv`` equal those of the earlier record to the last digit
(setup +0.034 ps, hold +2.469 ps, 58.78 mW, 448,755 um of wire), so the
slice's flow repeats exactly at 8 threads.

2. Placement
============

R82's global route overflowed by 18,712 over slice 0. The stock global
placement stage inserts the port buffers before it places, so the blockage
that holds global placement to the column held the 1,693 buffers of the
fabric pins and of the root port pins under slice 0 in the column as well,
and their nets ran from the pins under the slices to the column and back.
``port_place.tcl`` now moves each such buffer straight above its pin on the
south channel's lower rows once the blockage is gone. A global route of
the first placement with it (no tree, 4 threads) ended with **0 overflow**
and 794,860 um of wire (R82: 18,712 and 1,031,685 um).

That first placement ended at -99.2 ps on 2 endpoints, ``slices_active``
only, and the global route read -174.1 ps there. The path:

::

   core synchronizer (33.6, 166.1 um)       51.3 ps
   to slice 3's port_enable pin             430.8
   slice 3, port_enable to fab_active       681.3   (250.5 ps in its view)
   back to the AND gate at (54.0, 12.2 um)  1,006.4
   slices_active/D                          1,035.9, required 936.7

The register's own output kept 113.1 ps to ``rp_req_ready``. The
synchronizer now goes to the column's north-east corner, level with the
slices' north pins, and the register and its AND gate to an x in the
south (``TOP_SLICES_ACTIVE_X``); the timing-driven placer's buffers on
those nets come out first, for the resize stage to buffer them again:

.. list-table::
   :header-rows: 1

   * - trial
     - WNS after placement (ps)
     - ``slices_active`` input / output (ps)
   * - cells moved, placer's buffers kept, x 94.5 um
     - -165.0
     - (paths ran out to the old buffers and back)
   * - cells moved, placer's buffers kept, x 150 um
     - -193.2
     -
   * - buffers removed, x 94.5 um
     - +0.46
     - +11.9 / +130.5
   * - buffers removed, x 150 um (kept)
     - +0.11
     - +76.3 / +51.2

The kept placement: global placement at 61.1% in 6 min 27 s, 85,686 cells,
SLVT 17.0%, WNS +0.11 ps after repair.

3. Tree
=======

``do-cts`` in 54 min on 12 threads, with the slice's final views:

::

   [INFO FLW-1263] target 417.9 ps set by u_completion_combiner/g_bus\[1\].g_slot\[4\].u_slot_gate/u_icg; gated registers' mean 370.7 ps
   [INFO FLW-1258] 2216 gate delay cells; ungated registers at 528.3 ps at SS and 314.8 at FF; beyond 6 ps of the target, 5 groups early (earliest by 7.4 ps) and 87 late (latest by 8.6 ps)
   [INFO FLW-0988] 14 delay buffers ahead of the top, slice offsets -17.1 ps at SS and +3.8 at FF
   [INFO FLW-1268] scan chains: 16 top parts with 18328 flops ordered by clock leaf; leaf changes along them 14815 before, 2571 after; 62 repeaters left without load removed
   final | 10 | 1992 | 106 | 36 | 93 | +0.0% | -57.139 | -26479.7 | -991.9 | 145 | u_order_scoreboard/bus_credit\[0\]\[2\]$_SDFF_PN1_/D
   [INFO FLW-0970] scan hold round 6: 16 scan inputs short, 1110 buffers in all
   [INFO RSZ-0032] Inserted 1198 hold buffers.
   [INFO RSZ-0032] Inserted 298 hold buffers.

Setup repair on the tree ended at -57.1 ps on 145 endpoints (R82: -120.3
ps on 1,102); 93,651 cells. A session on ``4_cts.odb`` (placement
estimates, propagated clocks) read WNS -87.4 ps and TNS -23.4 ns (R82:
-129.0 and -58.6), worst hold -43.6 ps at FF before the route's repairs:

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst (ps)
     - count in the worst 300
   * - ``u_order_scoreboard/bus_credit``
     - -87.4
     - 6
   * - ``u_completion_combiner/read_slot``
     - -79.0
     - 11
   * - ``u_completion_combiner/slot_valid``
     - -58.5
     - 9
   * - ``u_request_splitter/after_parked``
     - -40.2
     - 46
   * - ``u_completion_combiner/rp_cpl_data``
     - -34.0
     - 73
   * - splitter head registers (``next_line_q``, ``page_q``)
     - -26.2
     - 7

The credit pool's flags into the splitter's head registers, R82's worst
group (-80.0 ps on 1,036 endpoints), now read -26.2 ps at worst. On the
balanced tree before repair such a path launched at 909.1 ps (late
derate) on the ungated tree, behind the 14 delay buffers ahead of the top
and 9 gate delay cells ahead of the ungated root, and captured at 762.4 ps
(early derate) behind its head gate, 50.8 ps of it back as common path.

The tree left ``slices_active``, now under slice 0, on a leaf buffer in
the channel west of slice 0 84.5 um away, with an event register and a
dummy load; before repair its slew gave 377 ps from clock to output at SS.
``clock_repeaters.tcl``, run before the global route, gives a register
more than 60 um from its register tree leaf a repeater of the leaf's
master halfway: one, on ``slices_active``.

4. Global route
===============

::

   Total          5492371       1267537           23.08%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 916503 um

No overflow (R82: 18,712). Setup on the global routes before their repair
(``grt_repair.tcl``): WNS -75.6 ps (``u_request_splitter/return_link``),
TNS -29.6 ns, 2,569 endpoints.

The repair on the global routes (``grt_repair.tcl``, setup first, on the
worst tenth of the failing endpoints with a 15 ps margin) ran 880
iterations in about half an hour and held WNS between -38.7 and -47.2 ps and TNS
near -28 ns. It was stopped there, before its slew and hold repairs, and
the route went on from the same global routes without it
(``TOP_GRT_REPAIR=0``, now the flow's default); the closure ECO repairs slew, hold and setup on
extracted parasitics before it routes the whole top again.

5. Detailed route
=================

``do-5_2_route`` on 10 threads from 18:17, up to 24 iterations
(``DETAILED_ROUTE_END_ITERATION``): 37,904 violations after the first
iteration (about 43 minutes, about 33 GB), 5,461 after the second and
4,327 after the third (20:08). It had not ended when this record was
written, and it stops with the session, so the top is not routed yet.

6. CI
=====

A clean clone of commit 305e8fc, with an empty home and ``CI_THREADS=4``
beside the detailed route: 11 of 11 steps in 4,846 s (mutants 3,182 s at
the top and 1,340 s at the slice).

7. What is open
===============

The top's detailed route and final stage, then the closure ECO on the
routed base, the fabric ECO, the hand-off views, both top sign-offs and
``make checks`` on both revisions. The setup that the tree and the global
routes leave (section 3 and 4) is for the closure's repairs on extracted
parasitics; what they leave is not known. The last finished layout of
both levels and its ECO revision is of commit 0bcea51.
