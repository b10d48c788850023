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

A full sign-off of ``signoff/rsc_top_eco.toml`` with ``--record`` on the
ECO's final database (``build/logs/s10_eco_signoff.sh`` and ``.log``,
1 h 32 min 55 s on 4 jobs beside the base's runs), with R59c's slice views:

.. code-block:: text

   SIGNOFF OPEN rsc_top_eco (not signed off): 29 passed; open: levels;
     not applicable: antenna, rebuilt, faults, record
   frozen       ports, logic, clock tree, placement, pin order and outline: 0 changes
   equiv        945 of 945 outputs and 13,987 of 13,987 registers equal to the base's netlist
   rtl          945 of 945 outputs and 14,054 of 14,054 registers equal to the RTL
   slack        setup +3.2 ps at SS, hold +2.4 ps at FF, output hold +10.0 ps at FF, as the
                base: the worst paths are the base's, inside the top; every fabric path at
                550 ps meets setup and hold
   clocks       port skew 46.2 ps at SS, clock pin slew 57.1 ps at TT, as the base
   routing, drc, lvs, gatesim 24 of 24, power 277.5 mW, ir, bench, coverage, mutants: pass
   goals        die area 108,894 um2 within 108,300 to 109,600; bench figures
   wire length  580,180 um (base 555,718 um; the 594 jogs add about 24 um each)
   levels       open: the slice's own run (R59c) is SIGNOFF OPEN on hold

The run wrote the ECO's rows of ``runs/signoff.csv``. The pending rows of
R56 (slack, electrical, routing, clocks and die area, all the base's misses
on R38) were removed before the run, since none of them fails on R62.
