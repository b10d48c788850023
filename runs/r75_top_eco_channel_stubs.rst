====================================================================
R75 Fabric ECO on R72, supply stubs between the moved response pins
====================================================================

R75 runs the fabric pin and budget ECO (``make eco``, from a worktree of
commit fbd09f3, 4 threads, ``build/logs/s16_eco_r75.log``, 38 minutes) on run
R72's closure database, the base revision of record. It differs from R73 in
one step, ``eco/channel_supply.tcl``, called by ``fabric_pins.tcl`` once the
pins have moved and their nets have lost their wires.

1. Cause
========

R73's sign-off read 2.57% of static drop on VSS (limit 2.4%) at
``fabric_pin_buffer30528`` (420.66, 1.35), in the middle of slice 3's
span. A session on R73's final database (``/tmp`` scripts, not committed)
listed the supply shapes of the south channel: the base keeps the channel's
M5 free of supply straps over the span that the ECO gives the moved pins,
so the M1 and M2 rails there reach the channel's M6 straps (VDD at y 1.02
and 6.42 um, VSS at 0.64 and 6.04 um, each fed by the M7 straps every 10.8
um) only through the M5 stubs at its ends: VSS from x = 302.7 to 349.5 um
and VDD from 302.9 to 354.9 um below slice 2, VSS from 394.5 to 449.3 um and
VDD from 394.7 to 443.9 um below slice 3. Each buffer's current ran along
rails up to 25 um from a stub. The same session measured the M5 signal
shapes over the channel's height in those spans: the moved die pins keep
the slice's pin gaps, a 0.41 um gap every 5.4 um, and M5 is free in each
of them from the die edge to the slice.

2. Change
=========

Each gap between the moved pins that is wide enough for a 0.12 um strap
with 72 nm on each side, and 2.7 um or more from the stubs at the span's
ends, takes a stub built as the base's channel stubs are
(``supply_mesh.tcl``): an M5 strap across the rails of one net, a via stack
from M2 to M5 on each rail (the via definitions of the grid's own stubs),
and an M5 to M6 via on each M6 strap of that net in the channel. The stubs
alternate between VDD and VSS from west to east, starting with the net that
the stub at the span's west end does not carry. A stub whose M5 would come
within 72 nm of an unchanged wire or a die pin, or a via stack within 48 nm
of an unchanged wire on M2, M3 or M4, is left out and counted. The stubs go
in before the global route, so the moved nets are routed around them.

A trial of the procedure on R73's routed database (moved nets routed) placed
14 stubs and left out 178 of 260 via stacks, almost all beside the moved
nets' own wires; measured from the same shapes with the moved nets left out,
7 stacks of 284 were near unchanged wires, all on M2.

.. code-block:: text

   [INFO FLW-1108] 594 response pins moved
   [INFO FLW-1162] slice 2: 7 stub places between 302.952 and 349.416 um, 660 signal shapes there
   [INFO FLW-1162] slice 3: 7 stub places between 394.752 and 443.880 um, 1136 signal shapes there
   [INFO FLW-1164] 14 channel stubs added with 260 rail via stacks; 0 stubs and 0 via stacks left out beside unchanged wires or pins
   [INFO FLW-1145] 594 BUFx4f_ASAP7_75t_SL buffers beside the moved pins
   [INFO FLW-1101] moved pins, global routes: fabric ports at 550 ps, setup -17.4 ps, hold 43.2 ps
   [INFO FLW-1143] 328 fabric port buffers and delay cells on a faster threshold voltage
   [INFO FLW-1124] 0 detailed route violations left in the window
   [INFO FLW-1101] extracted: fabric ports at 550 ps, setup -5.3 ps, hold 44.7 ps
   [INFO FLW-1141] 103 fabric port buffers and delay cells on a faster threshold voltage
   [INFO FLW-1101] after the swaps: fabric ports at 550 ps, setup 3.7 ps, hold 44.7 ps
   added       594
   resized     483
   removed       0
   moved         0
   changed    1077  1.32% of the top's instances, at most 5%
   die pins moved 594

The stubs sit between the moved nets, and the fabric paths end 3.3 ps
shorter of setup than R73's (+3.7 against +7.0 ps after the swaps).
``make views`` writes the ECO revision's views from R75
(``build/logs/s16_views.log``); its pin map equals the committed
``doc/pin_map_eco.csv``, and ``make pin-map-diff`` lists the 594 moved
pins, each 39.984 um west, and no other pin.

3. Sign-off
===========

``signoff run signoff/rsc_top_eco.toml --only power,ir -j 4 --out
build/signoff-eco-ir`` (``build/logs/s16_eco_ir.log``):

.. code-block:: text

   PASS  power        4 of 4 items passed, 310 s
   drop/VDD: 2.0274 % (at most 2.4), 14.2 mV at u_request_table/u_low_half/u_macro (8.212, 97.2)
   drop/VSS: 1.4446 % (at most 2.4), 10.1 mV at clkbuf_4_10_0_clk_regs (106.596, 60.21)
   FAIL  ir           2 of 3 items passed, 592 s
         fail pending/*: nothing fails under the pending row rsc_top_eco:ir: remove the row

Both rails now read what the base reads (R72: 2.03% and 1.44%), at the same
places outside the channel; the pending row was removed.

The full run (``signoff run signoff/rsc_top_eco.toml -j 4 --record``,
``build/logs/s16_eco_signoff.log``, 1 h 55 min beside the top's layout run
and a CI trial) signs the ECO revision off:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 161 s
   PASS  frozen       6 of 6 items passed, 629 s
   PASS  slack        42 of 42 items passed, 672 s
   PASS  ir           2 of 2 items passed, 1793 s
   PASS  gatesim      24 of 24 items passed, 3558 s
   PASS  clocks       16 of 16 items passed, 3960 s
   PASS  mutants      2 of 2 items passed, 6080 s
   PASS  drc          3 of 3 items passed, 6570 s
   PASS  rtl          6 of 6 items passed, 6618 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... cell_area_um2=12387 wire_length_um=5.8561e+05 power_mw=279.46 period_ns=1 setup_slack_ns=0.004731 hold_slack_ns=0.002501 ...
   SIGNOFF PASS rsc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +4.73 ps at SS (the base's worst path, in the completion combiner;
the fabric paths read better), hold +2.50 ps at FF (the base +1.16 ps),
clock pin slew 57.07 ps at TT, port skew 48.1 ps at FF on
``slices_active``, IR drop 2.03% on VDD and 1.44% on VSS, 279.5 mW at TT.
``runs/signoff.csv`` holds these figures for ``rsc_top_eco``.

The release run (``signoff run signoff/rsc_top_eco.toml --release -j 4
--out build/signoff-release/rsc_top_eco``, ``build/logs/s16_eco_release.log``,
1 h 40 min beside the clean build of run R76) gives the same figures:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rsc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
