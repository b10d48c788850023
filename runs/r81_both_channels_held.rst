=========================================================
R81 Both channels held
=========================================================

R81 places the top's current RTL as R80 did, with both the south channel
and the north channel east of the column blocked for global placement
(commit f8be728, ``make top-place TOP_THREADS=12``). It stopped after
placement.

1. Placement
============

Repair began at WNS -418.2 ps (R80: -128.7 ps) and ended, after
legalisation, at -355.6 ps on 3,511 endpoints (R80: -15.7 ps on 2):

::

   [INFO FLW-0981] 28 reset control cells moved to 98.6, 191.0 um, the centre of 9 loads
   [INFO FLW-0981] 6 slices_active register cells moved to 98.6, 27.6 um, beside _192_
   final | 7 | 635 | 77 | 43 | 117 | +0.0% | -355.563 | -19036.8 | -333838.9 | 3511 | slices_active$_SDFF_PN0_/D

A session on ``3_place.odb`` gave the two causes:

- ``_192_``, the gate that ANDs the slices' ``fab_active`` outputs, stood
  at (486.1, 27.3) um in the east channel, the one part of the die east of
  the column that was not blocked, and the wire back to ``slices_active``
  in the column took 288 ps (-355.8 ps). Global placement had put two of
  its timing buffers on the core reset there as well.
- The reset control's first loads after global placement are the
  placer's timing buffers, which the repair removes; their centre put the
  reset control at the column's north-east corner, and the core reset
  then ran through wire buffers out to the east channel and back, missing
  setup at 256 scoreboard counters by up to 155.1 ps and at the credit
  pool, register port and splitter by up to 147.0 ps.

2. What followed
================

Run R82 blocks the whole die east of the column for global placement, and
the reset control goes to the centre of the loads that it reaches through
inverters and buffers.
