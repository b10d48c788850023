=================================================================
R73 Fabric ECO on R72, pin buffers spread over the channel's rows
=================================================================

R73 runs the fabric pin and budget ECO (``make eco``, from a worktree of
commit 6c8527c, 4 threads, ``build/logs/s15_eco.log``) on run R72's closure
database, the base revision of record. It differs from R71's fourth pass in
one step: the 594 pin buffers go above their pins, each on one of 32 rows of
the south channel in turn, west to east, where R71's were legalised on the
three rows nearest the pins and failed the sign-off's ``ir`` check at 11.7%
on VDD and 14.2% on VSS (review row L35, R71 record section 4).

.. code-block:: text

   [INFO FLW-1101] base pins: fabric ports at 550 ps, setup -27.6 ps, hold 44.7 ps
   [INFO FLW-1108] 594 response pins moved
   [INFO FLW-1145] 594 BUFx4f_ASAP7_75t_SL buffers beside the moved pins
   [INFO FLW-1101] moved pins, global routes: fabric ports at 550 ps, setup -17.4 ps, hold 43.2 ps
   [INFO FLW-1140] 115 size steps down on the delay cells of fabric response paths short of setup
   [INFO FLW-1143] 338 fabric port buffers and delay cells on a faster threshold voltage
   [INFO FLW-1101] after the threshold swaps: fabric ports at 550 ps, setup 30.0 ps, hold 43.2 ps
   [INFO FLW-1146] 629 unchanged nets without a wire, routed again with the changed nets
   [INFO FLW-1124] 0 detailed route violations left in the window
   [INFO FLW-1101] extracted: fabric ports at 550 ps, setup -1.8 ps, hold 44.7 ps
   [INFO FLW-1141] 98 fabric port buffers and delay cells on a faster threshold voltage
   [INFO FLW-1101] after the swaps: fabric ports at 550 ps, setup 7.0 ps, hold 44.7 ps
   added       594
   resized     494
   removed       0
   moved         0
   changed    1088  1.34% of the top's instances, at most 5%

``make build/views/eco/pin_map.csv`` writes a pin map equal to the
committed ``doc/pin_map_eco.csv``, and ``make pin-map-diff`` lists 594
moved pins (``fab2_rsp_*`` and ``fab3_rsp_*``, each 39.984 um west), none
only in one map, and no other pin.

Sign-off
========

The full run (``signoff run signoff/rsc_top_eco.toml -j 5 --record``,
``build/logs/s15_eco_signoff_b.log``) was stopped after 48 minutes, when the
machine ran short of memory with three sign-off runs and a trial side by
side (the kernel had already stopped the top's ``--record`` run twice).
Before it was stopped, 21 checks had passed (lock, design, placement,
size, grid, structure, equiv, crossings, bench, frozen, parasitics,
electrical, slack, corners, coverage, power, macros, lvs, routing and
gatesim 24 of 24) and one had failed:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1751 s
         fail drop/VSS: 2.5739 % (at most 2.4), 18 mV at fabric_pin_buffer30528 (420.66, 1.35)

drc, rtl, mutants, clocks, sdc, constrained, exceptions and levels did not
run to their end. The drop at that spot was 6.8 mV in R72's base (3 mV or
so in R69's), and the buffers on 32 rows added 11.2 mV. The same 594
buffers moved onto 40 rows of the channel in a copy of R73's database
(``build/scratch/s15/irtest40``, ``--only power,ir``) read 2.03% on VDD at
the request table macro, as the base, and 1.76% on VSS at a pin buffer;
both pass. ``fabric_pins.tcl`` then used 40 rows (commit 22dcf54, run R74), whose layout read worse; that trial moved the cells without routing them again, which cut their power (R74 record).
