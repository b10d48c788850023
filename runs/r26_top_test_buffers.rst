==============================================
R26 Top with buffer trees on the test controls
==============================================

Run R24 found ``scan_en`` as one unbuffered net of 13,473 pins. Both test
controls are constant by case analysis in both modes, so neither the port
buffering nor the design repair touches them. A hook after the design repair
(``post_resize.tcl``) now lifts their case analysis for one more
``repair_design`` and sets it again. Placement was run again from global
placement of run R22, then the tree without repair and global routing
(``orfs do-3_4_place_resized do-3_5_place_dp``, ``do-4_1_cts``, ``do-5_1_grt``,
8 threads).

.. code-block:: text

   [INFO RSZ-0038] Inserted 1228 buffers in 2 nets.
   [INFO FLW-0996] scan_en drives 5 pins after repair
   [INFO FLW-0996] test_mode drives 4 pins after repair
   [INFO FLW-0941] cells 58260: RVT 38165, LVT 8918, SLVT 11177 (19.2%)
   [INFO FLW-0995] slow u_slice0: pin 628.8 + insertion 447.3 - top mean 1087.9 = offset -11.8 ps
   [INFO FLW-0995] slow u_slice3: pin 626.3 + insertion 447.3 - top mean 1087.9 = offset -14.3 ps
   [INFO FLW-0995] fast u_slice0: pin 447.1 + insertion 290.7 - top mean 618.4 = offset +119.3 ps
   [INFO FLW-0995] fast u_slice2: pin 408.2 + insertion 290.7 - top mean 618.4 = offset +80.4 ps

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - R22 to R24
     - R26
   * - pins on the ``scan_en`` port's net
     - 13,473
     - 5
   * - logic cells placed
     - 57,032
     - 58,260
   * - setup WNS / TNS at SS, placed
     - -147.6 ps / -1.53 ns (``scan_out`` only)
     - -147.6 ps / -1.49 ns (``scan_out`` only)
   * - slice offsets at SS after the tree
     - -15.3 to -20.0 ps
     - -9.6 to -14.3 ps
   * - slice offsets at FF after the tree
     - +77.5 to +116.3 ps
     - +80.4 to +119.3 ps
   * - setup WNS / TNS at SS after the tree
     - -209.6 ps / -145.4 ns
     - -206.7 ps / -147.7 ns
   * - hold WNS / TNS at FF after the tree
     - -206.0 ps / -266.6 ns
     - -210.6 ps / -263.7 ns
   * - global route overflow
     - 0
     - 0
   * - global route wire length and run time
     - 627,450 um, 6 min 26 s
     - 634,458 um, 1 min 1 s
   * - setup WNS / TNS at SS, global route parasitics
     - -254.5 ps / -231.2 ns, 2,712 endpoints
     - -273.0 ps / -246.3 ns, 2,749 endpoints

The slacks after the tree are from a timer session on ``4_cts.odb`` with
placement parasitics, one corner at a time. The fault is mended, global routing
takes a sixth of the time without the 13,473-pin net, and no layer is over 26%
used. The tree's misses of run R23 are unchanged, as expected. The run was
stopped in the repair after global routing, so there is still no detailed
route, GDS or sign-off run of the layout.
