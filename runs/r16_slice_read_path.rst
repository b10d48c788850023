==================================================
R16 Slice with the line output register moved
==================================================

The slice from synthesis on commit 1d1d121: 16 copies of the line bus select
register, the HB delay cells freed for hold repair, and a hook that moved
each line output register bit and its read multiplexer (four cells a bit,
2,048 in all) to the row of the bit's bus pins after global placement, since
run R15 had found a quarter of the lower half's register below the macros
(123 of 512 bits in its placed database). ``make slice-place
SLICE_THREADS=8``, then a global route of the placed database on 4 threads
with the flow's layer adjustments and 30 congestion iterations
(the commands of ``make slice-trial-route``, added after this run).

.. list-table:: Figures
   :header-rows: 1

   * - figure
     - R15
     - R16
   * - cells placed
     - 36,137
     - 35,922
   * - SLVT share
     - 8.9%
     - 9.3%
   * - setup WNS / TNS at SS, placed
     - -33.3 ps / -12.4 ns
     - -4.75 ps / -0.021 ns
   * - global route overflow
     - 1,587 (after the tree)
     - 2,759 (placed database)

The select copies took the placed slack from -33.3 to -4.75 ps. The moved
register made routing worse: each bank's 256 read pins lie within the lowest
12.3 um of its macro, and the bus pins of its bits spread over the macro's
whole 46.8 um, so one wire a bit runs up the channel whichever end the
register stands at. With the register at the bus rows, those wires left the
read pins beside the write buses of both halves, and the router took them over
the lower macros on M5 and across on M6 (1,383 vertical and 1,376 horizontal
overflow, all over the lower macro row).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M5              371977        135629           36.46%             1 /  4 / 1216
   M6              397440        168771           42.46%             2 /  1 / 874
   Total          1705154        801897           47.03%             7 /  8 / 2759

Counted at the foot of the macro stack, the channel carries 512 write wires
to both rows, and at the height of the lower row's read pins the read wires
of up to 190 bits besides, about 700 wires against about 710 vertical tracks
of M3 and M5 in a 16.6 um channel after the router's reserve. The move was
dropped. Run R17 flips the lower macro row, so that its read pins meet the
upper row's at the middle of the stack, above the lower row's write pins, and
widens the channel by 3.35 um.

Not run: the clock tree (stopped at its start), routing to the end.
