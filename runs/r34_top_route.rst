==========================================================
R34 Top with the reset control in the column, to routing
==========================================================

The top of run R33 was placed again with the reset control moved beside the
clock port after global placement (``flow/rsc_top/reset_place.tcl``), then
taken through the tree, global and detailed routing, fill, the final stage
and GDS at 8 threads (``build/logs/r34_top.sh``, ``r34_top_cts.sh``,
``r34_top_route.sh``).

.. code-block:: text

   [INFO FLW-0981] 20 reset control cells moved to 10.2, 218.7 um
   [INFO FLW-0941] cells 63017: RVT 42743, LVT 8854, SLVT 11420 (18.1%)
   placed: WNS -95.4 ps (scan_out[11], ideal clocks)
   [INFO CTS-0036]  inserted 29 delay buffers
   [INFO FLW-0986] slice offsets +342.4 ps at SS and +230.2 at FF before balance
   [INFO FLW-0988] 16 delay buffers ahead of the top, slice offsets -6.9 ps at SS and -1.4 at FF

The tree is now balanced. From a timer session on ``4_1_balanced.odb`` (M5
clock wire model, placement parasitics):

.. list-table:: Clock arrival at SS (ps)
   :header-rows: 1

   * - sinks
     - count
     - 10th percentile
     - median
     - 90th percentile
     - latest
   * - free-running registers
     - 3,074
     - 826
     - 838
     - 852
     - 879
   * - gated registers
     - 10,628
     - 835
     - 850
     - 868
     - 886
   * - clock gates
     - 304
     - 727
     - 748
     - 763
     - 766

Setup at SS in the same session misses on 2,068 endpoints (TNS -63.9 ns),
with no setup repair after the tree:

.. list-table:: Setup misses after the tree, by kind
   :header-rows: 1

   * - kind
     - endpoints
     - worst (ps)
   * - clock gate enables (splitter head gates, table link gates)
     - 102
     - -196.5
   * - register to register
     - 1,736
     - -88.3
   * - port to register
     - 196
     - -100.2
   * - slice to register
     - 18
     - -31.9
   * - slice scan outputs to ports
     - 15
     - -95.2

The worst enable path runs from ``u_credit_pool/headroom`` through about 30
gates of the cut decision and ``park_next`` to ``g_head[1].u_next_gate``
(940 ps), and the gate is clocked 200 ps ahead of its registers with a 73 ps
setup. That is a matter of the RTL's enable logic.

Hold repair after the tree was tried twice on this placement. With the
stock 10 ps margin it met 8,526 endpoints (worst -132.4 ps at FF, the
``scan_in`` ports into the first register of a chain) and after 3,900
buffers gained 0.5 ps of TNS an iteration, so it was stopped. With 4 ps of
margin and a cap of 8% of the instances it met 5,672 endpoints and stopped
the stage with RSZ-0060 after 5,673 buffers and 30 minutes
(``build/logs/r34_top_cts_capped.log``). The routed top therefore has no
hold repair (``TOP_HOLD_BUFFER_PERCENT = 0``), and hold is on the sign-off
list.

.. code-block:: text

   M2   21.87%   M3   27.58%   M4   15.45%   M5   16.34%   M6   10.06%   M7   1.44%
   Total overflow 0
   [INFO GRT-0018] Total wirelength: 668880 um
   [INFO ANT-0002] Found 0 net violations.
   global route (flow's report): setup WNS -228.8 ps, TNS -154.2 ns; 4,394 hold violations

Detailed routing at 8 threads (``build/logs/r34_top_drt.log``) left these
violations after each pass, the first two passes taking about 18 and 25
minutes and the later ones 2 to 3 minutes each:

.. code-block:: text

   24367 3857 3031 597 490 471 467 459 450 447 433 427 412 412 401 386 385 581 414 391 388

At the time of this record (19:26, 21 passes in two hours) the router was
still running, about 400 violations from the seventh pass on, so there is no routed top database, GDS or layout sign-off
from this run. The RTL of the top has changed since (run R35), so the top is
to be laid out again in any case; this run stands as the first top route of
the present floorplan, and shows that it reaches a few hundred
violations within 40 minutes of its start and then stalls near 400; where
those lie is not yet known, since the router writes its report only at its
end.
