==========================================================
RSC read splitter and completion combiner: integration
==========================================================

``rsc_top`` is delivered to chip integration as one hard block, placed once for
each root port. It contains its own logic, two request table macros and four
hardened copies of the line slice ``rsc_slice``, and it is built for 1.0 GHz at
SS, 0.63 V and 100 C. Its function and ports are given in the RSC specification
and the RSC interface document. This document gives what the chip needs to place,
connect, time and test the block. Figures name the run that produced the
database: run R72 (the closure ECO with hold and setup read flat, design
review rows L33 and L34) for the top's base revision, run R66b for the
slice and run R75 for the ECO revision. Figures marked R62, R67 or R69 come
from earlier closure databases of the same floorplan, clock tree and pins,
and were not measured again on R72. Figures not measured again since name
runs R38 (top) and R37 (slice), in the earlier outline where so marked.
These layouts are of the RTL before the mends of review rows L38 to L42,
L40, L9 and L45, which change no port, pin or mode. The layout of the
current RTL (run R84, in the frozen outline, with the same pin places) has
not been routed, been through the closure ECO or the fabric ECO or signed
off, so
no hand-off view of it is given here; the last finished layout of both
levels and its ECO revision is of commit 0bcea51.
What signs off and what stays
open is listed in the repository's README.


1 Hand-off views
================

1.1 Views
---------

``make views`` writes the views below from the final databases. It builds no
layout, and it fails when a database or a requested view is missing. The base
revision goes to ``build/views/base``, the ECO revision to ``build/views/eco`` and
the slice's views to ``build/views/rsc_slice``.

=========================  ======================================================  =========================
file                       contents                                                written by
=========================  ======================================================  =========================
``rsc_top.gds``            layout with the slices' GDS merged                      the flow's final stage
``rsc_top.lef``            abstract: outline, pins, obstructions                   ``write_abstract_lef``
``rsc_top_slow.lib``       timing model at SS (0.63 V, 100 C), ``func`` mode       ``write_timing_model``
``rsc_top_typ.lib``        timing model at TT, ``func`` mode                       ``write_timing_model``
``rsc_top_fast.lib``       timing model at FF, ``func`` mode                       ``write_timing_model``
``rsc_top.v``              final netlist, without fill and tap cells               ``write_verilog``
``rsc_top_slow.spef``,     parasitics of the top's nets, one extraction            ``extract_parasitics``
``_typ``, ``_fast``
``rsc_top_func.sdc``       constraints of ``func`` mode, as read on the layout     ``write_sdc``
``rsc_top_shift.sdc``      constraints of ``shift`` mode, as read on the layout    ``write_sdc``
``pin_map.csv``            every signal pin (section 4)                            ``scripts/pin_map.tcl``
=========================  ======================================================  =========================

Each timing model is written in an OpenROAD session of its own, with that corner
alone loaded, because with several corners loaded the fast model takes the slow
clock-to-output. The models are written from the ``func`` constraints without
their driving cells, because ``write_timing_model`` would otherwise count the port
driver into every arc. The slices are timed by their own Liberty views in every
session. The kit has one set of extraction rules, so the three SPEF files are the
same extraction under each corner's name.

The mode constraints are the project's SDC read in each mode on the routed
database, with the clock tree built, both corners loaded and the extracted
parasitics read. Each port budget then refers to the register nearest the mean
clock arrival at every corner (``-reference_pin``). The written files need no
script of the project.

The slice's set has the same kinds of file, named ``rsc_slice*``, without a pin
map. Its timing models are written from its final stage's constraints, and its
SPEF and netlist are those of its final stage.

1.2 What sign-off judges
------------------------

The sign-off command judges some of the views, as listed below. The others rest
on the flow that wrote them.

=========================  ==============================================================
view                       judged
=========================  ==============================================================
top GDS                    yes: DRC and LVS read the GDS that is handed off
top LEF                    no
top Liberty, SS, TT, FF    no
top netlist                no. Sign-off writes and proves its own netlist from the same
                           database
top SPEF                   no. Sign-off extracts its own parasitics from the same
                           database
top mode SDC               no. Sign-off reads the project's SDC in each mode and judges
                           it, not the written copy
top pin map                yes: the committed copy (``doc/pin_map_base.csv``) must equal
                           the one written from the database (``[[rebuilt]]``)
slice LEF                  yes, at the top (``macros``): it must be the abstract that
                           the top was laid out with
slice Liberty              yes, at the top: its pins against the LEF (``macros``), and
                           each corner's file against that corner (``corners``)
slice GDS                  yes: the slice's own run must pass on this GDS (``levels``),
                           and the top's DRC and LVS read it merged
slice netlist, SPEF, SDC   no, as for the top
=========================  ==============================================================

The slice's views are named under ``[[macro]]`` in the top's sign-off
configuration. In the full sign-off run of run R38 its items ``lef``,
``liberty`` and ``model`` of ``rsc_slice`` passed, and so did ``corners``.
``levels`` passes once the slice's own run has passed on the same GDS (run
R72). The top's LEF and
Liberty are the views that chip integration uses most, and nothing checks them
against the layout. They are written by the same commands as the slice's views,
which the top's sign-off judges. A chip-level flat timing run over the top's
netlist and SPEF is the check that they lack.

A timing model holds one arc for each pin pair, the latest of the paths
between them, so it reads hold through the block too well. At FF, slice 0's
model gives ``line_even_out[507]`` 375.1 ps after its clock pin, where the
register behind it drives the pin about 285 ps after it, and the top read
+57.0 ps of hold into the completion combiner that the levels read flat
missed by 29.3 ps (run R62). The top's closure therefore times hold flat
across the slices and mends those paths with delay cells (design review, row
L28). Hold at the chip level must likewise be timed with the block's netlist
and SPEF, not with its Liberty models.

Read flat, run R72 passes setup in both modes (+4.7 ps at SS in ``func``,
where run R69 missed by 11.1 ps on 15 order scoreboard registers at the end
of the line bus through all four slices, which now take a later clock) and
misses hold by 0.3 ps at FF in ``func`` on one completion combiner register
fed straight from slice 0's line output (R69: 2.1 ps on 12) (``make
check-flat-timing``). The top's sign-off, which times the slices by their
views, does not see either. Shift mode passes flat at SS and FF. Every setup
and hold figure in this section is an estimate, because the 64x256 buffer and
128x64 table and tracker macros have only a typical timing view, which stands
for every corner with a 10% derate in the constraints of both levels.

1.3 Revisions
-------------

The ECO revision is written when its database exists, or whenever ``VIEWS_ECO``
is ``yes``, in which case a missing database fails the target. Its constraints
come from the ECO's own SDC. ``make pin-map-diff`` lists the pins whose edge,
layer or position differs between the two revisions' pin maps. Section 8 gives
what differs.


2 Clocks and resets
===================

The clocks and resets enter on the west edge. Their behaviour and the minimum
reset lengths are given in the RSC specification, sections 9.1 to 9.4.

===============  =====================  ======================  ===============================
port             ``func``               ``shift``               at the boundary
===============  =====================  ======================  ===============================
``clk``          1.0 GHz                100 MHz                 drives the top's tree and each
                                                                slice's clock pin
``reg_clk``      200 MHz, asynchronous  100 MHz, from the same  register port only
                 to ``clk``             source as ``clk``
``rst_n``        asserted               passes the reset        bounded by one ``clk`` period,
                 asynchronously,        synchronizers           no removal check
                 released through a
                 synchronizer
``reg_rst_n``    as ``rst_n``, in the   as ``rst_n``            bounded by one ``reg_clk``
                 ``reg_clk`` domain                             period, no removal check
===============  =====================  ======================  ===============================

Both clocks carry 30 ps of setup and 8 ps of hold uncertainty. The chip's
clock source should keep its own jitter within them. Every input, the clocks
included, is timed with a ``BUFx2_ASAP7_75t_R`` driver, and every output with a
load of 5 fF.

The block's clock insertion delay is the mean arrival of ``clk`` at the top's
registers. It is given below from the flat clock check of run R72
(``make check-skew``), as a first estimate for the chip's tree (section 3.2).

=======  ====================  ===========================
corner   mean ``clk`` arrival  range over the top's flops
=======  ====================  ===========================
SS       819.7 ps              757.0 to 880.4 ps
FF       520.0 ps              480.4 to 570.1 ps
=======  ====================  ===========================

The outputs below are gated by the core reset synchronizer. Their paths from it
are timed over three ``clk`` cycles, because the logic behind the gate stays in
reset for at least three more edges (RSC specification, section 9.1). A chip-level
run on the block's netlist must keep this multicycle path.

* ``rp_req_ready`` and ``rp_cpl_valid``
* ``fab0_req_valid`` to ``fab3_req_valid``
* ``fab0_active`` to ``fab3_active``

In ``func`` mode the paths between ``clk`` and ``reg_clk`` inside the block are
bounded by one ``clk`` period and have no hold check. Nothing crosses between the
two clocks at the boundary.


3 Port timing
=============

3.1 Budgets
-----------

A port budget is the delay outside the block, counted from the mean clock
arrival at the block's registers. Every minimum is 0. The budgets of each mode
are listed below.

=====================================  ===========  ================  ==================
ports                                  clock        ``func``          ``shift``
=====================================  ===========  ================  ==================
``rp_*``, input and output             ``clk``      400 ps            400 ps
``fabK_*``, input and output           ``clk``      450 ps (550 ps    450 ps
                                                    in the ECO)
``csr_*``, input and output            ``reg_clk``  2 ns              2 ns
``scan_in``, ``scan_en``,              ``clk``      300 ps            2 ns
``test_mode``
``scan_out``                           ``clk``      300 ps            2 ns
``rst_n``                              none         1 ns bound        10 ns bound
``reg_rst_n``                          none         5 ns bound        10 ns bound
=====================================  ===========  ================  ==================

In ``func`` mode ``scan_en`` and ``test_mode`` are held low and the chain ends
carry no data, so their budget only keeps them timed. In ``shift`` mode the
functional ports keep their functional budgets against the 10 ns clock.

3.2 Timing models
-----------------

The timing models count every arc from the ``clk`` or ``reg_clk`` pin, so each
arc contains the block's clock insertion delay of section 2. The chip's tree
must therefore deliver ``clk`` to the block's pin earlier than to its own
registers by about that delay, which the models give directly when the chip is
timed with them. A few arcs of the base revision's models (run R38) are listed
below, for the rising edge, outputs at a load of 5.76 fF. A negative setup time
means that data may arrive after the edge at the pin.

==========================================  ============  ============  ============
arc                                         SS (ps)       TT (ps)       FF (ps)
==========================================  ============  ============  ============
``clk`` to ``rp_cpl_valid``                 1,193         897           733
``clk`` to ``rp_cpl_data[0]``               990           732           591
``clk`` to ``fab0_req_valid``               1,232         941           782
``reg_clk`` to ``csr_ack``                  966           691           539
``rp_req_valid`` setup, hold                -332, 584     -283, 464     -263, 403
``fab0_rsp_data[0]`` setup, hold            -519, 570     -415, 449     -346, 377
``csr_req`` setup, hold                     -495, 573     -376, 424     -310, 348
==========================================  ============  ============  ============


4 Pins
======

4.1 Pin map
-----------

Every signal pin lies on the south, west or east edge. ``pin_map.csv`` lists each
with its direction, interface, edge, layer, the centre of its shape and its order
along its edge, counted from west to east on the south edge and from south to
north on the side edges. The base revision's map is committed as
``doc/pin_map_base.csv``, written by ``scripts/pin_map.tcl`` (which ``make views``
runs) from the global-routed database of run R55, in the frozen outline, and
equal to the map of run R62's final database; pins do not move after the
floorplan. Sign-off compares it with the map of the final
database. The map is summarised below, with x measured from the west edge and y
from the south edge of the 489.456 by 222.480 um outline.

=======================  =====  =====  =====  ======================  ===========
interface                edge   layer  pins   position (um)           order
=======================  =====  =====  =====  ======================  ===========
root port request        south  M5     130    x 1.068 to 26.268       1 to 130
root port completion     south  M5     644    x 26.412 to 153.708     131 to 774
fabric 0 response        south  M5     297    x 155.388 to 189.564    775 to 1071
fabric 0 request         south  M5     68     x 189.708 to 197.436    1072 to 1139
fabric 1 response        south  M5     297    x 249.852 to 284.028    1140 to 1436
fabric 1 request         south  M5     68     x 284.172 to 291.900    1437 to 1504
fabric 2 response        south  M5     297    x 344.316 to 378.492    1505 to 1801
fabric 2 request         south  M5     68     x 378.636 to 386.364    1802 to 1869
fabric 3 response        south  M5     297    x 438.780 to 472.956    1870 to 2166
fabric 3 request         south  M5     68     x 473.100 to 480.828    2167 to 2234
register port            west   M4     75     y 133.788 to 214.140    17 to 91
clocks, resets, test     west   M4     22     y 116.412 to 220.668    1 to 16,
                                                                      92 to 97
``scan_out``             east   M4     16     y 18.444 to 209.868     1 to 16
=======================  =====  =====  =====  ======================  ===========

Each bus runs from bit 0 in the order of the pin map. A fabric response group
holds ``fabK_rsp_valid``, ``fabK_rsp_half``, ``fabK_rsp_tag`` and
``fabK_rsp_data``, and a request group ``fabK_req_credit``, ``fabK_req_valid``,
``fabK_req_tag``, ``fabK_req_addr`` and ``fabK_active``. Each fabric group lies
directly below its slice's own fabric pins, so the mesh stop's pins must stand in
the same order, facing them. South pins are 0.024 um wide and 0.2 um deep on M5,
and side pins the same on M4.

4.2 Outline of the next layout
------------------------------

The outline fixed at RTL freeze is 489.456 by 222.480 um, from the slice of
86.454 by 204.12 um, and no layout of it has been run. Its pins keep the rules
above, and their positions will move with the new outline. The pin map of that
layout replaces the committed one.


5 Supply
========

5.1 Hook-up
-----------

The block has one supply, ``VDD``, and one ground, ``VSS``. Their pins are the M9
bump straps, each 1.6 um wide over the core height, one every 50 um for each rail
and 25 um between the rails. In run R38 the ``VDD`` straps are centred at
x = 42.946 + 50 n um (n = 0 to 8) and the ``VSS`` straps at x = 17.946 + 50 n um
(n = 0 to 9). The chip places a bump on each strap, on the 50 um bump pitch of
each rail, and the sign-off models each bump as feed points along the strap under
a 16 um pad (``signoff/rsc_top_sources.toml``). The rails also have pins on M1,
M2, M6 and M8 at the west and east edges. The drop figures below assume the M9
bumps alone.

5.2 IR-drop shares
------------------

The static drop limit of 3% per rail is shared between the levels, since their
drops add (RSC specification, section 12). The drop is measured from the bump
feed points, so the chip's own drop up to the bumps is outside it. The shares and
the measured drops are listed below.

==================  ==============  ==================================  ==========
level               limit per rail  measured                            run
==================  ==============  ==================================  ==========
``rsc_top``         2.4%            2.03% ``VDD``, 1.44% ``VSS``        R72
``rsc_top``, ECO    2.4%            2.03% ``VDD``, 1.44% ``VSS``        R75
``rsc_slice``       0.6%            0.50%, the worse rail               R39
block               3%              up to 2.53%                         R72, R39
==================  ==============  ==================================  ==========

The measured drops are estimates, because the buffer and table macros have only
the power that the project states for them (5 mW for each 64x256 and 3 mW for
each 128x64 macro). The block drew 278.5 mW at TT, slices included, in the
sign-off workload (run R72; 278.3 mW in run R69), and 279.5 mW in the ECO
revision (run R75).


6 Keep-outs and routing layers
==============================

The block uses every metal layer, and its abstract obstructs M1 to M9 over the
whole outline but the north 0.25 um. The chip routes nothing over the block and
should keep that strip clear too. Within the block the layers are used as listed
below.

=========  ==================================================================
layers     use
=========  ==================================================================
M1, M2     rails
M2 to M7   the top's signal and clock nets
M1 to M6   each slice's signal and clock nets, and its supply pins on M6
M4         side pins (west and east edges)
M5         south pins, with keep-outs for supply straps over the pin columns
M5, M6     the top's supply straps outside the slices, a pair every 5.4 um,
           kept 4.1 um from each slice's side edges
M7         supply straps joining the slices' M6 pins, and the top's
           crossings over the slices
M8, M9     supply mesh and bump straps, no signal
=========  ==================================================================

The south channel below the slices is 12.096 um high and holds the port buffers
and the straight M5 nets from each die pin to its slice pin. Its M5 keep-outs
also cover the columns that the ECO moves the response pins of slices 2 and 3
to.


7 Scan and test
===============

The block has 16 scan chains. Chain i runs from ``scan_in[i]`` on the west edge
through the top's registers, slices 0 to 3 and a register on ``clk`` in the east
channel to ``scan_out[i]`` on the east edge. The chains are shifted in ``shift``
mode, with ``scan_en`` and ``test_mode`` high and both clocks from one source at
up to 100 MHz (RSC specification, section 9.4). Their lengths in run R72 are given
below.

===========================  ==============================
item                         value
===========================  ==============================
chains                       16
flip-flops on the chains     38,659, 2,415 to 2,417 a chain
lockup latches               6 a chain
flip-flops off the chains    12
===========================  ==============================

``test_mode`` makes the reset synchronizers pass the reset pins, so the tester
controls every register's reset in ``shift`` mode. ``scan_en`` opens every clock
gate. In ``func`` mode both must be held low. ``scan_out`` is driven by a
rising-edge register on ``clk``. Each chain was shifted through every level on
the final netlists of run R72 (``make check-scan``). No test patterns are
delivered.


8 ECO revision
==============

The ECO revision differs from the base only as listed below. The partitions, the
clock tree and the RTL are those of the base (RSC specification, section 14).

================================  ======================  ======================================
item                              base                    ECO
================================  ======================  ======================================
``fab2_rsp_*``, ``fab3_rsp_*``    section 4.1             40 um west, same order, edge and layer
``fabK_*`` budgets, ``func``      450 ps                  550 ps
``fabK_*`` budgets, ``shift``     450 ps                  450 ps
views                             ``build/views/base``    ``build/views/eco``
================================  ======================  ======================================

The moved response pins of slice 2 lie at x = 304.332 to 338.508 um and
those of slice 3 at x = 398.796 to 432.972 um, in the west halves of their
slices, which the floorplan keeps free for them. Each moved pin has a
``BUFx4f_ASAP7_75t_SL`` buffer above it inside the block, on one of 32
rows of the south channel in turn, which drives the
40 um jog back to the base's port buffers, so the outside driver sees about
the base's load. The ECO revision's map is committed as
``doc/pin_map_eco.csv``, written by ``scripts/pin_map.tcl`` from the final
database (``make views``); the maps of runs R71, R73 and R75 equal it. ``make pin-map-diff``
on the two maps lists exactly the 594 ``fab2_rsp_*`` and ``fab3_rsp_*``
pins, each 39.984 um (833 M5 tracks) west with its edge, layer and order
kept, and no other pin (runs R71, R73 and R75).

Inside the block, the ECO revision also adds 14 M5 supply stubs in the
south channel, in the gaps between the moved pins (7 under each of slices 2
and 3, alternately ``VDD`` and ``VSS``), each joined to every rail of its
net below it and to the channel's M6 straps. Without them the pin buffers'
current ran along the rails up to 25 um to the nearest stub, and the ECO
revision read 2.57% of IR drop on ``VSS`` (run R73).

Run R75 builds the ECO revision on run R72's base: every fabric path meets
550 ps in its extracted session (+3.7 ps setup), with 1,077 instances
changed (1.32%), and its IR drop is the base's: 2.03% on ``VDD`` at the
request table macro and 1.44% on ``VSS`` (section 5 gives the shares).
