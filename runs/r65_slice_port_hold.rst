==================================================
R65 Slice port hold delays sized to the setup budget
==================================================

R65 tries the fabric response inputs' hold miss of run R59c at its cause in
the flow: the port hold step after the global route (``post_grt.tcl``,
``port_hold.tcl``) gave a delay cell only to inputs with 80 ps of setup to
spare, which left the failing inputs (57 to 78 ps, R63 record) without
one. A trial change, not committed, counted the port budgets from each
corner's sign-off register in that step and let a cell in where setup kept
the cell's own SS delay (HB1 40, HB2 57, HB3 80, HB4 105 ps) and 15 ps
besides. It ran from R59's tree database in a copy of the slice's work
folder (``build/rsc_slice_s11``, ``build/logs/s11_slice.sh`` and its log;
12 threads).

.. code-block:: text

   global route: port hold: 78 delay cells behind input ports (R59: 61)
   detailed route: 21,186 / 6,117 / 5,306 / 500 / 97 / 30 / 30 / 0 violations, about 40 min
   threshold ECO: before setup -31.9 ps, hold -9.3 ps; after setup +3.9 ps, hold -9.3 ps
   per-corner query of the result (build/scratch/s10/slice_window.tcl):
     16 fabric response inputs below 0 at FF (R59c: 30 within 1.5 ps, 31 at sign-off),
     worst fab_rsp_data[3] -9.2 ps and fab_rsp_data[69] -8.1 ps, each with 66 to 67 ps
     of setup at SS and one HB4 cell from the tree stage's hold repair

The worst inputs got no new cell: on the global routes they either met the
20 ps margin or read less setup than an HB1 and 15 ps need, where the
extraction later gave them 66 ps. The estimates, not the setup budget, bind
these paths, so the change fixed about half of the failing inputs and not
the worst, and was taken back; the slice of record stays R59c. A delay cell
added on the routed database (runs R63, R63b) remains the fix, once its
route finishes.
