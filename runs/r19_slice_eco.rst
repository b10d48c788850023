==========================================
R19 ECO stage on the routed slice
==========================================

``make slice-eco`` on the routed and filled slice of run R17
(``5_3_fillcell.odb``), on 4 threads, with make's ``-o`` on that database so
that it is taken as it stands. The stage is ``flow/rsc_slice/eco.tcl``, which
the flow's ``run`` target sources with the slow, fast and typical corners
loaded. Five attempts were made, each from the same database.

.. list-table:: Attempts
   :header-rows: 1

   * - attempt
     - router input
     - log (``build/logs/``)
     - end
   * - R19a
     - whole slice global-routed in the session, guides on every net
     - ``r19a_eco_fresh_guides.log``
     - stopped in the first pass, 919,520 violations at 30%
   * - R19b
     - the four moved clock nets alone keep guides
     - ``r19b_eco_clock_guides.log``
     - stopped in the fifth pass, 130 violations
   * - R19c
     - clock repair and timing repair, 357 changed nets keep guides
     - ``r19c_eco_repair.log``
     - stopped in the first pass, 1,945,225 violations at 80%
   * - R19d
     - ``ECO_TRIAL=1``: clock and timing repair, no routing
     - ``r19d_eco_trial.log``
     - hold -7.4 ps left at fabric inputs
   * - R19e
     - ``ECO_TRIAL=1`` with a delay cell at each register left short of hold
     - ``r19e_eco_trial.log``
     - figures of section 3, nothing written

1. Detailed router
==================

Run R18 stopped in the detailed router on pins outside their guides. The
incremental global route, started on a database read from disk, rewrote the
guides of every net and missed the pins of 7,374 untouched ones. The stage
now global-routes the whole slice in its own session first, and the
incremental route of the changed nets starts from that. No pin was then
left outside its guides, but the router still failed.

The routed slice keeps the guides of all 41,044 nets, and the router assigns
tracks to every net that has guides, whether or not it is already routed.
R18 and R19a gave it guides for every net, and it laid about 357,000 track
wires over the existing routing.

.. code-block:: text

   R18   [INFO DRT-0184] Done with 204953 vertical wires in 4 frboxes and 152329 horizontal wires
         Completing 30% with 897236 violations.
   R19a  [INFO DRT-0184] Done with 204539 vertical wires in 4 frboxes and 152061 horizontal wires
         Completing 30% with 919520 violations.
   R19b  [INFO FLW-0995] 4 nets routed again, 201 guides kept
         [INFO DRT-0184] Done with 82 vertical wires in 4 frboxes and 65 horizontal wires
         Number of violations = 256, 132, 131, 130
   R19c  [INFO FLW-0991] ECO: 160 cells new, resized or moved; 357 nets to route again
         [INFO FLW-0995] 357 nets routed again, 9068 guides kept
         [INFO DRT-0184] Done with 3909 vertical wires in 4 frboxes and 3011 horizontal wires
         Completing 30% with 895936 violations.

With guides on the changed nets alone (R19b, R19c), track assignment
touched only those, but the first pass still broke the wires around them.
For the four clock nets 129 of the 130 violations left were M1 and M2 metal
spacing, the same count from the first pass to the fourth. For 357 nets
spread over the slice the count matched that of R18. The first pass over
the whole slice takes 14 minutes on 4 threads and decides the outcome, so
each attempt was stopped once its count was known.

The stage therefore removes every signal wire and routes the slice afresh
from the global route of its session, with the line bus ports on their
straight guides, as the flow's route stage does. That is the closing notes'
third recipe. It has not been run: the routing of run R17 took 63 minutes
on 8 threads, and at 4 threads it would not have ended before this record.

2. Clock tree
=============

Nine line select copies (``line_select[7]`` to ``[15]``) stand in the
channel between the upper macros on a leaf buffer 99.8 um from the branch
buffer that drives it, and six (``[1]`` to ``[6]``) on another leaf 44 um
away. Both leaves hang on one branch buffer with seven other leaves, and
each carries a dummy load that the tree builder added. Only
``line_select[0]`` shares its leaf with other registers. The stage moves
each leaf that clocks select copies alone onto the nearest buffer one level
up (the other child of the branch buffer's parent), and removes its dummy
load.

.. code-block:: text

   [INFO FLW-0993] clkbuf_leaf_39_clk_regs moved from clkbuf_4_11__f_clk_regs to clkbuf_3_4_0_clk_regs, 99.846 um away
   [INFO FLW-0994] dummy load clkload119 removed from clkbuf_leaf_39_clk_regs
   [INFO FLW-0993] clkbuf_leaf_40_clk_regs moved from clkbuf_4_11__f_clk_regs to clkbuf_3_4_0_clk_regs, 44.28 um away
   [INFO FLW-0994] dummy load clkload120 removed from clkbuf_leaf_40_clk_regs

Until they are routed again, the four moved clock nets are timed on a star
of wires at the platform's clock wire values (51 ohm and 0.145 fF a
micron), spliced into the extracted parasitics. An estimate from the
session's global routes was tried first, and the resizer then stopped on a
net that the incremental route had left open (RSZ-0074).

3. Figures
==========

The figures below are the stage's own, from its extraction with the kit's
rules at SS, FF and TT in one session. On the routed slice of run R17,
sign-off read setup 7.2 ps and hold 4.0 ps worse than this extraction. The
latest select copy is measured from the mean clock arrival of all
registers, as the sign-off clock check counts it.

Their values at each step are given below, from R19e.

.. list-table:: Stage figures
   :header-rows: 1

   * - figure
     - before repair
     - clock repaired
     - timing repaired
   * - setup WNS at SS (ps)
     - -35.9
     - -78.0
     - -19.3
   * - setup TNS (ns)
     - -5.88
     - -5.26
     - -1.21
   * - hold WNS, worst corner (ps)
     - -10.7
     - -35.3
     - +7.3 (FF)
   * - latest select copy after the mean, SS / FF / TT (ps)
     - 65.8 / 56.6 / 61.5
     - -0.1 / 13.0 / 9.4
     - -0.1 / 13.0 / 9.4
   * - mean clock arrival, SS / FF / TT (ps)
     - 355.6 / 218.0 / 269.7
     - 355.7 / 217.9 / 269.6
     - 355.7 / 217.9 / 269.6
   * - pins over the slew limit
     - 23 (360 ps at ``scan_lockup11/D``)
     - 23
     - none reported

Moving the leaves took the select copies' clock 66 ps earlier at SS and
left the mean where it was. The select copies' data inputs from
``slice_id`` carry hold buffers sized for the late clock (two ``BUFx2`` of
103 and 107 ps at SS in run R17), so their setup was expected to drop by
about that amount; the stage's log gives the worst figures only (-78 ps
setup, -35.3 ps hold), not their paths. The repair then resized 86 cells
(60 of them to a faster threshold), added 8 buffers for slew and 73 hold
buffers. Hold repair stopped with fabric inputs still short, the worst
``fab_rsp_data[265]`` to ``response_data[265]`` at -7.4 ps at FF
(RSZ-0064), and the stage put a delay cell (``HB1xp67``) before each
register input still within 10 ps of hold and 60 ps clear of setup, 138 in
three rounds.

.. code-block:: text

   [INFO RSZ-0051] Resized 86 instances: 26 up, 0 up match, 0 down, 60 VT
   [INFO RSZ-0032] Inserted 73 hold buffers.
   [INFO FLW-0998] 138 delay cells added at register inputs
   ECO after repair, before routing
   worst slack max -19.3
   worst slack min 7.3

The setup left is on line bus bits that cross the slice. The worst,
``line_odd_in[89]`` to ``line_odd_out[89]``, takes 139 ps from pin to pin
(32.5 ps of it on the wire from the east pin to the port buffer) against
the 120 ps that the 200 ps input and 650 ps output budgets leave after the
30 ps uncertainty. Its buffers are held by the floorplan, and the gate and
buffers are SLVT already, so the resizer made no move in 1,200 iterations.
Four more bits miss by 9.5 to 16.1 ps.

The new cells' nets are timed without wires until they are routed, and the
moved clock nets on their star estimates, so the figures after repair are
estimates. Sign-off's own extraction of the routed slice decides.

4. Open
=======

The following was not run or is still open.

- The stage's route of the whole slice has not been run. Run R17's route of
  the same slice took 63 minutes on 8 threads, and the repaired slice is
  not yet routed, so the routed database of run R17 stands, and its
  sign-off result stays in the pending list.
- No final stage, GDS, views or sign-off of a repaired slice. The check
  that the rewritten LEF keeps the outline, pins and obstructions of run
  R17 waits for those views. The stage moves no pin or macro and changes
  no outline.
- Setup on five line bus crossings (-9.5 to -19.3 ps) needs the port
  buffers or the crossing gate moved, which the ECO does not touch.
- The 129 M1 and M2 spacing violations of R19b were not located: a full
  check of the slice in one session (``drt::check_drc``) took over 43 GB
  and was stopped by the machine.

The runs above used a ``slice-eco`` target that put the script between
routing and the final stage. Since its whole-slice route has not run, that
target is not part of the flow: ``flow/rsc_slice/eco.tcl`` stands as a
script, outside the layout's content stamp, and the slice's final stage
reads the routed database of run R17 as before.
