==================================================================
R72 Top closure against flat timing: later clocks and sibling cells
==================================================================

R72 runs the top's closure ECO again on run R61's routed base, with run
R66b's slice, to mend the two flat timing misses of run R69 (``make
check-flat-timing``): setup -11.1 ps at SS on 15 ``ready_hit`` registers of
the order scoreboard, and hold -2.1 ps at FF on 12 completion combiner
registers (review rows L33 and L34). Its commands are make's commands of
``make top-eco``, written out (``build/logs/s15_closure.sh``; logs
``s15_closure_c.log`` for the repair session and ``s15_closure_d.log`` for
the route and the final stages), in the scratch work folder
``build/rsc_top_s15`` whose base is a link to R61's. The scripts came from a
worktree of commit 6c8527c. Its closure database then became the base
revision of record (R69's is kept as ``build/rsc_top_r69/closure``).

1. What changed since R69
=========================

- The flat sessions list every pin within 10 ps of flat hold (5 ps
  before), and each session also lists the top register data pins with less
  than 30 ps of flat hold. The func session at SS lists the top register
  data pins below 10 ps of flat setup.
- A pin below 5 ps of flat hold takes a delay cell, as before, and so does
  a pin below 10 ps on a net where another load takes one (review row L34).
- A top register that the slices' views read at least 3 ps better than
  flat timing for setup, whose data pin is on no room list, that has no
  path from or to a die pin, and whose launched paths keep twice its need,
  takes its clock through a BUFx2 on its tree net, one buffer for the
  registers of each net (review row L33).

Two trial sessions stopped before this one: the database escapes the
brackets in cell names, so the flat lists' names found no cell
(``findInst``), and ``all_fanout`` is not a command of this OpenROAD; cells
are now found through the timer, and a port register is one with a timed
path from an input or to an output.

2. Repair session
=================

.. code-block:: text

   flat hold at FF in func: 7772 endpoints within 10.0 ps, 221 without a top pin
   flat hold at SS in func: 151 endpoints within 10.0 ps, 4 without a top pin
   flat hold at FF in shift: 1076 endpoints within 10.0 ps, 28 without a top pin
   flat hold at SS in shift: 117 endpoints within 10.0 ps, 0 without a top pin
   flat setup at SS in func: 156 top register pins within 10.0 ps
   [INFO FLW-1230] u_order_scoreboard/ready_hit[3][7]$_DFF_P_: clock 37.1 ps later for a flat need of 20.2 ps, 1 buffers
   [INFO FLW-1230] u_order_scoreboard/ready_hit[0][4]$_DFF_P_: clock 19.6 ps later for a flat need of 19.5 ps, 1 buffers
   [WARNING FLW-1229] u_order_scoreboard/ready_hit[3][3]$_DFF_P_ needs 1.6 ps for setup read flat, and its hold read flat leaves no room for a later clock
   [INFO FLW-1231] 5 clock buffers for setup read flat on 5 nets; 1 registers left, 137 pins read as short here
   [INFO FLW-1201] after setup repair: setup 0.0 ps, hold -6.0 ps, 0 slew violations
   [INFO FLW-1232] 3987 pins below 5.0 ps of hold read flat, 764 more below 10.0 ps beside them
   [INFO FLW-1214] 4750 delay cells on 4750 pins for hold read flat, 1 pins short of their need
   [INFO FLW-1201] func, after every repair: setup 0.0 ps, hold 5.0 ps, 0 slew violations
   [INFO FLW-1203] 8743 cells new, resized or moved; 6756 nets to route again

Eighteen ``ready_hit`` registers took a later clock, 19.1 to 38.0 ps at SS
in this session's timing (the new clock nets have no wires yet). The 137
other listed pins, among them the completion combiner's ``rp_cpl_data``
registers, read as short through the views as flat, and the setup repair
took them (64 cells one threshold faster).

3. Route and final stages
=========================

The whole detailed route took 1 h 22 min on 12 threads (peak 33.1 GB) and
ended with 0 violations. The threshold stage read the routed closure at
-12.8 ps of setup on 13 endpoints and -1.3 ps of hold; 64 cells one
threshold faster gave +4.7 ps, and one cell one threshold slower gave hold
+1.2 ps:

.. code-block:: text

   [INFO FLW-1220] routed closure: setup -12.8 ps, hold -1.3 ps, 13 setup endpoints short
   [INFO FLW-1222] setup round 1: 64 of 172 cells one threshold faster, setup 4.7 ps, hold -2.8 ps
   [INFO FLW-1226] hold round 1: 1 of 4 cells one threshold slower, setup 4.7 ps, hold 1.2 ps

4. Flat timing across the levels
================================

``make check-flat-timing CHECK_THREADS=2`` on R72's and R66b's final
netlists and SPEF (``build/logs/s15_flat.log``):

.. code-block:: text

   PASS  setup func SS  worst 4.7 ps, total 0.000 ns, 0 endpoints below zero, least allowed 0.0 ps
   PASS  hold  func SS  worst 10.4 ps, total 0.000 ns, 0 endpoints below zero, least allowed 0.0 ps
   PASS  setup func FF  worst 170.4 ps, total 0.000 ns, 0 endpoints below zero, least allowed 0.0 ps
   FAIL  hold  func FF  worst -0.3 ps, total -0.000 ns, 1 endpoints below zero, least allowed 0.0 ps
   PASS  setup shift SS  worst 4110.1 ps, total 0.000 ns, 0 endpoints below zero, least allowed 0.0 ps
   PASS  hold  shift SS  worst 19.8 ps, total 0.000 ns, 0 endpoints below zero, least allowed 0.0 ps
   PASS  setup shift FF  worst 4542.9 ps, total 0.000 ns, 0 endpoints below zero, least allowed 0.0 ps
   PASS  hold  shift FF  worst 2.9 ps, total 0.000 ns, 0 endpoints below zero, least allowed 0.0 ps

Flat setup now passes (R69: -11.1 ps on 15 endpoints). Flat hold at FF
misses by 0.3 ps on one endpoint (R69: -2.1 ps on 12):
``u_completion_combiner/g_bus[1].g_slot[1].data_q[308]``, fed straight
from slice 0's ``line_odd_out_buffer308`` through the HB1 cell that the
closure gave it. The pre-pass read -6.7 ps there on the base, and HB1's
12.5 ps at FF would have left +5.8 ps, so the closure's route took 6.1 ps,
more than the 5 ps margin. A slower threshold of HB1 does not exist, and a
larger cell would need another route, so this miss stays open.

5. Sign-off
===========

The closure database became the base revision of record
(``build/logs/s15_after_closure.sh``: R69's moved to
``build/rsc_top_r69/closure``; the base pin map written again equals
``doc/pin_map_base.csv``). The release run (``signoff run
signoff/rsc_top.toml --release -j 5 --out build/signoff-release/rsc_top``,
``build/logs/s15_top_release.log``, 93 minutes beside the ECO and a second
sign-off run) signs it off:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       19 of 19 items passed
   figures: ... cell_area_um2=12320 wire_length_um=5.6006e+05 power_mw=278.46 period_ns=1 setup_slack_ns=0.004731 hold_slack_ns=0.001164 ...
   SIGNOFF PASS rsc_top: 31 passed; not applicable: frozen, antenna, faults

Setup +4.73 ps at SS, hold +1.16 ps at FF (+9.0 ps at TT, +10.4 ps at SS),
clock pin slew 57.07 ps at TT on ``scan_outlet15``, port skew 48.0 ps at FF
on ``slices_active`` (45.7 ps at SS), IR drop 2.03% on VDD at the request
table macro and 1.44% on VSS, 278.5 mW at TT, mutants 28 of 30 and 20 of 20
control, coverage 99.78% and 99.36%. Two full runs with ``--record``
started beside it were stopped by the kernel's out-of-memory killer, each
when a third sign-off run was running (``dmesg``: the run's Python process,
6.4 and 8.8 GB resident); a third attempt, with two runs side by side
(``build/logs/s15_top_signoff_c.log``), had passed every check up to
``sdc`` and was still in ``mutants``, ``drc`` and ``rtl`` when the session's
records were written, and ended with the session.

The full run with ``--record`` was made in the next session, beside one
other sign-off run and a layout run (``signoff run signoff/rsc_top.toml -j
5 --record`` from a checkout of commit 72b764a,
``build/logs/s16_top_record.log``, 87 minutes), and signs it off with the
same figures; ``runs/signoff.csv`` holds them:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4650 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=12320 wire_length_um=5.6006e+05 power_mw=278.46 period_ns=1 setup_slack_ns=0.004731 hold_slack_ns=0.001164 ...
   SIGNOFF PASS rsc_top: 30 passed; not applicable: frozen, antenna, faults, record

``make checks`` on R72 (``build/logs/s15_checks.log``, flat timing in
section 4): scan shift 16 of 16 through the top (38,659 flops, 2,673
cycles) and 16 of 16 in the slice alone; the slices clocked at +7.0, +5.1,
-28.5 and -13.0 ps at SS against the top's mean of 819.7 ps (-3.7, -5.2,
-31.4 and -18.9 ps at FF); SLVT 16.2% of 81,492 cells; channels 8.01 um;
13 of 13 control outputs known after reset; the slice's utilisation fails
as before (54.0%, pending).

6. What the route took from the delay cells
===========================================

To size the margin of the next closure, a flat session on R72's final
netlists and SPEF listed every top pin within 40 ps of hold at FF in func
(``eco_closure_flat.tcl`` with ``FLAT_TOP_DIR`` at the closure database and
``FLAT_HOLD_MARGIN=40``, 3 threads, 3 min 34 s, 4.5 GB,
``build/logs/s16_r72_final_flat_func_FF.log``), and
``scripts/flat_hold_loss.py`` set each pin's final figure against its
pre-pass figure on the base plus its cells' delay at FF from the closure's
table (``build/logs/s16_flat_hold_loss.log``):

.. code-block:: text

   4750 delay cell chains, 4012 with a cell pin as load, 3961 on pre-pass pins with a final figure, 2 not in the final list
   loss at FF in ps: largest 6.8, 99th percentile 3.4, median -1.8; over 5 ps 8, over 3 ps 54, gains 3071
     6.8  u_completion_combiner/g_bus[1].g_slot[1].data_q[324]$_DFF_P_/D  base -3.4  HB1xp67_ASAP7_75t_R  predicted 9.1  final 2.3
     6.1  u_completion_combiner/g_bus[1].g_slot[1].data_q[308]$_DFF_P_/D  base -6.7  HB1xp67_ASAP7_75t_R  predicted 5.8  final -0.3

The route gave most pins hold back (median 1.8 ps), but took more than 5 ps
from 8 pins, every one an HB1 cell on a completion combiner register of bus
1. The closure now sizes each cell of a pin below the 5 ps margin for 8 ps
(``TOP_CLOSURE_FLAT_SIZE_MARGIN``, commit 72d6286); which pins take a cell
is unchanged. The bus data pins of the slices (cell loads written as bus
ports in the netlist, 738 chains) are not counted by the script.
