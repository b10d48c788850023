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

``signoff run signoff/rsc_top.toml --only lock,design,bench`` on commit
48a40b5 passes 16 of 16 bench items (12 of 12 runs):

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

3. The top's base
=================

Synthesis of the current RTL gives 69,368 cells, the four slices and two
table macros among them (61,557 for R72's RTL). The scoreboard's store of
review row L41 is 2,048 flops behind 256 clock gates. Placement in the
frozen outline, 74% of the core's free area in the flow's count:

.. code-block:: text

   global place:      WNS -105.2 ps (timing-driven estimate)
   resize and repair: WNS +0.37 ps
   detailed place:    WNS +0.77 ps on rp_cpl_sop, the scan ports' -11.4 ns of TNS aside
