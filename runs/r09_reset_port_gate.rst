==========================================
R09 Port gate and read data at core reset
==========================================

The reset run (seed 6) and the model run (seed 11) failed on two RTL faults, and
both levels' benches were run again by ``make -k bench SIGNOFF_CORES=2``
(``signoff run --only lock,design,bench``).

The first fault was the delay of the core reset. ``rst_n`` clears the reset
synchronizer at once, but the reset pipeline resets the top's logic only at the
third ``clk`` edge and the slices' logic at the fourth. Until then
``rp_req_ready`` stayed high and took requests, and ``fabK_active`` and
``fabK_req_valid`` stayed high.

.. code-block:: text

   BENCH ERROR cycle 612: fab1_active high in cycle 1 of core reset
   BENCH ERROR cycle 612: rp_req_ready high in cycle 1 of core reset, request accepted
   BENCH ERROR cycle 613: rp_req_ready high in cycle 2 of core reset, request accepted

The ports are now ANDed with the synchronizer's output, the slices' through a
new input ``port_enable``, and the same gate masks ``rp_req_valid``,
``rp_cpl_ready``, the fabric responses and the start of a register access. The
gate's rise is timed over three cycles. Assertions in ``rsc_top`` and
``rsc_slice`` check that the gated signals are still low while the logic behind
them is in reset after the gate rises.

The second fault was the read data of the register port. A read performed a few
cycles before the assertion had its acknowledge already in the ``reg_clk``
synchronizer, while the reset cleared the read data register, so ``csr_ack``
rose during the reset with ``csr_rdata`` 0. The read data register now has no
reset. With its reset put back alone, the reset run fails again on every case
from 5 to 14 cycles:

.. code-block:: text

   BENCH ERROR cycle 10819: read of ID across a core reset 5 cycles into it: 0x00000000
   BENCH ERROR cycle 11279: read of ID across a core reset 14 cycles into it: 0x00000000

Each new assertion was seen to fail on a bad input, in a copy of the sources
outside the repository. With the completion output register's reset value set
to 1, every run stopped on the ``rsc_top`` assertion. With the slice's
``fab_active`` register reset to 1, every run stopped on the ``rsc_slice``
assertion.

.. list-table:: Before and after, both levels alike
   :header-rows: 1

   * - run
     - before
     - after
   * - reset, seed 6
     - 2,181 errors
     - pass, ``fabK_active`` rose 7 cycles after ``rst_n``
   * - model, seed 11
     - 80 errors
     - pass
   * - workload, seed 1
     - fails, 52 requests wait at ``rp_req``
     - unchanged
   * - limits, seed 10
     - table double-free assertion
     - unchanged
   * - other eight runs
     - pass
     - pass

The slice's constraints were read in OpenROAD on its synthesized netlist
(``make slice-synth``, SS libraries, ideal clock). ``check_setup`` reports
nothing, ``port_enable`` to ``fab_active`` has 1,567 ps of setup slack over
three cycles, and ``port_enable`` to the response register, timed in one cycle,
has 249 ps. The top's constraints were read on a synthesized top (``make
slice-floorplan top-slice-views top-synth`` in a copy of the sources whose slice
pin script places ``port_enable`` on the north edge). The exception covers all
ten gated ports, with a worst setup slack of 2,336 ps and a hold slack of
158 ps. ``check_setup`` lists only ``rst_n`` and ``reg_rst_n`` without an input
delay, as before. The gate's fall after ``rst_n`` runs through the
synchronizer's clear arc, which the timer leaves out, and is not timed.
Neither level was placed, so these figures have no wire delay. Coverage,
mutants and gate-level runs were not run.
