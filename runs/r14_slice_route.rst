==========================================
R14 Slice global and detailed routing
==========================================

``make slice-final SLICE_THREADS=8`` from the clock tree database of R13,
after three changes to the route stage that R13's failures called for: the
router's iterations are cut to 10 a round and leftover gcells are passed to
the detailed router (``-allow_congestion``), the repair after global routing
is skipped (``SKIP_INCREMENTAL_REPAIR = 1``), and so are the flow's
incremental reroutes and the antenna repair, which stopped on the leftover
gcells:

.. code-block:: text

   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   repair_antennas ... Found 0 net violations.
   estimate_parasitics -global_routing
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

ASAP7 has no antenna rules, and with the repairs skipped the reroutes change
no net. Global routing then took 3 minutes 13 seconds and left 82 gcells
over, on M3 and M5 in the mouth of the channel.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          1705090        713394           41.84%             3 /  4 / 82

Timing from the global routes, without repair, read -85.75 ps at SS (TNS
-102.9 ns) and -19.6 ps of hold. The worst setup paths all start at
``slice_index[0]``, the select of the line buses, which reaches its 1,028
gates through a net of 131 loads with a slew of 282 ps, from a register that
the tree clocks 90 ps after the mean. The hold miss is on that register's
own input. The placed database had met this path with 0.1 ps to spare, from
ideal clocks.

.. code-block:: text

     131   94.84   78.07   27.64  619.37 v place9425/Y (BUFx12f_ASAP7_75t_L)
                  282.22   93.90  713.27 v _36323_/A2 (AO21x1_ASAP7_75t_SL)
                                 -85.75   slack (VIOLATED)

Detailed routing started at 03:29. Its first pass ended after about 20
minutes with 24,672 violations, and the run was stopped in the second pass at
03:55, with no prospect of finishing before the session's end. No routed
database, GDS, hand-off view or sign-off run exists from this run.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24672.
   [INFO DRT-0195] Start 1st optimization iteration.

The database of R13 and R14 is built from the slice RTL before run R10, whose
``port_enable`` port and staging queue it lacks; the branch now carries that
RTL, and the next run starts again from synthesis.

Fixes that follow. The select is static in operation, so it can be held in
a few copies of its register along the channel (a change of the slice RTL
that only duplicates a register), or reach the gates through a placed
buffer column beside the crossing cells. The mouth of the channel needs room
for its vertical nets: a partial placement blockage there, or the write
data register placed in the channel. The clock tree of BUFx24 alone and the
4,453 hold buffers (R13) take 545 um2, and with them the slice reaches 55.8%
against 54%; a tree of smaller buffers with less skew cuts both.

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - R13 clock tree
     - R14 global route
   * - setup WNS / TNS at SS
     - -26.1 ps / -0.48 ns (placement parasitics)
     - -85.75 ps / -102.9 ns (global routes)
   * - hold WNS
     - +3.4 ps at FF
     - -19.6 ps
   * - global route overflow
     - 200 to 450, stopped
     - 82
   * - cell area, utilisation
     - 5,720 um2, 55.8%
     - 5,720 um2, 55.8%

Not run: detailed routing to its end, GDS, extraction, views, sign-off.
