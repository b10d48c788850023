==============================================
R60 Top rebuilt from an empty build
==============================================

R60 builds the top again from an empty ``build/`` with the RTL of the
freeze and the flow of commit cd987b9 (design repair on the global routes
with a quarter of the slew limit spare), beside the slice of run R59, on
7 threads up to the global route (``build/logs/s9_top.sh``, ``s9_top2.sh``
and their logs). It was stopped in the setup repair of its global route
stage, once run R61 had shown the RTL change's gain.

1. Slice views
==============

Synthesis read views of the slice's floorplan, and the floorplan and
placement views of the slice's placement (``make top-slice-views``). The
abstract's pins and obstructions do not change after the floorplan: the
LEF written later from the slice's tree database was identical to the one
of the slice's final database (``diff`` empty), and both obstruct M1 to M6.

The first tree stage stopped at once (``FLW-0987``, 159 delay buffers of
40 ps needed): the placed slice's view has no clock tree, so its clock pin
carries every register's load and reads 3.1 ns of arrival. The tree stage
was run again on views of the slice's built tree
(``SLICE_SOURCE=4_cts``). Those read the slice's clock 23 ps later at FF
than the final views: 18 delay buffers ahead of the top, slice offsets
-5.8 ps at SS and +23.0 ps at FF (R55 on final views: -4.0 and +1.8).

2. Figures
==========

.. code-block:: text

   synthesis: 3 min 35 s
   placed: repair ended at WNS -39.7 ps (TNS -0.27 ns, 8 endpoints), worst u_request_table/read_link[0];
           after detailed placement one endpoint at -0.4 ps, u_order_scoreboard/chain_count[2][2] to read_link[0], 927 ps of logic
   tree: setup repair of the worst fifth -27.4 ps at u_request_splitter/g_head[2].next_line_q[10] (1,760 s);
         scan hold 6,162 buffers in 6 rounds; reg_clk -32.6 ps at SS, outlets -38.1 ps at SS
   global route: 0 overflow, 717,230 um; before repair WNS -74.4 ps, TNS -50.8 ns, hold -78.5 ps;
         setup repair at -48.7 ps after 2,115 of 2,382 endpoints when it was stopped

The placement's worst path ran from the scoreboard's ``chain_count``
through its round robin and the request table's 256-entry link read into
``read_link``; the global route's from the splitter's request register
into the same link read. These are the paths of review row L25.
