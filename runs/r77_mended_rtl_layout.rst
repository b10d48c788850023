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
R72's RTL). Placement in the frozen outline, 74% of the core's free area
in the flow's count:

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
The register's place comes from ``reset_place.tcl``, and the path sets the
top's timing until that place or a copy of the register beside the port
gate changes it. The tree and the global route were running when this
record was written. They, the detailed route, the closure, the fabric ECO,
the views, the two top sign-offs and ``make checks`` on both revisions are
R77's remaining stages.
