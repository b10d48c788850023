# RSC: read splitter and completion combiner

RSC takes flit-mode memory reads from the transaction layer of a PCIe 6.0 x8 root
port, cuts them into 64-byte lines, fetches the lines from the fabric through four
address-interleaved line slices, and returns completions in PCIe order at one
512-bit beat per cycle. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) with
OpenROAD-flow-scripts, as a top level and four copies of one hardened line slice
partition, 22 SRAM macros in all. `STREAMS` is 8.

![Top floorplan](runs/top_floorplan.png)

The picture shows the top's placed base of run R84, the current RTL in
the outline of the RTL freeze, 489.456 x 222.480 um (`make floorplan-picture
PICTURE_ODB=build/rsc_top/results/asap7/rsc_top/base/3_place.odb`): the
four line slices in a row, the two request table macros at the west edge,
the top's own cells coloured by unit in the west column, which global
placement may not leave, the port buffers above their pins in the south
channel, and the pin groups on the die edges (root port and fabric pins on
the south edge). The routed top of run R38 in an earlier outline is
`runs/top_routed.png`.

**Status.** The top's RTL changed after its last finished layout, for five
faults of review rows L38 to L42, for two more (rows L40 and L9) and last
for row L45 (commit b0cf941): a reservation raise no longer takes lines
that back other streams' shares, a register port reset during a
reservation write no longer hands that write's acknowledge to the next
access, the request table admits a request whenever it has room, whatever
order completions freed its halves in, one-line reads over every stream
leave at one beat per cycle, one stream whose requests all park is cut at
one request a cycle instead of one in five, one assertion reads the right
limit, and the scoreboard keeps a request's runs together, so that
256-byte reads at DW offsets over every stream leave at one beat per cycle
at 32 streams as at 8. The whole bench passes on that RTL at both levels,
but for one listed miss (with E = 255, one stream's 64-byte reads at a
byte offset of 16 reach about 0.63 beats per cycle at 8 and at 32 streams
once its requests park, below the two in three of a limit of 64; see the
open items). Runs R79 to R84 lay out the top in the frozen outline
(records in `runs/`); R79 to R83 from the RTL before commit b0cf941, R84
(`runs/r84_run_pick_layout.rst`) from the current RTL, from an empty
build. R84's slice, whose RTL is that of R77, was rebuilt; its full sign-off
passes every check but the record of its power figure, which the changed
workload run moved (see the open items). R84's top was placed, given its tree and routed
globally, and the work stopped before its detailed route, so the top of
the current RTL is not routed. No closure ECO, fabric ECO, run of the
project's checks or top sign-off exists for the current RTL: the last
finished layout of both levels and its ECO revision is of commit 0bcea51.
The layouts below, and every layout figure of the table of targets not
marked R83 or R84, are of that previous RTL: both levels' base revisions
and the fabric ECO revision signed off there in full runs and release
runs. Their own checks passed but for flat hold by 0.3 ps at FF on one
completion combiner register (run R72), the slice's routed utilisation
(54.01% against 54%) and its placed utilisation (49.2% against the 46 to
49% window of `check_floorplan`). No clean `make signoff` from an empty
build has finished (see the open items).

- Slice (layout of run R66b): **SIGNOFF PASS, 27 checks passed**
  (`build/logs/s14_release_slice.log`, with `--record`), and **SIGNOFF
  PASS, 28 checks passed, in its release run** (`signoff run --release`,
  same log). Its own bench builds the top at 32 streams, so that it
  reaches every value of the slice's 5-bit stream fields; it catches 20 of
  20 control mutants and 29 of 30 over all modules (run R70, review row
  L32). The incremental ECO of R66 added 62 delay cells at the fabric
  response inputs (review rows L27 and L29): hold +2.5 ps at FF, setup
  +0.03 ps at SS. The cells take the routed slice 1.7 um2 over 54% of its
  free core.
- Top, base revision (run R72: the closure ECO on R61's routed base, with
  R66b's slice): **SIGNOFF PASS, 31 checks passed, in the release run**
  (`signoff run signoff/rsc_top.toml --release`,
  `build/logs/s15_top_release.log`), and **SIGNOFF PASS, 30 checks
  passed**, in its full run with `--record` (`build/logs/s16_top_record.log`,
  figures in `runs/signoff.csv`). The closure reads hold and setup flat across the
  slices before its repair: 4,750 pins take a delay cell for flat hold,
  764 of them because another load of their net takes one (review row
  L34), and 18 order scoreboard registers that the slices' views read too
  well for setup take a later clock through one BUFx2 each branch (review
  row L33). It keeps 100 ps of setup on the slices' fabric inputs for the
  ECO and a repeater halfway along `slices_active`'s 86 um clock branch
  (review row L30). Setup +4.73 ps at SS; hold +1.16 ps at FF; clock pin
  slew 57.07 ps at TT (`scan_outlet15`); port skew 48.0 ps at FF
  (`slices_active`, limit 50); IR drop 2.03% on VDD and 1.44% on VSS; 278.5
  mW at TT; DRC in the 226 windows the deck ran, LVS trace, equivalence,
  the comparison with the RTL, gate-level simulation 24 of 24, coverage
  and mutants (28 of 30, 20 of 20 control) pass. Flat setup now passes
  (+4.7 ps at SS; R69 -11.1 ps), flat hold misses by 0.3 ps at FF on one
  endpoint (R69: -2.1 ps on 12).
- Top, ECO revision (run R75, on R72): **SIGNOFF PASS, 30 checks
  passed** (`signoff run signoff/rsc_top_eco.toml --record`,
  `build/logs/s16_eco_signoff.log`, figures in `runs/signoff.csv`), and
  **SIGNOFF PASS, 31 checks passed, in its release run** (`signoff run
  signoff/rsc_top_eco.toml --release`, `build/logs/s16_eco_release.log`).
  The 594 moved pins'
  buffers sit above them on 32 rows of the south channel, and 14 M5
  supply stubs in the gaps between the moved pins feed the channel's rails
  (review row L35; `eco/channel_supply.tcl`): IR drop 2.03% on VDD and
  1.44% on VSS, as the base (R73 without the stubs: 2.57% on VSS; R71
  with the buffers on 3 rows: 14.2%). Fabric paths +3.7 ps at 550 ps in
  the ECO's extracted session; sign-off setup +4.73 ps at SS and hold
  +2.50 ps at FF; 1,077 instances changed (1.32%: 594 pin buffers added,
  483 cells resized, none moved or removed), 594 die pins moved and no
  other (`make pin-map-diff`).

## Targets and results

The table below gives each target of the specification against the latest
measured figure and the run that gave it (records in `runs/`). Slack is at SS
with 5% derates and 30 ps uncertainty. The top's sign-off times each slice
by its Liberty views; the flat figures read both netlists and their SPEF.
Every setup and hold figure is an estimate, because the 64x256 buffer and
128x64 table and tracker macros have only a typical timing view, which
stands for every corner with a 10% derate (`constraints/`).

| target | required | measured | run |
|---|---|---|---|
| setup, slice, sign-off (extracted) | WNS >= 0 | +0.03 ps at SS (`fab_rsp_data[128]` through its new delay cell; R59c: +1.1 ps); the same, +0.034 ps, in R83's rebuild from an empty build | R66b, R59c, R83 |
| hold, slice, sign-off | >= 0 at every corner | +2.5 ps at FF, +13.7 ps at TT, +15.9 ps at SS, both modes (R59c: -9.4 ps at FF on 31 fabric response inputs); +2.469 ps in R83's rebuild | R66b, R59c, R83 |
| setup, top, sign-off (extracted, slice views) | WNS >= 0 | +4.73 ps at SS after the closure's threshold swaps (R69: 0.0 ps on a borrowing latch, +3.04 ps on register paths; R61's routed base -11.3 ps; R38: -53.9 ps on 1,021 endpoints) | R72, R69 |
| hold, top, sign-off | >= 0 at every corner | +1.16 ps at FF, +9.0 ps at TT, +10.4 ps at SS, both modes (R69: +1.15 ps at FF) | R72, R69 |
| setup and hold, flat across both levels | >= 0 | **hold not met by 0.3 ps**: setup +4.7 ps at SS in func (R69: -11.1 ps on 15 scoreboard registers); hold -0.3 ps at FF in func on 1 combiner register (R69: -2.1 ps on 12), +10.4 ps at SS; shift passes (+19.8 ps at SS, +2.9 ps at FF); with the top's exception on the scan inputs of slices 1 to 3 applied through the slice pins | R72, R66b |
| setup, slice, placed | trial goal WNS >= -50 ps | -6.46 ps (R59's global route -21.1 ps) | R54c, R59 |
| setup, top, placed | trial goal WNS >= -50 ps | current RTL: +0.11 ps (R83; R82 -101.9 ps on `slices_active`); previous RTL: 0.0 ps at the end of repair against ideal clocks, with the RTL change of review row L25 (R60, RTL of the freeze: -39.7 ps) | R83, R61, R60 |
| setup, top, after the tree and repair / global route and repair | WNS >= 0 | current RTL: -57.1 ps after the tree's repair (-87.4 ps, TNS -23.4 ns in a session), -75.6 ps (TNS -29.6 ns) on the global routes before any repair (R83); previous RTL: 0.0 ps / -22.6 ps (TNS -0.63 ns), hold +0.3 ps on the global routes (R60: -27.4 ps after the tree; R55: -22.3 / -48.5 ps, TNS -26.7 ns) | R83, R61 |
| global route overflow | 0 | slice 0; top 0, and 0 on the current RTL in the frozen outline (R83; R82 18,712) | R59, R61, R83 |
| detailed route | 0 violations | slice 0 on the changed nets in each of its 7 ECO windows (one crop artefact told apart, review row L29); top 0 after the closure's whole route (1 h 22 min on 12 threads, 33.1 GB); ECO 0 in its window | R66b, R72, R73 |
| DRC, LVS trace, antenna | clean | slice clean in the windows the deck ran, LVS trace passes (R66a's two open nets mended); top clean in the 226 windows the deck ran, LVS trace passes; no antenna rules in the kit | R66b, R72 |
| top and slice registers clocked together, flat | within 40 ps | passes: slices 0 to 3 at +7.0, +5.1, -28.5 and -13.0 ps at SS (-3.7, -5.2, -31.4 and -18.9 ps at FF) against the top's mean | R72 |
| port registers against their mean | within 50 ps (ASAP7 rule of the sign-off) | slice passes; top 48.0 ps at FF (`slices_active`), 45.7 ps at SS | R66b, R72 |
| clock pin slew | at most 60 ps at TT | top 57.07 ps (`scan_outlet15`; R67: 61.07 ps on `slices_active`) | R72, R67 |
| ECO: fabric paths at 550 ps, sign-off (extracted) | setup and hold >= 0 | on R72: +3.7 ps setup and +44.7 ps hold on the fabric paths in its extracted session; the full sign-off passes, setup +4.73 ps at SS and hold +2.50 ps at FF over all paths (R75; R73 without stubs: +7.0 ps); on R69: +8.4 ps (R71); R68 on R67: -44.4 ps | R75, R73, R71 |
| ECO: instances added, moved, resized or removed | at most 5% of the top's | 1,077 (1.32%): 594 pin buffers added, 483 cells resized, none moved or removed; 594 die pins moved, and no other pin (`make pin-map-diff`); R73: 1,088 (1.34%); R71: 1,039 (1.29%) | R75, R73, R71 |
| SLVT share | <= 32% | slice 9.6% (routed, 39,125 cells), top 16.2% (routed, 81,492 cells) | R66b, R72 |
| slice utilisation | 54% | **54.01% routed, over by 1.7 um2** (5,993 um2 of cells in 11,095 um2 of free core; R59c 54.0% before the hold ECO's 62 delay cells); 49.2% placed (window 46 to 49%) | R66b |
| channels between partitions | <= 12 um | 8.01 between slices; the east (8.124), south (12.096) and north (6.264) channels lie between the slices and the die edge | R62, R36 |
| static IR drop | 3% per rail (2.4% top, 0.6% slice) | slice within its limit; top 2.03% on VDD and 1.44% on VSS on the bump feed points of the frozen outline; ECO revision 2.03% on VDD and 1.44% on VSS with supply stubs between the moved pins (R75; R73 without them: 2.57% on VSS; R71 with the buffers on 3 rows: 11.7% and 14.2%; R74 on 40 rows: 3.63% on VDD) | R66b, R72, R75, R73 |
| throughput, workload run | >= 99% | 100.00% at 8 streams (99.89% before the mends of review rows L40 and L9) | R84 (bench) |
| throughput, 256-byte reads at DW offsets over every stream | one beat per cycle (the bench judges 0.99 over 8,000 cycles and over each quarter) | 1.0000 at fabric latencies 10, 16 and 20, at 8 and at 32 streams, every quarter; before review row L45 the 32-stream run read 0.9919 and 0.9922 (worst quarters 0.9875 and 0.9860) at latencies 10 and 16 | R84 (bench) |
| throughput, one-line reads over every stream | one beat per cycle | 0.999 and 0.998 beats per cycle at 8 streams for 64-byte reads at fabric latency 7 and one-DW reads at latency 60 (0.744 and 0.662 before review row L41) | R84 (bench) |
| throughput, one parked stream (E = 255) | one beat per cycle; two in three cycles for 64-byte reads at offset 16 | 1.00 for line-aligned 128-byte and 256-byte reads at 8 and 32 streams; 64-byte reads at offset 16 **about 0.63 at 8 and at 32 streams once parked, below the bound**: 0.64 and 0.63 over 6,000 cycles (R78's probe); the bench's 1,000-cycle window reads 0.67 at 8 streams, where the stream still holds buffer lines, and 0.65 at 32 (0.40, 0.76 and 0.20 before review row L9) | R78 (bench, probe) |
| fetch latency | <= 7 cycles | 4 cycles | R84 (bench) |
| head line to first beat | <= 12 cycles | 11 cycles | R84 (bench) |
| bench runs | 12 of 12 | 12 of 12 at both levels; extra runs of both levels pass but the parked run at 32 streams (`make bench-misses`) | R84 (bench) |
| gate-level simulation | every run | slice 22 of 22 items (own bench at 32 streams); top 24 of 24 items on the final netlist | R70, R72 |
| coverage, lines and branches | >= 90% | top 99.78% and 99.36%, slice 100% and 99.4% by its own bench | R72, R70 |
| mutants | 26 of 30 and 14 of 20 | top 28 of 30 (survivors 8 and 25) and 20 of 20 (R72's release run); slice 29 of 30 (survivor 22) and 20 of 20 by its own bench at 32 streams (R66b's release run: 13 of 20 control at 8 streams) | R72, R70 |
| scan chains shift | 16 chains | 16 of 16 through the top, all slices and the outlet registers on the final netlists (38,659 flops, 2,673 cycles); slice alone 16 of 16 (6,176 flops) | R72 |
| control outputs known after reset | all | 13 of 13 | R72 (make checks) |
| cells, slice | about 32,500 | 32,471 after synthesis, 39,125 routed | R66b |
| cells, top's own logic | about 57,000 (ceiling 114,000 in the sign-off) | 82,173 after synthesis of the current RTL, 85,686 placed and 93,651 after the tree in R83 (68,751 before review rows L40 and L9, 61,557 before rows L38 to L42; the link flops hold 6,144 flops, of which 2,048 for row L41 and 2,048 for row L9); R72's layout of the previous RTL has 81,492 routed cells after the closure, 4,750 of them delay cells for hold read flat, of which the sign-off counts 56,535 as logic cells | R78, R72 |
| die outline | 489.456 x 222.480 um (108,300 to 109,600 um2) | 489.456 x 222.480 um (108,894 um2), west column 103.54 um, placed with the current RTL, whose cells fill the column at 68.2% once grown against the 55% it was sized for; R77 and R78 were laid out in outlines the floorplan sized from the cell area, 495.396 x 225.180 and 506.682 x 230.310 um, outside the target | R79, R55 |
| power | | top 278.5 mW at TT in the sign-off workload, slices included; slice 58.5 mW on its own bench at 32 streams | R72, R70 |
| modes | func and shift | both constrained and timed at both levels | R36, R37 |

`STREAMS` is 8, the value in the accepted range that comes nearest the planned
size. At 16 the top's own logic came to 65,691 cells and at 8 to 51,238 (R40)
before the later splitter changes. The counts are over the plan's estimates, and
the design has been neither padded nor cut to meet them.

## RTL freeze and later changes

The RTL was frozen at commit dbcdf92, from which runs R36 to R60 are laid
out. Three layouts in the frozen outline then left the top 45 to 55 ps short
of setup in the table read and the splitter's credit grant (R38 at
sign-off, R55 on the global routes, R60), so the top's RTL changed once
more, at commits acc1bbc, baabd07 and 0bcea51, for the paths of those
reports (review row L25): the splitter computes its cut, park and handover
decisions for both owners of its cut stage and selects last (proved equal to
the previous splitter, register by register), the request table selects the
link address by the splitter's request register, and the scoreboard picks
the stream of its next table read a cycle ahead. Run R61 lays the top out
from it.

The top's RTL then changed for the faults of review rows L38 to L42, at
commits 0be0f3f (credit pool), 7c3fe9b and e3f3254 (register port, and the
splitter's limit assertion), 840596b (request table admission) and 097438c
(the scoreboard's load of each waiting request by its link alone), and
373d6b6 (that request's first slice and line count carried in the link flops).
Run R77 laid both levels out from it. The top's RTL changed again at commit
88101db, for the table admission of review row L40, which now needs only
room in the table, and the parked stream of row L9, whose requests are now
loaded by one read each and cut one a cycle. Fetch latency stays 4 cycles
and head line to first beat 11; workload throughput reads 100.00%. The
slice's RTL is unchanged. Run R78 lays the top out from it. The
scoreboard's pick of the next run changed at commit b0cf941 for review row
L45, and run R84 lays the top out from that RTL. The flow, the
ECO and the checks run as before on the new layout, so no script or patch
of the earlier layouts is left over. The bench's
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
| `make ci` | the CI test command: bench, coverage and mutants at both levels, slice flow through placement, early sign-off checks, floorplan check, top synthesis; the benches and mutants run beside the flow, on 12 threads in all (the slice flow's 4 and 8 for the benches and mutants). On a clean clone of 09e8196, alone on the build machine: 18 minutes, 1,105 s, 11 of 11 steps; the bench stream took 1,038 s (mutants 537 and 323 s on 8 jobs) and the flow stream 1,102 s. On 8 threads a clean clone of 527c0cb had taken 1,465 s beside the top's placement, with its mutants at 807 and 522 s on 4 jobs |
| `make bench` | `signoff run --only lock,design,bench` at both levels |
| `make bench-misses` | the listed bench runs that fail on the current RTL, at 32 streams (Verilator); it fails while any of them does |
| `make mutants-top`, `make mutants-slice` | `signoff run --only coverage,mutants` at one level |
| `make model`, `make model-faults` | the two Murphi protocol models (Rumur), outside CI, and the seeded faults that each must find |
| `make slice-place`, `make top-place` | the partition and top flows by stage, into `build/` (also `-synth`, `-floorplan`, `-cts`, `-route`, `-final`) |
| `make slice-eco` | the slice's ECO on its routed database: by default the incremental form (run R66), threshold swaps, then delay cells and resized cells from extracted parasitics, each corner's port budgets counted from sign-off's register at that corner, and the changed nets routed in windows of the slice; `SLICE_ECO=threshold` stops after the threshold swaps on the same wires (runs R37 and R59), `SLICE_ECO=repair` routes the whole slice again |
| `make eco` | the fabric pin and budget ECO on the signed base revision, the closure ECO's database (after `make top-eco`): the `fab2_rsp_*` and `fab3_rsp_*` pins 39.984 um west, 550 ps fabric budgets, M5 supply stubs in the gaps between the moved pins (`eco/channel_supply.tcl`), a buffer above each moved pin on one of 32 rows of the south channel in turn, the base's delay cells stepped down and threshold swaps on the fabric paths where hold read flat across the slices keeps 8 ps (`eco/fabric_flat.tcl`), the changed nets (and any that lost their wires) routed in a window of the top and copied back, threshold swaps on extracted parasitics, the stock final stage and GDS under `build/rsc_top/results/asap7/rsc_top/eco`, then the changed-instance count (`scripts/eco_changes.py`, at most 5%; runs R56, R64, R71 and R75) |
| `make slice-trial-route` | global route of the placed slice, to judge a floorplan before the tree |
| `make slice-views` | the slice's LEF and Liberty at SS, TT and FF, one session each, beside its final database, and its hand-off set under `build/views/rsc_slice` |
| `make top-eco` | the top's closure ECO on its routed database: hold read flat across the slices (`eco_closure_flat.tcl`, from the base's and the slice's final netlists and SPEF), the scan outlets' clock balanced again, delay cells where flat hold is short (and beside a load of the same net that takes one), a later clock for top registers that the slices' views read too well for setup, slew, setup and hold repair on extracted parasitics, a repeater for a register alone at the end of a long clock net, every wire routed again from the global routes by the stock stages, the last setup and hold misses by threshold swaps on the routed database, and the final stage, under `build/rsc_top/results/asap7/rsc_top/closure`, the base revision that sign-off reads (run R72) |
| `make signoff` | every level to GDS, the slice's full sign-off, the top's closure ECO, the fabric ECO and the hand-off views, then the full sign-off of both top revisions (`signoff/rsc_top.toml` and `signoff/rsc_top_eco.toml`) side by side, about 13 GB each, then `make checks` on the slice and both top revisions |
| `make checks` | the project's own checks on the final databases of the slice and of both top revisions, base and ECO: scan shift through every chain, flat timing in both modes at SS and FF and clock arrival across the levels (the ECO revision with `eco/rsc_top_eco.sdc`), SLVT share, slice utilisation and channels, control outputs known after reset (one run, since it reads the RTL, which the ECO leaves unchanged); `CHECK_BUILD` points them at another build, `CHECK_REVISIONS` picks the revisions |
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
| `doc/` | specification, interface, integration notes with the base revision's pin map (generated by `make views`), design review, protocol model check and the release note (a candidate for version 1.0) |
| `runs/` | run table and records |

## Open items

Each item below is also a row of `signoff/pending` or of the design review
(`doc/design_review.rst`), with its figure and the run that gave it.

- No layout of the top's current RTL has signed off, and none has been
  routed or through the closure ECO, the fabric ECO or the project's
  checks; the last finished layout of both levels and its ECO revision is
  of commit 0bcea51. Run R84 (`runs/r84_run_pick_layout.rst`) placed the
  current RTL's top in the frozen outline at -12.4 ps (TNS -0.131 ns, the
  order scoreboard's path from `ready_poisoned` through the pick to
  `queue_lines`; 90,384 cells) and built its tree; the stock setup repair
  after the tree read -84.9 ps and TNS -28.7 ns on 2,482 endpoints when
  the work stopped, before any route (R83, on the RTL before review row
  L45: -57.1 ps on 145 endpoints after that repair, then a global route
  with no overflow). The ungated registers' tree comes after the gated
  groups at SS (514.1 ps against a target of 412.2 ps taken on the mean
  of SS and FF), so paths from ungated to gated registers lose about 50
  to 100 ps at SS with the derates; the closure ECO's repairs and
  threshold swaps on extracted parasitics are what follow.
- The slice's sign-off record: R84's full sign-off of the unchanged slice
  passes every check but the record, whose power figure reads 60.757 mW
  against the recorded 58.781, because the workload run that supplies
  the activity gained the traffic of review row L45. Every other recorded
  figure is equal. A full run with `--record` has not been made.
- R77's closure, before its route, left 217 pins short of their flat
  hold need at FF: 210 fabric response inputs of slices 0 and 1, which
  needed 18.9 to 30.3 ps and took the largest delay cell that the 100 ps
  of setup kept for the fabric ECO allows, and 7 splitter registers
  behind the root port's inputs with no setup room (4.9 to 13.3 ps). A
  flat session traced the difference: the response register's clock came
  at 517.6 ps in slice 0 and 489.5 ps in slice 2 at FF on the routed tree,
  where the tree's estimate put the slices' clock pins within 5.6 ps. The
  trunk's west arm and branch took about 10 fF of coupling each from the
  spine and `scan_en`, and slice 3's leg ran on M2, which no estimate
  sees. A trunk rebuilt in bands of rows and trimmed on the global routes
  put the four slice pins within 0.1 ps on placement estimates in a side
  run of R79, with bands 1 um apart in the frozen outline's 6.3 um north
  channel; it is not committed, so R79's tree has R77's trunk.
- With E = 255, one stream's 64-byte reads at a byte offset of 16 reach
  about 0.63 beats per cycle at 8 and at 32 streams once its requests
  park, below the two in three of a limit of 64 (review row L9). Over
  6,000 cycles from 2,500 cycles after the first offer, at fabric latency
  20, they leave at 0.64 at 8 streams and 0.63 at 32; at 8 streams the
  first 2,000 of those cycles read 0.67, while the stream still holds
  buffer lines (R78's probe, `runs/r78_parked_stream_layout.rst`). The
  bench's parked run measures 1,000 cycles from that start, so at 8
  streams it reads 0.67 and passes before the rate settles, and at 32
  streams it reads 0.65 and fails (`make bench-misses`). Each parked
  request needs one read of its address entry, which loses its macro half
  to the combiner's header read in about a third of cycles. A splitter
  that follows the links ahead on its own port and reads whichever of two
  known requests lies in a free half would lift it; that change has not
  been made.
- The scoreboard's pick of review row L45 keeps a request's runs
  together, and no check bounds how long another stream's ready run then
  waits beyond the runs of one request (at most 32 at MPS 128 for a 4 KB
  read). The workload run's grouped-arrival rates, printed and not judged,
  moved within their spread over seeds: at 8 streams, seeds 1 to 5, with
  halves in random order 0.958 to 0.997 before and 0.952 to 0.992 after,
  with half 0 first 0.743 to 0.817 before and 0.724 to 0.829 after (R84's
  bench probe).
- Reservation raises (review row L38): a raise that spare lines do not
  cover is owed, no shared line is granted while it is owed, and each fill
  holds the stream for up to `n + 7` cycles. A STREAM_CFG write waits for
  a fill in progress and for the stream's run, both of which wait on
  `rp_cpl_ready`, and is then acknowledged within 268 cycles. With the
  written reservations above 128, an owed raise never completes and
  streams at R = 0 get no line.
- The first slice and line count that each link carries for review row
  L41, and the address entry and second read port for row L9, add 4,096
  flops and a read multiplexer to the request table's link flops; the
  top's own logic rose from 61,557 to 82,173 cells after synthesis, and
  fills the frozen outline's west column at 68.2% once grown, against the
  55% it was sized for (R79).
- Flat hold across the levels (R72, `make check-flat-timing`): -0.3 ps at
  FF in func on one completion combiner register
  (`g_bus[1].g_slot[1].data_q[308]`), fed straight from slice 0's line
  output through the HB1 cell that the closure gave it for the -6.7 ps its
  flat pre-pass read on the base; the closure's whole route then took 6.1
  ps of the cell's 12.5, more than the 5 ps margin. RVT is HB1's slowest
  threshold, so the threshold stage cannot mend it without another route.
  The sign-off times the slices by their views and does not judge flat
  timing. Flat setup passes (+4.7 ps at SS) since the later clock of
  review row L33. A flat session on R72's final netlists shows that the
  route took more than 5 ps from 8 of 3,961 pins with delay cells (at most
  6.8 ps); the closure now sizes those cells for 8 ps (review row L36),
  which no closure has run with yet.
- Fabric ECO revision: the global routes' estimate of the moved pins'
  jogs was 27 to 43 ps short of the extracted figure before the pin
  buffers; the pin session works to 30 ps of margin for that reason. Why
  the pin session takes the wires off about 600 unchanged nets (597 in
  R71, 629 in R73, 621 in R75) was not traced; they are routed again.
- Slice utilisation (R66b): 54.01% against 54%, 1.7 um2 over, from the
  hold ECO's 62 delay cells.
- No clean `make signoff` from an empty build has finished. Its stages
  take about 11 hours on this machine (slice about 2 hours with its ECO,
  the top's base about 3, its closure about 2, the fabric ECO about 0.6,
  the two top sign-offs side by side about 2, the checks of both
  revisions about 1), more than one working session here, and a build
  folder is not always kept from one session to the next (R77 began on an
  empty one). Run R76, on the previous RTL, built every stage and left
  its two top sign-offs unrun; its `make checks` found flat setup 3.5 ps
  short at SS on `fab0_rsp_data[259]`, where a delay cell for flat hold
  drove the slice's 10.15 fF pin after the closure had costed it at 1.44
  fF (review row L37, open: the closure now puts such a cell ahead of the
  pin's buffer and costs it at its load, which no run has shown yet).
  R72's base databases are R61's (built before the fixes to
  `outlet_clock.tcl` of commit de70e71 and to `reset_place.tcl` of commit
  fe95b64). The release note (`doc/release.rst`) describes a candidate
  for version 1.0 for these reasons.
- Three sign-off runs of the top side by side exceed the machine's 47 GB:
  the kernel stopped a third run twice in the session of R72. Two at a
  time fit, but not beside a detailed route: the slice's (17 GB) was
  stopped beside two (R76). The top's detailed route takes 33 GB and
  needs the machine to itself.
- Margins are thin: slice setup +0.03 ps (a fabric response input through
  its new delay cell), top hold +1.16 ps at FF, port skew 48.0 ps at FF on
  `slices_active`'s register, whose clock the new repeater made the latest.
- The slice's timing models give each output the latest clock-to-output
  of its internal paths, so they read hold through the slice too well
  (review row L28). The top's closure times hold flat for that reason, and
  chip integration must time hold with the netlist and SPEF
  (`doc/integration.rst`, section 1.2).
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
  reads of one stream at a byte offset of 16 reach two beats in three
  cycles, set by each slice's rate of one ready event of a stream every
  three cycles (interface, section 3.3) (review rows L10, L16).
- `duplicates` finds repeated runs of lines: the round robin pick written
  twice in `order_scoreboard.sv` (the stream pick and the fetch pick), the
  occupancy map of `port_buffers.tcl` and `feedthroughs.tcl`, the unplaced
  pin check in both levels' `pins.tcl`, the port buffer procedure of
  `flow/common/scan_stitch.tcl`, the setup and hold rounds of
  `eco_threshold.tcl`, whose tests differ, and the collection of the cells
  on paths within a setup margin in the slice's `eco_threshold.tcl`, its
  `eco_incremental.tcl` and the top's `eco_closure_threshold.tcl`; and the
  extent of a channel supply stub (from its crossed rails and straps) in the
  base's `supply_mesh.tcl` and the fabric ECO's `channel_supply.tcl`, kept
  twice since the base's scripts stay as they were for the ECO.
- The five reset pipeline registers are kept apart through synthesis, but
  they sit with the rest of the reset control in the west column rather than
  beside their slices (review row L24).
