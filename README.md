# RSC: read splitter and completion combiner

RSC takes flit-mode memory reads from the transaction layer of a PCIe 6.0 x8 root
port, cuts them into 64-byte lines, fetches the lines from the fabric through four
address-interleaved line slices, and returns completions in PCIe order at one
512-bit beat per cycle. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with
OpenROAD-flow-scripts, as a top level and four copies of one hardened line slice
partition, 22 SRAM macros in all. `STREAMS` is 8.

![Top floorplan](runs/top_floorplan.png)

The picture shows the top of run R55 after its clock tree, in the outline of
the RTL freeze, 489.456 x 222.480 um (`make floorplan-picture`): the four
line slices in a row, the two request table macros at the west edge, the
top's own cells coloured by unit in the west column, and the pin groups on
the die edges (root port and fabric pins on the south edge). The routed top
of run R38 in the earlier outline is `runs/top_routed.png`.

**The design is not signed off.** This version lays both levels out again in
the outline of the RTL freeze. The slice (run R54, then R54c with the fixes of
R54's sign-off) is routed to GDS with 0 router violations, and its full
sign-off passes 24 checks and fails on setup -13.5 ps (one path), output
setup -4.0 ps, hold -5.3 ps at FF, one slew pin and the port skew of the
line select copies (54.6 ps against 50). The top (run R55) has reached its global route: 0
overflow, and the rest of its route, final stage and sign-off are the next
work. The latest routed top with a full sign-off run is still R38 in the
earlier outline: SIGNOFF FAIL, open on setup -53.9 ps, hold -19.8 ps at FF,
output hold, clock port skew and slew, design slew, 133 router markers and
the slice level. Those misses are the ones that R54 and R55 answer in the
flow: pins clear of the straps, design and hold repair on the global routes,
the outlets balanced to the port registers, the table macros on their own
leaves. The RTL is frozen at commit dbcdf92 (section "RTL freeze").

The fabric pin and budget ECO (run R56, `make eco`, `signoff/rsc_top_eco.toml`)
moves the 594 response pins of slices 2 and 3 39.984 um west on R38's routed
top, routes their nets again and gives 13 port buffers a faster threshold
voltage, 13 of 76,525 instances changed. At 550 ps every fabric path meets
its budget (setup +5.7 ps at SS, hold +19.1 ps at FF). Its sign-off ran in
parts, without the DRC deck, the bench, coverage and mutants: frozen, equiv
against the base, rtl, structure, LVS trace, IR drop, power, gate
simulation and the early constraint checks pass, and slack, slew and routing
fail on the base's own misses, unchanged. Clock checks were not judged on
its final database.

## Targets and results

The table below gives each target of the specification against the latest
measured figure and the run that gave it (records in `runs/`). Slack is at SS
with 5% derates and 30 ps uncertainty. The top's sign-off times each slice
by its Liberty views; the flat figures read both netlists and their SPEF.

| target | required | measured | run |
|---|---|---|---|
| setup, slice, sign-off (extracted) | WNS >= 0 | -13.5 ps at `port_enable` to the response port (1 endpoint, 600 ps budget); output setup -4.0 ps at `cmd_out[49]` (3 endpoints); the line bus crossings pass (R37: -19.3 ps on 505) | R54c |
| hold, slice, sign-off | >= 0 at every corner | -5.3 ps at FF on the fabric response inputs (15 endpoints) after the port hold delays (R54: -11.1 ps at SS, -17.2 at FF) | R54c |
| setup, top, sign-off (extracted, slice views) | WNS >= 0 | -53.9 ps (1,021 endpoints, TNS -11.89 ns), the table read and credit grant logic; outputs pass (R36: -83.6 ps, 1,474 endpoints, -48.8 ps at `scan_out`) | R38 |
| hold, top, sign-off | >= 0 at every corner | SS passes; FF -19.8 ps in func (166 endpoints) and shift (225); output hold -28.6 ps at FF on `scan_out` (R36: shift -507.9 ps) | R38 |
| setup and hold, flat across both levels | >= 0 | setup -53.9 ps at SS in func (1,008 endpoints), with the top's exception on the scan inputs of slices 1 to 3 applied through the slice pins (-122.4 ps without it); hold -14.8 ps at SS and -41.4 ps at FF in func, -14.3 ps at SS and -27.0 ps at FF in shift | R38, R37 |
| setup, slice, placed | trial goal WNS >= -50 ps | -6.46 ps | R54c |
| setup, top, placed | trial goal WNS >= -50 ps | -39.1 ps (TNS -0.26 ns) against ideal clocks in the frozen outline (R38: -32.7 ps, -0.22 ns) | R55 |
| setup, top, after the tree and repair / global route and repair | WNS >= 0 | -22.3 ps / -48.5 ps (TNS -26.7 ns), hold -0.3 ps on the global routes (R38: -35.5 / -43.9 ps) | R55 |
| global route overflow | 0 | slice 0; top 0 | R54c, R55 |
| detailed route | 0 violations | slice 0 in the frozen outline; top 133 after 24 passes in the earlier outline (R38), whose 132 M6 markers lay at slice pins 48 nm from the slice's straps, now 72 nm clear (`check_floorplan` pin_clearance); R55 not yet routed | R54c, R38 |
| DRC, LVS trace, antenna | clean | slice clean in the windows the deck ran, LVS trace passes; top clean in the 226 windows the deck ran (R38); no antenna rules in the kit | R54, R38 |
| top and slice registers clocked together, flat | within 40 ps | slices 0, 1 and 3 -18.1, -18.9 and -25.4 ps, slice 2 -43.8 ps at SS (-43.9 at FF) | R38 |
| slice port registers against their mean | within 50 ps (ASAP7 rule of the sign-off) | 54.6 ps at SS on 6 line select copies (R37: 37.2 ps) | R54c |
| ECO: fabric paths at 550 ps, sign-off (extracted) | setup and hold >= 0 | setup +5.7 ps at SS (`fab2_rsp_data[135]`), hold +19.1 ps at FF | R56 |
| ECO: instances added, moved, resized or removed | at most 5% of the top's | 13 port buffers resized (0.02% of 76,525), 594 die pins moved | R56 |
| SLVT share | <= 32% | slice 9.7%, top 18.9% (routed) | R37, R38 |
| slice utilisation | 54% | 56.1% routed, 49.3% placed (window 46 to 49%); R54 without the line bus input buffers read 53.8% | R54c, R54 |
| channels between partitions | <= 12 um | 8.01 between slices; the east (8.124), south (12.096) and north (6.264) channels lie between the slices and the die edge | R36 |
| static IR drop | 3% per rail (2.4% top, 0.6% slice) | slice within its limit; top 1.95% VDD, 1.11% VSS with the supply mesh (R36: 5.07% and 5.28%) | R37, R38 |
| throughput, workload run | >= 99% | 99.37% | R51, R36 |
| fetch latency | <= 7 cycles | 4 cycles | R51 |
| head line to first beat | <= 12 cycles | 11 cycles | R51 |
| bench runs | 12 of 12 | 12 of 12 at both levels | R51, R36 |
| gate-level simulation | every run | slice 24 items; top 24 of 24 items on both netlists | R37, R36 |
| coverage, lines and branches | >= 90% | top 99.8% and 99.3%, slice 100% and 99.4% | R51 |
| mutants | 26 of 30 and 14 of 20 | top 28 of 30 and 20 of 20, slice 29 of 30 and 20 of 20 | R51, R36 |
| scan chains shift | 16 chains | 16 of 16 through the top, all slices and the outlet registers on the final netlists (38,648 flops, 2,672 cycles); 12 spare flops off the chains | R38 |
| control outputs known after reset | all | 13 of 13 | R42 |
| cells, slice | about 32,500 | 32,471 after synthesis, 43,432 routed | R54c |
| cells, top's own logic | about 57,000 (ceiling 114,000 in the sign-off) | 62,186 counted by the sign-off after synthesis (R55); 76,519 routed (R38) | R55, R38 |
| die outline | 489.456 x 222.480 um (108,300 to 109,600 um2) | 489.456 x 222.480 um (108,894 um2), west column 103.54 um; R38's routed top is 485.30 x 220.59 um | R55 |
| power | | slice 58.3 mW each | R37 |
| modes | func and shift | both constrained and timed at both levels | R36, R37 |

`STREAMS` is 8, the value in the accepted range that comes nearest the planned
size. At 16 the top's own logic came to 65,691 cells and at 8 to 51,238 (R40)
before the later splitter changes. The counts are over the plan's estimates, and
the design has been neither padded nor cut to meet them.

## RTL freeze

The RTL is frozen at commit dbcdf92: `rtl/`, `tb/` and `models/` have not
changed since, and runs R36 and R37 are laid out from it. Its last changes
were the registered clock gate enables and credit grant flags of run R35,
each made for a setup miss in the tree reports of runs R34 and R35.
Coverage runs in CI (`make ci`, the coverage and mutants steps of both
levels).

The remaining setup misses of the top at sign-off (R38) are left to the
layout: the table read and the credit grant into the splitter, after setup
repair on the global routes of the worst tenth of the failing endpoints.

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
| `make ci` | the CI test command: bench, coverage and mutants at both levels, slice flow through placement, early sign-off checks, floorplan check, top synthesis; the benches and mutants run beside the flow (18 minutes, 1,059 s, 11 of 11 steps, on a clean clone of af3358a on the 15-core machine beside other runs; 30 minutes, 1,811 s, with the steps one after another) |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make mutants-top`, `make mutants-slice` | `signoff run --only coverage,mutants` at one level |
| `make model`, `make model-faults` | the two Murphi protocol models (Rumur), outside CI, and the seeded faults that each must find |
| `make slice-place`, `make top-place` | the partition and top flows by stage, into `build/` (also `-synth`, `-floorplan`, `-cts`, `-route`, `-final`) |
| `make slice-eco` | the slice's ECO on its routed database: threshold swaps on the same wires (default, run R37), `SLICE_ECO=incremental` with new and resized cells and a route of the changed nets only (run R39, about 15 GB, not yet routed), or `SLICE_ECO=repair` with a new route of the whole slice |
| `make eco` | the fabric pin and budget ECO on the routed top (after `make top-final`): the `fab2_rsp_*` and `fab3_rsp_*` pins 39.984 um west, 550 ps fabric budgets, the changed nets routed in a window of the top and copied back, the stock final stage and GDS under `build/rsc_top/results/asap7/rsc_top/eco`, then the changed-instance count (`scripts/eco_changes.py`, at most 5%; run R56) |
| `make slice-trial-route` | global route of the placed slice, to judge a floorplan before the tree |
| `make slice-views` | the slice's LEF and Liberty at SS, TT and FF, one session each, beside its final database, and its hand-off set under `build/views/rsc_slice` |
| `make signoff` | every level to GDS and the full sign-off, the ECO and its sign-off (`signoff/rsc_top_eco.toml`), the hand-off views, then `make checks` |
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

- Top timing at sign-off (R38). Setup -53.9 ps on 1,021 endpoints (TNS
  -11.89 ns), in the table read and credit grant logic, after setup repair
  on the global routes of the worst tenth of the failing endpoints. Hold at
  FF misses by up to 19.8 ps on 166 endpoints in func and 225 in shift,
  which moved with routing after the last hold repair at the tree. Output
  hold misses by 28.6 ps at FF on the 16 `scan_out` pins: their registers
  are clocked 5 ps before the top's mean at FF, with a short path to the pin.
  The fix for all three is a repair on the routed database as a scripted ECO
  stage, not yet written.
- Slew: 126 pins at SS up to 0.411 ns against 0.32 ns, inputs of the
  completion combiner's output gates (R38); design repair ran at placement
  with a 10% margin and not again after routing.
- Flat across the levels and the slices' clock offset: see the targets
  table (R38, `make checks`). The flow balances the slice trunk on placement
  parasitics; on R36's global routes the slices came 19 ps early, and one
  trunk delay buffer that closed the gap cost 23 ps of WNS on the paths from
  the slices into the top, so the trunk is left as built.
- The top's detailed route left 133 markers: 132 M6 spacing at the slices'
  side edges, where a line bus pin lies 55 nm from the slice's own supply
  strap, and one M5 spacing at `rp_req_hdr[79]` beside the lowest VSS rail
  (R38). The slice's pin placement against its M6 straps is the cause of the
  132.
- Slice timing at sign-off (R54c, `build/logs/r54c_slice_signoff.log`):
  setup -13.5 ps from `port_enable` into the response port, output setup
  -4.0 ps on three command bus crossings, hold -5.3 ps at FF on 15 fabric
  response inputs, one port buffer input 3.8 ps over the slew limit. The
  line select copies hang on leaves up to 72.5 ps after the mean, which the
  620 ps line bus output budget now feels on their paths; the threshold ECO
  brings them to about 55 ps. Its own summary line read setup -1,261.5 ps
  after its hold round where a separate timer session on the same database
  reads -12.6 ps; that fault of the ECO session is not yet found (R54 record).
- The comparison with the RTL passes in both full runs (R38, and the
  slice's on R37's database) with the register arrays that synthesis widens
  listed under `[[retimed]]` (R53, review row L23). The slice's 1,558
  undecided points rest on 64 random runs.
- Slice utilisation is 56.1% routed against 54% (R54c): the 1,028 line bus
  input buffers that sign-off's port buffer rule needs and 91 port hold delay
  cells. R54, without the input buffers, read 53.8%.
- The top has reached its global route in the frozen outline (R55). Its
  setup misses are where R38 left them (-48.5 ps on the global routes, the
  splitter's next-line and page registers and the table read), and 56 spare
  cell inputs south of slice 2 exceed the slew limit on their tie nets.
- The top's routed-database closure stage (`make top-eco`,
  `flow/rsc_top/eco_closure*.tcl`) is written but not yet run to its end:
  on a copy of R38 its repair session cleared slew, brought hold to its 4 ps
  margin and setup to -17.5 ps on its own estimate (nets it changed counted
  without wire), and the first of its two routing windows was stopped with 81
  markers in the router's last passes. `make signoff` does not run it yet,
  and the top's sign-off reads the base database. Its window procedures
  (`eco/window_route.tcl`) now serve the fabric ECO too, whose scripts were
  checked only for syntax after that change; run R56 used the earlier ones.
- Throughput patterns that the workload does not judge: back-to-back 64-byte reads
  of one stream reach about 0.59 beats per cycle, grouped arrivals with every half
  0 first about 0.81 (review rows L10, L16).
- Mutants: top survivors 7 (a bit of the even line bus that the last slice
  never drives) and 25 (a stream bit that 8 streams never set; the 32-stream
  bench catches it), slice survivor 22 (a value rewritten before it is read);
  the reasoning is written in R48 and R51, not proved.
- The five reset pipeline registers are kept apart through synthesis, but
  they sit with the rest of the reset control in the west column rather than
  beside their slices (review row L24).
- Run R38 applied the supply mesh to its tree-built database before global
  routing; the committed flow applies it after the grid at the floorplan, so
  a rebuild places its cells beside the new M5 straps from the start.
- `duplicates` still finds a few repeated runs of lines in the flow's Tcl:
  the unplaced pin check in both levels' `pins.tcl`, the port buffer
  procedure of `flow/common/scan_stitch.tcl` and the slice's
  `feedthroughs.tcl` (which also takes the master), and the setup and hold
  rounds of `eco_threshold.tcl`, whose tests differ.
- The slice flow's content stamps are shared by every stage after synthesis, so
  a change to any layout hook reruns the slice from its floorplan.
- The fabric pin ECO (R56) carries the base's misses over unchanged (setup
  -53.9 ps, hold -19.8 ps at FF, output hold, slew, clocks, router markers),
  since it changes only the response pins' nets and 13 port buffers. Its
  jog cost about 40 ps where 5 ps had been planned, which leaves the fabric
  paths about 5 ps of setup at 550 ps. Its sign-off has not run the DRC
  deck, and `make eco` has run stage by stage, not as one command. The
  550 ps entry of `signoff/rsc_top_eco.toml` does not bind, since the locked
  450 ps entry for the same ports comes first: an early run with the base
  constraints also passed `sdc`, so the budget rests on
  `eco/rsc_top_eco.sdc` and the slack figures.
