==================================================
R66 Slice hold ECO routed in windows
==================================================

R66 takes the slice's incremental ECO form (runs R63 and R63b) to a routed
database, from a copy of run R59c's work folder, on 8 threads
(``build/logs/s12_slice*.sh`` and their logs). It is the slice of record
from this run on, and ``SLICE_ECO`` now defaults to the incremental form.

1. Why R63's window did not finish
==================================

R63's second window kept 46 violations through five passes. Every M1 and
M2 one lay between a clock net and a supply rail, and none touched a
changed net:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:VDD net:u_response_port.g_entry\[5\].entry_clock
     bbox = (54.3420, 94.5090) - (54.3780, 94.5270) on Layer M1
   violation type: Metal Spacing
     srcs: net:clknet_1_1_0_clk_regs net:VSS
     bbox = (14.7060, 81.2790) - (14.7420, 81.2970) on Layer M1

The crop keeps the whole wire of every net that reaches the window, and
routes only the changed nets. The clock nets keep the tree's non-default
rule of double spacing, and the router held their kept wires to it at the
cell pins, which no pass could mend, since it routes none of them. The crop
now takes the rule off each net that it keeps and does not route
(``eco/window_route.tcl``, design review row L29). The whole database keeps
its rules, and only the changed nets' wires are copied back. R63b's second
window, which had stopped at 46 violations, then routed clean in five passes
(8 minutes on 8 threads, ``build/logs/s12_win1.log``):

.. code-block:: text

   [INFO FLW-1123] 22374 cells and 16611 nets kept around 107 changed nets, 21 of them without their non-default rule
   [INFO DRT-0199]   Number of violations = 643.   (first pass)
   [INFO DRT-0199]   Number of violations = 0.     (fifth pass)

2. Delay cells grown to the margin
==================================

The hold repair now gives a register that is still short behind its own
delay cell the next larger one (HB1 to HB4) where setup keeps its 10 ps
margin, in place of a second cell, which R63 refused for setup.

.. code-block:: text

   ECO before repair hold at fast -9.4 ps against the sign-off reference
   [INFO FLW-0974] 62 delay cells added at register inputs
   [INFO FLW-1039] 3 delay cells one size larger for hold
   [INFO FLW-1038] 3 delay cells one threshold faster for setup
   ECO after repair, before routing hold at fast 1.7 ps against the sign-off reference
   ECO after repair, before routing: 0 setup and 0 hold endpoints short, 0 line bus crossings
   [INFO FLW-0975] ECO: 64 cells new, resized or moved; 127 nets to route again
   [INFO FLW-1035] 7 routing windows for 127 nets

The worst hold after the repair, +1.7 ps, is on an input without a new cell
(20 inputs within the 8 ps margin have under 50 ps of setup and were left),
whose path the ECO does not change.

3. The windows
==============

Six of the seven windows routed clean. The third (window 2, 11,927 cells
around 90 nets) kept one M4 end-of-line keep-out through 30 passes:

.. code-block:: text

   violation type: Lef58EolKeepOut
     srcs: net:_05513_ iterm:u_line_tracker.u_tracker.u_macro/wmask_in[44]

Net ``_05513_`` is unchanged (a scan path between two ``next_line``
registers), and the tracker pin's own net lay outside the crop, so the pin
stood in it without a net. The same shapes lie unchanged in the routed
slice, which routed clean. A window now counts only the violations that
touch a changed net, or a pin of a cell that a changed net connects, and
warns of the others (``eco_window_violations``). On the third window's
report it counts none; on a copy of that report whose violations name a
changed net and a new cell's pin it counts two, and with a count that
disagrees with the router's it stops (``build/scratch/s12/crop_test.tcl``).

4. Two nets left open
=====================

The first pass (R66a) routed every window and reached GDS, but sign-off's
LVS found two nets open:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 120 s
     fail opens: 2 of 41357 nets open: event_out[28] (place4715/Y on M1 at 0.470 93.996 um
     does not reach port event_out[28]), net586 (place4715/A on M1 at 0.135 94.040 um
     does not reach _39314_/Y)

Both nets had their wires in the threshold ECO's database and none in the
incremental session's result, without guides, and neither was in a window.
Their cells were unchanged, so the wires went in the incremental global
route, which takes them off each net that it routes again. Why it routed
these two was not traced; the setup repair's trial swaps, each taken back
where setup did not gain, are the likely reason. The session now routes
every net left without a wire after the global route with the changed
ones (``FLW-1040``), and the fill session fails on any net without a wire
(``FLW-1041``), which reports exactly these two nets on R66a's database
(``build/scratch/s12/unwired_check.tcl``). R66b runs the form again.

5. Result
=========

R66b (``build/logs/s12_slice_e.sh``) ran the form again from the threshold
ECO's database, as make runs it. The session found the same 62 delay cells,
and the two unwired nets:

.. code-block:: text

   [INFO FLW-0975] ECO: 64 cells new, resized or moved; 127 nets to route again
   [INFO FLW-1040] 2 unchanged nets without wires after the global route, routed again with the changed ones
   [INFO FLW-1035] 7 routing windows for 129 nets
   [WARNING FLW-1128] crop violation left, on shapes that the window neither routed nor connects: net:_05513_ iterm:u_line_tracker.u_tracker.u_macro/wmask_in[44]

Every window ended without a violation on its changed nets, and the final
database has a wire on every net with two pins or more. Its full sign-off
with ``--record`` (``build/logs/s12_slice_f.log``, 6 jobs, 27 minutes) ends
**SIGNOFF PASS rsc_slice: 27 passed**. The pending row ``rsc_slice:slack``
was removed before that run: the first run on the same database
(``build/logs/s12_slice_e.log``) failed ``slack`` only because nothing
failed under the row any more.

The table below compares the slice with run R59c.

.. code-block:: text

   sign-off figure                       R59c                         R66b
   setup, worst, SS                      +1.1 ps                      +0.03 ps (fab_rsp_data[128], through its delay cell)
   hold, worst, FF                       -9.4 ps (31 endpoints)       +2.5 ps (fab_rsp_tag[2] into lookup_line[2])
   hold, worst, TT                       -0.6 ps (2 endpoints)        +13.7 ps
   LVS trace, DRC in the deck's windows  pass                         pass
   cells (check_targets)                 39,063                       39,125
   standard cell area (check_targets)    5,989 um2                    5,993 um2
   utilisation (check_targets)           54.0%, pass                  54.0%, fail (over 54% by 1.7 um2)
   power, TT                             58.457 mW                    58.467 mW
   verdict                               SIGNOFF OPEN (slack)         SIGNOFF PASS

The 62 delay cells take the routed slice 1.7 um2 over 54% of its free core
area (5,991.3 um2), which ``make check-targets`` fails; the row
``check_targets/utilisation`` stands in ``signoff/pending``. The worst
setup path is now one of the fabric response inputs through its new delay
cell, at +0.03 ps. The session gave a delay cell only where 50 ps of setup
remained before it, and kept a 10 ps margin after it, read on star
estimates of the new nets; routed and extracted, this path kept 0.03 ps.

A ``--release`` run on the same database
(``build/logs/s12_release_slice.sh``, its own output folder) ends **SIGNOFF
FAIL rsc_slice: 27 passed, failed mutants**: at a release only the
design's own bench counts, and it catches 13 of 20 control mutants (65%,
at least 70), all survivors in ``line_tracker.sv`` (13, 22, 90, 94, 98 and
others); ``record`` compares its 18 figures with ``runs/signoff.csv`` and
passes.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1088 s
     fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL rsc_slice (not signed off): 27 passed; failed: mutants

6. Not checked
==============

- The window crop's artefact rule was seen on one violation of one window;
  the router's final report lists each violation's sources, and a report
  that lacks them stops the step (FLW-1129), but a crop artefact whose
  sources happen to include a changed net counts against the window.
- Why the incremental global route took the wires off two unchanged nets
  was not traced (section 4).
