==================================================
R69 Top closure with the clock repeater and the ECO's reserve
==================================================

R69 runs the top's closure ECO again on run R61's routed base, with run
R66b's slice, in a scratch work folder (``build/rsc_top_s14``) whose base is
a link to R61's. Its commands are make's commands of ``make top-eco``,
written out (``build/logs/s14_top_closure.sh`` and its logs
``s14_top_closure.log``, ``_b`` and ``_c``): the four flat pre-pass sessions
(func FF, shift FF and shift SS side by side on 4 threads each, then func
SS), the repair session on 4 threads, the whole detailed route, the
threshold stage and the final stage on 12 threads. The flow scripts came
from a worktree of the commit whose ``eco_closure.tcl`` is that of commit
8ad31d4, so that no script changed under a running session. Its closure
database then became the base revision of record (R67's is kept as
``build/rsc_top_r67``).

1. What changed since R67
=========================

- The closure's flat pre-pass read R66b's slice (R67's lists came from
  R59c's), and the func SS session also wrote the setup read flat of every
  listed pin, which bounds each delay cell with a 10 ps margin (commit
  9b5d9b0).
- The slices' fabric inputs keep 100 ps of setup for the fabric ECO's
  550 ps budget (``TOP_CLOSURE_FABRIC_RESERVE``, run R68).
- A register whose clock pin hangs alone on a clock net more than 60 um
  from its repeater gets a repeater of the same master halfway. On R61's
  base this finds one: ``slices_active``, whose clock pin slew of 61.07 ps
  at TT failed R67's sign-off (limit 60). A probe of R61's base
  (``build/scratch/s14/probe_sa4.tcl``, every single-sink clock net over
  30 um) lists no other register. The placement hook that keeps the
  register in the west column (``reset_place.tcl``) applies to a base laid
  out anew, where this step then finds nothing.

Moving the register to its loads in the closure was weighed first and
dropped: on the routed base its direct loads are a repair buffer and an
inverter beside it in the south channel, so the centre of its loads does
not move it, and its data input comes from the AND gate of the four slices'
``fab_active`` beside it (``build/scratch/s14/probe_sa2.tcl``).

The first two repair sessions stopped: insert_buffer appends a number to
the names it is given, so the new net was not found by name, and with the
step ahead of the incremental global route the new net got no global route
and the repeater no supply pins (``ODB-0383``, ``FLW-1207``). The step now
runs after the incremental route starts, lifts the register's hold flag
around the insertion, connects the repeater and holds it.

2. Repair session
=================

.. code-block:: text

   flat hold at FF in func: 3866 endpoints within 5.0 ps, 16 without a top pin
   flat hold at SS in func: 50 endpoints within 5.0 ps, 0 without a top pin
   flat hold at FF in shift: 818 endpoints within 5.0 ps, 16 without a top pin
   flat hold at SS in shift: 43 endpoints within 5.0 ps, 0 without a top pin
   [INFO FLW-1011] 5 scan outlet delay cells, outlets 3.6 ps early at SS and 30.7 at FF
   [INFO FLW-1216] slices_active$_SDFF_PN0_/CLK: repeater clock_repeater125287 halfway, 85.8 um from wire16306
   [INFO FLW-1201] after setup repair: setup 0.0 ps, hold -6.0 ps, 0 slew violations
   [WARNING FLW-1212] u_request_splitter/port_last_trim[1]$_DFF_P_/D needs 0.6 ps more at FF for hold read flat, and setup leaves no room for a delay cell
   [INFO FLW-1214] 4016 delay cells on 4016 pins for hold read flat, 1 pins short of their need
   [INFO FLW-1201] func, after every repair: setup 0.0 ps, hold 5.0 ps, 0 slew violations
   [INFO FLW-1203] 7286 cells new, resized or moved; 6033 nets to route again

R66b's slice, with its own delay cells on the fabric response inputs, leaves
3,866 endpoints within the margin at FF in func where R59c's left 5,120, and
the closure adds 4,016 delay cells where R67 added 5,361.

3. Route and threshold stage
============================

The whole route ended clean in 1 h 33 min on 12 threads (iterations 0 to
3: 24,820, 3,474, 2,575 and then a few dozen violations, 0 at the end;
33.5 GB at most). Routed, the threshold stage's extraction read:

.. code-block:: text

   [INFO FLW-1220] routed closure: setup -26.7 ps, hold -1.5 ps, 18 setup endpoints short
   [INFO FLW-1222] setup round 1: 49 of 172 cells one threshold faster, setup -1.0 ps, hold -1.5 ps
   [INFO FLW-1222] setup round 2: 2 of 28 cells one threshold faster, setup 0.0 ps, hold -1.5 ps
   [INFO FLW-1223] 54 cells one threshold faster

The one hold miss was new (``build/scratch/s14/hold_probe.tcl`` on the
final database): ``slices_active``'s data pin, 1.5 ps short at FF, from
slice 2's ``fab_active`` through the SLVT AND5 gate and two RVT hold
buffers. The repair session had timed the new repeater's nets without
parasitics, so routed, the register's clock came later than the session
had read (569.7 ps at FF). The threshold stage now also takes hold misses
that the route leaves: cells on a path within 1 ps of hold go one threshold
slower where hold through them gains and setup through them keeps its 3 ps
margin (commit ffb5b60). The stage ran again on the routed and filled
database (``build/logs/s14_top_closure_d.sh``):

.. code-block:: text

   [INFO FLW-1226] hold round 1: 1 of 4 cells one threshold slower, setup 0.0 ps, hold 1.2 ps
   [INFO FLW-1227] 1 cells one threshold slower

The summary's setup of 0.0 ps is the scan lockup latch ``scan_core_lockup0``,
whose borrowing gives slack 0 by construction; the worst register path reads
+3.04 ps (``u_completion_combiner/rp_cpl_data[442]``,
``build/scratch/s14/setup_probe.tcl``). The stage's procedures were then
shared between its setup and hold rounds (commit ade29c0), and the stage run
again from the same database in a scratch folder gave the same rounds.

4. Sign-off and checks
======================

The closure database then became the base revision of record
(``build/logs/s14_top_next.sh``), and the full sign-off ran with
``--record`` beside ``make checks`` and the ECO. That first run
(``build/logs/s14_top_signoff_first.log``) passed 29 checks and failed
``levels`` alone: it started while the slice's own full run (run R70's
record run) had emptied the report that ``levels`` reads. ``--only levels``
then passed, and a second full run with ``--record``
(``build/logs/s14_top_signoff_b.log``, 7 jobs, 66 min) ends:

.. code-block:: text

   PASS  slack        42 of 42 items passed
     setup/func/SS   0 ns, slices_active$_SDFF_PN0_/QN to scan_core_lockup0/D
     hold/func/FF    0.001153 ns, u_completion_combiner/g_bus[1].g_slot[2].data_q[334]/QN to .../g_slot[5].data_q[334]/SI
   PASS  clocks       16 of 16 items passed
     slew/func/TT           57.073 ps (at most 60), scan_outlet15/CLK
     port_skew/func/FF/clk  0.047983 ns (at most 0.05), slices_active$_SDFF_PN0_/CLK at 0.5338, mean 0.4858
   PASS  ir           drop/VDD 2.0273 % (at most 2.4); drop/VSS 1.451 %
   PASS  power        278.3 mW on the run test=workload,seed=1, mode func, corner TT
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS rsc_top: 30 passed; not applicable: frozen, antenna, faults, record

The worst setup endpoint is the scan lockup latch that follows
``slices_active`` on its chain, which borrows into its open phase; the
repeater clocks the register later, and the latch's slack is 0 by
borrowing. ``slices_active`` is now also the latest port register at FF,
48.0 ps after the mean (at most 50).

``make checks`` (``build/logs/s14_checks.log``, 4 threads) passes scan shift
through all 16 chains at both levels, the slices' clock arrival (+6.9,
+5.1, -28.6 and -13.1 ps at SS against the top's mean), SLVT share (top
16.3% of 80,753 cells), channels and four-state after reset, and fails flat
timing and the slice's utilisation (54.01%, unchanged):

.. code-block:: text

   FAIL  setup func SS  worst -11.1 ps, total -0.081 ns, 15 endpoints below zero
   PASS  hold  func SS  worst 11.7 ps
   PASS  setup func FF  worst 137.4 ps
   FAIL  hold  func FF  worst -2.1 ps, total -0.010 ns, 12 endpoints below zero
   PASS  setup shift SS worst 4112.3 ps;  PASS hold shift SS worst 23.8 ps
   PASS  setup shift FF worst 4544.7 ps;  PASS hold shift FF worst 2.7 ps

The setup misses are the order scoreboard's ``ready_hit`` registers, whose
path runs from slice 3's ``line_select`` register through the line bus
feedthroughs of all four slices (a delay cell, an AO21 and two buffers in
each) and four
SLVT cells of the top (NOR2, AND4, BUFx10, AND3): flat, 1,618.1 ps of
arrival against 1,607.0 ps required. The closure's setup repair times
these paths through the slices' views, which read them about 14 ps better,
and the top's cells on them are already SLVT, so the threshold stage has
nothing left to swap. The hold misses are completion combiner registers
fed straight from slice 0's line outputs (worst ``g_slot[3].data_q[320]``,
-2.1 ps): the flat pre-pass read them within its 5 ps margin on the base,
before the closure's whole route, which moved the combiner's clock arrival
and the wires. Neither is judged by the sign-off, which times the slices by
their views (``signoff help levels``: flat timing is not judged). Both stay
open (``signoff/pending``, row ``check_flat_timing/rsc_top``). A fix would
repair setup in the closure against setup read flat on the paths from the
slices, and widen the flat hold margin; neither is built.
