# RSC: read splitter and completion combiner

RSC takes flit-mode memory reads from the transaction layer of a PCIe 6.0 x8 root
port, cuts them into 64-byte lines, fetches the lines from the fabric through four
address-interleaved line slices, and returns completions in PCIe order at one
512-bit beat per cycle. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with
OpenROAD-flow-scripts, as a top level and four copies of one hardened line slice
partition, 22 SRAM macros in all. `STREAMS` is 8.

![Top floorplan](runs/top_floorplan.png)

The picture shows the top of run R62, the closure ECO's final database, in
the outline of the RTL freeze, 489.456 x 222.480 um (`make
floorplan-picture`): the four line slices in a row, the two request table
macros at the west edge, the top's own cells coloured by unit in the west
column, and the pin groups on the die edges (root port and fabric pins on
the south edge). The routed top of run R38 in the earlier outline is
`runs/top_routed.png`.

**The design is not signed off**: the slice misses hold by 9.4 ps at FF on
its fabric response inputs, so the slice ends SIGNOFF OPEN and the top's
`levels` check is open with it. Every other sign-off check of the top
passes on its closure database. The project's flat timing across both
levels fails (hold -29.3 ps at FF, setup -1.2 ps at SS; `make checks`,
R62), where the sign-off, timing each slice by its views, passes.

- Top, base revision (run R62: the closure ECO on R61's routed top, whose
  RTL carries the change for setup of review row L25). Its full sign-off on
  the closure database reads setup +3.2 ps at SS, hold
  +2.4 ps at FF, output hold +10.0 ps at FF on `scan_out`, port skew 46.2 ps
  (at most 50), clock pin slew 57.1 ps (at most 60), no slew or
  capacitance miss, routing (0 markers), DRC in the 226 windows the deck
  ran, LVS trace, equivalence, the comparison with the RTL, gate-level
  simulation 24 of 24, IR drop 2.03%, power 277.5 mW, bench 16 of 16,
  coverage and mutants. The recorded run (`--record`,
  `build/logs/s10_top_record.log`) ends **SIGNOFF OPEN: 29 passed, open on
  `levels` alone**, the slice's hold. The closure balanced the scan outlets' clock again on
  the routed parasitics (review row L26), repaired slew, setup and hold on
  them (326 and 17 hold buffers), routed the whole top again (0
  violations, 555,718 um, 1 h 13 min on 12 threads) and took the last four
  setup misses (-4.0 ps) by threshold swaps on the routed database.
- Top, ECO revision (run R64): the fabric pin and budget ECO on R62's
  database moved the 594 `fab2_rsp_*` and `fab3_rsp_*` pins 39.984 um west,
  routed their nets in a window of the top, and took 107 hold buffers of
  the fabric paths to faster thresholds (0.14% of the top's instances
  changed). Its recorded sign-off (`signoff/rsc_top_eco.toml`) ends
  **SIGNOFF OPEN: 29 passed, open on `levels` alone**: frozen logic, clock
  tree, placement and pin order, equivalence to the base netlist and to
  the RTL, and every fabric path at 550 ps pass.
- Slice (run R59c): routed to GDS with 0 router violations at 54.0%
  utilisation; its full sign-off with `--record` ends SIGNOFF OPEN, 25
  checks passing, on hold alone: -9.4 ps at FF on 31 fabric response
  inputs. Those inputs have 57 to 78 ps of setup to spare, so delay cells
  fit; runs R63 and R63b added them in the incremental ECO form, but its
  window route kept 46 spacing violations in one window and was stopped
  (review row L27).

## Targets and results

The table below gives each target of the specification against the latest
measured figure and the run that gave it (records in `runs/`). Slack is at SS
with 5% derates and 30 ps uncertainty. The top's sign-off times each slice
by its Liberty views; the flat figures read both netlists and their SPEF.

| target | required | measured | run |
|---|---|---|---|
| setup, slice, sign-off (extracted) | WNS >= 0 | +1.1 ps; output setup passes (R54c: -13.5 ps at `port_enable`, output setup -4.0 ps at `cmd_out[49]`) | R59c |
| hold, slice, sign-off | >= 0 at every corner | -9.4 ps at FF (31 endpoints) and -0.6 ps at TT (2) on the fabric response inputs; SS passes. R59b traded it to setup -2.2 ps and hold -5.3 ps by faster clock leaves | R59c, R59b |
| setup, top, sign-off (extracted, slice views) | WNS >= 0 | +3.2 ps at SS (combiner run register into `rp_cpl_data`) after the closure ECO; R61's routed base read -11.3 ps on 13 endpoints (R38: -53.9 ps, 1,021 endpoints) | R62, R61 |
| hold, top, sign-off | >= 0 at every corner | +2.4 ps at FF, +8.4 at TT, +10.0 at SS, both modes; output hold +10.0 ps at FF on `scan_out` (R61: -9.7 ps on 18 endpoints, output hold -45.9 ps) | R62, R61 |
| setup and hold, flat across both levels | >= 0 | setup -1.2 ps at SS in func (1 endpoint, the line bus through all four slices), with the top's exception on the scan inputs of slices 1 to 3 applied through the slice pins (-126.8 ps without it); hold -13.0 ps at SS and -29.3 ps at FF in func (3,738 endpoints, slice line data into the combiner), -20.7 ps at SS and -31.4 ps at FF in shift (R38: setup -53.9 ps, hold -41.4 ps at FF) | R62, R59c |
| setup, slice, placed | trial goal WNS >= -50 ps | -6.46 ps (R59's global route -21.1 ps) | R54c, R59 |
| setup, top, placed | trial goal WNS >= -50 ps | 0.0 ps at the end of repair against ideal clocks, with the RTL change of review row L25 (R60, RTL of the freeze: -39.7 ps) | R61, R60 |
| setup, top, after the tree and repair / global route and repair | WNS >= 0 | 0.0 ps / -22.6 ps (TNS -0.63 ns), hold +0.3 ps on the global routes (R60: -27.4 ps after the tree; R55: -22.3 / -48.5 ps, TNS -26.7 ns) | R61 |
| global route overflow | 0 | slice 0; top 0 | R59, R61 |
| detailed route | 0 violations | slice 0; top 0 after the closure's whole route (555,718 um, 1 h 13 min on 12 threads), sign-off routing passes; the ECO's window 0 | R59, R62, R64 |
| DRC, LVS trace, antenna | clean | slice clean in the windows the deck ran, LVS trace passes; top clean in the 226 windows the deck ran, LVS trace passes; no antenna rules in the kit | R54, R62 |
| top and slice registers clocked together, flat | within 40 ps | passes: slices 0 to 3 at -2.6, -4.3, -39.9 and -24.9 ps at SS (-10.9 to -38.6 ps at FF) against the top's mean (R38: slice 2 -43.8 ps) | R62 |
| slice port registers against their mean | within 50 ps (ASAP7 rule of the sign-off) | passes; line select copies 40.8 ps after the mean after the threshold ECO (R54c: 54.6 ps) | R59c |
| ECO: fabric paths at 550 ps, sign-off (extracted) | setup and hold >= 0 | pass: every path meets setup and hold at every corner (worst paths +3.2 ps and +2.4 ps lie inside the top, as the base); +7.6 ps setup and +15.3 ps hold on the fabric paths in the ECO's own extracted session (R56 on R38: +5.7 ps, +19.1 ps) | R64 |
| ECO: instances added, moved, resized or removed | at most 5% of the top's | 107 hold buffers resized (0.14% of 77,085), 594 die pins moved (R56 on R38: 13, 0.02%) | R64 |
| SLVT share | <= 32% | slice 9.6% (routed), top 17.1% (routed, 77,079 cells) | R59c, R62 |
| slice utilisation | 54% | 54.0% routed (5,989 um2 of cells), 49.2% placed (window 46 to 49%) | R59c |
| channels between partitions | <= 12 um | 8.01 between slices; the east (8.124), south (12.096) and north (6.264) channels lie between the slices and the die edge | R62, R36 |
| static IR drop | 3% per rail (2.4% top, 0.6% slice) | slice within its limit; top 2.03% on the bump feed points of the frozen outline | R59c, R62 |
| throughput, workload run | >= 99% | 99.87% (99.37% before the change of review row L25) | CI on ac79b9c, R59c |
| fetch latency | <= 7 cycles | 4 cycles | R51 |
| head line to first beat | <= 12 cycles | 11 cycles | R51 |
| bench runs | 12 of 12 | 12 of 12 at both levels | R51, R36 |
| gate-level simulation | every run | slice 24 items; top 24 of 24 items on the final netlist of both revisions | R59c, R62, R64 |
| coverage, lines and branches | >= 90% | top 99.78% and 99.36%, slice 100% and 99.4% | R62, R51 |
| mutants | 26 of 30 and 14 of 20 | top 28 of 30 (survivors 8 and 25) and 20 of 20; slice 28 of 30 by its own bench (survivor 22) | R62, CI on ac79b9c |
| scan chains shift | 16 chains | 16 of 16 through the top, all slices and the outlet registers on the final netlists (38,659 flops, 2,673 cycles); slice alone 16 of 16 (6,176 flops) | R62 |
| control outputs known after reset | all | 13 of 13 | R62 (make checks) |
| cells, slice | about 32,500 | 32,471 after synthesis, 39,063 routed | R59c |
| cells, top's own logic | about 57,000 (ceiling 114,000 in the sign-off) | 77,079 placed cells after the closure, of which the sign-off counts 56,535 as logic cells (13,971 registers); 61,557 after synthesis | R62 |
| die outline | 489.456 x 222.480 um (108,300 to 109,600 um2) | 489.456 x 222.480 um (108,894 um2), west column 103.54 um; R38's routed top is 485.30 x 220.59 um | R55 |
| power | | top 277.5 mW at TT in the sign-off workload, slices included; slice 58.3 mW each | R62, R37 |
| modes | func and shift | both constrained and timed at both levels | R36, R37 |

`STREAMS` is 8, the value in the accepted range that comes nearest the planned
size. At 16 the top's own logic came to 65,691 cells and at 8 to 51,238 (R40)
before the later splitter changes. The counts are over the plan's estimates, and
the design has been neither padded nor cut to meet them.

## RTL freeze and the change for setup

The RTL was frozen at commit dbcdf92, from which runs R36 to R60 are laid
out. Three layouts in the frozen outline then left the top 45 to 55 ps short
of setup in the table read and the splitter's credit grant (R38 at
sign-off, R55 on the global routes, R60), so the top's RTL changed once
more, at commits acc1bbc, baabd07 and 0bcea51, for the paths of those
reports (review row L25): the splitter computes its cut, park and handover
decisions for both owners of its cut stage and selects last (proved equal to
the previous splitter, register by register), the request table selects the
link address by the splitter's request register, and the scoreboard picks
the stream of its next table read a cycle ahead. Fetch latency stays 4
cycles and head line to first beat 11; workload throughput reads 99.87%.
The slice's RTL is unchanged. Run R61 lays the top out from it. The bench's
pressure run also gained the poisoned half-0 trains that kill a mutant of
the response port's staging select (commit 9d7c197). Coverage runs in CI
(`make ci`, the coverage and mutants steps of both levels).

The freeze sets the outline of the next layout. From the routed slice of
run R37 (the wires of R17): 5,988.7 um2 of standard cells and 6,505.3 um2 of
macros in a core of 86.454 x 201.69 um, 54.8% used. At 54% the core needs
17,595.5 um2, which at the fixed width of 86.454 um is 754 rows
(86.454 x 203.58 um core, 86.454 x 204.12 um slice, 17,647 um2). With the
top's south channel of 12.096 um and north channel of at least 6 um, and the
rounding of `flow/rsc_top/geometry.tcl`, the die becomes 489.456 x 222.480
um (2.2:1, 108,894 um2), against 485.298 x 220.590 um (107,052 um2) now.
Runs R54 (slice) and R55 (top) lay out that outline.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI test command: bench, coverage and mutants at both levels, slice flow through placement, early sign-off checks, floorplan check, top synthesis; the benches and mutants run beside the flow (20 minutes, 1,217 s, 11 of 11 steps, on a clean clone of ecfa197 beside two sign-off runs on 12 jobs; 18 minutes, 1,102 s, 11 of 11 steps, on a clean clone of cd987b9 beside two layout runs on 11 threads; 26 minutes, 1,556 s, on a clean clone of ac79b9c beside the top's detailed route on 12 threads and a slice sign-off on 6) |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make mutants-top`, `make mutants-slice` | `signoff run --only coverage,mutants` at one level |
| `make model`, `make model-faults` | the two Murphi protocol models (Rumur), outside CI, and the seeded faults that each must find |
| `make slice-place`, `make top-place` | the partition and top flows by stage, into `build/` (also `-synth`, `-floorplan`, `-cts`, `-route`, `-final`) |
| `make slice-eco` | the slice's ECO on its routed database: threshold swaps on the same wires (default, runs R37 and R59), `SLICE_ECO=incremental` with delay cells and resized cells from extracted parasitics, each corner's port budgets counted from sign-off's register at that corner, and the changed nets routed in windows of the slice (runs R63 and R63b: stopped in a window with 46 spacing violations), or `SLICE_ECO=repair` with a new route of the whole slice |
| `make eco` | the fabric pin and budget ECO on the signed base revision, the closure ECO's database (after `make top-eco`): the `fab2_rsp_*` and `fab3_rsp_*` pins 39.984 um west, 550 ps fabric budgets, the changed nets routed in a window of the top and copied back, the stock final stage and GDS under `build/rsc_top/results/asap7/rsc_top/eco`, then the changed-instance count (`scripts/eco_changes.py`, at most 5%; runs R56 and R64) |
| `make slice-trial-route` | global route of the placed slice, to judge a floorplan before the tree |
| `make slice-views` | the slice's LEF and Liberty at SS, TT and FF, one session each, beside its final database, and its hand-off set under `build/views/rsc_slice` |
| `make top-eco` | the top's closure ECO on its routed database: the scan outlets' clock balanced again, slew, setup and hold repair on extracted parasitics, every wire routed again from the global routes by the stock stages, the last setup misses by threshold swaps on the routed database, and the final stage, under `build/rsc_top/results/asap7/rsc_top/closure`, the base revision that sign-off reads (run R62) |
| `make signoff` | every level to GDS, the top's closure ECO and the full sign-off, the fabric ECO and its sign-off (`signoff/rsc_top_eco.toml`), the hand-off views, then `make checks` |
| `make checks` | the project's own checks on the final databases: scan shift through every chain, flat timing and clock arrival across the levels, SLVT share, slice utilisation and channels, control outputs known after reset (`CHECK_BUILD` points them at another build) |
| `make views` | hand-off views of the slice and of each revision of the top (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, pin map) under `build/views`, from the final databases (RSC integration, section 1); builds no layout and fails while a database is missing |
| `make pin-map-diff` | the top pins whose place differs between the base and the ECO revision |

The tools needed are those of the machine image: the sign-off command `signoff`
(the project's sign-off; only SIGNOFF PASS counts as signed off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator,
Icarus Verilog and KLayout. `make model` also needs Rumur (Debian package
`rumur`). `build/` holds every generated file and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `top/`, `slice/`, `common/` (SRAM, clock gate and synchronizer wrappers) |
| `models/` | simulation models of the buffer and tracker macros and of the clock gate cell |
| `tb/` | self-checking testbench, reference model, scan shift and four-state benches |
| `model/` | Murphi models of the ordering and credit protocol |
| `constraints/` | SDC of each level, both modes |
| `eco/` | the fabric pin and budget ECO: its constraints, scripts and make targets |
| `flow/` | OpenROAD-flow-scripts configurations and Tcl hooks of each level |
| `signoff/` | sign-off configurations, locked limits, the bump feed points (written by `flow/rsc_top/feed_points.tcl`) and the pending list |
| `scripts/` | the project's own checks (floorplan, scan shift, flat timing, clock arrival, targets, four-state simulation, the ECO's changed instances), the layout and floorplan pictures, and the hand-off view and pin map scripts |
| `doc/` | specification, interface, integration notes with the base revision's pin map (generated by `make views`), design review and protocol model check |
| `runs/` | run table and records |

## Open items

Each item below is also a row of `signoff/pending` or of the design review
(`doc/design_review.rst`), with its figure and the run that gave it.

- Slice hold on the fabric response inputs (R59c): -9.4 ps at FF on 31
  endpoints and -0.6 ps at TT on 2. Timed with each corner's own reference
  register, as sign-off times them, these inputs have 57 to 78 ps of setup
  to spare at SS (R63 record), so the window is wide; but their delay cells
  are RVT already, so no threshold swap adds delay. The incremental ECO
  form adds one delay cell each (60 cells, hold +1.9 ps and setup +6.2 ps
  in its session), and routes the changed nets in windows of the slice;
  its second window kept 13 M1 and 31 M2 spacing violations through five
  passes, also with the neighbouring cells' nets routed again (R63,
  R63b), and was stopped. The cause of those violations was not traced; a
  whole-slice route of the ECO database (about 54 minutes on 8 threads)
  was not tried in the time left. The flow's default stays the threshold
  form, which repeats R59c. The flow's own port hold step after the global
  route gives a cell only to inputs with 80 ps of setup; a trial that sized
  its cells to the setup budget (R65, not committed) took the failing
  inputs from 30 to 16 but left the worst at -9.2 ps, since the global
  route estimates read them differently from the extraction.
- The top's margins after the closure are thin: hold +2.4 ps at FF, setup
  +3.2 ps at SS, port skew 46.2 ps against 50 and clock pin slew 57.1 ps
  against 60 (R62). R62 started from R61's base databases, built before the
  outlet branch was balanced against the mean of all registers
  (`outlet_clock.tcl`, review row L26); a clean `make signoff` builds the
  base with the new balance at the tree and global route stages, and the
  closure balances it again on the routed parasitics, so its figures need
  not equal R62's.
- The closure's threshold stage printed, in R62, the worst slack of the
  first path group only (76.4 ps) in its summary lines; the swaps
  themselves were judged path by path, and the procedure now takes every
  group.
- The top level's `levels` check needs the slice's own run at SIGNOFF PASS,
  which the slice hold above prevents.
- The top of runs R60 and R61 (and so R62's base) took the slice's abstract from its placed
  database for synthesis and the floorplan, identical in pins and
  obstructions to the final one; R60's tree used views of the slice's tree
  database (23 ps late at FF), and R61 the final views. A clean
  `make signoff` builds the slice first, so its top reads the final views
  throughout and need not give R61's figures exactly.
- The RTL change of review row L25: the scoreboard's table read now waits
  while the splitter requests, granted or not. No bench run shows a loss
  (workload 99.87%), but no check proves that the scoreboard cannot be held
  off for long under a steady stream of splitter requests. Two throughput
  figures that the bench prints and does not judge moved: grouped arrivals
  with half 0 first from 0.778 to 0.749, and the pressure case with half 0
  first from 0.296 to 0.208 beats per cycle (review rows L10 and L16).
- Mutants: top survivors 8 (a bit of the even line bus that the last slice
  never drives) and 25 (a stream bit that 8 streams never set; the
  32-stream bench catches it), slice survivor 22 (a value rewritten before
  it is read); the reasoning is written in R48 and R51, not proved.
- The comparison with the RTL passes with the register arrays that
  synthesis widens listed under `[[retimed]]` (R53, review row L23). The
  slice's 1,556 undecided points rest on 20,000 random cycles.
- The slice's placement utilisation reads 49.2% against the 46 to 49%
  window of `check_floorplan`, while the routed slice meets its 54%.
- The slice's threshold ECO session reads setup about 3 ps better than
  sign-off (R59b: +0.6 against -2.2 ps), since it takes one reference
  register for the port budgets of all corners; the incremental form counts
  each corner's budgets from sign-off's register at that corner, and its summary line after the hold round
  once read -1,261.5 ps where a fresh timer read -12.6 ps (R54 record).
- The slice flow's stages share one content stamp for the layout hooks, so
  a change to any layout hook reruns the slice from its floorplan; the
  stamps lie in the build folder, so two checkouts that share one build
  folder rewrite each other's stamps (seen in R59).
- Throughput patterns that the workload does not judge: back-to-back 64-byte
  reads of one stream reach about 0.59 beats per cycle (review rows L10, L16).
- `duplicates` finds repeated runs of lines: the round robin pick written
  twice in `order_scoreboard.sv` (the stream pick and the fetch pick), the
  occupancy map of `port_buffers.tcl` and `feedthroughs.tcl`, the unplaced
  pin check in both levels' `pins.tcl`, the port buffer procedure of
  `flow/common/scan_stitch.tcl`, the setup and hold rounds of
  `eco_threshold.tcl`, whose tests differ, and the collection of the cells
  on paths within a setup margin in the slice's `eco_threshold.tcl`, its
  `eco_incremental.tcl` and the top's `eco_closure_threshold.tcl`.
- The five reset pipeline registers are kept apart through synthesis, but
  they sit with the rest of the reset control in the west column rather than
  beside their slices (review row L24).
