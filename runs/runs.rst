==========
Run table
==========

Every run that decided something is listed below, with a record of its own in
this folder. Slack is at SS with 5% derates and 30 ps uncertainty, from
placement parasitics and ideal clocks unless the row says otherwise. Overflow
and DRC columns are empty where no global or detailed route ran.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - result
   * - R01
     - protocol
     - model check
     - 
     - 
     - 
     - 
     - 
     - 
     - both models pass, 1.7 and 1.9 million states
   * - R02
     - rsc_top
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 3 of 12 runs pass, throughput 86.8%
   * - R03
     - rsc_slice
     - detailed placement
     - -2,074 (-68.6 with slice_id cut)
     - -32.0 (slice_id cut)
     - +2.8 at FF
     - 14,128 (global route trial)
     - 
     - 5,118
     - slice_id unregistered, feedthroughs over budget
   * - R04
     - rsc_top
     - detailed placement
     - -2,070 (estimated slice views)
     - -3,124
     - -6.45 at FF, no repair
     - 
     - 
     - 11,842
     - top logic 4.7 times the plan
   * - R05
     - rsc_slice
     - detailed placement
     - -93.2
     - -12.6
     - not run
     - not run
     - 
     - 5,181
     - line bus feedthroughs miss by up to 93 ps
   * - R06
     - rsc_top
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 10 of 12 runs pass, workload collapses
   * - R07
     - rsc_top
     - RTL bench, synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 11 of 12 runs pass, throughput 95.15%
   * - R09
     - both
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - reset and model runs pass, 10 of 12 runs pass
   * - R10
     - rsc_slice
     - RTL bench, synthesis
     - 
     - 
     - 
     - 
     - 
     - 4,529 (synthesis)
     - 12 of 12 runs pass at both levels, throughput 99.74%
   * - R11
     - rsc_slice
     - detailed placement, global route trial
     - -47.7
     - -2.53
     - 
     - 15,987 (trial)
     - 
     - 5,231
     - port buffers in the rows below the macros, bits run 200 um
   * - R12
     - rsc_slice
     - detailed placement
     - -12.4
     - -0.06
     - 
     - 
     - 
     - 5,140
     - wider outline, crossing cells on their rows, gate drifts
   * - R13
     - rsc_slice
     - clock tree, global route
     - -26.1 (after the tree)
     - -0.48
     - +3.4 at FF
     - 200 to 450, stopped; 22 with leave
     - 
     - 5,720
     - placed +0.12 ps; incremental reroute stops (GRT-0232)
   * - R14
     - rsc_slice
     - global route, detailed route stopped
     - -85.75 (global routes)
     - -102.9
     - -19.6
     - 82
     - 24,672 after the first pass
     - 5,720
     - select net of the line buses, no repair after global routing
   * - R15
     - rsc_slice
     - clock tree, global route, first detailed route pass
     - -56.6 (after the tree)
     - -0.92
     - 
     - 1,587
     - 36,272 after the first pass
     - 5,770
     - current RTL, placed -33.3 ps, channel's vertical layers overflow
   * - R16
     - rsc_slice
     - placement, trial global route
     - -4.75 (placed)
     - -0.021
     - 
     - 2,759
     - 
     - 
     - select copies meet placement; line output register moved to its bus rows overflows the lower macro row, dropped
   * - R17
     - rsc_slice
     - detailed route, GDS, views, sign-off
     - -43.1 (extracted, sign-off)
     - 
     - -13.8 at FF
     - 0 placed, 5 after the tree
     - 0
     - 5,928
     - lower row flipped, channel 19.95 um, straight line bus guides; sign-off fails on slack, port skew and slew only
   * - R18
     - rsc_slice
     - ECO on the routed slice
     - -19.3 (after repair, before reroute)
     - 
     - 
     - 
     - 
     - 
     - failed: the detailed router found pins of the rewired nets outside their guides and stopped (signal 11); R17 stands
   * - R19
     - rsc_slice
     - ECO stage: clock and timing repair, detailed route stopped in its first pass
     - -19.3 (after repair, before routing; -35.9 before)
     - -1.21 (-5.88 before)
     - +7.3 at FF after repair (-10.7 before)
     - 
     - 895,936 at 30% of the first pass
     - 
     - select copies within 13 ps of the mean; the router breaks the routed wires around changed nets, so the stage now routes the whole slice again, not yet run; R17 stands
   * - R20
     - rsc_top
     - detailed placement
     - -131.5
     - -84.7
     - 
     - 
     - 
     - 12,284
     - column sized from the cell area, misses are logic depth (first RTL)
   * - R21
     - rsc_top
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - slices clocked 95 to 133 ps early at SS
   * - R22
     - rsc_top
     - detailed placement
     - -147.6 (scan_out only)
     - -1.53
     - -25.8 at FF, ideal clocks
     - 
     - 
     - 9,444
     - merged RTL at 8 streams, functional logic meets
   * - R23
     - rsc_top
     - clock tree
     - -209.6
     - -145.4
     - -206.0 at FF
     - 
     - 
     - 
     - slice offsets -20 ps at SS, +116 ps at FF, gated branches late
   * - R24
     - rsc_top
     - global route
     - -254.5
     - -231.2
     - 
     - 0
     - 
     - 
     - no congestion, scan_en unbuffered
   * - R25
     - rsc_top
     - clock tree
     - -209.6
     - -145.4
     - -206.0 at FF
     - 
     - 
     - 
     - level balancing changes nothing
   * - R26
     - rsc_top
     - global route
     - -273.0
     - -246.3
     - -210.6 at FF
     - 0
     - 
     - 9,738
     - test control buffers, detailed route held back for timing
   * - R27
     - rsc_top
     - detailed placement
     - -153.0 (scan_out only; -5.4 functional)
     - -1.47
     - 
     - 
     - 
     - 
     - current RTL, 61,073 logic cells, 19.7% SLVT
   * - R28
     - rsc_top
     - clock tree
     - -260.5
     - -123.7
     - 
     - 
     - 
     - 
     - slices on a trunk of their own, offsets -50 ps at SS and +36 at FF
   * - R29
     - rsc_top
     - clock tree, stopped
     - -395.8
     - -503.3
     - 
     - 
     - 
     - 
     - split clock gates and reset hook-up worse, taken out
   * - R30
     - rsc_top
     - clock tree
     - -251.0
     - -126.7
     - -89.2 at FF, no repair
     - 
     - 
     - 
     - SLVT balance, slice offsets -12 ps at SS and +6 at FF
   * - R31
     - rsc_top
     - global route, first detailed route pass, stopped
     - -266.5 (global routes)
     - -243.2
     - 
     - 0
     - 23,268 after the first pass
     - 
     - no repair after global routing, router stopped in its second pass
   * - R32
     - rsc_top
     - detailed route, two passes capped, RTL sign-off checks
     - 
     - 
     - 
     - 0
     - 23,268 after the first pass
     - 
     - bench, coverage and mutants pass, size passes; no GDS yet
   * - R33
     - rsc_top
     - clock tree on the routed slice's outline, stopped in hold repair
     - 
     - 
     - -416.2 at FF
     - 
     - 
     - 
     - a reset register at the far end of the die stretched the register tree: leaves 330 ps apart
   * - R34
     - rsc_top
     - reset control in the column, tree, global route, detailed route
     - -196.5 after the tree, -228.8 at global route
     - -63.9, -154.2
     - -132.4 at FF, no hold repair
     - 0
     - 24,367 after the first pass, 388 after the 21st, still running
     - 
     - tree balanced, slices -6.9 ps at SS and -1.4 at FF; hold repair stalled or stopped at its cap
   * - R35
     - rsc_top
     - clock tree, stopped in hold repair
     - -110.8 (after the tree, no repair)
     - -75.5
     - 
     - 
     - 
     - 
     - gate enables from registers in three steps: 102 gate misses to none; register misses 1,061 to 2,135 across the steps (grant paths, reset net), port misses 292 to 604
   * - R36
     - rsc_top
     - synthesis to GDS, full sign-off, project checks
     - -83.6 (extracted, sign-off)
     - -48.25
     - -29.1 func, -507.9 shift
     - 0
     - 132 (router, M6 at the slice pins); deck clean in its windows
     - 
     - first routed top: core grid cleared from the slice channels, reset control at its loads, setup and scan hold repair after the tree; 16 chains shift; flat skew 50.2 ps; RTL frozen at dbcdf92
   * - R37
     - rsc_slice
     - ECO stage, final stage, GDS, views, sign-off
     - -39.1 (extracted, sign-off)
     - -0.35
     - -7.9 at SS, -7.1 at FF
     - 
     - 0 (wires of R17)
     - 5,928
     - repair form's detailed route outgrows 12 GB (10.4 GB at 30% of its first pass), stopped; threshold swaps on R17's wires pass port skew and slew, sign-off fails on slack and rtl only
   * - R38
     - rsc_top
     - placement to GDS, full sign-off
     - -32.7 placed; -53.9 (extracted, sign-off)
     - -11.89
     - -19.8 at FF, output -28.6 at FF
     - 0
     - 133
     - 12,163
     - scan outlet registers, lockup latches on leaves, reg_clk delayed to clk's arrival, supply mesh and setup repair on the global routes; against R36 setup -83.6 to -53.9 ps, scan_out output setup passes, shift hold -507.9 to -19.8 ps, lockup latch slew passes; slew now misses at the completion combiner
   * - R39
     - rsc_slice
     - incremental ECO to detailed route, stopped; timing sign-off of R37's database
     - -19.3 (extracted, sign-off; output setup), -8.0 internal
     - -0.03 internal, -1.24 with the outputs
     - -7.9 at SS, -7.1 at FF
     - 
     - 13,074 after pass 0, 899 after pass 1 (ECO route)
     - 5,928
     - slice_id given the line buses' 200 ps budget (setup -39.1 to -8.0 ps); ECO takes out 965 crossing input buffers and adds 168 delay cells (no crossing or hold miss before routing), its route needs 15 GB and stopped with DRT-1231, then for the 12 GB limit
   * - R40
     - rsc_top
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - own logic 65,691 cells at 16 streams (83,589 before), 51,238 at 8
   * - R41
     - both
     - project checks on placed and trial tree databases
     - 
     - 
     - 
     - 
     - 
     - 
     - slice chains shift, top chains not stitched, flat timing and clocks run on trial trees only
   * - R42
     - rsc_top
     - four-state RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - 13 of 13 control outputs known after minimum-length resets
   * - R43
     - rsc_top
     - RTL bench, synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs pass at both levels, throughput 98.97%, top 53,355 cells (53,226 before)
   * - R44
     - both
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 11 of 12 runs pass at each level, limits fails: parked head cut done 471 cycles after acceptance against 156, no handover hang
   * - R45
     - rsc_top
     - RTL bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 8 of 12 runs pass at 16 and 8 streams, reset faults found
   * - R46
     - rsc_top
     - RTL bench, synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs pass at both levels, throughput 99.37%, handover in two cycles, top 55,914 cells (53,355 before)
   * - R47
     - both
     - coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - both pass, slice with a second bench at 32 streams
   * - R48
     - both
     - bench, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs pass at both levels, top mutants 29 of 30 and 20 of 20 (28 and 17 before), slice 29 of 30 and 20 of 20 (28 and 19 before)
   * - R49
     - protocol
     - model check
     - 
     - 
     - 
     - 
     - 
     - 
     - both models on the current architecture pass, 1.49 and 1.71 million states, seven seeded faults found
   * - R50
     - rsc_slice
     - bench at 32 streams
     - 
     - 
     - 
     - 
     - 
     - 
     - model run passes at 32 streams after its scenarios were sized by STREAMS
   * - R51
     - both
     - bench, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - three model counterexamples now directed cases of the model run, each failing on its seeded fault; 12 of 12 runs pass at both levels, mutants top 28 of 30 and 20 of 20, slice 29 of 30 and 20 of 20, survivors 7, 25 and 22 traced as changing nothing
   * - R52
     - rsc_top
     - power grid, IR estimate on R36
     - 
     - 
     - 
     - 
     - 
     - 
     - static IR drop estimated at 5.07% and 5.28% on R36's grid (as sign-off), 1.24% and 0.94% with 6.4 um M9 straps, which break the deck's 2 um limit, and 1.95% and 1.14% with the committed hook's split straps
   * - R53
     - both
     - sign-off rtl and equiv on the databases of R36 and R37
     - 
     - 
     - 
     - 
     - 
     - 
     - no difference from the RTL: the arrays that synthesis widens listed under [[retimed]], the slices' chain inputs held as inserted scan; rtl proves every output and macro input at both levels and every top register, the slice's 1,558 undecided points pass 64 random runs; a copy of the RTL with one next-line bit inverted fails
   * - R54
     - rsc_slice
     - floorplan to GDS, full sign-off (R54a, R54b stopped in the tree stage)
     - -5.92 placed; -11.6 (extracted, sign-off)
     - -0.075 placed
     - -11.1 at SS, -17.2 at FF
     - 0
     - 0
     - 5,965
     - frozen outline 86.454 x 204.12 um; pins 72 nm clear of the straps; crossing gate straight from the input pin: crossings meet 120 ps but sign-off fails port_buffers on 1,028 inputs; hold on the fabric inputs; 53.8% utilisation
   * - R54c
     - rsc_slice
     - floorplan to GDS, full sign-off
     - -6.46 placed; -13.5 (extracted, sign-off, port_enable), output -4.0
     - -0.032 placed
     - -5.3 at FF (15 endpoints)
     - 0
     - 0
     - 6,224
     - input buffer beside the crossing gate, west outputs at 620 ps, port_enable at 600 ps, port hold delay cells; port buffers pass, one slew pin over (0.3238 ns); 56.1% utilisation against 54%
   * - R55
     - rsc_top
     - synthesis to global route (R55a stopped in the tree stage)
     - -39.1 placed; -22.3 after the tree (worst tenth); -48.5 on the global routes after repair
     - -0.26 placed; -26.7 on the global routes
     - -0.3 on the global routes
     - 0
     - 
     - 10,672 placed
     - frozen outline 489.456 x 222.480 um; five reset registers kept; design and hold repair on the global routes (no combiner or table pin over the slew limit); outlets 22 ps from the port registers' mean; spare cells' tie nets over the slew limit
   * - R56
     - rsc_top ECO
     - fabric pin and budget ECO on R38's routed top, final stage, GDS and sign-off without the DRC deck
     - -53.9 (extracted, sign-off, the base's paths); fabric paths at 550 ps +5.7
     - -11.89
     - -19.8 at FF (the base's); fabric paths +19.1 at FF
     - 
     - 0 in the routing window
     - 12,163 (R38's, 13 port buffers on SLVT)
     - 594 response pins of slices 2 and 3 moved 39.984 um west, nets routed in a window of the top and copied back (the whole top's router reached 25 GB in a tenth of a pass); the jog cost about 40 ps, so 13 port buffers went to SLVT (fabric setup -2.1 to +4.7 ps in the flow); 13 instances changed (0.02%); frozen and equiv pass
   * - R57
     - rsc_top
     - detailed route and final stage of R55's global routes (logs lost with the machine)
     - -43.65 (final report)
     - -19.3
     - 
     - 
     - 0
     - 
     - combiner output gates over the slew limit (about 0.353 ns) once extracted; closure ECO never ran
   * - R58
     - rsc_slice
     - synthesis to detailed route (logs lost with the machine)
     - -21.1 on the global routes
     - -0.715
     - 
     - 0
     - 0
     - 
     - command bus and port_enable pin buffers, port hold margin 20 ps; machine replaced during the threshold ECO
   * - R59
     - rsc_slice
     - from an empty build to GDS, three threshold ECOs (a, b, c), full sign-off of each
     - +1.1 (extracted, sign-off, R59c); -2.2 (R59b)
     - 
     - -9.4 at FF (31 endpoints, R59c); -5.3 (R59b)
     - 0
     - 0
     - 5,989 (54.0%)
     - global route repeats R58 exactly; threshold ECO stopped on a held port buffer, fixed; R59c SIGNOFF OPEN, 25 passed, open on hold at the fabric response inputs only
   * - R60
     - rsc_top
     - from an empty build to the global route repair (stopped), RTL of the freeze
     - -39.7 placed; -27.4 after the tree; -48.7 on the global routes when stopped
     - -32.1 on the global routes
     - 
     - 0
     - 
     - 
     - first tree stage stopped on the placed slice's views (3.1 ns clock pin arrival); views of the slice's tree used
   * - R61
     - rsc_top
     - from synthesis to GDS with the RTL change of review row L25; sign-off of the routed base without DRC
     - 0.0 placed and after the tree; -22.6 on the global routes; -11.3 (extracted, sign-off)
     - -0.63 on the global routes; -0.059 at sign-off
     - -9.7 at FF (18 endpoints); output hold -45.9 at FF on scan_out
     - 0
     - 0
     - 
     - 64,957 cells placed, SLVT 18.3%; routing, LVS trace, equiv, rtl, gate simulation and power pass; slew 22 pins up to 0.3284 ns at FF
   * - R62
     - rsc_top
     - closure ECO on R61's routed base: outlets balanced on extracted parasitics, slew, setup and hold repair, whole route, threshold swaps; full sign-off
     - +3.2 (extracted, sign-off); -4.01 in the final report before the swaps
     - 0.0
     - +2.4 at FF; output hold +10.0 at FF
     - 0
     - 0
     - 12,057
     - every sign-off check passes but levels (the slice is open); port skew 46.2 ps, clock slew 57.1 ps; 897 cells changed, 343 hold buffers
   * - R63
     - rsc_slice
     - incremental ECO on R59's slice (delay cells at the fabric response inputs), routed in windows; stopped
     - +6.2 (ECO session)
     - 
     - +1.9 at FF (ECO session)
     - 
     - 46 in window 1 (stopped)
     - 
     - the second of seven windows kept 13 M1 and 31 M2 spacing violations; R63b with the neighbouring cells' nets routed again kept the same; slice stays R59c
   * - R64
     - rsc_top
     - fabric pin and budget ECO on R62; full sign-off of rsc_top_eco
     - +7.6 on the fabric paths at 550 ps (ECO session, extracted)
     - 0.0
     - +15.3 on the fabric paths
     - 
     - 0 in the window
     - 
     - 594 pins moved 39.984 um west, 107 hold buffers to faster thresholds (0.14% of the instances)
   * - R65
     - rsc_slice
     - from R59's tree database with port hold delays sized to the setup budget and per-corner port budgets (trial, not committed), to the threshold ECO
     - +3.9 (threshold ECO session)
     - 
     - -9.3 at FF (ECO session); 16 fabric response inputs below 0 in a per-corner query
     - 0
     - 0
     - 
     - worst inputs unchanged (no cell given on the global routes); trial change taken back, slice stays R59c
   * - R66
     - rsc_slice
     - incremental ECO on the threshold ECO's database: 62 delay cells at the fabric response inputs, 3 grown, changed nets routed in 7 windows with the crop's clock rules off; final stage, full sign-off (R66a: LVS found 2 nets open; R66b: unwired nets routed)
     - +0.03 (sign-off)
     - 0.0
     - +2.5 at FF
     - 
     - 0 on the changed nets (1 crop artefact in window 2)
     - 5,931
     - SIGNOFF PASS rsc_slice, 27 passed; utilisation 54.01% against 54% (make check-targets)
   * - R67
     - rsc_top
     - closure ECO on R61's routed base with hold read flat across the slices (5,361 delay cells on 5,337 pins), whole route on 8 threads, threshold swaps; full sign-off and make checks with R66b's slice
     - +3.8 (extracted, sign-off); -9.7 in the threshold stage before its swaps
     - 0.0
     - +0.35 at FF; flat +0.4 at FF
     - 0
     - 0
     - 
     - SIGNOFF FAIL rsc_top, 29 passed, failed clocks (clock pin slew 61.07 ps at TT on one register); levels passes with R66b's slice; flat hold passes in both modes at both corners, flat setup -12.4 ps at SS (15 endpoints)
   * - R68
     - rsc_top
     - fabric pin and budget ECO on R67; stopped in the pin session
     - -69.2 at 550 ps before the pin moves, -44.4 after the delay cells' steps (global routes)
     - 
     - 
     - 
     - 
     - 
     - the base's flat hold cells and the slice's hold cells on the fabric response inputs take the setup that 550 ps needs; the repair stopped on EST-0104
   * - R69
     - rsc_top
     - closure ECO on R61's routed base with R66b's slice: flat hold lists from R66b (4,016 delay cells), 100 ps kept on the slices' fabric inputs, a clock repeater halfway to slices_active, whole route on 12 threads, threshold stage with hold rounds; full sign-off and make checks
     - +3.04 on register paths (threshold stage's extraction); sign-off WNS 0.0 (scan lockup latch)
     - 0.0
     - +1.2 at FF (sign-off +1.15); flat -2.1 at FF on 12 endpoints
     - 0
     - 0
     - 
     - SIGNOFF PASS rsc_top (second run; the first failed levels alone, run while the slice's own run rewrote its report); flat setup -11.1 ps at SS (15 endpoints), flat hold -2.1 ps at FF (12)
   * - R70
     - rsc_slice
     - bench, coverage and mutants, the design's bench at 32 streams
     - 
     - 
     - 
     - 
     - 
     - 
     - control mutants 20 of 20 by the design's bench alone (13 of 20 at 8 streams), all 29 of 30; reserve run and an 8-stream pressure run in an extra bench; then SIGNOFF PASS rsc_slice, 27 passed (full run with --record), and SIGNOFF PASS, 28 passed, at release (R70r)
   * - R71
     - rsc_top
     - fabric pin and budget ECO on R69 in four passes; threshold swaps and delay cell steps in place of the resizer's repair, then a buffer beside each moved pin, then nets that lost their wires routed again; window route, extraction, final stage; views
     - +8.4 on the fabric paths at 550 ps (extracted, after 83 swaps)
     - 
     - +44.9 on the fabric paths
     - 
     - 0 in the window
     - 
     - 1,039 instances changed (1.29%): 594 pin buffers added, 445 resized; 594 die pins moved; third pass's sign-off failed parasitics (597 nets without wires); fourth pass: parasitics, slack, frozen, routing and electrical pass with --only, full sign-off not run
   * - R72
     - rsc_top
     - closure ECO on R61's routed base with R66b's slice: flat lists to 10 ps, delay cells beside loads that take one (4,750 cells), a later clock for 18 scoreboard registers that the views read too well for setup, whole route on 12 threads, threshold stage; release run, make checks; the full run with --record did not finish in the session
     - +4.7 (threshold stage's extraction; sign-off +4.73)
     - 0.0
     - +1.2 at FF (sign-off +1.16); flat -0.3 at FF on 1 endpoint
     - 0
     - 0
     - 
     - SIGNOFF PASS rsc_top, 31 passed, in the release run; flat setup +4.7 ps at SS (R69 -11.1), flat hold -0.3 ps at FF on 1 endpoint (R69 -2.1 on 12); two full runs with --record stopped by the kernel's out-of-memory killer with three runs side by side; the full run with --record in the next session: SIGNOFF PASS, 30 passed
   * - R73
     - rsc_top
     - fabric pin and budget ECO on R72, pin buffers on 32 rows of the south channel
     - +7.0 on the fabric paths at 550 ps (extracted, after 98 swaps)
     - 
     - +44.7 on the fabric paths
     - 
     - 0 in the window
     - 
     - 1,088 instances changed (1.34%); full sign-off stopped for memory after 21 checks passed and ir failed (2.57% on VSS, limit 2.4); the buffers moved onto 40 rows in a copy read 1.76%
   * - R74
     - rsc_top
     - fabric pin and budget ECO on R72, pin buffers on 40 rows of the south channel
     - +4.4 on the fabric paths at 550 ps (extracted, after 96 swaps)
     - 
     - +44.7 on the fabric paths
     - 
     - 0 in the window
     - 
     - 1,068 instances changed (1.31%); --only power,ir,slack,parasitics,frozen,routing,electrical,lvs,equiv: 8 pass, ir 3.63% on VDD and 3.32% on VSS (worse than R73: buffers piled onto the highest rails); the flow goes back to 32 rows
   * - R75
     - rsc_top
     - fabric pin and budget ECO on R72, pin buffers on 32 rows, 14 M5 supply stubs between the moved pins
     - +3.7 on the fabric paths at 550 ps (extracted, after 103 swaps; sign-off +4.73 overall)
     - 
     - +44.7 on the fabric paths (sign-off +2.50 at FF)
     - 
     - 0 in the window
     - 
     - 1,077 instances changed (1.32%); SIGNOFF PASS rsc_top_eco, 30 passed (--record) and 31 passed (--release); IR 2.03% on VDD and 1.44% on VSS, as the base (R73 without stubs: 2.57% on VSS)
   * - R76
     - rsc_slice, rsc_top
     - make signoff on a clean clone with an empty build, under way: the slice to its sign-off; the top's base, closure (first with the 8 ps flat size margin) and fabric ECO
     - slice +0.03; top closure +3.9 (extracted session); ECO +3.0 on the fabric paths at 550 ps
     - 
     - slice +2.5 at FF; top closure +1.3
     - 
     - slice 0; top base 0, closure 0, ECO 0 in the window
     - slice 5,931.3
     - started on fbd09f3, the slice's detailed route stopped by the out-of-memory killer beside two sign-off runs; started again on 87ef3a3 in the same folder; SIGNOFF PASS rsc_slice, 28 passed; check-floorplan 11 passed and the utilisation open (49.2%); make checks before the top sign-offs: flat hold passes (+0.6 ps at FF), flat setup -3.5 ps on fab0_rsp_data[259] (review row L37), slice utilisation 54.0%; the top's two sign-off runs go on in the next session
   * - R77
     - rsc_slice, rsc_top
     - the mended top RTL (review rows L38 to L42) from an empty build: the slice to its sign-off, the top's base to GDS, its closure under way
     - slice +0.03; first top pass placed +0.77, global route -96.5; fourth pass placed 0.0, after the tree -3.88, global route -14.0, base final -17.42
     - top base final -0.12
     - slice +2.5 at FF; top base final -36.3 at scan_out[7] (left to the sign-off's modes), global route -0.2
     - 0 (top)
     - slice 0; top base 0
     - slice 5,931.3
     - bench 12 of 12 at both levels on the current RTL (workload 99.89%, fetch 4 cycles, head to beat 11); SIGNOFF PASS rsc_slice, 28 passed (on ca036fb and again on 7e34c3b); first top pass (commit 097438c) stopped in detailed route after the global route read -96.5 ps through the scoreboard's store; second pass on commit 373d6b6 (the fields ride with the links), placed WNS -104.6 ps on slices_active to rp_req_ready alone; third and fourth passes with the register placed by its loads (1ec4827) and then by its driver (042d393); the top's closure, fabric ECO, sign-offs and checks go on in a later session
   * - R78
     - rsc_top
     - the top RTL after review rows L40 and L9 (commit 0f7b5b5) on R77's slice: placed, clock tree, global route; not routed
     - placed +0.19, after the tree -60.8, global route -96.5 and -45.0 after repair
     - 
     - global route -6.9 before repair (hold repair at its cap)
     - 0 (top)
     - 
     - 
     - bench 12 of 12 (workload 100.00%, fetch 4 cycles, head to beat 11); parked run 1.00, 1.00 and 0.67 at 8 streams, 0.65 for 64-byte reads at offset 16 at 32 streams, below the bound (make bench-misses fails); mutants of the top 2 of 2 items with the admission and parked runs as extra benches (survivors 8 and 26, both in the slice); make model and make model-faults 10 of 10; SIGNOFF PASS rsc_slice, 27 passed, on the new bench
   * - R79
     - rsc_top
     - the current top RTL in the frozen outline (489.456 x 222.480 um; R77 and R78 had grown ones), event capture placed beside slice 0's pins, the tree's gates balanced; placed, two clock trees, global route started
     - placed 0.0; first tree -143.7 after repair (gated head registers 80 to 100 ps early at SS behind the tree builder's RVT delay buffers); second tree -22.0 after setup repair, -71.3 after hold repair (session)
     - second tree -1.04 after setup repair, -15.2 after hold repair (session)
     - second tree: hold repair at its cap, -92.9 on one late slot gate's registers
     - 
     - 
     - 
     - 85,781 cells placed (SLVT 17.8%), 107,889 after the second tree (17,773 hold buffers); banded slice trunk in a side run: slice pins within 0.1 ps on placement estimates, not committed; CI trial on a clean clone of ca86637, 11 of 11 steps in 1,597 s at 8 threads
   * - R80
     - rsc_top
     - the south channel held for global placement, far clock gates moved to a near leaf, gate groups at the latest group's level; placed, clock tree, global route with overflow
     - placed -15.7; after the tree -53.6 after setup repair, -75.3 after hold repair (session)
     - after the tree -39.9 (session)
     - stock hold repair met its 4 ps margin with 1,532 buffers
     - 7,846 (6,924 on M6), 821 of 875 gcells over slice 0
     - 
     - 
     - 86,159 cells placed (SLVT 17.6%), 110,355 after the tree (16,243 scan hold buffers); 973 combiner cells placed in the north channel
   * - R81
     - rsc_top
     - both channels east of the column held for global placement; placed, stopped
     - placed -355.6 on 3,511 endpoints (the fab_active gate in the east channel, the core reset from the column's north-east corner)
     - 
     - 
     - 
     - 
     - 
     - 86,063 cells placed
   * - R82
     - rsc_top
     - the whole die east of the column held for global placement, the reset control at the centre of its real loads, scan chains ordered by clock leaf after the tree; placed, clock tree, global route with overflow
     - placed -101.9 on 3 endpoints (slices_active); after the tree -129.0 (session)
     - placed -0.10; after the tree -58.6 (session)
     - stock hold repair met its 4 ps margin with 1,373 buffers
     - 18,712 (10,059 on M2, 7,004 on M6), 10,181 of 10,380 gcells over slice 0 on the fabric response nets
     - 
     - 
     - 85,681 cells placed (SLVT 17.4%), 93,294 after the tree (1,093 scan hold buffers); CI trial on a clean clone of 440b06d, 11 of 11 steps in 2,517 s at 6 threads
   * - R83
     - rsc_slice, rsc_top
     - both levels from an empty build; slice to GDS and views, full sign-off; top with the port buffers above their pins, the core synchronizer and slices_active moved, a repeater for a register far from its tree leaf; placed, clock tree, global route, detailed route started (not ended when recorded)
     - placed +0.11; after the tree -57.1 after setup repair, -87.4 in a session; global routes -75.6 before repair
     - after the tree -23.4 (session); global routes -29.6
     - stock hold repair met its 4 ps margin with 1,496 buffers
     - 0
     - 37,904, 5,461 and 4,327 after the first three iterations
     - 
     - slice SIGNOFF PASS, 27 passed, figures equal to the earlier record's; top 85,686 cells placed (SLVT 17.0%), 93,651 after the tree (1,110 scan hold buffers); CI trial on a clean clone of 305e8fc, 11 of 11 steps in 4,846 s at 4 threads beside the detailed route
   * - R84
     - rsc_top, rsc_slice
     - scoreboard run pick of review row L45 (commit b0cf941); both levels from an empty build; slice to GDS and views, full sign-off without --record; top placed, tree's setup repair running at the stop; no global or detailed route
     - placed -12.4; tree's setup repair at -84.9 at the stop (2,482 endpoints)
     - placed -0.131; tree's repair -28.7 at the stop
     - 
     - 
     - 
     - 
     - slice SIGNOFF FAIL on the record alone (power 60.757 mW against the recorded 58.781, the workload run's activity changed), 27 passed; top 81,617 cells after synthesis, 90,384 placed (SLVT 15.2%); bench 32 of 32 runs at 8 and 32 streams but the listed parked miss
