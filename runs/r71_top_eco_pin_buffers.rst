==================================================
R71 Fabric ECO on R69, with buffers at the moved pins
==================================================

R71 runs the fabric pin and budget ECO (``make eco``, 4 threads) on run
R69's base revision, in three passes, each from the base's final database
(``build/logs/s14_eco.log``, ``s14_eco_second.log`` and ``s14_eco_c.log``).
The pin session no longer calls the resizer's repair_timing (review row
L31): on R67 it had crashed in its buffer removal, and with that skipped it
stopped on EST-0104 in four trial sessions (``build/scratch/s14/eco_est_v1.tcl``
to ``v4.tcl``: extracted parasitics read or not, the incremental global
route started before it or not, the estimate made again after the size
steps or not). It steps the base's delay cells for hold read flat down and
swaps thresholds on the fabric response paths instead, with the same swap
procedure as the extracted session (``fabric_faster``). A trial of that on
R67 (``build/rsc_top_t5``, ``build/logs/s14_eco_t5.log``) went from -44.4
to +0.3 ps on the global routes.

1. Passes
=========

.. code-block:: text

   pass  pin session, global routes                                extracted session
   1     -17.4 moved; 6 steps, 11 swaps; +1.6 to 0 ps margin          -25.8; 467 swaps; -2.5 (stopped, FLW-1142)
   2     115 steps, 314 swaps to a 30 ps margin; +30.0                -13.4; 90 swaps; -3.1 (stopped, FLW-1142)
   3     594 pin buffers; 115 steps, 284 swaps; +30.0                 +0.6; 33 swaps; +10.3

The base revision read -27.6 ps at 550 ps before any pin moved (R67:
-69.2 ps), since R69's closure kept 100 ps of setup on the slices' fabric
inputs. The global routes' estimate undercounted the moved pins' jogs by
27 to 43 ps. On the worst path, ``fab3_rsp_data[69]``
(``build/scratch/s14/fab69_path.tcl`` on the second pass), the outside
driver, a BUFx2 in the constraints, took 42.3 ps into the 13.3 fF of the
40 um jog back to the base's port buffers, and the first buffer 38.6 ps
with 83 ps of input slew. The third pass puts a BUFx4f SLVT buffer beside
each moved pin, ahead of the port net's load, legalised with every base
cell held, so that the jog is driven from inside the top.

The third pass's changed-instance count (``make eco-changes``):

.. code-block:: text

   base      80759 instances, fill cells aside
   added       594  fabric_pin_buffer...
   removed       0
   resized     416  flat_hold_delay...
   moved         0
   changed    1010  1.25% of the top's instances, at most 5%
   die pins moved 594

2. Sign-off of the third pass
=============================

Its full sign-off (``build/logs/s14_eco_signoff_third.log``, 6 jobs) was
stopped after ``macros``, once it had failed ``parasitics``; until then it
passed ``slack`` (42 of 42, the fabric paths at 550 ps among them),
``frozen`` (6 of 6: logic, clock tree, placement, pin order and outline of
the base kept), ``equiv``, ``bench``, ``placement``, ``grid``,
``crossings``, ``electrical``, ``corners`` and ``macros``:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
     fail SS: 597 of 86853 loaded nets have no or partial parasitics (unrouted or open?): _001_, net1323, net2744, net1333, net1346 and 592 more

The pin session's database had no wire on 597 nets that no change of the
session touched (``build/scratch/s14/probe_lost.tcl``: 1,409 nets without
the wire they had in the base, 812 of them the changed nets cleared for the
window), among them ``slices_active``'s output ``_001_`` and the inputs of
delay cells that changed threshold only. The session's incremental global
route around the legalisation is the likely cause, as in the slice's ECO
(FLW-1040); it was not traced. The pin session now routes every net
without a wire with the changed nets (FLW-1146), and the splice session
fails on any net without a wire (FLW-1147; on the third pass's splice it
counts exactly 597, ``build/scratch/s14/splice_check_test.tcl``).

3. Fourth pass
==============

The fourth pass (``build/logs/s14_eco_d.log``) found the same 597 nets
(``FLW-1146``), routed 2,003 nets in its window with 0 violations left, and
its splice found every net wired:

.. code-block:: text

   [INFO FLW-1101] after the threshold swaps: fabric ports at 550 ps, setup 30.0 ps, hold 43.2 ps
   [INFO FLW-1146] 597 unchanged nets without a wire, routed again with the changed nets
   [INFO FLW-1124] 0 detailed route violations left in the window
   [INFO FLW-1101] extracted: fabric ports at 550 ps, setup -0.9 ps, hold 44.9 ps
   [INFO FLW-1141] 83 fabric port buffers and delay cells on a faster threshold voltage
   [INFO FLW-1101] after the swaps: fabric ports at 550 ps, setup 8.4 ps, hold 44.9 ps
   changed    1039  1.29% of the top's instances, at most 5%  (594 added, 445 resized, 0 moved or removed)

The sign-off's checks that the third pass failed or that the ECO changes
most were run on it with their own ``--out``
(``build/logs/s14_eco_partial.log``, ``--only
parasitics,slack,frozen,routing,electrical``):

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   figures: wire_length_um=5.8357e+05 period_ns=1 setup_slack_ns=0 hold_slack_ns=0.001153
   SIGNOFF PARTIAL rsc_top_eco (not signed off): 5 passed

That run is no sign-off (SIGNOFF PARTIAL). The ECO revision's full
sign-off has not been run, so ``rsc_top_eco`` is not signed off.
``make top-views`` wrote the ECO revision's views under ``build/views/eco``
(``build/logs/s14_views_eco.log``); ``make pin-map-diff`` lists the 594
``fab2_rsp_*`` and ``fab3_rsp_*`` pins, each 39.984 um west, and no other
pin, and both pin maps equal the committed ``doc/pin_map_base.csv`` and
``doc/pin_map_eco.csv``.

4. Full sign-off of the fourth pass
===================================

The full run (``signoff run signoff/rsc_top_eco.toml -j 6 --record``,
``build/logs/s15_eco_signoff.log``, 79 minutes, alone on the machine but for
flat timing probes) failed one check:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 11.725 % (at most 2.4), 82.1 mV at fabric_pin_buffer29769 (418.284, 1.08)
         fail drop/VSS: 14.203 % (at most 2.4), 99.4 mV at fabric_pin_buffer29772 (418.932, 1.35)
   PASS  drc          3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  levels       1 of 1 items passed
   figures: ... cell_area_um2=12344 wire_length_um=5.8357e+05 power_mw=279.36 period_ns=1 setup_slack_ns=0 hold_slack_ns=0.001153 ...
   SIGNOFF FAIL rsc_top_eco (not signed off): 29 passed; failed: ir; not applicable: antenna, rebuilt, faults, record

Every other check passed, among them lvs, equiv, frozen, slack, clocks,
gatesim (24 of 24), drc and levels. The drop lies at the pin buffers: they
sat on the three rows nearest the moved pins (y 0.54 to 1.62 um), x 305.9
to 439.2 um, and the sign-off's voltage map read at most 4.5 mV over those
rows in the base and up to 82.1 mV there in the ECO. The grid's M6 strap
along the south edge reaches the channel's rows only through M5 stubs at
x 302, 354, 365, 376, 389, 394 and 443 um (the spans between are kept free
for the moved pins), so the 594 buffers, about 1.7 uW each in the sign-off
workload, drew their current along the thin M1 and M2 rails of three rows
across spans of about 50 um (review row L35). The supply shapes in that
region are the same in the base and the ECO database (counted by layer).

To judge a fix before another ECO pass, the buffers of the fourth pass's
database were moved, in a scratch copy, onto 32 rows of the channel in turn
above their pins and legalised (``build/scratch/s15/irtest``), and the
sign-off's ``power`` and ``ir`` checks run on that copy alone
(``--only power,ir``): VDD 2.03% at the request table macro, as in the
base, and VSS 1.59% at a pin buffer; both pass. ``fabric_pins.tcl`` now
places the buffers that way (run R73).
