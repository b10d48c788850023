=====================================================================
R84 Scoreboard run pick (review row L45), and the top laid out from it
=====================================================================

R84 mends review row L45 in the order scoreboard (commit b0cf941) and lays
out both levels of the resulting RTL from an empty build (the build folder
of R83 was not kept) in the frozen outline, 489.456 x 222.480 um: the slice
by ``make slice-final slice-views SLICE_THREADS=8`` and its full sign-off,
the top by ``make top-slice-views SLICE_SOURCE=2_floorplan``, ``make
top-synth``, ``make top-place`` at 6 threads and ``make top-cts`` at 10,
then the stock global route stage at 10 threads. The work stopped before
the detailed route.

1. Review row L45
=================

Traffic: ``STREAMS`` 32, MPS 256, R and E at reset, ``rp_cpl_ready`` high;
each slice's fabric port with 63 credits, each returned one cycle after
its request, and a fixed latency per half-line; a 256-byte read at a DW
offset of 4 to 60 bytes, each on a 4 KB page of its own and in a random
stream, offered in every cycle. Over 8,000 cycles after 2,000 of warm-up
the beats came in 98.1% to 99.99% of cycles, depending on the draw.

A trace of the release decisions over one failing window (32 streams,
seed 6, fabric latency 10, 0.9812 beats per cycle) showed 1,565 runs of
four lines and 1,582 runs of one line: each read is a run of its first
four lines and a one-line run in the slice of its first line, so slice 0
holds two of each read's five lines. The round robin took one run of each
stream in turn, so after a sweep of four-line runs came a sweep of
one-line runs, all in slice 0 and on the even bus (14 in a row in the
trace). Slice 0 was read in every cycle of such a sweep, raised write
pressure, and the release paused for three cycles with the even bus's
queue down to one credit and the odd bus's empty; the output went without
a beat for three cycles after it.

Two changes were tried on a copy of the RTL, each at 32 streams on the
same seeds:

- A run releasing two lines in any cycle with both bus credits and no
  pressure on the second line's slice, not only in its first cycle:
  windows still read 0.9858 to 0.9882 on two seeds of six.
- The stream of the last decision staying first while its head request
  has lines left: 1.0000 in every window of seeds 1, 4, 6 and 8, with or
  without the first change.

The second alone is committed (``order_scoreboard.sv``: a registered flag,
set by a decision that leaves its request with lines, lets the round robin
start at the last winner itself). It touches no path of the run register
or the bus credits.

The workload run now offers this traffic at fabric latencies 10, 16 and
20 and judges 0.99 over each 8,000-cycle window and each of its
2,000-cycle quarters. On the RTL before the change, the 32-stream workload
run (seed 1, the slice's design bench) fails it: 0.9919 and 0.9922 with
worst quarters 0.9875 and 0.9860 at latencies 10 and 16, 0.9985 at 20. On
the changed RTL every window and quarter reads 1.0000 at 32 streams
(seeds 1 to 4) and at 8 streams (seeds 1 to 3), and every run of the
sign-off's benches passes at 8 and 32 streams (32 runs); the listed miss,
the parked run at 32 streams (seed 22), still fails. Fetch latency stays 4
cycles and head line to first beat 11; the workload run's throughput
figure reads 100.00%.

The grouped-arrival rates that the workload run prints and does not judge
(8 streams, seeds 1 to 5): halves in random order 0.958 to 0.997 before
the change and 0.952 to 0.992 after; half 0 first 0.743 to 0.817 before
and 0.724 to 0.829 after.

2. Slice
========

``make slice-final slice-views`` from synthesis to views on 8 threads
(about 2 h 20 min); the slice's RTL is that of R77. Its full sign-off
(``signoff run -j 4 signoff/rsc_slice.toml``, without ``--record``, 51 min):

::

  PASS  bench        14 of 14 items passed, 2009 s
  PASS  mutants      2 of 2 items passed, 3034 s
  FAIL  record       17 of 18 items passed, 0 s
          fail power_mw: 60.757, recorded as 58.781 (within 1.18)
  SIGNOFF FAIL rsc_slice (not signed off): 27 passed; failed: record

Every other check passes and every other recorded figure equals the record
(setup +0.034 ps, hold +2.469 ps, 4.4876e+05 um of wire). The power figure
reads the activity of the design's bench, whose workload run (32 streams)
now carries the three windows of 256-byte reads at DW offsets of section 1,
near one beat per cycle for 24,000 more cycles. A full run with
``--record`` on the changed bench is what follows; it has not been made.

3. Top
======

Synthesis: 81,617 cells in the synthesis report. Placement (6 threads):
82,787 cells at the floorplan, 88,318 after the timing repair and 90,384
after detailed placement; the repair started from -282.7 ps and ended at
**-12.4 ps**, TNS -0.131 ns, on the order scoreboard's path from
``ready_poisoned[3]`` through the run length, the eligibility and the pick
to ``queue_lines[0][76]`` (R83 on the RTL before the change: +0.11 ps,
85,686 cells). SLVT 15.2% of the 85,269 standard cells that the threshold report
counts after detailed placement.

Tree (``make top-cts TOP_THREADS=10``, from 19:18, with the slice's final
views): target 412.2 ps set by a combiner slot gate, 304 clock gates, 1,967
gate delay cells; the ungated registers at 514.1 ps at SS and 305.0 ps at
FF (R83: 528.3 and 314.8 against a target of 417.9 ps); slice offsets
-8.9 ps at SS and +9.2 ps at FF (R83: -17.1 and +3.8). The stock setup
repair after the tree started at -248.5 ps (``rp_req_ready``), TNS -30.5
ns, on 2,482 endpoints, and its last line before the stop read:

::

  810* |       9 |     516 |      114 |     19 |    69 |    +0.0% |  -84.886 |   -28717.8 |   -73852.1 |   2482 | slices_active$_SDFF_PN0_/D

(iteration, ..., WNS ps, TNS ps, ..., violating endpoints, worst
endpoint). R83's repair ended at -57.1 ps on 145 endpoints.

4. Where it stopped
===================

The work stopped during the tree's setup repair, before the global and
detailed route. No layout of the current RTL is routed, and no closure
ECO, fabric ECO, project check or top sign-off exists for it; the last
finished layout of both levels and its ECO revision is of commit 0bcea51.
Next: the tree from this placement (about 1 h 10 min at 10 threads), the
global and detailed route (about 3 h), the closure ECO, the fabric ECO,
the views, both top sign-offs and ``make checks`` on both revisions, and
the slice's full sign-off with ``--record``.
