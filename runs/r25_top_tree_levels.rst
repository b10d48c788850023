========================================
R25 Top clock tree with level balancing
========================================

The tree of run R23 was built again on the same placement with the tree
builder's ``-balance_levels`` option (``CTS_ARGS="-sink_clustering_enable
-repair_clock_nets -balance_levels"``), which is meant to even out the number
of levels across clock gates, to see whether it closes the 200 ps between the
flops behind the 296 clock gates and the free ones. No repair.

.. code-block:: text

   clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -balance_levels
   [INFO CTS-0036]  inserted 127 delay buffers
   [INFO FLW-0995] slow u_slice0: pin 629.7 + insertion 447.3 - top mean 1094.5 = offset -17.5 ps
   [INFO FLW-0995] fast u_slice0: pin 447.8 + insertion 290.7 - top mean 622.1 = offset +116.3 ps

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - R23
     - R25
   * - delay buffers
     - 127
     - 127
   * - mean register arrival at SS / FF
     - 1,094.5 / 622.1 ps
     - 1,094.5 / 622.1 ps
   * - slice offsets at SS
     - -15.3 to -20.0 ps
     - the same
   * - slice offsets at FF
     - +77.5 to +116.3 ps
     - the same

The option changed nothing in this tree, and the database of run R23 was kept.
The gated branches need a structure of their own (the gates taken from the
tree ahead of the free flops by their subtree's delay) rather than a setting.
