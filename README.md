# RSC: read splitter and completion combiner

RSC takes flit-mode memory reads from the transaction layer of a PCIe 6.0 x8 root
port, cuts them into 64-byte lines, fetches the lines from the fabric through four
address-interleaved line slices, and returns completions in PCIe order at one
512-bit beat per cycle. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with
OpenROAD-flow-scripts, as a top level and four copies of one hardened line slice
partition, 22 SRAM macros in all. `STREAMS` is 8.

![Top after its clock tree](runs/top_placed.png)

The picture shows the top of run R23 after its clock tree, 485.3 x 220.6 um: the
top's own logic and the two request table macros in the west column, and the four
slices, drawn empty from their early views, in a row along the south edge.

**The design is not signed off.** Both levels have clock trees and global routes,
and neither has a detailed route, so there is no GDS and no sign-off run of the
layout yet. Every known miss is listed in `signoff/pending` and below. The RTL is
not frozen, because the slice's remaining setup miss calls for an RTL change.

## Targets and results

The table below gives each target of the specification against the latest
measured figure and the run that gave it (records in `runs/`). Slack is at SS
with 5% derates and 30 ps uncertainty. Figures of the top rest on early slice
views and are estimates.

| target | required | measured | run |
|---|---|---|---|
| setup, slice, placed | trial goal WNS >= -50 ps | -33.3 ps (current RTL) | R15 |
| setup, slice, after the tree | WNS >= 0 | -56.6 ps, line bus select path | R15 |
| setup, slice, global route | WNS >= 0 | -85.8 ps (earlier RTL) | R14 |
| setup, top, placed | trial goal WNS >= -50 ps | functional logic meets; -147.6 ps on the 16 `scan_out` pins against ideal clocks | R22 |
| setup, top, global route | WNS >= 0 | -273 ps, clock gate branches about 200 ps late | R26 |
| hold at FF, top, after the tree | >= 0 | -211 ps at the fabric response inputs | R26 |
| global route overflow | 0 | slice 1,587 (82 on the earlier RTL), top 0 | R15, R14, R26 |
| top and slice registers clocked together | within 40 ps | -10 to -14 ps at SS, +80 to +119 ps at FF | R26 |
| SLVT share | <= 32% | slice 8.9%, top 19.2% | R15, R26 |
| slice utilisation | 54% | 53.7% placed, 56.3% after the tree | R15 |
| channels between partitions | <= 12 um | 8.09 between slices, 8.02 east, 12.10 south, 6.26 north | R22 |
| throughput, workload run | >= 99% | 99.37% | R46 |
| fetch latency | <= 7 cycles | 4 cycles | R46 |
| head line to first beat | <= 12 cycles | 11 cycles | R46 |
| bench runs | 12 of 12 | 12 of 12 at both levels | R46 |
| coverage, lines and branches | >= 90% | pass at both levels (top 99.7% and 99.1% in R45) | R47 |
| mutants | 26 of 30 and 14 of 20 | pass at both levels | R47 |
| scan chains shift | 16 chains | slice 16 of 16 at placement; top not checked | R41 |
| control outputs known after reset | all | 13 of 13 | R42 |
| cells, slice | about 22,000 | 32,216 after synthesis, 36,137 placed | R15 |
| cells, top's own logic | about 18,000 (ceiling 36,000) | 55,914 after synthesis | R46 |
| die outline | 2.2:1 | 485.30 x 220.59 um from a slice of 83.106 x 202.23 um | R22 |
| static IR drop | 3% per rail (2.4% top, 0.6% slice) | not run | |
| modes | func and shift | both constrained; timed in func only | |

`STREAMS` is 8, the value in the accepted range that comes nearest the planned
size. At 16 the top's own logic came to 65,691 cells and at 8 to 51,238 (R40)
before the later splitter changes. The counts are over the plan's estimates, and
the design has been neither padded nor cut to meet them.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI test command: bench, coverage and mutants at both levels, slice flow through placement, early sign-off checks, floorplan check, top synthesis (49 minutes on a clean clone beside other runs, 17 of them mutants and 22 the slice's placement) |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make mutants-top`, `make mutants-slice` | `signoff run --only coverage,mutants` at one level |
| `make model` | the two Murphi protocol models (Rumur), outside CI |
| `make slice-place`, `make top-place` | the partition and top flows by stage, into `build/` (also `-synth`, `-floorplan`, `-cts`, `-route`, `-final`) |
| `make slice-views` | the slice's LEF and Liberty at SS, TT and FF, one session each |
| `make signoff` | every level to GDS and the full sign-off, then `make checks` |
| `make checks` | the project's own checks on the final databases: scan shift through every chain, flat timing and clock arrival across the levels, SLVT share, slice utilisation and channels, control outputs known after reset (`CHECK_BUILD` points them at another build) |
| `make views` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC); fails until the flow writes them |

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

- Layout: neither level is detail-routed. On the current RTL the slice's global
  route leaves 1,587 overflowed gcells, mostly on M3 and M5 in the central channel,
  whose write wiring the second write port doubled, and its detailed route had
  36,272 violations after the first pass (R15; 82 and 24,672 on the earlier RTL,
  R14). The top routes globally without
  overflow but misses setup by 273 ps and hold by 211 ps, from its clock tree
  (R26). No GDS, views, IR drop, power or sign-off run of the layout exists.
- Slice timing: the line buses' select register drives 1,028 gates through one net
  and misses setup by 57 ps after the tree (R15) and 86 ps at global route (R14).
  Copies of the register along the channel would fix it, an RTL change not yet
  made, so the RTL is not frozen and the die outline is not fixed.
- Top clock tree: the tree builder leaves the branches behind the 296 clock gates
  about 200 ps late and the slices about 100 ps late at FF (R23, R25). A tree of the
  project's own is the next step.
- Size: the top's own logic is 3.1 times the plan (R46), and the slice 1.5 times
  its cell estimate. The slice's cells grew 20% from the scan netlist through the
  tree, more than the 16% its outline allows, so utilisation ends at 56% (R13, R15).
- Throughput patterns that the workload does not judge: back-to-back 64-byte reads
  of one stream reach about 0.59 beats per cycle, limited by the scoreboard's
  refill from the request table, and grouped arrivals with every half 0 first
  about 0.81 (review rows L10, L16).
- The protocol models predate the head and next-request registers, the per-bus
  combiner queues, the second write port and the stepped reservation change
  (review row L19). The slice's bench at 32 streams hangs stream 1 in the model
  run, cause not yet found (review row L20).
- Six mutants survive within the bars (R47). The top's scan stitching script repeats about 80 lines of the slice's (`flow/rsc_top/scan_stitch.tcl` and `flow/common/scan_stitch.tcl`), which should share one procedure.
- Not built: the ECO.
