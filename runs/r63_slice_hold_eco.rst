==================================================
R63 Slice hold ECO with delay cells, routed in windows
==================================================

R63 and R63b try to mend run R59c's slice hold miss at the fabric response
inputs (-9.4 ps at FF on 31 endpoints) with the incremental ECO form,
in a copy of the slice's work folder (``build/rsc_slice_s10``, logs
``build/logs/s10_slice*.log``). Neither ended; the slice of record stays
R59c.

1. What the threshold ECO saw
=============================

Sign-off times one corner a session, and its port budgets count from the
register nearest that corner's mean arrival; the ECO's session loads three
corners and ``at_mean_arrival`` takes one register for all of them. With
each corner's register (``source_by_corner`` in ``eco_steps.tcl``), the
threshold ECO read hold -10.3 ps and setup +3.7 ps, near sign-off's R59c
figures. A query of each failing input on that database
(``build/scratch/s10/slice_window.tcl``) showed setup to spare on every one:

.. code-block:: text

   hold at FF   setup at SS   input               cells on the path
     -9.2          +74.1       fab_rsp_data[69]    HB4xp67 RVT
     -8.0          +72.5       fab_rsp_data[260]   HB3xp67 RVT
     -7.4          +72.2       fab_rsp_data[3]     HB4xp67 RVT
     ...           ...         (30 inputs within 1.5 ps of hold, setup +57.4 to +78.5)
   worst setup of any fabric response input: +11.2 ps (response_data[283])

So the window between the SS setup budget and the FF hold budget is wide
on these paths; R59's record read it as a few ps from a trade of whole
clock leaves. Their delay cells are RVT already, so no threshold swap adds
delay, and a cell must be added.

2. Delay cells and windows
==========================

The incremental form (``SLICE_ECO=incremental``) now counts port budgets
by corner, writes its changed nets into routing windows, and routes each
window in a cropped copy of the slice (``eco/window_route.tcl``, as the
top's closure ECO and the fabric ECO do), since its whole-slice route had
needed 15 GB and not finished (run R39).

.. code-block:: text

   ECO before repair hold at fast -9.2 ps against the sign-off reference
   [INFO FLW-0974] 60 delay cells added at register inputs   (HB1xp67, one each)
   after repair: worst setup -14.8 ps, hold at fast +1.9 ps    (first trial)
   [INFO FLW-1038] 4 delay cells one threshold faster for setup  (trim added after the trial)
   after repair: worst setup +6.2 ps, hold at fast +1.9 ps, 0 setup and 0 hold endpoints short
   [INFO FLW-0975] ECO: 62 cells new, resized or moved; 123 nets to route again
   [INFO FLW-1035] 7 routing windows for 123 nets

Window 0 (2,050 cells around 2 nets) routed clean in 1.5 minutes. Window 1
(23.1 to 95.5 um by 71.5 to 150.2 um, 16,998 cells and 13,505 nets around
12 changed nets) went 152, 55, 55, 46 and 46 violations (13 M1 and 31 M2
metal spacing, one M4 end-of-line), at 8 to 17 GB, and was stopped in its
stubborn-tile pass beside the top's detailed route.

R63b routed the nets of every cell beside a new or moved one again as well
(1,097 more nets, 11 windows; the threshold form repeated R59c first, hold
-9.4 ps). Its second window (22,374 cells around 107 nets) again kept 13 M1
and 31 M2 spacing violations after five passes, and was stopped. So the
violations are not on the changed nets' neighbours; whether they lie in
R59c's routed slice inside that crop, at the crop's edge, or beside the new
cells was not traced. The neighbour routing was taken out again, and the
flow's default stays the threshold form (commit of this record).

3. Open
=======

- ``rsc_slice:slack`` stays: hold -9.4 ps at FF, R59c. The delay cells fit
  the setup budget; their route does not finish in the windows.
- A whole-slice route of the changed cells' database (about 54 minutes on
  8 threads, as R59's own route) was not tried; its guides would come from
  the ECO session's global route, which lacks the flow's line bus guides
  (``line_guides.tcl``).
