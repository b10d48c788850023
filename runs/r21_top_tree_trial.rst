=================================
R21 Top clock tree, first trial
=================================

The tree was built on the placement of run R20 with the stock tree builder,
``set_wire_rc -clock -layer M5`` and the table macros' clock pins taken off the
tree beforehand and hung on the nearest register leaf afterwards. Timing repair
was left out (``SETUP_SLACK_MARGIN=-200`` for a first run, then a hook without
repair), so only the tree was judged. Slice views as in run R20.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 280 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 5039 sinks.
   [INFO CTS-0036]  inserted 175 delay buffers
   [INFO FLW-0993] u_request_table/u_high_half/u_macro/wclk on clknet_leaf_33_clk_regs, 4.8 um away
   [INFO FLW-0995] slow u_slice0: pin 533.7 + insertion 427.7 - top mean 1060.7 = offset -99.3 ps
   [INFO FLW-0995] slow u_slice2: pin 499.8 + insertion 427.7 - top mean 1060.7 = offset -133.1 ps
   [INFO FLW-0995] fast u_slice3: pin 367.4 + insertion 274.6 - top mean 607.3 = offset +34.7 ps

The clock arrivals at SS, in ps, were as follows.

.. list-table:: Clock arrival at SS by sink kind
   :header-rows: 1

   * - sinks
     - count
     - min
     - mean
     - max
   * - flip-flops
     - 10,512
     - 1,003
     - 1,057
     - 1,105
   * - flip-flops behind the request table's link gates
     - 2,048
     - 1,020
     - 1,076
     - 1,155
   * - clock gates
     - 276
     - 820
     - 963
     - 1,045
   * - table macros
     - 2
     - 1,086
     - 1,089
     - 1,091
   * - slice clock pins
     - 4
     - 500
     - 522
     - 538

The tree builder balanced the top's registers against the slice pins' arrival
plus the slice's max clock tree path (540 ps, fall), 1,060 ps, which is where
the mean came to. The slice's registers lie between its min and max paths, with
a mean estimated at their midpoint (428 ps at SS), so they were clocked 95 to
133 ps ahead of the top's. The fix gives the tree builder copies of the slice's
Liberty whose max clock tree path is that midpoint (``tree_views.tcl``), which
should move the top's mean to about 950 ps at SS.

At FF the offsets were +8 to +35 ps. The top's tree, mostly delay buffers, scales
by 0.57 from SS to FF and the slice's tree by 0.64, so centring SS moves FF to
about +80 ps. The slice's own views set this ratio, and the final slice will
give other figures. The scan chains' register port flops were also moved behind
the core flops here: at the head of a chain their ``SI`` pins were timed from
``scan_in``, which is constrained against ``clk``, and missed by 759 ps.
