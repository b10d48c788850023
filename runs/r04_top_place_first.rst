=====================================
R04 Top placement on the first RTL
=====================================

The top flow ran to detailed placement on the first top RTL at ``STREAMS`` = 16,
with the four slices as macros. The slice's views were written from a scratch
placement of the slice's outline, pins and grid, so all slack figures here are
estimates.

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - value
   * - die
     - 421.740 x 191.700 um (2.2:1), from the slice's 79.974 x 173.34 um
   * - cells after synthesis (top's own logic)
     - 84,244
   * - cells placed
     - 94,728, of which 2,263 port buffers
   * - cell area
     - 11,842 um2
   * - setup WNS / TNS at SS
     - -2,070 ps / -3,124 ns
   * - setup WNS at floorplan, without wires
     - +0.14 ps
   * - hold at FF (ideal clocks, no repair)
     - -6.45 ps
   * - SLVT share
     - 14.3%

The logic meets 1 GHz without wires, and the miss is wire delay. The top's logic
is 4.7 times the planned cell count and fills about 76% of the 62 um west
column, and 17,586 cells spilled into the south channel and 6,470 into the north
one, so paths of the order scoreboard crossed the die through buffers of up to
320 ps. A scratch trial with a 119 um west column gave -238 ps.

The cause is the size of the RTL: the completion combiner (33,500 cells, most in
an 8-line queue with an input multiplexer), the order scoreboard (18,800) and
the credit pool (14,100). The fix (review row L4) sets ``STREAMS`` to 8 and
keeps each line bus in queue entries of its own. The pin order was checked in
full: 2,234 south-edge pins in order, each of the 1,460 fabric pins straight
below its slice pin.
