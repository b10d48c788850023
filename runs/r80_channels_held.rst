=========================================================
R80 South channel held, gates on a near leaf
=========================================================

R80 lays out the top's current RTL (unchanged since R79) in the frozen
outline with R77's routed slice and its views, from synthesis with the
settings of ``make signoff`` (``make top-place TOP_THREADS=12``, then the
ORFS stages ``do-cts`` and ``do-5_1_grt`` at 12 threads). It tests two
changes against R79 (commit a9b08fe).

1. Why
======

A session on R79's tree database, with the clock nets' non-default rules
taken off and the global route allowed to finish with congestion, found
every overflowing gcell in the 12 um passage between the west column and
the south channel, at x 110 to 120 um:

::

   M6  632839  95566  15.10%  3 / 0 / 6912
   Total      5492527 1235212 22.49%  8 / 5 / 7052

Global placement had spread 4,129 request table cells (850 um2) from the
full column into the south channel's rows under slices 0 and 1, and their
nets to the column crossed the passage beside the root port's completion
pins under slice 0.

The same database showed why one slot of the combiner came 164 ps late:
the tree builder had hung its clock gate, at (96.2, 172.0) um among the
other slot gates, on a leaf at (198.0, 9.7) um in the south channel, and
the wire repair put two buffers on the 226 um between. About 500 scan
inputs on that slot missed hold by 300 to 392 ps.

2. Changes
==========

- ``post_pdn.tcl`` blocks the south channel east of the column for global
  placement, and ``post_global_place.tcl`` removes the blockage before
  the port buffers are placed.
- ``gate_balance.tcl`` moves a clock gate whose tree buffer lies over
  40 um away to the nearest leaf that drives other gates and removes the
  wire buffers left without load, and takes the latest group's level as
  the target, since the twelve slots' 6,156 registers stayed 25 to 32 ps
  after the gated registers' mean on R79.

3. Placement
============

Global placement at 55.6% utilisation (R79: 48.3%) in 4 min 2 s; no
request table cell under the slices. Repair after legalisation ended at
WNS -15.7 ps on ``slices_active`` (2 endpoints); 86,159 cells, SLVT 17.6%.

4. Tree
=======

::

   [INFO FLW-1262] u_completion_combiner/u_data_gate/u_icg moved from a tree buffer 45.6 um away to clknet_leaf_53_clk, 25.2 um away
   [INFO FLW-1262] u_request_table/g_link\[172\].u_link_gate/u_icg moved from a tree buffer 57.3 um away to clknet_leaf_26_clk, 1.8 um away
   [INFO FLW-1263] target 456.3 ps set by u_completion_combiner/g_bus\[1\].g_slot\[4\].u_slot_gate/u_icg; gated registers' mean 381.9 ps
   [INFO FLW-1258] 3222 gate delay cells; ungated registers at 572.5 ps at SS and 341.3 at FF; beyond 6 ps of the target, 1 groups early (earliest by 7.6 ps) and 62 late (latest by 8.5 ps)
   [INFO FLW-0988] 11 delay buffers ahead of the top, slice offsets -6.1 ps at SS and +13.7 at FF
   final | 6 | 1244 | 73 | 9 | 70 | +0.0% | -53.591 | -10245.9 | -15705.5 | 953 | u_request_splitter/g_head\[5\].page_q\[12\]$_DFFE_PP_/D
   [INFO FLW-0970] scan hold round 6: 49 scan inputs short, 16243 buffers in all
   [INFO RSZ-0032] Inserted 1234 hold buffers.
   [INFO RSZ-0032] Inserted 298 hold buffers.

The gate groups came within 8.5 ps of the target (R79's second tree: 86
groups late by up to 175.4 ps), and the stock hold repair met its margin
with 1,532 buffers (R79: 5,971, stopped at its cap). Setup repair ended at
-53.6 ps on 953 endpoints (R79: -22.0 ps on 282), and the scan inputs took
16,243 buffers (R79: 11,802); the stage ended at 110,355 cells in 44 min.

A session on ``4_cts.odb`` (placement estimates) read WNS -75.3 ps and TNS
-39.9 ns. The worst paths run from the credit pool's flags to the
splitter's head registers:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst (ps)
     - endpoints
   * - ``u_credit_pool/hold_stream``, ``config_state``
     - head ``page_q``, ``next_line_q``, ``low_q``, ``remaining_q``
     - -75.3
     - 1,005
   * - ``rp_req_hdr``
     - ``u_request_splitter/port_lines``
     - -40.9
     - 6
   * - ``u_completion_combiner/read_slot``
     - ``rp_cpl_data``
     - -40.5
     - 96
   * - slice 3's event output
     - ``u_order_scoreboard/ready_hit``
     - -25.9
     - 22

On the worst one the launch register's clock, on the ungated tree, came at
908.4 ps at SS with the late derate, through 14 delay cells at the
ungated root and six levels of the register tree with 54 to 76 ps a
stage; the head register's came at 719.1 ps with the early derate, behind
its gate; 44.2 ps of that comes back as common path.

A scan input between two slots showed why the scan inputs took more
buffers: the combiner holds bit i of each slot side by side, the chain's
snake steps from slot to slot, and each step's capture clock came about
60 ps after its launch clock at FF past their common leaf (four levels of
each slot's tree, with the derates).

5. Global route
===============

::

   M2  961451  267131  27.78%  3 / 0 / 302
   M4  1003043 201558  20.09%  3 / 1 / 418
   M6  632839   98306  15.53%  3 / 0 / 6924
   Total       5492394 1257023 22.89% 10 / 5 / 7846
   [ERROR GRT-0116] Global routing finished with congestion.

The passage is clear. Of the 875 gcells in the congestion report, 821
have no capacity: they lie over slice 0, where the top has no horizontal
track. With the south channel held, global placement had spread 973
completion combiner cells into the north channel above slices 0 and 1, up
to x 235 um: slot registers whose clock nets and wire buffers run back to
the column across slice 0 (``clknet_2_3_0_..g_slot[2].slot_clock`` at
y 107 um, two wire buffer nets at y 34 and 162 um) and into slice 0's
north-west corner beside its line bus pins (x 111 to 130 um, y 198 to
221 um).

6. What followed
================

Run R81 holds the north channel east of the column as well, and orders
each chain's top part again by clock leaf after the tree
(``scan_reorder.tcl``). In a session on R80's balanced tree the reorder
cut the leaf changes along the chains from 14,588 to 2,415 and the scan
inputs short of the 4 ps margin from 9,946 to 1,106.
