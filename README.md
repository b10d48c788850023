# RSC: read splitter and completion combiner

RSC takes flit-mode memory reads from the transaction layer of a PCIe 6.0 x8 root
port, cuts them into 64-byte lines, fetches the lines from the fabric through four
address-interleaved line slices, and returns completions in PCIe order at one
512-bit beat per cycle. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with
OpenROAD-flow-scripts, as a top level and four copies of one hardened line slice
partition, 22 SRAM macros in all. `STREAMS` is 8.

![Routed top](runs/top_routed.png)

The picture shows the routed top of run R36, 485.30 x 220.59 um: the west
column of the top's own logic with the two request table macros, the four
line slices in a row east of it (drawn as their abstracts under the top's
M7 to M9 supply straps), the fabric pins below each slice on the south edge
and the request and completion pins below the column. It is the flow's own
final picture (`final_all`), scaled down to 800 pixels. The routed slice
alone is `runs/slice_routed.png` (run R17).

**The design is not signed off.** Both levels are routed to GDS and have a
full sign-off run on their final databases. The slice's run is open on its
timing (setup -39.1 ps, hold -7.9 ps) and the RTL comparison (run R37). The
top's run fails on timing, the 132 router violations at the slices' line bus
pins and the items listed in `signoff/pending` (run R36). The RTL is frozen
at commit dbcdf92 (section "RTL freeze").

## Targets and results

The table below gives each target of the specification against the latest
measured figure and the run that gave it (records in `runs/`). Slack is at SS
with 5% derates and 30 ps uncertainty. Figures of the top rest on early slice
views and are estimates.

| target | required | measured | run |
|---|---|---|---|
| setup, slice, sign-off (extracted) | WNS >= 0 | -43.1 ps internal (273 endpoints), -26.1 ps at the line bus outputs | R17 |
| hold, slice, sign-off | >= 0 at every corner | -13.8 ps at FF, fabric response inputs (67 endpoints) | R17 |
| setup, slice, placed | trial goal WNS >= -50 ps | -5.48 ps | R17 |
| setup, top, placed | trial goal WNS >= -50 ps | -5.4 ps on functional paths; -153 ps on the 16 `scan_out` pins against ideal clocks | R27 |
| setup, top, after the tree / global route | WNS >= 0 | R34 layout: -196.5 ps / -228.8 ps; current RTL: -110.8 ps, TNS -75.5 ns after the tree, no gate enable misses, no repair after the tree | R34, R35 |
| hold at FF, top, after the tree | >= 0 | -132.4 ps, no hold repair (4,394 violations at global route) | R34 |
| global route overflow | 0 | slice 0 placed, 5 gcells after the tree; top 0 | R17, R34 |
| detailed route | 0 violations | slice 0; top 24,367 after its first pass, 388 after its 21st, stalled near 400 and not ended at this record | R17, R34 |
| DRC, LVS trace, antenna | clean | slice clean; top has no GDS | R17 |
| top and slice registers clocked together | within 40 ps | -6.9 ps at SS, -1.4 ps at FF after the tree (flow's estimate; the flat check needs the top's final database) | R34 |
| slice port registers against their mean | within 50 ps (ASAP7 rule of the sign-off) | 69.3 ps, the line bus select copies | R17 |
| SLVT share | <= 32% | slice 9.7%, top 18.1% placed (19.9% on the current RTL) | R17, R34, R35 |
| slice utilisation | 54% | 50.1% placed, 54.8% routed | R17 |
| channels between partitions | <= 12 um | 8.010 between slices; the east (8.124), south (12.096) and north (6.264) channels lie between the slices and the die edge | R33 |
| throughput, workload run | >= 99% | 99.37% | R51 |
| fetch latency | <= 7 cycles | 4 cycles | R51 |
| head line to first beat | <= 12 cycles | 11 cycles | R51 |
| bench runs | 12 of 12 | 12 of 12 at both levels, 14.2 s together | R51 |
| coverage, lines and branches | >= 90% | top 99.8% and 99.3%, slice 100% and 99.4% | R51 |
| mutants | 26 of 30 and 14 of 20 | top 28 of 30 and 20 of 20, slice 29 of 30 and 20 of 20 | R51 |
| scan chains shift | 16 chains | slice 16 of 16 on its final netlist (642 cycles); top not checked | R17 |
| control outputs known after reset | all | 13 of 13 | R42 |
| gate-level simulation | every run | slice: the 24 items (runs from four start states, both netlists) pass | R17 |
| cells, slice | about 22,000 | 32,471 after synthesis, 35,649 placed | R17 |
| cells, top's own logic | about 18,000 (ceiling 36,000) | 62,142 after synthesis with the gate enable registers (58,407 before) | R35, R34 |
| die outline | 2.2:1 | 485.30 x 220.59 um (107,052 um2), west column 99.32 um, from the routed slice of 86.454 x 202.23 um | R33, R17 |
| static IR drop | 3% per rail (2.4% top, 0.6% slice) | see `signoff/pending` | R17 |
| modes | func and shift | both constrained and timed at the slice | R17 |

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

The remaining setup misses of the top at sign-off (R36) are left to the
layout: the credit grant into the one-cycle cut decision, the reset fan-out
and `rp_cpl_ready` into the output registers, repaired after the tree on the
worst fifth of the endpoints only, with no repair after global routing.

The freeze sets the outline of the next layout. From the routed slice of
run R37 (the wires of R17): 5,988.7 um2 of standard cells and 6,505.3 um2 of
macros in a core of 86.454 x 201.69 um, 54.8% used. At 54% the core needs
17,595.5 um2, which at the fixed width of 86.454 um is 754 rows
(86.454 x 203.58 um core, 86.454 x 204.12 um slice, 17,647 um2). With the
top's south channel of 12.096 um and north channel of at least 6 um, and the
rounding of `flow/rsc_top/geometry.tcl`, the die becomes 489.456 x 222.480
um (2.2:1, 108,894 um2), against 485.298 x 220.590 um (107,052 um2) now.
These are computed figures; no layout of that outline has been run.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI test command: bench, coverage and mutants at both levels, slice flow through placement, early sign-off checks, floorplan check, top synthesis (26 minutes, 1,580 s, on a clean clone of dbcdf92 beside a top routing run, 10 of them mutants and 9 the slice's placement) |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make mutants-top`, `make mutants-slice` | `signoff run --only coverage,mutants` at one level |
| `make model`, `make model-faults` | the two Murphi protocol models (Rumur), outside CI, and the seeded faults that each must find |
| `make slice-place`, `make top-place` | the partition and top flows by stage, into `build/` (also `-synth`, `-floorplan`, `-cts`, `-route`, `-final`) |
| `make slice-trial-route` | global route of the placed slice, to judge a floorplan before the tree |
| `make slice-views` | the slice's LEF and Liberty at SS, TT and FF, one session each |
| `make signoff` | every level to GDS and the full sign-off, then `make checks` |
| `make checks` | the project's own checks on the final databases: scan shift through every chain, flat timing and clock arrival across the levels, SLVT share, slice utilisation and channels, control outputs known after reset (`CHECK_BUILD` points them at another build) |
| `make views` | hand-off views (GDS, netlist, SPEF, SDC of each level, the slice's LEF and Liberty) under `build/views`; fails while a level has no final database |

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
| `flow/` | OpenROAD-flow-scripts configurations and Tcl hooks of each level |
| `signoff/` | sign-off configurations, locked limits, the bump feed points (written by `flow/rsc_top/feed_points.tcl`) and the pending list |
| `scripts/` | the project's own checks (floorplan, scan shift, flat timing, clock arrival, targets, four-state simulation) and the layout picture |
| `doc/` | specification, interface, design review and protocol model check |
| `runs/` | run table and records |

## Open items

Each item below is also a row of `signoff/pending` or of the design review
(`doc/design_review.rst`), with its figure and the run that gave it.

- Slice timing at sign-off: setup -43.1 ps on input-fed paths (`cmd_in` to the
  fetch port), -26.1 ps from the line bus select copies to the line bus outputs,
  hold -13.8 ps at FF at the fabric response inputs, port skew 69.3 ps on the
  select copies, slew 0.36 ns at the lockup latches (R17). The ECO script
  `flow/rsc_slice/eco.tcl` moves the select copies' clock leaves up a level and
  repairs from extracted parasitics (setup -19.3 ps, hold +7.3 ps, copies within
  13 ps of the mean, before routing), but detailed routing on the routed slice
  broke the wires around every changed net (R19). Its whole-slice route has not
  been run, so it is not yet a stage of the flow, and the routed slice is R17's.
  Five line bus crossings take 139 ps against the 120 ps budget (R19).
- The sign-off's comparison of the final slice netlist with the RTL leaves 44
  outputs and 2,960 registers unmatched, while equivalence with the synthesised
  netlist and gate-level simulation of every run pass (R17); not yet explained
  (review row L23).
- Top: laid out again on the routed slice's outline (R34). Its detailed route
  had not ended at this record, so there is no top GDS, netlist or layout
  sign-off, and the project's scan shift, flat timing and clock arrival checks
  have no top database to read. The top has no setup repair after the tree and
  no hold repair: hold repair met 5,672 to 8,526 endpoints after the tree and
  either stalled or stopped the stage at its buffer cap (R34).
- RTL freeze is not declared. The enables of 102 clock gates came through about
  940 ps of logic while the gates are clocked about 200 ps ahead of their
  registers (R34); they now come from registers and meet with 58 ps to spare
  (R35). After the tree and before repair, setup still misses by up to 111 ps
  on 2,620 endpoints: 1,098 from the credit grant into the one-cycle cut
  decision, 905 from `core_rst_n`, which runs 690 ps of buffers from the reset
  control beside the clock port, and 439 from `rp_cpl_ready` into the output
  registers' hold selects (R35). The routed top (R34) predates this RTL and must
  be laid out again. The slice
  area, the 54% core and the die outline are therefore not final; the figures
  of this layout are 86.454 x 202.23 um for the slice (54.8% routed) and
  485.30 x 220.59 um for the die.
- Size: the top's own logic is 3.1 times the plan (R27), the slice 1.5 times its
  cell estimate (R17). Neither has been padded or cut.
- Throughput patterns that the workload does not judge: back-to-back 64-byte reads
  of one stream reach about 0.59 beats per cycle, grouped arrivals with every half
  0 first about 0.81 (review rows L10, L16).
- Mutants: top survivors 7 (a bit of the even line bus that the last slice
  never drives) and 25 (a stream bit that 8 streams never set; the 32-stream
  bench catches it), slice survivor 22 (a value rewritten before it is read);
  the reasoning is written in R48 and R51, not proved. The top's scan stitching script
  repeats about 80 lines of the slice's (`flow/rsc_top/scan_stitch.tcl` and
  `flow/common/scan_stitch.tcl`).
- The slice flow's content stamps are shared by every stage after synthesis, so
  a change to any layout hook reruns the slice from its floorplan.
- Not built: the ECO for the fabric pin and budget change.
