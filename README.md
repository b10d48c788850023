# RSC: read splitter and completion combiner

RSC takes flit-mode memory reads from the transaction layer of a PCIe 6.0 x8 root
port, cuts them into 64-byte lines, fetches the lines from the fabric through four
address-interleaved line slices, and returns completions in PCIe order at one
512-bit beat per cycle. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with
OpenROAD-flow-scripts, as a top level and four copies of one hardened line slice
partition, 22 SRAM macros in all. `STREAMS` is 8.

![Top floorplan](runs/top_floorplan.png)

The picture shows the top of run R61 on its global routes, in the outline
of the RTL freeze, 489.456 x 222.480 um (`make floorplan-picture`): the four
line slices in a row, the two request table macros at the west edge, the
top's own cells coloured by unit in the west column, and the pin groups on
the die edges (root port and fabric pins on the south edge). R62's closure
database keeps that floorplan; the routed top of run R38 in the earlier
outline is `runs/top_routed.png`.

**The design is not signed off**: the slice misses hold by 9.4 ps at FF on
its fabric response inputs, so the slice ends SIGNOFF OPEN and the top's
`levels` check is open with it. Every other sign-off check of the top
passes on its closure database.

- Top, base revision (run R62: the closure ECO on R61's routed top, whose
  RTL carries the change for setup of review row L25). The full sign-off
  run on the closure database passes 26 checks: setup +3.2 ps at SS, hold
  +2.4 ps at FF, output hold +10.0 ps at FF on `scan_out`, port skew 46.2 ps
  (at most 50), clock pin slew 57.1 ps (at most 60), no slew or
  capacitance miss, routing (0 markers), DRC in the 226 windows the deck
  ran, LVS trace, equivalence, the comparison with the RTL, gate-level
  simulation 24 of 24, IR drop 2.03%, power 277.5 mW, bench 16 of 16,
  coverage and mutants (`build/logs/s10_r62b_signoff.log`). The run failed
  only on three pending rows that no miss was left under, which were then
  removed, and stayed open on `levels` and `record`. The recorded run is in
  the R62 record. The closure balanced the scan outlets' clock again on
  the routed parasitics (review row L26), repaired slew, setup and hold on
  them (326 and 17 hold buffers), routed the whole top again (0
  violations, 555,718 um, 1 h 13 min on 12 threads) and took the last four
  setup misses (-4.0 ps) by threshold swaps on the routed database.
- Top, ECO revision (run R64): the fabric pin and budget ECO on R62's
  database moved the 594 `fab2_rsp_*` and `fab3_rsp_*` pins 39.984 um west,
  routed their nets in a window of the top, and took 107 hold buffers of
  the fabric paths to faster thresholds (0.14% of the top's instances
  changed); its sign-off is in the R64 record.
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
| setup, top, sign-off (extracted, slice views) | WNS >= 0 | -11.3 ps at SS (13 endpoints, TNS -0.059 ns), the combiner's read slot into `rp_cpl_data`, on the routed base before the closure ECO (R38: -53.9 ps, 1,021 endpoints) | R61 |
| hold, top, sign-off | >= 0 at every corner | SS passes; FF -9.7 ps in func (18 endpoints, `u_slice2/fab_active` to `slices_active`) and shift (35); output hold -45.9 ps at FF and -23.2 ps at TT on the 16 `scan_out` outlets (R38: -19.8 ps, 166 endpoints; output hold -28.6 ps) | R61 |
| setup and hold, flat across both levels | >= 0 | setup -53.9 ps at SS in func (1,008 endpoints), with the top's exception on the scan inputs of slices 1 to 3 applied through the slice pins (-122.4 ps without it); hold -14.8 ps at SS and -41.4 ps at FF in func, -14.3 ps at SS and -27.0 ps at FF in shift | R38, R37 |
| setup, slice, placed | trial goal WNS >= -50 ps | -6.46 ps (R59's global route -21.1 ps) | R54c, R59 |
| setup, top, placed | trial goal WNS >= -50 ps | 0.0 ps at the end of repair against ideal clocks, with the RTL change of review row L25 (R60, RTL of the freeze: -39.7 ps) | R61, R60 |
| setup, top, after the tree and repair / global route and repair | WNS >= 0 | 0.0 ps / -22.6 ps (TNS -0.63 ns), hold +0.3 ps on the global routes (R60: -27.4 ps after the tree; R55: -22.3 / -48.5 ps, TNS -26.7 ns) | R61 |
| global route overflow | 0 | slice 0; top 0 | R59, R61 |
| detailed route | 0 violations | slice 0; top 0 (555,435 um, 1 h 27 min on 12 threads), and sign-off's routing check passes (R38: 133 markers in the earlier outline) | R59, R61 |
| DRC, LVS trace, antenna | clean | slice clean in the windows the deck ran, LVS trace passes; top clean in the 226 windows the deck ran (R38); no antenna rules in the kit | R54, R38 |
| top and slice registers clocked together, flat | within 40 ps | slices 0, 1 and 3 -18.1, -18.9 and -25.4 ps, slice 2 -43.8 ps at SS (-43.9 at FF) | R38 |
| slice port registers against their mean | within 50 ps (ASAP7 rule of the sign-off) | passes; line select copies 40.8 ps after the mean after the threshold ECO (R54c: 54.6 ps) | R59c |
| ECO: fabric paths at 550 ps, sign-off (extracted) | setup and hold >= 0 | setup +5.7 ps at SS (`fab2_rsp_data[135]`), hold +19.1 ps at FF | R56 |
| ECO: instances added, moved, resized or removed | at most 5% of the top's | 13 port buffers resized (0.02% of 76,525), 594 die pins moved | R56 |
| SLVT share | <= 32% | slice 9.6% (routed), top 18.3% (placed) | R59c, R61 |
| slice utilisation | 54% | 54.0% routed (5,989 um2 of cells), 49.2% placed (window 46 to 49%) | R59c |
| channels between partitions | <= 12 um | 8.01 between slices; the east (8.124), south (12.096) and north (6.264) channels lie between the slices and the die edge | R36 |
| static IR drop | 3% per rail (2.4% top, 0.6% slice) | slice within its limit; top 2.03% VDD, 1.45% VSS on the bump feed points of the frozen outline (R38: 1.95% and 1.11% in the earlier outline) | R59c, R61 |
| throughput, workload run | >= 99% | 99.87% (99.37% before the change of review row L25) | CI on ac79b9c, R59c |
| fetch latency | <= 7 cycles | 4 cycles | R51 |
| head line to first beat | <= 12 cycles | 11 cycles | R51 |
| bench runs | 12 of 12 | 12 of 12 at both levels | R51, R36 |
| gate-level simulation | every run | slice 24 items; top 24 of 24 items on both netlists | R37, R36 |
| coverage, lines and branches | >= 90% | top 99.8% and 99.3%, slice 100% and 99.4% | R51 |
| mutants | 26 of 30 and 14 of 20 | top 28 of 30 (survivors 8 and 25) and 20 of 20; slice 28 of 30 by its own bench (survivor 22) | CI on ac79b9c |
| scan chains shift | 16 chains | 16 of 16 through the top, all slices and the outlet registers on the final netlists (38,648 flops, 2,672 cycles); 12 spare flops off the chains | R38 |
| control outputs known after reset | all | 13 of 13 | R42 |
| cells, slice | about 32,500 | 32,471 after synthesis, 39,063 routed | R59c |
| cells, top's own logic | about 57,000 (ceiling 114,000 in the sign-off) | 64,957 placed with the RTL change of review row L25 (R61); 62,186 counted by the sign-off after synthesis (R55) | R61, R55 |
| die outline | 489.456 x 222.480 um (108,300 to 109,600 um2) | 489.456 x 222.480 um (108,894 um2), west column 103.54 um; R38's routed top is 485.30 x 220.59 um | R55 |
| power | | slice 58.3 mW each | R37 |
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
| `make ci` | the CI test command: bench, coverage and mutants at both levels, slice flow through placement, early sign-off checks, floorplan check, top synthesis; the benches and mutants run beside the flow (18 minutes, 1,102 s, 11 of 11 steps, on a clean clone of cd987b9 beside two layout runs on 11 threads; 26 minutes, 1,556 s, on a clean clone of ac79b9c beside the top's detailed route on 12 threads and a slice sign-off on 6) |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make mutants-top`, `make mutants-slice` | `signoff run --only coverage,mutants` at one level |
| `make model`, `make model-faults` | the two Murphi protocol models (Rumur), outside CI, and the seeded faults that each must find |
| `make slice-place`, `make top-place` | the partition and top flows by stage, into `build/` (also `-synth`, `-floorplan`, `-cts`, `-route`, `-final`) |
| `make slice-eco` | the slice's ECO on its routed database: threshold swaps on the same wires (default, run R37), `SLICE_ECO=incremental` with new and resized cells and a route of the changed nets only (run R39, about 15 GB, not yet routed), or `SLICE_ECO=repair` with a new route of the whole slice |
| `make eco` | the fabric pin and budget ECO on the signed base revision, the closure ECO's database (after `make top-eco`): the `fab2_rsp_*` and `fab3_rsp_*` pins 39.984 um west, 550 ps fabric budgets, the changed nets routed in a window of the top and copied back, the stock final stage and GDS under `build/rsc_top/results/asap7/rsc_top/eco`, then the changed-instance count (`scripts/eco_changes.py`, at most 5%; run R56) |
| `make slice-trial-route` | global route of the placed slice, to judge a floorplan before the tree |
| `make slice-views` | the slice's LEF and Liberty at SS, TT and FF, one session each, beside its final database, and its hand-off set under `build/views/rsc_slice` |
| `make top-eco` | the top's closure ECO on its routed database: slew, hold and setup repair on extracted parasitics, then every wire routed again from the global routes by the stock stages, and the final stage, under `build/rsc_top/results/asap7/rsc_top/closure`, the base revision that sign-off reads (not yet run to its end) |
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
  endpoints and -0.6 ps at TT on 2. The input budget counts from the
  register nearest the mean clock arrival, which at SS lies behind a clock
  gate (490 ps) and at FF on a plain leaf (229 ps); the response registers
  arrive 76 ps before it at SS and 40 ps after it at FF, so the window
  between the SS setup budget and the FF hold budget is a few ps wide on
  these paths. The threshold ECO can trade one for the other (R59b: setup
  -2.2 ps, hold -5.3 ps) but not close both; the fix lies in the slice's
  tree (the response registers' branch against the gated branches across
  corners) or in a routed hold ECO with a delay cell chosen per window.
- Top timing on R61's routed base (sign-off run without the DRC deck):
  setup -11.3 ps at SS on 13 endpoints in the combiner; hold -9.7 ps at FF
  on 18 endpoints (35 in shift), the slices' `fab_active` into
  `slices_active`; output hold -45.9 ps at FF on the 16 `scan_out` outlets,
  which the flow balanced to 14.9 ps after the port registers' mean at FF
  on global routes but which came out 110 ps before that mean at SS once
  routed (port skew 110.1 ps against 50); slew on 22 pins up to 0.3284 ns
  at FF. The closure ECO
  (`make top-eco`) is written for exactly these and has not run on R61; the
  outlets need a fix of their own, since 46 ps is beyond what hold repair
  at the tree left.
- The signed base revision (`build/rsc_top/results/asap7/rsc_top/closure`)
  does not exist yet, so `make signoff`, `make views`, the fabric ECO and
  `make checks` (scan shift, flat timing, the slices' clock arrival, SLVT
  share of the routed top) have not run in this build. Their last figures
  (R36 to R38, R56) belong to the earlier outline and the RTL of the
  freeze.
- The top level's `levels` check needs the slice's own run at SIGNOFF PASS,
  which the slice hold above prevents.
- This session's top (R60, R61) took the slice's abstract from its placed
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
- The threshold ECO's session reads setup about 3 ps better than sign-off
  (R59b: +0.6 against -2.2 ps), and its summary line after the hold round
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
  `flow/common/scan_stitch.tcl`, and the setup and hold rounds of
  `eco_threshold.tcl`, whose tests differ.
- The five reset pipeline registers are kept apart through synthesis, but
  they sit with the rest of the reset control in the west column rather than
  beside their slices (review row L24).
