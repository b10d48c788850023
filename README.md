# RSC: read splitter and completion combiner

RSC takes flit-mode memory reads from the transaction layer of a PCIe 6.0 x8 root
port, cuts them into 64-byte lines, fetches the lines from the fabric through four
address-interleaved line slices, and returns completions in PCIe order at one
512-bit beat per cycle. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with
OpenROAD-flow-scripts, as a top level and four copies of one hardened line slice
partition, 22 SRAM macros in all.

![Placed line slice](runs/slice_placed.png)

The picture shows the placed line slice of run R13, 83.1 by 202.2 um: the four
buffer macros in two mirrored columns in the north, the 16.6 um datapath channel
between them with the crossing cells of the line buses, the tracker macro in
the south-east next to the fabric pins.

**The design is not signed off.** It has reached detailed placement at both
levels. Clock trees, routing, GDS and the sign-off runs of the layout are the next
work, and every known miss is listed in `signoff/pending` and below.

## Targets and results

The table below gives each target of the specification against the latest
measured figure and the run that gave it (records in `runs/`).

| target | required | measured | run |
|---|---|---|---|
| core clock at SS, slice, placed | trial goal WNS >= -50 ps | +0.12 ps (placement parasitics, ideal clocks) | R13 |
| core clock at SS, slice, global route | >= 0 | -85.75 ps, the line bus select net, no repair after the tree | R14 |
| core clock at SS, top, placed | trial goal WNS >= -50 ps | -2,070 ps (slice views estimated) | R04 |
| hold at FF, slice, placed, ideal clocks | >= 0 | +2.8 ps | R03 |
| SLVT share, slice | <= 32% | 9.5% placed | R13 |
| SLVT share, top's own cells | <= 32% | 13.6% at placement | R41 |
| scan chains, slice | 16 chains shift | 16 of 16, 381 or 382 flops each, at placement | R41 |
| scan chains, top | 16 chains shift | 0 of 16, not stitched | R41 |
| slice utilisation | 54% | 50.2% placed, 55.8% with the tree and 4,453 hold buffers | R13 |
| channels between partitions | <= 12 um | 7.96 um between slices, 6.26 um north | R04 |
| throughput, workload run | >= 99% | 99.74% | R10 |
| fetch latency | <= 7 cycles | 4 cycles | R10 |
| head line to first beat | <= 12 cycles | 11 cycles | R10 |
| bench runs | 12 of 12 | 12 of 12 | R10 |
| cells, slice | about 22,000 | 32,216 after synthesis (R10); on the RTL before R10, 33,810 placed and 41,080 with the tree (R13) | R10, R13 |
| cells, top's own logic | about 18,000 (ceiling 36,000) | 65,691 after synthesis at 16 streams, 51,238 at 8 | R40 |
| static IR drop | 3% per rail (2.4% top, 0.6% slice) | not run | |
| modes | func and shift | both constrained; timed in func at placement only | |

`STREAMS` is 16, the planned value. At 8 the top's own logic synthesises to
51,238 cells (R40), still over the plan, and the bench's limit run uses streams
above 8, so the size is listed as open rather than hidden by the parameter. The cell counts above are over the plan's estimates, and the design has
been neither padded nor cut to meet them.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the CI test command (about 22 minutes on four threads): bench at both levels, slice flow through placement, early sign-off checks, floorplan check, top synthesis |
| `make model` | the two Murphi protocol models (Rumur), outside CI |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make slice-place`, `make top-place` | the partition and top flows by stage, into `build/` |
| `make signoff` | every level to GDS and the full sign-off, then `make checks` (not yet complete: see below) |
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
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the ordering and credit protocol |
| `constraints/` | SDC of each level, both modes |
| `flow/` | OpenROAD-flow-scripts configurations and Tcl hooks of each level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan, scan shift, flat timing, clock arrival, targets, four-state simulation) and the layout picture |
| `doc/` | specification, interface, design review and protocol model check |
| `runs/` | run table and records |

## Open items

Each item below is also a row of `signoff/pending` or a row of the design review
(`doc/design_review.rst`), with its figure and the run that gave it.

- Size: the top's own logic is 4.7 times the plan and does not fit the planned
  60 um west column, which is why the top misses setup by 2 ns at placement (R04).
  The slice is 1.46 times the planned cell area. The staging queue's second write port added about 250 um2
  of cells at synthesis (R10), not yet placed.
- Slice layout, on the RTL before R10: the line bus crossings meet their
  150 ps at placement, and M6 over the macros routes (R11 to R13). Global
  routing leaves 82 gcells over in the mouth of the central channel, the select
  net of the line buses misses by 86 ps at global route, the tree and hold
  buffers take the slice to 55.8% against 54%, and detailed routing had not
  finished (R14).
- Not yet built: clock trees, routing, GDS, the hand-off views, the IR drop
  analysis, coverage and mutants, and the ECO. `make signoff` runs what exists
  and fails on the rest. The scan shift simulation and the flat timing and clock
  arrival checks exist, but have run only on placed and trial databases (R41).
  The slice's 16 chains shift correctly, and the top's chains are not stitched
  yet. The four-state simulation reads the RTL and passes (R42).
- The RTL is not frozen, so the die outline (now about 485 x 221 um, from the
  slice's 83.1 x 202.2 um) is not fixed yet.
