===========================================
R28 Top clock tree with a slice trunk
===========================================

The tree of run R23 to R26 was read again to find where the gated branches
lost their 200 ps. The tree builder had put the 296 clock gates and the four
slice clock pins into one macro tree. It balances each macro sink by the
insertion that its Liberty or its own subtree gives, so every gate was
clocked to match the slices' 447 ps of insertion, and both the macro tree
and the register tree got a chain of 17 to 19 delay buffers (33 ps each)
ahead of their branches. A gate's own delay is not counted, so its
registers came out late by that delay plus whatever the chains differed.
At R26 the top's registers were clocked at about 1,090 ps at SS, 630 of it
in delay buffers.

.. code-block:: text

   u_request_splitter/u_command_gate/u_icg  clk 984.8  flops_mean 1111.8  n 61
   CHAIN of worst gate: clkbuf_leaf_33_clk, clkbuf_3_5_0_clk, clkbuf_2_2_1_clk,
     clkbuf_2_2_0_clk, delaybuf_76_clk ... delaybuf_58_clk, clkbuf_1_1_0_clk, clkbuf_0_clk

The slices now leave the clock net before the tree (``pre_cts.tcl``) and
get a trunk of their own after it (``slice_trunk.tcl``): six BUFx24 along
the north channel from the clock pin and an H of two branches, so that all
four pins are reached through the same stages. The side that is early then
gets delay buffers at its root until the slice offsets at SS and FF are
equal and opposite. In this run the free register leaves were also padded
by one buffer where they were earlier than the gated registers' mean
(``leaf_balance.tcl``), and setup repair ran for 100 iterations after the
tree. ``orfs do-cts``, 4 threads, on the placement of run R27.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 304 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3091 sinks.
   [INFO CTS-0036]  inserted 33 delay buffers
   [INFO FLW-0989] 95 free leaves padded: free registers 475.2 to 491.6 ps at SS, gated 495.7
   [INFO FLW-0985] slice clock trunk: 6 spine stages of 59.6 um, branches at 207.7 and 390.1 um
   [INFO FLW-0986] slice offsets +381.4 ps at SS and +264.9 at FF before balance
   [INFO FLW-0988] 13 delay buffers ahead of the top, slice offsets -50.1 ps at SS and +36.1 at FF

Without the slices the tree builder clocks the top's registers at about
500 ps at SS. The trunk reaches the slice pins at 405 ps, so the top's tree
needs about 370 ps of delay at its root to meet the slices' 419 ps of mean
insertion. The 13 RVT delay buffers scale by 0.56 from SS to FF and the
slice's tree by 0.66, which leaves 86 ps between the two corners' offsets.

The failing setup endpoints at SS after the tree, before repair, by the kind
of start and end point, from a timer session on the database after the
trunk (placement parasitics, SS only), were as follows.

.. list-table:: Setup misses after the tree, by kind
   :header-rows: 1

   * - start to end
     - endpoints
     - worst (ps)
     - worst path
   * - register to register
     - 2,415
     - -150.4
     - ``core_rst_n`` to the register port's limits
   * - register to clock gate enable
     - 170
     - -222.0
     - credit pool headroom to a next-request gate
   * - port to clock gate enable
     - 3
     - -261.0
     - ``rp_cpl_ready`` to the completion data gate
   * - port to register
     - 62
     - -125.0
     - ``rp_req_hdr[33]`` to the splitter
   * - slice to port, slice to slice, slice to register
     - 60
     - -99.8
     - ``scan_out`` and ``scan_in`` through the top

The startpoints of most misses were a few free registers that the padding
had made later (the credit pool's headroom registers, 1,111 endpoints) and
``core_rst_n``, which the tree reached through a long repaired wire at
1,015 ps against a mean of 873 (529 endpoints). A clock gate is clocked
ahead of its registers by its subtree, about 180 ps for the next-request
gates, and its enable paths lose that time. Setup repair took 12 s an
iteration and moved WNS from -260.5 to -146.2 ps in 100 iterations with no
gain in TNS, and did not stop at the iteration limit.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - R26
     - R28
   * - top register mean at SS / FF
     - 1,087.9 / 618.4 ps
     - 873.0 / 500.4 ps
   * - slice offsets at SS
     - -9.6 to -14.3 ps
     - -48.7 to -51.4 ps
   * - slice offsets at FF
     - +80.4 to +119.3 ps
     - +34.9 to +37.4 ps
   * - gated against free registers, mean at SS
     - about 35 ps late, single branches 200 ps
     - 4 ps late after padding (27 before)
   * - setup WNS / TNS at SS, before repair
     - -206.7 ps / -147.7 ns
     - -260.5 ps / -123.7 ns
   * - failing endpoints
     - 2,097
     - 2,709

The padding is dropped in the next run, since the paths that it lengthened
outnumber those that it shortened, and the delay buffers become SLVT, whose
delay scales like the slice's tree.
