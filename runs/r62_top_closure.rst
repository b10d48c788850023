==================================================
R62 Closure ECO on R61's routed top
==================================================

R62 runs the top's closure ECO (``make top-eco``) on run R61's routed base
database, with the final views of run R59c's slice, on 12 threads for the
detailed route (``build/logs/s10_closure.sh`` and its log). The base stages
were not run again: make was told to take R61's ``6_final.gds`` as it is
(``make -o``), since the closure's scripts changed after R61 and, until
commit de70e71, counted as inputs of every base stage.

1. The scan outlets' clock
==========================

R61's sign-off had the 16 scan outlet registers 110 ps before the mean
clock arrival at SS, which failed port skew (limit 50 ps) and output hold at
FF (-45.9 ps). A probe of R61's databases (``build/scratch/s10/outlet_probe.tcl``)
gave the cause:

.. code-block:: text

   SS arrival (ps)                  global routes   routed, extracted
   outlet tap input                      398.6            334.3
   outlet tap output                     481.3            400.9
   outlet driver input                   738.0            606.9
   scan_outlet8/CLK                      792.3            653.7
   outlets against the port registers'   -10.5 (late)     +88.0 (early)
   mean, as the flow balanced them

The estimates read the long trunk and branch wires slow by 65 ps up to the
tap and 130 ps down to the outlets, and the flow balanced the outlets
against the mean of the port registers, where sign-off's clocks check
measures each port register against the mean of all of the clock's
registers, macros aside (the same measure as the constraints' port
budgets). ``outlet_clock.tcl`` now balances against that mean, and the
closure ECO balances the branch once more on the routed database's
extracted parasitics, before any other repair (commit de70e71):

.. code-block:: text

   [INFO FLW-1013] scan outlets 101.8 ps early at SS and 89.1 at FF against the mean of 13899 registers
   [INFO FLW-1011] 5 scan outlet delay cells, outlets 4.9 ps early at SS and 31.2 at FF

2. Repair on extracted parasitics
=================================

.. code-block:: text

   [INFO FLW-1201] routed top, func: setup -11.3 ps, hold -9.7 ps, 22 slew violations
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO FLW-1201] after slew repair: setup -11.3 ps, hold -9.7 ps, 0 slew violations
   [INFO RSZ-0051] Resized 64 instances: 0 up, 0 up match, 0 down, 64 VT
   [INFO FLW-1201] after setup repair: setup 0.0 ps, hold -9.7 ps, 0 slew violations
   [INFO RSZ-0032] Inserted 326 hold buffers.
   [INFO FLW-1201] after func hold repair: setup 0.0 ps, hold 4.0 ps, 0 slew violations
   [INFO FLW-1201] shift: setup 187.8 ps, hold -5.9 ps, 0 slew violations
   [INFO RSZ-0032] Inserted 17 hold buffers.
   [INFO FLW-1201] func, after every repair: setup 0.0 ps, hold 4.0 ps, 0 slew violations
   [INFO FLW-1210] 3 of the changed nets are clock nets
   [INFO FLW-1203] 897 cells new, resized or moved; 693 nets to route again

The repair took 7 minutes. Two first attempts stopped or were stopped:

- R62's first run stopped at ``FLW-1109``: the window route's guard refuses
  to route a clock net again, and the outlets' new delay cells change clock
  nets. In the whole form every wire is routed again anyway, so the guard
  now lets clock nets through there (``eco_clear_nets``, commit de70e71).
- The second run counted 82,194 cells as changed and let the legaliser
  move any cell: ``outlet_clock.tcl`` runs at the script's own level and
  its balance loop set a variable named ``before``, the closure's snapshot.
  The run was stopped in its detailed route; the snapshot has its own name
  now, and the balance loop's variables theirs.

3. Detailed route and last setup misses
=======================================

.. code-block:: text

   detailed route (whole top, from the global routes): 0 violations, 555,718 um,
     1 h 12 min 38 s on 12 threads, peak 32.5 GB (33.3 GB for the stage)
   final report before the swaps: setup WNS -4.01 ps, TNS -5.62 ps, 4 endpoints
     (u_completion_combiner/g_run[2].odd_q to rp_cpl_data[411] through OR5x1 LVT,
     AND3x1 RVT and OR4x1 gates); no hold, slew, capacitance or fanout violation

A new stage, ``flow/rsc_top/eco_closure_threshold.tcl`` (commit be16327),
takes the cells of every path within 3 ps of setup one threshold faster on
the routed database, where setup through a cell gains and hold through it
stays at 5 ps or where it was. Every wire stays; the masters go onto a fresh
copy of the routed database, since extraction writes the wires again.

.. code-block:: text

   [INFO FLW-1222] setup round 1: 29 of 67 cells one threshold faster
   [INFO FLW-1222] setup round 2: 6 of 24 cells one threshold faster
   [INFO FLW-1222] setup round 3: 0 of 0 cells one threshold faster
   [INFO FLW-1223] 35 cells one threshold faster
   final report after the swaps (6_finish.rpt): setup WNS 0.00 ps, TNS 0.00;
     0 setup, hold, slew, capacitance and fanout violations

The stage's own summary lines in this run printed the worst slack of the
first path group only (76.4 ps, reg_clk); its procedure now takes the worst
over all groups.

4. Sign-off
===========

A full sign-off run on the closure database, with R59c's slice views and a
pin map written from the database into a scratch views folder
(``build/logs/s10_r62b_signoff.sh`` and ``.log``, 57 min 27 s on 8 jobs,
peak 15.0 GB), gave:

.. code-block:: text

   SIGNOFF FAIL rsc_top (not signed off): 26 passed; failed: slack, clocks, electrical;
     open: levels, record
   slack, clocks, electrical: every item passes; each failed only on its pending
     row, under which nothing failed any more (rows removed)
   setup/func/SS        +3.2 ps   u_completion_combiner/g_run[2].odd_q to rp_cpl_data[443]
   hold/func/FF         +2.4 ps   u_completion_combiner/rp_cpl_data[219] to u_request_table/low_map[44]/SI
   output_hold/func/FF  +10.0 ps  scan_outlet7 to scan_out[7] (TT +45.4 ps, SS +100.4 ps)
   port_skew/func/SS    46.2 ps (at most 50), u_completion_combiner/free_entry_q[4]; FF 44.3 ps, slices_active
   clock slew/TT        57.1 ps (at most 60), scan_outlet15/CLK
   slew                 0 pins over; worst 0.2885 ns at SS (u_reset_control/_13_/Y)
   drc                  pass in the 226 of 1,127 windows that the deck ran
   routing, lvs, equiv, rtl, gatesim 24 of 24, ir 2.03%, power 277.5 mW, bench 16 of 16,
     coverage 99.78% lines and 99.36% branches, mutants 28 of 30: pass
   levels               open: the slice's own run (R59c) is SIGNOFF OPEN on hold
   record               open: runs/signoff.csv held R36's figures

The outlets now sit within the port skew limit at every corner, though with
4 ps to spare at SS; the worst port register at SS is now a combiner
register, not an outlet.

With those rows removed and the hand-off views of ``make views`` in place,
the recorded run (``signoff run -j 8 signoff/rsc_top.toml --record``,
``build/logs/s10_top_record.sh`` and ``.log``, 58 min 7 s) gave the same
figures and wrote the top's rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN rsc_top (not signed off): 29 passed; open: levels;
     not applicable: frozen, antenna, faults, record
   record: 17 figures were written to runs/signoff.csv, not compared
   levels: build/signoff/rsc_slice/report.json says OPEN (the slice's hold, R59c)

5. Project checks
=================

``make checks`` on R62's closure database and R59c's slice
(``build/logs/s10_checks.sh`` and ``.log``):

.. code-block:: text

   scan          slice 16 of 16 chains (6,176 flops, 642 cycles); top 16 of 16 through
                 every slice and the outlets (38,659 flops, 2,673 cycles)
   flat timing   func SS: setup -1.2 ps (1 endpoint, u_slice3/line_select[0] along the line
                 bus through all four slices into the scoreboard), hold -13.0 ps (146);
                 func FF: setup +169.5 ps, hold -29.3 ps (3,738, slice line data into the
                 completion combiner); shift SS hold -20.7 ps (66), shift FF hold -31.4 ps (643)
   clock skew    pass: slices at -2.6, -4.3, -39.9, -24.9 ps at SS and -10.9, -12.3, -38.6,
                 -26.6 ps at FF against the top's mean (at most 40)
   targets       pass: slice SLVT 9.6%, utilisation 54.0%; top SLVT 17.1% of 77,079 cells,
                 channels 8.01 um
   four-state    13 of 13 control outputs known after reset

Flat timing fails where the hierarchical sign-off passes: the top's
sign-off times each slice by its Liberty views and reads hold +2.4 ps,
while the flat netlists put the slices' registers up to 40 ps before the
top's (slice 2) and the combiner's gated registers later still. The row
``check_flat_timing/rsc_top`` stays in ``signoff/pending`` with these
figures; ``check_skew/rsc_top`` was removed, since the clock arrival check
now passes.
