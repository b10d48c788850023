==============================================
R17 Slice routed to GDS on the widened channel
==============================================

The slice from synthesis on commits ba11ac9 to 23b4613: the lower macro row
flipped, the channel widened to 19.95 um (outline 86.454 x 202.23 um), the line
output register left to the placer, the repair after global routing restored,
and the line bus port nets given straight guides after global routing. Stages
on 8 threads: ``make slice-place``, ``make slice-trial-route``, ``make
slice-cts``, then the flow's ``do-route`` (its ``do-5_2_route`` again after the
guide hook, applied to the saved global route database by the hook file
itself), ``do-finish``, ``do-gds``, then ``make slice-views`` and ``signoff run
signoff/rsc_slice.toml`` (4 jobs, 22 minutes).

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - value
   * - cells placed, SLVT share
     - 35,649, 9.6%
   * - utilisation, placed (cells over core less macros)
     - 50.1% (5,476 um2 in 10,932 um2)
   * - setup WNS / TNS at SS, placed
     - -5.48 ps / -0.105 ns (``cmd_in[49]`` to ``cmd_out[49]``)
   * - global route overflow, placed database
     - 0 (M3 54%, M5 29%, M6 36%), 1 min 57 s
   * - setup WNS / TNS at SS after the tree and its repair
     - -5.08 ps / -0.116 ns
   * - clock insertion, slice views (min to max at SS, FF)
     - 320 to 361 ps, 193 to 203 ps
   * - global route overflow after the tree
     - 5 gcells
   * - setup at global route, before the guide hook
     - -87.2 ps on ``line_even_out[481]``: 120 um of wire for a 35 um bit
   * - detailed route
     - 23,025 violations after the first pass, 0 after 26 optimization iterations, 63 min
   * - cell area, utilisation at sign-off
     - 5,928 um2, 54.2%
   * - wire length
     - 440,920 um

Sign-off of the routed slice (``build/signoff/rsc_slice``): routing, DRC,
LVS (metal traced to pins, no deck for ASAP7), macros, antenna, corners,
parasitics, placement, equivalence with the synthesised netlist, gate-level
simulation of all runs, bench, coverage, mutants, crossings, constraints and
exceptions pass. What did not:

.. code-block:: text

   slack   setup/func/SS -43.1 ps, cmd_in[28] to u_fetch_port.fetch_line_q[19]; 273 of 13,445 endpoints
           output_setup/func/SS -26.1 ps, line_select[9] to line_even_out[291]; 682 of 1,220
           hold/func/FF -13.8 ps, fab_rsp_data[269] to u_response_port.response_data[269]; 67 endpoints
   clocks  port_skew/func/SS 69.3 ps against 50, line_select[7] clocked at 527 ps against a mean of 457
   electrical  slew 0.36 ns at scan_lockup11/D against 0.32, 23 pins
   grid    4,112 supply pins on no net: the line bus port buffers that the floorplan adds
   rtl     44 outputs and 2,960 registers unmatched against the RTL, 2,171 RTL registers
           without a partner (u_fetch_port.next_line); equiv and gatesim pass
   power, ir  not run: the workload was named in a form the command does not take
   structure  16 lockup latches and the unread test_mode not yet listed as allowed
   record  no row in runs/signoff.csv

The setup, hold and slew misses are repaired on the routed database by the
ECO stage of run R18. The select copies are clocked 70 ps after the mean
because the tree builder gave them a leaf of their own far out; they drive
output ports only.
