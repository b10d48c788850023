==============================================
R61 Top with the RTL change for setup
==============================================

R61 lays out the top from the RTL of review row L25 (commit 0bcea51: the
splitter's cut decisions for both owners of the cut stage, the table's link
address from the splitter's request register, the scoreboard's read pick a
cycle ahead), with the flow of R60 and the final views of run R59's slice,
on 7 threads up to the global route and 12 for the detailed route
(``build/logs/s9_r61.sh``, ``s9_r61_route.sh`` and their logs, work folder
``build/rsc_top_r61``).

.. list-table:: R60 (RTL of the freeze) against R61, same flow
   :header-rows: 1

   * - stage
     - R60
     - R61
   * - placed, end of repair
     - WNS -39.7 ps, 8 endpoints
     - WNS 0.0 ps
   * - tree, after setup repair
     - -27.4 ps (1,760 s)
     - 0.0 ps (848 s)
   * - slice offsets after the trunk
     - -5.8 ps at SS, +23.0 at FF (views of the slice's tree)
     - -13.4 ps at SS, +1.8 at FF (final views)
   * - global route, before repair
     - WNS -74.4 ps, TNS -50.8 ns, hold -78.5 ps, 717,230 um
     - WNS -50.9 ps, TNS -19.5 ns, hold -14.6 ps, 696,675 um
   * - global route, after repair
     - -48.7 ps, TNS -32.1 ns, when stopped in setup repair
     - WNS -22.6 ps, TNS -0.63 ns, hold +0.3 ps; one slew pin (0.332 ns); hold repair stopped at its 1% cap (``RSZ-0060``)

The RTL change took the top from a 40 to 75 ps problem to a 10 to 25 ps one
at every stage: the placement met setup, the tree's setup repair took 848 s
where R60's took 1,760 s and left nothing, and global route TNS fell from
-32 ns to -0.6 ns.

Detailed route and final stage
==============================

.. code-block:: text

   detailed route: 0 violations, 555,435 um, 1 h 27 min 30 s on 12 threads, peak 33.5 GB
   final report (6_finish.rpt, the flow's own parasitics, both corners):
     setup WNS -11.29 ps, TNS -0.084 ns, 21 endpoints
     hold 42 endpoints, worst -35.0 ps at scan_out[7] (outlet register to pin, FF); register to register -4.68 ps
     no slew, capacitance or fanout violation

Sign-off of the routed base
===========================

The top's sign-off configuration names the closure ECO's database, which
R61 has not reached. The run used a copy of ``signoff/rsc_top.toml`` in the
build folder whose ``[files]`` point at R61's base database, and a pin map
written from it by ``scripts/pin_map.tcl``
(``build/logs/s9_r61_signoff.sh`` and ``.log``). It left out the DRC deck,
which takes most of a top's run, and the bench, coverage and mutants, which
read only the RTL and which CI ran on the same RTL (commit ac79b9c); so it
is no sign-off, and it was not recorded.

.. code-block:: text

   pass: lock, rebuilt (pin map equal to doc/pin_map_base.csv), design, placement, size, grid, structure,
         macros, crossings, parasitics, corners, gatesim (24 of 24), power, equiv, rtl, lvs
   routing: no marker; fails only on its pending row, now removed
   fail slew/func/FF: 22 pins over, worst u_completion_combiner/_31029_/A1 0.3284 ns (at most 0.32)
   fail setup/func/SS: -11.3 ps, u_completion_combiner/read_slot[1][2] to rp_cpl_data[400]; 13 of 29,910 endpoints, TNS -0.059 ns
   fail hold/func/FF: -9.7 ps, u_slice2/fab_active to slices_active; 18 endpoints (shift: 35)
   fail output_hold/func/FF: -45.9 ps, scan_outlet7 to scan_out[7]; 16 endpoints (TT: -23.2 ps)
   fail port_skew/func/SS/clk: 110.1 ps (at most 50), scan_outlet8/CLK at 653.7 ps, mean 763.8 ps; 16 of 865 port registers
   other clock checks, exceptions, constrained, sdc: pass
   ir: error, every bump feed point off the M9 straps (signoff/rsc_top_sources.toml predated the frozen outline)
   goals: error on the bench figures, since the bench was left out; levels: the slice's own run is OPEN

The run ended SIGNOFF FAIL (19 passed; failed routing on its stale pending
row, ir and goals; open slack, clocks, electrical, levels) in 43 min on 10
jobs, most of it the func mode's constraint audit. The feed points were
written again from R61's floorplan report and committed (commit 5cf2060),
and IR drop was run again alone on them (``build/logs/s9_r61_ir.log``).

The scan outlets are the largest miss: balanced to the port registers'
mean on the global routes (10.5 ps early at SS, 14.9 ps late at FF), they
came out 110 ps early at SS once routed, which gives both the port skew and
the output hold misses. R55's record shows the same balance at the global
route; R38, balanced on placement parasitics, read 75 ps.

IR drop on the new feed points passes: 2.03% on VDD (14.2 mV at the request
table's low half) and 1.45% on VSS, against 2.4% each (545 s).
