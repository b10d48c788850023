=====================================================
R77 Layout of the mended top RTL, from an empty build
=====================================================

R77 lays both levels out again after the top's RTL changes of review rows
L38 to L42, in ``/work/main`` with its ``build`` a link to an empty folder
on the build machine (the build folder of run R76 was not kept). It runs the
stages that ``make signoff`` runs, in its order and with its settings
(``SLICE_THREADS=8 TOP_THREADS=12 SIGNOFF_CORES=5``; the slice's sign-off on
4 jobs), so that the top's layout starts as soon as its RTL is complete.
Its stages take longer than one working session, and this record gives the
stages reached.

1. Bench on the current RTL
===========================

The mends, each with a bench case that fails on the RTL before it and
passes after it:

.. list-table::
   :header-rows: 1

   * - review row
     - bench case
     - before
     - after
   * - L38, reservation raise
     - ``+test=reserve``: stream 3 below its share after a raise of
       ``R[1]`` to 20 behind held responses
     - stream 1 takes 14 lines of each slice, stream 3 has no fetch 400
       cycles after acceptance, 5 errors
     - stream 1 takes its 2 backed lines, stream 3's four lines fetched
       within 4 cycles; the owed raise completes (20 lines) once the
       responses return
   * - L39, register port reset
     - ``+test=reset``: 12 resets 8 to 107 cycles into a write of 127
       lines, then a read of STREAMS or a write of CONTROL; 5 with no
       access after them
     - 13 errors (wrong first accesses, one ``csr_ack`` while ``csr_req``
       was low), at 8 and 32 streams
     - passes at 8 and 32 streams
   * - L40, table admission
     - ``+test=limits``: four streams cut at once, and one stream parked
       and then cut
     - 253 and 148 requests taken
     - 255 and 255
   * - L41, one-line throughput
     - ``+test=workload``: one-line reads over every stream at fabric
       latencies of 7 and 60
     - 0.744 and 0.662 beats per cycle
     - 0.999 and 0.999 (1.000 at 32 streams)
   * - L42, limit assertion
     - ``+test=limits``: ``E[0]`` lowered from 209 to 56 with 195 entries
       in use
     - the assertion stops the run
     - passes

``signoff run signoff/rsc_top.toml --only lock,design,bench`` on commits
48a40b5 and 373d6b6 (section 3) passes 16 of 16 bench items (12 of 12
runs), and the slice's bench, which builds the top at 32 streams, 14 of 14:

.. code-block:: text

   figures: bench_throughput_pct=99.89 bench_fetch_latency_cycles=4 bench_head_to_beat_cycles=11

The reset run's reservation write resets set the other streams'
reservations to 0 first, since at 32 streams the default reservations
leave spare lines for only 64 of the 127 lines, and the raise now stops
there and is acknowledged after about 70 cycles, before the later resets of
the case. The pressure run's grouped arrivals offer 450 requests, since the
table now takes more of them at once and the 32-stream window fell below
its 200 cycles.

2. The slice
============

The slice's RTL and flow are unchanged, so its layout repeats R76's. Its
sign-off runs the slice's own bench, which builds the current top at 32
streams.

.. code-block:: text

   synthesis to final and views:  16:52 to 18:38 on 8 threads; 0 detailed route violations
   incremental ECO:                62 delay cells, 3 one size larger, 3 one threshold faster;
                                   129 nets in 7 windows
   check-floorplan:                11 passed, 1 open (utilisation 49.2%, pending)

   signoff run -j 4 signoff/rsc_slice.toml:
   figures: ... synth_cells=32471 ... cell_area_um2=5931.3 power_mw=58.765 setup_slack_ns=3.4e-05 hold_slack_ns=0.002469 ...
   mutants: all 96.7% (survivor 22), control 100%; coverage 100.0% lines, 99.4% branches
   SIGNOFF PASS rsc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The sign-off above ran on commit ca036fb's RTL. It ran again on commit
7e34c3b, whose top RTL carries the fields with the links (section 3), on 3
jobs beside the top's second pass: SIGNOFF PASS rsc_slice, 28 passed, with
the same figures, mutants and coverage.

3. The top's base, first pass
=============================

The first pass laid out commit 097438c's RTL, in which the scoreboard kept
each request's first slice and line count in a store of 256 gated
entries, read by the entry of the link read in flight. Synthesis gave
69,368 cells, the four slices and two table macros among them (61,557 for
R72's RTL). Placement in an outline that the floorplan hook sized from the
cell area, 495.396 x 225.180 um (111,554 um2), outside the frozen outline
of 489.456 x 222.480 um (a fault of the hook found in run R79), 74% of the
core's free area in the flow's count:

.. code-block:: text

   global place:       WNS -105.2 ps (timing-driven estimate)
   detailed place:     WNS +0.77 ps (rp_cpl_sop)
   tree and repair:    WNS -24.6 ps (rp_req_ready); 581 hold buffers
   global route:       repair WNS -53.5 ps (slices_active); hold repair stopped at its cap (RSZ-0060)
   final report:       WNS -96.45 ps, u_order_scoreboard/inflight_entry[0] to head_left[1][12]

The worst path of the global route ran from the register of the entry in
flight through the store's 256-way select and the line count's increment
into the head registers (17 cells). A session on the global routes
(``estimate_parasitics -global_routing``) read it at -21.5 ps, behind
``slices_active`` (-72.3 ps, through ``rp_req_ready``'s port gate) and the
splitter's ``next_line`` registers (-37.6 ps), both paths of the previous
RTL too. The detailed route was stopped 8 minutes in, and the RTL changed
at commit 373d6b6: each link in the request table carries its request's
first slice and line count, and the stream's chain head keeps them in a
register, so the scoreboard's load of a waiting request starts from
registers. The bench passes 12 of 12 runs at both levels on it, with
one-line reads over every stream at 0.999 beats per cycle.

4. The top's base, second pass
==============================

Synthesis of commit 373d6b6 gives 68,757 cells (the scoreboard 10,484 and
the request table 15,835, where the first pass had 16,968 and 9,557).
Placement, from 21:23:

.. code-block:: text

   detailed place:    WNS -104.6 ps, TNS -156.9 ps; violating endpoints: rp_req_ready (-104.6 ps),
                      u_request_table/read_link[*] (-0.2 ps)

Every register path meets at placement, and one path misses: from
``slices_active`` to ``rp_req_ready``. The register reaches the
splitter's port gate through about 100 fF of wire and three repeaters (206
ps in one BUFx12f), and the port gate then drives the pin. The first pass,
placed from the same floorplan, read this path at -24.6 ps after the tree.
The register's place comes from ``reset_place.tcl``, which moved it after
global placement to the centre of its loads, held in the west column at
104.5, 11.1 um. Its one load there was the inverter that synthesis put on
its output, which the global placer had left at 289.4, 9.7 um under slice
2, with three of the placer's buffers after it toward the port gate at
25.3, 158.2 um: the path ran 185 um east and back. The second pass was
stopped in the tree's repair, which read -118.8 ps on that path.

5. The top's base, third and fourth passes
==========================================

Commit 1ec4827 traces the register's loads through inverters and buffers,
and moves those with it. The third pass, from 23:01, put the register, its
inverter and the three buffers at the port gate (25.8, 158.4 um). Placed:

.. code-block:: text

   slices_active to rp_req_ready:   +9.8 ps (now from u_request_splitter/peek_stream[0])
   into slices_active/D:            -76.4 ps

The register's input comes from the AND of the four slices' ``fab_active``
outputs and the core reset, placed under slice 2 at 289.7, 7.0 um; slice
3's output there arrives 590.5 ps into the cycle (the core reset's 317 ps
from the west column into slice 3 and 274 ps through it), and the AND's
output 741.6 ps, before 416 um of wire back to the register. The two sides
of the register share about 420 um of wire, and the input side has the
less time, so commit 042d393 puts the register beside the gate that drives
it, held in the column (104.5, 6.7 um), and moves the repeaters between that
gate and the register, and from the register out to its first logic gate,
with it. The third pass was stopped in the tree. The fourth pass, from
23:33, placed:

.. code-block:: text

   into slices_active/D:            +13.5 ps
   slices_active to rp_req_ready:   +40.1 ps
   worst slack of the design:       0.0 ps (no violating endpoint)

6. The top's base, fourth pass, to the end of the base
======================================================

The fourth pass (commit 042d393's flow on commit 373d6b6's RTL) ran the
base to GDS, ``make top-final`` on 12 threads, from 23:33 to 03:37:

.. code-block:: text

   placement:                     WNS 0.0 ps (slices_active/D +13.5 ps, rp_req_ready +40.1 ps)
   tree and repair:               WNS -100.4 ps on 2,106 endpoints before repair, -3.88 ps on 13 after
                                  (1,014 cells resized, 970 of them by threshold; 31 min);
                                  1,320 hold buffers; slices' clock pins -2.3 to -7.4 ps of the top's mean
                                  at SS, +7.3 to +12.9 ps at FF
   global route:                  overflow 0 on every layer, 753,975 um
   global route repair:           WNS -71.4 ps, TNS -15.8 ns, hold -24.5 ps before;
                                  WNS -14.0 ps, TNS -77.7 ps, hold -0.2 ps after (1,031 hold buffers,
                                  the hold repair stopped at its cap, RSZ-0060)
   detailed route:                0 violations, 1 h 48 min on 12 threads, peak 33.8 GB, 599,684 um
   final report (the flow's own parasitics):
                                  setup -17.42 ps, TNS -116.1 ps (u_completion_combiner/read_slot[0][3]
                                  to rp_cpl_data[122]); hold -36.26 ps at scan_out[7] (outlet register
                                  to pin, which the flow's constraints leave to the sign-off's modes)
   cells:                         82,978 without fill and tap cells, 6 macros among them; IR drop 1.79%

R76's base, on the previous RTL, read -48.36 ps and TNS -1.10 ns in its
final report, R61's -11.3 ps. The worst path on the global routes was the
register ``slices_active``'s input (-23.5 ps after repair): the core reset
crosses the die to slice 3 (317 ps to its pin), the slice gates its
``fab_active`` output with it (274 ps through the slice's view), and the
AND of the four outputs then reaches the register in the column.

The base's picture is ``runs/top_floorplan.png`` (``make
floorplan-picture`` on the base's final database).

7. The closure, to its route
============================

``make top-eco`` started at 03:37 on this base. Its four flat sessions and
its repair session ran to the list of changes (``5_closure.cells``) by
04:03:

.. code-block:: text

   flat hold within 10 ps:        func 8,400 endpoints at FF and 17 at SS; shift 837 at FF and 39 at SS
   routed top, func:              setup -17.4 ps, hold -6.7 ps, 20 slew violations
   scan outlets:                  5 delay cells, -3.4 ps early at SS and 30.3 ps late at FF
   after slew and setup repair:   setup +1.7 ps, hold -6.7 ps, 0 slew violations
   hold read flat:                4,138 pins below 5 ps sized for 8 ps, 611 more below 10 ps beside them;
                                  4,742 delay cells, 1,006 of them ahead of a buffer that drives the pin alone;
                                  217 pins short of their need
   func, after every repair:      setup +1.7 ps, hold +4.5 ps; shift +187.9 / +5.0 ps
   to route:                      9,531 cells new, resized or moved; 7,169 nets changed

Of the 217 pins short of their flat hold need, 210 are fabric response
inputs of slices 0 and 1 (``fab_rsp_data`` and ``fab_rsp_tag``), which
need 18.9 to 30.3 ps at FF (median 21.4) and take an HB2 or HB3, the
largest that the setup they keep for the fabric ECO (100 ps) leaves room
for. The func FF session lists 576 of those two slices' fabric response
inputs within 10 ps of flat hold, the worst at -18.2 ps, and 2 of slices 2
and 3's, both above 8 ps. The other 7 are splitter registers behind the
root port's inputs (``admit_stream``, ``port_first_trim``,
``port_last_trim``, ``port_lines[6]``), which need 4.9 to 13.3 ps at FF
and have no setup room for any cell. R76's closure, on the previous RTL,
left 1 pin short. A session on the base's final database with the
slices' FF views and placement parasitics reads hold at
``fab0_rsp_data[101]`` into slice 0 as -40.9 ps and at
``fab2_rsp_data[101]`` into slice 2 as -35.8 ps (the same port buffer,
the slices' clock pins 383.7 and 379.0 ps), while the flat session reads
slice 0's at -10.6 ps (-14.8 ps in shift) and slice 2's above +10 ps; its
flat setup there is 204.4 ps at SS.

A flat session on the base's final netlists and SPEF at FF in func
(``scripts/flat_design.tcl``, 8 threads, 2 min 42 s) traces the
difference: both paths are alike up to the register (the port buffer, the
slice's input HB3 and its port hold HB3; 519.0 and 519.2 ps), but the
register's clock comes at 517.6 ps in slice 0 and at 489.5 ps in slice 2,
so slice 0 reads -10.6 ps and slice 2 +17.7 ps. The tree's own estimate
had put the slices' clock pins within 5.6 ps of each other at FF (+7.3 to
+12.9 ps against the top's mean, the later at slices 0 and 1, and -2.3 to
-7.4 ps at SS). The four slices share one netlist and one SPEF, so the
28 ps lie in the top's routed tree to their clock pins, which the tree
balanced on its estimate; the routed trunk was not itself reported in
this session. The global route's
hold repair had also stopped at its buffer cap (RSZ-0060) with part of the
fabric inputs still short.

The closure's whole route was stopped as it started, since it could not
end within the session, and the machine then timed CI on a clean clone. Its
route, the routed closure's flat check, the fabric ECO, the views, both
top sign-offs and ``make checks`` on both revisions are R77's remaining
stages, after the slices' clock pins are balanced on routed parasitics.

The slice's own checks ran on R77's slice (``make checks``' slice steps by
hand, since the top's final databases did not exist yet): scan shift 16 of
16 chains (6,176 flops, 642 cycles), SLVT share 9.6% of 39,125 cells,
utilisation 54.0% (5,993 um2 of cells; the open item of R66b), and
four-state 13 of 13 control outputs known after reset.
