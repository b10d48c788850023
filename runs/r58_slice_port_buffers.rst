==============================================
R58 Slice with buffers at its command pins
==============================================

R58 laid the slice out again from synthesis with the fixes for R54c's
sign-off misses (commits 84737cb and f83c138), on 4 threads up to the tree
and 8 from the global route on. The machine that held the build was shut
down while the threshold ECO ran, so its logs and databases are lost; the
figures below are those read off its logs while it ran.

1. Flow changes
===============

.. list-table:: Changes and the miss that each answers
   :header-rows: 1

   * - change
     - R54c miss
   * - a ``BUFx6f`` SLVT input buffer at the pin of each command bus input
       and of ``port_enable`` (82 buffers, placed FIRM on the site grid,
       the port net held; ``port_buffers.tcl``)
     - output setup -4.0 ps at ``cmd_in[49]`` to ``cmd_out[49]`` (the port
       wire took 64 ps of the crossing), setup -13.5 ps and slew 0.3238 ns
       on ``port_enable``'s path (145 ps of port wire)
   * - port hold delays repaired to a 20 ps margin on the global routes
       (10 before)
     - hold -5.3 ps at FF on 15 fabric response inputs, after meeting
       10 ps on the global routes
   * - the threshold ECO's line select leaf pass repeats while a pass
       changes a buffer (up to three)
     - port skew 54.6 ps: one leaf left in RVT behind one in SLVT

The first placement stopped in its site check on five port buffers off the
site grid; they are now snapped to it and checked free before they are
placed (commit f83c138). The repeated leaf pass, tried on R54c's routed
database, took the select copies from 72.5 to 38.5 ps after the mean.

2. Figures
==========

.. code-block:: text

   global route: 0 overflow, 526,686 um; WNS -21.1 ps, TNS -0.715 ns (R54c: -62.0 ps, -2.09 ns), worst fab_rsp_data[42]
   port hold delay cells: 191 after the tree and 61 on the global routes
   detailed route: 0 violations

The threshold ECO, the final stage and sign-off did not finish. Run R59
builds the same slice flow again from an empty build.
