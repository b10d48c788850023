=========================================
R39 Incremental ECO of the routed slice
=========================================

Run R37 left the routed slice short in three ways at sign-off: setup
-39.1 ps from ``slice_id`` to the line select copies, output setup -19.3 ps
on 505 line bus crossings, and hold -7.9 ps at SS and -7.1 ps at FF at the
fabric and command inputs. This run changes the ``slice_id`` budget and
adds an ECO stage that repairs the rest on the routed slice and routes only
the changed nets again (``make slice-eco SLICE_ECO=incremental``). The
stage was run twice on the database of run R37 (``5_4_eco_threshold.odb``),
on 4 threads. Neither detailed route finished, so the slice stays at run
R37's database, and sign-off was run again on it with the new budget.

1. Slice number budget
======================

The top ties each slice's ``slice_id`` to its index (interface document,
section 3.1), so no register launches on it. The 650 ps of a registered
transfer through the other slices does not apply, and the input now has
the 200 ps budget of the line buses, in the constraints and in the
sign-off configuration alike. This is a budget, not an exception. The path
from ``slice_id[0]`` to ``line_select[7]`` took 262 ps at SS, so it has
about 410 ps to spare at the new budget, and its hold is unchanged.

2. ECO stage
============

The stage runs in three sessions (``flow/rsc_slice/eco_extract.tcl``,
``eco_incremental.tcl`` and ``eco_incremental_route.tcl``).

Extraction runs in a session of its own, because extraction rewrites the
wires of the database that it reads without the router's patches (run R37).
With the platform's via resistances it gave sign-off's parasitics exactly:
the SPEF differs from sign-off's ``SS.spef`` of run R37 only in its date
line (``cmp``). The repair session reads it for each corner.

Each line bus bit crosses the slice through an input buffer at the
channel's east side, an AO21 gate and an output buffer at its west side.
The slowest bit took 139.3 ps of the 120 ps that the crossing budget leaves
after the uncertainty.

.. code-block:: text

     1   10.4   64.9   32.5  725.6 v line_odd_in[89] (in)
     1    9.4   35.1   36.5  762.2 v line_odd_in_buffer89/Y (BUFx3_ASAP7_75t_SL)
                45.5   10.4  772.6 v _54719_/B (AO21x1_ASAP7_75t_SL)
     1    1.4   17.4   29.2  801.8 v _54719_/Y (AO21x1_ASAP7_75t_SL)
     1   14.7   27.2   23.6  825.5 v line_odd_out_buffer89/Y (BUFx6f_ASAP7_75t_SL)
                33.3    7.0  832.4 v line_odd_out[89] (out)
                             -19.3   slack (VIOLATED)

Every cell is already SLVT, so the stage takes out the input buffer of
each crossing within 10 ps of setup, and the pin drives the gate on its
own M6 track. On star estimates of 0.28 fF and 12 ohm a micron, the
extracted values of those tracks, no crossing was left short. Cells on the
few other paths within 5 ps of setup went one size up, and registers still
within 8 ps of hold at any corner got an ``HB1xp67`` delay cell where their
setup allowed 50 ps.

Hold in the stage first read up to 18 ps better at SS than sign-off's. The
flow's constraints give the clock port no driver, and sign-off gives it a
``BUFx2``, whose slow edge delays the two trunk branches by different
amounts (``build/logs/r39_query_hold_flow.log`` against
``r39_query_hold_func.log``, R37's database and sign-off's parasitics: 10.4
against -7.9 ps at ``cmd_in[5]``). The stage now gives the clock port that
driver while it times, and removes it from the constraints it writes.

The figures below are the repair session's, from the second run
(``build/logs/r39_eco_stage.log``). Hold is given against the register that
sign-off takes as its reference at each corner.

.. list-table:: Repair session figures
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - endpoints short of setup
     - hold SS / TT / FF (ps)
   * - before repair
     - -19.3
     - 516, of which 500 line bus crossings
     - -5.0 / -2.0 / -7.1
   * - 965 input buffers out, 59 cells sized up
     - (see below)
     - 7
     - -8.9 / -4.2 / -7.7
   * - 168 delay cells added
     - -16.6 (``cmd_in[59]`` to ``cmd_out[59]``, star estimates)
     - 20, no crossing
     - all above 8 / all above 8 / +3.8

After the sizing the worst setup read -1,228.4 ps, as in run R37's
threshold stage, and -16.6 ps again after the delay cells. That reading
was not traced. The resizer's own repair stopped in the global router's
callback (signal 11 in ``GlobalRouter::updateDirtyRoutes``, trial log
``build/logs/r39e_trial.log``), as did the first run of the stage at
``global_route -end_incremental``, after the input buffers' nets had been
destroyed while the incremental route was open. The second run's log
replaced that one. The buffers are therefore taken out before the
session's global route, and the sizing is the stage's own. Trials with
``ECO_TRIAL=1`` (``r39a_trial.log`` to ``r39e_trial.log``) set the margins
and found the clock driver above.

.. code-block:: text

   [INFO FLW-0972] 965 line bus input buffers taken out
   [INFO FLW-0966] 59 cells one size up for setup
   [INFO FLW-0974] 168 delay cells added at register inputs
   [INFO FLW-0975] ECO: 221 cells new, resized or moved; 1377 nets to route again
   [INFO FLW-0976] guides of 38870 unchanged nets removed, 965 pin nets given straight guides

3. Detailed route
=================

Only the 1,377 changed nets kept guides. The router converged, but it
loads the whole slice and needed 14.3 to 15.0 GB, against the 12 GB that
the machine leaves beside the top's router from 04:15.

.. list-table:: Detailed route attempts
   :header-rows: 1

   * - attempt
     - log (``build/logs/``)
     - violations after pass 0 / pass 1
     - peak (router's report)
     - end
   * - R39a
     - ``r39_eco_stage.log``
     - 13,074 / 899 (13 and 12 minutes)
     - 14.6 GB, 15.0 GB resident
     - stopped in pass 2 with DRT-1231 at
       ``u_response_port.response_data[71]$_DFF_P_/SI``, an unchanged net
   * - R39b
     - ``r39b_route_stopped.log``
     - 13,071 / 9,938 at 30% of pass 1
     - 14.0 GB
     - stopped by hand at 04:04, before the 12 GB limit began

Most of the first pass's violations were M5 and M6 shorts and end-of-line
keep-outs at the gate column (1,844 M6 and 1,258 M5 shorts, 2,853 M5
keep-outs). A bit's input and output pins stand at one height, so its two
nets share one M6 track, and the pin net now runs to the gate at the
channel's west side, where the output net rises. The router resolves them
in its second pass. For R39b the net of the DRT-1231 pin lost its wires and
got guides over its pins (``5_6_eco_incremental_access.nets``), which the
route session reads.

4. Sign-off
===========

Without a routed ECO database, ``signoff run -j 2 signoff/rsc_slice.toml
--only timing`` was run on run R37's final database with the new budget
(log ``build/logs/r39_slice_signoff_timing.log``, 33 minutes). A whole run
at ``-j 4`` was stopped after its first eight checks (lock, design, size,
structure, placement, LVS, equivalence, crossings) had passed, because its
processes together reached 16.6 GB (``build/logs/r39_signoff_memory.log``).

.. code-block:: text

   OPEN  slack        28 of 36 items passed, 236 s
   PASS  exceptions   3 of 3 items passed, 1953 s
   PASS  clocks       10 of 10 items passed, 1953 s
   PASS  constrained  19 of 19 items passed, 1953 s
   PASS  sdc          20 of 20 items passed, 1955 s
   SIGNOFF PARTIAL rsc_slice (not signed off): 7 passed; open: slack; not run: lock, design, ...

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - R37
     - R39 (R37's database, new budget)
   * - setup WNS at SS (ps)
     - -39.1, 16 endpoints (9 from ``slice_id[0]``)
     - -8.0, 7 endpoints (``port_enable`` to ``u_response_port.lookup_enable``)
   * - setup TNS at SS (ns)
     - -1.55 with the outputs
     - -1.24 with the outputs, -0.03 without
   * - output setup at SS (ps)
     - -19.3, 505 endpoints
     - -19.3, 505 endpoints
   * - hold at SS / TT / FF (ps)
     - -7.9 / -3.9 / -7.1
     - -7.9 / -3.9 / -7.1 (5 / 6 / 21 endpoints)

The seven internal setup misses were already there in run R37, behind the
``slice_id`` paths. Six run from ``u_response_port.selected`` registers into
the buffer macros' write data, and one from ``port_enable``. No figure is
worse than in run R37. The figures are from the tables that sign-off writes
for each mode and corner (``build/signoff/rsc_slice/timing/*/*/sta.tsv``).

5. Open
=======

- The incremental form has not routed. Its route needs about 15 GB and
  over 40 minutes on 4 threads, so it must run while the top's router is
  idle. A run of it could still meet DRT-1231 on other unchanged nets,
  which the route session then lists for the next run.
- The repair session's figures rest on star estimates for the 1,377
  changed nets, and the setup reading of -1,228.4 ps was not traced.
- No check of the new scripts (FLW-0963 to FLW-0977) has been seen to fail
  on a bad input.
- The checks outside the timing group were not run again on R37's
  database with the new budget. Only the constraints changed, which they
  do not read, but a whole run has not confirmed it.
- The threshold form stays the default of ``make slice-eco``.
