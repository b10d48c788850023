==========================================================
R76 Clean make signoff: both levels rebuilt from an empty build
==========================================================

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
3. The top's base
=================

The session of 27 December carried the run on with the stages that
``make signoff`` runs after the slice's sign-off, in its order and with
its settings, as ``make top-final``, ``top-eco``, ``eco`` and ``views``
(``/var/cache/rsc-clean/top_chain.sh`` and ``top_chain.log``); the
slice's sign-off, which builds nothing, runs again in the ``make
signoff`` that ends the run. The base's synthesis, floorplan, placement
and tree had finished on 26 December: synthesis, floorplan and
placement in 11 minutes on 12 threads (``slices_active``'s register
placed at 98.6, 9.6 um, the centre of its one load); the tree in 23
minutes, the slices' clock pins at -10.3 to -14.8 ps of the top's mean
at SS and +4.6 to +9.2 ps at FF by its own estimate. The tree's final
report reads -516.1 ps at the scan input ports, as R61's read -512.5 ps,
since the flow's constraints leave the scan ports to the sign-off's
modes. Make found the tree's database and started again from the global
route.

.. code-block:: text

   global route, before repair: WNS -64.0 ps, TNS -16.0 ns, hold -19.0 ps, 692,592 um
   global route, after repair:  WNS -33.4 ps, TNS -0.40 ns, hold +1.6 ps; 921 hold buffers,
                                hold repair stopped at its 1% cap (RSZ-0060); 42 min
   detailed route: 0 violations, 1 h 21 min 54 s on 12 threads, peak 33.1 GB
   final report (the flow's own parasitics, both corners): setup -48.36 ps, TNS -1.10 ns;
                                worst hold -31.0 ps at scan_out[8] (outlet register to pin)

R61, the top's last base built from its RTL, read WNS -22.6 ps after the
global route's repair and -11.3 ps in its final report. The worst path of
this one runs from the completion combiner's ``run_pointer[0]`` to
``rp_cpl_data[442]``: a BUFx10 placement buffer drives 75 loads, and the
routed wire to one of them takes 70 ps at a 215 ps slew. The closure
starts from there.

4. The closure
==============

``make top-eco``, 06:18 to 08:23, with the flat size margin of review row
L36 (8 ps) in its first run:

.. code-block:: text

   routed top, func:            setup -48.4 ps, hold -8.1 ps, 0 slew violations
   scan outlets:                5 delay cells, 4.5 ps early at SS and 27.5 ps late at FF
   flat clock for setup:        9 registers of the order scoreboard, 4 clock buffers
   setup repair:                81 endpoints, 167 cells resized (163 by threshold), setup +0.4 ps
   hold read flat:              3,367 pins below 5 ps sized for 8 ps, 658 more below 10 ps beside them;
                                4,025 delay cells, 1 pin short of its need
   func, after every repair:    setup -4.2 ps, hold +5.0 ps; shift +282.9 / +5.2 ps
   route:                       7,441 cells new, resized or moved; 6,115 nets changed; whole route
                                0 violations, 1 h 27 min 47 s on 12 threads, peak 33.6 GB
   routed closure (extracted):  setup -13.3 ps, hold +1.3 ps, 9 setup endpoints short
   threshold swaps:             12 cells one threshold faster: setup +3.9 ps, hold +1.3 ps

R72's closure read 0.0 ps setup before its route and gave 3,987 pins
below the margin and 4,750 delay cells; this one's base is new (section 3),
so the counts are not the same design's.

5. The fabric ECO
=================

``make eco``, 08:23 to 08:59 on the closure's database:

.. code-block:: text

   base pins:              fabric ports at 550 ps, setup -55.1 ps
   pins:                   594 response pins 39.984 um west; 14 channel stubs, 260 rail via stacks, none left out
   before the route:       401 size steps down on fabric delay cells, 680 threshold swaps: setup +30.0 ps
   route:                  2,887 changed nets in one window, 0 violations
   extracted:              setup -6.4 ps; 203 threshold swaps: fabric ports at 550 ps +3.0 ps, hold +42.2 ps

6. The project's checks, before the sign-off runs
=================================================

``make checks`` ran on the closure's and the slice's final databases
while the ECO ran (``/var/cache/rsc-clean/checks_early.log``; the sign-off
runs had not started):

.. code-block:: text

   scan:          slice 16 of 16 chains, 6,176 flops; top 16 of 16 chains, 38,659 flops
   flat func SS:  setup -3.5 ps on 1 endpoint (FAIL), hold +15.2 ps
   flat func FF:  setup +198.1 ps, hold +0.6 ps
   flat shift:    hold +34.9 ps at SS and +5.0 ps at FF
   targets:       slice utilisation 54.0% (5,993 um2), at most 54% (FAIL); SLVT 9.6% of 39,125 slice cells

Flat hold now passes: +0.6 ps at FF in func mode, where R72 read -0.3 ps.
This is the first closure with the size margin of review row L36
(3,367 pins sized for 8 ps).

Flat setup misses by 3.5 ps on one path, ``fab0_rsp_data[259]`` to
slice 0's ``response_data[259]``:

- The closure's flat pre-pass read hold at this pin as -11.3 ps at FF in
  func mode and -18.3 ps in shift mode, with setup +212.6 ps.
- Its room was 212.6 - 10 - 100 (the fabric reserve) = 102.6 ps. It chose
  HB4xp67, whose late delay its table gives as 88.8 ps at 1.44 fF.
- That cell drives the slice's pin. The slice's Liberty view gives the pin
  10.15 fF, and the flat netlist 10.5 fF: the slice's wire runs to its own
  input delay cell (``u_slice0/input361``, HB3xp67), placed by the
  slice's hold ECO.
- At that load the HB4 takes 191.3 ps, at a 190 ps slew. The slice's HB3
  then takes 146.8 ps instead of its usual figure at a sharp input.
- So the cell used about 215 ps of the path against the 88.8 ps the table
  gave.
- The closure's own session times the slice through its view. That view
  gives the pin one setup figure whatever the slew (review row L28), so
  the closure did not see the HB3's extra delay.

The cause is the closure's delay table, which takes every pin as a small
load. Two fixes suggest themselves, and neither has been written or run:

- Time each delay cell at the load of the pin it drives.
- Where the pin's net is long and the driver is a buffer with one load,
  put the delay cell ahead of that buffer, so that the buffer still drives
  the slice's pin at a sharp slew.

Either one changes the closure, so the closure, the fabric ECO and the
views must run again (about 3 hours) before the sign-off runs.

Slice utilisation: ``check_targets`` counts 5,993 um2 of cells in the
clean slice, as in R66b, and fails by the same margin. It counts every
cell but fill and decaps, the tap cells among them. The sign-off's
figure of 5,931.3 um2 is 62 um2 smaller; which cells it leaves out was
not traced.

7. Views, and what is still to run
==================================

``make views`` ran from 08:59 to 09:18. Both revisions' pin maps equal
``doc/pin_map_base.csv`` and ``doc/pin_map_eco.csv`` (``cmp``).

The clean folder was brought to commit ca74967. That commit changes the
Makefile (the two top sign-offs side by side), the docs and the pending
list, and no input of any stage. ``make signoff`` with the same settings
in the same folder is still to run. It reruns the slice's sign-off and
``check-floorplan``, finds every build stage up to date, and runs both top
sign-offs side by side and then ``make checks``: about 3 hours.
