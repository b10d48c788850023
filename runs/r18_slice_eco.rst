=====================================
R18 ECO stage on the routed slice
=====================================

``flow/rsc_slice/eco.tcl`` through the flow's ``run`` target on the routed
database of run R17 (``build/logs/eco.sh``, 8 threads): supply pins connected,
extraction with the kit's rules, ``repair_design``, setup repair with 5 ps and
hold repair with 10 ps of margin, legalisation of the new and resized cells
alone, the wires of every touched net removed, incremental global routing and
detailed routing of the changed nets.

.. code-block:: text

   before repair (own extraction)   setup -36.6 ps, hold -14.1 ps, TNS -12.79 ns
   after setup repair               -19.34 ps, 789 endpoints (line_odd_out[89]), 104 cells resized
   after hold repair                -21.6 ps within a 10 ps margin on line_select[5]/D, 131 buffers
   [INFO FLW-0991] ECO: 221 cells new, resized or moved; 469 nets to route again
   Error: net8818 38 pin not visited #guides = 390
   Error: checkConnectivity break, net _00025_
   make: *** [Makefile:839: run] Error 139

The detailed router stopped with a segmentation fault: the incremental global
route, started on a database read from disk, gave the rewired nets no guides
for their new pins. The stage writes nothing before its end, so the routed
database of run R17 is unchanged and stays the slice's result. The next step
is to global-route the touched nets afresh in the same session (or to destroy
their guides with their wires) before detailed routing.

Not run after the failure: fill, final report, GDS, sign-off of a repaired
slice.
