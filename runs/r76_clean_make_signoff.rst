=========================================================
R76 Clean make signoff, first part: the slice to sign-off
=========================================================

R76 is ``make signoff`` on a clean clone of the repository with an empty
build folder (``/var/cache/rsc-clean/repo``, its ``build`` a link to an empty
``/var/cache/rsc-clean/build``), the run that the release asks for. Its
stages take about 10 hours on this machine, more than one working session,
so it spans sessions; this record is written while it runs and is carried
on in the next.

1. Start and restart
====================

- Started at 22:19 on commit fbd09f3 with ``make signoff SLICE_THREADS=8
  TOP_THREADS=8 SIGNOFF_CORES=5``
  (``/var/cache/rsc-clean/signoff_make_first.log``). Synthesis, floorplan,
  placement, the tree and the global route of the slice ran. At 23:36 the
  kernel's out-of-memory killer stopped the slice's detailed route (17.4 GB
  resident), five minutes after a sign-off run of the ECO revision had
  started beside it and another of the base revision (``dmesg``: killed
  process ``openroad.bin``, 15.4 GB anonymous). ``make signoff`` went on
  without the slice: the top's synthesis found no slice views, and every
  later step failed. It was stopped at 00:02.
- Started again at 00:03 in the same folder on commit 87ef3a3, with
  ``TOP_THREADS=12`` (nothing of the top had run), ``make signoff
  SLICE_THREADS=8 TOP_THREADS=12 SIGNOFF_CORES=5``
  (``/var/cache/rsc-clean/signoff_make.log``). The commits between fbd09f3
  and 87ef3a3 change the closure's delay cell sizing (a closure input),
  the ECO's sign-off configuration and pending list, and records; no input
  of a stage that had run. The slice's stamps kept its synthesis to global
  route, and make started again from its detailed route.

2. The slice
============

.. code-block:: text

   detailed route: 0 violations, 4,003 s on 8 threads (beside two sign-off runs)
   incremental ECO: 3 delay cells one size larger for hold, 3 one threshold faster for setup,
                    129 nets in 7 routing windows, 0 violations in 6 and 1 in one
   check-floorplan: 11 passed, 1 open (utilisation 49.2% at placement against 46 to 49%, pending)

   signoff run signoff/rsc_slice.toml -j 5:
   figures: ... synth_cells=32471 ... cell_area_um2=5931.3 wire_length_um=4.4876e+05 power_mw=58.523 period_ns=1 setup_slack_ns=3.4e-05 hold_slack_ns=0.002469 ...
   SIGNOFF PASS rsc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup +0.03 ps at SS (``fab_rsp_data[128]``, as R66b), hold +2.47 ps,
clock pin slew 31.2 ps, port skew 39.7 ps at FF, IR drop 0.52% on VDD and
0.51% on VSS (limit 0.6%), mutants 29 of 30 and 20 of 20 control; the
``record`` check compares its figures with ``runs/signoff.csv`` and passes.
Its cell area is 5,931.3 um2, against R66b's 5,993 um2.

3. Still to run
===============

The top's base flow started at 02:58: synthesis, floorplan and placement
took 11 minutes on 12 threads (``slices_active``'s register placed at
98.6, 9.6 um, the centre of its one load). The clock tree took 23 minutes
and balanced the slices' clock pins to -10.3 to -14.8 ps of the top's mean
at SS and +4.6 to +9.2 ps at FF, by its own estimate; its final report
reads -516.1 ps at the scan input ports, as R61's read -512.5 ps, since the
flow's constraints leave the scan ports to the sign-off's modes. The global
route was running when the session's runs were stopped for landing. Every stage that
has finished keeps its database in the folder; the stopped stage has none
and runs again.

Still to run: the top's route and final stage, its closure, the
fabric ECO, the hand-off views, the two top sign-off runs and ``make
checks``. ``make signoff`` with the same settings, in the same folder and
on the same commit for every stage that has run, carries it on; it runs
the slice's sign-off and ``check-floorplan`` again, which build nothing.
The top's detailed route takes 33 GB and must run alone.
