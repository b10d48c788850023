==================================================
R41 Project checks on placed and trial databases
==================================================

The project's own checks cover what the sign-off command does not measure.
``make checks`` runs them after the flows, and ``make signoff`` calls it last.
Each reads the standard results of the flows under ``build/``, or under
``CHECK_BUILD``. This run exercised them on the databases that exist so far:
the placed slice and top of ``make slice-place top-slice-views top-place`` (four
threads), and clock trees built for trial only. The routed netlists, SPEF and
final databases that the checks are meant for do not exist yet, so no figure
below is a sign-off figure. The table below lists the make targets, their
scripts and their limits.

.. list-table:: Checks and targets
   :header-rows: 1

   * - target
     - script
     - limit
   * - ``check-scan``
     - ``scripts/scan_shift.py`` with ``scripts/netlist.py`` and ``tb/scan_shift_tb.sv``
     - every chain shifts with the length and inversion that the netlist gives, every flop on a chain
   * - ``check-flat-timing``
     - ``scripts/flat_timing.tcl`` (``flat_design.tcl`` reads the levels)
     - setup and hold slack not below zero, both modes, SS and FF, one corner a session
   * - ``check-skew``
     - ``scripts/clock_skew.tcl``
     - mean clock arrival at each slice's flops within 40 ps of the top's
   * - ``check-targets``
     - ``scripts/check_targets.tcl``
     - SLVT at most 32% of cells at each level, slice utilisation at most 54%, channels between slices at most 12 um

1 Scan shift
============

The script traces each chain back from ``scan_out[k]`` through the netlists,
into each slice and out again, and counts scan flops, lockup latches and
inversions. Every ``SDFH`` flop inverts, because the cell has only ``QN``. The
testbench then holds ``scan_en`` and ``test_mode`` high, drives a random bit
on each ``scan_in`` in every cycle and logs ``scan_out`` just before each
rising edge. The lag and inversion at which each output repeats its input are
compared with the trace. Cells are modelled from the kit's Liberty files by
Yosys (functions only, no delay), with the project's clock gate model, and
simulated in Icarus.

On the placed slice (netlist written from ``3_place.odb``) all 16 chains pass.

.. code-block:: text

   chain  flops  latches  parity  simulated  parity  result
       0    381        1       1        381       1  pass
       7    382        1       0        382       0  pass
      15    382        1       0        382       0  pass
   scan: 16 passed, 0 failed; 6098 of 6098 flops on the chains, 638 cycles

The same 16 chains pass on a trial slice netlist with a clock tree (1,141 tree
buffers and clock gates). The run takes 48 seconds.

The top as built fails at once, because its flow stitches no chains and
``scan_out`` is still tied low:

.. code-block:: text

   FAIL  rsc_top: _192__1 (TIELOx1_ASAP7_75t_R) stands on a chain at scan_out[0]
   scan: 0 passed, 1 failed

To time the top's run, a copy of its placed netlist had each ``scan_out[k]``
joined to slice 3's ``scan_out[k]`` by hand. All 16 chains then shift through
the four slices, with 1,524 or 1,528 flops and four lockup latches each, in
6 minutes 29 seconds (1,784 cycles). The check still fails, because the top's
own flops are on no chain:

.. code-block:: text

       0   1524        4       0       1524       0  pass
   FAIL  12644 of 37036 flops stand on no chain
   scan: 0 passed, 16 failed; 24392 of 37036 flops on the chains, 1784 cycles

2 Flat timing and clock arrival
===============================

Each session reads the SS or FF Liberty of all three threshold voltages and
the macros, the slice netlist, the top netlist, the top's SPEF and the slice's
SPEF once for each of ``u_slice0`` to ``u_slice3`` (``read_spef -path``), then
the top's constraints with the clock tree taken as built. The macros inside
the slices get the same 10% derate as the top's own table macro.

The only trees so far are trial ones. The flow's clock tree stage stopped in
detailed placement at both levels (DPL-0036), so the top's tree was taken from
its ``4_1_error.odb``, and the slice's was built in a scratch session with
``clock_tree_synthesis`` alone. Neither was legalised or repaired, and both
carry placement parasitics (``estimate_parasitics -placement -spef_file``).
The checks ran through with ``CHECK_BUILD=build/dev/cts FLAT_STAGE=4_cts``
and failed, as they must on such trees.

.. code-block:: text

   level        flops     mean      min      max  insertion   offset
   top          12562  10756.2   8614.5  11883.8    10756.2
   u_slice0      6103   8319.6   8151.7   8439.8      658.7  -2436.6
   u_slice1      6103   9242.1   9076.0   9364.1      649.8  -1514.1
   u_slice2      6103   5409.6   5243.7   5531.7      650.6  -5346.6
   u_slice3      6103   1558.9   1387.3   1675.3      705.0  -9197.4
   clock skew: 0 passed, 4 failed; func mode at SS, offsets against the top within 40 ps

   FAIL  setup func SS  worst -10155.0 ps, total -26468.779 ns, least allowed 0.0 ps
   FAIL  hold  func SS  worst -9988.7 ps, total -43252.847 ns, least allowed 0.0 ps
   FAIL  setup func FF  worst -5759.7 ps, total -13286.669 ns, least allowed 0.0 ps
   FAIL  hold  func FF  worst -6097.0 ps, total -25094.654 ns, least allowed 0.0 ps
   FAIL  setup shift SS  worst -1931.1 ps, total -92.423 ns, least allowed 0.0 ps
   FAIL  hold  shift SS  worst -11438.0 ps, total -7788.961 ns, least allowed 0.0 ps
   PASS  setup shift FF  worst 1861.5 ps, total 0.000 ns, least allowed 0.0 ps
   FAIL  hold  shift FF  worst -6992.6 ps, total -5066.829 ns, least allowed 0.0 ps

The top's tree stage inserted 1,894 delay buffers while balancing latency
(CTS-0036), and its flops are clocked 10.8 ns after the root on average, the
slices' flops between 1.6 and 9.2 ns. Why the tree builder balanced to such a
latency was not examined here. The worst setup path runs from the scoreboard
to slice 3 and the worst hold path back from slice 3, which matches the
offsets. Insertion inside each slice is 650 to 705 ps at SS and
333 to 359 ps at FF, with a tree of BUFx4 cells only. The figures show that
the checks read both levels and the four copies, and nothing about the
design's clocks. Setup and hold are judged at both corners, although SS
decides setup and FF hold. The four timing sessions took 20 minutes on four
threads, the two clock sessions 6 minutes 23 seconds.

3 Targets
=========

On the placed databases (``TARGETS_ODB`` set to each ``3_place.odb``) the
target check gives the figures below. The slice's utilisation misses, as the
floorplan check already shows at placement.

.. code-block:: text

   PASS  slvt_share   slice: 9.2% of 33950 cells (RVT 23320, LVT 7522, SLVT 3108), at most 32%
   FAIL  utilisation  71.5% (cells 5231 um2, core 13820 um2 less macros 6505 um2), at most 54%
   PASS  slvt_share   top: 13.6% of 95207 cells (RVT 62388, LVT 19885, SLVT 12934), at most 32%
   PASS  channels     4 slices, channels between them 7.96, 7.96, 7.96 um, at most 12 um; out of range: none
         south of the slices 12.10 um, north 6.26 um

Each level stays under 32% of SLVT, so the design as a whole does too. The
utilisation figure uses the same sums as the floorplan check
(``scripts/cell_area.tcl``), and the SLVT counts come from the flow's own
report (``flow/common/vt_report.tcl``).

4 Seen to fail
==============

Each check was run once on a bad input. Every run below exited with status 1.

.. list-table:: Failing inputs
   :header-rows: 1

   * - check
     - input
     - output
   * - scan
     - placed slice netlist with one flop's ``SE`` tied low
     - ``12    381        1       1          0    lags  FAIL``, ``scan: 15 passed, 1 failed``
   * - scan
     - placed slice netlist with the lockup latch of chain 3 bypassed
     - ``FAIL  rsc_slice: the chain at _05663_ ends on \u_fetch_port.g_queue_entry[4].address_q[41]$_DFF_P_ (SDFHx1_ASAP7_75t_R), not a lockup latch``
   * - scan
     - placed top netlist, chains not stitched
     - ``FAIL  rsc_top: _192__1 (TIELOx1_ASAP7_75t_R) stands on a chain at scan_out[0]``
   * - scan
     - a netlist with a statement the parser does not know
     - ``FAIL  ...: statement not understood: garbage (``
   * - scan
     - a netlist that does not exist
     - ``FAIL  netlist .../dev/missing.v does not exist``
   * - flat timing
     - trial clock tree databases
     - ``FAIL  setup func SS  worst -10155.0 ps, total -26468.779 ns, least allowed 0.0 ps``
   * - flat timing
     - slice SPEF cut off after 5,000 lines
     - ``Error: 1670 .../4_cts.spef line 5001, syntax error``
   * - flat timing
     - a build folder without netlists
     - ``FAIL  .../rsc_slice/results/asap7/rsc_slice/base/6_final.v does not exist``
   * - clock skew
     - trial clock tree databases
     - ``clock skew: 0 passed, 4 failed; func mode at SS, offsets against the top within 40 ps``
   * - clock skew
     - ``FLAT_CORNER=TT``
     - ``FAIL  corner TT is neither SS nor FF``
   * - targets
     - placed slice with every cell swapped to its SLVT twin
     - ``FAIL  slvt_share   slice: 100.0% of 33950 cells (RVT 0, LVT 0, SLVT 33950), at most 32%``
   * - targets
     - the slice's database checked as the top
     - ``FAIL  channels     0 slices, channels between them  um, at most 12 um; out of range: none``
   * - targets
     - a top database that does not exist
     - ``FAIL  database 'build/rsc_top/results/asap7/rsc_top/base/6_final.odb' does not exist``

The inputs were copies under ``build/dev``, edited by hand or by a short odb
loop. With one flop taking ``D`` in place of ``SI``, chain 12 no longer
repeats its input at any lag. The trace follows ``SI`` and never reads
``SE``, so only the simulation sees this fault.

5 Not checked
=============

No check has run on a routed database, because none exists yet. The slice's
and the top's clock tree stages both stopped in detailed placement (DPL-0036)
in this run, so the flat timing and clock arrival figures come from trees
that were not legalised or repaired, with placement parasitics. The top's
chains through its own flops are not built yet, so the scan check on the top
fails.
