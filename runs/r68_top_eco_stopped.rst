==================================================
R68 Fabric ECO on R67, stopped at 550 ps
==================================================

R68 runs the fabric pin and budget ECO (``make eco``) on run R67's base
revision, on 4 threads (``build/logs/s12_eco.log`` and
``build/logs/s12_eco_b.log``). It did not reach a routed database, so the
ECO revision has no database of the current base, and R64's (on R62) is
the last one built.

1. Setup at 550 ps
==================

The first session read the fabric paths at the new budget before moving any
pin:

.. code-block:: text

   [INFO FLW-1101] base pins: fabric ports at 550 ps, setup -69.2 ps, hold 46.1 ps
   [INFO FLW-1101] moved pins, global routes: fabric ports at 550 ps, setup -57.2 ps, hold 43.3 ps
   u_slice0/fab_rsp_data[260] (rsc_slice) 1396.3 1453.5  -57.2 (VIOLATED)
   u_slice3/fab_rsp_data[260] (rsc_slice) 1396.4 1440.8  -44.4 (VIOLATED)

R64 read +41.6 ps on R62's base at the same step. Two things took the
difference, both for hold at the slices' fabric response inputs:

- R67's closure gave the slices' fabric inputs delay cells for hold read
  flat, sized within the setup of the base's 450 ps budget, from lists
  written with R59c's slice (run R67).
- R66's slice has its own delay cells on the worst of the same inputs
  (``fab_rsp_data[260]`` and ``[69]`` among them), which leave it +0.03 ps
  of setup against its own 700 ps input budget.

The resizer's repair then stopped with signal 11 in its buffer removal
(``Resizer::stitchTrees``).

2. Second session
=================

``fabric_pins.tcl`` now steps the base's flat hold cells on a fabric
response path down a size at a time (HB4 to HB1) where setup at 550 ps
misses, and the repair skips buffer removal; ``fabric_repair.tcl`` also
takes those cells to faster threshold voltages. The second session:

.. code-block:: text

   [INFO FLW-1140] 71 size steps down on the delay cells of fabric response paths short of setup
   [INFO FLW-1101] after the delay cells' steps: fabric ports at 550 ps, setup -44.4 ps, hold 43.3 ps
   [ERROR EST-0104] inconsistent parasitics state

The worst paths after the steps are slice 3's inputs with the slice's own
delay cells, and the repair, which R64 never reached, stopped on the
parasitics that the session had read. The run was stopped there.

3. What follows
===============

The window between flat hold at FF and setup at 550 ps on the fabric
response inputs is held by three budgets at once: the slice's (700 ps
outside, 0 ps minimum), the top's flat hold cells, and the ECO's 550 ps.
The closure now keeps 100 ps of setup on the slices' fabric inputs for the
ECO (``TOP_CLOSURE_FABRIC_RESERVE``) and bounds every flat hold cell by
setup read flat (run R67 record), and its lists come from the slice that
the flow builds. Neither change has been laid out, and the ECO's repair
branch still stops on EST-0104. The ECO revision stays open.
