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
