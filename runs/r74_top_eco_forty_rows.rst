=======================================================
R74 Fabric ECO on R72, pin buffers on 40 channel rows
=======================================================

R74 runs the fabric pin and budget ECO again on run R72's closure database
(``make eco`` from a worktree of commit 22dcf54, 4 threads,
``build/logs/s15_eco_b.log``), with the pin buffers on 40 rows of the south
channel in turn where R73 used 32 (review row L35). R73's database is kept
as ``build/rsc_top_r73/eco``.

.. code-block:: text

   [INFO FLW-1101] base pins: fabric ports at 550 ps, setup -27.6 ps, hold 44.7 ps
   [INFO FLW-1145] 594 BUFx4f_ASAP7_75t_SL buffers beside the moved pins
   [INFO FLW-1140] 115 size steps down on the delay cells of fabric response paths short of setup
   [INFO FLW-1143] 324 fabric port buffers and delay cells on a faster threshold voltage
   [INFO FLW-1101] after the threshold swaps: fabric ports at 550 ps, setup 30.0 ps, hold 43.2 ps
   [INFO FLW-1146] 619 unchanged nets without a wire, routed again with the changed nets
   [INFO FLW-1124] 0 detailed route violations left in the window
   [INFO FLW-1101] extracted: fabric ports at 550 ps, setup -4.9 ps, hold 44.7 ps
   [INFO FLW-1141] 96 fabric port buffers and delay cells on a faster threshold voltage
   [INFO FLW-1101] after the swaps: fabric ports at 550 ps, setup 4.4 ps, hold 44.7 ps
   added       594
   resized     474
   removed       0
   moved         0
   changed    1068  1.31% of the top's instances, at most 5%

The sign-off checks that R73 failed or that the ECO changes most were run
on it with their own ``--out`` (``build/logs/s15_eco_partial.log``,
``--only power,ir,slack,parasitics,frozen,routing,electrical,lvs,equiv``):
equiv, frozen, electrical, parasitics, slack, lvs, power and routing pass,
and ``ir`` fails by more than R73's:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1157 s
         fail drop/VDD: 3.6334 % (at most 2.4), 25.4 mV at fabric_pin_buffer30520 (419.148, 9.72)
         fail drop/VSS: 3.3219 % (at most 2.4), 23.3 mV at fabric_pin_buffer30521 (419.472, 9.45)
   SIGNOFF PARTIAL rsc_top_eco (not signed off): 8 passed; open: ir

(``OPEN`` because ``signoff/pending`` lists ``rsc_top_eco:ir``.) The upper
rows of the channel hold the base's delay cells on the fabric response
inputs, and the legaliser put 35 of slice 3's buffers between x 405 and
435 um on the highest VDD rail (y 9.72 um) and 19 on the next, against 12
on each lower rail. The trial on a copy of R73 (R73 record) had the same
rows but read 1.76%: moving the buffers without routing them again cut
their nets' extracted load, so the power check gave the 594 buffers 0.39
mW in the copy and 0.97 mW in R74. That trial therefore did not stand for
the layout, and the flow goes back to 32 rows (R73: 2.57% on VSS, VDD
within its limit). R74's database is kept as ``build/rsc_top_r74/eco``;
R73's is again the ECO database under ``build/rsc_top``.

What would mend it is a supply path into the middle of each free span,
not a wider spread: the channel's rails reach the M6 strap along the south
edge only through the M5 stubs about 50 um apart. Neither a via stack
between the moved pins' columns nor buffers held near the stubs has been
tried.
