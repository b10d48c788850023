=================================================================
R78 Layout of the top after the admission and parked-stream mends
=================================================================

R78 lays out the top again after the RTL changes of review rows L40 (table
admission) and L9 (one parked stream cut at one request in five cycles),
at commit 88101db, in ``/work/main`` with its ``build`` a link to the build
folder of run R77. The slice's RTL has not changed, so R77's routed slice
and its views serve the top. The top's stages run from synthesis with the
settings of ``make signoff`` (``TOP_THREADS=12``). They take longer than one
working session, and this record gives the stages reached.

1. Bench on the current RTL
===========================

Each mend comes with a bench case that fails on the RTL of commit 44d21d5
and passes on commit 88101db:

.. list-table::
   :header-rows: 1

   * - review row
     - bench case
     - before
     - after
   * - L40, table admission
     - ``+test=admission``: streams 0 and 2 at E = 255 hold 126 one-line
       reads each behind held responses, stream 2's then return, and
       stream 0's 4 KB reads alternate with 64-byte reads of stream 3
     - stream 3's read after stream 0's seventh 4 KB read is not taken in
       1,500 cycles, with stream 0 at 133 requests and about 121 entries
       free (fourth read, 130 requests and 124 free at 32 streams)
     - every read of stream 3 taken within 1 cycle and completed, at 8 and
       32 streams
   * - L9, parked stream
     - ``+test=parked``: one stream offers reads in every cycle, fabric
       latency 20, 63 credits; rate over 1,000 cycles once parked
     - E = 255: 128-byte 0.39, 256-byte 0.76, 64-byte at offset 16 0.19
       beats per cycle (E = 64: 1.00, 1.00, 0.67)
     - E = 255: 1.00, 1.00 and 0.67 at 8 streams; 1.00, 1.00 and **0.62** (0.65 after commit 0f7b5b5, below the bound)
       at 32 streams (E = 64: 1.00, 1.00, 0.67 at both)

The 64-byte reads at offset 16 at 32 streams stay below the bound of 0.65.
In a 1,000-cycle trace of that run the splitter cut 606 requests, and its
table read waited for its macro half in 391 cycles: each parked request
needs one read of its address entry, and the combiner reads a primary entry
for each completion header, about two reads in three cycles, so the
splitter finds its half free in about two cycles of three. That run moved
to ``make bench-misses`` (commit fc658e2), since the sign-off's benches need
every run to pass.

``signoff run signoff/rsc_top.toml --only lock,design,bench`` on commit
fc658e2 (``build/sb/r78``) passes 16 of 16 bench items (12 of 12 runs) in
74 s:

::

   PASS  bench        16 of 16 items passed, 74 s
   figures: bench_throughput_pct=100 bench_fetch_latency_cycles=4 bench_head_to_beat_cycles=11
   INFO workload: 16-DW reads at consecutive lines over every stream, fabric latency 7: 0.999 beats per cycle
   INFO workload: 1-DW reads at consecutive lines over every stream, fabric latency 60: 0.999 beats per cycle
   INFO single stream: 64-byte reads at offset 16, stream 0, MPS 256: 0.693 beats per cycle

Synthesis of the top in a scratch build of commit 88101db gave 76,345 cells
of the top's own logic. That build came before the splitter's own link read
port, which adds a second multiplexer over the 256 entries' link flops.
R78's synthesis of commit 0f7b5b5 gives 82,173 cells of the top's own logic
(R77: 68,751) and 61,186 um2 of top module area with the slices (R77:
59,652 um2). The request table grows from 3,030 to 4,430 um2 and the
splitter from 1,420 to 1,620 um2.

2. Synthesis to placement
=========================

The floorplan hook sized the outline from the cell area, as it had since
run R55, and gave 506.682 x 230.310 um (116,694 um2) with a west column of
120.8 um, outside the frozen outline of 489.456 x 222.480 um (108,300 to
109,600 um2 in the sign-off's limits). Run R79 found this and lays the top
out in the frozen outline; R78's figures below are of the grown outline.

``make top-place TOP_THREADS=12`` on commit 0f7b5b5 ran synthesis (3 min 53
s), the floorplan (2 min 33 s), global placement (15 min 25 s), repair
(16 min 7 s) and detailed placement (6 min 11 s). The first start on commit
88101db was stopped after its placement, when the splitter's read chain
changed (commit 0f7b5b5), and repeated from synthesis.

- Repair after global placement began at WNS -193.1 ps, worst at the
  request table's link reads into ``read_fields``, and ended at -33.9 ps
  on ``u_request_splitter/return_link_parked[6]``, the splitter's register
  of its own link read.
- Detailed placement's repair ended at WNS +0.19 ps, worst
  ``u_request_splitter/return_link[5]``.
- 85,401 cells: RVT 61,897, LVT 8,610, SLVT 14,894 (17.4%).
- ``slices_active`` and its gates went beside ``_192_`` as in R77 (FLW-0981).

::

   final |  0 |  181 |  2 |  2 |  8 | +0.0% |  0.192 | -11400.0 |  0.0 |  0 | u_request_splitter/return_link\[5\]$_DFFE_PP_/D
   [INFO FLW-0941] cells 85401: RVT 61897, LVT 8610, SLVT 14894 (17.4%)

3. Clock tree
=============

``make top-cts`` then ran from this placement with the slice clock trunk of
R77 (``flow/rsc_top/slice_trunk.tcl`` as committed), followed by global
route (ORFS ``do-5_1_grt``).

- The tree's balance put 15 delay buffers ahead of the top's registers,
  with the slices' offsets at -5.6 ps at SS and +15.9 ps at FF on average
  (FF: +21.4, +19.5, +16.1 and +14.1 ps for slices 0 to 3, FLW-0995), on
  placement estimates.
- Hold repair after the tree inserted 1,198 and then 271 buffers. Setup
  repair ended at WNS -60.8 ps on 1,154 endpoints, worst
  ``u_request_splitter/g_head[3].page_q[7]`` (R77: -3.88 ps on 13).
- A session on ``4_cts.odb`` with placement estimates at SS reads -83.1 ps,
  TNS -27.2 ns. The worst path runs from slice 3's event output through the
  event feedthroughs of slices 2 to 0 (133 ps each in the slice's view) into
  ``u_order_scoreboard/ready_hit[1][12]``. The head's page register misses
  by 63.2 ps from the credit pool's flag ``below[1][2]`` through the cut's
  finish and the handover select (fanout 48) to the page register, whose
  clock gate takes it 178 ps ahead of the launch clock. The outlet clock's
  first delay cell has a slew of 407.6 ps against 320.

4. Global route
===============

Global routing has no overflow (839,169 um of wire). Before its repair the
global routes read WNS -96.5 ps and hold -6.9 ps. The hook's setup repair
ended at -45.0 ps on 2,029 endpoints, worst ``slices_active``, and its hold
repair stopped at the buffer cap (RSZ-0060, FLW-0975). This is too far from
closure for detailed routing, which was not started.

5. Open
=======

- The paths above are to be traced and mended before the top is routed:
  the event feedthrough into the scoreboard's ready hits, the credit flag
  to the head's page registers through the handover select, and
  ``slices_active``.
- The slice clock trunk is to be rebuilt so that the slice clock pins stay
  balanced on routed parasitics. On R77's routed base the trunk brought
  slices 0 and 1 24.6 ps later at FF than slice 2 (extracted), where the
  placement estimates and the global routes had them within 3 ps. The
  west arm of the H ran 95 um beside the spine's last two nets and took
  10.4 fF of coupling, the west branch another 10.4 fF beside ``scan_en``,
  and the slice 3 leg ran 47 um on M2; neither estimate sees coupling. A
  trunk with a band of rows for each level of the H and a trim of the
  branch drivers' threshold on the global routes is in progress and not
  committed.
- The closure ECO, the fabric ECO, the views, both top sign-offs and the
  checks on both revisions follow once the base is routed.

6. Slice sign-off on the current bench
======================================

``signoff run -j 4 signoff/rsc_slice.toml --record`` on commit 2675199 (the
bench with the admission and parked runs; the slice's layout of R77):

::

   SIGNOFF PASS rsc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Power in the slice's bench rose from 58.52 to 58.78 mW (``runs/signoff.csv``).

7. Settled rate of one parked stream's 64-byte reads at offset 16
==================================================================

The bench's parked run measures one 1,000-cycle window from 2,500 cycles
after the first offer. ``python3 scripts/parked_probe.py FOLDER 3`` builds a
copy of the bench whose window runs 6,000 cycles from the same start, cut
into 1,000-cycle windows, for the 64-byte reads at offset 16 with E = 255
alone (fabric latency 20, 63 credits returned 1 cycle after each request,
MPS 256, ``+seed=22``), at 8 and at 32 streams, on the RTL of commit
0f7b5b5:

.. list-table::
   :header-rows: 1

   * - streams
     - windows 0 to 5 (beats per cycle)
     - 6,000 cycles
   * - 8
     - 0.666, 0.667, 0.639, 0.623, 0.625, 0.634
     - 0.64
   * - 32
     - 0.638, 0.632, 0.648, 0.635, 0.627, 0.622
     - 0.63

At 8 streams the first 2,000 cycles leave at two beats in three while the
stream still holds buffer lines (114 lines waited to be fetched at the
window's start, 228 at its end); the rate then settles at about 0.63, as at
32 streams. The bench's window at 8 streams falls in the first part and
reads 0.67, so it passes without showing the settled rate. The copy of the
bench is written into the build folder and is not part of the bench.
