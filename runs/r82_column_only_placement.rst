=========================================================
R82 Global placement held to the column
=========================================================

R82 (commit 440b06d) places the top's current RTL with the whole die east
of the column blocked for global placement and the reset control at the
centre of its real loads, builds the tree with the scan chains ordered
again by clock leaf (``scan_reorder.tcl``), and starts the global route
(``make top-place TOP_THREADS=12``, then ``do-cts`` and ``do-5_1_grt`` at
12 threads).

1. Placement
============

Global placement at 61.1% utilisation in 4 min 42 s; every top cell in the
column (``runs/top_floorplan.png``). The reset control went to the centre
of 1,709 loads (33.5, 165.6 um). Repair after legalisation ended at WNS
-101.9 ps on 3 endpoints (TNS -0.10 ns), all on ``slices_active``, whose
driving gate ``_192_`` (the AND of the four slices' ``fab_active``) now
stands in the column at (66.9, 12.8) um; 85,681 cells, SLVT 17.4%.

2. Tree
=======

::

   [INFO FLW-1263] target 407.7 ps set by u_completion_combiner/g_bus\[0\].g_slot\[2\].u_slot_gate/u_icg; gated registers' mean 364.6 ps
   [INFO FLW-1258] 2073 gate delay cells; ungated registers at 508.3 ps at SS and 304.7 at FF; beyond 6 ps of the target, 0 groups early (earliest by 5.4 ps) and 63 late (latest by 8.7 ps)
   [INFO FLW-0988] 14 delay buffers ahead of the top, slice offsets -5.2 ps at SS and +8.9 at FF
   [INFO FLW-1268] scan chains: 16 top parts with 18328 flops ordered by clock leaf; leaf changes along them 14745 before, 2575 after; 58 repeaters left without load removed
   final | 5 | 1415 | 74 | 11 | 61 | +0.0% | -120.294 | -10188.8 | -26380.5 | 1102 | slices_active$_SDFF_PN0_/D
   [INFO FLW-0970] scan hold round 6: 13 scan inputs short, 1093 buffers in all
   [INFO RSZ-0032] Inserted 1107 hold buffers.
   [INFO RSZ-0032] Inserted 266 hold buffers.

The scan inputs took 1,093 buffers (R80: 16,243), the stock hold repair
met its margin with 1,373, and the stage ended at 93,294 cells (R80:
110,355) in 51 min. A session on ``4_cts.odb`` (placement estimates) read
WNS -129.0 ps and TNS -58.6 ns:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst (ps)
     - endpoints
   * - reset synchroniser through slice 2's ``fab_active``
     - ``slices_active``
     - -129.0
     - 1
   * - ``u_credit_pool/below``
     - head ``next_line_q``, ``page_q``, ``remaining_q``, ``low_q``
     - -80.0
     - 1,036
   * - ``rp_req_hdr``
     - ``u_request_splitter/port_lines``
     - -36.8
     - 5
   * - slice 3's event output
     - ``u_order_scoreboard/ready_hit``
     - -35.1
     - 24

3. Global route
===============

::

   M2  961569  306101  31.83%  2 / 0 / 10059
   M4  1003043 243561  24.28%  4 / 0 / 1261
   M6  632839  103477  16.35%  3 / 0 / 7004
   Total       5492512 1436606 26.16% 9 / 3 / 18712
   [INFO GRT-0018] Total wirelength: 1031685 um
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 10,380 gcells in the congestion report, 10,181 have no capacity:
they lie over slice 0 (x 100 to 200 um, most at y 60 to 80 um), on the
fabric response data nets (8,181 entries), buffer nets (5,885) and
``rp_cpl_data`` (633). The column itself does not overflow. The cause,
not yet traced when this record was written, lies in where the stages
after global placement put the fabric ports' buffers and the repair's
buffers once the blockage had kept global placement out of the channels;
the next step is to read the fabric response nets' buffers in
``5_1_grt-failed.odb``. Wire length rose from 916,887 um (R80) to
1,031,685 um.
