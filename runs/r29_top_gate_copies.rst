===============================================
R29 Top clock tree with split clock gates
===============================================

Run R28 left two kinds of setup miss that its trunk did not touch: enable
paths into clock gates, which are clocked ahead of their registers by the
tree below them, and the paths from ``core_rst_n``, which the tree reached
through a long repaired wire 142 ps after the mean. This run tried a fix for
each on the placement of run R27, with the delay buffers at the trunk's
balance made SLVT and the leaf padding of R28 left out.

- Every clock gate of more than 64 registers was split into copies of at
  most 48 registers, each copy placed at its registers' centre, so that the
  tree below each copy is one leaf (31 gates, 149 copies).
- The reset control's registers left the clock net before the tree and
  joined the leaf net of the nearest flip-flop afterwards, as the table
  macros do.

.. code-block:: text

   [INFO FLW-0998] 31 clock gates split into 149 more copies
   [INFO FLW-0991] 8 table and reset control clock pins off the tree
   [INFO FLW-0986] slice offsets +362.0 ps at SS and +261.8 at FF before balance
   [INFO FLW-0988] 18 delay buffers ahead of the top, slice offsets -19.7 ps at SS and +4.9 at FF

With SLVT delay buffers the offsets at the two corners lie 25 ps apart, in
place of 86. Both fixes made timing worse, from a timer session on the
database after the trunk (SS, placement parasitics):

.. list-table:: Before and after, setup at SS before repair
   :header-rows: 1

   * - figure
     - R28
     - R29
   * - WNS / TNS
     - -260.5 ps / -123.7 ns
     - -395.8 ps / -503.3 ns
   * - ``rp_cpl_ready`` to the data gate's enable
     - -261.0 ps
     - -305.2 ps (copy 9)
   * - register to clock gate enable
     - -222.0 ps, 170 endpoints
     - -224.2 ps, 199 endpoints
   * - register to register
     - -150.4 ps, 2,415 endpoints
     - -395.8 ps, 3,593 endpoints

The nearest flip-flop to the reset control hung on a net that the tree's
wire repair had made, ahead of a long wire, and ``core_rst_n`` came out
280 ps behind that net's driver with a slow edge (253 ps clock to output).
Each gate copy is still balanced by the tree builder against its own small
subtree and clocked about 120 ps ahead of its registers, and its enable now
drives up to 11 copies across the region, which costs more than the shorter
subtree gains. Both changes were taken out again. The run was stopped in
hold repair.
