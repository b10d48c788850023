======================================================
R13 Slice clock tree and global route, crossing column
======================================================

The slice went through placement, clock tree and global routing in stages
(``make slice-place``, ``make slice-cts``, ``make slice-route``, all with
``SLICE_THREADS=8``), with the crossing cells of R12 rearranged: output
buffer and gate against the west side of the channel, a BUFx3 input buffer
against its east side, all three held in place.

Placement
---------

Placement took 8 minutes 55 seconds and met timing at SS from placement
parasitics with ideal clocks: +0.12 ps, no failing endpoint. The worst path
is now the select of the line buses, ``slice_index[0]`` through a buffer
tree of 1,028 loads to a line bus output, and no longer a crossing.
Utilisation is 50.2% (5,148 um2 of cells). SLVT is 9.5% of 33,810 cells.
Each line bus bit crosses in 106 to 108 ps (slack +12 to +14 ps on bits 0,
100, 200, 307, 400 and 511 of the even bus):

.. code-block:: text

   6.8   43.9   23.9  223.9 v line_odd_in[307] (in)
   2.3   13.9   26.9  250.7 v line_odd_in_buffer307/Y (BUFx3_ASAP7_75t_SL)
   1.3   17.7   24.4  275.1 v _35450_/Y (AO21x1_ASAP7_75t_SL)
  11.5   21.1   22.2  297.4 v line_odd_out_buffer307/Y (BUFx6f_ASAP7_75t_SL)
         34.2    9.1  306.4 v line_odd_out[307] (out)
                       13.6   slack (MET)

A global route trial on the placed database showed that M6 over the macros
was still the limit (overflow 19,594 with a region adjustment of 0 over the
four macros, which did not lift the 6-track capacity of a gcell there). With
M6's adjustment set to 0 for the whole layer the trial fell to 41, all of it
on M3 and M5 in the row where the channel meets the south region.

Clock tree
----------

``PRE_CTS_TCL`` sets the clock wire estimate to M5's resistance. The tree
builder used BUFx24 throughout (441 of them), clocked the registers at 335
to 400 ps at SS (median 370 ps, ungated 355 to 399, gated 335 to 400) and
the 16 clock gates at 175 to 249 ps. It put the five macros and the clock
gates on one macro tree, and the macros came out at 370 to 383 ps, within
the registers' spread. Hold at FF on every macro input then met without
taking the macros' clocks from higher up the tree: the write data reach the
macros through the channel, and the worst macro input had +9.4 ps after
repair (``wd_in[96]`` of bank 1, half 0). Of the 4,453 hold buffers that the
stage inserted, 63 drive a macro pin; the rest lie on scan links and on
fabric input paths, where the registers' spread of about 65 ps must be
covered.

.. code-block:: text

   [INFO RSZ-0094] Found 1796 endpoints with setup violations.
       final |  ...  |   -3.905 |     -577.4 |     -221.8 |    116 | line_odd_out[507]
   [INFO RSZ-0046] Found 2590 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

After hold repair the setup slack at SS read -26.1 ps (TNS -0.48 ns), on
fabric inputs to the response register, which early registers and hold
buffers had both lengthened. Cell area rose to 5,720 um2 (41,080 cells),
55.8% of the free core: the hold buffers took 325 um2 and the tree about
220 um2.

Global route
------------

With the platform's quarter held back on M3 and M5, the router's three
rounds of 30 iterations ended at 200 to 450 gcells over, all in the mouth of
the channel at the foot of the macro stack (y = 108 um), which every net
between the channel's datapath and the south region crosses, and along one
row of M6 straps (y = 162 um). The run was stopped. A trial with 15% held
back on M3 and M5 left 30. The flow then ran with 10% held back on the
vertical layers and ``-allow_congestion``, and the router left 22 gcells
over (M3 6, M5 16), all in the mouth row.

The flow's repair after global routing then reroutes incrementally, and that
reroute took leave of no gcell:

.. code-block:: text

   global_route -end_incremental -congestion_report_file .../congestion_post_repair_design.rpt
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

It stopped after 37 minutes without a routed database. Run R14 routes the
same clock tree database without that repair.

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - placed
     - clock tree
   * - setup WNS / TNS at SS
     - +0.12 ps / 0
     - -26.1 ps / -0.48 ns
   * - hold WNS at FF
     - not timed (ideal clocks)
     - +3.4 ps (margin 10 ps not reached on all)
   * - cells, cell area
     - 33,810, 5,148 um2
     - 41,080, 5,720 um2
   * - utilisation
     - 50.2%
     - 55.8%
   * - hold buffers, on macro pins
     - 
     - 4,453, 63
   * - clock buffers and inverters
     - 
     - 769 (441 BUFx24)

Not run in R13: detailed routing, extraction, sign-off.
