==============================================
R11 Slice placement repeated for a diagnosis
==============================================

``make slice-place SLICE_THREADS=8`` on the R05 settings, followed by a global
route trial on the placed database (``global_route`` on M2 to M6 with the
platform's layer adjustment of 0.25) and timing from placement parasitics in a
session of its own. The run repeated R05 to the picosecond and took 9 minutes
43 seconds.

The -93.2 ps of R05 is the figure that the flow prints before the placement
hook (``place_finish.tcl``) repairs the worst paths again. The saved database
``3_place.odb`` reads -47.7 ps and -2.53 ns, on 189 endpoints, all of them line
bus feedthroughs.

.. code-block:: text

   Startpoint: line_even_in[206] (input port clocked by clk)
   Endpoint: line_even_out[206] (output port clocked by clk)
     1    9.3   58.8   32.0  232.0 v line_even_in[206] (in)
     1   10.0   15.9   28.2  260.2 v input681/Y (BUFx12f_ASAP7_75t_SL)
     1   11.5   57.1   53.2  313.4 v _36461_/Y (AO21x2_ASAP7_75t_SL)
     1   12.0   24.2   44.1  357.5 v output1905/Y (BUFx6f_ASAP7_75t_SL)
                38.7   10.1  367.7 v line_even_out[206] (out)
                             -47.7   slack (VIOLATED)

The pins of bit 206 lie at y = 116.8 um, but its input buffer stood at
(78.9, 76.7), its gate at (43.5, 95.9) and its output buffer at (1.6, 77.8):
the port buffers sat in the free rows below the macro stack, the nearest
legal rows to their pins, and the bit ran about 200 um in place of 80 um.
Of the 2,048 port buffers of the data bits, 763 lay more than 5 um off the
straight line between their pins after global placement (mean 11.6 um), and
625 after legalisation. The central channel, 10.5 um between the halos, was
55% full after global placement and 67% after repair.

The global route trial overflowed by 15,987 (M6 8,213, M5 3,647, M4 3,131,
M3 838, M2 158), 11,455 of it horizontal. The congestion map below counts the
overflow of the router's report in 4 um squares (each character one square,
darker is more): it covers all four buffer macros, where M6 is the only
horizontal layer, and is worst at the foot of the macro stack and in the
channel, where the detoured bits turn.

.. code-block:: text

      168 +=-==-=*:  :*==-+++=
      144 #+----=*-..=+=----=+
      120 *+-=-=*@%+=%@#-::-+=
       96 ##+:. .-=:-=-....==*
       84 @%==--=::::-::=-==#%
       80 @@#%@@*#*%%%@+@@@#%@
       76 :-::::.::::::.:.:.::

Over a macro a gcell of 0.57 um had a capacity of 6 M6 tracks after the
supply straps and the quarter that the platform holds back, and 1,024 data
bits cross the 93.6 um of macros, 6.2 a gcell, even on straight tracks.

Fixes that followed (R12, R13): the crossing cells of every line bus bit are
placed in the channel on the row of their pins, the channel is widened, and
the global router gets M6's full capacity over the buffer macros.

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - R05 record
     - R11
   * - setup WNS at SS, placed database
     - -93.2 ps (before the hook)
     - -47.7 ps
   * - setup TNS at SS
     - -12.6 ns (before the hook)
     - -2.53 ns
   * - cells, cell area
     - 33,950, 5,181 um2
     - 33,921, 5,231 um2
   * - utilisation
     - 70.8%
     - 71.5% (check_floorplan)
   * - global route overflow
     - not run
     - 15,987

Not run: clock tree, hold, detailed routing.
