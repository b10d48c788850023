==================================================
R64 Fabric pin and budget ECO on R62's closure
==================================================

R64 runs the fabric pin and budget ECO (``make eco``, section 14 of the
specification) on run R62's closure database, the signed base revision, on
4 threads (``build/logs/s10_eco.sh`` and its log; make was told to take
R62's final GDS as it is). The stages are those of run R56.

1. Pins, timing and route
=========================

.. code-block:: text

   [INFO FLW-1101] base pins: fabric ports at 550 ps, setup 41.6 ps, hold 15.3 ps
   [INFO FLW-1102] response pins move 39.984 um west, 833 M5 tracks
   [INFO FLW-1108] 594 response pins moved
   [INFO FLW-1101] moved pins, global routes: fabric ports at 550 ps, setup 16.4 ps, hold 39.4 ps
   [INFO FLW-1110] 0 cells new, resized or moved; 594 nets to route again
   [INFO FLW-1122] routing window 293.8 -10.0 to 483.1 22.0 um
   [INFO FLW-1123] 7856 cells and 1707 nets kept around 594 changed nets
   window route: 158, 6, 3, 0 violations
   [INFO FLW-1134] 594 net wires copied from the routed window
   [INFO FLW-1101] extracted: fabric ports at 550 ps, setup -10.6 ps, hold 15.3 ps
   [INFO FLW-1141] 110 fabric port buffers on a faster threshold voltage
   [INFO FLW-1101] after the swaps: fabric ports at 550 ps, setup 7.6 ps, hold 15.3 ps
   final report (6_finish.rpt): WNS 0.00 ps, TNS 0.00; no setup, hold, slew,
     capacitance or fanout violation

The buffers on the fabric response paths are now the closure's hold
buffers between the input buffer and the slice pin, and 110 swaps went to
107 of them (three went two steps, RVT to SLVT).

2. Changed instances
====================

.. code-block:: text

   base      77085 instances, fill cells aside (117489 in the base, 117489 in the ECO)
   added         0
   removed       0
   resized     107  hold24288 hold24289 hold24315 hold24316 hold24321 ...
   moved         0
   changed     107  0.14% of the top's instances, at most 5%
   die pins moved 594  fab2_rsp_data[0] fab2_rsp_data[100] fab2_rsp_data[101] ...
   PASS

3. Sign-off
===========

ECO_SIGNOFF_PLACEHOLDER
