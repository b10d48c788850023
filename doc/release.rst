==============================================
RSC release note: candidate for version 1.0
==============================================

This note describes what the repository holds as the candidate for version
1.0 of RSC, the inbound read splitter and completion combiner of a PCIe 6.0
x8 root port, and what stays open. It is a candidate, not a release. The
top's RTL changed after the layouts of section 2 for the faults of review
rows L38 to L42, L40, L9 and L45, and no layout of the top's current RTL
has signed off: run R77 laid both levels out from an empty build before
the last three mends, and the slice, whose RTL has not changed since, was
rebuilt in runs R83 and R84. Run R84 lays out the top from the current
RTL in the frozen outline from an empty build; it was placed, given its
tree and routed globally, and stopped before its detailed route. The last finished layout of both levels and its ECO revision, those of
section 2, is of commit 0bcea51. The release bar also asks for
one ``make signoff`` from a clean checkout whose verdicts and figures match
the records, and that run has not finished (its stages take about 11 hours
on the build machine, more than one working session). The figures below
come from the runs named, on databases built stage by stage from the
committed flow, and those of section 2 from the previous RTL.

1 Contents
==========

- RTL of the top and of the line slice (``rtl/``), frozen at commit dbcdf92
  but for the top's setup change of review row L25 (commits acc1bbc,
  baabd07 and 0bcea51) and its mends of review rows L38 to L42 (commits
  0be0f3f, 7c3fe9b, e3f3254, 840596b, 097438c and 373d6b6) and of rows
  L40 and L9 (commit 88101db) and of row L45 (commit b0cf941). ``STREAMS``
  is 8.
- The self-checking bench, the reference model, the scan shift and
  four-state benches (``tb/``), and the Murphi protocol models
  (``model/``).
- Constraints of both levels in both modes (``constraints/``) and the
  fabric ECO's own constraints (``eco/rsc_top_eco.sdc``).
- The OpenROAD-flow-scripts configurations and hooks of both levels
  (``flow/``), with the closure ECO of the top (``make top-eco``) and the
  fabric pin and budget ECO (``make eco``).
- Sign-off configurations of the slice, the top's base revision and its
  ECO revision (``signoff/``), with the locked limits and the list of open
  items (``signoff/pending``).
- The project's own checks (``scripts/``, ``make checks``), the pin maps
  of both revisions (``doc/pin_map_base.csv``, ``doc/pin_map_eco.csv``)
  and the integration notes (``doc/integration.rst``).

2 Layouts and verdicts
======================

The layouts below are of the RTL before the mends of review rows L38 to L42
(commit 0bcea51).

===================  ====================================  ======================================
level or revision    layout                                sign-off
===================  ====================================  ======================================
``rsc_slice``        run R66b                              SIGNOFF PASS, full run (27 checks) and
                                                           release run (28 checks), runs R70 and
                                                           R70r
``rsc_top`` base     run R72: closure ECO on R61's routed  SIGNOFF PASS in the release run, 31
                     base with R66b's slice                checks (``build/logs/s15_top_release.log``),
                                                           and in the full run, 30 checks
                                                           (``build/logs/s16_top_record.log``)
``rsc_top_eco``      run R75 on R72                        SIGNOFF PASS in the full run, 30
                                                           checks, and in the release run, 31
                                                           checks (``build/logs/s16_eco_release.log``)
===================  ====================================  ======================================

Every setup and hold figure in this note is an estimate, because the 64x256
buffer and 128x64 table and tracker macros have only a typical timing view,
which stands for every corner with a 10% derate in the constraints of both
levels.

The top's base revision at SS, TT and FF (run R72, release run): setup
+4.73 ps at SS, hold +1.16 ps at FF, clock pin slew 57.07 ps at TT, port
skew 48.0 ps at FF against 50, IR drop 2.03% on VDD and 1.44% on VSS, 278.5
mW at TT in the sign-off workload, mutants 28 of 30 and 20 of 20 control,
coverage 99.78% of lines and 99.36% of branches, gate-level simulation 24
of 24. The project's own checks on R72 (``build/logs/s15_checks.log``,
``s15_flat.log``): scan shift 16 of 16 chains, slices clocked within 40 ps
of the top, SLVT 16.2%, channels 8.01 um, control outputs known after reset
13 of 13, flat setup +4.7 ps at SS; flat hold -0.3 ps at FF on one
endpoint (open).

The ECO revision (run R75, release run): the fabric budgets at 550 ps,
setup +4.73 ps at SS and hold +2.50 ps at FF over all paths (+3.7 ps on
the fabric paths in the ECO's extracted session), IR drop 2.03% on VDD and
1.44% on VSS with 14 M5 supply stubs between the moved pins, 279.5 mW,
1,077 instances changed (1.32%), 594 die pins moved and no other.

3 Open
======

The README's section "Open items" lists every open item with its figure
and cause. In short:

- Flat hold across the levels misses by 0.3 ps at FF on one completion
  combiner register (R72).
- The slice's routed utilisation is 54.01% against 54%, and its placed
  utilisation 49.2% against the 46 to 49% window of ``check_floorplan``.
- No layout of the top's current RTL has signed off. Run R84 placed its
  base in the frozen outline, built its tree and routed it globally, and
  stopped before its detailed route; the detailed route, the closure ECO,
  the fabric ECO revision, the project's checks on both revisions and the
  top's sign-offs follow. The
  last finished layout of both levels and its ECO revision is of commit
  0bcea51.
- With E = 255, one stream's 64-byte reads at a byte offset of 16 reach
  about 0.63 beats per cycle at 8 and at 32 streams once its requests
  park, below the two in three of a limit of 64 (review row L9). The
  bench's parked run reads 0.67 at 8 streams, in a window that ends
  before the rate settles, and fails at 32 streams at 0.65 (``make
  bench-misses``).
- No clean ``make signoff`` has finished, so the release records cannot
  yet be compared with one.
