# RSC: read splitter and completion combiner

RSC takes flit-mode memory reads from the transaction layer of a PCIe 6.0 x8 root
port, cuts them into 64-byte lines, fetches the lines from the fabric through four
address-interleaved line slices, and returns completions in PCIe order at one
512-bit beat per cycle. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with
OpenROAD-flow-scripts, as a top level and four copies of one hardened line slice
partition, 22 SRAM macros in all. `STREAMS` is 8.

![Top floorplan](runs/top_floorplan.png)

The picture shows the top of run R67, the closure ECO's final database, in
the outline of the RTL freeze, 489.456 x 222.480 um (`make
floorplan-picture`): the four line slices in a row, the two request table
macros at the west edge, the top's own cells coloured by unit in the west
column, the delay cells for hold read flat among the other top cells (the
grey rows along the slices' south edges are those on the fabric response
inputs), and the pin groups on the die edges (root port and fabric pins on
the south edge). The routed top of run R38 in the earlier outline is
`runs/top_routed.png`.

**Status.** The slice signs off (SIGNOFF PASS, run R66b) and the top's base
revision misses one clock check: its full sign-off (run R67) passes 29
checks, `levels` among them, and fails `clocks` on one register's clock pin
slew, 61.07 ps at TT against 60. The fabric ECO revision is not signed off:
on the current base it stopped at setup -44.4 ps against the 550 ps budget
(run R68). The project's own checks pass but for flat setup (-12.4 ps at SS
on 15 scoreboard registers), the slice's routed utilisation (54.01% against
54%) and its placed utilisation (49.2% against the 46 to 49% window of
`check_floorplan`).

- Slice (run R66b, `build/logs/s12_slice_f.log`): **SIGNOFF PASS, 27
  checks passed**. The incremental ECO added 62 delay cells at the fabric
  response inputs, which R59c missed at FF by 9.4 ps, and routed them in
  seven windows of the slice (review rows L27 and L29): hold +2.5 ps at
  FF, setup +0.03 ps at SS, LVS trace and DRC in the deck's windows pass.
  The cells take the routed slice 1.7 um2 over 54% of its free core.
- Top, base revision (run R67: the closure ECO on R61's routed base, with
  R66b's slice). The closure now reads hold flat across the slices before
  its repair and gives 5,337 pins delay cells (5,361 cells), since the
  slices' timing models carry only the latest clock-to-output of each output
  and hid a flat miss of -29.3 ps at FF from the sign-off (review row L28).
  Its recorded sign-off (`build/logs/s12_top_signoff.log`) ends **SIGNOFF
  FAIL: 29 passed, failed `clocks`** (slew 61.07 ps at TT on
  `slices_active`'s register, alone on a repeater at the end of a long
  branch of the register tree; R62 read 57.1 ps), with `levels` passing on
  R66b's slice: setup +3.8 ps at SS, hold +0.35 ps at FF, port skew 47.1 ps
  (at most 50), IR drop 2.03%, 278.3 mW, DRC in the 226 windows the deck
  ran, LVS trace, equivalence, the comparison with the RTL, gate-level
  simulation 24 of 24, bench, coverage and mutants. Flat hold now passes in
  both modes at both corners (worst +0.4 ps at FF in func), scan shift
  passes through all 16 chains, and the slices' clock arrival is within 40
  ps of the top's.
- Top, ECO revision: run R68 on R67 read setup -69.2 ps at 550 ps on the
  fabric response paths before any change, since the base's flat hold
  cells and the slice's own hold cells on those inputs took the setup that
  the tighter budget needs. Stepping the cells down left -44.4 ps, and the
  resizer's repair stopped (EST-0104). The last ECO database is run R64's,
  on R62's base with R59c's slice, which is no longer the base of record.

## Targets and results

The table below gives each target of the specification against the latest
measured figure and the run that gave it (records in `runs/`). Slack is at SS
with 5% derates and 30 ps uncertainty. The top's sign-off times each slice
by its Liberty views; the flat figures read both netlists and their SPEF.

| target | required | measured | run |
|---|---|---|---|
| setup, slice, sign-off (extracted) | WNS >= 0 | +0.03 ps at SS (`fab_rsp_data[128]` through its new delay cell; R59c: +1.1 ps) | R66b, R59c |
| hold, slice, sign-off | >= 0 at every corner | +2.5 ps at FF, +13.7 ps at TT, +15.9 ps at SS, both modes (R59c: -9.4 ps at FF on 31 fabric response inputs) | R66b, R59c |
| setup, top, sign-off (extracted, slice views) | WNS >= 0 | +3.8 ps at SS after the closure ECO and its threshold swaps (R62: +3.2 ps; R61's routed base -11.3 ps; R38: -53.9 ps on 1,021 endpoints) | R67, R62 |
| hold, top, sign-off | >= 0 at every corner | +0.35 ps at FF, both modes (R62: +2.4 ps); flat, +0.4 ps at FF | R67, R62 |
| setup and hold, flat across both levels | >= 0 | hold passes: +10.2 ps at SS and +0.4 ps at FF in func, +24.4 and +2.8 ps in shift (R62: -13.0 and -29.3 ps in func, 3,738 endpoints at FF); setup -12.4 ps at SS in func on 15 scoreboard registers (R62: -1.2 ps), with the top's exception on the scan inputs of slices 1 to 3 applied through the slice pins | R67, R66b |
| setup, slice, placed | trial goal WNS >= -50 ps | -6.46 ps (R59's global route -21.1 ps) | R54c, R59 |
| setup, top, placed | trial goal WNS >= -50 ps | 0.0 ps at the end of repair against ideal clocks, with the RTL change of review row L25 (R60, RTL of the freeze: -39.7 ps) | R61, R60 |
| setup, top, after the tree and repair / global route and repair | WNS >= 0 | 0.0 ps / -22.6 ps (TNS -0.63 ns), hold +0.3 ps on the global routes (R60: -27.4 ps after the tree; R55: -22.3 / -48.5 ps, TNS -26.7 ns) | R61 |
| global route overflow | 0 | slice 0; top 0 | R59, R61 |
| detailed route | 0 violations | slice 0 on the changed nets in each of its 7 ECO windows (one crop artefact told apart, review row L29); top 0 after the closure's whole route (1 h 52 min on 8 threads, 32.4 GB) | R66b, R67 |
| DRC, LVS trace, antenna | clean | slice clean in the windows the deck ran, LVS trace passes (R66a's two open nets mended); top clean in the 226 windows the deck ran, LVS trace passes; no antenna rules in the kit | R66b, R67 |
| top and slice registers clocked together, flat | within 40 ps | passes: slices 0 to 3 at +5.1, +3.3, -30.3 and -14.9 ps at SS (-5.2 to -32.8 ps at FF) against the top's mean | R67 |
| slice port registers against their mean | within 50 ps (ASAP7 rule of the sign-off) | passes (sign-off `clocks`) | R66b |
| ECO: fabric paths at 550 ps, sign-off (extracted) | setup and hold >= 0 | not met on the current base: setup -69.2 ps on the fabric response paths of R67 before the pin moves, -44.4 ps after the base's flat hold cells stepped down (global routes); on R62's base, R64 passed every fabric path (+7.6 ps setup in its extracted session) | R68, R64 |
| ECO: instances added, moved, resized or removed | at most 5% of the top's | not measured on the current base; R64 on R62: 107 hold buffers resized (0.14% of 77,085), 594 die pins moved | R64 |
| SLVT share | <= 32% | slice 9.6% (routed, 39,125 cells), top 16.1% (routed, 82,098 cells) | R66b, R67 |
| slice utilisation | 54% | **54.01% routed, over by 1.7 um2** (5,993 um2 of cells in 11,095 um2 of free core; R59c 54.0% before the hold ECO's 62 delay cells); 49.2% placed (window 46 to 49%) | R66b |
| channels between partitions | <= 12 um | 8.01 between slices; the east (8.124), south (12.096) and north (6.264) channels lie between the slices and the die edge | R62, R36 |
| static IR drop | 3% per rail (2.4% top, 0.6% slice) | slice within its limit; top 2.03% on VDD and 1.45% on VSS on the bump feed points of the frozen outline | R66b, R67 |
| throughput, workload run | >= 99% | 99.87% (99.37% before the change of review row L25) | CI on ac79b9c, R59c |
| fetch latency | <= 7 cycles | 4 cycles | R51 |
| head line to first beat | <= 12 cycles | 11 cycles | R51 |
| bench runs | 12 of 12 | 12 of 12 at both levels | R51, R36 |
| gate-level simulation | every run | slice 24 items; top 24 of 24 items on the final netlist | R66b, R67 |
| coverage, lines and branches | >= 90% | top 99.78% and 99.36%, slice 100% and 99.4% | R67, R66b |
| mutants | 26 of 30 and 14 of 20 | top 28 of 30 (survivors 8 and 25) and 20 of 20; slice 28 of 30 by its own bench (survivor 22) | R67, R66b |
| scan chains shift | 16 chains | 16 of 16 through the top, all slices and the outlet registers on the final netlists (38,659 flops, 2,673 cycles); slice alone 16 of 16 (6,176 flops) | R67 |
| control outputs known after reset | all | 13 of 13 | R67 (make checks) |
| cells, slice | about 32,500 | 32,471 after synthesis, 39,125 routed | R66b |
| cells, top's own logic | about 57,000 (ceiling 114,000 in the sign-off) | 82,098 placed cells after the closure, 5,361 of them delay cells for hold read flat, of which the sign-off counts 56,535 as logic cells; 61,557 after synthesis | R67 |
| die outline | 489.456 x 222.480 um (108,300 to 109,600 um2) | 489.456 x 222.480 um (108,894 um2), west column 103.54 um; R38's routed top is 485.30 x 220.59 um | R55 |
| power | | top 278.3 mW at TT in the sign-off workload, slices included; slice 58.5 mW each | R67, R66b |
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
| `make ci` | the CI test command: bench, coverage and mutants at both levels, slice flow through placement, early sign-off checks, floorplan check, top synthesis; the benches and mutants run beside the flow (20 minutes, 1,179 s, 11 of 11 steps, on a clean clone of fbc09a2 beside a slice sign-off on 6 jobs; 21 minutes, 1,255 s, on a clean clone of 9b5d9b0 beside the top's sign-off on 7 jobs; 20 minutes, 1,217 s, on a clean clone of ecfa197 beside two sign-off runs on 12 jobs; 18 minutes, 1,102 s, 11 of 11 steps, on a clean clone of cd987b9 beside two layout runs on 11 threads; 26 minutes, 1,556 s, on a clean clone of ac79b9c beside the top's detailed route on 12 threads and a slice sign-off on 6) |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make mutants-top`, `make mutants-slice` | `signoff run --only coverage,mutants` at one level |
| `make model`, `make model-faults` | the two Murphi protocol models (Rumur), outside CI, and the seeded faults that each must find |
| `make slice-place`, `make top-place` | the partition and top flows by stage, into `build/` (also `-synth`, `-floorplan`, `-cts`, `-route`, `-final`) |
| `make slice-eco` | the slice's ECO on its routed database: by default the incremental form (run R66), threshold swaps, then delay cells and resized cells from extracted parasitics, each corner's port budgets counted from sign-off's register at that corner, and the changed nets routed in windows of the slice; `SLICE_ECO=threshold` stops after the threshold swaps on the same wires (runs R37 and R59), `SLICE_ECO=repair` routes the whole slice again |
| `make eco` | the fabric pin and budget ECO on the signed base revision, the closure ECO's database (after `make top-eco`): the `fab2_rsp_*` and `fab3_rsp_*` pins 39.984 um west, 550 ps fabric budgets, the changed nets routed in a window of the top and copied back, the stock final stage and GDS under `build/rsc_top/results/asap7/rsc_top/eco`, then the changed-instance count (`scripts/eco_changes.py`, at most 5%; runs R56 and R64) |
| `make slice-trial-route` | global route of the placed slice, to judge a floorplan before the tree |
| `make slice-views` | the slice's LEF and Liberty at SS, TT and FF, one session each, beside its final database, and its hand-off set under `build/views/rsc_slice` |
| `make top-eco` | the top's closure ECO on its routed database: hold read flat across the slices (`eco_closure_flat.tcl`, from the base's and the slice's final netlists and SPEF), the scan outlets' clock balanced again, delay cells where flat hold is short, slew, setup and hold repair on extracted parasitics, every wire routed again from the global routes by the stock stages, the last setup misses by threshold swaps on the routed database, and the final stage, under `build/rsc_top/results/asap7/rsc_top/closure`, the base revision that sign-off reads (run R67) |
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

- Top clock pin slew (R67): 61.07 ps at TT against 60 on `slices_active`'s
  register, in both modes, the only failing item of the top's sign-off.
  The register sits in the south channel, alone on a repeater 86 um away
  that hangs on a leaf-level net of the register tree with 163.9 ps of slew
  at its input; a larger repeater reads no better. The register's inputs
  come from all four slices, so the placer pulled it to the south channel,
  as it had pulled the reset control's registers before run R34.
  `reset_place.tcl` now places it in the west column at the centre of its
  loads, as it does the reset control (on R61's placed database it moves
  from x = 286.6 to 98.6 um), but no layout has been made with it. R62 read 57.1 ps on the same pin, and
  the register is also the latest port register at FF (port skew 47.1 ps
  against 50).
- Fabric ECO revision on the current base (R68): at 550 ps the fabric
  response paths read setup -69.2 ps before the pin moves, since the
  closure's flat hold cells (sized within the base's 450 ps budget, from
  lists written with R59c's slice) and the slice's own hold cells on the
  same inputs take the setup that the tighter budget needs. Stepping the
  top's cells down left -44.4 ps, and the resizer's repair then stopped on
  EST-0104. The closure now keeps 100 ps of setup on the slices' fabric
  inputs for the ECO and writes its lists from the slice that the flow
  builds, but no layout has been made with that. The ECO revision's last
  database and sign-off are R64's, on R62's base and R59c's slice.
- Flat setup (R67): -12.4 ps at SS on 15 order scoreboard registers whose
  longest path runs from slice 3's line select through all four slices.
  The closure gave them delay cells for hold read flat within the setup
  that the slices' views read, which flat timing reads smaller. The
  closure's room check now also takes setup read flat (a trial repair
  session refused those cells), not yet laid out.
- Slice utilisation (R66b): 54.01% against 54%, 1.7 um2 over, from the
  hold ECO's 62 delay cells.
- Slice release bars (R66b, `signoff run --release`): SIGNOFF FAIL on
  mutants alone. At a release only the slice's own bench counts, and it
  catches 13 of 20 control mutants (65%, at least 70); the survivors lie in
  the line tracker and need tests of their own. The top's `--release` was
  not run, since its full run fails `clocks`.
- Margins are thin: slice setup +0.03 ps (a fabric response input through
  its new delay cell), top hold +0.35 ps at FF, port skew 47.1 ps.
- The slice's timing models give each output the latest clock-to-output
  of its internal paths, so they read hold through the slice too well
  (review row L28). The top's closure times hold flat for that reason, and
  chip integration must time hold with the netlist and SPEF
  (`doc/integration.rst`, section 1.2).
- R67 was built from R61's base databases, and its closure read flat hold
  lists written with R59c's slice, while its sign-off and flat check read
  R66b's slice, which adds delay only inside the slice on its fabric
  response inputs. A clean `make signoff` writes the lists from the slice
  that it builds, so its figures need not equal R67's. No clean `make
  signoff` from an empty build has been run.
- The slice ECO's window route tells a violation between shapes that the
  window neither routed nor connects from its own (one such M4 end-of-line
  keep-out in R66b, review row L29); a crop artefact whose sources include
  a changed net counts against the window. Why the incremental global
  route took the wires off two unchanged nets (R66a) was not traced; the
  flow now routes any such net and fails on any net without a wire.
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
  window of `check_floorplan`; routed, it reads 54.01% (above).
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
