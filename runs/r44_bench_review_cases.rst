==========================================
R44 Directed cases from the second review
==========================================

The second design review of the changed architecture reported faults in the head
handover, the starvation of parked heads, the combiner's line credits, the fabric's
half order and the acknowledge bound of a core reset. Each was turned into a
directed case, written from the specification and the interface document and
checked by the reference model. The cases are phases of existing runs, so the
bench keeps its twelve runs. The table below lists them.

.. list-table:: Cases and their runs
   :header-rows: 1

   * - case
     - run
     - judged by
   * - request C joins its stream 2 cycles before to 8 cycles after the last cut
       of its head A (a 4 KB read), behind a parked B, behind A alone, in an RO
       stream, and with other streams' reads completing during the handover
       (44 cases)
     - ``+test=collide``
     - every request completes within 600 cycles, else the case is reported as
       hung and a core reset clears the block for the next one
   * - a 4 KB read and a 512-byte read of the last stream while 64-byte reads
       of all other streams arrive back to back
     - ``+test=limits``
     - both complete within 3,000 cycles of saturation, and A's last line is
       fetched within 156 cycles of its acceptance: its entry, the bound of
       121 cycles for a ready head at 8 streams (specification, section 4.2),
       2 cycles for each of its 15 later cuts and 4 from cut to fetch
   * - stream 0 alone, back to back, ``rp_cpl_ready`` high: 512-byte reads
       aligned, 256, 64 and 128-byte reads at byte offset 16
     - ``+test=backpressure``
     - rates printed, because the specification states none for one stream
   * - fabric arrivals on 64-cycle boundaries, every due half 0 before any
       half 1, beside the same traffic in random half order
     - ``+test=pressure``, ``+test=workload`` (after the measured window)
     - reference model, staging overflow assertion, rates printed
   * - core reset in each quarter cycle of the first 16 cycles of a register
       read
     - ``+test=reset``
     - ``csr_ack`` low within 22 cycles of the assertion (specification, section
       9.3), longest time printed

The offset of C is measured, not only planned. A's last cut is taken as the fetch
of its last line on ``fabK_req`` less the delay from cut to fetch of its first
line, which is cut in the cycle after its handshake (specification, sections 4.1
and 8). Every measured offset equalled the planned one.

Each new check was seen to fail once on a bad input, in a copy of the bench
under ``build/``. A fabric stall of A's last line made one handover case hang,
which was reported, cleared and followed by the remaining 43. A saturation limit
of 100 cycles failed the starvation case, and an acknowledge bound of 16 cycles
failed the reset run.

1 Results
=========

Both levels were run by ``make bench SIGNOFF_CORES=2`` (logs in
``build/signoff-bench/rsc_top`` and ``rsc_slice``). Each passed 11 of 12 runs,
and the limits run fails as listed in ``signoff/pending``. The top's runs took
8.7 to 10.1 s of simulation in all over two such runs, against the 40 s
allowed, and 9.3 s when run one after another by hand. The same bench was also
built by hand, with the same Verilator options, against the RTL of a later
revision that changes the head pick, the load path and the combiner credits. The
table below compares the two.

.. list-table:: Figures of the new cases
   :header-rows: 1

   * - figure
     - this revision
     - later revision
   * - runs passing, each level
     - 11 of 12
     - 12 of 12
   * - handover cases hung
     - 0 of 44
     - 0 of 44
   * - starvation: requests taken by the port
     - 735 in 818 cycles
     - 331 in 331 cycles
   * - starvation: A's last fetch after its acceptance, bound 156
     - 471 cycles, fails
     - 32 cycles
   * - starvation: B's first fetch after its acceptance
     - 490 cycles
     - 50 cycles
   * - starvation: B complete after its acceptance
     - 616 cycles
     - 129 cycles
   * - one stream, 512-byte reads, aligned
     - 0.840 beats per cycle
     - 0.839
   * - one stream, 256-byte reads at offset 16
     - 0.536
     - 0.527
   * - one stream, 64-byte reads at offset 16
     - 0.583
     - 0.594
   * - one stream, 128-byte reads at offset 16
     - 0.820
     - 0.965
   * - pressure, grouped arrivals, random half order
     - 0.311 beats per cycle
     - 0.311
   * - pressure, grouped arrivals, half 0 first
     - 0.221 (127 half 0 beats in a row)
     - 0.264 (78 in a row)
   * - workload traffic, grouped arrivals, random half order
     - 0.941 beats per cycle
     - 1.000
   * - workload traffic, grouped arrivals, half 0 first
     - 0.760 (52 half 0 beats in a row)
     - 0.808 (51 in a row)
   * - ``csr_ack`` high into a core reset, longest
     - 16.56 cycles
     - 16.56 cycles
   * - workload throughput (``FIGURE throughput_pct``)
     - 99.28%
     - 98.97%

Only the starvation case fails, on this revision, and ``signoff/pending`` lists
it for both levels. The later revision passes it and lets the rows go. The
handover sweep finds no
lost request, because the request behind a head is held in registers from its
own handshake. A request of one stream waits behind a parked head at one beat in
about two cycles, and returning every half 0 first lowers the rate of grouped
arrivals by about a fifth. The specification states no rate for one stream, so these figures
are printed and not judged. The acknowledge falls well inside the 22 cycles of the specification.

Lines from the logs of this revision:

.. code-block:: text

   INFO handover, stream 0, C behind B, offset 1 planned, 1 from A's last cut, A fetched over 17 cycles: every request completed
   INFO handover: 0 of 44 cases hung
   INFO starvation: stream 7, A's last line fetched 471 cycles after its acceptance (bound 156), B's first line 490 cycles after its acceptance, B completed 616 cycles after it
   BENCH ERROR cycle 4883: starvation: parked head's last line fetched 471 cycles after its acceptance, bound 156
   INFO single stream: 256-byte reads at offset 16, stream 0, MPS 256: 0.536 beats per cycle
   INFO workload: arrivals on 64-cycle boundaries, up to 52 half 0 beats in a row: 0.760 beats per cycle
   INFO reset: csr_ack seen high up to 16.56 cycles into a core reset, bound 22

2 Not checked
=============

The bench does not look inside the design, so the moment a head becomes ready is
not seen. The bound is checked on A, which is ready from its entry, and B's wait,
which includes a handover that the specification does not bound, is printed only. Gate-level runs, coverage and
mutants were not run.
