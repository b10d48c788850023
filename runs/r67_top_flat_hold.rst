==================================================
R67 Top closure with hold read flat across the slices
==================================================

R67 runs the top's closure ECO again on run R61's routed base, with the
flat hold step of commit ea21368, and its whole route on 8 threads, in a
scratch work folder (``build/rsc_top_s12``) whose base is a link to R61's
(``build/logs/s12_top_trial.sh``, ``s12_top_route.sh`` and their logs:
make's commands of ``make top-eco``, written out). Its closure database is
then the top's base revision of record, with run R66's slice.

1. What the top's sign-off did not see
======================================

R62's top passed hold at sign-off (+2.4 ps at FF), and the project's flat
check read -29.3 ps at FF on 3,738 endpoints. Timed by the sign-off's own
session at FF (``build/scratch/s12/top_ff_path.tcl``), the worst flat path
reads +57.0 ps:

.. code-block:: text

   through the slice's view (sign-off session)       read flat (make check-flat-timing)
   229.7 ^ u_slice0/clk (rsc_slice)                  445.9 line_data[507]/CLK
   375.1 604.8 v u_slice0/line_even_out[507]         483.0 QN, INV, AO21, output buffer
                                                     514.7 v line_even_out_buffer507/Y
   606.2 data_q[507]/D                               519.7 data_q[507]/D
   549.3 required (combiner register 539.9)          549.0 required
   slack +57.0                                       slack -29.3

The slice's timing model gives ``line_even_out[507]`` one arc from its
clock pin, 375.1 ps, which is the latest of the paths behind the pin (the
line select register through the AO21 gates); the slice's own line data
register drives the pin about 285 ps after the clock pin. ``write_timing_model``
writes one arc for each pin pair, so every slice output with more than one
register behind it reads hold too well at the top (design review, row L28).
The SS and FF figures of the flat check also showed the miss on the slices'
fabric response inputs (-26.0 ps at FF) and on the scan paths in shift.

2. The fix
==========

``eco_closure_flat.tcl`` reads the base's and the slice's final netlists
and SPEF flat, one mode and corner a session, and lists, for each path
within 5 ps of hold, the top pin where a delay cell mends it: the
register's data pin at the top, or the slice input pin through which the
path enters its endpoint's slice. The closure session gives each pin the
smallest HB cell whose delay at FF and SS covers its worst miss and the
margin, or HB4 and a second cell, where setup (timed through the views,
whose latest arcs are right for setup) leaves room for the cells' SS delay.
From R61's base and R59c's slice:

.. code-block:: text

   flat hold at FF in func: 5120 endpoints within 5.0 ps, 25 without a top pin
   flat hold at SS in func: 276 endpoints within 5.0 ps, 0 without a top pin
   flat hold at FF in shift: 873 endpoints within 5.0 ps, 16 without a top pin
   flat hold at SS in shift: 122 endpoints within 5.0 ps, 0 without a top pin
   [INFO FLW-1214] 5361 delay cells on 5337 pins for hold read flat, 1 pins short of their need
   [INFO FLW-1201] after the delay cells for hold read flat: setup 0.0 ps, hold 2.2 ps, 0 slew violations
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO FLW-1201] after func hold repair: setup 0.0 ps, hold 5.0 ps, 0 slew violations
   [INFO FLW-1203] 9819 cells new, resized or moved; 7609 nets to route again

The paths without a top pin are the scan outlets' ``scan_out`` ports (the
closure balances their clock again before this step) and four slice
internal paths per slice, within 3.4 ps of hold flat, which no top cell
reaches. The 2,497 drivers that the flat session reads without parasitics
are the trees' dummy loads, the spare cells, the tracker macros' unused
read data outputs and unused root port inputs. The func hold repair, which
had added 326 hold buffers in R62, now finds one endpoint short.

The lists of this run were written from R59c's slice, the slice of record
when the closure began (``build/scratch/s12/flat_list_*.txt``, copied into
the stage). R66's slice adds delay only inside the slice, on its fabric
response inputs, so those lists ask at most for more delay than R66's
would. A clean ``make signoff`` writes them from the slice that it builds.

3. Result
=========

The whole route ended clean in 1 h 52 min on 8 threads (32.4 GB, beside
the slice's windows). The threshold stage's first session stopped with
signal 7: a second path search, for the wider margin on paths from a
slice, had freed the first search's paths before their cells were read.
The stage now takes the names of each search's cells before the next
(commit of this record), and its second session ran:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1220] routed closure: setup -9.7 ps, hold 0.4 ps, 9 setup endpoints short
   [INFO FLW-1222] setup round 1: 40 of 143 cells one threshold faster, setup 0.0 ps, hold 0.4 ps
   [INFO FLW-1222] setup round 2: 11 of 12 cells one threshold faster, setup 3.8 ps, hold 0.4 ps
   [INFO FLW-1223] 51 cells one threshold faster

The closure database then became the base revision of record (R62's is
kept as ``build/rsc_top_r62``). Its full sign-off with ``--record``
(``build/logs/s12_top_signoff.log``, 7 jobs) and ``make checks``
(``build/logs/s12_checks.log``) read, with run R66's slice:

.. code-block:: text

   figure                               R62 (R59c slice)                R67 (R66b slice)
   sign-off verdict                     OPEN, 29 passed, levels open     FAIL, 29 passed, clocks failed
   setup, sign-off, SS                  +3.2 ps                          +3.8 ps
   hold, sign-off, FF                   +2.4 ps                          +0.35 ps
   flat hold, func, FF                  -29.3 ps (3,738 endpoints)       +0.4 ps
   flat hold, func, SS                  -13.0 ps (146)                   +10.2 ps
   flat hold, shift, FF                 -31.4 ps (643)                   +2.8 ps
   flat hold, shift, SS                 -20.7 ps (66)                    +24.4 ps
   flat setup, func, SS                 -1.2 ps (1 endpoint)             -12.4 ps (15 endpoints)
   scan shift, 16 chains                16 of 16                         16 of 16 (38,659 flops)
   slices' clock against the top, SS    -2.6 to -39.9 ps                 +5.1 to -30.3 ps
   SLVT share, top                      17.1% of 77,079 cells            16.1% of 82,098 cells

The sign-off ends **SIGNOFF FAIL rsc_top: 29 passed, failed clocks**, with
``levels`` passing on R66b's slice:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 3394 s
     fail slew/func/TT: 61.073 ps (at most 60), slices_active$_SDFF_PN0_/CLK; 1 of 13991 pins over
     fail slew/shift/TT: 61.073 ps (at most 60), slices_active$_SDFF_PN0_/CLK; 1 of 13991 pins over
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... setup_slack_ns=0.003834 hold_slack_ns=0.000351 ... power_mw=278.32 ...

The register ``slices_active`` sits in the south channel at x = 286.6 um,
alone on the output of a repeater (``wire16306``, BUFx12f SLVT, 86 um west
of it), which hangs on a leaf-level net of the register tree
(``net16306``, driven by the slew buffer ``load_slew16307`` at x = 106 um,
with nine leaf buffers around x = 90 to 104 um). A probe in the sign-off's
TT session (``build/scratch/s12/slew_probe.tcl``) read 163.9 ps of slew at
the repeater's input, and a larger repeater does not help:

.. code-block:: text

   slew at TT: 61.073128 with BUFx12f_ASAP7_75t_SL
   driver input slew: 163.866974
   slew at TT with BUFx16f_ASAP7_75t_SL: 61.147427
   slew at TT with BUFx24_ASAP7_75t_SL: 61.813118

The branch was built by the base's tree stage and is the same in R62, which
read 57.1 ps there. The register is also the latest port register at FF
(port skew 47.1 ps against 50). ``slices_active`` is a free-running
register of the top whose inputs are the four slices' ``fab_active``
outputs, so the placer pulled it to the south channel under slice 1, near
its east edge, as it had pulled the reset control's registers before run R34
(specification, section 11). ``reset_place.tcl`` now places it at the
centre of its loads in the west column, as it places the reset control (on
R61's placed database, from x = 286.6 to 98.6 um,
``build/scratch/s12/place_test.tcl``); no layout has been made with it, and
``rsc_top:clocks:slew/*`` stands in ``signoff/pending``.

Flat hold passes in both modes at both corners. Flat setup now misses by
12.4 ps on 15 order scoreboard registers (``ready_hit``), whose longest
path runs from slice 3's line select through all four slices' line buses:
a delay cell went on each for hold read flat, where the session's timing
through the slices' views read room for it, and flat timing reads those
paths with less setup than the views do. The pre-pass now also writes
each listed pin's setup read flat at SS in func, which bounds the cell
with the same 10 ps margin (commit of this record). A trial of the repair
session with it (``build/logs/s13_top_trial.sh``, stopped after the step)
gave ``ready_hit[3][1]`` no cell (20.3 ps of flat setup, 1.4 ps short of
the 5 ps hold margin without one):

.. code-block:: text

   [WARNING FLW-1212] u_order_scoreboard/ready_hit[3][1]$_DFF_P_/D needs 1.4 ps more at FF for hold read flat, and setup leaves no room for a delay cell
   [INFO FLW-1214] 5323 delay cells on 5322 pins for hold read flat, 85 pins short of their need

That trial also kept 100 ps of setup on the slices' fabric inputs for the
fabric ECO (run R68). Neither change has been laid out; the database of
record is R67's.
