==============================================
R59 Slice rebuilt from an empty build
==============================================

The machine that held runs R57 and R58 was replaced, and its build folder
was lost. R59 builds the slice again from an empty ``build/`` with the flow
of R58 (commit dcb4d35 for every stage up to the route), on 4 threads up to
the tree and 8 from the global route on, as R58 did
(``build/logs/s9_slice.sh``, ``s9_slice_b.sh`` and their logs).

1. Repeatability
================

.. code-block:: text

   floorplan: 2,712 pins, 82 input buffers at their pins, 1,028 crossing cells in the channel
   placed: 35,473 cells, SLVT 9.6%; utilisation 49.2% (window 46 to 49%, make check-floorplan)
   tree: 191 port hold delay cells
   global route: 0 overflow, 526,686 um; WNS -21.105 ps; 61 port hold delay cells
   detailed route: 0 violations after the repair passes, 54 min 11 s on 8 threads, peak 17.3 GB

The global route gives R58's figures to the micrometre and the picosecond
(526,686 um, -21.1 ps), so the flow repeats at a fixed thread count on a
new machine.

2. Threshold ECO
================

Its first run stopped in the hold round on ``ODB-0368``: the port buffers
that R58 added are ``dont_touch``, and the round put one back to its old
master. Held cells now keep their master (commit f31e968). Its fix would
also have rerun the slice from the floorplan, since the layout stages'
content stamp counted the ECO scripts: the pattern ``%/eco_%.tcl`` holds two
wildcards, of which make reads only the first, and matched nothing. The
stamp now leaves the ECO scripts out by name (commit ffc606d); its file
was written with the new checksum and dated before the floorplan, since no
input of those stages had changed.

.. code-block:: text

   before: setup -24.8 ps, hold -14.5 ps, line select copies up to 70.2 ps after the mean
   three leaf and branch buffers to SLVT: copies 70.2 -> 40.8 ps after the mean
   setup round: 172 of 597 cells one threshold faster
   hold round: 66 cells one threshold slower
   after: setup +3.7 ps, hold -8.8 ps (the session's own figures)
   routed: 39,063 cells, RVT 29,526, LVT 5,779, SLVT 3,758 (9.6%); 5,989 um2 of cells, 54.0% of the core less its macros

3. Sign-off R59a
================

``signoff run -j 6 signoff/rsc_slice.toml --record`` on that database
(``build/logs/s9_slice_signoff.log``, 24 min): SIGNOFF FAIL, 23 passed.

.. code-block:: text

   fail electrical: nothing fails under the pending row rsc_slice:electrical: remove the row
   fail clocks: nothing fails under the pending row rsc_slice:clocks: remove the row
   open slack: hold -9.1 ps at FF (41 endpoints) and -2.0 ps at TT (4), fab_rsp_data[69] to u_response_port.response_data[69]
   setup +3.7 ps; output setup passes; bench 15 of 15, gate simulation 24 of 24, LVS, equiv, rtl, DRC in its windows, IR drop, power, mutants and coverage pass

Every miss of R54c but hold is mended: ``port_enable``'s setup and the
command crossing's output setup by the pin buffers, the port buffer's slew,
and the line select copies' port skew (40.8 ps after the mean, against 50).
The pending rows for slew and clocks were removed. The hold misses lie on
the fabric response inputs: the input budget counts from the register
nearest the mean (sign-off's ``at_mean_arrival``), at FF a register on
``clkbuf_leaf_16``, and the response registers hang on ``clkbuf_leaf_109``
40 ps later, behind one HB4 delay cell (42 ps at FF).

4. Sign-off R59b
================

The threshold ECO gained a pass that takes the clock leaves of input port
registers that miss hold one threshold faster (commit bfb10d7): ten leaves,
hold TNS -130.3 to -46.0 ps, worst -5.0 ps in its session, setup +0.6 ps.
Its sign-off (``build/logs/s9_slice_c.log``):

.. code-block:: text

   fail setup/func/SS: -2.2 ps, fab_rsp_data[48] to u_response_port.response_data[48]; 15 endpoints
   fail hold/func/FF: -5.3 ps, fab_rsp_data[155] to u_response_port.response_data[155]; 16 endpoints

At SS the reference register is another one, ``u_fetch_port`` behind a clock
gate at 490 ps, and the response registers arrive 76 ps before it; at FF
they arrive 40 ps after theirs. The window between the SS setup budget and
the FF hold budget of these inputs is therefore a few ps wide, and the
two delay cells on the path take 157 ps at SS for 42 at FF. The session
also read setup 3 ps better than sign-off.
