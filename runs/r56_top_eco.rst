==================================================
R56 Fabric pin and budget ECO on the routed top
==================================================

The ECO of the specification's section 14 was run on a copy of run R38's
routed top (``6_final.odb``, its SPEF and SDC), with the slice views of run
R37, on 4 threads. The stages are those of ``make eco`` (``eco/eco.mk``),
started one at a time through the same ORFS ``run`` targets, since the copied
base has no flow history for make to trust. Logs are under
``build/logs/r56_*.log``.

1. Constraints and pins
=======================

``eco/rsc_top_eco.sdc`` reads the base constraints and sets every ``fab*``
port to 550 ps in ``func``. Shift mode keeps 450 ps, as do all other ports.

``eco/fabric_pins.tcl`` moved the 297 ``fab2_rsp_*`` and 297 ``fab3_rsp_*``
die pins. The M5 tracks are 48 nm apart, so each pin moved 833 tracks,
39.984 um. The response pins of slice 2 lay from 340.656 to 374.832 um and now
lie from 300.672 to 334.848 um, 3.8 to 38.0 um into the slice's width of
86.5 um. Slice 3's moved alike. Every pin kept its order, width and M5 layer,
and the script checks that each lands in the west half of its slice, a pitch
clear of every other die pin and supply shape.

.. code-block:: text

   [INFO FLW-1102] response pins move 39.984 um west, 833 M5 tracks
   [INFO FLW-1108] 594 response pins moved
   [INFO FLW-1110] 0 cells new, resized or moved; 594 nets to route again
   [INFO FLW-1112] guides of 81441 unchanged nets removed

Each pin keeps its input buffer where the base placed it, so only the net
from the die pin to the buffer is routed again. It takes the 40 um jog in the
south channel.

2. Timing at 550 ps
===================

The fabric paths were timed at 550 ps at each step. The base and extracted
figures are on extracted parasitics, the one after the move on global route
estimates of every net.

.. list-table:: Worst fabric path slack at 550 ps
   :header-rows: 1

   * - state
     - setup (ps)
     - hold (ps)
     - worst setup path
   * - base pins, base extraction (flow, SS and FF)
     - 38.5
     - 20.9
     - ``fab2_rsp_data[83]`` to ``u_slice2``
   * - moved pins, global routes (flow)
     - 43.0
     - 25.5
     - ``fab3_rsp_data[286]`` to ``u_slice3``
   * - routed, sign-off's extraction, SS / FF (own query)
     - -1.1 / 170.7
     - 52.4 / 19.1
     - ``fab2_rsp_data[135]`` to ``u_slice2``
   * - routed, the ECO's extraction (flow)
     - -2.1
     - 20.9
     - ``fab2_rsp_data[135]`` to ``u_slice2``
   * - 13 port buffers on SLVT (flow)
     - 4.7
     - 20.9
     - ``fab2_rsp_data[135]`` to ``u_slice2``
   * - final, sign-off, func SS / TT / FF
     - 5.7 / 123.5 / 170.7
     - 52.4 / 28.2 / 19.1
     - ``fab2_rsp_data[135]`` to ``u_slice2`` at SS

The global route estimates put the clock about 90 ps earlier at the slices
than the extraction does, and they undercounted the jog, so no repair ran in
the first pass. Extracted, the 40 um of wire between the die pin and its input
buffer cost about 40 ps at SS (``build/logs/r56_query_fabric_SS.log``, a query
on sign-off's ``SS.spef`` of the first database):

.. code-block:: text

   550.0 1375.2 v input external delay
    38.3 1413.6 v fab2_rsp_data[135] (in)
    38.9 1452.5 v input1960/Y (BUFx2_ASAP7_75t_L)
     0.2 1452.6 v u_slice2/fab_rsp_data[135] (rsc_slice)
    -1.1   slack (VIOLATED)

At the base pin the same port took 9.4 ps and the buffer 27.4 ps. The ECO
therefore gained two sessions: ``eco/fabric_extract.tcl`` extracts the routed
top with the platform's via resistances, and ``eco/fabric_repair.tcl`` moves
each port buffer on a fabric path within 10 ps of setup to the next faster
threshold voltage, with the same footprint and wires. 13 buffers went from
LVT to SLVT. The spare cells were not needed.

.. code-block:: text

   [INFO FLW-1101] extracted: fabric ports at 550 ps, setup -2.1 ps, hold 20.9 ps
   [INFO FLW-1141] 13 fabric port buffers on a faster threshold voltage
   [INFO FLW-1101] after the swaps: fabric ports at 550 ps, setup 4.7 ps, hold 20.9 ps

The top's own worst setup stays the base's -53.9 ps, inside the request table
and credit logic (final report of the ECO: WNS -53.87 ps, TNS -11.93 ns).

3. Routing
==========

The first route ran the detailed router on the whole top with guides on the
594 changed nets only, as the slice's ECO does. It grew from 2 to 25 GB in the
first tenth of its first pass (12.5 minutes) and was stopped before the
machine ran short.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:12:25, memory = 25470.58 (MB).

``eco/fabric_route.tcl`` now routes a copy of the database cut to a window
10 um around the changed nets' guides (290.4 to 479.7 um by -10.0 to
21.4 um). Every net with a wire in the window stays whole, with each cell that
it connects. A first window kept only the cells inside it, and the router
stopped in its last step on a kept net whose far end had gone (DRT-0206 on
``scan_east[32]`` at ``u_slice2/scan_in[0]``). With whole nets the window held
7,483 cells and 1,488 nets, and the route took 3 minutes at a peak of 3.3 GB.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 231.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1124] 0 detailed route violations left in the window

Cutting keeps the ids of every remaining cell, pin and net, so
``eco/fabric_splice.tcl`` copies each of the 594 wires into the whole top as
it is, with its pin connections, and checks each wire's length. Four routed
nets of R38, copied so from a second database, decoded to the same paths,
points, vias and pin connections, and the same number of patches. The antenna check found no violation. After the repair of section 2, the
stock final stage wrote the netlist, DEF, SPEF and GDS.

4. Changed instances
====================

``scripts/eco_changes.py`` compares the final DEF of the ECO with the base's.

.. code-block:: text

   base      76525 instances, fill cells aside (115074 in the base, 115074 in the ECO)
   added         0
   removed       0
   resized      13  input1932 input1960 input1964 input1998 input2032 ...
   moved         0
   changed      13  0.02% of the top's instances, at most 5%
   die pins moved 594  fab2_rsp_data[0] fab2_rsp_data[100] fab2_rsp_data[101] ...
   PASS

On a copy of the ECO's DEF with every 15th placed instance moved one site east
(an awk edit of its COMPONENTS section), the script counted 5,101 moved
instances, 6.67%, and failed with exit 1.

5. Sign-off
===========

No whole run finished. Twice the script's guard stopped a run when the
machine's free memory fell under 6 GB beside other routing runs, so the
checks were run in parts on the final database (``build/logs/r56_signoff_*.log``).
The table gives each check's last result on the final database.

.. list-table:: Sign-off of ``rsc_top_eco`` on the final database
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - frozen
     - pass, 6 of 6
     - ports, logic, clock tree, placement, pin order and outline as the base
   * - equiv (against the base's netlist), rtl, structure
     - pass
     - with ``scan_en``, ``test_mode`` and the slices' chain inputs at 0
   * - slack
     - fail, the base's
     - setup -53.9 ps at SS (1,021 endpoints, as the base), hold -19.8 ps at
       FF, output hold -28.6 ps at FF on ``scan_out``; fabric paths at 550 ps:
       setup +5.7 ps at SS, hold +19.1 ps at FF
   * - electrical
     - fail, the base's
     - slew 0.411 ns against 0.32 at SS on 126 pins of the completion combiner
   * - parasitics, corners
     - pass
     - 
   * - routing
     - fail, the base's
     - the same 133 router markers (132 M6 at the slices' side edges, one M5
       at ``rp_req_hdr[79]``); opens and shorts pass
   * - lvs (trace), placement, grid, macros, power, ir, gatesim
     - pass
     - 
   * - levels
     - open
     - the slice's own run is open
   * - goals
     - fail
     - bench figures not measured (bench not run); die area 107,310 um2
       against the frozen outline's 108,300 (R38 predates that outline)
   * - record
     - error
     - ``runs/signoff.csv`` has no row for ``rsc_top_eco``
   * - clocks, constrained, exceptions
     - not judged
     - the run was stopped in its constraint audit
   * - sdc, constrained, exceptions (early run, ideal clocks)
     - pass, 21, 19 and 3 items
     - see below: the 550 ps target does not bind

The same early run with the base constraints in both modes, 450 ps at the
fabric ports (a copy of the configuration under ``build/neg``,
``build/logs/r56_signoff_early_base_sdc.log``), also passed sdc with 21 items.
The configuration's own ``fab*`` entry of 550 ps in ``func`` is therefore not
the bar that sign-off holds the constraints to: the locked entry of 450 ps for
the same ports and mode comes first. The 550 ps budget rests on
``eco/rsc_top_eco.sdc`` alone, which sign-off read (its effective SDC gives
0.55 ns on every ``fab*`` port in ``func``), and on the slack figures above.

6. Not run or not checked
=========================

- The DRC deck, the bench, coverage, mutants and crossings were left out of
  the runs on the final database, and clocks, constrained and exceptions were
  not judged there with propagated clocks. The RTL is unchanged, and the deck
  is the slowest check at the top. Crossings passed on the first database,
  whose netlist differs only in the 13 buffers' threshold voltage.
- ``runs/signoff.csv`` has no row for the ECO, since no whole run with
  ``--record`` finished.
- No configuration that makes sign-off hold the constraints to 550 ps was
  found (section 5).
- The repair branch of ``fabric_pins.tcl`` has not run, since no fabric path
  missed on the global routes. Its timing procedures moved to
  ``eco/fabric_timing.tcl`` after its run; the repair session ran them.
- ``make eco`` was not run as one command. Its stages ran by hand with the
  same ORFS targets and variables.
