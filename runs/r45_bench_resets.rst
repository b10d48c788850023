=========================================================
R45 Bench reset checks, STREAMS range and coverage
=========================================================

The miss of the reset run in R06 was traced, the bench's reset checks were held
to the specification, and the reset cases that the requirements list were
completed. The bench was then built at 8 and 16 streams, and coverage and
mutants were measured for the first time.

The reset miss
==============

A monitor on the ports showed the cause in the second round of both resets
together (``+test=reset +seed=6``, bench of R06). Two requests were still
waiting when ``rst_n`` fell, and the design took both and a third in the
first three cycles of the reset:

.. code-block:: text

   cycle  rst_n  core_rst_n  rp_req_valid  rp_req_ready  waiting  fab0_active
   1784   1      1           1             1             3        1
   1785   0      1           1             1             2        1
   1786   0      1           1             1             1        1
   1787   0      0           1             1             0        1
   1788   0      0           0             0             0        1
   1789   0      0           0             0             0        0

``rp_req_ready`` and ``fabK_active`` come from registers behind the reset
pipeline, which reaches them two to four cycles after the assertion. The
specification (section 9.1) and the interface document (section 4.1) have the
core in reset from the assertion of ``rst_n``, with ``rp_req_ready``,
``rp_cpl_valid``, every ``fabK_req_valid`` and every ``fabK_active`` low and no
transfer accepted. The bench's assumption, a request still waiting at the
release, held when the reset began. The fault is in the RTL, and the bench had
hidden it by allowing these outputs 3 cycles (reference model) and 6 cycles
(fabric model) into a reset.

Changes to the bench
====================

* The four outputs are judged from the first cycle of every core reset after
  the power-on reset. The power-on reset is left out, because the design
  starts from any state.
* ``rp_req_ready`` and every ``fabK_active`` must rise within 8 cycles of the
  release, and ``csr_ack`` must fall within 22 cycles of the assertion.
* Every core reset in the reset run ends with a request waiting at ``rp_req``,
  pushed halfway through the reset if none waits.
* The register access after a register port reset raises ``csr_req`` in the
  first ``reg_clk`` cycle after the release.
* Both resets are asserted together in three orders, core first at the minimum
  lengths, core first with a longer register port reset, and register port
  first.
* Resets fall in each cycle of register transfers: the register port reset in
  each of 10 ``reg_clk`` cycles of a write and of a read, the core reset in
  each of 49 ``clk`` cycles of a write and of a read, and both resets in each
  of 10 ``reg_clk`` cycles of a write and of a read.
* The power-on reset lasts the minimum lengths (32 ``clk`` and 4 ``reg_clk``
  cycles) in every run, and the reset and random runs start from a random
  state (``+verilator+rand+reset+2``).
* The limits run picks its streams from ``STREAMS`` (stream 0, the first IDO
  stream, two RO streams), so every run works from 8 to 32 streams.

The slice's assertions were gated like the top's. Its reset arrives four
cycles after the top's, and a start of all ones fired the tracker's release
check at the first edge. They now wait for a 16-bit settle count, and every
run passes from a start of all ones and from five random starts.

A check written here was seen to fail once. The port checks fail on the
present RTL. The release and ``csr_ack`` bounds failed when set to 6 and 2
cycles in a scratch copy of the bench, and the check that ``rp_req_ready``
stays low until every ``fabK_active`` has risen caught the mutant that ties
the slices' activity gate high.

Results
=======

``make bench`` at both levels gave 8 of 12 runs passing, all four failures on
the pending list. With ``STREAMS`` set to 8 in a scratch copy of the top
(the bench unchanged), 8 of 12 pass.

.. list-table:: Runs at 16 and 8 streams
   :header-rows: 1

   * - run
     - 16 streams
     - 8 streams
   * - workload
     - fails, throughput (R06)
     - fails, throughput (R06)
   * - reset
     - fails, ports high in reset, ID read as 0
     - fails, ports high in reset, double free at cycle 1077
   * - model
     - fails, ``fabK_active`` high in reset
     - fails, ``fabK_active`` high in reset
   * - limits
     - fails, double free at cycle 2926
     - passes
   * - stall
     - passes
     - fails, wrong data from cycle 798, double free at cycle 1198
   * - the other seven
     - pass
     - pass

The further RTL faults are these.

* A read of ID performed just before a core reset is acknowledged during the
  reset with ``csr_rdata`` 0 (reset 5 to 14 cycles after ``csr_req`` rose). The
  core acknowledge crosses into ``reg_clk`` while the reset clears the read
  data, so ``csr_ack`` rises at cycle 10735 with 0.
* The splitter frees address entry 7 of stream 5 twice, at cycles 2308 and
  2925 of the limits run, with the entry reallocated and freed between. At 8
  streams the same assertion fires in the reset and stall runs, and the stall
  run returns wrong data first.

Coverage over the 8 passing runs is given below. The coverage check needs every
run to pass, so it was run on a scratch copy of the configuration that lists
only those runs.

.. list-table:: Coverage
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``rsc_top``
     - 99.7% (1,564 of 1,568)
     - 99.1% (550 of 555)
   * - ``rsc_slice``
     - 100% (425 of 425)
     - 99.3% (145 of 146)

What stays uncovered is the saturation of the two 32-bit error counters, the
``test_mode`` arm of the reset synchronizer (scan only), and the wait for read
data in two resume states of the splitter, whose table read returns in fixed
time.

Mutants
=======

The mutant check also needs every run to pass, so it was run on the same
scratch configuration, over the 8 passing runs. Each survivor of the first run
got a test written from the specification, and the top was run again.

.. list-table:: Mutants caught
   :header-rows: 1

   * - level and bench
     - all modules (bar 85%)
     - control logic (bar 70%)
   * - ``rsc_top``, first run
     - 26 of 30
     - 19 of 20
   * - ``rsc_top``, with the new tests
     - 28 of 30
     - 19 of 20
   * - ``rsc_slice``, with the new tests
     - 28 of 30
     - 14 of 20

The first run's survivors and the tests that answer them are these.

* A stream limit that a write never changes: the random run now reads every
  stream's configuration back after writing it.
* The slices' activity gate tied high, so requests are taken before the
  fabric ports count credits: ``rp_req_ready`` must stay low until every
  ``fabK_active`` has risen, since the core is in reset until then.
* Faults on single line indices of the tracker and on the next-line lookup of
  one slice: the pressure run fills every slice in turn, so all 128 line
  indices are taken, keeps each slice busy with the completion port open, so
  every index is reused while lines are released, holds the halves of a line
  24 cycles apart, and checks both error counters at its end.

The last two tests came after the second top run. A hand-made copy of the
poisoned-flag survivor (line 95) now fails the pressure run on UNCORRECTED.
The other survivors stay open.

* A bank conflict taken on every read in one slice delays writes only. The
  write-pressure flag keeps the staging queue safe, so only the workload's
  throughput or an exact latency would show it.
* Five slice mutants act on stream fields 17, 22 and 30, which the top never
  drives at 16 streams, or on the arrival walk's successor handling. They
  need a run at 32 streams, or a bench of the slice alone, which the bench
  does not have.
