=========================================
R03 Slice placement on the first RTL
=========================================

The slice flow ran to detailed placement on the first slice RTL (four threads,
SS and FF corners, ideal clocks, placement parasitics). Four variants decided the
synthesis and floorplan settings.

.. list-table:: Placed figures
   :header-rows: 1

   * - variant
     - cells
     - cell area (um2)
     - utilisation
     - SLVT
     - WNS (ps)
     - TNS (ns)
     - global-route overflow
   * - hierarchical, all Vt in synthesis, halo 2 um
     - 35,947
     - 5,271
     - 72.1%
     - 30.3%
     - -95.2
     - -52.2
     - not run
   * - flat, RVT and LVT in synthesis, halo 2 um
     - 32,770
     - 5,134
     - 70.2%
     - 9.8%
     - -100.7
     - -44.8
     - 15,688
   * - as above, outline 80 x 211 um
     - 33,310
     - 5,201
     - 50.2%
     - 8.8%
     - -118.9
     - -56.9
     - 42,936
   * - as above, halo 1 um, outline 80 x 173 um (kept)
     - 33,112
     - 5,118
     - 70.0%
     - 9.9%
     - -68.6
     - -32.0
     - 14,128

The slack figures above were taken with ``slice_id`` cut from timing. With the
committed constraints the kept variant read -2,074 ps, and every failing path
started at ``slice_id``, which selected bus fields and release commands
unregistered. Hold at FF was +2.8 ps with ideal clocks.

With ``slice_id`` cut, the failing classes were the feedthroughs (line buses
-68.6 ps on 1,028 paths, command bus -32.7 ps, event bus -28.8 ps) against the
plan's 120 ps, ``rst_n`` to about 100 registers (-33.5 ps), and one internal
path in the fetch port (-15.5 ps). The worst feedthrough took 191 ps: 51 ps of
wire from the pin to its input buffer, a BUFx12f, an AO21x2 and a BUFx6f.

Fixes that followed (run R05): ``slice_id`` and ``rst_n`` are registered at the
slice edge, and each crossing is budgeted at 150 ps (review row L2). The
utilisation miss stays open: a taller outline reached 50% but tripled the
overflow, which sits on M6 over the buffer macros, where the line bus pins run.
Scan: 16 chains of 380 or 381 flops, each ending in a DLLx1 lockup latch, all
6,095 flops traced. Clock tree, routing and the full sign-off were not run.
