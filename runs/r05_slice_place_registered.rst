=========================================================
R05 Slice placement with registered inputs and 150 ps
=========================================================

``make slice-place SLICE_THREADS=8`` after ``slice_id`` and ``rst_n`` were
registered at the slice edge and each crossing of the slice was budgeted at
150 ps (review rows L2 and L3). The committed constraints were used unchanged,
with no path cut. The run took 11 minutes 45 seconds and 1.35 GB.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - R03, committed constraints
     - R05
   * - cells after synthesis
     - 30,772
     - 31,460
   * - cells placed
     - 33,112
     - 33,950
   * - SLVT share
     - 9.9%
     - 9.2% (3,108 cells)
   * - utilisation (cells over core less macros)
     - 70.0%
     - 70.8%
   * - setup WNS at SS
     - -2,074 ps
     - -93.2 ps
   * - setup TNS at SS
     - not recorded
     - -12.6 ns

The ``slice_id`` paths are gone, and the internal logic meets. The last repair
before legalisation reached -47.6 ps on 178 endpoints, and legalisation at this
density moved the repaired cells back to -93.2 ps. Every remaining failure is a
feedthrough of a line bus:

.. code-block:: text

   Startpoint: line_odd_in[202] (input port clocked by clk)
   Endpoint: line_odd_out[202] (output port clocked by clk)
        200.00  200.00 ^ input external delay
   1   7.88  65.35  32.66  232.66 ^ line_odd_in[202] (in)
   1  11.85  78.80  58.31  290.97 ^ input1191/Y (BUFx2_ASAP7_75t_L)
   1   1.14  25.84  44.52  348.74 ^ _35672_/Y (AO21x1_ASAP7_75t_R)
   1  12.68  84.86  51.43  400.30 ^ output2415/Y (BUFx2_ASAP7_75t_L)
                          413.23   data arrival time
                          320.00   data required time
                          -93.23   slack (VIOLATED)

The crossing takes 213 ps with small port buffers that drive 12 fF of wire
each. The pins of the line buses lie on M6 beside the buffer macros, and the OR
gates sit in the channel, so each bit crosses the macro twice. The next attempt
places the OR gate and both port buffers of each bit on a straight line between
its pins and sizes the port buffers up before legalisation. Hold, global
routing and the clock tree were not run in this run.
