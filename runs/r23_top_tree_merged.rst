=========================================
R23 Top clock tree on the merged RTL
=========================================

The tree was built on the placement of run R22 with the tree builder reading
the slice Liberty copies of ``tree_views.tcl``, ``set_wire_rc -clock -layer
M5``, and the table clocks taken off and hung on flip-flop leaves afterwards.
``orfs do-4_1_cts do-4_cts`` on 8 threads, three times: with setup and hold
repair, with hold repair only, and without repair. The first two were stopped,
and the database that went on to routing is the third.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 300 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3009 sinks.
   [INFO CTS-0036]  inserted 127 delay buffers
   [INFO FLW-0995] slow u_slice0: pin 629.7 + insertion 447.3 - top mean 1094.5 = offset -17.5 ps
   [INFO FLW-0995] slow u_slice3: pin 627.2 + insertion 447.3 - top mean 1094.5 = offset -20.0 ps
   [INFO FLW-0995] fast u_slice0: pin 447.8 + insertion 290.7 - top mean 622.1 = offset +116.3 ps
   [INFO FLW-0995] fast u_slice2: pin 408.9 + insertion 290.7 - top mean 622.1 = offset +77.5 ps

With the mean clock tree path in the copies, the slices' registers came within
15 to 20 ps of the top's at SS, against 95 to 133 ps in run R21. At FF they are
78 to 116 ps late.

.. list-table:: Clock arrival at SS by sink kind, before repair (ps)
   :header-rows: 1

   * - sinks
     - count
     - min
     - mean
     - max
   * - flip-flops
     - 11,052
     - 1,027
     - 1,091
     - 1,206
   * - flip-flops behind the request table's link gates
     - 2,048
     - 1,066
     - 1,115
     - 1,134
   * - clock gates
     - 296
     - 908
     - 1,004
     - 1,050
   * - lockup latches
     - 16
     - 1,057
     - 1,071
     - 1,084
   * - slice clock pins
     - 4
     - 627
     - 630
     - 632

.. list-table:: Timing after the tree, no repair (placement parasitics)
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS at SS
     - -209.6 ps / -145.4 ns
   * - hold WNS / TNS at FF
     - -206.0 ps / -266.6 ns

Both misses come from the tree, not the logic, which met at placement. The
worst setup path is launched by a flop behind the splitter's command clock
gate, clocked at 1,219 ps through a chain of 17 delay buffers (33 ps each) and
the gate's own subtree, and captured by a free flop at 994 ps. The tree builder
puts the 296 clock gates on the slices' tree and does not count their subtrees
when it balances, the coarse balance of gated against free branches that was
seen before on other blocks.

The worst hold paths go from the fabric input pins straight to the slices'
``fab_rsp_*`` pins. At FF the slice's hold requirement there is 301 ps after its
pin's clock, which arrives 60 to 116 ps after the top's reference register, so
the input, with a minimum delay of 0, misses by up to 206 ps. Hold buffers of
that size would cost about 350 ps at SS against the top's 250 ps share of the
fabric budget, so this is a miss of the tree's balance at FF, not one for hold
buffers. Setup repair gained about 2 ps a minute and hold repair had inserted
3,800 buffers without moving the worst endpoint when each was stopped.

The cause at FF is the make-up of the top's latency: about 560 ps of it is a
chain of delay buffers, which scale by 0.57 from SS to FF, while the slice's own
tree scales by 0.65. A trunk that reaches the slices' clock pins early and a
top tree with less padding, or a built slice whose tree scales alike, are the
next steps. The FF figures rest on the slice's early views and will move with
the final slice.
