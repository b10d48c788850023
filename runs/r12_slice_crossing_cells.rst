=================================================
R12 Slice with crossing cells on their bit rows
=================================================

``make slice-place SLICE_THREADS=8`` after three changes that follow from
R11: the outline grew from 79.974 x 173.34 um to 83.106 x 202.23 um (the
channel between the buffer macro columns from 13.5 to 16.6 um), the port
buffers of each line bus bit were created in the floorplan stage and fixed in
the channel on the row of the bit's pins, and the OR gate was placed beside
them. The run took 9 minutes 54 seconds.

A first try held the gate in place with a do-not-touch mark as well, and the
global placement's resizer stopped on the shared select input:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_35018_/A2' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net slice_index\[0\]

The gate was then left free, and the placer drew it 10 to 20 um away from its
buffers towards the line output register. All port buffers stayed on their
line (none more than 5 um off), and the slack rose from -47.7 to -12.4 ps on
10 endpoints.

.. code-block:: text

     1    7.3   47.0   25.8  225.8 v line_even_in[307] (in)
     1    3.9   22.3   33.2  259.0 v line_even_in_buffer307/Y (BUFx2_ASAP7_75t_SL)
     1    4.7   29.9   35.2  294.2 v _36349_/Y (AO21x2_ASAP7_75t_SL)
     1   12.5   22.6   27.4  321.6 v line_even_out_buffer307/Y (BUFx6f_ASAP7_75t_SL)
                39.7   10.9  332.4 v line_even_out[307] (out)
                             -12.4   slack (VIOLATED)

Both port buffers stood mid-channel, so the outside driver and the output
buffer each drove up to 8 um more wire than they need. Moving the cells of
this database by script (timing only, not legalised) gave +10.4 ps on that
bit with the gate beside the output buffer at the west side of the channel
and the input buffer at the east side, and +13.2 ps with a BUFx3 input
buffer, which R13 uses. The gate is held in place there, without the
do-not-touch mark, and keeps a free site for a larger AO21.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - R11
     - R12
   * - outline (um)
     - 79.974 x 173.34
     - 83.106 x 202.23
   * - setup WNS at SS, placed
     - -47.7 ps
     - -12.4 ps
   * - setup TNS at SS, placed
     - -2.53 ns
     - -0.06 ns
   * - port buffers more than 5 um off their line
     - 625 of 2,048
     - 0
   * - utilisation (check_floorplan)
     - 71.5%
     - 50.1%
   * - cells, SLVT share
     - 33,921, 9.2%
     - 33,921, 9.5%

Not run: global route, clock tree, hold.
