=========================================
R37 ECO stage of the slice to sign-off
=========================================

The ECO stage of run R19 was run on the routed and filled slice of run R17
(``5_3_fillcell.odb``) as ``make slice-eco``, on 4 threads, with make's
``-o`` on the databases before it so that they are taken as they stand. The
machine leaves a slice run 12 GB beside the top's detailed router. Three
attempts were made, each from the same database.

.. list-table:: Attempts
   :header-rows: 1

   * - attempt
     - stage
     - log (``build/logs/``)
     - end
   * - R37a
     - repair and global route (``eco.tcl``), then detailed route in a
       session of its own (``eco_route.tcl``)
     - ``r37_eco_repair.log``, ``r37a_eco_route_memory.log``
     - router stopped at 10.0 GB in its first pass
   * - R37b
     - detailed route of R37a's database, ``MALLOC_ARENA_MAX=2``
     - ``r37b_eco_route_stopped.log``
     - router stopped at 10.4 GB, 30% of its first pass
   * - R37c
     - threshold swaps in place (``eco_threshold.tcl``), final stage, GDS,
       views, sign-off
     - ``r37c_eco_threshold_stage.log``, ``r37c_final.log``
     - SIGNOFF FAIL on clocks and electrical, whose pending rows had
       no miss left, and on the open slack and rtl

1. Repair with a new route
==========================

The repair session gave the figures of run R19 exactly: setup -35.9 ps and
hold -10.7 ps before, -19.3 ps and +7.3 ps after, in its own extraction.

.. code-block:: text

   [INFO FLW-0998] 138 delay cells added at register inputs
   [INFO FLW-0991] ECO: 298 cells new, resized or moved; 606 nets to route again
   [INFO FLW-0995] 606 nets changed, wires of 41044 nets removed
   [INFO FLW-0983] line bus ports: 2048 nets given straight guides

Every net then had guides, and the session took 7 minutes. With the timer
and three corners of parasitics loaded, run R19's router started from
4.7 GB, so the stage now writes the globally routed database
(``5_4_eco_grt.odb``) and leaves the detailed route to a session of its own.

That session's router grew as fast as run R17's did on 8 threads, about
1 GB lower at each step, so the first pass's memory does not follow the
thread count. R17's router peaked at 16.6 GB (18.8 GB for the whole
process), and both attempts were stopped before they passed the 12 GB
share.

.. list-table:: Detailed route memory in the first pass (GB, router's own report)
   :header-rows: 1

   * - progress
     - R17, 8 threads
     - R37a, 4 threads
     - R37b, 4 threads
   * - 10%
     - 5.6
     - 4.6
     - 4.6
   * - 20%
     - 9.6
     - 8.7
     - 8.7
   * - 30%
     - 10.9 (6,130 violations)
     - 
     - 9.8 (6,369 violations)
   * - 80%
     - 14.1
     - 
     - 
   * - stopped at (resident)
     - 
     - 10.0
     - 10.4

One malloc arena pair (R37b) changed nothing but pin access, which took
9 minutes in place of 3. The repair form therefore stands as
``make slice-eco SLICE_ECO=repair``, and needs about 15 GB for its detailed
route, which a run of R17's length (63 minutes on 8 threads) would take.

2. Threshold swaps
==================

Every ASAP7 cell has RVT, LVT and SLVT versions of one footprint, so a swap
needs no new wire. The threshold form (``SLICE_ECO=threshold``, the default)
changes only masters, in this order, from its own extraction at SS, FF and
TT in one session:

- the leaves of the line select copies and the branch buffer above them go
  to SLVT where that brings the copies nearer the mean arrival without a
  new hold miss
- the drivers of pins over the slew limit go one threshold faster
- cells on paths within 10 ps of setup go one threshold faster, in rounds,
  while no path through them falls short of hold
- cells on paths within 10 ps of hold go one threshold slower while every
  path through them keeps 10 ps of setup

The resizer's own threshold move stopped in the global router's callback on
this database (signal 11 in ``GlobalRouter::addDirtyNet``), so the swaps are
the stage's own. Extraction wrote every wire again in its own order without
the router's patches, so the new masters go onto a fresh copy of the routed
database. The final DEF's nets section equals run R17's line for line, and
the LEF that the views target wrote again equals R17's (``diff``, no line).

.. code-block:: text

   [INFO FLW-0980] clkbuf_leaf_39_clk_regs to SLVT, select copies 65.8 to 55.6 ps after the mean
   [INFO FLW-0980] clkbuf_leaf_40_clk_regs to SLVT, select copies 55.6 to 41.7 ps after the mean
   [INFO FLW-0980] clkbuf_4_11__f_clk_regs to SLVT, select copies 41.7 to 36.8 ps after the mean
   [INFO FLW-0979] u_response_port.g_entry\[3\].data_q\[246\]$_DFF_P_ to L for slew
   [INFO FLW-0976] setup round 1: 122 of 752 cells one threshold faster, setup -29.3 ps
   [INFO FLW-0978] 129 cells one threshold slower for hold
   [INFO FLW-0975] 231 cells given another threshold

The 231 cells moved as follows (final netlists of R17 and R37c): 87 RVT to
LVT, 38 LVT to SLVT, 4 RVT to SLVT, 64 LVT to RVT, 11 SLVT to LVT and 27
SLVT to RVT. The SLVT share stays at 9.7%. The hold misses at the fabric
response inputs ran through LVT delay cells (``HB3xp67``) as port buffers.
The slew misses were the QN nets of four scan flops that also drive the
chain ends' lockup latches.

3. Figures
==========

The stage's figures are from its own extraction, and sign-off's from its
run on the final database (``build/signoff/rsc_slice``).

The table compares sign-off of run R17 with that of R37c.

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - R17
     - R37c stage
     - R37c sign-off
   * - setup WNS at SS (ps)
     - -43.1, 273 endpoints
     - -35.9 to -29.3
     - -39.1, 16 endpoints (``slice_id[0]`` to ``line_select[7]``)
   * - output setup at SS (ps)
     - -26.1, 682 endpoints
     - 
     - -19.3, 505 endpoints (``line_odd_in[89]`` to ``line_odd_out[89]``)
   * - hold at SS / TT / FF (ps)
     - -11.9 / -14.7 / -13.8
     - -10.7 to -3.9
     - -7.9 / -3.9 / -7.1
   * - hold endpoints at SS / TT / FF
     - 20 / 47 / 67
     - 
     - 5 / 6 / 21
   * - port skew at SS / TT / FF (ps, at most 50)
     - 69.3 / 63.0 / 57.0
     - select copies 65.8 to 36.8 after the mean
     - 21.9 / 30.5 / 37.2
   * - pins over the slew limit
     - 23 (0.36 ns at ``scan_lockup11/D``)
     - 23 to 0
     - 0 (0.297 ns at ``scan_lockup11/D``)
   * - output hold at SS (ps)
     - 67.4
     - 
     - 63.4
   * - power (mW)
     - 58.285
     - 
     - 58.322
   * - SLVT share
     - 9.7%
     - 
     - 9.7%
   * - cell area, wire length
     - 5,927.7 um2, 440,920 um
     - 
     - unchanged

Routing, DRC, LVS trace, macros, grid, IR, power, placement, equivalence,
gate-level simulation, bench, coverage, mutants, crossings, constraints and
exceptions pass, as in run R17. The worst setup path is a new one: the
SLVT leaves brought the select copies to 12 ps before the mean at SS but
only to 37 ps after it at FF, since SLVT gains more at SS than at FF over
the RVT tree around them. The ``slice_id`` input's window of 0 to 650 ps then
leaves its path to the copies -25 ps of setup at SS and 12 ps of hold at FF
on the final parasitics in OpenROAD (``build/logs/r37c_query_select.log``).
The path takes 262 ps at SS and 92 ps at FF, so the 39 ps that sign-off
asks for at SS would take about 14 ps off it at FF, and hold would fail.
The output setup miss is a line bus crossing whose cells the floorplan holds.
Of the hold misses, ``cmd_in[5]`` runs through an SLVT port buffer that also
carries setup paths within the margin, and ``fab_rsp_data[269]`` through a
port buffer that is RVT now. Output hold at SS (63.4 ps against 67.4) and
power are slightly worse than in R17, and every other figure is the same or
better.

The final stage (``make slice-final``), the views (``make slice-views``,
one corner a session, without driving cells) and ``signoff run -j 4
signoff/rsc_slice.toml --out build/signoff/rsc_slice`` (28 minutes) ran in
``build/logs/r37c_final.sh``. It failed on clocks and electrical only
because their pending rows had no miss left. With the slice's pending rows
brought to this run, ``signoff run -j 4 signoff/rsc_slice.toml --only
slack,clocks,electrical,rtl`` passed clocks and electrical and left slack
and rtl open (``build/logs/r37c_pending_check.log``), so a whole run of this
database now ends open on those two.

The whole run was then repeated on the merged main line, with the same
database copied into ``build/rsc_slice`` (``signoff run -j 4 --record
signoff/rsc_slice.toml``, log ``build/logs/r37_slice_signoff_main.log``,
about 45 minutes beside the top's detailed route):

.. code-block:: text

   SIGNOFF OPEN rsc_slice (not signed off): 25 passed; open: rtl, slack; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   setup_slack_ns=-0.039114 hold_slack_ns=-0.007917 power_mw=58.322 cell_area_um2=5927.7

4. Open
=======

The following was not run or is still open.

- The repair form has not been routed. Its detailed route needs about
  15 GB and, on 4 threads, longer than R17's 63 minutes on 8.
- Setup, output setup and hold at sign-off, as listed above. The select
  copies' leaves could take LVT in place of SLVT, which moves the copies
  later at SS by less than it costs port skew at FF. The ``slice_id`` input
  is tied in the top, and its window is a constraint question.
- The rtl check fails as in run R17, while equivalence and gate-level
  simulation pass on the same netlist.
- The threshold stage's own figures come from one session with three
  corners and its own extraction. In its third setup round the worst slack
  read -1,232.8 ps after every trial swap had been undone, and -29.3 ps
  again after the hold step. That reading was not traced.
- The top was not laid out again on these views. The LEF is unchanged, and
  the Liberty views carry the new timing.
