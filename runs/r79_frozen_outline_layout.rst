=========================================================
R79 Layout of the top in the frozen outline
=========================================================

R79 lays out the top's current RTL (commit 0f7b5b5's, unchanged since) in
``/work/main``, with R77's routed slice and its views, from synthesis with
the settings of ``make signoff`` (``TOP_THREADS=12``). It makes three
changes to the flow against R78.

1. Outline
==========

R77 and R78 were laid out in outlines that the floorplan hook sized from
the cell area, 495.396 x 225.180 um and 506.682 x 230.310 um, outside the
frozen outline of 489.456 x 222.480 um (108,300 to 109,600 um2 in the
sign-off's limits). The hook now takes the frozen outline (commit
b099706, ``flow/rsc_top/geometry.tcl``) and reports how full
the west column runs:

::

   [INFO FLW-0950] top cells 12871 um2 as scan flops, 29012 um2 needed with tables, 23561 um2 in the frozen outline's column of 103.6 um, 68.2% once grown
   [WARNING FLW-0957] the frozen outline's column holds the grown cells at 68.2%, over the 55% target
   [INFO FLW-0952] die 489.456 x 222.480 um (2.200:1), slice 86.454 x 204.120 um
   [INFO FLW-0953] west column 103.542 um, channels 8.010 between slices, 8.058 east, 12.096 south, 6.264 north

A first start in R78's outline was stopped during global placement when
the outline fault was found.

2. Event capture beside slice 0
===============================

On R78's tree the scoreboard's ready hits missed by 83.1 ps: slice 3's
events reach slice 0's west pins through three feedthroughs of 132 ps
each, 86 ps before the capture edge less setup, and global placement had
put the 40 capture registers and their decode 75 um west and 85 um north
of the pins. ``event_place.tcl`` moves them to the pins' mean height after
global placement:

::

   [INFO FLW-1253] 40 event capture registers and 99 gates of their decode moved to 98.6, 99.5 um (139 cells), beside slice 0's 44 event pins

3. Clock gates balanced against the ungated registers
=====================================================

On R78's tree the registers behind the splitter's head page gates came at
794 ps at SS, its port registers at 767 ps and its command registers at
770 ps, against 840 ps for the registers on the ungated tree, since the
tree builder leaves each gate's subtree unmatched. The credit pool's flags
(ungated) feed the head registers through the cut and the handover
select, and most of R78's 1,154 endpoints that missed after the tree's
repair were head registers. ``gate_balance.tcl`` runs in the tree's hook
before the slice trunk and puts BUFx2 SLVT cells ahead of each early gate
until its registers' mean lies within 6 ps of the ungated registers'. In a
session on R78's ``4_cts.odb`` it placed 436 cells and TNS went from -27.2
to -10.7 ns on placement estimates.

4. Placement
============

Global placement took 6 min 38 s (R78: 15 min 25 s). Repair began at WNS
-372.3 ps on the request table's link read registers (R78: -193.1 ps) and
ended at -69.8 ps on ``read_fields[3]``; the repair after legalisation
ended with no violating endpoint.

::

   final |  6 |  97 |  5 |  1 | 11 | +0.0% |  0.000 | -11400.0 |  0.0 |  0 | scan_core_lockup0/D
   [INFO FLW-0941] cells 85781: RVT 61796, LVT 8690, SLVT 15295 (17.8%)

5. First tree
=============

The first tree ran with the first form of ``gate_balance.tcl``, which
only delayed early gates against the ungated registers' mean:

::

   [INFO FLW-1256] 304 clock gates; 3607 ungated registers at 731.2 ps at SS and 413.5 at FF
   [INFO FLW-1258] 212 gate delay cells; ... beyond 6 ps, 1 gates early (earliest by 7.7 ps) and 89 late (latest by 45.1 ps)
   [INFO FLW-0988] 4 delay buffers ahead of the top, slice offsets -37.4 ps at SS and +23.3 at FF

Setup repair after the tree began at -117.5 ps on 2,308 endpoints and ended
at -143.7 ps. A session on ``4_cts.odb`` with placement estimates read WNS
-130.5 ps and TNS -115.8 ns:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst (ps)
     - endpoints
   * - ``u_request_splitter/fetch_valid``
     - head registers (``next_line_q``, ``page_q``, ``remaining_q``, ``low_q``)
     - -130.5
     - 1,040
   * - ``u_completion_combiner/run_pointer``
     - ``header_q``
     - -57.7
     - 14
   * - slice 3's event output
     - ``u_order_scoreboard/ready_hit``
     - -57.6
     - 29
   * - combiner's read slot and run select
     - ``rp_cpl_data``
     - -50.6
     - 386

The head registers' path is that of R78 (the credit pool's grant, the
cut, the handover select), with 140 ps of clock against it. The clock
path report gave the cause. The tree builder balances the gates' tree
against the registers' at the fast corner by delay buffers, and put 12
RVT BUFx24 (33.0 ps each at SS, 18.1 at FF) ahead of the ungated tree and
SLVT ones on the gates' side (20.4 and 14.2 ps). The groups' means at SS
and FF:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - SS (ps)
     - FF (ps)
   * - ungated
     - 3,607
     - 840.1
     - 504.9
   * - head next lines (gated)
     - 520
     - 749.5
     - 503.8
   * - head pages (gated)
     - 416
     - 759.7
     - 507.7
   * - splitter port (gated)
     - 122
     - 732.0
     - 502.7
   * - link fields (gated)
     - 6,144
     - 801.7
     - 510.2

The balance held at FF and left the gated registers 80 to 100 ps early at
SS. The ready hits' path improved from -83.1 ps to -57.6 ps with the
capture beside the pins, but the slices' clocks came 20 ps after the
top's mean at SS after the repair (+17.5 to +21.9 ps), against the
events.

6. Second tree
==============

``gate_balance.tcl`` now removes the tree builder's delay buffers
(``delaybuf_*``), takes as target the later of the ungated registers' mean
and the mean of all gated registers (each over SS and FF), and delays the
ungated tree at its root buffer (the driver of ``clk_regs``) and each early
gate, seven tenths of the estimated cells a round. The builder's option
``-delay_buffer_derate 0`` was tried first and still inserted the 76
buffers. In a session from the placement:

::

   [INFO FLW-1260] 76 delay buffers of the tree builder removed
   [INFO FLW-1256] 304 clock gates; 3607 ungated registers at 366.5 ps at SS and 219.6 at FF; target 423.7 ps, the mean of both corners
   [INFO FLW-1258] 1187 gate delay cells; ungated registers at 537.9 ps at SS and 322.0 at FF; beyond 6 ps of the target, 0 groups early (earliest by 3.2 ps) and 86 late (latest by 175.4 ps)

The head registers came at 535 to 539 ps at SS and 319 to 323 ps at FF,
the link registers at 538.9 and 322.2 ps, and the combiner's slot
registers, late before the balance, stay 46 ps late at SS. The top's
insertion falls from about 840 to 540 ps at SS, which also lowers what the
5% derates take.

The stage on commit 1cc1778 (``do-cts`` at 12 threads from the placement
above) then balanced the slice trunk, repaired setup and hold:

::

   [INFO FLW-0988] 11 delay buffers ahead of the top, slice offsets -3.3 ps at SS and +15.4 at FF
   final |  0 | 1305 |  64 | 12 | 75 | +0.0% | -21.977 | -25774.0 | -1043.9 | 282 | u_order_scoreboard/bus_credit\[0\]\[2\]$_SDFF_PN1_/D
   [INFO FLW-0970] scan hold round 6: 507 scan inputs short, 11802 buffers in all
   [INFO RSZ-0032] Inserted 5353 hold buffers.
   [WARNING FLW-0980] hold repair stopped: RSZ-0060
   [INFO RSZ-0032] Inserted 618 hold buffers.

Setup repair after the tree ended at -22.0 ps on 282 endpoints (endpoint
TNS -1.04 ns), against -143.7 ps on the first tree and -60.8 ps on R78's.
The hold repair that follows it then added 17,773 buffers (11,802 on scan
inputs, 5,353 until its cap, 618 in shift mode), and the stage ended at
107,889 cells (88,890 after the tree builder). A session on ``4_cts.odb``
with placement estimates read WNS -71.3 ps and TNS -15.2 ns on 737
endpoints:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst (ps)
     - endpoints
   * - combiner's slot data
     - ``rp_cpl_data``
     - -71.3
     - 110
   * - ``u_request_splitter/admit_stream``
     - table admission (``balance_high``, ``space_two``, ``half_full``, ``low_map``)
     - -58.2
     - 117
   * - slice 3's event output
     - ``u_order_scoreboard/ready_hit``
     - -52.6
     - 32
   * - ``u_request_splitter/fetch_stream_hot``
     - ``after_primary``, ``next_known``, ``read_link_entry``
     - -43.9
     - 80

The hold repair stalled at -92.9 ps on ``g_bus[1].g_slot[1].data_q``: that
slot gate's registers come about 175 ps after the target at SS, the
latest of the 86 late groups, although its clock gate stands among the
other eleven slot gates at (96.2, 172.0) um. The same registers launch the
worst setup path to ``rp_cpl_data``.

7. Banded slice trunk
=====================

A second tree on the same placement ran in a separate work tree with the
slice trunk of bands of rows (the change that R77's record left in
progress), with the first form of ``gate_balance.tcl``. Its first start
stopped on the frozen outline's 6.3 um north channel:

::

   [ERROR FLW-1240] north channel rows 218.43 to 220.59 um leave no three trunk bands 2 um apart

With bands 1 um apart the trunk was built and the four slice clock pins
came within 0.1 ps of each other at both corners on placement estimates
(the committed trunk: 4.4 ps at SS):

::

   [INFO FLW-0985] slice clock trunk: 6 spine stages of 58.4 um on the row at 220.59 um, centre 293.7 um,  arms on 219.51 um, branches at 201.1 and 390.0 um on 218.43 um
   [INFO FLW-0995] slow u_slice0: pin 428.5 + insertion 362.7 - top mean 756.0 = offset +35.2 ps
   [INFO FLW-0995] slow u_slice3: pin 428.4 + insertion 362.7 - top mean 756.0 = offset +35.1 ps

That trunk and its trim on the global routes are not committed.

8. Open
=======

- Global route of the second tree had not finished when this record was
  written. It ran 30 extra iterations against overflow, dropped the
  non-default rule of a link clock net (GRT-0273) and began a second
  round, and so did the side run's: the frozen column at 68% is
  congested. The base is not routed.

::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_request_table\/g_link\[117\].link_clock
   [INFO GRT-0102] Start extra iteration 1/30

- The scan hold buffers (11,802) and the stock hold repair's cap: the
  shift paths between registers of differently balanced trees need a
  look before the next tree.
- The late slot gate ``g_bus[1].g_slot[1]`` (its subtree, not its gate's
  place) and the paths above.
- The closure ECO, the fabric ECO, the views, both top sign-offs and the
  checks follow once the base is routed.
