==============================================
R30 Top clock tree, SLVT balance, no padding
==============================================

The tree of run R28 was built again on the placement of run R27 with the
trunk balanced by SLVT delay buffers and without the leaf padding, gate
copies or reset hook-up of runs R28 and R29. ``orfs do-cts``, 4 threads.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 304 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3091 sinks.
   [INFO CTS-0036]  inserted 33 delay buffers
   [INFO FLW-0985] slice clock trunk: 6 spine stages of 59.6 um, branches at 207.7 and 390.1 um
   [INFO FLW-0986] slice offsets +385.1 ps at SS and +266.9 at FF before balance
   [INFO FLW-0995] slow u_slice0: pin 406.4 + insertion 419.0 - top mean 835.6 = offset -10.2 ps
   [INFO FLW-0995] slow u_slice3: pin 403.7 + insertion 419.0 - top mean 835.6 = offset -12.9 ps
   [INFO FLW-0995] fast u_slice0: pin 262.7 + insertion 275.6 - top mean 531.2 = offset +7.1 ps
   [INFO FLW-0995] fast u_slice3: pin 260.2 + insertion 275.6 - top mean 531.2 = offset +4.6 ps
   [INFO FLW-0988] 18 delay buffers ahead of the top, slice offsets -11.6 ps at SS and +5.9 at FF

Hold repair after the tree found 8,726 endpoints at FF with the 10 ps
margin, mostly scan inputs and the completion registers, and gained about
13 ns of TNS in its first 940 iterations while its worst endpoint stayed at
-101.9 ps. It would have taken about an hour, so the database after the
trunk was legalised in a session of its own (``detailed_placement``, no
repair) and went on to routing as ``4_cts.odb``. The figures below are from
timer sessions on that database with placement parasitics, one corner each.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - R26
     - R30
   * - top register mean at SS / FF
     - 1,087.9 / 618.4 ps
     - 835.6 / 531.2 ps
   * - slice offsets at SS
     - -9.6 to -14.3 ps
     - -10.2 to -12.9 ps
   * - slice offsets at FF
     - +80.4 to +119.3 ps
     - +4.6 to +7.1 ps
   * - setup WNS / TNS at SS
     - -206.7 ps / -147.7 ns
     - -251.0 ps / -126.7 ns
   * - hold WNS / TNS at FF, no hold repair
     - -210.6 ps / -263.7 ns
     - -89.2 ps / -38.9 ns, 3,995 endpoints
   * - hold at the slices' ``fab_rsp`` pins at FF
     - -206 ps
     - -3.4 ps

The slices now sit within 13 ps of the top's registers at both corners, and
the fabric inputs' hold miss at FF is gone but for 3.4 ps. The setup misses
are of the kinds listed in run R28: 2,626 register to register endpoints
(worst -179.6 ps, from ``core_rst_n``), 110 clock gate enables (worst
-251.0 ps, ``rp_cpl_ready`` to the completion data gate), 54 port to
register, 38 slice to register (-110.3 ps, the ready events) and the 16
``scan_out`` ports (-141.7 ps). A gate with 512 registers below it is
clocked about 190 ps ahead of them, so an enable path from a 400 ps input
budget has about 300 ps, which eight levels of logic do not meet. That is a
matter of the RTL's enable logic, not of the tree.
