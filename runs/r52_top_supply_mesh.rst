=====================================================
R52 Top supply mesh, static IR drop estimate
=====================================================

Sign-off of run R36 failed static IR drop on both rails, against the
specification's share of 2.4% for the top. The grid was changed by a new hook,
``flow/rsc_top/supply_mesh.tcl``, and the drop was estimated on R36's routed
database before and after it. No flow stage beyond the power grid was run.

1. Method
=========

The estimate was made in an OpenROAD session of its own at 4 threads, apart
from sign-off's scripts, on a copy of R36's ``6_final.odb``. It used the same
inputs as sign-off, listed below.

================  ==============================================================
input             value
================  ==============================================================
power             per instance, TT, from the sign-off workload's activity and
                  TT parasitics (sign-off's power table of R36), table macros
                  3 mW more each, each slice 58.32 mW (its own sign-off power)
total power       277.3 mW
sources           the points of ``signoff/rsc_top_sources.toml``, each a 1.6 um
                  square on the M9 strap under it
sheet resistance  M1 1.268, M2 0.832, M5 0.463, M6 0.38, M7 to M9 0.401 ohm/sq
via resistance    V1 to V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 and V9
                  6.3 ohm per cut
================  ==============================================================

The hook was applied to the copy by ``read_db``, ``source supply_mesh.tcl``
and ``write_db``. New shapes overlap some of R36's signal wires there, which
the solver ignores. Logs and voltage files are in ``build/ir/``.

2. Causes
=========

The first estimate reproduced sign-off exactly.

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 3.55e-02 V
   Percentage drop  : 5.07 %
   Net              : VSS
   Worstcase IR drop: 3.70e-02 V
   Percentage drop  : 5.28 %

Three causes were found in the drop maps, in this order.

- West column. The nearest VDD bump column is at x = 42.9 um, and the table
  macros stand at x = 4 to 12.4 um. Their current and that of the west column's
  logic crossed up to 35 um of M8 (0.25 ohm/um for a 1.6 um strap, one each
  20 um). Drop rose from 9 mV at x = 58 um to 25 mV at x = 16 um. Each macro
  then lost another 8 mV inside its own grid, because its 12 mA reached the
  single M7 strap over it through 18 M5 to M6 vias and 5.4 um of M6.
- Bump straps. Between bump rows the current runs along the 1.6 um M9 strap
  for up to 17 um, which gave 4 to 7 mV across the whole die.
- South channel. The M5 keep-outs below each slice's fabric pins left the
  rails there without a way up over 44 um (84 um below slices 2 and 3). The
  slices' south pins leave a 0.41 um gap every 5.4 um, and an M5 strap in each
  gap, with the denser M8 of section 3, took the peak south of slice 2 from
  37 to 15 mV. The rest came from the
  lowest VSS rail (y = 0.27 um), which the new straps first missed by 9 nm.
  With it joined, the channel reads 6 mV at most, although the span that the
  ECO reserves for the response pins of slices 2 and 3 still has no strap.

3. Changes
==========

The hook runs after pdngen, from ``post_pdn.tcl`` after the feed points are
written, or on a placed or tree-built database before global routing. Every
new via is a copy of one that pdngen made for the same layers and widths.
Its changes are listed below.

====================  =================================================================
layer                 change
====================  =================================================================
M8                    two more straps between each pair of pdngen's, rails every 3.33 um,
                      all straps 2 um wide (the layer's maximum)
M9                    straps 6.4 um wide about the bump centres, three vias a crossing
M9, west column       first VDD strap widened west to 2 um from the VSS strap
                      (x = 23.1 to 46.1 um)
M6, table macros      one more strap of each rail between the core's, with vias to the
                      macro grid's M5 and the M7 straps over and beside the macro
M5, table macros      macro grid straps twice as dense
M5, south channel     one 0.12 um strap in each of the seven gaps of each slice's south
                      pins, with via stacks to every rail and M6 strap that it crosses
====================  =================================================================

Nothing was added to M7, to the channels between slices, to a fabric pin
column, or to the columns that the ECO gives the response pins of slices 2
and 3. A second run of the hook on the same database stops with FLW-1000.

4. Results
==========

Each step was estimated in turn, as listed below.

==================================================  ==========  ==========
step                                                VDD (%)     VSS (%)
==================================================  ==========  ==========
R36 as routed                                       5.07        5.28
M8 three times as dense, south channel M5 straps    2.91        2.47
M9 6.4 um, lowest rail joined                       2.55        1.53
M8 2 um, table macros' M6                           2.06        not run
table macros' M5                                    1.97        0.94
west VDD M9 strap widened                           1.24        0.94
==================================================  ==========  ==========

The last step gives 8.65 mV on VDD at ``u_request_table/u_high_half/u_macro``
(8.2, 59.4 um) and 6.6 mV on VSS at the same macro. Away from the table
macros no 40 um bin reads more than 6.0 mV on VDD or 6.4 mV on VSS. The
hook applied to R36's tree-built ``4_cts.odb`` gives the same 1.24% and
0.94% with the same instance power, since every instance that draws power
is already placed there.

The committed flow was run from R36's ``2_3_floorplan_tapcell.odb`` through
``do-2_4_floorplan_pdn`` at 4 threads (``build/logs/top_ir_pdn.sh``, 19 s).
It printed the lines below, with the same pin counts as R36.

.. code-block:: text

   [INFO FLW-0971] 684 feed points in .../feed_points.txt
   [INFO FLW-1003] VDD: 22 M8 straps and 1188 vias added
   [INFO FLW-1005] VDD: M9 straps widened, 594 vias added
   [INFO FLW-1010] VDD: first M9 strap widened west to 23.146 um, 264 vias added
   [INFO FLW-1008] VDD: 12 M6 straps over the table macros
   [INFO FLW-1009] VDD: 4 M5 straps over the table macros
   [INFO FLW-1004] south channel: 14 VDD and 14 VSS M5 straps added
   [INFO FLW-0966] placed 774 root port, 1460 fabric, 97 west and 16 east pins

A scan of that database found the new M5 shapes below the slices at least
144 nm from any fabric pin column, present or after the ECO. The same scan
failed on a copy with one strap drawn over a pin column.

5. Open
=======

The figures are estimates on R36's placement and the typical corner. The new
grid has been neither routed nor checked against the deck, so spacing and
via rules above M6 (the 23 um M9 strap among them) rest on the technology
LEF alone. The router's ``drt::check_drc`` over two windows of the grid-only
database (the west column and the channel below slice 3) reported nothing,
but it also reported nothing for two VSS straps drawn 36 nm from VDD straps
there, so it is no check of the grid. Sign-off's sources file, written for an earlier outline, puts the
bumps 0.3 um west and 0.14 um south of the centres that ``feed_points.tcl``
writes for R36. Both lie on the widened straps.

6. Deck width limit
===================

The flow's KLayout deck allows M9 no wider than 2 um (M9.W.5, as M8.W.5 for
M8) and wants 1 um between straps whose edges are 1 um long or more (M9.S.8).
The 6.4 um straps and the 23 um west strap of section 3 would break the first
rule at sign-off. The hook was changed before any run used it: each 1.6 um
bump strap gets a 1.6 um neighbour 1.2 um away on each side, joined to every
M8 strap of its rail by pdngen's 1.6 um via, and VDD gets more 1.6 um straps
on the same 2.8 um pitch west of its first bump strap, up to 2 um from the
VSS straps. The feed points stay on the bump straps, so the neighbours draw
their share through M8.

The same estimate on R36's ``6_final.odb`` with the changed hook
(``build/scratch/ir/mesh2.log``) gives the figures below, with the worst spot
on each rail at the table macros.

==================================================  ==========  ==========
step                                                VDD (%)     VSS (%)
==================================================  ==========  ==========
hook with the M9 straps split (the committed hook)  1.95        1.14
==================================================  ==========  ==========

The hook printed the lines below there.

.. code-block:: text

   [INFO FLW-1003] VDD: 22 M8 straps and 1188 vias added
   [INFO FLW-1005] VDD: 18 M9 straps beside the bump straps, 594 vias added
   [INFO FLW-1005] VSS: 20 M9 straps beside the bump straps, 660 vias added
   [INFO FLW-1010] VDD: 5 M9 straps west of its first bump column, to 23.546 um, 165 vias added
   [INFO FLW-1004] south channel: 14 VDD and 14 VSS M5 straps added

Sign-off's sources file was copied again from R36's floorplan reports, which
R38 shares. Run R38 applies the hook to its tree-built database before global
routing, and its sign-off run is the first check of the grid against the deck.
