==========================================
R42 Four-state simulation after reset
==========================================

``make check-four-state`` starts ``rsc_top`` with every flop unknown, applies
both resets for exactly their minimum lengths (specification, section 9.3) and
then checks that no control output of the top is unknown. It is one of the
project's checks, so ``make checks`` and ``make signoff`` run it. It reads the
RTL and no build, and takes half a minute.

1 Method
========

Icarus Verilog 13 cannot elaborate the RTL, because several units select
array elements with variable indices inside processes (``request_table``,
``credit_pool``, ``request_splitter``, ``order_scoreboard``). Yosys therefore
reads the RTL with read_slang and writes it flat, in generic cells, to
``build/four_state/rsc_top_generic.v``. The buffer and tracker macros and the
clock gate stay instances of their models in ``models/``, which Icarus
simulates as written.

Verilog's ``if`` and ``casez`` take an unknown select as false, which would hide
an unknown. The netlist has no such statements in the design's own logic:
``dffunmap`` turns every flop enable and synchronous reset into a multiplexer
in front of a plain flop, ``pmuxtree`` turns parallel cases into multiplexer
trees, and ``bwmuxmap`` turns bit-wise multiplexers into gates. An unknown
select then gives an unknown result wherever the two inputs differ. Arrays
become flops (``--no-implicit-memories``), so a write at an unknown index makes
every entry unknown. With inferred memories instead, Icarus compiled the
netlist's bit-wise write loops for 25 minutes (287,779 ``if`` statements), to
the same result.

The testbench ``tb/four_state_tb.sv`` runs ``clk`` at 1.0 ns and ``reg_clk`` at
5.0 ns, offset by 0.37 ns, with ``scan_en`` and ``test_mode`` low. After four
cycles with both resets high, ``rst_n`` is held low for 32 ``clk`` cycles and
``reg_rst_n`` for 4 ``reg_clk`` cycles (20 ns), both asserted together between
edges. Every input is driven to a known idle value: no request, no response,
no register access, ``rp_cpl_ready`` high. Each mesh stop returns 8 credits, one
a cycle, once its ``fabK_active`` is high, as the RSC interface document
(section 1.4) allows. The 13 outputs below are then sampled 0.1 ns before each
of the next 300 rising edges of ``clk``.

.. list-table:: Control outputs checked
   :header-rows: 1

   * - output
     - reason
   * - ``rp_req_ready``, ``rp_cpl_valid``
     - handshake of the root port
   * - ``rp_cpl_sop``, ``rp_cpl_eop``
     - framing of a completion
   * - ``fab0_req_valid`` to ``fab3_req_valid``
     - fabric requests, each spends a credit
   * - ``fab0_active`` to ``fab3_active``
     - credit counting of the mesh stop
   * - ``csr_ack``
     - register port handshake

The fabric response has no ready, so the top has no ``fabK_rsp_ready``.
``rp_cpl_hdr``, ``rp_cpl_data``, ``fabK_req_addr``, ``fabK_req_tag`` and
``csr_rdata`` carry data that is defined only with their valid or acknowledge,
and ``scan_out`` only in ``shift`` mode. Their unknown bits are printed and not
judged. The RTL's 311 assertions stay in the netlist, and any that fails also
fails the check.

The script ``scripts/four_state.sh`` fails on a missing file or tool, on a
Yosys or Icarus error, on a simulation that stops without its summary line or
runs past ``FOUR_STATE_SECONDS`` (600 s), on any unknown control output and on
any assertion failure.

2 Result
========

On the RTL of commit 60bbb83 (``make check-four-state``) every control output is
known in every cycle checked.

.. code-block:: text

   netlist: .../four_state/rsc_top_generic.v, 7 s
   compile: 23 s
   four_state: rst_n low for 32 clk cycles, reg_rst_n low for 4 reg_clk cycles, released at 36000
   PASS  rp_req_ready    known in all 300 cycles, now 1
   PASS  rp_cpl_valid    known in all 300 cycles, now 0
   PASS  fab0_active     known in all 300 cycles, now 1
   PASS  csr_ack         known in all 300 cycles, now 0
   data  rp_cpl_hdr      80 of 128 bits unknown
   data  rp_cpl_data     512 of 512 bits unknown
   data  fab0_req_addr   58 of 58 bits unknown, tag 7 of 7
   data  csr_rdata       32 of 32 bits unknown
   four_state: 13 passed, 0 failed; 300 cycles checked
   simulation: 2 s

The netlist holds 49,812 cells, 2,478 of them flops, with 360 clock gates,
16 buffer macros and 6 tracker macros. The target took 32 and 23 seconds in
two runs, mostly on one core.

3 Seen to fail
==============

The check was run on the bad inputs below. Each run exited with status 1.

.. list-table:: Failing inputs
   :header-rows: 1

   * - input
     - output
   * - copy of ``rtl/`` in ``build/dev`` whose credit pool does not reset its
       table-entry count ``used``
     - ``FAIL  rp_req_ready    unknown in 293 of 300 cycles, first in cycle 7 after release, now x``,
       ``FAIL  2360 assertion failures``, ``four_state: 12 passed, 1 failed``
   * - the same copy with a line that does not parse
     - ``FAIL  yosys did not write the netlist, see .../yosys.log``
   * - main's RTL with ``FOUR_STATE_SECONDS=1``
     - ``FAIL  simulation stopped after 1 s``
   * - ``FOUR_STATE_RTL`` pointing at a folder that does not exist
     - ``FAIL  .../dev/missing/rsc_pkg.sv does not exist``

The first input was run as
``FOUR_STATE_RTL=build/dev/four_state_bad/rtl FOUR_STATE_WORK=build/dev/four_state_bad/work make check-four-state``.
Without the reset, the count stays unknown, so do the limit flags registered
from it, and ``rp_req_ready`` is unknown from the seventh cycle after release,
once its other terms are high. Eight assertions fail in every cycle from
41.5 ns on (2,360 messages). Eight is the number of streams, and the credit
pool asserts a bound on each stream's count.

4 Not checked
=============

Only the order in which ``reg_rst_n`` ends first was run, and no register access
or traffic follows the reset. The macro models and the clock gate model are
behavioural, so an unknown enable of a macro leaves its data as it was instead
of making it unknown. The check reads the RTL through one synthesis front end,
not the flow's netlist.
